# Deodar-ULS common stage setup

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set results $build/results
set reports $build/reports
set vt_flavors {L R SL}

# Read the slow, fast and typical views of every flavor and of the SRAMs, in
# the releases that the platform uses. Timing repair reads one corner at a time:
# with both loaded, a divided clock takes the slow corner's latency up to its
# divider at the fast corner too, which shows false hold misses of 200 ps.
proc read_corners {{corners {slow fast}}} {
  global platform vt_flavors
  define_corners {*}$corners
  foreach {corner process} {slow SS fast FF typ TT} {
    if {[lsearch -exact $corners $corner] < 0} continue
    foreach flavor $vt_flavors {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${release}
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  }
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_saved
  proc ::sta::sta_warn {id message} {
    error "$id $message"
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_saved ::sta::sta_warn
  if {$failed} {
    error "$file: $message"
  }
}

# Open the previous stage with timing views, constraints and wire models.
# A routed stage's extraction (parasitics, a SPEF file) is read ahead of the
# constraints, as sign-off reads it: the port delays hang on the mean clock
# arrival (at_mean_arrival), which is taken when the constraints are read.
# On run rel1's final database, shift mode read with the constraints first
# took its reference at 292.6 ps and met hold at ring_in_data[50] by
# 56.2 ps at FF; read after the extraction, it took 213.2 ps and missed by
# 23.1 ps, as sign-off did.
proc open_stage {name {constraints constraints/func.sdc} {corners {slow fast}} {parasitics {}}} {
  global platform results
  read_corners $corners
  read_db $results/$name.odb
  if {$parasitics ne ""} {
    read_spef $parasitics
  }
  read_constraints $constraints
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL}
}

# Write a stage and say so. A net that shares its name with an instance
# stops the sign-off extraction (run h1: 188 nets of the SRAM taps and the
# scan isolation buffers), so such a name stops the stage here.
proc save_stage {name} {
  global results
  set block [ord::get_db_block]
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend shared [$net getName]
    }
  }
  if {[llength $shared]} {
    error "[llength $shared] nets share their names with instances: [lrange $shared 0 4]"
  }
  write_db $results/$name.odb
  puts "flow: wrote $results/$name.odb"
}

# Instances of one SRAM master, sorted by the bank number in their names
proc sram_bank {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
    lappend found [list [lindex $numbers end] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
