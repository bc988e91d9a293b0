Standard-cell inventory of release 1.1
======================================

Both levels of the release 1.1 build (a clean checkout of commit 36f49ae,
``make release``) were counted with ``make area``, which runs
``scripts/cell_inventory.py`` on the synthesized netlist, the detailed
placement and the routed layout of each level. The tables below are its
output as written, with its headings one level down. Its search for cells
that serve no function (cells that reach no output port or macro input, flops
with a tied data pin, and flops that share their data net and clock with
another flop) finds none at either level. Release 1.0's inventory and its
findings are in the Standard-cell area and outline record.

Against release 1.0, the top's synthesized cells fell from 36,122 to 21,550
and its routed cells without taps from 50,340 to 29,285. Its repair buffers
fell from 12,755 to 6,702 routed: the placement's own buffering is off, so
the 12,035 ``rebuffer`` cells of 1.0 are now 1,782, while the slew repair of
the detailed placement (``load_slew``) grew from 720 to 4,920, because it
now does the work that the placement did before (Repair buffers of the top and
the spine width, in the run records). Hold buffers fell from 839 to 480 and
the clock tree from 460 to 244 cells.

tone_partition
--------------

Written by scripts/cell_inventory.py at commit 36f49ae from build/synth/tone_partition/synth.v and build/tone_partition/detail_place/design.def and build/tone_partition/final/design.def.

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


.. table:: Cells of tone_partition from synthesis to layout by kind

   ===========================  ===================  ==================  =============  ============
   Kind                         Cells, detail_place  Area, detail_place  Cells, routed  Area, routed
   ===========================  ===================  ==================  =============  ============
   synthesized                  15,891               2,220.5             15,891         2,220.5
   removed by repair            -545                 -37.6               -880           -63.8
   scan swap                    0                    +219.9              0              +219.9
   resizing and threshold swap  0                    +47.8               0              +48.1
   scan stitching               +8                   +0.7                +8             +0.7
   port buffers                 0                    0                   +284           +23.7
   repair buffers               +7,082               +593.6              +6,772         +596.4
     of which load_slew         471                  47.8                534            58.1
     of which rebuffer          6,611                545.8               6,238          538.3
   restructured logic           +104                 +10.5               +301           +27.5
   tie copies                   0                    0                   0              0
   hold buffers                 +1                   +0.1                +341           +26.0
   clock tree                   0                    0                   +162           +34.5
   taps                         +1,843               +53.7               +1,843         +53.7
   total                        24,384               3,109.4             24,722         3,187.3
   total without taps           22,541               3,055.6             22,879         3,133.5
   growth without taps          1.418                1.376               1.440          1.411
   fill and decap (apart)       0                    0.0                 33,750         2,458.1
   macros (apart)               8                    5,617.9             8              5,617.9
   ===========================  ===================  ==================  =============  ============


No cell of tone_partition drives nothing, has a tied data pin or shares data and clock with another flop.

tone_mapper
-----------

Written by scripts/cell_inventory.py at commit 36f49ae from build/synth/tone_mapper/synth.v and build/tone_mapper/detail_place/design.def and build/tone_mapper/final/design.def.

.. table:: Synthesized cells of tone_mapper by RTL unit

   =============================  ======  =====  ==========  =====
   Unit                           Cells   Flops  Area (um2)  Share
   =============================  ======  =====  ==========  =====
   u_stream_parser.g_packer[*]    8,485   1,068  1,084.3     39.4%
   u_stream_parser (own)          4,131   364    508.7       19.2%
   u_lane_aligner                 2,647   940    442.2       12.3%
   u_pass_scheduler               1,420   309    193.7       6.6%
   level glue                     1,386   0      69.8        6.4%
   u_stream_parser.u_entry_fetch  1,363   259    176.4       6.3%
   u_register_file                878     177    118.4       4.1%
   u_symbol_queue                 440     98     61.5        2.0%
   u_table_store                  342     87     50.3        1.6%
   u_ahb_slave                    294     98     47.5        1.4%
   u_stream_parser.g_hold[*]      143     138    41.0        0.7%
   u_reset_control                21      8      3.3         0.1%
   total                          21,550  3,546  2,797.1     100%
   =============================  ======  =====  ==========  =====


.. table:: Cells of tone_mapper from synthesis to layout by kind

   ===========================  ===================  ==================  =============  ============
   Kind                         Cells, detail_place  Area, detail_place  Cells, routed  Area, routed
   ===========================  ===================  ==================  =============  ============
   synthesized                  21,550               2,797.1             21,550         2,797.1
   removed by repair            -602                 -55.0               -760           -69.7
   scan swap                    0                    +258.5              0              +258.5
   resizing and threshold swap  0                    +155.2              0              +154.1
   scan stitching               +4                   +0.3                +4             +0.3
   port buffers                 0                    0                   +483           +40.3
   repair buffers               +6,211               +679.6              +6,702         +754.7
     of which load_slew         4,906                550.5               4,920          560.2
     of which rebuffer          1,305                129.1               1,782          194.5
   restructured logic           +427                 +42.6               +582           +57.3
   tie copies                   0                    0                   0              0
   hold buffers                 +1                   +0.1                +480           +41.1
   clock tree                   0                    0                   +244           +52.7
   taps                         +2,645               +77.1               +2,645         +77.1
   total                        30,236               3,955.5             31,930         4,163.5
   total without taps           27,591               3,878.3             29,285         4,086.4
   growth without taps          1.280                1.387               1.359          1.461
   fill and decap (apart)       0                    0.0                 53,115         5,786.9
   macros (apart)               8                    50,206.5            8              50,206.5
   ===========================  ===================  ==================  =============  ============


No cell of tone_mapper drives nothing, has a tied data pin or shares data and clock with another flop.

