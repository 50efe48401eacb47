Surviving mutants of the lane and the top's lane-unit survivors
=================================================================

The mutant check of either level cannot be judged on the committed bench
list while its last entry, ``+test=load_stream,unpaired_10g,short_resets``,
fails with no mutant. The lane's survivors were therefore listed with a
scratch copy of ``signoff/lane.toml`` and ``designs/lane.json`` that leaves
out only that entry (``build/scratch``, not committed), on the RTL and bench
of ``d29ebaf``::

    signoff run build/scratch/lane_mut.toml -j 4 --only mutants --out build/so_mut_lane

Its figures are information, not a verdict. The scratch configuration keeps
the name ``lane``, so the draw is the lane's own.

.. list-table:: Lane mutant check on the scratch list, RTL of ``d29ebaf``
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent by the check
     - survivors
     - run
   * - all (bar 26 of 30)
     - 29 of 30
     - 8, 14
     - 26
     - ``build/so_mut_lane``, 1,048 s
   * - control (bar 14 of 20)
     - 18 of 20
     - 93
     - 92, 103
     - ``build/so_mut_lane``

With the new run in its entry the same scratch check catches both control
survivors (``build/so_mut_lane2``, same draw, bench of ``8df33fd``). In that
run the check's own proof, which in the first run was undecided within its
time limit, replaced 26 as equivalent (a property proved by induction in
9.3 s). The first run shared the machine with other jobs, so whether 26 is
replaced can depend on the load.

.. list-table:: Lane mutant check before and after the new run, scratch list
   :header-rows: 1

   * - bench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
     - run
   * - ``d29ebaf``
     - 29 of 30 (8 and 14 equivalent)
     - 18 of 20 (93 equivalent)
     - 26, 92, 103
     - ``build/so_mut_lane``, 1,048 s
   * - ``8df33fd``, with ``lock_places``
     - 30 of 30 (8, 14 and 26 equivalent)
     - 20 of 20 (93 equivalent)
     - none
     - ``build/so_mut_lane2``, 1,094 s

Every survivor lies in the aligner (``rtmr_rx_align.v``), as do 6 and 107 of
the top's draw, while 18 lies in the capture that feeds it. The runs that
answer them were checked in the project's simulator on copies of the
sources whose RTL carries the mutant's change (``build/mutants/mNN``, not
committed), each in its entry ``+test=latency,stream_stop,lock_places``, and
the same entry passes on the RTL as it is.

New runs
--------

``lock_places`` trains x1 at 5 GT/s and then locks every lane 48 times
afresh. Each lock puts the sources on filler, resets every receive lane at
its minimum length, reads ``ERRORS0`` to ``ERRORS3`` and starts the streams
again with the line one bit later than in the lock before, within each group
of 16 locks, so that the first K28.5 ends at each of the 16 places of the raw
word in turn. Once traffic has settled, no lane may count an error word
more. In the first 32 locks the
data before the first K28.5 is balanced, so that K28.5 is sent at negative
disparity. Every eighth lock is preceded by the first nine bits of K28.5 at
negative disparity alone in a raw word, a one in the next raw word where its
last bit would be, and zeros, which is no lock pattern.

The run then sends 15 symbol errors in a row on every lane and holds the
PHY's byte valid low for 12 receive cycles after the seventh of them, so
that at least one raw word brings no symbol in the middle of the run. The
specification's rule (16 consecutive symbol errors) keeps the lock, so the
transmit streams must carry on word by word.

Answers
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - change
     - answer
     - evidence
   * - lane 92
     - aligner, 5 GT/s lock search
     - ``match_5g_negative[5]`` stuck at 0 where the lock search keeps the
       disparity of the K28.5 that it found, so a lock at place 5 starts
       from the wrong running disparity
     - ``lock_places``
     - ``FAIL 74670.080 ns: lock 8 with the line 8 bits later: ERRORS0 went
       from 0 to 1 error words``, and caught in ``build/so_mut_lane2``
   * - lane 103
     - aligner, 5 GT/s error run
     - ``symbol_count == 2'd1`` stuck at 1 in ``error_run_next``, so a cycle
       that decodes no symbol counts the leftover bits as a symbol
     - ``lock_places`` (the 15 errors around a pause)
     - ``FAIL 142929.600 ns: tx lane 2 (from rx lane 0): symbol 71710
       expected 1fe, got 1bc``, a K28.5 where an EDB symbol was due, and
       caught in ``build/so_mut_lane2``
   * - top 107 (105 in the present draw)
     - aligner of lane 3, 5 GT/s lock search
     - ``position < new_bits`` stuck at 1 in ``match_5g``. With every
       position changed, nine bits of K28.5 at negative disparity in a raw
       word with one byte lock the lane before the tenth bit is seen
     - ``lock_places`` (the part of a K28.5) catches the copy with every
       position changed, not the drawn mutant, which changes position 14
       alone and survives (see The top's draw)
     - ``FAIL 71543.680 ns: lock 7 with the line 7 bits later: ERRORS0 went
       from 1 to 5 error words``, and the same on every lane. Alone in the
       sign-off bench check on the copy (``build/so_bench_m107``):
       ``FAIL 16039.680 ns: lock 7 with the line 7 bits later: ERRORS0 went
       from 0 to 4 error words``
   * - lane 26
     - aligner, 10 GT/s lock search
     - ``position < new_bits`` stuck at 1 in ``match_10g``
     - no run. The sign-off check's own proof replaced it as equivalent in
       ``build/so_mut_lane2``. The equivalence checker did not decide it
     - see below
   * - top 18
     - receive capture of lane 2
     - a byte above the count reads ``8'h20`` instead of 0
     - none
     - see below
   * - top 6
     - aligner of lane 1, 5 GT/s symbol step
     - bit 8 of the lone SKP word (a one-symbol word) set
     - none
     - see below

The copies with the change of 92 and 107 also fail in ``lock_places`` on
the other lanes, and the copy of 103 on tx lane 0 as well (from rx lane 2).
Without the balanced data before the first K28.5 the run hit place 5 at
negative disparity on rx lanes 1 to 3 but not on rx lane 0 in its entry,
which is why the first 32 locks have it.

The top's draw
--------------

The same scratch check of the top (``build/scratch/rtmr_mut.toml``, the top's
list without its last entry, bench of ``8df33fd``, ``build/so_mut_rtmr``,
1,329 s) gives 27 of 30 over all modules and 17 of 20 in control logic, with
no mutant replaced as equivalent. Its survivors are 6, 18 and 23, and in
control logic 105, 107 and 109. Release 1.2's numbers of the lane-unit
survivors have moved: 6 and 18 are the same mutants, 107 of release 1.2 is
105 here, and 107 and 109 here are release 1.2's 109 and 108 in the SKP
coordinators.

Mutant 105 survives ``lock_places``. The check's netlist shows that it
changes the compare of one position alone, position 14
(``4'he < {raw_count, 3'h0}``), where the copies above changed all 16, and
the run catches those copies through position 8. The equivalence checker,
given a copy with position 14 alone (``build/mutants/m105``), found it not
equivalent at the receive front end within seconds, with ``locked`` as the
output that differs. Read from the RTL, and not yet checked against the
checker's trace, the way in is the first raw word after the receive hold:
``raw_count`` is still cleared by the hold while the raw word already holds
the bytes of that period, so a K28.5 ending at bit 14 of it can lock the
mutant, while the lane as it is drops those bits. No run places a K28.5 there
yet. A run would time a single K28.5 over the bytes of the period in which
the hold ends, swept over the cycles after the release of ``rx_rst_n``, and
count error words as ``lock_places`` does. Mutant 105 stays a survivor.

Mutants without a run
---------------------

Mutant 26 changes no port of the lane. Every bit of the raw word at or above
``raw_count`` bytes is zero, because the capture clears its gather at the end
of each period and packs from byte 0, and the padding above the raw word is
zero. A match at a position at or above ``new_bits`` needs the last bit of
the 36-bit pattern, which is a one, in that zero part. The one exception is
the first raw word after the receive hold (see mutant 105), which holds
bytes with a count of 0, but the history is then zero and the pattern starts
with two ones, so a match would have to start above bit 34 and end beyond
the raw word. The equivalence
checker was asked to prove the copy with the change equal to the RTL after
both resets, with the registers free, and could not decide it. The command was the make target of ``tools/equiv.mk``, for example::

    make equiv-mutant MUTANT=26 MUTANT_RTL=build/mutants/m26 THREADS=2 MUTANT_BUDGET=1500

.. list-table::
   :header-rows: 1

   * - unit
     - budget
     - result
   * - the lane
     - 600 s, 4 threads
     - undecided after 575 s, no relation between the registers found
   * - the receive front end (``tests/equiv/rtmr_rx_front.v``: clock
       generator, capture and aligner)
     - 600 s, 4 threads
     - undecided after 533 s, no relation between the registers found
   * - the receive front end
     - 1,500 s, 2 threads
     - undecided after 1,055 s, no relation between the registers found

The proof needs the zero bytes above the count as an invariant, which the
search did not find, while the sign-off check's own proof found one in its
second run. The same target on a copy with a real fault (the fourth
byte of the raw word taken at a count of 2, ``build/mutants/m9``) ends not
equivalent, and the target fails. The equivalence checker has therefore not
proved mutant 26 equivalent. Its standing rests on the sign-off check's
proof.

Mutant 18 of the top's draw changes the raw word's fourth byte only where
fewer than four bytes were counted. The aligner's lock search, comma search
and history take only counted bits, and its 10 GT/s word takes bits beyond
them only where ``have_10g`` is low, in a word that the elastic buffer does
not write. It changes ``u_rx_align.word`` while ``word_valid`` is low, so the
receive front end is not equivalent and the proof would have to include the
buffer's write. At the level of the lane that search was undecided for
mutant 26, and it was not tried for 18.

Mutant 6 of the top's draw changes a byte above the count of a lane word,
which the lane passes to ``rxq_word``, so it is not equivalent at the lane's
ports. The deskew carries the byte with its parity, and the encoder packs
only the counted symbols at 5 GT/s, where lone SKP words arise, so no
transmit pin shows it. A proof would have to take the top with its four
SRAMs and was not tried.

Bench time
----------

The run joins ``latency``, the entry that already ends at 5 GT/s in x1.
With the committed list the lane's bench check passes every entry but the
last one, as before (``signoff run signoff/lane.toml --only bench``,
``build/so_bench_lane``, 15 of 16 items, RTL of ``d29ebaf``).

.. list-table:: The entry in the sign-off bench check
   :header-rows: 1

   * - entry
     - simulated
     - wall time
     - run
   * - ``latency,stream_stop``
     - 56 us
     - 2.4 to 2.9 s
     - ``build/so_mut_lane`` (bench of the mutant check)
   * - ``latency,stream_stop,lock_places``
     - 145 us
     - 4.8 s
     - ``build/so_bench_lane``

The eleven passing entries took 28.1 s together in ``build/so_bench_lane``.
With the last entry's 5.6 s of the earlier record (``review_cases.rst``,
Times) the bench comes to about 34 s, under the 40 s that the check advises.
The machine was shared while the times were taken.

Not run
-------

* Mutants 23, 107 and 109 of the top's present draw, in the deskew and the
  SKP coordinators, which the new steering rule replaces.
* Coverage and the gate-level runs with the new run.

Survivors of the restart rule's first RTL
=========================================

The sign-off mutant check of the RTL and bench of ``f453306`` (the restart
rule's first RTL with the bench of that commit) caught 29 of 30 mutants of
the lane over all modules, with 3 replaced as equivalent, and 20 of 20 in
control logic. The top's check caught 28 of 30 and 16 of 20. Both clear
their bars. Each survivor was applied by hand to a copy of the RTL
(``build/mutants/mNN``, not committed) and run in the project's simulator on
the bench list. The copies of the lane-unit mutants change every lane,
where the drawn mutant changes one, so a run that catches the copy was also
checked to fail on the drawn lane.

.. list-table:: Survivors and answers
   :header-rows: 1

   * - mutant
     - unit
     - change
     - answer
   * - lane 22
     - elastic buffer of the lane under test, seek
     - ``next_marker`` at 5 GT/s compares with ``16'h3C7C`` and is never
       true, so a seek from above half fill drops a marker as the second of
       two words
     - open
   * - top 5
     - aligner of lane 1, 5 GT/s symbol step
     - bit 8 of a lone SKP word (a one-symbol word) set
     - open, not visible at the top's ports
   * - top 18
     - receive capture of lane 2
     - byte 3 of the raw word reads ``8'h20`` where fewer than four bytes
       were counted
     - capture proved to change no counted byte; the whole front end
       undecided
   * - top 103
     - aligner of lane 3, 5 GT/s lock search
     - position 14 of the K28.5 search taken whatever the count
     - ``hold_comma``
   * - top 105
     - SKP coordinator of the connector pair, lane 2
     - bit 4 of the count of markers held in the delay line stuck at 0
       when it counts up
     - open, needs 16 markers in one line
   * - top 106
     - deskew of the host pair
     - a lone exit of lane 1 taken as late where no exit of lane 0 waits,
       and not where one does
     - ``deskew`` on the revised deskew
   * - top 108
     - elastic buffer of lane 3, seek
     - the seek's end inverted, so the seek ends at once unless a marker
       with at most half fill behind it is at the head
     - held fill check in ``paired_receive_reset``

Mutant 103 and hold_comma
-------------------------

The receive hold of a lane ends at the ``rx_clk_div4`` edge that loads a raw
word with the bytes of the last period in hold. The count of that word is
still cleared by the hold, so the aligner must take none of its bits. The
mutant lets the search take a K28.5 that ends at bit 14 of it. The lane then
locks with its offset six bits off, decodes errors until the second stray
comma drops the lock, and counts error words. No run placed a K28.5 in that
raw word, which is why ``lock_places`` missed it (the earlier record's
mutant 105).

``hold_comma`` trains x1 at 5 GT/s and locks every lane 16 times. Each trial
puts the sources on filler, asserts every ``rx_rst_n`` for its minimum of 16
receive cycles, starts the stream 12 cycles before the release and ends the
reset a quarter cycle after a rising edge, so the hold always ends at the
same place in the stream. The line starts 8 to 23 bits later from trial to
trial, so the first K28.5 ends at each of the 16 places of the two bytes in
that raw word. As in ``lock_places``, ``ERRORS0`` to ``ERRORS3`` are read
before and after each trial and no lane may count an error word more.

On a copy with the change in every lane the entry fails on every lane at
the 17-bit trial, and on a copy with the change in lane 3 alone, as drawn::

    FAIL 161579.680 ns: hold release 17 with the line 17 bits later: ERRORS3 went from 2 to 35 error words

and the entry ``latency,stream_stop,lock_places,hold_comma`` passes on the RTL
as it is.

Mutant 18 and the capture proof
-------------------------------

Byte 3 of the raw word differs only where fewer than four bytes were
counted. The aligner's lock search, comma search and history take only
counted bits, and its 10 GT/s word takes other bits only where it is not
valid, a word that the elastic buffer does not store. No run can see the
change at a port. The equivalence check was asked to prove it on two units
with the registers free after both resets and could not decide either
(``make equiv-mutant MUTANT=18 MUTANT_RTL=build/mutants/m18 MUTANT_TOP=...
THREADS=2 MUTANT_BUDGET=900``).

.. list-table:: Proofs for mutant 18
   :header-rows: 1

   * - unit
     - method
     - result
   * - front end with the word shown only when valid
       (``tests/equiv/rtmr_rx_written.v``)
     - equivalence check
     - undecided after 624 s, the raw word's bit 29 the one point that
       differs, no relation between the registers found
   * - capture with only the counted bytes shown
       (``tests/equiv/rtmr_rx_counted.v``)
     - equivalence check
     - undecided after 290 s, same point
   * - capture and mutant copy from both resets, asserting equal status,
       count and bytes 0 to 2, and equal words wherever the count is four
       (``tests/equiv/rtmr_rx_capture_miter.sv``)
     - model checking (property directed reachability), both clocks free
     - proved in 1 s. The same miter fails at step 17 on a copy that
       inverts bit 5 of byte 3 when four bytes are counted
   * - front end and mutant copy, asserting equal lock, valid and valid
       words (``tests/equiv/rtmr_rx_front_miter.sv``)
     - model checking
     - undecided after 1,200 s (budget), with no counterexample

The check needs a relation in which bit 29 is equal only where the count is
four, which its search does not form. The model checker finds it on the
capture (``make prove-capture-mutant MUTANT=18 MUTANT_RTL=build/mutants/m18``).
That proof covers the capture alone, so mutant 18 rests on it together with
the aligner's use of counted bits only, which is read from the RTL, and it
stays a survivor of the sign-off check.

Revised units
-------------

The deskew, the SKP coordinator and the elastic buffer were revised after
``f453306``. Their survivors were looked at again on the RTL merged from
``pair`` at ``cc76a1c``, whose lines of 105, 106 and 108 carry the same
expressions (the seek's end now keeps a marker with one word above half
fill, ``fill <= HALF_FILL + 1``).

Mutant 108 inverts the seek's next state where the sign-off check's netlist
places it: while seeking, the seek goes on only in a cycle where a marker
with at most half fill behind it is at the head, and ends in every other.
Such a lane reads on from wherever its restart found it. A held lane that
left its band at 16 words then stays near 15 instead of coming back to half
fill, and a pair restarted at a return loads with the fills a word or two
further apart, still within the pair fill bound. The run that answers it is
a stronger check in ``paired_receive_reset``: in every held window of a
running lane, a lane that reads 16 words or more must read half fill
(13 words or fewer) again within three words of drift at its offset and
200 ns for the reads (1,914 ns at 10 GT/s and 5,600 ppm). On the RTL the
longest such wait is 668.8 ns, and on a copy with the change in lane 3
alone::

    FAIL 59517.280 ns: 10 GT/s, host -5,600 ppm, rx lanes 1 and 2 reset for 20 us: held rx lane 3 read 16 words at 57600.5 ns and no half fill in the 1916.8 ns since, bound 1914.3 ns

Mutant 106 makes a lone exit of lane 1 late where no exit of lane 0 waits,
and lone where one does, so each set whose markers leave a cycle apart
gives lone exits. Since exits are judged on candidate-grade markers, the
existing ``deskew`` run catches a copy with the change in the host deskew
alone::

    FAIL 30497.600 ns: tx lane 2: no steady traffic from rx lane 0 after a longer delay on rx lane 1 at 5 GT/s (in sync, 1105 units matched since, last common ordered set 4246: 1 and 1 units, 32.0 ns apart)

Mutant 105 stops the count of markers held in lane 2's delay line at 15
when it counts up. The count reaches 16 only with 16 markers in one line at
once, that is 16 sets in a row no more than about two cycles apart behind a
delay of 16 cycles or more. A copy of the coordinator that reports its
largest count saw at most 2 in ``skew``, ``ppm_x1,ppm_x2,lost_marker`` and
``deskew,lane_map_x2,repeat_return``, the runs with the densest sets (SKP
blocks back to back, deferred sets 18 symbols behind). The bench's sources
have no schedule with such a burst of sets, and the specification does not
say whether a partner may send one, so no run was written and 105 stays a
survivor.

Bench time
~~~~~~~~~~

Every run of the sign-off bench check passes with both changes on the RTL
of ``31c4152``, which the merge left unchanged (``signoff run signoff/rtmr.toml --only bench -j 4``). That check
fails only on three rows of ``signoff/pending`` whose runs now pass. After
the merge the two changed entries and ``deskew,lane_map_x2,repeat_return``
pass again in the project's simulator.

.. list-table:: Entries with the new run and check, compiled bench of the sign-off check
   :header-rows: 1

   * - entry
     - simulated
     - wall time
   * - ``latency,stream_stop,lock_places``
     - 145 us
     - 3.9 s
   * - ``latency,stream_stop,lock_places,hold_comma``
     - 170 us
     - 4.7 s
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``, with the held
       fill check
     - 177 us
     - 4.9 s

``hold_comma`` adds 25 us and 0.8 s. The held fill check adds register
reads but no simulated time, and the entry took the same time with and
without it in the project's simulator (12.9 and 11.2 s, machine shared).
The list stays at twelve entries.

The sign-off mutant check was run once more on the merged RTL and bench
(``signoff run signoff/rtmr.toml -j 4 --only mutants``, 802 s). It could not
judge any mutant, because the entry of ``earlier_return`` and
``random_resets`` with seed 1 fails with no mutant on, the reset lane's
stream end that the bench checks added in ``bench9``::

    FAIL 25473.600 ns: tx lane 2: the stream stops 96 bits into a  block, not all zero

The figures of the new runs therefore rest on the hand-made copies above,
and the check's own draw on the revised RTL was not seen. The lane's check
was not run after the merge.

Open mutants
------------

Mutant 5 of the top sets a byte above the count of a lone SKP word. The
lane passes it to ``rxq_word``, the deskew stores it with its parity and
checks the same parity on the way out, the elastic buffer and the deskew
compare only whole SKP sets (count 1) with their markers, and the 5 GT/s
encoder codes only the counted symbols. No port of the top shows the byte
and no run can catch it. It is not equivalent at the lane's ports, so a
proof would have to take the top with its four SRAMs, and none was run.

Mutant 22 of the lane drops a marker that is second in line while a seek
brings the fill down from above half, where the RTL keeps it if at most
half fill lies behind it. The lane then starts one set later than its
partner, and the deskew restarts the pair again or loads it with a delay
one cycle different. The case needs a 5 GT/s seek from 13 or 14 words with
a marker second in line. Across the twelve entries it arose once, in
``drain_levels`` in lane 1 of a copy that changes every lane (fill 13 at
37,735.6 ns), which then loaded with ``DESKEW`` ``1e0c0d14`` where the RTL
loads ``1e0c0d13`` and a gap 3.2 ns longer (1,260.8 against 1,257.6 ns,
bound 2,490 ns). Both loads are legal, so the run passes. A run would have to
hold lane 0 above half fill at 5 GT/s and sweep the return over the words of
a SKP interval, and then tell a second restart from the gap alone. None was
written.
