# Deodar-ULS tree latency report
#
# Earliest and latest rising clock arrival at SS on the tree estimate, for
# each clock and each kind of sink (register clock pins and SRAM clock
# pins), on a database after the tree stage, with the latest pin of each.
# It is a report for the run records, not a check: the project's clock
# report judges the extracted final database. It stops with an error when
# the database is missing or no clock arrives at any sink.
#
#   DATABASE=build/flow/results/4_cts.odb openroad -no_init -exit scripts/tree_latency.tcl

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  puts "FAIL tree latency: no database in DATABASE"
  exit 2
}
if {![info exists ::env(FLOW_BUILD)]} {
  set ::env(FLOW_BUILD) build/flow
}
source flow/common.tcl
suppress_message STA 1212
read_corners slow
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::find_timing_cmd 1

set block [ord::get_db_block]
array set latest {}
array set earliest {}
array set latest_pin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind sram
    set term clk
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    set kind register
    set term CLK
  } else {
    continue
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set name "[string map {\\ {}} [$inst getName]]/$term"
  foreach vertex [[get_pins $name] vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {(\S+) [\^v] \(clock prop\)} [$path tag] -> clock]} continue
      set value [expr {[$path arrival] * 1e12}]
      set key "$clock $kind"
      if {![info exists latest($key)] || $value > $latest($key)} {
        set latest($key) $value
        set latest_pin($key) $name
      }
      if {![info exists earliest($key)] || $value < $earliest($key)} {
        set earliest($key) $value
      }
    }
    $paths finish
  }
}
if {![array size latest]} {
  puts "FAIL tree latency: no clock arrives at any sink"
  exit 2
}
foreach key [lsort [array names latest]] {
  puts [format "tree latency: %-18s earliest %6.1f ps, latest %6.1f ps at %s" $key $earliest($key) $latest($key) $latest_pin($key)]
}
