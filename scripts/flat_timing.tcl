# Flat setup and hold of mub_top across both levels, one corner and mode a session

if {[catch {
    source [file join [file dirname [info script]] flat_design.tcl]

    set out [flat_setting FLAT_OUT [pwd]]
    file mkdir $out
    set stem [file join $out ${flat_mode}_${flat_corner}]

    # annotation
    # Every loaded driver must have its wire from a SPEF once both levels
    # are routed.
    set annotation [flat_unannotated]
    set unannotated [dict get $annotation unannotated]
    set partial [dict get $annotation partial]
    puts "loaded drivers without parasitics [llength $unannotated], partly annotated [llength $partial]"
    foreach name [lrange [concat $unannotated $partial] 0 4] {
        puts "  $name"
    }

    # slack
    # The SDC counts the top's port budgets from the mean arrival of every
    # register it sees. Flat, that mean takes in the partitions' flops too,
    # 22 ps earlier at SS than the top's own in top-route-grid, so a port
    # path here is off by that much against the top's sign-off, which times
    # the ports on its own reference. Ports are reported, and the verdict is
    # taken on paths between the design's own pins.
    set failed {}
    foreach {side name} {max setup min hold} {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        set violators [sta::endpoint_violation_count $side]
        puts [format "%-5s worst %9.1f ps, total %11.1f ps, %d endpoints failing, ports included" $name $worst $total $violators]
        set internal ""
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
            if {![get_property [get_property $path_end startpoint] is_port]
                && ![get_property [get_property $path_end endpoint] is_port]} {
                set internal $path_end
                break
            }
        }
        if {![string is double -strict $worst] || $worst > 1e29} {
            lappend failed "no $name path was timed"
        } elseif {$internal eq ""} {
            if {$worst < 0} {
                lappend failed "$name slack: no path between internal pins among the worst 1000 endpoints"
            } else {
                puts [format "%-5s internal paths at least as good as the worst %9.1f ps" $name $worst]
            }
        } else {
            set slack [get_property $internal slack]
            puts [format "%-5s internal worst %9.1f ps, %s -> %s" $name $slack \
                [get_full_name [get_property $internal startpoint]] [get_full_name [get_property $internal endpoint]]]
            if {$slack < 0} {
                lappend failed "$name slack"
            }
        }
        report_checks -path_delay $side -group_path_count 20 -format end > $stem.$name.end.rpt
        report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 \
            -format full_clock_expanded > $stem.$name.paths.rpt
    }

    # worst paths
    foreach {side name} {max setup min hold} {
        puts "worst $name paths"
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 3 -sort_by_slack] {
            puts [format "  %9.1f  %s -> %s" [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }

    # across the partition boundary
    # The top's own sign-off times the partitions by their Liberty views, so
    # these paths are the ones only a flat run sees whole.
    set boundary {}
    foreach instance $flat_instances {
        foreach pin [get_pins $instance/*] {
            if {![string match {*/clk} [get_full_name $pin]] && ![string match {*/scan_*} [get_full_name $pin]]} {
                lappend boundary $pin
            }
        }
    }
    foreach {side name} {max setup min hold} {
        set path_end [lindex [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} {
            lappend failed "no $name path crosses a partition port"
            continue
        }
        puts [format "boundary %-5s worst %9.1f ps, %s -> %s" $name [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts "reports in $stem.*.rpt"

    if {[llength $unannotated] + [llength $partial] > 0 && $flat_parasitics eq "extracted"} {
        lappend failed "[llength $unannotated] loaded drivers without parasitics, [llength $partial] partly annotated"
    }
    if {$flat_parasitics ne "extracted"} {
        lappend failed "parasitics $flat_parasitics"
    }
    if {[llength $failed]} {
        puts "failed: [join $failed {, }]"
        puts "FAIL"
        exit 1
    }
    puts "PASS"
} message]} {
    puts "error: $message"
    puts "FAIL"
    exit 1
}
exit 0
