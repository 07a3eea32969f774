===============================
Captivator-PTR specification
===============================

1 Design
========

1.1 Function
------------

Captivator-PTR is the receive analyzer of a transport network tester, one per
chip. It takes four STM-16 lines, aligns them to one frame slot, and interprets
the pointers of their 64 AU-4s and 4,032 TU-12s. It checks B1, B2, B3 and
V5 BIP-2, reports pointer and line events as time-stamped records, and copies
up to ``DEMAP_CHANNELS`` selected VC-12s to the pattern analyzer. It is one flat
block, ``ptr_analyzer``, in ASAP7 at a core clock of 800 MHz, with ten SRAM
macros. The plan allowed about 50,000 placed instances, and the design is
larger (section 1.3). The ports and registers are specified in
doc/interface.rst.

1.2 Data flow
-------------

Each line word passes through its own lane: an elastic buffer that moves it
from the line's recovered clock to ``core_clk``, a framer (alignment,
descrambling, B1 and B2) and a deskew buffer. The deskew control releases the
lanes so that they present the same frame position together, and measures each
lane's differential delay to one word over a 6 us window. It issues one lane
word (two bytes) per core cycle to the core pipeline. At full load the four
lanes fill 7 of 9 core cycles (4 x 155.52 / 800 = 0.778).

The core pipeline runs through the AU-4 interpreter, the TU-12 interpreter, and
then the BIP-2 accumulator and the demapper side by side. Events go to the
event queue and counts to the counters. The two bytes of a word always belong
to two AU-4s of opposite parity, so every per-byte memory is split in two banks
by AU-4 parity and each bank sees at most one byte per cycle.

1.3 Size
--------

The first synthesis of the complete RTL, at 64 demap channels, measured the
cells, flip-flops and standard cell area (macros excluded) given below,
against the plan's estimate.

===========================================  ========  ========  ======  =======
Unit                                         Plan      Cells     Flops   um2
===========================================  ========  ========  ======  =======
four lanes (elastic buffer, framer)          11,000    15,323    4,996   2,522.7
deskew control                               2,000     7,374     1,456   985.8
AU-4 interpreter                             6,000     18,272    4,359   2,619.6
TU-12 interpreter and BIP-2                  6,000     10,075    2,288   1,423.3
demapper (64 channels)                       13,000    14,391    5,925   2,723.4
event queue and counters                     5,000     26,090    9,407   4,424.6
register port                                2,000     728       251     121.0
top and reset synchronizers                  -         536       12      31.8
total synthesized                            45,000    92,789    28,694  14,852.4
===========================================  ========  ========  ======  =======

The plan's first estimate of 45,000 synthesized cells and 50,000 placed
instances left out most of the state that the function needs: the per-AU-4
pointer, phase, pending and B3 state of the AU-4 interpreter (64 AU-4s), the
B2 parity rings of the framers (768 flops per lane), and the lane, AU-4 and
channel counters (6,971 flops), with the 32-record event FIFO beside them.
Nothing is padded or removed to meet either figure.

``DEMAP_CHANNELS`` is set to 32, the value in the allowed range of 32 to 96
nearest the first estimate. A synthesis at 32 channels gave 85,004 cells,
25,292 flip-flops and 13,362 um2, and a channel costs about 240 cells. The
planned size is therefore restated as about 90,000 synthesized cells and about
100,000 placed instances at 32 channels, once clock trees, hold and repair
buffers and taps are added. The sign-off limit on cells is twice the
synthesized figure (180,000).

1.4 RTL freeze
--------------

The RTL froze at commit 7c1320c, the last change to ``rtl/``. Synthesis, the
layout and the sign-off runs since then use it unchanged. A later change to
the RTL needs a reason from a report, a review finding or a failing run, and
is recorded with the run that shows it. Release 1.1 changes the RTL once
more, for clock gating (section 8.2), on the power report of run
``release_1_0``. Release 1.4 changes it for exact TU-12 context writes
(section 5.3) and for five faults seen at the ports (record
``repairs_1_4``), and the block is laid out again. The coverage check runs on every landing
from the freeze on, but gives no figure while the run with offset pointers
fails at the known limit of section 6.2, because the sign-off command
measures line and branch coverage only when every bench run passes.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has six clock domains, given below. They are asynchronous to each
other.

==============  ==========  ====================================================
Clock           Period      Domain contents
==============  ==========  ====================================================
``rx_clk0..3``  6.429 ns    lane N input registers, elastic buffer write side
``core_clk``    1.25 ns     everything else, all ten SRAMs
``mgmt_clk``    5.0 ns      register port handshake
==============  ==========  ====================================================

The rx period is that of 155.52 MHz at +100 ppm (1 / 155.5356 MHz =
6.429 ns). Clock uncertainty is 38 ps for setup on ``core_clk``, 150 ps on the
other clocks, and 8 ps for hold.

2.2 Modes
---------

Two modes are signed off. In ``func`` all six clocks run at the periods above
and ``scan_en`` is 0. In ``shift`` every clock port is driven at 100 MHz
(10 ns) and ``scan_en`` is 1. Every scan chain stays inside one clock domain,
so no lockup latch is needed.

``scan_en`` is also the test enable of every clock gate (section 8.2), so in
``shift`` every gate is open and every flip-flop shifts on each clock edge.

In both modes ``scan_en`` is a constant, held by case analysis, because the
chip changes it only with the clocks stopped between shift and capture. It is
therefore no timed input of either mode and has no port budget. The layout
flow alone times it as a core_clk input with 40% of the period (0.5 ns), and
bounds it to 1.0 ns into the other domains without a hold check. That keeps
its buffer tree within a bound and lets repair see the shift paths beside the
functional ones (run ``scan_en_case``).

2.3 Resets
----------

Each domain has its own active-low reset port. It is asynchronous at the pin
and passes through a two-flop ``reset_sync`` in its own domain, so both
assertion and release take two clock edges. All flops use synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A reset of one domain
leaves the others running, and each clock runs while its domain is in reset.

The elastic buffer of lane N is cleared by a handshake whenever
``rx_rstN_n`` or ``core_rst_n`` is asserted. Each side holds its pointer and
its pointer synchronizers clear until the other side acknowledges, and the core
reset is stretched to at least three rx cycles before it crosses. A multi-bit
pointer jump therefore never reaches a live synchronizer. The outcome of each
reset at the ports is given in doc/interface.rst, section 10.

2.4 Crossings
-------------

Every crossing goes through ``sync_2ff`` or carries data that is held stable
and qualified by a synchronized signal. The crossings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Crossing
     - Form
     - Note
   * - elastic buffer write and read pointers (per lane)
     - 4-bit Gray, ``sync_2ff``
     - spread and length limits in section 8
   * - elastic buffer storage to core side
     - held data
     - read only after the write pointer has crossed
   * - ``lineN_lock`` to ``core_clk``
     - one bit, ``sync_2ff``
     - lock-loss detection
   * - core reset to rx side, handshake back
     - one bit each way
     - stretched to three rx cycles
   * - register request and acknowledge
     - held data, one sequence bit each way
     - plus a synchronized core-idle level for the mgmt side

3 Frame, overhead and pointer coding
====================================

The coding follows "Mecanismos de protección en redes digitales sincrónicas
SDH", sections 1.1.2 to 1.1.7, and "Структура заголовков и указателей цикла
передачи, часть 2". Bare section numbers below refer to the first of these.
This section gives only what the design uses, with the numbering that the RTL
and the testbench share.

3.1 Frame and words
-------------------

A lane's frame has 9 rows (0 to 8) of 4,320 bytes. Byte c of a row belongs to
STM-1 s = c mod 16 and to STM-1 column k = c div 16 (0 to 269). Word w
(0 to 2,159) holds bytes 2w (upper byte) and 2w + 1. The upper byte therefore
belongs to AU-4 s = 2 (w mod 8) and the lower byte to AU-4 2 (w mod 8) + 1,
both at column k = w div 8. The global AU-4 number is 16 * lane + s.

Row 0 holds A1 = 0xF6 at c = 0 to 47, A2 = 0x28 at c = 48 to 95, and J0/Z0
at c = 96 to 143 (section 1.1.7.2).

3.2 Scrambling, B1 and B2
-------------------------

The frame-synchronous scrambler has the polynomial 1 + x^6 + x^7. Its sequence
is x_0 to x_6 = 1 and x_n = x_(n-6) XOR x_(n-7). Data bit n, counted from the
first bit of row 0 byte 144, is XORed with x_n, to the last bit of row 8. Row 0
bytes 0 to 143 are not scrambled. The sequence starts 0xFE, 0x04.

B1 (row 1, c = 0) is the even BIP-8 over every byte of the previous frame as
transmitted (scrambled). B2 (row 4, c = 16j + s, j = 0 to 2) carries, for
STM-1 s, a BIP-24 over every descrambled byte of that STM-1 in the previous
frame, except rows 0 to 2 at k = 0 to 8. The byte at column k goes into BIP-8
number k mod 3, which is carried in B2 byte j = k mod 3. Both are placed
before scrambling and checked on the descrambled value ("Структура заголовков
и указателей цикла передачи, часть 2"). A B1 or B2 error count is the number of
bits that differ.

3.3 Framing
-----------

The framer searches all 16 bit offsets for the last three A1 and first three A2
bytes (F6F6F6282828). It goes in frame after 2 consecutive frames with the
pattern in the expected place. It goes out of frame (OOF) after 4 consecutive
frames with an errored pattern, and at once on a gap flag. The search runs on
every word, in frame too, and only a gap flag clears it, so after an OOF on
errored patterns a pattern that began before the OOF is found. LOF is declared
when OOF has lasted 24 frames and is cleared after 24 frames in frame. The LOF
timer counts frames of received words (19,440 words, 125 us at the line rate),
so no LOF is declared while no words arrive. A loss of lock is reported by its
own event instead (section 4.2).

3.4 AU-4 pointer and VC-4
-------------------------

The AU-4 pointer is in row 3: H1 at k = 0, H2 at k = 3, H3 at k = 6 to 8.
Columns k = 1, 2, 4 and 5 are ignored (section 1.1.2). H1H2 reads NNNN SS
IDIDIDIDID from H1 bit 7 on. The value is H1H2[9:0] with range 0 to 782. Its I
bits are the mask 0x2AA and its D bits 0x155. The NDF is enabled when NNNN
matches 1001 in at least 3 of 4 bits and normal when it matches 0110 in at
least 3 of 4 bits. SS is ignored. H1H2 = 0xFFFF is the AIS indication.

Payload byte q of an AU-4 runs from row 3 k = 9 to 269 (q = 0 to 260)
through rows 4 to 8, then rows 0 to 2 of the next frame, up to q = 2,348. This
pointer frame runs from row 3 of frame F to row 2 of frame F + 1. For the
active pointer p, VC-4 byte v = (q - 3p) mod 2,349, VC-4 row v div 261 and
VC-4 column v mod 261.

Justification is taken as follows (section 1.1.3):

* Increment accepted in pointer frame F: bytes q = 0 to 2 of F are stuff, and
  from q = 3 on the pointer is p + 1.
* Decrement: the three H3 bytes of row 3 carry VC-4 bytes (as q = -3 to -1
  with pointer p - 1), and from q = 0 on the pointer is p - 1.
* NDF accepted: the new pointer applies from q = 0 of F.

VC-4 column 0 is the POH (section 1.1.7.3): J1, B3, C2, G1, F2, H4, F3, K3, N1
in rows 0 to 8. Columns 1 to 8 are fixed stuff and null pointer columns.
Columns 9 to 260 are TU-12 columns (section 1.1.6): t = column - 9, TU-12
number j = t mod 63 and column within the TU-12 u = t div 63. The byte's
position in the TU-12's share of this VC-4 is b = 4 * row + u (0 to 35), and
b = 0 is the V byte.

B3 is the BIP-8 over all 2,349 bytes of the previous VC-4, POH included and
justification stuff excluded. H4 bits [1:0] give the TU multiframe phase of the
next VC-4 (0 to 3 for V1 to V4). The phase is known once one H4 has been
received after the AU-4 entered NORMAL, and it applies from the next J1. An NDF
or a new pointer accepted while the AU-4 is already in NORMAL keeps the phase
known. When such an NDF or new pointer ends a VC-4 before its H4, the next
VC-4 takes again the phase of the VC-4 that it ends: the phase that the last
H4 announced, or the one of an ``AU4_STATE`` write applied in the VC-4 that
it ends. After a break in the lane's words, the phase is not known until the
next H4, as after entering NORMAL. An H4 that is not the previous one plus 1
is taken as it is.

3.5 TU-12 pointer and V5
------------------------

A TU-12 multiframe spans 4 VC-4s with phase ph (section 1.1.4.2). A TU-12 byte
at (ph, b > 0) has VC-12 offset o = (35 ph + b - 36) mod 140, so offset 0 is
the byte right after V2. V5 is at the offset equal to the active TU-12
pointer. V1 (ph 0, b 0) and V2 (ph 1, b 0) hold the pointer with the same
coding as H1H2 and range 0 to 139. V3 (ph 2, b 0) is the negative
justification byte, (ph 2, b 1) the positive one, and V4 is never data.

TU-12 justification is decided at V2. On an increment, byte (ph 2, b 1) of the
same multiframe is stuff and the pointer is p + 1 from there on. On a
decrement, V3 of the same multiframe carries the VC-12 byte at offset
o(ph 2, b 1) - 1 under the new pointer p - 1. The old pointer stays in force
for the rest of the V2's own VC-4 (ph 1) and the new one from the next VC-4
on, whatever its phase, so a jump that skips ph 2 skips the justification
byte. An accepted NDF applies from (ph 1, b 1).

A V2 carries a pointer exactly when its AU-4 has had a V1 multiframe (ph 0)
since its last V2 multiframe, its last NEW_DATA, NEW_POINTER, AIS or LOP event
and its last ``AU4_STATE`` write. A jump of the multiframe phase clears
nothing. Any other V2 is lone. Such a lone V2 (``tu_bytes`` position 63,
``POSITION_LONE_V2``) makes no decision, raises no event and carries no VC-12
byte. It only ends a justification still pending from the previous V2.

V5 bits [7:6] are BIP-2 and bit [5] is REI. BIP-2 covers every byte of the
previous VC-12 from V5 to the byte before the next V5, with V3 only when it
carries data, without the positive stuff byte, and without V1, V2 and V4. BIP-2
bit 1 (against ``data[7]``) is the XOR of bits 7, 5, 3 and 1 of those bytes,
bit 2 (against ``data[6]``) the XOR of bits 6, 4, 2 and 0. The error count is
the number of the two bits that differ.

Each parity starts with one whole block. The first B1 and B2 after the framer
goes in frame are not checked. A B3 is checked only when the whole VC-4 that it
covers was summed in NORMAL, so the first B3 after the AU-4 enters NORMAL or
accepts an NDF or a new pointer, or after a break in its lane's words, is not
checked. The BIP-2 of the first V5 after a TU-12 enters NORMAL or accepts an
NDF or a new pointer is not checked, also when V2s come before it.

A cut of an AU-4's TU-12 bytes is a break in its lane's words, its return to
NORMAL, an NDF or a new pointer that it accepts (in NORMAL too), and an
``AU4_STATE`` write. After a cut, the BIP-2 of a V5 of the AU-4 is not checked
while no whole VC-4 of that V5's multiframe phase has passed since the cut.
The VC-4 in which the cut falls is not whole. After a break or a return to
NORMAL the phase is unknown until the next H4, so exactly the first V5 of each
TU-12 goes unchecked. When the phase stays known, a TU-12 whose V5 lies after
the cut in the VC-4 of the cut has that V5 and its next one unchecked, and one
whose V5 lies before the cut has its next V5 unchecked.

The REI of every V5 that is not checked is counted. Every other V5 is checked
against what was summed since the V5 before it, also after a repeat or jump of
the multiframe phase and after a justification that moves the V5. No parity
or REI is counted for an AU-4 or TU-12 outside NORMAL.

3.6 Pointer interpretation
--------------------------

AU-4 pointers are interpreted once per frame and TU-12 pointers once per
multiframe, with the same rules. Each AU-4 or TU-12 has a state (NORMAL, AIS
or LOP), an active pointer p, a candidate pointer and run counts. A run counts
consecutive pointers of one kind, and a pointer of any other kind ends it. Each
received pointer is taken by the first rule that matches:

1. AIS indication (all ones). Three in a row enter AIS (event AIS), unless
   already in AIS.
2. NDF enabled with a value in range, in any state. The state becomes NORMAL
   with p = value (event NEW_DATA).
3. In NORMAL, NDF normal with value = p. Nothing changes and every run ends.
4. In NORMAL, NDF normal, from the fourth pointer after the last change of p
   on. If at least 8 of the 10 value bits equal those of p XOR 0x2AA, p becomes
   p + 1 modulo 783 (140 for a TU-12) with event INCREMENT. If at least 8
   equal those of p XOR 0x155, p becomes p - 1 with event DECREMENT.
5. NDF normal with a value in range, in NORMAL only when the value differs
   from p, and in AIS or LOP for any value, p included. The value is a
   candidate, and a candidate of another value starts a new run. Three equal
   candidates in a row set NORMAL with p = value (event NEW_POINTER). This is
   also the way out of AIS and LOP.
6. Anything else (value out of range, NDF neither enabled nor normal, NDF
   enabled with a value out of range) is invalid, in every state. Eight in a
   row enter LOP (event LOP), unless already in LOP.

Every justification, NDF and new pointer counts as a change of p, even one
that keeps its value. No other rule applies, so a run of NDFs never leads to LOP. Every event record carries
the new p, or for AIS and LOP the old p. After a reset every AU-4 and TU-12 is
in LOP with p = 0.

An AU-4's INCREMENT, DECREMENT and NEW_DATA take effect at its H2. Its
NEW_POINTER, AIS and LOP take effect when the AU-4 context engine has served
it (section 5.4), which is well before the AU-4's payload starts even when
all 64 AU-4s are pending at once. A TU-12's decisions take effect at its V2.

A TU-12 is not interpreted (no context read, no event, no VC-12 byte) while
its AU-4 is in AIS or LOP or the AU-4's multiframe phase is not known.

4 Units and core pipeline
=========================

4.1 Units
---------

Each unit below is one module in one file. SRAMs, clock gates and
synchronizers are reached only through the wrappers in rtl/. The clock gates
of each unit are listed in section 8.2.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Unit
     - Clock
     - Function
   * - ``line_elastic_buffer`` (x4)
     - rx_clkN, core_clk
     - 8-word dual-clock FIFO with Gray pointers, gap flag, lock
       synchronizer, occupancy
   * - ``line_framer`` (x4)
     - core_clk
     - 16-offset A1A2 search, OOF and LOF, descrambler, B1 and B2, frame
       position of each word
   * - ``deskew_control``
     - core_clk
     - packs 4 words per deskew entry, finds frame starts, sets release
       depths, measures differential delay, stamps frames, issues one word per
       cycle
   * - ``au4_interpreter``
     - core_clk
     - AU-4 pointers of 64 AU-4s, B3, H4 phase, VC-4 column and TU-12 index
       of every byte, two-stage AU-4 context engine
   * - ``tu12_interpreter``
     - core_clk
     - TU-12 pointers of 4,032 TU-12s, V5 location, justification bytes,
       context write queues, memory sweep after reset
   * - ``bip2_accumulator``
     - core_clk
     - one-cycle read-modify-write of the two BIP-2 banks under a write
       mask, V5 compare and REI
   * - ``demapper``
     - core_clk
     - channel match of every byte, 8-byte staging per channel, rings in the
       demap buffer, valid/ready output
   * - ``event_queue``
     - core_clk
     - 64-bit records, up to four pipeline records and one other record per
       cycle, 32-record FIFO in four banks, loss count, valid/ready output
   * - ``counters``
     - core_clk
     - saturating counters per lane, per AU-4 and per demap channel, the
       last two in flip-flop arrays with shared adders
   * - ``register_port``
     - mgmt_clk, core_clk
     - four-phase handshake, request crossing, configuration registers, core
       register bus

4.2 Line side
-------------

The elastic buffer is written on ``rx_clkN`` when ``lineN_valid`` and
``lineN_lock`` are both high, and read on ``core_clk`` whenever it is not
empty. A word that finds the buffer full is dropped and reported. The first
word written after lock returns, after the write side leaves reset, or after a
dropped word carries a gap flag. The framer then goes out of frame at once, so
a gap never shifts the frame position silently. The occupancy figure is taken
at each read, the word read included, and holds its value between reads. The
framer takes one word per cycle when a word is present, about one cycle in
five.

A lane that is enabled, locked and in frame is written into its deskew buffer,
four words per entry, with entries aligned to the frame start (19,440 is a
multiple of 4). A partly filled entry is read from the packing register. A
frame position is released once every aligned lane holds it and at least one
more word. The lane whose frame start is latest sets the pace, and each other
lane holds D more words, where D is its differential delay. D is read at the
release of each row start, so it may move by one word from row to row.

A lane joins alignment at its next frame start if that start lies within 933
words (6 us), ahead or behind, of the write position of the latest aligned or
joining lane. A lane outside this window is out of range, is released alone at
minimum depth, and rejoins at a later frame start. An aligned lane whose D
exceeds 933 words at a row start, which a later lane joining can cause, leaves
alignment as out of range in the same way. A lane whose deskew buffer reaches
1,021 words leaves alignment with ``EV_DESKEW_OVERFLOW``, is released alone at
minimum depth and realigns at a later frame start. No other lane is disturbed.

When the synchronized ``lineN_lock`` falls, ``EV_LOCK_LOST`` is raised one
cycle later, and the lane leaves alignment. The words left in its buffer are
released at the nominal line rate. An accumulator adds 1,944 every cycle
modulo 10,000 and releases one word at each wrap (0.1944 words per cycle =
155.52 / 800). A lane that goes out of frame is drained in the same way, and
so is a lane whose full deskew buffer drops a word. A drained lane starts again
at a later frame start. Disabling a lane flushes its deskew buffer at once.

Word issue takes one lane word per cycle, never while the TU-12 interpreter
holds it, and serves the lane with the most words first (ties to the lowest
lane number). A 32-bit free-running counter, ``core_time``, is latched as a
lane's frame stamp when its frame start word is written into the deskew
buffer. Each issued word carries the stamp frame stamp + ((i * 21070) >> 12)
for its index i in the frame. The largest offset is (19,439 * 21,070) >> 12 =
99,995 cycles, one frame of 125 us.

4.3 Core pipeline and latency
-----------------------------

The pointer-byte-to-event latency must be at most 8 core cycles (switch timing
assumes it). It is counted from cycle 0, the cycle in which the pointer byte's
word leaves the deskew buffer, to the first cycle in which its record is at
``event_valid``. It applies without contention: the word is granted in its
first cycle in the head register, no other record is ahead and
``event_ready`` is high. A word leaves the buffer in the cycle in which
``fetch`` selects it from the packing register or from the SRAM's read data
for the head register. The core pipeline's stages are numbered from the
issue register, and every stage has about 12 to 15 simple gates.

=====  =====  ====================================================================
Cycle  Stage  Work
=====  =====  ====================================================================
0             deskew buffer read (``fetch``), word on the head register's input
1             head register, grant to the lane with the most words
2      0      issue register (``issue.valid``)
3      1      position decode: row, column, AU-4, VC-4 column from the pointer
4      2      AU-4 decision from per-AU-4 flops (H1 bits, p, state, hold-off)
5      3      AU-4 events and ``tu_bytes`` registered (``AU4_LATENCY`` = 3)
6      4      TU-12 context read returns (read issued in stage 3)
7      5      TU-12 decision, V5 and justification bytes
8      6      TU-12 events and VC-12 bytes registered, context write queued
9      7      record in the event FIFO, offered to the output register
10     8      ``event_valid`` and ``event_record`` at the port
=====  =====  ====================================================================

An AU-4 record thus reaches the port in cycle 2 + 3 + 2 = 7 and a TU-12 record
in cycle 2 + 3 + 3 + 2 = 10. The TU-12 path misses the limit by the two
cycles that the head and issue registers add ahead of the core pipeline, and
the target stands as a miss in ``signoff/pending``.

The latency check (``make latency``) measures this on the RTL and fails above
``LATENCY_LIMIT``, which is 8. A probe takes the cycle in which each word
leaves the buffer, the cycle in which it is in the issue register and the
first cycle in which each AU-4 or TU-12 increment, decrement or NDF record
shows at an idle event port, matched by lane and stamp. The results of the
testbench's latency run (run ``latency_buffer_read``) are given in the table
below.

==========  ==============================  ===================================
Record      From the buffer read,           From the issue register,
            without contention              every record at an idle port
==========  ==============================  ===================================
TU-12       10 cycles (1,008 records)       8 cycles worst (1,527 records)
AU-4        7 cycles (9 records)            5 cycles worst (10 records)
==========  ==============================  ===================================

The AU-4 increment, decrement and NDF decisions use only per-AU-4 flops,
never an SRAM read, so the AU-4 path has no stall in it. The candidate, AIS
and invalid runs of an AU-4 are kept in the AU-4 context and served by a
separate engine (section 5.4). Its events (NEW_POINTER, AIS, LOP) are outside
the 8-cycle limit.

A per-AU-4 run-live flop marks a run as live. Any pointer that ends a run,
including a normal pointer equal to p, clears it, and the engine takes the
context counts as zero when it is clear. In AIS and LOP every received pointer
goes to the context. Isolated invalid pointers therefore never add up to a
false LOP.

4.4 Event queue
---------------

The event FIFO holds 32 records in four banks, with entry n in bank n mod 4,
so the records of one cycle land in different banks. It takes up to four
pipeline records in one cycle (two AU-4 and two TU-12) and, in the same cycle,
one other record if the pipeline's records leave an entry free. That record
is the loss record if one is due, else the AU-4 context engine's record, else
a line record. Full queues never stall the core. A pipeline record that finds
the FIFO full is dropped and counted.

The engine's record waits for its entry in a holding register of one record.
The engine is never held by the event output (its ready is tied to 1). An
engine record that finds the holding register still occupied, as while the
FIFO stays full, is dropped and counted like a pipeline record.

Each line event (a lane and a code) sets its own pending bit, and one line
record is formed at a time from the pending bits. The lowest lane with a
pending bit is served first, and within a lane the oldest pending code, so
the line records of one lane leave in the order of their events. Codes raised
in the same cycle go lower code first. The record is stamped with
``core_time`` of the cycle in which its event was raised when nothing waits,
and later when the line path is busy. An event that repeats while its pending
bit is still set is dropped and counted like a pipeline record. Line records
wait for a free entry.

Whenever the loss count is not zero, an ``EV_RECORDS_LOST`` record is due. It
carries the count in its info field (saturating at 16,383), lane 0, AU-4 0 and
TU-12 63, and is stamped with ``core_time`` in the cycle it enters the FIFO.
The count then restarts, so below saturation the info fields of all loss
records add up to the records dropped.

A record presented to an empty queue is at ``event_valid`` two cycles later.
At the first edge it is written into its bank and copied into a register of
the next two records, and at the second edge it is loaded into the output
register. The event output register has 65 flops (64 record bits and valid)
and the demap output register 40. Each ready input drives only the load
enables of its output register and one flop that retires the transferred word
from the FIFO or ring a cycle later, through a small buffer tree. A full demap
ring drops the channel's new block and counts a loss for that channel.

4.5 Counters
------------

The 24 lane counters are registers with their own adders. The per-AU-4 counts
(B3, BIP-2, REI, increments and decrements) sit in flip-flop arrays of 32 rows
per AU-4 parity bank, and the per-channel demap losses in one array of
``DEMAP_CHANNELS`` rows. Each array has its own read-modify-write pipeline
and shares its adders between rows. Stage 1 reads the row, bypassed from the
write of stage 2, and stage 2 adds with saturation and writes the row back.
Only updates that change a count enter the pipeline.

A clear-on-read register read of an AU-4 counter takes a stage 1 slot in which
no update of its parity bank arrives, and a read of a channel counter one
without a demap loss. It returns the row as read and writes back the cleared
fields, so no count is lost or counted twice. During a burst of V5 bytes with
BIP-2 errors or REI, with such a V5 of the bank in every issued word, the read
can wait up to about 500 cycles. Lane counter reads are answered in the next
cycle.

4.6 Register port
-----------------

The register port crosses each request from ``mgmt_clk`` to ``core_clk`` with
a sequence bit that the acknowledge returns. The mgmt side takes only an
acknowledge whose bit matches, and after a mgmt reset it issues nothing until a
synchronized core-idle level shows. On the core side, ``register_port`` drives
a request on the internal register bus and holds it until the owning unit
acknowledges. Each owner decodes its own block and answers in a free memory
slot, and ``register_port`` itself answers an address outside every block
after 4 cycles. The blocks are listed in doc/interface.rst, section 6.2.

5 Memories and access budget
============================

5.1 Macros
----------

The ten macros are the kit's fakeram views, used through the wrappers below.
Their LEF and Liberty are used as they are. The kit's Verilog views are not
usable (a write ORs into the old word, the register file view is single-port
and the 64x28 view is empty), so each macro has its own behavioural model with
the LEF pin names, overwrite on write, output held between reads and, for the
register file, its write mask and old-word read during a write.

.. list-table::
   :header-rows: 1
   :widths: 16 24 7 28 25

   * - Memory
     - Macro (um)
     - Count
     - Content
     - Access
   * - deskew buffer (``sram_deskew``)
     - fakeram_256x64 (16.72 x 42.0)
     - 4
     - 1,024 words of one lane (6.58 us)
     - one write and one read per 4 words
   * - TU-12 context (``sram_tu12_context``)
     - fakeram7_2048x39 (20.33 x 166.6)
     - 2
     - 2,016 TU-12s of even or odd AU-4s, 39 bits each
     - one read per TU-12 byte of its parity, writes on change
   * - BIP-2 accumulator (``regfile_bip2``)
     - fakeregfile_64x64 (8.36 x 28.0), two-port
     - 2
     - 2 bits for each of 2,016 TU-12s, 32 per word
     - one read and one write per TU-12 byte of its parity
   * - AU-4 context (``sram_au4_context``)
     - fakeram7_64x28 (14.63 x 6.0)
     - 1
     - candidate pointer and run counts of 64 AU-4s
     - sequential engine only
   * - demap buffer (``sram_demap``)
     - fakeram_256x64 (16.72 x 42.0)
     - 1
     - per-channel rings of 8-byte blocks
     - about one write and one read per 710 cycles at 32 channels

Every macro has only a typical timing view, so its paths carry a 10% derate
and every SRAM timing figure in this document is an estimate. Clock to output
is 0.218 ns and setup 0.050 ns before derate (0.240 ns and 0.055 ns after).
Every pin of these macros is on M4 along the macro's west edge.

5.2 TU-12 context bandwidth
---------------------------

TU-12 bytes are 16 x 252 = 4,032 of every 4,320 bytes of a row. At full load
the core takes 4 x 155.52 / 800 = 0.7776 words per cycle, and each word has one
byte for each bank, so each bank is read in

   0.7776 x 4,032 / 4,320 = 0.726

of all cycles. That leaves 27.4% of the cycles for queued writes and register
accesses. The active pointer of every TU-12 is needed on every byte (V5 and
justification bytes), so it lives in the context and is read per byte.

5.3 Write queue
---------------

Context writes come only from V bytes (V1 to V4, the first byte of each
TU-12 in a VC-4), and only when the TU-12's context changes. V3 and V4 bytes
write only to end the first-V5 mark, which a V byte clears when the V5 at the
pointer in force lay in the previous VC-4 (section 3.5). A V3 that carries
the V5 after a decrement clears it itself. They wait in a queue per bank of 16 entries and drain in
cycles without a read of that bank. Reads bypass the queue on an address
match. A register write does not enter the queue. It reads the entry first
and is written to the bank once the queue of that bank is empty and no V
byte of its TU-12 is in flight (``writer_conflict``). The written word
takes the addressed half from the port and the other half from the entry as
read. A half-0 write therefore sets every bit of [31:0], the received V1
fields (bits [30:27]) included, and a half-1 write leaves [31:0] as read. If
the pipeline writes the entry at or after the register read, the access reads
the entry again before it writes. A write that lands between a V1 and its V2
decides that V2 from the written V1 fields (port interface, section 7).

Each word carries at most one byte per bank, so it adds at most one write to
each queue. A V byte is seen by the stall logic from stage 3, when it
leaves the AU-4 interpreter, until it enters the queue in stage 6. The words in
stages 0 to 2 (``AU4_LATENCY`` = 3) are not yet seen, and the stall is
registered, so one more word can be issued in the cycle in which it is
computed. The TU-12 interpreter therefore holds word issue from the cycle after

   occupancy + V bytes in stages 3 to 6 + 1 >= 16 - 3 = 13

With the sum at most 12, the writes that can still reach a queue are at most
12 + 3 = 15, one entry short of the depth, so no context write can be dropped.
Drains only lower the count.

5.4 AU-4 context
----------------

The single-port 64x28 AU-4 context keeps the candidate pointer and run counts.
Each AU-4 has a pending bit and its received H1 and H2 in flops. The context
engine serves the pending AU-4s in two stages. In the select cycle it reads
the AU-4's context word and takes its flops, and in the next cycle it decides,
writes the word back and forms the event record. A new AU-4 is selected in
every cycle without a write, so the port alternates between reads and writes
and a service starts every two cycles. The scan moves to the next pending
AU-4 of its group of eight, or to the next group.

The decision reaches the per-AU-4 flops through a state write, which waits
while a word of the same pair of AU-4s is between the issue register and the
update stage. A new H2 of the AU-4 under service makes the engine drop its
result, and the new pointer is served in its place. A register access to
``AU4_STATE`` or ``AU4_CONTEXT`` is taken in a cycle in which the engine
starts no service and has none in flight.

A probe on the testbench's AU-4 case run (``au4_cases``, since folded into
``collisions``) at RTL 7c1320c, with all 64 AU-4s pending together, measured 2.25 cycles per AU-4. The 64 were
served within 142 cycles of the first state write, and the longest wait from
an AU-4's H2 to its state write was 114 to 118 cycles. The H2 of AU-4 pair d
of a lane is at word 24 + d of row 3 and its payload starts at word 72 + d,
48 words or 48 x 5.144 = 247 cycles later, so the engine finishes well before
the payload that depends on it.

5.5 BIP-2 accumulator
---------------------

The accumulator update is one cycle by construction: the register file's read
data returns through the update logic to its write port. The path has
1.25 - 0.038 - 0.240 - 0.055 = 0.92 ns for the bit select, XOR and merge
(estimate). A read and a write of the same word on one edge return the old
word. No write-data bypass is needed, because the pipeline writes only its own
TU-12's two bits through the write mask, and the same TU-12 returns no sooner
than 504 cycles later (63 columns of 8 words of its lane).

5.6 Initialization
------------------

After a core reset the TU-12 interpreter writes every entry of both context
banks with the reset context (LOP, p = 0, counts zero) in 2,048 cycles, and
holds word issue meanwhile. The BIP-2 banks and the AU-4 context are cleared in
64 cycles. The demapper clears the enable and TU-12 number of every channel,
so ``DEMAP_CHANNEL`` reads 0, and the counter arrays are cleared one row per
cycle. The AU-4 multiframe phase flops reset to 0. A register access to a
memory still being swept waits for the end of the sweep. The words that
arrive meanwhile wait in the deskew buffers (at most 2,048 x 0.1944 = 398
words per lane).

6 Sizes and margins
===================

6.1 Deskew depth
----------------

The deskew buffer of a lane holds 1,024 words. The worst case that the design
covers is a change of every TU-12 in one frame (TU-AIS or a new pointer on all
TU-12s), with all AU-4 pointers equal and three lanes 6 us ahead of the fourth.
The V bytes of the 63 TU-12s of an AU-4 then fill 63 consecutive columns of one
row, which is 63 x 8 = 504 words of every lane. In these words both banks need
a read and a write for every byte, so the core passes 0.5 word per cycle.

The deskew control serves the lane with the least free space first. The three
deep lanes' bursts (3 x 504 = 1,512 words) take 1,512 / 0.5 = 3,024 cycles,
during which each deep lane receives 3,024 x 0.1944 = 588 words. Each deep lane
therefore grows by 588 - 504 = 84 words. The shallow lane's burst comes 6 us
later and does not overlap.

The depth a deep lane needs is given below.

=================================================  ========
Term                                               Words
=================================================  ========
differential delay, 6 us at 155.52 MHz +100 ppm    933
burst growth                                       84
minimum release depth                              1
drift between release depth updates (one row)      0.5
alignment resolution                               1
total                                              1,019.5
=================================================  ========

The total rounds to 1,020 of 1,024 words, a margin of 4 words. The drift term
comes from the largest rate difference, 200 ppm x 19,440 = 3.9 words per frame,
or 0.43 words per row. A lane that would still overflow is realigned alone
(section 4.2). A bench run of this case reports the peak depth of every lane.

6.2 Known limit: offset pointers
--------------------------------

The case above is not the worst one. With even AU-4s at pointer 0 and odd ones
at pointer 21 (63 columns later) and every TU-12 changing, the V bytes of the
two banks fall in two spans, one after the other. In each span one bank needs
a read and a write for every word, so the core passes 0.5 word per cycle for
1,008 words of every lane instead of 504. The three deep lanes' 3,024 words
take 6,048 cycles, each receives 6,048 x 0.1944 = 1,176 words and grows by
1,176 - 1,008 = 168 words. A deep lane then needs

   933 + 168 + 1 + 0.5 + 1 = 1,103.5, about 1,104 of 1,024 words.

This case cannot be met with the memory list of the design. Each way tried,
and the case that defeats it, is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Design
     - Case that defeats it
   * - Per-lane deskew buffers, word issue stopped while the write queue could
       fill (as built)
     - The three deep lanes reach 1,023 words and overflow. The bench run
       ``burst_offset`` reports ``EV_DESKEW_OVERFLOW`` on lanes 0 to 2.
   * - A split of the TU-12 context banks other than by AU-4 parity (by TU-12
       parity, or by AU-4 and TU-12 parity together)
     - Each context read serves the two bytes of one line word, one from each
       bank. Under any other split, two AU-4s whose pointers differ by an odd
       number of columns put both bytes of a word in one bank, and ordinary
       traffic with no pointer change at all falls to 0.5 word per cycle.
   * - One pool of 4,096 words shared by the four lanes in pages
     - Aligned lanes release their spans together. Lanes 0 to 2 hold 2,807
       words before the spans, the four lanes' 4,032 span words arrive in
       5,185 cycles, and the core passes 2,593 of them, so the pool would hold
       2,807 + 4,032 - 2,593 = 4,246 words, more than 4,096 in any order of
       issue.
   * - Writing the V bytes without reading their entry, and interpreting them
       later
     - The 2048x39 macro has no write mask, so one byte of an entry cannot be
       written without reading the entry first.
   * - A deeper write queue
     - About 1,400 pending writes of 50 bits each would be needed, 70,000
       bits of flops with no macro of the list to hold them.

The per-lane buffers are therefore kept. Word issue stops while the write
queue could fill, and a lane that would overflow is realigned alone with
``EV_DESKEW_OVERFLOW``. The bench run ``burst_offset`` drives this case as
written and fails, and is listed as a known miss.

The largest lead at which the same burst passes was measured by probe runs
outside the bench (``make burst_probe``, record ``burst_offset_probe``), with
the host reading TU-12 context words back to back through the burst. The
burst passes with lanes 0 to 2 up to 5,252 ns (816 words) ahead of lane 3,
where every lane peaks at 1,020 words, and fails from 5,258 ns. This is the
block's limit for this case, against the 6 us that section 6.1 covers for
equal pointers. The growth above the lead is 204 words rather than 168. The
lane with the least free space is served first, so the shallow lane waits
until it is as deep as the others, and all four lanes peak together.

6.3 Elastic buffer
------------------

The elastic buffer holds 8 words. Its read side drains each word as soon as
the write pointer has crossed, so its occupancy is set by synchronizer latency
and never by the +-100 ppm offset. A word written at an rx edge reaches the
first synchronizer within 1.0 ns (section 8), is captured within one core
period, passes the second stage on the next edge and is read on the edge after
that. That is at most 1.0 + 3 x 1.25 = 4.75 ns, less than one rx period (6.43 ns), so the core side
sees 0 or 1 word. The read pointer crosses back in at most 1.0 ns plus three rx
edges (20.3 ns), so the write side counts at most 4 words read but not yet seen
plus the one just written. The buffer then never holds more than 5 of its 8
words, a margin of 3. At +-100 ppm the write interval changes by 0.6 ps, which
the drain absorbs in every cycle.

Each side counts the buffer from its own pointer and the other side's
synchronized pointer. The write side's occupancy is the write pointer less the
synchronized read pointer, taken at every ``rx_clkN`` edge, and the read
side's is the synchronized write pointer less the read pointer, taken at every
``core_clk`` edge. Both are taken as the edge finds them, before it moves
either pointer. Neither may exceed 5 words. No word may be dropped at a full
buffer (the elastic overflow counter and event) and no read may find the
buffer empty, for which the design has no flag. ``LANE_OCCUPANCY`` shows only
the read side at the edges that read a word, so it never shows 0 and never
shows the write side.

Every phase of each rx clock against ``core_clk`` and against the other lanes
must occur at the simulator's resolution of 1 ps. Counted edge by edge from
the testbench's clock settings, that takes a sustained window of at least
322 us. The lanes at +35 and -45 ppm slip by 0.514 ps a word against each
other and need four slips of 80.4 us to reach every picosecond, and every
phase against ``core_clk`` occurs within 210 us. In run ``release_1_0``
``make elastic`` probed the workload run of the testbench, with the core at
full load, over a window of 500 us (run ``elastic_ppm`` gave the same figures
over 492.5 us before the testbench's change). The table below gives its
extremes in words. No word was dropped and no read found the buffer empty.

======  =======  ==========  =========  ===========================
Lane    Offset   Write side  Read side  Read side at reads and
        (ppm)                           ``LANE_OCCUPANCY``
======  =======  ==========  =========  ===========================
0       +100     2 to 2      0 to 1     1 to 1
1       +35      2 to 2      0 to 1     1 to 1
2       -45      2 to 2      0 to 1     1 to 1
3       -100     2 to 2      0 to 1     1 to 1
======  =======  ==========  =========  ===========================

The write side stays at 2 words because each read comes within the rx period
that wrote the word, so the read pointer returns after two rx edges. The
largest count is therefore 2 of the 5 allowed.

6.4 Port budgets
----------------

The port budgets and what they leave inside the block are given below. The
internal time is the period less the external budget and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Ports
     - External
     - Internal
     - Note
   * - ``lineN_*`` inputs
     - 2.9 ns after ``rx_clkN`` at the pin
     - 3.38 ns
     - timed against the pin edge because the SerDes forwards the clock. The
       rx tree's insertion (at most 0.35 ns) adds to setup and is a hold cost
       against the 2.9 ns.
   * - ``demap_*`` outputs
     - 0.55 ns
     - 0.66 ns
     - clock to output of the port register plus wire
   * - ``event_*`` outputs
     - 0.50 ns
     - 0.71 ns
     - as above
   * - ``demap_ready``
     - 0.70 ns
     - 0.51 ns
     - period less the neighbour's 0.55 ns output budget, into 40 load
       enables and one retire flop
   * - ``event_ready``
     - 0.75 ns
     - 0.46 ns
     - period less the neighbour's 0.50 ns output budget, into 65 load
       enables and one retire flop
   * - ``reg_*``
     - 2.5 ns each way
     - 2.35 ns
     - on ``mgmt_clk`` (5.0 ns)
   * - ``scan_*``
     - 4.0 ns each way (40% of 10 ns)
     - 5.85 ns
     - shift mode only

The ready inputs drive the load enables directly. A ready that fed only a flop
would let the stage send a record twice or halve the port's rate. The retire
flop only tells the FIFO or ring, one cycle later, that a word was taken. Every input
is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF. All budgets other
than the line inputs count from the mean clock arrival at the port registers.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle 1.3 times as tall as wide, fixed at the RTL freeze
(section 1.4). It was derived once from the synthesized netlist of the frozen
RTL, so that cells and macros filled 52% of the core, with every flop counted
at its scan twin's area (SDFHx1, 0.365 um2, against 0.292 um2 for DFFHQNx1).
The cells of that netlist took 15,584 um2 and the macros 10,841 um2:

   core area = (15,584 + 10,841) / 0.52 = 50,818 um2

   width = sqrt(50,818 / 1.3) = 197.7 um, height = 1.3 x 197.7 = 257.0 um

Snapped to whole sites (0.054 um) and rows (0.270 um), the core is
197.748 x 257.040 um (50,829 um2). A margin of 2.16 um on every side holds the
pins, so the die is 202.068 x 261.360 um (52,812.5 um2). The floorplan script
sets these dimensions directly, and a later RTL fits inside them at whatever
utilization it gives. The floorplan stage and ``make check-floorplan`` report
that utilization, and the check fails above the regions' density limit of
60%.

The macro area is 5 x 702.2 (256x64) + 2 x 3,387.0 (2048x39) + 2 x 234.1
(64x64) + 87.8 (64x28) = 10,841 um2.

7.2 Regions
-----------

The regions follow the data flow. Each is sized so that its own cells fill at
most 60% of the area its macros leave. The table below uses an average of
0.16 um2 per cell (8,000 um2 / 50,000) and is redone from the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 20 44 18

   * - Region
     - x by y (um)
     - Contents
     - Cell density (estimate)
   * - south-west
     - 0-105 by 0-64
     - lane logic in a strip above its pins, the four deskew buffers above
       it, in mirrored pairs facing a channel of deskew control
     - 13,000 cells, 2,080 / 3,911 = 53%
   * - TU-12 banks
     - 105-167 by 50-217
     - bank 0 and bank 1, tops at the north edge, facing each other across a
       channel of 21 um
     - macros only
   * - TU-12 channel
     - between the banks
     - TU-12 interpreter, write queues, the two BIP-2 register files
     - 6,000 cells, 960 / 3,081 = 31%
   * - south-east
     - 105-167 by 0-48
     - demap buffer, demap and event output stages next to their pins
     - output stages only, below 10%
   * - centre and west
     - 0-105 by 64-217
     - word issue, AU-4 interpreter and AU-4 context, demap match and staging
       (beside bank 0, reaching the channel over it on M5 to M7), event FIFO,
       counters, register port at the west edge
     - 26,000 cells, 4,160 / 15,977 = 26%

The south-west region ends at y = 64 and not lower, because a boundary at
y = 59 would leave 3,386 um2 and a density of 61%. The clock tree, hold and
repair cells (about 5,000) spread over all regions.

7.3 Macros
----------

Macros are R0 or MY only, so their pins stay on a vertical edge. They sit on
the placement grid, keep halos wide enough for the escape of their pin edge,
and stay clear of the die edge except where a tap row fits. The placement of
each macro is given below.

=====================  ===========  ==========================================
Macro                  Orientation  Place
=====================  ===========  ==========================================
deskew lane 0, lane 2  MY           south-west, west member of each pair
deskew lane 1, lane 3  R0           south-west, east member of each pair
TU-12 bank 0           MY           x = 105, top at the north edge, pins east
TU-12 bank 1           R0           against the east edge, pins west
BIP-2 bank 0           MY           channel, west side, pins to the channel
BIP-2 bank 1           R0           channel, east side, pins to the channel
AU-4 context           R0           centre region, beside the AU-4 interpreter
demap buffer           R0           south-east, pins west
=====================  ===========  ==========================================

7.4 Pins
--------

The SerDes quad and the pattern analyzer abut the south edge, so the line,
demap and event pins sit there in their neighbours' order. From west to east
the south edge holds lane 0, lane 1, lane 2, lane 3, demap and event (187
pins, about 0.9 um apart). The west edge holds, from south to north, the
clocks and resets, the register port and scan (120 pins). Within a group the
pins follow the port list of doc/interface.rst, with bus bits in ascending
order. South pins are on M5 and west pins on M4.

7.5 Routing layers and power grid
---------------------------------

Signals use M1 to M7. M8 and M9 carry only the power mesh, and the block's
supply pins are on M9. Straps over every macro reach down to its M4 supply
pins.

The static drop limit is 2% per rail, 12.6 mV at 0.63 V, from the M9 pins. The
chip grid above those pins is the integrator's share. The macro currents
below set the strap count over each macro. The logic's share comes from the
power analysis of the workload run.

================================  =====  ===========  ============
Load                              Count  Power each   Current
================================  =====  ===========  ============
fakeram7_2048x39                  2      3 mW         4.8 mA each
other SRAMs and register files    8      2 mW         3.2 mA each
all macros                        10     22 mW total  34.9 mA
================================  =====  ===========  ============

The bank's 4.8 mA enters through M4 pins spread along its 166.6 um edge, so its
straps run the bank's full height.

The table below gives the straps of the grid. The M5 straps of the macro
grids cross every M4 supply pin of the macros. The AU-4 context (6 um tall)
and the BIP-2 regfiles (8.4 um wide) are small, so a single M6 strap of the
core grid used to carry each one's whole current up to M7. The static
analysis of the first full sign-off run found 2.83% of drop on VDD and 2.18%
on VSS at the AU-4 context. Their macro grid now has M6 straps of its own,
and M7, M8 and M9 have half their first pitch (run ir_macro_grid).

================  =========  ==========  ================================
Layer             Width um   Pitch um    Grid
================  =========  ==========  ================================
M1, M2            0.018      0.27 rows   core, on the cell rails
M5                0.12       5.4         core
M6                0.288      5.4         core
M7                0.544      5.4         core
M8, M9            1.6        10.8        core, M9 straps are the pins
M5                0.12       2.16        every macro
M6                0.288      2.16        AU-4 context, BIP-2 regfiles
================  =========  ==========  ================================

8 Clocking
==========

8.1 Clock trees
---------------

Each clock gets its own tree: one for ``core_clk``, one for ``mgmt_clk`` and one
for each ``rx_clkN``. The ``core_clk`` tree also clocks the ten SRAM clock pins
and keeps them within the skew limit of its registers, because the BIP-2
update and every context read are register-to-SRAM paths at the full 800 MHz.
Each tree has an insertion delay of at most 350 ps and a skew of at most 80 ps
at the slow corner.

The trees are built of SLVT buffers (BUFx12), while the flops are LVT. An LVT
and an SLVT tree were built from the same placed database, and the table
below gives their figures at the clock tree stage (run ``cts_buffer_vt``).

=================================  ==============  ==============
Figure at the clock tree stage     LVT BUFx12      SLVT BUFx12
=================================  ==============  ==============
``core_clk`` insertion delay       332.1 ps        269.5 ps
``core_clk`` skew, all sinks       23.2 ps         38.5 ps
SRAM clock pins                    315.8-332.1 ps  248.7-269.5 ps
worst ``core_clk`` setup slack     -71.8 ps        -57.3 ps
``core_clk`` setup TNS             -359.4 ps       -115.7 ps
=================================  ==============  ==============

The LVT tree comes within 18 ps of the 350 ps limit before routing, while the
tree builder itself allows about 21 ps for the routed wires of a tree of this
size. It also clocks the SRAMs 63 ps later, which the register-to-SRAM paths
pay for at 800 MHz. The SLVT tree keeps 80 ps of margin at a cost of about
750 SLVT cells (under 1% of the cells, section 10).

With the clock gates of release 1.1 a gated branch is one gate and one leaf
deeper than an ungated one, and the tree builder delays the ungated sinks to
match it. Two settings keep that delay small. The flip-flops of a gate (32
in the median) are clustered under one BUFx12 leaf, in clusters of up to 64
pins within 100 um, so the gate takes the place of a leaf level rather than
driving a buffer of its own over two to four leaves. The levels above the
leaves are BUFx16f, which drive the longer upper wires faster. With the
default clusters the 474 gates brought the ``core_clk`` tree to 1,655
buffers and its mean arrival to 316 ps. With the settings above it has 955
buffers. The figures of the release run are given at the end of section
8.2.

The rx trees start at the south edge and cover only their lane's strip. Each
lane has two Gray pointer buses (write pointer to ``core_clk``, read pointer to
``rx_clkN``), eight buses in all. The bits of each bus must arrive within
200 ps of each other and within 1.0 ns of their source flop at the first
synchronizer flop. The spread limit keeps a sample to one code step, and the
length limit sets the elastic buffer's latency (section 6.3). A per-bus report
from the routed database gives both figures.

8.2 Clock gating
----------------

Release 1.0 clocks all of its 24,889 flip-flops in every cycle, and each
enable is a multiplexer that feeds the register back to itself. On the
workload run at TT its 90.1 mW divide into the groups given below (run
``release_1_0``). Internal, switching and leakage power are kinds of power
within these groups, not further groups: 56.8 mW, 9.9 mW and 1.4 mW of the
cells, to which the macros' stated 22.0 mW is added.

=========================  =========
Group of the power report  Power
=========================  =========
macros                     49.2 mW
sequential                 25.4 mW
clock network              12.3 mW
combinational              3.2 mW
total                      90.1 mW
=========================  =========

A flip-flop that holds its value still draws about 1.0 uW at 800 MHz, nearly
all of it internal power of its clock pin, and the 897 SLVT BUFx12 buffers of
the trees draw 12.3 mW. Release 1.1 therefore puts groups of flip-flops that
load together behind integrated clock gates, so that their clock pins and the
tree below each gate toggle only in the cycles in which they load.

The wrapper ``clock_gate`` instantiates the kit's gate ICGx1_ASAP7_75t_L. The
cell latches its enable while the clock is low and passes the rising edge
only when the latched enable or the test enable is 1. The test enable of every
gate is ``scan_en``, which is 0 in ``func`` and 1 in ``shift``. The cell is
instantiated rather than written as a latch, so that every simulation and the
netlist see the same behaviour.

The rules below decide what is gated.

* Each group of at least eight flip-flops that load under one RTL enable gets
  one gate: an array row, a FIFO row, or a register set loaded on one
  condition. Registers with the same load condition share one gate.
* The gate's enable is the existing load condition, with the synchronous
  reset added where the reset also loads the group. No register changes the
  cycle in which it loads or the value it loads, so the pointer-to-event path
  keeps its 8 cycles (section 4.3).
* A pipeline stage that has no enable in the RTL loads every cycle and stays
  ungated. TU-12 stage 5 and counter stage 2 are such stages, and the register
  port reads and writes through them in cycles in which the pipeline's valid
  is 0. Gating them by that valid alone would return another TU-12's context
  or another row's count to the host and corrupt the write-back.
* Not gated: the demap channel ring, which shifts every cycle; synchronizer
  stages, Gray pointers and every register that feeds a crossing; reset
  synchronizers; the elastic buffers' pointers and storage; the registers on
  the scan ports; the output stages whose load enable is ``demap_ready`` or
  ``event_ready``, because their input budget leaves no time for the earlier
  enable of a gate; and the SRAM clock pins, since the macros have their own
  enables.

The table below gives the flip-flops of release 1.0 that load under an
enable, by unit, with the share that the rules gate and the power that those
flip-flops drew in run ``release_1_0``.

==========================  ==========  ===========  =============  ========================================
Unit                        Flip-flops  With enable  Their power    Groups gated
==========================  ==========  ===========  =============  ========================================
``line_framer`` (x4)        4,092       3,972        4.10 mW        registers loaded on ``word_accept`` and
                                                                    on the frame position
``counters``                5,334       4,746        4.77 mW        counter rows, one written at a time
``au4_interpreter``         4,476       3,818        3.67 mW        per-AU-4 state and B3 rows
``event_queue``             2,984       2,376        2.28 mW        FIFO rows, one or two written a cycle
``tu12_interpreter``        2,088       1,461        1.49 mW        write queue rows
``deskew_control``          1,456       1,343        1.34 mW        packing and read registers per lane
``register_port``           251         211          0.14 mW        configuration registers
``demapper``                3,093       48           0.05 mW        none (ring and output stage)
others                      1,115       718          0.27 mW        none (crossings, elastic buffers)
==========================  ==========  ===========  =============  ========================================

The gates of the RTL are listed below by unit. Each row gives the gate
instances (a ``*`` stands for a lane, bank, row or slot), the load condition
that is the gate's enable, and the flip-flops behind each gate. "Reset"
means the unit's synchronous reset, which also opens the gate.

.. list-table::
   :header-rows: 1
   :widths: 34 42 8 16

   * - Gates
     - Enable
     - Gates
     - Flip-flops
   * - ``g_lane[*].u_framer.u_search_gate``
     - reset, lane disabled or a word accepted
     - 4
     - 64 each
   * - ``g_lane[*].u_framer.u_pair_gate``
     - ``word_accept``
     - 4
     - 32 each
   * - ``g_lane[*].u_framer.u_position_gate``
     - reset, lane disabled or ``s1_valid``
     - 4
     - 16 each
   * - ``g_lane[*].u_framer.u_stage2_gate``, ``u_stage3_gate``
     - ``s1_valid``, ``s2_valid``
     - 8
     - 40, 52 each
   * - ``g_lane[*].u_framer.u_b1_gate``
     - ``s2_valid`` at the frame end
     - 4
     - 8 each
   * - ``g_lane[*].u_framer.u_ring_gate``
     - ``s3_valid`` (B2 rings)
     - 4
     - 768 each
   * - ``u_deskew.u_time_gate``, ``u_group_gate``, ``u_issue_gate``
     - time carry, group release or empty, any grant
     - 3
     - 16, 16, 66
   * - ``u_deskew.g_buffer[*]``: write, release, fetch, depth,
       unreleased, frame start, stamp, catch-up, delay, address,
       pending, tag, head and peak gates
     - each register set's own load condition, with the lane's clear
     - 56
     - 8 to 76 each, 904 in all
   * - ``u_deskew.g_buffer[*].g_pack[*].u_pack_gate``
     - a word written into that quarter of the packing register
     - 16
     - 16 each
   * - ``u_au4.g_row[*].u_row_gate``
     - reset, any update stage flag of this AU-4 that writes the row (H1,
       H2, J1, H4, pointer, NDF, NORMAL entry), a side write to it, or the
       end of its service
     - 64
     - 39 each
   * - ``u_au4.g_row[*].u_b3_gate``
     - a VC-4 byte of this AU-4 in the update stage
     - 64
     - 16 each
   * - ``u_au4.g_lane_stamp[*].u_stamp_gate``, ``u_fetch_gate``,
       ``u_side_gate``, ``u_slow_gate``
     - reset or the lane's H2 word 24, ``fetch_load``, ``apply`` or
       ``state_reply``, ``apply``
     - 7
     - 32 each, 77, 30, 50
   * - ``u_tu12.g_bank[*].g_slot[*].u_slot_gate``
     - a pop, or the slot is the free one behind the last entry
     - 32
     - 42 each
   * - ``u_tu12.g_bank[*].u_queue_gate``, ``u_sweep_gate``,
       ``u_spare_gate``, ``u_word_gate``, ``u_address_gate``
     - a push or a pop, the sweep, a stage 4 read, a register read
       return, a register address map
     - 6
     - 21 each, 12, 8, 39, 11
   * - ``u_counters.g_bank[*].g_row[*].u_pointer_gate``, ``u_v5_gate``
     - the array's write strobe and this row
     - 128
     - 32 each
   * - ``u_counters.g_channel[*].u_row_gate``, ``u_sweep_gate``
     - the channel array's write strobe and this row, reset or the sweep
     - 33
     - 16 each, 8
   * - ``u_events.g_bank[*].g_row[*].u_row_gate``
     - the registered stage write of the bank and this row
     - 32
     - 64 each
   * - ``u_events.u_first_gate``, ``u_second_gate``, ``u_slow_gate``,
       ``u_line_gate``
     - the next-record loads, a slow record taken, a line record loaded
     - 4
     - 64 each
   * - ``u_registers.u_scratch_gate``
     - reset or a write to the scratch register
     - 1
     - 32

In all, 474 gates hold 17,383 of the 24,889 flip-flops, every one on
``core_clk``. Of the 7,506 flip-flops left on the free clock, most load in
every cycle (pipeline stages, the demap ring, lane counters, the time base,
output stages). The rest are crossings, elastic buffers, synchronizers, the
``mgmt_clk`` and rx domains, and groups of fewer than eight.

Most gated groups load in a small share of cycles: a framer register in one
cycle of five, an array row in about one of 64. With about 17,000 flip-flops
gated and their clock pins toggling in a tenth of the cycles or less, about
15 mW of the sequential power goes. Each gate costs about as much clock-pin
power as two or three flip-flops, so some 1,000 gates take back 2 to 3 mW,
and the leaf buffers below the gates save a part of the 12.3 mW of the clock
network. The expected total is therefore 76 to 80 mW, against the goal of at
most 81 mW (10% below release 1.0). The figures of release 1.1 are given
with the release run.

A gate's enable must be stable before the rising edge at the gate, which
comes earlier than at its flip-flops by the latency of the tree below the
gate. An enable path therefore has the period less the uncertainty (38 ps),
the gate's setup and that latency, about 60 to 90 ps less than a path to a
flip-flop of the group. Enables are built from registered signals with short
decodes (a row compare and a valid), and their checks are timed at the slow
corner with OCV like every other path. The tree builder treats each gate as a
node of the tree, places it near its flip-flops and builds a subtree below
it, and insertion delay and skew are measured at every flip-flop and SRAM
clock pin behind the gates.

Gating a group changes only when its flip-flops are clocked. The bench, the
gate-level runs, the scan shift and the own checks run on the gated design,
and the gated netlist is proved equal to the gated RTL. The proofs against
release 1.0 below take the RTL of release 1.2 (df409a6), the last whose
function is that of release 1.0, since the exact context write and the
repairs of release 1.4 change the function of the TU-12 and AU-4
interpreters and of the register port. They judge the clock gating of release 1.2, whose 474 gates release 1.4
keeps, with the AU-4 row enables widened by the lane restart, and not the
current RTL. A proof of the gated
RTL against the RTL of release 1.0, with the gates read as enables,
``scan_en`` at 0 and all six resets held for four cycles (``make
equiv-release``), ends without an answer when its 900 s run out (run
``equiv_units_1_2``). In run ``equiv_release`` the equivalence checker
found no partner for 249 of the 474 gates among the release RTL's
registers, since their enables cover every load only in states reached
from reset.

Unit by unit (``make equiv-release-units``) all seven gated units are
proved against their release 1.0 counterparts, and the top differs from
release 1.0 only by the ``scan_en`` connections (run ``equiv_units_1_2``).
The row enable of an AU-4 names every update stage flag that writes the
row. The pointer, NDF and NORMAL entry flags are never set without
``update_h2``, so naming them changes no load. The checker does not find
that relation, and with the four other flags alone the AU-4 interpreter
gave no answer. The unit proofs and the wiring check cover the design by
argument. No single proof of the whole design has been reached, and that
item stays open, listed with the settings tried.


The table below gives the figures of the gated design in its release runs
(``release_1_1_run2`` and ``release_1_2``, with the AU-4 row enables above)
beside those of release 1.0 (``release_1_0``). Power is the sign-off
command's, on the workload run at TT.

=================================  ===============  ====================  ===============
Figure                             ``release_1_0``  ``release_1_1_run2``  ``release_1_2``
=================================  ===============  ====================  ===============
total power                        90.1 mW          66.7 mW               66.6 mW
sequential power                   25.4 mW          10.1 mW               10.1 mW
clock network power                12.3 mW          5.0 mW                5.0 mW
combinational power                3.2 mW           2.3 mW                2.3 mW
macro power                        49.2 mW          49.2 mW               49.2 mW
``core_clk`` insertion delay       254.0 ps         258.7 ps              263.6 ps
``core_clk`` skew                  41.5 ps          40.6 ps               40.5 ps
worst enable setup, SS             none             +206.3 ps             +230.2 ps
worst enable hold, FF              none             +59.7 ps              +50.2 ps
placed cells                       103,612          83,166                83,174
=================================  ===============  ====================  ===============

The saving is larger than the estimate above, for two reasons. The gate
cell draws far less than two flip-flops' clock power (474 gates, 0.22 mW in
all), and most leaf buffers now sit below a gate, so the clock network fell
by 7.3 mW.

9 Scan
======

After the floorplan every flop is swapped to its scan twin (DFFHQNx1 to
SDFHx1). After the first global placement 16 chains are stitched by location,
as the table below shows. Each chain starts and ends near the west scan pins.

==============  ======  ============================================
Domain          Chains  Pins
==============  ======  ============================================
``core_clk``    11      ``scan_in[10:0]``, ``scan_out[10:0]``
``mgmt_clk``    1       ``scan_in[11]``, ``scan_out[11]``
``rx_clk0..3``  4       ``scan_in[15:12]``, ``scan_out[15:12]``
==============  ======  ============================================

No chain ends on a synchronizer's first stage. That flop must drive only the
second stage, to keep its settling time. ``scan_en`` gets its own buffer tree,
which has 5.85 ns in shift mode and is held at 0 in ``func``. It also reaches
the test enable of every clock gate, so a chain may hold gated and ungated
flip-flops of one domain.

10 Synthesis
============

Synthesis uses the slow libraries with LVT first, so flops are LVT, and RVT
and SLVT are allowed for repair. The clock trees use SLVT buffers (section 8). SLVT must stay at or below
32% of cells. Flops map to DFFHQNx1. The clock gates of the RTL are kept as
instantiated, at their size, and synthesis infers none of its own. Long paths are fixed in the RTL until
placed timing at the slow corner, with scan flops, clock gates, 5% OCV and
uncertainty in, is within about 5% of the period.

11 Targets
==========

The targets are met at SS, 0.63 V, 100 C with OCV, and hold also at FF. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Measured by
   * - clock insertion delay, per domain
     - at most 350 ps
     - clock tree report of the routed database
   * - clock skew, per domain
     - at most 80 ps
     - clock tree report of the routed database
   * - Gray bus bit-to-bit arrival spread, per bus
     - at most 200 ps
     - per-bus report from the routed database
   * - Gray bus source flop to first synchronizer
     - at most 1.0 ns
     - per-bus report from the routed database
   * - elastic buffer overflow or underflow at +-100 ppm
     - none
     - sustained +-100 ppm bench run, occupancy extremes
   * - pointer byte leaving the deskew buffer to its record at the port,
       without contention
     - at most 8 core cycles
     - bench measurement, each entry position and both bytes of a word
   * - SLVT share of cells
     - at most 32%
     - cell report of the final netlist
   * - static IR drop, per rail
     - at most 2%
     - static IR analysis of the routed database
