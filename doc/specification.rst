==========================
Cheongju-TDI specification
==========================

Cheongju-TDI is the time-deinterleaver buffer of a 16-carrier DVB-S2X gateway demodulator. It
takes soft values (LLRs) from the demappers of 16 SCPC return carriers, undoes the convolutional
time interleaver of each carrier and streams every FECFRAME, column by column as its columns
complete, to two LDPC decoder ports. It runs at 1.0 GHz in ASAP7.

The block is built as four identical hardened slices (``tdi_slice``) around a top (``tdi_top``).
Slice s serves the global carriers 4s to 4s+3, so a carrier's local number within its slice is
``carrier[1:0]`` and its slice is ``carrier[3:2]``. Each slice stores its carriers in eight
single-port 256x64 SRAM banks. The top holds the ingress stations, four 256x34 descriptor
memories, the port arbiter, the readout crossbar, the egress queues, the APB register file and
the memory BIST controller in a vertical spine between the slices. That makes 36 SRAMs in all.

.. list-table:: Instances
   :header-rows: 1

   * - instance
     - position
     - carriers
   * - ``u_slice_0``
     - north-west
     - 0 to 3
   * - ``u_slice_1``
     - south-west
     - 4 to 7
   * - ``u_slice_2``
     - north-east
     - 8 to 11
   * - ``u_slice_3``
     - south-east
     - 12 to 15

Every slice takes one ingress beat of 8 values per cycle and can deliver one word of 16 values per
cycle. The block as a whole carries 32 values per cycle in and out (32 G values/s), which covers
16 carriers at 400 Mbaud in 32APSK. Ports, registers and formats are specified in
doc/interface.rst, and the chip-level view is in doc/integration.rst.


The interleaver
===============

The transmitter's convolutional interleaver has B branches (B = 2^L, L = 0 to 5) and a delay unit
of D columns (D = 1 to 16). A word is 16 soft values. The commutator puts word t of a carrier on
branch j = t mod B at column time c = t / B (integer division). Branch j delays its words by
bitrev_L(j) * D columns, where bitrev_L reverses the L-bit branch number. The deinterleaver
delays branch j by (B - 1 - bitrev_L(j)) * D columns, so every word leaves it (B - 1) * D columns
after it entered the transmitter, and in the transmitter's order.

The deinterleaver is built as one memory region per carrier with a column pointer per branch,
in the manner of the delay-table addressing of "Design and Implementation of a DAB Channel
Decoder" (Shieh et al., IEEE Transactions on Consumer Electronics, 1999), section 2.2. The same
section requires that the old value of a location is read before a new write overwrites it,
which is the main ordering rule of the banks. The soft values are stored with 4 bits each, as in
section 2.1 of that paper.

Worked example at B = 8, D = 8
------------------------------

With L = 3 the branch delays are:

.. list-table::
   :header-rows: 1

   * - branch j
     - bitrev_3(j)
     - transmitter delay (columns)
     - deinterleaver delay (columns)
   * - 0
     - 0
     - 0
     - 56
   * - 1
     - 4
     - 32
     - 24
   * - 2
     - 2
     - 16
     - 40
   * - 3
     - 6
     - 48
     - 8
   * - 4
     - 1
     - 8
     - 48
   * - 5
     - 5
     - 40
     - 16
   * - 6
     - 3
     - 24
     - 32
   * - 7
     - 7
     - 56
     - 0

Take transmitter word 100. It is on branch 4 at column time 12, and the transmitter holds it for
8 columns, so it is sent as word 164 (column time 20, still branch 4, because the delay is a
whole number of columns). The deinterleaver writes it at column time 20 into logical column
20 + 48 = 68, row 4. Every word of transmitter column 12 (words 96 to 103) lands in logical
column 68: word 96 on branch 0 arrives at column time 12 and is delayed 56 columns, and word 103
on branch 7 arrives at column time 68 with no delay. Column 68 is therefore complete at column
time 68, when branch 7 writes it, and its rows are words 96 to 103 in order. In general, logical
column n holds transmitter column n - (B - 1) * D.

The logical column is folded into a circular window of W = 59 columns (see below), so word 100
goes to window column 68 mod 59 = 9, region offset 9 * 8 + 4 = 76. With the region at word 0 of
the slice this is bank 4, line 9. Its read index, the position in the deinterleaved stream, is
68 * 8 + 4 = 548 = 100 + 448.


Data formats
============

A soft value enters as a 6-bit two's complement LLR. The compander maps it to a 4-bit code (sign
and a 3-bit magnitude index with non-uniform steps), and the expander maps a code back to a 6-bit
value. Both tables are given in doc/interface.rst. An ingress beat carries 8 values and a 16-bit
tag. Two beats of one carrier make a word of 16 codes (64 bits), which is one interleaver cell and
one SRAM word. An egress beat carries the 16 expanded values of one word and its tag.

A FECFRAME is a whole number of words: 4,050 for a normal frame (64,800 LLRs), 2,025 for a medium
frame (32,400) and 1,013 for a short frame (16,200). The last word of a short frame carries eight
zeros in its second half, which the demapper inserts and the LDPC decoder drops. Where those zeros
go in the interleaved stream is specified in doc/interface.rst.


Window, addressing and bank rotation
====================================

Each carrier is configured with L (B = 2^L), D, ``cbase`` (its first branch context) and
``abase`` (the first word of its region in the slice's 2,048 words). From these:

- the spare columns are S = max(1, 16 / B), except S = 17 when B = 1,
- the window has W = (B - 1) * D + 1 + S columns,
- the region takes W * B words, from ``abase``.

Word t, counted from the first branch-0 mark after alignment (t = 0), is branch j = t mod B at
column time c = t / B. It is written to window column X = (c + (B - 1 - bitrev_L(j)) * D) mod W,
row j, which is region offset q = X * B + j and slice word address a = ``abase`` + q. The address
maps to bank a mod 8 and SRAM line a / 8.

Branch j of a carrier uses the slice's branch context ``cbase`` + j, which holds the branch's
column pointer X. The pointer has 10 bits, because W * B <= 2,048 keeps W <= 1,024 for B >= 2
and W is 18 at B = 1. It advances by one (mod W) per write. On alignment and on every restart,
the carrier's contexts are marked fresh, and the first write of a fresh context uses the initial
value (B - 1 - bitrev_L(j)) * D.

The spare columns give the read side S column times, and at least 16 words, to drain a completed
column before the write side needs its slot (see the interlock below). A slice's carriers must
satisfy sum(W * B) <= 2,048 and sum(B) <= ``BRANCHES``, with disjoint regions and contexts. The
table gives the window for every B.

.. list-table:: Window size per B (W columns, W * B words)
   :header-rows: 1

   * - B
     - S
     - W at D = 1
     - words
     - W at D = 8
     - words
     - W at D = 16
     - words
     - largest D
   * - 1
     - 17
     - 18
     - 18
     - 18
     - 18
     - 18
     - 18
     - 16
   * - 2
     - 8
     - 10
     - 20
     - 17
     - 34
     - 25
     - 50
     - 16
   * - 4
     - 4
     - 8
     - 32
     - 29
     - 116
     - 53
     - 212
     - 16
   * - 8
     - 2
     - 10
     - 80
     - 59
     - 472
     - 115
     - 920
     - 16
   * - 16
     - 1
     - 17
     - 272
     - 122
     - 1,952
     - 242
     - over 2,048
     - 8
   * - 32
     - 1
     - 33
     - 1,056
     - 250
     - over 2,048
     - 498
     - over 2,048
     - 2

The full-load workload uses four carriers per slice at B = 8, D = 8: 4 x 472 = 1,888 words and
32 branch contexts. One carrier at B = 32, D = 2 fills the slice exactly (W = 64, 2,048 words).
``BRANCHES`` is 32, which a 32-branch carrier needs.

Bank rotation
-------------

The rotation is plain interleaving of the slice's word addresses over the banks, and it has two
properties that the design relies on.

*A column's B words sit in consecutive banks.* The words of window column X have the consecutive
addresses ``abase`` + X * B + j for j = 0 to B - 1, so they fall in consecutive banks (mod 8).
For B >= 8 each bank holds B / 8 of them. A column is read word by word in row order, so a read
burst of one carrier meets each bank once in every eight words.

*Consecutive writes of one carrier land in different banks.* Two addresses share a bank exactly
when they differ by a multiple of 8, whatever ``abase`` is, so only the region offsets matter.

- For B >= 2, q = X * B + j gives q mod B = j, whatever X is. Consecutive writes are on
  consecutive branches, j and j + 1 (mod B), so their offsets differ mod B. For B <= 8 that
  already rules out a difference that is a multiple of 8, because B divides 8. For B >= 8, 8
  divides B, so q mod 8 = j mod 8, and consecutive branches differ mod 8.
- For B = 1, every word is branch 0 and q = X, with X advancing by one per write. Consecutive
  writes differ by 1, except at the end of the window, where X goes from W - 1 back to 0 and the
  offsets differ by W - 1. That lands in the same bank when W - 1 is a multiple of 8. With the
  plain rule S = 16, W = 17 and W - 1 = 16, so every 17th write would follow its predecessor
  into the same bank. The design therefore uses S = 17 at B = 1 (W = 18, W - 1 = 17), the smallest spare
  of at least 16 words for which the wrap changes banks.

The second property is what lets a slice with a single active carrier run without any write
stall (see the bank arbitration below).

Slot reuse and the write interlock
----------------------------------

Window column X holds the logical columns X, X + W, X + 2W and so on. Logical column n is first
written by branch 0 (the longest deinterleaver delay) at column time n - (B - 1) * D and completed
by branch B - 1 (no delay), as the last word of column time n. Its slot is next taken by logical
column n + W, whose first write is the branch-0 write that opens column time n + 1 + S. The read
side therefore has S whole column times, S * B words of the carrier and never fewer than 16, to
read or skip a completed column.

Every carrier has a slack counter that starts at 1 + S. A branch-0 write needs slack > 0 and
decrements it, and every freed column increments it. A branch-0 write that finds the slack at 0
stalls W3, and with it the write pipeline of the whole slice. At B = 8, D = 8 (S = 2) the
branch-0 writes at column times 0, 1 and 2 go to fresh slots, and the one at column time c >= 3
waits until logical column c - 3 has been freed. The interlock only acts when the read side has
fallen S columns behind. It never acts while the LDPC ports keep up.


Slice pipeline
==============

.. list-table:: Write pipeline
   :header-rows: 1

   * - stage
     - work
   * - W1
     - input register, then the compander (the 8 values of the beat to 4-bit codes) in front of
       an 8-entry skid FIFO behind a registered ``in_ready``
   * - W2
     - write packer: one half-word register per local carrier joins the carrier's two beats, so
       the beats of the four carriers may interleave freely. Whole words go into the 16-word word
       FIFO.
   * - W3a
     - the word in the word FIFO's output register: read of the context's column pointer, and
       the initial pointer (B - 1 - bitrev_L(j)) * D of a fresh context
   * - W3b
     - pointer select and advance, region base added, bank and line formed, write interlock and
       token-queue check, issue to the bank
   * - W4
     - bank collar's write request register: SRAM write, or a wait in the bank's holding register

The values are companded in W1, so the skid FIFO, the packer, the word FIFO and the banks only ever
hold 4-bit codes. The packer also forms everything that depends only on the carrier's word count:
the branch j, the context index ``cbase`` + j, the factor B - 1 - bitrev_L(j), the first-row and
last-row flags and the frame start (t + (B - 1) * D * B) mod 2,048. These travel with the codes
through the word FIFO, 103 bits per entry. W3 therefore needs exactly two registered stages. W3a
holds one read of the context registers and one 5 x 5 bit multiply by D, and W3b the pointer
arithmetic, the address and the issue decision. A pointer written back by W3b is forwarded to W3a,
so one carrier's words may follow each other in consecutive cycles.

W3b does not wait for the collars' compare to know whether W4 can take a word. The W4 control
(``u_arbiter``) computes next cycle's stall a cycle ahead from the same terms the collars use
(the bank W3b issues to, the bank R1 reads and the holding registers' next state) and keeps it in
a register. W3 and W4 take one word per cycle, twice the full-load rate of one word per two
cycles, so a stall at the banks is absorbed by the word FIFO and made up afterwards.

.. list-table:: Read pipeline
   :header-rows: 1

   * - stage
     - work
   * - R1
     - strobe register (carrier, port), the carrier's next claimed word and its read address
   * - R2
     - registered read address in the bank collar, which the SRAM samples at the end of the
       cycle
   * - R3
     - SRAM read data
   * - R4
     - capture register after the SRAM
   * - R5
     - bank select, unpack, expand to 6-bit values, slice output register

Every strobe gives exactly one output beat. A strobe presented at the slice in cycle m gives
``out_valid`` in cycle m + 5. A strobe for a carrier that has restarted since it was issued gives
a drop beat, so the top can return the credit. A drop beat leaves ``out_data`` unchanged and
carries only the global carrier in ``out_tag`` (the other tag bits are 0).


Bank arbitration and holding registers
======================================

Each bank has a collar with a registered read request, a registered write request, one write
holding register, a BIST 2:1 mux on every SRAM input and one capture register on the SRAM output.
The SRAM chip enable is asserted only for an access. In every cycle the bank goes to:

#. the read, if the bank is read in this cycle,
#. otherwise the held write, if the holding register is full,
#. otherwise the new write.

A new write that loses the bank goes into the holding register if the register is empty or
drains in the same cycle. A register can drain and take the new write in one cycle. When the
register stays full (its bank is read again), the new write stays in its request register and
W3 stalls. A read therefore always takes the old value of a location, and a held write reaches
its bank in the first cycle in which the bank is not read.

Three facts bound the stalls.

#. *At most one holding register of a slice is full at any cycle boundary.* A slice reads one
   bank per cycle at most. A holding register ends a cycle full only if its bank was read in
   that cycle (a write was put aside, or the register could not drain), or if it drained and took
   the new write at once. Suppose register r is full at the start of a cycle. If r's bank is
   read, r stays full, and the new write either goes straight to its own idle bank or stalls. If
   r's bank is not read, r drains, and the new write either refills r or is put aside for the
   bank being read. A cycle that starts with no full register can fill one at most. In no case
   are two registers full at the end.
#. *W3 stalls only when its word's bank is read in that cycle and that bank's holding register
   is full.* Every stall cycle is a read cycle.
#. *A write stalls for at most three cycles in a row.* One carrier's reads and skips follow
   consecutive addresses, so the carrier comes back to a bank only eight words later, and a
   slice reads or skips at most one word of a carrier per cycle. A run of reads on one bank in
   successive cycles therefore holds at most one read per carrier, four in all. The first read
   of the run puts a write that meets it into the holding register, and a later write to that
   bank stalls for the rest of the run, three cycles at most. If the register is already full
   when the run begins, it was filled by a read of that bank a few cycles earlier, whose carrier
   cannot read the bank again within the run, so the run has three reads at most.

With a single active carrier in a slice, a bank is never read in two successive cycles and the
carrier's successive writes change banks, so its writes never stall.

SRAM input path
---------------

The requirement is that the collision decision, the read or write select and the BIST mux settle
in one cycle from registered bank requests. The collar registers the read request, the write
request and the holding register's valid bit, so the decision is a gate or two. It is budgeted as a
3-bit bank compare to keep a margin for the RTL. The figures below are the slow-corner Liberty
delays (RVT, 0.63 V, 100 C) with the 5% late derate on cells, before placement and without wires.
They are planned figures. The placed slice's timing is given under Floorplan.

.. list-table:: SRAM input path budget (planned)
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - SRAM setup, 50 ps with the 10% derate of its typical-only view
     - -55
   * - available to the path
     - 915
   * - clock to output of the request register (DFFHQNx1)
     - 73
   * - collision compare (three XNOR2, NAND3)
     - 62
   * - select decision (NOR2)
     - 34
   * - select fan-out to 64 data bits (two BUFx6f levels)
     - 72
   * - read or write select (AO22x1)
     - 41
   * - BIST mux into the SRAM pin (AO22x1, 5 fF)
     - 67
   * - path before wires
     - 348
   * - left for wires and clock skew
     - 567

The SRAM's clock pin is balanced with the collar's registers by the clock tree, so the skew term
is the tree's, not an insertion delay. The BIST select is registered in each collar and the mux
is the last gate before the pin, so BIST adds exactly one 2:1 mux to each SRAM input.


Column completion
=================

A column may be reported complete only when all its words have reached their bank, because a
read must never find a value that is still in a holding register. When the branch B - 1 write of
a column issues from W3b, the slice queues a completion token {carrier, mask, pending}. The mask
records the holding registers that are full at the end of that cycle, and the pending flag stands
for the token's own word, which is then in W4. When W4 passes the word on, the flag clears, and if
the word went into a holding register, that register's bit is set in the mask instead. When a
holding register drains, its bit is cleared in every queued token. The head token is released
once its mask is zero and its flag is clear, and the column-complete event reaches the claim
engine in the next cycle. A token whose carrier restarts is marked dead and leaves without an
event.

The token queue has four entries, and a last-row word waits in W3b while the queue is full.
Because a token is queued at issue, the count already includes the token owed by a last-row word
in W4. A token waits for its word to leave W4 (three stall cycles at most, by fact 3) and for one
holding register to drain (fact 1), which happens in the first cycle after the run of reads on
its bank. At full load words arrive at one per two cycles, so even at B = 1, where every word is
a last row, four tokens cover eight cycles of waiting. A full queue only stalls W3, so a longer
wait would cost throughput, never order. A held write that drains and takes a new write in the
same cycle clears the old bit first, and the new write is covered by its own column's token.


Read side and claims
====================

Each carrier has a read index r (11 bits), the position of the next word in the deinterleaved
stream (0 is window column 0, row 0 after alignment), a read address and a count of completed
words not yet decided (``avail``). Every column-complete event adds B words. Read index r is
window column (r / B) mod W, row r mod B, which is region offset r mod (W * B), so the read address
simply walks the region as a ring of W * B words. Each word in turn is either claimed by a frame,
and later read, or skipped without being read, and a skip advances the address like a read.

A sof that marks transmitter word t0 starts a frame whose first word has read index
s = (t0 + (B - 1) * D * B) mod 2,048. Its descriptor (start s, length, MODCOD, carrier) waits in
the top's ring of that carrier. The slice keeps the carrier's head descriptor in a register. The
word at r is *known* when the head register holds a descriptor, or when an empty reply has come
back to a pop that was issued after the word's column completed. Once ``avail`` > 0 the word is
decided as follows:

#. The head descriptor is valid and its start equals r. The word starts that frame and carries
   the egress sof. A frame still running is cut there and ends without eof. The head register
   empties, and the next descriptor is popped into it.
#. Otherwise, if a frame is running, the word is claimed once it is known.
#. Otherwise the word is skipped once it is known and the carrier has no claimed word left, that
   is none waiting for a strobe and none in its SRAM access (R2).

Without a head descriptor a word therefore waits for the reply to a pop issued after its
completion, whether a frame is running or not, so a frame whose descriptor is still on its way
always cuts the running frame at its first word. The wait before a skip keeps the columns freed
in order, so a column whose last row is skipped is never freed ahead of a read of its other rows.
A frame runs for ``length`` words, and its last word carries eof.

A carrier has at most one pop outstanding. While its head register is empty it issues one on
each column completion, after each of its own sof pushes, and whenever completed words are not
yet covered by an empty reply. The pop after a push usually brings the next frame's descriptor
into the head register long before its first column completes. At each pop the slice records
how many completed words it covers, and an empty reply covers exactly those. An empty reply
counts in the cycle it arrives, and a descriptor goes to the head register first.

Claimed words wait for strobes in an 8-entry queue per carrier, and claims stop while it is full.
Each entry keeps its own sof, eof, MODCOD, frame size and last-row flag, so r may pass a frame
boundary while words of the previous frame still wait. ``rd_avail`` reports the queue's count,
saturating at 7, and a strobe takes the head entry in R1.

A column is freed when its last word (row B - 1) has been read or skipped. A read frees it from
the cycle after its SRAM access. The free leaves R2 and reaches the interlock register at the end
of that cycle, so W3b sees it in R3, and a branch-0 write into the freed slot always follows the
read. A skipped last row frees its column two cycles after the skip decision.

Ordering of the sof and the completion
--------------------------------------

A word's sof descriptor must be visible to the claim decision before the completion of the column
holding that word is processed, including while the descriptor memory is busy with other
requests. Three properties give this:

- the push leaves on ``desc_req`` in the cycle after its word issues from W3b, which is the
  word's W4 cycle. The column's token cannot be released before the word leaves W4, and the
  completion event reaches the claim engine a cycle after the release, so every pop that follows
  the completion leaves after the push. The push itself never waits, because a push goes ahead
  of every pop and a sof word waits in W3b while a purge is pending,
- the top serves the requests of one slice strictly in arrival order, so a later pop returns the
  pushed descriptor,
- a word without a head descriptor is only decided on a pop issued after its completion.

The case that needs this is B = 1, where the sof word completes its own column (D plays no part
and the frame's first word is read index t0). Without the rule, a frame's first word could be
skipped as unclaimed while its descriptor was still queued behind another carrier's requests.
The message model in doc/model_checking.rst checks this case.

The push also follows the sof word's write interlock, which bounds how far the frame's start can
lie ahead of the read index: s - r <= W * B - 1 <= 2,047. Comparing the 11-bit start with the
11-bit read index is therefore exact.


Frames and descriptors
======================

.. list-table:: Descriptor (34 bits)
   :header-rows: 1

   * - bits
     - field
   * - [33:30]
     - carrier (global)
   * - [29:23]
     - MODCOD
   * - [22:11]
     - length in words: 4,050 (normal), 2,025 (medium) or 1,013 (short)
   * - [10:0]
     - start, the read index of the frame's first word

The slice pushes a descriptor when a word with sof issues from W3b. The frame size of the ingress
tag gives the length (the reserved size 3 counts as normal), and the egress tag's frame size is
derived back from the length. Each descriptor memory in the top holds four 64-entry rings, one per
local carrier (entries 64c to 64c + 63), each with its own write and read pointers and a full flag.
One ring per carrier means that a slow carrier's frame at the head can never hold back another
carrier's columns.

A slice sends one request per cycle at most. A pending purge goes first, then the push of the
word issuing from W3b, then the carriers' pops in turn, so at most four pops (one per carrier)
are outstanding. The top serves a slice's requests strictly in arrival order and returns the pop
replies in the same order. A pop returns the head entry, or an empty reply, three cycles after
the request. The slice matches replies to pops by order alone, so it would work with any reply
latency. A push into a full ring is dropped and counted in that carrier's SOF_DROPS register. A
purge empties the ring and clears the carrier's SOF_DROPS.

Normally at most three descriptors wait in a ring: a descriptor waits (B - 1) * D * B <= 2,048
words for its frame's first word, and frames are at least 1,013 words long. A ring only fills
when sofs come much closer together than a frame.


Top
===

Ingress stations
----------------

The ingress ports sit on the west edge. ``in*_valid``, ``in*_data`` and ``in*_tag`` pass through
plain registers in the spine, once for the west slices (0 and 1) and twice for the east slices (2
and 3), and ``in*_ready`` comes back through the same number of registers. A beat is taken at the
pin when ``in*_valid`` and ``in*_ready`` are both high at a rising edge. The beats in flight land
in the slice's skid FIFO, which is why the stations need no storage of their own. The pin's
``in*_ready`` is the first ready register ANDed with the core reset synchronizer's output and the
MBIST running flag, so it is low from the assertion of ``rst_n`` and during BIST. Each data
register is clocked only when a beat moves into it.

Port arbiter and credits
------------------------

``PORT_MAP`` assigns each carrier to one LDPC port (at reset, carriers 0 to 7 on port 0 and 8 to
15 on port 1). In every cycle the arbiter picks for each port, in round robin over the 16
carriers, a carrier mapped to that port that has a claimed word whose strobe is not yet in flight
and a credit on that port. The two ports never strobe one slice in the same cycle, and the first
choice alternates between the ports.

A slice reports ``rd_avail`` per carrier (claimed words ready, saturating at 7). The report seen
in cycle n accounts for every strobe presented at the slice up to cycle n - 2, so the top keeps a
2-deep record of the strobes it issued per slice and subtracts the ones for that carrier.

Each port has nine credits, one per entry of its egress queue. A strobe takes a credit, and a
beat leaving at the LDPC port, or a drop beat from a slice, returns it.

Crossbar and egress queues
--------------------------

The slice output register feeds a crossbar register per port, which takes the beat of the slice
whose ``out_port`` names that port (drop beats are only counted as returned credits). The crossbar
register feeds the port's 9-entry egress queue, whose head register drives ``ldpc*_valid``,
``ldpc*_data`` and ``ldpc*_tag``. Every expanded value maps back to exactly one code, so the
crossbar register holds the slice's values companded back to 4-bit codes, the eight entries behind
the head keep the codes, and the head expands them again. This keeps the queues inside the top's
flop budget. Each slice's values are companded ahead of the crossbar's AND-OR mux, so that the
select, which the slices' ``out_valid``, ``out_drop`` and ``out_port`` form late in the cycle,
passes only the mux on its way to the register. The head takes its next entry from the crossbar register when the queue behind it is
empty and from the queue otherwise. That choice depends only on the stored count, so
``ldpc*_ready`` reaches the clock gates and the queue's control registers but not the 79-bit
select.

Readout latency
---------------

Every slice has the same latency to the crossbar, so a port that switches between slices leaves
no bubble and causes no collision. Cycle 0 is the top's strobe register for the first word of a
column.

.. list-table:: Readout latency
   :header-rows: 1

   * - cycle
     - station
   * - 0
     - strobe register (top)
   * - 1
     - strobe register (slice)
   * - 2
     - registered read address
   * - 3
     - SRAM access
   * - 4
     - capture register
   * - 5
     - slice output register
   * - 6
     - crossbar register
   * - 7
     - egress queue head at the LDPC port

The requirement allows 12 cycles, so five stations are spare. An assertion in the top checks the
seven cycles for every strobe that finds its port otherwise idle. Both ports together deliver two
words per cycle, which equals the full-load ingress, so the arbiter must keep both ports busy
whenever words are waiting.

End to end, from the ingress beat that completes a column to the first egress beat of that
column, the path also takes the ingress stations, the write pipeline, the completion token, a pop
and its reply, the claim and the ``rd_avail`` report. The testbench's latency run allows at most
23 cycles for a west slice and 24 for an east slice, and measured 23 cycles (signoff run --only
design,bench, 2026-12-21).

Register file and APB bridge
----------------------------

The APB4 bridge runs on ``pclk`` and the register file on ``clk``. An access toggles a request
line, which reaches ``clk`` through a two-flop synchronizer. The core side takes the held address
and write data, performs the access and toggles an acknowledge line back through a two-flop
synchronizer. Address, write data and read data are held stable while in flight. Slice registers
are reached over a configuration bus that carries one access at a time, and a slice answers six
cycles after the request. What the bridge does after a reset is described under Resets. The
register map and the error rules are in doc/interface.rst.


Buffer depths
=============

Ingress skid FIFO, 8 entries
----------------------------

In an east slice, seven clock edges lie between the cycle in which the slice decides ``in_ready``
and the last FIFO write that the decision governs: the slice's ready register, the two ready
stations in the top, the pin handshake into the first data station, the second data station, the
slice's input register and the FIFO write. Up to seven beats can arrive after ``in_ready`` is
decided low, so ``in_ready`` stays high only while at most DEPTH - 7 entries are occupied. At full
rate one entry stands in the FIFO between its write and the packer's read, which gives DEPTH = 8.
A west slice has two edges fewer and keeps them as margin.

Word FIFO, 16 words
-------------------

At full load, with the steady carriers and ready LDPC ports under which ``in*_ready`` stays high
(see the ingress ports in the interface), the interlock does not act and the token queue does
not fill, so the word FIFO only has to cover the bank stalls. The packer delivers one word every two cycles and W3 takes one in
every cycle in which it does not stall, so the FIFO grows only while W3 stalls, by half a word
per stall cycle, and shrinks by half a word in every other cycle in which it holds words. By
fact 3 one stall lasts three cycles at most. Sixteen words absorb 32 stall cycles beyond those
that the cycles between them drain, where eight words would absorb only 16.

This depth rests on an argument, not a proof. Fact 3 bounds one stall, but nothing here bounds
how closely stalls can follow one another, which depends on how the top's arbitration spreads
the reads of the slice's carriers over the banks. With the reset ``PORT_MAP`` each port serves
two slices at the same load and shares itself between them in round robin, so a slice's reads run
ahead of the average only while the other slice has nothing waiting. The peak occupancy
measured in RTL simulation at full load was one word. The workload run also checks that
``in_ready`` never falls under that load.

Token queue, 4 entries
----------------------

See the column completion above.

Egress queue, 9 entries
-----------------------

The arbiter takes a credit when it issues a strobe, in the cycle before the top's strobe
register (cycle -1). The beat is at the head of the queue in cycle 7, leaves at the end of that
cycle when the port is ready, and its credit can be used by the arbiter in cycle 8. A credit comes
round every 9 cycles, so nine credits keep a port busy in every cycle, for every B, because the
arbiter releases one word per credit rather than whole columns. Long LDPC back-pressure only
stops the strobes.

Descriptor ring, 64 entries per carrier
---------------------------------------

See frames and descriptors above. A full ring costs a frame (the sof is dropped and counted), never
a word of another frame.


Restart, alignment and errors
=============================

A carrier restarts when an accepted CARRIER_CFG write enables or disables it, and when a
misplaced branch-0 mark arrives. In one cycle the restart resets the carrier's commutator, column
time, contexts (to fresh), slack, read index, ``avail``, frame state, claimed-word queue and head
descriptor. It voids the carrier's words in the word FIFO and in W3a, marks its queued completion
tokens dead, and queues a purge request that empties its ring in the top and clears its SOF_DROPS
register. A pop still outstanding is marked stale, its reply is discarded, and the carrier issues
no new pop until that reply has come.

A word of the carrier in W3b may still issue in the restart cycle. This is harmless, because its
write is dead data that the new epoch overwrites before any read, its token is marked dead, its push
reaches the ring ahead of the purge, which removes it, and the restart wins over its slack and
context updates. Strobes already issued for the carrier return drop beats, and its reads in flight
become drop beats and free nothing. A frame interrupted by a restart ends without eof, and the
carrier's next frame begins with sof.

Alignment
---------

The demapper sets the branch-0 mark (tag bit 14) on the first beat of every word that the
transmitter's commutator put on branch 0. A newly enabled carrier drops its beats, counting them
in its DROPS field, until the first mark. That beat becomes the first half of word 0, which fixes
both the branch phase and the half-word phase.

A mark on any beat that is not the first half of a branch-0 word is misplaced. It is counted in
MARKS and restarts the carrier exactly as an enable does, with the marked beat taken as the first
half of word 0. Realigning alone is not enough. If a beat is lost, the next mark arrives on what
the carrier takes for a second half, and the branch whose word was lost has missed a write. A
carrier that only moved its commutator would leave that branch's column pointer a column behind
for good.

Other errors
------------

A beat whose carrier is disabled, or belongs to another slice, is accepted, dropped and counted in
the slice's SLICE_DROPS register. A sof whose ring is full is dropped and counted. The frame
produces no egress beats, and its words are skipped as unclaimed unless the carrier's previous
frame is still running and claims them. Counters saturate.


Clocks and clock gating
=======================

``clk`` is the 1.0 GHz core clock. The chip's clock generator divides the ADC sample clock by four
and delivers the divided clock itself, so every core-domain port is timed against ``clk``. ``pclk``
is the 100 MHz APB clock, asynchronous to ``clk``, and is used only in the top. Scan shift runs
both clocks at 10 ns.

Each slice has a root clock gate (``u_root_gate``) at its clock entry. It is enabled by any
activity: an input beat, a strobe, a configuration access, a descriptor reply, the BIST bus, a
reset, or any word, token, strobe or claim in flight. Unit gates below it serve the write side,
the read side and the BIST part of the collars. A gate opens at once for an input or for an event
from another side, and stays open while its own side was busy in the previous cycle. The busy
terms are registered under the root gate, so no enable waits for a deep OR of flops below the
gate, at the cost of one extra clock edge after a side goes idle. The read side's gate also opens
for a claim engine's pop request and for a sof push, because the claim engines take the pop
grant and the push on the read side's clock. Without these terms a grant could arrive while the
gate was closed, the carrier then had two pops outstanding, and the second reply overwrote the
first frame's descriptor. The top has 49 gates, each on
a small group of registers: one for each ingress data register (opened by a moving beat) and each
descriptor ring, three for each descriptor collar, one for each crossbar register, egress queue
entry and queue head, three in the register file, and one each for the SOF_DROPS counters, the
arbiter, the APB capture register and the MBIST controller. Every gate is the kit's
ICGx1_ASAP7_75t_R behind ``tdi_clock_gate``, with its test enable tied to ``scan_mode``, so shift
forces every gate on.

Idle power
----------

The requirement is that idle operation (carriers enabled but silent, APB quiet) costs at most 15%
of the full-load standard-cell power. Once the last word of a slice has been decided and read,
``status_busy`` falls and the root gate stops the slice's whole clock tree. The partial columns
stay in the SRAMs and need no clock. In the top, the clock trunk from the ``clk`` pin to the
gates and about 95 flops stay clocked on ``clk``: the reset tree (11), the valid and ready
registers of the ingress stations (12), the reply pipelines and access registers of the
descriptor memories (36), the valid, pointer and count registers of the egress queues (24) and
the core side of the APB bridge (12). The ``pclk`` side, about 103 flops with its part of the
reset tree, runs at 100 MHz, which costs about as much as ten flops on ``clk``. Idle power is
then the leakage of all cells (0.45 nW for an INVx1 and 0.96 nW for a DFFHQNx1 at the slow
corner, so roughly 0.1 mW for 128,000 cells) plus the trunk and these flops. At full load the
clock pins of the roughly 31,000 flops alone take about 5.5 mW (0.45 fF each at 0.63 V and
1 GHz) before the tree, the logic and the data. Idle power is therefore planned at a few percent
of full load. The figure is planned, and the power run on the workload's activity measures it.


Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted asynchronously at the pins.
Every flip-flop has a synchronous active-low reset, except the flops of the reset and CDC
synchronizers, because the kit's scan flops have no asynchronous reset.

- ``rst_n`` passes an asynchronous-assert, synchronous-release synchronizer in ``clk``. Its
  output drives each slice's ``rst_n`` pin and one register for the top's own logic. Each slice
  registers its ``rst_n`` once on its root clock and resets everything else from that register,
  so the slices and the top leave reset on the same edge. The port handshakes are gated by the
  synchronizer output itself, so ``in*_ready`` and ``ldpc*_valid`` fall as soon as ``rst_n`` is
  asserted.
- The slice's register stage keeps the reset off every other register's port path. Without it,
  all 6,889 registers of the routed slice (``slice-final-1``) were port registers, and sign-off's
  window of 50 ps around the mean clock arrival held the whole tree (65.5 ps measured). The
  slice's root clock gate stays open while its ``rst_n`` pin or the register is low, so an idle
  slice still samples an asserted reset. A slice driven on its own leaves reset one edge after
  its pin is released.
- ``presetn`` passes a synchronizer in ``pclk``.
- The cross-domain copies (``rst_n`` into ``pclk``, ``presetn`` into ``clk``) pass the same kind
  of synchronizer and then two plain flops, so that their assertion is synchronous as well.
  Without the plain flops an asynchronous assertion could reach synchronously reset flops of the
  other domain in mid-cycle and create a false APB request.
- In ``scan_mode`` every synchronizer output is replaced by its raw reset pin.

A core reset keeps the ingress ports not ready and the LDPC ports not valid, and every APB access
during it ends with ``pslverr`` and no effect. An access that the core had answered before the
reset may instead end normally with its read data. The carriers come out of a core reset disabled,
with ``PORT_MAP`` at its reset value.

The APB bridge is cleared on both sides after either reset. Each side raises a clear request
after its own reset, the other side forces its toggles to zero and acknowledges one cycle later,
and neither side starts or accepts an access until that exchange is over. An access that a clear
cuts off ends with ``pslverr``. The core keeps its held read data through its own reset, and
keeps its acknowledge toggle until the ``pclk`` side's clear request or its acknowledge arrives.
Both come after that side has dropped its access, so a toggle that fell at the reset is never
taken for an answer, and a completion never takes read data that the reset changed. No APB
access is therefore replayed or lost, whatever the length of the reset and even with ``pclk``
stopped.

The ``pclk`` side learns of a core reset through the synchronizer and the two plain flops, so it
still sees the core in reset for the first 2 to 4 ``pclk`` cycles after ``rst_n`` is released,
and an access in those cycles ends with ``pslverr``. The same holds when ``pclk`` starts again
after a core reset during which it was stopped. An access that arrives while the link re-forms,
with the core out of reset, waits with ``pready`` low and then completes. An APB reset alone
clears the core side of the bridge as well, but leaves the registers and the traffic untouched.


Memory BIST
===========

One March C- runs on all 36 SRAMs at once, started by writing 1 to CONTROL bit 0:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). Every SRAM takes one operation per
cycle, 10 x 256 = 2,560 operations in all. The controller's command register drives the four
descriptor collars, and one station register after it, shared by all four slices, drives the
slices' BIST ports, so every slice sees the bus with the same latency. The mode bit of that station
has a copy for each slice (``tdi_top_mode_station``, kept as its own module so that synthesis does
not merge the equal registers), and each copy drives only its slice's ``bist_mode``. The slice
takes ``bist_mode`` into its root and write clock-gate enables, the shortest budget of all its
inputs, and with one register driving all four slices that path missed setup by 18.4 ps at SS
(``top-final-8``). In each collar a 2:1 mux
with a registered select is the last gate before every SRAM input, a written word is all zeros or
all ones, and the read data is compared after the functional capture register. The fail flags
are sticky per macro and cleared at the start.

Inside a slice the command passes the slice's BIST command register and then the collars' own
registers. A command at the slice's ports in cycle n reaches the SRAM pins in cycle n + 2, and a
mismatch of that read sets the bank's ``bist_fail`` at the edge that ends cycle n + 4.
``bist_clear`` presented in cycle n clears the flags at the end of cycle n + 1, so they read 0
two cycles after it is presented.

A start is accepted only while every carrier is disabled, MBIST is not running and the traffic is
idle: no slice busy, no strobe outstanding (every credit home) and no pop reply in flight.
Otherwise it ends with ``pslverr`` and has no effect. During BIST the ingress ports are not ready,
and slice register accesses are refused. The memories hold the March pattern afterwards, so
carriers are enabled again from scratch.

The controller spends 4 setup cycles (BIST mode up, fail flags cleared), 2,560 operation cycles
and 16 drain cycles for the compare pipelines, so MBIST_CYCLES reads 2,580 against the limit of
30,000. The testbench's mbist run measured exactly that (signoff run --only design,bench,
2026-12-21).


Size and scan
=============

Scan chains stay inside their partition: eight per slice (``scan_in[8s+7:8s]``,
``scan_out[8s+7:8s]``) and four in the top (``scan_in[35:32]``, ``scan_out[35:32]``), none
longer than 1,000 flops, and the top's at most 950. The flow swaps the flops for scan flops after
floorplan and stitches the chains by location after global placement, and the RTL ties the
``scan_out`` bits low. The flops of the four reset synchronizers have an asynchronous reset and no
scan twin, so they stay off the chains. The top's ``pclk`` flops lead one chain (``scan_in[35]``)
and reach its ``clk`` flops through a lockup latch. ``scan_en`` is left free in the flow so that
shift paths get hold repair, and the sign-off modes hold it by case analysis.

The counts below come from synthesis of the final RTL (Yosys, the kit's RVT cells at SS, SRAMs as
black boxes, each bank collar kept as its own module).

.. list-table:: Synthesized size
   :header-rows: 1

   * - block
     - cells
     - flops
     - area (um2)
   * - ``tdi_slice``, ``BRANCHES`` = 32
     - 28,332 (with 8 SRAMs and 4 clock gates)
     - 6,889
     - 9,814, of which about 4,310 is standard cells
   * - ``tdi_slice``, ``BRANCHES`` = 64
     - 29,405
     - 7,204
     - 9,998
   * - ``tdi_top``, without the slices
     - 14,836 (with 49 clock gates)
     - 3,187
     - about 1,978 of standard cells

The SRAMs count here at their Liberty area (688 um2 for a 256x64). The first synthesis came out
above the estimate of 24,000 cells per slice already at ``BRANCHES`` = 32, so ``BRANCHES`` stays
at 32, the smallest value that serves a 32-branch carrier.

.. list-table:: Flops of a slice by unit (``BRANCHES`` = 32)
   :header-rows: 1

   * - unit
     - flops
   * - bank collars (8, request, holding, read, capture and BIST registers)
     - 1,904
   * - word FIFO (16 x 103 bits, carrier, pointers)
     - 1,733
   * - claim engines (4)
     - 868
   * - branch address generator (W3a and W3b registers, 32 contexts of 10 bits, slack)
     - 735
   * - carrier configuration and counters
     - 579
   * - input register and skid FIFO
     - 469
   * - write packer
     - 228
   * - reader (R1 to R4)
     - 115
   * - egress output register
     - 114
   * - token queue, W4 control, descriptor requests, BIST command register, clock control
     - 144
   * - total, and per chain (8 chains)
     - 6,889, about 861

At ``BRANCHES`` = 64 the contexts add about 315 flops, about 901 per chain.

.. list-table:: Flops of the top by unit
   :header-rows: 1

   * - unit
     - flops
   * - crossbar registers and egress queues (codes behind the head)
     - 1,668
   * - ingress stations (one stage west, two east)
     - 390
   * - descriptor collars (registered inputs, BIST, capture)
     - 388
   * - descriptor rings and reply pipelines
     - 232
   * - APB bridge (about 96 of them on ``pclk``)
     - 144
   * - SOF_DROPS counters (16 x 8)
     - 128
   * - port arbiter
     - 99
   * - MBIST controller and command station (one mode copy per slice)
     - 68
   * - register file
     - 56
   * - reset synchronizers and reset tree (8 of them asynchronous)
     - 18
   * - total
     - 3,191

Without the 8 asynchronous flops, 3,183 flops go on the top's four chains, about 796 each. The
top's limit of 3,600 flops leaves 409 of margin. The egress queues are the largest item, which is
why they hold codes.


Floorplan
=========

Slice outline
-------------

A slice is a rectangle, 1.6 times as tall as it is wide, with every pin on the edge that faces the
spine. ``u_slice_0`` is the reference layout, with the spine to its east. The east slices are the
same block placed mirrored. The eight banks (fakeram_256x64, 16.72 x 42 um, 5,618 um2 together)
stand in two columns of four on the side away from the spine. The outer column is mirrored (MY)
and the inner one is not (R0), so that both pin edges face a shared bank channel of 15.12 um. The
channel holds the collars: their flops, the select logic and room for five hold buffers on each
of the 74 inputs of every SRAM.

The core height starts from a bank column plus a 2 um halo at each end, in whole 0.27 um rows,
which gives 4 x 42 + 4 = 172 um, or 638 rows. Utilization counts cells, taps and macros over the
core. The first estimate was about 3,900 um2 of standard cells, which would reach 52% in that
height. The flow's synthesis gave about 4,900 um2, so the banks stay in two columns of four and
the outline grows to the area instead. It is sized for 5,300 um2 of cells, which allows for the
scan swap (6,700 flops at 0.073 um2 each, about 490 um2) and for placement's buffers and taps.
The placement below came to about 5,240 um2. The core must then hold (5,300 + 5,618) / 0.52 =
20,997 um2. Growing a row at a time at 1.6:1 with a 1.08 um core margin, the outline reaches that
area at 682 rows. The floorplan script prints this arithmetic.

.. list-table:: Slice outline
   :header-rows: 1

   * - item
     - value
   * - banks
     - 8 x 16.72 x 42 um, two columns of four
   * - core
     - 114.264 x 184.140 um (2,116 sites by 682 rows), 21,041 um2
   * - die
     - 116.424 x 186.300 um (the first estimate was 107 x 171 um)
   * - standard cells sized for
     - 5,300 um2 at 52%

The clock pin sits at the middle of the east edge, and the root clock gate is fixed 2.25 um from
it. The slice routes on M1 to M6, its signal pins are on M4 and its power pins on M6.

Placed slice
------------

The figures below were measured by ``make slice-place`` on the final RTL (run ``slice-place-2``
in runs/slice_place.rst), with each bank collar kept as its own module so that its BIST registers
stay per bank. Synthesis gave 10,646 um2 including the SRAMs and 6,889 flops.

.. list-table:: Placed slice (slice-place-2, measured)
   :header-rows: 1

   * - item
     - result
   * - utilization
     - 52.4% of 21,041 um2 (cells, taps and macros)
   * - keep-outs
     - no cell within 2 um of an SRAM
   * - pins
     - every signal pin on the east edge, on M4 or M5
   * - scan chains
     - 8 chains of 861 or 862 flops
   * - setup, ``func`` and ``mbist`` (SS, ideal clocks)
     - WNS 0, worst slack +118.0 ps
   * - setup, ``shift``
     - worst slack +9,393.9 ps

Timing was taken at SS with placement parasitics, 5% OCV and 30 ps of uncertainty. The worst
path of all starts at the ``rst_n`` port and runs through a five-level reset buffer tree into
``u_packer.index[19]``; register-to-register paths start around +120 ps.

Routed slice
------------

The clock tree and its repair added about 830 um2 to the placed cells: 8,099 hold buffers came
with the tree, most of them on scan paths between flops of different gated subtrees and on the
SRAM inputs. The routed slice (run ``slice-final-1`` in runs/slice_route.rst, with its sign-off
run) therefore sits above the 52% target.

.. list-table:: Routed slice (slice-final-1, measured)
   :header-rows: 1

   * - item
     - result
   * - standard cells
     - 6,138 um2 (46,465 cells), taps 98 um2
   * - SRAMs
     - 5,618 um2
   * - utilization
     - 56.3% of 21,041 um2
   * - outline for 52% at 1.6:1
     - core 119.0 x 191.7 um (710 rows), die about 121.1 x 193.8 um
   * - clock insertion, SS
     - 340.6 to 475.4 ps, mean 373.2 ps
   * - setup, ``func`` and ``mbist`` (SS)
     - worst slack +30.7 ps
   * - hold (FF)
     - worst slack +8.4 ps
   * - static IR drop
     - 0.38% of the 0.5% share

The next slice floorplan takes the 52% outline and leaves a gap between the stacked banks, where
six M4 spacing markers stand now (one at each abutment, on the wire to the upper bank's
``rd_out[0]``).

Placed top
----------

``make top-place`` (run ``top-place-2`` in runs/top_place.rst) places the top against the slice's
views with a worst setup slack of -1.6 ps in ``func`` and ``mbist`` and +42.0 ps in ``shift``, at
SS with ideal clocks. The one failing endpoint is a credit counter of the port arbiter, fed from
``ldpc0_ready``, which arrives 500 ps into the cycle.

Top outline
-----------

The top is a rectangle with the slices in a 2x2 arrangement around the vertical spine. The spine
holds the four descriptor memories (fakeram7_256x34, 8.93 x 42 um) back to back, in pairs just
north and south of the west channel's mouth, with a 6 um collar lane on each side:
2 x (8.93 + 6) = 29.86 um, rounded up to 30.24 um on a 0.432 um grid that keeps both the site and
the M5 grid. The channel between the north and south slices is at most 12 um, cut to 11.844 um so
that the north slices sit on the 0.192 um pin grid. The top flow derives the outline from the
slice's die in this way.

.. list-table:: Top outline, from the slice's die
   :header-rows: 1

   * - item
     - value
   * - width
     - 116.424 + 30.24 + 116.424 = 263.088 um
   * - height
     - 186.3 + 11.844 + 186.3 = 384.444 um, 384.48 um in whole rows
   * - spine
     - 30.24 um, about 11,600 um2, of which 1,500 um2 is SRAM
   * - channel
     - 11.844 um

The top's own logic (about 14,800 cells) sits in the spine and the two channels. Its signals route
up to M7, with M7 running vertically over the slices, and M8 and M9 carry power only.

Pins
----

The pin counts follow from the port lists in doc/interface.rst.

.. list-table:: Pins per edge
   :header-rows: 1

   * - level and edge
     - groups
     - pins
     - layers
   * - slice, spine side
     - every port
     - 392 (173 in, 219 out)
     - M4
   * - top, west
     - ingress of the four slices (66 each)
     - 264
     - M4 and M6
   * - top, north
     - both LDPC ports (114 each)
     - 228
     - M5 and M7
   * - top, south
     - APB (88), clocks and resets (4), scan (74)
     - 166
     - M5 and M7
   * - top, east
     - none
     - 0
     -

A slice's 392 pins stand on M4 along its 186.3 um edge, which has about 3,880 tracks at the
0.048 um pitch, so roughly one track in ten carries a pin. Each interface keeps its pins together
beside the top's stations. The top's pins follow the plan below.

Top pin plan
------------

The top's pins stand on the die edge in three segments, and ``flow/top/pins.tcl`` places each of
them on a track of its own. The rules come from the technology LEF as the database holds it.

A pin is as wide as its layer's wire and as long as the layer's minimum area requires, which is
0.024 x 0.084 um on M4 and M5 and 0.032 x 0.070 um on M6 and M7. Pins of one layer stand on every
second track, 0.096 um apart on M4 and M5 and 0.128 um apart on M6 and M7. Two pin ends on
neighbouring tracks would break the end-of-line keep-out, which reaches 24.25 nm sideways on M4
and M5 against a spacing of 24 nm, and 32.25 nm on M6 and M7 against 32 nm. The free track
between two pins also leaves the router room for its access vias.

Pins keep clear of the supply grid. The grid is built after the pins, so the script places the
macros, draws the grid of ``flow/top/pdn.tcl`` on the floorplan, records its shapes and removes
it again. A change of the grid therefore moves the pins with it. A pin keeps the wide-metal
spacing (0.072 um) plus one track from every supply shape on its own layer. A strap that ends
within 1 um of the edge counts as reaching it, because a pin on its track could leave the edge
only through a via beside the strap's end. This takes out the M5 tracks of the spine's straps,
which stop 0.16 to 0.43 um short of the north and south edges.

Each segment starts from its planned span. Where the span holds too few free slots, it grows by
0.5 um on each side until the pins fit, and the pins are then spread evenly over the slots in the
order of their groups.

.. list-table:: Top pin segments (floorplan of top-pins-1)
   :header-rows: 1

   * - edge
     - span (um)
     - layers
     - tracks
     - free slots
     - pins
   * - west, mouth only
     - 186.300 to 198.144
     - M4, M6
     - 247, 185
     - 124, 78
     - 264 needed
   * - west
     - 184.300 to 200.144
     - M4, M6
     - 330, 248
     - 165, 110
     - 158, 106
   * - north
     - 116.424 to 146.664
     - M5, M7
     - 630, 473
     - 283, 218
     - 129, 99
   * - south
     - 116.424 to 146.664
     - M5, M7
     - 630, 473
     - 283, 200
     - 94, 72

The west mouth is the tight one. The 11.844 um channel offers 202 slots for 264 ingress pins and
cannot grow past 12 um. No other horizontal layer is free there, since M2 belongs to the
channel's rows and M8 carries supply only. The west segment therefore reaches 2 um past the
mouth on each side, along the slices' west edges. A slice's obstructions stop 1.08 um inside its
west edge, 1.021 um above its bottom and 0.963 um below its top, and none of its wiring lies in
that margin. Of the pins past the mouth, 19 in the south and 17 in the north stand beside a
slice's obstruction and leave through the 1.08 um strip on M5 or M7. The script reads these
margins from the slice's master, so a new slice outline needs no change.

.. list-table:: Pin groups along the edges (floorplan of top-pins-1)
   :header-rows: 1

   * - edge
     - groups, in order
     - spans (um)
   * - west, south to north
     - ingress of slices 1, 3, 2 and 0 (66 pins each)
     - 184.33 to 187.98, 188.05 to 192.14, 192.20 to 196.33, 196.43 to 200.08
   * - north, west to east
     - ``ldpc0_*``, ``ldpc1_*``
     - 116.43 to 131.24, 131.34 to 146.51
   * - south, west to east
     - APB, clocks and resets, scan
     - 116.43 to 131.82, 132.11 to 132.88, 133.16 to 146.51

Power grid and IR drop
----------------------

The slice grid has M1 rails, doubled on M2, and M5 and M6 straps every 5.4 um (20 rows), with its
power pins on M6. The M5 straps that pass over a bank drop straight onto the SRAM's M4 supply
bars.

The top repeats the rails and the M5 and M6 straps in the spine and the channels. Above them, its
grid covers the whole die:

.. list-table:: Top supply straps, per rail
   :header-rows: 1

   * - layer
     - width
     - pitch
     - joins
   * - M7, vertical
     - 0.416 um
     - 5.4 um
     - the slices' M6 pins and the spine's M6 straps, at every crossing
   * - M8, horizontal
     - 1.8 um
     - 6 um
     - M7 below, M9 above
   * - M9, vertical
     - 1.8 um
     - 6 um
     - the bumps

The VDD and VSS straps of each layer are spread evenly, so a slice pin is never more than 2.7 um
from a via stack of its rail. M8 and M9 carry no signals. The die is fed at bumps, one every 50 um
in both directions for each rail, with the VSS array half a pitch up and to the right of the VDD
array. The two arrays form a 25 um lattice centred on the die, and every site whose 16 um pad
lies inside the die holds a bump, which gives 40 VDD and 35 VSS bumps on the
263.088 x 384.48 um die. A pad covers two or three M9 straps of its rail. The IR analysis feeds
each of them at the pad's centre line and 6 um above and below it, and ``flow/top/bumps.tcl``
writes these points from the final database into the sign-off configuration.

The static drop limit is 2% of the supply per rail. The drops of the two levels add, so 0.5% is
given to a slice and 1.5% to the top. The analysis runs at the typical corner (0.7 V), where that
is 3.5 mV and 10.5 mV. The load is sign-off's workload power, 214 mW in all. Each slice brings
the power of its own sign-off run (47.7 mW), and each 256x34 SRAM 2 mW on top of its Liberty
figure.

Note that the analysis draws each slice's current at one column of nodes, on every M6 pin at the
slice's centre line, and not spread along the pins as the slice's own grid draws it. The whole
slice current then enters the top's grid through the few M7 straps next to that column, so the
top's figure over the slices reads high. With M6 taken as ideal, which spreads the current, the
worst node leaves the slices and the drop falls by about a third (runs/top_power.rst).

.. list-table:: Static IR drop, worst node per rail
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - slice
     - 0.5%
     - 0.38%
     - 0.37%
     - slice-final-1 sign-off
   * - top, M7 every 10.8 um, M8 and M9 1.6 um every 12.5 um, 28 bumps per rail
     - 1.5%
     - 3.49%
     - 2.51%
     - top-final-3 sign-off
   * - top, this grid
     - 1.5%
     - 0.97%
     - 1.10%
     - ``top-power-grid`` (runs/top_power.rst)
   * - both levels
     - 2%
     - 1.35%
     - 1.47%
     -

Clock tree
----------

The top's tree runs from the ``clk`` pin in the south spine up the spine to the four slices' clock
pins, which sit at mirrored positions, and is balanced against the slices' insertion delay from
their timing views. Each slice's tree starts at its clock pin and passes the root gate first. The
SRAM clock pins are sinks of the register tree. Flat timing across both levels, each with its own
extracted parasitics, decides the paths between the levels.


Verification results
====================

The testbench drives ``tdi_top`` and checks every egress beat against the reference model. All
twelve of its runs pass in the sign-off configurations of both levels (signoff run --only
design,bench, 2026-12-21), and that run gives the figures below. The seven cycles from the
strobe register to the port are checked by the top's assertion in every run rather than
measured.

.. list-table:: Bench figures (signoff run --only design,bench, 2026-12-21)
   :header-rows: 1

   * - figure
     - required
     - measured
   * - ingress values per cycle, workload run
     - 32
     - 32
   * - egress values per cycle, workload run
     - 32
     - 32
   * - MBIST cycles, mbist run
     - at most 30,000
     - 2,580
   * - readout latency end to end, latency run
     - at most 23 (west) or 24 (east)
     - 23
   * - bench run time at the top level
     -
     - 46 s

Sign-off's mutants check catches 28 of 30 mutants drawn over the top level's modules (26
required) and 16 of 20 in control logic (14 required). Over the slice's modules the two benches
together catch 26 of 30 and 18 of 20, and the top-level bench alone, which is what a release
counts, catches 25 of 30. The one mutant that only the slice bench catches resets `out_tag` to
another value. The top's egress crossbar takes `out_tag` only with a beat, and every beat writes
it, so that reset value never reaches a top port, and the specification gives none for
`ldpc*_tag` after reset. The other four survivors change nothing that the specification defines
at the top's ports either (a completion that can come a few cycles earlier, a write gate held
open, a reply length of 4073, which is never pushed, and a queue entry's reset data, which is
written before it is read). The slice therefore stays one mutant short of its release bar.
