============================================================================
top-final-12: make signoff from a clean checkout, with the Vt-swap stage
============================================================================

Changes before the run
======================

- aa98336, 1d7cb73, cc026d4: a last top stage on the routed database, ``eco_vt``
  (``flow/top/eco_vt.tcl``). It extracts the routed top with sign-off's via resistances, times it
  in func and then in mbist with the committed SDC, and for each endpoint under 5 ps of setup at
  SS swaps the cells of its worst path to the next faster Vt flavor (RVT to LVT, LVT to SLVT),
  gates and buffers first and the path's registers from the third pass. In the kit's LEFs the
  three flavors of a cell differ only in their Vt layers, so no wire changes. A swap is taken
  back where the hold slack at the cell's outputs would fall under 10 ps. The cause it answers:
  on ``top-final-11`` the ECO's second round ended at +11.4 ps of setup in its own view, and the
  final route after it left -0.015 ps at sign-off on ``ldpc1_ready`` into
  ``u_arbiter.credit_q[6]``.
- aa98336: the routes that only feed an extraction (``route.odb`` and the first ECO round's) stop
  after the router's round 0 (``TOP_EXTRACT_ROUTE_ITERATIONS = 0``).
- Tests of the stage before it ran in this flow: on the slice's netlist at a 560 ps clock (no
  parasitics) it took SS from -36.65 to +9.88 ps with 442 cells swapped; a path object read after
  a pin's hold slack crashed OpenSTA and ``worst_slack`` kept a stale -493 ps after the swaps, so
  the stage reads each path's cells as names first and reports the worst path's slack. On this
  run's own ``route.odb`` (before the ECO) it took func at SS from -32.57 to +6.65 ps with 39
  cells, and the mbist pass on its output read the same +6.65 ps.

The run started on a clean clone of 0b69cf4 with an empty build folder, and the clone was
advanced by ``git pull`` while it ran: to aa98336 during the slice's synthesis, to 1d7cb73 as
its routing began, and to cc026d4 during the top's first ECO round. ``make signoff`` starts the top's
stages in a sub-make after the slice's views are written, and that sub-make read the top flow's
Makefiles of 1d7cb73, which are those of cc026d4. cc026d4 changed only ``eco_vt.tcl``, which the
``eco_vt`` stage read when it ran. No input of the slice's stages differs between 0b69cf4 and
cc026d4, and the top's stages ran on the files of cc026d4.

The run
=======

``make signoff`` started at 21:47 UTC on an idle machine. The slice's stages took 6,651 s and the
top's stages to the final database 8,533 s; the top's first final database was written at 01:58,
4 h 11 min after the start, and its sign-off run began then, beside the project's checks and
with the top's release run from 02:03.

.. list-table:: Time by step (s)
   :header-rows: 1

   * - step
     - this run
     - top-final-11 (shared machine)
   * - slice: synthesis, floorplan, placement, clock tree
     - 148, 116, 626, 675
     - 5,563 for all slice steps
   * - slice: global route, detailed route, final, views
     - 783, 3,439, 576, 288
     -
   * - top: synthesis, floorplan, placement, clock tree
     - 146, 210, 826, 691
     - 90, 147, 481, 463
   * - top: route (round 0 only)
     - 1,556
     - 2,828 (two rounds)
   * - top: ECO first round (round 0 only)
     - 949
     - 2,479 (two rounds)
   * - top: ECO second round (eight router rounds)
     - 3,628
     - 3,781
   * - top: Vt swap, final
     - 144, 383 (first pass); 169, 400 (second pass)
     - not in that flow; 479

The slice's detailed route took 3,439 s against 2,769 s in ``top-final-11`` and 2,361 s in the
release run of c5aa06a, with the same result; the top's placement and tree ran beside the slice's
sign-off and release runs. The one-round extraction routes saved 2,802 s against
``top-final-11``.

The slice
=========

Every slice stage ran and gave the netlist of ``slice-final-4`` again: the sign-off figures are
those of ``slice-final-4`` to the last digit (setup +29.419 ps at SS, hold +0.971 ps at FF, port
skew 32.307 ps, IR drop 0.278%, 44,876 cells), and ``make slice-hold-report`` counted the same
7,820 hold buffers (1,150 on SRAM inputs, 3,278 on scan paths, 3,392 on functional paths).
Sign-off: ``SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``, the lock check among the passes. The release run (``signoff run --release``, 4 jobs,
beside the top's flow) ended ``SIGNOFF FAIL tdi_slice (not signed off): 28 passed; failed:
mutants``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The top's flow
==============

.. list-table:: ECO rounds (flow constraints with the slice derate, ps)
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - first round, start (route of round 0, extracted)
     - -49.5
     - -13.2
     - -6.6
   * - first round, end (its own view; 28 later clocks, 1 port gate, 179 hold buffers)
     - +8.0
     - +16.7
     - +15.0
   * - second round, start (first round routed in round 0, extracted)
     - +3.3
     - -5.9
     - -2.6
   * - second round, end (its own view; 4 Vt swaps by the resizer, 38 hold buffers)
     - +6.2
     - +24.6
     - +15.0

The port registers stood from -23.9 to +43.2 ps of their mean at the first round's start; the
port-gate step clocked ``g_ingress[1].u_station.g_stage[0].u_gate.u_icg`` (63 port registers)
26.8 ps earlier, which left them from -23.3 to +32.9 ps. The final route's markers by round:
7,353, 942, 637, 40, 2, 2, 0, with 270,610 um of wire.

The Vt-swap stage read the routed top at +11.28 ps of setup at SS in func and in mbist, over its
5 ps margin, and swapped no cell. Its first pass wrote the database after its own extraction,
and sign-off of that final database failed on routing and LVS::

    FAIL  routing      5 of 14 items passed, 914 s
            fail rules/Min_Area/M2: 14585 in .../routing/violations.txt: _00000_ at 139.185 139.131 um, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  lvs          6 of 7 items passed, 935 s
            fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 134.775 um, ...

(Corner_Spacing on M2 to M5 and Min_Area on M3 to M6 failed with it; slack passed, 63 of 63.)
That sign-off run and the release run beside it were stopped. f37e579 splits the stage: the
timing session lists the swaps, and ``eco_vt_apply.tcl`` makes them on the routed database as
read. On this run's ``route.odb`` the two scripts listed and applied 39 swaps, and the analysis
of the result read the same +6.65 ps. ``make top-final`` then ran the Vt swap (no swap again)
and the final stage on the same build folder (577 s), and ``signoff-top`` with
``signoff-checks`` beside it ran as ``make signoff`` runs them. The slice's sign-off of the first
pass stands, since no input of it changed.

Sign-off
========

``signoff run signoff/tdi_top.toml`` in ``make signoff`` (second pass, 3,609 s with the project's
checks and the top's release run beside it)::

    FAIL  record       22 of 23 items passed, 0 s
            fail wire_length_um: 2.7004e+05, recorded as 2.6419e+05 (within 5.28e+03)
    SIGNOFF FAIL tdi_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, slack, clocks, electrical, routing, DRC, LVS, IR, mutants and coverage
among them. runs/signoff.csv still held the figures of ``top-final-9``; 07f09d2 writes this run's
figures of both levels into it with ``scripts/record_figures.py``, and the top's sign-off and
release runs were started again on that commit, 7 jobs each, side by side::

    SIGNOFF PASS tdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults      (3,395 s)

    FAIL  levels       0 of 1 items passed, 0 s
            fail tdi_slice: .../signoff-release/tdi_slice/report.json says FAIL
    SIGNOFF FAIL tdi_top (not signed off): 29 passed; failed: levels; ...                   (3,528 s)

The top is signed off. Its release run fails only on levels, which reads the slice's release
report, and that fails on the slice's mutant bar.

.. list-table:: tdi_top, top-final-11 and top-final-12 (sign-off)
   :header-rows: 1

   * - figure
     - top-final-11
     - top-final-12
   * - setup SS / TT / FF, func and mbist (ps)
     - -0.015 / +93.1 / +143.3
     - +13.1 / +107.8 / +156.4
   * - hold SS / TT / FF, func and mbist (ps)
     - +15.8 / +15.8 / +12.9
     - +11.2 / +6.6 / +5.9
   * - shift setup SS / hold FF (ps)
     - +78.8 / +10.0
     - +111.9 / +5.9
   * - port skew, clock skew, clock-pin slew at TT (ps)
     - 43.4, 120.5, 41.7
     - 46.2, 117.5, 46.4
   * - clock latency as sign-off reports it (ps)
     - 639.7
     - 663.3 (mean ``clk`` arrival at the top's registers 583.5)
   * - IR drop
     - 1.21%
     - 1.21% (VSS; VDD 1.05%)
   * - placed cells, cell area
     - 22,523, 2,917 um2
     - 22,524, 2,907.1 um2
   * - wire, router markers, DRC, LVS
     - 0 markers, DRC 0, LVS pass
     - 270,036 um, 0 markers, DRC 0, LVS pass
   * - mutants, coverage
     - 28 of 30 (control 16 of 20), 100% and 99.77%
     - 28 of 30 (control 16 of 20), 100% and 99.77%

The worst setup path is the one that missed in ``top-final-11``, ``ldpc1_ready`` into
``u_arbiter.credit_q[6]``, now at +13.1 ps; the worst hold path runs from ``in0_tag[13]`` into
the ingress stage register (+5.9 ps at FF). The port registers sit within 46.2 ps of their mean at
SS (515 registers, limit 50).

Flat timing and the project's checks
====================================

``make signoff-checks`` beside the top's sign-off (``make flat-timing``, both levels extracted)::

    FLAT func SS setup 0.0104 hold 0.0087 cross_setup 0.0134 cross_hold 0.0840 unannotated 0 insertion 0.5152 0.7567 skew 0.1738
    FLAT func FF setup 0.1577 hold 0.0010 cross_setup 0.4007 cross_hold 0.0347 unannotated 0 insertion 0.3087 0.4570 skew 0.1090
    FLAT shift SS setup 0.1119 hold 0.0087 cross_setup 0.4663 cross_hold 0.0095 unannotated 0 insertion 0.5152 0.7567 skew 0.1738
    FLAT shift FF setup 0.2585 hold 0.0010 cross_setup 0.6890 cross_hold 0.0042 unannotated 0 insertion 0.3087 0.4570 skew 0.1090
    flat-timing: PASS worst setup 0.010 ns (func SS), worst hold 0.001 ns (func FF), 0 unannotated loaded nets, 6 sessions in 1137 s

(mbist as func.) Scan-chains (top 794 or 795, 3,179 scan flops), scan-shift (36 of 36 chains,
30,739 flops), bist-mux, xprop, utilization (53.76%), vt-share (SLVT top 5.00% of 22,490, die
8.51% of 201,990), idle-power (2.3331 mW over 90.7360 mW, 2.57%) and every self-test passed.
``make views`` wrote both levels' views from these databases (280 s) and ``check-views`` passed on
both. ``make top-picture`` drew ``tdi_top_final.png`` from this final database.

Open
====

- The slice's release run fails on its mutant bar (25 of 30 by the top-level bench alone).
- The top's hold margin at FF is +5.9 ps in its own sign-off and +1.0 ps in the flat timing.
- The Vt-swap stage made no swap in this run; its swap list and the apply script were exercised
  on this run's ``route.odb`` only (39 swaps).
- The slice's hold buffers are still mostly not on SRAM inputs (1,150 of 7,820).
