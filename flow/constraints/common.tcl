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
# window, which is the widest. FLOW_HOLD_ROLE names the corner whose window
# the min delays of a flow session take instead, since hold binds at the
# fast corner, where sign-off uses its own narrower window.
set windows {slow 30 typical 25 fast 20}
set port_tolerance [dict get $windows [setting SIGNOFF_ROLE slow]]
set port_tolerance_min [dict get $windows [setting SIGNOFF_ROLE [setting FLOW_HOLD_ROLE slow]]]

# Port budgets
# low and high are the outside delay in ps, from the neighbour's own clock
# edge. A neighbour clocked early launches early and captures early, so
# every delay is widened by the tolerance on both sides.
proc budget_inputs {reference ports low high} {
    set_input_delay {*}$reference -min [expr {$low - $::port_tolerance_min}] $ports
    set_input_delay {*}$reference -max [expr {$high + $::port_tolerance}] $ports
}

proc budget_outputs {reference ports low high} {
    set_output_delay {*}$reference -min [expr {$low - $::port_tolerance_min}] $ports
    set_output_delay {*}$reference -max [expr {$high + $::port_tolerance}] $ports
}
