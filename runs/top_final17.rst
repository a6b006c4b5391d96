=====================================================================
top-final-17: repeaters on long wires into slice inputs
=====================================================================

``top-final-16`` missed setup by 3.5 ps at SS in func and mbist on one endpoint,
``u_regs.cfg_req[0]`` into ``u_slice_0/cfg_req``, with every cell on the path SLVT. Its
second-last stage, ``wire10380`` (a BUFx4f), drove 132 um of wire to ``wire10379``, the buffer
beside the slice's pin: 33.4 fF, 71.4 ps of wire delay and 220.5 ps of slew at the far end, after
which ``wire10379`` took 48.2 ps. The paths from the top's registers into slice inputs have
little room (the slice's view asks 253 to 341 ps of setup at these pins), and after the final
route the flow only swaps Vt, which speeds up a cell and not the wire that it drives.

The cause
=========

The top's logic lies in the central channel between the slices (x from 119.1 to 149.4 um), with
the four descriptor SRAMs in its middle (x from 124.8 to 143.1 um, y from 142.6 to 184.6 and
from 207.4 to 249.4 um), and a slice input may lie 200 um along the channel from the register
that feeds it. On the route of b970eef's ``make signoff`` (the input of the first ECO round in
``top-final-16``), walking back from each slice input through buffers and inverters to the first
other cell, 243 nets of those chains span more than 80 um from driver to chain sink, 162 more
than 100 um and 6 more than 150 um (odb query of ``route.odb``, pin to pin, Manhattan). The
``cfg_req[0]`` net then ran 203.9 um from its INVx5 to the pin. The first ECO round's slew repair
split it into a BUFx4f near the driver and a buffer near the pin, 132 um apart, and nothing later
could shorten that wire.

The fix
=======

``flow/top/long_wires.tcl`` (bed2858) walks back from every slice input whose setup slack at SS
is under 60 ps, through buffers and inverters to the first other cell, and stops at a net of the
top's ports, which the ECO keeps as routed. Each net on that chain whose driver lies more than
80 um from a chain sink gets a BUFx6f (LVT) halfway along the wire, at the nearest point clear of
the slices and SRAMs and inside the core, and each half again until no segment is longer than
80 um. Chain sinks of one net within 80 um of each other share a repeater. The first ECO round
(``eco.tcl``) calls it after its setup repair and before its hold repair, so that the second round
times the repeaters on extracted wires and sizes them; the second round (``eco_hold.tcl``) calls
it after its own setup repair for any long wire that the first round's later repairs left.

The run: top-final-17
=====================

The top's stages up to ``route.odb`` were those of b970eef's ``make signoff`` (the build of
``top-final-16``, with ``slice-final-9``), whose inputs bed2858 does not change, and ``make
top-final`` of bed2858's ECO scripts ran from there (6 threads). The first round::

    ECO after setup repair, slow corner: worst setup slack -31.0 ps, worst hold slack -9.4 ps
    ECO: repeater_eco_0 on net10382 at (133.9, 197.4), 112.2 um from the driver to the farthest of 1 sinks
    ECO: repeater_eco_1 on net10379 at (122.9, 167.7), 136.6 um from the driver to the farthest of 1 sinks
    ECO: repeater_eco_2 on net5966 at (128.3, 186.2), 145.1 um from the driver to the farthest of 1 sinks
    ECO: repeater_eco_3 on net5695 at (145.8, 203.3), 102.4 um from the driver to the farthest of 1 sinks
    ECO: repeater_eco_4 on net5699 at (144.2, 161.6), 93.0 um from the driver to the farthest of 1 sinks
    ECO: repeater_eco_5 on net6299 at (147.5, 102.4), 104.9 um from the driver to the farthest of 1 sinks
    ECO: 6 nets into slice inputs longer than 80 um on paths under 60 ps of setup; 6 repeaters

``net10379`` is the 132 um wire of ``top-final-16``'s failing path. The second round found three
more, which the first round had timed without wires (nets that its own slew repair had made)::

    ECO hold start, slow corner: worst setup slack -62.3 ps, worst hold slack 9.7 ps, hold violations 0
    ECO: repeater_hold_0 on bist_slice_valid at (133.5, 194.9), 112.6 um from the driver to the farthest of 1 sinks
    ECO: repeater_hold_1 on net9834 at (123.2, 158.4), 96.7 um from the driver to the farthest of 1 sinks
    ECO: repeater_hold_2 on net4992 at (144.2, 152.3), 141.4 um from the driver to the farthest of 1 sinks
    ECO: 3 nets into slice inputs longer than 80 um on paths under 60 ps of setup; 3 repeaters
    ECO hold: 34 slice input drivers resized, 5 inputs left over the guard; worst slew 67.8 ps (u_slice_2/desc_rsp_valid)
    ECO hold after repair, slow corner: worst setup slack -21.0 ps, worst hold slack 17.7 ps, hold violations 0

The round ended at -21.0 ps, against -30.1 ps in ``top-final-16``. The final route took it to
-23.9 ps, and the Vt swap swapped three cells::

    Vt swap start, func: setup -23.87 ps (slow), 185.36 ps (fast); hold 14.84 ps (slow), 5.97 ps (fast); setup violations 2
    Vt swap end, func: setup 6.02 ps (slow), 185.36 ps (fast); hold 14.84 ps (slow), 5.97 ps (fast); setup violations 0
    Vt swap, mbist: 0 cells swapped, 0 swaps taken back for hold

The second round took 4,765 s, beside the slice's route of a clean ``make signoff`` (below); the Vt
swap 193 s and the final stage 411 s.

On the final database, extracted as the ECO extracts it, the ``cfg_req[0]`` path has +11.8 ps
at SS with its register in RVT (``report_checks``, cut to incremental delay and arrival)::

    u_regs.cfg_req[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)       77.7   753.5
    rebuffer6354/Y (BUFx3_ASAP7_75t_SL)                         25.9   779.5
    _17485_/Y (INVx5_ASAP7_75t_SL)                               9.5   790.2
    wire10380/Y (BUFx12f_ASAP7_75t_SL)                          19.7   813.0
    repeater_eco_1/A (BUFx12f_ASAP7_75t_SL)                     15.0   828.1
    repeater_eco_1/Y (BUFx12f_ASAP7_75t_SL)                     25.5   853.5
    wire10379/A (BUFx12f_ASAP7_75t_SL)                          14.5   868.1
    wire10379/Y (BUFx12f_ASAP7_75t_SL)                          25.2   893.3
    u_slice_0/cfg_req (tdi_slice)                                8.1   901.3
    slack                                                               11.8

The worst setup path is ``u_regs.cfg_req[2]`` into ``u_slice_2/cfg_req`` at +6.0 ps, through
``repeater_hold_2``, a second-round repeater that no extraction saw before the final route.

The top's sign-off in the run, ``signoff run signoff/tdi_top.toml -j 4`` with the sign-off
report of ``slice-final-9`` in the build folder, and runs/signoff.csv holding ``top-final-16``'s
figures::

    PASS  electrical   19 of 19 items passed, 631 s
    PASS  slack        63 of 63 items passed, 636 s
    PASS  drc          3 of 3 items passed, 5543 s
    PASS  mutants      2 of 2 items passed, 4564 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tdi_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    setup/func/SS | 0.006016 ns (at least 0), u_regs.cfg_req[2]$_SDFF_PN0_/QN to u_slice_2/cfg_req
    hold/func/FF | 0.004592 ns (at least 0), in0_data[16] to g_ingress[0].u_station.slice_data[16]$_SDFF_PN0_/D
    slew/func/SS | 0 pins over; worst u_slice_2/desc_rsp_valid 0.06616 ns (at most 0.08)
    port_skew/func/SS/clk | 0.043711 ns (at most 0.05)
    drop/VSS | 1.2087 % (at most 1.5)
    total | 214.9 mW on the run test=workload, mode func, corner TT

Lock was not judged, since the run's folder had no lock beside it. runs/signoff.csv now holds this
run's figures (``scripts/record_figures.py``): setup +0.006016 ns, hold +0.004592 ns, cell area
2,879.36 um2 and wire length 267,772 um changed; the rest are those of ``top-final-16``.

``make signoff-checks`` on the same build passed every check: flat timing (setup +12 ps at SS in
func and mbist, +12 ps across the slices' edge, hold +4 ps at FF, shift setup +102 ps), scan
chains and shift, BIST muxes, unknown outputs, utilization, SLVT (top 5.91% of 22,139 cells, die
7.89% of 205,731) and idle power (2.51%), and each self-test failed on its bad input. ``make views
check-views`` wrote the hand-off views of ``slice-final-9`` and ``top-final-17`` and found them in
agreement on both levels. The picture runs/tdi_top_final.png is from this run (``make
top-picture``).

A clean make signoff of bed2858
===============================

``make signoff`` of bed2858 ran from a clean clone with an empty build folder, beside the run
above. The slice (``slice-final-10``) gave the netlist, LEF and Liberty views of ``slice-final-9``
bit for bit (the same md5 sums), and its sign-off ended ``SIGNOFF PASS tdi_slice: 28 passed``.
The top stopped in its clock-tree stage, and again when ``make signoff-top`` ran that stage once
more::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4486 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The top's synthesized netlist was that of b970eef's run but for the source paths in its
attributes, and its floorplan and pin placement logs matched but for run times and file digests; its global
placement did not: the
initial placement's first conjugate-gradient step gave a residual of 0.00022269 and an HPWL of
993,082,754, against 0.00194393 and 993,079,131 in b970eef's run, on the same inputs and thread
count. The placement (setup -7.8 ps at SS after placement, against +0.9 ps) then took another
tree. Its hold repair started at -131.3 ps at SS on a scan hop,
``g_egress[1].u_egress.g_entry[7].entry_q[62]`` into ``g_egress[1].u_egress.count_q[0]/SI``,
found on the stage's database before the repair (a run of the stage stopped there)::

    clkbuf_3_7_0_clk_regs/Y (BUFx8_ASAP7_75t_L)      5 loads, 39.5 fF    53.1   665.3
    clkbuf_far_6/Y (BUFx4_ASAP7_75t_L)              11 loads,  7.7 fF   134.8   800.1
    g_egress[1].u_egress.count_q[0]$_SDFF_PN0_/CLK                               800.4

against 570.2 ps at the launching register's clock pin, behind its entry's clock gate.
``clkbuf_far_6`` is a buffer that the tree stage puts beside flops more than 45 um from their
leaf driver (``cts_post.tcl``), fed from the net one stage up. Here it stands beside egress
port 1's eleven control flops at (135.3, 303.8) um, and the BUFx8 of that net at (129.1, 128.2)
um, 182 um away; the far buffer alone takes 134.8 ps. The
repair took the hop from -131.3 ps to -27.6 ps before it reached its cap of buffers (4,486, about
20% of the instances; ``top-final-16``'s tree needed 3,056). So the top's flow of bed2858 does
not reach a final database on every placement that its own global placement gives, and a
``make signoff`` from a clean checkout of it has not passed.

Not done
========

- A ``make signoff`` of the flow from a clean checkout that passes at both levels. The top's far
  clock buffer, which took 134.8 ps on this placement, and the hold repair's buffer cap in the
  tree stage were not changed, and no such run was made.
- Why the top's initial placement differs between two runs on the same inputs was not traced
  further than the first iteration's residual.
