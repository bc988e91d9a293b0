First whole sign-off runs
=========================

Both levels were rebuilt from commit 98ddf3f in a clean checkout through detailed
placement, and the sign-off command ran every check on each level. Both end OPEN:
every check that failed stands on the pending list, and all of those wait for the
clock tree, routing and GDS. The lines below are taken from the command's output.

Partition
---------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   OPEN  parasitics   0 of 1 items passed, 2 s
   OPEN  slack        0 of 1 items passed, 2 s
   OPEN  clocks       0 of 1 items passed, 2 s
   OPEN  electrical   0 of 1 items passed, 2 s
   OPEN  sdc          0 of 1 items passed, 2 s
   OPEN  constrained  0 of 1 items passed, 2 s
   OPEN  exceptions   0 of 1 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 5 s
   OPEN  drc          0 of 1 items passed, 6 s
   OPEN  lvs          0 of 1 items passed, 6 s
   PASS  grid         7 of 7 items passed, 7 s
   OPEN  corners      7 of 8 items passed, 13 s
   PASS  macros       7 of 7 items passed, 14 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  design       14 of 14 items passed, 27 s
   PASS  crossings    4 of 4 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 29 s
   OPEN  routing      4 of 6 items passed, 29 s
   PASS  bench        14 of 14 items passed, 42 s
   PASS  rtl          6 of 6 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 43 s
   OPEN  power        0 of 1 items passed, 135 s
   OPEN  ir           0 of 1 items passed, 135 s
   PASS  gatesim      22 of 22 items passed, 146 s
   PASS  mutants      2 of 2 items passed, 198 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

   figures: bench_period_cycles=11804 synth_cells=15891 die_area_um2=12015 core_area_um2=11540 cell_area_um2=3086.3 wire_length_um=0
   SIGNOFF OPEN tone_partition (not signed off): 14 passed; open: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top
---

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   OPEN  parasitics   0 of 1 items passed, 3 s
   OPEN  slack        0 of 1 items passed, 3 s
   OPEN  clocks       0 of 1 items passed, 3 s
   OPEN  electrical   0 of 1 items passed, 3 s
   OPEN  sdc          0 of 1 items passed, 3 s
   OPEN  exceptions   0 of 1 items passed, 3 s
   OPEN  constrained  0 of 1 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   OPEN  drc          0 of 1 items passed, 13 s
   OPEN  lvs          0 of 1 items passed, 13 s
   OPEN  corners      7 of 8 items passed, 15 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  crossings    7 of 7 items passed, 42 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  rtl          6 of 6 items passed, 63 s
   OPEN  routing      4 of 6 items passed, 64 s
   PASS  macros       15 of 15 items passed, 68 s
   OPEN  power        0 of 1 items passed, 86 s
   OPEN  ir           0 of 1 items passed, 86 s
   PASS  gatesim      22 of 22 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s

   figures: bench_period_cycles=11804 synth_cells=30250 die_area_um2=68125 core_area_um2=12591 cell_area_um2=5421.6 wire_length_um=0
   SIGNOFF OPEN tone_mapper (not signed off): 15 passed; open: routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults
