Bench runs for release 2.0: random receive resets and the wrong transmit block
===============================================================================

Two runs were added to the testbench for the x2 steering rule of release 2.0
(review row TR-1) and for the wrong transmit block seen in a scratch trial of
release 1.2 (review row TR-7). Both were written from the specification
(SKP insertion and deletion, Set numbering and commands, Gearbox, Deskew,
SKP coordination and Known limitations) and run on the RTL of ``d29ebaf``,
which holds release 1.2's steering. Both fail there.

Checks of the transmit lanes
----------------------------

Two checks of the sinks stay on inside recovery windows. Only the two new
runs arm them, and only while the lines are clean, because a slip of the
line or an elastic overflow corrupts words with no gap at the pins.

* A word that differs from the model fails where no empty slot came before
  it since the last matched word. An empty slot is a byte cycle without
  valid at 10 GT/s and two at 5 GT/s. A restart of a pair at a common marker
  may drop words, but its transmit lanes then pause (Deskew), and a lane
  whose stream ends pauses too, so a word lost with no pause is a data
  error.
* A SKP set that both transmit lanes of a pair carried, each in step with
  the model, must have the same number of SKP units on both. Sets that were
  received before the end of the pair's last receive reset and left the pins
  after its start are not compared, so the tail of a stopped stream is left
  out. The check reports the first unequal set of each pair in each trial.

Outside these runs the sinks work as before: a strict lane fails on any
word that differs, and a lane in a recovery window only loses sync.

random_resets
-------------

Each round trains both pairs in x2 without skew at the rate that the seed
gives (odd seeds start at 10 GT/s, and the next round takes the other
rate), then slips the later line of each pair by a random skew of 0 to 30
cycles, which both pairs measure afresh. Each pair takes its own sign of
5,600 ppm, which a trial may flip. SKP sets come in close groups: a deferred
set 18 to 41 symbols behind each set at 5 GT/s, and a second SKP block
right behind each one, or one block later, at 10 GT/s. Each trial resets one lane of
each pair, chosen at random, at a random point within two SKP intervals and
a random phase of its clock, for 16 to 79 cycles (five draws in eight), up
to two SKP intervals (two in eight) or 2 to 5 us (one in eight). Every draw
is made before the two pairs fork, so both simulators see the same
stimulus. Recovery is not judged, and a pair that stays unpaired leaves a
note. The run takes one round of three trials by default
(``+random_rounds``, ``+random_trials``).

.. list-table:: Checks of random_resets
   :header-rows: 1

   * - check
     - how
   * - fill of each lane in its band
     - ``FILL`` every 200 ns, 7 to 17 words (``FILL_BAND_LOW`` and
       ``FILL_BAND_HIGH`` in ``tb/rtmr_tb_random.svh``). A lane is judged
       from its first sample at half fill that comes 300 ns or more after its
       reset or slip ended.
   * - fill difference of a pair
     - the same samples, 3 words after training and 6 after a receive reset
   * - same SKP units on both transmit lanes of a pair
     - the sinks, as above
   * - no word lost without a gap
     - the sinks, as above
   * - every delay within the line
     - ``DESKEW`` with every sample, each field 30 cycles at most
   * - no read of an unwritten or just-written address
     - a probe of the deskew in the project's own simulator runs (below)

The sign-off bench may not reach inside the design, so the address check is
a probe module, ``tb/rtmr_tb_deskew_probe.sv``, that the testbench builds
only with ``RTMR_DESKEW_PROBE`` defined, by the simulator command in
``tools/README.rst``. It reads the signals of what the Deskew section
names: the write address ``w`` (``write_address``), each line's delay ``d``
(``delay``) and read address (``read_address``), and the presence bit of
the word read (``read_present``), in ``u_deskew_host`` and ``u_deskew_connector``. A read
that counts must address a word written in an earlier cycle, so ``w`` minus
the read address is 1 to 31, and the delay is 30 cycles at most. The probe
can also print a cycle trace of the host pair (``+trace_from_ns``,
``+trace_to_ns``). In the sign-off bench the delay range stands in for it,
since a line whose delay stays within 30 cycles never reads the address that
it writes, and a stale word reaches the pins as a wrong word.

The run joins both ``resets`` entries, which keeps the bench at twelve
entries. The band stands in one place, so a change of the specification's
band is one edit.

earlier_return
--------------

The host pair trains at 10 GT/s and +5,600 ppm with 28 cycles of line skew,
rx lane 1 later. Three times, once rx lane 1 reads 14 words or more, the
earlier rx lane 0 is reset at its minimum length at block 4, 12 or 24 of its
SKP interval (``+earlier_returns`` takes a fourth at block 33). Both
transmit lanes are checked word by word with the two checks above, and
``DESKEW`` is noted with ``FILL`` whenever it changes.

The run stands in the ``resets`` entry of seed 1, ahead of
``random_resets``.

Results on release 1.2's steering
---------------------------------

Both levels' sign-off bench checks (``signoff run signoff/lane.toml --only
bench``, ``build/b_lane3``, and the same for ``rtmr``, ``build/b_rtmr3``)
give the same lines, and the project's simulator gives them too. Both are
OPEN, with the two ``resets`` entries and
``load_stream,unpaired_10g,short_resets`` on the pending list.

.. list-table:: Sign-off bench check, RTL of ``d29ebaf``
   :header-rows: 1

   * - entry
     - lane and top
   * - ``+test=resets,earlier_return,random_resets +seed=1``
     - FAIL, 3 failed checks
   * - ``+test=resets,random_resets +seed=2``
     - FAIL, 6 failed checks
   * - ``+test=load_stream,unpaired_10g,short_resets``
     - FAIL, as before
   * - the nine other entries
     - pass

The entry of seed 1 fails first in ``earlier_return`` and then twice in
``random_resets`` (10 GT/s, 4 cycles of skew on the host pair and none on
the connector pair)::

    FAIL 39075.200 ns: tx lane 3 (from rx lane 1): data error with no gap before it, block 2719 expected kind 0, got kind 0 (n 0): got b8398263d9a0d8e1e9f3b0a100000a9f, expected 2ceffdeaeb5b38f5e9f3b0a100000a9f
    FAIL 51226.400 ns: tx lane 2 (from rx lane 0): data error with no gap before it, block 3504 expected kind 0, got kind 2 (n 3): got 00000000000000000000000000000000, expected 5b35b50e4c02578ca33898a000000db0
    FAIL 57117.600 ns: tx lane 1 (from rx lane 3): data error with no gap before it, block 4035 expected kind 0, got kind 2 (n 3): got 00000000000000000000000000000000, expected 584a920e70d2495f0ea0caa300000fc3

The entry of seed 2 (5 GT/s, 9 cycles of skew on the host pair, a line
without skew on the connector pair, deferred sets behind each set) loses
words after returns of both pairs, and once a common set then leaves the
host pair's lanes unequal::

    FAIL 16340.000 ns: tx lane 2 (from rx lane 0): data error with no gap before it, symbol 5581 expected 083, got 13c (expected around it: 1bc 0c9 015 000 083 0cb 0cb 013)
    FAIL 21778.400 ns: tx lanes 0 and 1: SKP set 8500 has 2 and 1 units, last common SKP set 8500: 2 and 1 units, 5.2 ns apart

Every data error of both runs has the same form: the words just ahead of a
SKP set are missing and the set follows at once (``got kind 2`` at
10 GT/s, a SKP symbol ``13c`` at 5 GT/s), or at 10 GT/s the SKP words fill
the last two words of a data block. No fill left its band and no delay left
its range in these runs. In longer scratch runs of the same seeds (up to
two rounds of four trials) the lanes read 8 to 17 words and the delays
reached 30 cycles, and every round gave data errors of the same form.

Times
~~~~~

The entries were run one after the other with the bench that
``build/b_lane3`` built, in three passes on a shared machine, one of them
beside a simulator run.

.. list-table:: Wall time of the bench entries
   :header-rows: 1

   * - entries
     - time
   * - the two ``resets`` entries with the new runs
     - 2.9 to 4.3 s (``resets`` alone 1.3 s)
   * - all twelve entries
     - 30.7 to 40.1 s (32.7 s in the quietest pass)

The new runs add about 1.6 to 3 s. ``random_resets`` takes one round of
three trials for each seed, so seed 1 runs at 10 GT/s and seed 2 at 5 GT/s.
Longer runs take ``+random_rounds`` and ``+random_trials``. The Verilator
build of the bench takes about 7 minutes before the runs and is not part of
these figures.

The wrong transmit block
------------------------

``earlier_return`` alone (seed 1) reproduces the case of the scratch trial
on its third return, at 18,508 ns, with the same signature: a data block
whose first two words are right and whose last two are taken from the SKP
block behind it (``09e7729b0b0556b9``, the same in the scratch trial)::

    FAIL 18508.000 ns: tx lane 3 (from rx lane 1): data error with no gap before it, block 1399 expected kind 0, got kind 0 (n 0): got 09e7729b0b0556b98778e1a100000577, expected 56dd752c546438578778e1a100000577

Block 1399 is the last data block before SKP block 1400. Rx lane 0 was
reset at block 24 of its SKP interval, with ``DESKEW`` at ``1e02021e``
(rx lane 0 at 30 cycles, rx lane 1 at 2) and ``FILL`` at ``0d0d1000``
(rx lane 1 at 16 words). The next ``DESKEW`` read, 5 ns after the wrong
block, shows ``1e02001e`` with ``FILL`` ``0e0e100f``. The trace of the
probe (``+trace_from_ns=18380 +trace_to_ns=18520``) gives, for the host
pair's lines, the delays, the write address, the two read addresses and the
words that leave (rx lane 0, rx lane 1)::

    18483.6 ns: load 0 restart 0 held 01 delays 30 2 write 6 read 7 3 out 10 0000000000 7000000577
    18486.8 ns: load 1 restart 1 held 01 delays 30 2 write 7 read 8 4 out 10 0000000000 308778e1a1
    18490.0 ns: load 0 restart 0 held 11 delays 30 0 write 8 read 9 7 out 00 0000000000 0000000000
    18493.2 ns: load 0 restart 0 held 11 delays 30 0 write 9 read 10 8 out 11 7fcccccccc 7fcccccccc
    18496.4 ns: load 0 restart 0 held 00 delays 30 0 write 10 read 11 9 out 11 3fcccccccc 3fcccccccc

Rx lane 0's candidate came 30 cycles before rx lane 1's, so ``d_R`` would
have been 32 and the pair restarted as after training, with rx lane 0 at
``30 + 0`` and the running rx lane 1 at the margin ``30 - k`` of 0. Rx lane
1's read address moves from 4 to 7 in one cycle, so the words at addresses
5 and 6 (the last two words of block 1399, ``54643857`` and ``56dd752c``)
are never read. Its restart then waits for the marker after the newest
counted one, which is the next word, so the line leaves a single empty cycle
before the paired marker of block 1400. The gearbox holds more than a raw
word in x2 and leaves no slot empty, so the pins show no gap, and two words
are lost inside a block. Deskew promises a gap in the running lane from the
load until the common marker leaves, but where the delay falls and the
marker stands right behind the skipped words that gap is one cycle, the
length of the read credit's own empty slot. A fall of one word, or a
marker a few words further on, would be bridged in the same way wherever
the line's pause is shorter than what the gearbox holds. The 5 GT/s errors
of ``random_resets`` have the same form (a SKP symbol where data was due,
with no gap) and were not traced. The fix is
open (review row TR-7). The run passes once a running lane whose delay falls
at a load either loses no word or pauses long enough to empty its gearbox.

On a fourth return (block 33, at 23,062 ns, ``+earlier_returns=4``)
neither transmit lane of the host pair followed again within the recovery
window, and common ordered sets then left the pins 8.8 ns apart against the
bound of 6.4 ns. The bench stops at three returns to keep its time, so this
is not in it. It was not diagnosed.

How each check was seen failing
-------------------------------

The data error check fails on the RTL of ``d29ebaf`` itself, with the
trace above. The other checks were seen failing on scratch copies of the
RTL or the testbench in ``build/``, none of them committed, with
``random_resets`` run alone in the project's simulator.

.. list-table:: Checks and the faults that made them fail
   :header-rows: 1
   :widths: 22 30 48

   * - check
     - fault
     - first failing line of the check
   * - same SKP units on both lanes, fill band, pair difference
     - ``rtmr.v``: rx lane 1 never takes an insertion command
       (``skp_cmd_valid[1] & ~skp_cmd_insert[1]``), seed 2
     - ``FAIL 29172.800 ns: tx lanes 3 and 2: SKP set 14640 has 1 and 2 units``,
       ``FAIL 33178.880 ns: ... FILL 0d0b070e, rx lanes 0 and 1 differ by 7 words, bound 6``,
       ``FAIL 34042.880 ns: ... FILL 0c0b060b, rx lane 1 at 6 words, band 7 to 17 (DESKEW 0d091e04)``
   * - delay within the line (``DESKEW``) and the probe's address check
     - ``rtmr_deskew.v``: ``LONGEST`` of 31, so an earlier lane loads at
       31 cycles, seed 1, probe built in
     - ``FAIL 3242.000 ns: deskew line of rx lane 0 reads address 12 while it writes 12, delay 31 cycles: a word not yet written in this pass``,
       ``FAIL 3396.480 ns: round 0 at 10 GT/s, ... DESKEW 0505051f, lane 0 at 31 cycles, beyond the line's range of 30``
   * - at least one common set compared
     - testbench copy that never arms the units check, seed 1
     - ``FAIL 21967.680 ns: random receive resets: no common SKP set of a pair was compared``
   * - word lost with no gap
     - none needed, the RTL of ``d29ebaf``
     - ``FAIL 39075.200 ns`` and the lines above

On the RTL of ``d29ebaf`` the probe counts no failing read in either run,
and every read that counts addresses a word written 1 to 31 cycles before.

Checks tied to release 1.2's steering
-------------------------------------

The checks below follow the steering rule of release 1.2 and change with
it. They were left as they are. Each row names what the check holds, where
it stands and the text of the specification that it follows, so that it can
be moved to another rule.

.. list-table:: Checks that follow release 1.2's steering rule
   :header-rows: 1
   :widths: 22 42 36

   * - check (where)
     - what it holds
     - specification text it follows
   * - lone action of a running lane in ``long_receive_reset``
       (``tb/rtmr_tb_tests.svh``, runs ``skew``)
     - While rx lanes 1 and 2 are held in reset for 4.1 us (10 GT/s) or
       10 us (5 GT/s), the running rx lane 0 (+5,600 ppm) shows at least one
       SKP deletion at the pins and rx lane 3 (-5,600 ppm) one insertion, and
       both stay within 7 to 17 words.
     - SKP coordination: while the pair measures and one lane has read no
       set for 72 cycles, the other lane is steered on its own, with an
       insertion below ``D/2`` and a deletion above it.
   * - lone action in ``test_pair_restart`` (``tb/rtmr_tb_review.svh``,
       run ``pair_restart``)
     - rx lane 3 (+5,600 ppm) shows at least one SKP deletion on tx lane 1
       while rx lane 2 is held in reset for eight SKP intervals.
     - the same text of SKP coordination.
   * - ``check_deferred_sets`` (``tb/rtmr_tb_tests.svh``, run
       ``joint_flush``)
     - At 5 GT/s with a deferred set 18 symbols behind each set, a
       deferred set of the running lane behind a set that it carried with
       no action may carry a SKP action only where the partner's copy
       carries the same, since only a joint command reaches it.
     - SKP coordination: a lone start decides for the lane's next set, 32
       cycles after its last marker, and each later set for the set after
       its next one; a receive reset flushes its own lane's queue, so a
       joint command then acts on the other lane alone.
   * - drain bound in ``check_deskew`` (``tb/rtmr_tb.sv``, runs ``skew``,
       ``deskew``, ``load_stream``, ``unpaired_10g``)
     - After a load the smaller delay falls to the margin ``p`` (5 or 13)
       within 3 + ``n`` sets at 10 GT/s or 3 + ``4n/5`` at 5 GT/s, plus the
       larger count of the two lanes' own deletions and the 10 GT/s blocks
       with ``n`` = 1; no delay grows; a 5 GT/s drain ends only after whole
       groups of five; the smaller delay ends no lower than the margin, or
       than where it started where that was lower; the delay difference stays within 4 cycles (3 after the drain) of
       the skew plus the fill difference in cycles.
     - Drain (steps ``m - p`` at 10 GT/s and ``5 * floor((m - p) / 5)`` at
       5 GT/s, first unit 3, sets used ``n`` and ``4n/5``, a lane's own
       actions take precedence) and Margin (``p`` of 5 and 13 cycles).
   * - ``drain_steps`` and ``deskew_margin`` (``tb/rtmr_tb.sv``)
     - The steps of a drain from the later lane's delay, and ``p``.
     - Drain table and Margin table.
   * - drain count of ``load_stream`` (``tb/rtmr_tb_tests.svh``)
     - A trial counts where the load leaves the later lane at ``p + 5``
       (18 cycles) or more, and drained where the running rx lane 0's delay
       has fallen once ``check_deskew`` ends. The run fails where no trial
       counts or a counted trial did not drain.
     - Drain: at 5 GT/s the drain starts a group only while the later lane's
       delay is ``p + 5`` or more.
   * - running lane kept at the load in ``load_stream``
     - Rx lane 0's delay in ``DESKEW`` is unchanged from before the reset
       until ``LINK_STATUS`` shows the pair deskewed again.
     - Deskew: a lane that keeps running while its partner is out keeps its
       delay ``d_U``.
   * - drain count of ``drain_levels`` and ``lone_returns``
       (``tb/rtmr_tb_review.svh``)
     - At least three of four returns leave the running lane's delay lower
       eight SKP intervals after the return.
     - Drain, 5 GT/s groups from ``p + 5``.
   * - idle delays in ``test_registers``
     - With no skew every ``DESKEW`` field reads ``p`` to ``p + 3``.
     - Margin, and Deskew for the earlier lane's ``k``.
   * - unequal sets in the sinks' ``pair_mark`` (``tb/rtmr_tb_sink.sv``)
     - A common SKP set of a deskewed pair whose lanes are both strict has
       the same units on both lanes.
     - SKP coordination (joint commands reach both lanes in one cycle) and
       Drain (both lanes take the unit of the same set). It holds under any
       rule that keeps the pair equal, and Drain's known limitation of
       unequal sets after a line error is not reached by the runs.

Under the rule proposed for release 2.0 (each lane on its own fill, each
line undoing its lane's actions, common steps) the first two rows hold as
they are, because a line that runs while its pair is not deskewed passes its
lane's actions on. ``check_deferred_sets`` has no counterpart, since no
command reaches a lane. The drain rows become bounds on the common skips,
one a set and no groups of five, with the later line at ``p`` to ``p + 1``
at 10 GT/s and ``p`` to ``p + 2`` at 5 GT/s, or one cycle lower as the
review's SR2-8 derives.

Not run
-------

* Gate-level runs, coverage and mutants with the new runs.
* ``random_resets`` and ``earlier_return`` on an RTL with another steering
  rule, so neither has been seen passing. The sets that the units check
  leaves out around a reset and the time before a lane's fill is judged are
  set from the specification, not from a passing run.
* The address probe in the sign-off bench, which does not allow it.
* A diagnosis of the fourth return of ``earlier_return`` (no recovery within
  the window, 8.8 ns at the pins) and of the 5 GT/s losses beyond their form.
