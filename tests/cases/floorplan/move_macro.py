import re
import sys

# the northeast accumulator moves 300 um west, out of its corner
path = sys.argv[1]
text = open(path).read()
micron = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE).group(1))
placements = list(re.finditer(r"(RM_IHPSG13_2P_\w+ \+ FIXED \( )(\d+) (\d+ \) \w+ ;)", text))
if len(placements) != 2:
    sys.exit(f"{len(placements)} accumulators in {path}, 2 expected")
east = max(placements, key=lambda placement: int(placement.group(2)))
moved = f"{east.group(1)}{int(east.group(2)) - 300 * micron} {east.group(3)}"
open(path, "w").write(text[:east.start()] + moved + text[east.end():])
print(f"accumulator moved from x = {int(east.group(2)) / micron:.1f} um to {int(east.group(2)) / micron - 300:.1f} um in {path}")
