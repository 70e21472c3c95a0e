# CLOCK WIRES
# The tree is estimated on M5, whose resistance is a third of the platform's default clock wire.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts SRAMs and tiles on one macro tree, which clocked the north tiles 120 ps before the
# south ones and the SRAMs well ahead of their flops. Their clock pins leave the nets here. The SRAMs join
# the register tree after it, and the tiles get a tree of their own.
set ::sram_clock_pins {}
set ::tile_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  } elseif {$master eq "rtf_tile"} {
    foreach pin {clk ring_clk} {
      set iterm [$inst findITerm $pin]
      lappend ::tile_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock pins taken off the tree: [llength $::sram_clock_pins] SRAM, [llength $::tile_clock_pins] tile"
