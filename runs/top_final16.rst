=====================================================================
top-final-16: slice inputs under a slew guard in the top's ECO
=====================================================================

``make signoff`` of b970eef from a clean checkout, on two machines other than the one that made
``top-final-15``, failed the top's electrical check on slice inputs over the views' 80 ps slew
limit: ``u_slice_3/desc_rsp_data[8]`` at 88.4 ps and ``[5]`` at 85.1 ps at SS, 86.0 and 82.7 ps
at TT, 85.0 and 81.7 ps at FF. The same pins had failed in ``top-final-14`` (``[14]`` and
``[8]`` at 84.4 and 83.8 ps), and in ``top-final-15`` the worst slice input read 70.9 ps
(``u_slice_3/desc_rsp_data[24]``). The slice's flow gave the same figures on the machine of this record as in
``slice-final-8``; the top's did not (its first ECO round started at -31.0 ps of setup at SS
here, against -57.5 ps in ``top-final-15``).

The cause
=========

``make signoff`` of b970eef was run here from a clean clone (``slice-final-9``, whose sign-off
passed with every figure of ``slice-final-8``). Its top was stopped in the ECO's second round,
once the first round had been routed. Timed on the extraction of that route at SS
(the second round's own view), 41 of the 692 slice inputs slewed over 60 ps, the worst
``u_slice_2/desc_rsp_valid`` at 80.0 ps. 22 of the 41 are driven by an INVx1 beside the pin (3
to 14 um away) whose input arrives with 88 to 251 ps of slew; 23 of the 41 are ``desc_rsp_data`` bits. ``u_slice_3/desc_rsp_data[8]``
read 63.1 ps there, behind an INVx1 14.4 um away.

An INVx1 given a slow edge passes on a slow edge: resized to INVx2 on the same wires,
``u_slice_3/desc_rsp_data[8]`` read 45.5 ps in place of 63.1 ps (below). The first round's slew
repair aims 15% under the limit on the extraction of the route before it, and after it nothing
looked at the slew of a net that the ECO did not change: the second round repaired setup and
hold on the first round's route, and the final route laid every wire anew from its guides. How
far the final route moved these pins on b970eef was not measured here, since that run was
stopped before it.

The fix
=======

``flow/top/eco_hold.tcl`` (ec20d0a), ahead of its hold repair, times every slice input at SS on
the extracted route, and steps the driver of each input over 60 ps up its drive ladder (INVx1 to
INVx6, BUFx2 to BUFx8, in the cell's own threshold voltage) until the pin is under 60 ps or the
ladder ends. The nets keep their extracted parasitics through a resize, so each step is timed on
wires as routed. A step stays only if it takes at least 1 ps off the pin's slew and leaves the
worst setup slack through the cell ahead of the driver at 10 ps or more, or no lower than it
was. The hold repair comes after the step and sees the faster drivers.

A first version without the two tests (6600cd7) resized 34 drivers and took the round's worst
setup slack from -30.1 to -36.8 ps at SS; three buffers that drive slices from about 60 um away
gained 0 to 2.1 ps at their pins. With the tests, on the same input::

    ECO hold: 692 slice inputs, worst slew 70.6 ps (u_slice_2/cfg_req) at the slow corner, guard 60.0 ps
    ECO hold: 33 slice input drivers resized, 5 inputs left over the guard; worst slew 70.6 ps (u_slice_2/cfg_req)
    ECO hold after the slice input drivers, slow corner: worst setup slack -30.1 ps, worst hold slack 7.4 ps, hold violations 0
    ECO hold after repair, slow corner: worst setup slack -30.1 ps, worst hold slack 15.0 ps, hold violations 0
    ECO hold: 200 nets to route again.

The 33 were 22 INVx1 to INVx2, three INVx3 to INVx4, one INVx4 to INVx5, three BUFx2 to BUFx3,
two BUFx3 to BUFx4 and one BUFx6f to BUFx8 (``u_slice_2/rd_strobe``, 68.1 to 66.0 ps). The
23 ``desc_rsp_data`` pins over the guard fell from 60.2 to 70.2 ps to 43.8 to 51.0 ps. The five
left over the guard are driven by buffers of x6 and more through 57 to 67 um of wire, where the wire sets the slew:
``u_slice_2/cfg_req`` 70.6 ps, ``u_slice_2/desc_rsp_valid`` 70.0, ``u_slice_2/rd_strobe``
66.0, ``u_slice_1/in_data[0]`` 67.1 and ``u_slice_0/rd_strobe`` 61.8 ps. The same round of
b970eef, on the same input, ended at -30.1 ps and 134 nets.

The run
=======

The top was taken from the first ECO round's route of the stopped ``make signoff`` of b970eef
(``slice-final-9`` and the top's stages up to ``eco_routed.odb``, whose inputs ec20d0a does not
change), and ``make top-final signoff-top signoff-checks`` ran on ec20d0a from there, as
``make signoff`` runs them (8 threads for the top's flow). The second ECO round took 4,673 s
beside another route of 8 threads, the Vt swap 195 s and the final stage 436 s.

On the final database, extracted as the ECO extracts it and timed at SS, the 36 pins that the
step handled read 17.3 ps less to 3.1 ps more than in the round's view, at most 57.3 ps. Eight
slice inputs stand over 60 ps, the worst ``u_slice_2/cfg_req`` at 71.0 ps (70.6 ps in the
round's view), then ``u_slice_2/desc_rsp_valid`` 70.2, ``u_slice_1/in_data[0]`` 66.2 and
``u_slice_2/rd_strobe`` 65.8 ps. ``u_slice_3/desc_rsp_data[8]`` reads 46.1 ps and ``[5]``
56.9 ps; the worst ``desc_rsp_data`` pin is ``u_slice_0/desc_rsp_data[18]`` at 59.5 ps.

The final route took the worst setup from the round's -30.1 ps to -34.6 ps at SS, the latter on
``u_regs.cfg_req[0]`` into ``u_slice_0/cfg_req``, a path on which the slew step resized no cell. The Vt swap then took the
registers of ``cfg_req[0]``, ``cfg_req[2]`` and ``g_desc[2].u_ring.rsp_valid`` to LVT and on to
SLVT, and ended at -3.5 ps with one endpoint left::

    Vt swap start, func: setup -34.63 ps (slow), 181.56 ps (fast); hold 13.95 ps (slow), 5.78 ps (fast); setup violations 3
    Vt swap end, func: setup -3.49 ps (slow), 181.56 ps (fast); hold 13.95 ps (slow), 5.78 ps (fast); setup violations 1

Every cell of that path is SLVT now. Its last stage is a BUFx4f that drives 33.4 fF of wire to the
BUFx6f beside the slice's pin (71.4 ps of wire, 220.5 ps of slew at the far end); the slice's
view asks 285.1 ps of setup at ``cfg_req`` (``report_checks`` at SS, cut to incremental delay and
arrival)::

    u_regs.cfg_req[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)     47.6   723.0
    rebuffer6354/Y (BUFx3_ASAP7_75t_SL)                        24.8   747.9
    _17485_/Y (INVx5_ASAP7_75t_SL)                              8.2   757.3
    wire10380/Y (BUFx4f_ASAP7_75t_SL)                          23.7   784.0
    wire10379/A (BUFx6f_ASAP7_75t_SL)                          71.4   855.4
    wire10379/Y (BUFx6f_ASAP7_75t_SL)                          48.2   903.6
    u_slice_0/cfg_req (tdi_slice)                              13.2   916.8
    slack                                                              -3.5

The top's sign-off in the run, ``signoff run signoff/tdi_top.toml`` (``make signoff-top``)::

    SIGNOFF FAIL tdi_top (not signed off): 26 passed; failed: slack, levels, record; not
    applicable: lock, frozen, antenna, rebuilt, faults

    fail setup/func/SS: -0.00349 ns (at least 0), u_regs.cfg_req[0]$_SDFF_PN0_/QN to u_slice_0/cfg_req; 1 of 7175 endpoints miss, by 0.00349 ns in all
    fail setup/mbist/SS: -0.00349 ns (at least 0), u_regs.cfg_req[0]$_SDFF_PN0_/QN to u_slice_0/cfg_req; 1 of 7175 endpoints miss, by 0.00349 ns in all
    fail tdi_slice: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 23.811, recorded as 214.9 (within 4.3)

The electrical check passed (19 of 19); its slew report at SS gives the worst pin,
``u_slice_2/cfg_req`` at 71.0 ps against 80. ``levels`` and the power figure failed because the build folder of this run
held no sign-off report of the slice: the slice's power was left out of the top's (23.8 mW).
With the report of ``slice-final-9`` copied in and runs/signoff.csv holding this run's figures
(its power figure still that of ``top-final-15``), the top's sign-off ran again on the same
databases::

    PASS  electrical   19 of 19 items passed, 224 s
    FAIL  slack        61 of 63 items passed, 226 s
    PASS  drc          3 of 3 items passed, 2773 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL tdi_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen,
    antenna, rebuilt, faults

with the same two setup items, the top's power at 214.9 mW and IR drop at 1.21%. runs/signoff.csv
now holds the figures of that second run.

The project's checks beside the top's sign-off (``make signoff-checks``) all passed, and every
self-test failed its bad input: scan chains (8 x 861 or 862 in the slice, 4 x 794 or 795 in the
top), scan shift (36 of 36 chains of the die, 30,739 scan flops), BIST muxes, unknown outputs
(RTL and final netlists of both levels), utilization 54.09%, SLVT (5.89% of the top's 22,135 cells,
7.88% of the die's 205,727) and idle power (2.51%, 2.2893 mW over 91.0520 mW at TT). Flat timing::

    mode   corner    setup     hold  cross setup  cross hold       insertion    skew unannotated
    func   SS        0.007    0.019        0.007       0.091   0.540-0.741     0.131           0
    func   FF        0.181    0.004        0.378       0.029   0.322-0.443     0.081           0
    shift  SS        0.080    0.019        0.434       0.036   0.540-0.741     0.131           0
    shift  FF        0.211    0.004        0.661       0.025   0.322-0.443     0.081           0

Flat timing's worst path is the same one, from ``u_regs.cfg_req[0]`` to the slice's root clock
gate (``u_slice_0/u_root_gate.u_icg``), with +6.6 ps where the top's sign-off reads -3.5 ps: the
slice's slow view takes its setup arc at the limit's 80 ps edge, and the pin sees 51.5 ps in the
ECO's extraction.

What was not run or measured here: the unchanged flow's final route on this machine (the run of
b970eef was stopped before it, and a second try of that route was stopped for time), the views
(``make views``) of ``top-final-16``, and the release runs. f3ac1c1 changes only the comment of
the slew guard in ``flow/top/eco_hold.tcl``, which changes that stage's hash, so the next
``make signoff`` runs the second ECO round and the stages after it again.
