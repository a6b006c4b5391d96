====
Runs
====

Every run that decided something, in order. The database of each stage lives under ``build/``
(a link to a folder outside the checkout) and is rebuilt by ``make``; what is kept here is the
table, a short record of each run and the layout pictures. Setup is at the slow corner (SS,
0.63 V, 100 C) and hold at the fast one (FF) unless a row says otherwise, with 5% OCV derates and
30 ps setup uncertainty: ideal clocks and placement parasitics up to placement, the built tree
after it, and extracted parasitics in the final rows, as each stage's report script gives it.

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
   * - ``slice-cts-1``
     - tdi_slice
     - e20be84 (earlier cts_post.tcl)
     - clock tree, stopped
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - six SRAMs on a net that reaches only clock gates
   * - ``slice-cts-2``
     - tdi_slice
     - e20be84 (earlier cts_post.tcl)
     - clock tree, failed (RSZ-0060)
     - not judged
     - not judged
     - -373.8 (SS, SRAM inputs)
     - not routed
     - not routed
     - 8,324 hold buffers, then out of buffers
   * - ``slice-cts-3``
     - tdi_slice
     - e20be84
     - clock tree and repair
     - 0 (slack +9.5)
     - 0
     - +10.9
     - not routed
     - not routed
     - 8,099 hold buffers (+5.2%)
   * - ``slice-grt-1``
     - tdi_slice
     - e20be84
     - global route
     - -3.6
     - -3.6
     - +15.0
     - 0
     - not routed
     - usage 20.8%
   * - ``slice-route-1``
     - tdi_slice
     - e20be84
     - detailed route, 64 iterations
     - not judged
     - not judged
     - not judged
     - 0
     - 6 (M4 spacing at abutting banks)
     - 267,250 um of wire
   * - ``slice-final-1``
     - tdi_slice
     - e20be84
     - fill, GDS, extraction, views
     - 0 (slack +30.7)
     - 0
     - +8.4
     - 0
     - 6
     - cells 6,138, taps 98, SRAM 5,618, 56.3%
   * - ``top-cts-dev``
     - tdi_top
     - fe0fda6 (scratch, stand-in slice views)
     - clock tree and repair
     - -32.2
     - not recorded
     - +14.4 (func); shift -366.9 (SS)
     - not routed
     - not routed
     - 1,760 hold buffers
   * - ``top-route-dev``
     - tdi_top
     - fe0fda6 (scratch, stand-in slice views)
     - detailed route, stopped in iteration 2
     - -35.8 (global route)
     - not recorded
     - +21.7 (global route)
     - 0 (7,193 with the stock 25% reserve)
     - about 1,205, unfinished
     - not recorded
   * - ``top-cts-1``
     - tdi_top
     - fe0fda6 with an SDC change since reverted
     - clock tree, failed (RSZ-0060)
     - -74.1
     - not recorded
     - -139.1
     - not routed
     - not routed
     - 4,238 hold buffers, then out of buffers
   * - ``top-cts-2``
     - tdi_top
     - fe0fda6 RTL, routed slice's views
     - clock tree and repair, then global route
     - -77.0 (27 endpoints); shift +60.4
     - -573.4
     - +14.7 (func); shift -519.4 (SS, 3 endpoints)
     - 0
     - detailed route still running at the time of this record
     - clk registers 613.8 to 710.7 ps (SS), slice registers +7.9 ps from the top's mean

   * - ``top-cts-3``
     - tdi_top
     - 1a8621d
     - clock tree and repair
     - -34.2 (25 endpoints); shift +127.7
     - -346.9
     - +13.3 (func); shift -34.7 (FF, 3 endpoints)
     - not routed
     - not routed
     - clk spread 114.8 ps (SS), slices +3.0 ps from the top's mean, pclk +7.3 ps
   * - ``top-route-3``
     - tdi_top
     - 1a8621d (global route), 69318f1 (detailed route, eight rounds)
     - detailed route
     - -17.0 (global route); -69.0 extracted
     - -1,343.7 extracted
     - +15.0 (global route)
     - 0
     - 122, all at the top-level pins on the die's edge
     - 289,620 um of wire
   * - ``top-eco-1`` to ``-5``
     - tdi_top
     - 420e2da and the edits before it
     - ECO, detailed route failed
     - -26.3 after useful skew (extracted, before routing)
     - not judged
     - -5.2 (FF) after hold repair
     - not judged
     - checkConnectivity break on 455 nets, then a crash
     - 83 registers clocked later
   * - ``top-final-3``
     - tdi_top
     - 420e2da
     - fill, GDS, extraction (from ``top-route-3``)
     - -69.0 (62 endpoints)
     - -1,343.7
     - -39.3 (shift, FF); func -0.3 (FF)
     - 0
     - 122
     - see ``top_route.rst``
   * - ``slice-place-3``
     - tdi_slice
     - 4021744
     - detailed placement (registered ``rst_n``, 52% outline from the routed cells, bank gap)
     - 0 (slack +120.1)
     - 0
     - +11.4 (ideal clocks)
     - not routed
     - not routed
     - 48.5% of 22,805 (floorplan check fails below 49%)
   * - ``slice-cts-4``
     - tdi_slice
     - 4021744
     - clock tree, repair (scan chains by clock net)
     - 0 (slack +0.4)
     - 0
     - +9.4
     - not routed
     - not routed
     - 7,167 hold buffers
   * - ``slice-grt-2``
     - tdi_slice
     - 21b317c
     - global route, root chain cut by two buffers, repair
     - 0 (slack +10.9)
     - 0
     - +15.0
     - 0
     - not routed
     - 51.8% of 22,805
   * - ``slice-route-2``
     - tdi_slice
     - 21b317c
     - detailed route, 5 rounds (the first attempt killed for memory)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 269,140 um of wire
   * - ``slice-final-2``
     - tdi_slice
     - 21b317c
     - fill, GDS, extraction, views
     - 0 (slack +66.1)
     - 0
     - +2.6 (FF); sign-off slack 54 of 54 pass
     - 0
     - 0 (sign-off routing clean)
     - 6,097 cells, 51.8% (``make utilization``)
   * - ``slice-cts-5``
     - tdi_slice
     - b69f764
     - clock tree failed: hold repair stopped at its buffer limit (RSZ-0060) after the SRAM taps oscillated
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 50.1% placed (``slice-place-4``)
   * - ``slice-cts-6``
     - tdi_slice
     - 8fe5abc
     - clock tree, SRAM taps kept at their best round, repair
     - 0 (slack +5.5)
     - 0
     - +13.1
     - not routed
     - not routed
     - 7,939 hold buffers
   * - ``slice-grt-3``
     - tdi_slice
     - 60d6fe6 (15% slew margin)
     - global route, root chain cut by two buffers, repair
     - 0 (slack +2.0)
     - 0
     - +15.0
     - 0
     - not routed
     - 21.7% of the routing resources
   * - ``slice-route-3``
     - tdi_slice
     - 60d6fe6
     - detailed route, 7 rounds, 2,957 s on 8 threads
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     -
   * - ``slice-final-3``
     - tdi_slice
     - 60d6fe6
     - fill, GDS, extraction, views; SIGNOFF PASS (28 checks)
     - 0 (slack +21.4)
     - 0
     - +0.5 (FF, flow's report)
     - 0
     - 0
     - 6,153 cells, 53.9% (``make utilization``), die 119.124 x 190.620 um
   * - ``top-cts-4``
     - tdi_top
     - ad04bbf, against ``slice-final-2``'s views
     - clock tree and repair
     - -22.2
     - -39.4
     - +1.5 (SS), +7.6 (FF)
     - not routed
     - not routed
     - see ``top_final4.rst``
   * - ``top-route-4``
     - tdi_top
     - ad04bbf
     - global and detailed route, 7 rounds
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     -
   * - ``top-final-4``
     - tdi_top
     - ad04bbf, without the ECO stage (scratch)
     - fill, GDS; sign-off of slack, clocks, electrical, routing, LVS, IR
     - -52.9 (87 endpoints)
     - -1,722
     - -26.1 (shift, SS); func -12.0 (SS)
     - 0
     - 0 routing markers; DRC see ``top_final4.rst``
     - IR 0.90%
   * - ``slice-final-4``
     - tdi_slice
     - c5aa06a (``make signoff``)
     - GDS, sign-off
     - 0 (slack +29.4)
     - 0
     - +1.0
     - 0
     - 0; SIGNOFF PASS
     - die 22,707; util 53.8%
   * - ``top-final-6``
     - tdi_top
     - c5aa06a (``make signoff``)
     - GDS after the ECO, sign-off
     - -2.2 (1 endpoint)
     - -2.2
     - +7.2
     - 0
     - 0 markers; SIGNOFF FAIL (slack, clock slew at TT)
     - die 105,620; IR 1.21%
   * - ``top-final-7``
     - tdi_top
     - this ECO on ``top-final-6``'s route
     - GDS after the ECO, slack and clocks
     - 0 (slack +6.0)
     - 0
     - +6.9
     - 0
     - 0 markers
     - die 105,620
   * - ``top-final-8``
     - tdi_top
     - 0f4ba5d (``make signoff``, slice views with an input slew limit)
     - GDS after the ECO, sign-off
     - -18.4 (5 endpoints)
     - -48.9
     - +2.7
     - 0
     - 0 markers; SIGNOFF FAIL (slack, clock slew at TT, two slice input slews)
     - die 105,620; IR 1.21%
   * - ``top-final-9``
     - tdi_top
     - abe75ca, ECO of 2fa41b9 (``make signoff``; a mode register per slice, the reset synchronizer's place)
     - GDS after the ECO, sign-off
     - 0 (slack +2.8)
     - 0
     - -6.5 (one scan hop, FF)
     - 0
     - 0 markers; SIGNOFF FAIL (hold at FF, port skew 53.1 ps, record)
     - die 105,620; IR 1.21%
   * - ``top-final-10``
     - tdi_top
     - 16b4950 and d6f9ec6 (``make signoff`` kept the route of ``top-final-9``; port gates, far sinks beside the leaf, a second ECO round)
     - GDS after two ECO rounds, sign-off
     - 0 (slack +6.9)
     - 0
     - +11.5 (FF)
     - 0
     - 0 markers; SIGNOFF PASS; flat timing setup -2.0 ps (1 endpoint)
     - die 105,620; IR 1.21%
   * - ``top-final-11``
     - tdi_top
     - 2b7ef8b (``make signoff`` from a clean checkout; slice derate in the flow, two-round extraction routes)
     - GDS after two ECO rounds, sign-off
     - -0.015
     - -0.015
     - +12.9 (FF)
     - 0
     - 0 markers; SIGNOFF FAIL (setup -0.015 ps at SS, one input-port path); flat timing the same path
     - die 105,620; IR 1.21%
   * - ``top-final-12``
     - tdi_top
     - f37e579 (``make signoff`` from a clean checkout; one-round extraction routes, the Vt-swap stage)
     - GDS after two ECO rounds and the Vt swap, sign-off
     - 0 (slack +13.1)
     - 0
     - +5.9 (FF)
     - 0
     - 0 markers; SIGNOFF FAIL on record only in ``make signoff`` (runs/signoff.csv out of date); SIGNOFF PASS (30) on 07f09d2; release run fails on levels only; flat timing passes (setup +10.4 ps, hold +1.0 ps)
     - die 105,620; IR 1.21%
   * - ``slice-final-5``
     - tdi_slice
     - 17c54f5 (``make signoff`` from a clean checkout; the read gate's wake terms)
     - clock tree, stopped
     - not reached
     - not reached
     - hold repair stopped at -32.6 (RSZ-0060, 8,129 buffers)
     - not routed
     - not routed
     - not reached
   * - ``slice-final-6``
     - tdi_slice
     - 04b7a97 (``make signoff`` from a clean checkout), hold-swap stage of 9782aa8 on its route
     - GDS, sign-off
     - 0 (slack +18.1)
     - 0
     - +3.8 (FF; -0.04 before the hold-swap stage)
     - 0
     - 0; SIGNOFF PASS; release run fails on mutants only (25 of 30)
     - die 22,707; util 54.1%; IR 0.40%
   * - ``top-final-13``
     - tdi_top
     - 04b7a97 (``make signoff`` from a clean checkout), against the views of ``slice-final-6``
     - GDS after two ECO rounds and the Vt swap (1 swap), sign-off
     - 0 (slack +8.1)
     - 0
     - +12.3 (FF)
     - 0
     - 0 markers; SIGNOFF PASS (30); flat timing fails (setup -24.1 ps at SS, 10 endpoints from the descriptor rings into the slices' claim engines)
     - die 105,620; IR 1.21%
   * - ``slice-final-7``
     - tdi_slice
     - 13683ac (``make signoff`` from a clean checkout, without a stop)
     - GDS, views with derated setup and hold arcs, sign-off
     - 0 (slack +18.1)
     - 0
     - +3.8 (FF)
     - 0
     - 0; SIGNOFF PASS (29); the database of ``slice-final-6`` again
     - die 22,707; util 54.1%; IR 0.40%
   * - ``top-final-14``
     - tdi_top
     - 13683ac (``make signoff`` from a clean checkout, without a stop), against the views of ``slice-final-7``
     - GDS after two ECO rounds and the Vt swap (3 swaps kept, 3 taken back for hold), sign-off
     - -15.1 (func and mbist, 4 endpoints into ``desc_rsp_valid``)
     - -42.5
     - +5.4 (SS), +10.4 (FF)
     - 0
     - 0 markers; SIGNOFF FAIL (27 passed; slack, electrical: 2 slice inputs at 84.4 ps against the views' 80 ps slew limit, record); flat timing fails (setup -9.5 ps at SS, 2 endpoints)
     - die 105,620; IR 1.21%
   * - ``slice-final-8``
     - tdi_slice
     - bf97400 (``make signoff`` from a clean checkout started at ff122c6, without a stop); stage hashes of bf97400
     - GDS, views, sign-off
     - 0 (slack +18.1)
     - 0
     - +3.8 (FF)
     - 0
     - 0; SIGNOFF PASS (29); every recorded figure and the hold buffers as in ``slice-final-7``
     - die 22,707; util 54.1%; IR 0.40%
   * - ``top-final-15``
     - tdi_top
     - bf97400 (the same ``make signoff``), against the views of ``slice-final-8``
     - GDS after two ECO rounds and the Vt swap (3 swaps, none taken back), sign-off
     - 0 (slack +10.6, ``u_slice_2/cfg_req``)
     - 0
     - +13.2 (SS), +10.3 (FF)
     - 0
     - 0 markers; SIGNOFF FAIL in the run on record alone (the setup slack against ``top-final-14``), SIGNOFF PASS (30) after e92c945; flat timing passes (setup +13 ps at SS, hold +4 ps at FF)
     - die 105,620; IR 1.21%
   * - ``slice-final-9``
     - tdi_slice
     - b970eef (``make signoff`` from a clean checkout on another machine, stopped in the top's second ECO round)
     - GDS, views, sign-off
     - 0 (slack +18.1)
     - 0
     - +3.8 (FF)
     - 0
     - 0; SIGNOFF PASS (28; lock not applicable outside the project's folder); every recorded figure as in ``slice-final-8``
     - die 22,707; util 54.1%; IR 0.40%
   * - ``top-final-16``
     - tdi_top
     - ec20d0a (``make top-final signoff-top signoff-checks``) from the first ECO round's route of b970eef in the same build folder, against the views of ``slice-final-9``
     - GDS after the second ECO round with the slice-input slew guard (33 drivers resized) and the Vt swap (6 swaps), sign-off
     - -3.5 (func and mbist, 1 endpoint, ``u_regs.cfg_req[0]`` to ``u_slice_0/cfg_req``)
     - -3.5
     - +18.5 (SS), +3.9 (FF)
     - 0
     - 0 markers; SIGNOFF FAIL (28 passed; slack) in a second sign-off run with the slice's report and this run's record figures, the first having failed on slack, levels and record; worst slice input 71.0 ps against 80; flat timing passes (setup +7 ps at SS, hold +4 ps at FF)
     - die 105,620; IR 1.21%
   * - ``top-final-17``
     - tdi_top
     - bed2858 (``make top-final``) from the route of b970eef's ``make signoff`` (the build of ``top-final-16``), against the views of ``slice-final-9``
     - GDS after two ECO rounds with repeaters on long wires into slice inputs (6 in the first round, 3 in the second) and the Vt swap (3 swaps), sign-off
     - 0 (slack +6.0, ``u_regs.cfg_req[2]`` to ``u_slice_2/cfg_req``)
     - 0
     - +15.0 (SS), +4.6 (FF)
     - 0
     - 0 markers; SIGNOFF PASS (29; lock not applicable outside the project's folder); worst slice input 66.2 ps against 80; flat timing passes (setup +12 ps at SS, hold +4 ps at FF)
     - die 105,620; IR 1.21%
   * - ``slice-final-10``
     - tdi_slice
     - bed2858 (``make signoff`` from a clean checkout)
     - GDS, views, sign-off
     - 0 (slack +18.1)
     - 0
     - +3.8 (FF)
     - 0
     - 0; SIGNOFF PASS (28; lock not applicable outside the project's folder); netlist, LEF and Liberty views those of ``slice-final-9`` bit for bit
     - die 22,707; util 54.1%; IR 0.40%
   * - (top of the same ``make signoff``)
     - tdi_top
     - bed2858 (``make signoff`` from a clean checkout), against the views of ``slice-final-10``
     - placement (setup -7.8 ps, ideal clocks); the clock-tree stage stopped with RSZ-0060 (hold repair at its cap of 4,486 buffers, -27.6 ps left on a scan hop that started at -131.3 ps), twice
     - not reached
     - not reached
     - not reached
     - not reached
     - no GDS; no sign-off of the top
     - die 105,620

Records: ``slice_place.rst`` (the first synthesis, BRANCHES and the two slice placements),
``slice_route.rst`` (the slice's clock tree, routing, final database and sign-off),
``top_place.rst`` (the top's floorplan and placements) and ``top_route.rst`` (the top's clock tree,
routing, ECO and final stages, developed against stand-in views and then run against the routed
slice's), ``slice_closure.rst`` (the slice's registered reset, outline, bank gap, routing time and
hold buffers), ``top_pins.rst`` (the top's pin placement), ``top_power.rst`` (the top's taps, grid,
bumps and an SRAM pin short), ``top_eco.rst`` (the top's tree balance, hold repair and ECO route)
``ci.rst`` (the CI command's timing) ``make_signoff.rst`` (the release run of both levels from a clean checkout) ``top_final7.rst`` (far clock sinks and setup margin in the top's ECO) ``flat_timing_slew.rst`` (the slice views' input slew and the flat check's port reference, ``top-final-8``) ``top_final9.rst`` (a mode register per slice, the ECO's slice-input drivers and far sinks, the reset synchronizer's place, ``top-final-9``) ``top_final10.rst`` (port gates, far sinks beside the leaf and a second ECO round, ``top-final-10``) ``top_final11.rst`` (the slice derate in the flow, two-round extraction routes, checks beside sign-off, and ``make signoff`` from a clean checkout of 2b7ef8b, ``top-final-11``) ``top_final12.rst`` (the Vt-swap stage, one-round extraction routes, and ``make signoff`` from a clean checkout, ``top-final-12``, release 1.0) ``top_final13.rst`` (the read gate's missed pop grant, the slice's hold-buffer cap and hold-swap stage, ``slice-final-6`` and ``top-final-13``) ``flat_timing_derate.rst`` (the views' setup and hold arcs without the derates, ``slice-final-7`` and ``top-final-14``), ``top_final15.rst`` (reads cut by a core reset, short resets, ``slice-final-8`` and ``top-final-15``) ``top_final16.rst`` (the slice inputs' slew guard in the top's ECO, ``slice-final-9`` and ``top-final-16``) and ``top_final17.rst`` (repeaters on long wires into slice inputs, ``top-final-17``, and the clean ``make signoff`` of bed2858 that stopped in the top's clock-tree stage). Pictures: ``tdi_slice_place.png``,
``tdi_slice_final.png``, ``tdi_top_place.png`` and ``tdi_top_final.png`` (``slice-final-8`` and ``top-final-15``, but ``tdi_top_final.png`` from ``top-final-17``; cell
and block outlines, so the slices show as four blocks around the spine), made with
``klayout -zz`` from the databases.

Other runs that decided something:

- ``signoff run --only design,bench`` on both levels: all twelve bench runs pass; 32.0 values per
  cycle in and out, March C- in 2,580 cycles, readout latency 23 cycles end to end (896036e).
- ``signoff run --only mutants``: tdi_top caught 24 of 30 (control 14 of 20) before the bench's
  added stimulus and 27 of 30 (16 of 20) after it; tdi_slice caught 25 of 30 (control 15 of 20),
  one short of the bar, with the survivors listed in ``signoff/pending`` (896036e).
- ``make model``: both Murphi models pass and every planted fault fails (c1288f8).
- ``signoff run --early`` on the placed slice: lock, taps, sdc, constrained and exceptions pass
  (SIGNOFF PARTIAL, f706bbf).
- ``signoff run --only coverage`` on both levels: tdi_slice lines 100%, branches 99.6% before the
  slice bench and 100% after it; tdi_top lines 100%, branches 99.8% with one exclusion (3305e37).
- ``signoff run --only mutants`` with the slice bench: tdi_slice 26 of 30 (control 18 of 20),
  after the bench began to check that the beat fields hold between beats and are 0 after a reset
  (3305e37). A first version of that check, made during reset, failed on the RTL as Yosys reads
  it and was moved to the cycle after the reset.
- ``signoff run`` on ``slice-final-1`` (e20be84): SIGNOFF FAIL, 24 checks pass; gatesim, routing,
  clocks and record fail. Gatesim failed from the all-ones and random starts because the arbiter's
  credit assertion fired at the first edge, before the reset synchronizers had cleared, and the
  stuck-bit runs injected no fault on the flattened netlist; both were bench faults, fixed in
  41fe724. The routing markers and the port skew stand in ``signoff/pending``.
- ``signoff run --record`` on ``slice-final-1`` again (41fe724): SIGNOFF FAIL, 24 checks pass,
  routing and clocks open. Gatesim now passed from the random starts but still failed from all
  ones, at the first clock edge: the arbiter's registered reset read high there before the reset
  had reached its credit counters. The assertions now also wait on the synchronizer's output,
  which falls with the pin (4c96400), and ``signoff run --only gatesim`` then passed 24 of 24.
  This run wrote ``runs/signoff.csv``.
- ``signoff run --record`` on ``slice-final-1`` with the frozen RTL (677c9d9, RTL of
  4c96400): SIGNOFF OPEN, 25 checks pass, routing and clocks open on their pending rows (the six
  M4 spacing markers and the 65.5 ps port skew). Gatesim passed 24 of 24 in the whole run; the
  figures written to ``runs/signoff.csv`` were the same as the run before.
- ``signoff run --record`` on ``top-final-3`` (420e2da): SIGNOFF FAIL, 20 checks pass; slack,
  electrical, clocks, routing, DRC, LVS and IR drop fail (``top_route.rst``), gatesim failed on a
  bench fault, and levels is open on the slice's rows. After the bench fix (18adb92)
  ``signoff run --only gatesim`` on the same database passed 24 of 24.
- The project's own checks on ``top-final-3`` with ``slice-final-1`` (``make checks-scan
  checks-timing``, 420e2da): scan-chains, scan-shift, bist-mux, xprop, vt-share and idle-power
  (2.37%) pass; flat timing (-88 ps setup at SS, -39 ps hold at FF) and the slice's utilization
  (56.3%) fail.
- The project's own checks on ``slice-final-1``: utilization 56.3% (fails the 52% target), SLVT
  9.9%, 8 chains of 861 or 862 flushed, one BIST mux on each of 592 SRAM pins, no unknown control
  output in the slice's final netlist. Their top-level parts need the routed top.
