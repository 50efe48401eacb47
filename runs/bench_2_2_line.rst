Bench runs for 5 GT/s scrambling and SKP insertion before a hit SKPEND word
===========================================================================

Two faults of release 2.1 had no bench run. At 5 GT/s the block scrambles
with a sequence that is not USB 3.2 Gen 1's and holds the scrambler on K
symbols, so a single code error leaves the far receiver's data wrong up to
the next COM. At 10 GT/s a SKP block whose SKPEND word carries a line
error takes no insertion. Three runs now show them, appended to the
``ppm_x1,ppm_x2,lost_marker,marker_losses`` entry in both design files. The
RTL is that of release 2.1 (99fe650), unchanged.

Line model
----------

The partners and the far receivers of the bench now scramble at 5 GT/s as
USB 3.2 Gen 1 does: the Galois form of ``x^16 + x^5 + x^4 + x^3 + 1``,
``16'hFFFF`` after every COM, stepped for every symbol but SKP, K symbols
and code errors included. On zero data after COM its output begins
``FF 17 C0 14 B2 E7 02 82``, and ``scrambler_5g`` checks the model against
these bytes before it starts, so a wrong model fails the run. The sink
steps its descrambler over EDB and over a bad code as over one symbol.

Clean 5 GT/s traffic is unchanged at the pins, since the block's receive
and transmit scramblers run the same sequence and cancel. Two existing runs
inject code errors at 5 GT/s and relied on the old far receiver, which held
its scrambler on EDB as the block's transmit side does. Both now fail on
release 2.1's RTL at the first data symbol after an EDB, which is the
scrambling fault itself:

.. list-table:: Existing entries that fail with the new far receiver
   :header-rows: 1
   :widths: 30 70

   * - entry (test)
     - first failing line on release 2.1's RTL
   * - 2 (``lock_places``, 15 code errors in a row)
     - ``FAIL 142939.200 ns: tx lane 0 (from rx lane 2): symbol 71715
       expected 0c7, got 0ae (expected around it: 1fe 1fe 1fe 1fe 0c7 04d
       056 0d0)``
   * - 9 (``registers``, three error words and the ERRORS clear sweep)
     - ``FAIL 14932.800 ns: tx lane 2 (from rx lane 0): symbol 2507
       expected 06a, got 0f3 (expected around it: 02f 06f 019 1fe 06a 0c2
       01e 04c)``

The other nine entries pass as before on release 2.1's RTL, and so do the
four existing runs of entry 3 ahead of the new ones.

Lane word probe
---------------

The sign-off bench may not reach inside the design (its ``bench/inside``
item failed on a first version that did). The checks of ``rxq_word``,
``rxq_skp_event`` and ``rxq_underflow`` therefore sit in a probe,
``tb/rtmr_tb_line_probe.sv``, that samples each lane's read side outputs at
the falling edge of ``tx_clk_div4``. The testbench builds it only with
``RTMR_LINE_PROBE`` defined, by the simulator command in
``tools/README.rst``, as it builds the deskew probe. Without it, as in
sign-off, the three runs judge at the ports alone and still fail on
release 2.1's RTL.

The runs
--------

``scrambler_5g`` runs x1 at 5 GT/s with the partners at +1,000 and -1,000
ppm, SKP sets every 340 symbols and one COM ordered set in each SKP
interval. After 2 us it sends three single code errors in the host
partner's data, 400 symbols apart, and runs 3 us more. The far receiver
must match every symbol after each error, the EDB in its place included,
and carry exactly three EDB symbols. With the probe, each data word on
``rxq_word`` must hold the partner's plain data symbols in order. The first
four-symbol word is found among the partner's last 4,000 symbols, every
later one must hold the next data symbols, and the substituted symbol
itself is not compared.

``skpend_error`` runs x1 at 10 GT/s with both receive clocks 5,600 ppm
slow, SKP blocks every 30 blocks with ``n`` drawn from 2 to 6 (the same on
both lanes of a pair), and, from U0 on, one bit of one SKPEND symbol
flipped in every block. For 25 us the SKP insertions at the pins must reach
the count that the offset needs (``expect_events``), and ``ELASTIC<i>``
must count no underflow. With the probe, a block whose marker is on
``rxq_word`` with ``rxq_fill`` below 10 in the same cycle must show
``rxq_skp_event[0]`` before its first word that is not a SKP word, and no
lane may pulse ``rxq_underflow``.

``skpend_error_x2`` is the same run in x2 for 12 us, with the hits on rx
lane 1 only. The sinks require equal SKP units on both lanes of every
common set, and with the probe both lanes of a pair must take an insertion
on the same set (by ``rxq_skp_seq``).

Both 10 GT/s runs stop at the first underflow or sink failure, because the
sinks' gap check would otherwise fill the bench's 40 failure lines and end
the entry before the next run.

.. list-table:: Results on release 2.1's RTL, entry 3
   :header-rows: 1
   :widths: 16 34 50

   * - test
     - stimulus
     - first failing line
   * - ``scrambler_5g``
     - x1, 5 GT/s, one COM in each SKP interval, three single code errors
       from the host partner
     - ``FAIL 132241.600 ns: tx lane 2 (from rx lane 0): symbol 45281
       expected 00e, got 0c7 (expected around it: 0e7 03f 0d7 1fe 00e 050
       0f1 06b)``. With the probe, first ``FAIL 130109.600 ns: rx lane 0:
       rxq_word 302fb8859f holds four data symbols found nowhere in the
       partner's last 4000 symbols, expected the partner's plain data``,
       before any error
   * - ``skpend_error``
     - x1, 10 GT/s, -5,600 ppm, ``n`` = 2 to 6 every 30 blocks, one SKPEND
       symbol hit in each block
     - ``FAIL 144538.400 ns: tx lane 2: gap in the transmit stream``, then
       ``ELASTIC0 reads 1 underflows with SKP blocks of n = 2 to 6 and the
       receive clock 5,600 ppm slow, expected none``. With the probe, first
       ``FAIL 139774.400 ns: rx lane 2: the SKP block whose marker was read
       at 139764.8 ns with fill 9 (below 10) took no insertion, no
       rxq_skp_event[0] up to its end``, and 12 of 12 such blocks on each
       lane before the first underflow
   * - ``skpend_error_x2``
     - the same in x2, hits on rx lane 1 only
     - ``FAIL 147258.400 ns: tx lanes 2 and 3: SKP set 48330 has 4 and 3
       units``. With the probe, first ``FAIL 147210.400 ns: rx lanes 0 and
       1: SKP set 5 (rxq_skp_seq) took a commanded insertion in rx lane 0
       only, expected both lanes on the same set``

Entry 3 ends ``BENCH FAIL: 4 failed checks`` (12 with the probe) and took
22 s in the simulator at one thread (32 s with the probe, build included).
Alone, the runs take 2.5 s, 2.3 s and 1.1 s on release 2.1's RTL, where
they stop early. On the changed copy below they take 2.6 s, 5.5 s and
3.1 s with the probe.

A design that meets the specification was not at hand. To see that the
runs can pass, a copy of the RTL outside the tree was changed to the USB
3.2 scrambling rule in the receive and transmit scramblers and to insert
before any word that ends a SKP block. With it entry 3 passes with and
without the probe, in 8.5 us, 26.5 us and 14.6 us of simulated time
(41 and 42 blocks read below fill 10 on the two lanes, each with its
insertion, and 30 common sets compared on each pair). All twelve entries
pass on that copy, entries 2 and 9 included. They ran with the testbench
as it stood before the probe left the include file, which changed only the
three new runs, and entry 3 ran again with the final testbench.

Sign-off bench
--------------

``signoff run signoff/lane.toml --only design,bench`` on the committed
testbench builds and runs the bench in its own simulator. The design items
pass (14 of 14, ``bench/inside`` included), and the bench fails exactly
entries 2, 3 and 9, with the same first lines as above, as expected on
release 2.1's RTL:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   FAIL  bench        13 of 16 items passed, 1741 s
           fail run/test=latency,stream_stop,lock_places,hold_comma,skp_block_stop: BENCH FAIL: 2 failed checks, first: tx lane 0 (from rx lane 2): symbol 71715 expected 0c7, got 0ae ...
           fail run/test=ppm_x1,ppm_x2,lost_marker,marker_losses,scrambler_5g,skpend_error,skpend_error_x2: BENCH FAIL: 4 failed checks, first: tx lane 2 (from rx lane 0): symbol 45281 expected 00e, got 0c7 ...
           fail run/test=registers,elastic_counts,repeat_return_10g,polling_glitch,allow_10g,drain_levels: BENCH FAIL: 5 failed checks, first: tx lane 2 (from rx lane 0): symbol 2507 expected 06a, got 0f3 ...
           note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow

The runs shared the machine with several other sign-off runs, so the 92 s
is not comparable with the 44 to 50 s of earlier records. In the
project's simulator the three new runs take about 6 s on release 2.1's
RTL, where they stop early, and about 11 s (50 us simulated) on the
changed copy below, where they pass.

Readings and open points
------------------------

* "COM ordered sets now and then" is read as one COM in each SKP interval
  of 340 symbols, the fewest that the source's schedule places.
* A SKPEND word with a line error is read as one flipped bit in one of its
  four symbols, so that it can never read as a SKP word.
* "Read below the insertion level" is taken from ``rxq_fill`` in the cycle
  in which the marker is on ``rxq_word``, the fill on which the read side
  decides.
* The sink's far receiver also steps over a bad code as one symbol. A USB
  3.2 receiver steps over the substituted symbol, and a bad code that
  reaches the far receiver is read the same way.
* The probe is not part of the sign-off bench, so there the ``rxq_word``
  and ``rxq_skp_event`` checks do not run. The port checks of the three
  runs do.
