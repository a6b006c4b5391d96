==========================================
tdi_top against the registered-reset slice
==========================================

``top-*-4`` (``top-cts-4``, ``top-route-4``, ``top-final-4``) is the first top built after the slice registered its ``rst_n`` and took the bank gap,
with the new pin placement (``top_pins.rst``), grid, taps and bumps (``top_power.rst``), SRAM
origins on the 2.16 um grid, and the clock-tree changes of ``top_eco.rst``. It ran at 4e8874c and
later merges (ad04bbf for the tree), eight threads, against a copy of ``slice-final-2``'s views
(outline 121.122 x 193.860 um), because ``slice-final-3`` was still routing. The final database was
made from ``route.odb`` in a scratch copy of the build, with the flow's own fill, report and GDS
steps, and without the ECO stage, which reroutes the whole top and did not fit in the time left.
Sign-off ran from a scratch copy of ``signoff/tdi_top.toml`` that names that database and the
copied slice views. Neither database is what ``make`` builds from a later commit, so the figures
below stand for the changes, not for a release.

Stages
======

.. list-table:: The fourth top run by stage (SS setup, FF hold unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 105
     -
   * - floorplan
     - 166
     - west pins on 191.860 to 207.824 um (165 on M4, 99 on M6), north 130 on M5 and 98 on M7, south 100 and 66
   * - placement
     - 439
     -
   * - clock tree and repair
     - 497
     - setup -22.2 ps (4 endpoints), hold +1.5 ps (SS) and +7.6 ps (FF); the top's registers
       within 50.5 ps at SS (114.8 ps in top-cts-3)
   * - global and detailed route
     - 3,874
     - no overflow (19.75% used); markers 7,716, 1,157, 840, 29, 1, 1 and 0 after the seventh round
   * - fill, report, GDS (scratch)
     - about 400
     -

Sign-off
========

``signoff run`` with ``--only parasitics,slack,clocks,electrical,routing,lvs,ir,grid,antenna``
(``-j 4``) took 1,005 s, and ``--only drc`` ran beside it.

.. list-table:: Sign-off of top-final-4 against top-final-3
   :header-rows: 1

   * - check
     - top-final-3
     - top-final-4
   * - routing
     - 122 markers at die-edge pins and SRAM pins
     - pass
   * - lvs
     - 5 shorts, 2,640 untapped n-wells
     - pass
   * - ir
     - VDD 3.49%, VSS 2.51%
     - pass, 0.90% (6.3 mV) worst
   * - clocks
     - clock-pin slew 82.9 ps at TT
     - pass (24 of 24)
   * - grid, parasitics
     - pass
     - pass
   * - slack, setup func SS
     - -69.0 ps
     - -52.9 ps (87 endpoints), ``u_slice_3/out_drop`` into ``g_egress[0].u_egress.xbar_codes_q[37]``
   * - slack, hold
     - -39.3 ps (shift, FF)
     - -26.1 / -22.0 / -20.2 ps in shift (SS / TT / FF) from ``scan_in`` ports; -12.0 / -5.2 /
       -2.0 ps in func at ``in2_valid`` and ``ldpc0_ready``
   * - electrical
     - 20 pins over 320 ps
     - 12 pins, worst ``_20417_/Y`` 386.2 ps

The pins and the grid took away every routing marker and short, the taps and the SRAM origins
the remaining LVS faults, and the new grid and bump array the drop. What fails is what the ECO
stage repairs on the extracted top: setup at the egress crossbar by useful skew, hold at the port
and scan inputs, and slew. On ``top-final-3`` that stage left setup at -22.4 ps and passed hold;
it was not run here.

Not run: the ECO stage, the bench, mutants, gatesim, equivalence and the other checks of a whole
run, flat timing and the project's own checks.
