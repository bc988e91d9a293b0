Partition channel blockages
===========================

The first synthesized partition netlist (15,895 cells, 2,205.9 um2 of standard
cells) was taken through detailed placement three times, with a soft placement
blockage over the deep end of each of the four bank channels 0, 14 and 28 um
long. The rest of the 42 um channel, at its mouth, stays open for the buffer
multiplexers and the bank-data register. Everything else was equal: a
93.096 x 116.370 um outline sized for 52% utilization, one placement seed,
timing at SS_eol with ideal clocks.

Results
-------

======================  =========  =========  ==========  =============  ==============
blockage depth          WNS (ps)   TNS (ps)   cells um2   wire (um)      above capacity
======================  =========  =========  ==========  =============  ==============
none                    -41.7      -41.7      3,048       191,600        1.2% of die
14 um                   -31.7      -56.5      3,033       193,665        1.3% of die
28 um                   -19.4      -38.1      3,021       211,863        5.7% of die
======================  =========  =========  ==========  =============  ==============

The last two columns come from a global route of the detailed placement. Every
run left zero overflow there.

With the 28 um blockage, the placer keeps more logic in the band, and the worst
path (lane control to the address unit's base register) gains 10 to 20 ps.
However, the band must then take 1,344 um2 less logic, and the global route
wire grows by 9% and the crowded area more than fourfold. A difference of
10 to 20 ps lies within the spread of one placement seed at this size, while
the crowding does not. The flow keeps the 14 um blockage, so the channel mouth
and its middle stay open and the deep end carries only the macro pins' wires.

Not checked
-----------

One seed per setting was run. Detailed routing, which decides whether the
crowded channel mouths route, was not run.
