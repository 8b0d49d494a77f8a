# ----------------------------------------------------------------------------
# cts.tcl : clock trees from the root cells of xbar_clkgen
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage placed
estimate_parasitics -placement

set block [ord::get_db_block]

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
# Trees
# ============================================================================
# SLVT buffers throughout, with the root cells of xbar_clkgen as the roots.
# Sinks on the mux output (the phase counter) form a small tree of their own.
# Clusters of up to 30 registers and 16 inner clock gates take one level off
# each tree; the builder's own choice for clk_div2 was clusters of 10.
set buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list $buffers \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 120 \
  -balance_levels \
  -repair_clock_nets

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
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# ============================================================================
# Legalization
# ============================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

save_corner_stage clock_tree
