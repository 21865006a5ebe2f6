# Deodar-ULS floorplan

source flow/common.tcl
read_db $results/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area, counting each flop at the size of its scan twin
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavor]} {
    set master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_${flavor}]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Core outline, fixed at RTL freeze. The areas above at 56% utilization gave
# this core, square within the site and row grid. Stop if the netlist has
# moved the utilization more than a point from that.
set width 254.178
set height 254.340
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "flow: core %.3f x %.3f um, aspect %.3f, starting utilization %.2f%%" \
  $width $height $aspect [expr {100 * $utilization}]]
if {abs($utilization - 0.56) > 0.01} {
  error "starting utilization [format %.2f [expr {100 * $utilization}]]% is more than a point from 56%"
}

# Leave a margin between die and core for the pins
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
