========
CI time
========

CI runs ``.ci/run`` on a clean clone. The script installs make, Python, git and rsync, checks
that the tools are on the path and runs ``make ci``. Every time below comes from a clean clone
run as CI runs it, with an empty ``HOME``, ``CI=true`` and ``env -i``, and a time stamp on each
line of the log. The machine has 15 cores, and other flows (detailed routing of both levels among
them) ran beside these runs, with a load average between 7 and 30. The same step took up to twice as
long from one run to the next (slice synthesis between 184 s and 358 s), so only large
differences between runs mean anything.

Where the time goes
===================

The critical path is the slice's flow to placement, followed by the pieces that need the placed
slice:

.. list-table::
   :header-rows: 1

   * - piece
     - needs
     - threads
   * - slice synthesis, floorplan, placement and its three timing reports
     - the RTL
     - ``CI_SLICE_CORES``
   * - bench, coverage and mutants of the top (``ci-top-function``)
     - the RTL
     - ``CI_TOP_FUNCTION_CORES``
   * - bench, coverage and mutants of the slice (``ci-slice-function``)
     - the RTL
     - ``CI_SLICE_FUNCTION_CORES``
   * - ``check-floorplan`` and ``check-floorplan-selftest``
     - the placed slice
     - 1 each
   * - early sign-off of the slice (``early-slice``)
     - the placed slice
     - ``CI_EARLY_CORES``
   * - views of the placed slice, one session per corner
     - the placed slice
     - 1 each
   * - synthesis of the top against those views, then its early sign-off (``early-top``)
     - the views
     - 1, then ``CI_EARLY_CORES``

Global placement (``3_3_place_gp``) is the largest single step, between 5.1 and 9.8 min in these
runs. It used 1.4 to 2.0 cores whatever the thread count, so more threads do not shorten it.
With six threads (``ci-after-1``) it gave the same database as the main flow's run of the same
commit at four (ORFS's checksum ``f3dadb5f73376207b5f4`` after global placement and
``5b84b8a068e8f132da24`` after detailed placement in both), at 1,032 s of processor time
instead of 576 s.

The old ``ci`` target
=====================

The old target ran four makes one after another: the model tests, then ``make -j3`` of both
function runs and ``slice-place``, then the floorplan checks, then ``make early`` with the views,
the slice's early run, the top's synthesis and the top's early run in sequence. Three things
made it slower or less reliable than it needed to be:

- ``signoff run`` takes every core of the machine unless given ``-j``, so the two function runs
  could start up to 30 tool runs beside the slice's four threads.
- The post-placement pieces ran in series, although only the top's synthesis and early run
  depend on another of them.
- The slice's ORFS calls ran under the job server of ``make -j3``. A call with several goals
  (``do-yosys-canonicalize do-yosys do-1_synth``) then builds them side by side as soon as a
  token is free. In a run of the old steps on a clean clone of 4021744 (with ``-k``, so that the
  slice's flow went on after its failed function run), the slice's function run ended during
  synthesis, ``do-1_synth`` started beside ``do-yosys``, and synthesis failed::

      Error: synth_odb.tcl, 4 cannot read file .../results/asap7/tdi_slice/base/1_2_yosys.v.
      make: *** [flow/slice.mk:103: slice-synth] Error 1

  In an earlier clean run the slice's function run ended 14 s after synthesis, so the failure
  did not show.

The new target
==============

``make ci`` is now one ``make -k -j7`` over the model tests, both function runs, both floorplan
checks and both early runs. Each piece that needs the placed slice starts as soon as the slice is
placed, and every piece runs even when another has failed, so a CI log shows all failures at
once and the command still fails at the end. The flows' own makes run with ``-j1 -S``, outside
the job server, so ORFS always takes its goals in order. The three views are written side by
side, still one session per corner. ``NUM_CORES=8`` in ``.ci/run`` is dropped, because no
flow read it.

The thread counts keep CI within 12 of the 15 cores:

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``CI_SLICE_CORES``
     - 4
   * - ``CI_TOP_FUNCTION_CORES``
     - 5
   * - ``CI_SLICE_FUNCTION_CORES``
     - 3
   * - ``CI_EARLY_CORES``
     - 5 for each early run

Before and after
================

Each column is one clean clone of 4021744 or of this branch. ``ci-before`` ran the old target's
steps in the old order with the old thread counts, with two differences: the slice's flow ran in
a make of its own, beside the make of the two function runs, to keep it clear of the job-server
failure above, and every step ran after a failed one. The function runs' times end where the
run ended, so the slice's (which stops at its first bench failure) is short in every column.
Times are in seconds, and the load is the one-minute load average sampled every 30 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ci-before``
     - ``ci-after-1``
     - ``ci-after-2``
     - ``ci-after-3``
   * - commit
     - 4021744
     - 057e774
     - d9caa02
     - bf6317b
   * - threads: slice flow, top function, slice function, early runs
     - 4, 15, 15, 15
     - 6, 3, 3, 3
     - 4, 5, 3, 5
     - 4, 5, 3, 5
   * - load, mean (peak)
     - 15.6 (30.2)
     - 21.4 (26.9)
     - 23.0 (28.5)
     - 20.4 (25.9)
   * - slice synthesis
     - 257
     - 184
     - 358
     - 343
   * - slice floorplan
     - 122
     - 110
     - 221
     - 225
   * - slice placement with its timing reports
     - 594
     - 909
     - 929
     - 993
   * - of which global placement (``3_3_place_gp``)
     - 305
     - 590
     - 555
     - 589
   * - top function run
     - 530
     - 1,241
     - 1,189
     - 1,239
   * - slice function run, to its failure
     - 134
     - 187
     - 394
     - 332
   * - from the placed slice to the end
     - 376
     - 247
     - 310
     - 294
   * - wall time of ``.ci/run``
     - 1,358 (22.6 min)
     - 1,457 (24.3 min)
     - 1,829 (30.5 min)
     - 1,867 (31.1 min)

The pieces after placement gained what the new order promised. They took 376 s in series in
``ci-before`` (views 72 s, the slice's early run 122 s, the top's synthesis 106 s and its early
run 68 s) and 247 s to 310 s side by side in the new runs, at a higher load. The early runs
hardly shorten with more cores (the slice's sdc check took 223 s at ``-j 3`` and 207 s at
``-j 5``), and the path through the views and the top's synthesis is as long as the slice's
early run.

The wall time as a whole did not come down in these runs. The slice's flow sets it, and that
flow ran at the speed the machine's load allowed: global placement got 1.97 cores in
``ci-before`` and 1.35 to 1.80 in the new runs. The top's function run is the one piece that
pinning made much slower (530 s at 15 cores, about 1,200 s at 3 or 5). It still ended before
the slice was placed in ``ci-after-2`` and ``ci-after-3``, 5 min ahead, and 35 s after it in
``ci-after-1``.

CI cannot reach 20 minutes by its own order on a machine this busy. The slice's flow to
placement alone took 973 s to 1,561 s, and its steps run one after another with global
placement on fewer than two cores. In a clean run of an earlier commit the same steps took 870 s
(196 s, 125 s and 549 s), which with the 4 to 5 min after placement comes to about 20 minutes.

Results of the runs
===================

Every piece ran in the three new runs. All four runs failed in the same places, so the
failures come from 4021744 and not from the order:

- The slice's coverage and mutants end in an error: run ``test=slice_restart`` of
  ``tdi_slice_tb`` fails on the RTL with ``BENCH FAIL slice active in reset: in_ready 1 out_valid 0
  desc_req 0 cfg_done 0 rd_avail 008 (at 14813.5 ns, cycle 14813)``. No slice mutant was
  therefore judged. The slice's bench passes (15 of 15, through the top's bench).
- ``check-floorplan`` fails on ``utilization: 48.5% of 22805 um2 (cells, taps and macros), target
  52 +/- 3``. Every other item passes, and ``check-floorplan-selftest`` passes (both bad inputs
  fail the check).
- The old order stops at the first of these failures. ``ci-before`` ran on past them only
  because its steps were run one by one, and ``check-floorplan-selftest`` did not run there,
  because it came after the failed ``check-floorplan`` in the same make.

The figures were the same in all four runs:

.. list-table::
   :header-rows: 1

   * - check
     - tdi_top
     - tdi_slice
   * - bench
     - 16 of 16
     - 15 of 15
   * - coverage
     - lines 100% (1,218 of 1,218), branches 99.77% (437 of 438)
     - error (``slice_restart``)
   * - mutants, all
     - 93.3%, 28 of 30 caught (4 equivalent, 2 set aside)
     - error (``slice_restart``)
   * - mutants, control
     - 80%, 16 of 20 caught
     - error (``slice_restart``)
   * - early: sdc, constrained, exceptions
     - 33, 26 and 3 items pass
     - 29, 26 and 3 items pass, taps pass

Not measured
============

- No run here had a passing slice bench, so the slice's function run was never timed to its
  end. At ``-j 3`` its mutants may take well over the 326 s they took in the last CI run at 15
  cores. The slice was placed 16 to 26 min after the start in these runs.
- Each configuration ran once, on a shared machine. The thread split between the two function
  runs was not tuned further.
- Two changes outside the CI targets would shorten the critical path. The three timing reports
  at the end of ``slice-place`` (about 20 s each, in series) could run side by side, as
  ``slice_reports`` already does for later stages. CI could also run on a machine without other
  flows.

Clean clone of c5aa06a
======================

One clean clone of c5aa06a, run as CI runs it (``env -i``, an empty ``HOME``, ``CI=true``), on a
machine whose build folders were empty, with the slice's flow of ``make signoff`` (four threads)
running beside it: ``.ci/run`` ended with exit status 0 after 787 s. Every item passed: bench
16 of 16 (top) and 15 of 15 (slice), coverage and mutants of both levels, the floorplan check
and its self-test, and the early runs of both levels (slice: sdc 29, constrained 26 and
exceptions 3 items; top: sdc 33, constrained 26 and exceptions 3 items). The mutant runs ended
at 371 s (slice) and 621 s (top) after the start.

A clean clone of 54c6009, whose top-level bench has two more stimuli, passed as CI runs it in
1,073 s, with a whole sign-off run of the top on 14 threads beside it.

A clean clone of 259975c, with the egress gates' RTL change merged, passed as CI runs it in
961 s (16 min 2 s), on an otherwise idle machine.

A clean clone of 2fa41b9 (the mode registers per slice, the synthesized netlist's flatten step,
the reset synchronizer's place and the ECO changes) passed as CI runs it in 1,262 s (21 min 2 s),
with the top's ECO route on 8 threads beside it.

A clean clone of e87c971, the commit of the ``top-final-9`` records, passed as CI runs it in
885 s (14 min 45 s), on an otherwise idle machine.

A clean clone of 002f1fc (the two ECO rounds of ``top-final-10``) passed as CI runs it in
1,186 s (19 min 46 s), with the top's second ECO route on 8 threads beside it.

A clean clone of 9a1327e, the commit of the ``top-final-10`` records, passed as CI runs it in
1,000 s (16 min 40 s), on an otherwise idle machine.

A clean clone of 2b7ef8b (the slice derate in the top's flow, the two-round extraction routes and
the checks beside sign-off) passed as CI runs it in 1,228 s (20 min 28 s), beside the slice's
first stages of ``top-final-11`` and a trial route of the top on 6 threads.

A clean clone of aa98336 (the Vt-swap stage and the extraction routes' round-0 stop) passed as
CI runs it in 1,152 s (19 min 12 s), beside the slice's first stages of ``top-final-12``.

A clean clone of c27c06d, release 1.0, passed as CI runs it in 1,394 s (23 min 14 s), after the
release sign-off runs had ended. CI itself ran ``.ci/run`` on the same commit in 1,044 s.

A clean clone of 17c54f5 (the slice's read gate opened for a pop request and a sof push, and
``small_b``'s lone-carrier phase) passed as CI runs it in 1,294 s (21 min 34 s), beside the
slice's first stages of ``make signoff``. The slice's mutants caught 26 of 30 (17 of 20 in control
logic) with both benches, and the top's 28 of 30.

A clean clone of fd1f7ce (the slice's and the top's views measured with the derates) passed as
CI runs it in 1,304 s (21 min 44 s), beside the top's ECO stages of ``top-final-14``.

A clean clone of bf97400 (the APB bridge's and the assertions' reset mends, and the bench's cut
reads and short resets) passed as CI runs it in 731 s (12 min 11 s), beside the slice's
clock-tree and global-route stages of ``slice-final-8``. The slice's mutants caught 26 of 30 (17 of
20 in control logic) with both benches, and the top's 28 of 30 (16 of 20).
