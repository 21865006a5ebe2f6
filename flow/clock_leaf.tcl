# Deodar-ULS split of slow clock leaf nets on the routed database
#
# Sign-off holds the slew at every register clock pin to 60 ps at TT. The
# tree builder sizes a leaf net on its own estimate, and the detailed
# router then draws the wires: on run rel9 one leaf net of 40 registers in
# an 11 um box read 21.9 ps at its buffer's output and 62.1 ps at its far
# registers on the sign-off extraction, so the wires, not the buffer, make
# the slew. This stage reads the sign-off extraction of the stage before
# at TT (FLOW_LEAF_SPEF) and splits every leaf net with a register clock
# pin over FLOW_LEAF_LIMIT ps: its registers are cut in two along the
# longer side of their box, a copy of the leaf driver on the same input
# nets drives the half further from the driver from its centre, and only
# the nets of the new, moved or resized cells and their neighbours lose
# their wires, which the detailed router then draws again. A database with
# no such net is written unchanged.
#
# A leaf driver is a tree buffer, or a gate of a divided clock that the
# tree stage put at a leaf (flow/cts.tcl). A gate's copy takes its clock,
# enable and test enable nets, and its name has the gate's name as its
# prefix, as the tree stage's copies do: the constraints define clk_half
# and clk_qtr at the outputs of the clock gates whose names match the
# divided gates' (constraints/func.sdc), so a copy under another name
# would clock its registers with clk_in. Any other driver stops the stage.

source flow/common.tcl
set ::clock_tree_built 1
set from $::env(FLOW_LEAF_FROM)
set to $::env(FLOW_LEAF_TO)
set spef $::env(FLOW_LEAF_SPEF)
set limit $::env(FLOW_LEAF_LIMIT)
if {![file exists $spef]} {
  error "flow: clock leaf: no parasitics at $spef"
}
open_stage $from constraints/func.sdc typ $spef
set block [ord::get_db_block]

# Register clock pins over the limit, by net. The timer gives slew in the
# libraries' unit, ps.
set slow_nets [dict create]
set pins 0
set over 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  incr pins
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  if {$slew > $limit} {
    incr over
    set net [$iterm getNet]
    dict lappend slow_nets [$net getName] [list $inst $slew]
  }
}
puts [format "flow: clock leaf: %d of %d register clock pins over %.1f ps at TT, on %d nets" \
  $over $pins $limit [dict size $slow_nets]]
if {[dict size $slow_nets] == 0} {
  save_stage $to
  exit
}

# Note where every cell stands and what it is
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.05
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set split_nets {}
set count 0
dict for {name entries} $slow_nets {
  set count_next [expr {$count + 1}]
  set net [$block findNet $name]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "flow: clock leaf: net $name has no cell driver"
  }
  set buffer [$driver getInst]
  set buffer_master [$buffer getMaster]
  if {[string match BUF* [$buffer_master getName]]} {
    set copy_name "clock_leaf_split_$count_next"
  } elseif {[string match ICG* [$buffer_master getName]] &&
            [regexp {clock_generator.*(half|qtr)_gate} [$buffer getName]]} {
    set copy_name "[$buffer getName]_split_$count_next"
  } else {
    error "flow: clock leaf: net $name is driven by [$buffer_master getName] ([$buffer getName]), neither a buffer nor a divided clock gate"
  }
  # Every input of the driver and its net: A for a buffer; CLK, ENA and SE
  # for a gate
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set input_net [$iterm getNet]
    if {[$input_net getSigType] in {POWER GROUND}} continue
    lappend inputs [[$iterm getMTerm] getName] $input_net
  }
  if {![llength $inputs]} {
    error "flow: clock leaf: the driver of net $name has no connected input"
  }
  # Cut the sinks in two along the longer side of their box, each sink at
  # the centre of its cell
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set coords [expr {$axis == 0 ? $xs : $ys}]
  set order [lsort -real -indices $coords]
  set half [expr {[llength $sinks] / 2}]
  set low [lmap i [lrange $order 0 [expr {$half - 1}]] {lindex $sinks $i}]
  set high [lmap i [lrange $order $half end] {lindex $sinks $i}]
  # The half further from the driver moves to the copy
  lassign [centre $buffer] bx by
  set buffer_coord [expr {$axis == 0 ? $bx : $by}]
  set median [lindex $coords [lindex $order $half]]
  set far [expr {$buffer_coord < $median ? $high : $low}]
  set cx 0
  set cy 0
  foreach iterm $far {
    lassign [centre [$iterm getInst]] x y
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  set cx [expr {int($cx / [llength $far])}]
  set cy [expr {int($cy / [llength $far])}]
  incr count
  set copy [odb::dbInst_create $block $buffer_master $copy_name]
  if {$copy eq "NULL"} {
    error "flow: clock leaf: could not create $copy_name"
  }
  set copy_net [odb::dbNet_create $block "clock_leaf_split_net_$count"]
  $copy_net setSigType CLOCK
  foreach {pin input_net} $inputs {
    [$copy findITerm $pin] connect $input_net
  }
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {$cx - [$buffer_master getWidth] / 2}] [expr {$cy - [$buffer_master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  lappend split_nets $name [$copy_net getName]
  foreach {pin input_net} $inputs {
    lappend split_nets [$input_net getName]
  }
  set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  puts [format "flow: clock leaf: %s (%s, %d registers, worst %.1f ps): %d registers moved to %s at (%.2f, %.2f) um" \
    $name [$buffer_master getName] [llength $sinks] $worst [llength $far] [$copy getName] \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}

# Legalize with every cell that was there locked, so that only the copies
# move, then free them again
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off the split nets, their input nets, and the nets of the
# copies' neighbours in their rows except the neighbours' clock nets, as
# in flow/eco.tcl
set touched {}
foreach name $split_nets {
  dict set touched $name [$block findNet $name]
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set copies {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend copies $inst
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach copy $copies {
    set copy_box [$copy getBBox]
    if {[$box yMin] != [$copy_box yMin]} continue
    if {[$box xMax] < [$copy_box xMin] - $reach || [$box xMin] > [$copy_box xMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" && [lsearch -exact $copies $inst] < 0} continue
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: clock leaf: $count copies of leaf drivers added, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_clock_leaf.rpt
detailed_route -output_drc $reports/clock_leaf_drc.rpt -verbose 1
if {[repair_antennas -iterations 3]} {
  detailed_route -output_drc $reports/clock_leaf_drc.rpt -verbose 1
}
global_connect
if {![design_is_routed]} {
  error "flow: clock leaf: unrouted nets remain"
}
save_stage $to
