Standard-cell area and outline
==============================

Each level was rebuilt from a clean clone of commit 62ec564 with
``make final-top``, and ``make area`` then counted its cells. The counts come
from the synthesized netlist, the detailed placement and the routed layout.
Every area is the sum of the cells' LEF outlines, so it differs a little from
the Liberty area that synthesis prints. Taps are counted as their own kind,
and fill, decap and macros are listed apart. Cells are standard cells without
the macros unless a table says otherwise.

Every cell of a layout lands in exactly one kind. A cell that keeps its
synthesized name counts as synthesized, and the change of its master counts
as scan swap (a plain flop to its scan twin) or as resizing. Any other cell
must match the name and master of one kind of cell that the layout adds, or
the script fails.

Cells by RTL unit
-----------------

The units are the instances below each level. The top's stream parser is
listed by its own sub-units, and a unit's clock gate wrappers are counted with
it. The row "level glue" holds the cells between the units. Nearly all of them
are inverters that give a unit's register outputs their true polarity, since
the PDK's flops have only an inverted output and the units are kept apart in
synthesis. The rest are the scan output ties and a few gates.

Written by scripts/cell_inventory.py at commit e61781d from build/synth/tone_partition/synth.v and build/tone_partition/detail_place/design.def and build/tone_partition/final/design.def.

.. table:: Synthesized cells of tone_partition by RTL unit

   ==============  ======  =====  ==========  =====
   Unit            Cells   Flops  Area (um2)  Share
   ==============  ======  =====  ==========  =====
   u_gather        5,159   55     603.4       32.5%
   u_select        2,056   483    295.3       12.9%
   u_output_queue  1,668   990    370.1       10.5%
   u_lane_control  1,417   262    196.5       8.9%
   u_address_unit  1,407   310    201.6       8.9%
   u_qam_mapper    1,268   212    165.5       8.0%
   u_store         1,250   442    209.7       7.9%
   u_job_queue     947     260    144.6       6.0%
   level glue      713     1      33.0        4.5%
   u_reset_sync    6       2      0.8         0.0%
   total           15,891  3,017  2,220.5     100%
   ==============  ======  =====  ==========  =====

Written by scripts/cell_inventory.py at commit e61781d from build/synth/tone_mapper/synth.v and build/tone_mapper/detail_place/design.def and build/tone_mapper/final/design.def.

.. table:: Synthesized cells of tone_mapper by RTL unit

   =============================  ======  =====  ==========  =====
   Unit                           Cells   Flops  Area (um2)  Share
   =============================  ======  =====  ==========  =====
   u_stream_parser.g_packer[*]    20,160  3,040  2,624.4     55.8%
   u_stream_parser (own)          6,311   1,198  790.8       17.5%
   u_lane_aligner                 2,676   956    448.5       7.4%
   u_stream_parser.u_entry_fetch  1,440   269    184.1       4.0%
   u_pass_scheduler               1,439   312    196.3       4.0%
   level glue                     1,408   0      72.1        3.9%
   u_register_file                859     177    117.6       2.4%
   u_stream_parser.g_store[*]     608     592    175.4       1.7%
   u_symbol_queue                 434     98     61.7        1.2%
   u_table_store                  337     87     50.3        0.9%
   u_ahb_slave                    286     98     47.0        0.8%
   u_stream_parser.g_skid[*]      143     138    41.0        0.4%
   u_reset_control                21      8      3.3         0.1%
   total                          36,122  6,973  4,812.4     100%
   =============================  ======  =====  ==========  =====

Growth from synthesis to the routed layout
------------------------------------------

.. table:: Cells of tone_partition from synthesis to layout by kind

   ===========================  ===================  ==================  =============  ============
   Kind                         Cells, detail_place  Area, detail_place  Cells, routed  Area, routed
   ===========================  ===================  ==================  =============  ============
   synthesized                  15,891               2,220.5             15,891         2,220.5
   removed by repair            -536                 -36.9               -762           -55.9
   scan swap                    0                    +219.9              0              +219.9
   resizing and threshold swap  0                    +47.8               0              +54.5
   scan stitching               +8                   +0.7                +8             +0.7
   port buffers                 0                    0                   +284           +24.4
   repair buffers               +7,082               +593.6              +6,513         +586.7
     of which load_slew         471                  47.8                517            58.4
     of which rebuffer          6,611                545.8               5,996          528.3
   restructured logic           +104                 +10.5               +239           +24.1
   tie copies                   0                    0                   0              0
   hold buffers                 +1                   +0.1                +305           +23.1
   clock tree                   0                    0                   +147           +31.7
   taps                         +1,843               +53.7               +1,843         +53.7
   total                        24,393               3,109.9             24,468         3,183.7
   total without taps           22,550               3,056.2             22,625         3,130.0
   growth without taps          1.419                1.376               1.424          1.410
   fill and decap (apart)       0                    0.0                 33,841         2,461.7
   macros (apart)               8                    5,617.9             8              5,617.9
   ===========================  ===================  ==================  =============  ============

.. table:: Cells of tone_mapper from synthesis to layout by kind

   ===========================  ===================  ==================  =============  ============
   Kind                         Cells, detail_place  Area, detail_place  Cells, routed  Area, routed
   ===========================  ===================  ==================  =============  ============
   synthesized                  36,122               4,812.4             36,122         4,812.4
   removed by repair            -309                 -32.3               -775           -74.2
   scan swap                    0                    +508.3              0              +508.3
   resizing and threshold swap  0                    +231.0              0              +232.4
   scan stitching               +4                   +0.3                +4             +0.3
   port buffers                 0                    0                   +474           +41.0
   repair buffers               +12,518              +1,197.7            +12,749        +1,250.1
     of which load_slew         316                  35.4                714            77.6
     of which max_length        15                   1.9                 0              0.0
     of which rebuffer          12,187               1,160.4             12,035         1,172.5
   restructured logic           +79                  +8.1                +444           +47.5
   tie copies                   +17                  +0.7                +17            +0.7
   hold buffers                 0                    0                   +835           +67.1
   clock tree                   0                    0                   +460           +84.6
   taps                         +2,722               +79.4               +2,722         +79.4
   total                        51,153               6,805.8             53,052         7,049.8
   total without taps           48,431               6,726.4             50,330         6,970.4
   growth without taps          1.341                1.398               1.393          1.448
   fill and decap (apart)       0                    0.0                 74,615         5,165.1
   macros (apart)               8                    50,206.5            8              50,206.5
   ===========================  ===================  ==================  =============  ============

The routed partition holds 1.42 times its synthesized cells and the top 1.39
times. The largest part at both levels is the repair buffers that the
timing-driven global placement inserts and keeps (the ``rebuffer`` cells):
5,996 in the partition and 12,035 in the top, about a quarter of each level's
routed cells. The placement logs give the area of that repair:

::

   tone_partition  [INFO GPL-0107] Timing-driven: repair_design delta area: 682.446 um^2 (+23.50%)
                   [INFO GPL-0107] Timing-driven: repair_design delta area: 44.367 um^2 (+1.24%)
   tone_mapper     [INFO GPL-0107] Timing-driven: repair_design delta area: 1601.569 um^2 (+25.25%)
                   [INFO GPL-0107] Timing-driven: repair_design delta area: 92.641 um^2 (+1.17%)

This repair mends slew, capacitance, fan-out and wire length, not setup, and
the worst slack that the placement reported was positive at both levels
(52 ps and 59 ps). The later repairs remove some of them and some synthesized buffers,
and rebuild a few cones of logic (``remap`` cells), which is why the removed
count grows from placement to routing. The scan swap changes no count but adds
about 10% to the synthesized area. Hold buffers, the clock tree and the port
buffers together add 3% to 4% of the routed cells at each level.

Size against the plan
---------------------

==========================  ========  ===========  =======  ===============
Level                       Estimate  Synthesized  Routed   Routed/estimate
==========================  ========  ===========  =======  ===============
``tone_partition``          24,000    15,891       22,625   0.94
``tone_mapper``, own logic  14,000    36,122       50,330   3.60
All levels                  110,000   99,686       140,830  1.28
==========================  ========  ===========  =======  ===============

The plan gives an estimate per level only (Bit-to-tone mapper architecture,
sections Top and Sizes), so the units cannot be held to estimates of their own.
The partition routes 6% below its estimate, at 0.138 um2 a cell against the
plan's 0.13 um2, and its routed area of 3,130 um2 is the plan's 3,100 um2. The
top's own logic is 3.6 times its estimate, and the stream parser accounts for
the difference. Its 28,662 synthesized cells are 79% of the top: the eight
per-stream packers take 20,160 cells (2,520 each), the parser's own logic
(phase tracking, compaction selects and the beat pipeline) 6,311, and the
table entry fetch 1,440. Every packer aligns, compacts, rotates and merges its
share of each beat (up to 36 bits, or the whole beat for a single stream) in
four registered stages, because the parser must split a full 64-bit beat among
eight streams every cycle. The estimate did not provide for that.
The rest of the top, 7,460 cells, is about half the estimate. The planned size
is therefore corrected to the routed counts, and the design is neither padded
nor cut.

Cells that serve no function
----------------------------

The script looks for cells that reach no output port or macro input, flops
whose data pin is tied, and flops that share their data net and clock with
another flop. It found the following:

.. table:: Cells of tone_partition that serve no function

   =======  ========================  ======================  =====
   Netlist  Finding                   Register or unit, cell  Cells
   =======  ========================  ======================  =====
   routed   reaches no port or macro  level glue, BUFx2       8
   routed   reaches no port or macro  level glue, TIELOx1     1
   =======  ========================  ======================  =====

.. table:: Cells of tone_mapper that serve no function

   =========  ========================  =====================================================  =====
   Netlist    Finding                   Register or unit, cell                                 Cells
   =========  ========================  =====================================================  =====
   synthesis  data pin tied             u_lane_aligner.precoder_stream[*]                      8
   synthesis  data pin tied             u_stream_parser.radio_dropped[*]                       1
   synthesis  data pin tied             u_stream_parser.radio_mapped[*]                        1
   synthesis  data pin tied             u_stream_parser.staged_constants[*]                    8
   synthesis  shares data and clock     u_stream_parser.g_packer[*].u_packer.rotate_amount[*]  144
   synthesis  shares data and clock     u_stream_parser.select_held[*]                         85
   synthesis  shares data and clock     u_stream_parser.staged_constants[*]                    1
   routed     data pin tied             u_lane_aligner.precoder_stream[*]                      8
   routed     data pin tied             u_stream_parser.radio_dropped[*]                       1
   routed     data pin tied             u_stream_parser.radio_mapped[*]                        1
   routed     data pin tied             u_stream_parser.staged_constants[*]                    8
   routed     reaches no port or macro  level glue, BUFx2                                      4
   routed     reaches no port or macro  level glue, TIELOx1                                    1
   routed     shares data and clock     u_stream_parser.g_packer[*].u_packer.rotate_amount[*]  121
   routed     shares data and clock     u_stream_parser.select_held[*]                         58
   routed     shares data and clock     u_stream_parser.staged_constants[*]                    1
   =========  ========================  =====================================================  =====

The cells that reach no port or macro are left by the layout flow. Scan
stitching connects the scan outputs to the chains' last flops but leaves the
buffers that drove the tied scan outputs in synthesis, with their tie cell.
That is 9 cells in each partition and 5 in the top (one of them a tie copy),
41 in the design. They are still in the layout. Two ways of removing them
were tried and reverted:

* Removed at stitching, they changed the partition's placement, and its route
  then ended with 2 router markers and 12.1 um of trunk wire below M5.
* Removed from the routed partition with their sites filled, they changed an
  output load index of the partition's views (0.9971 to 0.9965 fF). The top's
  floorplan and placement follow its views, so the top was placed anew, and
  its clock stage then stopped on a padding check beside an SRAM's clock
  buffer.

Either fix needs the layout of both levels closed again, which was not done
for this release, so the 41 cells remain a listed defect. The other findings
are in the RTL:

* ``u_stream_parser.radio_mapped[3]`` and ``radio_dropped[3]`` hold the fixed
  fate of the reserved radio code 3.
* 8 bits of ``u_lane_aligner.precoder_stream`` load a constant 0, because the
  partition number in a lane's stream field is fixed by the lane. 8 more bits
  copy ``precoder_lane_valid``.
* 8 bits of ``u_stream_parser.staged_constants`` load a constant 0 from the
  phase tables.
* 85 of the parser's ``select_held`` flops copy another select flop.
* 144 flops of ``rotate_amount`` copy another, since the packers keep the
  rotation in four copies, one for each quarter of the word, to limit fan-out.
  The RTL states that purpose, so these are not counted as faults.

These RTL findings are open defects in release 1.0. A change to the frozen
RTL that removes the first four (121 flops, with two more from the list
below) was written and tried, with the inventory as its reason, and was not
taken into the repository:

* The bench passed unchanged (11 runs, ``FIGURE period_cycles 12232``), and a
  simulation of the old and new top side by side matched every output port at
  every clock edge in 10 of the 11 bench cases. The eleventh (``reset_core``)
  stalled alike in both copies inside that comparison, so it is unchecked, and
  the equivalence checker's run of the old RTL against the new netlist ended
  undecided at its 1,800 s limit. The change therefore has no proof.
* On the changed netlist the top's layout did not close. One build stopped in
  the clock stage on a padding check beside a tap cell, and another in the
  route stage on two trunk pins that jogged below M6.

The change needs the top's layout closed again, which was not done for this
release.

Flops that stay equal or constant only through their logic are not visible to
this structural search. A synthesis of the same sources with the register
policy left at its default, which may drop or join registers that are
constant or equal from reset on, was run once in a scratch folder for that
purpose. Its register record lists:

==================  ========  =====  ==========================  =============
Level               Constant  Equal  Cells, default policy       Cells as built
==================  ========  =====  ==========================  =============
``tone_partition``  16        58     15,179                      15,891
``tone_mapper``     46        171    35,426                      36,122
==================  ========  =====  ==========================  =============

The difference in cells also includes logic that synthesis builds otherwise
under that policy, so it only indicates what the registers cost. The
main groups are:

* In ``u_job_queue``, bits 15 to 6 of ``next_subblock_address`` equal
  ``next_offset`` (the RTL loads ``{head_offset, 6'd0} + half``), and bits 5
  to 3 are constant 0, like 13 bits of the subblock tone, pair stride and
  product fields. ``next_stride_pair`` equals 5 bits of
  ``next_pair_address``, and ``next_half``, ``next_inner_last`` and
  ``next_subblock_tone`` repeat bits of other descriptor fields. These copies
  travel on through ``u_lane_control``, ``u_address_unit`` and ``u_select``
  (``step_half``, ``window_half``, ``bank_half``, ``data_select``), 58 flops
  in all.
* In the top, ``u_stream_parser.u_entry_fetch`` holds 12 constant bits of its
  head, tail and size counters, each packer's ``word`` register one, and
  ``constants`` repeats the 8 constant bits of ``staged_constants``.
  ``compact_shift_lead`` keeps four copies of ``compact_shift[5]`` for
  fan-out, like ``rotate_amount``.

The register record reads, for example::

   u_stream_parser/radio_mapped[3]        removed  constant 0
   u_lane_aligner/precoder_stream[6]      merged   u_lane_aligner/precoder_lane_valid[2]
   u_job_queue/next_subblock_address[10]  merged   u_job_queue/next_offset[4]

The RTL is frozen, so none of these registers was removed. The scan output
buffers can go in the scan stitching without an RTL change. No cell of either
synthesized netlist drives nothing.

Functionless registers removed in 1.1
-------------------------------------

The register record above comes from the whole top, so the units outside the
stream parser were read from it again. A synthesis of commit 08adee5 with the
register policy left at its default (the synthesis script run once from a
scratch copy without its two keep lines) lists 27 registers of these units as
removed or merged. The lane aligner, pass scheduler and register file hold
26 of them and the symbol queue one, and the AHB slave, table store, reset
control and the top's glue have none. Each was taken out of the RTL, and none
was a copy kept to split a load.

.. table:: Registers outside the stream parser that served no function

   ==================================================  =====  ==================================  ======================================================
   Register                                            Flops  Finding                             Change
   ==================================================  =====  ==================================  ======================================================
   ``u_lane_aligner.precoder_stream`` (8 bits)         8      constant 0                          Only the slot bit of each lane is stored
                                                                                                  (``stream_slot``). The partition bits are the lane's
                                                                                                  valid flop or 0.
   ``u_lane_aligner.precoder_stream`` (8 more bits)    8      equal to ``precoder_lane_valid``    As above
   ``u_lane_aligner.g_queue[1..3].g_slot[*].stored``,  6      never read                          Only partition 0's last flag is stored, because the
   the last flag of partitions 1 to 3                                                             partitions run in lock-step.
   ``u_pass_scheduler.user_index[6]`` and ``[9]``      2      equal to ``user_index[0]`` and      Bit 0 of the four stream indices is the parity of the
                                                              ``[3]``                             user's first stream against the partition, held in one
                                                                                                  flop (``user_first_odd``). ``[3]`` was the complement
                                                                                                  of ``[0]``, so four flops became one.
   ``u_register_file.read_select[7]`` and ``[11]``     2      never read                          The selects are decoded only for the words that the
                                                                                                  core answers.
   ``u_register_file.read_select[0]``                  1      never set, because the slave        Removed with the same change. Found by reading the
                                                              answers ``ID`` itself               RTL, since the record cannot see across the units.
   ``u_symbol_queue.pop_check_armed``                  1      feeds only an assertion             None. It is in no netlist.
   ==================================================  =====  ==================================  ======================================================

The record read, for example::

   u_lane_aligner/precoder_stream[0]                 removed  constant 0
   u_lane_aligner/precoder_stream[6]                 merged   u_lane_aligner/precoder_lane_valid[2]
   u_lane_aligner/g_queue[1].g_slot[0].stored[0]     removed  unused
   u_pass_scheduler/user_index[6]                    merged   u_pass_scheduler/user_index[0]
   u_register_file/read_select[7]                    removed  unused

The build keeps registers by name, but it had already dropped the unused
ones. Its netlist loses the 16 aligner flops, three of the four bit-0 flops of
``user_index`` and ``read_select[0]``, 20 flops in all, and the register file
gains one flop for ``STATUS[3]``, which shows the partitions' ``status_idle``. The figures below come from ``make synth-top`` at commits
08adee5 and 64895d5, and from the search of this page's inventory run on the
synthesized netlist alone.

==========================================================  =======  =======
Figure                                                      08adee5  64895d5
==========================================================  =======  =======
Flops of the synthesized top                                6,973    6,954
Flops of ``u_lane_aligner``                                 956      940
Flops of ``u_pass_scheduler``                               312      309
Flops of ``u_register_file``                                177      177
Cells of the synthesized top                                36,122   36,166
Inventory findings outside the parser (synthesis)           8        0
Default-policy record, entries outside the parser           27       1
==========================================================  =======  =======

The cell count rose by 44, although 19 flops went, because synthesis is timing
driven over the whole level. The stream parser, whose RTL did not change,
moved from 28,662 to 28,695 cells, and the pass scheduler read 1,442 and 1,462
cells in two runs of the same RTL. The one record entry left is
``pop_check_armed``.

The change keeps every port's behaviour. A scratch copy of each testbench
printed every output port of the top at each falling edge of ``clk`` and
``hclk``, once with the RTL of 08adee5 and once with the new RTL. Without
``STATUS[3]`` (commit 33d404a) the two traces were identical in all eleven
bench runs and in all eleven model cases of the smoke testbench, with the
precoder ready held high and toggled at random. With ``STATUS[3]`` the only
difference is bit 3 of ``ahb_hrdata`` in the framing run (33,516 samples),
where the bench reads ``STATUS`` while the partitions are busy. The same
comparison reported a difference when a copy of the aligner took the wrong
partition bits. No equivalence proof of the old RTL against the new was run.

Partition outline at 52%
------------------------

This derivation used the routed area of commit 379a1c1 (3,184.8 um2 of cells
and taps). The rebuild of commit 62ec564 reads 3,183.7 um2, which changes no
figure below.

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
