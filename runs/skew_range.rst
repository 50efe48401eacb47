Skew range of the pair restart rule
===================================

The failing case was rebuilt from the testbench and RTL of ``311d6e1`` (the final RTL of the pair restart rule)
with ``RESET_SKEW_CYCLES_10G`` set to 30 and the
deskew probe, extended with an event line for both pairs and the marker
writes and seek ends of every elastic buffer. The simulator
ran ``+test=skew`` with ``--threads 4`` (single runs) or ``--threads 1``
(four at a time). The rebuilt run fails as the scratch copy did, with 252
checks and the same first one::

    FAIL 91417.600 ns: tx lane 0: no steady traffic from rx lane 2 after a skew of 30 cycles
    in 10 GT/s skew with SKP blocks back to back (out of sync, 0 units matched since, ...)

Symptom
-------

The host pair (+5,600 ppm) pairs again at 30 cycles (``DESKEW`` 30 and 0).
The connector pair (rx lanes 2 and 3, -5,600 ppm) never loads again after
the skew moves from 28 to 30 cycles. It measures ``k`` = 31 on every
candidate, counts a range error each time and stays held. Its fills are
kept in band by one restart (rx lane 3 at 7 words), and the next stream
measures 31 again. It does not restart repeatedly, and it never loads and
leaves. ``DESKEW`` keeps the 28-cycle load (1 and 30)::

    conn 88246.0 ns: candidate rx lane 3, fill 12 12
    conn 88345.2 ns: candidate rx lane 2, range error (99.2 ns, 31 cycles)
    conn 88774.0 / 88873.2 ns: the same, 31 cycles, range error
    conn 90281.2 ns: restart, rx lane 3 fill 7 (band)
    l3 90367.6 ns / l2 90466.8 ns: seeks end at fill 12 and 12, 31 cycles apart
    conn 90902.0 / 91001.2 ns: 31 cycles, range error

Cause
-----

The skew that the deskew measures is the line skew, stretched by the
offset, plus the difference of the two lanes' receive latencies. The
marker writes into the elastic buffers of rx lanes 3 and 2 lie 98.80 ns
apart (30.87 cycles), where 960 UI at -5,600 ppm is 96.54 ns (30.17
cycles). The extra 0.71 cycles is where each lane's capture completes the
word, which is fixed for each lock. The read side samples the synchronized
pointer on ``tx_clk_div4``, so 30.87 cycles becomes 31. Over 40 runs at 10 GT/s after
the slip, the write-side difference less the stretched line skew lay
between -0.74 and +0.94 cycles on both pairs. The fill difference at the
seek adds nothing here (both seeks end at 12).

This is the behaviour that the specification gives for a pair out of
range, so there is no RTL fault. The specification is wrong where it says
that the range of 30 cycles is a range of line skew. It holds at the
inputs of the delay lines only. A line skew ``S`` measures up to
``ceil(S x 1.0056 + 0.94)``, so 28 cycles is the largest that always
measures 30 or less at 10 GT/s. A range above 30 cannot be had from the
32-word line (the earlier lane's delay is at most 30). The bench's 30
cycles are also 96.54 ns at -5,600 ppm, already beyond the specification's
96 ns.

Largest skew that pairs
-----------------------

Skew run with the reset skew of the last phase of each rate changed,
seeds 1 to 6 (27, 31 and the 5 GT/s 26, 27) or 1 to 14. ``k`` counts
every measurement after the slip, range errors included.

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
     - 3 gap-bound overruns (below)
   * - 10 GT/s, 29
     - 5 of 14
     - 28 to 30
     - 0
     - 9 stream ends 104 bits into a block (Known limitations)
   * - 10 GT/s, 30
     - 2 of 14
     - 29 to 31
     - 11
     - 2 stream ends 72 bits into a block
   * - 10 GT/s, 31
     - 0 of 6
     - 30 to 32
     - 6
     -
   * - 5 GT/s, 28
     - 13 of 14
     - 25 to 29
     - 0
     - 1 gap-bound overrun at 10 GT/s
   * - 5 GT/s, 29
     - 13 of 14
     - 26 to 30
     - 0
     - 1 gap-bound overrun at 10 GT/s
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

A line skew of 28 cycles pairs in every run at both rates, and 29 pairs in
every run too. At 10 GT/s, 29 cycles can still measure 31 when the latency
difference exceeds 0.84 cycles, and it ends streams inside data blocks.
28 cycles at 10 GT/s and 28 at 5 GT/s are therefore the figures to state.
At 5 GT/s a word spans up to 2.5 cycles, and ``k`` spread from 2 below to
1 above the line skew. No bound for 5 GT/s was derived beyond that.

What followed
-------------

No RTL change was made. The Deskew section now states that the range of 30
cycles applies to the measured ``k`` and gives 28 cycles (89.6 ns) as the
line skew that pairs at every lock and offset, with the receive-latency
difference named beside the fill difference. Known limitations lists 29 and
30 cycles as measuring out of range on some locks. The review table keeps
the three findings as PR-7 (stated), PR-8 and PR-9 (open):

* The gap bound of the long receive reset at 10 GT/s (1,964 ns) is
  exceeded by 0.9 to 1.6 ns in 11 of the 132 runs, at reset skews of 25
  to 30 cycles, among them the ``skew`` run with ``+seed=8`` (``tx lane 2
  ... still paused 1965.6 ns after rx lane return``). In each a band
  restart of the running rx lane 0 (fill 17) fires a few cycles after rx
  lane 1's first write, before ``rxq_fill`` shows it, so the rejoin stays
  pending. The pair then restarts three times after the return and loads a
  SKP interval late.
* At 5 GT/s a skew step of 1 or 2 cycles while deskewed (28 down to 26 or
  27, seeds 3 and 5) stays inside the two-cycle joint-exit window. The pair
  stays deskewed with its lanes 8.0 ns apart at the pins, against the
  bench's 6.4 ns. It was not traced further.

The sweep's testbench copies (the last phase's reset skew changed), the
probe and the logs stayed in a scratch folder and are not committed. The
other bench entries and the lane level were not run in the sweep.

Sweep again after the deskew fix
--------------------------------

The sweep is now ``make skew-sweep`` (``sweep.mk`` and
``scripts/skew_sweep.py``), which copies the checkout's testbench for each
row with only the last phase's reset skew changed and adds the probe of the
measured skew. This record's first table names 114 runs, while its text
counts 132 and places gap overruns at 25 and 26 cycles too, without naming
their seeds. The target therefore adds 10 GT/s at 25 and 26 cycles with
seeds 1 to 9, for 132 runs. It ran four at a time at one thread each, once
on release 2.0's RTL (431 s) and once on the RTL with the deskew fix of
review rows PR-8 and PR-9 (382 s). No run crashed or timed out.

.. list-table:: Runs passed, ``k`` measured and runs with ``k`` above 30, release 2.0 and the fix
   :header-rows: 1

   * - rate, skew
     - passed, 2.0
     - passed, fix
     - ``k``, 2.0
     - ``k``, fix
     - ``k`` above 30, 2.0 / fix
     - other failures, 2.0 / fix
   * - 10 GT/s, 25
     - 8 of 9
     - 9 of 9
     - 24 to 26
     - 24 to 26
     - 0 / 0
     - 1 / 0
   * - 10 GT/s, 26
     - 9 of 9
     - 9 of 9
     - 25 to 27
     - 25 to 27
     - 0 / 0
     - 0 / 0
   * - 10 GT/s, 27
     - 6 of 6
     - 6 of 6
     - 26 to 28
     - 26 to 28
     - 0 / 0
     - 0 / 0
   * - 10 GT/s, 28
     - 11 of 14
     - 14 of 14
     - 26 to 29
     - 26 to 29
     - 0 / 0
     - 3 / 0
   * - 10 GT/s, 29
     - 5 of 14
     - 8 of 14
     - 28 to 30
     - 28 to 30
     - 0 / 0
     - 9 / 6
   * - 10 GT/s, 30
     - 2 of 14
     - 3 of 14
     - 29 to 31
     - 29 to 31
     - 11 / 9
     - 1 / 3
   * - 10 GT/s, 31
     - 0 of 6
     - 0 of 6
     - 30 to 32
     - 30 to 32
     - 6 / 6
     - 0 / 0
   * - 5 GT/s, 26
     - 4 of 6
     - 6 of 6
     - 24 to 27
     - 25 to 27
     - 0 / 0
     - 2 / 0
   * - 5 GT/s, 27
     - 4 of 6
     - 6 of 6
     - 25 to 28
     - 26 to 28
     - 0 / 0
     - 2 / 0
   * - 5 GT/s, 28
     - 13 of 14
     - 14 of 14
     - 25 to 29
     - 27 to 29
     - 0 / 0
     - 1 / 0
   * - 5 GT/s, 29
     - 13 of 14
     - 14 of 14
     - 26 to 30
     - 28 to 30
     - 0 / 0
     - 1 / 0
   * - 5 GT/s, 30
     - 10 of 14
     - 9 of 14
     - 27 to 31
     - 29 to 31
     - 4 / 5
     - 0 / 0
   * - 5 GT/s, 31
     - 0 of 6
     - 0 of 6
     - 29 to 32
     - 30 to 32
     - 6 / 6
     - 0 / 0

On release 2.0's RTL the other failures are as before: gap-bound overruns of
the long receive reset (10 GT/s at 25 and 28 cycles, and in the 10 GT/s
phase of two 5 GT/s rows, seed 10 at 28 and seed 8 at 29), the pins 8.0 ns
apart after the 5 GT/s skew step (26 and 27 cycles, seeds 3 and 5), and
streams that end inside a data block at 29 and 30 cycles. With the fix
every row up to 28 cycles passes at both rates, and 29 cycles at 5 GT/s.
What still fails is what Known limitations states: at 10 GT/s 29 and 30
cycles end a stream 104 or 72 bits into a data block (6 and 3 runs), and
``k`` above 30 holds the pair with range errors at 30 and 31 cycles. The
first lines of every failing run are in the target's log::

   10 GT/s, 29: seed 5: FAIL 97560.800 ns: tx lane 3: the stream stops 104 bits into a block, not all zero
   10 GT/s, 30: seed 5: FAIL 97557.600 ns: tx lane 3: the stream stops 72 bits into a block, not all zero
