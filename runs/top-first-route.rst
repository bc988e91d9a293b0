First clock tree and global route of the top
============================================

The placed top was taken through a clock tree (``make cts-top``) and a global
route with repair (``make route-top``), with the stages ``cts`` and ``route``
under ``build/tone_mapper``. Both stages load SS_eol and FF_eol together. The
partitions are macros from their abstract, and the routed partition's figures
are taken from ``build/tone_partition/final/metrics.txt``. This is an early
look, so detailed routing and sign-off were not run.

Partition views
---------------

The abstract is written from the placed partition, whose clock is ideal. Its
views therefore carry no clock insertion, and the clock pin presents every
register clock pin of the partition as one load of 1058 fF. On these views
the tree builder drove each partition pin with an edge of about 1.1 ns:

.. code-block:: text

   u_partition0/clk    50.0 1097.7 -1047.7 (VIOLATED)
   u_partition2/clk    50.0 1091.3 -1041.3 (VIOLATED)

The pins were reached at 630 to 637 ps, and the top's registers were balanced
to them at 593 to 672 ps through up to 26 levels of buffers. The clock stage
now writes a copy of each corner's view into its own folder before it loads
the design. The copy gives the clock pin the input load of the routed
partition's root buffer (BUFx24, 2.27 fF) and the routed insertion as its
clock tree path (131.0 to 172.4 ps at SS_eol, 77.2 to 104.5 ps at FF_eol). It
also moves the clock-to-output arcs later, and the setup and hold arcs, by
the mean insertion. The route stage reads the same copies.

Clock tree
----------

Both trees are built from LVT buffers with a skew limit of 50 ps, which leaves
room for the 41 ps that the partition's own registers spread. The four table
SRAMs are taken off the clock before the tree is built and hung on the nearest
leaf driver through a BUFx12f of their own, as in the partition. The 89 trunk
nets of clk and hclk get double spacing and are held to M6 and M7 in the route.

===============================  ===============  ===============  =========
Figure                           SS_eol (late)    FF_eol (early)   Limit
===============================  ===============  ===============  =========
Partition clock pins             157.7-159.8 ps   87.2-89.3 ps     250 ps
Latency over the hierarchy       268.2-342.7 ps   164.4-209.4 ps   600 ps
Skew over the hierarchy          74.5 ps          45.0 ps          100 ps
hclk latency                     58.3-70.7 ps     35.1-42.5 ps
hclk skew                        12.4 ps          7.3 ps
===============================  ===============  ===============  =========

The hierarchy figures come from ``skew.rpt``, which adds the partitions'
insertion at their pins. The earliest sink is a partition register
(pin plus 131.0 ps) and the latest is a register of the stream parser. The
clock gates are clocked up to 99 ps before the last register, so the setup
skew that the report gives between a gate and a register (146.3 ps with the
uncertainty) is larger than the register skew. The highest clock slew at a
register is 38.3 ps. Note that the stage's ``clock_latency`` and
``clock_skew`` metrics hold hclk's figures, because the library's clock
summary reads the last clock in the report. The partition figures are
estimates, since the shifted arcs use one mean insertion for every boundary
register, which is up to 21 ps off for a single register at SS_eol.

Global route
------------

Signals are routed on M2 to M7 and the clock trunks on M6 and M7. The
keep-out's obstruction blocks M1 to M7. ``region_demand.rpt`` gives the
guide length of each layer in the spine and in the strips of 14 um beside the
keep-out as a share of the region's tracks.

======  ===========  ==========  ==========
Layer   Spine        West strip  East strip
======  ===========  ==========  ==========
M2      38.5%        29.5%       30.6%
M3      65.7%        58.0%       56.8%
M4      34.4%        27.7%       29.2%
M5      33.0%        24.7%       24.7%
M6      16.4%        6.9%        7.5%
M7      25.1%        15.1%       18.8%
======  ===========  ==========  ==========

No gcell of the south strips overflows. Every overflow lies in the spine at x
107 to 125 um and y 151 to 181 um, between the RU table on the west edge of
the spine and the user table, where the spine's north-to-south traffic passes
the macros. The first route ended with 19 tracks over on 19 gcell edges. After
the repair, 54 gcells are over capacity by one or two tracks, mostly vertical.
The supply mesh was checked by the grid check of both nets, and VDD and VSS
each have 13 straps on M8 and 12 on M9.

Timing
------

=================================  ===========  ===============  ==============
Figure                             cts          route, before    route, after
                                                repair           repair
=================================  ===========  ===============  ==============
Worst setup slack, SS_eol          +26.9 ps     -35.2 ps         -33.1 ps
Setup TNS                          0            -78.1 ps         -539.8 ps
Worst hold slack, FF_eol           +10.0 ps     -4.2 ps          +10.0 ps
Hold buffers added                 162                           220
Overflow                                        19 tracks        54 gcells
=================================  ===========  ===============  ==============

Every failing path lies inside the stream parser. At the clock stage the
worst path started at ``streams[3]`` and ended at ``pack_compact[10]`` of
packer 6, and after the repair it runs from ``pack_bypass`` into the packers'
``word`` and the ``data_held`` registers:

.. code-block:: text

   379.51 ^ u_stream_parser.pack_bypass$_SDFF_PN0_/CLK
   600.49 ^ rebuffer5536/Y (BUFx6f_ASAP7_75t_SL)    fanout 14
  1322.47   data arrival time
  1312.99 ^ clkbuf_leaf_0_u_stream_parser_g_packer_5__u_packer__0001_/Y
  -33.07   slack (VIOLATED)

The data path takes about 940 ps, and the capture register behind the packer's
clock gate is clocked 66 ps before the launch register. The placement
estimate hid about 60 ps of wire on these paths. The repair could not mend
them and spread the loss over more endpoints, and its hold buffers added to
the overflow. The next step must cut the parser's path from ``pack_bypass``
and ``streams`` to the packers in the RTL, or clock the gated packer branches
later, before routing is tried in detail.

Not run or not checked
----------------------

* Detailed routing, because global routing left overflow and setup fails.
* Trunk wire by layer, which needs routed wires.
* The partition's ``scan_out[7]`` leaves its view with a 130 ps edge, over
  the 80 ps limit. That figure comes from the placed abstract and must be
  read again on views written from the routed partition.
* The shift mode, and sign-off of the top.
