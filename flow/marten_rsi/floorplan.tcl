set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]

# partitions u_port0 to u_port7, west to east, all R0 so that every chain runs west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[regexp {^u_port(\d)$} [$inst getName] -> index]} { dict set partitions $index $inst }
}
if {[dict size $partitions] != 8} {
    error "floorplan: expected partitions u_port0 to u_port7, found [dict keys $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / 1000.0}]
set partition_height [expr {[$master getHeight] / 1000.0}]
set channel 12.0
set south_band 4.32
for {set index 0} {$index < 8} {incr index} {
    set x [expr {$channel + $index * ($partition_width + $channel)}]
    place_macro -macro_name u_port$index -location [list $x $south_band] -orientation R0
}

# pins
# a partition pin's centre in the strip
proc partition_pin {inst name} {
    set mterm [[$inst getMaster] findMTerm $name]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    lassign [$inst getLocation] x y
    return [list [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 1000.0}] \
        [expr {($y + ([$box yMin] + [$box yMax]) / 2) / 1000.0}]]
}

proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
    }
    return [lsort -dictionary $bits]
}

proc pin_at {name edge position} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx] / 1000.0}]
    set height [expr {[$die dy] / 1000.0}]
    # pins reach 48 nm into the die: M5 and M4 shapes under 44 nm long break M5.W.5 and
    # M4.W.5 where no wire covers the pin (T6 GDS, north edge)
    switch $edge {
        north { set location [list $position $height]; set layer M5; set size {0.024 0.048} }
        south { set location [list $position 0]; set layer M5; set size {0.024 0.048} }
        west { set location [list 0 $position]; set layer M4; set size {0.048 0.024} }
        east { set location [list $width $position]; set layer M4; set size {0.048 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc spread_pins {names edge from to} {
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        pin_at $name $edge $position
        set position [expr {$position + $step}]
    }
}

# MAC port k straight below partition k's own MAC pins
dict for {index inst} $partitions {
    foreach name [port_bits mac${index}_*] {
        regsub "^mac${index}_" $name mac_ inner
        pin_at $name south [lindex [partition_pin $inst $inner] 0]
    }
}

# time and scan chains enter partition 0 and leave partition 7 at their own heights
set first [dict get $partitions 0]
set last [dict get $partitions 7]
foreach name [concat [port_bits time_in*] [port_bits scan_in*]] {
    pin_at $name west [lindex [partition_pin $first $name] 1]
}
foreach name [port_bits scan_out*] {
    pin_at $name east [lindex [partition_pin $last $name] 1]
}

# north edge: clock, resets and scan enable at the centre, the lanes on either side of it,
# and APB west of lane 0, all near the merger and the bridge at the centre of the north band
set centre [expr {$width / 2.0}]
spread_pins {rst_n clk scan_en} north [expr {$centre - 1.5}] [expr {$centre + 1.5}]
set lane0 [concat lane0_valid lane0_ready [port_bits lane0_data*]]
set lane1 [concat lane1_valid lane1_ready [port_bits lane1_data*]]
set pin_step 0.576
set lane_span [expr {[llength $lane0] * $pin_step}]
spread_pins $lane0 north [expr {$centre - 3.0 - $lane_span}] [expr {$centre - 3.0}]
spread_pins $lane1 north [expr {$centre + 3.0}] [expr {$centre + 3.0 + $lane_span}]
set apb [concat pclk presetn [port_bits apb_*] scan_apb_in scan_apb_out]
set apb_span [expr {[llength $apb] * $pin_step}]
spread_pins $apb north [expr {$centre - 3.0 - $lane_span - $apb_span}] [expr {$centre - 3.0 - $lane_span}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "floorplan: pins without a place: $unplaced"
}
