Tone mapper specification
=========================

The tone mapper is the bit-to-tone stage of a Wi-Fi 7 access point's transmit
baseband. It serves three radios that share it symbol by symbol. Radio A has
8 spatial streams at 320 MHz, radio B has 4 at 160 MHz and radio C has 4 at
40 MHz. The block keeps no interleaver buffer. Coded bits are stored in the
order in which the encoders produce them, and each tone's bits are fetched
from that store by evaluating the inverse of the LDPC tone mapper, or of the
three BCC interleaver permutations, in closed form.

The block is built on the ASAP7 PDK at 1.0 GHz as one top level,
``tone_mapper``, with four identical hardened partitions, ``tone_partition``.
What you can see at the ports and registers, including the arithmetic that
decides every output value, is given in the Tone mapper interface. This page
explains how the design produces it and derives its sizes and margins.

The arithmetic follows the EHT PHY clause of IEEE Std 802.11be-2024
(Enhancements for Extremely High Throughput), in its stream parser, segment
parser, BCC interleaver, constellation mapping and LDPC tone mapper
subclauses, and the HE PHY clause of IEEE Std 802.11ax-2021 (Enhancements for
High-Efficiency WLAN) for the RU sizes and interleaver parameters that it
reuses.


Normal operation
----------------

A symbol period is 13.6 us, which is 13,600 cycles of the core clock. In each
period the block maps one symbol of every enabled radio. The coded bits of one
spatial stream for one symbol form a stream-symbol.

.. table:: Radios at 4096-QAM

   =====  =======  ======================  =====================  ===================
   Radio  Streams  Data tones per stream   Coded bits per stream  Beats per symbol
   =====  =======  ======================  =====================  ===================
   A      8        3,920 (four subblocks)  47,040                 5,880
   B      4        1,960 (two subblocks)   23,520                 1,470
   C      4        468                     5,616                  351
   =====  =======  ======================  =====================  ===================

Stream q of a radio is handled by partition q mod 4 in slot floor(q/4). A
radio A symbol is therefore mapped in two passes, slot 0 and then slot 1, and
a radio B or C symbol in one. In each pass the four partitions work on the
same radio symbol, each on its own stream.

The stream parser in the top splits each beat among the user's streams in
groups of s bits and packs every stream's bits into 64-bit words. It writes
each word in order into the buffer of the owning partition. The segment
parser is left to the partition's address unit, which applies its inverse when
it reads, and this keeps the parser to one word per buffer and cycle. When a
symbol is complete the scheduler queues it, and it runs the passes of complete
symbols in arrival order. A radio that sends no symbol costs no pass, and
radios with different guard intervals are served as their symbols arrive.

For each RU of a pass, the scheduler reads the RU table entries and the user
entries that they name, merges the entries of the RU, and sends one
descriptor to each partition. A descriptor carries the user that owns the
partition's stream in that RU, or marks it inactive. A multi-user MIMO RU
therefore costs one RU time, which is the time of its slowest user. The
partitions map the RU and send their entries to the lane aligner, which gives
the precoder one beat of eight lanes when every partition has an entry ready.


Partition
---------

Store
~~~~~

The store holds two buffers. Each buffer is four banks of one 256x64 SRAM, so
a partition has eight macros. Word w of a buffer lies in bank w mod 4 at row
floor(w/4). A radio A symbol fills both buffers at once, slot 0 in buffer 0
and slot 1 in buffer 1, so its next symbol waits until both have been read. A
radio B or C symbol takes one half of a buffer, words 0 to 511 or 512 to 1023,
so a B and a C symbol can share the buffer that radio A's slot 0 pass has
released. The write port takes one word for each buffer in a cycle, because
the parser can fill both slots of a partition in the same cycle.

A bank cannot be written and read in the same cycle, because a write takes the
macro's address. The top therefore never writes a buffer while a pass reads
it. It grants a half only in a buffer that no pass reads, and it starts a pass
on a buffer only when no symbol is being written into that buffer.

A buffer holds 1024 words. The largest stream-symbol, one user on 4x996 tones
at 4096-QAM, needs 3,920 x 12 / 64 = 735 words. Every further section of a
stream adds less than one word of rounding, and a stream of radio A has at
most 148 sections (one per 26-tone RU), so a stream never needs 883 words or
more. The four-word read window that starts at the last word used therefore
always stays inside the buffer.

A radio B stream-symbol holds at most 1,960 x 12 / 64 = 367.5 words of bits in
at most 74 sections, so it never needs 442 words, and radio C needs far less.
The read window that starts at its last word ends below word 446 of its half,
so a half of 512 words always holds a B or C stream-symbol. Its bit addresses
stay below (512 + 446) x 64 = 61,312, inside the partition's 16-bit address.

Lanes
~~~~~

A partition has two tone lanes that share each stream-symbol. Every cycle it
places one 256-bit window of four consecutive words, one from each bank of the
buffer being read, and both lanes take their bits from that window. The lanes
are paired so that their bits always lie close together:

* LDPC. Lane 0 maps tone t and lane 1 tone t + D_TM. The inverse tone mapper
  gives them the source points k and k + 1, whose bits form one field of at
  most 24 bits in each subblock. Tone blocks of D_TM alternate between the
  lanes. Where the number of blocks in a subblock is odd (RU106, RU484 and
  every 980-tone subblock), lane 1 has no tone for the last block.
* BCC. Lane 0 maps the tones of even interleaver columns and lane 1 those of
  odd columns, so the pair covers the same rows in two adjacent columns. Each
  lane has four bit-address units (``BCC_UNITS``) and gathers a tone's N bits
  in ceil(N/4) groups of four, one group per cycle. Both lanes work on the same
  group in the same cycle, and the window is placed for that group.

Where a lane has no tone in a step (the unpaired last block of an LDPC RU, the
unpaired last column of a BCC RU, or an RU that has no user on this
partition's stream), it still sends an entry with its valid bit low. Every lane
of every partition therefore sends exactly one entry per step, and the aligner
can pair the entries of the four partitions by position.

Lane pipeline
~~~~~~~~~~~~~

.. table:: Lane pipeline

   ============  =======  =========================================================
   Stage         Cycle    Work
   ============  =======  =========================================================
   Request       0        Lane control issues a step (BCC: its first bit group)
   Address       1 to 2   Running index and closed-form inverse
   Bank address  3        Window row of each bank, buffer select
   SRAM read     4        Macro with registered output
   Bank data     5        Buffer multiplexer and 256-bit register at the channel mouths
   Gather        6        24 select trees, 12 per lane
   QAM           7 to 8   Gray decoding and scaling to 12-bit I and Q
   Output        9        Output queue and port register
   ============  =======  =========================================================

The gather takes exactly one cycle from the registered bank data to the
registered tone bits. Every other long path is pipelined in the RTL, except the
LDPC running index, which is a one-cycle loop.

A lane issues a step only while the partition holds credit for a free entry in
its output queue, so an entry is never dropped and no stage after the request
ever stalls. The job queue holds at least two descriptors, so the next RU
can start without a gap. After the last read of a descriptor with ``job_last``
has been issued, the partition pulses ``status_released`` for the buffer.


Arithmetic
----------

The formulas that define each output are given in the Tone mapper interface
(sections LDPC tones, BCC tones and Constellation points). This section
explains how the address unit evaluates them at one step per cycle.

LDPC. The standard's tone mapper places point k of a subblock on tone
D_TM x (k mod NB) + floor(k/NB), where NB = N_SD / (L x D_TM) is the number of
tone blocks of a subblock. Its inverse is k = (t mod D_TM) x NB + floor(t/D_TM).
Lane 0's point k0 = d x NB + 2 x bp is kept as a running index. The unit adds
NB at each step, and at the end of a block of D_TM steps it wraps to the block
pair's base and carries to the next pair (base + 2). This add, wrap and carry
is a loop that pipelining cannot split, so it is kept to one adder and one
multiplexer level. Lane 1 uses k0 + 1.

Segment parser. For 2x996 and 4x996 RUs the standard's segment parser deals a
stream's bits to the L subblocks in groups of s. Because the store keeps the
stream in parser order, the unit maps subblock j's bit b to stream bit
((b div s) x L + j) x s + (b mod s). The 2N bits of an LDPC pair are four
groups of s, so they span at most (3L + 1) x s stream bits, which is 78 bits at
4096-QAM with L = 4.

BCC. The inverse of the frequency rotation, second permutation and first
permutation is evaluated without dividers. The term floor(N_COL x j / N_CBPSS)
equals floor(j / N_ROW), the column of j. Because N_ROW and the rotation are
multiples of N, a tone's bits never straddle a column. The unit tracks the
column c and row of the tone's first bit, and each bit-address unit forms
row_i = s x floor(row_j / s) + ((row_j + c) mod s) and k = row_i x N_COL + c.

Window. The window starts at word w0 = floor(a_min / 64), where a_min is the
lowest bit address that either lane wants in the step or group. Bank b reads
row floor((w0 + ((b - w0) mod 4)) / 4), and the window holds bank b's word at
bits [64b+63:64b]. Bit address a is then window bit a mod 256, so the gather
select comes straight from the address. The wanted bits of both lanes always
lie within 192 bits of the first, and the first lies within 63 bits of the
window's start, so every step fits one window. The model's tests check this
fit for every RU size, modulation, rotation and offset, for L = 1, 2 and 4.

Bank reads. A step enables only the banks whose words it uses, so that each
macro is clocked only when its data is taken. An LDPC step's last bit lies
p + N - 1 + c + o bits past the window's start, where p < 64 is the first
bit's place in word w0, N the bits per lane, c the chunk offset (counted only
when N exceeds s) and o lane 1's offset (counted only when lane 1 has a tone).
With c < 32 and o < 64 that is at most 168 bits, so a step uses the words from
w0 to w0 + floor(last / 64), at most three, and every one of them holds a used
bit because no gap between used bits reaches 64. A BCC step enables all four
banks, since its group can take bits from every word of the window. A bank
that is not read keeps its last word in the bank data register, and no used
select points there. In the workload run this leaves 64% fewer LDPC reads,
the reads whose words nothing used (``runs/macro-clock-power.rst``).

Constellation. The QAM stage first converts each axis's Gray-coded bits to
the level index v, and then looks up the scaled magnitude of the level
2v - (2^m - 1) and applies its sign. The magnitudes are rounded values of
1024 / sqrt(norm) times the odd levels, so no multiplier is needed.


Top
---

.. table:: Units of the top

   ====================  ===============================================================
   Unit                  Function
   ====================  ===============================================================
   AHB-Lite slave        Registers, table windows and interrupt, in the ``hclk`` domain
   Crossing              Four-phase request and acknowledge between ``hclk`` and ``clk``
   RU tables             Three 256x32 SRAMs, one per radio, one entry per RU and user
   User table            One 64x28 SRAM, coding, modulation and streams of each user
   Stream parser         Stream parsing, word packing, buffer writes and length check
   Symbol queue          Complete symbols in arrival order, and the state of each buffer half
   Scheduler             One descriptor per RU and partition, running word pointers
   Lane aligner          Four partition queues, one precoder beat of eight lanes
   ====================  ===============================================================

Tables. RU table entry i of a radio is row i of that radio's 256x32 macro, and
the entries of one RU are adjacent. User entry e is row e of the 64x28 macro.
Each radio owns a range of user entries, set by its base and limit registers,
so one radio's users can be changed while the others run. An arbiter shares
each table between the parser, the scheduler and register accesses. Register
writes reach a table only while its radio is stopped, so they never meet the
parser or scheduler on the same entry.

Stream parser. The parser writes each user's coded bits into the stores of
the user's streams, one 64-bit word per stream at a time, and applies the
framing rules (Tone mapper interface, section Length check). It takes one
beat a cycle. Every beat passes the same two stages, whatever the user's
group size s and stream count N_SS: a shared frame stage that places the beat
on a round boundary, and eight packers that each rotate one stream's bits to
the fill of its open word. A beat of entry e meets no other entry in either
stage.

The coded port ends in plain flops. ``coded_data``, ``coded_radio`` and
``coded_last`` are registered in every cycle, and ``coded_valid`` reaches
only the data pins of the flop that marks a taken beat and of the flop that
drives ``coded_ready``, through two or three gates. No port reaches a clock
gate enable or a wide select. While the two-entry hold buffer is empty, the
input register is the head, and a beat that the parser places in the cycle
after it was taken never enters the buffer. Otherwise the taken beat joins the
buffer behind the older ones, whose entries load behind their own clock gates
with enables taken from flops. The input register and the hold buffer together
hold at most two beats. ``coded_ready`` is low exactly in the cycles in which
they hold two, so in a steady stream, with one beat held, it stays high. The
fate of a symbol is decided from ``coded_radio`` when the port takes
its first beat, from ``CONTROL`` and ``ENTRIES`` as they stood a cycle
earlier, and travels with the beat. A mapped symbol's first beat asks the
symbol queue for space at the head of the hold buffer and waits there until
it is granted, so that the port takes exactly two beats of a symbol that
waits for space.

The entry fetch reads the RU entry and the user entry of each table entry
and works out the entry's figures, up to two entries ahead of the beats.

.. table:: Figures of an entry

   =================  ==================================================================
   Figure             Value
   =================  ==================================================================
   s                  max(1, N_BPSCS/2), and 1 when N_SS is 1
   R                  s x N_SS, the bits of one round, 1 to 48
   step               64 mod R, the advance of the phase in a beat
   share              floor(64/R) x s, the stream bits of the whole rounds in a beat
   B                  N_SD x N_BPSCS, the bits of each stream
   Beats              ceil(N_SS x B / 64)
   Final bits         N_SS x B mod 64, the bits of the last beat (64 when 0)
   Base               ``first_stream``, plus 4 x b for a radio B or C symbol in buffer b
   =================  ==================================================================

Setting s to 1 for a single stream changes nothing at the ports, because every
bit of the entry then goes to the one stream in order.

Beat k of an entry starts at entry bit 64k, which is bit p = 64k mod R of
round Q = floor(64k/R). The parser keeps p, and the remainder B - Q x s
modulo 128, as running values. In each beat p steps by ``step`` and the
remainder falls by ``share``, and where p wraps, p falls by R and the
remainder by s more. The walk also keeps the phase of the following beat, so
that each packer forms its count of a beat (below) in the cycle in which the
beat enters the frame, and the packer stage only adds it to the fill. The frame stage clears the bits of the last beat beyond the
final bits, and the whole beat when it pads a short symbol, and registers the
beat shifted up by p into a frame of 111 bits (64 + 47). The frame therefore
starts at the first bit of round Q, and the first p bits are 0.

In the frame, round r holds the groups of the N_SS streams in order, so
stream i of the user owns frame bits r x R + i x s + j for j below s. The
packer stage first regroups the frame into lanes by a fixed pattern for each
(s, N_SS): bit t of lane i is frame bit (t div s) x R + i x s + (t mod s).
Lane 0 has 64 bits, because a single stream takes the whole beat, and lanes 1
to 7 have 37 bits. Packer q takes lane q - base, so packer q always writes
partition q mod 4 and buffer q div 4. Bit t of the lane is bit Q x s + t of
the stream, and the stream's bits of the beat are lane bits lead to
lead + c - 1, where lead = min(s, max(0, p - i x s)) counts the bits of the
stream's current group that came in earlier beats. Every other lane bit is 0.
The fill of the stream's open word is (Q x s + lead) mod 64, so each packer
rotates its lane by fill - lead, which is Q x s mod 64 in every packer, and
merges the result into its open word from the fill up.

.. table:: Bits of a stream in one beat

   ============  ============================================================
   Beat          Count c of the stream's bits
   ============  ============================================================
   Any but last  share + (s if p wraps) + lead of the next beat - lead
   Last          B - Q x s - lead, what is left of the stream's B bits
   ============  ============================================================

A count is at most 64, so it is formed modulo 128 from the remainder without
loss. With a single stream every beat but the last brings 64 bits, and the
last brings from 1 to 64.

A packer whose lane q - base lies outside 0 to N_SS - 1 has no stream in the
entry. Its lane is not used, its clock gate stays closed, and it neither
merges, writes nor steps its word pointer until an entry gives it a stream.

A stream receives at most 34 bits a beat when N_SS is 2 or more, and its bits
never reach beyond lane bit 36. A packer holds its open word in the flops that
drive ``store_data``, and the bits that pass the end of the word in a carry
register of 33 bits. When fill + c reaches 64, the completed word stays in the
open word register for one cycle with its ``store_valid`` bit high, and the
next beat of the stream starts from the carry. After the last beat of an
entry, one flush cycle writes every stream's last partial word when B mod 64
is not 0. It takes the word from the carry where the last beat completed a
word, and from the open word otherwise, and it empties the carry. Each entry's
section of a stream therefore holds exactly ceil(B/64) words, and the bits of
a word beyond B are 0. Because the port is driven from the open word register
itself, no rotated data passes through a second register on its way to the
partition.

Each packer keeps the word pointer of its stream, which drives ``store_addr``
and steps after each write. It is set to the first word of a symbol's space,
0 for radio A and 0 or 512 for radios B and C, when the grant of that space
reaches the packer stage. The space is asked for only in the cycle after the
flush of the previous symbol's last entry, so the pointers change no earlier
than the end of the cycle in which the previous symbol's last word is written.
Base follows the same grant and is loaded with the symbol's first entry. A
packer writes at most one word a cycle, so each buffer of a partition gets at
most one word a cycle, and both buffers of a partition can be written in the
same cycle. ``store_valid``, ``store_addr`` and ``store_data`` are driven from
flops, as the partition port budget requires.

.. table:: Stream parser pipeline

   =====  ===============================================================
   Cycle  Work
   =====  ===============================================================
   0      The port takes the beat into the input register
   1      At the head, cleared and shifted into the frame, and each packer's count formed
   2      Regrouped into lanes, rotated and merged into the open words
   3      A completed word is on the store port
   =====  ===============================================================

An entry costs its beats and one flush cycle, and a following entry can start
in the cycle after the flush, while the entry fetch has it ready. The last
flush of a symbol gives ``symbol_done`` in the cycle of its store writes, so
the symbol is queued no earlier than its last word is written. A radio counts
as busy from the first beat of each of its mapped symbols until that
``symbol_done``. A short symbol continues with zero beats that the
frame stage makes behind the port. Meanwhile ``coded_ready`` follows the
two-beat rule, so up to two beats of the next symbol are taken and wait for
the padding to end. The beats of a long symbol after the expected count are
taken and dropped, as are all beats of a dropped symbol, at one a cycle.

The lane pattern, the shift and the rotations take their selects from flops
of the parser's own stages: the pattern from the entry's one-hot codes of s
and N_SS, the shift from p, and each packer's rotation from its own fill and
lead. No register of the parser is a copy of another or holds a constant. A
core reset clears every flop of the parser, including the frame, the open
words and the carries, and a symbol in progress is lost. ``coded_ready`` is
low during the reset and in the first cycle after it.

Scheduler. The scheduler keeps one word pointer per stream to compute each
section's offset, exactly as the parser did when it wrote the symbol, starting
at the first word of the symbol's half. The symbol queue frees space when all
four partitions have pulsed ``status_released`` for a buffer once more than
before. Passes on one buffer run in the order they started, so the release
belongs to the oldest pass still reading that buffer, and it frees that pass's
half, or for radio A the whole buffer.

Lane aligner. The aligner keeps one queue per partition, each entry holding
both lanes. It sends a beat when every queue holds an entry and the output
register is free or being emptied. Each partition has its own ``point_ready``,
driven from a flop by the room in that partition's queue. A common ready would
deadlock: where one partition maps a BCC user at 64-QAM or above (two cycles a
step) and the others send idle entries at one a cycle, the fast queues fill,
the common ready falls, and the slow partition can no longer deliver the entry
that every beat waits for. The partitions therefore stay aligned entry by
entry, not cycle by cycle. Because the ready is registered, it falls one cycle
after the queue state that calls for it, and every queue keeps room for the
entry that can arrive in that cycle.

Crossing. A register access crosses to the core as a four-phase request and
acknowledge. The request bundle (address, write data and write flag) is held
in ``hclk`` flops without reset that load one ``hclk`` cycle before the
request rises, and the request rises only if the fabric side is still out of
reset then. A fabric reset that asserts near the loading edge can reach some
bus-side flops an edge later than others, so a bundle loaded from a bus that
is already in reset never reaches the core. The response bundle (read data
and error) is held in ``clk`` flops without reset that load only before the
acknowledge rises. Each side sees the other's reset through a
peer-in-reset flag, which is the other domain's synchronized reset passed
through a two-flop synchronizer. While the core is in reset the slave answers
ERROR and clears its end of the handshake, and while the fabric side is in
reset the core clears its end and performs no pending access. The fabric
side's flag is held at 0 through the fabric reset, so after that reset the
slave holds an access in its data phase until the flag has passed its
synchronizer, about four ``hclk`` cycles after ``hresetn`` rises. The access
then gets ERROR if the core is in reset and is issued otherwise, also where
its address phase came while the core was still in reset. This keeps a
fabric reset from turning a held bundle into a write of zero to entry 0, keeps
a core reset from leaving an access waiting, keeps a stale acknowledgement
from completing the first access after a short fabric reset, and keeps a write
answered ERROR from being performed by a core that leaves reset meanwhile.


Clocks, resets and modes
------------------------

.. table:: Clocks

   =====  ====  ===============================  =====================================================
   Clock  Port  Period                           Domain
   =====  ====  ===============================  =====================================================
   clk    clk   1.0 ns in func, 10 ns in shift   Everything but the AHB side
   hclk   hclk  2.5 ns in func, 10 ns in shift   AHB-Lite slave and its side of the crossing
   =====  ====  ===============================  =====================================================

The two clocks are asynchronous. In the ``func`` mode ``scan_en`` and
``test_mode`` are low, and in ``shift`` both are high. Setup uncertainty is
30 ps and hold uncertainty 8 ps in every mode.

Every flop has a synchronous reset except the reset synchronizers, the held
crossing bundles and data registers fed from SRAM, because the PDK's scan flops
have no asynchronous reset. ``rst_n`` and ``hresetn`` are each sampled by a
two-flop synchronizer in their own domain, and ``test_mode`` bypasses the
synchronizers. The top drives each partition's ``rst_n`` from its own
synchronized core reset, and the partition synchronizes it again, so the
partitions leave reset about two ``clk`` cycles after the top, not necessarily
all in the same cycle. Clock gates are the PDK's integrated clock gate behind
a wrapper, with the test enable tied to ``scan_en``. A clock gate's enable
includes the reset, so that a synchronous reset reaches every gated flop.

Each SRAM macro has a clock gate of its own, and this is the one exception to
that rule. The gate's enable is exactly the macro's chip enable, so the macro
is clocked only in the cycles in which it is written or read, and ``scan_en``
opens it as it opens the other gates. A macro holds no reset state, and every
chip enable is low from the second cycle of a reset on, because it is decoded
from registers that the reset clears (the store's write and read valid bits,
the table store's command valid bit). A bank's enable is its write hit or a
read of its buffer, and a table's enable is a command that selects it. Both
are decoded from registers in the cycle before the access, so the gate latches
the enable while ``clk`` is low and the macro sees ``ce_in`` and its clock
edge in the same cycle as before the gate was added. The gate's setup and hold
against ``clk`` are timed as clock gating checks.

What each reset does alone:

* ``rst_n`` clears the stream parser, buffer state, scheduler, partitions,
  aligner and every core register, so the radios stop. Table and buffer
  contents stay. The AHB slave keeps running and answers ERROR to every
  access that needs the core.
* ``hresetn`` clears the AHB slave and its side of the crossing. The core keeps
  running, and an access that it has already taken may complete there.

No port takes a transfer while the logic behind it is in reset.
``coded_ready`` and ``precoder_valid`` are low while the core is in reset, the
AHB slave takes no transfer while it is in reset, and the partitions hold
``job_ready`` and ``point_valid`` low in their own reset. The exact behaviour
at the ports, including the first access after each reset, is given in the
Tone mapper interface (section Resets).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 16 ``hclk`` cycles and 40 ``clk``
cycles, which is 40 ns in ``func``. The longest chain that a reset must clear
is the handshake round trip of the crossing. For ``hresetn`` the core must see
the fabric reset and drop its acknowledge, and the dropped acknowledge must
reach the fabric side, before the slave leaves reset. For ``rst_n`` the slave
must see the core reset and drop its request before the core leaves reset.

.. table:: Longest chain cleared by each reset (func)

   =========  =====================================================  ===========
   Reset      Step                                                   Cumulative
   =========  =====================================================  ===========
   hresetn    Reset synchronizer, 3 hclk (7.5 ns)                    7.5 ns
   hresetn    Peer flag into clk, 3 clk                              10.5 ns
   hresetn    Core drops acknowledge, 1 clk                          11.5 ns
   hresetn    Acknowledge synchronizer into hclk, 3 hclk             19.0 ns
   rst_n      Reset synchronizer, 3 clk                              3.0 ns
   rst_n      Peer flag into hclk, 3 hclk                            10.5 ns
   rst_n      Slave drops request, 1 hclk                            13.0 ns
   rst_n      Request synchronizer into clk, 3 clk                   16.0 ns
   =========  =====================================================  ===========

Both chains end within 19 ns, so the 40 ns minimum leaves about twice the
worst round trip. The pipelines need far less, because a synchronous reset
clears every flop in the first cycle in which the synchronized reset is seen
and the partitions see it about two cycles later. The length is given in
cycles of both clocks so that it also holds in ``shift`` and with
``test_mode`` high.

Test
~~~~

Each partition has 8 scan chains and the top's own logic has 4, three in
``clk`` and one in ``hclk``. No chain crosses a clock domain. The top brings
every chain to its own ports, 36 in all. Shift runs at 100 MHz on both clocks.
In ``shift`` every clock gate is held open by ``scan_en``, the macro gates
included, so each macro is clocked in every shift cycle. The macros are on no
chain, and their chip enables follow the shifted registers.


Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is about 93 um wide and 128 um high in R0. Its eight macros
stand in two rows of four, one along the north edge and one along the south
edge. Each row is a mirrored (MY) macro, a 12 um channel, an R0 macro, an MY
macro, a 12 um channel and an R0 macro, so that the pin edge of every macro
faces a channel. A channel holds bank b of both buffers, and its mouth holds
the buffer multiplexer and the bank-data register. The band of about 42 um
between the rows holds the gather at its centre, where the 256 bits of bank
data from the eight macros converge on the 24 select trees. The address units
and lane control sit beside it, and the QAM mappers and output registers lie
towards the west edge, where every port is placed inside the band.

The outline follows from the cell area. Synthesis gives 2,220 um2 of cells,
the swap to scan flops adds 220 um2, and the sizing and repair of placement,
the clock tree and hold repair grow the cells by a further 21% to 2,950 um2 in
the routed layout (measured in release 1.2, against 28% in 1.1, whose
placement buffered while it spread the cells). With 52 um2 of taps, 52%
utilization then needs about 5,780 um2 of core beside the macros. The eight
macros take 8 x 16.72 x 42.00 = 5,618 um2, and a row is
4 x 16.72 + 2 x 12 = 90.9 um wide, so the core is 90.9 um wide and the die
comes out at 93.1 x 127.7 um, with a band of about 42 um between the rows.
Only the band's height follows the cell area, since the macros fix the width.
The routed partition reads 52.8%. Utilization here is standard-cell
area, taps included and fill excluded, over core area less macro area. The
sign-off utilization also counts the macros and reads 76.0% for the same
layout. The flow derives the outline from the netlist's cell area, so it
follows the design until RTL freeze.

Top outline
~~~~~~~~~~~

The top is 236.4 um wide and 275.7 um high. A spine 38 um wide runs north to
south at the centre. Partitions 0 and 2 stand west of it in MY, so that their
ports face east to the spine, and partitions 1 and 3 stand east of it in R0.
Partitions 0 and 1 are the north pair. The channel between the north and south
pairs is 8 um, and no plain channel between partitions exceeds 12 um. The width
is 2 x 93.1 + 38 = 224.2 um and the height 2 x 127.7 + 8 = 263.4 um, each plus
a 5 um edge channel and a 1.08 um core margin on both sides.

The spine is as narrow as its north to south routes beside the RU tables
allow. Release 1.0 needed 52 um and release 1.1 44 um. Beside the shorter
partitions of release 1.2, 38 um routes globally without overflow, while
36 um leaves one gcell over capacity beside the north-west RU table, where
the spine's M3 tracks are already two thirds used (Release 1.2, in the run
records). The pair channel holds the user
table (14.63 x 6.00 um) at its east end, facing the spine, and its height is
the table's 6 um plus a 1 um halo on each side. Two RU tables stand on the
west edge of the spine beside the pair channel, and the third on its east edge
just above the south partitions' ports.

The spine holds the AHB slave, crossing and stream parser at its north end,
where coded bits and AHB-Lite enter on the north edge, the tables and
scheduler in the middle, and the aligner at its south end. A 20 x 20 um
keep-out at the centre of the south edge holds the chip's thermal and process
monitor and blocks placement and routing on M1 to M7. It leaves two strips of
(38 - 20) / 2 = 9 um in the spine, and the precoder lanes leave on the south
edge through them, within 14 um of the keep-out. Lanes 0, 1, 4 and 5 leave
west of the keep-out and lanes 2, 3, 6 and 7 east of it. Partitions use M1 to
M6 and M7 is vertical, so no east to west route of the top can cross a
partition, and the precoder bus must stay in the spine.


Physical plan
-------------

.. table:: Physical plan

   ======================  =====================================  ===============================================
   Item                    Partition                              Top
   ======================  =====================================  ===============================================
   Signal layers           M1 to M6                               M1 to M7
   Supply                  Rails, M5 and M6 straps, pins on M6    Rails, straps to M7, M8 and M9 mesh from bumps
   Clock trunk layers      M5 and M6                              M6 and M7
   Static IR drop          0.8% from its own pins                 1.2% from the bumps
   Clock insertion         At most 250 ps from its clock pin      At most 250 ps to each partition clock pin
   Clock skew              At most 40 ps                          At most 100 ps over every register
   ======================  =====================================  ===============================================

IR drop. The limit is 2% per rail, and the drops of the two levels add along
the path from the bumps through the top's mesh to a partition's pins and on to
its rails. The top takes the larger share, 1.2%, because it carries the current
of all four partitions as well as its own. A partition takes 0.8%, measured
from its own M6 pins, because its grid carries only its own current. At the
0.63 V slow corner this is about 7.6 mV for the top and 5.0 mV for a
partition. The IR analysis uses 3.5 mW per 256x64 macro, 2.0 mW per 256x32 and 1.0 mW per 64x28,
which is 28 mW of macro power per partition and 119 mW in all.

Power grid. The top's grid has followpin rails on M1 and M2, straps 0.12 um
wide at a 2.7 um pitch on M5, 0.288 um at 5.4 um on M6 and 0.544 um at 5.4 um
on M7. M8 and M9 carry the current of all four partitions from the bumps. The
M9 straps are 2.0 um wide at a 10.8 um pitch, twice the bumps' density. The M8
straps are 1.6 um wide at the M7 pitch of 5.4 um, so that a strap of each net
crosses every block in the pair channel. At a 10.8 um pitch the user table
stood between two M8 straps and drew its current through up to 6 um of M7,
which gave the top's worst drop. The bumps are 16 um pads in rows 21.6 um
apart, VDD and VSS in alternate rows, and the pads of a row stand 21.6 um apart
over every other M9 strap of their net. Each pad feeds its strap at four
points, 2 and 6 um either side of its centre, and the 236.4 x 275.7 um outline
holds 77 VDD bumps in seven rows and 60 VSS bumps in six. Each partition takes
its supply from the M7 straps onto its M6 pins. The RU tables have M6 straps of
their own at a 1.35 um pitch. The user table's current enters through thin M4
pin rows, and only two M7 straps of each net cross its 14.6 um width, so it has
a denser stack of its own. Its M5 straps stand at a 0.54 um pitch, which puts
a via on each pin row every 0.54 um, its M6 straps at 1.35 um, and its own M7
straps (0.544 um wide at a 1.8 um pitch) join the M8 straps over it. With each
partition drawing 57.4 mW, the flow's analysis at the slow corner gives a worst
drop of 3.94 mV (0.63%) on VDD and 3.85 mV (0.61%) on VSS against the top's
1.2%. Both lie among the spine's own cells just north of the pair channel,
and no partition's pins see more than 3.3 mV.

Clock. The insertion delay is at most 600 ps through the hierarchy. The top
takes at most 250 ps to each partition's clock pin and the partition at most
250 ps from its pin, which leaves 100 ps for on-chip variation and the
partitions' spread. The top's tree clocks its own registers at the partitions'
internal insertion, so that skew holds across the hierarchy. Skew is the
latest late arrival of a clock's rising edge less its earliest late arrival,
taken at one corner over every register and SRAM clock pin of that clock at
both levels, the partitions' registers included. Both arrivals carry the same
late derate, because the 5% OCV between a launching and a capturing register
is already a margin of the setup and hold checks. A figure that subtracts an
early arrival from a late one, as the timer's latency report does, is larger
by that OCV spread and is not the skew. Within a partition the same definition
is taken over the partition's own registers. Of the 100 ps skew limit, 40 ps
is used inside each partition, which leaves 60 ps for the difference in
arrival between the four partition clock pins and the top's own registers.
Each macro's gate is taken off the clock before the tree is built. The gate
is an ICGx8DC, which drives the macro's 25 fF clock pin itself with a 38 ps
edge at SS_eol, about the delay of the buffer that clocked the macro before.
Its 5.9 fF clock pin stands beside the macro's pin, up to 40 um beyond the
band where the tree's buffers stand, so it is fed by a feed buffer of its own,
placed beside the clock buffer above the leaf drivers nearest the macro and
on that buffer's input net. The feed buffer carries only the gate and the
wire to it, so it is faster than the loaded buffer beside it, and the macros
are clocked within the registers' spread. The clock stage sets this gate by
name, since the repair steps may not use the PDK's DC clock gates, and a
smaller gate behind a buffer came 25 ps later than the buffer alone, which
left the macros about 40 ps of skew over the registers.
Clock trunks, every clock net above the leaf drivers, get a
non-default rule and are kept to their two layers at each level, and a project
script reports trunk wire by layer. A second script reports each trunk
wire's spacing to its neighbours on the trunk layers against the rule. A pin
via cannot rise through a strap, so at both levels the clock cells are placed
on sites chosen before the other cells are legalized, with their trunk pins
0.1 um clear of the straps and 0.2 um clear of other clock cells' trunk pins
(0.6 um where both pins are on one net),
and the legalizer's padding kept free. The trunks are routed before every
other net, in two halves by tree depth, with the layers below the trunk layers
closed outside each pin's via reach and the first half guarded at its rule's
spacing while the second is routed. The other nets are then routed with every
trunk held and guarded the same way. The top needs the halves because its
lowest trunk layer, M6, runs along the rows, where a cell's own output trunk
can take the track over its input pin.

Port timing. Every partition port is registered on both sides, so each side of
a partition boundary gets 500 ps of the 1 ns cycle. The clock skew between the
two registers comes out of that margin.

Grade. A project script scales the cell delay tables of the PDK's SS and FF
libraries by 1.06 for end of life, giving the corners SS_eol for setup and
FF_eol for hold, and TT stays the PDK's own. The constraints add 5% OCV, early
and late, on cells and nets, and limit transition to 80 ps on data nets and
50 ps on clock nets. SLVT cells are at most 25% of each level's cells. The
three SRAM macros have typical timing views only, so their figures are
estimates. They are timed with a 10% derate for the typical view and the 6%
aging on top of it for late paths, a late derate of 1.166. Their signal pins
lie on the west edge in M4, so in R0 a macro faces logic to its west and in MY
logic to its east.

The PDK's simulation models of the macros OR a write into the old word and
read X while the macro is disabled, and the 64x28 model is an empty stub. The
project therefore simulates with its own model of each macro, in which a write
replaces the word and a read is registered.


Budgets
-------

Throughput
~~~~~~~~~~

A pass costs one cycle per step for LDPC and ceil(N/4) cycles per step for
BCC. The busy cycles of a period are the steps of radio A's two passes and of
the B and C passes, including the idle steps of unpaired blocks. All LDPC at
4096-QAM gives 2 x 2,000 + 1,000 + 240 = 5,240 cycles.

The period follows from the buffer schedule. The radio A symbol is written
into both buffers, one beat a cycle, and its two passes follow. When the slot 0
pass has released buffer 0, the B and C symbols are written into its two
halves, in the order in which they arrive, while the slot 1 pass reads buffer
1. Their passes follow the slot 1 pass, and the next A symbol starts when both
buffers are free again. The B and C writes together are shorter than the slot
1 pass that they overlap, so in either order the period is the A write plus the
busy cycles. With a quarter of the tones on BCC at 256-QAM, radio A sends
5,880 x (3/4 + 1/4 x 8/12) = 5,390 beats, radio B 1,350 and radio C 320.

.. table:: One period with a quarter BCC and 5% per-RU overhead, both orders (estimates)

   ===========================  ===========================  ===========================
   Step                         Order A, B, C (cycles)       Order A, C, B (cycles)
   ===========================  ===========================  ===========================
   A written into both buffers  0 to 5,390                   0 to 5,390
   A slot 0 pass, buffer 0      5,390 to 8,015               5,390 to 8,015
   A slot 1 pass, buffer 1      8,015 to 10,640              8,015 to 10,640
   B written into buffer 0      8,015 to 9,365, lower half   8,335 to 9,685, upper half
   C written into buffer 0      9,365 to 9,685, upper half   8,015 to 8,335, lower half
   B pass                       10,640 to 11,950             10,960 to 12,270
   C pass                       11,950 to 12,270             10,640 to 10,960
   Next A symbol written        from 12,270                  from 12,270
   ===========================  ===========================  ===========================

The B and C writes take 1,670 cycles of the slot 1 pass's 2,625, and they end
955 cycles before it. If each of them took a whole buffer, the second of them
in the order A, C, B could only be written after the slot 1 pass, and the
period would grow by its write, about 1,350 cycles. The halves make the two
orders equal.

.. table:: Period against the number of BCC bit-address units (estimates)

   ===========================================  ============  ==========  =======
   Case                                         Busy cycles   A write     Period
   ===========================================  ============  ==========  =======
   All LDPC, 4096-QAM                           5,240         5,880       11,120
   Quarter BCC at 256-QAM, 4 units              6,550         5,390       11,940
   The same with 5% per-RU overhead             6,880         5,390       12,270
   Quarter BCC, 3 units, 5% overhead            8,250         5,390       13,640
   Quarter BCC, 2 units                         9,170         5,390       14,560
   ===========================================  ============  ==========  =======

The limit is 13,600 cycles. Only four bit-address units per lane meet it, with
about 1,330 cycles (10%) to spare, so ``BCC_UNITS`` is 4. The A write cannot
overlap its own passes, which is why the margin is no larger. The source must
send a beat in every cycle in which ``coded_ready`` is high. At its average
rate of about 0.57 beats a cycle the A write alone would take over 10,000
cycles. The sustained workload of the testbench reports the steady-state
period as ``FIGURE period_cycles``.

The period limit holds for the allocations that the EHT PHY clause allows,
where multi-user MIMO is used only in RUs of 242 tones and more, and with at
most a quarter of each radio's data tones in RUs that hold a BCC user. In a
pass that holds the BCC user's stream, every step of such an RU takes
ceil(N/4) cycles in all partitions, because the lanes of all partitions
advance step by step. The budget above counts a quarter of the steps at that
rate. Other tables that the registers accept are mapped correctly but can
take longer than 13,600 cycles.

In release 1.0, radio A tables of 224 and 256 entries of RU26 groups gave
15,659 and 16,703 cycles in a probe of the bench, about 8 cycles for each
table entry in the scheduler and the stream parser. Those tables were not
kept. The probes were built again for release 1.3 as bench vectors
(``overrun_ru26_224``, ``overrun_ru26_256`` and ``overrun_bcc_share``, written
by ``model/make_overrun_cases.py``) and measured on the release 1.2 RTL, which
has the parser of release 1.1, with the ``workload`` run's own method: a
full-rate source, three sets in the order A, B, C and three in the order A,
C, B, and the period taken between the ends of consecutive sets. Radios B and
C carry the ``workload`` tables in the two RU26 cases.

.. table:: Measured period on the release 1.2 RTL, full-rate source

   ===========================================================  ===========  ===========
   Radio A table (radios B and C)                               A, B, C      A, C, B
   ===========================================================  ===========  ===========
   ``workload`` (RU242 with eight users, BCC in both slots)     12,160       12,160
   ``overrun_ru26_224``: 224 entries, 28 RU26 with eight        8,774        8,772
   single-stream users each, BCC at 256-QAM on streams 0 and 4
   of every fourth RU26
   ``overrun_ru26_256``: 256 entries, 32 RU26, the same         9,806        9,804
   pattern
   ``overrun_bcc_share``: 16 RU242 with eight single-stream     15,216       15,216
   users, BCC at 256-QAM on streams 0 and 4 of every RU (B: 8
   RU242, C: 4 RU106, with four users and BCC on stream 0)
   ===========================================================  ===========  ===========

The RU26 tables now take about 32 cycles for each radio A entry and keep up
with the period, so the monitor does not flag them. In ``overrun_bcc_share``
a quarter of each radio's stream tones is BCC, but every RU holds a BCC user,
so every step of both passes takes two cycles, and the set takes 15,216
cycles. The release 1.0 figures below are those of the table that follows,
measured on that RTL.

.. table:: Measured period on the release 1.0 RTL, bench vectors and probes of the same bench

   ==============================================  ============  ===========  ===========
   Allocation (BCC on at most a quarter)           Busy cycles   A, B, C      A, C, B
   ==============================================  ============  ===========  ===========
   ``workload`` (RU242 with eight users, BCC in    6,371         12,232       12,232
   both slots)
   RU26 with one user each (148, 74, 18 RUs)       5,364         9,968        9,968
   RU52 with eight users (not 802.11be)            6,155         12,763       12,764
   ==============================================  ============  ===========  ===========

Before the halves, the same ``workload`` gave 12,224 cycles in the order A, B,
C and 13,418 in the order A, C, B, and the RU52 allocation gave 13,695 in the
order A, C, B.

Overrun monitor
~~~~~~~~~~~~~~~

The 13,600-cycle period holds only for the allocations given under
Throughput, and the registers accept other tables. The overrun monitor in the
top therefore measures, for each radio, how long the block keeps the source
busy between two of the radio's symbols, and flags an interval whose count
passes ``OVERRUN_LIMIT`` (Tone mapper interface, Overrun monitor). The count is formed from the coded-bit
port alone. The radio A write, about 5,400 cycles of each period, happens
before the scheduler knows of the symbol, so an interval that only the
scheduler sees would miss it and could not be checked from the interface.

A cycle counts when a beat is offered or ``coded_ready`` is low. A source
that keeps to the interface's rule is then idle only while it has nothing to
send. While the block keeps up, each interval counts the beats of the
radios' symbols and the short waits for buffer space, well below a period.
When the block falls behind, the source's next beat is always waiting, every
cycle counts, and the count of each interval reaches the block's own period.
Gaps between packets and a radio that waits for its next symbol are idle
cycles and do not count. A ``CONTROL`` write that stops a radio ends its
interval, so a radio that is stopped for its tables to be rewritten does not
collect the other radios' work.

The limit is counted in ``clk`` cycles, and 16 bits reach 65,535 cycles, four
times the longest symbol period of 16 us (3.2 us guard interval). Its reset
value is the period limit of 13,600 cycles, the symbol period at the 0.8 us
guard interval, because a set of symbols that takes longer than that at a
full-rate source cannot be sustained at the shortest symbol period.

Each radio's interval is a 16-bit down-counter, loaded with the limit when
the interval opens, that steps in two bytes like the error counters, so no
carry runs through 16 bits. The port signals are registered before use, and
an overrun reaches the registers 3 cycles after the busy cycle in which it
falls. Overruns of radios that fall in the same cycle wait in a small
backlog and are counted one a cycle.

The ``overrun`` run of the bench measures every case at the reset limit of
13,600 cycles. The counts below are the largest interval of each case in a
build of the release 1.3 RTL with its bench, which release 1.4 keeps.

.. table:: Interval counts at the reset limit (``overrun`` and ``workload`` runs)

   =====================================================  ===============  ==============  =========
   Case and source                                        Largest count    Overruns        Expected
   =====================================================  ===============  ==============  =========
   ``workload``, full rate, both orders                   12,160           0               none
   Guard-interval mix, paced (A every 16,000 cycles,      10,673           0               none
   B and C every 13,600), then an idle gap
   Radio A stopped, rewritten and restarted while B and   under the limit  0               none
   C run
   ``overrun_ru26_224``, full rate and paced              6,995            0               none
   ``overrun_ru26_256``, full rate and paced              7,735            0               none
   ``overrun_bcc_share``, full rate, 2 sets               15,216           3 (second set)  flag
   ``overrun_bcc_share``, paced at one set per 13,600     10,838, 12,455,  3 (third set)   flag
   cycles, 3 sets                                         14,071
   =====================================================  ===============  ==============  =========

The RU26 probes keep up with the period and so move to the cases that never
flag. At a paced source a table that only just misses the period flags late:
the backlog grows by the difference between the block's period and the
source's, so ``overrun_bcc_share`` (15,216 against 13,600) flags in its third
set, and a table at 13,700 would take many sets. An interval closes at the
second symbol of another radio, so a radio whose symbols come less often
than two of another radio's is measured only up to that symbol. In the
guard-interval mix the radio A intervals that hold a second radio B symbol
are cut there and are not judged whole.

Latency
~~~~~~~

The precoder's tone matching assumes that a point leaves a partition at most
14 cycles after its request while ``point_ready`` is high. An LDPC point is
loaded into the output register in cycle 9 and is on the port 10 cycles after
its request. A BCC tone's last bit group is requested one cycle after the
first, because BCC is limited to 256-QAM and so to two groups, so its point is
on the port after 11 cycles. The margin is therefore 4 cycles for LDPC and 3
for BCC. An assertion in the RTL checks the limit.

Queues
~~~~~~

.. table:: Queue depths

   =======================  ===========  =========================================================
   Queue                    Minimum      Reason (derived)
   =======================  ===========  =========================================================
   Partition output         12 entries   10 entries in the pipeline, plus 2 cycles to return a credit
   Partition job            2 entries    The shortest RU lasts 12 cycles, longer than the job port round trip
   Aligner, per partition   2 entries    The entry that arrives after ``point_ready`` falls
   =======================  ===========  =========================================================

A partition issues a step only with credit for an output entry. With
``point_ready`` high, the credit of an entry comes back 2 cycles after the
entry leaves, and a new step needs 10 cycles to reach the queue, so fewer than
12 entries would leave bubbles at one step a cycle. Under backpressure the
credits stop the lanes before the queue overflows, whatever its depth.

Sizes
~~~~~

.. table:: Sizes

   ============================  ========  ===========  ============  ===========  ======
   Level                         Estimate  Synthesized  Planned size  Cell limit   Macros
   ============================  ========  ===========  ============  ===========  ======
   ``tone_partition``            24,000    15,891       22,879        48,000       8
   ``tone_mapper``, own logic    14,000    21,550       29,285        28,000       4
   All levels                    110,000   85,114       120,801                    36
   ============================  ========  ===========  ============  ===========  ======

The overrun monitor of release 1.3 adds 598 cells to the top's synthesis
(22,148) and 1,094 to its routed layout (30,110), which stays within the
cell limit at synthesis.

The sizing parameter is ``BCC_UNITS``, which the requirements allow from 2 to
4 and the throughput budget fixes at 4. Counts are standard cells without taps,
fill and macros. The synthesized and planned sizes are the synthesized and
routed counts of the release 1.1 build (commit 36f49ae, Standard-cell
inventory of release 1.1, in the run records). They replace the estimates,
and the design is neither padded nor cut to meet them. The cell limit binds
the synthesized netlist, at 1.5 times the limit at most.

The partition routes 6% below its estimate, at 0.138 um2 a cell, so its routed
area of 3,130 um2 is close to the 3,100 um2 that the estimate implied. The
gather's 24 select trees hold a third of its synthesized cells (5,159).

The top's own logic is 1.5 times its estimate. The stream parser holds 14,122
of its 21,550 synthesized cells, because it splits every beat among up to
eight streams at full rate, which the estimate did not provide for. Its eight
packers take 8,485 cells, the frame stage, regrouping and control 4,131, the
table entry fetch 1,363 and the hold buffer 143. The rest of the top holds
7,428 cells. In release 1.0 the parser held 28,662 cells, of which 20,160 were
packers that each aligned, compacted, rotated and merged their stream's share
of a beat in four registered stages.

From synthesis to the routed layout the partition grows by 1.44 times in cells
and the top by 1.36 times. The largest part is the buffers that repair the
80 ps slew limit and the wire lengths: 6,772 in the partition, most of them
placed by its timing-driven global placement, and 6,702 in the top, whose
placement does not buffer and leaves that repair to the detailed placement.
Hold buffers, the clock tree and the port buffers add 5% to 6% of the
synthesized cells. The swap to scan flops adds about 10% to the area but no
cells. The total of 120,801
routed cells lies 10% above the requirements' figure of about 110,000. The
top's routed count exceeds its cell limit of 28,000, while its synthesized
count stays below it.
