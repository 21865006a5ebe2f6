# Deodar-ULS pin placement

source flow/common.tcl
read_db $results/2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# Port names of one interface, buses in bit order
proc interface_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# West edge, south MAC receive below and north MAC transmit above.
# Each interface is kept together in bit order for the neighbouring block.
set south_rx [interface_pins {south_rx_tvalid south_rx_tready south_rx_tlast south_rx_tuser south_rx_tkeep* south_rx_tdata*}]
set north_tx [interface_pins {north_tx_tvalid north_tx_tready north_tx_tlast north_tx_tuser north_tx_tkeep* north_tx_tdata*}]

# Spread each of the two over its half of the edge, in bit order from the
# south, on every few M4 tracks. Packed at the placer's minimum distance, the
# 580 south_rx pins took 56 um of the edge, beside the 14 um channel between
# the south macro row and the west edge, and their input buffers, receive
# registers and hold buffers crowded that channel (run r4: 2,054 hold
# buffers within 14 by 30 um).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set edge_margin [expr {round(3.0 * $dbu)}]
set pin_width 0.084
proc spread_pins {names low high} {
  global track_origin track_step dbu pin_width
  set first [expr {int(ceil(double($low - $track_origin) / $track_step))}]
  set last [expr {int(floor(double($high - $track_origin) / $track_step))}]
  set count [llength $names]
  if {$last - $first + 1 < 2 * $count} {
    error "[llength $names] pins do not fit between [expr {double($low) / $dbu}] and [expr {double($high) / $dbu}] um"
  }
  set spacing [expr {double($last - $first) / ($count - 1)}]
  set index 0
  foreach name $names {
    set track [expr {$first + int(round($index * $spacing))}]
    set y [expr {double($track_origin + $track * $track_step) / $dbu}]
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_width / 2}] $y] -pin_size [list $pin_width 0.024]
    incr index
  }
  puts [format "flow: %d pins from %.3f to %.3f um, every %.2f tracks" $count \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $spacing]
}
set middle_dbu [expr {[$die yMax] / 2}]
spread_pins $south_rx $edge_margin [expr {$middle_dbu - round(1.0 * $dbu)}]
spread_pins $north_tx [expr {$middle_dbu + round(1.0 * $dbu)}] [expr {[$die yMax] - $edge_margin}]

# East edge, local sections
set local [interface_pins {local_tvalid local_tready local_tlast local_tuser local_tkeep* local_tdata*}]
set_io_pin_constraint -pin_names $local -region right:* -group -order

# North edge, register ring and time bus
set ring [interface_pins {ring_clk ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
set time_bus [interface_pins {time_valid time_ptp*}]
set_io_pin_constraint -pin_names $ring -region top:* -group -order
set_io_pin_constraint -pin_names $time_bus -region top:* -group -order

# South edge, clock, divider strobe, resets and scan
set south [interface_pins {scan_clk div_sync rst_* scan_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $south -region bottom:*

# clk_in enters at the middle of the south edge, below the clock generator.
# The pin is fixed, so place_pins leaves it there. Its centre lies half its
# length inside the die, so that the whole pin is on the die. It is drawn at
# M5's width on the M5 track nearest the middle: the layer allows 24 nm, or
# 120 nm and more with 72 nm of spacing, and keeps wires on its tracks, so a
# 48 nm pin between two tracks left the router a spacing fault it could not
# repair beside the next pin.
set m5_layer [[ord::get_db_tech] findLayer M5]
set m5_width [$m5_layer getWidth]
set m5_tracks [[$block findTrackGrid $m5_layer] getGridX]
set clk_in_track [lindex $m5_tracks 0]
foreach track $m5_tracks {
  if {abs($track - $middle_x * $dbu) < abs($clk_in_track - $middle_x * $dbu)} {
    set clk_in_track $track
  }
}
place_pin -pin_name clk_in -layer M5 \
  -location [list [expr {double($clk_in_track) / $dbu}] 0.096] \
  -pin_size [list [expr {double($m5_width) / $dbu}] 0.192]
puts [format "flow: clk_in on M5 at x = %.3f um, %.3f um wide" \
  [expr {double($clk_in_track) / $dbu}] [expr {double($m5_width) / $dbu}]]

# Place the rest against the macros and the zones
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks

# Report the pin count on each edge
foreach edge {west east north south} {
  set count($edge) 0
}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < 1} {
    incr count(west)
  } elseif {$x > $die_width - 1} {
    incr count(east)
  } elseif {$y < 1} {
    incr count(south)
  } else {
    incr count(north)
  }
}
puts "flow: pins west $count(west), east $count(east), north $count(north), south $count(south)"

save_stage 2_3_pins
