# Deodar-ULS placement timing

source flow/common.tcl
set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "3_place"}]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
  set reports $reports/$stage
}
set corners [expr {[info exists ::env(FLOW_REPORT_CORNER)] ? $::env(FLOW_REPORT_CORNER) : {slow fast}}]
open_stage $stage constraints/func.sdc $corners
file mkdir $reports

# Estimate wires before the tree, and extract them once routed
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Every endpoint must be constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
if {$setup_problems ne ""} {
  puts $setup_problems
  error "check_setup found unconstrained or badly clocked points"
}

# Every exception must cover some path
set covered [list \
  resets [llength [find_timing_paths -path_delay max -from [get_ports rst_*_n]]] \
  ring_to_core [llength [find_timing_paths -path_delay max -from [get_clocks ring_clk] -to [get_clocks clk_in]]] \
  core_to_ring [llength [find_timing_paths -path_delay max -from [get_clocks clk_in] -to [get_clocks ring_clk]]]]
foreach {name paths} $covered {
  if {!$paths} {
    error "the $name exception covers no path"
  }
  puts "flow: the $name exception covers paths"
}

# Worst slack of each clock, setup at the slow corner and hold at the fast one.
# A path end lives only until the next search, so read its slack at once.
proc worst_slack {delay corner clock} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}
proc violations {delay corner clock} {
  llength [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}
# With the tree built, each corner is read in a session of its own, so that
# the divided clocks' latency is not mixed between corners
set suffix [expr {[llength $corners] == 1 ? "_$corners" : ""}]
set summary [open $reports/timing$suffix.rpt w]
foreach clock {clk_in clk_half clk_qtr ring_clk} {
  set line [format "%-9s" $clock]
  if {"slow" in $corners} {
    append line [format " setup %8s ps (%d failing) at slow" [worst_slack max slow $clock] [violations max slow $clock]]
  }
  if {"fast" in $corners} {
    append line [format " hold %8s ps (%d failing) at fast" [worst_slack min fast $clock] [violations min fast $clock]]
  }
  puts "flow: $line"
  puts $summary $line
}
close $summary

# Full reports
report_tns -max -digits 1 > $reports/tns$suffix.rpt
if {"slow" in $corners} {
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup_slow.rpt
}
if {"fast" in $corners} {
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/hold_fast.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical$suffix.rpt
report_design_area > $reports/area.rpt
puts "flow: reports in $reports"
