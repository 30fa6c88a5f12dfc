# Port timing with the neighbours clocked where the budgets document says

# Run from the project's root, one corner and mode a session:
#   LEVEL=mub_top ROLE=slow MODE=func ODB=... SPEF=... LIBS="..." openroad -exit flow/constraints/port_arrival_check.tcl
# NEIGHBOUR_ARRIVAL (ps, from our clk pin) replaces the stated arrival. A
# placed database without SPEF takes SET_RC, the platform's wire model.
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_arrival_check: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set level [required LEVEL]
set role [required ROLE]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# Stated mean clk arrival at the port registers, from the level's clk pin.
# The top's figures are the routed top's measured means with the region
# trees under the trunk (run top-defects), which replaced those of the
# earlier trees (439, 353 and 305 ps; 472, 369 and 312 ps) and the plan's
# 480, 360 and 295 ps (doc/budgets.rst).
set planned {
    mub_top {slow 492 typical 386 fast 325}
    mub_part {slow 230 typical 175 fast 124}
}
set stated [dict get $planned $level $role]
if {[info exists ::env(NEIGHBOUR_ARRIVAL)] && $::env(NEIGHBOUR_ARRIVAL) ne ""} {
    set stated $::env(NEIGHBOUR_ARRIVAL)
}

# design and parasitics
foreach lib [required LIBS] {
    read_liberty $lib
}
read_db [required ODB]
set estimated [expr {![info exists ::env(SPEF)] || $::env(SPEF) eq ""}]
if {$estimated} {
    source [required SET_RC]
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

# constraints as sign-off reads them
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
source flow/constraints/$level.sdc

# Port loads set after the parasitics are timed only once these are read again.
if {$estimated} {
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}
# A built tree leaves no register clock pin on the port's own net.
set direct 0
foreach pin [all_registers -clock_pins] {
    set sink([get_full_name $pin]) 1
}
foreach pin [get_pins -of_objects [get_nets clk]] {
    if {[info exists sink([get_full_name $pin])]} {
        incr direct
    }
}
set mean [mean_clock_arrival clk]
if {$mean == 0.0 || $direct} {
    puts "port_arrival_check: FAIL, clk has no built tree in [required ODB]"
    exit 1
}

# The SDC times the neighbours anywhere within the tolerance of our mean.
# Their stated window, against our mean, moves every slack by the difference.
set early [expr {$stated - $port_tolerance - $mean}]
set late [expr {$stated + $port_tolerance - $mean}]
set shift [dict create \
    input,min [expr {$early + $port_tolerance}] \
    input,max [expr {$port_tolerance - $late}] \
    output,min [expr {$port_tolerance - $late}] \
    output,max [expr {$early + $port_tolerance}]]

puts [format "%s %s %s: clk mean arrival %.1f ps, neighbours at %.1f +- %.0f ps, %+.1f to %+.1f ps from our mean" \
    $level $mode $role $mean $stated $port_tolerance $early $late]

# Budgeted ports of clk: resets are asynchronous and the scan enable is held.
set skipped {rst_n presetn scan_en scan_mode clk pclk}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $skipped} {
        lappend inputs $port
    }
}
set outputs [all_outputs]

set failed 0
foreach way {input output} {
    set ports [expr {$way eq "input" ? $inputs : $outputs}]
    set side [expr {$way eq "input" ? "-from" : "-to"}]
    foreach delay {min max} {
        set worst ""
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
            set clock [get_property $path [expr {$way eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
            if {$clock eq "" || [get_name $clock] ne "clk"} {
                continue
            }
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set port [expr {$way eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
                set worst [list $slack [get_full_name $port]]
            }
        }
        if {$worst eq ""} {
            puts "port_arrival_check: FAIL, no $way path of clk was found"
            exit 1
        }
        lassign $worst slack port
        set moved [expr {$slack + [dict get $shift $way,$delay]}]
        set check [expr {$delay eq "min" ? "hold" : "setup"}]
        puts [format "  %-6s %-5s %8.1f ps in the SDC, %8.1f ps at the neighbours' extreme (%s)" $way $check $slack $moved $port]
        if {$moved < 0} {
            set failed 1
        }
    }
}

if {$failed} {
    puts "port_arrival_check: FAIL"
    exit 1
}
puts "port_arrival_check: PASS"
