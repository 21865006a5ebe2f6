# Deodar-ULS setup repair after the clock trees

source flow/common.tcl
set ::clock_tree_built 1
open_stage 4_1_tree constraints/func.sdc slow
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer long wires, such as those from the scan ports on the south edge to
# the chains of the ring domain on the north edge, then repair setup at the
# slow corner in the functional mode. Margins are in ps.
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 10 -repair_tns 100

# Legalize, and put the new cells on the supplies
detailed_placement
check_placement -verbose
global_connect

save_stage 4_2_setup
