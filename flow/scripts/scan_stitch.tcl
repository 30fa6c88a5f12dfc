# Scan chains stitched by placement, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Geometry
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [expr {double([[$inst getBlock] getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
}

proc pin_xy {object} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    set inst [$object getInst]
    return [centre $inst]
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock source of a clock pin: the port or pin that the clock net comes
# from through buffers, inverters and clock gates, and whether it arrives
# inverted.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list none 0]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  utl::error FLW 140 "Clock of [[$iterm getInst] getName] does not end within 100 cells."
}

# Sink of a net through buffers, for the port behind an input or output
# buffer that the flow inserted.
proc port_of_net {net io} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq $io} {
        return $bterm
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![regexp {^BUF} [$master getName]]} {
        continue
      }
      set inst [$iterm getInst]
      if {$io eq "INPUT" && [$iterm isOutputSignal]} {
        set next [[$inst findITerm A] getNet]
      } elseif {$io eq "OUTPUT" && [$iterm isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Serpentine over strips along one axis: strips are walked in rising order
# and each strip alternately up and down. Items are {id x y weight}.
proc serpentine {items axis} {
  if {[llength $items] == 0} {
    return {}
  }
  set along [expr {$axis eq "x" ? 1 : 2}]
  set across [expr {$axis eq "x" ? 2 : 1}]
  set low_a 1e9
  set high_a -1e9
  set low_b 1e9
  set high_b -1e9
  foreach item $items {
    set a [lindex $item $along]
    set b [lindex $item $across]
    set low_a [expr {min($low_a, $a)}]
    set high_a [expr {max($high_a, $a)}]
    set low_b [expr {min($low_b, $b)}]
    set high_b [expr {max($high_b, $b)}]
  }

  # Strips two flop pitches wide keep hops short both along and across.
  set area [expr {max(1.0, ($high_a - $low_a) * ($high_b - $low_b))}]
  set strip [expr {max(1.0, 2.0 * sqrt($area / [llength $items]))}]

  set strips [dict create]
  foreach item $items {
    dict lappend strips [expr {int(([lindex $item $along] - $low_a) / $strip)}] $item
  }
  set order {}
  set upward 1
  foreach index [lsort -integer [dict keys $strips]] {
    set members [lsort -real -index $across [dict get $strips $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

proc path_length {order start end} {
  if {[llength $order] == 0} {
    return [distance $start $end]
  }
  set last $start
  set length 0.0
  foreach item $order {
    set here [lrange $item 1 2]
    set length [expr {$length + [distance $last $here]}]
    set last $here
  }
  return [expr {$length + [distance $last $end]}]
}

# Shortest of the candidate walks from start to end: one pass over strips
# in x or in y, either way, or a U that goes out over one half and returns
# over the other, which suits pins that sit on one side.
proc order_chain {items start end} {
  set best {}
  set best_length 1e18
  foreach axis {x y} {
    set across [expr {$axis eq "x" ? 2 : 1}]
    set sorted [lsort -real -index $across $items]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set pass [serpentine $items $axis]
    set out_low [concat [serpentine $low $axis] [lreverse [serpentine $high $axis]]]
    set out_high [concat [serpentine $high $axis] [lreverse [serpentine $low $axis]]]
    foreach candidate [list $pass $out_low $out_high] {
      foreach walk [list $candidate [lreverse $candidate]] {
        set length [path_length $walk $start $end]
        if {$length < $best_length} {
          set best $walk
          set best_length $length
        }
      }
    }
  }
  return [list $best $best_length]
}

# Cut items sorted along an axis into groups of the given weights
proc cut_by_weight {items axis weights} {
  set sorted [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $items]
  set groups {}
  set group {}
  set total 0
  set index 0
  set goal [lindex $weights 0]
  foreach item $sorted {
    if {$total >= $goal && $index < [llength $weights] - 1} {
      lappend groups $group
      set group {}
      set total 0
      incr index
      set goal [lindex $weights $index]
    }
    lappend group $item
    incr total [lindex $item 3]
  }
  lappend groups $group
  while {[llength $groups] < [llength $weights]} {
    lappend groups {}
  }
  return $groups
}

# Split items between anchors {key x y weight} by halving the anchors
# along their wider spread, until each anchor has its own group.
proc share_out {items anchors} {
  if {[llength $anchors] == 1} {
    return [list [lindex $anchors 0 0] $items]
  }
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lappend xs [lindex $anchor 1]
    lappend ys [lindex $anchor 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? "x" : "y"}]
  set anchors [lsort -real -index [expr {$axis eq "x" ? 1 : 2}] $anchors]
  set half [expr {[llength $anchors] / 2}]
  set first [lrange $anchors 0 [expr {$half - 1}]]
  set second [lrange $anchors $half end]
  set first_weight 0
  foreach anchor $first {
    incr first_weight [lindex $anchor 3]
  }
  set second_weight 0
  foreach anchor $second {
    incr second_weight [lindex $anchor 3]
  }
  lassign [cut_by_weight $items $axis [list $first_weight $second_weight]] first_items second_items
  return [concat [share_out $first_items $first] [share_out $second_items $second]]
}

# A second stitch would take the first one's scan_out buffers for port
# buffers and cut the last flops from their logic.
if {[$block findInst scan_out_buffer_0] ne "NULL"} {
  utl::error FLW 156 "The chains are stitched already."
}

# Flops and their clock domains
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    utl::error FLW 141 "[$inst getName] is still a plain flop; scan_replace.tcl must run first."
  }
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source inverted
  set falling [expr {($edge eq "L") != $inverted}]
  set domain "$source [expr {$falling ? "fall" : "rise"}]"
  dict set domain_of [$inst getName] $domain
  lappend flops $inst
}
if {[llength $flops] == 0} {
  utl::error FLW 142 "No scan flops to stitch."
}
set flavor [lindex [regexp -inline {_ASAP7_.*$} [[[lindex $flops 0] getMaster] getName]] 0]

# Synchronizer first stages (stage1 of mub_sync and mub_rst_sync) ride
# directly ahead of their second stage, so that no chain ends on one and its
# QN feeds nothing but the next stage.
set second_of [dict create]
foreach inst $flops {
  if {![string match *_sync?stage1* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  set next ""
  foreach load [$output getITerms] {
    set cell [$load getInst]
    if {$cell eq $inst || ![$load isInputSignal]} {
      continue
    }
    if {[regexp {^SDF} [[$cell getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
      set next $cell
    } elseif {[regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
      foreach far [[[$cell findITerm Y] getNet] getITerms] {
        if {[[$far getMTerm] getName] eq "D" && [regexp {^SDF} [[[$far getInst] getMaster] getName]]} {
          set next [$far getInst]
        }
      }
    }
  }
  if {$next eq ""} {
    utl::error FLW 143 "Synchronizer stage [$inst getName] has no second stage."
  }
  dict set second_of [$inst getName] [$next getName]
}
set first_of [dict create]
dict for {first second} $second_of {
  dict set first_of $second $first
}
utl::info FLW 144 "Scan: [llength $flops] flops, [dict size $second_of] synchronizers kept in stage order"

# Chains and their ports
# A chain whose scan_in port already feeds a block (a partition at the top)
# runs through the block first and then through flops of this level. Every
# other chain is free and takes flops of one clock domain.
set chains [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} {
      utl::error FLW 145 "scan_in\[$index\] has no scan_out\[$index\]."
    }
    dict set chains $index [dict create input $bterm output $output segment {} segment_length 0]
  }
}
if {[dict size $chains] == 0} {
  utl::error FLW 146 "The block has no scan_in ports."
}

# Block segments: the block's own chain file gives their lengths.
set block_domain ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set block_ins {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> part_index]} {
      lappend block_ins $part_index $iterm
    }
  }
  if {[llength $block_ins] == 0} {
    continue
  }

  set chain_file ""
  foreach lef [split [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]] {
    if {[file tail $lef] eq "[$master getName].lef"} {
      set chain_file [file join [file dirname $lef] scan_chains.txt]
    }
  }
  if {$chain_file eq "" || ![file exists $chain_file]} {
    utl::error FLW 147 "No chain file of [$master getName] beside its LEF ($chain_file)."
  }
  set part_lengths [dict create]
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
      dict set part_lengths [lindex $line 1] [lindex $line 2]
    }
  }
  close $handle

  lassign [clock_source [$inst findITerm clk]] source inverted
  set domain "$source [expr {$inverted ? "fall" : "rise"}]"
  if {$block_domain ne "" && $block_domain ne $domain} {
    utl::error FLW 148 "Blocks sit on different clocks ($block_domain, $domain)."
  }
  set block_domain $domain

  foreach {part_index iterm} $block_ins {
    set port [port_of_net [$iterm getNet] INPUT]
    if {$port eq "" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
      utl::error FLW 149 "[$inst getName]/scan_in\[$part_index\] is not fed by a scan_in port."
    }
    if {![dict exists $part_lengths $part_index]} {
      utl::error FLW 150 "$chain_file has no chain $part_index."
    }
    set part_output [$inst findITerm "scan_out\[$part_index\]"]
    dict set chains $index segment [list $inst $part_index $part_output]
    dict set chains $index segment_length [dict get $part_lengths $part_index]
  }
}

# Domains to chains
# The blocks' domain, or else the largest, takes every chain with a block
# and the free chains left over; each other domain takes one free chain.
# Domains beyond the free chains follow the end of a main chain behind a
# lockup latch.
set domain_flops [dict create]
foreach inst $flops {
  dict lappend domain_flops [dict get $domain_of [$inst getName]] $inst
}
set main_domain $block_domain
if {$main_domain eq ""} {
  set largest 0
  dict for {domain members} $domain_flops {
    if {[llength $members] > $largest} {
      set largest [llength $members]
      set main_domain $domain
    }
  }
}
set free {}
set main_chains {}
foreach index [lsort -integer [dict keys $chains]] {
  if {[llength [dict get $chains $index segment]] > 0} {
    lappend main_chains $index
  } else {
    lappend free $index
  }
}
set other_domains [lsort [lsearch -all -inline -not -exact [dict keys $domain_flops] $main_domain]]
set trailing {}
if {[llength $other_domains] > [llength $free]} {
  set trailing [lrange $other_domains [llength $free] end]
  set other_domains [lrange $other_domains 0 [expr {[llength $free] - 1}]]
  utl::warn FLW 151 "No free chain for [join $trailing {, }]; it follows a chain of $main_domain."
}
set domain_chains [dict create]
set spare [expr {[llength $free] - [llength $other_domains]}]
foreach domain $other_domains index [lrange $free $spare end] {
  dict set domain_chains $domain [list $index]
}
lappend main_chains {*}[lrange $free 0 [expr {$spare - 1}]]
dict set domain_chains $main_domain $main_chains

# Items: a first stage travels with its second stage as one item of weight 2.
proc items_of {members first_of second_of} {
  set items {}
  foreach inst $members {
    set name [$inst getName]
    if {[dict exists $second_of $name]} {
      continue
    }
    lassign [centre $inst] x y
    lappend items [list $name $x $y [expr {[dict exists $first_of $name] ? 2 : 1}]]
  }
  return $items
}

# Balance and order
# Chains with a block segment get the difference to the mean length, so
# that segment and flops together come out equal.
set orders [dict create]
dict for {domain indices} $domain_chains {
  set members [dict get $domain_flops $domain]
  set items [items_of $members $first_of $second_of]
  set total [llength $members]
  foreach index $indices {
    incr total [dict get $chains $index segment_length]
  }
  set count [llength $indices]
  set needs [dict create]
  set position 0
  foreach index $indices {
    set share [expr {$total / $count + ($position < $total % $count ? 1 : 0)}]
    set need [expr {$share - [dict get $chains $index segment_length]}]
    if {$need < 0} {
      utl::warn FLW 152 "Chain $index: its block segment alone is longer than the mean length $share."
      set need 0
    }
    dict set needs $index $need
    incr position
  }

  # Chain ends: scan_in port or the block's scan_out pin, and scan_out port
  set ends [dict create]
  foreach index $indices {
    set segment [dict get $chains $index segment]
    if {[llength $segment] > 0} {
      set start [pin_xy [lindex $segment 2]]
    } else {
      set start [pin_xy [dict get $chains $index input]]
    }
    dict set ends $index [list $start [pin_xy [dict get $chains $index output]]]
  }

  # Groups: chains that leave one block share the flops nearest to it.
  set groups [dict create]
  foreach index $indices {
    set segment [dict get $chains $index segment]
    set key [expr {[llength $segment] > 0 ? [[lindex $segment 0] getName] : "free"}]
    dict lappend groups $key $index
  }
  set anchors {}
  dict for {key members} $groups {
    set weight 0
    set xs 0.0
    set ys 0.0
    foreach index $members {
      incr weight [dict get $needs $index]
      lassign [lindex [dict get $ends $index] 0] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    lappend anchors [list $key [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}] $weight]
  }
  set shares [share_out $items $anchors]

  # Within a group, try both cut axes and both assignments of the halves.
  foreach {key group_items} $shares {
    set members [dict get $groups $key]
    set weights {}
    foreach index $members {
      lappend weights [dict get $needs $index]
    }
    set best {}
    set best_length 1e18
    foreach axis {x y} {
      set parts [cut_by_weight $group_items $axis $weights]
      set assignments [list $members]
      if {[llength $members] == 2} {
        lappend assignments [lreverse $members]
        set parts_swapped [cut_by_weight $group_items $axis [lreverse $weights]]
      }
      foreach assignment $assignments {
        set cuts [expr {$assignment eq $members ? $parts : $parts_swapped}]
        set length 0.0
        set result [dict create]
        foreach index $assignment part $cuts {
          lassign [dict get $ends $index] start end
          lassign [order_chain $part $start $end] walk walk_length
          dict set result $index $walk
          set length [expr {$length + $walk_length}]
        }
        if {$length < $best_length} {
          set best $result
          set best_length $length
        }
      }
    }
    dict for {index walk} $best {
      dict set orders $index $walk
    }
  }
}

# Trailing domains go behind the shortest main chain, from its last flop
# to its scan_out port.
foreach domain $trailing {
  set shortest ""
  foreach index [dict get $domain_chains $main_domain] {
    set length [dict get $chains $index segment_length]
    set walk [expr {[dict exists $orders $index] ? [dict get $orders $index] : {}}]
    foreach item $walk {
      incr length [lindex $item 3]
    }
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $index
      set shortest_length $length
    }
  }
  set walk [expr {[dict exists $orders $shortest] ? [dict get $orders $shortest] : {}}]
  if {[llength $walk] > 0} {
    set start [lrange [lindex $walk end] 1 2]
  } elseif {[llength [dict get $chains $shortest segment]] > 0} {
    set start [pin_xy [lindex [dict get $chains $shortest segment] 2]]
  } else {
    set start [pin_xy [dict get $chains $shortest input]]
  }
  set end [pin_xy [dict get $chains $shortest output]]
  set items [items_of [dict get $domain_flops $domain] $first_of $second_of]
  dict set orders $shortest [concat $walk [lindex [order_chain $items $start $end] 0]]
}

# Wiring
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] $name]
    $iterm connect $net
  }
  return $net
}

set chain_file [expr {[info exists ::env(MUB_SCAN_CHAINS)] ? $::env(MUB_SCAN_CHAINS) \
  : [file join $::env(RESULTS_DIR) scan_chains.txt]}]
set handle [open $chain_file w]
puts $handle "# Scan chains in shift order, written by flow/scripts/scan_stitch.tcl"
puts $handle "# chain INDEX LENGTH SCAN_IN SCAN_OUT, then one element a line"

set lockups 0
set buffer_master [$db findMaster BUFx2$flavor]
set lockup_rise [$db findMaster DLLx1$flavor]
set lockup_fall [$db findMaster DHLx1$flavor]
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set input [dict get $chain input]
  set output [dict get $chain output]
  set segment [dict get $chain segment]
  set walk [expr {[dict exists $orders $index] ? [dict get $orders $index] : {}}]
  set lines {}

  # Net that the old scan_out driver fed, and that driver removed
  set out_net [$output getNet]
  set old_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver $iterm
    }
  }
  while {$old_driver ne "" && [regexp {^BUF} [[[$old_driver getInst] getMaster] getName]]} {
    set out_net [[[$old_driver getInst] findITerm A] getNet]
    set old_driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver $iterm
      }
    }
  }
  if {$old_driver ne ""} {
    set old_inst [$old_driver getInst]
    if {[regexp {^TIE} [[$old_inst getMaster] getName]]} {
      odb::dbInst_destroy $old_inst
    } else {
      $old_driver disconnect
    }
  }

  # Head of the chain
  if {[llength $segment] > 0} {
    lassign $segment part_inst part_index part_output
    set previous_net [odb::dbNet_create $block "scan_link_$index"]
    $part_output connect $previous_net
    set previous_domain $block_domain
    set previous_clock [[$part_inst findITerm clk] getNet]
    set previous_place [pin_xy $part_output]
    lappend lines "block [$part_inst getName] $part_index [dict get $chain segment_length]"
  } else {
    set previous_net [$input getNet]
    set previous_domain ""
    set previous_clock ""
    set previous_place [pin_xy $input]
  }

  set length [dict get $chain segment_length]
  set names {}
  foreach item $walk {
    set name [lindex $item 0]
    if {[dict exists $first_of $name]} {
      lappend names [dict get $first_of $name]
    }
    lappend names $name
  }
  foreach name $names {
    set inst [$block findInst $name]
    set domain [dict get $domain_of $name]
    set place [centre $inst]

    # Lockup latch on the launching clock where the domain changes
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set master [expr {[lindex $previous_domain 1] eq "rise" ? $lockup_rise : $lockup_fall}]
      set latch [odb::dbInst_create $block $master "scan_lockup_${index}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [odb::dbNet_create $block "scan_lockup_net_${index}_$lockups"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation [expr {round([lindex $previous_place 0] * $dbu)}] [expr {round([lindex $previous_place 1] * $dbu)}]
      $latch setPlacementStatus PLACED
      lappend lines "lockup [$latch getName]"
      incr lockups
    }

    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst "scan_qn_${index}_$length"]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_place $place
    lappend lines "flop $name"
    incr length
  }

  # Tail: a buffer from the last element to the scan_out net
  if {[llength $segment] > 0 && [llength $names] == 0} {
    [lindex $segment 2] disconnect
    [lindex $segment 2] connect $out_net
    odb::dbNet_destroy $previous_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [expr {round([lindex $previous_place 0] * $dbu)}] [expr {round([lindex $previous_place 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
  }

  set last [lindex $names end]
  if {$last ne "" && [dict exists $second_of $last]} {
    utl::error FLW 153 "Chain $index ends on synchronizer stage $last."
  }
  set start [expr {[llength $segment] > 0 ? [pin_xy [lindex $segment 2]] : [pin_xy $input]}]
  set wire [path_length $walk $start [pin_xy $output]]
  puts $handle "chain $index $length [$input getName] [$output getName]"
  foreach line $lines {
    puts $handle $line
  }
  utl::info FLW 154 [format "Scan chain %d: %d flops and segments, %d flops here, %.0f um from pin to pin" \
    $index $length [llength $names] $wire]
}
close $handle
utl::info FLW 155 "Scan: $lockups lockup latches, chain order in $chain_file"
