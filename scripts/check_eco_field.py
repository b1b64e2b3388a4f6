#!/usr/bin/env python3
# New flops and scan chain of the field ECO

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sne_netlist

failures = []


def log(message):
    print(f"check_eco_field: {message}", flush=True)


def fail(message):
    log(f"FAIL  {message}")
    failures.append(message)


def registers(path):
    log(f"reading {path}")
    netlist = sne_netlist.load(path)
    return netlist, {cell.name: cell for cell in netlist.cells if sne_netlist.is_register(cell)}


def chain_lengths(path, table):
    """Chain lengths and domains from scripts/scan_chains.py, or None when it fails."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_chains.py")
    result = subprocess.run([sys.executable, script, path, "--table", table], capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    log(f"scan_chains on {os.path.basename(path)}: {verdict[-1] if verdict else 'no verdict'}")
    if result.returncode != 0 or not os.path.isfile(table):
        for line in result.stdout.splitlines():
            if "FAIL" in line:
                log(f"  {line}")
        return None
    rows = {}
    with open(table) as handle:
        for line in handle:
            index, length, parity, domain = line.split()
            rows[int(index)] = (int(length), domain)
    return rows


def main():
    parser = argparse.ArgumentParser(description="check the new flops and the chain of the field ECO")
    parser.add_argument("netlist", help="netlist written from the ECO's database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--released", required=True, help="synthesis netlist of the released RTL")
    parser.add_argument("--released-layout", required=True, help="final netlist of the release")
    parser.add_argument("--chain", type=int, default=7, help="chain that takes the new flops")
    parser.add_argument("--work", default="build/eco_field_check", help="folder for the chain tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        _, patched = registers(arguments.patched)
        _, released = registers(arguments.released)
        eco_netlist, eco = registers(arguments.netlist)
    except sne_netlist.NetlistError as error:
        fail(str(error))
        print("FAIL check_eco_field")
        return 1

    # Compare the flops with the patched synthesis
    new = sorted(set(patched) - set(released))
    log(f"{len(new)} flops are new in the patched synthesis")
    if not new:
        fail("the patched synthesis has no new flop")
    for name in new:
        cell = eco.get(name)
        if cell is None:
            fail(f"new flop {name} is not in {arguments.netlist}")
        elif not cell.master.startswith("SDFH"):
            fail(f"new flop {name} is a {cell.master}, not a scan flop")
        else:
            log(f"new flop {name} is a {cell.master}")
    extra = sorted(set(eco) - set(patched))
    if extra:
        fail(f"{len(extra)} flops of the ECO are not in the patched synthesis, such as {extra[:3]}")

    # Trace the chains of the release and of the ECO
    before = chain_lengths(arguments.released_layout, os.path.join(arguments.work, "released_chains.txt"))
    after = chain_lengths(arguments.netlist, os.path.join(arguments.work, "eco_chains.txt"))
    if before is None or arguments.chain not in before:
        fail(f"chain {arguments.chain} of the release could not be traced")
    elif after is None or arguments.chain not in after:
        fail(f"chain {arguments.chain} of the ECO could not be traced")
    else:
        expected = before[arguments.chain][0] + len(new)
        length, domain = after[arguments.chain]
        log(f"chain {arguments.chain}: {before[arguments.chain][0]} flops in the release, {length} in the ECO, "
            f"{expected} expected, on {domain}")
        if length != expected:
            fail(f"chain {arguments.chain} holds {length} flops, not {expected}")
        if domain != before[arguments.chain][1]:
            fail(f"chain {arguments.chain} is on {domain}, not {before[arguments.chain][1]}")
        for index, (old, _) in before.items():
            if index != arguments.chain and after.get(index, (None,))[0] != old:
                fail(f"chain {index} changed from {old} flops to {after.get(index, (None,))[0]}")

        # Check that the new flops sit on that chain
        import scan_chains
        eco_netlist.drivers = {}
        for cell in eco_netlist.cells:
            for net in cell.outputs.values():
                eco_netlist.drivers[net] = cell
        traced = scan_chains.trace(eco_netlist, arguments.chain)
        members = {flop.name for flop in traced[0]} if traced else set()
        off = [name for name in new if name not in members]
        if off:
            fail(f"{len(off)} new flops are not on chain {arguments.chain}, such as {off[0]}")
        else:
            log(f"every new flop is on chain {arguments.chain}")

    if failures:
        print(f"FAIL check_eco_field: {len(failures)} faults")
        return 1
    print(f"PASS check_eco_field: {len(new)} new flops on chain {arguments.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
