# Clock insertion delay and skew per sink group across both levels, one corner a session

if {[catch {
    source [file join [file dirname [info script]] flat_design.tcl]

    set insertion_max 595.0
    set skew_max 100.0

    # Corridor registers by their RTL names. The return registers are one
    # array over the four partitions and the AXI engine, so only the first
    # four words face partitions.
    set corridor_patterns {
        {^corridor_}
        {^u_ingress/u_hop_(nw|ne|sw|se)/}
        {^u_xbar/part_(req|we|addr|wdata)_q\[}
        {^u_xbar/ret_valid_q\[[0-3]\]}
        {^u_xbar/ret_data_q\[[0-3]\]}
        {^u_xbar/(nw|ne|sw|se)_mem_r(valid|data)}
        {^u_cache/(req|seg|rel|rel_dirty|gnt)_q\[}
        {^u_cache/(nw|ne|sw|se)_pg_gnt}
    }

    proc group_of {name master clock} {
        global corridor_patterns
        if {[regexp {^(u_part_(?:nw|ne|sw|se))/} $name -> instance]} {
            return [expr {[string match fakeram_* $master] ? "$instance SRAMs" : "$instance flops"}]
        }
        if {$clock eq "pclk"} {
            return "pclk flops"
        }
        if {[string match fakeram_256x128 $master]} {
            return "bank SRAMs"
        }
        if {[regexp {^u_dma/stage1_} $name]} {
            return "bus stage 1"
        }
        if {[regexp {^u_dma/(stage2_|dma_out_)} $name]} {
            return "bus stage 2"
        }
        foreach pattern $corridor_patterns {
            if {[regexp $pattern $name]} {
                return "corridor registers"
            }
        }
        return "other spine flops"
    }

    # Sink latency is the mean of the early and late arrival of the rising
    # clock edge at the pin, which takes the 5% OCV derate back out.
    proc latency_ps {pin} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                return ""
            }
            lappend times [expr {[$path arrival] * 1e12}]
        }
        return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }

    # sinks
    # Clock gates and lockup latches are tree cells, not sinks. The slack
    # queries only make the timer find every arrival first.
    worst_slack -max
    worst_slack -min
    set groups [dict create]
    set unclocked {}
    foreach clock {clk pclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set instance [$pin instance]
            set master [[$instance cell] name]
            if {[string match ICG* $master] || [string match DLL* $master]} {
                continue
            }
            set latency [latency_ps $pin]
            set name [get_full_name $instance]
            if {$latency eq ""} {
                lappend unclocked $name
                continue
            }
            dict lappend groups [group_of $name $master $clock] [list $latency $name]
        }
    }

    set order {
        "u_part_nw flops" "u_part_nw SRAMs" "u_part_ne flops" "u_part_ne SRAMs"
        "u_part_sw flops" "u_part_sw SRAMs" "u_part_se flops" "u_part_se SRAMs"
        "bank SRAMs" "corridor registers" "bus stage 1" "bus stage 2" "other spine flops" "pclk flops"
    }
    proc group_row {group sinks} {
        set sinks [lsort -real -index 0 $sinks]
        set low [lindex $sinks 0 0]
        set high [lindex $sinks end 0]
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [lindex $sink 0]}]
        }
        puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $sinks] $low $high \
            [expr {$sum / [llength $sinks]}] [expr {$high - $low}]]
    }

    puts [format "%-22s %6s %8s %8s %8s %8s" group sinks "min ps" "max ps" "mean ps" "skew ps"]
    set failed {}
    set early {}
    set late {}
    set pclk_late {}
    foreach group $order {
        if {![dict exists $groups $group]} {
            puts [format "%-22s %6d" $group 0]
            lappend failed "no sinks in $group"
            continue
        }
        set sinks [lsort -real -index 0 [dict get $groups $group]]
        set low [lindex $sinks 0]
        set high [lindex $sinks end]
        group_row $group $sinks
        if {$group eq "pclk flops"} {
            set pclk_late $high
            continue
        }
        if {$early eq "" || [lindex $low 0] < [lindex $early 0]} {
            set early $low
        }
        if {$late eq "" || [lindex $high 0] > [lindex $late 0]} {
            set late $high
        }
    }

    # Port registers
    # The first registers behind and ahead of the top's own ports, however
    # many hold buffers lie between. They belong to the groups above as
    # well, so they are listed apart and count once in the skew. Unread
    # inputs and constant outputs have none.
    set latency [dict create]
    dict for {group sinks} $groups {
        foreach sink $sinks {
            dict set latency [lindex $sink 1] [list [lindex $sink 0] [expr {$group eq "pclk flops" ? "pclk" : "clk"}]]
        }
    }
    set port_sinks [dict create]
    set portless {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in {clk pclk rst_n presetn} || [string match scan_* $name]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set far [get_fanout -from $port -flat -endpoints_only]
        } else {
            set far [get_fanin -to $port -flat -startpoints_only]
        }
        set found 0
        foreach other $far {
            if {[$other is_top_level_port]} {
                continue
            }
            set register [get_full_name [$other instance]]
            if {[dict exists $latency $register]} {
                lassign [dict get $latency $register] time clock
                dict set port_sinks $clock $register [list $time $register]
                set found 1
            }
        }
        if {!$found} {
            lappend portless $name
        }
    }
    foreach clock {clk pclk} {
        if {![dict exists $port_sinks $clock]} {
            puts [format "%-22s %6d" "$clock port registers" 0]
            lappend failed "no port registers on $clock"
            continue
        }
        group_row "$clock port registers" [dict values [dict get $port_sinks $clock]]
    }
    if {[llength $portless]} {
        puts "  note: ports without a register: [llength $portless], first [lrange [lsort $portless] 0 3]"
    }

    # Corridor cross-check
    # Every partition port should face one top register of its own. The
    # registers found next to the ports are held against the names above.
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set registers [get_full_name [$pin instance]] 1
    }
    set corridor [dict create]
    foreach sink [dict get $groups "corridor registers"] {
        dict set corridor [lindex $sink 1] 1
    }
    set facing [dict create]
    set lonely {}
    set crowded {}
    foreach instance $flat_instances {
        foreach pin [get_pins $instance/*] {
            set port [get_full_name $pin]
            if {[string match */clk $port] || [string match */scan_* $port]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set far [get_fanin -to $pin -flat -startpoints_only -pin_levels 6]
            } else {
                set far [get_fanout -from $pin -flat -endpoints_only -pin_levels 6]
            }
            set found {}
            foreach other $far {
                set name [get_full_name [$other instance]]
                if {[dict exists $registers $name] && ![string match u_part_* $name]} {
                    lappend found $name
                }
            }
            set found [lsort -unique $found]
            if {[llength $found] == 0} {
                lappend lonely $port
            } elseif {[llength $found] > 1} {
                lappend crowded $port
            }
            foreach name $found {
                dict lappend facing $name $instance
            }
        }
    }
    set shared {}
    set unnamed {}
    dict for {name instances} $facing {
        if {[llength [lsort -unique $instances]] > 1} {
            lappend shared $name
        }
        if {![dict exists $corridor $name]} {
            lappend unnamed $name
        }
    }
    set distant {}
    foreach name [dict keys $corridor] {
        if {![dict exists $facing $name]} {
            lappend distant $name
        }
    }
    puts "corridor check: [dict size $facing] top registers face partition ports"
    foreach {label names} [list "ports facing no top register" $lonely "ports facing several" $crowded \
            "registers facing several partitions" $shared "facing a port but not named corridor" $unnamed \
            "named corridor but facing no port" $distant] {
        if {[llength $names]} {
            puts "  note: $label: [llength $names], first [lrange [lsort $names] 0 3]"
        }
    }

    if {[llength $unclocked]} {
        lappend failed "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
    }
    if {$late ne ""} {
        set skew [expr {[lindex $late 0] - [lindex $early 0]}]
        puts [format "clk insertion max %.1f ps at %s, at most %.0f" [lindex $late 0] [lindex $late 1] $insertion_max]
        puts [format "clk skew across both levels %.1f ps, %s to %s, at most %.0f" $skew [lindex $early 1] \
            [lindex $late 1] $skew_max]
        if {[lindex $late 0] > $insertion_max} {
            lappend failed "clk insertion"
        }
        if {$skew > $skew_max} {
            lappend failed "clk skew"
        }
    }
    if {$pclk_late ne ""} {
        puts [format "pclk insertion max %.1f ps at %s, at most %.0f" [lindex $pclk_late 0] [lindex $pclk_late 1] \
            $insertion_max]
        if {[lindex $pclk_late 0] > $insertion_max} {
            lappend failed "pclk insertion"
        }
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
