# Clock tree preparation

# settings of the layout tool for hold repair after the tree
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}

# The platform's clock wire value is 51 ohm/um, far above the M5 that the
# tree is routed on.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on the macro tree with the tiles, which
# clocks them well ahead of the registers that talk to them. Their clock pins
# leave the net here and join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    lappend ::sram_clock_pins [$inst getName]
    $pin disconnect
  }
}
utl::info FLW 130 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
