======================
Cheongju-TDI results
======================

The figures below are measured on the two final databases of release 1.0: ``slice-final-1``
(the slice, built at e20be84 from the RTL that has not changed since 194b23f) and
``top-final-3`` (the top, built at 420e2da from the RTL frozen at 4c96400, against the views of
``slice-final-1``). The runs are listed in runs/README.rst and described in runs/slice_route.rst
and runs/top_route.rst. Every table names the command, the run and the commit that produced it,
so a later run replaces the rows of its own table.

The SRAMs have a typical Liberty view only, and the constraints carry 10% derates on them
instead of 5%. A figure that rests on those views, on the SRAM power estimates or on the slice's
abstract views is marked as an estimate. Setup is judged at SS (0.63 V, 100 C) and hold at FF
unless a row says otherwise, with 5% OCV derates, 30 ps of setup and 10 ps of hold uncertainty
and extracted parasitics.


Timing
======

Both levels linked
------------------

``make flat-timing`` reads the top's and the slice's final netlists, each with its own extracted
parasitics, and times every mode at SS and FF with propagated clocks (``scripts/flat_timing.py``).
It is the deciding check for the paths between the levels. The check does not report TNS, so the
TNS column is taken from the top's own final report, which times the slices through their views
and is therefore an estimate.

.. list-table:: Flat timing (make flat-timing on top-final-3 and slice-final-1, 420e2da)
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ps)
     - setup endpoints failing
     - worst hold (ps)
     - hold endpoints failing
     - TNS of the top alone, setup / hold (ps, estimate)
   * - func
     - SS
     - -87.8
     - 641
     - -3.2
     - 5
     - -1,343.7 / -1.1
   * - func
     - FF
     - +184.3
     - 0
     - -11.0
     - 23
     - 0 / -0.3
   * - mbist
     - SS
     - -87.8
     - 641
     - -3.2
     - 5
     - -1,343.7 / -1.1
   * - mbist
     - FF
     - +184.3
     - 0
     - -11.0
     - 23
     - 0 / -0.3
   * - shift
     - SS
     - +131.6
     - 0
     - -3.2
     - 5
     - 0 / 0
   * - shift
     - FF
     - +254.4
     - 0
     - -39.3
     - 33
     - 0 / -102.5

The SDC constrains func and mbist alike, so their figures agree. The worst path of each kind, from the same reports (the top
alone for the paths inside the top, since the flat report lists its crossings separately):

.. list-table:: Worst paths by kind (ps)
   :header-rows: 1

   * - kind
     - mode and check
     - slack
     - path
     - source
   * - top to slice
     - func and mbist, setup at SS
     - -87.8
     - ``g_desc[0].u_ring.rsp_valid`` to ``u_slice_0/g_carrier[2].u_claim.entry[3][0]``
       (descriptor reply into the claim engine)
     - flat
   * - slice to top
     - func and mbist, setup at SS
     - -77.1
     - ``u_slice_3/u_egress.busy`` to ``g_egress[0].u_egress.xbar_codes_q[25]`` (slice output
       into the egress crossbar)
     - flat
   * - inside the top
     - func and mbist, setup at SS
     - -16.1
     - ``ldpc1_ready`` to the enable of ``g_egress[1].u_egress.g_entry[3].u_gate.u_icg``
     - top alone, estimate
   * - slice to top
     - func and mbist, hold at FF
     - +23.6
     - ``u_slice_0/u_desc.desc_wdata[27]`` to ``g_desc[0].u_collar.func_wdata_q[27]``
     - flat
   * - inside the top
     - func and mbist, hold at FF
     - -11.0
     - ``in1_tag[0]`` to ``g_ingress[1].u_station.g_stage[0].stage_tag_q[0]``
     - flat
   * - inside the top
     - shift, hold at FF
     - -39.3
     - ``u_apb.apb_clear_ack_q`` to ``u_apb.u_sync_clk.meta[0]`` (first stage of an APB
       synchronizer, ``pclk`` to ``clk`` timed as one clock)
     - flat

Across the slice boundary the worst hold is +23.6 ps at FF in func and mbist, and +12.6 ps in
shift (``scan_in[24]`` into ``u_slice_3``). The top alone, timing the slices through their views,
gives +3.6 ps at the pin of the worst top-to-slice path (``u_slice_0/desc_rsp_valid``), so the
views are optimistic for that path, which is one reason the flat timing decides. runs/top_route.rst
traces the slice-to-top misses to the slices' registers, which sit 29 to 38 ps after the top's
mean at SS, and the crossbar registers on early leaves of the top's tree.

.. list-table:: Clock insertion in the flat timing (ps, mean of the late arrivals)
   :header-rows: 1

   * - group
     - SS
     - FF
   * - the top's 3,087 registers
     - 667.6
     - 407.3
   * - the slices' registers (6,889 each)
     - 663.1 to 673.4
     - 391.5 to 400.2
   * - skew across both levels (latest less earliest late arrival)
     - 203.5
     - 123.1

Each level alone
----------------

.. list-table:: Sign-off slack of tdi_slice (signoff run on slice-final-1, e20be84, ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func and mbist
     - +30.7
     - +221.9
     - +308.2
   * - setup, shift
     - +4,424.9
     - +4,505.7
     - +4,550.0
   * - hold, every mode
     - +21.2
     - +16.1
     - +8.4
   * - mean clock arrival
     - 373.2
     - 264.1
     - 203.9

.. list-table:: Sign-off slack of tdi_top, setup / hold (signoff run on top-final-3, 420e2da, ps, estimate through the slice views)
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - -69.0 / -1.1
     - +114.0 / +1.6
     - +174.1 / -0.3
   * - mbist
     - -69.0 / -1.1
     - +114.0 / +1.6
     - +174.1 / -0.3
   * - shift
     - +131.6 / -1.1
     - +210.3 / -21.3
     - +254.4 / -39.3

Two more timing checks failed in the top's sign-off run. 20 pins exceed the 320 ps slew limit at
SS (worst 371.6 ps), and 44 of 3,184 clock pins have a slew of up to 82.9 ps against 60 ps at TT.
In the slice's run the port registers spread 65.5 ps against 50 ps at SS.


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
slice's ports (``slice_bist``, bank 5). The gate-level runs of the top's bench on the
synthesized and final netlists, from random and all-ones starts, passed 24 of 24 (``signoff run
--only gatesim`` on ``top-final-3``, 18adb92), and those of the slice's bench 24 of 24
(4c96400).

.. list-table:: BIST muxes (make bist-mux on slice-final-1 and top-final-3, 420e2da)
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


Idle power
==========

Idle is the window after the workload in which every carrier stays enabled, no beat arrives and
the APB is quiet. Full load is the workload's steady state, with 32 values per cycle in over the
four ingress ports and 32 out over both LDPC ports. ``make idle-power``
(``scripts/idle_power.py``) runs the top-level bench's workload on the final netlists of both
levels in a gate-level Verilator model, dumps the activity of each window as a VCD and computes
the power at TT with each level's extracted parasitics. The requirement is on standard-cell power,
so the SRAMs' figures, which come from their typical views, are shown apart.

.. list-table:: Idle power (make idle-power on top-final-3 and slice-final-1, 420e2da, TT)
   :header-rows: 1

   * - window
     - bench time (ns)
     - standard cells (mW)
     - of which leakage (mW)
     - SRAMs (mW, estimate)
   * - full load
     - 6,113.5 to 10,513.5
     - 90.250
     - 0.344
     - 101.614
   * - idle
     - 10,955.5 to 13,955.5
     - 2.136
     - 0.423
     - 15.400
   * - idle over full load
     -
     - 2.37%, limit 15%
     -
     -

All 717,323 pins of the model were annotated from the VCD in both windows. The share of the
clock gates in either window was not reported by the check and was not measured.


Scan and test
=============

.. list-table:: Scan chains (make scan-chains scan-shift on slice-final-1 and top-final-3, 420e2da)
   :header-rows: 1

   * - partition
     - chains
     - flops per chain
     - limit
   * - each slice
     - 8
     - 861 or 862 (6,889 flops)
     - 1,000
   * - the top
     - 4
     - 793 or 794
     - 950

``scan-chains`` traces every chain in the final netlists. Every scan flop is on a chain, no chain
ends on a synchronizer's first stage, and the lockup latch ``scan_lockup_pclk`` stands between
the ``pclk`` flops and the ``clk`` flops of the chain of ``scan_in[35]``. ``scan-shift`` shifted a
pattern through all 36 chains of the die in one simulation (the top's netlist with the slice
netlists inside) and through the eight chains of the slice alone, and every chain was flushed.
The benches hold ``scan_en`` and ``scan_mode`` high and every functional input idle, so the flops
behind the clock gates shift only because ``scan_mode`` forces the gates on.

.. list-table:: Shift timing at 100 MHz (sign-off runs, ps)
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
   * - tdi_slice (slice-final-1, e20be84)
     - +4,424.9
     - +8.4
   * - tdi_top (top-final-3, 420e2da, estimate through the slice views)
     - +131.6
     - -39.3
   * - both linked (flat timing, 420e2da)
     - +131.6
     - -39.3

``make xprop`` found no unknown control output after reset in the RTL and the final netlists of
both levels (420e2da).


SLVT share
==========

.. list-table:: SLVT cells (make vt-share on slice-final-1 and top-final-3, 420e2da)
   :header-rows: 1

   * - level
     - cells
     - SLVT share
     - limit
   * - tdi_slice
     - 46,464
     - 9.91%
     - 35%
   * - tdi_top, its own cells
     - 19,901
     - 8.28%
     - 35%
   * - the die (four slices and the top)
     - 205,757
     - 9.75%
     - 35%


Static IR drop
==============

Sign-off computes the static drop at the workload's power, with each 256x64 SRAM loaded with
3 mW and each 256x34 SRAM with 2 mW, so every drop is an estimate. The top's analysis feeds the
mesh at the bump points of signoff/tdi_top.toml.

.. list-table:: Static IR drop (signoff runs, estimate)
   :header-rows: 1

   * - level
     - worst static drop
     - share of the 2% limit
     - run, commit
   * - tdi_slice
     - 0.38% (2.6 mV)
     - 0.5%
     - slice-final-1, e20be84 and 677c9d9
   * - tdi_top
     - VDD 3.49%, VSS 2.51%
     - 1.5%
     - top-final-3, 420e2da
   * - both levels as one grid
     - not run
     - 2%
     -

The top's worst drop lies over ``u_slice_2`` and ``u_slice_1``, where the slices' M6 supply pins
join the top's M7 to M9 mesh. The two levels were not analysed as one grid. The sum of the two
worst figures, 3.87% on VDD, bounds their combined drop from above.


Area
====

.. list-table:: Outlines and utilization
   :header-rows: 1

   * - item
     - value
     - run, command
   * - slice core
     - 114.264 x 184.140 um, 21,040.6 um2
     - slice-final-1
   * - slice die
     - 116.424 x 186.300 um, 21,689.8 um2
     - slice-final-1
   * - slice standard cells, taps, SRAMs
     - 6,138.4 um2 (46,465 cells), 98.4 um2, 5,617.9 um2
     - slice-final-1
   * - slice utilization
     - 56.3%, target 52%
     - make utilization on slice-final-1
   * - slice outline for 52% at 1.6:1
     - core 118.962 x 191.700 um, die 121.122 x 193.860 um
     - derived from slice-final-1
   * - top die
     - 263.088 x 384.48 um, 101,152 um2
     - top-final-3
   * - the top's own standard cells
     - 2,683.4 um2
     - signoff run on top-final-3

A slice grown to the 52% outline grows the top's die with it, because the top's outline is derived
from the slice's die.


Hand-off views
==============

``make views`` wrote every view of both levels from copies of the final databases of
``slice-final-1`` and ``top-final-3`` (``VIEWS_SLICE_FINAL`` and ``VIEWS_TOP_FINAL`` pointed at
them), in about 12 minutes on two threads, and ``check-views`` passed on both levels. The slice's
LEF and Liberty views came out byte for byte the same as the views kept with the copy, which
``make slice-abstract`` wrote.

.. list-table:: Views checked (make views, 30fa9be)
   :header-rows: 1

   * - level
     - port bits (in, out)
     - buses
     - supply pins
     - check-views
   * - tdi_slice
     - 392 (173, 219)
     - 18
     - VDD, VSS
     - pass
   * - tdi_top
     - 658 (358, 300)
     - 19
     - VDD, VSS
     - pass

``write_timing_model`` gave the top's ``clk`` a max clock-tree arc that ends at the slices' clock
pins (250.8 ps at SS, below its min arc of 531.7 ps). The view script measures both arcs of each
clock over every sink instead, and its figures equal the tool's wherever the extreme sink is not
a slice. The arcs written are in doc/integration.rst.

.. list-table:: Clock-to-output range of the tdi_top views (ps, estimate)
   :header-rows: 1

   * - corner
     - clock to output
   * - SS
     - 756.7 to 998.0
   * - TT
     - 558.1 to 758.6
   * - FF
     - 434.3 to 624.8

The ranges count from the ``clk`` or ``pclk`` pin and include the block's insertion delay.


Not run
=======

- The ECO stages of both levels on their routed databases: the slice's was run on its
  global-routed database only, and the top's detailed route failed in all five attempts.
- Capture at speed in scan, and any transition-fault analysis.
- One IR analysis of the slices' and the top's grids together.
- The clock gates' share of the idle and full-load power.
- TNS of the flat timing.
- Any figure at SS or FF for the SRAMs themselves, which have no such views.
- ``make views`` on the build folders of the flow itself; it ran on copies of the same final
  databases.
