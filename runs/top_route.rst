=============================
tdi_top from placement to GDS
=============================

The top was taken from its placement to GDS with four more stages of ``flow/top.mk``:
``top-cts``, ``top-route``, ``top-eco`` (not used by default, see the third counted run) and
``top-final``. Each keeps its database under ``build/tdi_top`` and its run time in a ``.time``
file, and reruns when the content of its inputs changes. The stages were developed in a scratch
copy of the build against a copy of the placed slice's views with a stand-in clock tree of 240
to 270 ps (slow corner), their data arcs shifted by the same amount, as a view of a slice with a
tree has them. The figures of the first sections come from those development runs and are
estimates; the counted runs against the routed slice's views follow in the last two sections.
Figures are at the slow corner (SS, 0.63 V, 100 C) unless a fast one is named, with 5% derates,
placement parasitics and propagated clocks.

Clock tree
==========

The tree builder puts every macro and every clock gate of a net on one macro tree and balances
it against the flops. In the first run the slices, the descriptor SRAMs and the 49 clock gates
of the top all landed on that tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 53 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 91 sinks.
    [INFO RSZ-0032] Inserted 4251 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder read the slice's insertion delay from the view's ``max_clock_tree_path`` arc,
as intended, but the clock gates beside the slices were pulled ahead with them, and hold repair
ran out of buffers at -152 ps (``g_desc[0].u_collar.func_wdata_q[28]``).

``cts_pre.tcl`` now takes the SRAMs' and the slices' clock pins off the net, so the tree builder
sees the top's own flops and gates only. ``cts_post.tcl`` then

- hangs each SRAM on the register leaf whose driver is nearest its clock pin,
- puts a buffer at the ``clk`` pin that drives both the register tree and a branch of its own
  for the slices: a root, a trunk buffer up the spine's middle, a buffer at the channel mouth and
  one between each north and south pair of slice pins, so every slice pin sees the same stages,
- balances the branch: each slice pin is due at the mean register latency less the view's
  insertion (the middle of its min and max clock-tree arcs), and the loop adds a delay buffer
  ahead of the branch while it is early, or ahead of the register tree while the branch is late,
  until the gap is under half a buffer,
- reads the SDC again with ``clock_tree_built`` set, so that the port budgets count from the
  built tree, and repairs setup and hold at both corners with the flow's mode, which leaves
  ``scan_en`` free so that shift paths are repaired too.

The slice branch cannot be fast: its pins lie up to 290 um from the ``clk`` pin, and four
buffered stages of about 60 ps each at the slow corner bring them to about 230 ps. With the
stand-in views the register tree was therefore delayed from 363 ps to about 480 ps. The clock
wires are estimated as M5 (19 ohm/um) in place of the kit's 51 ohm/um, and the tree uses LVT
buffers (BUFx12, BUFx8, BUFx4), to keep the insertion and its derate small.

The shift mode of the same development run showed three hold misses of up to -367 ps at the
first stages of the APB synchronizers: in shift both clocks are timed as one, and the ``clk``
tree is about 400 ps later than the ``pclk`` tree. Keeping the hold check on the crossings in
the flow's mode of the SDC was tried in the counted run, and failed there (see Open), so the SDC
is back to dropping it in every mode but shift, and those three misses stand open.

Routing
=======

The first global route of the development build overflowed and did not converge::

    M3              493855        173516           35.14%             1 /  4 / 4738
    M5              373826        119986           32.10%             0 /  4 / 1875
    Total          2137299        498583           23.33%             8 / 11 / 7193

After 30 rounds 207 overflows were left, and the router suggested a smaller reserve
(``Try reduce the layer adjustment from 25% to 16%``). The congestion report put nearly all of
it in one column of tiles along each slice edge: the tile that holds the slice pins kept 16
vertical tracks and was asked for about 19 over the whole 183 um height, and five broadcast nets
of the configuration bus were pushed into the slice itself. ``grt_pre.tcl`` sets the reserve to
15% on every layer, after which global routing ended without overflow in six rounds.

The first detailed route then stopped with ``DRT-0255`` (no path) on 12 nets at the pins of the
two west descriptor SRAMs (``g_desc[0]`` and ``g_desc[1]``), while the mirrored east pair was
clean. The west SRAMs' pin edge lay 30 nm inside a 0.57 um tile of the global router, so the
tile counted as blocked up to M4 and the guides to those pins ran over the SRAM on M5, where the
pins cannot be reached. The east pair's pins sit in a tile that is 39% covered.
``outline.tcl`` now moves the west column 50 nm west, so that its pin edge falls 20 nm short of a
tile edge.

Results of the development runs
===============================

.. list-table:: Development runs that decided something
   :header-rows: 1

   * - run
     - change
     - result
   * - cts-1
     - stock tree, SRAM clock pins held back
     - hold repair stopped at 4,251 buffers (RSZ-0060), worst hold -152 ps
   * - cts-2
     - SRAMs and slices held back, slice branch, stand-in views with unshifted data arcs
     - 4,240 hold buffers, stopped; the unshifted arcs made every slice output 250 ps early,
       which is why the stand-in views were shifted
   * - cts-3
     - as cts-2, shifted stand-in views, entry buffer at the ``clk`` pin
     - 1,760 hold buffers; slice registers +6.3 ps from the top's mean; setup -32.2 ps
   * - grt-1
     - stock 25% track reserve
     - 7,193 overflows, 207 left after 30 rounds and 12 min 40 s
   * - grt-2
     - 15% reserve (``grt_pre.tcl``)
     - no overflow after six rounds; setup -35.8 ps, hold +21.7 ps
   * - drt-1
     - first detailed route
     - DRT-0255 on 12 nets at the west SRAMs after 11 min
   * - drt-2
     - west SRAM column 50 nm west
     - past the failing point; 8,285 violations after iteration 0 (34 min 42 s on four
       threads) and 1,410 after iteration 1 (about 45 min more), later iterations still
       running when this record was written

Clock figures of cts-3, from ``flow/top/report_stage.tcl`` (register latencies midway between
early and late arrival)::

    clock clk: 3087 registers, latency min 450.9 mean 480.3 max 536.8 ps, spread 85.8 ps
    clock pclk: 97 registers, latency min 84.9 mean 86.5 max 91.3 ps, spread 6.4 ps
    clock clk: u_slice_0/clk arrival 234.2 ps, view insertion 252.5 ps, registers at 486.7 ps, +6.3 ps from the top's mean
    clock clk: g_desc[3].u_collar.u_sram.u_macro/clk arrival 544.9 ps, +64.6 ps from the top's mean

.. list-table:: Timing of cts-3 by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, mbist
     - -32.2 (18 endpoints)
     - +20.3
     - +148.6
     - +14.4
   * - shift
     - +92.1
     - -366.9 (3 endpoints)
     - +252.1
     - -243.9 (3 endpoints)

At the fast corner the top's registers sit at 292.2 ps and the slices' at 289.0 ps, so the
branch balanced at the slow corner stays within 4 ps there. The SRAMs hang on leaves of the
ungated register tree, which is 38 to 65 ps later than the mean. The two setup misses left by
repair are the slice's ``rst_n`` input (-32.2 ps), which is timed by the stand-in view's internal
reset tree, and the enable of the egress entry clock gates (-22.9 ps), whose clock arrives about
230 ps before the flops that launch it, because the tree builder clocks the gates early. The
shift misses are the three synchronizer first stages named above.

The final stage was tried on the global-routed database. Fill and the GDS merge finished, with
the layer file finding the LEFs beside the flow's own DEF and both macros left as abstract cells
(the slice's layout did not exist yet). The final report stopped at reading its SPEF, since
extraction finds no wires on an unrouted database.

The first two counted runs
==========================

(Written while they ran; the third counted run below supersedes them.)

- The counted run (``make top-final TOP_SLICE_ABSTRACT= TOP_NUM_CORES=8``) was started from
  synthesis as soon as the routed slice's views and layout were written. Its first attempt
  stopped in the clock-tree stage (below), and the second had not reached routing when this
  record was closed, so the figures of the final database, ``runs/tdi_top_final.png``
  (``make top-picture``) and the sign-off run are still to do.
- The routed slice's view puts its registers 326 to 476 ps behind its clock pin at the slow
  corner (408.8 ps in the middle), against the stand-in's 240 to 270 ps. In the counted run the
  placement met +1.6 ps (func, mbist) and +33.7 ps (shift) with ideal clocks, and the branch
  balance added twelve delay buffers ahead of the top's own tree::

      [INFO FLW-0945] Clock tree: slice pins at 247.0 ps, due at -57.3 ps (-304.2 ps)
      [INFO FLW-0945] Clock tree: slice pins at 234.3 ps, due at 224.3 ps (-10.0 ps)

  The top's registers are therefore due at about 633 ps. With the flow's SDC keeping the hold
  check on the crossings, every ``pclk`` to ``clk`` path of the APB bridge then needed about
  550 ps of hold delay, and repair stopped::

      final |       0 |    4238 |            0 |    +0.3% | -139.073 | -4152.182 | u_apb.access_wdata[11]$_SDFF_PN0_/D
      [ERROR RSZ-0060] Max buffer count reached.

  Setup repair had left -74.1 ps at ``u_slice_1/in_valid``, where about 5% of a 630 ps tree on
  each side is lost to the derates. The SDC was put back to dropping the crossings' hold check
  in the flow, and the counted run was started again from synthesis.
- The slice's insertion makes the top's own tree about 630 ps long at the slow corner. Paths
  between the levels pay the derate on both trees, so the slice input and output paths are
  expected to miss setup by tens of picoseconds. Tapping the slice branch from the register
  tree near the channel mouth, so that more of the two trees is shared, is the next thing to
  try.
- Detailed routing of the top takes well over an hour on four threads beside the slice's own
  runs. It was converging (8,285, then 1,410 violations) but had not finished.
- The clock-gate enable and slice ``rst_n`` setup misses, and the three shift hold misses at the
  APB synchronizers, must be judged on the counted run. For the shift misses the choice is
  between hold buffers on those three paths alone and a shift-mode exception with its reason.
- The second counted run (``top-cts-2`` in the table of runs) built the tree and repaired it
  without running out of buffers, and global routing finished with no overflow::

      mode func, slow corner, parasitics: placement, propagated clocks
      worst setup slack -77.0 ps, total negative slack -573.4 ps, violations 27
      clock clk: 3087 registers, latency min 613.8 mean 635.6 max 710.7 ps, spread 96.9 ps
      clock clk: u_slice_0/clk arrival 234.7 ps, view insertion 408.8 ps, registers at 643.5 ps, +7.9 ps from the top's mean

  Shift still shows the three hold misses at the APB synchronizers' first stages (-519.4 ps at
  the slow corner, -339.0 ps at the fast one). Its detailed route was still running when this
  record was written. That run was synthesized from the RTL before 4c96400, whose only change
  is in the arbiter's assertions: the top's early synthesis of both RTL versions gave netlists
  that differ only in their source-line attributes.

The third counted run
=====================

``top-cts-3`` and its successors (1a8621d, ``make top-final TOP_SLICE_ABSTRACT= TOP_NUM_CORES=12``)
were synthesized again from the frozen RTL, whose netlist placed exactly as before. Reading the
paths of ``top-cts-2`` gave three causes, each fixed in ``cts_post.tcl``:

- ``u_slice_1/in_valid`` (-77.0 ps) was launched by ``g_ingress[1].u_station.slice_valid``, whose
  clock arrived at 752.6 ps with a 287 ps slew. Its leaf buffer (``clkbuf_3_5_0_clk_regs``, a
  BUFx8) drove 13 flops and two of the four descriptor SRAMs, which the script had hung on the
  nearest leaf. Each SRAM now gets a BUFx4 of its own beside its clock pin, driven from the net
  one stage above that leaf (``clknet_1_1_0_clk_regs`` for all four). The ``clk`` spread at SS
  fell from 96.9 to 48.6 ps in a trial of this change alone, and the slice inputs left the list
  of misses.
- The three shift hold misses at the APB synchronizers' first stages came from the ``pclk`` tree
  (87 ps) against the ``clk`` tree (636 ps), which waits for the slices' insertion. Shift times
  the two clocks as one, since the test controller drives both from its shift clock. Delay
  buffers at the ``pclk`` entry now bring the ``pclk`` registers to the ``clk`` registers' mean at
  the slow corner; the APB port budgets follow the tree's mean arrival. The first trial added 24
  buffers at once from the first buffer's delay and overshot by 56 ps, since a buffer that drives
  another is slower than one that drives the tree; the loop now adds three quarters of the
  estimate a round::

      [INFO FLW-0946] Clock tree: pclk registers -546.2 ps from the clk registers' mean, 0 delay buffers
      [INFO FLW-0946] Clock tree: pclk registers -524.7 ps from the clk registers' mean, 1 delay buffers
      [INFO FLW-0946] Clock tree: pclk registers -89.4 ps from the clk registers' mean, 19 delay buffers
      [INFO FLW-0946] Clock tree: pclk registers +7.3 ps from the clk registers' mean, 23 delay buffers

  At the fast corner the chain of 23 buffers shrinks more than the wire-heavy ``clk`` tree, and
  the same three first stages then miss hold by 34.7 ps; the ECO stage repairs them (below).
- ``u_slice_3/rst_n`` (-61.7 ps, -77 ps in the first trial) is driven by one register that
  synthesis merged from the five equal reset registers of ``tdi_top_reset`` (the core's and one
  per slice), so it reaches all four slices' ``rst_n`` pins, 200 um apart, and the slice views
  want ``rst_n`` 323 ps ahead of their clock pin. That register now takes its clock from the
  lowest net of its tree that arrives at least 90 ps ahead of its own leaf::

      [INFO FLW-0947] Clock tree: u_reset.slice_reset_n\[2\]$_DFF_P_ from clknet_0_clk_regs, 549.3 ps at SS, was 653.0 ps

After the tree and its repair (``make top-cts``, placement parasitics):

.. list-table:: Timing of top-cts-3 by mode and corner (ps)
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func, mbist
     - -34.2 (25 endpoints, TNS -346.9)
     - +18.6
     - +148.1
     - +13.3
   * - shift
     - +127.7
     - +2.0
     - +253.9
     - -34.7 (3 endpoints)

::

    clock clk: 3087 registers, latency min 556.7 mean 640.6 max 671.5 ps, spread 114.8 ps
    clock pclk: 97 registers, latency min 647.1 mean 649.3 max 757.7 ps, spread 110.6 ps
    clock clk: u_slice_0/clk arrival 234.8 ps, view insertion 408.8 ps, registers at 643.6 ps, +3.0 ps from the top's mean
    clock clk: g_desc[0].u_collar.u_sram.u_macro/clk arrival 680.2 ps, +39.6 ps from the top's mean

The ``clk`` minimum of 556.7 ps is the reset register moved up the tree. The setup misses left
are the enables of the egress entry clock gates (down to -34.2 ps), whose logic starts at the
``ldpc*_ready`` inputs with their 500 ps budget while the gates are clocked about 140 ps ahead of
their registers, and ``u_slice_2/bist_mode`` (-6.8 ps). Global routing (``top-route``) ended
with no overflow and repair left -17.0 ps (SS) and hold +20.8/+15.0 ps (SS/FF)::

    Total          2398520        505199           21.06%             0 /  0 /  0
    [INFO FLW-0950] After global routing, slow corner: worst setup slack -17.0 ps, worst hold slack 20.8 ps
    [INFO FLW-0950] After global routing, fast corner: worst setup slack 170.6 ps, worst hold slack 15.0 ps

A later clock on the entry gates whose enable misses setup was tried on the tree's database
(one delay buffer a round, three rounds): the gates' own registers feed those enables too, so
the worst setup slack went from -34.6 to -84.4 ps, and the step was left out of the ECO.

Detailed routing (``top-route-3``) ran on 12 threads. The violations fell quickly and then
stopped falling while each round grew longer::

    round      0      1      2     3     4     5     6     7     8     9    10    11
    markers 8112   1417   1143   224   167   128   122   122   122   118   117   117
    minutes   11     14      6     3     1     1     1     1     1     1     2     3

That run was stopped in its thirteenth round (5 min 19 s for the twelfth), and detailed routing
now ends after eight rounds (``TOP_ROUTE_ITERATIONS`` in ``flow/top.mk``); the rerun from the
same global route left 122 markers. Every marker lies at a top-level pin on the die's edge:
shorts and spacing between neighbouring pins on M7 at the bottom edge (``clk``, ``pclk``,
``rst_n``, ``presetn``, 64 nm apart), and pins on M6 under or beside the supply straps at the west
(``in0_*``) and north (``ldpc1_*``) edges::

    violation type: Short                  48
    violation type: Lef58EolKeepOut        29
    violation type: Metal Spacing          23
    violation type: Lef58CutSpacingTable   20
    violation type: Lef58SpacingEndOfLine   2
    srcs: net:rst_n net:pclk
    bbox = (131.5520, 0.0000) - (131.5840, 0.4270) on Layer M7

They need the pin placement (``pins.tcl``) to keep each layer's pitch and to stay off the
straps, which means a new floorplan of the top; they stand open.

ECO (``top-eco``)
-----------------

The routed database, extracted as at sign-off, was 52 ps worse at SS than the global-route
estimate (-69.0 against -17.0 ps): the slices' clock pins arrive 247 to 256 ps after the ``clk``
pin instead of 234 ps, and the top's registers earlier than estimated, so the slices' registers
sit 29 to 38 ps after the top's mean at SS (8 to 16 ps at FF)::

    clock clk: 3087 registers, latency min 542.8 mean 626.8 max 657.3 ps, spread 114.4 ps
    clock clk: u_slice_1/clk arrival 256.4 ps, view insertion 408.8 ps, registers at 665.2 ps, +38.4 ps from the top's mean

and the worst paths run from slice outputs into the egress crossbar registers, which sit on
early leaves (577.6 ps)::

    270.76 ^ u_slice_3/clk (tdi_slice)
    851.80 ^ u_slice_3/out_valid (tdi_slice)
    ...
   1584.74 ^ g_egress[0].u_egress.xbar_codes_q[25]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    -68.99   slack (VIOLATED)

``eco.tcl`` reads the extracted parasitics, adds the crossings' hold check of shift, repairs
with global-route parasitics (``repair_timing`` stopped in a cell swap, ``VTSwapSpeedMove``, when
it ran on the SPEF's parasitics), reads the SPEF again and then gives the registers whose input
misses setup while their output has over 40 ps to spare a delay buffer ahead of the clock pin,
two rounds, followed by a hold repair. Changed nets are then routed again. Five ECO runs were
made on ``route.odb`` of ``top-route-3``; none reached a routed database:

.. list-table:: ECO runs on top-route-3 (SS setup and FF hold on the extracted parasitics, ps)
   :header-rows: 1

   * - run
     - change
     - result
   * - eco-1
     - repair only
     - start -69.0 / -39.3; the repair on global-route parasitics reported -24.6 but the
       extracted paths were unchanged; ``detailed_route`` refused ``-bottom_routing_layer``
       (DRT-0509)
   * - eco-2
     - with useful skew, no hold repair after it
     - 55 + 28 registers clocked later, -26.3 / -12.5; stopped by hand in detailed routing
   * - eco-3
     - skew held to 30 ps of hold slack on the scan input too, hold repair after it
     - 30 + 13 registers, -64.4 / -5.2; stopped by hand
   * - eco-4
     - skew held on the data input only, hold repair after it
     - 83 registers, -26.3 before the hold repair and -81.4 after it (the repair, on
       global-route parasitics, put hold buffers on paths that the extraction shows critical);
       detailed route: ``checkConnectivity break`` on ``in3_tag[10]`` and others, then a
       segmentation fault
   * - eco-5
     - as eco-4, with only new and resized cells moving and the port nets kept
     - same slack; 476 nets to route; ``checkConnectivity break`` on 455 nets in the first
       round, most of them untouched, then a segmentation fault

The ECO's detailed route failed the same way with and without legalization moving neighbours,
and ``route.odb`` itself was left by a detailed route stopped after eight rounds with 122
markers at the pins; whether that state is what breaks the incremental route was not found.
``TOP_ECO`` now defaults to 0, and the final stage takes ``route.odb``.

Final database and sign-off (``top-final-3``)
=============================================

``make top-final TOP_SLICE_ABSTRACT= TOP_NUM_CORES=8`` (420e2da) took ``route.odb`` through fill,
the final report and the GDS with the slice's layout merged in, in 399 s. Its own report, on the
flow's extraction, gave -69.0 ps setup at SS in func and mbist (62 endpoints, TNS -1,343.7 ps),
hold -1.1 ps (SS) and -0.3 ps (FF) at one ingress input register each, and in shift -39.3 ps of
hold at FF at the APB synchronizers' first stages.

``signoff run signoff/tdi_top.toml --record`` on it (420e2da; the bench changed during the run, see below),
worst slack by mode and corner, in ps:

.. list-table:: tdi_top sign-off slack (ps), setup / hold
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

Checks that failed in that run, each with its row in ``signoff/pending``:

- slack: the setup and hold misses above;
- electrical: 20 pins over the 320 ps slew limit at SS, worst ``_20456_/Y`` at 371.6 ps;
- clocks: clock-pin slew 82.9 ps against 60 at TT on 44 of 3,184 pins, worst
  ``u_apb.u_sync_clk.meta[0]``;
- routing: the 122 markers at the die-edge pins;
- DRC: 59 markers in 11 judged rules, all at the same pins (the deck ran on 211 of 1,053
  windows);
- LVS: five shorts, four of them between those pins, and 2,640 n-wells that reach no tap;
- IR drop: VDD 3.49% and VSS 2.51% against the top's 1.5% share, worst over the slices;
- gatesim: every gate-level run stopped at the first clock edge in the slices' ``a_latency``
  assertion, because each slice's ``rst_n`` comes from a register of the top that keeps its
  random or all-ones start state until that edge. The bench now turns assertions on after the
  third edge (18adb92), and ``signoff run --only gatesim`` then passed 24 of 24. The bench file
  changed while the whole run was in its mutant stage, so that stage ran partly on each version;
  the change only holds assertions off during the first three edges.

The whole run ended ``SIGNOFF FAIL tdi_top (not signed off): 20 passed; failed: gatesim,
routing, ir, drc, lvs, slack, clocks, electrical; open: levels``, with 214.4 mW of power on the
workload, 2,683.4 um2 of the top's own cells and 15,493 synthesized cells. Levels is open on the
slice's pending rows.

The project's own checks on ``top-final-3`` with ``slice-final-1``: scan-chains (four top chains
of 793 or 794, lockup latch in place, no chain ending on a first stage), scan-shift (all 36
chains of the die flushed), bist-mux (one mux on each of the top's 176 SRAM pins), xprop (both
netlists), vt-share (SLVT 8.28% of the top's 19,901 cells, 9.75% of the die's 205,757) and
idle-power (2.136 mW idle over 90.25 mW at full load, 2.37% of standard-cell power at TT) pass.
Flat timing, both netlists linked with their own SPEF, each slice by ``-path``::

    mode    corner   setup (ns)   hold (ns)
    func    SS       -0.088       -0.003
    func    FF        0.184       -0.011
    mbist   SS       -0.088       -0.003
    mbist   FF        0.184       -0.011
    shift   SS        0.132       -0.003
    shift   FF        0.254       -0.039

Open
====

- The die-edge pins: a new ``pins.tcl`` that keeps each layer's pitch and stays off the straps,
  and a new floorplan, clears the routing, DRC and LVS-short markers.
- Slice-to-top setup (-69.0 ps, -88 ps flat): the extracted slice branch arrives 13 to 22 ps
  later than its estimate and the top's registers earlier. The ECO's useful skew reached -26.3
  ps before routing; its detailed route must be made to work, or the balance loop in
  ``cts_post.tcl`` must use a clock-wire estimate that matches the extraction.
- Shift hold at FF (-39.3 ps): repaired by the ECO, which could not route.
- IR drop over the slices (3.49% and 2.51%) and the clock slew at TT (82.9 ps) are not yet
  analysed.

