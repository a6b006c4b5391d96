=================================
Cheongju-TDI integration notes
=================================

``tdi_top`` is a hardened block with four hardened ``tdi_slice`` partitions inside it. The chip
places it as one rectangle with its ingress on the west edge, its LDPC ports on the north edge and
its APB, test, clock and reset pins on the south edge, in the middle of the spine. Ports and
registers are specified in doc/interface.rst, and the design in doc/specification.rst.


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

The block has no parameters. Ingress port s must carry the carriers 4s to 4s+3, because each
slice serves its own four carriers and drops beats of any other carrier.


Clocks and resets
=================

``clk`` is the core clock at 1.0 GHz. The chip's clock generator divides the ADC sample clock by
four, and the block receives that divided clock itself, so every core-domain port is timed
against ``clk`` and no port needs the undivided clock or its phase. ``pclk`` is the 100 MHz APB
clock and is asynchronous to ``clk``. In shift both clocks run at 10 ns. The clock pins sit on the
south edge in the middle of the spine, and the top's clock tree runs from there up the spine to
the four slices.

Both resets are active low and may be asserted asynchronously, for any length of time, also
while the other clock is stopped. Each one enters through a synchronizer of the
asynchronous-assert, synchronous-release kind (``tdi_reset_sync``, two flops).

.. list-table::
   :header-rows: 1

   * - pin
     - synchronized into
     - then
   * - ``rst_n``
     - ``clk``
     - one register per slice, which drives the slice's synchronous ``rst_n``
   * - ``rst_n``
     - ``pclk``
     - two plain flops (``tdi_sync``), so the assertion is synchronous too
   * - ``presetn``
     - ``pclk``
     - the APB side
   * - ``presetn``
     - ``clk``
     - two plain flops, as above

In ``scan_mode`` every synchronizer output is replaced by its raw pin, so the chip's test
controller resets the block directly during shift. The ingress and egress handshakes are gated by
the core synchronizer's output, so ``in*_ready`` and ``ldpc*_valid`` are low from the moment
``rst_n`` is asserted. A core reset alone stops the traffic and disables every carrier. An APB
reset alone leaves the traffic and the registers untouched. After either reset the bridge clears
both sides of its handshake, and an access that arrives meanwhile waits with ``pready`` low. For
the first 2 to 4 ``pclk`` cycles after ``rst_n`` is released, and likewise after ``pclk`` starts
again following a core reset during which it was stopped, the ``pclk`` side still sees the core in
reset, and an access then ends with ``pslverr`` and no effect. No access is replayed or lost.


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

The west mouth is 11.844 um wide and offers about 430 tracks on M4 and M6 for 264 pins, so these
pins stand on neighbouring tracks. The chip's wires to them must arrive on M4 and M6 from the west.


Port budgets
============

The demappers, the LDPC decoders, the APB and the test controller each get a fixed share of the
cycle at the block's pins. Delays are counted from the mean clock arrival at the block's port
registers, and the port registers are held to a 30 ps window around it.

.. list-table:: tdi_top
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - driver and load
   * - ``in*``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
     - BUFx4 driver, 4 fF load
   * - ``ldpc*``
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
     - BUFx4 driver, 4 fF load
   * - ``apb_*``
     - ``pclk``
     - 4 ns, 0
     - 4 ns, 0
     - BUFx4 driver, 8 fF load
   * - ``scan_in``, ``scan_out``
     - ``clk`` in shift (10 ns), ``pclk`` for ``scan_in[35]``
     - 5 ns, 0
     - 5 ns, 0
     - BUFx4 driver, 4 fF load
   * - ``rst_n``, ``presetn``
     - asynchronous
     - bounded to 1 ns into the synchronizers
     -
     - BUFx4 driver

Inside the block every slice port meets a register of the top in the spine, within about 90 um
of wire. The slice's budgets follow from that path, with the kit's RVT cells at SS for the late
side and at FF for the early side, and 30 ps for the window that sign-off holds the port
registers of each level to. Every slice input is driven by a BUFx4 (a BUFx8 on ``clk``), and
every output drives 17 fF. constraints/tdi_slice.sdc derives the figures line by line.

.. list-table:: tdi_slice
   :header-rows: 1

   * - ports
     - input delay (max, min)
     - output delay (max, min)
   * - every functional port
     - 160 ps, 5 ps
     - 200 ps, -15 ps
   * - ``scan_in``, ``scan_out`` in shift
     - 5,300 ps, 35 ps
     - 5,300 ps, 35 ps

.. list-table:: Derivation of the slice budgets
   :header-rows: 1

   * - budget
     - terms (ps)
     - total (ps)
   * - input, max
     - clock to output of the top's register 83, the repeater's extra delay 25, wire 15, 5%
       derate 6, skew 30
     - 159, rounded to 160
   * - input, min
     - clock to output at FF 37 x 0.95, less the skew 30
     - 5
   * - output, max
     - wire 15, repeater 45, two-level AO22 select in front of the top's register 87, its setup
       9, derate 7, skew 30
     - 193, rounded to 200
   * - output, min
     - repeater at FF 25 x 0.95, less the register's hold 7 and the skew 30
     - -13, rounded to -15
   * - scan in shift, max
     - the test controller's 5,000, three repeated 90 um stages of the spine 255, skew 30
     - 5,285, rounded to 5,300
   * - scan in shift, min
     - three repeater stages at FF 3 x 23 x 0.95, less the skew 30
     - 35

Flat timing across both levels, each with its own extracted parasitics, is the deciding check for
the paths between them.


Power
=====

The block has one supply pair, VDD and VSS. Each slice's grid has M1 rails, doubled on M2, and M5
and M6 straps every 5.4 um, and the slice brings its power pins out on M6. The top adds M8 and M9
meshes over the whole die and joins the slices' M6 pins through via stacks over M7. The static drop
limit of 2% per rail is shared as 1.5% in the top and 0.5% in each slice, because the drops of the
two levels add.

The block is fed at bump sites on M9. Each rail has a bump every 50 um in both directions. The
VDD array is centred on the 263.088 x 384.48 um die, and the VSS array sits half a pitch up and to
the right of it, which gives 4 columns by 7 rows of each (28 VDD, 28 VSS). A bump's 16 um pad
lands on every M9 strap of its net that it covers. The sign-off configuration takes these points
as the power sources for the IR analysis, which loads each 256x64 SRAM with 3 mW and each
256x34 SRAM with 2 mW (104 mW of SRAM in all) on top of the cells' own figures.


Slice abstracts
===============

The top is built against abstract views of the placed or routed slice, which ``make
slice-abstract`` writes under build/tdi_slice/:

- ``tdi_slice.lef``, the outline, pins and blockages, with power pins on M6 and obstructions on
  M1 to M6,
- ``tdi_slice_slow.lib``, ``tdi_slice_typical.lib`` and ``tdi_slice_fast.lib``, one Liberty timing
  view per corner.

Each corner is written in a session of its own, so that no view carries another corner's delays.
The views are written from a version of the slice constraints without ``set_driving_cell``,
because a timing model would otherwise count the driver into every arc. The slice's SRAM has a
typical view only, so every figure that rests on it, or on these abstracts, is an estimate until
the flat timing with both levels' parasitics confirms it.

The east slices are the same block placed mirrored (MY), so every slice's pin edge faces the
spine and the clock pins sit at mirrored positions.


Test
====

``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` are the eight chains of slice s, and bits [35:32]
are the top's four chains. No chain is longer than 1,000 flops, and the top's are at most 950.
With the synthesized flop counts, a slice's chains hold about 861 flops each and the top's
about 795. The top's ``pclk`` flops lead the chain of ``scan_in[35]`` and reach its ``clk`` flops
through a lockup latch, so that pin is timed against ``pclk``. The eight flops of the reset
synchronizers have an asynchronous reset and stay off the chains.
The test controller holds ``scan_mode`` high for the whole of a scan test, which forces every
clock gate on and takes the resets straight from the pins. Memory BIST runs at speed on ``clk``
and is started and read back over APB (doc/interface.rst).
