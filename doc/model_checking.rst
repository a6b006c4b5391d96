==============
Model checking
==============

The bank ordering rules are the part of the slice that is easiest to get subtly wrong: a word
must never be read before it reaches its bank, never be overwritten before it is read, and never
be skipped while a frame still claims it. Two small Murphi models check these rules, in
``model/murphi/`` at the smallest sizes at which requests collide. ``messages.m`` holds the
messages between the write side, the descriptor rings in the top and the read side, with every
step atomic and in any order. ``bank_pipeline.m`` holds the bank side of one slice cycle by cycle,
with its registers and holding registers. The models are checked with Rumur (Debian package
``rumur``), whose generated C is compiled with ``cc -O2 -mcx16``.

``make model`` runs ``model/murphi/run``, which builds both models, checks them, checks every
fault variant listed below and expects each of those to fail with its own error, and prints the
state counts and times. It exits non-zero if a clean model fails or a faulty one passes. The
build goes to ``build/murphi`` (``MURPHI_BUILD`` moves it) and the checkers use four threads
(``MURPHI_THREADS``), except the faulty variants, which run on one thread so that the shortest
trace is reported every time. Each fault variant is a value of the constant ``FAULT`` in the model,
0 by default, and the run script writes the variant with the constant changed.

Every idle field is undefined (a slot after its word was read or skipped, a queue entry past the
count, a head register with no descriptor), so that states differ only in what matters.


Message model
=============

The model has one carrier and these parts:

- the write side, which writes one word per step at any time, with the word's sof chosen freely
  and a frame length of SHORT or LONG words, keeps the slack counter, and queues a completion
  token when a branch B - 1 word is written,
- the completion token queue, whose head reaches the read side as a column-complete event,
- the slice's request path, one in-order queue of push, pop and purge requests,
- the top's ring, which stores a push or drops it when full, answers a pop with the head entry or
  an empty reply, and empties on a purge,
- the read side: the claim pointer, ``avail``, the head register, the pop state and the claim
  rules, the claimed words waiting for strobes (each with its own sof and eof), and the column
  frees,
- the top's port arbiter, which reads the claimed count (``rd_avail``) at any time, counts its
  strobes not yet seen by the slice and takes a credit per strobe,
- the strobes and the beats, and the restart of the carrier (enable, disable or misplaced mark),
  once per run.

A busy descriptor memory is modeled by letting any message wait for any number of steps, and the
report latency of ``rd_avail`` likewise. A message that its receiver does not expect is an error:
a pop reply with no pop outstanding, or a strobe of the running epoch that finds no claimed word.

A reference runs beside the design. When the top stores a push of the running epoch, it labels
the frame's words (first, middle, last) from the frame's start, after clearing the labels that an
earlier frame had from that start on, so that a cut frame loses its tail. Each slot of the region
records which word was last written into it.

.. list-table:: Message model checks
   :header-rows: 1

   * - check
     - where
   * - a read word is claimed, and its sof and eof match the reference
     - every read
   * - a read word is still in its slot, not overwritten
     - every read
   * - a skipped word is claimed by no frame
     - every skip
   * - a descriptor reaches the ring before its first word is decided
     - every push served
   * - the head descriptor never starts on a word already decided
     - every pop reply, and every state
   * - a write never overwrites a word that was not read or skipped
     - every write
   * - a column is never freed more often than written
     - every free
   * - no unexpected pop reply, and no drop beat for a live strobe
     - every reply and strobe
   * - no deadlock, and from every state the read side can drain
     - every state

Words are read in order because the read side has one pointer per carrier, and exactly once
because a slot is cleared when its word is read. Eleven cover points (a frame cut, a skip after
an empty reply, a full ring, a stale pop reply, a drop beat and others) must each be reached, or
Rumur reports an error, so no check passes for want of the case it is written for.

The model runs at two sizes. B = 1 is the case in which a sof word completes its own column, and
B = 2 adds columns of two rows and rows skipped below a frame's first row.

.. list-table:: Message model sizes
   :header-rows: 1

   * - constant
     - B = 1 run
     - B = 2 run
   * - B, D
     - 1, 1
     - 2, 1
   * - S, window W, region
     - 2, 3 columns, 3 words
     - 1, 3 columns, 6 words
   * - frame lengths
     - 1 or 3 words
     - 2 or 3 words
   * - ring entries
     - 2
     - 1
   * - request path, tokens, credits
     - 3, 2, 2
     - 3, 2, 1
   * - restarts
     - 0 or 1
     - 0 or 1
   * - liveness (read side can drain)
     - checked
     - not checked

The model starts from two initial states, one with no restart allowed and one with a single
restart. In the first, every state is checked for deadlock. In the second, the states before the
restart are the same states again, and the ones after it get their own deadlock check.

What the model leaves out:

- A second carrier. With two carriers, even a smaller B = 1 size (S = 1, frames of 1 or 2 words,
  one ring entry, one credit) did not finish within ten minutes (95 million states). Other
  carriers only delay a carrier's requests and replies, and the model already lets every message
  wait, but a mix-up between carriers is not covered.
- The full window. S is 1 or 2 instead of 16 / B (17 at B = 1). At B = 2 with S = 1 the write side
  is held back by the interlock so early that fault 1 below is not found (run
  ``messages_b2_s1_fault1``), while with S = 2 it is found (run ``messages_b2_fault1``). The clean
  B = 2, S = 2 model did not finish within five minutes (54 million states), so it is not run.
- B of 4 and more, full frame lengths, MODCOD and frame size fields, a ring of 64 entries, the
  SOF_DROPS count, the saturation of ``rd_avail`` at 7, the fixed pop latency and the fixed
  report latency (the model allows any latency, which includes the real ones).
- More than one restart in a run.


Bank pipeline model
===================

One rule firing is one clock cycle. The rule takes four inputs, each chosen freely in every
cycle: which carrier's next word the word FIFO offers to W3 (or none), which carrier the top
strobes (or none, and only a carrier with a claimed word not yet strobed), and for each carrier
whether the claim engine claims the word at its claim pointer, skips it or waits. The claim rules
themselves are left to the message model, so any pattern of claims and skips is allowed, except
that a skip waits until every claimed word of the carrier has been strobed, and the words before
the first frame that no write reaches are always skipped.

The registers follow the slice pipeline:

- W3 holds one word, checks the interlock (a branch-0 write needs slack, counting the frees that
  reach the interlock in this cycle), checks the token queue, and issues into W4 when W4 is empty
  or empties in this cycle,
- W4 holds the write request. Its bank goes to the read, else to the held write, else to the new
  write. The new write goes to the SRAM when its bank is idle, into the holding register when the
  bank is read and the register is empty, or into the holding register as it drains when the bank
  is not read. Otherwise it stays in W4 and W3 stalls,
- one holding register per bank,
- the completion token queue: a token {carrier, mask} is queued in the cycle in which a last-row
  write leaves W4, with the mask of holding registers full at the end of that cycle, a draining
  register clears its bit in every token, and the head token is released when its mask is zero,
- R1 (strobe register), R2 (read address register, SRAM read at the end of its cycle) and the
  capture register,
- per carrier: the slack counter, ``avail``, the claimed count, which falls when a strobe enters
  R1, and the claim pointer.

A read frees its column when it is the column's last row. The constant ``FREE_STAGE`` sets the
cycle from which that free counts at the interlock: 0 is the cycle of the strobe at the port, 1
is the R1 cycle, 2 the R2 cycle and 3 the capture cycle after the SRAM access, which is the
specified rule and the default. A skip of a last row frees its column from the next cycle.

Each word written carries its column number, modulo twice the window, so an old and a new
occupant of a slot differ. The model checks that every read returns the value written for that
word (it tells apart a word still held, one still in W4, one overwritten and one never written),
that no write overwrites a word not yet read or skipped, that every word of a column is in its
bank when the column completes, that no held write is lost, that the token queue never
overflows, that no deadlock occurs, and that from every state the pipeline can empty. Seven cover
points (a W3 stall at the interlock, behind a full holding register and on a full token queue, a
token waiting for its mask, a write put aside for a read, a drain and refill in one cycle, and a
free letting a waiting write through) must each be reached.

.. list-table:: Bank pipeline model size
   :header-rows: 1

   * - item
     - value
   * - carrier 0
     - B = 2, D = 1, S = 1, window 3 columns, addresses 0 to 5
   * - carrier 1
     - B = 1, S = 1, window 2 columns, addresses 6 and 7
   * - banks
     - 2 (bank = address mod 2), 4 lines each
   * - token queue
     - 2 entries

What the model leaves out: eight banks and the bank rotation (two banks and address mod 2 give
the same pattern of consecutive banks within a column), more than two carriers, B above 2 (and
both carriers at B = 2 outside the extra runs), the full window, the token queue of four, W1,
W2 and the word FIFO (a word can be offered in any cycle), the two stages of W3 (the model checks
the interlock in the cycle before W4, as W3b does, which is the tightest case, because an earlier
check only delays the write), restarts, the BIST muxes, and the top's exact strobe accounting (a
strobe can come in any cycle in which the carrier has a claimed word not yet strobed, which
includes every pattern of the real top).


Results
=======

The table lists one run of ``model/murphi/run`` (four threads for the clean models). Times are
wall-clock seconds.

.. list-table:: Runs of model/murphi/run
   :header-rows: 1

   * - case
     - constants
     - expected
     - states
     - rules fired
     - seconds
   * - messages_b1
     - defaults (B = 1)
     - pass
     - 5,031,759
     - 21,113,819
     - 131.2
   * - messages_b2
     - B = 2, S = 1, SHORT = 2, RING = 1, CREDITS = 1, no liveness
     - pass
     - 19,574,623
     - 80,226,034
     - 108.6
   * - messages_fault1
     - FAULT = 1
     - fail
     - 8,184
     - 17,593
     - 0.1
   * - messages_fault2
     - FAULT = 2
     - fail
     - 11,645
     - 26,617
     - 0.1
   * - messages_fault3
     - FAULT = 3
     - fail
     - 1,272
     - 2,155
     - 0.0
   * - messages_fault4
     - FAULT = 4
     - fail
     - 6,018
     - 11,366
     - 0.0
   * - messages_fault5
     - FAULT = 5
     - fail
     - 3,238
     - 6,265
     - 0.0
   * - messages_b2_fault1
     - B = 2, S = 2, SHORT = 2, RING = 1, CREDITS = 1, FAULT = 1
     - fail
     - 363,093
     - 1,050,551
     - 4.2
   * - messages_b2_fault2
     - B = 2, S = 1, SHORT = 2, RING = 1, CREDITS = 1, FAULT = 2
     - fail
     - 110,259
     - 316,445
     - 1.3
   * - pipeline
     - defaults (FREE_STAGE = 3)
     - pass
     - 328,638
     - 2,879,832
     - 99.8
   * - pipeline_free2
     - FREE_STAGE = 2, no liveness
     - pass
     - 385,596
     - 3,514,052
     - 24.0
   * - pipeline_free1
     - FREE_STAGE = 1, no liveness
     - pass
     - 529,494
     - 4,960,546
     - 34.7
   * - pipeline_fault1
     - FAULT = 1
     - fail
     - 1,317
     - 2,933
     - 0.1
   * - pipeline_fault2
     - FAULT = 2
     - fail
     - 46,158
     - 262,113
     - 7.8
   * - pipeline_fault3
     - FAULT = 3
     - fail
     - 75,159
     - 501,016
     - 14.2
   * - pipeline_fault4
     - FAULT = 4
     - fail
     - 4,125
     - 14,555
     - 0.4

The whole run took 9 minutes 39 seconds. The liveness check costs most of the time of the two
runs that have it, so the other clean runs leave it out (``DRAIN_CHECK = 0``).
``model/murphi/run extra`` checks three larger cases, which take longer and are not part of
``make model``.

.. list-table:: Runs of model/murphi/run extra
   :header-rows: 1

   * - case
     - constants
     - expected
     - states
     - rules fired
     - seconds
   * - messages_b2_s1_fault1
     - B = 2, S = 1, SHORT = 2, RING = 1, CREDITS = 1, FAULT = 1, no liveness
     - pass
     - 22,027,527
     - 90,040,158
     - 138.6
   * - pipeline_b2
     - B1 = 2, no liveness
     - pass
     - 2,661,360
     - 29,685,716
     - 200.7
   * - pipeline_b2_free0
     - B1 = 2, FREE_STAGE = 0, no liveness
     - pass
     - 4,987,536
     - 63,271,112
     - 437.5

The extra runs took 13 minutes 25 seconds, and the last of them alone takes longer than the five
minutes that the default runs are held to, which is why they are kept out of ``make model``. The
first shows that one spare column at B = 2 hides fault 1 of the message model (see below). The
other two are discussed under the free timing. The machine was shared with other jobs during
both runs, so the times are rough.


Counterexamples
===============

Every counterexample below was found by the checker in the variant named, and the design rule
that removes it is the one the clean model checks. Each comes with a stimulus that reproduces the
situation at the top level. The testbench compares every egress beat with the reference model, so
in each case the failure shows as a missing, extra or wrong beat.

Skip on an empty reply to an early pop (messages, FAULT = 1)
-------------------------------------------------------------

This is the planted fault. An empty pop reply clears every word completed by the time it
arrives. At B = 1, word 0 (no frame) completes its column, and the slice pops because its head
register is empty. Word 1 carries a sof for a 1-word frame. Its push follows the pop in the
request path, and its column completes. The top answers the pop (empty) and then stores the push.
With the fault, the reply clears both words and the frame's only word is skipped (10 steps). The
design clears only the words that had completed when the pop was issued, so word 1 waits for a
second pop, which returns the descriptor. At B = 2 the fault shows with two spare columns (run
``messages_b2_fault1``) but not with one, because the interlock then holds the write side back
before the sof word's column can complete.

Stimulus: a B = 1 carrier whose frames are separated by one to four unclaimed words, on a slice
whose other three carriers send pushes and pops in the same cycles (frames back to back at full
rate, B = 1 and B = 2). Every frame must come out whole, with sof on its first word.

Push after the completion event (messages, FAULT = 5)
-----------------------------------------------------

The sof push may leave the slice after the completion event of its word, as it would if pushes
waited in a queue of their own behind another carrier's requests while pops went ahead. At B = 1
the sof word completes its own column, the pop that follows the completion reaches the top ahead
of the push and returns empty, and the frame's first word is skipped (8 steps). The push must
therefore leave ahead of the completion event, which is the ordering rule for a sof word that
completes its own column. The stimulus is the one above.

Frame cut with an empty head register (messages, FAULT = 2)
-----------------------------------------------------------

An earlier statement of the claim rules claimed a word for the running frame whenever a frame was
running, even with the head register empty. The checker finds a case at B = 1. Frame A (3 words)
starts at word 0 with the ring otherwise empty, and frame B (1 word) has its sof on word 1. Word 1
completes before B's push reaches the ring, and A claims it (11 steps). B's descriptor later
becomes the head with a start behind the claim pointer, never matches, and from then on every word
of the carrier is skipped under rule 3, so the carrier sends nothing more until it restarts. The
same variant fails at B = 2 (run ``messages_b2_fault2``).

Stimulus: any frame cut by a sof while the carrier's ring is empty, for example B = 8, D = 8,
frame A (normal) with its sof on word 0 and frame B (normal) with its sof on word 1,000, then
frame C back to back after B. A's words from read index 448 to 1,447 come out without eof, B
starts at read index 1,448 with sof, and C comes out whole. No timing is involved, because the
pop issued when A starts returns empty and B's push comes about 550 words later.

Pop reply from before a restart (messages, FAULT = 3)
-----------------------------------------------------

A restart with a pop outstanding leaves the reply to arrive after the restart. If the slice
treats it as an ordinary reply, it arrives with no pop outstanding (6 steps), or it is taken for
the reply to a new pop, so that an empty answer from before the restart clears words of the new
epoch, or a descriptor of the old epoch becomes the head. The design marks the outstanding pop
stale at the restart, discards its reply, and issues no pop for the carrier until that reply has
arrived.

Stimulus: a misplaced mark on a B = 1 carrier in the middle of a frame, repeated at several word
phases (while a frame runs with an empty ring, a pop is outstanding most of the time), and a
disable and enable of the same carrier in mid-frame. The carrier's first frame after the restart
must come out whole.

Completion token from before a restart (messages, FAULT = 4)
------------------------------------------------------------

A token queued before a restart and released after it adds a column to the new epoch. At B = 1
the new epoch then decides a word that was never written, skips it and frees a column that the
write side never used, so the slack counter passes its initial value (8 steps) and later writes
can overwrite unread words. The design voids the carrier's queued tokens at the restart.

Stimulus: a misplaced mark on the word right after a column-completing word (at B = 1 every word
completes a column) while the slice's other carriers are being read, so that tokens wait for
holding registers. The data of the carrier after the restart must match the reference.

Free on the strobe (bank pipeline, FAULT = 1)
---------------------------------------------

This is the planted fault. A read frees its column in the cycle of the strobe at the port. At
B = 1 with the window full, a branch-0 write waits at W3 for the column whose word is being
strobed. The write passes W3 in the strobe's cycle and is written in the next cycle, while the
read is in R1, and it overwrites the word one cycle before the read's SRAM access (7 cycles).

Stimulus: a B = 1 carrier at full rate with its LDPC port held not ready until the window is full
(18 words), then ready, so that from then on every freed column meets a waiting branch-0 write.
The data must match the reference.

Token released without its mask (bank pipeline, FAULT = 2)
----------------------------------------------------------

The checker finds a column reported complete while one of its words still waits in a holding
register (13 cycles). A read of that word would return the slot's previous occupant. This is the
reason for the mask.

Stimulus: two or more carriers of one slice, one of them at B = 1, at full rate with both LDPC
ports ready, so that reads and writes meet on a bank every few cycles and a held write is often a
last-row write. The full-load workload exercises the same collisions at B = 8.

Token queue full with a token owed by W4 (bank pipeline, FAULT = 3)
-------------------------------------------------------------------

With W3 stalling only when the token queue is full, a last-row write can issue from W3 while the
last-row write in W4 still owes the queue a token, and the queue overflows when both leave
(14 cycles). A lost token leaves a column that never completes, and the carrier stops at its
interlock. W3 must count the token owed by the write in W4.

Stimulus: four B = 1 carriers on one slice at full rate with both LDPC ports ready, so that tokens
are queued at the rate of writes while reads hold them back. Every word must come out.

Token queued when the write enters W4 (bank pipeline, FAULT = 4)
----------------------------------------------------------------

Queued in the cycle in which the last-row write enters W4, the token's mask misses the write
itself. The write then goes to a holding register because its bank is read, the token is released
with its empty mask, and the column is complete while its last word is still held (9 cycles). The
token must be queued in the cycle in which the write leaves W4, or it must wait for that write in
some other way. The RTL queues the token even earlier, as the write issues from W3b, but with a
pending flag for the write. The flag clears only when the write leaves W4, and if the write goes
into a holding register, that register's bit takes the flag's place in the mask. The token is
therefore released no earlier than the model's token. The stimulus is the one for FAULT = 2.

.. list-table:: Counterexamples and the bench runs that cover them
   :header-rows: 1

   * - counterexample
     - bench run
   * - skip on an empty reply to an early pop, push after the completion event
     - small_b
   * - frame cut with an empty head register
     - unequal (a frame cut at B = 8) and small_b (a frame cut at B = 1)
   * - pop reply or token from before a restart
     - enable_phase, with the restarts on a B = 1 carrier
   * - free on the strobe
     - backpressure, with a B = 1 carrier
   * - token without its mask, token queued on entry to W4, token queue overflow
     - small_b, workload

The bench cannot see a held write or a token, so the slice RTL asserts what it can locally: the
token queue never overflows and holds at most one token waiting for its own write, a held or
stalled write keeps its line and data, and a branch-0 write issues only with slack. Two rules are
not asserted directly: that a column-complete event never leaves while a write of that column is
in W4 or a holding register, and that a branch-0 write never reaches a slot whose column has a
read that has not yet accessed the SRAM. The bench's data check covers them only through their
effect on egress data.


Free timing
===========

With the free counted from the R2 cycle or from the R1 cycle the model still passes. A write let
through by the free reaches W4 in the R2 cycle at the earliest, where the read of the same bank
has priority. The specified rule (from the capture cycle) therefore has two cycles of margin, and
only a free at the strobe port fails. With both carriers at B = 2 (runs ``pipeline_b2`` and
``pipeline_b2_free0``) even the free at the strobe port passes. A column is freed by the read of
its last row, while the branch-0 write that reuses the slot goes to row 0, whose strobe came at
least one cycle earlier, and read priority covers the rest. The timing rule matters at B = 1
only, where the freeing read and the overwritten word are the same.


Rules of the design
===================

These are the rules that the clean models check, written so that the specification can state
them. Where the RTL meets a rule in a different way, the rule says how, and why the difference is
safe.

#. The claim decision for a word waits, while the head register is empty, until a pop request
   issued after the word's column completed has returned. This holds for a running frame (rule 2)
   as well as for a skip (rule 3).
#. An empty reply clears exactly the words that had completed when its pop was issued. The slice
   records the number of completed words at the issue of each pop.
#. A carrier has at most one pop outstanding. It issues one when its head register is empty, no
   pop is outstanding, and a completed word is not covered by an empty reply. When a frame starts
   and more completed words wait, this is at once. The RTL also pops, with the head register
   empty, on every column completion and after each of the carrier's own sof pushes. The extra
   pops only fetch a descriptor earlier or return an empty reply that covers words already
   completed, which rule 2 allows.
#. Pushes, pops and purges of a slice leave in order, and the top serves them in order. A sof
   push enters the request path no later than the cycle in which the sof word leaves W3, so it is
   ahead of every pop that follows the completion of a column holding that word. The RTL has no
   request queue. One request leaves per cycle on ``desc_req``, a pending purge first, then the
   push of the word issuing from W3b, then a pop. The push therefore leaves in the word's W4
   cycle, never waits, and a sof word waits in W3b while a purge is pending.
#. A skip waits until every word claimed before it has been read, so columns are freed in column
   order and the slack counter never counts a later column ahead of an earlier one. In the RTL a
   skip waits until the carrier has no claimed word queued and none in its SRAM access (R2).
#. Each claimed word waiting for its strobe keeps its own frame tags (sof, eof, MODCOD and frame
   size), so the claim pointer may pass a frame boundary while words of the previous frame still
   wait.
#. A restart of a carrier resets its slack counter and its read state in the same cycle, voids
   its queued completion tokens, marks an outstanding pop stale, discards that pop's reply and
   issues no pop until the reply has arrived, and queues its purge behind the carrier's earlier
   requests. In the RTL the earlier requests have already left when the purge is sent, except the
   push of a sof word that issues from W3b in the restart cycle, which leaves a cycle ahead of the
   purge.
#. A strobe that finds no claimed word of its carrier returns a drop beat. Only strobes issued
   before a restart can do so, because a restart clears the claimed count and the first claim of
   the new epoch comes many cycles after the last strobe in flight. If such a strobe did find a
   new claimed word, it would read it in order with the right data and tag, and the model allows
   that too.
#. The claimed count reported in ``rd_avail`` falls when a strobe enters R1.
#. A new write whose bank is read in its cycle goes into the bank's holding register if that is
   empty. A new write whose bank is not read but whose holding register is full goes into the
   register as the held write drains. Otherwise the write stays in W4 and W3 stalls.
#. A completion token is queued in the cycle in which the column's last-row write leaves W4, to
   its bank or to a holding register, with the mask of holding registers full at the end of that
   cycle. The RTL queues it as the write issues from W3b, with a pending flag for the write that
   is replaced by the write's holding register, if any, when the write leaves W4 (see FAULT = 4).
#. W3 stalls while the token queue, counting a token owed by a last-row write in W4, is full.
   Because the RTL queues the token at issue, its count includes that token already.
#. A read's column free counts at the interlock from the capture cycle after its SRAM access. A
   skip's free counts from the cycle after the skip. The interlock is checked no later than the
   cycle before W4. The RTL counts a skip's free one cycle later, two cycles after the skip,
   which only delays a write.
