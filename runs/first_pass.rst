First pass of both levels to GDS
================================

Both levels were taken from placement to GDS with the project's own clock
scripts. The runs below each decided something. Stage figures are from the
flow's own reports at the slow corner (setup) and the fast corner (hold);
the sign-off figures are from the sign-off command's timing, layout and
decks groups on the same layouts. The pictures are ``lane_route.png`` and
``rtmr_route.png``.

Lane, first routing. The layout reached GDS, but sign-off failed hold in the
shift mode at 11 endpoints and found the scan outputs, and later
``rx_rst_n``, without a port buffer. The flow's constraints now give the PHY
receive inputs a 0 ps minimum delay so that shift-mode hold is repaired
there too, and a step after global placement buffers every switching port.

Top, first clock tree. With the PHY transmit outputs referred to a fixed
595 ps capture lag, hold at the fast corner was -219 ps and repair added
1,594 hold buffers. The top's constraint now refers them to the mean
arrival of the registers that the tree balances with the lanes' pin
registers, with 320 ps setup and 80 ps hold, and the flat timing check holds
each whole PHY path to the specification's budget.

Top, SRAM clocks. The divided clock spread over 92 ps, because the deskew
registers stood about 95 um from their SRAMs and an SRAM's clock pins loaded
a shared leaf. Placement guides keep the deskew logic at its SRAM, and each
SRAM has a clock buffer of its own on the register tree. Hold buffers fell
from 1,594 to between 240 and 490.

Top, global routing. All 564 lane pins had no access point, because the lane
origins were off the routing track grid and the lane's obstruction reached
23 nm past its outline. Lanes and SRAMs now stand on a 0.432 um grid, and the
lane core keeps one row inside its die. Overflow of 36 under SRAM 2 and then
69 on M6 over the SRAMs went with a later start of the lane's receive-word
pins and a wider gap between the lanes and the band.

Top, PHY transmit setup. It was -12 to -15 ps while the lane's driving cell
was counted into its clock latency. The latency is now taken from the lane's
timing views, and a levelling line places the top's registers 12 ps after
the lanes' pin registers.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - setup WNS (flow / sign-off)
     - TNS
     - hold WNS (flow / sign-off)
     - overflow
     - DRC
     - area
   * - lane
     - GDS
     - +11.0 / +109.6 ps
     - 0
     - +12.0 / +14.1 ps
     - 0
     - 0
     - 1,598 um2, 61.4%
   * - top
     - GDS
     - +23.0 / +22.8 ps
     - 0
     - +11.2 / +10.3 ps
     - 0
     - 0
     - 1,084 um2 of cells, 59.4%

The lane's flow setup figure is lower than sign-off's because the flow holds
``scan_out[1]`` to 640 ps for the top's receive scan outputs. At the slow
corner the lanes' transmit pin registers land 581.5 to 584.8 ps after the
top's port (lane pin arrival plus view latency, 2.3 ps apart), the top's
``tx_clk`` registers at 568 ps and its divided registers at 595 to 598 ps.
The top's PHY transmit setup margin of about 23 ps moves by about 10 ps
between runs.

Not run on these layouts: flat timing, which the project's own check covers
on the sign-off run's files.
