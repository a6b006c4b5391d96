=====================================
top-final-7: far clock sinks in the ECO
=====================================

``top-final-6`` failed the top's sign-off on two timing items: six clock pins slewed 86.1 ps at
TT against 60, and one path missed setup by 2.2 ps at SS. ``top-final-7`` reran only the ECO and
final stages of ``top-final-6`` (same ``route.odb``, eight threads), with two additions to
``flow/top/eco.tcl``:

- Three or more flops more than 45 um from their clock driver get a BUFx12 of their own at their
  centre. On ``top-final-6`` that is only ``clknet_3_7__leaf_u_mbist.bist_clk``, whose leaf
  buffer stood 70 um south of its six ``u_mbist.slice_addr`` flops. Single far flops on leaf nets
  passed the slew limit and were left alone.
- Setup is repaired to a margin of 10 ps after the useful skew and before hold repair.

The ECO's log::

    [INFO FLW-0966] ECO: 6 flops of clknet_3_7__leaf_u_mbist.bist_clk on their own buffer
    [INFO FLW-0960] ECO after 3 clock delays, slow corner: worst setup slack 2.9 ps, worst hold slack 2.3 ps
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0960] ECO after setup repair, slow corner: worst setup slack 3.0 ps, worst hold slack 2.3 ps
    [INFO FLW-0960] ECO after hold repair, slow corner: worst setup slack 6.5 ps, worst hold slack 20.2 ps
    [INFO FLW-0960] ECO after hold repair, fast corner: worst setup slack 206.9 ps, worst hold slack 15.1 ps

The setup repair found no move on the long wire into ``u_slice_2/cfg_req`` (RSZ-0075 on its
drivers) and changed one cell's threshold voltage, so it gained 0.1 ps. The ECO route took
56 min and ended with 0 markers, and the stage 3,648 s in all.

``signoff run signoff/tdi_top.toml --only slack,clocks,electrical,routing,lvs``:

.. list-table:: Sign-off figures, top-final-6 against top-final-7 (ps)
   :header-rows: 1

   * - figure
     - top-final-6
     - top-final-7
   * - setup, func and mbist, SS / TT / FF
     - -2.2 / +131.4 / +207.0
     - +6.0 / +133.2 / +207.2
   * - hold, func and mbist, SS / TT / FF
     - +24.3 / +15.1 / +7.2
     - +21.3 / +15.1 / +6.9
   * - shift setup at SS
     - +109.1
     - +109.6
   * - worst clock-pin slew at TT
     - 86.1 (6 pins over 60)
     - 45.1
   * - port skew, clock skew
     - 32.9, 115.3
     - 31.8, 114.7
   * - router markers, LVS
     - 0, pass
     - 0, pass

Slack, clocks, electrical, routing and LVS all pass on ``top-final-7``, apart from the pending
rows of the two items, which nothing fails under any more. The clock-slew fix is the buffer. The
setup figure is not: the ECO's own analysis moved by 0.1 ps, and the 8.2 ps between the two runs
came from the whole reroute's wires, which moved the same path by 5 ps the other way in
``top-final-6``. The path keeps only 6 ps, and the flat timing of ``cfg_req`` into the slice's
root clock gate (-99 ps on ``top-final-6``) is not changed by either addition.

A whole ``signoff run signoff/tdi_top.toml -j 14`` on ``top-final-7`` followed, from a scratch
checkout of this change outside the project's folder, with the slice's sign-off of
``slice-final-4`` beside it and the flat-timing row alone in its pending file::

    PASS  drc          3 of 3 items passed, 2114 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       15 of 23 items passed, 0 s
    SIGNOFF FAIL tdi_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check but record passed, DRC and gatesim among them. The lock was not compared, because the
scratch checkout had no lock beside it. The record check compared against the scratch checkout's
older ``runs/signoff.csv`` (the figures of ``top-final-3``). The committed file holds those of
``top-final-6``, and by reading the two lists the figures of ``top-final-7`` lie within its
bounds (setup +0.006 against -0.002 ns, hold +0.0069 against +0.0072 ns, within 0.02; cell area,
die, wire length and endpoints within 1%), but no run checked that.

``scripts/flat_timing.py`` on that run's netlist and parasitics with ``slice-final-4``'s::

    func   SS       -0.085    0.027       -0.085       0.116   0.521-0.758     0.168           0   329s
    func   FF        0.200    0.001        0.318       0.037   0.316-0.461     0.105           0   363s
    flat-timing: FAIL worst setup -0.085 ns (func SS), worst hold 0.001 ns (func FF), 0 unannotated loaded nets, 6 sessions in 364 s

The flat timing still fails by 85 ps (99 ps on ``top-final-6``), because the ECO does not touch
the slice's side of that path.

Not run: ``make signoff`` with this ECO from a clean checkout, and the project's other checks on
``top-final-7``.
