Review cases of the steering rule and the top's surviving mutants
================================================================

The design review of the release 1.1 steering rule reported cases SR-1,
SR-2 and SR-4. Testbench runs were written for SR-1 and SR-2 from the
specification (SKP coordination and Deskew), and three more runs were
written for the top's mutants that survived the release 1.1 check. All runs
were made with the sign-off bench check on the patched sources
(``make eco-src``, ``signoff run signoff/rtmr_1_1.toml --only bench``, runs
``build/so_b_1`` to ``build/so_b_3``) and singly with the bench that
``build/so_b_2`` built.

Fill band
---------

After a receive reset the returning lane starts at half fill (12) and its
partner stands where the joint and lone commands left it. The specification
places that partner at most 5 words from half fill (16, or 17 on
``rxq_fill``), which is also what the deskew range across a receive reset
assumes. The new runs therefore read ``FILL`` every 200 ns and hold every
running lane, and every returning lane from its first sample at half fill,
to 7 to 17 words. The pair difference is held to 6 words.

New runs
--------

.. list-table:: New runs and their results on the 1.1 RTL
   :header-rows: 1

   * - run
     - case
     - result
   * - ``return_fill``
     - SR-1. x2 at 10 GT/s, SKP blocks every 40 blocks, rx lanes 1 and 2
       reset together for 300 ns and then for 20 us, host pair at +5,600 ppm
       and connector pair at -5,600 ppm, then the mirror offsets
     - FAIL
   * - ``fill_gap``
     - SR-2. x2 at 10 GT/s, both pairs at +5,600 ppm and then -5,600 ppm.
       Rx lane 1 is reset at its minimum length once rx lane 0 reads 15
       words or more (9 or fewer at -5,600 ppm), then rx lane 2 once rx
       lane 3 does, so that each pair loads about 4 to 5 words apart
     - FAIL
   * - ``lane_resets_x2``
     - each lane reset alone at its minimum length in x2 at 10 GT/s with
       nominal SKP spacing, host pair at -5,600 ppm and connector pair at
       +5,600 ppm
     - FAIL
   * - ``pair_restart``
     - rx lane 3 reset alone, with ``LINK_STATUS`` required to show the
       connector pair not deskewed within 300 ns. Then rx lane 2 held in
       reset for 8 SKP intervals (4.2 us) while rx lane 3 runs at
       +5,600 ppm, which must take SKP deletions on its own, and both
       lanes must then follow their sources again within the recovery
       window
     - FAIL
   * - ``lane_map_x2``
     - x2 at 10 GT/s through ``LANE_MAP`` 0xFB1 (tx lane 0 from rx lane 1,
       tx lane 1 from rx lane 0, tx lane 2 from rx lane 3, tx lane 3 from
       rx lane 2), traffic against the model
     - PASS

The first failing lines::

    return_fill: FAIL 6655.680 ns: 10 GT/s, host +5,600 ppm, rx lanes 1 and 2 reset for 300 ns:
        FILL 060b0e10, rx lane 3 at 6 words, expected 7 to 17
    return_fill: FAIL 7894.080 ns: ... FILL 05091012, rx lane 0 at 18 words, expected 7 to 17
    fill_gap: FAIL 6455.680 ns: 10 GT/s, +5,600 ppm, rx lane 1 reset with rx lane 0 above half fill:
        FILL 10101012, rx lane 0 at 18 words, expected 7 to 17
    lane_resets_x2: FAIL 5367.680 ns: rx_rst_n0 alone in x2: FILL 0f0f0509, rx lane 1 at 5 words,
        expected 7 to 17
    pair_restart: FAIL 37304.800 ns: tx lane 0: no steady traffic from rx lane 2 after rx lane 2 in
        reset while rx lane 3 runs fast (in sync, 168 units matched since, last common ordered set
        5416: 1 and 1 units, 6.4 ns apart)
    pair_restart: FAIL 39104.000 ns: tx lane 0 (from rx lane 2): block 5559 expected kind 0, got kind 0
        (n 0): got cccccccca85892a35d75daa2000015b7, expected 2af9d615a85892a35d75daa2000015b7

SR-1 is confirmed already by the short reset. Within about 2 us of the
300 ns reset, the fast running lane 0 reads 18 to 19 words and the slow
running lane 3 reads 4 to 6, while the returning lanes read 7 to 9 and 16
to 17. The run stops at 40 failed checks, so the 20 us reset and the mirror
offsets were not reached. SR-2 is confirmed in the same way, with lane 0 at
18 words right after the reset of its partner. ``lane_resets_x2`` shows that
the fault needs no special timing, since a reset of a single lane at its
minimum length leaves the running partner at 5 words. In ``pair_restart``
the running rx lane 3 stood at 18 and 19 words during the reset of rx lane
2, a leftover of the joint band after the reset of rx lane 3 itself. The
connector pair then did not come back in step within the recovery window,
and two data blocks were wrong after it. That run judges no fill band, so
this is a separate miss, which was not diagnosed further.

SR-4 has no run. Its effect, a joint command judged on the fill of a lane
that has just entered reset, moves the running lane by one word, and no
check from the specification tells that word from an ordinary action.

Every failing run stays in the bench list as a listed miss. The list keeps
twelve entries: ``ppm_x1`` with ``ppm_x2`` and ``u3`` with ``warm_reset``
now share entries, ``lane_map_x2`` joins ``deskew``, the three fill runs
share one entry and ``pair_restart`` has its own.

Mutants
-------

The mutant check reruns every entry and errors when any run fails without a
mutant (``build/so_m_2``, ``build/so_m_3``)::

    ERROR mutants      0 of 1 items passed, 324 s
        error run: with no mutant on, run test=deskew,lane_map_x2,pair_restart of rtmr_tb does not
        pass on the RTL as Yosys reads it

With the failing entries in the list the check therefore gives no figure.
The figures after were measured with a copy of the list without the two
failing entries (``build/so_m_4``), which is not committed.

.. list-table:: Mutant check of the top, release 1.1
   :header-rows: 1

   * - bench list
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run
   * - before, the release 1.1 list
     - 25 of 30, FAIL
     - 12 of 20, FAIL
     - ``build/so_m_1``
   * - after, without the entries of the failing runs
     - 26 of 30, PASS
     - 12 of 20, FAIL
     - ``build/so_m_4``

.. list-table:: Survivors of the release 1.1 check
   :header-rows: 1

   * - mutant
     - place
     - test
     - result
   * - 0
     - crossbar, valid of rx lane 1 stuck at 0 for tx lane 0
     - ``lane_map_x2``
     - caught
   * - 2
     - connector SKP coordinator, lone deletion of rx lane 3 lost
     - ``pair_restart`` (rx lane 3 must take deletions alone)
     - not measured, the run fails on the RTL
   * - 97
     - connector deskew, stop of rx lane 3's words never seen
     - ``pair_restart`` (``LINK_STATUS`` must show the pair measuring)
     - not measured, the run fails on the RTL
   * - 25
     - connector SKP coordinator, lone marks of rx lane 2 kept across its
       restart
     - none. The marks delay a pairing by at most three sets, which the
       recovery window allows
     - survives
   * - 91
     - connector deskew, one lone exit ends the deskewed state
     - none. A check needs fewer than four lone exits in a row, which a
       skew change at the source cannot give without breaking a block
     - survives
   * - 96, 106, 108
     - host and connector SKP coordinators, bits of the quiet, idle and
       held counts
     - none tried
     - survive
   * - 6, 101, 105
     - 5 GT/s symbol steps and comma search of lanes 0, 1 and 3
     - none tried
     - survive
   * - 18, 102
     - receive capture byte above the count, elastic two-word read of
       lane 3
     - none tried
     - survive

The control bar stays missed. Of the control survivors only 97 was
answered, and its run fails on the RTL for the reason above.

On the second round
-------------------

The runs above were made on the first round of the steering fix. Release
1.1 carries the second round (``steering_fix.rst``). In the whole sign-off
runs of ``lane_1_1`` and ``rtmr_1_1`` on the working build of ``0d18f0c``,
the entry ``+test=return_fill,fill_gap,lane_resets_x2,pair_restart`` passes
on the RTL and on both netlists, and so do ``deskew,lane_map_x2`` and every
other entry but ``load_stream``. The mutant check of 1.1 could not be judged
on the committed list, since ``load_stream`` fails with no mutant.

Release 1.2
-----------

Release 1.2's testbench patch adds the ``short_resets`` run, checks the new
rule of ``CTRL.x2`` and the drain of the deskew, and gives better checks to
the top's mutants that survived release 1.1. The runs were made in the
project's simulator (tools notes, section on the testbench in the simulator)
on copies of the sources under ``build/bench`` and with the sign-off bench
check. Results on release 1.1's RTL come from a scratch configuration that
names a copy of 1.1's sources (``build/tmp/rtmr_s11.toml``, not committed).

short_resets
~~~~~~~~~~~~

The third known limitation is now a run. Both pairs train in x2 at 5 GT/s at
the nominal SKP interval, the host pair at +5,600 ppm and the connector pair
at -5,600 ppm, with 3 cycles of skew. Rx lanes 1 and 2 are then reset
together for 300 ns three times, 15 us apart. The testbench cannot see
``rxq_fill``, so ``FILL`` is read back to back, one access after the other,
which samples every lane every 8 to 16 ns. Every lane must stay within 7 to
17 words from its first sample at half fill after its return, and the pair
fill bound of 6 words applies. The run shares the ``load_stream`` entry,
because the bench keeps to twelve entries.

.. code-block:: text

   release 1.1, simulator:
   FAIL 38228.480 ns: 5 GT/s, short receive reset 3 of rx lanes 1 and 2: FILL 090a0e12, rx lane 0 at 18 words, expected 7 to 17
   release 1.1, sign-off bench check (build/so_b1), with the first version of the CTRL.x2 check below:
   FAIL 25388.480 ns: 5 GT/s, short receive reset 2 of rx lanes 1 and 2: FILL 090a0e12, rx lane 0 at 18 words, expected 7 to 17
   release 1.2, sign-off bench checks of both levels (build/so_b4, build/so_b5), the top's
   again on the final RTL of f89f926 (build/so_b6), and simulator:
   FAIL 84381.280 ns: 5 GT/s, short receive reset 3 of rx lanes 1 and 2: FILL 090b0f12, rx lane 0 at 18 words, expected 7 to 17

On release 1.1's RTL the simulator reached 13 to 18 words on rx lane 0, 11
to 15 on rx lane 1, 9 to 13 on rx lane 2 and 7 to 11 on rx lane 3. The run
fails on release 1.2 as well, as the Known limitations of the specification
state, and it stays in the list as a miss.

The mode bit
~~~~~~~~~~~~

``CTRL.x2`` may change only while the tracker is disabled (SKP
coordination). The testbench fails a write of ``CTRL`` that changes ``x2``
unless the tracker is disabled after a reset or has read disabled since the
write that cleared ``enable``. Release 1.1's ``allow_10g`` cleared
``enable`` and ``x2`` in one write in U0, and the check fails on that flow
(a copy of the testbench with the old write, release 1.2's RTL)::

    FAIL 4127.680 ns: CTRL.x2 written from 1 to 0 while the tracker is not known to be disabled

``allow_10g`` now disables the link with ``x2`` kept, changes it in the
write that sets ``enable``, and at its end sets ``x2`` in a write of its own
while disabled and trains x2 again. The lag of the coordinators' copy is not
visible at the ports: no pair loads within 72 cycles of the entry into x2,
and the lanes flush their queues while ``ctl_x2`` is low.

The first version of the check read ``LINK_STATUS`` before each such write.
That one access moved the timing of every run that trains, and three runs
then failed on the RTL in both simulators. These failures depend on timing
and are not settled:

.. code-block:: text

   release 1.2's mode register alone, skew (build/so_m1 and simulator):
   FAIL 64835.680 ns: FILL 0e0a0a0a: rx lanes 2 and 3 differ by 4 words, bound 3 after training
   release 1.2, lane_resets_x2 (simulator):
   FAIL 160479.680 ns: rx_rst_n3 alone in x2: FILL 11120a0a, rx lane 2 at 18 words, expected 7 to 17
   release 1.2, load_stream, first trial (simulator), trained delay 16 instead of 17, then a gap:
   FAIL 7943.680 ns: rx_rst_n1 at symbol 90 of the SKP interval: running rx lane 0 changed from 16 to 17 cycles at the load (DESKEW 11000011)

The last one is the restart of the Known limitations. The check now reads
no register of its own, and the runs keep release 1.1's timing. With the
final testbench the skew run also fails on release 1.1's RTL in the
simulator (``FILL 0c0a0e0a: rx lanes 0 and 1 differ by 4 words, bound 3
after training`` at 62758.880 ns), and passes on release 1.2.

The drain
~~~~~~~~~

Every ``DESKEW`` check after a load now reads the register until the drain
has ended. The two delays must differ by the skew, within the fill margin
and one cycle, neither may grow, and the smaller must reach 0 within 3 SKP
sets and the sets that the drain takes (Test plan). ``load_stream`` also
requires the running lane's delay unchanged up to the load and at least one
trial that leaves a delay to drain, and ``joint_flush`` judges only deferred
sets that both lanes carried. The ``deskew`` run gained two loads with about
16 cycles to drain, since ``load_stream`` drains only 1 or 2. On a copy of
release 1.2's RTL with the drain's step held off, ``load_stream`` fails::

    FAIL 8438.080 ns: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 11000211: lanes 0 and 1 still at 17 and 2 cycles 6 SKP sets after 17 and 2, drain bound 5 sets

.. list-table:: Drains in the runs, release 1.2's final RTL (sign-off bench check, build/so_b6)
   :header-rows: 1

   * - run
     - ``DESKEW`` at the first read after the load
     - steps
   * - ``load_stream``, trials at symbols 90 and 60
     - ``11000211``, ``11000111``
     - 2, 1
   * - ``deskew``, the longer delay on rx lane 1, then two returns of rx lane 1
     - ``05000410``, ``000b1119``, ``000b1019``
     - 4, 17, 16
   * - ``skew``
     - ``1403000f``, ``1a02011b``
     - 3, 1

The RTL of the commit before (``build/so_b4``) gave 12 and 17 steps for the
two returns and 2 in the ``skew`` run, and the same result of every entry.

Mutants
~~~~~~~

The sign-off mutant check errors while any entry fails with no mutant, so
the figures were measured with a scratch copy of the configuration and its
design whose list leaves out the entry ``load_stream,short_resets``. It is
not committed.

.. list-table:: Mutant check of the top, release 1.2's RTL
   :header-rows: 1

   * - testbench
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run
   * - release 1.1's list on release 1.1's RTL, without ``load_stream``
     - 28 of 30, PASS
     - 12 of 20, FAIL
     - ``build/so_m0``
   * - release 1.2 up to 62c5ab7, without ``load_stream,short_resets``
     - 26 of 30, PASS
     - 16 of 20, PASS
     - ``build/so_m4``
   * - release 1.2's final RTL (f89f926), the same list
     - 27 of 30, PASS
     - 17 of 20, PASS
     - ``build/so_m5``
   * - round four's RTL (03ed9d6), the same list
     - 27 of 30, PASS
     - 17 of 20, PASS
     - ``build/so_m6``
   * - round four's RTL, the same list with ``stream_stop`` after
       ``latency``
     - 27 of 30, PASS
     - 18 of 20, PASS
     - ``build/so_m7``

The numbers below are those of the final release 1.2 draw (``build/so_m5``).
Where release 1.1's number differs it is given in parentheses.

.. list-table:: Survivors of release 1.1 and their checks
   :header-rows: 1

   * - mutant (1.1)
     - place
     - check
     - result
   * - 96
     - host coordinator, ``track[1].quiet[4]`` stuck at 1, so rx lane 1's
       held markers are forgotten after 16 quiet cycles
     - ``ppm_x2`` with rx lane 1 leading by 25 cycles, so its line holds a
       marker longer than 16 cycles. Joint commands then name different sets
       (``SKP set 2380 has 1 and 0 units`` on a copy with the fault)
     - caught
   * - 101
     - 5 GT/s second symbol step of lane 0, ``in_com`` stuck at 0
     - the ppm runs' ordered sets with K28.1 as their first two body
       symbols, which the fault turns into a SKP set that the buffer inserts
       or deletes (``symbol 1657 expected 000, got 13c`` on a copy)
     - caught
   * - 91
     - connector deskew, one lone exit ends the deskewed state
     - ``lane_map_x2``, one set three SKP words longer on rx lane 2 and the
       next on rx lane 3, two lone exits, with ``LINK_STATUS`` required to
       show the pair deskewed throughout (Deskew now states this bound)
     - caught
   * - 97
     - connector deskew, ``quiet1 >= CLEAR_QUIET`` stuck at 0, so range
       errors of rx lane 2's candidates are lost
     - ``lane_map_x2``, rx lane 3 40 cycles out of range for six sets,
       ``ERRORS2`` to count two range errors a set. The RTL counted 12 over 6
       sets, a copy with the fault 6
     - caught
   * - 109 (106)
     - host coordinator, ``track[0].idle[2]`` inverted
     - none. The count still reaches 32 and 72, only through other values,
       so the start of steering moves by a few cycles at most
     - survives
   * - (108)
     - connector coordinator, bit 4 of ``track[0].held`` stuck at 0
     - none. The count would need 16 markers in a line, where the deskew
       range and the set spacing allow at most 3
     - survived ``build/so_m4``, not in the final draw
   * - 107 (105)
     - 5 GT/s comma search of lane 3, ``position < new_bits`` stuck at 1
     - ``lock_places`` (release 2.0, ``mutants_2_0.rst``) catches a copy
       with the compare of every position changed, which locks on the first
       nine bits of K28.5 in a raw word that holds one byte. The drawn
       mutant (105 in release 2.0's draw) changes position 14 alone. It
       can lock on a K28.5 in the first raw word after the receive hold,
       which the equivalence checker found, and no run places one there yet
     - survives
   * - 6
     - lane 1, bit 8 of the lone SKP word (a one-symbol word) set
     - none. The byte lies above the word's count, which the encoder, the
       buffer's SKP decode and the marker compare all leave out. It reaches
       the lane's ``rxq_word``, so it is not equivalent at the lane, and a
       proof at the top with its SRAMs was not tried (``mutants_2_0.rst``)
     - survives, not proved
   * - 18
     - lane 2 receive capture, a byte above the count reads 8'h20 instead of 0
     - none. The aligner takes only the counted bytes into its history, its
       lock search and its comma search. The aligner's word differs only
       while it is not valid, which the buffer does not write. The
       equivalence checker could not decide the like case of the lane's
       mutant 26, and 18 was not tried (``mutants_2_0.rst``)
     - survives, not proved
   * - 102
     - elastic buffer of lane 3, two-word read with one word written
     - none. A 10 GT/s deletion must meet a buffer that holds only the SKP
       word behind the marker, which needs a stream that stops right after
       a commanded set. No run was written for it
     - survives
   * - 25 (release 1.1)
     - connector coordinator, lone marks of rx lane 2 kept across its
       restart
     - not in release 1.2's draw. Deskew now states the bound that the
       design meets (deskewed within 500 ns, 230.4 ns and three SKP intervals
       of the release, 1.2 to 1.5 us against 2.3 us in the runs), and
       ``lane_resets_x2`` and ``pair_restart`` check it. It was seen to fail
       only with the bound cut to one interval in a copy of the testbench
     - bound checked

With those checks the top passes both bars on release 1.2's RTL. The draw
of 62c5ab7 had two new survivors in the deskew's drain logic: 9 (``marked``
of address 27 in the host pair's line 0, used only where both lines restart
at the load) and 23 (bit 10 of the host line 0's unit mask). ``load_stream``
does not catch either (mutant bench of ``build/so_m3``). The final draw no
longer holds the first, and 23 still survives. No run was written for them.

Returns without training
~~~~~~~~~~~~~~~~~~~~~~~~

A review of round four's drain worked the rule of Deskew through repeated
returns of one lane and found that the drain leaves the running lane no
margin and, at 5 GT/s, leaves bits in its gearbox. Four runs were written
from the specification (Deskew, Drain and Elastic buffer). Only the
returning lane's transmit lane may pause, and the running lane's transmit
lane is checked word by word across every return, load and drain. The runs
were made in the project's simulator on copies of the patched sources
(``build/work``) and with the sign-off bench check (``build/so_b7`` and
``build/so_b8``) on round four's RTL, the RTL of ``03ed9d6``.

.. list-table:: New runs on round four's RTL
   :header-rows: 1

   * - run
     - case
     - first failing line
   * - ``repeat_return``
     - the later rx lane 1 returns four times at 5 GT/s, +5,600 ppm, 17
       cycles of skew
     - ``FAIL 84425.600 ns: tx lane 2: gap in the transmit stream`` at the
       third return, in its entry (both simulators). Alone it fails at the
       second return, at 15388.800 ns
   * - ``repeat_return_10g``
     - the earlier rx lane 0 returns four times at 10 GT/s, -5,600 ppm, 3
       cycles of skew
     - ``FAIL 77302.400 ns: tx lane 3: gap in the transmit stream`` at the
       fourth return (both simulators)
   * - ``drain_levels``
     - rx lane 1 returns five times at 5 GT/s, its line 20 bits earlier each
       time, so that every return is kept and drained
     - ``FAIL 52116.000 ns: tx lane 2 (from rx lane 0): symbol 19740
       expected 0f2, got 1bc`` at the fourth drain (both simulators)
   * - ``stream_stop``
     - rx lane 3 goes to electrical idle within the second SKP word of a
       10 GT/s SKP block whose deletion is commanded
     - passes

In ``repeat_return`` the outcome of each return depends on the phases of
the clocks, which differ between the run alone and the run after
``deskew`` and ``lane_map_x2`` in one simulation. With two returns it
passed in its entry in both simulators (``build/so_b7``, ``DESKEW
1200000f`` and then ``1200000e`` after the drains). It now has four
returns, and the third one restarts the pair.

In ``drain_levels`` alone, the running rx lane 0 was drained from 17 to
14, 13 and 11 cycles by the first three returns, and the fourth return
loaded with no change of delay. The word lost at the fourth drain is the
drop that the review predicted for a gearbox level above 72 bits.

The third case of the review, a returning lane with no partner in range at
10 GT/s and +5,600 ppm, was not reached. A scratch run in the copy
(``+test=no_partner +no_partner_skew=N`` in ``build/work``, not committed)
trained the host pair with 28, 29 and 30 cycles of skew, waited until rx
lane 1 read 15 words in ``FILL`` and reset rx lane 0 at its minimum length.
At each skew the pair paired again, was deskewed 10 us later, and rx lane 1
stayed within 13 to 16 words with no failed check. The run is not in the
list, since it cannot fail on the case it was written for.

``stream_stop`` answers mutant 102 of round four's draw (``fill > 1``
turned into ``fill > 0`` in the elastic buffer of lane 3, so a deletion
reads a second word that was never written). The sign-off mutant check
now counts it caught by ``latency,stream_stop`` (``build/so_m7``, 18 of 20
control mutants, with the other survivors 107 and 109 unchanged). Its list
was a scratch copy without ``load_stream,short_resets`` and without the
three runs that fail on this RTL, since the check errors while an entry
fails with no mutant. On a copy of the RTL with the mutant's change the
run fails in its entry in the simulator::

    FAIL 54979.200 ns: tx lane 1 (from rx lane 3): block 21640 expected kind 2, got kind 12 (n 1): got 00000000000000000000000000000000, expected 00000000000000000000000000000000

The stop must fall within the second SKP word. Stopped 68 to 92 bits into
the block, the aligner has not yet delivered the first SKP word, and from
148 bits on the second one is delivered as well, so the buffer holds two
words and the mutant has no effect. A copy that reads the second word
unconditionally passed at those points and failed at 116 and 132 bits.

The fix on the branch ``rtl5-work`` (``f683a39``, a standing margin of 5
cycles at 10 GT/s and 13 at 5 GT/s above the later lane's 0, 5 GT/s drains
in whole groups, and a restart of both lanes where both run at a load)
merges without conflict. Its RTL patch with this testbench patch was run
in the simulator only (``build/r5``), each run alone and in its entry:

.. list-table:: New runs on the RTL of ``rtl5-work``
   :header-rows: 1

   * - run
     - result
   * - ``repeat_return``
     - passes alone and in its entry. Rx lane 1 stood at 15, 14, 12 and 14
       cycles after the four returns and rx lane 0 at 30
   * - ``repeat_return_10g``
     - passes alone and in its entry. Rx lane 0 stood at 6, 6, 5 and 4
       cycles and rx lane 1 at 8
   * - ``drain_levels``
     - the transmit lanes pass, but the run fails on its own condition,
       alone and in its entry: ``FAIL 47198.080 ns: only 1 of the returns
       left the running lane a delay to drain``. With the margin the
       returning lane takes the offset, and rx lane 0 fell only once, from
       30 to 25 cycles
   * - ``stream_stop``
     - passes alone and in its entry

The margin also changes the ``DESKEW`` readings that the existing runs
expect after a drain, and ``deskew`` and ``registers`` fail first in their
entries::

    FAIL 6788.480 ns: DESKEW 0a050508: lanes 0 and 1 still at 8 and 5 cycles 14 SKP sets after 8 and 5, drain bound 13 sets
    FAIL 3158.080 ns: DESKEW lane 0 reads 5 with no skew

The sign-off bench check was not run on that RTL, so the second simulator
has not seen it.

Mutant 23 (bit 10 of the mask that clears a unit after a late deletion
report in the host pair's line 0, stuck at 0) clears the unit at address 10
whenever a late report clears another unit. It matters only where line 0
holds two unread units, which needs close 10 GT/s SKP blocks during a drain
with a late deletion report in lane 0 and the earlier block's unit at
address 10. No run was written for it.

The margin of the fifth round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the deskew rule of the fifth round (Deskew, Margin and Drain in the
specification) the later lane of a pair stands at 5 cycles at 10 GT/s and
at 13 to 17 at 5 GT/s, or lower where the range leaves less. The testbench
before this change still expected the later lane at 0. Besides the
failures above it failed in ``skew`` and ``load_stream`` (simulator)::

    FAIL 19278.080 ns: DESKEW 1e05061e: lanes 0 and 1 still at 30 and 6 cycles 14 SKP sets after 30 and 6, drain bound 13 sets

The ``DESKEW`` check now ends at that level, counts the drain's steps as the
Drain table gives them (whole groups of five at 5 GT/s) and fails a smaller
delay that ends below the margin. ``registers`` expects every lane at the
margin to 3 cycles above it. In ``drain_levels`` a return that comes back
20 bits earlier lifts rx lane 1 by about 1.5 cycles, which starts a group
only once in five returns. Its line now comes back 90 bits earlier, four
times, and the running rx lane 0 fell from 30 to 25, 20 and 15 cycles in
the first three returns (``DESKEW`` after them ``1e0c0f19``, ``1e0c0f14``,
``1e0c110f``, entry ``polling_glitch,allow_10g,drain_levels``).
The checks of stream continuity, pin skew and fill are as they were.

In the simulator and in the sign-off bench check (``signoff run
signoff/rtmr_1_2.toml --only bench``, ``build/so_1``, 18 of 19 items) every
entry passes except ``load_stream,short_resets``. All 40 of its failed checks
are the third limitation, and the first is::

    FAIL 82699.680 ns: 5 GT/s, short receive reset 3 of rx lanes 1 and 2: FILL 090a0e12, rx lane 0 at 18 words, expected 7 to 17

The ``drain_levels`` figures above are the same in both. Coverage, mutants,
gate-level runs and the lane configuration's bench check were not run with
this testbench.

``load_stream`` still counts a trial as leaving a delay to drain when
neither delay is 0, which the margin now makes true of every trial. Counted
as the Drain table counts steps, no trial leaves one (the later lane loads
at 12 to 15 cycles), and the run fails::

    FAIL 44378.080 ns: no trial left the pair a delay to drain after the load

That count was left as it was and is open.

Not run
~~~~~~~

* Coverage, gate-level runs, and the lane configuration's mutant check. The
  lane's bench check (``signoff run signoff/lane_1_2.toml --only bench``,
  ``build/so_b5``) gives the top's result, 15 of 17 items, with only the
  entry ``load_stream,short_resets`` failing, on ``short_resets``.
* A Verilator run of the final testbench on release 1.1's RTL. Release 1.1's
  results above come from the simulator, except the ``build/so_b1`` line.
* For the runs of repeated returns: gate-level runs, coverage, the lane
  configuration's mutant check, and the sign-off bench check on the RTL of
  ``rtl5-work``, which was run in the simulator only. The lane
  configuration's bench check (``build/so_b9``) gives the top's result, 12
  of 17 items, with the same four entries failing on the same first lines.

Unpaired pair and drain count
-----------------------------

The review of release 1.2 asked for a run of a pair whose returning lane
finds no partner in range, seen failing on 1.2 (TR-1), and for a count of
draining trials that can fail (TR-3). Both were written from the
specification (Deskew, Margin, Drain, SKP coordination and Known
limitations) and run with the sign-off bench check of both levels on the
RTL of ``8df269e``, which holds 1.2's steering (``signoff run
signoff/lane.toml --only bench``, ``build/b_lane3``, and the same for
``rtmr``, ``build/b_rtmr3``). Both levels give the same lines.

.. list-table:: Sign-off bench check with the new runs, RTL of ``8df269e``
   :header-rows: 1

   * - entry
     - lane
     - top
   * - the eleven other entries
     - pass
     - pass
   * - ``+test=load_stream,unpaired_10g,short_resets``
     - FAIL
     - FAIL

The entry was ``+test=load_stream,short_resets``. The new run stands before
``short_resets``, because that run stops the simulation at its 40th failed
check and a run behind it would not be reached. The pending rows that name
the entry by its old name no longer match it, and both checks report them as
rows under which nothing fails.

unpaired_10g
~~~~~~~~~~~~

Both pairs train in x2 at 10 GT/s and +5,600 ppm at the nominal SKP
interval, with 28 cycles of line skew (rx lanes 1 and 2 later). Rx lane 1 is
then reset at its minimum length, and its line comes back 8 cycles later, at
36 cycles. No fill of either buffer brings its markers within the range of
30 cycles, so the host pair stays unpaired. For 20 us the run reads ``FILL``
every 200 ns and holds every lane to 7 to 17 words (rx lane 1 from its first
sample at half fill), checks the running rx lane 0's transmit lane word by
word with the gap check on, and requires ``LINK_STATUS`` to show the host
pair not deskewed, ``ERRORS0`` to count range errors, and ``ELASTIC0`` and
``ELASTIC1`` to read no overflow or underflow. Only rx lane 1's own transmit
lane may pause. The band is reported once for each lane, so that the run
goes on to judge the running stream. Rx lane 1 then returns once more at 28
cycles, and both transmit lanes must follow again within the recovery
window, with the running stream whole. That part runs only where the
unpaired part passed.

A line skew that stays at 28 to 30 cycles does not reach the case reliably,
which is why earlier trials paired. The two fills differ by about two words
at the return, which leaves the returning lane's markers at the edge of the
range, and the difference moves by a word from set to set. Scratch trials of
this kind (not committed) paired again 1 to 5 us after the return. In one of
them, with 28 cycles of skew and the earlier rx lane 0 reset while rx lane 1
read 14 words, the pair paired with the running rx lane 1 going from 3 to 1
cycle of delay, and its transmit lane then carried a wrong block with no
gap::

    FAIL 6952.800 ns: tx lane 3 (from rx lane 1): block 519 expected kind 0, got kind 0 (n 0): got 09e7729b0b0556b60678bc1300000207, expected 4761773401375f3914ad53a100000207

Deskew allows a restart there, with a gap, but not a lost word without one.
This was seen on the RTL of ``0114637``, was not diagnosed further and has
no run.

On the RTL of ``8df269e`` the run fails in its entry (both levels)::

    FAIL 79154.080 ns: 10 GT/s, +5,600 ppm, rx lane 1 back 36 cycles behind rx lane 0: FILL 0d0d1112, rx lane 0 at 18 words, expected 7 to 17
    FAIL 79370.080 ns: 10 GT/s, +5,600 ppm, rx lane 1 back 36 cycles behind rx lane 0: FILL 0d0d1212, rx lane 1 at 18 words, expected 7 to 17
    FAIL 81040.000 ns: tx lane 2 (from rx lane 0): block 36287 expected kind 0, got kind 10 (n 0): got 00008dc0df9c91225f729fc7f14f6883, expected ba644423a6404a259c2c5ba000008dbf
    FAIL 96202.080 ns: 10 GT/s, +5,600 ppm, rx lane 1 back 36 cycles behind rx lane 0: ELASTIC0 reads 25 overflows and 0 underflows

Alone it fails first at 8340.480 ns with the same line. The reset falls at
about 76.25 us, so the running lane leaves the band 2.9 us after it and
loses its first word 4.8 us after it, earlier than the 2.6 us and 7 us of
Deskew because rx lane 0 read about 14 words at the reset. Throughout the
20 us ``LINK_STATUS`` reads ``000f0f53`` (host pair not deskewed),
``DESKEW`` stays at ``1e02031e``, ``ERRORS0`` counts 73 range errors, about
two a set, and tx lane 2 shows 3 SKP deletions. Rx lanes 0 and 1 read 13 to
21 and 12 to 21 words, and the connector pair, which is not reset, 12 to 15.
The unpaired part gives 10 failed checks, and the entry's ``short_resets``
still reaches its own line (``FAIL 134422.080 ns: 5 GT/s, short receive
reset 3 of rx lanes 1 and 2: FILL 08090d12, rx lane 0 at 18 words, expected
7 to 17``). The second part was not reached. The run is expected to pass
only with a steering rule that acts on a lane whatever its partner does.

The drain count of load_stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``load_stream`` counted a trial as leaving a delay to drain when neither
delay was 0 at the load, which the margin makes true of every trial. Its
four trials load rx lane 1 at 12 to 15 cycles, and none needs a drain step.
The run now has two more trials, at symbols 90 and 100 of the SKP interval,
in which rx lane 1's line comes back 130 bits (13 symbols, 8.1 cycles)
earlier from its reset. They load it at 21 and 22 cycles, at least the
margin and five, so the drain must take a group of five steps. A trial
counts where its load leaves the later lane at 18 cycles or more, and it
counts as drained where the running rx lane 0's delay has fallen once the
``DESKEW`` check ends. The run fails where no trial counts or where a
counted trial did not drain. A failed trial now ends the trials, not the
run, so the count is still judged. The four trials of before are unchanged
and come first.

.. list-table:: Trials of ``load_stream``, RTL of ``8df269e``
   :header-rows: 1

   * - trial
     - ``DESKEW`` before, at the load, after the drain
     - counted, drained
   * - symbols 90, 100, 60, 120
     - ``1e0d0d1e``, ``1e0d0f1e`` and the like, later lane 12 to 15
     - no
   * - symbol 90, line 130 bits earlier
     - ``1e0d0d1d``, ``1e0d151d``, ``1e0d1018``
     - yes, yes (5 steps)
   * - symbol 100, line 130 bits earlier
     - ``1e0d0d1e``, ``1e0d161e``, ``1e0d1119``
     - yes, yes (5 steps)

The copy with the drain disabled is the RTL of ``8df269e`` in
``build/nodrain/rtl`` (not committed) with one line of ``rtmr_deskew.v``
changed, the drain's step enable::

    -    wire       step = (state == HOLD) & ~(|held) & excess & ~draining & settled;
    +    wire       step = 1'b0;

With the committed testbench, built in the simulator of the sign-off check
(``build/nodrain``), ``load_stream`` fails on it, alone and in its entry::

    FAIL 56259.680 ns: rx_rst_n1 at symbol 90 of the SKP interval, line back 130 bits earlier: DESKEW 1e0d151d: lanes 0 and 1 still at 29 and 21 cycles 16 SKP sets after 29 and 21, drain bound 14 sets
    FAIL 56275.680 ns: rx_rst_n1 at symbol 90 of the SKP interval, line back 130 bits earlier: the stream of running rx lane 0 broke or its delay left the rule when the pair loaded delay 21 with 29
    FAIL 56275.680 ns: only 0 of the 1 trials that left the pair a delay to drain took it off both lanes

The last line is the count. On the RTL of ``8df269e`` the run passes with
``2 trials loaded the later lane five cycles or more above the margin, 2 of
them drained``.

Times
~~~~~

The new trials and the new run lengthen the entry from 84.8 us to 135.2 us
of simulated time. The other entries simulate the same time as before. The
machine was shared while the times were taken, so each figure is the range
of two passes, one entry at a time.

.. list-table:: Wall time of the lane configuration's entries
   :header-rows: 1

   * - entries
     - before (``build/b_base``, RTL of ``0114637``)
     - after (``build/b_lane3``)
   * - the eleven passing entries
     - 25.0 to 26.1 s
     - 26.8 to 28.1 s
   * - the ``load_stream`` entry
     - 2.3 to 3.1 s
     - 5.6 s
   * - all
     - 28.1 to 28.4 s
     - 32.4 to 33.7 s

The bench stays under the 40 s that the sign-off check advises. Once
``short_resets`` passes, its entry runs to the end of its third reset's
15 us, about 146 us.

Not run
~~~~~~~

* Coverage, mutants and gate-level runs with the new runs.
* The second part of ``unpaired_10g``, which no RTL has reached.
* The old count on the drain-disabled copy. Its four trials need no drain
  step, so it cannot see the drain.
