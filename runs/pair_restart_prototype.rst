Pair restart rule: prototype in the RTL and its bench runs
==========================================================

Release 2.0 drops the promise that a running lane keeps its delay, stream
and phase while its partner is out (architecture, Release 2.0). The
prototype puts the restart rule into the RTL. A pair that stops ends both
transmit streams on a block or symbol boundary and holds both lanes. It
restarts both read sides through the new lane input ``rxq_restart`` once
both are held, when both lanes run again and whenever a held lane leaves 8
to 16 words, and it loads only as after training. Each restarted read side
seeks a SKP marker with half fill behind it, so the pair measures from
equal fills. The coordinator's lone steering, the refused markers, the
loads that keep a running lane's delay, the restart at a common marker and
the drain are gone. The margin stays, since every load is as after
training. The gearbox ends a stream with one padded raw word, or a single
byte at 5 GT/s, and starts the next from an empty store.

Runs
----

Every plusargs entry of ``designs/rtmr.json`` ran in the simulator as
``tools/README.rst`` gives it (``--threads 4``), on the testbench of branch
``bench9`` at ``9e75ae6``, once with the RTL of ``70b0811`` and once with
this branch's RTL (``aca1155``). The lane level runs the same files and
plusargs, so it was not run apart.

.. list-table::
   :header-rows: 1

   * - entry
     - RTL of 70b0811
     - this RTL
   * - ``workload``
     - pass
     - pass
   * - ``latency,stream_stop,lock_places``
     - 1 failed check (stream end)
     - pass
   * - ``ppm_x1,ppm_x2,lost_marker``
     - pass
     - pass
   * - ``skew``
     - 13 (``DESKEW`` of loads that kept a running lane, stream end)
     - pass
   * - ``resets,earlier_return,random_resets`` seed 1
     - 3 (data error with no gap, the wrong block of ``earlier_return``)
     - pass
   * - ``resets,random_resets`` seed 2
     - pass
     - pass
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     - pass
   * - ``deskew,lane_map_x2,repeat_return``
     - 7 (``DESKEW``)
     - pass
   * - ``registers,elastic_counts,repeat_return_10g``
     - 1 (stream end)
     - pass
   * - ``polling_glitch,allow_10g,drain_levels``
     - 1 (``DESKEW``)
     - pass
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - 34 (stream end, ``FILL``, ``SKP<i>`` while held)
     - pass
   * - ``load_stream,unpaired_10g,short_resets``
     - 44 (data error with no gap, stream end and start, ``ELASTIC<i>``)
     - pass

The x1 latency lines of ``latency`` are the same on both RTLs. Both
transmit lanes send again 838 to 1,670 ns after a release at 10 GT/s (40
pauses) and 969 to 1,813 ns at 5 GT/s (44 pauses). The pair skew at the
pins reaches 3.2 ns, and the fills of a pair differ by up to 3 words.

Three scratch runs, not committed, covered cases that the entries do not
name: 28 cycles of skew at both rates with each pair at one sign of
5,600 ppm and then the other, through a receive reset of one lane of each
pair and a long reset of both, and a second receive reset 200, 500 and
800 ns after the first, before the load, at both rates. The 5 GT/s skew run
and the second-reset run pass. The 10 GT/s skew run, which measured 29
cycles, fails twice with ``the stream stops 104 bits into a block, not all
zero``: the later lane's delay is 1 cycle, and the first word of the block
that the reset cut had left its line before the stop showed (Known
limitations). In the 28-cycle runs the running lanes stayed within 8 to 16
words through the long resets. Entry to x2 is in every x2 training, and U3
exit in ``u3``.

Steps that decided the rule
---------------------------

* A read side that restarted and read again at once, in whichever cycle
  half fill came, left the two lanes a cycle apart in credit phase. A swap
  of the lane map in x2 then emptied one gearbox (``registers``, 9.6 ns
  between the transmit lanes). The seek to a marker starts both lanes on
  the same words.
* The first joint decision at the load deleted at -5,600 ppm, because a
  restarted lane started two cycles late at 13 and 14 words. Reading now
  starts in the cycle the seek ends (``fill_gap`` band failures at 6
  words gone).
* Pairing on the first markers of the restarted streams made wrong pairs
  with close sets (``skew``, ``u3``) and was taken out.
* A stream cut by a receive reset inside a 10 GT/s block is withheld back
  to the block's first word where it is still in the line, and a 5 GT/s
  tail of 8 bits or fewer leaves as a single byte. Padding alone left the
  stream-end check failing in six entries.

Three testbench changes met during the runs went onto ``bench9``: the sink
kept its framing across a pause, ``random_resets`` was made to draw one
deferred SKP block spacing for both lanes of a pair, and the 5 GT/s sink
relocked on the first K28.5 after a pause with its old place in the model.
The second of these hid a design fault and is to be reverted (see
Revision).

Not run: the top's synthesis (``synth-rtmr`` needs the lane's views from
its layout), the layout, equivalence, sign-off, mutants and coverage. Size
by synthesis of the changed units alone (one instance each): deskew 1,483
cells and 204 registers against 2,391 and 270, coordinator 558 and 75
against 860 and 111, so two pairs save about 2,420 cells. The lane has
10,018 cells and 1,749 registers against 9,988 and 1,741, with a
synthesis slack estimate of -189 ps against -179 ps.

Revision
--------

The review of the prototype (PR-1 to PR-6) left five rows open. Each got
the following:

.. list-table::
   :header-rows: 1

   * - row
     - cause
     - change
   * - PR-3
     - With the deferred set one block behind on one lane and two on the
       other, the deferred markers leave 5 cycles apart, two lone exits a
       group, and a single joint exit cleared nothing, so the pair left
       after every load.
     - Exits are judged on candidate-grade markers only (72 quiet cycles
       at entry, one address kept per line), and one joint exit clears
       the count. Fixed in the deskew.
   * - PR-4
     - A running lane more than half fill earlier had read the returning
       lane's first set before the restart, sought the next one and held
       its fill while the other lane drifted, so the load saw 13 and 15.
     - Both read sides restart once more when a lane's first marker has
       found no first marker of the other lane within 72 cycles. The
       lane's seek also keeps a marker with one word above half fill; it
       dropped it and sought a set later, which cost two more restarts.
       Fixed in the deskew and the elastic buffer.
   * - PR-2
     - A stop inside a SKP block whose first word had left the line cut
       the block. Data blocks at 29 and 30 cycles of skew need a line
       longer than 30 cycles in the earlier lane.
     - The line sends a SKPEND word in place of the first missing word.
       The data-block case is stated in Known limitations with its reason.
   * - PR-5
     - Commands queued before the offset is learned again name the old
       numbering.
     - Stated in SKP coordination and Known limitations (two common sets
       with different SKP counts). Clearing the queues needs a command
       code on the lane's port.
   * - PR-6
     - The table's 3 words left out the actions of a group and the 5 GT/s
       word size.
     - Derived in SKP coordination: 4 words at 10 GT/s and 5 at 5 GT/s
       with groups of up to two sets.

All twelve entries pass with the committed testbench and with a scratch
copy in which ``random_resets`` again draws each lane's deferred spacing
(the hunk after ``set_schedule(40, 340, 0, 96)`` reverted), on the RTL of
this section. The fills of a pair differ by at most 3 words in the printed
figures. Scratch runs on the same copy, with the RTL before the revision
(``f453306``) and after it:

.. list-table::
   :header-rows: 1

   * - scratch run
     - before
     - after
   * - ``random_resets`` seed 1 (entry 5), per-lane spacing
     - 167 failed checks, ``tx lane 0: gap in the transmit stream``
     - pass
   * - ``random_resets`` seeds 3 to 8, per-lane spacing
     - seeds 3, 5 and 7 fail (91, 155, 115 checks, gaps)
     - pass
   * - 28 cycles of skew at 10 GT/s, both signs of 5,600 ppm, resets at 28
     - ``FILL 0c100a0b: rx lanes 2 and 3 differ by 4 words, bound 3``
     - pass, every load at fills within 1 word (13 and 14, 12 and 11)
   * - 28 cycles of skew at 5 GT/s, the same
     - pass
     - pass
   * - 29 cycles of skew at 10 GT/s, resets at 29
     - ``tx lane 3: the stream stops 72 bits into a block``
     - pass
   * - 30 cycles of skew at 10 GT/s, resets at 30
     - 4 failed checks, a pause 1.2 ns beyond the gap bound and no steady
       traffic from rx lane 0 after the long reset (not traced)
     - ``tx lane 0: the stream stops 108 bits into a block`` (the later
       lane at 0 cycles, Known limitations)
   * - receive resets of the later lane 28 times at 28 cycles, timed
       around a SKP block, at each sign of 5,600 ppm
     - pass
     - pass, with 4 SKP blocks closed by a SKPEND word and 31 streams
       trimmed before a block

In the 28-cycle trace before the revision, the host pair restarted with
fills 13 and 1 and loaded at 13 and 15. After it, the same restart is
followed 272 ns later by a second one at 12 and 12, and the load comes at
13 and 14 in the same cycle of the SKP schedule. The SKP-block sweep does
not fail on the old RTL either, so it shows the new path working but not
the old fault.

Synthesis of the deskew alone (one instance, as above) gives 1,788 cells
and 249 registers against 1,483 and 204, the graded addresses, the last
written address and the SKPEND state of both lines and the restart counter.
The lane's change is one comparison and was not synthesized. Layout,
equivalence, sign-off, mutants and coverage were not run.

