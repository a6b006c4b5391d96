===============================
tdi_slice from placement to GDS
===============================

The placed slice (``slice-place-2``) was taken through the clock tree, global and detailed
routing, fill and extraction with ``make slice-cts slice-grt slice-route slice-final
slice-abstract``: ORFS with the project's hooks, four threads, and eight for global and detailed
routing. Each stage is timed by ``flow/slice/report_stage.tcl`` in every mode at the slow and
fast corner, with the clock propagated and the SDC read with the tree built, so that the port
budgets count from the tree's mean arrival. Parasitics are the placement estimate after the
tree, the global-route estimate after global routing and the extracted SPEF at the end. The
``flow`` mode is the SDC without case analysis on ``scan_en`` and ``scan_mode``, which the
repair uses, so that the shift paths are timed at the core clock.

Clock tree
==========

The tree runs from ``clk`` through the root gate ``u_root_gate`` at the pin and the write, read
and BIST gates behind it. The tree builder found five clock nets::

    [INFO CTS-0098] Clock net "clk_root_regs"   Sinks 687    Path depth 2 - 3
    [INFO CTS-0098] Clock net "clk_write"       Sinks 4751   Path depth 4 - 5
    [INFO CTS-0098] Clock net "clk_read"        Sinks 1829   Path depth 4 - 5
    [INFO CTS-0098] Clock net "clk_bist"        Sinks 166    Path depth 4 - 4
    [INFO CTS-0036]  inserted 10 delay buffers

The eight SRAMs are clocked by ``clk_root``, ungated, but their clock pins face the bank channel,
among the collars' flops, which hang on the gated trees. ``clk_root``'s own registers (the
configuration, descriptor and activity registers) lie 40 to 150 um away.

cts-1 hung each SRAM on the nearest net of its own tree that reached a sequential cell. Six of
them landed on ``delaynet_2_clk``, a net that reaches only clock gates and so arrives one gate and
four buffer levels before the flops. The run was stopped, and the leaf search now skips nets that
reach only gates.

cts-2 hung each SRAM on the nearest flop leaf of ``clk_root_regs``. Four SRAMs shared one leaf
buffer at the end of 137 fF of wire::

    15  137.0   16.1   29.5  247.5 ^ clkbuf_leaf_18_clk_root_regs/Y (BUFx12_ASAP7_75t_L)
               766.0  339.3  586.9 ^ g_bank[3].u_collar/u_sram.u_macro/clk (fakeram_256x64)
                             -373.8   slack (VIOLATED)

Hold repair then stopped with ``[ERROR RSZ-0060] Max buffer count reached`` after 8,324 buffers.
In cts-3, which was kept, ``cts_post.tcl`` gives each SRAM a BUFx8 of its own beside its clock
pin, and feeds it from the net of ``clk_root``'s tree whose arrival, plus an M5 estimate of the
wire, comes nearest to the arrival at the nearest collar flop. Shared drivers and long wires make
the estimate miss, so it is corrected by the measured error three times. The SRAMs ended between
11 ps early and 81 ps late against their collars (mean of the corners), bank 7 the latest, which
hold repair covered.

.. list-table:: Clock tree and repair (cts-3, placement parasitics)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - insertion delay, min to max (ps)
     - 377.0 to 531.9
     - 200.0 to 301.2
   * - mean insertion delay (ps)
     - 415.6
     - 222.9
   * - skew over 6,897 clock pins (ps)
     - 154.9
     - 101.2
   * - worst setup slack, func (ps)
     - +9.5
     - +355.3
   * - worst hold slack, func (ps)
     - +25.7
     - +10.9

Repair inserted 8,099 hold buffers (+5.2% of the cell area), most of them on scan paths
(``QN`` to ``SI`` between flops on different subtrees) and on SRAM inputs, and resized seven
cells on the one setup miss, the root gate's enable (-47.1 ps, then +5.8 ps). The stage took
746 s.

Global route
============

Global routing on M2 to M6 (clock nets M4 to M6) had no overflow at any point, so no layer
adjustment beyond the platform's was needed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              408666        121711           29.78%             0 /  0 /  0
    M3              553360        213211           38.53%             0 /  0 /  0
    M4              426955         38642            9.05%             0 /  0 /  0
    M5              468502         55650           11.88%             0 /  0 /  0
    M6              351051         30536            8.70%             0 /  0 /  0
    Total          2208534        459750           20.82%             0 /  0 /  0

Repair at global route added 131 hold buffers. Timing was then within 4 ps of closure, so
detailed routing started: setup -3.6 ps at the slow corner (``u_root_gate.u_icg/ENA``, one
endpoint, the next +17.2 ps), hold +21.8 ps (slow) and +15.0 ps (fast), shift +9,463 ps setup
and +66.9 ps hold. Insertion delay rose to 395.6 to 560.3 ps (slow), mean 434.8 ps. The stage
took 1,055 s, most of it in pin access and repair.

Detailed route
==============

Detailed routing ran 64 iterations in 9,561 s on eight threads (the machine was shared, at a load
of 12 to 19). The violations fell from 14,264 after the first pass to 1,553, then to 6 by the
fourth iteration, and the last 6 stayed through every later one::

    violation type: Metal Spacing
        srcs: inst:g_bank\[4\].u_collar/u_sram.u_macro net:g_bank\[5\].u_collar/data_out\[0\]
        bbox = (34.9200, 51.2160) - (34.9440, 51.2640) on Layer M4

Each of the six sits where two banks of a column abut: the wire to the upper bank's lowest
output pin (``rd_out[0]``) on M4 is too close to the lower bank's own M4 at its top edge. No
route can reach that pin without the conflict, so the floorplan must leave a gap between stacked
banks (``macros.tcl`` places them edge to edge). This is the next floorplan change, and it was
not made here because it repeats every stage from placement. The router reports no antenna
violation, and the routed wire comes to 269,000 um over 465,259 vias.

Final database
==============

The final stage fills the rows with plain fillers, writes ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` (streamed inside ORFS's own folders, so the layer map and LEFs
resolve and every via is kept), and extracts one SPEF with the cut resistances that sign-off
uses, written once for each corner since the kit has one set of rules.

.. list-table:: Timing of the final database, extracted parasitics
   :header-rows: 1

   * - mode
     - setup, slow (ps)
     - hold, slow (ps)
     - setup, fast (ps)
     - hold, fast (ps)
   * - func
     - +30.7
     - +21.2
     - +308.2
     - +8.4
   * - mbist
     - +30.7
     - +21.2
     - +308.2
     - +8.4
   * - shift
     - +9,478.6
     - +113.2
     - +9,598.0
     - +60.5
   * - flow (scan enable free)
     - +30.7
     - +21.2
     - +308.2
     - +8.4

In ``shift`` the flow's timer passes no clock through a clock gate whose test enable is held
high, so only the paths ahead of the gates are timed there. The ``flow`` mode times every shift
path for hold at the core clock instead. The clock tree came out at 340.6 to 475.4 ps (mean 373.2,
skew 134.7) at the slow corner and 183.6 to 271.4 ps (mean 203.9, skew 87.8) at the fast one.

.. list-table:: Areas of the final database
   :header-rows: 1

   * - item
     - value
   * - standard cells, without fill and taps
     - 6,138.4 um2 (46,465 cells)
   * - taps
     - 98.4 um2
   * - SRAMs
     - 5,617.9 um2 (8 x fakeram_256x64)
   * - core (die)
     - 114.264 x 184.140 um (116.424 x 186.300 um)
   * - utilization (cells, taps and SRAMs over the core)
     - 56.3%
   * - outline for 52% at 1.6:1
     - core 118.962 x 191.700 um (2,203 sites x 710 rows), die 121.122 x 193.860 um

Placement had 52.4%. The tree, its 545 dummy loads and the 8,230 hold buffers account for the
rise, so the floorplan's ``SLICE_CELL_AREA`` of 5,300 um2 should become the 6,138 um2 measured
here the next time the floorplan is rebuilt.

Hand-off views
==============

``make slice-abstract`` now writes the LEF and the three Liberty views from ``final.odb`` with
each corner's SPEF, one session a corner, from the SDC without driving cells. The slice has a
real tree, so the views keep their clock-tree arcs, which the top balances its own tree against.
The arc removal that served the placed slice is gone from ``abstract.tcl``. Each view's
clock-to-output belongs to its own corner::

    [INFO FLW-0940] slow view: clock to output 452.9 to 642.5 ps over 218 outputs, clock-tree arcs 326.13519 and 475.62653 ps
    [INFO FLW-0940] typical view: clock to output 317.9 to 454.2 ps over 218 outputs, clock-tree arcs 230.46069 and 344.17505 ps
    [INFO FLW-0940] fast view: clock to output 242.4 to 348.1 ps over 218 outputs, clock-tree arcs 177.28738 and 271.84335 ps

.. list-table:: Stage run times
   :header-rows: 1

   * - stage
     - threads
     - time (s)
   * - ``slice-cts`` (cts-3, with its reports)
     - 4
     - 746
   * - ``slice-grt``
     - 8
     - 1,055
   * - ``slice-route``
     - 8
     - 9,561
   * - ``slice-final``
     - 4
     - 737
   * - ``slice-abstract``
     - 4
     - 454

Port skew and the ECO
=====================

Every register of the slice is on a port path, because the synchronous ``rst_n`` reaches them
all, so sign-off's window of 50 ps around the mean arrival holds the whole tree. Measured by tree
on the global-routed database, the gated trees sit within 40 ps of the mean, but ``clk_root``'s
own 636 registers arrive 42 to 73 ps after it at SS (mean +50.4 ps) and 23 to 46 ps at FF::

    clk_write slow n=4402 mean=-0.0 min=-27.6 max=23.7
    clk_read  slow n=1693 mean=-19.1 min=-39.1 max=-1.9
    clk_root  slow n=636 mean=50.4 min=41.8 max=72.6
    clk_bist  slow n=158 mean=2.0 min=-8.4 max=11.7

They hang behind the seven delay buffers that the tree builder inserted to balance them against
the gates' subtrees, and its estimate of those subtrees was too long. Moving single registers to
nearer leaves cannot help, since no leaf of ``clk_root`` is under +42 ps. ``flow/slice/eco.tcl``
therefore takes whole buffers off the middle of that chain, as many as the smaller corner's offset
holds, repairs timing with global-route parasitics, destroys the wires of every net whose pins
changed or moved, and routes again. On the global-routed database (scratch, without the final
detailed route) it removed two buffers (29.3 ps each at SS, 16.3 ps at FF), after which repair
added 54 hold buffers, cloned one gate for the root gate's enable, and left 165 nets to route
again. The ECO was not run on the routed slice: the detailed route took 2.7 hours here, and the
ECO's own detailed route and a second sign-off did not fit in the time left. It stays a separate
stage (``make slice-final SLICE_ECO=1``), and the final database above comes straight from
``slice-route``.

Sign-off
========

``signoff run signoff/tdi_slice.toml --out build/signoff/tdi_slice`` on the final database took
about 25 minutes and ended ``SIGNOFF FAIL``: 24 checks passed, and ``gatesim``, ``routing``,
``clocks`` and ``record`` failed.

.. list-table:: Sign-off timing and layout figures
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func and mbist (ps)
     - +30.7
     - +221.9
     - +308.2
   * - hold slack, every mode (ps)
     - +21.2
     - +16.1
     - +8.4
   * - setup slack, shift (ps)
     - +4,424.9
     - +4,505.7
     - +4,550.0
   * - mean clock arrival (ps)
     - 373.2
     - 264.1
     - 203.9

The flow's own final report agrees with these to 0.1 ps in func and mbist. Shift differs,
because sign-off also times the registers behind the gates there. Sign-off gives a clock skew of
98.1 ps, a worst clock slew of 46.3 ps at TT (limit 60), a static drop of 0.38% (2.6 mV,
limit 0.5%), 47.7 mW on the workload (37.1 mW of it the SRAMs' estimate), no DRC marker outside
the rules that stock blocks break (the deck ran on 46 of the die's 228 windows), and a clean
LVS.

The failures:

- ``clocks``: ``port_skew/func/SS/clk`` and ``port_skew/mbist/SS/clk``, 65.5 ps against 50 ps.
  304 of the 6,889 port registers lie outside the window, the worst
  ``u_config.start_offset[29]`` at 438.7 ps against a mean of 373.2 ps. These are ``clk_root``'s
  own registers, and the ECO above is the fix.
- ``routing``: the six M4 spacing markers at the abutting bank edges, as the router left them.
- ``gatesim``: 24 of 24 items fail, in both netlists, and none of the failures comes from the
  layout. From the all-ones start (and from seed 1 on the synthesized netlist) the top's
  assertion ``a_credit_bound`` in ``tdi_top_arbiter.sv`` fires at 2 ns, before the reset has
  reached the arbiter. The two runs with a stuck SRAM bit also fail on the final netlist from
  every start (``APB read 010: got 00000000, expected 00200000``), while the same runs without
  the fault pass from the random starts. The SRAM model picks the faulty instance by a name that
  contains ``u_slice_2.g_bank_5_``, which the flat netlist's ``g_bank\[5\].u_collar/u_sram.u_macro``
  does not, so no fault is injected and MBIST rightly reports none.
- ``record``: ``runs/signoff.csv`` has no row for the slice yet.

Not checked here: the ECO on the routed database, flat timing across both levels, and the
outline for 52%, which needs the floorplan rebuilt.
