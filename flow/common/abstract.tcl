# one corner's timing view of the placed block, in a session of its own; the slow session
# also writes the LEF. The SDC is read without driving cells, which would enter every arc.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
set ::env(ABSTRACT_VIEW) 1
read_sdc $::env(BLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the view's arcs count from the block's clock pin
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER) $view

# Before the tree is built the model still gives the clock pin a tree path, the delay of the
# clock gates into their unbuffered loads (about 750 ps), and the top then subtracts it from
# every output arc. The ideal tree has no such path, so it is set to zero.
if {![string match {[4-6]_*} $::env(ABSTRACT_STAGE)]} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    regsub -all {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} \
        $text {\10.00000\20.00000} text
    set channel [open $view w]
    puts -nonewline $channel $text
    close $channel
}
# The routed block's clock tree is swapped to SLVT at its final stage (clock_vt.tcl), so its
# LEF gains obstructions on the SLVT implant layers, which the placed block lacks. The top is
# placed against this abstract and carries its master to the end (run T10's sign-off found the
# two differ), so the abstract names every implant layer that the routed block will use, over
# the same outline as the implant layers that it has.
if {$::env(ABSTRACT_CORNER) eq "slow"} {
    set lef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set text [read $channel]
    close $channel
    if {![regexp {\n(\s*)LAYER LVTN ;\n(\s*RECT [^\n]*\n)} $text -> indent rect]} {
        error "abstract: no LVTN obstruction in $lef"
    }
    if {[string first "LAYER SLVTN ;" $text] < 0} {
        set text [regsub {(\n\s*LAYER RVTP ;\n\s*RECT [^\n]*\n)} $text \
            "\\1${indent}LAYER SLVTN ;\n$rect${indent}LAYER SLVTP ;\n$rect"]
    }
    foreach layer {SLVTN SLVTP} {
        if {[string first "LAYER $layer ;" $text] < 0} { error "abstract: no $layer obstruction added to $lef" }
    }
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
}
