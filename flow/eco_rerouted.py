# ECO rerouted nets
"""Compare every net's routed shapes between release 1.1's final database and
the ECO's routed one, and list the nets whose shapes changed.

The rule for clock wiring in the ECO route (architecture, "Clock wiring in the
ECO route"): no clock trunk net and no clock port net may be rerouted, and a
clock leaf may move where the router needs room, each such leaf listed with
the shapes that changed. A net whose pins changed must have an ECO reason: it
is named in the ECO's ledger, or every pin that it gained or lost belongs to a
cell that the ledger adds, removes or resizes. The check fails otherwise."""

import argparse
import re
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def shapes(wire):
    """Segments and vias of a wire, independent of its encoding order and rule marks."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            current = tuple(decoder.getPoint()[:2]) if opcode == odb.dbWireDecoder.POINT \
                else tuple(decoder.getPoint_ext()[:2])
            if point is not None and current != point:
                found.add(("segment", layer) + tuple(sorted([point, current])))
            point = current
        elif opcode == odb.dbWireDecoder.VIA:
            found.add(("via", decoder.getVia().getName(), point))
            layer = decoder.getLayer().getName() if decoder.getLayer() else layer
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            found.add(("via", decoder.getTechVia().getName(), point))
            layer = decoder.getLayer().getName() if decoder.getLayer() else layer
        elif opcode == odb.dbWireDecoder.RECT:
            # patch extents are not exposed to Python, so a patch counts by its place
            found.add(("rect", layer, point))
    return found


def pin_names(net):
    names = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    return names | {("PIN", bterm.getName()) for bterm in net.getBTerms()}


def is_clock(net):
    if net.getSigType() == "CLOCK":
        return True
    return any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms())


def clock_kind(net):
    """port, trunk or leaf: a trunk drives a cell that drives a clock net in
    turn (a clock buffer, inverter or gate), a leaf drives none."""
    if net.getBTerms():
        return "port"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() is not None and is_clock(output.getNet()):
                return "trunk"
    return "leaf"


def read_ledger(path):
    """Net names and cell names that the ECO's ledger gives a reason to change."""
    nets = set()
    cells = set()
    with open(path) as handle:
        for line in handle:
            words = [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if len(words) < 3:
                continue
            kind, name = words[1], words[2]
            if kind in ("net", "stripped", "leaf"):
                nets.add(name)
            elif kind in ("added", "removed", "resized", "flop"):
                cells.add(name)
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description="list the nets that an ECO rerouted and judge its clock wiring")
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("--ledger", required=True, help="the ECO's ledger of changed nets and cells")
    arguments = parser.parse_args()

    print(f"eco_rerouted: reading {arguments.start}, {arguments.routed} and {arguments.ledger}", flush=True)
    start = load(arguments.start)
    routed = load(arguments.routed)
    ledger_nets, ledger_cells = read_ledger(arguments.ledger)
    print(f"eco_rerouted: the ledger names {len(ledger_nets)} nets and {len(ledger_cells)} cells")
    if not ledger_nets or not ledger_cells:
        print("FAIL eco_rerouted: the ledger names no net or no cell")
        return 1

    rerouted = []
    new = []
    faults = []
    moved_leaves = []
    routed_names = set()
    for net in routed.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        routed_names.add(net.getName())
        wire = net.getWire()
        now = shapes(wire) if wire else set()
        before_net = start.findNet(net.getName())
        if before_net is None:
            new.append(net.getName())
            continue

        # Pins that changed need a reason in the ledger
        gained_lost = pin_names(net) ^ pin_names(before_net)
        if gained_lost and net.getName() not in ledger_nets and \
                not all(inst in ledger_cells for inst, _ in gained_lost):
            faults.append(f"{net.getName()} changed its pins without an ECO reason: "
                          + " ".join(sorted(f"{inst}/{pin}" for inst, pin in gained_lost))[:300])

        before_wire = before_net.getWire()
        was = shapes(before_wire) if before_wire else set()
        if now == was:
            continue
        rerouted.append(net.getName())
        changed = len(was ^ now)
        print(f"eco_rerouted: {net.getName()} ({net.getSigType()}), {changed} shapes differ, "
              f"pins {'changed' if gained_lost else 'unchanged'}")
        if is_clock(before_net):
            kind = clock_kind(before_net)
            if kind == "leaf":
                moved_leaves.append((net.getName(), changed, len(was), bool(gained_lost)))
            else:
                faults.append(f"clock {kind} net {net.getName()} rerouted ({changed} shapes differ)")
    gone = [net.getName() for net in start.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in routed_names]

    for name, changed, before, gained in moved_leaves:
        print(f"eco_rerouted: clock leaf moved: {name}, {changed} of its shapes differ "
              f"({before} before), pins {'changed by the ECO' if gained else 'unchanged'}")
    print(f"eco_rerouted: {len(new)} new nets routed, {len(gone)} nets removed, {len(rerouted)} nets rerouted, "
          f"{len(moved_leaves)} clock leaves moved")
    print(f"FIGURE eco_new_nets {len(new)}")
    print(f"FIGURE eco_removed_nets {len(gone)}")
    print(f"FIGURE eco_nets_rerouted {len(rerouted)}")
    print(f"FIGURE eco_clock_leaves_moved {len(moved_leaves)}")
    print(f"FIGURE eco_clock_shapes_moved {sum(changed for _, changed, _, _ in moved_leaves)}")
    if faults:
        for fault in faults:
            print(f"eco_rerouted: {fault}")
        print(f"FAIL eco_rerouted: {len(faults)} faults, such as {faults[0]}")
        return 1
    print("PASS eco_rerouted: no clock trunk or clock port net rerouted, and every changed pin has an ECO reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
