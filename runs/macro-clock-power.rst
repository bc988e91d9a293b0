Macro clock power before the gates
==================================

In release 1.4 every SRAM macro takes ``clk`` on every cycle. The kit's macro
Liberty charges 1.345 pJ on each rise and each fall of the clock pin, the same
at both slews of its table and with no ``when`` condition on ``ce_in``, so
each macro draws 2.69 mW at 1.0 GHz whether it is accessed or not. The same
figure stands in all three macros used here (``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeram7_64x28``), beside 0.129 mW of leakage and
0.013 pJ per edge on each signal pin. The store enables a bank only on a write
or on a read of its own buffer, and the table store enables a table only on a
command, so most of that clock pin energy is drawn on idle cycles. This record
measures the enables of release 1.4 and sets the power targets of release 1.5
from them, before any layout of the gated design is run.

Enable counts
-------------

``make enables`` (``tests/power/run.sh``) builds the locked testbench and the
RTL with Verilator, with a counter bound to the ``ce_in`` and ``we_in`` pins
of every macro model, and runs ``+test=workload`` at the 1.0 ns period. The
counter samples on the bench's ``clk``, ahead of any macro clock gate. A cycle
with ``ce_in`` high is a read when ``we_in`` is low and a write when it is
high. The sign-off power check takes the activity of the workload run from
its start to its end (neither configuration sets a window), so the counts
cover the whole run too: 87,015 cycles, reset and table writes included. The
script fails when a macro is missing from the run, when a macro has no read or
no write, or when a line cannot be read, and its test shows each of these
(``make test-enables``).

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
gather uses each bank's word, so whether a read could enable fewer than four
banks was not examined.

Estimate with the macro clocks gated
------------------------------------

The estimate of each level is its 1.4 sign-off figure at TT on the workload
less, for each of its macros, 2.69 mW times the macro's share of idle cycles.
Sign-off's partition power uses the activity of one copy, ``u_partition0``
(the instance that the partition's design description names for its bench),
and the top's power counts each of the four
copies at that run's figure. The partition estimate and target therefore take
the counts of ``u_partition0``, and the block is four times the partition plus
the top's own cells. The 1.4 figures are the partition's 57.4 mW and the
top's own 26.3 mW (release 1.4 record and integration notes). The targets add
0.5 mW per partition and 0.3 mW at the top for the gates and the buffers that
their clock pins may need. ``make macro-clock-estimate``
(``scripts/macro_clock_estimate.py``) reads the clock pin energy from the
kit's Liberty and gives:

.. table:: Estimate and targets at TT on the workload (estimates)

   =====================================  ======  ==================  ========  ===========  =============  ===========
   Level                                  Macros  Idle share, summed  1.4 (mW)  Saving (mW)  Estimate (mW)  Target (mW)
   =====================================  ======  ==================  ========  ===========  =============  ===========
   ``tone_partition`` (``u_partition0``)  8       5.868               57.4      15.78        41.62          42.12
   ``u_partition1`` to ``3``, own counts  8       6.223               57.4      16.74        40.66
   ``tone_mapper``, own cells             4       3.978               26.3      10.70        15.60          15.90
   Block, four partitions and the top     36                          255.9     73.8         182.1          184.4
   =====================================  ======  ==================  ========  ===========  =============  ===========

::

   MACRO CLOCK ESTIMATE: tone_partition 41.62 mW (target 42.12); tone_mapper 15.60 mW (target 15.90);
     block 255.9 mW before, 182.1 mW estimate, 184.4 mW target

The 1.4 block figure of the release record, 255.7 mW, comes from the
unrounded level figures. Were each partition copy charged with its own
counts, the block would come to about 179.2 mW. The targets lie below the
43, 16.5 and 189 mW first expected, because the banks and tables are enabled
less often than the throughput table suggested.

The saving rests on the kit's macro model, which charges the clock pin's
energy whatever the chip enable. A compiled memory whose Liberty charges
little on a disabled cycle would return less. The macros have typical views
only, so these figures are estimates like every macro figure of the project.
The estimate leaves the signal pins, the leakage and the specification's
added figure per macro as they are, and it does not count the gates.
