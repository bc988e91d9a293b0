# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status: release 1.4; release 1.5 in progress

Release 1.4 (commit e4077bd) is the latest signed-off release, and the table below gives its figures. Release 1.5
is not made yet: this branch holds its RTL and flow, and its candidate was signed off on the development build
only: at commit a5c698d, `signoff run` with `--record` ended SIGNOFF PASS for `tone_partition` (28 checks) and
`tone_mapper` (29 checks, levels among them), but two cell targets and the top's power target are missed (below), the
own checks were not run on it, and no clean clone has run `make release` on it.

Release 1.5 clocks each of the 36 SRAM macros through a clock gate of its own, opened by the macro's chip enable and
by `scan_en`, and narrows each partition bank's read enable to the words that a step uses, since the access counts
showed 62% of the bank reads fetching words that nothing used. The function, the ports, the register map (`ID`
0x544D_0103), the bench, the clocks, the modes, the outlines and every signal pin stay as in release 1.4.

- RTL: a `clock_gate` in front of every macro in `partition_store.sv` and `table_store.sv`, its enable exactly the
  macro's chip enable (the specification's one exception to the rule that a gate's enable includes the reset), and
  a four-bit bank mask from the address unit, so that an LDPC step reads at most the three words that its bits can
  reach (specification, Bank reads; `runs/rtl-freeze.rst`, Release 1.5).
- Clock stages: each macro's gate is an ICGx8DC beside the macro's pin, which it drives directly, fed by a buffer of
  its own beside the clock buffer one level above the leaf drivers, so that the macros are clocked within the
  registers' spread (specification, Physical plan). `scripts/macro_clock_check.py` shows from each final DEF every
  macro behind a gate of its own whose enable is the macro's chip enable.
- Partition: its signal pins and outline are held at release 1.2's (`flow/tone_partition/pins.tcl`), its drivers
  are sized in four rounds before the slew repair, and its placement repair aims at 60 ps of setup.
- Top: setup is repaired by sizing alone at the placement and after the tree (a hook in `tools/`), clock buffers and
  gates are sized while their nets read over 40 ps, and the ECO stage routes the nets of the routing stage's last
  markers again.
- Tests: the partition and top unit benches check that each macro's clock pulses exactly in its enabled cycles and
  in every `scan_en` cycle (`make gate-selftest` shows the check failing on three kinds of bad gate), and
  `make bank-use` checks over all twelve bench runs that every bank that a used select points into was read.
- Power: the enable counts, the 1.4 power by kind, the estimate and the targets are in `runs/macro-clock-power.rst`;
  the trials and the candidate's figures are in `runs/macro-clock-gating.rst`.

| release 1.5 target (issue's aims) | candidate (a5c698d, development build) | state |
|---|---|---|
| every macro clocked through its own gate on its chip enable | 8 of 8 and 4 of 4 macros (`make macro-clocks`) | met |
| partition setup at least +70 ps, hold at least +10 ps, shift positive | +84.1 ps, +12.0 ps, +289.2 ps | met |
| partition insertion at most 250 ps, skew at most 40 ps | 149.6 ps, 12.4 ps (sign-off clocks check) | met |
| partition IR drop at most 0.8%, outline 93.1 x 127.7 um, no pin moved | 0.18%, 93.1 x 127.7 um, no pin moved | met |
| partition at most 19,550 placed cells | 19,689 | missed |
| top setup at least +70 ps, hold at least +8 ps | +77.6 ps, +9.1 ps (shift +129.7 ps) | met |
| top at most 28,100 routed cells without taps and fill | 29,218 | missed |
| power at TT: partition at most 42.08 mW, top's own cells 15.878 mW, block 184.2 mW | 38.88 mW, 15.882 mW, 171.4 mW (1.4: 57.37, 26.28, 255.7 mW) | top's own cells missed by 0.004 mW |
| coverage at least 98.6% lines, 97.5% branches (top) | 98.63%, 97.47% (1.4: 98.62%, 97.45%) | as 1.4 |
| flat timing, skew through the hierarchy, flat power | not run on the candidate | open |

Open for release 1.5:

- `make release` from a clean clone of one commit, two clean builds compared, the release record, the hand-off
  views' comparison with 1.4 and the integration notes' power and current per rail.
- The partition's cell target, 19,550 placed cells: the candidate holds 19,689 after three attempts (three, four and
  five sizing rounds), because the netlist with the narrowed reads came out of synthesis 122 cells larger than 1.4's
  and its gather took about 390 more slew buffers.
- The top's cell target, 28,100 cells: 29,218, of which 1,476 buffers come from the shift mode's setup repair at the
  global route; a top on a partition outline one row taller routed at 27,880. Sizing that repair alone was not tried.
- The top's own cells draw 15.882 mW against 15.878 mW.
- The top's flat timing, skew through the hierarchy and flat power at the workload's activity were not run on the
  candidate.

Each earlier release was signed off with the bench in its own commit's `tb/`, so beside the current locked bench
its lock check no longer matches: releases 1.4 (e4077bd), 1.3 (45007b7), 1.2 (9e29d56), 1.1 (36f49ae) and 1.0 (03843ea)
build with `make release` from their own commits, and their records are `runs/release-1.4.rst` to
`runs/release-1.0.rst`. Release 1.4's record says that a third clean clone's `make release` had its top run
stopped; that run was not repeated.

The table gives release 1.4's figures, from its release build (`runs/release-1.4.rst`).

| target | specification | measured (release 1.4; 1.3 in parentheses where the top changed) | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz; 1.4 aims: top at least +70 ps, flat at least +55 ps | partition +73.6 ps; top +78.1 ps (+41.7); flat over the hierarchy +62.3 ps (+22.2) | met |
| hold at FF_eol | 8 ps uncertainty; 1.4 aim: top and flat at least +8 ps | partition +11.3 ps; top +9.6 ps (+8.8); flat +9.7 ps (+9.0) | met |
| shift mode, 100 MHz | both levels | partition setup +347.3 ps; top +137.8 ps (+96.8); flat +126.7 ps with rst_n through both levels | met |
| fabric clock | 400 MHz, asynchronous | crossings check of the top passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks pass | met |
| sustained period, all three radios, at most a quarter of each radio's data tones in RUs that hold a BCC user, both arrival orders | at most 13,600 cycles | 12,160 cycles in both orders (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| overrun monitor | never flags the workload, gaps, guard-interval mix, a stopped radio; flags a table that misses the period | `overrun` run: as specified; the RU26 probe tables keep up (8,774 and 9,806 cycles on the 1.2 RTL) and do not flag | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 150.1 ps, 15.6 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 357.1 ps, 23.8 ps global skew at SS_eol (383.8, 33.3) | met |
| clock slew, data slew | 50 ps, 80 ps | electrical checks of both levels pass | met |
| clock trunk layers and spacing | M5-M6 in the partition, M6-M7 at the top, non-default rule | 0 um of trunk wire below the allowed layers other than pin vias, and no trunk wire below its rule's spacing, at both levels | met |
| partition utilization (cells and taps over core less macros) | 52% | 52.8% (76.0% with macros) | met |
| SLVT share | at most 25% of cells; 1.4 aim at the top 10% | 3.0% partition, 8.9% top (6.9%) | met |
| die area | at most 12,300 um2 partition, 71,100 um2 top; 1.4 aim: the 1.2 outline or smaller | 11,889 um2; 65,157 um2, the 1.2 outline | met |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 38 um | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top; 1.4 aim at the top 1.0% | partition 0.27% at 57.4 mW; top 0.66% and 0.78% from the bump array | met |
| power at TT on the workload | 1.4 aim: the top's own cells at most 26.7 mW | 255.7 mW in all, 26.3 mW of it the top's own cells (26.2) | met |
| cells | top synthesized at most 28,000; 1.4 aim: routed top at most 28,100 without taps and fill | partition 19,450 placed (15,891 synthesized); top 27,681 routed without taps, fill and macros (30,110), 22,148 synthesized | met |
| repair buffers of the top | removed at their causes, by cause in `runs/release-1.4.rst` | 4,204 (6,537), none for setup | met |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones on the sampled windows, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC of both levels | `make handoff`; no pin moved against 1.3, 698 of 708 arcs changed (`doc/integration.rst`); contents, boundary (partition 1.03 ps, top 0.85 ps, tolerance 2.0 ps) and SDC read-back checks pass at both levels | met |

Verification runs on `rtl/` with the bench in `tb/`, which keeps every 1.2 run and adds `overrun`, covering each
case of the monitor (`doc/design_review.rst`, Overrun monitor cases); a model of the monitor, built from the port
signals alone, checks the registers and `ahb_irq` in every run. In the release run the top's bench passes all twelve runs, covers 98.6% of lines and 97.5% of
branches and catches 29 of 30 mutants and 18 of 20 in control logic, as release 1.3 did on its patched copy; the
partition's run, whose bench instantiates the top, catches 29 of 30 and 17 of 20. The monitor's unit bench
(`tests/monitor/run.sh`) checks it cycle by cycle against its own model and reaches the 65,536-busy-cycle edge of
the largest limit; continuous integration runs it beside the other unit benches.

Open items and known weaknesses:

- The landing checks lost the ECO's steps but are still above their 20-minute aim: all 17 passed in 33 minutes in
  a dry run on d92b3ac with an empty HOME, next to a sign-off run of the partition. Running both levels' function
  checks beside the other steps was tried and was slower (the parser bench's build was starved), so the order
  stays sequential; the function checks of both levels take 19 of the 33 minutes.
- 238 of the top's M7 pins are 1 nm deeper than in 1.3, with the same edge, centre and layer; the placer centres a
  pin on the 1 nm grid. All 698 arcs of the views that changed need the chip to be timed again with the 1.4 views.
- More repair buffers could go: 671 drivers over a limit after the third sizing round have no larger cell, and
  1,836 buffers still sit on nets of one to four loads; a fourth round and a placement of the parser's selects by
  region were not tried (`runs/release-1.4.rst`).
- An overrun interval closes at the second symbol of another radio, so a radio whose symbols come less often than
  two of another radio's is judged only up to that symbol, and an interval left open after a radio's last symbol
  counts until another radio sends twice. A table that only just misses the period flags late at a paced source
  (the `overrun_bcc_share` case flags in its third set).
- The release 1.0 probe tables were not kept; the probes were built again and keep up on the 1.2 RTL, so they
  moved to the cases that never flag.
- The sign-off command's DRC runs its deck on a sample of windows, not the whole die.
- The partition's setup margin is +73.6 ps (1.1: +85.2 ps), and its power and wire rose in 1.2
  (`runs/partition-repair.rst`); about 1,200 repair buffers remain on the store's nets.
- The router can land a clock trunk's via one track from another trunk without a marker. The top's ECO stage finds
  such pairs; the partition relies on the own trunk spacing check.
- The sign-off routing check holds nets with a non-default rule to the LEF spacing only; the trunks' rule
  spacing is checked by the project's own report.
- No formal equivalence of the 1.0 and 1.1 RTL was run; in release 1.2 the top's SPEF differed between sessions in the fifth
  digit of one net; through the views the top's outputs read up to 23.3 ps worse than in its own timing
  (`doc/integration.rst`).
- Random start states beyond the sign-off command's seeds were tried only on the RTL.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), the ASAP7 kit and
OpenROAD flow scripts under `$FLOW_HOME`, Verilator, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools, which are named only in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks that continuous integration runs: model tests, grade, four-state reset check, unit benches and the partition's clock gate self-test, bench, coverage and mutants of both levels, the partition through global placement, floorplan check, scan shift simulation, equivalence, early sign-off of both levels |
| `make grade` | the aged SS_eol and FF_eol libraries in `build/kit/lib` |
| `make detail-partition`, `make detail-top` | each level through detailed placement |
| `make final-partition`, `make final-top` | each level through the clock tree, routing, its timing ECO stage and its GDS |
| `make abstract-partition` | the partition's LEF and Liberty for the top, one corner a session |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode) in `build/LEVEL/handoff`, and their read-back checks |
| `make own-checks` | the project's own checks on the routed partition and top: floorplan and SLVT, scan shift of every chain, flat timing and clock tree over the hierarchy at SS_eol, TT and FF_eol, trunk layers and trunk spacing, four-state reset of the RTL |
| `make signoff` | both levels to GDS, the sign-off command on each level, then the own checks |
| `make release`, `make record` | `make signoff` under the release bars and the hand-off checks; then the record of the sign-off figures in `runs/signoff.csv` |
| `make gate-selftest` | the unit benches' clock gate check on patched copies of the RTL, which must fail with a gate held open, on another macro's enable or without its test enable, at a partition bank and at an RU table |
| `make macro-clocks`, `make macro-timing-partition`, `make macro-timing-top` | the check that every macro of each final DEF is clocked through a gate of its own on its chip enable; the macro clock pins' arrivals and the hold slack at the macro inputs |
| `make enables`, `make macro-clock-estimate`, `make bank-use`, `make bank-use-selftest` | the macros' enabled cycles in the workload run and the clock-pin power estimate from them; the check over every bench run that each bank a used select points into was read, and its failure on two too narrow bank masks |
| `make flat-power` | the flat power and current per rail at each corner, at the timer's default and at the workload's activity |
| `make area`, `make compare-builds OTHER_BUILD=...` | the cell inventory by unit and kind; the comparison of two builds' layouts |
| `make images` | the layout pictures in `doc/images` |
| `signoff run signoff/NAME.toml` | the sign-off of one level |

`build/` is a link to a folder under `/var/cache` on the team's machines; every result in it is rebuilt from
committed files.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog of both levels (`common`, `partition`, `top`) |
| tb/ | top-level bench, four-state reset check, project models of the three SRAM macros |
| model/ | reference model in Python, its tests and the vector generator |
| tests/ | bench vectors (`cases`, generated by the model's case writers) and the unit benches of the partition, the stream parser, the top and the overrun monitor, with the macro clock check that the partition and top benches share |
| constraints/ | SDC of each level, mode from `SIGNOFF_MODE` |
| flow/ | floorplan, power grid, scan, placement and per-block settings |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | table of runs and their records |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a particular tool |
