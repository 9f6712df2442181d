import re
import sys

# the first scan enable pin in the nets of a DEF loses its net
path = sys.argv[1]
text = open(path).read()
nets = re.search(r"^NETS \d+ ;$", text, re.MULTILINE)
if not nets:
    sys.exit(f"no nets in {path}")
pin = re.compile(r" \( (\S+) SCE \)").search(text, nets.end())
if not pin:
    sys.exit(f"no scan enable pin on a net in {path}")
open(path, "w").write(text[:pin.start()] + text[pin.end():])
print(f"scan enable of {pin.group(1)} left open in {path}")
