# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="placed top level: four partitions beside the spine">

## Status

The partition, `tone_partition`, is signed off: a whole run of the sign-off command on its routed layout ends
SIGNOFF PASS in both modes at all three corners. The top level, `tone_mapper`, is placed but not routed, so its
clock tree, routing, GDS and every check that needs them stay open ([signoff/pending](signoff/pending)), and the
design as a whole is not signed off. ECO stages and the hand-off views (LEF, Liberty, SPEF, SDC) are not built yet.
A first clock tree and global route of the top (`runs/top-first-route.rst`) meet the hierarchy's insertion and skew
limits at SS_eol (343 ps, 74.5 ps) but leave 54 gcells of overflow in the spine and -33 ps of setup in the stream
parser's packers, so detailed routing of the top was not tried.

Figures below come from a rebuild of commit 32eabdf in a clean checkout (`runs/runs.csv`, rows `routed-utilization`):
the partition's from its sign-off run (27 checks passed), the top's from its placement with ideal clocks at SS_eol
and from its sign-off run (SIGNOFF OPEN, 15 checks passed, every failure on the pending list).

| target | specification | measured | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +80.8 ps routed; top +59 ps placed, ideal clocks | partition met, top open |
| hold at FF_eol | 8 ps uncertainty | partition +11.4 ps routed; top -8 ps placed, before hold repair | partition met, top open |
| fabric clock | 400 MHz, asynchronous | in the top's placed timing above | open |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | partition met in its sign-off run | partition met, top open |
| sustained period, all three radios, BCC on a quarter of the tones | at most 13,600 cycles | 11,804 cycles (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 151 ps, 21 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 268-343 ps, 74.5 ps at SS_eol in the top's first clock tree, before routing | open |
| clock slew, data slew | 50 ps, 80 ps | partition 28 ps at the registers, electrical check passes | partition met |
| clock trunk layers | M5-M6 in the partition, M6-M7 at the top | partition: 1,528 um on M5-M6, 14.4 um of pin-access pieces on M2-M4 | partition open, see below |
| partition utilization (cells and taps over core less macros) | 52% | 51.6% routed (74.7% with macros) | met |
| partition outline | about 93 x 128 um | 93.1 x 131.8 um | |
| top outline | about 248 x 272 um | 246.4 x 281.9 um | |
| channel between partition pairs | at most 12 um | 6.0 um | met |
| SLVT share | at most 25% of cells | 1.1% partition (routed), 6.5% top (placed) | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.29% at 57.1 mW (macros 3.5 mW each) | partition met, top open |
| cells | about 110,000 placed; partition 24,000 and top 14,000 estimated | partition 22,638 routed (15,891 synthesized), top 41,531 placed (30,250 synthesized), all levels 132,083 | planned sizes corrected in the specification |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | partition: no rule beyond the stock ones, LVS clean | partition met, top open |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, checked by the floorplan check and sign-off | partition met, top open |

The clock trunk report of the partition (`build/tone_partition/final/clock_layers.rpt`) still shows 14.4 um of trunk
wire on M2 to M4, all in pieces of at most 0.31 um where the router reaches a buffer or clock-gate pin. Whether these
count as the pin vias that the requirement sets aside is not settled, so the item stays open.

Verification on the same RTL: the eleven bench runs pass in Verilator (about 3 s of simulation), coverage reaches
98.3% of lines and 97.0% of branches, the mutant check catches 29 of 30 mutants and 17 of 20 in control logic at the
top (29 of 30 and 17 of 20 for the partition, with its own status bench), the four-state reset check passes, the scan
shift simulation passes through all 8 partition chains and the top's own 4, and the partition's scan-stitched netlist
after global placement is proved equal to its RTL. The surviving mutants and why no port sees them are in
`runs/mutants-first.rst`.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), the ASAP7 kit and
OpenROAD flow scripts under `$FLOW_HOME`, Verilator, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools, which are named only in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks that continuous integration runs: model tests, grade, four-state reset check, unit benches, bench, coverage and mutants of both levels, the partition through global placement, floorplan check, scan shift simulation, equivalence, early sign-off of both levels |
| `make grade` | the aged SS_eol and FF_eol libraries in `build/kit/lib` |
| `make detail-partition`, `make detail-top` | each level through detailed placement |
| `make final-partition` | the partition through the clock tree, routing and its GDS |
| `make signoff` | every level to its furthest stage, the project's own checks, then the sign-off command on each level |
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
