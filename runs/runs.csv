run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
partition-blockage-0,tone_partition,detail_place,-0.042,-0.042,0.001,0,,3048,uncommitted,first netlist; no channel blockage
partition-blockage-14,tone_partition,detail_place,-0.032,-0.057,0.000,0,,3033,uncommitted,first netlist; 14 um channel blockage (kept)
partition-blockage-28,tone_partition,detail_place,-0.019,-0.038,0.001,0,,3021,uncommitted,first netlist; 28 um channel blockage; crowded mouths
top-rows-everywhere,tone_mapper,detail_place,-0.556,-63.895,0.022,0,,5997,uncommitted,rows in the edge strips and pair channel
top-rows-in-spine,tone_mapper,detail_place,-0.139,-0.954,0.022,0,,5471,uncommitted,rows kept to the spine
top-chains-in-u,tone_mapper,detail_place,-0.097,-0.195,-0.005,0,,5164,uncommitted,chains run out and back from the port edge; new top netlist
partition-density-0.80,tone_partition,detail_place,-0.053,-0.092,-0.007,0,,3035,uncommitted,second netlist; density 0.80
partition-density-0.90,tone_partition,detail_place,0.000,0.000,-0.006,0,,3031,uncommitted,second netlist; density 0.90; worst setup slack +0.045
top-ports-by-partition,tone_mapper,detail_place,-0.034,-0.060,-0.005,0,,5139,uncommitted,scan ports by partition; only rst_n to partitions 2 and 3 fail; reset input delay added to a copy of the constraints
first-placement,tone_partition,global_place,0.000,0.000,-0.008,0,,3000,uncommitted,committed constraints; chains end on free-running registers; worst setup slack +0.056
first-placement,tone_partition,detail_place,0.000,0.000,-0.008,0,,3029,uncommitted,committed constraints; worst setup slack +0.040
first-placement,tone_mapper,global_place,0.000,0.000,-0.006,0,,5058,uncommitted,committed constraints; worst setup slack +0.003
first-placement,tone_mapper,detail_place,-0.016,-0.042,-0.006,0,,5093,uncommitted,committed constraints; misses inside the stream parser
density-0.70,tone_partition,detail_place,0.000,0.000,-0.008,0,,,uncommitted,52% outline with the growth allowance; no setup repair; worst setup slack +0.019; 52.1%
density-0.75,tone_partition,detail_place,0.000,0.000,-0.008,0,,,uncommitted,52% outline with the growth allowance; no setup repair; worst setup slack +0.035; 52.0%
density-0.80,tone_partition,detail_place,0.000,0.000,-0.007,0,,3058,uncommitted,52% outline with the growth allowance; no setup repair; worst setup slack +0.040; 52.1%
density-0.85,tone_partition,detail_place,-0.019,-0.032,-0.007,0,,,uncommitted,52% outline with the growth allowance; no setup repair; 51.7%
density-0.90,tone_partition,detail_place,0.000,0.000,-0.008,0,,,uncommitted,52% outline with the growth allowance; no setup repair; worst setup slack +0.003; 51.8%
taller-partitions,tone_mapper,detail_place,-0.115,-1.015,-0.007,0,,5103,uncommitted,first top on the taller partition (growth 1.23; density 0.85); no setup repair; rst_n to partitions 2 and 3
taller-partitions-repaired,tone_mapper,detail_place,0.000,0.000,-0.007,0,,5308,uncommitted,same with setup repair after legalization; worst setup slack +0.016
partition-utilization,tone_partition,global_place,0.000,0.000,-0.007,,,3024,74d36a5,growth allowance 1.24; density 0.80; 51.5%; worst setup slack +0.023
partition-utilization,tone_partition,detail_place,0.000,0.000,-0.007,0,,3082,74d36a5,setup repair after legalization; 52.5%; worst setup slack +0.098
partition-utilization,tone_mapper,global_place,-0.007,-0.007,-0.006,,,5197,74d36a5,outline follows the taller partitions; top netlist synthesized again from newer RTL; misses in the entry fetch
partition-utilization,tone_mapper,detail_place,0.000,0.000,-0.006,0,,5282,74d36a5,setup repair after legalization; worst setup slack +0.048
reset-bypass,tone_partition,global_place,-0.012,-0.021,-0.008,,,,dc53950,reset bypass from kit cells; 15891 synthesized cells; one scan band borrows a free-running tail
reset-bypass,tone_partition,detail_place,0.000,0.000,-0.008,0,,3139,dc53950,53.0% by the plan's definition; worst setup slack +0.060
reset-bypass,tone_mapper,global_place,0.000,0.000,-0.009,,,,dc53950,30413 synthesized cells; worst setup slack +0.006
reset-bypass,tone_mapper,detail_place,0.000,0.000,-0.009,0,,5431,dc53950,41589 placed cells; worst setup slack +0.047; crossings pass
clean-rebuild,tone_partition,global_place,-0.012,-0.021,-0.008,,,,98ddf3f,clean checkout; same netlist as reset-bypass
clean-rebuild,tone_partition,detail_place,0.000,0.000,-0.008,0,,3139,98ddf3f,53.0%; worst setup slack +0.060; whole sign-off run OPEN with 14 checks passed
clean-rebuild,tone_mapper,global_place,0.000,0.000,-0.007,,,,98ddf3f,30250 synthesized cells after the parser's busy count; worst setup slack +0.019
clean-rebuild,tone_mapper,detail_place,0.000,0.000,-0.007,0,,5422,98ddf3f,41582 placed cells; worst setup slack +0.043; whole sign-off run OPEN with 15 checks passed
partition-route-unbuffered,tone_partition,final,0.000,0.000,0.010,0,,3167,uncommitted,first routed build; sign-off setup +0.099; 285 pins over the slew limit on scan enables; 148 ports without a buffer
partition-first-route,tone_partition,cts,0.000,0.000,0.010,,,3205,uncommitted,port buffers; banks on their own BUFx12f beside the nearest leaf driver; placement estimate; worst setup slack +0.020
partition-first-route,tone_partition,route,0.000,0.000,0.011,1,2,3199,uncommitted,global route estimate; first global route one track over the derated capacity at the south mouth of channel 1 and none after repair; 2 M4 spacing markers between the back-to-back bank columns; worst setup slack +0.047
partition-first-route,tone_partition,final,0.000,0.000,0.008,0,0,3147,uncommitted,sign-off figures; setup +0.065; clock latency 0.150 ns; skew 0.016 ns; drc and lvs pass with no rule beyond stock
routed-utilization,tone_partition,detail_place,,,,0,,,32eabdf,allowance 29%; 49.3% before the tree (ceiling 53.5%)
routed-utilization,tone_partition,final,0.000,0.000,0.011,0,0,3131,32eabdf,routed; 51.6% by the plan's definition; sign-off PASS; setup +0.081 at SS_eol; latency 151 ps; skew 21 ps; IR drop 0.29%
routed-utilization,tone_mapper,global_place,0.000,0.000,-0.008,,,,32eabdf,taller partitions; worst setup slack +0.032
routed-utilization,tone_mapper,detail_place,0.000,0.000,-0.008,0,,5421,32eabdf,41531 placed cells; worst setup slack +0.059; sign-off OPEN with 15 checks passed
top-first-route,tone_mapper,cts,0.000,0.000,0.010,,,5594,uncommitted,partition views with the routed insertion and root load; partition pins 158-160 ps; hierarchy skew 74.5 ps at SS_eol; placed-view tree had 1.1 ns edges at the partition pins
top-first-route,tone_mapper,route,-0.033,-0.540,0.010,54,,5645,uncommitted,global route only; 54 gcells over in the spine beside the tables; south strips clear; stream parser paths fail; no detailed route
top-route,tone_mapper,global_route,0.000,0.000,0.010,0,,5630,uncommitted,spine 52 um; user table in an 8 um pair channel; routed partition views; shift-mode setup repaired too; worst setup slack +0.010
top-route,tone_mapper,route,0.000,0.000,0.010,0,0,5630,uncommitted,detailed route in 3 s with no violation after fill and decap; extracted setup +0.043 at SS_eol
top-route,tone_mapper,final,0.000,0.000,0.010,0,0,5630,uncommitted,"after the ECO on extracted wires; setup +0.043 at SS_eol; 324245 um of wire; sign-off setup +0.044 and hold +0.010; whole sign-off run FAIL on stale pending rows, gate simulation of the older netlist and 4 M4.S.2 markers inside partition 3"
top-route-pipelined,tone_mapper,global_route,0.000,0.000,0.012,0,,7014,uncommitted,netlist with the parser's pipeline cut (36130 cells); rebuilt by make from synthesis; shift repair without sizing down; worst setup slack +0.046
top-route-pipelined,tone_mapper,route,0.000,0.000,0.011,0,0,7014,uncommitted,no router violation; extracted setup +0.053 at SS_eol
top-route-pipelined,tone_mapper,final,0.000,0.000,0.011,0,0,7014,uncommitted,after the ECO (24 cells); 337172 um of wire; sign-off setup +0.047 func and +0.152 shift at SS_eol; hold +0.011; drop 0.87% with the partitions at 0 W; whole run on the GDS before the last repair change ended SIGNOFF FAIL on stale pending rows and the rtl check's reader
top-trunk-pins,tone_mapper,global_route,0.000,0.000,0.011,0,,7048,uncommitted,partition views with supply pins on M6 alone; trunk pins of clock cells kept 0.1 um clear of the M5 and M6 straps; worst setup slack +0.057
top-trunk-pins,tone_mapper,route,0.000,0.000,0.010,0,0,7048,uncommitted,four rounds of moves and of trunks routed last left no trunk pin via outside M6-M7; extracted setup +0.065 at SS_eol
top-trunk-pins,tone_mapper,final,0.000,0.000,0.012,0,0,,uncommitted,after the ECO (27 cells); 336386 um of wire; trunk report 0 um outside M6-M7 (696 stacks within 0.129 um); sign-off setup +0.070 func and +0.103 shift at SS_eol; hold +0.011; drop 0.95% with each partition at 56.97 mW; flow's drop 0.59% VDD and 0.84% VSS
release-6388c63,tone_partition,final,0.082,0.000,0.011,0,0,3184,6388c63,clean checkout through make signoff; SIGNOFF PASS 28 checks
release-6388c63,tone_mapper,final,0.007,0.000,0.011,0,0,6954,6388c63,clean checkout through make signoff; 28 checks passed; rtl check timed out (fixed in 8b3e0dd); own checks: flat shift sessions stopped and top trunk jogs (fixed in 7a6d7aa)
top-final-7a6d7aa,tone_mapper,final,0.070,0.000,0.011,0,0,6970,7a6d7aa,whole sign-off with --record: 28 checks passed; level check passed after the partition was run again; drop 0.95% with the partitions loaded; all own checks pass
release-1.0-03843ea,tone_mapper,final,0.075,0.000,0.011,0,0,6971,03843ea,clean checkout through make release: both levels SIGNOFF PASS under the release bars (29 and 30 checks); all own checks and hand-off checks pass; a second clean build gave the same layout
top-repair-52,tone_mapper,final,0.063,0.000,0.012,0,0,7024,3f25826,1.0 netlist; placement buffering off; clock stage legalized again by hand after DPL-0033; slack and electrical checks pass; 10221 repair buffers routed
top-repair-44,tone_mapper,final,0.074,0.000,0.010,0,0,6883,3f25826,1.0 netlist; spine 44 um (die 68772 um2); clock stage legalized again by hand after DPL-0033; slack electrical and clocks checks pass; 9506 repair buffers routed
release-1.1-36f49ae,tone_mapper,final,0.080,0.000,0.010,0,0,4086,36f49ae,clean checkout through make release: both levels SIGNOFF PASS under the release bars (29 and 30 checks); all own checks and hand-off checks pass; a second clean build gave the same layout
partition-trial-A,tone_partition,route,0.040,0.000,0.013,3,0,n/a,f9bd72a,1.1 netlist; placement without its own buffering; 20587 routed cells; setup +40.1 ps after the global-route repair
partition-trial-B,tone_partition,route,0.062,0.000,0.011,n/a,0,n/a,f9bd72a,trial A with setup repair at the tree and global route only where it misses; 20395 routed cells
partition-trial-C,tone_partition,route,0.026,0.000,0.011,6,0,3117,f9bd72a,trial B with driver sizing before the slew repair; 19805 routed cells; 50.5% on the 1.1 outline
partition-trial-D80,tone_partition,route,0.078,0.000,0.010,2,0,3039,f9bd72a,trial C with a 40 ps setup aim and a 1.26 allowance; density 0.80; 19495 routed cells
partition-trial-D90,tone_partition,route,0.090,0.000,0.012,5,0,3067,f9bd72a,as D80 at density 0.90; 19258 routed cells; kept
release-1.2-1f83b5f,tone_mapper,final,0.125,0.000,0.011,0,0,4128,1f83b5f,"clean checkout through make release: both levels SIGNOFF PASS under the release bars (28 and 29 checks; lock N/A outside the lock's folder, passes beside it); own checks pass; top hand-off boundary check fails at 2.54 ps against 2.0 ps; a second clean build gave the same layout"
top-ports-57ee9b1,tone_mapper,final,0.109,0.000,0.010,0,0,n/a,57ee9b1,ports buffered at detailed placement; flow's final stage; hand-off boundary check passes at 1.41 ps; global route's repair resized 5465 cells; not signed off
top-setup-hook-e12ad4f,tone_mapper,final,0.075,0.000,0.009,0,0,4114,e12ad4f,setup repair on failing paths at the global route and in the ECO; sign-off slack and electrical groups; SLVT 6.8%; own trunk spacing check fails on one trunk pair
top-trunk-eco-7ca9b0c,tone_mapper,final,0.075,0.000,0.009,0,0,4114,7ca9b0c,ECO routes the crowded trunk again; whole sign-off run with --record passes; every own check and hand-off check passes
release-1.2-9e29d56,tone_mapper,final,0.075,0.000,0.009,0,0,4114,9e29d56,clean checkout through make release exits 0: both levels SIGNOFF PASS under the release bars (29 and 30 checks with lock and record); own and hand-off checks pass; a second clean build of 7ca9b0c gave the same layout
overrun-eco-c988779,tone_mapper_overrun,final,0.042,0.000,0.009,0,0,4237,c988779,overrun ECO on the rebuilt 1.2 top (base equal to the 1.2 checksums); 1212 cells added; 118 removed; 94 moved; seven repair rounds in the second route; sign-off function and partial record runs pass; own and hand-off checks pass; two more clean builds give the same ECO layout
release-1.3-45007b7,tone_mapper_overrun,final,0.042,0.000,0.009,0,0,4237,45007b7,clean checkout through make release: tone_partition and tone_mapper_overrun SIGNOFF PASS under the release bars (29 and 31 checks with frozen; lock; levels and record); base check; own and hand-off checks pass; three builds give the same ECO layout
fold-baseline,tone_mapper,global_route,-0.002,-0.002,0.010,10,,,352cefb,folded RTL (22148 synthesized cells) with the 1.2 flow; 5128 limit and 2152 setup buffers at detailed placement; 7 gcells over at the first global route and 10 after repair at the table faces; stopped
trial-A-sizing,tone_mapper,global_route,-0.090,-20.029,0.010,4,,,uncommitted,drivers sized before the slew repair (3 rounds): 3878 limit and 37 setup buffers at detailed placement; 27026 cells at the tree; the global route's repair added 589 buffers; 4 gcells over on M6 over the tables
trial-B-density,tone_mapper,global_route,0.014,0.000,0.009,1,,,uncommitted,A at placement density 0.65: 3693 limit and 1204 setup buffers at detailed placement; 27992 cells at the tree; first global route clear; 1 gcell over on M3 after repair
trial-E-sizing-only,tone_mapper,global_route,0.006,0.000,0.010,0,,,uncommitted,A at 0.60 with setup repaired by sizing alone at detailed placement; the tree's plain setup repair then added 1317 buffers after sizing had met; 28739 cells at the global route
trial-F-tree-sizing,tone_mapper,global_route,0.009,0.000,0.010,2,,,uncommitted,E with the tree's setup repair by sizing alone and only on a miss; 27035 cells at the tree; 4 gcells over at the first route and 2 after repair on M6 over the tables; G (0.65) and H (0.55) left 1 and 7
trial-I-adjust,tone_mapper,global_route,0.004,0.000,0.010,2,,,uncommitted,F with the M2-M4 route adjustment at 0.10: still 2 over on M6 over the tables; J (0.65) and K (0.55) left 1 and 7
trial-L-table-straps,tone_mapper,global_route,0.013,0.000,0.011,0,,,uncommitted,F with the RU tables' M6 straps at 2.7 um pitch in place of 1.35: no gcell over in either route; 27632 cells; routed with no violation; ECO setup +0.069 at 27653 cells; N (adjustment 0.10) also clear and M (0.65) left 2
trial-L-signoff,tone_mapper,final,0.076,0.000,0.011,0,0,,773dccb,L with the shift-mode aim in the ECO; sign-off slack check func +0.0761 and shift +0.0818 at SS_eol; hold +0.0107; the first L build read shift +0.0589 at SS_eol
release-1.4-e4077bd,tone_partition,final,0.074,0.000,0.011,0,0,3012,e4077bd,layout of release 1.2 rebuilt; clean clone built at d92b3ac and fast-forwarded to e4077bd: make release exits 0 with SIGNOFF PASS (29 checks) under the release bars; a clean clone of e4077bd also passed its whole run
release-1.4-e4077bd,tone_mapper,final,0.078,0.000,0.010,0,0,4061,e4077bd,same make release: SIGNOFF PASS (30 checks with lock; levels and record) under the release bars; own and hand-off checks pass; 27681 routed cells without taps and fill; 4204 repair buffers; flat setup +0.062 and hold +0.0097; three clean builds give the same layout
gate-P1-feed-above-leaf,tone_partition,final,0.056,0.000,0.011,0,,,6fb2ceb,gated RTL cf3e1c8; ICGx2 behind BUFx12f fed one level above the nearest leaf driver; placement setup aim 40; 19154 cells; one clock slew miss of 53.05 ps on the bank data gate's trunk; banks 150 to 172 ps at SS_eol at the tree stage
gate-P2-feed-drivers,tone_partition,final,0.041,0.000,0.012,0,,,6fb2ceb,P1 with the feed nets' drivers as BUFx12f; registers 117.6 to 177.5 ps; the address unit path met by 41 ps only
gate-P3-setup-aim-60,tone_partition,final,0.098,0.000,0.012,0,,,uncommitted,P2 with the placement setup aim at 60 ps and clock buffers sized while over 40 ps; 19023 cells; two clock slew misses of 57 ps at the north-east gates' clock inputs
gate-P4-leaf-feed,tone_partition,final,0.106,0.000,0.012,0,,,uncommitted,P3 with the gates fed from the nearest leaf driver's input; 19307 cells; no limit miss; banks 179.8 to 196.9 ps against registers 156.0 to 170.3: 40.8 ps of skew
gate-P7-feed-x24,tone_partition,final,0.111,0.000,0.012,0,,,uncommitted,P3 with three sizing rounds of the clock buffers (feed drivers to BUFx24); still 54.3 and 53.8 ps at the north-east gates: the edge is set by the 85 um wire
gate-P6-mouth,tone_partition,cts,,,,,,,uncommitted,P3 with the gates at the channels' mouths: banks up to 209 ps at the tree stage and clock cells off their sites; stopped
gate-P8-buffer-drives-pin,tone_partition,final,0.109,0.000,0.012,0,,,uncommitted,gate and BUFx12f beside the feed and the buffer driving the wire to the pin: four slew misses at the bank pins (51 to 78 ps)
gate-P9-feed-buffer,tone_partition,final,0.101,0.000,0.012,0,,,uncommitted,gated RTL; a BUFx12f feed buffer of each gate beside the nearest buffer above the leaf drivers; ICGx2 and BUFx12f at the pin; 19098 cells; no limit miss; 32.5 ps of skew
gate-P11-narrowed,tone_partition,final,0.077,0.000,0.012,0,,,uncommitted,P9 on the narrowed bank reads (16013 synthesized cells); 19821 cells; 39.4 ps of skew (banks 176.0 to 195.1 ps)
gate-P12-P13-higher-feeds,tone_partition,final,0.075,0.000,0.012,0,,,uncommitted,P11 with late banks fed a level higher (P12) or also at smaller feed sizes (P13): 40.1 ps of skew at 19913 cells (P12); P13 no better at the tree stage
gate-P14-dc-gate-leaf,tone_partition,final,,,0.012,0,,,uncommitted,ICGx8DC driving the bank pin fed from the nearest leaf driver's input: four slew misses at the gates' clock inputs (53 to 79 ps; 5.9 fF pin)
gate-P15-dc-gate-feed,tone_partition,final,0.077,0.000,0.012,0,,,353f739,ICGx8DC driving the bank pin behind a BUFx12f feed buffer beside the nearest buffer above the leaf drivers; no limit miss; 30.3 ps of skew; 19769 cells
gate-R4-sizing-4,tone_partition,final,0.074,0.000,0.012,0,,,be83266,P15 with four driver sizing rounds before the slew repair; 19578 cells; 22.0 ps of skew; no limit miss
gate-R5-sizing-5,tone_partition,final,0.107,0.000,0.012,0,,,uncommitted,P15 with five sizing rounds: 19675 cells
gate-T0-top-leaf-parents,tone_mapper,final,0.070,0.000,0.008,0,0,,uncommitted,top on P7's views with ICGx2 and BUFx12f fed from the nearest buffer above the leaf drivers: RU table 0 hung near the root at 192.7 ps; 291 hold buffers at the tree stage
gate-T1-top-dc-gate,tone_mapper,final,0.070,0.000,0.009,0,0,,55d771d,top on P15's views with ICGx8DC at each table behind a feed buffer beside the buffer that drives the nearest leaf driver: tables 355.1 to 359.1 ps at SS_eol (1.4: 353.0 to 356.2); 27974 cells; no limit or router violation
gate-P16-pins-held,tone_partition,final,0.063,0.000,0.013,0,,,18b0856,R4 with the 1.2 signal pins held: no pin moved; 19666 cells; 29.2 ps of skew; sign-off slack run setup +0.0814 and hold +0.0121
gate-T2-top-P16-views,tone_mapper,route,0.007,0.000,0.005,0,1,,18b0856,top on P16's views: one minimum-area marker on a parser clock net's M4 pin landing stopped the routing stage
gate-T3-top-eco-markers,tone_mapper,final,0.069,0.000,0.010,0,0,,a94a734,T2 with the marker's net routed again in the ECO stage: clean; 29567 cells with 2353 rebuffer cells from setup repair at the placement (1338 despite -skip_buffering) and the global route
gate-P17-T5-release-candidate,tone_mapper,final,0.070,0.000,0.010,0,0,,d6ea14c,sizing-only hook at the top's placement and tree and clock drivers sized while over 40 ps (gates and SLVT flavour at the largest size): top 27880 cells; partition 19666 cells with flow setup +0.0735 and hold +0.0122 and 28.5 ps of skew
gate-P18-outline-held,tone_partition,final,0.080,0.000,0.012,0,,,12e78fa,P17 with the core height held at release 1.2's 125.55 um (outline 93.1 x 127.7 um): 19689 cells; 25.5 ps of skew; no pin moved; no limit miss
gate-T6-top-held-outline,tone_mapper,final,0.072,0.000,0.010,0,0,,7e5c34d,top on P18's views with the global route's setup repair by sizing alone: 29218 cells; the shift mode's repair at the global route added 1476 buffers (29010 cells with the buffering repair)
reset-shift-bound-partition,tone_partition,final,0.080,0.000,0.012,0,0,3014,5391846,partition with the reset bounded by the shift period in shift: 19689 cells, sign-off setup +84.1 ps, hold +12.0 ps and 38.88 mW, as gate-P18
reset-shift-bound-top,tone_mapper,final,0.072,0.000,0.010,0,0,4109,3c80c11,top with the first-access repair and the reset and crossing bounds at the shift period in shift: the shift repair at the global route found no miss; sign-off setup +81.1 ps and hold +10.3 ps; 27892 cells without taps and fill (29218 in gate-T6)
