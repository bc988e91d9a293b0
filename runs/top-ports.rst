Top ports, setup repair and trunk spacing
=========================================

The first release run of 1.2 (commit 1f83b5f) failed the top's hand-off
boundary check, and its top carried 22.3% SLVT cells against 8.1% in 1.1. This
record gives the cause and fix of both, and of two misses that the own checks
found on the first build with the fixes. The partition did not change. The
"before" column is the release build of 1f83b5f, the "after" column the build
of commit 7ca9b0c that the sign-off record was taken from, whose layout
the release build repeated.

Hand-off boundary
-----------------

The views read three inputs up to 2.54 ps away from the layout's own timing,
always later, so setup read worse and hold better by about the same amount:

.. code-block:: text

   layout  port coded_last input setup 223.897 hold 136.522     (func, SS_eol)
   view    port coded_last input setup 221.360 hold 138.661

Each of these ports drove a slew buffer 38 to 56 um from its pin, through a
wire of about 9 fF. The view gives that wire to the port as a lumped pin
capacitance (10.4 fF on ``ahb_hwdata[13]``), which the port driver sees as
slower than the layout's resistive wire. The ports were buffered at the clock
tree stage, after the detailed placement's slew repair, and the port buffering
leaves out a port that already drives a buffer. The repair had put buffers on
61 inputs' long wires, and those kept no buffer at the pin.

The top now buffers every port at the detailed placement, ahead of the slew
repair (``flow/tone_mapper/place.tcl``). Every input but the two clocks then
drives its first cell within 11.5 um of its pin, and the largest input
capacitance in the views is 3.03 fF (``hresetn``).

Setup repair and SLVT share
---------------------------

The SLVT cells came from the global route's setup repair. One endpoint read
1.4 ps short there, and the repair then sized the whole design for slack and
area, which changed 6,466 cells, 5,279 of them to another threshold, and left
+94 ps:

.. code-block:: text

   0 |  0 |    0 | ... |   -1.380 |   -1.4 |   1 | u_stream_parser.g_packer\[3\]...word\[46\]/D
   final | ... 6480 | ... |   94.472 |    0.0 |   0 | scan_out[13]
   Resized 6480 instances: 898 up, 0 up match, 303 down, 5279 VT

The top's setup repair at the global route and in its ECO now changes only the
cells of the failing paths (``tools/hooks/setup_repair.tcl``). At the global
route it resized 13 cells and left +19.0 ps. The ECO still aims at 70 ps on
the extracted wires, so that the flat margin is kept, and reached it by
resizing 470 cells (370 to another threshold).

============================  ==============  ==============
SLVT cells of the top         before          after
============================  ==============  ==============
detailed placement            5.6%            5.6%
clock tree                    6.2%            5.9%
global route                  22.3%           5.9%
ECO and final                 22.3%           6.8%
============================  ==============  ==============

Trunk spacing
-------------

The first build with both fixes failed the own trunk spacing check on two via
landings of ``clknet_10_0__f_clk`` on M7, 0.032 um (one track) from
``clknet_leaf_4_clk`` against the rule's 0.064 um. The router had counted no
marker there. The top's ECO now finds every pair of trunks nearer than their
rule's spacing on M6 and M7, routes the one with fewer shapes again beside
the other held and guarded, and fails if any pair is left after routing. On
the first build the search found exactly that pair (and none on the 1.2
release layout or the partition), and after the ECO the own check passed.

Scan chain ends
---------------

The same build failed the floorplan check's scan chain ends on chain 35,
whose output gate now takes ``scan_en`` through 16 capacitance-repair
buffers. The check looked back through at most 16 buffers, and now follows
any string of buffers and inverters. Its test has a new case with 24 buffers,
which the old check failed and the new one passes. The scan shift simulation
had passed all 36 chains throughout.

Before and after
----------------

=============================================  ==============  ==============
Figure of the top                              before          after
=============================================  ==============  ==============
hand-off boundary check, worst difference      2.54 ps, FAIL   1.38 ps, PASS
inputs with the first cell over 12 um away     61              0
largest input pin capacitance in the views     10.4 fF         3.03 fF
placed cells (no taps, fill or macros)         29,002          29,016
SLVT share                                     22.3%           6.8%
cells resized by the global route's repair     6,480           13
cells changed by the ECO                       30              503
setup, func at SS_eol (sign-off)               +124.7 ps       +75.4 ps
setup, shift at SS_eol (sign-off)              +160.7 ps       +101.5 ps
hold, worst corner (sign-off)                  +11.3 ps        +9.2 ps
power at TT, workload (sign-off)               255.7 mW        255.4 mW
flat setup, func at SS_eol (own check)         +62.3 ps        +62.3 ps
flat hold, func at FF_eol (own check)          +11.7 ps        +9.4 ps
flat setup, shift at SS_eol (own check)        +157.8 ps       +98.3 ps
worst drop, flow's analysis                    0.78%           0.63%
=============================================  ==============  ==============

The top's setup margin falls by 49 ps but stays above the flat margin, which
the partition's lane control sets at +62.3 ps in both builds (1.1: +79.8 ps at
the top). The worst setup path runs from the parser's ``phase[2]`` through a
packer's count adder into ``take[5]``. The worst hold path is a scan path from
``frame[50]`` into the chain's next flop ``frame[55]``, across two leaves of the
frame gate's branch, 2.1 ps below the first run.

In ``shift`` the worst path is the 1 ns bound from ``rst_n`` through the test
bypass to every register. In both builds it reaches the parser's ``taken``
registers through a string of about a dozen slew buffers, three setup buffers
and three hold buffers. The first run's whole-design sizing had made many of
them LVT, while the repair of failing paths leaves a path with this much slack
as it is, mostly RVT, so the margin fell by 59 ps to +101.5 ps at the top and
+98.3 ps flat.

Not checked
-----------

* The build with the port fix alone was not signed off. Its boundary check
  passed at 1.41 ps, and its global route resized 5,465 cells (4,271 to
  another threshold).
* The trunk pair was found on one layout. Whether the router leaves such
  pairs on other layouts is only known from the ECO's search on each build.
