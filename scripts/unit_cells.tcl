# cells and area of the top's own units from the statistics of a hierarchical synthesis,
# each unit with its submodules; the black boxes (the partition) are left out
lassign $argv path design black_boxes depth
if {$depth eq ""} { set depth 2 }
set channel [open $path]
set text [read $channel]
close $channel

# local counts of each kept module
set module ""
set cells {}
set area {}
set registers {}
set boxes 0
set reported ""
foreach line [split $text \n] {
    if {[regexp {^=== design hierarchy ===} $line]} {
        set module ""
        set in_hierarchy 1
        continue
    }
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set instance ""
        if {$module ne $design && ![regexp "^\[^\$\]+\\\$$design\\.(\\S+)\$" $module -> instance]} {
            error "module $module is not below $design"
        }
        dict set cells $instance 0
        dict set area $instance 0.0
        dict set registers $instance 0
        continue
    }
    if {[info exists in_hierarchy] && $reported eq "" && [regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> count]} {
        set reported $count
    }
    if {$module eq ""} continue
    if {[regexp {^\s+(\d+)\s+[\d.eE+]+\s+cells$} $line -> count]} {
        dict incr cells $instance $count
    } elseif {[regexp {^\s+(\d+)\s+([\d.eE+]+)\s+(\S+)$} $line -> count cell_area cell]} {
        if {$cell in $black_boxes} {
            dict incr cells $instance [expr {-$count}]
            incr boxes $count
        } else {
            dict set area $instance [expr {[dict get $area $instance] + $cell_area}]
            if {[string match DFF* $cell]} { dict incr registers $instance $count }
        }
    }
}
if {[dict size $cells] == 0 || $reported eq ""} {
    error "no module statistics or no design hierarchy in $path"
}

# sums over each instance and everything below it
proc below {table instance} {
    set sum 0
    dict for {name value} $table {
        if {$instance eq "" || $name eq $instance || [string match $instance.* $name]} {
            set sum [expr {$sum + $value}]
        }
    }
    return $sum
}
proc module_of {instance} {
    upvar design design text text
    if {$instance eq ""} { return $design }
    regexp "=== (\[^\$ \]+)\\\$$design\\.[string map {. \\.} $instance] ===" $text -> name
    return $name
}

puts [format "%-32s %-24s %7s %9s %10s" instance module cells registers "area um2"]
puts [format "%-32s %-24s %7d %9d %10.2f" "(own cells)" $design [dict get $cells ""] [dict get $registers ""] [dict get $area ""]]
foreach instance [lsort -dictionary [dict keys $cells]] {
    set level [llength [split $instance .]]
    if {$instance eq "" || $level > $depth} continue
    set indent [string repeat "  " [expr {$level - 1}]]
    puts [format "%-32s %-24s %7d %9d %10.2f" $indent[lindex [split $instance .] end] [module_of $instance] \
        [below $cells $instance] [below $registers $instance] [below $area $instance]]
}
set total [below $cells ""]
puts [format "%-32s %-24s %7d %9d %10.2f" total "" $total [below $registers ""] [below $area ""]]

# the sum of the modules must give the tool's own total
if {$total + $boxes != $reported} {
    error "modules sum to $total cells and $boxes black boxes, the report gives $reported"
}
