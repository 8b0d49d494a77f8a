# ----------------------------------------------------------------------------
# tapcell.tcl : well taps and row end caps
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage pdn

# Taps every 25 um in each row keep every cell well inside the 30 um rule,
# and end caps give the short rows beside the RAMs their own taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

global_connect

save_stage tapcell
