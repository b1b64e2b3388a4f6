# Bad copies of the ECO's routed database for flow/eco_rerouted.py
"""Write three bad copies of a routed ECO database, each with one fault that
flow/eco_rerouted.py must fail on, run the check on the good database and on
each copy, and fail unless the good one passes and every copy fails:
- trunk: the wire of a clock trunk net (the first clknet_0_* net) is removed;
- port: the wire of the clock port net cfg_clk is removed;
- pins: a load pin of a signal net that the ledger does not name is
  disconnected."""

import argparse
import os
import subprocess
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def check(script, start, routed, ledger, log):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, start, routed,
                                 "--ledger", ledger], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith(("PASS ", "FAIL "))]
    return result.returncode, verdicts[-1] if verdicts else "no verdict"


def main():
    parser = argparse.ArgumentParser(description="show flow/eco_rerouted.py failing on bad copies")
    parser.add_argument("start")
    parser.add_argument("routed")
    parser.add_argument("--ledger", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco_rerouted.py")
    ledger_text = open(arguments.ledger).read()

    copies = {}
    for fault in ("trunk", "port", "pins"):
        database = load(arguments.routed)
        block = database.getChip().getBlock()
        if fault == "trunk":
            net = next(net for net in block.getNets() if net.getName().startswith("clknet_0_") and net.getWire())
            odb.dbWire.destroy(net.getWire())
            what = f"wire of {net.getName()} removed"
        elif fault == "port":
            net = block.findNet("cfg_clk")
            odb.dbWire.destroy(net.getWire())
            what = "wire of cfg_clk removed"
        else:
            net = next(net for net in block.getNets()
                       if net.getSigType() == "SIGNAL" and net.getName() not in ledger_text
                       and len(net.getITerms()) > 3 and not net.getBTerms())
            iterm = next(iterm for iterm in net.getITerms() if iterm.isInputSignal())
            what = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} disconnected from {net.getName()}"
            iterm.disconnect()
        path = os.path.join(arguments.work, f"{fault}.odb")
        odb.write_db(database, path)
        copies[fault] = (path, what)
        print(f"eco_rerouted_faults: {fault}: {what}", flush=True)

    good = True
    status, verdict = check(script, arguments.start, arguments.routed, arguments.ledger,
                            os.path.join(arguments.work, "good.log"))
    print(f"eco_rerouted_faults: good database: exit {status}, {verdict}")
    good &= status == 0 and verdict.startswith("PASS")
    for fault, (path, what) in copies.items():
        status, verdict = check(script, arguments.start, path, arguments.ledger,
                                os.path.join(arguments.work, f"{fault}.log"))
        print(f"eco_rerouted_faults: {fault} ({what}): exit {status}, {verdict[:200]}")
        good &= status != 0 and verdict.startswith("FAIL")
    if not good:
        print("FAIL eco_rerouted_faults: the good database failed or a bad copy passed")
        return 1
    print("PASS eco_rerouted_faults: the good database passes and each of the three bad copies fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
