Macro clock power before the gates
==================================

In release 1.4 every SRAM macro takes ``clk`` on every cycle. The kit's macro
Liberty charges 1.345 pJ on each rise and each fall of the clock pin, the same
at both slews of its table and with no ``when`` condition on ``ce_in``, so
each macro draws 2.69 mW at 1.0 GHz whether it is accessed or not. The same
figure stands in all three macros used here (``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeram7_64x28``), beside 0.129 mW of leakage and
0.013 pJ per edge on each input pin. The store enables a bank only on a write
or on a read of its own buffer, and the table store enables a table only on a
command, so most of that clock pin energy is drawn on idle cycles. This record
measures the enables of release 1.4 and sets the power targets of release 1.5
from them and from the 1.4 sign-off figures alone. It was committed (e700fc3)
after the first clock-stage trials of the gated partition had run, and no
figure of those trials entered it.

Enable counts
-------------

``make enables`` (``tests/power/run.sh``) builds the locked testbench and the
RTL with Verilator, with a counter bound to the ``ce_in`` and ``we_in`` pins
of every macro model, and runs ``+test=workload`` at the 1.0 ns period. The
counter samples on the bench's ``clk``, ahead of any macro clock gate. A cycle
with ``ce_in`` high is a read when ``we_in`` is low and a write when it is
high. The sign-off power check takes the activity of the workload run from
its start to its end (neither configuration sets a window), so the counts
cover the whole run too: 87,015 cycles, reset and table writes included. Both
sign-off power runs of the release 1.4 build report ``workload_ns`` 87,015,
and the partition run's ``ce_in`` duty of 32.36% on the first bank equals
its count here. The script fails when a macro is missing from the run, when a
macro has no read or no write, or when a line cannot be read, and its test
shows each of these (``make test-enables``).

The run on the gated RTL (cf3e1c8) ended with::

   ENABLE COUNTS PASS: 36 macros over 87015 cycles, banks enabled on 23.3% of them on average

The counts on the RTL of release 1.4 (e4077bd) and on the gated RTL
(cf3e1c8) are identical, as expected, because the gates take exactly the
existing enables. The four banks of a buffer are read together, since every
read fetches the whole four-word window, so their reads are equal.

.. table:: Enabled cycles of the buffer banks, workload run, 87,015 cycles

   ============  ======  ============  ========  ========  ========  ========  =============
   Instance      Buffer  Reads a bank  Writes 0  Writes 1  Writes 2  Writes 3  Enabled share
   ============  ======  ============  ========  ========  ========  ========  =============
   u_partition0  0       26,337        1,821     1,821     1,814     1,814     32.4%
   u_partition0  1       17,052        1,176     1,176     1,176     1,176     20.9%
   u_partition1  0       21,657        1,961     1,961     1,954     1,954     27.1%
   u_partition1  1       13,776        1,274     1,274     1,274     1,274     17.3%
   u_partition2  0       21,657        1,961     1,961     1,954     1,954     27.1%
   u_partition2  1       13,776        1,274     1,274     1,274     1,274     17.3%
   u_partition3  0       21,657        1,961     1,961     1,954     1,954     27.1%
   u_partition3  1       13,776        1,274     1,274     1,274     1,274     17.3%
   ============  ======  ============  ========  ========  ========  ========  =============

.. table:: Enabled cycles of the tables, workload run, 87,015 cycles

   =====================================  =====  ======  =======  =======
   Instance (in ``u_table_store``)        Reads  Writes  Enabled  Share
   =====================================  =====  ======  =======  =======
   ``g_ru_table[0].u_ru_table`` (A)       714    34      748      0.86%
   ``g_ru_table[1].u_ru_table`` (B)       120    10      130      0.15%
   ``g_ru_table[2].u_ru_table`` (C)       56     4       60       0.07%
   ``u_user_table``                       890    48      938      1.08%
   =====================================  =====  ======  =======  =======

A bank of ``u_partition0`` is enabled on 26.6% of the cycles on average, and
one of the other partitions on 22.2%, against the 30% that the
specification's throughput table suggests. The run also holds the reset and
the table writes at its start. Partitions 1 to 3 have identical counts, and
partition 0 reads more than they do. The counts do not show whether the
gather uses each bank's word, which is measured under "Bank reads that nothing
used" below.

Power by kind in release 1.4
----------------------------

A clean release build of e4077bd (``make THREADS=6 release``) gave SIGNOFF
PASS at both levels, with 57.367 mW for the partition and 255.745 mW for the
block at TT on the workload. ``make power-share`` on those runs and their
routed DEFs sorts each instance into a kind. The run gives each instance's
internal, switching and leakage power only, so each macro's clock pin share is
computed from the Liberty's 1.345 pJ per edge and the clock pin's edges in the
run's activity (every cycle in 1.4), and is an estimate.

.. table:: Power at TT on the workload by kind, release 1.4 sign-off runs (mW)

   ================================================  ==================  ======================
   Kind                                              ``tone_partition``  ``tone_mapper``, own
   ================================================  ==================  ======================
   SRAM clock pins (estimate)                        21.520              10.760
   SRAM leakage                                      1.031               0.516
   SRAM other pins and outputs                       0.036               0.000
   Specification's added power per macro             28.000              7.000
   Registers                                         3.354               3.655
   Other logic                                       1.259               1.268
   Clock tree, clock gates included                  1.383               1.760
   Repair, hold and port buffers                     0.783               1.319
   Total                                             57.367              26.278
   ================================================  ==================  ======================

The top's run counts each partition copy at the partition run's 57.367 mW,
229.467 mW in all, which with the top's own cells gives the block's 255.745
mW. The clock pins of the 36 macros draw 96.8 mW of it (4 x 21.520 + 10.760),
38% of the block, and the standard cells of both levels 35.1 mW. The summary
lines read::

   POWER SHARE tone_partition: 57.367 mW in all, 6.779 mW in standard cells; repair buffers 0.783 mW
     (1.37%, 11.55% of standard cells); clock tree 1.383 mW (2.41%, 20.40% of standard cells);
     SRAM clock pins 21.520 mW (estimate, 8 macros, clocked on 100.0% of cycles)
   POWER SHARE tone_mapper: 255.745 mW in all, 8.002 mW in standard cells; 26.278 mW without the hardened
     blocks; repair buffers 1.319 mW (0.52%, 16.48% of standard cells); clock tree 1.760 mW (0.69%,
     21.99% of standard cells); SRAM clock pins 10.760 mW (estimate, 4 macros, clocked on 100.0% of cycles)

Estimate with the macro clocks gated
------------------------------------

The estimate of each level is its 1.4 sign-off figure at TT on the workload
less, for each of its macros, 2.69 mW times the macro's share of idle cycles.
Sign-off's partition power uses the activity of one copy, ``u_partition0``
(the instance that the partition's design description names for its bench),
and the top's power counts each of the four copies at that run's figure. The
partition estimate and target therefore take
the counts of ``u_partition0``, and the block is four times the partition plus
the top's own cells. The 1.4 figures are the partition's 57.367 mW and the
top's own 26.278 mW from the release build's runs above, which the release 1.4
record and the integration notes give as 57.4 and 26.3 mW. The targets add
0.5 mW per partition and 0.3 mW at the top for the gates and the buffers that
their clock pins may need. ``make macro-clock-estimate``
(``scripts/macro_clock_estimate.py``) reads the clock pin energy from the
kit's Liberty and gives:

.. table:: Estimate and targets at TT on the workload (estimates)

   =====================================  ======  ==================  ========  ===========  =============  ===========
   Level                                  Macros  Idle share, summed  1.4 (mW)  Saving (mW)  Estimate (mW)  Target (mW)
   =====================================  ======  ==================  ========  ===========  =============  ===========
   ``tone_partition`` (``u_partition0``)  8       5.868               57.367    15.78        41.58          42.08
   ``u_partition1`` to ``3``, own counts  8       6.223               57.367    16.74        40.63
   ``tone_mapper``, own cells             4       3.978               26.278    10.70        15.58          15.88
   Block, four partitions and the top     36                          255.745   73.84        181.9          184.2
   =====================================  ======  ==================  ========  ===========  =============  ===========

::

   MACRO CLOCK ESTIMATE: tone_partition 41.58 mW (target 42.08); tone_mapper 15.58 mW (target 15.88);
     block 255.7 mW before, 181.9 mW estimate, 184.2 mW target

The release 1.5 targets at TT on the workload are therefore at most 42.08 mW
for the partition, 15.88 mW for the top's own cells and 184.2 mW for the
block. Were each partition copy charged with its own counts, the block would
come to about 179.0 mW. The targets lie below the 43, 16.5 and 189 mW first
expected, because the banks and tables are enabled less often than the
throughput table suggested.

The saving rests on the kit's macro model, which charges the clock pin's
energy whatever the chip enable. A compiled memory whose Liberty charges
little on a disabled cycle would return less. The macros have typical views
only, so these figures are estimates like every macro figure of the project.
The estimate leaves the signal pins, the leakage and the specification's
added figure per macro as they are, and it does not count the gates.

Flat estimate with the workload's activity
------------------------------------------

The integration notes plan the chip's supply from the larger of the TT
workload figure and the FF_eol flat estimate, 377 mA per rail in 1.4. The flat
timing sessions made that estimate at the timer's default activity, which
clocks every macro pin on every cycle and would hide the gated clocks. Each
functional flat session now also writes the power at the workload's activity,
taken from both levels' sign-off power runs with every partition copy at the
partition run's activity, as sign-off's top power takes it, and stops without
that report when under 95% of the leaf pins are annotated. ``make
flat-power`` tabulates both with the current per rail, and the workload
figure also with the specification's added power per macro (119.0 mW for the
36 macros), as sign-off adds it.

On the release 1.4 build every one of the 437,895 leaf pins took the
workload's activity, and the default rows equal those of the integration
notes:

.. table:: Flat power of release 1.4 per corner, SRAMs at their Liberty power unless stated (estimates)

   ======  ======  ================  =======  =================  =======  ========================  
   Corner  Supply  Default activity  Current  Workload activity  Current  Workload, 119.0 mW added  Current
   ======  ======  ================  =======  =================  =======  ========================  =======
   SS_eol  0.63 V  218.7 mW          347 mA   130.7 mW           207 mA   249.7 mW                  396 mA
   TT      0.70 V  246.8 mW          353 mA   137.2 mW           196 mA   256.1 mW                  366 mA
   FF_eol  0.77 V  290.1 mW          377 mA   147.7 mW           192 mA   266.7 mW                  346 mA
   ======  ======  ================  =======  =================  =======  ========================  =======

The flat TT figure with the added macro power, 256.1 mW, lies 0.4 mW above
sign-off's 255.7 mW. The flat sessions read each level's ``design.spef`` at
every corner, and the difference was not traced further. At the workload's
activity the standard cells draw about a quarter of what the default activity
gives them, so the FF_eol estimate (192 mA, or 346 mA with the added macro
power) falls below the TT workload's 365 mA. With the added macro power the
SS_eol row carries the most current, 396 mA, because the added figure is the
same at every supply. Which row the supply plan takes is left to the
integration notes of release 1.5.
=======
Bank reads that nothing used
----------------------------

Up to the gated RTL (2bddf85) every step read all four banks of its buffer,
although an LDPC step takes its bits from one to three words of the window.
``make bank-use`` (``tests/power/run_bank_use.sh``) builds the locked
testbench with Verilator and a counter bound to every partition, and runs all
twelve runs of the design description. The counter follows each window read
to its gather two cycles later and marks the banks that a used select points
into (a valid lane, an index below the modulation's bits and, in BCC, the
current group's four bits). A run fails when a bank that a used select points
into was not read for its step, because it was not enabled or was written
instead, when a bank is read outside a step or outside the step's buffer, and
when a gather does not follow its read by two cycles. The table script fails
on a missing or cut log, an unreadable line, an incomplete count and runs that
counted nothing (``make test-bank-use``).

The gated RTL passes the check too, since it reads every bank of a step. Run
on a copy of its RTL (``RTL=`` names the folder), 62.1% of the workload's
598,752 bank reads fetched a word that nothing used, 11.5 mW of clock-pin power over the four partitions once
the gates are in (estimate). LDPC never used the window's third or fourth
word in the workload, and the fourth in no run at all.

The address unit now registers a four-bit bank mask beside the window's first
word, and the store enables a bank on a read only where its bit is set
(37f3cd9, specification, Bank reads). An LDPC step's last bit lies at most
63 + 11 + 31 + 63 = 168 bits past the window's start, and no gap between its
used bits reaches 64, so the words from w0 to w0 + floor(last / 64) are exactly
the ones that it uses. A BCC step still reads all four banks. With the mask
every run passes the check, the steps and the 227,043 used reads are the same
as before, and the workload's reads fall to 261,804:

.. table:: Workload reads by offset from the window's first word, four partitions

   ======  =================  =============  ================  ============  =========  ==========
   Offset  LDPC reads before  Unused before  LDPC reads after  Unused after  BCC reads  BCC unused
   ======  =================  =============  ================  ============  =========  ==========
   0       130,752            0              130,752           0             18,936     0
   1       130,752            75,444         55,308            0             18,936     357
   2       130,752            130,752        0                 0             18,936     15,468
   3       130,752            130,752        0                 0             18,936     18,936
   ======  =================  =============  ================  ============  =========  ==========

.. table:: Workload reads per buffer, summed over its four banks

   ============  ======  ============  =============  ===========  ============
   Instance      Buffer  Reads before  Unused before  Reads after  Unused after
   ============  ======  ============  =============  ===========  ============
   u_partition0  0       105,348       59,925         63,699       18,276
   u_partition0  1       68,208        37,842         42,042       11,676
   u_partition1  0       86,628        56,125         32,099       1,596
   u_partition1  1       55,104        35,182         19,922       0
   ============  ======  ============  =============  ===========  ============

Partitions 2 and 3 count as partition 1, except 21 more unused BCC reads in
partition 2's buffer 0. The unused reads left are all BCC reads, 13.3% of the
workload's reads and 1.08 mW of clock-pin power (0.93 mW of it in
``u_partition0``). Over all twelve runs BCC uses the window's fourth word 578
times (``bcc_sizes``, ``tables``, ``framing``, the three reset runs and
``overrun``), so it cannot be dropped as LDPC's was.

``make bank-use-selftest`` (``tests/bank_use_selftest.sh``) patches a copy of
the RTL in the build folder whose LDPC mask is chosen at run time. The check
passes on the copy without a mutant and fails on a mask of the first word
only and on a mask whose last bit leaves out the chunk offset. The bench then
stops on a wrong point, so the counters' final report is cut and the table
script names the failures seen before it. For the chunk offset::

   BANK_USE_FAIL tone_mapper_tb.dut.u_partition0.u_bank_use... bank 1 of buffer 0 (window offset 1) used but not read at cycle 9177
   BANK USE FAIL: +test=ldpc_sizes: tone_mapper_tb.dut.u_partition0 printed an incomplete count, after 2 failures (used but not read)
   selftest: 4 passed, 0 failed

``make enables`` on 37f3cd9 ended with::

   ENABLE COUNTS PASS: 36 macros over 87015 cycles, banks enabled on 11.2% of them on average

.. table:: Enabled cycles of the buffer banks with the narrowed reads, workload run, 87,015 cycles

   ============  ======  ==================  ==============  ==============
   Instance      Buffer  Reads a bank        Writes a bank   Enabled share
   ============  ======  ==================  ==============  ==============
   u_partition0  0       15,855 to 15,957    1,814 to 1,821  20.3 to 20.4%
   u_partition0  1       10,465 to 10,535    1,176           13.4 to 13.5%
   u_partition1  0       7,935 to 8,077      1,954 to 1,961  11.4 to 11.5%
   u_partition1  1       4,921 to 5,019      1,274           7.1 to 7.2%
   ============  ======  ==================  ==============  ==============

Partitions 2 and 3 have partition 1's counts, and the tables' counts do not
change. ``make macro-clock-estimate`` on these counts gives the estimate below
beside the targets, which stay as they were set before the first layout run.
The script's own target column adds the margins to the new estimate (39.99 mW
for the partition) and is not the target.

.. table:: Estimate at TT on the workload with the narrowed reads (estimates)

   ==================================  =====================  ===================  ===========
   Level                               Before narrowing (mW)  With narrowing (mW)  Target (mW)
   ==================================  =====================  ===================  ===========
   ``tone_partition`` (u_partition0)   41.58                  39.49                42.08
   ``tone_mapper``, own cells          15.58                  15.58                15.88
   Block, four partitions and the top  181.9                  173.5                184.2
   ==================================  =====================  ===================  ===========

::

   MACRO CLOCK ESTIMATE: tone_partition 39.49 mW (target 39.99); tone_mapper 15.58 mW (target 15.88);
     block 255.7 mW before, 173.5 mW estimate, 175.8 mW target

With each partition copy charged with its own counts, the block comes to
about 168.8 mW. The check covers the bench's twelve runs only. The bound of
168 bits rests on the specification's derivation, and the runs reach the
window's third word in LDPC 2,640 times and its fourth never.
