==========================================================================================
top-final-13: the read gate's missed pop grant, and make signoff from a clean checkout
==========================================================================================

The bug
=======

A run of random single-carrier cases on the top-level bench lost a frame at an LDPC port on the
RTL of release 1.0. The claim engines run on ``clk_read``, behind the slice's read gate, but take
``pop_grant`` from the descriptor unit (on ``clk_root``) and the sof ``push`` from the write
side, and ``read_wake`` held neither. ``pop_request`` can stay high on ``pop_wanted`` alone, which
is not one of the claim engine's activity terms, so the read gate could close while a pop was
still requested. The descriptor unit then granted it, the claim engine never saw the grant, and
``pop_pending`` stayed clear. The carrier requested again and had two pops outstanding, against
the specification's rule of one, and the second reply overwrote the head descriptor, so that
frame's sof never left the slice. Missed grants already occurred in four of the twelve bench
runs, where they did no harm because the ring held one descriptor at the time.

17c54f5 adds ``push`` and ``pop_request != 0`` to ``read_wake`` (a grant implies a request, and
the request is the shallower signal) and a last phase to the ``small_b`` run: carrier 0 alone in
slice 0 (B = 4, D = 7), sofs 2 to 60 words apart and gaps between beats. On the previous RTL that
phase fails::

    BENCH FAIL carrier 0 beat 3767 on port 0: got tag 2640 data c3008a107f280bf428e70298,
    expected tag 08d0 data c3008a107f280bf428e70298, no other (at 31088.5 ns, cycle 31088)

With the fix it passes, as do 60 seeds of the phase and all runs of both benches; the
``workload`` run is unchanged. The specification's clock-gating section names the two terms.
A check of every other gate of both levels followed, in which a copy of the RTL with the gates
held open ran beside the gated design and was compared cycle by cycle over the twelve runs and
360 random top-level cases and 60 random slice cases. It found no other missed event, and it
reported the old bug on the RTL before 17c54f5.

A first run that stopped
========================

``make signoff`` on a clean clone of 17c54f5 stopped in the slice's clock-tree stage after
2,632 s::

    [INFO RSZ-0046] Found 3320 endpoints with hold violations.
        final |       0 |    8129 |            0 |    +5.3% | -32.561 | -870.859 | g_bank[3].u_collar/u_sram.u_macro/addr_in[6]
    [ERROR RSZ-0060] Max buffer count reached.

The SRAM clock taps came out 30 to 80 ps after the nearest flop of their collars on seven of the
eight banks (``slice-final-4``: three early, five late), so hold repair started from -33,857 ps
of total hold slack against -28,411 ps and reached the resizer's default cap of 20% of the
instances. 04b7a97 raises the cap to 30% in that stage. The same stage's setup repair met the
new path into the read gate's enable, from -51.8 ps to +0.9 ps with four resizes and three
buffers. The clock-tree and global-route stages were repeated on the same placement before the
second run reached them: hold repair then took 8,637 buffers in the clock-tree stage and 74 more
at global route (``slice-final-4``: 5,410 and 2,410), and global route ended at +1.7 ps of setup
and +15.0 ps of hold.

The run
=======

``make signoff`` started at 06:49 UTC on a clean clone of 04b7a97 with an empty build folder,
on an otherwise idle machine. It was not left to run alone, so it does not meet the release
run's rule of one uninterrupted ``make signoff``:

- The slice's final timing read -0.04 ps of hold at FF (below). 9782aa8 adds the hold-swap stage
  between the detailed route and the final database. The stage, the final database and the views
  were built from this run's route in a copy of the build folder, on 9782aa8, and copied back;
  the clone was advanced to 9782aa8 with ``git pull``. ``make slice-abstract`` in the clone then
  found every slice stage up to date but the views, which it wrote again byte for byte as before.
- The slice's sign-off inside ``make signoff`` had started on the database before the stage. It
  was stopped, and ``signoff run signoff/tdi_slice.toml -j 5`` ran on the new database in its
  place, with the same output folder, beside the top's flow.
- The top's stages ran inside ``make signoff`` as written. Its views of the slice are the same
  files before and after the stage, and its final stage merged the slice's GDS after the stage.

The slice
=========

.. list-table:: Slice stages (s)
   :header-rows: 1

   * - synthesis
     - floorplan
     - placement
     - clock tree
     - global route
     - detailed route
     - hold swaps
     - final
     - views
   * - 165
     - 127
     - 635
     - 620
     - 657
     - 2,781
     - 180
     - 439
     - 260

The detailed route ended with 0 markers. Before the hold-swap stage the final timing read
setup +18.1 ps at SS and hold -0.04 ps at FF, on the scan hop from ``u_reader.stage_eof[1]``
through ``place4789`` into ``g_bank[4].u_collar/capture[2]``. The stage::

    [INFO FLW-0990] Hold swap start: setup 18.12 ps (slow), 424.82 ps (fast); hold 23.08 ps (slow), -0.04 ps (fast)
    [INFO FLW-0993] Hold swap: place4789 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R (... at -0.04 ps, setup at its output 744.49 ps)
    [INFO FLW-0990] Hold swap end: setup 18.12 ps (slow), 424.82 ps (fast); hold 23.08 ps (slow), 3.83 ps (fast)
    [INFO FLW-0994] Hold swap: 3 cells swapped, 0 swaps refused for setup

Sign-off on the swapped database (1,817 s): ``SIGNOFF PASS tdi_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the lock and record checks among the passes.

.. list-table:: The slice, slice-final-4 against slice-final-6 (sign-off)
   :header-rows: 1

   * - figure
     - slice-final-4 (f37e579)
     - slice-final-6 (9782aa8)
   * - setup, func, SS / TT / FF (ps)
     - +29.4 / +292.8 / +411.2
     - +18.1 / +300.9 / +424.5
   * - hold, func, SS / TT / FF (ps)
     - +18.5 / +11.8 / +1.0
     - +22.9 / +12.6 / +3.8
   * - shift hold, FF (ps)
     - +1.0
     - +3.8
   * - clock, mean latency at SS, skew (ps)
     - 385.4, 57.9
     - 390.6, 59.1
   * - port skew (ps)
     - 32.3
     - 25.5
   * - clock-pin slew at TT (ps)
     - 56.3
     - 35.2
   * - IR drop, worst rail
     - 0.28% (VSS)
     - 0.40% (VSS), 0.38% (VDD)
   * - cells, utilization
     - 44,876, 53.76%
     - 45,899, 54.09%
   * - hold buffers (SRAM inputs, scan, functional)
     - 7,820 (1,150, 3,278, 3,392)
     - 8,711 (1,429, 3,737, 3,545)
   * - wire length (um)
     - 266,232
     - 267,967
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20

The top's flow
==============

The slice's new views changed two arcs that the top's paths see: the slice's clock-to-output at
SS now reaches 662.5 ps (625.4 ps in ``slice-final-4``), and the setup arc of ``rst_n`` is
313.8 ps (275.2 ps). The cause of the second was not traced.

.. list-table:: Top stages (s)
   :header-rows: 1

   * - synthesis
     - floorplan
     - placement
     - clock tree
     - route (round 0)
     - ECO, first round
     - ECO, second round
     - Vt swap
     - final
   * - 98
     - 141
     - 479
     - 508
     - 1,608
     - 1,186
     - 3,636
     - 239
     - 533

.. list-table:: ECO rounds (flow constraints with the slice derate, ps)
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF
   * - first round, start (route of round 0, extracted)
     - -32.1
     - -22.7
     - -3.4
   * - first round, end (its own view; 6 far clock buffers, 1 port gate, 10 later clocks, 134 hold buffers, 11 slice input drivers)
     - +6.9
     - +17.8
     - +15.0
   * - second round, start (first round routed in round 0, extracted)
     - -47.0
     - +4.1
     - +0.8
   * - second round, end (its own view; 18 resizes, 8 of them Vt, 177 hold buffers)
     - -12.4
     - +15.7
     - +15.0
   * - Vt-swap stage, start (final route, extracted)
     - +3.03
     - +15.28
     - +12.32
   * - Vt-swap stage, end (1 swap)
     - +10.54
     - +15.28
     - +12.32

The second round started from -47.0 ps on ``u_slice_2/rst_n`` and its setup repair stopped at
-12.4 ps in its own view (RSZ-0062, five endpoints). The final route of that round took seven
router rounds (7,315, 920, 533, 16, 1, 1, 0 markers) with 269,193 um of wire, and on its
extraction the worst setup was +3.03 ps, on ``u_arbiter.credit_q[6]``. The Vt-swap stage swapped
that register from RVT to LVT (hold 18.87 ps at its output) and ended at +10.54 ps at SS in func
and in mbist; this is the first run in which the stage swapped a cell inside ``make signoff``.

The top's final database was written at 10:40, 3 h 52 min after the start.

Sign-off and checks
===================

``signoff run signoff/tdi_top.toml`` in ``make signoff``, with the project's checks beside it,
ended ``SIGNOFF PASS tdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``. Its
levels check read the slice's report of the swapped database, and its record check passed
against the figures of ``slice-final-4`` and ``top-final-12``. ``make signoff`` ended after
17,545 s (4 h 52 min) with status 1, for two reasons: the stopped slice sign-off, and
flat timing.

.. list-table:: The top, top-final-12 against top-final-13 (sign-off, ps unless noted)
   :header-rows: 1

   * - figure
     - top-final-12 (f37e579)
     - top-final-13 (9782aa8)
   * - setup, func and mbist, SS / TT / FF
     - +13.1 / +107.8 / +156.4
     - +8.1 / +114.5 / +170.8
   * - hold, func and mbist, SS / TT / FF
     - +11.2 / +6.6 / +5.9
     - +16.7 / +17.6 / +12.3
   * - shift, setup SS and hold FF
     - +111.9, +5.9
     - +63.7, +12.3
   * - port skew (clk), clock skew
     - 46.2, 117.5
     - 43.7, 115.9
   * - mean clk arrival at SS
     - 583.5
     - 625.0
   * - clock-pin slew at TT
     - 46.4
     - 38.1
   * - IR drop, VDD and VSS
     - 1.05%, 1.21%
     - 1.06%, 1.21%
   * - cells, wire length (um)
     - 22,524, 270,036
     - 22,405, 269,193
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
   * - mutants (all, control), coverage (lines, branches)
     - 28 of 30, 16 of 20; 100%, 99.77%
     - 28 of 30, 16 of 20; 100%, 99.77%

The worst setup path at SS is ``ldpc1_ready`` into ``u_arbiter.credit_q[6]`` (+8.1 ps), the
register that the Vt-swap stage took to LVT; the worst hold at FF is a scan hop into
``g_desc[3].u_collar.bist_fail`` (+12.3 ps).

The project's checks passed but one: scan chains and the shift of all 36 chains (30,739 scan
flops), one BIST mux on every SRAM input, no unknown control output at either level in RTL or
netlist, utilization 54.09%, SLVT 7.79% of the die, idle power 2.41% of full load, and every
self-test. ``make views`` wrote both levels' views from these databases and ``check-views``
passed on both (658 port bits at the top, 392 at the slice). The slice's release run ended
``SIGNOFF FAIL tdi_slice (not signed off): 28 passed; failed: mutants`` (25 of 30 by the
top-level bench alone), as on release 1.0.

Flat timing fails
=================

``make flat-timing`` on both final netlists with their own parasitics::

    mode   corner    setup     hold  cross setup  cross hold
    func   SS       -0.024    0.017       -0.024       0.100
    func   FF        0.171    0.004        0.416       0.027
    mbist  SS       -0.024    0.017       -0.024       0.100
    mbist  FF        0.171    0.004        0.416       0.027
    shift  SS        0.064    0.017        0.454       0.026
    shift  FF        0.238    0.004        0.671       0.018
    flat-timing: FAIL worst setup -0.024 ns (func SS), worst hold 0.004 ns (func FF)

Ten endpoints miss at SS in func and mbist. The worst runs from the top's
``g_desc[2].u_ring.rsp_valid`` (an RVT flop, 110 ps from clock to QN) through an inverter and two buffers of the top
into ``u_slice_2``'s ``desc_rsp_valid`` pin, a slice hold buffer (``hold7770``, 63 ps) at that
pin and ten gates of the slice's input buffer and reply logic into
``g_carrier[1].u_claim.entry[0][9]``: -24.1 ps. The top's own sign-off, which times the same
path against the slice's setup arc, passed it. Why the view and the flat netlist differ by more
than 30 ps on this pin was not traced in this run, and no fix was tried. Beside the interrupted run, it is the one check of
``make signoff`` that failed.
