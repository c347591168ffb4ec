# Mask list of a metal-only ECO, layer by layer against the layout it starts from

import argparse
import hashlib
import os
import re
import resource
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

PREFIX = "mask list:"
SHAPE_EVENTS = ("box", "polygon", "path", "text", "edge", "edge_pair")


class CheckError(Exception):
    pass


def say(message):
    print(f"{PREFIX} {message}", flush=True)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# Layer names of the kit

def read_layer_properties(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the layer properties {path}: {error}")
    for node in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", node.findtext("source") or "")
        if not source:
            continue
        # Names such as "19 / 0 M1 drawing" lose their numbers
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)


# The DEF reader numbers the layers that it makes up itself (placement
# blockages and regions) from the technology LEF, so we read a small DEF
# the way the stream reads the design and take the numbers it gives.
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mask_list_probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
REGIONS 1 ;
    - probe_region ( 0 0 ) ( 8000 8000 ) ;
END REGIONS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 12000 12000 ) ( 16000 16000 ) ;
END BLOCKAGES
END DESIGN
"""


def kit_layer_names(technology_file, lefs):
    for path in [technology_file] + lefs:
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}: no such file")
    technology = db.Technology()
    try:
        technology.load(technology_file)
    except RuntimeError as error:
        raise CheckError(f"cannot read the technology {technology_file}: {error}")
    names = {}

    properties = technology.layer_properties_file
    if not properties:
        raise CheckError(f"{technology_file} names no layer properties file")
    if not os.path.isabs(properties):
        properties = os.path.join(os.path.dirname(os.path.abspath(technology_file)), properties)
    read_layer_properties(properties, names)

    options = technology.load_layout_options
    config = options.lefdef_config
    for line in config.layer_map.to_string().splitlines():
        entry = re.fullmatch(r"\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*", line)
        if entry:
            names.setdefault((int(entry.group(2)), int(entry.group(3))), entry.group(1))

    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as folder:
        probe = os.path.join(folder, "probe.def")
        with open(probe, "w") as handle:
            handle.write(PROBE_DEF)
        layout = db.Layout()
        try:
            layout.read(probe, options)
        except RuntimeError as error:
            raise CheckError(f"cannot read a DEF with the technology {technology_file}: {error}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names.setdefault((info.layer, info.datatype), info.name)
    return names


def base_name(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0]


# Layouts

def read_gds(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read the {what} {path}: no such file")
    # Net and instance names are properties, which never reach a mask
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read the {what} {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"the {what} {path} has {len(tops)} top cells: " + " ".join(c.name for c in tops))
    return layout


def layer_keys(layout):
    return {(layout.get_info(i).layer, layout.get_info(i).datatype) for i in layout.layer_indexes()}


def add_layers(layout, keys):
    present = layer_keys(layout)
    for key in sorted(keys - present):
        layout.insert_layer(db.LayerInfo(*key))


class Hierarchy:
    def __init__(self, layout):
        self.layout = layout
        self.children = {}
        self.flat = {}
        layers = [(i, (layout.get_info(i).layer, layout.get_info(i).datatype)) for i in layout.layer_indexes()]
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            children = Counter()
            for instance in cell.each_inst():
                children[instance.cell_index] += instance.size()
            flat = Counter()
            for layer, key in layers:
                count = cell.shapes(layer).size()
                if count:
                    flat[key] += count
            for child, count in children.items():
                for key, shapes in self.flat[child].items():
                    flat[key] += count * shapes
            self.children[index] = children
            self.flat[index] = flat

    def placements(self, root):
        counts = Counter({root: 1})
        for index in self.layout.each_cell_top_down():
            if counts[index]:
                for child, count in self.children[index].items():
                    counts[child] += counts[index] * count
        return counts


# Differences of two cell trees

# Given a halo, every differing shape or placement also leaves its box,
# grown by the halo, in the coordinates of the cell where it differs.
class Difference:
    def __init__(self, base, eco, base_root, eco_root, halo=None):
        self.base, self.eco = base, eco
        self.shapes = Counter()
        self.placements = Counter()
        self.windows = {}
        self.unknown = []
        layouts = {"removed": base, "added": eco}
        numbers = {side: {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}
                   for side, layout in layouts.items()}
        extents = {}
        cell = {}
        layer = {}
        comparison = db.LayoutDiff()

        def begin_cell(cell_a, cell_b):
            cell["name"] = (cell_a or cell_b).name
            cell["removed"], cell["added"] = (item.cell_index() if item else None for item in (cell_a, cell_b))

        def begin_layer(info, index_a, index_b):
            layer["key"] = (info.layer, info.datatype)

        def window(side, key):
            entry = (side, cell[side], key)
            if entry not in self.windows:
                self.windows[entry] = db.Region()
            return self.windows[entry]

        def child_extents(side, index):
            if (side, index) not in extents:
                child = layouts[side].cell(index)
                boxes = [(key, child.bbox(number)) for key, number in numbers[side].items()]
                extents[(side, index)] = [(key, box) for key, box in boxes if not box.empty()]
            return extents[(side, index)]

        def shape(side):
            def count(item, property_id):
                self.shapes[(cell["name"], layer["key"], side)] += 1
                if halo is not None:
                    window(side, layer["key"]).insert(item.bbox().enlarged(halo, halo))
            return count

        def placement(side):
            layout = layouts[side]

            def count(array, property_id):
                child = layout.cell(array.cell_index).name
                self.placements[(cell["name"], child, side)] += array.size()
                if halo is None:
                    return
                for key, box in child_extents(side, array.cell_index):
                    region = window(side, key)
                    for trans in array.each_cplx_trans():
                        region.insert(box.transformed(trans).enlarged(halo, halo))
            return count

        comparison.on_begin_cell = begin_cell
        comparison.on_begin_layer = begin_layer
        for kind in SHAPE_EVENTS:
            setattr(comparison, f"on_{kind}_in_a_only", shape("removed"))
            setattr(comparison, f"on_{kind}_in_b_only", shape("added"))
        comparison.on_instance_in_a_only = placement("removed")
        comparison.on_instance_in_b_only = placement("added")
        comparison.on_dbu_differs = lambda dbu_a, dbu_b: self.unknown.append(f"database units differ: {dbu_a} and {dbu_b}")

        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
                 | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)
        self.equal = comparison.compare(base_root, eco_root, flags, 0)
        if not self.equal and not (self.shapes or self.placements or self.unknown):
            self.unknown.append("the layouts differ in something that the comparison does not name")


def layer_changes(difference, base_tree, eco_tree, base_root, eco_root):
    trees = {"removed": base_tree, "added": eco_tree}
    layouts = {"removed": difference.base, "added": difference.eco}
    placed = {"removed": base_tree.placements(base_root), "added": eco_tree.placements(eco_root)}
    counts = {"removed": Counter(), "added": Counter()}
    causes = defaultdict(Counter)
    empty = Counter()

    def times(side, name):
        cell = layouts[side].cell(name)
        return placed[side][cell.cell_index()] if cell else 0

    for (name, key, side), count in difference.shapes.items():
        copies = times(side, name)
        if copies:
            counts[side][key] += count * copies
            causes[key][(name, "shape", side)] += count

    for (parent, child, side), count in difference.placements.items():
        copies = times(side, parent)
        if not copies:
            continue
        child_flat = trees[side].flat[layouts[side].cell(child).cell_index()]
        if not child_flat:
            empty[(parent, child, side)] += count
        for key, shapes in child_flat.items():
            counts[side][key] += count * copies * shapes
            causes[key][(parent, child, side)] += count
    return counts, causes, empty


# Merged geometry where the trees differ

def paths_to_top(layout, index, root, memo):
    if index == root:
        return [db.ICplxTrans()]
    if index not in memo:
        found = []
        for parent in layout.cell(index).each_parent_inst():
            above = paths_to_top(layout, parent.parent_cell_index(), root, memo)
            for trans in parent.child_inst().cell_inst.each_cplx_trans():
                found += [outer * trans for outer in above]
        memo[index] = found
    return memo[index]


def top_windows(difference, trees, roots, clip, limit):
    layouts = {"removed": difference.base, "added": difference.eco}
    placed = {side: trees[side].placements(roots[side]) for side in layouts}
    memo = {side: {} for side in layouts}
    windows = defaultdict(db.Region)
    whole = set()
    for (side, index, key), region in difference.windows.items():
        copies = placed[side][index]
        if not copies:
            continue
        # A cell placed this often (a via or a kit cell whose own shapes
        # differ) is compared over the whole die, which is slower but
        # keeps the box list bounded.
        if copies > limit:
            whole.add(key)
            windows[key].insert(clip)
            continue
        for trans in paths_to_top(layouts[side], index, roots[side], memo[side]):
            windows[key].insert(region.transformed(trans))
    return {key: (region & db.Region(clip)).merged() for key, region in windows.items()}, whole


def flatten(layout, top, layer, area):
    return db.Region(db.RecursiveShapeIterator(layout, top, layer, area, True)) & area


def mask_xor(base, eco, base_top, eco_top, key, windows, tile):
    base_layer, eco_layer = base.layer(*key), eco.layer(*key)
    buckets = defaultdict(list)
    for polygon in windows.each():
        box = polygon.bbox()
        for column in range(box.left // tile, (box.right - 1) // tile + 1):
            for row in range(box.bottom // tile, (box.top - 1) // tile + 1):
                buckets[(column, row)].append(polygon)

    xor = db.Region()
    drawn = False
    for (column, row), polygons in sorted(buckets.items()):
        square = db.Box(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
        area = db.Region(polygons) & db.Region(square)
        if area.is_empty():
            continue
        before = flatten(base, base_top, base_layer, area)
        after = flatten(eco, eco_top, eco_layer, area)
        drawn = drawn or not (before.is_empty() and after.is_empty())
        xor += before ^ after
    xor.merge()
    hit = windows.overlapping(xor).count() if not xor.is_empty() else 0
    return xor.area() * base.dbu ** 2, hit, windows.count(), drawn


def square_microns(area):
    return f"{area:.8f}".rstrip("0").rstrip(".")


def describe(causes, limit=4):
    grouped = defaultdict(Counter)
    for (cell, what, side), count in causes.items():
        grouped[(cell, what)][side] += count
    parts = []
    for (cell, what), sides in sorted(grouped.items(), key=lambda item: (-sum(item[1].values()), item[0])):
        counted = ", ".join(f"{sides[side]} {side}" for side in ("added", "removed") if sides[side])
        if what == "shape":
            parts.append(f"{cell}: shapes {counted}")
        else:
            parts.append(f"{cell}: placements of {what} {counted}")
    more = len(parts) - limit
    return "; ".join(parts[:limit]) + (f"; and {more} more" if more > 0 else "")


MASK_EQUAL = "unchanged (shapes differ, mask equal)"


def layer_status(key, name, allowed, counts, masks):
    if not (counts["added"][key] or counts["removed"][key]):
        return "unchanged"
    if masks is not None and masks[key][0] == 0:
        return MASK_EQUAL
    return "changed" if base_name(name) in allowed else "changed, frozen"


def layer_table(title, keys, names, allowed, base_counts, eco_counts, counts, masks=None):
    widths = [8, 18, 13, 13, 10, 10] + ([12, 13] if masks is not None else []) + [37]
    header = ["layer", "name", "base shapes", "ECO shapes", "added", "removed"]
    header += ["XOR um2", "boxes"] if masks is not None else []
    rule = " ".join("=" * width for width in widths)

    def row(cells):
        text = [f"{cells[0]:<{widths[0]}}", f"{cells[1]:<{widths[1]}}"]
        text += [f"{cell:>{width}}" for cell, width in zip(cells[2:-1], widths[2:-1])]
        return " ".join(text + [cells[-1]])

    lines = [title, "", rule, row(header + ["status"]), rule]
    for key in sorted(keys):
        name = names.get(key, "(no name)")
        added, removed = counts["added"][key], counts["removed"][key]
        cells = [layer_text(key), name, f"{base_counts[key]:,}", f"{eco_counts[key]:,}", f"{added:,}", f"{removed:,}"]
        if masks is not None:
            if key in masks:
                area, hit, total, drawn = masks[key]
                cells += [square_microns(area), f"{hit:,}/{total:,}"]
            else:
                cells += ["-", "-"]
        lines.append(row(cells + [layer_status(key, name, allowed, counts, masks)]))
    lines += [rule, ""]
    return lines


def stream_source(log, matcher, kit_gds):
    if not os.path.isfile(log):
        raise CheckError(f"cannot read the stream log {log}: no such file")
    with open(log) as handle:
        merged = re.findall(r"^stream: merged (\S+)$", handle.read(), re.MULTILINE)
    if not merged:
        raise CheckError(f"the stream log {log} names no merged GDS")
    kit = {os.path.realpath(path) for path in kit_gds}
    blocks = [path for path in merged if os.path.realpath(path) not in kit]
    if len(blocks) != 1:
        raise CheckError(f"the stream log {log} merges {len(blocks)} GDS besides the cells of the kit: {' '.join(blocks)}")
    if not os.path.isfile(blocks[0]):
        raise CheckError(f"the stream took {blocks[0]}, which no longer exists")

    def digest(path):
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 24), b""):
                sha.update(chunk)
        return sha.hexdigest()
    if digest(blocks[0]) != digest(matcher):
        return f"the stream of the ECO top took {blocks[0]}, which differs from the matcher GDS {matcher}"
    say(f"the stream of the ECO top took {blocks[0]}, byte-equal to {matcher}")
    return None




def compare(arguments):
    start = time.time()
    problems = []
    report = []
    allowed = set(arguments.may_change)

    names = kit_layer_names(arguments.tech, arguments.lef)
    known = {base_name(name) for name in names.values()}
    unknown = sorted(allowed - known)
    if unknown:
        raise CheckError(f"allowed layer {' '.join(unknown)} is not a layer of the layer map of the kit")

    say(f"base {arguments.base}")
    say(f"ECO  {arguments.eco}")
    say(f"matcher {arguments.matcher} as cell {arguments.matcher_cell}")
    for path, what in ((arguments.base, "base GDS"), (arguments.eco, "ECO GDS"), (arguments.matcher, "matcher GDS")):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read the {what} {path}: no such file")

    stream_problem = stream_source(arguments.stream_log, arguments.matcher, arguments.kit_gds)
    if stream_problem:
        problems.append(stream_problem)

    # Whole top against the base
    base = read_gds(arguments.base, "base GDS")
    eco = read_gds(arguments.eco, "ECO GDS")
    say(f"read both tops in {time.time() - start:.0f} s")
    if base.dbu != eco.dbu:
        raise CheckError(f"the database units differ: {base.dbu} in the base and {eco.dbu} in the ECO")
    base_top, eco_top = base.top_cell(), eco.top_cell()
    if base_top.name != eco_top.name:
        problems.append(f"the top cells differ: {base_top.name} and {eco_top.name}")
    keys = layer_keys(base) | layer_keys(eco)
    add_layers(base, keys)
    add_layers(eco, keys)
    base_tree, eco_tree = Hierarchy(base), Hierarchy(eco)
    halo = round(arguments.halo / base.dbu)
    difference = Difference(base, eco, base_top, eco_top, halo)
    problems += difference.unknown
    counts, causes, empty = layer_changes(difference, base_tree, eco_tree, base_top.cell_index(), eco_top.cell_index())
    say(f"compared the cell trees in {time.time() - start:.0f} s")

    # Each layer that differs is decided on its merged geometry
    differing = [key for key in sorted(keys) if counts["added"][key] or counts["removed"][key]]
    clip = base_top.bbox() + eco_top.bbox()
    windows, whole = top_windows(difference, {"removed": base_tree, "added": eco_tree},
                                 {"removed": base_top.cell_index(), "added": eco_top.cell_index()},
                                 clip, arguments.placement_limit)
    masks = {}
    tile = round(arguments.tile / base.dbu)
    for key in differing:
        if key not in windows or windows[key].is_empty():
            raise CheckError(f"{layer_text(key)} differs cell by cell, but no box of a difference lies on it")
        begin = time.time()
        masks[key] = mask_xor(base, eco, base_top, eco_top, key, windows[key], tile)
        area, hit, total, drawn = masks[key]
        say(f"{layer_text(key)}: XOR {square_microns(area)} um2 in {hit:,} of {total:,} boxes, {time.time() - begin:.0f} s")
    if whole:
        say("compared over the whole die: " + " ".join(layer_text(key) for key in sorted(whole)))
    say(f"compared the masks of {len(differing)} layers in {time.time() - start:.0f} s")

    for key in sorted(keys):
        if key not in names:
            problems.append(f"layer {layer_text(key)} has no name in the layer map of the kit")
    for key in differing:
        name = names.get(key, "(no name)")
        area, hit, total, drawn = masks[key]
        if area and base_name(name) not in allowed:
            problems.append(f"{layer_text(key)} {name} changed and is not in the allowed set, "
                            f"XOR {square_microns(area)} um2 in {hit:,} of {total:,} boxes "
                            f"({counts['added'][key]:,} added, {counts['removed'][key]:,} removed): "
                            + describe(causes[key]))
    for (parent, child, side), count in sorted(empty.items()):
        problems.append(f"{parent}: {count} placements of {child}, which draws no layer, {side}")

    base_counts = base_tree.flat[base_top.cell_index()]
    eco_counts = eco_tree.flat[eco_top.cell_index()]
    report += layer_table(f"Layers of {eco_top.name}: {arguments.eco} against {arguments.base}",
                          keys, names, allowed, base_counts, eco_counts, counts, masks)

    # Matcher inside the ECO top against its own GDS
    del difference, windows, base_tree, base_top, base
    matcher = read_gds(arguments.matcher, "matcher GDS")
    matcher_top = matcher.top_cell()
    inner = eco.cell(arguments.matcher_cell)
    if matcher_top.name != arguments.matcher_cell:
        problems.append(f"the top cell of the matcher GDS is {matcher_top.name}, not {arguments.matcher_cell}")
    if inner is None or eco_tree.placements(eco_top.cell_index())[inner.cell_index()] == 0:
        problems.append(f"the ECO top places no cell {arguments.matcher_cell}")
    else:
        matcher_keys = layer_keys(matcher) | keys
        for key in sorted(matcher_keys - keys):
            if key not in names:
                problems.append(f"layer {layer_text(key)} of the matcher GDS has no name in the layer map of the kit")
        add_layers(matcher, matcher_keys)
        add_layers(eco, matcher_keys)
        matcher_tree = Hierarchy(matcher)
        difference = Difference(matcher, eco, matcher_top, inner)
        problems += [f"{arguments.matcher_cell}: {text}" for text in difference.unknown]
        inner_counts, inner_causes, inner_empty = layer_changes(
            difference, matcher_tree, eco_tree, matcher_top.cell_index(), inner.cell_index())
        for key in sorted(matcher_keys):
            if inner_counts["added"][key] or inner_counts["removed"][key]:
                problems.append(f"{arguments.matcher_cell} in the ECO top differs from the matcher GDS on "
                                f"{layer_text(key)} {names.get(key, '(no name)')} "
                                f"({inner_counts['added'][key]:,} added, {inner_counts['removed'][key]:,} removed): "
                                + describe(inner_causes[key]))
        for (parent, child, side), count in sorted(inner_empty.items()):
            problems.append(f"{arguments.matcher_cell} in the ECO top differs from the matcher GDS: "
                            f"{parent}: {count} placements of {child}, which draws no layer, {side}")
        matcher_layers = {key for key in matcher_keys
                          if matcher_tree.flat[matcher_top.cell_index()][key] or eco_tree.flat[inner.cell_index()][key]}
        report += layer_table(f"Layers of {arguments.matcher_cell}: the cell in {arguments.eco} against {arguments.matcher}",
                              matcher_layers, names, set(), matcher_tree.flat[matcher_top.cell_index()],
                              eco_tree.flat[inner.cell_index()], inner_counts)
        say(f"compared the matcher in {time.time() - start:.0f} s")

    def listed(selected):
        return " ".join(f"{layer_text(key)} {names.get(key, '(no name)')}" for key in selected) or "none"

    changed = [key for key in differing if masks[key][0]]
    equal = [key for key in differing if not masks[key][0]]
    report.append("Changed layers: " + listed(changed))
    report.append("Shapes differ, mask equal: " + listed(equal))
    report.append("Texts alone differ: " + listed([key for key in equal if not masks[key][3]]))
    report += [f"{PREFIX} FAIL {problem}" for problem in problems]
    if problems:
        report.append(f"{PREFIX} FAIL, {len(problems)} problems")
    else:
        report.append(f"{PREFIX} PASS, {len(changed)} layers changed, all in the allowed set "
                      f"({' '.join(arguments.may_change)}), {len(equal)} with shapes that differ on an equal mask, "
                      f"and the matcher equals its GDS")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    report.append(f"{PREFIX} {time.time() - start:.0f} s, peak memory {peak:,.0f} MB")

    print("\n".join(report), flush=True)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if problems else 0


# Planted faults for the self-test

LOGIC = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
NOT_LOGIC = re.compile(r"(FILLER|TAP|DECAP).*")


def free_box(layout, cell, key, near, size, step):
    # The box must lie on no shape of its layer, or it would not change the mask
    layer = layout.layer(*key)
    for ring in range(50):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                corner = near + db.Vector(column * step, row * step)
                box = db.Box(corner, corner + db.Vector(size, size))
                if flatten(layout, cell, layer, db.Region(box)).is_empty():
                    return box
    raise CheckError(f"no free box of {size} on {layer_text(key)} near {near} in {cell.name}")


def via_sites(pin, enclosure):
    # Sites that align an edge of the enclosure with an edge of the pin
    box = pin.bbox()
    xs, ys = set(), set()
    for polygon in pin.each():
        for point in polygon.each_point_hull():
            xs |= {point.x - enclosure.left, point.x - enclosure.right}
            ys |= {point.y - enclosure.bottom, point.y - enclosure.top}
    centre = box.center()
    sites = [db.Point(x, y) for x in xs for y in ys if box.contains(db.Point(x, y))]
    return sorted(sites, key=lambda site: (abs(site.x - centre.x) + abs(site.y - centre.y), site.x, site.y))


def plant_via(layout, top, on_pin):
    via = layout.cell("VIA_VIA12")
    if via is None:
        raise CheckError("the layout has no via cell VIA_VIA12")
    keys = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0)}
    layers = {name: layout.layer(*key) for name, key in keys.items()}
    drawn = {(layout.get_info(i).layer, layout.get_info(i).datatype)
             for i in layout.layer_indexes() if not via.bbox(i).empty()}
    if drawn != set(keys.values()):
        raise CheckError(f"VIA_VIA12 draws {' '.join(layer_text(key) for key in sorted(drawn))}, not M1, V1 and M2 alone")
    shapes = {name: via.bbox(layer) for name, layer in layers.items()}
    labels = layout.layer(19, 251)

    for instance in top.each_inst():
        master = instance.cell
        if not LOGIC.fullmatch(master.name) or NOT_LOGIC.fullmatch(master.name):
            continue
        for label in master.shapes(labels).each():
            if not label.is_text() or label.text_string in ("VDD", "VSS"):
                continue
            point = instance.cplx_trans * label.bbox().center()
            around = db.Region(db.Box(point, point).enlarged(2000, 2000))
            metal = {name: flatten(layout, top, layer, around) for name, layer in layers.items()}
            pin = metal["M1"].interacting(db.Region(db.Box(point, point).enlarged(1, 1)))
            for site in via_sites(pin, shapes["M1"]):
                if not on_pin:
                    # Half the enclosure's width off the pin, to the east
                    site = site + db.Vector(shapes["M1"].width() // 2, 0)
                placed = {name: db.Region(box.moved(db.Vector(site))) for name, box in shapes.items()}
                outside = placed["M1"] - metal["M1"]
                if outside.is_empty() != on_pin:
                    continue
                if not (placed["V1"] & metal["V1"]).is_empty() or (placed["M2"] - metal["M2"]).is_empty():
                    continue
                top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(site))))
                where = "inside the pin's M1" if on_pin else f"{outside.area()} dbu2 outside every M1 shape"
                return (f"plant: VIA_VIA12 at {site} on pin {label.text_string} of {instance.property(1)} "
                        f"({master.name}) in {top.name}, its M1 enclosure {shapes['M1'].moved(db.Vector(site))} {where}")
    raise CheckError(f"no pin in {top.name} takes VIA_VIA12 with its M1 enclosure "
                     + ("inside the pin" if on_pin else "sticking out") + " on a free V1 site")


def plant(arguments):
    options = db.LoadLayoutOptions()
    layout = db.Layout()
    try:
        layout.read(arguments.gds, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {arguments.gds}: {error}")
    top = layout.top_cell()
    centre = top.bbox().center()
    layers = {"active": (11, 0), "gate": (7, 0), "m8": (80, 0), "m3": (30, 0), "unnamed": (63, 0)}

    if arguments.kind in layers:
        key = layers[arguments.kind]
        patch = free_box(layout, top, key, centre, 400, 2000)
        top.shapes(layout.layer(*key)).insert(patch)
        print(f"plant: box {patch} on {layer_text(key)} in {top.name}")
    elif arguments.kind == "matcher":
        cell = layout.cell(arguments.matcher_cell)
        if cell is None:
            raise CheckError(f"no cell {arguments.matcher_cell} in {arguments.gds}")
        inner = free_box(layout, cell, (30, 0), cell.bbox().center(), 400, 2000)
        cell.shapes(layout.layer(30, 0)).insert(inner)
        print(f"plant: box {inner} on 30/0 in {cell.name}")
    elif arguments.kind in ("via-on-pin", "via-off-pin"):
        print(plant_via(layout, top, arguments.kind == "via-on-pin"))
    elif arguments.kind in ("move", "master"):
        instance = next((item for item in top.each_inst()
                         if LOGIC.fullmatch(item.cell.name) and not NOT_LOGIC.fullmatch(item.cell.name)), None)
        if instance is None:
            raise CheckError(f"no standard cell placed in {top.name}")
        name = instance.cell.name
        if arguments.kind == "move":
            before = instance.trans
            instance.transform(db.Trans(round(arguments.site / layout.dbu), 0))
            print(f"plant: moved {instance.property(1)} ({name}) from {before} to {instance.trans} in {top.name}")
        else:
            # Every placement of the master changes, those inside the matcher too
            master = layout.cell(name)
            inner = free_box(layout, master, (19, 0), master.bbox().center(), 40, 20)
            master.shapes(layout.layer(19, 0)).insert(inner)
            print(f"plant: box {inner} on 19/0 in the master {name}")
    else:
        raise CheckError(f"unknown fault {arguments.kind}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mask list of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--base", required=True)
    check.add_argument("--eco", required=True)
    check.add_argument("--matcher", required=True)
    check.add_argument("--matcher-cell", required=True)
    check.add_argument("--stream-log", required=True)
    check.add_argument("--kit-gds", nargs="+", required=True)
    check.add_argument("--tech", required=True)
    check.add_argument("--lef", nargs="+", required=True)
    check.add_argument("--may-change", nargs="+", required=True)
    check.add_argument("--halo", type=float, default=1.0, help="um around each difference")
    check.add_argument("--tile", type=float, default=50.0, help="um, the side of a square of the XOR")
    check.add_argument("--placement-limit", type=int, default=100000)
    check.add_argument("--report")

    fault = commands.add_parser("plant")
    fault.add_argument("--kind", required=True)
    fault.add_argument("--gds", required=True)
    fault.add_argument("--out", required=True)
    fault.add_argument("--matcher-cell", default="tme_matcher")
    fault.add_argument("--site", type=float, default=0.054)

    arguments = parser.parse_args()
    try:
        return compare(arguments) if arguments.command == "compare" else plant(arguments)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
