# Deodar-ULS hold repair in the scan shift mode

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_2_repair constraints/shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold on the chains, which the functional mode does not time
repair_timing -hold -hold_margin 15 -max_buffer_percent 10

# Legalize, and put the new cells on the supplies
detailed_placement
check_placement -verbose
global_connect

save_stage 4_cts
