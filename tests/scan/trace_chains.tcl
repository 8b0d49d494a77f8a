# ----------------------------------------------------------------------------
# trace_chains.tcl : scan chain description from the stitched database
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_lef $platform/lef/$ram.lef
}
read_db $::env(SCAN_ODB)

set block [ord::get_db_block]

# Next chain element behind a net
# Buffers, hold buffers and inverters that repair put on the scan path are
# followed. The result is a list of {kind object inversion}, where kind is
# flop, latch or port, and the inversion counts from the given net.
proc next_elements {net} {
  set found {}
  set visited [dict create]
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inversion
    if {[dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversion]
      } elseif {[string match DLL* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list latch $inst $inversion]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output $inversion] }
      } elseif {[string match INV* $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {1 - $inversion}]] }
      }
    }
  }
  return $found
}

# ============================================================================
# Trace
# ============================================================================
set output [open $::env(SCAN_CHAINS).tmp w]
puts $output "# Scan chains of [$block getName], traced from $::env(SCAN_ODB) by tests/scan/trace_chains.tcl"
puts $output "# chain INDEX SCAN_IN SCAN_OUT flops N latches N inversion INVERSION"
puts $output "# element KIND INSTANCE MASTER OUTPUT_PIN INVERSION_FROM_SCAN_IN"

set in_chain [dict create]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  if {$net eq "NULL"} { error "trace: scan_in\[$chain\] has no net" }
  set inversion 0
  set elements {}
  set flops 0
  set latches 0
  set last "scan_in\[$chain\]"
  while 1 {
    set next [next_elements $net]
    if {[llength $next] == 0} { error "trace: chain $chain ends after $last, nothing scan-related on net [$net getName]" }
    if {[llength $next] > 1} {
      set names [lmap entry $next { [lindex $entry 1] getName }]
      error "trace: chain $chain forks after $last into [join $names {, }]"
    }
    lassign [lindex $next 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }

    set name [$object getName]
    if {[dict exists $in_chain $name]} {
      error "trace: chain $chain reaches $name a second time, first seen in chain [dict get $in_chain $name]"
    }
    dict set in_chain $name $chain
    if {$kind eq "flop"} {
      set pin QN
      set inversion [expr {1 - $inversion}]
      incr flops
    } else {
      set pin Q
      incr latches
    }
    lappend elements [list $kind $name [[$object getMaster] getName] $pin $inversion]
    set net [[$object findITerm $pin] getNet]
    if {$net eq "NULL"} { error "trace: chain $chain stops at $name, $pin is open" }
    set last $name
  }
  if {$scan_out ne "scan_out\[$chain\]"} { error "trace: chain $chain from scan_in\[$chain\] ends on $scan_out" }

  puts $output "chain $chain scan_in\[$chain\] $scan_out flops $flops latches $latches inversion $inversion"
  foreach element $elements {
    puts $output "element [join $element]"
  }
  incr chain
}
close $output

# ============================================================================
# Coverage
# ============================================================================
# Every scan flop must sit on exactly one chain. Flops without a scan twin are
# only counted.
set missing {}
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    if {![dict exists $in_chain [$inst getName]]} { lappend missing [$inst getName] }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match scan_lockup_* [$inst getName]]} {
    incr unscanned
  }
}
if {[llength $missing] > 0} {
  error "trace: [llength $missing] scan flops on no chain, first [lindex $missing 0]"
}
if {$chain == 0} { error "trace: no scan_in port found" }
file rename -force $::env(SCAN_CHAINS).tmp $::env(SCAN_CHAINS)
puts "trace: $chain chains, [dict size $in_chain] elements, $unscanned flops or latches outside the chains"
