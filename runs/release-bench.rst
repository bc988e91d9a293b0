Partition status checks at a release
====================================

The partition is tested through the top's bench, where the four partitions
stand inside the design. The top leaves ``status_idle`` unread, so the
partition's configuration carried a second bench that drove one partition
alone and checked its idle and release status. A release counts only the
design's own bench, so that second bench did not count there.

Function checks at 62ec564
--------------------------

The function group was run on the partition's configuration as committed. The
sign-off command refuses ``--release`` together with ``--only``, so the
release count was taken from a copy of the configuration without the second
bench, kept in the build folder. The run with the second bench already said
what a release would count:

.. code-block:: text

   note: lines: 98.4% by the design's own bench alone, which is what binds at a release
   note: all: 93.3% by the design's own bench alone, which is what binds at a release
   note: control: 80.0% by the design's own bench alone, which is what binds at a release

Without the second bench, two mutants survived:

.. code-block:: text

   note: survivor 10 (all): rtl/partition/tone_partition.sv:438: u_job_queue.queue_empty
         inverted in 'queue_empty & !busy', in the logic of status_idle
   note: survivor 106 (control): rtl/partition/tone_partition.sv:438: 'queue_empty & !busy'
         stuck at 0, in the logic of status_idle

Both bars still passed and coverage was unchanged, but a release kept no check
of ``status_idle`` at all.

Fix
---

Every run of the top's bench now also drives a fifth partition,
``partition_alone``, from its own ports beside the design. It repeats the
sequence of the former second bench: idle after reset, one inactive RU26
descriptor on buffer 1 held back by ``point_ready``, then drained. It checks
``status_idle`` in each phase, that the 12 entries carry no tone and one last
entry, and that buffer 1 and no other is released in exactly one cycle (the
former bench accepted a release of either buffer). Its clock stops after about
130 cycles, and a run that ends before the check is done fails.

A separate copy is needed because the design check rejects a bench that reads
a partition port inside the design, by a hierarchical name or by a bound
checker alike:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/tone_mapper_tb.sv:107 dut.u_partition0
   fail bench/inside: 1 places where the bench reaches inside the design: tb/tone_mapper_tb.sv:110 bind tone_partition

The bench check lists the copy among the tested ones (``tested through a level
above, as tone_mapper_tb.partition_alone, tone_mapper_tb.dut.u_partition0``
and the other three). The runs and their output are otherwise unchanged, and
the workload still prints ``FIGURE period_cycles 12232``. The second bench was
then removed, because the main bench makes every one of its checks.

Each new check was seen to fail on one run (``ldpc_sizes``) of the bench,
built with a broken copy of the RTL or of the bench in the build folder:

=============================================  ==================================================
Broken copy                                    Failure
=============================================  ==================================================
``queue_empty`` inverted in ``status_idle``    status_idle low, or an output active, after reset
``status_idle`` held at 0                      status_idle low, or an output active, after reset
``credits_full`` left out of ``status_idle``   status_idle high while entries wait
``status_idle`` held low after its first fall  status_idle low after the entries drained
release of buffer 1 on ``!bank_buffer``        buffer 1 must be released once, in one cycle, ...
invalid lane tone 5 instead of 0               an entry of an inactive descriptor carries a tone
``job_ready`` held at 0                        job_ready never rose
the alone sequence started after 10 ms         the check did not finish
=============================================  ==================================================

Results
-------

Partition function checks (design, bench, gatesim, coverage, mutants), all
with the default draw:

==========================  ===================  ===================  ===================
Figure                      62ec564              62ec564, release     ce47f0a
                            (second bench)       count                (main bench only)
==========================  ===================  ===================  ===================
Lines                       98.4%                98.4%                98.4%
Branches                    97.5%                97.5%                97.5%
Mutants, all modules        29 of 30             28 of 30             29 of 30
Mutants, control logic      17 of 20             16 of 20             17 of 20
Gate-level runs             22 of 22             not run              22 of 22
bench_period_cycles         12232                not run              12232
==========================  ===================  ===================  ===================

At ce47f0a the configuration has no second bench, so a release counts the same
benches as the run above. The four remaining survivors (the address unit's
``lane_min_row``, the two extra bank reads of the store and the output queue's
``count_taken[4]``) are those traced in First mutant draws, and no new one
appeared.

The top's function checks, which run the same bench, gave the same figures
before and after: lines 98.3%, branches 96.7%, 28 of 30 mutants over all
modules and 17 of 20 in control logic, with the same five survivors, and 22 of
22 gate-level runs at ce47f0a. The top has no second bench, so a release counts
the same.

Not run
-------

A whole release run of either level. The four partitions inside the design
still have no check of ``status_idle`` in live traffic, since no port of the
top shows it. The copy alone checks one inactive descriptor.
