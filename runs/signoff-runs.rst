Whole sign-off runs
===================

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

Routed partition
----------------

After the first route, the partition was rebuilt from commit 32eabdf in a clean
checkout through routing and its GDS, and the whole run was repeated with
``--record``, which wrote runs/signoff.csv. It passes every check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 10 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  macros       7 of 7 items passed, 17 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  parasitics   3 of 3 items passed, 39 s
   PASS  electrical   13 of 13 items passed, 40 s
   PASS  slack        36 of 36 items passed, 40 s
   PASS  corners      15 of 15 items passed, 41 s
   PASS  lvs          7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  crossings    4 of 4 items passed, 123 s
   PASS  routing      6 of 6 items passed, 127 s
   PASS  bench        14 of 14 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  rtl          6 of 6 items passed, 160 s
   PASS  exceptions   3 of 3 items passed, 174 s
   PASS  clocks       10 of 10 items passed, 174 s
   PASS  constrained  19 of 19 items passed, 174 s
   PASS  sdc          22 of 22 items passed, 174 s
   PASS  gatesim      22 of 22 items passed, 243 s
   PASS  drc          3 of 3 items passed, 245 s
   PASS  power        3 of 3 items passed, 258 s
   PASS  ir           2 of 2 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 295 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

   figures: bench_period_cycles=11804 synth_cells=15891 die_area_um2=12266 core_area_um2=11785 cell_area_um2=3131.1 wire_length_um=1.4021e+05 power_mw=57.148 period_ns=1 setup_slack_ns=0.080766 hold_slack_ns=0.011372 timed_endpoints=13449 exceptions=3 excepted_endpoints=276 max_delays_ns=1
   SIGNOFF PASS tone_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
