=======================
Release 1.0 of tdi_top
=======================

Release 1.0 hands ``tdi_top`` with its four ``tdi_slice`` partitions to chip integration. Its
design, constraints and flow are those of commit f37e579. Its figures come from one ``make
signoff`` on a clean clone with an empty build folder (runs ``slice-final-4`` and
``top-final-12``, recorded in runs/top_final12.rst), in which the top's Vt-swap and final stages
and its sign-off ran a second time after f37e579 fixed the Vt-swap stage, and from ``signoff run``
on each level. The release is the commit that adds these notes, tagged ``v1.0``. Between f37e579
and it, only the records (runs/signoff.csv, written by scripts/record_figures.py), the documents
and signoff/pending changed.

The top is signed off: its sign-off run on the rewritten record (07f09d2) ended ``SIGNOFF PASS
tdi_top: 30 passed``. The slice passes its own sign-off. Release 1.0 is not signed off at the
release bar: the slice's release run fails on one item, its mutant bar counted with the primary
bench alone (25 of 30 against 26), and the top's release run fails only on levels, because it
reads that report of the slice. Every other release check of both levels passed.

Contents
========

- RTL of both levels, the self-checking benches, the reference model and its cases.
- Constraints of each mode (``func``, ``mbist``, ``shift``) for both levels.
- The flow of both levels, from synthesis to GDS with the top's ECO and Vt-swap stages, and
  ``make views``, which writes the hand-off views: GDS (the top with the slices merged), LEF,
  Liberty at SS, TT and FF, the final netlist, SPEF per corner and SDC per mode. Nothing generated
  is committed.
- The sign-off configurations, the project's own checks, the specification, the interface, the
  integration notes and the results.

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - tdi_slice
     - tdi_top
   * - sign-off in ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on record only (runs/signoff.csv out of date)
   * - sign-off on the rewritten record (07f09d2)
     - not run again (no input changed)
     - SIGNOFF PASS, 30 checks
   * - release run (``signoff run --release``)
     - SIGNOFF FAIL on mutants by the primary bench alone (25 of 30)
     - SIGNOFF FAIL on levels only (the slice's release report says FAIL); 29 passed
   * - worst setup, SS (ps)
     - +29.4
     - +13.1
   * - worst hold, FF (ps)
     - +1.0
     - +5.9
   * - static IR drop
     - 0.28%
     - 1.21% (1.49% together)
   * - port skew, SS (ps)
     - 32.3
     - 46.2
   * - die (um)
     - 119.124 x 190.620, utilization 53.76%
     - 268.488 x 393.39
   * - DRC, LVS, router markers
     - clean, pass, 0
     - clean, pass, 0

Flat timing of both levels, each with its own extracted parasitics, passes in every mode at SS
and FF: setup +10.4 ps at SS (+13.4 ps across the slices' edge) and hold +1.0 ps at FF. The other
project checks pass: scan chains and the shift of all 36 chains, one BIST mux on every SRAM
input, no unknown control output after reset, SLVT 8.51% of the die, idle power 2.57% of full
load, and the views agree. The stages of ``make signoff`` took 4 h 11 min from the clean checkout
to the top's final database.

How it was checked
==================

``make signoff`` ran on a clean clone with an empty build folder. It ran ``signoff`` on each
level and the project's checks beside the top's sign-off, and ``signoff run --release`` ran on
each level afterwards. CI (``.ci/run``) passed on a clean clone of aa98336 in 1,152 s; the later
commits change the top's last flow stage, the records and the documents, none of which CI runs.
``make views`` wrote the views of both levels from the two final databases, and ``check-views``
passed on both.

Known problem in release 1.0
============================

Release 1.0 can lose a frame at an LDPC port under legal input. A slice's claim engines run on
the read side's gated clock but take the descriptor unit's pop grant and the write side's sof
push, and the read gate's enable held neither. When a claim engine still wanted a pop while its
side went idle, the gate could close, the grant was missed and the carrier issued a second pop
while the first was outstanding. The second reply then overwrote the head descriptor, so that
frame's sof never reached the LDPC port. One random single-carrier case in about 150 showed it
on the top-level bench, and the ``small_b`` run now contains such a case. The fix (17c54f5) adds
the pop request and the push to the read gate's wake terms.

An APB read whose answer is still in the ``pclk`` synchronizer when ``rst_n`` is asserted can
end with ``pslverr`` 0 and ``prdata`` 0, because the core reset clears the held read data and
resets the acknowledge toggle. ff122c6 keeps the held read data through the core reset, and the
acknowledge toggle until the ``pclk`` side has dropped its access. ``a_latency`` in the
slice and ``a_readout_latency`` in the top also fire after a core reset of a few cycles or less,
which the RTL's behaviour does not warrant (ff122c6, 715cee4).

Neither fix is part of release 1.0, and integration should take the design from bf97400 on. Its
layout passed sign-off at both levels and flat timing as ``slice-final-8`` and ``top-final-15``
(runs/top_final15.rst), on the machine that made them, and with the flow of bed2858 as
``slice-final-10`` and ``top-final-17`` (runs/top_final17.rst), the latter laid out from the
placement and route of an earlier ``make signoff``. The top's ECO steps up the drivers of slice
inputs over 60 ps of slew at SS and puts repeaters on long wires into slice inputs before its
last route. A ``make signoff`` of bed2858 from a clean checkout has not passed at the top (below).
No release has been cut from this design.

Open
====

- The slice's release bar for mutants: the top-level bench alone kills 25 of 30 (83.3%) against
  at least 85% (``slice-final-8``). Its survivors there are a bit of the token queue's pending
  flags, the restart term of the write gate's wake, a reply-length compare and an entry bit of
  the claim engine, and, in control logic, a bank's chip enable, the ingress fields' reset and
  the word FIFO's entry reset. None of them has been shown harmless at the top's ports.
- The top's flow does not reach a final database on every placement. ``make signoff`` of
  bed2858 from a clean checkout stopped in the top's clock-tree stage: its hold repair reached
  its cap of 4,486 buffers (RSZ-0060) with -27.6 ps left on a scan hop into
  ``g_egress[1].u_egress.count_q[0]/SI``, which started at -131.3 ps at SS. The capturing flop
  hangs on a far-flop clock buffer (``cts_post.tcl``) that stood 182 um from the BUFx8 feeding
  it and took 134.8 ps. The top's global placement is not repeatable: on the same netlist,
  inputs and thread count it differed from the first iteration of its initial placement, and the
  tree stage then built another tree. The figures of one top run are therefore not those of the
  next, and no clean ``make signoff`` of the current flow has passed at the top.
- The top's setup margin at SS: +6.0 ps in ``top-final-17``, from ``u_regs.cfg_req[2]`` into
  ``u_slice_2/cfg_req`` through a repeater that the second ECO round placed and that no
  extraction saw before the final route. The six worst setup endpoints of the core clock at SS
  are all slice inputs (+6.0 to +12.8 ps, on the extraction of the final database).
- Five slice inputs of ``top-final-17`` stood over the ECO's 60 ps slew guard at SS in its
  second round's view (63.1 to 67.8 ps), each driven by a buffer at the top of the step's ladder
  (BUFx8) or outside it (BUFx10, BUFx12f); at sign-off the worst slice input is
  ``u_slice_2/desc_rsp_valid`` at 66.2 ps against the limit of 80.
- The top's hold margin at FF: +4.6 ps in its own sign-off and +4 ps in the flat timing in
  ``top-final-17``.
- The slice's hold buffers are mostly not on SRAM inputs (1,150 of 7,820 in release 1.0; 1,429
  of 8,711 in ``slice-final-8``, whose hold repair needed a cap of 30% of the instances). Some
  stand at its input ports (52 to 96 ps on ``desc_rsp_valid``, ``rst_n`` and ``cfg_req``),
  asked for by its 5 ps early input budget. The top closes those paths only after its Vt swap
  (+6.0 ps at SS in ``top-final-17``).
- Every timing and power figure that rests on the SRAMs is an estimate, since they have typical
  views only. Capture at speed was not analysed.
- ``a_readout_latency`` in ``tdi_top`` fired in Verilator on about a quarter of random top-level
  cases, on a lone strobe that the slice drops. The assertion is right by IEEE 1800, and the
  cause lies in Verilator 5.046. A ``$past`` of a signal declared inside a generate block takes
  the history of the first block's copy, so ``g_latency[1]`` sees ldpc0's drop beats in place of
  ldpc1's (a four-line module with ``g[p].d = a[p]`` shows it). The committed runs do not reach
  it.
- The slice bench drives ``rst_n`` on the clock edge. On some random slice cases (6 of 60) an
  idle slice, whose root gate is closed, then looks one edge late to the bench, which fails
  ("slice active in reset"). Driving the reset 0.3 of a period after the edge, as the top-level
  bench does, passed all 60. The committed runs do not reach it.
- The LEF shows the supply pins as stubs at the die's edge, not the M9 straps that the bumps land
  on.
