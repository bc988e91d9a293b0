First route of the partition
============================

The placed partition was taken through the clock tree, global and detailed
routing and fill to a GDS with ``make final-partition``, and the result was
judged by sign-off in a copy of the partition's configuration that names the
new DEF and GDS. This is an early look at what the routed stages meet. The
stages are ``cts``, ``route`` and ``final`` under ``build/tone_partition``, and
every repair runs with the SS_eol and FF_eol corners loaded together. The
picture of the routed partition is drawn to
``build/tone_partition/final/layout.png``. It shows the channels filled with
vertical wire up to their deep ends and M6 crossing the middle bank pairs.

Clock tree
----------

The tree is built from LVT buffers with the banks taken off the clock. Each
bank's clock pin then gets a BUFx12f of its own, fed from the input of the
nearest free-running leaf driver and placed in the channel beside the pin.
Every trunk net gets a rule of double spacing at the layer's own width,
because M5 and M6 allow no width between 0.024 and 0.120 um. Sign-off measured
the tree as follows, against the limits of the specification's Physical plan
section.

==========================  ===============  =============
Figure (sign-off)           Measured         Limit
==========================  ===============  =============
Clock latency, SS_eol       149.9 ps         250 ps
Clock skew                  16.2 ps          40 ps
Clock slew                  26.9 ps          50 ps
==========================  ===============  =============

The registers on port paths lie within 7.2 ps of the mean arrival.

On the extracted layout the registers' late arrival at SS_eol spreads from
155.1 to 172.4 ps (mean 163.0 ps), and the banks' clock pins sit at 159.0 to
169.7 ps. A copy of the leaf's own BUFx8 drove the 25 fF bank pin with a
50.5 ps edge, over the 50 ps clock limit in the flow's report, and clocked the
banks 9 to 17 ps after the mean. The larger driver took 89 hold buffers off
the count. Feeding the bank drivers one level higher, to clock the banks early
for their 50 ps input hold, slowed every register below the loaded trunk by
about 5 ps and was dropped. The placement estimate of the tree (139 to 182 ps
at SS_eol) lies about 8 ps above the extracted one.

Trunk wire by layer
-------------------

The router keeps a clock net on the trunk layers only while it reaches no
register clock pin, and it counts a clock gate's clock pin as one. The nets
into the 14 clock gates were therefore routed as leaf nets, with pieces of M4
up to 7.1 um long. The route stage now names every trunk net with its layers
through the router's own net setting.

=====  =============  =============
Layer  First build    Final build
=====  =============  =============
M2     3.44 um        2.87 um
M3     7.76 um        2.03 um
M4     26.17 um       9.29 um
M5     825.27 um      867.18 um
M6     613.06 um      705.89 um
=====  =============  =============

The 14.19 um left below M5 lies in 864 pieces on the 191 pins of the 32 trunk
nets, the longest 0.31 um, so it is pin access. The report is written to
``clock_layers.rpt`` in the route and final stages.

Ports and scan enable
---------------------

The first sign-off run failed the electrical check twice:

.. code-block:: text

   fail slew/func/SS_eol: 285 pins over; worst u_lane_control.step_address[0]$_DFFE_PP_/SE 0.33 ns (at most 0.08)
   fail port_buffers: 148 ports meet logic with no buffer or pad between: job_iss[0], job_iss[1], ...

Case analysis makes scan_en a constant, which has no slew to the timer, so the
timing repairs thinned its buffer tree to cells such as one BUFx2 driving 40
scan enables, and slew repair never saw it. The clock stage now puts a buffer
on every port, and every slew repair after a timing repair runs with scan_en
and test_mode freed. Both items then passed. Port buffering belongs to
placement, where it would be timed from the start.

Results
-------

The first column is the first routed build, the second the same flow with
port buffers, the freed test controls, the larger bank clock drivers and the
trunk nets held to their layers. Slack, clock and area figures are sign-off's.

======================================  =================  =================
Figure                                  First build        Final build
======================================  =================  =================
Setup slack, SS_eol                     +98.7 ps           +64.5 ps
Hold slack, FF_eol                      +10.4 ps           +7.6 ps
Pins over the slew limit, SS_eol        285                0
Ports without a buffer                  148                0
Hold buffers, clock and route stages    580                217
Standard-cell area                      3,166.6 um2        3,146.6 um2
Placed cells                            23,181             23,286
Signal wire                             145,862 um         144,506 um
Trunk wire below M5                     37.4 um            14.2 um
======================================  =================  =================

The worst setup path runs from the lane control's ``step_row_part[0]`` into
the address unit's ``address_base[1][14]``. The worst hold paths at FF_eol run
from input ports (``scan_in[6]``, ``job_ru[0]``, ``store_data[99]``) into their
first registers, whose budget has a minimum of 0 from the mean arrival. The
flow's own figures after extraction came within 8 ps of sign-off's (setup
+57.3 ps, hold +9.9 ps). Sign-off's placement, grid, macros, routing,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions checks
pass, with 0 router markers. DRC passed with no rule beyond a stock block's (19,479
markers in 11 stock rules, on 36 of the die's 130 windows), and LVS passed
with the banks as black boxes.

Findings for the next step
--------------------------

The detailed router leaves two M4 spacing markers that it cannot mend, where
the middle bank columns stand back to back:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_store.g_buffer\[0\].g_bank\[3\].u_sram.u_macro inst:u_store.g_buffer\[1\].g_bank\[2\].u_sram.u_macro
     bbox = (46.5280, 1.1040) - (46.5480, 43.1040) on Layer M4

The floorplan snaps each column to the 0.054 um site, so the R0 column ends at
46.528 um and the MY column starts at 46.548 um. The banks' M4 obstructions
cover the whole macro, and 0.020 um is under the M4 spacing of 0.024 um.
Sign-off's routing check does not count the pair, but the floorplan must
either abut the two columns or leave at least the spacing between them.

The first build's global route ended without overflow, with its tightest
spot at 108% of what detailed routing can fill. Since the port buffers were
added, the first global route ends with one gcell edge one track over the
derated capacity, in the same spot at the south mouth of channel 1:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (73.0, 41.0) (75.2, 43.3) um: 105% of what detailed routing can fill

There the bank-data register, the gather's select nets and the bank pins of
channel 1 meet, where the specification's Partition outline section has the
bank data converge on the select trees. The incremental route after repair
ended without overflow in the final build and with the same edge in the build
before it. The router closes it on the real tracks, and lowering the M3 derate
to 0.20 left the first route's overflow in place. The mouths need room rather
than a lower derate, for example a placement blockage that keeps the gather
out of the mouth or a wider channel 1.

In the shift mode, sign-off times 5,163 fewer endpoints at SS_eol and FF_eol
than at TT, which fails its corners check:

.. code-block:: text

   fail arcs/SS_eol: 5163 arcs or checks are missing from this corner's Liberty, so their paths are not timed:
   hold at point_i[0], hold at point_i[10], ...

These are the registers behind the 14 clock gates. With SE held at 1, the
kit's ICG view passes no rising edge, and sign-off mends that arc only in a
``.lib`` file, while the grade step writes the sequential libraries as
``.lib.gz``. The grade step must mend the ICG arc in its output, or write the
SEQ libraries uncompressed.

Failed and unchecked
--------------------

Hold at FF_eol ends at +7.6 ps against the 10 ps margin that the repair aimed
for, and flat timing inside the top costs a few ps more. The top was not run
on this partition, and its abstract still comes from detailed placement. The
power and IR drop checks, the routed netlist's equivalence with the RTL and a
scan shift simulation of the routed netlist were not run. One placement and
one router seed were used. Sign-off's pending rows for the layout checks that
now pass still stand and fail as "nothing fails under the pending row".
