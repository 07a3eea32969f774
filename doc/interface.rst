==============================
Captivator-PTR port interface
==============================

1 Design
========

Captivator-PTR (top module ``ptr_analyzer``) receives four STM-16 lines, aligns
them to one frame slot and interprets the pointers of their 64 AU-4s and
4,032 TU-12s. It reports what it finds as 64-bit event records, counts errors
and events in registers, and copies the bytes of up to ``DEMAP_CHANNELS``
selected VC-12s to the pattern analyzer. ``DEMAP_CHANNELS`` is 32, set from
the first synthesis (32 to 96 are allowed).

Every port, register and outcome that a testbench can observe is given here.
The frame, overhead and pointer coding and the pointer interpretation rules are
in the specification (doc/specification.rst, section 3).

2 Ports
=======

2.1 Port list
-------------

The ports are listed below. Lanes 1 to 3 have the same ports as lane 0, with
the lane number in place of 0. The budget is the external delay of the port
against the named clock: an input delay for inputs and an output delay for
outputs.

========================  =====  =====  ============  ==========================
Port                      Dir    Width  Clock         Budget
========================  =====  =====  ============  ==========================
``rx_clk0``               in     1      clock         6.429 ns period
``rx_rst0_n``             in     1      none          asynchronous, active low
``line0_valid``           in     1      ``rx_clk0``   input 2.9 ns
``line0_lock``            in     1      ``rx_clk0``   input 2.9 ns
``line0_data``            in     16     ``rx_clk0``   input 2.9 ns
``demap_valid``           out    1      ``core_clk``  output 0.55 ns
``demap_channel``         out    7      ``core_clk``  output 0.55 ns
``demap_data``            out    32     ``core_clk``  output 0.55 ns
``demap_ready``           in     1      ``core_clk``  input 0.70 ns
``event_valid``           out    1      ``core_clk``  output 0.50 ns
``event_record``          out    64     ``core_clk``  output 0.50 ns
``event_ready``           in     1      ``core_clk``  input 0.75 ns
``core_clk``              in     1      clock         1.25 ns period
``core_rst_n``            in     1      none          asynchronous, active low
``mgmt_clk``              in     1      clock         5.0 ns period
``mgmt_rst_n``            in     1      none          asynchronous, active low
``reg_req``               in     1      ``mgmt_clk``  input 2.5 ns
``reg_write``             in     1      ``mgmt_clk``  input 2.5 ns
``reg_addr``              in     16     ``mgmt_clk``  input 2.5 ns
``reg_wdata``             in     32     ``mgmt_clk``  input 2.5 ns
``reg_ack``               out    1      ``mgmt_clk``  output 2.5 ns
``reg_rdata``             out    32     ``mgmt_clk``  output 2.5 ns
``scan_en``               in     1      shift clocks  input 4.0 ns (shift mode)
``scan_in``               in     16     shift clocks  input 4.0 ns (shift mode)
``scan_out``              out    16     shift clocks  output 4.0 ns (shift mode)
========================  =====  =====  ============  ==========================

The line inputs are timed against the ``rx_clkN`` edge at its pin, because the
SerDes forwards each clock with its data. All other budgets count from the mean
clock arrival at the port registers. Every input is driven by a
BUFx4_ASAP7_75t_R cell and every output drives 4 fF. ``scan_en`` must be 0 in
functional operation.

2.2 Clocks
----------

The clocks below are asynchronous to each other. Each clock must keep running
while its own domain is in reset.

============  ======================  ==========  ================================
Clock         Frequency               Period      Logic it clocks
============  ======================  ==========  ================================
``rx_clkN``   155.52 MHz +-100 ppm    6.429 ns    lane N input registers and
                                                  elastic buffer write side
``core_clk``  800 MHz                 1.25 ns     all other logic and every SRAM
``mgmt_clk``  200 MHz                 5.0 ns      register port handshake
============  ======================  ==========  ================================

Each ``rx_clkN`` must run within +-100 ppm at all times, also while
``lineN_lock`` is low. The lock input is sampled on ``rx_clkN``, so a stopped
clock would hide a loss of lock.

In shift mode every clock port is driven at 100 MHz and ``scan_en`` is 1.

3 Line inputs
=============

Each lane delivers one 16-bit word per ``rx_clkN`` cycle. A word is taken on
a rising edge of ``rx_clkN`` when ``lineN_valid`` and ``lineN_lock`` are both
high. ``lineN_data[15:8]`` is the first byte on the line and bit 15 is its
first bit. Word w of a frame row therefore holds row bytes 2w and 2w+1, in
the byte-interleaved STM-16 order. A row has 2,160 words and a frame 19,440.

The words need not be aligned to the frame. The framer searches all 16 bit
offsets for the frame alignment word, so the line may start at any bit.

A cycle with ``lineN_valid`` low and ``lineN_lock`` high carries no word and is
not flagged. A word that the line drops in this way shifts the frame, which
shows up as framing errors. A word dropped by a full elastic buffer is flagged,
and the framer goes out of frame at once. A cycle with ``lineN_lock`` low is a
loss of lock (section 9.1).

``CONTROL`` bit N enables lane N. A lane whose bit is 0 is ignored by the
framer and the deskew control: its words are dropped after the elastic buffer,
it is not in frame, it takes no part in alignment, it reports no lock events
and it counts no lock loss. ``LANE_STATUS`` bit 0 still shows the synchronized
``lineN_lock``. Clearing the bit flushes the lane's deskew buffer at once. The elastic
buffer keeps running, so the bit can be changed at any time. Setting it again
starts a new frame search.

4 Event output
==============

4.1 Handshake
-------------

A record is transferred on a rising edge of ``core_clk`` at which
``event_valid`` and ``event_ready`` are both high. Once ``event_valid`` is
high it stays high, with ``event_record`` unchanged, until the record is
transferred. ``event_ready`` may change in any cycle, and a record can be
transferred in every cycle.

4.2 Record fields
-----------------

The fields of ``event_record`` are given in the table below.

=======  =========  ==========================================================
Bits     Field      Content
=======  =========  ==========================================================
63:58    code       event code (section 4.3)
57:56    lane       lane 0 to 3
55:52    AU-4       AU-4 within the lane, 0 to 15 (0 for lane events)
51:46    TU-12      TU-12 number j within the AU-4, 0 to 62 (63 when the
                    record is not a TU-12 event)
45:32    info       pointer value or count (section 4.3)
31:0     stamp      time stamp in ``core_clk`` cycles (section 4.4)
=======  =========  ==========================================================

4.3 Event codes
---------------

The event codes and their info field are given below. The rules that raise the
pointer events are in the specification, section 3.6. Unused info bits are 0.

========  ============================  ==========================================
Code      Name                          Raised when, and info
========  ============================  ==========================================
0x01      ``EV_LOCK_LOST``              synchronized ``lineN_lock`` falls (info 0)
0x02      ``EV_LOCK_RESTORED``          synchronized ``lineN_lock`` rises (info 0)
0x03      ``EV_OOF``                    the framer goes out of frame (info 0)
0x04      ``EV_IN_FRAME``               the framer goes in frame (info 0)
0x05      ``EV_LOF``                    loss of frame is declared (info 0)
0x06      ``EV_ELASTIC_OVERFLOW``       a word is dropped by a full elastic buffer
                                        (info 0)
0x07      ``EV_DESKEW_ALIGNED``         the lane joins alignment (info 0)
0x08      ``EV_DESKEW_OUT_OF_RANGE``    the lane's frame start is outside the
                                        alignment window (info 0)
0x09      ``EV_DESKEW_OVERFLOW``        the lane's deskew buffer reaches 1,021
                                        words, or drops a word when full (info 0)
0x10      ``EV_AU4_INCREMENT``          AU-4 positive justification (info[9:0] new
                                        pointer)
0x11      ``EV_AU4_DECREMENT``          AU-4 negative justification (new pointer)
0x12      ``EV_AU4_NEW_DATA``           AU-4 pointer with NDF enabled accepted (new
                                        pointer)
0x13      ``EV_AU4_NEW_POINTER``        three equal new AU-4 pointers accepted (new
                                        pointer)
0x14      ``EV_AU4_AIS``                AU-4 enters AIS (old pointer)
0x15      ``EV_AU4_LOP``                AU-4 enters LOP (old pointer)
0x20      ``EV_TU12_INCREMENT``         TU-12 positive justification (info[9:0] new
                                        pointer)
0x21      ``EV_TU12_DECREMENT``         TU-12 negative justification (new pointer)
0x22      ``EV_TU12_NEW_DATA``          TU-12 pointer with NDF enabled accepted (new
                                        pointer)
0x23      ``EV_TU12_NEW_POINTER``       three equal new TU-12 pointers accepted (new
                                        pointer)
0x24      ``EV_TU12_AIS``               TU-12 enters AIS (old pointer)
0x25      ``EV_TU12_LOP``               TU-12 enters LOP (old pointer)
0x3F      ``EV_RECORDS_LOST``           records were dropped (info = records
                                        dropped since the previous one,
                                        saturating at 16,383)
========  ============================  ==========================================

Lane events (codes 0x01 to 0x09) carry AU-4 0 and TU-12 63. AU-4 events carry
TU-12 63. ``EV_RECORDS_LOST`` carries lane 0, AU-4 0 and TU-12 63. The global
AU-4 number used by the registers is a = 16 * lane + AU-4.

4.4 Time stamps
---------------

Every stamp counts ``core_clk`` cycles on one timebase, ``core_time``, a 32-bit
counter that starts at 0 when the core domain leaves reset and wraps after
2^32 cycles (5.37 s).

A line event is stamped with ``core_time`` when its record is formed. With no
other line record waiting, that is the cycle in which the event is raised
(``EV_LOCK_LOST`` one cycle after the synchronized lock falls). While line
records wait for a free FIFO entry, later ones are stamped later. AU-4 and
TU-12 events are stamped with the time at which the line delivered the word
that decided them. The deskew control latches ``core_time`` as each lane's
frame stamp when the lane's frame start word (row 0, word 0) is written into
its deskew buffer. A word at index i = 2160 * row + w in that frame then has
the stamp

   stamp = frame stamp + ((i * 21070) >> 12), modulo 2^32

The factor 21070 / 4096 = 5.14404 is the number of core cycles per line word
(800 / 155.52 = 5.14403), so the stamp drifts from line time by less than 0.2
cycles over a frame. The deciding word is the one holding H2 for an AU-4 event
and V2 for a TU-12 event. Because every lane's stamp is taken as its frame
enters the deskew buffer, events of different lanes compare directly even when
the lanes run at different rates.

``EV_DESKEW_OUT_OF_RANGE`` is raised two cycles after the frame start of a lane
that is not aligned is written into its deskew buffer outside the alignment
window, or, for an aligned lane, one cycle after the release of the row start
at which its differential delay exceeds 933 words. It is not raised again
while ``LANE_STATUS`` bit 4 stays set. ``EV_DESKEW_ALIGNED`` is raised when the
lane joins the release of the aligned lanes. A lane that joins ahead of them
waits at its frame start and joins up to its differential delay after that
frame start was written. A lane that joins behind them first releases its own
words alone until it reaches their position, and joins up to 933 words after
its frame start was written.

``EV_RECORDS_LOST`` is stamped with ``core_time`` in the cycle it enters the
FIFO.

4.5 Latency
-----------

The latency of a pointer record is counted from cycle 0, the cycle in which
the word that decided it leaves the deskew buffer, to the first cycle of its
``event_valid``. Without contention (the word granted in its first cycle in
the lane's head register, no other record ahead of it and ``event_ready``
high) the figures are those in the table below.

==========================================  ===========  =====================
Record                                      Latency      Limit (specification)
==========================================  ===========  =====================
TU-12 increment, decrement, new data flag   10 cycles    8 cycles, missed
AU-4 increment, decrement, new data flag    7 cycles     8 cycles
==========================================  ===========  =====================

A word that waits for the grant adds one cycle for each cycle of waiting, and
a record that shares its cycle with another one leaves one cycle later
(specification, section 4.3).

Measured at the ports, from the time in a record's stamp field (section 4.4)
to the cycle in which the record is at ``event_valid``, such a record takes at
most 18 core cycles for an AU-4 and 21 core cycles for a TU-12. These figures
hold for the lane that sets the pace (the aligned lane whose frame start is
latest) at the nominal line rate, with no other record ahead and
``event_ready`` high. They add to the figures above the 7 or 8 cycles in which
the word waits in the deskew buffer for the next word of its lane, and 3
cycles in the head register, because the aligned lanes release the same
position together and the lane that sets the pace, holding the fewest words,
is granted last.

4.6 Order
---------

Records leave in the order in which they reach the event FIFO. The order of
records that reach it in the same cycle is free. The records of one AU-4 or
one TU-12 leave in the order of their events. The line records of one lane
(codes 0x01 to 0x09) leave in the order of their events, and codes raised in
the same cycle leave lower code first.

5 Demap output
==============

5.1 Channels
------------

Demap channel c (0 to ``DEMAP_CHANNELS`` - 1) is set by its channel register
(section 6.3). When enabled it selects one TU-12 by its number
63 * a + j (0 to 4,031). A channel set to a number above 4,031 never matches.
Two channels set to the same TU-12 each receive its bytes.

The channel receives every VC-12 byte of its TU-12 in line order: the 140
bytes of each multiframe from V5 on, the negative justification byte V3 when it
carries data, and the positive justification byte only when it is not stuff.
V1, V2, V4 and stuff bytes are never sent. No byte is sent while the TU-12 is
in AIS or LOP or its AU-4 suspends TU-12 interpretation (specification,
section 3.6).

The bytes are packed eight to a block. The first block after the channel is
enabled starts with the first byte that arrives after the write, which need
not be V5. Every write to a channel's ``DEMAP_CHANNEL`` register drops the
channel's partly filled block, whether or not it changes the setting, and a
disabled channel fills no block. A block already complete or in its ring is
still sent.

5.2 Transfers
-------------

A word is transferred on a rising edge of ``core_clk`` at which
``demap_valid`` and ``demap_ready`` are both high, and the handshake follows
the rules of section 4.1. Each block is sent as two words in consecutive
transfers, both with ``demap_channel`` = c:

=======  ===================  =================================================
Word     ``demap_data``       Bytes
=======  ===================  =================================================
first    [31:24] ... [7:0]    block bytes 0, 1, 2, 3
second   [31:24] ... [7:0]    block bytes 4, 5, 6, 7
=======  ===================  =================================================

Byte 0 is the earliest byte on the line. Blocks of one channel leave in the
order they were filled. The order between channels is free.

5.3 Rings
---------

Each channel's blocks wait in its own ring in the 256-entry demap buffer. A
ring holds the largest power of two of blocks not above
256 / ``DEMAP_CHANNELS``, as the table below shows.

==================  ====================
``DEMAP_CHANNELS``  Blocks per ring
==================  ====================
32                  8
64                  4
96                  2
==================  ====================

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase handshake on ``mgmt_clk``. Each access goes
through these steps:

1. The host drives ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``
   and raises ``reg_req``. It holds all of them until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``.

The host starts a new access only after ``reg_ack`` has fallen. Every access
is acknowledged, including one to an unused address. ``reg_ack`` stays low
while the domain that holds the addressed register is in reset. The one
exception is an answer that the core side raised before the core domain
entered reset, which can still raise ``reg_ack`` at one of the first three
``mgmt_clk`` edges of that reset (section 10.3).

Every register lives on ``core_clk``, so each access crosses to the core and
back. Accesses to the core memories wait for a cycle that the pipeline leaves
free, and an access to an unused address is acknowledged after 4 core cycles.
No upper bound is given for the wait. A read of ``AU4_COUNTERS1``,
``AU4_COUNTERS2`` or ``DEMAP_LOSS`` waits for a cycle in which its counter
array takes no update, which can take about 500 core cycles during a burst of
V5 bytes with BIP-2 errors or REI. An access to a memory that is still
being initialized after a core reset waits until the sweep ends (section 10.2).

6.2 Address map
---------------

Addresses are 16-bit word addresses and data is 32 bits wide. The map is given
below. Here lane is 0 to 3, a is the global AU-4 number (0 to 63) and c the
demap channel. An address not in the table reads 0 and ignores writes. A write
to a read-only register is ignored. Register bits not listed read 0.

==================  ====================  =======  ==============================
Address             Name                  Access   Reset
==================  ====================  =======  ==============================
0x0000              ``ID``                R        0x50545201
0x0001              ``CONTROL``           RW       0x0000000F
0x0002              ``SCRATCH``           RW       0
0x0010 + lane       ``LANE_STATUS``       R        0
0x0014 + lane       ``LANE_OCCUPANCY``    R, RC    0
0x0100 + 8*lane+n   lane counters         R, RC    0
0x0200 + a          ``AU4_STATE``         RW       state LOP, pointer 0, phase
                                                   0 and unknown
0x0240 + a          ``AU4_CONTEXT``       RW       0
0x0300 + a          ``AU4_COUNTERS1``     R, RC    0
0x0340 + a          ``AU4_COUNTERS2``     R, RC    0
0x0400 + c          ``DEMAP_CHANNEL``     RW       0 (disabled)
0x0500 + c          ``DEMAP_LOSS``        R, RC    0
0x0600              ``EVENT_LOST``        R, RC    0
0x2000 to 0x3FFF    TU-12 context         RW       reset context
0x4000 to 0x40FF    BIP-2 accumulator     RW       0
==================  ====================  =======  ==============================

RC marks a register that a read clears. The value read is replaced by the
increments of the read's own cycle, so no count is lost or counted twice. A
read of an AU-4 or channel counter is made in a cycle without an update of it,
so that counter restarts at 0. Every counter saturates at its largest value.

Each block below is answered by the unit that holds it. An address outside
these blocks is acknowledged after 4 core cycles, reads 0 and ignores writes.
Inside a block, an address without a register (lane counters 6 and 7, a
channel at or above ``DEMAP_CHANNELS``) is acknowledged by its unit and reads
0.

================  ================================================
Block             Registers
================  ================================================
0x0000 to 0x0002  ``ID``, ``CONTROL``, ``SCRATCH``
0x0010 to 0x0017  ``LANE_STATUS``, ``LANE_OCCUPANCY``
0x0100 to 0x011F  lane counters
0x0200 to 0x027F  ``AU4_STATE``, ``AU4_CONTEXT``
0x0300 to 0x037F  ``AU4_COUNTERS1``, ``AU4_COUNTERS2``
0x0400 to 0x04FF  ``DEMAP_CHANNEL``
0x0500 to 0x05FF  ``DEMAP_LOSS``
0x0600            ``EVENT_LOST``
0x2000 to 0x3FFF  TU-12 context
0x4000 to 0x40FF  BIP-2 accumulator
================  ================================================

6.3 Fields
----------

The fields of the configuration and status registers are given below.

==================  =======  ===================================================
Register            Bits     Field
==================  =======  ===================================================
``ID``              31:0     0x50545201
``CONTROL``         3:0      lane enable, bit N for lane N
``SCRATCH``         31:0     free for software
``LANE_STATUS``     0        lock (``lineN_lock`` synchronized)
``LANE_STATUS``     1        in frame
``LANE_STATUS``     2        LOF
``LANE_STATUS``     3        aligned
``LANE_STATUS``     4        out of range
``LANE_STATUS``     25:16    differential delay in words, taken at each row
                             start (0 when not aligned)
``LANE_OCCUPANCY``  3:0      elastic buffer occupancy, minimum, words
``LANE_OCCUPANCY``  7:4      elastic buffer occupancy, maximum, words
``LANE_OCCUPANCY``  25:16    deskew buffer peak depth, words (saturates at
                             1,023)
``AU4_STATE``       9:0      active pointer (a write above 782 leaves it
                             unchanged)
``AU4_STATE``       11:10    state: 0 NORMAL, 1 AIS, 2 LOP (3 is not used)
``AU4_STATE``       13:12    TU multiframe phase of the current VC-4
``AU4_STATE``       14       multiframe phase known
``DEMAP_CHANNEL``   31       enable
``DEMAP_CHANNEL``   11:0     TU-12 number, 63 * a + j
==================  =======  ===================================================

The elastic buffer occupancy is the number of words that the core side sees
in the buffer at each of its reads, the word read included. It holds its value
between reads. The occupancies in ``LANE_OCCUPANCY`` are extremes since the
last read of the register (or the reset). Let cycle t be the cycle in which
the deskew control takes a read of the register. The read returns the
extremes up to cycle t - 1, and both elastic extremes and the peak depth
restart from the values of cycle t + 1. The values of cycle t itself are in
neither read, so the next peak depth can be one word lower than the true
peak. The differential delay may move by one word from row to row.

The peak depth field is 10 bits wide and saturates at 1,023. A lane that
holds all 1,024 words therefore reads 1,023, the same as a lane one word
short of full. A full lane is marked by the ``EV_DESKEW_OVERFLOW`` raised when
the next word finds it full and is dropped (section 9.2).

While ``AU4_STATE`` bit 14 is 0, bits [13:12] hold the phase last taken from
an H4 or written, and 0 after a core reset until then.

The counter registers are given below. All are read-only and cleared by a
read.

======================  =======  =============================================
Register                Bits     Count
======================  =======  =============================================
lane counter n = 0      15:0     B1 bit errors
lane counter n = 1      15:0     B2 bit errors
lane counter n = 2      15:0     OOF events
lane counter n = 3      15:0     words dropped by elastic buffer overflow
lane counter n = 4      15:0     lock losses
lane counter n = 5      15:0     deskew overflows
``AU4_COUNTERS1``       15:0     B3 bit errors
``AU4_COUNTERS1``       31:16    BIP-2 bit errors of all TU-12s of the AU-4
``AU4_COUNTERS2``       15:0     V5 bytes with REI set, all TU-12s of the AU-4
``AU4_COUNTERS2``       23:16    AU-4 increments
``AU4_COUNTERS2``       31:24    AU-4 decrements
``DEMAP_LOSS``          15:0     blocks dropped by a full ring
``EVENT_LOST``          15:0     records dropped by the full event FIFO
======================  =======  =============================================

Lane counters 6 and 7 of each lane read 0. Demap registers of a channel at or
above ``DEMAP_CHANNELS`` read 0.

6.4 Context and accumulator words
---------------------------------

The TU-12 context of global AU-4 a and TU-12 j is a 39-bit word. Its bank is
a[0] and its entry is (a >> 1) * 63 + j (0 to 2,015). It is reached at
0x2000 + 0x1000 * bank + 2 * entry + half. Half 0 holds bits [31:0], half 1
holds bits [38:32] in [6:0]. For example, a = 5 and j = 10 give bank 1 and
entry 136, at 0x3110 and 0x3111. Entries 2,016 to 2,047 of each bank are
reserved.

The BIP-2 accumulator of the same TU-12 is two bits of a 64-bit word in a
two-port register file. Its bank is a[0], its word is entry >> 5, and its bits
are [2k+1:2k] with k = entry & 31. Bit 2k+1 holds the running parity checked
against V5 bit 1 (``data[7]``), bit 2k the one checked against V5 bit 2
(``data[6]``). The word is reached at 0x4000 + 0x80 * bank + 2 * word + half,
with half 0 for bits [31:0] and half 1 for bits [63:32]. The example TU-12
above uses bits [17:16] at 0x4088.

The AU-4 context (``AU4_CONTEXT``, 28 bits in [27:0]) holds the candidate
pointer and the consecutive counts of the AU-4, and the TU-12 context holds the
TU-12's pointer state. The bit layout of these two words belongs to the
interpreters and is not part of this interface. They are read and written as
whole words for saving and restoring state. A word read back is the word last
written unless the pipeline has updated it since. Every TU-12 context entry
reads the same reset word after a core reset, which encodes state LOP, pointer
0 and all counts zero.

A TU-12 context write sets the addressed half from ``reg_wdata`` and leaves
the other half as it stood just before the write. Bits [30:27] hold the V1
byte last received, from which the next V2 is decided. A half-0 write sets
them with the rest of bits [31:0], and a half-1 write leaves them unchanged.
Unlike the rest of the word, these four bits have a fixed meaning, given in
the table below, so that software and a testbench can write a V1 of their
choice.

=======  ==========  =========================================================
Bits     Field       Value
=======  ==========  =========================================================
30:29    V1 class    0: NDF invalid, 1: NDF normal (at least three of the four
                     NDF bits, the first four of the byte, match 0110), 2: NDF enabled (at least three
                     match 1001), 3: the byte was all ones
28:27    V1 value    pointer bits 9 and 8, the last two bits of the V1 byte
=======  ==========  =========================================================

A write to any state (``AU4_STATE``, ``AU4_CONTEXT``, a TU-12 context or a
BIP-2 accumulator) is exact when the pipeline does not touch that state, and
for a TU-12 context that holds in all 39 bits. The pipeline does not touch it
when the lane is disabled, or for a TU-12 while its AU-4 suspends TU-12
interpretation. Section 7 gives the outcome otherwise.

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where it says the order is free, a testbench must accept
either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Register write to a TU-12 context while a V byte (V1 to V4) of the
       TU-12 is processed
     - The register write reads the 39-bit word, replaces the addressed half
       and writes the whole word to the bank once that bank's write queue is
       empty and no V byte of the TU-12 is between its context read
       and its queue entry. If the pipeline writes the entry at or after the
       register read, the access reads it again before it writes. The
       register write and the pipeline's update therefore take effect one
       after the other, in a free order. If the register write comes second,
       its half replaces the update's value of that half, so a half-0 write
       replaces the update whole.

       A half-0 write that lands between a V1 and its V2 decides that V2
       from the written word, V1 fields (bits [30:27]) included. The V2's
       event record can then differ from the one that the received V1 would
       give, or not be sent at all. From the first write between the V1 and
       the V2 on, a testbench must accept any record of that V2, or none.
       The V1 fields of a write at any other time are replaced by the next
       V1 before a V2 reads them. After an ``AU4_STATE`` write, a V2 of the
       AU-4 that comes before the next V1 is lone (specification, section
       3.5) and reads no V1 fields either.
   * - Register read of a TU-12 context entry while a write of it waits in the
       write queue
     - The read returns the queued word (read bypass on address match), which
       is the newest value of the entry. Bits [38:32] of a queued word read 0.
   * - Register read of a TU-12 context entry while a V byte of the TU-12
       is between its context read and the write queue
     - The read returns the entry as it stands before that byte's update. The
       order is free.
   * - Pipeline write of a TU-12 context entry after a register write
     - The pipeline writes the entry at every V byte of the TU-12 that
       changes any of the 32 bits of its own state, the hold-off count, the
       V1 fields and the first-V5 mark included. That write clears bits
       [38:32], so bits [38:32] written by the port read back as written only
       until then, and as 0 from then on.
   * - Register write to a BIP-2 accumulator word between the pipeline's read
       and write of it
     - The register write covers one half of the word (16 TU-12s). The
       pipeline writes only the two bits of its own TU-12 (write mask). The
       register write's bits of the other 15 TU-12s of its half stand, and the
       other half is not touched. In the two bits of the pipeline's TU-12 the
       pipeline's update of the old value wins.
   * - Register read of a BIP-2 accumulator word in the cycle in which the
       pipeline writes it
     - The read returns the word before that write. The order is free.
   * - Register write to ``AU4_STATE`` while the pipeline updates the same
       AU-4
     - The write is applied to the AU-4's flops once no word of its pair of
       AU-4s is between the issue register and the update stage, after the
       acknowledge. The order against a pointer byte of the AU-4 is free.
       Each field ends with the value of one of the two, never a mix of bits.
       A pointer value above 782 leaves the pointer as it was. The write also
       makes the TU-12s of the AU-4 wait for a V1 multiframe before their next
       V2 decision, as after any change of state. The phase field sets the
       phase of the VC-4 in which the write is applied, and the phase that an
       H4 has already announced for the next VC-4 stands. A word read in one
       VC-4 and written back in the next therefore gives that VC-4 the phase
       of the one before, so a save and restore changes nothing only when no
       J1 of the AU-4 falls between the read and the write.
   * - Register access to ``AU4_STATE`` or ``AU4_CONTEXT`` while the AU-4
       context engine serves AU-4s
     - The access is taken in a cycle in which the engine starts no service
       and has none in flight, so it never meets an engine decision on one
       AU-4. An access can wait while AU-4s are pending. A pointer that is
       pending when ``AU4_CONTEXT`` is written is judged against the written
       word. The order between the access and a later H2 is free.
   * - Register write to ``DEMAP_CHANNEL`` c while bytes of its TU-12 arrive
     - The write is taken when channel c comes round in the channel table,
       within ``DEMAP_CHANNELS`` cycles. Bytes that arrive up to that cycle are
       matched against the old setting, and later bytes against the new one.
       The partly filled block is dropped, so no block holds bytes of both
       settings. A block completed before the write is still sent.
   * - Register read of a lane counter in a cycle in which it increments
     - The read returns the count before that cycle's increment, and the
       counter then holds that increment alone (clear on read), so no count is
       lost.
   * - Register read of ``AU4_COUNTERS1``, ``AU4_COUNTERS2`` or
       ``DEMAP_LOSS`` while its array is updated
     - The read waits for a cycle without an update of its array (section
       6.1), returns the count up to that cycle and restarts the fields that
       it reads at 0. The other fields of the AU-4 keep counting. An update in
       the next cycle adds to the cleared fields, so no count is lost.
   * - Register read of ``EVENT_LOST`` in a cycle in which records are dropped
     - The read returns the count before that cycle's drops, and the register
       then holds those drops alone.
   * - Read of ``LANE_OCCUPANCY`` as the occupancy changes
     - The read returns the extremes up to the cycle before the deskew
       control takes it. The new extremes start one cycle after that cycle
       (section 6.3).
   * - Several event records in one cycle
     - Pipeline records are kept unless the FIFO is full. A line or loss
       record waits for a free entry. An AU-4 ``EV_AU4_NEW_POINTER``,
       ``EV_AU4_AIS`` or ``EV_AU4_LOP`` record waits in a holding register of
       one record, and is dropped and counted if it finds that register
       still occupied. Their order is free (section 4.6).
   * - Several lanes ready to issue a word
     - The lane with the most words in its deskew buffer goes first, ties to
       the lowest lane number. This sets no order visible at the ports beyond the
       time stamps, which do not depend on it.
   * - Register access to a memory or counter array during its sweep after a
       core reset
     - The access waits until the sweep ends and then sees the reset value
       (section 10.2). Writes to the counter arrays are acknowledged at once
       and ignored, as at any time.
   * - A full event FIFO, a full demap ring, a full deskew buffer
     - Sections 8 and 9.2.

8 Full queues
=============

Full queues never stall the core. Each one drops what does not fit, counts it
and reports it.

The event FIFO holds 32 records. When it is full, every new pipeline record
(AU-4 increment, decrement and new data, every TU-12 event) is dropped and
counted, both in ``EVENT_LOST`` and in the FIFO's own loss count. A line event
that repeats while its earlier record has not yet been formed is dropped and
counted in the same way, and so is an ``EV_AU4_NEW_POINTER``, ``EV_AU4_AIS`` or
``EV_AU4_LOP`` record that finds the previous one of these still waiting for an
entry. While the loss count is not zero, an ``EV_RECORDS_LOST`` record with the
count in its info field (saturating at 16,383) takes the first entry that the
pipeline records of a cycle leave free, behind those records, and the count
restarts. Below saturation the info fields of all ``EV_RECORDS_LOST`` records
add up to the records dropped. Holding ``event_ready`` low during the all-TU-12
burst of the specification (section 6.1) fills the FIFO.

When a channel's block finds its ring full, the block is dropped and
``DEMAP_LOSS`` of that channel counts it. Other channels are not affected.

Neither the demap nor the event output ever loses or repeats a transfer
because of the ready pattern. ``event_ready`` and ``demap_ready`` may toggle in
every cycle.

9 Line failure
==============

9.1 Loss of lock
----------------

``lineN_lock`` is synchronized to ``core_clk``. One cycle after the
synchronized lock falls, an enabled lane raises ``EV_LOCK_LOST`` (stamped as
in section 4.4), counts a lock loss, clears ``LANE_STATUS`` bits 0 and 3 and
leaves alignment. No word is written while lock is low. The words still in the
lane's deskew buffer are released to the core at the nominal line rate (1,944
words every 10,000 cycles), so the pointer events of the last 6 us before the
failure are still reported, each with its own stamp. Because no word reaches
the framer, the lane stays in frame and no LOF is declared while lock is low.
A lane that goes out of frame is drained in the same way.

When ``lineN_lock`` rises again, the lane reports ``EV_LOCK_RESTORED``. The
first word written after that carries a gap flag through the elastic buffer,
and the framer goes out of frame at once (``EV_OOF``). The lane then finds the
frame again and rejoins alignment at a later frame start
(``EV_DESKEW_ALIGNED``). Because the framer leaves frame on the first word
after the gap, no error is counted from a wrong frame position.

9.2 Deskew overflow
-------------------

A lane whose deskew buffer reaches 1,021 of its 1,024 words is taken out of
alignment with ``EV_DESKEW_OVERFLOW``, released alone at minimum depth and
realigned at a later frame start. If its buffer still fills, the word that
finds it full is dropped with a second ``EV_DESKEW_OVERFLOW``, the lane is
drained as in section 9.1 and starts again at a later frame start. Each event
counts a deskew overflow. Other lanes are not disturbed. ``LANE_OCCUPANCY``
shows a full lane as 1,023 words (section 6.3). The specification (section
6.2) describes the one known case that can cause this.

10 Resets
=========

10.1 Reset of each domain alone
-------------------------------

Each reset port is asynchronous at the pin and synchronized in its own clock
domain. A domain enters reset two edges of its clock after its pin falls and
leaves it two edges after the pin rises. The pin must stay low for at least
three cycles of its clock. A reset of one domain leaves the other domains
running. No port accepts a transfer while the logic behind it is in reset.

The table below gives the effect of each reset alone, in mid-traffic, and what
the first access after it sees.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Effect
     - First access after the reset ends
   * - ``rx_rstN_n``
     - Lane N's input registers and the write side of its elastic buffer are
       reset, and the elastic buffer is cleared on both sides by a handshake.
       The lane's words are dropped. The lane is treated as unlocked, with the
       loss-of-lock outcome of section 9.1, which counts a lock loss.
       Registers and counters are not reset, and the other lanes are not
       touched.
     - ``EV_LOCK_RESTORED`` is reported if ``lineN_lock`` is high. Words are
       dropped, without an event, until the clear handshake ends a few
       ``rx_clkN`` cycles later. The first word written after that carries
       the gap flag, and the lane goes out of frame at once. The register
       port is not affected.
   * - ``core_rst_n``
     - Every unit on ``core_clk`` is reset: framers, deskew, the pipeline,
       counters, registers, the event FIFO, the demap rings and the channel
       table (every channel disabled, TU-12 number 0). ``CONTROL`` returns to
       0xF and ``core_time`` to 0. All four elastic buffers are cleared on both
       sides by a handshake. Line words are dropped, ``demap_valid`` and
       ``event_valid`` are low and ``reg_ack`` stays low. The pipeline then
       sweeps its memories for 2,048 cycles and issues no word meanwhile.
     - Registers show their reset values. An access to a memory or counter
       array waits until its sweep ends (section 10.2) and then reads the
       reset word. Every AU-4 is in LOP with pointer 0 and phase 0 (not
       known), no run is live, and every TU-12 context holds the reset context.
       The lanes start a new frame search, and each lane whose ``lineN_lock``
       is high reports ``EV_LOCK_RESTORED``. ``demap_valid`` and
       ``event_valid`` stay low until the first block or record.
   * - ``mgmt_rst_n``
     - Only the register port handshake is reset. Registers, counters and
       contexts keep their values. ``reg_ack`` is low. An access that the
       reset interrupts may or may not be performed, and its acknowledge is
       never delivered.
     - A request is taken, but is passed to the core only after a
       synchronized idle level shows that the core side has finished any
       older access. It is then served normally and never receives the older
       access's acknowledge or data.

10.2 First access after a core reset
------------------------------------

After a core reset each memory and counter array is swept before the
register port reaches it. The table below gives the wait of the first access
to each block, counted in core cycles from the first cycle after the core
domain leaves reset, and what it reads. The crossing of the request from
``mgmt_clk`` comes on top, and the mgmt side takes a new request only once
the synchronized core-idle level shows.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Block
     - Wait
     - First read
   * - ``ID``, ``CONTROL``, ``SCRATCH``, ``LANE_STATUS``,
       ``LANE_OCCUPANCY``, lane counters, ``EVENT_LOST``
     - 12 cycles (no request is taken before)
     - the reset values of section 6.2
   * - ``AU4_STATE``, ``AU4_CONTEXT``
     - 64 cycles (AU-4 context cleared)
     - LOP, pointer 0, phase 0 and unknown, context 0
   * - ``AU4_COUNTERS1``, ``AU4_COUNTERS2``, ``DEMAP_LOSS`` (reads)
     - ``DEMAP_CHANNELS`` cycles (one row per cycle)
     - 0
   * - ``DEMAP_CHANNEL``
     - ``DEMAP_CHANNELS`` cycles, then until the channel comes round
     - 0 (disabled, TU-12 number 0)
   * - BIP-2 accumulator
     - 64 cycles
     - 0
   * - TU-12 context
     - 2,048 cycles
     - the reset context
   * - an address outside every block
     - 4 cycles after the access starts
     - 0

10.3 Register access across a core reset
----------------------------------------

A register access that is pending or in progress when the core domain enters
reset is acknowledged once, in one of two ways.

* If the core side raised its answer before it entered reset, and the mgmt
  side samples that answer, ``reg_ack`` rises at one of the first three
  ``mgmt_clk`` edges after the core domain enters reset. A read returns the
  value from before the reset. The access is not performed again.
* Otherwise the answer is lost with the reset, and ``reg_ack`` rises after
  the core reset ends. The mgmt side holds the request until an acknowledge
  with its own sequence bit returns, and the core side performs the access
  again once it has been out of reset for 12 ``core_clk`` cycles.

A write can therefore be applied before the reset and lost with it, or
applied to the reset state after it. A read returns a value from before or
after the reset.
