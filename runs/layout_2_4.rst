Layout of the x2 stream end mend
================================

The mend of review row PT-15 changes only the lane's transmit gearbox
(``rtl/rtmr_tx_encode.v``): a started x2 stream sends a raw word in every
cycle without a word while its store holds one, then its tail, and only a
stream that never started is dropped at the seventh quiet cycle. Both
levels went through the whole flow again from synthesis, with the
floorplan, outlines, pin order, scripts and clock settings of release 2.3,
at four threads, in a working build of ``29745e0``. The lane and its views
took 1 min 26 s and the top 2 min 5 s. No ECO was needed.

.. image:: rtmr_2_4_route.png
   :width: 600

.. list-table:: Working build against release 2.3
   :header-rows: 1

   * - figure
     - release 2.3, ``30e85b7``
     - working build
     - run
   * - cells after synthesis, lane / top's own
     - 10,394 / 8,790
     - 10,387 / 8,824
     - sign-off, size
   * - cell area, lane / top's own
     - 1,629.4 / 1,708.2 um2
     - 1,629.2 / 1,726.7 um2
     - sign-off, size
   * - setup WNS at SS, lane / top
     - +101.1 / +44.6 ps
     - +105.3 / +50.7 ps
     - sign-off, slack
   * - hold WNS at FF, lane / top
     - +13.7 / +15.2 ps
     - +12.7 / +14.2 ps
     - sign-off, slack
   * - wire length, lane / top
     - 47,513 / 131,632 um
     - 47,623 / 132,749 um
     - sign-off, routing
   * - power, lane
     - 1.960 mW
     - 1.966 mW
     - sign-off, power
   * - lane start utilization
     - 58.4%
     - 58.5%
     - ``make check-targets``
   * - tx_clk insertion from the top's port, SS
     - 588.3 ps
     - 586.1 ps
     - ``make check-clocks``
   * - transmit pin registers' means, SS
     - 581.4 to 586.1 ps
     - 581.0 to 582.7 ps
     - ``make check-clocks``
   * - flat timing, least PHY transmit setup at SS / worst hold at FF
     - +18.2 / +14.3 ps
     - +23.9 / +12.7 ps
     - ``make check-flat``
   * - skew report, worst crossing pair at SS / FF
     - 46.8 / 22.4 ps
     - 51.3 / 18.5 ps
     - ``make skew-report CHECK_STAGE=final``

The sign-off figures come from runs of the size, placement, routing,
parasitics, slack, exceptions and constrained checks of each level with
``--record``, and from a run of the lane's power check, on the working
build. The top's power was not recorded there, since its power check reads
the lane's whole run; ``runs/signoff.csv`` keeps release 2.3's 13.14 mW for
it, and the lane's own power moved by 0.3%. ``make check-all
CHECK_STAGE=final`` passed on the parasitics of those runs: targets,
four-state reset, scan, dividers, flat timing and clocks. The least flat
transmit setup is now at lane 2 (``phy2_tx_data[3]``) and the worst flat
hold at lane 1's status synchronizer scan input. The release 2.3 column is
from its release run.

A run of the lane's bench, coverage and mutant checks on this build with
the bench entries of release 2.3 passed all three: bench 16 of 16 items,
line coverage 99.8% (``rtmr_elastic.v`` lines 606 and 607 unrun, as
before), and 29 of 30 mutants with mutant 29 (``rtmr_rx_align.v:61``)
surviving, as in release 2.3.
