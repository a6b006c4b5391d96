===========================================================================
top-final-11: make signoff from a clean checkout of 2b7ef8b (slice-final-4)
===========================================================================

Changes before the run
======================

- 07b7471: in the flow mode only, the top's SDC takes the slices' late cell arcs 3% longer than the
  cells' 5% (1.08 in place of 1.05, about 17 ps on a clock to output of 570 ps). Flat timing of
  ``top-final-10`` put the slice outputs' arrival at the top's first loads a median 7.9 ps later
  than the slice views did at SS (3,197 loads; 7.4 to 8.3 ps on ``desc_carrier``, the only outputs
  within 60 ps of their limit), and the slower edge made the gate behind 4.2 ps slower. Sign-off
  and flat timing read the views as written. On ``top-final-10``'s final database the flow mode
  read the failing flat path at -10.1 ps and sign-off's func mode at +6.9 ps.
- 92db0af: the route of ``route.odb`` and the first ECO round's route, which only feed the next
  round's extraction, stop after the router's rounds 0 and 1 (``-droute_end_iter 1`` runs two
  rounds). The final route keeps eight. Each top stamp holds the stage's settings.
- 2b7ef8b: the project's checks read the flows' own final files (``flow/checks_inputs.mk``) and
  run beside the top's sign-off run.
- 12ad1e0 (after the run, a comment only) corrects top.mk's note on the router's rounds.

The run
=======

``make signoff`` on a clean clone of 2b7ef8b with an empty build folder: 19,721 s (5 h 29 min),
status 2. The machine was shared with a CI run (20 min, 7 jobs) and a trial route of the top
(about an hour, 6 threads) during the slice's stages, and with the slice's release run (5 threads)
during the top's route, so the slice's stages took longer than in the release run of c5aa06a
(placement 690 s against 425, detailed route 2,769 s against 2,361).

.. list-table:: Time by step (s)
   :header-rows: 1

   * - step
     - this run
     - release run of c5aa06a
   * - slice: synthesis to views
     - 5,563
     - 4,514
   * - top: synthesis, floorplan, placement, clock tree
     - 90, 147, 481, 463
     - 92, 163, 481, 629
   * - top: route (two router rounds)
     - 2,828
     - 3,375
   * - top: ECO first round (two router rounds)
     - 2,479
     - 2,996 (one round, whole route)
   * - top: ECO second round (eight router rounds)
     - 3,781
     - not in that flow
   * - top: final
     - 479
     - 444
   * - top sign-off, with the project's checks beside it
     - about 3,050
     - 3,248, then about 1,900 for the checks

The two-round routes took 39 and 35 minutes; the router's round 0 alone took 17 minutes on the
route of ``top-final-10``, so ``TOP_EXTRACT_ROUTE_ITERATIONS = 0`` would save about 40 minutes
more. It was not tried.

The slice
=========

Every slice stage ran and gave the netlist of ``slice-final-4`` bit for bit (same md5 of
``final.v``, same area report). Sign-off: ``SIGNOFF PASS tdi_slice: 28 passed; not applicable:
lock, ...`` (the clone's folder had no lock beside it). The slice's release run, from a second
clone of 2b7ef8b on the same build folder, passed the lock check (2 of 2) and ended ``SIGNOFF FAIL
tdi_slice (not signed off): 28 passed; failed: mutants`` (25 of 30 by the top-level bench alone,
as before).

The top
=======

.. list-table:: ECO rounds (flow constraints with the slice derate, ps)
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - first round, start (two-round route, extracted)
     - -43.2
     - +9.2
     - -9.2
   * - first round, end (its own view; 71 later clocks, 360 hold buffers, 26 buffers)
     - +13.7
     - +15.5
     - +15.0
   * - second round, start (first round routed in two rounds, extracted)
     - -27.6
     - -2.3
     - -16.4
   * - second round, end (its own view; 50 hold buffers, 8 resized)
     - +11.4
     - +15.3
     - +15.0

The final route ended at 0 markers (7,235, 769, 512, 25, 6, 6, 0). The port registers sat from
-6.3 to +49.2 ps of their mean at the first round's start, and no clock gate was moved: the
late ones (``g_ingress[*].u_station`` valid and ready flags, +42 to +47 ps) hang on an ungated
branch (``clknet_3_6_0_clk_regs``), which the port-gate step does not handle.

``signoff run signoff/tdi_top.toml`` (in ``make signoff``)::

    FAIL  slack        61 of 63 items passed, 155 s
            fail setup/func/SS: -1.5e-05 ns (at least 0), ldpc1_ready to u_arbiter.credit_q[6]$_SDFF_PN0_/D; 1 of 7175 endpoints miss, by 1.5e-05 ns in all
            fail setup/mbist/SS: -1.5e-05 ns (at least 0), ldpc1_ready to u_arbiter.credit_q[6]$_SDFF_PN0_/D; 1 of 7175 endpoints miss, by 1.5e-05 ns in all
    SIGNOFF FAIL tdi_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

Every other check passed: clocks, electrical, routing, DRC, LVS, IR, crossings, bench, gatesim,
mutants, coverage and levels among them. The miss is 0.015 ps on an input-port path: ``ldpc1_ready``
(500 ps of external delay against the mean arrival) through five buffers and gates to the credit
register, whose clock comes 39 ps before the mean. The port net is kept as routed in the ECO, and
the second round sizes only.

.. list-table:: tdi_top, top-final-10 and top-final-11 (sign-off)
   :header-rows: 1

   * - figure
     - top-final-10
     - top-final-11
   * - setup SS / TT / FF, func and mbist (ps)
     - +6.9 / +126.2 / +183.5
     - -0.015 / +93.1 / +143.3
   * - hold SS / TT / FF, func and mbist (ps)
     - +32.2 / +23.1 / +11.5
     - +15.8 / +15.8 / +12.9
   * - shift setup / hold, worst corner (ps)
     - +73.3 / +7.9
     - +78.8 / +4.8 (TT)
   * - port skew, clock skew, clock-pin slew at TT (ps)
     - 38.0, 120.7, 43.0
     - 43.4, 120.5, 41.7
   * - clock latency (ps)
     - 591.9
     - 639.7
   * - IR drop
     - 1.21%
     - 1.21%
   * - placed cells, cell area
     - 22,457, 2,907.6 um2
     - 22,523, 2,917 um2
   * - mutants, coverage
     - 28 of 30, 100% and 99.77%
     - 28 of 30 (control 16 of 20), 100% and 99.77%

Flat timing and the project's checks
====================================

::

    mode   corner    setup     hold  cross setup  cross hold       insertion    skew unannotated   time
    func   SS       -0.001    0.015        0.019       0.073   0.525-0.781     0.185           0   474s
    func   FF        0.142    0.001        0.423       0.013   0.326-0.480     0.112           0   507s
    shift  SS        0.079    0.006        0.437       0.026   0.525-0.781     0.185           0   498s
    shift  FF        0.224    0.001        0.670       0.007   0.326-0.480     0.112           0   492s

(mbist as func). The paths across the slices' edge now have +19 ps of setup at SS (-2.0 ps in
``top-final-10``): the derate closed the slice-output miss. Flat timing fails only on the top's
own ``ldpc1_ready`` path above (-0.001 ns as the check rounds it). Scan-chains, scan-shift, bist-mux, xprop, utilization (53.76%),
vt-share (SLVT top 4.91% of 22,489 cells, die 8.50%), idle-power (2.2693 mW over 90.8224 mW,
2.50%) and every self-test passed.

Open
====

- Setup misses by 0.015 ps at SS in func and mbist on ``ldpc1_ready`` into
  ``u_arbiter.credit_q[6]`` at the top's sign-off, and flat timing fails on the same path. A Vt swap of the
  capturing register or a gate on the path, on the routed database as a scripted stage, is the
  next fix; it was not made.
- The port-gate step leaves ungated late port registers alone (+49.2 ps at the first round's
  start, 43.4 ps at sign-off).
- The top's release run was not made in this session.
