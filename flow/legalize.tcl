# Deodar-ULS port buffers, electrical repair and legalization

source flow/common.tcl
open_stage 3_1_global
estimate_parasitics -placement

# Free the scan enable, which each mode holds by case analysis, so that the
# port buffer and repair below treat its tree like any other net
unset_case_analysis [get_ports scan_en]

# Buffer every port. scan_mode stays held by case analysis, which buffer_ports skips.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
insert_buffer -net [$scan_mode_net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_mode_buffer

# Repair slew, capacitance and fanout
repair_design

# Legalize, and put the new cells on the supplies
detailed_placement
check_placement -verbose
global_connect

# Count what was placed
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    if {[regexp {^(BUF|INV)} $master]} {
      dict incr counts buffers_and_inverters
    }
    if {[regexp {^(SDFH|DFF)} $master]} {
      dict incr counts flops
    }
    if {[string match *_ASAP7_75t_SL $master]} {
      dict incr counts slvt
    }
  }
}
set report [open $reports/placed_cells.rpt w]
dict for {kind count} $counts {
  puts "flow: $kind $count"
  puts $report "$kind $count"
}
close $report
save_stage 3_place
