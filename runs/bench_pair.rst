Bench checks for the x2 pair restart rule
=========================================

The x2 rule of release 2.0 stops both transmit streams of a pair when
either lane's words stop, holds the pair with no SKP action, restarts both
read sides and loads as after training (architecture, Release 2.0). The
testbench checks that encoded the old promise, a running lane that keeps
its delay and stream across its partner's absence, were changed to the new
rule, and a run for a lost SKP marker was added. Review rows RB-1 to RB-15
give each changed check, and the specification's Test plan the checks as
they now stand. Every stimulus stays, and the one that the first round
changed (the SKP spacing of ``random_resets``) is back as it was. The
second round of checks, RB-12 to RB-15, and its results on the latest RTL
of the restart rule are given last.

The new check
-------------

Where a run resets one lane of a pair, both transmit lanes of the pair may
pause from the stop. Each pause must end within the gap bound after the
release, both lanes must start again within the pin skew bound of each
other, the stream must end at a block or symbol boundary (followed at most
by zeros to the end of its raw word) and open again with a SKP set, and the
pair must follow the model in step within three SKP intervals after the
bound. The bound is one named parameter, ``PAIR_GAP_NS`` in
``tb/rtmr_tb.sv``, added to three SKP intervals:

.. list-table:: Gap bound from the release of a receive reset
   :header-rows: 1

   * - step
     - 10 GT/s
     - 5 GT/s
   * - lock of the returning lane, next SKP block or K28.5
     - at most ``I``
     - at most ``I``
   * - ready handshake and the rest of the lane's start
     - 82 ns
     - 82 ns
   * - time to pair, from the return to both lanes sending (specification,
       Deskew)
     - ``2I`` + 93 cycles (297.6 ns)
     - ``2I`` + 115 cycles (368 ns)
   * - ``PAIR_GAP_NS``, beyond ``3I``
     - 380 ns (the specification's figure)
     - 450 ns (summed the same way)
   * - at the nominal SKP interval
     - 1,964 ns
     - 2,490 ns

Until the specification gave the time to pair, the bound was summed from
the plan: 500 ns for the restart, the pairing interval, both delay lines and
two SKP intervals (1,889 ns and 2,193 ns). On the RTL of ``aca1155`` the 84
pauses of the changed runs end 838 to 1,670 ns after the release at
10 GT/s (40 pauses) and 969 to 1,813 ns at 5 GT/s (44 pauses). Every lane
paused, and every pair started again within the pin skew bound.

lost_marker
-----------

The host pair trains at 10 GT/s and +2,000 ppm with rx lane 0 3 cycles later
than rx lane 1. One SKP block of rx lane 1, and 18 us later one of rx lane
0, has the first bit of its first SKP symbol flipped on the line, so the
aligner takes it for an ordered set of four words and the set has no
marker. The sinks compare the block as the ordered set that it became. The
pair must stay deskewed. The first round left out the four common SKP sets
after each error and compared the later ones, at least 10 in 16 SKP
intervals, with 4 deletions (RB-11). The second round allows at most two of
the three sets after each error to differ, the limit that the specification
now states, and compares every later one, at least 11 (RB-14). The run
stands in the ``ppm``
entry, ``+test=ppm_x1,ppm_x2,lost_marker``, in both design files. It
simulates 23.9 us in 2.0 to 2.7 s of wall time alone, and the entry took
7.7 to 10.2 s against 8.3 s without it.

The copy without relearning, in the build folder only, is the RTL with
these two lines taken out of ``rtl/rtmr_skp_coord.v``, so that a joint exit
with trusted counts that measures another offset no longer drops it::

    -        end else if (joint_exit & (measured != offset)) begin
    -            offset_known <= 1'b0;

On that copy of ``70b0811``, of ``39a0b2c`` and of ``aca1155`` the run fails the same way,
once the shifted commands meet a set without an action::

    FAIL 11654.400 ns: tx lanes 3 and 2: SKP set 880 has 3 and 2 units
    FAIL 13228.800 ns: tx lanes 3 and 2: SKP set 1000 has 2 and 3 units
    BENCH FAIL: 2 failed checks, first: tx lanes 3 and 2: SKP set 880 has 3 and 2 units

The second error passes on the copy, because it shifts rx lane 0's
numbering back into line with the first. On the RTLs as they are the run
passes. Two of the four sets after each error differ on ``70b0811``, and
none and one on ``aca1155``. Commands decided
before the relearn name sets in the old numbering and land one set late in
the lane that lost its marker. Where that lane is the later one, the
command decided at its read of the set after the error still uses the old
offset (set 1280, the third after the error at block 1160), because the
offset is dropped only at that set's joint exit. The first round therefore
left the four sets out of the comparison. The plan promises that a lost
marker cannot leave the two lanes acting on different sets, so the second
round first compared every set, and the run failed on the RTL (see below).
The specification now states the queued commands as a limitation with an
exact bound, and the check follows that bound.

Testbench faults found on the new RTL
-------------------------------------

The first runs on the branch of the restart rule failed in ways that
traced back to the testbench. Each was fixed without a change of stimulus,
apart from the spacing of ``random_resets``, whose change is undone.

* A SKP set carries no index, so a sink that had matched the last block
  before a stop took the restarted stream's paired SKP block for the next
  expected set and then failed block 1921 of ``earlier_return`` as a data
  error with no gap. A SKP set now leaves a gap standing.
* The receive time of a unit was looked up by its bit position, while the
  source kept receive times by bytes sent. After a slip back the two part by
  the slip, and with the shorter delays of the new loads ``deskew`` trial 1
  saw no fresh unit for 2 us and failed its window. Receive times now
  follow the bits pushed.
* In x2 a stream now starts from an empty gearbox on its paired set, so the
  sinks find their framing afresh after a pause of 64 ``tx_clk`` cycles,
  taking the first SKP block or K28.1 for their lock. A sink that kept its
  framing decoded seed 2's restarted stream through the cut symbol of the
  old one and failed it as a data error with no gap.
* ``random_resets`` drew the 10 GT/s deferred SKP block of each lane apart,
  so the two lanes of a pair carried different schedules, and seed 1's
  connector pair lost its deskewed state every 1.6 us after training. The
  first round gave both lanes of a pair the first draw. That changed a
  stimulus, and the fault lay in the RTL, whose exit rule stopped a pair
  whose deferred sets lie at other distances on its two lanes. The second
  round draws a spacing for each lane again (RB-12), and the RTL of
  ``1d67bf4`` on judges exits on candidate-grade markers only and passes
  it.
* The sinks kept the reset times of the common-set check by transmit pair
  while the runs wrote them by receive pair. Both are now by receive pair.

Results
-------

Each plusargs entry ran in the simulator as ``tools/README.rst`` gives it, at
two threads, with the testbench of ``9e75ae6``: on the RTL of ``70b0811``
(the old rule) and on the RTL of ``39a0b2c`` and ``aca1155`` from the
branch of the restart rule, its own testbench replaced by this one. The
lane level runs the same files and plusargs and was not run apart.

.. list-table:: Bench entries
   :header-rows: 1
   :widths: 28 30 28 14

   * - entry
     - RTL of ``70b0811``
     - RTL of ``39a0b2c``
     - RTL of ``aca1155``
   * - ``workload``
     - pass
     - pass
     - pass
   * - ``latency,stream_stop,lock_places``
     - 1 (stream end)
     - pass
     - pass
   * - ``ppm_x1,ppm_x2,lost_marker``
     - pass
     - pass
     - pass
   * - ``skew``
     - 13 (``DESKEW`` not as after training, ``SKP<i>`` while held, stream
       end and start)
     - 2 (5 GT/s stream end)
     - pass
   * - ``resets,earlier_return,random_resets +seed=1``
     - 3 (the data error of review row TR-7, ``FILL`` of rx lane 1 at 18
       and 20 words)
     - pass
     - pass
   * - ``resets,random_resets +seed=2``
     - pass
     - pass
     - pass
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     - pass
     - pass
   * - ``deskew,lane_map_x2,repeat_return``
     - 7 (``DESKEW`` not as after training, stream end and start)
     - pass
     - pass
   * - ``registers,elastic_counts,repeat_return_10g``
     - 1 (stream end)
     - pass
     - pass
   * - ``polling_glitch,allow_10g,drain_levels``
     - 1 (``DESKEW`` kept at 29 and 19 by the old load)
     - 2 (5 GT/s stream end)
     - pass
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - 34 (stream end and start, ``SKP<i>`` while held, ``FILL``)
     - pass
     - pass
   * - ``load_stream,unpaired_10g,short_resets``
     - 44 (data error with no gap, stream end and start, ``FILL``,
       ``ELASTIC<i>``, a byte sent while out of range)
     - 1 (10 GT/s stream end)
     - pass

On the old RTL the changed checks fail as the rule change predicts: loads
keep a running lane's delay, held lanes take SKP actions, streams stop
inside a block and the next one opens with the old stream's bits. Seed 2
passes there now that the sinks find their framing afresh after a pause.

Every entry passes on the RTL of ``aca1155``. The three failures on the RTL
of ``39a0b2c`` were stream ends, which lay in the RTL and its specification
rather than in the testbench:

* At 5 GT/s the gearbox drops a tail of 6 bits or fewer, so the last
  symbol of both streams of the pair reaches the pins cut
  (``skew`` and ``drain_levels``)::

    FAIL 54623.200 ns: tx lane 2: the stream stops 6 bits into a symbol, not all zero
    FAIL 54626.400 ns: tx lane 3: the stream stops 6 bits into a symbol, not all zero

  A far receiver that keeps its framing decodes the next stream through
  those bits. On the RTL of ``42163cf`` this gave seed 2's data error at
  23,188 ns on tx lane 3, where the 8 bits left of symbol 8772 and the first
  2 bits of the restarted stream decoded as that symbol.
* At 10 GT/s a lane whose words stop inside a block still sends the part of
  the block whose first word had left its line. In ``unpaired_10g`` rx lane
  1, the later lane at a delay of 2 cycles (``DESKEW`` ``1e02021e``), is
  reset and tx lane 3 stops 124 bits into a block::

    FAIL 85454.400 ns: tx lane 3: the stream stops 124 bits into a block, not all zero

The plan requires both streams to end at a block or symbol boundary, and
the check follows it. The RTL of ``aca1155`` sends a 5 GT/s tail of 8 bits
or fewer in a byte of its own, so the last symbol is whole with at most
zeros behind it, and withholds a 10 GT/s block cut by a stop down to a
delay of 2 cycles. The specification of the restart rule states the limit
where the line is shorter than that.

Second round
------------

The second round keeps every stimulus and checks what the plan still
promises wherever the testbench reaches it (RB-12 to RB-15):

* ``random_resets`` draws a deferred SKP block spacing for each lane again,
  as before the first round.
* ``random_resets`` and ``earlier_return`` check every stream end and start
  on every transmit lane in use, from the skew slip of each round or from the
  first reset to the end of the run. ``earlier_return`` checks 3 stream ends
  on each lane of the host pair, and each round of ``random_resets`` 3 or 4
  on each lane.
* ``lost_marker`` first compared every common SKP set after each error. It
  now follows the limit that the specification states for the commands
  already queued: at most two of the three sets after each error may
  differ, and every later set must carry equal units.
* The fills of a pair are held to the specification's bound after every
  load, training included, 4 words at 10 GT/s and 5 at 5 GT/s, where the
  bench allowed 6 after a receive reset. A sample is judged while both
  transmit lanes of the pair follow the model in step, since a held pair's
  fills may stand apart within their bands. The runs that print the figure
  show 3 words at most. To see that the check reaches the loads after
  resets, a copy with a bound of 1 word, in the build folder only, was run
  on the RTL of ``6325854``. Every x2 entry failed, ``return_fill`` for
  example after its 300 ns resets::

    FAIL 7727.680 ns: 10 GT/s, host +5,600 ppm, rx lanes 1 and 2 reset for 300 ns: FILL 080a0e10, rx lanes 0 and 1 differ by 2 words, bound 1 after the load

Each entry ran as in the first round, two entries side by side at two
threads each, on the RTL of the restart rule's branch at ``a9d82ea``, with
the testbench of the first round (``0c22ed0``) and with this one.

.. list-table:: Bench entries on the RTL of ``a9d82ea``
   :header-rows: 1
   :widths: 40 20 40

   * - entry
     - testbench of ``0c22ed0``
     - this testbench
   * - ``workload``
     - pass
     - pass
   * - ``latency,stream_stop,lock_places``
     - pass
     - pass
   * - ``ppm_x1,ppm_x2,lost_marker``
     - pass
     - pass (1 with every set compared, ``SKP set 41760 has 3 and 2 units``)
   * - ``skew``
     - pass
     - pass
   * - ``resets,earlier_return,random_resets +seed=1``
     - pass
     - 4 (stream ends of the reset lane, 3 in ``earlier_return``, 1 in
       ``random_resets``)
   * - ``resets,random_resets +seed=2``
     - pass
     - pass
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     - pass
   * - ``deskew,lane_map_x2,repeat_return``
     - pass
     - pass
   * - ``registers,elastic_counts,repeat_return_10g``
     - pass
     - pass
   * - ``polling_glitch,allow_10g,drain_levels``
     - pass
     - pass
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - pass
     - pass
   * - ``load_stream,unpaired_10g,short_resets``
     - pass
     - pass

With a spacing for each lane, ``random_resets`` seed 1 passes every check
but the stream end. The four failures of its entry are these::

    FAIL 25473.600 ns: tx lane 2: the stream stops 96 bits into a block, not all zero
    FAIL 31355.200 ns: tx lane 2: the stream stops 128 bits into a block, not all zero
    FAIL 37288.000 ns: tx lane 2: the stream stops 112 bits into a block, not all zero
    FAIL 54442.400 ns: tx lane 3: the stream stops 92 bits into a block, not all zero
    BENCH FAIL: 4 failed checks, first: tx lane 2: the stream stops 96 bits into a block, not all zero

The stream ends fail in the RTL. A receive reset stops the reset lane's
read side at once, and the deskew marks the block that the stop cut so that
the lane's stream ends before it once the read reaches that block, as many
cycles later as the lane's delay. The pair's check of seven silent cycles
(``broken`` in ``rtl/rtmr_deskew.v``) holds the lane seven cycles after the
stop, wherever its read then stands. Where the delay is longer than that,
the stream ends at whatever word the read has reached, inside an older
block. In ``earlier_return`` the reset rx lane 0 is the earlier lane at 30
cycles (``DESKEW 1e00021e``), and in ``random_resets`` seed 1 the reset rx
lane 1 stands at 9 cycles (``DESKEW 05070905``). A cycle trace of the host
pair's lines, from a copy of the deskew probe with the stop and trim terms
added (in the build folder only), shows rx lane 1's stop seen with the cut
block at address 28, and the lane held with its read at address 27, short
of that block, so that the stream ends inside the block before it (values
read off the trace)::

    54350.8 ns: L1 in_valid 0, fill 0, stop_seen 1, block_address 28, block_ahead 9
    54373.2 ns: L1 silent 7, trimming 1, block_ahead 2
    54376.4 ns: L1 starting 1, read 27, state 0 (not deskewed)
    FAIL 54442.400 ns: tx lane 3: the stream stops 92 bits into a block, not all zero

The specification says that the reset lane's stream ends where its words
ended, before the block that the reset cut, and its Known limitations name
only a delay under 2 cycles and SKP blocks. The RTL would have to let the
trim, not the silence, end a lane whose read has not yet reached its cut
block.

The ``lost_marker`` failure with every set compared is the limitation that
the specification now states. The commands queued before the offset is
learned again act one set late in rx lane 0, which lost its marker and is
the later lane::

    FAIL 105373.600 ns: tx lanes 3 and 2: SKP set 41760 has 3 and 2 units

That is the second common set after the error at block 41680. With the
stated bound the run passes, with none of the three sets after the first
error and one after the second differing.

Open and not run
----------------

* The sign-off bench in Verilator was not run. The testbench of the second
  round passes Verilator's lint with the project's files (no error), and
  the runs above are the project's simulator only.
* Gate-level runs, coverage and mutants with the changed checks.
* The stream end of a reset lane at more than about seven cycles of delay
  fails in ``earlier_return`` and ``random_resets`` seed 1, a fault of the
  RTL that is still open.
* ``random_resets`` judges recovery only by its own windows and notes a
  pair that does not follow again. The gap bound is not applied there.
