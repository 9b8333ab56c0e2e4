# Corner-spacing test of flow/eco_route.py on drawn M3 shapes
#
# The test takes the corner functions out of the script (from the line
# that sets CORNER_SPACING to the one that starts the held-net list) and
# runs them on boxes in nanometres, one routed net against held nets. Each
# case states whether the check must name the pair. The router's checker
# counts a convex corner and a shape in the quadrant outside it, borders
# included, less than 20 nm away in x and in y (LEF58_CORNERSPACING); the
# check also names a pair at exactly 20 nm.
#
#   python3 tests/cases/eco_corner_case.py [flow/eco_route.py]

import sys

SCRIPT = sys.argv[1] if len(sys.argv) > 1 else "flow/eco_route.py"


class Block:
    def getDbUnitsPerMicron(self):
        return 1000

    def findNet(self, name):
        return Net()


class Net:
    def getWire(self):
        return True


def load():
    with open(SCRIPT) as file:
        text = file.read()
    start = text.find("CORNER_SPACING = ")
    end = text.find("\nheld = []", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_corner_case: no corner functions in {SCRIPT}")
    space = {"block": Block()}
    exec(text[start:end], space)
    return space


# (case, routed boxes, held boxes by net, whether the checker counts it)
ROUTED = [("M3", 0, 0, 18, 100)]
CASES = [
    ("diagonal, 10 nm in x and y", ROUTED, {"held": [("M3", 28, 110, 46, 200)]}, True),
    ("level in x, 18 nm above", ROUTED, {"held": [("M3", 18, 118, 36, 200)]}, True),
    ("level in x, 18 nm below", ROUTED, {"held": [("M3", -18, -100, 0, -18)]}, True),
    ("level in y, 10 nm right", ROUTED, {"held": [("M3", 28, 100, 100, 118)]}, True),
    ("level in x, 20 nm above", ROUTED, {"held": [("M3", 18, 120, 36, 200)]}, True),
    ("level in x, 21 nm above", ROUTED, {"held": [("M3", 18, 121, 36, 200)]}, False),
    ("diagonal, 21 nm in x", ROUTED, {"held": [("M3", 39, 110, 57, 200)]}, False),
    ("corners touching", ROUTED, {"held": [("M3", 18, 100, 36, 200)]}, False),
    ("side by side, overlapping in y", ROUTED, {"held": [("M3", 36, 50, 54, 150)]}, False),
    ("end to end, overlapping in x", ROUTED, {"held": [("M3", 0, 118, 18, 200)]}, False),
    ("held corner not convex", ROUTED,
     {"held": [("M3", 28, 110, 46, 200), ("M3", 20, 90, 46, 111)]}, False),
    ("other layer", ROUTED, {"held": [("M4", 28, 110, 46, 200)]}, False),
]


def main():
    failed = 0
    for name, routed, held, counted in CASES:
        space = load()
        for net, boxes in held.items():
            space["corner_index"](net, boxes)
        space["routed_shapes"] = lambda net, routed=routed: list(routed)
        misses = space["corner_misses"](["routed"])
        found = bool(misses)
        if found != counted:
            failed += 1
            print(f"eco_corner_case: FAIL {name}: the check {'named' if found else 'missed'} the pair")
            continue
        for miss in misses:
            if len(miss) < 9:
                continue
            layer, ox, oy, sx, sy = miss[2], miss[5], miss[6], miss[7], miss[8]
            x1, y1, x2, y2 = space["keepout_box"](layer, ox, oy, sx, sy)
            # The keep-out is the 20 nm square from the held corner toward the routed one
            want_x = (ox - 20, ox) if sx > 0 else (ox, ox + 20)
            want_y = (oy - 20, oy) if sy > 0 else (oy, oy + 20)
            if (x1, x2) != want_x or (y1, y2) != want_y:
                failed += 1
                print(f"eco_corner_case: FAIL {name}: keep-out {x1} {y1} {x2} {y2} is not "
                      f"the square from the held corner ({ox}, {oy}) toward the routed one")
        print(f"eco_corner_case: {name}: {'named' if found else 'not named'}, as it must be")
    if failed:
        sys.exit(f"eco_corner_case: FAIL, {failed} of {len(CASES)} cases")
    print(f"eco_corner_case: PASS, {len(CASES)} cases")


main()
