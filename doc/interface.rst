Rakvere-RTMR interface reference
================================

Every port of both levels and every register is listed here, with the
behaviour that a testbench needs. The units behind them are described in the
specification.

Top ports
---------

``<i>`` is the lane, 0 to 3. The PHY ports lie on the south edge in the
quad's order, each lane's group below that lane. ``tx_clk`` enters in the
channel between lanes 1 and 2. The other ports lie on the north edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 1.25 GHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``rx_clk<i>``
     - in
     - 1
     -
     - recovered clock of lane ``i``, 1.25 GHz within 5,600 ppm
   * - ``rx_rst_n<i>``
     - in
     - 1
     - async
     - receive reset of lane ``i``, active low
   * - ``phy<i>_rx_data``
     - in
     - 8
     - ``rx_clk<i>``
     - receive raw word, bit 0 first
   * - ``phy<i>_rx_status``
     - in
     - 3
     - ``rx_clk<i>``
     - bit 0 valid, bit 1 CDR lock, bit 2 electrical idle
   * - ``phy<i>_tx_data``
     - out
     - 8
     - ``tx_clk``
     - transmit raw word, bit 0 first
   * - ``phy<i>_tx_ctrl``
     - out
     - 4
     - ``tx_clk``
     - bit 0 valid, bit 1 electrical idle, bit 2 LFPS, bit 3 10 GT/s
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``tx_clk_div2``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``tx_clk_div2``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``tx_clk_div2``
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``tx_clk_div2``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``tx_clk_div2``
     - byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``tx_clk_div2``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``tx_clk_div2``
     - ``OKAY`` or ``SLVERR``
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``tx_clk_div2``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``tx_clk_div2``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``tx_clk_div2``
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``tx_clk_div2``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``tx_clk_div2``
     - ``OKAY`` or ``SLVERR``
   * - ``axi_phase``
     - out
     - 1
     - ``tx_clk``
     - high in the first ``tx_clk`` cycle of each ``tx_clk_div2`` cycle
   * - ``test_mode``
     - in
     - 1
     - static
     - holds the reset ports off, so that scan sets every reset
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 10
     - chain clock
     - chains 0 to 7 are the lanes' (lane ``i`` has ``2i`` on ``tx_clk`` and
       ``2i+1`` on ``rx_clk<i>``), 8 and 9 the top's own on ``tx_clk``
   * - ``scan_out``
     - out
     - 10
     - chain clock
     - as ``scan_in``. Tied low in the RTL

AXI4-Lite is sampled on the rising edge of the top's ``tx_clk_div2``.
``axi_phase`` is the only way for the fabric to find that edge. The fabric's
625 MHz clock must rise in the ``tx_clk`` cycles in which ``axi_phase`` is
high, seen two ``tx_clk`` cycles after launch.

.. list-table:: Top outputs in reset
   :header-rows: 1

   * - output
     - value
     - from the ``tx_clk`` edge after ``tx_rst_n`` falls
   * - ``phy<i>_tx_ctrl``
     - ``4'b0010`` (electrical idle)
     - third
   * - ``phy<i>_tx_data``
     - 0
     - fifth
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - 0
     - fourth
   * - ``axi_bresp``, ``axi_rresp``, ``axi_rdata``
     - ``OKAY``, ``OKAY``, 0
     - fourth
   * - ``axi_phase``
     - 0
     - third

``phy<i>_tx_ctrl`` and ``phy<i>_tx_data`` keep these values until the
tracker drives the lanes, and the AXI4-Lite outputs until the register file
leaves reset (see Reset lengths in the specification). The reset
synchronizer takes two of these edges. ``scan_out`` carries the last flop of
each scan chain and has no function outside scan shift.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - as at the top, south edge
   * - ``phy_rx_data``, ``phy_rx_status``
     - in
     - 8, 3
     - ``rx_clk``
     - as at the top, south edge
   * - ``phy_tx_data``, ``phy_tx_ctrl``
     - out
     - 8, 4
     - ``tx_clk``
     - as at the top, south edge
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
     - as at the top, north edge
   * - ``div_sync``
     - in
     - 1
     - ``tx_clk``
     - divider start pulse from the top, registered once (see Divider
       start in the specification)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain clock
     - chain 0 on ``tx_clk``, chain 1 on ``rx_clk``. Outputs tied low in the RTL
   * - ``rxq_valid``
     - out
     - 1
     - ``tx_clk_div4``
     - a lane word is on ``rxq_word``
   * - ``rxq_word``
     - out
     - 40
     - ``tx_clk_div4``
     - lane word read from the elastic buffer. It holds its last value
       while ``rxq_valid`` is low
   * - ``rxq_fill``
     - out
     - 5
     - ``tx_clk_div4``
     - elastic buffer fill as the read side sees it, 0 until the read
       side's ready rises
   * - ``rxq_skp_seq``
     - out
     - 4
     - ``tx_clk_div4``
     - number of the last SKP set read. It moves by one with the set's
       marker word, and also for a deleted 5 GT/s set, at most once a cycle
   * - ``rxq_skp_event``
     - out
     - 2
     - ``tx_clk_div4``
     - bit 0 a SKP word was inserted, bit 1 one was deleted, for one cycle.
       A deleted 5 GT/s set can share its cycle with the word read ahead of
       it or behind it, with ``rxq_valid`` high
   * - ``rxq_overflow``
     - out
     - 2
     - ``tx_clk_div4``
     - number of words, 0 to 2, that the elastic buffer dropped when full
       and reports in this cycle
   * - ``rxq_underflow``
     - out
     - 1
     - ``tx_clk_div4``
     - a slot was read from the empty elastic buffer, for one cycle
   * - ``rxq_skp_cmd_valid``
     - in
     - 1
     - ``tx_clk_div4``
     - a SKP command for this lane
   * - ``rxq_skp_cmd_insert``
     - in
     - 1
     - ``tx_clk_div4``
     - 1 insert, 0 delete
   * - ``rxq_skp_cmd_seq``
     - in
     - 4
     - ``tx_clk_div4``
     - number of the SKP set that the command applies to
   * - ``rxq_restart``
     - in
     - 1
     - ``tx_clk_div4``
     - restart of the elastic read side, high for one cycle. It lands on a
       register at the next edge, and from the cycle after that edge the
       read side reads nothing, so ``rxq_valid`` is low from the second edge
       after the top drives the pulse. From that same cycle the read side
       drops words until a SKP marker is at its head with the fill at half
       fill or one word above, and it reads that marker in the same cycle
       with the full read credit, which the restart sets, within one SKP
       interval and 12 words. The SKP command queue is flushed,
       ``rxq_skp_seq`` keeps its count and the dropped markers are not
       counted. Meanwhile ``rxq_fill`` only moves towards half fill. From
       above it falls by at most two words a cycle and never below 12, from
       below it rises by at most one word a cycle, and at half fill it shows
       11 or 12. The marker is read with ``rxq_fill`` at 12 or 13. The
       register is cleared by the read side's reset, and a pulse during that
       reset or before the buffer's ready rises has no effect. The top drives it from a ``tx_clk_div4`` register in x2 only
   * - ``txq_valid``
     - in
     - 1
     - ``tx_clk_div4``
     - a lane word is on ``txq_word``
   * - ``txq_word``
     - in
     - 40
     - ``tx_clk_div4``
     - lane word to transmit
   * - ``ctl_rate_10g``
     - in
     - 1
     - ``tx_clk_div2``
     - 1 for 10 GT/s, 0 for 5 GT/s
   * - ``ctl_x2``
     - in
     - 1
     - ``tx_clk_div2``
     - x2, fill band off. The SKP command queue is flushed while it is
       low
   * - ``ctl_tx_idle``
     - in
     - 1
     - ``tx_clk_div2``
     - transmit electrical idle
   * - ``ctl_tx_lfps``
     - in
     - 1
     - ``tx_clk_div2``
     - transmit LFPS
   * - ``ctl_u3``
     - in
     - 1
     - ``tx_clk_div2``
     - U3, datapath clock gates closed
   * - ``sts_locked``
     - out
     - 1
     - ``tx_clk_div2``
     - the aligner is locked, synchronized
   * - ``sts_cdr_lock``
     - out
     - 1
     - ``tx_clk_div2``
     - ``phy_rx_status[1]``, synchronized
   * - ``sts_elec_idle``
     - out
     - 1
     - ``tx_clk_div2``
     - ``phy_rx_status[2]``, synchronized. It crosses inverted, so that a
       cleared synchronizer reads as idle

Every lane output comes from a register and every lane input lands on one.
The ``ctl_*`` and ``sts_*`` ports belong to the /2 gate that never closes in
U3. All lane-to-top crossings are single ``tx_clk_div4`` (``rxq_*``,
``txq_*``) or ``tx_clk_div2`` (``ctl_*``, ``sts_*``) cycles.

Each ``ctl_*`` input passes a port register and a local copy, so it acts two
``tx_clk_div2`` edges after it is driven. In reset both hold 5 GT/s, x1,
electrical idle on, LFPS off and U3 off, and the lane acts on these values
until the copies take the port values.

The three ``sts_*`` outputs change together, and only to a value that the
status synchronizer showed in two successive ``tx_clk_div2`` samples.

.. list-table:: Lane outputs in reset
   :header-rows: 1

   * - output
     - value
     - cleared by
   * - ``rxq_valid``, ``rxq_word``, ``rxq_fill``, ``rxq_skp_seq``,
       ``rxq_skp_event``, ``rxq_overflow``, ``rxq_underflow``
     - 0
     - the elastic read side's reset, from ``tx_rst_n`` or ``rx_rst_n``, at
       the next ``tx_clk_div4`` edge that its gate passes
   * - ``sts_locked``, ``sts_cdr_lock``
     - 0
     - ``tx_rst_n``, at the next ``tx_clk_div2`` edge
   * - ``sts_elec_idle``
     - 1
     - ``tx_rst_n``, at the next ``tx_clk_div2`` edge
   * - ``phy_tx_ctrl``, ``phy_tx_data``
     - as at the top
     - ``tx_rst_n``

Registers
---------

Addresses are byte addresses. All 12 address bits are decoded, so an
unlisted or unaligned address answers ``SLVERR``, reads zero and writes
nothing. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52544D52``
     - design identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``, bit 1 ``x2``, bit 2 ``flip``, bit 3 ``allow_10g``,
       bit 4 ``map_sel``, all written with ``axi_wstrb[0]``. ``x2`` may
       change only while the tracker is disabled (see SKP coordination in
       the specification)
   * - ``0x008``
     - ``LANE_MAP``
     - RW
     - 0
     - bits ``2j+1:2j`` ``source<j>``, the source receive lane of transmit
       lane ``j``, written with ``axi_wstrb[0]``. Bits ``8+j`` ``in_use<j>``,
       transmit lane ``j`` in use, written with ``axi_wstrb[1]``. Used while
       ``CTRL.map_sel`` is set
   * - ``0x00C``
     - ``LINK_CMD``
     - WO, reads 0
     -
     - bits 1:0 request in U0, written with ``axi_wstrb[0]``: 1 U1, 2 U2,
       3 U3. Code 0 is ignored
   * - ``0x010``
     - ``LINK_STATUS``
     - RO
     - ``0x0000F000``
     - bits 2:0 tracker state, bit 4 10 GT/s, bit 5 host pair deskewed, bit 6
       connector pair deskewed (both 0 in x1), bits 11:8 lanes locked, bits
       15:12 lanes in electrical idle, bits 19:16 lanes with CDR lock
   * - ``0x014``
     - ``DESKEW``
     - RO
     - 0
     - bits ``8i+4:8i`` delay ``d`` of lane ``i`` as loaded, the later lane
       of a pair at its margin and the earlier lane the skew above it (see
       Deskew in the specification). The field no longer changes between
       loads. While a pair is held it shows the delays of its last load
   * - ``0x018``
     - ``FILL``
     - RO
     - 0
     - bits ``8i+4:8i`` elastic fill of lane ``i``, as on its ``rxq_fill``
   * - ``0x020 + 4i``
     - ``ERRORS<i>``
     - RO, clear on write
     - 0
     - bits 15:0 words read from lane ``i``'s elastic buffer with the error
       flag, bits 23:16 parity errors of its delay line, bits 31:24 range
       errors of its pair, each saturating
   * - ``0x030 + 4i``
     - ``SKP<i>``
     - RO, clear on write
     - 0
     - bits 15:0 insertions, bits 31:16 deletions, each saturating. A held
       x2 pair takes no SKP action, so they stand still while it is held,
       apart from a command that a lane still takes in the few cycles
       between the stop of its partner's words and its own restart
   * - ``0x040 + 4i``
     - ``ELASTIC<i>``
     - RO, clear on write
     - 0
     - bits 15:0 overflows (words that lane ``i``'s elastic buffer dropped
       when full), bits 31:16 underflows (slots read from it while empty),
       each saturating

A range
error is counted in ``ERRORS`` of both lanes of the pair. A write to a
read-only register answers ``OKAY`` and changes nothing.

Access timing
~~~~~~~~~~~~~

Cycles here are ``tx_clk_div2`` cycles. Cycle 0 ends at the rising edge
that first samples the request, and a request that waits behind an access
is sampled from the cycle after that access's response handshake. Every
handshake output comes from a register.

* A write is waiting as soon as ``axi_awvalid`` or ``axi_wvalid`` is high, and
  it starts only when both are high. ``axi_awready`` and ``axi_wready`` are
  high together for one cycle, one cycle after the request, and
  ``axi_bvalid`` rises three cycles after it and stays high until
  ``axi_bready``.
* A read starts when ``axi_arvalid`` is high and no write is waiting.
  ``axi_arready`` is high for one cycle, one cycle after the request, and
  ``axi_rvalid`` rises three cycles after it and stays high until
  ``axi_rready``.
* A write takes effect in the first cycle of its response. A read takes its
  data in the cycle before ``axi_rvalid`` rises.
* ``LINK_CMD`` is acted on at the ``tx_clk_div2`` edge that ends the first
  cycle of the write response.
* The counters count the ``tx_clk_div4`` event pulses on ``tx_clk_div2``,
  only in the first half of each ``tx_clk_div4`` cycle, so each event counts
  once. The overflow count of ``ELASTIC<i>`` adds the number on
  ``rxq_overflow`` in such a cycle.
* The lane map is combinational from ``CTRL`` and ``LANE_MAP``. The crossbar
  follows a new map from the next ``tx_clk_div4`` edge after the write takes
  effect, and LFPS forwarding from the next ``tx_clk_div2`` edge.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A read and a write waiting in the same cycle: the write is served first,
  so a read of the same register returns the written value. A read also
  waits behind a write of which only one channel is valid.
* A write to ``CTRL`` or ``LANE_MAP`` takes effect in the first cycle of the
  write response, and the next read returns it.
* A write to a counter clears the whole register, whatever the data and
  strobes. An increment in the cycle of the clear is lost. A read in the cycle
  of an increment returns the value before it.
* ``LINK_CMD`` outside U0 is ignored and not kept. In U0 it wins over the
  tracker's return to polling in the same cycle.
* A lane's elastic buffer receives SKP commands from the coordinator only in
  x2 and acts on its fill band only in x1, so the two never meet.
