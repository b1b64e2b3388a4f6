# Hand-made drc window folders for drc_windows.py

import argparse
import json
import os
import shutil
import sys

import klayout.db as db

FAULTS = {
    "good": "two filled windows, an empty notch window whose tap sits in a filled window's cell, "
            "and a filled window whose tap lies 5 um out",
    "same_cell": "two filled windows of one cell",
    "gap": "window1.gds missing from a draw of four",
    "count": "a report that says the deck ran on five windows",
    "empty_outside": "an empty window whose large shape lies in the lower leg",
}

# Small die of 6 x 5 windows with its notch at the upper right
DIE = (60.0, 48.0)
NOTCH = (24.0, 21.6)
STEP = (10.0, 9.6)
TAP = (0.108, 0.27)


def box(layout, left, bottom, right, top):
    return db.Box(round(left / layout.dbu), round(bottom / layout.dbu), round(right / layout.dbu), round(top / layout.dbu))


def write_window(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("natrolite_sne")
    top.shapes(layout.layer(235, 0)).insert(box(layout, 0, 0, *DIE))
    for (layer, datatype), left, bottom, right, top_edge in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(box(layout, left, bottom, right, top_edge))
    layout.write(path)


def filled(column, row):
    # Spread small cell shapes over the window, corner to corner
    shapes = []
    x0, y0 = column * STEP[0], row * STEP[1]
    for i in range(6):
        for j in range(6):
            left = x0 + 0.2 + i * (STEP[0] - 0.6) / 5
            bottom = y0 + 0.2 + j * (STEP[1] - 0.6) / 5
            shapes.append(((19, 0), left, bottom, left + 0.2, bottom + 0.2))
    return shapes


def tap(x, y):
    return [((layer, 0), x, y, x + TAP[0], y + TAP[1]) for layer in (1, 2, 19)]


def empty(tap_x, tap_y, large):
    return tap(tap_x, tap_y) + [((31, 0), *large)]


def main():
    parser = argparse.ArgumentParser(description="write a drc windows case")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder to write, with the windows in its drc folder")
    arguments = parser.parse_args()
    fault = arguments.fault
    print(f"drc_windows_case: {fault}: {FAULTS[fault]}", flush=True)
    shutil.rmtree(arguments.output, ignore_errors=True)
    folder = os.path.join(arguments.output, "drc")
    os.makedirs(folder)

    # Choose the windows of the draw
    notch_box = (DIE[0] - NOTCH[0], DIE[1] - NOTCH[1], DIE[0], DIE[1])
    tap_x = notch_box[0] - TAP[0]
    windows = [filled(3, 3), filled(1, 1), empty(tap_x, 33.0, notch_box), filled(1, 3) + tap(25.0, 33.0)]
    if fault == "same_cell":
        windows[1] = filled(3, 3)
    elif fault == "empty_outside":
        windows[2] = empty(tap_x, 33.0, (2.0, 2.0, 30.0, 12.0))

    # Write the window files and the report's note
    for number, shapes in enumerate(windows):
        if fault == "gap" and number == 1:
            continue
        write_window(os.path.join(folder, f"window{number}.gds"), shapes)
    drawn = len(windows) + (fault == "count")
    total = round(DIE[0] / STEP[0]) * round(DIE[1] / STEP[1])
    note = f"the deck ran on {drawn} of the die's {total} windows; --seed draws others"
    with open(os.path.join(arguments.output, "report.json"), "w") as stream:
        json.dump({"checks": {"drc": {"status": "pass", "notes": [note]}}}, stream, indent=1)
    print(f"drc_windows_case: wrote {len(os.listdir(folder))} windows to {folder}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
