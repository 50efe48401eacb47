Pair restart rule: prototype in the RTL and its bench runs
==========================================================

Release 2.0 drops the promise that a running lane keeps its delay, stream
and phase while its partner is out (architecture, Release 2.0). The
prototype puts the restart rule into the RTL: a pair that stops ends both
transmit streams and holds both lanes, restarts both read sides through the
new lane input ``rxq_restart`` when both lanes run again and whenever a held
lane leaves 8 to 16 words, and loads only as after training. Each restarted
read side seeks a SKP marker with half fill behind it, so the pair measures
from equal fills. The coordinator's lone steering, the refused markers, the
loads that keep a running lane's delay, the restart at a common marker and
the drain are gone. The margin stays, since every load is as after
training. The gearbox ends a stream with one padded raw word and starts the
next from an empty store.

Runs
----

Every plusargs entry of ``designs/rtmr.json`` ran in the simulator as
``tools/README.rst`` gives it (``--threads 4``), on the testbench of branch
``bench9`` merged at ``56ca8a4``, once with the RTL of ``70b0811`` and once
with this branch's RTL (``d84b4c8``). The lane level runs the same files and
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
     - 2 (stream end)
   * - ``ppm_x1,ppm_x2,lost_marker``
     - pass
     - pass
   * - ``skew``
     - 14 (``DESKEW`` kept by the old loads, running lanes held, stream end)
     - 6 (stream end)
   * - ``resets,earlier_return,random_resets`` seed 1
     - 3 (data error with no gap, the wrong block of ``earlier_return``)
     - 2 (no steady traffic after training)
   * - ``resets,random_resets`` seed 2
     - 5 (data error with no gap)
     - 1 (data error after a stream end)
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     - pass
   * - ``deskew,lane_map_x2,repeat_return``
     - 5 (``DESKEW`` kept by the old loads)
     - 4 (2 stream end, 2 no steady traffic)
   * - ``registers,elastic_counts,repeat_return_10g``
     - 1 (stream end)
     - 2 (stream end)
   * - ``polling_glitch,allow_10g,drain_levels``
     - 1 (``DESKEW``)
     - 2 (stream end)
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - 37 (stream end, data error with no gap, ``FILL``, ``SKP<i>`` while
       held)
     - 24 (stream end)
   * - ``load_stream,unpaired_10g,short_resets``
     - 43 (data error with no gap, stream end and start, ``ELASTIC<i>``)
     - 12 (stream end)

The x1 latency lines of ``latency`` are the same on both RTLs. The fill
bands, ``SKP<i>`` while held, the pin skew bound, ``DESKEW`` as after
training and the gap bound pass in every entry. Both transmit lanes send
again 922 to 1,670 ns after a release at 10 GT/s (bound 1,889 ns) and 1,131
to 1,813 ns at 5 GT/s (bound 2,193 ns), in 54 pauses.

Three scratch runs, not committed, covered cases that the entries do not
name: 28 cycles of skew at both rates with each pair at one sign of
5,600 ppm and then the other, through a receive reset of one lane of each
pair and a long reset of both, and a second receive reset 200, 500 and
800 ns after the first, before the load, at both rates. The second-reset run
passes. The 28-cycle runs fail only the stream-end check below, keep the
running lanes within 8 to 16 words through the long resets, and send again
977 to 1,322 ns (5 GT/s) and 1,284 to 1,594 ns (10 GT/s) after the return. Entry to x2 is in every x2 training, and U3 exit in ``u3``.

Failures left
-------------

Every remaining failure comes from the testbench.

* ``the stream stops N bits into a block`` and ``N bits into a symbol``
  (``stream_end_check`` in ``tb/rtmr_tb_sink.sv``, review row RB-10). The
  check requires the pins to stop exactly on a block or symbol boundary. A
  10 GT/s block is 4 bits longer than a whole number of 32-bit raw words,
  and 8 symbols of 10 bits make 5 raw words of 16 bits, so a stream meets
  both boundaries only every eighth block or symbol from its start. A lane
  whose words stop inside a block cannot end on its boundary at all. The RTL
  of ``70b0811`` fails the same check.
* Seed 2's ``data error with no gap before it, undecodable code`` and
  ``deskew``'s ``no steady traffic ... 0 units matched``. The sink keeps its
  symbol or block framing across a pause (``bit_5g`` and ``bit_10g``), so
  after a stream that ended off that grid it decodes the next stream
  misframed, and it regains lock only after four bad codes or headers,
  which misframed 8b10b codes and SKP blocks need not give. In ``deskew``
  tx lane 3 stayed locked and out of sync for 3.4 us.
* Seed 1's ``no steady traffic from rx lane 2 after link training``.
  ``tb/rtmr_tb_random.svh`` line 167 draws ``skp_gap_blocks`` for each lane
  apart, so one lane of a pair sends its deferred SKP block one block after
  the first and the other two blocks after it. No x2 partner does that.
  Each group then gives one joint exit and two lone exits, which the deskew
  takes for a change of skew, and the pair stops after every second group.

Not run: the layout, equivalence, sign-off, mutants and coverage. Size by
synthesis of the changed units alone (one instance each, no layout
estimate): deskew 1,199 cells and 174 registers against 2,391 and 270,
coordinator 558 and 75 against 860 and 111, the lane 10,064 cells and
1,747 registers against 9,988 and 1,741.
