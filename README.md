# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status: release 1.2

Release 1.2 is commit 9e29d56. From a clean checkout of it, `make release` built both levels from synthesis to
GDS and ran the sign-off command's whole run of each level under the release bars: SIGNOFF PASS for
`tone_partition` and for `tone_mapper` (the lock check and the level check on the partition's run included), in
both modes at SS_eol, TT and FF_eol, with both die-area goals met. Every own check and every hand-off check passed,
and `make release` exited 0. A second clean build gave the same layout (`make compare-builds`). The runs, their
excerpts, the view checksums, the side-by-side figures of 1.1 and 1.2 and what was not run are in
`runs/release-1.2.rst`; every figure in the table below comes from that build. The commits after 9e29d56 change
records and documents only.

Release 1.2 keeps the function, RTL, ports, clocks and modes of 1.1 and reworks the layout. The partition's
placement no longer buffers while it spreads the cells and sizes drivers before its slew repair, so the routed
partition holds 19,450 cells without taps instead of 22,879 (`runs/partition-repair.rst`). Its outline shrinks to
93.1 x 127.7 um at the specification's 52%, it gains a timing ECO stage that repairs hold on the extracted wires,
the spine narrows from 44 to 38 um, and the top's M8 mesh and the user table's own straps bring the top's worst IR
drop from 1.18% to 0.78% (`runs/top-ir.rst`). A first release run (commit 1f83b5f) failed the top's hand-off
boundary check. The top now buffers its ports before the slew repair, repairs setup only on failing paths, which
takes its SLVT share from 22.3% to 6.8%, and its ECO routes again any clock trunk that stands too near another
(`runs/top-ports.rst`).

Release 1.1 is commit 36f49ae and release 1.0 is commit 03843ea. To rebuild either, check that commit out into a
clean folder and run `make release` there; their records are `runs/release-1.1.rst` and `runs/release-1.0.rst`, and
a rebuild of 1.1 in an earlier session gave the same partition verdict and figures (setup +85.2 ps, hold +7.7 ps,
57.025 mW).

| target | specification | measured (release 1.2) | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +73.6 ps; top +75.4 ps; flat over the hierarchy +62.3 ps | met |
| hold at FF_eol | 8 ps uncertainty | partition +11.3 ps; top +9.2 ps; flat +9.4 ps | met |
| shift mode, 100 MHz | both levels | partition setup +347.3 ps; top +101.5 ps; flat +98.3 ps with rst_n through both levels | met |
| fabric clock | 400 MHz, asynchronous | crossings check of the top passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks pass | met |
| sustained period, all three radios, BCC on a quarter of the tones, both arrival orders | at most 13,600 cycles | 12,160 cycles in both orders (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 150.1 ps, 15.6 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 384.0 ps, 33.6 ps global skew at SS_eol; partition pins 209.5 ps against 250 | met |
| clock slew, data slew | 50 ps, 80 ps | partition 28.5 ps, top 28.4 ps at the registers; electrical checks pass | met |
| clock trunk layers and spacing | M5-M6 in the partition, M6-M7 at the top, non-default rule | 0 um of trunk wire below the allowed layers other than pin vias, and no trunk wire below its rule's spacing, at both levels | met |
| partition utilization (cells and taps over core less macros) | 52% | 52.8% (76.0% with macros) | met |
| SLVT share | at most 25% of cells | 3.0% partition, 6.8% top | met |
| die area | at most 12,300 um2 partition, 71,100 um2 top | 11,889 um2 (93.1 x 127.7 um); 65,157 um2 (236.4 x 275.7 um) | met |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 38 um | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.27% at 57.4 mW; top 0.78% from the bump array, 255.4 mW in all at TT | met |
| cells | top synthesized at most 28,000 | partition 19,450 placed (15,891 synthesized), top 29,016 placed (21,550 synthesized) | met |
| cells without a function | none | the cell inventory finds none in either level's routed netlist | met |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones on the sampled windows, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC of both levels | `make handoff`; contents, boundary (partition 1.03 ps, top 1.38 ps, tolerance 2.0 ps) and SDC read-back checks pass at both levels | met |

Verification is that of release 1.1, since the RTL did not change: the locked bench's runs pass, coverage reaches
98.4% of lines and 97.2% of branches at the top (98.4% and 97.5% for the partition), the mutant check catches 28 of
30 mutants and 16 of 20 in control logic at the top (29 of 30 and 17 of 20 for the partition), and the four-state
reset check passes; the release runs repeated these checks. The design review (`doc/design_review.rst`) lists each
case with the run that covers it.

Open items and known weaknesses:

- The sign-off command's DRC runs its deck on a sample of windows, not the whole die, so windows that no run sampled
  are unchecked.
- The partition's setup margin fell from +85.2 ps to +73.6 ps. The worst path is the lane control's pair-tone adder,
  and setup is no longer repaired past the detailed placement's 40 ps aim (`runs/partition-repair.rst`).
- The partition's power rose from 57.0 to 57.4 mW and its wire by 3.5%: the driver sizing that replaced most repair
  buffers also made 743 flip-flops `SDFHx4`, whose clock pins switch every cycle. A trial without register sizing
  saved 0.13 mW for 324 more cells and was not kept.
- About 1,200 repair buffers remain on the store's write and control nets, which reach both buffers' banks in both
  macro rows, as the floorplan sets.
- The top's setup margin fell from +124.7 ps in the first 1.2 run to +75.4 ps (1.1: +79.8 ps), since its setup
  repair now changes only the cells of failing paths and the ECO aims at 70 ps. The flat margin (+62.3 ps) is set
  by the partition. The top's shift margin on the 1 ns reset bound fell from +160.7 to +101.5 ps, on the reset's
  buffer strings through the parser (`runs/top-ports.rst`).
- The router can land a clock trunk's via one track from another trunk without a marker. The top's ECO finds such
  pairs and routes one of them again; the partition has no such stage, and its trunk spacing rests on the own
  check alone.
- The top's new M7 straps over the user table and the M8 rows reach the spine's north edge, so the pins there have
  less M7 room above the straps.
- The sign-off routing check holds nets with a non-default rule to the LEF spacing only. The rule's spacing of
  the clock trunks is checked by the project's own trunk spacing report.
- The sign-off mutant check counts the locked bench alone. One mutant of the `STATUS[3]` path (`status_idle` of one
  partition stuck at 1) survives it and is caught only by the smoke test of `tests/top`.
- The 1.1 RTL was compared with 1.0 by simulation and by the benches; no formal equivalence of the old and new RTL
  was run.
- The top's SPEF differs between extraction sessions in the fifth digit of one net, so the hand-off's SDC read-back
  times the very SPEF that it hands off.
- Through the views, the top's output ports read up to 30.5 ps worse than in its own timing, and the reset ports
  cannot be compared (`doc/integration.rst`, Hand-off views).
- The period limit is promised for the allocations that the EHT PHY clause allows. Tables that the registers
  accept but the standard does not (many users sharing RUs below 242 tones) were measured at up to 16,703 cycles
  in 1.0 and were not measured again.
- Random start states beyond the sign-off command's seeds were tried only on the RTL.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), the ASAP7 kit and
OpenROAD flow scripts under `$FLOW_HOME`, Verilator, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools, which are named only in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks that continuous integration runs: model tests, grade, four-state reset check, unit benches, bench, coverage and mutants of both levels, the partition through global placement, floorplan check, scan shift simulation, equivalence, early sign-off of both levels |
| `make grade` | the aged SS_eol and FF_eol libraries in `build/kit/lib` |
| `make detail-partition`, `make detail-top` | each level through detailed placement |
| `make final-partition`, `make final-top` | each level through the clock tree, routing, its timing ECO stage and its GDS |
| `make abstract-partition` | the partition's LEF and Liberty for the top, one corner a session |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode) in `build/LEVEL/handoff`, and their read-back checks |
| `make own-checks` | the project's own checks: floorplan and SLVT, scan shift of every chain, flat timing and clock tree over the hierarchy at SS_eol, TT and FF_eol, trunk layers and trunk spacing, four-state reset |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks |
| `make release`, `make record` | `make signoff` under the release bars followed by the hand-off checks; then the record of the sign-off figures in `runs/signoff.csv` |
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
| tests/ | bench vectors (`cases`, generated by the model) and the unit benches of the partition and the top |
| constraints/ | SDC of each level, mode from `SIGNOFF_MODE` |
| flow/ | floorplan, power grid, scan, placement and per-block settings |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | table of runs and their records |
| doc/ | specification, interface, integration notes, design review |
| tools/ | everything that names a particular tool |
