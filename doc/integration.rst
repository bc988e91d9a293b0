Integration notes
=================

The tone mapper is delivered as one hard block, ``tone_mapper``, which
contains four instances of the hardened partition ``tone_partition``. You
place it in the chip as a macro with its own clock trees, power grid and scan
chains. Its ports, registers and behaviour are given in the Tone mapper
interface, and its budgets are derived in the Tone mapper specification.


Hand-off views
--------------

The Makefile builds every view below from a checkout of the repository with
the installed tools. ``make handoff-partition`` writes the partition's views
from its routed layout into ``build/tone_partition/handoff``. The top's views
come with its routing, and the README states which views exist and whether
the block is signed off.

.. table:: Hand-off views of the partition

   ==================================  ==========================================================
   File                                Content
   ==================================  ==========================================================
   ``tone_partition.gds``              Layout, with the bank macros as black boxes
   ``tone_partition.lef``              Abstract with pins on M4 and obstructions on M1 to M6
   ``tone_partition_CORNER.lib``       Timing view at SS_eol, TT and FF_eol
   ``tone_partition.v``                Routed netlist without tap, fill and decap cells
   ``tone_partition_physical.v``       Routed netlist with every cell and the supply connections
   ``tone_partition_CORNER.spef``      Extracted parasitics at SS_eol, TT and FF_eol
   ``tone_partition_MODE.sdc``         Constraints of ``func`` and ``shift`` as the timer read them
   ``contents.sha256``                 Checksums of the files above
   ==================================  ==========================================================

.. table:: Hand-off views of the block

   ==========  ============================================================
   View        Content
   ==========  ============================================================
   GDS         Layout of the top with the partitions and the SRAM macros merged in
   LEF         Abstract with pins, obstructions on M1 to M7, and the M8 and M9 supply
   Liberty     Timing model of the top at its ports
   Netlist     Gate-level netlist of the top and of the partition
   SPEF        Extracted parasitics of the top and of the partition
   SDC         Constraints of the top for the ``func`` and ``shift`` modes
   ==========  ============================================================

The PDK gives one set of extraction rules, so the three SPEF files of a
level hold the same resistance and capacitance. Each corner still has its
own file, which you read with ``read_spef -corner``, and for a partition
instance also with ``-path``. The SDC files and the partition's Liberty are
in ps and fF.

The SRAM macros have typical timing views only, so every timing figure that
passes through them is an estimate. The PDK's simulation models of the macros
are not usable (a write is ORed into the old word, and a disabled read gives
X). Simulate the netlists with the project's own macro models, which the
testbench uses.


Placement
---------

The block is 250.4 um wide and 283.8 um high. The outline follows the
measured cell area and is fixed at RTL freeze. It is designed for
R0, with the coded-bit and AHB-Lite ports on the north edge and the precoder
lanes on the south edge. Precoder lanes 0, 1, 4 and 5 leave west of the centre
of the south edge and lanes 2, 3, 6 and 7 east of it, all within about 14 um
of the centre keep-out.

A 20 x 20 um keep-out at the centre of the south edge is reserved for the
chip's thermal and process monitor, which senses junction temperature beside
the transmit path. The block places no cell there and routes nothing on M1 to
M7 over it. Because the keep-out touches the south edge, you connect the
monitor from outside the block.

The block uses M1 to M7 for signals and M8 and M9 for power. Keep chip-level
signal routing off the block up to M7.


Clocks
------

.. table:: Clocks

   =====  =========================  =======================  ===================================
   Port   ``func``                   ``shift``                Domain
   =====  =========================  =======================  ===================================
   clk    1.0 GHz                    100 MHz                  Core, coded bits and precoder lanes
   hclk   400 MHz                    100 MHz                  AHB-Lite slave and ``ahb_irq``
   =====  =========================  =======================  ===================================

``clk`` and ``hclk`` are asynchronous to each other, and every path between
them passes through the block's own synchronizers or held bundles. Declare the
two clocks asynchronous at chip level. The insertion delay inside the block is
at most 600 ps and the skew over its registers at most 100 ps, so you balance
the chip's tree to the block's clock pins with that insertion in mind. The
block was timed with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, and
transition limits of 80 ps on data nets and 50 ps on clock nets.

Port budgets are in the Tone mapper interface (section Ports). The chip's
logic may use 400 ps of the 1 ns cycle before a coded-bit or precoder input and
500 ps after an output, and 1.1 ns each way of the 2.5 ns AHB-Lite cycle.


Partition views at the top
--------------------------

The top times each partition through its LEF and Liberty views.
``make abstract-partition`` writes them from the routed partition, one corner
in each session of the layout tool, so that no corner leaks into another's
view. Each session reads the parasitics that it extracts with the PDK's rules,
propagates the clock and writes that corner's SPEF beside the view. The views
therefore carry the partition's own clock tree. The clock pin presents the
root buffer's input (about 4.7 fF) to the top, and the view gives the
insertion from that pin to the registers as its clock tree path, which the
top's tree builder balances against.

.. table:: Clock insertion of the signed-off partition, at an ideal clock edge

   ========  ====================  ==========================
   Corner    In the view           With the 5% OCV of the top
   ========  ====================  ==========================
   SS_eol    126.1 to 164.3 ps     119.8 to 172.5 ps
   FF_eol    74.8 to 100.5 ps      71.1 to 105.5 ps
   ========  ====================  ==========================

The delay arcs of a view (clock to output and the clock tree path) leave the
derates out, and the top's 5% OCV applies to them once. The setup and hold
arcs already hold the partition's derates, which the top's cell derate does
not touch. With the top's derates, the views reproduce the partition's own
timing within 0.5 ps at every one of its 283 ports, for setup and hold at
SS_eol, TT and FF_eol. The partition's constraints are read without
``set_driving_cell``, because a driving cell on the clock port would be
counted into every arc of the view.

A single view serves both modes of the top. It is written with ``test_mode``
held at 0 and ``scan_en`` left free:

* ``scan_en`` stays free, so the view keeps the ``scan_in`` setup and hold
  arcs and the ``scan_out`` arcs that the top times in ``shift``. In ``func``
  the top's case analysis holds the pin at 0.
* ``test_mode`` is held at 0, so the reset bypass of test mode stays out of
  the view. The bypass takes ``rst_n`` to every register of the partition in
  about 670 ps at SS_eol, setup time included. Left in the view, it would
  stand as the setup arc of ``rst_n`` in ``func`` too and use most of the
  top's 1 ns reset bound, where the real ``func`` path ends at the
  partition's reset synchronizer.

The ``shift`` check of the 1 ns reset bound therefore cannot be made on the
views. In ``shift`` the path runs from the top's ``rst_n`` through the top's
bypass and each partition's bypass to every partition register, and only the
flat timing of both levels times it. The other checks of both modes can be
made on the views.

Continuous integration routes nothing, so it writes early views from the
placed partition with ``make abstract-partition ABSTRACT_SOURCE=detail_place``.
Those views have an ideal clock, carry no insertion and present every
register clock pin as one load of about 1 pF. Use them only for the early
checks.


Clock trunk layers
------------------

Clock trunks are the clock nets above the leaf drivers, which drive only the
inputs of clock buffers, inverters and clock gates. They must lie on M5 and
M6 in a partition and on M6 and M7 at the top, pin vias aside.
``make trunk-layers`` reports the trunk wire of each routed level by layer
into ``build/trunk_layers`` and fails when the top has no routed layout yet.

Metal below the trunk layers counts as a pin via when it joins exactly one
pin of its net, rises to the trunk layers and reaches no farther out of that
pin than a stacked via needs. That reach is half a track pitch on each layer
that the stack passes, to meet the next layer's track, plus a landing of
minimum area, which gives 0.125 um for M5 and 0.139 um for M6 in the PDK.
Anything else below the trunk layers fails the report.

In a partition routed without care for the straps, 3.3 um of trunk metal in
20 of its 198 via stacks were jogs on M4 of up to 0.31 um beyond the pin via.
Most sat on a pin within 0.1 um of a pair of M5 supply straps, which the stack
cannot rise through, so the router landed beside the pair and jogged on M4.
The partition's clock stage therefore moves clock cells whose trunk pins lie
within 0.1 um of an M5 strap, and its route stage moves the few whose stacks
still jog and routes their nets again. The signed-off partition has no trunk
wire below M5 other than pin vias, and its stacks reach at most 0.120 um out
of their pin against 0.125 um.

At the top the trunks rise to M6, which runs horizontally, so a stack can also
be blocked by another net's M6 run over the pin, often a clock gate's own
output trunk, or be joined below M6 to a neighbouring pin of its net. The top's
clock and routing stages therefore keep every trunk pin 0.1 um clear of the M5
and M6 straps, move the cells whose stacks still jog, or whose pins the router
joins below M6, and route the trunks of pins that jog again last, into room
kept free over them. On the routed top, the 696 stacks hold 33.1 um of metal
on M2 to M5, reaching at most 0.129 um out of their pin against 0.139 um, and
no trunk wire lies outside M6 and M7.


Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB side. Both are asynchronous
and active low, and each is synchronized inside the block, so you can drive
them from any source and in any order. Each must be held low for at least 16
``hclk`` cycles and 40 ``clk`` cycles, with both clocks running. Their path
into the block is bounded at 1 ns without clock latency.

A core reset alone leaves the AHB side running, and it answers ERROR to
accesses that need the core until the core is out of reset. A fabric reset
alone leaves the core mapping symbols. After ``hresetn`` rises, the AHB master
must wait for the block's synchronizer before its first transfer to the block
(Tone mapper interface, section Resets). After a core reset, software must
write the user ranges, ``ENTRIES`` and ``CONTROL`` again. The tables keep their
contents and need rewriting only where they are to change.


Power
-----

The block has one supply pair. Its M8 and M9 mesh is fed from a bump array on
M9, and the partitions take their supply through pins on M6. The bumps are 16
um pads in rows 21.6 um apart, VDD and VSS in alternate rows, and the pads of
a row stand 21.6 um apart over every other M9 strap of their net (77 VDD and
60 VSS bumps). The final layout stage writes their positions to
``build/tone_mapper/final/power_sources.toml``, and the chip's bumps must land
there. The static IR drop is limited to 2% per rail inside the block, measured
from the bumps. The drop of the chip's package and bumps is outside that
budget. The analysis uses 3.5 mW per 256x64 macro, 2.0 mW per 256x32 and 1.0
mW per 64x28, which is 119 mW of macro power in all. The power of the logic is
found from the activity of the testbench's sustained workload.


Test
----

The block is full scan, with clock gating. It has 36 scan chains on
``scan_in[35:0]`` and ``scan_out[35:0]``. Chains 0 to 31 lie in the
partitions, chains 32 to 34 in the top's ``clk`` logic and chain 35 in its
``hclk`` logic, and no chain crosses a clock domain. To shift, hold
``scan_en`` and ``test_mode`` high and run both clocks at 100 MHz. The scan
ports are budgeted at 4 ns each way in ``shift``. ``test_mode`` bypasses the
reset synchronizers, so both resets are controlled straight from their ports
during test. In ``func`` hold both low, and ``scan_out`` is then 0.

Only the ``func`` and ``shift`` modes are constrained and signed off. A
capture at speed is not part of the block's sign-off.

The block has no memory built-in self-test, and scan does not test the SRAM
macros.
