Agreement of the two bench builds
=================================

The sign-off command builds the testbench in Verilator, with every register
starting at zero, and the project's simulator runs it in four states from
unknown. On the RTL of release 1.0 the two disagreed on the ``skew`` run: in
the simulator the short reset of rx lane 1 in the 5 GT/s part with SKP sets
18 symbols apart left the host pair one set off (``37.6 ns apart``), while
the Verilator build reached the long receive reset and failed there on the
running lane's band (18 words).

Cause
-----

The testbench's AXI4-Lite driver raised an event (``drive``) 1.1 ``tx_clk``
cycles after each rising edge of its 625 MHz fabric clock, and an access
started at the first such event after its call. The tracker polls
(``wait_state``) sleep 40 ns between reads, which is exactly 25 fabric
cycles, so each poll woke in the time step of a drive event. Whether the
waiting access saw that event or the next one depended on the order in which
the simulator ran the two processes. Verilator took the event in the same
step and the simulator took the next one, so the read that found the tracker
in rate came one fabric cycle (1.6 ns) later in the simulator. Every later
event of the run moved with it, so each reset landed at another point of the
SKP schedule. No register of the design was involved.

The runs were traced with printing added to a copy of the testbench under
``build/`` (tracker state, the driver's events, ``src_mode`` of rx lane 2).
The first difference between the two logs is the start of the read:

.. code-block:: text

   Verilator  probe 399.680 drive ar 1 r 0 rdata 0000f001 arready 0
   simulator  probe 399.680 drive ar 0 r 0 rdata 0000f001 arready 0
              probe 401.280 drive ar 1 r 0 rdata 0000f001 arready 0

   Verilator  probe 406.080 src_mode2 1
   simulator  probe 407.680 src_mode2 1

Before that point the logs agree, apart from the reset values that the
simulator shows as unknown until the first reset edges. The forwarded
LBPM bursts then start 1.6 ns apart (``tx_ctrl0 0110`` at 417.2 ns against
418.8 ns), and the notes of the two runs differ from the first partner
report on (``host partner read`` at 994.88 ns against 996.48 ns).

Fix
---

An access now starts at the first drive event strictly after both its call
and the end of the access before it, and the ``resets`` run counts fabric
cycles into a write with the same rule. A second race of the same kind was
removed from the ``skew`` run: the long receive reset was released in the
time step of a rising edge of ``rx_clk2``, the edge on which lane 2's reset
synchronizer samples it. It is now released half a receive cycle later, so
the reset is 0.4 ns longer than before (10,000 ns at 5 GT/s, 4,125 ns at
10 GT/s). Band, set spacing and the other reset lengths are unchanged.

The check ran every plusargs entry of ``designs/lane.json`` through the
Verilator binary that the sign-off command builds (its own command line,
``+verilator+seed+1 ... +period_ns=0.8``) and through the project's
simulator, with the command line given in ``tools/README.rst`` (section on
the testbench in the simulator). After both fixes the note,
``FAIL`` and ``BENCH`` lines of all 12 runs are the same line for line in
both builds. The only differences are blanks that Verilator pads into a
``%s`` of a conditional string (``x1,   flipped``). The two ``resets`` runs
agree as well, although Verilator starts them from random register values
and the simulator from unknown ones.

.. list-table:: ``skew`` run on the RTL of release 1.0
   :header-rows: 1

   * - testbench
     - Verilator build
     - simulator
   * - before the fix
     - 154 failed checks. The 5 GT/s long reset held rx lane 0 at 16 to 18
       words, the 10 GT/s long reset rx lane 3 at 5 to 7
     - stopped at the limit of 40 failed checks. The 5 GT/s short reset of
       rx lane 1 paired one set off (37.6 ns at the pins), and rx lane 0
       stood at 20 to 23 words in the long reset that followed
   * - driver fixed
     - 9 failed checks, all in the 10 GT/s long reset (rx lane 3 at 5 to 7
       words). The 5 GT/s long reset held 15 to 17 and 8 to 9 words
     - the same lines
   * - both fixes
     - 69 failed checks. The 10 GT/s long reset holds rx lane 3 at 5 to 7
       words, and the connector pair does not follow again within the
       recovery window after it
     - the same lines

The sign-off command's bench check of the lane with both fixes
(``signoff run signoff/lane.toml --only bench``) reads OPEN, 15 of 16 items
passed, with every run but ``skew`` passing.

.. code-block:: text

   fail run/test=skew: BENCH FAIL: 69 failed checks, first: rx_rst_n1 and rx_rst_n2 held 4125 ns (7.8 SKP intervals) in 10 GT/s skew with SKP blocks back to back: FILL 06000011, running rx lane 3 at 6 words, expected 7 to 17

The ``skew`` run therefore still fails, but at 10 GT/s, and its row in
``signoff/pending`` was written from the figures before the fix. The
one-set-off pairing is not a fault of one build. It needs the receive reset
at a particular point of the SKP schedule, and the run reached that point in
one build only.

Runs for the three traced faults
--------------------------------

Each fault of the Known limitations of the specification has a run of its
own. All three use the 5 GT/s conditions of the ``skew`` run (offsets of
+5,600 ppm on the host pair and -5,600 ppm on the connector pair, a deferred
set 18 symbols behind every set, rx lanes 1 and 2 behind their partners by
the 17 cycles that a pair accepts across a receive reset). They are not in
the plusargs lists, since the bench keeps to twelve runs. Each was shown to
fail in the sign-off bench build through a copy of ``designs/lane.json``
whose plusargs list holds the three runs, and a copy of
``signoff/lane.toml`` that names it:

.. code-block:: text

   signoff run build/tmp/lane_cases.toml --only bench --out build/so_bench_4

Each run takes under a second of Verilator time. The simulator gives the
same lines. With mechanism B (``runs/steering/b_band_per_set.patch``)
applied to a copy of the RTL, all three fail with the same lines, which
shows that none of them depends on the steering rule that B changes.

joint_flush
~~~~~~~~~~~

Each trial trains the link, runs 3 us and resets rx lane 1 at its minimum
length at symbol 90, 100, 60 or 120 of its SKP interval, after its deferred
set, where a joint command for the next group may be waiting. The pair must
then follow again within the recovery window of the test plan, with the
common sets within 6.4 ns at the pins. A lone command is decided 32 cycles
after the lane's last marker and names its next set, so a set 11.25 cycles
behind a set that the running lane carried can take a SKP action only from a
joint command. Such a set on the running lane's pins with an action that rx
lane 1 did not also take fails the run.

.. code-block:: text

   FAIL 23386.080 ns: rx_rst_n1 at symbol 60 of the SKP interval: rx lane 0 took a SKP deletion alone on set 10558, 18 symbols behind a set that it carried, which only a joint command reaches

The first two trials pass. A trace of the third in a copy of the testbench
shows rx lane 0 deleting its set 14 (the deferred set) at 20,631.6 ns with
no marker, while rx lane 1, reset after reading (and deleting) its set 12,
never read it. The pair paired again two groups later on a first set of a
group, so this trial does not reproduce the one-set-off pairing, and its
pairing check passes.

load_stream
~~~~~~~~~~~

The same trials reset rx lane 1, but only its own transmit lane (tx 3) is
let off the checks, so that tx 2, which carries the running rx lane 0, is
checked for a gap, a lost word or a repeated one in every cycle. After the
load, the pair skew bound of 6.4 ns applies to both.

.. code-block:: text

   FAIL 6588.800 ns: tx lane 2: gap in the transmit stream
   note 6639.680 ns: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 11000011 before, 1100000b after

The first trial breaks rx lane 0's stream when the pair loads and its delay
changes from 17 to 11 cycles.

relearn_fill
~~~~~~~~~~~~

The earlier lane of each pair (rx lanes 0 and 3) is reset at its minimum
length up to six times, each time after both pairs follow again. The running
lanes (rx lanes 1 and 2) keep a delay of 0 at the load, so their streams stay
whole. ``FILL`` is read every 200 ns from each reset until both pairs follow
again, and at least for two SKP intervals, and the running lanes must stay
within 7 to 17 words, as in the long receive reset of the ``skew`` run.

.. code-block:: text

   FAIL 13634.880 ns: short receive reset 4 of rx lanes 0 and 3: FILL 0b06110c, running rx lane 2 at 6 words, expected 7 to 17
   FAIL 14050.880 ns: short receive reset 4 of rx lanes 0 and 3: FILL 0b06120c, running rx lane 1 at 18 words, expected 7 to 17

Each return leaves the running lane further from half fill, because the
joint band never changes the difference of the fills and the returning lane
starts at half fill again.

Not settled
-----------

The rule that a running lane's stream must stay whole when the pair loads
(``load_stream``) is not in the specification, whose Deskew section states
that a load that changes the running lane's delay clears its presence bits.
The run follows the rule that the fix of that weakness is to meet. The
specification gives the rule that a joint command acts on both lanes or
neither only as a known limitation. The one-set-off pairing of the Known
limitations was not reproduced after the fix, in any of the trials.
