Eight faults of release 2.1: runs before and after the mends
============================================================

Eight faults of release 2.1 (review rows PT-1 to PT-8) were mended in the
RTL, each at its cause. Their bench runs are described, with the failing
line of each on release 2.1's RTL, in the records Bench runs for 5 GT/s
scrambling and SKP insertion before a hit SKPEND word, Bench runs at a
lane's own ports, Bench runs for the x2 skew step and the lost SKP marker,
and Bench runs for a line going idle in U1, U2 and U3. This record runs the
twelve committed entries of the testbench of commit ``b68018e`` twice in the
simulator, one thread each: on the RTL of that commit, and on the RTL of
release 2.1 (``99fe650``) with the same testbench and line model.

.. list-table:: Committed entries, testbench of ``b68018e``
   :header-rows: 1
   :widths: 30 14 56

   * - entry
     - mended RTL
     - RTL of release 2.1, first failing line
   * - ``workload``
     - PASS
     - PASS
   * - ``latency``, ..., ``lane_restart``, ``lone_word_x2``, ``rate_change_x1``
     - PASS
     - FAIL, 12 checks: ``tx lane 0 (from rx lane 2): symbol 71715 expected
       0c7, got 0ae`` (``lock_places``, PT-1), then ``restart 2: rxq_valid
       high at the second edge after the pulse`` (PT-2), ``x2 at 5 GT/s, one
       20-bit word then exactly 7 cycles without a word ... byte 0 at the
       5 GT/s bit is 6a ..., the stream's own coding gives ac`` (PT-4) and
       ``x1 rate change: 10 of 28 changes send bytes at the new rate other
       than the new stream's`` (PT-5)
   * - ``ppm_x1``, ..., ``scrambler_5g``, ``skpend_error``, ``skpend_error_x2``
     - PASS
     - FAIL, 4 checks: ``tx lane 2 (from rx lane 0): symbol 45281 expected
       00e, got 0c7`` (PT-1), then ``ELASTIC0 reads 1 underflows with SKP
       blocks of n = 2 to 6 and the receive clock 5,600 ppm slow, expected
       none`` and ``tx lanes 2 and 3: SKP set 48330 has 4 and 3 units``
       (PT-3)
   * - ``skew``
     - PASS
     - PASS
   * - ``resets``, ..., seed 1
     - PASS
     - PASS
   * - ``resets``, ``random_resets``, seed 2
     - PASS
     - PASS
   * - ``u3``, ..., ``u3_stop_split``
     - PASS
     - FAIL, 1 check: ``U3, rx lane 0 going idle with CDR lock and
       electrical idle one status sample apart: LINK_STATUS 0000f016 and
       FILL 000c000c ... expected state 6 and ... the locked lanes and fill
       of U3 entry`` (PT-8)
   * - ``deskew``, ..., ``pair_restart``
     - PASS
     - PASS
   * - ``registers``, ..., ``drain_levels``
     - PASS
     - FAIL, 5 checks: ``tx lane 2 (from rx lane 0): symbol 2507 expected
       06a, got 0f3`` (``registers``, PT-1)
   * - ``load_stream``, ``unpaired_10g``, ``short_resets``
     - PASS
     - PASS
   * - ``skew``, ``skew_step``, ``skew_step_10g``, seed 8
     - PASS
     - PASS
   * - ``restart_race``, ``deleting_step``, ``lost_marker_skews``
     - PASS
     - FAIL, 8 checks: ``rx lane 0 one word later at symbol 130 of the SKP
       interval, 3900 ppm: ... the host pair still deskewed 1654.42 ns after
       the step, bound 1654.40 ns`` and ``unit 15158 leaves tx lanes 2 and 3
       8.0 ns (10.0 tx_clk) apart`` (PT-6), then ``tx lanes 3 and 2: SKP set
       28680 has 4 and 3 units`` (PT-7)

In this entry the first step of ``deleting_step`` on release 2.1's RTL
misses its bound by only 0.02 ns. Alone, that run misses it by 1.8 us, and
its three later steps in the entry miss it as well, with the pins 8.0 ns
apart after the bound each time.

The probes of the lane word checks (``scrambler_5g``, ``skpend_error``,
``skpend_error_x2``) and of the low-power stop tests, built as the team
tools' notes say, give BENCH PASS on the mended RTL. The runs that change
the U3 status crossing were also seen to pass with the probe's checks of
``ctl_u3`` and the divided clocks.

Not covered by a run of its own: the deskew's close of a SKP block on a
flagged SKPEND word (part of PT-3), and a load that leaves a deskewed pair's
markers one cycle apart (part of PT-6), which no run reproduced. The
sign-off command's mutant and coverage checks judged the mended RTL in the
working build's whole runs (README).
