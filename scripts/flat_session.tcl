# both levels flat in one sta session, one corner and one mode

set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(PROJECT_ROOT) $root

proc stop {message} {
    puts "$::check: $message"
    puts "$::check: FAIL (cannot run)"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    stop "$name is not set"
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path]} { stop "$name: no file $path" }
    return $path
}

# a limit of the specification, which the environment may tighten for a test but never loosen
proc limit {name value} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { return $value }
    if {$::env($name) > $value} { stop "$name=$::env($name) would loosen the specification's $value" }
    return $::env($name)
}

proc ps {seconds} { return [expr {$seconds * 1e12}] }

set corner [setting CORNER]
set mode [setting SIGNOFF_MODE func]
if {$corner ni {slow fast}} { stop "CORNER must be slow or fast, not $corner" }
if {$mode ni {func shift}} { stop "SIGNOFF_MODE must be func or shift, not $mode" }
set constraints [setting TOP_SDC $root/constraints/marten_rsi.sdc]
if {![file isfile $constraints]} { stop "TOP_SDC: no file $constraints" }
set top_netlist [input_file TOP_NETLIST]
set partition_netlist [input_file PARTITION_NETLIST]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : ""}]
if {($top_spef eq "") != ($partition_spef eq "")} { stop "give TOP_SPEF and PARTITION_SPEF together" }
set parasitics [expr {$top_spef ne ""}]
if {$parasitics} {
    input_file TOP_SPEF
    input_file PARTITION_SPEF
}

# libraries of the corner; the SRAM models have a typical view only
set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
set tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {L R SL} {
        set files [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib*]
        if {[llength $files] != 1} { stop "no single $group ${vt}VT $tag library in $library" }
        read_liberty [lindex $files 0]
    }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram_256x64.lib

# netlists; taps and fillers have no timing view and stay empty
suppress_msg 198
read_verilog $top_netlist
read_verilog $partition_netlist
if {[catch {link_design marten_rsi} message]} { stop "marten_rsi does not link: $message" }
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rsi_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} { stop "[llength $partitions] instances of rsi_port in the top, 8 planned" }
set empty {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    lappend empty "[get_full_name $cell] ([get_property $cell ref_name])"
}
if {[llength $empty]} { stop "[llength $empty] cells without a timing view: [lrange $empty 0 4]" }

if {$parasitics} {
    read_spef $top_spef
    foreach instance $partitions {
        read_spef -path $instance $partition_spef
    }

    # drivers without loads (dummy clock loads, unread inputs) carry no parasitics
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { lappend missing $name; continue }
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_leaf] && [$other is_load]} { lappend missing $name; break }
        }
        $connected finish
    }
    if {[llength $missing]} { stop "[llength $missing] loaded nets without parasitics: [lrange $missing 0 4]" }
}

# a built tree drives the clock port into a root buffer, not into the registers
set clock_loads 0
set port_pin [sta::find_pin clk]
set connected [$port_pin connected_pin_iterator]
while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load]} { incr clock_loads }
}
$connected finish
set tree_built [expr {$clock_loads <= 16}]

# the SDC's derates and clock-path transition limits, noted as it sets them
set derates {}
set clock_slew_limits {}
rename set_timing_derate original_set_timing_derate
proc set_timing_derate {args} {
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] == 1} {
        foreach side {-early -late} {
            foreach kind {-cell_delay -net_delay} {
                if {$side in $args && ($kind in $args || ("-cell_delay" ni $args && "-net_delay" ni $args))} {
                    dict set ::derates $side$kind [lindex $values 0]
                }
            }
        }
    }
    uplevel 1 [list original_set_timing_derate {*}$args]
}
rename set_max_transition original_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        lappend ::clock_slew_limits [list [lindex $values 0] [lrange $values 1 end]]
    }
    uplevel 1 [list original_set_max_transition {*}$args]
}

set ::SIGNOFF_MODE $mode
if {$tree_built} { set ::clock_tree_built 1 }
source $constraints
if {[dict size $derates] != 4 || [tcl::mathfunc::max {*}[lmap value [dict values $derates] {expr {abs(abs($value - 1.0) - 0.05)}}]] > 1e-6} {
    stop "the SDC sets no 5% derates early and late on cells and nets: $derates"
}

set session "corner $corner, mode $mode, [file tail $constraints], [expr {$parasitics ? "parasitics from SPEF" : "no parasitics"}],\
 [expr {$tree_built ? "clocks propagated" : "ideal clocks, no tree ($clock_loads loads on clk)"}]"

# {early late} latency of clk at a pin for one transition, in ps from the edge that launched it
proc latency {pin transition} {
    set early {}
    set late {}
    foreach side {min max} {
        foreach vertex [$pin vertices] {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set time [ps [expr {[$path arrival] - [[sta::find_clock clk] time $edge]}]]
                if {$side eq "min"} { lappend early $time } else { lappend late $time }
            }
            $paths finish
        }
    }
    if {![llength $early] || ![llength $late]} { return {} }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc active_edge {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "Reg Clk to Q"} {
                $edges finish
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return ""
}

# {registers rams others}: {pin early late} of every register and SRAM clock pin on clk, and the
# count of clock pins of other clocks
proc clock_pin_latencies {} {
    set registers {}
    set rams {}
    set others 0
    foreach pin [sta::all_registers -clock_pins -edge_triggered] {
        set edge [active_edge $pin]
        set times [expr {$edge eq "" ? {} : [latency $pin $edge]}]
        if {![llength $times]} { incr others; continue }
        set name [get_full_name $pin]
        if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
            lappend rams [list $name {*}$times]
        } else {
            lappend registers [list $name {*}$times]
        }
    }
    return [list $registers $rams $others]
}

# {pin early late} of a partition's tap, read where its clk pin enters its first cells; the
# latest of them when there are several
proc tap_latency {instance} {
    set tap {}
    set connected [[get_pins $instance/clk] connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {![$pin is_leaf] || ![$pin is_load] || ![string match $instance/* [get_full_name $pin]]} continue
        set times [latency $pin rise]
        if {[llength $times] && (![llength $tap] || [lindex $times 1] > [lindex $tap 2])} {
            set tap [list [get_full_name $pin] {*}$times]
        }
    }
    $connected finish
    return $tap
}
