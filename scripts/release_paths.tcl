# Deodar-ULS release paths
#
# Reads the hand-off netlist, SPEF and resolved SDC of one mode and corner in
# a plain timing session and reports, for the run records, the worst
# endpoints and release 1.1's worst setup path (func, SS: the reorder
# buffer's read_release_block[1] to link_next[1]) or worst hold path (FF:
# through south_rx_tdata[251]). It is a report, not a check: the sign-off
# judges the slack. It stops with an error when a view is missing.
#
#   M=func C=slow sta -no_init -exit scripts/release_paths.tcl
#   M=shift C=fast sta -no_init -exit scripts/release_paths.tcl

set corner $::env(C)
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set h build/flow/handoff
foreach file [list $h/deodar_uls.v $h/deodar_uls_${corner}.spef $h/deodar_uls_$::env(M)_${corner}.sdc] {
  if {![file readable $file]} {
    puts "FAIL release paths: cannot read $file"
    exit 2
  }
}
suppress_msg 1212
foreach flavor {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${release}
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_verilog $h/deodar_uls.v
link_design deodar_uls
read_spef $h/deodar_uls_${corner}.spef
read_sdc $h/deodar_uls_$::env(M)_${corner}.sdc
if {$::env(M) eq "func" && $corner eq "slow"} {
  report_checks -path_delay max -from [get_cells {u_reorder_buffer.read_release_block[1]*}] -to [get_cells {u_reorder_buffer.link_next[1]*}] -digits 1 -format end
  report_checks -path_delay max -group_path_count 3 -digits 1 -format end
  report_checks -path_delay max -digits 1
}
if {$corner eq "fast"} {
  report_checks -path_delay min -through [get_ports {south_rx_tdata[251]}] -digits 1 -format end
  report_checks -path_delay min -group_path_count 3 -digits 1 -format end
  report_checks -path_delay min -digits 1
}
