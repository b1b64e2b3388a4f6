#!/usr/bin/env python3
# Change of clock arrival at the sinks of moved clock nets

import argparse
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 5:
                print(f"FAIL compare_clock_arrival: {path} line {number} is not net, sink, corner, late, early")
                sys.exit(1)
            net, sink, corner, late, early = words
            rows[(net, sink, corner)] = (float(late), float(early))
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
    for key, (late, early) in sorted(after.items()):
        net, sink, corner = key
        if key not in before:
            new_sinks.add((net, sink))
            continue
        old_late, old_early = before[key]
        entry = worst.setdefault((net, corner), [0.0, 0.0, "", 0])
        entry[3] += 1
        for index, change in enumerate((late - old_late, early - old_early)):
            if abs(change) > abs(entry[index]):
                entry[index] = change
                entry[2] = sink
    print("| clock net | corner | sinks compared | worst change of late arrival, ps | worst change of early arrival, ps |")
    print("|---|---|---|---|---|")
    for (net, corner), (late, early, sink, count) in sorted(worst.items()):
        print(f"| {net} | {'SS' if corner == 'slow' else 'FF'} | {count} | {late:+.2f} | {early:+.2f} |")
    for net, sink in sorted(new_sinks):
        print(f"new sink of {net}, not in release 1.1: {sink}")
    if not worst:
        print("FAIL compare_clock_arrival: no sink in both tables")
        return 1
    print(f"PASS compare_clock_arrival: {len(worst)} net and corner pairs compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
