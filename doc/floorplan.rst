Rakvere-RTMR floorplan and clocking
===================================

The floorplan follows the data flow. Received lane words leave each lane
partition at its north edge, pass the top's deskew and crossbar in a band
north of the lanes and enter the transmitting lane again at its north edge.
The PHY quad faces the south edge and the fabric the north edge. The outlines
were derived from the synthesized netlist and the abstracts, in whole ASAP7
rows and sites (0.27 um and 0.054 um), and have been frozen in the flow
settings since the RTL freeze. The outline scripts now check the lane's
start utilization against them (57% within 1.5 points, 56.1% with the
functional fixes at 9,988 cells) and that the abstracts still give the
top's die. Every figure below is a
target of the plan, a value that the flow scripts set or derive, or a result
named by its run record. The SRAM has a typical view only, which the flow
reads at both corners, so figures that rest on the SRAM's timing or power
are estimates and are marked so.

Lane partition
--------------

The lane ``rtmr_lane`` is a 2:1 rectangle, routed on M2 to M6. Its outline
was derived from the synthesized netlist at the RTL freeze, in which every plain flip-flop is
counted as the scan flip-flop that replaces it after the floorplan. The
outline is the smallest 2:1 rectangle in whole rows and sites whose core
holds that cell area at 57% or less. The core stops one row short of the
south and north edges and one site short of the west and east edges, so
that the cell rails and the vias on them end inside the outline and only
the M6 straps become supply pins.

.. list-table:: Lane outline
   :header-rows: 1

   * - quantity
     - value
     - source
   * - cells
     - 9,945, of which 1,714 scan flip-flops
     - synthesized netlist, as the outline derivation counts it
   * - cell area with scan flip-flops
     - 1,478.3 um2
     - outline derivation
   * - first trial height
     - 36.18 um (134 rows)
     - derived, the square root of 1,478.3 / (2 x 0.57) is 36.0 um, rounded up to rows
   * - core of the first trial
     - 72.25 x 35.64 um
     - derived, holds 1,467.8 um2 at 57%, too little
   * - height
     - 36.45 um (135 rows)
     - derived, one row more
   * - width
     - 72.90 um (1,350 sites)
     - derived, twice the height
   * - core
     - 72.79 x 35.91 um (1,348 sites by 133 rows)
     - derived, one site and one row inside each edge
   * - starting utilization
     - 56.6%
     - derived, 1,478.3 / (72.79 x 35.91)
   * - routed cell area
     - 1,598 um2, 61.4%
     - First pass of both levels to GDS

The PHY pins lie on the south edge in the quad's order, on M5 at a 1.2 um
pitch. The receive group (``rx_rst_n``, ``phy_rx_status``, ``rx_clk``,
``phy_rx_data``, 13 pins) is centred a quarter of the width from the west
edge and the transmit group (``phy_tx_data``, ``phy_tx_ctrl``, 12 pins)
three quarters of it, and each group starts on a whole multiple of the
pitch. The receive group therefore starts 10.8 um and the transmit group
48.0 um from the west edge (derived from the 18.23 um and 54.68 um centres).

The top pins lie on the north edge, also on M5. The 59 pins of the receive
lane word, the SKP commands and the read-side restart (``rxq_*``) start 10.64 um from the west edge,
just east of where the SRAM and its halo stand in the band above, at a
0.336 um pitch of seven M5 tracks. Their wires thus rise straight into the
band beside the SRAM's pins. The 41 pins of the transmit lane word
(``txq_*``) are centred a quarter of the width from the east edge at a
0.384 um pitch of eight tracks. ``tx_clk`` is at the middle of the north edge,
with the control, status and ``div_sync`` pins west of it and the reset,
test and scan pins east of it, at a 0.48 um pitch.

The receive path runs from the south edge northwards in the west half of the
lane and the transmit path from the north edge southwards in the east half.
Placement guides hold the receive pin registers in the rows within 1.62 um of
the south edge and the serializer with the transmit pin registers in the
rows within 2.16 um of it, each 3 um beyond the ends of its pin group. The
single ``tx_clk`` cycle of the last 2:1 select and its pin register thus
stays short.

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
as tall as an upright SRAM and the 3.18 um of wires that pass over it. The
2.7 um gap between the lanes and the band carries the wires that go round
the SRAMs' feet.

Lane and SRAM origins lie on the 48 nm grid of the M4 and M5 tracks, so that
their pins meet the top's tracks. The lanes also keep to the 54 nm sites, so
the lane pitch is a whole number of 0.432 um steps, the step of both grids.
It is the smallest such pitch that leaves a channel of 8.1 um, which makes
the channels a little wider than that.

.. list-table:: Die (derived from the lane's and the SRAM's abstracts)
   :header-rows: 1

   * - part
     - width
     - height
   * - west and east margins
     - 2 x 4.32 um
     -
   * - four lanes
     - 4 x 72.90 um
     - 36.45 um
   * - three channels between lanes (limit 12 um)
     - 3 x 8.316 um
     -
   * - lane pitch
     - 81.216 um (188 x 0.432 um)
     -
   * - rows for the PHY port buffers and the lanes' halo, south of the lanes
     -
     - 4.32 um
   * - gap between the lanes and the band
     -
     - 2.7 um
   * - band of an upright SRAM and 3.18 um above it
     -
     - 19.98 um
   * - die
     - 325.188 um (6,022 sites)
     - 63.45 um (235 rows)

The lanes take 51.5% of the die area of 20,633 um2 (derived). Rows are cut
2.16 um around the lanes and the SRAMs, and a piece of row narrower than
10 um is dropped. A channel leaves 4.0 um of row between the halos of its
lanes (derived), so the channels hold no cells and are kept for the clock
trunk and the wires that cross them.

Each lane's SRAM stands upright in the band 2.16 um east of the lane's west
edge, mirrored (MY) so that its pin edge faces east. With its 2.16 um halo
it reaches 10.4 um east of that edge. The deskew line of the host pair's
first lane is lane 0's and that of the connector pair's first lane is lane
2's. A placement guide holds each deskew line's presence registers in a box
24 um wide and 16.8 um tall beside the SRAM's halo, above the lane's
``rxq_*`` pins, so that the SRAM's address and data wires stay short and its
register tree has a leaf close by. The crossbar select of each transmit lane
sits in the band above the east half of its lane, next to that lane's
``txq_*`` pins. Clock generation, SKP coordination, the link-state tracker
and the register file sit in the middle of the band under the AXI4-Lite pins.

.. list-table:: Band margins
   :header-rows: 1

   * - quantity
     - value
     - source
   * - band area
     - 6,497 um2
     - derived, 325.188 um x 19.98 um
   * - SRAMs with their 2.16 um halo
     - 831 um2
     - derived, 4 x (6.08 + 2 x 2.16) um x 19.98 um
   * - free band area
     - 5,666 um2
     - derived, the difference
   * - area that the free band holds at 57%
     - 3,230 um2
     - derived, 5,666 x 0.57
   * - all cells of the top
     - 1,084 um2
     - First pass of both levels to GDS
   * - band utilization
     - at most 19%
     - derived, 1,084 / 5,666, counting every top cell in the band
   * - M6 tracks over an SRAM
     - 262
     - derived, 16.8 um / 0.064 um
   * - lane bus wires over one SRAM at most
     - 164
     - derived, four buses of a 40-bit word and its valid, on M6

The SRAMs block M1 to M4 and their own M5 straps take much of M5, so the
lane buses cross the SRAMs on M6. With the M6 straps counted, about a fifth
of the M6 tracks over an SRAM stay free, and global routing reserves less of
M6 than of the other layers.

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
     - in the middle of the channel between lanes 1 and 2, 162.594 um from the west edge, which is the die's centre line
   * - north
     - ``tx_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` 8 and 9, 106 AXI4-Lite pins and ``axi_phase``
     - one row of 114 pins at a 0.48 um pitch, 54.24 um long, centred on the die
   * - north
     - ``scan_in`` and ``scan_out`` 0 to 7
     - four pins above each lane, from 4.0 um east of the lane's middle at a 0.96 um pitch

All pins are on M5.

Clock tree
----------

``tx_clk`` enters at the south edge on the die's centre line. A trunk runs up
the middle channel to the band, where the top's clock gates stand side by
side in the band's lowest row above the channel. The lanes' clock pins, at
the middle of their north edges, hang on a west and an east branch buffer.
Each branch buffer is the tree's strongest cell and stands in the band's
lowest row halfway between the pins of its two lanes. A branch buffer is one
lane pitch (81.216 um) from the centre line and each pin half a lane pitch
(40.608 um) from its branch buffer (derived), so the four pins see the same
wire from the port.

Each SRAM's two clock pins are taken off the tree while it is built, since
the tree builder would clock them from a tree of their own, well before the
registers around them. Each SRAM then hangs on the register tree of its
clock through a clock buffer of its own, the tree's strongest cell, fed from
the same net as the leaf whose buffer is nearest and placed beside the
SRAM's pins past its halo. The arrival at the SRAMs is an estimate
(typical-only SRAM view).

The PHY captures the lanes' transmit pins with a clock that lags the top's
port by 595 ps at the slow corner. Delay lines set the top's arrivals
against it. The lanes' clock pins are first evened out by stages in front
of the early ones. A line of buffers at the port, in the rows south of the
lanes beside it, then takes the lanes' transmit pin registers to 585 ps, the
middle of the 575 to 595 ps window. That arrival is counted as the lanes' clock pin arrival plus
the lane's latency as its slow timing view gives it, the middle of its
shortest and longest clock path. A levelling line, in front of the top's
clock gates or of the lanes' clock pins, whichever are early, places the top's registers
12 ps after the lanes' registers. Those 12 ps are what the top's clock tree,
with its derates, takes from the setup of the PHY outputs over the lane's
own check, and a little more. The top's ``tx_clk`` registers, which are the
clock generator's free-running registers, stand in for the PHY's capture
clock in the PHY constraints, which give the transmit outputs 320 ps of
setup and 80 ps of hold against their mean arrival. They are also held to
595 ps from the port, while the divided registers have 714 ps, so the
buffers of their own branch (the free-running gate's delay stage and the
tree below the gate) are sized on the routed layout to place the latest of
them 6 ps after the lanes' registers or 8 ps before 595 ps, whichever is
earlier.

The routed lines are set on OpenRCX's parasitics of the routed layout, the
extraction that sign-off reads. The flow's own extraction gave the trunk's
nets 12 to 20% less capacitance, so every ``tx_clk`` sink stood 13 to 18
ps later in sign-off than the lines had placed it, by an amount that moved
with the trunk's routing from one netlist to the next. With OpenRCX the
lanes' registers land within 1 ps of where the lines place them. What
remains between the tuning and the check is the reroute of the tuned nets
and the repair after it, which moved the free-running branch's latest
register by -2.2 to +4.8 ps in the trials, so its margin is 8 ps.

.. list-table:: Free-running branch, latest register at SS
   :header-rows: 1

   * - term
     - figure
   * - reroute and repair after the tuning
     - -2.2 to +4.8 ps
   * - sign-off's extraction over OpenRCX in the flow
     - within 1 ps
   * - margin under 595 ps
     - 8 ps

The lanes' transmit pin registers spread by up to 12 ps between lanes,
since only the lanes that take a levelling stage can be trimmed (source:
Free-running branch under the insertion limit). The line aims their mean at
585 ps, so the spread leaves 2 to 5 ps on either side of the window.

Each lane's clock generation splits ``tx_clk`` through gates of one cell into
the full-rate datapath branch and the ``tx_clk_div2`` and ``tx_clk_div4``
branches. The gates stand side by side in the top row of the core, centred
under the lane's ``tx_clk`` pin, so that one short net reaches all of them
and the three branches start with equal delay. The tree builder then
balances the branches below them as one tree. The receive clock enters at
the lane's south edge and feeds only the receive path, and its gates stand
in the bottom row of the core at the ``rx_clk`` pin.

.. list-table:: Insertion at the slow corner
   :header-rows: 1

   * - sinks
     - from
     - limit
     - built
     - source
   * - lane ``tx_clk`` sinks
     - lane clock pin
     - 350 ps
     - 181.8 ps
     - Lane, first routed layout and whole sign-off run
   * - lane sinks through a divider
     - lane clock pin
     - 420 ps
     -
     -
   * - lanes' transmit pin registers
     - top port
     - 575 to 595 ps
     - 581.5 to 584.8 ps
     - First pass of both levels to GDS
   * - top ``tx_clk`` registers
     - top port
     - 595 ps
     - 587.9 to 589.5 ps
     - Free-running branch under the insertion limit
   * - top registers through a divider
     - top port
     - 714 ps
     - 595 to 598 ps (estimate, typical-only SRAM view)
     - First pass of both levels to GDS

Skew is at most 80 ps within a domain of a lane and at most 100 ps through
the hierarchy and between ``tx_clk``, ``tx_clk_div2`` and ``tx_clk_div4`` at
every crossing register pair (limits). The routed lane's clock skew is
10.3 ps (Lane, first routed layout and whole sign-off run).

Power grid
----------

The lane has cell rails on M1 and M2 along its rows and straps on M5
(0.12 um wide) and M6 (0.288 um wide), both at a 5.4 um pitch. Its supply
pins are its M6 straps. The top repeats the same rails and straps in its own
area and adds M7 straps 0.544 um wide at a 10.8 um pitch over the whole die,
which join the lanes' M6 straps and the top's own. The SRAMs' supply pins are
M4 rails, which M5 straps at a 1.35 um pitch across each SRAM join to the
grid. The top's supply pins are its M7 straps.

The static drop of a lane and that of the top add, so the limit of 2.5% of
the supply per rail is shared between the levels.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured from
     - built
     - source
   * - lane
     - 1.0%
     - 7.0 mV
     - the lane's M6 supply pins
     - 0.22% (1.5 mV)
     - Lane, first routed layout and whole sign-off run
   * - top
     - 1.5%
     - 10.5 mV
     - the top's M7 supply pins to the lanes' pins and the top's cells
     -
     -
   * - both
     - 2.5%
     - 17.5 mV
     - limit
     -
     -

Each SRAM counts 0.8 mW (plan estimate), 1.14 mA at 0.7 V (derived). The
SRAM's Liberty power tables are placeholders, so the flow and sign-off read a
run-time copy of its typical view without them, and the 0.8 mW stands alone.
The top's drop is therefore an estimate.

Threshold voltages
------------------

RVT cells are used first. LVT cells replace them only on paths that miss
timing, and SLVT only where LVT cannot close a path. SLVT cells are at most
25% of the cells at each level, which is 2,486 in a lane (derived from the
9,945 cells). Both levels are built from the RVT and LVT libraries alone, so
neither holds an SLVT cell.
