#!/usr/bin/env python3
# Change of clock arrival at the sinks of moved clock nets

import argparse
import os
import sys


def read(path):
    rows = {}
    if not os.path.isfile(path):
        print(f"FAIL compare_clock_arrival: {path} not found")
        sys.exit(1)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                print(f"FAIL compare_clock_arrival: {path} line {number} is not net, sink, corner, arrival")
                sys.exit(1)
            net, sink, corner, value = words
            rows[(net, sink, corner)] = float(value)
    return rows


def main():
    parser = argparse.ArgumentParser(description="worst change of clock arrival at each net's sinks, release 1.1 against the ECO")
    parser.add_argument("release", help="table of scripts/clock_arrival.tcl on release 1.1")
    parser.add_argument("eco", help="the same table on the ECO")
    arguments = parser.parse_args()
    before = read(arguments.release)
    after = read(arguments.eco)
    if not after:
        print("FAIL compare_clock_arrival: the ECO's table is empty")
        return 1
    worst = {}
    new_sinks = set()
    for key, value in sorted(after.items()):
        net, sink, corner = key
        if key not in before:
            new_sinks.add((net, sink))
            continue
        entry = worst.setdefault((net, corner), [0.0, "", 0])
        entry[2] += 1
        change = value - before[key]
        if abs(change) >= abs(entry[0]):
            entry[0] = change
            entry[1] = sink
    print("| clock net | arrival | sinks compared | worst change, ps | at |")
    print("|---|---|---|---|---|")
    for (net, corner), (change, sink, count) in sorted(worst.items()):
        kind = "late at SS" if corner == "SS" else "early at FF"
        print(f"| {net} | {kind} | {count} | {change:+.2f} | {sink} |")
    for net, sink in sorted(new_sinks):
        print(f"new sink of {net}, not in release 1.1: {sink}")
    if not worst:
        print("FAIL compare_clock_arrival: no sink in both tables")
        return 1
    print(f"PASS compare_clock_arrival: {len(worst)} net and corner pairs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
