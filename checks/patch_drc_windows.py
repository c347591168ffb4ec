"""Which of the die's DRC windows that hold patch wiring the sign-off run checked.

Sign-off runs the deck on a sample of windows of about 10 um, each streamed
to a window file of its own. The die is cut into ceil(side / 10 um) windows
a side. A window file holds the shapes that touch its window, so its vias
lie inside the window or within a halo of about 0.6 um, and the centre of
their bounding box names the window.

    $PYTHON_EXE checks/patch_drc_windows.py --def FINAL.def --nets patch_nets.txt \
        --drc SIGNOFF_OUT/drc --out REPORT.txt
"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)]  # V1 to V8


def fail(message):
    print(f"patch windows: FAIL {message}")
    sys.exit(1)


def die_and_wires(path, names):
    """Die box and the patch nets' wire rectangles, in DEF units."""
    keys = {name.replace("[", "\\[").replace("]", "\\]") for name in names}
    units = None
    die = None
    wires = []
    found = set()
    widths = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    units = int(match.group(1)) if match else fail(f"{path} has no units")
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    die = tuple(int(v) for v in match.groups()) if match else fail(f"{path} has no rectangular die")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name not in keys:
            continue
        found.add(name)
        for statement in re.findall(r"(?:ROUTED|NEW) (M\d|V\d)([^\n]*)", entry):
            layer, rest = statement
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                if not points:
                    points.append((int(x), int(y)))
                else:
                    last = points[-1]
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = widths.get(layer, 18) // 2
            if len(points) == 1:
                x, y = points[0]
                wires.append((x - half, y - half, x + half, y + half))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                wires.append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    missing = keys - found
    if missing:
        fail(f"{len(missing)} patch nets are not in {path}, for example {sorted(missing)[0]}")
    if not wires:
        fail(f"no wiring of the patch nets in {path}")
    return units, die, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets} lists no nets")
    units, die, wires = die_and_wires(args.def_path, names)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / 10.0)
    rows = math.ceil(height / 10.0)
    step_x = width / columns
    step_y = height / rows

    # Windows of the patch's wiring
    patch = set()
    for x1, y1, x2, y2 in wires:
        for column in range(int(x1 / units / step_x), int(x2 / units / step_x) + 1):
            for row in range(int(y1 / units / step_y), int(y2 / units / step_y) + 1):
                patch.add((column, row))

    # Windows that the run checked
    files = glob.glob(os.path.join(args.drc, "window*.gds"))
    if not files:
        fail(f"no window files in {args.drc}")
    checked = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer, datatype in CUT_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                box += top.bbox_per_layer(index)
        if box.empty():
            fail(f"{path} holds no vias to place it")
        centre = box.to_dtype(layout.dbu).center()
        window = (int(centre.x / step_x), int(centre.y / step_y))
        if not (0 <= window[0] < columns and 0 <= window[1] < rows):
            fail(f"{path} lies outside the die")
        if window in checked:
            fail(f"{path} names window {window} a second time")
        checked.add(window)

    seen = sorted(patch & checked)
    unseen = sorted(patch - checked)
    lines = [
        f"# Windows of {step_x:.3f} x {step_y:.3f} um ({columns} x {rows}) that hold wiring of the {len(names)} patch nets",
        f"patch windows {len(patch)}, checked {len(seen)}, not checked {len(unseen)}; the run checked {len(checked)} windows",
        "window,x_um,y_um,checked",
    ]
    for window in sorted(patch):
        lines.append(f"{window[0]}_{window[1]},{window[0] * step_x:.2f},{window[1] * step_y:.2f},"
                     f"{'yes' if window in checked else 'no'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[1])


if __name__ == "__main__":
    main()
