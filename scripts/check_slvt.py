#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sne_netlist

LIMIT_PCT = 25.0
FLAVORS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SRAM", "_ASAP7_75t_SRAM"))


def flavor(master):
    for name, suffix in FLAVORS:
        if master.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", help="synthesized netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the design
    sne_netlist.log(f"check_slvt: reading {arguments.design}")
    try:
        netlist = sne_netlist.load(arguments.design)
    except sne_netlist.NetlistError as error:
        sne_netlist.finish(False, f"check_slvt: {error}")

    # Count cells by threshold voltage
    counts = {name: 0 for name, _ in FLAVORS}
    unknown = []
    for cell in netlist.cells:
        if cell.is_macro or sne_netlist.is_physical(cell):
            continue
        name = flavor(cell.master)
        if name is None:
            unknown.append(cell.master)
            continue
        counts[name] += 1
    total = sum(counts.values())
    for name, _ in FLAVORS:
        sne_netlist.log(f"check_slvt: {name:5s} {counts[name]:7d}")
    sne_netlist.log(f"check_slvt: cells {total:7d} (macros and physical-only cells left out)")

    # Judge the share
    if unknown:
        sne_netlist.finish(False, f"check_slvt: {len(unknown)} cells of unknown flavor, such as {sorted(set(unknown))[:3]}")
    if total == 0:
        sne_netlist.finish(False, "check_slvt: no standard cell found")
    share = 100.0 * counts["SLVT"] / total
    sne_netlist.finish(share <= arguments.limit, f"check_slvt: SLVT share {share:.1f}% of {total} cells (limit {arguments.limit:.0f}%)")


if __name__ == "__main__":
    main()
