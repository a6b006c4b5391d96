# Slices in a 2x2 arrangement around the spine, descriptor SRAMs at the channel mouth
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set north_y [dict get $outline north_y]
set east_x [dict get $outline east_x]

proc top_instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# The south slices stand on the die edge, below the first row, which
# place_macro refuses, so the instances are placed through the database.
proc top_place {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# slices
# Every slice has its pins on its east edge, so the east copies are mirrored
# (MY) to face the spine. u_slice_0 NW, u_slice_1 SW, u_slice_2 NE, u_slice_3 SE.
set slices [top_instances_of tdi_slice]
if {[llength $slices] != 4} {
  error "macros: expected four tdi_slice instances, found [llength $slices]"
}
set slice_sites [dict create \
  0 [list 0 $north_y R0] \
  1 [list 0 0 R0] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x 0 MY]]
foreach name $slices {
  if {![regexp {u_slice_(\d)$} $name -> index]} {
    error "macros: slice instance $name does not end in u_slice_N"
  }
  top_place $name {*}[dict get $slice_sites $index]
}

# descriptor SRAMs
# Memory s serves slice s: the west column (R0, pins west) holds slices 0 and
# 1, the east column (MY, pins east) slices 2 and 3, north above the channel.
set srams [top_instances_of fakeram7_256x34]
if {[llength $srams] != 4} {
  error "macros: expected four fakeram7_256x34 instances, found [llength $srams]"
}
set sram_sites [dict create \
  0 [list [dict get $outline sram_west_x] [dict get $outline sram_north_y] R0] \
  1 [list [dict get $outline sram_west_x] [dict get $outline sram_south_y] R0] \
  2 [list [dict get $outline sram_east_x] [dict get $outline sram_north_y] MY] \
  3 [list [dict get $outline sram_east_x] [dict get $outline sram_south_y] MY]]
foreach name $srams {
  if {![regexp {g_desc\W*(\d)} $name -> index]} {
    error "macros: SRAM instance $name names no slice"
  }
  top_place $name {*}[dict get $sram_sites $index]
}
