=========================================
tdi_top ECO, clock balance and hold repair
=========================================

The ECO stage takes the routed top, repairs it on extracted parasitics and routes it again, and
the final stage now starts from its database. The runs below were made on copies of the
``top-final-3`` databases (420e2da, routed against the previous slice views, 116.4 x 186.3 um)
in a separate build on three threads. Figures are at the slow corner (SS) for setup and the fast
one (FF) for hold unless a corner is named, with 5% derates and the flow's extraction.

Starting point
==============

Sign-off of ``top-final-3`` failed on these items of this stage's concern:

.. list-table:: Misses of top-final-3
   :header-rows: 1

   * - check
     - miss
     - where
   * - slack, setup (SS)
     - -69.0 ps, 62 endpoints
     - slice outputs into ``g_egress[*].u_egress.xbar_codes_q``
   * - slack, hold in shift
     - -39.3 ps (FF), -21.3 ps (TT)
     - ``u_apb.u_sync_clk.meta[0]``, launched by ``pclk`` registers
   * - slack, hold
     - -1.1 ps (SS), -0.3 ps (FF)
     - ingress input registers (``in0_data[11]``)
   * - electrical
     - 20 pins over 320 ps of slew at SS
     - worst ``_20456_/Y``, 371.6 ps
   * - clocks
     - clock-pin slew 82.9 ps at TT (60 allowed), 44 pins
     - worst ``u_apb.u_sync_clk.meta[0]``

The shift hold miss and the clock-pin slew have one cause. The APB synchronizers' first stages
hang on ``clknet_3_0_0_clk_regs``, a net of the register tree that drives 12 flops straight from
its BUFx8, and these flops stand 52 to 60 um from it. Their clock came 37 ps after the tree's
mean at FF, with 81.6 ps of slew::

     12   20.0531    0.0143    0.0277    0.3937 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
                     0.0816    0.0268    0.4205 ^ u_apb.u_sync_clk.meta[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

On ``final.odb`` of ``top-final-3`` with the flow's SPEF, every clock pin over 60 ps of slew at
SS (58 pins, 60.8 to 88.8 ps) lies on one of six such nets
(``clknet_3_{0,2,4,5,6,7}_0_clk_regs``), all on the ``clk`` tree, where groups of flops sit 40 to
68 um from their buffer. The ``pclk`` mean
itself was 13 ps late at SS and 11 ps early at FF, so the chain balanced at SS only costs part of
the hold miss.

ECO repair on the extracted top
===============================

``eco.tcl`` reads the routed database, extracts it as sign-off does, adds the crossings' hold
check of shift and repairs in three steps on the SPEF's parasitics. In earlier runs the repair
used global-route parasitics, and hold buffers chosen on them put setup from -26.3 back to
-81.4 ps once extracted (eco-4 in ``runs/top_route.rst``). ``repair_design`` and
``repair_timing -hold`` accept the SPEF with a warning (EST-0027), and the nets of new cells are
then timed without wires until they are routed. The run on ``route.odb`` of ``top-final-3``
(eco-6)::

    [INFO FLW-0960] ECO start, slow corner: worst setup slack -69.0 ps, worst hold slack -2.1 ps
    [INFO FLW-0960] ECO start, fast corner: worst setup slack 174.0 ps, worst hold slack -39.3 ps
    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 28 nets.
    [INFO FLW-0963] ECO: round 0, 55 registers clocked later
    [INFO FLW-0963] ECO: round 1, 28 registers clocked later
    [INFO FLW-0960] ECO after 83 clock delays, slow corner: worst setup slack -26.3 ps, worst hold slack -2.1 ps
    [INFO RSZ-0046] Found 152 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 263 hold buffers.
    [INFO FLW-0960] ECO after hold repair, slow corner: worst setup slack -26.3 ps, worst hold slack 15.9 ps
    [INFO FLW-0960] ECO after hold repair, fast corner: worst setup slack 174.0 ps, worst hold slack 15.0 ps
    [INFO FLW-0962] ECO: 571 nets to route again.

Routing the ECO
===============

The ECO's detailed route of ``top-final-3`` had stopped twice with ``checkConnectivity break``
on 455 nets and then a segmentation fault (eco-4, eco-5). The changed nets were found by comparing
each net's pins and their places, which missed the cells that repair resized in place: their
nets kept wires that ended beside the new pin shapes. The comparison now takes the master too.
With that (eco-6, 571 nets unrouted) the router took its first round in a different way, but no
better, and it was stopped::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 284959 violations.
        elapsed time = 00:07:30, memory = 11960.74 (MB).

A control run of ``detailed_route`` on ``route.odb`` with no change at all was stopped two
minutes into its first round, too early to show either failure. Why the router does not take
the routed database was not found. ``route.odb`` was left by a detailed route stopped after
eight rounds with 122 markers at the die-edge pins, and those pins' nets were among the broken
ones in eco-5.

The route of the ECO is therefore a route of the whole top from its guides. ``eco.tcl`` ends
with the global route of the changed nets and writes the placed database, and ``eco_route.tcl``
removes every signal wire, keeps the guides and runs the detailed route with the limit of the
route stage (eight rounds)::

    [INFO FLW-0965] ECO: wires of 20810 nets removed, guides kept.

The route (eco-7, three threads beside other jobs on the machine) ran without a connectivity
error, and its rounds follow those of ``top-route-3``, whose detailed route started from the
same global route before the ECO changed 571 nets::

    round                    0       1       2      3      4      5      6      7      8
    markers, eco-7        8126    1362    1106    234    174    158    148    148    129
    markers, top-route-3  8112    1417    1143    224    167    128    122    122    122
    minutes, eco-7        30.6    49.0    22.7   13.1    2.9    2.7    2.0    1.8    1.6

The route took 2 h 6 min on three threads and ended after round 8 with 129 markers. The final stage on it (``make top-final TOP_NUM_CORES=1``, 540 s, with the tree stage
held by ``-o``, since ``cts_post.tcl`` has changed since ``top-final-3``) gave, on the flow's
extraction:

.. list-table:: Final stage, top-final-3 against the ECO (eco-7), ps
   :header-rows: 1

   * - mode, corner
     - setup, top-final-3
     - setup, eco-7
     - hold, top-final-3
     - hold, eco-7
   * - func, SS
     - -69.0 (62 endpoints, TNS -1,343.7)
     - -22.4 (34 endpoints, TNS -290.0)
     - -1.1
     - +0.1
   * - func, FF
     - +174.1
     - +174.4
     - -0.3
     - +5.8
   * - shift, SS
     - +131.6
     - +135.5
     - -1.1
     - +44.9
   * - shift, FF
     - +254.4
     - +257.9
     - -39.3
     - +15.3

The top-final-3 column is sign-off's, whose figures matched the flow's own report of that run.
The slices' registers still sit 28.2 ps after the top's mean at SS::

    clock clk: 3087 registers, latency min 543.2 mean 628.2 max 680.0 ps, spread 136.8 ps
    clock clk: u_slice_0/clk arrival 247.6 ps, view insertion 408.8 ps, registers at 656.4 ps, +28.2 ps from the top's mean

``signoff run signoff/tdi_top.toml --only slack,electrical,clocks -j 3`` on this database:

- slack: every hold item passes in every mode and corner, TT included, and the only misses are
  setup in func and mbist at SS, -22.4 ps over 34 endpoints (``u_slice_3/out_drop`` to
  ``g_egress[0].u_egress.xbar_codes_q[33]``). The pending row for hold now covers nothing.
- electrical: still 18 pins over 320 ps of slew at SS (worst ``_20801_/Y``, 356.0 ps), against 20
  before. The ECO's ``repair_design`` on the SPEF did not reach them.
- clocks: still running when this record was written.

Note that ``eco.tcl`` as committed differs from the eco-6 run only in where it writes: the
placed database went to ``eco_placed.odb`` beside the output, and now goes to
``TOP_ECO_PLACED``, which ``flow/top.mk`` sets to the same file.

Clock tree changes, not yet run
===============================

``cts_post.tcl`` changes in three places, none of which has been through ``make top-cts`` yet:

- Flops more than 45 um from the buffer of their register-tree net get a BUFx4 of their own at
  the centre of each group within 25 um, fed from the net one stage up, so that they keep the
  level of their neighbours. This is aimed at the six nets above.
- The ``pclk`` chain grows until ``pclk`` is under half a buffer early at both corners, the fast
  gap counted in slow-corner buffers, instead of at SS alone.
- The crossings' hold check of shift is kept for the tree's repair, so that the synchronizers'
  first stages are repaired at both corners before routing, as the ECO does after it.

The section that clocked the merged slice reset register 90 ps early is removed. The slices will
take ``rst_n`` straight from the reset synchronizer and register it themselves, so that register
will no longer exist.

Open
====

- Sign-off's timing checks on the ECO's final database, and the whole sign-off run.
- Setup at SS is still -22.4 ps (34 endpoints) after the ECO, and 18 drivers still exceed the
  slew limit at SS.
- ``make top-cts`` with the new ``cts_post.tcl``, and the route after it. The far-flop buffers
  and the corner-aware ``pclk`` chain must be judged there, against the clock-pin slew at TT and
  the crossings' hold at FF and TT.
- Setup into ``g_egress[*].u_egress.xbar_codes_q`` is left to the ECO's useful skew (-26.3 ps
  before routing). The slice branch is still balanced on placement parasitics, and its extracted
  arrival came 13 to 22 ps later.
- A route of the whole top in the ECO costs as much as the route stage (eight rounds). The
  reason the router did not take the ECO's placed database was found on ``top-final-4``'s
  ``route.odb``: ``eco.tcl`` runs ``extract_parasitics`` in the same session that later writes
  ``eco_placed.odb``, and the database written after it had every net's wires broken (a
  detailed route started from it counted 68,545 markers in its first round, against about 200
  from ``route.odb``). With the extraction moved to an OpenROAD session of its own (SPEF in, the
  repair session reading it on an unchanged database), the saved nets matched ``route.odb``'s,
  and a detailed route of only the 669 nets that the ECO unrouted ended with 0 violations and no
  DRT-1231. That route took 75 min 46 s on four threads beside another route, no faster than
  the whole reroute, and its slack on sign-off's extraction was not measured, so the committed
  flow still extracts in the repair session and reroutes the whole top from its guides. The
  wires broken in ``eco_placed.odb`` are all removed by that reroute, so they do not reach
  ``eco_route.odb``; the cost is the reroute's time (45 min on eight threads in
  ``top-final-6``).
