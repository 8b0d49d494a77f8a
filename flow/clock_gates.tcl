# ----------------------------------------------------------------------------
# clock_gates.tcl : clock gate test enables and root cell placement
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found [$iterm getInst] }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# ============================================================================
# Root cells
# ============================================================================
# The root cells are the clock mux behind the clk_core pin and every gate or
# buffer on the mux output, found by tracing from the pin.
set root_cells {}
foreach mux [loads_of [[$block findBTerm clk_core] getNet]] {
  lappend root_cells $mux
  foreach inst [loads_of [output_net $mux]] {
    if {[regexp {^(ICG|BUF)} [[$inst getMaster] getName]]} { lappend root_cells $inst }
  }
}
set root_gates [lmap inst $root_cells { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $root_gates] != 2} { error "clock_gates: expected 2 root gates, found [llength $root_gates]" }

# ============================================================================
# Test enables
# ============================================================================
# Root gates bypass the dividers on scan_mode. Every other gate must open on
# scan_en during shift, and one whose test enable was left tied is moved there.
set scan_mode   [[$block findBTerm scan_mode] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test_enable [[$inst findITerm SE] getNet]
  if {$inst in $root_gates} {
    if {$test_enable ne $scan_mode} { error "clock_gates: root gate [$inst getName] has its test enable off scan_mode" }
    continue
  }
  if {$test_enable ne $scan_enable} {
    [$inst findITerm SE] connect $scan_enable
    incr moved
  }
}
puts "clock_gates: $gates gates, $moved test enables moved to scan_en"

# ============================================================================
# Port gates
# ============================================================================
# Each port has one gate on each divided branch, fed straight from its root
# gate, and every other gate of the port's ingress and egress sits below it.
set port_gates 0
foreach port {0 1 2 3 4 5 6 7} {
  foreach branch {div2 div4} {
    set inst [$block findInst u_idle$port.u_gate_$branch.u_icg]
    if {$inst eq "NULL"} { error "clock_gates: no $branch gate for port $port" }
    set root [$block findInst u_clkgen.u_gate_$branch.u_icg]
    if {[[$inst findITerm CLK] getNet] ne [[$root findITerm GCLK] getNet]} {
      error "clock_gates: port $port $branch gate is not on the clk_$branch root"
    }
    incr port_gates
  }
}
puts "clock_gates: $port_gates port gates on the divided roots"

# ============================================================================
# Root placement
# ============================================================================
# The root cells sit side by side at the west end of the centre line, beside
# the clock pins, and stay fixed so every tree starts from the same spot.
# Four sites between them leave room for the placement padding.
set middle [expr {[[$block getDieArea] yMax] / 2}]
set row ""
foreach candidate [$block getRows] {
  set box [$candidate getBBox]
  if {[$box yMin] <= $middle && [$box yMax] > $middle && [$box xMin] < 30 * $dbu} { set row $candidate }
}
if {$row eq ""} { error "clock_gates: no row at the centre line" }

set site [[$row getSite] getWidth]
set x [expr {[[$row getBBox] xMin] + 20 * $site}]
set y [[$row getBBox] yMin]
foreach inst $root_cells {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site}]
}
puts "clock_gates: [llength $root_cells] root cells placed at the clock pins"

save_stage clock_gates
