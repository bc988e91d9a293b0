# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status: release 1.0

Release 1.0 is commit 03843ea. From a clean checkout of it, `make release` built both levels from synthesis to GDS,
ran the sign-off command's whole run of each level under the release bars, the project's own checks and both
hand-off sets with their read-back checks, and ended with every one passing: SIGNOFF PASS for `tone_partition` (29
checks) and for `tone_mapper` (30 checks, the level check on the partition's run included), in both modes at SS_eol,
TT and FF_eol, with both die-area goals met. [signoff/pending](signoff/pending) is empty. A second clean build of
the same commit gave byte-identical routed DEF at both levels and GDS that differ only in their date stamps. The
runs, their excerpts, the view checksums and what was not run are in `runs/release-1.0.rst`; every figure in the
table below comes from that build. The commits after 03843ea add two bench tests and run records only.

| target | specification | measured (release 1.0) | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +81.6 ps; top +75.4 ps; flat over the hierarchy +75.0 ps | met |
| hold at FF_eol | 8 ps uncertainty | partition +10.9 ps; top +11.3 ps; flat +10.9 ps | met |
| shift mode, 100 MHz | both levels | partition setup +323.9 ps; top +109.3 ps; flat +106.2 ps with rst_n through both levels | met |
| fabric clock | 400 MHz, asynchronous | crossings check of the top passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks pass | met |
| sustained period, all three radios, BCC on a quarter of the tones, both arrival orders | at most 13,600 cycles | 12,232 cycles in A, B, C and in A, C, B (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 151.2 ps, 20.6 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 394.1 ps, 39.8 ps global skew at SS_eol; partition pins 206.7 ps against 250 | met |
| clock slew, data slew | 50 ps, 80 ps | partition 27.7 ps, top 30.7 ps at the registers; electrical checks pass | met |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0 um of trunk wire below the allowed layers other than pin vias at both levels | met |
| partition utilization (cells and taps over core less macros) | 52% | 51.6% (74.7% with macros) | met |
| die area | at most 12,300 um2 partition, 71,100 um2 top | 12,266 um2 (93.1 x 131.8 um); 71,055 um2 (250.4 x 283.8 um) | met |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 52 um | met |
| SLVT share | at most 25% of cells | 2.0% partition, 0.3% top | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.29% at 57.0 mW; top 0.95% from the bump array, 260 mW in all at TT | met |
| cells | about 110,000 placed (corrected plan: 140,800, see the specification) | partition 22,625 placed (15,891 synthesized), top 50,340 placed (36,122 synthesized), all levels 140,840 | planned size corrected |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones on the sampled windows, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC of both levels | `make handoff`; contents, boundary (worst 1.06 ps against 2 ps) and SDC read-back checks pass | met |

Verification of release 1.0: the eleven bench runs pass, coverage reaches 98.3% of lines and 96.7% of branches at
the top (98.4% and 97.5% for the partition), the mutant check catches 28 of 30 mutants and 17 of 20 in control logic
at the top (29 of 30 and 17 of 20 for the partition), and the four-state reset check passes. With the two tests
added after the release, the top catches 29 of 30 and 18 of 20; every remaining survivor has a written trace
(`runs/mutants-release.rst`). The design review (`doc/design_review.rst`) lists each case with the run that
covers it.

Open items and known weaknesses:

- Functionless cells remain. The cell inventory (`runs/area.rst`) lists 41 tie cells and buffers that scan stitching
  leaves behind the tied scan outputs, and 121 flops in the top's RTL that hold constants or copy another flop.
  Removing them was tried and not taken: the changed netlists moved the top's placement, whose clock stage then
  stopped on a padding check and whose route left two trunk pins jogging below M6. They need the layout of both
  levels closed again.
- The top's layout flow is sensitive to its inputs. The trunk routing (`runs/top-trunks.rst`) leaves no jog on the
  release netlist, and the route stage fails rather than pass a jog, but on the changed netlist above it left two.
- While the top's trunks are held during the other nets' route, the router keeps the LEF spacing next to them, not
  the double spacing of their non-default rule, at about 1,500 places. Sign-off checks the LEF spacing only.
- The sign-off command's DRC runs its deck on a sample of windows (36 of 140 for the partition, 151 of 754 for the
  top), not the whole die.
- The top's SPEF differs between extraction sessions in the fifth digit of one net, so the hand-off's SDC read-back
  times the very SPEF that it hands off.
- Through the views, the top's output ports read up to 30 ps worse than in its own timing, and the reset ports
  cannot be compared (`doc/integration.rst`, Hand-off views).
- The period limit is promised for the allocations that the EHT PHY clause allows. Tables that the registers
  accept but the standard does not (many users sharing RUs below 242 tones) were measured at up to 16,703 cycles.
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
| `make final-partition`, `make final-top` | each level through the clock tree, routing, the top's ECO stage and its GDS |
| `make abstract-partition` | the partition's LEF and Liberty for the top, one corner a session |
| `make handoff`, `make handoff-check` | the hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC by mode) in `build/LEVEL/handoff`, and their read-back checks |
| `make own-checks` | the project's own checks: floorplan and SLVT, scan shift of every chain, flat timing and clock tree over the hierarchy, trunk layers, four-state reset |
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
