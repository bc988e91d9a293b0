# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status

Both levels are routed to GDS by make from a clean checkout. The partition, `tone_partition`, is signed off: its
whole sign-off run ends SIGNOFF PASS (28 checks) in both modes at all three corners. The top level, `tone_mapper`,
passed every check of its whole run, its level check once the partition had been run again on the same RTL, and
the project's own checks across the hierarchy (flat timing, skew and insertion, trunk layers, scan shift through
all 36 chains, four-state reset) pass. [signoff/pending](signoff/pending) is therefore empty. The design is not
yet signed off as a whole, because no single `make signoff` of one commit has ended SIGNOFF PASS at both levels
(see the open items below). The RTL is frozen (`runs/rtl-freeze.rst`), with one later change whose reason is in
its commit and in `runs/signoff-release.rst`.

Figures below come from two runs. The partition's are from `make signoff` in a clean checkout of commit 6388c63
(SIGNOFF PASS). The top's are from its whole sign-off run and `make own-checks` on a build of commit 7a6d7aa, which
adds the top's trunk pin fix and an RTL change that leaves the synthesized netlist byte-identical.

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +81.6 ps; top +69.8 ps; flat over the hierarchy +65.5 ps | met |
| hold at FF_eol | 8 ps uncertainty | partition +10.9 ps; top +11.2 ps; flat +10.9 ps | met |
| shift mode, 100 MHz | both levels | partition setup +324 ps; top +103 ps; flat passes with rst_n through both levels | met |
| fabric clock | 400 MHz, asynchronous | in the top's run, crossings check passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks | met |
| sustained period, all three radios, BCC on a quarter of the tones, both arrival orders | at most 13,600 cycles | 12,232 cycles in A, B, C and in A, C, B (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 151 ps, 20.6 ps (sign-off) | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 392.7 ps, 38.5 ps at SS_eol; partition pins 206.8 ps against 250 (own check) | met |
| clock slew, data slew | 50 ps, 80 ps | partition 27.7 ps, top 26.5 ps at the registers; electrical checks pass | met |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | 0 um of trunk wire below the allowed layers other than pin vias at both levels (`make trunk-layers`) | met |
| partition utilization (cells and taps over core less macros) | 52% | 51.6% routed (74.7% with macros) | met |
| partition outline | about 93 x 128 um | 93.1 x 131.8 um | |
| top outline | about 248 x 272 um | 250.4 x 283.8 um | |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 52 um | met |
| SLVT share | at most 25% of cells | 2.0% partition, 0.3% top | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.29% at 57.0 mW; top 0.95% from the bump array with each partition drawing its 57.0 mW | met |
| cells | about 110,000 placed; partition 24,000 and top 14,000 estimated | partition 22,625 placed (15,891 synthesized), top 50,330 placed (36,130 synthesized), all levels 140,830 | estimates exceeded, see below |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |

Open items and known weaknesses:

- The top's own logic is 36,130 cells at synthesis against the plan's 14,000, mostly in the pipelined stream parser,
  and places at 50,330, so the design holds about 140,800 placed cells against the requirements' 110,000. The size
  check's bar (1.5 times the planned 28,000) is met at synthesis.
- No single `make signoff` of one commit has ended SIGNOFF PASS at both levels yet. The release run of 6388c63
  found the two faults fixed since (the rtl check's time-out on the top and the flat shift sessions' reset query),
  and the top's run at 7a6d7aa failed its level check only because the partition's run predated an RTL change;
  the partition was then run again (`runs/signoff-release.rst`).
- The top's detailed route moves clock cells in a few rounds until no trunk pin jogs. The number of pins a round
  frees varied by one between two runs of the same inputs, so a clean rebuild can differ slightly from the build
  whose figures are given here.
- The sign-off command's DRC runs its deck on a sample of windows (36 of 140 for the partition, 151 of 754 for the top), not the whole die.
- The top's hand-off set is its GDS, netlist and SPEF per corner in `build/tone_mapper/final` with
  `constraints/tone_mapper.sdc`; no LEF or Liberty of the top is written.
- The period limit is promised for the allocations that the EHT PHY clause allows. Tables that the registers
  accept but the standard does not (many users sharing RUs below 242 tones) were measured at up to 16,703 cycles.
- Random start states beyond the sign-off command's seeds were tried only on the RTL.

Verification on the frozen RTL: the eleven bench runs pass in Verilator (about 4 s of simulation), coverage reaches
98.3% of lines and 96.7% of branches at the top (98.4% and 97.5% for the partition), the mutant check catches 27 of
30 mutants and 17 of 20 in control logic at the top (28 of 30 and 16 of 20 for the partition), and the four-state
reset check passes. The design review (`doc/design_review.rst`) lists each case with the run that covers it.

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
| `make abstract-partition`, `make handoff-partition` | the partition's LEF and Liberty for the top, and its hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC by mode) in `build/tone_partition/handoff` |
| `make own-checks` | the project's own checks: floorplan and SLVT, scan shift of every chain, flat timing and clock tree over the hierarchy, trunk layers, four-state reset |
| `make signoff` | every level to GDS, the sign-off command on each level, then the own checks |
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
