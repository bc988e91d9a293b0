# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status: signed off at commit e822a5e; release 1.4 is the latest named release

At commit 3c80c11 a clean clone (empty build folder, eight threads) built both levels from nothing and ran
`make signoff` with `--record`: `signoff run` ended SIGNOFF PASS for `tone_partition` (28 checks) and for
`tone_mapper` (29 checks, levels among them), in every mode and corner, and every own check passed. The clone was
then fast-forwarded to e822a5e, which adds only the sign-off record (`runs/signoff.csv`) and documents, and
`make release` ran there without rebuilding a stage: SIGNOFF PASS under the release bars for `tone_partition` (29
checks) and `tone_mapper` (30 checks), with nothing unrun, and every own check and hand-off check passed. The
table below gives those runs' figures, and `runs/fabric-reset-access.rst` records them. A development build of the
same content gave the same layouts (`make compare-builds`). No release number was given to this commit, so
release 1.4 (commit e4077bd) stays the latest named release.

Since release 1.4 the design has changed in these ways, with the ports, the register map (`ID`
0x544D_0103), the bench, the clocks, the modes, the outlines and every signal pin as in release 1.4:

- Each of the 36 SRAM macros is clocked through a clock gate of its own, opened by the macro's chip enable and by
  `scan_en`, and each partition bank is read only where a step uses its word (specification, Bank reads). The
  reasons, counts and trials are in `runs/macro-clock-power.rst` and `runs/macro-clock-gating.rst`.
- The AHB slave holds the first access after a fabric reset until the core's reset state has passed its
  synchronizer again, so a write answered ERROR is never performed because the core left reset meanwhile. The top's
  unit bench sweeps the core reset's release across that access (`tests/top/run_smoke.sh`).
- In `shift`, the resets and the crossing bundles are bounded by the 10 ns shift period instead of 1 ns, because
  `scan_en` holds every scan flop on its scan input and every clock gate open there. The top's shift repair now adds
  no buffer, and the top has 27,892 cells against 29,218 with the 1 ns bound.

No ECO script or metal patch was needed by this layout or left behind: the timing ECO stage of each level is part
of the build.

| target | specification | measured (3c80c11 and e822a5e, clean clone) | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +84.1 ps; top +81.1 ps; flat over the hierarchy +71.6 ps | met |
| hold at FF_eol | 8 ps uncertainty | partition +12.0 ps; top +10.3 ps; flat +10.4 ps | met |
| shift mode, 100 MHz | both levels | setup: partition +5,734.9 ps, top +5,627.8 ps, flat +5,618.0 ps with rst_n through both levels; hold as in func | met |
| fabric clock | 400 MHz, asynchronous | crossings check of the top passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks pass | met |
| sustained period, all three radios, at most a quarter of each radio's data tones in RUs that hold a BCC user, both arrival orders | at most 13,600 cycles | 12,160 cycles in both orders (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | the RTL assertion holds in every bench run | met |
| overrun monitor | never flags the workload, gaps, guard-interval mix, a stopped radio; flags a table that misses the period | `overrun` run passes with the monitor's model checking the registers | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 149.6 ps, 12.4 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 358.6 ps, 34.6 ps global skew at SS_eol | met |
| clock slew, data slew | 50 ps, 80 ps | electrical checks of both levels pass | met |
| clock trunk layers and spacing | M5-M6 in the partition, M6-M7 at the top, non-default rule | 0 um of trunk wire below the allowed layers other than pin vias, and no trunk wire below its rule's spacing, at both levels | met |
| partition utilization (cells and taps over core less macros) | 52% | 52.9% (76.1% with macros) | met |
| SLVT share | at most 25% of cells | 1.3% partition, 11.3% top | met |
| die area | at most 12,300 um2 partition, 71,100 um2 top | 11,889 um2; 65,157 um2 | met |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 38 um | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.18%; top 0.53% from the bump array | met |
| power at TT on the workload | release 1.5 aims: partition 42.08 mW, top's own cells and tables 15.878 mW, block 184.2 mW | partition 38.88 mW; block 171.1 mW, 15.58 mW of it the top's own cells and tables (1.4: 57.4, 26.3 and 255.7 mW) | met |
| cells | top synthesized at most 28,000; release 1.5 aims: partition 19,550 placed, top 28,100 routed without taps and fill | partition 19,689 placed (16,013 synthesized); top 27,892 routed without taps, fill and macros, 22,239 synthesized | partition aim missed |
| SRAM macros | 36, each clocked through its own gate | 36 (8 per partition, 4 at the top); 8 of 8 and 4 of 4 on their own gate in the final DEFs | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones on the sampled windows, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC of both levels | `make handoff-check` on the same clone: contents, boundary (partition 0.95 ps, top 0.87 ps, tolerance 2.0 ps) and SDC read-back checks pass at both levels; not compared with release 1.4's views | met, comparison open |

Verification runs on `rtl/` with the bench in `tb/`. In the sign-off run the top's bench passes all its runs,
covers 98.6% of lines and 97.5% of branches, and catches 29 of 30 mutants and 18 of 20 in control logic; the
partition's run, whose bench instantiates the top, catches 29 of 30 and 17 of 20. The top's three survivors are
the pass scheduler's known ones. The partition's four (address unit line 146, store lines 81 and 120, output queue
line 98) are of the kinds traced in `runs/mutants-release.rst`, but those traces were not repeated on the
release 1.5 store, whose bank reads are narrowed. The locked bench has no sweep of the core reset's release, so no mutant check exercises the first-access wait; the
top's unit bench is its test. The unit benches of the partition, the stream parser, the overrun monitor and the
top run in continuous integration.

Each earlier release was signed off with the bench in its own commit's `tb/`, so beside the current locked bench
its lock check no longer matches: releases 1.4 (e4077bd), 1.3 (45007b7), 1.2 (9e29d56), 1.1 (36f49ae) and 1.0 (03843ea)
build with `make release` from their own commits, and their records are `runs/release-1.4.rst` to
`runs/release-1.0.rst`.

Open items and known weaknesses:

- No release number, release record or `ID` change was made for this commit. The hand-off views were not compared
  with release 1.4's, and the integration notes' power, current per rail and changed arcs still give release 1.4's
  figures.
- The partition holds 19,689 placed cells against the release 1.5 aim of 19,550, after three attempts (three, four
  and five sizing rounds), because the netlist with the narrowed reads came out of synthesis 122 cells larger than
  1.4's and its gather took about 390 more slew buffers (`runs/macro-clock-gating.rst`).
- The first access after a fabric reset waits in its data phase until about four `hclk` cycles after `hresetn`
  rises. Which answer it gets where the core leaves reset during that wait depends on the phase of the clocks, and
  both answers are specified.
- The landing checks are above their 20-minute aim: all 18 passed in about 32 minutes in a dry run on 3c80c11
  with an empty HOME, next to a sign-off run of the top.
- An overrun interval closes at the second symbol of another radio, so a radio whose symbols come less often than
  two of another radio's is judged only up to that symbol, and an interval left open after a radio's last symbol
  counts until another radio sends twice. A table that only just misses the period flags late at a paced source
  (the `overrun_bcc_share` case flags in its third set).
- The sign-off command's DRC runs its deck on a sample of windows, not the whole die.
- The router can land a clock trunk's via one track from another trunk without a marker. The top's ECO stage finds
  such pairs; the partition relies on the own trunk spacing check.
- The sign-off routing check holds nets with a non-default rule to the LEF spacing only; the trunks' rule
  spacing is checked by the project's own report.
- No formal equivalence of the 1.0 and 1.1 RTL was run; through the views the top's outputs read worse than in its
  own timing (`doc/integration.rst`).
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
