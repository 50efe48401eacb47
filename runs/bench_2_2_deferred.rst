Bench run for a lost SKP marker with deferred SKP blocks
========================================================

After a SKP marker is lost to a bit error in a deskewed x2 pair, at most
two of the three common sets after the loss may carry different SKP counts
on the two transmit lanes, and every later common set must carry equal
counts (SKP coordination). That holds for every placement of sets
that Deskew allows, deferred sets at different distances on the two lanes
included. On the RTL of 593d381 it fails where a deferred SKP block follows
each scheduled one: the lane that lost its marker reads the deferred set as
its next graded set, which pairs with the other lane's copy of the lost
set, so the coordinator keeps the old offset and commands land on
different sets in the two lanes. The new test ``lost_marker_deferred`` in
``tb/rtmr_tb_pair.svh`` shows it at the top's PHY ports. It is appended to
the ``restart_race`` entry in both design files, so the bench keeps twelve
entries. No existing check, band or bound was changed.

lost_marker_deferred
--------------------

Both pairs run at 10 GT/s in x2 with SKP blocks of n = 3 every 40 blocks,
each followed by a deferred SKP block of n = 3. The host partner runs
+392 ppm and the connector partner -3,370 ppm, so the connector pair
inserts at about every other set. Rx lane 1 is 7 cycles behind rx lane 0.
Six trials, each from training, set the distance of the deferred block on
each connector lane and the connector pair's skew:

.. list-table:: Trials
   :header-rows: 1

   * - trial
     - deferred block behind its set, rx lane 2 and rx lane 3
     - later lane and skew
   * - 0
     - 2 and 2 blocks
     - rx lane 3, 20 cycles
   * - 1
     - 1 and 1 blocks
     - rx lane 2, 14 cycles
   * - 2
     - 3 and 3 blocks
     - rx lane 3, 5 cycles
   * - 3
     - 1 and 3 blocks
     - rx lane 2, 20 cycles
   * - 4
     - 3 and 1 blocks
     - rx lane 3, 11 cycles
   * - 5
     - 2 and 1 blocks
     - rx lane 2, 2 cycles

The host pair takes the two distances the other way round. After training
``DESKEW`` is checked as after training, and each trial then loses three
markers. For each loss one bit of the header of a scheduled SKP block on
rx lane 2 is flipped, two to four SKP intervals ahead (drawn from the run's
seed), so that the block arrives as a data block with its error flag set.
The next loss comes 10 to 12 SKP intervals later.

The receiver takes that block as a data block for the scrambler's seed rule
as well, so it does not seed its descrambler at the next data block, where
the partner seeds its scrambler after the SKP block. The partner model
keeps the receiver's descrambler state apart up to the next control block,
and the sinks compare the damaged block and the data blocks behind it with
the data that a receiver decodes. Compared with the partner's own data
instead, the sink failed on the first data block behind the damaged one
(``block 561 expected kind 0, got kind 0``).

The sinks key a deferred SKP block as if it came one block behind its set,
and take one block time (13.2 ns) off its pin time for each block further
back, so that a deferred set that the two lanes carry at different
distances is compared as one common set. Without the time correction,
trial 3 failed its recovery windows at training, with the deferred sets
26.4 ns apart.

Each loss is judged on the common sets after it, in the partner's order
(the lost set's deferred set first), for eight SKP intervals:

* at most two of the first three carry different SKP counts,
* every later one carries equal counts on both transmit lanes, at least 10
  of them compared,
* both pairs stay deskewed (``LINK_STATUS``),
* ``ERRORS2`` counts one error word and ``ERRORS3`` none, with no parity
  error.

Each trial must show at least 6 SKP actions on the connector pair. The
sinks compare every unit with the model throughout, with the pin skew
bound, and ``FILL`` is read every 200 ns against the pair fill bound. The
two checks of the rule fail on 593d381 (below), and each of the other new
checks was seen to fail once with its bound changed. The plusarg
``+deferred_trial=N`` runs trial N alone.

Results
-------

The runs were made with the simulator on one thread: the test alone at
seeds 1 to 5, and the ``restart_race`` entry (seed 1, after the three other
tests, which draw other clock phases and loss places). Each was made on the
RTL of 593d381 and with the mend of SKP coordination (b3c2efb) merged.

.. list-table:: Losses that break the rule, of 18 in each trial (six runs of three losses)
   :header-rows: 1

   * - trial
     - deferred blocks, later lane and skew
     - 593d381
     - runs failing on 593d381
     - with the mend
   * - 0
     - 2 and 2, rx lane 3, 20 cycles
     - 9 of 18
     - 5 of 6
     - 0 of 18
   * - 1
     - 1 and 1, rx lane 2, 14 cycles
     - 10 of 18
     - 5 of 6
     - 0 of 18
   * - 2
     - 3 and 3, rx lane 3, 5 cycles
     - 0 of 18
     - 0 of 6
     - 0 of 18
   * - 3
     - 1 and 3, rx lane 2, 20 cycles
     - 11 of 18
     - 6 of 6
     - 0 of 18
   * - 4
     - 3 and 1, rx lane 3, 11 cycles
     - 6 of 18
     - 4 of 6
     - 0 of 18
   * - 5
     - 2 and 1, rx lane 2, 2 cycles
     - 3 of 18
     - 3 of 6
     - 0 of 18
   * - all
     -
     - 39 of 108
     - 6 of 6 runs
     - 0 of 108, every run ``BENCH PASS``

On 593d381 every run ends ``BENCH FAIL`` (8 to 16 failed checks). In 34
losses the fourth common set after the loss differs by one SKP word (30
times 4 and 3 words, 4 times 2 and 3), and in 7 all three of the first
three differ, 2 losses showing both. No common set after the fourth
differed. Seed 2 also broke the pair fill bound once. The entry fails
with:

.. code-block:: text

   FAIL 167613.600 ns: tx lanes 1 and 0: SKP set 27400 has 3 and 4 units
   FAIL 167768.480 ns: trial 0, deferred sets 2 and 2 blocks behind on rx lanes 2 and 3, rx lane 3 20 cycles later: common SKP set 27400, number 4 after the loss at block 27320, leaves tx lanes 0 and 1 with 4 and 3 SKP words, only the first 3 may differ
   BENCH FAIL: 14 failed checks, first: tx lanes 1 and 0: SKP set 27400 has 3 and 4 units

and seed 2 alone with:

.. code-block:: text

   FAIL 16028.480 ns: trial 0, deferred sets 2 and 2 blocks behind on rx lanes 2 and 3, rx lane 3 20 cycles later: 3 of the first 3 common SKP sets after the loss at block 880 differ, bound 2
   FAIL 29257.280 ns: FILL 0f0a0d0d: rx lanes 2 and 3 differ by 5 words, bound 4 after the load

With the mend, one or two of the first three common sets differ after 67
of the 108 losses, and no common set after them. All twelve bench entries pass with the
mend, and on 593d381 all but the ``restart_race`` entry pass, which fails on
``lost_marker_deferred`` alone.

.. list-table:: Simulator time, one thread, with the mend, on a shared machine
   :header-rows: 1

   * - run
     - simulated
     - wall time
   * - ``lost_marker_deferred`` alone
     - 135.6 us
     - 16.9 s
   * - entry ``restart_race,deleting_step,lost_marker_skews``
     - 159.5 us
     - 21.9 s
   * - entry with ``lost_marker_deferred``
     - 296.6 us
     - 45.7 s

Not run
-------

The losses are made on rx lane 2 only, by a bad header, and at 10 GT/s
only. A marker lost on the host pair, a lost 5 GT/s set with deferred sets
behind it, and groups of more than two sets were not driven. Trial 2 (three
blocks behind on both lanes, 5 cycles of skew) never broke the rule on
593d381 in these runs. The sign-off bench was not run with the new entry.
Verilator's lint of the testbench passes, but its build of the testbench
for a run was stopped after 40 minutes, unfinished, so the test has not
run in Verilator.

lost_marker_third
-----------------

``lost_marker_third`` checks a stricter form of the bound than SKP
coordination requires. Only the first two of the three common sets after
the loss may carry different SKP counts, so the third and every later
common set must carry equal counts. The bound itself, as release 2.1's
documents stated it and ``lost_marker_deferred`` checks it, allows any two
of the three. The test runs the six trials above from training, with the
same offsets, skews and distances of the deferred blocks. Each trial first
loses three scheduled sets on rx lane 2, as ``lost_marker_deferred`` does,
and then three deferred sets, by the same bad header on the deferred block
of a group two to four SKP intervals ahead. After a lost deferred set the common sets are counted from the next
scheduled set. The checks are those of ``lost_marker_deferred``, with the
third common set after each loss judged with the later ones, so that a
difference there fails (``only the first 2 may differ``) and the sink's own
comparison of that set fails as well. Each loss's note lists the numbers of
the common sets that differed.

The test is not in either design file. It fails on the present RTL, where a
command queued before the loss can name the second set after the lost one
and the third common set then differs, which the bound allows (SKP
coordination). It stays in the testbench and out of the sign-off entries as
a check of the stricter form, and its failures are no miss of the design.
``lost_marker_deferred`` was run at seeds 1 to 5 on the RTL of 2395415
with the testbench before and after this change, and printed the same notes
and checks and ``BENCH PASS`` each time. The ``restart_race`` entry also
passes with the changed testbench.

The runs were made with the simulator on one thread, ``+seed=1`` to
``+seed=10``, on the RTL of 2395415 and on that of 593d381.

.. list-table:: Losses that break the stricter form (third or a later common set differing)
   :header-rows: 1

   * - trial
     - deferred blocks, later lane and skew
     - 2395415, scheduled set lost
     - 2395415, deferred set lost
     - 593d381, scheduled set lost
     - 593d381, deferred set lost
   * - 0
     - 2 and 2, rx lane 3, 20 cycles
     - 9 of 30
     - 0 of 30
     - 16 of 30
     - 18 of 30
   * - 1
     - 1 and 1, rx lane 2, 14 cycles
     - 5 of 30
     - 14 of 30
     - 19 of 30
     - 12 of 30
   * - 2
     - 3 and 3, rx lane 3, 5 cycles
     - 0 of 30
     - 0 of 30
     - 14 of 30
     - 4 of 30
   * - 3
     - 1 and 3, rx lane 2, 20 cycles
     - 9 of 30
     - 6 of 30
     - 16 of 30
     - 16 of 30
   * - 4
     - 3 and 1, rx lane 3, 11 cycles
     - 0 of 30
     - 0 of 30
     - 16 of 29
     - 8 of 24
   * - 5
     - 2 and 1, rx lane 2, 2 cycles
     - 0 of 30
     - 0 of 30
     - 5 of 14
     - 0 of 10
   * - all
     -
     - 23 of 180
     - 20 of 180
     - 86 of 163
     - 58 of 154

On 2395415 every run ends ``BENCH FAIL`` (2 to 14 failed checks, 1 to 7
losses a run). In each of the 43 losses the third common set differs by one
SKP word (35 times 4 and 3 words, 8 times 2 and 3), together with the first
set after a scheduled loss (15 times) or the second after a deferred loss (12
times), or alone. No common set after the third differed, so the bound
held in all 360 losses. Seed 1 fails with:

.. code-block:: text

   FAIL 8080.800 ns: tx lanes 1 and 0: SKP set 601 has 3 and 4 units
   FAIL 8212.480 ns: trial 0, deferred sets 2 and 2 blocks behind on rx lanes 2 and 3, rx lane 3 20 cycles later, scheduled set lost: common SKP set 601, number 3 after the loss at block 560, leaves tx lanes 0 and 1 with 4 and 3 SKP words, only the first 2 may differ
   FAIL 77545.280 ns: trial 1, deferred sets 1 and 1 blocks behind on rx lanes 2 and 3, rx lane 2 14 cycles later, deferred set lost: common SKP set 5840, number 3 after the loss at block 5761, leaves tx lanes 0 and 1 with 4 and 3 SKP words, only the first 2 may differ
   FAIL 133930.880 ns: trial 3, deferred sets 1 and 3 blocks behind on rx lanes 2 and 3, rx lane 2 20 cycles later, scheduled set lost: common SKP set 10081, number 3 after the loss at block 10040, leaves tx lanes 0 and 1 with 4 and 3 SKP words, only the first 2 may differ
   BENCH FAIL: 6 failed checks, first: tx lanes 1 and 0: SKP set 601 has 3 and 4 units

On 593d381 every run fails, and 56 of the 144 losses break the bound
too (a fourth common set differing, or all three of the first three). Six
runs reached the limit of 40 failed checks and stopped before their last
trial ended, so fewer losses were judged there. In trial 4 of five runs
(seeds 1, 3, 5, 6 and 8) the connector pair also left the pins 9.6 ns apart
against the 6.4 ns bound, and four of them then showed gaps in the transmit
stream:

.. code-block:: text

   FAIL 180763.200 ns: tx lanes 1 and 0: ordered set 13608 leaves 9.600 ns apart, bound 6.4 ns
   FAIL 181192.000 ns: tx lane 1: gap in the transmit stream

That was not seen on 2395415 and was not traced further. A run takes 242 us
of simulated time and 18 to 75 s on one thread with three runs side by side.

Not run for lost_marker_third
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The losses are on rx lane 2 only and at 10 GT/s only. A lost 5 GT/s set,
losses on the host pair, groups of more than two sets, deferral distances
that change from group to group and a scheduled and a deferred set lost in
one group were not driven. The test was not run in Verilator, and a
Verilator lint of the changed testbench was stopped after 10 minutes,
unfinished, with no error reported by then.
