# Top clock tree, before the tree builder

set_wire_rc -clock -layer M5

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
