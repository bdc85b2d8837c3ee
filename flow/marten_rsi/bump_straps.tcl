# M9 straps under the bump pads
# pdngen leaves one M9 strap per rail on each 50 um bump column, and M9 may be at most
# 2 um wide (M9.W.5), so one strap uses an eighth of a 16 um pad. Four more straps join it,
# 3 um apart, so that the pad lands on five, with V8 arrays at every M8 crossing like the
# first strap's. They are added on the routed database, since no signal uses M8 or M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set offsets {-6.0 -3.0 3.0 6.0}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set vias {}
    set m8_left {}
    set m8_right {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"} {
                lappend vias [list $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            continue
        }
        switch [[$box getTechLayer] getName] {
            M9 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            M8 {
                lappend m8_left [$box xMin]
                lappend m8_right [$box xMax]
            }
        }
    }
    if {[llength $straps] == 0 || [llength $vias] == 0} {
        error "bump straps: $net_name has [llength $straps] M9 straps and [llength $vias] V8 arrays"
    }
    set west [tcl::mathfunc::min {*}$m8_left]
    set east [tcl::mathfunc::max {*}$m8_right]

    # new straps, their V8 arrays and their pins
    set port [lindex [$net getBTerms] 0]
    set added 0
    set added_vias 0
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        foreach offset $offsets {
            set shift [expr {round($offset * $dbu)}]
            if {$x0 + $shift < $west || $x1 + $shift > $east} continue
            odb::dbSBox_create $swire $m9 [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $m9 [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
            $pin setPlacementStatus FIRM
            incr added
            foreach entry $vias {
                lassign $entry via x y
                if {$x < $x0 || $x > $x1} continue
                odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
                incr added_vias
            }
        }
    }
    puts "bump straps: $net_name had [llength $straps] M9 straps, added $added with $added_vias V8 arrays"
}
