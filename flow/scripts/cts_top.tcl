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
