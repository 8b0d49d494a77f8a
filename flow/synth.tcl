# ----------------------------------------------------------------------------
# synth.tcl : ORFS synthesis with the project's ABC script
# ----------------------------------------------------------------------------

# The stock script picks its ABC script from ABC_AREA alone. Defining abc
# first keeps yosys -import from replacing it, so only the script changes.
# The log line that the stock script prints still names its own script.
set abc_map_script [file join [file dirname [file normalize [info script]]] abc_map.script]

proc abc {args} {
  set index [lsearch -exact $args -script]
  if {$index < 0} {
    error "abc called without -script"
  }
  set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $::abc_map_script]
  puts "abc script: $::abc_map_script"
  yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
