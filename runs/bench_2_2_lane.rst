Bench runs at a lane's own ports
================================

Three runs drive a lane at the ports that the top drives in the system
bench (``rxq_restart``, ``txq_valid`` and ``txq_word``, ``ctl_rate_10g``,
``ctl_x2``, ``ctl_tx_idle``). They use a second ``rtmr_lane`` inside the
testbench, outside the top (``tb/rtmr_tb_lane_port.svh``). It runs on the
bench's ``tx_clk``, takes ``div_sync`` from its own ``rtmr_top_clkgen`` as
the lanes of the top do. Its receive pins take the line of receive lane 0.
The three runs drive its ``tx_rst_n`` and ``rx_rst_n`` on their own, so that
every trial starts it from a reset without touching the top. Outside them it
takes the top's ``tx_rst_n`` and receive lane 0's ``rx_rst_n``, and with its
controls as in reset it stays in electrical idle. A first version held it
in reset outside its own runs, and the sign-off bench then failed its reset
check (``tx_rst_n is low for 100 to 100% of a run``) on it. Inputs change and outputs are
read on the falling ``tx_clk`` edge after each divided edge. The SKP command
inputs stay low. The three runs are appended to the entry
``latency,stream_stop,lock_places,hold_comma,skp_block_stop`` in both design
files. The RTL is that of release 2.1 (99fe650), unchanged.

lane_restart
------------

The lane reads in x2 at 5 GT/s, with the receive clock 5,600 ppm fast and
SKP ordered sets 12 symbols apart. It is restarted 48 times, with
``rxq_restart`` high for the one ``tx_clk_div4`` cycle after an edge E0.
Restarts come in turn at a random phase, after the fill has risen to 14
(at most 1,500 cycles of waiting), and in the cycle right after a read.
Each restart is checked against the interface reference (``rxq_restart``)
and the specification (Elastic buffer, Read credit):

* ``rxq_valid`` is low from E2 until the first word is read, and that word
  is the 5 GT/s marker.
* From E3 until that read, ``rxq_fill`` moves only towards 12. A step
  between 11 and 12 is allowed ("11 or 12 as the two sides meet").
* From the marker on, the read credit is modelled as starting full (64
  bits) at the marker. Every word must be read in the first cycle in which
  the model's credit covers its cost, and never earlier. The model runs 30
  to 53 cycles after each marker, and on until the next restart.

The first miss of each kind fails at once, and a closing line gives the
count of each kind.

lone_word_x2
------------

The lane runs in x2 with ``ctl_tx_idle`` low. One word goes in on ``txq``
(a 36-bit first word of a data block at 10 GT/s, a 20-bit word of two data
symbols at 5 GT/s), then ``txq_valid`` is low for exactly seven
``tx_clk_div4`` cycles, then a stream of 40 words follows, paced by the read
credit from a full credit. The reference is the same trial with twenty quiet
cycles, where the lone word's bits are dropped on either reading. Both
trials start from a reset, so the coding state is the same and the
comparison does not depend on the line model's scrambling. Every byte
marked valid must match the reference, and the counts must be equal. There
are three word sets at each rate.

rate_change_x1
--------------

The lane runs in x1 with ``ctl_tx_idle`` low. A stream of 24 words at the
old rate stops, and ``ctl_rate_10g`` toggles at the ``tx_clk_div2`` edge on
which the words stop, or 1 to 6 ``tx_clk_div4`` cycles later. Both
``tx_clk_div2`` edges of a ``tx_clk_div4`` cycle are used. Sixteen cycles
later a stream of 24 words follows at the new rate. Each direction has
fourteen changes. The specification (Encoder and scrambler) says that a
change of rate clears the coding state as a reset does. The bytes that the
lane marks valid with the new rate bit (``phy_tx_ctrl[3]``) must therefore be
exactly those that the lane sends for the new stream from a reset at the new
rate.

Results
-------

.. list-table:: Entry ``+test=latency,stream_stop,lock_places,hold_comma,skp_block_stop,lane_restart,lone_word_x2,rate_change_x1`` (seed 1)
   :header-rows: 1
   :widths: 14 36 50

   * - test
     - stimulus
     - result on the RTL of release 2.1
   * - ``lane_restart``
     - x2, 5 GT/s, +5,600 ppm, SKP sets 12 symbols apart, 48 restarts
     - ``FAIL 178545.600 ns: restart 2: rxq_valid high at the second edge
       after the pulse with word 5300003c3c, expected low until the marker``.
       Then ``FAIL 180472.000 ns: restart 6: a 20-bit word held 5 cycles
       after the marker with 24 bits of credit, expected read with the full
       credit from the marker`` and ``FAIL 191451.200 ns: restart 25:
       rxq_fill moved from 11 to 10 at edge 3 after the pulse, expected only
       towards half fill (12) before reading starts``. In all there are 30
       reads at E2, 3 fill moves and 116 words off the credit. No first
       word was anything but the marker
   * - ``lone_word_x2``
     - x2, both rates, one word, 7 quiet cycles, 40 words, against 20 quiet
       cycles
     - ``FAIL 209524.800 ns: x2 at 5 GT/s, one 20-bit word then exactly 7
       cycles without a word (reference: 20 cycles): byte 0 at the 5 GT/s
       bit is 6a at 209095.200 ns, the stream's own coding gives ac``. All
       6 of 6 streams differ
   * - ``rate_change_x1``
     - x1, 5 to 10 and 10 to 5 GT/s, words stopping 0 to 6 cycles before
       the toggle, both div2 edges
     - ``FAIL 214770.400 ns: x1 change from 5 GT/s to 10 GT/s at the
       div4-aligned div2 edge, words stopped 0 tx_clk_div4 cycles before:
       byte 0 at the 10 GT/s bit is a5 at 214518.400 ns, the stream's own
       coding gives cc``. 10 of 28 changes fail. From 5 to 10 GT/s that is
       every change with the words stopped 0 to 3 cycles before the toggle
       (7 of 14), and from 10 to 5 GT/s it is 0 and 1 cycles (3 of 14)

The entry ends ``BENCH FAIL: 10 failed checks``, and the five runs ahead of
the new ones still pass. Alone, at seed 1, ``lane_restart`` simulates 32 us
in 6.0 s, ``lone_word_x2`` 5.6 us in 0.9 s and ``rate_change_x1`` 15 us in
2.5 s. The whole entry took 24 s to 36 s (simulator at one thread, on a
shared and busy machine). The first five runs alone took 28 s, and 33 s on
the testbench of the starting commit in the same hour, so the idle port lane
costs the other runs no time that these figures can show. At seeds 2 and 3 the three runs fail the same way. At seed 2
``lane_restart`` shows 30 reads at E2, 6 fill moves (the first is ``rxq_fill
moved from 12 to 13``) and 69 words off the credit. At seed 3 it shows 31,
2 and 33. The other eleven entries pass.

To check that the runs can pass, they were also run on a scratch copy of
the RTL, which was not committed. In that copy the seek starts in the cycle
in which the restart register is set, and the credit is held full while the
seek lasts. The gearbox drops an unstarted store in the seventh quiet
cycle. The transmit path marks a raw word invalid while the encoder's rate
differs from the lane's rate, and it marks a half word invalid when it was
taken at the other rate. On that copy the three runs pass at seeds 1, 2, 3
and 5, and so does the whole entry. That copy is no proposal for the mend.

Readings and limits
-------------------

* The fill rule is read literally. A seek that drops one word in a cycle in
  which the read side sees two words written would raise the fill and fail
  the run, as the rule states. On the scratch copy this did not occur in
  192 restarts. The sample in which the marker is read is not judged,
  because the seek may end with ``D/2 + 1`` words and a write can follow.
* The credit check assumes that no SKP word is inserted or deleted, which
  holds in x2 without commands. It judges the credit only after markers
  that follow a restart.
* The seek's time bound (one SKP interval and 12 words) is not checked.
  Only a limit of 400 cycles for the marker applies.
* ``lane_restart`` needs the lane to decode the receive line, so it depends
  on the line model's 5 GT/s coding. Its checks use only K symbols (the
  marker), the count field and the fill. If the descrambled data were wrong,
  none of its checks would change. ``lone_word_x2`` and ``rate_change_x1``
  compare the lane with its own coding and do not use the line model.
* Restarts at 10 GT/s and the x2 case of a rate change were not run. The
  tracker's order at the top (rate cleared one ``tx_clk_div2`` cycle before
  idle) was not run either.
* Coverage, mutants and gate-level simulation of sign-off were not run.
  Sign-off finds the port lane as a lane instance (see below), so it is
  simulated in every run, and in the gate-level runs too where the lane is
  replaced by its netlist. Whether coverage and mutants count it with the
  lanes of the top was not checked.

Sign-off bench
--------------

``signoff run signoff/lane.toml --only design,bench`` builds the testbench in
Verilator and runs the twelve entries. With the final testbench, only the
entry that holds the new runs fails, on the same first line as in the
simulator::

    PASS  design       14 of 14 items passed, 19 s
    FAIL  bench        15 of 16 items passed, 1783 s
            fail run/test=latency,stream_stop,lock_places,hold_comma,skp_block_stop,lane_restart,lone_word_x2,rate_change: BENCH FAIL: 10 failed checks, first: restart 2: rxq_valid high at the second edge after the pulse with word 5300003c3c, expected low until the marker, ...
            note: the runs took 127 s in all; over 40 s makes gatesim and mutants slow
            note: tested through a level above, as rtmr_tb.u_port_lane, rtmr_tb.dut.u_lane0, rtmr_tb.dut.u_lane1, rtmr_tb.dut.u_lane2, rtmr_tb.dut.u_lane3

The first sign-off run, with the port lane held in reset outside its own
runs, reported 85 s for the runs. The second reported 127 s. The machine was
busy with other runs both times, so neither figure was traced further. The
release 2.1 records give 44 to 50 s. The new runs add about 8 s in the
simulator. The share of the port lane in the rest was not measured in
Verilator.
