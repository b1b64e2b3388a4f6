#!/usr/bin/env python3
# Changed registers between two netlists

import argparse
import collections
import glob
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sne_netlist

SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)")
PATTERNS = 1024


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell.name).replace("\\", "")


def is_boundary(cell):
    return cell.is_macro or SEQUENTIAL_MASTER.match(cell.master) is not None


# Liberty functions

def read_functions(liberty_dir, masters):
    functions = {}
    paths = sorted(glob.glob(os.path.join(liberty_dir, "*_TT_*.lib*")))
    if not paths:
        raise sne_netlist.NetlistError(f"no TT Liberty files in {liberty_dir}")
    item = re.compile(r"(?<!\w)cell\s*\(\s*\"?(\w+)\"?\s*\)|(?<!\w)pin\s*\(\s*\"?(\w+)\"?\s*\)|"
                      r"(?<!\w)function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in item.finditer(text):
            if match.group(1):
                cell = match.group(1)
                pin = None
            elif match.group(2):
                pin = match.group(2)
            elif cell in masters and pin:
                functions.setdefault(cell, {})[pin] = match.group(3)
    return functions


def compile_function(text, mask):
    expression = text.strip()
    if expression in ("0", "1"):
        constant = mask if expression == "1" else 0
        return (lambda: constant), []
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    body = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
    function = eval(f"lambda {', '.join(names)}: ({body}) & {mask}")
    return function, names


# Signatures over random patterns

class Design:
    def __init__(self, path, functions, width):
        self.netlist = sne_netlist.load(path)
        self.width = width
        self.mask = (1 << width) - 1
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        for cell in self.netlist.cells:
            for pin, net in cell.outputs.items():
                self.driver[net] = (cell, pin)
        self.input_names = {net: name for name, net in self.netlist.input_ports.items()}
        self.values = {}

    def leaf(self, name):
        seed = hashlib.sha256(name.encode()).digest()
        return random.Random(seed).getrandbits(self.width)

    def cell_value(self, cell, pin):
        key = (cell.master, pin)
        if key not in self.compiled:
            if pin not in self.functions.get(cell.master, {}):
                raise sne_netlist.NetlistError(f"no Liberty function for {cell.master}/{pin}")
            self.compiled[key] = compile_function(self.functions[cell.master][pin], self.mask)
        function, names = self.compiled[key]
        return function(*[self.values[cell.inputs[name]] for name in names])

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const"):
                self.values[current] = self.mask if current == "const1" else 0
            elif current in self.driver:
                cell, pin = self.driver[current]
                if is_boundary(cell):
                    self.values[current] = self.leaf(f"{register_name(cell)}/{pin}")
                else:
                    missing = [net for net in cell.inputs.values() if net not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.values[current] = self.cell_value(cell, pin)
            elif current in self.input_names:
                self.values[current] = self.leaf(f"port {self.input_names[current]}")
            else:
                self.values[current] = self.leaf(f"floating {current}")
            stack.pop()
        return self.values[net]

    def endpoints(self):
        result = {}
        for cell in self.netlist.cells:
            if is_boundary(cell):
                for pin, net in cell.inputs.items():
                    result[f"{register_name(cell)}/{pin}"] = (cell, net)
        for name, net in self.netlist.output_ports.items():
            result[f"port {name}"] = (None, net)
        return result

    def cone(self, net):
        cells = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            cell, _ = self.driver[current]
            if is_boundary(cell):
                leaves.add(register_name(cell))
                continue
            if cell.name in cells:
                continue
            cells.add(cell.name)
            stack.extend(cell.inputs.values())
        return cells, leaves


def main():
    parser = argparse.ArgumentParser(description="registers and ports whose next-state logic differs between two netlists")
    parser.add_argument("before", help="netlist of the release")
    parser.add_argument("after", help="netlist of the patched tree")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--patterns", type=int, default=PATTERNS, help="random patterns per endpoint")
    arguments = parser.parse_args()

    # Read both netlists and the cell functions
    try:
        sne_netlist.log(f"eco_cones: reading {arguments.before} and {arguments.after}")
        masters = set()
        for path in (arguments.before, arguments.after):
            with open(path) as handle:
                masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), flags=re.M))
        functions = read_functions(arguments.liberty_dir, masters)
        before = Design(arguments.before, functions, arguments.patterns)
        after = Design(arguments.after, functions, arguments.patterns)
    except (OSError, sne_netlist.NetlistError) as error:
        sne_netlist.finish(False, f"eco_cones: {error}")
    sne_netlist.log(f"eco_cones: {len(before.netlist.cells)} cells before, {len(after.netlist.cells)} after")

    # Compare the endpoints
    # Equal signatures over random patterns do not prove equal logic, because an
    # address decode is rarely hit. Every endpoint that a new register feeds is
    # therefore listed as changed too.
    ends_before = before.endpoints()
    ends_after = after.endpoints()
    new_registers = {name.split("/")[0] for name in set(ends_after) - set(ends_before)}
    gone_registers = {name.split("/")[0] for name in set(ends_before) - set(ends_after)}
    listed = []
    try:
        for name, (cell, net) in sorted(ends_after.items()):
            cells, leaves = after.cone(net)
            if name in ends_before:
                differs = before.value(ends_before[name][1]) != after.value(net)
                if not differs and not leaves & new_registers:
                    continue
                old_cells, _ = before.cone(ends_before[name][1])
            else:
                old_cells = set()
            if cell is not None and name.endswith("/CLK"):
                continue
            listed.append((name, cell, old_cells, cells, leaves & new_registers))
    except sne_netlist.NetlistError as error:
        sne_netlist.finish(False, f"eco_cones: {error}")

    # Report registers and cones
    sne_netlist.log(f"eco_cones: {len(new_registers)} new registers, {len(gone_registers)} removed")
    for name in sorted(gone_registers):
        sne_netlist.log(f"eco_cones: removed {name}")
    sne_netlist.log(f"eco_cones: {'endpoint':44s} {'instance':48s} {'cell':24s} {'cone before':>11s} {'after':>6s}")
    union = set()
    for name, cell, old_cells, cells, fed in listed:
        instance = cell.name.replace("\\", "") if cell is not None else ""
        master = cell.master if cell is not None else "port"
        state = "new" if name.split("/")[0] in new_registers else "changed"
        sne_netlist.log(f"eco_cones: {name:44s} {instance:48s} {master:24s} {len(old_cells):11d} {len(cells):6d}  {state}")
        union |= cells
    masters = {cell.name: cell.master for cell in after.netlist.cells}
    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", masters[member]) for member in union)
    sne_netlist.log(f"eco_cones: {len(union)} cells in the union of the listed cones after the change")
    if kinds:
        sne_netlist.log("eco_cones: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    sne_netlist.finish(bool(listed), f"eco_cones: {len(listed)} endpoints changed or new")


if __name__ == "__main__":
    main()
