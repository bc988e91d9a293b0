Clock trunk wire by layer
=========================

Clock trunks are the clock nets above the leaf drivers, which drive only clock
buffers, inverters and clock gates. They must lie on M5 and M6 in the
partition and on M6 and M7 at the top, pin vias aside. A pin via is metal
below the trunk layers that joins exactly one pin of its net, rises to the
trunk layers and reaches no farther from that pin than a stacked via needs
(0.125 um for M5 and 0.139 um for M6 in the PDK).

The tables are printed by ``make trunk-layers`` into
``build/trunk_layers/tone_partition.rpt`` and ``tone_mapper.rpt`` and are
copied here as printed. They come from the release 1.0 build, a clean
checkout of commit 03843ea (``make release``). The wire column
of each clock is trunk wire other than pin vias, and the pin via column is the
wire inside pin via stacks. Stacks counts the pin via stacks of the clock.

Partition
---------

Clock ``clk``, trunks allowed on M5 and M6.

.. table:: Trunk wire of ``tone_partition``

   ======  =============  =================
   Layer   clk wire (um)  clk pin vias (um)
   ======  =============  =================
   M1              0.000              0.000
   M2              0.000              2.421
   M3              0.000              1.497
   M4              0.000              2.865
   M5            873.616              0.000
   M6            646.704              0.000
   M7              0.000              0.000
   M8              0.000              0.000
   M9              0.000              0.000
   Stacks                               198
   ======  =============  =================

.. code-block:: text

   trunk_layers: 37 trunk net(s), 1527.103 um of wire, 1520.320 um on M5-M6
   trunk_layers: 198 pin via stack(s) below M5, 6.783 um of wire in them, reaching at most 0.120 um out of their pin (limit 0.125 um)
   trunk_layers: PASS, 0.000 um of trunk wire outside M5-M6 other than pin vias

Top
---

Clocks ``clk`` and ``hclk``, trunks allowed on M6 and M7. The partitions'
own trunks are inside their abstracts and are counted in the partition's
table.

.. table:: Trunk wire of ``tone_mapper``

   ======  =============  =================  ==============  ==================
   Layer   clk wire (um)  clk pin vias (um)  hclk wire (um)  hclk pin vias (um)
   ======  =============  =================  ==============  ==================
   M1              0.000              0.000           0.000               0.000
   M2              0.000              6.591           0.000               0.270
   M3              0.000              6.333           0.000               0.273
   M4              0.000              6.615           0.000               0.255
   M5              0.000              7.842           0.000               0.370
   M6           1481.020              0.000          40.816               0.000
   M7           3297.280              0.000         351.424               0.000
   M8              0.000              0.000           0.000               0.000
   M9              0.000              0.000           0.000               0.000
   Stacks                               670                                  26
   ======  =============  =================  ==============  ==================

.. code-block:: text

   trunk_layers: 176 trunk net(s), 5199.089 um of wire, 5170.540 um on M6-M7
   trunk_layers: 696 pin via stack(s) below M6, 28.549 um of wire in them, reaching at most 0.091 um out of their pin (limit 0.139 um)
   trunk_layers: PASS, 0.000 um of trunk wire outside M6-M7 other than pin vias

No trunk wire lies below the allowed layers other than pin vias, and none
above them, at either level. M1 carries no trunk metal, because the router leaves every M1 pin by a via
to M2, and M8 and M9 hold only the supply mesh.

The table was seen to fail once. With one 11.2 um run of the partition's
``clknet_0_clk`` moved from M5 to M4 in a copy of the DEF, the M4 row of
``clk`` read 11.204 um of wire and the report ended in FAIL:

.. code-block:: text

   trunk_layers: FAIL clknet_0_clk M4 wire of 11.204 um at (49.488 68.736)-(49.512 79.964), 11.188 um out of u_store.u_bank_data_gate.u_cell/CLK
   trunk_layers: FAIL, 11.204 um of trunk wire outside M5-M6 other than pin vias

Only the routed layouts of the release build were read. The hand-off GDS was not
read back for this table.
