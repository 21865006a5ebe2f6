# Deodar-ULS macro placement

source flow/common.tcl
read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set west_zone 25.0
set channel 10.0
set halo 2.0
# Space between the macros of one column. The two descriptor SRAMs abutted
# on runs r5 and r7, and the wire from the top read data pin of the lower
# one broke the M4 spacing to the upper one's obstruction (at (130.74,
# 44.14) um), the one router violation left on both.
set stack_gap 1.0

# Find the banks by master and name
set bypass [sram_bank fakeram_256x128 *bypass*]
set reorder [sram_bank fakeram_256x128 *reorder*]
set descriptor [sram_bank fakeram_256x64 *]
foreach {group count} [list bypass 4 reorder 12 descriptor 2] {
  if {[llength [set $group]] != $count} {
    error "found [llength [set $group]] $group macros, expected $count"
  }
  puts "flow: $group macros [lmap inst [set $group] {$inst getName}]"
}

# Rows of columns from the west, each a list of macros stacked from the core edge.
# Pins are on one long edge, so neighbours alternate the side they face and
# each facing pair shares one pin channel.
set south_row [list \
  [lrange $bypass 0 0] [lrange $bypass 1 1] [lrange $bypass 2 2] [lrange $bypass 3 3] \
  $descriptor \
  [lrange $reorder 0 0] [lrange $reorder 1 1] [lrange $reorder 2 2] [lrange $reorder 3 3]]
set north_row [lmap bank [lrange $reorder 4 11] {list $bank}]

# Orientation by row and pin side. The south row is flipped so that the read
# data pins, at the bottom of the unflipped macro, face the band between rows.
set orientation(south,east) R180
set orientation(south,west) MX
set orientation(north,east) MY
set orientation(north,west) R0

foreach row {south north} {
  set x [expr {$core_left + $west_zone}]
  set side east
  foreach column [set ${row}_row] {
    if {$side eq "west"} {
      set x [expr {$x + $channel}]
    }
    set width [expr {double([[[lindex $column 0] getMaster] getWidth]) / $dbu}]
    set y [expr {$row eq "south" ? $core_bottom : $core_top}]
    foreach inst $column {
      set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
      if {$row eq "north"} {
        set y [expr {$y - $height}]
      }

      # place_macro moves a macro up until its pins sit on M4 tracks, so the
      # north row asks for one M4 pitch lower to stay inside the core
      set inside [expr {$row eq "south" ? 0.0 : -0.048}]
      place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $inside}]] \
        -orientation $orientation($row,$side)
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
          [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
      }
      if {$row eq "south"} {
        set y [expr {$y + $height + $stack_gap}]
      } else {
        set y [expr {$y - $stack_gap}]
      }
    }
    set x [expr {$x + $width}]
    set side [expr {$side eq "east" ? "west" : "east"}]
  }
}

# Report where each macro landed
foreach inst [concat $bypass $descriptor $reorder] {
  set box [$inst getBBox]
  puts [format "flow: %-48s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep logic out of the pin channels, which the wires from the macro pins need.
# The blockages are soft, so repair can still put the hold buffers there.
set channels {}
foreach inst [concat $bypass $descriptor $reorder] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set left [expr {double([$box xMin]) / $dbu - $channel}]
  } else {
    set left [expr {double([$box xMax]) / $dbu}]
  }
  set row [expr {[$box yMin] < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
  dict set channels [format %.3f $left],$row [list $left $row]
}
set depth [expr {double([[[lindex $reorder 0] getMaster] getHeight]) / $dbu}]
dict for {key channel_site} $channels {
  lassign $channel_site left row
  set bottom [expr {$row eq "south" ? $core_bottom : $core_top - $depth}]
  create_blockage -region [list $left $bottom [expr {$left + $channel}] [expr {$bottom + $depth}]] -soft
}

# Cut the rows in a halo round each macro and add tap cells within the well rule
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_2_macros
