First access after a fabric reset, and the reset bounds in shift
================================================================

Two changes went into one new layout of the top: a repair of the AHB slave's
decision on the first access after a fabric reset, and the shift mode's bound
on the reset and crossing paths. The partition's RTL did not change, and its
constraint change left its layout as it was.

Write answered ERROR and performed
----------------------------------

With both resets held together and ``hresetn`` released first, a write in the
first address phase after the release, with ``rst_n`` released about 3 to 7 ns
after that phase, held ``ahb_hreadyout`` low for four cycles, ended with
ERROR, and was performed: a read of ``OVERRUN_LIMIT`` returned the written
0x0000_123F.

The fabric side's copy of the core reset is held at 0 by the fabric's
synchronized reset, and needs two more ``hclk`` cycles after that reset ends
to show the core's state. In that time the slave took the core for running,
raised the request in ISSUE, and answered ERROR a cycle later from WAIT, once
the flag showed the core in reset. A core that had left reset meanwhile had
already taken the request through its synchronizer, so the register file
performed the write after the ERROR.

``reset_control.sv`` now has a two-flop age register, reset by the fabric's
synchronized reset, whose output rises when the core flag has sampled the
core's state twice since that reset ended. The slave waits in START until it
is high, then answers ERROR if the core is in reset and issues the access
otherwise. The core side needed no change, since its copy of the fabric
reset leaves the core's reset at 1, the side that makes it wait.

The top's unit bench runs a sweep (``+reset_release``, run by
``tests/top/run_smoke.sh`` from the same build). Each trial holds both resets
for 17 ``hclk`` cycles, releases ``hresetn`` 100 ps after an edge, writes a
register in the next address phase, releases ``rst_n`` 0 to 10 ns after that
phase in 250 ps steps, and reads the register back about 25 ns after the
response. The read-back must be the reset value after ERROR and the written
value after OKAY, and for ``CONTROL`` the ``STATUS`` bits must agree.

.. code-block:: text

   previous RTL (HEAD before the repair, same bench):
   RESET RELEASE FAIL 48 of 123 trials, OVERRUN_LIMIT at 3.50 4.00 4.25 ... 7.50 ns,
     IRQ_ENABLE at 3.50 4.00 4.25 ... 7.50 ns, CONTROL at 3.50 3.75 ... 7.25 ns
   repaired RTL:
   RESET RELEASE PASS 123 trials (44 OKAY, 79 ERROR)

Every one of the 48 failures was ERROR and performed. After an ERROR on
``CONTROL``, ``STATUS`` read 1, so radio A was left running.

===========================================  ==============  ==============
Figure (sweep, 123 trials)                   Before          After
===========================================  ==============  ==============
Trials answered ERROR and performed          48              0
Edge after the release at which START        E3              E5
decides (``hresetn`` 100 ps after E0)
``ahb_hreadyout`` low, OKAY answer           8 cycles        10 cycles
``ahb_hreadyout`` low, ERROR answer          4 cycles        5 cycles
===========================================  ==============  ==============

A release that the synchronizer takes at E0 itself moves every figure one
edge earlier, so the documents give the wait as about four ``hclk`` cycles.
Which answer a trial gets near the boundary depends on the phase of ``clk``
at the address phase, and both answers are allowed there. The locked bench
has no such sweep, so the sign-off mutant check does not exercise the wait;
the unit bench is the test of it.

Reset and crossing bounds in shift
----------------------------------

Both levels' constraints bounded ``rst_n``, ``hresetn``, the partitions'
``rst_n`` pins and both crossing bundles at 1 ns without clock latency in
every mode. In ``shift`` the clocks run at 10 ns, ``test_mode`` takes the
resets past the synchronizers to every register's synchronous reset logic,
and ``scan_en`` holds every scan flop on its scan input and every clock gate
open, so none of these paths carries anything. The shift repair at the top's
global route (gate-T6 in ``runs/runs.csv``) still added 1,476 buffers for
reset and AHB-Lite paths that missed the 1 ns bound by up to 137 ps.

The bound is now the shift period, 10 ns, in ``shift`` and stays 1 ns in
``func`` at both levels. The flat timing bounds ``rst_n`` through both levels
at two shift periods.

.. code-block:: text

   global route, shift mode, after this change:
   flow: read constraints/tone_mapper.sdc in mode shift
   [INFO RSZ-0098] No setup violations found

New layout
----------

The top was built again from the new RTL and constraints (rows
reset-shift-bound-partition and reset-shift-bound-top of ``runs/runs.csv``).
The partition came out with the same cell count and sign-off figures as
before, since the only input that changed is the shift bound on ``rst_n``,
which had slack.

=========================================  ===============  ===============
Top figure                                 gate-T6          This layout
=========================================  ===============  ===============
Buffers from the shift repair at the        1,476            0
global route
Cells without taps, fill and macros         29,218           27,892
Synthesized cells                           22,291           22,239
Cell area                                   4,250.1 um2      4,108.6 um2
Setup at SS_eol (sign-off)                  +77.6 ps         +81.1 ps
Hold at FF_eol (sign-off)                   +9.1 ps          +10.3 ps
Shift setup at SS_eol (sign-off)            +129.7 ps        +5,627.8 ps
=========================================  ===============  ===============

Sign-off from one commit
------------------------

A clean clone of commit 3c80c11, with an empty build folder, built both
levels from nothing at eight threads and ran ``make signoff
SIGNOFF_FLAGS=--record``. Its DEFs at the route and final stages equal those
of the development build. The run wrote ``runs/signoff.csv``, which the next
commit carries.

.. code-block:: text

   SIGNOFF PASS tone_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tone_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat_timing     PASS  FLAT TIMING PASS (ps): func SS_eol setup 71.6 (clk) hold 21.9 (clk) boundary 63.5;
                         func FF_eol setup 310.7 (clk) hold 10.4 (clk) boundary 19.2; shift SS_eol setup 5618.0 ...
   skew_insertion  PASS  CLOCK TREE PASS (ps): func SS_eol clk insertion 358.6 global skew 34.6 partition pins 197.4 ...
   scan_shift_top  PASS  SCAN PASS: 36 chains of 104 to 1187 flops (15763 in all), 2382 shift and 64 function cycles
   floorplan, scan shift of the partition, trunk layers and spacing, macro clocks of both levels, xcheck: PASS

==========================================  ===============  ===============
Sign-off figure                             tone_partition   tone_mapper
==========================================  ===============  ===============
Setup at SS_eol, func                       +84.1 ps         +81.1 ps
Hold at FF_eol                              +12.0 ps         +10.3 ps
Setup at SS_eol, shift                      +5,734.9 ps      +5,627.8 ps
Clock insertion and skew (own registers)    149.6, 12.4 ps   315.9, 30.8 ps
Power at TT on the workload                 38.88 mW         171.1 mW
Static IR drop                              0.18%            0.53%
Lines and branches covered                  98.5%, 97.5%     98.6%, 97.5%
Mutants caught, all and control             29/30, 17/20     29/30, 18/20
==========================================  ===============  ===============

The block's 171.1 mW holds 15.58 mW for the top's own cells and tables
(171.10 - 4 x 38.88), against 15.88 mW for gate-T6.

``make handoff-check`` then ran on the same clone and passed its contents,
boundary (worst 0.95 ps in the partition and 0.87 ps at the top, tolerance
2.0 ps) and SDC read-back checks at both levels.

The clone was then fast-forwarded to e822a5e, which adds only this record,
``runs/signoff.csv`` and other documents, and ``make release`` ran there. No
stage was rebuilt, and ``make`` reported no error:

.. code-block:: text

   SIGNOFF PASS tone_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tone_mapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: floorplan_partition, floorplan_top, scan_shift_partition, scan_shift_top, flat_timing,
     skew_insertion, clock_trunk_layers, clock_trunk_spacing, macro_clocks_partition, macro_clocks_top, xcheck: PASS
   HANDOFF CONTENTS, BOUNDARY and SDC PASS at both levels

Both whole runs have ``"release": true`` and nothing unrun. ``make
compare-builds`` found the development build's layouts the same as the clean
clone's at every stage it compares, the GDS differing only in date stamps.

Not run on this commit: the comparison of the hand-off views with release
1.4's and the flat power at the workload's activity.
