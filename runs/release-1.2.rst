Release 1.2
===========

Release 1.2 is commit 9e29d56. A clean checkout of it was built and signed
off with ``make release`` at four threads: both levels from synthesis to GDS,
the sign-off command's whole run of each level under the release bars
(``make signoff SIGNOFF_FLAGS=--release``), the own checks, both hand-off sets
and their read-back checks. Every one of them passed, and ``make release``
exited 0. The sign-off record that the release compares with
(``runs/signoff.csv``) was renewed beforehand with ``--record`` runs on builds
whose layout inputs are the release's (the partition's on commit 57ee9b1, the
top's on commit 7ca9b0c). A second clean build of 7ca9b0c gave routed DEFs
identical to the release build's at both levels and GDS that differ only in
date stamps (``make compare-builds``).

A first release run, of commit 1f83b5f, passed both sign-off runs and every
own check but failed the top's hand-off boundary check (2.54 ps against its
tolerance of 2.0 ps on 18 input-port arcs). Its cause, its fix and the three
other changes to the top that followed are in the record of the top's ports,
setup repair and trunk spacing (``runs/top-ports.rst``). The partition is the
same in both runs.

The function, the RTL, the ports, the clocks and the modes are those of
release 1.1. What changed:

* The partition's placement no longer buffers while it spreads the cells,
  the detailed placement sizes drivers before the slew repair, and setup is
  repaired past a margin only at the detailed placement (Repair buffers and
  outline of the partition). The routed partition holds 19,450 cells without
  taps (1.1: 22,879).
* The partition's outline is sized from a growth allowance of 1.21 (1.1:
  1.29) and is 93.1 x 127.7 um (1.1: 93.1 x 131.8 um).
* The partition has a timing ECO stage on its routed database, which
  repairs hold on the extracted wires.
* The spine is 38 um (1.1: 44 um), and the top 236.4 x 275.7 um.
* The top's M8 mesh runs at the M7 pitch and the user table has straps of
  its own (Static IR drop of the top).
* The top buffers its ports before the slew repair, repairs setup at the
  global route and in its ECO only on the failing paths, and its ECO routes
  again any clock trunk that stands nearer to another than its rule's
  spacing.

Spine width
-----------

The spine's width was judged at the top's global route, on the partition
views of the first 1.2 trial (128.8 um tall) and then of the released
partition (127.7 um). The spine's track use comes from the global route's
guides (``region_demand.rpt``).

=====  ============  ===========  ========================  =====================
Spine  Partition     Overflow     Setup at global route     Spine M3, M2 use
=====  ============  ===========  ========================  =====================
44 um  131.8 (1.1)   0            +23.8 ps                  52%, 28%
42 um  128.8         0            +21.7 ps                  not read
40 um  128.8         0            +30.4 ps                  not read
38 um  128.8         0            +12.9 ps                  63%, 34%
36 um  128.8         0            +43.4 ps                  67%, 36%
34 um  128.8         0            +19.4 ps                  72%, 41%
40 um  127.7         0            +39.8 ps                  not read
38 um  127.7         0            +35.8 ps                  not read
36 um  127.7         1 gcell      stopped                   not read
=====  ============  ===========  ========================  =====================

On the released partition 36 um left one gcell over capacity after repair,
beside the north-west RU table at (107.2, 145.9) um, where the 1.1 trials had
also overflowed, so the spine is 38 um. Setup at the global route moves by
tens of ps between runs of one width and is not a guide to the width.

Sign-off
--------

Both whole runs ended SIGNOFF PASS under the release bars, in both modes at
SS_eol, TT and FF_eol, with ``signoff/pending`` empty and no extra bench. The
checkout stood beside the locked limits, so the lock check ran and passed at
both levels, and the record check found the run's figures within 2% of
``runs/signoff.csv``:

::

   SIGNOFF PASS tone_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tone_mapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``report.json`` files read ``"verdict": "PASS"`` and ``"release": true``
with no check left unrun.

Own checks
----------

::

   floorplan_partition            PASS  check_floorplan: tone_partition from build/tone_partition/final/design.def; check_floorplan: PASS utilization: cells and taps 3064.3 um2, macros 5617.9 um2, core 1
   floorplan_top                  PASS  check_floorplan: tone_mapper from build/tone_mapper/final/design.def; check_floorplan: PASS SLVT share: 1977 of 29016 cells SLVT (6.8%), at most 25%; check_floorpl
   scan_shift_partition           PASS  SCAN PASS: 8 chains of 371 to 378 flops (3017 in all), 764 shift and 64 function cycles, 6 s
   scan_shift_top                 PASS  SCAN PASS: 36 chains of 102 to 1148 flops (15614 in all), 2304 shift and 64 function cycles, 15 s
   flat_timing                    PASS  FLAT TIMING PASS (ps): func SS_eol setup 62.3 (clk) hold 26.9 (clk) boundary 57.5; func FF_eol setup 275.9 (clk) hold 9.4 (clk) boundary 20.4; shift SS_eol setup 9
   skew_insertion                 PASS  CLOCK TREE PASS (ps): func SS_eol clk insertion 384.0 global skew 33.6 partition pins 209.5; func SS_eol hclk insertion 174.7 global skew 7.5; func TT clk insertio
   clock_trunk_layers             PASS  trunk_layers: reading build/tone_partition/final/design.def; trunk_layers: PASS, 0.000 um of trunk wire outside M5-M6 other than pin vias; trunk_layers: reading bu
   clock_trunk_spacing            PASS  trunk_spacing: reading build/tone_partition/final/design.def; trunk_spacing: PASS, 0 place(s) below the rule on M5-M6, 0 trunk net(s) without it; trunk_spacing: re
   xcheck                         PASS  XCHECK PASS 222 samples of the control outputs

The lines are shortened from ``build/own_checks/summary.txt``.

Hand-off
--------

::

   HANDOFF CONTENTS PASS tone_partition: 12 files and their checksums, abstract and layout read back
   HANDOFF CONTENTS PASS tone_mapper: 16 files and their checksums, abstract and layout read back
   HANDOFF BOUNDARY PASS tone_partition: worst difference -1.028 ps (tone_partition shift SS_eol scan_out[7] setup), tolerance 2.0 ps
   HANDOFF BOUNDARY PASS tone_mapper: worst difference -1.384 ps (tone_mapper func SS_eol ahb_hrdata[25] setup), tolerance 2.0 ps
   HANDOFF SDC PASS tone_partition: worst difference 0.000 ps, tolerance 0.01 ps
   HANDOFF SDC PASS tone_mapper: worst difference 0.000 ps, tolerance 0.01 ps

The checksums, first 16 hex digits of each SHA-256 from ``contents.sha256``:

::

   50575fbda56b27a6  tone_partition.gds
   7c25a71dab6457c6  tone_partition.lef
   19f41564680e93c1  tone_partition.v
   e2ef39ee6c57cf18  tone_partition_FF_eol.lib
   76f9d3eac2b1a93f  tone_partition_FF_eol.spef
   ab9c7aa36a968c59  tone_partition_SS_eol.lib
   76f9d3eac2b1a93f  tone_partition_SS_eol.spef
   b47253cb5d13ad96  tone_partition_TT.lib
   76f9d3eac2b1a93f  tone_partition_TT.spef
   932cfd2495e28135  tone_partition_func.sdc
   5e5bb0ce2046a343  tone_partition_physical.v
   e2bdc7c9c3e79a28  tone_partition_shift.sdc
   0c5f2e7e3cfa6b5c  tone_mapper.gds
   2026467f378ce46b  tone_mapper.lef
   ce4e2d031f0e3d7c  tone_mapper.v
   6422e7d89937e464  tone_mapper_FF_eol.lib
   68a8fbdb1022a97b  tone_mapper_FF_eol.spef
   6de5afa0d23de407  tone_mapper_SS_eol.lib
   68a8fbdb1022a97b  tone_mapper_SS_eol.spef
   b990fa06901a8ebb  tone_mapper_TT.lib
   68a8fbdb1022a97b  tone_mapper_TT.spef
   db9af1edc0220a33  tone_mapper_func.sdc
   d57c3099c3b7801d  tone_mapper_physical.v
   de22d5e2064256c0  tone_mapper_shift.sdc
   34440fb0fc9972df  tone_mapper_shift_FF_eol.lib
   f5181f9081af622c  tone_mapper_shift_SS_eol.lib
   be9f23fb4f6089ed  tone_mapper_shift_TT.lib
   fbbe97eda431c9de  tone_mapper_spef_paths.txt

The partition's files equal those of the first run (1f83b5f) but for the
GDS, whose date stamps differ.

Release 1.1 and 1.2
-------------------

The 1.1 column is the table of the Release 1.1 record, whose partition was
rebuilt from commit f9bd72a with the same verdict and figures (setup +85.2 ps,
hold +7.7 ps, 57.025 mW). The 1.2 column comes from the release run's
``report.json`` files and own checks. The cells by kind come
from ``scripts/cell_inventory.py`` on both routed layouts.

   ==================  =================================================  =============  =============
   Level               Figure                                             1.1            1.2
   ==================  =================================================  =============  =============
   ``tone_partition``  synthesized cells                                  15,891         15,891
   ``tone_partition``  placed cells (no taps, fill or macros)             22,879         19,450
   ``tone_partition``  of which repair buffers (rebuffer, load_slew)      6,772          2,924
   ``tone_partition``  of which hold buffers                              341            371
   ``tone_partition``  of which port buffers                              284            283
   ``tone_partition``  of which clock tree                                162            141
   ``tone_partition``  standard-cell area (um2)                           3,133.5        3,012.1
   ``tone_partition``  die area (um2)                                     12,266         11,889
   ``tone_partition``  die (um)                                           93.1 x 131.8   93.1 x 127.7
   ``tone_partition``  utilization, plan definition                       51.7%          52.8%
   ``tone_partition``  power at TT, workload (mW)                         57.0           57.4
   ``tone_partition``  of which repair buffers (mW)                       1.327          0.783
   ``tone_partition``  of which clock tree (mW)                           1.367          1.383
   ``tone_partition``  setup slack, func at SS_eol (ps)                   +85.2          +73.6
   ``tone_partition``  setup slack, shift at SS_eol (ps)                  +263.0         +347.3
   ``tone_partition``  hold slack, worst corner (ps)                      +7.7           +11.3
   ``tone_partition``  clock insertion, sign-off check of the level (ps)  162.2          150.1
   ``tone_partition``  clock skew, sign-off check of the level (ps)       15.2           15.6
   ``tone_partition``  routed wire length (um)                            141,406        145,770
   ``tone_partition``  IR drop, worst rail                                0.29%          0.27%
   ``tone_mapper``     synthesized cells                                  21,550         21,550
   ``tone_mapper``     placed cells (no taps, fill or macros)             29,285         29,016
   ``tone_mapper``     of which repair buffers (rebuffer, load_slew)      6,702          5,923
   ``tone_mapper``     of which hold buffers                              480            487
   ``tone_mapper``     of which port buffers                              483            549
   ``tone_mapper``     of which clock tree                                244            278
   ``tone_mapper``     standard-cell area (um2)                           4,086.4        4,114.0
   ``tone_mapper``     die area (um2)                                     68,772         65,157
   ``tone_mapper``     die (um)                                           242.4 x 283.8  236.4 x 275.7
   ``tone_mapper``     power at TT, workload, partitions included (mW)    254.0          255.4
   ``tone_mapper``     of which repair buffers (mW)                       1.585          1.506
   ``tone_mapper``     of which clock tree (mW)                           1.770          1.826
   ``tone_mapper``     setup slack, func at SS_eol (ps)                   +79.8          +75.4
   ``tone_mapper``     setup slack, shift at SS_eol (ps)                  +160.1         +101.5
   ``tone_mapper``     hold slack, worst corner (ps)                      +10.0          +9.2
   ``tone_mapper``     clock insertion, sign-off check of the level (ps)  337.1          339.0
   ``tone_mapper``     clock skew, sign-off check of the level (ps)       26.0           30.9
   ``tone_mapper``     routed wire length (um)                            247,264        249,804
   ``tone_mapper``     IR drop, worst rail                                1.18%          0.78%
   ``tone_mapper``     SLVT share of cells                                8.1%           6.8%
   flat                setup, func at SS_eol (ps)                         +70.4          +62.3
   flat                hold, func at FF_eol (ps)                          +9.7           +9.4
   flat                clk insertion and global skew at SS_eol (ps)       374.9, 23.9    384.0, 33.6
   ==================  =================================================  =============  =============

The power rows by kind come from ``make power-share`` on each build's sign-off
power file; the 1.1 top's was a power-only run of the 1.1 layout with the
partitions at their own whole run's 57.025 mW. The macros take 88% of the
partition's power and 97% of the top's in both releases. The partition's
repair buffers now draw 0.54 mW less, and its registers 0.54 mW more, since
the sizing made flip-flops larger (Repair buffers and outline of the
partition), so its power rose by 0.34 mW and the top's by 1.4 mW.

The partition's setup margin fell by 11.6 ps and its worst path is named in
the partition's record. The flat setup over the hierarchy fell by 8.1 ps, on
the same partition path. The top's setup margin is 4.4 ps below 1.1's, since
its repair now changes only the cells of failing paths and its ECO aims at
70 ps. Its shift margin on the 1 ns reset bound fell by 58.6 ps from 1.1 and
its hold margin by 0.8 ps; the paths and causes are in the record of the
top's ports, setup repair and trunk spacing. The top's SLVT share is 6.8%
(1.1: 8.1%).

Worst paths at sign-off
-----------------------

The path of least slack in ``func`` at SS_eol (setup) and FF_eol (hold), as
``scripts/worst_path.py`` prints it from the sign-off timing reports.

``tone_partition``, setup at SS_eol: the lane control's pair-tone adder, a
ripple of ``FAx1`` carry cells with slew buffers between them behind a select
that drives 24 loads, which limits it.

::

   Startpoint: u_lane_control.two_groups$_DFFE_PP_
   Endpoint: u_lane_control.following_pair_tone[9]$_DFFE_PP_
        1    0.8898    0.0401    0.0186    0.5657 v u_lane_control._1506_/CON (FAx1_ASAP7_75t_SL)
        1    1.6366    0.0152    0.0351    0.6008 v load_slew32037/Y (BUFx2_ASAP7_75t_L)
        1    0.5704    0.0489    0.0254    0.6262 ^ u_lane_control._1512_/CON (FAx1_ASAP7_75t_L)
                                           0.0736   slack (MET)

``tone_partition``, hold at FF_eol: one output queue slot's data bit into the
next chain flop of another slot, a scan path of one net between two gated
clock branches, limited by the skew between the two slot gates.

::

   Startpoint: u_output_queue.g_slot[5].data[18]$_DFF_P_
   Endpoint: u_output_queue.g_slot[1].data[23]$_DFF_P_
        2    1.2183    0.0170    0.0395    0.1193 v u_output_queue.g_slot[5].data[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                           0.0113   slack (MET)

``tone_mapper``, setup at SS_eol: the stream parser's phase into a packer's
take register, through the select that the slew and setup buffers split and
the packer's count adder (a ripple of ``FAx1`` and majority cells), which
limits it.

::

   Startpoint: u_stream_parser.phase[2]$_SDFF_PN0_
   Endpoint: u_stream_parser.g_packer[0].u_packer.take[5]$_SDFF_PN0_
        4    8.4816    0.0420    0.0433    0.7756 ^ rebuffer43405/Y (BUFx3_ASAP7_75t_L)
        1    0.5576    0.0480    0.0478    0.8234 ^ u_stream_parser.g_packer[0].u_packer._1675_/SN (FAx1_ASAP7_75t_L)
        2    2.2605    0.0231    0.0344    0.9849 ^ remap44182/Y (MAJx2_ASAP7_75t_L)
                                        0.0754   slack (MET)

``tone_mapper``, hold at FF_eol: the parser's frame register, one flop's QN
straight into the next chain flop's scan input, limited by the skew between
two leaves of the frame gate's branch.

::

   Startpoint: u_stream_parser.frame[50]$_SDFF_PN0_
   Endpoint: u_stream_parser.frame[55]$_SDFF_PN0_
        2    1.9579    0.0173    0.0286    0.2190 v u_stream_parser.frame[50]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
                    0.0173    0.0001    0.2191 v u_stream_parser.frame[55]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_SL)
                                        0.0092   slack (MET)

Not run or not checked
----------------------

* DRC runs the sign-off deck on sampled windows, as in 1.1.
* The partition's views carry its new clock insertion, 120.4 to 152.4 ps at
  SS_eol from its clock pin.
* No placement of the gather and select logic by region was tried.
* The 1.1 top was not rebuilt for this record; its column is the 1.1 record's.
