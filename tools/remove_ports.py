import re
import sys

netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(");")
header, body = module[:header_end], module[header_end:]
for port in ports:
    header, count = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*$)" % (port, port), "", header, count=1)
    if not count:
        sys.exit("port %s not in the port list of %s" % (port, top))
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, body, count=1)
    if not count:
        sys.exit("no output declaration of %s" % port)
open(netlist, "w").write(text[:start] + header + body + text[end:])
