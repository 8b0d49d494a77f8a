# ----------------------------------------------------------------------------
# eco_route.py : detailed route of the changed nets only
# ----------------------------------------------------------------------------
# Run as: openroad -python -exit flow/eco_route.py, with BUILD, ECO_OUTPUT
# and FLOW_THREADS in the environment.

import os
import re
import time

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
output = os.environ["ECO_OUTPUT"]
threads = os.environ.get("FLOW_THREADS", "4")
started = time.time()

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/{output}_edit.odb")
block = design.getBlock()


# evalTclString prints a Tcl error and carries on, so every command runs
# under catch and a failure stops the session.
def tcl(script):
    if design.evalTclString(f"catch {{{script}}} ::eco_message") != "0":
        raise RuntimeError(design.evalTclString("set ::eco_message"))


tcl(f"set_thread_count {threads}")

# ============================================================================
# Wires over new pins
# ============================================================================
# A wire kept on M1 or M2 across a new, resized or moved cell can block its
# pins, and the router then leaves a short against a net that it may not
# move (E1). Such nets lose their wires and get new guides from an
# incremental global route, so they are routed again with the changed nets.
# Each is disconnected from one pin and connected again, which marks it for
# the global router. Clock nets keep their balanced wires.
# The list may name cells of earlier repair sessions that a later one took
# out again; those are skipped.
with open(f"{build}/{output}_moved.txt") as file:
    names = sorted({name.strip() for name in file if name.strip()})
moved = [block.findInst(name) for name in names]
print(f"eco_route: {moved.count(None)} of {len(names)} listed cells no longer in the design")
moved = [instance for instance in moved if instance is not None]
unit = block.getDbUnitsPerMicron()
bin_size = 5 * unit
bins = {}
for instance in moved:
    box = instance.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for x in range(rect[0] // bin_size, rect[2] // bin_size + 1):
        for y in range(rect[1] // bin_size, rect[3] // bin_size + 1):
            bins.setdefault((x, y), []).append(rect)


def over_moved(left, bottom, right, top):
    for x in range(left // bin_size, right // bin_size + 1):
        for y in range(bottom // bin_size, top // bin_size + 1):
            for rect in bins.get((x, y), ()):
                if left < rect[2] and right > rect[0] and bottom < rect[3] and top > rect[1]:
                    return True
    return False


low_layers = {"M1", "M2"}
crossing = []
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.isDoNotTouch() or net.getSigType() != "SIGNAL":
        continue
    paths.begin(wire)
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia()
                if via.getBottomLayer().getName() not in low_layers:
                    continue
            elif box.getTechLayer().getName() not in low_layers:
                continue
            if over_moved(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                found = True
                break
    if found:
        crossing.append(net)

# ============================================================================
# Pins without access point (a route started again)
# ============================================================================
# The router can stop with DRT-1231 on a pin without access point whose net
# no session touched (a trial on R19: a scan enable pin beside new hold
# buffers). flow/Makefile then names the pin in OUTPUT_no_access.txt and
# starts the route again, and the pin's net loses its wire and is routed
# with the changed nets. A name that is not found stops the route.
no_access = f"{build}/{output}_no_access.txt"
if os.path.exists(no_access):
    with open(no_access) as file:
        pins = [line.strip() for line in file if line.strip()]
    listed = {net.getId() for net in crossing}
    for pin in pins:
        # The router prints the name as the database holds it, brackets
        # escaped or not.
        name, _, terminal = pin.rpartition("/")
        instance = block.findInst(name) or block.findInst(name.replace("\\", ""))
        iterm = instance.findITerm(terminal) if instance is not None else None
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            raise RuntimeError(f"eco_route: pin {pin} without access point not found on a net")
        if net.getId() not in listed and not net.isSpecial() and net.getWire() is not None:
            crossing.append(net)
            listed.add(net.getId())
        print(f"eco_route: {pin} had no access point; its net {net.getName()} is routed again")

tcl("""
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45
global_route -start_incremental
""")
kept = 0
for net in crossing:
    iterms = [iterm for iterm in net.getITerms() if not iterm.getInst().isDoNotTouch()]
    bterms = list(net.getBTerms())
    if not iterms and not bterms:
        kept += 1
        continue
    odb.dbWire_destroy(net.getWire())
    if iterms:
        iterms[0].disconnect()
        iterms[0].connect(net)
    else:
        bterms[0].disconnect()
        bterms[0].connect(net)
tcl(f"global_route -end_incremental -congestion_report_file {build}/reports/congestion_{output}_pins.rpt")
print(f"eco_route: {len(crossing) - kept} nets over {len(moved)} moved cells rerouted, {kept} kept "
      f"(only cells under dont_touch), after {time.time() - started:.0f} s")

# ============================================================================
# Held nets (ECO_HOLD=1 only)
# ============================================================================
# With ECO_HOLD=1 every net that keeps its wire is made special for the
# route, with a copy of its shapes as special wiring, so the router sees it
# only as an obstruction and its memory stays at 10 to 19 GB. Its own wire
# and route guides are taken off meanwhile and put back afterwards,
# unchanged. The router then cannot move a held wire, and it measures no
# corner-to-corner spacing between a rerouted wire and a held one: R16's
# held rounds left 68 such faults and one short in the GDS. The default,
# ECO_HOLD=0, routes with every net regular (see the detailed route below).
hold = os.environ.get("ECO_HOLD", "0") == "1"
RECT_OPCODE = 14
held = {}
boxes = 0
decoder = odb.dbWireDecoder()
for net in block.getNets():
    wire = net.getWire()
    if not hold or net.isSpecial() or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                x, y = box.getViaXY()
                odb.dbSBox_create(special, box.getTechVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            boxes += 1

    # Patches are no part of a path, so they are read from the encoding.
    # The decoder gives their layer and point, and the raw entries their
    # offsets, because its getRect takes output arguments that the Python
    # interface cannot return.
    decoder.begin(wire)
    point = None
    rects = None
    count = 0
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif code == odb.dbWireDecoder.RECT:
            if rects is None:
                rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
            left, bottom, right, top = (wire.getData(rects[count] + offset) for offset in range(4))
            count += 1
            odb.dbSBox_create(special, decoder.getLayer(), point[0] + left, point[1] + bottom,
                              point[0] + right, point[1] + top, "NONE")
            boxes += 1

    guides = []
    for guide in net.getGuides():
        # The interface has no destructor for Rect and warns at every release.
        box = guide.getBox()
        box.thisown = False
        guides.append((guide.getLayer(), guide.getViaLayer(), box, guide.isCongested(),
                       guide.isConnectedToTerm(), guide.isJumper()))
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held[net.getName()] = (net, wire, guides)
print(f"eco_route: {len(held)} nets held with {boxes} shapes after {time.time() - started:.0f} s")

# ============================================================================
# Pin access
# ============================================================================
# New and resized cells have no access points, while the others keep those
# of the first route, and the router crashes writing back such a mixed table
# (SIGSEGV in dbITerm::setAccessPoint). The table is cleared, so the router
# computes access for every cell again. No shape changes.
instances = list(block.getInsts())
indexes = [instance.getPinAccessIdx() for instance in instances]
if -1 in indexes and max(indexes) >= 0:
    masters = {instance.getMaster().getName(): instance.getMaster() for instance in instances}
    for instance in instances:
        instance.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for slot in range(max(indexes) + 1):
                    mpin.clearPinAccess(slot)
    for point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(point)
    print(f"eco_route: pin access of {len(masters)} masters cleared")

# ============================================================================
# Detailed route
# ============================================================================
# Without held nets (the default) every wire of the first route stays a
# regular wire that the router may move. The router's first pass runs in its
# incremental mode (rip-up code 3) on 14-gcell workers over the whole die: it
# routes only the nets without a wire and checks every region, so faults of
# the changed wires against kept ones, corner-to-corner spacing included,
# become markers. It runs with the marker and fixed-shape costs of the
# schedule's marker passes: with the first pass's costs (no marker cost) it
# left 2,255 faults in R19's setup round, shorts on M2 to M6 among them. The
# marker passes of the full route's schedule then repair them, with the kept
# wires free to move, until no fault is left, the schedule ends, or ten
# passes have not lowered the count. They all run on 14-gcell workers: on
# 7-gcell workers, with 2,255 faults all over the die, the first of them
# passed the machine's 48 GB within two minutes (R19), since the router keeps
# every finished worker of a quarter of the die until the quarter is written
# back, and with 261 faults left the first 7-gcell pass of R19's second trim
# round passed it too (46.5 GB at a fifth of the pass), where 188 faults of
# the first round had held 33 GB. On 14-gcell workers R19's setup round held
# 36 GB and went from 2,120 faults to 946 in one pass of nine minutes. These passes visit every region as the full route's do, so they
# need the machine to itself (R19's full route peaked at 40.5 GB).
#
# With held nets (ECO_HOLD=1) the first three passes of the full route's
# schedule reroute the changed nets on 14-gcell workers, and the marker passes
# follow as above. A held wire that still blocks a new pin leaves a short or
# spacing fault against a net that the router may not move; such faults are
# counted here and stand in the report.
report = f"{build}/reports/detail_drc_{output}.rpt"
tcl("""
proc marker_passes {passes wide} {
  set counts {}
  set count 0
  foreach pass $passes {
    if {$wide >= 0 && $count > $wide} {
      set pass [lreplace $pass 0 0 14]
    }
    drt::detailed_route_step_drt {*}$pass
    set count [drt::detailed_route_num_drvs]
    puts "eco_route: pass [llength $counts] ($pass) leaves $count violations"
    if {$count == 0} break
    lappend counts $count
    if {[llength $counts] > 10 && [lindex $counts end-10] <= $count} break
  }
}
""")
tcl(f"""
detailed_route -single_step_dr -output_drc {report} -verbose 1
source flow/drt_passes.tcl
if {{{int(hold)}}} {{
  set passes [lrange $drt_passes 0 2]
  foreach pass [lrange $drt_passes 3 end] {{
    if {{[lindex $pass 7] != 1}} {{ lappend passes $pass }}
  }}
}} else {{
  set passes [list {{14 0 8 32 32 32 0.950 3 1}}]
  foreach pass [lrange $drt_passes 3 end] {{
    if {{[lindex $pass 7] != 1}} {{ lappend passes $pass }}
  }}
}}
marker_passes $passes {-1 if hold else 0}
drt::step_end
""")


def read_report():
    with open(report) as file:
        text = file.read()
    return text.count("violation type"), sorted(set(re.findall(r"net:(\S+)", text)) & held.keys())


def restore(net, wire, guides):
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, connected, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(connected)
        guide.setIsJumper(jumper)


violations, blocking = read_report()
print(f"eco_route: {violations} violations left, {len(blocking)} of the nets in them held")

# ============================================================================
# Held nets restored
# ============================================================================
for net, wire, guides in held.values():
    restore(net, wire, guides)
print(f"eco_route: {len(held)} nets restored after {time.time() - started:.0f} s")

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    raise RuntimeError(f"eco_route: {len(unrouted)} nets without wire, first {unrouted[0]}")

# ============================================================================
# Filler cells and output
# ============================================================================
fillers = " ".join(f"{cell}_ASAP7_75t_{vt}" for vt in ("L", "R", "SL") for cell in ("FILLER", "FILLERxp5"))
tcl(f"""
check_antennas
filler_placement {{{fillers}}}
check_placement -verbose
global_connect
write_db {build}/{output}.odb.tmp
file rename -force {build}/{output}.odb.tmp {build}/{output}.odb
file mkdir {build}/gds
write_def {build}/gds/{output}.def
""")
print(f"eco_route: {output} written after {time.time() - started:.0f} s")
