# The clk trunk routed ahead of the signal nets (run by ORFS's run target with -python)
#
# The trunk's buffers are mirrored about the die's center within 0.3 um, but in run
# top_route_5 the detailed router gave the west half's nets detours, up M5 to free M6
# tracks, where the east nets ran straight on M4: 89.1 um against 62.4 um from the
# half buffers and 156.6 um against 125.4 um from the pair buffers, and the west
# tiles' clock pins came about 22 ps late at SS. Here the trunk's nets are routed
# first, alone, and held as special wires, which the router treats as fixed, while
# the signal nets are routed around them. After the detailed route they become
# regular wires again, unchanged, for extraction and sign-off.
#
# TRUNK_STEP=prepare reads 5_1_grt.odb and writes trunk_scratch.def, in which every
# other net is special and unrouted, so that flow/common/scratch_route.tcl routes the
# trunk alone, globally and in detail, into trunk_routed.odb. TRUNK_STEP=hold copies
# those wires into 5_1_grt.odb as special wires. TRUNK_STEP=clear moves the cells that
# lie under the held wires on M1 to M3, with the trunk's buffers held where they are.
# TRUNK_STEP=restore reads 5_route.odb, checks that the special wires still equal the
# trunk's route, and writes them back as regular wires. hold and restore do nothing on
# a database that they have already written, and clear nothing where no cell lies
# under the trunk.

import os
import re
import sys
import time
from collections import Counter

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import wires  # noqa: E402

env = os.environ
results = env["RESULTS_DIR"]
reports = env["REPORTS_DIR"]
step = env.get("TRUNK_STEP", "")
started = time.time()

# Nets from the root buffer to the column buffers (clock_trunk.tcl). The taps' nets
# stay with the tree builder's nets.
TRUNK = re.compile(r"clknet_trunk_(root|center|half_[we]|pair_[we]|column[0-3])$")
TRUNK_NETS = 10
MARGIN_UM = 4.0


def log(text):
    print(f"[trunk_route {time.time() - started:7.1f} s] {text}", flush=True)


def fail(text):
    print(f"[ERROR trunk_route] {text}", flush=True)
    sys.exit(1)


def trunk_nets(block):
    found = sorted((net for net in block.getNets() if TRUNK.match(net.getName())),
                   key=lambda net: net.getName())
    if len(found) != TRUNK_NETS:
        fail(f"found {len(found)} trunk nets, expected {TRUNK_NETS}")
    return found


def describe(net):
    dbu = net.getBlock().getDbUnitsPerMicron()
    layers = Counter()
    vias = 0
    for shape in wires.shapes(net.getWire()):
        if shape.isVia():
            vias += 1
        else:
            layers[shape.getTechLayer().getName()] += max(shape.getDX(), shape.getDY()) / dbu
    spread = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()))
    return f"{net.getName()}: {sum(layers.values()):.1f} um ({spread}), {vias} vias"


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


if step == "prepare":
    grt_path = os.path.join(results, "5_1_grt.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(grt_path)
    block = design.getBlock()
    nets = trunk_nets(block)
    if any(net.isSpecial() or net.getWire() is not None for net in nets):
        fail("5_1_grt.odb holds the trunk's wires already")
    names = {net.getName() for net in nets}
    others = 0
    for net in block.getNets():
        if not net.isSpecial() and net.getName() not in names:
            net.setSpecial()
            others += 1
    # Window: each trunk net's pins' bounding box, widened
    boxes = []
    for net in nets:
        points = [iterm.getAvgXY()[1:] for iterm in net.getITerms()]
        boxes.append((min(x for x, y in points), min(y for x, y in points),
                      max(x for x, y in points), max(y for x, y in points)))
    window = wires.Window(block, boxes, MARGIN_UM)
    needed = {iterm.getInst().getName() for net in nets for iterm in net.getITerms()}
    cells, shapes = wires.crop(block, window, needed)
    log(f"{others} other nets set aside; window {100 * window.share:.1f}% of the die: "
        f"{cells} cells and {shapes} supply shapes dropped")
    design.writeDef(os.path.join(results, "trunk_scratch.def"))
    log("trunk_scratch.def written")

elif step == "hold":
    grt_path = os.path.join(results, "5_1_grt.odb")
    main_db, main = read(grt_path)
    nets = trunk_nets(main)
    if all(net.isSpecial() and not net.getGuides() for net in nets):
        log("5_1_grt.odb holds the trunk already")
        sys.exit(0)
    if any(net.isSpecial() or net.getWire() is not None for net in nets):
        fail("5_1_grt.odb holds part of the trunk, or trunk wires")
    report = os.path.join(reports, "trunk_route_drc.rpt")
    if not os.path.exists(report):
        fail(f"no route report {report}")
    markers = sum(1 for line in open(report) if line.strip().startswith("violation type:"))
    if markers:
        fail(f"the trunk's route left {markers} violations ({report})")
    routed_db, routed = read(os.path.join(results, "trunk_routed.odb"))
    try:
        for net in nets:
            source = routed.findNet(net.getName())
            if source is None or source.getWire() is None:
                fail(f"{net.getName()} left unrouted")
            log(describe(source))
            wires.copy_wire(source, net, main)
            wires.hold_as_special(net)
            # A special net's global route crashes the router's loading of the
            # guides (mergeSegments, signal 11, in run top_route_6)
            net.clearGuides()
            if wires.special_geometry(net) != wires.geometry(source.getWire()):
                fail(f"special wires of {net.getName()} differ from its route")
    except wires.Fail as error:
        fail(str(error))
    odb.write_db(main_db, grt_path)
    log("5_1_grt.odb written with the trunk held")

elif step == "clear":
    # The trunk's pin stubs can reach into the next row. A cell there fails the
    # placer's blocked-layer check at the fill step (two flops under stubs of
    # clknet_trunk_center and clknet_trunk_pair_w, record rebuild_3), so every placed
    # cell that a trunk shape on M1 to M3 overlaps is moved, while the trunk is held
    # and before the detailed route. The moved cells keep their global routes, and the
    # detailed router joins their pins to them. The trunk's own buffers are held FIRM
    # while the placer runs: a blockage over a stub can cover the buffer that the stub
    # serves, and when they were left PLACED the placer moved trunk_pair_w 0.378 um
    # off its wires, which left clknet_trunk_half_w and clknet_trunk_pair_w open at
    # sign-off (record rebuild_4).
    grt_path = os.path.join(results, "5_1_grt.odb")
    tech = Tech()
    design = Design(tech)
    design.readDb(grt_path)
    block = design.getBlock()
    nets = trunk_nets(block)
    if not all(net.isSpecial() for net in nets):
        fail("5_1_grt.odb does not hold the trunk as special wires")
    names = {net.getName() for net in nets}
    boxes = []
    for net in nets:
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer in {"M1", "M2", "M3"}:
                    boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    trunk_cells = {}
    for inst in block.getInsts():
        if any(iterm.getNet() is not None and iterm.getNet().getName() in names
               for iterm in inst.getITerms()):
            trunk_cells[inst.getName()] = (inst, inst.getLocation(), inst.getOrient(),
                                           inst.getPlacementStatus())

    def under_trunk():
        found = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            if (inst.getName() in trunk_cells or master.isBlock() or not master.isCore()
                    or inst.getPlacementStatus() != "PLACED"):
                continue
            cell = inst.getBBox()
            for x0, y0, x1, y1 in boxes:
                if x1 > cell.xMin() and x0 < cell.xMax() and y1 > cell.yMin() and y0 < cell.yMax():
                    found.setdefault(inst.getName(), []).append((x0, y0, x1, y1))
        return found

    offenders = under_trunk()
    if not offenders:
        log("no cell under the trunk's wires")
        sys.exit(0)
    for name in sorted(offenders):
        log(f"{name} lies under the trunk's wires")
    for inst, _, _, status in trunk_cells.values():
        if status == "PLACED":
            inst.setPlacementStatus("FIRM")
    # Every trunk shape on M1 to M3 is blocked, not only those over the cells to
    # move: with the latter alone the placer put spine_rep_212_850 under another
    # stub of the same trunk.
    blockages = [odb.dbBlockage_create(block, *box) for box in sorted(set(boxes))]
    design.evalTclString("detailed_placement")
    for blockage in blockages:
        odb.dbBlockage_destroy(blockage)
    for name, (inst, location, orient, status) in sorted(trunk_cells.items()):
        inst.setPlacementStatus(status)
        if inst.getLocation() != location or inst.getOrient() != orient:
            fail(f"{name} on the trunk moved from {location} to {inst.getLocation()}")
    left = under_trunk()
    if left:
        fail(f"still under the trunk's wires: {' '.join(sorted(left))}")
    design.evalTclString("check_placement -verbose")
    design.writeDb(grt_path)
    log(f"{len(offenders)} cells moved off the trunk, its {len(trunk_cells)} cells in place; "
        "5_1_grt.odb written again")

elif step == "restore":
    route_path = os.path.join(results, "5_route.odb")
    main_db, main = read(route_path)
    nets = trunk_nets(main)
    if not any(net.isSpecial() for net in nets):
        log("5_route.odb holds the trunk as regular wires already")
        sys.exit(0)
    routed_db, routed = read(os.path.join(results, "trunk_routed.odb"))
    try:
        for net in nets:
            source = routed.findNet(net.getName())
            if not net.isSpecial() or net.getWire() is not None:
                fail(f"{net.getName()} is not held as special wires alone")
            if wires.special_geometry(net) != wires.geometry(source.getWire()):
                fail(f"special wires of {net.getName()} changed since the trunk's route")
            net.destroySWires()
            net.clearSpecial()
            wires.copy_wire(source, net, main)
            log(describe(net))
    except wires.Fail as error:
        fail(str(error))
    odb.write_db(main_db, route_path)
    log("5_route.odb written with the trunk as regular wires")

else:
    fail(f"TRUNK_STEP is '{step}', not prepare, hold or restore")
