# Corner spacing between the wires that an ECO routed and the wires that it kept.
#
# Run as: openroad -python -exit flow/analysis/eco_corner_check.py BEFORE.odb AFTER.odb
# A net of AFTER whose wire differs from its wire in BEFORE (or is new) counts as routed by the ECO,
# every other routed net as kept; the test is the ECO route's own (flow/lse_slice/eco_wires.py).
# Prints each pair and exits 1 if there is one. Run N's third ECO layout against its 5_route.odb
# gave the 29 pairs that sign-off's routing check had reported.
import hashlib
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lse_slice"))
from eco_wires import HeldMetal, metal_boxes, wire_shapes  # noqa: E402

if len(sys.argv) != 3:
    raise SystemExit("usage: eco_corner_check.py BEFORE.odb AFTER.odb")


def digest(wire):
    total = hashlib.sha1()
    for index in range(wire.length()):
        total.update(b"%d,%d;" % (wire.getOpcode(index), wire.getData(index)))
    return total.hexdigest()


def routed_nets(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, [net for net in db.getChip().getBlock().getNets() if not net.isSpecial() and net.getWire() is not None]


_, before_nets = routed_nets(sys.argv[1])
before = {net.getName(): digest(net.getWire()) for net in before_nets}
_, after_nets = routed_nets(sys.argv[2])
new, kept = [], []
for net in after_nets:
    (kept if before.get(net.getName()) == digest(net.getWire()) else new).append(net)
held = HeldMetal()
for net in kept:
    for shape in wire_shapes(net):
        for layer, box in metal_boxes(shape):
            held.add(net.getName(), layer, box)
pairs = set()
for net in new:
    pairs |= held.corner_pairs(net.getName(), [item for shape in wire_shapes(net) for item in metal_boxes(shape)])
print(f"eco_corner_check: {len(new)} nets routed by the ECO, {len(kept)} kept, {len(pairs)} corner-spacing pairs")
for kept_name, new_name, layer in sorted(pairs):
    print(f"  {layer}: {kept_name} (kept) and {new_name} (routed)")
sys.exit(1 if pairs else 0)
