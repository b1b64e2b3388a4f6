#!/usr/bin/env python3
# DRC windows judged by sign-off

import argparse
import glob
import json
import math
import os
import re
import sys

WINDOW = 10.0
HALO = 0.6
# A window file also carries the odd tap cell from up to a few microns past
# its halo, so a small share of stray shapes is allowed before a window is
# taken as matching no grid cell.
STRAY_SHARE = 0.01
TOLERANCE = 0.002
# Every window file also carries the tap nearest the window's centre, whose
# shapes fit in a square of this size. Over a bank that tap can lie several
# microns out, in more shapes than the stray share allows, so strays that fit
# in one such square are allowed too. A window in the notch holds nothing but
# the notch blockage and its tap, which sits on the notch edge and would place
# it in the filled cell beside the edge, so such a window is taken as empty.
TAP_SPAN = 1.0


class WindowError(Exception):
    pass


def log(message):
    print(f"drc_windows: {message}", flush=True)


def fail(message):
    print(f"FAIL drc_windows: {message}", flush=True)
    return 1


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) == 2:
        return (0.0, 0.0, values[0], values[1])
    if len(values) == 4 and values[2] > values[0] and values[3] > values[1]:
        return tuple(values)
    raise argparse.ArgumentTypeError(f"want W,H or X0,Y0,X1,Y1 in um, got {text}")


def parse_size(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 2 or min(values) <= 0:
        raise argparse.ArgumentTypeError(f"want W,H in um, got {text}")
    return tuple(values)


def window_files(folder):
    if not os.path.isdir(folder):
        raise WindowError(f"{folder} is not a folder")
    files = glob.glob(os.path.join(folder, "window*.gds"))
    numbered = []
    for path in files:
        match = re.fullmatch(r"window(\d+)\.gds", os.path.basename(path))
        if match:
            numbered.append((int(match.group(1)), path))
    if not numbered:
        raise WindowError(f"{folder} holds no window GDS (windowN.gds)")
    return sorted(numbered)


def read_window(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise WindowError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{path} has {len(tops)} top cells, want one")
    top = tops[0]
    outline = top.bbox()

    # Collect shape boxes, leaving out the die outline
    boxes = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box != outline:
                boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    if not boxes:
        raise WindowError(f"{path} holds nothing but the die outline")
    outline_um = (outline.left * layout.dbu, outline.bottom * layout.dbu,
                  outline.right * layout.dbu, outline.top * layout.dbu)
    return outline_um, numpy.array(boxes, dtype=float) * layout.dbu


def grid_of(die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = math.ceil(width / WINDOW - 1e-9)
    rows = math.ceil(height / WINDOW - 1e-9)
    return {"die": die, "columns": columns, "rows": rows,
            "step_x": width / columns, "step_y": height / rows}


def zone(grid, column, row):
    reach = HALO + TOLERANCE
    x0 = grid["die"][0] + column * grid["step_x"] - reach
    y0 = grid["die"][1] + row * grid["step_y"] - reach
    return x0, y0, x0 + grid["step_x"] + 2 * reach, y0 + grid["step_y"] + 2 * reach


def fits_tap(boxes):
    if len(boxes) == 0:
        return True
    span_x = boxes[:, 2].max() - boxes[:, 0].min()
    span_y = boxes[:, 3].max() - boxes[:, 1].min()
    return span_x <= TAP_SPAN and span_y <= TAP_SPAN


def place_window(grid, boxes):
    left, bottom, right, top = boxes.T
    fits = []
    for column in range(grid["columns"]):
        for row in range(grid["rows"]):
            x0, y0, x1, y1 = zone(grid, column, row)
            outside = (right < x0) | (left > x1) | (top < y0) | (bottom > y1)
            stray = int(outside.sum())

            # Test the strays for a lone tap only where the cell holds most shapes, to save time
            lone_tap = stray < len(boxes) / 2 and fits_tap(boxes[outside])
            fits.append((stray, column, row, lone_tap))
    fits.sort()
    limit = STRAY_SHARE * len(boxes)
    matches = [fit[:3] for fit in fits if fit[0] <= limit or fit[3]]
    if len(matches) != 1:
        best = fits[0]
        raise WindowError(f"{len(matches)} grid cells hold it; the nearest, ({best[1]},{best[2]}), "
                          f"leaves {best[0]} of {len(boxes)} shapes beyond its {HALO} um halo")
    return matches[0]


def local_mask(grid, boxes):
    width = boxes[:, 2] - boxes[:, 0]
    height = boxes[:, 3] - boxes[:, 1]
    return (width < grid["step_x"]) & (height < grid["step_y"])


def is_empty(grid, boxes):
    return fits_tap(boxes[local_mask(grid, boxes)])


def tap_place(grid, boxes):
    local = boxes[local_mask(grid, boxes)]
    if len(local) == 0:
        return None
    return tuple(round(float(value), 3) for value in (local[:, 0].min(), local[:, 1].min(), local[:, 2].max(), local[:, 3].max()))


def notch_cells_for(grid, notch, boxes):
    # Keep the notch cells whose zone touches every large shape of the window
    large = boxes[~local_mask(grid, boxes)]
    cells = []
    for column in range(grid["columns"]):
        for row in range(grid["rows"]):
            if not in_notch(grid, notch, column, row):
                continue
            x0, y0, x1, y1 = zone(grid, column, row)
            if ((large[:, 2] >= x0) & (large[:, 0] <= x1) & (large[:, 3] >= y0) & (large[:, 1] <= y1)).all():
                cells.append((column, row))
    return cells


def in_notch(grid, notch, column, row):
    if notch is None:
        return False
    die = grid["die"]
    x0 = die[0] + column * grid["step_x"]
    y0 = die[1] + row * grid["step_y"]
    return x0 >= die[2] - notch[0] - TOLERANCE and y0 >= die[3] - notch[1] - TOLERANCE


def write_map(path, grid, judged, notch):
    with open(path, "w") as stream:
        stream.write("# DRC windows judged (#), not judged (.), in the notch (blank); row 0 at the bottom\n")
        for row in reversed(range(grid["rows"])):
            marks = []
            for column in range(grid["columns"]):
                if (column, row) in judged:
                    marks.append("#")
                elif in_notch(grid, notch, column, row):
                    marks.append(" ")
                else:
                    marks.append(".")
            stream.write(f"{row:3d} {''.join(marks)}\n")


def drawn_count(folder):
    # Read how many windows the check says it ran, when its report is beside the folder
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        notes = json.load(stream).get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser(description="grid cells of the windows that the drc check judged")
    parser.add_argument("folders", nargs="+", help="drc output folders holding windowN.gds")
    parser.add_argument("--die", type=parse_box, help="die box in um, W,H or X0,Y0,X1,Y1 (default: the first window's outline)")
    parser.add_argument("--notch", type=parse_size, help="notch size W,H in um at the upper right, to mark it in the map and place empty windows")
    parser.add_argument("--map", help="write the union as a text map to this file")
    arguments = parser.parse_args()

    grid = None
    union = set()
    empty_draws = []
    empty_taps = set()
    for folder in arguments.folders:
        try:
            files = window_files(folder)
            log(f"reading {len(files)} window files in {folder}")
            numbers = [number for number, _ in files]
            if numbers != list(range(len(files))):
                missing = sorted(set(range(max(numbers) + 1)) - set(numbers))
                raise WindowError(f"{folder} lacks window{missing[0]}.gds of its draw")
            cells = {}
            empty = []
            for number, path in files:
                outline, boxes = read_window(path)

                # Take the die from the first window
                if grid is None:
                    grid = grid_of(arguments.die or outline)
                    log(f"die {grid['die'][2] - grid['die'][0]:.3f} x {grid['die'][3] - grid['die'][1]:.3f} um, "
                        f"{grid['columns']} x {grid['rows']} = {grid['columns'] * grid['rows']} windows "
                        f"of {grid['step_x']:.4f} x {grid['step_y']:.4f} um, halo {HALO} um")
                if max(abs(a - b) for a, b in zip(outline, grid["die"])) > TOLERANCE:
                    raise WindowError(f"{path} has the outline {outline}, not the die {grid['die']}")

                # Set empty windows aside, since their tap alone would place them
                if is_empty(grid, boxes):
                    if arguments.notch:
                        candidates = notch_cells_for(grid, arguments.notch, boxes)
                        if not candidates:
                            raise WindowError(f"{path} holds no layout of its own, and its large shapes "
                                              f"fit no window of the notch")
                        log(f"{path} holds no layout but {len(boxes)} shapes of a tap and the notch, "
                            f"so it is one of {len(candidates)} windows in the notch")
                    else:
                        log(f"{path} holds no layout but {len(boxes)} shapes of a tap and large shapes; "
                            f"give --notch to check that it lies in the notch")
                    empty.append(number)
                    place = tap_place(grid, boxes)
                    if place:
                        empty_taps.add(place)
                    continue

                try:
                    stray, column, row = place_window(grid, boxes)
                except WindowError as error:
                    raise WindowError(f"{path} maps to no grid cell: {error}")
                if (column, row) in cells:
                    raise WindowError(f"{path} and window{cells[(column, row)]}.gds both map to ({column},{row})")
                cells[(column, row)] = number

            # Compare the count with the check's own
            drawn = drawn_count(folder)
            if drawn is None:
                log(f"{folder}: no drc report beside it, so its count of windows is not compared")
            elif drawn != (len(files), grid["columns"] * grid["rows"]):
                raise WindowError(f"{folder} holds {len(files)} of {grid['columns'] * grid['rows']} windows, "
                                  f"but its report says the deck ran on {drawn[0]} of {drawn[1]}")
        except WindowError as error:
            return fail(str(error))

        # Report the folder
        listing = " ".join(f"({column},{row})" for column, row in sorted(cells))
        log(f"{folder}: {len(files)} windows judged, {len(cells)} placed, {len(empty)} empty; "
            f"cells (column,row): {listing}")
        union.update(cells)
        empty_draws.append(len(empty))

    # Report the union
    total = grid["columns"] * grid["rows"]
    if arguments.notch:
        notch_cells = {(column, row) for column in range(grid["columns"]) for row in range(grid["rows"])
                       if in_notch(grid, arguments.notch, column, row)}
        outside = total - len(notch_cells)
        judged_outside = len(union - notch_cells)
        log(f"{len(notch_cells)} of the {total} windows lie wholly in the notch, {outside} outside it")
        log(f"{judged_outside} of the {outside} windows outside the notch judged")
        never = sorted((column, row) for column in range(grid["columns"]) for row in range(grid["rows"])
                       if (column, row) not in union and (column, row) not in notch_cells)
        if never:
            log(f"{len(never)} windows outside the notch never drawn: " + " ".join(f"({column},{row})" for column, row in never))
    # Count different empty windows, since each carries the tap nearest its own centre
    different_empty = max(max(empty_draws), len(empty_taps))
    if sum(empty_draws):
        log(f"{sum(empty_draws)} empty windows in all, with {len(empty_taps)} different taps, "
            f"so at least {different_empty} of them different")
    if arguments.map:
        write_map(arguments.map, grid, union, arguments.notch)
        log(f"map written to {arguments.map}")
    different = len(union) + different_empty
    print(f"PASS drc_windows: at least {different} of {total} windows judged in all, "
          f"{len(union)} placed and {sum(empty_draws)} empty", flush=True)
    return 0


if __name__ == "__main__":
    try:
        import numpy
        import klayout.db as db
    except ImportError as error:
        sys.exit(fail(f"needs numpy and the klayout module: {error}"))
    sys.exit(main())
