# Deodar-ULS: put the block pins on their routing tracks at a legal width
#
# Pin placement draws the fixed clk_in pin 48 nm wide on M5, centred between
# two tracks. M5's width table allows 24 nm or 120 nm and more, a wire wider
# than 24 nm needs 72 nm of spacing, and wires stay on the track grid. On run
# f2 the pin placer put scan_out[3] 33 nm from it; the router could not
# clear the two markers at the pin (clk_in's own shape and its spacing to
# scan_out[3]), and in the route finish it ripped up clk_in and stopped on
# DRT-0206 ("clk_in 1 pin not visited"). This stage draws every pin whose
# width across its layer's direction is not the layer's width, or whose
# centre is off the track grid, at the layer's width on the track under it
# that leaves the most room to the other pins, and takes the wires of its
# net away for the route finish to route again. A database whose pins are
# all on their tracks passes through unchanged.
#
# FLOW_PINS_FROM and FLOW_PINS_TO name the stages.

source flow/common.tcl
set ::clock_tree_built 1
set from $::env(FLOW_PINS_FROM)
set to $::env(FLOW_PINS_TO)
open_stage $from
set block [ord::get_db_block]

# Track centres across a layer's direction: vertical layers have x tracks
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on [$layer getName]"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Every signal pin box as layer, across-low, across-high, along-low, along-high
set boxes {}
foreach bterm [$block getBTerms] {
  # The supply pins are the grid's straps, drawn by pdngen
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend boxes [list $bterm $bpin $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } else {
        lappend boxes [list $bterm $bpin $layer [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

set repaired 0
foreach entry $boxes {
  lassign $entry bterm bpin layer low high along_low along_high
  set width [$layer getWidth]
  set centre [expr {($low + $high) / 2}]
  set tracks [track_grid $layer]
  set on_track [expr {[lsearch -exact -integer $tracks $centre] >= 0}]
  if {$high - $low == $width && $on_track} continue

  # The tracks that the old shape covers or touches, and the room each
  # leaves to the other pins on the layer that overlap along the edge
  set best ""
  set best_room -1
  foreach track $tracks {
    if {$track < $low - $width || $track > $high + $width} continue
    set new_low [expr {$track - $width / 2}]
    set new_high [expr {$new_low + $width}]
    set room 1e9
    foreach other $boxes {
      lassign $other other_bterm other_bpin other_layer other_low other_high other_along_low other_along_high
      if {$other_bterm eq $bterm || $other_layer ne $layer} continue
      if {$other_along_high <= $along_low || $other_along_low >= $along_high} continue
      set gap [expr {max($other_low - $new_high, $new_low - $other_high)}]
      set room [expr {min($room, $gap)}]
    }
    if {$room > $best_room} {
      set best $track
      set best_room $room
    }
  }
  if {$best eq ""} {
    error "no track under pin [$bterm getName] on [$layer getName]"
  }
  if {$best_room < [$layer getSpacing]} {
    error "pin [$bterm getName] on [$layer getName] has [expr {$best_room / 1000.0}] um to its neighbour on its best track"
  }
  set new_low [expr {$best - $width / 2}]
  set new_high [expr {$new_low + $width}]

  # Draw the pin again, and take its net's wires away
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  if {[$layer getDirection] eq "VERTICAL"} {
    odb::dbBox_create $bpin $layer $new_low $along_low $new_high $along_high
  } else {
    odb::dbBox_create $bpin $layer $along_low $new_low $along_high $new_high
  }
  $bpin setPlacementStatus $status
  set net [$bterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts [format "flow: pin %s on %s drawn %.3f um wide at %.3f um (was %.3f um wide at %.3f), %.3f um from its nearest neighbour; net %s to route again" \
    [$bterm getName] [$layer getName] [expr {$width / 1000.0}] [expr {$best / 1000.0}] \
    [expr {($high - $low) / 1000.0}] [expr {($low + $high) / 2000.0}] [expr {$best_room / 1000.0}] [$net getName]]
  incr repaired
}
puts "flow: $repaired pins drawn again"

save_stage $to
