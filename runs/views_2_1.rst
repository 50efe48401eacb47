Top's slow view at scan_out[6]
==============================

``scan_out[6]`` is the end of lane 3's ``tx_clk_div4`` scan chain. The
chain's last register (``u_lane3/u_tx_encode.word[16]``) drives the lane's
port buffer, whose net crosses the band to the top's output buffer
``output199`` and the pin. The top's timing views are written by the
layout tool from flat timing of both levels, and ``make check-views``
compares them with flat timing in the sign-off timer, with both levels'
parasitics joined at the lanes' pins by ``scripts/flat_spef.py``.

The check failed at SS only in the release 2.0 run, and its slow session
of the top, run again alone on a copy of that build (the routed layouts
with flow parasitics, views written again by ``make views-rtmr``), gave the
same figures::

   rising_edge early             200         7.20  scan_out[6] rise, view 757.1 flat 749.9
   rising_edge late              200         8.10  scan_out[6] rise, view 797.2 flat 789.1
   fail: scan_out[6] rising_edge late rise from tx_clk: view 797.2 ps, flat 789.1 ps
   FAIL view timing SS

Split of the arc
----------------

The path was reported in both timers from the same flat design and
constraints, without derates, at zero input transition and with no load
beyond each output's own net, as the check times it. The view column is
the layout tool's session that writes the view.

.. list-table:: scan_out[6], late rise from tx_clk at SS, in ps
   :header-rows: 1

   * - part
     - view
     - flat, before
     - flat, after
   * - launch clock latency, tx_clk port to the register's clock pin
       (through lane 3's ``tx_clk_div4`` gate)
     - 579.74
     - 579.76
     - 579.76
   * - lane's clock to output (SDFHx1, CLK to QN)
     - 124.67
     - 124.66
     - 124.66
   * - lane's port buffer (BUFx2) with its input wire
     - 58.13
     - 53.84
     - 58.13
   * - its load across the band
     - 3.07 fF
     - 1.91 fF
     - 3.07 fF
   * - wire across the band
     - 0.77
     - 0.54
     - 0.77
   * - top's output buffer (BUFx3), input slew
     - 32.15, 31.2
     - 29.56, 23.5
     - 32.12, 31.1
   * - output net, 1.98 fF and no load
     - 0.72
     - 0.72
     - 0.72
   * - arrival at ``scan_out[6]``
     - 796.18
     - 789.07
     - 796.16
   * - view's table at its first load
     - 797.17
     -
     -

The clock latency, the register and the output load agree within
0.02 ps. All but 1.0 ps of the difference lies on the one net that crosses
lane 3's edge, where flat timing saw 1.16 fF less load than the layout tool. That
lowered the port buffer's delay by 4.3 ps and its output slew by 7.7 ps,
which took another 2.6 ps off the output buffer.

Cause
-----

The joined SPEF wrote the lane's part of each crossing net under the top
net's name, but kept the lane's net name on the lane's nodes
(``u_lane3/port_net_scan_out_0:3``). OpenSTA counted the ground
capacitors on those nodes but dropped every coupling capacitor on them,
while the layout tool kept both. The lane's part of this net carries
1.16 fF of coupling to ``_01758_`` in the lane, so ``report_net net198``
gave 1.32 fF of wire in the sign-off timer and 2.48 fF in the layout tool,
which is the net's total in the file. Nets within one level, and
the top's part of crossing nets, kept their coupling in both timers.

Every lane has the same ``scan_out[0]`` wire, so the other three lanes'
chain ends lost the same 1.16 fF, and their arcs passed at 0.84 to 0.90%
of the flat figure, close to the limit. ``scan_out[6]`` missed because the top's part
of its net is the shortest (0.33 fF of wire against 1.79 fF at
``scan_out[4]``), so the lost capacitance was the largest share of the port
buffer's load.

.. list-table:: view against flat timing before the fix, late rise at SS
   :header-rows: 1

   * - output
     - path
     - view
     - flat
     - difference
   * - ``scan_out[0]``
     - lane 0
     - 801.85
     - 794.68
     - +7.17 ps (0.90%)
   * - ``scan_out[2]``
     - lane 1
     - 805.34
     - 798.28
     - +7.06 ps (0.88%)
   * - ``scan_out[4]``
     - lane 2
     - 804.17
     - 797.46
     - +6.71 ps (0.84%)
   * - ``scan_out[6]``
     - lane 3
     - 797.17
     - 789.07
     - +8.10 ps (1.03%)
   * - ``scan_out[8]``
     - top alone
     - 817.67
     - 816.75
     - +0.92 ps
   * - ``scan_out[9]``
     - top alone
     - 788.03
     - 787.02
     - +1.01 ps

In the flow's extraction 19 of the lane's 145 port nets have coupling on
the lane's side (9.7 fF a lane, at most 1.16 fF a net, none on the clock
pins). In sign-off's extraction of the lane it is 126 of 144 nets and
16.9 fF, with 0.02 fF on ``tx_clk``.

Fix
---

``scripts/flat_spef.py`` now numbers the lane's nodes of a crossing net on
after the top's own nodes, as nodes of the top's net (``net198:3`` to
``net198:9``), and renames them likewise wherever another net's coupling
capacitor names them. After the change no capacitor or resistor of the
joined file names a node of another net on the side of the net being
read (5,196 did before), and the layout tool reads the same load as
before. The view itself did not change at ``scan_out[6]``, since the
layout tool had counted the coupling all along. Flat timing, which every
check of both levels together reads, now counts it too.

The check's limits and what it compares are unchanged.

Before and after
----------------

``make handoff`` then wrote the views again and ran the whole check on the
same layouts (21 min 44 s on three cores), and passed::

   rising_edge early             200         0.15  axi_awready rise, view 732.1 flat 732.0
   rising_edge late              200         1.33  phy2_tx_data[6] rise, view 935.9 flat 934.6
   setup_rising                  207        -0.00  phy2_rx_data[2] rise, view 14.1 flat 14.1
   PASS view timing SS
   PASS abstract, PASS view timing at SS, TT and FF for the lane and the top
   PASS lane inputs SS, TT and FF
   PASS check-views

``make check-views`` alone, run after it on the same views, passed again
with the same figures (13 min 20 s).

.. list-table:: the top's views, flow parasitics
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``scan_out[6]`` late rise from tx_clk at SS, view and flat
     - 797.2 and 789.1 ps, +8.1 ps against 7.9 ps
     - 797.2 and 796.2 ps, +1.0 ps
   * - ``scan_out[6]`` early rise from tx_clk at SS, view and flat
     - 757.1 and 749.9 ps, +7.2 ps against 7.5 ps
     - 757.1 and 757.0 ps, +0.1 ps
   * - load of the lane's port buffer of ``scan_out[6]`` in flat timing
     - 1.91 fF
     - 3.07 fF
   * - worst clock-to-output arc at SS, late and early
     - 8.10 ps, 7.20 ps (``scan_out[6]``)
     - 1.33 ps (``phy2_tx_data[6]``), 0.15 ps
   * - ``make check-views``
     - FAIL, 9 of 10 parts (release 2.0)
     - PASS, 10 of 10 parts
   * - ``make handoff``
     - FAIL on check-views
     - PASS

Other checks
------------

The joined parasitics also feed ``check-flat``, ``check-clocks`` and the
skew report. ``make check-flat CHECK_STAGE=routed`` ran on the same
layouts with the old join (given as ``CHECK_JOINED_SPEF_SS`` and ``_FF``)
and with the new one. Both passed with the same figures (setup +29.1 ps and
hold +32.0 ps at SS, setup +251.5 ps and hold +13.2 ps at FF), except the
least PHY transmit hold at FF, which moved from +58.8 to +58.9 ps.

Not covered
-----------

At the six scan outputs above, the view's late clock-to-output arcs stand
0.8 to 1.0 ps above the layout tool's own latest arrival, the top's own
``scan_out[8]`` and ``scan_out[9]`` included, while the early arcs equal
its earliest arrival. This offset was not traced. It is under 0.2% of
these arcs, and it is what remains of the difference at ``scan_out[6]``.

``check-clocks`` and the skew report were not run again. The lanes' clock
pins carry no coupling on the lane's side (none in the flow's extraction,
0.02 fF in sign-off's), so their figures are not expected to move. No
check ran with sign-off's parasitics, because the copied build holds no
sign-off run of the top, which ``CHECK_STAGE=final`` reads. In that
extraction the lanes' outputs to the top gain up to 1.5 fF each in flat
timing.
