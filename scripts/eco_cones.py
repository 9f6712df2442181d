#!/usr/bin/env python3

import argparse
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path


# liberty: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text(errors="replace").splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), {"outputs": {}, "inputs": set(), "sequential": False})
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
            if match and cell is not None and pin is None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                cell["sequential"] = True
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin is not None:
                if match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                else:
                    cell["inputs"].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin is not None:
                cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    return cells


# netlist: instances with their pins, bit by bit
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, library):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    buses = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                buses[name] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        aliases[net_name(left, buses)] = net_name(right, buses)
    instances = {}
    body = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in body.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [item for item in split_concatenation(value[1:-1])]
                width = len(items)
                for index, item in enumerate(items):
                    pins[f"{pin}[{width - 1 - index}]"] = net_name(item, buses)
            elif plain(value) in buses:
                high, low = buses[plain(value)]
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{pin}[{bit}]"] = f"{plain(value)}[{bit}]"
            else:
                pins[pin] = net_name(value, buses)
        instances[plain(name)] = (master, pins)
    resolve = lambda net: resolve_alias(net, aliases)
    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return ports, instances, aliases


def split_concatenation(text):
    items = []
    for item in text.split(","):
        item = item.strip()
        if item:
            items.append(item)
    return items


def net_name(value, buses):
    value = value.strip()
    if re.fullmatch(r"1'b[01]", value):
        return "const" + value[-1]
    return plain(value)


def resolve_alias(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def base_name(name):
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances, _ = read_netlist(path, library)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                sys.exit(f"{path}: no liberty view for {master} ({name})")
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if self.kind(name) == "register":
                self.registers[base_name(name)] = name

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        if master.startswith("sg13g2_tie"):
            return "constant"
        if not master.startswith("sg13g2_"):
            return "block"
        if re.match(r"sg13g2_s?lgcp", master):
            return "gate"
        if cell["sequential"]:
            return "register"
        return "logic"

    # a leaf is named so that both netlists agree on it
    def leaf(self, net):
        if net in ("const0", "const1"):
            return ("constant", net[-1])
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(name)
        if kind == "logic":
            return None
        if kind == "constant":
            return ("constant", "1" if "HI" in pin else "0")
        if kind == "register":
            return ("register", base_name(name), pin)
        return (kind, name, pin)

    # endpoints: data pins of registers, enables of clock gates, block inputs and output ports
    def endpoints(self):
        found = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(name)
            for pin, net in pins.items():
                if (name, pin) == self.driver.get(net):
                    continue
                if kind == "register" and pin not in ("CLK",):
                    found[("register", base_name(name), pin)] = net
                elif kind == "gate" and pin in ("GATE", "SCE"):
                    found[("gate", name, pin)] = net
                elif kind == "block":
                    found[("block", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def cone(self, net, cells):
        pending = [net]
        leaves = set()
        while pending:
            net = pending.pop()
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.library[master]["outputs"]:
                    pending.append(input_net)
        return leaves

    # the value of a net, worked out after those of its fan-in without recursion: at_leaf(net, leaf) gives
    # a leaf's, at_gate(master, output pin, values by input pin) a gate's; memo keeps every value found
    def evaluate(self, net, memo, at_leaf, at_gate):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = at_leaf(current, leaf)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {pin: input_net for pin, input_net in pins.items() if pin not in self.library[master]["outputs"]}
            missing = [input_net for input_net in inputs.values() if input_net not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = at_gate(master, out_pin, {pin: memo[input_net] for pin, input_net in inputs.items()})
            stack.pop()
        return memo[net]


SYMMETRIC = re.compile(r"sg13g2_(and|or|nand|nor|xor|xnor)\d_\d+$")
TRANSPARENT = re.compile(r"sg13g2_buf_\d+$")


# structure of a cone, with buffers seen through and the inputs of symmetric gates sorted
def structure(design, net, memo):
    def at_leaf(_, leaf):
        return hashlib.sha1(repr(leaf).encode()).hexdigest()

    def at_gate(master, out_pin, values):
        inputs = sorted(values.items())
        if TRANSPARENT.match(master):
            return inputs[0][1]
        kind = re.sub(r"_\d+$", "", master)
        if SYMMETRIC.match(master):
            parts = sorted(value for _, value in inputs)
        else:
            parts = [f"{pin}={value}" for pin, value in inputs]
        return hashlib.sha1(f"{kind}.{out_pin}({','.join(parts)})".encode()).hexdigest()

    return design.evaluate(net, memo, at_leaf, at_gate)


def python_function(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return text


# bit-parallel simulation of a cone from the given leaf words
def simulate(design, net, leaf_words, memo, mask):
    def at_leaf(_, leaf):
        if leaf[0] == "constant":
            return mask if leaf[1] == "1" else 0
        return leaf_words(leaf)

    def at_gate(master, out_pin, values):
        return eval(python_function(design.library[master]["outputs"][out_pin]), {}, values) & mask

    return design.evaluate(net, memo, at_leaf, at_gate)


# proof of equal function by the SMT solver, for cones that simulation cannot settle
def smt_definitions(design, net, prefix, definitions, leaves):
    stack = [net]
    while stack:
        current = stack.pop()
        symbol = f"|{prefix}:{current}|"
        if symbol in definitions:
            continue
        leaf = design.leaf(current)
        if leaf is not None:
            if leaf[0] == "constant":
                definitions[symbol] = ("true" if leaf[1] == "1" else "false", [])
            else:
                key = "|leaf:" + "/".join(leaf[1:]) + "|"
                leaves.add(key)
                definitions[symbol] = (key, [])
            continue
        name, out_pin = design.driver[current]
        master, pins = design.instances[name]
        function = design.library[master]["outputs"][out_pin]
        inputs = {pin: f"|{prefix}:{input_net}|" for pin, input_net in pins.items()
                  if pin not in design.library[master]["outputs"]}
        definitions[symbol] = (liberty_to_smt(function, inputs), list(inputs.values()))
        stack.extend(input_net for pin, input_net in pins.items() if pin not in design.library[master]["outputs"])


def liberty_to_smt(function, symbols):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|[01]", function)
    position = 0

    def expression():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] in "+^":
            operator = tokens[position]
            position += 1
            value = f"({'or' if operator == '+' else 'xor'} {value} {term()})"
        return value

    def term():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and tokens[position] == "*":
            position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            value = expression()
            position += 1
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return symbols[token]

    return expression()


def smt_script(old, new, pairs, seconds):
    definitions = {}
    leaves = set()
    for _, old_net, new_net in pairs:
        smt_definitions(old, old_net, "old", definitions, leaves)
        smt_definitions(new, new_net, "new", definitions, leaves)
    script = [f"(set-option :timeout {seconds * 1000})"]
    script += [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)]
    defined = set()
    for _, old_net, new_net in pairs:
        for root in (f"|old:{old_net}|", f"|new:{new_net}|"):
            stack = [root]
            while stack:
                current = stack[-1]
                if current in defined:
                    stack.pop()
                    continue
                body, needs = definitions[current]
                missing = [need for need in needs if need not in defined]
                if missing:
                    stack.extend(missing)
                    continue
                script.append(f"(define-fun {current} () Bool {body})")
                defined.add(current)
                stack.pop()
    for _, old_net, new_net in pairs:
        script.append("(push 1)")
        script.append(f"(assert (not (= |old:{old_net}| |new:{new_net}|)))")
        script.append("(check-sat)")
        script.append("(pop 1)")
    return "\n".join(script) + "\n"


# The pairs are shared out over the solver runs. A cone that the solver cannot settle in its time is
# taken as changed, which costs cells but never a wrong layout.
def prove_equal(old, new, pairs, work, jobs, seconds):
    chunks = [pairs[index::jobs] for index in range(jobs)]
    runs = []
    for index, chunk in enumerate(chunks):
        if not chunk:
            continue
        path = work / f"cones_{index}.smt2"
        path.write_text(smt_script(old, new, chunk, seconds))
        runs.append((chunk, subprocess.Popen(["z3", "-smt2", str(path)], stdout=subprocess.PIPE,
                                             stderr=subprocess.PIPE, text=True)))
    verdicts = {}
    for chunk, run in runs:
        output, errors = run.communicate()
        answers = output.split()
        if len(answers) != len(chunk) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            sys.exit(f"solver gave {answers[:5]} for {len(chunk)} cones: {errors[:400]}")
        for (key, _, _), answer in zip(chunk, answers):
            verdicts[key] = answer
    return [verdicts[key] for key, _, _ in pairs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layout", help="netlist of the layout that the ECO edits, whose logic may be reused")
    parser.add_argument("--words", type=int, default=4096)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=20)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    library = read_liberty(arguments.lib)
    old = Design(arguments.old, library)
    new = Design(arguments.new, library)

    old_registers = set(old.registers)
    new_registers = set(new.registers)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()

    # structure first: an equal structure is equal function
    old_memo = {}
    new_memo = {}
    common = sorted(key for key in new_endpoints if key in old_endpoints and
                    not (key[0] == "register" and key[1] in added))
    differing = []
    for key in common:
        if structure(old, old_endpoints[key], old_memo) != structure(new, new_endpoints[key], new_memo):
            differing.append(key)

    # then function: random words settle most, and the solver proves the rest equal or not
    mask = (1 << arguments.words) - 1
    generator = random.Random(1)
    leaf_values = {}

    def leaf_words(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = generator.getrandbits(arguments.words)
        return leaf_values[leaf]

    old_values = {}
    new_values = {}
    changed = []
    undecided = []
    for key in differing:
        old_cells = set()
        new_cells = set()
        old_leaves = old.cone(old_endpoints[key], old_cells)
        new_leaves = new.cone(new_endpoints[key], new_cells)
        old_word = simulate(old, old_endpoints[key], leaf_words, old_values, mask)
        new_word = simulate(new, new_endpoints[key], leaf_words, new_values, mask)
        if old_word != new_word:
            changed.append((key, "function"))
        else:
            undecided.append((key, old_endpoints[key], new_endpoints[key]))
    answers = prove_equal(old, new, undecided, out, arguments.jobs, arguments.seconds) if undecided else []
    for (key, _, _), answer in zip(undecided, answers):
        if answer == "sat":
            changed.append((key, "function, by proof"))
        elif answer == "unknown":
            changed.append((key, "undecided, taken as changed"))

    # A cone that still reads a removed register in the layout is built anew, even where that register
    # cannot change its function, or the removed register would leave its input open.
    removed_bits = {old.registers[register]: 1 << index for index, register in enumerate(removed)}
    reads = {}

    def removed_reads(net):
        def at_leaf(current, leaf):
            name = old.driver[current][0] if current in old.driver else None
            return removed_bits.get(name, 0) if leaf[0] == "register" else 0

        def at_gate(master, out_pin, values):
            value = 0
            for input_value in values.values():
                value |= input_value
            return value

        return old.evaluate(net, reads, at_leaf, at_gate)

    settled = {key for key, _ in changed}
    for key in common:
        if key not in settled and removed_reads(old_endpoints[key]):
            changed.append((key, "reads a removed register"))

    # the new cones: every cell behind a changed endpoint or an added register's inputs
    targets = [key for key, _ in changed]
    for register in added:
        name = new.registers[register]
        for pin in new.instances[name][1]:
            key = ("register", register, pin)
            if key in new_endpoints and pin not in ("CLK", "RESET_B"):
                targets.append(key)
    # A net of the new cones that an old net equals in function is taken from the layout, where that net
    # still stands with the driver that synthesis gave it and reads no removed register. Candidates come
    # from the simulation words and each is proved by the solver; the equivalence check of the edited
    # netlist proves the whole again.
    first_cells = set()
    for key in targets:
        new.cone(new_endpoints[key], first_cells)
    reusable = {}
    if arguments.layout:
        layout_ports, layout_instances, _ = read_netlist(arguments.layout, library)
        layout_drivers = {}
        for name, (master, pins) in layout_instances.items():
            for pin, net in pins.items():
                if master in library and pin.split("[")[0] in library[master]["outputs"]:
                    layout_drivers[net] = (name, re.sub(r"_\d+$", "", master))
        words = {}
        for net, (name, pin) in old.driver.items():
            if old.leaf(net) is not None or TRANSPARENT.match(old.instances[name][0]):
                continue
            family = re.sub(r"_\d+$", "", old.instances[name][0])
            if layout_drivers.get(net) != (name, family) or removed_reads(net):
                continue
            word = simulate(old, net, leaf_words, old_values, mask)
            if word not in (0, mask):
                words.setdefault(word, net)
        candidates = []
        for name in first_cells:
            master, pins = new.instances[name]
            for pin, net in pins.items():
                if pin in new.library[master]["outputs"]:
                    old_net = words.get(simulate(new, net, leaf_words, new_values, mask))
                    if old_net is not None:
                        candidates.append((net, old_net, net))
        verdicts = prove_equal(old, new, candidates, out, arguments.jobs, arguments.seconds) if candidates else []
        for (net, old_net, _), verdict in zip(candidates, verdicts):
            if verdict == "unsat":
                reusable[net] = old_net

    cone_cells = set()
    leaves = set()
    reused = {}
    for key in targets:
        pending = [new_endpoints[key]]
        while pending:
            net = pending.pop()
            leaf = new.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            if net in reusable:
                reused[net] = reusable[net]
                continue
            name, _ = new.driver[net]
            if name in cone_cells:
                continue
            cone_cells.add(name)
            master, pins = new.instances[name]
            pending.extend(input_net for pin, input_net in pins.items() if pin not in new.library[master]["outputs"])

    def leaf_text(leaf):
        if leaf[0] == "register":
            register = leaf[1]
            name = old.registers.get(register, new.registers.get(register))
            return f"register {name} {leaf[2]}"
        if leaf[0] == "constant":
            return f"constant {leaf[1]}"
        if leaf[0] == "port":
            return f"port {leaf[1]}"
        if leaf[0] == "undriven":
            return f"undriven {leaf[1]}"
        return f"{leaf[0]} {leaf[1]} {leaf[2]}"

    # nets of the new cones get new names, and leaves keep the layout's
    net_names = {}
    counter = 0
    lines = []
    for name in sorted(cone_cells):
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if net not in net_names:
                leaf = new.leaf(net)
                if net in reused:
                    net_names[net] = f"leaf:net:{reused[net]}"
                elif leaf is None:
                    counter += 1
                    net_names[net] = f"eco_net_{counter}"
                    lines.append(f"net eco_net_{counter} {net}")
                else:
                    net_names[net] = "leaf:" + leaf_text(leaf).replace(" ", ":")
    for key in targets:
        net = new_endpoints[key]
        if net not in net_names:
            leaf = new.leaf(net)
            if net in reused:
                net_names[net] = f"leaf:net:{reused[net]}"
            else:
                net_names[net] = "leaf:" + leaf_text(leaf).replace(" ", ":")
    cells_file = []
    for index, name in enumerate(sorted(cone_cells), 1):
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {net_names[net]}" for pin, net in sorted(pins.items()))
        cells_file.append(f"eco_cell_{index} {master} {connections}")

    def endpoint_text(key):
        if key[0] == "register":
            name = old.registers.get(key[1], new.registers.get(key[1]))
            return f"register {name} {key[2]}"
        if key[0] == "port":
            return f"port {key[1]}"
        return f"{key[0]} {key[1]} {key[2]}"

    # neighbour of each added register: one that shares its clock and reset nets in the new netlist
    neighbours = []
    for register in added:
        name = new.registers[register]
        pins = new.instances[name][1]
        best = None
        for other, other_name in new.registers.items():
            if other in added or other not in old.registers:
                continue
            other_pins = new.instances[other_name][1]
            if other_pins.get("CLK") != pins.get("CLK") or other_pins.get("RESET_B") != pins.get("RESET_B"):
                continue
            shared = len(common_prefix(other, register))
            if best is None or shared > best[0]:
                best = (shared, old.registers[other])
        if best is None:
            sys.exit(f"added register {register} has no register of its clock and reset to follow")
        master = new.instances[name][0]
        neighbours.append(f"{name} {master} {best[1]} D {net_names[pins['D']]}")

    write(out / "added.txt", neighbours)
    write(out / "removed.txt", [old.registers[register] for register in removed])
    write(out / "changed.txt", [f"{endpoint_text(key)} {net_names[new_endpoints[key]]} {reason}"
                                for key, reason in changed])
    write(out / "cells.txt", cells_file)
    write(out / "nets.txt", lines)
    write(out / "leaves.txt", sorted(leaf_text(leaf) for leaf in leaves))
    summary = [
        f"registers: {len(old_registers)} before, {len(new_registers)} after",
        f"added registers: {len(added)}",
        f"removed registers: {len(removed)}",
        f"endpoints compared: {len(common)}",
        f"endpoints of another structure: {len(differing)}",
        f"settled by simulation as changed: {sum(1 for _, reason in changed if reason == 'function')}",
        f"left to the solver: {len(undecided)}, proved equal {answers.count('unsat')}, "
        f"proved different {answers.count('sat')}, undecided {answers.count('unknown')}",
        f"reading a removed register: {sum(1 for _, reason in changed if reason == 'reads a removed register')}",
        f"changed endpoints: {len(changed)}",
        f"old nets reused: {len(set(reused.values()))}, of {len(first_cells)} cells without reuse",
        f"new cone cells: {len(cone_cells)}",
        f"new cone nets: {counter}",
        f"cone leaves: {len(leaves)}",
    ]
    write(out / "summary.txt", summary)
    print("\n".join(summary))


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


def write(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


if __name__ == "__main__":
    main()
