Bench runs for a line going idle in U1, U2 and U3
=================================================

In U3 the datapath clocks must stay stopped until a wake-up LFPS (the
specification, Link-state tracker). When the partners stop after U3 entry,
the watched lane's PHY drops CDR lock and raises electrical idle in the same
``rx_clk`` cycle. The lane passes the two bits to ``tx_clk_div2`` through one
synchronizer as separate bits, and the tracker decodes LFPS from the pair.
If CDR lock crosses one sample ahead of electrical idle, the tracker sees a
single LFPS sample, which it takes as a wake-up. Three tests in the
testbench cover this, and the one that splits the crossing in U3 fails on
the RTL of release 2.1 (99fe650).

Stimulus
--------

Each test trains the link in x1, unflipped, at 10 GT/s with the host
partner at +2,000 ppm and the connector partner at -2,000 ppm, and sends the
``LINK_CMD`` of the low-power state. Once ``LINK_STATUS`` shows the state,
every partner lane but rx lane 0 stops, and 200 ns later rx lane 0 stops as
well. The line then stays idle for 200 samples of ``tx_clk_div2`` (320 ns).

In the simulation the pin register and the status synchronizer have no
delay, so two bits that the pin register takes at one ``rx_clk`` edge
always cross in the same sample. To give the crossing one sample apart, the
split stop drops CDR lock one ``rx_clk`` cycle before it raises electrical
idle. It is timed so that the pin register takes the two bits at two
``rx_clk`` edges that enclose a sampling edge of the status synchronizer,
which is a rising edge of ``tx_clk_div2``. The testbench finds these edges
from ``axi_phase``, because the lanes' dividers run in phase with the
top's. The pins therefore show neither bit for one ``rx_clk`` cycle
(0.8 ns). The run prints the three times, for example CDR lock taken low at
102107.073 ns, electrical idle taken high at 102107.871 ns and the sample
at 102107.600 ns.

After the idle time a wake-up burst of 24 samples (38.4 ns, the partners'
shortest burst) is sent on rx lane 0, and traffic then restarts on both
sides.

Checks
------

The sign-off bench may not reach inside the design, so the tests judge at
the ports. In U3 the aligner's lock and the elastic fill are registers of
``rx_clk_div4`` and ``tx_clk_div4``, so while these clocks are stopped
``LINK_STATUS`` bits 11:8 and ``FILL`` keep the values they had 200 ns after
U3 entry. A probe built only into the project's own simulator runs
(``RTMR_U3_PROBE``, command in ``tools/README.rst``) adds the checks inside
the design.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - point
     - expected
   * - idle time, ``LINK_STATUS`` and ``FILL`` read back to back
     - the state unchanged. In U3 the locked lanes and ``FILL`` as read
       before the stop
   * - end of the idle time
     - every lane in electrical idle and none with CDR lock in
       ``LINK_STATUS``, and no transmit lane sending LFPS. In the stop in
       one sample no LFPS burst reached the transmit pins, and in the split
       stop none longer than one sample
   * - 20 samples after the wake-up burst
     - the burst forwarded to the transmit lane of rx lane 0
   * - after traffic restarts
     - U0 within 3 us
   * - probe, each sample of the idle time
     - ``ctl_u3`` of every lane set in U3 and clear in U1 and U2
   * - probe, idle time in U3
     - no rising edge of any lane's ``tx_clk_div4`` or ``rx_clk_div4`` and
       no rise of ``u3_exit``
   * - probe, U3 wake-up
     - ``ctl_u3`` clear on every lane within 44 samples of the burst's
       start (20 after its end), and a rise of ``u3_exit`` before U0

The specification forwards short bursts in every state but disabled and
U0, and the split stop shows the PHY's pins with neither bit for one
``rx_clk`` cycle. One sample of forwarded LFPS is therefore allowed there.
The wake-up burst is 24 samples long. The specification already counts a
burst of 16 samples or more in polling, in LBPM and as a warm reset, while
it does not yet state how long a burst must be to wake U1, U2 and U3.

Results on release 2.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - test
     - stimulus
     - result on the RTL of 99fe650
   * - ``u3_stop_together``
     - U3, rx lane 0 drops CDR lock and raises electrical idle in one
       sample, 200 samples idle, wake-up burst
     - passes. ``LINK_STATUS 0000f516`` and ``FILL 000d000c`` after the
       idle time, as at entry, and no LFPS sent
   * - ``u1_u2_stop_split``
     - U1 and then U2, each with the split stop, 200 samples idle and a
       wake-up burst
     - passes. Each state holds (``LINK_STATUS 0000f014`` and
       ``0000f015``), and one LFPS sample of 1.6 ns reaches tx lane 2
   * - ``u3_stop_split``
     - U3 with the split stop, 200 samples idle, wake-up burst
     - ``FAIL 102153.280 ns: U3, rx lane 0 going idle with CDR lock and
       electrical idle one status sample apart: LINK_STATUS 0000f016 and
       FILL 000c000c at 102153.280 ns, 46.6 ns after the stop, expected
       state 6 and, with the datapath clocks stopped, the locked lanes and
       fill of U3 entry (0001e516, 000d000d)``

The state reads 6 throughout, while the lanes lose their lock and the
buffers drain (``FILL 00000000`` at the end of the idle time). One LFPS
sample of 1.6 ns reaches tx lane 2, the transmit lane of rx lane 0. With the
probe built in, the same test (run as the third of the three, so at other
times) fails first inside the design:

.. code-block:: text

   FAIL 6460.400 ns: U3, rx lane 0 going idle with CDR lock and electrical idle one status sample apart: ctl_u3 of lanes 3..0 reads 0000 at 6460.400 ns, 8.5 ns after the stop, expected 1111 until a wake-up LFPS
   FAIL 6465.200 ns: U3, rx lane 0 going idle with CDR lock and electrical idle one status sample apart: u3_exit rises at 6465.200 ns, 13.3 ns after the stop, expected low without a wake-up LFPS
   FAIL 6467.772 ns: U3, rx lane 0 going idle with CDR lock and electrical idle one status sample apart: lane 3 rx_clk_div4 rises at 6467.772 ns, 15.9 ns after the stop, expected stopped in U3
   FAIL 6499.680 ns: U3, rx lane 0 going idle with CDR lock and electrical idle one status sample apart: LINK_STATUS 0000f016 and FILL 000b000c at 6499.680 ns, 47.8 ns after the stop, expected state 6 and, with the datapath clocks stopped, the locked lanes and fill of U3 entry (0001e516, 000d000d)
   FAIL 6914.080 ns: U3 wake-up by a burst of 24 samples on rx lane 0: u3_exit did not rise between 6787.680 ns and U0 at 6914.080 ns

The last line follows from the first, because the one ``u3_exit`` of this
U3 stay came from the split stop. The other two tests pass with the probe.

Each test simulates about 2 us after its reset and takes about 1 s in the
simulator. The three tests were also run alone at seeds 1 to 6 without the
probe, with the same verdicts.

Bench entries
-------------

The three tests are appended to the entry
``+test=u3,warm_reset,joint_flush,relearn_fill`` in both design files, so
the list keeps twelve entries. All twelve were run on the RTL of 99fe650,
seed 1, at one simulator thread, without the probe.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - entry
     - result
     - time
   * - ``workload``
     - passes
     - 4 s
   * - ``latency,stream_stop,lock_places,hold_comma,skp_block_stop``
     - passes
     - 29 s
   * - ``ppm_x1,ppm_x2,lost_marker,marker_losses``
     - passes
     - 18 s
   * - ``skew``
     - passes
     - 21 s
   * - ``resets,earlier_return,random_resets +seed=1``
     - passes
     - 16 s
   * - ``resets,random_resets +seed=2``
     - passes
     - 6 s
   * - ``u3,warm_reset,joint_flush,relearn_fill,u3_stop_together,u1_u2_stop_split,u3_stop_split``
     - fails, 1 check, as above
     - 16 s
   * - ``deskew,lane_map_x2,repeat_return,return_fill,fill_gap,lane_resets_x2,pair_restart``
     - passes
     - 45 s
   * - ``registers,elastic_counts,repeat_return_10g,polling_glitch,allow_10g,drain_levels``
     - passes
     - 25 s
   * - ``load_stream,unpaired_10g,short_resets``
     - passes
     - 33 s
   * - ``skew,skew_step,skew_step_10g +seed=8``
     - passes
     - 53 s
   * - ``restart_race``
     - passes
     - 12 s

The times are wall-clock times on a shared machine under load.

The sign-off command's design and bench steps were run once on this tree.
The design step passes all 14 items, so the bench no longer reaches inside
the design. The bench step built the testbench in its own simulator and
passed 15 of 16 items. The one failure is the U3 entry, with the same first
line at the same time (102153.280 ns), and the other eleven entries pass.
Its runs took 115 s in all. An earlier run of the same command, on the
first version of the tests with the lane checks in the include file, failed
the design step on those references, and its bench build stopped with an
internal compiler error (``Bus error signal terminated program cc1plus``).
The build of the tree above completed without one.

Not run or not checked
----------------------

The runs were not made on a mended RTL. As a check of the testbench alone,
a scratch copy of the tracker that takes LFPS in U1, U2 and U3 only after
two samples in a row passed all three tests, with and without the probe. A
scratch copy that never takes a wake-up failed all three (first line
``U3 wake-up by a burst of 24 samples on rx lane 0: tracker in state 6,
expected 3``, and state 4 for U1). Neither copy is in the tree.

The port checks see the reopened clocks only through the lock and fill
they change, about 47 ns after the stop. The probe reaches the lanes'
``ctl_u3``, ``clk_div4``, ``clk_rx_div4`` and ``clk_div2_ctl`` and the top's
``u3_exit``, so a mend that renames these must carry the probe along. The
split stop is made only on the host lane, and only at 10 GT/s in x1.
