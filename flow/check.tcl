# ----------------------------------------------------------------------------
# check.tcl : constraint, macro and supply checks on a placed database
# ----------------------------------------------------------------------------
# BUILD=... STAGE=global_place openroad -exit -no_init flow/check.tcl
# The Makefile also fails this step on any STA "not found" warning in its log,
# which is how a constraint that matches nothing shows up.

source flow/common.tcl

read_slow_libraries
read_physical_libraries
read_db $build/$::env(STAGE).odb
read_sdc constraints/flow.sdc

set failures 0

# ============================================================================
# Constraints
# ============================================================================
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
  puts $text
  puts "check: timing setup is not clean"
  incr failures
}

# ============================================================================
# Macros
# ============================================================================
# Both modes are loaded at once here, so registers see scan_clk and a
# functional clock; the per-mode SDC files are checked by signoff --early.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isPlaced]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "check: macro [$inst getName] is not placed inside the die"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: macro [$inst getName] has orientation [$inst getOrient]"
    incr failures
  }
}
foreach a [$block getInsts] {
  if {![[$a getMaster] isBlock]} { continue }
  foreach b [$block getInsts] {
    if {$a eq $b || ![[$b getMaster] isBlock]} { continue }
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    set apart [expr {[$boxa xMax] <= [$boxb xMin] || [$boxb xMax] <= [$boxa xMin]
                     || [$boxa yMax] <= [$boxb yMin] || [$boxb yMax] <= [$boxa yMin]}]
    if {!$apart && [$a getName] < [$b getName]} {
      puts "check: macros [$a getName] and [$b getName] overlap"
      incr failures
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "check: $unconnected supply pins are unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check: grid of $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "CHECK FAIL: $failures problems"
  exit 1
}
puts "CHECK PASS"
