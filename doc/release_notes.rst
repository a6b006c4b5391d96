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
(runs/top_final15.rst), on the machine that made them. ``make signoff`` of b970eef (the same
design) on other machines failed the top's electrical check, with slice inputs at up to 88.4 ps of
slew at SS against the slices' 80 ps limit, because the top's flow does not give the same layout
on every machine and nothing after the ECO's first round looked at those slews. The top's second
ECO round now steps up the drivers of slice inputs over 60 ps at SS before the last route
(ec20d0a). Laid out with it, ``top-final-16`` (runs/top_final16.rst) keeps every slice input at
71.0 ps or less (sign-off's figure at SS) and misses setup by 3.5 ps on one endpoint (below). No
release has been cut from this design.

Open
====

- The slice's release bar for mutants: the top-level bench alone kills 25 of 30 (83.3%) against
  at least 85% (``slice-final-8``). Its survivors there are a bit of the token queue's pending
  flags, the restart term of the write gate's wake, a reply-length compare and an entry bit of
  the claim engine, and, in control logic, a bank's chip enable, the ingress fields' reset and
  the word FIFO's entry reset. None of them has been shown harmless at the top's ports.
- The top's setup at SS: -3.5 ps in func and mbist in ``top-final-16``, from
  ``u_regs.cfg_req[0]`` into ``u_slice_0/cfg_req``, one endpoint. The final route took the
  worst setup from the second ECO round's -30.1 ps to -34.6 ps on this path, and the Vt swap
  left it at -3.5 ps with every cell on it SLVT. Its last stage is a BUFx4f that drives 33.4 fF of wire (71.4 ps)
  to the buffer beside the slice's pin. Flat timing gives this path +6.6 ps at SS, since the
  slice's slow view takes its setup arcs at the limit's 80 ps edge and this pin sees 51.5 ps.
  A stronger last stage, or a buffer midway, needs another ECO round and route; neither was
  tried.
- The top's flow gives different layouts of the same commit on different machines (the first
  ECO round started at -57.5 ps of setup at SS for ``top-final-15`` and at -31.0 ps for
  b970eef in the run of ``slice-final-9``), so the top's figures of one run are not those of a
  run elsewhere. Eight slice inputs of ``top-final-16`` stand over the ECO's 60 ps guard
  (worst ``u_slice_2/cfg_req`` at 71.0 ps at SS, against the limit of 80). Four are behind
  buffers of x6 or more at the end of about 60 um of wire, where a stronger driver gains
  little; the other four (60.2 to 62.5 ps) read 53.9 to 59.5 ps on the route before, under the
  guard.
- The top's hold margin at FF: +3.9 ps in its own sign-off and +4 ps in the flat timing in
  ``top-final-16`` (+10.3 ps and +4 ps in ``top-final-15``).
- The slice's hold buffers are mostly not on SRAM inputs (1,150 of 7,820 in release 1.0; 1,429
  of 8,711 in ``slice-final-8``, whose hold repair needed a cap of 30% of the instances). Some
  stand at its input ports (52 to 96 ps on ``desc_rsp_valid``, ``rst_n`` and ``cfg_req``),
  asked for by its 5 ps early input budget. The top closed those paths with 10.6 ps to spare
  in ``top-final-15`` only after its Vt swap, and misses one of them in ``top-final-16``.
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
