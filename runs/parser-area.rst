Stream parser area
==================

In release 1.0 the stream parser held 28,662 of the top's 36,122 synthesized
cells (Standard-cell area and outline, in the run records). Its eight packers
took 20,160 of them, 2,520 each, because every packer aligned its stream's
first group, compacted the stream's groups, rotated them to the fill and
merged them, in four registered stages of 64 to 69 bits. The aim for release
1.1 is a top of at most 28,000 synthesized cells with the same function, one
beat a cycle and the same contract with the rest of the top.

The figures below come from ``make synth-top`` at the named commit, in this
repository's synthesis script, or from the same script on a scratch copy of
the sources for a prototype. The slack is the worst setup slack of a parser
path in the synthesis report. Parser cells are those whose instance lies
under ``u_stream_parser``.

Alternatives
------------

The structure that decides the size is how a beat's bits are sorted by
stream. Within a beat, the groups of a user's N_SS streams repeat every
round of R = s x N_SS bits, and the beat starts at phase p = 64k mod R of a
round. Five ways were weighed:

=================================================  ===========  ===========  ========
Alternative                                        Top cells    Parser       Slack
=================================================  ===========  ===========  ========
1.0 as built (08adee5)                             36,122       28,662       met
1.0 packers without their three data registers     33,526       25,993       not read
Shared frame stage, lanes, rotate-and-merge        21,393       13,935       +14.3 ps
(f0e13b4)
The same with the lanes registered instead of      21,748       14,255       -9.4 ps
the frame (prototype)
Lanes by packer, no lane select (counted only)     not built    not built
Chosen, counts at the frame stage (7ccb3d6)        22,035       14,595       +48.0 ps
Chosen, no constant or equal register (faa17fa)    21,635       14,147       +7.3 ps
=================================================  ===========  ===========  ========

Keeping the 1.0 packers and dropping the registers between their stages
(``aligned_held``, ``rotate_source``, ``rotated`` and the rotation copies)
saves only 2,669 cells, because the align, compact and rotate networks stay in
every packer. That prototype was not made to work and its timing was not
read, but synthesis took SLVT for 20.8% of its cells, against 5% to 8% in the
builds of the chosen design.

The chosen design shifts each beat once by p into a frame of 111 bits that
starts on a round boundary. In the frame, stream i owns bits r x R + i x s + j,
a fixed pattern for each (s, N_SS), so a lane of the stream is an OR of a few
frame bits under one-hot codes of s and N_SS (1,958 terms in all). Packer q
takes lane q - base and only rotates it to its fill, by the same amount
Q x s mod 64 in every packer, and merges it. The align and compaction networks
of the eight packers are gone, and so are their selects.

Registering the lanes instead of the frame moves the regrouping into the
first cycle. It costs 320 cells more, and the tool's estimate of the layout
then gave the first cycle only 12 ps to spare, so it was not taken. Indexing the lanes by packer,
with the beat shifted by p + base x s, would save the lane select (about 1,300
AND-OR inputs), but its regrouping needs 6,109 terms against 1,958 and a frame
of 153 bits, so it was only counted.

Timing decided the last two steps. On f0e13b4 and on the prototypes the worst
parser path ran from the group code through a multiply (the stream's offset
in the round) and four ripple adds to a packer's fill. In 7ccb3d6 each packer
forms its count as the beat enters the frame stage, from the phase of the
following beat that the walk keeps, with the group bounds loaded with the
entry. The packer stage then adds one count to the fill. The remaining worst
path runs from a packer's fill through its rotation amount to the open word.
Its slack in the synthesis report moved from +48.0 ps on 7ccb3d6 to +7.3 ps on
faa17fa, where that path is unchanged, so the report varies by tens of
picoseconds between builds. The synthesis tool's estimate of the layout gives
that path +33.6 ps on faa17fa.

Result
------

.. table:: Synthesized cells of faa17fa

   ======================================  ======  =====
   Unit                                    Cells   Flops
   ======================================  ======  =====
   Packers, eight                          8,505   1,068
   Frame stage, regrouping, walk, control  4,112   364
   Entry fetch                             1,387   259
   Hold buffer                             143     138
   Stream parser                           14,147  1,829
   Rest of the top's own logic             7,488
   Top's own logic                         21,635
   ======================================  ======  =====

A packer holds 961 to 1,145 cells, more with a higher index because packer
q selects among q + 1 lanes. Against release 1.0 the top is 40% smaller, the
parser 51% and the packers 58%. The flops of the parser fell from 5,237 to
1,829.

The worst 1.0 paths do not return. ``coded_valid`` reaches only the data
pins of the taken flag and of ``coded_ready``'s flop, so no port feeds a clock
gate enable (1.0: +75.4 ps from ``coded_valid`` to a skid's clock gate). The
store port is driven by each packer's open word register, so no rotated word
passes into a second register before the port (1.0: +11.3 ps hold from a
packer's rotated word to the store's held data).

Registers that stay equal or constant
-------------------------------------

A synthesis of faa17fa with the register policy left at its default, in a
scratch folder with a copy of the synthesis script that differs only there,
lists no register of the parser as constant, equal or unread. It gives 21,383
cells, against 21,635 as built. The same check on 7ccb3d6 listed 36 parser
registers besides the packers' group bounds, among them the unread ``base`` and
``streams``, the step's top bit (the step stays below 32), the top bit of the
two shares (equal), ``first_radio`` (equal to the taken radio), ``fetch_started`` and
``frame_restart`` (equal), bit 0 of every B-derived figure (B is even), and
each packer's upper group bound (equal to the next packer's lower bound).
faa17fa removed them all. The check still lists 27 registers outside the
parser: 22 in ``u_lane_aligner``, 2 in ``u_pass_scheduler``, 2 in
``u_register_file`` and 1 in ``u_symbol_queue``.

No flop of the parser is duplicated to split a load, so none needs a path
named here.

Not measured
------------

The rebuilt parser has not been placed or routed. Its placed cells, repair
buffers, routed timing and power are unknown, and the planned size in the
specification is still that of release 1.0. The rotation amount of each
packer fans out to 64 multiplexers from a six-bit subtraction, and the
regrouping's one-hot codes to about 45 terms each, which the placement will
buffer.
