Layout of the grouped-deletion mend
===================================

The mends of review rows PT-13 and PT-14 change the lane (the elastic read
side and the transmit gearbox) and the top (the SKP coordinator and its
rate input). Both levels went through the whole flow again from synthesis,
with the floorplan, outlines, pin order, scripts and clock settings of
release 2.2, at four threads, in a working build of ``85b3024``, whose
layout inputs equal those of the release commit ``30e85b7``. The lane and
its views took about 2 min and the top 2 min 50 s.

.. image:: rtmr_2_3_route.png
   :width: 600

A first version kept a gearbox store of 144 bits. The lane then synthesized
to 10,391 cells, 1,392.5 um2, and ``make check-targets`` failed its start
utilization::

   starting utilization                      58.8% 57 +- 1.5%
   fail: starting utilization 58.8%, not 57%

The store was cut to 128 bits, which the grouped runs still fit (at most
136 bits of store and arriving word against the 5 GT/s limit of 144), and
the set-behind test of the read side now shares the existing marker
compare. The lane synthesizes to 10,394 cells, 1,385.3 um2, and starts at
58.4%.

.. list-table:: Working build against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2, ``e4ce020``
     - working build
     - run
   * - cells after synthesis, lane / top's own
     - 10,175 / 8,771
     - 10,394 / 8,790
     - sign-off, size
   * - setup WNS at SS, lane / top
     - +90.2 / +42.0 ps
     - +101.1 / +44.6 ps
     - sign-off, slack
   * - hold WNS at FF, lane / top
     - +13.3 / +18.5 ps
     - +13.7 / +15.2 ps
     - sign-off, slack
   * - wire length, lane / top
     - 46,991 / 133,324 um
     - 47,513 / 131,632 um
     - sign-off, routing
   * - power, lane
     - 1.937 mW
     - 1.960 mW
     - sign-off, power
   * - lane start utilization
     - 57.3%
     - 58.4%
     - ``make check-targets``
   * - tx_clk insertion from the top's port, SS
     - 592.4 ps
     - 588.3 ps
     - ``make check-clocks``
   * - transmit pin registers' means, SS
     - 585.6 to 590.9 ps
     - 581.4 to 586.1 ps
     - ``make check-clocks``
   * - flat timing, least PHY transmit setup at SS / worst hold at FF
     - +7.9 / +13.8 ps
     - +18.2 / +14.3 ps
     - ``make check-flat``

The sign-off figures come from runs of the size, placement, routing,
parasitics, slack, exceptions and constrained checks of each level with
``--record``, and from a run of the lane's power check, on the working
build. The top's power was not recorded there, since its power check reads
the lane's whole run. ``make check-all CHECK_STAGE=final`` passed on the
parasitics of those runs: targets, four-state reset, scan, dividers, flat
timing and clocks. The release 2.2 column is from its release run.
