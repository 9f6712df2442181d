import re
import sys

# The wire from the partition's pix_valid pin takes 10 pF more, as a broken wire or a far detour would, in the partition's
# parasitics alone, so only the flat run across both levels sees the slower path.
path, pin, added = sys.argv[1], "pix_valid", 10.0
text = open(path).read()
mapped = re.search(rf"^(\*\d+) {re.escape(pin)}$", text, re.MULTILINE)
net = mapped.group(1) if mapped else pin
start = re.search(rf"^\*D_NET {re.escape(net)} (\S+)$", text, re.MULTILINE)
if not start:
    sys.exit(f"no net {pin} in {path}")
end = text.index("*END", start.end())
section = text[start.end():end]
ground = re.search(rf"^\d+ {re.escape(pin)} (\S+)$", section, re.MULTILINE)
if not ground:
    sys.exit(f"no capacitance to ground at the pin {pin} in {path}")
section = section[:ground.start(1)] + f"{float(ground.group(1)) + added:g}" + section[ground.end(1):]
header = f"*D_NET {net} {float(start.group(1)) + added:g}"
open(path, "w").write(text[:start.start()] + header + section + text[end:])
print(f"{added:g} pF added at the pin {pin} in {path}")
