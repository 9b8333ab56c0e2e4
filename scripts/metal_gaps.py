# Spacing at line ends and corners, over the whole die
#
# The flow's KLayout deck reads only some windows of a large die, and its
# M1-M3 and M8 spacing rules drop markers that touch an edge of the lengths
# that the rule is for (a tip-to-side gap touches the side's long edge), so
# gaps at short edges go unmeasured. This script measures every pair of
# facing edges on the layers below, on the merged shapes of the whole GDS,
# and holds each gap to the rule that the two edges' lengths select in the
# ASAP7 design rule manual (Table 3.12.1, M1-M3; Table 3.18.1, M8-M9).
# Facing edges that overlap in projection take the tip and side rules, the
# others the corner-to-corner rule.
#
# Run with $PYTHON_EXE (the klayout module):
#   metal_gaps.py GDS REPORT [LAYER ...]   (default M1 M2 M3 M8)

import math
import re
import sys

import klayout.db as db

# GDS layer, and for M1-M3 the corner-to-corner spacing (nm)
LAYERS = {"M1": (19, 20), "M2": (20, 20), "M3": (30, 20), "M8": (80, None)}
LONGEST_RULE = {"M1": 31, "M2": 31, "M3": 31, "M8": 46}
MAX_PLACES = 20
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


def stop(message):
    """A check that cannot run ends with status 2, apart from a failed one"""
    print(f"metal_gaps: {message}", file=sys.stderr)
    sys.exit(2)


def m1_m3_rule(first, second):
    """(rule, spacing in nm) for two facing edges of these lengths (nm)"""
    short, long = sorted((first, second))
    if short > 36:
        return "S.1", 18
    if long > 36:
        return "S.2", 25
    if short >= 24:
        return "S.3", 27
    if long < 24:
        return "S.4", 31
    return "S.5", 31


def m8_rule(first, second):
    short, long = sorted((first, second))
    if short >= 80:
        return "S.1", 40
    if long >= 80:
        return "S.2", 43
    return "S.3", 46


def gap_box(pair):
    """The box between the two edges' nearest parts, and the length of
    their common projection (database units); None unless axis-parallel"""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        along = (first.x1, first.x2), (second.x1, second.x2)
        across = first.y1, second.y1
        horizontal = True
    elif first.dx() == 0 and second.dx() == 0:
        along = (first.y1, first.y2), (second.y1, second.y2)
        across = first.x1, second.x1
        horizontal = False
    else:
        return None
    low = max(min(along[0]), min(along[1]))
    high = min(max(along[0]), max(along[1]))
    ends = sorted((low, high))
    sides = sorted(across)
    if horizontal:
        box = (ends[0], sides[0], ends[1], sides[1])
    else:
        box = (sides[0], ends[0], sides[1], ends[1])
    return box, high - low


def measure(region, name, dbu_nm):
    """Facing pairs under their rule: {rule: [(gap nm, box, lengths nm)]}"""
    corner = LAYERS[name][1]
    pairs = region.space_check(round(LONGEST_RULE[name] / dbu_nm), True, db.Region.Euclidian)
    found = {}
    seen = set()
    for pair in pairs.each():
        # A pair of corners comes as two pairs of edges with one gap box
        measured = gap_box(pair)
        if measured is None:
            stop(f"{name}: edge pair {pair} is not axis-parallel")
        key, common = measured
        if key in seen:
            continue
        seen.add(key)
        lengths = (pair.first.length() * dbu_nm, pair.second.length() * dbu_nm)
        if common > 0:
            rule, spacing = (m1_m3_rule if corner else m8_rule)(*lengths)
        elif corner:
            rule, spacing = "S.6", corner
        else:
            continue
        # Exact, since EdgePair.distance rounds to the database unit
        width, height = key[2] - key[0], key[3] - key[1]
        if common > 0:
            gap = (height if pair.first.dy() == 0 else width) * dbu_nm
        else:
            gap = math.hypot(width, height) * dbu_nm
        if gap < spacing - 1e-6:
            found.setdefault(f"{name}.{rule}", []).append((gap, key, lengths))
    return found, len(seen)


def main():
    if len(sys.argv) < 3:
        stop("usage: metal_gaps.py GDS REPORT [LAYER ...]")
    gds, report_path = sys.argv[1:3]
    names = sys.argv[3:] or list(LAYERS)
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        stop(f"no rules for {' '.join(unknown)}")
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu
    dbu_nm = dbu * 1000
    lines = [f"# Spacing at line ends and corners, whole die of {top.name} in {gds}",
             f"die box {top.dbbox()} um"]
    failed = []
    for name in names:
        index = layout.find_layer(LAYERS[name][0], 0)
        if index is None:
            stop(f"{gds} has no layer {name} ({LAYERS[name][0]}/0)")
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        polygons = region.count()
        if polygons == 0:
            stop(f"{name} ({LAYERS[name][0]}/0) has no shapes in {gds}")
        found, pairs = measure(region, name, dbu_nm)

        # Gaps inside one cell's own layout, placed as in the die
        inside = set()
        masters = {}
        for instance in top.each_inst():
            master = instance.cell_index
            if master not in masters:
                cell = layout.cell(master)
                own = db.Region(cell.begin_shapes_rec(index))
                masters[master] = [key for places in measure(own, name, dbu_nm)[0].values()
                                   for gap, key, lengths in places] if not own.is_empty() else []
            for key in masters[master]:
                box = db.Box(*key).transformed(instance.cplx_trans)
                inside.add((box.left, box.bottom, box.right, box.top))

        # Gaps that the kit's cells make as placed, with no routing shape
        cells = db.Region()
        for instance in top.each_inst():
            if KIT_CELL.search(layout.cell(instance.cell_index).name):
                cells.insert(db.Region(layout.cell(instance.cell_index).begin_shapes_rec(index))
                             .transformed(instance.cplx_trans))
        between = set()
        if not cells.is_empty():
            between = {key for places in measure(cells, name, dbu_nm)[0].values()
                       for gap, key, lengths in places}

        lines.append(f"{name}: {polygons} merged shapes, {pairs} facing pairs under "
                     f"{LONGEST_RULE[name]} nm")
        for rule in sorted(found):
            places = [place for place in found[rule] if place[1] not in inside]
            cell_gaps = len(found[rule]) - len(places)
            if cell_gaps:
                lines.append(f"  {rule}: {cell_gaps} gaps inside one cell's own layout (the kit's), "
                             "not judged")
            if not places:
                continue
            failed.append(rule)
            placed = sum(1 for place in places if place[1] in between)
            lines.append(f"  {rule}: {len(places)} gaps under the rule, smallest "
                         f"{min(place[0] for place in places):.1f} nm, {len(places) - placed} with "
                         f"a routing shape, {placed} between the kit's cells as placed")
            for gap, key, lengths in sorted(places)[:MAX_PLACES]:
                x = (key[0] + key[2]) / 2 * dbu
                y = (key[1] + key[3]) / 2 * dbu
                origin = "cells" if key in between else "routing"
                lines.append(f"    {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, edges {lengths[0]:.0f} and "
                             f"{lengths[1]:.0f} nm, {origin}")
    if failed:
        lines.append(f"metal_gaps: fail, {len(failed)} rules broken: {' '.join(failed)}")
    else:
        lines.append("metal_gaps: pass, no gap under its rule")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as file:
        file.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


main()
