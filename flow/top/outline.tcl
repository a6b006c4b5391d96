# Top outline from the slice and descriptor SRAM masters (microns)

proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "outline: master $name is not loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc top_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc top_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc top_outline {} {
  lassign [top_master_size tdi_slice] slice_w slice_h
  lassign [top_master_size fakeram7_256x34] sram_w sram_h

  # Rows are 0.27 um and sites 0.054 um. A slice whose origin lies on the
  # 0.192 um grid has its M4 and M6 pins on the top's tracks, and the 0.432 um
  # grid holds both the site and the M5 pitch.
  set row 0.27
  set site 0.054
  set pin_grid 0.192
  set column_grid 0.432

  # Spine: two back-to-back SRAMs with a 6 um collar lane on each side.
  set lane 6.0
  set spine [top_snap_up [expr {2 * ($sram_w + $lane)}] $column_grid]

  # West channel: at most 12 um, cut so that the north slices sit on the pin grid.
  set channel_max 12.0
  set north_y [top_snap_down [expr {$slice_h + $channel_max}] $pin_grid]
  set channel [expr {$north_y - $slice_h}]

  # The die ends on whole rows and sites, so the core can be the whole die.
  set east_x [top_snap_up [expr {$slice_w + $spine}] $site]
  set die_w [top_snap_up [expr {$east_x + $slice_w}] $site]
  set die_h [top_snap_up [expr {$north_y + $slice_h}] $row]

  # SRAM pairs just north and south of the channel mouth, which stays free for
  # the ingress stations and the scheduler
  set mouth_gap 4.32
  set sram_pair_x [top_snap_down [expr {$slice_w + $spine / 2.0 - $sram_w}] $site]
  set sram_east_x [expr {$sram_pair_x + $sram_w}]

  # The west column's pins lie on its west edge, under the obstruction that
  # covers M1 to M4. Where that edge fell 30 nm inside one of the global
  # router's 0.57 um tiles, the router saw the pins' tile as blocked up to M4,
  # led their guides over the SRAM on M5, and detailed routing found no path
  # to 12 of its pins (DRT-0255). The column moves west until its pin edge is
  # 20 nm short of a tile edge, so the pins' tile is almost free.
  set tile 0.57
  set sram_west_x [expr {$tile * floor($sram_pair_x / $tile + 1e-9) - 0.02}]
  # The SRAMs' signal pins lie 12 nm above a multiple of the M4 pitch from
  # their origin, and so do the top's M4 tracks from the die's. On the row grid
  # alone every pin fell 12 nm off its track, and each was reached by a jog
  # through M5 beside the SRAM, where two of them shorted (top-final-3). The
  # origins go on the 2.16 um grid, which holds both the row and the M4 pitch.
  set sram_grid 2.16
  set sram_north_y [top_snap_up [expr {$north_y + $mouth_gap}] $sram_grid]
  set sram_south_y [top_snap_down [expr {$slice_h - $mouth_gap - $sram_h}] $sram_grid]

  return [dict create \
    slice_w $slice_w slice_h $slice_h sram_w $sram_w sram_h $sram_h \
    spine $spine channel $channel north_y $north_y east_x $east_x \
    die_w $die_w die_h $die_h \
    sram_west_x $sram_west_x sram_east_x $sram_east_x \
    sram_north_y $sram_north_y sram_south_y $sram_south_y \
    spine_lx $slice_w spine_ux $east_x]
}
