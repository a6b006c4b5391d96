# Cheongju-TDI

Cheongju-TDI is the time-deinterleaver buffer of a 16-carrier DVB-S2X gateway demodulator. It
takes soft values from the demappers of 16 return carriers on four ingress ports, undoes each
carrier's convolutional time interleaver (up to 32 branches with bit-reversed delays) in on-chip
SRAM, and streams every FECFRAME, column by column as its columns complete, to two LDPC decoder
ports. It is built in ASAP7 at 1.0 GHz as four identical hardened slices (`tdi_slice`, eight
256x64 banks each) around a top (`tdi_top`) that holds four 256x34 descriptor memories, the port
arbiter and egress queues, the APB register file and a March C- memory BIST over all 36 SRAMs.
Scan is inserted by the flow.

<img src="runs/tdi_top_place.png" width="260" alt="placed tdi_top: four slices around the spine with the descriptor SRAMs"> <img src="runs/tdi_slice_place.png" width="150" alt="placed tdi_slice: two bank columns on the west, logic toward the spine-facing east edge">

The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), its use in a chip in
[doc/integration.rst](doc/integration.rst), the plan review in
[doc/design_review.rst](doc/design_review.rst) and the model checking of its ordering rules in
[doc/model_checking.rst](doc/model_checking.rst).

## Status

Both levels are synthesized and placed at 1.0 GHz; nothing is routed yet, and nothing is signed
off. The RTL is not frozen.

| target (the specification's) | measured | run, commit |
|---|---|---|
| 32 values per cycle in, all four ingress ports | 32.0 | bench `workload`, `signoff run --only bench`, 896036e |
| 32 values per cycle out, both LDPC ports | 32.0 | bench `workload`, 896036e |
| `in*_ready` never falls at full load | held in the steady-state window | bench `workload`, 896036e |
| March C- over 36 SRAMs within 30,000 cycles | 2,580 cycles | bench `mbist`, 896036e |
| readout latency at most 12 cycles, strobe to LDPC port | 7 cycles (RTL assertion); 23 cycles end to end from the completing ingress beat | bench `latency`, 896036e |
| mutants: 26 of 30, 14 of 20 in control logic | tdi_top: 27 of 30, 16 of 20 | `signoff run --only mutants` on a copy of 896036e |
| slice placed timing at SS within 50 ps of the period | worst setup slack +118 ps (func, mbist), ideal clocks | `slice-place-2`, f706bbf |
| slice utilization 52% | 52.4% placed | `slice-place-2`, f706bbf |
| eight slice scan chains of at most 1,000 flops | 8 x 861 or 862 | `slice-place-2`, f706bbf |
| about 24,000 cells per slice | about 42,000 at BRANCHES = 32 (the smallest allowed) | `slice-place-2`, f706bbf |
| top flops at most 3,600 | 3,187 (Yosys, RTL) | top RTL, d474618 |
| top placed timing at SS within 50 ps | worst setup slack -1.6 ps (func, mbist), +42.0 ps (shift), ideal clocks | `top-place-2`, 8410911 |
| top scan chains, four of at most 950 | 794, 794, 794, 793 | `top-place-2`, 8410911 |
| SLVT at most 35%, static IR drop within 2%, idle power at most 15%, routed timing and hold at SS and FF, DRC, LVS | not run yet (needs routing) | |

What is open is listed in [signoff/pending](signoff/pending) with its figure, and in
[runs/README.rst](runs/README.rst) run by run.

## Tools

The project needs these installed tools and uses them where they lie:

- `signoff`, the sign-off command. It judges the design in `signoff/tdi_slice.toml` and
  `signoff/tdi_top.toml` against the specification's limits in `signoff/*.limits.toml`. Only its
  SIGNOFF PASS counts as signed off; the project writes no checks of its own in its place.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
  Verilator, KLayout (pictures), Python 3 (standard library only).
- `rumur` (Debian package) for `make model`, which installs it if it is missing.

## Building and testing

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-tests; bench and mutants of both levels; the slice through placement; the floorplan check and its self-test; `signoff run --early` on the placed slice and the synthesized top |
| `make slice-place`, `make slice-abstract` | the slice through placement, then its LEF and one Liberty per corner |
| `make top-place` | the top through placement against the slice's views |
| `make bench` | bench and mutants of both levels through `signoff` |
| `make model` | the Murphi models and their planted faults (outside CI, about ten minutes) |
| `make model-test`, `make cases` | the reference model's self-tests; regenerate `tests/cases` |

Builds go under `build/`, which may be a link to a folder outside the checkout. Each flow stage
keeps a hash of its inputs and reruns when their content changes. `make` rebuilds every result
from committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | generated bench inputs (from `model/gen_cases.py`) and the floorplan check's bad inputs |
| `constraints/` | SDC of each level, one file for every mode |
| `flow/` | ORFS settings and the project's Tcl hooks, stage by stage |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `scripts/` | the floorplan and scan target check |
| `runs/` | the table of runs, run records and layout pictures |
| `doc/` | specification, interface, integration, design review, model checking |
