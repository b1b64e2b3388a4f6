#!/usr/bin/env python3
# Datapath register fanout

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sne_netlist

LIMIT = 24

# Control registers are not held to the limit. Each pattern needs a reason.
CONTROL_REGISTERS = {
    "core_rst_q_n*": "registered core reset, buffered by the flow as a reset tree",
    "axi_rst_q_n*": "registered AXI reset, buffered by the flow as a reset tree",
}


def register_name(cell):
    # Drop the suffix that synthesis appends to a flop's register name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell.name).replace("\\", "")


def count_sinks(netlist, net, seen):
    sinks = len(netlist.port_loads.get(net, []))
    for load, _ in netlist.loads.get(net, []):
        if sne_netlist.is_buffer(load):
            if load.name in seen:
                continue
            seen.add(load.name)
            for output in load.outputs.values():
                sinks += count_sinks(netlist, output, seen)
        else:
            sinks += 1
    return sinks


def main():
    parser = argparse.ArgumentParser(description="largest sink count of a datapath register, through buffers and inverters")
    parser.add_argument("design", help="synthesized netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=int, default=LIMIT, help="most sinks a datapath register may drive")
    parser.add_argument("--top", type=int, default=10, help="number of registers to list")
    arguments = parser.parse_args()

    # Read the design
    sne_netlist.log(f"check_fanout: reading {arguments.design}")
    try:
        netlist = sne_netlist.load(arguments.design)
    except sne_netlist.NetlistError as error:
        sne_netlist.finish(False, f"check_fanout: {error}")

    # Count the sinks of every register output
    results = []
    control = []
    for cell in netlist.cells:
        if not sne_netlist.is_register(cell):
            continue
        name = register_name(cell)
        for pin in sne_netlist.REGISTER_OUTPUTS:
            if pin not in cell.outputs:
                continue
            sinks = count_sinks(netlist, cell.outputs[pin], set())
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in CONTROL_REGISTERS):
                control.append((sinks, name, pin))
            else:
                results.append((sinks, name, pin))
    sne_netlist.log(f"check_fanout: {len(results)} datapath register outputs, {len(control)} control register outputs")
    if not results:
        sne_netlist.finish(False, "check_fanout: no register found")

    # List the largest
    results.sort(key=lambda item: (-item[0], item[1]))
    for sinks, name, pin in results[:arguments.top]:
        sne_netlist.log(f"check_fanout: {sinks:5d} sinks  {name}/{pin}")
    for sinks, name, pin in sorted(control, reverse=True):
        sne_netlist.log(f"check_fanout: {sinks:5d} sinks  {name}/{pin} (control register, not judged)")

    # Judge the worst
    worst, name, pin = results[0]
    over = sum(1 for sinks, _, _ in results if sinks > arguments.limit)
    sne_netlist.finish(over == 0, f"check_fanout: largest fanout {worst} sinks on {name}/{pin}, {over} registers over {arguments.limit}")


if __name__ == "__main__":
    main()
