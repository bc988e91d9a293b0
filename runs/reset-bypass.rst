Reset bypass from kit cells
===========================

The first crossing check of the placed top failed on ``rst_n``: the raw reset
reached 3,411 pins beside its synchronizer, among them the enables of the lane
aligner's clock gates.

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_lane_aligner.g_queue[0].g_slot[0].u_gate.u_cell.ENA,
   which is no flip-flop ... and 3408 more

Synthesis had built the synchronizer's test-mode bypass
(``test_mode ? rst_n : held``) as one AO222 with the consensus term
``rst_n & held``. With ``test_mode`` held low that term is redundant, but it
joins the raw reset to the synchronized one in the netlist, and the check
follows structure. The partition's synthesis happened to build a plain choice
there and passed.

The bypass is now an inverter and an AO22 instantiated from the kit, which
synthesis keeps as they are. The same netlist step also armed the
partition's latency assertion at its first reset, because gate-level runs
from a random state had fired it in cycle 2, before the reset had reached the
partition. One scan band of the new partition netlist held only registers
behind clock gates, so the stitch now lets such a band borrow a free-running
flop to end its chain.

============================  ===========  ===========
Figure                        Before       After
============================  ===========  ===========
Top crossings                 5 of 7       7 of 7
Partition, synthesized cells  15,383       15,891
Top, synthesized cells        28,142       30,413
Top, SLVT share (synthesis)   13.7%        4.7%
Partition, placed WNS         +98.5 ps     +60.0 ps
Top, placed WNS               +48.0 ps     +47.0 ps
============================  ===========  ===========

The top's "before" count of 28,142 comes from a synthesis of the same RTL
with only the bypass written as a choice. With the bypass kept as cells,
synthesis no longer sees through it to the constant ``test_mode`` and spends
about 2,300 cells more at the top, and 500 in each partition. Its own
estimate of the layout still reports the test-mode reset path
(``hresetn`` through the bypass into the core's peer flag) as 35 ps over the
reset bound, which the sign-off timer, holding ``test_mode`` low, does not
time in ``func``. Timing is with ideal clocks at SS_eol, before the clock tree.
