# Root clock gate fixed beside the clk pin, so that the whole tree hangs behind it

set block [ord::get_db_block]
set port [$block findBTerm clk]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

# The gate is the clock gate on the port's own net
set gate ""
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  error "clock_entry: no clock gate on the clk port"
}
set width [[$gate getMaster] getWidth]

# Row segment at the pin's height nearest the east edge, first free sites inward from its end
set row ""
foreach candidate [$block getRows] {
  set candidate_box [$candidate getBBox]
  if {$pin_y >= [$candidate_box yMin] && $pin_y < [$candidate_box yMax]
      && ($row eq "" || [$candidate_box xMax] > [$row_box xMax])} {
    set row $candidate
    set row_box $candidate_box
  }
}
set site_width [[$row getSite] getWidth]
set y [$row_box yMin]
set x [expr {[$row_box xMax] - $width - 2 * $site_width}]
while {$x > [$row_box xMin]} {
  set clear 1
  foreach inst [$block getInsts] {
    if {$inst eq $gate || ![$inst isFixed]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $x + $width && [$other xMax] > $x && [$other yMin] < $y + [$row_box dy] && [$other yMax] > $y} {
      set clear 0
      break
    }
  }
  if {$clear} {
    break
  }
  set x [expr {$x - $site_width}]
}

$gate setOrient [$row getOrient]
$gate setLocation $x $y
$gate setPlacementStatus FIRM
utl::info FLW 930 [format "Root clock gate %s at (%.2f, %.2f) um, %.2f um from the clk pin" [$gate getName] \
  [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]]
