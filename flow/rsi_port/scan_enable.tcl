# Scan-enable groups
# Repair builds the scan_en distribution like any other net, and in runs P8 and P10 one buffer
# took 127 to 130 scan-enable pins over a 16 x 35 um area. The global-route estimate kept that
# net under the slew margin, but its routed wire gave 0.363 to 0.409 ns against the
# specification's 0.32 ns (sign-off S11, S13). A bound on the fanout of every net (run P9)
# brought in weak fanout buffers elsewhere (502 pins over, S12). Here only the scan-enable
# loads are taken: every net with more than max_loads of them, or with them spread wider than
# max_span, gives them to buffers of their own, each at the centre of one group of at most
# max_loads loads within max_span, found by halving the group across its longer side.
set ::se_max_loads 32
set ::se_max_span 30.0
set ::se_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
if {$::se_cell eq ""} { error "scan enable: no BUFx4f_ASAP7_75t_L in the libraries" }

proc se_span {group} {
    set xs [lmap pin $group { lindex $pin 1 }]
    set ys [lmap pin $group { lindex $pin 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# groups of {name x y} (x and y in um)
proc se_groups {group} {
    lassign [se_span $group] width height
    if {[llength $group] <= $::se_max_loads && max($width, $height) <= $::se_max_span} {
        return [list $group]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [se_groups [lrange $sorted 0 [expr {$half - 1}]]] [se_groups [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set se_nets 0
set se_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [$iterm getName] [expr {$x / $units}] [expr {$y / $units}]]
        }
    }
    if {[llength $loads] < 2} continue
    lassign [se_span $loads] width height
    if {[llength $loads] <= $::se_max_loads && max($width, $height) <= $::se_max_span} continue
    set groups [se_groups $loads]
    incr se_nets
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach pin $group {
            set x [expr {$x + [lindex $pin 1] / [llength $group]}]
            set y [expr {$y + [lindex $pin 2] / [llength $group]}]
        }
        set pins [lmap pin $group { get_pins [lindex $pin 0] }]
        insert_buffer -buffer_cell $::se_cell -load_pins $pins -location [list $x $y] -buffer_name se_group
        incr se_buffers
    }
}
puts [format "scan enable: %d nets split among %d group buffers (at most %d loads within %.0f um)" \
    $se_nets $se_buffers $::se_max_loads $::se_max_span]
