#!/usr/bin/env python3
import argparse
import collections
import json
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


class Library:
    """Buffers and inverters as passing {cell: (input, output, inverting)}, scan flops as scan {cell: (data pin,
    {output: inverting})}, clock gates and flop clocks as clocks {cell: (clock pin, output or None, inverting)}."""

    def __init__(self):
        self.passing = {}
        self.scan = {}
        self.clocks = {}
        self.outputs = {}


def parse_liberty(path):
    text = open(path).read()
    library = Library()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = cell.group(1)
        body = text[cell.end() - 1:braced(text, cell.end() - 1)]
        directions, functions, flags = {}, {}, {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:braced(body, pin.end() - 1)]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            directions[pin.group(1)] = direction.group(1) if direction else ""
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
            flags.setdefault(pin.group(1), set()).update(
                re.findall(r"\b(clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*true", pin_body))
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        library.outputs[name] = outputs
        flop = re.search(r"\bff\s*\(", body)
        if flop:
            clocked_on = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
            edge = clocked_on.group(1).replace(" ", "") if clocked_on else ""
            clock_pins = [pin for pin in inputs if "clock" in flags[pin]]
            if clock_pins:
                library.clocks[name] = (clock_pins[0], None, edge.startswith("!") or edge.endswith("'"))
        gate_in = [pin for pin in inputs if "clock_gate_clock_pin" in flags[pin]]
        gate_out = [pin for pin in outputs if "clock_gate_out_pin" in flags[pin]]
        if gate_in and gate_out:
            library.clocks[name] = (gate_in[0], gate_out[0], False)
        if flop and "SCD" in inputs and "SCE" in inputs:
            library.scan[name] = ("SCD", {pin: functions.get(pin) == "IQN" for pin in outputs if pin in functions})
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
            function = functions[outputs[0]].replace("(", "").replace(")", "")
            if function == inputs[0]:
                library.passing[name] = (inputs[0], outputs[0], False)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                library.passing[name] = (inputs[0], outputs[0], True)
    return library


class Tracer:
    def __init__(self, modules, library, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.library = library
        self.passing = library.passing
        self.scan = library.scan
        self.views = {}
        self.totals = {}
        self.traced = {}
        self.drivers = {}
        self.sources = {}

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

    def outer_net(self, name, instance, inner_bit):
        """The net of module name on a port bit of one of its instances, or None."""
        master, pins = self.view(name)[3][instance]
        port, _, index = inner_bit.partition("[")
        index = int(index.rstrip("]")) if index else 0
        bits = pins.get(port, [])
        index -= min(self.modules[master].ranges.get(port, (0, 0)))
        return bits[len(bits) - 1 - index] if 0 <= index < len(bits) else None

    def driver_map(self, name):
        """The driving instance pin or input port bit of each net, with assigned nets joined."""
        if name not in self.drivers:
            find, _, _, nets = self.view(name)
            module = self.modules[name]
            drivers = {}
            for instance, (master, pins) in nets.items():
                if master in self.modules:
                    outputs = [port for port in self.modules[master].ports if self.modules[master].direction[port] == "output"]
                else:
                    outputs = self.library.outputs.get(master, [])
                for pin in outputs:
                    for bit in pins.get(pin, []):
                        drivers[find(bit)] = (instance, pin)
            for port in module.ports:
                if module.direction[port] == "input":
                    for bit in module.bits(port):
                        drivers[find(bit)] = (None, bit)
            self.drivers[name] = drivers
        return self.drivers[name]

    def clock_source(self, name, net):
        """(input port bit or None, instance pin where the clock starts, inverted) for a clock net of module name."""
        find, _, _, nets = self.view(name)
        key = (name, find(net))
        if key in self.sources:
            return self.sources[key]
        drivers = self.driver_map(name)
        net, inverted, seen = find(net), False, set()
        while net not in seen:
            seen.add(net)
            if net not in drivers:
                result = (None, f"{net} (undriven)", inverted)
                break
            instance, pin = drivers[net]
            if instance is None:
                result = (pin, None, inverted)
                break
            master, pins = nets[instance]
            if master in self.passing and pin == self.passing[master][1]:
                inverted ^= self.passing[master][2]
                bits = pins.get(self.passing[master][0], [])
            elif master in self.library.clocks and pin == self.library.clocks[master][1]:
                bits = pins.get(self.library.clocks[master][0], [])
            else:
                bits = []
            if not bits:
                result = (None, f"{instance}/{pin}", inverted)
                break
            net = find(bits[0])
        else:
            result = (None, f"a loop at {net}", inverted)
        self.sources[key] = result
        return result

    def flop_clock(self, top, path):
        """(clock port of the top or where the clock starts, falling edge) of the flop at an instance path."""
        names = [top]
        for instance in path[:-1]:
            names.append(self.view(names[-1])[3][instance][0])
        master, pins = self.view(names[-1])[3][path[-1]]
        clock_pin, _, falling = self.library.clocks[master]
        net = (pins.get(clock_pin) or [None])[0]
        for depth in range(len(path) - 1, -1, -1):
            if net is None:
                return "/".join(path[:depth + 1]) + " (clock open)", falling
            port, start, inverted = self.clock_source(names[depth], net)
            falling ^= inverted
            if port is None:
                return "/".join(path[:depth] + (start,)), falling
            if depth == 0:
                return port, falling
            net = self.outer_net(names[depth - 1], path[depth - 1], port)
        return None, falling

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
        """(flops as (instance path, cell, inverted), output port bit, inverted) of the chain that enters module
        name at port_bit."""
        key = (name, port_bit)
        if key in self.traced:
            return self.traced[key]
        find, loads, outputs, nets = self.view(name)
        net, inverted, flops, visited = port_bit, False, [], set()
        last = f"{name}/{port_bit}"
        while True:
            links = self.next_links(name, net, inverted)
            if not links:
                raise ValueError(f"the chain ends after {last} in {name}, {len(flops)} flops from {port_bit}")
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
                master, pins = nets[target]
                flops.append(((target,), master, inverted))
                last = target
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
            flops += [((instance,) + path, cell, inverted ^ flop_inverted) for path, cell, flop_inverted in inner_flops]
            inverted ^= inner_inverted
            net = self.outer_net(name, instance, inner_exit)
            if net is None:
                raise ValueError(f"{instance}/{inner_exit} in {name} is not connected")
            last = f"{instance}/{inner_exit}"
        self.traced[key] = result
        return result


def test_setup(sdc, design, scan_enable):
    """Ports held in test mode, the scan enable in shift and capture, and the shift clocks' periods."""
    text = open(sdc).read()
    held = {}
    for value, ports in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^]}]*)\}?\]", text, re.MULTILINE):
        for port in ports.split():
            held[port] = int(value)
    clocks = {}
    for period, port in re.findall(r"^\s*create_clock\s.*-period\s+(\S+)\s+\[get_ports\s+\{?(\S+?)\}?\]", text, re.MULTILINE):
        clocks[port] = float(period)

    # resets stay released, since test mode takes them straight from their pins
    description = json.load(open(design))
    for reset in [description.get("reset")] + (description.get("more_resets") or []):
        if not reset:
            continue
        released = int(reset["active"] == "low")
        if held.setdefault(reset["port"], released) != released:
            raise ValueError(f"{sdc} holds the reset {reset['port']} active while shifting")
    if scan_enable not in held:
        raise ValueError(f"{sdc} sets no value on {scan_enable}")
    shift = held.pop(scan_enable)
    return held, {"port": scan_enable, "shift": shift, "capture": 1 - shift}, clocks


def describe(tracer, top, chains, sdc, design, scan_enable):
    """The chains with their clocks and ordered flops, and the test-mode set-up, or the failures that prevent it."""
    held, enable, clocks = test_setup(sdc, design, scan_enable)
    failures = []
    described = []
    for chain, scan_in, scan_out, flops, inverted in chains:
        edges = collections.Counter(tracer.flop_clock(top.name, path) for path, _, _ in flops)
        if len(edges) > 1:
            shown = ", ".join(f"{clock} {'falling' if falling else 'rising'} ({count})" for (clock, falling), count in edges.items())
            failures.append(f"chain {chain} shifts on more than one clock: {shown}")
            continue
        (clock, falling), = edges
        if clock not in clocks:
            failures.append(f"chain {chain} is clocked from {clock}, which is no clock of {sdc}")
            continue
        described.append({
            "chain": chain, "scan_in": scan_in, "scan_out": scan_out, "clock": clock,
            "edge": "falling" if falling else "rising", "length": len(flops), "inverting": inverted,
            "flops": [{"position": position, "instance": "/".join(path), "cell": cell, "inverted": flop_inverted}
                      for position, (path, cell, flop_inverted) in enumerate(flops, 1)]})
    setup = {
        "held": held,
        "scan_enable": enable,
        "shift_clocks": [{"port": port, "period_ns": period, "frequency_mhz": round(1e3 / period, 3)}
                         for port, period in clocks.items()]}
    return {"design": top.name, "test_mode": setup, "flop_order": "position 1 follows scan_in", "chains": described}, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", help="chain lengths for the shift bench")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--description", help="JSON file of the chains and the test-mode set-up for test")
    parser.add_argument("--shift-sdc", help="constraints of the shift mode, for the description")
    parser.add_argument("--design", help="design description with the resets, for the description")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    if not arguments.plusargs and not arguments.description:
        parser.error("give --plusargs, --description or both")
    if arguments.description and not (arguments.shift_sdc and arguments.design):
        parser.error("--description needs --shift-sdc and --design")

    modules = {}
    for path in arguments.netlists + [arguments.liberty] + [path for path in (arguments.shift_sdc, arguments.design) if path]:
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}")
            return 1
    for path in arguments.netlists:
        parse_netlist(open(path).read(), modules)
    library = parse_liberty(arguments.liberty)
    if arguments.top not in modules:
        print(f"FAIL: no module {arguments.top} in {' '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.top]
    for master, instance, pins in top.instances:
        if arguments.scan_in in pins and master not in modules:
            print(f"FAIL: {instance} is a {master}, whose netlist is not given")
            return 1

    # each chain from its input to the output of the same index
    tracer = Tracer(modules, library, arguments.scan_in, arguments.scan_out)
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
        if not flops:
            print(f"FAIL: chain {chain} holds no flop")
            failures += 1
            continue
        print(f"chain {chain}: {len(flops)} flops{', inverting' if inverted else ''}")
        lengths.append((chain, port, exit_port, flops, inverted))

    # every scan flop on some chain, each once
    total = tracer.total(top.name)
    on_chains = sum(len(flops) for _, _, _, flops, _ in lengths)
    if not failures and on_chains != total:
        print(f"FAIL: {total} scan flops in {top.name}, {on_chains} of them on the chains")
        failures += 1
    print(f"{total} scan flops, {on_chains} traced on {len(lengths)} of {len(inputs)} chains")

    # one clock domain a chain, and no chain that ends on a synchronizer's first stage, which the wrappers
    # cdm_sync and cdm_reset_sync name stage1
    for chain, _, _, flops, _ in lengths:
        clocks = collections.Counter(tracer.flop_clock(top.name, path)[0] for path, _, _ in flops)
        if len(clocks) > 1:
            shown = ", ".join(f"{count} on {clock}" for clock, count in clocks.most_common())
            print(f"FAIL: chain {chain} has flops in more than one clock domain: {shown}")
            failures += 1
        last = "/".join(flops[-1][0])
        if re.search(r"(^|[./])stage1(\$|$)", last):
            print(f"FAIL: chain {chain} ends on the first stage of a synchronizer, {last}")
            failures += 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as stream:
            for chain, _, _, flops, inverted in lengths:
                stream.write(f"+chain_length_{chain}={len(flops)}\n+chain_inverted_{chain}={int(inverted)}\n")

    # the description for test, written only for whole chains
    if arguments.description and not failures:
        try:
            description, problems = describe(tracer, top, lengths, arguments.shift_sdc, arguments.design,
                                             arguments.scan_enable)
        except (ValueError, KeyError) as error:
            problems = [str(error)]
        for problem in problems:
            print(f"FAIL: {problem}")
        failures += len(problems)
        if not problems:
            description["netlists"] = [os.path.basename(path) for path in arguments.netlists]
            with open(arguments.description, "w") as stream:
                json.dump(description, stream, indent=1)
                stream.write("\n")
            for chain in description["chains"]:
                print(f"chain {chain['chain']}: {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}"
                      f" ({chain['edge']} edge)")
    print("SCAN TRACE FAIL" if failures else "SCAN TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
