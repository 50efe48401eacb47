Bench runs for the x2 skew step and the lost SKP marker
=======================================================

Two faults of release 2.1 in the x2 pair had no bench run that shows them.
A 5 GT/s pair whose lanes delete most of their SKP sets jointly does not
stop in time after a skew step of one word, and a 10 GT/s SKP marker lost to
a bit error leaves more than two common sets with different SKP counts on
the two transmit lanes. Two new tests show them at the top's PHY ports,
``deleting_step`` and ``lost_marker_skews``, in ``tb/rtmr_tb_pair.svh``.
Both are appended to the ``restart_race`` entry in both design files, so
the bench keeps twelve entries. Both fail on the RTL of release 2.1
(99fe650), which is unchanged here. No existing check, band or bound was
changed.

deleting_step
-------------

The host pair trains at 5 GT/s in x2 with rx lane 1 three cycles (48 bits)
behind rx lane 0. Both lanes come from one partner 3,900 ppm fast, so the
pair deletes about two of every three SKP sets jointly (1.33 symbols of
drift in 340 against a set of 2 symbols). SKP sets come every 340 symbols
and COM ordered sets every 96 symbols at the same symbol positions on both
lanes. Before each step the run waits until both transmit lanes have shown
two deletions, so the pair stands at the edge of its band. One lane then
gets four D10.2 data symbols more on the line, at a symbol boundary among
data symbols, a step of one word. The steps alternate between the two
lanes, so the skew returns to three cycles, and land at symbols 40, 130,
220 and 310 of the SKP interval. The last two run with both lanes 5,600 ppm
fast, where nearly every set is deleted.

The specification (Deskew) stops the pair at the second graded set, within
two SKP intervals, for a step of one word or more at 5 GT/s. LINK_STATUS is
read back to back from the step. The bound is two SKP intervals (1,360 ns)
and a latency of 294.4 ns: 5 cycles of receive path, the elastic wait at
the top of the band (17 words of 2.5 cycles), 32 cycles for the second
set's markers to leave the delay lines, and 40 ns for the register read.
SKP coordination bounds the pins of a deskewed pair to 8 ``tx_clk``
cycles (6.4 ns), and the step moves the pins by one word until the pair
stops. So every common unit (SKP set or COM ordered set) that leaves both
transmit pins after the stop bound while the pair is still deskewed must
lie within 6.4 ns. A pair that has not stopped three SKP intervals after
the bound is restarted by a receive reset of the stepped lane, so that the
next step starts from a load.

lost_marker_skews
-----------------

The host pair trains at 10 GT/s in x2 with SKP blocks of n = 3 every 40
blocks. Three trials, each from training, put the later lane 3, 20 and 11
cycles behind, with both lanes +4,000, -4,000 and +2,000 ppm off. After
four SKP intervals the first SKP symbol of one SKP block on the later lane
is changed, so the aligner takes the block for an ordered set without a
marker. The checks are those of ``lost_marker`` (the specification, SKP
coordination and Known limitations): the pair stays deskewed, at most two of
the three common sets after the error carry different SKP counts on the two
transmit lanes, and every later common set carries equal counts, counted
per set by the sinks at the transmit pins for 16 SKP intervals. Unlike
``lost_marker``, SKP actions of both kinds are counted (at least 4), so that
a slow partner's insertions serve as a fast partner's deletions do.

Results on release 2.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - test
     - stimulus
     - result on the RTL of release 2.1
   * - ``deleting_step``
     - 5 GT/s x2, host pair 3,900 then 5,600 ppm fast and deleting sets
       jointly, 3 cycles of skew, SKP sets every 340 symbols, COM every
       96, four steps of one word (four data symbols) on one lane
     - ``FAIL 10194.880 ns: rx lane 1 one word later at symbol 40 of the
       SKP interval, 3900 ppm: LINK_STATUS 000f0f63, the host pair still
       deskewed 1655.06 ns after the step, bound 1654.40 ns (two SKP
       intervals of 680.0 ns and 294.4 ns latency)``, then ``FAIL
       10210.880 ns: ... unit 5202 leaves tx lanes 2 and 3 8.0 ns (10.0
       tx_clk) apart at 10206.0 ns, 1666.2 ns after the step and past the
       stop bound, pin bound 6.4 ns (8 tx_clk) for a deskewed pair``
   * - ``lost_marker_skews``
     - 10 GT/s x2, n = 3 every 40 blocks, 3, 20 and 11 cycles of skew at
       +4,000, -4,000 and +2,000 ppm, one marker lost on the later lane
     - ``FAIL 7948.800 ns: tx lanes 3 and 2: SKP set 600 has 3 and 2
       units`` (set 440 lost on rx lane 0, sets 480 to 560 excused, two of
       them differing, and set 600 the fourth common set after it)

Run alone, ``deleting_step`` fails at every one of its four steps, each
with both lines. After the first step the pair stopped 3,495 ns after the
step, and the three others had not stopped it 3.7 us after the step, when
the run reset the stepped lane. Common units left the pins 8.0 ns (10
``tx_clk``) apart from about 0.5 us after each step. The first late stop
also let the recovery windows of both transmit lanes run out (``no steady
traffic``), which follows from the stop and is not a finding of its own.
In the ``restart_race`` entry, where other clock phases are drawn, the
first step stopped the pair in 1,463.7 ns, within the bound, and the other
three fail as above, the first with ``FAIL 98195.680 ns: rx lane 0 one word
later at symbol 130 of the SKP interval, 3900 ppm: LINK_STATUS 000f0f63,
the host pair still deskewed 1654.42 ns after the step, bound 1654.40 ns``.

A probe of the deskew's graded markers, built outside the tree into a copy
of the testbench for this record only, showed why. After the first step of the run
alone (at 8,540 ns) no marker entered either line until 11,277 ns, because
every set in between was deleted in both lanes. The markers of the next two
sets then entered 6 and 5 cycles apart, and their four lone exits stopped
the pair. An earlier draft of the run, which stepped without waiting for
the pair to delete, stopped it within the bound at four of six steps (0.94
to 1.30 us).

``lost_marker_skews`` fails in two of its three trials, run alone and in
the entry alike. Run alone, set 600 differs after set 440 (+4,000 ppm,
3 cycles) and set 1720 with 4 and 3 units after set 1560 (-4,000 ppm,
20 cycles), each the fourth common set after the loss. In the entry, sets
28680 and 29800 differ in the same places. The +2,000 ppm trial at
11 cycles met its checks both times.

.. list-table:: Simulator time, one thread, two runs at once on a shared machine
   :header-rows: 1

   * - run
     - simulated
     - wall time
     - verdict
   * - ``deleting_step`` alone
     - 44.6 us
     - 13.6 s
     - BENCH FAIL, 10 failed checks
   * - ``lost_marker_skews`` alone
     - 44.1 us
     - 14.0 s
     - BENCH FAIL, 3 failed checks
   * - entry ``restart_race,deleting_step,lost_marker_skews``
     - 165.7 us
     - 27.7 s
     - BENCH FAIL, 8 failed checks, ``restart_race`` passing

The other eleven entries pass on release 2.1 with these tests in the tree.

The sign-off bench (design and bench steps only) builds and runs the new
entry in the sign-off simulator with the same eight failing lines at the
same times, and the other eleven entries pass there. Its runs took 130 s in
all. The first attempt stopped the entry at the first step with a loop that
did not converge: that simulator took a function call inside an assignment
pattern as 0, which gave rx lane 1 a clock period of 0 and dropped the
leads. The tests now compute those values first.

Not checked
-----------

The specification says that the graded markers of a deskewed pair leave
the lines in the same cycle, and the fault report names loads that leave
them one cycle apart, against which a step of one word goes undetected with
the pins 6 ``tx_clk`` apart. The same probe showed every load of
``deleting_step`` leaving its graded markers in the same cycle, also with
rx lane 1 from 36 to 72 bits behind (2.25 to 4.5 cycles) in eight further
runs, so that case was not reached and no run stands for it.

The stop bound counts the elastic wait at the top of the band of 7 to 17
words. FILL read just before each step showed 12 to 14 words on the host pair. The runs
were not made on a mended RTL, so they are not yet seen to pass there.
