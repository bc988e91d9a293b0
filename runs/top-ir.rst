Static IR drop of the top
=========================

Release 1.1 read a worst static drop of 1.18% at the top against its 1.2%
share of the 2% limit (1.0: 0.95%), with each partition copy at the 57.02 mW
of its own sign-off run. This record finds the cause and the fix. The trials
ran on the release 1.1 layout (44 um spine) with sign-off's power and drop
checks, the partitions' power given by a scratch copy of the configuration
(``macro_mw.tone_partition = 57.02``), because sign-off takes a partition's
power from its own run only when that run is a whole one.

Where the drop was
------------------

Both rails were worst at the centre of the user table's pins, (151.99,
141.89) um for ``VDD`` and (151.99, 141.50) um for ``VSS``. The table stands in
the pair channel between two M8 rows 10.8 um apart, the ``VDD`` row along its
south edge and the ``VSS`` row along its north edge. Its current came down only
two M7 straps of each net, over up to 6 um, spread along M6 and entered each
thin M4 pin row at one point:

.. code-block:: text

   Worstcase IR drop: 8.29e-03 V / Percentage drop : 1.18 %   (VSS)
   M8,155.2500,138.5770,M8,158.3110,138.5920,2.326e-03        (VDD, M8 from the M9 strap at x 159.28)
   M7,155.0160,138.6550,M7,155.0160,139.4520,1.821e-03        (VDD, M7 strap up into the table)
   M4,151.9180,139.2000,M4,153.2680,139.2000,2.723e-04        (a pin row, current meeting at its centre)

The nearest ``VDD`` bump stands beside the table, so the ``VDD`` drop was
local. The nearest ``VSS`` bumps are about 21.6 um away, and M9 already read
about 2.5 mV above the table. With the spine at 44 um the table stands 8 um
further west than in 1.0, farther from the M8 row that fed it.

Fix
---

M8 now runs 1.6 um wide at the 5.4 um pitch of M7 (was 2.0 um at 10.8 um), so
a strap of each net crosses any block in the pair channel on any outline. The
user table's grid adds M7 straps at a 1.8 um pitch that land on those M8
straps, and its M5 pitch falls from 1.35 to 0.54 um, which puts a via on each
pin row every 0.54 um. M9, the bump array and the via rules are unchanged.

Each idea was judged on the voltage map of a grid rebuilt on the 1.1 layout:

=============================================  =======  =======
Trial                                          VDD      VSS
=============================================  =======  =======
Release 1.1                                    1.14%    1.18%
M8 rows moved to sit over the table            0.98%    1.18%
that, with M5 at 0.54 um over the table        0.88%    1.05%
that, with the table's own M7 at 1.8 um        0.73%    0.99%
the same, VDD row below the VSS row            0.74%    1.05%
the table's own M8 straps                      0.75%    1.02%
the table's M7 without moving M8               2.97%    0.92%
M8 at the 5.4 um pitch alone                   0.81%    0.96%
that, with M5 at 0.54 um                       0.71%    0.83%
that, with the table's M7 (kept)               0.60%    0.75%
=============================================  =======  =======

Moving the rows over the table raised the partitions' drop, and the table's
own M8 straps made the grid generator cut the mesh's rows for about 26 um
around it, so neither was kept. With M8 shifted by a third and by two thirds
of its pitch, as another outline would stand it against the table, the worst
rail read 0.86% and 0.74%. The 1.1 top routed again from its floorplan on the
new grid had no gcell over capacity, no router violation, and setup +68.6 ps
and hold +10.2 ps at its final stage.

On the 1.2 layout (38 um spine, 127.7 um partitions, each partition at the
57.368 mW of its own power run) sign-off's drop check reads:

.. code-block:: text

   0.66414 % (at most 1.2), 4.65 mV at u_partition1 (183.724, 203.958)
   0.77714 % (at most 1.2), 5.44 mV at u_partition2 (52.628, 70.578)

The worst drop now stands at the partitions' pins, not at the table. The
release run's figures are in the Release 1.2 record.

Not checked
-----------

The new grid's M7 straps reach the north edge of the spine, so the pins there
have less M7 room above the straps. The router left no violation on either
layout, and DRC ran only in the release run.
