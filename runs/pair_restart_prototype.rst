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

Three testbench faults met during the runs were fixed on ``bench9``: the
sink kept its framing across a pause, ``random_resets`` drew the deferred SKP
block of each lane of a pair apart, and the 5 GT/s sink relocked on the
first K28.5 after a pause with its old place in the model.

Not run: the top's synthesis (``synth-rtmr`` needs the lane's views from
its layout), the layout, equivalence, sign-off, mutants and coverage. Size
by synthesis of the changed units alone (one instance each): deskew 1,483
cells and 204 registers against 2,391 and 270, coordinator 558 and 75
against 860 and 111, so two pairs save about 2,420 cells. The lane has
10,018 cells and 1,749 registers against 9,988 and 1,741, with a
synthesis slack estimate of -189 ps against -179 ps.
