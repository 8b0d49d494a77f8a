# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage clock_gates

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}

# ============================================================================
# Ports
# ============================================================================
buffer_ports -inputs -outputs

# ============================================================================
# Global placement
# ============================================================================
# Timing-driven placement keeps resizer changes from every timing iteration,
# which had not finished its first one after 20 minutes at 190,000 cells, so
# timing is repaired once after stitching instead.
global_placement -density 0.60 -routability_driven -pad_left 1 -pad_right 1

# ============================================================================
# Port buffers at their pins
# ============================================================================
# The global placer pulls a port's buffer towards the logic it serves: in
# P17 the AXI read data buffers stood about 200 um from their west-edge pins,
# so each port net carried about 32 fF of wire and the timing model of such
# an output differed from the block by 7 ps. Every port buffer moves to its
# pin, 1 um inside the core, and the wire to the logic becomes an inner net
# that repair buffers. The detailed placer legalizes them there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  lassign [$bterm getFirstPinLocation] found px py
  if {!$found} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set x [expr {min(max($px, [$core xMin] + $margin), [$core xMax] - $margin - [$master getWidth])}]
    set y [expr {min(max($py, [$core yMin] + $margin), [$core yMax] - $margin - [$master getHeight])}]
    $inst setLocation $x $y
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers moved to their pins"

# ============================================================================
# Scan chains
# ============================================================================
set scan_step stitch
source flow/scan.tcl
global_connect
save_stage global_place

# ============================================================================
# Clock mux select
# ============================================================================
# The clock mux cells are dont_touch, and repair_design stops with RSZ-3006
# when it would put a buffer in front of one of them. scan_mode enters far
# from the mux, so the mux pins get a buffer of their own beside the mux, put
# in while the select cell's dont_touch is lifted, and repair is free to
# buffer the long net ahead of it.
set block  [ord::get_db_block]
set mux    [$block findInst u_clkgen.u_mux.u_select]
set select [[$mux findITerm A2] getNet]
set pins   {}
foreach iterm [$select getITerms] {
  if {[$iterm isOutputSignal]} continue
  set name [[$iterm getInst] getName]
  if {![string match u_clkgen.u_mux.* $name]} continue
  lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
}
lassign [$mux getLocation] mux_x mux_y
$mux setDoNotTouch 0
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$select getName]] -load_pins $pins \
  -location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]] \
  -buffer_name clock_select_buffer -net_name clock_select
$mux setDoNotTouch 1
puts "place: [llength $pins] clock mux pins buffered beside the mux"

# ============================================================================
# Repair at the slow corner
# ============================================================================
estimate_parasitics -placement
repair_design
# Repair is bounded to the worst tenth of the failing endpoints and ten
# passes, because the RTL is still about a nanosecond short and an unbounded
# repair had not finished its first pass after several minutes.
# Continuous integration stops short of timing repair, which takes most of
# this stage's time, and judges only constraints, legality and the floorplan.
if {![info exists ::env(REPAIR_TIMING)] || $::env(REPAIR_TIMING)} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 10 -max_passes 10
}

# ============================================================================
# Detailed placement
# ============================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Repair buffers and lockup latches join the supplies
global_connect
save_stage placed
