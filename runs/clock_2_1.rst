Free-running branch under the insertion limit
=============================================

Release 2.0 missed the ``tx_clk`` insertion limit at one register of the
top's clock generator. On a copy of the release build, ``make check-clocks
CHECK_STAGE=final`` and ``make skew-report CHECK_STAGE=final`` were run on
the top's netlist and parasitics of ``signoff run signoff/rtmr.toml --only
timing``, and both failed on the same line::

   tx_clk                     154      579.2      596.5      17.3     595, -
   fail: tx_clk insertion 596.5 ps over 595 ps, latest u_clkgen.axi_phase_reg$_DFF_P_/CLK
   FAIL clocks flat SS

Cause
-----

The ``tx_clk`` row of the check spans both levels. The 579.2 ps is a
``tx_clk`` register of lane 2. The top's own ``tx_clk`` registers are the
14 registers of the free-running branch, and they lie within 1.6 ps of each
other (594.9 to 596.5 ps, mean 595.4 ps). Their spread is therefore not the
cause. The whole branch stands too late.

The branch is the gate's delay stage, the gate (an ``ICGx1``) and one leaf
buffer. The gate drives 37 um of wire to that buffer, which stands beside
twelve of the registers, and the two latest registers (``axi_phase_reg``,
``div_reset_reg``) stand 18 um further east. The flow tuned the mean of the
14 registers to 6 ps after the lanes' registers and reported::

   [INFO FLW-0970] free-running registers of the top at 583.2 ps, -1.8 ps from their target, on BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R

Timed at SS on the same routed netlist, the registers moved twice after
that tuning:

.. list-table::
   :header-rows: 1

   * - parasitics
     - mean
     - latest
   * - flow's extraction at the tuning
     - 583.2 ps
     -
   * - flow's extraction of the final layout
     - 587.6 ps
     - 588.7 ps
   * - sign-off's extraction of the final layout
     - 595.4 ps
     - 596.5 ps

The first step (+4.4 ps) comes from routing the tuned nets again and from
the repair after the tuning. The second (+7.8 ps) is sign-off's extraction,
which gives the vias their resistance. Most of it lies on the gate's long
output net (gate 54.5 ps against 59.6 ps, leaf buffer 85.8 ps against
87.8 ps). The tuning aimed at the mean 6 ps after the lanes and had no
bound against the 595 ps limit, so it could not see either step.

Fix
---

On the routed layout, the tuning of the free-running branch now places the
latest of its registers as near as it can to 6 ps after the lanes'
registers or 15 ps before 595 ps, whichever is earlier, and never after that
point. The second bound binds. The margin of 15 ps and its terms are derived
in the clocking section of the floorplan document. On placement estimates
the branch is aimed at the mean as before, so the clock tree and the main
routing stay those of the release. The port's line, the levelling line and
the lanes' branches are unchanged. ``TX_INSERTION_LIMIT`` and
``TX_FREE_MARGIN`` are new flow settings.

The top was laid out again from clock tree synthesis to GDS (about a minute
on four threads), with the release's synthesis, floorplan and placement
(make ``-o`` on the synthesis, floorplan and placement databases, whose
inputs the new settings do not reach). The flow's log::

   [INFO FLW-0970] free-running registers of the top at 576.1 ps, the latest at 577.1 ps, target 580.0 ps, on BUFx8_ASAP7_75t_R, BUFx4_ASAP7_75t_R
   [INFO FLW-0965] 13 delay stages at the port, 1 at the gates and 0 at the lanes: at the slow corner the lanes' registers at 579.7 ps and the top's registers at 589.7 ps

Trials
------

Three layouts came before the kept one.

* The first also tuned on the latest register at placement. The clock tree
  then differed from the release, and the routing put the trunk (from the
  port's line to the root buffer) on another M7 track, which sign-off's
  extraction loaded with 5.58 fF where the flow's gave 4.22 fF. Every
  ``tx_clk`` sink came 8.7 ps later than the flow saw, the lanes' transmit
  pin registers stood at 588.5 to 601.0 ps and ``make check-clocks``
  failed, while the free-running branch passed at 592.5 ps.
* The second routed again only the clock nets whose pins had changed. The
  trunk kept the same track, and the figures were no better, so that change
  was not kept.
* The third had the kept flow with a margin of 13 ps. It passed with the
  free-running branch at 593.0 to 594.7 ps, 0.3 ps under the limit. Its
  terms (+4.8 ps reroute and repair, +8.8 ps extraction) set the margin
  to 15 ps.

Figures before and after
------------------------

Sign-off's extraction and flat timing at SS, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - after
   * - top's free-running registers
     - 594.9 to 596.5 ps
     - 587.9 to 589.5 ps
   * - latest ``tx_clk`` sink from the top's port
     - 596.5 ps, ``u_clkgen.axi_phase_reg``
     - 594.4 ps, a lane 1 transmit pin register
   * - lanes' transmit pin registers' means
     - 582.1 to 592.4 ps
     - 582.0 to 593.5 ps
   * - worst crossing register pair, SS and FF
     - -51.3 ps, -26.9 ps
     - -51.3 ps, -26.9 ps
   * - least PHY transmit setup, ``make check-flat``
     - +28.0 ps
     - +28.2 ps (lane 2)
   * - flat hold at FF
     - +13.6 ps
     - +13.6 ps
   * - top's setup (SS) and hold (FF), sign-off
     - +66.1 ps, +17.3 ps
     - +57.1 ps, +17.3 ps
   * - skew of the top's own registers, sign-off
     - 30.2 ps
     - 30.3 ps
   * - free-running branch cells (stage, leaf)
     - BUFx4, BUFx2
     - BUFx8, BUFx4

The top's least setup slack is the PHY output ``phy3_tx_ctrl[2]``. The top's
constraints refer the PHY's capture clock to the free-running registers'
mean, which is now 6.7 ps earlier. Flat timing refers it to 595 ps and does
not move with it.

Skew of the top's own registers
-------------------------------

Sign-off's skew figure is the spread of all the top's register clock pins
at the corner where it is widest. In release 2.0 it is 30.2 ps at FF, from
``u_regs.counters[0].deleted_count[4]`` on ``tx_clk_div2`` (285.3 ps) to
``u_deskew_host.line[0].presence[30]`` on ``tx_clk_div4`` (315.6 ps), and
28.1 ps at SS between the same two kinds of register. The free-running
registers lie inside that range at both corners and play no part.

The late end is a group of four ``tx_clk_div4`` leaves (602.2 to 605.9 ps at
SS against 586.7 to 598.8 ps for the other 22) under the level-3 buffer
``clkbuf_3_0__f__01687_``. That buffer is the westernmost load of one
``BUFx12f`` whose net spans 252 um of the band to six level-3 buffers, so it
sees the most wire. Its net also carries the clock buffer of
``u_deskew_host.line[0]``'s SRAM, which hangs beside a leaf 29.4 um away (the
other lines' SRAMs are 5.1 and 5.9 um from theirs). These leaves hold the
presence registers of that deskew line. At the early end, seven
``tx_clk_div2`` leaves under one level-2 buffer give 578.2 to 580.4 ps.

The 18.7 ps of the 2.0 working build (``layout_2_0.rst``) came from the
second layout, before the pair restart rule. Every sign-off timing run of
the third layout gives 30.2 to 30.4 ps, whether the flow's hold margin was
10 ps or 20 ps and with or without the guard band. So the skew moved with
the third layout's netlist (the pair restart rule's deskew and coordinators,
1,256 fewer cells), for which the tree builder rebuilt the ``tx_clk_div4``
tree, and not with the hold margin or the constraints read again before the
routed repair. That build's database is not in this build, so its own tree
was not compared. The figure is within the 80 ps limit and was not changed.

Checks
------

``make check-clocks``, ``make check-flat`` and ``make skew-report``, each
with ``CHECK_STAGE=final``, took the top's netlist and
parasitics from ``build/so_clk_timing`` (``CHECK_RTMR_NETLIST`` and
``check_rtmr_spef`` on the command line) and the lane's from the release
run::

   tx_clk                     154      579.1      594.4      15.3     595, -
   PASS clocks flat SS
   PASS check-clocks
   least transmit setup      +28.2 ps at SS, from u_lane2/u_tx_serial.phy_tx_ctrl[3]$_DFF_P_/QN to phy2_tx_ctrl[3]
   worst hold                +13.6 ps at FF, from u_lane0/u_elastic.command_valid$_SDFF_PP0_/QN to u_lane0/u_elastic.credit[3]$_DFF_P_/SI
   PASS check-flat
   top        tx_clk                      14      587.9      589.5       1.7
   PASS skew-report

and sign-off's timing checks::

   PASS  slack        39 of 39 items passed, 43 s
   PASS  clocks       13 of 13 items passed, 108 s
   figures: period_ns=0.8 setup_slack_ns=0.057118 hold_slack_ns=0.017259 timed_endpoints=6266 exceptions=26 excepted_endpoints=2582 max_delays_ns=3.15 multicycles=10

Not run
-------

A whole sign-off run, ``make handoff`` (with ``check-views``) and the
project's other checks were not run on this layout. ``runs/signoff.csv``
still holds the release's figures (top setup +66.1 ps), which a whole run's
record check compares. The lane was not laid out again. The latest
``tx_clk`` sink is now a lane 1 transmit pin register, 0.6 ps under the
limit. The port's line places it, and it moved from 593.3 to 594.4 ps with
this layout's routing, so the lanes' side of the limit is now the thin one.

The deskew fix's netlist: the trunk's extraction
------------------------------------------------

The top laid out again from synthesis with the deskew fix of review rows
PR-8 and PR-9 (8,198 own cells) and the flow above failed ``make
check-clocks`` at SS on the lanes' side, by far more than a margin could
hold::

   tx_clk                     154      583.9      604.1      20.2     595, -
   fail: tx_clk insertion 604.1 ps over 595 ps, latest u_lane1/u_tx_serial.phy_tx_data[5]$_DFF_P_/CLK
   fail: phy1 transmit pin registers' mean arrival 603.2 ps outside 575 to 595 ps

The flow had placed the lanes' registers at 582.6 ps. The top's routed
netlist was read into the router's timer once with its own extraction and
once with sign-off's parasitics (``parasitics/SS.spef`` of ``signoff run
--only timing``), with the same libraries, constraints and lane view:

.. list-table:: Arrival at the lanes' clock pins at SS
   :header-rows: 1

   * - parasitics
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - lanes' registers, as the line counts them
   * - the flow's extraction
     - 437.6 ps
     - 439.1 ps
     - 430.7 ps
     - 430.5 ps
     - 583.0 ps
   * - sign-off's extraction
     - 450.7 ps
     - 453.4 ps
     - 447.7 ps
     - 448.6 ps
     - 598.6 ps

The whole difference lies on the top's side, on the trunk's long nets below
the port's line: the root buffer's net carried 19.1 fF in the flow's
extraction and 21.5 fF in sign-off's, the next level 25.7 and 29.7 fF, and
the west branch 14.1 and 16.9 fF. In the root net the ground capacitance
differs by 0.6 fF and the coupling by 1.8 fF. The lane's own latency agrees
within 1.3 ps between its view and flat timing. Options of the flow's
extraction (context depth, coupling reach and threshold, LEF resistance, cut
resistance) left the arrivals unchanged. Sign-off extracts with OpenRCX.

The routed clock ECO now writes a DEF of the routed top, extracts it with
OpenRCX and the kit's rules, with the cut resistance that the platform's RC
settings give, and reads that SPEF before each measurement
(``flow/rcx_spef.tcl``). With the extraction agreeing, the line aims the
lanes' registers at 585 ps, the middle of the window, as the floorplan
document always stated (it was 579 ps, set 6 ps low to absorb the
difference), and the free-running branch's margin drops to 8 ps.

.. list-table:: The deskew fix's netlist, sign-off's extraction at SS
   :header-rows: 1

   * - figure
     - the flow's extraction, aim 579 ps, margin 15 ps
     - OpenRCX in the flow, aim 585 ps, margin 8 ps
   * - lanes' registers, flow / sign-off
     - 582.6 / 598.6 ps
     - 582.8 / 582.6 ps
   * - lanes' transmit pin registers' means
     - 597.8 to 603.2 ps
     - 577.0 to 589.1 ps
   * - latest ``tx_clk`` sink
     - 604.1 ps
     - 590.0 ps
   * - free-running branch's latest, flow / sign-off
     - 580.0 ps / not read
     - 586.7 / 584.5 ps
   * - top's setup (SS) and hold (FF), sign-off timing
     - +48.0 ps, +17.2 ps
     - +51.8 ps, +15.7 ps
   * - ``make check-clocks``, ``make check-flat``
     - FAIL, PASS
     - PASS, PASS

The lanes' pin registers still spread by 12 ps between lanes: the line
evens the lanes' clock pins with whole stages (lanes 2 and 3 took one) and
trims only the stages that it added, so lanes 0 and 1 cannot be moved. The
window leaves 2.0 ps at lane 0 and 5.0 ps at the latest register. That was
not improved in this release.
