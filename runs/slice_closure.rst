=======================================
tdi_slice: reset port, outline and tree
=======================================

The routed ``slice-final-1`` was SIGNOFF OPEN on two items (port skew 65.5 ps against 50 at SS,
six M4 spacing markers where stacked banks abut), used 56.3% of its core against 52 +/- 3, and
took 2.7 hours to route. This record covers the changes made against those figures and the two
runs that followed: ``slice-*-2`` (4021744 and 21b317c, outline sized for 52% routed) and
``slice-*-3`` (b69f764, outline sized for 50% placed and 54% routed). Setup is at SS and hold at
FF unless a corner is named.

Port skew
=========

Sign-off counted 6,889 registers on port paths, every register of the slice, because the
synchronous ``rst_n`` reaches them all. The 50 ps window around the mean arrival therefore held
the whole tree, whose arrivals spread over 134.7 ps. ``rst_n`` now passes one register on
``clk_root`` at the slice's input, which resets everything else (4021744). The root gate stays
open while the pin or the register is low. At the top, the slices' ``rst_n`` pins take the core
reset synchronizer's output, so slices and top still leave reset on the same edge. The bench of
both levels passed after the change, and the slice bench's reset rule moved from the first edge
of a reset to the second (b69f764).

The rest of the port-skew miss came from ``clk_root``'s own registers (the configuration,
descriptor and activity registers), which hang behind a chain of seven delay buffers that the
tree builder sizes from its own estimate of the gated subtrees. On placement parasitics the
chain is right, and on global-route parasitics it is long. ``slice-cts-4`` and ``slice-grt-2``::

    [INFO FLW-0925] Clock tree: root registers -3.1 ps after the mean at slow, 7 delay buffers of 27.4 ps
    [INFO FLW-0925] Clock tree: root registers 49.0 ps after the mean at slow, 7 delay buffers of 31.0 ps
    [INFO FLW-0925] Clock tree: root registers 27.8 ps after the mean at fast, 7 delay buffers of 17.1 ps
    [INFO FLW-0928] Clock tree: 2 of 7 delay buffers removed from the root registers' chain.
    [INFO FLW-0929] Clock tree: root registers now 11.4 and 5.3 ps after the mean

``grt_post.tcl`` makes that cut after global routing: it measures the root registers against the
mean of all registers at both corners, takes as many whole buffers off the middle of the chain as
the smaller corner's offset holds, routes the changed nets again, reads the SDC against the new
mean and repairs timing. A scratch measurement on ``slice-grt-2`` found 1,184 registers on port
paths (inputs other than ``clk`` and the scan ports, outputs other than ``scan_out``), all within
-20.6 to +19.9 ps of the mean at SS.

Bank gap and routing time
=========================

``macros.tcl`` now leaves two rows (0.54 um) between stacked banks. In ``slice-route-1`` the
router had reached its last six markers, one at each abutting pair, by the fourth round and then
spent another hour of rounds without removing one. Global routing also loaded M2 and M3 with
186 of the 269 mm of wire, and the first round's 14,264 markers were mostly there (4,806
end-of-line keep-outs on M2). ``grt_pre.tcl`` lowers the global router's capacity on M2 (0.55)
and M3 (0.45) and raises it on M4 to M6 (0.15), and detailed routing stops after 16 rounds.

.. list-table:: Global and detailed routing
   :header-rows: 1

   * - figure
     - slice-route-1
     - slice-route-2
   * - global route demand M2 / M3 / M4 / M5 / M6
     - 121,711 / 213,211 / 38,642 / 55,650 / 30,536
     - 87,323 / 171,311 / 75,279 / 103,745 / 29,019
   * - global route overflow
     - 0
     - 0
   * - pin access (8 threads)
     - 6 min 33 s
     - 3 min 49 s
   * - markers after rounds 0, 1, 2, 3
     - 14,264, 1,553, 925, 9
     - 11,836, 1,148, 660, 9
   * - markers at the end
     - 6 after 64 rounds
     - 0 after the fifth round
   * - processor time of detailed routing
     - 15 h 37 min
     - 5 h 59 min
   * - elapsed
     - 2 h 30 min (load 12 to 19)
     - 1 h 2 min (load 16 to 24)

``slice-route-2`` was first started at 01:18 and killed by the kernel for memory in its second
round, with three other detailed routes of the top on the machine. The figures above are from
the run started again at 02:13.

Hold buffers
============

``scripts/report_hold_buffers.tcl`` (``make slice-hold-report``) classes each chain of hold
buffers by the pin at its end: an SRAM input, a scan input (``SI``) or any other.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - database
     - total
     - SRAM inputs
     - scan paths
     - functional paths
   * - slice-cts-3 (slice-final-1's tree)
     - 8,099
     - 826
     - 4,404
     - 2,869
   * - slice-final-1
     - 8,230
     - 827
     - 4,515
     - 2,888
   * - slice-cts-4
     - 7,167
     - 1,052
     - 3,103
     - 3,012
   * - slice-final-2
     - 7,282
     - 1,052
     - 3,210
     - 3,020

Scan chains are now stitched clock net by clock net inside each band (``flow/common/scan.tcl``),
so a shift path crosses between gated trees only where a group ends. That took a third off the
scan paths' buffers. The functional ones did not fall, because the tree itself is no tighter:
its arrivals spread over 166 ps at SS after the tree and 150 ps in the extracted
``slice-final-2``, against 155 and 134.7 ps before. The SRAM inputs took 226 more, mostly on the
banks whose clock buffer now hangs from an earlier net. Balancing the gated subtrees against each
other and a shorter insertion delay are not done.

Outline
=======

``slice-*-2`` took its outline from ``slice-final-1``'s routed cells (6,138 um2 and 98 um2 of
taps): a core of 118.962 x 191.700 um and a die of 121.122 x 193.860 um (23,481 um2). It placed
at 48.5% and routed at 51.8%. The floorplan check holds the placed slice to 52 +/- 3% as well, so
``slice-*-3`` plans 5,820 um2, which gives a core of 116.964 x 188.460 um and a die of
119.124 x 190.620 um (22,708 um2), placed at 50.1%.

Results
=======

.. list-table:: slice-final-2 from the flow's own final report (extracted, every corner alone)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup slack, func and mbist (ps)
     - +66.1
     - +407.4
   * - hold slack, func and mbist (ps)
     - +11.7
     - +2.6
   * - setup / hold slack, shift (ps)
     - +9,510.2 / +147.2
     - +9,660.0 / +72.8
   * - clock insertion, min to max and mean (ps)
     - 263.8 to 414.1, 383.9
     - 142.6 to 239.8, 210.4
   * - skew over 6,898 clock pins (ps)
     - 150.4
     - 97.2

Cells 6,097.1 um2 (44,361), taps 101.8 um2, SRAMs 5,617.9 um2, utilization 51.8% by
``report_area.tcl``. The final stage took 433 s and the views 275 s. ``signoff run --only
lock,parasitics,slack,clocks,electrical,routing`` on it: slack 54 of 54, routing clean, port skew
19.3 ps, and two pins over the slew limit (337.5 and 331.5 ps against 320 ps at SS), which led to
the 15% slew margin of repair at global route (60d6fe6). Routing and clocks failed only on the
pending rows that nothing failed under any more.

The third run
=============

The third run (8fe5abc with the slew margin of 60d6fe6 from global routing on) used the 50%
outline. Its first clock tree (``slice-cts-5``) failed: the SRAM taps oscillated between rounds,
because taps that share a driver move each other, and the last round left banks 3, 5 and 6
clocked 95 to 109 ps after their collars, so hold repair stopped at its buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8110 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now keeps the tap that measured nearest its target over six rounds. In
``slice-cts-6`` the combination still left banks 5 to 7 70 to 97 ps late, because the best taps
of separate rounds move each other again, and repair placed 7,939 hold buffers (1,243 on SRAM
inputs). The SRAM clocks stay the weakest part of the tree.

.. list-table:: The third run by stage (8 routing threads, 4 otherwise, on a shared machine)
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 213, 127, 665
     - 50.1% placed (floorplan check passes)
   * - clock tree and repair
     - 685
     - setup +5.5 ps, hold +13.1 ps (FF); insertion 387.3 to 544.1 ps (SS)
   * - global route and repair
     - 705
     - root chain cut by two buffers (+45.1 to +7.9 ps at SS); setup +2.0 ps, hold +15.0 ps
   * - detailed route
     - 2,957
     - 11,734, 1,040, 512, 4, 5, 1 and 0 markers; 5 h 6 min of processor time
   * - fill, GDS, extraction, views
     - 403, 244
     - utilization 53.9%

The whole flow took 5,999 s (1 h 40 min), against 13,781 s for ``slice-*-1``.

A whole ``signoff run --record`` on ``slice-final-3`` ended SIGNOFF FAIL with 26 checks passed:
routing and clocks failed only because the run read the pending rows of the M4 markers and the
port skew, which nothing failed under any more; the rows were removed while it ran, and
``signoff run --only lock,routing,clocks`` then passed both. A second whole ``signoff run --record``
on the committed pending file ended ``SIGNOFF PASS tdi_slice: 28 passed``.

.. list-table:: Sign-off figures of slice-final-3
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func and mbist, SS / TT / FF (ps)
     - +21.4 / +293.0 / +414.2
   * - hold slack, func and mbist, SS / TT / FF (ps)
     - +16.3 / +11.4 / +0.5
   * - setup / hold slack, shift, SS (ps)
     - +4,455.9 / +25.8
   * - mean clock latency, clock skew, port skew (ps, SS)
     - 383.4, 56.4, 32.8
   * - worst clock-pin slew at TT (ps)
     - 42.4
   * - IR drop
     - 0.28% (2.0 mV)
   * - power on the workload
     - 47.8 mW (37.1 mW the SRAMs' estimate)
   * - die, utilization
     - 119.124 x 190.620 um (22,707 um2), 53.9%
   * - DRC, LVS, gatesim, mutants, coverage
     - pass
   * - hold buffers (SRAM inputs, scan paths, functional paths)
     - 8,071 (1,243, 3,349, 3,479)

Hold at FF is +0.5 ps, which leaves nothing for the flat timing's 4 to 6 ps that the top's
environment costs a block's inner paths. The hold buffers rose from ``slice-final-2``'s 7,282 with
the late SRAM clocks and the denser outline.
