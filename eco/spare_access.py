# M2 track use of a routed database, for the placement of spare cells
# Run as: openroad -python -exit eco/spare_access.py DATABASE OUTPUT.tcl, or with --check DATABASE on a routed
# database, where it fails unless every signal pin of every spare has such a free point, other nets' wires counted.
#
# A spare's pins are on M1 and are reached by a V1 via onto an M2 track. Where other nets' M2 wires cover every
# track over a pin, the held route can neither reach it nor move those wires, and its later passes then grow
# without end (run 024's first attempt: 45 violations, killed at 43 GB). The spare stage places a cell only where
# each of its pins has a free stretch of an M2 track over it. This script writes, for each M2 track, the stretches
# that wires and via pads of routed nets cover, widened by the M2 spacing and width.

import bisect
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 3:
    sys.exit("usage: spare_access.py DATABASE OUTPUT.tcl | --check DATABASE")
check = sys.argv[1] == "--check"
database, output = (sys.argv[2], None) if check else sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
m2 = block.getDataBase().getTech().findLayer("M2")
grid = block.findTrackGrid(m2)
if grid is None:
    sys.exit(f"spare_access.py: {database} has no M2 tracks")
tracks = sorted(set(grid.getGridY()))
print(f"spare_access.py: {len(tracks)} M2 tracks in {database}")

# Collect the M2 boxes of every routed signal net, wires and via pads alike
spacing = m2.getSpacing()
widen = spacing + m2.getWidth()
boxes = []
nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            found = shape.shape
            if found.isVia():
                via = found.getTechVia() if found.getTechVia() is not None else found.getVia()
                outline = via.getBBox()
                dx = found.xMin() - outline.xMin()
                dy = found.yMin() - outline.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() == "M2":
                        boxes.append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy, net.getName()))
            elif found.getTechLayer().getName() == "M2":
                boxes.append((found.xMin(), found.yMin(), found.xMax(), found.yMax(), net.getName()))
print(f"spare_access.py: {len(boxes)} M2 boxes of {nets} routed nets")

# Mark each track's covered stretches, where a box comes within the spacing of the track's centre line
half = m2.getWidth() // 2
covered = {}
for x0, y0, x1, y1, name in boxes:
    first = bisect.bisect_left(tracks, y0 - spacing - half)
    last = bisect.bisect_right(tracks, y1 + spacing + half)
    for track in tracks[first:last]:
        covered.setdefault(track, []).append((x0 - widen, x1 + widen, name))


def free_point(track, low, high, own):
    """Return 1 when a point from low to high on the track lies outside every other net's stretch."""
    cursor = low
    for start, end, name in sorted(item for item in covered.get(track, []) if item[2] not in own):
        if end < cursor:
            continue
        if start > cursor:
            return True
        cursor = end + 1
        if cursor > high:
            return False
    return cursor <= high


# Check every signal pin of every spare: a V1 cut, 18 nm square, must sit inside one of its M1 shapes on a track
# point that no other net's M2 covers
if check:
    pins = 0
    blocked = []
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        origin_x, origin_y = inst.getLocation()
        master = inst.getMaster()
        width, height = master.getWidth(), master.getHeight()
        orient = inst.getOrient()
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            cluster = inst.getName().split("_")[1]
            own = {f"spare_{cluster}_tie_low", f"spare_{cluster}_tie_high"}
            reachable = False
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None or box.getTechLayer().getName() != "M1":
                        continue
                    x0, x1 = box.xMin(), box.xMax()
                    y0, y1 = box.yMin(), box.yMax()
                    if orient in ("MY", "R180"):
                        x0, x1 = width - x1, width - x0
                    if orient in ("MX", "R180"):
                        y0, y1 = height - y1, height - y0
                    elif orient not in ("R0", "MY"):
                        sys.exit(f"spare_access.py: {inst.getName()} stands in orientation {orient}")
                    low, high = origin_x + x0 + 9, origin_x + x1 - 9
                    first = bisect.bisect_left(tracks, origin_y + y0 + 9)
                    last = bisect.bisect_right(tracks, origin_y + y1 - 9)
                    if low <= high and any(free_point(track, low, high, own) for track in tracks[first:last]):
                        reachable = True
                        break
                if reachable:
                    break
            if not reachable:
                blocked.append(f"{inst.getName()}/{mterm.getName()}")
    for pin in blocked[:10]:
        print(f"spare_access.py: no free M2 point over {pin}")
    print(f"spare_access.py: {pins - len(blocked)} of {pins} spare signal pins have a free M2 point")
    if not pins:
        sys.exit("spare_access.py: no spare in the database")
    sys.exit(1 if blocked else 0)

# Merge the stretches of each track and write them as a Tcl dict
stretches = 0
with open(output, "w") as tcl:
    tcl.write(f"# M2 track use of {database}, written by eco/spare_access.py\n")
    tcl.write(f"set spare_m2_tracks {{{' '.join(str(track) for track in tracks)}}}\n")
    tcl.write("set spare_m2_cover {\n")
    for track in sorted(covered):
        merged = []
        for start, end, name in sorted(covered[track]):
            if merged and start <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], end)
            else:
                merged.append([start, end])
        stretches += len(merged)
        tcl.write(f"  {track} {{{' '.join(f'{start} {end}' for start, end in merged)}}}\n")
    tcl.write("}\n")
print(f"spare_access.py: {stretches} covered stretches on {len(covered)} tracks written to {output}")
