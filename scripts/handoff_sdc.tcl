set root [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
set output $::env(OUTPUT)
if {$::env(MODE) ni {func shift}} { error "MODE must be func or shift, not $::env(MODE)" }

# libraries at the three hand-off corners
set library [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        foreach vt {L R SL} {
            set files [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
            if {[llength $files] != 1} { error "no single $group ${vt}VT $tag library in $library" }
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    foreach path [string map [list @corner $corner] $::env(EXTRA_LIBS)] {
        read_liberty -corner $corner $path
    }
}

# layout and parasitics
read_db $::env(DATABASE)
foreach corner {slow typical fast} {
    read_spef -corner $corner [string map [list @corner $corner] $::env(SPEF)]
}

# The flow's settings leave scan_en free and the views drop the driving cells, so both are
# cleared here to get the sign-off reading of the SDC. With all three corners loaded, each
# port budget is written against the register nearest the mean arrival at every corner,
# which can differ from the one that a single-corner session picks.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(ABSTRACT_VIEW)
set ::env(PROJECT_ROOT) $root
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
source $root/constraints/$design.sdc

file mkdir [file dirname $output]
write_sdc -no_timestamp $output

# write_sdc gives the derates of library cells in hash order, one line a corner's library;
# they commute, so each run of them is sorted to make the file repeat
set channel [open $output]
set lines [split [read $channel] \n]
close $channel
set sorted {}
set run {}
foreach line $lines {
    if {[string match {set_timing_derate *get_lib_cells*} $line]} {
        lappend run $line
        continue
    }
    lappend sorted {*}[lsort $run] $line
    set run {}
}
lappend sorted {*}[lsort $run]
set channel [open $output w]
puts -nonewline $channel [join $sorted \n]
close $channel
puts "handoff sdc: $design $::SIGNOFF_MODE written to $output"
