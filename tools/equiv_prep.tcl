# Equivalence job set-up

if {[llength $argv] < 3} {
    puts stderr "usage: gatesyn tools/equiv_prep.tcl LEVEL NETLIST JOB_DIR ?NAME=VALUE ..?"
    exit 2
}
lassign $argv level netlist job_dir
set defines [lrange $argv 3 end]
set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists env(BUILD)] ? [file normalize $env(BUILD)] : [file join $root build $level]}]
set tech_dir [file join $build tech]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set stages [file join $build synth stages]
if {![file exists [file join $tech_dir tech.tcl]]} {
    puts stderr "equiv: no technology set-up in $tech_dir"
    exit 1
}
if {![file exists $netlist]} {
    puts stderr "equiv: no netlist $netlist"
    exit 1
}
source [file join $tech_dir tech.tcl]
set_thread_count $threads

# Use the real folder, because the checker refuses a path through a link
file mkdir $job_dir
set job_dir [file normalize $job_dir]
while {[file type $job_dir] eq "link"} {
    set job_dir [file normalize [file join [file dirname $job_dir] [file readlink $job_dir]]]
}
set inputs [file join $job_dir in]
file delete -force $inputs
file mkdir $inputs
puts "equiv: $level, netlist $netlist, job in $job_dir"

# Read the libraries
set libs [concat $tech(libs,slow) $tech(synth_macro_libs)]
foreach path $libs {
    read_liberty $path
}

# Write the reference without the scan outputs
# Scan chains are stitched after synthesis, so the scan outputs differ by design and are compared in neither netlist.
set options [list -top $level -include [file join $root rtl]]
foreach define $defines {
    lappend options -define $define
}
foreach block $tech(blocks) {
    lappend options -blackbox $block
}
read_rtl {*}$options [lsort [glob [file join $root rtl *.v]]]
remove_ports scan_out
write_reference -findings [file join $inputs ref.findings] [file join $inputs ref.v]

# Copy the netlist without the scan outputs
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+[A-Za-z_0-9]+\s*\(([^;]*)\)\s*;} $text -> ports]} {
    puts stderr "equiv: no module header in $netlist"
    exit 1
}
set header [string range $text {*}$ports]
set stripped [regsub -all {\s*,\s*scan_out\M|\mscan_out\s*,\s*} $header ""]
set text [string replace $text {*}$ports $stripped]
if {![regsub {output\s+(\[[0-9]+:0\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    puts stderr "equiv: no scan_out output in $netlist"
    exit 1
}
set channel [open [file join $inputs netlist.v] w]
puts -nonewline $channel $text
close $channel

# Copy the synthesis stages as hints
set hints {}
if {[file isdirectory $stages]} {
    file copy $stages [file join $inputs stages]
    set hints "'in/stages'"
}

# Write the job from its template
# The top has two clocks, so the pulse guard is off there and its crossings are left to the sign-off crossing check.
if {$level eq "xbar_tile"} {
    set clocks "clk, reg_clk"
    set control_rule off
} else {
    set clocks clk
    set control_rule on
}
set physical [concat $tech(fill_cells) $tech(decap_cells) $tech(tap_cell)]
set channel [open [file join $root tools equiv_job.yaml.in] r]
set job [read $channel]
close $channel
set job [string map [list \
    @TOP@ $level \
    @LIBS@ [join [lmap path $libs {string cat ' $path '}] ", "] \
    @CLOCKS@ $clocks \
    @CONTROL_RULE@ $control_rule \
    @HINTS@ $hints \
    @IGNORED@ [join $physical ", "] \
    @THREADS@ $threads] $job]
set channel [open [file join $job_dir job.yaml] w]
puts -nonewline $channel $job
close $channel
puts "equiv: wrote [file join $job_dir job.yaml]"
