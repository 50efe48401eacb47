Steering rule and the three faults of the skew run
==================================================

The ``skew`` run failed in its long receive reset at 5 GT/s: with sets 18
symbols apart, the running rx lane 0 reached 18 words against the band of
7 to 17. Mechanism B of ``steering.rst`` held the band but left three faults
that the specification listed under Known limitations. The RTL now carries
mechanism B and a fix of each fault at its cause. Only the top's RTL
changed (``rtmr_skp_coord.v``, ``rtmr_deskew.v`` and their wiring in
``rtmr.v``), and the top's ports are unchanged.

Rule
----

While a pair is deskewed and its offset is known, every set that the
lagging lane reads can command one joint action. An insertion is wanted
when the smaller fill is below 10 and a deletion when the larger fill is
above 14, and insertion wins. The command names the set two after the
leading lane's last set. Where that set is not later than the last one
commanded, it names the set after the last one commanded, provided that
the lagging lane then holds at most four commands.

While the pair measures and the other lane has read no set for 72 cycles,
a running lane is steered on its own. Steering starts 32 cycles after the
lane's last set (a deleted 5 GT/s set counts) and commands its next set.
Each set that it then reads commands the set after its next one. The band
is 11 to 13 words on the fill projected over the lone commands still ahead.
Steering ends when a marker of the other lane enters its line.

The deskew refuses as candidates every marker of a lane while it is
steered, and after steering the markers of each commanded set and of the
set behind it. The same refusal covers a joint command that a receive reset
left to one lane.

Faults and fixes
----------------

A joint command that a receive reset flushed from one lane's queue acted
on the other lane alone, and the next set of that lane could become a
candidate. In the project's simulator both the release RTL and mechanism B
paired the host pair one set off after the short reset of rx lane 1, and
the first failure read ``tx lane 2: no steady traffic from rx lane 0 after
rx_rst_n1 (... 37.6 ns apart)``. In the trace of the final RTL, joint
deletions of lane 0's sets 3 and 4 were commanded just before rx lane 1 was
reset, lane 0 deleted both alone and refused its markers up to that of set
5, and the pair loaded on lane 0's set 7 with its offset known at the load.
The coordinator now keeps the last joint target when it
drops its offset. Each lane whose stream still runs refuses its markers up
to that of the set after the target. A lane whose set count restarted or
whose words stopped has flushed its queue and refuses nothing.

A running lane whose delay changed at the load had its presence bits
cleared and restarted its gearbox at a later word than the returning lane.
The fix holds the running lane from the first word of its returning partner
until the load, so both lanes leave from their paired markers and both
gearboxes start together, as after training. A running stream keeps its
own phase at the pins, so no change of its delay alone could have aligned
it.

The running lane entered the long reset at 18 words. The pair had no
command from the short receive reset until its offset was learned at a
joint exit, about one SKP interval after the load. With one joint command
for each group of close sets, it never won that drift back. At 10 GT/s the
host pair then held lane 0 at 18 words, with one deletion commanded in
each interval of two blocks, which about balances the drift. The offset is now taken at the
load from the set numbers of the two paired candidates, and each set read
by the lagging lane can act. A second cause was found in the trace: the
count that starts steering restarted only at markers, so two sets that a
flushed joint command deleted put the first lone decision off by a whole
interval. The count now restarts at every set read.

Runs
----

The project's simulator ran each variant (``+test=skew``, about 10 s a run)
from the same bench, and the sign-off command's bench check ran the final
RTL (``signoff run signoff/lane.toml --only bench``). The fill figures are
the running lanes' range during the long reset (lane 0, lane 3), and the
pin figures the bench's worst skew of a common set after the resets (host
pair, connector pair).

.. list-table::
   :header-rows: 1

   * - RTL
     - simulator
     - 5 GT/s fill
     - 10 GT/s fill
     - pins, 5 GT/s
     - pins, 10 GT/s
     - result
   * - release 1.0
     - project's
     - not reached
     - not reached
     - 37.6 ns after the short reset of rx lane 1
     -
     - 40 failed checks
   * - mechanism B
     - project's
     - not reached
     - not reached
     - 37.6 ns after the short reset of rx lane 1
     -
     - 40 failed checks
   * - B with the fixes of the first two faults
     - project's
     - 13 to 18, 7 to 10
     - 13 to 18, 8 to 12
     - 3.2, 4.0 ns
     - 1.6, 1.2 ns
     - 13 failed checks (running lane 0 at 18 words at both rates,
       connector pair not back after the short 10 GT/s reset)
   * - final
     - project's
     - 14 to 17, 8 to 10
     - 13 to 16, 9 to 10
     - 2.4, 1.6 ns
     - 2.4, 2.0 ns
     - 1 failed check (below)
   * - final
     - Verilator (sign-off bench check)
     - 13 to 16, 8 to 10
     - 13 to 15, 8 to 10
     - 5.6, 4.8 ns
     - 5.6, 2.4 ns
     - ``BENCH PASS``

The sign-off bench check on the final RTL (``build/so_1``) passed every
run and failed only the pending row of the skew run, which no longer fails::

    FAIL  bench        16 of 17 items passed, 194 s
            fail pending/run/test=skew: nothing fails under the pending row lane:bench:run/test=skew: remove the row
    figures: bench_lane_bits_per_cycle=32 bench_x1_latency_cycles=12

With that row and the coverage rows removed from the pending list, the
lane's bench, coverage and mutant checks pass together (``build/so_5``)::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 289 s

The top's bench check (``signoff run signoff/rtmr.toml --only bench``)
passed 19 of 19 items. Coverage now passes at both levels, since the skew
run no longer fails, and the lane's mutants pass their bars (30 of 30 and
17 of 20 caught). The top's mutants do not::

    FAIL  mutants      0 of 3 items passed, 367 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

Five of the thirteen survivors lie in the SKP coordination. A lone deletion
of the connector pair's slow lane 3 and the clear of a returning lane's lone
marks at its restart are reached by no run, and the other three are bits of
the quiet, idle and held counts. The rest lie in the lanes, the crossbar
and the deskew, in logic that this change did not touch. They need better
runs, which are the testbench's part.

The other eleven runs also pass in the project's simulator. Synthesis of
the whole top with the lanes flattened in gives 45,190 cells against
45,038 on the release RTL, 28 registers more.

Open
----

In the project's simulator the ``skew`` run still fails one check, after
the skew is cut to 17 cycles at 5 GT/s and before any reset::

    FAIL 38638.880 ns: DESKEW lane 1 delay 1, expected 0 on the later lane
    note 38638.880 ns: DESKEW 10000100, FILL 0a090b12, lane 0 skew 17.0 cycles

The cut leaves the host fills 7 words apart (18 and 11), which is about 17
cycles at 5 GT/s and cancels the skew at the delay lines. Which lane of the
pair then carries the delay is decided by a cycle of rounding. The release
RTL read ``DESKEW 0f000000`` there and the Verilator build reads
``14000001``. The check takes the fill difference as a margin on the
delay but not on the choice of the later lane, so it is a check of the
testbench and not of the rule. It is left to the testbench, which this
change does not touch.

The fixes went through neither gate-level simulation nor equivalence
checking, since the routed top takes them as a functional ECO, and the
build folder of this change holds no lane netlist or timing view, so ``make
synth-rtmr`` was not run. The synthesis figure above comes from the
synthesis tool run by hand on the whole RTL. The bench
author's runs for each fault were not yet merged, so each fault is covered
only by the ``skew`` run.

Second round
------------

A review of the rule from the specification alone found that a receive
reset at the nominal SKP interval (40 blocks at 10 GT/s, 340 symbols at
5 GT/s) and 5,600 ppm leaves both fills outside 7 to 17 words (FR-1), and
that the joint band cannot hold a fill difference of 5 words (FR-2). A copy
of the testbench ran the review case in the project's simulator: host pair
at +5,600 ppm and connector pair at -5,600 ppm, 3 cycles of skew, rx lanes
1 and 2 reset together for 300 ns three times 12 us apart and then for
20 us, with every lane's ``rxq_fill`` checked in every cycle and ``FILL``
every 200 ns once the lane is back at half fill. Both findings held on the
first round's RTL::

    FAIL 4205.200 ns: BAND rx lane 3 at 6 words, expected 7 to 17 (fills 16 15 7 6)
    FAIL 51716.800 ns: tx lane 2 (from rx lane 0): block 3935 expected kind 0, got kind 10 (n 0): ...
    FAIL 55110.080 ns: FILL 03090d14: rx lanes 0 and 1 differ by 7 words, bound 6 after a receive reset of one lane

At the nominal interval one action a set outruns the drift by less than
0.1 word, so every set without an action after a reset stays in the fill.
The traces showed four to six such sets in each pair. In a short reset the
running lane was never steered, because its partner's stream was out for
less than the 72 cycles that the start waited for. The markers of its
commanded sets and of the set behind each were refused, which put the load
off by up to two sets. The first joint action landed three sets after the
paired one, and the returning lane had none from its first set until then.
The joint band on the smaller and the larger fill also wanted both actions
at once when the fills stood 5 words apart, and insertion won.

The fix keeps the rule's structure and removes those sets. The load decides
as a lagging read does, so the first joint action lands two sets after the
paired one. Only the marker behind a commanded set that was read without
a marker, a deleted 5 GT/s set, is refused with it. Steering starts at the
running lane's next set once its partner's words have stopped, and it ends
when the partner's buffer starts to refill, so the returning lane's second
set can pair. The pair is steered on the sum of its fills (23 to 25 words),
and the running lane on its own fill at 12 words projected over the action
for its next set only. Steering and its bookkeeping are also dropped when
the steered lane's own words stop (FR-6).

Two intermediate versions failed the sign-off bench check in its
``deskew`` run and were dropped. The sum band with no dead band at all
made every set act at low offsets, and at 5 GT/s the run of deletions
emptied the connector pair's gearbox after the reset of rx lane 1
(``build/so_8``)::

    fail run/test=deskew: BENCH FAIL: 4 failed checks, first: tx lane 1: gap in the transmit stream

A first version with a band of 23 to 25 but without the steering changes
paired the connector pair a word off after the skew change on rx lane 3 at
5 GT/s (``build/so_6``, 8.4 ns at the pins). The same run in the project's
simulator also failed on the first round's RTL with only its band replaced
by a sum band without a dead band, so the pairing of a running pair after a
skew change depends on the action history. It is listed below.

.. list-table:: Review case, lowest and highest ``rxq_fill`` of rx lanes 0 to 3 in any cycle
   :header-rows: 1

   * - RTL
     - 10 GT/s
     - 5 GT/s
     - pair fill difference (``FILL``)
   * - first round
     - 13-21, 12-20, 5-13, 0-13 (stopped after 70 failed checks)
     - 12-21, 11-17, 7-13, 2-11
     - 7 words
   * - sum band, load decision, narrower refusal
     - 12-18, 12-18, 7-13, 5-12
     - 12-18, 11-15, 8-13, 6-12
     -
   * - with the steering start and end
     - 11-17, 12-17, 8-13, 6-12
     - 12-18, 11-15, 9-13, 6-11
     -
   * - final
     - 11-16, 12-17, 8-13, 7-12
     - 12-18, 11-15, 9-13, 8-12
     - 3 words (10 GT/s), 5 words (5 GT/s)
   * - final, one short and the long reset (10 GT/s), the long reset alone (5 GT/s)
     - 11-16, 12-17, 8-13, 8-12
     - 12-16, 11-15, 9-12, 8-12
     - 2 words

With the final RTL the 10 GT/s case passes in every cycle. At 5 GT/s the
second short reset took the running rx lane 0 to 18 words, which the
earlier resets had left at 17, and it stayed there through the long reset::

    FAIL 58514.880 ns: SAMPLED FILL 0a0b0e12: rx lane 0 at 18 words, expected 7 to 17

The sign-off bench check on the committed coordinator passed every run of
the lane (``build/so_13``), ``skew`` included, and of the top
(``build/so_14``)::

    PASS  bench        16 of 16 items passed, 204 s
    PASS  bench        19 of 19 items passed, 176 s

Still open after the second round:

* FR-1 at 5 GT/s with short resets about 15 us apart, one word over the
  band, as above. A single reset of either length passes at both rates.
* A running pair that measures again after a skew change restarts only the
  lane whose delay changed, so its alignment at the pins depends on the
  other lane's gearbox level, which the action history sets. The ``deskew``
  run passes with the final RTL in both simulators.
* FR-4 and FR-10 are stated but not changed.
* The review case is a copy of the testbench in the build folder. It is
  not a run of the testbench yet, and coverage, mutants, gate-level
  simulation and equivalence were not run on this change.

Third round, not taken
----------------------

The ``load_stream`` run fails on the second round's RTL because the running
lane is held in its delay line from the first word of its returning partner
until the load::

    FAIL 6160.000 ns: tx lane 2: gap in the transmit stream

With the three runs in the plusargs list after ``+test=u3``, the sign-off
bench check of that RTL (``build/so_16``) passed 15 of 16 items. The
combined entry failed in the first ``load_stream`` trial, in which the
delays were the same before and after the load, after all four
``joint_flush`` trials had paired again within 1.6 ns::

    fail run/test=u3,joint_flush,load_stream,relearn_fill: BENCH FAIL: 79 failed checks, first: tx lane 2: gap in the transmit stream
    note 49594.080 ns: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 12000011 before, 12000011 after

The trial RTL no longer holds a running lane. At the load it keeps the
running lane's delay and gives the returning lane the measured offset on top
of it. Only where that leaves the range of 0 to 30 cycles does the running
lane's delay change, and then its presence bits are cleared as before. A
held lane keeps only its newest candidate marker and the words after it, so
the reads between the load and its paired marker come out empty.

The sign-off bench check of the lane with the three added runs in its
plusargs list (``build/so_15``) read 13 of 16 items passed. The running
lane's stream stayed whole in all four ``load_stream`` trials, with lane 0
kept at 17 cycles and rx lane 1 loaded at 0 to 2 cycles::

    note 50734.880 ns: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 12000011 before, 12000211 after
    FAIL 86938.880 ns: no trial changed the running lane's delay at the load

Every failure of the ``skew`` (18) and ``deskew`` (4) runs is a check of the
``DESKEW`` register that takes the later lane of a pair at a delay of 0 and
the earlier one at the skew, which the kept delay no longer gives::

    FAIL 37410.080 ns: DESKEW lane 0 delay 28, expected 17.0 within 5.5 cycles (FILL 0b090c0d)
    FAIL 37410.080 ns: DESKEW lane 1 delay 14, expected 0 on the later lane

In the ``skew`` run the delays also grew from one return to the next (lane 0
at 28 cycles and lane 1 at 14), so both lanes of the pair carried 14 cycles
of latency more than the skew needs. The fourth ``joint_flush`` trial failed
as well and was not traced::

    FAIL 43376.480 ns: rx_rst_n1 at symbol 120 of the SKP interval: rx lane 0 took a SKP  deletion alone on set 16338, 18 symbols behind a set that it carried, which only a joint command reaches

The rule therefore needs the testbench's delay checks and the ``load_stream``
run's last check to follow it, and a way to bring both delays back down while
the pair runs. The pin skew of the returning lane's fresh gearbox against the
running one was not measured, the top's bench check was not run, and the
specification is unchanged.

Fourth round
------------

Release 1.2 changes the top's RTL patch in three places. Each was traced in
the project's simulator on a copy of the RTL with printouts added, and the
committed RTL was then run in both simulators.

The mode bit
~~~~~~~~~~~~

The ECO of release 1.1 missed setup at SS by 36.8 ps on five endpoints in
the SKP coordinators, every one starting at ``u_regs.ctrl_reg[1]``
(``CTRL.x2``) on ``tx_clk_div2`` (Functional ECO of the routed top, Second round of the SKP fix). The
coordinators run on ``tx_clk_div4``, so their command logic had half its
cycle. Each coordinator now takes ``CTRL.x2`` into a register of its own on
``tx_clk_div4`` and uses only that copy. The deskew's ``marker_in`` and
``marker_out`` lost their mode term as well, since they feed the
coordinators' cones combinationally. Every register that they reach is
cleared in x1, so they need none. The path from ``ctrl_reg[1]`` now ends at
one register. The coordinators follow a change of the mode one
``tx_clk_div4`` edge after the deskew, and the specification now requires
``CTRL.x2`` to change only while the tracker is disabled.

This went in first on its own (commit 2db645c). The top's bench check on it
(``build/so_1``) gave the same result as on release 1.1 (``build/so_0``)::

    OPEN  bench        18 of 19 items passed, 444 s
            fail run/test=load_stream: BENCH FAIL: 77 failed checks, first: tx lane 2: gap in the transmit stream

The ECO was not synthesized, routed or timed again. The build folder of this
change holds no lane views, so ``make eco-synth`` could not run, and the
36.8 ps miss stays open until the ECO is rebuilt.

The running lane's stream
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 held a running lane from its returning partner's first word to
the load, which cut its stream at every return. The third round kept the
running lane's delay, but the delays then grew from one return to the next.
This round keeps the third round's load and adds the missing step. At the
load the running lane keeps its delay, and the returning lane takes
``d_U + k`` or ``d_U - k`` and starts at its own paired marker. The delay
that both lanes then carry beyond the skew is drained while the pair runs.
Each step deletes one SKP unit from both streams at the same set (the first
SKP word of a 10 GT/s block, or a whole 5 GT/s set) and shortens both lines
by one cycle, until the later lane is back at 0. Both lanes count the units
that they read from the load on, and a step names the unit after the newest
one read, so they take the same set. At 5 GT/s a skipped empty slot goes
with every four deletions, since a set is 1.25 cycles of the transmit lane.
The paired set and the one after it are left alone, and a 10 GT/s block that
its lane shortened offers no unit, so no set carries two actions.

Where the returning lane comes back later than the running lane's delay
allows, it cannot take the offset. Both lanes then restart from training
delays at a marker that both count as the first one that the running lane
has not yet sent. That cuts the running stream, but both gearboxes start
together on one set.

The first version took units from the paired set on. In the ``joint_flush``
run both lanes then deleted the deferred set right behind the paired one,
and the run's check counted it as a deletion of the running lane alone. A
second version cleared the unit of a 5 GT/s set whenever a deletion event
followed, which is meant for a late 10 GT/s deletion within a block. In the ``skew`` run one
lane then dropped a set that the other kept::

    FAIL 40616.800 ns: tx lanes 2 and 3: SKP set 15640 has 1 and 0 units

A third version cleared both lines at a restart and started each lane at
the first marker written after the load. With a deferred set 11 cycles
behind the paired one, that marker belonged to different sets in the two
lanes, and the connector pair started a SKP interval apart (traced copy of
the ``skew`` run)::

    53724 ns  u_deskew_connector found 01
    54368 ns  u_deskew_connector found 10

Counting the markers in both lanes from the load on gives one set
(``found 11`` at 53724 ns). A fourth version let every marker that left a
waiting line through to the crossbar, so the running lane sent a marker
word twice after a restart, and the connector pair stood 6.4 ns apart in
the ``skew`` run. It was found by reading the code. Only the marker that
ends the wait now passes, and the figure fell to 3.2 ns. All four were fixed
before the runs below.

In the ``load_stream`` run every load kept the running lane's delay, and a
copy of the testbench that prints the pair figures after each trial showed
the pair at most 0.8 ns apart at the pins. The running rx lane 0 kept 17
cycles at every load. Rx lane 1 loaded at 1 or 2 cycles,
and the drain then took both down by that much::

    note 7538.880 ns: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 11000011 before, 1100000f after
    note 19253.280 ns: rx_rst_n1 at symbol 100 of the SKP interval: DESKEW 11000011 before, 11000010 after

In the ``skew`` run (traced copy) 9 of the 12 loads with a running lane kept
its delay. The largest drain, after the skew was cut to 17 cycles, took the
connector pair from 15 and 28 cycles to 2 and 15 in 13 steps (36.6 to
40.1 us), when the next receive reset of rx lane 2 ended it. The other 3
loads restarted, each with the returning lane 1 or 2 cycles later than the
running lane's delay allowed::

    u_deskew_connector load keep0=0 keep1=0 held=01 delays 0 15 -> 0 17 fresh 0 17

.. list-table:: Top's bench, release 1.1's RTL with the mode register (before) and release 1.2 (after)
   :header-rows: 1

   * - run
     - before
     - after
   * - ``load_stream``
     - FAIL, 77 checks, ``tx lane 2: gap in the transmit stream`` at 6160 ns
     - PASS
   * - ``skew``
     - PASS
     - FAIL, 4 ``DESKEW`` checks at 37610 and 37626 ns, during a drain
   * - ``deskew``
     - PASS
     - FAIL, 2 ``DESKEW`` checks at 6298 ns, during a drain
   * - ``joint_flush``
     - PASS
     - FAIL, 1 check at 58052 ns (below)
   * - the other entries
     - PASS
     - PASS
   * - ``skew``, pins, 5 GT/s close sets (tx lanes 0 and 1, tx lanes 2 and 3)
     - 2.4, 4.0 ns
     - 3.2, 4.8 ns
   * - ``skew``, pins, 10 GT/s blocks back to back
     - 2.0, 1.2 ns
     - 2.0, 1.2 ns
   * - ``skew``, running rx lanes 0 and 3 in the long resets, 5 GT/s
     - 12 to 14, 10 to 12 words
     - 12 to 14, 10 to 12 words
   * - ``skew``, the same at 10 GT/s
     - 11 to 15, 7 to 12 words
     - 11 to 14, 9 to 13 words

The sign-off check ran as ``signoff run signoff/rtmr_1_2.toml --only bench``
(before ``build/so_1``, after ``build/so_7``), and the project's simulator
ran every entry as in the tools notes. Both simulators gave the same
failures and the same figures after the change. The summary of
``build/so_7``::

    FAIL  bench        16 of 20 items passed, 459 s
            fail run/test=skew: BENCH FAIL: 4 failed checks, first: DESKEW lane 0 delay 25, expected 17.0 within 5.5 cycles (FILL 0b0a0c0d)
            fail run/test=u3,warm_reset,joint_flush,relearn_fill: BENCH FAIL: 1 failed checks, first: rx_rst_n1 at symbol 100 of the SKP interval: rx lane 0 took a SKP  deletion alone on set 10898, 18 symbols behind a set that it carried, which only a joint command reaches
            fail run/test=deskew,lane_map_x2: BENCH FAIL: 2 failed checks, first: DESKEW lane 0 delay 17, expected 7.9 within 3.0 cycles (FILL 0b0b0b0b)
            fail pending/run/test=load_stream: nothing fails under the pending row rtmr_1_2:bench:run/test=load_stream: remove the row

The lane configuration's bench check (``signoff run signoff/lane_1_2.toml
--only bench``, ``build/so_8``), which runs the same bench, read ``13 of 17
items passed`` with the same three failing entries and the same request to
remove the pending row of ``load_stream``.

The ``DESKEW`` checks take the later lane at 0 right after the pair follows
again, while the drain is still under way. The specification now gives the
drain's bound and what ``DESKEW`` reads during it, and the checks are the
testbench's to change. The ``joint_flush`` failure is a joint deletion that
was commanded just before rx lane 1 was reset. Lane 0 then took it alone on
the deferred set, as SKP coordination allows, and release 1.1's hold had
kept that set off the pins. In the trace of the second trial::

    13484 ns  u_skp_coord_host joint delete seq 0 0 fills 13 13
    13555 ns  u_deskew_host broken 10
    14105 ns  u_skp_coord_host read 01 seqs 0 0

The test plan now asks that check only of sets that both lanes carried. A
copy of the testbench with ``DESKEW`` checked once the drain has ended and
that ``joint_flush`` check limited to sets that both lanes carried passed all
twelve entries in the project's simulator. On an earlier version of the
restart its changed timing made ``deskew`` fail one check at 5 GT/s, after
a skew change while both lanes run, which loads as in release 1.1::

    FAIL 18419.680 ns: DESKEW lane 0 delay 11, expected 14.2 within 3.0 cycles (FILL 0c0c0c0c)

Release 1.1 read 10 cycles at the same point with the fills a word apart,
which that check's margin then allowed, so the check has little margin at
5 GT/s. That copy is a trial and not the testbench. Its build in the other
simulator did not finish within 28 minutes on the shared machine, so it ran
in the project's simulator only. The returning lane's fresh gearbox against the running
lane's was not derived, and the pin skew after a load that kept the running
lane's delay rests on the runs above.

.. list-table:: Cases of the rule and the runs that reach them (release 1.2, both simulators, committed testbench)
   :header-rows: 1

   * - case
     - run
     - outcome
   * - short reset of the later lane, running lane kept at 17 cycles
     - ``load_stream``, four trials
     - running stream whole, drain of 1 or 2 cycles
   * - short reset of the earlier lane, running lane at 0
     - ``relearn_fill``, six resets of rx lanes 0 and 3
     - PASS, no drain needed
   * - long resets of both pairs, and a reset of each lane alone
     - ``skew``, ``lane_resets_x2``, ``return_fill``, ``pair_restart``
     - PASS but for the ``DESKEW`` checks of ``skew``
   * - reset within a close group of sets
     - ``joint_flush``, ``load_stream`` (symbols 60 to 120 of the interval)
     - one ``joint_flush`` check against release 1.1's rule, above
   * - returning lane later than the running lane's delay allows
     - ``skew`` (three restarts)
     - pair within the bound after each (3.2 ns at most in that part)
   * - no partner in range
     - none
     - by the rule only the returning lane stays idle, since a running lane
       is no longer held; not run
   * - both rates and both signs of 5,600 ppm
     - ``skew``, ``return_fill``, ``fill_gap``
     - PASS but for the ``DESKEW`` checks of ``skew``

The third known limitation
~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the testbench ran ``return_fill``'s conditions at 5 GT/s: host
pair at +5,600 ppm and connector pair at -5,600 ppm, the nominal interval,
3 cycles of skew, rx lanes 1 and 2 reset for 300 ns three times about 14 us
apart and then for 20 us. Release 1.1's RTL with the mode register and
release 1.2's both took the fast running lane to 18 words after the third
short reset, and the slow one to 18 words at -5,600 ppm::

    FAIL 39668.480 ns: 5 GT/s, host +5,600 ppm, short reset 2: FILL 08090e12, rx lane 0 at 18 words, expected 7 to 17

The trace (Known limitations in the specification) shows the host pair at
16 and 14 words before the third reset, with a joint deletion at every set,
which only holds the pair where it stands. The reset then leaves rx lane 0
three sets without an action, from the refill of rx lane 1 to two sets after
the paired one, and it climbs to 18. One deletion a set wins back about 0.1
symbol of the 1.9 that a set interval drifts, so nothing brings it down
again. The cause is the lane's action of one word a set. The sets without an
action are those that the pairing rule needs, and the ECO cannot change the
lane.

One change in the top was tried and dropped. Lone steering decides the
lane's next set at its start and two sets ahead at each read, so the set
after the next has no lone command. Deciding it in the cycle after the start
changed nothing in this case, because a joint command already covered that
set, and the other runs gave the same results with and without it.

Not run
~~~~~~~

* ``make eco-synth`` and the ECO's layout, timing and equivalence, since the
  lane views are not in this build folder. The setup miss is therefore still
  open. The synthesis tool, run by hand on each module with the project's
  synthesis script, no constraints and the SRAM as a black box, gives the
  deskew 2,036 cells (269 registers) against 925 (126) in release 1.1, for
  each of the two instances, and the SKP coordinator 778 cells (111
  registers) against 774 (110). Most of the growth is the unit flags and the
  second read select on the presence and unit flags, which the drain needs.
  These are estimates of the modules alone.
* Coverage, mutants and gate-level simulation of the new RTL.
* A run of the testbench for the restart at the load, and for the review
  case above, which is a copy of the testbench.

Fifth round
-----------

A review of release 1.2's drain (design review, FR-14 to FR-19) found two
faults that break a running lane's stream, and the timing of the ECO found
the mode bit's path into the lanes short by about 1 ps. This round changes
only the deskew.

Cause and fix
~~~~~~~~~~~~~

The drain took the later lane back to 0, so a lane that returned a cycle
later than at the previous load could not take the offset and restarted
both lanes. The fill spread of a return is up to 5 words, 5 cycles at
10 GT/s and 12.5 at 5 GT/s. Training, restarts and the drain now leave the
later lane at a margin of 5 or 13 cycles, or at what the range leaves.

At 5 GT/s a drain that stopped within its group of one slot and four sets
left 4 to 16 bits in both gearboxes, and only the running lane kept them.
The drain now starts only whole groups and ends with the later lane at 13
to 17 cycles.

With the margin in place the ``deskew`` run failed in a copy of the
testbench whose drain checks follow the new end level. At 5 GT/s a slip of
rx lane 1 left both lanes running, the pair measured again and the load
changed both delays (15 and 13 to 13 and 26 cycles). The cleared presence
bits broke both streams, tx lane 3's gearbox started again in mid-stream at
48 bits, and it ran empty about 450 ns later::

    FAIL 39069.600 ns: tx lane 3: gap in the transmit stream

At 5 GT/s such a load now restarts both lanes at a common marker, as a load
that cannot keep a running lane's delay already did. The wait before the
common marker takes the larger rise of the two running delays. Release 1.2
reached that point of the run by another path (rx lane 1's stream broke and
returned), so whether it can meet the same case was not traced. A first
version restarted at both rates. On the committed testbench the ``deskew``
run's 10 GT/s recovery window then expired, because the restart waited
about 350 ns for its common marker where the presence clear had resumed the
streams after about 25 cycles (``build/so_3``)::

    FAIL 60584.800 ns: tx lane 2: no steady traffic from rx lane 0 after rx lane 1 16 cycles later (    in sync, 158 units matched since, last common SKP set 4488: 4 and 4 units, 1.6 ns apart)

At 10 GT/s the presence clear therefore stays, since the start level there
covers a break in mid-stream.

The deskew takes ``CTRL.x2`` into a register of its own on
``tx_clk_div4``, as the coordinators do, so its selects into the lanes no
longer start from the half-cycle path. The deskew and the coordinators now
follow a change on the same edge.

The unpaired pair at +5,600 ppm (FR-16), the drain's duration and the SKP
content at the pins (FR-17), the unit counts (FR-18) and the repeated set's
marker (FR-19) are stated in the specification, with no change.

Runs
~~~~

The reviewer's four trials ran again in the project's simulator on the
reviewer's copy of the testbench with this RTL (``build/trial5``). The logs
do not record the trials' plusargs, so they were taken from the trial task
and the findings (``+test=repeat_return`` with ``+host_ppm=5600``,
``+host_ppm=5600 +slip=-20 +levels``, ``+rate10 +skew_cycles=3
+host_ppm=-5600 +reset_lane=0 +resets=4`` and ``+host_ppm=-5600``). The first
loads fall within a few ns of the reviewer's, which suggests the same
stimulus. The slip trial now reads::

    TRIAL 22790.8 ns host load: held 10 delays 30 17 -> 30 19 restart 0, marker levels tx2 52 tx3 64
    note 29618.880 ns: return 2 of rx lane 1 at symbol 60: DESKEW 1e0d111e before, 1e0d0e19 after

which is one group of five steps, from 30 and 19 cycles to 25 and 14.

.. list-table:: Release 1.2 (before) and this round (after)
   :header-rows: 1

   * - run
     - before
     - after
   * - trial, 5 GT/s, +5,600 ppm, rx lane 1 returning five times
     - ``delays 15 0 -> 16 0 restart 1``, ``tx lane 2: gap`` at 15392 ns
     - every load kept, PASS
   * - the same at -5,600 ppm
     - ``delays 14 0 -> 15 0 restart 1``, ``tx lane 2: gap`` at 40841.6 ns
     - every load kept, PASS
   * - trial, 10 GT/s, 3 cycles of skew, -5,600 ppm, rx lane 0 returning four times
     - ``delays 0 0 -> 0 1 restart 1``, ``tx lane 3: gap`` at 39299.2 ns
     - every load kept, PASS
   * - trial, 5 GT/s, the returning line 2 symbols earlier each time, tx lane 2's level at the markers
     - 40 to 88 bits, 6.4 ns at the pins, a word dropped at 40432.4 ns
     - 40 to 52 bits, at most 3.2 ns at the pins, PASS
   * - ``DESKEW`` after training with no skew, 10 GT/s
     - 0
     - 5 on both lanes of a pair
   * - the top's bench check, items passed
     - 19 of 20, ``load_stream,short_resets`` the known miss (``build/so_b6``)
     - 15 of 20 (``build/so_4``), below
   * - copy of the testbench with the drain checks at the new end level, project's simulator
     - not run
     - 11 of 12 entries, ``load_stream,short_resets`` failing only on the known rx lane 0 at 18 words (``build/sim5``)

The before column of the trials is the reviewer's logs in
``/var/cache/rtmr-review/trial``. The copy of the testbench in
``build/sim5`` differs from the committed one in three checks
(``build/scratch_bench.diff``): the drain's loop ends at the new end level
(5 cycles at 10 GT/s, 13 to 17 at 5 GT/s after whole groups), the step count
follows the new table of Drain, and ``DESKEW`` with no skew may read 5 to 8.
The testbench itself is the test author's, and it still expects the later
lane at 0.

The top's bench check on the final RTL (``signoff run signoff/rtmr_1_2.toml
--only bench``, ``build/so_4``) fails four entries, and every failed check
is one that expects the later lane at 0::

    FAIL  bench        15 of 20 items passed, 511 s
            fail run/test=skew: BENCH FAIL: 9 failed checks, first: DESKEW 1e05061e: lanes 0 and 1 still at 30 and 6 cycles 14 SKP sets after 30 and 6, drain bound 13 sets
            fail run/test=deskew,lane_map_x2: BENCH FAIL: 16 failed checks, first: DESKEW 0a050508: lanes 0 and 1 still at 8 and 5 cycles 14 SKP sets after 8 and 5, drain bound 13 sets
            fail run/test=registers,elastic_counts: BENCH FAIL: 4 failed checks, first: DESKEW lane 0 reads 5 with no skew
            fail run/test=load_stream,short_resets: BENCH FAIL: 41 failed checks, first: rx_rst_n1 at symbol 90 of the SKP interval: DESKEW 1e0d0f1e: lanes 0 and 1 still at 30 and 15 cycles 30 SKP sets after 30 and 15, drain bound 29 sets

The ``skew`` run also stops on its watchdog after the drain checks, so its
later parts were not checked by this bench. The pending row of
``run/test=load_stream`` matches no entry, as before. Of the last entry's
failed checks, 38 ``rx lane 0 at 18 words`` checks are the known third
limitation. The copy of the testbench in ``build/sim5`` runs the same
entries to their end, and there every entry passes except
``load_stream,short_resets``, whose 40 failed checks are all that limitation.
The project's simulator gave the same failures and counts on the committed
testbench (``build/sim5o``) as the sign-off check.

Synthesis of the deskew module alone (the project's synthesis script, a
3.2 ns clock, the SRAM wrapper as a black box, ``build/cells``) gives 2,417
cells and 270 registers against 2,275 and 269 for release 1.2, for each of
the two instances. These are estimates of the module alone.

Not run
~~~~~~~

* ``make eco-synth`` and the ECO's layout, timing and equivalence, since the
  lane views are not in this build folder. The 1 ps miss of FP-15 is
  therefore not shown closed.
* The testbench runs for these findings, which the test author writes, and
  coverage, mutants and gate-level simulation of this RTL.
* The copy of the testbench in ``build/sim5`` and the reviewer's trials ran
  in the project's simulator only.
* FR-16 was not reproduced, before or after.
