# SLVT share check

set max_share_pct 32.0

# Open the level's database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
  puts "check_slvt: set DB to a level's final database"
  puts "check_slvt: FAIL"
  exit 1
}
puts "check_slvt: reading $::env(DB)"
read_db $::env(DB)
set block [ord::get_db_block]

# Count logic cells by threshold voltage, leaving out taps, fill and decap
set counts [dict create SL 0 R 0 L 0]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|R|L)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
set total [expr {[dict get $counts SL] + [dict get $counts R] + [dict get $counts L] + $other}]
if {$total == 0} {
  puts "check_slvt: [$block getName] has no logic cells"
  puts "check_slvt: FAIL"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set verdict [expr {$share <= $max_share_pct ? "PASS" : "FAIL"}]
puts [format "check_slvt: %s %d cells, SLVT %d (%.1f%%), RVT %d, LVT %d, other %d" \
  [$block getName] $total [dict get $counts SL] $share [dict get $counts R] [dict get $counts L] $other]
puts [format "check_slvt: SLVT share %.1f%%, limit %.0f%%, %s" $share $max_share_pct $verdict]
if {$verdict == "FAIL"} {
  exit 1
}
