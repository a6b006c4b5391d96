=========================
tdi_top through placement
=========================

The top was placed with ``make top-place`` (ORFS with the project's hooks, four threads) against
the slice's LEF and Liberty views from ``make slice-abstract``, and timed with
``flow/top/report_timing.tcl`` at SS with ideal clocks, placement parasitics and 5% derates.

Floorplan
=========

The outline follows from the slice's die (116.424 x 186.3 um) and the descriptor SRAM
(8.93 x 42 um). The spine is two SRAMs back to back plus a 6 um logic lane on each side, 29.86 um,
rounded up to 30.24 um on the 0.432 um grid. The north slices stand at y = 198.144 um, the highest
M4/M6 track position at or below 186.3 + 12 um, which leaves an 11.844 um channel. The die is
263.088 x 384.48 um. The east slices are mirrored (MY) at x = 146.664 um so every slice's pins
face the spine. The top's own logic comes to 16,555 placed cells (2,394 um2, 14.8% SLVT) and fills
22.4% of the spine and channel rows.

top-place-1: slice views with an unbuffered clock
=================================================

The first placement with the real slice views failed by far::

    mode func, slow corner, placement parasitics, ideal clocks
    worst setup slack -2543.0 ps
    total negative slack -1164148.2 ps
    setup violations 593

The worst paths all end at a slice's ``rst_n``::

                      -2713.6 -1743.6   macro clock tree delay
                       -651.9 -2395.5   library setup time

The slice's views were written from its placed database, which has no clock tree, so the timing
model's clock-tree arcs held the delay of one unbuffered net to 6,900 clock pins: 2,713 ps minimum
and 18,835 ps maximum. The top's own register paths also ended at -61.3 ps
(``ldpc1_ready`` to ``u_arbiter.credit_q[7]``), because repair spent its effort on the slice pins
that it could not mend.

Since both levels are timed with ideal clocks at placement, ``flow/slice/abstract.tcl`` now drops
the two clock-tree arcs from each view it writes before the slice has a tree.

top-place-2
===========

With the corrected views (``make slice-abstract top-place`` at 8410911) the top meets the
placement goal of -50 ps or better::

    mode func, slow corner, placement parasitics, ideal clocks
    worst setup slack -1.6 ps
    total negative slack -1.6 ps
    setup violations 1

mbist reads the same, and shift +42.0 ps. The one failing endpoint is ``u_arbiter.credit_q[2]``
from ``ldpc0_ready``: the LDPC ready input arrives 500 ps into the cycle (the specification's
budget) and still has to return a credit through the arbiter's counter. The next paths are the
other credit counters from ``ldpc1_ready``. A scratch run of the same flow before the final slice
views gave +8.2 ps there, +55.0 ps into the slices and +51.0 ps out of them, so the paths across
the slice boundary are not the limit.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1
     - top-place-2
   * - worst setup slack, func (ps)
     - -2,543.0
     - -1.6
   * - failing endpoints, func
     - 593
     - 1
   * - worst setup slack, shift (ps)
     - +42.0
     - +42.0

The views' other arcs keep the slice's internal paths: ``rst_n`` needs 652 ps of setup
inside the slice, through its unrepaired reset buffer tree.

Open at this stage: the views need a real clock latency once the slice has a tree, and the top's
tree must then be balanced against it; hold is not judged before the trees exist.
