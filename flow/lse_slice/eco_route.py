# ECO ROUTE: the nets that the ECO passes left without wires, and only those.
#
# Run as: openroad -python -exit flow/lse_slice/eco_route.py INPUT.odb OUTPUT.odb DRC_REPORT
# (FLOW_THREADS gives the thread count, 8 by default). Each round runs in a process of its own
# (ECO_ROUTE_ROUND), started by this script.
#
# The detailed router, given a routed database with a few nets unrouted, reads every existing wire
# back as its own and checks it: on run N's untouched route it found 2,137 spacing markers on M1
# and M2 where the route had ended with none, and each ECO route spent 45 minutes and 34 GB on its
# first iteration and went on repairing them. Held as special nets (fixed shapes, which the router
# neither reroutes nor checks against each other), the routed nets cost no markers, but every
# iteration still visited the whole die: 13.7 minutes an iteration on 8 threads for 291 nets.
#
# So the router works on a scratch copy that holds only the surroundings of the nets to route:
#  - the area: each global-route guide and each pin of a net to route, widened by MARGIN;
#  - there, every routed net's segments, vias and patches as special wires (its pins unconnected),
#    and the power grid;
#  - the cells that touch the area, and every cell on a net to route.
# The routes are then copied into the input database, net by net, and checked: each copy is equal
# to the route, the route keeps INNER inside the area (the router saw every shape within that
# distance of its wires), and no other net's wire changed.
#
# A held net cannot give way. Where a new cell's pin lies under one (run N's first test: 6 markers
# left, shorts on M2 between new buffers' nets and routed nets), the round ends after END_ITER
# iterations with markers. The routes that no marker and no corner pair names are then kept: they
# are copied into the round's own copy of the input, OUTPUT.roundN.odb, and held like any routed
# net from then on. The routes that are named lose their wires, and so do the routed nets named
# with them; the next round starts from that copy and routes only those, the routed nets from their
# own global-route guides. (Routing every net again in each round, as 4e8ac0c did, took 15 minutes
# a round on fourteen threads and gave new corner pairs each time: 27, 11, 6 on run N.) ROUNDS
# rounds at most; OUTPUT.release lists every net routed again after the first round.
import hashlib
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import BIN, D, HeldMetal, metal_boxes, wire_shapes  # noqa: E402

# Widening of the area around each guide and pin, and the part of it that the routes must keep
# clear of its edge. The widest spacing rule of the signal layers is well under 1 um.
MARGIN = 3000   # database units (1 nm)
INNER = 1000
END_ITER = 8
# Rounds: on the release build of ec974d9, rounds 5 to 12 took 2 to 8 minutes each on fourteen
# threads for 35 nets or fewer, and both the eighth and the twelfth round ended on one corner pair.
ROUNDS = 16

if len(sys.argv) != 4:
    raise SystemExit("usage: eco_route.py INPUT.odb OUTPUT.odb DRC_REPORT")
source, output, drc_report = sys.argv[1:4]
round_file = output + ".round{}.odb"
threads = os.environ.get("FLOW_THREADS") or "8"
release_file = output + ".release"
partner_file = output + ".partners"
start = time.time()

# ROUNDS: this process starts one process a round, and stops at the first that routes clean.
if "ECO_ROUTE_ROUND" not in os.environ:
    for stale in [release_file, partner_file] + [round_file.format(n) for n in range(1, ROUNDS + 1)]:
        if os.path.exists(stale):
            os.remove(stale)
    round_input = source
    for round_number in range(1, ROUNDS + 1):
        code = subprocess.call(["openroad", "-python", "-exit", os.path.abspath(__file__),
                                round_input, output, drc_report],
                               env=dict(os.environ, ECO_ROUTE_ROUND=str(round_number)))
        print(f"eco_route: round {round_number} ended with code {code}", flush=True)
        if code == 0:
            for n in range(1, round_number):
                os.remove(round_file.format(n))
            sys.exit(0)
        if code != 3:
            sys.exit(1)
        round_input = round_file.format(round_number)
    print(f"eco_route: ERROR: markers left after {ROUNDS} rounds", flush=True)
    sys.exit(1)
round_number = int(os.environ["ECO_ROUTE_ROUND"])
released = set()
if os.path.exists(release_file):
    with open(release_file) as handle:
        released = set(handle.read().split())
# Every pair of nets that a corner pair has named in an earlier round, as "net net" lines.
partners = {}
if os.path.exists(partner_file):
    with open(partner_file) as handle:
        for line in handle:
            first, second = line.split()
            partners.setdefault(first, set()).add(second)
            partners.setdefault(second, set()).add(first)


def log(message):
    print(f"eco_route: [{time.time() - start:6.0f} s] {message}", flush=True)


def fail(message):
    print(f"eco_route: ERROR: {message}", flush=True)
    sys.exit(1)


def tcl(design, command):
    # evalTclString does not raise on a Tcl error, so the command's outcome is caught in Tcl.
    result = design.evalTclString(f"if {{[catch {{{command}}} m]}} {{set m \"FAILED: $m\"}} else {{set m \"\"}}")
    if result.startswith("FAILED"):
        fail(f"{command.split()[0]}: {result}")


def wire_digest(wire):
    digest = hashlib.sha1()
    for index in range(wire.length()):
        digest.update(b"%d,%d;" % (wire.getOpcode(index), wire.getData(index)))
    return digest.hexdigest()


class Area:
    """A union of rectangles, binned for lookup."""

    def __init__(self, boxes):
        self.bins = {}
        for box in boxes:
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    self.bins.setdefault((bx, by), []).append(box)

    def touches(self, box, grow=0):
        x1, y1, x2, y2 = box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for a in self.bins.get((bx, by), ()):
                    if a[0] < x2 and x1 < a[2] and a[1] < y2 and y1 < a[3]:
                        return True
        return False

    def holds(self, box, keep):
        # True when the box, widened by keep, is covered by the area: each rectangle of the area
        # near it is cut out of it in turn, and nothing may remain.
        x1, y1, x2, y2 = box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep
        near = set()
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                near.update(self.bins.get((bx, by), ()))
        pieces = [(x1, y1, x2, y2)]
        for a in near:
            cut = []
            for p in pieces:
                if not (a[0] < p[2] and p[0] < a[2] and a[1] < p[3] and p[1] < a[3]):
                    cut.append(p)
                    continue
                if p[0] < a[0]:
                    cut.append((p[0], p[1], a[0], p[3]))
                if a[2] < p[2]:
                    cut.append((a[2], p[1], p[2], p[3]))
                lo, hi = max(p[0], a[0]), min(p[2], a[2])
                if p[1] < a[1]:
                    cut.append((lo, p[1], hi, a[1]))
                if a[3] < p[3]:
                    cut.append((lo, a[3], hi, p[3]))
            pieces = cut
            if not pieces:
                return True
        return not pieces


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# THE INPUT, AND THE SCRATCH COPY THAT THE ROUTER WORKS ON
target = odb.dbDatabase.create()
odb.read_db(target, source)
target_block = target.getChip().getBlock()
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# The nets that earlier rounds named are without wires in this round's input.
held, to_route = [], []
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getWire() is not None:
        held.append(net)
    elif len(net.getITerms()) + len(net.getBTerms()) > 1:
        to_route.append(net)
log(f"round {round_number}: {len(held)} routed nets held, {len(to_route)} nets without wires to route "
    f"({len(released)} nets routed again after earlier rounds in all)")
if round_number > 1 and not set(net.getName() for net in to_route) <= released:
    fail("nets without wires that no earlier round named")

if to_route:
    boxes = []
    route_insts = set()
    for net in to_route:
        guides = list(net.getGuides())
        if not guides:
            fail(f"{net.getName()} has no global-route guides")
        for guide in guides:
            boxes.append(box_of(guide.getBox()))
        for iterm in net.getITerms():
            route_insts.add(iterm.getInst().getName())
            boxes.append(box_of(iterm.getInst().getBBox()))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for pinbox in bpin.getBoxes():
                    boxes.append(box_of(pinbox))
    area = Area([(b[0] - MARGIN, b[1] - MARGIN, b[2] + MARGIN, b[3] + MARGIN) for b in boxes])

    # Routed nets: their shapes in the area become special wires, their own wires go.
    kept_shapes = 0
    held_metal = HeldMetal()
    for net in held:
        shapes = [s for s in wire_shapes(net) if area.touches(s[2])]
        for shape in shapes:
            for layer, box in metal_boxes(shape):
                held_metal.add(net.getName(), layer, box)
        if shapes:
            swire = odb.dbSWire_create(net, "ROUTED")
            for shape in shapes:
                if shape[0] == "via":
                    odb.dbSBox_create(swire, shape[1], shape[3][0], shape[3][1], "NONE")
                else:
                    odb.dbSBox_create(swire, shape[1], *shape[2], "NONE")
            kept_shapes += len(shapes)
        odb.dbWire_destroy(net.getWire())
        net.clearGuides()
        # With its pins still on a special net, the router stopped with a segmentation fault when
        # it wrote the pins' access points back (io::Writer::updateDbAccessPoints); the pins of a
        # held net are not routed, so in the scratch copy they are left unconnected.
        for iterm in list(net.getITerms()):
            iterm.disconnect()
        net.setSpecial()
    # The power grid outside the area goes.
    grid_removed = 0
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for sbox in list(swire.getWires()):
                    if not area.touches(box_of(sbox)):
                        odb.dbSBox_destroy(sbox)
                        grid_removed += 1
    # Cells outside the area go, unless on a net to route.
    removed = 0
    for inst in list(block.getInsts()):
        if inst.getName() in route_insts or area.touches(box_of(inst.getBBox())):
            continue
        odb.dbInst_destroy(inst)
        removed += 1
    log(f"scratch copy: {len(boxes)} guides and pins, {kept_shapes} shapes of routed nets kept, "
        f"{grid_removed} grid shapes and {removed} cells outside the area removed")

    # ROUTE
    tcl(design, "source flow/lse_slice/setup.tcl")
    tcl(design, f"set_thread_count {threads}")
    tcl(design, "set_routing_layers -signal $signal_layers -clock $clock_layers")
    tcl(design, f"detailed_route -output_drc {drc_report} -drc_report_iter_step 1 -droute_end_iter {END_ITER} -verbose 1")
    markers = int(design.evalTclString("detailed_route_num_drvs"))
    log(f"round {round_number}: detailed route done, {markers} markers")
    unrouted = [net.getName() for net in to_route if net.getWire() is None]
    if unrouted:
        fail(f"nets not routed: {' '.join(unrouted[:20])}")
    # CORNER SPACING AGAINST THE HELD NETS
    # The router does not check corner spacing between its routes and special wires: run N's third
    # ECO passed the router with 0 markers, and sign-off's routing check then found 29 corner-spacing
    # misses on M2 and M3, each between a new route and a held net. The rule is tested here
    # (eco_wires.HeldMetal, which gives exactly those 29 on that layout), and each pair counts as a
    # marker. (The test of 39b0fd5, both gaps under the spacing and every rectangle corner taken as
    # convex, found five times as many and did not converge.)
    points = set()
    for net in to_route:
        metal = [item for shape in wire_shapes(net) for item in metal_boxes(shape)]
        points |= held_metal.corner_points(net.getName(), metal)
    corners = {point[:3] for point in points}
    for other, name, layer, (x, y) in sorted(points)[:20]:
        log(f"round {round_number}: corner pair on {layer} at ({x / 1000:.3f}, {y / 1000:.3f}) um: route {name}, held {other}")
    # A net named by a corner pair takes with it every net that corner pairs of earlier rounds tie
    # to it or to its partner, directly or through other such pairs: routed in this round or held,
    # those go to the next round too, so that the router routes them together and checks them
    # against each other. (With direct partners only, the second resumed release build ended its
    # twelfth round on a cycle of five nets: _47777_ met _48087_ and _39208_ met _46081_ five times
    # each, never all routed in one round.) (The release build of ec974d9 ended its eighth
    # round on one pair: the input port net mac_rx_tdata[10], routed again in each round, met
    # _73739_ in round 7 and, with _73739_ routed beside it, mac_rx_tdata[14] in round 8; a ninth
    # round run aside met _73739_ again, a cycle of two. The pairs had fallen 55, 20, 16, 12, 9,
    # 2, 1, 1. Taking instead every held net within 500 nm of the corner gave 1, then 3 pairs.)
    earlier = set()
    for other, name, _ in corners:
        for first in (name, other):
            stack = [first]
            while stack:
                net_name = stack.pop()
                for partner in partners.get(net_name, ()):
                    if partner not in earlier:
                        earlier.add(partner)
                        stack.append(partner)
    route_names = {net.getName() for net in to_route}
    redo, release = set(), set()
    if markers != 0 or corners:
        # The routes and the routed nets that the markers and the corner pairs name go to the next
        # round. The report escapes brackets (numbered_number\[24\]); a name counts in either form.
        with open(drc_report) as handle:
            named = set()
            for name in re.findall(r"net:(\S+)", handle.read()):
                named.update((name, name.replace("\\", "")))
        routed_names = {net.getName() for net in held}
        redo = (named & route_names) | {route for _, route, _ in corners} | (earlier & route_names)
        release = (named & routed_names) | {other for other, _, _ in corners} | (earlier & routed_names)
        if not redo and not release:
            fail(f"{markers} markers and {len(corners)} corner pairs, and none names a net ({drc_report})")
    keep = [net for net in to_route if net.getName() not in redo]
    outside = [net.getName() for net in keep
               if not all(area.holds(shape[2], INNER) for shape in wire_shapes(net))]
    if outside:
        fail(f"{len(outside)} routes come within {INNER} nm of the scratch area's edge: {' '.join(outside[:20])}")

    # THE ROUTES INTO THE INPUT DATABASE
    target_tech = target.getTech()
    digests_before = {}
    for net in target_block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            digests_before[net.getName()] = wire_digest(net.getWire())
    for net in keep:
        destination = target_block.findNet(net.getName())
        if destination is None or destination.getWire() is not None:
            fail(f"{net.getName()}: not an unrouted net of the input")
        wire = odb.dbWire_create(destination)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        decoder = D()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == D.END_DECODE:
                break
            if opcode == D.PATH:
                layer = target_tech.findLayer(decoder.getLayer().getName())
                if decoder.peek() == D.RULE:
                    decoder.next()
                    rule = decoder.getRule()
                    ndr = target_block.findNonDefaultRule(rule.getNonDefaultRule().getName())
                    encoder.newPath(layer, decoder.getWireType(), ndr.getLayerRule(layer))
                else:
                    encoder.newPath(layer, decoder.getWireType())
            elif opcode == D.POINT:
                encoder.addPoint(*decoder.getPoint())
            elif opcode == D.POINT_EXT:
                encoder.addPoint(*decoder.getPoint_ext())
            elif opcode == D.TECH_VIA:
                encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
            elif opcode == D.RECT:
                index = decoder.getJunctionId()
                encoder.addRect(*(net.getWire().getData(index + k) for k in range(4)))
            else:
                fail(f"{net.getName()}: wire opcode {opcode} not copied")
        encoder.end()
        if wire_digest(wire) != wire_digest(net.getWire()):
            fail(f"{net.getName()}: the copied wire differs from the route")
    changed = [name for name, digest in digests_before.items()
               if target_block.findNet(name).getWire() is None or wire_digest(target_block.findNet(name).getWire()) != digest]
    if changed:
        fail(f"{len(changed)} routed nets changed: {' '.join(changed[:20])}")
    log(f"{len(keep)} routes copied, {len(digests_before)} routed nets unchanged")
    if redo or release:
        for name in release:
            odb.dbWire_destroy(target_block.findNet(name).getWire())
        with open(release_file, "w") as handle:
            handle.write("\n".join(sorted(released | redo | release)) + "\n")
        with open(partner_file, "a") as handle:
            for other, name, _ in sorted(corners):
                handle.write(f"{name} {other}\n")
        odb.write_db(target, round_file.format(round_number))
        log(f"round {round_number}: {markers} markers, {len(corners)} corner pairs; {len(redo)} routes and "
            f"{len(release)} routed nets to route again: {' '.join(sorted(redo | release))}")
        sys.exit(3)

odb.write_db(target, output)
log(f"{output} written")
