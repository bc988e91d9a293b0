Integration notes
=================

The tone mapper is delivered as one hard block, ``tone_mapper``, which
contains four instances of the hardened partition ``tone_partition``. You
place it in the chip as a macro with its own clock trees, power mesh and scan
chains. Its ports, registers and behaviour are given in the Tone mapper
interface, and its budgets are derived in the Tone mapper specification.

Unless stated otherwise, the figures on this page come from a rebuild of the
block from a clean checkout with its routed layout, flat timing of both levels
with extracted parasitics, and the sign-off command's power and IR checks.
Every timing figure that passes through an SRAM macro is an estimate, because
the macros have typical timing views only.


Outline and orientation
-----------------------

The block is 242.4 um wide and 283.8 um high. It was designed and timed
in R0, with the coded-bit and AHB-Lite ports on the north edge and the
precoder lanes on the south edge. The partitions stand two by two beside a
44 um spine that runs north to south through the centre. The block uses M1 to
M7 for signals and M8 and M9 for its supply mesh, so keep chip-level signal
routing off the block on M1 to M7.


Pin map
-------

Every signal pin lies on the north or south edge, on the vertical layers M5
and M7, whose tracks have a pitch of 48 nm and 64 nm. The pins of an
interface alternate between the two layers and are spread over the span given
below, at least one track apart. An M5 pin is 0.024 x 0.084 um and an M7 pin
0.032 x 0.069 um. The positions are in microns from the block's lower left
corner in R0.

.. table:: Signal pins by interface

   ===========================================  =====  ========  ================  ====================
   Interface                                    Edge   Pins      x (um)            Layers (pins)
   ===========================================  =====  ========  ================  ====================
   Scan chains 0 to 7 (partition 0)             North  16        100.2 to 100.6    M5 (10), M7 (6)
   AHB-Lite, ``hclk``, ``hresetn``              North  97        109.3 to 116.8    M5 (61), M7 (36)
   Scan chains 32 to 35 (top)                   North  8         116.8 to 123.2    M5 (6), M7 (2)
   ``scan_en``, ``test_mode``                   North  2         123.2             M5 (1), M7 (1)
   Coded bits, ``clk``, ``rst_n``               North  71        133.5 to 140.4    M5 (39), M7 (32)
   Scan chains 8 to 15 (partition 1)            North  16        149.8 to 150.2    M5 (9), M7 (7)
   Scan chains 16 to 23 (partition 2)           South  16        101.2 to 101.6    M5 (9), M7 (7)
   Precoder lanes 0, 1, 4 and 5                 South  160       102.6 to 114.9    M5 (88), M7 (72)
   Precoder lanes 2, 3, 6 and 7                 South  160       135.5 to 148.6    M5 (90), M7 (70)
   Precoder valid, ready, last and radio        South  5         135.4 to 135.9    M5 (4), M7 (1)
   Scan chains 24 to 31 (partition 3)           South  16        148.8 to 149.2    M5 (10), M7 (6)
   ===========================================  =====  ========  ================  ====================

The precoder bus is parted around the keep-out at the centre of the south
edge. A lane's ``precoder_i``, ``precoder_q``, ``precoder_tone``,
``precoder_stream`` and ``precoder_lane_valid`` bits leave west of the
keep-out for lanes 0, 1, 4 and 5 and east of it for lanes 2, 3, 6 and 7, each
group within 14 um of the keep-out. The beat's common signals leave just east
of it. Plan the precoder's wiring for two bundles about 20 um apart.

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the mesh (see
Power).


Monitor keep-out
----------------

A 20 x 20 um area at the centre of the south edge, from x = 115.2 to 135.2 um
and y = 0 to 20 um, is kept free for the chip's thermal and process monitor,
which senses junction temperature beside the transmit path. The block places
no cell there and has no wire of any net on M1 to M7 over it, so no rail,
strap, tap or fill stands in it. Above M7 the block's supply mesh continues
over the area with straps of both nets on M8 and M9, and part of one VDD
bump pad (centred at x = 116.1 um, y = 12.3 um) stands above its west side.

The top's LEF abstract leaves the area free of obstructions on M1 to M7 and
shows the M8 and M9 straps over it. Place the monitor inside the area and
connect its signals and supply from outside the block through the south edge,
on M1 to M7, because the keep-out touches that edge and no block pin serves
it. The monitor cannot take its supply from the block's M8 and M9 straps
without vias that the block's analysis does not include.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid has
followpin rails on M1 and M2 and straps on M5, M6 and M7, and the M8 and M9
mesh (straps 2.0 um wide at a 10.8 um pitch, ``VDD`` and ``VSS`` side by side)
carries the current of all four partitions from the bumps. Each partition
takes its supply from the top's M7 straps onto its own M6 pins.

The block is fed from a bump array on M9. The bumps are 16 um pads in rows
21.6 um apart, ``VDD`` and ``VSS`` in alternate rows, and the pads of a row
stand 21.6 um apart over every other M9 strap of their net, which gives 77
``VDD`` and 60 ``VSS`` bumps. Each pad feeds its strap at four points, 2 and
6 um either side of its centre. The final layout stage writes the feed points
to ``build/tone_mapper/final/power_sources.toml`` (and ``bumps_VDD.csv`` and
``bumps_VSS.csv`` beside it), and the chip's bumps must land on them.

.. table:: Power of the block, one supply pair

   ========  ======  ==============  ========================  ======================================
   Corner    Supply  Power           Current (``VDD`` in,      Source
                                     ``VSS`` out)
   ========  ======  ==============  ========================  ======================================
   TT        0.70 V  260.0 mW        371 mA                    Sign-off power check on the workload
   SS_eol    0.63 V  214.6 mW        341 mA                    Flat estimate, default activity
   TT        0.70 V  243.4 mW        348 mA                    Flat estimate, default activity
   FF_eol    0.77 V  285.4 mW        371 mA                    Flat estimate, default activity
   ========  ======  ==============  ========================  ======================================

The sign-off figure is the top's own 32.1 mW plus 57.0 mW for each
partition, from the activity of the testbench's sustained workload at 1.0 GHz
and 400 MHz. It adds the specification's planned macro power (3.5 mW per
256x64, 2.0 mW per 256x32 and 1.0 mW per 64x28, 119 mW in all) to the SRAMs'
Liberty power. The three flat rows time both levels together at each corner
with the timer's default switching activity and the SRAMs' Liberty power
alone. They show how the logic's power moves between corners and are
estimates. The larger of the TT workload and the FF_eol estimate is 371 mA
per rail.

The static IR drop is limited to 2% per rail inside the block, measured from
the bumps, and it is shared between the levels because their drops add. The
top takes 1.2% from the bumps to the partitions' pins and each partition 0.8%
from its own pins.

.. table:: Static IR drop, worst instance

   ==============================  ======  =====================  =====================
   Share                           Limit   ``VDD``                ``VSS``
   ==============================  ======  =====================  =====================
   Top, sign-off at TT             1.2%    5.42 mV (0.77%)        6.10 mV (0.87%)
   Top, flow's analysis at SS_eol  1.2%    3.73 mV (0.59%)        5.26 mV (0.84%)
   Partition, sign-off at TT       0.8%    1.58 mV (0.23%)        2.06 mV (0.29%)
   ==============================  ======  =====================  =====================

The sign-off figures take each partition copy at its 57.0 mW and the tables
at their planned power, and put the worst drop at the user table in the
channel between the partition pairs. The two worst shares add to 1.16% of
the 2%. The drop is found with every feed point held at the nominal supply,
so the chip's package, bumps and grid up to the feed points are outside the
block's 2%. Your grid must hold every ``VDD`` and ``VSS`` bump at the corner's
nominal supply within the chip's own budget, and no bump may be left out.


Clocks
------

.. table:: Clocks

   =====  =========================  =======================  ===================================
   Port   ``func``                   ``shift``                Domain
   =====  =========================  =======================  ===================================
   clk    1.0 GHz                    100 MHz                  Core, coded bits and precoder lanes
   hclk   400 MHz                    100 MHz                  AHB-Lite slave and ``ahb_irq``
   =====  =========================  =======================  ===================================

``clk`` and ``hclk`` are asynchronous to each other. Every path between them
passes through the block's own two-flop synchronizers or held bundles, each
bounded in the block's constraints, so declare the two clocks asynchronous at
chip level. The block was timed with 30 ps of setup and 8 ps of hold
uncertainty, 5% OCV early and late, and transition limits of 80 ps on data
nets and 50 ps on clock nets.

The insertion delay below runs from each clock port to every register and
SRAM clock pin of both levels, with the port driven by a ``BUFx4_ASAP7_75t_R``
as in the constraints. It is the late arrival (5% late derate) at the
``func`` clock frequencies. Skew is the latest late arrival less the earliest
late arrival over every sink of the clock, as the specification defines it
(section Physical plan). The limits through the hierarchy are 600 ps of
insertion and 100 ps of skew.

.. table:: Clock insertion and skew from each port

   ========  ======================  =============  ======================  =============
   Corner    ``clk`` insertion       ``clk`` skew   ``hclk`` insertion      ``hclk`` skew
   ========  ======================  =============  ======================  =============
   SS_eol    351.1 to 374.9 ps       23.9 ps        188.6 to 191.5 ps       2.9 ps
   TT        244.3 to 264.5 ps       20.2 ps        130.7 to 133.1 ps       2.4 ps
   FF_eol    206.4 to 230.7 ps       24.3 ps        111.6 to 114.0 ps       2.4 ps
   ========  ======================  =============  ======================  =============

Every row comes from the own checks of the release 1.1 build, which time the
hierarchy flat at each corner. ``clk`` reaches 15,548 sinks, 3,448 in the top
and 3,025 in each partition, and ``hclk`` reaches 102, all in the top.
The earliest early arrivals (5% early derate) are 301.1 and 180.2 ps for
``clk`` and 163.0 and 97.3 ps for ``hclk`` at SS_eol and FF_eol. The
difference between a late and an early arrival holds the OCV spread and is not
the skew.

Every register of a clock is reached from its one port, so the chip's tree
adds no skew inside the block. Between the chip's registers and the block's,
the skew counts against the chip's share of the port budgets (see Port
budgets). Balance the chip's tree so that your interface registers are
clocked one mean insertion (see Port budgets) after the edge at the block's
clock port.


Resets
------

``rst_n`` resets the core and ``hresetn`` the AHB side. Both are asynchronous
and active low, and each is synchronized inside the block by a two-flop
synchronizer in its own clock, so you can drive them from any source and in
any order. Each must be held low for at least 16 ``hclk`` cycles and 40
``clk`` cycles (40 ns in ``func``), with both clocks running. Their path into
the block is bounded at 1 ns without clock latency, and they have no hold
check. In ``shift``, ``test_mode`` bypasses the synchronizers of both levels,
and ``rst_n`` then reaches every register directly.

.. table:: Resets

   ===========  =======================================  ==========================================
   Reset alone  Effect                                   First access after it
   ===========  =======================================  ==========================================
   ``rst_n``    Stops the radios and clears the core.    An access whose address phase is sampled
                Tables and buffers keep their contents.  at the first ``hclk`` edge after ``rst_n``
                The AHB side answers ERROR to accesses   rises gets ERROR, and ERROR continues
                that need the core.                      until the fabric side sees the core out
                                                         of reset (at most 3 ``clk`` plus 3
                                                         ``hclk`` cycles).
   ``hresetn``  Clears the AHB slave and its side of     A transfer sampled at the first ``hclk``
                the crossing. The core keeps mapping.    edge after the release is taken, and one
                                                         that needs the core waits in its data
                                                         phase for about two ``hclk`` cycles.
   ===========  =======================================  ==========================================

``hresetn`` must be released on a rising edge of ``hclk``, as AHB-Lite
requires. After a core reset, software writes the user ranges, ``ENTRIES`` and
``CONTROL`` again before it enables a radio. The exact behaviour at the ports
is in the Tone mapper interface (section Resets).


Port budgets
------------

The budgets below are the chip's share of each cycle. The input delay is the
time that your logic may use before the block's input, and the output delay
the time that it needs after the block's output. Every budget counts from the
mean clock arrival at the block's own registers, not from the edge at the
clock port, and the constraints refer each delay to that mean at every
corner. The sign-off clock check puts that mean at 337.1 ps for
``clk`` and 178.8 ps for ``hclk`` at SS_eol, 236.1 and 124.4 ps at TT, and
202.3 and 106.6 ps at FF_eol, and finds every register on a port path within
13.2 ps of the mean (limit 50 ps for ``clk`` and 125 ps for ``hclk``).

.. table:: Port budgets, chip side

   ===========================================  ===========  ============  =====================
   Ports                                        Input delay  Output delay  Clock
   ===========================================  ===========  ============  =====================
   ``coded_`` inputs                            400 ps                     ``clk``
   ``coded_ready``                                           500 ps        ``clk``
   ``precoder_ready``                           400 ps                     ``clk``
   ``precoder_`` outputs                                     500 ps        ``clk``
   ``ahb_`` ports                               1.1 ns       1.1 ns        ``hclk`` (2.5 ns)
   ``scan_in``, ``scan_out`` in ``shift``       4 ns         4 ns          the chain's clock
   ``rst_n``, ``hresetn``                       1 ns                       none (maximum delay)
   ===========================================  ===========  ============  =====================

Each input is driven by a ``BUFx4_ASAP7_75t_R`` in the block's analysis and
each output loads 5 fF, so a stronger load or a weaker driver at chip level
must be timed again. Any skew between your registers and the block's mean
arrival comes out of your budget.


Test
----

The block is full scan, with clock gating, and has 36 scan chains on
``scan_in[35:0]`` and ``scan_out[35:0]``. Bit 8p + c is chain c of partition p,
and bits 32 to 35 are the top's own chains. No chain crosses a clock domain.

.. table:: Scan chains

   =============  ===========  ======  ============================================
   Chains         Clock        Length  Ports
   =============  ===========  ======  ============================================
   8p to 8p + 6   ``clk``      378     Partition 0 and 1 north, 2 and 3 south
   8p + 7         ``clk``      371     With the other chains of the partition
   32 and 33      ``clk``      2,291   North, in the spine
   34             ``clk``      2,289   North, in the spine
   35             ``hclk``     102     North, in the spine
   =============  ===========  ======  ============================================

.. table:: Test controls by mode

   =========  ===========  =============  ======================  =============================
   Mode       ``scan_en``  ``test_mode``  Clocks                  ``scan_out``
   =========  ===========  =============  ======================  =============================
   ``func``   0            0              1.0 GHz and 400 MHz     Held at 0
   ``shift``  1            1              Both at 100 MHz         Chain data, 4 ns budget
   =========  ===========  =============  ======================  =============================

The top's chains are six times as long as a partition's, so a full load takes
2,291 shift cycles, 22.9 us at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, so both resets act straight from their ports during test. Only
``func`` and ``shift`` are constrained and signed off. A capture at speed is
not part of the block's sign-off. The block has no memory built-in self-test,
and scan does not test the SRAM macros.


Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed layouts
with the installed tools. Its targets ``handoff-partition`` and
``handoff-top`` write them to ``build/tone_partition/handoff`` and
``build/tone_mapper/handoff``. ``make handoff-check`` then reads them back.
The README states whether the block is signed off.

.. table:: Views of each level (LEVEL is ``tone_partition`` or ``tone_mapper``)

   =============================  ===================================================================
   File                           Content
   =============================  ===================================================================
   ``LEVEL.gds``                  Layout, with the SRAM macros as black boxes
   ``LEVEL.lef``                  Abstract with pins, obstructions and the supply pins
   ``LEVEL_CORNER.lib``           Timing view in ``func`` at SS_eol, TT and FF_eol
   ``LEVEL_shift_CORNER.lib``     Timing view in ``shift`` at each corner (top only)
   ``LEVEL.v``                    Netlist for simulation, without tap, fill and decap cells
   ``LEVEL_physical.v``           Netlist for LVS, with every cell and the supply connections
   ``LEVEL_CORNER.spef``          Extracted parasitics at SS_eol, TT and FF_eol
   ``LEVEL_spef_paths.txt``       The ``read_spef -path`` command of each partition instance (top only)
   ``LEVEL_func.sdc``             Constraints of ``func`` as the timer read them
   ``LEVEL_shift.sdc``            Constraints of ``shift`` as the timer read them
   ``contents.sha256``            Checksums of the files above
   =============================  ===================================================================

Each Liberty view is written in a session that holds only its own corner, and
from constraints without a driving cell on the clock ports, so that no corner's
delays and no driver's delay leak into another view. The top's views carry its
clock insertion with the partitions inside, because the top is timed with the
partition views of the same corner. The top has a ``shift`` view of its own,
since its constraints hold ``scan_en`` and ``test_mode`` by mode. The
partition has one view for both modes, written with ``test_mode`` at 0 and
``scan_en`` free. With ``test_mode`` at 1 the view would give the reset
bypass as a path from ``rst_n`` to every register, which the ``func`` mode must
not time. The ``shift`` check of the 1 ns reset bound, from the top's
``rst_n`` through both bypasses to every partition register, is therefore made
only by the flat timing of both levels.

The top's SPEF covers the top's own nets. To time the block flat, read the
partition's SPEF once for each instance, as ``tone_mapper_spef_paths.txt``
lists (``read_spef -path u_partitionN`` for N from 0 to 3), beside the top's.

``make handoff-check`` makes three checks on each level:

* The contents check compares the checksums, reads the LEF back against the
  routed DEF (outline, every pin on its edge and layer, the keep-out free of
  obstructions on M1 to M7, every bump point on a supply pin of its own net)
  and counts the GDS's cell instances against the DEF.
* The boundary check reads the LEF and Liberty views in a fresh timing session
  with the same port budgets, and compares every port's worst setup and hold
  slack in both modes at SS_eol and FF_eol with the routed layout's own, within
  2 ps. A view keeps one arc for both edges and interpolates its tables, which
  moved no port by more than 0.93 ps.
* The SDC check reads each hand-off SDC in a fresh session on the hand-off
  netlist and SPEF and must give the worst slacks that the session which wrote
  it recorded.

``make handoff-selftest`` shows each check failing on a bad input: the SS_eol
view given as FF_eol, an SDC with one input delay dropped, and a LEF with a pin
moved off the edge.

Two kinds of port differ between a view and the layout, and the boundary check
prints them apart from its verdict. Output ports are up to 30 ps worse through
the top's view (17 ps for the partition's) at SS_eol, because the layout's own
timing takes the common clock path between the launching register and the
register its budget counts from, which a register outside the block does not
share. The reset ports come out looser through a view by the clock insertion,
because a view cannot carry ``-ignore_clock_latency``. Time ``rst_n`` and
``hresetn`` from the SDC on the netlist, not from the views.

What the views leave out:

* The SRAM macros have typical timing views only. Every figure through them is
  an estimate, timed with a 10% derate for the typical view and the 6% aging on
  top of it for late paths.
* The GDS holds the SRAM macros as black boxes, because the PDK draws no
  layout for them. The PDK's simulation models of the macros are not usable
  (a write is ORed into the old word, and a disabled read gives X), so simulate
  the netlists with the project's own macro models, which the testbench uses.
* The sign-off DRC runs the PDK's deck on a sample of the die's windows, not on
  the whole die (36 of 140 windows for the partition, 151 of 754 for the top).
* The PDK gives one set of extraction rules, so the three SPEF files of a level
  hold the same resistance and capacitance. Each corner still has its own file
  for ``read_spef -corner``.
* The SDC files and the Liberty views are in ps and fF.
