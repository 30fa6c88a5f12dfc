# Flat timing report of mub_top for the hand-off, one corner and mode a session

if {[catch {
    source [file join [file dirname [info script]] flat_design.tcl]

    set out [flat_setting FLAT_OUT]
    file mkdir $out
    set stem [file join $out flat_${flat_mode}_${library_corner}]
    set incomplete {}
    set paths_per_group [flat_setting FLAT_REPORT_PATHS 3]

    # annotation
    set annotation [flat_unannotated]
    set unannotated [dict get $annotation unannotated]
    set partial [dict get $annotation partial]
    puts "loaded drivers without parasitics [llength $unannotated], partly annotated [llength $partial]"
    if {[llength $unannotated] + [llength $partial] > 0} {
        lappend incomplete "[llength $unannotated] loaded drivers without parasitics, [llength $partial] partly annotated"
    }
    if {$flat_parasitics ne "extracted"} {
        lappend incomplete "parasitics $flat_parasitics"
    }

    # registers by placement
    set spine {}
    set placed [dict create]
    foreach cell [all_registers] {
        if {[regexp {^(u_part_(?:nw|ne|sw|se))/} [get_full_name $cell] -> instance]} {
            dict lappend placed $instance $cell
        } else {
            lappend spine $cell
        }
    }
    set partitions {}
    foreach instance $flat_instances {
        if {![dict exists $placed $instance]} {
            error "$instance has no registers"
        }
        lappend partitions {*}[dict get $placed $instance]
    }

    # path groups
    # Paths from one partition to another, which would have to cross the
    # spine without a register, fall into the clock's own group with
    # whatever else is left.
    set groups {}
    foreach instance $flat_instances {
        set name part_[string range $instance end-1 end]
        group_path -name $name -from [dict get $placed $instance] -to [dict get $placed $instance]
        lappend groups $name
    }
    group_path -name part_to_spine -from $partitions -to $spine
    group_path -name spine_to_part -from $spine -to $partitions
    group_path -name spine -from $spine -to $spine
    group_path -name ports -from [all_inputs]
    group_path -name ports -to [all_outputs]
    lappend groups part_to_spine spine_to_part spine ports
    set optional {}
    foreach name [sta::path_group_names] {
        if {$name ni $groups && $name ni $optional && $name ne "unconstrained"} {
            lappend optional $name
        }
    }

    # Each search frees the path ends of the one before, so every figure is
    # copied out of a path end before the next search.
    proc path_rows {args} {
        set rows {}
        foreach path_end [find_timing_paths {*}$args] {
            lappend rows [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
        return $rows
    }

    puts ""
    puts "path groups: worst slack, total negative slack and failing endpoints (ps)"
    puts [format "%-5s  %-16s %9s %11s %8s  %s" check group worst total failing "worst path"]
    set worst_paths [dict create setup {} hold {}]
    foreach {side check} {max setup min hold} {
        foreach name [concat $groups $optional] {
            set total 0.0
            set failing [path_rows -path_delay $side -path_group [list $name] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
            foreach row $failing {
                set total [expr {$total + [lindex $row 0]}]
            }
            set rows [path_rows -path_delay $side -path_group [list $name] -group_path_count $paths_per_group \
                -endpoint_path_count 1 -sort_by_slack]
            if {[llength $rows] == 0} {
                if {$name in $groups} {
                    puts [format "%-5s  %-16s %9s" $check $name none]
                    lappend incomplete "no $check path in group $name"
                }
                continue
            }
            lassign [lindex $rows 0] slack start end
            puts [format "%-5s  %-16s %9.1f %11.1f %8d  %s -> %s" $check $name $slack $total [llength $failing] $start $end]
            dict set worst_paths $check $name $rows
        }
    }

    foreach check {setup hold} {
        puts ""
        puts "worst $check paths by group (ps)"
        dict for {name rows} [dict get $worst_paths $check] {
            puts "  $name"
            foreach row $rows {
                puts [format "    %9.1f  %s -> %s" {*}$row]
            }
        }
    }

    # full paths, the worst of each group
    foreach {side check} {max setup min hold} {
        set report $stem.$check.paths.rpt
        close [open $report w]
        foreach name [dict keys [dict get $worst_paths $check]] {
            set channel [open $report a]
            puts $channel "Path group $name"
            close $channel
            report_checks -path_delay $side -path_group [list $name] -group_path_count 1 \
                -fields {slew cap input_pins fanout} -digits 1 -format full_clock_expanded >> $report
        }
    }

    # budgets of the partition ports
    # The partition's own SDC is evaluated in a scratch interpreter in which
    # every constraint command only records its arguments, so the budgets
    # below are exactly those that the partition was timed against.
    set part_sdc [file join $flat_root flow/constraints/mub_part.sdc]
    set reader [interp create]
    $reader eval [list set ::SIGNOFF_MODE $flat_mode]
    $reader eval [list set ::SIGNOFF_ROLE $flat_corner]
    $reader eval {
        set budgets {}
        set uncertainty {}
        set period ""
        proc unknown {args} { return "" }
        proc get_ports {patterns} { return $patterns }
        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
        }
        proc set_clock_uncertainty {side value args} {
            dict set ::uncertainty [string trimleft $side -] $value
        }

        # Only the shared settings are read for real. The sign-off helper
        # that the SDC also sources measures the layout, which the budgets
        # do not need.
        rename source sdc_source
        proc source {path} {
            if {[file tail $path] eq "common.tcl"} {
                uplevel #0 [list sdc_source $path]
                proc ::budget_inputs {reference ports low high} { lappend ::budgets [list in $ports $low $high] }
                proc ::budget_outputs {reference ports low high} { lappend ::budgets [list out $ports $low $high] }
            }
        }
    }
    $reader eval [list sdc_source $part_sdc]
    set budgets [$reader eval {set budgets}]
    set part_period [$reader eval {set period}]
    set part_uncertainty [$reader eval {set uncertainty}]
    set tolerance [$reader eval {list $::port_tolerance $::port_tolerance_min}]
    interp delete $reader
    if {[llength $budgets] == 0 || $part_period eq "" || ![dict exists $part_uncertainty setup]
            || ![dict exists $part_uncertainty hold]} {
        error "no port budgets, period or uncertainty read from $part_sdc"
    }

    proc budget_of {direction port} {
        global budgets
        foreach budget $budgets {
            lassign $budget side patterns low high
            if {$side ne $direction} {
                continue
            }
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    return [list $low $high]
                }
            }
        }
        return ""
    }

    # Clock arrival of a partition: the mean over its sinks of the early and
    # late arrival of the rising edge, as in the clock report. Clock gates
    # and lockup latches are no sinks.
    worst_slack -max
    worst_slack -min
    set sinks [dict create]
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set master [[$pin instance] cell]
        if {[string match ICG* [$master name]] || [string match DLL* [$master name]]} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} {
            lappend unclocked [get_full_name $pin]
        }
        if {[regexp {^(u_part_(?:nw|ne|sw|se))/} [get_full_name $pin] -> instance]} {
            dict lappend sinks $instance $pin
        }
    }
    puts ""
    puts "register clock pins without a clock arrival [llength $unclocked]"
    if {[llength $unclocked]} {
        puts "  first [lrange $unclocked 0 3]"
        lappend incomplete "[llength $unclocked] registers without a clock, so untimed"
    }
    proc mean_latency_ps {pins} {
        set sum 0.0
        set count 0
        foreach pin $pins {
            set vertex [lindex [$pin vertices] 0]
            foreach side {min max} {
                set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
                if {$path eq "NULL" || $path eq ""} {
                    return ""
                }
                set sum [expr {$sum + [$path arrival] * 1e12}]
                incr count
            }
        }
        if {$count == 0} {
            return ""
        }
        return [expr {$sum / $count}]
    }

    # partition boundary
    # For an input, the outside delay is the arrival at the first pin inside
    # the partition, counted from the partition's mean clock arrival. For an
    # output it is what the flat path leaves the outside after the last pin
    # inside, in the terms of the partition's output delay. The margin is
    # against the budget without the neighbour tolerance, which the
    # partition's SDC adds on top.
    puts ""
    puts [format "partition boundary: worst paths across the ports other than clk and scan_* (ps), period %s, tolerance %s/%s" \
        $part_period {*}$tolerance]
    puts [format "%-9s %-5s %-3s %9s %9s %9s %8s %8s  %-18s %s" boundary check dir slack reference outside budget margin port path]
    foreach instance $flat_instances {
        set reference ""
        if {[dict exists $sinks $instance]} {
            set reference [mean_latency_ps [dict get $sinks $instance]]
        }
        if {$reference eq ""} {
            error "$instance: a register without clock arrival, or none at all"
        }
        set pins [dict create in {} out {}]
        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            if {$port eq "clk" || [string match scan_* $port]} {
                continue
            }
            dict lappend pins [expr {[get_property $pin direction] eq "input" ? "in" : "out"}] $pin
        }
        foreach {side check} {max setup min hold} {
            foreach direction {in out} {
                set path_end [lindex [find_timing_paths -through [dict get $pins $direction] -path_delay $side \
                    -group_path_count 1 -sort_by_slack] 0]
                set label [string range $instance end-1 end]
                if {$path_end eq ""} {
                    puts [format "%-9s %-5s %-3s %9s" $label $check $direction none]
                    lappend incomplete "no $check path into or out of $instance ($direction)"
                    continue
                }
                set slack [get_property $path_end slack]

                # the leaf pin next to the boundary
                set inside ""
                set was_inside 0
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    set is_inside [string match $instance/* [get_full_name $pin]]
                    if {$direction eq "in" && $is_inside} {
                        set inside $point
                        break
                    }
                    if {$direction eq "out"} {
                        if {$is_inside} {
                            set inside $point
                            set was_inside 1
                        } elseif {$was_inside} {
                            break
                        }
                    }
                }
                if {$inside eq ""} {
                    error "$instance: no pin inside the partition on the worst $check path ($direction)"
                }
                set arrival [get_property $inside arrival]
                set net [get_full_name [get_nets -of_objects [get_property $inside pin]]]
                set port [string range $net [string length $instance/] end]
                if {[llength [get_pins -quiet $instance/$port]] != 1} {
                    error "$instance: net $net next to the boundary is not a port of mub_part"
                }
                set budget [budget_of $direction $port]
                if {$budget eq ""} {
                    error "$instance/$port has no budget in $part_sdc"
                }
                lassign $budget low high

                if {$direction eq "in"} {
                    set outside [expr {$arrival - $reference}]
                } elseif {$check eq "setup"} {
                    set outside [expr {$part_period + $reference - [dict get $part_uncertainty setup] - $arrival - $slack}]
                } else {
                    set outside [expr {$reference + [dict get $part_uncertainty hold] - $arrival + $slack}]
                }
                set margin [expr {$check eq "setup" ? $high - $outside : $outside - $low}]
                puts [format "%-9s %-5s %-3s %9.1f %9.1f %9.1f %8s %8.1f  %-18s %s -> %s" $label $check $direction $slack \
                    $reference $outside "$low..$high" $margin $port \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
            }
        }
    }

    # verdict
    # Slack is judged by check-flat. The report is complete when every
    # section could be filled.
    puts ""
    puts "paths in $stem.setup.paths.rpt and $stem.hold.paths.rpt"
    if {[llength $incomplete]} {
        puts "incomplete: [join $incomplete {, }]"
        puts "FAIL"
        exit 1
    }
    puts "COMPLETE"
} message]} {
    puts "error: $message"
    puts "FAIL"
    exit 1
}
exit 0
