# Descriptor SRAM and slice clock pins leave the clk net before the tree is built
#
# The tree builder puts every macro and every clock gate on one macro tree and
# balances it against the flops. The slices' insertion then pulled the clock
# gates, and so the gated flops, ahead of the ungated ones by about that
# insertion, and hold repair ran out of buffers. The tree is
# built for the top's own registers alone, and cts_post.tcl hangs the SRAMs on
# register leaves and gives the slices a branch of their own.

set ::top_sram_clocks {}
set ::top_slice_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x34 {
      set pin [$inst findITerm clk]
      lappend ::top_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
      $pin disconnect
    }
    tdi_slice {
      set pin [$inst findITerm clk]
      lappend ::top_slice_clocks [$inst getName]
      $pin disconnect
    }
  }
}
if {[llength $::top_sram_clocks] != 4 || [llength $::top_slice_clocks] != 4} {
  error "cts_pre: expected four descriptor SRAMs and four slices"
}
utl::info FLW 940 "Clock tree: 4 SRAM and 4 slice clock pins held back."

# A slice's registers follow its clock pin by the insertion delay of its view,
# the clock-tree arcs that the slice's flow writes (min_clock_tree_path and
# max_clock_tree_path). The tree builder would read the max arc alone. The
# slice branch is balanced to the middle of both, as the registers' latency is
# taken midway between early and late arrival.
proc top_view_insertion {library} {
  set handle [open $library]
  set view [read $handle]
  close $handle
  set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set total 0.0
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $view -> rise fall]} {
      error "cts_pre: $library has no $side clock-tree arc on clk, so the slice branch has nothing to balance against"
    }
    set total [expr {$total + $rise + $fall}]
  }
  return [expr {$total / 4.0}]
}

set ::top_slice_insertion [top_view_insertion $::env(SLICE_LIB_SLOW)]
utl::info FLW 941 [format "Clock tree: slice view insertion %.1f ps at the slow corner" $::top_slice_insertion]
