Standard-cell area and outline
==============================

The standard-cell area of each level was measured after synthesis, detailed
placement and routing, and the partition outline that 52% utilization gives
was derived from the routed area. Cells and taps are counted, fill and decap
cells are not. Every area is the sum of the cells' LEF outlines, so it differs
a little from the Liberty area that synthesis prints.

Builds
------

The partition's figures and the top's synthesis and placement come from a
clean rebuild of commit 379a1c1. The synthesized figures are read from the
netlists, the others from the DEF of each stage. The top is not routed yet,
so its last figure comes from the route stage of a working build, which ends
after global routing and uses top floorplan scripts that are not committed.

Partition
---------

=====================  ======  =====  ==========  ======
Stage                  Cells   Taps   Area (um2)  Growth
=====================  ======  =====  ==========  ======
Synthesis              15,891  0      2,220.5     1.00
Detailed placement     22,550  1,843  3,109.9     1.40
Routed                 22,638  1,843  3,184.8     1.43
=====================  ======  =====  ==========  ======

The taps take 53.7 um2. The routed layout also holds 2,460.5 um2 of fill and
decap cells, which are left out. The growth from synthesis comes from the scan
swap, the repair buffers of placement, the clock tree and hold repair.

Top level, own cells
--------------------

======================  ======  =====  ==========  ======
Stage                   Cells   Taps   Area (um2)  Growth
======================  ======  =====  ==========  ======
Synthesis               30,250  0      3,900.3     1.00
Detailed placement      41,531  2,686  5,498.9     1.41
Global route, working   43,081  2,598  5,672.7     1.45
======================  ======  =====  ==========  ======

The partitions and the four table SRAMs are macros at this level and are not
counted. The working build's outline is 3.5 um lower, and it has 88 fewer
taps.

Partition outline at 52%
------------------------

The specification defines partition utilization as cell and tap area over
the core area less the macro area, so the core must hold

   core area = macro area + cell area / 0.52

The bank rows fix the core width. Four macros 16.72 um wide and two channels
of 12.0 um give 90.88 um, which the floorplan snaps to the 0.054 um site grid
column by column, ending at 90.936 um. The eight banks take
8 x 16.72 x 42.00 = 5,617.9 um2.

=================================  ===========================================
Quantity                           Value
=================================  ===========================================
Routed cell and tap area           3,184.8 um2
Free area at 52%                   6,124.6 um2
Core area                          11,742.5 um2
Core height, 11,742.5 / 90.936     129.13 um, 479 rows of 0.27 um: 129.33 um
Core margin                        1.08 um on each side
Die                                93.096 x 131.49 um
=================================  ===========================================

The macro halo of 1.0 um lies inside the core and is not taken from the free
area, because the definition subtracts only the macros. The rebuilt partition
is one row taller (93.096 x 131.76 um, core 90.936 x 129.60 um), where the
routed area reads 51.6%. That is inside the floorplan check's tolerance of
1.5 points.

Top outline
-----------

The top's core is two partitions and the spine wide and two partitions and the
pair channel high, with 5.0 um of edge space on every side:

==========  ==================================  ================================
Direction   Sum                                 Core, on the site and row grid
==========  ==================================  ================================
Width       2 x 5.0 + 2 x 93.096 + 48.0         244.192, snapped to 244.242 um
Height      2 x 5.0 + 2 x 131.49 + 6.0          278.98, rounded up to 279.18 um
==========  ==================================  ================================

With the 1.08 um margin the die is 246.402 x 281.34 um. The placed top of the
rebuild uses the partition of 131.76 um and reads 246.402 x 281.88 um.

============  ====================  ======================
Level         Outline from 52%      Outline built
============  ====================  ======================
Partition     93.096 x 131.49 um    93.096 x 131.76 um
Top           246.402 x 281.34 um   246.402 x 281.88 um
============  ====================  ======================

Top at RTL freeze
-----------------

The frozen RTL synthesizes the top's own logic into 36,130 cells (5,919.6 um2
of Liberty area), and the routed top of commit 7a6d7aa holds 50,330 placed
cells with 6,970.4 um2 of cell area by the sign-off command's count, which
takes Liberty areas. The top's outline follows from the partitions and the
spine, not from a utilization target: it is 250.4 x 283.8 um, with a 52 um
spine and an 8 um channel between the partition pairs that holds the user
table. The tables above were not measured again for the frozen RTL, so the
top's LEF-outline area of the routed layout is not given.

Not measured
------------

* The top's routed area. The partition grew 2.4% from detailed placement to
  the routed layout (3,109.9 to 3,184.8 um2), and the top's growth must be
  measured once it is routed.
* The outline holds for the present RTL. It must be derived again from the
  routed area at RTL freeze before it joins the limits.
