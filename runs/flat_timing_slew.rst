=====================================================
Flat timing: the slice views' input slew, top-final-8
=====================================================

Flat timing of ``top-final-7`` with ``slice-final-4`` (both levels extracted,
``scripts/flat_timing.py``, commit 4828296) failed setup at SS by 85 ps, while the top's own
sign-off, which reads the slices through their Liberty views, gave the same path +9.8 ps. This
record finds the two causes of the gap and the fix of each, and gives the run that followed
(``top-final-8``).

The path
========

Flat timing, func at SS (``report_checks -fields {input_pin slew cap}``), the data side::

     2    2.4   51.3   95.9  771.5 v u_regs.cfg_req[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     1    1.3   20.6   13.2  785.1 ^ _15856_/Y (INVx2_ASAP7_75t_SL)
     1   47.1   26.9   21.3  806.5 ^ place3813/Y (BUFx6f_ASAP7_75t_SL)
               462.7  153.3  959.9 ^ u_slice_2/hold6875/A (BUFx2_ASAP7_75t_R)
     1    1.7   33.8  102.7 1062.6 ^ u_slice_2/hold6875/Y (BUFx2_ASAP7_75t_R)
     ...
                74.6    7.6 1221.9 ^ u_slice_2/u_root_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     ...
                             -85.3   slack (VIOLATED)

The top's sign-off on the same database, where the slice is its view::

     1   47.0760    0.0269    0.0214    0.8065 ^ place3813/Y (BUFx6f_ASAP7_75t_SL)
                    0.4621    0.1531    0.9596 ^ u_slice_2/cfg_req (tdi_slice)
     ...
                             -0.2446    0.9694   library setup time
                                        0.0098   slack (MET)

The wire into the slice is the same in both (153 ps, 462 ps of slew at the pin). The view's
setup arc on ``cfg_req`` is one number, 244.6 ps, as ``write_timing_model`` writes every setup
and hold arc (``rise_constraint(scalar)``), and it was taken at an ideal input edge. Inside the
slice the first cell, a hold buffer, then took 102.7 ps with the 462 ps edge, where the view had
counted it at about 35 ps. The view carried no slew limit on its inputs, so neither the top's
repair nor sign-off's electrical check looked at the slew there. At SS, 556 of the 696 slice data
inputs of ``top-final-7`` slewed over 80 ps, the worst 933 ps (``cfg_wdata[27]``, an input that
the slice leaves unread), against the slice's own constraints, which assume each input to be
driven by a BUFx4 within about 90 um.

The second gap was the reference of the port budgets. The top's SDC counts them from the mean
clock arrival that sign-off's helper measures, which at the top is that of the top's own registers
(609.3 ps at SS), and the integration notes give that figure to the chip. Read flat, the helper
counted the slices' registers too and put the mean 34 ps later, so every input budget moved 34 ps
later and the LDPC ``*_ready`` inputs into the egress clock gates failed by up to 28 ps, where
the top's sign-off gave them +6 ps.

The fixes
=========

- ``flow/slice/abstract.tcl``: every data input of the slice's views gets ``max_transition :
  80`` (the clock pin none), and the slow and typical views are taken with an 80 ps input edge,
  so that a setup arc holds for any edge that the limit lets through. The fast view, on which the
  top's hold is judged, stays at an ideal edge, where the slice's input paths are shortest. The
  slow view's setup arcs rose by 25 ps (``cfg_req`` 244.6 to 269.6 ps, ``bist_mode`` 305.7 to
  330.7 ps) and its hold arcs fell by as much.
- ``scripts/flat_timing.py`` (``flat_timing.tcl``) cuts sign-off's register list to the top's own
  registers once the SDC has sourced the helper, and prints the reference it used. Rerun on
  ``top-final-7`` (func and mbist, SS and FF)::

      port budgets against the mean clk arrival at the top's own registers: 609.3 ps
      worst setup slack         -0.085 ns (2 endpoints violated)

  The egress clock gates then read as in the top's sign-off, and the two misses left were the
  slice root gates' enables.

A trial on the top's tree database of ``top-final-6`` with the new slow view (``repair_design
-slew_margin 15`` at placement parasitics) found the limit honoured by the top's repair::

    slice input pins 688, over 80 ps: 527, worst 996.271179
    [INFO RSZ-0034] Found 448 slew violations.
    [INFO RSZ-0038] Inserted 744 buffers in 448 nets.
    slice input pins 688, over 80 ps: 0, worst 80.000000

The run
=======

``make signoff`` on commit 0f4ba5d, from the build folder of the last run: the slice's stages
up to ``final`` were unchanged and kept (``slice-final-4``), its views were written again, and the
top ran from synthesis (``top-final-8``). The whole target took 13,619 s (3 h 47 min),
with the top's flow 7,855 s (synthesis 109, floorplan 179, placement 479, tree 509, route 3,357,
ECO 2,791, final 431).

- ``tdi_slice``: SIGNOFF PASS, 29 checks, on the same database as before.
- ``tdi_top``: SIGNOFF FAIL, 27 checks pass; slack, clocks and electrical fail::

      fail setup/func/SS: -0.018372 ns (at least 0), u_mbist.slice_mode$_DFF_P_/QN to u_slice_2/bist_mode; 5 of 7168 endpoints miss, by 0.04887 ns in all
      fail slew/func/SS: 2 pins over; worst u_slice_2/desc_rsp_valid 0.0866 ns (at most 0.08), u_slice_2/bist_mode 0.08036 ns (at most 0.08)
      fail slew/func/TT: 61.111 ps (at most 60), u_mbist.slice_addr[7]$_DFF_P_/CLK; 1 of 3184 pins over

- Flat timing (``make flat-timing``)::

      func   SS       -0.036    0.019       -0.036       0.103   0.514-0.757     0.176           0   494s
      func   FF        0.173    0.001        0.405       0.038   0.310-0.460     0.111           0   518s
      shift  SS        0.100    0.019        0.468       0.029   0.514-0.757     0.176           0   445s
      shift  FF        0.232    0.001        0.682       0.013   0.310-0.460     0.111           0   455s

.. list-table:: Before and after (SS unless named, ps)
   :header-rows: 1

   * - figure
     - top-final-7 with the old views
     - top-final-8 with the new views
   * - slice data inputs over 80 ps of slew
     - 556 of 696 (worst 933)
     - 2 (worst 86.6)
   * - ``cfg_req`` into ``u_slice_2``'s root gate, flat
     - -85.3
     - +37.0
   * - flat setup, worst (func and mbist)
     - -85.3 (14 endpoints with the old reference)
     - -36.2 (7 endpoints)
   * - top's own sign-off, setup
     - +6.0
     - -18.4
   * - hold at FF, top's sign-off / flat
     - +6.9 / +1.0
     - +2.7 / +1.0
   * - clock-pin slew at TT
     - 45.1
     - 61.1

The limit did what it was for. The slice inputs are buffered, and on ``cfg_req`` the flat path and
the top's sign-off now agree within a few picoseconds. The worst paths have moved elsewhere:

- ``u_mbist.slice_mode`` into the slices' root and write gates through ``bist_mode``: -18.4 ps
  in the top's sign-off and -36.2 ps flat. The register is clocked at 638 ps behind the BIST
  clock gate and drives all four slices. After the ECO a BUFx2 drives the last 11 fF of the net
  into ``u_slice_2`` at 78 ps of slew, and inside the slice the pin's wire runs to a hold buffer
  (``hold7628``). Flat, that stage takes 121 ps, where the top's view of the same stage gives
  76 ps. The view's arcs do not cover a weak driver into the slice's own input wire.
- The LDPC ``*_ready`` inputs into the egress entry gates: -7.2 ps, equal in both analyses. These
  gates clock about 150 ps ahead of the top's mean, and ``ldpc_ready`` reached their enables
  through five gates.
- Two slice input pins at 80.4 and 86.6 ps, above the view's limit. The ECO aims its slew repair
  15% under each limit, and its reroute moved these two over.
- One MBIST clock pin at 61.1 ps at TT. The far-sink step buffers three or more flops more than
  45 um from their driver, and this one stood alone.

The project's own checks: scan-chains, scan-shift, bist-mux, xprop, utilization (53.76%),
vt-share (die 8.82%) and idle-power (2.43%) pass. ``checks-scan-selftest`` failed in the run::

    selftest: scan_ends_on_synchronizer was not caught

Its bad netlist is made from the final database by taking the first stage of a synchronizer out of
its chain, and the script looked for the next scan input on the stage's own output net. In
``top-final-8`` that input sits behind two hold buffers, so nothing was reconnected and the check
failed on a broken chain instead of on the synchronizer. The script now follows the output through
buffers, and ``make checks-scan-selftest`` then passed on the same database, with the check
failing on ``scan_in[34]: ends on synchronizer first stage u_apb.u_sync_clk.meta[0]$_DFF_P_``.

What was not run: the release runs of either level, and ``make views`` from ``top-final-8``.

Next
====

The egress gates' enables no longer take ``ldpc_ready`` (commit b43c64a). The slot at the
write pointer is free, so it can be written on every crossbar beat. With that change, a trial up
to the top's clock tree put the worst setup of the ``clk`` group at +0.3 ps at placement
parasitics, where the egress gates had been at -23.4 ps. The bench, coverage and mutants of both
levels pass on it. It has not been through the top's routing and sign-off.

The ``bist_mode`` path needs its own fix. Possible fixes are a copy of ``u_mbist.slice_mode`` next
to each slice, a driver of at least BUFx4 into every slice input, or a registered
``bist_mode`` in the slices' wake logic. Yosys merges equal registers, so a copy per slice needs
something that keeps them apart.
