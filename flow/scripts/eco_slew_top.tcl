# Slew misses on routed nets, sourced by eco_top.tcl in a repair round
#
# repair_design sizes and buffers a net on its Steiner estimate, which runs
# straight over a page-bank SRAM. M1 to M4 are blocked there and M6 above the
# banks is full of crossbar traffic, so the router takes such a net round the
# bank: in the fifth round of top-eco-clock, u_xbar/net20397 went from its
# driver beside bank 3 down below the banks and back over the north channel,
# about 300 um mostly on M2 and M3 for 70 um of straight line, and its five
# loads saw 467 to 478 ps of slew where the estimate had said they passed.
# Each net that still has load pins over the slew limit on its extracted
# wires gets a buffer that drives those loads. Where the straight line from
# its driver to their centroid crosses a macro, the buffer goes just beyond
# the end of that macro that makes the shorter way round, so that the wire
# into it and the wire out of it each take half of the way; otherwise it goes
# at the centroid.
#
# Inputs: ::dry (1: report only), $::env(MUB_ECO_SLEW_BUFFER). The buffers
# it adds are new cells, which the round then places and routes.

sta::with_output_to_variable report { report_check_types -max_slew -violators }
# Violator lines: pin, limit, slew, slack, (VIOLATED)
set loads_of [dict create]
set parsed 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
    continue
  }
  incr parsed
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict lappend loads_of [$net getName] $iterm
}
if {$parsed != [sta::max_slew_violation_count]} {
  utl::error FLW 320 "The slew report gave $parsed violators, the count says [sta::max_slew_violation_count]."
}

# Does the segment from (x0, y0) to (x1, y1) cross the box?
proc crosses {x0 y0 x1 y1 box} {
  lassign $box xl yl xh yh
  for {set i 0} {$i <= 100} {incr i} {
    set x [expr {$x0 + ($x1 - $x0) * $i / 100.0}]
    set y [expr {$y0 + ($y1 - $y0) * $i / 100.0}]
    if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

set index 0
dict for {name iterms} $loads_of {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "FIGURE eco slew net $name: no driver pin, left"
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set x0 [expr {$x0 / $dbu}]
  set y0 [expr {$y0 / $dbu}]
  set xs 0.0
  set ys 0.0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + $x / $dbu}]
    set ys [expr {$ys + $y / $dbu}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set xc [expr {$xs / [llength $iterms]}]
  set yc [expr {$ys / [llength $iterms]}]
  set x $xc
  set y $yc
  set way "at the loads' centroid"
  foreach box $macros {
    if {[crosses $x0 $y0 $xc $yc $box]} {
      lassign $box xl yl xh yh
      set above [expr {$yh + 3.0}]
      set below [expr {$yl - 3.0}]
      set x [expr {($xl + $xh) / 2}]
      if {abs($above - $y0) + abs($above - $yc) <= abs($below - $y0) + abs($below - $yc)} {
        set y $above
      } else {
        set y $below
      }
      set way [format "beyond the macro at x %.1f to %.1f, y %.1f to %.1f" $xl $xh $yl $yh]
      break
    }
  }
  puts [format "FIGURE eco slew net %s: %d loads over the limit, driver at (%.1f, %.1f), buffer at (%.1f, %.1f) %s" \
    $name [llength $pins] $x0 $y0 $x $y $way]
  if {$::dry} {
    continue
  }
  insert_buffer -buffer_cell $::env(MUB_ECO_SLEW_BUFFER) -net $name -load_pins $pins \
    -location [list $x $y] -buffer_name eco_slew_${index}_ -net_name eco_slew_net_${index}_
  incr index
}
puts "FIGURE eco slew buffers on routed nets $index"
