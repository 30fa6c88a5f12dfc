# Useful skew at the leaves, sourced by eco_top.tcl with $margin set

# An input path of the AXI4 read channel (m_axi_rvalid into
# u_axi/accepted_q[7], an OR chain) missed setup by 7 ps after the clock
# round, its register clocked among the earliest of the spine. The leaf
# buffer of such a register is swapped for a slower flavour of itself
# (MUB_ECO_SKEW_CELLS; an RVT BUFx24 gave the path 9.4 ps, a BUFx16f or
# BUFx12f less). The registers that the leaf clocks must keep the margin as
# launchers, hold at the fast corner's window, stay before the latest sink
# and within the clock slew limit. A swap keeps the leaf's pins and nets, so
# the extraction still times it.
proc clock_driver {pin} {
  foreach iterm [[sta::sta_to_db_inst [$pin instance]] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          return [list [$other getInst] $net]
        }
      }
    }
  }
  return {}
}

# Worst hold of the pins at the fast corner's window
proc fast_hold {pins} {
  constrain fast
  set hold 1e9
  foreach pin $pins {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value]} {
      set hold [expr {min($hold, $value)}]
    }
  }
  constrain slow
  return $hold
}

# After the constraints are read again, arrivals exist only once slack has
# been asked for.
proc late_arrival {pin} {
  worst_slack -max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path eq "NULL" || $path eq "" ? 0.0 : [$path arrival]}]
}

# The arrivals exist only once the timer has run since the constraints.
constrain slow
worst_slack -max
set latest 0.0
foreach pin [all_registers -clock clk -clock_pins] {
  set latest [expr {max($latest, [late_arrival $pin])}]
}
# Path ends do not outlive a swap, so the endpoints are taken first.
# A swap moves a leaf by 7 to 10 ps, and each try times the design again at
# both windows, about a minute at the top. On the trial chain
# (top-eco-chain-trial) the step spent over an hour on endpoints that missed
# by 28 to 189 ps and swapped 17 leaves without mending one, so only
# endpoints within MUB_ECO_SKEW_REACH of the margin are tried; the rest are
# left to repair_timing.
set endpoints [lmap path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -slack_max $margin -slack_min [expr {$margin - $::env(MUB_ECO_SKEW_REACH)}]] {get_property $path endpoint}]
set skewed 0
foreach endpoint $endpoints {
  # An earlier swap may have mended it already.
  if {[get_property $endpoint is_port] || [get_property $endpoint slack_max] >= $margin} {
    continue
  }
  lassign [clock_driver $endpoint] leaf net
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set name [$leaf getName]
  set original [[$leaf getMaster] getName]
  set clock_pins {}
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend clock_pins $pin
    foreach other [get_pins -of_objects [$pin instance]] {
      set direction [get_property $other direction]
      if {$direction eq "output"} {
        lappend outputs $other
      } elseif {$direction eq "input" && $other ne $pin} {
        lappend inputs $other
      }
    }
  }
  set hold_before [fast_hold $inputs]
  set start [get_property $endpoint slack_max]
  set best $original
  set best_slack $start
  foreach master $::env(MUB_ECO_SKEW_CELLS) {
    regsub {_ASAP7_75t_[RLS]+$} $original "" before
    regsub {_ASAP7_75t_[RLS]+$} $master "" after
    if {$before ne $after} {
      continue
    }
    replace_cell $name $master
    set slack [get_property $endpoint slack_max]
    set launch 1e9
    foreach pin $outputs {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        set launch [expr {min($launch, $value)}]
      }
    }
    set arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {late_arrival $pin}]]
    set slew [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
    set hold [fast_hold $inputs]
    if {$slack > $best_slack && $launch >= $margin && $arrival <= $latest && $hold >= min($margin, $hold_before)
        && $slew <= $::env(MUB_ECO_CLOCK_SLEW)} {
      set best $master
      set best_slack $slack
    }
    if {$best_slack >= $margin} {
      break
    }
  }
  replace_cell $name $best
  if {$best ne $original} {
    incr skewed
    puts [format "FIGURE eco useful skew %s: %s for %s, %s from %.1f to %.1f ps" $name $best $original \
      [get_full_name $endpoint] $start $best_slack]
  } else {
    puts [format "FIGURE eco useful skew %s: no flavour helps %s (%.1f ps; last try %.1f ps, launch %.1f ps,\
      hold %.1f ps from %.1f ps, slew %.1f ps)" $name [get_full_name $endpoint] $start $slack $launch $hold \
      $hold_before $slew]
  }
}
puts "FIGURE eco leaves swapped for useful skew $skewed"

# Port registers near the mean
# Sign-off holds every register at a port within 5% of the clock period of
# the mean clock arrival. After the clock round of top-route-eco's successor,
# four AXI4 read-data registers on a late leaf stood 47.2 ps after the mean
# at SS. The leaf of such a register is swapped for a faster flavour of
# itself (MUB_ECO_FAST_CELLS), where the registers on it keep their setup as
# captures and their hold as launchers. Arrivals here are late ones at the
# slow corner, so the window is widened by the 5% derate.
proc slack_of {pins side} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {[string is double -strict $value]} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}

worst_slack -max
set period [get_property [get_clocks clk] period]
set window [expr {0.05 * $period * 1.05 - $margin}]
set sum 0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set sum [expr {$sum + [late_arrival $pin] * 1e12}]
  incr count
}
set mean [expr {$sum / $count}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn scan_en scan_mode}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] $pin
  }
}
set late_leaves [dict create]
dict for {name pin} $port_registers {
  lassign [clock_driver $pin] leaf net
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_full_name [$clock_pin instance]] ne $name || [get_property $clock_pin direction] ne "input"} {
      continue
    }
    set offset [expr {[late_arrival $clock_pin] * 1e12 - $mean}]
    if {$offset > $window} {
      dict set late_leaves [$leaf getName] [list $leaf $net]
      puts [format "FIGURE eco port register %s %.1f ps after the mean" $name $offset]
    }
  }
}
set quickened 0
dict for {name entry} $late_leaves {
  lassign $entry leaf net
  set original [[$leaf getMaster] getName]
  set clock_pins {}
  set data_pins {}
  set outputs {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend clock_pins $pin
    foreach other [get_pins -of_objects [$pin instance]] {
      set direction [get_property $other direction]
      if {$direction eq "output"} {
        lappend outputs $other
      } elseif {$direction eq "input" && $other ne $pin} {
        lappend data_pins $other
      }
    }
  }
  set setup_before [slack_of $data_pins max]
  set hold_before [fast_hold $outputs]
  set offset_before [expr {[tcl::mathfunc::max {*}[lmap pin $clock_pins {late_arrival $pin}]] * 1e12 - $mean}]
  set best $original
  foreach master $::env(MUB_ECO_FAST_CELLS) {
    regsub {_ASAP7_75t_[RLS]+$} $original "" before
    regsub {_ASAP7_75t_[RLS]+$} $master "" after
    if {$before ne $after} {
      continue
    }
    replace_cell $name $master
    set setup [slack_of $data_pins max]
    set hold [fast_hold $outputs]
    set offset [expr {[tcl::mathfunc::max {*}[lmap pin $clock_pins {late_arrival $pin}]] * 1e12 - $mean}]
    puts [format "FIGURE eco port leaf %s as %s: latest %.1f ps after the mean (was %.1f), setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
      $name $master $offset $offset_before $setup $setup_before $hold $hold_before]
    if {$offset < $offset_before && $setup >= min($margin, $setup_before) && $hold >= min($margin, $hold_before)} {
      set best $master
      break
    }
  }
  replace_cell $name $best
  if {$best ne $original} {
    incr quickened
  }
}
puts "FIGURE eco leaves swapped for port registers $quickened"
