# LEF and one corner's timing view of the final slice, run through ORFS's 'run' target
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
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SLICE_ABSTRACT_DB)

# Extracted parasitics, read again after the SDC because its arrival measurement leaves
# reduced nets behind
read_spef $::env(SLICE_ABSTRACT_SPEF)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(SDC_VIEW) abstract
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# Input slew
# The view's setup and hold arcs are single numbers, taken at one slew of the input. Each data
# input therefore gets a slew limit in the view, which the top's repair and sign-off hold it
# to, and the setup views (slow, typical) are taken at that limit, so that a slower edge than
# the arcs assume cannot reach a pin. The fast view, which the top's hold is judged on, is
# taken at an ideal edge, where the slice's input paths are shortest. Without the limit the
# top drove slice inputs through up to 260 um of unbuffered wire (slews up to 930 ps at SS),
# and flat timing found the root clock gate's enable 85 ps short where the view gave 10 ps
# to spare (runs/flat_timing_slew.rst).
set input_slew_limit 80.0
set data_inputs [get_ports -filter "direction == input" *]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports clk]]
if {$corner ne "fast"} {
  set_input_transition $input_slew_limit $data_inputs
}
read_spef $::env(SLICE_ABSTRACT_SPEF)

set directory $::env(SLICE_ABSTRACT_DIR)
set view $directory/tdi_slice_$corner.lib
write_timing_model -library_name tdi_slice_$corner -cell_name tdi_slice $view

# The slew limit on every input pin and bus but the clock
set handle [open $view]
set text [read $handle]
close $handle
set limited [regsub -all {\n( *)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $input_slew_limit;" text]
set clock [regsub {(pin\("clk"\) \{\s*direction : input;)\s*max_transition : [0-9.]+;} $text {\1} text]
if {$clock != 1 || $limited - 1 < [llength $data_inputs]} {
  error "abstract: $view: slew limit set on $limited input groups, clock found $clock times"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
utl::info FLW 941 [format "%s view: input slew limit %.0f ps on %d input pins and buses" $corner $input_slew_limit [expr {$limited - 1}]]

# Clock-to-output and clock-tree arcs of the view, at its smallest load
set handle [open $view]
set text [read $handle]
close $handle
set outputs {}
set tree {}
foreach {block type values} [regexp -all -inline \
    {timing_type : (rising_edge|min_clock_tree_path|max_clock_tree_path);\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-\d.]+)} $text] {
  if {$type eq "rising_edge"} {
    lappend outputs $values
  } else {
    lappend tree $values
  }
}
if {![llength $outputs] || ![llength $tree]} {
  error "abstract: $view has no clock-to-output or no clock-tree arc"
}
utl::info FLW 940 [format "%s view: clock to output %.1f to %.1f ps over %d outputs, clock-tree arcs %s ps" \
  $corner [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] [llength $outputs] \
  [join [lsort -real $tree] " and "]]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/tdi_slice.lef
}
