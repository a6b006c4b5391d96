=================================================================
Flat timing: the views' setup and hold arcs without the derates
=================================================================

Flat timing of ``top-final-13`` with ``slice-final-6`` (both levels extracted,
``scripts/flat_timing.py``, ``make signoff`` of 04b7a97) failed setup at SS by 24.1 ps in func
and mbist, on 10 endpoints, while the top's own sign-off, which reads the slices through their
Liberty views, passed the same paths by 15.0 ps. This record finds the cause of the 39 ps gap,
gives the fix, and the run that followed it.

The path
========

Flat timing, func at SS (``build/checks/timing/flat_timing/func_SS.rpt``), the data side from the
top's descriptor ring into a slice's claim engine::

     2    2.8   54.5  110.0  791.1 v g_desc[2].u_ring.rsp_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
     1    1.8   23.8   15.7  806.8 ^ _15551_/Y (INVx2_ASAP7_75t_SL)
     1   19.5   22.2   24.2  831.0 ^ place5892/Y (BUFx10_ASAP7_75t_SL)
     1   12.1   29.7   57.4  888.4 ^ wire10406/Y (BUFx6f_ASAP7_75t_SL)
     1    2.0   22.4   63.1  951.5 ^ u_slice_2/hold7770/Y (BUFx2_ASAP7_75t_R)
     ...
                20.5    0.0 1571.8 ^ u_slice_2/g_carrier[1].u_claim.entry[0][9]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
     ...
                16.6    0.6 1598.9 ^ u_slice_2/g_carrier[1].u_claim.entry[0][9]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                      -30.0 1568.9   clock uncertainty
                        3.8 1572.8   clock reconvergence pessimism
                      -25.0 1547.7   library setup time
                             -24.1   slack (VIOLATED)

The top's sign-off on the same database (its ``sta.tcl`` at func SS, with ``report_checks -to
u_slice_2/desc_rsp_valid``)::

     1   12.1   29.7   57.4  888.4 ^ wire10406/Y (BUFx6f_ASAP7_75t_SL)
                58.8   16.9  905.3 ^ u_slice_2/desc_rsp_valid (tdi_slice)
     ...
                27.3    1.4 1236.6 ^ u_slice_2/clk (tdi_slice)
                      -30.0 1206.6   clock uncertainty
                        3.8 1210.5   clock reconvergence pessimism
                     -290.1  920.4   library setup time
                              15.0   slack (MET)

The launch side is the same to the picosecond in both. The gap is in the slice: from its pin,
flat timing takes 666.5 ps of data path against 362.3 ps of capture clock, plus the 25 ps setup
of the register, a margin of 329.2 ps, where the view's setup arc on ``desc_rsp_valid`` is
290.1 ps.

The cause
=========

The slice alone, with the view script's constraints (func, 80 ps input edge, extracted SS
parasitics) and ``report_checks -from desc_rsp_valid``: 672.3 ps of data path, 356.5 ps of
capture clock and 25 ps of setup, an arc of 340.8 ps. Both sides carry the SDC's 5% derates
(late on data, early on the capture clock). Taken back out, 672.3 / 1.05 - 356.5 / 0.95 + 25 =
290.0 ps, the view's figure.

``write_timing_model`` was then run twice on the same session, once with the slice SDC's
derates and once with every derate set to 1.0: the two views are the same byte for byte. The
tool writes nominal margins. Every setup and hold arc of both levels' views was short by the
derates, and the top's repair and sign-off judged the slice inputs on them. The top's view
script already knew this for its clock-tree arcs, which it measures with the derates removed.

The fix
=======

- ``flow/slice/abstract.tcl`` (13683ac): after the model is written, each data input's worst
  path is searched from the port, rise and fall, with the SDC's derates, the clock uncertainty
  at zero (the top adds its own) and the arrival at zero against the clock's edge. The arc is
  the period less the setup slack, and the hold arc the negated hold slack, written over the
  tool's figure. The slice's constraints have no exceptions, so the period is the check's
  edge. The stage stops when a port with an arc has no register path in the search, when a port
  reaches an output, or when a measured arc falls below the tool's by more than 0.5 ps.
- ``flow/views/top_abstract.tcl``: the top's constraints have exceptions (reset ports, pclk to
  clk, scan in shift), so each arc is moved by the difference between the port's slack without
  and with the derates; the exceptions and edges stay as the tool counted them.

On ``slice-final-6`` the new slow view's setup arcs rose by 6.9 to 50.8 ps (median 26.4 ps,
``desc_rsp_valid`` 290.1 to 340.9 ps) and its hold arcs by 21.6 to 32.3 ps; the fast view's setup
arcs by 3.0 to 26.3 ps and its hold arcs by 11.5 to 15.9 ps. Nothing else in the views changed.
The top's sign-off scripts on ``top-final-13`` with the new views: setup at SS -35.8 ps
(``u_slice_2/desc_rsp_valid``) and -26.8 ps (``u_slice_0/desc_rsp_valid``), no other endpoint
under 10 ps; hold at FF +12.3 ps. The top's slow view of ``top-final-13``: setup arcs +28.5 to
+54.7 ps, hold arcs +33.8 to +45.8 ps, 1,212 arcs.

Each guard was seen to fail once: with the derates turned round (early 1.05, late 0.95) after
the SDC, the slice's view script stopped with ``abstract: bist_check setup_rising rise arc
measured -247.0 ps, below the nominal -224.0 ps``, and the top's with ``top_abstract: the derates shorten the apb_penable hold_rising rise arc
  by 43.2 ps``.

The run that followed
=====================

``make signoff`` on a clean clone of 13683ac with an empty build folder, in one run without a
stop (runs ``slice-final-7`` and ``top-final-14``; threads pinned as before).

- The slice's stages repeated those of ``slice-final-6`` (same stage hashes up to the final
  database, the same hold-buffer counts: 8,711, of which 1,429 on SRAM inputs, 3,737 on scan
  paths and 3,545 on functional paths). Only the views changed, as above (``FLW-0942``: slow
  +50.8 ps, typical +35.5 ps, fast +26.3 ps at most, all on ``desc_rsp_valid``). The slice's
  sign-off: SIGNOFF PASS, 29 checks, with the figures of ``slice-final-6``.
- The top, timed against the new views, came out of its clock tree at -77.9 ps (it was -50.6 ps
  on ``top-final-13``), its register tree 15 ps later (mean 647.7 against 632.2 ps at SS after
  the tree). The first ECO round ended at +9.9 ps before its route and the second began at
  -75.5 ps on the route (``u_slice_0/cfg_req``) and repaired to -54.4 ps (``u_slice_1/rst_n``).
  After its route the Vt-swap stage started at -39.96 ps with 7 endpoints: it moved
  ``u_regs.cfg_req[0]`` and ``[2]`` to SLVT (``cfg_req`` paths -39.96 and -30.47 ps) and took
  back the swaps of both ``rsp_valid`` registers, whose output hold fell to 7.74 and 5.01 ps,
  under the 10 ps floor. It ended at -15.14 ps, 4 endpoints.
- The top's final database (``final_timing_func_slow.rpt``): setup -15.1 ps at SS, TNS -42.5 ps,
  worst ``u_slice_0/desc_rsp_valid`` (required 851.06, actual 866.20 ps); hold +5.4 ps.
- Flat timing: setup -9.5 ps in func and mbist at SS (2 endpoints, ``g_desc[0].u_ring.rsp_valid``
  into ``u_slice_0``'s claim engine), where ``top-final-13`` had -24.1 ps on 10 endpoints; hold
  +4 ps; shift and FF pass. The top's own timing and the flat timing now agree in sign on these
  paths, and the views are the more pessimistic by 5.6 ps (their 80 ps input edge against the
  58 ps that the top delivers).

The top's sign-off in the run: SIGNOFF FAIL, 27 checks pass; slack (setup -15.143 ps in func and
mbist at SS, ``g_desc[0].u_ring.rsp_valid`` to ``u_slice_0/desc_rsp_valid``, 4 of 7,175 endpoints,
42.5 ps in all; TT +141.0 ps, FF +204.3 ps; hold +5.4, +7.4 and +10.4 ps at SS, TT and FF),
electrical (``u_slice_3/desc_rsp_data[14]`` and ``[8]`` at 84.4 and 83.8 ps at SS against the
views' 80 ps input slew limit) and record (the setup slack against +8.1 ps). Port skew 23.1 ps,
clock mean 639.5 ps at SS and skew 121.7 ps, IR drop 1.21%, DRC 0, LVS pass, wire 271,008 um.
``make signoff`` took 18,987 s and ended with status 1 (flat timing and the top's sign-off).

``make views check-views`` of fd1f7ce on this run's databases passed in 1,675 s: the top's views
moved 1,212 setup and hold arcs each, by at most +54.5 ps (slow), +40.2 ps (typical) and +31.8 ps
(fast), all on ``apb_psel``, and both levels' LEF, Liberty and netlist pins agree.

What stands
===========

The descriptor-reply paths fail because the slice spends most of the cycle on them: from the
pin, a hold buffer (``hold7770``, 52 to 77 ps with its wire), the input buffer and ten levels to
the claim engine's entry registers, 672 ps at SS with an 80 ps edge, against a capture clock
356 ps behind the pin. The hold buffer is there because the slice's early input budget is 5 ps
after the mean clock arrival (``constraints/tdi_slice.sdc``), which asks hold repair for delay at
the port; the early arrival that the top actually delivers there was not measured in this run. The same buffers sit on
``rst_n`` (three, 96 ps) and ``cfg_req`` (one, 51 ps) ahead of the root clock gate's enable,
whose clock has no insertion delay; those are the top's next-worst paths. The fix belongs at the
slice's port budgets, which the specification derives from the top's measured early arrivals,
so that hold repair leaves the input ports alone; that reruns both levels and was not done in
this run.
