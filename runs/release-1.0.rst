Release 1.0
===========

Release 1.0 is commit 03843ea. A clean checkout of it was built and signed
off with ``make release`` at four threads: both levels from synthesis to GDS,
the sign-off command's whole run of each level under the release bars
(``signoff run signoff/NAME.toml --release``, through ``make signoff
SIGNOFF_FLAGS=--release``), the own checks, both hand-off sets and their
read-back checks. It ended with exit status 0. ``make record`` then renewed
``runs/signoff.csv`` from the same build in runs of their own, since the
sign-off command takes no record in a release. Both record runs ended SIGNOFF
PASS (28 and 29 checks, the record check itself not applicable), and the top's
setup, hold, power, cell area and wire length moved in the file.

Sign-off
--------

Both whole runs ended SIGNOFF PASS under the release bars, in both modes at
SS_eol, TT and FF_eol, with ``signoff/pending`` empty and no extra bench:

::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tone_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 1483 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tone_mapper: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``report.json`` reads ``"verdict": "PASS"`` and ``"release": true``
with no check left unrun. The partition's verdict is taken from the run's
printed summary above, because ``make record`` ran in the same folder and
replaced its ``report.json``. A ``--release`` run of the same layout built
from commit d1648b8, whose flow files are the same, gave the same partition
figures with ``"release": true``.

Own checks
----------

::

   floorplan_partition   PASS  utilization: plan definition 51.6%, with macros 74.7%, target 52.0% within 1.5 points
   floorplan_top         PASS  SLVT share: 140 of 50340 cells SLVT (0.3%); partition channels 7.97 um, spine 52.00 um
   scan_shift_partition  PASS  SCAN PASS: 8 chains of 371 to 378 flops (3017 in all)
   scan_shift_top        PASS  SCAN PASS: 36 chains of 102 to 2291 flops (19041 in all)
   flat_timing           PASS  FLAT TIMING PASS (ps): func SS_eol setup 75.0 (clk) hold 34.3 (clk);
                               func FF_eol setup 267.4 hold 10.9; shift SS_eol setup 106.2 (max_delay)
   skew_insertion        PASS  CLOCK TREE PASS (ps): func SS_eol clk insertion 394.1 global skew 39.8
                               partition pins 206.7; hclk insertion 223.3 global skew 3.9
   clock_trunk_layers    PASS  0.000 um of trunk wire outside M5-M6 and outside M6-M7 other than pin vias
   xcheck                PASS  XCHECK PASS 222 samples of the control outputs

The lines are shortened from ``build/own_checks/summary.txt``.

Hand-off
--------

::

   HANDOFF CONTENTS PASS tone_partition: 12 files and their checksums, abstract and layout read back
   HANDOFF CONTENTS PASS tone_mapper: 16 files and their checksums, abstract and layout read back
   HANDOFF BOUNDARY PASS tone_partition: worst difference -0.759 ps (shift SS_eol scan_out[7] setup), tolerance 2.0 ps
   HANDOFF BOUNDARY PASS tone_mapper: worst difference -1.060 ps (func SS_eol scan_in[27] setup), tolerance 2.0 ps
   HANDOFF SDC PASS tone_partition: worst difference 0.000 ps, tolerance 0.01 ps
   HANDOFF SDC PASS tone_mapper: worst difference 0.000 ps, tolerance 0.01 ps

The checksums, first 16 hex digits of each SHA-256 from ``contents.sha256``:

::

   1da8c32f5203bb9d  tone_partition.gds
   46d1f7e6b846279e  tone_partition.lef
   7b8e1566e951689b  tone_partition.v
   46262bf1ecf43a7c  tone_partition_FF_eol.lib
   fb2ca3c5fc8c1748  tone_partition_FF_eol.spef
   0f58e30fc1c888ac  tone_partition_SS_eol.lib
   fb2ca3c5fc8c1748  tone_partition_SS_eol.spef
   06b05feaa617695c  tone_partition_TT.lib
   fb2ca3c5fc8c1748  tone_partition_TT.spef
   5612715f9a01ea3b  tone_partition_func.sdc
   59fad73f6b0c3002  tone_partition_physical.v
   59d33b58bf89a350  tone_partition_shift.sdc

::

   54ad06a165cdc24b  tone_mapper.gds
   1d75d8d0da8bae5e  tone_mapper.lef
   52ac68ef41faf1cf  tone_mapper.v
   1a1739a5da06213f  tone_mapper_FF_eol.lib
   9e9f8444328ec2e9  tone_mapper_FF_eol.spef
   f24f6a077115cc24  tone_mapper_SS_eol.lib
   1043e0948515f9fd  tone_mapper_SS_eol.spef
   f8e0cf0be23aeb72  tone_mapper_TT.lib
   ca2e510adf32e379  tone_mapper_TT.spef
   bddb0a12d7096eca  tone_mapper_func.sdc
   a30fe5cf088d2d37  tone_mapper_physical.v
   1fd5dab2c86cc748  tone_mapper_shift.sdc
   a2c1337eefe56acc  tone_mapper_shift_FF_eol.lib
   3c48d55cd7288761  tone_mapper_shift_SS_eol.lib
   c199ae3cfa50cb5b  tone_mapper_shift_TT.lib
   fbbe97eda431c9de  tone_mapper_spef_paths.txt

The GDS files carry the date of the build, so their checksums change from
build to build while their content does not (see Repeatable layout).

Figures
-------

================================================  ========================  =========================
Figure                                            ``tone_partition``        ``tone_mapper``
================================================  ========================  =========================
Setup, ``func`` at SS_eol                         +81.6 ps                  +75.4 ps
Setup, ``shift`` at SS_eol                        +323.9 ps                 +109.3 ps
Hold at FF_eol                                    +10.9 ps                  +11.3 ps
Flat over the hierarchy, setup / hold             (in the top)              +75.0 / +10.9 ps
Clock insertion / skew (own level)                151.2 / 20.6 ps           358.7 / 22.0 ps
Insertion / global skew through the hierarchy     (in the top)              394.1 / 39.8 ps
IR drop, worst rail                               0.29%                     0.95%
Power on the workload at TT                       56.97 mW                  260.0 mW, partitions in
Die area (goal)                                   12,266 um2 (12,300)       71,055 um2 (71,100)
Placed cells / synthesized cells                  22,625 / 15,891           50,340 / 36,122
Router markers / DRC markers beyond stock rules   0 / 0                     0 / 0
Lines / branches covered                          98.4% / 97.5%             98.3% / 96.7%
Mutants caught, all / control                     29 of 30 / 17 of 20       28 of 30 / 17 of 20
Sustained period, worse arrival order             12,232 cycles             12,232 cycles
================================================  ========================  =========================

The setup margin of the flat check (+75.0 ps) and the hold margin at FF_eol
(+10.9 ps) are at least those before this release (+65.5 and +10.9 ps on the
build of commit 7a6d7aa). The record check compared every main figure with
the committed ``runs/signoff.csv`` and passed all 16 at each level.

Repeatable layout
-----------------

A second clean checkout of commit 03843ea was built with ``make final-top``
and ``make handoff-partition`` at four threads while the release ran, and
``scripts/compare_builds.py`` compared it with the release build:

::

   compare_builds: tone_partition/route/design.def identical
   compare_builds: tone_partition/final/design.def identical
   compare_builds: tone_partition/final/tone_partition.gds equal but for 214 date stamp(s)
   compare_builds: tone_mapper/global_route/design.def identical
   compare_builds: tone_mapper/route/design.def identical
   compare_builds: tone_mapper/eco/design.def identical
   compare_builds: tone_mapper/final/design.def identical
   compare_builds: tone_mapper/final/tone_mapper.gds equal but for 250 date stamp(s)
   compare_builds: PASS, the layouts of both builds are the same

What was not run
----------------

* The sign-off DRC runs its deck on a sample of windows, 36 of 140 for the
  partition and 151 of 754 for the top, with the default seed.
* No whole run was made with another ``--seed``.
* The TT figures of the integration notes' clock table come from an earlier
  layout (commit 62ec564), as that table says.
* The commits after 03843ea add two bench tests for surviving mutants and run
  records. They change no RTL or layout, and the release runs did not include
  them. With them the top's mutant check catches 29 of 30 and 18 of 20
  (``runs/mutants-release.rst``, ``--only mutants`` runs).
