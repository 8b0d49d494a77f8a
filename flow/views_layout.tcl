# ----------------------------------------------------------------------------
# views_layout.tcl : abstract, netlist and parasitics of the final block
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set views    $::env(VIEWS)

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

read_db $build/trim.odb
set block [ord::get_db_block]
file mkdir $views

# ============================================================================
# Abstract
# ============================================================================
# The writer covers every layer it finds wired, implants included, with the
# bounding box of the block's shapes, which stops short of the outline. The
# obstructions are therefore written again: M1 to M8 over the whole outline,
# since M8 holds the block's own straps, and nothing on M9, where the supply
# pins are the only shapes and the chip grid lands on them.
write_abstract_lef -bloat_occupied_layers $views/weywot_xbar.lef.tmp

set source [open $views/weywot_xbar.lef.tmp]
set text [read $source]
close $source
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} { error "views: no obstruction section in the abstract" }

set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set outline [format "%g %g %g %g" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

set obstructions "\n  OBS"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {[$tech findLayer $name] eq "NULL"} { error "views: no layer $name in the technology" }
  append obstructions "\n    LAYER $name ;\n      RECT $outline ;"
}
set text [string replace $text $start [expr {$end - 1}] $obstructions]

set target [open $views/weywot_xbar.lef w]
puts -nonewline $target $text
close $target
file delete $views/weywot_xbar.lef.tmp

# ============================================================================
# Netlist
# ============================================================================
# Taps, fillers and decaps carry supply pins alone and have no Liberty model,
# so they stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { dict set physical [$master getName] 1 }
}
puts "views: netlist leaves out [join [lsort [dict keys $physical]]]"
write_verilog -remove_cells [dict keys $physical] $views/weywot_xbar.v

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves the slow and
# the fast corner, as in the flow's own clock report.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/weywot_xbar.spef.tmp
file rename -force $views/weywot_xbar.spef.tmp $views/weywot_xbar.spef
