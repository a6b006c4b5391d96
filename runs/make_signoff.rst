=====================================
Release run: make signoff on c5aa06a
=====================================

One ``make signoff`` ran on a clean checkout of c5aa06a, on a machine whose build folders were
empty, so every stage of both levels ran from the committed files. It built the slice
(``slice-final-4``) and the top (``top-final-6``) to GDS, ran ``signoff`` on both and then the
project's own checks. The run ``top-final-5`` of the same commit had been cut off during its ECO
stage when the earlier machine was replaced, and none of its databases survive.

The whole run took 18,837 s (5 h 14 min), with a peak of 17.3 GB in the slice's detailed route.
A CI run and two further sign-off runs of the slice shared the machine for parts of it. Its
status was 2, because the top's sign-off and the flat timing failed. The flat timing's failure
stopped ``checks-timing`` before utilization, SLVT share and idle power, which were then run by
hand on the same databases; ``signoff-checks`` now runs each check as a step of its own.

.. list-table:: Time by step
   :header-rows: 1

   * - step
     - time (s)
   * - slice: synthesis, floorplan, placement, clock tree
     - 113, 92, 425, 430
   * - slice: global route, detailed route, final, views
     - 525, 2,361, 366, 202
   * - top: synthesis, floorplan, placement, clock tree
     - 92, 163, 481, 629
   * - top: route, ECO (with the whole reroute), final
     - 3,375, 2,996, 444
   * - slice sign-off (``-j 5``, beside the top's flow)
     - about 1,900
   * - top sign-off (``-j 8``)
     - 3,248
   * - project checks and their self-tests
     - about 1,900

The slice
=========

No input of the slice changed since ``slice-final-3``, and the thread counts were the same, but
the databases are not the same: the stage reports differ from the clock tree on (setup +1.3 ps
at SS here, +5.5 ps there), and the detailed route took other rounds::

    [INFO DRT-0199]   Number of violations = 11945.
    [INFO DRT-0199]   Number of violations = 1185.
    [INFO DRT-0199]   Number of violations = 599.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:17:51, elapsed time = 00:35:17, memory = 14596.28 (MB), peak = 16931.34 (MB)

The earlier runs were all made on one machine, and this one on another of the same kind, so a
run's figures repeat within the 2% of sign-off's record check and not to the bit.

``report_area.tcl`` and ``make slice-hold-report`` on the final database::

    [INFO FLW-0960] Standard cells 6132.5 um2 (44876 cells), taps 100.4 um2, SRAMs 5617.9 um2, fill and decap 8589.6 um2
    [INFO FLW-0961] Core 116.964 x 188.460 um (22043.0 um2), die 119.124 x 190.620 um, utilization 53.8%
    final: [INFO FLW-0970] Hold buffers: 7820; SRAM inputs 1150, scan paths 3278, functional paths 3392 (chains: 506, 2444, 2269)

The slice's sign-off ended ``SIGNOFF PASS tdi_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

.. list-table:: Sign-off figures of slice-final-4, against slice-final-3
   :header-rows: 1

   * - figure
     - slice-final-3
     - slice-final-4
   * - setup, func and mbist, SS / TT / FF (ps)
     - +21.4 / +293.0 / +414.2
     - +29.4 / +292.8 / +411.2
   * - hold, func and mbist, SS / TT / FF (ps)
     - +16.3 / +11.4 / +0.5
     - +18.5 / +11.8 / +1.0
   * - shift setup / hold at SS (ps)
     - +4,455.9 / +25.8
     - +4,454.8 / +18.8
   * - mean clock latency, clock skew, port skew (ps, SS)
     - 383.4, 56.4, 32.8
     - 385.4, 57.9, 32.3
   * - IR drop
     - 0.28%
     - 0.28% (1.9 mV)
   * - cells, utilization
     - 45,149, 53.9%
     - 44,876, 53.8%
   * - hold buffers (SRAM inputs, scan, functional)
     - 8,071 (1,243, 3,349, 3,479)
     - 7,820 (1,150, 3,278, 3,392)

A ``signoff run --release`` of the slice ended ``SIGNOFF FAIL tdi_slice (not signed off): 28
passed; failed: mutants``. At a release only the design's own bench counts, which for the slice
is the top-level bench around ``u_slice_0``, and it catches 25 of the 30 drawn mutants against
26::

    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The slice bench catches one more (the reset value of ``out_tag``) and passes the ordinary run.
The other four survivors (a token's pending flag, the clock gate's wake term, bit 11 of a reply
length compared with 2025, a queue entry's reset data) change nothing that the specification
defines at the top's ports: the reply lengths that it allows are 4050, 2025 and 1013, a queue
entry is written before it is read, the wake term only keeps a gate open, and the pending flag
only lets a completion come earlier. The top-level bench now also reaches two control mutants
that only the slice bench caught before (``tdi_tb.sv``, runs ``unequal`` and ``small_b``).

The top
=======

.. list-table:: The top by stage (flow reports, ps)
   :header-rows: 1

   * - stage
     - setup, func, SS
     - hold, func, FF
     - note
   * - clock tree
     - -33.6 (16 endpoints)
     - +1.3
     - register latency at SS 598.9 to 663.9 ps, spread 65.0 (99.3 in top-final-5)
   * - global route and repair
     - -21.7
     - +14.9
     - no overflow
   * - detailed route
     -
     -
     - 6,668, 833, 503, 27 and 0 markers, 51 min
   * - ECO, extracted
     - -3.8, then +2.9
     - -2.1, then +15.1
     - 3 registers clocked later, 11 buffers and 19 resizes for slew, 462 nets rerouted
   * - ECO route and final, extracted
     - -2.2 (1 endpoint)
     - +7.2
     - whole reroute in 45 min, 0 markers

The top's sign-off ended ``SIGNOFF FAIL tdi_top (not signed off): 25 passed; failed: drc,
slack, clocks, electrical, levels``. Routing, LVS, IR drop (1.21%), crossings, gatesim (24 of
24), mutants (28 of 30, control 16 of 20) and coverage passed. Of the failures:

- slack: setup -2.2 ps at SS in func and mbist on one endpoint, the top's ``cfg_req[2]`` register
  into ``u_slice_2/cfg_req``. Its driver is a BUFx6f on a 48 fF wire with 156 ps of wire delay.
  Hold passes everywhere (+7.2 ps at FF, +15.1 at TT, +24.3 at SS), and so does shift.
- clocks: six clock pins slew 86.1 ps at TT against 60, the ``u_mbist.slice_addr`` flops whose
  leaf buffer of ``clknet_3_7__leaf_u_mbist.bist_clk`` stands 70 um south of them. Port skew
  32.9 ps passes.
- electrical and drc failed only on pending rows that nothing failed under any more: no pin is
  over the slew limit, and the DRC deck found no judged marker. The rows are removed.
- levels read the slice's release report of the run above, which failed on mutants.

``signoff run --record --only design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions``
wrote the top's figures to ``runs/signoff.csv`` (die, cells, slack, power and endpoints had moved
past 2% with the new floorplan and the ECO), and ``signoff run --release`` of the top then ended
with the same five failures.

The project's checks
====================

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan-chains
     - pass: slice 8 chains of 861 or 862 (6,890 flops), top 4 of 793 or 794 plus 32 through the slices
   * - scan-shift
     - pass: all 36 chains of the die flushed (30,735 scan flops), and the slice's 8 alone
   * - bist-mux
     - pass: one mux on each of 592 slice and 176 top SRAM pins
   * - xprop
     - pass on the RTL and final netlists of both levels
   * - flat-timing
     - fail: setup -99 ps at SS in func and mbist, hold +1 ps at FF
   * - utilization
     - pass: 53.76% against 52 +/- 3
   * - vt-share
     - pass: SLVT 7.77% of the top's 21,599 cells, 8.95% of the slice's 44,875, 8.82% of the die's 201,099
   * - idle-power
     - pass: 2.417 mW idle over 90.10 mW at full load, 2.68% at TT

The flat timing's worst path is the top's worst path carried on into the slice::

    u_regs.cfg_req[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)       769.9
    place3813/Y (BUFx6f_ASAP7_75t_SL)                           813.6
    u_slice_2/hold6875/Y (BUFx2_ASAP7_75t_R)            260.6  1074.2
    u_slice_2/_51396_/Y (NAND3x2_ASAP7_75t_SL)                 1226.1
    u_slice_2/u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)        1233.7
    library setup time                                  -76.3
    slack (VIOLATED)                                            -98.7

``cfg_req`` reaches the slice's root clock gate through its wake logic, and the gate sits at the
slice's clock pin, 237 ps into the top's tree, so the path has the whole cycle less the slices'
early clock. The slice's timing view gives the pin 245 ps of setup, where the flat path needs
about 366 ps, so the top's own sign-off sees -2.2 ps and flat timing -99 ps. Closing it needs
either a slice port budget for ``cfg_req`` that the view carries, or a register for ``cfg_req``
near the slices; neither was made in this run.

Open
====

- Top setup -2.2 ps, the six clock pins at TT, and flat timing -99 ps stand in
  ``signoff/pending``.
- The slice's release mutant bar by the top-level bench alone.
- The slice's hold buffers are still mostly on scan and functional paths (3,278 and 3,392 of
  7,820), not on the SRAM inputs.
