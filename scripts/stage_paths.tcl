# Deodar-ULS: worst endpoints of a stage on a given extraction
#
# A report for the run records, not a check: the sign-off judges the slack.
# It opens one stage of the flow with one mode's constraints at one corner
# and a SPEF (from `signoff run --only parasitics -D stage=NAME`), and
# prints the worst endpoints of each path group and the worst path of each.
#
#   J_STAGE=5_17_eco2_route J_MODE=func J_CORNER=slow J_SPEF=.../SS.spef \
#   J_SIDE=max FLOW_BUILD=build/flow openroad -exit scripts/stage_paths.tcl
#
# J_SIDE is max (setup) or min (hold).

source flow/common.tcl
set ::clock_tree_built 1
foreach name {J_STAGE J_MODE J_CORNER J_SPEF J_SIDE} {
  if {![info exists ::env($name)]} {
    error "stage paths: $name is not set"
  }
}
if {![file readable $::env(J_SPEF)]} {
  error "stage paths: cannot read $::env(J_SPEF)"
}
open_stage $::env(J_STAGE) constraints/$::env(J_MODE).sdc $::env(J_CORNER) $::env(J_SPEF)
report_checks -path_delay $::env(J_SIDE) -group_path_count 8 -endpoint_path_count 1 -format end
report_checks -path_delay $::env(J_SIDE) -fields {slew cap fanout} -digits 1
