#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists

import argparse
import fnmatch
import gzip
import hashlib
import re
import subprocess
import sys
import time
from collections import Counter

import netlist

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
POWER_PINS = {"VDD", "VSS"}


def base_name(name):
    """Register name without the escape and the cell type that synthesis appends."""
    return SUFFIX.sub("", name.lstrip("\\"))


def plain(name):
    return name.lstrip("\\")


def database_name(name):
    """Instance name as the database keeps it, with escaped brackets."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


class Library:
    """Pin directions and output functions of the cells, from Liberty."""

    def __init__(self, paths):
        self.functions = {}
        self.trees = {}
        self.inputs = {}
        self.outputs = {}
        self.clocks = {}
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = direction = None
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                self.functions.setdefault(cell, {})
                self.inputs.setdefault(cell, set())
                self.outputs.setdefault(cell, set())
                self.clocks.setdefault(cell, set())
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable|memory)\s*\(", line) or line.startswith("clock_gating_integrated_cell"):
                self.sequential.add(cell)
                continue
            match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input":
                    self.inputs[cell].add(pin)
                elif direction == "output":
                    self.outputs[cell].add(pin)
                continue
            if re.match(r"clock\s*:\s*true", line) and pin is not None:
                self.clocks[cell].add(pin)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and pin is not None and direction == "output" and cell not in self.sequential:
                try:
                    self.functions[cell][pin] = compile_function(match.group(1))
                    self.trees[(cell, pin)] = parse_function(match.group(1))
                except (SyntaxError, ValueError):
                    sys.exit(f"eco cones: FAIL, function of {cell}/{pin} unreadable: {match.group(1)}")

    def add_block(self, module):
        """Pins of a block that the level instantiates, from its netlist."""
        self.functions.setdefault(module.name, {})
        self.inputs[module.name] = set()
        self.outputs[module.name] = set()
        for port, kind in module.directions.items():
            for bit in module.bits(port):
                (self.inputs if kind == "input" else self.outputs)[module.name].add(plain(bit))

    def is_logic(self, master):
        return master in self.functions and master not in self.sequential and bool(self.functions[master])


def compile_function(text):
    """Python form of a Liberty function over a dict of pin values."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


def parse_function(text):
    """Syntax tree of a Liberty function: a pin name, a constant, or an operator and its operands."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ""

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def any_of(operator, symbols, operand):
        node = operand()
        while peek() in symbols:
            take()
            node = (operator, node, operand())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(text)
            return node
        if token in ("0", "1") or re.match(r"[A-Za-z_]", token):
            return token
        raise ValueError(text)

    def both():
        node = factor()
        while peek() in ("*", "&") or (peek() and peek() not in ")+|^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def either():
        return any_of("or", ("+", "|"), lambda: any_of("xor", ("^",), both))

    tree = either()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def smt_form(tree, operands):
    """SMT-LIB form of a function tree, with the pins' terms given."""
    if isinstance(tree, str):
        return {"0": "false", "1": "true"}.get(tree) or operands[tree]
    return f"({tree[0]} {' '.join(smt_form(branch, operands) for branch in tree[1:])})"


def signature(key):
    """Random bits of a named source, the same in every netlist."""
    return int.from_bytes(hashlib.shake_128(key.encode()).digest(WIDTH // 8), "little")


class Design:
    """One synthesized netlist, simulated on random values of its registers and inputs."""

    def __init__(self, path, top, library):
        modules = netlist.read(path)
        if top not in modules:
            sys.exit(f"eco cones: FAIL, no module {top} in {path}")
        self.module = modules[top]
        self.library = library
        self.nets = netlist.Connectivity(self.module)
        self.driver = {}
        self.registers = {}
        self.module.instances = [instance for instance in self.module.instances
                                 if any(bits for pin, bits in instance.pins.items() if pin not in POWER_PINS)]
        for instance in self.module.instances:
            logic = library.is_logic(instance.master)
            if not logic:
                self.registers[base_name(instance.name)] = instance
            for pin in instance.pins:
                for bit_pin in self.pin_bits(instance, pin):
                    net = self.nets.net_of(instance, bit_pin)
                    if net is not None and self.is_output(instance, bit_pin):
                        self.driver[net] = (instance, bit_pin)
        self.inputs = {bit for port, kind in self.module.directions.items() if kind == "input"
                       for bit in self.module.bits(port)}
        self.outputs = {bit for port, kind in self.module.directions.items() if kind == "output"
                        for bit in self.module.bits(port)}
        self.values = {}

    def pin_bits(self, instance, pin):
        bits = instance.pins[pin]
        if len(bits) <= 1:
            return [pin]
        return [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]

    def is_output(self, instance, pin):
        if instance.master not in self.library.outputs:
            sys.exit(f"eco cones: FAIL, no view of {instance.master}")
        outputs = self.library.outputs[instance.master]
        return pin in outputs or re.sub(r"\[\d+\]$", "", pin) in outputs

    def source_key(self, net):
        """Name of a net's random source, or None where logic drives it."""
        if net in ("0", "1"):
            return net
        if net in ("x", "z"):
            return "x"
        for bit in self.nets.ports.get(net, []):
            if bit in self.inputs:
                return f"port {plain(bit)}"
        if net not in self.driver:
            return f"undriven {net}"
        instance, pin = self.driver[net]
        if not self.library.is_logic(instance.master):
            return f"pin {base_name(instance.name)}/{pin}"
        return None

    def value(self, net):
        net = net if net in ("0", "1", "x", "z") else self.nets.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.values[current] = {"0": 0, "1": MASK}.get(key) if key in ("0", "1") else signature(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            pending = []
            arguments = {}
            for input_pin in self.library.inputs[instance.master]:
                source = self.nets.net_of(instance, input_pin)
                if source is None:
                    source = "x"
                elif source not in ("0", "1", "x", "z"):
                    source = self.nets.find(source)
                if source in self.values:
                    arguments[input_pin] = self.values[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.library.functions[instance.master][pin](arguments)
            stack.pop()
        return self.values[net]

    def walk(self, net, leaf, gate, memo):
        """Fold a net's cone bottom up: leaf(net, key) at sources, gate(net, instance, pin, inputs) above."""
        net = net if net in ("0", "1", "x", "z") else self.nets.find(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                memo[current] = leaf(current, key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            inputs = {}
            pending = []
            for input_pin in sorted(self.library.inputs[instance.master]):
                source = self.nets.net_of(instance, input_pin)
                source = "x" if source is None else source if source in ("0", "1", "x", "z") else self.nets.find(source)
                if source in memo:
                    inputs[input_pin] = memo[source]
                else:
                    pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = gate(current, instance, pin, inputs)
            stack.pop()
        return memo[net]

    def shape(self, net):
        """Hash of a net's cone by cell function, blind to names of gates, nets and drive strengths."""
        if not hasattr(self, "shapes"):
            self.shapes = {}
        return self.walk(net, lambda current, key: hash(key),
                         lambda current, instance, pin, inputs: hash((str(self.library.trees[(instance.master, pin)]),
                                                                      tuple(sorted(inputs.items())))), self.shapes)

    def smt(self, net, prefix, lines, sources):
        """Name of a net in an SMT-LIB script, whose definitions are added to lines."""
        if not hasattr(self, "smt_names"):
            self.smt_names = {}

        def leaf(current, key):
            if key in ("0", "1"):
                return {"0": "false", "1": "true"}[key]
            if key not in sources:
                sources[key] = f"s{len(sources)}"
                lines.append(f"(declare-const {sources[key]} Bool)")
            return sources[key]

        def gate(current, instance, pin, inputs):
            name = f"{prefix}{len(self.smt_names)}"
            lines.append(f"(define-fun {name} () Bool {smt_form(self.library.trees[(instance.master, pin)], inputs)})")
            return name

        return self.walk(net, leaf, gate, self.smt_names)

    def endpoints(self):
        """Every register, macro or block input and every output port, with its net."""
        points = {}
        for name, instance in self.registers.items():
            for pin in instance.pins:
                for bit_pin in self.pin_bits(instance, pin):
                    if bit_pin in POWER_PINS or self.is_output(instance, bit_pin):
                        continue
                    net = self.nets.net_of(instance, bit_pin)
                    if net is not None:
                        points[f"pin {name}/{bit_pin}"] = net
        for bit in self.outputs:
            points[f"port {plain(bit)}"] = self.nets.find(bit)
        return points


def differ(pairs):
    """Which pairs of nets, each a design and a net, can take different values. An undecided pair counts."""
    lines = ["(set-option :produce-models false)"]
    sources = {}
    for (first, _), (second, _) in pairs:
        first.smt_names = {}
        second.smt_names = {}
    names = [(first.smt(first_net, "a", lines, sources), second.smt(second_net, "b", lines, sources))
             for (first, first_net), (second, second_net) in pairs]
    for first, second in names:
        lines.append(f"(push 1)(assert (not (= {first} {second})))(check-sat)(pop 1)")
    result = subprocess.run(["z3", "-smt2", "-in", "-T:900"], input="\n".join(lines), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs):
        sys.exit(f"eco cones: FAIL, the prover gave {len(answers)} answers for {len(pairs)} pairs: {result.stderr.strip()}")
    return [answer != "unsat" for answer in answers]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def net_ref(design, net, cuts, reused):
    """How the stage finds a cone's boundary net in the database, or None inside the cone."""
    if net in ("0", "1"):
        return f"const {net}"
    names = [plain(bit) for bit in design.nets.ports.get(net, [])]
    for bit in names:
        if bit in design.inputs or "\\" + bit in design.inputs:
            return f"port {{{bit}}}"
    key = design.source_key(net)
    if key is not None and key.startswith("pin "):
        instance, pin = design.driver[net]
        return f"pin {{{database_name(instance.name)}}} {{{pin}}}"
    if key is not None:
        sys.exit(f"eco cones: FAIL, cone reaches {key}")
    if net in cuts:
        return f"net {{{database_name(cuts[net])}}}"
    if net in reused:
        return f"net {{{database_name(reused[net])}}}"
    return None


def settings(path):
    """Changed registers and cut nets from a level's ECO settings."""
    script = f"source {{{path}}}\nputs [join $eco_changed]\nputs [join $eco_cuts]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or len(lines) != 2:
        sys.exit(f"eco cones: FAIL, {path} gives no eco_changed and eco_cuts ({result.stderr.strip()})")
    return lines[0].split(), lines[1].split()


def collect(new, library, changed, points, cuts, reused, failures):
    """Gates of the changed inputs' cones, the inputs to connect, and the start's nets taken."""
    gates = []
    seen = set()
    connects = []
    taken = []
    for key in changed:
        name = key.split(" ", 1)[1]
        if not key.startswith("pin "):
            failures.append(f"output port {name} changed, which the stage does not patch")
            continue
        owner, pin = name.rsplit("/", 1)
        instance = new.registers[owner]
        net = points[key]
        # The stage gives a new register its clock leaf
        if pin in library.clocks.get(instance.master, set()):
            continue
        connects.append((instance, pin, net))
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if net_ref(new, current, cuts, reused) is not None:
                if current in reused and current not in cuts and new.source_key(current) is None:
                    taken.append(current)
                continue
            gate, _ = new.driver[current]
            if gate not in gates:
                gates.append(gate)
            for input_pin in library.inputs[gate.master]:
                source = new.nets.net_of(gate, input_pin)
                if source in ("x", "z", None):
                    failures.append(f"{plain(gate.name)}/{input_pin} is open")
                    continue
                stack.append(source)
    return gates, connects, taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the database's revision")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block that the level instantiates")
    parser.add_argument("--settings", required=True, help="level settings that list the changed registers and cut nets")
    parser.add_argument("--database", required=True, help="netlist of the start database, whose nets a cone may take")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--patch", required=True, help="Tcl patch for the ECO stage")
    parser.add_argument("--report", required=True, help="list of changed points and cone cells")
    arguments = parser.parse_args()

    started = time.time()
    arguments.changed, arguments.cut = settings(arguments.settings)
    print(f"eco cones: {len(arguments.changed)} patterns of changed registers, {len(arguments.cut)} of cut nets")
    library = Library(arguments.lib)
    for path in arguments.block:
        for module in netlist.read(path).values():
            library.add_block(module)
    print(f"eco cones: {len(library.functions)} cells read from {len(arguments.lib)} Liberty files")
    old = Design(arguments.old, arguments.top, library)
    new = Design(arguments.new, arguments.top, library)
    print(f"eco cones: {len(old.module.instances)} and {len(new.module.instances)} instances read "
          f"in {time.time() - started:.0f} s")

    # Compare every endpoint's function. A cone of the same shape is the same
    # function, and random values show most changes. The rest go to the
    # prover, since random values miss a change that needs one address of 256.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    doubtful = []
    for key, net in sorted(new_points.items()):
        if key not in old_points or old.value(old_points[key]) != new.value(net):
            changed.append(key)
        elif old.shape(old_points[key]) != new.shape(net):
            doubtful.append(key)
    proved = time.time()
    verdicts = differ([((old, old_points[key]), (new, new_points[key])) for key in doubtful]) if doubtful else []
    changed = sorted(changed + [key for key, differs in zip(doubtful, verdicts) if differs])
    removed = sorted(set(old_points) - set(new_points))
    print(f"eco cones: {len(new_points)} endpoints, {len(doubtful)} of another shape proved in "
          f"{time.time() - proved:.0f} s, {len(changed)} changed or new, {len(removed)} gone")

    # Check the declared list against the comparison
    def point_name(key):
        return key.split(" ", 1)[1]

    def owner(key):
        return point_name(key).rsplit("/", 1)[0] if key.startswith("pin ") else point_name(key)

    undeclared = [key for key in changed if not matches(owner(key), arguments.changed)]
    unused = [pattern for pattern in arguments.changed if not any(fnmatch.fnmatchcase(owner(key), pattern) for key in changed)]
    failures = [f"{point_name(key)} changed and is not listed" for key in undeclared]
    failures += [f"{point_name(key)} is gone from the new netlist" for key in removed]

    # Cut nets: named nets of the new netlist that the start database has with the same function
    start = Design(arguments.database, arguments.top, library)
    print(f"eco cones: {len(start.module.instances)} connected instances in {arguments.database}")
    cuts = {}
    named = {bit for instance in new.module.instances for bits in instance.pins.values() for bit in bits}
    for bit in sorted(named - {"0", "1", "x", "z"}):
        if matches(plain(bit), arguments.cut):
            cuts[new.nets.find(bit)] = bit
    for net, name in sorted(cuts.items()):
        if start.nets.find(name) not in start.driver:
            failures.append(f"cut net {plain(name)} is missing from the start database")
    present = [(net, name) for net, name in sorted(cuts.items()) if start.nets.find(name) in start.driver]
    for (net, name), differs in zip(present, differ([((start, name), (new, net)) for net, name in present]) if present else []):
        if differs:
            failures.append(f"cut net {plain(name)} has another function in the start database")
    print(f"eco cones: {len(cuts)} cut nets")

    # Take a net of the start database that computes the same function, where
    # one exists. A name alone can mislead, because the start's repairs put
    # some loads behind new inverters.
    reused = {}
    known = {}
    for net, (instance, pin) in start.driver.items():
        if library.is_logic(instance.master):
            value = start.value(net)
            if value not in (0, MASK):
                known.setdefault(value, net)
    for net, (instance, pin) in new.driver.items():
        if library.is_logic(instance.master) and net not in cuts:
            match = known.get(new.value(net))
            if match is not None:
                reused[net] = match
    print(f"eco cones: {len(reused)} nets of the new netlist found in the start database")

    # Collect the cones of the changed inputs, back to registers, ports, cut
    # nets and nets of the start. Each net of the start that a cone takes is
    # proved equal, and a cone that took a false one is collected again.
    new_registers = sorted({owner(key) for key in changed if key.startswith("pin ") and owner(key) not in old.registers})
    while True:
        gates, connects, taken = collect(new, library, changed, new_points, cuts, reused, failures)
        verdicts = differ([((start, reused[net]), (new, net)) for net in taken]) if taken else []
        false = [net for net, differs in zip(taken, verdicts) if differs]
        print(f"eco cones: {len(taken)} nets of the start taken, {len(false)} of them not proved equal")
        if not false:
            break
        for net in false:
            del reused[net]


    for failure in failures:
        print(f"eco cones: FAIL {failure}")
    if failures:
        sys.exit(1)

    def ref(net):
        boundary = net_ref(new, net, cuts, reused)
        if boundary is not None:
            return boundary
        return f"new {arguments.prefix}{re.sub(r'[^A-Za-z0-9]+', '_', plain(net)).strip('_')}"

    # Write the patch: new registers, then the cone's gates, then the rewired inputs
    with open(arguments.patch, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {arguments.new} against {arguments.old}\n")
        for name in new_registers:
            instance = new.registers[name]
            out.write(f"eco_register {{{database_name(instance.name)}}} {instance.master}\n")
        for gate in sorted(gates, key=lambda item: item.name):
            pins = []
            for pin in sorted(gate.pins):
                if pin in POWER_PINS:
                    continue
                pins.append(f"{pin} {{{ref(new.nets.net_of(gate, pin))}}}")
            cell = f"{arguments.prefix}{re.sub(r'[^A-Za-z0-9]+', '_', plain(gate.name)).strip('_')}"
            out.write(f"eco_gate {cell} {gate.master} {{{' '.join(pins)}}}\n")
        for instance, pin, net in connects:
            out.write(f"eco_connect {{{database_name(instance.name)}}} {{{pin}}} {{{ref(net)}}}\n")

    # Write the report
    masters = Counter(gate.master for gate in gates)
    with open(arguments.report, "w") as out:
        out.write(f"# changed or new inputs of {arguments.top}, {arguments.new} against {arguments.old}\n")
        for key in changed:
            out.write(f"changed {point_name(key)}\n")
        for pattern in unused:
            out.write(f"unused pattern {pattern}\n")
        for name in new_registers:
            out.write(f"new register {name}\n")
        out.write(f"# cone cells: {len(gates)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"cone {master} {count}\n")
    for pattern in unused:
        print(f"eco cones: pattern {pattern} matches no changed input")
    print(f"eco cones: {len(new_registers)} new registers, {len(gates)} cone cells, {len(connects)} inputs rewired")
    print(f"eco cones: PASS, patch in {arguments.patch} ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
