# Prints the part of a limits file that the flow reads: the [[timing.*]] tables that the
# SDCs take through read_limits (constraints/limits.tcl), one table a line. The stage keys
# hash this text, so that a limit which no stage reads (a goal, a power figure) redoes no
# stage. Prints nothing and exits 1 when the file has no such table.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/constraints/limits.tcl
set count 0
foreach table [read_limits [lindex $argv 0]] {
    if {[string match timing.* [dict get $table section]]} {
        puts $table
        incr count
    }
}
exit [expr {$count == 0}]
