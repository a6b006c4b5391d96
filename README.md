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

Both levels are routed to GDS and have been through a whole `signoff run` in every mode. Nothing
is signed off. The slice's last whole run is SIGNOFF OPEN: 25 checks pass, and its port skew and
six M4 spacing markers stand open. The top's whole run (`top-final-3`) fails slack, electrical,
clocks, routing, LVS and IR drop, as listed below and in [signoff/pending](signoff/pending) with
their figures; its gate-level runs, which failed in that run on a bench fault, passed 24 of 24
after the fix. [runs/README.rst](runs/README.rst) lists the runs and
[runs/top_route.rst](runs/top_route.rst) gives the top's diagnosis.

The RTL is frozen at 4c96400. Its last change held the top arbiter's assertions until the reset
synchronizer has asserted, which the slice's gate-level runs from the all-ones start called for;
the slice's RTL has not changed since 194b23f. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit.

| target (the specification's) | measured | run, commit |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload`, `signoff run --only bench`, 41fe724 |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload`, 41fe724 |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload`, 41fe724 |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist`, 41fe724 |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency`, 41fe724 |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top 27 of 30, 16 of 20; tdi_slice 26 of 30, 18 of 20 (25 of 30 by the top-level bench alone) | `signoff run --only mutants`, 3305e37 |
| coverage: 90% of lines and branches | tdi_slice 100% and 100%; tdi_top 100% and 99.8% | `signoff run --only coverage`, 3305e37 |
| 1.0 GHz in func and mbist, slice, every corner | setup +30.7 ps (SS), hold +8.4 ps (FF) | `slice-final-1`, slice sign-off runs of e20be84, 41fe724 and 677c9d9 |
| slice bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs pass | `signoff run --only gatesim`, 4c96400 |
| top bench on the synthesized and final netlists, random and all-ones starts | 24 of 24 runs pass after the bench fix; 0 of 24 in the whole run before it | `signoff run --only gatesim` on `top-final-3`, 18adb92 |
| slice scan shift at 100 MHz | setup +4,424.9 ps (SS), hold +8.4 ps (FF) | `slice-final-1`, slice sign-off run, e20be84 |
| slice utilization 52% | 56.3% (52.4% at placement); 52% at 1.6:1 needs a core of 119.0 x 191.7 um | `make utilization` on `slice-final-1` |
| slice static IR drop within 0.5% (of the 2% budget) | 0.38% | slice sign-off runs, e20be84 and 677c9d9 |
| top static IR drop within 1.5% | VDD 3.49%, VSS 2.51%, open | top sign-off run on `top-final-3`, 420e2da |
| SLVT at most 35% of cells | slice 9.91% of 46,464; top 8.28% of 19,901; die 9.75% of 205,757 | `make vt-share` on `slice-final-1` and `top-final-3` |
| eight slice scan chains of at most 1,000 flops, flushed | 8 x 861 or 862, all flushed in simulation | `make scan-chains scan-shift` on `slice-final-1` |
| top scan chains, four of at most 950, flushed | 793 or 794; all 36 chains of the die (the top's and the slices') flushed in one simulation | `make scan-chains scan-shift` on `top-final-3` |
| one 2:1 BIST mux on each SRAM input | 1 on each of the slice's 592 and the top's 176 SRAM pins | `make bist-mux` on `slice-final-1` and `top-final-3` |
| no unknown control output after reset | none in the RTL and the final netlists of both levels | `make xprop` on `slice-final-1` and `top-final-3` |
| slice clock skew at port registers within 50 ps (SS) | 65.5 ps, open | slice sign-off run, e20be84 |
| slice DRC | 6 M4 spacing markers where stacked banks abut, open | `slice-final-1` |
| about 24,000 cells per slice | 46,465 placed after routing, 41,978 synthesized, at BRANCHES = 32 (the smallest allowed) | `slice-final-1` |
| top flops at most 3,600 | 3,187 (Yosys, RTL) | top RTL, d474618 |
| 1.0 GHz in func and mbist, top, every corner | setup -69.0 ps (SS), hold -1.1 ps (SS) and -0.3 ps (FF), open | top sign-off run on `top-final-3`, 420e2da |
| top scan shift at 100 MHz | setup +131.6 ps (SS), hold -39.3 ps (FF), open | top sign-off run on `top-final-3` |
| flat timing across both levels | setup -88 ps (func and mbist, SS, 641 endpoints), hold -39 ps (shift, FF) | `make flat-timing` on `top-final-3` and `slice-final-1` |
| idle power at most 15% of full-load standard-cell power | 2.37% (2.136 mW idle over 90.25 mW at full load, TT) | `make idle-power` on `top-final-3` and `slice-final-1` |
| top routing and DRC | 122 detailed-route markers and 59 DRC markers in 11 rules, all at the die-edge pins; 5 LVS shorts, 2,640 untapped n-wells, open | `top-final-3`, top sign-off run |

The slice's final areas: 6,138 um2 of standard cells (46,465 cells), 98 um2 of taps and
5,618 um2 of SRAM in a core of 114.264 x 184.140 um (die 116.424 x 186.300 um), 56.3% used. At
52% and 1.6:1 the same cells need a core of 119.0 x 191.7 um (710 rows, die about
121.1 x 193.8 um), which the next slice floorplan takes, together with a gap between stacked
banks.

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks below and their self-tests; takes hours and fails at the end if any step failed |
| `make slice-final`, `make slice-abstract` | the slice to GDS, then its LEF and one Liberty per corner from the final database |
| `make top-final` | the top to GDS against the slice's final views, through the ECO stage (`top-eco`: repair on the extracted top, then the whole top routed again from its guides) |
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
