# Test layouts for scripts/metal_gaps.py
#
# Writes two GDS files with one pair of shapes for each rule that the
# check holds: in BAD each gap is 1 nm under its rule (the corner pairs
# 18.4 and 19 nm against 20), in GOOD each gap equals its rule (the corner
# pairs 21.2 and 20 nm). BAD also has two kit cells side by side with an
# M1 tip 24 nm from the other's side. Both place a kit cell whose own M1
# has an 18 nm gap between a tip and a side, which the check reports and
# does not judge.
#
#   $PYTHON_EXE tests/cases/metal_gaps_case.py BAD.gds GOOD.gds

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80}


def pairs(under):
    """(layer, [boxes in nm]) for each rule, the gap 'under' nm short"""
    found = []
    for name in ("M1", "M2", "M3"):
        # S.1, two long sides
        gap = 18 - under
        found.append((name, [(0, 0, 200, 18), (0, 18 + gap, 200, 36 + gap)]))
        # S.2, an 18 nm tip against a long side
        gap = 25 - under
        found.append((name, [(0, 0, 18, 100), (-100, 100 + gap, 118, 118 + gap)]))
        # S.3, two 30 nm tips
        gap = 27 - under
        found.append((name, [(0, 0, 30, 100), (0, 100 + gap, 30, 200 + gap)]))
        # S.4, two 18 nm tips
        gap = 31 - under
        found.append((name, [(0, 0, 18, 100), (0, 100 + gap, 18, 200 + gap)]))
        # S.5, a 30 nm tip against an 18 nm one
        gap = 31 - under
        found.append((name, [(0, 0, 30, 100), (6, 100 + gap, 24, 200 + gap)]))
        # S.6, corners on a diagonal, and corners level in x
        step = 13 if under else 15
        found.append((name, [(0, 0, 18, 100), (18 + step, 100 + step, 36 + step, 200 + step)]))
        gap = 20 - under
        found.append((name, [(0, 0, 18, 100), (18, 100 + gap, 36, 200 + gap)]))
    # M8: S.1 two long sides, S.2 a 60 nm tip against a side, S.3 two 60 nm tips
    gap = 40 - under
    found.append(("M8", [(0, 0, 1000, 100), (0, 100 + gap, 1000, 200 + gap)]))
    gap = 43 - under
    found.append(("M8", [(0, 0, 60, 400), (-400, 400 + gap, 460, 500 + gap)]))
    gap = 46 - under
    found.append(("M8", [(0, 0, 60, 400), (0, 400 + gap, 60, 800 + gap)]))
    return found


def write(path, under):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_gaps_case")
    layers = {name: layout.layer(number, 0) for name, number in LAYERS.items()}

    # A kit cell with a gap in its own layout, placed twice
    cell = layout.create_cell("GAPCASE_ASAP7_75t_R")
    for box in [(0, 0, 18, 100), (-100, 118, 118, 136)]:
        cell.shapes(layers["M1"]).insert(db.DBox(*(value / 1000 for value in box)))
    for x in (0.0, 2.0):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 20.0)))

    # Two kit cells side by side, an 18 nm tip of one against the other's
    # long edge, 1 nm under M1.S.2 in BAD
    left = layout.create_cell("TIPCASE_ASAP7_75t_R")
    left.shapes(layers["M1"]).insert(db.DBox(0, 0, 0.1, 0.018))
    right = layout.create_cell("SIDECASE_ASAP7_75t_R")
    right.shapes(layers["M1"]).insert(db.DBox(0, -0.05, 0.018, 0.1))
    top.insert(db.DCellInstArray(left.cell_index(), db.DTrans(4.0, 20.0)))
    top.insert(db.DCellInstArray(right.cell_index(), db.DTrans(4.1 + (25 - under) / 1000, 20.0)))

    for index, (name, boxes) in enumerate(pairs(under)):
        x, y = (index % 10) * 2.0, (index // 10) * 2.0
        for box in boxes:
            top.shapes(layers[name]).insert(
                db.DBox(*(value / 1000 for value in box)).moved(x, y))
    layout.write(path)


write(sys.argv[1], 1)
write(sys.argv[2], 0)
