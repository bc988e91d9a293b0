Top clock trunks routed into held room
======================================

The clock trunks of both levels must stay on their two layers, pin vias aside
(M5 and M6 in a partition, M6 and M7 at the top). The top's route stage used
to reach that by repair. Its first detailed route left 18 clock cells whose
pin stacks jogged below M6 and 5 pins joined below M6 to a neighbour of their
net, and up to five rounds then moved those cells, took the wires off their
nets and the nets around them, and routed again until none was left. The
stage was 610 lines long. The rounds are now gone, and one planned sequence
leaves no jog.

Cause
-----

The trunk-only route showed that the jogs are not made by signal nets. With
every other net held back, the router still left the same 18 jogged cells and
5 joins. Each of the 16 that reach past the report's 0.139 um had its own
cell's other trunk within reach of the jogged pin, in 12 cases a clock gate
whose ``GCLK`` trunk passed over its ``CLK`` pin. The top's lowest trunk layer, M6,
runs along the rows, so a cell's input and output stacks land on M6 tracks of
the same row, and the first trunk's run along the row takes the track that the
other stack needs. The router then lands that stack one or two tracks off, 0.13
to 0.2 um out, with a piece of M5 or M4 between. In the partition the lowest
trunk layer is M5, which runs across the rows, so a cell's own trunks leave on
different tracks, and only another trunk passing over a pin can cause a jog.
The partition's route stage keeps its strap clearing and at most two rounds of
moves, and one round moved 2 cells in this build. The top needs the planned
sequence below, in 230 lines with its shared procedures in ``flow/lib``,
because its own cells' trunks collide.

Design
------

* Clock cells are placed with their trunk pins 0.1 um clear of the M5 and M6
  straps, as before, and now also 0.1 um clear of other clock cells' trunk
  pins of another net (15 cells moved in the global route stage).
* The trunks are routed before any other net, which waits as a special net.
  Each trunk pin has a window of the pin-via reach of the trunk layer report
  (0.139 um), cut back short of the midline to any other trunk pin, and M2 to
  M5 are closed outside the windows, so no trunk can run below M6 away from a
  pin. M4 gets 0.03 um more, because an M4 landing between two crowded pins
  otherwise has no room for its spacing to the obstruction.
* The trunks are routed in two halves by their depth in the tree, even depths
  first. A cell's input and output trunks are never in the same half, so the
  first half cannot run through the other half's windows. The second half is
  routed with every window open, since the first half's stacks fill their own.
* The other nets are then routed with the trunks held as special nets, which
  the router keeps as they are. The ECO holds every trunk whose cells it does
  not change in the same way, because the router otherwise routes every net
  afresh and lost the room in the first trial (1.685 um of trunk wire below M6
  after the ECO).
* The route and ECO stages fail when any trunk pin jogs or joins below M6.

Two trials that did not serve, for the record: routing the trunks first in one
pass left one cell whose input trunk dipped through its output pin's window,
and freezing the trunks with obstructions drawn over their wires raised
58,000 end-of-line markers in the following route. A clean-up route after the
trunk passes, with every net regular, routed the trunks afresh and brought
back a jog and four joins.

Results
-------

Both builds from a clean checkout at four threads; "before" is commit 62ec564,
"after" is commit 28aa3f5.

================================================  =============  =============
Figure                                            Before         After
================================================  =============  =============
Clock cells jogged / joined after the first route 18 / 5         0 / 0
Detailed routes in the route stage                13             3
Detailed route time in the route stage            11 s           128 s
Lines of ``flow/tone_mapper/route.tcl``           610            230
Router markers after route and ECO                0 / 0          0 / 0
Trunk wire below the allowed layers (both levels) 0 um           0 um
Farthest reach of a top pin via out of its pin    0.129 um       0.091 um
Setup after route, SS_eol (flow's timing)         +65.5 ps       +63.7 ps
Setup after ECO, SS_eol (flow's timing)           +65.5 ps       +77.9 ps
Flat setup, SS_eol / hold, FF_eol                 +65.5 / +10.9  +75.0 / +10.9
================================================  =============  =============

The new route took 2.4 ps of setup, as the worst path (a stream packer's word
pointer carry chain) met a clock arrival a little later. The ECO now repairs
setup up to 70 ps instead of 0, which changed 49 cells against 44 and gave
+75.0 ps in the flat check. The trunk passes run the router to its iteration
limit, because the waiting nets' port pins on M4 and M5 lie under the
obstructions and raise markers that it cannot clear. Those markers name only
port nets, and the stage prints the trunks' own count (0 in both halves here).

Weakness
--------

While the trunks are held as special nets, the router keeps the LEF spacing
between them and the other nets, not the double spacing of the trunks'
non-default rule. It reports 1,555 such places in the route stage and 1,260
in the ECO. The trunks keep the rule's spacing between themselves. Sign-off
also checks the LEF spacing only, so the difference shows in coupling
capacitance, which the extracted timing includes, and in no check.

Repeatable layout
-----------------

Two clean checkouts of commit 28aa3f5, built with ``make final-top`` and
``make handoff-partition`` at four threads side by side, gave the same
layout. ``make compare-builds OTHER_BUILD=...`` (``scripts/compare_builds.py``)
compares both levels' routed DEF byte for byte and their GDS record by record,
setting aside only the date stamps of the GDS library and structure records:

::

   compare_builds: tone_mapper/route/design.def identical
   compare_builds: tone_mapper/final/design.def identical
   compare_builds: tone_mapper/final/tone_mapper.gds equal but for 250 date stamp(s)
   compare_builds: PASS, the layouts of both builds are the same

The comparison failed, as it should, on a partition GDS with one coordinate
changed and on the top of commit 62ec564 against commit 28aa3f5. Two runs of
the old route stage on the same input, made while this was investigated, also
gave the same DEF, so the earlier variation of one pin was not reproduced. A
cause was found by reading the old stage: it sorted the cells of a mending
round by their database handles, which name memory addresses that can differ
between runs. That list went with the rounds, and it was ordered by name in
commit 2847ff4 before the rounds were removed.
