#!/usr/bin/env python3
# Hand-off views check

import argparse
import json
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "flow"))

import outline

DESIGN = "natrolite_sne"
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("core_clk", "cfg_clk")
# Scan ports of the chains on cfg_clk, from the views' chain table
CFG_SCAN_PORTS = set()
BUDGET_PORTS = re.compile(r"^(qry|pw)_")
# The input delay refers to the register nearest the mean arrival rather than
# the mean itself, so a figure may pass the allowance by up to this much.
BUDGET_TOLERANCE = 10.0
EDGE_TOLERANCE = 0.002

failures = []


def log(message):
    print(f"check_views: {message}", flush=True)


def passed(message):
    log(f"PASS  {message}")


def fail(message):
    log(f"FAIL  {message}")
    failures.append(message)


# Outline and constraints

def outline_steps():
    if os.environ.get("OUTLINE_STEPS"):
        return int(os.environ["OUTLINE_STEPS"])
    text = open(os.path.join(ROOT, "flow", "config.mk")).read()
    return int(re.search(r"^export OUTLINE_STEPS \??= (\d+)", text, re.M).group(1))


def budget_constraints():
    """Period, setup uncertainty, query input delay and output load in functional mode."""
    text = open(os.path.join(ROOT, "constraints", f"{DESIGN}_func.sdc")).read()
    period = float(re.search(r"create_clock -name core_clk -period ([0-9.]+)", text).group(1))
    uncertainty = float(re.search(r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]", text).group(1))
    delay = float(re.search(r"set_input_delay \S+ -max ([0-9.]+) \$stream_inputs", text).group(1))
    load = float(re.search(r"set_load ([0-9.]+) \[all_outputs\]", text).group(1))
    return period, uncertainty, delay, load


# Pin order of the integration notes

def expand(first, last=None):
    if last is None:
        return [first]
    match = re.fullmatch(r"(\w+)\[(\d+)\]", first)
    end = re.fullmatch(r"(?:(\w+))?\[(\d+)\]", last)
    if not match or not end or (end.group(1) and end.group(1) != match.group(1)):
        raise ValueError(f"unreadable range ``{first}`` to ``{last}``")
    return [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(2)), int(end.group(2)) + 1)]


def items(text):
    names = []
    for match in re.finditer(r"``([^`]+)``(?:\s+to\s+``([^`]+)``)?|AXI [^`]*?channels", text):
        if match.group(1):
            names += expand(match.group(1), match.group(2))
        else:
            names.append("<axi>")
    return names


def documented_order(path):
    text = open(path).read()
    section = text[text.index("Pin order\n---------"):]
    section = section[:section.index("\nClocks\n")]
    table = re.search(r"^(=+(?:  +=+)+)\n(.*?)\n\1\n(.*?)\n\1\n", section, re.M | re.S)
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", table.group(1))]
    rows = []
    for line in table.group(3).splitlines():
        cells = [line[start:end if index < len(columns) - 1 else None].strip()
                 for index, (start, end) in enumerate(columns)]
        # A row starts on the line that names its layers
        if cells[1]:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
    axi = section[section.index("Within the AXI group"):]
    axi = axi[:axi.index("\n\n")]
    axi_names = items(axi)
    order = {}
    for edge, layers, _, names in rows:
        expanded = []
        for name in items(names):
            expanded += axi_names if name == "<axi>" else [name]
        order[edge] = {"layers": [layer.strip() for layer in layers.split(",")], "pins": expanded}
    return order


def edge_key(edge):
    if edge.startswith("notch, vertical"):
        return "notch_vertical"
    if edge.startswith("notch, horizontal"):
        return "notch_horizontal"
    if edge.startswith("left"):
        return "left"
    if edge.startswith("bottom"):
        return "bottom"
    raise ValueError(f"unknown edge '{edge}' in the pin order")


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    pin = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            pin = {"use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and section == "pin" and pin is not None and words[1] in macro["pins"]:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return macro


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width > EDGE_TOLERANCE and height > EDGE_TOLERANCE


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_lef(path, shape, order):
    macro = read_lef(path)
    notch = (shape["notch_x"], shape["notch_y"], shape["width"], shape["height"])
    l_area = shape["area"]
    if macro["size"] is None or abs(macro["size"][0] - shape["width"]) > EDGE_TOLERANCE \
            or abs(macro["size"][1] - shape["height"]) > EDGE_TOLERANCE:
        fail(f"LEF size {macro['size']} is not the outline's {shape['width']} x {shape['height']} um")
    else:
        passed(f"LEF size {shape['width']} x {shape['height']} um, notch from ({notch[0]}, {notch[1]}) um")

    # Report the obstructions of each layer
    if not macro["obstructions"]:
        fail("the LEF has no obstructions")
    for layer, boxes in macro["obstructions"].items():
        left = min(box[0] for box in boxes)
        bottom = min(box[1] for box in boxes)
        right = max(box[2] for box in boxes)
        top = max(box[3] for box in boxes)
        area = union_area(boxes) if len(boxes) <= 2000 else sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        over = [box for box in boxes if overlap(box, notch)]
        summary = (f"OBS {layer}: {len(boxes)} rectangles in ({left:g}, {bottom:g}) to ({right:g}, {top:g}), "
                   f"{area:.1f} um2, {100 * area / l_area:.1f}% of the L")
        if over:
            fail(f"{summary}; {len(over)} over the notch, such as {over[0]}")
        else:
            passed(f"{summary}, notch free")

    # Check that no pin shape lies in the notch, supply pins too
    for name, pin in macro["pins"].items():
        inside = [box for _, box in pin["shapes"] if overlap(box, notch)]
        if inside:
            fail(f"pin {name} has {len(inside)} shapes in the notch, such as {inside[0]}")

    # Sort the signal pins by edge
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {"notch_vertical": [], "notch_horizontal": [], "left": [], "bottom": []}
    for name, pin in signal.items():
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        layer, box = pin["shapes"][0]
        if abs(box[2] - notch[0]) < EDGE_TOLERANCE and box[1] >= notch[1] - EDGE_TOLERANCE:
            edges["notch_vertical"].append((box[1], name, layer))
        elif abs(box[3] - notch[1]) < EDGE_TOLERANCE and box[0] >= notch[0] - EDGE_TOLERANCE:
            edges["notch_horizontal"].append((box[0], name, layer))
        elif abs(box[0]) < EDGE_TOLERANCE:
            edges["left"].append((box[1], name, layer))
        elif abs(box[1]) < EDGE_TOLERANCE:
            edges["bottom"].append((box[0], name, layer))
        else:
            fail(f"pin {name} is on no edge of the pin order, at {box}")

    # Compare each edge with the integration notes
    for edge, expected in order.items():
        key = edge_key(edge)
        found = sorted(edges[key])
        names = [name for _, name, _ in found]
        if names != expected["pins"]:
            index = next((i for i, (a, b) in enumerate(zip(names, expected["pins"])) if a != b),
                         min(len(names), len(expected["pins"])))
            fail(f"{edge}: {len(names)} pins against {len(expected['pins'])} in the notes, first difference at "
                 f"position {index}: {names[index] if index < len(names) else 'none'} where the notes have "
                 f"{expected['pins'][index] if index < len(expected['pins']) else 'none'}")
            continue
        wrong = [name for index, (_, name, layer) in enumerate(found) if layer != expected["layers"][index % 2]]
        if wrong:
            fail(f"{edge}: {len(wrong)} pins off the alternation {'/'.join(expected['layers'])}, such as {wrong[0]}")
            continue
        passed(f"{edge}: {len(names)} pins in the notes' order, {names[0]} to {names[-1]}, "
               f"on {' and '.join(expected['layers'])}")
    return set(macro["pins"])


# Liberty

def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    length = len(text)

    def skip():
        nonlocal position
        while position < length and text[position] in " \t\r\n;":
            position += 1

    def group(name, arguments):
        nonlocal position
        node = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        while True:
            skip()
            if position >= length:
                return node
            if text[position] == "}":
                position += 1
                return node
            match = re.compile(r"[A-Za-z_][\w.]*").match(text, position)
            if match is None:
                raise ValueError(f"Liberty syntax at offset {position}: {text[position:position + 40]!r}")
            key = match.group(0)
            position = match.end()
            while position < length and text[position] in " \t":
                position += 1
            if text[position] == ":":
                end = position + 1
                while end < length and text[end] not in ";\n}":
                    end += 1
                node["attrs"][key] = text[position + 1:end].strip().strip('"')
                position = end
            elif text[position] == "(":
                end = text.index(")", position)
                arguments = text[position + 1:end].strip()
                position = end + 1
                while position < length and text[position] in " \t\r\n":
                    position += 1
                if position < length and text[position] == "{":
                    position += 1
                    node["groups"].append(group(key, arguments))
                else:
                    node["attrs"].setdefault(key, arguments)
            else:
                raise ValueError(f"Liberty syntax after {key} at offset {position}")

    return group("root", "")


def numbers(arguments):
    return [float(value) for value in re.findall(r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", arguments)]


def at_load(loads, values, load):
    """Delay of a one-dimensional load table at the given load, extrapolated at the ends."""
    points = list(zip(loads, values))
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if load <= high or (low, low_value) == points[-2]:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[0]


def timing_arcs(pin, load):
    arcs = []
    for timing in pin["groups"]:
        if timing["name"] != "timing":
            continue
        tables = {}
        for table in timing["groups"]:
            if "values" not in table["attrs"]:
                continue
            values = numbers(table["attrs"]["values"])
            loads = numbers(table["attrs"].get("index_1", ""))
            # Read output delays at the constraints' port load
            if table["name"].startswith("cell_") and len(loads) == len(values) > 1:
                values = [at_load(loads, values, load)]
            tables[table["name"]] = values
        arcs.append({"related": timing["attrs"].get("related_pin", "").strip('"'),
                     "type": timing["attrs"].get("timing_type", "combinational"), "tables": tables})
    return arcs


def read_liberty(path, load):
    root = parse_liberty(open(path).read())
    library = next(node for node in root["groups"] if node["name"] == "library")
    unit = library["attrs"].get("time_unit", "1ps")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"time unit {unit} is not handled")
    cell = next(node for node in library["groups"] if node["name"] == "cell")
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["name"] == "pin":
                name = child["args"].strip('"')
                pins[name] = {"direction": child["attrs"].get("direction"), "arcs": timing_arcs(child, load)}
                for arc in pins[name]["arcs"]:
                    arc["tables"] = {key: [value * scale for value in values] for key, values in arc["tables"].items()}
            elif child["name"] == "bus":
                collect(child)

    collect(cell)
    return {"voltage": float(library["attrs"].get("nom_voltage", "nan")),
            "temperature": float(library["attrs"].get("nom_temperature", "nan")),
            "cell": cell["args"].strip('"'), "pins": pins}


def worst(pin, kinds, tables):
    values = [value for arc in pin["arcs"] if arc["type"] in kinds
              for key in tables for value in arc["tables"].get(key, [])]
    return max(values) if values else None


def check_liberty(corner, path, record, lef_pins, budget):
    label = CORNERS[corner]
    library = read_liberty(path, budget[3])
    log(f"{label} view {os.path.basename(path)}: cell {library['cell']}, {library['voltage']} V, "
        f"{library['temperature']:g} C, {len(library['pins'])} pins")
    if library["cell"] != DESIGN:
        fail(f"{label} view models cell {library['cell']}, not {DESIGN}")
    if lef_pins is not None and set(library["pins"]) != lef_pins:
        missing = sorted(lef_pins - set(library["pins"]))
        extra = sorted(set(library["pins"]) - lef_pins)
        fail(f"{label} view and LEF differ in pins: {len(missing)} only in the LEF {missing[:3]}, "
             f"{len(extra)} only in the view {extra[:3]}")
    estimates = set(record.get("sram_ports", []))

    # Check the clock of every arc
    wrong = []
    timed = {"cfg_clk": 0, "core_clk": 0}
    untimed = []
    for name, pin in library["pins"].items():
        if name in CLOCKS:
            continue
        expected = "cfg_clk" if name.startswith("axi_") or name in CFG_SCAN_PORTS else "core_clk"
        if not pin["arcs"]:
            untimed.append(name)
        for arc in pin["arcs"]:
            if arc["related"] != expected:
                wrong.append(f"{name} {arc['type']} to {arc['related'] or 'nothing'}")
            else:
                timed[expected] += 1
    if wrong:
        fail(f"{label}: {len(wrong)} arcs on the wrong clock, such as {', '.join(wrong[:3])}")
    else:
        passed(f"{label}: axi_* ports timed against cfg_clk ({timed['cfg_clk']} arcs), "
               f"the others against core_clk ({timed['core_clk']} arcs)")
    if untimed:
        log(f"{label}: {len(untimed)} ports without arcs, such as {', '.join(sorted(untimed)[:6])}")

    # Check the query and point write inputs against their budget
    period, uncertainty, delay, load = budget
    latency = record.get("mean_arrival_ps", {}).get("core_clk")
    if latency is None:
        fail(f"{label}: no mean core_clk arrival in the corner record")
        return library
    allowance = period - uncertainty - delay - latency
    figures = []
    for name, pin in library["pins"].items():
        if BUDGET_PORTS.match(name) and pin["direction"] == "input":
            setup = worst(pin, ("setup_rising",), ("rise_constraint", "fall_constraint"))
            if setup is not None:
                figures.append((setup, name))
    if not figures:
        fail(f"{label}: no setup figure on any qry_* or pw_* input")
        return library
    figures.sort(reverse=True)
    setup, name = figures[0]
    mark = " (estimate: SRAM typical model)" if name in estimates else ""
    rule = (f"setup {setup:.1f} ps at {name}{mark} + core_clk mean arrival {latency:.1f} + input delay {delay:g} "
            f"against {period:g} - {uncertainty:g} ps; allowance for setup {allowance:.1f} ps, tolerance {BUDGET_TOLERANCE:g}")
    over = [(value, port) for value, port in figures if value > allowance + BUDGET_TOLERANCE]
    if over:
        fail(f"{label}: {len(over)} qry_*/pw_* inputs over their budget, worst {rule}")
    else:
        passed(f"{label}: {len(figures)} qry_*/pw_* inputs within their budget, worst {rule}")

    # Report the worst figures of each group
    for group, prefix in (("query", "qry_"), ("point write", "pw_"), ("normal", "nrm_"), ("AXI", "axi_"), ("scan", "scan_")):
        members = {name: pin for name, pin in library["pins"].items() if name.startswith(prefix)}
        setups = [(worst(pin, ("setup_rising",), ("rise_constraint", "fall_constraint")), name) for name, pin in members.items()]
        outputs = [(worst(pin, ("rising_edge",), ("cell_rise", "cell_fall")), name) for name, pin in members.items()]
        parts = []
        for kind, values in (("setup", setups), (f"clock to output at {load:g} fF", outputs)):
            values = [item for item in values if item[0] is not None]
            if values:
                value, port = max(values)
                parts.append(f"{kind} {value:.1f} ps at {port}{' (estimate)' if port in estimates else ''}")
        if parts:
            log(f"{label}: {group} ports, worst {', '.join(parts)}")
    if estimates:
        log(f"{label}: {len(estimates)} ports rest on the SRAM typical model, such as {', '.join(sorted(estimates)[:4])}")
    return library


def arc_figures(library, kinds):
    figures = {}
    for name, pin in library["pins"].items():
        for arc in pin["arcs"]:
            if arc["type"] in kinds:
                for table, values in arc["tables"].items():
                    if table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                        continue
                    figures[(name, arc["related"], arc["type"], table)] = tuple(values)
    return figures


def compare_corners(slow, fast):
    for kinds, label in ((("rising_edge",), "clock-to-output"), (("setup_rising",), "setup")):
        slow_figures = arc_figures(slow, kinds)
        fast_figures = arc_figures(fast, kinds)
        common = sorted(set(slow_figures) & set(fast_figures))
        if not common:
            fail(f"no {label} arc in both the SS and FF views")
            continue
        same = [key for key in common if slow_figures[key] == fast_figures[key]]
        slow_worst = max(max(slow_figures[key]) for key in common)
        fast_worst = max(max(fast_figures[key]) for key in common)
        summary = f"{label}: worst {slow_worst:.1f} ps at SS, {fast_worst:.1f} ps at FF over {len(common)} tables"
        if len(same) == len(common):
            fail(f"{summary}; every table is the same in both views, so one corner was written twice")
        elif same and label == "clock-to-output":
            fail(f"{summary}; {len(same)} tables the same in both views, such as {same[0][0]}")
        elif slow_worst <= fast_worst:
            fail(f"{summary}; the SS view is not the slower")
        else:
            passed(summary)


# Other views

def check_files(views):
    names = {
        "lef": f"{DESIGN}.lef", "slow": f"{DESIGN}_slow.lib", "fast": f"{DESIGN}_fast.lib",
        "slow_record": f"{DESIGN}_slow.json", "fast_record": f"{DESIGN}_fast.json",
        "gds": "6_final.gds", "netlist": "6_final.v", "spef": "6_final.spef",
        "func_sdc": f"{DESIGN}_func.sdc", "models_sdc": f"{DESIGN}_models.sdc", "shift_sdc": f"{DESIGN}_shift.sdc",
        "chains": "scan_chains.txt",
    }
    found = {}
    for key, name in names.items():
        path = os.path.join(views, name)
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            found[key] = path
        else:
            fail(f"{name} is missing or empty in {views}")
    return found


# Case analysis and exceptions of the delivered constraints

SDC_CONTROLS = ("set_case_analysis", "unset_case_analysis", "set_false_path", "set_multicycle_path",
                "set_max_delay", "set_min_delay", "set_disable_timing", "set_clock_groups", "reset_path")


def sdc_commands(path):
    """Each command of an SDC file on one line, comments left out."""
    commands = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not pending and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = pending + line
        for mark in "{}[]":
            text = text.replace(mark, f" {mark} " if mark in "[]" else " ")
        command = " ".join(text.split())
        pending = ""
        if command:
            commands.append(command)
    return commands


def sdc_controls(path):
    return sorted(command for command in sdc_commands(path) if command.split()[0] in SDC_CONTROLS)


def check_constraints(found):
    """The func SDC and the models' SDC carry exactly the locked func constraints' case analysis and exceptions."""
    locked_path = os.path.join(ROOT, "constraints", f"{DESIGN}_func.sdc")
    locked = sdc_controls(locked_path)
    for key, label in (("func_sdc", "func SDC"), ("models_sdc", "models' SDC")):
        if key not in found:
            continue
        delivered = sdc_controls(found[key])
        extra = [command for command in delivered if command not in locked]
        lost = [command for command in locked if command not in delivered]
        if extra or lost:
            fail(f"the {label} differs from the func constraints in case analysis or exceptions: "
                 f"added {extra or 'none'}, missing {lost or 'none'}")
        else:
            passed(f"{label}: case analysis and exceptions as in the func constraints ({'; '.join(locked) or 'none'})")
    if "models_sdc" in found:
        drivers = [command for command in sdc_commands(found["models_sdc"]) if command.startswith("set_driving_cell")]
        if drivers:
            fail(f"the models' SDC sets a driving cell: {drivers[0]}")
        else:
            passed("models' SDC without set_driving_cell")


def check_other(found):
    if "gds" in found:
        with open(found["gds"], "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                fail(f"{found['gds']} does not start with a GDS header")
            else:
                passed(f"GDS {os.path.getsize(found['gds']) / 1e6:.1f} MB")
    if "netlist" in found:
        text = open(found["netlist"]).read()
        if not re.search(rf"^module {DESIGN}\b", text, re.M):
            fail(f"the netlist has no module {DESIGN}")
        else:
            flops = len(re.findall(r"^\s*SDFH\w*", text, re.M))
            passed(f"netlist: module {DESIGN}, {flops} scan flops")
    if "spef" in found:
        text = open(found["spef"]).read()
        design = re.search(r'^\*DESIGN\s+"?(\w+)"?', text, re.M)
        nets = len(re.findall(r"^\*D_NET", text, re.M))
        if not design or design.group(1) != DESIGN or nets == 0:
            fail(f"SPEF is not of {DESIGN} or has no nets ({nets})")
        else:
            passed(f"SPEF of {DESIGN}, {nets} nets")
    for key, mode in (("func_sdc", "func"), ("shift_sdc", "shift")):
        if key in found:
            text = open(found[key]).read()
            if "create_clock -name core_clk" not in text or "create_clock -name cfg_clk" not in text:
                fail(f"the {mode} SDC does not create both clocks")
            else:
                passed(f"{mode} SDC with core_clk and cfg_clk")
    if "chains" in found:
        rows = [line.split() for line in open(found["chains"]) if line.strip()]
        domains = [row[3] for row in rows]
        first_cfg = domains.index("cfg_clk") if "cfg_clk" in domains else len(domains)
        if len(rows) != 8 or "core_clk" not in domains or first_cfg == len(domains) \
                or any(domain != "cfg_clk" for domain in domains[first_cfg:]):
            fail(f"scan chains {domains}: want eight, core_clk first and cfg_clk last")
        else:
            lengths = ", ".join(f"{row[0]}: {row[1]} on {row[3]}" for row in rows)
            passed(f"scan chains {lengths}")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views")
    parser.add_argument("views", nargs="?", default=os.path.join("build", DESIGN, "views"))
    parser.add_argument("--notes", default=os.path.join(ROOT, "doc", "integration.rst"), help="integration notes")
    arguments = parser.parse_args()

    log(f"reading {arguments.views}")
    found = check_files(arguments.views)
    try:
        steps = outline_steps()
        shape = outline.outline(steps)
        log(f"outline of {steps} steps: {shape['width']} x {shape['height']} um, "
            f"notch {shape['notch_width']} x {shape['notch_height']} um")
        order = documented_order(arguments.notes)
        counts = ", ".join(f"{edge_key(edge)} {len(item['pins'])}" for edge, item in order.items())
        log(f"pin order of the notes: {counts}")
        budget = budget_constraints()
    except (OSError, ValueError, AttributeError, IndexError) as error:
        fail(f"cannot read the outline, pin order or constraints: {error}")
        print(f"FAIL check_views: {len(failures)} faults")
        return 1

    # Check the abstract
    lef_pins = None
    if "lef" in found:
        lef_pins = check_lef(found["lef"], shape, order)

    # Time the scan ports of cfg_clk chains against cfg_clk
    if "chains" in found:
        for line in open(found["chains"]):
            row = line.split()
            if len(row) >= 4 and row[3] == "cfg_clk":
                CFG_SCAN_PORTS.update({f"scan_in[{row[0]}]", f"scan_out[{row[0]}]"})

    # Check each corner's model
    libraries = {}
    for corner in CORNERS:
        if corner not in found or f"{corner}_record" not in found:
            continue
        try:
            record = json.load(open(found[f"{corner}_record"]))
            if record.get("corner") != corner:
                fail(f"{found[f'{corner}_record']} is the record of corner {record.get('corner')}")
            libraries[corner] = check_liberty(corner, found[corner], record, lef_pins, budget)
        except (ValueError, StopIteration, KeyError) as error:
            fail(f"cannot read the {CORNERS[corner]} view: {error}")
    if len(libraries) == 2:
        slow, fast = libraries["slow"], libraries["fast"]
        if not slow["voltage"] < fast["voltage"]:
            fail(f"SS view at {slow['voltage']} V is not below the FF view at {fast['voltage']} V")
        compare_corners(slow, fast)

    check_other(found)
    check_constraints(found)

    if failures:
        print(f"FAIL check_views: {len(failures)} faults")
        return 1
    print(f"PASS check_views: {arguments.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
