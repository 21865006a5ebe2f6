# SLVT share check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set limit_pct 35.0
if {$database eq "" || ![file exists $database]} {
  puts "FAIL vt_share: database '$database' is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Count standard cells by threshold flavour, leaving out taps and fill
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
    puts "FAIL vt_share: cell $name has no threshold flavour"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $database"
  exit 1
}

# Report each flavour and hold SLVT to its limit
dict for {flavour count} $counts {
  puts [format "vt_share: %-4s %7d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
  puts [format "FAIL vt_share: SLVT is %.1f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
  exit 1
}
puts [format "PASS vt_share: SLVT is %.1f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
