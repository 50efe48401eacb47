Flat timing: drivers without parasitics and the reported figures
================================================================

These runs read release 1.0's final files, built from commit ``13e4323``:
the routed netlists of both levels and the parasitics that their sign-off
runs extracted. The scripts were those of ``040793f``, then the same with
commits ``11ce0a4`` (drivers without parasitics), ``47b6d9e`` (paths of the
reported figures) and ``cdf9181`` (constants and escaped names in the
driver check), on which the figures below were taken again. The commands
were ``make check-flat CHECK_STAGE=final`` and ``make check-clocks
CHECK_STAGE=final``. Both passed before and after the change, with the same
slacks.

Drivers without parasitics
--------------------------

Every session noted 648 unannotated drivers and no partially annotated one.
The timer's list of them falls into three kinds.

.. list-table::
   :header-rows: 1

   * - driver
     - level
     - count
     - loads on its net
   * - ``CON`` output of a full adder (``FAx1``)
     - each lane (4 x 122)
     - 488
     - none
   * - ``CON`` output of a full adder (``FAx1``)
     - top
     - 138
     - none
   * - input ports ``axi_wdata[31:12]`` and ``axi_wstrb[3:2]``
     - top
     - 22
     - none

None of them has a net beyond its own pin. Synthesis uses the kit's full
adder as a three-input XOR and leaves its carry output open (122 of the
lane's 156 full adders and 138 of the top's 178). The register file
registers only ``axi_wdata[11:0]`` and ``axi_wstrb[1:0]``, so the upper AXI
write inputs connect to nothing. A net with no load has no wire, so
extraction writes no entry for it, and neither level's file holds one. The
joining in ``scripts/flat_spef.py`` neither drops nor renames any net, and
there was nothing to annotate.

The timer still finds paths through a ``CON`` pin, because the kit's full
adder times ``SN`` from its own ``CON`` output (the library warns of a
timing group from an output port). Those paths leave through the same cell,
not through the open net, and the cell's delay to ``CON`` is taken at no
load, which is what the layout has.

The check
---------

The flat timing script now lists every unannotated driver, finds the load
pins of its net across the hierarchy (pins of its own cell excluded), and
fails where a load has a finite arrival time. It prints the drivers by kind and
level:

.. code-block:: text

   drivers without parasitics       level     count   with loads  timed loads
   FAx1 CON output                  lanes       488            0            0
   FAx1 CON output                  top         138            0            0
   axi_wdata input port             top          20            0            0
   axi_wstrb input port             top           2            0            0
   total                                        648            0            0

A joined file at SS was written with ``scripts/flat_spef.py`` into
``build/bad``, and a copy had the 14 lines of net ``u_lane0/net1000`` taken
out. That net runs from hold buffer ``u_lane0/hold1058`` to the D pin of
``u_lane0/u_tx_encode.word_valid``, the endpoint of the worst setup path.
``make check-flat CHECK_STAGE=final CHECKS=build/bad/checks
CHECK_JOINED_SPEF_SS=build/bad/joined_SS_damaged.spef`` then failed both SS
sessions and passed both FF sessions, which joined their own files:

.. code-block:: text

   BUFx4 Y output                   lanes         1            1            1
   total                                        649            1            1
   fail: u_lane0/hold1058/Y has no parasitics and drives u_lane0/u_tx_encode.word_valid$_SDFF_PP0_/D, which is timed
   FAIL flat func SS
   FAIL flat shift SS
   FAIL check-flat: 2 of 4 parts passed

Without that net's parasitics, the worst setup slack moved only from +13.3
to +13.5 ps. The slacks alone would not have shown the loss. The same run
with the undamaged joined file given in the same way passed all four
sessions with 648 drivers, none with a load.

Reported figures
----------------

The README's flat row gave +13.3 ps as the least transmit setup. It is the
flat design's setup WNS over every endpoint at SS, on a divider reset path
into lane 0. The least PHY transmit setup is +26.8 ps. Each session now
prints the worst paths with their start and end points. The figures of
the slow corner for setup and the fast corner for hold are:

.. list-table::
   :header-rows: 1

   * - figure
     - slack
     - corner
     - start point
     - end point
   * - worst setup, every endpoint
     - +13.3 ps
     - SS
     - ``u_clkgen.div_reset_reg$_DFFE_PP_/QN``
     - ``u_lane0/u_tx_encode.word_valid$_SDFF_PP0_/D``
   * - worst hold, every endpoint
     - +11.2 ps
     - FF
     - ``u_deskew_host.line[1].presence[15]$_SDFFE_PP0P_/QN``
     - ``u_deskew_host.line[1].presence[16]$_SDFFE_PP0P_/SI``
   * - least receive setup
     - +242.7 ps
     - SS
     - ``phy1_rx_data[6]``
     - ``u_lane1/u_rx_capture.data_reg[6]$_DFF_P_/D``
   * - least receive hold
     - +105.9 ps
     - FF
     - ``phy0_rx_status[0]``
     - ``u_lane0/u_rx_capture.status_reg[0]$_DFF_P_/D``
   * - least transmit setup
     - +26.8 ps
     - SS
     - ``u_lane1/u_tx_serial.phy_tx_data[7]$_DFF_P_/QN``
     - ``phy1_tx_data[7]``
   * - least transmit hold
     - +52.9 ps
     - FF
     - ``u_lane2/u_tx_serial.phy_tx_data[1]$_DFF_P_/QN``
     - ``phy2_tx_data[1]``

The receive setup is +242.7 ps at phy0, phy1 and phy3 alike, and the first
path found is named. At the other corner the worst setup is +246.3 ps at FF
(the transmit path of phy1) and the worst hold +36.5 ps at SS. Shift mode
has +1,517.2 ps of setup and +28.3 ps of hold at SS, and +2,295.6 ps and
+11.2 ps at FF.

Other stages
------------

At placement (``CHECK_STAGE=placed``), whose parasitics are estimated, the
same check also lists 215 tie cells (``TIEHIx1``, 28 in the lanes and 187
in the top), which tie the SRAM write masks, clock gate enables and reset
synchronizer inputs. Their loads have no finite arrival time, so none is
timed. That stage's verdicts equal those of the scripts of ``040793f``: the
functional sessions fail on the transmit hold of the ideal clocks
(-526.3 ps at SS), and the shift sessions pass. The routed stage
(``CHECK_STAGE=routed``) passed with 626 full adder outputs and no load,
but it was run before the last change to the check (``cdf9181``), which
changes only constants and escaped names.

Not checked
-----------

The release record's row "least flat transmit setup" (+13.3 ps, and
+20.8 ps for the trial) carries the same mislabel. The trial's figure was
not measured again, so that row is left as it was.
