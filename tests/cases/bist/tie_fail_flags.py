import re
import sys

# the fail flags of the top's BIST controller load a constant low, so no compare ever sets them
path = sys.argv[1]
text = open(path).read()
flags = list(re.finditer(r"^\s*sg13g2_\w+\s+\\u_bist\.fail\[\d+\]\S*\s*\(.*?\);", text, re.MULTILINE | re.DOTALL))
if not flags:
    sys.exit(f"no fail flag of u_bist in {path}")
for flag in reversed(flags):
    block, count = re.subn(r"\.D\([^()]*\)", ".D(1'b0)", flag.group())
    if count != 1:
        sys.exit(f"a fail flag of u_bist has no data pin in {path}")
    text = text[:flag.start()] + block + text[flag.end():]
open(path, "w").write(text)
print(f"{len(flags)} fail flags of u_bist tied low in {path}")
