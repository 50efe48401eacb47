Rakvere-RTMR floorplan and clocking
===================================

The floorplan follows the data flow. Received lane words leave each lane
partition at its north edge, pass the top's deskew and crossbar in a band
north of the lanes and enter the transmitting lane again at its north edge.
The PHY quad faces the south edge and the fabric the north edge. Every figure
below is either a plan figure, taken from the specification's targets and
the planned cell counts, or derived from plan figures and the ASAP7 row and
site (0.27 um and 0.054 um). No layout has been run yet, so none is measured.

Lane partition
--------------

The lane ``rtmr_lane`` is a 2:1 rectangle at 57% starting utilization,
routed on M2 to M6. Its size is recomputed from the synthesized cell area
(with scan flip-flops) of the first synthesis. The height is the square root
of that area divided by 2 x 0.57, rounded to whole rows, and the width is
twice the height.

.. list-table:: Lane outline
   :header-rows: 1

   * - quantity
     - value
     - basis
   * - cells
     - 22,000
     - plan
   * - area per cell
     - 0.15 um2
     - plan estimate
   * - cell area
     - 3,300 um2
     - derived, 22,000 x 0.15 um2
   * - core area at 57%
     - 5,789 um2
     - derived, 3,300 / 0.57
   * - height
     - 54.0 um (200 rows)
     - derived, the square root of 5,789 / 2 is 53.8 um
   * - width
     - 108.0 um (2,000 sites)
     - derived, twice the height
   * - utilization of the outline
     - 56.6%
     - derived, 3,300 / (108 x 54)

The PHY pins lie on the south edge in the quad's order, on M5 at a 1.2 um
pitch. The receive group (``rx_rst_n``, ``phy_rx_status``, ``rx_clk``,
``phy_rx_data``) starts 20.0 um from the west edge and the transmit group
(``phy_tx_data``, ``phy_tx_ctrl``) 70.0 um from it, so each group lies under
its own path. The top pins lie on the north edge, also on M5. The 58 pins of
the receive lane word and the SKP commands are centred a quarter of the width
from the west edge and the 41 pins of the transmit lane word a quarter from
the east edge, at a 0.48 um pitch. ``tx_clk`` is at the middle of the north
edge with the control, status, reset, ``div_sync`` and scan pins on either
side of it at a 0.96 um pitch.

The receive path runs from the south edge northwards in the west half of the
lane. The receive pin registers sit in the rows along the south edge below
the receive pins, and the elastic buffer near the north edge, where its read
register drives the ``rxq_*`` pins. The transmit path runs from the north
edge southwards in the east half. The lane input register sits below the
``txq_*`` pins, and the serializer and the transmit pin registers in the rows
along the south edge below the transmit pins, so that the single ``tx_clk``
cycle of the last 2:1 select and its pin register stays short.

Top
---

The top ``rtmr`` is routed on M2 to M7. A lane obstructs M1 to M6, so the top
can cross a lane only on M7, which is vertical, and every horizontal route of
the top runs in the band north of the lanes or in the rows south of them.

The four lanes stand in a row along the south edge, lane 0 at the west, all
in orientation R0, so that each keeps the quad's pin order. The rows below
them hold the top's buffers for the PHY ports. Above the lanes a band holds
the SRAMs and the top's logic. An upright ``fakeregfile_32x46`` is 6.08 um
wide and 16.8 um tall with all its pins on one long edge on M4, so the band is
as tall as an upright SRAM and its halo.

.. list-table:: Die (derived for the planned lane of 108 by 54 um)
   :header-rows: 1

   * - part
     - width
     - height
   * - west and east margins
     - 2 x 4.32 um
     -
   * - four lanes
     - 4 x 108.0 um
     - 54.0 um
   * - three channels between lanes, 150 sites each (limit 12 um)
     - 3 x 8.1 um
     -
   * - rows for the PHY port buffers and the lanes' halo, south of the lanes
     -
     - 4.32 um
   * - halo between the lanes and the band
     -
     - 2.16 um
   * - band of an upright SRAM and 3.18 um above it (74 rows)
     -
     - 19.98 um
   * - die
     - 464.94 um (8,610 sites)
     - 80.46 um (298 rows)

The lanes take 62% of the die area of 37,400 um2. The band is recomputed with
the lane, as its width follows the lanes and its height the SRAM.

Each lane's SRAM stands upright at the west end of the band above that lane,
2.16 um from the lane's slot, mirrored (MY) so that its pin edge faces east
towards the lane's deskew logic, which sits above the lane's ``rxq_*`` pins.
A strip along the pin edge is kept for five hold buffers on each of the
SRAM's 104 inputs (data, mask, both addresses and both enables). At
0.058 um2 for the smallest hold buffer and 57% utilization, the 520 buffers
need 53 um2, a strip 3.2 um wide over the SRAM's 16.8 um (derived). The
crossbar select of each transmit lane sits in the band above the east half of
its lane, next to that lane's ``txq_*`` pins. Clock generation, SKP
coordination, the link-state tracker and the register file sit in the middle
of the band under the AXI4-Lite pins.

.. list-table:: Band margins (derived)
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - band area
     - 9,290 um2
     - 464.94 um x 19.98 um
   * - SRAMs with their 2.16 um halo
     - 831 um2
     - 4 x (6.08 + 2 x 2.16) um x 19.98 um
   * - free band area
     - 8,458 um2
     - the difference
   * - top cells and hold buffers
     - 2,221 um2
     - 14,000 x 0.15 um2 (plan) and 520 x 4 hold buffers
   * - band utilization
     - 26%
     - 2,221 / 8,458
   * - cells that the band holds at 57%
     - about 32,000
     - 8,458 x 0.57 / 0.15 um2, 2.3 times the planned 14,000
   * - M6 tracks across the band
     - 312
     - 19.98 um / 0.064 um
   * - lane bus wires crossing one SRAM at most
     - 164
     - four buses of a 40-bit word and its valid, on M6 over the SRAM

Pins
----

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - south
     - 100 PHY pins, 25 for each lane
     - each lane's group right below the same pins of that lane, in the quad's order
   * - south
     - ``tx_clk``
     - in the middle of the channel between lanes 1 and 2, which is the die's centre line
   * - north
     - 107 AXI4-Lite pins with ``axi_phase``, ``tx_rst_n``, ``test_mode``, ``scan_en``, ten ``scan_in`` and ten ``scan_out``
     - one row of 130 pins at a 0.48 um pitch, 62 um long, centred on the die

All pins are on M5.

Clock tree
----------

``tx_clk`` enters at the south edge on the die's centre line. A trunk runs up
the middle channel to the band, where it splits into an east and a west
branch. Each branch runs one lane pitch (116.1 um) along the band and splits
again, half a lane pitch (58.05 um) either side, to the clock pins of its two
lanes at the middle of their north edges. Every lane's clock pin is then
236.8 um of wire from the port (60.5 um of trunk, 116.1 um and 58.05 um of
branch and 2.16 um down to the pin, derived for the planned lane), so the
tree needs no detour to balance the lanes against each other. The top's own
sinks hang on the trunk's end in the middle of the band, where its clock
generation sits.

Each lane's clock generation splits ``tx_clk`` through gates of one cell into
the full-rate datapath branch and the ``tx_clk_div2`` and ``tx_clk_div4``
branches, so the three start with equal delay and the lane's tree balances
them as one. The receive clock enters at the lane's south edge and feeds only
the receive path.

.. list-table:: Insertion targets at the slow corner
   :header-rows: 1

   * - sinks
     - from
     - limit
     - plan
   * - lane ``tx_clk`` sinks
     - lane clock pin
     - 350 ps
     - 280 to 350 ps
   * - lane sinks through a divider
     - lane clock pin
     - 420 ps
     - as the lane's ``tx_clk`` sinks
   * - ``tx_clk`` sinks
     - top port
     - 595 ps
     - transmit pin registers 575 to 595 ps, others 515 to 595 ps
   * - sinks through a divider
     - top port
     - 714 ps
     - as the ``tx_clk`` sinks

The top's share, from its port to a lane's clock pin, is the remainder of the
575 to 595 ps window after the lane's own insertion to its transmit pin
registers, which the lane's timing view gives. Over the planned 280 to 350 ps
of the lane that share lies between 225 and 315 ps (derived), and once the
lane is hardened it is a 20 ps window. The top's tree is balanced to that
window.

The PHY's capture clock lags ``tx_clk`` at the top's port by 595 ps. The mean
arrival at the transmit pin registers may lead it by up to 20 ps, which takes
20 ps from the PHY's hold margin, so the lane's SDC takes the output hold as
80 ps (60 ps and 20 ps, derived). Skew is at most 80 ps within a domain of a
lane and at most 100 ps through the hierarchy and between ``tx_clk``,
``tx_clk_div2`` and ``tx_clk_div4`` at every crossing register pair (limits).

Power grid
----------

The lane has cell rails on M1 and M2 along its rows and straps on M5 and M6
at a 5.4 um pitch. Its supply pins are its M6 straps. The top repeats the
same rails and straps in its own area and adds M7 straps at a 10.8 um pitch
over the whole die, which join the lanes' M6 straps and the top's own. The
SRAMs' supply pins are M4 stripes, which M5 straps at a 1.35 um pitch across
each SRAM join to the grid. The top's supply pins are its M7 straps.

The static drop of a lane and that of the top add, so the limit of 2.5% of the
supply per rail is shared between the levels.

.. list-table:: Static IR drop budget
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured from
   * - lane
     - 1.0%
     - 7.0 mV
     - the lane's M6 supply pins
   * - top
     - 1.5%
     - 10.5 mV
     - the top's M7 supply pins to the lanes' pins and the top's cells
   * - both
     - 2.5%
     - 17.5 mV
     - limit

Each SRAM counts 0.8 mW (plan), 1.14 mA at 0.7 V (derived). The SRAM's
Liberty power tables are placeholders, so the flow and sign-off read a
run-time copy of its view without them, and the 0.8 mW stands alone.

Threshold voltages
------------------

RVT cells are used first. LVT cells replace them only on paths that miss
timing, and SLVT only where LVT cannot close a path. SLVT cells are at most
25% of the cells at each level, which is 5,500 in a lane and 3,500 at the top
at the planned counts (derived).
