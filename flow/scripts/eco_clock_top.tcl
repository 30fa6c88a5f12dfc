# Clock balance of the routed top, sourced by eco_top.tcl in its repair session

# Every sink of clk must fall within 100 ps of every other across both
# levels, at SS and at FF. The routed tree of top-route-grid spread them over
# 142.8 ps at SS: four leaves behind one long wire came 35 ps after the rest,
# the NW and SW partition pins 49 ps before NE's, and a few dozen leaves near
# the clock entry 30 ps early. Late leaves are fed again from a level up,
# next to them, and early sinks get delay buffers ahead of their driver.
# Arrivals are late arrivals at the slow corner and early ones at the fast
# corner, as the session holds both. Every decision is taken on the routed
# tree's extraction before any edit. Once a pin changes nets, the SPEF no
# longer holds its wire, and the estimate leaves clock wires out: a trial
# saw the NE partition pin 100 ps early after its net had lost the SE pin.
# The round that balances the tree therefore repairs nothing, and the next
# round repairs on its extraction.

set ::clock_master [[ord::get_db] findMaster $::env(MUB_ECO_CLOCK_BUFFER)]
set ::clock_buffers {}

proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Sinks by the cell that drives their clock net, and partition clock pins
# by partition. The partitions' trees are alike, so their pins are balanced
# against each other, to the latest of them, whose flops lie inside the
# spine's range.
proc clock_sinks {} {
  sta::find_timing
  set drivers [dict create]
  set partitions [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match DLL* $master]} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    set slow [clock_arrival $pin max]
    set fast [clock_arrival $pin min]
    if {$driver eq "" || $slow eq "" || $fast eq ""} {
      continue
    }
    if {[[$inst getMaster] isBlock] && ![string match fakeram* $master]} {
      dict set partitions [$inst getName] [list $slow $fast $iterm]
    } else {
      dict lappend drivers [[$driver getInst] getName] [list $slow $fast]
    }
  }
  return [list $drivers $partitions]
}

proc sink_range {sinks index} {
  set values [lmap sink $sinks {lindex $sink $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Range of the spine's sinks at each corner
proc clock_spread {drivers} {
  set all [concat {*}[dict values $drivers]]
  return [concat [sink_range $all 0] [sink_range $all 1]]
}

proc report_spread {label sinks} {
  lassign $sinks drivers partitions
  lassign [clock_spread $drivers] low_slow high_slow low_fast high_fast
  set pins [join [lmap {name pin} $partitions {format "%s %.1f/%.1f" $name {*}[lrange $pin 0 1]}] ", "]
  puts [format "FIGURE eco clock %s: spine sinks slow %.1f to %.1f ps (%.1f), fast %.1f to %.1f ps (%.1f),\
    partition pins slow/fast %s" $label $low_slow $high_slow [expr {$high_slow - $low_slow}] \
    $low_fast $high_fast [expr {$high_fast - $low_fast}] $pins]
}

proc new_clock_buffer {name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::clock_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_buffers $buffer
  return $output
}

# Clock buffers at a row end beside a macro
# Rails reach M5 only through via stacks under the M5 straps, and a row
# segment that begins beside a bank SRAM has its first stack about 5 um in.
# The tree's root buffers stood at such an end and drew their current
# through 3.5 um of rail from one side (2.42% of drop in top-route-grid).
# They move in between the first two stacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set shift [expr {int($::env(MUB_ECO_ROW_END_SHIFT) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area yMin] != [$box yMin] || [$box xMin] < [$area xMin] || [$box xMax] > [$area xMax]} {
      continue
    }
    # The tree's cells are FIRM since post_cts_top.tcl.
    if {[$area xMin] > [$core xMin] && [$box xMin] - [$area xMin] < $dbu} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
    } elseif {[$area xMax] < [$core xMax] && [$area xMax] - [$box xMax] < $dbu} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$box xMin] - $shift}] [$box yMin]
    } else {
      continue
    }
    lappend ::clock_buffers $inst
    utl::info FLW 320 "[$inst getName] moved off the end of [$row getName]."
    incr moved
  }
}
puts "FIGURE eco clock buffers moved off row ends $moved"
estimate_parasitics -placement
read_parasitics $spef

# Late leaves
# A driver whose input wire alone takes over MUB_ECO_WIRE_DELAY, and whose
# sinks are among the latest, gets a new parent beside it, fed from its old
# parent's input net. Drivers that share a parent share the new one. A late
# sink behind a small buffer of its own, from an earlier round's stray
# sinks, gets a tree buffer instead, fed a level up.
set sinks [clock_sinks]
report_spread before $sinks
lassign $sinks drivers partitions
lassign [clock_spread $drivers] low_slow high_slow low_fast high_fast
set late_slow [expr {$high_slow - $::env(MUB_ECO_LATE_WINDOW)}]
set late_fast [expr {$high_fast - $::env(MUB_ECO_LATE_WINDOW)}]
set groups [dict create]
set fixed {}
dict for {name sinks} $drivers {
  lassign [sink_range $sinks 0] - sink_slow
  lassign [sink_range $sinks 1] - sink_fast
  if {$sink_slow < $late_slow && $sink_fast < $late_fast} {
    continue
  }
  set inst [$block findInst $name]
  set input [clock_input $inst]
  set master [[$inst getMaster] getName]
  if {$input eq "" || ![string match BUF* $master]} {
    continue
  }
  set parent [net_driver [$input getNet]]
  if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    continue
  }
  if {$master ne [$::clock_master getName] && [llength $sinks] == 1} {
    $inst swapMaster $::clock_master
    $input disconnect
    $input connect [[clock_input [$parent getInst]] getNet]
    utl::info FLW 322 [format "%s: sink at %.1f ps, %s swapped for %s and fed ahead of %s" $name $sink_slow \
      $master [$::clock_master getName] [[$parent getInst] getName]]
    lappend ::clock_buffers $inst
    lappend fixed $name
    continue
  }
  set wire [expr {[clock_arrival [sta_pin $input] max] - [clock_arrival [sta_pin $parent] max]}]
  if {$wire < $::env(MUB_ECO_WIRE_DELAY)} {
    continue
  }
  utl::info FLW 321 [format "%s: sinks up to %.1f ps, %.1f ps of wire from %s" $name $sink_slow $wire \
    [[$parent getInst] getName]]
  dict lappend groups [[$parent getInst] getName] $inst
  lappend fixed $name
}
set index 0
dict for {parent insts} $groups {
  set grandparent [[clock_input [$block findInst $parent]] getNet]
  set sum_x 0; set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set output [new_clock_buffer eco_clock_late_$index $grandparent \
    [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  foreach inst $insts {
    set input [clock_input $inst]
    $input disconnect
    $input connect $output
  }
  incr index
}
puts "FIGURE eco clock late drivers fed again [llength $fixed], $index new buffers"

# Early sinks
# The latest sink is taken among the drivers left as they were. A driver
# whose earliest sink lies more than MUB_ECO_SKEW below it at either corner,
# the window widened by each side's 5% derate, gets a chain of delay buffers
# ahead of its input, each worth one tree stage (MUB_ECO_CLOCK_STEP, slow and
# fast), as long as its own latest sink stays below the latest. A partition
# pin gets as many stages as bring it nearest the latest pin.
lassign $::env(MUB_ECO_CLOCK_STEP) step_slow step_fast
set kept [dict remove $drivers {*}$fixed]
lassign [clock_spread $kept] - high_slow - high_fast
set floor_slow [expr {$high_slow - $::env(MUB_ECO_SKEW) * 1.05}]
set floor_fast [expr {$high_fast - $::env(MUB_ECO_SKEW) * 0.95}]
puts [format "FIGURE eco clock latest kept sink %.1f ps slow, %.1f ps fast; floor %.1f and %.1f ps" \
  $high_slow $high_fast $floor_slow $floor_fast]
set chains {}
dict for {name sinks} $kept {
  lassign [sink_range $sinks 0] sink_low_slow sink_high_slow
  lassign [sink_range $sinks 1] sink_low_fast sink_high_fast
  set count 0
  while {($sink_low_slow + $count * $step_slow < $floor_slow || $sink_low_fast + $count * $step_fast < $floor_fast)
         && $sink_high_slow + ($count + 1) * $step_slow <= $high_slow
         && $sink_high_fast + ($count + 1) * $step_fast <= $high_fast} {
    incr count
  }
  if {$count} {
    lappend chains [clock_input [$block findInst $name]] $count
  }
}
set latest [tcl::mathfunc::max {*}[lmap {name pin} $partitions {lindex $pin 0}]]
dict for {name pin} $partitions {
  set count [expr {int(round(($latest - [lindex $pin 0]) / $step_slow))}]
  if {$count} {
    lappend chains [lindex $pin 2] $count
    utl::info FLW 323 [format "%s: clock pin at %.1f ps, latest %.1f ps, %d stages" $name [lindex $pin 0] $latest $count]
  }
}
set added 0
foreach {load count} $chains {
  for {set stage 0} {$stage < $count} {incr stage} {
    lassign [$load getAvgXY] found x y
    set output [new_clock_buffer eco_clock_early_$added [$load getNet] $x $y]
    $load disconnect
    $load connect $output
    incr added
  }
}
puts "FIGURE eco clock delay buffers $added on [expr {[llength $chains] / 2}] drivers and pins"
