# routing of the ECO's touched nets, from the placed ECO's DEF. Every other routed net stands
# as special shapes meanwhile, so that neither router moves it, and gets its own wire back after.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PLACED_DEF)
read_sdc $::env(RESULTS_DIR)/$::env(ECO_START_SDC)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

set touched {}
set channel [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no touched net $name in the placed DEF" }
    lappend touched $net
}
close $channel

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched $net] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
    }
    $wire detach
    lappend held [list $net $wire]
}
puts $report "nets held: [llength $held]"
flush $report

set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$route_args
global_route -verbose
append_env_var route_args OR_SEED -or_seed 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args

foreach entry $held {
    lassign $entry net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
}
foreach net $touched {
    if {[$net getWire] eq "NULL"} { error "eco: [$net getName] was not routed" }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts $report "antenna check: $antennas"
close $report
write_db $::env(ECO_OUT_ODB)
