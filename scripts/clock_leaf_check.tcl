# Deodar-ULS check of the clock leaf split (flow/clock_leaf.tcl)
#
# The split gives a slow leaf net's far registers a copy of the net's
# driver. The constraints define clk_half and clk_qtr at the outputs of the
# clock gates found by name (constraints/func.sdc), so a copy of a divided
# clock's gate clocks its registers with the divided clock only if its name
# matches; a copy under another name would clock them with clk_in. This
# check opens the split database in a session of its own, reads the
# functional constraints at SS with the tree built, and compares, for every
# split that the stage's log names, the clocks that reach the sinks that
# moved to the copy (register and macro clock pins, and the inputs of any
# tree cell or gate) with those that reach the sinks that stayed on the
# original net. Every split must show one set of clocks, the same on both
# nets, and not empty; the number of splits in the log must equal the
# number of copies in the database.
#
# CHECK_STAGE names the database in FLOW_BUILD/results, CHECK_LOG the
# stage's log. CHECK_RENAME_COPIES=1 renames every copy to a name outside
# the constraints' pattern before the constraints are read, a bad input
# on which the check must fail.

source flow/common.tcl
set ::clock_tree_built 1
set stage $::env(CHECK_STAGE)
set log_file $::env(CHECK_LOG)
set rename_copies [expr {[info exists ::env(CHECK_RENAME_COPIES)] && $::env(CHECK_RENAME_COPIES) eq "1"}]

proc fail {message} {
  puts "clock leaf check: FAIL: $message"
  exit 1
}

if {![file exists $log_file]} {
  fail "no stage log at $log_file"
}
set fh [open $log_file]
set log [read $fh]
close $fh
if {![regexp {flow: clock leaf: (\d+) of (\d+) register clock pins over ([0-9.]+) ps at TT, on (\d+) nets} $log -> over pins limit nets]} {
  fail "the stage log has no summary line"
}
# Each split: original net, copy
set splits {}
foreach line [split $log "\n"] {
  if {[string match "flow: clock leaf: *registers moved to *" $line]} {
    if {![regexp {^flow: clock leaf: (\S+) \(.*\): \d+ registers moved to (\S+) at } $line -> net copy]} {
      fail "unparsed line: $line"
    }
    lappend splits $net $copy
  }
}
if {[llength $splits] / 2 != $nets} {
  fail "the log names [expr {[llength $splits] / 2}] splits for $nets nets over the limit"
}

read_corners slow
read_db $results/$stage.odb
set block [ord::get_db_block]

# Copies in the database: instances named as the stage names them
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {(^clock_leaf_split_\d+$)|(_split_\d+$)} [$inst getName]]} {
    lappend copies [$inst getName]
  }
}
if {[llength $copies] != [llength $splits] / 2} {
  fail "[llength $copies] copies in $stage, [expr {[llength $splits] / 2}] splits in the log"
}
if {$rename_copies} {
  set renamed_map [dict create]
  set index 0
  foreach {net copy} $splits {
    set inst [$block findInst $copy]
    if {$inst eq "NULL"} {
      fail "no copy $copy in $stage"
    }
    set new_name "renamed_leaf_copy_[incr index]"
    if {![$inst rename $new_name]} {
      fail "could not rename $copy"
    }
    dict set renamed_map $copy $new_name
  }
}
read_constraints constraints/func.sdc

# The clocks that reach each sink pin of a net (register and macro clock
# pins, and the inputs of any tree cell or gate that the net drives), as
# the distinct sets among them
proc sink_clocks {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set sets {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    incr count
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[lsearch -exact $sets $clocks] < 0} {
      lappend sets $clocks
    }
  }
  list $count $sets
}

# Sets of clocks as text: the clocks of a set joined by +, sets by /, and
# none for a pin that no clock reaches
proc show_sets {sets} {
  join [lmap clocks $sets {expr {[llength $clocks] ? [join $clocks +] : "none"}}] " / "
}

set failed 0
foreach {net copy} $splits {
  if {$rename_copies} {
    set copy [dict get $renamed_map $copy]
  }
  set inst [$block findInst $copy]
  if {$inst eq "NULL"} {
    fail "no copy $copy in $stage"
  }
  set copy_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set copy_net [[$iterm getNet] getName]
    }
  }
  if {$copy_net eq ""} {
    fail "copy $copy drives no net"
  }
  lassign [sink_clocks $net] kept kept_sets
  lassign [sink_clocks $copy_net] moved moved_sets
  set verdict pass
  if {$kept == 0 || $moved == 0 || [llength $kept_sets] != 1 || [llength $moved_sets] != 1 ||
      [lindex $kept_sets 0] eq "" || [lindex $kept_sets 0] ne [lindex $moved_sets 0]} {
    set verdict FAIL
    incr failed
  }
  puts [format "clock leaf check: %s: %s, %d sinks reached by %s; %s on %s, %d sinks reached by %s" \
    $verdict $net $kept [show_sets $kept_sets] $copy $copy_net $moved [show_sets $moved_sets]]
}
if {![llength $splits]} {
  puts "clock leaf check: pass: no leaf net over $limit ps in the log and no copy in $stage, so nothing was split"
  exit 0
}
if {$failed} {
  fail "$failed of [expr {[llength $splits] / 2}] splits clock their moved sinks otherwise than the kept ones"
}
puts "clock leaf check: pass: [expr {[llength $splits] / 2}] splits, the moved sinks of each clocked as the kept ones"
