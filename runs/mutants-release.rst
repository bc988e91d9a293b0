Mutant survivors of the frozen RTL
==================================

At commit 0ba2aec, with the sign-off command's default draw and no change to
its seed or settings, the mutant check left five survivors at the top and four
at the partition. Two of the top's are
visible at the ports and now have a test. The other seven are traced below to
show that no port of their level's bench can see them. This record supersedes
First mutant draws for the present RTL, and every line number below is that of
the RTL as it stands.

Each survivor was repeated from its ``.cmd`` file. A new test was run on a
bench built from the check's own mutated RTL, once with the mutant on and once
with no mutant, before both checks were run again on the new bench.

===========  ===================  ===================  ===================
Level        Commit               All modules          Control logic
===========  ===================  ===================  ===================
top          0ba2aec              28 of 30 (93.3%)     17 of 20 (85%)
top          ee8ecdc              29 of 30 (96.7%)     18 of 20 (90%)
partition    0ba2aec              29 of 30 (96.7%)     17 of 20 (85%)
partition    ee8ecdc              29 of 30 (96.7%)     17 of 20 (85%)
===========  ===================  ===================  ===================

The mutant check was run with ``--only mutants`` on both configurations at
both commits, and the design and bench checks with ``--only design,bench`` on
both at ee8ecdc. The bench passed every run on both (15 of 15 and 14 of 14
items), and ``bench_period_cycles`` stays at 12,232. No gate-level simulation,
coverage or whole sign-off run was made.

Survivors that got a test
-------------------------

Radio B's parser busy flag (``tone_mapper.sv:181``, mutant 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   note: survivor 24 (all): rtl/top/tone_mapper.sv:181: u_stream_parser.radio_busy[1] stuck at 0
         in 'parser_busy | queue_holding', in the logic of u_register_file.radio_busy

``STATUS`` is the OR of the enable, the parser's busy count, the buffer halves
that the radio holds and the scheduler's busy flag. The parser's count is the
only one of these that covers a symbol whose first beat has been taken but
whose buffer space has not been granted yet. The interface requires such a
symbol to be mapped in full and its radio to show as running. The tables run
stopped radio B while its second symbol was half written, where a granted half
already held ``STATUS`` high, and the radio C stop in the framing run checks
bit 2 alone.

The tables run now sends a radio A symbol followed by a radio B symbol. Once
the first two radio B beats are taken, the A symbol holds all four halves, so
the B symbol waits. The run then stops radio B, reads ``STATUS`` and writes
``ENTRIES_B``, which must be refused. It fails if the symbol stops waiting
before the read. In the clean run the read ends at cycle 26,880, and the
symbol waits until cycle 27,188. With the mutant on, the run fails:

.. code-block:: text

   BENCH FAIL tables: STATUS shows radio B stopped while its first beat waits for buffer space
   (clk cycle 26880, 26880000)

DROPPED_SYMBOLS saturation (``register_file.sv:314``, mutant 95)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant removes the upper-byte term of the saturation test, so the count
wraps from 65,535 to 0. No run had reached the top of the count. The framing
run now sends 65,537 one-beat symbols of the reserved radio code, which are
taken at one a cycle, and expects ``DROPPED_SYMBOLS`` to read 65,535. With
the mutant on, it reads 1:

.. code-block:: text

   BENCH FAIL framing: read of 0x018 gave 00000001, expected 0000ffff (clk cycle 83120, 83120000)

The step adds about 65,500 cycles to the framing run. The run grows from 56 us
to 121 us of simulated time and from 0.7 s to 1.1 s in the RTL simulation, and
all eleven runs together take about 4.5 s. The gate-level runs were not made.
At the 15 us/s of the last gate-level check, the framing run should take about
8 s on each netlist, against 4 s before (an estimate).

Survivors that no port can see
------------------------------

Empty passes (``pass_scheduler.sv:160`` and ``:279``, mutants 109 and 112)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   note: survivor 109 (control): rtl/top/pass_scheduler.sv:279: '!pass_empty' stuck at 1,
         in the logic of u_lane_aligner.pass_push
   note: survivor 112 (control): rtl/top/pass_scheduler.sv:160: the case match for 'PASS: begin'
         stuck at 0, in the logic of u_pass_scheduler.radio_busy

Both mutants act only in a PASS cycle with ``pass_empty`` set. Mutant 109 would
push a pass into the lane aligner that no descriptor follows, and mutant 112
would leave the radio's busy flag set after the pass, so ``STATUS`` would never
fall. Either would be seen at once, but no empty pass can occur.
``pass_empty`` is ``ENTRIES`` of the symbol's radio being 0 in the cycle in
which the symbol is popped, so an empty pass needs ``ENTRIES`` to change to 0
between the take of a mapped symbol's first beat (cycle t) and its pop:

* The symbol is mapped only if the radio was enabled and its ``ENTRIES`` was
  not 0 in cycle t-1 (``radio_mapped`` in the stream parser).
* An ``ENTRIES`` write is performed only if the radio's ``running`` flop is 0
  in the write's CHECK cycle, and it takes effect two cycles later.
* ``running`` is 1 in every cycle from t+3 to the end of the pass. The parser's
  busy count is set from t+2 until the symbol is queued. The symbol's halves
  are granted before its entries are fetched and stay held until the pop, and
  the scheduler's busy flag is set from the cycle after the pop.
* Before t+3, ``running`` can be 0 only within four cycles of a ``CONTROL``
  write that changes the radio's enable, because the flop lags the enable by a
  cycle and the busy count starts two cycles after the take. The register file
  performs one access at a time and passes RESPOND, IDLE and DECODE before the
  next CHECK, so no other access is checked within four cycles of a write.

As a check on this argument, a copy of the scheduler outside the project
printed every PASS cycle with ``pass_empty`` set. The eleven runs of the bench,
including the framing run, which enables a radio with ``ENTRIES`` set to 0,
passed through 348 PASS cycles and printed none.

Gather flags in the PASS state (``pass_scheduler.sv:160``, mutant 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   note: survivor 10 (all): rtl/top/pass_scheduler.sv:160: u_pass_scheduler.state[2] stuck at 1
         in 'PASS: begin', in the logic of u_pass_scheduler.gather_active

With ``state[2]`` forced to 1 the PASS match never holds for
``gather_active``, so PASS no longer clears it. The clear writes 0 over 0,
because ``gather_active`` is 0 in every IDLE and PASS cycle. Reset leaves it 0
in IDLE. IDLE is entered from PASS, which keeps the value, or from LAST on a
send, which clears it in the same cycle. PASS is entered from IDLE or from
LAST on a send alike. Only ENTRY sets the flags, and the default branch is
unreachable because the eight state codes are all named. The same copy of
the scheduler printed any IDLE or PASS cycle with a flag set, and none
appeared in the eleven runs.

Partition survivors
~~~~~~~~~~~~~~~~~~~

The partition's survivors are the four that First mutant draws traced, at the
same lines. The traces still hold for the present RTL:

* ``partition_address_unit.sv:145`` (mutant 21) lowers the least row offset
  of a 64-QAM BCC second bit group from 3 to 2, so the window may start one
  word lower. The group's rows are at most 5, a row spans at most 26 bits, the
  two lanes' column bases differ by at most 31, and the window starts at most
  63 bits below the lower lane's row 2. Every wanted bit therefore lies within
  31 + 3 x 26 + 63 = 172 bits of the window's start, against 256, and the
  gather selects are unchanged.
* ``partition_store.sv:76`` (mutant 92) reads bank 0 of buffer 0 in idle
  cycles, and ``partition_store.sv:105`` (mutant 96) reloads ``data_buffer``
  in every cycle. The bank data register loads only in the cycle after a real
  read, from that read's data and with ``data_buffer`` as that read set it.
* ``partition_output_queue.sv:98`` (mutant 102) holds bit 4 of the count at 0.
  The lane control issues against 13 credits, returned one per point taken
  from the port register, so the count never exceeds 13 and bit 4 is never
  set.

Not done
--------

The counter of length errors saturates in the same way as
``DROPPED_SYMBOLS``, but no run takes it past 65,535, because the draw holds
no mutant there and the step would add another 65,500 cycles to a run. The
arguments above were not proved formally. The gate-level and coverage checks
were not run on the new bench.
