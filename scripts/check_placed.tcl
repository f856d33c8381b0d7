# Placed design check

source [file join [file dirname [info script]] .. flow scripts load.tcl]
set failures 0

proc verdict {name count text} {
  global failures
  if {$count > 0} {
    incr failures
    puts "check_placed: FAIL $name: $count $text"
  } else {
    puts "check_placed: pass $name"
  }
}

# Read the placed database
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
puts "check_placed: reading $build/$stage.odb"
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read every mode's constraints and catch names that match nothing
foreach mode {func shift capture} {
  set path $repo/constraints/${level}_$mode.sdc
  with_output_to_variable text {read_sdc $path}
  set misses [regexp -all -line {^.*not found.*$} $text]
  if {$misses > 0} {
    puts $text
  }
  verdict "constraints $mode" $misses "names that match nothing"
}

# Time the functional mode
read_sdc $sdc_file
source $build/tech/rc.tcl
estimate_parasitics -placement
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set lines [llength [lsearch -all -inline -not [split [string trim $text] "\n"] {}]]
if {$lines > 0} {
  puts $text
}
verdict "unconstrained endpoints" $lines "report lines"

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        puts "check_placed: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict "supply pins" $open "unconnected"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || $status ni {FIRM LOCKED COVER}} {
    incr illegal
    puts "check_placed: macro [$inst getName] status $status inside $inside"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr illegal
      puts "check_placed: macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
verdict "macros ([llength $macros])" $illegal "outside the core, unfixed or overlapping"

if {$failures > 0} {
  puts "check_placed: FAIL, $failures checks failed"
  exit 1
}
puts "check_placed: PASS"
