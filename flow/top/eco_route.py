# mirror_top: the changed nets of the routed database routed again, every other wire kept
#
# Run as openroad -python after eco_repair.tcl. A fresh session's detailed_route takes
# every net with a guide, and the routed database keeps the guides of its first route, so
# on t15 it routed the whole top again. Here each kept net becomes a special net for the
# router, its shapes copied into special wires and its own wire detached. The router then
# routes only the changed nets, and the kept nets get their wires back unchanged. Markers
# left against kept wires are cleared by a second run on the nets that the report names
# (TOP_ECO_REPORT), with every other net held again. TOP_ECO_INPUT_MARKERS names a check
# report of the input database (eco_drc.py) whose nets are routed with the changed ones.

import os
import re
import sys
import time

import odb
import openroad
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import tcl_runner  # noqa: E402

tech = Tech()
design = Design(tech)
tcl = tcl_runner(design, "eco_route")

build = os.environ["TOP_BUILD"]
reports = f"{build}/reports"

tcl("source $::env(TOP_SETTINGS)")
tcl("set_thread_count $thread_count")
tcl("foreach library [cell_libraries SS] { read_liberty $library }")
tcl("read_liberty [partition_library SS]")
tcl(f"read_db {build}/{os.environ['TOP_INPUT']}")
tcl("source $platform_dir/setRC.tcl")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer")
tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
block = openroad.get_db().getChip().getBlock()


def signal_nets():
    return [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial()]


def wire_signature(net):
    wire = net.getWire()
    return None if wire is None else (wire.getLength(), wire.length(), wire.count())


BIN_SIZE = 5000


def box_bins(boxes):
    """Boxes filed by the BIN_SIZE bins that they touch."""
    bins = {}
    for box in boxes:
        for column in range(box[0] // BIN_SIZE, box[2] // BIN_SIZE + 1):
            for row in range(box[1] // BIN_SIZE, box[3] // BIN_SIZE + 1):
                bins.setdefault((column, row), []).append(box)
    return bins


def overlaps_bins(shape, bins):
    x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for column in range(x1 // BIN_SIZE, x2 // BIN_SIZE + 1):
        for row in range(y1 // BIN_SIZE, y2 // BIN_SIZE + 1):
            for ax1, ay1, ax2, ay2 in bins.get((column, row), ()):
                if x1 < ax2 and ax1 < x2 and y1 < ay2 and ay1 < y2:
                    return True
    return False


def any_shape(net, test):
    """True if test holds for one shape of the net's wire."""
    shapes = odb.dbWirePathItr()
    shapes.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            if test(path_shape.shape):
                return True
    return False


# Changed nets
# By default the nets whose pins differ from the signature, and the kept nets over the
# cells that changed. TOP_ECO_REPORT names a router report instead, whose nets alone
# are routed again, for a database that an earlier ECO route left with markers.
tcl("source [file dirname $::env(TOP_SETTINGS)]/eco_common.tcl")


def report_nets(report):
    with open(report) as handle:
        text = handle.read()
    return sorted({name for name in re.findall(r"net:(\S+)", text)})


full_route = os.environ.get("TOP_ECO_FULL_ROUTE") == "1"
if full_route:
    # TOP_ECO_FULL_ROUTE=1 routes every net again, none held, with the route stage's iterations:
    # a trial of a full route after the repairs, against the held-wire rounds (t17 r2).
    changed = signal_nets()
    print(f"ECO: full route, {len(changed)} nets")
elif os.environ.get("TOP_ECO_REPORT"):
    report = os.environ["TOP_ECO_REPORT"]
    if not os.path.exists(report):
        raise SystemExit(f"{report} does not exist")
    # A clock net that a marker names is routed again too: t16h's second run held the clock
    # leaves and rerouted only the signal net between them, which then shorted another leaf.
    changed = [block.findNet(name) for name in report_nets(report)]
    changed = [net for net in changed if net is not None and net.getSigType() not in ("POWER", "GROUND")]
    print(f"ECO: {len(changed)} nets named in {report}")
    # TOP_ECO_RELEASE_MARGIN (um) routes again every signal net with a wire within that
    # distance of a marker. On t17 the markers of the second round's passes stayed where held
    # wires fill the space: 54 of 135 in the 5 um channel between partition 0 and the north
    # edge, which holds about 1,060 buffers, where the router put tap-0 nets on M6 over the
    # partition. There the router needs the neighbours' tracks, not only the marker's nets.
    # Tried on t17's third pass at 3 um: 7,906 nets routed, 46 violations of the router's own
    # (30 still in that channel) and 624 markers on the ECO's nets against 135, most of them
    # end-of-line rules at held line ends beside the nets routed again, so eco_round.sh
    # leaves it off.
    margin = float(os.environ.get("TOP_ECO_RELEASE_MARGIN", "0"))
    if margin > 0:
        dbu = block.getDbUnitsPerMicron()
        boxes = []
        for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(report).read()):
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            boxes.append((int((x1 - margin) * dbu), int((y1 - margin) * dbu),
                          int((x2 + margin) * dbu), int((y2 + margin) * dbu)))
        marker_bins = box_bins(boxes)
        named = {net.getName() for net in changed}
        near = [net for net in signal_nets()
                if net.getName() not in named and net.getSigType() != "CLOCK" and net.getWire() is not None
                and any_shape(net, lambda shape: overlaps_bins(shape, marker_bins))]
        changed += near
        print(f"ECO: {len(boxes)} markers; {len(near)} more nets with wires within {margin} um of one")
    if not changed:
        if re.search(r"violation type", open(report).read()):
            raise SystemExit(f"{report} names markers but no signal or clock net")
        tcl(f"write_db {build}/{os.environ['TOP_OUTPUT']}")
        summary = os.environ.get('TOP_ECO_SUMMARY', 'eco_route_summary.txt')
        with open(f"{reports}/{summary.replace('summary', 'held')}", "w") as handle:
            handle.write("".join(f"{net.getName()}\n" for net in signal_nets() if net.getWire() is not None))
        with open(f"{reports}/{summary}", "w") as handle:
            handle.write("changed_nets 0\ndrc_count 0\n")
        raise SystemExit(0)
else:
    before_count = int(tcl("dict size [read_net_signature $::env(TOP_ECO_SIGNATURE)]"))
    names = tcl("join [changed_net_names $::env(TOP_ECO_SIGNATURE)] \\n").split("\n")
    changed = [block.findNet(name) for name in names if name]
    print(f"ECO: {len(changed)} of {before_count} nets changed")
    if not changed:
        raise SystemExit("no net changed; the ECO stage has nothing to route")
    if os.environ.get("TOP_ECO_INPUT_MARKERS"):
        report = os.environ["TOP_ECO_INPUT_MARKERS"]
        if not os.path.exists(report):
            raise SystemExit(f"{report} does not exist")
        names = {net.getName() for net in changed}
        marked = [block.findNet(name) for name in report_nets(report) if name not in names]
        marked = [net for net in marked if net is not None and net.getSigType() not in ("POWER", "GROUND")]
        changed += marked
        print(f"ECO: {len(marked)} more nets named by the input's markers in {report}")

    # Nets over the changed cells
    # A kept wire on M1 or M2 over a new, resized or moved cell can block or short its pins,
    # and the router cannot move a kept wire. Such nets are routed again too.
    names = tcl("join [changed_instance_names $::env(TOP_ECO_SIGNATURE)] \\n").split("\n")
    bloat = 200
    cell_boxes = []
    for name in names:
        if not name:
            continue
        box = block.findInst(name).getBBox()
        cell_boxes.append((box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat))
    cell_bins = box_bins(cell_boxes)
    low_layers = {"M1", "M2"}


    def over_changed_cell(shape):
        if shape.isVia():
            via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
            if via.getBottomLayer().getName() not in low_layers:
                return False
        elif shape.getTechLayer().getName() not in low_layers:
            return False
        return overlaps_bins(shape, cell_bins)


    changed_set = {net.getName() for net in changed}
    # Clock nets stay as they are: on t16e the tree's wires over new cells were routed
    # again, and the core skew rose from 87.3 to 103.6 ps at SS.
    released = [net for net in signal_nets()
                if net.getName() not in changed_set and net.getWire() is not None
                and net.getSigType() != "CLOCK" and any_shape(net, over_changed_cell)]
    changed += released
    print(f"ECO: {len([n for n in names if n])} cells added, resized or moved; "
          f"{len(released)} kept nets over them routed again")

# Global route
# In a fresh session the incremental global route keeps the guides that the database
# holds and routes none of the nets made by eco_repair.tcl, so the whole design is
# routed globally here and only the changed nets keep their new guides below.
changed_names = {net.getName() for net in changed}
for net in changed:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
# TOP_ECO_ALLOW_CONGESTION=1 lets the global route end over capacity and leaves it to the
# detailed route: t17's ECO left 9 gcells over by 1 or 2 tracks beside the tap-0 ports at the
# north-west edge (GRT-0116).
congestion = " -allow_congestion" if os.environ.get("TOP_ECO_ALLOW_CONGESTION") == "1" else ""
tcl(f"global_route -congestion_iterations $global_route_iterations "
    f"-congestion_report_file {reports}/eco_global_route_congestion.rpt{congestion}")
unguided = [net.getName() for net in changed
            if not net.getGuides() and net.getITermCount() + net.getBTermCount() > 1]
if unguided:
    raise SystemExit(f"{len(unguided)} changed nets have no guide, first {unguided[:5]}")

# Pin access
# swapMaster leaves a resized cell without a pin-access index among indexed ones, and the
# router's writer crashes on that mix after routing, so every index and stored access
# point is cleared and the router finds them all again.
instances = list(block.getInsts())
top_index = max(inst.getPinAccessIdx() for inst in instances)
masters = {}
for inst in instances:
    masters[inst.getMaster().getName()] = inst.getMaster()
    inst.setPinAccessIdx(-1)
for master in masters.values():
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for index in range(top_index + 1):
                mpin.clearPinAccess(index)
for access_point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(access_point)

# Kept nets held as special wires
# Each special box is given a shape type (COREWIRE), since the router reads a box of type
# NONE as a path with extended ends, half its width past each end of the real shape: its
# model of a held wire then ends where the metal does not, and corner spacing and end-of-line
# rules are judged against corners that are not there (T17). In a 30 by 25 um window of
# t17's first marker pass, drt::check_drc with the unchanged nets held this way finds all
# 133 corner-spacing markers of the restored database; held as NONE it finds 85.
started = time.time()
kept = []
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in signal_nets():
    if net.getName() in changed_names:
        continue
    net.clearGuides()
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    shapes = odb.dbWirePathItr()
    shapes.begin(wire)
    while shapes.getNextPath(path):
        while shapes.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "COREWIRE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "COREWIRE")
    kept.append((net, wire, wire_signature(net)))
    net.setSpecial()
    wire.detach()
print(f"ECO: {len(kept)} routed nets held as special wires in {time.time() - started:.0f} s")

# Detailed route
drc_report = f"{reports}/{os.environ.get('TOP_ECO_DRC', 'eco_route_drc.rpt')}"
if os.path.exists(drc_report):
    os.remove(drc_report)
# The route stops sooner than the full route (settings.tcl), and whatever it leaves goes to the
# next marker pass (eco_round.sh).
iterations = "$detailed_route_iterations" if full_route else "$eco_route_iterations"
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} -verbose 1")
# A clean route may leave no report, and the markers' run reads one.
open(drc_report, "a").close()


def violation_nets(report):
    if not os.path.exists(report):
        return 0, set()
    with open(report) as handle:
        text = handle.read()
    count = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
    sources = re.findall(r"^\s*srcs:(.*)$", text, re.MULTILINE)
    if len(sources) != count:
        raise SystemExit(f"{report} has a violation without its sources")
    return count, {name for line in sources for name in re.findall(r"net:(\S+)", line)}


drc_count, _ = violation_nets(drc_report)

# Kept wires restored
moved = []
for net, wire, signature in kept:
    net.destroySWires()
    net.clearSpecial()
    if net.getWire() is not None:
        moved.append(net.getName())
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)
    if wire_signature(net) != signature:
        moved.append(net.getName())
if moved:
    raise SystemExit(f"{len(moved)} kept nets lost their wires, first {moved[:5]}")

open_nets = [net.getName() for net in changed
             if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]

tcl("global_connect")
tcl(f"write_db {build}/{os.environ['TOP_OUTPUT']}")
# The held nets' names, for eco_patches.py: a routed net may come back with the same paths
# and fewer patches, which the router decides, so only a held net must keep every patch.
summary = os.environ.get('TOP_ECO_SUMMARY', 'eco_route_summary.txt')
with open(f"{reports}/{summary.replace('summary', 'held')}", "w") as handle:
    handle.write("".join(f"{net.getName()}\n" for net, _, _ in kept))
with open(f"{reports}/{summary}", "w") as handle:
    handle.write(f"changed_nets {len(changed)}\n")
    handle.write(f"kept_nets {len(kept)}\n")
    handle.write(f"drc_count {drc_count}\n")
    handle.write(f"changed_nets_without_wire {len(open_nets)}\n")
if open_nets:
    raise SystemExit(f"{len(open_nets)} changed nets have no wire, first {open_nets[:5]}")
if drc_count and os.environ.get("TOP_ROUTE_ALLOW_DRC") != "1":
    raise SystemExit(f"{drc_count} violations after the ECO's detailed route, listed in {drc_report}")
