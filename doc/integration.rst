Integration notes
=================

The tone mapper is delivered as one hard block, ``tone_mapper``, which
contains four instances of the hardened partition ``tone_partition``. You
place it in the chip as a macro with its own clock trees, power grid and scan
chains. Its ports, registers and behaviour are given in the Tone mapper
interface, and its budgets are derived in the Tone mapper specification.


Hand-off views
--------------

The Makefile is to build every view below from a checkout of the repository
with the installed tools. Today it builds the partition's netlist, SPEF and
GDS and the partition's LEF and Liberty views for the top. The top's views
come with its routing, and the README states which views exist and whether
the block is signed off.

.. table:: Hand-off views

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

The SRAM macros have typical timing views only, so every timing figure that
passes through them is an estimate. The PDK's simulation models of the macros
are not usable (a write is ORed into the old word, and a disabled read gives
X). Simulate the netlists with the project's own macro models, which the
testbench uses.


Placement
---------

The block is 246.4 um wide and 281.9 um high at its latest placement. The
outline follows the measured cell area and is fixed at RTL freeze. It is designed for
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
M9, and the partitions take their supply through pins on M6. The static IR
drop is limited to 2% per rail inside the block, measured from the bumps. The
drop of the chip's package and bumps is outside that budget. The analysis uses
3.5 mW per 256x64 macro, 2.0 mW per 256x32 and 1.0 mW per 64x28, which is
119 mW of macro power in all. The power of the logic is found from the
activity of the testbench's sustained workload.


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
