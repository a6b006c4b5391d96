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

The current design is the RTL of bf97400 with the flow of bed2858. `tdi_top` is not signed off
from a clean checkout: `make signoff` of bed2858 on a clean clone built and signed off the slice
(`slice-final-10`, SIGNOFF PASS) and stopped in the top's clock-tree stage, where the hold repair
reached its buffer cap (RSZ-0060) on a scan hop at -131.3 ps of hold. The top's global
placement is not repeatable from run to run, and on that run's placement a far-flop clock buffer
stood 182 um from the buffer that feeds it and took 134.8 ps
([runs/top_final17.rst](runs/top_final17.rst)). The top's flow therefore does not reach a final
database on every placement that it makes, and no `make signoff` of the flow from a clean
checkout has passed at the top.

On the placement and route of an earlier `make signoff` (b970eef), the top's ECO and later
stages of bed2858 gave `top-final-17`, which passes the top's sign-off. The figures below come
from it and from `slice-final-10`:

- `tdi_slice`: SIGNOFF PASS (28 checks, and lock, which a run outside the project's folder does
  not judge). Setup +18.1 ps at SS, hold +3.8 ps at FF.
- `tdi_top` (`top-final-17`): SIGNOFF PASS (29 checks, lock not judged). Setup +6.0 ps at SS in
  func and mbist, hold +4.6 ps at FF. The worst slice input slews 66.2 ps at SS against the
  slices' 80 ps limit.
- Flat timing across both levels passes in every mode at SS and FF (setup +12 ps, hold +4 ps),
  and every other project check passes.

The top's ECO puts repeaters on wires longer than 80 um on the chains into slice inputs whose
paths have less than 60 ps of setup at SS, and steps up the drivers of slice inputs over 60 ps
of slew at SS, ahead of its last route (`flow/top/long_wires.tcl`, `flow/top/eco_hold.tcl`).

signoff/pending is empty: no check of `top-final-17` fails, and the clean run's stop comes before
sign-off, in the top's flow. That stop, and the other open items, stand in
[doc/release_notes.rst](doc/release_notes.rst). The release runs (`signoff run --release`) were
not run on this design; the slice's mutant bar at release, counted with the top-level bench
alone, stands at 25 of 30 against 26. Release 1.0 (tag `v1.0`, f37e579) is described in the
release notes. A later RTL change needs a reason from a report, a review or a failing test,
given in its commit.

| target (the specification's) | measured | run |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload` in both sign-off runs |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload` |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload` |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist` |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency` |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top 28 of 30, 16 of 20; tdi_slice 26 of 30, 17 of 20 with both benches, 25 of 30 and 16 of 20 by the top-level bench alone, which the release bar counts | both sign-off runs |
| coverage: 90% of lines and branches | tdi_slice 100% and 100%, 99.6% of branches by the top-level bench alone; tdi_top 100% and 99.77% | both sign-off runs |
| 1.0 GHz in func and mbist, slice, every corner | setup +18.1 ps (SS), +300.9 (TT), +424.5 (FF); hold +22.9 ps (SS), +12.6 (TT), +3.8 (FF) | `slice-final-8` |
| 1.0 GHz in func and mbist, top, every corner | setup +6.0 ps (SS), +132.3 (TT), +185.3 (FF); hold +15.0 ps (SS), +7.4 (TT), +4.6 (FF) | `top-final-17` |
| scan shift at 100 MHz | slice setup +4,439.0 ps, hold +3.8 ps (FF); top setup +101.8 ps (the flow's final report at SS), hold +4.6 ps (FF) | both sign-off runs |
| flat timing across both levels | setup +12 ps (func and mbist, SS), +12 ps across the slices' edge; hold +4 ps (FF); shift setup +102 ps (SS), hold +4 ps (FF) | `make flat-timing` on `slice-final-9` and `top-final-17` |
| bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs on each level | gatesim in both sign-off runs |
| slice utilization 52% | 54.09%; die 119.124 x 190.620 um (22,707 um2, goal at most 23,500) | `make utilization` |
| static IR drop within 2% (slice 0.5%, top 1.5%) | slice 0.40%, top 1.21%, 1.61% together | both sign-off runs |
| port-register clock skew within 50 ps (SS) | slice 25.5 ps; top 43.7 ps | both sign-off runs |
| clock-pin slew at most 60 ps (TT) | slice 35.2 ps, top 41.4 ps | both sign-off runs |
| SLVT at most 35% of cells | slice 8.12% of 45,898; top 5.91% of 22,139; die 7.89% of 205,731 | `make vt-share` |
| eight slice scan chains of at most 1,000 flops, flushed | 8 x 861 or 862, all flushed | `make scan-chains scan-shift` |
| top scan chains, four of at most 950, flushed | 794 or 795; all 36 chains of the die (30,739 scan flops) flushed in one simulation | `make scan-chains scan-shift` |
| one 2:1 BIST mux on each SRAM input | 1 on each of the slice's 592 and the top's 176 SRAM pins | `make bist-mux` |
| no unknown control output after reset | none in the RTL and the final netlists of both levels | `make xprop` |
| idle power at most 15% of full-load standard-cell power | 2.51% (2.286 mW idle over 91.06 mW at full load, TT) | `make idle-power` |
| routing, DRC and LVS, both levels | 0 router markers, DRC and LVS clean | both sign-off runs |
| at most 84,000 cells per slice | 45,899 after routing | `slice-final-8` |
| top flops at most 3,600 | 3,187 registers | top sign-off |
| hand-off views agree | LEF, three Liberty views and netlist agree on both levels | `make views` on `slice-final-9` and `top-final-17` |

The slice's rows come from `slice-final-8`, whose figures `slice-final-9` and `slice-final-10`
gave again (the same netlist and views, bit for bit), and the top's from `top-final-17` and the
project's checks and `make views` on it. The
slice's final areas: 6,204 um2 of standard cells (45,899 cells), 100 um2 of taps and 5,618 um2 of
SRAM in a core of 116.964 x 188.460 um (die 119.124 x 190.620 um). The top's die is 268.488 x
393.39 um. The slice's hold buffers are 8,711 (1,429 on SRAM inputs, 3,737 on scan paths, 3,545 on
functional paths).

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
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks below and their self-tests; thread counts are pinned (the slice's flow 4, its detailed route 8, the top's flow 8); on a clean checkout of bf97400 (`top-final-15`) it took 9,038 s (2 h 31 min), about 57 min to the slice's views and 69 min more to the top's final database; prints its run time and fails at the end if any step failed |
| `make slice-final`, `make slice-abstract` | the slice to GDS, then its LEF and one Liberty per corner from the final database |
| `make top-final` | the top to GDS against the slice's final views, through the ECO stage (`top-eco`: repair on the extracted top and the whole top routed again from its guides, with repeaters on long wires into slice inputs, then a second round of setup repair, repeaters on any long wire into slice inputs left, a drive step on slice inputs over 60 ps of slew at SS and hold repair on that route, and another route, then a Vt swap on the routed database for the paths under 5 ps of setup, which changes no wire) |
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
