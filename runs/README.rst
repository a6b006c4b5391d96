====
Runs
====

Every run that decided something, in order. The database of each stage lives under ``build/``
(a link to a folder outside the checkout) and is rebuilt by ``make``; what is kept here is the
table, a short record of each run and the layout pictures. Timing is at the slow corner (SS,
0.63 V, 100 C) with ideal clocks, placement parasitics, 5% OCV derates and 30 ps setup
uncertainty, as ``flow/slice/report_timing.tcl`` and ``flow/top/report_timing.tcl`` report it.

.. list-table:: Table of runs
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``slice-place-1``
     - tdi_slice
     - RTL before 194b23f
     - detailed placement
     - 0 (slack +126.6)
     - 0
     - not judged
     - not routed
     - not routed
     - 10,504 synthesized, SRAM 5,618
   * - ``slice-place-2``
     - tdi_slice
     - f706bbf
     - detailed placement
     - 0 (slack +118.0)
     - 0
     - +11.5 (ideal clocks)
     - not routed
     - not routed
     - 10,646 synthesized, SRAM 5,618
   * - ``top-place-1``
     - tdi_top
     - 8410911 without the view fix
     - detailed placement
     - -2,543.0
     - -1,164,148
     - not judged
     - not routed
     - not routed
     - 2,394 own cells placed, die 101,153
   * - ``top-place-2``
     - tdi_top
     - 8410911
     - detailed placement
     - -1.6 (func, mbist); shift +42.0
     - -1.6
     - not judged
     - not routed
     - not routed
     - die 101,153

Records: ``slice_place.rst`` (the first synthesis, BRANCHES and the two slice placements) and
``top_place.rst`` (the top's floorplan and placements). Pictures: ``tdi_slice_place.png`` and
``tdi_top_place.png``, made with ``klayout -zz`` from the placed databases.

Other runs that decided something:

- ``signoff run --only design,bench`` on both levels: all twelve bench runs pass; 32.0 values per
  cycle in and out, March C- in 2,580 cycles, readout latency 23 cycles end to end (896036e).
- ``signoff run --only mutants``: tdi_top caught 24 of 30 (control 14 of 20) before the bench's
  added stimulus and 27 of 30 (16 of 20) after it; tdi_slice caught 25 of 30 (control 15 of 20),
  one short of the bar, with the survivors listed in ``signoff/pending`` (896036e).
- ``make model``: both Murphi models pass and every planted fault fails (c1288f8).
- ``signoff run --early`` on the placed slice: lock, taps, sdc, constrained and exceptions pass
  (SIGNOFF PARTIAL, f706bbf).
