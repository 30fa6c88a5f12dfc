# Flat view of mub_top with its four partitions, one corner and mode (sta)

proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_corner [flat_setting FLAT_CORNER slow]
set flat_mode [flat_setting FLAT_MODE func]
set flat_instances {u_part_nw u_part_ne u_part_sw u_part_se}
if {$flat_corner ni {slow typical fast}} {
    error "FLAT_CORNER is '$flat_corner'; the corners are slow, typical and fast"
}

# netlists and parasitics
# A SPEF of "none" is for development before the levels are routed, and every
# figure then lacks wire delay.
set top_netlist [flat_setting FLAT_TOP_NETLIST]
set part_netlist [flat_setting FLAT_PART_NETLIST]
set top_spef [flat_setting FLAT_TOP_SPEF]
set part_spef [flat_setting FLAT_PART_SPEF]
foreach path [list $top_netlist $part_netlist $top_spef $part_spef] {
    if {$path ne "none" && ![file isfile $path]} {
        error "missing $path"
    }
}

# Liberty
# The SRAM views are typical only and stand in every corner, with the
# SDC's wider derate on them.
set library_corner [dict get {slow SS typical TT fast FF} $flat_corner]
set library_dir [file join [flat_setting FLOW_HOME /opt/orfs/flow] platforms/asap7/lib/NLDM]
# The kit's Liberty has timing groups on output pins (1212), and clk and
# pclk share no period (1010), which their bounded crossings allow for.
suppress_msg 1212 1010

# The platform's releases of each group, since the folder holds a later
# SIMPLE view at FF as well.
# The clock gate's falling arc to GCLK is conditioned on ENA and SE. Where
# case analysis holds SE at 1 (shift), the timer then passes no rising
# edge and the registers behind the gate go untimed, so the SEQ views are
# read from a copy without that condition.
set liberty_copy [file join [flat_setting TMPDIR /tmp] flat_liberty_[pid]]
file mkdir $liberty_copy
foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        set library $library_dir/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$release
        if {$group eq "SEQ"} {
            set channel [open $library]
            set text [read $channel]
            close $channel
            set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
            if {[regsub -all $pattern $text {\1} text] == 0} {
                error "no conditioned clock gate arc in $library"
            }
            set library [file join $liberty_copy [file tail $library]]
            set channel [open $library w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $library
    }
}
file delete -force $liberty_copy
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram_256x128.lib

# Both netlists, the partition's defining mub_part for its four instances
read_verilog $part_netlist
read_verilog $top_netlist
link_design mub_top
foreach instance $flat_instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "mub_part"} {
        error "$instance is not an instance of mub_part"
    }
    if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "$instance has no cells, so the partition netlist was not linked"
    }
}

proc flat_read_parasitics {} {
    global top_spef part_spef flat_instances
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    if {$part_spef ne "none"} {
        foreach instance $flat_instances {
            read_spef -path $instance $part_spef
        }
    }
}

# Loaded drivers without parasitics, and those with only part of them. Drivers
# with no load (unread inputs, the tree's dummy load cells) have no net to
# annotate and are left out.
proc flat_unannotated {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set section ""
    set found [dict create unannotated {} partial {}]
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^\s+(\S+)} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin ne "NULL" && [llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
                dict lappend found $section $name
            }
        }
    }
    return $found
}

# Constraints of the top, with the tree built
# The SDC's set_load comes after the first SPEF, so the SPEF is read again
# once the constraints stand.
flat_read_parasitics
set ::SIGNOFF_MODE $flat_mode
set ::SIGNOFF_ROLE $flat_corner
set ::clock_tree_built 1
set directory [pwd]
cd $flat_root
source flow/constraints/mub_top.sdc
cd $directory
set extra_sdc [flat_setting FLAT_EXTRA_SDC none]
if {$extra_sdc ne "none"} {
    source $extra_sdc
}
set_propagated_clock [all_clocks]
flat_read_parasitics

set missing {}
foreach {level path} [list top $top_spef partition $part_spef] {
    if {$path eq "none"} {
        lappend missing $level
    }
}
set flat_parasitics "extracted"
if {[llength $missing]} {
    set flat_parasitics "incomplete, [join $missing { and }] without SPEF, for development only"
}
puts "flat mub_top: corner $flat_corner ($library_corner), mode $flat_mode, parasitics $flat_parasitics"
puts "  top $top_netlist, SPEF $top_spef"
puts "  partition $part_netlist, SPEF $part_spef, instances [join $flat_instances {, }]"
if {$extra_sdc ne "none"} {
    puts "  extra constraints $extra_sdc"
}
