======================
Cheongju-TDI results
======================

The figures below are measured on the two final databases of the release run: ``slice-final-4``
(the slice) and ``top-final-6`` (the top, built against the views of ``slice-final-4``). Both
were made by one ``make signoff`` on a clean checkout of c5aa06a, which took 18,837 s with a peak
memory of 17.3 GB. The runs are listed in runs/README.rst. Every table names the command and the
run that produced it, so a later run replaces the rows of its own table.

Release 1.0 is not signed off. The slice passes its own sign-off, but its release run fails the
bar for mutants, because at a release only the primary bench counts and that bench alone kills
too few of them. The top fails on three counts. Setup misses by 2.2 ps at SS on one endpoint,
because a long wire from a top register to a slice pin carries 156 ps of delay. Six clock pins
have too much slew at TT, because their leaf buffer stands 70 um away from them. The flat timing
of both levels misses setup by 99 ps, because the same signal ends at the enable of the slice's
root clock gate, which needs far more time than the slice's timing view states. The top's
remaining failed checks, drc and electrical, failed only on stale pending rows, and its levels
check fails because it reads the slice's release report.

The SRAMs have a typical Liberty view only, and the constraints carry 10% derates on them
instead of 5%. A figure that rests on those views, on the SRAM power estimates or on the slice's
abstract views is marked as an estimate. Setup is judged at SS (0.63 V, 100 C) and hold at FF
unless a row says otherwise, with 5% OCV derates, 30 ps of setup and 10 ps of hold uncertainty
and extracted parasitics.


Sign-off verdicts
=================

.. list-table:: Sign-off of the release run (make signoff on c5aa06a)
   :header-rows: 1

   * - level and command
     - run
     - verdict
     - failed checks
   * - tdi_slice, ``signoff run signoff/tdi_slice.toml``
     - slice-final-4
     - pass, 29 checks
     - none
   * - tdi_slice, ``signoff run --release``
     - slice-final-4
     - fail, 28 passed
     - mutants
   * - tdi_top, ``signoff run signoff/tdi_top.toml``
     - top-final-6
     - fail, 25 passed
     - drc, slack, clocks, electrical, levels
   * - tdi_top, ``signoff run --release``
     - top-final-6
     - fail
     - the same as its sign-off

The slice's release run counts only the primary bench, tb/tdi_tb.sv, which kills 25 of 30 mutants
(83.3%) against the bar of at least 85%. The slice's own bench does not count at a release.
Mutants 7, 12, 17, 20 and 31 survive, and none of them changes anything that the specification
defines at the top's ports.

In the top's run the electrical and drc checks failed only on stale pending rows, and no figure
under them failed. Slew is clean, and the DRC deck found 0 judged markers on the 216 of 1,080
windows it covered.


Timing
======

Both levels linked
------------------

``make flat-timing`` reads the top's and the slice's final netlists, each with its own extracted
parasitics, and times every mode at SS and FF with propagated clocks (``scripts/flat_timing.py``).
It is the deciding check for the paths between the levels. The SDC constrains func and mbist
alike, so their figures agree.

.. list-table:: Flat timing (make flat-timing on top-final-6 and slice-final-4, ps)
   :header-rows: 1

   * - mode
     - corner
     - worst setup
     - worst hold
     - worst across the levels
   * - func and mbist
     - SS
     - -99
     - +27
     - setup -99
   * - func and mbist
     - FF
     - +201
     - +1
     - hold +35
   * - shift
     - SS
     - +109
     - +27
     -
   * - shift
     - FF
     - +241
     - +1
     - hold +9

The check failed on the setup at SS and stopped the timing checks of ``make signoff`` there.

.. list-table:: Worst setup path (ps)
   :header-rows: 1

   * - check and run
     - slack
     - path
   * - flat timing, func and mbist at SS (top-final-6 with slice-final-4)
     - -99
     - ``u_regs.cfg_req[2]`` to the enable of ``u_slice_2/u_root_gate.u_icg``
   * - the top alone, func and mbist at SS (signoff run on top-final-6, estimate)
     - -2.2
     - ``u_regs.cfg_req[2]`` to the pin ``u_slice_2/cfg_req``

In the flat timing ``u_regs.cfg_req[2]`` is clocked at 675 ps, behind the engine's clock gate.
Its signal crosses 260 ps of wire and then the slice's input buffer and wake logic to the root
clock gate of ``u_slice_2``, whose clock arrives at 237 ps at the slice pin and which needs 76 ps
of setup. The slice's timing view gives the pin ``cfg_req`` a setup of 245 ps, but the flat path
needs about 366 ps, so the view understates the requirement. The top alone, timing through that
view, sees the same path fail by only 2.2 ps, on one of its 7,168 endpoints, with a 48 fF wire
and 156 ps of wire delay.

.. list-table:: Clock insertion in the flat timing (make flat-timing on top-final-6 and slice-final-4, ps)
   :header-rows: 1

   * - corner
     - insertion of all registers
     - skew across both levels
   * - SS
     - 520 to 752
     - 164
   * - FF
     - 315 to 456
     - 101

After release 1.0
-----------------

The view's setup arc on ``cfg_req`` was one number taken at an ideal input edge, while the top
drove the pin through 153 ps of unbuffered wire at 462 ps of slew. Since 0f4ba5d the slice's
views limit each data input to 80 ps of slew and take their setup arcs at that slew. The flat
check also counts the port budgets from the mean arrival at the top's own registers, as sign-off
and these notes do, where it had let the slices' registers move the mean 34 ps later. The top
built against the new views (``top-final-8``, ``make signoff`` on 0f4ba5d,
runs/flat_timing_slew.rst) gives:

.. list-table:: Flat timing of top-final-8 with slice-final-4 (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - across the slice pins, setup / hold
   * - func, mbist
     - SS
     - -36.2 (7 endpoints)
     - +19
     - -36.2 / +103
   * - func, mbist
     - FF
     - +173
     - +1
     - +405 / +38
   * - shift
     - SS
     - +100
     - +19
     - +468 / +29
   * - shift
     - FF
     - +232
     - +1
     - +682 / +13

The ``cfg_req`` path now has +37.0 ps. The worst path runs from ``u_mbist.slice_mode`` through
``bist_mode`` into the root clock gate of ``u_slice_2`` (-36.2 ps, -18.4 ps in the top's own
sign-off), where a BUFx2 of the top's ECO drives the slice's own input wire. The egress entry
gates miss by 7.2 ps in both analyses.

The top then gave each slice its own copy of the MBIST mode register and placed the core reset
synchronizer between the slices' ``rst_n`` pins (``top-final-9``, ``make signoff`` on abe75ca with
the ECO of 2fa41b9, runs/top_final9.rst). Flat timing of ``top-final-9`` with ``slice-final-4``
(``make flat-timing``, both levels extracted, port budgets against the top's mean of 595.4 ps)::

    mode   corner    setup     hold  cross setup  cross hold
    func   SS       -0.003    0.014       -0.003       0.115
    func   FF        0.181   -0.006        0.407       0.021
    mbist  SS       -0.003    0.014       -0.003       0.115
    mbist  FF        0.181   -0.006        0.407       0.021
    shift  SS        0.072    0.007        0.445       0.025
    shift  FF        0.223   -0.006        0.664       0.016

The worst setup path now runs from ``u_mbist.slice_valid``, clocked behind one of the ECO's
far-sink buffers, into the root clock gate of ``u_slice_3`` (-3.0 ps, 2 endpoints). The hold miss
(-6.5 ps at FF) is the top's scan hop from ``g_ingress[3].u_station.ready_q[0]`` into
``g_desc[1].u_collar.func_addr_q[0]``, which the top's own sign-off also reports.

The top's ECO then hung its far-sink buffers beside their leaf buffer, moved the clock gates of
port registers into the skew window and repaired setup and hold a second time on its own routed
result (``top-final-10``, ``make signoff`` on 16b4950 and d6f9ec6, runs/top_final10.rst). Flat
timing of ``top-final-10`` with ``slice-final-4``::

    mode   corner    setup     hold  cross setup  cross hold
    func   SS       -0.002    0.027       -0.002       0.115
    func   FF        0.183    0.001        0.421       0.025
    mbist  SS       -0.002    0.027       -0.002       0.115
    mbist  FF        0.183    0.001        0.421       0.025
    shift  SS        0.073    0.011        0.446       0.020
    shift  FF        0.224    0.001        0.664       0.012

Hold passes. One endpoint misses setup by 2.0 ps, from ``u_slice_0``'s ``desc_carrier[1]``
through a BUFx5 with 55 loads into ``u_sof_drops.count[102]``. The top's own sign-off times it at
+6.9 ps on the slice's view, and the flat path is slower in two places: the slice output
(855.8 ps against 851.1) and the BUFx5 behind it (4.2 ps).

Each level alone
----------------

.. list-table:: Sign-off slack of tdi_slice (signoff run signoff/tdi_slice.toml on slice-final-4, ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func and mbist
     - +29.4
     - +292.8
     - +411.2
   * - setup, shift
     - +4,454.8
     - +4,523.0
     - +4,557.7
   * - hold, func and mbist
     - +18.5
     - +11.8
     - +1.0
   * - hold, shift
     - +18.8
     -
     - +1.0

.. list-table:: Sign-off slack of tdi_top, setup / hold (signoff run signoff/tdi_top.toml on top-final-10, ps, estimate through the slice views)
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +6.9 / +32.2
     - +126.2 / +23.1
     - +183.5 / +11.5
   * - mbist
     - +6.9 / +32.2
     - +126.2 / +23.1
     - +183.5 / +11.5
   * - shift
     - +73.3 / +11.1
     - +170.5 / +7.9
     - +223.8 / +11.5

The slice's hold repair left 7,820 hold buffers in ``slice-final-4``.

.. list-table:: Hold buffers of tdi_slice by class (slice-final-4)
   :header-rows: 1

   * - class
     - buffers
   * - SRAM inputs
     - 1,150
   * - scan
     - 3,278
   * - functional
     - 3,392
   * - all
     - 7,820

Clock trees
-----------

.. list-table:: Clock trees of each level (sign-off runs on slice-final-4 and top-final-10, ps)
   :header-rows: 1

   * - figure
     - tdi_slice
     - tdi_top
   * - mean ``clk`` latency, SS / TT / FF
     - 385.4 / 272.9 / 210.7
     - 591.9 / 448.1 / 365.3
   * - mean ``pclk`` latency, SS
     -
     - 661.7
   * - clock skew
     - 57.9
     - 120.7
   * - port skew, limit 50
     - 32.3
     - 38.0
   * - worst clock-pin slew, limit 60 at TT
     - 56.3
     - 43.0

On ``top-final-6`` six ``u_mbist.slice_addr`` flops, 70 um from their leaf buffer, slewed 86.1 ps
at TT. The top's ECO now gives such far flops a buffer of their own beside the leaf buffer.

Verification
============

.. list-table:: Benches, coverage and mutants (sign-off runs on slice-final-4 and top-final-6)
   :header-rows: 1

   * - level
     - coverage, lines / branches
     - mutants killed
     - control
   * - tdi_slice, both benches
     - 100% / 100%
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
   * - tdi_slice, top-level bench alone (release)
     - 100% / 99.6%
     - 25 of 30 (83.3%), bar 85%
     -
   * - tdi_top
     - 100% / 99.77%
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)

The top's bench passed 16 of 16 runs, and its gate-level runs on the synthesized and final
netlists passed 24 of 24 in the sign-off of ``top-final-6``.


Memory BIST
===========

March C- runs on all 36 SRAMs at once: 4 setup cycles, 10 x 256 = 2,560 operation cycles and 16
drain cycles. The bench's ``mbist`` run reads the count from MBIST_CYCLES and checks it against
its own count of the run.

.. list-table:: MBIST runs of the top-level bench (signoff run --only design,bench, 41fe724)
   :header-rows: 1

   * - run
     - fault injected
     - MBIST_FAIL_SLICE expected and read
     - MBIST_FAIL_TOP expected and read
     - result
   * - ``mbist``
     - none
     - 0x0000_0000
     - 0x0
     - pass, 2,580 cycles against the bound of 30,000
   * - ``mbist_fault``
     - bit 17 of bank 5 of slice 2 stuck at 1
     - 0x0020_0000 (bit 21)
     - 0x0
     - pass
   * - ``latency``
     - bit 0 of bank 6 of slice 3 stuck at 1
     - 0x4000_0000 (bit 30)
     - 0x0
     - pass
   * - ``backpressure``
     - bit 29 of all four descriptor memories stuck at 1
     - 0x0000_0000
     - 0xF
     - pass
   * - ``config``
     - bit 33 of the descriptor memory of slice 3 stuck at 1
     - 0x0000_0000
     - 0x8 (bit 3)
     - pass

Each run compares the whole register against the expected value, so a run passes only when
exactly the chosen macros are flagged. The slice's own bench repeats the stuck-bit run at the
slice's ports (``slice_bist``, bank 5). The same runs are among the 16 bench runs and the 24
gate-level runs that passed in the sign-off of ``top-final-6``.

.. list-table:: BIST muxes (make bist-mux on slice-final-4 and top-final-6)
   :header-rows: 1

   * - level
     - SRAM input pins
     - 2:1 BIST muxes between a register and each pin
   * - tdi_slice (8 SRAMs)
     - 592
     - 1 on every pin
   * - tdi_top (4 SRAMs)
     - 176
     - 1 on every pin


Power
=====

Idle is the window after the workload in which every carrier stays enabled, no beat arrives and
the APB is quiet. Full load is the workload's steady state, with 32 values per cycle in over the
four ingress ports and 32 out over both LDPC ports. ``make idle-power``
(``scripts/idle_power.py``) runs the top-level bench's workload on the final netlists of both
levels in a gate-level Verilator model, dumps the activity of each window as a VCD and computes
the power at TT with each level's extracted parasitics. The requirement is on standard-cell power.
For the release run the check was started separately, after the flat timing had stopped the
checks of ``make signoff``.

.. list-table:: Idle power (make idle-power on top-final-6 and slice-final-4, TT)
   :header-rows: 1

   * - window
     - standard cells (mW)
   * - full load
     - 90.10
   * - idle
     - 2.417
   * - idle over full load
     - 2.68%, limit 15%

.. list-table:: Power on the workload (sign-off runs, estimate)
   :header-rows: 1

   * - level
     - total (mW)
     - of which SRAMs or macros (mW)
   * - tdi_slice (slice-final-4)
     - 47.7
     - 37.1 in the SRAMs
   * - tdi_top (top-final-6)
     - 214.6
     - 210.2 in the macros, the slices' own figures included


Scan and test
=============

.. list-table:: Scan chains (make scan-chains on slice-final-4 and top-final-6)
   :header-rows: 1

   * - partition
     - chains
     - flops per chain
     - limit
   * - each slice
     - 8
     - 861 or 862 (6,890 flops)
     - 1,000
   * - the top
     - 4
     - 793 or 794 (3,175 flops)
     - 950

``scan-chains`` traces every chain in the final netlists and found no error. It counts the 32
slice chains through the top as well, and it finds the lockup latch ``scan_lockup_pclk`` between
the ``pclk`` flops and the ``clk`` flops of the chain of ``scan_in[35]``. ``scan-shift`` shifted a
pattern through all 36 chains of the die in one simulation (the top's netlist with the slice
netlists inside, 30,735 scan flops in 2,200 shift cycles) and through the eight chains of the
slice alone, and every chain was flushed. The benches hold ``scan_en`` and ``scan_mode`` high and
every functional input idle, so the flops behind the clock gates shift only because
``scan_mode`` forces the gates on.

.. list-table:: Shift timing at 100 MHz (ps)
   :header-rows: 1

   * - level and run
     - setup, SS
     - hold, FF
   * - tdi_slice (signoff run on slice-final-4)
     - +4,454.8
     - +1.0
   * - tdi_top (signoff run on top-final-6, estimate through the slice views)
     - +109.1
     - +7.2
   * - both linked (make flat-timing on top-final-6 and slice-final-4)
     - +109
     - +1

``make xprop`` found no unknown control output after reset in the RTL and the final netlists of
both levels (slice-final-4 and top-final-6).


SLVT share
==========

.. list-table:: SLVT cells (make vt-share on slice-final-4 and top-final-6)
   :header-rows: 1

   * - level
     - cells
     - SLVT share
     - limit
   * - tdi_slice
     - 44,875
     - 8.95%
     - 35%
   * - tdi_top, its own cells
     - 21,599
     - 7.77%
     - 35%
   * - the die (four slices and the top)
     - 201,099
     - 8.82%
     - 35%


Static IR drop
==============

Sign-off computes the static drop at the workload's power, with each 256x64 SRAM loaded with
3 mW and each 256x34 SRAM with 2 mW, so every drop is an estimate. The top's analysis feeds the
mesh at the bump points of signoff/tdi_top.toml. The 2% limit is shared as 0.5% inside each slice
and 1.5% in the top's mesh, because the drops of the two levels add.

.. list-table:: Static IR drop (sign-off runs, estimate)
   :header-rows: 1

   * - level
     - worst static drop
     - share of the 2% limit
     - run
   * - tdi_slice
     - 0.28% (1.9 mV)
     - 0.5%
     - slice-final-4
   * - tdi_top
     - 1.21% (8.5 mV)
     - 1.5%
     - top-final-6
   * - both levels, sum of the two
     - 1.49%
     - 2%
     - slice-final-4 and top-final-6

The two grids were not analysed as one. The sum of the two worst drops bounds their combined drop
from above, and it stays within the limit.


Area
====

.. list-table:: Outlines and utilization
   :header-rows: 1

   * - item
     - value
     - run, command
   * - slice core
     - 116.964 x 188.460 um, 22,043 um2
     - slice-final-4
   * - slice die
     - 119.124 x 190.620 um, 22,707 um2, goal at most 23,500 um2
     - slice-final-4
   * - slice cells
     - 44,876 placed, 33,820 of them logic by sign-off's count
     - signoff run on slice-final-4
   * - slice standard cells, taps, SRAMs
     - 6,132.5 um2, 100.4 um2, 5,617.9 um2
     - signoff run on slice-final-4
   * - slice utilization
     - 53.76%, target 52% +/- 3
     - make utilization on slice-final-4
   * - top die
     - 268.488 x 393.39 um, 105,620 um2
     - top-final-6
   * - the top's own cells
     - 21,633 placed (16,267 after synthesis), 2,822.7 um2, 3,183 registers
     - signoff run on top-final-6

Both levels route with 0 markers and pass LVS in their sign-off runs.


Hand-off views
==============

``make views`` wrote every view of both levels from the final databases of ``slice-final-4`` and
``top-final-6`` in their build folders, and ``check-views`` passed on both levels.

.. list-table:: Views checked (make views on slice-final-4 and top-final-6)
   :header-rows: 1

   * - level
     - port bits (in, out)
     - buses and single ports
     - supply pins
     - check-views
   * - tdi_slice
     - 392 (173, 219)
     - 18 and 26
     - VDD, VSS
     - pass
   * - tdi_top
     - 658 (358, 300)
     - 19 and 23
     - VDD, VSS
     - pass

The view script measures the clock-tree arcs of each clock over every sink, the slices' registers
included, because ``write_timing_model`` leaves the slices' own trees out of the top's arcs. The
arcs written are in doc/integration.rst. The clock-to-output tables of the top's views were not
summarized for this run.


Not run
=======

- TNS and the count of failing endpoints of the flat timing.
- Capture at speed in scan, and any transition-fault analysis.
- One IR analysis of the slices' and the top's grids together.
- The DRC deck on the 864 windows of the top that it did not cover.
- The clock gates' share of the idle and full-load power.
- Any figure at SS or FF for the SRAMs themselves, which have no such views.
