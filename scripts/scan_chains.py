#!/usr/bin/env python3
# Scan chains of a gate-level netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sne_netlist

CLOCK_PORTS = ("core_clk", "cfg_clk")
SCAN_ENABLE = "scan_en"
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")

failures = []


def log(message):
    print(f"scan_chains: {message}", flush=True)


def fail(message):
    log(f"FAIL  {message}")
    failures.append(message)


def is_scan_flop(cell):
    return sne_netlist.is_register(cell) and cell.master.startswith("SDF")


def inverts(cell):
    return INVERTER_MASTER.match(cell.master) is not None


def flop_output(cell):
    if "QN" in cell.outputs:
        return cell.outputs["QN"], 1
    return cell.outputs.get("Q"), 0


def next_links(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.port_loads.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for load, pin in netlist.loads.get(current, []):
            if sne_netlist.is_buffer(load) and pin == "A":
                step = 1 if inverts(load) else 0
                frontier.extend((output, parity ^ step) for output in load.outputs.values())
            elif pin == "SI" and is_scan_flop(load):
                found.append(("flop", load, parity))
    return found


def source_port(netlist, net, through_gates):
    """Input port behind a net and the inversions on the way."""
    parity = 0
    for _ in range(256):
        for port, port_net in netlist.input_ports.items():
            if port_net == net:
                return port, parity
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, parity
        if sne_netlist.is_buffer(driver) and "A" in driver.inputs:
            parity ^= 1 if inverts(driver) else 0
            net = driver.inputs["A"]
        elif through_gates and driver.master.startswith("ICG") and "CLK" in driver.inputs:
            net = driver.inputs["CLK"]
        else:
            return f"{driver.master} {driver.name}", parity
    return None, parity


def trace(netlist, index):
    """Flops of the chain from scan_in[index] and the port where it ends."""
    port = f"scan_in[{index}]"
    net = netlist.input_ports.get(port)
    if net is None:
        fail(f"{port} is not an input of the netlist")
        return None
    flops = []
    parity = 0
    on_chain = set()
    while True:
        links = next_links(netlist, net)
        where = f"after {flops[-1].name} (flop {len(flops)})" if flops else f"at {port}"
        if not links:
            fail(f"chain {index} is broken {where}: no scan input or scan_out is reached")
            return None
        if len(links) > 1:
            names = [link[1] if link[0] == "port" else f"{link[1].name}/SI" for link in links]
            fail(f"chain {index} forks {where} to {', '.join(names[:4])}")
            return None
        kind, target, step = links[0]
        parity ^= step
        if kind == "port":
            if target != f"scan_out[{index}]":
                fail(f"chain {index} from {port} ends at {target} after {len(flops)} flops")
                return None
            return flops, parity
        if target.name in on_chain:
            fail(f"chain {index} loops back to {target.name}")
            return None
        on_chain.add(target.name)
        flops.append(target)
        net, step = flop_output(target)
        parity ^= step
        if net is None:
            fail(f"chain {index} is broken at {target.name}: its output is unconnected")
            return None


def chain_domain(netlist, index, flops):
    roots = {}
    for flop in flops:
        root, parity = source_port(netlist, flop.inputs.get("CLK"), True)
        if parity:
            fail(f"chain {index}: {flop.name} is clocked on the falling edge of {root}")
        roots.setdefault(root, flop.name)
    if len(roots) != 1 or next(iter(roots)) not in CLOCK_PORTS:
        fail(f"chain {index} is clocked from {', '.join(f'{root} ({name})' for root, name in roots.items())}")
        return "mixed" if len(roots) > 1 else str(next(iter(roots), "none"))
    return next(iter(roots))


def check_enables(netlist, flops):
    wrong = []
    for flop in flops:
        root, parity = source_port(netlist, flop.inputs.get("SE"), False)
        if root != SCAN_ENABLE or parity:
            wrong.append((flop.name, root, parity))
    if wrong:
        name, root, parity = wrong[0]
        fail(f"{len(wrong)} scan flops without scan_en on SE, such as {name} from {'inverted ' if parity else ''}{root}")
    else:
        log("every scan flop has scan_en on SE")


# Faulty copies for the self-test

def instance_span(text, master, name):
    pattern = re.compile(rf"(?m)^\s*{re.escape(master)}\s+(?:\\{re.escape(name)}\s|{re.escape(name)}\s*\()")
    match = pattern.search(text)
    if match is None:
        raise sne_netlist.NetlistError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.start())


def scan_input_span(text, master, name):
    start, end = instance_span(text, master, name)
    match = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if match is None:
        raise sne_netlist.NetlistError(f"no SI connection on {name}")
    return match.start(1), match.end(1)


def write_faults(path, output, faults, chains):
    with open(path) as handle:
        text = handle.read()
    touched = set()

    # Exchange the scan inputs of a flop in the first chain and one in the last
    if "swap" in faults:
        first_index, last_index = 0, len(chains) - 1
        first = chains[first_index][len(chains[first_index]) // 2]
        second = chains[last_index][len(chains[last_index]) // 3]
        first_span = scan_input_span(text, first.master, first.name)
        second_span = scan_input_span(text, second.master, second.name)
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:span[0]] + net + text[span[1]:]
        touched.update((first_index, last_index))
        log(f"fault swap: SI of {first.name} (chain {first_index}) and {second.name} (chain {last_index}) exchanged")

    # Leave one scan input of the second chain open
    if "break" in faults:
        index = 1
        flop = chains[index][len(chains[index]) // 2]
        span = scan_input_span(text, flop.master, flop.name)
        start = text.rindex(".SI(", 0, span[0])
        end = text.index(")", span[1]) + 1
        text = text[:start] + ".SI()" + text[end:]
        touched.add(index)
        log(f"fault break: SI of {flop.name} (chain {index}, flop {len(chains[index]) // 2 + 1}) left open")

    with open(output, "w") as handle:
        handle.write(text)
    log(f"wrote {output}")
    log(f"faulty chains: {' '.join(str(index) for index in sorted(touched))}")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a gate-level netlist")
    parser.add_argument("netlist", help="gate-level Verilog netlist or .odb")
    parser.add_argument("--table", help="write one line a chain: index length parity domain")
    parser.add_argument("--fault", action="append", choices=("swap", "break"), help="fault for a copy of the netlist, repeatable")
    parser.add_argument("--fault-output", help="path of the faulty copy")
    arguments = parser.parse_args()

    # Read the netlist
    log(f"reading {arguments.netlist}")
    try:
        netlist = sne_netlist.load(arguments.netlist)
    except sne_netlist.NetlistError as error:
        fail(str(error))
        print("FAIL scan_chains")
        return 1
    netlist.drivers = {}
    for cell in netlist.cells:
        for net in cell.outputs.values():
            netlist.drivers[net] = cell
    scan = [cell for cell in netlist.cells if is_scan_flop(cell)]
    plain = [cell for cell in netlist.cells if sne_netlist.is_register(cell) and not is_scan_flop(cell)]
    log(f"{len(netlist.cells)} cells, {len(scan)} scan flops, {len(plain)} other flops")
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0].name} ({plain[0].master})")
    check_enables(netlist, scan)

    # Trace every chain
    count = len([port for port in netlist.input_ports if port.startswith("scan_in[")])
    if count == 0 or count != len([port for port in netlist.output_ports if port.startswith("scan_out[")]):
        fail(f"{count} scan_in ports do not pair with the scan_out ports")
    rows = []
    chains = []
    for index in range(count):
        result = trace(netlist, index)
        if result is None:
            continue
        flops, parity = result
        domain = chain_domain(netlist, index, flops)
        rows.append((index, len(flops), parity, domain))
        chains.append(flops)
        log(f"chain {index}: {len(flops)} flops on {domain}, parity {parity}, {flops[0].name if flops else '-'} to {flops[-1].name if flops else '-'}")

    # Check that the chains hold every scan flop once
    stitched = sum(len(flops) for flops in chains)
    if not failures:
        names = {flop.name for flops in chains for flop in flops}
        off_chain = [cell.name for cell in scan if cell.name not in names]
        if off_chain or stitched != len(scan):
            fail(f"{len(off_chain)} scan flops on no chain, such as {off_chain[:2]}")
        else:
            log(f"{stitched} scan flops on {len(chains)} chains, longest {max(row[1] for row in rows)}")

    if arguments.table and len(rows) == count:
        with open(arguments.table, "w") as handle:
            for row in rows:
                handle.write(" ".join(str(item) for item in row) + "\n")
        log(f"wrote {arguments.table}")

    if arguments.fault:
        if not arguments.netlist.endswith(".v") or not arguments.fault_output or len(chains) != count or count < 3:
            fail("a faulty copy needs a Verilog netlist, --fault-output and three traced chains")
        else:
            try:
                write_faults(arguments.netlist, arguments.fault_output, arguments.fault, chains)
            except sne_netlist.NetlistError as error:
                fail(str(error))

    if failures:
        print(f"FAIL scan_chains: {len(failures)} faults")
        return 1
    print(f"PASS scan_chains: {count} chains, {stitched} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
