======================
Cheongju-TDI interface
======================

This is what is seen at the ports and registers of ``tdi_top`` and of its slice ``tdi_slice``.
A testbench can be written from it alone. The design behind it is in doc/specification.rst.

All data ports are valid/ready streams on ``clk``. A transfer happens at a rising edge of ``clk``
at which valid and ready are both high. Registers are reached over APB4 on ``pclk``. Every
number is decimal unless written in hexadecimal (0x) or as a bit range.


Ports of tdi_top
================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in0_valid`` .. ``in3_valid``
     - in
     - 1
     - ``clk``
     - ingress beat of slice s (port s) is valid
   * - ``in0_ready`` .. ``in3_ready``
     - out
     - 1
     - ``clk``
     - the port takes a beat, registered
   * - ``in0_data`` .. ``in3_data``
     - in
     - 48
     - ``clk``
     - 8 soft values, value i at [6i+5:6i], value 0 first, 6-bit two's complement
   * - ``in0_tag`` .. ``in3_tag``
     - in
     - 16
     - ``clk``
     - ingress tag
   * - ``ldpc0_valid``, ``ldpc1_valid``
     - out
     - 1
     - ``clk``
     - egress beat of LDPC port p is valid, registered
   * - ``ldpc0_ready``, ``ldpc1_ready``
     - in
     - 1
     - ``clk``
     - the LDPC decoder takes the beat
   * - ``ldpc0_data``, ``ldpc1_data``
     - out
     - 96
     - ``clk``
     - 16 soft values, value i at [6i+5:6i], 6-bit two's complement
   * - ``ldpc0_tag``, ``ldpc1_tag``
     - out
     - 16
     - ``clk``
     - egress tag
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - ignored, every write is a full-word write
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - end of the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access was refused or cut by a core reset
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, low in functional and BIST modes
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode: every clock gate on, every reset synchronizer bypassed by its pin
   * - ``scan_in``
     - in
     - 36
     - ``clk``, bit 35 ``pclk``
     - chain inputs, [8s+7:8s] to slice s, [35:32] to the top
   * - ``scan_out``
     - out
     - 36
     - ``clk``
     - chain outputs, same order

The modes are functional (``clk`` 1 ns, ``scan_en`` = ``scan_mode`` = 0), MBIST (the same
pins, BIST running) and shift (``clk`` and ``pclk`` 10 ns, ``scan_en`` = ``scan_mode`` = 1).

Ingress ports
-------------

Port s carries the beats of slice s, that is of global carriers 4s to 4s+3, in any mix. A beat is
taken at each rising edge where ``in*_valid`` and ``in*_ready`` are both high, and no other rule
applies to the source: valid may rise and fall freely, and data need not be held while ready is
low. ``in*_ready`` is a ready register ANDed with the core reset synchronizer's output and the
MBIST running flag. It is low from the assertion of ``rst_n`` and during BIST. At full load (one
beat per cycle on every port) it stays high as long as every carrier sends at a steady rate of at
most a quarter of its slice's beats, each LDPC port is mapped at most 16 values per cycle and is
always ready, and a carrier's sofs are at least a short frame apart. Otherwise it can fall, for
example under long LDPC back-pressure or when one carrier with B >= 16 takes most of its slice's
beats.

Each carrier's stream is a sequence of words, two beats per word, first half (values 0 to 7)
then second half (values 8 to 15). Beats of different carriers of the slice may interleave in any
order.

Egress ports
------------

``ldpc*_valid`` is the head register's valid bit ANDed with the core reset synchronizer's output, so
it falls as soon as ``rst_n`` is asserted. Data and tag are held until the beat is taken. Each
carrier is mapped to one port by ``PORT_MAP``. On its port a carrier's beats come in the
deinterleaved order, word by word, one beat per word. Carriers of one port interleave in an order
that depends on the arbitration and is not specified. A carrier's beats never appear on the other
port while ``PORT_MAP`` stays unchanged.

The readout latency of at most 12 cycles is counted inside the block, from a column's strobe to
its beat at the port. Without contention, the first beat of a column is taken at its LDPC port at
most 23 (west slice) or 24 (east slice) ``clk`` edges after the edge at which the column's
completing ingress beat is taken.

Only words claimed by a frame leave the block. A frame's first beat has sof, its last beat has
eof, and every beat of the frame carries the frame's MODCOD and size. A frame cut short by a new
frame of the same carrier or by a restart of its carrier has no eof.


Data formats
============

Compander and expander
----------------------

The compander maps a 6-bit two's complement value x (-32 to 31) to a 4-bit code {sign, index},
with the sign at bit 3. The sign is 1 when x < 0, and the index comes from the magnitude
m = \|x\| (0 to 32). The expander maps the code back to the magnitude of its index, negated when
the sign is 1.

.. list-table:: Compander and expander
   :header-rows: 1

   * - index
     - m
     - x with sign 0
     - x with sign 1
     - expanded magnitude
   * - 0
     - 0
     - 0
     - none
     - 0
   * - 1
     - 1
     - 1
     - -1
     - 1
   * - 2
     - 2 to 3
     - 2 to 3
     - -3 to -2
     - 2
   * - 3
     - 4 to 5
     - 4 to 5
     - -5 to -4
     - 4
   * - 4
     - 6 to 8
     - 6 to 8
     - -8 to -6
     - 7
   * - 5
     - 9 to 12
     - 9 to 12
     - -12 to -9
     - 10
   * - 6
     - 13 to 19
     - 13 to 19
     - -19 to -13
     - 16
   * - 7
     - 20 to 32
     - 20 to 31
     - -32 to -20
     - 24

.. list-table:: Expander, every code
   :header-rows: 1

   * - code
     - value
     - 6-bit
     - code
     - value
     - 6-bit
   * - 0000
     - 0
     - 0x00
     - 1000
     - 0
     - 0x00
   * - 0001
     - 1
     - 0x01
     - 1001
     - -1
     - 0x3F
   * - 0010
     - 2
     - 0x02
     - 1010
     - -2
     - 0x3E
   * - 0011
     - 4
     - 0x04
     - 1011
     - -4
     - 0x3C
   * - 0100
     - 7
     - 0x07
     - 1100
     - -7
     - 0x39
   * - 0101
     - 10
     - 0x0A
     - 1101
     - -10
     - 0x36
   * - 0110
     - 16
     - 0x10
     - 1110
     - -16
     - 0x30
   * - 0111
     - 24
     - 0x18
     - 1111
     - -24
     - 0x28

For example, x = -7 gives m = 7, index 4 and code 1100, which expands to -7. x = 13 gives code
0110, which expands to 16, and x = -32 gives code 1111, which expands to -24. The compander never
produces 1000.

A stored word holds 16 codes, code i at bits [4i+3:4i]. The first beat of a word gives codes 0 to
7 (bits [31:0]) and the second beat codes 8 to 15 (bits [63:32]). The egress beat carries the
expanded values of the word in the same order, value i at ``ldpc*_data[6i+5:6i]``.

Tags
----

.. list-table:: Ingress tag (every beat)
   :header-rows: 1

   * - bits
     - field
     - read on
   * - [3:0]
     - global carrier
     - every beat
   * - [4]
     - sof: this word is the first word of a FECFRAME at the transmitter's interleaver input
     - first half of a word
   * - [6:5]
     - frame size: 0 normal, 1 medium, 2 short, 3 reserved and taken as normal
     - first half of a word
   * - [13:7]
     - MODCOD
     - first half of a word
   * - [14]
     - branch-0 mark
     - every beat
   * - [15]
     - reserved, ignored
     -

sof, frame size and MODCOD on a second-half beat are ignored. The mark is looked at on every
beat, because a mark on a second half is misplaced (see below).

.. list-table:: Egress tag (every beat)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - global carrier
   * - [4]
     - sof: first word of a frame
   * - [6:5]
     - frame size, from the frame's length: 0 normal, 1 medium, 2 short
   * - [13:7]
     - MODCOD of the frame
   * - [14]
     - eof: last word of a frame
   * - [15]
     - reserved, always 0

Frames
------

.. list-table::
   :header-rows: 1

   * - size
     - LLRs
     - words
   * - normal
     - 64,800
     - 4,050
   * - medium
     - 32,400
     - 2,025
   * - short
     - 16,200
     - 1,013

A short frame's last word holds the last eight LLRs in its first half and eight zeros in its
second half. The demapper inserts the zeros, and they leave the block as zeros.

The sof is set on the first beat of the received word whose word time equals the time at which
the frame's first word entered the transmitter's interleaver. If that is the carrier's word t0
(counted from its first branch-0 mark, word 0), the frame's first egress word is the word of read
index (t0 + (B - 1) * D * B) mod 2,048, which is transmitter word t0 of the carrier. The frame
then runs for its length in words, unless the next sof of the carrier comes earlier.

The branch-0 mark
-----------------

The demapper sets bit 14 on the first beat of every word that the transmitter's commutator put on
branch 0, that is on every received word t with t mod B = 0. A carrier aligns on its first mark
after it is enabled. The marked beat is the first half of word 0, and the beats before it are
dropped and counted (DROPS). At B = 1 every word carries the mark.

A mark on any other beat (a second half, or the first half of a word that is not on branch 0) is
misplaced. It is counted (MARKS) and restarts the carrier exactly as an enable does, with the
marked beat taken as the first half of word 0. Losing one beat of a stream is seen this way: the
next mark arrives on a second half, or a word early.

Short-frame padding
-------------------

The zeros of a short frame fill the second half of the received word that carries the frame's last
half word. If the frame's first word entered the transmitter at word time t0, its last half word is
transmitter word t_last = t0 + 1,012. It is on branch j = t_last mod B, and the transmitter holds
it for bitrev_L(j) * D columns, that is bitrev_L(j) * D * B words. The demapper therefore inserts
the zeros as the second beat of the word that it receives at word time t_last + bitrev_L(j) * D * B.

Example at B = 8, D = 8, for a short frame whose sof is on word 0 (branch 0, so t0 = 0):

- t_last = 1,012, on branch 1,012 mod 8 = 4,
- bitrev_3(4) = 1, so the word is delayed by 8 columns, 64 words,
- the zeros go in the second half of the word received at word time 1,076.

The frame's words are read indices 448 to 1,460 (1,013 words). The egress beat of read index 1,460
carries eof and has values 8 to 15 equal to 0.


Carrier configuration and addressing
====================================

A carrier is configured with L (B = 2^L, 0 to 5), D (1 to 16), ``cbase`` (first branch context)
and ``abase`` (first word of its region). Its window is W = (B - 1) * D + 1 + S columns, with
S = max(1, 16 / B), except S = 17 when B = 1, and its region covers the words ``abase`` to
``abase`` + W * B - 1 of the slice. The branch contexts ``cbase`` to ``cbase`` + B - 1 of the
slice's 32 (``BRANCHES``) belong to it. The window sizes for every B are tabled in
doc/specification.rst.

Received word t of a carrier (t = 0 at the first mark) is branch j = t mod B at column time
c = t / B. It is stored at slice address a = ``abase`` + X * B + j, with
X = (c + (B - 1 - bitrev_L(j)) * D) mod W, in bank a mod 8 at line a / 8. Bank b of slice s is the
macro ``u_slice_s.g_bank[b].u_collar.u_sram.u_macro``.


Registers
=========

APB byte addresses, 32-bit registers. Unmapped addresses read 0 and ignore writes, without error.
``apb_pstrb`` is ignored, so every write writes the whole register. Reserved bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
   * - 0x000
     - ID
     - RO
     - 0x5444_4901
   * - 0x004
     - CONTROL
     - WO
     - reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0008 when idle
   * - 0x00C
     - PORT_MAP
     - RW
     - 0x0000_FF00
   * - 0x010
     - MBIST_FAIL_SLICE
     - RO
     - 0
   * - 0x014
     - MBIST_FAIL_TOP
     - RO
     - 0
   * - 0x018
     - MBIST_CYCLES
     - RO
     - 0
   * - 0x040 + 4k
     - SOF_DROPS_k, k = 0 to 15
     - RO
     - 0
   * - 0x100 + 0x10k
     - CARRIER_CFG of global carrier k
     - RW
     - 0
   * - 0x104 + 0x10k
     - CARRIER_STATUS of global carrier k
     - RO
     - 0
   * - 0x13C + 0x40s
     - SLICE_DROPS of slice s
     - RO
     - 0

The carrier registers sit in the slices. Carrier k = 4s + c (slice s, local carrier c) is at
0x100 + 0x40s + 0x10c, and the slice block of 0x40 bytes ends with SLICE_DROPS at offset 0x3C.
The words at offsets 0x8 and 0xC of a carrier (other than 0x3C) are unmapped.

.. list-table:: Fields
   :header-rows: 1

   * - register
     - bits
     - field
   * - CONTROL
     - [0]
     - write 1 to start MBIST (writing 0 does nothing)
   * - STATUS
     - [0]
     - MBIST running
   * -
     - [1]
     - MBIST done (the last run has finished)
   * -
     - [2]
     - MBIST fail (any macro failed in the last run)
   * -
     - [3]
     - traffic idle: no slice is busy (a beat in a slice's input path, of any carrier, counts),
       no strobe is outstanding (every credit is home, so the egress queues are empty) and no pop
       reply is in flight
   * - PORT_MAP
     - [15:0]
     - bit k: LDPC port of carrier k
   * - MBIST_FAIL_SLICE
     - [8s+b]
     - bank b of slice s failed
   * - MBIST_FAIL_TOP
     - [3:0]
     - bit s: descriptor memory of slice s (``g_desc[s].u_collar.u_sram.u_macro``) failed
   * - MBIST_CYCLES
     - [15:0]
     - ``clk`` cycles of the last run, from the start taking effect to done
   * - SOF_DROPS_k
     - [7:0]
     - sofs of carrier k dropped with its ring full, saturating, cleared when the carrier restarts
   * - CARRIER_CFG
     - [0]
     - enable
   * -
     - [3:1]
     - L = log2 B
   * -
     - [8:4]
     - D
   * -
     - [15:10]
     - ``cbase``
   * -
     - [26:16]
     - ``abase``
   * - CARRIER_STATUS
     - [0]
     - aligned (the carrier has seen its first mark since it was enabled); a disable clears it
   * -
     - [15:8]
     - MARKS: misplaced marks, saturating at 255
   * -
     - [31:16]
     - DROPS: beats dropped before the first mark, saturating at 65,535
   * - SLICE_DROPS
     - [15:0]
     - beats whose carrier is disabled or belongs to another slice, saturating at 65,535

Writes to read-only registers are ignored without error. The counters are cleared as follows.

.. list-table:: Clearing of counters and results
   :header-rows: 1

   * - register
     - cleared by
   * - MARKS, DROPS
     - a core reset, and an accepted CARRIER_CFG write with enable = 1. A disable or a
       misplaced-mark restart leaves them.
   * - SLICE_DROPS
     - a core reset only
   * - SOF_DROPS_k
     - a core reset, and every restart of carrier k (through the purge of its ring)
   * - MBIST_FAIL_SLICE, MBIST_FAIL_TOP, STATUS bit 2
     - a core reset, and each MBIST start
   * - MBIST_CYCLES
     - a core reset, and each MBIST start, after which it counts the new run

A misplaced-mark restart keeps the carrier aligned, because the marked beat is its new word 0.

Configuration rules
-------------------

A CARRIER_CFG write with enable = 1 is refused when any of these holds:

- the carrier is enabled (it must be disabled first),
- L > 5, D = 0 or D > 16,
- the contexts [``cbase``, ``cbase`` + B) reach beyond context 31, or overlap those of an enabled
  carrier of the slice,
- the region [``abase``, ``abase`` + W * B) reaches beyond word 2,047, or overlaps the region of an
  enabled carrier of the slice.

A refused write has no effect and ends with ``pslverr``. An accepted write with enable = 1 stores
the fields and enables the carrier, which then drops beats until its first mark. Outside BIST a
write with enable = 0 is always accepted. It disables the carrier (a restart) and stores the other
fields. Bits [9] and [31:27] of CARRIER_CFG are not stored and read 0.

A restart of a carrier (enable, disable or misplaced mark) empties its pipeline and its ring,
turns its strobes in flight into drop beats, clears SOF_DROPS of that carrier and ends its running
frame without eof. A drop beat never reaches an LDPC port.

Errors
------

``apb_pslverr`` is raised, and the access has no effect, for:

- any access while the core is in reset, an access that a core reset cuts off, and an access
  that comes while the ``pclk`` side still sees the core in reset just after ``rst_n`` is
  released (see the table of cases below),
- a CONTROL start unless every carrier is disabled and STATUS bit 3 (traffic idle) holds, and
  while MBIST is running,
- a refused CARRIER_CFG write (above),
- any access to a carrier register or SLICE_DROPS while MBIST is running, reads included.

``apb_prdata`` is 0 with ``pslverr``. The APB latency is not fixed. An access takes a few ``pclk``
cycles for the two synchronizers and the core's work, and ``pready`` is low until it ends. A slice
register adds six ``clk`` cycles for the slice's own pipeline. No access is replayed or lost,
whatever resets occur (see the table of cases below).

Running MBIST
-------------

Disable every carrier, stop the ingress beats, wait for STATUS bit 3, and write 1 to CONTROL.
STATUS bit 0 rises, the ingress ports go not ready, and the run takes 2,580 ``clk`` cycles (the
limit is 30,000), which MBIST_CYCLES then reads. When STATUS bit 1 is set, MBIST_FAIL_SLICE, MBIST_FAIL_TOP and
MBIST_CYCLES hold the result. The memories are left with the March pattern, so every carrier is
configured and enabled again before traffic.


Ports of tdi_slice
==================

The slice is always driven by the top, and every one of its outputs goes to a register of the
top. All ports are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset register, active low
   * - ``slice_id``
     - in
     - 2
     - strap, 0 to 3
   * - ``in_valid``
     - in
     - 1
     - ingress beat present (already accepted at the pin)
   * - ``in_ready``
     - out
     - 1
     - registered, passed back to the pin through the top's stations
   * - ``in_data``
     - in
     - 48
     - as ``in*_data``
   * - ``in_tag``
     - in
     - 16
     - as ``in*_tag``
   * - ``desc_req``
     - out
     - 1
     - descriptor request, registered, one per cycle at most
   * - ``desc_op``
     - out
     - 2
     - 0 push, 1 pop, 2 purge
   * - ``desc_carrier``
     - out
     - 2
     - local carrier, the ring of the request
   * - ``desc_wdata``
     - out
     - 34
     - the descriptor of a push
   * - ``desc_rsp_valid``
     - in
     - 1
     - reply to a pop, in pop order
   * - ``desc_rsp_empty``
     - in
     - 1
     - the ring was empty
   * - ``desc_rsp_data``
     - in
     - 34
     - the popped descriptor
   * - ``rd_avail``
     - out
     - 12
     - [3c+2:3c]: claimed words of local carrier c ready, minus the strobes received, saturating
       at 7
   * - ``rd_strobe``
     - in
     - 1
     - read one word, one strobe per cycle at most
   * - ``rd_carrier``
     - in
     - 2
     - local carrier of the strobe
   * - ``rd_port``
     - in
     - 1
     - LDPC port of the strobe, returned as ``out_port``
   * - ``out_valid``
     - out
     - 1
     - one beat per strobe, five cycles after it
   * - ``out_drop``
     - out
     - 1
     - the beat has no data (its carrier restarted), the credit is returned. ``out_data`` keeps its
       previous value and ``out_tag`` carries only the global carrier in [3:0].
   * - ``out_port``
     - out
     - 1
     - LDPC port of the beat
   * - ``out_data``
     - out
     - 96
     - expanded values, as ``ldpc*_data``
   * - ``out_tag``
     - out
     - 16
     - egress tag
   * - ``cfg_req``
     - in
     - 1
     - register access, a one-cycle pulse
   * - ``cfg_write``
     - in
     - 1
     - the access is a write
   * - ``cfg_addr``
     - in
     - 6
     - word within the slice block: 4c CARRIER_CFG, 4c + 1 CARRIER_STATUS, 15 SLICE_DROPS. Every
       other word is unmapped. The top drives {2'b00, word offset [3:0]}.
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_done``
     - out
     - 1
     - end of the access, a one-cycle pulse
   * - ``cfg_error``
     - out
     - 1
     - with ``cfg_done``: the access was refused (a refused CARRIER_CFG write, or any access while
       ``bist_mode`` is high)
   * - ``cfg_rdata``
     - out
     - 32
     - with ``cfg_done``: read data
   * - ``bist_mode``
     - in
     - 1
     - level: the BIST muxes select the BIST bus, ingress not ready
   * - ``bist_valid``
     - in
     - 1
     - BIST operation on every bank in this cycle
   * - ``bist_write``
     - in
     - 1
     - the operation is a write
   * - ``bist_addr``
     - in
     - 8
     - SRAM line
   * - ``bist_data``
     - in
     - 1
     - written word (or expected word of a read) is all bits equal to this bit
   * - ``bist_check``
     - in
     - 1
     - compare the data of this read
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 8
     - sticky fail flag per bank
   * - ``status_enabled``
     - out
     - 1
     - some carrier of the slice is enabled
   * - ``status_busy``
     - out
     - 1
     - some word, token, strobe, claim or descriptor request was in flight, or a completed or
       claimed word was waiting, in the previous cycle (the output is registered)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 8
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - chain outputs, tied low in RTL and stitched in the flow

Slice protocols
---------------

*Ingress.* ``in_valid`` at the slice is a push. The top's stations only pass beats that were
accepted at the pin, so the slice takes every beat that arrives with ``in_valid`` high, whatever
``in_ready``. ``in_ready`` is a permission to keep accepting at the pin. After it falls, up to seven
more beats can arrive (five at a west slice), and the slice holds them.

*Descriptors.* A request is one cycle of ``desc_req`` with ``desc_op``, ``desc_carrier`` and, for a
push, ``desc_wdata``. The slice sends at most one request per cycle: a pending purge first, then
the push of a sof word, then a pop. It keeps at most one pop per carrier outstanding, four in all.
The top serves the requests of a slice in arrival order and answers a pop exactly three cycles
later: if ``desc_req`` is high in cycle n, ``desc_rsp_valid`` is high in cycle n + 3, with
``desc_rsp_empty`` set when the ring was empty, and otherwise ``desc_rsp_data``. The slice matches
replies to its pops by order alone, so it works with any reply latency as long as the replies
come in pop order. Pushes and purges get no reply. A push into a full ring is dropped by the top
and counted.

*Read strobes.* ``rd_avail`` seen in cycle n accounts for every strobe that the slice saw up to
cycle n - 2. The top may therefore issue up to two strobes that the report does not show yet,
and it subtracts them. A strobe seen in cycle n gives ``out_valid`` in cycle n + 5, with
``out_port`` equal to the strobe's ``rd_port``. If the carrier restarted after the strobe was
issued, ``out_drop`` is set, ``out_data`` keeps its previous value and ``out_tag`` carries only
the carrier. Between beats ``out_drop``, ``out_port``, ``out_data`` and ``out_tag`` hold the last
beat's values, and from a reset until the first beat after it all four are 0.

*Configuration.* The top raises ``cfg_req`` for one cycle with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` and issues no other access before ``cfg_done``. The slice samples the request with
``cfg_req`` and raises ``cfg_done`` exactly six cycles later: if ``cfg_req`` is high in cycle n,
``cfg_done`` is high in cycle n + 6, with ``cfg_error`` and ``cfg_rdata``. An accepted CARRIER_CFG
write restarts the carrier. A write to CARRIER_STATUS, SLICE_DROPS or an unmapped word is ignored
without error. Any access while ``bist_mode`` is high is refused with ``cfg_error``, reads
included.

*BIST.* While ``bist_mode`` is high the BIST bus drives every SRAM input, and ``in_ready`` is
low. Each ``bist_valid`` cycle performs one operation on all eight banks at line ``bist_addr``. A
read with ``bist_check`` is compared, after the capture register, with a word of 64 copies of the
``bist_data`` that came with it, and a mismatch sets that bank's ``bist_fail`` until
``bist_clear``. A command presented in cycle n reaches the SRAM pins in cycle n + 2, through the
slice's command register and the collars' registers. A mismatch of a read presented in cycle n
sets ``bist_fail`` at the edge that ends cycle n + 4. ``bist_clear`` presented in cycle n clears
the flags at the end of cycle n + 1, so they read 0 two cycles after it.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - read and write to one bank in the same cycle
     - The read takes the bank. The write waits in the bank's holding register and reaches the
       bank in the first cycle in which the bank is not read. If the holding register is full and
       the bank is read again, the write waits in its request register and W3 stalls. Nothing is
       lost and the word FIFO absorbs the delay.
   * - a read and a write to one address
     - A slot is written again only after its column has been freed, and a read frees a column
       from the cycle after its SRAM access. The read always returns the value written for that
       word, never a newer one, and never a value still held (a column completes only when its
       writes have left the holding registers).
   * - two strobes to one slice in one cycle
     - Never issued. The two ports always strobe different slices.
   * - APB access while ``rst_n`` is asserted, or cut off by it
     - Ends with ``pslverr`` and ``prdata`` 0, and has no effect. This holds for every address,
       the top's registers included. An access that the core had answered before ``rst_n`` was
       asserted may instead end normally with its read data. The reset then clears a write's
       effect.
   * - APB access in the first cycles after ``rst_n`` is released
     - In the first 2 to 4 ``pclk`` cycles the ``pclk`` side still sees the core in reset, and
       the access ends with ``pslverr`` and no effect. A later access waits with ``pready`` low
       while the bridge clears both sides of its handshake, and then completes. No access is
       replayed or lost.
   * - APB access when ``pclk`` starts again after a core reset during which it was stopped
     - The same as after ``rst_n``. An access in the first few ``pclk`` cycles ends with
       ``pslverr``, and a later one waits while the handshake is cleared and then completes. An
       access that the clear cuts off ends with ``pslverr``.
   * - APB access while ``presetn`` is asserted
     - From the third rising ``pclk`` edge after ``presetn`` is asserted, the bridge is in reset
       and ``pready`` stays low. The master must drop ``psel`` while ``presetn`` is asserted. An
       access that ``presetn`` interrupts is performed at most once, and it may have taken effect
       if the core had already taken it. An access presented after the release is a new access,
       because the bridge takes it again.
   * - APB access in the first ``pclk`` cycle after ``presetn`` is released
     - Completes normally, after wait states while the bridge clears both sides of its
       handshake. The registers and the traffic are untouched by the APB reset.
   * - traffic during ``presetn`` alone
     - Keeps running and is not disturbed.
   * - traffic during ``rst_n``
     - ``in*_ready`` and ``ldpc*_valid`` are low from the assertion of ``rst_n``. Every carrier
       comes back disabled, every ring empty, every counter 0 and ``PORT_MAP`` at 0xFF00.
   * - enable of a carrier in mid-traffic
     - Other carriers are not disturbed. The carrier drops its beats (DROPS) until its first mark.
       Beats of the carrier taken at its port during the write's APB access are handled under the
       old or the new setting, each counted once.
   * - disable of a carrier in mid-traffic
     - A restart. Its words in the pipeline are discarded, its strobes in flight return drop
       beats, its running frame ends without eof, its ring is purged and its SOF_DROPS cleared.
       Later beats for it are dropped and counted in SLICE_DROPS. Other carriers are not
       disturbed. Beats of the carrier taken at its port during the write's APB access are
       handled under the old or the new setting, each counted once.
   * - CARRIER_CFG write with enable = 1 to an enabled carrier
     - Refused with ``pslverr``, no effect.
   * - ``PORT_MAP`` write with the carrier's words in flight
     - Strobes issued after the write use the new port. Beats strobed before it leave on the old
       port. The order between the two ports is free. Change the map only for disabled or idle
       carriers to keep a carrier on one port.
   * - MBIST start with traffic pending (a carrier enabled, or STATUS bit 3 low)
     - Refused with ``pslverr``, no effect. With every carrier disabled and the queues drained,
       a start is accepted.
   * - MBIST start while MBIST runs
     - Refused with ``pslverr``.
   * - slice register access during MBIST
     - Refused with ``pslverr``, reads included.
   * - push and pop on one ring
     - Never in the same cycle, because a slice sends one request per cycle. They are served in
       arrival order, so a pop after a push sees the pushed descriptor.
   * - descriptor ring full
     - Pops still work. A push is dropped, and the next push after a pop succeeds.
   * - a sof while its ring is full
     - The descriptor is dropped and SOF_DROPS of the carrier counts it. The frame produces no
       beats. Its words are claimed by the carrier's running frame, if one is still running, and
       skipped otherwise.
   * - a misplaced mark
     - MARKS counts it and the carrier restarts as on an enable, with the marked beat as the
       first half of word 0. The interrupted frame ends without eof. The carrier stays aligned,
       and MARKS and DROPS are not cleared.
   * - a branch-0 word without its mark
     - Nothing happens. The carrier keeps its phase.
   * - a sof inside a running frame
     - The running frame is cut at the new frame's first word and ends without eof. The new frame
       starts there with sof.
   * - sof, frame size or MODCOD on a second-half beat
     - Ignored.
   * - strobes after a restart
     - Every strobe of the carrier still in flight at the restart gives a drop beat at the slice
       and frees no column. Nothing appears at the LDPC port, and the credit comes back.
   * - beat for a disabled carrier or another slice's carrier
     - Accepted, dropped and counted in SLICE_DROPS.
   * - two carriers' beats in consecutive cycles
     - Order free. Each carrier keeps its own half word.
   * - carriers of one port with words ready
     - Served in round robin. The order of their beats on the port is free.
