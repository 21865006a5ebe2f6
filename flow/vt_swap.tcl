# Deodar-ULS threshold swap on the routed database
#
# The last setup repair on the routed database works on estimated new wires,
# and its route finish moves wires again, so a few paths can end a few ps
# short of the target at sign-off. This stage mends them without touching a
# wire: cells on the paths whose slack at SS in the functional mode is under
# FLOW_VT_MARGIN (ps) are swapped from LVT to SLVT. The two flavours of an
# ASAP7 cell share the outline, the pins and their shapes, which the stage
# checks for every swap before it makes it, so the routing stays as it is
# and the sign-off extraction of the stage before stays valid. The SLVT
# share stays far under its limit of 35% (the finish stage places the SLVT
# fillers).
#
# Timing reads the sign-off extraction of the stage before (FLOW_VT_SPEF),
# one corner loaded, as sign-off times it. A stage whose worst slack already
# meets the margin writes the database unchanged.

source flow/common.tcl
set ::clock_tree_built 1
set from $::env(FLOW_VT_FROM)
set to $::env(FLOW_VT_TO)
set spef $::env(FLOW_VT_SPEF)
set margin $::env(FLOW_VT_MARGIN)
# At most this many rounds of path search and swaps
set rounds 20
# Paths read in each round (the timer takes slack in the libraries unit, ps)
set paths_per_round 400

if {![file exists $spef]} {
  error "flow: vt swap: no parasitics at $spef"
}
open_stage $from constraints/func.sdc slow $spef
set db [ord::get_db]
set block [ord::get_db_block]

proc worst_setup {} {
  expr {[sta::worst_slack_cmd max] * 1e12}
}

# Shapes of a master's pins, each as its layer and box, in a fixed order
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}

# The SLVT twin of an LVT master, only if it has the same outline and pins
set twins [dict create]
proc slvt_twin {master} {
  global db twins
  set name [$master getName]
  if {[dict exists $twins $name]} {
    return [dict get $twins $name]
  }
  set twin NULL
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
    set candidate [$db findMaster $twin_name]
    if {$candidate ne "NULL"
        && [$candidate getWidth] == [$master getWidth]
        && [$candidate getHeight] == [$master getHeight]
        && [pin_shapes $candidate] eq [pin_shapes $master]} {
      set twin $candidate
    } elseif {$candidate ne "NULL"} {
      puts "flow: vt swap: $twin_name differs from $name in outline or pins, not used"
    }
  }
  dict set twins $name $twin
  return $twin
}

set before [worst_setup]
puts [format "flow: vt swap before: setup %.1f ps at SS, margin %.1f ps" $before $margin]
set swapped {}
set round 0
while {[worst_setup] < $margin && $round < $rounds} {
  incr round
  set ends [find_timing_paths -path_delay max -group_path_count $paths_per_round \
    -endpoint_path_count 1 -slack_max $margin]
  set chosen [dict create]
  foreach end $ends {
    # The path's pins run from its endpoint back to its startpoint and on
    # through the launch clock's tree, which stays as it is: the walk stops
    # at the startpoint, and registers, clock gates and SRAMs keep theirs
    set start_name [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
      if {[get_full_name $pin] eq $start_name} break
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} continue
      set master [$db_inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
      set twin [slvt_twin $master]
      if {$twin eq "NULL"} continue
      dict set chosen [$db_inst getName] [list $db_inst $twin]
    }
  }
  if {[dict size $chosen] == 0} {
    puts "flow: vt swap round $round: no LVT cell left on the paths under the margin"
    break
  }
  dict for {name entry} $chosen {
    lassign $entry db_inst twin
    set old [[$db_inst getMaster] getName]
    $db_inst swapMaster $twin
    lappend swapped [list $name $old [$twin getName]]
  }
  puts [format "flow: vt swap round %d: %d paths under the margin, %d cells swapped, setup %.1f ps" \
    $round [llength $ends] [dict size $chosen] [worst_setup]]
}

set after [worst_setup]
set file [open $reports/vt_swap.txt w]
puts $file "# Cells swapped from LVT to SLVT by flow/vt_swap.tcl, $from to $to"
foreach entry $swapped {
  puts $file [join $entry " "]
}
close $file
puts [format "flow: vt swap after: setup %.1f ps at SS, %d cells swapped (listed in %s)" \
  $after [llength $swapped] $reports/vt_swap.txt]
if {$after < 0} {
  puts "flow: vt swap: setup still misses; sign-off reports the paths"
}
save_stage $to
