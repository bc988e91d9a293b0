First placement of partition and top
====================================

The synthesized netlists of both levels were taken through detailed placement
with the 14 um channel blockage. Synthesis ran again several times during these
runs, and each time the flow followed the new netlist. The top uses the
partition as a macro, with the abstract and SS_eol timing view written from the
placed partition.

Partition
---------

The outline follows the measured cell area. Synthesis gave 2,199.1 um2, the
swap to scan flops adds 219.9 um2 and the taps 47.8 um2, so 2,466.8 um2 at 52%
needs 4,744 um2 of free core. With 5,617.9 um2 of bank macros and a core width
fixed at 90.936 um by the bank rows, the core is 113.94 um high and the die
93.096 x 116.100 um, against 93 x 128 um in the plan (which assumed 3,100 um2).

.. code-block:: text

   floorplan: netlist cells 2199.1 um2, scan swap 219.9 um2, taps 47.8 um2
   floorplan: planned utilization 52.0%
   scan: stitched 3017 flop(s)
   check_floorplan: PASS utilization: ... plan definition 63.9%, with macros 83.5%

Placement and repair add buffers and upsize cells, so the placed design reads
63.9% by the plan's definition and 83.5% with the macros.

The channel blockages leave the placer 79% of the free core, which is the
lowest density it accepts. Four densities were tried on the same netlist:

=========  ===================  ======================
density    WNS detail (ps)      global route crowding
=========  ===================  ======================
0.79       +14.7                2.3% of the die
0.80       -53.2                not measured
0.85       +65.2                2.3% of the die
0.90       +45.0                2.8% of the die
=========  ===================  ======================

The flow uses 0.85. The swing between 0.79 and 0.80 shows that differences of
a few tens of ps are placement noise at this size. All floorplan and scan
checks pass: 8 chains of 371 to 378 flops in the clk domain, every bank row
MY, R0, MY, R0 with 12.01 um channels, and all 287 ports on the west edge of
the band.

Top
---

The top's outline is 246.402 x 250.560 um, from two partitions and the 48 um
spine across and two partitions and the 6 um channel high. The keep-out is
clear after detailed placement, and every port stands on its edge.

The first top placement missed by 556 ps. The worst path ran from the stream
parser's packer (pack_take) to the parser's store_data register: about 580 ps
of adder chain, then a string of slew buffers, because the rows of the outer
edge strips and of the pair channel took 9,094 of the top's 45,165 cells away
from the spine. The rows are now kept to the spine, which left the partitions'
scan outputs as the worst paths (-139 ps): each chain ended wherever its last
flop lay, and every scan port stood on the north edge. The chains now run out
and back in a U from the port edge, and each partition's scan ports stand on
the spine edge nearest to its port band (north for partitions 0 and 1, beside
lanes 4 and 5 or 6 and 7 on the south for partitions 2 and 3). Note that the
top netlist was synthesized again between the second and third runs (4,846
flops before, 4,323 after).

==========================================  =========  =========  =========  ==========
top run                                     WNS (ps)   TNS (ns)   hold (ps)  cells um2
==========================================  =========  =========  =========  ==========
rows in the edge strips and pair channel    -556.0     -63.89     +22.3      5,997
rows kept to the spine                      -139.1     -0.95      +22.2      5,471
chains in a U, new netlist                  -97.2      -0.19      -5.1       5,164
scan ports by partition                     -33.6      -0.06      -5.4       5,139
==========================================  =========  =========  =========  ==========

With this order every clk path met timing with ideal clocks, and only rst_n
to the rst_n pins of partitions 2 and 3 missed its 1 ns bound (by 34 ps).

Reset synchronizers and chain tails
-----------------------------------

The runs above used a copy of the constraints with an input delay of 0 on
rst_n and hresetn, because the flow's unconstrained-endpoint check failed on
the first stage of each reset synchronizer. Sign-off's early check counts that
endpoint as timed by its set_max_delay, so the flow now does the same: an
endpoint that only an exception times, and that has a slack, is printed and
passes.

.. code-block:: text

   flow: u_reset_sync.meta$_DFF_P_/D is timed by an exception alone (slack 953.2)

Sign-off's early check then failed in shift mode on three scan outputs:

.. code-block:: text

   fail endpoints/shift: 3 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2]

Chains 0 to 2 ended on output-queue registers behind a clock gate, and the
timer passes no clock edge through a gate whose test enable is held high. Each
chain now ends on the last free-running register of its order that is no
synchronizer's first stage. The early check then passed every constraint item
(19 of 19).

Results
-------

These are the figures with the committed constraints, at density 0.85 and with
the chains in a U.

==============  ============  =========  ==========  =========  ========  ==========
level           stage         WNS (ps)   TNS (ns)    hold (ps)  overflow  cells um2
==============  ============  =========  ==========  =========  ========  ==========
tone_partition  global_place  +56.2      0           -7.9       0         3,000
tone_partition  detail_place  +40.2      0           -7.7       0         3,029
tone_mapper     global_place  +3.3       0           -6.2       0         5,058
tone_mapper     detail_place  -15.8      -0.04       -6.2       0         5,093
==============  ============  =========  ==========  =========  ========  ==========

Slack is at SS_eol with ideal clocks and placement parasitics, and a positive
WNS is the worst slack. Overflow is that of a global route of the placed
design. The top's misses are inside the stream parser (pack_bypass to a
packer's word register).

Failed and unchecked
--------------------

Hold is not repaired before the clock tree, and the partition's timing view
carries no clock latency yet. Only the func mode is timed in the flow, and
sign-off's early check covers shift. The partition's scan-stitched netlist
after global placement was proved equal to the RTL, with scan_en held at 0 and
the scan outputs removed.
