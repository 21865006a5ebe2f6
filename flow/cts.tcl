# Deodar-ULS clock trees

source flow/common.tcl
open_stage 3_place
set block [ord::get_db_block]

# Time clock wires on M5, where the tree is routed. The platform's default
# clock wire is about three times as resistive and overstates insertion.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins and the two divider flops off the core clock.
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, and the divider flops at the leaves, which would
# start the divided trees a whole tree late.
set core_root [$block findNet clk_core]
set macro_pins {}
set divider_pins {}
foreach iterm [$core_root getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[regexp {u_clock_generator\.(half|quarter)_clock_bit} [$inst getName]]} {
    lappend divider_pins $iterm
  }
}
if {[llength $macro_pins] != 18 || [llength $divider_pins] != 2} {
  error "expected 18 SRAM clock pins and 2 divider flops on clk_core, found [llength $macro_pins] and [llength $divider_pins]"
}
foreach iterm [concat $macro_pins $divider_pins] {
  $iterm disconnect
}

# Gather the clock generator at the clk_in pin: the core mux, the two divider
# flops, their inverters and the divided muxes, so that the divided clocks
# start beside the core root. The tree builder would otherwise move each mux
# to the middle of its own sinks, apart from the divider flops, and leave the
# weak mux cells long wires. The ring mux goes to the ring_clk pin.
proc clock_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock cell $name not found"
  }
  return $inst
}
proc pin_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core_box [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $micron)}]
lassign [pin_point clk_in] clock_x clock_y
set root_y [expr {[$core_box yMin] + 3 * $row_height}]
set divider_flops {}
foreach iterm $divider_pins {
  lappend divider_flops [$iterm getInst]
}
set root_cells [list [clock_cell u_clock_generator.u_core_mux.u_cell] 0 0]
lappend root_cells [lindex $divider_flops 0] -3 1 [lindex $divider_flops 1] 3 1
foreach {mux offset} {u_half_mux -3 u_qtr_mux 3} {
  set inst [clock_cell u_clock_generator.$mux.u_cell]
  lappend root_cells $inst $offset 3
  set inverter [[[$inst findITerm A1] getNet] getFirstOutput]
  if {$inverter ne "NULL" && [string match INV* [[[$inverter getInst] getMaster] getName]]} {
    lappend root_cells [$inverter getInst] $offset 2
  }
}
foreach {inst dx rows} $root_cells {
  $inst setLocation [expr {$clock_x + round($dx * $micron)}] [expr {$root_y + $rows * $row_height}]
  $inst setPlacementStatus PLACED
}

# Strengthen the inverters behind the divider flops, which start the divided
# clocks a divider stage behind the core tree. A stronger flop is slower.
foreach {inst dx rows} $root_cells {
  set master [[$inst getMaster] getName]
  if {[regsub {^INVx1_} $master {INVx3_} stronger]} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts "flow: [$inst getName] resized to $stronger"
  }
}

# Bring the dividers' own toggle logic along, so that the divider outputs
# drive short wires
set divider_nets {}
foreach inst $divider_flops {
  lappend divider_nets [[$inst findITerm D] getNet] [[$inst findITerm QN] getNet]
}
foreach mux {u_half_mux u_qtr_mux} {
  lappend divider_nets [[[clock_cell u_clock_generator.$mux.u_cell] findITerm A1] getNet]
}
set moved {}
foreach net $divider_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $root_cells $inst] >= 0 || [lsearch -exact $moved $inst] >= 0} continue
    lappend moved $inst
    $inst setLocation [expr {$clock_x + round((6 + 2 * [llength $moved]) * $micron)}] [expr {$root_y + $row_height}]
  }
}
puts "flow: [llength $moved] divider logic cells moved beside the clock generator"
lassign [pin_point ring_clk] ring_x ring_y
set ring_mux [clock_cell u_clock_generator.u_ring_mux.u_cell]
$ring_mux setLocation $ring_x [expr {[$core_box yMax] - 3 * $row_height}]
$ring_mux setPlacementStatus PLACED

# Repeat scan_clk on its way to the ring mux. Its port buffer sits at the
# south edge beside the other three muxes, and drove the ring mux over about
# 250 um of plain wire (run r5: 552 ps of slew at the mux input at SS).
set scan_clk_net [[$block findBTerm scan_clk] getNet]
set scan_clk_loads [$scan_clk_net getITerms]
if {[llength $scan_clk_loads] != 1 || ![string match BUF* [[[[lindex $scan_clk_loads 0] getInst] getMaster] getName]]} {
  error "expected one port buffer on scan_clk"
}
set scan_clk_buffer [[lindex $scan_clk_loads 0] getInst]
set ring_scan_pin {}
set scan_clk_tree [[$scan_clk_buffer findITerm Y] getNet]
foreach iterm [$scan_clk_tree getITerms] {
  if {[$iterm getInst] eq $ring_mux} {
    lappend ring_scan_pin $iterm
  }
}
if {[llength $ring_scan_pin] != 1} {
  error "expected the ring mux on the scan_clk port buffer's net, found [llength $ring_scan_pin] pins"
}
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_count 3
lassign [$scan_clk_buffer getLocation] from_x from_y
lassign [$ring_mux getLocation] to_x to_y
set repeater_net $scan_clk_tree
set scan_clk_repeaters {}
for {set stage 1} {$stage <= $repeater_count} {incr stage} {
  set fraction [expr {double($stage) / ($repeater_count + 1)}]
  set buffer [odb::dbInst_create $block $repeater_master scan_clk_ring_repeater_$stage]
  set net [odb::dbNet_create $block scan_clk_ring_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $repeater_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]
  $buffer setPlacementStatus PLACED
  lappend scan_clk_repeaters $buffer
  set repeater_net $net
}
set ring_scan_pin [lindex $ring_scan_pin 0]
$ring_scan_pin disconnect
$ring_scan_pin connect $repeater_net
puts "flow: scan_clk repeated $repeater_count times on its way to the ring mux"

# Buffer the clk_in and ring_clk ports at their pins
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers {}
foreach {port y} [list clk_in [expr {[$core_box yMin] + $row_height}] ring_clk [expr {[$core_box yMax] - 2 * $row_height}]] {
  set port_net [[$block findBTerm $port] getNet]
  set inner_net [odb::dbNet_create $block ${port}_buffered]
  $inner_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $port_master ${port}_port_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $inner_net
  lassign [pin_point $port] x pin_y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
}

# Drive each clock from a strong buffer beside its mux. The AO22 mux cell
# alone would drive the wire to the tree's first buffer with a slow edge.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set clock_cells [concat [list $ring_mux] $port_buffers $scan_clk_repeaters]
foreach {inst dx rows} $root_cells {
  lappend clock_cells $inst
}
foreach {mux net_name} {u_core_mux clk_core u_half_mux clk_half u_qtr_mux clk_qtr u_ring_mux clk_ring} {
  set inst [clock_cell u_clock_generator.$mux.u_cell]
  set output [$inst findITerm Y]
  set tree_net [$output getNet]
  if {[$tree_net getName] ne $net_name} {
    error "expected $net_name on the output of $mux, found [$tree_net getName]"
  }
  set source_net [odb::dbNet_create $block ${net_name}_source]
  $source_net setSigType CLOCK
  $output disconnect
  $output connect $source_net
  set buffer [odb::dbInst_create $block $root_master ${net_name}_root_buffer]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $tree_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  lappend clock_cells $buffer
}
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees from LVT buffers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 80 \
  -balance_levels

# Hang the divider flops on the root net, ahead of the first tree buffer
foreach iterm $divider_pins {
  $iterm connect $core_root
}

# Delay the core tree by two buffers behind the divider tap. The divided
# clocks reach their flops a divider stage, about 150 ps, after the core
# tree's root, and their trees are only some 40 ps shorter than the core
# tree, so without this the crossing flops would be clocked over 100 ps apart.
set tree_tops {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal] || [lsearch -exact $divider_pins $iterm] >= 0} continue
  lappend tree_tops $iterm
}
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_net $core_root
lassign [[[$core_root getFirstOutput] getInst] getLocation] delay_x delay_y
for {set stage 1} {$stage <= 2} {incr stage} {
  set buffer [odb::dbInst_create $block $delay_master clk_core_delay_$stage]
  set net [odb::dbNet_create $block clk_core_delayed_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $delay_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$delay_x + round(2 * $stage * $micron)}] [expr {$delay_y + $row_height}]
  $buffer setPlacementStatus PLACED
  set delay_net $net
}
foreach iterm $tree_tops {
  $iterm disconnect
  $iterm connect $delay_net
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# Give each SRAM a buffer of its own beside its clock pin, driven from the
# net above the nearest register leaf, so that the SRAM is clocked with the
# flops around it. A leaf wire out to the pin would be slow and its slew
# too long for the SRAM's clock pin.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    set driver [$net getFirstOutput]
    set from_buffer [expr {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master] && [[$inst findITerm A] getNet] eq $net} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDFH|DFF)} $master]} {
        set has_register 1
      }
    }
    if {$has_register && $from_buffer && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}
set leaves [leaf_nets $core_root]
puts "flow: clk_core has [llength $leaves] register leaf nets"
# BUFx12f: on run f2's tree a BUFx4f here took 90 ps at SS into the SRAM's
# clock pin and made the SRAM pins the latest clk_core pins (416.2 ps against
# 396.0 at a register behind four tree levels), 20 ps over the registers and
# most of the domain's skew.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_index 0
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($pin_x) - round(2.5 * $micron)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clock from %s, beside leaf %s" [[$iterm getInst] getName] [$parent getName] [$best getName]]
  incr sram_index
}

# Move a tree buffer that stands far from the registers it clocks to their
# centre. The builder left two ring_clk buffers about 65 and 85 um south of
# the ring_out_data registers at the north edge, whose clock pins then saw up
# to 111.8 ps of slew at TT on the global routes of run f1 (limit 60).
set far [expr {40 * $micron}]
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {!$count} continue
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set buffer [$driver getInst]
  lassign [$buffer getLocation] x y
  if {abs($centre_x - $x) + abs($centre_y - $y) <= $far} continue
  $buffer setLocation $centre_x $centre_y
  puts [format "flow: %s moved %.0f um to the centre of its %d registers" [$buffer getName] \
    [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $micron}] $count]
  incr moved_drivers
}
puts "flow: $moved_drivers tree buffers moved to their registers"

# Give a leaf's far registers a buffer of their own, driven from the net
# above the leaf. The builder can put a few registers in the cluster of a
# group far from them: on run g1 a clk_half leaf buffer at (226.7, 125.0) um
# clocked 20 registers within 17 um and the clk_half reset synchronizer's
# two flops and one more register about 82 um south, whose clock pins saw
# 75.6 ps of slew at TT (limit 60). Registers over 50 um from their leaf
# buffer, when they are fewer than half of its registers, move to a copy
# of that buffer at their centre.
set split_distance [expr {50 * $micron}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set parent [[$buffer findITerm A] getNet]
  if {$parent eq "NULL"} continue
  lassign [$buffer getLocation] x y
  set registers 0
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    incr registers
    lassign [[$iterm getInst] getLocation] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $split_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far] || 2 * [llength $far] >= $registers} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far]
  set copy_net [odb::dbNet_create $block [$net getName]_far]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  puts [format "flow: %s: %d of its %d registers, about %.0f um away, moved to %s" [$buffer getName] \
    [llength $far] $registers [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $micron}] [$copy getName]]
  incr split_count
}
puts "flow: $split_count leaf buffers copied for their far registers"

# Legalize the tree buffers, and put them on the supplies
detailed_placement
global_connect

# Time with the built tree. Reading the constraints again sets the port
# budgets against the clock arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -setup -digits 1

save_stage 4_1_tree
