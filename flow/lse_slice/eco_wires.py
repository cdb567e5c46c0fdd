# Wire shapes of routed nets, and the corner-spacing test between new routes and held nets.
# Used by the ECO route (eco_route.py) and by flow/analysis/eco_corner_check.py.
import odb

D = odb.dbWireDecoder
RECT_OPCODE = 14
BIN = 5000

# Corner-to-corner spacing of the routing layers (the technology LEF's LEF58_CORNERSPACING), in nm.
CORNER_SPACING = {"M1": 18, "M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40, "M7": 40}


def wire_shapes(net):
    """Every shape of a net's wire as (layer or via, box): the router writes each path as a start
    point and one segment, via or patch, so a path's second point closes a segment (dbWire::getShape
    gives its rectangle), a via stands at the path's point, and a patch (RECT) is an offset rectangle
    from the path's point on its layer. Any other opcode stops the stage rather than losing a shape."""
    wire = net.getWire()
    decoder = D()
    decoder.begin(wire)
    point = None
    shapes = []
    while True:
        opcode = decoder.next()
        if opcode == D.END_DECODE:
            return shapes
        if opcode == D.PATH:
            point = None
        elif opcode in (D.POINT, D.POINT_EXT):
            xy = decoder.getPoint() if opcode == D.POINT else decoder.getPoint_ext()[:2]
            if point is not None:
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                if shape.isVia():
                    raise RuntimeError(f"{net.getName()}: segment at {decoder.getJunctionId()} reads as a via")
                shapes.append(("layer", shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            point = xy
        elif opcode in (D.TECH_VIA, D.VIA):
            if point is None:
                raise RuntimeError(f"{net.getName()}: via without a point")
            via = decoder.getTechVia() if opcode == D.TECH_VIA else decoder.getVia()
            box = via.getBBox()
            shapes.append(("via", via, (point[0] + box.xMin(), point[1] + box.yMin(),
                                        point[0] + box.xMax(), point[1] + box.yMax()), point))
        elif opcode == D.RECT:
            index = decoder.getJunctionId()
            if point is None or wire.getOpcode(index) & 0x1F != RECT_OPCODE:
                raise RuntimeError(f"{net.getName()}: patch at {index} not read")
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            shapes.append(("layer", decoder.getLayer(), (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
        elif opcode in (D.ITERM, D.BTERM, D.RULE):
            pass
        else:
            raise RuntimeError(f"{net.getName()}: wire opcode {opcode} not handled")


def metal_boxes(shape):
    """The metal rectangles of a shape from wire_shapes, as (layer name, box)."""
    if shape[0] == "layer":
        return [(shape[1].getName(), shape[2])]
    x, y = shape[3]
    return [(b.getTechLayer().getName(), (x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax()))
            for b in shape[1].getBoxes() if b.getTechLayer().getType() == "ROUTING"]


def _convex(box, sx, sy, same):
    """True when the corner of box towards (sx, sy) is a convex corner of the net's metal: none of
    the net's rectangles on the layer covers the points just outside it (diagonally, and along both
    edges)."""
    cx = box[2] if sx > 0 else box[0]
    cy = box[3] if sy > 0 else box[1]
    points = ((cx + sx * 0.5, cy + sy * 0.5), (cx + sx * 0.5, cy - sy * 0.5), (cx - sx * 0.5, cy + sy * 0.5))
    for q in same:
        for px, py in points:
            if q[0] < px < q[2] and q[1] < py < q[3]:
                return False
    return True


class HeldMetal:
    """The metal of held nets by layer, and the corner-spacing test of new metal against it: two
    rectangles of different nets whose projections do not overlap on either axis (touching counts
    as not overlapping), whose facing corners are both convex corners of their nets' metal, and
    whose corner-to-corner distance is under the layer's corner spacing. On run N's third ECO layout
    (new nets: the wires that differ from 5_route.odb) this test gave exactly the 29 pairs that
    sign-off's routing check reported."""

    def __init__(self):
        self.index = {}
        self.own = {}

    def add(self, name, layer, box):
        if layer not in CORNER_SPACING:
            return
        self.own.setdefault((name, layer), []).append(box)
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.index.setdefault((layer, bx, by), []).append((box, name))

    def corner_pairs(self, name, metal):
        """Pairs (held net, new net, layer) for the new net's metal, a list of (layer, box)."""
        return {pair[:3] for pair in self.corner_points(name, metal)}

    def corner_points(self, name, metal):
        """The pairs of corner_pairs, each with the new net's corner (x, y) as a fourth item."""
        mine = {}
        for layer, box in metal:
            if layer in CORNER_SPACING:
                mine.setdefault(layer, []).append(box)
        pairs = set()
        for layer, boxes in mine.items():
            limit = CORNER_SPACING[layer]
            for a in boxes:
                seen = set()
                for bx in range((a[0] - limit) // BIN, (a[2] + limit) // BIN + 1):
                    for by in range((a[1] - limit) // BIN, (a[3] + limit) // BIN + 1):
                        for b, other in self.index.get((layer, bx, by), ()):
                            if (b, other) in seen:
                                continue
                            seen.add((b, other))
                            if b[0] >= a[2]:
                                dx, sx = b[0] - a[2], 1
                            elif a[0] >= b[2]:
                                dx, sx = a[0] - b[2], -1
                            else:
                                continue
                            if b[1] >= a[3]:
                                dy, sy = b[1] - a[3], 1
                            elif a[1] >= b[3]:
                                dy, sy = a[1] - b[3], -1
                            else:
                                continue
                            if (dx == 0 and dy == 0) or dx * dx + dy * dy >= limit * limit:
                                continue
                            if _convex(a, sx, sy, boxes) and _convex(b, -sx, -sy, self.own[(other, layer)]):
                                pairs.add((other, name, layer, (a[2] if sx > 0 else a[0], a[3] if sy > 0 else a[1])))
        return pairs
