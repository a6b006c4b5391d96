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

# Setup and hold arcs under on-chip variation
# write_timing_model takes every delay without the SDC's timing derates, so its setup and
# hold arcs are the nominal margins: on slice-final-6 the arc of desc_rsp_valid read 290.1 ps
# at SS, where the derated search from the port gives 340.8 ps (data 5% late, capture clock
# 5% early). The top then passed its descriptor-reply paths by 15 ps that flat timing,
# which derates both levels, found 24 ps short (runs/flat_timing_derate.rst). Each data
# input's arcs are therefore measured again here, from a search that starts at the port with
# the derates of the SDC, and written over the nominal ones. The clock uncertainty is set to
# zero for the search, since the top adds its own to every check against the view; the
# arrival at the port is zero against the clock's ideal edge, as the view's arcs count it.
# A port of the view with a setup or hold arc and no register path in the search stops the
# stage, and so does a measured arc shorter than the nominal one by more than 0.5 ps.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk $data_inputs
set period [get_property [get_clocks clk] period]
proc port_arc {port edge side} {
  set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  if {[[[$path vertex] pin] is_top_level_port]} {
    error "abstract: $port reaches the output [get_full_name [[$path vertex] pin]]; the view has no combinational arcs"
  }
  set slack [expr {[$path slack] * 1e12}]
  if {$side eq "max"} {
    return [expr {$::period - $slack}]
  }
  return [expr {-$slack}]
}
set handle [open $view]
set text [read $handle]
close $handle
set rewritten 0
set longest 0.0
set longest_pin ""
foreach port $data_inputs {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "abstract: $view has no pin $name"
  }
  set end [string first "pin(\"" $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  foreach {type side} {setup_rising max hold_rising min} {
    foreach edge {rise fall} {
      set pattern [string map [list TYPE $type EDGE $edge] {(timing_type : TYPE;\s*(?:\w+_constraint\(scalar\) \{\s*values\("[-\d.]+"\);\s*\}\s*)*EDGE_constraint\(scalar\) \{\s*values\(")([-\d.]+)}]
      if {![regexp $pattern $block -> head nominal]} {
        continue
      }
      set measured [port_arc $port $edge $side]
      if {$measured eq ""} {
        error "abstract: $name has a $type $edge arc of $nominal ps and no register path in the search"
      }
      if {$measured < $nominal - 0.5} {
        error [format "abstract: %s %s %s arc measured %.1f ps, below the nominal %.1f ps" $name $type $edge $measured $nominal]
      }
      if {$measured - $nominal > $longest} {
        set longest [expr {$measured - $nominal}]
        set longest_pin "$name $type $edge"
      }
      regsub $pattern $block "\\1[format %.5f $measured]" block
      incr rewritten
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
}
if {$rewritten == 0} {
  error "abstract: $view: no setup or hold arc found to measure"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
utl::info FLW 942 [format "%s view: %d setup and hold arcs measured with the derates, largest change +%.1f ps (%s)" \
  $corner $rewritten $longest $longest_pin]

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
