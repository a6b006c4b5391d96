# LEF and one corner's timing view of the placed slice, run through ORFS's 'run' target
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
write_timing_model -library_name tdi_slice_$corner -cell_name tdi_slice $directory/tdi_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/tdi_slice.lef
}
