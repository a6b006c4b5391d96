==============================================================
top-final-9: a mode register per slice and the reset's place
==============================================================

``top-final-8`` (0f4ba5d) failed the top's sign-off on setup (-18.4 ps at SS, ``bist_mode``), on
two slice input slews and on one MBIST clock pin. This record gives the fixes, the run that
followed (``top-final-9``) and what it left open.

The fixes
=========

- **bist_mode** (RTL, b535c99). One register, ``u_mbist.slice_mode``, drove ``bist_mode`` of all
  four slices. The slices take that pin into their root and write clock-gate enables, which the
  slow view times at 330.7 ps of setup, the shortest budget of all their inputs. The MBIST
  controller now keeps a copy of the register for each slice (``tdi_top_mode_station``), equal to
  the shared one in every cycle. Yosys merges equal registers of one module (``opt_merge``), and
  neither ``keep`` on the variable nor on the ``always_ff`` stopped it, so the module carries
  ``keep_hierarchy`` and ``flow/top/synth_flatten.tcl`` flattens the mapped netlist again, where
  nothing merges cells of the kit. The benches, coverage and mutants of both levels passed on it
  (``signoff run --only lock,design,bench,coverage,mutants``).
- **Slice input slews** (ECO, b535c99). The ECO times the routed top on its SPEF, and the resizer
  has no parasitics for a net that it makes or changes there::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.

  so a buffer of its slew repair counted no wire. In ``top-final-8`` two such BUFx2, 20 to 46 um
  from ``u_slice_2``'s pins, slewed 80.4 and 86.6 ps there once routed. A placement estimate laid
  under the SPEF stopped the resizer (``EST-0104 inconsistent parasitics state``), so the ECO now
  gives every changed net into a slice input whose driver is a buffer weaker than x6 and more than
  15 um away a BUFx6f of the same threshold voltage (13 drivers in this run).
- **One far clock pin** (ECO, b535c99). ``u_mbist.slice_addr[7]`` stood 65 um from its leaf
  buffer alone, where the far-sink step wanted three flops. One or two far flops now get a BUFx4
  halfway to the driver (4 such buffers in this run, and 3 BUFx12 for groups of 3 to 8 flops).
- **The reset synchronizer's place** (flow, 0d992cd and abe75ca). The first placement of b535c99
  put ``u_reset.u_core_sync`` at y = 13.8 um beside the ``rst_n`` port, 250 um of buffered wire
  from the north slices' pins. After the clock tree::

      u_slice_3/rst_n (tdi_slice)           922.56 1051.27 -128.71 (VIOLATED)

  and -78.4 ps after global routing, where ``top-final-8`` had the synchronizer at y = 40 um and
  passed. That run was stopped during routing. ``flow/top/reset_place.tcl`` runs after global
  placement and moves the synchronizer and the gates from it to the slices' pins halfway between
  the four pins, clear of the descriptor SRAMs (145.0, 162.0 um). Its first version expected one
  driver of the pins and stopped the second run after global placement; timing-driven placement
  had put buffers on that net, and the version of abe75ca follows them.
- **Four rounds of later clocks** (ECO, 2fa41b9). After global routing the arbiter's credit
  registers, which take ``ldpc*_ready``, missed by up to 42.2 ps with 221 ps to spare at their
  outputs, and one BUFx4 ahead of a clock pin moves about 15 ps, so the step may now take four
  rounds. In this run it clocked 11 registers later in round 0 and 4 in round 1, and found none
  in rounds 2 and 3, so two rounds would have given the same database.

The run
=======

``make signoff`` started on abe75ca with the build folder of ``top-final-8``. The slice's stages
were unchanged and kept. ``flow/top/eco.tcl`` changed to 2fa41b9 while the top was in detailed
routing, before the ECO stage read it, so every stage ran from the files of 2fa41b9 and the
stage sums of that commit rebuild the same database. Top stages: synthesis 117 s, floorplan 181,
placement 434, clock tree 506, route 4,093, ECO 3,946, final 431 (the route and ECO times include
a stretch beside a stopped earlier run and beside a CI check).

Two runs before it had been stopped: the first during routing (the ``rst_n`` path above) and the
second by the reset script's error. The second one's ``make signoff`` went on to its slice
sign-off and then began the top's routing in the same folder as the third, and was stopped
there; the third run's slice sign-off then refused the busy folder (``SIGNOFF ERROR: another run
is using ... signoff/tdi_slice``), so ``signoff run signoff/tdi_slice.toml`` was run once more by
itself on abe75ca's files, which for the slice are those of 2fa41b9: SIGNOFF PASS, 29 checks.

Timing along the flow (SS, worst setup / hold, ps)::

    tree        -39.2 / +9.2     (top-final-8: -40.0 / +7.3)
    global rt   -42.1 / +23.5    (-29.2 / +15.6), ldpc1_ready into u_arbiter.credit_q[4]
    ECO start   -36.0 / -13.7
    ECO end     +11.1 / +17.2, FF hold +11.2
    final       +2.8 / +14.0, FF hold -6.5

Sign-off
========

``signoff run signoff/tdi_top.toml`` (``top-final-9``): SIGNOFF FAIL, 26 checks pass; slack,
clocks, electrical and record fail::

    fail hold/func/FF: -0.006549 ns (at least 0), g_ingress[3].u_station.ready_q[0]$_SDFF_PN0_/QN to g_desc[1].u_collar.func_addr_q[0]$_SDFF_PN0_/SI; 1 of 7165 endpoints miss, by 0.006549 ns in all
    fail pending/setup/*/SS: nothing fails under the pending row tdi_top:slack:setup/*/SS: remove the row
    fail port_skew/func/SS/clk: 0.053056 ns (at most 0.05), g_ingress[2].u_station.g_stage[0].stage_data_q[32]$_SDFF_PN0_/CLK at 0.6484, mean 0.5954; 49 of 515 port registers over
    fail pending/slew/*/SS: nothing fails under the pending row tdi_top:electrical:slew/*/SS: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row tdi_top:clocks:slew/*/TT: remove the row
    fail cell_area_um2: 2899.7, recorded as 2822.7 (within 56.5)
    fail excepted_endpoints: 644, recorded as 680 (within 0.02)

- Closed: setup at SS is +2.8 ps (func and mbist; TT +124.8, FF +181.3; shift +72.1), the slice
  input slews and the clock pin slews pass (worst clock pin slew 50.8 ps), and the three pending rows
  of those items are removed.
- Hold: -6.5 ps at FF in all three modes, on one scan hop whose clocks arrive 92 ps apart at FF.
  The ECO's hold repair ended at +11.2 ps against its 15 ps margin, and the ECO's route of the
  whole top, clock nets included, took 17.7 ps more. SS +14.0, TT +7.7 ps.
- Port skew: 53.1 ps at SS against 50 (it was 37.5 ps in ``top-final-8``), 49 of 515 port
  registers over, the latest the ingress stations' first data stage of port 2 at 648.4 ps against
  the mean of 595.4 ps. The ECO gave seven of those flops far-sink buffers, but the 49 span several
  leaves of that station's gate; the cause has not been traced.
- Record: the cell area and the excepted endpoints moved with the design (four mode registers, the
  ECO's buffers). ``signoff run signoff/tdi_top.toml --only placement,exceptions --record``
  renewed those two figures in ``runs/signoff.csv``.
- Passing figures: clock skew 122.4 ps, mean insertion 595.4 ps (SS), IR drop 1.21%, DRC 0
  judged markers, LVS pass, router markers 0, coverage 100% lines and 99.77% branches, mutants
  93.3% (control 80%), 22,374 placed cells.

Project checks on both final netlists (the ``make signoff`` run): scan-chains (top 4 chains of 794
or 795 flops and 32 through the slices), scan-shift (36 of 36 chains flushed), bist-mux, xprop,
utilization (53.76%), vt-share (SLVT top 4.98% of 22,340 cells, die 8.51% of 201,840) and
idle-power (2.439 mW over 90.82 mW, 2.69%, TT) pass, and so does every selftest. Flat timing
fails (``make flat-timing``, both levels extracted)::

    mode   corner    setup     hold  cross setup  cross hold
    func   SS       -0.003    0.014       -0.003       0.115
    func   FF        0.181   -0.006        0.407       0.021
    shift  SS        0.072    0.007        0.445       0.025
    shift  FF        0.223   -0.006        0.664       0.016

(mbist as func). The setup miss runs from ``u_mbist.slice_valid``, which the ECO put behind a
far-sink BUFx12 (58.7 ps), into the root clock gate of ``u_slice_3``; ``bist_mode``, -36.2 ps on
``top-final-8``, is no longer among the misses. The hold miss is the scan hop above.

The whole ``make signoff`` took 15,172 s (4 h 13 min) and ended with ``signoff-slice``,
``signoff-top`` and ``signoff-checks`` (flat timing) failed; the slice's failure is the refused
folder above, and its own run passed.

What was not done: no ECO round on the routed database for the hold miss, and the release runs and
``make views`` on ``top-final-9``.

Next
====

- Hold after the ECO's route: keep the clock nets as routed through the ECO's route, or give the
  fast corner's hold repair the margin that the reroute takes (up to 18 ps here).
- Port skew: trace the late ingress leaves of port 2 on the clock tree's database.
