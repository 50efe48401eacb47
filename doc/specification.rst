Rakvere-RTMR specification
==========================

Rakvere-RTMR is the lane datapath of a USB 3.2 Gen 2x2 Type-C retimer on
ASAP7. It receives four lanes from a PHY quad as 8-bit raw words, recovers
the symbol stream of each lane, compensates the clock offset in an elastic
buffer, deskews the two lanes of each direction, routes the lanes through
the orientation crossbar and sends them out again on the transmit side of
the quad. It carries 10 GT/s with 128b/132b coding and 5 GT/s with 8b/10b
coding, in x1 and in x2.

Lanes 0 and 1 of the quad face the host and lanes 2 and 3 face the
connector. Downstream traffic enters on lanes 0 and 1 and leaves on lanes 2
and 3. Upstream traffic takes the reverse path. A flipped plug swaps
connector lanes 2 and 3 in both directions. In x1 only host lane 0 and the
connector lane that the orientation selects carry traffic.

The ports and registers are listed in the interface reference. This
document describes the behaviour behind them.

Levels and units
----------------

The design has two levels. The lane partition ``rtmr_lane`` is hardened
once and placed four times as ``u_lane0`` to ``u_lane3``, in the same
orientation. The top ``rtmr`` holds the four lanes, four deskew SRAMs and
the shared control. The lane's parameters keep their defaults at the top.

.. list-table:: Lane partition units
   :header-rows: 1

   * - unit
     - module
     - clock
   * - receive capture and gather
     - ``rtmr_rx_capture``
     - ``rx_clk``
   * - aligner, descrambler and decoder
     - ``rtmr_rx_align``
     - ``rx_clk_div4``
   * - elastic buffer
     - ``rtmr_elastic``
     - write ``rx_clk_div4``, read ``tx_clk_div4``
   * - encoder, scrambler and transmit gearbox
     - ``rtmr_tx_encode``
     - ``tx_clk_div4``
   * - serializer
     - ``rtmr_tx_serial``
     - ``tx_clk_div4``, ``tx_clk_div2``, ``tx_clk``
   * - lane control and status
     - ``rtmr_lane_ctrl``
     - ``tx_clk_div2`` (free-running gate)
   * - lane clock generation
     - ``rtmr_lane_clkgen``
     - ``tx_clk``, ``rx_clk``

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - module
     - clock
   * - top clock generation and ``div_sync``
     - ``rtmr_top_clkgen``
     - ``tx_clk``
   * - deskew, one delay line per lane
     - ``rtmr_deskew``
     - ``tx_clk_div4``
   * - crossbar
     - ``rtmr_crossbar``
     - ``tx_clk_div4`` (no register)
   * - SKP coordination
     - ``rtmr_skp_coord``
     - ``tx_clk_div4``
   * - link-state tracker
     - ``rtmr_tracker``
     - ``tx_clk_div2``
   * - AXI4-Lite register file
     - ``rtmr_regs``
     - ``tx_clk_div2``

SRAMs, clock gates and synchronizers stand behind wrappers:
``rtmr_sram_32x46`` (the ASAP7 ``fakeregfile_32x46``), ``rtmr_clock_gate``
(``ICGx1_ASAP7_75t_R``), ``rtmr_sync`` (a two-flop bit synchronizer) and
``rtmr_reset_sync`` (an asynchronously asserted, synchronously released
reset).

Line coding
-----------

Bits travel least significant bit first. ``phy_rx_data[0]`` is the first bit
of a PHY word in time and ``phy_tx_data[0]`` the first bit sent. Where bytes
are gathered into wider raw words, the earlier byte takes the lower bits.

10 GT/s, 128b/132b
~~~~~~~~~~~~~~~~~~

A block is a 4-bit header followed by its symbols of 8 bits. The header is
sent first, ``hdr[0]`` first.

.. list-table:: Block headers
   :header-rows: 1

   * - block
     - ``hdr[3:0]``
     - bits in line order
   * - data
     - ``4'b1100``
     - 0, 0, 1, 1
   * - control (ordered set)
     - ``4'b0011``
     - 1, 1, 0, 0

Every data block and every control block other than SKP has 16 symbols,
132 bits in all. A SKP block is a control block of ``4*n`` SKP symbols
(``8'hCC``) followed by four SKPEND symbols (``8'h33``), with ``n`` from 1
to 7. A transmitter sends ``n = 3``, so a nominal SKP block also has 16
symbols. Retimers change ``n`` by one for each insertion or deletion. Any
other header value is a decode error, and its block is taken as a data block
of 16 symbols.

The symbols of data blocks are scrambled. Control blocks are not scrambled
and do not advance the scrambler. The scrambler is additive, over
``G(x) = x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1``, with 23 state bits
``s[22:0]``. For each payload bit of a data block, in line order, the bit is
XORed with ``s[22]`` and the state then moves to
``{s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``. The state is loaded with
the seed ``23'h1DBFBC`` at the start of every data block that follows a
control block, and at the first data block after lock.

5 GT/s, 8b/10b
~~~~~~~~~~~~~~

Symbols are coded with the standard 8b/10b code and running disparity. Code
bit ``a`` is sent first. The running disparity starts negative at lock in the
receiver and after reset in the transmitter.

.. list-table:: Special symbols at 5 GT/s
   :header-rows: 1

   * - symbol
     - code
     - byte
     - use
   * - COM
     - K28.5
     - ``8'hBC``
     - first symbol of an ordered set, comma for alignment
   * - SKP
     - K28.1
     - ``8'h3C``
     - a SKP ordered set is two SKP symbols
   * - EDB
     - K30.7
     - ``8'hFE``
     - sent in place of a symbol that could not be decoded

An ordered set other than SKP is COM followed by three symbols (four in
all). A SKP ordered set is exactly two SKP symbols and carries no COM. Every
other symbol is data.

Data symbols are scrambled. K symbols are not scrambled and do not advance
the scrambler. The scrambler is additive, over
``G(x) = x^16 + x^5 + x^4 + x^3 + 1``, with 16 state bits ``s[15:0]``. For
each bit of a data byte, from bit 0, the bit is XORed with ``s[15]`` and the
state then moves to ``{s[14:0], s[15]^s[4]^s[3]^s[2]}``. The state is loaded
with ``16'hFFFF`` at every COM.

The PHY word enable
~~~~~~~~~~~~~~~~~~~

At 10 GT/s every PHY word is valid. At 5 GT/s the PHY marks every second
receive word valid with ``phy_rx_status[0]``, and the block marks every
second transmit word valid with ``phy_tx_ctrl[0]``. The 5 GT/s rate is
therefore no separate timing mode.

Lane word
---------

The aligner delivers symbols in 40-bit lane words.

.. list-table:: Lane word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - data
     - four symbols, the earliest in bits 7:0
   * - 35:32
     - control
     - one flag a symbol. At 10 GT/s all four are set in a control block and
       clear in a data block. At 5 GT/s each is the K flag of its symbol
   * - 37:36
     - count
     - number of valid symbols less one. Always 3 at 10 GT/s
   * - 38
     - first
     - first word of a block (10 GT/s) or of an ordered set (5 GT/s)
   * - 39
     - error
     - a decode error in this word

At 10 GT/s a block of 16 symbols gives four words, and a SKP block gives
``n + 1``. At 5 GT/s words gather up to four data symbols. The aligner closes
the current word early, with a smaller count, before each ordered set, and
gives every ordered set a word of its own. A COM ordered set is one word of
four symbols. A SKP ordered set is one word of two symbols. Symbols beyond
the count are zero.

A symbol that is not a valid code, or that breaks the running disparity, is
decoded as EDB (``8'hFE``, K flag set) and sets the error flag of its word.
The transmit side then sends EDB in its place.

SKP words
~~~~~~~~~

A SKP word is the unit that the elastic buffer inserts or deletes.

* At 10 GT/s it is a word of four SKP symbols with the control flags set and
  the first flag clear, so the first word of a SKP block, which carries the
  header, is never removed. A SKP block has ``n`` such words minus the first
  one that can be removed, and at least one SKP word must remain.
* At 5 GT/s it is the whole word of a SKP ordered set (count 1, both symbols
  K28.1 with K flags, first flag set).

The first word of every SKP block or SKP ordered set is its SKP marker.
Markers number the SKP sets and align the lanes at the deskew.

Receive path
------------

Capture and gather
~~~~~~~~~~~~~~~~~~

``phy_rx_data`` and ``phy_rx_status`` are registered on ``rx_clk`` at the
pins. The gather collects the valid bytes of each ``rx_clk_div4`` period and
passes them, with their number, to the raw word register on
``rx_clk_div4``. At 10 GT/s this is four bytes (32 bits) in every cycle and at
5 GT/s two bytes (16 bits) in every cycle. Bytes are never held over from one
period to the next.

Aligner, descrambler and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner keeps a window of recent raw bits. While unlocked it searches
every bit offset for its lock pattern.

* At 10 GT/s the pattern is a control header followed by four SKP symbols
  (36 bits). The aligner locks on the first SKP block at any offset and then
  follows block boundaries. It loses lock after four consecutive blocks with
  an invalid header.
* At 5 GT/s the pattern is the comma of K28.5 in either disparity. The
  aligner locks on the first COM and then follows 10-bit symbol boundaries.
  It loses lock after 16 consecutive symbol errors, or when it sees a comma at
  another offset twice.

Lock also ends on a receive reset, on a rate change and while
``phy_rx_status[1]`` (CDR lock) is low. While unlocked the aligner writes no
words. The descrambler starts from its seed at the first control block or COM
after lock, and words before that point are not written.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds ``ELASTIC_DEPTH`` lane words (16, within 12 to 24).
The write side runs on ``rx_clk_div4`` and the read side on ``tx_clk_div4``.

Pointers count modulo ``2*ELASTIC_DEPTH`` in a reflected Gray code. For a
depth ``D`` the count ``p`` is coded as the ``N``-bit Gray code of ``p + o``,
where ``N`` is the smallest width with ``2^N >= 2*D`` and
``o = 2^(N-1) - D``. The codes used are then centred in the ``2^N`` codes, and
the step from the last code back to the first changes one bit, as every other
step does (5 bits and ``o = 0`` for the planned depth of 16). Only these pointers cross between the sides, each through a two-flop
synchronizer. A word is read only after the synchronized write pointer shows
it written, so the data crossing is qualified by the pointer.

The write side writes each word from the aligner. When the buffer is full it
drops the word and counts an overflow. The write pointer is held at its
initial value until the read side returns its ready signal through a
synchronizer, as described under resets.

The read side starts reading once the fill reaches ``ELASTIC_DEPTH/2`` after
the buffer was empty, and it then reads under the raw-bit credit below. When
the buffer runs empty it stops, counts an underflow, and starts again at half
fill.

Read credit
~~~~~~~~~~~

Four 10 GT/s lane words make 132 raw bits, not 128, so the transmit gearbox
of the destination lane cannot take a word in every cycle. The read side
paces itself to that gearbox with a raw-bit credit. In every
``tx_clk_div4`` cycle the credit grows by the raw bits that a transmit lane
sends in a cycle (32 at 10 GT/s, 16 at 5 GT/s). A word may be read only if the
credit is at least its cost, which is then subtracted.

.. list-table:: Read cost of a word
   :header-rows: 1

   * - rate
     - cost in raw bits
   * - 10 GT/s
     - 32, plus 4 for a word with the first flag
   * - 5 GT/s
     - 10 for each symbol that the count gives

The credit never exceeds 64 bits, so no more than two words follow each other
after the buffer has been empty. A deleted SKP word costs nothing and an
inserted one costs as a read word does. The words then arrive at the
gearbox at exactly the rate at which it sends them, so the excess of a fast
receive clock builds up in the elastic buffer, where the fill band sees it.

SKP insertion and deletion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side acts on SKP sets as it reads them. It deletes a SKP word by
skipping it and inserts one by reading the same SKP word twice. At most one
word is inserted or deleted in each SKP set.

* In x1 (``ctl_x2`` low) each lane follows its own fill band. When a SKP set
  is read with the fill below ``ELASTIC_DEPTH/2 - 2`` one word is inserted,
  and when it is read with the fill above ``ELASTIC_DEPTH/2 + 2`` one is
  deleted.
* In x2 (``ctl_x2`` high) the fill band is off and only the top's commands
  act.

The read side numbers the SKP sets that it reads with a 4-bit count,
``rxq_skp_seq``, which moves when the set's marker is read. A command from the
top names the number of the set it applies to (``rxq_skp_cmd_seq``) and
whether to insert or delete. The lane keeps up to four commands and carries
one out when it reads the set of that number. A command whose number lies
more than eight sets behind the count is dropped. Every insertion and
deletion is reported on ``rxq_skp_event`` for one cycle.

Transmit path
-------------

Encoder, scrambler and gearbox
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane input register takes ``txq_word`` with ``txq_valid`` in every
``tx_clk_div4`` cycle. The encoder codes valid words for the rate in force.

* At 10 GT/s a word with the first flag starts a block, and its control flag
  selects the control or the data header. Data block symbols are scrambled as
  on receive, with the seed loaded at every data block that follows a control
  block and at the first block after the transmitter starts.
* At 5 GT/s the symbols given by the count are coded, K flags as K codes and
  data symbols scrambled, with the scrambler loaded at every COM.

The gearbox packs the coded bits, in order, into 32-bit raw words at
10 GT/s and 16-bit raw words at 5 GT/s. It starts sending once it holds two
raw words, and it sends one raw word in every cycle while it holds one. When
it holds less, because the source ran empty, it sends none, and the raw word
slot is marked invalid.

Serializer
~~~~~~~~~~

The serializer splits each raw word into 16-bit halves on ``tx_clk_div2``
and then into bytes on ``tx_clk``. The last 2:1 select and the pin register
``phy_tx_data`` form one ``tx_clk`` cycle. At 10 GT/s every byte is valid. At
5 GT/s the two bytes of a 16-bit raw word go out in alternate ``tx_clk``
cycles with ``phy_tx_ctrl[0]`` high, and the cycles between have it low.

Transmit control
~~~~~~~~~~~~~~~~

``phy_tx_ctrl`` is registered on the free-running ``tx_clk``.

.. list-table:: ``phy_tx_ctrl``
   :header-rows: 1

   * - bit
     - name
     - value
   * - 0
     - valid
     - a data byte is on ``phy_tx_data``
   * - 1
     - electrical idle
     - from ``ctl_tx_idle``. Valid is low while it is set
   * - 2
     - LFPS
     - from ``ctl_tx_lfps``. The PHY sends LFPS while it is set
   * - 3
     - 10 GT/s
     - from ``ctl_rate_10g``

Top
---

Deskew
~~~~~~

Each receive lane word passes a delay line before the crossbar. The delay
line of lane ``i`` writes its lane's word and valid into SRAM ``i`` in every
``tx_clk_div4`` cycle at the write address ``w`` (counting modulo 32) and
reads address ``w - 1 - d``, so the SRAM never reads and writes one address
in a cycle and the delay is ``d + 2`` cycles including the read register. The
SRAM word holds the 40-bit lane word, one even parity bit for each byte of it
(5 bits) and the marker bit. A 32-bit presence array in flip-flops beside each
SRAM is written at ``w`` in every cycle with the word's valid and cleared on
reset, and the read word counts only where its presence bit is set. The
parity is checked on every present word and an error is counted.

In x1 the delay line is bypassed and the crossbar takes the lane word
straight from the lane.

In x2 each pair (host lanes 0 and 1, connector lanes 2 and 3) is aligned on
its SKP markers as they enter the delay lines. The deskew waits for a marker
on either lane with no marker of the same lane in the 31 cycles before it. If
the other lane's next marker follows ``k`` cycles later, with ``k`` from 0 to
30, the earlier lane gets ``d = k`` and the later one ``d = 0``, and the pair
is deskewed. The delays are then held. When four markers in a row leave the
two delay lines in different cycles, the deskew measures again. A marker
with no partner within 30 cycles is a range error and is counted. The range
of 30 cycles is 96 ns, which is 30 words at 10 GT/s and 12 words at 5 GT/s.

After a reset, and after any change of a lane's ``d``, the read word of that
lane is forced invalid and its parity is not checked for ``d + 1`` cycles,
since those addresses hold no word written since.

Crossbar
~~~~~~~~

The crossbar is a 4:1 select for each transmit lane with no register of its
own. It takes the deskewed (x2) or direct (x1) word of the receive lane that
the map names. The map follows the orientation unless ``LANE_MAP`` selects
its own map.

.. list-table:: Default lane map (source receive lane of each transmit lane)
   :header-rows: 1

   * - mode
     - tx 0
     - tx 1
     - tx 2
     - tx 3
   * - x2
     - 2
     - 3
     - 0
     - 1
   * - x2 flipped
     - 3
     - 2
     - 1
     - 0
   * - x1
     - 2
     - none
     - 0
     - none
   * - x1 flipped
     - 3
     - none
     - none
     - 0

A transmit lane with no source gets no valid words and is held in
electrical idle.

SKP coordination
~~~~~~~~~~~~~~~~

In x2 the coordinator commands insertions and deletions for both lanes of a
pair, so that the lanes stay aligned.

The lanes number their SKP sets independently. The coordinator learns the
offset between the two numberings from the deskew. For each lane it tracks
the markers inside the delay line, and when the markers of both lanes leave
the delay lines together it records the difference of the lanes' numbers of
those sets. Until it has an offset it issues no command.

A command is considered right after the lagging lane of the pair has read a
SKP set. When the smaller fill of the pair is below ``ELASTIC_DEPTH/2 - 2``
it commands an insertion, and when the larger fill is above
``ELASTIC_DEPTH/2 + 2`` a deletion. The command names a set that neither lane
has read yet: two sets after the later of the two lanes' last sets, in each
lane's own numbering. Both lanes then act on the same SKP set, however the
sets are spaced and however far one lane leads the other within the deskew
range.

Link-state tracker
~~~~~~~~~~~~~~~~~~

The tracker runs on the top's ``tx_clk_div2``. It watches the synchronized
status of the host lane 0 and of the active connector lane (2, or 3 when
flipped), which the lanes send on ``sts_*``, and drives each lane's
``ctl_*``.

A lane shows LFPS while its PHY reports no electrical idle and no CDR lock.
It shows data while the PHY reports CDR lock and the aligner is locked.

.. list-table:: Tracker states
   :header-rows: 1

   * - state
     - code
     - transmit
     - next
   * - disabled
     - 0
     - idle
     - polling when ``CTRL.enable`` is set
   * - polling
     - 1
     - forwards LFPS
     - rate after four LFPS bursts seen on each side
   * - rate
     - 2
     - forwards LFPS
     - U0 after an LBPM message from each side
   * - U0
     - 3
     - data
     - U1, U2 or U3 by ``LINK_CMD``. Polling when a side shows electrical
       idle without LFPS for 2,048 cycles
   * - U1, U2
     - 4, 5
     - idle, forwards LFPS
     - U0 after LFPS on either side and then data on both
   * - U3
     - 6
     - idle, forwards LFPS, datapath clocks stopped
     - U0 after LFPS on either side and then data on both

While LFPS is forwarded, each transmit lane of a direction sends LFPS for as
long as the receive lane that feeds it shows LFPS.

In the rate state each side sends an LBPM message as LFPS bursts. A burst of
at least 64 ``tx_clk_div2`` cycles is a 1 and a shorter one a 0. A message is
four bits, the first bit first, starting with 1, and its bit 3 (the last)
says the side can run at 10 GT/s. The link runs at 10 GT/s when both sides
say so and ``CTRL.allow_10g`` is set, and at 5 GT/s otherwise. The rate goes
to every lane on ``ctl_rate_10g``.

In U3 the tracker raises ``ctl_u3``. The lanes then close their datapath
clock gates. On exit the tracker drops ``ctl_u3``, the top's clock
generation issues ``div_sync`` again, and the lanes reopen their gates only
after the divided-clock logic has been released.

Register file
~~~~~~~~~~~~~

The register file is an AXI4-Lite slave on ``tx_clk_div2`` with 12-bit
addresses and 32-bit data. It serves one access at a time. When a read and
a write are both waiting, the write is served first. Writes take effect in
the cycle of the write response. Byte strobes apply to every writable field.
An address that names no register answers with ``SLVERR``, reads zero and
writes nothing. The registers are listed in the interface reference.

Clocks, dividers and resets
---------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - SDC name
     - source
     - period
   * - ``tx_clk``
     - port ``tx_clk``
     - 0.8 ns
   * - ``tx_clk_div2``
     - clock gate in each clock generation wrapper
     - 1.6 ns
   * - ``tx_clk_div4``
     - clock gate in each clock generation wrapper
     - 3.2 ns
   * - ``rx_clk`` in a lane, ``rx_clk0`` to ``rx_clk3`` at the top
     - port
     - 0.7955 ns
   * - ``rx_clk_div4``
     - clock gate in the lane
     - 3.182 ns

A divider is a 2-bit phase counter on the undivided clock and clock gates.
The /2 gate opens in every second cycle and the /4 gate in every fourth, and
the full-rate datapath clock leaves through a gate of the same cell, so all
three branches start with equal delay. The divided clocks are generated
clocks on the gate outputs, with edges 1, 2, 5 and 1, 2, 9 of ``tx_clk``.
Every path among /1, /2 and /4 is a single-cycle 800 ps path.

Each lane has two /2 gates. In U3 only the datapath gates close (the
full-rate datapath gate, the /4 gate, one /2 gate and ``rx_clk_div4``). The
other /2 gate never closes in U3, and the status synchronizers, the
``sts_*`` and ``ctl_*`` registers and the transmit control run on it.

The top's counter and the four lane counters are loaded together by
``div_sync``. The top raises it for one ``tx_clk`` cycle, only in the cycle
after its own counter's last phase, and each lane registers it once at its
input. A counter that is already in phase does not move. ``div_sync`` is
issued after ``tx_rst_n`` is released and again on U3 exit. Each level holds
its divided-clock logic in reset until eight ``tx_clk`` cycles after its
registered ``div_sync``.

Resets assert asynchronously and release through a synchronizer in each
domain. ``tx_rst_n`` clears all transmit-clock logic of the top and the
lanes, the AXI4-Lite slave included. ``rx_rst_n<i>`` clears the receive logic
of lane ``i`` alone. Datapath registers use synchronous reset or none, so
every register but the synchronizers can be scanned.

The elastic buffer is reset as one unit. Each side takes both resets, each
synchronized to its own clock. After a reset the read side waits until it
sees the synchronized write pointer at its initial value and then raises its
ready signal, which reaches the write side through a synchronizer. The write
side writes nothing until it sees ready. A receive reset also marks the lane
unlocked.

No port accepts a transfer while the logic behind it is in reset.
``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low until the
register file has left reset.

AXI4-Lite clock phase
~~~~~~~~~~~~~~~~~~~~~

The fabric's AXI4-Lite clock must be in phase with the top's
``tx_clk_div2``, whose phase follows the ``tx_clk`` cycle in which the top's
counter starts. The top therefore drives ``axi_phase``, registered on
``tx_clk``, high in the first ``tx_clk`` cycle of each ``tx_clk_div2`` cycle
and low in the second. The fabric samples it on ``tx_clk`` two cycles after
launch and aligns its own divider to it before its first access.
``axi_phase`` is low while ``tx_rst_n`` is low and starts with the first
``div_sync``.

Modes and test
--------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - clocks
     - purpose
   * - ``func``
     - as above
     - both rates
   * - ``shift``
     - every clock port at 10 ns
     - scan shift at 100 MHz

In ``shift``, ``scan_en`` opens every clock gate, so the transmit domains
run from ``tx_clk`` and each lane's receive domain from its own receive
clock. ``test_mode`` makes each reset synchronizer follow its reset port.
Chains never cross a clock port, and none ends on a synchronizer's first
stage. The lane has two chains (0 on ``tx_clk``, 1 on ``rx_clk``) and the top
has two of its own on ``tx_clk``. Scan ports are declared in the RTL with
their outputs tied low, and the layout flow swaps and stitches the flops.
