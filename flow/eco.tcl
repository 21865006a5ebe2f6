# Deodar-ULS timing and electrical repair on the routed database
#
# One round a mode and corner, one corner loaded, as sign-off times them.
# A round times the wires from the sign-off extraction of the routed
# database (FLOW_ECO_SPEF, made by the rules in flow/flow.mk), since the
# flow's own extraction read setup on run r5 about 90 ps better than
# sign-off did. A round with FLOW_ECO_ROUTE = 0 legalizes its cells and
# takes the wires off their nets without routing them, and the next round
# that routes takes every unrouted net as well, so that several rounds share
# one detailed route.

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(FLOW_ECO_CORNER)
set mode $::env(FLOW_ECO_MODE)
set repair $::env(FLOW_ECO_REPAIR)
set margin $::env(FLOW_ECO_MARGIN)
set spef $::env(FLOW_ECO_SPEF)
set route $::env(FLOW_ECO_ROUTE)
# Margin in percent under the slew and capacitance limits that the setup
# round's electrical repair keeps (FLOW_ECO_DESIGN_MARGIN, 0 unless given)
set design_margin 0
if {[info exists ::env(FLOW_ECO_DESIGN_MARGIN)]} {
  set design_margin $::env(FLOW_ECO_DESIGN_MARGIN)
}
if {![file exists $spef]} {
  error "flow: eco: no parasitics at $spef"
}
if {$repair ni {setup hold}} {
  error "flow: eco: FLOW_ECO_REPAIR is $repair, not setup or hold"
}
open_stage $::env(FLOW_ECO_FROM) constraints/$mode.sdc $corner $spef
set block [ord::get_db_block]

# The timer gives slack in seconds
proc worst {side} {
  expr {[sta::worst_slack_cmd $side] * 1e12}
}
proc electrical {} {
  list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
set setup_slack [worst max]
set hold_slack [worst min]
lassign [electrical] slews caps
puts [format "flow: eco %s %s before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" \
  $mode $corner $setup_slack $hold_slack $slews $caps]

# The scan ports that the mode holds by case analysis. The nets behind them
# carry the scan controls to every flop and clock mux, and the slew limit
# holds on them as on any other net. The shift constraints hold scan_mode at
# the clock mux pins instead of at its port.
set held [dict get {func {scan_mode 0 scan_en 0} shift {scan_en 1}} $mode]

# Repair where the worst slack is under the margin, or where a pin is over
# its slew or capacitance limit in the setup round. Otherwise the database is
# written unchanged and nothing is routed again.
if {$repair eq "setup"} {
  set needed [expr {$setup_slack < $margin || $slews > 0 || $caps > 0}]
} else {
  set needed [expr {$hold_slack < $margin}]
}
# Nets whose wires an earlier round took off
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
puts "flow: eco $mode $corner $repair: [llength $unrouted] nets left unrouted by earlier rounds"
if {!$needed && ($route == 0 || [llength $unrouted] == 0)} {
  puts "flow: eco $mode $corner $repair: nothing to repair"
} else {
  # Note where every cell stands and what it is, to find the cells that the
  # repair adds, moves or resizes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair with the layers and adjustments of the global routing stage
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-M7 0.05
  global_route -start_incremental
  if {!$needed} {
    puts "flow: eco $mode $corner $repair: nothing to repair, routing the earlier rounds' nets"
  } elseif {$repair eq "setup"} {
    # Slew and capacitance first, with the scan controls free so that their
    # nets count. Clock nets are left alone: the later rounds read the
    # extraction from before this one, and a test on r5 with the clock nets
    # ahead of the clock muxes buffered read shift hold at -44.9 ps, 118 ps
    # of skew between two beat buffer registers.
    dict for {port value} $held {
      unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $design_margin -cap_margin $design_margin
    dict for {port value} $held {
      set_case_analysis $value [get_ports $port]
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100
  } else {
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 2} message]} {
      puts "flow: hold repair stopped: $message"
    }
  }
  set setup_after [worst max]
  set hold_after [worst min]
  lassign [electrical] slews caps
  puts [format "flow: eco %s %s after repair, new wires estimated: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance pins over" \
    $mode $corner $setup_after $hold_after $slews $caps]

  # Legalize with every cell that the repair left alone locked, so that only new
  # and resized cells move, then free them again
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the new, moved or resized cells and the cells beside them in their
  # rows. The detailed router stopped on run r5 with DRT-1231 at a pin that
  # kept its old wire beside a moved cell, so the neighbours' nets are
  # routed again too, and their pins get access points.
  set changed {}
  set rows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  set reach [expr {[$block getDbUnitsPerMicron] / 2}]
  set cells {}
  foreach inst $changed {
    set box [$inst getBBox]
    dict set cells [$inst getName] $inst
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry left right other
      if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
        dict set cells [$other getName] $other
      }
    }
  }

  # Take the wires off every net of those cells, so that the router routes
  # those nets again. The clock nets of the neighbours keep their wires, as
  # in flow/route_access.tcl, so that the trees stay as timed: on a trial
  # of the second pass on run rel4's route finish database (run j5), the
  # route finish routed 34 clock nets of neighbours again, and the worst
  # hold at FF, in both modes at registers on two of those nets, fell from
  # the 12.0 ps that the rounds had estimated to 3.1 ps. A clock net of a
  # new, moved or resized cell is routed again, since its pin moved.
  set moved {}
  foreach inst $changed {
    dict set moved [$inst getName] 1
  }
  set touched {}
  set kept {}
  dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getSigType] eq "CLOCK" && ![dict exists $moved $name]} {
        dict set kept [$net getName] 1
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  foreach name [dict keys $touched] {
    dict unset kept $name
  }
  puts "flow: eco $mode $corner $repair: [dict size $kept] clock nets of neighbours keep their wires"
  foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getSigType] eq "CLOCK"} {
      puts "flow: eco $mode $corner $repair: clock net $name of a new, moved or resized cell is routed again"
    }
  }
  # Nets on the pins whose access points the detailed router lost in an
  # earlier route of this database (DRT-1231), listed in
  # flow/eco_reroute_pins.txt, are routed again from new guides
  if {$route} {
    set listed 0
    set file [open flow/eco_reroute_pins.txt]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match "#*" $line]} continue
      set slash [string last / $line]
      set inst_name [string range $line 0 [expr {$slash - 1}]]
      set found NULL
      foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
          set found $inst
          break
        }
      }
      if {$found eq "NULL"} {
        error "flow: eco: no instance $inst_name, listed in flow/eco_reroute_pins.txt"
      }
      set iterm [$found findITerm [string range $line [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flow: eco: no connected pin $line, listed in flow/eco_reroute_pins.txt"
      }
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      incr listed
    }
    close $file
    puts "flow: eco $mode $corner $repair: $listed listed pins whose nets are routed again"
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: eco $mode $corner $repair: [llength $changed] new, moved or resized cells, [dict size $cells] with their neighbours, [dict size $touched] nets to route again"

  # Give the changed nets new guides. They stay in the database, so that a
  # later round's detailed route can take nets that this round leaves
  # unrouted. Let the detailed router clear what overflow the new cells
  # leave: on run r5 the incremental step stopped on congestion after the
  # hold round's 299 new cells, without saying where.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco_${mode}_$corner.rpt
  if {!$route} {
    save_stage $::env(FLOW_ECO_TO)
    puts "flow: eco $mode $corner $repair: left for a later round to route"
    exit
  }

  # Route every unrouted net, repair antennas, and put the new cells on the supplies
  set route_arguments [list -output_drc $reports/eco_${mode}_${corner}_drc.rpt -verbose 1]
  # FLOW_ECO_ROUTE_ITERATIONS, for a trial, stops the detailed route after
  # the iteration of that number (counted from 0; run e3c gave 2 and ran
  # three) and keeps the violations left
  if {[info exists ::env(FLOW_ECO_ROUTE_ITERATIONS)]} {
    lappend route_arguments -droute_end_iter $::env(FLOW_ECO_ROUTE_ITERATIONS)
    puts "flow: eco $mode $corner $repair: detailed route stops after iteration $::env(FLOW_ECO_ROUTE_ITERATIONS)"
  }
  detailed_route {*}$route_arguments
  if {[repair_antennas -iterations 3]} {
    detailed_route {*}$route_arguments
  }
  global_connect
  if {![design_is_routed]} {
    error "unrouted nets remain after the repair"
  }
  # The next round, or sign-off, times the new wires from its own extraction
}

save_stage $::env(FLOW_ECO_TO)
