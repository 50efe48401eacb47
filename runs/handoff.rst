Hand-off views and their checks
===============================

The top is handed to chip integration as a hardened block with its four
lanes and four SRAMs inside. Besides the files that the flow writes, the
hand-off holds a LEF abstract of the top and a timing view at each of the
slow, typical and fast corners, each written in a session of its own from
flat timing of both levels' routed netlists and parasitics, with
constraints without ``set_driving_cell`` or ``set_load``.

The skew figures below are from the routed flow databases of commit
``23289d1`` (``make skew-report CHECK_STAGE=routed``), the view check's from
those of ``35ef9e5``, not from the sign-off run. Every figure that ends
at or passes through an SRAM rests on its typical-only view with a 10%
derate and is an estimate.

Abstract against the final DEF
------------------------------

The check reads the LEF macro and the DEF's outline, pins and the metal
layers of its wires, and compares outline, each pin's direction, use,
layers and shapes, the supply pins, and the obstructed layers against the
routed ones. The first version read the whole DEF into one string and ran
its expressions over the 13 MB net section, which had not finished after an
hour. It now reads the DEF line by line and keeps only the pin statements
and the layer names of the wires. It takes 1.3 s.

.. code-block:: text

   outline 325.188 by 63.450 um
   pins 233 of 233, with 293 shapes
   supply pins VDD (power, M7), VSS (ground, M7)
   obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, RVTN, RVTP, wires of the layout on M1, M2, M3, M4, M5, M6, M7
   PASS abstract

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - view of the routed top
     - PASS
   * - one pin shape moved by 44 nm
     - FAIL, pin ``axi_araddr[0]``: 1 of the DEF's 1 shapes missing from the LEF
   * - an unknown statement in a pin
     - FAIL, the LEF cannot be read
   * - LEF missing
     - FAIL, the LEF cannot be read
   * - DEF cut off at 6 MB
     - FAIL, the DEF ends inside NETS

Timing views against flat timing
--------------------------------

Each view is compared at zero input transition and with no load beyond the
output's own net with the flat timing of both levels' routed netlists and
parasitics at its corner. The compared figures are setup and hold at every
input, clock to output early and late at every output, and the clock tree
latency from each clock port, within 1% or 0.5 ps. Each lane view is also
compared in the same way with the routed lane alone, timed with the flow's
constraints from which it was written.

The first views of the top differed from flat timing at 440 to 474 arcs a
corner (10 to 20 ps of clock to output, of one sign at the top's own
outputs and the other at the lanes'). Three faults lay behind this, and none
of them in the lane views, which match the routed lane within 0.92 ps at
every corner:

* The flat timing read one SPEF for each level. The timer looks up a net
  that crosses a lane's edge on its top part only, so every such net lost
  the wire and pins beyond the edge (for example 3.2 fF of tx_clk pin load
  of each lane, and the top's loads of every lane output).
  ``scripts/flat_spef.py`` now joins the two levels at the lanes' pins into
  one file (576 crossing nets), which the flat check, the clock check, the
  skew report and this check read.
* The check set a zero load on every output over the constraints' 3 and
  5 fF. Once parasitics are read, the timer keeps the earlier load, so the
  flat outputs carried it (``axi_awready`` 5.34 fF against 0.34 fF). The
  constraints are now read without ``set_load`` and ``set_driving_cell``.
* The top's views were written from the top with the lanes as timing
  views. For arcs through a lane the writer gave up to 38 ps less than the
  same session's own timing (``phy2_tx_data[3]`` clock to output late rise:
  923.8 ps in the view, 962.4 ps in the session, 961.9 ps flat). The top's
  views are now written from the flat design, with the flat check's
  constraints, by ``flow/rtmr/flat_view.tcl``.

The reset inputs' setup arcs and the six ``scan_out`` arcs that the old view
had and the flat timing lacked were faults of the check, not of the view.
The resets reach the catch flops of both clocks, and the check took only the
worst path of the recovery path group, which ended on the other clock, so
it now searches the whole group for the reset inputs. The functional
constraints take the scan ports out of setup. A Liberty view has no modes
and keeps those arcs, which shift mode needs, so both the view writer and
the check take those two exceptions off. The view writer notes that it
leaves out exceptions with ``-through`` or ``-to``, which can only make an
arc tighter than the flat figure.

``make check-views`` on the routed layouts of ``35ef9e5`` (views written by
``make views-rtmr`` at commit ``34e586b``):

.. code-block:: text

   top, SS
   arc                        compared   worst (ps)  where
   rising_edge early             200         0.97  scan_out[0] rise, view 761.5 flat 760.5
   rising_edge late              200         1.75  scan_out[0] rise, view 800.1 flat 798.4
   hold_rising                   194         0.88  axi_awaddr[8] fall, view 515.1 flat 514.2
   setup_rising                  207         0.29  axi_bready rise, view -303.1 flat -303.4
   max_clock_tree_path late       10         0.14  tx_clk fall, view 673.0 flat 672.9
   min_clock_tree_path early      10         0.10  tx_clk fall, view 607.6 flat 607.6
   PASS view timing SS

   lane, SS
   setup_rising                  142         0.92  test_mode rise, view 331.4 flat 330.4
   rising_edge late              144         0.73  phy_tx_ctrl[3] fall, view 460.5 flat 459.7
   PASS view timing SS

   PASS abstract, PASS at SS, TT and FF for the lane and the top
   PASS check-views

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - top view at SS as written
     - PASS
   * - the same view with the early rise clock to output of ``axi_awready``
       raised by 1% plus 0.5 ps (744.52 to 752.48 ps in the table)
     - FAIL, ``axi_awready rising_edge early rise from tx_clk: view 752.5 ps,
       flat 744.3 ps``, and no other arc

The joined parasitics also moved the flat figures of the other checks.
``make check-flat CHECK_STAGE=final`` still passed, with the least transmit
setup at 7.1 ps (was 20.8 ps), and ``make check-clocks CHECK_STAGE=final``
read 598.8 ps of tx_clk insertion at lane 3's pin registers, over 595 ps.
The delay line's target was lowered from 586 to 579 ps, see the release
record for the figures of the rebuilt top.

Lane inputs at the top against flat timing
------------------------------------------

The lane's timing view relates every input to the lane's ``tx_clk`` or
``rx_clk`` pin. The view writer gives each setup arc as the data path less
the capture register's clock latency plus its setup time, without clock
uncertainty, and the top then applies the uncertainty of the clock at the
lane's pin. Where the lane captures an input on ``tx_clk_div2`` (48 ps) or
``tx_clk_div4`` (96 ps), the top's sign-off therefore allows only the 24 ps
of ``tx_clk``. The arc comparison above sets every uncertainty to zero on
both sides, so it passed on release 1.2 while flat timing missed by
68.1 ps at ``u_lane3/txq_valid``.

``make check-views`` now also times every lane input of the top in two
sessions a corner. The first reads the top's routed netlist and parasitics
with the lane views and the functional constraints, as the top's sign-off
does, and the second times the flat design of both levels with the
constraints of the flat check. For each pin the worst setup and hold slack
of a rising and of a falling input is compared, in the flat design at the
pin's loads inside the lane. A figure fails where the slack with the views
exceeds the flat slack by more than 1% of the data path's delay from its
startpoint to the pin, or 0.5 ps, or where only the flat design has a path.
Each failing pin is listed once per check, at its edge with the least flat
slack, with the flat worst path and the clock that captures it. The PHY
receive pins are left out, because the top bounds them only from its ports
to the lane's pins and leaves the rest of the budget to the lane level.
Both sessions use the flow's parasitics and the constraints without
``set_driving_cell`` and ``set_load``.

Release 1.2
~~~~~~~~~~~

Run on release 1.2's built files (the build folder of a clean run of
``8088323``), the check took 13 min 20 s. The lane input sessions ended
after 4.6 min, well inside the top's arc sessions.

.. code-block:: text

   make check-views CHECKS=build/checks_v \
       HANDOFF_LANE_RESULTS=$R/rtmr_lane/results/asap7/rtmr_lane/base \
       HANDOFF_RTMR_RESULTS=$R/eco/results/asap7/rtmr/eco \
       HANDOFF_LANE_VIEWS=$R/rtmr_lane/views \
       HANDOFF_SRAM_VIEW=$R/rtmr/views/fakeregfile_32x46.lib \
       HANDOFF_RTMR_DEF=$R/eco/final/rtmr.def RTMR_VIEW_DIR=$R/eco/views

   check  compared  optimistic  worst (ps)  where
   setup       424         104       143.5  u_lane2/tx_rst_n rise, views +2936.6 ps flat +2793.0 ps
                                    -728.0  u_lane1/txq_word[24] rise, views +55.1 ps flat +783.1 ps
   hold        432           2         2.8  u_lane0/ctl_x2 rise, views +449.3 ps flat +446.5 ps
                                     -14.1  u_lane2/txq_word[13] fall, views +354.1 ps flat +368.2 ps

   fail: u_lane3/txq_valid setup fall: views +5.6 ps from u_clkgen.div_reset_reg$_DFFE_PP_, flat -66.4 ps
         from u_clkgen.div_reset_reg$_DFFE_PP_ to u_lane3/u_tx_encode.word_valid$_SDFF_PP0_ on tx_clk_div4,
         72.0 ps optimistic, limit 5.2 ps
   fail: u_lane0/txq_valid setup fall: views +22.4 ps ..., flat -49.6 ps ..., 72.0 ps optimistic, limit 5.0 ps
   fail: u_lane2/txq_valid setup fall: views +59.2 ps ..., flat -12.8 ps ..., 72.0 ps optimistic, limit 4.5 ps
   fail: u_lane1/txq_valid setup fall: views +36.9 ps from u_regs.lane_map_reg[2]$_SDFFE_PP0P_, flat +3.6 ps
         from u_clkgen.div_reset_reg$_DFFE_PP_ ..., 33.4 ps optimistic, limit 4.5 ps
   fail: u_lane1/ctl_x2 hold fall: views +244.2 ps ..., flat +242.8 ps ... on tx_clk_div2, 1.4 ps optimistic, limit 0.9 ps
   fail: u_lane3/ctl_rate_10g setup rise: views +747.7 ps ..., flat +723.7 ps ... on tx_clk_div2, 24.0 ps optimistic, limit 5.0 ps
   fail: u_lane0/rx_rst_n setup rise: views +3066.8 ps from rx_rst_n0, flat +2923.4 ps from rx_rst_n0
         to u_lane0/u_clkgen.u_rx_reset_tx_sync.catch_reg$_DFF_PP0_ on tx_clk, 143.4 ps optimistic, limit 0.5 ps
   FAIL lane inputs SS
   ...
   PASS abstract, PASS view timing at SS, TT and FF for the lane and the top
   FAIL lane inputs SS, TT and FF
   FAIL check-views: 7 of 10 parts passed

The slow, typical and fast parts each list 57 failing pins and checks
(``$R`` is ``/var/cache/rtmr-release12``, and the full reports are in
``build/checks_v/views/inputs_*.txt``).

.. list-table:: Optimism of the views at the failing pins, in ps, four lanes each
   :header-rows: 1

   * - pins
     - captured on
     - SS
     - TT
     - FF
   * - ``txq_valid``, setup
     - ``tx_clk_div4``
     - 33.4 to 72.0
     - 63.2 to 71.9
     - 72.0
   * - ``rxq_skp_cmd_valid``, ``rxq_skp_cmd_insert``, ``rxq_skp_cmd_seq[3:0]``, setup
     - ``tx_clk_div4``
     - 72.0 to 72.1
     - 72.0
     - 72.0
   * - ``ctl_rate_10g``, ``ctl_x2``, ``ctl_tx_idle``, ``ctl_tx_lfps``, ``ctl_u3``, setup
     - ``tx_clk_div2``
     - 20.9 to 24.0
     - 22.0 to 24.1
     - 22.6 to 24.0
   * - ``tx_rst_n``, ``rx_rst_n``, setup
     - ``tx_clk``
     - 143.4 to 143.5
     - 99.7 to 100.0
     - 75.3 to 75.5
   * - ``ctl_x2`` of lane 1, hold
     - ``tx_clk_div2``
     - 1.4
     - 1.0
     - 0.8

The first three rows are the fault that the check was written for. Their
optimism equals the difference between the capture clock's setup
uncertainty and that of ``tx_clk``, 72 and 24 ps. At ``u_lane1/txq_valid``
the worst path with the views starts at another register than the flat
one, so the difference is smaller. Every lane input whose setup the
functional constraints time on a divided clock fails at every corner,
except ``txq_word``, where a ``tx_clk_div2`` register of the top
(``u_regs.lane_map_reg``) gives the worst path with the views.
The views time that path in one ``tx_clk`` cycle and flat timing in two,
which makes them 728 ps pessimistic there.

The reset rows have another cause. The top bounds the reset ports to the
lanes' pins with 3,000 ps and ``-ignore_clock_latency``, as the lane bounds
its own reset ports, but the view's recovery arc at the lane's pin already
holds the lane's clock latency to the catch registers as a credit, so the
top's bound no longer ignores it.

The hold row is the view's pin capacitance. At lane 0's ``ctl_x2`` the
top's last driver sees 3.24 fF with the view and 2.91 fF in the flat
design, where the lane's wire is distributed, so the data arrives 2.1 ps
later with the view. Lane 1's figure, the only one over its limit, was not
traced and is taken to have the same cause.

The lane's views were not changed. The writer has no uncertainty in its
arcs and leaves out exceptions with ``-to``, so the model cannot be written
once for each capture clock and merged. In the lane alone every data input
reaches registers of one capture clock, so a fixed addition to each pin's
setup arcs would be exact there, but ``scan_en`` and ``test_mode`` reach
all five clocks, and the same view serves scan shift, where every clock has
300 ps of setup uncertainty. The check therefore stays as the guard, and
this run is its only run so far, on views that fail it.

Not covered: the comparison takes the worst path of each pin and edge, so an
optimistic path behind a worse, pessimistic one at the same pin is not seen
(``u_lane1/txq_valid`` above shows the effect). The top's own views have
the same relation at its inputs captured on ``tx_clk_div2``, which chip
integration will time with its own ``tx_clk`` uncertainty, and no check
covers them. The check was run only with the flow's parasitics, not the
sign-off run's.

Release 2.0
~~~~~~~~~~~

On release 2.0's routed layouts (the top of ``layout_2_0.rst`` with the
lane of release 1.0, flow parasitics) the check failed in four of its ten
parts before this change: the three lane input parts, with 214 failing
pins and checks at each corner, and the top's view part at SS, TT and FF
(3 to 5 AXI4-Lite arcs). Three causes lay behind them.

* The view writer relates every input to the clock port that its capture
  clock comes from, and gives each setup arc as the data path less the
  capture latency plus the register's setup time. The top then applies the
  port clock's uncertainty, 24 ps, where ``tx_clk_div2`` has 48 ps and
  ``tx_clk_div4`` 96 ps.
* The lane and the top bound the reset inputs with 3,000 ps and
  ``-ignore_clock_latency``. The view's recovery arc at the lane's pin
  already held the lane's clock latency to the catch registers as a credit
  (138.5 ps at SS), and the arc varied with the clock pin's transition as
  that latency does.
* The layout tool, which writes the top's views, times the AXI4-Lite
  handshake inputs apart from the timer of the sign-off and the checks.
  On ``axi_bready`` to ``u_regs.arready_reg`` at FF its ``AO32x1`` stage
  takes 11.5 ps where the timer gives 17.6 ps, so the view's hold arc was
  6.4 ps larger than flat timing's.

The view writers now set every setup and hold arc from the writing
session's own timing of each input against each of its endpoints
(``flow/view_arcs.tcl``). An arc takes the capture clock's uncertainty
beyond that of the port clock it names, so the top with the views applies
exactly the capture clock's, and an input that the constraints bound with
``-ignore_clock_latency`` gets an arc of data path and check alone, with
its values at zero clock transition along that axis. Each uncertainty is
measured in the session, from the worst paths that the clock captures with
and without it. The lane's views are corrected in the layout tool's
session that writes them. The top's are set from flat timing of both
levels in the timer (``flow/rtmr/view_inputs.tcl``), after the layout tool
has written them. The view check's own figures for inputs follow the same
rule, so its view parts compare each arc with the flat figure that the
level above needs.

Shift mode gives every clock 300 ps of setup uncertainty and no divided
clock, so there the lane's arcs are up to 72 ps pessimistic at 10 ns.
Writing the top's views now takes about 9 minutes, and ``make handoff``
took 19 min 41 s in all on four cores.

.. list-table:: The view check by part and pin group, optimism of the views in ps, release 2.0's layouts
   :header-rows: 1

   * - part, pins
     - captured on
     - before, SS / TT / FF
     - after, SS / TT / FF
   * - lane inputs, ``txq_valid``, ``txq_word``, setup
     - ``tx_clk_div4``
     - 72.0 / 72.0 / 72.0
     - 0.1 / 0.1 / 0.0 at most
   * - lane inputs, ``rxq_skp_cmd_*``, setup
     - ``tx_clk_div4``
     - 72.1 / 72.0 / 72.0
     - 0.1 / 0.1 / 0.0 at most
   * - lane inputs, ``ctl_*``, setup
     - ``tx_clk_div2``
     - 24.0 / 24.0 / 24.0
     - 0.1 / 0.1 / 0.0 at most
   * - lane inputs, ``tx_rst_n``, ``rx_rst_n``, setup
     - ``tx_clk``
     - 143.5 / 100.0 / 75.5
     - 0.1 / 0.1 / 0.0 at most
   * - lane inputs, ``ctl_x2``, hold
     - ``tx_clk_div2``
     - 3.1 / 2.0 / 1.5
     - 3.1 / 2.0 / 1.5
   * - top's views, AXI4-Lite inputs, largest difference
     - ``tx_clk_div2``
     - 11.7 / 8.4 / 6.4
     - 0.00 / 0.00 / 0.00
   * - lane's views against the lane alone, largest difference
     -
     - 0.92 / 0.79 / 0.65
     - 0.92 / 0.78 / 0.67
   * - parts passed
     -
     - 4 of 10
     - 7 of 10

The setup rows give the most optimistic setup figure over all 424 compared
pins and edges of a corner, since no setup figure fails now. The figures
after the change are from ``make handoff`` at commit ``684807f`` on the
same layouts, with the lane's views written anew (``make views-lane``)
and the top not laid out again (``make -o build/rtmr/synth/rtmr.v -o
build/rtmr/outline.txt handoff``, since the top's synthesis names the
lane's timing views as inputs). The top's views were written by the
layout tool within 11.65 ps of the timer at SS and then set from it.

.. code-block:: text

   check  compared  optimistic  worst (ps)  where
   setup       424           0         0.1  u_lane3/rxq_skp_cmd_seq[3] rise, views +2716.2 ps flat +2716.1 ps
                                      -4.1  u_lane0/ctl_x2 rise, views +901.8 ps flat +905.8 ps
   hold        432           4         3.7  u_lane0/ctl_x2 rise, views +468.1 ps flat +464.4 ps
                                     -14.6  u_lane2/txq_word[10] rise, views +360.6 ps flat +375.2 ps

   fail: u_lane1/ctl_x2 hold fall: views +222.7 ps ..., flat +221.2 ps ..., 1.5 ps optimistic, limit 0.7 ps
   fail: u_lane0/ctl_x2 hold fall: views +445.7 ps ..., flat +442.6 ps ..., 3.1 ps optimistic, limit 3.0 ps
   FAIL lane inputs SS

   PASS abstract, PASS view timing at SS, TT and FF for the lane and the top
   FAIL lane inputs SS, TT and FF, on ctl_x2's hold of lanes 0 and 1 alone
   FAIL check-views: 7 of 10 parts passed

The hold of ``ctl_x2`` is the one figure left, unchanged by this work. The
lane's input buffer of that pin (``input5``) stands 5.6 um from the pin,
where the other ``ctl`` inputs' buffers stand within 2 um, so the pin's
net inside the lane carries 0.86 fF behind 181 ohm. The view gives the
top's driver this net as 1.36 fF lumped at the pin, while flat timing
sees it shielded by the wire's resistance, so the data arrives later with
the view. A fix moves the buffer to the pin, which lays the lane out again,
and this was not done. Every hold slack at that pin is above 90 ps.

The lane's flow now places every input port's buffer at its pin after
global placement (commit ``d061a13``), and both levels were laid out again
from synthesis with it. ``ctl_x2``'s buffer then stands at its pin like the
others, and ``make handoff`` on that build (15 min 23 s) passes every part:

.. code-block:: text

   check  compared  optimistic  worst (ps)  where
   setup       424           0         0.0  u_lane3/ctl_x2 rise, views +866.5 ps flat +866.5 ps
                                      -0.3  u_lane2/ctl_tx_lfps rise, views +1092.5 ps flat +1092.8 ps
   hold        432           0         0.3  u_lane1/ctl_tx_lfps rise, views +252.9 ps flat +252.7 ps
                                      -5.7  u_lane2/txq_word[0] fall, views +459.6 ps flat +465.3 ps
   PASS lane inputs SS

   PASS abstract, PASS view timing at SS, TT and FF for the lane and the top
   PASS lane inputs SS, TT and FF
   PASS check-views

The typical and fast parts have no optimistic pin either (worst setup
+0.1 ps, worst hold +0.1 ps). The top's own input buffers stay where the
placer puts them. Moved to the top's pins as well, they gave the top
+5.9 ps of setup in the flow's final report against +10.9 ps without, in
two layouts of this build, and the top's views come from flat timing.

The new view check was seen to fail on the lane's view of SS as the layout
tool writes it, without the corrections: 118 setup arcs fail, among them
every ``ctl`` input by 24 ps and the resets by the lane's latency
(``tx_rst_n`` rise from ``tx_clk``: view -104.6 ps, flat +33.9 ps).

The sign-off timing of the top, which reads the new lane views
(``signoff run signoff/rtmr.toml --only timing --out build/so_views_timing``),
passed its eight checks:

.. code-block:: text

   figures: period_ns=0.8 setup_slack_ns=0.043958 hold_slack_ns=0.009785 timed_endpoints=6602 exceptions=26 excepted_endpoints=2758 max_delays_ns=3.15 multicycles=10
   SIGNOFF PARTIAL rtmr (not signed off): 8 passed

Its setup is +44.0 ps (func, SS) and its hold +9.8 ps (func, FF), as
before, since neither lies at a lane pin. With the lane views at the top
the least setup slack at a lane input is +271.7 ps at SS (``u_lane3/div_sync``)
and the least hold slack +12.1 ps at FF (``u_lane2/scan_in[0]``).

Not covered: the views' arcs and the view check's input figures come from
the same procedure, so for inputs the view parts check the writing and the
two levels' parasitics rather than an independent timing; the lane input
parts, which time the top with the views, are independent of it. Each
input arc is moved by one amount over its whole table, so its slope with
transition stays the layout tool's. The check ran on the flow's parasitics
only.

Skew through the hierarchy
--------------------------

The skew report times the flat design from the routed netlists and the
flow's parasitics at SS and FF. It lists every class of crossing register
pair among tx_clk, tx_clk_div2 and tx_clk_div4 (top registers, lane
registers and pairs between the levels) with its count, worst skew and the
pair that gives it, against 100 ps, and the skew of each domain within
each partition against 80 ps. The latter table is written only by the skew
report, so ``make check-clocks`` keeps its own checks.

Both corners pass. The SS figures follow, and at FF the worst crossing is
-24.5 ps on the same pair and the worst domain skew 24.7 ps (tx_clk_div4 in
the top).

.. code-block:: text

   crossing                                         pairs  skew (ps)  worst pair
   tx_clk to tx_clk, top to lane                        4       -4.0  u_clkgen.div_sync_reg to u_lane1/u_clkgen.div_sync_reg
   tx_clk to tx_clk_div2                              704       16.9  u_clkgen.div_reset_reg to u_regs.rresp_reg[1]
   tx_clk to tx_clk_div4                             3696       23.2  u_clkgen.div_reset_reg to u_deskew_host.line[0].presence[14]
   tx_clk to tx_clk_div4, top to lane                   4       -8.8  u_clkgen.div_reset_reg to u_lane3/u_tx_encode.word_valid
   tx_clk_div2 to tx_clk                              122       13.2  u_lane0/u_ctrl.tx_idle to u_lane0/u_tx_serial.phy_tx_ctrl[0]
   tx_clk_div2 to tx_clk_div2, lane to top             12       33.0  u_lane3/u_ctrl.sts_cdr_lock to u_tracker.cdr_lock_reg[3]
   tx_clk_div2 to tx_clk_div2, top to lane             20      -33.6  u_tracker.tx_lfps_reg[3] to u_lane3/u_ctrl.tx_lfps_port_reg
   tx_clk_div2 to tx_clk_div4                        2454       35.0  u_regs.ctrl_reg[1] to u_deskew_host.line[0].u_sram.u_ram/rclk
   tx_clk_div2 to tx_clk_div4, top to lane            804      -23.3  u_regs.ctrl_reg[1] to u_lane3/u_tx_encode.word[5]
   tx_clk_div4 to tx_clk_div2                         218       -9.7  u_deskew_host.state to u_regs.rdata_reg[5]
   tx_clk_div4 to tx_clk_div2, lane to top            468       21.8  u_lane3/u_elastic.skp_event[1] to u_regs.counters[3].deleted_count[5]
   tx_clk_div4 to tx_clk_div4, lane to lane           480      -10.9  u_lane0/u_elastic.rd_word[6] to u_lane3/u_tx_encode.word[6]
   tx_clk_div4 to tx_clk_div4, lane to top          23232       47.8  u_lane0/u_elastic.rd_word[35] to u_deskew_host.line[0].u_sram.u_ram/rclk
   tx_clk_div4 to tx_clk_div4, top to lane           1288      -58.3  u_deskew_host.line[0].u_sram.u_ram/rclk to u_lane3/u_tx_encode.word[5]

Register names are shortened here. The report also lists the receive
clocks of each lane (5.9 to 6.7 ps). The worst pairs at both corners end or
start at an SRAM clock pin, whose load comes from the typical-only view, so
those figures are estimates.

.. list-table::
   :header-rows: 1

   * - partition
     - tx_clk
     - tx_clk_div2
     - tx_clk_div4
     - rx_clk
     - rx_clk/4
   * - top, SS
     - 1.0
     - 9.6
     - 36.9
     -
     -
   * - each lane, SS
     - 5.6
     - 12.3
     - 7.1
     - 2.8
     - 3.1

The figures are skew in ps against the limit of 80 ps. The four lanes give
the same skew to 0.1 ps. On these layouts the transmit pin registers of
lanes 1 to 3 arrived on average at 572.0 to 573.8 ps at SS, under the
575 ps that ``make check-clocks`` requires. The delay line's target was
then raised from 580 to 586 ps (commit ``e874d6d``), and on the sign-off
files of that layout ``make check-clocks CHECK_STAGE=final`` reads 581.4 to
584.5 ps and a worst crossing pair of -61.6 ps at SS and passes.

A top SPEF with 200 kohm in the wire to one SRAM's clock pin made the
report fail at SS, with 3,506 ps at the top-to-lane tx_clk_div4 pairs and
3,485 ps within the top's tx_clk_div4 domain.

Dividers
--------

``make check-dividers CHECK_STAGE=final`` simulates the sign-off netlists of
the top with four lanes at zero delay, from a random two-state start of every
register drawn from each of three seeds. The transmit reset is released
after 16 to 28 tx_clk cycles and each receive reset after 16 to 40 cycles of
its own clock, each at a random point within the cycle. Every gated clock of
the top and the lanes is then compared over 64 tx_clk cycles after reset,
in U3 with the datapath gates closed, and after U3 exit, which follows
training with 24-cycle bursts. It therefore covers staggered release and U3
exit as it stands, and the testbench was not changed.

On the sign-off netlists of commit ``e874d6d`` all six simulations (three
seeds on the synthesized and on the final netlists) passed. The check does
not compare the phase of /2 and /4 after U3 exit with that before entry.

Not checked
-----------

The figures of the view check and of the skew report above are from the
routed flow databases of release 1.0, not from the sign-off run, and the
skew report's figures were taken before the two levels' parasitics were
joined. The skew report on release 1.1 follows. ``make
handoff`` builds both levels where their sources changed, writes the views,
runs the view check, copies every file and then fails where the check
failed. Its run from a clean checkout is recorded in ``release.rst``. The
views take about a minute to write, the abstract check 1.3 s, the nine timing
sessions of the view check 13 to 15 minutes side by side, and the skew
report under 3 minutes.

Skew report of release 1.1
--------------------------

``make skew-report CHECK_STAGE=final`` ran on the clean checkout of
``c8e3aa2`` after ``make signoff``, on release 1.1's sign-off netlists and
parasitics of both levels, joined at the lanes' pins, with the 579 ps delay
line target. It passed at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst skew at crossing register pairs among /1, /2 and /4 (limit 100 ps)
     - 53.8 ps, ``tx_clk_div4`` from an SRAM's ``rclk`` in the top to lane 2
     - 25.7 ps, ``tx_clk_div2`` to ``tx_clk_div4`` in the top
   * - latest tx_clk sink from the top's port (limit 595 ps)
     - 594.4 ps, lane 0's transmit pin registers
     -
   * - transmit pin registers' mean arrival (575 to 595 ps)
     - 583.7 to 590.4 ps
     -
   * - skew within a domain of a partition (limit 80 ps)
     - 36.9 ps, the top's ``tx_clk_div4``
     -

.. code-block:: text

   tx_clk                     154      580.2      594.4      14.3     595, -
   tx_clk_div4 to tx_clk_div4, top to lane           1288      -53.8  u_deskew_host.line[0].u_sram.u_ram/rclk to u_lane2/u_tx_encode.word[5]$_DFF_P_/CLK
   PASS clocks flat SS

Skew report of release 2.0's second layout
------------------------------------------

``make skew-report CHECK_STAGE=final`` on the working build of ``d061a13``
(3 min 56 s, both levels laid out again with the lane's input buffers at
their pins) passes at SS and FF. Every crossing class lies within 100 ps
and every domain of each partition within 80 ps::

   tx_clk                     154      583.8      589.6       5.8     595, -
   tx_clk_div4 to tx_clk_div4, lane to top          47544       44.3  u_lane0/u_elastic.rd_word[38] to u_deskew_host.line[0].u_sram.u_ram/rclk
   tx_clk_div4 to tx_clk_div4, top to lane           6752      -44.6  u_deskew_host.line[0].u_sram.u_ram/rclk to u_lane0/u_tx_encode.word[...]
   top        tx_clk_div4                779      591.0      628.5      37.5
   PASS clocks flat SS
   tx_clk_div4 to tx_clk_div4, lane to top          47544       19.4
   tx_clk_div4 to tx_clk_div4, top to lane           6752      -21.6
   top        tx_clk_div4                779      299.4      326.4      27.0
   PASS clocks flat FF
   PASS skew-report

The worst pairs again start or end at an SRAM clock pin, whose load comes
from the typical-only view, so those figures are estimates. This run read
the parasitics that the sign-off runs extracted, with both levels joined at
the lanes' pins.
