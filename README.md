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
[doc/model_checking.rst](doc/model_checking.rst).

## Status

The slice is signed off on its own: a whole `signoff run --record` on `slice-final-3` ended
SIGNOFF PASS with 28 checks passed (flow of 60d6fe6 with the SRAM tap change of 8fe5abc, RTL of
4021744), the first slice with the registered reset, the 52% outline and the gap between
stacked banks ([runs/slice_closure.rst](runs/slice_closure.rst)). The top is not signed off. It
was last built against the previous slice's views and taken to GDS without its ECO stage
(`top-final-4`): routing, LVS, IR drop and clocks now pass, and setup at SS (-52.9 ps), hold and
slew at 12 pins stay open for the ECO stage ([runs/top_final4.rst](runs/top_final4.rst)). One
clean `make signoff` of both levels has not been run.
Every open item stands in [signoff/pending](signoff/pending) with its figure.

The slice registers its `rst_n` at the input since 4021744, because sign-off found every
register of the slice on the reset's port path; the top drives the slices' `rst_n` from its
core reset synchronizer, so both levels still leave reset on the same edge. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit.

| target (the specification's) | measured | run, commit |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload`, `signoff run --only bench`, 41fe724 |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload`, 41fe724 |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload`, 41fe724 |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist`, 41fe724 |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency`, 41fe724 |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top 28 of 30, 16 of 20; tdi_slice 26 of 30, 18 of 20 (25 of 30 and 15 of 20 by the top-level bench alone) | `make ci` on a clean clone, 8fe5abc |
| coverage: 90% of lines and branches | tdi_slice 100% and 99.6% (slice bench and top bench); tdi_top 100% and 99.8% | `make ci` on a clean clone, 8fe5abc |
| 1.0 GHz in func and mbist, slice, every corner | setup +21.4 ps (SS), hold +0.5 ps (FF); SIGNOFF PASS | `slice-final-3`, slice sign-off run, 60d6fe6 |
| slice bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs pass | `signoff run --only gatesim`, 4c96400 |
| top bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs pass after the bench fix; 0 of 24 in the whole run before it | `signoff run --only gatesim` on `top-final-3`, 18adb92 |
| slice scan shift at 100 MHz | setup +9,479.9 ps (SS), hold +83.8 ps (FF) by the flow; within sign-off's 54 slack items | `slice-final-3`, 60d6fe6 |
| slice utilization 52% | 53.9% routed, 50.1% placed; die 119.124 x 190.620 um (22,708 um2, goal at most 23,500) | `make utilization` and the floorplan check on `slice-final-3` |
| slice static IR drop within 0.5% (of the 2% budget) | 0.28% | `slice-final-3` sign-off |
| top static IR drop within 1.5% | 0.90% (worst rail) | `top-final-4` sign-off (ir), grid and bumps of 71438f7 |
| SLVT at most 35% of cells | slice 9.91% of 46,464; top 8.28% of 19,901; die 9.75% of 205,757 | `make vt-share` on `slice-final-1` and `top-final-3` |
| eight slice scan chains of at most 1,000 flops, flushed | 8 x 861 or 862, all flushed in simulation | `make scan-chains scan-shift` on `slice-final-1` |
| top scan chains, four of at most 950, flushed | 793 or 794; all 36 chains of the die (the top's and the slices') flushed in one simulation | `make scan-chains scan-shift` on `top-final-3` |
| one 2:1 BIST mux on each SRAM input | 1 on each of the slice's 592 and the top's 176 SRAM pins | `make bist-mux` on `slice-final-1` and `top-final-3` |
| no unknown control output after reset | none in the RTL and the final netlists of both levels | `make xprop` on `slice-final-1` and `top-final-3` |
| slice clock skew at port registers within 50 ps (SS) | 32.8 ps | `slice-final-3` sign-off |
| slice routing, DRC and LVS | 0 router markers, DRC and LVS clean | `slice-final-3` sign-off |
| at most 84,000 cells per slice | 45,149 after routing | `slice-final-3` |
| top flops at most 3,600 | 3,187 (Yosys, RTL) | top RTL, d474618 |
| 1.0 GHz in func and mbist, top, every corner | setup -52.9 ps (SS); hold -12.0 ps (SS), -2.0 ps (FF), open without the ECO stage | `top-final-4` sign-off (slack), ad04bbf |
| top scan shift at 100 MHz | setup +123.4 ps (SS), hold -26.1 ps (SS) at the scan inputs, open | `top-final-4` sign-off (slack) |
| flat timing across both levels | setup -68 ps (func and mbist, SS), hold +1 ps at worst (shift and func, FF), open | `make flat-timing` on `top-final-4` and `slice-final-2` |
| idle power at most 15% of full-load standard-cell power | 2.37% (2.136 mW idle over 90.25 mW at full load, TT) | `make idle-power` on `top-final-3` and `slice-final-1` |
| top routing, LVS and DRC | routing and LVS pass (0 markers, no short, every well tapped); DRC not yet judged | `top-final-4` sign-off |

The slice's final areas (`slice-final-3`): 6,153 um2 of standard cells (45,149 cells), 100 um2
of taps and 5,618 um2 of SRAM in a core of 116.964 x 188.460 um (die 119.124 x 190.620 um),
53.9% used.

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
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks below and their self-tests; thread counts are pinned (the slice's flow 4, its detailed route 8, the top's flow 8); takes hours, prints its run time and fails at the end if any step failed |
| `make slice-final`, `make slice-abstract` | the slice to GDS, then its LEF and one Liberty per corner from the final database |
| `make top-final` | the top to GDS against the slice's final views, through the ECO stage (`top-eco`: repair on the extracted top, then the whole top routed again from its guides) |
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
