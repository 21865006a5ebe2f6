# Deodar-ULS timing repair on the routed database

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(FLOW_ECO_CORNER)
open_stage $::env(FLOW_ECO_FROM) constraints/func.sdc $corner
set block [ord::get_db_block]

# Time on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Note where every cell stands, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair setup at the slow corner or hold at the fast one, then legalize
global_route -start_incremental
if {$corner eq "slow"} {
  repair_timing -setup -setup_margin 0
} else {
  repair_timing -hold -hold_margin 5 -max_buffer_percent 2
}
detailed_placement

# Take the wires off every net of a new or moved cell, so that the router
# routes those nets again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_$corner.rpt

# Route them, and put the new cells on the supplies
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_${corner}_drc.rpt -verbose 1
global_connect
if {![design_is_routed]} {
  error "unrouted nets remain after the repair"
}

save_stage $::env(FLOW_ECO_TO)
