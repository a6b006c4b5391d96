=======================
Release 1.0 of tdi_top
=======================

Release 1.0 hands ``tdi_top`` with its four ``tdi_slice`` partitions to chip integration. Its
design, constraints and flow are those of commit c5aa06a, and every figure of the README, of
doc/results.rst and of these notes comes from one ``make signoff`` on a clean checkout of that
commit (runs ``slice-final-4`` and ``top-final-6``, recorded in runs/make_signoff.rst). The
release is the commit that adds these notes. Between c5aa06a and it, only the top-level bench
(two more stimuli), the records, the documents and the order of the project's checks in
``make signoff`` changed.

The release is not signed off. It goes out from the best routed databases, with the misses
below standing in signoff/pending.

Contents
========

- RTL of both levels, the self-checking benches, the reference model and its cases.
- Constraints of each mode (``func``, ``mbist``, ``shift``) for both levels.
- The flow of both levels, from synthesis to GDS with the top's ECO stage, and ``make views``,
  which writes the hand-off views: GDS (the top with the slices merged), LEF, Liberty at SS, TT
  and FF, the final netlist, SPEF per corner and SDC per mode. Nothing generated is committed.
- The sign-off configurations, the project's own checks, the specification, the interface, the
  integration notes and the results.

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - tdi_slice
     - tdi_top
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: setup, clock-pin slew at TT (and two stale pending rows, and levels)
   * - release run (``signoff run --release``)
     - SIGNOFF FAIL on mutants by the primary bench alone (25 of 30)
     - SIGNOFF FAIL, as above
   * - worst setup, SS (ps)
     - +29.4
     - -2.2 (one endpoint)
   * - worst hold, FF (ps)
     - +1.0
     - +7.2
   * - static IR drop
     - 0.28%
     - 1.21% (1.49% together)
   * - port skew, SS (ps)
     - 32.3
     - 32.9
   * - die (um)
     - 119.124 x 190.620, utilization 53.76%
     - 268.488 x 393.39
   * - DRC, LVS, router markers
     - clean, pass, 0
     - clean, pass, 0

Flat timing of both levels, each with its own extracted parasitics, misses setup by 99 ps at SS
in func and mbist and holds by +1 ps or more everywhere. The other project checks pass: scan
chains and the shift of all 36 chains, one BIST mux on every SRAM input, no unknown control
output after reset, SLVT 8.82% of the die, idle power 2.68% of full load, and the views agree.
``make signoff`` took 5 h 14 min.

How it was checked
==================

``make signoff`` ran on a clean checkout with empty build folders. It ran ``signoff`` on each
level and then the project's checks, and ``signoff run --release`` ran on each level afterwards.
CI (``.ci/run``) passed on a clean clone of c5aa06a in 787 s. ``make views`` wrote the views of
both levels from the two final databases, and ``check-views`` passed on both.

Open
====

- Setup of the top, -2.2 ps at SS from ``u_regs.cfg_req[2]`` into ``u_slice_2/cfg_req``.
- Clock-pin slew of the top, 86.1 ps at TT on the six ``u_mbist.slice_addr`` flops.
- Flat timing, -99 ps at SS on the same ``cfg_req`` signal into the slice's root clock gate. The
  slice's timing view understates that pin's setup.
- The slice's release mutant bar by the top-level bench alone, 25 of 30 against 26. The
  survivors change nothing that the specification defines at the top's ports.
- Every timing and power figure that rests on the SRAMs is an estimate, since they have typical
  views only. Capture at speed was not analysed.
