# ----------------------------------------------------------------------------
# floorplan.tcl : die, macro row and pin edges
# ----------------------------------------------------------------------------

source flow/common.tcl

read_physical_libraries
read_slow_libraries
read_verilog $build/synth.v
link_design weywot_xbar
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The outline was sized from the first full synthesis, 4:1 with its long
# axis east-west and the core at 48% utilization, and is frozen with the RTL.
# Later netlists keep it, so utilization is reported rather than set.
set margin      1.08
set die_width   481.680
set die_height  120.420
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2, cells and macros %.1f um2 (%.1f%%)" \
  $die_width $die_height $core_width $core_height [expr {$core_width * $core_height}] $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# ============================================================================
# Zones along the strip
# ============================================================================
# West zone, port columns 0 and 1, centre spine, port columns 2 and 3. Every
# RAM keeps a channel of at least 10 um on its pin edge.
set west_zone 24.0
set channel   10.0
set halo      2.0

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set table_ram    [macros_of fakeram7_256x32]
set calendar_ram [macros_of fakeram_32x46]
if {[llength $table_ram] != 1 || [llength $calendar_ram] != 1} {
  error "floorplan: expected one table RAM and one calendar RAM"
}
lassign [size_of $table_ram]    table_width    table_height
lassign [size_of $calendar_ram] calendar_width calendar_height
set spine [expr {2 * $channel + $table_width + $calendar_width}]

set column [expr {($core_width - $west_zone - $spine) / 4.0}]
set column_x {}
foreach index {0 1 2 3} {
  set x [expr {$margin + $west_zone + $index * $column + ($index >= 2 ? $spine : 0.0)}]
  lappend column_x $x
}
set spine_x [expr {$margin + $west_zone + 2 * $column}]
set middle  [expr {$die_height / 2.0}]

# ============================================================================
# Macro row
# ============================================================================
# Queue RAM p sits in column p mod 4. The RAM of north port p is R0 with its
# pins to the west, the RAM of south port p+4 is MY with its pins to the east,
# and the two stand back to back at mid-height.
set queue_rams {}
foreach inst [macros_of fakeram_256x64] {
  set digits [regexp -all -inline {\d+} [$inst getName]]
  if {[llength $digits] != 1 || [lindex $digits 0] > 7} {
    error "floorplan: no port number in queue RAM [$inst getName]"
  }
  dict set queue_rams [lindex $digits 0] $inst
}
if {[dict size $queue_rams] != 8} { error "floorplan: expected 8 queue RAMs, found [dict size $queue_rams]" }

lassign [size_of [dict get $queue_rams 0]] ram_width ram_height
set pair_width [expr {2 * $ram_width}]
if {$column < $pair_width + 2 * $channel} {
  error [format "floorplan: column of %.2f um holds no RAM pair with its channels" $column]
}

set row_y [expr {$middle - $ram_height / 2.0}]
foreach port {0 1 2 3} {
  set x [expr {[lindex $column_x $port] + ($column - $pair_width) / 2.0}]
  place_macro -macro_name [[dict get $queue_rams $port] getName] \
    -location [list $x $row_y] -orientation R0
  place_macro -macro_name [[dict get $queue_rams [expr {$port + 4}]] getName] \
    -location [list [expr {$x + $ram_width}] $row_y] -orientation MY
}

# Table RAM faces west and calendar RAM east, both at mid-height in the spine.
set x [expr {$spine_x + $channel}]
place_macro -macro_name [$table_ram getName] \
  -location [list $x [expr {$middle - $table_height / 2.0}]] -orientation R0
place_macro -macro_name [$calendar_ram getName] \
  -location [list [expr {$x + $table_width}] [expr {$middle - $calendar_height / 2.0}]] -orientation MY

# Keep-out around every macro
# Rows are cut before the grid is built, so the M1 and M2 rails never cross
# a RAM's own M1 and M2 obstructions.
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set grow [expr {round($halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# ============================================================================
# Pins
# ============================================================================
# North: ports 0-3, south: ports 4-7, each spread over its own column with
# receive pins west of transmit pins. West: clocks, reset and align at
# mid-height, AXI above, scan below. The east edge has no pins. Neighbouring
# pins alternate between two layers, each pin on a track of its layer.
set pin_layers {
  M4 {0.012 0.048 0.024 0.084}
  M5 {0.012 0.048 0.024 0.084}
  M6 {0.016 0.064 0.032 0.096}
  M7 {0.016 0.064 0.032 0.096}
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names edge from to} {
  global pin_layers die_width die_height
  set layers [expr {$edge eq "left" ? {M4 M6} : {M5 M7}}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $pin_layers $layer] offset pitch width length
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      top    { set location [list $along $die_height] }
      bottom { set location [list $along 0.0] }
      left   { set location [list 0.0 $along] }
    }
    set size [expr {$edge eq "left" ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

suppress_message PPL 70

foreach port {0 1 2 3 4 5 6 7} {
  set x0 [expr {[lindex $column_x [expr {$port % 4}]] + 1.0}]
  place_pin_row [concat [ports_matching rx${port}_*] [ports_matching tx${port}_*]] \
    [expr {$port < 4 ? "top" : "bottom"}] $x0 [expr {$x0 + $column - 2.0}]
}

place_pin_row {clk_core scan_clk rst_n div_align} left [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_pin_row [ports_matching s_axi_*] left [expr {$middle + 4.0}] [expr {$die_height - 2.0}]
place_pin_row [ports_matching {scan_mode scan_en scan_in* scan_out*}] left 2.0 [expr {$middle - 4.0}]

save_stage floorplan
