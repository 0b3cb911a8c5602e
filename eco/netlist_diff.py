#!/usr/bin/env python3
# ECO netlist difference
"""Compare two synthesized netlists of tonatiuh_ibc and write the cones to copy.

Every register data input, clock-gate enable, macro input and output port of the
new netlist is compared with the old one by the structure of its fan-in cone,
down to register outputs, macro outputs, input ports and constants. A sink whose
cone differs, and every register that only the new netlist has, is written to a
Tcl patch that eco/geometry.tcl applies to the routed database.

Synthesis maps each module on its own before flattening, so an unchanged module
gives the same cells in both netlists and only changed logic differs.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
TIE = re.compile(r"^TIE(HI|LO)")


def read_directions(lef_files):
    """Pin directions of every cell and macro in the LEF files."""
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
    if not directions:
        sys.exit(f"no cell found in {lef_files}")
    return directions


class Netlist:
    """A flat structural netlist as Yosys writes it."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        text = Path(path).read_text()
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            self.read_statement(statement, directions)
        self.directions = directions
        self.index()

    def index(self):
        """Find every net's driver and loads."""
        self.driver = {}
        self.loads = defaultdict(list)
        self.register_cells = {register_base(n): n for n, (m, p) in self.cells.items() if FLOP.match(m)}
        path, directions = self.path, self.directions
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"{path}: {master} has no pin {pin}")
                for net in nets:
                    if direction == "output":
                        if net in self.driver:
                            sys.exit(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def read_statement(self, statement, directions):
        words = statement.split(" ", 1)
        if words[0] in ("input", "output"):
            self.declare(words[0], words[1])
        elif words[0] in ("wire", "module"):
            return
        elif words[0] == "assign":
            match = re.fullmatch(r"assign (.+?) = (.+)", statement)
            if not match:
                sys.exit(f"{self.path}: cannot read '{statement[:80]}'")
            left, right = self.bits(match.group(1)), self.bits(match.group(2))
            if len(left) != len(right):
                sys.exit(f"{self.path}: widths differ in '{statement[:80]}'")
            for target, source in zip(left, right):
                self.alias[target] = source
        else:
            match = re.fullmatch(r"(\S+) (\\\S+ |\S+) ?\((.*)\)", statement)
            if not match or match.group(1) not in directions:
                sys.exit(f"{self.path}: cannot read '{statement[:80]}'")
            master, name = match.group(1), match.group(2).strip().lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                nets = self.bits(expression)
                if len(nets) == 1 and pin in directions[master]:
                    pins[pin] = nets
                    continue
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = [net]
            self.cells[name] = (master, pins)

    def declare(self, kind, text):
        match = re.fullmatch(r"(?:\[(\d+):(\d+)\] )?(\S+)", text.strip())
        if not match:
            sys.exit(f"{self.path}: cannot read port '{text}'")
        name = match.group(3).lstrip("\\")
        if match.group(1) is None:
            bits = [name]
        else:
            high, low = int(match.group(1)), int(match.group(2))
            bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        (self.inputs if kind == "input" else self.outputs).update(bits)

    def bits(self, expression):
        """The single-bit nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            parts = []
            for part in re.findall(r"\\\S+ (?:\[\d+\])?|[^,{} ]+(?: ?\[\d+(?::\d+)?\])?", expression[1:-1]):
                parts += self.bits(part)
            return parts
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, 16 if base == "h" else 2)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        match = re.fullmatch(r"\\?(\S+?) ?\[(\d+):(\d+)\]", expression)
        if match:
            name, high, low = match.groups()
            step = -1 if int(high) >= int(low) else 1
            return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        match = re.fullmatch(r"\\?(\S+?) ?(\[\d+\])?", expression)
        return [match.group(1) + (match.group(2) or "")]

    def rename_cell(self, name, new_name):
        master, pins = self.cells.pop(name)
        self.cells[new_name] = (master, pins)
        for net, driver in self.driver.items():
            if driver[0] == name:
                self.driver[net] = (new_name, driver[1])
        for net in {n[0] for n in pins.values()}:
            self.loads[net] = [(new_name if cell == name else cell, pin) for cell, pin in self.loads[net]]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def register_base(name):
    """A register's name without the suffix that names its Yosys cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Cones:
    """Structural digests of fan-in cones, with the leaves named so that both netlists agree."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in self.netlist.inputs:
            return ("port", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = self.netlist.cells[name][0]
        if FLOP.match(master):
            return ("reg", register_base(name), pin)
        if MACRO.match(master) or GATE.match(master):
            return ("macro", name, pin)
        if TIE.match(master):
            return ("const", "1" if "HI" in master else "0")
        return None

    def digest(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = [(p, self.netlist.resolve(n[0])) for p, n in sorted(pins.items()) if p != pin]
            missing = [n for p, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = repr((master, pin, [(p, self.memo[n]) for p, n in inputs]))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def cells(self, net, stop=None):
        """The combinational cells of a net's fan-in cone, down to leaves and to nets in reused."""
        found = []
        stack = [self.netlist.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current) is not None:
                continue
            if stop is not None and stop(current):
                continue
            seen.add(current)
            name, pin = self.netlist.driver[current]
            found.append(name)
            for other, nets in self.netlist.cells[name][1].items():
                if other != pin:
                    stack.append(self.netlist.resolve(nets[0]))
        return found


def write_cut(netlist, cones, sinks_of, keys, prefix):
    """The netlist's logic between its cone leaves and cone ends, as one module with a port for each."""
    names = {}
    leaves = set()

    def name(net):
        net = netlist.resolve(net)
        if net.startswith("1'b"):
            return net
        leaf = cones.leaf(net)
        if leaf is not None and leaf[0] == "const":
            return f"1'b{leaf[1]}"
        if leaf is not None:
            port = f"leaf_{keys.setdefault(leaf, len(keys))}"
            leaves.add(port)
            return port
        return names.setdefault(net, f"{prefix}_{len(names)}")

    body = []
    cells = set()
    for sink, net in sinks_of:
        cells.update(cones.cells(net))
    for cell in sorted(cells):
        master, pins = netlist.cells[cell]
        connections = ", ".join(f".{pin}({name(nets[0])})" for pin, nets in sorted(pins.items()))
        body.append(f"  {master} {prefix}_cell_{len(body)} ({connections});")
    outputs = []
    for sink, net in sinks_of:
        port = f"end_{keys.setdefault(sink, len(keys))}"
        outputs.append(port)
        body.append(f"  assign {port} = {name(net)};")
    return leaves, outputs, list(names.values()), body


def render_cut(inputs, outputs, wires, body, path):
    lines = [f"module cut ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in wires]
    lines += body
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def prove_pairs(old, new, pairs, liberty_files, work):
    """The keys of the pairs of old and new nets whose functions ABC does not prove equal."""
    if not pairs:
        return []
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    keys = {}
    old_cones, new_cones = Cones(old), Cones(new)
    old_leaves, *old_rest = write_cut(old, old_cones, [(key, old_net) for key, old_net, new_net in pairs], keys, "gold")
    new_leaves, *new_rest = write_cut(new, new_cones, [(key, new_net) for key, old_net, new_net in pairs], keys, "gate")
    inputs = sorted(old_leaves | new_leaves)
    render_cut(inputs, *old_rest, work / "old_cut.v")
    render_cut(inputs, *new_rest, work / "new_cut.v")
    # Put both sides in one module with shared inputs, as an AIG
    gold = (work / "old_cut.v").read_text().replace("module cut (", "module gold (", 1)
    gate = (work / "new_cut.v").read_text().replace("module cut (", "module gate (", 1)
    outputs = re.findall(r"^  output (\S+);", gold, re.M)
    both = [f"module both ({', '.join(inputs + [f'gold_{o}' for o in outputs] + [f'gate_{o}' for o in outputs])});"]
    both += [f"  input {port};" for port in inputs]
    both += [f"  output {side}_{o};" for side in ("gold", "gate") for o in outputs]
    connections = ", ".join(f".{port}({port})" for port in inputs)
    for side in ("gold", "gate"):
        both.append(f"  {side} u_{side} ({connections}, {', '.join(f'.{o}({side}_{o})' for o in outputs)});")
    both.append("endmodule")
    (work / "both.v").write_text(gold + gate + "\n".join(both) + "\n")
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    script += [f"read_verilog {work / 'both.v'}", "hierarchy -top both", "flatten", "opt_clean", "techmap",
               "opt -fast", "aigmap", "opt_clean", f"write_aiger -map {work / 'both.map'} {work / 'both.aig'}"]
    (work / "aig.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(work / "aig.ys")], capture_output=True, text=True)
    (work / "aig.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"writing the AIG failed, see {work / 'aig.log'}")

    # Merge every pair of nodes that ABC proves equal, then compare each pair's two outputs
    (work / "fraig.aig").unlink(missing_ok=True)
    command = f"read {work / 'both.aig'}; strash; fraig; write_aiger {work / 'fraig.aig'}"
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
    (work / "fraig.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "fraig.aig").exists():
        sys.exit(f"ABC's functional reduction failed, see {work / 'fraig.log'}")
    data = (work / "fraig.aig").read_bytes()
    header, rest = data.split(b"\n", 1)
    fields = header.split()
    if fields[0] != b"aig" or int(fields[3]) != 0:
        sys.exit(f"cannot read {work / 'fraig.aig'}")
    count = int(fields[4])
    literals = [int(line) for line in rest.split(b"\n", count)[:count]]
    names = {}
    for line in (work / "both.map").read_text().splitlines():
        words = line.split()
        if words[0] == "output":
            names[words[3]] = int(words[1])
    if count != 2 * len(outputs) or len(names) != count:
        sys.exit(f"the AIG has {count} outputs for {len(outputs)} pairs")
    index_of = {index: key for key, index in keys.items()}
    unproven = set()
    for output in outputs:
        if literals[names[f"gold_{output}"]] != literals[names[f"gate_{output}"]]:
            unproven.add(index_of[int(output.split("_")[1])])
    print(f"{len(pairs) - len(unproven)} of {len(pairs)} pairs proved equal, {len(unproven)} not")
    return sorted(unproven, key=repr)


def read_functions(liberty_files):
    """The Liberty function of every output pin, as a Python expression on integers."""
    functions = defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell \((\S+)\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin \((\S+)\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function : "(.*)";', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    if not functions:
        sys.exit(f"no cell function in {liberty_files}")
    return functions


class Simulator:
    """Bit-parallel values of every net, from random values at the cone leaves."""

    WIDTH = 4096

    def __init__(self, netlist, cones, functions, leaf_values):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.leaf_values = leaf_values
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.pin_values = {}

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.leaf_values:
            self.leaf_values[leaf] = random.getrandbits(self.WIDTH)
        return self.leaf_values[leaf]

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {p: self.netlist.resolve(n[0]) for p, n in pins.items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"no Liberty function for {master}/{pin}")
            scope = {p: self.pin_values.get((name, p), self.values[n]) for p, n in inputs.items()}
            self.values[current] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def balanced(self, net):
        """True when the net is neither nearly always 0 nor nearly always 1 on the random values."""
        ones = bin(self.value(net)).count("1")
        return self.WIDTH // 64 <= ones <= self.WIDTH - self.WIDTH // 64


class SelfSimulator(Simulator):
    """Values of one register's data input, with its own output given a value shared by every candidate."""

    def __init__(self, netlist, functions, leaf_values, register, own_value):
        super().__init__(netlist, Cones(netlist), functions, leaf_values)
        self.register = register
        self.own_value = own_value

    def leaf_value(self, leaf):
        if leaf[0] == "reg" and leaf[1] == self.register:
            return self.own_value
        return super().leaf_value(leaf)


def apply_renames(new, path):
    """Give registers the released names that a list of new and released names pairs them with."""
    names = {register_base(n): n for n, (m, p) in new.cells.items() if FLOP.match(m)}
    count = 0
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in names:
            sys.exit(f"{path}: cannot apply '{line}'")
        new.rename_cell(names[words[0]], words[1] + names[words[0]][len(words[0]):])
        count += 1
    print(f"{count} registers renamed from {path}")


def match_renamed(old, new, functions):
    """Give each register that synthesis named differently in the new netlist its released name.

    A register takes the name of the signal it drives, so a flop that now drives a port of its module comes
    out under the port's name. A new register is the released one whose data input has the same values,
    with each register's own output taken as one shared value. The sign-off's equivalence check proves
    the final result.
    """
    leaf_values = {}
    own_value = random.getrandbits(Simulator.WIDTH)
    renamed = {}
    for attempt in range(3):
        old_names = {register_base(n): n for n, (m, p) in old.cells.items() if FLOP.match(m)}
        new_names = {register_base(n): n for n, (m, p) in new.cells.items() if FLOP.match(m)}
        dropped = sorted(set(old_names) - set(new_names))
        added = sorted(set(new_names) - set(old_names))
        if not dropped or not added:
            break
        by_value = defaultdict(list)
        for base in dropped:
            simulator = SelfSimulator(old, functions, leaf_values, base, own_value)
            by_value[simulator.value(old.cells[old_names[base]][1]["D"][0])].append(base)
        found = 0
        for base in added:
            simulator = SelfSimulator(new, functions, leaf_values, base, own_value)
            matches = by_value.get(simulator.value(new.cells[new_names[base]][1]["D"][0]), [])
            if len(matches) == 1 and matches[0] not in renamed.values():
                suffix = new_names[base][len(base):]
                new.rename_cell(new_names[base], matches[0] + suffix)
                renamed[base] = matches[0]
                found += 1
        if not found:
            break
    for base, released in sorted(renamed.items()):
        print(f"  renamed {base} to {released}")
    print(f"{len(renamed)} registers of the new netlist take their released names")
    return renamed


class OverrideSimulator(Simulator):
    """Values of the released netlist with some of its nets given other values."""

    def __init__(self, netlist, cones, functions, leaf_values, pin_values):
        super().__init__(netlist, cones, functions, leaf_values)
        self.pin_values = pin_values

    def end_value(self, end, net, pin):
        return self.pin_values[pin] if pin in self.pin_values else self.value(net)


def fanout_ends(netlist, net, loads):
    """The cone ends that a net reaches through combinational cells."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            found.add(("port", current))
        for cell, pin in loads.get(current, []):
            master, pins = netlist.cells[cell]
            if FLOP.match(master):
                if pin == "D":
                    found.add(("reg", register_base(cell), "D"))
            elif MACRO.match(master) or GATE.match(master):
                found.add(("macro", cell, pin))
            else:
                for other, nets in pins.items():
                    if netlist.directions[master][other] == "output":
                        stack.append(netlist.resolve(nets[0]))
    return found


def fanout_nets(netlist, net, loads):
    """The net and the nets that it reaches through combinational cells."""
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        for cell, pin in loads.get(current, []):
            master, pins = netlist.cells[cell]
            if FLOP.match(master) or MACRO.match(master) or GATE.match(master):
                continue
            stack += [netlist.resolve(n[0]) for p, n in pins.items() if netlist.directions[master][p] == "output"]
    return found


def end_pin(netlist, end):
    """The cell pin of a cone end, or None for a port."""
    if end[0] == "reg":
        return (netlist.register_cells[end[1]], end[2])
    if end[0] == "macro":
        return (end[1], end[2])
    return None


def load_ends(netlist, load, loads):
    """The cone ends that one load pin of a net reaches."""
    cell, pin = load
    master, pins = netlist.cells[cell]
    if FLOP.match(master):
        return {("reg", register_base(cell), pin)}
    if MACRO.match(master) or GATE.match(master):
        return {("macro", cell, pin)}
    found = set()
    for other, nets in pins.items():
        if netlist.directions[master][other] == "output":
            found |= fanout_ends(netlist, netlist.resolve(nets[0]), loads)
    return found


def resolved_loads(netlist):
    loads = defaultdict(list)
    for net, entries in netlist.loads.items():
        loads[netlist.resolve(net)] += entries
    return loads


def cone_nets(netlist, cones, net):
    """The nets of a net's fan-in cone, leaves aside."""
    nets = set()
    for cell in cones.cells(net):
        master, pins = netlist.cells[cell]
        nets.update(netlist.resolve(n[0]) for p, n in pins.items() if netlist.directions[master][p] == "output")
    return nets


def rectify(old, new, old_cones, new_cones, old_values, new_values, functions, leaf_values, changed,
            old_sinks, new_sinks, cells, database_nets):
    """Released nets that, given the value of a new net, make changed cone ends right without copying them.

    A change that reaches many registers through one signal (an enable that gains a term, say) copies every
    cone behind it. Moving the loads of the released net of that signal to its new version changes the same
    registers with a few cells. A new net of the copied cones is tried against the released net of its cone
    ends whose values differ from it in the fewest places; it is kept when it makes more cone ends right and
    none of the released net's other cone ends wrong.
    """
    old_loads = resolved_loads(old)
    remaining = set(s for s in changed if s in old_sinks)
    new_nets = []
    for cell in cells:
        master, pins = new.cells[cell]
        new_nets += [new.resolve(n[0]) for p, n in pins.items() if new.directions[master][p] == "output"]
    depth = {}

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            if new_cones.leaf(current) is not None or current not in new.driver:
                depth[current] = 0
                stack.pop()
                continue
            name, pin = new.driver[current]
            inputs = [new.resolve(n[0]) for p, n in new.cells[name][1].items() if p != pin]
            missing = [n for n in inputs if n not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[current] = 1 + max((depth[n] for n in inputs), default=0)
            stack.pop()
        return depth[net]

    new_nets.sort(key=lambda net: (level(net), net))
    # A cone end's own net is left out, since moving its one load is the same as copying its cone
    end_nets = {old.resolve(net) for net in old_sinks.values()}
    old_cone_of = {sink: cone_nets(old, old_cones, old_sinks[sink]) - end_nets for sink in remaining}
    new_cone_of = {sink: cone_nets(new, new_cones, new_sinks[sink]) for sink in remaining}
    fanouts = {}
    substitutions = {}
    limit = Simulator.WIDTH // 16
    for net in new_nets:
        if not remaining:
            break
        users = [sink for sink in remaining if net in new_cone_of[sink]]
        if not users:
            continue
        value = new_values.value(net)
        candidates = set().union(*(old_cone_of[sink] for sink in users)) & database_nets
        candidates -= set(substitutions)
        scored = sorted((bin(value ^ old_values.value(o)).count("1"), o) for o in candidates)
        scored = [(distance, o) for distance, o in scored if 0 < distance <= limit][:3]
        for distance, candidate in scored:
            if candidate not in fanouts:
                fanouts[candidate] = fanout_ends(old, candidate, old_loads)
            ends = [e for e in fanouts[candidate] if e in old_sinks and e in new_sinks]

            # Move every load first, then only the loads that reach no cone end that the move breaks
            loads = [load for load in old_loads.get(candidate, []) if old.directions[old.cells[load[0]][0]][load[1]] != "output"]
            gained, broken = set(), ["none tried"]
            for trial_round in range(2):
                trial = dict(substitutions)
                trial[candidate] = (net, loads)
                pin_values = {load: new_values.value(n) for o, (n, moved) in trial.items() for load in moved}
                simulator = OverrideSimulator(old, old_cones, functions, leaf_values, pin_values)
                right = {e for e in ends
                         if simulator.end_value(e, old_sinks[e], end_pin(old, e)) == new_values.value(new_sinks[e])}
                broken = [e for e in ends if e not in remaining and e not in right]
                gained = right & remaining
                if not broken or not gained:
                    break
                reach = {load: load_ends(old, load, old_loads) for load in loads}
                loads = [load for load in loads if not reach[load] & set(broken)]
                if not loads:
                    break
            if gained and not broken:
                substitutions[candidate] = (net, loads)
                remaining -= gained
                print(f"  rectify {len(loads)} loads of {candidate} by a new net of depth {level(net)}: "
                      f"{len(gained)} cone ends right, {distance} of {Simulator.WIDTH} values differ")
                break
    rectified = set(s for s in changed if s in old_sinks) - remaining
    print(f"{len(substitutions)} released nets take new values, which make {len(rectified)} of "
          f"{len(changed)} changed cone ends right in simulation")
    return substitutions, rectified


def merged_netlist(old, new, new_cones, substitutions, copy_cells, net_in_old):
    """The released netlist with the cones of the substituted nets copied in and the released nets' loads moved."""
    merged = Netlist.__new__(Netlist)
    merged.path = "released netlist with the substitutions"
    merged.directions = old.directions
    merged.inputs, merged.outputs = old.inputs, old.outputs
    merged.alias = dict(old.alias)
    merged.cells = {name: (master, {p: list(n) for p, n in pins.items()}) for name, (master, pins) in old.cells.items()}
    released_flops = {register_base(n): n for n, (m, p) in old.cells.items() if FLOP.match(m)}
    names = {}

    def net_of(net):
        net = new.resolve(net)
        leaf = new_cones.leaf(net)
        if leaf is None:
            return net_in_old(net) or names.setdefault(net, f"rectify_net_{len(names)}")
        if leaf[0] == "const":
            return f"1'b{leaf[1]}"
        if leaf[0] == "port":
            return leaf[1]
        if leaf[0] == "macro":
            return merged.cells[leaf[1]][1][leaf[2]][0]
        if leaf[1] in released_flops:
            return merged.cells[released_flops[leaf[1]]][1][leaf[2]][0]
        flop = f"{leaf[1]}$_ADDED_"
        if flop not in merged.cells:
            master = new.cells[[n for n in new.cells if register_base(n) == leaf[1]][0]][0]
            merged.cells[flop] = (master, {"CLK": ["1'b0"], "D": ["1'b0"], "QN": [f"rectify_q_{len(names)}"]})
            names[f"flop {flop}"] = merged.cells[flop][1]["QN"][0]
        return merged.cells[flop][1]["QN"][0]

    for cell in copy_cells:
        master, pins = new.cells[cell]
        merged.cells[f"rectify_{cell}"] = (master, {p: [net_of(n[0])] for p, n in pins.items()})
    for released, (net, moved) in substitutions.items():
        target = net_of(net)
        for name, pin in moved:
            merged.cells[name][1][pin] = [target]
    merged.index()
    return merged


def sinks(netlist):
    """Every cone end: register data and scan pins, gate enables, macro inputs and output ports."""
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if FLOP.match(master):
            for pin in ("D",):
                result[("reg", register_base(name), pin)] = pins[pin][0]
        elif GATE.match(master) or MACRO.match(master):
            for pin, nets in pins.items():
                if pin in ("CLK", "clk", "GCLK"):
                    continue
                if netlist.driver.get(nets[0]) == (name, pin):
                    continue
                result[("macro", name, pin)] = nets[0]
    for port in netlist.outputs:
        result[("port", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="synthesized netlist of the released RTL")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("patch", help="Tcl patch to write")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the logic cells")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--database-nets", required=True, help="names of the nets of the released database")
    parser.add_argument("--renames", help="pairs of a new register's name and its released name")
    parser.add_argument("--rectify", action="store_true",
                        help="move the loads of released nets to new nets where that avoids copying cones")
    arguments = parser.parse_args()

    # Read both netlists
    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    print(f"read {len(old.cells)} cells of {arguments.old} and {len(new.cells)} of {arguments.new}")
    random.seed(1)
    functions = read_functions(arguments.liberty)
    if arguments.renames:
        apply_renames(new, arguments.renames)
    match_renamed(old, new, functions)
    old_cones, new_cones = Cones(old), Cones(new)
    old_sinks, new_sinks = sinks(old), sinks(new)

    # Compare every sink's cone
    old_registers = {register_base(n) for n, (m, p) in old.cells.items() if FLOP.match(m)}
    new_registers = {register_base(n): n for n, (m, p) in new.cells.items() if FLOP.match(m)}
    removed = sorted(old_registers - set(new_registers))
    if removed:
        sys.exit(f"the patched netlist drops registers, which this ECO does not handle: {', '.join(removed[:10])}")
    lost = sorted(set(old_sinks) - set(new_sinks), key=repr)
    if lost:
        sys.exit(f"the patched netlist drops cone ends: {lost[:10]}")
    changed = []
    compared = []
    leaf_values = {}
    old_values = Simulator(old, old_cones, functions, leaf_values)
    new_values = Simulator(new, new_cones, functions, leaf_values)
    for sink, net in sorted(new_sinks.items(), key=repr):
        if sink not in old_sinks:
            changed.append(sink)
        elif new_cones.digest(net) == old_cones.digest(old_sinks[sink]):
            continue
        elif new_values.value(net) != old_values.value(old_sinks[sink]):
            changed.append(sink)
        else:
            compared.append(sink)
    print(f"{len(changed)} cone ends differ in simulation; {len(compared)} differ in structure alone, "
          f"proving which differ in function")
    changed += prove_pairs(old, new, [(sink, old_sinks[sink], new_sinks[sink]) for sink in compared],
                           arguments.liberty, Path(arguments.work) / "ends")
    changed.sort(key=repr)
    added = sorted(set(new_registers) - old_registers)
    print(f"{len(changed)} cone ends differ, {len(added)} registers are new")
    for sink in changed:
        print("  changed", " ".join(sink))

    # Collect the cells of the changed cones, and name their nets
    # Reuse every released net whose cone has the same structure as a net of a changed cone
    database_nets = set(Path(arguments.database_nets).read_text().split())
    reused = {}
    for name, (master, pins) in old.cells.items():
        if FLOP.match(master) or MACRO.match(master) or GATE.match(master) or TIE.match(master):
            continue
        for pin, nets in pins.items():
            net = old.resolve(nets[0])
            if directions[master][pin] == "output" and net in database_nets:
                reused.setdefault(old_cones.digest(net), net)
                if old_values.balanced(net):
                    reused.setdefault(old_values.value(net), net)
    print(f"{len(reused)} released nets can be reused, by structure or by their values")

    proved = set()

    def reuse_keys(net):
        keys = [new_cones.digest(net)]
        if new_values.balanced(net):
            keys.append(new_values.value(net))
        return keys

    # Nets that the loads moved below may change are not reused, so that no copied cone meets itself
    blocked = set()

    def reused_net(net):
        for key in reuse_keys(net):
            if key in reused and reused[key] not in blocked:
                return reused[key]
        return None

    def reusable(net):
        return reused_net(net) is not None

    # Prove every reuse by value, and copy the cone below any that fails
    for attempt in range(4):
        cells = []
        for sink in changed:
            cells += new_cones.cells(new_sinks[sink], reusable)
        cells = sorted(set(cells))
        by_value = {}
        for name in cells:
            for pin, nets in new.cells[name][1].items():
                net = new.resolve(nets[0])
                if new_cones.leaf(net) is None and new_cones.digest(net) not in reused and reused_net(net) is not None:
                    by_value[("reuse", net)] = (reused_net(net), net)
        for sink in changed:
            net = new.resolve(new_sinks[sink])
            if new_cones.leaf(net) is None and new_cones.digest(net) not in reused and reused_net(net) is not None:
                by_value[("reuse", net)] = (reused_net(net), net)
        pending = [(key, pair[0], pair[1]) for key, pair in by_value.items() if key not in proved]
        print(f"{len(by_value)} released nets reused by value, {len(pending)} to prove")
        failed = prove_pairs(old, new, pending, arguments.liberty, Path(arguments.work) / f"reuse_{attempt}")
        proved.update(key for key, old_net, new_net in pending if key not in failed)
        if not failed:
            break
        for key in failed:
            reused.pop(new_values.value(key[1]), None)
    else:
        sys.exit("reuses by value still fail their proof after four rounds")

    # Move the loads of released nets to new versions where that makes cone ends right, and prove it
    substitutions, rectified = {}, set()
    if arguments.rectify:
        substitutions, rectified = rectify(old, new, old_cones, new_cones, old_values, new_values, functions,
                                           leaf_values, changed, old_sinks, new_sinks, cells, database_nets)
    loads = resolved_loads(old)
    for attempt in range(6):
        if not substitutions:
            break
        blocked.clear()
        for released, (net, moved) in substitutions.items():
            for cell, pin in moved:
                master, pins = old.cells[cell]
                for other, nets in pins.items():
                    if old.directions[master][other] == "output" and not FLOP.match(master):
                        blocked |= fanout_nets(old, old.resolve(nets[0]), loads)
        copy_cells = sorted(set(c for n, moved in substitutions.values() for c in new_cones.cells(n, reusable)))
        merged = merged_netlist(old, new, new_cones, substitutions, copy_cells, reused_net)
        merged_sinks = sinks(merged)
        ends_of = {released: set().union(*(load_ends(old, load, loads) for load in moved))
                   for released, (net, moved) in substitutions.items()}
        ends = set().union(*ends_of.values())
        pairs = [(e, merged_sinks[e], new_sinks[e]) for e in sorted(ends, key=repr) if e in merged_sinks and e in new_sinks]
        failed = prove_pairs(merged, new, pairs, arguments.liberty, Path(arguments.work) / f"rectify_{attempt}")
        wrong = set(e for e in failed if e in rectified or e not in changed)
        if not wrong:
            rectified -= set(failed)

            # Drop the moves that make no cone end right, which only add cells
            idle = [released for released, found in ends_of.items() if not found & rectified]
            if not idle:
                break
            for released in idle:
                del substitutions[released]
            print(f"{len(idle)} moves make no cone end right and are dropped")
            continue

        # Copy the changed cone ends that a move leaves wrong, and keep only the loads that break no unchanged one
        broken = wrong - set(changed)
        rectified -= wrong
        still_right = set(rectified)
        dropped = 0
        for released, found in list(ends_of.items()):
            if not found & broken:
                continue
            net, moved = substitutions[released]
            kept = [load for load in moved if not load_ends(old, load, loads) & broken]
            rectified -= found
            if kept:
                substitutions[released] = (net, kept)
                rectified |= set().union(*(load_ends(old, load, loads) for load in kept)) & still_right
            else:
                del substitutions[released]
            dropped += len(moved) - len(kept)
        print(f"the moves leave {len(wrong & set(changed))} changed cone ends wrong, which are copied instead, and "
              f"{len(broken)} unchanged ones; {dropped} loads kept in place")
    else:
        print("the moves still change after six rounds, so every changed cone is copied instead")
        substitutions, rectified = {}, set()
        blocked.clear()
    if not substitutions:
        blocked.clear()
    copied_ends = [sink for sink in changed if sink not in rectified]
    cells = []
    for sink in copied_ends:
        cells += new_cones.cells(new_sinks[sink], reusable)
    for net, moved in substitutions.values():
        cells += new_cones.cells(net, reusable)
    cells = sorted(set(cells))
    new_nets = {}
    reused_nets = set()

    def reference(net):
        net = new.resolve(net)
        leaf = new_cones.leaf(net)
        if leaf is None and reused_net(net) is not None:
            reused_nets.add(reused_net(net))
            return f"old:{reused_net(net)}"
        if leaf is None:
            return new_nets.setdefault(net, f"net:{len(new_nets)}")
        if leaf[0] == "reg":
            return f"reg:{leaf[1]}:{leaf[2]}"
        if leaf[0] == "macro":
            return f"pin:{leaf[1]}/{leaf[2]}"
        if leaf[0] == "port":
            return f"port:{leaf[1]}"
        if leaf[0] == "const":
            return f"tie:{leaf[1]}"
        sys.exit(f"net {net} of a changed cone has no driver")

    lines = [f"# Generated by eco/netlist_diff.py from {arguments.old} and {arguments.new}; do not edit", ""]
    lines.append("# new combinational cells: name master {pin reference ...}")
    lines.append("set eco_cells {")
    for name in cells:
        master, pins = new.cells[name]
        pairs = " ".join(f"{pin} {reference(nets[0])}" for pin, nets in sorted(pins.items()))
        lines.append(f"  {{{{{name}}} {master} {{{pairs}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# new registers: name, master, D reference, a released register on the same clock")
    lines.append("set eco_registers {")
    for base in added:
        master, pins = new.cells[new_registers[base]]
        clock = new.resolve(pins["CLK"][0])
        partners = sorted(register_base(n) for n, p in new.loads.get(clock, []) if p == "CLK"
                          and register_base(n) in old_registers)
        if not partners:
            sys.exit(f"new register {base} shares its clock with no released register")

        # Take the released register whose name shares the longest start with the new one's, so one of its unit
        partner = max(partners, key=lambda name: (len(os.path.commonprefix([name, base])), name))
        lines.append(f"  {{{{{new_registers[base]}}} {master} {reference(pins['D'][0])} {{{partner}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# released nets with loads that move to a new net: released net, reference, cell and pin of each load")
    lines.append("set eco_moves {")
    for released, (net, moved) in sorted(substitutions.items()):
        pairs = " ".join(f"{{{cell}}} {pin}" for cell, pin in sorted(moved))
        lines.append(f"  {{{{{released}}} {reference(net)} {{{pairs}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# changed cone ends of released cells: kind name pin reference")
    lines.append("set eco_sinks {")
    for sink in copied_ends:
        if sink[0] == "reg" and sink[1] in added:
            continue
        net = new_sinks[sink]
        if sink[0] == "port":
            lines.append(f"  {{port {{{sink[1]}}} - {reference(net)}}}")
        else:
            lines.append(f"  {{{sink[0]} {{{sink[1]}}} {sink[2]} {reference(net)}}}")
    lines.append("}")
    Path(arguments.patch).write_text("\n".join(lines) + "\n")

    # Predict the change
    references = {reference(nets[0]) for name in cells for pin, nets in new.cells[name][1].items()}
    references |= {reference(new_sinks[sink]) for sink in copied_ends}
    released = sorted(r for r in references if not r.startswith(("net:", "tie:")))
    reconnected = [s for s in copied_ends if not (s[0] == "reg" and s[1] in added)]
    print(f"prediction: {len(cells)} combinational cells and {len(added)} registers added, "
          f"{len(new_nets) + len(added)} new nets, {len(released)} released nets gain loads, "
          f"{len(reconnected)} released cone ends reconnected, the loads of {len(substitutions)} released nets moved")
    print(f"wrote {arguments.patch}")


if __name__ == "__main__":
    main()
