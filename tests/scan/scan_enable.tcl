# ----------------------------------------------------------------------------
# scan_enable.tcl : every scan flop's SE follows the scan_en port
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(SCAN_ENABLE_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Stored bad case: one SE pin is moved to the net of a neighbouring D pin.
if {[info exists ::env(SCAN_ENABLE_BAD)] && $::env(SCAN_ENABLE_BAD)} {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set d [[$inst findITerm D] getNet]
    $se disconnect
    $se connect $d
    puts "bad case: SE of [$inst getName] moved to [$d getName]"
    break
  }
}

# A net follows scan_en when its driver is the port, or a buffer whose input
# follows scan_en. Inverters and any other driver break the proof.
set follows [dict create [$port_net getName] 1]
proc follows_scan_en {net} {
  global follows
  set name [$net getName]
  if {[dict exists $follows $name]} { return [dict get $follows $name] }
  dict set follows $name 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set master [[$driver getInst] getMaster]
  if {![regexp {^BUFx} [$master getName]]} { return 0 }
  set result [follows_scan_en [[[$driver getInst] findITerm A] getNet]]
  dict set follows $name $result
  return $result
}

set flops 0
set bad 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![follows_scan_en $net]} {
    incr bad
    if {$bad <= 10} { puts "MISS [$inst getName]/SE does not follow scan_en" }
  }
}
puts "scan flops $flops, SE not following scan_en $bad"
if {$flops == 0} { puts "SCAN ENABLE FAIL no scan flops"; exit 1 }
if {$bad} { puts "SCAN ENABLE FAIL"; exit 1 }
puts "SCAN ENABLE PASS"
