RTL freeze
==========

The RTL of both levels is frozen at commit d875c2a. From here on, a change to
``rtl/`` needs a reason from a report, a review or a failing test, and the
commit that makes it names that reason.

Last changes before the freeze
------------------------------

The last changes came from the top's first global route, the second reading
of the plan (P2 and P3 in the design review) and the sign-off command's
mutant check:

* The stream parser's bit counting, packers and entry fetch were cut into
  short register stages, because the first route of the top failed setup by
  33 ps inside the parser.
* Radio B and C symbols take one half of a buffer, so the period no longer
  depends on the order in which the radios arrive.
* A radio stop takes effect after the symbol whose first beat was taken
  before it, and later symbols of the stopped radio are dropped at one beat a
  cycle.
* The AHB slave loads its request bundle one ``hclk`` cycle before it raises
  the request, because the unmutated run of the mutant check showed a write
  of data taken from a bus already in reset.
* Two checker assertions are armed at the first reset, since they fired from
  random start states.

State at the freeze
-------------------

=====================================  ==================  ==================
Figure                                 tone_partition      tone_mapper
=====================================  ==================  ==================
Synthesized cells                      15,891              36,130
Planned cell limit (size check, 1.5x)  48,000 (72,000)     28,000 (42,000)
Layout estimate at synthesis           met, 2 ps to spare  missed by 84 ps
Bench runs                             through the top     11 of 11 pass
Lines and branches covered             98.4%, 97.5%        98.3%, 96.7%
Mutants caught, all and control        28 of 30, 16 of 20  27 of 30, 17 of 20
Sustained period, both orders          12,232 cycles       12,232 cycles
=====================================  ==================  ==================

The partition's figures come from its whole sign-off run on commit 7d79adc
and the top's from ``signoff run --only lock,design,bench,coverage,mutants``
on the frozen RTL. The layout estimate is the synthesis tool's own, with
wires, clock tree and port buffers guessed. The top's miss lies on the
``hresetn`` bound into the fabric reset synchronizer through the test-mode
bypass, which the layout meets (see ``runs/top-route.rst``). The top's own logic has more than twice the 14,000 cells
that the plan estimated, mostly in the pipelined parser, and stays within the
size check's bar. The measured cell area of each level and the partition
outline that 52% gives are in ``runs/area.rst``.

Not covered at the freeze
-------------------------

* Random start states beyond the sign-off command's seeds were tried only on
  the RTL, in Verilator with seeds 1 to 5.
* The surviving mutants are not chased further, because both levels are above
  the bars. The partition's are a constant of the BCC row bound
  (``partition_address_unit.sv`` line 145), the bank read enable and the
  data buffer select held at 1 (``partition_store.sv`` lines 76 and 105) and
  one bit of the output queue's count (``partition_output_queue.sv`` line 98).
  Why the bench does not see them was not analysed for this freeze.

Release 1.1 changes the lane aligner, pass scheduler, register file and top
level under this rule. The reason is the cell inventory of release 1.0
(``runs/area.rst``, Cells that serve no function), which lists constant,
copied and unused registers in these units and the partitions' unread
``status_idle``. Commit 33d404a removes those registers, and commit 01d847d
shows ``status_idle`` in ``STATUS[3]``. Every output port kept its value at
every clock edge in the bench runs and model cases, apart from that bit (see
Functionless registers removed in 1.1 in ``runs/area.rst``). On commit 64895d5
``signoff run --only lock,design,bench,coverage,mutants`` passed all eleven
bench runs with ``bench_period_cycles`` at 12,232, covered 98.5% of lines and
97.1% of branches, and caught 28 of 30 mutants and 18 of 20 in control logic.
Three survivors are the pass scheduler's known ones, now at lines 162 and 284.
The fourth, ``status_idle`` of ``u_partition1`` stuck at 1, is new because the
bit is now read, and the smoke test fails on it.

Stream parser rebuilt for release 1.1
-------------------------------------

The stream parser was rebuilt under the freeze rule. The reason is the cell
inventory of the Standard-cell area and outline record, where the parser held
28,662 of the top's 36,122 synthesized cells and carried constant and copied
registers (``radio_mapped[3]``, ``radio_dropped[3]``, ``staged_constants``,
``constants``, ``select_held``, ``rotate_amount``, ``compact_shift_lead``, the
entry fetch's counters and each packer's ``word``). The specification's
section came first (a471c7c), and the RTL followed in these commits:

=======  ==================================================================
Commit   Change
=======  ==================================================================
f0e13b4  One frame stage and eight rotate-and-merge packers replace the four
         registered stages of each packer, and the coded port ends in plain
         flops
7ccb3d6  Each packer's count is formed as its beat enters the frame stage,
         because the worst path of f0e13b4 ran through the count
faa17fa  The registers that a synthesis with the default register policy
         listed as constant, equal or unread are removed
=======  ==================================================================

The ports and the contract with the rest of the top are unchanged. Only
``design.json`` lost the deleted ``group_compress.sv``, and ``tone_mapper.sv``
was not touched. On faa17fa,
``signoff run signoff/tone_mapper.toml --only lock,design,bench,coverage,mutants -j 4``
gives:

================================  ==================  ==================
Figure                            Release 1.0         faa17fa
================================  ==================  ==================
Synthesized cells of the top      36,122              21,635
Bench runs                        pass at sign-off    15 of 15 pass
Sustained period, both orders     12,232 cycles       12,160 cycles
Lines and branches covered        98.3%, 96.7%        98.3%, 96.9%
Mutants caught, all and control   28 of 30, 17 of 20  29 of 30, 16 of 20
================================  ==================  ==================

The release 1.0 figures are those of its release record. The mutants are
drawn anew from the changed RTL, and the surviving ones of faa17fa all lie
outside the parser (pass scheduler, AHB slave and symbol queue). The model comparison (``tests/top/run_cases.sh``)
passes all 11 cases, and the parser's own unit bench (``tests/parser/run.sh``)
passes. The alternatives weighed, the synthesis figures and the register check
are in the Stream parser area record.

Overrun monitor folded in for release 1.4
-----------------------------------------

Release 1.3 added the overrun monitor as a functional ECO: its RTL and bench
changes stood as patches applied to a copy, and the routed 1.2 top was patched
(``runs/release-1.3.rst``). The reason for this RTL change is that ECO. For
release 1.4 the patched copy that release 1.3 builds from commit 45007b7
becomes ``rtl/``, ``tb/`` and ``design.json``: ``rtl/top/overrun_monitor.sv``
is new, and ``ahb_slave.sv``, ``register_file.sv`` and ``tone_mapper.sv``
change as the patch changed them. ``diff -r`` of ``rtl/`` and ``tb/`` against
the patched copy in that commit's build (``build/overrun/src``) is empty, as is
the comparison of ``design.json``, and the bench equals the locked one. The
register map is that of release 1.3, so ``ID`` stays 0x544D_0103. The
partition's design description lists the monitor among the top's sources for
its bench, which instantiates the top, and runs ``overrun`` too; the
partition's own sources are unchanged.

On commit 352cefb,
``signoff run signoff/tone_mapper.toml --only lock,design,bench,coverage,mutants -j 6``
gives:

================================  ==================  ==================
Figure                            Release 1.3         352cefb
================================  ==================  ==================
Bench runs                        12 of 12 pass       12 of 12 pass
Sustained period, both orders     12,160 cycles       12,160 cycles
Lines and branches covered        98.6%, 97.5%        98.6%, 97.5%
Mutants caught, all and control   29 of 30, 18 of 20  29 of 30, 18 of 20
================================  ==================  ==================

The release 1.3 figures are those of its record, taken on the patched copy.
The three survivors named by the run lie in the pass scheduler
(``pass_scheduler.sv`` lines 162 and 284), as in release 1.3.

Release 1.5
-----------

The reason for the release 1.5 change is the power of release 1.4
(``runs/release-1.4.rst``, Power). At TT on the workload the block draws
255.7 mW, 57.4 mW in each partition and 26.3 mW in the top's own cells, of
which the RU and user tables take 18.28 mW. The PDK's macro views charge
1.345 pJ on each edge of the clock pin with no condition on ``ce_in``, so each
of the 36 macros draws about 2.69 mW from its clock pin at 1.0 GHz in every
cycle, whether or not it is accessed. The store enables a bank only on a
write or on a read of its buffer, and the table store enables a table only on
a command, so most of that power is drawn in cycles in which the macro does
nothing.

Each macro is therefore clocked through a gate of its own behind the clock
gate wrapper, in ``partition_store.sv`` (eight banks) and ``table_store.sv``
(four tables, which now takes ``scan_en``). The gate's enable is exactly the
macro's existing chip enable, and its test enable is ``scan_en``.

The access counts then showed that 62% of the bank reads in the workload
fetch a word that the gather never uses, because every step read all four
banks of its buffer while an LDPC step takes its bits from at most three words
and mostly from one or two (``runs/macro-clock-power.rst``). The read enable of
each bank is therefore narrowed to the words that the step uses: the address
unit registers a four-bit bank mask beside the window's first word, all ones
for BCC, and the store enables a bank on a read only where its bit is set
(specification, Bank reads). The ports, the register
map (``ID`` stays 0x544D_0103), the bench and ``design.json`` do not change.

First access after a fabric reset
---------------------------------

A write in the first address phase after ``hresetn`` could be answered ERROR
and still be performed where ``rst_n`` was released a few ns after it
(``runs/fabric-reset-access.rst``). ``reset_control.sv`` now gives the AHB
slave a flag that rises two ``hclk`` cycles after the fabric's synchronized
reset ends, once the core's reset state has passed its synchronizer, and
``ahb_slave.sv`` holds the access in its data phase until then. The ports,
the register map (``ID`` stays 0x544D_0103), the bench and ``design.json``
do not change. The partition's RTL does not change.
