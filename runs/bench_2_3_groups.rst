Bench runs for grouped SKP deletions at 5 GT/s
==============================================

A 5 GT/s partner may send its SKP ordered sets in groups, up to five sets
within the pair's skew (SKP coordination), and an x2 pair may delete every
set of a group. Each gearbox must still send one raw word in every cycle
while the pair stays deskewed (Gearbox). Two new tests in
``tb/rtmr_tb_pair.svh`` drive such groups at the top's PHY ports and check
the transmit pins. ``skp_groups_5g`` joins the ``u3`` entry and
``skp_groups_5g_long`` the ``skew`` entry in both design files, so the bench
keeps twelve entries. Both fail on the RTL of ``e4ce020`` (release 2.2).

Stimulus
--------

Both tests train the link in x2 at 5 GT/s with rx lane 1 7 cycles behind rx
lane 0 and rx lane 2 16 cycles behind rx lane 3. Every 340 symbols the
partners send a group of SKP ordered sets back to back, and one COM ordered
set at a drawn place in each 100 symbols where it fits, about 1% of the
symbols. Groups, places and data come from the run's seed, the same for
both lanes of a pair.

.. list-table:: Conditions
   :header-rows: 1

   * - test
     - sets in a group
     - COM before the group
     - host pair
     - connector pair
     - steady run
   * - ``skp_groups_5g``
     - 2
     - the last COM ordered set of each interval ends five data symbols
       before the group, so the data before it ends in a word of one symbol
     - +5,600 ppm
     - +5,600 ppm
     - 200 us
   * - ``skp_groups_5g_long``
     - 2 to 5, drawn for each interval
     - drawn
     - +5,600 ppm
     - +2,000 ppm
     - 100 us

A word of one symbol costs 10 bits of read credit, so it leaves the most
credit unspent ahead of a group. With the COM places drawn freely, as in
the first version of ``skp_groups_5g``, seeds 1 to 6 failed 98 to 273 us into
the steady run, against 47 to 139 us with the place before the group. The
plusargs ``+host_ppm=``, ``+connector_ppm=`` and ``+groups_ns=`` change the
offsets and the length.

Checks
------

The sinks check every symbol and every raw word slot of all four transmit
lanes from the end of training, with the checks that the other runs use: no
empty slot (``gap in the transmit stream``), no code error, and every symbol
against the model, deleted SKP sets aside. The sets of a group carry no mark
of their own at the pins, so a sink compares a group as one set, of any
length up to twice its sets, and the two lanes of a pair must carry it with
the same length. ``LINK_STATUS`` and ``FILL`` are read every 200 ns, and both
pairs must stay deskewed within the pair fill bound, 5 words and one more
for each set of a group beyond two. The pin skew bound of 6.4 ns applies to
every common group and COM ordered set. At the end each lane must show
deletions at 70% of its offset's rate, less 6, and two or more deletions in
one group in at least one group of eight, with no error word, parity error
or range error and ``SKP0`` and ``SKP3`` against the pins. A failing run
stops 2 us after its first failed check, so it costs little time.

The testbench change that carries the groups leaves the other runs as they
were. All twelve entries as listed before the change were run with the
simulator on the RTL of ``e4ce020`` with the old and the new testbench, and
the two logs of each entry agree line for line, apart from the simulator's
own warnings, each ending ``BENCH PASS``.

Results on the RTL of e4ce020
-----------------------------

Each test was run alone at seeds 1 to 12 with the simulator on one thread,
two runs side by side, beside a Verilator build. Both fail at every seed.

.. list-table:: First failure, time into the steady run and wall time
   :header-rows: 1

   * - seed
     - ``skp_groups_5g``
     - wall
     - ``skp_groups_5g_long``
     - wall
   * - 1
     - 145,267 ns, tx lane 0 gap, 138.8 us in
     - 23.5 s
     - 5,981 ns, tx lane 0 gap, before the steady run
     - 2.2 s
   * - 2
     - 66,122 ns, tx lane 2 gap, 59.6 us in
     - 13.0 s
     - 4,595 ns, tx lane 2 gap, before the steady run
     - 2.6 s
   * - 3
     - 53,274 ns, tx lane 2 gap, 46.8 us in
     - 9.7 s
     - 17,440 ns, tx lane 2 gap, 11.0 us in
     - 3.7 s
   * - 4
     - 97,222 ns, tx lane 2 gap, 90.7 us in
     - 15.0 s
     - 14,056 ns, tx lane 2 gap, 7.5 us in
     - 3.6 s
   * - 5
     - 103,987 ns, tx lane 2 gap, 97.6 us in
     - 17.6 s
     - 24,192 ns, tx lane 2 gap, 17.7 us in
     - 5.3 s
   * - 6
     - 68,824 ns, tx lane 2 gap, 62.4 us in
     - 14.4 s
     - 12,702 ns, tx lane 2 gap, 6.2 us in
     - 2.6 s
   * - 7
     - 58,709 ns, tx lane 0 gap, 52.2 us in
     - 13.8 s
     - 9,315 ns, tx lane 2 gap, 2.1 us in
     - 2.6 s
   * - 8
     - 84,377 ns, tx lane 2 gap, 77.9 us in
     - 12.7 s
     - 69,500 ns, tx lane 2 gap, 63.0 us in
     - 11.0 s
   * - 9
     - 116,865 ns, tx lane 0 gap, 110.3 us in
     - 13.7 s
     - 5,937 ns, tx lane 2 gap, before the steady run
     - 1.3 s
   * - 10
     - 124,950 ns, tx lane 2 gap, 118.5 us in
     - 21.1 s
     - 5,299 ns, tx lane 0 gap, before the steady run
     - 1.5 s
   * - 11
     - 78,968 ns, tx lane 2 gap, 72.5 us in
     - 13.4 s
     - 4,611 ns, unequal group on tx lanes 2 and 3 (see below)
     - 1.4 s
   * - 12
     - 109,400 ns, tx lane 2 gap, 103.0 us in
     - 16.8 s
     - 5,260 ns, tx lane 2 gap, before the steady run
     - 2.4 s

``skp_groups_5g`` at seeds 13 to 24 fails the same way, 52 to 116 us into
the steady run, in 8.2 to 18.0 s of wall time. The time into the steady run
is taken from the run's stop, 2 us after the failure was seen in its 200 ns
loop. "Before the steady run" means that the stream broke while ``DESKEW``
was read after training. ``skp_groups_5g`` at seed 3 fails with:

.. code-block:: text

   FAIL 53273.600 ns: tx lane 2: gap in the transmit stream
   FAIL 53273.600 ns: tx lane 3: gap in the transmit stream
   FAIL 53274.400 ns: tx lane 2: gap in the transmit stream
   FAIL 53274.400 ns: tx lane 3: gap in the transmit stream
   FAIL 53275.200 ns: tx lane 2: gap in the transmit stream
   FAIL 53275.200 ns: tx lane 3: gap in the transmit stream
   FAIL 53276.000 ns: tx lane 2: gap in the transmit stream
   FAIL 53276.000 ns: tx lane 3: gap in the transmit stream
   FAIL 53276.800 ns: tx lane 2 (from rx lane 0): undecodable code at symbol 26860
   FAIL 53276.800 ns: tx lane 3 (from rx lane 1): undecodable code at symbol 26860
   BENCH FAIL: 10 failed checks, first: tx lane 2: gap in the transmit stream

Both transmit lanes of the pair break in the same cycle and the pair stays
deskewed. Each sink loses the stream until the next COM ordered set and
follows again about 1.4 us after the break. In the bench entries the
simulator gives:

.. code-block:: text

   +test=u3,...,u3_stop_split,skp_groups_5g
   FAIL 176128.000 ns: tx lane 2: gap in the transmit stream
   FAIL 176128.000 ns: tx lane 3: gap in the transmit stream
   note 178404.480 ns: SKP sets in groups of 2 at 5600 and 5600 ppm: steady run stopped 69120.0 ns in, 2000.0 ns after a failed check was seen
   BENCH FAIL: 10 failed checks, first: tx lane 2: gap in the transmit stream

   +test=skew,skp_groups_5g_long
   FAIL 115708.000 ns: tx lane 2: gap in the transmit stream
   FAIL 115708.000 ns: tx lane 3: gap in the transmit stream
   note 119344.480 ns: SKP sets in groups of 2 to 5 at 5600 and 2000 ppm: steady run stopped 2160.0 ns in, 2000.0 ns after a failed check was seen
   BENCH FAIL: 12 failed checks, first: tx lane 2: gap in the transmit stream

The sign-off command's bench check (``signoff run signoff/rtmr.toml --only
bench -j 4``, with its output in a build folder) built the testbench in
Verilator in 17 minutes and compiled it in 22. It passed the ten other
entries and failed these two with the same ``FAIL`` lines as above, 17 of 19
items passing:

.. code-block:: text

   fail run/test=skew,skp_groups_5g_long: BENCH FAIL: 12 failed checks, first: tx lane 2: gap in the transmit stream, after: FAIL 115708.000 ns: tx lane 2: gap in the transmit stream
   fail run/test=u3,warm_reset,joint_flush,relearn_fill,u3_stop_together,u1_u2_stop_split,u3_stop_split,skp_grou: BENCH FAIL: 10 failed checks, first: tx lane 2: gap in the transmit stream, after: FAIL 176128.000 ns: tx lane 2: gap in the transmit stream
   note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow

The note, ``FAIL`` and ``BENCH`` lines of the ten passing entries equal
those of the same check at release 2.2, and those of the two new entries
equal the simulator's, apart from the blanks that Verilator pads into a
``%s`` of a conditional string. The Verilator binary gave the same first
failure as the simulator at seeds 1 and 3 of ``skp_groups_5g`` and seeds 1
and 11 of ``skp_groups_5g_long``.

.. list-table:: Bench entries, one thread each
   :header-rows: 1

   * - entry
     - simulated
     - simulator, before
     - simulator, on e4ce020
     - Verilator, on e4ce020
   * - ``u3`` with ``skp_groups_5g``
     - 178.5 us, before 103 us
     - 14.5 s, BENCH PASS
     - 19.6 s, BENCH FAIL
     - 9.7 s, BENCH FAIL
   * - ``skew`` with ``skp_groups_5g_long``
     - 119.4 us, before 110 us
     - 11.3 s, BENCH PASS
     - 14.9 s, BENCH FAIL
     - 6.3 s, BENCH FAIL

A passing ``skp_groups_5g`` runs its full 200 us of steady traffic, about
207 us in all, and a passing ``skp_groups_5g_long`` about 107 us. On the
copy of the RTL below they took 22 to 31 s and 15 to 20 s of the
simulator's wall time, six runs side by side. Verilator ran about 19 us a
second here, so the two add about 16 s to the bench once they pass.

Diagnosis
---------

A probe outside the project printed the elastic read side of rx lanes 0 and
1 and the gearboxes of tx lanes 2 and 3 in each ``tx_clk_div4`` cycle of the
seed 3 run. Rx lane 0 reads a word of one symbol (``04``) ahead of a group
and deletes both of its sets. Its credit rises from 36 to 52 bits and then
to 68, which is cut to 64. The deskew delay of rx lane 0 is 20 cycles, so
23 cycles later the two empty slots reach the gearbox of tx lane 2:

.. list-table:: Probe, seed 3 of ``skp_groups_5g``
   :header-rows: 1

   * - time
     - place
     - seen
   * - 53,187.6 ns
     - rx lane 0
     - reads ``04``, fill 15, credit 36 bits
   * - 53,190.8 ns
     - rx lane 0
     - deletes the first set (``rxq_skp_seq`` 8 to 9), credit 52 bits
   * - 53,194.0 ns
     - rx lane 0
     - deletes the second set (9 to 10), credit 64 bits
   * - 53,264.4 ns
     - tx lane 2
     - no word, 28 bits in the store, one raw word sent
   * - 53,267.6 ns
     - tx lane 2
     - no word, 12 bits in the store, the stream ends
   * - 53,270.8 ns
     - tx lane 2
     - a word, empty store, waiting for the start level

A lane reads words at the credit's pace while its gearbox sends one raw word
in every cycle, so each cut takes its bits out of the gearbox for good. In
the seed 5 run the cuts on rx lanes 0 and 1 added up to 24 bits by 100 us,
and the least store that tx lanes 2 and 3 held in a cycle without a word
fell from 36 to 16 bits (probe, 10 us windows), before the break at
103,987 ns. The Gearbox section states that such a stream can still run
empty and that the runs had not shown it. These two runs show it.

The checks on streams that stay whole
-------------------------------------

To see whether the checks pass where no stream breaks, both tests were also
run on a copy of the RTL, not committed, in which a 5 GT/s deletion keeps
the credit above 64 bits and the x2 gearbox at 5 GT/s starts 112 bits higher
from a store of 256 bits. The copy is not a proposed fix. ``skp_groups_5g``
passed at seeds 1 to 3 (200 us, 278 to 280 deletions a lane, 64 to 88 groups
with both sets deleted, fills of a pair up to 5 words apart, common sets 0 ns
apart at the pins). ``skp_groups_5g_long`` passed at seeds 1 to 10 and 13, and
at seed 13 only after the ``SKP<i>`` check was changed to compare the net
count, because an insertion and a deletion in one group cancel at the pins.

At seeds 11 and 12 ``skp_groups_5g_long`` fails on a second fault, on that
copy and, at seed 11, on the RTL of ``e4ce020`` as well:

.. code-block:: text

   seed 11, RTL of e4ce020
   FAIL 4611.200 ns: tx lanes 2 and 3: SKP set 2380 has 8 and 7 units

   seed 12, the copy
   FAIL 65487.200 ns: tx lanes 2 and 3: SKP set 32980 has 8 and 7 units

Both are groups of five sets on the host pair, whose later lane lags by 7
cycles. In the probe of seed 11 on ``e4ce020``, rx lane 0 reads its five sets
with an insertion on each of the first three. Rx lane 1 takes the same three
insertions and also deletes its fifth set, which rx lane 0 had read 22 ns
earlier, so one joint command acted on one lane only. The sets of a group lie
1.25 cycles apart, so a command that names a set two ahead can come after
the leading lane has read it. About 1.3 us later both RTL versions broke tx
lane 3 first (``gap in the transmit stream`` from 5,942 ns on ``e4ce020``).
This fault was not traced further.

Result on the mended RTL
------------------------

Not yet run. This section is kept for the runs of both tests on the mended
RTL, alone at seeds 1 to 12 and in their bench entries.

Not run
-------

Offsets between +2,000 and +5,600 ppm other than those two, slow partners
(insertions in groups) and groups on the connector pair at +5,600 ppm in the
long test were not driven. The sinks judge a group by its length, so they
cannot tell which of its sets took an action, and a set deleted in one lane
with its neighbour deleted in the other passes. ``SKP<i>`` is compared only
as a net count where groups are sent, and ``FILL`` is sampled every 200 ns,
not in every cycle. The mend was not available, so neither test has passed on
a design that is meant to pass.
