#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<space>\s+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_range(items, position):
    """[high:low] at position, or None, and the position after it."""
    if position < len(items) and items[position] == ("other", "["):
        return (int(items[position + 1][1]), int(items[position + 3][1])), position + 5
    return None, position


def parse_expression(module, items, position):
    """Bits of one connection, most significant first, and the position after it."""
    kind, value = items[position]
    if value == "{":
        bits = []
        position += 1
        while items[position][1] != "}":
            more, position = parse_expression(module, items, position)
            bits += more
            if items[position][1] == ",":
                position += 1
        return bits, position + 1
    if kind == "constant":
        width = value.partition("'")[0]
        return [f"constant:{value}"] * (int(width) if width else 1), position + 1
    if kind != "name":
        raise ValueError(f"unexpected '{value}' in a connection of {module.name}")
    position += 1
    if position < len(items) and items[position] == ("other", "["):
        first = int(items[position + 1][1])
        if items[position + 2][1] == ":":
            last = int(items[position + 3][1])
            step = -1 if first >= last else 1
            return [f"{value}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{value}[{first}]"], position + 3
    return module.bits(value), position


def statements(items):
    current = []
    for item in items:
        if item == ("name", "endmodule") and not current:
            yield [item]
            continue
        current.append(item)
        if item == ("other", ";"):
            yield current
            current = []


def parse_netlist(text, modules):
    module = None
    for items in statements(tokens(text)):
        keyword = items[0][1]
        if keyword == "module":
            module = Module(items[1][1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire"):
            width, position = parse_range(items, 1)
            for kind, name in items[position:]:
                if kind != "name":
                    continue
                if width:
                    module.ranges[name] = width
                if keyword != "wire":
                    module.ports.append(name)
                    module.direction[name] = keyword
        elif keyword == "assign":
            left, position = parse_expression(module, items, 1)
            right, _ = parse_expression(module, items, position + 1)
            module.aliases += zip(left, right)
        elif items[0][0] == "name" and len(items) > 3 and items[2] == ("other", "("):
            pins = {}
            position = 3
            while position < len(items) and items[position][1] != ")":
                if items[position][1] == "." and items[position + 3][1] == ")":
                    pins[items[position + 1][1]] = []
                    position += 4
                elif items[position][1] == ".":
                    pins[items[position + 1][1]], position = parse_expression(module, items, position + 3)
                    position += 1
                else:
                    position += 1
            module.instances.append((keyword, items[1][1], pins))
    return modules


def braced(text, start):
    """Index just past the brace that closes the one at start."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    return len(text)


def parse_liberty(path):
    """Buffers and inverters as {cell: (input, output, inverting)}, scan flops as {cell: (data pin, {output: inverting})}."""
    text = open(path).read()
    passing, scan = {}, {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[cell.end() - 1:braced(text, cell.end() - 1)]
        directions, functions = {}, {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:braced(body, pin.end() - 1)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            directions[pin.group(1)] = direction.group(1) if direction else ""
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
        inputs = [name for name, direction in directions.items() if direction == "input"]
        outputs = [name for name, direction in directions.items() if direction == "output"]
        if re.search(r"\bff\s*\(", body) and "SCD" in inputs and "SCE" in inputs:
            scan[cell.group(1)] = ("SCD", {name: functions.get(name) == "IQN" for name in outputs if name in functions})
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
            function = functions[outputs[0]].replace("(", "").replace(")", "")
            if function == inputs[0]:
                passing[cell.group(1)] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                passing[cell.group(1)] = (inputs[0], outputs[0], True)
    return passing, scan


class Tracer:
    def __init__(self, modules, passing, scan, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.passing = passing
        self.scan = scan
        self.views = {}
        self.totals = {}
        self.traced = {}

    def view(self, name):
        """Loads of each net, and the nets of each instance, with assigned nets joined."""
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = {}
        outputs = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    loads.setdefault(find(bit), []).append((master, instance, pin, len(bits) - 1 - index))
        for port in module.ports:
            if port == self.scan_out and module.direction[port] == "output":
                for bit in module.bits(port):
                    outputs.setdefault(find(bit), []).append(bit)
        nets = {instance: (master, pins) for master, instance, pins in module.instances}
        self.views[name] = (find, loads, outputs, nets)
        return self.views[name]

    def total(self, name):
        """Scan flops in a module and all modules below it."""
        if name not in self.totals:
            count = 0
            for master, _, _ in self.modules[name].instances:
                if master in self.scan:
                    count += 1
                elif master in self.modules:
                    count += self.total(master)
            self.totals[name] = count
        return self.totals[name]

    def pin_bit(self, module, pins, pin, index):
        bits = pins.get(pin, [])
        return bits[len(bits) - 1 - index] if 0 <= index < len(bits) else None

    def next_links(self, name, net, inverted):
        """What the chain meets next from a net, through buffers and inverters: scan flops, partitions and ports."""
        find, loads, outputs, nets = self.view(name)
        found = []
        pending = [(find(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in outputs.get(net, []):
                found.append(("port", bit, inverted))
            for master, instance, pin, index in loads.get(net, []):
                if master in self.scan and pin == self.scan[master][0]:
                    found.append(("flop", instance, inverted))
                elif master in self.passing and pin == self.passing[master][0]:
                    bits = nets[instance][1].get(self.passing[master][1], [])
                    if bits:
                        pending.append((find(bits[0]), inverted ^ self.passing[master][2]))
                elif master in self.modules and pin == self.scan_in and self.modules[master].direction.get(pin) == "input":
                    found.append(("partition", (instance, pin, index), inverted))
        return found

    def trace(self, name, port_bit):
        """(flops, output port bit, inverted) of the chain that enters module name at port_bit."""
        key = (name, port_bit)
        if key in self.traced:
            return self.traced[key]
        find, loads, outputs, nets = self.view(name)
        net, inverted, flops, visited = port_bit, False, 0, set()
        last = f"{name}/{port_bit}"
        while True:
            links = self.next_links(name, net, inverted)
            if not links:
                raise ValueError(f"the chain ends after {last} in {name}, {flops} flops from {port_bit}")
            if len(links) > 1:
                shown = ", ".join(str(link[1]) for link in links[:4])
                raise ValueError(f"the chain forks after {last} in {name}: {shown}")
            kind, target, inverted = links[0]
            if kind == "port":
                result = (flops, target, inverted)
                break
            if kind == "flop":
                if target in visited:
                    raise ValueError(f"the chain loops at {target} in {name}")
                visited.add(target)
                flops += 1
                last = target
                master, pins = nets[target]
                sources = [(bits[0], inverted ^ inverting) for pin, inverting in self.scan[master][1].items()
                           if (bits := pins.get(pin))]
                if not sources:
                    raise ValueError(f"the chain ends at {target} in {name}, whose output is open")
                net, inverted = sources[0]
                if len(sources) > 1:
                    onward = [source for source in sources if self.next_links(name, *source)]
                    if len(onward) != 1:
                        raise ValueError(f"the chain goes on from both outputs of {target} in {name}")
                    net, inverted = onward[0]
                continue
            instance, pin, index = target
            master, pins = nets[instance]
            inner_port = self.modules[master].bits(pin)[len(self.modules[master].bits(pin)) - 1 - index]
            inner_flops, inner_exit, inner_inverted = self.trace(master, inner_port)
            flops += inner_flops
            inverted ^= inner_inverted
            exit_name, _, exit_index = inner_exit.partition("[")
            exit_index = int(exit_index.rstrip("]")) if exit_index else 0
            low = min(self.modules[master].ranges.get(exit_name, (0, 0)))
            net = self.pin_bit(self.modules[name], pins, exit_name, exit_index - low)
            if net is None:
                raise ValueError(f"{instance}/{inner_exit} in {name} is not connected")
            last = f"{instance}/{inner_exit}"
        self.traced[key] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists + [arguments.liberty]:
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}")
            return 1
    for path in arguments.netlists:
        parse_netlist(open(path).read(), modules)
    passing, scan = parse_liberty(arguments.liberty)
    if arguments.top not in modules:
        print(f"FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.top]
    for master, instance, pins in top.instances:
        if arguments.scan_in in pins and master not in modules:
            print(f"FAIL: {instance} is a {master}, whose netlist is not given")
            return 1

    # each chain from its input to the output of the same index
    tracer = Tracer(modules, passing, scan, arguments.scan_in, arguments.scan_out)
    inputs = top.bits(arguments.scan_in)
    failures = 0
    lengths = []
    for chain, port in enumerate(reversed(inputs)):
        try:
            flops, exit_port, inverted = tracer.trace(top.name, port)
        except ValueError as error:
            print(f"FAIL: chain {chain}: {error}")
            failures += 1
            continue
        if exit_port != f"{arguments.scan_out}[{chain}]":
            print(f"FAIL: chain {chain} enters at {port} and leaves at {exit_port}")
            failures += 1
            continue
        if flops == 0:
            print(f"FAIL: chain {chain} holds no flop")
            failures += 1
            continue
        print(f"chain {chain}: {flops} flops{', inverting' if inverted else ''}")
        lengths.append((chain, flops, inverted))

    # every scan flop on some chain, each once
    total = tracer.total(top.name)
    on_chains = sum(flops for _, flops, _ in lengths)
    if not failures and on_chains != total:
        print(f"FAIL: {total} scan flops in {top.name}, {on_chains} of them on the chains")
        failures += 1
    print(f"{total} scan flops, {on_chains} traced on {len(lengths)} of {len(inputs)} chains")

    with open(arguments.plusargs, "w") as stream:
        for chain, flops, inverted in lengths:
            stream.write(f"+chain_length_{chain}={flops}\n+chain_inverted_{chain}={int(inverted)}\n")
    print("SCAN TRACE FAIL" if failures else "SCAN TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
