First layout of release 2.0
===========================

Release 1.2's RTL and testbench changes were taken into the sources, and the
top's paths into the lanes' ``txq`` inputs were moved onto ``tx_clk_div4``
registers (the divided-clock reset of the /4 logic and the crossbar's
selects and in-use bits, review row TR-2). The top then went through the
whole flow from synthesis on the working build of commit ``5cecbbb``, with
the floorplan, outlines, pin order and scripts of release 1.0. The lane's
RTL is unchanged, so its layout of release 1.0 was kept. The top's flow
took one minute on eight threads.

Sign-off
--------

Whole runs of both levels, the top's repeated with ``--record`` on the same
build::

   SIGNOFF OPEN lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels
   OPEN  bench        18 of 19 items passed
           fail run/test=load_stream,short_resets: BENCH FAIL: 40 failed checks, first: 5 GT/s, short
           receive reset 3 of rx lanes 1 and 2: FILL 090a0e12, rx lane 0 at 18 words, expected 7 to 17

Every check that does not wait on ``short_resets`` passes at both levels.
The first run of the top failed only its record check, since the recorded
figures were release 1.0's (top's own synthesized cells 9,309 against
6,404, wire 134,720 um against 112,460 um).

.. list-table:: The top against releases 1.0 and 1.2
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.2 (ECO)
     - 2.0 working build
   * - setup WNS, SS
     - +42.9 ps
     - +4.1 ps
     - +44.0 ps
   * - hold WNS, FF
     - +11.2 ps
     - +12.1 ps
     - +9.8 ps
   * - skew of the top's own registers
     - 25.2 ps
     - 62.5 ps
     - 24.8 ps
   * - static IR drop
     - 0.38%
     - 0.35%
     - 0.35%
   * - power, with the lanes
     - 12.84 mW
     - 13.02 mW
     - 13.11 mW
   * - flat timing, worst setup at SS
     - +13.3 ps
     - -68.1 ps
     - +3.7 ps

Own checks
----------

``make check-all CHECK_STAGE=final`` (9 min)::

   PASS check-targets / check-xprop / check-scan / check-dividers
   worst setup                +3.7 ps at SS, from u_lane3/u_tx_serial.phy_tx_data[1]$_DFF_P_/QN to phy3_tx_data[1]
   PASS check-flat
   FAIL clocks flat SS
   fail: tx_clk insertion 598.1 ps over 595 ps, latest u_clkgen.hold_count_reg[0]$_DFFE_PP_/CLK

Flat timing passes in both modes at both corners. Release 1.2's miss on
``u_clkgen.div_reset_reg`` into ``txq_valid`` is gone, since that path now
starts at ``u_clkgen.div4_reset_reg`` on ``tx_clk_div4``. The divider
simulations pass with the /4 logic released one ``tx_clk_div4`` edge later.

The tx_clk insertion misses by 3.1 ps. The flow's delay lines set the mean
of the top's registers 12 ps after the lanes' registers (591.0 ps with the
flow's extraction), and the clock generator's free-running registers stand
about 7 ps after that mean. Lowering the offset would take the same amount
from the PHY transmit setup in flat timing, which is +3.7 ps. It was not
changed in this build.

Hand-off
--------

``make handoff`` (17 min 20 s) gathers the files and fails on its view
check::

   PASS abstract
   FAIL lane inputs SS / TT / FF
   fail: u_lane3/ctl_tx_lfps setup rise: views +1206.4 ps from u_tracker.tx_lfps_reg[3]$_SDFF_PP0_, flat +1182.4 ps
         ... on tx_clk_div2, 24.0 ps optimistic
   fail: u_lane3/txq_word[3] setup rise: views +2131.4 ps from u_deskew_connector.line[1].u_sram.u_ram, flat +2059.4 ps
         ... on tx_clk_div4, 72.0 ps optimistic
   FAIL view timing SS (top's view)
   fail: axi_awvalid setup_rising - fall from tx_clk: view -275.8 ps, flat -279.8 ps
   FAIL check-views: 4 of 10 parts passed

The lane-input parts fail on every pin that the lane captures on a divided
clock, by the difference of the capture clock's uncertainty and tx_clk's,
as on release 1.2. Their flat slack is positive by more than a nanosecond,
so the top meets timing, but its sign-off reads those pins optimistically
through the lane's view. The view writer puts no uncertainty into its arcs,
so this needs the top's constraints or the views to carry it. Three and
five AXI4-Lite input arcs of the top's own views differ from flat timing by
4 to 12 ps, which release 1.2's views did not.

Not run
-------

The skew report, ``signoff run --release`` and a run from a clean checkout
were not made on this build.

Second layout, lane and top from synthesis
------------------------------------------

Two flow changes followed this layout. The top's clock generator got a
free-running branch of its own (``runs/clock_2_0.rst``), and the lane's
flow now places every input port's buffer at its pin (``runs/handoff.rst``),
so that the lane's timing view and flat timing see the same load at each
pin. The lane's RTL is unchanged, but its netlist changes with its layout,
so both levels were laid out again from synthesis at commit ``d061a13``
(2 min 18 s for both, on six threads). That layout replaces
release 1.0's lane in this build. Pictures: ``runs/lane_2_0_route.png`` and
``runs/rtmr_2_0_route.png``.

Both levels' whole sign-off runs, with ``--record``, on that build::

   SIGNOFF OPEN lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels

The first run of the top started before the lane's run had written its
report, so it counted the lanes' power from their Liberty alone (5.30 mW
in all) and its ``levels`` check found no lane run. It was repeated once
the lane's report stood, and the figures below are from the repeat.

.. list-table:: Second layout against the first
   :header-rows: 1

   * - figure
     - first layout (lane of release 1.0)
     - second layout
   * - lane setup WNS, SS
     - +100.2 ps
     - +108.2 ps
   * - lane hold WNS, FF
     - +12.9 ps
     - +13.3 ps
   * - lane clock skew
     - 14.9 ps
     - 14.6 ps
   * - lane IR drop
     - 0.25%
     - 0.19%
   * - top setup WNS, SS
     - +44.0 ps
     - +42.9 ps
   * - top hold WNS, FF
     - +9.8 ps
     - +4.2 ps
   * - top's own register skew
     - 24.8 ps
     - 18.7 ps
   * - top IR drop
     - 0.35%
     - 0.33%
   * - power, with the lanes
     - 13.11 mW
     - 12.89 mW
   * - tx_clk insertion from the top's port, SS
     - 598.1 ps (missed)
     - 589.6 ps
   * - flat timing, least PHY transmit setup at SS
     - +3.7 ps
     - +11.4 ps

The top's least hold slack, +4.2 ps at FF, is on the scan input
``scan_in[2]`` into ``u_lane1/scan_in[0]`` in the functional mode (+11.1 ps
in shift mode). Other endpoints' hold was not listed. The lane's first
run, without ``--record``, passed its record check against the first
layout's figures (24 passed).

``make check-all CHECK_STAGE=final`` (9 min 46 s) passes every part::

   PASS check-targets / check-xprop / check-scan / check-dividers
   least transmit setup      +11.4 ps at SS, from u_lane1/u_tx_serial.phy_tx_data[1]$_DFF_P_/QN to phy1_tx_data[1]
   worst hold                 +3.6 ps at FF, from scan_in[2] to u_lane1/u_tx_encode.word[13]$_DFF_P_/SI
   PASS check-flat
   tx_clk                     154      583.8      589.6       5.8     595, -
   phy0 to phy3 pin registers' means 584.0, 585.6, 587.2 and 588.6 ps
   PASS check-clocks

The top's flow setup at the final stage fell from +31.2 ps (the clock
branch's layout with release 1.0's lane) to +10.9 ps. The new lane views
carry the divided capture clocks' uncertainty into their setup arcs, so
paths into the lanes' ``tx_clk_div4`` inputs lost the 72 ps that the old
views had credited, as flat timing already counted them.

``make handoff`` on the same layouts passed with ``check-views`` at every
corner, and so did the skew report at SS and FF (``runs/handoff.rst``).
``signoff run --release`` and a run from a clean checkout were not made on
this build.

Third layout, the pair restart rule
-----------------------------------

The x2 pair restart rule changed the lane (its elastic buffer, transmit
encoder and serializer, and the new input ``rxq_restart``) and the top (the
deskew and the SKP coordinators), so both levels were laid out again from
synthesis at the RTL freeze, commit ``03d1485``. The lane's new pin stands
at the east end of the receive word's row on the north edge, and its
constraints join the lane's other ``tx_clk_div4`` inputs in every mode and
at the top. Two flow changes followed from the first trial of the top:

* The top's hold margin went from 10 to 20 ps, and the routed repair now
  reads the constraints again after the delay lines are set. The port
  budgets refer to the register nearest the mean tx_clk arrival, which the
  lines move, and the repair had used the reference chosen before routing.
  The lanes' scan-input hold at FF went from +0.8 ps to +17.3 ps.
* A flow-only guard band of 20 ps on the same inputs was tried first and
  made that path worse (-4.9 ps), since the repair took the hold from
  those endpoints' setup and then gave it back. It was not kept.

Sign-off timing and the figures of the record (``signoff run --only ...
--record``) on that working build, with four threads in the flow:

.. list-table:: Third layout against the second
   :header-rows: 1

   * - figure
     - second layout (``d061a13``)
     - third layout
   * - lane setup WNS, SS
     - +108.2 ps
     - +109.7 ps
   * - lane hold WNS, FF
     - +13.3 ps
     - +13.6 ps
   * - lane cells after synthesis
     - 9,988
     - 10,019
   * - lane cell area
     - 1,576.2 um2
     - 1,584.1 um2
   * - lane wire length
     - 45,472 um
     - 45,959 um
   * - top setup WNS, SS
     - +42.9 ps
     - +66.1 ps
   * - top hold WNS, FF
     - +4.2 ps
     - +17.3 ps
   * - top's own cells after synthesis
     - 9,439
     - 8,183
   * - top cell area
     - 1,713.7 um2
     - 1,614.7 um2
   * - top wire length
     - 132,452 um
     - 126,320 um

The top lost 1,256 cells with the coordinators' lone steering, the refused
markers, the drain and the loads with a running lane. The top's power in
the record was first written without the lanes' own figures, since the
lane's run on that build was partial, and was written again from the
clean-checkout run's lane report (``runs/release.rst``). The whole sign-off
of both levels on these files is the clean-checkout run of release 2.0.
