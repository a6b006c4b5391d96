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

Release 1.0 can lose a frame at an LDPC port: a slice's read gate could close while a claim
engine still wanted a pop, so the pop grant was missed and a second pop overwrote the head
descriptor. 17c54f5 fixes it and adds a case that shows it to the `small_b` run
([doc/release_notes.rst](doc/release_notes.rst)).

The fixed design was laid out by one `make signoff` on a clean clone of 13683ac with an empty
build folder, without a stop, in 18,987 s (5 h 16 min) (runs `slice-final-7` and `top-final-14`,
[runs/flat_timing_derate.rst](runs/flat_timing_derate.rst)). 13683ac makes the slice's views
carry the 5% OCV derates in their setup and hold arcs, which `write_timing_model` leaves out; on
the run before (`top-final-13`) that gap let the top pass paths that flat timing failed by
24.1 ps.

- `tdi_slice`: SIGNOFF PASS (29 checks), the database of `slice-final-6` again. Setup +18.1 ps
  at SS, hold +3.8 ps at FF, port skew 25.5 ps, IR drop 0.40%, utilization 54.09%, 8,711 hold
  buffers. Its release run failed on the mutant bar when last run (25 of 30 by the top-level
  bench alone, `slice-final-6`).
- `tdi_top`: SIGNOFF FAIL (27 checks pass). Setup -15.1 ps at SS in func and mbist on 4
  endpoints, the slices' `desc_rsp_valid` pins from the descriptor rings (+141.0 ps at TT,
  +204.3 ps at FF); hold +5.4, +7.4 and +10.4 ps at SS, TT and FF. Two slice inputs
  (`u_slice_3/desc_rsp_data[14]` and `[8]`) slew 84.4 ps at SS against the views' 80 ps limit,
  and the record check fails on the setup slack. Port skew 23.1 ps, IR drop 1.21%, DRC and LVS
  clean.
- Flat timing fails by 9.5 ps of setup at SS in func and mbist on 2 paths from the top's
  descriptor rings into a slice's claim engine (it was -24.1 ps on 10); hold +4 ps at FF; shift
  passes. Every other project check passes.
- What stands: the slice's input paths from `desc_rsp_valid`, `rst_n` and `cfg_req` carry hold
  buffers at the port (52 to 96 ps) that its 5 ps early input budget asks for; the fix is at
  those budgets and reruns both levels. The tables below still give release 1.0 (f37e579).

### Release 1.0

Release 1.0 is the design of f37e579. Its figures come from one `make signoff` on a clean clone
with an empty build folder (runs `slice-final-4` and `top-final-12`,
[runs/top_final12.rst](runs/top_final12.rst)), followed by `signoff run --release` on each
level. The run started on 0b69cf4 and its checkout was advanced to the Vt-swap stage's commits
before the stages that read them ran; the top's last two stages (the Vt swap and the final
database) and its sign-off ran a second time on the same build folder after f37e579, because the
stage's first version dropped the router's patches from the wires. Rows of the table below name
the run that gave them.

- `tdi_slice`: SIGNOFF PASS (`slice-final-4`, rebuilt bit for bit in that run). Its release run
  fails on one item, the mutant bar counted with the top-level bench alone (25 of 30 against 26).
  The one mutant that only the slice bench catches resets `out_tag` to another value, which never
  reaches a top port.
- `tdi_top`: every check of its sign-off in `make signoff` passed but one, record: `runs/signoff.csv` still held the figures of `top-final-9` (wire length 264,186 um against 270,036 um). The file now holds this run's figures (07f09d2, `scripts/record_figures.py`), and the top's sign-off run on it ended SIGNOFF PASS (30 checks). Its release run fails only on levels, because it reads the slice's failing release report. Setup +13.1 ps at SS, hold +5.9 ps at FF, port skew 46.2 ps, IR drop 1.21%, DRC and LVS clean; the Vt-swap stage found +11.28 ps at SS and swapped no cell.
- Flat timing across both levels passes in every mode at SS and FF: setup +10.4 ps at SS
  (+13.4 ps across the slices' edge), hold +1.0 ps at FF.
- Release 1.0 ([doc/release_notes.rst](doc/release_notes.rst), tag `v1.0`) is not signed off at the release bar: the slice's release run fails on its mutant bar, as above, and the top's release run fails only on levels, which reads that report of the slice. The views of both levels were written from these databases and agree (`make views`).

The open items stand in [doc/release_notes.rst](doc/release_notes.rst); signoff/pending is empty,
since no sign-off item of either level is open. The slice registers its `rst_n` at the input
since 4021744, and the top compands each slice's values ahead of the egress crossbar since
02e6c51. A later RTL change needs a reason from a report, a review or a failing test, given in
its commit.

| target (the specification's) | measured | run, commit |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload` in both sign-off runs, `make signoff`, f37e579 |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload`, `make signoff`, f37e579 |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload`, `make signoff`, f37e579 |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist`, `make signoff`, f37e579 |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency`, `make signoff`, f37e579 |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top 28 of 30, 16 of 20; tdi_slice 26 of 30, 18 of 20 with both benches, 25 of 30 by the top-level bench alone, which fails the release bar | both sign-off runs and the slice's release run, `make signoff`, f37e579 |
| coverage: 90% of lines and branches | tdi_slice 100% and 99.6% by the top-level bench alone; tdi_top 100% and 99.77% | both sign-off runs, `make signoff`, f37e579 |
| 1.0 GHz in func and mbist, slice, every corner | setup +29.4 ps (SS), hold +1.0 ps (FF); SIGNOFF PASS | `slice-final-4`, `make signoff`, f37e579 |
| 1.0 GHz in func and mbist, top, every corner | setup +13.1 ps (SS), +107.8 (TT), +156.4 (FF); hold +11.2 ps (SS), +6.6 (TT), +5.9 (FF); SIGNOFF PASS on 07f09d2 | `top-final-12`, `make signoff`, f37e579 |
| scan shift at 100 MHz | slice setup +4,454.8 ps, hold +1.0 ps; top setup +111.9 ps, hold +5.9 ps (FF) | both sign-off runs, `make signoff`, f37e579 |
| flat timing across both levels | setup +10.4 ps (func and mbist, SS), +13.4 ps across the slices' edge; hold +1.0 ps (FF); shift setup +111.9 ps (SS), hold +1.0 ps (FF) | `make flat-timing` on `top-final-12` and `slice-final-4`, `make signoff`, f37e579 |
| bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs on each level | gatesim in both sign-off runs, `make signoff`, f37e579 |
| slice utilization 52% | 53.76%; die 119.124 x 190.620 um (22,707 um2, goal at most 23,500) | `make utilization`, `make signoff`, f37e579 |
| static IR drop within 2% (slice 0.5%, top 1.5%) | slice 0.28%, top 1.21%, 1.49% together | both sign-off runs, `make signoff`, f37e579 |
| port-register clock skew within 50 ps (SS) | slice 32.3 ps; top 46.2 ps | both sign-off runs, `make signoff`, f37e579 |
| clock-pin slew at most 60 ps (TT) | slice 56.3 ps, top 46.4 ps | both sign-off runs, `make signoff`, f37e579 |
| SLVT at most 35% of cells | slice 8.95% of 44,875; top 5.00% of 22,490; die 8.51% of 201,990 | `make vt-share`, `make signoff`, f37e579 |
| eight slice scan chains of at most 1,000 flops, flushed | 8 x 861 or 862, all flushed | `make scan-chains scan-shift`, `make signoff`, f37e579 |
| top scan chains, four of at most 950, flushed | 794 or 795; all 36 chains of the die (30,739 scan flops) flushed in one simulation | `make scan-chains scan-shift`, `make signoff`, f37e579 |
| one 2:1 BIST mux on each SRAM input | 1 on each of the slice's 592 and the top's 176 SRAM pins | `make bist-mux`, `make signoff`, f37e579 |
| no unknown control output after reset | none in the RTL and the final netlists of both levels | `make xprop`, `make signoff`, f37e579 |
| idle power at most 15% of full-load standard-cell power | 2.57% (2.333 mW idle over 90.74 mW at full load, TT) | `make idle-power`, `make signoff`, f37e579 |
| routing, DRC and LVS, both levels | 0 router markers, DRC and LVS clean | both sign-off runs, `make signoff`, f37e579 |
| at most 84,000 cells per slice | 44,876 after routing | `slice-final-4`, `make signoff`, f37e579 |
| top flops at most 3,600 | 3,187 registers | top sign-off, `make signoff`, f37e579 |
| hand-off views agree | LEF, three Liberty views and netlist agree on both levels | `make views` on `slice-final-4` and `top-final-12`, f37e579 |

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
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks below and their self-tests; thread counts are pinned (the slice's flow 4, its detailed route 8, the top's flow 8); on a clean checkout of f37e579's flow (`top-final-12`) the stages took 4 h 11 min to the top's final database and the top's sign-off with the checks beside it 3,609 s (with the top's release run beside it); prints its run time and fails at the end if any step failed |
| `make slice-final`, `make slice-abstract` | the slice to GDS, then its LEF and one Liberty per corner from the final database |
| `make top-final` | the top to GDS against the slice's final views, through the ECO stage (`top-eco`: repair on the extracted top and the whole top routed again from its guides, then a second round of setup and hold repair on that route and another route, then a Vt swap on the routed database for the paths under 5 ps of setup, which changes no wire) |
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
