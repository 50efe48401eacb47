Bench runs for grouped SKP deletions at 5 GT/s
==============================================

A 5 GT/s partner may send its SKP ordered sets in groups, up to five sets
within the pair's skew (SKP coordination), and an x2 pair may delete every
set of a group. Each gearbox must still send one raw word in every cycle
while the pair stays deskewed (Gearbox). Two new tests in
``tb/rtmr_tb_pair.svh`` drive such groups at the top's PHY ports and check
the transmit pins. ``skp_groups_5g`` joins the ``u3`` entry and
``skp_groups_5g_long`` the ``skew`` entry in both design files, so the bench
keeps twelve entries. Both fail on the RTL of ``e4ce020`` (release 2.2) and
pass on the mended RTL of ``0c0837c`` and ``85b3024``.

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

The draws follow the symbol index, which a list of runs carries on from the
runs before it, so a run late in a bench entry does not repeat the case
that the same seed gives alone. ``+groups_seed=N`` draws the groups, COM
places and data from seed N, counted from the start of the streams. A run
with it repeats the case of ``+seed=N`` alone, wherever it stands in a list,
and only the clock phases and reset release times differ. Without it every
run draws as before. The ``skew`` entry runs ``skp_groups_5g_long`` at
``+groups_seed=165`` (see The command race in the entries).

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
deletions at 70% of its offset's rate, less 6, and the run at least one
group with two or more sets deleted, with no error word, parity error or
range error and ``SKP0`` and ``SKP3`` against the pins. Before the runs on
the mended RTL each lane had to show such groups in one group in eight of
its deletions (see Groups with two or more deletions). A failing run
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

Both tests were run alone at seeds 1 to 24 on the mended RTL (``85b3024``)
with the simulator on one thread, five runs side by side, each pinned to a
core of its own while a sign-off run of the design held the other cores, so
the wall times spread by a factor of two or more. Every run passed.

.. list-table:: Runs alone on the mended RTL
   :header-rows: 1

   * - seed
     - ``skp_groups_5g``
     - ``skp_groups_5g_long``
     - groups with two or more sets deleted in ``skp_groups_5g_long``,
       tx lanes 2 and 0
   * - 1
     - pass, 55.0 s
     - pass, 12.9 s
     - 38 and 12
   * - 2
     - pass, 22.0 s
     - pass, 21.1 s
     - 40 and 8
   * - 3
     - pass, 55.5 s
     - pass, 31.4 s
     - 37 and 10
   * - 4
     - pass, 39.9 s
     - pass, 20.4 s
     - 36 and 9
   * - 5
     - pass, 43.5 s
     - pass, 19.8 s
     - 42 and 7
   * - 6
     - pass, 53.5 s
     - pass, 27.2 s
     - 31 and 7
   * - 7
     - pass, 30.7 s
     - pass, 21.5 s
     - 39 and 8
   * - 8
     - pass, 41.3 s
     - pass, 21.9 s
     - 33 and 3
   * - 9
     - pass, 42.7 s
     - pass, 21.6 s
     - 36 and 4
   * - 10
     - pass, 26.5 s
     - pass, 20.8 s
     - 41 and 6
   * - 11
     - pass, 27.9 s
     - pass, 12.6 s
     - 39 and 5
   * - 12
     - pass, 20.0 s
     - pass, 15.4 s
     - 34 and 12
   * - 13
     - pass, 27.5 s
     - pass, 12.8 s
     - 41 and 14
   * - 14
     - pass, 32.3 s
     - pass, 14.0 s
     - 36 and 9
   * - 15
     - pass, 21.0 s
     - pass, 20.7 s
     - 36 and 9
   * - 16
     - pass, 28.8 s
     - pass, 18.5 s
     - 40 and 14
   * - 17
     - pass, 22.0 s
     - pass, 19.5 s
     - 39 and 9
   * - 18
     - pass, 27.2 s
     - pass, 13.2 s
     - 34 and 7
   * - 19
     - pass, 49.0 s
     - pass, 30.6 s
     - 37 and 12
   * - 20
     - pass, 28.7 s
     - pass, 18.3 s
     - 40 and 10
   * - 21
     - pass, 29.1 s
     - pass, 25.4 s
     - 38 and 11
   * - 22
     - pass, 27.5 s
     - pass, 21.0 s
     - 32 and 9
   * - 23
     - pass, 46.6 s
     - pass, 29.8 s
     - 37 and 9
   * - 24
     - pass, 31.8 s
     - pass, 32.8 s
     - 43 and 11

In ``skp_groups_5g`` every lane deleted 276 to 297 sets in its 200 us and
showed 61 to 89 groups with both sets deleted. In ``skp_groups_5g_long`` the
host lanes deleted 141 to 152 sets and the connector lanes 51 to 79, against
minimums of 92 and 29. The fills of a pair stood up to 5 words apart in
``skp_groups_5g`` (bound 5) and up to 6 in ``skp_groups_5g_long`` (bound 8),
and common sets left the pins 0.0 ns apart in every run.
``skp_groups_5g_long`` also passed alone at seeds 25 to 100 with the checks
of the first version, and at ``+seed=2`` with groups drawn from seeds 101 to
250 with one group with two or more deletions required on each lane. The
run at seed 1 gives the same figures with the testbench before
``+groups_seed`` was added, and the ``u3`` entry on ``e4ce020`` gives the
same failing lines as in the table of that RTL above, so runs without the
plusarg draw as before.

.. list-table:: Bench entries that hold the two tests, one thread each
   :header-rows: 1

   * - entry
     - mended RTL
     - mended read side, coordinator of ``e4ce020``
     - RTL of ``e4ce020``
   * - ``skew`` with ``skp_groups_5g_long`` at ``+groups_seed=165``
     - 33.6 s, BENCH PASS
     - 20.2 s, BENCH FAIL
     - 22.2 s, BENCH FAIL
   * - ``skew`` with ``skp_groups_5g_long``, as first committed
     - 31.1 s, BENCH PASS
     - 32.0 s, BENCH PASS
     - 14.9 s, BENCH FAIL (table above)
   * - ``u3`` with ``skp_groups_5g``
     - 48.9 s, BENCH PASS
     - 49.9 s, BENCH PASS
     - 27.3 s, BENCH FAIL

The ``skew`` entry fails as follows:

.. code-block:: text

   mended read side, coordinator of e4ce020
   note 110454.880 ns: SKP sets in groups of 2 to 5 at 5600 and 2000 ppm: groups, COM places and data drawn from seed 165
   FAIL 138714.400 ns: tx lane 2: gap in the transmit stream
   FAIL 138714.400 ns: tx lane 3: gap in the transmit stream
   note 138814.880 ns: SKP sets in groups of 2 to 5 at 5600 and 2000 ppm: tx lanes 2 and 3 leave the pins up to 4.0 ns apart (20 UI, 5.0 tx_clk cycles), fills of rx lanes 2 and 3 differ by up to 4 words
   BENCH FAIL: 288 failed checks, first: tx lane 2: gap in the transmit stream

   RTL of e4ce020
   FAIL 126608.800 ns: tx lane 0: gap in the transmit stream
   FAIL 126608.800 ns: tx lane 1: gap in the transmit stream
   note 128872.480 ns: SKP sets in groups of 2 to 5 at 5600 and 2000 ppm: steady run stopped 10368.0 ns in, 2000.0 ns after a failed check was seen
   BENCH FAIL: 10 failed checks, first: tx lane 0: gap in the transmit stream

On ``e4ce020`` the connector pair breaks first with a gap, as in the runs
on that RTL above. On the copy with the old coordinator the host pair breaks
about 20 us into the steady run, and its common sets had left the pins up to
4.0 ns apart, one 5 GT/s set, where the mended RTL keeps them 0.0 ns apart.

All twelve entries pass on the mended RTL with the simulator, one thread
each, in 4.9 to 67.5 s of wall time, ``deskew`` the longest.

The command race in the entries
-------------------------------

The coordinator of ``e4ce020`` named the set two after the leading lane's
last one even where that lane was inside a group of sets sent back to back.
The command reached the queues three cycles later, after the leading lane
had read its target, so one lane acted on the set and the other did not. No
committed entry showed this. To look for it, the mended RTL was copied with
``rtl/rtmr_skp_coord.v`` of ``e4ce020`` and without the ``rate_10g``
connections of the two coordinator instances in ``rtl/rtmr.v``. The ``skew``
entry as first committed passed on that copy. Alone at seed 11 the copy
fails as ``e4ce020`` did:

.. code-block:: text

   FAIL 4617.600 ns: tx lanes 2 and 3: SKP set 2380 has 8 and 7 units
   FAIL 5947.200 ns: tx lane 3: gap in the transmit stream
   BENCH FAIL: 293 failed checks, first: tx lanes 2 and 3: SKP set 2380 has 8 and 7 units

On the copy ``skp_groups_5g_long`` ran with groups drawn from seeds 1 to 100
at ``+seed=1`` and from 101 to 250 at ``+seed=2``. It failed at 6 and 8 of
them on the streams or the group lengths, where the mended RTL passes. Each
such case was run again at other seeds, which change the clock phases and
reset release times but not the draws:

.. list-table:: Cases of the race on the copy
   :header-rows: 1

   * - groups drawn from seed
     - failing alone
     - failing in the ``skew`` entry, entry seeds 1 to 15
     - first failure
   * - 165
     - 29 of 30 seeds
     - 15
     - a gap on tx lane 2 or 3 (21 runs), ``SKP set ... has 5 and 4
       units`` (7), the host pair no longer deskewed (1)
   * - 11
     - 26 of 30
     - 12
     - ``SKP set 2380 has 8 and 7 units``
   * - 194
     - 26 of 30
     - not run
     - no steady traffic on tx lane 2 after training (25 runs), a gap
       (1)
   * - 143
     - 8 of 10
     - not run
     - a group with one set more on one lane (4), a gap (3), the host
       pair no longer deskewed (1)
   * - 169, 67, 105, 217, 250, 14, 51, 16, 80, 164
     - 1 to 7 of 10
     - not run
     - various
   * - 29
     - 1 of 8
     - not run
     - ``SKP set 24140 has 7 and 6 units``

The ``skew`` entry now draws its groups from seed 165, which failed at every
entry seed and passes on the mended RTL at entry seeds 1 to 5 and alone at
seeds 1 to 10. At seed 11 the first failure names the race directly, but the
copy passed at 4 of 30 phases. Two more copies of the mended RTL show which
part of the coordinator's mend the case needs. With the first target always
two after the leading lane's last set, groups of seeds 11 and 165 fail as on
the copy above, at 5 and 6 of seeds 1 to 6 with the same first lines. With
the limit of seven sets past the lagging lane removed, both pass at seeds 1
to 6. The entry therefore catches the target inside groups.

Groups with two or more deletions
---------------------------------

The first version required two or more deletions in one group in one group
of eight of each lane's minimum of deletions: 3 groups on the connector
lanes of ``skp_groups_5g_long``, 11 on its host lanes and 23 in
``skp_groups_5g``. On the mended RTL ``skp_groups_5g_long`` failed it at
seed 155:

.. code-block:: text

   FAIL 106743.680 ns: SKP sets in groups of 2 to 5 at 5600 and 2000 ppm: tx lane 0 shows 2 groups with two or more sets deleted, expected at least 3

SKP coordination promises no such count. A command is decided at each set
that the lagging lane reads, on the sum of the two fills, and inside a
group of 5 GT/s sets sent back to back the sets between a command's read
and its target do not act. On the connector pair, 16 cycles apart, the
leading lane has read the whole group before the lagging lane reads its
first set, so the first command of a group names the second set of the next
group. Two deletions in one group then need a group of three or more sets
and a sum that stays above the band for two reads of the group before it,
and the draws decide how often that happens.

.. list-table:: Groups with two or more sets deleted in ``skp_groups_5g_long`` on the mended RTL
   :header-rows: 1

   * - runs
     - connector lanes, 2,000 ppm
     - host lanes, 5,600 ppm
     - failing the bound of the first version
   * - seeds 1 to 100
     - 3 to 15
     - 28 to 47
     - none
   * - seed 155
     - 2
     - 29
     - connector lanes (bound 3)
   * - ``+seed=2``, groups drawn from seeds 101 to 250
     - 1 to 17
     - 28 to 46
     - 5 runs, connector lanes

A correct design can therefore miss the bound, and at 2,000 ppm it can come
close to no such group on a pair. The check now requires one such group on
each lane, which shows that the run reached its case. It passed every run
above, two of them with exactly one such group on a connector lane, and
seed 155 passes. A later form that requires one such group in the whole
run, on any lane, and fails with ``no transmit lane shows a group with two
or more sets deleted, so the run missed its case`` when the run is cut to
400 ns, was written after the release commit was taken and is not in it,
so the check on each lane stands close to zero on the connector pair. The
deletion rate and every check at the pins are unchanged. In ``skp_groups_5g`` both pairs run
at 5,600 ppm with groups of two and showed 61 to 89 such groups a lane at
seeds 1 to 24.

Gearbox store in the grouped runs
---------------------------------

The store's range at 5 GT/s in x2 was measured with a probe module bound
into each transmit encoder in a copy of the testbench, which is not
committed. It kept, for the started x2 streams at 5 GT/s, the least store
after a send, the largest store plus arriving word, and the count of stream
ends and empty slots. The copies ran the runs of the first version of the
grouped tests, alone, at one thread each.

.. list-table:: Store range, mended RTL, over all four transmit lanes
   :header-rows: 1

   * - runs
     - store
     - least store after a send
     - largest store and arriving word
     - limit at 5 GT/s
   * - ``skp_groups_5g_long`` seeds 1 to 36
     - 144 bits
     - 20 bits
     - 120 bits
     - 160 bits
   * - ``skp_groups_5g_long`` seeds 37 to 96, ``skp_groups_5g`` seeds 1 to 30
     - 144 bits
     - 20 bits
     - 136 bits
     - 160 bits
   * - ``skp_groups_5g_long`` seeds 1 to 160, ``skp_groups_5g`` seeds 1 to 100
     - 128 bits
     - 20 bits
     - 136 bits
     - 144 bits

No stream ended and no slot was left empty in these runs. The largest
figure, 136 bits, came from ``skp_groups_5g`` at seed 11, whose streams
started high and kept at least 82 bits after a send. The least, 20 bits,
came from runs with groups of three to five. The runs set the margins: 4
bits above a raw word at the bottom and 8 bits below the limit at the top.
No bound was derived.

Not run
-------

The sign-off command's bench check, which builds the testbench in
Verilator, was not run with these runs while they were written. It ran
later in the release run of ``30e85b7`` and passed at both levels (lane 16
of 16 items, top 19 of 19, ``runs/release.rst``). Verilator read the testbench with ``+groups_seed`` in lint mode
without an error (15 minutes on one thread). Offsets between +2,000 and
+5,600 ppm other than those two, slow partners (insertions in groups) and
groups on the connector pair at +5,600 ppm in the long test were not
driven. The sinks judge a group by its length, so they cannot tell which of
its sets took an action, and a set deleted in one lane with its neighbour
deleted in the other passes. ``SKP<i>`` is compared only as a net count
where groups are sent, and ``FILL`` is sampled every 200 ns, not in every
cycle. The pin skew bound of 6.4 ns is wider than one 5 GT/s set (4 ns), so
a pair that slips by one set passes the pin check, as the failing run on the
copy shows, and only the group lengths and the later break catch it.
``skp_groups_5g`` in the ``u3`` entry still draws by symbol index.
