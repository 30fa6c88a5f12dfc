# Clock, timing and slew ECO on the routed top, ahead of finishing

# The ECO runs in rounds. Each round reads a routed database and its SPEF
# (MUB_ECO_IN, without suffix), and writes MUB_ECO_OUT: the repair session
# (MUB_ECO_STEP=repair) writes OUT_grt.odb with the changed nets unrouted, and
# the route session (MUB_ECO_STEP=route) routes it in a fresh session and
# writes OUT.odb and OUT.spef. A second detailed_route in one session left
# 280 shorts that it could not mend in 64 passes, so the router runs once a
# session. MUB_ECO_MODE picks what the repair session does: clock balances
# the tree (eco_clock_top.tcl), repair mends slew, setup and hold, and skew
# only swaps leaf buffers between flavours and writes OUT.odb at once.

source $::env(SCRIPTS_DIR)/load.tcl
set eco_in [expr {[info exists ::env(MUB_ECO_IN)] ? $::env(MUB_ECO_IN) : "5_3_fillcell"}]
set eco_out [expr {[info exists ::env(MUB_ECO_OUT)] ? $::env(MUB_ECO_OUT) : "5_route"}]
if {$::env(MUB_ECO_STEP) eq "route"} {
  load_design ${eco_out}_grt.odb 5_1_grt.sdc
} else {
  load_design $eco_in.odb 5_1_grt.sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spef $::env(RESULTS_DIR)/$eco_in.spef

# Extraction
# extract_parasitics rewrites every wire and drops the router's patches, so
# it runs in a session of its own (MUB_ECO_STEP=extract) that writes nothing
# but the SPEF.
define_process_corner -ext_model_index 0 X
if {$::env(MUB_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# A single read leaves the fast corner's hold off, so the SPEF is read per
# corner.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# Constraints by corner
# Sign-off times each corner alone, and the SDC widens every port delay by
# the neighbour clock window of that corner: 30 ps at the slow corner, 20 ps
# at the fast one. This session loads both, so the SDC is read again with the
# slow window for slew and setup, and with the fast one for hold, which would
# otherwise be repaired 10 ps too far on every input. Reading it again also
# takes the reference registers from the extracted clock tree.
proc constrain {role} {
  set ::SIGNOFF_ROLE $role
  set ::clock_tree_built 1
  uplevel #0 {source $::env(MUB_SDC)}
}

proc figures {label} {
  constrain slow
  set setup [worst_slack -max]
  set slow_hold [worst_slack -min -corner slow]
  set slew [sta::max_slew_violation_count]
  constrain fast
  puts "FIGURE eco $label: setup [format %.1f $setup] ps,\
    hold [format %.1f $slow_hold] ps at the slow corner\
    and [format %.1f [worst_slack -min -corner fast]] ps at the fast one,\
    $slew pins over the slew limit"
}

# Route session
# The router can stop with DRT-1231 on a pin that lost its access points
# next to a moved or new cell, on a net that the repair did not touch. The
# wires of every net on such a pin's cell are then destroyed, the database
# is written again, and the session fails, so that the next one routes from
# there (top_backend.mk tries three times).
if {$::env(MUB_ECO_STEP) eq "route"} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/${eco_out}_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      utl::error FLW 312 "The ECO's detailed routing failed: $message"
    }
    set destroyed 0
    foreach pin $pins {
      # The router prints the name as the database holds it, brackets
      # escaped.
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 313 "DRT-1231 names pin $pin, which the database does not hold."
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
          }
        }
      }
    }
    write_db $::env(RESULTS_DIR)/${eco_out}_grt.odb
    puts "FIGURE eco routing: DRT-1231 on [llength $pins] pins ([join $pins {, }]), $destroyed wires destroyed; route again"
    exit 1
  }
  if {![design_is_routed]} {
    utl::error FLW 311 "The ECO left nets unrouted."
  }
  write_db $::env(RESULTS_DIR)/$eco_out.odb

  # Result on extracted wires
  # The database is written first, since extraction drops the router's
  # patches.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$eco_out.spef
  read_parasitics $::env(RESULTS_DIR)/$eco_out.spef
  figures after
  exit
}

# Nets that repair adds have no SPEF, and without an estimate they are
# timed on pin loads alone (EST-0027), which left BUFx2 driving 130 um nets.
# The estimate comes first, so the SPEF overrides it on every existing net.
estimate_parasitics -placement
read_parasitics $spef
figures before
constrain slow
set slow_window $::port_tolerance

# A skew round only swaps leaf buffers between flavours of one footprint,
# which keeps every wire, so it writes the database without routing.
if {[info exists ::env(MUB_ECO_MODE)] && $::env(MUB_ECO_MODE) eq "skew"} {
  set margin $::env(MUB_ECO_MARGIN)
  source [file join [file dirname [info script]] eco_skew_top.tcl]
  figures after
  write_db $::env(RESULTS_DIR)/$eco_out.odb
  exit
}

# Cells present before the ECO, with their masters, so that the cells it
# adds or resizes can be found afterwards
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
# The flow's routing layers, clock nets on M4 to M7 among them. Without them
# the first round of top-route-grid routed the new net from a stray sink's
# buffer on low metal, and the sink's clock slew came out at 133 ps at TT
# where the estimate had said 16.8 ps.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Nets that the ECO adds are estimated on wires a share heavier than the
# platform's. Both rounds of top-route-grid sized buffers on the stock
# estimate, and the routed nets came out with about twice its capacitance
# (u_xbar/net20297, 62 fF), which left 91 pins over the slew limit.
lassign $::env(MUB_ECO_WIRE_SCALE) scale_r scale_c
set_wire_rc -signal -resistance [expr {3.23151E-02 * $scale_r}] -capacitance [expr {1.73323E-01 * $scale_c}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_parasitics $spef

# Clock rounds balance the tree and repair nothing (MUB_ECO_MODE=clock).
set clock_round [expr {[info exists ::env(MUB_ECO_MODE)] && $::env(MUB_ECO_MODE) eq "clock"}]
set clock_buffers {}
if {$clock_round} {
  source [file join [file dirname [info script]] eco_clock_top.tcl]
}

if {!$clock_round} {
# Gated bus-stage trees
# The tree builder balances a clock gate's input as a sink of its own, so the
# registers behind the bus stages' gates came out about 67 ps ahead of the
# mean at SS, beyond the 44 ps that port registers may stray from it. Delay
# buffers ahead of each gate bring its registers back towards the mean.
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set times {}
  while {[$paths has_next]} {
    lappend times [[$paths next] arrival]
  }
  $paths finish
  return [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
}

# Mean rising arrival in ps
proc mean_arrival {pins} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [rise_arrival $pin]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count * 1e12 : 0.0}]
}

# Register clock pins by instance name. Names hold brackets, so pins are
# looked up here rather than by get_pins.
set register_pins [dict create]
foreach pin [all_registers -clock_pins -clock clk] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set register_pins [$inst getName] $pin
  }
}
set registers [dict values $register_pins]

# Register clock pins behind a gate, through buffers
proc gated_sinks {gate register_pins} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[dict exists $register_pins [$inst getName]]} {
        lappend sinks [dict get $register_pins [$inst getName]]
      }
    }
  }
  return $sinks
}

set clock_buffer BUFx4f_ASAP7_75t_R
set index 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sinks [gated_sinks $gate $register_pins]
  for {set step 0} {$step < 6} {incr step} {
    set early [expr {[mean_arrival $registers] - [mean_arrival $sinks]}]
    if {$early < $::env(MUB_ECO_GATE_OFFSET)} {
      break
    }
    set clock_pin [$gate findITerm CLK]
    lassign [$clock_pin getAvgXY] found x y
    insert_buffer -buffer_cell $clock_buffer -net [[$clock_pin getNet] getName] \
      -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_gate_${index}_ -net_name eco_gate_net_${index}_
    incr index
  }
  puts [format "FIGURE eco gate %s: %d registers, %.1f ps ahead of the mean" [$gate getName] \
    [llength $sinks] [expr {[mean_arrival $registers] - [mean_arrival $sinks]}]]
}
puts "FIGURE eco delay buffers ahead of clock gates $index"

# Stray clock sinks
# A register placed far from its leaf buffer gets a slow clock edge at the
# end of the long wire. A buffer halfway along the wire drives it alone.
set limit $::env(MUB_ECO_CLOCK_SLEW)
set index 0
set stray_sinks [dict create]
# Every sink is timed before the first buffer goes in: timing the next
# sink after an insertion stopped with EST-0104 in the second round.
foreach pin [dict values $register_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    dict set stray_sinks $pin $slew
  }
}
foreach pin [dict keys $stray_sinks] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [$driver getAvgXY] found x0 y0
    }
  }
  lassign [$iterm getAvgXY] found x y
  # A sink that drives its net alone already has a buffer of its own from an
  # earlier round: that buffer is made stronger. insert_buffer on such a net
  # stopped with EST-0104 in the second round.
  set loads [llength [lsearch -all -inline -not [lmap t [$net getITerms] {$t isOutputSignal}] 1]]
  if {$loads == 1} {
    foreach t [$net getITerms] {
      if {[$t isOutputSignal]} {
        set driver_inst [$t getInst]
      }
    }
    $driver_inst swapMaster [[ord::get_db] findMaster $::env(MUB_ECO_SINK_BUFFER)]
    continue
  }
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $pin \
    -location [list [expr {($x0 + $x) / 2 / $dbu}] [expr {($y0 + $y) / 2 / $dbu}]] \
    -buffer_name eco_sink_${index}_ -net_name eco_sink_net_${index}_
  incr index
}

# Repair
# Only cells that the ECO adds or resizes may move, and only their nets are
# rerouted. The buffers above leave the parasitics of their nets half made:
# in the second round, timing a stray sink right after its buffer stopped
# with EST-0104 (inconsistent parasitics state). The estimate and the SPEF
# are read again before anything is timed.
estimate_parasitics -placement
read_parasitics $spef
dict for {pin slew} $stray_sinks {
  puts [format "FIGURE eco clock sink %s: %.1f ps, now %.1f ps" [get_full_name $pin] $slew \
    [get_property $pin slew_max]]
}
repair_design -slew_margin $::env(MUB_ECO_SLEW_MARGIN)

# Surplus hold buffers
# The flow repaired hold to the slow window on estimated wires, which left
# 45 to 75 ps of hold at FF on the read-data, ingress and bus input chains
# whose setup misses at SS. An SLVT BUFx2 gives back about 12 ps at SS for
# 3 ps at FF, so the hold buffers of each failing path are swapped, first to
# last, until it gains its miss. A swap is undone where the buffer's hold
# slack at the fast window drops below the margin plus the difference of the
# windows, which the slow corner needs at sign-off. remove_buffers would
# give more, but the incremental global router then fails to merge the two
# nets' routes (GRT-0703).
set margin $::env(MUB_ECO_MARGIN)
set chains {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[regexp {(^|/)hold\d+$} $name]} {
        lappend buffers $name
      }
    }
  }
  if {[llength $buffers]} {
    lappend chains [get_property $path endpoint] [expr {$margin - [get_property $path slack]}] $buffers
  }
}

constrain fast
set window [expr {$slow_window - $::port_tolerance}]
set swapped 0
foreach {endpoint miss buffers} $chains {
  set start [get_property $endpoint slack_max]
  foreach name $buffers {
    if {[get_property $endpoint slack_max] - $start >= $miss} {
      break
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL faster]} {
      continue
    }
    replace_cell $name $faster
    if {[get_property [get_pins $name/Y] slack_min] < $margin + $window} {
      replace_cell $name $master
    } else {
      incr swapped
    }
  }
}
puts "FIGURE eco hold buffers swapped to SLVT $swapped"

# Useful skew at the leaves
source [file join [file dirname [info script]] eco_skew_top.tcl]

# Setup at the slow window, then hold at the fast one, which must leave
# setup the difference of the windows too. Setup repair removes no buffer,
# since the incremental global router then fails to merge the two routed
# nets and stops the session (GRT-0703).
constrain slow
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap -skip_buffer_removal
# Hold is repaired on the platform's own wire estimate (MUB_ECO_HOLD_WIRE_SCALE),
# since the heavier one makes the nets that the repair adds slower than
# they route: the fifth round of top-eco-clock read hold at FF as met on
# dma_in_data[79] and routed it at -5.5 ps.
lassign $::env(MUB_ECO_HOLD_WIRE_SCALE) hold_r hold_c
set_wire_rc -signal -resistance [expr {3.23151E-02 * $hold_r}] -capacitance [expr {1.73323E-01 * $hold_c}]
constrain fast
repair_timing -hold -hold_margin $margin -setup_margin [expr {$margin + $window}] -repair_tns 100

# Hold misses that repair_timing leaves (RSZ-0064) get a delay cell ahead of
# the endpoint, where setup has room for it. The HB cells are on the
# platform's dont-use list, so they are placed by name.
set delay_cell HB4xp67_ASAP7_75t_R
set index 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(MUB_ECO_MARGIN)] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 120} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pin \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name eco_hold_${index}_ -net_name eco_hold_net_${index}_
  incr index
}
puts "FIGURE eco delay cells on hold misses $index"

# Slew again, since setup repair sizes loads up, on the heavier estimate
set_wire_rc -signal -resistance [expr {3.23151E-02 * $scale_r}] -capacitance [expr {1.73323E-01 * $scale_c}]
constrain slow
repair_design -slew_margin $::env(MUB_ECO_SLEW_MARGIN)

# Nets that routed round a macro
set ::dry 0
source [file join [file dirname [info script]] eco_slew_top.tcl]
}

# The threshold voltage flavours of a cell share its footprint and pins, so
# a cell that changed only its flavour keeps its place and its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne $master} {
    regsub {_ASAP7_75t_[RLS]+$} [dict get $masters $name] "" before
    regsub {_ASAP7_75t_[RLS]+$} $master "" after
    if {$before ne $after} {
      lappend changed $inst
    }
  }
}
# Clock buffers that the balance moved keep their master and must move too
foreach inst $clock_buffers {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
puts "FIGURE eco cells added, resized or moved [llength $changed]"

# Legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Routing of the changed nets
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "FIGURE eco nets rerouted [dict size $nets]"
# Nets that a router's report of the input names (MUB_ECO_DRC_IN) are
# routed again too.
if {[info exists ::env(MUB_ECO_DRC_IN)] && $::env(MUB_ECO_DRC_IN) ne ""} {
  set report [open $::env(MUB_ECO_DRC_IN)]
  set marked 0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets $name]} {
          dict set nets $name $net
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
          incr marked
        }
      }
    }
  }
  close $report
  puts "FIGURE eco nets rerouted for the input's router violations $marked"
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/${eco_out}_grt.odb
