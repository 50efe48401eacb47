Surviving mutants of release 2.0
================================

The release 2.0 mutant checks left six survivors without an answer: the
lane's 23 and the top's 5, 10, 18, 103 and 107. The top's draw was repeated
on the release RTL and bench (``f5afc0f``, the same RTL as ``ca1826a``)
with the top's configuration as committed::

    signoff run signoff/rtmr.toml -j 3 --only mutants --out build/so_mut_rtmr_base

It gave the same survivors, 27 of 30 over all modules and 18 of 20 in
control logic, in 898 s. The lane's draw was not repeated, and its survivor
23 is taken from the release run.

Each survivor was read from ``mutants.csv`` and applied by hand to a copy of
the RTL (``build/mutants``, not committed), in the drawn instance alone, and
the new runs were checked in the project's simulator on that copy and on the
RTL as it is.

.. list-table:: Survivors and answers
   :header-rows: 1

   * - mutant
     - unit
     - change
     - answer
   * - top 103
     - deskew of the connector pair
     - ``single0`` is never true, so a graded exit of rx lane 2 alone is
       never a lone exit and never joins a later exit of rx lane 3
     - ``marker_losses``
   * - top 10
     - deskew of the connector pair, line of rx lane 3
     - the 10 GT/s marker compare that sets ``block_skp`` never matches, so
       every SKP block is closed after four words as a data block
     - ``skp_block_stop``
   * - top 18
     - receive capture of lane 2
     - byte 3 of the raw word reads ``8'h20`` where fewer than four bytes
       were counted
     - proved equivalent at the receive front end
   * - top 107
     - SKP coordinator of the connector pair, count of rx lane 2
     - bit 4 of the count of markers held in the delay line is cleared in
       every cycle that is not 32 cycles after the last marker, so the count
       never reaches 16
     - open, see Sets in one delay line
   * - top 5
     - aligner of lane 1, 5 GT/s symbol step
     - bit 8 of a lone SKP word (a one-symbol word) set
     - open
   * - lane 23
     - elastic buffer, seek
     - ``next_marker`` at 5 GT/s compares with a constant that no word
       carries, so a seek from above half fill drops a marker that is
       second in line
     - open

Mutant 103 and marker_losses
----------------------------

In the RTL a graded marker that leaves one line with no graded partner
within two cycles is a lone exit, and four lone exits with no joint exit
stop the pair. With the mutant a lone graded exit of rx lane 2 counts for
nothing, so a connector pair whose rx lane 3 lost its markers stays
deskewed. The existing ``lost_marker`` run loses one marker on the host pair
and checks that the pair stays deskewed, which the mutant does too.

``marker_losses`` runs x2 at 10 GT/s with rx lane 3 three cycles behind rx
lane 2 and the connector partner at +2,000 ppm. A bit error in the first SKP
symbol takes the marker of four SKP blocks in a row, one in each SKP
interval, first on rx lane 3 and then on rx lane 2. After each group the
connector pair must leave the deskewed state (``LINK_STATUS`` bit 6 clear)
within two SKP intervals of the fourth lost set, and its transmit lanes must
be back within the recovery window. The common sets of the group and the
three after it are excused from the equal-count check, as in
``lost_marker``.

On the copy with the mutant::

    FAIL 11141.600 ns: rx lane 3 loses the markers of four SKP blocks, 3 cycles later than rx lane 2: LINK_STATUS 000f0f73, pair 1 still deskewed after 4 lost markers in a row

The run passes on the RTL, where both groups stop and restart the pair.

Mutant 10 and skp_block_stop
----------------------------

A line keeps the state of the block being written so that a stream that
stops inside a block can be trimmed before the block or sealed with a
SKPEND word. With the mutant every 10 GT/s SKP block is closed after four
words, so a stop in the fifth or later word of a long SKP block finds no
open block, and the stream ends with the block cut short. The existing
``stream_stop`` run stops rx lane 3 inside a SKP block of three SKP words,
which the mutant closes correctly.

``skp_block_stop`` repeats that stop in a SKP block of six SKP words (seven
words with its SKPEND word), with rx lane 3 sent to electrical idle once 230
bits of the block have left the PHY. The transmit stream must then end on a
whole block. The mutant fails at every stop from 210 to 250 bits, and the
RTL passes at every stop from 150 to 270 bits::

    FAIL 5362.400 ns: tx lane 1: the stream stops 160 bits into a block, not all zero

Mutant 18 and the front-end proof
---------------------------------

The mutant changes byte 3 of the raw word only in a period with fewer than
four bytes. The aligner's lock search, comma search and history take only
counted bits, and its word takes other bits only while it is not valid.
Earlier proofs decided the capture alone and left the front end undecided
(``mutants_2_0.rst``).

``make prove-front-mutant`` now builds the receive front end
(``tests/equiv/rtmr_rx_front.v``: the lane's clock generator, capture and
aligner) twice, once with the RTL's capture and once with the copy's, and
shows the word only while it is valid, since the elastic buffer writes no
other. Every register of both copies starts at zero, both clocks and every
input are free, and the clock gate cell is a latch model
(``tests/equiv/rtmr_icg_latch.v``). The sequential equivalence check of the
open synthesis tool's ABC (``dsec``) then compares the two::

    make prove-front-mutant MUTANT=18 MUTANT_RTL=build/mutants/m18
    Property proved using interpolation.  Time =    66.62 sec
    Networks are equivalent.  Time =    77.17 sec

A proof of the aligner alone by property directed reachability, with any
byte 3 where fewer than four bytes were counted, was still undecided after
1,200 s, and was dropped for this one.

A control copy that inverts bit 5 of byte 3 where four bytes were counted
ends ``Networks are NOT EQUIVALENT`` in 64 s and the target fails
(``build/mutants/c18``). Mutant 18 is therefore equivalent at the ports of the front end, which are
all that the rest of the lane reads from it. The sign-off check still counts
it as a survivor, because its own proof does not decide it within a minute.

Sets in one delay line
----------------------

Mutant 107 changes nothing until 16 markers stand in the delay line of rx
lane 2 at once. The specification sets no limit on how many SKP sets a
partner may send together. It carries sets closer than 72 cycles as other
words, says that the pairing rule holds at every spacing at which the
aligner delivers each set as a word of its own, and widens the bound on the
difference of the two fills by one word for each set of a group beyond two
(SKP coordination). It also states that the leading lane must be at most
five sets ahead of the lagging one, or the lagging lane drops the command.

Sets lie at least 1.25 cycles apart at 5 GT/s (two symbols, 4 ns) and two
cycles apart at 10 GT/s (a SKP block of one SKP word and its SKPEND word).
The earlier lane of a pair has a delay of ``k + p``, which is at most 30
cycles, and the later lane ``p`` (13 cycles at 5 GT/s, 5 at 10 GT/s). At
10 GT/s a line therefore holds at most 15 markers. At 5 GT/s 16 markers need
a group of 16 sets and a delay of about 20 cycles, so a skew ``k`` of about 7
cycles, and the earlier lane then reads about five or six sets of the group
before the later lane reads its first. Such a group therefore meets the limit
of five sets ahead at best, and whether a partner may send it is not settled
by the specification.

A run with 20 sets back to back at the start of every 5 GT/s interval and
rx lane 3 seven cycles behind was tried and not committed. The bench's
5 GT/s sink takes a run of SKP symbols as one set of at most two ordered
sets, so it fails on the RTL as it is already with two sets back to back::

    FAIL 6649.600 ns: tx lane 0 (from rx lane 2): SKP set 3400 grew beyond two ordered sets

A scratch copy of the bench that reads the coordinator's counts and the
registers at the end of the run gave the following, each run cut short by
the sink's failures. Groups of four sets load the connector pair with
``DESKEW`` ``0d140d0d`` (rx lane 2 at 20 cycles), and its coordinator issues
commands. With groups of 20 sets the window after link training closed at
7.8 us with no set seen on both transmit lanes of either pair, and neither
pair had loaded (``LINK_STATUS`` ``000f0f03``, ``DESKEW`` 0). Whether the
pairs cannot load on such groups or the sink only failed to follow them was
not traced.

.. list-table:: Scratch runs, 5 GT/s, connector partner at -5,600 ppm, rx lane 3 seven cycles behind
   :header-rows: 1

   * - sets in a group
     - most markers counted in one line
     - commands to the connector pair
     - ``LINK_STATUS`` at the end
   * - 1
     - 1
     - 20
     - ``000f0f63``
   * - 4
     - 4
     - 30
     - ``000f0f63``
   * - 20
     - 20, with the pair never loaded
     - 0
     - ``000f0f03``

A run for mutant 107 needs the sink to follow such groups, and it waits on
the specification's statement of the largest group a partner may send.

Open mutants
------------

Mutant 5 of the top sets byte 1 of a lone SKP word, which the lane passes to
``rxq_word``. The deskew stores it with its parity, the elastic buffer and
the deskew compare only whole SKP sets with their markers, and the 5 GT/s
encoder codes only the counted symbols, so no port of the top shows the
byte. It is not equivalent at the lane's ports, so a proof would have to take
the top with its four SRAMs and four receive clocks. None was run.

Mutant 23 of the lane drops a marker that is second in line while a 5 GT/s
seek brings the fill down from 13 or 14 words, where the RTL keeps it. The
lane then starts a set later than its partner, and the pair restarts once
more or loads with a delay one cycle different, both of which are legal
(``mutants_2_0.rst``, mutant 22 of that draw). No run was written.

Bench
-----

Both runs join existing entries, so the list stays at twelve. The sign-off
bench check passes every entry on the RTL (``signoff run signoff/rtmr.toml
--only lock,design,bench``, ``build/so_bench``, 19 of 19 items)::

    PASS  bench        19 of 19 items passed, 1044 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The lane's bench check passes too (``signoff run signoff/lane.toml --only
lock,design,bench``, ``build/so_bench_lane``)::

    PASS  bench        16 of 16 items passed, 1158 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow

The release run's bench check read the same note at 40 and 44 s. The two
changed entries add 20 us of simulated time and about 2.7 s, on a machine
that was shared throughout.

.. list-table:: Changed entries in the sign-off bench check
   :header-rows: 1

   * - entry
     - release 2.0, ``rtmr_release``
     - this bench, ``so_bench``
   * - ``latency,stream_stop,lock_places,hold_comma`` with ``skp_block_stop``
     - 171 us, 5.4 s
     - 176 us, 5.8 s
   * - ``ppm_x1,ppm_x2,lost_marker`` with ``marker_losses``
     - 113 us, 4.3 s
     - 128 us, 6.5 s

Mutant check
------------

The top's mutant check on the new bench (``signoff run signoff/rtmr.toml -j 2
--only mutants``, ``build/so_mut_rtmr``, 1,633 s) catches 10 and 103 and
leaves 5, 18 and 107::

    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table:: The top's mutant check before and after the new runs
   :header-rows: 1

   * - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - release 2.0, ``build/so_mut_rtmr_base``
     - 27 of 30
     - 18 of 20
     - 5, 10, 18, 103, 107
   * - ``marker_losses`` and ``skp_block_stop``, ``build/so_mut_rtmr``
     - 28 of 30
     - 19 of 20
     - 5, 18, 107

The check's own log of mutant 10 ends inside ``hold_comma``, before the new
run, so it may have been stopped by the check's time limit on the loaded
machine rather than by a failed check. Its command, repeated alone, fails in
the new run in 11.6 s::

    FAIL 175928.800 ns: tx lane 1: the stream stops 192 bits into a  block, not all zero

Mutant 103 fails in its entry as on the hand-made copy.

The lane's mutant check on the new bench (``signoff run signoff/lane.toml -j
2 --only mutants``, ``build/so_mut_lane``, 1,486 s) leaves 23 alone, as the
release run did::

    all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Not run
-------

* Coverage and the gate-level runs with the new runs.
* A proof for mutant 5 at the top, and runs for 23 and 107.

Draw on the deskew fix's RTL
----------------------------

The whole sign-off runs of the working build drew the mutants again on the
RTL with the deskew fix and judged them on the committed bench list::

   lane: 29 of 30 caught (3 others proved equivalent); control 20 of 20
   survivor 23 (all): rtl/rtmr_elastic.v:270: bit 6 of a constant inverted in 'next_word == SKP_SET_5G'
   top: 28 of 30 caught (0 others proved equivalent); control 18 of 20
   survivor 5 (all): rtl/rtmr_rx_symbol_step.v:61
   survivor 18 (all): rtl/rtmr_rx_capture.v:56
   survivor 107 (control): rtl/rtmr_skp_coord.v:83: bit 4 of the held-marker count stuck at 0
   survivor 109 (control): rtl/rtmr_deskew.v:186: u_deskew_host.line[1].seal_seen stuck at 0

10 and 103 are caught. 109 is new in this draw. It holds ``seal_seen`` of
one host line at zero where ``seal_here`` is formed. What it changes at the
pins was not worked out, and it has no better test or proof. 18 has the decided proof above, which the sign-off
command's own proof does not reach. 5, 23 and 107 stay as described above;
for 107 the specification now states that a partner sends at most five
SKP sets within the pair's skew, so the count's top bit is never reached
by the specification's inputs, and no proof of that was run.
