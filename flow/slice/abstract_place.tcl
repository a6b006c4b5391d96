# LEF and one corner's timing view of the placed slice, for the top's synthesis and early checks in CI
#
# Each corner runs in a session of its own: with several corners loaded, every view takes
# the slow corner's clock-to-output. The SDC is read without driving cells, which a timing
# model would otherwise count into every arc.

set corner $::env(SLICE_ABSTRACT_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    error "abstract: unknown corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}

read_db $::env(SLICE_ABSTRACT_DB)
set ::env(SDC_MODE) func
set ::env(SDC_VIEW) abstract
read_sdc $::env(SLICE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The model carries the tree's latency from the clock pin, not a source latency
set_clock_latency -source 0 [all_clocks]

set directory $::env(SLICE_ABSTRACT_DIR)
set view $directory/tdi_slice_$corner.lib
write_timing_model -library_name tdi_slice_$corner -cell_name tdi_slice $view

# The placed slice has no clock tree yet, so the model's clock-tree arcs on clk hold the delay
# of one unbuffered net to 6,900 clock pins (2.7 ns and more). The top is placed with ideal
# clocks too, so those two arcs are dropped: the view then times the slice's registers with an
# ideal clock, like the rest of the top at this stage.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set block {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set block [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend block $line
    incr depth [regexp -all {\{} $line]
    incr depth [expr {-[regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {timing_type : (min|max)_clock_tree_path} [join $block "\n"]]} {
      lappend kept {*}$block
    }
    continue
  }
  lappend kept $line
}
if {[regexp {clock_tree_path} [join $kept "\n"]]} {
  error "abstract: clock-tree arcs left in $view"
}
set handle [open $view w]
puts -nonewline $handle [join $kept "\n"]
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/tdi_slice.lef
}
