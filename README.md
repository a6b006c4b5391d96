# Cheongju-TDI

Cheongju-TDI is the time-deinterleaver buffer of a 16-carrier DVB-S2X gateway demodulator. It
takes soft values from the demappers of 16 return carriers on four ingress ports, undoes each
carrier's convolutional time interleaver (up to 32 branches with bit-reversed delays) in on-chip
SRAM, and streams every FECFRAME, column by column as its columns complete, to two LDPC decoder
ports. It is built in ASAP7 at 1.0 GHz as four identical hardened slices (`tdi_slice`, eight
256x64 banks each) around a top (`tdi_top`) that holds four 256x34 descriptor memories, the port
arbiter and egress queues, the APB register file and a March C- memory BIST over all 36 SRAMs.
Scan is inserted by the flow.

<img src="runs/tdi_top_final.png" width="260" alt="routed tdi_top: four slices around the spine with the descriptor SRAMs"> <img src="runs/tdi_slice_final.png" width="150" alt="routed tdi_slice: two bank columns on the west, logic toward the spine-facing east edge">

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), its use in a chip in
[doc/integration.rst](doc/integration.rst), its measured results in
[doc/results.rst](doc/results.rst), the plan review in
[doc/design_review.rst](doc/design_review.rst) and the model checking of its ordering rules in
[doc/model_checking.rst](doc/model_checking.rst). Release 1.0 is described in
[doc/release_notes.rst](doc/release_notes.rst).

## Status

Release 1.0 is the design of c5aa06a, and it is not signed off. Its figures come from one
`make signoff` on a clean checkout of that commit (runs `slice-final-4` and `top-final-6`,
[runs/make_signoff.rst](runs/make_signoff.rst), 5 h 14 min).

Since then the slice's Liberty views carry an 80 ps slew limit on every data input (0f4ba5d),
the top gives each slice its own copy of the MBIST mode register and places the core reset
synchronizer between the slices' `rst_n` pins (`top-final-9`), and the top's ECO moves clock
gates whose port registers leave the skew window and runs a second round of repair on the routed
first round (`top-final-10`, [runs/top_final10.rst](runs/top_final10.rst)). The top's flow now
takes the slices' late arcs 3% longer than their views give, because flat timing found the views
early at the slices' outputs, and its routes that only feed an extraction stop after two router
rounds.

The latest figures come from one `make signoff` on a clean checkout of 2b7ef8b (runs
`slice-final-4` and `top-final-11`, [runs/top_final11.rst](runs/top_final11.rst), 19,721 s or
5 h 29 min, on a machine shared with other runs for part of it). Rows of the table below name the
run that gave them.

- `tdi_slice`: SIGNOFF PASS (`slice-final-4`, rebuilt bit for bit in that run). Its release run
  fails on one item, the mutant bar counted with the top-level bench alone (25 of 30 against 26).
  The one mutant that only the slice bench catches resets `out_tag` to another value, which never
  reaches a top port.
- `tdi_top`: SIGNOFF FAIL on one item, setup -0.015 ps at SS in func and mbist on one input-port
  path (`ldpc1_ready` into `u_arbiter.credit_q[6]`). Every other check passes: hold +12.9 ps at
  FF, port skew 43.4 ps, IR drop 1.21%, DRC and LVS clean. The earlier `top-final-10` passed its
  sign-off but was not built from a clean checkout.
- Flat timing across both levels fails on the same path (-0.001 ns as the check rounds it). The paths across the
  slices' edge now have +19 ps of setup at SS (-2.0 ps in `top-final-10`), and hold passes
  (+1 ps at FF).
- Release 1.0 has not been recorded again on this run; the top's release run was not made.

The open items stand in [signoff/pending](signoff/pending) with their figures. The slice
registers its `rst_n` at the input since 4021744, and the top compands each slice's values ahead
of the egress crossbar since 02e6c51. A later RTL change needs a reason from a report, a review or
a failing test, given in its commit.

| target (the specification's) | measured | run, commit |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload` in both sign-off runs, `make signoff`, c5aa06a |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload`, `make signoff`, c5aa06a |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload`, `make signoff`, c5aa06a |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist`, `make signoff`, c5aa06a |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency`, `make signoff`, c5aa06a |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top 28 of 30, 16 of 20; tdi_slice 26 of 30, 18 of 20 with both benches, 25 of 30 by the top-level bench alone, which fails the release bar | both sign-off runs and the slice's release run, `make signoff`, c5aa06a |
| coverage: 90% of lines and branches | tdi_slice 100% and 99.6% by the top-level bench alone; tdi_top 100% and 99.77% | both sign-off runs, `make signoff`, c5aa06a |
| 1.0 GHz in func and mbist, slice, every corner | setup +29.4 ps (SS), hold +1.0 ps (FF); SIGNOFF PASS | `slice-final-4`, `make signoff`, c5aa06a |
| 1.0 GHz in func and mbist, top, every corner | setup -0.015 ps (SS, one input-port path), +93.1 (TT), +143.3 (FF); hold +15.8 ps (SS), +15.8 (TT), +12.9 (FF); SIGNOFF FAIL (slack) | `top-final-11`, `make signoff`, 2b7ef8b |
| scan shift at 100 MHz | slice setup +4,454.8 ps, hold +1.0 ps; top setup +78.8 ps, hold +4.8 ps (TT) | both sign-off runs, `make signoff`, 2b7ef8b |
| flat timing across both levels | setup -0.001 ns as the check rounds it (func and mbist, SS, 1 endpoint, the top's own input-port path), +19 ps across the slices' edge; hold +1 ps (FF); open | `make flat-timing` on `top-final-11`, `make signoff`, 2b7ef8b |
| bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs on each level | gatesim in both sign-off runs, `make signoff`, c5aa06a |
| slice utilization 52% | 53.76%; die 119.124 x 190.620 um (22,707 um2, goal at most 23,500) | `make utilization`, `make signoff`, c5aa06a |
| static IR drop within 2% (slice 0.5%, top 1.5%) | slice 0.28%, top 1.21%, 1.49% together | both sign-off runs, `make signoff`, 2b7ef8b |
| port-register clock skew within 50 ps (SS) | slice 32.3 ps; top 43.4 ps | both sign-off runs, `make signoff`, 2b7ef8b |
| clock-pin slew at most 60 ps (TT) | slice 56.3 ps, top 41.7 ps | both sign-off runs, `make signoff`, 2b7ef8b |
| SLVT at most 35% of cells | slice 8.95% of 44,875; top 4.91% of 22,489; die 8.50% of 201,989 | `make vt-share`, `make signoff`, 2b7ef8b |
| eight slice scan chains of at most 1,000 flops, flushed | 8 x 861 or 862, all flushed | `make scan-chains scan-shift`, `make signoff`, c5aa06a |
| top scan chains, four of at most 950, flushed | 794 or 795; all 36 chains of the die flushed in one simulation | `make scan-chains scan-shift`, `make signoff`, 2b7ef8b |
| one 2:1 BIST mux on each SRAM input | 1 on each of the slice's 592 and the top's 176 SRAM pins | `make bist-mux`, `make signoff`, c5aa06a |
| no unknown control output after reset | none in the RTL and the final netlists of both levels | `make xprop`, `make signoff`, c5aa06a |
| idle power at most 15% of full-load standard-cell power | 2.50% (2.269 mW idle over 90.82 mW at full load, TT) | `make idle-power`, `make signoff`, 2b7ef8b |
| routing, DRC and LVS, both levels | 0 router markers, DRC and LVS clean | both sign-off runs, `make signoff`, 2b7ef8b |
| at most 84,000 cells per slice | 44,876 after routing | `slice-final-4`, `make signoff`, c5aa06a |
| top flops at most 3,600 | 3,183 registers | top sign-off, `make signoff`, c5aa06a |
| hand-off views agree | LEF, three Liberty views and netlist agree on both levels | `make views` on `slice-final-4` and `top-final-10`, d6f9ec6 |

The slice's final areas (`slice-final-4`): 6,132 um2 of standard cells (44,876 cells), 100 um2
of taps and 5,618 um2 of SRAM in a core of 116.964 x 188.460 um (die 119.124 x 190.620 um). The
top's die is 268.488 x 393.39 um. The slice's hold buffers are 7,820 (1,150 on SRAM inputs, 3,278
on scan paths, 3,392 on functional paths).

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff`, the sign-off command. It judges the design in `signoff/tdi_slice.toml` and
  `signoff/tdi_top.toml` against the specification's limits in `signoff/*.limits.toml`. Only its
  SIGNOFF PASS counts as signed off; the project writes no checks of its own in its place, only
  the ones for what it does not measure (below).
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with
  `read_slang`, Verilator, Icarus Verilog, KLayout (pictures), Python 3 (standard library only).
- `rumur` (Debian package) for `make model`, which installs it if it is missing.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-tests; bench, coverage and mutants of both levels; the slice through placement; the floorplan check and its self-test; `signoff run --early` on the placed slice and on the top synthesized against the placed slice's views |
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks below and their self-tests; thread counts are pinned (the slice's flow 4, its detailed route 8, the top's flow 8); took 5 h 14 min on a clean checkout of c5aa06a and 3 h 47 min on 0f4ba5d with the slice's stages kept, prints its run time and fails at the end if any step failed |
| `make slice-final`, `make slice-abstract` | the slice to GDS, then its LEF and one Liberty per corner from the final database |
| `make top-final` | the top to GDS against the slice's final views, through the ECO stage (`top-eco`: repair on the extracted top and the whole top routed again from its guides, then a second round of setup and hold repair on that route and another route) |
| `make top-bumps` | the supply bumps' feed points of the top's floorplan, written into the `[power]` sources of `signoff/tdi_top.toml` (`flow/top/bumps.tcl`, `scripts/update_bumps.py`); rerun and commit whenever the die or the grid changes |
| `make views` | the hand-off views of both levels from their final databases into `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode), then `check-views`, which fails unless each level's LEF pins, Liberty pins and netlist ports agree; `make check-views-selftest` shows it failing on the bad views in `tests/cases/checks_views` |
| `make bench` | bench and mutants of both levels through `signoff` |
| `make model` | the Murphi models and their planted faults (outside CI, about ten minutes) |
| `make model-test`, `make cases` | the reference model's self-tests; regenerate `tests/cases` |

The project's own checks run on the final netlists that `signoff run` writes under
`build/signoff/`, and each has a `-selftest` target that feeds it a bad input from
`tests/cases/checks*` and fails unless the check fails:

| target | what it measures |
|---|---|
| `scan-chains` | chains per partition and their lengths, every scan flop on a chain, lockup latch between `pclk` and `clk` flops, no chain ending on a synchronizer's first stage |
| `scan-shift` | a pattern shifted through every chain of each final netlist in shift mode (the top with the slice netlists inside) |
| `bist-mux` | at most one 2:1 BIST mux between any register and each SRAM input |
| `xprop` | a short four-state Icarus run of each level, RTL and final netlist, with no control output unknown after reset |
| `flat-timing` | both levels linked, each with its own SPEF, every mode at SS and FF |
| `utilization`, `vt-share`, `idle-power` | slice utilization; SLVT share of cells; idle over full-load standard-cell power at the typical corner from the workload's two windows |

Builds go under `build/`, which may be a link to a folder outside the checkout. Each flow stage
keeps a hash of its inputs and reruns when their content changes. `make` rebuilds every result
from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level and slice testbenches, the scan and four-state benches and the SRAM simulation models |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | generated bench inputs (from `model/gen_cases.py`) and the floorplan check's bad inputs |
| `constraints/` | SDC of each level, one file for every mode |
| `flow/` | ORFS settings and the project's Tcl hooks, stage by stage |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the floorplan check and the project's own sign-off checks |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface, integration, results, design review, model checking |
