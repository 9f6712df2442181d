import re
import sys

# A bus-clock flop leaves its chain and is stitched in after a pixel-clock flop, so that one chain
# shifts on both clocks.
path = sys.argv[1]
text = open(path).read()
flops = []
for match in re.finditer(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(2)))
    flops.append({"name": match.group(1), "pins": pins, "start": match.start(2), "end": match.end(2)})
following = {}
for flop in flops:
    following.setdefault(flop["pins"].get("SCD", "").strip(), []).append(flop)


def movable(flop, clock):
    return (flop["pins"].get("CLK", "").endswith(clock) and "stage" not in flop["name"]
            and len(following.get(flop["pins"].get("Q", "").strip(), [])) == 1)


moved = next((flop for flop in flops if movable(flop, "clk_apb")), None)
before = next((flop for flop in flops if movable(flop, "clk_pix")), None)
if not moved or not before:
    sys.exit(f"no bus-clock and pixel-clock flops in the middle of their chains in {path}")
after = following[before["pins"]["Q"].strip()][0]
skipped = following[moved["pins"]["Q"].strip()][0]

# new scan data of each flop touched
data = {
    skipped["name"]: moved["pins"]["SCD"],
    moved["name"]: before["pins"]["Q"],
    after["name"]: moved["pins"]["Q"],
}
for flop in sorted((flop for flop in flops if flop["name"] in data), key=lambda flop: flop["start"], reverse=True):
    block = text[flop["start"]:flop["end"]]
    block = re.sub(r"\.SCD\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".SCD({data[flop['name']]})", block)
    text = text[:flop["start"]] + block + text[flop["end"]:]
open(path, "w").write(text)
print(f"{moved['name']} ({moved['pins']['CLK']}) moved between {before['name']} and {after['name']} ({before['pins']['CLK']})")
