# Plain constraints of one mode at one corner
#
#     tclsh scripts/handoff_sdc.tcl MODE.sdc ARRIVALS.txt OUTPUT.sdc [LAYOUT]
#
# The mode's SDC runs in a child interpreter whose SDC commands only record their
# arguments. Each budget that counts from a clock's mean arrival becomes a number: the
# arrival of the reference register that the constraints choose is added to an input delay
# and taken from an output delay.

lassign $argv mode_sdc arrivals_file output_file layout
if {$output_file eq ""} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl MODE.sdc ARRIVALS.txt OUTPUT.sdc \[LAYOUT\]"
    exit 2
}
puts "sdc: [file tail $mode_sdc] with the arrivals of [file tail $arrivals_file]"

# Read the arrivals
set corner ""
set file [open $arrivals_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^corner (\S+)$} $line -> corner]} continue
    if {[regexp {^clock (\S+) registers (\d+) mean (\S+) reference (\S+) early (\S+) late (\S+)$} $line \
            -> clock count mean reference early late]} {
        dict set arrivals $clock [dict create count $count mean $mean reference $reference early $early late $late]
        continue
    }
    if {[string trim $line] ne ""} { error "sdc: unread line in $arrivals_file: $line" }
}
close $file
if {$corner eq "" || ![info exists arrivals]} { error "sdc: no corner or no clock in $arrivals_file" }

# Commands that are kept as they stand, and the object queries that are written back as text
set recorded {create_clock set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
    set_case_analysis set_timing_derate set_max_fanout set_max_transition set_max_capacitance set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing}
set queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers
    current_design}

# Child interpreter: queries return their own text, commands are recorded with the file and
# line that called them, and the clock arrival helper marks the clock it was asked for
set child [interp create]
set commands {}
proc record {name frame words} {
    set path [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
    set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
    lappend ::commands [list [list $path $line] $name $words]
}
interp alias $child handoff_record {} record
$child eval [list set recorded $recorded]
$child eval [list set queries $queries]
$child eval {
    foreach name $recorded {
        proc $name args [string map [list NAME $name] {handoff_record NAME [info frame -1] $args}]
    }
    foreach name $queries {
        proc $name args [string map [list NAME $name] {return "\[[join [concat NAME [lmap word $args {list $word}]]]\]"}]
    }
    proc at_mean_arrival {clock} { list -clock $clock -mean_arrival $clock }
    proc mean_clock_arrival {args} { error "mean_clock_arrival is not expanded; use at_mean_arrival" }
    rename source tcl_source
    proc source {path} {
        handoff_record source [info frame -1] {}
        if {[string match /* $path] && [file tail $path] eq "sdc.tcl"} return
        uplevel #0 [list tcl_source $path]
    }
}
$child eval [list source [file normalize $mode_sdc]]

# Delay of a budget once its reference register's arrival is counted in. Input delays add the
# arrival at which data leaves that register: late for setup, early for hold. Output
# delays take off the arrival at which it captures: early for setup, late for hold.
proc expand {name words} {
    set at [lsearch -exact $words -mean_arrival]
    if {$at < 0} { return [list $words] }
    set clock [lindex $words $at+1]
    set words [lreplace $words $at $at+1]
    if {![dict exists $::arrivals $clock]} { error "sdc: no arrival of $clock at $::corner" }
    set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
    if {![llength $sides]} { set sides {-max -min} }
    set value_at [lsearch -regexp $words {^-?[0-9.]+(e-?[0-9]+)?$}]
    if {$value_at < 0} { error "sdc: $name [join $words] has no delay value" }
    set lines {}
    foreach side $sides {
        set arrival [dict get $::arrivals $clock]
        set picked [expr {($name eq "set_input_delay") == ($side eq "-max") ? "late" : "early"}]
        set offset [dict get $arrival $picked]
        set value [lindex $words $value_at]
        set value [expr {$name eq "set_input_delay" ? $value + $offset : $value - $offset}]
        set line [lreplace $words $value_at $value_at [format %.4f $value]]
        if {[lsearch -exact $line $side] < 0} { set line [linsert $line 0 $side] }
        set other [expr {$side eq "-max" ? "-min" : "-max"}]
        set drop [lsearch -exact $line $other]
        if {$drop >= 0} { set line [lreplace $line $drop $drop] }
        lappend lines $line
    }
    return $lines
}

# Words as SDC text: queries stand as written, others are quoted as Tcl list elements
proc words_text {words} {
    join [lmap word $words { expr {[regexp {^\[.*\]$} $word] ? $word : [list $word]} }]
}

# Comment lines of a source file between two line numbers, with one blank line kept where
# blank lines part them
proc comments_between {path first last} {
    if {$path eq "" || ![file exists $path]} { return {} }
    if {![info exists ::source_lines($path)]} {
        set file [open $path]
        set ::source_lines($path) [split [read $file] "\n"]
        close $file
    }
    set block {}
    foreach text [lrange $::source_lines($path) $first [expr {$last - 2}]] {
        set text [string trim $text]
        if {[string match "#*" $text]} {
            lappend block $text
        } elseif {$text eq "" && [llength $block] && [lindex $block end] ne ""} {
            lappend block ""
        }
    }
    while {[llength $block] && [lindex $block end] eq ""} { set block [lrange $block 0 end-1] }
    return $block
}

# Header with the derivation
set output [open $output_file w]
set level_mode [file rootname [file tail $mode_sdc]]
puts $output "# [file tail [file dirname $mode_sdc]] $level_mode mode at the $corner corner, plain constraints"
puts $output "#"
puts $output "# Generated by scripts/handoff_sdc.tcl from $mode_sdc and the clock arrivals of the"
puts $output "# routed layout[expr {$layout ne "" ? " ($layout)" : ""}] at the $corner corner, with sign-off's parasitics. Regenerate, do not edit."
puts $output "#"
puts $output "# The port budgets count from the mean clock arrival at the block's registers. The"
puts $output "# constraints name the register nearest that mean as reference, and its arrival at this"
puts $output "# corner is written into every port delay below: input delays add its late arrival for"
puts $output "# -max and its early arrival for -min, output delays take off its early arrival for -max"
puts $output "# and its late arrival for -min. Registers are those on the clock's rising edge, SRAMs,"
puts $output "# hardened blocks, clock gates and dividers left out. Times in ns."
puts $output "#"
dict for {clock arrival} $arrivals {
    dict with arrival {
        puts $output [format "#   %-8s %5d registers, mean %.4f, reference %s, early %.4f, late %.4f" \
            $clock $count $mean $reference $early $late]
    }
}
puts $output "#"
puts $output "# These numbers hold at the $corner corner only. Output paths read up to the clock tree's"
puts $output "# common-path pessimism worse here than with a reference register, which the numbers"
puts $output "# cannot carry."

# Commands, each under the comments that stood between it and the command before it in its
# file. A file's first line is its title, which the header replaces.
set expanded 0
foreach command $commands {
    lassign $command where name words
    lassign $where path line
    set first [expr {[info exists done($path)] ? $done($path) : 1}]
    set block [comments_between $path $first $line]
    set done($path) $line
    if {[llength $block]} {
        puts $output ""
        foreach text $block { puts $output $text }
    }
    if {$name eq "source"} continue
    foreach line_words [expand $name $words] {
        puts $output "$name [words_text $line_words]"
    }
    if {[lsearch -exact $words -mean_arrival] >= 0} { incr expanded }
}
puts $output ""
puts $output "# Clocks propagate through the delivered netlist's tree"
puts $output "set_propagated_clock \[all_clocks\]"
close $output
puts "sdc: wrote $output_file, [llength [lsearch -all -inline -not -index 1 $commands source]] commands, $expanded port budgets expanded"
