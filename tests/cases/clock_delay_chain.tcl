# ----------------------------------------------------------------------------
# clock_delay_chain.tcl : buffer chain on one crossing register's clock
# ----------------------------------------------------------------------------
# CASE_ODB=build/flow/cts.odb CASE_OUT=DIR/bad_clocks.odb \
#   openroad -threads 4 -exit -no_init tests/cases/clock_delay_chain.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set chain    16

# ============================================================================
# Design
# ============================================================================
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram_32x46} {
  read_liberty $platform/lib/NLDM/$ram.lib
}
read_db $::env(CASE_ODB)
read_sdc constraints/func.sdc

# ============================================================================
# Victim
# ============================================================================
# The first clk_div2 flop that captures from clk_core on its D pin, so that
# both its clock's skew and a crossing move.
set victim ""
foreach end [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_div2] \
               -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  if {[get_property [$end pin] lib_pin_name] eq "D"} {
    set victim [[$end pin] instance]
    break
  }
}
if {$victim eq ""} { error "clock_delay_chain: no clk_div2 flop captures from clk_core" }
set clock_pin [get_pins -of_objects $victim -filter "lib_pin_name == CLK"]

# ============================================================================
# Chain
# ============================================================================
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [[sta::sta_to_db_inst $victim] getLocation] x y
set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
for {set index 0} {$index < $chain} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $clock_pin] \
    -load_pins $clock_pin -location $location \
    -buffer_name clock_delay_$index -net_name clock_delay_net_$index
}
puts "clock_delay_chain: $chain buffers ahead of [get_full_name $clock_pin]"

write_db $::env(CASE_OUT)
