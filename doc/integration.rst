=================================
Cheongju-TDI integration notes
=================================

``tdi_top`` is handed to the chip as one hardened block of 268.488 x 393.39 um, with its four
``tdi_slice`` partitions already placed and merged into its layout. The chip places it in the
middle of the demodulator's spine with its ingress facing the demappers on the west edge, its LDPC
ports facing the decoders on the north edge and its APB, test, clock and reset pins on the south
edge. Ports and registers are specified in doc/interface.rst, and measured figures are collected
in doc/results.rst. Release 1.0 is not signed off at the release bar, because the slice's
primary bench alone kills one mutant too few. The open items at the end say what the chip must
still allow for.


Instantiation
=============

.. code-block:: systemverilog

   tdi_top u_tdi (
     .clk         (core_clk),
     .pclk        (apb_clk),
     .rst_n       (core_rst_n),
     .presetn     (apb_rst_n),
     .in0_valid   (demap0_valid),  .in0_ready (demap0_ready),
     .in0_data    (demap0_llr),    .in0_tag   (demap0_tag),
     // in1 .. in3 alike
     .ldpc0_valid (ldpc0_valid),   .ldpc0_ready (ldpc0_ready),
     .ldpc0_data  (ldpc0_llr),     .ldpc0_tag   (ldpc0_tag),
     // ldpc1 alike
     .apb_psel    (apb_psel),      .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),    .apb_paddr   (apb_paddr[11:0]),
     .apb_pwdata  (apb_pwdata),    .apb_pstrb   (apb_pstrb),
     .apb_pprot   (apb_pprot),     .apb_prdata  (apb_prdata),
     .apb_pready  (apb_pready),    .apb_pslverr (apb_pslverr),
     .scan_en     (test_scan_en),  .scan_mode   (test_scan_mode),
     .scan_in     (test_si[35:0]), .scan_out    (test_so[35:0])
   );

The block has no parameters. Ingress port s must carry the carriers 4s to 4s+3, because slice s
serves only those and drops beats of any other carrier (counted in its SLICE_DROPS register).


Clocks
======

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - period
     - source at the chip
   * - ``clk``
     - core clock
     - 1.0 ns (functional and MBIST), 10 ns in shift
     - the ADC sample clock divided by four in the chip's clock generator, or the test
       controller's shift clock
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns
     - the chip's APB clock, or the test controller's shift clock

The divider is outside the block, and the block receives the divided clock only. No port is timed
against the undivided ADC clock, so the block sets no phase between ``clk`` and the ADC clock.
Every flop on ``clk`` is clocked on the rising edge, and the clock gates' enable latches are open
while ``clk`` is low. The views and the port budgets assume a
50% duty cycle, 30 ps of setup uncertainty and 10 ps of hold uncertainty at the ``clk`` pin. Jitter
and the chip's own skew to the block beyond that must come out of the chip's side of the budgets.

Clock latency
-------------

The block's tree runs from the ``clk`` pin on the south edge up the spine to the four slices and
adds a long insertion delay, because each slice's own tree sits behind its clock pin. The port
budgets below count from the mean arrival at the block's port registers, not from the pin. The
chip must therefore deliver the ``clk`` edge at the pin early by the block's insertion delay, so
that the block's registers clock together with the demappers' and the decoders' registers. At SS
that is 583.5 ps, the mean latency of the top's own registers, and at FF it is 357.8 ps. The flat
timing of both levels puts the clock arrivals of the top's and the slices' registers between 515
and 757 ps at SS and between 309 and 457 ps at FF. The Liberty views carry the insertion as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and ``pclk``, without OCV
derates, so a chip-level tree that balances the block's pins against the middle of those arcs
meets this.

.. list-table:: Clock-tree arcs of the tdi_top views, rising edge (ps, estimate)
   :header-rows: 1

   * - corner
     - ``clk`` min
     - ``clk`` max
     - ``pclk`` min
     - ``pclk`` max
   * - SS
     - 529.9
     - 705.5
     - 648.7
     - 664.6
   * - TT
     - 395.7
     - 528.0
     - 479.3
     - 491.0
   * - FF
     - 319.7
     - 428.7
     - 378.0
     - 387.2

The arcs come from the Liberty views that ``make views`` wrote from ``top-final-12`` with the
views of ``slice-final-4``, and the register latencies from the top's sign-off run on
``top-final-12`` (``make signoff``, f37e579).
The ``clk`` max arc ends in the slices' registers, whose clock runs through the slices' own
trees. The SRAMs have a typical view only, so these figures are estimates.

``pclk`` is balanced to ``clk`` inside the block at the slow corner, by a chain of delay buffers at
its entry, because in shift both clocks are timed as one. In shift the test controller must drive
``clk`` and ``pclk`` from the same shift clock with the same latency at both pins. The block's
analysis assumes no skew between the two pins in that mode. In functional operation ``pclk`` is
unrelated to ``clk``.


Resets
======

Both resets are active low and may be asserted asynchronously, for any length of time, also while
the other clock is stopped. Each enters through a two-flop synchronizer of the
asynchronous-assert, synchronous-release kind. The other flops have synchronous resets (the plain
synchronizer flops have none), so a reset reaches the logic only with the clock edges that follow
it, and the clocks must run while it is asserted.

.. list-table:: Paths of the resets
   :header-rows: 1

   * - pin
     - synchronized into
     - then
   * - ``rst_n``
     - ``clk``
     - one register in each slice and one for the top's logic, which drive the synchronous resets
   * - ``rst_n``
     - ``pclk``
     - two plain flops, so the assertion is synchronous too
   * - ``presetn``
     - ``pclk``
     - one register for the APB side
   * - ``presetn``
     - ``clk``
     - two plain flops, as above

Power-up sequence
-----------------

The sequence below is the one every testbench run uses:

#. Assert ``rst_n`` and ``presetn`` with both clocks running.
#. After 20 ``clk`` cycles, release ``presetn``.
#. After 20 more ``clk`` cycles, release ``rst_n``.
#. Start APB accesses after 200 ``clk`` cycles.

The order of the two releases is free. An APB access in the first 2 to 4 ``pclk`` cycles after
``rst_n`` is released still sees the core in reset and ends with ``pslverr`` and no effect. The
same holds after ``pclk`` starts again following a core reset during which it was stopped. The
carriers come out of a core reset disabled, with ``PORT_MAP`` at 0x0000_FF00 (carriers 0 to 7 on
port 0, 8 to 15 on port 1).

Each reset alone
----------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - ``in*_ready`` and ``ldpc*_valid`` fall as soon as it is asserted, because the port
       handshakes are gated by the synchronizer's output. Every carrier is disabled, every ring
       emptied, and every counter, MBIST result and ``PORT_MAP`` returns to its reset value.
       Every APB access during it, or cut off by it, ends with ``pslverr`` and no effect, except
       that an access which the core had answered before the assertion may end normally with its
       read data.
   * - ``presetn`` alone
     - From the third rising ``pclk`` edge after ``presetn`` is asserted, the APB bridge is in
       reset and ``pready`` stays low until it is released. The master must drop ``psel`` while
       ``presetn`` is asserted, and an access presented after the release is a new one. Traffic
       keeps running, and the registers keep their values. After the release both sides of the bridge
       clear their handshake, and an access waits with ``pready`` low until that is done. An
       access that ``presetn`` interrupts is performed at most once.

No APB access is replayed or lost under either reset. In ``scan_mode`` every synchronizer output
is replaced by its raw reset pin, so the test controller resets the block directly.


Port timing
===========

Every budget is counted from the mean clock arrival at the block's port registers, which
sign-off holds within 50 ps (5% of the period) of that mean. The chip's logic on the other side of
each port gets the share in the table, and the block meets the rest of the cycle. The figures
are the block's constraints (constraints/tdi_top.sdc) and the limits that sign-off holds them to.

.. list-table:: Budgets at the pins of tdi_top
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - driver and load assumed
   * - ``in*_valid``, ``in*_data``, ``in*_tag``, ``in*_ready``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
     - BUFx4, 4 fF
   * - ``ldpc*_valid``, ``ldpc*_data``, ``ldpc*_tag``, ``ldpc*_ready``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
     - BUFx4, 4 fF
   * - ``apb_*``
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
     - BUFx4, 8 fF
   * - ``scan_in``, ``scan_out`` (shift only)
     - ``clk`` at 10 ns, ``pclk`` for ``scan_in[35]``
     - 5 ns, 0
     - 5 ns, 0
     - BUFx4, 4 fF
   * - ``scan_en``, ``scan_mode``
     - static
     - held by case analysis in every mode
     -
     - BUFx4
   * - ``rst_n``, ``presetn``
     - asynchronous
     - 1 ns into the synchronizers, no hold check
     -
     - BUFx4

What the neighbours must meet
-----------------------------

The demappers launch ``in*_valid``, ``in*_data`` and ``in*_tag`` and capture ``in*_ready``:

- clock to output of the launching register plus the wire to the block's pin, at most 400 ps
  after the clock edge at their registers,
- wire from ``in*_ready`` plus any logic and the capturing register's setup, at most 400 ps,
- for hold, the block's inputs need the data held only to 0 ps after the edge, which any
  clock to output meets, and its outputs may change from 0 ps after the edge, so the wire from
  ``in*_ready`` must cover the capturing register's hold time.

The LDPC decoders launch ``ldpc*_ready`` and capture ``ldpc*_valid``, ``ldpc*_data`` and
``ldpc*_tag`` under the same rules with 500 ps in place of 400 ps. The APB master has 4 ns of the
10 ns ``pclk`` cycle each way. The demappers' and the decoders' registers must be clocked at the
same time as the block's registers (see Clock latency), and every figure holds at every corner.

A beat is taken at each rising edge where valid and ready are both high. ``in*_ready`` and
``ldpc*_valid`` come from registers, gated only by the core reset (and ``in*_ready`` also by
MBIST), and neither depends on the other side's signal in the same cycle. ``ldpc*_data`` and
``ldpc*_tag`` hold until the beat is taken.


Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layers
     - position
   * - west
     - ``in0`` to ``in3`` (valid, ready, data, tag)
     - 264
     - M4, M6
     - at the mouth of the west channel between ``u_slice_0`` and ``u_slice_1``, a quarter of
       the mouth per port, from south to north ``in1``, ``in3``, ``in2``, ``in0``
   * - north
     - ``ldpc0``, ``ldpc1``
     - 228
     - M5, M7
     - across the spine, port 0 west of its centre
   * - south
     - APB
     - 88
     - M5, M7
     - across the spine, west part
   * - south
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 4
     - M5, M7
     - middle of the spine
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 74
     - M5, M7
     - across the spine, east part
   * - east
     - none
     - 0
     -
     -

The positions above were read from the floorplan of ``top-final-6`` (``make signoff`` on
c5aa06a); the scripts that place the pins, the outline and the macros have not changed since, and
``check-views`` on ``top-final-12`` found the same 658 port bits. The slices stand 0 to 119.124 um and 149.364 to 268.488 um from the west edge, so the
spine is 30.24 um wide, and the west channel between ``u_slice_1`` and ``u_slice_0`` runs from
190.62 to 202.56 um above the south edge. The 264 ingress pins (161 on M4, 103 on M6) stand from
188.62 to 204.49 um: the 11.94 um mouth holds most of them, and the rest stand up to 2 um past it
along the slices' west edges, in the margin that the slices' obstructions leave free. From south
to north the ports run ``in1`` (188.62 to 192.49), ``in3``, ``in2`` and ``in0`` (200.56 to
204.49). The north pins (130 on M5, 98 on M7) and the south pins (102 on M5, 64 on M7) stand
across the spine from 119.18 to 149.20 um east of the west edge, ``ldpc0`` west of ``ldpc1``, and
on the south edge the APB pins, then ``clk``, ``pclk``, ``rst_n`` and ``presetn`` near
135.1 to 135.8 um, then the scan pins. The ingress pins stand on neighbouring tracks, and the
chip's wires to them must arrive on M4 and M6 from the west. The block routes its signals on M2 to M7, and M8 and M9 carry its supply mesh only.
The LEF view (``tdi_top.lef``) gives every pin's exact shape, and it obstructs M1 to M9 over the
whole die.


Power
=====

The block has one supply pair, VDD and VSS. The slices' grids join the top's mesh inside the
block, so the chip connects to the top's M9 straps only.

The block is fed at bump sites on its M9 straps, which run north to south, 1.8 um wide, with one
strap of each net every 6 um. Each rail has a bump every 50 um in both directions, on a lattice of
half that pitch centred on the die, VDD and VSS sites alternating, out to every site whose 16 um
pad lies wholly on the die. A pad lands on every M9 strap of its net that it covers. The block's
IR analysis takes exactly these points as its sources (signoff/tdi_top.toml, printed by
flow/top/bumps.tcl), so a chip with another bump pattern must repeat the analysis. On the die of
``top-final-12`` the top's mesh drops by 1.21% at most and a slice of ``slice-final-4`` by
0.28%, so the two together stay within 1.49% of the 2% limit. These drops are estimates, and the two grids were not analysed as one.

The static drop limit of 2% per rail is shared as 1.5% in the top's mesh and 0.5% inside each
slice, because the drops of the two levels add. At the slow corner's 0.63 V that is 9.5 mV and
3.2 mV.

The IR analysis loads each SRAM with an estimate of one access per cycle on top of the cells' own
figures, because the SRAM views carry no realistic power.

.. list-table:: SRAM power assumed for the IR analysis
   :header-rows: 1

   * - SRAM
     - count
     - each
     - total
   * - fakeram_256x64 (slice banks)
     - 32
     - 3 mW
     - 96 mW
   * - fakeram7_256x34 (descriptor memories)
     - 4
     - 2 mW
     - 8 mW
   * - all
     - 36
     -
     - 104 mW

The LEF does not show the M9 straps as pin shapes. ``write_abstract_lef`` gives the supply pins
as the stubs of the M1, M2, M6 and M8 straps at the die's edge and obstructs M9 over the whole die,
so a chip flow that drops bumps on the block takes the straps from the GDS. The measured drops and
the block's power on the workload are in doc/results.rst.


Scan
====

The block has 36 scan chains, none longer than 1,000 flops. Each chain stays inside its partition.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - partition
     - flops per chain
   * - ``scan_in[8s+7:8s]`` to ``scan_out[8s+7:8s]``
     - slice s (``u_slice_s``), eight chains
     - 861 or 862
   * - ``scan_in[35:32]`` to ``scan_out[35:32]``
     - the top, four chains
     - 794 or 795

The lengths were traced in the final netlists of ``slice-final-4`` and ``top-final-12``
(``make scan-chains`` in ``make signoff``, f37e579). The
chip's test controller must hold ``scan_mode`` high for the whole scan test. That forces every
clock gate on and takes both resets straight from the pins, which must then be held inactive
through shift. ``scan_en`` is high while shifting. Shift runs at 100 MHz on both clocks from the
controller's shift clock (see Clocks). The chain of ``scan_in[35]`` starts with the top's ``pclk``
flops and reaches its ``clk`` flops through the lockup latch ``scan_lockup_pclk``, which is why
that pin is timed against ``pclk``. The eight flops of the reset synchronizers have an
asynchronous reset and are not on any chain.

Only shift is constrained and timed. Capture at speed was not analysed (see the open items).


Memory BIST
===========

One March C- runs on all 36 SRAMs at once, at speed on ``clk``, and is started and read over APB.

.. list-table:: MBIST registers
   :header-rows: 1

   * - address
     - register
     - use
   * - 0x004
     - CONTROL
     - write 1 to start
   * - 0x008
     - STATUS
     - bit 0 running, bit 1 done, bit 2 any macro failed, bit 3 traffic idle
   * - 0x010
     - MBIST_FAIL_SLICE
     - bit 8s+b: bank b of slice s failed
   * - 0x014
     - MBIST_FAIL_TOP
     - bit s: descriptor memory of slice s failed
   * - 0x018
     - MBIST_CYCLES
     - ``clk`` cycles of the last run

The sequence:

#. Disable every carrier (CARRIER_CFG at 0x100 + 0x10k with enable = 0).
#. Stop the ingress beats. A beat of any carrier, disabled ones included, keeps its slice busy
   while it passes the slice's input path, so beats that keep arriving hold STATUS bit 3 low.
#. Poll STATUS until bit 3 (traffic idle) is set.
#. Write 1 to CONTROL. A start with a carrier enabled, with traffic pending or while MBIST runs
   ends with ``pslverr`` and has no effect.
#. Poll STATUS until bit 1 (done) is set. The run takes 2,580 ``clk`` cycles, 2.58 us at 1 GHz,
   against the limit of 30,000. The ingress ports are not ready during the run, and slice register
   accesses are refused with ``pslverr``.
#. Read STATUS bit 2, MBIST_FAIL_SLICE, MBIST_FAIL_TOP and MBIST_CYCLES.
#. Configure and enable the carriers again. The memories are left holding the March pattern.

The fail flags are sticky per macro and are cleared by the next start or a core reset.


Hand-off views
==============

``make views`` writes the views of both levels from their final databases into
``build/views/tdi_slice`` and ``build/views/tdi_top``, and then checks that they agree
(``scripts/check_views.py``). Nothing under ``build/`` is committed. The chip needs the top's
views, and the slice's views only for a flat netlist analysis of the whole block.

.. list-table:: Views of each level (NAME is tdi_top or tdi_slice)
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - layout; the top's contains the slices' layout, and the SRAMs stay abstract cells
   * - ``NAME.lef``
     - abstract: outline, pins, obstructions, and the VDD and VSS pins
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing models at SS, TT and FF (0.63 V and 100 C at SS), each written in a session of its
       own from the functional constraints without driving cells
   * - ``NAME.v``
     - final netlist; the top's instantiates ``tdi_slice`` four times and the SRAMs as cells
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - extracted parasitics; the kit has one set of extraction rules, so the three are the same
   * - ``NAME_func.sdc``, ``NAME_mbist.sdc``, ``NAME_shift.sdc``
     - constraints of each mode as the timer reads them on the final database at SS, with the
       port budgets resolved against the built tree; the reasons for the exceptions are given in
       constraints/tdi_top.sdc and constraints/tdi_slice.sdc

The timing models carry the block's clock-to-output, setup and hold at its pins and the
clock-tree arcs on ``clk`` and ``pclk``. The top's clock-tree arcs are measured by the view script
over every register, SRAM and slice register, because ``write_timing_model`` leaves the slices' own
trees out of them. The models rest on typical-only SRAM views, so every figure in them is an
estimate until the SRAMs are characterized at SS and FF. The check compares each level's LEF pins,
each Liberty view's pins with their direction and bus width, and the netlist's ports, and fails
on any difference. ``make check-views-selftest`` shows it failing
on the bad views in tests/cases/checks_views.

Since 0f4ba5d (after release 1.0) the slice's views put a slew limit of 80 ps on every data
input, and the slow and typical views take their setup arcs at that slew, because each arc is a
single number. The fast view, on which hold at the top is judged, takes its arcs at an ideal edge.
Whatever drives a slice input must keep it within the limit, which sign-off's electrical check
holds at the top. The top's second ECO round steps up the inverter or buffer that drives each
slice input over 60 ps at SS before the last route (ec20d0a), and both ECO rounds put repeaters
on wires longer than 80 um into slice inputs (bed2858); in ``top-final-17`` the worst slice input
slews 66.2 ps at SS.

``write_timing_model`` writes every arc without the constraints' timing derates (its view is the
same with and without them). The setup and hold arcs of the views therefore carry the 5% OCV
derates by a second measurement: the slice's view script (13683ac) searches each data input's
worst path from the port with the derates and writes that margin over the tool's, and the top's
view script moves each arc by the difference between the port's slack with and without the
derates, which keeps the exceptions and edges as the tool counted them. On ``slice-final-6``
the slow view's setup arcs rose by 6.9 to 50.8 ps and its hold arcs by 21.6 to 32.3 ps; on
``top-final-13`` the top's slow view's setup arcs rose by 28.5 to 54.7 ps and its hold arcs by
33.8 to 45.8 ps. The clock-to-output and clock-tree arcs stay nominal, and a chip's timer derates
clock-to-output as it derates any cell's delay.


Open items of release 1.0
=========================

Release 1.0 comes from ``slice-final-4`` and ``top-final-12`` (``make signoff``, f37e579). The slice passes its own sign-off and fails its release bar for mutants; the top passes its sign-off (30 checks, once the out-of-date record of figures was rewritten), and its release run fails only on levels, which reads the slice's release report.
The items below stand open, and their figures are in doc/results.rst.

- The slice fails the release bar for mutants. The top-level bench alone kills 25 of 30 (83.3%)
  against at least 85%, and the slice's own bench, which kills 26, does not count at a release.
  None of the five survivors changes anything that the specification defines at the top's ports.
- The top's setup margin at SS is small: +13.1 ps in its own sign-off and +10.4 ps in
  the flat timing of both levels, on the input port ``ldpc1_ready`` with its 500 ps budget. The
  LDPC decoders must keep ``ldpc*_ready`` within that budget.
- Hold at FF has +1.0 ps in the flat timing of both levels.
- The SRAMs have typical views only, so every timing and power figure that rests on them is an
  estimate.
- The LEF shows the supply pins as stubs at the die's edge, not the M9 straps that the bumps land
  on.
- Scan capture at speed and any transition-fault test were not analysed.
