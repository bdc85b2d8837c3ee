# The top's SDC derates the partitions' views early (constraints/marten_rsi.sdc), since a
# view holds only the latest arrival at each output. That derate must not exceed the
# earliest over the latest arrival that each view's own session measured (views.tcl), or
# the top would time hold on the partitions' outputs later than they come.
proc view_derate_check {sdc views corners} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp {set_timing_derate -early ([0-9.]+) -cell_delay \$partition_views} $text -> derate]} {
        error "view derate: no early cell derate on the partition views in $sdc"
    }
    foreach corner $corners {
        set file $views/rsi_port_$corner.timing.txt
        if {![file exists $file]} { error "view derate: $file is missing" }
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp "$corner: outputs from registers, earliest over latest arrival (\[0-9.\]+) \\((\[^;\]+);" $text -> ratio port]} {
            error "view derate: no arrival ratio in $file"
        }
        if {$derate > $ratio} {
            error "view derate: the SDC's $derate exceeds the $corner view's $ratio ($port)"
        }
        puts "view derate: SDC $derate, $corner view $ratio ($port): pass"
    }
}
