#!/usr/bin/env python3
# Register cones for the functional ECO

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import liberty_models
import sne_netlist

SIZE_AND_FLAVOR = re.compile(r"(x\d+|xp\d+|x\d+p\d+)?_ASAP7_75t_[A-Z]+$")
TRANSPARENT = re.compile(r"^(BUF|HB\d)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")
LEAF_MASTER = re.compile(r"^(ICG|fakeram)")
PATTERNS = 1 << 14


def log(message):
    print(f"eco_plan: {message}", flush=True)


def function_of(master):
    return SIZE_AND_FLAVOR.sub("", master)


# Cell functions from the kit Liberty

def read_functions(paths, masters):
    """Output pin functions of the given masters as Python expressions on their input pins."""
    functions = {}
    wanted = set(masters)
    for path in paths:
        text = liberty_models.read_text(path)
        starts = [(match.start(), match.group(1)) for match in liberty_models.CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in functions:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            outputs = {}
            for kind, pin, body in liberty_models.split_groups(text[start:end]):
                direction = liberty_models.DIRECTION.search(body)
                function = liberty_models.FUNCTION.search(body)
                if kind == "pin" and direction and direction.group(1) == "output" and function:
                    expression = liberty_models.to_verilog(function.group(1), name)
                    expression = expression.replace("1'b0", "0").replace("1'b1", "-1")
                    outputs[pin] = compile(expression, f"{name}/{pin}", "eval")
            functions[name] = outputs
    return functions


def truth_table(code, pins):
    rows = []
    for row in range(1 << len(pins)):
        values = {pin: -((row >> index) & 1) for index, pin in enumerate(pins)}
        rows.append(eval(code, {}, values) & 1)
    return rows


class Cones:
    """A synthesis netlist seen as cones from registers, ports and constants."""

    def __init__(self, path, table):
        log(f"reading {path}")
        self.path = path
        self.netlist = sne_netlist.load(path)
        self.table = table
        self.drivers = {}
        for cell in self.netlist.cells:
            for pin, net in cell.outputs.items():
                self.drivers[net] = (cell, pin)
        self.port_of = {net: port for port, net in self.netlist.input_ports.items()}
        self.registers = {cell.name: cell for cell in self.netlist.cells if sne_netlist.is_register(cell)}
        self.signatures = {}
        log(f"{len(self.netlist.cells)} cells, {len(self.registers)} registers")

    def leaf(self, net):
        """What ends a cone at this net, or None for a gate output."""
        if net.startswith("const"):
            return ("const", net[5:])
        if net in self.port_of:
            return ("port", self.port_of[net])
        if net not in self.drivers:
            return ("open", net)
        cell, pin = self.drivers[net]
        if sne_netlist.is_register(cell) or cell.is_macro or LEAF_MASTER.match(cell.master):
            return ("cell", cell.name, pin)
        if cell.master.startswith("TIEHI"):
            return ("const", "1")
        if cell.master.startswith("TIELO"):
            return ("const", "0")
        return None

    def source(self, net):
        """The net behind any buffers."""
        while self.leaf(net) is None and TRANSPARENT.match(self.drivers[net][0].master):
            net = self.drivers[net][0].inputs["A"]
        return net

    def gate_inputs(self, cell):
        return [(pin, self.source(cell.inputs[pin])) for pin in sorted(cell.inputs)]

    def walk(self, nets, visit, done, stop=frozenset()):
        """Call visit on each gate output below the nets after its inputs.
        A net in stop ends the walk like a leaf."""
        stack = [self.source(net) for net in nets]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            if self.leaf(current) is not None or current in stop:
                visit(current, None)
                stack.pop()
                continue
            cell, _ = self.drivers[current]
            missing = [source for _, source in self.gate_inputs(cell) if source not in done]
            if missing:
                stack.extend(missing)
                continue
            visit(current, cell)
            stack.pop()

    # Structural signature: equal signatures mean equal functions
    def signature(self, net):
        def visit(current, cell):
            if cell is None:
                self.signatures[current] = self.table.setdefault(self.leaf(current), len(self.table))
                return
            function = function_of(cell.master)
            terms = [(pin, self.signatures[source]) for pin, source in self.gate_inputs(cell)]
            if SYMMETRIC.match(function):
                terms = sorted(value for _, value in terms)
            else:
                # Pins named by letter and index (A1, A2) are exchangeable within their letter
                groups = {}
                for pin, value in terms:
                    groups.setdefault(pin.rstrip("0123456789"), []).append(value)
                terms = sorted((letter, tuple(sorted(values))) for letter, values in groups.items())
            key = (function, self.drivers[current][1], tuple(terms))
            self.signatures[current] = self.table.setdefault(key, len(self.table))

        self.walk([net], visit, self.signatures)
        return self.signatures[self.source(net)]

    def next_state(self, register):
        cell = self.registers[register]
        return tuple((pin, self.signature(net)) for pin, net in sorted(cell.inputs.items()))

    # Bit-parallel simulation from random leaf values
    def simulate(self, nets, functions, stimulus):
        values = {}
        mask = (1 << PATTERNS) - 1

        def visit(current, cell):
            if cell is None:
                values[current] = stimulus(self.leaf(current))
                return
            pin = self.drivers[current][1]
            inputs = {input_pin: values[source] for input_pin, source in self.gate_inputs(cell)}
            values[current] = eval(functions[cell.master][pin], {}, inputs) & mask

        self.walk(nets, visit, values)
        return values

    def cone(self, nets, stop=frozenset()):
        """Gates below the nets, drivers first, ending at the nets of stop."""
        order = []

        def visit(current, cell):
            if cell is not None:
                order.append(cell)

        done = set()

        def visit_once(current, cell):
            done.add(current)
            visit(current, cell)

        self.walk(nets, visit_once, done, stop)
        return order


# Proof of the remaining registers with ABC

def write_miter(path, base_nets, patched_nets, base, patched, functions):
    """BLIF with one output a pair of nets, true where the two differ."""
    names = {}
    leaves = {}
    lines = []

    def leaf_name(leaf):
        if leaf not in leaves:
            leaves[leaf] = f"leaf{len(leaves)}"
        return leaves[leaf]

    def net_name(side, cones, net):
        net = cones.source(net)
        leaf = cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "const":
                return "const" + leaf[1]
            return leaf_name(leaf)
        return names[(side, net)]

    for side, cones, nets in (("base", base, base_nets), ("patched", patched, patched_nets)):
        for cell in cones.cone(nets):
            for pin in sorted(cell.outputs):
                net = cell.outputs[pin]
                names[(side, net)] = f"{side}{len(names)}"
                inputs = [input_pin for input_pin, _ in cones.gate_inputs(cell)]
                operands = [net_name(side, cones, source) for _, source in cones.gate_inputs(cell)]
                lines.append(".names " + " ".join(operands + [names[(side, net)]]))
                rows = truth_table(functions[cell.master][pin], inputs)
                for row, value in enumerate(rows):
                    if value:
                        bits = "".join(str((row >> index) & 1) for index in range(len(inputs)))
                        lines.append(f"{bits} 1" if inputs else "1")
    outputs = []
    for index, (base_net, patched_net) in enumerate(zip(base_nets, patched_nets)):
        first = net_name("base", base, base_net)
        second = net_name("patched", patched, patched_net)
        output = f"differ{index}"
        outputs.append(output)
        lines += [f".names {first} {second} {output}", "10 1", "01 1"]
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(leaves.values())) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names const0\n.names const1\n1\n")
        handle.write("\n".join(lines) + "\n.end\n")
    return outputs


def prove(pairs, base, patched, functions, work):
    """Registers of pairs whose equality ABC could not show."""
    base_nets = [base.registers[name].inputs["D"] for name in pairs]
    patched_nets = [patched.registers[name].inputs["D"] for name in pairs]
    log(f"proving {len(pairs)} registers with ABC")
    return [pairs[index] for index in prove_nets(base_nets, patched_nets, base, patched, functions, work)]


def prove_nets(base_nets, patched_nets, base, patched, functions, work):
    """Indices of the net pairs whose equality ABC could not show."""
    miter = os.path.join(work, "miter.blif")
    swept = os.path.join(work, "swept.blif")
    outputs = write_miter(miter, base_nets, patched_nets, base, patched, functions)
    script = f"read_blif {miter}; strash; &get -n; &fraig; &put; write_blif {swept}"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
    if result.returncode != 0 or not os.path.isfile(swept):
        raise sne_netlist.NetlistError(f"ABC failed: {result.stdout[-400:]} {result.stderr[-400:]}")

    # An output proven equal is a constant 0 in the swept network
    with open(swept) as handle:
        text = handle.read().replace("\\\n", " ")
    constant = set()
    for block in re.split(r"\n(?=\.)", text):
        words = block.split()
        if words[:1] == [".names"] and words[2:] in ([], ["0"]):
            constant.add(words[1])
    return [index for index, output in enumerate(outputs) if output not in constant]


def tcl_list(items):
    words = []
    for item in items:
        if isinstance(item, (list, tuple)):
            words.append("{" + tcl_list(item) + "}")
        elif re.fullmatch(r"[A-Za-z0-9_.:/]+", str(item)):
            words.append(str(item))
        else:
            words.append("{" + str(item) + "}")
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description="find the registers whose next state the ECO changes and write their cones")
    parser.add_argument("base", help="synthesis netlist of the released RTL")
    parser.add_argument("patched", help="synthesis netlist of the patched RTL")
    parser.add_argument("--plan", required=True, help="cone plan for flow/eco_field.tcl")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files or patterns")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--layout", help="netlist of the released layout: a gate of the cones whose function "
                        "an existing gate of the layout already computes is not copied, and its loads go to that gate")
    arguments = parser.parse_args()

    table = {}
    base = Cones(arguments.base, table)
    patched = Cones(arguments.patched, table)
    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    masters = {cell.master for cones in (base, patched) for cell in cones.netlist.cells}
    functions = read_functions(paths, masters)
    log(f"functions of {len(functions)} masters from {len(paths)} Liberty files")

    # Compare registers by name
    added = sorted(set(patched.registers) - set(base.registers))
    dropped = sorted(set(base.registers) - set(patched.registers))
    common = sorted(set(base.registers) & set(patched.registers))
    different = [name for name in common if base.next_state(name) != patched.next_state(name)]
    log(f"{len(common) - len(different)} of {len(common)} registers have the same cone structure")

    # Simulate the registers whose structure differs
    generator = random.Random(1)
    stimuli = {}

    def stimulus(leaf):
        if leaf[0] == "const":
            return -int(leaf[1]) & ((1 << PATTERNS) - 1)
        if leaf not in stimuli:
            stimuli[leaf] = generator.getrandbits(PATTERNS)
        return stimuli[leaf]

    nets = {side: [cones.registers[name].inputs["D"] for name in different] for side, cones in (("base", base), ("patched", patched))}
    base_values = base.simulate(nets["base"], functions, stimulus)
    patched_values = patched.simulate(nets["patched"], functions, stimulus)
    changed = []
    alike = []
    for name in different:
        first = base_values[base.source(base.registers[name].inputs["D"])]
        second = patched_values[patched.source(patched.registers[name].inputs["D"])]
        (changed if first != second else alike).append(name)
    log(f"{len(changed)} registers differ in {PATTERNS} random patterns, {len(alike)} agree")

    # Prove the rest, and copy any register that ABC leaves open
    if alike:
        with tempfile.TemporaryDirectory() as work:
            unproven = prove(alike, base, patched, functions, work)
        log(f"{len(alike) - len(unproven)} proven equal, {len(unproven)} left open and copied")
        for name in unproven:
            log(f"left open: {name}")
        changed += unproven

    for name in added:
        log(f"new register {name} ({patched.registers[name].master})")
    for name in sorted(changed)[:40]:
        log(f"changed register {name}")
    if len(changed) > 40:
        log(f"and {len(changed) - 40} more changed registers")
    for name in dropped:
        log(f"removed register {name}")
    if dropped:
        log("FAIL a register of the released synthesis is gone, which this ECO does not handle")
        return 1
    if not added and not changed:
        log("FAIL the two netlists have the same registers and next states")
        return 1

    # Collect the cones of the new and changed registers
    targets = added + sorted(changed)
    target_nets = [patched.registers[name].inputs["D"] for name in targets]
    gates = patched.cone(target_nets)
    log(f"{len(gates)} gates in the cones of {len(targets)} registers")

    # Share the gates that the released layout already has
    # A cone net that equals the output of a gate of the released synthesis,
    # a function of the same registers, ports and constants, is taken from
    # that gate when the layout still holds it with the same function. Copies
    # would put a second load on every register and gate that they read: the
    # first plan of this ECO copied the write address and data multiplexers
    # and loaded the AXI register aw_held with 32 sinks and the held copy q[1]
    # with 27, over the limit of 24. Candidates are found by simulation and
    # each is proven equal with ABC before it is shared.
    shared = {}
    if arguments.layout:
        layout = sne_netlist.load(arguments.layout)
        present = {cell.name: cell.master for cell in layout.cells}
        log(f"{len(present)} cells in the released layout {arguments.layout}")
        candidates = []
        for cell in base.netlist.cells:
            if sne_netlist.is_register(cell) or cell.is_macro or LEAF_MASTER.match(cell.master) \
                    or TRANSPARENT.match(cell.master) or cell.master.startswith(("TIEHI", "TIELO")):
                continue
            if function_of(present.get(cell.name, "")) != function_of(cell.master):
                continue
            for pin, net in sorted(cell.outputs.items()):
                candidates.append((net, (cell.name, pin, function_of(cell.master))))
        base_values = base.simulate([net for net, _ in candidates], functions, stimulus)
        by_value = {}
        for net, gate in candidates:
            by_value.setdefault(base_values[net], (net, gate))
        log(f"{len(candidates)} gate outputs of the released synthesis are in the layout with the same function")
        cone_nets = [net for cell in gates for net in cell.outputs.values()]
        patched_values = patched.simulate(cone_nets, functions, stimulus)
        pairs = [(by_value[patched_values[net]], net) for net in cone_nets if patched_values[net] in by_value]
        log(f"{len(pairs)} of {len(cone_nets)} cone nets equal an existing gate in {PATTERNS} random patterns")
        if pairs:
            with tempfile.TemporaryDirectory() as work:
                open_pairs = set(prove_nets([base_net for (base_net, _), _ in pairs], [net for _, net in pairs],
                                            base, patched, functions, work))
            for index, ((_, gate), net) in enumerate(pairs):
                if index in open_pairs:
                    log(f"not shared, left open by ABC: {net} and {gate[0]}/{gate[1]}")
                else:
                    shared[net] = gate
        gates = patched.cone(target_nets, frozenset(shared))
        used = {net for net in shared if net in {patched.source(n) for cell in gates for n in cell.inputs.values()}
                or net in {patched.source(n) for n in target_nets}}
        log(f"{len(gates)} gates to copy, {len(used)} cone nets taken from existing gates")
        for net in sorted(used, key=lambda item: shared[item]):
            name, pin, function = shared[net]
            log(f"shared gate {name}/{pin} ({function}) for {net}")

    # Name the copy
    # A cone net gets a new name, and a leaf refers to the register, port or
    # constant that the database holds.
    names = {}

    def reference(net):
        net = patched.source(net)
        leaf = patched.leaf(net)
        if leaf is None and net in shared:
            return ["shared"] + list(shared[net])
        if leaf is None:
            return ["net", names[net]]
        if leaf[0] == "open":
            raise sne_netlist.NetlistError(f"net {net} has no driver in {arguments.patched}")
        return list(leaf)

    lines = []
    for index, cell in enumerate(gates):
        for pin, net in sorted(cell.outputs.items()):
            names[net] = f"{arguments.prefix}net_{len(names)}"
        pins = [[pin, reference(net)] for pin, net in sorted(cell.inputs.items())]
        pins += [[pin, ["net", names[net]]] for pin, net in sorted(cell.outputs.items())]
        lines.append(tcl_list(["gate", f"{arguments.prefix}{index}", cell.master, pins]))
    for name in added:
        cell = patched.registers[name]
        lines.append(tcl_list(["flop", name, cell.master, reference(cell.inputs["D"])]))
    for name in sorted(changed):
        lines.append(tcl_list(["next", name, reference(patched.registers[name].inputs["D"])]))
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {arguments.plan}: {len(gates)} gates, {len(added)} new flops, {len(changed)} changed flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (sne_netlist.NetlistError, liberty_models.LibertyError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
