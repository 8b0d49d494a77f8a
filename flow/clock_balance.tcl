# ----------------------------------------------------------------------------
# clock_balance.tcl : the three functional trees balanced at the root
# ----------------------------------------------------------------------------

source flow/corners.tcl

load_corner_stage clock_tree

# The shift-data false path names every SI pin, and OpenSTA spells out that
# pin set for each clock path that the latency measurement reads, which takes
# hours. This stage times nothing else, so it goes.
unset_path_exceptions -from [get_clocks {clk_core clk_div2 clk_div4}] -to [get_pins */SI]
estimate_parasitics -placement

set block  [ord::get_db_block]
set db     [ord::get_db]
set master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Root cells and the clock mux output that feeds them
set mux       [$block findInst u_clkgen.u_mux.u_select]
set root_net  [[$mux findITerm Y] getNet]
set root_pins [dict create \
  clk_div2 [[$block findInst u_clkgen.u_gate_div2.u_icg] findITerm CLK] \
  clk_div4 [[$block findInst u_clkgen.u_gate_div4.u_icg] findITerm CLK] \
  clk_core [[$block findInst u_clkgen.u_buffer_core.u_buffer] findITerm A]]

# ============================================================================
# Root cells back on the mux
# ============================================================================
# The tree builder treats the root gates as sinks of clk_core and delays them
# to clk_core's register latency, so each divided tree then starts that late.
# The root cells go back onto the mux output, and the buffers left without a
# load are removed.
dict for {clock pin} $root_pins {
  $pin disconnect
  $pin connect $root_net
}

set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    incr total
  }
}
puts "clock_balance: $total unloaded clock buffers removed"

# Sinks of clk_core on the mux output (the phase counter's tree) move behind
# the same delay as the clk_core root buffer.
set core_net [odb::dbNet_create $block clock_root_core]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {$iterm eq [dict get $root_pins clk_div2] || $iterm eq [dict get $root_pins clk_div4]} continue
  $iterm disconnect
  $iterm connect $core_net
}
set head [odb::dbInst_create $block $master clock_root_core_buffer]
[$head findITerm A] connect $root_net
[$head findITerm Y] connect $core_net
dict set root_pins clk_core [$head findITerm A]

# ============================================================================
# Delay in front of the earlier trees
# ============================================================================
proc place_at_mux {inst} {
  global mux
  set location [$mux getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}
place_at_mux $head

proc mean_latencies {} {
  estimate_parasitics -placement
  set means {}
  foreach clock {clk_core clk_div2 clk_div4} {
    dict set means $clock [expr {[mean_clock_arrival $clock slow]}]
  }
  return $means
}

# Each delay buffer is put between the mux and the tree's root pin.
proc add_delay {clock count} {
  global block master root_pins root_net
  set pin [dict get $root_pins $clock]
  for {set step 0} {$step < $count} {incr step} {
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_delay_${clock}_*]]
    set buffer [odb::dbInst_create $block $master clock_delay_${clock}_$index]
    set net [odb::dbNet_create $block clock_delay_${clock}_${index}_y]
    set upstream [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $pin connect $net
    dict set root_pins $clock [$buffer findITerm A]
    place_at_mux $buffer
  }
}

set step_ps 12.0
for {set round 0} {$round < 3} {incr round} {
  set means [mean_latencies]
  puts "clock_balance: mean latency at the slow corner $means"
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {clock mean} $means {
    set count [expr {int(round(($target - $mean) / $step_ps))}]
    if {$count > 0} {
      add_delay $clock $count
      incr added $count
    }
  }
  if {!$added} break
  puts "clock_balance: $added delay buffers added"
}

# ============================================================================
# Legalization
# ============================================================================
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

set means [mean_latencies]
puts "clock_balance: final mean latency at the slow corner $means"
report_clock_skew -digits 1

save_corner_stage clock_balance
