Bench entries for the skew sweep's open faults
==============================================

Two faults of the skew sweep (``skew_range.rst``) had no bench run: the
10 GT/s gap after a long receive reset that exceeds its bound (review row
PR-8) and the 5 GT/s skew step that leaves a pair deskewed with its transmit
lanes 8.0 ns apart at the pins (PR-9). Both now fail in two new bench
entries, and the sweep itself is a committed make target. The RTL is that of
release 2.0, unchanged, and no check, band or bound of the testbench was
changed.

Bench list
----------

Sign-off takes at most twelve plusargs entries, and the list had twelve.
Two pairs of seed-1 entries now run as one entry each, which frees two
lines:

.. list-table:: Merged entries
   :header-rows: 1

   * - entry
     - before
     - merged
   * - ``deskew,lane_map_x2,repeat_return,return_fill,fill_gap,lane_resets_x2,pair_restart``
     - 7.2 s and 11.2 s
     - passes, 16.6 s
   * - ``registers,elastic_counts,repeat_return_10g,polling_glitch,allow_10g,drain_levels``
     - 6.4 s and 4.7 s
     - passes, 10.4 s

Each test of a list starts from a full reset, but the clock phases of the
second half of each merged entry are now drawn after those of the first
half. The lane bench runs the same testbench and plusargs, so both design
files carry the same list. The twelve entries now take 106 s in the
simulator at one thread, each alone, against 85 s before. The longest entry
is the seed-8 one (17.7 s).

Seed 8
------

.. list-table:: Entry ``+test=skew,skew_step,skew_step_10g +seed=8``
   :header-rows: 1
   :widths: 14 40 46

   * - test
     - stimulus
     - result on the RTL of release 2.0
   * - ``skew``
     - the existing run, unchanged, with ``+seed=8`` (PR-8)
     - ``FAIL 102162.480 ns: rx_rst_n1 and rx_rst_n2 held 4125 ns (7.8 SKP
       intervals) in 10 GT/s skew with SKP blocks back to back: tx lane 2
       paused since 96042.0 ns, still paused 1965.6 ns after rx lane return,
       bound 1964.0 ns``, and the same for tx lane 3
   * - ``skew_step``
     - 5 GT/s, +5,600 and -5,600 ppm, SKP sets 18 symbols apart, both pairs
       trained at 28 cycles of line skew, then eight steps of rx lanes 1
       and 2: -1, +1, -2, +2 cycles, twice (PR-9)
     - ``FAIL 144967.200 ns: tx lane 0: no steady traffic from rx lane 2
       after a step of -2 cycles from 28 to 26 cycles in 5 GT/s with SKP
       sets 18 symbols apart (in sync, 1847 units matched since, last common
       ordered set 50632: 1 and 1 units, 8.0 ns apart)``, and the same for
       tx lane 1 (the connector pair)
   * - ``skew_step_10g``
     - the same steps at 10 GT/s with SKP blocks back to back
     - passes

After each step the sinks' windows must close, which needs the pair in step
within the pin bound of 6.4 ns, and then the pair runs for four SKP
intervals with every sink check strict (pin bound, equal SKP units on
common sets, no wrong word, no gap), ``DESKEW`` must match the new skew,
and ``ERRORS`` must count no range and no parity error. Words are not
compared while a window is open, because the step cuts a symbol on the line.
A first version that also armed the check for a wrong word with no gap
before it failed on every step at both rates, on words that the cut symbol
itself corrupts.

The seed-8 entry fails with 6 checks and simulates 265 us in 17.7 s
(simulator at one thread). The last two are the host pair's windows after the -1 step of
the second round (``FAIL 165711.200 ns: tx lane 2: no steady traffic from
rx lane 0 after a step of -1 cycles from 28 to 27 cycles``, last common
ordered set 0.0 ns apart), which was not traced. ``skew`` alone takes
6.6 s, and ``skew_step`` with ``skew_step_10g`` 9.5 to 9.9 s at seeds 1, 3
and 5.

Whether a step stays inside the two-cycle window of a joint exit depends on
where it lands in the 5 GT/s word, so ``skew_step`` alone is not a
reproduction on every seed. Alone it passes at seeds 1, 3 and 5. At seed 8
alone it shows the same fault in the upward direction: after the +2 step
from 26 to 28 cycles the connector pair stays loaded 26 cycles apart
(``DESKEW 1e04021e``), and it later stops while deskewed::

    FAIL 47050.400 ns: tx lane 1: gap in the transmit stream
    FAIL 47053.280 ns: a step of 2 cycles from 26 to 28 cycles in 5 GT/s with SKP sets 18 symbols apart: LINK_STATUS 000f0f23: the pair of lane 3 is not deskewed (DESKEW 1e04021e)

In the seed-8 entry, after ``skew``, the 8.0 ns of PR-9 appears at the
first -2 step. Both results are fixed for a given seed and list.

restart_race
------------

``+test=restart_race`` (seed 1) is the directed run for PR-8. It trains the
pairs as the ``skew`` run's last 10 GT/s phase does (+5,600 and -5,600 ppm,
SKP blocks back to back, 25 cycles of skew) and then resets rx lane 1
thirteen times. While the pair is held, rx lane 0 gains a word every 589 ns
and its band restart fires at 17 words. Once ``FILL`` shows rx lane 0 at 16
words the host pair is set to 0 ppm, so that the fill stays, rx lane 1 is
released just after its next SKP block, and the pair runs fast again so
that rx lane 0's next word is due a given time before ``FILL`` shows rx lane
1's first word. Both lanes change rate together, so their line skew stays.
The first trial times that first word (534 ns after the release), and the
twelve others place rx lane 0's word from 2 cycles after it to 20 cycles
before it, two cycles apart. Every trial then runs the existing gap-bound and ``DESKEW`` checks.

On the RTL of release 2.0, 9 of the 12 timed trials fail the gap bound, as
the seed-8 ``skew`` run does (all but -2, 12 and 14 cycles)::

    FAIL 20909.680 ns: rx_rst_n1, rx lane 0 due at 17 words 0 cycles before rx lane 1's first fill: tx lane 2 paused since 16987.6 ns, still paused 1965.3 ns after rx lane return, bound 1964.0 ns
    BENCH FAIL: 18 failed checks, first: ...

It simulates 85 us in 5.8 s. A trace of the host deskew in a scratch copy
(not committed) of a first version of the run showed the cause in its
failing trials: a restart at 17
words while ``fill1`` is still 0, ``fill1`` showing 1 six cycles later, and
two more restarts after it before the load.

The run does not fail at every seed. At seeds 3 and 8 every trial passes
(seed 3 also in two earlier versions, with the due times spread over 8 and
over 24 cycles), so the entry keeps seed 1. The trace at seed 3 suggests the
reason: the fill of a 10 GT/s lane also moves by a word over each 33-cycle
period of the transmit gearbox (``fill0`` 14, 15, 14 about every 105 ns),
so the band restart fires only at the peaks of that pattern, and where a
peak lies against rx lane 1's first write is set by the lock rather than by
the offset. A run that also steps rx lane 1's line by a fraction of a block
between trials might fail at every seed. It was not tried. An earlier
version that slowed rx lane 0 alone moved the line skew by up to a cycle
per trial and failed on a wrong ``DESKEW`` at seed 8, a fault of the
testbench.

Skew sweep
----------

``make skew-sweep`` builds a copy of the testbench for each row, in which
only ``RESET_SKEW_CYCLES_10G`` or ``RESET_SKEW_CYCLES_5G`` differs from the
checkout, and adds a probe of the deskew's candidate markers that prints
every measured skew ``k``, in or out of range (``RTMR_SKEW_PROBE``). It runs
``+test=skew`` four at a time at one thread each (``SWEEP_JOBS``) and prints
the table below. ``k`` counts every measurement after the slip of the
swept rate's last phase. A run that times out, ends without a verdict, or
whose exit code does not match its verdict is a ``SWEEP ERROR`` and the
target fails. ``SWEEP_FLAGS="--only 5g:26 --seeds 3"`` runs a part. With
``--timeout 2`` added, one run ended as ``SWEEP ERROR 10g 27 seed 1: timed
out`` and make stopped with error 1.

The skew sweep record gives 132 runs, but its table and text name 114: the
rows below, with 26 and 27 cycles at 5 GT/s at seeds 1 to 6. The target
runs those 114. On the RTL of release 2.0 they took 215 s at four runs at a
time, and no run crashed or timed out:

.. list-table::
   :header-rows: 1

   * - rate, skew
     - runs passed
     - ``k`` measured
     - runs with ``k`` above 30
     - other failures
   * - 10 GT/s, 27
     - 6 of 6
     - 26 to 28
     - 0
     -
   * - 10 GT/s, 28
     - 11 of 14
     - 26 to 29
     - 0
     - 3 gap-bound overruns (seeds 1, 2, 6)
   * - 10 GT/s, 29
     - 5 of 14
     - 28 to 30
     - 0
     - 9 stream ends 104 bits into a block
   * - 10 GT/s, 30
     - 2 of 14
     - 29 to 31
     - 11
     - 1 stream end 72 bits into a block (seed 2)
   * - 10 GT/s, 31
     - 0 of 6
     - 30 to 32
     - 6
     -
   * - 5 GT/s, 26
     - 4 of 6
     - 24 to 27
     - 0
     - 2 pairs 8.0 ns apart at the pins (seeds 3, 5)
   * - 5 GT/s, 27
     - 4 of 6
     - 25 to 28
     - 0
     - 2 pairs 8.0 ns apart at the pins (seeds 3, 5)
   * - 5 GT/s, 28
     - 13 of 14
     - 25 to 29
     - 0
     - 1 gap-bound overrun at 10 GT/s (seed 10)
   * - 5 GT/s, 29
     - 13 of 14
     - 26 to 30
     - 0
     - 1 gap-bound overrun at 10 GT/s (seed 8)
   * - 5 GT/s, 30
     - 10 of 14
     - 27 to 31
     - 4
     -
   * - 5 GT/s, 31
     - 0 of 6
     - 29 to 32
     - 6
     -

The rows from 27 to 31 cycles agree with the skew sweep record in runs
passed, ``k`` and runs with ``k`` above 30. The record's second stream end
at 10 GT/s and 30 cycles (seed 7) also measured 31, so the table counts it
with those runs. Over all 114 runs, 11 exceeded the gap bound of a long
receive reset: 10 at 10 GT/s by 0.9 to 1.6 ns, as the record says, and
seed 13 at 5 GT/s and 30 cycles by 0.8 ns (``still paused 2490.8 ns after
rx lane return, bound 2490.0 ns``), which the record counted at 10 GT/s.

Commands
--------

Every run used the simulator command of ``tools/README.rst`` at one thread.
The bench entries ran alone, at most four at a time, with the testbench of
this branch. ``restart_race`` also ran at seed 2 in a first version (6 of 8
timed trials failed), at seeds 3 and 8 (passed), and at the end of the
``latency`` entry (9 trials failed). The sweep ran as ``make skew-sweep``.

The sign-off command's bench check (``signoff run signoff/rtmr.toml --only
design,bench``) ran on an earlier state of the list, with the seed-8 entry
but before ``restart_race`` and the second merge. Its simulator gave the
seed-8 entry the same 6 failed checks and first line, and every other entry
passed::

    FAIL  bench        18 of 19 items passed, 718 s
            fail run/test=skew,skew_step,skew_step_10g,seed=8: BENCH FAIL: 6 failed checks, first: rx_rst_n1 and rx_rst_n2 held 4125 ns ...
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow

Gate-level runs, coverage and mutants were not run. With failing entries
they cannot judge, and ``signoff/pending`` lists them.

Build time of the bench
-----------------------

With ``restart_race`` in the bench, the sign-off command's build of the bench
in the simulator did not finish: a whole lane run stopped its bench and
coverage builds after 60 minutes of compiling (``make had not finished after
60 minutes``). The generated model held the testbench module apart from the
model's root, in one 46 MB source file that the build compiled with
optimisation. A build without ``rtmr_tb_faults.svh``, and one without the
``fork ... join_none`` of ``restart_race`` (the return to the fast rate at a
set time), both kept the testbench in the root, as before. That return now
runs as a process of its own at module level, which the task arms with the
time and the period. The entry fails on release 2.0's RTL with the same
first line as before (``FAIL 20909.680 ns: rx_rst_n1, rx lane 0 due at 17
words 0 cycles before rx lane 1's first fill: ... still paused 1965.3 ns
after rx lane return, bound 1964.0 ns``) and passes with the deskew fix, in
the simulator at seed 1.
