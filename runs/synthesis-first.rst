First synthesis
===============

Both levels were synthesized with ``make synth-partition synth-top`` on the aged slow libraries
(``SS_eol``), at 1.0 GHz with the functional constraints and four threads. The top was built with
``tone_partition`` as a black box, since the partition has no timing view yet. The RTL was still
being written during the run, so the figures below describe work in progress and will move.

Results
-------

Area is in um2 and includes the macros. Slack is for the core clock, first by the synthesis estimate
of the layout and then by ideal clocks with wires by fan-out, before any repair.

============== ======== ========= ========= ============ ============ ============ ==========
Level          Cells    Registers Area      Std-cell     SLVT share   Estimate     Ideal WNS
                                            area                                   / TNS (ps)
============== ======== ========= ========= ============ ============ ============ ==========
tone_partition 15,366   3,017     7,699.8   2,196.0      4.7%         met, +1 ps   -25.6 / -38
tone_mapper    27,182   4,323     4,760.7   3,653.5      3.5%         met, +1 ps   -47.4 / -261
============== ======== ========= ========= ============ ============ ============ ==========

The partition is well under its estimate of 24,000 cells, at 0.143 um2 a cell against the planned
0.13. The top's own logic is about twice its estimate of 14,000 cells and just under the planned
28,000. The stream parser alone holds 21,727 of them.

Cells per module
----------------

Cells are counted per instance of the level, with everything below it (the buffer banks fall under
``u_store``, the packers and the entry fetch under ``u_stream_parser``). Own cells are the level's
glue logic, and at the top they include the four partition boxes.

======================= ======== ======================= ========
Partition instance      Cells    Top instance            Cells
======================= ======== ======================= ========
u_gather                4,828    u_stream_parser         21,727
u_select                2,036    u_lane_aligner          1,716
u_output_queue          1,579    own                     1,291
u_lane_control          1,398    u_pass_scheduler        1,105
u_address_unit          1,379    u_register_file         640
u_store                 1,261    u_table_store           332
u_qam_mapper            1,244    u_ahb_slave             278
u_job_queue             925      u_symbol_queue          79
own                     713      u_reset_control         14
u_reset_sync            3
======================= ======== ======================= ========

Longest paths
-------------

With ideal clocks the partition misses by 25.6 ps on one path, from
``u_lane_control.stride_pair[0]`` to ``u_lane_control.following_pair_address[15]``. It is a 16-bit
address sum built as a chain of full adders and OR gates (966 ps against 940 ps required). Two more
endpoints of the same kind miss, ``following_pair_address[14]`` by 8.9 ps and ``step_address[14]``
(from ``stride_inner[0]``) by 3.1 ps. The estimate's latest path runs from
``u_lane_control.step_half[2]`` to ``u_address_unit.address_product[0][1][5]``.

At the top the worst path starts at the port ``precoder_ready``, whose 400 ps budget leaves 540 ps
for an inverter tree, a compare and a 3-bit count into ``u_lane_aligner.pass_count[2]`` (-47.4 ps).
Registering ``precoder_ready`` first would remove it. Next come ``u_pass_scheduler.user_first[1]`` to
``u_pass_scheduler.word_pointer[20]`` to ``[24]`` (-15.5 ps) and, by the estimate, the packer's
``fill[1]`` to ``word[1]`` in ``u_stream_parser.g_packer[1].u_packer``.

Crossing constraints
--------------------

In the first top run the crossing exceptions matched no register. The hierarchical view that
synthesis reads names registers with ``/`` between levels, while the flat netlist uses ``.``, and
the patterns allowed only the dot. The crossing paths were therefore timed as plain paths between two
unrelated clocks, and the latest path ran from ``u_ahb_slave.request_address[3]`` into
``u_register_file.state[1]``. The patterns now accept both separators. A timing session on the top
netlist then found 46 fabric and 36 core source registers (the request flag and bundle, the
acknowledge, the response bundle, the interrupt and both reset synchronizer outputs). Every one of
the 175 endpoints from hclk to clk and the 39 from clk to hclk lies under the 1,000 ps bound, and no
hold check is left between the two clocks in either mode.

======================== ======================================= ==========================
Top, same RTL            First run                               Patterns fixed
======================== ======================================= ==========================
Crossing exceptions      none applied                            4, over 82 registers
Estimate at 1,000 ps     missed by 75 ps                         met, +1 ps
Latest path              request_address[3] to state[1]          inside the stream parser
Cells                    29,440                                  29,327
======================== ======================================= ==========================

Equivalence and grade
---------------------

The partition netlist was proved equal to its RTL with ``make eq-partition``, with scan_en held at 0
and ``scan_out`` removed, in about 5 s. A job that pairs registers one to one ended without a
verdict, because the netlist's flops do not pair by name with the reference's register words, so the
job compares in replace mode. To try the job on a scan netlist before the flow stitches one, 60 flops of a copy were swapped
to scan flops in one chain, with ``scan_out[0]`` gated by scan_en. That copy was proved equal as well,
and a second copy with one scan enable wired to test_mode was found different, as it should be.
The grade wrote 30 libraries (2,539 delay tables of each kind in an AO library, 37 in INVBUF).
It scales the transition tables with the delay tables, because an aged driver slows its output edge
as much as its delay, and it moves the few negative delays of the fast libraries later by 6% of their
size. The macros' typical views are copied unscaled, since their aging is in the late derate. A run on three damaged copies (an unknown group, a file cut short and a table missing a row)
failed on each with the group and line named. The log lines are kept in the tools folder.

Not checked
-----------

Synthesis does not time hold, the fast corner or the shift mode. The top was timed without the
partitions' views, so paths into and out of them are not covered. Both SDC files passed the early
sign-off checks (constraints, exceptions, SDC) in both modes on these netlists, but only with port
limits added to a local configuration, since the project's configurations do not exist yet.
