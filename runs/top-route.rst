Routed top to GDS
=================

The top was taken from its floorplan through the clock tree, global route,
detailed route, the timing ECO and the final views to a merged GDS
(``make final-top``). The stages are ``global_route``, ``route``, ``eco`` and
``final`` under ``build/tone_mapper``, each loading SS_eol and FF_eol together.
The partitions are macros from the views of the routed partition, which now
carry its clock insertion (125.9 to 163.6 ps at SS_eol) and the input load of
its root buffer, so the clock stage reads them as they are. The layout was
first brought up on the top's earlier netlist (30,250 cells) and then rebuilt
by make from the netlist with the stream parser's pipeline cut (36,130 cells).

Congestion in the spine
-----------------------

The first route left 54 gcells over capacity in the spine beside the RU table
on its west edge, at x 107 to 125 um and y 151 to 181 um. The user table stood
opposite at mid-height, with its 67 pins on 6 um of edge, and narrowed the
spine's north to south way to 20 um there. The repair's incremental update
made it worse, because it kept the old routes and detoured the changed ones.
On the first floorplan change it left 52 gcell edges over the adjusted
capacity, and 1,523 tracks over before its last passes, where a full route of
the same placement left 6.

The fixes, in the order tried:

* The user table now stands in the east end of the pair channel, which is 8 um
  tall to hold it with its halo, and faces the spine. The east RU table sits
  just above the south partitions' port band, below the user table's pins.
* No row reaches within 2 um of a table's pin face, so its wires fan out
  without cells under them.
* Placement is routability-driven at a density of 0.55.
* The global route is run afresh after the repair. It takes under a second.
* The spine is 52 um wide. At 48 um the remaining one or two gcells moved
  from run to run between the parser's packers, where rows of AO32 and AO332
  cells stand, and none of the settings above cleared them in every run.
* The layer adjustments are 0.15 on M2 to M4 and 0.1 on M5 to M7. The router
  then finished the spine with no violation in 3 s.

The global route stage now fails on any gcell over capacity, and the detailed
route stage reads its guides, because a fresh global route in a new session
does not repeat it.

Timing and clocks
-----------------

The -33 ps of the first route came from the placed partition views, whose
1.1 ns clock edges the tree had to balance against. On the routed views the
earlier netlist met with 43 ps to spare, and the pipelined parser with 53 ps.
The first whole sign-off run then found what the functional mode does not
time: in shift, test_mode takes rst_n past the synchronizers to every register
within the 1 ns bound.

.. code-block:: text

   fail setup/shift/SS_eol: -0.065372 ns (at least 0), rst_n to u_stream_parser.skid[0][36]$_SDFFE_PN0P_/D;
   229 of 9791 endpoints miss

The global route and ECO stages now repair setup in the shift mode as well,
with no sizing down and no change of threshold. A plain repair there sized down
and swapped to slower cells everywhere (9,441 cells) and left the functional
mode at -29 ps. The bounded repair sizes up 1,638 cells on the new netlist. The ECO uses a hold margin of 3 ps on extracted wires. With the
10 ps margin of the earlier stages it added 336 hold buffers for one endpoint
at 9.7 ps and cost 47 ps of setup.

The tree is built with a skew bound of 35 ps, a slew aim of 40 ps and at most
50 um between buffers, which took a trunk edge of 57 ps back under the 50 ps
clock limit. On the new netlist the three tables' clock buffers landed on one
trunk net, whose BUFx6f then gave a 62 ps edge, so every net that takes an
SRAM's buffer now gets a BUFx16f driver.

Supply
------

M8 and M9 straps are 2.0 um wide at a pitch of 10.8 um. The bumps are 16 um
pads in rows 21.6 um apart, VDD and VSS in alternate rows, and a row's pads
stand 21.6 um apart over every other strap of their net (77 VDD and 60 VSS
bumps). Each pad feeds its strap at four points, which
``final/power_sources.toml`` lists for the sign-off configuration. The tables
have M6 straps of their own, and the user table M5 as well, because the user
table in the pair channel was the worst instance at sign-off (13.1 mV) with one
M6 strap of each net over it.

The flow's own analysis puts the worst drop at the partitions, and most of it
comes from their views. Each partition's VDD and VSS pins hold 0.12 um stubs
on M5 at its north and south edges, which the analysis joins to the nearest M6
through the partition's body. Without them the drop from the same bumps is
about a third:

=========================================  ==========  ==========
Flow's analysis at SS_eol, 0.63 V, worst   VDD         VSS
=========================================  ==========  ==========
Partition views as written                 15.5 mV     18.0 mV
Same layout, views without the M5 stubs    4.7 mV      5.8 mV
=========================================  ==========  ==========

In this comparison the partitions draw 57.1 mW each and the tables their
Liberty power with the planned figure added. Without the stubs the worst
instances are the user table (VDD) and partition 3 (VSS), both under the
top's 1.2% share.

Figures
-------

The first route is that of the earlier record, on the placed partition views.
This run is the new netlist, built by make from synthesis to the GDS.

=============================================  ===============  ===============
Figure                                         First route      This run
=============================================  ===============  ===============
Spine width, pair channel                      48 um, 6 um      52 um, 8 um
Die                                            246.4 x 276.5    250.4 x 283.8
Placed cells of the top, with taps             41,531           52,301
Gcells over capacity after repair              54               0
Setup slack SS_eol, global route               -33.1 ps         +46.1 ps
Setup slack SS_eol, extracted, final           (not routed)     +53.1 ps
Hold slack FF_eol, extracted, final            (not routed)     +11.5 ps
Router violations after detailed route         (not routed)     0
Wire length                                    (not routed)     337,172 um
Partition clock pins, SS_eol                   158 to 160 ps    186 to 189 ps
Latency and skew over the hierarchy, SS_eol    268 to 343 ps,   294 to 366 ps,
                                               74.5 ps          72.7 ps
=============================================  ===============  ===============

Every trunk piece below M6 is shorter than 0.5 um and ends at a buffer or
clock gate pin. The ECO resized or added 24 cells. The stages from the
floorplan to the final views take under a minute on 8 threads, and the GDS
merge 7 s.

Sign-off
--------

The whole sign-off run was made on the GDS of this netlist before the shift
repair lost its sizing down, and ends SIGNOFF FAIL with 14 checks passed.
Every layout and timing check measures clean, and fails only on its row of
the pending list, which still describes the placed layout:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 515 s
           fail pending/*: nothing fails under the pending row tone_mapper:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1915 s
           note: the deck ran on 151 of the die's 754 windows; --seed draws others
   ERROR rtl          0 of 1 items passed, 393 s
           error run: read_slang: yosys exited with -9: no output

The slack, electrical, clocks, routing, power and ir checks were then run
again on the final GDS, with the same result:

==========================================  ==================
Figure (sign-off, final GDS)                This run
==========================================  ==================
Setup slack, func, SS_eol                   +46.8 ps
Setup slack, shift, SS_eol (rst_n bound)    +151.8 ps
Hold slack, FF_eol                          +10.7 ps
Clock latency, skew, slew (top registers)   329 ps, 26.8 ps, 29.2 ps
Static drop                                 6.1 mV, 0.87%
Router violations, vias                     0, 459,961
Power of the top                            31.3 mW
==========================================  ==================

The rtl check could not run. Its reader was killed while reading both levels'
RTL, and the plain reader that it tries next does not take the partition's
SystemVerilog. The levels check reads as not applicable, because the
partition's macro entry names no GDS. An earlier run of the same flow, on the
earlier netlist and before the partition's views followed its taller layout,
found four M4.S.2 markers inside partition 3 at the pin edge of a bank macro.

Trunk pin access and partition supply pins
------------------------------------------

The trunk layer report failed on this layout with 17.2 um of trunk metal below
M6 that was no pin via, in pieces on M4 and M5 that reached up to 0.36 um
out of the pins of clock gates and leaf buffers:

.. code-block:: text

   trunk_layers: FAIL clknet_leaf_20_clk M5 wire of 0.188 um at (116.304 238.084)-(116.328 238.296),
     0.172 um out of u_stream_parser.g_packer[4].u_packer.u_align_gate.u_cell/CLK
   trunk_layers: FAIL, 17.234 um of trunk wire outside M6-M7 other than pin vias

Three causes were found. A stack cannot rise through an M5 or M6 strap. M6
runs horizontally, so another net's M6 run over a pin, most often the clock
gate's own output trunk passing over its CLK pin, sends the stack sideways to
the next free track. And where two pins of a trunk net share a cell of the
global route (0.57 um), the net gets no guide above M3 there, and the router
joined the pins on M2 and M3.

The clock stage and the global route stage now move the clock cells whose
trunk pins lie within 0.1 um of an M5 or M6 strap, as the partition does for
M5. After the detailed route, up to five rounds mend what is left. Each round
moves the cells whose stacks jog, for a second time to 0.6 um from their
nets' other pins, and the loads of joined pins as well, and routes their nets
again. The trunks into the pins that still jog are then routed last, after the
nets over those pins were routed round obstructions that keep 0.07 um about
each pin free, and the trunks out of them after that. The first detailed
route left 18 cells that jogged and 5 that were joined. After the first round
6 jogged and 1 was joined, after the second 3 jogged, after the third 1, and
after the fourth none. The report now passes:

.. code-block:: text

   trunk_layers: 696 pin via stack(s) below M6, 33.066 um of wire in them,
     reaching at most 0.129 um out of their pin (limit 0.139 um)
   trunk_layers: PASS, 0.000 um of trunk wire outside M6-M7 other than pin vias

The partition's views no longer hold the 0.12 um M5 stubs on its supply pins,
and the top was rebuilt by make on them. The sign-off configuration now loads
each partition copy with the 56.97 mW of the partition's own sign-off run. The
final stage fails when its own drop passes the top's 1.2% share. Both analyses
pass without a change to the top's grid. Sign-off puts the worst drop at the
user table in the pair channel, and the flow's analysis at the pins of the
east partitions.

==============================================  ==================  ==================
Figure                                          Before              After
==============================================  ==================  ==================
Trunk wire below M6 other than pin vias         17.234 um           0.000 um
Trunk nets, pin via stacks, farthest reach      135, 462, 0.138 um  176, 696, 0.129 um
Setup slack func SS_eol, sign-off               +46.8 ps            +69.8 ps
Setup slack shift SS_eol, sign-off              +151.8 ps           +103.3 ps
Hold slack FF_eol, sign-off                     +10.7 ps            +11.2 ps
Router violations, vias                         0, 459,961          0, 459,077
Wire length, sign-off                           337,172 um          336,386 um
Flow's drop, partitions at 57.1 mW (VDD, VSS)   15.5 mV, 18.0 mV    3.7 mV, 5.3 mV
Sign-off drop, worst rail                       0.87% (0 W)         0.95% (56.97 mW)
Partition clock pins, SS_eol                    186 to 189 ps       205 to 206 ps
Latency and skew at the registers, SS_eol       294 to 366 ps,      311 to 393 ps,
                                                72.7 ps             81.5 ps
==============================================  ==================  ==================

The rebuilt tree has 176 trunk nets where the earlier one had 135, and it
reaches the partition pins about 18 ps later. Why the builder made more of them
was not analysed. The ECO resized or added 27 cells. Rounds of the detailed
route vary slightly between runs of the same inputs (the first round kept 13
pins free in one run and 14 in the next), and only one run was made after the
last change.

Not run or not checked
----------------------

* Only the slack, electrical, clocks, routing, power and ir checks of sign-off
  were run on the new GDS. DRC, LVS and the rest were not.
* The project's own checks pass on this layout. The first run of them stopped
  both flat sessions in shift, because their reset bound found no partition
  register. With the bound taken through the partitions' ``rst_n`` pins, flat
  timing passes in both modes:

  .. code-block:: text

     FLAT TIMING PASS (ps): func SS_eol setup 65.5 (clk) hold 34.2 (clk) boundary 66.5;
       func FF_eol setup 272.0 (clk) hold 10.9 (clk) boundary 23.9; shift SS_eol setup 93.9
       (max_delay) hold 34.2 (clk) boundary 66.5; shift FF_eol setup 508.2 (max_delay) ...
     CLOCK TREE PASS (ps): func SS_eol clk insertion 392.7 skew 38.5 partition pins 206.8; ...

Clock figures reconciled
------------------------

The final stage's clock report gives the top's register latency at SS_eol as
311.2 to 392.7 ps with 81.5 ps of skew, and the flat check of the same
layout gives 392.7 ps of insertion and 38.5 ps of skew through the hierarchy.
Both were read again on a rebuild of commit 62ec564 (``make final-top``,
then ``make flat-clocks``), and both came out as recorded. They agree on the
latest arrival and count different things at the earliest one.

.. code-block:: text

   311.2         network latency u_partition3/clk
           392.7 network latency u_stream_parser.g_skid[0].held[3]$_SDFF_PN0_/CLK
   311.2   392.7 latency
            81.5 skew

   func SS_eol clk: 18975 sinks (36 SRAM), insertion 354.2 to 392.7 ps, global skew 38.5 ps
     (latest late less earliest early 88.3 ps)

The latency report of the final stage (``flow::report_clock_tree`` and
``skew.rpt``) runs at the top with the partitions as their views. Its sinks
are the top's 6,871 registers, its four SRAM clock pins and the four partition
clock pins, where each pin stands for its registers by the view's minimum and
maximum clock tree path. The figures are taken from the rising edge. Its
minimum column holds early arrivals (cell and net derate 0.95) and its
maximum column late ones (1.05), and the skew line is their difference
without pessimism removal. The earliest sink is ``u_partition3/clk``, with an
early arrival of 178.2 ps at the pin and the view's 133.0 ps behind it. The
view's arc is added without the early derate.

The flat check links both levels' routed netlists with their parasitics and
reads the rising-edge arrival at every register and SRAM clock pin of both
levels, 18,975 sinks of ``clk`` (6,875 at the top and 3,025 in each
partition). Its skew takes late arrivals only, from 354.2 ps at a lane control
register of partition 3 to 392.7 ps at the stream parser.

=================================================  ==========  ==========  ========
Figure at SS_eol, ``clk``                          Earliest    Latest      Spread
=================================================  ==========  ==========  ========
Latency report, partitions by their views          311.2 ps    392.7 ps    81.5 ps
Flat, latest late less earliest early              304.4 ps    392.7 ps    88.3 ps
Flat, latest late less earliest late (skew)        354.2 ps    392.7 ps    38.5 ps
=================================================  ==========  ==========  ========

The 6.8 ps between the first two rows is the early derate that the latency
report leaves off the view's clock tree path (133.0 ps against 0.95 x 132.4 ps
in the flat timing). The 49.8 ps between the last two rows is the spread of
the 5% OCV at the earliest sink, which the setup and hold checks already
charge between a launching and a capturing register, less the pessimism
removed on their common tree. The skew limit of 100 ps is judged on the last
row, as the specification now defines it (section Physical plan). The
``report_clock_skew`` part of ``skew.rpt`` gives a third figure, 202.5 ps,
which is a launch and capture pair from a reset synchronizer to a clock gate's
clock pin with the setup uncertainty added, so it says nothing about the
tree's balance. The partition's own latency report reads 46.4 ps on the same
early to late basis, while its registers spread 21.5 ps in late arrival in
place at the top.

The flat check now calls its figure global skew and fails when the clock
reaches a partition pin but none of that partition's registers, or when the
copies list different numbers of registers, because the figure would then
leave out part of a level. A copy of ``arrivals.txt`` without partition 2's
sinks and one with half of partition 1's sinks each fail it, where the
earlier script passed both with 38.5 ps.

========  =======================  ===========  =======================  ===========  ===================
Corner    ``clk`` late arrival     Global skew  Latency report           ``hclk``     ``hclk`` skew
========  =======================  ===========  =======================  ===========  ===================
SS_eol    354.2 to 392.7 ps        38.5 ps      311.2 to 392.7, 81.5 ps  220.8 ps     1.7 ps
TT        247.0 to 275.9 ps        28.9 ps      (not made)               157.4 ps     2.5 ps
FF_eol    210.4 to 238.5 ps        28.1 ps      187.3 to 238.5, 51.3 ps  136.8 ps     3.3 ps
========  =======================  ===========  =======================  ===========  ===================

The TT session was started by hand with the flow's flat timing script and the
PDK's typical libraries, since ``make flat-clocks`` times SS_eol and FF_eol
only. Only the ``func`` mode was read, and only the rising edge, which is the
active edge of every register in the design.
