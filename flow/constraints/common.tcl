# Settings shared by the constraints of mub_part and mub_top

# A setting comes from a Tcl global, else from the environment.
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# mode
set mode [setting SIGNOFF_MODE func]
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE is '$mode'; the modes are func and shift"
}

# flow knobs
set scan_en_free [setting SCAN_EN_FREE 0]
set abstract_views [setting ABSTRACT_VIEWS 0]

# Neighbour clock window
# Registers facing our ports must be clocked within this many ps of our mean
# arrival. A flow session loads several corners and takes the slow corner's
# window, which is the widest.
set port_tolerance [dict get {slow 30 typical 20 fast 15} [setting SIGNOFF_ROLE slow]]
set port_offset [setting PORT_ARRIVAL_OFFSET ""]

# Earliest and latest neighbour clock, against our mean arrival
proc neighbour_window {} {
    if {$::port_offset ne ""} {
        return [list $::port_offset $::port_offset]
    }
    return [list [expr {-$::port_tolerance}] $::port_tolerance]
}

# Port budgets
# low and high are the outside delay, from the neighbour's own clock edge, in
# ps. An input sees the neighbour's launch move with its clock, and an output
# sees its capture move the other way.
proc budget_inputs {reference ports low high} {
    lassign [neighbour_window] early late
    set_input_delay {*}$reference -min [expr {$low + $early}] $ports
    set_input_delay {*}$reference -max [expr {$high + $late}] $ports
}

proc budget_outputs {reference ports low high} {
    lassign [neighbour_window] early late
    set_output_delay {*}$reference -min [expr {$low - $late}] $ports
    set_output_delay {*}$reference -max [expr {$high - $early}] $ports
}
