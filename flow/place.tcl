# Deodar-ULS global placement

source flow/common.tcl
open_stage 2_5_scan

# Split the tie nets so that each load has its own tie cell nearby
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Place at the target density, not timing driven unless the run asks for it
# with FLOW_TIMING_DRIVEN=1. Timing-driven placement packed the south RX
# logic into the west zone beside the south macro row, and global routing
# overflowed there on 12,302 and 28,258 edges (runs r1 and r2). Without it the
# same netlist routed globally with no overflow, and setup repair after the
# clock tree left only a scan-in path failing (run r3).
set density 0.60
set timing_driven [expr {[info exists ::env(FLOW_TIMING_DRIVEN)] ? $::env(FLOW_TIMING_DRIVEN) : 0}]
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
