Bench runs for the elastic seek and the U3 status paths
=======================================================

Two runs were added to the testbench for release 2.2. The first,
``restart_seek``, restarts the elastic read side of one lane many times
and judges each seek by the rules of the specification (Elastic buffer)
and of the interface reference (``rxq_restart``). It fails on the RTL of
593d381 at every seed tried and passes on the mended RTL (64d09e3). The
second, ``u3_status_skew``, stops the line in U3 while the electrical idle
bit reaches the lane's status synchronizer later than the CDR lock bit. It
needs a probe, since the path times are not in the RTL, and it is run with
the path times that the constraints allow.

Elastic seek after a restart
----------------------------

Stimulus
~~~~~~~~

The run uses the testbench's standalone lane, which is driven at its own
ports and receives the line of rx lane 0. Its ``ELASTIC_DEPTH`` is 24, as in
the lanes of the top. ``ctl_x2`` is high, the rate is 10 GT/s and the
receive clock is 5,600 ppm fast, the end of the band that the
specification allows. The SKP command inputs are held low. Each SKP block
carries n = 1 to 7 SKP words, drawn for each block from the seed.

The run has four parts, with a SKP block every 10, 20, 30 and 40 blocks. Each
part resets the lane, waits for the first read and 200 ``tx_clk_div4``
cycles more, and then drives 16 one-cycle pulses on ``rxq_restart``, one
every 300 ``tx_clk_div4`` cycles. A run therefore makes 64 restarts in
about 64 us. With the fast receive clock and no SKP action in x2, the fill
climbs between restarts, so that on the RTL of 593d381 ``rxq_fill`` stood
at 14 at the second edge after the pulse in 22 to 43 of the 64 restarts.
The seed also sets the phase of the receive clock.

Checks
~~~~~~

The pulse is driven after edge E0 and lands on the lane's register at E1.
``rxq_fill`` at an edge shows the fill of the cycle that the edge ends. A
seek that holds the fill at half fill shows 11 or 12, as the two sides
meet (Elastic buffer), so both values count as half fill below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - expected
   * - E2
     - ``rxq_valid`` low
   * - every edge from E3 until the first word is read
     - ``rxq_fill`` only moving towards half fill. Its distance from 11 to
       12 never grows, and it never passes from above 12 to below 11 or
       from below 11 to above 12
   * - the first word read
     - the SKP marker (``40'h7FCCCCCCCC``), with ``rxq_fill`` at 12, or at
       13 for the word written as the marker came up
   * - 300 cycles after the pulse
     - a word read

The first miss of each kind fails with its line, and a count of each kind
follows at the end of the run.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - seed
     - RTL of 593d381
     - mended RTL (64d09e3)
   * - 1
     - fails. 15 moves away from half fill, 1 marker read at 14
     - passes. Markers read at 12 in 52 restarts and at 13 in 12
   * - 2
     - fails. 21 moves, 2 markers at 14
     - passes. 52 at 12, 12 at 13
   * - 3
     - fails. 17 moves
     - passes. 58 at 12, 6 at 13
   * - 4
     - fails. 20 moves, 1 marker at 14
     - passes. 56 at 12, 8 at 13
   * - 5
     - fails. 17 moves, 3 markers at 14
     - passes. 54 at 12, 10 at 13
   * - 6
     - fails. 18 moves, 2 markers at 14
     - passes. 50 at 12, 14 at 13
   * - 7
     - fails. 13 moves, 1 marker at 14
     - passes. 52 at 12, 12 at 13
   * - 8
     - fails. 19 moves, 5 markers at 14
     - passes. 54 at 12, 10 at 13
   * - 9
     - fails. 15 moves, 3 markers at 14
     - passes. 52 at 12, 12 at 13
   * - 10
     - fails. 16 moves, 2 markers at 14
     - passes. 51 at 12, 13 at 13
   * - 11
     - fails. 16 moves, 6 markers at 14
     - passes. 46 at 12, 18 at 13
   * - 12
     - fails. 17 moves, 2 markers at 14
     - passes. 51 at 12, 13 at 13

On the RTL of 593d381 the other restarts read their marker at 12 or 13.
No restart read a word other than the marker first, and every seek ended
within the 300 cycles. The first lines of seeds 1 and 2 show both kinds of
miss:

.. code-block:: text

   FAIL 15281.600 ns: x2 at 10 GT/s, +5600 ppm, SKP blocks every 10 blocks, restart 15: rxq_fill moved from 11 to 13 at edge 29 after the pulse with no word read, expected only towards half fill (12)
   FAIL 55905.600 ns: x2 at 10 GT/s, +5600 ppm, SKP blocks every 40 blocks, restart 7: marker read 4 edges after the pulse with rxq_fill at 14 (13 at the edge before), expected 12, or 13 for a word written as the marker came up
   FAIL 1761.600 ns: x2 at 10 GT/s, +5600 ppm, SKP blocks every 10 blocks, restart 1: marker read 4 edges after the pulse with rxq_fill at 14 (13 at the edge before), expected 12, or 13 for a word written as the marker came up
   FAIL 2772.800 ns: x2 at 10 GT/s, +5600 ppm, SKP blocks every 10 blocks, restart 2: rxq_fill moved from 12 to 13 at edge 20 after the pulse with no word read, expected only towards half fill (12)

A rise from 12 to 13, or from 11 to 13, comes from a write side that
completes two words in one read cycle while the seek drops one. A marker
read at 14 had been found at the head at 13, and the write of the next
cycle raised the fill before the read. Each run took 8 to 13 s in the
simulator.

U3 with the status bits arriving apart
--------------------------------------

Stimulus
~~~~~~~~

The run trains the link in x1, unflipped, at 10 GT/s, with the host partner
at +2,000 ppm and the connector partner at -2,000 ppm, as the U3 stop runs
do. It then makes 16 stops. Each stop writes the ``LINK_CMD`` of U3 and waits
for state 6. Every partner lane but rx lane 0 stops at once, and 200 ns
later rx lane 0 stops, so that its PHY drops ``phy_rx_status[1]`` and
raises ``phy_rx_status[2]`` in the same ``rx_clk`` cycle. The line stays
idle for 200 samples of ``tx_clk_div2`` (320 ns). A wake-up burst of 24
samples on rx lane 0 and traffic on both sides then return the link to U0.

A probe built only into the project's own simulator runs
(``RTMR_STATUS_PROBE``, command in Team tools under The testbench in the
simulator) forces the input of lane 0's status synchronizer
(``u_ctrl.u_status_sync``) to the bits of the ``rx_clk`` pin register
(``status_q``), each delayed by its own path time. The CDR lock bit is
delayed by ``+cdr_path_ps`` (100 ps in every row but the last) and the
electrical idle bit by ``+idle_path_ps``. The delays are transport delays,
and the aligner's lock bit passes without one. Stop k (0 to 15) is timed so
that the CDR lock bit reaches the synchronizer 50 + 100k ps ahead of a
rising edge of ``tx_clk_div2``, within 10 ps. The probe prints the lead that
it measures (43, 141, 243 ps and so on to 1,541 ps).

While only CDR lock has fallen, the synchronizer's input shows neither
electrical idle nor CDR lock, which the tracker takes as LFPS. The lane's
filter passes that value when two successive samples see it, which needs
the electrical idle path to be longer than the CDR lock path by more than
one ``tx_clk_div2`` period (1,600 ps) plus the lead.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - point
     - expected
   * - probe, each sample of the idle time
     - ``ctl_u3`` 1111 and ``ctl_tx_lfps`` 0000
   * - probe, idle time
     - no rise of ``u3_exit`` and no rising edge of any lane's
       ``tx_clk_div4`` or ``rx_clk_div4``
   * - idle time, ``LINK_STATUS`` and ``FILL`` read back to back
     - state 6, with the locked lanes and ``FILL`` as read 200 ns after U3
       entry
   * - end of the idle time
     - no LFPS burst at the transmit pins since the stop, every lane in
       electrical idle and none with CDR lock in ``LINK_STATUS``
   * - wake-up
     - the burst forwarded to the transmit lane of rx lane 0, and U0
       within 3 us

Results
~~~~~~~

The run stands for the constraints through its two path times, and the
RTL is that of 593d381 in every row. The constraints of 593d381 bound each
status path to 3,000 ps (``set_max_delay``) and not their difference, so
they allow the rows of 2,000 and 2,900 ps. The mended constraints bound
each path to 1,000 ps, so that two bits launched in one ``rx_clk`` cycle
arrive at most about 1,000 ps plus the clock skews apart, which the row of
1,100 ps stands for.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - electrical idle path
     - CDR lock path
     - stops failing
     - result on the RTL of 593d381
   * - 100 ps
     - 100 ps
     - 0 of 16
     - passes
   * - 1,000 ps
     - 100 ps
     - 0 of 16
     - passes
   * - 1,100 ps
     - 100 ps
     - 0 of 16
     - passes (seeds 1 and 2)
   * - 1,500 ps
     - 100 ps
     - 0 of 16
     - passes
   * - 1,700 ps
     - 100 ps
     - 0 of 16
     - passes
   * - 1,800 ps
     - 100 ps
     - 1 of 16
     - fails at the lead of 43 ps
   * - 1,900 ps
     - 100 ps
     - 2 of 16
     - fails at 43 and 141 ps
   * - 2,000 ps
     - 100 ps
     - 3 of 16
     - fails at 43, 141 and 243 ps (seeds 1 and 2)
   * - 2,500 ps
     - 100 ps
     - 8 of 16
     - fails at the leads up to 743 ps
   * - 2,900 ps
     - 100 ps
     - 12 of 16
     - fails at the leads up to 1,142 ps (seeds 1 and 2)
   * - 100 ps
     - 2,900 ps
     - 0 of 16
     - passes. The value between the two arrivals shows both bits, which
       is not LFPS

Every failing stop fails every check at once. The tracker sees two samples
of LFPS, ``ctl_u3`` falls to 0000 with one rise of ``u3_exit``, two samples
of LFPS go out on ``ctl_tx_lfps`` and reach tx lane 2 as a burst of 3.2 ns,
and the datapath clocks of every lane run again while the state stays 6.
The first lines of the row of 2,000 ps:

.. code-block:: text

   FAIL 1692.480 ns: U3 stop 0, rx lane 0 electrical idle path 2000 ps, CDR lock path 100 ps: LINK_STATUS 0000f016 and FILL 000b000c at 1692.480 ns, 47.8 ns after the stop, expected state 6 and, with the datapath clocks stopped, the locked lanes and fill of U3 entry (0001e516, 000d000d)
   FAIL 1980.480 ns: U3 stop 0, rx lane 0 electrical idle path 2000 ps, CDR lock path 100 ps: LFPS at the transmit pins after the stop: tx lane 2 3.2 ns at 1657.200 ns, expected none
   FAIL 1980.480 ns: U3 stop 0, rx lane 0 electrical idle path 2000 ps, CDR lock path 100 ps, CDR lock at the synchronizer 43 ps before its sample: ctl_u3 of lanes 3..0 other than 1111 in 204 samples, the first at 1654.800 ns, expected ctl_u3 1111, no LFPS and the datapath clocks stopped until a wake-up LFPS
   FAIL 1980.480 ns: U3 stop 0, rx lane 0 electrical idle path 2000 ps, CDR lock path 100 ps, CDR lock at the synchronizer 43 ps before its sample: 1 rises of u3_exit, the first at 1654.800 ns, expected ctl_u3 1111, no LFPS and the datapath clocks stopped until a wake-up LFPS
   FAIL 14863.680 ns: 3 stops with ctl_u3 cleared in 16, the first reported above

Each run simulates about 15 us and took 2 to 4 s. Built without the probe,
the run fails at once (``u3_status_skew needs the status path probe
(RTMR_STATUS_PROBE), which gives the paths their times``), so that it
cannot pass without its path times.

Bench entries
-------------

``restart_seek`` is appended to the entry
``restart_race,deleting_step,lost_marker_skews`` in both design files,
which keep one list. On the RTL of 593d381 that entry now fails on
``restart_seek`` alone (3 failed checks, the three other tests pass) and
takes 33 s, against 23 s without the run. On the mended RTL it passes in
32 s, and all twelve entries of the list pass there, at one simulator
thread and each entry's own seed. ``u3_status_skew`` is a probe run, so it is in no entry. A lint of the
testbench in Verilator, with and without the probe, reported nothing in
the new code.

Not run or not checked
----------------------

``restart_seek`` covers one lane at 10 GT/s in x2 with the receive clock at
the fast end of the band, at the depth of 24. It was not run at 5 GT/s,
with a slow receive clock, at other depths, or on the pairs of the top,
where ``pair_restart`` restarts both lanes of a pair. The sign-off
command's bench step was not run on these changes.

``u3_status_skew`` delays only rx lane 0, the host lane that the tracker
watches. The connector lane stops 200 ns earlier with no delay. The
simulation has no clock skew and no metastability, and no stop places a
change within 40 ps of a sampling edge. The mended constraints themselves
are judged by timing sign-off, not by this run, and no netlist with
delays was simulated.
