Gated macro clocks
==================

This record follows the work towards release 1.5: every SRAM macro clocked
through a gate of its own, opened by the macro's chip enable, and both levels
implemented again. Release 1.5 is not made. The last commit of this work was
signed off on the development build only (Sign-off of the candidate, below),
no clean clone has run ``make release`` on it, and both levels' cell targets
are missed. The power targets and the measurements that set them are in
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
   P18   P17 with the core height held at 1.2's          25.5       none        19,689  +80.3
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

The netlist with the narrowed reads also fitted one row more, and the
floorplan, which sizes the core from the netlist, drew the outline 0.27 um
taller (127.98 um). The partition now holds release 1.2's core height of
125.55 um (``held_core_height``), at 52.1% planned utilization, and the
outline is 93.1 x 127.7 um again.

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
the candidate, P18, are those of its whole run below.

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
two buffer inputs of the routed top. With both the top routed at 27,880
cells with no limit or router violation, on P17's views.

On P18's views, with the partition's outline held, the first global route
missed by 9.7 ps and its buffering repair left 29,010 cells. The global route
now repairs setup by sizing alone, which met by +34.4 ps, but the shift mode's
repair there (``flow::repair_shift_setup``) still added 1,476 buffers for
reset and AHB-Lite paths that missed by up to 137 ps in ``shift``, and the
candidate top holds 29,218 cells. That repair aims at the stage's margin with
buffering; sizing it alone, as the functional repair now is, was not tried.
One router marker (minimum area on a pin via's M4 landing of a parser clock
net) is left by the routing stage to the ECO stage, which routes its net
again.

Sign-off of the candidate
-------------------------

The candidate is the development build of a5c698d, whose layouts a clean
clone of d6ea14c matched at both levels before the outline was held (the DEF
checksums of both builds were equal); the layouts of the candidate itself
were not built twice. ``signoff run signoff/tone_partition.toml -j 6
--record`` ended::

   SIGNOFF PASS tone_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/tone_mapper.toml -j 13 --record`` after it::

   SIGNOFF PASS tone_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv``; with ``--record``
the record check is not applicable, so these runs are not release runs.

.. table:: The top in release 1.4 and the candidate, sign-off figures

   ==========================================  ====================  ====================
   Figure                                      1.4 (e4077bd)         Candidate
   ==========================================  ====================  ====================
   Synthesized cells                           22,148                22,291
   Routed cells without taps and fill          27,681                29,218
   Cell area                                   4,061.3 um2           4,250.1 um2
   Die area                                    65,156.8 um2          65,156.8 um2
   Power at TT, the block                      255.7 mW              171.4 mW
   Power at TT, the top's own cells            26.28 mW              15.88 mW
   Setup at SS_eol, func and shift             +78.1 ps, +137.8 ps   +77.6 ps, +129.7 ps
   Hold at FF_eol                              +9.6 ps               +9.1 ps
   Clock insertion, skew (sign-off)            318.7 ps, 18.3 ps     334.2 ps, 29.5 ps
   Wire length                                 248,036 um            256,772 um
   IR drop, worst rail                         0.78%                 0.53%
   Lines, branches covered                     98.62%, 97.45%        98.63%, 97.47%
   Mutants caught, all and control             29 of 30, 18 of 20    29 of 30, 18 of 20
   ==========================================  ====================  ====================

The block draws 171.4 mW against the target of 184.2 mW and the estimate of
173.5 mW. The top's own cells, the block less four partitions, draw
15.882 mW against the target of 15.878 mW (15.578 mW estimated plus 0.3 mW),
0.004 mW over it.

.. table:: The partition in release 1.4 and the candidate, sign-off figures

   ==========================================  ====================  ====================
   Figure                                      1.4 (e4077bd)         Candidate
   ==========================================  ====================  ====================
   Synthesized cells                           15,891                16,013
   Placed cells without taps and fill          19,450                19,689
   Cell area                                   3,012.1 um2           3,014.3 um2
   Die area                                    11,889.3 um2          11,889.3 um2
   Power at TT on the workload (u_partition0)  57.37 mW              38.88 mW
     macros, with the added figure             50.59 mW              32.70 mW
     registers                                 3.35 mW               3.18 mW
     other logic                               2.04 mW               1.70 mW
     clock tree                                1.38 mW               1.30 mW
     leakage                                   1.05 mW               1.04 mW
   Setup at SS_eol, func and shift             +73.6 ps, +347.3 ps   +84.1 ps, +289.2 ps
   Hold at FF_eol                              +11.3 ps              +12.0 ps
   Clock insertion, skew (sign-off)            150.1 ps, 15.6 ps     149.6 ps, 12.4 ps
   Wire length                                 145,770 um            144,241 um
   IR drop, worst rail                         0.27%                 0.18%
   Lines, branches covered                     98.44%, 97.47%        98.47%, 97.51%
   Mutants caught, all and control             29 of 30, 17 of 20    29 of 30, 17 of 20
   ==========================================  ====================  ====================

The partition's power is 38.88 mW against the target of 42.08 mW and the
estimate of 39.49 mW with the narrowed reads. The macros' kinds are the
sign-off run's own; the split of the macros' clock-pin power was not taken on
the candidate.

Open
----

* Release 1.5 is not made: no clean clone ran ``make release`` on the
  candidate, the candidate's layouts were not built twice, and the release
  record, the hand-off views' comparison of the candidate with 1.4 (the
  partition's abstract shows no pin moved) and the integration notes' power
  and current per rail were not written.
* Partition cells 19,689 against 19,550, after three attempts (three, four and
  five sizing rounds: 19,769, 19,578 and 19,675 before the pins and outline
  were held). The narrowed reads' netlist limits it: 122 more synthesized
  cells than release 1.4 and about 390 more slew buffers in the gather.
* Top cells 29,218 against 28,100, from the shift mode's buffering repair at
  the global route (above); one attempt that met the target (27,880 cells) was
  on a partition outline one row taller.
* The own checks (flat timing, skew through the hierarchy, scan shift of the
  top, trunk layers) and the flat power at the workload's activity were not
  run on the candidate.
