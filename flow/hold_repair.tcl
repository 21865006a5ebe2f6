# Deodar-ULS hold repair after the clock trees

source flow/common.tcl
set ::clock_tree_built 1
set mode $::env(FLOW_HOLD_MODE)
open_stage $::env(FLOW_HOLD_FROM) constraints/$mode.sdc fast
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold at the fast corner, with 5 ps of margin. A 15 ps margin took
# 9,974 buffers in the functional mode and crowded the west zone until
# global routing overflowed. In the shift mode this repairs the chains, which
# the functional mode times only partly. The buffer budget covers the
# crossings into the divided domains, whose trees reach their flops up to
# 110 ps after the core tree at FF. Should it run out, the misses left are
# kept for the repair after routing.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 25} message]} {
  puts "flow: hold repair stopped: $message"
}

# Legalize, and put the new cells on the supplies
detailed_placement
check_placement -verbose
global_connect

save_stage $::env(FLOW_HOLD_TO)
