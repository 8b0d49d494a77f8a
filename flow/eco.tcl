# ----------------------------------------------------------------------------
# eco.tcl : one repair round on the routed database
# ----------------------------------------------------------------------------
# Environment: CORNER (slow or fast), ECO_MODE (func or shift), ECO_REPAIR
# (hold, setup, both or none), ECO_INPUT and ECO_OUTPUT (stage names in
# BUILD). ECO_HOLD_BUFFERS bounds the number of hold buffers.

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set corner   $::env(CORNER)
set mode     $::env(ECO_MODE)
set repair   $::env(ECO_REPAIR)
set input    $::env(ECO_INPUT)
set started  [clock seconds]

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 4
}

# ============================================================================
# Libraries, one corner
# ============================================================================
# With both corners loaded, a divided clock takes the slow latency up to its
# divider at the fast corner too, so every session holds one corner.
#
# An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA,
# because the default arc of its falling output carries a condition. In
# shift mode scan_mode holds the root gates open, so the sequential
# libraries are read from copies without that condition.
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
suppress_message STA 1212
file mkdir $build/liberty
foreach vt {LVT RVT SLVT} {
  foreach part {AO OA SIMPLE} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz

  set sequential asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set file [open $platform/lib/NLDM/$sequential]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { error "eco: no clock gate condition found in $sequential" }
  set file [open $build/liberty/$sequential w]
  puts -nonewline $file $text
  close $file
  read_liberty -corner $corner $build/liberty/$sequential
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================
# The SPEF is read ahead of the constraints, because the port budgets take
# the mean clock arrival at the registers when the SDC is read.
# ECO_SPEF names the stage whose parasitics are read, where the input is an
# edited database that has not been routed again.
read_db $build/$input.odb
if {[info exists ::env(ECO_SPEF)]} {
  read_spef -corner $corner $build/$::env(ECO_SPEF).spef
} else {
  read_spef -corner $corner $build/$input.spef
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The resizer estimates the wire of the nets that it buffers with the
# platform's values, and clock wires as in the tree stages.
source $platform/setRC.tcl
set_wire_rc -clock -resistance 1.18619E-02 -capacitance 1.03E-01
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL*}
puts "eco: $input loaded at the $corner corner in $mode mode after [expr {[clock seconds] - $started}] s"

proc report_eco {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "setup violators [sta::endpoint_violation_count max]"
  puts "hold violators [sta::endpoint_violation_count min]"
  puts "slew violators [sta::max_slew_violation_count]"
  puts "capacitance violators [sta::max_capacitance_violation_count]"
}

report_eco "$input, extracted"
if {$repair eq "none"} {
  report_checks -path_delay min -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 20 -format end
  exit
}
set output $::env(ECO_OUTPUT)
file mkdir $build/reports

# ============================================================================
# Routing settings
# ============================================================================
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45

# ============================================================================
# Cells and nets before repair
# ============================================================================
# Each net's signature is the list of its pin objects, so a new load, a
# swapped input pin or a resized cell, whose pins are made anew, changes it.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getId] }
  foreach bterm [$net getBTerms] { lappend pins b[$bterm getId] }
  return [lsort $pins]
}

remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getId] [net_signature $net]
}

# ============================================================================
# Repair
# ============================================================================
# New nets carry no parasitics, and a net that a new buffer splits keeps
# those of the whole routed net, until both are routed and extracted again.
# A trial round on a routed design read +5.0 ps of hold in the session and
# -3.5 ps once routed and extracted (queue RAM write data), so the hold
# margin is 10 ps in functional mode. In shift mode nearly every scan input
# is a short path from the flop before it, and a margin of 10 ps gave 7,116
# hold buffers where 7 endpoints missed by 2.5 ps at most (R19), whose
# 14,218 changed nets took the ECO route past the session's time. Shift
# mode therefore takes a margin of 3 ps: the buffers sit at the scan inputs
# on short new wires.
set hold_margin [expr {$mode eq "shift" ? 3 : 10}]
# The cells' input pins load a net more at the fast corner than at the slow
# one (R19 after the trim stage: sign-off read 23.09 fF at the fast corner
# against a limit of 23.04 on a net that it reads at 22.25 fF at the slow
# corner), so every repair_design keeps a capacitance margin of 6%. The hold
# sessions at the fast corner cannot repair it themselves: repair_design
# after their buffers stops with RSZ-0074 on the incremental global routes,
# and their timer counted no capacitance pin over the limit on that net.
set cap_margin 6
# ECO_SETUP_MARGIN (ps) is 0 but in the last rounds, which repair setup with
# a margin for the move of their own route (flow/Makefile).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set_placement_padding -global -left 1 -right 1

# The resizer's rebuffering builds each net's tree from its incremental
# global route, and stops the session with RSZ-0074 where that route reaches
# fewer pins than the net has (R23, trim stage: a net of 9 pins whose route
# reached 1, in the second setup session). The moves made until then stay in
# the database. Setup repair then runs again without rebuffering (sizing,
# pin swaps, buffer removal, cloning and load splitting), and any other
# error still stops the session. A repair_design that stops so leaves its
# slew and capacitance pins to the report below and to the report sessions.
proc stopped_on_route_tree {message} {
  return [string match "*RSZ-0074*" $message]
}
proc repair_setup {margin} {
  if {[catch {repair_timing -setup -setup_margin $margin} message]} {
    if {![stopped_on_route_tree $message]} { error $message }
    puts "eco: setup repair stopped with RSZ-0074; it runs again without rebuffering"
    repair_timing -setup -setup_margin $margin -skip_buffering
  }
}
proc repair_slew {cap_margin} {
  if {[catch {repair_design -cap_margin $cap_margin} message]} {
    if {![stopped_on_route_tree $message]} { error $message }
    puts "eco: repair_design stopped with RSZ-0074; its remaining pins are counted below"
  }
  size_slew_drivers
}

# repair_design judges slew on its own wire estimate, and can leave a pin
# that the extracted parasitics put over the limit (R24, trim stage: 9 pins
# up to 361.5 ps against 320 on three nets of a NOR2x1, an AO21x1 and an
# INVx1, which it counted as repaired with no cell changed). Each driver of
# a net with such a pin is therefore replaced by the smallest equivalent
# cell of its family (drive strength or threshold voltage) under which
# every pin of the net reads 90% of its limit or less on those parasitics,
# or by the largest if none does. A driver with no other cell gets a BUFx4
# beside it, whose new net is timed without wire until it is routed.
proc slew_report {args} {
  # The command is evaluated in the scope of with_output_to_variable, so it
  # is built here with its arguments.
  sta::with_output_to_variable text [list report_check_types -max_slew {*}$args]
  # With -violators and no violator the report is empty.
  if {[string trim $text] ne "" && ![regexp {max slew} $text]} { error "eco: unread slew report: $text" }
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    }
  }
  return $rows
}
proc net_slew_ratio {net} {
  set worst 0.0
  foreach row [slew_report -net $net -max_count 100] {
    lassign $row pin limit slew
    if {$limit > 0} { set worst [expr {max($worst, $slew / $limit)}] }
  }
  return $worst
}
set ::slew_buffers 0
proc size_slew_drivers {} {
  set drivers [dict create]
  foreach row [slew_report -violators] {
    set pin [sta::find_pin [lindex $row 0]]
    if {$pin eq "NULL"} { error "eco: slew pin [lindex $row 0] not found" }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
    }
  }
  dict for {name net} $drivers {
    set inst [sta::find_instance $name]
    set cell [$inst liberty_cell]
    set from [get_name $cell]
    if {![regexp {^(.*)x[0-9p]+f?_ASAP7_75t_[A-Z]+$} $from -> family]} {
      puts "eco: slew driver $name ($from) has no family to size in"
      continue
    }
    set candidates {}
    foreach other [get_lib_cells */${family}x*_ASAP7_75t_*] {
      set other_name [get_name $other]
      if {[regexp {x1p|xp|SDF|ICG|DFFHQx4|DLL} $other_name]} continue
      if {![sta::equiv_cells $cell $other]} continue
      lappend candidates [list [get_property $other area] $other_name $other]
    }
    set before [net_slew_ratio $net]
    set chosen ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate area other_name other
      if {$other_name eq $from} continue
      replace_cell $inst $other
      set ratio [net_slew_ratio $net]
      set chosen $other_name
      if {$ratio <= 0.9} break
    }
    if {$chosen eq ""} {
      # A register with no other cell allowed (scan flops are not resized)
      # gets a buffer beside it that drives the whole net.
      set dbinst [sta::sta_to_db_inst $inst]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$dbinst getLocation] x y
      # Without -buffer_name the command crashes in odb's name maker.
      set tag [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_full_name $net] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slewbuf_${tag}_[incr ::slew_buffers] -net_name slewnet_${tag}_$::slew_buffers
      puts [format "eco: slew driver %s (%s) has no other cell; a BUFx4 drives its net, at %.2f of its limit before" $name $from $before]
      continue
    }
    puts [format "eco: slew driver %s %s to %s, net at %.2f to %.2f of its limit" $name $from $chosen $before $ratio]
  }
}
switch -- $repair {
  hold {
    # A bounded repair stops with RSZ-0060 once the count is passed, and
    # keeps the buffers inserted until then.
    if {[info exists ::env(ECO_HOLD_BUFFERS)]} {
      set percent [expr {100.0 * $::env(ECO_HOLD_BUFFERS) / [llength [$block getInsts]]}]
      if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $percent} message]} {
        if {$message ne "RSZ-0060"} { error $message }
        puts "eco: hold repair stopped at $::env(ECO_HOLD_BUFFERS) buffers"
      }
    } else {
      repair_timing -hold -hold_margin $hold_margin
    }
  }
  setup {
    repair_slew $cap_margin
    repair_setup $setup_margin
  }
  both {
    repair_slew $cap_margin
    repair_setup $setup_margin
    repair_timing -hold -hold_margin $hold_margin
  }
  default { error "eco: unknown repair $repair" }
}
report_eco "after $repair repair, new nets without wire"

# ============================================================================
# Legalization
# ============================================================================
# Only new and resized cells may move: every other placed cell is locked
# for the detailed placer and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before_cells $id]} continue
  lassign [dict get $before_cells $id] master x y status
  if {$status ne "PLACED" || $master ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Wires of changed nets
# ============================================================================
# A net is rerouted when its pins changed or one of its cells is new, was
# resized or moved.
set moved {}
set added 0
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $before_cells $id]} {
    incr added
    lappend moved $inst
    continue
  }
  lassign [dict get $before_cells $id] master x y
  if {$master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set changed [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getId] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set id [$net getId]
  if {![dict exists $before_nets $id] || [dict get $before_nets $id] ne [net_signature $net]} {
    dict set changed $id $net
  }
}
set destroyed 0
dict for {id net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set file [open $build/${output}_moved.txt w]
foreach inst $moved { puts $file [$inst getName] }
close $file
puts "eco: $added cells added, [llength $moved] cells new, resized or moved"
puts "eco: [dict size $changed] nets changed, $destroyed wires removed"

global_route -end_incremental -congestion_report_file $build/reports/congestion_$output.rpt

# ============================================================================
# Output
# ============================================================================
# Detailed routing, fillers and the final database follow in eco_route.py.
write_db $build/${output}_edit.odb.tmp
file rename -force $build/${output}_edit.odb.tmp $build/${output}_edit.odb
puts "eco: ${output}_edit written after [expr {[clock seconds] - $started}] s"
