# Wi-Fi 7 transmit bit-to-tone mapper

The tone mapper takes the coded bits of an access point's three radios (8 streams at 320 MHz, 4 at 160 MHz and 4 at
40 MHz) on one 64-bit stream and gives the precoder one mapped constellation point per data tone, eight lanes at a
time. It implements the inverse of the 802.11be LDPC tone mapper and of the three BCC interleaver permutations, so no
interleaver buffer is kept. It is built for ASAP7 at 1.0 GHz with the automotive grade changes (aged libraries, 5%
OCV, tighter transition limits) as one top level, `tone_mapper`, holding four identical hardened partitions,
`tone_partition`, and 36 SRAM macros. The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst).

<img src="doc/images/tone_mapper.png" width="280" alt="routed top level: four partitions beside the spine, keep-out at the south edge">

## Status: release 1.1

Release 1.1 is commit 36f49ae. From a clean checkout of it, `make release` built both levels from synthesis to GDS,
ran the sign-off command's whole run of each level under the release bars, the project's own checks and both
hand-off sets with their read-back checks, and ended with every one passing: SIGNOFF PASS for `tone_partition`
and for `tone_mapper` (the level check on the partition's run included), in both modes at SS_eol, TT and FF_eol,
with both die-area goals met. [signoff/pending](signoff/pending) is empty. The runs, their excerpts, the view
checksums, the side-by-side figures of 1.0 and 1.1 and what was not run are in `runs/release-1.1.rst`; every figure
in the table below comes from that build. The commits after 36f49ae change records and documents only.

Release 1.1 rebuilds the top's stream parser (36,122 synthesized cells at the top in 1.0, 21,550 now),
removes every register and cell that the inventory found without a function, reads the partitions' `status_idle`
in `STATUS[3]`, places the clock cells and routes the clock trunks by construction at both levels, removes most of
the top's placement buffers, and narrows the spine from 52 um to 44 um.

Release 1.0 is commit 03843ea. To rebuild it, check that commit out into a clean folder and run `make release`
there; its record is `runs/release-1.0.rst`, and a rebuild of it on this team's machine gave the same layout
(`make compare-builds`).

| target | specification | measured (release 1.1) | state |
|---|---|---|---|
| core clock, setup at SS_eol (aged, 5% OCV) | 1.0 GHz | partition +85.2 ps; top +79.8 ps; flat over the hierarchy +70.4 ps | met |
| hold at FF_eol | 8 ps uncertainty | partition +7.7 ps; top +10.0 ps; flat +9.7 ps | met |
| shift mode, 100 MHz | both levels | partition setup +263.0 ps; top +160.1 ps; flat +150.9 ps with rst_n through both levels | met |
| fabric clock | 400 MHz, asynchronous | crossings check of the top passes | met |
| port budgets | partition 500 ps; coded 400/500, precoder 500/400, AHB 1,100 ps | both runs' slack checks pass | met |
| sustained period, all three radios, BCC on a quarter of the tones, both arrival orders | at most 13,600 cycles | 12,160 cycles in both orders (`workload` run) | met |
| request-to-point latency at the partition port | at most 14 cycles | 12 cycles worst (RTL assertion) | met |
| clock insertion and skew in the partition | 250 ps, 40 ps | 162.2 ps, 15.2 ps | met |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 374.9 ps, 23.9 ps global skew at SS_eol; partition pins 199.6 ps against 250 | met |
| clock slew, data slew | 50 ps, 80 ps | partition 24.3 ps, top 25.6 ps at the registers; electrical checks pass | met |
| clock trunk layers and spacing | M5-M6 in the partition, M6-M7 at the top, non-default rule | 0 um of trunk wire below the allowed layers other than pin vias, and no trunk wire below its rule's spacing, at both levels | met |
| partition utilization (cells and taps over core less macros) | 52% | 51.7% (74.7% with macros) | met |
| SLVT share | at most 25% of cells | 0.9% partition, 8.1% top | met |
| die area | at most 12,300 um2 partition, 71,100 um2 top | 12,266 um2 (93.1 x 131.8 um); 68,772 um2 (242.4 x 283.8 um) | met |
| channel between partition pairs | at most 12 um | 8.0 um north to south, spine 44 um | met |
| static IR drop | 2% per rail, 0.8% partition, 1.2% top | partition 0.29% at 57.0 mW; top 1.18% from the bump array, 254 mW in all at TT | met, top close to its share |
| cells | top synthesized at most 28,000 | partition 22,879 placed (15,891 synthesized), top 29,285 placed (21,550 synthesized) | met |
| cells without a function | none | the cell inventory finds none in either level's routed netlist | met |
| SRAM macros | 36 | 36 (8 per partition, 4 at the top) | met |
| DRC and LVS | no class of error beyond a stock block's | both levels: no rule beyond the stock ones on the sampled windows, LVS clean | met |
| layers | partitions M1-M6, top M1-M7, M8-M9 power | partition routed on M2-M6, top on M2-M7 with the M8 and M9 mesh | met |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC of both levels | `make handoff`; contents, boundary and SDC read-back checks pass | met |

Verification of release 1.1: the locked bench's runs pass, coverage reaches 98.4% of lines and
97.2% of branches at the top (98.4% and 97.5% for the partition), the mutant check
catches 28 of 30 mutants and 16 of 20 in control logic at the top
(29 of 30 and 17 of 20 for the partition; every survivor lies outside the new parser), and the four-state reset check passes. The new
parser also has its own unit bench against the reference model (`tests/parser`), and the model comparison passes
all eleven cases. The design review (`doc/design_review.rst`) lists each case with the run that covers it,
including the six findings of the parser specification's review.

Open items and known weaknesses:

- The sign-off command's DRC runs its deck on a sample of windows, not the whole die. A 1.1 build's top sample
  found M4 spacing faults inside the partitions, between the supply vias of one bank column and the SRAM's signal
  pins, which had been in the partition since release 1.0 and which the partition's own samples had missed. The
  power grid now leaves those vias out at both levels (runs/release-1.1.rst), but windows that no run sampled
  are unchecked.
- The top's IR drop is close to its share: 1.18% against 1.2% in the 1.1 build, against 0.95% in 1.0, because the
  user table stands 8 um further west under the same mesh once the spine is 44 um. The spine should not narrow
  further without more supply over that table.
- Narrower spines were tried on the 1.1 netlist: 42 um and 38 um routed globally without overflow, 40 um and 36 um
  left one or two gcells over capacity, so the spine stays at 44 um (`runs/top-repair.rst`).
- The partition's hold margin fell from +10.9 ps to +7.7 ps at sign-off with the new clock-cell placement; the flat
  check over the hierarchy reads +9.7 ps.
- The sign-off routing check holds nets with a non-default rule to the LEF spacing only. The rule's spacing of
  the clock trunks is checked by the project's own trunk spacing report.
- The partition's placement still inserts its repair buffers as in 1.0 (about 6,200 routed); only the top's were
  reworked.
- The sign-off mutant check counts the locked bench alone. One mutant of the new `STATUS[3]` path
  (`status_idle` of one partition stuck at 1) survives it and is caught only by the smoke test of `tests/top`.
- The 1.1 RTL was compared with 1.0 by simulation (every output port at every clock edge in the bench runs and
  model cases, apart from `STATUS[3]`) and by the benches; no formal equivalence of the old and new RTL was run.
- The top's SPEF differs between extraction sessions in the fifth digit of one net, so the hand-off's SDC read-back
  times the very SPEF that it hands off.
- Through the views, the top's output ports read up to 30 ps worse than in its own timing, and the reset ports
  cannot be compared (`doc/integration.rst`, Hand-off views).
- The period limit is promised for the allocations that the EHT PHY clause allows. Tables that the registers
  accept but the standard does not (many users sharing RUs below 242 tones) were measured at up to 16,703 cycles
  in 1.0 and were not measured again.
- Random start states beyond the sign-off command's seeds were tried only on the RTL.
- The power table of the integration notes still gives release 1.0's figures (260 mW at TT on the workload); the
  release 1.1 sign-off reads 254 mW.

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
