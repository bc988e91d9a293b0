Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each finding below comes with the case that fails.
The plan was changed as listed, and every serious finding names the test or
run that is meant to fail without its fix. That it does fail was seen only
where the row says so. Bench runs are named by their ``+test`` argument.
Later changes to the architecture are listed as S1 to S3, each with the case
that led to it. They were found during design and have not had a separate
review. A second reading of the plan gave the cases P1 to P3, which were
worked through the design as built and are listed with what that showed.
The stream parser was rebuilt for release 1.1 to recover its area. Its new
section of the specification was read against the interface and the
requirements by a reviewer who had no part in it, and the findings are N1 to
N6. Parser unit bench segments are named by the functions of
``tests/parser/make_parser_cases.py`` that write them. The plan of release
1.3, the overrun monitor made as a functional ECO of the 1.2 top, was read by
one more independent reviewer against the requirements, the interface, the
period section of the specification and the 1.2 record, and the findings are
E1 to E5; the files and checks that their rows name (the ECO's patches in
``eco/overrun/``, its configuration and ``make check-base``) stand in commit
45007b7, from which release 1.3 builds. The monitor's own cases follow in a
table of their own, each with
the segment of the bench's ``overrun`` run, or the run, that covers it. The
plan of release 1.4, which folds the monitor into the RTL and implements the
top again from it with its repair buffers removed at their causes, was read by
one more independent review round against the requirements, the 1.3 record,
both levels' repair records, the Makefile, the landing checks and the
sign-off configurations, and the findings are F1 to F5. The plan of release
1.5, which clocks every SRAM macro through a gate opened by its chip enable
and implements both levels again, was read by one more independent review
round against the requirements, the 1.4 and 1.2 records, the clock, test and
throughput sections of the specification, the integration notes, the store
and table store RTL, the SRAM and clock gate wrappers, the macro models, both
levels' clock stages, the power share script and the PDK's macro view, and
the findings are G1 to G7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With coded bits in encoder order and the stream parser in the top, a
       radio A symbol fills both buffers of every partition at once. With BCC
       on a quarter of the tones and two bit-address units a period takes
       about 14,600 cycles, against 13,600. The first plan avoided this by
       asking for stream-major input, which moved the standard's stream
       parsing out of the block.
     - serious
     - The top's stream parser does the stream parsing. The budget was redone
       on the real buffer schedule and needs four bit-address units per lane,
       about 12,300 cycles with 5% overhead (three units give about 13,650).
     - ``workload``, the ``bench_period_cycles`` goal
   * - R2
     - A multi-user MIMO 4x996 RU with eight single-stream users. One
       descriptor per RU and user walks the RU four times in each pass, about
       8,000 cycles a pass and 19,900 a period.
     - serious
     - One descriptor per RU and pass, carrying each partition's user or
       none. The RU takes the time of its slowest user.
     - ``mimo``, within the period goal
   * - R3
     - The unpaired last block of a 980-tone subblock (49 blocks of 20 tones).
       Lane 0 maps 20 tones that lane 1 does not pair, the aligner waits for
       lane 1, lane 0's queue fills and every partition deadlocks in ordinary
       traffic.
     - serious
     - A lane without a tone in a step still sends an entry with its valid bit
       low, so every lane sends one entry per step.
     - ``ldpc_sizes`` with its watchdog, including RU106 and RU484
   * - R4
     - No framing on the coded-bit port. A radio C symbol 44 beats short, a
       core reset in mid-traffic, a radio enabled in mid-stream or radios with
       different guard intervals shift every later symbol boundary, and no
       error can be seen.
     - serious
     - ``coded_radio`` and ``coded_last`` on the port, a length check that pads
       or drops to the boundary, error counters and ``ahb_irq``. Passes run in
       arrival order.
     - ``framing``
   * - R5
     - One shared user table. Changing a radio C user while radio A sends a
       5.5 ms PPDU is refused for the whole PPDU, and an enable bit in the slave
       lets through a write that lands in mid-period.
     - serious
     - Each radio owns a range of user entries. A table write is refused only
       while its owning radio runs, as seen by the core.
     - ``tables``
   * - R6
     - One reset for the crossing. A fabric reset during a table write clears
       the held bundle and the core writes zero to entry 0, a core reset leaves
       an access waiting for hundreds of cycles, and a stale acknowledgement
       completes the first write after a short fabric reset.
     - serious
     - Peer-in-reset flags in each domain, ERROR for core accesses while the
       core is in reset, held bundles without reset that load only at a
       request, and reset lengths that cover a handshake round trip.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - R7
     - The first plan stalled lane 1 when a BCC pair did not fit one window.
       This happens only on rotated streams (2, 1 and 2 pairs per RU242 at
       256-QAM), so the partitions drift apart and the aligner deadlocks.
     - serious
     - The window is placed for each bit group, which always fits, and no lane
       stalls.
     - The model's window-fit test over every RU size, modulation, rotation and
       offset, and ``bcc_sizes`` with four-stream RU242 at 256-QAM
   * - R8
     - The PDK's SRAM models OR a write into the old word and read X while
       disabled, so the first read of a bank is X and a reused buffer returns
       old data ORed with new.
     - serious
     - The project models each of the three macros, with a write that
       replaces the word and a registered read.
     - ``tables`` (buffer reuse and table rewrite), on RTL and netlists
   * - R9
     - ``scan_in``, ``scan_out``, ``rst_n`` and ``hresetn`` have no budgets,
       so they are unconstrained endpoints and the constrained check and the
       placement step in CI fail.
     - serious
     - Scan ports budgeted at 4 ns in ``shift``, ``scan_out`` held at 0 by
       ``scan_en`` in ``func``, ``scan_en`` and ``test_mode`` held by case
       analysis, resets bounded at 1 ns without clock latency.
     - The early sign-off run on each level in both modes
   * - R10
     - Sign-off's utilization counts the macros and reads about 74% for a
       partition that is 50% by the plan's measure.
     - minor
     - The specification defines 52% as cell area over core area less macro
       area, and the floorplan check reports both figures.
     - The floorplan and scan target check in CI
   * - R11
     - The precoder bus cannot run east to west over a partition, because M7
       is vertical and M1 to M6 belong to the partitions.
     - minor
     - The spine widens to 48 um and the lane ports lie within about 14 um of
       the keep-out, reached through the strips beside it.
     - The routed top, its pin-side check and the slew check on the precoder
       nets
   * - R12
     - A synchronous reset misses flops behind a clock gate whose enable
       resets to 0, so they keep their random start state.
     - minor
     - A clock gate's enable includes the reset.
     - The four-state reset simulation, and ``reset_both`` from a random start
       on netlists
   * - R13
     - The beat and busy-cycle figures left out subblock rounding and the idle
       steps of unpaired blocks (5,240 LDPC busy cycles, not 5,134).
     - minor
     - The budget table was redone.
     - ``workload``, the period figure
   * - R14
     - A source that sends at its average rate, about 0.57 beats a cycle,
       stretches the period beyond 15,000 cycles.
     - minor
     - The interface requires the source to send a beat in every cycle in
       which ``coded_ready`` is high.
     - ``workload``, whose source keeps that rule
   * - S1
     - Segment parsing in the top's stream parser. At 4x996 BPSK (s = 1,
       L = 4) every beat scatters over 32 stream-subblock packers, which fill
       together, so a partition must take four words per buffer in one cycle
       against a write port of one.
     - serious
     - The parser writes each stream in parser order, and the partition's
       address unit applies the inverse of the segment parser. The bits of an
       LDPC pair then span at most 78 stream bits, which still fits the
       window.
     - The model's LDPC window-fit test for L = 2 and 4, and ``ldpc_sizes``
   * - S2
     - One ``point_ready`` common to all partitions. In an RU where one
       partition maps a BCC user at 64-QAM or above (two cycles a step) and
       the others send idle entries at one a cycle, the fast partitions fill
       their aligner queues, the common ready falls, and the slow partition
       cannot deliver the entry that every beat waits for.
     - serious
     - Each partition gets its own ready from the room in its own aligner
       queue, so the partitions stay aligned entry by entry.
     - ``mimo`` and ``bcc_sizes`` pass with the fix. No bench run was seen to
       deadlock without it (the two-entry queue and the registered ready kept
       the slow partition supplied in every case tried), so this row rests on
       the argument above and stays without a test that fails.
   * - S3
     - The fabric reset synchronized before the AHB slave. A transfer in the
       first or second ``hclk`` cycle after ``hresetn`` rises meets a slave
       still in reset, which answers OKAY without doing it.
     - serious
     - The slave's bus side is reset by ``hresetn`` directly (AHB-Lite
       releases it on a clock edge), and an access that needs the core waits
       in its data phase until the crossing has left its synchronized reset.
     - ``reset_fabric`` and ``reset_both`` (the access in the first cycle
       after the reset), which failed before the fix
   * - P1
     - The top's static drop analysis has no load for the four partitions.
       Their SRAMs alone draw 4 x 28 mW and the top's own macros 7 mW, so a
       top run that counts only its own cells and tables checks the M7 to M9
       mesh with a small part of its real current, while the partition's own
       run sees only its pins.
     - serious
     - The top's sign-off configuration names the partition's own whole run,
       which gives each copy its signed-off power in the top's power and drop
       analysis, and ``make signoff`` runs the partition first. A top run that
       cannot find that run fails its level check.
     - A top run without the partition's run gave each ``u_partitionN`` 0 W
       in its drop analysis (1.88% worst drop, at the user table). The top's
       whole sign-off run with the partition's run loaded.
   * - P2
     - With radio A symbols in both buffers, a radio C symbol that arrives
       before the radio B symbol takes the buffer freed by slot 0, and B can be
       written only after the slot 1 pass. At the plan's budget (6,880 busy
       cycles) the period becomes 13,820 cycles against 13,600.
     - serious
     - A radio B or C symbol takes one half of a buffer that no pass reads, so
       both are written during the slot 1 pass in either order. The period
       limit is stated for the allocations that the EHT PHY clause allows.
     - ``workload``, which measures both orders. Before the fix it gave
       13,418 cycles in the order A, C, B and 12,224 in A, B, C, so it did not
       exceed the limit with the heaviest allowed allocation that was found.
       A probe with eight users in each RU52, which the registers accept,
       gave 13,695 before the fix and 12,764 after.
   * - P3
     - Radio C is stopped to rewrite its tables while A and B run, and the
       first beat of a queued C symbol is already at the head of the single
       coded-bit stream. Holding ``coded_ready`` low blocks A and B, and
       taking the symbol parses it with a table that is being rewritten.
     - serious
     - A stop takes effect after the symbol whose first beat was taken before
       it, and ``STATUS`` falls after that symbol's last pass. Later symbols
       of the stopped radio are taken at one beat a cycle, dropped and
       counted.
     - ``framing``, which stops radio C in mid-symbol and with its first beat
       waiting, without quieting the source, and failed before the fix
       (``STATUS`` fell while the held symbol was still being written, and
       the symbol was dropped).
   * - N1
     - An input register in front of the two-entry hold buffer. In a steady
       stream the input register holds beat k + 1 while the head holds beat
       k, which is two beats, so ``coded_ready`` falls in every other cycle,
       the radio A write takes about 8,000 cycles and the period about
       15,000. Keeping the ready high instead would take a third beat of a
       symbol that waits for space.
     - serious
     - The input register is the head while the hold buffer is empty, and
       ``coded_valid`` reaches the data pin of the ready flop as well as the
       taken flag, through two or three gates and no clock gate.
     - ``workload`` and ``framing``, which failed on the first RTL of the new
       parser (period 15,210 cycles, and a dropped radio C symbol that held
       the stream). In ``tests/parser`` the two-beat rule is checked in every
       cycle, and dropped symbols must be taken at one beat a cycle. That
       check failed with the bypass removed.
   * - N2
     - The last count of a stream, B - Q x s - lead, formed from B and
       Q x s kept at 6 or 7 bits. A single stream of RU52 at 256-QAM
       (B = 384) gets 0 bits in its last beat, and its last word is never
       written. Eight single-stream entries lose a word, among them 4x996 at
       4096-QAM.
     - serious
     - The specification keeps the remainder B - Q x s modulo 128 and forms
       each count modulo 128, which is exact because a count is at most 64.
       The RTL worked this way from the start.
     - The ``single_streams`` segment, one single-stream entry of every RU
       size and modulation, with every word checked against the model. No
       failure was seen, because the RTL never had the fault.
   * - N3
     - The flush after an entry's last beat writes "the open word". Where the
       last beat completes a word (RU26 at 64-QAM with two streams, where
       stream 1 has fill 63 and 17 bits to come), that word is written twice
       and the tail in the carry is lost.
     - minor
     - The flush takes the last partial word from the carry where the last
       beat completed a word, and from the open word otherwise.
     - The ``word_ends`` segment (RU26 and RU52 at 64-QAM with two and three
       streams). With the flush taken from the open word the bench failed in
       its first symbol.
   * - N4
     - The word pointers set when the next symbol's first beat is granted.
       A radio B symbol followed at once by a radio C symbol in the other
       half of the same buffer writes its last words at C's addresses.
     - serious
     - The grant travels through the frame stage with the symbol, and the
       space is asked for only after the flush of the previous symbol's last
       entry, so the pointers change after that symbol's last write.
     - The ``back_to_back`` segment (radio B then radio C in the two halves of
       buffer 0, with B whole, short and long). With the pointers set at
       the grant the bench failed at its sixth symbol, whose first words
       went to wrong addresses.
   * - N5
     - Packers outside the user's streams. Lanes N_SS to 7 of the fixed
       pattern hold bits of later rounds, so a packer without a stream would
       complete words and step its pointer, and the next entry's section of
       its stream would start at the wrong word.
     - minor
     - A packer whose lane q - base lies outside 0 to N_SS - 1 keeps its clock
       gate closed and neither merges, writes nor steps its pointer.
     - Every segment of ``tests/parser``, which fails on any store write that
       the model does not list, with users whose first stream is not 0.
   * - N6
     - The text kept ``coded_ready`` low while a short symbol is padded, but
       the padding is made behind the port, so the two-beat rule takes up to
       two beats of the next symbol meanwhile.
     - minor
     - The specification states that ``coded_ready`` follows the two-beat
       rule during the padding. The interface's Length check still says that
       ``coded_ready`` is low meanwhile, as it did for release 1.0.
     - The ``back_to_back`` segment, a short radio B symbol followed at once
       by a mapped and a dropped symbol, under the two-beat check.
   * - E1
     - An interval built from the scheduler's events cannot see the radio A
       write, about 5,400 of the 12,160 cycles. It either flags a workload
       followed by a 1.5 us gap or misses a BCC share that stretches the
       period to 14,000, and no scheduler event can be checked at the ports.
     - serious
     - The measure is defined from the coded-bit port alone (idle and busy
       cycles, first beats), and its reset limit is derived in the
       specification. The probe tables were measured again on the 1.2 RTL.
     - ``overrun``: workload with idle gaps, BCC share above a quarter and
       the probe tables, at a paced and a full-rate source
   * - E2
     - Radio A at the 3.2 us guard interval with B and C at 0.8 us puts a
       second B and C symbol into some radio A intervals, and a radio A stopped
       for 60 us collects the others' work into one interval. Both flag
       falsely.
     - serious
     - Both are never-flag cases. A ``CONTROL`` write that stops a radio ends
       its interval, and an interval closes at a second symbol of another
       radio. The same rule keeps a change of arrival order from flagging,
       which a first RTL showed on the 1.2 workload (14,972 busy cycles in
       one radio B interval).
     - ``overrun``: paced source with the guard-interval mix, and a radio
       stopped, rewritten and restarted while the others run; ``workload``
       with its change of order
   * - E3
     - The ECO's repair resizes and moves start cells and replaces the fill,
       while the first text listed under ``except`` only the cells that the
       patch removed and the flops that it added, so the placement keep
       fails.
     - serious
     - Repair of failing paths only, by sizing in place and new buffers. The
       except list names each start cell that the repair touched, as the stage
       prints it, generated and committed with its generator, and the fill
       by pattern.
     - The frozen check of ``signoff/tone_mapper_overrun.toml`` under the
       release bars
   * - E4
     - The first text edited ``rtl/`` in place and rebuilt the base from the
       repository's history or a committed database, which a shallow clone
       cannot do and which changes the frozen design's RTL.
     - serious
     - ``rtl/``, ``tb/`` and the 1.2 scripts stay unchanged. The RTL and bench
       changes are patches in ``eco/overrun/`` that make applies to a copy,
       with their own sign-off configuration. The rebuilt base is compared
       with the 1.2 record's checksums.
     - ``make release`` from a clean checkout, with ``make check-base``
   * - E5
     - Setup and hold repair after the incremental route with no route after
       it leaves new buffers unrouted, and the router also moves nets whose
       pins did not change.
     - serious
     - The stages are patch, legalization, incremental route with the clock
       trunks held, extraction, repair, route again, antenna repair, crowded
       trunks, fill and GDS. The record lists the nets rerouted whose pins
       did not change.
     - The routing, antenna, DRC, LVS and slack checks of the ECO
       configuration, and its frozen check's ``nets_rerouted``
   * - F1
     - With the 1.3 bench locked, any landing before the fold fails the
       lock check, and a rebuild of releases 1.0 to 1.3 beside the new lock
       fails it too, since their ``tb/`` holds the bench of their own time.
     - serious
     - The fold is the first landing of release 1.4. The README says that
       each earlier release was signed off with the bench of its own commit.
     - The landing checks' lock step on the fold (the top's
       ``--only lock,design,bench,coverage,mutants`` run on 352cefb passes
       its lock check)
   * - F2
     - A cap of 27,000 routed top cells leaves 3,309 repair buffers, 44%
       fewer than 1.2's 5,923, while the records show only 1,503 short nets
       that sizing removes, and the partition's sizing cut its limit buffers
       by about a quarter. The cap would force the fallback or give up setup.
     - serious
     - A cap of 28,100: 1.2's other cells, the monitor's 598 synthesized
       cells and 4,420 repair buffers.
     - ``runs/release-1.4.rst``, repair buffers by cause in 1.3 and 1.4
   * - F3
     - The partition's design description lists the top's sources for its
       bench. After the fold the top instantiates the monitor, which that
       list lacks, so the partition's bench, its whole run and the top's
       level check fail.
     - serious
     - The fold adds ``rtl/top/overrun_monitor.sv`` to every design
       description that lists the top's sources.
     - The partition's bench step in the landing checks; its whole run in
       ``make release``
   * - F4
     - A top power below 1.3's 26.2 mW works against driver sizing: the
       partition's 1.2 sizing raised register and logic power more than the
       removed buffers saved (+0.34 mW).
     - serious
     - At most 26.7 mW for the top's own cells, with the registers', logic's,
       buffers' and clock tree's shares before and after.
     - The top's power figure in ``runs/release-1.4.rst``
   * - F5
     - Removing all that the build does not run would delete the generator
       of the ``overrun`` cases, which their first lines name, and
       ``scripts/repair_causes.py``, which this release uses.
     - serious
     - Only the ECO's patches, layout stages, frozen list and configuration
       leave; the case writer moves to ``model/make_overrun_cases.py``, and
       scripts that records use stay.
     - ``model/test_symbols.py``, which writes the ``overrun`` cases again
       and compares them and their first lines with the committed files
       (seen to fail on a changed first line)
   * - G1
     - Both clock stages take each macro pin off the tree and hang it on a
       buffer fed from a leaf driver's input. With the gate in the RTL the
       gate is left without a load and every macro is clocked in every
       cycle, with no saving and a netlist whose macro clocks differ from the
       RTL's. The RTL unit check cannot see it.
     - serious
     - The stages take the gate off the tree, hang it where the buffer was
       fed, and put the macro pin on a buffer behind the gate. A check of
       each final DEF shows every macro pin behind a gate of its own whose
       enable is the macro's chip enable.
     - ``scripts/macro_clock_check.py`` in the own checks of both levels
       (seen to fail on every macro of both 1.4 layouts, and its tests);
       the power figures in ``runs/release-1.5.rst``
   * - G2
     - An ICGx1 on a 25 fF pin leaves an edge far over the 50 ps clock
       limit. Behind the existing buffer, each macro pin comes 33 to 42 ps
       later at SS, the partition's skew over registers and SRAM pins rises
       toward 50 to 60 ps against 40 ps, and hold at the macro inputs loses
       15 to 20 ps at FF.
     - serious
     - The gate is sized up and fed one level above the leaf driver, so the
       macro pins arrive close to their registers. Skew stays within 40 and
       100 ps, and the record gives the macro pin arrivals beside 1.4's and
       the hold slack at the macro pins. The partition cap allows hold
       buffers, counted by cause (19,550 cells).
     - The clock, slew and slack checks of both sign-off runs; the own skew
       and insertion check; ``make macro-timing-partition`` and
       ``macro-timing-top``
   * - G3
     - Targets of 48, 20 and 212 mW against an estimate near 42, 16 and
       185 mW would pass with two banks of a partition left ungated.
     - serious
     - Each target is the estimate from the measured enable counts plus
       0.5 mW a partition and 0.3 mW at the top, set before the first
       layout run.
     - The power checks of both sign-off runs against
       ``runs/macro-clock-power.rst``
   * - G4
     - The chip's supply plan takes the larger of the TT workload and the
       FF_eol flat estimate, which uses the timer's default activity and
       clocks every macro pin in every cycle, so the saving never reaches
       the plan.
     - serious
     - The flat estimates use the workload's activity on the gated macro
       clocks, and the integration notes give 1.5's current per rail beside
       1.4's.
     - The power table of ``doc/integration.rst`` from the release build
   * - G5
     - A mutant that only opens a macro gate wider survives the locked
       bench, since a clocked cycle with the chip enable low does nothing.
     - minor
     - Such a survivor is named in the record with the unit-bench clock
       check that catches it.
     - The unit benches' gate check, seen to fail on a gate held open and
       on a gate driven by another bank's enable
   * - G6
     - The rule that a clock gate's enable includes the reset does not fit
       the macro gates.
     - minor
     - The specification states the exception (a macro holds no reset
       state, and its chip enable is low through a reset).
     - The four-state reset check
   * - G7
     - The sign-off power run gives each instance's internal, switching and
       leakage power only, so the macros' clock-pin share cannot be read
       from it.
     - minor
     - The clock-pin share is computed as 2 x 1.345 pJ per clocked cycle
       and marked as an estimate.
     - The power table of ``runs/release-1.5.rst``

Overrun monitor cases
---------------------

Each case was seen to pass in the ``overrun`` run of the patched bench, on
the patched RTL of release 1.3, which release 1.4 keeps as its RTL and bench,
and each count is checked by the bench's model of the monitor, which runs in
every run of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Item
     - Case and expected outcome
     - Covered by
   * - M1
     - Sustained workload at full rate in both orders, with the change of
       order: never flags
     - ``workload``, which also requires that the model counts no overrun
   * - M2
     - Idle gap between packets and the guard-interval mix at a paced
       source: never flags
     - ``overrun``, guard-interval mix and idle gap
   * - M3
     - Radio stopped, its tables rewritten and restarted while the others
       run: never flags
     - ``overrun``, stop, rewrite and restart
   * - M4
     - Probe tables of 224 and 256 RU26 entries, full rate and paced: keep up
       on the 1.2 RTL and so never flag (moved from the flagged list)
     - ``overrun``, cases ``overrun_ru26_224`` and ``overrun_ru26_256``
   * - M5
     - BCC on every tone of one partition, full rate and paced at one set
       per 13,600 cycles: flags
     - ``overrun``, case ``overrun_bcc_share``
   * - M6
     - Limit 0, every interval overruns; limit 65,535, none
     - ``overrun``, limit 0 and limit 65535 (2,000 busy cycles; the edge at
       65,536 busy cycles is covered only by the monitor's unit bench)
   * - M7
     - ``OVERRUNS`` at saturation, with an overrun and a length error in
       each cycle
     - ``overrun``, saturation
   * - M8
     - Interrupt and its enable, and three radios overrunning in one cycle
     - ``overrun``, interrupt and three radios
   * - M9
     - Radio stop during an interval: no overrun, an earlier one stands
     - ``overrun``, radio stopped during an interval
   * - M10
     - Counter clear, ``IRQ_STATUS`` write of 1 and limit write in the cycles
       of new overruns
     - ``overrun``, writes during overruns
   * - M11
     - Core reset, fabric reset and both in mid-interval, each with an
       access in the first cycle after it ends
     - ``overrun``, the three resets; ``reset_core``, ``reset_fabric`` and
       ``reset_both`` with the model
   * - M12
     - One partition's ``status_idle`` stuck at 1 (``STATUS[3]``), which the
       1.2 bench did not catch
     - ``overrun``, STATUS[3] with one partition carrying a slow BCC lane;
       failed with the fault put in by hand for each partition, and caught
       by the mutant check
