# SRAM clock pins leave the net before the tree is built
#
# The tree builder would put the eight SRAMs on a macro tree of their own, clocked well
# before the collars' flops. They are reconnected to the register tree in cts_post.tcl.

set ::slice_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::slice_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 920 "Clock tree: [llength $::slice_sram_clocks] SRAM clock pins held back."
