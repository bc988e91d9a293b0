Release 1.4
===========

Release 1.4 makes the overrun monitor of release 1.3 part of the RTL of
record and implements the top again from it, with its repair buffers removed
at their causes. The function, the ports, the clocks, the modes, the
partition and every 1.3 target stay as they were.

Release 1.4 is commit e4077bd. A clean clone (under ``/work``, beside the
locked limits, with an empty build folder) built both levels at six threads
from commit d92b3ac. It was then fast-forwarded to e4077bd, which adds only
``runs/signoff.csv`` and ``scripts/unit_spread.py``, and
``make THREADS=6 release`` ran there. It rebuilt none of the layout stages,
since no input changed. Every step passed, and ``make`` reported no error::

   SIGNOFF PASS tone_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tone_mapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: floorplan_partition, floorplan_top, scan_shift_partition, scan_shift_top, flat_timing,
     skew_insertion, clock_trunk_layers, clock_trunk_spacing, xcheck: PASS
   HANDOFF CONTENTS PASS tone_partition: 12 files and their checksums, abstract and layout read back
   HANDOFF CONTENTS PASS tone_mapper: 16 files and their checksums, abstract and layout read back
   HANDOFF BOUNDARY PASS tone_partition: worst difference -1.028 ps (tone_partition shift SS_eol scan_out[7] setup), tolerance 2.0 ps
   HANDOFF BOUNDARY PASS tone_mapper: worst difference -0.850 ps (tone_mapper shift SS_eol scan_out[22] setup), tolerance 2.0 ps
   HANDOFF SDC PASS tone_partition: worst difference 0.000 ps, tolerance 0.01 ps
   HANDOFF SDC PASS tone_mapper: worst difference 0.000 ps, tolerance 0.01 ps

Both whole runs have ``"release": true`` and nothing unrun. The top's
sign-off record (``runs/signoff.csv``) was written before the release by
``--record`` runs with ``--only`` on a second clean build of d92b3ac, whose
layouts equal the release build's: first bench, size, placement, routing,
power, slack, exceptions and constrained, then power and levels again after
the partition's whole run on that build (SIGNOFF PASS, 29 checks), since the
first power figure (26.3 mW) lacked the partitions.

The layout repeats. The release build, the second clean build of d92b3ac (at
four threads) and a clean clone of e4077bd, in which ``make THREADS=8
release`` built both levels from nothing, gave identical DEFs at every stage
that ``make compare-builds`` compares, and GDS that differ only in date
stamps. That third clone's partition run also ended SIGNOFF PASS under the
release bars; its top run was stopped, to give the machine to the landing
checks' dry run, and was not repeated. The partition's GDS equals release
1.2's but for date stamps: no input of its build changed since 9e29d56, and
the partition of the 1.3 session's development build compares equal with
this session's.

Other figures in this record come from the release build unless they name
another run.

The fold
--------

``rtl/``, ``tb/`` and ``design.json`` are the copy that release 1.3 patched
and signed off (commit 45007b7): ``diff -r`` against that build's
``build/overrun/src`` is empty, and the bench equals the locked one. The
reason, the files and the function figures of the folded RTL are in the RTL
freeze record (Overrun monitor folded in for release 1.4). The partition's
design description lists ``rtl/top/overrun_monitor.sv`` for its bench, which
instantiates the top, and runs ``overrun`` too; the partition's own sources,
netlist and layout are those of release 1.2. The monitor's unit bench moved
to ``tests/monitor/`` and its case writer to ``model/make_overrun_cases.py``,
whose output ``model/test_symbols.py`` compares with the committed cases and
their first lines (seen to fail on a changed first line). The ECO's patches,
layout stages, frozen list and configuration left the branch; release 1.3
builds from 45007b7.

The top smoke bench (``tests/top``) still checked the register map of
release 1.2, ``ID`` at 0x544D_0100 and an unmapped probe at 0x01C, which is
``OVERRUNS`` now. The first landing-check dry run after the fold failed
there (``SMOKE FAIL ID read 544d0103``), and commit 8062867 gives the bench
release 1.3's map, as the interface states it.

Repair buffers of the top
-------------------------

``scripts/repair_causes.py`` walks every repair buffer of a layout back to
the first driver that is not one, and now also counts them by cause and by
the repair that put them in (``load_slew`` for slew and capacitance,
``max_cap``, ``max_length``, ``rebuffer`` for setup). The synthesis's
inverters and buffers at the top level are traced back to the unit that they
serve; the reset fan-out is the inverter tree behind
``u_reset_control.u_core_reset.u_bypass``. Counted on the routed DEFs:

.. table:: Repair buffers of the routed top by cause (hold buffers apart)

   =====================================  ===========  ===========  ===========
   Cause                                  1.2          1.3          1.4
   =====================================  ===========  ===========  ===========
   Stream parser, packers and rotators    1,601        1,601        746
   Stream parser, the rest                1,435        1,435        1,131
   Top input ports                        770          772          554
   Scan enable                            501          512          371
   Table store                            281          285          339
   Reset fan-out                          319          331          268
   Pass scheduler                         288          288          253
   Other glue of the level                205          207          174
   Partition port nets                    258          258          132
   Lane aligner and output bus            168          168          109
   Register file                          125          195          60
   AHB-Lite slave                         244          256          33
   Symbol queue                           49           49           27
   Overrun monitor                        --           180          7
   Total                                  6,244        6,537        4,204
     of which ``load_slew``               4,694        4,987        3,857
     of which ``max_cap`` (scan enable)   320          320          344
     of which ``rebuffer`` (setup)        1,229        1,228        0
     of which ``max_length``, ``wire``    1            2            3
   =====================================  ===========  ===========  ===========

The 1.2 column is the 1.2 top rebuilt at 45007b7 and the 1.3 column that
release's ECO layout, both from the development build of the 1.3 session,
whose layouts equal the release 1.3 build's (``runs/release-1.3.rst``). The
release 1.2 record counts 5,923 repair buffers (``rebuffer`` and
``load_slew``), which leaves out the scan enable's 320 ``max_cap`` buffers
and one ``max_length``.

What the buffers were for
~~~~~~~~~~~~~~~~~~~~~~~~~

The folded netlist (22,148 synthesized cells) was first placed with the 1.2
flow. Its detailed placement put in 5,128 limit buffers and then, with setup
at -208 ps on the packers' words after the slew repair, a plain setup repair
resized 33,214 cells and added 2,152 buffers for +86 ps. The global route left
10 gcells over capacity at the RU tables' faces. Every later trial was run
from the same netlist to the global route and judged there (``runs/runs.csv``,
rows ``fold-baseline`` and ``trial-*``):

.. table:: Trials at the global route

   =====  ==========================================  =========  =========  ========  ========  ==========  ======
   Trial  Change                                      Limit      Setup      First     Repair    Overflow    Setup
                                                      buffers,   buffers,   route     buffers   after       after
                                                      placement  placement  overflow  at route  repair      repair
   =====  ==========================================  =========  =========  ========  ========  ==========  ======
   base   1.2 flow                                    5,128      2,152      7         164       10          -1.9
   A      drivers sized before the slew repair        3,878      37         4         589       4           -89.9
   B      A, placement density 0.65                   3,693      1,204      0         237       1           +14.0
   E      A at 0.60, placement setup by sizing alone  3,808      0          0         185       0           +6.4
   F      E, tree setup by sizing alone, on a miss    3,808      0          4         524       2           +8.7
   G, H   F at 0.65 and 0.55                          3,693,     0          0, 3      431, 612  1, 7        -16.3,
                                                      3,878                                                 -73.6
   I      F, M2-M4 route adjustment 0.10              3,808      0          1         516       2           +4.1
   L      F, RU tables' M6 straps at 2.7 um pitch     3,858      0          0         520       0           +13.1
   N      L, M2-M4 route adjustment 0.10              3,858      0          0         530       0           +14.6
   =====  ==========================================  =========  =========  ========  ========  ==========  ======

Worst setup is in ps at SS_eol after the global route's repair; overflow
counts the global-route cells over capacity. The trials read as follows.

* Sizing the drivers first (trial A), as the partition's flow does
  (``runs/partition-repair.rst``), cut the limit buffers from 5,128 to
  3,878: three rounds made 2,454, 885 and 439 drivers one size larger
  (2,479, 790 and 410 in the release build).
* The setup repair at the detailed placement and after the tree aims past
  zero on a placement and buffers to get there. In trial B it added 1,204
  buffers at the placement, and in trial E the tree's repair, which had met
  at +19 ps by sizing, went on to buffer 1,317 nets and ended at +15 ps.
  Both stages now repair setup only on a miss and by sizing alone
  (``repair_timing -skip_buffering``); the global route stage and the ECO
  still repair the failing paths with buffers where they must.
* A denser placement shortened the wires (0.60 in place of 0.55), but the
  last few overflows stayed on M6 over the RU tables: over a table M6 is the
  only layer across, the north-west table stands in front of a partition's
  port band, and the tables' own M6 straps at 1.35 um pitch left 1 to 7
  tracks a gcell there. A lower route adjustment (trial I) did not clear
  them. With the tables' M6 straps at 2.7 um, twice the top's M6 pitch,
  both routes of trial L were clear, and it routed with no violation.
* The ECO stage repaired setup to 70 ps in the functional mode only, and the
  shift mode's reset bound from ``rst_n`` into the parser stood at +58.9 ps
  in the sign-off check of the first L build. It now takes the same aim.

The buffers that remain are, by the table above, the stream parser's wide
selects and frame fan-out (``frame[*]``: 95 nets of about 20 loads, 146
buffers), the scan enable's tree (371 for 3,701 loads), the input ports'
nets into the spine, the table store's read data and the reset fan-out.
Of the 3,857 ``load_slew`` buffers, 1,836 sit on 1,096 nets of one to four
loads. The packers' and rotators' nets no longer dominate (746 against
1,601). More can go: the third sizing round of the release build found 1,081
drivers still over a limit and sized 410; the other 671 have no larger cell of
their family and threshold outside the flow's ``dont_use`` list. The 1,836
buffers on nets of one to four loads are the
group that a larger driver or a closer placement would still remove. The
partition's record found a fourth round mending fewer drivers than it grew
inputs ahead of them, so it was not tried here. The scan enable's tree and the
reset fan-out (371 and 268 buffers) serve fan-outs of 3,701 and about 100
loads a net that the function needs, and the table store's 339 sit on its read
data and macro pins.

Pins
~~~~

On the folded netlist the floorplan's ``place_pins`` moved 458 of the 567
signal pins within their edge regions. The floorplan now places every pin
from ``flow/tone_mapper/pins.tcl``, which ``scripts/pin_places.py`` wrote
from the release 1.3 top's routed DEF, and ``place_pins`` serves only a
port that the file does not name (none). ``scripts/compare_views.py`` finds
no pin of the 1.4 abstract moved against 1.3's; 238 of the M7 pins are
0.070 um deep in place of 0.069 um, because the placer centres a pin on the
1 nm grid.

1.3 and 1.4
-----------

Figures of the top; the partition is that of release 1.2 in both. The 1.4
figures come from the release build: the sign-off runs, the own checks and
``make area``; cells are counted from the routed DEFs without taps, fill,
decap and macros, and power by kind of cell by ``scripts/power_share.py``
from each release's sign-off power run.

.. table:: The top in release 1.3 and 1.4

   ==========================================  ====================  ====================
   Figure                                      1.3 (45007b7)         1.4
   ==========================================  ====================  ====================
   Synthesized cells                           22,148                22,148
   Routed cells, without taps, fill, macros    30,110                27,681
   Flip-flops                                  3,661                 3,661
   Repair buffers (hold apart)                 6,537                 4,204
   Hold buffers                                487                   327
   Clock tree cells, clock gates among them    310, 32               236, 32
   Cell area                                   4,237.1 um2           4,061.3 um2
   Die area                                    65,157 um2            65,157 um2
   SLVT share                                  6.9%                  8.9%
   Power at TT, with the partitions            255.7 mW              255.7 mW
   Power at TT, the top's own cells            26.2 mW               26.3 mW
     registers                                 3.33 mW               3.66 mW
     other logic                               1.21 mW               1.27 mW
     repair, hold, port buffers, remap         1.54 mW               1.32 mW
     clock tree                                1.87 mW               1.76 mW
     RU and user tables                        18.28 mW              18.28 mW
   Setup at SS_eol, func                       +41.7 ps              +78.1 ps
   Setup at SS_eol, shift                      +96.8 ps              +137.8 ps
   Hold, worst corner (FF_eol)                 +8.8 ps               +9.6 ps
   Flat setup at SS_eol, hold at FF_eol        +22.2 ps, +9.0 ps     +62.3 ps, +9.7 ps
   clk insertion, global skew (flat, SS_eol)   383.8 ps, 33.3 ps     357.1 ps, 23.8 ps
   hclk latest arrival at SS_eol               175.3 ps              76.0 ps
   Wire length                                 264,952 um            248,036 um
   IR drop VDD, VSS (sign-off)                 0.66%, 0.78%          0.66%, 0.78%
   Longest and shortest top chain              1,263, 102 flops      1,187, 102 flops
   ==========================================  ====================  ====================

The top's own cells draw 0.05 mW more than in 1.3, within the 26.7 mW bar:
the sized drivers and registers (+0.33 mW on registers, +0.06 mW on logic)
cost more than the fewer buffers and the smaller tree return (-0.22 and
-0.11 mW). ``remap`` cells are logic that the setup repair rebuilt. The ``hclk`` arrival of 1.3 is its final stage's latest register
arrival, that of 1.4 the flat check's; the other 1.3 figures are those of its
record.

Monitor, scan and clock
-----------------------

The monitor is placed by the flow with the rest of the top, and its flops hang
on the ordinary leaves of the ``clk`` tree. ``scripts/unit_spread.py`` on the
routed DEFs:

.. code-block:: text

   1.3: 75 flops, 374 other cells in a box of 18.3 x 152.6 um; flops from the other cells'
        median (x plus y distance) 20.7 um in the median, 81.5 um at most
   1.4: 75 flops, 365 other cells in a box of 16.1 x 13.8 um; flops from the other cells'
        median (x plus y distance) 6.9 um in the median, 11.8 um at most

The final stage lists the ten worst setup paths of ``clk`` at SS_eol
(``build/tone_mapper/final/worst_setup_clk.rpt``): all ten run from the
stream parser's selects and frame into its packers, from +68.9 to +71.2 ps in
the flow's own timing, and none starts, ends or passes in the monitor. The
repair buffers that the 1.3 ECO strung on the monitor's nets (180) are down
to 7.

The scan insertion balances the top's chains again: chains 32 to 34 of
``clk`` hold 1,187, 1,187 and 1,185 flops and chain 35 of ``hclk`` holds 102
(1.3: chain 33 held 1,263 after the patch added 115 flops to it; the longest chain of 1.2 held 1,148). The
partition's eight chains hold 371 to 378 flops.
The own scan shift check flushes all 36 chains from the top's ports at both
levels and passes (``SCAN PASS: 36 chains of 102 to 1187 flops (15729 in
all)``).

The own clock check times the hierarchy flat at every corner (``clk``
insertion 357.1 ps and global skew 23.8 ps at SS_eol, against the
specification's 600 and 100 ps; 1.3: 383.8 and 33.3 ps), and the sign-off
clock check passes with every port register within 8.9 ps of its clock's
mean arrival.

Worst paths
-----------

Worst paths of each level in the sign-off runs of the release build. The
top's setup path runs from the parser's frame stage through the decode of its
selects into a packer's rotate-and-merge, 22 cells deep with three slew
buffers on the frame bit's fan-out; logic depth limits it
(``build/signoff/tone_mapper/timing/func/SS_eol/setup.rpt``)::

   Startpoint: u_stream_parser.frame[32]$_SDFF_PN0_ (clocked by clk)
   Endpoint: u_stream_parser.g_packer[6].u_packer.word[13]$_SDFF_PN0_ (clocked by clk)
    0.3521 ^ u_stream_parser.frame[32]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)
    0.4110 v u_stream_parser.frame[32]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
    0.5383 v load_slew54560/Y (BUFx6f_ASAP7_75t_SL)       third slew buffer, 19 loads
    0.6907 v u_stream_parser._6194_/Y (AND5x2_ASAP7_75t_SL)
    ... 14 more cells, the packer's merge ...
    1.1788 ^ u_stream_parser.g_packer[6].u_packer.word[13]$_SDFF_PN0_/D
    1.2568   data required time (capture clock 1.2952, uncertainty -0.0300,
             reconvergence +0.0233, setup -0.0317)
    0.0781   slack (MET)

The top's hold path is an AHB-Lite input with its zero hold budget into the
slave's request register, two cells and 29 ps from the port, at FF_eol; the
port's budget and the short ``hclk`` tree limit it
(``timing/func/FF_eol/hold.rpt``)::

   Startpoint: ahb_hwdata[22] (input port clocked by hclk)
   Endpoint: u_ahb_slave.request_data[22]$_DFFE_PP_ (clocked by hclk)
    0.0375   input external delay (mean hclk arrival at the port registers)
    0.0523 v input51812/Y (BUFx2_ASAP7_75t_R)
    0.0665 v u_ahb_slave._274_/Y (AO32x1_ASAP7_75t_R)
    0.0569   data required time (capture clock 0.0441, uncertainty 0.0080, hold 0.0049)
    0.0096   slack (MET)

The shift mode's worst setup path is the reset bound from ``rst_n`` into
``u_stream_parser.g_packer[5].u_packer.carry[24]``, +137.8 ps. The
partition's worst paths are those of release 1.2, since its layout is
unchanged: setup +73.6 ps from ``u_lane_control.two_groups`` to
``u_lane_control.following_pair_tone[9]`` at SS_eol, hold +11.3 ps on the
scan link ``u_output_queue.g_slot[5].data[18]`` to ``g_slot[1].data[23]/SI``
at FF_eol.

Hand-off views
--------------

The views come from the release build's layout (``make handoff``) and are read
back by ``make handoff-check`` (above). ``scripts/compare_views.py`` against
the release 1.3 views:

.. code-block:: text

   compare_views: 569 and 569 pins; 0 added, removed or moved by more than 0.0011 um
   compare_views: 238 pins whose shapes differ by at most 0.001 um
   compare_views: .../tone_mapper_SS_eol.lib: 708 arcs, 698 changed by more than 1 ps, 0 in one view only
   compare_views: .../tone_mapper_FF_eol.lib: 708 arcs, 690 changed by more than 1 ps, 0 in one view only

The arcs moved because the top was placed, buffered and routed anew; the
largest moves follow the ``hclk`` tree, about 90 ps shorter than 1.3's, which
shifts every AHB-Lite arc (``hclk`` minimum period -501 ps, ``ahb_hrdata``
outputs down to -429 ps). ``doc/integration.rst`` (Hand-off views) gives the
arcs by port group. The same script on the 1.2 and 1.3 views gives the 1.3
record's figures (90 and 80 arcs changed, no pin moved).

Layout
------

.. image:: ../doc/images/tone_mapper.png
   :width: 300

The picture is drawn from the release build's routed top
(``make images``).

Not done
--------

* The cell target was met on the first attempt that routed, so no fallback
  record is needed; the trials above are every run made for it, and none was
  routed to the end but L and the release builds.
* A fourth sizing round and a placement of the parser's selects by region were
  not tried (see What the buffers were for).
* 238 of the top's M7 pins are 1 nm deeper than in 1.3; no pin moved.
* 698 of the 708 arcs of the top's SS_eol view changed by more than 1 ps
  against 1.3, so the chip must be timed again with the 1.4 views
  (``doc/integration.rst``, Hand-off views).
* The landing checks lost the ECO's steps but stay above their 20-minute
  aim: a dry run on d92b3ac in a clean clone with an empty HOME passed all 17
  steps in 33 minutes (2,003 s), with the partition's whole sign-off run beside
  it; the function checks of the top and the partition took 530 and 629 s.
  Running those two beside the other steps was tried on bd8bf13 and was
  slower, since the stream parser bench's build then took over 25 minutes at a
  load of 24 on 15 cores; commit 276690c puts the sequential order back, and
  that commit's order is the one the dry run passed with. An earlier try
  (f69b2db) started them before the grade and failed at once on the missing
  libraries.
* The checks that earlier releases left open stay open: the sign-off DRC runs
  its deck on sampled windows; the partition relies on the own trunk spacing
  check; the sign-off routing check holds the trunks' rule only to the LEF
  spacing; random start states beyond the sign-off command's seeds were tried
  on the RTL only.
