# Deodar-ULS trial of the clock leaf split without its routing
#
# Runs flow/clock_leaf.tcl with detailed_route and repair_antennas left out
# and the routed test stood in for, so that the split itself (which nets,
# which driver, the copies' names, pins and places) can be seen on any
# routed database in minutes and a few GB, where the stage's detailed route
# takes about 45 minutes and 44 GB at 12 threads. The database that it
# writes is no layout: the changed nets have no wires. No make target or
# flow stage reads it; scripts/clock_leaf_check.tcl can check it.
#
# The environment is the stage's: FLOW_BUILD, FLOW_LEAF_FROM, FLOW_LEAF_TO,
# FLOW_LEAF_SPEF and FLOW_LEAF_LIMIT.

rename detailed_route {}
proc detailed_route {args} {
  puts "clock leaf trial: detailed_route left out"
}
rename repair_antennas {}
proc repair_antennas {args} {
  puts "clock leaf trial: repair_antennas left out"
  return 0
}
rename design_is_routed {}
proc design_is_routed {args} {
  return 1
}
source flow/clock_leaf.tcl
