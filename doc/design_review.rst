=============
Design review
=============

Before design work the plan was checked against the requirements by working concrete cases
through it, recomputing its budgets and keeping only faults that a failing case shows. Findings 1
to 13 come from the first pass and 14 to 18 from a second pass over the revised plan. The fixes
are part of doc/specification.rst and doc/interface.rst. The bench runs named below are those of
the top-level testbench, all twelve of which pass (signoff run --only design,bench,
2026-12-21). The Murphi models are described in doc/model_checking.rst, and the floorplan check
runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A carrier enabled in mid-stream at B = 8, D = 8 takes the transmitter's word 8m+3 (or a
       second half) as branch 0. Every later word is delayed wrongly or joined from two halves,
       and no counter moves. A sof cannot realign, since frame lengths are not multiples of B.
     - serious
     - Tag bit 14 marks the first beat of every branch-0 word. A carrier drops beats until its
       first mark.
     - enable_phase
   * - 2
     - At B = 8, D = 8 with sof at word 0, columns 0 to 55 complete with no frame and nothing
       reads them. The branch-0 write into column 0's slot is refused at column time 3 and all
       four carriers of the slice stop. The same happens below a frame's first row, after a
       dropped sof and after every enable.
     - serious
     - Completed words that no frame claims are skipped by the slice's read side, which frees
       their columns without reading them.
     - enable_phase, unequal, Murphi bank pipeline model
   * - 3
     - One descriptor queue per slice in sof order: carrier 0 at 100 Mbaud holds the head for
       about 14,000 cycles while carrier 1 at 400 Mbaud is refused a branch-0 write after about
       72 cycles. The shared write pipeline stops and carrier 0's frame never completes.
     - serious
     - Each descriptor memory holds four 64-entry rings, one per carrier, with their own
       pointers and full flags.
     - unequal
   * - 4
     - At full load, one beat per cycle, two carriers' words reach a bank in consecutive cycles
       while it is read. The holding register is full, ``in_ready`` falls and the slot is lost
       for good, about 2% of the cycles.
     - serious
     - A 16-word FIFO between the packer and the branch address generator, W3 and W4 at one word
       per cycle, and holding registers that drain and refill in one cycle. The depth rests on an
       argument in the specification, not on a proof.
     - workload (``in_ready`` never falls, 32 values per cycle in, measured)
   * - 5
     - North and south slices had different readout latencies. With slices 0 and 1 on port 0 at
       one word per cycle, a south column then a north one collide at the crossbar register, and
       the other order leaves a bubble. Every switch adds backlog that never drains.
     - serious
     - Every slice has the same latency, seven cycles from the strobe register to the port.
     - workload (32 values per cycle out, measured), latency (23 cycles end to end, measured),
       the RTL's latency assertion
   * - 6
     - Egress queues sized for the round trip cannot take whole columns. A 10-entry queue gives
       53% of the port rate at B = 8 and deadlocks at B = 32, and B plus the round trip would
       cost over 9,000 flops.
     - serious
     - The arbiter releases one word per credit, so nine entries serve every B.
     - big_b, backpressure, workload
   * - 7
     - With the ``pclk`` flops on a chain of their own, the top's other three chains carry about
       1,170 flops each, over the limit of 1,000.
     - serious
     - ``pclk`` flops share a chain behind a lockup latch. Stations are plain registers, queues
       are credit-sized and hold codes, carrier configuration sits in the slices. The top holds
       at most 3,600 flops, no chain over 950. Synthesis gives 3,187 flops, about 795 per
       chain.
     - CI floorplan check (chains), scan shift simulation, sign-off
   * - 8
     - After an APB write, a 4 ns ``rst_n`` pulse clears only the core side of the handshake.
       After release the core sees request 1 against its copy 0 and repeats the write.
     - serious
     - Each reset is synchronized into both domains and clears both halves of the handshake.
       APB accesses during a core reset end with ``pslverr``.
     - reset_core, reset_apb
   * - 9
     - At B = 1 the window was two columns, so a column was overwritten three or four cycles after
       it completed, while the shortest read loop takes five. Writes fell to 0.4 words per cycle.
     - serious
     - S = max(1, 16 / B) spare columns, and S = 17 at B = 1 so that consecutive writes also
       change banks at the end of the window.
     - small_b
   * - 10
     - With LDPC ready held low and every carrier disabled, MBIST could start with columns still
       queued. The scheduler later sends zero words under old tags.
     - serious
     - MBIST start is refused with ``pslverr`` unless every carrier is disabled and the slices,
       arbiter and egress queues are idle. Disabling a carrier purges its descriptors.
     - backpressure, mbist
   * - 11
     - With 16 branch contexts a slice can serve neither a 32-branch carrier nor four carriers at
       B = 8.
     - minor
     - ``BRANCHES`` is 32 (accepted range 32 to 64). The first synthesis was already above the
       estimate of 24,000 cells per slice at 32, so it stays there.
     - config, synthesized size in doc/specification.rst
   * - 12
     - A 170 um core is 629 rows (169.83 um) and leaves 0.9 um at each end of a 168 um bank
       column. The top's height had no margin for the slices' dies.
     - minor
     - The core height starts from a bank column plus halos in whole rows (638), and grows to
       682 rows for the cell area. The top outline is built from the slices' die size.
     - CI floorplan check
   * - 13
     - The egress output delay depends on the clock arrival at the north port registers.
     - minor
     - None needed. No failing case was shown, because the 500 ps budget leaves about 390 ps of
       clock latency. The port registers are balanced to the mean arrival.
     - top sign-off (port skew)
   * - 14
     - A lost beat moves the next branch-0 mark. If the carrier only realigns its commutator,
       branch B-1's word at column time c is lost and one branch's column pointer stays a column
       behind for good.
     - serious
     - A misplaced mark restarts the carrier as an enable does, with the marked beat as word 0.
       The interrupted frame ends without eof.
     - enable_phase
   * - 15
     - The eight zeros of a short frame had no defined place in the interleaved stream, so the
       demapper and the deinterleaver could disagree on the last word.
     - serious
     - The zeros fill the second half of the received word that carries the last half word,
       bitrev(j) * D columns after its transmitter entry time. The reference model pads the
       frame before interleaving.
     - unequal (short frames), reference model self-test
   * - 16
     - At B = 1 the sof word completes its own column. With the descriptor memory busy, the word
       could be skipped as unclaimed before its descriptor was visible.
     - serious
     - The push leaves before the column can complete, requests are served in order, and a word
       is only skipped on an empty pop issued after its column completed.
     - small_b, Murphi message model
   * - 17
     - An asynchronous reset assertion reaching synchronously reset flops of the other domain in
       mid-cycle could create a false APB request.
     - serious
     - The cross-domain reset copies pass two plain flops after the asynchronous synchronizer,
       so their assertion is synchronous.
     - reset_apb, reset_core, sign-off crossing check
   * - 18
     - A short core reset, or one with ``pclk`` stopped, replayed the last APB access.
     - serious
     - After either reset, each side raises a clear request, and the other side zeroes its
       toggles and acknowledges before any access is taken. An access that the clear cuts off,
       or that comes while the ``pclk`` side still sees the core in reset, ends with
       ``pslverr``.
     - reset_core
