# Bounded route of an ECO (run by ORFS's run target with -python), at both levels
#
# The router given the whole routed top visits every region, however few nets have
# changed: in run top_eco_1 its first iteration took 47 min. Here the route runs in a
# scratch session read from the ECO's DEF, where every net that keeps its wires is
# made special, with its shapes as special wires, so the router sees them as fixed
# and routes only the nets that the ECO changed, on the guides that the ECO's
# incremental global route gave them. Their wires are then copied into the ECO's
# database, whose other nets are never rerouted. The tile's ECO uses it too: there a
# whole-tile incremental route stopped on DRT-1231, a pin without access point on a
# net that the ECO had not touched (run tile_route_3), and held nets need no access.
#
# ECO_ROUTE_STEP=prepare reads the ECO's eco_placed.odb, eco_nets.txt (the changed
# nets) and eco.guide from RESULTS_DIR, and writes the scratch design eco_scratch.def
# with eco_nets.guide for flow/common/scratch_route.tcl, which routes it into
# eco_scratch_routed.odb, and eco_check_boxes.txt, the boxes around those guides
# for the rule check. ECO_ROUTE_STEP=release reads the route's violations and
# releases the held nets that they name for another round, or leaves eco_scratch.clean
# if there are none. ECO_ROUTE_STEP=copy
# copies the routed nets' wires into eco_placed.odb and writes 6_1_fill.odb. Any
# difference between the scratch wires and the copies stops the stage.
# ECO_ROUTE_STEP=compare reads the router's rule check (flow/common/eco_check.sh)
# of 6_1_fill.odb and of the ECO's input 6_final.odb in the same boxes: the held nets
# that a new marker names are released for another round; with no new marker that
# names a held net, the route is done (eco_route.clean).
#
# The compare step exists because the scratch route does not see every fault
# against a held net: after run top_eco_3's route came out clean, sign-off found 28
# corner-spacing faults between nets that it routed and nets that it held, and
# the router's own check of the merged database found the same ones, each absent
# from the database before the ECO.

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import wires  # noqa: E402

env = os.environ
results = env["RESULTS_DIR"]
reports = env["REPORTS_DIR"]
started = time.time()

# Margin of the route's window around the changed nets' guides
MARGIN_UM = 4.0


def log(text):
    print(f"[eco_route {time.time() - started:7.1f} s] {text}", flush=True)


def fail(text):
    print(f"[ERROR eco_route] {text}", flush=True)
    sys.exit(1)


step = env.get("ECO_ROUTE_STEP", "")
if step not in ("prepare", "release", "copy", "compare", "boxes"):
    fail(f"ECO_ROUTE_STEP is '{step}', not prepare, release, copy, compare or boxes")
eco_nets = open(os.path.join(results, "eco_nets.txt")).read().split()
if not eco_nets:
    fail("eco_nets.txt names no net")
wanted = set(eco_nets)



def release(named):
    """Remove the wires of the held nets among named from eco_placed.odb and add them
    to eco_nets.txt; returns their names"""
    main_db = odb.dbDatabase.create()
    odb.read_db(main_db, os.path.join(results, "eco_placed.odb"))
    main = main_db.getChip().getBlock()
    released = []
    for name in sorted(named - wanted):
        net = main.findNet(name)
        if net is None:
            fail(f"net {name} named by the router is not in eco_placed.odb")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        released.append(name)
    if released:
        odb.write_db(main_db, os.path.join(results, "eco_placed.odb"))
        with open(os.path.join(results, "eco_nets.txt"), "a") as names:
            for name in released:
                names.write(name + "\n")
    return released


def write_check_boxes(block, guides):
    check_boxes = wires.check_boxes(block, guides)
    with open(os.path.join(results, "eco_check_boxes.txt"), "w") as sink:
        for box in check_boxes:
            sink.write(" ".join(map(str, box)) + "\n")
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in check_boxes) / block.getDbUnitsPerMicron() ** 2
    log(f"{len(check_boxes)} boxes for the rule check, {area:.0f} um2")


if step == "boxes":
    # The rule check's boxes alone, from eco_nets.guide (to check a round again)
    boxes_db = odb.dbDatabase.create()
    odb.read_db(boxes_db, os.path.join(results, "6_final.odb"))
    write_check_boxes(boxes_db.getChip().getBlock(),
                      wires.read_guides(os.path.join(results, "eco_nets.guide"), wanted))
    sys.exit(0)

if step == "prepare":
    # Scratch session
    tech = Tech()
    design = Design(tech)
    design.readDb(os.path.join(results, "eco_placed.odb"))
    block = design.getBlock()
    log("read eco_placed.odb")

    for name in eco_nets:
        net = block.findNet(name)
        if net is None:
            fail(f"changed net {name} is not in eco_placed.odb")
        if net.getWire() is not None:
            fail(f"changed net {name} still has wires")

    # Guides of the changed nets only
    guides = wires.read_guides(os.path.join(results, "eco.guide"), wanted)
    if len(guides) != len(wanted):
        fail(f"eco.guide holds guides for {len(guides)} of the {len(wanted)} changed nets")
    wires.write_guides(os.path.join(results, "eco_nets.guide"), guides)
    write_check_boxes(block, guides)

    # Window of the route
    # The router's first iteration visits every region of the die and loads what lies
    # there. Given the whole top with only the changed nets to route (run top_eco_2) it
    # reached a tenth of the die in 6 min 40 s. Everything that no changed net's guide
    # comes within MARGIN_UM of is therefore dropped from the scratch session: cells,
    # fill, supply shapes and the held nets' shapes. Dropped cells touch no changed net,
    # and kept shapes are whole, so the router sees every shape near the changed nets.
    window = wires.Window(block, [box[:4] for boxes in guides.values() for box in boxes], MARGIN_UM)
    needed = {iterm.getInst().getName() for name in eco_nets for iterm in block.findNet(name).getITerms()}
    cells, boxes = wires.crop(block, window, needed)
    log(f"window {100 * window.share:.1f}% of the die: {cells} cells and {boxes} supply shapes dropped")

    # Held nets become special
    held = 0
    kept = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in wanted or net.getWire() is None:
            continue
        kept += wires.hold_as_special(net, window)
        held += 1
    log(f"{held} nets held as special wires ({kept} shapes in the window), {len(eco_nets)} to route")

    design.writeDef(os.path.join(results, "eco_scratch.def"))
    log("eco_scratch.def written")

elif step == "release":
    # Held nets that the route shorted or crowded
    # The router cannot move a held net, so a changed net that needs its track stays
    # in violation: in run top_eco_2, 4 shorts on M2 between changed nets and held
    # ones stayed through 64 iterations. The held nets named in the route's
    # violations join the nets to route, their wires removed from eco_placed.odb, and
    # the route runs again. A clean route goes on to the copy and the rule check.
    report = os.path.join(reports, "eco_route_drc.rpt")
    if not os.path.exists(report):
        fail(f"no route report {report}")
    try:
        markers = wires.read_markers(report)
    except wires.Fail as error:
        fail(str(error))
    if not markers:
        open(os.path.join(results, "eco_scratch.clean"), "w").close()
        log("route clean")
        sys.exit(0)
    released = release({name for marker in markers for name in marker[3]})
    if not released:
        fail(f"{len(markers)} violations left among the changed nets alone")
    log(f"{len(markers)} violations: {len(released)} held nets released to the route: {' '.join(released)}")

elif step == "compare":
    # Faults of the merged database
    # Markers at the same place, layer and type in the database before the ECO are
    # not the ECO's: the checker, run on boxes, also marks shapes cut by a box's edge
    # and rules that the kit's cells break (in run top_eco_3's database, 424 markers
    # in the west third of the die before the ECO, 458 after it, 34 of them new).
    folder = os.path.join(reports, "eco_check")
    boxes = [line for line in open(os.path.join(results, "eco_check_boxes.txt")) if line.strip()]
    fresh = []
    counts = [0, 0]
    for index in range(1, len(boxes) + 1):
        markers = []
        for kind in ("base", "eco"):
            path = os.path.join(folder, f"{kind}_{index}.rpt")
            if not os.path.exists(path):
                fail(f"no rule check report {path}")
            try:
                markers.append(wires.read_markers(path))
            except wires.Fail as error:
                fail(str(error))
        counts[0] += len(markers[0])
        counts[1] += len(markers[1])
        fresh.extend(marker for marker in wires.new_markers(markers[1], markers[0]) if marker not in fresh)
    with open(os.path.join(reports, "eco_check_new.rpt"), "w") as sink:
        for kind, layer, box, names in fresh:
            sink.write(f"{kind}/{layer}: {' and '.join(names) or '(no net)'} at {box[0]:.3f} {box[1]:.3f} um\n")
    log(f"rule check in {len(boxes)} boxes: {counts[1]} markers after the ECO, {counts[0]} before it, "
        f"{len(fresh)} new (eco_check_new.rpt)")
    released = release({name for marker in fresh for name in marker[3]})
    if released:
        log(f"{len(released)} held nets released to the route: {' '.join(released)}")
    else:
        # New markers that name no held net are left to sign-off, listed
        open(os.path.join(results, "eco_route.clean"), "w").close()
        log(f"route done: {len(fresh)} new markers name no held net")

else:
    # Copy into the ECO's database
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, os.path.join(results, "eco_scratch_routed.odb"))
    block = routed_db.getChip().getBlock()
    unrouted = [name for name in eco_nets if block.findNet(name).getWire() is None
                and block.findNet(name).getITermCount() + block.findNet(name).getBTermCount() > 1]
    if unrouted:
        fail(f"{len(unrouted)} changed nets left unrouted, first {unrouted[:5]}")
    main_db = odb.dbDatabase.create()
    odb.read_db(main_db, os.path.join(results, "eco_placed.odb"))
    main = main_db.getChip().getBlock()
    copied = 0
    length = 0
    try:
        for name in eco_nets:
            source = block.findNet(name)
            target = main.findNet(name)
            if target is None:
                fail(f"changed net {name} is not in eco_placed.odb")
            if target.getWire() is not None:
                fail(f"changed net {name} has wires in eco_placed.odb")
            if source.getWire() is None:
                continue
            length += wires.copy_wire(source, target, main).getLength()
            copied += 1
    except wires.Fail as error:
        fail(str(error))
    log(f"{copied} nets copied, {length / main.getDbUnitsPerMicron():.1f} um of wire")

    odb.write_db(main_db, os.path.join(results, "6_1_fill.odb"))
    log("6_1_fill.odb written")
