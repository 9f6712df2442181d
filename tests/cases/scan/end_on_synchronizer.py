import re
import sys

# The first stage of a synchronizer is stitched in last on the bus-clock chain, so that it drives
# scan_out[10].
path, port = sys.argv[1], "scan_out[10]"
text = open(path).read()
cells = []
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)", match.group(3))}
    cells.append({"cell": match.group(1), "name": match.group(2), "pins": pins, "start": match.start(3), "end": match.end(3)})
flops = [cell for cell in cells if cell["cell"].startswith("sg13g2_sdf")]
# buffers, and pairs of inverters that a timing repair may put in their place
drivers = {cell["pins"]["X"]: cell for cell in cells if cell["cell"].startswith("sg13g2_buf_") and "X" in cell["pins"]}
drivers.update({cell["pins"]["Y"]: cell for cell in cells if cell["cell"].startswith("sg13g2_inv_") and "Y" in cell["pins"]})
buffer = drivers.get(port)
net = buffer and buffer["pins"]["A"]
inverted = False
while net in drivers:
    inverted ^= drivers[net]["cell"].startswith("sg13g2_inv_")
    net = drivers[net]["pins"]["A"]
last = next((flop for flop in flops if flop["pins"].get("Q") == net), None)
if not buffer or not last or inverted:
    sys.exit(f"no flop drives the buffer of {port} in {path}")
clock = re.search(r"clk_[a-z]+$", last["pins"]["CLK"])
first = clock and next((flop for flop in flops if re.search(r"\.stage1\$", flop["name"])
                        and flop["pins"]["CLK"].endswith(clock.group()) and flop is not last), None)
if not first:
    sys.exit(f"no synchronizer on the clock of {last['name']} in {path}")
following = next(flop for flop in flops if flop["pins"].get("SCD") == first["pins"]["Q"])

# scan data of each flop touched, and the input of the port buffer
pins = {
    following["name"]: ("SCD", first["pins"]["SCD"]),
    first["name"]: ("SCD", last["pins"]["Q"]),
    buffer["name"]: ("A", first["pins"]["Q"]),
}
for cell in sorted((cell for cell in cells if cell["name"] in pins), key=lambda cell: cell["start"], reverse=True):
    pin, net = pins[cell["name"]]
    net = f"{net} " if net.startswith("\\") else net
    block = re.sub(rf"\.{pin}\(\s*(\\\S+ |[^()]*?)\s*\)", lambda _: f".{pin}({net})", text[cell["start"]:cell["end"]])
    text = text[:cell["start"]] + block + text[cell["end"]:]
open(path, "w").write(text)
print(f"{first['name']} stitched after {last['name']}, last before {port}")
