=====================================================
tdi_top supply grid, well taps and the SRAM pin short
=====================================================

The sign-off of ``top-final-3`` (runs/top_route.rst) failed ``lvs`` on 2,640 n-wells that reach
no tap and on a short between ``net5641`` and ``net5660``, and ``ir`` on a drop of 3.49% (VDD) and
2.51% (VSS) against the top's share of 1.5%. This record traces the three, and checks the fixes on
``top-final-3``'s database with the new taps and with the new grid.

Untapped n-wells
================

The check lists each untapped n-well by its centre::

    2640 n-wells reach no tap (fill every row): 178.578,221.094 um, 178.578,258.894 um,
    178.578,310.194 um, 178.578,234.594 um, 178.578,324.234 um and 2635 more

x = 178.578 um lies inside ``u_slice_2`` (146.664 to 263.088 um, mirrored), 84.51 um from the
slice's own origin. That is the middle of the rows east of the slice's inner bank column, which
run from 52.7 to 116.4 um, so these are the slice's own row wells, not the spine's or the
channel's. A slice has about 650 row wells (682 rows, two to a well, most of them cut in two by
the bank columns), and four slices make the 2,640.

The slice taps its rows with ``TAPCELL_ASAP7_75t_L``, since LVT is its first Vt, while the
platform gave the top ``TAPCELL_ASAP7_75t_R`` from the top's first Vt (RVT). Sign-off counts as
taps only the tap masters that the top's own database places, and the export of ``top-final-3``
lists one::

    MASTER TAPCELL_ASAP7_75t_R CORE_WELLTAP 4218 0.02916

The slices' wells were tapped all along, as their own sign-off shows (0 n-wells without a tap),
but at the top their LVT taps did not count. ``flow/top/config.mk`` now sets ``TAP_CELL_NAME`` to
the slices' master, so the die has one tap cell. The top's own tap insertion is unchanged
(2,844 endcaps and 718 taps, in 1,750 rows cut by eight macro shapes).

The net5641 to net5660 short
============================

Both nets run from a hold buffer of the top to a data input of the descriptor SRAM of slice 3::

    - net5641 ( g_desc\[3\].u_collar.u_sram.u_macro wd_in[30] ) ( hold5642 Y ) + USE SIGNAL
    - net5660 ( g_desc\[3\].u_collar.u_sram.u_macro wd_in[29] ) ( hold5661 Y ) + USE SIGNAL

and the router's report of ``top-final-3`` holds the short itself::

    violation type: Short
        srcs: net:net5641 net:net5660
        bbox = (140.4480, 173.1250) - (140.4720, 173.2550) on Layer M5

The two pins sit on the SRAM's east edge (x = 140.44 um, the SRAM is mirrored) at y = 173.232
and 173.760 um. Every pin of ``fakeram7_256x34`` lies 12 nm past a multiple of 48 nm from the
SRAM's origin, and the SRAMs stand at y = 139.86 and 202.5 um, which are 36 nm past a multiple of
the 48 nm M4 pitch. So every SRAM pin lies 12 nm off the top's M4 tracks, and the router reaches
each one with an off-track stub and a jog through M5 on the first M5 track outside the SRAM,
x = 140.460 um. ``net5660`` jogs there from 173.232 down to 173.148 um, and ``net5641`` runs down
the same track from 173.760 to 172.944 um, across that jog::

    net5660:  NEW M5 ( 140460 173148 ) ( * 173232 )
    net5641:  NEW M5 ( 140460 172944 ) ( * 173760 )

Detailed routing stopped after its eight rounds with this short left. The same off-track pins
give eight more of the 122 markers of that run, where a pin's wire clips the SRAM's edge by 1 to
3 nm, at all four SRAMs (for example ``g_desc[3].u_collar.sram_rdata[12]`` at 140.437 um,
146.544 um). They are not die-edge pins. The floorplan can put the pins on the tracks by
snapping the SRAM rows of ``flow/top/outline.tcl`` to 2.16 um, the least common multiple of the
0.27 um row and the 0.048 um M4 pitch, in place of 0.27 um. That change was not tried here, and
the short stands open.

IR drop
=======

Where the drop built up
-----------------------

The worst VDD node of ``top-final-3`` is ``u_slice_2`` at (204.876, 289.221) um, the slice's
centre line. The analysis draws a slice's whole current (47.7 mW, 68 mA per rail) at one column
of nodes, one on each M6 pin at the slice's centre line. The largest currents of sign-off's
``ir/VDD.current.csv`` show the path:

.. list-table:: Currents on the VDD path of u_slice_2 (top-final-3)
   :header-rows: 1

   * - segment
     - current
   * - M9 strap next to the feed points of the bumps at x = 193.825 um
     - up to 13.2 mA
   * - M8 straps from the slice's M7 straps to that M9 strap
     - up to 6.5 mA
   * - each M6 pin, from the centre column to the M7 straps 3.8 and 7.0 um away
     - 1.1 to 1.5 mA

The bump array had four columns per rail centred on the die, so the easternmost VDD column
stood 69 um from the east edge and the slices' east halves drew through one M9 strap per bump.
The analysis was repeated in OpenROAD (``analyze_power_grid``) on the final database of
``top-final-3`` with sign-off's sheet resistances (0.401 ohm per square on M7 to M9, 6.3 ohm per
V8 cut), the instance powers of sign-off's power run, 47.7 mW per slice and 2 mW more per SRAM,
and the bumps as pins at the feed points. It gave sign-off's 24.4 mV (3.49%). Taking one group
of layers as ideal at a time shows how the drop splits:

.. list-table:: VDD drop of top-final-3 with a group of layers ideal
   :header-rows: 1

   * - ideal
     - worst drop
   * - none
     - 3.49%
   * - M8, M9 and V8 (mesh and bumps)
     - 1.20%
   * - M6 (the slices' pins)
     - 1.57%
   * - M7, V6 and V7
     - 2.88%

Grid changes
------------

The same session then removed the supply grid, built it again from a trial ``pdn.tcl``, and fed
it at the points that the new ``bumps.tcl`` finds on it. Steps A to C each keep the one before,
and D to G are variants of C:

.. list-table:: Worst drop on top-final-3 with the grid built again (VDD / VSS)
   :header-rows: 1

   * - step
     - change
     - drop
   * - old
     - M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 12.5 um, 28 bumps per rail
     - 3.49% / 2.51%
   * - A
     - bumps on every site of the 25 um lattice inside the die (40 VDD, 35 VSS)
     - 2.64% / 2.44%
   * - B
     - M8 and M9 1.6 um every 6 um
     - 1.55% / 1.39%
   * - C
     - M7 0.544 um every 5.4 um, VDD and VSS spread evenly
     - 1.02% / 1.15%
   * - D
     - as C, M7 0.288 um
     - 1.17% / 1.27%
   * - E
     - as D, M8 and M9 1.8 um
     - 1.09% / 1.22%
   * - F
     - as C, M7 0.416 um
     - 1.07% / 1.18%
   * - G
     - as F, M8 and M9 1.8 um
     - 1.01% / 1.12%

Step A fills the die with bumps at the same 50 um pitch per rail, and step B puts two or three
M9 straps of a rail under every pad. Step C halves the distance from the slices' centre column
to an M7 strap. M7 also carries the top's signals, so G keeps its width at 0.416 um, where the
straps take about one M7 track in six. At 0.544 um they would take more than one in five, for
0.03 to 0.05% less drop (C against F). M8 and M9 carry no signals, and 1.8 um stays under their
2 um limit with 1.2 um between the rails. G is the grid now in ``flow/top/pdn.tcl``. A global route of ``top-final-3``'s clock-tree
database with G ended without overflow, with M7 at 21.8% usage (21.2% with the old grid).

With M6 taken as ideal on G, the worst node leaves the slices for a descriptor SRAM and reads
4.5 mV (VDD) and 4.8 mV (VSS) against 7.1 and 7.8 mV. So about a third of the top's figure is
the slices' current gathered at their centre columns, which the chip does not see.

Sign-off of the new grid (top-power-grid)
=========================================

``top-power-grid`` is the final database of ``top-final-3`` with its supply grid and supply pins
removed and built again by pdngen from ``flow/top/pdn.tcl`` of 71438f7, in a scratch OpenROAD
session. Its signal wiring is still that of ``top-final-3``, so some new M7 straps cross old M7
signal wires. The IR analysis reads only the supply nets, but the database is no layout to ship.
``flow/top/bumps.tcl`` found 312 VDD and 273 VSS feed points on it (40 and 35 bumps), and
``signoff run --only ir`` read it through a copy of ``signoff/tdi_top.toml`` that names this
database and these points::

    drop/VDD  pass  0.97257 % (at most 1.5), 6.81 mV at u_slice_3 (204.876, 91.077)
    drop/VSS  pass  1.0957 % (at most 1.5), 7.67 mV at u_slice_0 (58.212, 291.537)

.. list-table:: Worst static drop before and after
   :header-rows: 1

   * - rail
     - top-final-3
     - top-power-grid
   * - VDD
     - 3.49% (24.4 mV, u_slice_2)
     - 0.97% (6.81 mV, u_slice_3)
   * - VSS
     - 2.51% (17.6 mV, u_slice_1)
     - 1.10% (7.67 mV, u_slice_0)
   * - feed points
     - 84 and 84
     - 312 and 273

With the slice's own 0.38% (VDD) and 0.37% (VSS) the two levels come to 1.35% and 1.47%, within
the 2%. The worst nodes are still the slices' centre columns. The ``ir`` check itself ended in a
fail in that run, on its pending row alone::

    fail pending/drop/*: nothing fails under the pending row tdi_top:ir:drop/*: remove the row

The rebuilt top (top-power-1)
=============================

``make top-final TOP_SLICE_ABSTRACT= TOP_NUM_CORES=3`` at 71438f7, against the previous slice's
views and layout (``SLICE_VIEWS``, ``TOP_SLICE_VIEWS`` and ``TOP_SLICE_GDS`` on the command line,
and the logs read them), built the top again with the LVT taps and the new grid:

.. list-table:: Stages of top-power-1
   :header-rows: 1

   * - stage
     - time
     - result
   * - synth
     - 81 s
     -
   * - floorplan
     - 140 s
     - ``TAPCELL_ASAP7_75t_L``, 2,844 endcaps and 718 taps
   * - place
     - 516 s
     - setup -1.3 ps (func, mbist), +46.7 ps (shift), SS, ideal clocks
   * - cts
     - 508 s
     - setup -31.1 ps (SS), hold +19.6 ps (SS), shift hold -41.2 ps (FF)
   * - global route
     - 491 s
     - no overflow, M7 at 24.1% usage (23.8% in ``top-route-3``); setup -36.6 ps (SS), hold
       +22.7 ps (SS) and +8.4 ps (FF)

Detailed routing did not finish. It was run at its full eight rounds first and then, to reach a
database for the IR and well checks in time, with one round (``DETAILED_ROUTE_END_ITERATION=1``
from the flow's own global route). The machine was shared with other runs, and four attempts
were killed from outside the run before their first round ended: by signal 15 after 13 minutes,
and by signal 9 after 22, 9 and 8 minutes. A fifth was stopped during pin access. The new
grid is therefore signed off on ``top-power-grid`` above, and the taps on ``top-power-taps`` below.

Well check with the LVT taps (top-power-taps)
==============================================

``top-power-taps`` is the final database of ``top-final-3`` with its 4,218 taps and endcaps
swapped from ``TAPCELL_ASAP7_75t_R`` to ``TAPCELL_ASAP7_75t_L`` (the same outline and pins), and
its GDS streamed again by the flow's ``do-gds`` with the slice's layout merged in. ``signoff run
--only lvs`` read both through a copy of ``signoff/tdi_top.toml`` that names them::

    pass wells 0 n-wells reach no tap (fill every row)
    pass gds/wires 0 wires, vias or pins of the database are missing from the GDS
    fail shorts 5 shorts: ... net5641 to net5660
    fail pending/wells nothing fails under the pending row tdi_top:lvs:wells: remove the row

The 2,640 untapped wells are gone with the tap master alone. The five shorts are those of
``top-final-3``, whose wiring this database keeps.

Open
====

- The rebuilt top's detailed route, final stage and whole sign-off (``top-power-1``), which
  also decides whether the denser M7 straps cost timing: its global route read -36.6 ps of setup
  at SS against -17.0 ps in ``top-route-3``, from a placement and tree of their own.
- The pending rows ``tdi_top:lvs:wells`` and ``tdi_top:ir:drop/*``, under which nothing failed
  in ``top-power-taps`` and ``top-power-grid``.
- The IR check on a top routed with the new grid. The feed points in ``signoff/tdi_top.toml``
  must be written again by ``flow/top/bumps.tcl`` from that top's final database. They still
  hold the 84 and 84 points of the old grid, which miss the new M9 straps.
- The SRAM pin short and the eight SRAM pin markers, by the 2.16 um SRAM rows in
  ``flow/top/outline.tcl``.
- DRC of the new via arrays was not run. pdngen gave V6 and V7 arrays of 32 nm cuts 46 nm apart
  (the deck wants 45 nm) and V8 arrays of 40 nm cuts 74 nm apart (57 nm).
- The analysis lumps each slice's current at its centre column. A slice power map, or the
  slice's current spread over its M6 pins, would give the top a truer figure.
