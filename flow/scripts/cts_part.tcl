# Partition clock tree, before the tree builder

# Estimate clock wires as M5, which carries the trunk, instead of the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers that feed them. Their clock pins come off the net
# here, and post_cts_part.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
utl::info FLW 201 "Took [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins off the tree."
