Layout flow on a changed netlist
================================

The release 1.0 flow closed its own netlist but stopped on a changed one. At
the top, the clock stage stopped on the legalizer's padding check, and the
route stage left trunk pins jogging below M6. In the partition, the route
needed a mending round. The flow now places the clock cells on clear sites
before the other cells are legalized, routes the trunks first at both levels,
and keeps the held trunks at their rule's spacing while the other nets are
routed. Scan stitching no longer leaves the tied scan output buffers behind.

Causes and fixes
----------------

**Cells behind the tied scan outputs.** Synthesis drives each scan output
through a buffer from one tie cell. Stitching gave each port the chain's gate
but left the buffers and the tie, 9 cells in each partition and 4 buffers at
the top. ``scan::free_port_net`` now removes a port's old driver with every
buffer and tie cell behind it that loads nothing else. The top's tie also
ties constant flops of the RTL, so it stays while they do. ``make area`` now
lists no cell of either routed level that reaches no port or macro, and no
finding at all for the partition.

**Padding stop in the clock stage.** Removing the 13 cells changed the
placement, and the top's clock stage then moved 245 of 516 clock cells after
legalization to clear their trunk pins of the straps. The mover kept one site
between a moved cell and a fixed cell, but the legalizer's check adds the
padding of both cells, so an end-of-row tap beside a moved cell failed it.
Clock cells are now placed by ``flow::place_clock_cells`` right after the tree
is built, before anything is legalized. Each takes the nearest site, in its
row's orientation, where its padding clears the padding of the fixed cells,
blockages and clock cells placed before it, its trunk pins lie 0.1 um clear of
the straps below the trunk layers, and 0.2 um clear of every other clock
cell's trunk pins, 0.6 um where they are on one net. The cells are then
locked, the others are legalized around them, and no stage moves them again.
The clock and global route stages only check the sites
(``flow::check_clock_pins``).

**Jogs and joins in the route.** Two causes came up while the new placement
was brought up, besides the straps that the 1.0 flow already cleared:

* Two trunk pins of one net in one cell of the global route (0.57 um) get no
  guide up to the trunks there, and the router joined a buffer's output to its
  load on M2, through the wall between their windows. The 0.6 um gap on one
  net keeps such pins in different cells.
* With 0.1 um between trunk pins, a window that ends halfway to the next pin
  left an M4 landing below its minimum area (0.083 um). With 0.2 um the
  landing and its spacing to the window's edge fit.

The trunk-first route is now one procedure, ``flow::route_trunks_first``,
for both levels. The second half used to be routed with every window open,
and one of its trunks dipped to M3 through the window of a clock gate's
output pin. Each half now opens only its own windows and leaves the first
half's low metal uncovered. The partition lost its mending rounds and now
fails, like the top, on a jog, a join or a router marker on a net.

**Spacing of the held trunks.** While the other nets are routed, the router
keeps only the layer's own spacing to the held trunks. Each trunk shape on the
trunk layers now gets an obstruction over it, grown by what the rule's spacing
adds and read at the shape's own width (``flow::guard_trunks``), in the route
and in the ECO. The router counts each trunk's overlap with its guard as a
short, so the markers are counted again with a check-only route once the
guards are gone. Its own count of places beside held wires did not fall
(1,555 before, 1,285 now), because it counts places that it does not judge,
and ``scripts/trunk_spacing.py`` gives the measured spacing instead.

Trunk spacing report
--------------------

``make trunk-spacing`` reads each level's routed DEF with the LEF files and
the rule from the DEF. It lists every trunk shape on the trunk layers that
lies nearer than the rule's spacing to a shape of another owner (a net's
wire, a strap, a port, a macro or a blockage), with the cause, and exits 1 on
any such place. Tapered wire is held to the layer's own spacing.
``make test-trunk-spacing`` adds a signal wire one track beside a trunk wire
of the routed partition and removes one trunk's rule in two copies of its
DEF. Both copies fail:

.. code-block:: text

   test_trunk_spacing: routed layout, exit 1, 1 place(s) below the rule
   test_trunk_spacing: PASS signal wire one track beside a trunk wire (exit 1, trunk_spacing: FAIL, 4 place(s) below the rule on M5-M6, 0 trunk net(s) without it)
   test_trunk_spacing: PASS trunk without its rule (exit 1, trunk_spacing: FAIL, 1 place(s) below the rule on M5-M6, 1 trunk net(s) without it)

Both run in ``make own-checks`` as ``clock_trunk_spacing``.

Runs
----

Every run was ``make final-partition abstract-partition final-top`` from a
clean clone at four threads, followed by
``signoff run signoff/NAME.toml --only slack,electrical -j 4``. "Release 1.0"
is commit 08adee5 as built. "1.0 flow, changed" is 08adee5 with only the
stitching change of commit e76827f. "This flow" is commit 28a2522. "1.1 RTL"
is commit 28a2522 in a scratch clone with the top's RTL of the parser work
(faa17fa) and of the clean-up of functionless registers (5fda996), which
touch different files.

=============================================  ===========  ==============  ===========  ===========
Figure                                         Release 1.0  1.0 flow,       This flow    1.1 RTL
                                                            changed
=============================================  ===========  ==============  ===========  ===========
Top synthesized cells                          36,122       36,122          36,122       21,550
Clock cells, top / partition                   not counted  516 / 176       505 / 176    293 / 176
Moved after legalization, top                  not counted  245, stopped    0            0
Farthest from the tree's place, top / part.    not kept     not kept        1.80 / 1.08  1.80 / 1.08
Padding check                                  pass         fail            pass         pass
Partition mending rounds                       not kept     1 (2 cells)     none left    none left
Jogged / joined cells, top route               0 / 0        not reached     0 / 0        0 / 0
Router markers on nets, route / ECO            0 / 0        not reached     0 / 0        0 / 0
Trunk wire below the trunk layers, both        0 um         0 um (part.)    0 um         0 um
Trunk spacing places, top                      312          not reached     39           11
Trunk spacing places, partition                0            not measured    1            1
Setup / hold, top, sign-off (ps)               +75.4/+11.3  not reached     +74.9/+10.6  +78.6/+9.9
Setup / hold, partition, sign-off (ps)         +81.6/+10.9  not measured    +85.2/+8.1   +85.2/+8.1
=============================================  ===========  ==============  ===========  ===========

The layouts of "This flow" were made by a tree that differed from commit
28a2522 in one comment of the top's route stage. ``make final-top`` at 28a2522
then ran the global route and route stages again and wrote the same routed
database, so the later stages kept their results.

The partition's route still ends with two markers between the back-to-back
bank pairs of each row, whose M4 obstructions stand 0.02 um apart, as in
release 1.0. They name no net, and the stage counts only those that do.

The 1.0 record gave 12.1 um of partition trunk wire below M5 for the same
change. That is the route stage's own figure, which counts pin vias as well.
The trunk layer report passed that layout with 7.5 um of pin vias and no
other wire below M5.

The trunk layer report passes both levels of this flow:

.. code-block:: text

   trunk_layers: 213 pin via stack(s) below M5, 5.901 um of wire in them, reaching at most 0.083 um out of their pin (limit 0.125 um)
   trunk_layers: PASS, 0.000 um of trunk wire outside M5-M6 other than pin vias
   trunk_layers: 674 pin via stack(s) below M6, 27.569 um of wire in them, reaching at most 0.097 um out of their pin (limit 0.139 um)
   trunk_layers: PASS, 0.000 um of trunk wire outside M6-M7 other than pin vias

Open
----

* The trunk spacing report failed at both levels on commit 28a2522. No signal
  wire lay below the rule beside a trunk, against 297 places in release 1.0.
  Every place left was between two trunks of different halves, which the
  second half kept at the layer's own spacing from the held first half, mostly
  where a clock gate's input and output stacks land side by side on M6:

  .. code-block:: text

     trunk_spacing: 39 place(s): via of the trunk beside another trunk, routed apart and held at the layer's own spacing
     trunk_spacing: FAIL clknet_leaf_12_clk M6 via at (120.181 270.208)-(120.227 270.240) is 0.032 um from trunk u_stream_parser._01949_, rule 0.064 um

  Commit 2e443a1 guards the first half's trunk-layer shapes at their rule's
  spacing while the second half is routed, the same guard that the other
  nets' route uses. On the 1.1 RTL the route then left no marker at either
  level, and the report passed both levels with no place below the rule. An
  earlier trial of guards in a scratch tree had left one cut spacing fault at
  the top; the committed version left none on the release 1.1 netlist. The
  other two attempts, kept here for the record, were the first half left a
  regular net, with or without dont_touch, which left three cut spacing faults
  on its own nets in the partition, and the first half's wires taken off and
  stood in for by obstructions, which left two jogged and two joined cells at
  the top.
* On the 1.1 RTL before commit 2e443a1, two of the top's places were the
  ``clk`` port's M7 landing beside the wires of ``coded_data[31]`` and
  ``coded_data[61]``, whose ports stand one track from it on the north edge.
  The release 1.1 layout has no such place.
* Partition hold at sign-off fell from +10.9 ps to +8.1 ps. The flat timing
  of the hierarchy, which reads hold inside a partition a few ps worse, was
  not run on these layouts.
* Only the slack and electrical checks of sign-off were run. The whole
  sign-off, the own checks and the hand-off were not run on these layouts.
* Each netlist was run once, so the margin of the placement gaps against
  other placements is untested beyond these three top netlists.
* The integration notes and the specification still describe the trunk
  route of release 1.0.
