# Deodar-ULS global placement

source flow/common.tcl
open_stage 2_5_scan

# Split the tie nets so that each load has its own tie cell nearby
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Place at the target density, timing driven unless the run asks otherwise.
# The timing-driven round rebuffers every net and takes about 20 minutes at
# 90,000 cells, so quick runs can turn it off with FLOW_TIMING_DRIVEN=0.
# One net reweighting, at 30% overflow, costs no more than the default two.
set density 0.60
set timing_driven [expr {[info exists ::env(FLOW_TIMING_DRIVEN)] ? $::env(FLOW_TIMING_DRIVEN) : 1}]
if {$timing_driven} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow {30} \
    -density $density -pad_left 1 -pad_right 1
} else {
  global_placement -density $density -pad_left 1 -pad_right 1
}

# Stitch the scan chains by location, and put the new cells on the supplies
source flow/stitch.tcl
global_connect

save_stage 3_1_global
