Whole sign-off of both routed levels
====================================

``make signoff`` was run in a clean checkout of commit 6388c63 with four
threads. It built both levels from the RTL to GDS, ran the sign-off command
on the partition and then on the top, and ran the project's own checks. Two
faults that it found were fixed afterwards, and the top was run again whole
on a build of the fixing commit.

Release run of 6388c63
----------------------

The partition ends SIGNOFF PASS with 28 checks, its recorded figures
unchanged. The top passed 28 checks and failed one:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 993 s
           error run: read_slang: yosys had not finished after 15 minutes
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tone_mapper (not signed off): 28 passed; failed: rtl; open: record

The rtl check reads the RTL into gates. Its reader grew to 43 GB on the top,
because the stream parser's phase lookups called arithmetic functions from a
loop, and that reader kept them as 128 dividers and 576 remainders of 32 bits
instead of folding the constants. Commit 8b3e0dd tabulates the figures at
elaboration. The synthesized netlist stayed byte-identical, and the rtl check
then passed in 42 s.

The own checks passed but for two:

.. code-block:: text

   flat_timing         FAIL  shift_SS_eol shift_FF_eol: no finished session
                             (no partition register found for the reset bound)
   clock_trunk_layers  FAIL  the top: trunk wire outside M6-M7 in pin-access jogs

The flat shift sessions looked the partition registers up by path, which the
timer does not match through the hierarchy, so they stopped. They now bound
``rst_n`` through the partitions' ``rst_n`` pins. The top's trunk jogs are
removed by its clock and route stages in commit 7a6d7aa.

Top at 7a6d7aa
--------------

The top was rebuilt by make at commit 7a6d7aa (the partition unchanged), and
its whole sign-off run was made with ``--record``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           note: each tone_partition counts with the 56.97 mW of its own run
   PASS  drc          3 of 3 items passed, 1229 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tone_partition: build/signoff/tone_partition/report.json says PASS,
           but changed since: rtl/top/mapper_tables_pkg.sv
   SIGNOFF FAIL tone_mapper (not signed off): 28 passed; failed: levels, record

Every layout, timing, power and drop check passed, and the rtl check passed on
the tabulated lookups. The level check failed because the partition's own run
predated the RTL change (the partition is tested through the top's bench, so
its run covers the top's RTL too). The partition was then run again whole on
the same build, which ended SIGNOFF PASS with 28 checks, and the top's level
check run alone after it passed. The record
item failed only on the pending row that the recording run itself made
stale, and the row was removed.

=============================================  ===========  ===========
Figure                                         6388c63      7a6d7aa
=============================================  ===========  ===========
Top setup slack, func SS_eol                   +7.1 ps      +69.8 ps
Top setup slack, shift SS_eol                  +87.5 ps     +103.3 ps
Top hold slack, FF_eol                         +11.2 ps     +11.2 ps
Worst drop, partitions at 56.97 mW each        0.95%        0.95%
Trunk wire below the allowed layers, top       17.2 um      0 um
Flat timing over the hierarchy                 stopped      passes
=============================================  ===========  ===========

The own checks on the 7a6d7aa build all pass: floorplan and SLVT share of
both levels, scan shift through 8 and 36 chains, flat timing in both modes at
SS_eol and FF_eol (func setup +65.5 ps, hold +10.9 ps), the clock tree over
the hierarchy (392.7 ps insertion and 38.5 ps skew at SS_eol, partition pins
at 206.8 ps), trunk layers and the four-state reset.

Not run
-------

* ``make signoff`` in a clean checkout of the landing commit. The top's
  detailed route runs a few rounds of cell moves for the trunk pins, and the
  number of pins that each round frees varied by one between two runs of the
  same inputs, so a clean rebuild can differ slightly from the build above.
