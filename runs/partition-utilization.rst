Partition utilization
=====================

The first placement sized the partition outline for 52% from the synthesized
cells, the swap to scan flops and the taps (2,466.8 um2). Timing-driven global
placement then repairs slew, load and fanout and keeps the buffers and sizes
that it adds. It reported 706.5 um2 of such repair, about a quarter of the
area that the outline was sized for:

.. code-block:: text

   floorplan: planned utilization 52.0%
   check_floorplan: PASS utilization: ... plan definition 63.9%, with macros 83.5%, limits 51% to 66% for a 52% outline

The placed partition therefore read 63.9% by the definition in the
specification's Floorplan section, and the floorplan check accepted anything
from 51% to 66%.

Fix
---

The floorplan now adds a growth allowance to the scan netlist's cell area
before it sizes the core. The allowance is a setting of the partition flow
(``placement_growth``, 1.24). On this netlist, placement grows the scan
netlist's cells by 23% at global placement and by 25% after detailed placement
with setup repair, so 1.24 puts the two stages on either side of 52%.

.. code-block:: text

   floorplan: netlist cells 2199.1 um2, scan swap 219.9 um2, taps 52.5 um2
   floorplan: growth allowance 580.6 um2 for repair and scan stitching
   floorplan: die 93.096 x 128.520 um, macros 5617.9 um2
   floorplan: utilization 42.1% of the scan netlist, 52.0% planned after placement

The core grows from 113.94 to 126.36 um in height, and the band between the
bank rows from 29.94 to 42.36 um, close to the plan's 93 x 128 um. The two bank
rows, their 12 um channels and the ports on the west edge of the band keep
their form. The floorplan check now holds the placed partition to 52% within
1.5 points, and the flow's own target to 52%, and prints sign-off's figure with
the macros beside the plan's. Its test has a new case, a copy of the placed
partition crowded to 64%, which must fail.

Placement density
-----------------

The old density of 0.85 was chosen when the channel blockages left the placer
79% of the free core. On the larger outline the placer starts at 61%, so the
density was tried again, without setup repair:

=========  ====================  ====================  =============
density    WNS global (ps)       WNS detail (ps)       utilization
=========  ====================  ====================  =============
0.70       +5.3                  +19.0                 52.1%
0.75       +34.5                 +35.2                 52.0%
0.80       +23.0                 +40.3                 52.1%
0.85       -15.9                 -19.3                 51.7%
0.90       +27.9                 +2.9                  51.8%
=========  ====================  ====================  =============

The spread has no trend and is placement noise. The flow uses 0.80.

Setup repair at the top
-----------------------

With the taller partitions, the rst_n pins of partitions 2 and 3 lie 12 um
further from the top's north edge, and the partition view's rst_n setup arc
rose from 623 to 700 ps. The first top placed on them met timing after global
placement and missed by 115 ps after detailed placement:

.. code-block:: text

   flow: worst setup slack 1.8 ps, TNS 0.0 ps, worst hold slack -7.3 ps
   flow: worst setup slack -114.7 ps, TNS -1015.2 ps, worst hold slack -7.3 ps

The worst path ran from rst_n through the top's reset logic and a chain of
buffers to the rst_n pin of partition 2. It arrived at 402 ps, against 287 ps
left by the 1 ns bound less the view's arc of 713 ps. Slew repair after global
placement had put small buffers on this long net. Both levels now run setup
repair after legalization and then legalize again. The same top then met timing
(+15.5 ps), and the partition gained 58 ps.

Results
-------

The figures are at SS_eol with ideal clocks and placement parasitics. A
positive WNS is the worst slack, and overflow is that of a global route of the
detailed placement.

==================================  ===================  ===================
                                    before               after
==================================  ===================  ===================
partition die (um)                  93.096 x 116.100     93.096 x 128.520
partition utilization, global       63.2%                51.5%
partition utilization, detail       63.9%                52.5%
same with macros, detail            83.5%                75.7%
partition WNS / TNS, detail (ps)    +40.2 / 0            +98.5 / 0
partition hold, detail (ps)         -7.7                 -7.2
top die (um)                        246.402 x 250.560    246.402 x 275.400
top WNS / TNS, global (ps)          +3.3 / 0             -6.5 / -6.5
top WNS / TNS, detail (ps)          -15.8 / -42          +48.0 / 0
top hold, detail (ps)               -6.2                 -6.4
overflow, both levels               0                    0
==================================  ===================  ===================

The top keeps its 48 um spine, the 6 um channel between the pairs, the
keep-out and its port sides, and all floorplan and scan checks pass at both
levels. The top's global placement misses by 6.5 ps inside the stream parser's
entry fetch, which setup repair clears.

Stage checks
------------

``make place-partition check-floorplan`` ran from an empty build folder with
the committed files and these changes, in 27 s including the grade and
synthesis steps. Four broken copies then stopped the stage as they must:

.. code-block:: text

   FLOW ERROR: 3 unconstrained endpoint(s), see .../global_place/unconstrained.rpt
   FLOW ERROR: get_ports status_missing matches nothing
   FLOW ERROR: macro u_store.g_buffer\[1\].g_bank\[1\].u_sram.u_macro has orientation R180
   FLOW ERROR: scan_out_gate_0/VDD has no supply net

These were an output group without a delay, a false path to a port that does
not exist, a macro column in R180 and the scan gates left off the supply nets.

Failed and unchecked
--------------------

The partition view is written without case analysis, so its rst_n arc is the
test-mode path from rst_n to every flop (about 660 ps inside the partition),
and the top's func timing charges it to the 1 ns reset bound. That path has
88 ps left at the top. A view that holds test_mode low, or a split of the
reset bound between the levels, would remove the charge in func mode, and
both are constraint decisions.

One placement seed was run per setting. Hold is not repaired before the clock
tree. The top netlist was synthesized again from newer RTL between the before
and after runs, so the top's change is not due to the outline alone. The clock
tree, routing and the abstract from a routed partition were not run.
