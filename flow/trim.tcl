# ----------------------------------------------------------------------------
# trim.tcl : clock leaves of the routed database, one corner to a session
# ----------------------------------------------------------------------------
# Environment: CORNER (typical or slow), ECO_INPUT, ECO_SPEF and ECO_OUTPUT
# (stage names in BUILD). Timed on the extracted parasitics of the ECO
# stage, this session re-drives register clock pins that miss a limit of
# the clock tree, each from a new buffer beside them:
#
# - typical: clock slew. The specification allows 60 ps at every register
#   clock pin at the typical corner. A leaf net whose sinks lie beyond a
#   macro from their buffer is routed around it (R19: 14 arbiter registers
#   east of the table RAM, 78 um of M3 and M4 from a buffer west of it, at
#   85.9 ps). Sinks over 50 ps are grouped by place, and each group gets a
#   sibling of its leaf buffer: the same cell, fed from the leaf buffer's
#   own input net and placed at the group's centre, so that the long wire
#   moves ahead of a buffer and the depth of the tree stays as it was.
# - slow: insertion. The specification allows 350 ps to clk_core's
#   registers and 420 ps to the divided clocks' at the slow corner. A leaf
#   net with a pin within 3 ps of its limit (R19: a queue RAM and eight
#   registers at up to 353.4 ps, on a leaf behind clk_core's always-on
#   buffer and three padding buffers) takes its leaf buffer's input from one
#   plain buffer higher, so every register keeps the one gate above it.
#
# The new cells are legalized with every other cell locked, the changed
# nets lose their wires and get incremental global routes, and the edited
# database goes to the ECO stage's repair sessions and route.

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set corner   $::env(CORNER)
set input    $::env(ECO_INPUT)
set output   $::env(ECO_OUTPUT)
set started  [clock seconds]

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
} else {
  set_thread_count 4
}

# ============================================================================
# Limits
# ============================================================================
set slew_target_ps      50.0
set group_distance_um   15.0
set insertion_limit_ps  {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set insertion_margin_ps 3.0

# ============================================================================
# Libraries, one corner
# ============================================================================
# The clock gate's falling arc carries a condition that OpenSTA reads as no
# rising edge when ENA or SE is held, so the sequential libraries are read
# from copies without it, as in the ECO stage.
set tag [dict get {typical TT slow SS} $corner]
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
  if {$count == 0} { error "trim: no clock gate condition found in $sequential" }
  set file [open $build/liberty/$sequential w]
  puts -nonewline $file $text
  close $file
  read_liberty -corner $corner $build/liberty/$sequential
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty -corner $corner $platform/lib/NLDM/$ram.lib
}

read_db $build/$input.odb
read_spef -corner $corner $build/$::env(ECO_SPEF).spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "trim: $input loaded at the $corner corner after [expr {[clock seconds] - $started}] s"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

# ============================================================================
# Helpers
# ============================================================================
proc db_pin {pin} { return [sta::sta_to_db_pin $pin] }
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  error "trim: [$inst getName] has no input"
}

# The centre of the pins' shapes: a RAM's clock pin lies on its edge.
proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $iterms]
  return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}

# Groups of pins whose cells lie within group_distance_um of one another.
proc groups {iterms} {
  global group_distance_um dbu
  set reach [expr {$group_distance_um * $dbu}]
  set left $iterms
  set result {}
  while {[llength $left]} {
    set group [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set grew 1
    while {$grew} {
      set grew 0
      set rest {}
      foreach candidate $left {
        lassign [[$candidate getInst] getLocation] cx cy
        set near 0
        foreach member $group {
          lassign [[$member getInst] getLocation] mx my
          if {abs($cx - $mx) + abs($cy - $my) <= $reach} { set near 1; break }
        }
        if {$near} { lappend group $candidate; set grew 1 } else { lappend rest $candidate }
      }
      set left $rest
    }
    lappend result $group
  }
  return $result
}

# The detailed placer leaves a new cell that is off the site grid where it
# stands, so the cell is first put on the nearest site of its row, in the
# row's orientation.
proc snap {inst x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + round(double($x - $origin) / $width) * $width}] [$box yMin]
    return
  }
  error "trim: no row at [expr {$y / 1000.0}] um for [$inst getName]"
}

# A new buffer of the given master, fed from net feed, driving the pins.
set added {}
proc redrive {master feed iterms reason} {
  global block added
  set index [llength $added]
  set name "clktrim_${::output}_$index"
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_y"]
  $net setSigType CLOCK
  set old [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $feed }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  lassign [centre $iterms] x y
  snap $inst $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
  puts [format "trim: %s (%s) fed from %s drives %d pins of %s at (%.1f, %.1f): %s" \
    $name [$master getName] [$feed getName] [llength $iterms] [$old getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $reason]
}

# Register clock pins: flops, latches and RAMs, but no clock gate, which is a
# branch of the tree.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match {ICG*} [get_property [$pin instance] ref_name]]} continue
    lappend pins $pin
  }
  return $pins
}

proc report_clock_pins {label} {
  global corner
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
  }
  puts [format "trim: %s: worst clock pin slew %.1f ps at %s (%s)" $label $worst_slew $worst_pin $corner]
}

# ============================================================================
# Cells before the edit
# ============================================================================
# The fillers go first: a new cell can take the number of a removed one.
remove_fillers
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45
global_route -start_incremental
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set touched [dict create]

# ============================================================================
# Typical corner: clock slew at the register pins
# ============================================================================
if {$corner eq "typical"} {
  report_clock_pins "before"
  set over [dict create]
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] <= $slew_target_ps} continue
    set iterm [db_pin $pin]
    dict lappend over [[$iterm getNet] getId] $iterm
  }
  dict for {id iterms} $over {
    set net [odb::dbNet_getNet $block $id]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      puts "trim: [$net getName] is not driven by a buffer; its [llength $iterms] pins are left as they are"
      continue
    }
    set leaf [$driver getInst]
    set feed [[buffer_input $leaf] getNet]
    foreach group [groups $iterms] {
      set worst 0.0
      foreach iterm $group {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      redrive [$leaf getMaster] $feed $group [format "slew %.1f ps" $worst]
      dict set touched [$net getId] $net
      dict set touched [$feed getId] $feed
    }
  }
}

# ============================================================================
# Slow corner: insertion
# ============================================================================
# A leaf net with a register clock pin within insertion_margin_ps of its
# clock's limit is fed one buffer higher: its leaf buffer takes its input
# from the input net of the plain buffer above it, which takes that buffer's
# delay off every pin of the leaf and adds no cell. The leaf buffer keeps
# its place; only its input net is rerouted.
if {$corner eq "slow"} {
  set late [dict create]
  foreach pin [register_clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $insertion_limit_ps $clock]} continue
    set limit [dict get $insertion_limit_ps $clock]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival <= $limit - $insertion_margin_ps} continue
    set net [[db_pin $pin] getNet]
    set worst [expr {[dict exists $late [$net getId]] ? [lindex [dict get $late [$net getId]] 1] : 0.0}]
    if {$arrival > $worst} { dict set late [$net getId] [list $net $arrival $limit [get_full_name $pin]] }
  }
  puts "trim: [dict size $late] leaf nets with a register clock pin within $insertion_margin_ps ps of its insertion limit"
  dict for {id entry} $late {
    lassign $entry net arrival limit name
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      puts "trim: [$net getName] is not driven by a buffer; left as it is"
      continue
    }
    set leaf_input [buffer_input [$driver getInst]]
    set feed [$leaf_input getNet]
    set above [driver_of $feed]
    if {$above eq "" || ![is_buffer [$above getInst]]} {
      puts "trim: the leaf buffer [[$driver getInst] getName] is fed from a gate; left as it is"
      continue
    }
    set higher [[buffer_input [$above getInst]] getNet]
    $leaf_input disconnect
    $leaf_input connect $higher
    dict set touched [$feed getId] $feed
    dict set touched [$higher getId] $higher
    puts [format "trim: %s now fed from %s, above %s (%s at %.1f ps against %.1f)" \
      [[$driver getInst] getName] [$higher getName] [[$above getInst] getName] $name $arrival $limit]
  }
}

# ============================================================================
# Legalization and wires
# ============================================================================
# Only the new cells may move: every other placed cell is locked for the
# detailed placer and set back to PLACED afterwards.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getId]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set file [open $build/${output}_moved.txt w]
foreach inst $added {
  puts $file [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getId] $net }
  }
}
close $file
set destroyed 0
dict for {id net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "trim: [llength $added] buffers added, [dict size $touched] nets changed, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$output.rpt

write_db $build/${output}_edit.odb.tmp
file rename -force $build/${output}_edit.odb.tmp $build/${output}_edit.odb
puts "trim: ${output}_edit written after [expr {[clock seconds] - $started}] s"
