#!/usr/bin/env python3
"""Covariance lanes unit test: vectors from the reference model, run under Verilator."""

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import natrolite_model as model  # noqa: E402

PAIRS = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))
FRAME = {1: 16, 2: 12}
ENTRY = {1: 2, 2: 3}
LAST_CLOSE_OFFSET = 20
FIRST_BEAT_OFFSET = 3


def clamp16(value):
    return max(-32768, min(32767, value))


def positive_limit(shift):
    """Smallest positive entry that does not fit 16 bits after rounding at this shift."""
    return 32768 if shift == 0 else 32768 * 2 ** shift - 2 ** (shift - 1)


def negative_limit(shift):
    """Largest magnitude of a negative entry that still fits at this shift."""
    return 32768 if shift == 0 else 32768 * 2 ** shift + 2 ** (shift - 1) - 1


# neighborhoods

def lanes_case(label, query, points, timing=None):
    return {"kind": "lanes", "label": label, "query": tuple(query), "points": [tuple(p) for p in points],
            "timing": timing}


def back_to_back_cases(rng):
    """A full query that closes at offset 20 with its last beat, then one with no or one beat."""
    cases = []
    for repeat in range(30):
        query = [rng.randint(-30000, 30000) for _ in range(3)]
        points = [[query[axis] + rng.randint(-2047, 2047) for axis in range(3)] for _ in range(16)]
        cases.append(lanes_case("back-to-back, first", query, points, "late"))
        query = [rng.randint(-30000, 30000) for _ in range(3)]
        points = [[query[axis] + rng.randint(-2047, 2047) for axis in range(3)] for _ in range(repeat % 3)]
        cases.append(lanes_case("back-to-back, second", query, points, "early"))
    return cases


def random_case(rng):
    query = [rng.randint(-32768, 32767) for _ in range(3)]
    radius = rng.choice([30, 400, 2047, 2047, 2200, 3000])
    count = rng.randint(0, 16)
    points = [[clamp16(query[axis] + rng.randint(-radius, radius)) for axis in range(3)] for _ in range(count)]
    return lanes_case("random", query, points)


def planar_case(rng):
    query = [rng.randint(-30000, 30000) for _ in range(3)]
    normal = [rng.gauss(0.0, 1.0) for _ in range(3)]
    length = math.sqrt(sum(value * value for value in normal)) or 1.0
    normal = [value / length for value in normal]
    helper = [1.0, 0.0, 0.0] if abs(normal[0]) < 0.9 else [0.0, 1.0, 0.0]
    first = [normal[1] * helper[2] - normal[2] * helper[1],
             normal[2] * helper[0] - normal[0] * helper[2],
             normal[0] * helper[1] - normal[1] * helper[0]]
    length = math.sqrt(sum(value * value for value in first))
    first = [value / length for value in first]
    second = [normal[1] * first[2] - normal[2] * first[1],
              normal[2] * first[0] - normal[0] * first[2],
              normal[0] * first[1] - normal[1] * first[0]]
    spread = rng.choice([20, 200, 1000, 1400])
    noise = rng.choice([0, 0, 1, 3])
    points = []
    for _ in range(rng.randint(3, 16)):
        u = rng.uniform(-spread, spread)
        v = rng.uniform(-spread, spread)
        points.append([clamp16(round(query[axis] + u * first[axis] + v * second[axis]) + rng.randint(-noise, noise))
                       for axis in range(3)])
    return lanes_case("planar", query, points)


def range_edge_cases(rng):
    cases = []
    choices = [-2048, -2047, 2047, 2048, 0, 5, -5]
    for _ in range(40):
        query = [rng.randint(-30000, 30000) for _ in range(3)]
        points = []
        for _ in range(rng.randint(1, 16)):
            points.append([query[axis] + rng.choice(choices) for axis in range(3)])
        cases.append(lanes_case("range edge", query, points))
    extremes = [-32768, -32767, 32767, 32766]
    for _ in range(40):
        query = [rng.choice(extremes) for _ in range(3)]
        points = []
        for _ in range(rng.randint(1, 16)):
            point = []
            for axis in range(3):
                mode = rng.randint(0, 2)
                if mode == 0:
                    point.append(rng.choice(extremes))
                elif mode == 1:
                    point.append(clamp16(query[axis] + rng.choice([-2048, -2047, 2047, 2048])))
                else:
                    point.append(clamp16(query[axis] + rng.randint(-2047, 2047)))
            points.append(point)
        cases.append(lanes_case("extreme coordinates", query, points))
    return cases


def small_count_cases(rng):
    cases = []
    for kept in range(4):
        for repeat in range(6):
            query = [rng.randint(-30000, 30000) for _ in range(3)]
            points = [[query[axis] + rng.randint(-2047, 2047) for axis in range(3)] for _ in range(kept)]
            if repeat >= 3:
                dropped = rng.randint(1, 16 - kept)
                for _ in range(dropped):
                    point = [query[axis] + rng.randint(-2047, 2047) for axis in range(3)]
                    axis = rng.randint(0, 2)
                    point[axis] = query[axis] + rng.choice([-2048, 2048, -9000])
                    points.insert(rng.randint(0, len(points)), [clamp16(value) for value in point])
            cases.append(lanes_case(f"n = {kept}", query, points))
    return cases


def review_case(rng, axis_order):
    """C = 131,071 on one diagonal entry (x offsets five at -24, three at -19, eight at +23)."""
    query = [rng.randint(-30000, 30000) for _ in range(3)]
    offsets = [-24] * 5 + [-19] * 3 + [23] * 8
    rng.shuffle(offsets)
    points = []
    for value in offsets:
        offset = [0, 0, 0]
        offset[axis_order] = value
        points.append([query[axis] + offset[axis] for axis in range(3)])
    return lanes_case("C = 131,071", query, points)


def boundary_search(rng, target, count):
    """Walk offsets of one axis until n Sxx - Sx^2 is as close to the target as the search gets."""
    spread = max(2, min(2047, int(2 * math.sqrt(target) / count)))
    values = [rng.randint(-spread, spread) for _ in range(count)]
    total = sum(values)
    squares = sum(value * value for value in values)
    best = count * squares - total * total
    for _ in range(6000):
        if best == target:
            break
        index = rng.randrange(count)
        step = rng.choice([-3, -2, -1, 1, 2, 3])
        new = values[index] + step
        if abs(new) > 2047:
            continue
        new_total = total - values[index] + new
        new_squares = squares - values[index] ** 2 + new * new
        entry = count * new_squares - new_total * new_total
        if abs(entry - target) <= abs(best - target):
            values[index] = new
            total, squares, best = new_total, new_squares, entry
    for index in range(count):
        if best == target:
            break
        for new in range(max(-2047, values[index] - 64), min(2047, values[index] + 64) + 1):
            new_total = total - values[index] + new
            entry = count * (squares - values[index] ** 2 + new * new) - new_total * new_total
            if entry == target:
                values[index] = new
                best = entry
                break
    return values, best


def boundary_case(rng, target, axis_main):
    """Neighbors whose diagonal entry on one axis lands on, or next to, a target value."""
    values, best = [], None
    for count in (16, 15, 13, 11, 16, 15):
        values, best = boundary_search(rng, target, count)
        if best == target:
            break
    query = [rng.randint(-30000, 30000) for _ in range(3)]
    points = []
    for value in values:
        offset = [rng.randint(-2, 2) for _ in range(3)]
        offset[axis_main] = value
        points.append([query[axis] + offset[axis] for axis in range(3)])
    return lanes_case("near 32767.5 x 2^s", query, points), best == target


def direct_case(rng, count, offsets, entries):
    """Former totals chosen so that the matrix takes the given entries (n = 1) or lands near them."""
    products = []
    for index, (first, second) in enumerate(PAIRS):
        product = (entries[index] + offsets[first] * offsets[second]) // count
        products.append(max(-(1 << 26), min((1 << 26) - 1, product)))
    return {"kind": "direct", "label": "former direct", "count": count, "offsets": offsets, "products": products}


def direct_cases(rng):
    cases = []
    for shift in range(0, 11):
        for sign in (1, -1):
            limit = positive_limit(shift) if sign > 0 else negative_limit(shift)
            for delta in (-2, -1, 0, 1, 2):
                offsets = [rng.randint(-2000, 2000) for _ in range(3)]
                entries = [rng.randint(-limit // 4, limit // 4) for _ in range(6)]
                entries[rng.randrange(6)] = sign * (limit + delta)
                cases.append(direct_case(rng, 1, offsets, entries))
    for _ in range(200):
        count = rng.randint(1, 16)
        offsets = [rng.randint(-32768, 32767) for _ in range(3)]
        shift = rng.randint(0, 14)
        entries = [rng.randint(-positive_limit(shift), positive_limit(shift)) for _ in range(6)]
        cases.append(direct_case(rng, count, offsets, entries))
    return cases


def build_cases(rng, random_count):
    cases = []
    hits = 0
    targets = 0
    for axis in range(3):
        cases.append(review_case(rng, axis))
    cases += small_count_cases(rng)
    cases += range_edge_cases(rng)
    for shift in range(0, 15):
        limit = positive_limit(shift)
        tie = (2 * rng.randint(16384, 32766) + 1) * 2 ** (shift - 1) if shift > 0 else rng.randint(16384, 32767)
        for target in (limit - 1, limit, limit + 1, tie):
            case, hit = boundary_case(rng, target, rng.randrange(3))
            cases.append(case)
            hits += hit
            targets += 1
    print(f"run_lanes: boundary search hit {hits} of {targets} targets exactly", flush=True)
    for _ in range(random_count):
        cases.append(random_case(rng) if rng.random() < 0.5 else planar_case(rng))
    cases += direct_cases(rng)
    body = cases[:3]
    rest = cases[3:]
    rng.shuffle(rest)
    pairs = back_to_back_cases(rng)
    for pair in range(0, len(pairs), 2):
        position = rng.randrange(len(rest))
        rest[position:position] = pairs[pair:pair + 2]
    return body + rest


# expected results

def expected_entry(case):
    if case["kind"] == "lanes":
        count, _, matrix = model.covariance(case["query"], case["points"])
    else:
        count = case["count"]
        offsets = case["offsets"]
        products = case["products"]
        matrix = [count * products[index] - offsets[first] * offsets[second]
                  for index, (first, second) in enumerate(PAIRS)]
    _, scaled = model.scale(matrix)
    word = 0
    for index, value in enumerate(scaled):
        word |= (value & 0xFFFF) << (16 * index)
    return int(count < 3), word


# schedule

class Schedule:
    def __init__(self, lanes, rng):
        self.lanes = lanes
        self.rng = rng
        self.frame = FRAME[lanes]
        self.entry_offset = ENTRY[lanes] * self.frame
        self.cycles = {}
        self.expected = []
        self.cursor = 0
        self.frame_start = 4
        self.sequence = 0
        for cycle in range(3):
            self.line(cycle)["reset"] = 1

    def line(self, cycle):
        if cycle not in self.cycles:
            self.cycles[cycle] = {"reset": 0, "valid": 0, "points": [None, None], "query": None, "close": 0,
                                  "seq": 0, "entry": 0, "direct": 0, "count": 0, "offsets": 0, "products": 0}
        return self.cycles[cycle]

    def beat_cycles(self, start, count, start_latest):
        """Lane masks for the beats of one query, or None when they do not fit before offset 20."""
        rng = self.rng
        start = rng.randint(start, max(start, start_latest))
        if self.lanes == 1:
            return start, [1] * count
        masks = []
        remaining = count
        while remaining > 0:
            pick = rng.random()
            if pick < 0.1:
                masks.append(0)
            elif pick < 0.25 or remaining == 1:
                masks.append(rng.choice([1, 2]))
                remaining -= 1
            else:
                masks.append(3)
                remaining -= 2
        return start, masks

    def add(self, case):
        rng = self.rng
        a = self.frame_start
        seq = self.sequence & 0xF
        two_frame = False

        if case["kind"] == "direct":
            a += self.frame
            line = self.line(a + FIRST_BEAT_OFFSET)
            line.update(direct=1, seq=seq, count=case["count"])
            line["offsets"] = sum((value & 0xFFFF) << (16 * axis) for axis, value in enumerate(case["offsets"]))
            line["products"] = sum((value & ((1 << 27) - 1)) << (27 * index)
                                   for index, value in enumerate(case["products"]))
            self.cursor = a + FIRST_BEAT_OFFSET + 1
        else:
            points = case["points"]
            earliest = max(a + FIRST_BEAT_OFFSET, self.cursor)
            last_close = a + LAST_CLOSE_OFFSET
            if self.lanes == 2 and rng.random() < 0.15:
                two_frame = True
            timing = case.get("timing")
            if timing or earliest + len(points) - 1 > last_close:
                two_frame = False
            for attempt in range(21):
                if timing == "late":
                    masks = [1] * len(points) if self.lanes == 1 else [3] * (len(points) // 2) + [1] * (len(points) % 2)
                    start = last_close - len(masks) + 1
                elif timing == "early":
                    masks = [1] * len(points)
                    start = earliest
                elif self.lanes == 1 or two_frame:
                    latest = last_close - len(points) + 1
                    start, masks = self.beat_cycles(earliest, len(points), latest if rng.random() < 0.5 else earliest)
                    if two_frame:
                        masks = [rng.choice([1, 2]) for _ in points]
                elif attempt < 20:
                    start, masks = self.beat_cycles(earliest, len(points), earliest + rng.randint(0, 4))
                else:
                    start, masks = earliest, [3] * (len(points) // 2) + [1] * (len(points) % 2)
                if start + len(masks) - 1 <= last_close:
                    break
            else:
                raise RuntimeError("beats do not fit before the last close offset")
            index = 0
            for step, mask in enumerate(masks):
                line = self.line(start + step)
                line["valid"] = mask
                line["query"] = case["query"]
                for lane in range(2):
                    if mask >> lane & 1:
                        line["points"][lane] = points[index]
                        index += 1
            last_beat = start + len(masks) - 1 if masks else start
            close = last_beat
            if rng.random() < 0.3 and not timing:
                close = rng.randint(last_beat, max(last_beat, min(last_close, last_beat + 3)))
            line = self.line(close)
            line.update(close=1, seq=seq, query=case["query"])
            self.cursor = close + 1

        degenerate, word = expected_entry(case)
        entry_cycle = a + self.entry_offset - 1
        self.line(entry_cycle)["entry"] = 1
        self.expected.append((entry_cycle, seq, degenerate, word, case["label"]))
        self.sequence += 1
        self.frame_start = a + self.frame * (2 if two_frame else 1)
        if rng.random() < 0.05 and case.get("timing") != "late":
            self.frame_start += self.frame

    def reset(self, length=2):
        """Reset in mid-traffic. Queries in flight are dropped and never enter the engine."""
        at = self.frame_start - self.rng.randint(1, self.frame)
        for cycle in [cycle for cycle in self.cycles if cycle >= at]:
            del self.cycles[cycle]
        self.expected = [item for item in self.expected if item[0] < at]
        for cycle in range(at, at + length):
            self.line(cycle)["reset"] = 1
        self.frame_start = at + length
        self.cursor = at + length

    def write(self, path):
        rng = self.rng
        last = max(self.cycles) + 4
        with open(path, "w") as handle:
            for cycle in range(last + 1):
                line = self.cycles.get(cycle) or self.line(cycle)
                fields = [line["reset"], line["valid"]]
                for lane in range(2):
                    point = line["points"][lane] or [rng.randint(-32768, 32767) for _ in range(3)]
                    fields.append(model.pack_point(*point))
                query = line["query"] or [rng.randint(-32768, 32767) for _ in range(3)]
                fields.append(model.pack_point(*query))
                fields += [line["close"], line["seq"], line["entry"], line["direct"], line["count"],
                           line["offsets"], line["products"]]
                handle.write(" ".join(f"{value:x}" for value in fields) + "\n")
        return last + 1


# build and run

def run(command, **kwargs):
    print("run_lanes: " + " ".join(command), flush=True)
    return subprocess.run(command, check=True, **kwargs)


def build(lanes, work, rtl, clock_gate, jobs):
    directory = os.path.join(work, f"obj_lanes{lanes}")
    sources = [os.path.join(rtl, name) for name in
               ("sne_fanout_copies.sv", "sne_partial_products.sv", "sne_operand_gate.sv",
                "sne_cov_lane.sv", "sne_matrix_former.sv", "sne_holding_buffer.sv")]
    sources += [clock_gate, os.path.join(ROOT, "tests", "unit", "lanes", "icg_model.sv"),
                os.path.join(ROOT, "tests", "unit", "lanes", "tb_lanes.sv")]
    run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-DECLFILENAME",
         "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", f"-GLANES={lanes}", "--top-module", "tb_lanes",
         "--build-jobs", str(jobs), "-Mdir", directory, "-o", "tb_lanes"] + sources,
        stdout=subprocess.DEVNULL)
    return os.path.join(directory, "tb_lanes")


def check(lanes, expected, results_path):
    with open(results_path) as handle:
        results = [line.split() for line in handle if line.strip()]
    failures = 0
    if len(results) != len(expected):
        print(f"run_lanes: LANES={lanes} expected {len(expected)} entries, got {len(results)}")
        failures += 1
    for number, (item, result) in enumerate(zip(expected, results)):
        _, seq, degenerate, word, label = item
        valid, got_seq, got_degenerate, got_word = int(result[0]), int(result[1]), int(result[2]), int(result[3], 16)
        if (valid, got_seq, got_degenerate, got_word) != (1, seq, degenerate, word):
            failures += 1
            if failures <= 10:
                print(f"run_lanes: LANES={lanes} entry {number} ({label}): expected seq {seq} degenerate "
                      f"{degenerate} matrix {word:024x}, got valid {valid} seq {got_seq} degenerate "
                      f"{got_degenerate} matrix {got_word:024x}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, choices=(1, 2), action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=3000, help="random and planar neighborhoods")
    parser.add_argument("--resets", type=int, default=3, help="resets in mid-traffic")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "lanes"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--clock-gate", default=os.path.join(ROOT, "rtl", "sne_clock_gate.sv"))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not os.path.exists(args.clock_gate):
        print(f"run_lanes: FAIL, clock gate wrapper {args.clock_gate} not found")
        return 1
    os.makedirs(args.work, exist_ok=True)
    total_failures = 0
    for lanes in args.lanes or [1, 2]:
        rng = random.Random(args.seed * 10 + lanes)
        cases = build_cases(rng, args.random)
        schedule = Schedule(lanes, rng)
        reset_points = set(rng.sample(range(10, len(cases)), args.resets)) if args.resets else set()
        for number, case in enumerate(cases):
            schedule.add(case)
            if number in reset_points:
                schedule.reset()
        stimulus = os.path.join(args.work, f"stimulus_lanes{lanes}.txt")
        results = os.path.join(args.work, f"results_lanes{lanes}.txt")
        cycles = schedule.write(stimulus)
        print(f"run_lanes: LANES={lanes}, {len(cases)} queries, {len(schedule.expected)} entries expected, "
              f"{cycles} cycles", flush=True)
        binary = build(lanes, args.work, args.rtl, args.clock_gate, args.jobs)
        command = [binary, f"+stimulus={stimulus}", f"+results={results}", "+verilator+rand+reset+2",
                   f"+verilator+seed+{args.seed}"]
        print("run_lanes: " + " ".join(command), flush=True)
        simulation = subprocess.run(command)
        failures = check(lanes, schedule.expected, results)
        if simulation.returncode != 0:
            print(f"run_lanes: LANES={lanes} simulation stopped with exit code {simulation.returncode}")
            failures += 1
        print(f"run_lanes: LANES={lanes} {'PASS' if failures == 0 else 'FAIL'}, "
              f"{len(schedule.expected) - failures} of {len(schedule.expected)} entries bit-exact", flush=True)
        total_failures += failures
    print("run_lanes: PASS" if total_failures == 0 else "run_lanes: FAIL")
    return 0 if total_failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
