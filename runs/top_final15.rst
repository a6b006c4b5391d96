=====================================================================================
top-final-15: reads cut by a core reset, short resets, and make signoff of bf97400
=====================================================================================

Two faults were found at the top's ports, one in the APB bridge and one in a slice assertion.
Both were mended in the RTL and the design was laid out again at both levels by one
``make signoff``.

A read answered just before rst_n
=================================

A read of ID whose answer was still in the ``pclk`` synchronizer when ``rst_n`` was asserted
ended with ``pready`` 1, ``pslverr`` 0 and ``prdata`` 0. ``tdi_top_regs`` cleared
``access_rdata`` and ``access_error`` with the core reset, and the bridge completed the access as
soon as the synchronized acknowledge matched its request toggle. The core reset reached the
``pclk`` side a synchronizer and two flops later, often one ``pclk`` edge after the acknowledge,
so the completion took the cleared register. The clear was also asynchronous to the ``pclk`` edge
that sampled it. A second path led to the same result: the core reset set the acknowledge toggle
back to 0, which ends a pending access whose request toggle is 0 as if it had been answered.

ff122c6 keeps ``access_rdata`` and ``access_error`` out of the core reset (their result gate now
opens on ``result_load`` alone), keeps the acknowledge toggle through a core reset until the
``pclk`` side acknowledges the core's clear request, by when that side has dropped its access,
and lets abort win over complete for ``prdata``. The crossing of ``u_regs.access_rdata*`` in
``signoff/tdi_top.toml`` now gives a reason that holds of this RTL.

``reset_apb`` now ends with 121 reads of ID, each with ``rst_n`` asserted 0 to 30 ns into its
access phase in 250 ps steps and held for 40 cycles (bf97400). On the RTL of d702a09::

    BENCH FAIL APB read 000 with rst_n asserted 20.00 ns into its access phase: pslverr 0,
    prdata 00000000; expected pslverr with 0 or prdata 54444901 (at 23553.8 ns, cycle 23554)

A copy of the bench that counted instead of stopping found 41 of the 121 reads (every delay from
20.00 to 30.00 ns) ending that way on d702a09. On bf97400::

    121 reads cut by a core reset: 80 ended with pslverr and 0 (the last at 19.75 ns), 41 with
    their data (the first at 20.00 ns)

a_latency after a short reset
=============================

``a_latency`` (``out_valid == $past(rd_strobe, 5)``, disabled while ``reset_n`` is low) failed
at the fourth edge after a core reset of fewer than five cycles, because its five-cycle history
still held strobes from before the reset, which the reset had rightly discarded. ff122c6 requires
``reset_n`` high over the five cycles, and does the same for ``a_hold_kept`` and
``a_pending_kept`` in the bank collar, whose ``$past`` terms span one cycle. The new
``reset_core`` phase then showed the same pattern in ``a_readout_latency`` in ``tdi_top``: the
LDPC port's valid is gated by the pin synchronizer's output, which falls ahead of
``core_reset_n``, so after a 600 ps reset the assertion saw the port low while it still counted
the reset as released. 715cee4 disables it while either reset is low.

``reset_core`` now adds core resets of 600 ps (twice) and of one, two and three cycles while
columns are read out, before its fully checked traffic. On d702a09 ``a_latency`` fires after
each of them, 28 times in slices 0, 2 and 3 (``+verilator+error+limit+1000``), and
``a_readout_latency`` once. On bf97400 the run passes (26,760 ingress beats taken, 6,312 egress
beats checked). The two phases sit in existing runs, since sign-off takes at most 12.

The run
=======

``make signoff`` on a clean clone with an empty build folder, started at ff122c6 and advanced to
715cee4 and bf97400 within its first 20 minutes, while the slice was being placed. Neither
commit touches a slice stage's inputs, and the slice stages' hashes are the same at bf97400 (the
slice's sign-off step found all of them up to date); the top's synthesis and every later step
read bf97400. The run took 9,038 s (2 h 31 min) and failed at its end on one step: every step
passed except the top's sign-off, which failed on record alone (setup slack +10.6 ps, recorded
as -15.1 ps from ``top-final-14``). ``runs/signoff.csv`` was then written from this run's
reports (e92c945), and ``make signoff-top`` on the same build folder ran the top's sign-off
again (1,659 s): ``SIGNOFF PASS tdi_top: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``, with every figure as in the first run. ``make views`` on the two databases then wrote
the hand-off views, and ``check-views`` passed on both levels (233 s).

.. list-table:: Stage times
   :header-rows: 1

   * - level
     - synth
     - floorplan
     - place
     - tree
     - global route
     - route
     - ECO
     - final
     - views
   * - tdi_slice
     - 80 s
     - 62 s
     - 355 s
     - 388 s
     - 399 s
     - 1,538 s
     - 85 s
     - 245 s
     - 253 s
   * - tdi_top
     - 63 s
     - 87 s
     - 226 s
     - 229 s
     - in route
     - 779 s
     - 615 + 1,788 + 111 s
     - 244 s
     -

The top's ECO (``build/tdi_top/logs/asap7/tdi_top/base/eco*.log``)::

    [INFO FLW-0960] ECO start, slow corner: worst setup slack -57.5 ps, worst hold slack -14.5 ps
    [INFO FLW-0960] ECO after 6 slice input drivers, slow corner: worst setup slack -5.0 ps, worst hold slack 17.1 ps
    [INFO FLW-0970] ECO hold start, slow corner: worst setup slack -35.4 ps, worst hold slack 12.7 ps, hold violations 60
    [INFO FLW-0970] ECO hold after repair, slow corner: worst setup slack -19.7 ps, worst hold slack 19.2 ps, hold violations 0
    [INFO FLW-0983] Vt swap: u_regs.cfg_req[2]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L (path to u_slice_2/cfg_req at -13.78 ps, hold at its output 30.27 ps)
    [INFO FLW-0983] Vt swap: g_desc[2].u_ring.rsp_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L (path to u_slice_2/desc_rsp_valid at -11.93 ps, hold at its output 22.73 ps)
    [INFO FLW-0983] Vt swap: g_desc[0].u_ring.rsp_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L (path to u_slice_0/desc_rsp_valid at -5.30 ps, hold at its output 27.25 ps)
    [INFO FLW-0980] Vt swap end, func: setup 10.59 ps (slow), 195.32 ps (fast); hold 13.50 ps (slow), 10.27 ps (fast); setup violations 0

In ``top-final-14`` the swaps of the ``rsp_valid`` flops were taken back, because the hold at
their outputs would have fallen under the 10 ps floor. Here their outputs keep 22.7 and 27.3 ps
of hold, so the swaps stand and the ``desc_rsp_valid`` paths close. The slice's hold buffers at
its input ports are the same as before, and the slice's database gave the same figures as
``slice-final-7`` in every recorded figure and the same hold buffers (8,711).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-14``
     - ``top-final-15``
   * - top setup, func and mbist (SS / TT / FF)
     - -15.1 / +141.0 / +204.3 ps
     - +10.6 / +133.7 / +196.3 ps
   * - top hold (SS / TT / FF)
     - +5.4 / +7.4 / +10.4 ps
     - +13.2 / +13.4 / +10.3 ps
   * - top shift setup (SS)
     - +77.4 ps
     - +101.5 ps
   * - worst slice-input slew at the top (SS)
     - 84.4 ps (limit 80)
     - 70.9 ps (``u_slice_3/desc_rsp_data[24]``)
   * - top port skew (SS), clk insertion (SS), clk skew
     - 23.1, 639.5, 121.7 ps
     - 39.5, 633.4, 114.3 ps
   * - top wire length, IR drop
     - 271,008 um, 1.21%
     - 265,814 um, 1.21%
   * - flat timing setup (SS), across the slices' edge, hold (FF)
     - -9.5 ps, not judged, +4 ps
     - +13 ps, +18 ps, +4 ps
   * - sign-off verdicts
     - slice PASS (29), top FAIL (27)
     - slice PASS (29), top PASS (30)

``signoff run signoff/tdi_slice.toml`` in the run: ``SIGNOFF PASS tdi_slice: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. Setup +18.1 ps (SS), hold +3.8 ps (FF),
mutants 26 of 30 (control 17 of 20) with both benches and 25 of 30 (83.3%, control 80.0%) by the
top-level bench alone, which is what the release bar counts; lines 100%, branches 100% (99.6% by
the top-level bench alone).

``signoff run signoff/tdi_top.toml`` in the run: ``SIGNOFF FAIL tdi_top (not signed off): 29
passed; failed: record``, with ``fail setup_slack_ns: 0.010593, recorded as -0.015143``, and
SIGNOFF PASS (30) in the second run. Mutants 28 of 30 (control 16 of 20), lines 100%, branches
99.77%.

The project's checks beside the top's sign-off all passed: scan-chains (8 x 861 or 862 in the
slice, 4 x 794 or 795 in the top), scan-shift (36 of 36 chains of the die, 30,739 scan flops),
bist-mux, xprop (RTL and final netlists of both levels), flat-timing (table below), utilization
54.09%, vt-share (SLVT 8.12% of the slice's cells, 5.70% of the top's, 7.86% of the die) and
idle-power (2.50%, 2.2797 mW over 91.0311 mW at TT), and every self-test failed its bad input.

::

    mode   corner    setup     hold  cross setup  cross hold       insertion    skew unannotated
    func   SS        0.013    0.014        0.018       0.080   0.542-0.745     0.133           0
    func   FF        0.195    0.004        0.390       0.008   0.324-0.441     0.076           0
    shift  SS        0.102    0.014        0.464       0.049   0.542-0.745     0.133           0
    shift  FF        0.238    0.004        0.688       0.008   0.324-0.441     0.076           0

What was not run here: the release runs of either level (``--release``). The slice's release
bar for mutants, counted with the top-level bench alone, stays at 25 of 30 against 26.
