======================
Cheongju-TDI results
======================

The figures below are measured on the two final databases of release 1.0: ``slice-final-4`` (the
slice) and ``top-final-12`` (the top, built against the views of ``slice-final-4``). Both were
made by one ``make signoff`` on a clean checkout of f37e579 with an empty build folder, which
took 4 h 11 min to the top's final database and, with the last two top stages and the top's sign-off run again after a fix of the Vt-swap stage, 5 h 56 min in all (runs/top_final12.rst); the slice's stages gave the netlist of ``slice-final-4`` bit
for bit. The runs are listed in runs/README.rst, and earlier results of the top in its run
records there. Every table names the command and the run that produced it.

The slice passes its own sign-off; its release run fails the bar for mutants, because at a
release only the primary bench counts and that bench alone kills too few of them. The top passes
every check of its sign-off but one, record, which failed because runs/signoff.csv still held the
figures of ``top-final-9`` (wire length 264,186 um recorded against 270,036 um measured). The
file now holds this run's figures (07f09d2), and the top's sign-off run on it ended ``SIGNOFF PASS
tdi_top: 30 passed``. The top's release run fails only on levels, which reads the slice's release
report. Flat timing of both levels passes in every
mode at SS and FF.

The SRAMs have a typical Liberty view only, and the constraints carry 10% derates on them
instead of 5%. A figure that rests on those views, on the SRAM power estimates or on the slice's
abstract views is marked as an estimate. Setup is judged at SS (0.63 V, 100 C) and hold at FF
unless a row says otherwise, with 5% OCV derates, 30 ps of setup and 10 ps of hold uncertainty
and extracted parasitics.


The current design
==================

Release 1.0 loses a frame when a slice's read gate closes while a claim engine still wants a
pop, and an APB read answered just before ``rst_n`` can end with ``pslverr`` 0 and ``prdata`` 0
(doc/release_notes.rst). The design of bf97400 has both fixes, and the flow of bed2858 lays it
out. ``make signoff`` of bed2858 on a clean clone built and signed off the slice
(``slice-final-10``, the netlist and views of ``slice-final-9`` bit for bit) and stopped in the
top's clock-tree stage, so the top has no sign-off from a clean checkout of this flow
(runs/top_final17.rst). ``top-final-17`` is the top laid out by bed2858's ECO and later stages on
the placement and route of b970eef's ``make signoff``, against ``slice-final-9``; the table gives
it and the slice. The sections after this one give release 1.0.

.. list-table:: The current design (sign-off of slice-final-10 and top-final-17, ps unless noted)
   :header-rows: 1

   * - item
     - tdi_slice
     - tdi_top
   * - verdict
     - SIGNOFF PASS, 28 checks (lock not judged outside the project's folder)
     - SIGNOFF PASS, 29 checks (lock not judged outside the project's folder)
   * - setup, func and mbist, SS / TT / FF
     - +18.1 / +300.9 / +424.5
     - +6.0 / +132.3 / +185.3
   * - hold, func and mbist, SS / TT / FF
     - +22.9 / +12.6 / +3.8
     - +15.0 / +7.4 / +4.6
   * - shift, setup SS and hold FF
     - +4,439.0, +3.8
     - +101.8, +4.6
   * - port skew (clk) at SS
     - 25.5
     - 43.7
   * - clock, mean latency at SS and skew
     - 390.6, 59.1
     - 671.2, 116.0
   * - IR drop, worst rail
     - 0.40%
     - 1.21%
   * - utilization, cells
     - 54.09%, 45,899 (8,711 hold buffers)
     - 22,173 placed cells
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0
   * - mutants, coverage
     - 26 of 30 (17 of 20); 100%, 100%
     - 28 of 30 (16 of 20); 100%, 99.77%

Flat timing of the two passes in every mode: setup +12 ps at SS in func and mbist (+12 ps across
the slices' edge), hold +4 ps at FF, shift setup +102 ps. Every other project check passes (scan,
BIST muxes, unknown outputs, utilization, SLVT 7.89% of the die, idle power 2.51% of full load).
The worst slice input slews 66.2 ps at SS (``u_slice_2/desc_rsp_valid``) against the slices' 80 ps
limit. The worst setup path at SS runs from ``u_regs.cfg_req[2]`` into ``u_slice_2/cfg_req``
through a repeater that the second ECO round put on a 141 um wire.


Sign-off verdicts
=================

.. list-table:: Sign-off of the release run (make signoff on f37e579, then signoff run --release)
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
     - top-final-12
     - fail, 29 passed
     - record (runs/signoff.csv held the figures of top-final-9)
   * - tdi_top, ``signoff run signoff/tdi_top.toml`` on 07f09d2 (record rewritten)
     - top-final-12
     - pass, 30 checks
     - none
   * - tdi_top, ``signoff run --release`` on 07f09d2
     - top-final-12
     - fail, 29 passed
     - levels (the slice's release report says FAIL)

The slice's release run counts only the primary bench, tb/tdi_tb.sv, which kills 25 of 30 mutants
(83.3%) against the bar of at least 85%. The slice's own bench, which kills 26 of 30 with it, does
not count at a release. Of the five survivors, one (the reset value of ``out_tag``) is caught by
the slice bench only, and none changes anything that the specification defines at the top's
ports: the other four are a token's pending flag, the clock gate's wake term, bit 11 of a reply
length compared with 2025, and a queue entry's reset data.


Timing
======

Both levels linked
------------------

``make flat-timing`` reads the top's and the slice's final netlists, each with its own extracted
parasitics, and times every mode at SS and FF with propagated clocks (``scripts/flat_timing.py``).
It is the deciding check for the paths between the levels. Port budgets count from the mean
clock arrival at the top's own registers. The SDC constrains func and mbist alike, so their
figures agree.

.. list-table:: Flat timing (make flat-timing on top-final-12 and slice-final-4, ps)
   :header-rows: 1

   * - mode
     - corner
     - worst setup
     - worst hold
     - across the slices' edge, setup / hold
     - clock insertion of all registers and SRAMs
   * - func and mbist
     - SS
     - +10.4
     - +8.7
     - +13.4 / +84.0
     - 515.2 to 756.7
   * - func and mbist
     - FF
     - +157.7
     - +1.0
     - +400.7 / +34.7
     - 308.7 to 457.0
   * - shift
     - SS
     - +111.9
     - +8.7
     - +466.3 / +9.5
     - 515.2 to 756.7
   * - shift
     - FF
     - +258.5
     - +1.0
     - +689.0 / +4.2
     - 308.7 to 457.0

Every loaded net carried parasitics (0 unannotated), no endpoint violated, and the six sessions
took 1,137 s. Port budgets counted from 583.6 ps at SS, the mean ``clk`` arrival at the top's own
registers. The skew across both levels is 173.8 ps at SS and 109.0 ps at FF.

.. list-table:: Worst setup path of each kind, func at SS (make flat-timing on top-final-12 and slice-final-4, ps)
   :header-rows: 1

   * - kind
     - slack
     - path
   * - inside the top (an input port)
     - +10.4
     - ``ldpc1_ready`` (500 ps of external delay) to ``u_arbiter.credit_q[6]``
   * - slice to top
     - +13.4
     - ``u_slice_1/u_desc.desc_carrier[0]`` to the enable of ``g_desc[1].u_collar.u_gate_func.u_icg``
   * - top to slice
     - +84.0
     - ``g_ingress[2].u_station.slice_data[21]`` to ``u_slice_2/u_ingress.stage_data[21]``

The worst path's end, from ``func_SS.rpt``::

    Startpoint: ldpc1_ready (input port clocked by clk)
    Endpoint: u_arbiter.credit_q[6]$_SDFF_PN0_
        10    9.1   23.4   33.1 1528.4 ^ clkbuf_3_7_0_u_arbiter.arbiter_clk/Y (BUFx8_ASAP7_75t_L)
                    24.0    1.9 1530.3 ^ u_arbiter.credit_q[6]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                          -30.0 1500.3   clock uncertainty
                          -33.1 1467.2   library setup time
                               -1456.8   data arrival time
                                  10.4   slack (MET)

This is the path that missed by 0.015 ps in ``top-final-11``. The next slice-to-top paths run
from ``u_slice_3``'s ``out_port`` into the arbiter's credit registers (+20.0 ps) and from the
slices' ``desc_carrier`` into ``u_sof_drops`` (+21.5 ps).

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
     - +11.8
     - +1.0

.. list-table:: Sign-off slack of tdi_top, setup / hold (signoff run signoff/tdi_top.toml on top-final-12, ps, estimate through the slice views)
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +13.1 / +11.2
     - +107.8 / +6.6
     - +156.4 / +5.9
   * - mbist
     - +13.1 / +11.2
     - +107.8 / +6.6
     - +156.4 / +5.9
   * - shift
     - +111.9 / +11.2
     - +209.5 / +6.6
     - +258.5 / +5.9

The worst setup path is ``ldpc1_ready`` into ``u_arbiter.credit_q[6]`` and the worst hold path
``in0_tag[13]`` into ``g_ingress[0].u_station.g_stage[0].stage_tag_q[13]`` (FF); 22,404
endpoints were timed.

The top's last flow stage swapped no cell, since the routed top had +11.28 ps of setup at SS in its view, over the 5 ps margin; it on the routed database to a faster Vt flavor of
the same footprint (``flow/top/eco_vt.tcl``), without changing a wire.

The slice's hold repair left 7,820 hold buffers in ``slice-final-4`` (``make slice-hold-report``).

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

.. list-table:: Clock trees of each level (sign-off runs on slice-final-4 and top-final-12, ps)
   :header-rows: 1

   * - figure
     - tdi_slice
     - tdi_top
   * - mean ``clk`` latency, SS / TT / FF
     - 385.4 / 272.9 / 210.7
     - 583.5 / 440.6 / 357.8
   * - mean ``pclk`` latency, SS
     -
     - 663.3
   * - clock skew
     - 57.9
     - 117.5
   * - port skew, limit 50
     - 32.3
     - 46.2
   * - worst clock-pin slew, limit 60 at TT
     - 56.3
     - 46.4


Verification
============

.. list-table:: Benches, coverage and mutants (sign-off runs on slice-final-4 and top-final-12)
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

The top's bench passed 12 of 12 runs, and its gate-level runs on the synthesized and final
netlists passed 24 of 24, each from three random starts and all ones.


Memory BIST
===========

March C- runs on all 36 SRAMs at once: 4 setup cycles, 10 x 256 = 2,560 operation cycles and 16
drain cycles. The bench's ``mbist`` run reads the count from MBIST_CYCLES and checks it against
its own count of the run.

.. list-table:: MBIST runs of the top-level bench (signoff run on top-final-12)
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
slice's ports (``slice_bist``, bank 5). The same runs are among the bench runs and the gate-level
runs on the synthesized and final netlists that passed in both sign-off runs.

.. list-table:: BIST muxes (make bist-mux on slice-final-4 and top-final-12)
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

.. list-table:: Idle power (make idle-power on top-final-12 and slice-final-4, TT)
   :header-rows: 1

   * - window
     - standard cells (mW)
   * - full load
     - 90.736
   * - idle
     - 2.3331
   * - idle over full load
     - 2.57%, limit 15%

.. list-table:: Power on the workload (sign-off runs, estimate)
   :header-rows: 1

   * - level
     - total (mW)
     - of which SRAMs or macros (mW)
   * - tdi_slice (slice-final-4)
     - 47.7
     - 37.1 in the SRAMs
   * - tdi_top (top-final-12)
     - 214.7
     - 210.2 in the macros, the slices' own figures included


Scan and test
=============

.. list-table:: Scan chains (make scan-chains on slice-final-4 and top-final-12)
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
     - 794 or 795 (3,179 flops)
     - 950

``scan-chains`` traces every chain in the final netlists and found no error. It counts the 32
slice chains through the top as well, and it finds the lockup latch ``scan_lockup_pclk`` between
the ``pclk`` flops and the ``clk`` flops of the chain of ``scan_in[35]``; the top's eight
registers without scan are the reset synchronizers' stages. ``scan-shift`` shifted a pattern
through all 36 chains of the die in one simulation (the top's netlist with the slice netlists
inside, 30,739 scan flops in 2,200 shift cycles) and through the eight chains of the slice alone,
and every chain was flushed. The benches hold ``scan_en`` and ``scan_mode`` high and every
functional input idle, so the flops behind the clock gates shift only because ``scan_mode``
forces the gates on.

.. list-table:: Shift timing at 100 MHz (ps)
   :header-rows: 1

   * - level and run
     - setup, SS
     - hold, FF
   * - tdi_slice (signoff run on slice-final-4)
     - +4,454.8
     - +1.0
   * - tdi_top (signoff run on top-final-12, estimate through the slice views)
     - +111.9
     - +5.9
   * - both linked (make flat-timing on top-final-12 and slice-final-4)
     - +111.9
     - +1.0

``make xprop`` found no unknown control output after reset in the RTL and the final netlists of
both levels (slice-final-4 and top-final-12).


SLVT share
==========

.. list-table:: SLVT cells (make vt-share on slice-final-4 and top-final-12)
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
     - 22,490
     - 5.00%
     - 35%
   * - the die (four slices and the top)
     - 201,990
     - 8.51%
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
     - 0.28% (1.9 mV, VSS)
     - 0.5%
     - slice-final-4
   * - tdi_top
     - 1.21% (8.5 mV, VSS, over ``u_slice_3``; VDD 1.05%)
     - 1.5%
     - top-final-12
   * - both levels, sum of the two
     - 1.49%
     - 2%
     - slice-final-4 and top-final-12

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
     - top-final-12
   * - the top's own cells
     - 22,524 placed (16,234 after synthesis), 2,907.1 um2, 3,187 registers
     - signoff run on top-final-12

Both levels route with 0 markers, pass the DRC deck and pass LVS in their sign-off runs.


Hand-off views
==============

``make views`` wrote every view of both levels from the final databases of ``slice-final-4`` and
``top-final-12`` in the build folder of the release run (280 s), and ``check-views`` passed on both
levels.

.. list-table:: Views checked (make views on slice-final-4 and top-final-12)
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
arcs written are in doc/integration.rst.


Not run
=======

- TNS and the count of failing endpoints of the flat timing.
- Capture at speed in scan, and any transition-fault analysis.
- One IR analysis of the slices' and the top's grids together.
- The clock gates' share of the idle and full-load power.
- Any figure at SS or FF for the SRAMs themselves, which have no such views.
