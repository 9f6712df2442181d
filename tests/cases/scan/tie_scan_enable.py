import re
import sys

# the first scan flop of the netlist takes its functional input while shifting
path = sys.argv[1]
text = open(path).read()
flop = re.search(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
if not flop:
    sys.exit(f"no scan flop in {path}")
block, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", flop.group())
if count != 1:
    sys.exit(f"{flop.group(1)} has no scan enable pin")
open(path, "w").write(text[:flop.start()] + block + text[flop.end():])
print(f"scan enable of {flop.group(1)} tied low in {path}")
