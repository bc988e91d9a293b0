First mutant draws
==================

The mutant check ran on both configurations once the bench passed, with the
sign-off command's default draw. Each survivor was reproduced from its
``.cmd`` file and either given a test that fails on it or traced to show that
no port can see it. The design and the draw were left as they were.

The line numbers below are those of the RTL at the time. For the present RTL,
Mutant survivors of the frozen RTL supersedes this record.

=========  ======================  ======================  =======================
Level      All modules             Control logic           Coverage, lines/branches
=========  ======================  ======================  =======================
top        29 of 30 (96.7%)        17 of 20 (85%)          98.3% / 97.0%
partition  28 of 30 (93.3%)        16 of 20 (80%)          98.4% / 97.4%
=========  ======================  ======================  =======================

Survivors that got a test
-------------------------

* Output queue slot written with no valid entry
  (``partition_output_queue.sv:44``). It shows only when a queue is completely
  full, where the write pointer reaches the head. The backpressure run now
  takes one precoder beat in 32 for a while, which holds every queue full.
* Radio busy decode in the pass scheduler (``pass_scheduler.sv:138``). Hunting
  it led to a real fault in the stream parser: a radio showed stopped while its
  second symbol in a row was still being written. The tables run now stops a
  radio in that state and failed before the parser was fixed.
* Reset bypass of the partition's synchronizer (``reset_sync.sv``). The last
  core reset of the reset_core run now runs with ``test_mode`` high.
* ``status_idle`` in the partition (``tone_partition.sv:438``, two mutants).
  The top leaves the port unread, so the partition's configuration carries a
  second bench, ``partition_status_tb``, that checks it.

Survivors that no port can see
------------------------------

These were traced by hand and stay as survivors. Each entry gives the reason.

* ``pass_scheduler.sv:138``, PASS state in ``gather_active``: the flag is
  already 0 whenever PASS is entered, because reset and every state that
  leads to PASS clear it.
* ``entry_fetch.sv:168``, COUNT case in ``remainder``: the mutant reloads
  ``remainder`` from the same ``round`` in two other states, and ``round`` is
  written only in SIZE and read only at PUSH, so the queued value is the same.
* ``ahb_slave.sv:172``, ``core_in_reset`` in the bundle load: the extra load
  happens only in the START cycle after the core enters reset, and the core
  reads the bundle only after a request rises, which always comes with a fresh
  load.
* ``partition_address_unit.sv:145``, ``lane_min_row`` 3 to 2: it moves a
  64-QAM BCC window down by at most one word. The model shows that the group's
  bits then still lie within 142 bits of the window's start in every RU size,
  rotation and offset, against 256.
* ``partition_store.sv:76`` and ``:105``, an extra read of bank 0 and a reload
  of ``data_buffer``: the bank data register loads only in the cycle after a
  real read, from that read's data.
* ``partition_output_queue.sv:98``, ``count_taken[4]`` stuck at 0: with 13
  credits the count never exceeds 13, so bit 4 is never set.

Not tested
----------

ERROR responses for an access while the core is in reset arrive one wait state
later under the mutant of ``ahb_slave.sv:129``. The interface leaves the number
of wait states free, so no test can catch it.
