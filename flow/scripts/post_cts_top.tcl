# Top clock tree, after the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock cells stay put
# Legalizing after repair moved a tree buffer 60 um from its sinks in the
# crowded gap between the third and fourth bank pairs, and the 137 ps wire
# behind it cost 127 ps of hold. The tree's buffers and gates, legal as the
# builder left them, are fixed here, and only the cells added below move.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}

# A buffer of the given master between a net and one pin, placed at the pin
proc buffer_pin {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A leaf is taken only when buffers alone lead back from it to the clk
# port. A bank hung behind a bus stage's clock gate would stop with that
# stage.
proc ungated {inst} {
  for {set step 0} {$step < 40} {incr step} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Leaf buffers of the clk register tree
# Leaves that drive a partition clock pin belong to the macro tree, which
# runs early by the partition's own insertion, so they are left out.
set leaves {}
foreach pin [all_registers -clock_pins -clock clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set feeds_block 0
  foreach sink [$net getITerms] {
    if {[[[$sink getInst] getMaster] isBlock]} {
      set feeds_block 1
    }
  }
  if {$feeds_block} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [ungated [$driver getInst]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
}
if {![dict size $leaves]} {
  utl::error FLW 212 "The clk register tree has no leaf buffers."
}

# Bank SRAM clock pins on the register tree
# Each bank gets a buffer of its own, the twin of the leaf buffer nearest its
# clock pin and fed from the same net, so that it sits at the level of the
# bank input registers.
set index 0
foreach {name old_net} $::sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  dict for {leaf inst} $leaves {
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $iterm connect $parent
  buffer_pin $iterm [$best getMaster] clkbuf_sram_$index
  utl::info FLW 213 [format "Bank %s clock from %s beside %s (%.1f um away)" $name \
    [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# Flops on branch nets
# The builder hangs the odd flop on a net that feeds leaf buffers, a level
# above the rest of its region, and such flops ran 20 to 30 ps early. Each
# moves to the net of the nearest leaf buffer on its net.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_buffers {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL"} {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops $iterm
      }
    } elseif {[$output getNet] ne "NULL" && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      lappend leaf_buffers [$iterm getInst]
    }
  }
  if {![llength $leaf_buffers]} {
    continue
  }
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 220 "Moved $moved flops from branch nets to leaf nets."

# Partition clock nets apart
# The router keeps clock nets on M4 to M7 only where no sink hangs on them,
# and a partition's clock pin counts as one. A net that feeds a partition and
# a branch of the tree (the branch to bus stage 1's gate) took M2 and M3 over
# 52 um and 236 ps at FF. Such a branch gets a buffer at the net's driver,
# so that its long wire is a clock net of its own.
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set partitions 0
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr partitions
    } else {
      lappend branches $iterm
    }
  }
  if {$driver eq "" || !$partitions || ![llength $branches]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set buffer [odb::dbInst_create $block $master clkbuf_branch_$index]
  set output [odb::dbNet_create $block clkbuf_branch_${index}_net]
  $output setSigType CLOCK
  foreach iterm $branches {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 215 "[$net getName]: [llength $branches] branch sinks behind [$buffer getName]"
  incr index
}

# Constraints with the tree
# Port budgets count from the mean arrival of the registers, so the SDC is
# read again now that the tree exists. The hook runs inside a proc, and the
# SDC's variables must be global.
set ::clock_tree_built 1
uplevel #0 {source $::env(MUB_SDC)}
set_propagated_clock [all_clocks]

# Tree balance on the router's wires
# The tree builder balances on its own wire estimate. On the router's wires
# of the first tree at this outline, the spine's sinks spread from 451 to
# 631 ps at SS, and the late ones lay behind long branches in the east. A
# trial global route gives those wires here, and eco_clock_top.tcl feeds the
# late leaves again from a level up and delays early sinks and the
# partition pins by whole stages, as it does on a routed tree.
source [file join [file dirname [info script]] routing_layers_top.tcl]
global_route -allow_congestion
proc read_parasitics {file} {
  estimate_parasitics -global_routing
}
set spef ""

# Clock wires lighter than the signal values
# The layer values above were fitted to signal nets. On the tree of
# top-outline, the trial route put the sinks' clock arrivals at SS 39 ps
# later than the extraction of the routed tree at the median (22 to 55 ps
# from p5 to p95). Its branch nets ran 14% longer than the routed ones and
# its leaf nets 57% (medians), with 21% and 30% more wire capacitance. The
# balance below reads every layer's R and C at MUB_CLOCK_WIRE_SCALE of its
# value, and the values are set back after it. At 0.85 the same comparison
# gave a median of 1 ps and -17 to +18 ps from p5 to p95. What is left
# comes from branches whose trial route takes another path than the final.
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -layer $layer -resistance [expr {$resistance * $::env(MUB_CLOCK_WIRE_SCALE)}] \
    -capacitance [expr {$capacitance * $::env(MUB_CLOCK_WIRE_SCALE)}]
}
estimate_parasitics -global_routing

# Region roots, gates and partition pins to one arrival
# Each region root, each bus-stage gate and each partition pin is a group,
# judged by the mean late arrival at SS of the flops behind it, the
# partition's flops at MUB_PART_CLOCK_LATENCY behind its pin. Every group
# but the latest gets whole stages of delay ahead of its input, so that its
# mean comes nearest the latest. The new nets are routed incrementally, so
# that the leaf balance below sees them on the router's wires.
proc late_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Register clock pins below a net, down through buffers and gates
proc flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq "NULL"} {
        lappend flops $iterm
      } elseif {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $flops
}

sta::find_timing
lassign $::env(MUB_PART_CLOCK_LATENCY) part_latency
lassign $::env(MUB_ECO_CLOCK_STEP) step_slow
set groups {}
foreach root $::region_roots {
  lappend groups [$root findITerm A] 0 [flops_below [[$root findITerm Y] getNet]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend groups [$inst findITerm CLK] 0 [flops_below [[$inst findITerm GCLK] getNet]]
  } elseif {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend groups $pin $part_latency [list $pin]
  }
}

set means {}
foreach {input offset flops} $groups {
  set arrivals [lmap flop $flops {late_arrival $flop}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $offset}]
  lappend means $mean
  utl::info FLW 217 [format "%s: %d sinks, mean %.1f ps, %.1f to %.1f ps" \
    [[$input getInst] getName] [llength $flops] $mean \
    [expr {[tcl::mathfunc::min {*}$arrivals] + $offset}] [expr {[tcl::mathfunc::max {*}$arrivals] + $offset}]]
}
set latest [tcl::mathfunc::max {*}$means]

global_route -start_incremental
set master [[ord::get_db] findMaster $::env(MUB_ECO_CLOCK_BUFFER)]
set added 0
foreach {input offset flops} $groups mean $means {
  set count [expr {int(round(($latest - $mean) / $step_slow))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clkdelay_group_$added
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set net [$input getNet]
    $input disconnect
    $input connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [$input getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
utl::info FLW 218 "Put $added delay buffers ahead of region roots, gates and partition pins."
estimate_parasitics -global_routing

global_route -start_incremental
source [file join [file dirname [info script]] eco_clock_top.tcl]
global_route -end_incremental -allow_congestion
read_parasitics $spef
report_spread after [clock_sinks]

# Budgets on the balanced tree
# The port budgets count from the register nearest the mean arrival, picked
# when the constraints are read. The first read came before the balance, on
# the placement estimate, whose 72 ohm/um makes the trunk's 100 um nets far
# slower than routed. The constraints are read again on the balanced tree's
# estimate, so that the next stage, which routes the tree, keeps this pick.
uplevel #0 {source $::env(MUB_SDC)}
set_propagated_clock [all_clocks]
foreach {layer resistance capacitance} $::layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -placement

# Bank SRAM hold
# The SRAM model asks for 50 ps of hold at every corner. A delay cell on
# each input that misses it does most of the work. The HB cells are on the
# platform's dont-use list, so they are placed here by name.
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set margin $::env(HOLD_SLACK_MARGIN)
set misses {}
foreach {name old_net} $::sram_clock_pins {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $hold] && $hold < $margin && $setup > 150} {
      lappend misses [sta::sta_to_db_pin $pin]
    }
  }
}
set index 0
foreach iterm $misses {
  buffer_pin $iterm $delay_cell hold_sram_$index
  incr index
}
utl::info FLW 214 "Put [llength $misses] [$delay_cell getName] on bank SRAM inputs."
estimate_parasitics -placement

# Setup repair
# Hold is repaired on the router's wires in the next stage. On the placement
# estimate the tree looks less balanced than it routes, and hold repair here
# bought buffers for skew that the router's wires do not have.
repair_timing_helper -setup

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -clock clk
