#!/usr/bin/env python3
"""Spare cluster plan of a routed level, from its DEF.

Clusters are first chosen to bring every logic cell within reach of one,
then the rest of the area budget goes to the units most likely to change.
Each spare gets a legal site near its cluster's centre, in sites that only
fillers hold, and every input is tied low through a tie cell of its
cluster. The plan is written as Tcl for the layout stage.
"""

import argparse
import fnmatch
import math
import sys

import numpy as np


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        kind = "inputs" if pin["direction"] == "INPUT" else "outputs"
                        masters[name][kind].append(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"rows": [], "components": [], "blockages": [], "regions": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                           "count": int(words[7]), "step": int(words[11])})
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "REGIONS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                if "(" not in words:
                    raise SystemExit(f"plan: unplaced component {words[1]}")
                at = words.index("(")
                design["components"].append((words[1], words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "REGIONS":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["regions"].extend(numbers[i:i + 4] for i in range(0, len(numbers) - 3, 4))
            elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
                at = words.index("RECT")
                design["blockages"].append([int(words[at + i]) for i in (2, 3, 6, 7)])
    for key in ("dbu", "die"):
        if key not in design:
            raise SystemExit(f"plan: {path} has no {key}")
    return design


def read_mix(path):
    mix = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                master, count = line.split()
                mix.append((master, int(count)))
    if not mix:
        raise SystemExit(f"plan: no cells in {path}")
    return mix


def diamond_sum(grid, radius):
    """Sum of grid over the Manhattan ball of radius bins around each bin."""
    rows, cols = grid.shape
    padded = np.zeros((rows + 2 * radius, cols + 2 * radius), grid.dtype)
    padded[radius:radius + rows, radius:radius + cols] = grid
    total = np.zeros_like(grid)
    for dy in range(-radius, radius + 1):
        span = radius - abs(dy)
        for dx in range(-span, span + 1):
            total += padded[radius + dy:radius + dy + rows, radius + dx:radius + dx + cols]
    return total


def clear_diamond(grid, row, col, radius, factor):
    rows, cols = grid.shape
    for dy in range(-radius, radius + 1):
        y = row + dy
        if 0 <= y < rows:
            span = radius - abs(dy)
            grid[y, max(0, col - span):min(cols, col + span + 1)] *= factor


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--share", type=float, required=True, help="spare area over standard-cell area, percent")
    parser.add_argument("--reach", type=float, required=True, help="micrometres, Manhattan")
    parser.add_argument("--bin", type=float, required=True, help="micrometres")
    parser.add_argument("--weight", nargs="*", default=[], help="instance name patterns of the favoured units")
    parser.add_argument("--avoid-blockages", type=float, default=None, metavar="MARGIN",
                        help="keep spares this far from placement blockages, micrometres")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    mix = read_mix(args.mix)
    dbu = design["dbu"]
    for master, _ in mix:
        if master not in masters:
            raise SystemExit(f"plan: no LEF for {master}")

    # Site map: true where a spare may go
    rows = sorted(design["rows"], key=lambda row: (row["y"], row["x"]))
    step = rows[0]["step"]
    row_height = round(masters[mix[0][0]]["size"][1] * dbu)
    row_ys = sorted({row["y"] for row in rows})
    row_index = {y: i for i, y in enumerate(row_ys)}
    orient = {}
    origin_x = min(row["x"] for row in rows)
    sites = max((row["x"] - origin_x) // step + row["count"] for row in rows)
    free = np.zeros((len(row_ys), sites), bool)
    for row in rows:
        start = (row["x"] - origin_x) // step
        free[row_index[row["y"]], start:start + row["count"]] = True
        orient[row["y"]] = row["orient"]

    def mark(x0, y0, x1, y1, value):
        first = np.searchsorted(row_ys, y0 - row_height + 1)
        last = np.searchsorted(row_ys, y1, side="left")
        s0 = max(0, (x0 - origin_x) // step)
        s1 = max(0, -(-(x1 - origin_x) // step))
        free[first:last, s0:s1] = value

    logic = []
    favoured = []
    area = {"logic": 0.0, "tie": 0.0}
    for name, master, x, y, _ in design["components"]:
        if master not in masters:
            raise SystemExit(f"plan: no LEF for {master} of {name}")
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if name.startswith("spare_"):
            raise SystemExit(f"plan: {args.def_file} already holds spares ({name})")
        if kind == "CORE SPACER":
            continue
        mark(x, y, x + round(width * dbu), y + round(height * dbu), False)
        if kind.startswith("BLOCK") or kind == "CORE WELLTAP":
            continue
        if kind in ("CORE TIELOW", "CORE TIEHIGH"):
            area["tie"] += width * height
            continue
        area["logic"] += width * height
        centre = (x / dbu + width / 2, y / dbu + height / 2)
        logic.append(centre)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.weight):
            favoured.append(centre)
    if args.avoid_blockages is not None:
        margin = round(args.avoid_blockages * dbu)
        for x0, y0, x1, y1 in design["blockages"]:
            mark(x0 - margin, y0 - margin, x1 + margin, y1 + margin, False)
    standard_area = area["logic"] + area["tie"]

    # No spare may straddle a region's edge, since the legalizer would take
    # it out of both sides
    for x0, y0, x1, y1 in design["regions"]:
        for y in (y0, y1):
            mark(x0, y, x1, y + 1, False)
        for x in (x0, x1):
            mark(x - 1, y0, x + 1, y1, False)

    # Cluster count from the area budget; the spares count in the total
    cluster_cells = [master for master, count in mix for _ in range(count)]
    cluster_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in cluster_cells)
    share = args.share / 100.0
    clusters_wanted = round(share * standard_area / ((1.0 - share) * cluster_area))

    # Bins of logic cells and of free sites
    die_x = design["die"][2] / dbu
    die_y = design["die"][3] / dbu
    columns = int(math.ceil(die_x / args.bin))
    lines = int(math.ceil(die_y / args.bin))
    cells = np.zeros((lines, columns))
    for x, y in logic:
        cells[min(lines - 1, int(y / args.bin)), min(columns - 1, int(x / args.bin))] += 1
    weights = np.zeros((lines, columns))
    for x, y in favoured:
        weights[min(lines - 1, int(y / args.bin)), min(columns - 1, int(x / args.bin))] += 1
    free_area = np.zeros((lines, columns))
    site_area = step / dbu * row_height / dbu
    for index, y in enumerate(row_ys):
        line = min(lines - 1, int((y / dbu + row_height / dbu / 2) / args.bin))
        xs = origin_x / dbu + (np.nonzero(free[index])[0] + 0.5) * step / dbu
        np.add.at(free_area[line], np.minimum(columns - 1, (xs / args.bin).astype(int)), site_area)

    # Candidate centres: bins whose neighbourhood keeps three times a
    # cluster's area free
    room = diamond_sum(free_area, 1)
    candidate = room >= 3.0 * cluster_area

    # Reach first: greedy cover of the bins that hold logic. A bin's cells
    # lie up to a bin from its centre, and a cluster's centre up to two
    # bins from its candidate, so the radius is cut by that much.
    radius = int((args.reach - 3.0 * args.bin) / args.bin)
    if radius < 1:
        raise SystemExit("plan: the reach is too short for the bin size")
    uncovered = cells.copy()
    chosen = []
    while uncovered.sum() > 0:
        gain = diamond_sum(uncovered, radius)
        gain[~candidate] = -1
        best = np.unravel_index(np.lexsort((-room.ravel(), -gain.ravel()))[0], gain.shape)
        if gain[best] <= 0:
            left = int(uncovered.sum())
            raise SystemExit(f"plan: {left} logic cells lie out of reach of every candidate site")
        chosen.append(("reach", best))
        clear_diamond(uncovered, best[0], best[1], radius, 0.0)
    reach_clusters = len(chosen)

    # The rest of the budget near the favoured units, each new cluster
    # discounting the weight around it
    near = max(1, radius // 2)
    remaining = weights.copy()
    blocked = np.zeros(cells.shape, bool)
    for kind, (row, col) in chosen:
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < lines and 0 <= col + dx < columns:
                    blocked[row + dy, col + dx] = True
    while len(chosen) < clusters_wanted and remaining.sum() > 0:
        score = diamond_sum(remaining, near)
        score[~candidate | blocked] = -1
        best = np.unravel_index(np.lexsort((-room.ravel(), -score.ravel()))[0], score.shape)
        if score[best] <= 0:
            break
        chosen.append(("favoured", best))
        clear_diamond(remaining, best[0], best[1], near, 0.25)
        blocked[max(0, best[0] - 2):best[0] + 3, max(0, best[1] - 2):best[1] + 3] = True
    if len(chosen) < clusters_wanted:
        raise SystemExit(f"plan: room for {len(chosen)} clusters, {clusters_wanted} wanted")

    # Sites for every cell, largest first, nearest to the cluster's centre,
    # a site apart from each other and from the start's cells
    order = sorted(chosen, key=lambda item: (item[1][0], item[1][1]))
    cluster_names = [f"c{index:02d}" for index in range(len(order))]
    placed = []
    ties = []
    widths = {m: int(round(masters[m]["size"][0] * dbu / step)) for m in set(cluster_cells)}
    for cluster, (kind, (line, column)) in zip(cluster_names, order):
        centre_x = (column + 0.5) * args.bin
        centre_y = (line + 0.5) * args.bin
        centre_row = int(np.clip(np.searchsorted(row_ys, centre_y * dbu) - 1, 0, len(row_ys) - 1))
        centre_site = int((centre_x * dbu - origin_x) / step)
        counters = {}
        members = []
        for master in sorted(cluster_cells, key=lambda m: (-widths[m], m)):
            width = widths[master]
            best = None
            for offset in range(0, 40):
                for index in sorted({centre_row - offset, centre_row + offset}):
                    if not 0 <= index < len(row_ys):
                        continue
                    window = np.convolve(free[index].astype(int), np.ones(width + 2, int), "valid")
                    starts = np.nonzero(window == width + 2)[0] + 1
                    if not len(starts):
                        continue
                    pick = starts[np.argmin(np.abs(starts + width / 2 - centre_site))]
                    cost = abs(pick + width / 2 - centre_site) * step + offset * row_height
                    if best is None or cost < best[0]:
                        best = (cost, index, int(pick))
                if best is not None and best[0] < (offset + 1) * row_height:
                    break
            if best is None:
                raise SystemExit(f"plan: no site for {master} in cluster {cluster}")
            _, index, start = best
            free[index, start:start + width] = False
            short = master.replace("_ASAP7_75t_", "_").lower()
            counters[short] = counters.get(short, 0) + 1
            name = f"spare_{cluster}_{short}{counters[short] - 1}"
            members.append((name, master, origin_x + start * step, row_ys[index], orient[row_ys[index]]))
        placed.append((cluster, kind, members))

        # Inputs to the cluster's tie cells, nearest first, at most 16 each
        tie_cells = [m for m in members if masters[m[1]]["class"] == "CORE TIELOW"]
        loads = [(m[0], pin, m[2], m[3]) for m in members if m not in tie_cells for pin in masters[m[1]]["inputs"]]
        if len(loads) > 16 * len(tie_cells):
            raise SystemExit(f"plan: {len(loads)} inputs for {len(tie_cells)} tie cells in {cluster}")
        groups = {tie[0]: [] for tie in tie_cells}
        for name, pin, x, y in sorted(loads, key=lambda load: (load[3], load[2], load[0], load[1])):
            open_ties = [tie for tie in tie_cells if len(groups[tie[0]]) < 16]
            tie = min(open_ties, key=lambda t: (abs(t[2] - x) + abs(t[3] - y), t[0]))
            groups[tie[0]].append((name, pin))
        for number, tie in enumerate(tie_cells):
            ties.append((f"spare_{cluster}_tie{number}", tie[0], masters[tie[1]]["outputs"][0], groups[tie[0]]))

    # Planned reach, from the cells' own places
    centres = []
    for cluster, kind, members in placed:
        xs = [m[2] / dbu for m in members] + [m[2] / dbu + masters[m[1]]["size"][0] for m in members]
        ys = [m[3] / dbu for m in members] + [m[3] / dbu + masters[m[1]]["size"][1] for m in members]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    points = np.array(logic)
    worst = 0.0
    for chunk in range(0, len(points), 4096):
        part = points[chunk:chunk + 4096]
        distance = np.min(np.abs(part[:, None, 0] - np.array(centres)[None, :, 0]) +
                          np.abs(part[:, None, 1] - np.array(centres)[None, :, 1]), axis=1)
        worst = max(worst, float(distance.max()))
    if worst > args.reach:
        raise SystemExit(f"plan: planned reach {worst:.1f} um exceeds {args.reach} um")

    spare_area = len(placed) * cluster_area
    with open(args.out, "w") as handle:
        handle.write(f"# Spare plan written by flow/spares/plan.py from {args.def_file}\n")
        handle.write("set spare_clusters {\n")
        for (cluster, kind, members), (x, y) in zip(placed, centres):
            handle.write(f"  {{{cluster} {kind} {x:.3f} {y:.3f}}}\n")
        handle.write("}\nset spare_cells {\n")
        for cluster, kind, members in placed:
            for name, master, x, y, row_orient in members:
                handle.write(f"  {{{name} {master} {cluster} {x} {y} {row_orient}}}\n")
        handle.write("}\nset spare_ties {\n")
        for net, driver, pin, loads in ties:
            handle.write(f"  {{{net} {driver} {pin} {{{' '.join(f'{{{n} {p}}}' for n, p in loads)}}}}}\n")
        handle.write("}\n")

    print(f"plan: standard-cell area {standard_area:.2f} um2 (logic {area['logic']:.2f}, ties {area['tie']:.2f})")
    print(f"plan: cluster of {len(cluster_cells)} cells, {cluster_area:.3f} um2")
    print(f"plan: {len(placed)} clusters ({reach_clusters} for reach, {len(placed) - reach_clusters} near the favoured units), "
          f"{len(placed) * len(cluster_cells)} cells, {spare_area:.2f} um2, "
          f"{100 * spare_area / (standard_area + spare_area):.2f}% of the standard-cell area with them")
    print(f"plan: {len(favoured)} favoured cells, worst planned reach {worst:.1f} um (bound {args.reach} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
