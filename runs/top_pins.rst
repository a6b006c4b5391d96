=====================
tdi_top die-edge pins
=====================

The routed top of ``top-final-3`` kept 122 detailed-route markers after eight rounds, and its
sign-off found 59 DRC markers in 11 rules and four LVS shorts between pins. This record covers the
new pin placement of ``flow/top/pins.tcl`` and the run that checked it, ``top-pins-1``.

Cause
=====

``pins.tcl`` called ``place_pins -min_distance 1 -min_distance_in_tracks -corner_avoidance 0``,
so pins of one layer stood on neighbouring tracks, and nothing kept them off the supply straps.
The pins were also placed in the floorplan step, before the grid of ``pdn.tcl`` existed. The
markers of ``top-final-3``, sorted by their distance to the die edge, were:

.. list-table:: Detailed-route markers of top-final-3 (5_route_drc.rpt)
   :header-rows: 1

   * - where
     - markers
     - what
   * - north edge
     - 98
     - ``ldpc*`` pins around x = 132 um, on M7 under the VSS strap at 132.028 to 132.572 um and on
       M5 above the spine's M5 straps, which stop 0.16 um below the edge
   * - west edge
     - 7
     - ``in0_*`` pins on M6 beside the straps at y = 195.0 to 195.7 um
   * - south edge
     - 5
     - ``clk``, ``pclk``, ``rst_n`` and ``presetn`` on neighbouring M7 tracks 64 nm apart, and
       ``scan_in[28]`` on M5 above a strap
   * - inside the die
     - 12
     - nine at the descriptor SRAMs' pins, two at slice pins on M6, one on M2 beside a
       clock net

So 110 of the 122 markers lie within 2 um of the die edge. The twelve inside the die are not pin
markers and are outside this change.

Two rules make neighbouring-track pins illegal whatever the router does. The end-of-line
keep-out of M4 and M5 reaches 24.25 nm sideways against a spacing of 24 nm, and that of M6 and
M7 reaches 32.25 nm against 32 nm, so a pin end on the next track falls inside it. A pin beside
a strap also needs the wide-metal spacing of 72 nm, and an access via on it needs more.

Fix
===

``pins.tcl`` now places every pin itself with ``place_pin``:

- Each layer's width, spacing, pitch, minimum area and end-of-line keep-out are read from the
  database. A pin is the layer's width wide and long enough for the minimum area (0.084 um on
  M4 and M5, 0.070 um on M6 and M7). Pins of one layer stand two tracks apart, because the
  width plus the keep-out's reach exceeds one pitch on M4 to M7.
- The macros are placed as ``macros.tcl`` places them, the grid of ``pdn.tcl`` is drawn with
  ``pdngen -dont_add_pins``, every supply wire and via is recorded per layer, and the grid is
  removed again (``pdngen -ripup``, ``pdngen -reset``, ``clear_global_connect``). The real grid is
  built later in the floorplan stage as before.
- A slot is free when the pin keeps the layer's spacing (the spacing table's value for a wide
  shape) from every macro obstruction and macro pin, and that spacing plus one track from every
  supply shape. A supply wire that ends within 1 um of the edge counts as reaching it.
- Each segment takes the free slots of its span and spreads its pins evenly over them. The west
  span (the channel mouth) held 202 slots for 264 pins, so it grows by 0.5 um on each side
  until the pins fit, which took 2 um on each side. The slices' obstructions stop 1.08 um from
  their west edges and about 1 um from their north and south edges, so these pins are reachable.

The floorplan log of ``top-pins-1`` gives the segments::

    [INFO FLW-0906] Pins left 186.300-198.144 um hold 202 slots for 264 pins (M4 247 tracks 124 slots, M6 185 tracks 78 slots), so the segment grows
    [INFO FLW-0905] Pins left 184.300-200.144 um: 264 pins, M4 330 tracks 165 slots 158 pins, M6 248 tracks 110 slots 106 pins
    [INFO FLW-0905] Pins top 116.424-146.664 um: 228 pins, M5 630 tracks 283 slots 129 pins, M7 473 tracks 218 slots 99 pins
    [INFO FLW-0905] Pins bottom 116.424-146.664 um: 166 pins, M5 630 tracks 283 slots 94 pins, M7 473 tracks 200 slots 72 pins

The pins of the floorplan database, measured against each other and against the built grid
(VDD and VSS wires, vias and pins) on the same layer, with a scratch script::

    closest pin pair M4: 72.0 {in0_data[10]} {in0_data[12]}
    closest pin pair M5: 72.0 {apb_paddr[8]} {apb_pwdata[6]}
    closest pin pair M6: 96.0 {in0_data[0]} {in0_data[11]}
    closest pin pair M7: 96.0 {apb_paddr[2]} {apb_paddr[3]}
    closest supply M4: 156.0 {in0_tag[14]} VSS {240 196807 360 196853}
    closest supply M5: 217.4971264177989 {ldpc1_data[73]} VSS {135240 247 135360 384233}
    closest supply M6: 153.0 {in3_data[20]} VDD {0 190023 263088 190311}
    closest supply M7: 190.97905644337024 {ldpc0_data[54]} VSS {121228 639 121772 384327}

(nanometres). The plan and its tables are in the Floorplan section of doc/specification.rst.

top-pins-1
==========

``make top-final TOP_SLICE_ABSTRACT= TOP_NUM_CORES=4`` at ecd2ffc, with the previous slice views
(``SLICE_VIEWS``, ``TOP_SLICE_VIEWS`` and ``TOP_SLICE_GDS`` pointing at the copy of
``slice-final-1``'s views, which the synthesis, floorplan and placement logs read). Synthesis,
floorplan, placement, the clock tree and global routing ran anew and finished. Detailed routing
ran on four threads beside two other detailed routes, with the machine's memory nearly full, and
was killed (signal 9) in its second round, about 80 minutes in. No routed database or marker
report was written. Its log ends::

    [INFO DRT-0199]   Number of violations = 8943.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 60% with 4028 violations.
        elapsed time = 00:44:52, memory = 10785.77 (MB).
    Command terminated by signal 9

Pin access left no cell or macro pin without an access point (it does not report the top's own
pins), and global routing ended without overflow::

    Total          2398699        507132           21.14%             0 /  0 /  0
    [INFO FLW-0950] After global routing, slow corner: worst setup slack -17.1 ps, worst hold slack 23.0 ps
    [INFO FLW-0950] After global routing, fast corner: worst setup slack 182.1 ps, worst hold slack -4.6 ps

.. list-table:: top-final-3 against top-pins-1
   :header-rows: 1

   * - item
     - top-final-3
     - top-pins-1
   * - closest pins on one layer, edge to edge (nm)
     - 24 (M4, M5), 32 (M6, M7)
     - 72 (M4, M5), 96 (M6, M7)
   * - closest pin to a supply shape of its layer (nm)
     - 0 (``in0_tag[6]`` on the M6 VDD strap)
     - 153 (M6)
   * - pins on M4, M5, M6, M7
     - 205, 346, 59, 48
     - 158, 223, 106, 171
   * - placement, worst setup slack (func, SS)
     - +1.6 ps
     - -1.1 ps
   * - clock tree, worst setup slack (func, SS)
     - -34.2 ps
     - -33.6 ps
   * - global route overflow
     - 0
     - 0
   * - global route, setup (SS) and hold (FF)
     - -17.0 ps, +15.0 ps
     - -17.1 ps, -4.6 ps
   * - detailed route, round 1 and round 2 at 60%
     - 8,112 and 3,769
     - 8,943 and 4,028
   * - detailed route markers after eight rounds
     - 122, of which 110 within 2 um of the edge
     - not reached
   * - sign-off DRC and LVS shorts
     - 59 markers in 11 rules, four shorts between pins
     - not run

The counts of the first round and a half stay within about 10% of the earlier run's. Whether the
pin markers are gone is not known. The same make command resumes at global routing, since every
earlier stage's database and stamp is in place.

Not run or open
===============

- Detailed routing of ``top-pins-1`` was killed in its second round, so the markers at the pins
  after eight rounds, the final database, ``signoff run signoff/tdi_top.toml --only routing,drc``
  and LVS are still to do. The pins were checked against each other and against the built grid
  on the floorplan database only.
- Hold at the fast corner after global routing is -4.6 ps, against +15.0 ps in ``top-final-3``.
  The path was not looked at.
- The west segment leans on the slices' 1.08 um margin for 36 pins. The slice's abstract and
  its routing leave that margin empty; its GDS was not checked there.
- The pins are placed in the floorplan step, before the grid, so ``pins.tcl`` draws a trial grid
  to find the straps. Placing the pins after ``pdngen`` (a post-PDN hook in
  ``flow/top/config.mk``) would read the real grid and drop the trial.
- The twelve markers of ``top-final-3`` inside the die, at the descriptor SRAMs' and slices'
  pins, are outside this change.
