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

The design is not signed off. Both levels are synthesized at full size and placed on their designed floorplans; the
clock tree, routing, ECO, GDS and the hand-off views are not built yet, so every layout, timing and deck check of a
whole sign-off run is open ([signoff/pending](signoff/pending)).

Figures below come from a rebuild of commit 98ddf3f in a clean checkout (`runs/runs.csv`, rows `clean-rebuild`), from the
bench on the same RTL, and from a whole sign-off run of each level on that build, which ends SIGNOFF OPEN with every
failed check on the pending list (partition 14 checks passed, top 15).
Timing is at SS_eol with ideal clocks after detailed placement, before the clock tree and hold repair.

| target | specification | measured | state |
|---|---|---|---|
| core clock at SS_eol (0.63 V, 100 C, aged) | 1.0 GHz | partition +60 ps, top +43 ps worst slack, placed | open until routed |
| fabric clock | 400 MHz, asynchronous | in the top's placed timing above | open until routed |
| hold at FF_eol | 8 ps uncertainty | -8 ps partition, -7 ps top, before hold repair | open |
| sustained period, all three radios, BCC on a quarter of the tones | at most 13,600 cycles | 11,804 cycles (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| partition utilization (cells and taps over core less macros) | 52% | 53.0% placed (75.9% with macros) | met |
| partition outline | about 93 x 128 um | 93.1 x 129.1 um | |
| top outline | about 248 x 272 um | 246.4 x 276.5 um | |
| channel between partition pairs | at most 12 um | 5.96 um | met |
| SLVT share | at most 25% of cells | 2.6% partition, 8.7% top (placed) | met |
| cells | about 110,000 placed, partition 24,000 and top 14,000 estimated | partition 22,559 placed (15,891 synthesized), top 41,582 placed (30,250 synthesized), all levels 131,818 placed without taps | planned sizes corrected in the specification |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| skew, insertion delay | 100 ps, 600 ps through the hierarchy | no clock tree yet | open |
| static IR drop | 2% per rail (0.8% partition, 1.2% top) | not analysed | open |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | flow settings, checked by the floorplan check | routing open |

Verification on the same RTL: the eleven bench runs pass in Verilator (about 3 s of simulation), coverage reaches
98.3% of lines and 97.0% of branches, the mutant check catches 29 of 30 mutants and 17 of 20 in control logic at the
top (28 of 30 and 16 of 20 for the partition, with its own status bench), the four-state reset check passes, the scan
shift simulation passes through all 8 partition chains and the top's own 4, and the partition's scan-stitched netlist
after global placement is proved equal to its RTL. The surviving mutants and why no port sees them are in
`runs/mutants-first.rst`.

## Using the repository

The project needs the machine's installed tools: the `signoff` command (the project's sign-off), the ASAP7 kit and
OpenROAD flow scripts under `$FLOW_HOME`, Verilator, Python 3 with pytest, and the team's synthesis, layout,
simulation and equivalence tools, which are named only in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the landing checks that continuous integration runs: model tests, grade, benches, coverage, mutants, partition through global placement, floorplan check, equivalence, early sign-off of both levels |
| `make grade` | the aged SS_eol and FF_eol libraries in `build/kit/lib` |
| `make detail-partition`, `make detail-top` | each level through detailed placement |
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
