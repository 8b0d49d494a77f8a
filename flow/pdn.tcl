# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan

# ============================================================================
# Supplies
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M6 and M8 both run east-west, so the M7 straps are what join the upper
# mesh to the lower grid. M8 carries no signals, so it is laid at the M7
# pitch. At twice that pitch the narrow calendar RAM, crossed by one M5 strap
# of each net and no VSS strap above, had the worst static drop of the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 9.200 -pitch 21.6 -offset 4.000

# pdngen's default V6 and V8 arrays break the cut spacing rules, so those
# two connections get wider cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# RAM grids
# ============================================================================
# The RAM supply pins are M4 bars, reached by the M5 straps above them.
# The calendar RAM is 6.08 um wide and draws 1 mW: the core grid's M5 pitch
# leaves it one M5 strap of each net, joined to the M6 straps by two vias,
# and no M7 strap of VSS crosses it, so its VSS bars had the block's worst
# static drop (R16's full run: 2.056% against 2%). Its own grid lays M5
# straps of each net at a fifth of the core pitch across it and joins them
# to M6: over the RAM that gives six M5 straps of each net, 90 vias on its
# VSS bars instead of 15, and 12 vias up to M6 instead of 2. The other RAMs are wider
# and keep the core grid's M5, which leaves the M5 tracks over them to
# signals.
define_pdn_grid -name calendar -voltage_domains CORE -macro \
  -instances u_arbiter.u_calendar_ram.u_macro -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid calendar -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid calendar -layers {M4 M5}
add_pdn_connect -grid calendar -layers {M5 M6}

define_pdn_grid -name rams -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# ============================================================================
# Checks
# ============================================================================
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
