Top's free-running clock branch
===============================

The clock generator of the top has three gates side by side at the trunk's
end: the free-running gate, whose 14 registers (phase counter, gate
enables, ``div_sync``, ``axi_phase``, the hold counter, the divided-clock
reset and the reset synchronizer) are ``tx_clk`` sinks, and the
``tx_clk_div2`` and ``tx_clk_div4`` gates. The levelling line of the clock
tree moves all three together, so that the mean of the top's registers
stands ``TX_TOP_OFFSET`` (12 ps) after the lanes' registers as the flow
counts them. The free-running registers are held to the 595 ps insertion
limit, while the divided registers are held to 714 ps. The top's
constraints also take the free-running registers' mean arrival for the
PHY's capture clock in the transmit output delays.

Cause
-----

On release 2.0's first layout of the top (``runs/layout_2_0.rst``),
``make check-clocks CHECK_STAGE=final`` failed at SS::

   tx_clk                     154      585.9      598.1      12.2     595, -
   fail: tx_clk insertion 598.1 ps over 595 ps, latest u_clkgen.hold_count_reg[0]$_DFFE_PP_/CLK

Flat timing with sign-off's parasitics put the 14 free-running registers
at 596.9 to 598.1 ps, with a mean of 597.7 ps. That is the top's own mean
(598.3 ps with the SRAMs) and 8.4 ps after the lanes' transmit pin
registers (589.3 ps). The flow's extraction had them at 590.1 ps, because
sign-off's extraction gives the vias their resistance and the flow's does
not. So the free-running registers were not late within the top. The
offset that the levelling line sets for the top as a whole was simply
too much for the only top registers that the 595 ps limit binds.

The free-running branch is one gate, one root buffer and one leaf buffer
for the 14 registers, 30 um west of the gate. A probe on the routed
database showed that the cells of its three buffers (the gate's own delay
stage and the two tree buffers) move its registers over about 9 ps, from
590.1 ps down to 581 ps in the flow's figures. No other sink moves.

Fix
---

After the port's line is tuned, at placement and again on the routed
layout, the delay-line script sizes the buffers of the free-running
branch, one at a time over two rounds, so that its registers stand
``TX_FREE_OFFSET`` (6 ps) after the lanes' registers as the line counts
them. The branch is found from the top clock gate whose output carries
``tx_clk`` alone. On the routed layout the nets of those buffers are routed
again with the delay lines' nets. The top's whole offset, the port's line
and the lanes' branches are unchanged.

The top went through the flow again from synthesis on the working build
of ``d29ebaf`` (1 min 33 s on four threads), with the lane's layout and
views kept. Then ``signoff run signoff/rtmr.toml --only timing --out
build/so_clock_timing`` ran, and ``make check-clocks check-flat
CHECK_STAGE=final`` took the top's netlist and parasitics from that run.
The flow's log::

   [INFO FLW-0970] free-running registers of the top at 584.2 ps, -0.0 ps from their target, on BUFx3_ASAP7_75t_R, BUFx8_ASAP7_75t_R, BUFx6f_ASAP7_75t_R
   [INFO FLW-0970] free-running registers of the top at 585.4 ps, -1.1 ps from their target, on BUFx6f_ASAP7_75t_R, BUFx6f_ASAP7_75t_R, BUFx6f_ASAP7_75t_R
   [INFO FLW-0965] 13 delay stages at the port, 1 at the gates and 0 at the lanes: at the slow corner the lanes' registers at 582.4 ps and the top's registers at 593.8 ps

The checks::

   tx_clk                     154      583.5      593.6      10.1     595, -
   PASS clocks flat SS
   PASS check-clocks
   least transmit setup      +34.0 ps at SS, from u_lane2/u_tx_serial.phy_tx_ctrl[3]$_DFF_P_/QN to phy2_tx_ctrl[3]
   worst hold                 +8.3 ps at FF, from scan_in[8] to u_skp_coord_host.track[1].idle[1]$_SDFFE_PP0P_/SI
   PASS check-flat

and sign-off's timing checks::

   PASS  slack        39 of 39 items passed, 72 s
   PASS  clocks       13 of 13 items passed, 175 s
   figures: period_ns=0.8 setup_slack_ns=0.052203 hold_slack_ns=0.00828 timed_endpoints=6602 exceptions=26 excepted_endpoints=2758 max_delays_ns=3.15 multicycles=10

The free-running registers now stand at 587.0 to 587.9 ps in flat timing,
level with the lanes' transmit pin registers. The latest ``tx_clk`` sink
is a lane's pin register (``u_lane1/u_tx_serial.phy_tx_ctrl[3]``, 593.6 ps).

The PHY transmit setup in flat timing rose from +3.7 to +34.0 ps. Flat
timing refers the PHY's capture clock to 595 ps at SS, so it does not see
the top's registers. It does see the top's output buffers. With the
free-running registers earlier, the top's own transmit hold (80 ps after
their mean) no longer needed delay, and the hold buffers in front of
the PHY transmit ports fell from 30 to 5.

Figures before and after
------------------------

Flat timing at SS with sign-off's parasitics, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - before (first layout of 2.0)
     - after
   * - latest ``tx_clk`` insertion from the top's port
     - 598.1 ps, ``u_clkgen.hold_count_reg[0]``
     - 593.6 ps, ``u_lane1/u_tx_serial.phy_tx_ctrl[3]``
   * - top's free-running registers, mean (range)
     - 597.7 ps (596.9 to 598.1)
     - 587.5 ps (587.0 to 587.9)
   * - top's ``tx_clk_div2`` registers, mean
     - 593.2 ps
     - 589.5 ps
   * - top's ``tx_clk_div4`` registers and SRAMs, mean
     - 602.0 ps
     - 599.2 ps
   * - top's registers and SRAMs, mean
     - 598.3 ps
     - 595.1 ps
   * - lanes' registers, mean
     - 589.0 ps
     - 587.4 ps
   * - lanes' transmit pin registers, mean of all, and lane means
     - 589.3 ps, 588.1 to 590.5 ps
     - 587.6 ps, 585.7 to 589.5 ps
   * - same figures in the flow's extraction: lanes' registers as the line
       counts them, top's registers, free-running registers
     - 578.1, 591.0, 590.1 ps
     - 582.4, 593.8, 586.9 ps
   * - worst skew at a crossing register pair
     - 42.5 ps
     - 41.0 ps
   * - least PHY transmit setup, ``make check-flat``
     - +3.7 ps (lane 3)
     - +34.0 ps (lane 2)
   * - least PHY transmit hold, ``make check-flat``, SS and FF
     - +195.1 ps, +63.4 ps
     - +171.2 ps, +52.5 ps
   * - flat hold at FF
     - +9.8 ps
     - +8.3 ps
   * - top's setup and hold, sign-off
     - +44.0 ps, +9.8 ps
     - +52.2 ps, +8.3 ps
   * - top's setup at slow and hold at fast, flow's final report
     - +8.8 ps, +10.2 ps
     - +31.2 ps, +9.1 ps
   * - skew of the top's own registers, sign-off
     - 24.8 ps
     - 26.6 ps

Notes
-----

The lanes' registers as the flow counts them came out 3.4 ps late on their
579 ps target after the routed line was tuned and routed again (578.1 ps
before). Flat timing nevertheless put the lanes' transmit pin registers
1.7 ps earlier than before, so the flow's count of the lanes (their clock
pins and the latency of their slow view) and flat timing differ by 5 to
11 ps from one routing to the next. The latest ``tx_clk`` sink, a lane's
pin register, has 1.4 ps left under 595 ps. The free-running registers
have 7.1 ps.

``make check-targets check-scan check-dividers CHECK_STAGE=final``, on the
same files, passes. The top's setup and hold at sign-off come from
``--only timing``, not from a whole sign-off run, and ``make handoff`` was
not run on this layout. ``check-xprop`` runs on the RTL, which is
unchanged. The lane was not laid out again.
