Repair buffers of the top and the spine width
=============================================

In release 1.0 about a quarter of the top's routed cells were repair buffers:
12,518 at detailed placement and 12,749 routed, of which 12,035 were the
``rebuffer`` cells that the timing-driven global placement put in. This record
finds which limits those buffers serve, removes what no limit asks for, and
narrows the spine with the smaller placement. Every figure here is from the 1.0
netlist (synthesized at 08adee5) and the 1.0 partition views.

Which limits the buffers serve
------------------------------

The placement's repair names no cause for each buffer, so the same scan
database was placed twice by ``scripts/repair_trial.tcl``, once as in 1.0 and
once with the placement's buffering and sizing off
(``-keep_resize_below_overflow 0``). The second run then shows, before any
repair, every limit that the placement leaves broken, and the plain repair of
the detailed placement mends exactly those.

.. code-block:: text

   trial: repair buffers after global placement: rebuffer 13451          (as in 1.0)
   trial: repair buffers after global placement: 0                       (placement repair off)
   [INFO RSZ-0034] Found 4859 slew violations.
   [INFO RSZ-0036] Found 47 capacitance violations.
   [INFO RSZ-0037] Found 564 long wires.
   [INFO RSZ-0038] Inserted 7861 buffers in 5145 nets.

No fan-out limit applies at the top. Neither the SDC nor the graded Liberty
sets one, and the repair keeps none of its own. The 80 ps data slew limit of
the grade is what the buffers serve. It is missed at SS_eol by x1 drivers even
on short nets, as ``scripts/repair_causes.py --violators`` shows for the
placement with the repair off:

.. code-block:: text

   repair_causes: 4853 nets break the slew limit
   loads        1-1: 1044, 2-2: 518, 3-4: 1133, 5-8: 1207, 9-16: 403, 17-64: 442, 65-up: 106
   wire box um  0-10: 1541, 10-20: 1098, 20-40: 1177, 40-80: 444, 80-160: 342, 160-up: 251
   drivers      INVx1 1696, SDFHx1 1364, FAx1 298, input port 226, SDFHx2 185, BUFx2 129, OAI22x1 129, NOR2x1 99
   repair_causes: 1503 of them have at most 4 loads within 20 um (SDFHx1 517, INVx1 422, FAx1 298, OAI22x1 118, input port 63)

The limits therefore need about 7,900 buffers on this netlist. The 1.0
placement put in 13,451, so about 5,600 of them served no limit. They came
from the placement's own timing repair, which plans buffers on cells that
still overlap.

Which nets draw them
--------------------

``scripts/repair_causes.py`` walks every repair buffer back to the first
driver that is not one and groups the split nets by the RTL register or net
that drives them. In the 1.0 detailed placement the stream parser's packers
drew 4,326 buffers and the rest of the parser 2,599. The largest groups are
the packers' registers that feed the rotators (``rotate_source``, ``word``,
``rotated`` and ``aligned_held``, 1,605 buffers on 1,404 nets of two to four
loads), the shift amounts (``rotate_amount``, 226 buffers, about 20 loads a
bit) and the decoded selects (55 to 109 loads a net, five to eight buffers a
net). The scan enable (723 buffers for 7,041 loads) and the reset bypass of the
core reset (422 for 3,567 loads) are fan-out trees that the function needs.

Causes removed
--------------

* The timing-driven global placement keeps its net weights but no longer
  buffers or sizes. The detailed placement repairs the limits on legal places,
  as it did in 1.0.
* The detailed placement repairs setup only where it misses, as the global
  route stage already did. A repair that aims past zero on a met placement
  spent 9,436 buffers in one trial to gain about 40 ps at 54 clock gate
  enables, before the clock tree and the routes change every path.

Turning off the repair's cures for crosstalk was also tried, because at another
top that buffering had taken 17,000 cells. Here the placement then inserted
15,685 buffers instead of 13,451, so crosstalk is not the cause and the setting
was not kept.

One cause remains for the flow's stages to settle. The global route stage
repairs setup in the shift mode, and that repair aims about 1% of the 10 ns
shift period past the 1 ns bound on the paths from the reset port. On the
first run without the placement's buffers it inserted 1,987 buffers for
25 endpoints there.

Counts by cause
---------------

The 1.0 column is the release build of 03843ea. The other columns are built
by ``make final-top`` from the sources of 3f25826, the first at the 52 um
spine and the second with the spine width given as 44 um. In both the clock stage stopped on its padding
check (DPL-0033) and was run again with one more legalization before that
check, which the flow's stages still have to provide.

==========================================  ===========  ===========  ===========
Repair buffers of the top                   1.0, 52 um   New, 52 um   New, 44 um
==========================================  ===========  ===========  ===========
Placement repair (``rebuffer``), placed     12,187       0            0
Slew and capacitance (``load_slew``),       316          7,828        7,408
placed
Wire length (``max_length``), placed        15           33           44
Setup repair at placement, placed           0            0            1,532
Repair buffers, placed                      12,518       7,861        8,984
Repair buffers, routed                      12,749       10,221       9,506
Hold buffers, routed                        835          1,025        766
Cells without taps, routed                  50,330       48,298       47,283
Cell area without taps, routed (um2)        6,970.4      7,024.4      6,882.8
==========================================  ===========  ===========  ===========

Spine width
-----------

The spine width is one setting of the top, and ``SPINE_WIDTH`` replaces it for
a trial. Each width was built from the sources of 3f25826 from the floorplan
through the global route stage, which fails on any gcell over capacity after its repair:

=====  ==================  =====================================  ===========
Spine  Die (um)            Gcells over capacity after repair      Result
=====  ==================  =====================================  ===========
52 um  250.4 x 283.8       0                                      passes
44 um  242.4 x 283.8       0                                      passes
42 um  240.4 x 283.8       0                                      passes
40 um  238.4 x 283.8       213 (164 of them north to south)       fails
=====  ==================  =====================================  ===========

At 40 um the overflow lies at x 100 to 125 um and y 160 to 190 um, in the
spine beside the north-west RU table, whose pin face leaves the spine about
30 um for its north to south traffic there. The guide demand in the spine on
the vertical layer M3 was 73.0% of its tracks at 44 um, 76.4% at 42 um and
90.4% at 40 um. The spine was held at 44 um, one step above the narrowest
width that passed, because the 1.0 record found the last gcells moving from
run to run at the edge of a width. The die is then 242.4 x 283.8 um, or
68,772 um2 against the 71,100 um2 goal.

The same trials were repeated on the 1.1 netlist (the rebuilt stream parser,
21,440 synthesized cells at the time), from a clean clone of commit 41922fc
with the parser's RTL of commit f0e13b4, ``make global-route-top
SPINE_WIDTH=N`` at two threads:

=====  =====================================  ===========
Spine  Gcells over capacity after repair      Result
=====  =====================================  ===========
44 um  0                                      passes (``make final-top`` went on to GDS)
42 um  0                                      passes
40 um  2                                      fails
38 um  0                                      passes
36 um  1                                      fails
=====  =====================================  ===========

The smaller parser lowers the demand, but the result at 36 to 42 um turns on
one or two gcells and is not monotonic in the width, so no width below 44 um
passes with a margin. The spine therefore stays at 44 um for release 1.1.

The bump array does not change at 44 um. The final stage places 77 VDD and
60 VSS bumps on the same straps, and ``scripts/power_sources.py --check``
found the sign-off configuration's list equal to the one that stage wrote.

Sign-off checks of the 44 um layout
-----------------------------------

``signoff run signoff/tone_mapper.toml --only slack,electrical,ir,clocks -j 4``
on the 44 um build gave:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.07387 hold_slack_ns=0.010387

Slack, electrical and clocks passed. The drop check, run alone afterwards with
the partition's 1.0 sign-off result in place, passed at 1.19% on VSS and
1.14% on VDD against the top's share of 1.2%. In 1.0 it was 0.95%. The worst
instance is the user table in the pair channel (8.3 mV on VSS), which now
stands 8 um further west under the same M8 and M9 mesh, so the spine should
not narrow further without more supply over that table. The 52 um build passed slack
and electrical with setup +63.4 ps and hold +11.8 ps. The router left no
violation and no antenna fault, and the floorplan check passed with the
partition channels at 7.97 um and the spine at 44.00 um. Routed wire length
fell from 337,492 um to 319,072 um.

Not checked
-----------

* The whole sign-off, the own checks and the flat timing were not run on these
  layouts.
* The buffer counts above are from the 1.0 netlist. The release 1.1 record
  gives the counts of the 1.1 netlist.
* The global route stage's shift-mode setup repair still buys margin with
  buffers (see above).
