# ----------------------------------------------------------------------------
# cts_trunk.tcl : placed trunks along the centre line, local trees below
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage placed
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]

# ============================================================================
# RAM clock pins
# ============================================================================
# The tree builder puts the RAMs on a macro tree of their own that arrives
# well ahead of the registers. Their clock pins are taken off before the tree
# and joined to the nearest leaf of their own tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ram_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $ram_clocks] / 2}] RAM clock pins set aside"

# ============================================================================
# Root cells
# ============================================================================
# Registers on the mux output move behind the clk_core root buffer, so the
# mux drives the three root cells alone.
set mux        [$block findInst u_clkgen.u_mux.u_select]
set root_net   [[$mux findITerm Y] getNet]
set core_cell  [$block findInst u_clkgen.u_buffer_core.u_buffer]
set div2_cell  [$block findInst u_clkgen.u_gate_div2.u_icg]
set div4_cell  [$block findInst u_clkgen.u_gate_div4.u_icg]
set roots [dict create \
  clk_core [[$core_cell findITerm Y] getNet] \
  clk_div2 [[$div2_cell findITerm GCLK] getNet] \
  clk_div4 [[$div4_cell findITerm GCLK] getNet]]
set moved 0
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[$iterm getInst] in [list $core_cell $div2_cell $div4_cell]} continue
  $iterm disconnect
  $iterm connect [dict get $roots clk_core]
  incr moved
}
puts "cts: $moved mux output sinks moved behind the clk_core root buffer"

# ============================================================================
# Trunks
# ============================================================================
# Each clock gets a binary tree of BUFx16f from its root cell to a tap for
# each 60 um column and half of the strip height. Node positions are fixed
# by the floorplan, so every tap sees about the same wire length.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A node that falls on a macro moves north or south to the macro's edge.
proc free_point {x y} {
  global blockages dbu
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
      set py [expr {($py - $y0 < $y1 - $py) ? $y0 - 2 * $dbu : $y1 + 2 * $dbu}]
    }
  }
  return [list $px $py]
}

proc add_buffer {name x y input} {
  global block trunk_master
  lassign [free_point $x $y] px py
  set inst [odb::dbInst_create $block $trunk_master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$px - $width / 2}] $py
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc inst_center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set columns 8
set column_um 60.0
set middle_um 60.21

proc region_of {x y} {
  global columns column_um middle_um
  return [list [expr {min($columns - 1, int($x / $column_um))}] [expr {$y < $middle_um ? 0 : 1}]]
}

# Each inner clock gate is moved to the centre of its registers, next to
# the root of its own tree. Legalization follows the tree.
set gated_nets {}
set port_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {$inst in [list $div2_cell $div4_cell]} continue
  if {[string match u_idle* [$inst getName]]} {
    lappend port_gates $inst
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated getName]
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  lassign [free_point [expr {$sx / $count}] [expr {$sy / $count}]] px py
  $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $py
}

# ============================================================================
# Port gate branches
# ============================================================================
# The gated registers of a port spread over two or three columns, too wide
# for one local tree. A port gate drives one BUFx16f for each region that
# its registers and inner gates occupy, and stands at the centre of these
# branch buffers. The branch buffers are named as taps, so the padding step
# delays each of them to the others like any tap.
set branch_nets {}
foreach inst $port_gates {
  regexp {u_gate_(div[24])} [$inst getName] -> tag
  set gated [[$inst findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    dict lappend groups [region_of $x $y] [list $iterm $x $y]
  }
  set name [string map {. _} [$inst getName]]
  set gx 0.0
  set gy 0.0
  dict for {region sinks} $groups {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set bx [expr {$sx / [llength $sinks]}]
    set by [expr {$sy / [llength $sinks]}]
    set branch [add_buffer clktap_${tag}_${name}_[join $region _] $bx $by $gated]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend branch_nets [$branch getName]
    set gx [expr {$gx + $bx}]
    set gy [expr {$gy + $by}]
  }
  set count [dict size $groups]
  lassign [free_point [expr {$gx / $count}] [expr {$gy / $count}]] px py

  # The gate drives the wires to its branch buffers as a trunk buffer does,
  # so the RTL's two-fold gate is swapped for the five-fold one.
  $inst swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  $inst setLocation [expr {$px - [[$inst getMaster] getWidth] / 2}] $py
}
puts "cts: [llength $port_gates] port gates, [llength $branch_nets] branch buffers"

set tap_nets {}
dict for {clock net} $roots {
  set tag [string map {clk_ ""} $clock]

  # Sinks by region
  set regions {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_center [$iterm getInst]] x y
    dict lappend regions [region_of $x $y] [list $iterm $x $y]
  }

  # Trunk: repeaters every 78 um to the centre, then one buffer for each
  # branch at every split, so no buffer drives more than one long wire.
  # The west column holds the control unit's 128 counter gates, whose
  # branches are two levels deeper than the registers beside them. They get
  # taps of their own on the trunk root, and the padding after the tree
  # delays them to the rest. The port gates hang on the quarter buffers, one
  # trunk level up, so that gate and branch buffer stand where the column
  # buffer and tap of an ungated register stand.
  set root_x [lindex [inst_center [[$net getFirstOutput] getInst]] 0]
  set driver [add_buffer clktrunk_${tag}_root [expr {$root_x + 3}] 60.2 $net]
  set trunk_root $driver
  set driver [add_buffer clktrunk_${tag}_run0 83 60.2 $driver]
  set driver [add_buffer clktrunk_${tag}_run1 161 60.2 $driver]
  foreach half {0 1} {
    set centre [add_buffer clktrunk_${tag}_c$half 240 60.2 $driver]
    set quarter_x [expr {120 + 240 * $half}]
    foreach pair {0 1} {
      set group [expr {2 * $half + $pair}]
      set quarter [add_buffer clktrunk_${tag}_q$group $quarter_x 60.2 $centre]
      foreach column [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
        set column_net [add_buffer clktrunk_${tag}_p$column [expr {30 + 60 * $column}] 60.2 $quarter]
        foreach row {0 1} {
          if {![dict exists $regions "$column $row"]} continue
          set registers {}
          set gates {}
          set region_gates {}
          foreach sink [dict get $regions "$column $row"] {
            set sink_inst [[lindex $sink 0] getInst]
            if {![string match ICG* [[$sink_inst getMaster] getName]]} {
              lappend registers $sink
            } elseif {[string match u_idle* [$sink_inst getName]]} {
              lappend region_gates $sink
            } else {
              lappend gates $sink
            }
          }
          if {$column > 0} {
            set registers [concat $registers $gates]
            set gates {}
          }
          foreach sink $region_gates {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $quarter
          }
          foreach {suffix sinks feed} [list "" $registers $column_net g $gates $trunk_root] {
            if {![llength $sinks]} continue
            set sx 0.0
            set sy 0.0
            foreach sink $sinks {
              set sx [expr {$sx + [lindex $sink 1]}]
              set sy [expr {$sy + [lindex $sink 2]}]
            }
            set count [llength $sinks]
            set tap [add_buffer clktap_${tag}_${column}_$row$suffix [expr {$sx / $count}] [expr {$sy / $count}] $feed]
            foreach sink $sinks {
              set iterm [lindex $sink 0]
              $iterm disconnect
              $iterm connect $tap
            }
            lappend tap_nets [$tap getName]
          }
        }
      }
    }
  }
}
puts "cts: [llength $tap_nets] taps"

# ============================================================================
# Local trees
# ============================================================================
# The builder gets the tap nets, the port branch nets and every gated net
# below them, because with a net list it builds nothing that is not named.
puts "cts: [llength $gated_nets] gated nets"

set buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets [join [concat $tap_nets $branch_nets $gated_nets] " "] \
  -buf_list $buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 60 \
  -repair_clock_nets

# ============================================================================
# Local roots folded into the taps
# ============================================================================
# The builder starts each local tree with a root buffer beside the tap, which
# drives only the next level. Its loads move onto the tap net and it goes.
# Branch buffers are folded in the same way.
set folded 0
foreach name [concat $tap_nets $branch_nets] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match clkbuf_0_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr folded
  }
}
puts "cts: $folded local root buffers folded into their taps"

# ============================================================================
# RAM clock pins rejoined
# ============================================================================
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

proc leaf_driver_center {net} {
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {inst name} $ram_clocks {
  set root [$block findNet $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 0
  foreach leaf [tree_leaves $root] {
    lassign [leaf_driver_center $leaf] leaf_x leaf_y
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $leaf
      set distance $d
    }
  }
  if {$best eq ""} { error "cts: no leaf of $name for [$inst getName]" }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] \
    [expr {$distance / double($dbu)}]]
}

# ============================================================================
# Legalization
# ============================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

save_corner_stage clock_tree
