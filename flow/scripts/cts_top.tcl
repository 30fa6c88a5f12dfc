# Top clock tree, before the tree builder

# Clock wires as sign-off extracted the previous top's: 72 ohm/um, most of
# it in the leaves' low metal and via stacks, and 0.172 fF/um. With M5's 19
# ohm/um the builder balanced a tree whose sinks spread over 180 ps on the
# router's wires; with these values and clusters of 12 sinks within 20 um,
# over 144 ps before balancing (runs top-outline).
set_wire_rc -clock -resistance 7.2E-02 -capacitance 1.72E-01

# Signal nets at the capacitance that sign-off extracted for the previous
# top's placed nets (median 1.1 times the platform's 0.173 fF/um)
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.90E-01

# The tree builder would put the bank SRAMs on the macro tree with the
# partitions, clocked about as early as the partitions' clock pins. Their
# clock pins come off the net here, and post_cts_top.tcl hangs them on the
# register tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 211 "Took [expr {[llength $::sram_clock_pins] / 2}] bank SRAM clock pins off the tree."

# One sub-tree per region
# The banks stand in pairs across the middle of the spine, with only M6
# running east to west over them. The global router took branches that
# cross a pair over it on some runs and round it on others, 35 ps apart at
# SS. The spine's flops are split at the middle of each pair into regions,
# and each region gets a root buffer at the centre of its flops and a tree
# of its own, so that no branch below a root crosses a pair.
set pairs {}
set bank_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend pairs [list [$box xMin] [$box xMax]]
    set bank_top [expr {max($bank_top, [$box yMax])}]
  }
}
set pairs [lsort -integer -index 0 $pairs]
set ::cuts {}
foreach {west east} $pairs {
  lappend ::cuts [expr {([lindex $west 0] + [lindex $east 1]) / 2}]
}
proc region_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  set region 0
  foreach cut $::cuts {
    if {$x > $cut} {
      incr region
    }
  }
  return $region
}

set clock_net [[$block findBTerm clk] getNet]
set regions [dict create]
set partitions {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partitions $iterm
    continue
  }
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
    continue
  }
  dict lappend regions [region_of $iterm] $iterm
}

set ::buffer_master [[ord::get_db] findMaster $::env(MUB_CTS_TRUNK_BUFFER)]
proc clock_buffer {name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc feed {buffer net} {
  [$buffer findITerm A] connect $net
}
proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

set ::region_roots {}
set region_nets {}
dict for {region iterms} [lsort -stride 2 -integer -index 0 $regions] {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set root [clock_buffer clkroot_region_$region [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [output_net $root]
  }
  lappend ::region_roots $root
  lappend region_nets [[output_net $root] getName]
  utl::info FLW 216 [format "Region %d: %d flops, root at %.1f %.1f um" $region $count \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
}

# Clock trunk
# The trunk runs in the channel between the banks and the north partitions,
# where M4 and M6 both run east to west, with a tap above each region root.
# The clk port on the west edge feeds the middle tap through a chain of
# buffers above the first two taps, and the middle tap feeds the others
# outwards. A partition pin or a bus-stage gate gets a buffer of its own
# beside it, fed from the tap of its region. post_cts_top.tcl brings the
# regions, gates and partitions to one arrival.
set north 1e12
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  if {[$box yMin] > $bank_top} {
    set north [expr {min($north, [$box yMin])}]
  }
}
set trunk_y [expr {($bank_top + $north) / 2}]
set taps {}
foreach root $::region_roots {
  lassign [$root getLocation] x y
  lappend taps [clock_buffer clktap_[string range [$root getName] 8 end] $x $trunk_y]
  feed $root [output_net [lindex $taps end]]
}
set middle [expr {[llength $taps] / 2}]
set net $clock_net
for {set index 0} {$index < $middle} {incr index} {
  lassign [[lindex $taps $index] getLocation] x y
  set buffer [clock_buffer clkfeed_$index $x $y]
  feed $buffer $net
  set net [output_net $buffer]
}
feed [lindex $taps $middle] $net
for {set index [expr {$middle - 1}]} {$index >= 0} {incr index -1} {
  feed [lindex $taps $index] [output_net [lindex $taps [expr {$index + 1}]]]
}
for {set index [expr {$middle + 1}]} {$index < [llength $taps]} {incr index} {
  feed [lindex $taps $index] [output_net [lindex $taps [expr {$index - 1}]]]
}

foreach iterm [concat $partitions $gates] {
  lassign [$iterm getAvgXY] found x y
  set name [string map {/ _} [[$iterm getInst] getName]]
  set buffer [clock_buffer clkbuf_$name $x $y]
  feed $buffer [output_net [lindex $taps [region_of $iterm]]]
  $iterm disconnect
  $iterm connect [output_net $buffer]
}
utl::info FLW 219 "Clock trunk at y [format %.1f [expr {$trunk_y / double($dbu)}]] um, [llength $taps] taps."

# Only the listed nets are treed, so the trunk stays as built. The gated
# bus-stage nets and pclk are listed too, and the usual flags are repeated.
set gated {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *stage*_clk [$net getName]]} {
    lappend gated [$net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [concat pclk $region_nets $gated]]
