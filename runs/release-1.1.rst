Release 1.1
===========

Release 1.1 is commit 36f49ae. A clean checkout of it was built and signed
off with ``make release`` at four threads: both levels from synthesis to GDS,
the sign-off command's whole run of each level under the release bars
(``make signoff SIGNOFF_FLAGS=--release``), the own checks, both hand-off sets
and their read-back checks. It ended with exit status 0. The sign-off
record that the release compares with (``runs/signoff.csv``) was renewed
beforehand with ``--record`` runs on a build of commit 2e443a1, whose layout
differs from the release's only by the supply vias that commit 3b04d8e takes
out, and the release's record check found every main figure within 2% of it.

What changed from release 1.0:

* The top's stream parser was rebuilt (Stream parser area, and the freeze
  entry in the RTL freeze record). The top synthesizes to 21,550 cells
  against the limit of 28,000 (1.0: 36,122).
* Every register and cell that the inventory found without a function is
  gone, and ``STATUS[3]`` reads the partitions' ``status_idle`` (Standard-cell
  inventory of release 1.1).
* Clock cells are placed on clear sites before legalization and the trunks
  are routed first in guarded halves at both levels (Changed netlist record).
* The top's placement no longer buffers, and the spine is 44 um (Repair
  buffers of the top and the spine width).
* A 1.1 build's top DRC sample found M4 spacing faults between the supply
  vias of one bank column and the SRAMs' signal pins, which the partition had
  carried since 1.0 unseen by its own samples. Commit 3b04d8e takes those vias
  out at both levels (110 in each partition, none at the top).

Sign-off
--------

Both whole runs ended SIGNOFF PASS under the release bars, in both modes at
SS_eol, TT and FF_eol, with ``signoff/pending`` empty and no extra bench:

::

   SIGNOFF PASS tone_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tone_mapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files read ``"verdict": "PASS"`` and ``"release": true``
with no check left unrun.

Own checks
----------

::

   floorplan_partition   PASS  check_floorplan: PASS utilization: cells and taps 3187.3 um2, macros 5617.9 um2, core 11785.3 um2, plan definition 51.7%, with macros 74.7%, target 52.0% within 1.5 points; check_floorplan: PASS SLVT share: 202 of 22879 cells SLVT (0.9%), at most 25%
   floorplan_top         PASS  check_floorplan: PASS SLVT share: 2382 of 29285 cells SLVT (8.1%), at most 25%; check_floorplan: PASS partition channels: north to south 7.97 7.97 um, spine 44.00 44.00 um
   scan_shift_partition  PASS  SCAN PASS: 8 chains of 371 to 378 flops (3017 in all), 764 shift and 64 function cycles, 4 s
   scan_shift_top        PASS  SCAN PASS: 36 chains of 102 to 1148 flops (15614 in all), 2304 shift and 64 function cycles, 11 s
   flat_timing           PASS  FLAT TIMING PASS (ps): func SS_eol setup 70.4 (clk) hold 23.9 (clk) boundary 78.9; func FF_eol setup 299.2 (clk) hold 9.7 (clk) boundary 25.9; shift SS_eol setup 150.9 (max_delay) hold 23.9 (clk) boundary 78.9; shift FF_eol setup 530.4 (max_delay) hold 9.7 (clk) boundary 25.9
   skew_insertion        PASS  CLOCK TREE PASS (ps): func SS_eol clk insertion 374.9 global skew 23.9 partition pins 199.6; func SS_eol hclk insertion 191.5 global skew 2.9; func TT clk insertion 264.5 global skew 20.2 partition pins 140.9; func TT hclk insertion 133.1 global skew 2.4; func FF_eol clk insertion 230.7 global skew 
   clock_trunk_layers    PASS  trunk_layers: PASS, 0.000 um of trunk wire outside M5-M6 other than pin vias; trunk_layers: PASS, 0.000 um of trunk wire outside M6-M7 other than pin vias
   clock_trunk_spacing   PASS  trunk_spacing: PASS, 0 place(s) below the rule on M5-M6, 0 trunk net(s) without it; trunk_spacing: PASS, 0 place(s) below the rule on M6-M7, 0 trunk net(s) without it; test_trunk_spacing: PASS signal wire one track beside a trunk wire (exit 1, trunk_spacing: FAIL, 3 place(s) below the rule on M5-M6,
   xcheck                PASS  XCHECK PASS 222 samples of the control outputs

The lines are shortened from ``build/own_checks/summary.txt``.

Hand-off
--------

::

   HANDOFF CONTENTS PASS tone_partition: 12 files and their checksums, abstract and layout read back
   HANDOFF CONTENTS PASS tone_mapper: 16 files and their checksums, abstract and layout read back
   HANDOFF BOUNDARY PASS tone_partition: worst difference -1.009 ps (tone_partition shift SS_eol scan_out[7] setup), tolerance 2.0 ps
   HANDOFF BOUNDARY PASS tone_mapper: worst difference -1.557 ps (tone_mapper shift SS_eol ahb_hrdata[12] setup), tolerance 2.0 ps
   HANDOFF SDC PASS tone_partition: worst difference 0.000 ps, tolerance 0.01 ps
   HANDOFF SDC PASS tone_mapper: worst difference 0.000 ps, tolerance 0.01 ps

The checksums, first 16 hex digits of each SHA-256 from ``contents.sha256``:

::

   a80a2c0f5160e7aa  tone_partition.gds
   46d1f7e6b846279e  tone_partition.lef
   bdbe54665df47fcc  tone_partition.v
   20bbbd97ba673ff2  tone_partition_FF_eol.lib
   94ca77e4479cea6b  tone_partition_FF_eol.spef
   3aa948c771213232  tone_partition_SS_eol.lib
   94ca77e4479cea6b  tone_partition_SS_eol.spef
   86fbe52a21ae5034  tone_partition_TT.lib
   94ca77e4479cea6b  tone_partition_TT.spef
   819f4b702e728a5e  tone_partition_func.sdc
   e45f74aeb2db3af8  tone_partition_physical.v
   9c1f440d0f1c3be4  tone_partition_shift.sdc

::

   b9dc657013afb380  tone_mapper.gds
   2b6789aabd479cb0  tone_mapper.lef
   835366125ef700b2  tone_mapper.v
   f8a66d84b0a4d4e0  tone_mapper_FF_eol.lib
   6b49e62b73ca2136  tone_mapper_FF_eol.spef
   19f9ba51a20b08fc  tone_mapper_SS_eol.lib
   f11ee57b968eb361  tone_mapper_SS_eol.spef
   241b07d1d6937ceb  tone_mapper_TT.lib
   f11ee57b968eb361  tone_mapper_TT.spef
   88b3fb2db61c828a  tone_mapper_func.sdc
   0e8a40f102252ec8  tone_mapper_physical.v
   43f1c2033f8013ac  tone_mapper_shift.sdc
   8c5e0b15adfacd00  tone_mapper_shift_FF_eol.lib
   4174b43d6fc808b4  tone_mapper_shift_SS_eol.lib
   32c9859be337af93  tone_mapper_shift_TT.lib
   fbbe97eda431c9de  tone_mapper_spef_paths.txt

Release 1.0 and 1.1
-------------------

Written by ``scripts/release_compare.py`` from the ``report.json`` files of the
1.0 release run of commit 08adee5 (the RTL and flow of 03843ea, which gave the
same layout as the 1.0 release build) and of this release run. The clock
figures come from the own check ``skew_insertion`` of each build. The TT row
of 1.0 was run in this session on the 1.0 release layout, once the flat
sessions gained the TT corner (commit 16cdadf).

   ==================  =================================================  =======  =======
   Level               Figure                                             1.0      1.1
   ==================  =================================================  =======  =======
   ``tone_partition``  synthesized cells                                  15,891   15,891
   ``tone_partition``  placed cells (no taps, fill or macros)             22,625   22,879
   ``tone_partition``  standard-cell area (um2)                           3,130.0  3,133.5
   ``tone_partition``  die area (um2)                                     12,266   12,266
   ``tone_partition``  die width (um)                                     93.1     93.1
   ``tone_partition``  power at TT, workload (mW)                         57.0     57.0
   ``tone_partition``  setup slack, func at SS_eol (ps)                   +81.6    +85.2
   ``tone_partition``  setup slack, shift at SS_eol (ps)                  +323.9   +263.0
   ``tone_partition``  hold slack, worst corner (ps)                      +10.9    +7.7
   ``tone_partition``  clock insertion, sign-off check of the level (ps)  151.2    162.2
   ``tone_partition``  clock skew, sign-off check of the level (ps)       20.6     15.2
   ``tone_partition``  routed wire length (um)                            140,240  141,406
   ``tone_mapper``     synthesized cells                                  36,122   21,550
   ``tone_mapper``     placed cells (no taps, fill or macros)             50,340   29,285
   ``tone_mapper``     standard-cell area (um2)                           6,970.8  4,086.4
   ``tone_mapper``     die area (um2)                                     71,055   68,772
   ``tone_mapper``     die width (um)                                     250.4    242.4
   ``tone_mapper``     power at TT, workload (mW)                         260.0    254.0
   ``tone_mapper``     setup slack, func at SS_eol (ps)                   +75.4    +79.8
   ``tone_mapper``     setup slack, shift at SS_eol (ps)                  +109.3   +160.1
   ``tone_mapper``     hold slack, worst corner (ps)                      +11.3    +10.0
   ``tone_mapper``     clock insertion, sign-off check of the level (ps)  358.7    337.1
   ``tone_mapper``     clock skew, sign-off check of the level (ps)       22.0     26.0
   ``tone_mapper``     routed wire length (um)                            337,150  247,264
   ==================  =================================================  =======  =======

   ======  ========  ==============  =========  ==============  =========
   Corner  Clock     insertion, 1.0  skew, 1.0  insertion, 1.1  skew, 1.1
   ======  ========  ==============  =========  ==============  =========
   SS_eol  ``clk``   394.1           39.8       374.9           23.9
   SS_eol  ``hclk``  223.3           3.9        191.5           2.9
   TT      ``clk``   279.1           32.4       264.5           20.2
   TT      ``hclk``  159.2           4.4        133.1           2.4
   FF_eol  ``clk``   241.3           31.1       230.7           24.3
   FF_eol  ``hclk``  138.2           4.9        114.0           2.4
   ======  ========  ==============  =========  ==============  =========

The partition's RTL did not change, so its synthesized count is the same. Its
placed count grew by 254 cells and its hold margin fell by 3 ps with the new
placement of its clock cells. The top's setup margin grew, its hold margin
stayed about 10 ps, its routed cells fell by 42% and its wire by a quarter.

Worst paths at sign-off
-----------------------

The path of least slack in ``func`` at SS_eol (setup) and FF_eol (hold), as
``scripts/worst_path.py`` prints it from the sign-off timing reports.

``tone_partition``, setup at SS_eol

::

   Startpoint: u_lane_control.stride_pair[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lane_control.following_pair_address[15]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
      ...
                                          -1.0170   data arrival time
                                           0.0852   slack (MET)

The address adder of the lane control, a ripple of FAx1 carry cells (the
library has no stronger full adder) with the slew repair's inverter pairs
between them, followed by the compare and select into the next pair address.
The path is the same as in 1.0.

``tone_partition``, hold at FF_eol

::

   Startpoint: scan_in[7] (input port clocked by clk)
   Endpoint: u_job_queue.entry[1][8]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
      ...
                                          -0.1244   data arrival time
                                           0.0077   slack (MET)

A scan input into a chain's first flop through the port buffer and one hold
buffer. The path is timed in ``func`` as well, since only the shift clock's
case analysis differs, and its margin is set by the port's input delay
against the clock arrival at that flop.

``tone_mapper``, setup at SS_eol

::

   Startpoint: u_stream_parser.group_hot[1]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stream_parser.g_packer[5].u_packer.word[11]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
      ...
                                          -1.1838   data arrival time
                                           0.0798   slack (MET)

The new parser's lane regrouping and rotation: from the entry's one-hot group
code, whose fan-out takes three slew buffers, through the regrouping AND-OR
network and the packer's rotation into its open word, about ten levels of
logic. The 1.0 path from ``coded_valid`` to a clock gate's enable is gone,
because the coded port now ends in plain flops.

``tone_mapper``, hold at FF_eol

::

   Startpoint: u_stream_parser.group_hot[3]$_SDFF_PN0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_stream_parser.group_hot[4]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
      ...
                                          -0.2190   data arrival time
                                           0.0100   slack (MET)

A scan shift step between two flops of one chain behind the same clock gate,
whose capture clock arrives 3 ps after the launch. The 1.0 path from a
packer's rotated word to the store's held data is gone with the old packers.


Repeatable layout
-----------------

A second clean checkout of commit 36f49ae was built with ``make
final-partition final-top`` at four threads while the release ran, and
``make compare-builds`` compared the two builds:

::

   compare_builds: tone_partition/route/design.def identical
   compare_builds: tone_partition/final/design.def identical
   compare_builds: tone_partition/final/tone_partition.gds identical
   compare_builds: tone_mapper/global_route/design.def identical
   compare_builds: tone_mapper/route/design.def identical
   compare_builds: tone_mapper/eco/design.def identical
   compare_builds: tone_mapper/final/design.def identical
   compare_builds: tone_mapper/final/tone_mapper.gds equal but for 286 date stamp(s)
   compare_builds: PASS, the layouts of both builds are the same

Not run
-------

* The DRC ran on the command's sample of windows at each level, not the whole
  die.
* No formal equivalence of the 1.0 and 1.1 RTL was run. The comparison was by
  simulation of every output port and by the benches.
* The TT clock figures of 1.0 come from the 1.0 release layout, timed in this
  session; the 1.0 release run itself had no TT flat session.
