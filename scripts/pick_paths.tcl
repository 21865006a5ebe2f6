# Deodar-ULS pick loop path report
#
# Worst setup path at SS into each stage of the pick loop (the pick register,
# the key registers of each queue head, the slot ring, the command FIFO, the
# urgency and deadline slots, the tree's group and winner registers, the
# descriptor read select and the drop registers), on the placed database with
# placement parasitics, for the run records of the pick loop. It is a report,
# not a check: the sign-off judges setup on the final database. It stops with
# an error when the placed database is missing or a stage matches no register.
#
#   FLOW_BUILD=build/flow openroad -no_init -exit scripts/pick_paths.tcl

if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
if {![file exists $::env(FLOW_BUILD)/results/3_place.odb]} {
  puts "FAIL pick paths: no placed database in $::env(FLOW_BUILD)/results"
  exit 2
}
source flow/common.tcl
suppress_message STA 1212
open_stage 3_place constraints/func.sdc {slow}
estimate_parasitics -placement
proc pins_of {pattern pin} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set p [get_pins -quiet -of_objects $cell -filter "direction == input"]
    foreach q $p {
      if {[get_property $q lib_pin_name] eq $pin} { lappend found $q }
    }
  }
  return $found
}

proc worst {label to_pins {from {}}} {
  if {[llength $to_pins] == 0} {
    puts "FAIL pick paths: $label: no register matched"
    exit 2
  }
  if {$from eq {}} {
    set paths [find_timing_paths -to $to_pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $to_pins -path_delay max -group_path_count 1]
  }
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "pick_paths: %-28s slack %7.1f ps  arrival %7.1f ps  %s -> %s  (%d endpoints)" $label \
      [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] $start $end [llength $to_pins]]
  }
}

set pick_regs [concat [pins_of "u_egress_framer.local_picked*" D] [pins_of "u_egress_framer.bypass_picked*" D]]
set picked_fields [pins_of "u_egress_framer.picked_*" D]
set key_regs [concat [pins_of "*u_queue_head.rank_valid*" D] [pins_of "*u_queue_head.not_urgent*" D] [pins_of "*u_queue_head.remaining*" D] [pins_of "*u_queue_head.head_rank_valid*" D] [pins_of "*u_queue_head.head_not_urgent*" D] [pins_of "*u_queue_head.head_remaining*" D]]
set urgency_regs [pins_of "*u_queue_head.slot_urgency*" D]
set deadline_regs [pins_of "*u_queue_head.slot_deadline*" D]
set ring_regs [concat [pins_of "*u_queue_head.slot_valid*" D] [pins_of "*u_queue_head.head_slot*" D] [pins_of "*u_queue_head.deadline_slot*" D] [pins_of "*u_queue_head.urgency_slot*" D]]
set group_regs [pins_of "u_deadline_scheduler.u_urgency_ranking_tree.group_*" D]
set winner_regs [pins_of "u_deadline_scheduler.u_urgency_ranking_tree.winner_*" D]
set fifo_regs [pins_of "u_deadline_scheduler.u_command_fifo.*" D]
set take_from [get_cells -quiet "u_egress_framer.local_picked*"]

worst "pick (local/bypass_picked)" $pick_regs
worst "picked fields" $picked_fields
worst "key registers" $key_regs
worst "key registers from take" $key_regs $take_from
worst "slot ring from take" $ring_regs $take_from
worst "command fifo from take" $fifo_regs $take_from
worst "slot urgency" $urgency_regs
worst "slot deadline" $deadline_regs
worst "group registers" $group_regs
worst "descriptor read select" [pins_of "*u_descriptor_store.read_select*" D]
worst "drop registers" [concat [pins_of "u_deadline_scheduler.expired_before*" D] [pins_of "u_deadline_scheduler.skipped*" D] [pins_of "u_deadline_scheduler.dropped*" D] [pins_of "u_deadline_scheduler.drop_backlog*" D]]
worst "winner registers" $winner_regs

puts "pick_paths: worst endpoints"
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
puts "pick_paths: full path into the key registers"
report_checks -to $key_regs -path_delay max -fields {fanout cap slew} -digits 1
puts "pick_paths: full path into the pick register"
report_checks -to $pick_regs -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
puts "pick_paths: full path from the take into the key registers"
if {[llength $take_from]} {
  report_checks -from $take_from -to $key_regs -path_delay max -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
