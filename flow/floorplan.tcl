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

# Size the core at the starting utilization, square where the macro rows allow.
# The south row is the widest: 9 macro columns, 5 pin channels and the west zone.
set utilization 0.56
set row_height 0.27
set site_width 0.054
set macro_width 16.72
set macro_height 84.0
set channel 10.0
set west_zone 25.0
set east_zone 10.0
set min_band 40.0
set min_width [expr {$west_zone + 9 * $macro_width + 5 * $channel + $east_zone}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {max(sqrt($core_area), $min_width)}]
set height [expr {max($core_area / $width, 2 * $macro_height + $min_band)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "flow: core %.3f x %.3f um, aspect %.3f, band %.1f um" \
  $width $height $aspect [expr {$height - 2 * $macro_height}]]
if {$aspect > 1.3} {
  error "core aspect $aspect is outside 1.0 to 1.3"
}

# Leave a margin between die and core for the pins
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

save_stage 2_1_floorplan
