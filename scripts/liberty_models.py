#!/usr/bin/env python3
# Functional cell models from the kit Liberty

import argparse
import glob
import gzip
import os
import re
import sys

PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
GROUP = re.compile(r"(?<![\w])(pin|bus|ff|latch|statetable|test_cell)\s*\(\s*\"?([^\")]*)\"?\s*\)")
FUNCTION = re.compile(r"(?<![\w])function\s*:\s*\"([^\"]*)\"")
DIRECTION = re.compile(r"(?<![\w])direction\s*:\s*\"?(\w+)\"?")


class LibertyError(Exception):
    pass


def log(message):
    print(f"liberty_models: {message}", flush=True)


def netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    return sorted({match.group(1) for match in INSTANCE.finditer(text)} - KEYWORDS - module_names(text))


def module_names(text):
    return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", text, re.M))


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_files(library_dir, masters):
    tags = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match and match.group(1) in VT_TAGS:
            tags.add(VT_TAGS[match.group(1)])
    files = []
    for tag in sorted(tags):
        files += sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{tag}_TT_nldm_*.lib*")))
    for master in masters:
        macro = os.path.join(library_dir, f"{master}.lib")
        if os.path.isfile(macro):
            files.append(macro)
    return files


# Liberty boolean functions

def to_verilog(expression, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise LibertyError(f"{cell}: unreadable function \"{expression}\"")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    # Adjacent operands are an AND in Liberty
    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_not()]
        while peek() == "^":
            take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "~" + parse_not()
        operand = parse_operand()
        while peek() == "'":
            take()
            operand = "~" + operand
        return operand

    def parse_operand():
        token = take() if peek() is not None else None
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise LibertyError(f"{cell}: unbalanced function \"{expression}\"")
            return inner
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise LibertyError(f"{cell}: unreadable function \"{expression}\"")
        return token

    try:
        result = parse_or()
    except IndexError:
        raise LibertyError(f"{cell}: unreadable function \"{expression}\"")
    if position != len(tokens):
        raise LibertyError(f"{cell}: unreadable function \"{expression}\"")
    return result


# Liberty cells

def split_groups(body):
    """Top-level pin, bus, ff and latch groups of a cell as (kind, name, text)."""
    starts = [(match.start(), match.group(1), match.group(2)) for match in GROUP.finditer(body)]
    groups = []
    for index, (start, kind, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        groups.append((kind, name.strip(), body[start:end]))
    return groups


def bus_widths(text):
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if start and end:
            widths[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return widths


def cell_model(name, body, widths):
    # Drop the scan description of a test cell, which repeats the pins
    test_cell = re.search(r"(?<![\w])test_cell\s*\(", body)
    if test_cell:
        body = body[:test_cell.start()]

    ports = []
    functions = {}
    states = []
    for kind, group_name, text in split_groups(body):
        if kind in ("pin", "bus"):
            direction = DIRECTION.search(text)
            if direction is None or direction.group(1) == "internal":
                continue
            width = None
            if kind == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", text)
                if bus_type is None or bus_type.group(1) not in widths:
                    raise LibertyError(f"{name}: no width for bus {group_name}")
                width = widths[bus_type.group(1)]
            ports.append((direction.group(1), group_name, width))
            function = FUNCTION.search(text)
            if function and direction.group(1) == "output":
                functions[group_name] = function.group(1)
        elif kind == "ff":
            variables = [item.strip().strip('"') for item in group_name.split(",")]
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", text))
            if "clear" in attributes or "preset" in attributes:
                raise LibertyError(f"{name}: flops with clear or preset are not modelled")
            if "clocked_on" not in attributes or "next_state" not in attributes:
                raise LibertyError(f"{name}: ff group without clocked_on or next_state")
            states.append((variables, attributes))
        elif kind in ("latch", "statetable"):
            pass
        else:
            raise LibertyError(f"{name}: unexpected {kind} group")

    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    if gating:
        return gate_model(name, body, ports, gating.group(1))
    if re.search(r"(?<![\w])(latch|statetable)\s*\(", body):
        raise LibertyError(f"{name}: latches are not modelled")
    if not ports:
        raise LibertyError(f"{name}: no pins")

    lines = [f"module {name} ("]
    lines.append(",\n".join(port_declaration(port) for port in ports))
    lines.append(");")

    # Give flops a 1 ps clock-to-output delay, because with zero-delay clock
    # buffers a flop could otherwise see its neighbour's new value at the same edge.
    for variables, attributes in states:
        state, inverse = variables[0], variables[1] if len(variables) > 1 else None
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        clock = to_verilog(attributes["clocked_on"], name)
        if not re.fullmatch(r"\w+", clock):
            raise LibertyError(f"{name}: clock \"{attributes['clocked_on']}\" is not a plain pin")
        lines.append(f"  always @(posedge {clock}) {state} <= #1 {to_verilog(attributes['next_state'], name)};")

    for direction, port, _ in ports:
        if direction != "output":
            continue
        if port in functions:
            lines.append(f"  assign {port} = {to_verilog(functions[port], name)};")
        elif "_ASAP7_75t_" in name:
            raise LibertyError(f"{name}: output {port} has no function")
        else:
            lines.append(f"  assign {port} = 'x;")
    lines.append("endmodule")
    return "\n".join(lines)


def gate_model(name, body, ports, style):
    if style != "latch_posedge_precontrol":
        raise LibertyError(f"{name}: clock gate style {style} is not modelled")
    roles = {}
    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
        for kind, group_name, text in split_groups(body):
            if kind == "pin" and re.search(rf"{role}\s*:\s*true", text):
                roles[role] = group_name
    if len(roles) != 4:
        raise LibertyError(f"{name}: clock gate pins not all marked")
    clock = roles["clock_gate_clock_pin"]
    lines = [f"module {name} ("]
    lines.append(",\n".join(port_declaration(port) for port in ports))
    lines.append(");")
    lines.append("  reg enable_latch;")
    lines.append(f"  always @(*) if (!{clock}) enable_latch = {roles['clock_gate_enable_pin']} | {roles['clock_gate_test_pin']};")
    lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & enable_latch;")
    lines.append("endmodule")
    return "\n".join(lines)


def port_declaration(port):
    direction, name, width = port
    bits = f" [{width[0]}:{width[1]}]" if width else ""
    return f"  {direction}{bits} {name}"


def main():
    parser = argparse.ArgumentParser(description="functional Verilog models of the kit cells that a netlist uses")
    parser.add_argument("netlist", help="gate-level Verilog netlist")
    parser.add_argument("output", help="Verilog file to write")
    default_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--library-dir", default=default_dir, help="directory of the kit Liberty files")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.netlist):
            raise LibertyError(f"{arguments.netlist} does not exist")
        masters = netlist_masters(arguments.netlist)
        log(f"{len(masters)} masters in {arguments.netlist}")
        files = liberty_files(arguments.library_dir, masters)
        if not files:
            raise LibertyError(f"no Liberty files for these masters in {arguments.library_dir}")

        # Read each master from the first file that holds it
        models = {}
        wanted = set(masters)
        for path in files:
            text = read_text(path)
            widths = bus_widths(text)
            starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
            found = 0
            for index, (start, name) in enumerate(starts):
                if name not in wanted or name in models:
                    continue
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                models[name] = cell_model(name, text[start:end], widths)
                found += 1
            log(f"{found} masters from {os.path.basename(path)}")

        # Give physical-only cells an empty model, since they have no signal pins
        for master in masters:
            if master not in models and PHYSICAL_MASTER.match(master):
                models[master] = f"module {master} ();\nendmodule"

        missing = [master for master in masters if master not in models]
        if missing:
            raise LibertyError(f"no Liberty cell for {len(missing)} masters, such as {missing[:4]}")

        # Write the models
        with open(arguments.output, "w") as handle:
            handle.write(f"// Generated by scripts/liberty_models.py from {arguments.library_dir}\n")
            handle.write("`timescale 1ps/1ps\n\n")
            for master in masters:
                handle.write(models[master] + "\n\n")
        log(f"wrote {len(models)} models to {arguments.output}")
    except (LibertyError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
