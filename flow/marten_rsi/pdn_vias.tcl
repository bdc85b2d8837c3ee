# supply via stacks from M5 to M8
# pdngen builds them with V6 cuts 34 nm apart, where the kit's rules ask for 45 nm
# (V6.S.1-2-3: 29,048 markers in the first windows of the T6 GDS). Each V6 array is rebuilt
# with its cuts 46 nm apart, as many as fit in its former extent, and keeps only as many rows
# as give an M6 pad of at most 600 nm, since M6 may be at most 640 nm wide (M6.W.2). The V5
# pads below follow the M8 strap's width.
set spacing 46
set pad_limit 600
set rebuilt 0
foreach via [[ord::get_db_block] getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    set cut_layer [[$params getCutLayer] getName]
    if {$cut_layer ni {V5 V6}} continue
    set before [list [$params getNumCutRows] [$params getNumCutCols] [$params getXCutSpacing] [$params getYCutSpacing]]
    set m7_height [expr {[$params getNumCutRows] * ([$params getYCutSize] + [$params getYCutSpacing]) \
        - [$params getYCutSpacing] + 2 * [$params getYTopEnclosure]}]

    if {$cut_layer eq "V6"} {
        foreach axis {X Y} count {Cols Rows} bottom {XBottomEnclosure YBottomEnclosure} top {XTopEnclosure YTopEnclosure} {
            set cut [$params get${axis}CutSize]
            set gap [$params get${axis}CutSpacing]
            set number [$params getNumCut$count]
            if {$gap >= $spacing} continue
            set extent [expr {$number * $cut + ($number - 1) * $gap}]
            set fitted [expr {max(1, ($extent + $spacing) / ($cut + $spacing))}]
            set margin [expr {($extent - ($fitted * $cut + ($fitted - 1) * $spacing)) / 2}]
            $params set${axis}CutSpacing $spacing
            $params setNumCut$count $fitted
            $params set$bottom [expr {[$params get$bottom] + $margin}]
            $params set$top [expr {[$params get$top] + $margin}]
        }
    }

    # M6 is the top layer of a V5 via and the bottom layer of a V6 via
    set enclosure [expr {$cut_layer eq "V5" ? [$params getYTopEnclosure] : [$params getYBottomEnclosure]}]
    set cut [$params getYCutSize]
    set gap [$params getYCutSpacing]
    set rows [$params getNumCutRows]
    while {$rows > 1 && $rows * $cut + ($rows - 1) * $gap + 2 * $enclosure > $pad_limit} { incr rows -1 }
    $params setNumCutRows $rows
    if {$cut_layer eq "V5"} {
        $params setYBottomEnclosure [expr {min([$params getYBottomEnclosure], $enclosure)}]
    } else {
        # The M7 pad keeps the height that pdngen gave it, which covers the V7 column above.
        # Cut to the M6 pad's enclosure it was 560 nm under a 578 nm V7 column, and every
        # stack's M7 bent around the column's ends (M7.AUX.3, 117,360 markers on T10).
        set cuts [expr {$rows * $cut + ($rows - 1) * $gap}]
        $params setYTopEnclosure [expr {($m7_height - $cuts + 1) / 2}]
    }

    if {$before ne [list [$params getNumCutRows] [$params getNumCutCols] [$params getXCutSpacing] [$params getYCutSpacing]]} {
        $via setViaParams $params
        incr rebuilt
    }
}
puts "pdn vias: $rebuilt V5 and V6 arrays rebuilt"

# M6 may not be an even multiple of its 32 nm width high (M6.W.3). The stacks on the lowest
# M8 strap meet only 0.4 um of the partitions' M5 pins, and their M6 fill came out 384 nm
# high, so such a fill is grown to the next odd multiple (416 nm, a width of the layer's table).
set m6 [[ord::get_db_tech] findLayer M6]
set step [$m6 getWidth]
set grown 0
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        set fills {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getWireShapeType] ne "DRCFILL"} continue
            if {[$box getDY] % (2 * $step) == 0} { lappend fills $box }
        }
        foreach box $fills {
            odb::dbSBox_create $swire $m6 [$box xMin] [expr {[$box yMin] - $step / 2}] \
                [$box xMax] [expr {[$box yMax] + $step / 2}] DRCFILL
            odb::dbSBox_destroy $box
            incr grown
        }
    }
}
puts "pdn vias: $grown M6 fills grown to an odd multiple of the width"
