# ECO rerouted nets
"""Compare every net's routed shapes between release 1.1's final database and
the ECO's routed one, list the nets whose shapes changed, and fail if a clock
net changed that did not gain or lose a pin."""

import argparse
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


def pins(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    return names | {bterm.getName() for bterm in net.getBTerms()}


def main():
    parser = argparse.ArgumentParser(description="list the nets that an ECO rerouted")
    parser.add_argument("start")
    parser.add_argument("routed")
    arguments = parser.parse_args()

    print(f"eco_rerouted: reading {arguments.start} and {arguments.routed}", flush=True)
    start = load(arguments.start)
    routed = load(arguments.routed)
    rerouted = []
    new = []
    clock_faults = []
    for net in routed.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        now = shapes(wire) if wire else set()
        before_net = start.findNet(net.getName())
        if before_net is None:
            new.append(net.getName())
            continue
        before_wire = before_net.getWire()
        was = shapes(before_wire) if before_wire else set()
        if now == was:
            continue
        rerouted.append(net.getName())
        same_pins = pins(net) == pins(before_net)
        print(f"eco_rerouted: {net.getName()} ({net.getSigType()}), "
              f"{len(was ^ now)} shapes differ, pins {'unchanged' if same_pins else 'changed'}")
        if net.getSigType() == "CLOCK" and same_pins:
            clock_faults.append(net.getName())
    print(f"eco_rerouted: {len(new)} new nets routed, {len(rerouted)} nets rerouted")
    print(f"FIGURE eco_new_nets {len(new)}")
    print(f"FIGURE eco_nets_rerouted {len(rerouted)}")
    if clock_faults:
        print(f"FAIL eco_rerouted: clock nets rerouted with the same pins: {' '.join(clock_faults)}")
        return 1
    print("PASS eco_rerouted: no clock net rerouted except those whose pins changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
