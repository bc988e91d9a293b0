Tone mapper interface
=====================

The tone mapper (``tone_mapper``) takes the coded bits of three radios on one
64-bit stream and gives the precoder one constellation point per data tone,
eight lanes at a time. Radio A carries 8 spatial streams at 320 MHz, radio B
4 streams at 160 MHz and radio C 4 streams at 40 MHz, and the radios share the
block symbol by symbol. Four identical partitions (``tone_partition``,
instances ``u_partition0`` to ``u_partition3``) store the coded bits of their
streams and map them. You program the resource unit (RU) and user tables
through an AHB-Lite slave.

This page describes what you can see at the ports and registers of both
levels. The testbench and the reference model are written from it.

The mapping follows the stream parser, segment parser, BCC interleaver,
constellation mapping and LDPC tone mapper subclauses of the EHT PHY clause of
IEEE Std 802.11be-2024 (Enhancements for Extremely High Throughput), which
reuse the definitions of the HE PHY clause of IEEE Std 802.11ax-2021
(Enhancements for High-Efficiency WLAN) for RUs of up to 996 tones. The
formulas below are the ones that the block implements, and they are the
reference for verification.


Ports
-----

.. table:: Ports of ``tone_mapper``

   =========================  ======  ======  =====  ==========================================
   Port                       Dir     Width   Clock  Function
   =========================  ======  ======  =====  ==========================================
   ``clk``                    in      1              Core clock, 1.0 GHz
   ``rst_n``                  in      1       async  Core reset, active low
   ``hclk``                   in      1              Fabric clock, 400 MHz, asynchronous to ``clk``
   ``hresetn``                in      1       async  Fabric reset, active low
   ``coded_data``             in      64      clk    Coded bits, bit 0 earliest
   ``coded_radio``            in      2       clk    Radio of the symbol: 0 A, 1 B, 2 C, 3 reserved
   ``coded_last``             in      1       clk    Last beat of a radio symbol
   ``coded_valid``            in      1       clk    A beat is offered
   ``coded_ready``            out     1       clk    The block takes the beat (driven from a flop)
   ``precoder_valid``         out     1       clk    A beat of eight lane entries is offered
   ``precoder_ready``         in      1       clk    The precoder takes the beat
   ``precoder_lane_valid``    out     8       clk    Bit n: lane n carries a tone
   ``precoder_i``             out     96      clk    Bits [12n+11:12n]: lane n in-phase value, two's complement
   ``precoder_q``             out     96      clk    Bits [12n+11:12n]: lane n quadrature value, two's complement
   ``precoder_tone``          out     96      clk    Bits [12n+11:12n]: lane n data-tone index
   ``precoder_stream``        out     24      clk    Bits [3n+2:3n]: lane n spatial stream of the radio
   ``precoder_radio``         out     2       clk    Radio of the beat
   ``precoder_last``          out     1       clk    Last beat of a pass
   ``ahb_hsel``               in      1       hclk   Slave select
   ``ahb_haddr``              in      13      hclk   Byte address within the block's 8 KB region
   ``ahb_htrans``             in      2       hclk   Transfer type
   ``ahb_hwrite``             in      1       hclk   Write
   ``ahb_hsize``              in      3       hclk   Transfer size, only word (2) is accepted
   ``ahb_hburst``             in      3       hclk   Ignored
   ``ahb_hprot``              in      4       hclk   Ignored
   ``ahb_hready``             in      1       hclk   Previous transfer done on the bus
   ``ahb_hwdata``             in      32      hclk   Write data
   ``ahb_hrdata``             out     32      hclk   Read data
   ``ahb_hreadyout``          out     1       hclk   Transfer done
   ``ahb_hresp``              out     1       hclk   Error response
   ``ahb_irq``                out     1       hclk   Level interrupt
   ``scan_en``                in      1              Scan enable, constant in each mode
   ``test_mode``              in      1              Test mode, constant in each mode
   ``scan_in``                in      36      chain  Scan chain inputs
   ``scan_out``               out     36      chain  Scan chain outputs
   =========================  ======  ======  =====  ==========================================

Lane n of the precoder bus is lane l of partition p, with n = 2p + l. Bit
8p + c of ``scan_in`` and ``scan_out`` is chain c of partition p (p from 0 to 3,
c from 0 to 7), bits 32 to 34 are the top's own ``clk`` chains and bit 35 is
its ``hclk`` chain.

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are
low. In ``shift`` both are high and both clocks run at 100 MHz. In ``func``
every ``scan_out`` bit is held at 0 by ``scan_en``.

.. table:: Port timing budgets

   ===========================================  ===========  ============  ========================================
   Ports                                        Input delay  Output delay  Note
   ===========================================  ===========  ============  ========================================
   ``coded_`` inputs                            400 ps
   ``coded_ready``                                           500 ps
   ``precoder_ready``                           400 ps
   ``precoder_`` outputs                                     500 ps
   ``ahb_`` ports                               1.1 ns       1.1 ns        ``hclk`` period 2.5 ns
   ``rst_n``, ``hresetn`` in ``func``                                      1 ns maximum delay without clock latency, no hold check
   ``rst_n``, ``hresetn`` in ``shift``                                     10 ns maximum delay without clock latency, no hold check
   ``scan_in``, ``scan_out``                    4 ns         4 ns          ``shift`` mode, clock of the chain
   Partition data and control ports             500 ps       500 ps        Registered on both sides
   ===========================================  ===========  ============  ========================================

The partition's ``rst_n`` has the same bound as the top's reset ports in each
mode. The ``coded_``, ``precoder_`` and ``ahb_`` ports are driven by a
``BUFx4_ASAP7_75t_R`` at their inputs and load 5 fF at their outputs.


Coded bits
----------

Transfers and framing
~~~~~~~~~~~~~~~~~~~~~

A beat is taken at a rising edge of ``clk`` where ``coded_valid`` and
``coded_ready`` are both high. A radio symbol runs from the first beat taken
after the previous ``coded_last`` beat (or after the core leaves reset) up to
and including the next beat with ``coded_last`` high. The radio of a symbol is
``coded_radio`` of its first beat, and ``coded_radio`` on the other beats has
no effect. Once offered, a beat stays on the port unchanged until it is
taken.

Within a symbol you send the users of the radio's RU table in table order,
entry 0 first, and every entry starts on a new beat. The beats of entry e
carry N_SS x B bits, where N_SS is the user's number of streams and
B = N_SD x N_BPSCS is the number of bits per stream in the RU (see the RU and
modulation tables below). Entry e therefore takes ``ceil(N_SS * B / 64)``
beats, and the expected length of a symbol is the sum over the entries 0 to
ENTRIES-1 of its radio. Bits after the last of the N_SS x B bits in the last
beat of an entry are padding and are discarded.

The block keeps up to two beats that it has not placed yet. ``coded_ready`` is
driven from a flop. It is low while the core is in reset and in the first
cycle after, and otherwise low exactly in the cycles in which the block holds
two beats that it has not placed. The block holds the first beat of a mapped
symbol until the buffer space that the symbol needs is granted (see Stream
parsing and buffer layout), so it takes the first two beats of such a symbol
and then holds ``coded_ready`` low until the space is free. The beats of a
dropped symbol are placed at once. Beats are never lost while ``coded_ready``
is low.

To sustain one set of A, B and C symbols in 13,600 cycles, the source must
offer a beat in every cycle in which ``coded_ready`` is high and it has a beat
to send. The 13,600 cycles hold for the allocations that the EHT PHY clause
allows, with multi-user MIMO only in RUs of 242 tones and more, and with at
most a quarter of each radio's data tones in RUs that hold a BCC user. In
each pass that holds a BCC user's stream, every step of such an RU takes
ceil(N/4) cycles in all partitions. Other tables that the registers accept are
mapped correctly, but their symbols can take longer.
A source that sends at its average rate (about 0.57 beats a cycle) cannot keep
up, because the radio A symbol must be written in full before its passes
start.

Length check
~~~~~~~~~~~~

A symbol's radio is judged when the port takes its first beat, from
``CONTROL`` and ``ENTRIES`` at that time. Every symbol of an enabled radio is
checked against its expected length. The error counters saturate at 65,535.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Symbol
     - Action
     - Counted in
   * - Radio disabled in ``CONTROL``, or reserved (3), when the first beat is
       taken
     - Every beat up to the ``coded_last`` beat is taken, at one a cycle, and
       dropped
     - ``DROPPED_SYMBOLS``
   * - Radio enabled with ``ENTRIES`` = 0 when the first beat is taken
     - Every beat up to the ``coded_last`` beat is taken, at one a cycle, and
       dropped, and no pass runs
     - ``LENGTH_ERRORS``
   * - ``coded_last`` arrives before the expected count
     - The rest of the symbol is filled with zero bits and the passes run.
       Meanwhile the port takes up to two beats of the next symbol, which
       wait until the padding ends
     - ``LENGTH_ERRORS``
   * - The expected count is reached without ``coded_last``
     - The symbol ends at the expected count and its passes run, and further
       beats are dropped up to and including the ``coded_last`` beat
     - ``LENGTH_ERRORS``

A length error sets ``IRQ_STATUS[0]``, and each erroneous symbol counts once.
``LENGTH_ERRORS``, ``DROPPED_SYMBOLS`` and ``IRQ_STATUS[0]`` show a symbol
within 4 ``clk`` cycles after the block places its deciding beat: the first
beat of a dropped symbol, the ``coded_last`` beat of a short one, or the beat
that completes the expected count.

Stream parsing and buffer layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bits of entry e are numbered n = 64 x (beat within the entry) + (bit of
``coded_data``). With s = max(1, N_BPSCS/2), bit n belongs to group
g = floor(n/s) and becomes bit ``floor(g / N_SS) * s + (n mod s)`` of the
user's stream iss = g mod N_SS. That is stream q = first_stream + iss of the
radio.

Stream q is stored in partition q mod 4. Its slot is floor(q/4), so radio A
has slots 0 and 1 and radios B and C have slot 0 only. Each buffer of a
partition has two halves, words 0 to 511 and words 512 to 1023, and the block
hands out buffer space by halves, the same in every partition:

* A radio A symbol needs all four halves free. It writes slot 0 into buffer 0
  and slot 1 into buffer 1, from word 0.
* A radio B or C symbol needs one free half of a buffer that no pass reads and
  no pass starts to read in the same cycle. It takes the first of these, as
  the halves stood a cycle before the grant: the lower half of buffer 0 if
  both halves of buffer 0 are free, the lower half of buffer 1 if both halves
  of buffer 1 are free, then the lower and upper half of buffer 0, then those
  of buffer 1.

Each stream of a symbol has a word pointer that starts at the first word of
its space, 0 for radio A and 0 or 512 for radios B and C. Entry e's section of
stream q starts at word offset(e, q), the pointer's value, and holds the
stream's B bits in order. Stream bit m lies at bit m mod 64 of word
offset(e, q) + floor(m/64). The pointer then advances by ceil(B/64). Sections
are not segment parsed. The partition applies the inverse of the segment
parser when it reads them. Words outside the written sections are never read
for a valid tone.

The space of a symbol is free again when every partition has issued the last
read of the pass that reads it, for radio A buffer by buffer.


Precoder beats
--------------

Passes
~~~~~~

A symbol is complete when its last word has been written, and complete symbols
are served in the order in which they arrived. A pass on a buffer starts only
when no symbol is being written into that buffer. A radio A symbol gives two
passes, slot 0 and then slot 1, and a radio B or C symbol gives one pass
(slot 0). Radio A runs both passes even when no user has a stream in slot 1.
That pass then gives beats whose lanes are all invalid.

A pass walks the radio's RU table from entry 0 to ENTRIES-1. An entry with
``ru_start`` set begins a new RU, and entry 0 always begins one. The RU code
and ``tone_base`` of an RU are those of its first entry. For every RU the
stream of partition p is q = p + 4 x slot. If the user of one of the RU's
entries has q among its streams (first_stream <= q < first_stream + N_SS),
partition p maps that user's section of stream q with the user's coding and
modulation, with iss = q - first_stream and with off = 64 x offset(e, q) as
the bit address of the section. Otherwise both of its lanes send invalid
entries for the RU.

An RU gives exactly the number of beats in the "steps" column of the RU sizes
table below. Beat k of an RU carries step k of every lane, and the RUs follow
each other in table order. The last beat of a pass has ``precoder_last`` high.

.. table:: Fields of a precoder beat

   ==========================  ========================================================
   Field                       Value
   ==========================  ========================================================
   ``precoder_lane_valid[n]``  Lane n carries a tone in this step
   ``precoder_i``, ``_q``      The constellation point of the tone
   ``precoder_tone``           The data-tone index, ``tone_base`` plus the tone within the RU
   ``precoder_stream``         p + 4 x slot
   ``precoder_radio``          Radio of the pass
   ``precoder_last``           Last beat of the pass
   ==========================  ========================================================

Every lane field (i, q, tone and stream) is 0 where the lane's valid bit is 0.
Every ``precoder_`` output except ``precoder_valid`` changes only when a beat
is loaded into the output register, and is 0 after reset. While
``precoder_valid`` is high and ``precoder_ready`` is low the beat is held.

The tone index counts data tones only, so pilot and null tones are inserted
after the precoder.

RU sizes and modulations
~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: RU sizes

   ====  =====  =====  ====  ===  =====  ===  =====  ============  =====
   Code  RU     N_SD   D_TM  L    Steps  BCC  N_COL  N_ROW         N_ROT
   ====  =====  =====  ====  ===  =====  ===  =====  ============  =====
   0     26     24     1     1    12     yes  8      3 x N_BPSCS   2
   1     52     48     3     1    24     yes  16     3 x N_BPSCS   11
   2     106    102    6     1    54     yes  17     6 x N_BPSCS   29
   3     242    234    9     1    117    yes  26     9 x N_BPSCS   58
   4     484    468    12    1    240    no
   5     996    980    20    1    500    no
   6     2x996  1960   20    2    1000   no
   7     4x996  3920   20    4    2000   no
   ====  =====  =====  ====  ===  =====  ===  =====  ============  =====

N_SD counts the data tones of the RU and L its 80 MHz subblocks. D_TM applies
within each subblock.

.. table:: Modulations

   ====  ==========  =======  ===  =====
   Code  Modulation  N_BPSCS  s    norm
   ====  ==========  =======  ===  =====
   0     BPSK        1        1
   1     QPSK        2        1    2
   2     16-QAM      4        2    10
   3     64-QAM      6        3    42
   4     256-QAM     8        4    170
   5     1024-QAM    10       5    682
   6     4096-QAM    12       6    2730
   ====  ==========  =======  ===  =====

BCC is used only in RUs of codes 0 to 3, with at most 4 streams per user and
modulation codes 0 to 4. Dual carrier modulation, multiple RUs per user and
punctured subblocks are not supported.

LDPC tones
~~~~~~~~~~

Write N for N_BPSCS, N_SUB = N_SD/L for the data tones of a subblock and
NB = N_SUB/D_TM for the tone blocks of a subblock. The LDPC tone mapper puts
point k of a subblock on tone ``t = D_TM * (k mod NB) + floor(k / NB)``. The
lanes send the steps of an RU in this order::

    for subblock j in 0 .. L-1
      for block pair bp in 0 .. ceil(NB/2)-1
        for d in 0 .. D_TM-1
          lane 0: tone t0 = 2*bp*D_TM + d, point k0 = d*NB + 2*bp
          lane 1: tone t1 = t0 + D_TM,     point k1 = k0 + 1
                  (valid only if 2*bp + 1 < NB)
          tone index = tone_base + j*N_SUB + t

Bit i (0 to N-1) of point k is subblock bit b = k x N + i. Its bit address in
the buffer is ``a = off + b`` for L = 1, and
``a = off + ((b div s) * L + j) * s + (b mod s)`` for L = 2 and 4, which is
the inverse of the segment parser. Where NB is odd (RU106, RU484 and every
980-tone subblock) lane 1 is invalid for the last D_TM steps of each subblock.

BCC tones
~~~~~~~~~

BCC uses L = 1. With N_CBPSS = N_SD x N, T = N_ROW/N tones per interleaver
column and the rotation R = [0, 2, 1, 3][iss] x N_ROT x N, the lanes send::

    for column pair cp in 0 .. ceil(N_COL/2)-1
      for row tone rt in 0 .. T-1
        lane 0: tone p0 = 2*cp*T + rt
        lane 1: tone p1 = p0 + T   (valid only if 2*cp + 1 < N_COL)
        tone index = tone_base + p

Bit i of tone p is interleaver output bit r = p x N + i. Its source bit k,
and so its bit address a, is::

    j  = (r + R) mod N_CBPSS
    i2 = s*floor(j/s) + (j + floor(N_COL*j/N_CBPSS)) mod s
    k  = N_COL*i2 - (N_CBPSS - 1)*floor(i2/N_ROW)
    a  = off + k

This inverts the interleaver of the standard, which takes source bit k to
``i = N_ROW*(k mod N_COL) + floor(k/N_COL)``, then
``j = s*floor(i/s) + (i + N_CBPSS - floor(N_COL*i/N_CBPSS)) mod s`` and
``r = (j - R) mod N_CBPSS``.

Constellation points
~~~~~~~~~~~~~~~~~~~~

The N bits b0 to b(N-1) of a tone, read at their bit addresses, give its point.
For BPSK, I is +1024 when b0 is 1 and -1024 when it is 0, and Q is 0. For the
other modulations each axis takes m = N/2 bits, I from b0 to b(m-1) and Q from
b(m) to b(2m-1), with b0 and b(m) the most significant. The axis value is::

    v     = gray_to_binary(bits)          (0 .. 2^m - 1)
    level = 2*v - (2^m - 1)
    out   = sign(level) * floor(|level| * 1024 / sqrt(norm) + 0.5)

For example QPSK gives +-724 and 4096-QAM gives magnitudes from 20 to 1235.


Registers
---------

Registers are 32 bits wide at byte addresses within the block's 8 KB region.
Only word transfers are accepted. Reset values are 0, except that of
``OVERRUN_LIMIT``, and reserved bits read 0.
``ID`` is answered by the fabric side. Every other register lives in the
``clk`` domain and is cleared by ``rst_n`` alone.

.. table:: Register map

   ===============  =======================  ==========================  ======================================
   Address          Name                     Access                      Fields
   ===============  =======================  ==========================  ======================================
   0x000            ``ID``                   RO                          0x544D_0103
   0x004            ``CONTROL``              RW                          [2:0] enable of radio A, B, C
   0x008            ``STATUS``               RO                          [2:0] radio A, B, C running,
                                                                         [3] partitions busy
   0x00C            ``IRQ_STATUS``           RW1C                        [0] length error, [1] overrun
   0x010            ``IRQ_ENABLE``           RW                          [0] length error, [1] overrun
   0x014            ``LENGTH_ERRORS``        RO, a write clears          [15:0] count
   0x018            ``DROPPED_SYMBOLS``      RO, a write clears          [15:0] count
   0x01C            ``OVERRUNS``             RO, a write clears          [15:0] count
   0x020            ``USER_RANGE_A``         RW, every radio stopped     [5:0] base, [13:8] limit (inclusive)
   0x024            ``USER_RANGE_B``         RW, every radio stopped     as ``USER_RANGE_A``
   0x028            ``USER_RANGE_C``         RW, every radio stopped     as ``USER_RANGE_A``
   0x030            ``ENTRIES_A``            RW, radio A stopped         [8:0] entries in use, 0 to 256
   0x034            ``ENTRIES_B``            RW, radio B stopped         as ``ENTRIES_A``
   0x038            ``ENTRIES_C``            RW, radio C stopped         as ``ENTRIES_A``
   0x040            ``OVERRUN_LIMIT``        RW                          [15:0] limit in ``clk`` cycles,
                                                                         reset value 13,600 (0x3520)
   0x0400-0x07FC    ``RU_TABLE_A[0..255]``   RW, radio A stopped         RU entry
   0x0800-0x0BFC    ``RU_TABLE_B[0..255]``   RW, radio B stopped         RU entry
   0x0C00-0x0FFC    ``RU_TABLE_C[0..255]``   RW, radio C stopped         RU entry
   0x1000-0x10FC    ``USER_TABLE[0..63]``    RW, owning radio stopped    User entry
   ===============  =======================  ==========================  ======================================

The access column names the condition under which a write is performed. An
``ENTRIES`` write stores bits [8:0], and any value from 257 to 511 is stored
and read back as 256. Bits above 8 are ignored.

``ID`` holds in its low half the release in which the register map last
changed, major in [15:8] and minor in [7:0]. The overrun monitor came with
release 1.3, so ``ID`` reads 0x544D_0103. Releases 1.0 to 1.2 read
0x544D_0100.

A radio is running (``STATUS``) while it is enabled, and from the first beat
of each of its mapped symbols until every partition has issued the last read
of that symbol's last pass. It is stopped when its ``STATUS`` bit, as seen by
the core when it performs the write, is 0. ``STATUS`` can fall before the last
precoder beat of the radio's last pass has left the block, with at most 16
beats of the pass still to leave.

``STATUS[3]`` is 1 while any partition holds a descriptor or has points in its
pipeline or output queue, that is while any partition's ``status_idle`` is
low, and it follows the partitions within two ``clk`` cycles. It is 0 after
reset. A read of 0 from the whole register therefore means that no radio is
enabled, no symbol is held and every partition is empty. Poll for it after you
clear the enables, for example before you stop ``clk``. Up to two entries of
each partition and one precoder beat can then still wait in the aligner, and
they leave as the precoder takes them. ``hclk`` must keep running. Only
``clk`` can be stopped.

Stopping a radio
~~~~~~~~~~~~~~~~

You stop a radio by clearing its enable in ``CONTROL``. The stop takes effect
after the radio's current symbol, which is the symbol whose first beat the
port took before the ``CONTROL`` write was performed:

* The current symbol is mapped in full, with all its passes, whether the stop
  comes in mid-symbol, while its first beat waits for buffer space, or while
  the complete symbol waits for its passes.
* ``STATUS`` falls only after every partition has issued the last read of that
  symbol's last pass.
* Every later symbol of the stopped radio is taken at one beat a cycle, dropped
  up to its ``coded_last`` beat and counted in ``DROPPED_SYMBOLS``. It never
  holds ``coded_ready`` low, so the other radios' beats behind it keep moving.
* Once ``STATUS`` reads 0, the radio's RU table, its user entries and
  ``ENTRIES`` can be written, and no symbol of the radio reads them until you
  enable it again.

To rewrite a radio's tables, clear its enable, poll ``STATUS`` until its bit
is 0, write the tables and set the enable again. The first symbol whose first
beat is taken after the enable is mapped with the new tables.

The tables are SRAM. Reset does not clear them, and they read back as written,
bits [31:22] of an RU entry and bits [27:10] of a user entry included. Bits
[31:28] of a user entry read 0.

.. table:: RU entry

   =======  ==========================================================
   Bits     Field
   =======  ==========================================================
   [2:0]    RU code
   [14:3]   ``tone_base``, data-tone index of the RU's first tone
   [20:15]  User index, 0 to 63
   [21]     ``ru_start``, the entry begins a new RU
   [31:22]  Stored, unused
   =======  ==========================================================

.. table:: User entry

   =======  ==========================================================
   Bits     Field
   =======  ==========================================================
   [0]      Coding, 0 LDPC and 1 BCC
   [3:1]    Modulation code
   [6:4]    First stream of the user within the radio
   [9:7]    N_SS - 1
   [27:10]  Stored, unused
   =======  ==========================================================

The owner of user entry e is the first radio (A, B, C in that order) whose
range holds it, base <= e <= limit. An entry that no range holds has no owner,
and a range with base above limit holds no entry.

Overrun monitor
~~~~~~~~~~~~~~~

The overrun monitor tells you when the block falls behind the symbol rate, for
example because more than a quarter of a radio's data tones lie in RUs that
hold a BCC user, or because many users share small RUs. It watches the
coded-bit port alone, so you can predict its counts from the port signals.

Each cycle of ``clk`` is either idle or busy. A cycle is idle when
``coded_ready`` is high and ``coded_valid`` is low, that is when the block
could take a beat and the source has none. Every other cycle is busy: the
source offers a beat, or the block holds ``coded_ready`` low.

A symbol is measured when its radio's enable in ``CONTROL`` is set in the
cycle in which the port takes its first beat, ``ENTRIES`` = 0 included. Each
radio has its own interval:

* The first beat of a measured symbol of radio r opens an interval of r. If
  an interval of r is open, the same beat closes it.
* The count of an interval is the number of busy cycles from the cycle that
  takes its first beat up to, but not including, the cycle that takes the
  first beat of the radio's next measured symbol.
* The interval overruns in its (L+1)th busy cycle, where L is the value of
  ``OVERRUN_LIMIT`` when the interval opened. An interval overruns at most
  once. With L = 0 every interval overruns in the cycle that opens it.
* An interval of r holds at most one symbol of each other radio code. At
  the first beat of a symbol of another code (0 to 3, measured or dropped)
  whose previous symbol also started in the interval, the interval closes
  without an overrun, and that beat's cycle is not counted in it.
* A ``CONTROL`` write that clears the radio's enable closes its interval
  without an overrun, in the cycle in which the core performs the write. An
  overrun that has already happened stands. The radio's next measured symbol
  after it is enabled again opens a new interval.

Each overrun adds 1 to ``OVERRUNS``, which saturates at 65,535, and sets
``IRQ_STATUS[1]``. Overruns of several radios in the same cycle each count.
The registers show an overrun within 4 ``clk`` cycles of the busy cycle in
which it happens, and up to two cycles later where overruns fall together,
since they are counted one a cycle.

With a source that sends one set of A, B and C symbols in each period and
keeps to the rule of Transfers and framing, the idle cycles are those in which
it waits for its next symbol, and an interval's count is the time that the
block kept the source busy. While the block keeps up, the source is idle for part of
each period, and in every case that the specification measures the count
stays below the reset limit. When the block falls behind, the source always has a beat
waiting, every cycle is busy, and the count of each interval grows to the
block's own period. An interval that holds two symbols of another radio is
not one set of symbols. It is closed so that a change of arrival order (A, B,
C followed by A, C, B), or a radio that is enabled but sends nothing while
other symbols stream, does not add more than a set to one interval. At the
reset value of 13,600 cycles, the period limit of the specification, the
monitor therefore stays silent for the sustained workload in either order,
for gaps between packets, for radios with different guard intervals and for
a radio that is stopped and started again, and it flags tables that need
more than 13,600 cycles per set. The specification's Period section
gives the measured figures.

Responses
~~~~~~~~~

The slave handles one transfer at a time. It inserts wait states
(``ahb_hreadyout`` low) while an access crosses to the core, and their number
is not fixed. IDLE and BUSY transfers get an OKAY response without wait. An
ERROR response takes the usual two cycles.

.. table:: ERROR responses

   ===============================================================  ==========================================
   Access                                                           Effect
   ===============================================================  ==========================================
   Address outside the register map                                 None
   ``ahb_hsize`` other than word (2)                                None
   Address not a multiple of 4                                      None
   Write to a ``USER_RANGE`` register while any radio runs          None
   Write to ``ENTRIES`` or ``RU_TABLE`` of a running radio          None
   Write to a user entry whose owner runs                           None
   Access other than to ``ID`` while the core is in reset (Resets)  None
   Access other than to ``ID`` during which the core enters reset   ERROR, or OKAY where the core completed it
                                                                    first. A write answered ERROR may or may
                                                                    not have been performed.
   ===============================================================  ==========================================

A write to ``ID`` or ``STATUS`` is ignored and gets OKAY. A write to a user
entry that has no owner is performed. Reads of the tables are allowed at any
time outside core reset, and they return the stored entry.

``ahb_irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)`` passed through a two-flop
synchronizer into ``hclk``. It can therefore change up to three ``hclk``
cycles after the response to the write that changed those registers, and it
is low while the fabric side is in reset.


Resets
------

``rst_n`` and ``hresetn`` are asynchronous inputs. Each is sampled by a
two-flop synchronizer in its own clock and acts as a synchronous reset behind
it, both when it asserts and when it releases. The core therefore enters and
leaves reset within 1 to 3 ``clk`` cycles of a change of ``rst_n``, and the
fabric side within 1 to 3 ``hclk`` cycles of a change of ``hresetn``. With
``test_mode`` high the synchronizers are bypassed. The partitions synchronize
the core reset again and leave reset about two ``clk`` cycles after the top,
not necessarily all in the same cycle.

Each reset must be held low for at least 16 ``hclk`` cycles and 40 ``clk``
cycles, which is 40 ns in ``func``, and both clocks must run meanwhile because
every reset acts through synchronous flops. The two resets may be asserted in
any order and overlap in any way.

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 15 45 40

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Stream parser, buffer state, scheduler, partitions, aligner and every
       register except ``ID``. The radios stop, and counters, ranges and
       ``ENTRIES`` become 0. A symbol in progress is lost, and the next beat
       taken starts a symbol. Open overrun intervals end without a count, and
       ``OVERRUN_LIMIT`` returns to 13,600.
     - Table and buffer contents. The fabric side keeps running and answers
       ERROR to accesses that need the core.
   * - ``hresetn``
     - AHB slave and its side of the crossing. An access that the core has
       already taken may still complete in the core, and its effect stands,
       but no response is given.
     - The whole core, which keeps mapping symbols.

No port takes a transfer while the logic behind it is in reset:

* ``coded_ready`` is low while the core is in reset.
* ``precoder_valid`` is low while the core is in reset, and a beat that was
  waiting for ``precoder_ready`` is withdrawn.
* While the fabric side is in reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp``
  is 0, and no transfer is taken.
* While the core is in reset, every access except to ``ID`` gets ERROR,
  unless it is the first access after a fabric reset and the core leaves
  reset while it waits (see below).

After ``hresetn`` rises, a transfer whose address phase is sampled at the
first rising edge of ``hclk`` or later is taken normally. The bus side of the
slave is reset by ``hresetn`` itself, and an access that needs the core waits
in its data phase (``ahb_hreadyout`` low) until the fabric side of the crossing
has left its synchronized reset and sampled the core's reset state again,
about four ``hclk`` cycles later. It then gets ERROR if the core is in reset
and is performed otherwise, also where its address phase came while the core
was still in reset. The bus must release ``hresetn`` on a rising edge of
``hclk``, as AHB-Lite requires.

After ``rst_n`` rises, an access that starts while the fabric side still sees
the core in reset gets ERROR. The fabric side sees the core out of reset
between 1 ``clk`` plus 1 ``hclk`` cycle and 3 ``clk`` plus 3 ``hclk`` cycles
after ``rst_n`` rises, so an access whose address phase is sampled at the first
``hclk`` edge after ``rst_n`` rises always gets ERROR.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AHB write to a table entry, ``ENTRIES`` or a range, while the parser or
       scheduler reads it
     - Cannot happen. The write is refused with ERROR unless the owning radio
       (for a range, every radio) is stopped, and a stopped radio's tables are
       not read.
   * - AHB read of a table while the parser or scheduler reads it
     - OKAY with the stored entry, possibly after more wait states.
   * - Table write racing a radio stop
     - The write gets OKAY only if the radio's ``STATUS`` bit is 0 when the
       core performs it. To change a table, clear the enable in ``CONTROL``,
       poll ``STATUS`` until the bit is 0, then write.
   * - ``CONTROL`` write that disables a radio while its first beat is taken
     - Order free. The symbol is either mapped in full or dropped in full, and
       ``STATUS`` and ``DROPPED_SYMBOLS`` agree with the choice.
   * - ``CONTROL`` write that disables a radio whose symbol has begun
     - The symbol is mapped in full, also while its first beat waits for
       buffer space, and ``STATUS`` falls after its last pass (Stopping a
       radio).
   * - ``CONTROL`` write that enables a radio during a symbol that is being
       dropped
     - The symbol is dropped up to its ``coded_last`` beat, and the next
       symbol is taken.
   * - Write that clears ``LENGTH_ERRORS`` or ``DROPPED_SYMBOLS`` in the cycle
       of a new count
     - Order free. The count afterwards is 0 or 1.
   * - ``IRQ_STATUS`` write of 1 in the cycle of a new length error
     - The new error wins and ``IRQ_STATUS[0]`` stays set.
   * - Write that clears ``OVERRUNS`` in the cycle of a new overrun
     - Order free. The count afterwards is 0 or 1.
   * - ``IRQ_STATUS`` write of 1 to bit 1 in the cycle of a new overrun
     - The new overrun wins and ``IRQ_STATUS[1]`` stays set.
   * - An overrun and a length error in the same cycle
     - Both ``IRQ_STATUS`` bits are set and both counters count.
   * - A new overrun while ``OVERRUNS`` is 65,535
     - The count stays 65,535 and ``IRQ_STATUS[1]`` is set.
   * - ``OVERRUN_LIMIT`` write while a radio runs
     - The new limit applies to intervals that open after the core performs
       the write. An open interval keeps the limit with which it opened. For
       an interval that opens in the cycle of the write, the order is free.
   * - ``CONTROL`` write that clears a radio's enable during its interval
     - The interval ends without an overrun in the cycle in which the core
       performs the write, and an overrun that already happened stands. If
       the write meets the first beat of the radio's next symbol, the order
       is free: the symbol is either measured and mapped or dropped.
   * - Core reset alone during an interval
     - Every interval ends without a count and the monitor's registers return
       to their reset values. Since every radio is disabled after reset, the
       first measured symbol follows a ``CONTROL`` write.
   * - Fabric reset alone during an interval
     - The core keeps counting. ``ahb_irq`` is low during the reset and
       follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again within three ``hclk``
       cycles after the fabric side leaves reset.
   * - Access to ``OVERRUNS`` or ``OVERRUN_LIMIT`` in the first cycle after
       a reset ends
     - As for every other core register (Resets). After a core reset the
       access gets ERROR while the fabric side still sees the core in reset,
       and later ones read the reset values. After a fabric reset the access
       waits and completes with the values that the core kept.
   * - Coded beats while the next symbol's buffer space is not free
     - Up to two beats are taken, then ``coded_ready`` stays low and the
       source holds the next beat. Nothing is lost.
   * - Precoder backpressure
     - The beat is held, the partitions stop at their credit limit and
       ``coded_ready`` eventually falls. Nothing is lost.
   * - Register access while the core is in reset
     - ERROR, except ``ID``. The first access after a fabric reset can be
       performed instead (Resets).
   * - Register access other than to ``ID`` during which the core enters
       reset
     - ERROR, or OKAY where the core completed it first. A write answered
       ERROR may or may not have been performed.
   * - Register access while the fabric side is in reset
     - Not taken. A request already taken by the core may complete there.
   * - Access after a fabric reset of the minimum length
     - Completes normally. An acknowledgement from before the reset never
       completes a later access.
   * - Store write to a buffer and a read of the same buffer (partition)
     - Cannot happen. The top grants a half only in a buffer that no pass
       reads, starts a pass on a buffer only when no symbol is being written
       into it, and rewrites a half only after every partition has released
       the pass that read it.
   * - Store writes to both buffers in one cycle (partition)
     - Both are performed.


Configurations outside this page
--------------------------------

The output is defined only for tables that keep these rules:

* Entry 0 of a radio's table has ``ru_start`` set, and the entries of an RU
  share its RU code.
* Every user named by a radio's entries is owned by that radio, and its streams
  lie within the radio (8 for A, 4 for B and C).
* No stream is used by two users of one RU.
* BCC is used only within the limits given under RU sizes and modulations.
* Every user's modulation code is 0 to 6.
* ``tone_base`` plus N_SD of the RU is at most 4096.
* Each stream's sections of a symbol take at most 1024 words for radio A and
  at most 512 words for radios B and C.
* ``ENTRIES`` is at most 256.

Outside them every pass still finishes with the number of beats that its RUs
give, and the contents of the beats are free.


Partition ports
---------------

.. table:: Ports of ``tone_partition``

   ======================  ======  ======  =============================================================
   Port                    Dir     Width   Function
   ======================  ======  ======  =============================================================
   ``clk``                 in      1       Core clock
   ``rst_n``               in      1       Reset, active low, asynchronous
   ``scan_en``             in      1       Scan enable
   ``test_mode``           in      1       Test mode
   ``scan_in``             in      8       Scan chain inputs
   ``scan_out``            out     8       Scan chain outputs
   ``store_valid``         in      2       Bit b: write one word into buffer b
   ``store_addr``          in      20      Bits [10b+9:10b]: word 0 to 1023 of buffer b
   ``store_data``          in      128     Bits [64b+63:64b]: the word for buffer b
   ``job_valid``           in      1       A descriptor is offered
   ``job_ready``           out     1       The partition takes it (driven from a flop)
   ``job_last``            in      1       Last descriptor of the pass
   ``job_buffer``          in      1       Buffer to read
   ``job_active``          in      1       The partition's stream has a user in the RU
   ``job_ru``              in      3       RU code
   ``job_coding``          in      1       0 LDPC, 1 BCC
   ``job_modulation``      in      3       Modulation code
   ``job_iss``             in      3       Stream index within the user, from 0
   ``job_offset``          in      10      Word offset of the user's section in the buffer
   ``job_tone_base``       in      12      Data-tone index of the RU's first tone
   ``point_valid``         out     1       An entry for both lanes is offered (driven from a flop)
   ``point_ready``         in      1       The aligner takes the entry
   ``point_lane_valid``    out     2       Bit l: lane l carries a tone
   ``point_i``             out     24      Bits [12l+11:12l]: lane l in-phase value, two's complement
   ``point_q``             out     24      Bits [12l+11:12l]: lane l quadrature value, two's complement
   ``point_tone``          out     24      Bits [12l+11:12l]: lane l data-tone index
   ``point_last``          out     1       Last entry of the pass
   ``status_released``     out     2       Bit b: one-cycle pulse, the pass's last read of buffer b is issued
   ``status_idle``         out     1       No descriptor held, pipeline and output queue empty
   ======================  ======  ======  =============================================================

Every port is synchronous to ``clk`` except ``rst_n``. A transfer on the
``job_`` or ``point_`` port happens in a cycle where valid and ready are both
high. The partition takes its inputs straight into flops and drives its
outputs from flops. ``scan_out`` is 0 in the RTL and is driven by the scan
chains after stitching.

A descriptor maps one RU of the partition's stream, with off = 64 x
``job_offset`` and ``tone_base`` = ``job_tone_base``, exactly as under
Precoder beats. It gives exactly the "steps" count of its RU as entries, in
step order. A descriptor with ``job_active`` low gives the same number of
entries with both lane bits low. Entry fields of an invalid lane are 0. The
``point_`` outputs change only when a new entry is loaded and are 0 after
reset. ``point_last`` marks the last entry of a descriptor with ``job_last``
set.

With ``point_ready`` high, an LDPC descriptor or one with ``job_active`` low
gives one entry per cycle, and an active BCC descriptor one entry every
ceil(N/4) cycles. Every point leaves the partition at most 14 cycles after the
lane requested it, while ``point_ready`` is high. No entry is dropped under
backpressure.

After it issues the last read of a descriptor with ``job_last`` set, the
partition pulses ``status_released[job_buffer]`` for one cycle. From the next
cycle the buffer may be rewritten. A descriptor taken in any cycle after a
store write reads the written word.

While the partition is in reset, ``job_ready``, ``point_valid`` and
``status_released`` are 0, and store writes are ignored. After reset
``status_idle`` is 1. The top shows the four ``status_idle`` outputs together
in ``STATUS[3]``.
