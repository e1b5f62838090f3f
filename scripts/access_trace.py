# ============================================================================
# access_trace.py: pins that stop an incremental detailed route with DRT-1231
# ============================================================================
# Usage (a trace, not a check; it is not part of make signoff):
#   CRF_DB=build/flow/results/asap7/crf/base/5_2_route.odb \
#     openroad -no_init -python -exit scripts/access_trace.py
# Optional: CRF_WORKER_GCELLS (7) and CRF_WORKER_OFFSET (0), the size and the
# offset in GCells of the worker boxes of the router's first iteration.
#
# When detailed_route starts on a database that already has wires (the ECO's
# route), each worker of its first iteration builds its nets from those wires:
# a pin joins a worker's net where a truncated wire end, or a via, of the net
# lies inside the worker's route box and on the pin's shape. If none of that
# pin's access points lies inside the same box, the router stops with
# DRT-1231 ("Pin ... does not have access point"), whatever the ECO changed.
# The router splits a wire at its worker boundaries and writes the split ends
# truncated, so a pin whose shape spans a worker boundary, with its access
# points all on one side and a split end of its wire on the other, stops it.
#
# The script lists every such pin on the database: for each net with wires,
# each truncated end and each via of its wire that lies on one of the net's
# pin shapes, in each worker box that holds the point, with no access point of
# that pin in the box. The access points are all those stored for the pin's
# master pin, over every access pattern (the Python binding gives no pattern
# index), so a pin is listed only if no pattern has a point in the box; the
# list can therefore miss a pin whose own pattern has none there, and does not
# hold a pin that has one. Instances in orientations other than R0, MX, MY
# and R180 stop the script.
import bisect
import os
import sys
import time

import odb

start = time.time()
path = os.environ.get("CRF_DB")
if not path or not os.path.exists(path):
    sys.exit("access_trace: CRF_DB names no database: %r" % path)
size = int(os.environ.get("CRF_WORKER_GCELLS", "7"))
offset = int(os.environ.get("CRF_WORKER_OFFSET", "0"))

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
grid = block.getGCellGrid()
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    sys.exit("access_trace: the database has no GCell grid")
die = block.getDieArea()
edges_x = sorted(set([die.xMin()] + grid_x[offset::size] + [die.xMax()]))
edges_y = sorted(set([die.yMin()] + grid_y[offset::size] + [die.yMax()]))
unit = float(block.getDbUnitsPerMicron())


def worker_ranges(edges, value):
    """The ranges of the worker boxes that hold value (two on a boundary)."""
    i = bisect.bisect_left(edges, value)
    if i < len(edges) and edges[i] == value:
        out = []
        if i > 0:
            out.append((edges[i - 1], value))
        if i + 1 < len(edges):
            out.append((value, edges[i + 1]))
        return out
    if i == 0 or i == len(edges):
        return []
    return [(edges[i - 1], edges[i])]


# access points of each master pin, in the master's coordinates
access = {}
for point in block.getAccessPoints():
    mpin = point.getMPin()
    if mpin is None:
        continue
    x, y = point.getPoint()[:2]
    key = (mpin.getMTerm().getMaster().getName(), mpin.getMTerm().getName(), mpin.getId())
    access.setdefault(key, []).append((x, y))


def placer(inst):
    """A function from master coordinates to the die's, for inst."""
    ox, oy = inst.getLocation()
    orient = inst.getOrient()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit("access_trace: %s has orientation %s" % (inst.getName(), orient))

    def place(x, y):
        if orient in ("MY", "R180"):
            x = width - x
        if orient in ("MX", "R180"):
            y = height - y
        return ox + x, oy + y
    return place


def wire_points(wire):
    """Truncated ends and vias of a wire: (layer, x, y, kind)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    points = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return points
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.POINT:
            last = tuple(decoder.getPoint()[:2])
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            last = (x, y)
            if ext == 0:
                points.append((layer, x, y, "truncated end"))
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if last is not None:
                for cut_layer in (via.getBottomLayer(), via.getTopLayer()):
                    points.append((cut_layer.getName(), last[0], last[1], "via"))
            layer = decoder.getLayer().getName()


nets = 0
found = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    nets += 1
    points = wire_points(net.getWire())
    if not points:
        continue
    for iterm in net.getITerms():
        inst = iterm.getInst()
        place = placer(inst)
        master = inst.getMaster().getName()
        shapes = []
        pin_points = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                x1, y1 = place(box.xMin(), box.yMin())
                x2, y2 = place(box.xMax(), box.yMax())
                shapes.append((layer.getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            key = (master, iterm.getMTerm().getName(), mpin.getId())
            pin_points += [place(x, y) for x, y in access.get(key, [])]
        for layer, x, y, kind in points:
            if not any(s[0] == layer and s[1] <= x <= s[3] and s[2] <= y <= s[4] for s in shapes):
                continue
            for bx in worker_ranges(edges_x, x):
                for by in worker_ranges(edges_y, y):
                    if any(bx[0] <= px <= bx[1] and by[0] <= py <= by[1] for px, py in pin_points):
                        continue
                    name = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
                    found.setdefault(name, (net.getName(), kind, layer, x, y, bx, by, len(pin_points)))

print("access_trace: %s, %d nets with wires, worker boxes of %d GCells from GCell line %d" % (
    path, nets, size, offset))
for name in sorted(found):
    net, kind, layer, x, y, bx, by, count = found[name]
    print("access_trace: pin %s net %s: %s on %s at (%.3f, %.3f) um, worker box x %.3f to %.3f, "
          "y %.3f to %.3f um, none of its %d access points inside" % (
              name, net, kind, layer, x / unit, y / unit, bx[0] / unit, bx[1] / unit,
              by[0] / unit, by[1] / unit, count))
print("access_trace: %d pins, %.0f s" % (len(found), time.time() - start))
