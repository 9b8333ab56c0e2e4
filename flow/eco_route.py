# Routing a few nets of a routed database, for the ECO stage
#
# The detailed router of this OpenROAD routes every regular net again from
# its guides, whatever wires it has: on run r22's routed database, with two
# clock nets to route again, its first iteration read 2.1 million
# violations at 60% of the die (run r23). So, as for a metal-only ECO, every
# other routed net is held for the route: its wiring, read from the DEF that
# flow/eco_clock.tcl wrote beside the database, is copied into special wires
# (a box for each segment and patch, and each via), which the router keeps
# as fixed shapes, and the net is made special. The router then routes
# only the nets that have no wires. Afterwards the copies go and the nets
# are regular again with their own wires, which are detached from them for
# the route since the router clears a special net's wire (run r23); their
# global-route guides, which the router would otherwise reject on a special
# net, are set aside for the route and put back after it, so that a later
# ECO can let the net go (run r26: a net let go without guides was left
# unrouted). Every net is then checked for its wire.
#
# The router does not check corner-to-corner spacing against the held
# special wires, so a round that it ends clean is also checked for corners
# on M2 and M3 (below), and a corner too close gets a keep-out for the
# rounds after it.
#
# A net that the router cannot route past a held wire lets that wire go:
# after a round of routing, the held nets named in a violation of the
# router's report, and those with a shape within 1 um of it, are let go,
# and the next round routes them too, with their wires removed and their
# guides kept (six rounds at most, and none of the report's violations may
# be left). Each round is a session of its own on the input database: a
# second detailed_route in one session kept the first one's violation
# markers, whose nets it no longer knew, and stopped on DRT-0053
# "updateGCWorker cannot find frNet in DRWorker" (run r25). This script
# runs the rounds (itself again, with ECO_ROUTE_ROUND set, under
# OPENROAD_CMD); a round that leaves violations writes the nets to let go
# and ends with status 3, a clean round writes the database. Each round's
# report is kept as ECO_ROUTE_DRC with .round<N> appended.
#
# A segment's box is its centre line widened to the layer's width, or the
# non-default rule's where the net has one and the path is not tapered, and
# extended at each end by half that width or by the point's own extension,
# as DEF reads it.
#
# Run with openroad -python; environment: ECO_ROUTE_IN (database),
# ECO_ROUTE_DEF (its DEF), ECO_ROUTE_NETS (a file with a net name a line),
# ECO_ROUTE_OUT (database written), ECO_ROUTE_DRC (router's report),
# NUM_CORES, OPENROAD_CMD. Each round's nets go to ECO_ROUTE_DRC with
# .round<N>.nets appended, and the nets it lets go to .round<N>.letgo.

import os
import re
import shlex
import shutil
import subprocess
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco_route: {message}", flush=True)
    sys.exit(1)


LET_GO = 3  # a round's status when it leaves violations and names nets to let go
ROUNDS = 6


def rounds():
    """Runs the rounds, each in a session of its own."""
    with open(os.environ["ECO_ROUTE_NETS"]) as file:
        free = {line.strip() for line in file if line.strip()}
    if not free:
        fail("no nets to route")
    keepouts = set()
    drc = os.environ["ECO_ROUTE_DRC"]
    command = shlex.split(os.environ["OPENROAD_CMD"]) + ["-no_splash", "-python", os.path.abspath(__file__)]
    for round_number in range(1, ROUNDS + 1):
        nets = f"{drc}.round{round_number}.nets"
        letgo = f"{drc}.round{round_number}.letgo"
        keepout = f"{drc}.round{round_number}.keepout"
        corners = f"{drc}.round{round_number}.corners"
        with open(nets, "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(free)))
        with open(keepout, "w") as file:
            file.write("".join(f"{line}\n" for line in sorted(keepouts)))
        for path in (letgo, corners, os.environ["ECO_ROUTE_OUT"]):
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ, ECO_ROUTE_ROUND=str(round_number), ECO_ROUTE_FREE=nets,
                   ECO_ROUTE_LETGO=letgo, ECO_ROUTE_KEEPOUT=keepout, ECO_ROUTE_CORNERS=corners)
        print(f"eco_route: round {round_number}: {len(free)} nets to route, a session of its own",
              flush=True)
        status = subprocess.run(command, env=env).returncode
        if os.path.exists(drc):
            shutil.copyfile(drc, f"{drc}.round{round_number}")
        if status == 0:
            if not os.path.exists(os.environ["ECO_ROUTE_OUT"]):
                fail(f"round {round_number} ended clean but wrote no {os.environ['ECO_ROUTE_OUT']}")
            print(f"eco_route: done in round {round_number}", flush=True)
            return
        if status != LET_GO:
            fail(f"round {round_number} failed with status {status}")
        if round_number == ROUNDS:
            fail(f"round {round_number}, the last, left violations")
        names = set()
        if os.path.exists(letgo):
            with open(letgo) as file:
                names = {line.strip() for line in file if line.strip()}
        boxes = set()
        if os.path.exists(corners):
            with open(corners) as file:
                boxes = {line.strip() for line in file if line.strip()}
        if not (names - free) and not (boxes - keepouts):
            fail(f"round {round_number} left violations and named no new net to let go "
                 "and no new corner to keep out")
        free |= names
        keepouts |= boxes
    fail("no round ended clean")


if "ECO_ROUTE_ROUND" not in os.environ:
    rounds()
    sys.exit(0)
round_number = int(os.environ["ECO_ROUTE_ROUND"])
last = round_number == ROUNDS


tech = Tech()
design = Design(tech)
design.readDb(os.environ["ECO_ROUTE_IN"])
block = design.getBlock()
dbtech = block.getTech()
with open(os.environ["ECO_ROUTE_NETS"]) as file:
    new_nets = {line.strip() for line in file if line.strip()}
with open(os.environ["ECO_ROUTE_FREE"]) as file:
    to_route = {line.strip() for line in file if line.strip()}
if not new_nets or not new_nets <= to_route:
    fail("the round's nets do not hold the nets to route")
# A net let go by an earlier round loses its wire and keeps its guides
for name in sorted(to_route - new_nets):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} to let go")
    if net.getWire() is None:
        fail(f"the held net {name} has no wire to let go")
    odb.dbWire_destroy(net.getWire())

layers = {}
for layer in dbtech.getLayers():
    layers[layer.getName()] = layer


def via_of(name):
    via = block.findVia(name)
    if via is None:
        via = dbtech.findVia(name)
    if via is None:
        fail(f"no via {name}")
    return via


def via_layers(via):
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


with open(os.environ["ECO_ROUTE_DEF"]) as file:
    text = file.read()

# Non-default rules' widths: {rule: {layer: width}}
rules = {}
section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
if section:
    for block_text in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", block_text)
        if not name:
            continue
        rules[name.group(1)] = {
            layer: int(width)
            for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", block_text)
        }

section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    fail("the DEF has no NETS section")
nets_text = section.group(1)
del text

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def net_boxes(name, body):
    """Boxes of one net's regular wiring: (layer, x1, y1, x2, y2) or
    ('via', via, x, y)."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    widths = rules.get(rule.group(1), {}) if rule else {}
    start = body.find("+ ROUTED")
    if start < 0:
        return None
    tokens = TOKEN.findall(body[start + len("+ ROUTED"):])
    boxes = []
    i = 0
    layer = None
    taper = False
    prev = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("NEW",) or (layer is None and token in layers):
            if token == "NEW":
                i += 1
            layer = tokens[i]
            if layer not in layers:
                fail(f"{name}: unknown layer {layer}")
            i += 1
            taper = False
            prev = None
            if i < len(tokens) and tokens[i] == "TAPER":
                taper = True
                i += 1
            continue
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            i = end + 1
            if len(values) not in (2, 3):
                fail(f"{name}: point {values}")
            x = prev[0] if values[0] == "*" else int(values[0])
            y = prev[1] if values[1] == "*" else int(values[1])
            width = layers[layer].getWidth() if taper else widths.get(layer, layers[layer].getWidth())
            ext = int(values[2]) if len(values) == 3 else width // 2
            if prev is not None and (x, y) != (prev[0], prev[1]):
                px, py, pext = prev
                half = width // 2
                if px == x:
                    low, high = (pext, ext) if py < y else (ext, pext)
                    boxes.append((layer, x - half, min(py, y) - low, x - half + width, max(py, y) + high))
                elif py == y:
                    low, high = (pext, ext) if px < x else (ext, pext)
                    boxes.append((layer, min(px, x) - low, y - half, max(px, x) + high, y - half + width))
                else:
                    fail(f"{name}: diagonal segment")
            prev = (x, y, ext)
            continue
        if token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")" or prev is None:
                fail(f"{name}: RECT syntax")
            dx1, dy1, dx2, dy2 = (int(v) for v in tokens[i + 2:i + 6])
            boxes.append((layer, prev[0] + dx1, prev[1] + dy1, prev[0] + dx2, prev[1] + dy2))
            i += 7
            continue
        if token == ";" or token.startswith("+"):
            break
        if token in ("MASK", "VIRTUAL", "STYLE"):
            fail(f"{name}: {token} is not read")
        # A via at the last point; the path goes on on its other layer
        if prev is None:
            fail(f"{name}: via {token} without a point")
        via = via_of(token)
        boxes.append(("via", via, prev[0], prev[1]))
        bottom, top = via_layers(via)
        layer = top if layer == bottom else bottom
        i += 1
    return boxes


# Cells whose every signal pin is on a net to route are new or moved cells.
# They stand where other nets' wires ran in the route, and a held wire over
# one of their pins can leave the pin no access: run r25's moved clock
# buffers left two M2 shorts at their pins, which twelve iterations left,
# and which letting go of the held nets within 1 um of them spread over
# three more rounds. So a held net with a shape on M1, V1 or M2 within
# PIN_MARGIN of such a pin is let go from the first round, its wire removed
# and its guides kept.
PIN_LAYERS = {"M1", "V1", "M2"}
PIN_MARGIN = round(0.05 * block.getDbUnitsPerMicron())
pin_boxes = []
for inst in block.getInsts():
    signal = [iterm for iterm in inst.getITerms()
              if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None]
    if signal and all(iterm.getNet().getName() in new_nets for iterm in signal):
        for iterm in signal:
            box = iterm.getBBox()
            pin_boxes.append((box.xMin() - PIN_MARGIN, box.yMin() - PIN_MARGIN,
                              box.xMax() + PIN_MARGIN, box.yMax() + PIN_MARGIN))


def over_pins(boxes):
    """Whether a wiring shape on a pin layer lies within a new or moved
    cell's pin box"""
    for box in boxes:
        if box[0] == "via":
            bottom, top = via_layers(box[1])
            if bottom not in PIN_LAYERS and top not in PIN_LAYERS:
                continue
            a, b, c, d = box[2], box[3], box[2], box[3]
        else:
            if box[0] not in PIN_LAYERS:
                continue
            a, b, c, d = box[1:]
        if any(a <= x2 and c >= x1 and b <= y2 and d >= y1 for x1, y1, x2, y2 in pin_boxes):
            return True
    return False


# The router checks no corner-to-corner spacing between a routed shape and
# a held special one: run r26's routes read 0 violations, and sign-off then
# found 13 corner-spacing misses on M2 and M3, each between a routed net and
# a held one. The technology LEF's LEF58_CORNERSPACING asks 20 nm between
# convex corners on M2 and M3 (CORNER_SPACING). After a round with no
# violation, each routed shape on those layers is compared with the held
# shapes near it. Two shapes whose x ranges and y ranges do not overlap
# (they may meet at one line, since the router's checker also counts a
# shape level with the corner), whose facing corners are both convex (no
# other shape of the same net covers the corner's outside) and lie no more
# than the spacing apart in x and in y, make a miss. On r26's final
# database this test named the 13 pairs that sign-off named and one more. Letting the held net of each miss go did not
# converge (13 misses, then 11 with those nets routed), so the held corner
# stays, and every later round routes the nets again with a keep-out, an
# obstruction of the spacing's square outside the held corner toward the
# routed one; the keep-outs go before the database is written.
CORNER_SPACING = {"M2": round(0.020 * block.getDbUnitsPerMicron()),
                  "M3": round(0.020 * block.getDbUnitsPerMicron())}
BUCKET = block.getDbUnitsPerMicron()
corner_boxes = {}
corner_own = {}


def corner_parts(boxes):
    """A net's boxes from net_boxes on the corner-spacing layers, each via
    as its boxes"""
    found = []
    for box in boxes:
        if box[0] == "via":
            x, y = box[2], box[3]
            parts = [(shape.getTechLayer().getName(), shape.xMin() + x, shape.yMin() + y,
                      shape.xMax() + x, shape.yMax() + y)
                     for shape in box[1].getBoxes() if shape.getTechLayer() is not None]
        else:
            parts = [box]
        found.extend(part for part in parts if part[0] in CORNER_SPACING)
    return found


def corner_index(name, boxes):
    """Puts a held net's shapes on the corner-spacing layers into buckets"""
    for part in corner_parts(boxes):
        layer, x1, y1, x2, y2 = part
        corner_own.setdefault(name, []).append(part)
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                corner_boxes.setdefault((layer, bx, by), []).append((name, x1, y1, x2, y2))


# The wire path iterator leaves out a wire's patches (DEF RECT), which the
# router adds for minimum area and step, and run r28's one miss was a
# patch of a routed net 8 nm from a patch of a held net. So the routed
# nets' shapes are read, like the held nets', from a DEF, written after
# the route (read_routed).
routed_boxes = {}


def read_routed(path, names):
    """{net: shapes on the corner-spacing layers} of the named nets in a DEF"""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    found = {}
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[0]
        net = block.findNet(name)
        if net is None:
            net = block.findNet(name.replace("\\", ""))
        if net is None or net.getName() not in names:
            continue
        found[net.getName()] = corner_parts(net_boxes(name, entry) or [])
    return found


def routed_shapes(net):
    """A routed net's wire shapes on the corner-spacing layers"""
    return routed_boxes.get(net.getName(), [])


def covered(shapes, layer, x, y):
    return any(a < x < c and b < y < d for other, a, b, c, d in shapes if other == layer)


def convex(shapes, layer, x, y, sx, sy):
    """Whether the corner at (x, y) whose outside points to (sx, sy) is
    convex: no shape of the net covers the three points just outside it"""
    return not (covered(shapes, layer, x + sx, y + sy) or covered(shapes, layer, x + sx, y - sy)
                or covered(shapes, layer, x - sx, y + sy))


def corner_misses(names):
    """(routed net, held net, layer, routed corner x, y, held corner x, y,
    direction x, y from the routed corner to the held one) for each pair of
    corners too close"""
    misses = set()
    for name in sorted(names):
        net = block.findNet(name)
        if net.getWire() is None:
            continue
        own = routed_shapes(net)
        for layer, x1, y1, x2, y2 in own:
            space = CORNER_SPACING[layer]
            for bx in range((x1 - space) // BUCKET, (x2 + space) // BUCKET + 1):
                for by in range((y1 - space) // BUCKET, (y2 + space) // BUCKET + 1):
                    for other, a, b, c, d in corner_boxes.get((layer, bx, by), ()):
                        dx = max(a - x2, x1 - c)
                        dy = max(b - y2, y1 - d)
                        if not (0 <= dx <= space and 0 <= dy <= space) or dx == dy == 0:
                            continue
                        # The facing corners, and the direction from the
                        # routed one to the held one
                        sx, sy = (1 if a >= x2 else -1), (1 if b >= y2 else -1)
                        cx, cy = (x2 if sx > 0 else x1), (y2 if sy > 0 else y1)
                        ox, oy = (a if sx > 0 else c), (b if sy > 0 else d)
                        if (convex(own, layer, cx, cy, sx, sy)
                                and convex(corner_own[other], layer, ox, oy, -sx, -sy)):
                            misses.add((name, other, layer, cx, cy, ox, oy, sx, sy))
    return sorted(misses)


def keepout_box(layer, ox, oy, sx, sy):
    """The spacing's square outside the held corner, toward the routed one"""
    space = CORNER_SPACING[layer]
    kx = ox - space if sx > 0 else ox
    ky = oy - space if sy > 0 else oy
    return kx, ky, kx + space, ky + space


held = []
guides = {}
extents = {}
shapes = 0
at_pins = []
entries = re.split(r"\n\s*- ", "\n" + nets_text)
for entry in entries:
    entry = entry.strip()
    if not entry:
        continue
    name = entry.split()[0]
    name_def = name
    net = block.findNet(name_def)
    if net is None:
        # DEF escapes some characters with a backslash
        net = block.findNet(name_def.replace("\\", ""))
    if net is None:
        fail(f"no net {name}")
    if net.getName() in to_route or net.isSpecial():
        continue
    boxes = net_boxes(name, entry)
    if not boxes:
        continue
    if net.getWire() is None:
        fail(f"{name} has wiring in the DEF but no wire in the database")
    if over_pins(boxes):
        odb.dbWire_destroy(net.getWire())
        to_route.add(net.getName())
        at_pins.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        if box[0] == "via":
            odb.dbSBox_create(swire, box[1], box[2], box[3], "NONE")
        else:
            odb.dbSBox_create(swire, layers[box[0]], box[1], box[2], box[3], box[4], "NONE")
    shapes += len(boxes)
    corner_index(net.getName(), boxes)
    extents[net.getName()] = [(box[1], box[2], box[3], box[4]) if box[0] != "via"
                              else (box[2], box[3], box[2], box[3]) for box in boxes]
    # The router reads no guide of a special net (DRT-0218 otherwise), and
    # it clears a special net's wire, so the guides are set aside and the
    # wire is detached for the route
    guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                             for guide in net.getGuides()]
    net.clearGuides()
    wire = net.getWire()
    wire.detach()
    net.setSpecial()
    held.append((net, swire, wire))
print(f"eco_route: {len(pin_boxes)} pins of new or moved cells; let go for wires over them: "
      f"{' '.join(sorted(at_pins)) or 'none'}", flush=True)
print(f"eco_route: {len(held)} routed nets held as {shapes} special shapes; "
      f"{len(to_route)} nets to route: {' '.join(sorted(to_route))}", flush=True)

for name in to_route:
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} to route")
    if net.getWire() is not None:
        fail(f"{name} still has a wire")
    # The router leaves a net without guides unrouted, without a word
    if not list(net.getGuides()):
        fail(f"{name} has no global-route guides")

design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")
drc = os.environ["ECO_ROUTE_DRC"]


def violations():
    """The router's report: a list of (type, set of source names, box in
    database units)."""
    found = []
    with open(drc) as file:
        for line in file:
            line = line.strip()
            if line.startswith("violation type:"):
                found.append((line.split(":", 1)[1].strip(), set(), None))
            elif line.startswith("srcs:") and found:
                # Sources read net:NAME, or inst: and obs: for others
                found[-1][1].update(source.split(":", 1)[1] for source in line.split()[1:]
                                    if source.startswith("net:"))
            elif line.startswith("bbox") and found:
                values = [float(v) for v in re.findall(r"-?[0-9.]+", line.split("on Layer")[0])]
                if len(values) != 4:
                    fail(f"unread line in {drc}: {line}")
                found[-1] = (found[-1][0], found[-1][1], [round(v * dbu) for v in values])
    return found


dbu = block.getDbUnitsPerMicron()
WINDOW = 1000  # 1 um around a violation


# A new net may have no way past a held wire, which the router cannot move
# (run r23: one short on M2, between a new net and a held one, that 27
# iterations left, and that the next round left too with only those two
# nets free). The held nets named in a violation, and those with a shape
# within 1 um of it, are let go for the next round; a violation left after
# the last fails the script.
# Corner keep-outs from the rounds before (below)
keepout_obstructions = []
with open(os.environ["ECO_ROUTE_KEEPOUT"]) as file:
    for line in file:
        if not line.strip():
            continue
        layer, x1, y1, x2, y2 = line.split()
        keepout_obstructions.append(
            odb.dbObstruction_create(block, layers[layer], int(x1), int(y1), int(x2), int(y2)))
print(f"eco_route: round {round_number}: {len(keepout_obstructions)} corner keep-outs", flush=True)
if os.path.exists(drc):
    os.remove(drc)
design.evalTclString(
    f"detailed_route -output_drc {drc} -droute_end_iter {64 if last else 12} -verbose 1"
    " -no_pin_access")
if not os.path.exists(drc):
    fail(f"the router wrote no report {drc}")
found = violations()
print(f"eco_route: round {round_number}: {len(found)} violations", flush=True)
if found:
    if last:
        fail(f"{len(found)} violations left after the last round, {found[0][0]} first")
    by_name = {net.getName() for net, swire, wire in held}
    names = set()
    for kind, sources, box in found:
        names.update(name for name in sources if name in by_name)
        if box is None:
            fail(f"a {kind} violation without a box in {drc}")
        x1, y1, x2, y2 = box[0] - WINDOW, box[1] - WINDOW, box[2] + WINDOW, box[3] + WINDOW
        for name in by_name:
            if any(a <= x2 and c >= x1 and b <= y2 and d >= y1 for a, b, c, d in extents[name]):
                names.add(name)
    if not names:
        fail(f"{len(found)} violations with no held net near, {found[0][0]} first: {sorted(found[0][1])}")
    with open(os.environ["ECO_ROUTE_LETGO"], "w") as file:
        file.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"eco_route: let go for the next round: {' '.join(sorted(names))}", flush=True)
    sys.exit(LET_GO)

routed_def = f"{drc}.routed.def"
odb.write_def(block, routed_def)
routed_boxes = read_routed(routed_def, to_route)
os.remove(routed_def)
print(f"eco_route: round {round_number}: routed shapes read from the DEF for {len(routed_boxes)} nets",
      flush=True)
misses = corner_misses(to_route)
print(f"eco_route: round {round_number}: {len(misses)} corners of routed nets too close to held "
      f"ones on {' and '.join(CORNER_SPACING)}", flush=True)
for name, other, layer, x, y, ox, oy, sx, sy in misses:
    print(f"eco_route:   {name} and {other} on {layer} near ({x / dbu:.3f}, {y / dbu:.3f})", flush=True)
if misses:
    if last:
        fail(f"{len(misses)} corner-spacing misses left after the last round")
    # The held corner stays; the next round routes the nets again with a
    # keep-out of the spacing's square outside it, toward the routed corner
    with open(os.environ["ECO_ROUTE_CORNERS"], "w") as file:
        for name, other, layer, x, y, ox, oy, sx, sy in misses:
            file.write(f"{layer} {' '.join(str(value) for value in keepout_box(layer, ox, oy, sx, sy))}\n")
    print(f"eco_route: {len(misses)} corner keep-outs for the next round", flush=True)
    sys.exit(LET_GO)
for obstruction in keepout_obstructions:
    odb.dbObstruction_destroy(obstruction)

for net, swire, wire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        fail(f"the router wired the held net {net.getName()}")
    wire.attach(net)
    for layer, via_layer, box, congested in guides[net.getName()]:
        odb.dbGuide_create(net, layer, via_layer, box, congested)
print(f"eco_route: {len(held)} nets released with their guides", flush=True)
bare = [net.getName() for net, swire, wire in held if net.getWire() is None]
if bare:
    fail(f"{len(bare)} held nets lost their wires, {bare[0]} first")

for name in to_route:
    if block.findNet(name).getWire() is None:
        fail(f"{name} has no wire after the route")
design.writeDb(os.environ["ECO_ROUTE_OUT"])
print(f"eco_route: written {os.environ['ECO_ROUTE_OUT']}", flush=True)
