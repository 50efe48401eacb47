Rakvere-RTMR integration notes
==============================

Rakvere-RTMR is delivered as one hard block, the top ``rtmr``, with its four
lane partitions and four SRAMs inside. It is placed with its south edge facing
the PHY quad and its north edge towards the fabric. Its ports, registers and
behaviour are given in the interface reference and the specification, and
its floorplan and clock tree in the floorplan and clocking reference. This
note collects what the chip around it must provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - source
     - frequency
     - requirement
   * - ``tx_clk``
     - ``tx_clk``, south edge, on the die's centre line
     - the chip's transmit PLL
     - 1.25 GHz
     - runs whenever the block is in use, also during every reset
   * - ``rx_clk<i>``
     - ``rx_clk<i>``, south edge, in lane i's pin group
     - the PHY's clock recovery of lane i
     - 1.25 GHz within 5,600 ppm of ``tx_clk``
     - runs from the PHY's reference while its CDR is unlocked, and during
       ``rx_rst_n<i>`` for at least the minimum reset length
   * - fabric AXI4-Lite clock
     - none
     - the fabric's own divider on ``tx_clk``
     - 625 MHz
     - rises with the block's ``tx_clk_div2`` (see AXI4-Lite clock phase)
   * - shift clock
     - every clock port
     - the tester
     - 100 MHz
     - ``shift`` mode only

The block divides ``tx_clk`` by 2 and by 4 and each ``rx_clk<i>`` by 4
inside. None of these clocks leaves the block except as ``axi_phase``.

PHY timing
----------

The receive capture registers are inside the lanes, and the receive inputs
have 320 ps maximum and 80 ps minimum input delay referred to ``rx_clk<i>`` at
those registers. The transmit outputs have 320 ps output delay and 60 ps hold
referred to the PHY's capture clock.

The PHY's capture clock must lag ``tx_clk`` at the block's port by 595 ps.
This lag assumes the block's own clock insertion from its ``tx_clk`` port to
the transmit pin registers, whose mean lies between 575 and 595 ps at the slow
corner (SS, 0.63 V, 100 C). The capture clock must track that insertion over
corners, so at the fast corner it lags by the block's fast insertion, which
the block's Liberty view at that corner gives. The block's constraints take
the output hold as 80 ps to cover the 20 ps by which its mean arrival may lead
the capture clock.

Lane-to-lane skew
-----------------

The two receive lanes of a direction (0 and 1 on the host side, 2 and 3 on
the connector side) are deskewed inside the block within a range of 30
cycles of ``tx_clk_div4`` (96 ns). A pair that must recover from a receive
reset of one of its lanes accepts less, because the two elastic fills then
add to the skew: 25 cycles (80 ns) at 10 GT/s and 17 cycles (54.4 ns) at
5 GT/s, measured at the PHY's receive outputs. The skew of the link partner,
the channel, the connector and the PHY must together stay below these
figures. The block's own transmit pair skew at its pins is at most two
``tx_clk_div4`` cycles (see SKP coordination in the specification), and the
far receiver must accept it together with the channel's skew. These figures
were derived for this block and were not compared with the lane-to-lane
skew budget of the USB 3.2 specification.

Resets and divider start
------------------------

``tx_rst_n`` and each ``rx_rst_n<i>`` are asynchronous and active low. Each
must be held low for at least 16 cycles of its own clock with ``tx_clk`` and
that lane's ``rx_clk<i>`` running, and they may be asserted and released in
any order. A transmit reset clears the whole transmit side, the register file
included, and the link then starts again from the disabled state. A receive
reset clears one lane's receive side. The specification gives the effects of
each and the times below.

After ``tx_rst_n`` rises the block releases its synchronizers, issues
``div_sync`` to align every divider, and releases its divided-clock logic
eight ``tx_clk`` cycles later:

.. list-table::
   :header-rows: 1

   * - after ``tx_rst_n`` rises
     - at most
   * - ``axi_phase`` starts toggling
     - 8 ``tx_clk`` cycles
   * - AXI4-Lite ``axi_awready``, ``axi_wready`` and ``axi_arready`` may rise
     - 16 ``tx_clk`` cycles (12.8 ns)

An access that the fabric starts earlier is held off by its ready signal and
served afterwards. The block issues ``div_sync`` again when the link leaves
U3. The dividers are then already in phase and do not move, so the AXI4-Lite
clock keeps its alignment. ``test_mode`` must be low and static in functional
use, or the reset synchronizers follow their ports unsynchronized.

AXI4-Lite clock phase
---------------------

The register file samples AXI4-Lite on the rising edge of the block's
``tx_clk_div2``, whose phase is set by ``div_sync`` after each transmit reset.
The block shows that phase on ``axi_phase``, a ``tx_clk`` register output on
the north edge that is high in the first ``tx_clk`` cycle of every
``tx_clk_div2`` cycle and low in the second. It is low while ``tx_rst_n`` is
low.

The fabric registers ``axi_phase`` on ``tx_clk``. Because the signal crosses
the die like the AXI4-Lite signals, it is constrained as a two-cycle
``tx_clk`` path, and the fabric takes the value launched two cycles earlier,
which has the same phase. The fabric's 625 MHz clock must rise at the
``tx_clk`` edges at which that register samples ``axi_phase`` high. The fabric
aligns its divider in this way after every transmit reset and before its first
access. The 880 ps input and output delays of the AXI4-Lite ports are referred
to a clock so aligned. A fabric clock one ``tx_clk`` cycle off samples every
signal at the wrong edge, which no timing check of the block can show.

Scan
----

Scan shift runs at 100 MHz with every clock port at 10 ns, ``scan_en`` high
and ``test_mode`` high. ``scan_en`` opens every clock gate, and ``test_mode``
holds the reset ports off the reset synchronizers, whose plain flops lie in
the chains, so that scan sets every reset in capture. No chain crosses a clock port, and none ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` and ``scan_out`` bit)
     - clock
     - level
   * - 0, 2, 4, 6 (``2i``)
     - ``tx_clk``
     - lane i
   * - 1, 3, 5, 7 (``2i+1``)
     - ``rx_clk<i>``
     - lane i
   * - 8, 9
     - ``tx_clk``
     - top

The chains are stitched by the layout flow, and their lengths and order come
with the hand-off netlist. ``scan_out`` is tied low in the RTL. In functional
use ``scan_en`` must be low and static.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at a nominal 0.7 V. Its
supply pins are the top's M7 straps at a 10.8 um pitch over the whole die.
Its static IR drop limit of 2.5% per rail (17.5 mV) is measured from those
pins, which the block's analysis takes as ideal sources, and is shared as
1.0% inside a lane and 1.5% in the top's grid. The chip's grid above M7 must
hold its own drop to the block's pins apart from this budget. Each SRAM counts
0.8 mW, a plan figure, because the kit's SRAM view has placeholder power
tables. The block's power is the figure of the sign-off power check, taken
on the final netlists of both levels with their extracted parasitics over
the testbench's workload run at the signed-off period. The README gives it
for the release and for the checkout's own build.

Hand-off views
--------------

``make handoff`` builds both levels where their sources changed, writes the
top's views, checks them against the layout and copies every file to
``build/handoff``. The files come from the final layouts of the checkout's
own build (``build/rtmr_lane/final`` and ``build/rtmr/final``, the top's
after its routed clock ECO), so a checkout of a release's commit gives that
release's files. The lane's views are copied as well, but serve only the
top's own flow. The top's LEF matches its final DEF in outline, pins and
supply pins. Its timing views are written from flat timing of both levels'
routed netlists and parasitics and match it within 1% or 0.5 ps at every
corner, as the lanes' views match the routed lane. The views keep the
arcs of the scan ports, which functional mode does not time, and leave out
exceptions with ``-through`` or ``-to``, which can only make an arc tighter.
The AXI4-Lite arcs of the views are given against ``tx_clk``, from
which the register file's ``tx_clk_div2`` is divided.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - rests on the typical SRAM view
   * - GDS
     - the top merged with the four lanes and the standard cells. The kit
       gives the SRAM as an abstract only, so the four SRAM instances have no
       layout
     - the SRAM area is checked against its abstract alone
   * - LEF
     - outline, signal pins on M5, supply pins on M7, routing obstruction on
       M1 to M7
     - no
   * - Liberty
     - one timing view for each corner: SS (0.63 V, 100 C), TT and FF
       (0.77 V), each written in a session of its own
     - the latest clock tree latency, which ends at an SRAM clock pin. The
       other port arcs pass through no SRAM, and the top's internal slack
       behind them times the SRAMs by their typical view with a 10% derate
       and is an estimate
   * - netlist
     - the routed top and lane netlists with the scan chains stitched
     - no
   * - SPEF
     - the top and the lane, one set from the flow's extraction (the
       sign-off command extracts each corner again for its own checks)
     - no
   * - SDC
     - the top's constraints for the ``func`` and ``shift`` modes
     - no

Every power and IR drop figure of the top includes the 0.8 mW placeholder of
each SRAM and is an estimate for that reason.
