Bench runs for the end of x2 streams at 5 GT/s
==============================================

In x2 a stream ends when its pair stops, and the gearbox must then send every
bit it still holds, the last raw word padded with zeros (Gearbox). The
encoder of ``30e85b7`` (release 2.3) cleared the store at the seventh cycle
without a word even for a stream that had started, ahead of its tail. Six
16-bit raw words leave before that cycle, so a 5 GT/s stream with more than
96 bits in the store after its last word lost its last bits. ``29745e0``
mends the encoder: a started stream sends a raw word in every cycle without
a word while it holds one and then its tail, and only a stream that never
reached its start level is dropped at the seventh quiet cycle.

Two new runs and a wider sink check cover the stream end. All fail on a copy
of the repository that takes ``rtl/rtmr_tx_encode.v`` from ``30e85b7`` and
pass on the RTL of ``29745e0``.

.. list-table:: New checks
   :header-rows: 1

   * - check
     - where
     - what it drives and checks
   * - ``stream_end_x2``
     - the ``latency`` entry, after ``rate_change_x1``
     - the testbench's own lane in x2 at both rates. Streams at the read
       credit's pace from the full credit, each followed by 16 quiet
       cycles. At 5 GT/s the stream of 2,642 words that leaves 110 bits in
       the store, then 50 drawn streams, cut where the store after the last
       word takes every even value from 48 to 128 bits, and every multiple
       of 10 bits up to 90 in streams that never start. At 10 GT/s 8 streams
       of whole blocks with stores of 36 to 64 bits. Every coded bit of a
       started stream must reach the pins in order, followed by fewer than 8
       zeros (32 at 10 GT/s), and a stream that never started must leave no
       byte
   * - stream end check of the sinks
     - every run
     - at 5 GT/s in x2 every stream end that a sink follows, where the pins
       do not show electrical idle, must be whole symbols followed by fewer
       than 8 zero bits. Before, only the runs that arm the stream checks
       looked, and they allowed up to 15 zeros
   * - ``pair_stops_5g``
     - the ``load_stream`` entry, after ``short_resets``
     - x2 at 5 GT/s at +2,000 and -2,000 ppm, SKP sets in groups of two.
       Six stops of the host pair by electrical idle on rx lane 0, each
       followed by a step of one word on rx lane 0 or 1. The sinks check
       the 24 stream ends of tx lanes 2 and 3

The 2,642 words repeat a data word of two symbols, a SKP set and nine words
of four data symbols, and end with a data word of one symbol and a SKP set.
They code to 96,030 bits, and the testbench's model of the gearbox, written
from Gearbox, leaves 110 bits in the store after the last word.

Why the earlier runs passed
---------------------------

Where the credit is never capped, the store after a read in an x2 stream is
64 bits plus 16 for each cycle before the first raw word, less the credit
carried into the next cycle, which is at least 16 bits after a read. A
stream that opens on a single SKP set followed by data reaches the start
level of 92 bits in its fourth cycle, so its store never exceeds 96 bits and
the encoder of ``30e85b7`` lost nothing there. A stream that opens on two
SKP sets, a group or a set deferred right behind the first, starts one cycle
later and can hold up to 112 bits. In steady traffic of four-symbol words
the store after each word is 84 or 92 bits behind a single set and 104 or
112 bits behind two. The committed runs that stop pairs at 5 GT/s send
single sets or a deferred set 18 symbols or more behind, and the twelve
entries as they stood, with the new sink check, pass on the copy with the
old encoder.

Results on the encoder of 30e85b7
---------------------------------

.. code-block:: text

   +test=stream_end_x2
   FAIL 19336.000 ns: x2 at 5 GT/s, the long stream, 2642 words, 96030 coded bits, store 110 bits after the last word: 96016 of its 96030 coded bits reached the pins, the last 14 never did
   note 19515.200 ns: x2 at 5 GT/s, drawn stream 1, 3 words, 120 coded bits, store 104 bits after the last word: 112 of its 120 coded bits reached the pins, the last 8 never did
   FAIL 33361.600 ns: x2 stream ends: 17 of 59 streams differ at the pins, the first reported above

   +test=pair_stops_5g
   FAIL 13486.400 ns: tx lane 2: the stream that stopped at 13434.8 ns stops 2 bits into a symbol, not all zero
   FAIL 13486.400 ns: tx lane 3: the stream that stopped at 13434.8 ns stops 2 bits into a symbol, not all zero
   BENCH FAIL: 15 failed checks, first: tx lane 2: the stream that stopped at 13434.8 ns stops 2 bits into a symbol, not all zero

In ``stream_end_x2`` exactly the 16 drawn streams with 98 to 128 bits in the
store lose bits, 2 to 32 of them, and the 10 GT/s streams, whose six raw
words carry 192 bits, lose none. ``pair_stops_5g`` failed alone at seeds 1
to 8 with 12 to 17 cut stream ends of 24, and the first failure at seed 1
comes at the first step. In the bench entries:

.. code-block:: text

   +test=latency,...,rate_change_x1,stream_end_x2
   FAIL 259915.200 ns: x2 at 5 GT/s, the long stream, 2642 words, 96030 coded bits, store 110 bits after the last word: 96016 of its 96030 coded bits reached the pins, the last 14 never did
   BENCH FAIL: 2 failed checks, first: x2 at 5 GT/s, the long stream, ...

   +test=load_stream,unpaired_10g,short_resets,pair_stops_5g
   FAIL 175213.600 ns: tx lane 3: the stream that stopped at 175162.0 ns stops 2 bits into a symbol, not all zero
   BENCH FAIL: 10 failed checks, first: tx lane 3: the stream that stopped at 175162.0 ns stops 2 bits into a symbol, not all zero

The zero bound was seen to fail on a further copy of the mended RTL whose
encoder never sends a tail of 8 bits or fewer in the low byte alone:
``stream_end_x2`` reports ``8 zero bits after the last coded bit, expected
fewer than 8`` and ``pair_stops_5g`` ``ends with 8 zero bits after its last
whole symbol, expected fewer than 8``.

Results on the mended RTL
-------------------------

``stream_end_x2`` passed alone at seeds 1 to 4 and ``pair_stops_5g`` at seeds
1 to 8. The twelve entries ran with the simulator, two threads each and two
entries side by side:

.. list-table:: Bench entries, wall time
   :header-rows: 1

   * - entry
     - RTL of 29745e0
     - encoder of 30e85b7
   * - ``workload``
     - 2 s, BENCH PASS
     - 2 s, BENCH PASS
   * - ``latency`` with ``stream_end_x2``
     - 18 s, BENCH PASS
     - 16 s, BENCH FAIL
   * - ``ppm_x1``
     - 17 s, BENCH PASS
     - 15 s, BENCH PASS
   * - ``skew`` with ``skp_groups_5g_long``
     - 14 s, BENCH PASS
     - 16 s, BENCH PASS
   * - ``resets`` at ``+seed=1``
     - 6 s, BENCH PASS
     - 8 s, BENCH PASS
   * - ``resets`` at ``+seed=2``
     - 4 s, BENCH PASS
     - 3 s, BENCH PASS
   * - ``u3``
     - 18 s, BENCH PASS
     - 20 s, BENCH PASS
   * - ``deskew``
     - 15 s, BENCH PASS
     - 18 s, BENCH PASS
   * - ``registers``
     - 12 s, BENCH PASS
     - 16 s, BENCH PASS
   * - ``load_stream`` with ``pair_stops_5g``
     - 23 s, BENCH PASS
     - 14 s, BENCH FAIL
   * - ``skew`` at ``+seed=8``
     - 20 s, BENCH PASS
     - 20 s, BENCH PASS
   * - ``restart_race``
     - 22 s, BENCH PASS
     - 21 s, BENCH PASS

The new runs add 33 us of simulated time to the ``latency`` entry (274 us)
and 70 us to the ``load_stream`` entry (231 us).

Streams that stop in mid-stream
-------------------------------

``stream_end_x2`` also drives seven 5 GT/s and three 10 GT/s streams that
stop once in mid-stream on a single cycle without a word, with less than a
raw word in the store, and then resume with words that leave 20 to 90 bits
(40 to 48 bits at 10 GT/s) in the store, below the start level. Such a
store is started but not running, and only the ``draining`` term of the
send condition lets it send. A copy of the mended RTL with ``running ?`` in
place of ``(running | draining) ?`` fails all ten, and the bits left in its
store lead the next stream. The encoder of ``30e85b7`` fails them too (27 of
69 streams differ), because it drops them at the seventh cycle without a
word.

.. code-block:: text

   +test=stream_end_x2, send condition without draining
   FAIL 19438.400 ns: x2 at 5 GT/s, stream 0 stopped once and resumed below its start level, 7 words, 180 coded bits, store 20 bits after the last word: 160 of its 180 coded bits reached the pins, the last 20 never did
   FAIL 34347.200 ns: x2 stream ends: 10 of 69 streams differ at the pins, the first reported above

The mended RTL passes them, and the twelve entries pass again with the
simulator. The ``latency`` entry runs 1 us longer (275 us).

Not run
-------

The sign-off command's bench check, which builds the testbench in Verilator,
was not run on these commits. Verilator read the testbench of ``c8aea7e``,
before the streams that stop once were added, in lint mode without an
error in 22 minutes on one thread, with the warnings of the testbench
before the change and four more of the same width kind in the two new
loops that wait for a symbol of the SKP interval. No netlist was
simulated. The lane-port run deletes no set before a stream reaches its
start level and sends no ordered sets closer than two data words, so a
stream that keeps the credit's pace to its end never leaves less than
48 bits after its last word; only the streams that stop once leave 20 to
44 bits. ``pair_stops_5g`` stops the
host pair only, at one offset. The 10 GT/s stream ends at the top keep the
check they had, in the runs that arm it. The sink check leaves out streams
that end under electrical idle, so a stream cut by a reset or a rate change
is not judged.
