# clock figures of the top; needs the SDC read with the tree built

proc partition_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "rsi_port"} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc corner_names {} {
    return [sta::scenes]
}

# the partition's own insertion from clk to its registers, as its Liberty view of the
# corner gives it (max_clock_tree_path), in ps; OpenSTA keeps the figure but shows no
# command for it, so the view is read as text
proc partition_insertion {corner} {
    set key [expr {[info exists ::env(CORNERS)] ? "[string toupper $corner]_LIB_FILES" : "LIB_FILES"}]
    foreach path $::env($key) {
        if {[file extension $path] eq ".gz"} continue
        set channel [open $path]
        set text [read $channel]
        close $channel
        if {![regexp {cell\s*\(\s*"?rsi_port"?\s*\)} $text]} continue
        set start [string first "pin(\"clk\")" $text]
        if {$start < 0} { set start [string first "pin (clk)" $text] }
        set text [string range $text $start [expr {$start + 2000}]]
        if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
            return $value
        }
        return 0.0
    }
    error "clock figures: no Liberty view of rsi_port at corner $corner"
}

# {early late} arrival of the rising clk edge at a pin, in ps
proc rise_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key clock key_corner edge
            if {$clock eq "clk" && $key_corner eq $corner && $edge eq "rise"} { lappend times [expr {$time * 1e12}] }
        }
    }
    return $times
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the partition's own mean register latency at a corner, midway between early and late as
# ::clock_arrival::latencies takes it, in ps: the view's session reports the mean late
# arrival (views.tcl), which is divided here by the partition SDC's late derate
proc partition_register_mean {corner} {
    set file $::env(PORT_ABSTRACT)/rsi_port_$corner.timing.txt
    if {![file exists $file]} { error "clock figures: $file is missing" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "$corner: register clock latency \\S+ to \\S+ ps, mean (\[0-9.\]+) ps, skew \\S+ ps \\(late derate\\)" $text -> mean]} {
        error "clock figures: no mean register latency in $file"
    }
    set channel [open [file dirname $::env(FLOW_DIR)]/constraints/rsi_port.sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_timing_derate -late ([0-9.]+) -cell_delay\n} $text -> derate]} {
        error "clock figures: no late cell derate in the partition's SDC"
    }
    return [expr {$mean / $derate}]
}

# mean register latency of the partitions at a corner: tap arrival plus the view's mean
# register latency (the target of the top's own registers)
proc partition_mean_latency {corner} {
    set mids [lmap name [partition_instances] {mean [rise_arrival $name/clk $corner]}]
    return [expr {[mean $mids] + [partition_register_mean $corner]}]
}

# latest register latency of the partitions at a corner: tap arrival plus the view's insertion
proc partition_latency {corner} {
    set mids [lmap name [partition_instances] {mean [rise_arrival $name/clk $corner]}]
    return [expr {[mean $mids] + [partition_insertion $corner]}]
}

proc report_clock_figures {{title ""}} {
    puts "clock figures $title"
    foreach corner [corner_names] {
        set early {}
        set late {}
        set line {}
        foreach name [partition_instances] {
            lassign [rise_arrival $name/clk $corner] first last
            lappend early $first
            lappend late $last
            append line [format " %s %.1f/%.1f" $name $first $last]
        }
        set port [lindex [rise_arrival clk $corner] 1]
        set top [mean_clock_arrival clk $corner]
        set registers [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
            expr {[dict get $corners $corner] * 1e12}
        }]
        set partitions [partition_mean_latency $corner]
        puts [format "  %s taps (early/late ps):%s" $corner $line]
        puts [format "  %s tap spread %.1f ps late, %.1f ps early; clk pin to tap %.1f ps at most" $corner \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] \
            [expr {[tcl::mathfunc::max {*}$late] - $port}]]
        puts [format "  %s partition insertion %.1f ps (Liberty), partitions' mean register latency %.1f ps (latest %.1f ps), top registers' mean %.1f ps, skew %.1f ps" \
            $corner [partition_insertion $corner] $partitions [partition_latency $corner] $top [expr {$top - $partitions}]]
        puts [format "  %s top registers (%d) from %.1f to %.1f ps" $corner [llength $registers] \
            [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
    }
}

# length of the H-tree trunk on each layer, from the routed wires where there are any,
# else from the global route's guides
proc report_trunk_layers {title} {
    set lengths {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clk_arm_* [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set shapes [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} continue
                dict incr lengths [[$shape getTechLayer] getName] \
                    [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
            }
        } else {
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
            }
        }
    }
    set parts {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend parts [format "%s %.0f um" $layer [expr {[dict get $lengths $layer] / 1000.0}]]
    }
    puts "clock trunk $title: [join $parts {, }]"
}

# standard-cell area without fill, decap and taps, and the hold buffers' share of it
proc report_cell_figures {} {
    set total 0.0
    set hold 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set total [expr {$total + $area}]
        if {[string match {hold[0-9]*} [$inst getName]]} {
            set hold [expr {$hold + $area}]
            incr count
        }
    }
    puts [format "cells: %.1f um2 of standard cells; %d hold buffers, %.1f um2 (%.2f%%)" \
        $total $count $hold [expr {100.0 * $hold / $total}]]
}
