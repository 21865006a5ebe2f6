# Deodar-ULS timing repair after the clock trees

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_1_tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup, then hold at every corner, in the functional mode. Margins
# are in ps. The SRAM inputs need about 50 ps
# of hold, so the margin covers the typical-only SRAM view.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# Legalize, and put the new cells on the supplies
detailed_placement
check_placement -verbose
global_connect

save_stage 4_2_repair
