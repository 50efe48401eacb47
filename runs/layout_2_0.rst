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
