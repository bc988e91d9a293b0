Gated macro clocks
==================

This record follows the work towards release 1.5: every SRAM macro clocked
through a gate of its own, opened by the macro's chip enable, and both levels
implemented again. Release 1.5 is not made. The last commit of this work is
signed off on the development build only (Sign-off of the candidate, below),
no clean clone has run ``make release`` on it, and two cell targets are
missed. The power targets and the measurements that set them are in
``runs/macro-clock-power.rst``.

RTL
---

Each of the eight banks (``partition_store.sv``) and the four tables
(``table_store.sv``, which now takes ``scan_en``) is clocked through a
``clock_gate`` whose enable is exactly the macro's chip enable and whose test
enable is ``scan_en``. The reset stays out of these enables, as the
specification states for the macro gates alone. The access counts then showed
62% of the bank reads fetching words that nothing used, since every step read
all four banks of its buffer, so each bank's read enable was narrowed to the
words that an LDPC step can use (specification, Bank reads). The reason and
the files are in the RTL freeze record (Release 1.5).

.. table:: Function checks on the gated RTL with the narrowed reads

   =====================================  =========================  =========================
   Check                                  Release 1.4                This work
   =====================================  =========================  =========================
   Bench runs, top                        12 of 12                   12 of 12
   Lines and branches, top                98.62%, 97.45%             98.63%, 97.47%
   Mutants caught, top (all, control)     29 of 30, 18 of 20         29 of 30, 18 of 20
   Partition unit bench with gate check   no gate check              BENCH PASS, 8 banks
   Top smoke bench with gate check        no gate check              SMOKE PASS, 36 macros
   Gate self-test (make gate-selftest)    none                       11 passed, 0 failed
   Bank use check (make bank-use)         none                       12 runs, no used bank unread
   Bank use self-test                     none                       4 passed, 0 failed
   Four-state reset check                 XCHECK PASS                XCHECK PASS
   =====================================  =========================  =========================

The top's figures come from ``signoff run signoff/tone_mapper.toml --only
lock,design,bench,coverage,mutants`` on 37f3cd9 and the landing checks' dry
run. The three surviving mutants lie in the pass scheduler, as in release 1.4
(``pass_scheduler.sv`` lines 162 and 284). No mutant of the draw fell on a
macro gate or on the bank mask, so no survivor of the kind that only opens a
gate wider came up; the unit benches' gate check would catch one, since it
fails on a gate held open, on a gate driven by the next macro's enable and on
a gate without its test enable, at a bank and at an RU table.

Clock stages
------------

Both clock stages used to take each macro pin off the tree and hang it on a
BUFx12f fed from the nearest leaf driver's input. Left as it was, that step
would leave the new gates without a load. The trials that led to the present
stages are in ``runs/runs.csv`` (rows ``gate-*``); each was judged on its
routed partition with a timer session of its own (late arrivals at SS_eol over
every register and bank clock pin, with the routed parasitics):

.. table:: Partition clock stage trials

   ====  ==============================================  =========  ==========  ======  ==================
   Run   Macro branch                                    Skew (ps)  Slew miss   Cells   Flow setup (ps)
   ====  ==============================================  =========  ==========  ======  ==================
   P4    ICGx2 and BUFx12f at the pin, leaf driver's     40.8       none        19,307  +105.9
         input
   P7    the same fed one level higher                   n/a        2 (54 ps)   n/a     +111.3
   P9    a BUFx12f feed buffer beside the buffer one     32.5       none        19,098  +100.9
         level higher, ICGx2 and BUFx12f at the pin
   P11   P9 on the narrowed reads                        39.4       none        19,821  +77.3
   P14   ICGx8DC at the pin, leaf driver's input         33.8       4 (79 ps)   19,906  n/a
   P15   ICGx8DC at the pin behind the feed buffer       30.3       none        19,769  +77.1
   P16   P15 with four sizing rounds and the 1.2 pins    29.2       none        19,666  +63.2
   P17   P16 with an SLVT feed buffer where the largest  28.5       none        19,666  +73.5
         size still read over 40 ps
   ====  ==============================================  =========  ==========  ======  ==================

An ICGx2 behind a buffer adds about 25 ps to each bank, and the north banks'
pins lie 40 um beyond the band where the tree's buffers stand, so a gate hung
on a trunk net one level higher sees a slower edge than the 50 ps clock limit.
The ICGx8DC drives the 25 fF pin itself with a 38 ps edge, about the delay of
the old buffer, and its own feed buffer keeps its 5.9 fF clock pin off the
long trunk net. The top hangs each table's ICGx8DC the same way, on the input
net of the buffer that drives the nearest leaf driver: fed from the nearest
buffer of that level instead, one table hung near the root of the top's
deeper tree and came at 192.7 ps against 1.4's 353 ps.

``scripts/macro_clock_check.py`` reads each final DEF and passes both levels
of the candidate (``MACRO CLOCKS: PASS, 8 of 8`` and ``4 of 4``). It failed on
every macro of both 1.4 layouts, and its tests fail an ungated macro, two
macros on one gate, a gate on another enable or on a buffered copy of another
enable, and a register on a gated clock. It accepts a chip enable and a gate
enable that are buffered copies of one net, since the slew and hold repairs
buffer ``ce_in`` on some banks, and it names those buffers.

.. table:: Macro clock pins of the candidate beside release 1.4 (make macro-timing-partition, macro-timing-top)

   ===========================  =====================  =====================  ======================
   Macros                       SS_eol late (ps)       FF_eol early (ps)      FF_eol hold at inputs
   ===========================  =====================  =====================  ======================
   Banks, release 1.4           165.1 to 172.9         83.4 to 90.0           20.2 to 35.2 ps
   Banks, candidate             141.6 to 165.0         70.9 to 87.1           17.1 to 32.0 ps
   Tables, release 1.4          353.0 to 356.2         180.7 to 182.0         28.9 to 35.2 ps
   Tables, candidate            341.9 to 344.3         177.7 to 179.3         17.6 to 23.1 ps
   ===========================  =====================  =====================  ======================

The hold figures are those of the project's timer session; sign-off reads up
to 7 ps more at some ``addr_in`` pins of release 1.4.

Partition pins, cells and timing
--------------------------------

With the new netlist the floorplan's ``place_pins`` moved 267 of the
partition's 287 signal pins (seen on be83266 by ``scripts/compare_views.py``
against the 1.4 abstract). The partition now holds them where release 1.2 put
them (``flow/tone_partition/pins.tcl``, written by ``scripts/pin_places.py``
from the 1.4 layout), and the comparison of the candidate's abstract with
1.4's finds no pin moved by more than 0.0011 um.

The partition's cell target is 19,550 placed cells without taps and fill. The
gated netlist alone routed at 19,098 (P9). The narrowed reads came out of
synthesis at 16,013 cells against 15,542 without them and 15,891 in release
1.4, with 391 more slew buffers in the gather, and three attempts stayed over
the target: 19,769 with three sizing rounds, 19,578 with four (be83266) and
19,675 with five; with the pins held, four rounds give 19,666. A placement
setup aim of 60 ps in place of 40 took the gated netlist's address unit path
from +41 ps to about +100 ps in the flow.

On P16 the partition's sign-off slack run gave setup +81.4 ps at SS_eol,
hold +12.1 ps at FF_eol and shift setup +227.8 ps (``signoff run
signoff/tone_partition.toml --only slack,electrical,clocks``). The figures of
the candidate, P17, are those of its whole runs below.

Top cells
---------

The top's cell target is 28,100 routed cells without taps and fill. On the
views of P15 the top routed at 27,974 cells. On the views with the partition's
pins held, the placement's setup repair, which runs only on a miss and by
sizing alone, still buffered once its sizing had met: its sizing row reached
+28.8 ps with no end missing, and the next row added 1,338 buffers, and the
global route's repair added 1,016 more, so that the top routed at 29,567
cells. A hook now holds that repair to sizes and swaps (``tools/``, hooks),
and the clock stage sizes the top's clock buffers and gates while their nets
read over 40 ps at the placement, after a parser gate's ICGx5 left 50.6 ps at
two buffer inputs of the routed top. With both the top routes at 27,880
cells, with no limit or router violation. One router marker (minimum area on
a pin via's M4 landing of a parser clock net) is left by the routing stage to
the ECO stage, which routes its net again.

Open
----

* Partition cells 19,666 against the 19,550 target, after three attempts
  (three, four and five sizing rounds: 19,769, 19,578 and 19,675 before the
  pins were held). The narrowed reads' netlist limits it: 122 more
  synthesized cells than release 1.4 and about 390 more slew buffers in the
  gather.
