==========================
tdi_slice through placement
==========================

Two placements of the slice decided its synthesis settings and its size. Both ran
``make slice-place`` (ORFS with the project's hooks, four threads) and report timing with
``flow/slice/report_timing.tcl`` at SS with ideal clocks, placement parasitics and 5% derates.

First synthesis and BRANCHES
============================

The first synthesis, at ``BRANCHES`` = 32, gave 40,859 cells (7,065 of them buffers) and 6,692
flip-flops in 10,504 um2, of which 5,618 um2 are the eight SRAMs. That is already well above the
plan's 24,000 cells per slice, and ``BRANCHES`` = 64 only adds to it (Yosys alone, with the SS RVT
library: 28,332 cells at 32 and 29,405 at 64, 6,889 and 7,204 flip-flops). So ``BRANCHES`` stays
at 32, the value nearest the plan, and nothing was changed to reach a size. The count stays
under the locked ceiling of 48,000 cells.

The standard-cell area of about 4,900 um2 is also above the 3,900 um2 at which the plan's two
columns of four banks reach 52% on the planned outline, so the banks stay in two columns and the
outline grows to the area instead of moving to three columns: core 114.264 x 184.140 um
(2,116 sites by 682 rows), die 116.424 x 186.300 um.

slice-place-1: collars merged by synthesis
==========================================

The first placement met timing (worst setup slack +126.6 ps in func and mbist), but the netlist
had lost the per-bank BIST registers. Flat synthesis merges the eight collars' identical
``bist_select``, ``bist_enable_q``, ``bist_write_q``, ``bist_address_q``, ``check_stage`` and
``expect_stage`` registers into one copy each, so a single ``bist_select`` flop drove about 600
SRAM input muxes through a buffer tree. The plan asks for the BIST select registered per bank,
beside the pins, because the BIST mux sits on the one-cycle SRAM input path.

The fix keeps each collar as its own module (``SYNTH_KEEP_MODULES``, with the collar names as the
SystemVerilog frontend uniquifies them). A first attempt with the plain module name failed at
synthesis::

    ERROR: No such module: tdi_bank_collar

slice-place-2
=============

With the collars kept, synthesis gives 8 collars of 1,545 cells and 866 um2 each (SRAM included)
and 10,646 um2 in all; 6,889 flip-flops become scan flops at the floorplan. Placement reports::

    mode func corner slow
    setup WNS 0.0 ps TNS 0.0 ps endpoints failing 0
    setup worst slack 118.0 ps, hold worst slack 11.5 ps

The worst path runs from the ``rst_n`` port through a five-level reset buffer tree (fanout up to
81) into ``u_packer.index[19]``; the register-to-register paths start around +120 ps. The
floorplan check (``make check-floorplan``) passes: utilization 52.4% of 21,041 um2, no cell within
2 um of an SRAM, all eight SRAMs on the far side in two columns with the outer one mirrored,
every signal pin on the east edge on M4 or M5, eight chains of 861 or 862 flops.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-place-1
     - slice-place-2
   * - synthesized area (um2)
     - 10,504
     - 10,646
   * - flip-flops
     - 6,692
     - 6,889
   * - BIST select registers
     - 1
     - 8
   * - worst setup slack, func (ps)
     - +126.6
     - +118.0
   * - utilization
     - 51.6%
     - 52.4%

Not checked here: the clock tree, routing and hold with a real tree, which come with the full flow.
