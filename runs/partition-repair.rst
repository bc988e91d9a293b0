Repair buffers and outline of the partition
===========================================

In release 1.1 the routed partition held 22,879 cells without taps, of which
6,772 were repair buffers: 6,238 ``rebuffer`` cells from the timing-driven
global placement and 534 ``load_slew`` cells from the detailed placement. Its
outline carried their area through a growth allowance of 1.29. This record
finds which limits and nets those buffers serve, removes the causes that a
setting or a flow step can remove, and re-derives the outline. Every trial
ran on the 1.1 scan netlist (synthesized at f9bd72a, the RTL of release 1.1)
with four threads, and was judged at the global route before it was routed.

Which limits the buffers serve
------------------------------

The 1.1 global placement's own repair added 682 um2 (23.5%) of buffers at its
first pass (``GPL-0107``), before any cell was legal. With that repair off
(``-keep_resize_below_overflow 0``), ``scripts/repair_trial.tcl``, which now
takes either level, lists what the placement leaves broken:

.. code-block:: text

   repair_causes: 2280 nets break the slew limit
   loads        1-1: 359, 2-2: 83, 3-4: 237, 5-8: 656, 9-16: 564, 17-64: 335, 65-up: 46
   wire box um  0-10: 625, 10-20: 580, 20-40: 498, 40-80: 390, 80-160: 186, 160-up: 1
   drivers      INVx1 683, SDFHx1 501, FAx1 172, AO32x1 127, INVx4 98, INVx2 84, SDFHx2 82, INVx3 75
   [INFO RSZ-0036] Found 128 capacitance violations.

No fan-out limit applies. The 80 ps data slew limit is missed at SS_eol, half
of the time by an x1 driver with five to sixteen loads within 20 um, which a
larger driver meets, and for the rest by the long nets between the bank
macros and the band. The repair then inserted 3,764 buffers.

``scripts/repair_causes.py`` walks each buffer back to the register or net
that it splits. Grouped by the cause that the plan names, the routed
partitions hold:

=============================================  =====  =====
Cause, routed repair buffers                   1.1    1.2
=============================================  =====  =====
Bank-data fan-out (``u_store.bank_data``)      1,034  352
Store write data and macro controls            1,808  1,196
Select trees (``u_gather``, ``u_select``)      1,528  592
Output queue                                   121    69
Scan enable and other port nets                874    359
Address units, lane control, queues, mappers   1,407  356
Total                                          6,772  2,924
  of which placement repair (``rebuffer``)     6,238  310
  of which limits (``load_slew``)              534    2,614
=============================================  =====  =====

The store's write-data nets each reach four macros in both rows and both
channels, about 130 um of wire, and keep six to eight buffers a net. The scan
enable (3,039 loads) keeps a tree of about 290.

Causes removed
--------------

* The timing-driven global placement keeps its net weights but no longer
  buffers or sizes, as at the top since 1.1. Trial A: 3,764 limit buffers
  at the detailed placement, setup +74.2 ps there.
* At the clock tree and the global route, setup is repaired only where it
  misses. A repair with nothing to mend still sized every cell for area and
  buffered again: in trial A it removed 515 buffers, added 803 and took the
  worst slack from +61.5 to +19.3 ps. Trial B: 20,395 routed cells.
* The detailed placement sizes up the drivers of nets over a limit before the
  repair, one drive step a round for three rounds (``flow::size_limit_drivers``).
  The rounds mended 2,088, 686 and 361 drivers. A fourth mended 233 but left
  595 over, since the larger inputs broke the nets ahead of them, and eight
  rounds cost 150 um2 more than three for 80 fewer buffers. Trial C: 2,829
  buffers at the detailed placement, 19,805 routed cells.
* Setup repair at the detailed placement aims 40 ps past zero. In a scratch
  run it spent 421 ``rebuffer`` cells where an aim of zero spent 465, and left
  +76.5 ps against +42.2 ps.

``-spare_tight_limits`` and a repair that may choose among all buffers
(``-disable_buffer_pruning``) were tried on the same placement and changed the
count by less than 2%. Placing the buffered netlist again incrementally added
745 buffers and 1.6% of wire, so neither was kept. The store's macro nets are
long because a write word reaches both buffers' banks in both rows, which the
floorplan sets. Placing the gather and select logic by region was not tried,
since their nets already route shorter than in 1.1 (below).

Placement density
-----------------

The global routes of trial C used 25% of the partition's tracks and left a few
gcells over capacity in the first pass and none after, so routing does not
bound the density. What the repair buffers are for is wire and fan-out, so a
tighter placement of the band's logic should need fewer of them. Both
densities were placed on the outline of a 1.26 allowance:

=========================  ===========  ===========
Trial at global route      0.80         0.90
=========================  ===========  ===========
Limit buffers, detailed    2,876        2,577
Worst setup, detailed      +88.5 ps     +125.1 ps
Worst setup, clock tree    +77.1 ps     +91.0 ps
Track use, first overflow  27.6%, 2     26.3%, 5
Worst setup, global route  +77.7 ps     +89.5 ps
Routed cells without taps  19,495       19,258
=========================  ===========  ===========

Both routed without overflow after the first pass and without a violation on
a net, so the flow places at 0.90.

Outline
-------

The allowance follows the routed cell area over the scan netlist's
(2,440.4 um2). It read 1.255 on the 1.1 outline (trial C), 1.235 at the
allowance of 1.26 and 1.210 at 1.235, each tighter outline shortening the
wires again, and the flow now uses 1.21. The macros fix the width at
4 x 16.72 + 2 x 12 = 90.9 um of core, so only the band between the rows
shrinks, from 45.6 to 41.5 um.

=====================================  ================  ================
Partition                              1.1               1.2
=====================================  ================  ================
Die                                    93.1 x 131.8 um   93.1 x 127.7 um
Die area                               12,266 um2        11,889 um2
Cells and taps, utilization            3,187.3 um2, 51.7%  3,064.3 um2, 52.8%
Routed cells without taps              22,879            19,450
Repair buffers (rebuffer, load_slew)   6,772             2,924
Hold buffers                           341               371
Routed wire (all nets)                 135,765 um        140,510 um
=====================================  ================  ================

The die falls by 377 um2 (3.1%). The cell area fell by only 121 um2, because
the sizing takes back 105 um2 of the 255 um2 that the buffers gave.

The bank data and the select trees
----------------------------------

The macros stay where 1.1 put them, and only the band is 4 um shorter.
``scripts/tree_wire.tcl`` sums the routed wire of every net that a group of
registers drives, repair buffers walked through:

==========================================  =========  =========
Nets driven by                              1.1 (um)   1.2 (um)
==========================================  =========  =========
Bank macros (read data to the registers)    7,901      8,718
Bank-data registers                         19,276     11,379
Gather (the 24 select trees)                22,323     28,077
Select registers                            3,620      3,369
All other nets                              82,646     88,968
==========================================  =========  =========

From the macros through the bank-data registers to the gather's outputs the
wire is 48,174 um against 49,500 um in 1.1. In 1.1 the placement's buffers on
the bank-data nets stood next to the gather's inputs, so more of that wire
counted to the registers, and the gather's own nets now carry it. The other
nets grew by 7.7%, mostly the store's write and control nets, which the 1.1
placement also buffered while it spread the cells. The whole partition has
3.5% more wire.

Timing and hold
---------------

Sign-off's slack group on the 1.2 partition (``--only slack``) reads setup
+73.6 ps in ``func`` at SS_eol (1.1: +85.2 ps) and hold +11.3 ps at FF_eol
(1.1: +7.7 ps). The hold gain comes from the partition's new timing ECO
stage, which repairs hold on the extracted wires (``flow/tone_partition/eco.tcl``).

The worst setup path is the lane control's pair-tone adder, a ripple of
``FAx1`` carry cells with slew buffers between them behind a select that
drives 24 loads:

.. code-block:: text

   Startpoint: u_lane_control.two_groups$_DFFE_PP_
   Endpoint: u_lane_control.following_pair_tone[9]$_DFFE_PP_
        6   10.9585    0.0358    0.0385    0.4163 v load_slew31655/Y (BUFx3_ASAP7_75t_SL)
       24   21.4601    0.0387    0.0256    0.4419 ^ u_lane_control._1395_/Y (INVx11_ASAP7_75t_L)
        1    0.8898    0.0401    0.0186    0.5657 v u_lane_control._1506_/CON (FAx1_ASAP7_75t_SL)
        1    1.6366    0.0152    0.0351    0.6008 v load_slew32037/Y (BUFx2_ASAP7_75t_L)
                                           0.0736   slack (MET)

It lost 11.6 ps against 1.1's worst path because setup is no longer repaired
past the placement's margin, and the tree and the routes take about 25 ps after
it. An aim of 60 ps at the detailed placement gave +72.5 ps at sign-off, the
same within noise, so the margin stays at 40 ps.

Power
-----

Sign-off's power check on the workload at TT (``--only power``) reads
57.368 mW for the 1.2 partition against 57.025 mW in 1.1. By kind of cell
(``make power-share``), the repair buffers fell from 1.327 to 0.783 mW, while
the registers rose from 2.813 to 3.354 mW and the other logic from 0.938 to
1.259 mW, because the sizing also made flip-flops larger, whose clock pins
switch every cycle: 743 of the 3,017 scan flops are ``SDFHx4`` against 134 in
1.1. A trial that sized no register drivers read
57.238 mW, with 19,774 routed cells and +72.1 ps of setup. It saved 0.13 mW
for 324 more cells, so the flow keeps sizing registers. The macros take 88%
of the partition's power in both releases.

Trials not kept
---------------

Every trial's routed database was discarded once judged. The figures are
from the stage logs of each run (``flow: worst setup slack``) and from the
global route's congestion report.

====================================  ======  =========  ==========  ============
Trial (1.1 outline unless named)      Cells   Setup, GR  Overflow    Kept
====================================  ======  =========  ==========  ============
1.1 flow, rebuilt                     22,879  +69.3 ps   not read    no
A: no placement buffering             20,587  +40.1 ps   3, then 0   in part
B: A, setup repair where it misses    20,395  +61.7 ps   not kept    in part
C: B, driver sizing                   19,805  +25.7 ps   6, then 0   in part
D80: C, 40 ps aim, 1.26 outline       19,495  +77.7 ps   2, then 0   no
D90: D80 at density 0.90              19,258  +89.5 ps   5, then 0   yes
1.2, 1.21 outline                     19,450  +64.5 ps   0           yes
No register sizing, 1.21 outline      19,774  +62.0 ps   not read    no
====================================  ======  =========  ==========  ============

The setup column is the route stage's figure after its repair on the global
routes. Trial B's congestion report and the rebuilt 1.1 flow's were overwritten
by the next run before they were read.
