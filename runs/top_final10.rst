=======================================================================
top-final-10: port gates, far sinks beside the leaf, a second ECO round
=======================================================================

``top-final-9`` failed the top's sign-off on hold at FF (-6.5 ps, one scan hop) and on port skew
(53.1 ps against 50), and flat timing missed setup by 3.0 ps. This record gives the causes found
on that run's databases, the fixes (16b4950) and the run that followed (``top-final-10``).

Causes
======

- **Port skew.** The clock arrival of every port register was taken at SS on the extracted route
  database and on the final one. Before the ECO the registers already spread from -53.3 to
  +49.7 ps around their own mean: the 111 registers behind egress port 1's head gate
  (``g_egress[1].u_egress.u_gate_head``, whose clock pin sat at 446 ps) were early, and port 3's
  first ingress stage (63 registers behind its own gate) was late. The ECO's far-sink buffers then
  hung seven flops of port 2's first ingress stage one stage below their leaf, and those came
  35 ps later than in the route (611.2 to 648.4 ps), past the limit.
- **Hold after the ECO's route.** Hold slack at FF of every register input was compared between
  the ECO's own view (``eco_placed.odb`` on the route's SPEF) and the final database. Half moved
  by less than 0.1 ps and 98% by less than 12 ps, but the inputs behind the ECO's new clock
  buffers lost up to 41 ps (``u_mbist.slice_addr[2]/D`` 73.1 to 31.7 ps), and the failing scan hop
  went from +21.4 to -6.5 ps. The ECO times the nets that it makes or splits without their new
  wires (EST-0027), so its hold repair aimed at the wrong figures on exactly the changed paths.
  The clock arrivals of unchanged branches moved by 3 ps at most.
- **Flat setup.** ``u_mbist.slice_valid`` sat behind a far-sink BUFx12 hung on its leaf (58.7 ps
  later than its neighbours) and launched into ``u_slice_3``'s root clock gate.

Fixes
=====

- The ECO moves each clock gate whose port registers leave a window of 40 ps around the mean
  register arrival at SS. An early gate gets a BUFx4 ahead of its clock pin and a late one takes
  its clock from the net ahead of the buffer that drives it. The later-clock step leaves port
  registers inside the window. On ``top-final-9``'s route database::

      [INFO FLW-0968] ECO before the port gates: 599 port registers, mean clock arrival 590.9 ps at SS, from -48.8 to +53.3 ps of it
      [INFO FLW-0969] ECO: clock gate g_ingress\[3\].u_station.g_stage\[0\].u_gate.u_icg (63 port registers, +51.8 to +53.3 ps) clocked 36.2 ps earlier, ahead of delaybuf_12_clk
      [INFO FLW-0969] ECO: clock gate g_egress\[1\].u_egress.u_gate_head.u_icg (111 port registers, -48.8 to -44.2 ps) clocked later
      [INFO FLW-0968] ECO after the later clocks: 599 port registers, mean clock arrival 591.2 ps at SS, from -35.7 to +35.5 ps of it

- A far-sink buffer now takes the input net of its leaf's buffer, so its flops sit at the depth
  of their neighbours (the MBIST flops are fed from ``clknet_1_1_0_u_mbist.bist_clk``).
- A second ECO round, ``flow/top/eco_hold.tcl``, extracts the routed ECO, repairs setup and hold
  there and routes the top again. On ``top-final-9``'s ECO database it gave::

      [INFO FLW-0970] ECO hold start, fast corner: worst setup slack 181.6 ps, worst hold slack -6.5 ps, hold violations 1
      [INFO RSZ-0032] Inserted 58 hold buffers.
      [INFO FLW-0970] ECO hold after repair, slow corner: worst setup slack 10.1 ps, worst hold slack 19.0 ps, hold violations 0
      [INFO FLW-0970] ECO hold after repair, fast corner: worst setup slack 181.6 ps, worst hold slack 15.0 ps, hold violations 0

Tried and left out
==================

- A detailed route of the changed nets alone, on the routed database of ``top-final-9`` with 25
  hold buffers (50 nets without wires, every other net routed). With the other nets' guides the
  router counted 315,471 violations at 40% of its first round, and with their guides cleared
  315,455 at 20%, as in eco-6 (``runs/top_eco.rst``). Both were stopped, and the second round
  routes the whole top from its guides, as the first does.
- A BUFx2 ahead of every register input with less than 30 ps of hold and more than 80 ps of
  setup, before the first route. It took 3,420 buffers in two rounds and left the fast corner's
  worst hold at +4.6 ps in the ECO's own view, so it was dropped.
- A second round with rebuffering in its setup repair, on this run's first routed ECO. It stopped
  the run (``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer6616/Y'``),
  and the round now sizes only. ``eco_routed.odb`` became a target of its own with that change,
  and its stamp was written for the unchanged ``eco.tcl`` and ``eco_route.tcl``, so that the
  restarted ``make signoff`` kept the first round's route.

The run
=======

``make signoff`` started on 16b4950 in the build folder of ``top-final-9``, whose stages up to
the route were unchanged and kept. The first ECO round took 101 min (its detailed route 95 min,
beside the slice's sign-off and a trial run), and the second round stopped on RSZ-0074. The
restarted ``make signoff`` on d6f9ec6, which makes the second round size only, kept the slice,
the top's stages up to the route and the first round, ran the second round (62 min, route
included) and the final stage (538 s), and then both sign-off runs and the project's checks.
The pending rows of hold and port skew were removed (002f1fc) while the top was in its second
route, before its sign-off read them.

.. list-table:: The ECO rounds (flow constraints, worst slack, ps)
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - first round, start (route of ``top-final-9``)
     - -36.0
     - -13.7
     - -13.5
   * - first round, end (its own view)
     - +11.1
     - +17.2
     - +11.2
   * - second round, start (first round routed and extracted)
     - -1.2
     - +5.2
     - +0.6
   * - second round, end (its own view; 51 hold buffers, 6 cells resized, 109 nets)
     - +7.7
     - +16.2
     - +15.0
   * - sign-off, func
     - +6.9
     - +32.2
     - +11.5

The first round's route moved the fast corner's hold by 10.6 ps here against 17.7 ps (and up to
41 ps on single inputs) in ``top-final-9``, and the second round's route moved it by 3.5 ps.
The port registers of the first routed round sat from -42.2 to +32.5 ps around their own mean at
SS (an extraction of ``eco_routed.odb``).

Sign-off
========

``signoff run signoff/tdi_top.toml`` (``top-final-10``)::

    PASS  slack        63 of 63 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: tdi_top before and after (sign-off, ps)
   :header-rows: 1

   * - figure
     - top-final-9
     - top-final-10
   * - setup SS / TT / FF (func, mbist)
     - +2.8 / +124.8 / +181.3
     - +6.9 / +126.2 / +183.5
   * - hold SS / TT / FF (func, mbist)
     - +14.0 / +7.7 / -6.5
     - +32.2 / +23.1 / +11.5
   * - setup and hold, shift (worst corner)
     - +72.1 / -6.5
     - +73.3 / +7.9 (TT)
   * - port skew (SS)
     - 53.1, 49 of 515 over
     - 38.0, none over
   * - clock skew, clock pin slew (TT)
     - 122.4, 50.8
     - 120.7, 43.0
   * - mean register insertion (SS)
     - 595.4
     - 591.9
   * - placed cells, cell area
     - 22,374, 2,899.7 um2
     - 22,457, 2,907.6 um2

IR drop 1.21%, DRC 0 judged markers, LVS pass, router markers 0, mutants 28 of 30 (control 16 of
20), coverage 100% lines and 99.77% branches. The slice's sign-off ran twice in this session on
the unchanged ``slice-final-4`` and passed both times (SIGNOFF PASS, 29 checks).

Flat timing (``make flat-timing``, both levels extracted)::

    mode   corner    setup     hold  cross setup  cross hold
    func   SS       -0.002    0.027       -0.002       0.115
    func   FF        0.183    0.001        0.421       0.025
    shift  SS        0.073    0.011        0.446       0.020
    shift  FF        0.224    0.001        0.664       0.012

(mbist as func). One endpoint misses setup by 2.0 ps: ``u_slice_0``'s ``desc_carrier[1]``,
through ``place6073`` (a BUFx5 with 55 loads), into ``u_sof_drops.count[102]``. The top's
sign-off reads the same path at +6.9 ps on the slice's view. In flat timing the slice output
comes 4.7 ps later (855.8 against 851.1 ps) and the BUFx5 takes 4.2 ps longer. The hold misses
of ``top-final-9`` are gone, and the worst hold is +1.0 ps at FF.

Project checks: scan-chains, scan-shift (36 of 36 chains flushed), bist-mux, xprop, utilization
(53.76%), vt-share (SLVT top 4.97% of 22,423 cells, die 8.51% of 201,923) and idle-power
(2.431 mW over 90.81 mW, 2.68%, TT) pass.

The restarted ``make signoff`` took 9,318 s (2 h 35 min) and ended with ``signoff-checks`` failed,
on flat timing alone. Every project check but flat timing and every selftest passed.

``signoff run signoff/tdi_top.toml --release`` on the same databases (8 threads)::

    SIGNOFF PASS tdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not done
=================

- This was not a ``make signoff`` from a clean checkout: the slice, the top's stages up to the
  route and the first ECO round were kept from the build folder, as stated above.
- The slice's release run was not repeated. Its mutant bar, counted with the top-level bench
  alone, stays at 25 of 30 against 26 (see the specification's verification results).
- The flat setup miss had no further round. The second ECO round stopped at +7.7 ps of setup in
  its own view, short of its 10 ps margin, on paths from slice outputs. A margin for slice-output
  paths that covers the view's 9 ps is the next fix.

Views
=====

``make views check-views`` on the final databases of ``slice-final-4`` and ``top-final-10``
wrote both levels' views into build/views and checked them::

    check-views: PASS tdi_slice, 392 port bits (173 in, 219 out) in 18 buses and 26 single ports; supplies VDD, VSS; LEF, 3 Liberty views and the netlist
    check-views: PASS tdi_top, 658 port bits (358 in, 300 out) in 19 buses and 23 single ports; supplies VDD, VSS; LEF, 3 Liberty views and the netlist
