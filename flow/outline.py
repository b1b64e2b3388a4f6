#!/usr/bin/env python3
# Block outline
import argparse
import math
import re
import sys

ROW = 0.27
SITE = 0.054
MARGIN = 1.08
UTILIZATION = 0.53
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
SRAM_AREA = 16.72 * 42.0
SCAN_WIDTH = {"DFFHQNx1": 1.35 - 1.08, "DFFHQNx2": 1.404 - 1.134, "DFFHQNx3": 1.458 - 1.188}
SCAN_DELTA = {cell: width * ROW for cell, width in SCAN_WIDTH.items()}


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def outline(steps):
    # Keep height on the row grid and width on the site grid: H = 1.08 k, W = 1.35 k
    height = snap(1.08 * steps, ROW)
    width = snap(1.35 * steps, SITE)
    notch_width = snap(NOTCH_WIDTH * width, SITE)
    notch_height = snap(NOTCH_HEIGHT * height, ROW)
    return {
        "width": width,
        "height": height,
        "notch_width": notch_width,
        "notch_height": notch_height,
        "notch_x": round(width - notch_width, 4),
        "notch_y": round(height - notch_height, 4),
        "area": round(width * height - notch_width * notch_height, 1),
    }


def size(stat_path):
    # Read the whole design from the hierarchy summary of the Yosys report
    text = open(stat_path).read()
    text = text[text.index("=== design hierarchy ==="):]
    total = float(re.search(r"Chip area for top module '\\?\S+':\s+([0-9.]+)", text).group(1))
    cell_count = int(re.search(r"^\s+(\d+)\s+\S+\s+natrolite_sne$", text, re.M).group(1))
    macro_count, macro_liberty_area = re.search(r"^\s+(\d+)\s+([0-9.E+-]+)\s+fakeram_256x64$", text, re.M).groups()
    cells = total - float(macro_liberty_area)
    flops = 0
    scan = 0.0
    for cell, delta in SCAN_DELTA.items():
        for count in re.findall(rf"^\s+(\d+)\s+\S+\s+{cell}_ASAP7_75t_[A-Z]+$", text, re.M):
            flops += int(count)
            scan += int(count) * delta
    macro_area = int(macro_count) * SRAM_AREA
    l_area = (cells + scan + macro_area) / UTILIZATION
    box = l_area / (1 - NOTCH_WIDTH * NOTCH_HEIGHT)
    height = math.sqrt(box / 1.25)
    steps = math.ceil(height / 1.08)
    shape = outline(steps)
    return {"cells": cell_count - int(macro_count), "flops": flops, "cell_area": round(cells, 1),
            "scan_area": round(scan, 1), "macro_area": round(macro_area, 1),
            "l_area_needed": round(l_area, 1), "box_area": round(box, 1), "height": round(height, 2),
            "steps": steps, **{"outline_" + key: value for key, value in shape.items()},
            "utilization": round((cells + scan + macro_area) / shape["area"], 4)}


def main():
    parser = argparse.ArgumentParser(description="Outline of the L and its sizing")
    parser.add_argument("what", choices=["die", "core", "notch", "table", "size"])
    parser.add_argument("value", help="outline steps k, or a Yosys stat report for size")
    args = parser.parse_args()
    if args.what == "size":
        for key, value in size(args.value).items():
            print(f"{key} {value}")
        return
    shape = outline(int(args.value))
    if args.what == "die":
        print(f"0 0 {shape['width']} {shape['height']}")
    elif args.what == "core":
        print(f"{MARGIN} {MARGIN} {round(shape['width'] - MARGIN, 4)} {round(shape['height'] - MARGIN, 4)}")
    elif args.what == "notch":
        print(f"{shape['notch_x']} {shape['notch_y']} {shape['width']} {shape['height']}")
    else:
        for key, value in shape.items():
            print(f"{key} {value}")


if __name__ == "__main__":
    sys.exit(main())
