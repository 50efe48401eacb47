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
``rtmr_reset_sync`` (a reset caught without a clock and passed through a
two-flop synchronizer).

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
of 16 symbols, for the scrambler's seed rule as well.

The symbols of data blocks are scrambled. Control blocks are not scrambled
and do not advance the scrambler. The scrambler is additive, over
``G(x) = x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1``, with 23 state bits
``s[22:0]``. For each payload bit of a data block, in line order, the bit is
XORed with ``s[22]`` and the state then moves to
``{s[21:0], s[22]^s[20]^s[15]^s[7]^s[4]^s[1]}``. The state is loaded with
the seed ``23'h1DBFBC`` at the start of every data block that follows a
control block. The receiver also loads it at the first data block after
lock, and the transmitter at the first data block after a reset or a rate
change.

5 GT/s, 8b/10b
~~~~~~~~~~~~~~

Symbols are coded with the standard 8b/10b code and running disparity. Code
bit ``a`` is sent first. The transmitter's running disparity starts negative
after a reset and after a rate change. The receiver takes its running
disparity from the form of the COM that it locks on. It accepts a code only
if the encoder would produce it from the current running disparity. After
every code, accepted or not, the running disparity follows the code's
sub-blocks.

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

Scrambling follows USB 3.2 Gen 1. Data symbols are scrambled and K symbols
are not. The scrambler is additive, over ``G(x) = x^16 + x^5 + x^4 + x^3 + 1``,
with 16 state bits ``s[15:0]``. For each bit of a data byte, from bit 0, the
bit is XORed with ``s[15]`` and the state then moves to
``{s[14:5], s[4:2]^{3{s[15]}}, s[1:0], s[15]}``. The state is ``16'hFFFF``
after a reset and is loaded with ``16'hFFFF`` at every COM. Every other
symbol except SKP advances it by eight steps, K symbols included, and so
does a received symbol that is decoded as EDB because of a code error. The
descrambler and the scrambler of a lane therefore step together over every
symbol, and the SKP words that the elastic buffer inserts or deletes move
neither of them. On zero data after a COM the scrambled bytes begin
``FF 17 C0 14 B2 E7 02 82``.

The receiver takes a COM to be a valid K28.5 code and a SKP a valid K28.1
code. The transmitter takes them to be symbols with the K flag set and the
byte ``8'hBC`` or ``8'h3C``, in any position of the lane word.

The PHY word enable
~~~~~~~~~~~~~~~~~~~

At 10 GT/s every PHY word is valid. At 5 GT/s the PHY marks every second
receive word valid with ``phy_rx_status[0]``, and the block marks every
second transmit word valid with ``phy_tx_ctrl[0]``. The receive capture
honours ``phy_rx_status[0]`` at both rates. The 5 GT/s rate is therefore no
separate timing mode.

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
``n + 1``. At 5 GT/s the aligner builds words symbol by symbol.

* A COM opens an ordered set and takes the next three symbols into its
  word, whatever they are.
* A SKP opens a SKP ordered set. When the next symbol is also a SKP, the set
  is one word of two symbols. Otherwise the lone SKP is closed as a word of
  one symbol (count 0, first flag set), and the next symbol starts afresh.
* Every other symbol, EDB and the other K symbols included, is a data
  symbol. Data symbols gather into words of up to four, and a COM or SKP
  closes the current data word early with a smaller count.

Symbols beyond the count are zero. The aligner takes at most two symbols
in a cycle and writes at most one word. A second word completed in the same
cycle waits one cycle in a spill register. A third word, which can only
arise where ordered sets come fewer than about three symbols apart, is
dropped and the error flag of the word kept in the spill register is set.

The error flag is set for a symbol that is not a valid code for the running
disparity, which is decoded as EDB (``8'hFE``, K flag set) and which the
transmit side then sends as EDB. At 10 GT/s it is set on the first word of a
block with an invalid header and on a SKPEND word that is not four SKPEND
symbols.

SKP words
~~~~~~~~~

A SKP word is the unit that the elastic buffer inserts or deletes.

* At 10 GT/s it is a word of four SKP symbols with the control flags set and
  the first flag clear. The first word of a SKP block carries the header and
  is never removed, so a block with ``n`` SKP words has ``n - 1`` that can
  be removed.
* At 5 GT/s it is the whole word of a SKP ordered set (count 1, both symbols
  K28.1 with K flags, first flag set). A lone SKP closed as a word of one
  symbol is neither removed nor repeated.

The first word of every SKP block or SKP ordered set is its SKP marker.
Markers number the SKP sets and align the lanes at the deskew. A marker is
recognized by an exact compare of all 40 bits, so a word with its error flag
set is never a marker.

.. list-table:: SKP markers
   :header-rows: 1

   * - rate
     - error
     - first
     - count
     - control
     - data
     - word
   * - 10 GT/s
     - 0
     - 1
     - 3
     - ``4'hF``
     - ``32'hCCCCCCCC``
     - ``40'h7FCCCCCCCC``
   * - 5 GT/s
     - 0
     - 1
     - 1
     - ``4'h3``
     - ``32'h00003C3C``
     - ``40'h5300003C3C``

Receive path
------------

Capture and gather
~~~~~~~~~~~~~~~~~~

``phy_rx_data`` and ``phy_rx_status`` are registered on ``rx_clk`` at the
pins, in registers without reset. The gather collects the bytes that
``phy_rx_status[0]`` marks valid in each ``rx_clk_div4`` period and passes
them, with their number, to the raw word register on ``rx_clk_div4``. The
byte of the period's last ``rx_clk`` cycle goes from the pin register
straight into the raw word. Bytes above the count are zero. At 10 GT/s this
is four bytes (32 bits) in every cycle and at 5 GT/s two bytes (16 bits).
Bytes are never held over from one period to the next.

Aligner, descrambler and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner keeps a window of recent raw bits. While unlocked it searches
every bit offset for its lock pattern, and it writes no words. A lock
pattern that ends in the aligner cycle of a loss of lock may be missed.

* At 10 GT/s the pattern is a control header followed by four SKP symbols
  (36 bits), which is exactly the first word of a SKP block. The aligner
  locks on the first such word at any offset, writes it as the block's
  marker and then follows block boundaries.
* At 5 GT/s the pattern is the full 10-bit code of K28.5 in either
  disparity. The lock COM gives the running disparity, loads the
  descrambler and opens the first written ordered set. The aligner then
  follows 10-bit symbol boundaries.

Lock ends on a receive reset, on a change of rate, while
``phy_rx_status[1]`` (CDR lock) is low, and on the rules below. The rate
reaches the aligner through a synchronizer on ``rx_clk_div4``. Words that
the aligner has not written when CDR lock falls may be lost.

At 10 GT/s a SKP block continues after its marker with words of four SKP
symbols until seven SKP words have been seen. Any other word ends the block
as its SKPEND word, and the eighth word always does. A block with an invalid
header is descrambled as a data block of four words, with the error flag on
its first word. Each valid header ends the run of invalid ones. The fourth
block in a row with an invalid header is not written, and lock is lost.

At 5 GT/s lock is lost after 16 consecutive symbol errors, or on a second
comma off the symbol boundary with no aligned comma since the first. A
comma is the 7-bit sequence 0011111 or 1100000, and it is aligned when it
starts on a symbol boundary (as in K28.1, K28.5 and K28.7). Words completed
within the run of errors that ends the lock may be lost.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds ``ELASTIC_DEPTH`` lane words. The write side runs
on ``rx_clk_div4`` and the read side on ``tx_clk_div4``. The depth is 24,
the top of the accepted range of 12 to 24. Each pointer reaches the other
side through a two-flop synchronizer, so the write side sees about three
words more than the read side does. With the fill band centred at half the
depth, a buffer of 16 entries or fewer overflows at +5,600 ppm.

Pointers count modulo ``2*ELASTIC_DEPTH`` in a reflected Gray code. For a
depth ``D`` the count ``p`` is coded as the ``N``-bit Gray code of ``p + o``,
where ``N`` is the smallest width with ``2^N >= 2*D`` and
``o = 2^(N-1) - D``. The codes used are then centred in the ``2^N`` codes,
and the step from the last code back to the first changes one bit, as every
other step does (6 bits and ``o = 8`` at the depth of 24). Besides ready
and the overflow count below, only these pointers cross between the
sides. A word is read only after the synchronized write pointer shows it
written, so the data crossing is qualified by the pointer. The read pointer that crosses to the write side
moves at most one step in a cycle, so a deletion that takes two words in
one cycle reaches the write side a cycle later and its code still changes
in one bit.

The write side writes each word from the aligner. When its view of the
fill is ``D`` it drops the word and counts an overflow. While the read
side's ready signal, seen through a synchronizer, is low, the write side
holds its pointer at the initial value and writes nothing.

After a reset of the read side, ready stays low for at least eight read
cycles, long enough for a write side that ran on to see it low and return
its pointer to the initial value. Ready then rises once the synchronized
write pointer shows its initial code and the synchronized overflow count
shows zero, and it stays high until the next reset.

The read side starts reading once the fill reaches ``D/2`` (12), and it
then reads under the raw-bit credit below. A cycle in which it is reading
and the fill is 0 counts an underflow and stops reading until the fill is
back at ``D/2``.

In x2 the top restarts the read sides of both lanes of a pair through
``rxq_restart`` (see Restarts under Deskew for when). The input passes a
register on ``tx_clk_div4``. From the cycle in which that register is high,
the read side reads nothing of the stream that it was reading, so
``rxq_valid`` is low from the edge that ends that cycle. The read side seeks
a SKP marker from that cycle on. While it seeks, it takes in at most one new
word a cycle from the synchronized write pointer. A write side on a faster
clock that completes two words in one read cycle therefore adds the second
word to the fill a cycle later. Two words are dropped in a cycle while the
fill is ``D/2 + 2`` or more, one at ``D/2 + 1`` and at ``D/2``, and none
below ``D/2``. The fill comes down to ``D/2 + 1`` without passing ``D/2``,
falls from there in a cycle without a write, and then stays at ``D/2`` (11
or 12 as the two sides meet). The seek ends on a marker at the head with the
fill at ``D/2`` or ``D/2 + 1``, and that marker is read in the same cycle,
with no write between the decision and the read. A marker is read at
``D/2 + 1`` rather than dropped, because a seek that dropped it would start
its lane one set later than the other lane of the pair, which read on
meanwhile. For the same reason the word ahead of a marker is dropped alone
where the fill is ``D/2 + 2``. A marker that finds a higher fill is dropped,
and a marker at the head below ``D/2`` stays there until the fill reaches
``D/2``. No word is read in the restart register's own cycle, so a marker at
the head in that cycle is kept where the fill is ``D/2`` or less and dropped
where it is more. Once the fill is down, the seek takes at most one SKP
interval and ``D/2`` words, the time for the next marker to be written and
to move up to the head. The restart sets the read credit to its full 64
bits, and dropped words cost none of it, so reading starts with the full
credit, as after a reset. While the read side seeks, the fill seen on
``rxq_fill`` only moves towards ``D/2``, and reading starts with the marker
at ``D/2`` or ``D/2 + 1``. A restart does not touch the pointers' crossing,
the ready handshake or the overflow and underflow counts, so a restart is
not a reset. A restart while the read side is in reset or waiting for ready
has no effect.

Both lanes of a pair receive one restart in the same cycle and their words
differ only by the line skew, so both streams start on a marker at half
fill, on the same SKP set unless a set lies within the skew of the point
where the seek started. The fills of the pair then differ by at most one
word, and where both start on the same set the two buffers hold the same
words.

Both counts are kept in the register file (``ELASTIC<i>``). An underflow is
reported on ``rxq_underflow`` in the next read cycle. The overflows are
counted on the write side modulo 8 in a 3-bit Gray code, which crosses to
the read side through a two-flop synchronizer. The read side subtracts the
overflows that it has already reported and reports up to two of the rest in
each cycle on ``rxq_overflow``. The write side drops at most one word in an
``rx_clk_div4`` cycle, so the read side follows every receive clock below
twice ``tx_clk``. Within 5,600 ppm at 10 GT/s, where 32 of every 33
``rx_clk_div4`` cycles carry a word, there is less than one overflow in a
``tx_clk_div4`` cycle. An overflow reaches ``ELASTIC<i>`` within 10
``tx_clk_div4`` cycles after the word was dropped. The Gray count returns to
zero together with the write pointer whenever the write side sees ready
low. Overflows that are still waiting when the read side is reset, and
those that come before the write side sees ready low, are therefore not
counted.

Read credit
~~~~~~~~~~~

Four 10 GT/s lane words make 132 raw bits, not 128, so the transmit gearbox
of the destination lane cannot take a word in every cycle. The read side
paces itself to that gearbox with a raw-bit credit, kept in pairs of bits
and reset to 0. A word is read when the credit at the start of the cycle is
at least its cost. In every ``tx_clk_div4`` cycle the credit then grows by
the raw bits that a transmit lane sends in a cycle (32 at 10 GT/s, 16 at
5 GT/s) and loses the cost of the word read. It is capped at 64 bits in a
cycle in which the read side has no word to read: before reading starts,
while it seeks and at an underflow. While it reads, the credit is kept
whole, up to 126 bits, so that a cycle left without a word by a deleted
5 GT/s set lowers the gearbox's store only until the words behind catch
up.

.. list-table:: Read cost of a word
   :header-rows: 1

   * - rate
     - cost in raw bits
   * - 10 GT/s
     - 32, plus 4 for a word with the first flag
   * - 5 GT/s
     - 10 for each symbol that the count gives

A deleted SKP word or 5 GT/s set costs nothing and gives its cycle to the
word behind it, which costs as usual, and an inserted word costs as a read
word does. The credit grows while the read side waits for
half fill, so reading starts with the full 64 bits. The words then arrive
at the gearbox at exactly the rate at which it sends them, so the excess of
a fast receive clock builds up in the elastic buffer, where the fill band
sees it.

SKP insertion and deletion
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side decides what to do with a SKP set when it reads the set's
marker, and it inserts or deletes at most one SKP word in each set.

* In x1 (``ctl_x2`` low) each lane follows its own fill band. A set whose
  marker is read with the fill below ``D/2 - 2`` (10) gets an insertion, and
  one whose marker is read with the fill above ``D/2 + 2`` (14) a deletion.
* In x2 (``ctl_x2`` high) the fill band is off, and only the top's commands
  act.

.. list-table:: SKP actions
   :header-rows: 1

   * - rate
     - deletion
     - insertion
   * - 10 GT/s
     - The first SKP word after the marker is skipped, and the word behind
       it is read in the same cycle. Where that word is not yet written,
       the next SKP word of the block is skipped instead. In a block with
       ``n = 1`` the deletion lapses.
     - The last SKP word of the block (the marker where ``n = 1``) is sent
       again with its first flag clear, just before the SKPEND word. In a
       block with ``n = 7`` the insertion lapses. The SKPEND word is the
       first word after the SKP words with its first flag clear and its
       control flags set, whatever its symbols, so one that carries the
       error flag takes the insertion too. A block whose SKPEND word was
       dropped by an overflow ends on the next block's first word and
       takes none.
   * - 5 GT/s
     - The whole set is skipped. The word behind it is read in the same
       cycle where it is written, is no set and the credit covers it. A set
       behind a word that is read is skipped in that word's cycle, decided
       in x1 on the fill less that word (above ``D/2 + 3``). Each cycle
       takes at most one set, so in a group of sets deleted back to back
       every set beyond the second leaves a cycle without a word.
     - The set is sent again right after it with its first flag clear, so
       each set keeps exactly one marker.

Every insertion and deletion is reported on ``rxq_skp_event`` for one
cycle. An action that lapses reports no event.

Set numbering and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~

The read side numbers the SKP sets that it reads with a 4-bit count,
``rxq_skp_seq``. The count is 0 after a reset of the read side, so the first
set read after it is number 1. The count moves by one when a set's marker is
read, and also for a 5 GT/s set that is deleted, although no marker then
reaches ``rxq_word``. It moves at most once in a cycle.

A command from the top names a set by its number (``rxq_skp_cmd_seq``) and
says whether to insert or delete. It passes an input register into a queue
of four entries, so it can act on a marker read from the second cycle after
it reaches the port. A command that finds the queue full is dropped.
Numbers are compared modulo 16 when a marker is read. Every entry that
names the set being read is then consumed and its action taken. Two
commands for one set are both consumed and one of them acts. An
entry is dropped without effect when the set nine past its number is read.
A command can therefore name a set up to six sets beyond the next one to be
read. The queue is flushed while ``ctl_x2`` is low, and while the read side
is not reading, because a command names a set of the stream being read and
that stream ends when the buffer runs empty or the read side restarts. A
restart does not change the set count, and the markers that the seek drops
are not counted.

Transmit path
-------------

Encoder and scrambler
~~~~~~~~~~~~~~~~~~~~~

The lane input register takes ``txq_word`` with ``txq_valid`` in every
``tx_clk_div4`` cycle. The encoder codes valid words for the rate in force.
It ignores the error flag at both rates, since a bad symbol already arrives
as EDB.

* At 10 GT/s a word with the first flag starts a block, and the control
  flag of its symbol 0 selects the control or the data header. Later words
  follow their block's header. Data block symbols are scrambled under the
  seed rule of 10 GT/s, 128b/132b. A block received with an invalid header
  therefore leaves as a data block.
* At 5 GT/s the symbols that the count gives are coded, K flags as K codes
  and data symbols scrambled. A K flag on a byte that has no K code is sent
  as EDB (K30.7), not scrambled.

The encoder registers the rate. A change of rate clears the gearbox, both
scramblers, the running disparity and the seed flag as a reset does, and a
word in flight is dropped. The serializer's byte selects, byte slots and
rate bit follow the rate from the ``tx_clk_div2`` edge at which it changes,
while the encoder clears its raw word only at the next ``tx_clk_div4`` edge.
The serializer's ``tx_clk_div2`` stage therefore takes zero data, marked
invalid, from the edge at which the rate changes up to and including that
``tx_clk_div4`` edge. No byte of the old stream goes out valid after the
change, and the first valid byte at the new rate is the first byte of the
next stream. The tracker sets the rate on the move to U0,
while the transmit lanes are still in electrical idle. On a return from U0
to polling or disabled it clears the rate one ``tx_clk_div2`` cycle before
it sets electrical idle.

Gearbox
~~~~~~~

The gearbox packs the coded bits, in order, into 32-bit raw words at
10 GT/s and 16-bit raw words at 5 GT/s, from a store of 128 bits. It starts
once the bits that it holds, together with the word arriving in the same
cycle, make two raw words, and in x2 at 5 GT/s two raw words and 60 bits
(92 bits). It then sends one raw word in every cycle while it holds one.
When it runs empty it stops, marks the raw word invalid with zero data, and
waits for its start level again.

In x1 a stream starts with the full read credit, and in steady traffic a
word then finds at least 32 bits (10 GT/s) or 12 bits (5 GT/s) ahead of it
in the store. After a break in mid-stream, such as a change of the lane
map, no full read credit refills the store, and a short word or a SKP
action would later empty it. In x1 a word that finds less than that level
ahead therefore leaves its raw word slot empty once, which raises the store
by one raw word.

In x2 every stream leaves the deskew hold, which the read credit has
already paid for, so the store settles lower and the level ahead of a word
says little about a later run to empty. The gearbox therefore leaves no
slot empty in x2 while it holds a raw word, because a slot left in one lane
only would skew the pair by a raw word at the pins. The credit never falls
below 32 bits (10 GT/s) or 16 bits (5 GT/s) while a lane reads, so a stream
that starts at the start level holds more than a word of the largest cost
plus a raw word, and words arriving at the credit's pace keep it from
running empty. At 5 GT/s 12 bits more than two raw words give that margin
(44 + 16 bits against 40 + 16). At 10 GT/s two raw words and 32 bits
already give it.

SKP actions keep words arriving at the credit's pace. An inserted word
costs as a read word does, and a deleted SKP word or 5 GT/s set gives its
cycle to the word behind it or is skipped in the cycle of the word ahead of
it, so single sets and groups of two deleted sets leave no cycle without a
word. The read side takes one set a cycle, so in a group of up to five
5 GT/s sets deleted back to back the third to fifth sets each leave a cycle
without a word, where the credit might have read one. Those cycles keep
their credit, so the words behind follow as soon as the group is passed,
and the store is lower by at most three raw words, 48 bits, until they
arrive. The start in x2 at 5 GT/s holds these 48 bits above the 44 bits
above. The store of 128 bits takes that start together with the swing of
the credit and the largest word below its 5 GT/s limit of 144 bits, store and
arriving word together. A deskewed
pair's transmit streams therefore carry every symbol but the deleted SKP
sets without a break, for sets in groups of up to five and every offset up
to 5,600 ppm. The start at 5 GT/s adds three cycles to the x2 latency. The
start level in x1 is unchanged, so the x1 latency is too.

In x2 a stream ends when the pair stops (see Deskew). A started store holds
a raw word in every cycle of a running x2 stream (see above), so a cycle
without a word that finds less than a raw word in the store, after another
cycle without a word, ends the stream. Until then a started stream sends a
raw word in every cycle without a word while its store holds one, however
many cycles that takes, which at 5 GT/s can be more than seven. The bits
left, the end of the last block or symbol, then go out in one more raw word
padded with zeros, and the store is empty. At 5 GT/s a tail of 8 bits or
fewer goes out in the low byte of that raw word alone, with the high byte
marked invalid, because padding it to 16 bits would add 10 or more zeros, a
whole code, after the last symbol. Bits of a stream that never reached its
start level are dropped at the end of the seventh cycle without a word, so
a word in the eighth cycle finds the store empty. A started stream's bits
are never dropped. No bit of a stream therefore goes out after a pause or
ahead of the next stream, which starts from an empty store on its paired
set. A stream that ends on a block or symbol boundary (see Deskew) reaches
the pins with that boundary followed by fewer than 32 zeros at 10 GT/s and
fewer than 8 at 5 GT/s. In x1 none of this applies, and the gearbox keeps
its bits across a break as before.

Serializer
~~~~~~~~~~

The serializer splits each raw word into 16-bit halves on ``tx_clk_div2``
and then into bytes on ``tx_clk``. The last 2:1 select and the pin register
``phy_tx_data`` form one ``tx_clk`` cycle. At 10 GT/s every byte is valid. At
5 GT/s the two bytes of a 16-bit raw word go out in alternate ``tx_clk``
cycles with ``phy_tx_ctrl[0]`` high, and the cycles between have it low.
While the gearbox runs, every byte slot carries a valid byte, except the
single slot that the gearbox leaves empty in x1 after a break in mid-stream
and the high byte of the last raw word of an x2 stream at 5 GT/s that holds
8 bits or fewer (see Gearbox).

Transmit control
~~~~~~~~~~~~~~~~

``phy_tx_ctrl`` is registered on the free-running ``tx_clk`` and reads
``4'b0010`` (electrical idle) in reset. Valid is never set together with
electrical idle. ``phy_tx_data`` is zero whenever valid is low, except for
bytes that drain from the serializer while electrical idle is set.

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
     - from ``ctl_tx_idle``
   * - 2
     - LFPS
     - from ``ctl_tx_lfps``. The PHY sends LFPS while it is set, and bit 1
       stays set with it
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
SRAM is written at ``w`` in every cycle with the word's valid, and the read
word counts only where its presence bit is set. A read word that is not
present comes out invalid and zero. The parity is checked on every present
word. A parity error is counted, and the word passes unchanged with its
error flag as it was.

In x1 the SRAMs are neither written nor read, the presence bits are
cleared, both delays are 0 and no marker is seen. The lane word passes
straight through to the crossbar, and neither pair is deskewed.

In x2 each pair (host lanes 0 and 1, connector lanes 2 and 3) is aligned on
its SKP markers as they enter the delay lines. Each lane counts the cycles
since its last marker or the place of a 5 GT/s set that it deleted, up to
72. The count starts at zero after a reset, in
x1 and whenever the lane's words stop for seven cycles. A marker is a
candidate when its lane's count has reached 72, so the lane has run for 72
cycles with no marker before it. A candidate ``k`` cycles (1 to 30) after a
candidate of the other lane gives the earlier lane ``d = k + p`` and the
later one ``d = p``, and candidates in the same cycle give both lanes
``d = p``. The margin ``p`` is 5 cycles at 10 GT/s and 13 cycles at 5 GT/s,
or ``30 - k`` where that is less (see Margin). The pair is then deskewed and
the delays are held. A candidate with no
partner within 30 cycles is dropped, and the pair waits for the next one.
It counts a range error when the other lane had no marker at all within 30
cycles before or after it. The range of 30 cycles is 96 ns, which is 30
words at 10 GT/s and 12 words at 5 GT/s. Each lane's candidates count on
their own, so a pair whose lanes both run out of range counts two range
errors for each SKP set that arrives while neither lane restarts, the first
set of each restarted stream excepted (see Restarts below).

The candidate interval makes the pairing correct at any set spacing. Let
``R`` be the range and ``j`` the largest change in the timing of one lane
against the other between two sets. Suppose a candidate X were paired with a
candidate Y that belongs to another set X' of X's lane. X and X' then lie at
most ``2R`` apart. If X' came first, X is not a candidate. If X' came later,
the other lane's marker of X's own set precedes Y by at most ``2R + 2j``, and
Y is not a candidate. An interval ``W`` of at least ``2R + 2j + 1`` cycles
therefore excludes every wrong pair.

.. list-table:: Pairing interval (derived)
   :header-rows: 1

   * - quantity
     - value
   * - range ``R``
     - 30 cycles (96 ns)
   * - timing change ``j``: read credit 1 cycle, a SKP action in one lane
       before the other 1.25 cycles, margin 2.75 cycles
     - 5 cycles
   * - least interval ``2R + 2j + 1``
     - 71 cycles
   * - candidate interval ``W``
     - 72 cycles (230.4 ns, 115 symbols at 5 GT/s, 17.5 blocks at 10 GT/s)

The pair therefore measures only on a set that follows at least 72 cycles
without a set on both lanes, such as the first of a group of deferred sets
or a set at the nominal SKP interval. Closer sets are carried as any other
word. The count restarts after a break because a stream that starts between
two close sets would otherwise offer its second set as a candidate while the
other lane offers the first. The first pairing after a stream starts
therefore comes at the first set that is at least 72 cycles into both
streams. The rule holds for every spacing at which the aligner delivers each
set as a word of its own.

The range applies at the inputs of the delay lines. There the skew of the
lines is joined by the difference of the two elastic fills, converted to
cycles at one cycle a word at 10 GT/s and up to 2.5 cycles a word at
5 GT/s. The pair measures only streams that both started at half fill on a
SKP marker, after training or after a restart (see Restarts below), so the
fills differ by at most one word. The measured ``k`` is the line skew
stretched by the clock offset (960 UI at -5,600 ppm is 30.17 cycles for
30 cycles of skew at 10 GT/s), plus the difference of the two lanes' receive
latencies, which follows where each lane's capture completes its word and
lay between -0.74 and +0.94 cycles over 40 locks at 10 GT/s, rounded up to
the next ``tx_clk_div4`` edge. The range of 30 cycles therefore applies to
``k``. A line skew of up to 28 cycles (89.6 ns) measures 30 or less at every
lock and offset, at both rates, and pairs. At 29 and 30 cycles a lock can
measure 31, and the pair then stays held as out of range (see Known
limitations).

A pair in x2 deskews only if its sets come at least 72 cycles (230.4 ns)
apart at some point, which takes a SKP interval of at least 18 blocks at
10 GT/s or 116 symbols at 5 GT/s. No rule that pairs on marker timing can
do better. With sets ``S`` cycles apart and ``S < 2R + 2j + 1``, a skew
``s`` and a skew ``s - S`` both place a marker of the other lane within the
range, so the pair cannot tell the two apart.

A pair sends only while it is deskewed. A stream is held back in its delay
line until the pair loads its delays, and then until its first read
reaches its paired marker. While held, the lane gives no valid words to the
crossbar, so its transmit lane sends no data and its gearbox does not run.
Both lanes are held at every load, so the first read after the load
addresses the paired marker in both lanes, both gearboxes start empty on
the paired set (see Gearbox), and both streams leave deskewed from that set
on. Words that arrived before the paired marker are not sent, and the load
clears no presence bits.

While the pair is deskewed, the exits of candidate-grade markers are judged.
A 5 GT/s set that the lane deletes sends no word, but the lane reports its
deletion on ``rxq_skp_event`` in the cycle in which it reads the set, alone
or with the word ahead of it or behind it, at the same place of the stream
in both lanes. The slot written in that cycle stands for the deleted set's
marker in the line, whether or not it holds a word, and
it leaves the line when the read passes it while the lane sends, so a pair
that deletes its sets is judged as one that reads them. A marker, or the
place of a deleted set, is of candidate grade when it enters its line after
72 cycles with neither in that lane (the pair need not be measuring). Only
markers are candidates. Each line keeps the write address of its one graded
marker, since two of them lie at least 72 cycles apart and the line holds 32
words. The markers of closer sets are not judged, because the transmitter
may place a deferred set at other distances behind its set on the two lanes,
one block on one lane and two on the other, for example. Graded markers that
leave the two lines within the joint window of each other make a joint exit.
The window is two cycles at 10 GT/s, where the read credit of each lane
places a word up to one cycle after its due time, so the arrival difference
of one set can vary over two cycles from set to set while the pairing
samples it on one set only. It is one cycle at 5 GT/s, where a lane word
takes 2.5 cycles. A pair whose skew has moved by one word (4 symbols, 8 ns
at the pins) then leaves its graded markers two or three cycles apart, and a
two-cycle window would take every other set as joint. A graded marker with
no graded partner exit within the window before or after it is a lone exit.
One joint exit clears the count of lone exits, and after four lone exits the
pair stops being deskewed.

In x2 the partner sends every ordered set, COM ordered sets as well as SKP
sets, on both lanes of a pair at the same symbol position. Both lanes of a
pair start reading at every load on the paired set, with the full credit and
the same words, so the graded markers of a pair that stays deskewed leave
the lines in the same cycle. Should one lane's reads still stand a fraction
of a cycle behind the other lane's, its graded markers would leave one cycle
after its partner's at some sets and never before them. At 5 GT/s the pair
therefore keeps the order of the first such exit after the load, and from then on an
exit of the other lane one cycle after its partner's is a lone exit, until
the next load. Without that rule a step of one word against the offset
would leave the markers one and two cycles apart in turn, and the joint
exits at one cycle would clear the lone ones. A step that comes before the
first such exit sets the order itself where it leaves the markers one and
two cycles apart, and the pins are then less than two cycles apart, within
the skew bound of SKP coordination. The twelve bench entries
show no difference at 5 GT/s while the pair stays deskewed, and at most
one cycle at 10 GT/s.

The rule still detects a loss of deskew. Graded markers of one lane lie at
least 72 cycles apart, and the exits of one set in the two lines differ by
the change of skew since the load, so a graded exit can meet only the graded
exit of its own set in the other line. Where the pair is no longer deskewed,
that difference is beyond the window on every set, each graded set gives one
lone exit for each lane and no joint exit, and the pair stops at the second
graded set, within two SKP intervals. A step of the line skew while the pair
is deskewed moves the pins by the step in words. At 10 GT/s a step of three
words (9.6 ns) or more stops the pair, and a smaller one keeps the pins
within the skew bound of SKP coordination (6.4 ns). At 5 GT/s a step of one
word or more stops the pair, also while the pair deletes its sets and where
its graded markers trail by one cycle, and steps of 0.4 and 0.8 words
stopped it in most runs of the review as well. A set whose graded marker is
missing in one lane (a marker lost to a bit error) gives one lone exit, and
the next joint exit clears it. A single SKP set whose graded markers leave
the lines beyond the window gives one lone exit for each lane, two in all,
and the pair stays deskewed. This is the case of a set that is longer in one
lane than in the other, followed by a set that restores the skew. A lane
whose words stop for seven cycles has stopped, since a running buffer leaves
at most two empty cycles and a refill to half fill takes longer than seven.
The pair then stops once that lane's stream has ended (see below).

When the pair stops being deskewed, both streams end and both lanes are
held. A lane that still runs sends on up to the last word before its next
block at 10 GT/s, that is before its next word with the first flag, and
stops at once at 5 GT/s, where every lane word ends on a symbol. A lane
whose words stopped has ended where they stopped. At 5 GT/s that is a
symbol boundary. At 10 GT/s it can be inside a block, so each line keeps
the write address of the last word with the first flag and whether that
block is complete (four words, or a SKP block up to its SKPEND word). A
read side that stops shows an empty buffer (``rxq_fill`` 0) with its first
missing word, and a running 10 GT/s buffer never leaves two cycles in a row
without a word, so either marks the stop. Where the first word of an
incomplete block is then still in the line, the stream ends before it.
Where the first word of an incomplete SKP block has already left the line,
the line sends a SKPEND word in the place of the first missing word, so
the SKP block ends whole with fewer SKP symbols. A SKP block may carry 4 to
28 SKP symbols, and the marker alone carries four, so the closed block is
always a valid one. This covers SKP blocks of every length, including
those that an insertion has made longer than four words. A data block cut
by the stop began at most three words before it, so its first word is
still in a line of 2 cycles of delay or more, which the margin gives the
later lane up to 28 cycles of skew. At 29 and 30 cycles the later lane has
1 and 0 cycles (see Known limitations). Each gearbox then sends the bits
left (see Gearbox). The old delays stay in force until the next load, and the
words that pass a held lane's line are not sent.

A lane whose words stopped is held, and the pair stops being deskewed, when
its read reaches the end of its stream. The end is the first word of the
withheld block, the word after the SKPEND word that closes a SKP block, or
else the first missing word. The stop is certain at the seventh silent
cycle, and the line can then still hold up to 30 cycles of the stream. The
line therefore keeps the end's address at that
cycle and sends on until its read reaches it. The other lane's read stands
at the same place in the pair's stream, within the cycle of its read
credit, so it ends before the same block at 10 GT/s, or one block later
where its block starts a cycle early, and at the same word at 5 GT/s. Where
the read has already passed the end at the seventh silent cycle, which a
delay of 6 cycles or less allows for a stream that stopped at a block
boundary or at 5 GT/s, the lane is held then, and the other lane ends from
that cycle on, up to 7 cycles later in the pair's stream. A lane that reaches
its withheld block before its seventh silent cycle stops the pair there,
and no restart is issued until that cycle, so that a restart always finds
the lane stopped.

Restarts
^^^^^^^^

Once both lanes are held, the deskew restarts both read sides of the pair
with a one-cycle pulse on their ``rxq_restart`` inputs, driven from a
``tx_clk_div4`` register (see Elastic buffer). The restart empties the
command queue of a lane that still reads, and the SKP coordinator issues no
command while the pair is not deskewed, so a held pair takes no SKP action
in either lane. The pair restarts both read sides again:

* as soon as both lanes run again after a lane's words stopped, which is
  the return of a lane after a receive reset, electrical idle or a read-side
  reset, and on entry to x2. A returning lane counts as running from its
  first write into its elastic buffer (``rxq_fill`` above 0), before it
  reads, so that the other lane may still hold the returning lane's first
  SKP set in its own buffer when it seeks. This restart does not wait for
  a running lane that is still seeking after an earlier restart,
* whenever a held lane whose words run stands outside 8 to 16 words
  (``D/2 - 4`` to ``D/2 + 4``), which keeps the fills of a held pair in band
  at 5,600 ppm for as long as it stays held,
* when, after a restart at which both lanes ran, the first marker of one
  lane's new stream has come and the other lane has delivered none for 72
  cycles after it. This restart is not issued again after itself.

Apart from the return and that last case, no restart is issued while a
lane that ran at the previous one has not yet delivered the first marker of
its new stream. A band restart of the running lane can fire in the few
cycles between the returning lane's first write and its ``rxq_fill``
leaving 0. Where the return waited for the running lane's next marker, the
pair lost up to a SKP interval and could pass the gap bound of the Test
plan (1.6 ns over it at 10 GT/s). A lane still silent 511 cycles
after a restart, longer than two SKP intervals and a refill at 5 GT/s,
counts as stopped, and the pair restarts again when its words return. The
quiet counts of a restarting lane stay at zero until that first marker, so
each lane's first candidate is the first set that follows 72 cycles of its
new stream. The pair measures only while both lanes' words run after a
restart, and it loads as after training: the earlier lane takes
``d = k + p`` and the later one ``d = p``. A restart never keeps a running
lane's delay, so no marker needs to be refused, and the delay line holds the
line skew and the margin alone.

The first markers of one set reach the deskew at most the line skew apart,
well under 72 cycles. Markers 72 cycles apart or more mean that one lane
found a later set than the other, because the other lane's copy of the set
had already been read when the restart came (a running lane more than half
fill earlier than a returning one, for example). The lane that found the
earlier set then read on while the other still sought, and its fill drifted
for up to a SKP interval with no action (2 words at 5,600 ppm), so the pair
would measure the skew with that error. The restart that follows comes 72
cycles after a group's first marker in the earlier lane, which has by then
passed both lanes, while the next group lies a SKP interval away in both.
At the nominal SKP interval both lanes therefore seek and find the next
group's first marker, and one such restart is enough. Where the SKP
interval is shorter than 72 cycles, the skew and about 7 cycles of
pipeline together (24 blocks, or 99 cycles, at 10 GT/s with 24 cycles of
skew, as in the ``deskew`` run), the next group has already passed the
earlier lane by then, and each further restart found the two lanes a set
apart again. The restart is therefore issued only once after each restart
at which both lanes ran. The lane that found the earlier set has then read
on for less than one such short SKP interval, so its drift is a fraction of
a word.

A pair whose skew is out of range stays held. Each of its candidates finds
no partner and counts a range error, and its fills are kept in band by the
same restarts. It pairs at the first candidate that finds its partner in
range after the skew comes back, at the latest on the set after the first
marker that follows the next restart. A restart clears a candidate that is
still waiting out the range, the seek that follows can drop a marker, and
each lane's first candidate after it is the first set that follows 72
cycles of its new stream. Each restart of a held pair therefore leaves up
to two sets without range errors.

A receive reset of one lane of a pair in x2 runs as follows:

#. The lane's read side is reset with it, so its words stop at once. The
   pair is no longer deskewed when the reset lane's read reaches the end of
   its stream, or seven cycles after the stop where the read has passed it
   by then. The reset lane's transmit stream ends where its words ended,
   before the block that the reset cut at 10 GT/s. The other transmit
   stream ends at the same place of the pair's stream (see above).
#. Once both lanes are held, both read sides are restarted. The reset
   lane's read side is in reset and takes no notice. The running lane
   drops its queued commands and seeks a marker at half fill. It then reads
   on, held, with no SKP action, and it is restarted again each time its
   fill leaves 8 to 16 words.
#. The reset lane locks on its next lock pattern and writes again. As soon
   as its fill leaves 0, both read sides are restarted together. At 10 GT/s
   the reset lane's seek ends at once on its lock marker, which is the first
   word that it wrote, and it reads from there at half fill. The running lane
   seeks its next marker, which is of the same set where the running lane is
   the later one or less than half fill earlier. Otherwise it is the next
   set, and 72 cycles after the reset lane's first marker both read sides
   are restarted once more and both seek that next set. Where a band
   restart of the running lane came just before the return, its seek does
   not delay this restart.
#. The pair pairs on the set after those markers, loads as after training
   (``DESKEW`` shows the later lane at ``p``), and both transmit streams
   start together on the paired set. The SKP coordinator takes the offset
   at the load.

Both transmit lanes of the pair therefore pause from the stop to the load
after the return. The return below is the first word that the returned lane
writes into its elastic buffer, and ``I`` is the SKP interval at the receive
pins (528 ns at 10 GT/s for 40 blocks, 680 ns at 5 GT/s for 340 symbols).
The bound takes the seek at its longest, a running lane that finds no
marker of the returned lane's first set left in its buffer.

.. list-table:: From the return to both transmit lanes sending (derived, cycles of ``tx_clk_div4``)
   :header-rows: 1

   * - step
     - 10 GT/s
     - 5 GT/s
   * - the write seen on ``rxq_fill`` (pointer synchronizer and output
       register), restart register, lane input register
     - 7
     - 7
   * - fill down to half (at most 4 words above it, at two words a cycle
       against the writes)
     - 4
     - 3
   * - next marker written and moved up half fill (12 words)
     - ``I`` + 13
     - ``I`` + 30
   * - marker out of the read register and ``rxq_word``
     - 2
     - 2
   * - next set, 72 cycles or more later, and the later lane's candidate
       up to 30 cycles after the earlier one
     - ``I`` + 30
     - ``I`` + 30
   * - load to the paired marker out of the longer line
     - 32
     - 32
   * - lane input register, gearbox start level (64 bits at 10 GT/s, 44 at
       5 GT/s), serializer
     - 5
     - 11
   * - time to pair, from the return to both lanes sending
     - ``2I`` + 93 cycles, 1,354 ns
     - ``2I`` + 115 cycles, 1,728 ns

Where the two lanes start a set apart, their first markers lie a SKP
interval apart, and both read sides restart once more 72 cycles after the
returned lane's first marker. That is about 93 cycles after the return at
10 GT/s and 111 at 5 GT/s, before either lane has written its next set
(``I`` less the skew of 30 cycles is 135 and 182 cycles). Both lanes then
seek that set, whose marker the table's third step waits for already, so
the table holds. The running lane's gap, from its partner's stop to the load
after the return, is the partner's absence and ``2I`` + 56 cycles at
10 GT/s (1,235 ns) or ``2I`` + 72 cycles at 5 GT/s (1,590 ns). Its stream
ended up to 9 words after the stop at 10 GT/s. The partner's absence is its
reset, the ready handshake (at most 64 ns) and its lock (the next SKP block
at 10 GT/s, at most ``I``, or the next K28.5 at 5 GT/s). From the release of
a receive reset of its minimum length, both transmit lanes of a 10 GT/s pair
therefore send again within ``3I`` and 380 ns, about 1,960 ns. The twelve
bench entries show 838 to 1,670 ns at 10 GT/s and 969 to 1,813 ns at
5 GT/s from the release.

Margin
^^^^^^

The later lane of a deskewed pair carries a standing delay, the margin
``p``, beyond the skew: 5 cycles (16 ns) at 10 GT/s and 13 cycles
(41.6 ns) at 5 GT/s, or ``30 - k`` where that is less. Every load is as
after training, so the margin no longer serves a return that keeps its
offset. It is kept so that every load, ``DESKEW`` and the x2 latency are
the same as after training in earlier releases. Both lanes carry it, so it
does not change the skew at the pins. It adds ``p`` cycles to the x2
latency and none to x1, where the deskew is bypassed.

Crossbar
~~~~~~~~

The crossbar is a 4:1 select for each transmit lane. It takes the deskewed
(x2) or direct (x1) word of the receive lane that the map names. The map
follows the orientation unless ``CTRL.map_sel`` selects ``LANE_MAP``. The
selects and in-use bits are formed from ``CTRL`` and ``LANE_MAP`` on
``tx_clk_div2`` and taken into registers at every ``tx_clk_div4`` edge, so
that every path into a lane's ``txq`` inputs starts on ``tx_clk_div4``, as
the lane captures them. A new selection reaches the lane input registers one
``tx_clk_div4`` edge later. Each transmit lane also has an in-use bit (the
crossbar's ``in_use`` input). A lane that is not in use gets no valid words
and is held in electrical idle. The select registers clear to no lane in
use while the divided-clock reset is held.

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
     - 0, not in use
     - 0
     - 0, not in use
   * - x1 flipped
     - 3
     - 0, not in use
     - 0, not in use
     - 0

SKP coordination
~~~~~~~~~~~~~~~~

In x2 the coordinator of each pair commands insertions and deletions for
both lanes, so that the lanes stay aligned. The lanes number their SKP sets
independently, and the coordinator keeps the offset between the two
numberings, taken at the load and measured again on the sets as the lanes
read them and at joint exits.

Each coordinator takes ``CTRL.x2`` into a register of its own at every
``tx_clk_div4`` edge and works only from that copy. The register file runs
on ``tx_clk_div2``, so a path from ``CTRL`` into the coordinator's logic
would have half a ``tx_clk_div4`` cycle. The deskew does the same,
since its selects into the lanes' ``txq`` inputs missed setup at SS by about
1 ps with ``CTRL.x2`` on the half-cycle path, and so does the crossbar (see
Crossbar). The crossbar, the deskew and the coordinators all follow
``CTRL.x2`` one ``tx_clk_div4`` edge after it changes (3.2 ns), on the same
edge. Their first marker or command in x2 can come no earlier than that
edge. No command is lost or added by the lag. On entry to x2 no pair can load within 72 cycles,
and on exit the lanes flush their queues while ``ctl_x2`` is low.

``CTRL.x2`` must change only while the tracker is disabled. A write that sets
``CTRL.enable`` and ``CTRL.x2`` together is allowed. A change in any other
state is not supported, because the crossbar and the deskew then change the
path of every stream in mid-traffic.

For each lane it counts the markers held in the delay line, and from the
lane's set number it knows the number of the set whose marker leaves the
line. The count is trusted once the pair is deskewed and 32 cycles have
passed without a marker entering that lane's line, which then holds none.
Trust is lost when a set is read with no marker entering while markers are
held, which is a 5 GT/s set that the lane deleted, and it returns after the
next 32 marker-free cycles.

The offset is taken at the load. The deskew reports each candidate, and
the coordinator keeps the set number that the lane read with it. The two
candidates on which the pair loads belong to one set, so the difference of
their numbers is the offset. Commands can then follow from the first set
read after the load, where waiting for trusted counts and a joint exit left
the pair without commands for about one SKP interval. The offset is dropped
when the pair is no longer deskewed, when ``CTRL.x2`` is cleared, when a
lane's set number moves by other than one (the count restarted after a
receive reset), when a joint exit with both counts trusted measures a
different offset, and when a graded set finds no graded set of the other
lane (below). Exits up to two cycles apart are joint here at both
rates, and the set number of the earlier exit is kept for two cycles. A pair that
is deskewed without an offset learns it at the next pair of graded sets or
the next joint exit with trusted counts, whichever comes first. Without an
offset no command is issued.

The offset is also measured on the sets as the lanes read them. A set is
graded when its lane has read no set and passed no damaged marker in the 72
cycles before it, a 5 GT/s set that the lane deleted included. A damaged
marker is the word that a SKP marker hit by a bit error leaves in its
place: a word with its error flag set, a 10 GT/s first word that is not a
marker and carries three or more SKP symbols, or a 5 GT/s first word that
opens with a SKP symbol. Graded sets of the two lanes read within 31 cycles
of each other are one set, since graded sets of one lane lie at least 72
cycles apart. While the pair is deskewed, such a pair gives the offset in
the cycle in which the later lane reads its set, and the command decided in
that cycle already uses it. A graded set that no graded set of the other
lane joins within 31 cycles drops the offset until the next such pair.

A marker lost to a bit error while the pair is deskewed moves that lane's
set numbers one behind its partner's. The damaged marker that it leaves
drops the offset in the cycle in which it enters the delay line, and no
command is decided in that cycle. The lane's held count is not trusted
again until 32 cycles pass without a marker or damaged marker entering its
line. The set behind the lost one is not graded, so it cannot pair with
the partner's copy of the lost set, and the offset is learned again from
the next pair of graded sets or joint exit with trusted counts. A damaged
marker that hides no lost set also drops the offset, and the pair then
issues no command until its next graded pair, up to about two SKP
intervals. Commands issued before the loss stay queued in the lanes in the
old numbering, and in the lane that lost the marker each of them acts one
set later than in its partner. A command can name a set up to four sets
beyond the lagging lane's last set, and where the partner had already read
the lost set and the set after it, a queued command names the second set
after the loss. The queues cannot be cleared without a command code of
their own on the lane's port.

After a SKP marker lost to a bit error while the pair is deskewed, at most
two of the three common sets after the loss carry different SKP counts on
the two lanes, and every later common set carries equal counts. The bound
holds for deferred sets at every distance that Deskew allows. A command
queued for the second set after the loss can make the third common set
differ, and one of the first two then carries equal counts.

A command is considered when the set number of the lagging lane of the pair
moves, and in the cycle of the load, where the lagging lane has just read
the paired set. An insertion is wanted when the sum of the two fills is
below ``D - 1`` (23), and a deletion when it is above ``D + 1`` (25). The
fills of a pair can stand a few words apart, and a band on each fill alone
would then want an insertion for the lower fill and a deletion for the
higher one at once. At 5,600 ppm one action a set only just outruns
the drift, so the sum settles at the edge of the band, which is therefore
narrow. Without a dead band every set acts even at low offsets. The command
names the set two after the later of the two lanes' last sets, which neither
lane has read, in each lane's own numbering, and both lanes receive it in
the same cycle. A command reaches the lanes' queues three cycles after the
read that issues it, and a lane inside a group of 5 GT/s sets sent back to
back can read a set in each of those cycles. Where the later lane has read
a 5 GT/s set in the last three cycles, the command therefore names the set
four after its last one, so that both lanes act on it or neither does. A
command is issued only for a later set than the last one commanded,
so closely spaced sets never command one set twice. Where the set two after
the later lane's last one is not later, the command names the set after the
last one commanded, as long as the lagging lane then holds at most four
commands, one for each entry of its queue. Every set that the lagging lane
reads can therefore act, apart from those passed over inside a group of
5 GT/s sets. With one command for each group of close sets, the
pair could not win back what it drifted while it had no offset, and a fill
that stood near ``D/2 + 5`` stayed there. No command names a set more than
seven past the lagging lane's last one, which that lane would drop (see Set
numbering and commands), so the leading lane must be at most five sets
ahead of the lagging one for the set two after it to act, and at most three
for the set four after it. At the full range of 30 cycles and sets 18
symbols (11.25 cycles) apart at 5 GT/s, it is at most three sets ahead.
A partner may therefore send at most five SKP sets within the pair's skew,
and the earlier lane's delay line holds at most six markers. Its count of
held markers has five bits, and 16 sets within one delay line are outside
what a partner may send, so no run sends them.

The coordinator issues commands only while the pair is deskewed, and in the
cycle of the load. A held pair therefore takes no SKP action: its lanes
read no command, and a restart empties the queue of a lane that still reads
when the pair stops (see Deskew). A receive reset flushes the queue of its
own lane only, so a joint command that the reset lane had not yet taken may
act on the other lane alone in the few cycles before its stream ends. The
stream of that lane is held from then on and restarted before the next
load, so the action never reaches the pins of a deskewed pair.

A receive reset returns the lane's write pointer to its initial value, so
the read side's view of the fill (``rxq_fill``) is not the content of the
buffer from then until the lane's words stop, and the pair stays deskewed
until seven cycles after that. Joint decisions in that window are judged on
that view. The offset and the last commanded set are dropped when the pair
is no longer deskewed, and a command at the next load starts afresh from
the set two after the later lane's paired set, or four after it inside a
group of 5 GT/s sets as above.

At 5,600 ppm one SKP action per set about balances the drift at 10 GT/s (a
word against about 0.92 words per 40 blocks), and at 5 GT/s at the nominal
interval the margin is as small. A pair at the nominal interval therefore
holds its fills but wins back less than 0.1 word a set. Where sets come in
groups, as with a deferred set behind each one, every set of the group can
act, except that in a group of 5 GT/s sets sent back to back the sets
between a command's read and its target do not. A restarted pair drifts from half fill without an action from the
start of its streams to the first action, the set after the paired set and
two more, about three SKP intervals or 2.8 words at 5,600 ppm and 10 GT/s,
and the fills of both lanes settle that far from half fill. The first joint
decision at the load is taken on fills at half, so it takes no action
against the drift.

Once the pair is deskewed, the words of one set leave the two delay lines
within the joint window of each other, two cycles at 10 GT/s and one at
5 GT/s, which covers the rounding of the read credit in each lane (see
Deskew). The crossbar hands them to the two transmit lanes in
the same cycle. In x2 a gearbox leaves no slot empty while it holds a raw
word (see Gearbox), so each sends its lane's bits at a fixed rate from its
start, and the two lanes send the same bits. Both gearboxes start empty on
the paired set at every load, so the skew at the pins is the difference of
the two start cycles, which follows the arrival of the first words of each
lane and so the same two-cycle rounding.

The fills of a pair keep the difference they had when the pair loaded. The
lanes of a pair receive from one partner, so their drift is common and
joint commands never change the difference of their fills. The difference
of the two fills as on ``rxq_fill`` is bounded by the sum of the following:

* the load: every load follows a restart or training, after which both
  lanes start on one marker at half fill or one word above it (see Elastic
  buffer), 1 word,
* the SKP actions that one lane has taken and the other has not yet
  reached, one word each at both rates (a 10 GT/s SKP word, a 5 GT/s set
  read twice or not at all). Such sets lie within the skew of 30 cycles,
  and candidate-grade sets lie 72 cycles apart or more, so they belong to
  one group. A group of one set and one deferred set gives 2 words,
* a word that one lane has written and the other not yet, as seen through
  the pointer synchronizer, 1 word,
* at 5 GT/s only, the packing of one to four symbols into a word, so that
  two fills equal in symbols differ by one word where the skew puts a set
  in one buffer and not yet in the other, 1 word.

That is 4 words at 10 GT/s and 5 words at 5 GT/s for groups of up to two
sets, and one word more for each further set of a group. A change of the
lane-to-lane skew at the receive pins while the pair runs moves the
difference, and the skew at the pins, by the change in words until the pair
stops and restarts. The exit rule of Deskew stops the pair on a change of
three words or more at 10 GT/s and one word or more at 5 GT/s, deleted
5 GT/s sets included, so a pair whose pins move beyond the bound below
stops within two graded sets and loads again.

.. list-table:: Transmit pair alignment in x2 while the pair is deskewed (derived)
   :header-rows: 1

   * - quantity
     - bound
   * - skew between the two transmit lanes of a pair at the pins, for the
       same bit, after every load
     - 2 ``tx_clk_div4`` cycles (8 ``tx_clk`` cycles, 6.4 ns), which is
       64 UI at 10 GT/s and 32 UI at 5 GT/s
   * - difference of the two elastic fills of a pair, as on ``rxq_fill``,
       after every load, with SKP sets in groups of up to two
     - 4 words at 10 GT/s, 5 words at 5 GT/s
   * - fill of each lane of a held pair whose words run
     - 8 to 16 words, restarted at half fill when it leaves them

The far receiver's deskew must accept this skew together with the lane-to-lane
skew of the channel behind the pins.

Link-state tracker
~~~~~~~~~~~~~~~~~~

The tracker runs on the top's ``tx_clk_div2``. It watches the status of
host lane 0 and of the active connector lane (2, or 3 when ``CTRL.flip`` is
set), which the lanes send on ``sts_*`` and the tracker registers once more,
and it drives each lane's ``ctl_*``.

CDR lock, electrical idle and the aligner's lock cross to the lane's
``tx_clk_div2`` through one synchronizer, each bit on its own. CDR lock and
electrical idle leave the ``rx_clk`` pin register and can change in the same
cycle. Each of their paths to the synchronizer is bounded to 1,000 ps, so
they arrive less than one 1,600 ps sample apart, with 600 ps left for the
``rx_clk`` and ``tx_clk_div2`` skews and the flops' setup and hold, and
resolve at most one sample apart. The aligner's lock never changes in the
same ``rx_clk`` cycle as the PHY status and keeps the 3,000 ps bound of the
other synchronizers. A single sample may mix old and new values, and two
successive samples never show the same mixed value. The lane therefore
moves its three ``sts_*`` together, and only to a value that the
synchronizer showed in two successive samples. This adds one
``tx_clk_div2`` cycle to the status path.

A lane shows LFPS while its PHY reports neither electrical idle nor CDR
lock. It shows data while the PHY reports CDR lock and the aligner is
locked. A burst is a run of LFPS samples on one side. A burst at the PHY's
status pins is seen as its length in ``tx_clk_div2`` cycles rounded up or
down, and one seen in a single sample is dropped. A burst of two samples
(3.2 ns) wakes U1, U2 and U3. A burst of fewer than 16 samples (25.6 ns)
counts neither in polling, nor as an LBPM bit, nor as a warm reset. The
partners' shortest bursts are 24 cycles long. In polling and as an LBPM bit
a burst counts only if its start was seen in the current state, so a burst
that runs across a change of state is ignored there.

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
     - idle, forwards LFPS
     - rate after four bursts on each side
   * - rate
     - 2
     - idle, forwards LFPS
     - U0 after an LBPM message from each side
   * - U0
     - 3
     - data on the lanes in use
     - U1, U2 or U3 by ``LINK_CMD``. Polling on a warm reset, or when a side
       shows electrical idle in 2,048 consecutive samples
   * - U1, U2
     - 4, 5
     - idle, forwards LFPS
     - polling on a warm reset. U0 once a burst has been seen on either side
       and data is seen on both
   * - U3
     - 6
     - idle, forwards LFPS, datapath clocks stopped
     - polling on a warm reset. U0 once the wake-up below has run and data is
       seen on both sides

Clearing ``CTRL.enable`` returns the tracker to disabled from any state.
Each side has its own count of idle samples, which runs only in U0. The
tracker keeps no such timeout in U1, U2 and U3, because the partners own
the exit from a low-power state and a suspended link may stay in U3 for any
time. A partner that gives up the link sends a warm reset, which returns
the tracker to polling.

In every state except disabled and U0, each transmit lane in use sends LFPS
for as long as its source receive lane in the lane map shows LFPS, short
bursts included. ``ctl_tx_idle`` stays set while LFPS is forwarded. The
only exception is bit 3 of an LBPM message while ``CTRL.allow_10g`` is
clear.

In the rate state each side sends an LBPM message as LFPS bursts. A burst
of at least 64 ``tx_clk_div2`` cycles is a 1 and a shorter one a 0. A
message is four bits, the first bit first. It starts with 1, so short bursts
before the first 1 are skipped. Bits 1 and 2 are ignored, and bit 3, the
last, says that the side can run at 10 GT/s. On the move to U0 the link is
set to 10 GT/s when both sides said so and ``CTRL.allow_10g`` is set, and to
5 GT/s otherwise. The rate returns to 5 GT/s in disabled and polling, and it
goes to every lane on ``ctl_rate_10g``.

While ``CTRL.allow_10g`` is clear, bit 3 is forwarded as a 0. The burst that
starts after three bits of a side have been counted is bit 3. Once it
reaches 24 samples, every transmit lane whose source lane is on that side
stops sending LFPS until the burst ends, so the forwarded burst ends after
at most 24 samples whatever the length of the received one. In x2 the
second lane of the side is cut at the same time as the watched lane. Both
partners then see the other as a 5 GT/s port and choose 5 GT/s, as the
tracker does.

A partner sends LFPS in U0 only as a warm reset. A burst on either side
that reaches 16 samples in U0 is taken as one, and the state reads polling
from the second cycle after the 16th sample. The transmit lanes in use go
to electrical idle at that point and forward the rest of the burst, so a
burst forwarded from the watched lane is 17 samples shorter than the
received one. The burst does not count in polling, because it started in
U0. In U1, U2 and U3 a burst of 512 samples (819.2 ns) on either side is a
warm reset, and the state reads polling from the second cycle after the
512th sample. A wake-up LFPS must therefore be shorter than 512 samples. A
``LINK_CMD`` that meets a warm reset in U0 wins, as it does over the idle
timeout, and the same burst then ends the low-power state when it reaches
512 samples. Polling, rate and U0 then follow as after any polling.

On entry to U3 the tracker raises ``ctl_u3``, and the lanes close their
datapath clock gates. The first sample of a burst on either side drops
``ctl_u3`` at once, while the state stays at 6. Four ``tx_clk_div2`` cycles
later the tracker starts ``div_sync`` through the top's clock generation,
and the lanes reopen their gates as given under Clocks, dividers and
resets. The state moves to U0 when data is then seen on both sides.

Register file
~~~~~~~~~~~~~

The register file is an AXI4-Lite slave on ``tx_clk_div2`` with 12-bit
addresses and 32-bit data. It serves one access at a time, with a waiting
write ahead of a read. Its saturating counters (``ERRORS<i>``, ``SKP<i>``
and ``ELASTIC<i>``) count event outputs of the lanes and the deskew. Its
registers, timing, address decode and the
outcome where requests meet are given in the interface reference.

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
Phase 0 is the cycle after a ``tx_clk_div4`` edge. The /4 gate is enabled in
phase 3, so ``tx_clk_div4`` rises at the edge that starts phase 0, and the /2
gates are enabled in phases 1 and 3. The receive counter is numbered the
same way, so ``rx_phase`` reads 3 in the ``rx_clk`` cycle that ends with a
rising edge of ``rx_clk_div4``. The full-rate datapath clock leaves through
a gate of the same cell, so all three branches start with equal delay. The
divided clocks are generated clocks on the gate outputs, with edges 1, 2, 5
and 1, 2, 9 of ``tx_clk``. Every path among /1, /2 and /4 is a single-cycle
800 ps path.

Each lane has two /2 gates. In U3 only the datapath gates close (the
full-rate datapath gate, the /4 gate, one /2 gate and ``rx_clk_div4``). The
other /2 gate never closes, and the status synchronizers, the ``sts_*`` and
``ctl_*`` registers and the transmit control run on it.

Divider start
~~~~~~~~~~~~~

The top's counter and the four lane counters are aligned by ``div_sync``.
During reset the top's counter rests in phase 3 and its gates pass every
``tx_clk`` edge. The top raises ``div_sync`` for one ``tx_clk`` cycle in its
own phase 0. The first pulse follows at the first edge after the top's reset
synchronizer releases, and a new one at the next phase 0 after a U3 exit.
Each lane registers ``div_sync`` once, in the cycle in which the top's
counter is at 1, and then loads its counter with 2, so a counter that is
already in phase does not move. The lane's transmit counter has no reset and
is set only by ``div_sync``. Its divided clocks therefore keep running while
``tx_rst_n`` is low, and the synchronous resets behind them act.

Each level holds its divided-clock logic in reset until a phase 0 edge at
least eight ``tx_clk`` cycles after its registered ``div_sync``. In the top
the hold of the ``tx_clk_div2`` logic falls eight cycles after ``div_sync``
rises. The ``tx_clk_div4`` logic takes the hold through a register of its
own on ``tx_clk_div4``, so that its paths into the lanes start and end on
that clock, and its hold falls one ``tx_clk_div4`` edge later (twelve
cycles after ``div_sync``). The counter and the gates are unchanged by it. In a lane whose
registered ``div_sync`` is high in cycle ``T``, the hold falls at the edge
that starts cycle ``T + 11``, and ``T + 15`` is the first ``tx_clk_div4``
edge with the logic running. A lane must register ``div_sync`` no earlier
than the fourth ``tx_clk`` edge after ``tx_rst_n`` rises, once its own reset
synchronizer has released. The top's first pulse meets this. A U3 exit does
not reset the top, and it leaves a lane's divided logic out of reset as
well.

A lane's datapath gates stop and start only on ``tx_clk_div4`` boundaries,
and they stay open during every reset hold. After U3 entry they reopen when
``ctl_u3`` is low and at least eight ``tx_clk`` cycles have passed since a
``div_sync`` that the lane received after the entry. ``rx_clk_div4`` follows
``ctl_u3`` through a synchronizer on ``rx_clk`` and also stops and starts on
its own divided boundaries.

Resets
~~~~~~

Each reset port is caught without a clock and reaches each domain through
a synchronizer of its own, so both its assertion and its release act at
clock edges of the domain and the port itself drives no logic but the
synchronizer. ``tx_rst_n`` clears all transmit-clock logic of the top and the
lanes, the AXI4-Lite slave included. ``rx_rst_n<i>`` clears the receive logic
of lane ``i`` alone and marks the lane unlocked. Datapath registers use
synchronous reset or none, so every register but the synchronizers can be
scanned. With ``test_mode`` high the reset ports are held off the catch
flops, and the synchronizers' two plain flops, which are scanned, set every
reset.

The elastic buffer is reset as one unit. Its write side is reset by either
reset, synchronized to ``rx_clk``. Its read side is reset by the transmit
divided-clock reset or by the receive reset synchronized to ``tx_clk``, and
it is released only at a ``tx_clk_div4`` edge that its gate passes, so a
receive reset during U3 holds it until U3 ends. The ready handshake of the
elastic buffer then starts the two sides together.

A restart of the read side through ``rxq_restart`` is not a reset. It clears
no register but the read side's reading state and command queue, and it
leaves the pointers' crossing and the ready handshake alone, so it needs no
minimum length and takes effect in the cycle after its input register is
set. The input register is cleared by the read side's reset, and a restart
during that reset or before ready rises has no effect. In x2 a reset of any
kind that stops one lane's words stops the pair, and both lanes are
restarted before the pair loads again (see Deskew). A transmit reset clears
the deskew and the coordinators, so both pairs start as after training.

AXI4-Lite clock phase
~~~~~~~~~~~~~~~~~~~~~

The fabric's AXI4-Lite clock must be in phase with the top's
``tx_clk_div2``, whose phase follows the ``tx_clk`` cycle in which the top's
counter starts. The top therefore drives ``axi_phase``, registered on
``tx_clk``, high in the first ``tx_clk`` cycle of each ``tx_clk_div2`` cycle
and low in the second. The fabric samples it on ``tx_clk`` two cycles after
launch and aligns its own divider to it before its first access.
``axi_phase`` falls at the third ``tx_clk`` edge after ``tx_rst_n`` falls, and
it is first high in the cycle of the first ``div_sync``.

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
clock. ``test_mode`` holds the reset ports off, so each reset follows the
scanned flops of its synchronizer.
Chains never cross a clock port, and none ends on a synchronizer's first
stage. The lane has two chains (0 on ``tx_clk``, 1 on ``rx_clk``) and the top
has two of its own on ``tx_clk``. Scan ports are declared in the RTL with
their outputs tied low, and the layout flow swaps and stitches the flops.

Latency
-------

The x1 latency is counted for each bit, from the cycle in which the bit is
at the receive pins to the cycle in which the same bit is at the transmit
pins, less the time that its lane word waits in the elastic buffer. The wait
runs from the edge at which the aligner writes the word to the edge at which
the read side loads it into the read register, so the read register's own
cycle is part of the count. The count is made for the worst-placed bit, which
waits longest for the rest of its raw word, for the rest of its lane word at
the worst header or comma offset, and for its place in the transmit raw word.
Cycles are ``tx_clk_div4`` cycles of 3.2 ns, and a quarter cycle is one
``tx_clk`` or ``rx_clk`` cycle. The receive part of the count is at most 19
``rx_clk`` cycles, so a receive clock 5,600 ppm slow adds less than 0.03
cycle, which is left out.

.. list-table:: x1 latency of the worst-placed bit, in ``tx_clk_div4`` cycles (derived from the register stages below)
   :header-rows: 1

   * - stage
     - 10 GT/s
     - 5 GT/s
   * - receive pin register
     - 0.25
     - 0.25
   * - rest of the raw word (three bytes at 10 GT/s, one empty ``rx_clk`` cycle at 5 GT/s)
     - 0.75
     - 0.25
   * - gather into the raw word register
     - 0.25
     - 0.25
   * - rest of the lane word, at the worst offset
     - 1.00
     - 3.00
   * - aligner, descrambler and decoder, written to the elastic buffer
     - 1.00
     - 1.00
   * - elastic buffer read register and crossbar, to the lane input register
     - 1.00
     - 1.00
   * - encoder, scrambler and gearbox
     - 1.00
     - 1.00
   * - bits held in the gearbox ahead of the word
     - 2.00
     - 1.00
   * - serializer ``tx_clk_div2`` register
     - 0.50
     - 0.50
   * - transmit pin register, after the bytes ahead of the bit
     - 0.25
     - 0.75
   * - total
     - 8.00
     - 9.00
   * - limit
     - 12
     - 12

At 10 GT/s the worst bit is the first data bit of a lane word whose 32 data
bits start in the first byte of one raw word and end in the next. At 5 GT/s
it is the first code bit of a lane word of four symbols (40 code bits) that
starts in the second byte of a raw word and ends in the third raw word after
it. A bit further into its lane word waits less for the rest of the word and
as much longer for its place in the transmit stream, so the first bit of a
word is the worst one. From the ``tx_clk_div4`` cycle in which that word is
on ``txq_word`` to the ``tx_clk`` cycle in which its last byte is at the
transmit pins, it takes 19 ``tx_clk`` cycles at 10 GT/s and 27 at 5 GT/s.
Any word takes at most 22 and 29 ``tx_clk`` cycles.

The bits held in the gearbox follow from its start. At 10 GT/s the gearbox
starts on a first word of 36 bits and a second of 32, sends 32 bits and keeps
36. Each block header adds 4 bits, and the read credit withholds one read in
every 33 cycles, so a word arriving at the gearbox finds 32 to 64 bits ahead
of it. At 5 GT/s a lane word of four symbols arrives every 2.5 cycles and
finds 12 to 24 bits ahead of it.

At 5 GT/s a data word that the aligner closes early, before an ordered set,
costs the read credit only its counted symbols, so it is read sooner than its
bits are sent and waits one raw word longer in the gearbox. The worst bit of
such a word takes 10.0 cycles next to a SKP ordered set, and up to 11.0 cycles
where ordered sets follow each other within a few words or open the traffic.
This time is taken from the word's wait in the elastic buffer, so the delay
of the stream from pin to pin does not grow.

The count rests on these properties of the RTL:

* The raw word register takes the last byte of its period straight from the
  pin register. A further gather register would add 0.25 cycle.
* The aligner writes a lane word at the ``rx_clk_div4`` edge after the raw
  word that completes it. A word closed early is written after the raw word
  that completes the first symbol of the ordered set.
* The gearbox counts the word that it takes in together with the bits that it
  holds when it decides to start. Counting the held bits alone would raise the
  level by one raw word and every total above by one cycle, to 12.0 cycles at
  5 GT/s with closely spaced ordered sets.
* The read credit has reached its limit of 64 bits when reading starts, which
  it does while the buffer fills to half.
* The serializer's ``tx_clk_div2`` register takes the first half of a raw
  word at the first ``tx_clk_div2`` edge after the raw word is loaded.

The testbench's ``latency`` run measures the count from the pins and
reports the larger of the two rates as ``x1_latency_cycles`` (see Test
plan).

Reset lengths
-------------

Every reset synchronizer has a catch flop that the port clears without a
clock, followed by two plain flops on the root clock. This holds for the
copies of the transmit reset on each lane's ``rx_clk`` and of the receive
reset on ``tx_clk`` as well. A reset that falls while the root clock is
stopped is therefore kept until the clock runs again. The synchronizer's
output falls at the second root-clock edge after the port falls and rises at
the third edge after the port rises. At the next edge the output sets the
holds that keep its domains in reset, and the logic behind a hold is
cleared by synchronous resets at the edges of its own clock. A hold ends only
after the release sequence below and at an edge of its own divided clock, so
every divided domain sees edges in reset after the port rises, even one that
saw none before. While ``tx_rst_n`` is low the top's gates open in every
``tx_clk`` cycle and each lane's transmit datapath gates stay open, in U3 as
well. The receive phase counter of lane i stops while ``rx_rst_n<i>`` is low,
so that lane's ``rx_clk_div4`` logic is cleared by the edges that follow the
release. A receive reset in U3 leaves the lane's transmit datapath gates
closed, and the read side of that lane's elastic buffer then stays held in
reset until U3 ends, because its hold is released only at a ``tx_clk_div4``
edge that its gate passes.

The minimum length of a reset is the time in which every register that it
clears before release sees an edge of its clock with the reset asserted while
the port is still low, counted with every clock at its slowest period, the
phase counters in their worst phase and U3 in force. The reset's own clock
and the clock of the other side of the elastic buffer must run during that
time, ``rx_clk<i>`` while ``rx_rst_n<i>`` is low included.

.. list-table:: Clearing while a reset is asserted (worst case, derived)
   :header-rows: 1

   * - what is cleared
     - ``tx_rst_n``
     - ``rx_rst_n<i>``
   * - reset synchronizers on every root clock (catch flop cleared without a clock, output low after the second edge)
     - 1.60 ns (2 ``tx_clk``)
     - 1.60 ns (2 ``rx_clk``)
   * - holds set at the third root-clock edge
     - 2.40 ns (3 ``tx_clk``)
     - 2.41 ns (3 ``rx_clk``)
   * - the top's ``tx_clk_div2`` and ``tx_clk_div4`` logic (register file and AXI4-Lite slave, tracker, deskew, SKP coordination), whose gates open in every cycle during reset
     - 3.20 ns (4 ``tx_clk``)
     - none
   * - lane ``tx_clk_div2`` logic (``ctl_*``, ``sts_*`` and the transmit side of the status synchronizers)
     - 4.00 ns (5 ``tx_clk``)
     - none
   * - lane ``tx_clk_div4`` logic at the next ``tx_clk_div4`` edge (elastic read side, lane input, encoder, gearbox, and for a receive reset the read side alone)
     - 5.60 ns (7 ``tx_clk``)
     - 5.60 ns (7 ``tx_clk``) outside U3, at U3 exit in U3
   * - lane ``rx_clk_div4`` logic (elastic write side for a transmit reset, with the raw word and aligner for a receive reset), the gate reopening at its next phase in U3
     - 8.85 ns (11 ``rx_clk``)
     - after release, while the hold lasts
   * - derived minimum
     - 8.85 ns, 12 ``tx_clk`` cycles
     - 5.60 ns, 8 ``rx_clk`` cycles at 0.7955 ns

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - own clock
     - derived
     - minimum
     - margin
   * - ``tx_rst_n``
     - ``tx_clk``, 0.8 ns
     - 12 cycles
     - 16 cycles (12.8 ns)
     - 3.95 ns
   * - ``rx_rst_n<i>``
     - ``rx_clk<i>``, 0.7955 to 0.8045 ns
     - 8 cycles
     - 16 cycles (12.7 ns at the fastest receive clock)
     - 8 cycles (6.4 ns)

The margin of the transmit reset is more than one ``rx_clk_div4`` cycle
(3.22 ns at the slowest receive clock), which covers a receive gate that
opens one phase late. With 16 cycles every ``tx_clk_div4`` domain sees at
least three edges in reset. The holds keep each
domain in reset after the port rises until its release below, so a shorter
pulse that reaches the synchronizers clears the logic as well, but only the
stated length is verified. Both resets may be asserted and released together
or in either order.

.. list-table:: Release after the port rises, in edges of the root clock counted from the rise (derived)
   :header-rows: 1

   * - event
     - ``tx_rst_n``
     - ``rx_rst_n<i>``
   * - synchronizers release
     - edge 3
     - edge 3
   * - ``div_sync`` high in the top's phase 0, then registered in each lane
     - edge 4, and edge 5 in the lanes
     - not issued
   * - the top's divided-clock logic released
     - edge 12, first running ``tx_clk_div2`` edge 14 and ``tx_clk_div4`` edge 16
     - unaffected
   * - lane divided-clock logic released, at ``T + 11`` of the registered ``div_sync``
     - edge 16, first running ``tx_clk_div4`` edge 20 (16.0 ns)
     - receive ``rx_clk_div4`` logic at edge 11, first running edge 15
   * - ``axi_phase`` starts
     - edge 4, with the first ``div_sync``
     - unaffected
   * - AXI4-Lite ready signals may rise
     - edge 14
     - unaffected
   * - elastic buffer writes again, after the read side's ready reaches the write side
     - within 20 ``tx_clk_div4`` cycles (64 ns)
     - within 20 ``tx_clk_div4`` cycles, and only once the aligner has locked

Every figure in this table grows by one edge where a synchronizer resolves
late, and the lanes then still register ``div_sync`` at the fourth edge or
later, as the divider start requires.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - cleared
     - kept running
   * - ``tx_rst_n``
     - The whole transmit side of the top and the lanes: clock generation, which
       issues ``div_sync`` again, the register file and its AXI4-Lite slave, the
       tracker (to disabled), deskew with its presence arrays, SKP coordination,
       and in each lane the control and status registers, the lane input,
       encoder, gearbox and serializer. Each elastic buffer is emptied through
       its read side. Its write side sees the reset through its own
       synchronizer, holds its pointer at the initial value and drops words
       until the read side's ready returns.
     - The receive side of every lane. The aligners keep their lock at
       5 GT/s. At 10 GT/s they lose it, because ``ctl_rate_10g`` returns to
       its reset value of 5 GT/s and lock ends on a rate change.
   * - ``rx_rst_n<i>``
     - Lane i's receive logic: gather, raw word, aligner and the elastic write
       side. The lane is marked unlocked (``sts_locked`` falls). The
       elastic buffer is emptied through the read side's copy of the reset,
       which also drops the lane's queued SKP commands and restarts its SKP
       set count.
     - The top and the other lanes, and the transmit side of lane i. The
       transmit lane that lane i feeds receives no valid words until the
       buffer refills. In x2 the pair stops: both of its transmit streams end,
       the other lane's read side is restarted and held, with no SKP action,
       and when lane i's words return both read sides restart together and
       the pair loads as after training (see Deskew). SKP coordination
       drops the pair's offset when the pair stops and takes it again at the
       load.

No port accepts a transfer while the logic behind it is in reset:

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low, and
  ``axi_bvalid`` and ``axi_rvalid`` low, until the register file has left
  reset.
* ``phy_tx_ctrl`` shows electrical idle (bit 1 set, the others clear) from
  the third ``tx_clk`` edge after ``tx_rst_n`` falls until the tracker drives
  it, so no byte is marked valid.
* A lane writes no received word into its elastic buffer while its receive
  logic or either side of the buffer is in reset, nor before the read side's
  ready has reached the write side.
* ``rxq_valid`` stays low while the read side is in reset, and a lane ignores
  ``rxq_skp_cmd_valid`` and ``txq_valid`` while the logic behind them is in
  reset.

Test plan
---------

One self-checking testbench of the top carries every run. It compares every
transmit lane with the reference model word by word and fails on the first
difference, on a counter that the run does not expect and on a watchdog. Its
AXI4-Lite driver, in every run, clocks the fabric side from a 625 MHz clock
that it aligns to ``axi_phase`` before its first access. A run is selected by
its name, and a comma-separated list of names runs them one after the other
in one simulation, each from a full reset. The lane is tested where it
stands, by the same runs, and ``lane_restart``, ``lone_word_x2``,
``stream_end_x2`` and ``rate_change_x1`` drive the ports of a second lane that
the testbench holds on its own.

Every run brings the link up through polling and rate. Its link partners
send polling LFPS as bursts of 24 ``tx_clk_div2`` cycles with gaps of 32,
and an LBPM message of 1, 0, 0 and then the 10 GT/s bit, a 1 being a burst
of 96 cycles and a 0 one of 24. The forwarded bursts must match the sent
ones in number and, within 4 cycles, in length. While ``CTRL.allow_10g`` is
clear the forwarded bit 3 must instead be at most 24 cycles long, within the
same 4 cycles. Each partner decodes the bursts that reach it as a real port
would, leaving out bursts shorter than 16 cycles, and chooses its rate from
its own offer and the other side's bit 3. The two partners and
``LINK_STATUS`` must agree, and must follow the rule of ``CTRL.allow_10g``.

The minimum reset lengths of Reset lengths are applied exactly: each reset
is released its minimum length after it is asserted, at the same phase of
its own clock, alone and with every reset asserted together.

After an event that interrupts a stream, each transmit lane must follow its
source again within a recovery window, in step with its partner in x2. In x1
the window is 14 SKP intervals and 1.5 us. In x2 it follows the pairing rule
of Deskew. The stream is back within one SKP interval and 500 ns (reset,
ready handshake, refill, the deskew range and the pipeline). It pairs at its
first set after the pairing interval of 230.4 ns, may measure once more after
four lone exits, and must then show two sets in step. The window is therefore
500 ns, 230.4 ns and seven SKP intervals. A window opened by training is two
SKP intervals longer, because the partners start their data at a set up to
two intervals later.

In x2 both transmit lanes of a pair may pause from the moment that either
lane's words stop, since the pair then ends both streams and is held until it
loads again. Where a run resets one lane of a pair, each pause of either
transmit lane must end within the gap bound after the reset lane's return, and
the two lanes must start again within the pin skew bound of each other. The
gap bound is three SKP intervals and 380 ns at 10 GT/s (1,964 ns at the
nominal interval), from the release of the reset. It is the time to pair of
Deskew (two SKP intervals and 93 cycles) with the lane's lock on its next SKP
block and its ready handshake. At 5 GT/s the same sum, with 115 cycles, gives
three SKP intervals and 450 ns (2,490 ns). The running lane's gap is therefore
its partner's absence and at most the gap bound. A pause is 64 ``tx_clk``
cycles (16 ``tx_clk_div4`` cycles) or more without a valid byte, so that the
padded raw word that ends a stream, sent up to eight cycles after its last
word, counts with the stream. A stream that stops in these runs must end at a
block boundary at 10 GT/s or a symbol boundary at 5 GT/s, followed at most by
the zeros that Gearbox allows. At 5 GT/s in x2 the runs check each stream end
in this way wherever a sink follows the stream and the pins do not show
electrical idle. The next stream must open with a SKP set, the header and
first SKP symbols of a SKP block or a K28.1 code, so that no bits of the old
stream go out ahead of it. Until both lanes follow the model in step again, a word that
differs from the model with no empty slot before it fails, and a common SKP
set that both lanes received after the reset must have the same units on both.
A held pair takes no SKP action, which the runs check on ``SKP<i>``, cleared
200 ns after the stop and read before the release. ``random_resets`` and
``earlier_return`` check every stream end and start in the same way, on
every transmit lane in use, from the skew slip of each round or from the
first reset to the end of the run. Their recovery is judged by their own
windows rather than by the gap bound.

In every x2 run a set that both lanes of a pair carry must leave their pins
within the skew bound of SKP coordination (6.4 ns for the same bit). Wherever
a run reads ``FILL``, every 200 ns or back to back, the two fills of each
pair must differ by at most 4 words at 10 GT/s and 5 words at 5 GT/s, the
bound of SKP coordination for sets in groups of up to two, with one word
more for each further set of a group in ``skp_groups_5g_long``. It applies
after training and after every load alike. A sample counts while both
transmit lanes of the pair follow the model in step, from shortly after each
load until the pair next stops, since the fills of a held pair are bounded
only by each lane's band.
``workload``, ``ppm_x2`` and ``skew`` print, for each pair, the worst skew of
a common set at the pins (in ns, UI and ``tx_clk`` cycles) and the worst fill
difference in words, ``skew`` once for each of its four parts. The other x2
runs check both bounds but print neither figure.

``CTRL.x2`` changes only while the tracker is disabled (see SKP
coordination). The testbench fails a write of ``CTRL`` that changes ``x2``
unless the tracker is disabled after a reset, or has read disabled in
``LINK_STATUS`` since the write that cleared ``enable``. A link is therefore
taken down by a write that clears ``enable`` and keeps ``x2``, and a write
after the tracker reads disabled may change ``x2``, alone or together with
``enable``. The check reads no register of its own, so the runs keep their
timing.

Where a run checks ``DESKEW`` after a load, it reads the register for two SKP
intervals. Every load is as after training. The later lane must stand at the
margin ``p``, or at ``30 - k`` where that is less, with ``k`` the difference
of the two delays, and the difference must be the skew within the fill
difference and 3 cycles. Neither delay may move while the pair stays
deskewed.

In every run the top's scan inputs take random values that change every one
to four ``tx_clk`` cycles, with ``scan_en`` and ``test_mode`` low, so that a
netlist in which scan data reaches the function fails against the model.
``scan_out`` is not read. A failing run prints ``BENCH FAIL`` and then stops
with a fatal error, so the simulator's exit code shows the failure as well.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - traffic and conditions
     - checks
     - findings
     - mutants caught
   * - ``workload``
     - x2 both ways at 10 GT/s on all four lanes, every receive clock 5,600 ppm
       fast, a steady window after elastic fill
     - every word against the model, which shows any overflow or underflow,
       no error counted, SKP deletions at the rate of the offset, ``lane_bits_per_cycle`` of the
       slowest lane at least 32, activity of ``u_lane0`` for power, the pair
       skew and fill bounds
     - SR-3, FP-7
     -
   * - ``latency``
     - x1 at 10 GT/s and then 5 GT/s, receive clocks at the transmit rate, the
       stream shifted through the header and comma offsets. Then 16
       single-bit slips at 5 GT/s on a line of D10.2 data, which decodes as
       valid D21.5 one bit off, with COMs every 40 symbols and SKP sets every
       400, each slip just after a SKP set
     - the mean latency of the worst bit in each offset class, less the
       mean ``FILL`` times the mean word cost, at most 12 (see Latency).
       ``FILL`` leaves out the words still behind the pointer synchronizer,
       so the figure errs high (10.63 cycles at 10 GT/s and 10.92 at
       5 GT/s). The larger rate is reported rounded up as
       ``x1_latency_cycles`` (11). After each slip the stream must be
       followed again within 600 ns, which allows three COM intervals, a
       refill to half fill and the pipeline (370 ns measured). Only a lock
       loss at the second stray COM meets this, because the next SKP set is
       more than 700 ns away
     - DR-4
     - a stray comma missed at one place of the raw word
   * - ``ppm_x1``, ``ppm_x2``
     - 5 GT/s, x1 flipped and x2, receive clocks at +5,600 and -5,600 ppm, SKP
       ordered sets sent one at a time, at least 33 us of traffic (three times
       the 11 us in which whole-word deletion overflowed). About every second
       ordered set other than SKP carries K28.1 as its first two body
       symbols. In ``ppm_x2`` rx lane 1 leads rx lane 0 by 25 cycles.
       ``ppm_x1`` then runs 8 us at 10 GT/s with SKP blocks every 10 blocks,
       two of every three with ``n = 7`` and the third with ``n = 1``
     - no overflow or underflow, insertions and deletions at the rate of the
       offset in ``SKP<i>``, every word against the model, every insertion
       into a block of ``n = 7`` and every deletion from a block of ``n = 1``
       lapsed, the body symbols kept in their ordered set and never inserted
       or deleted, the pair skew and fill bounds in ``ppm_x2``
     - DR-1, SR-3, FP-7
     - a SKP word count that never reaches 7, an ordered set opened in the
       second symbol step of lane 0 and taken as data, a marker count of the
       host coordinator that forgets the markers held more than 16 cycles
   * - ``skew``
     - x2 at both rates with near-maximum lane-to-lane skew at +5,600 and
       -5,600 ppm. At 5 GT/s also lane 0 leading by 10 words with SKP sets
       deferred and sent about 20 symbols apart, so that up to four commands
       wait in a lane. Then 28 cycles of skew at both rates with a deferred
       set 18 symbols behind every set at 5 GT/s and SKP blocks back to back
       at 10 GT/s. The skew is then cut to what a pair accepts across a
       receive reset (25 cycles at 10 GT/s, 17 at 5 GT/s), and the later lane
       of each pair is reset at its minimum length, so that the pair measures
       again. Rx lanes 1 and 2 are then held in reset together for as long as
       the offset takes to move a fill by 7 words (4.1 us, 7.8 SKP intervals,
       at 10 GT/s and 10 us, 14.7 intervals, at 5 GT/s), while rx lanes 0 and
       3 run on unpaired
     - ordered sets of equal length on both transmit lanes of a pair, every
       command acting on the same set in both lanes, striped data against the
       model, ``DESKEW`` as after training before and after the resets, no
       range error counted before the resets, the pair skew and fill bounds
       in each part. During the long reset both transmit lanes of each pair
       may pause, ``SKP0`` and ``SKP3`` count no action, the running lanes'
       ``FILL`` stays within 5 words of half fill (7 to 17) and their
       ``ELASTIC<i>`` reads 0. Each pause ends within the gap bound after the
       release, and both pairs must then pair again within the recovery
       window
     - DR-3, SR-1, FP-3, FP-7 to FP-11, RB-5, RB-9
     -
   * - ``resets``
     - each reset alone in mid-traffic at both offset extremes, all resets
       together, each at its minimum length, from a random start state, with
       SKP sets 264 ns (10 GT/s) or 240 ns (5 GT/s) apart so that a pair can
       measure. A
       receive reset is repeated so that one lands in each of the first 20
       ``rx_clk_div4`` cycles of the elastic buffer's ready handshake, and a
       transmit reset lands in each cycle 0 to 4 of an AXI4-Lite write, over
       the two seeds. A receive reset of lane 0 while its PHY reports CDR lock
       on alternating bits, which hold no lock pattern
     - the effects listed under Reset lengths, an access in the first cycle
       after each reset ends held off and then served, no buffer left empty,
       traffic against the model after each reset, lane 0 unlocked with CDR
       lock in ``LINK_STATUS`` after the reset without a lock pattern
     - DR-5, DR-6, SR-5, FP-1
     - a receive reset that leaves the aligner locked
   * - ``u3``
     - U3, U1 and U2 entered by ``LINK_CMD`` in x2 flipped, a wake-up from the
       host side and from the connector side, register traffic across each
       exit, a receive reset during U3
     - electrical idle in the low-power state, wake-up LFPS forwarded, traffic
       against the model after exit, every register access correct across the
       exit, the lane locked again after the reset in U3
     - DR-2, DR-6
     -
   * - ``deskew``
     - x2 at both rates, a longer and a shorter delay on one lane of each pair
       in mid-traffic, a receive reset of one lane of a pair
     - no empty slot and no word from before a reset or delay change read as a
       word (presence array and the d + 1 window), no parity error, ``DESKEW``
       as after training at the new skew, data against the model. At
       10 GT/s rx lane 1 is twice moved 16 cycles later and then reset while
       it moves back, and the host pair must load again at the old skew
     - DR-9, SR-4, RB-9
     -
   * - ``registers``
     - every register from reset, unlisted addresses, byte strobes, a write and
       a read waiting together, counter clears swept across an increment,
       ``LINK_CMD`` outside U0, lane map and orientation, a rate change
     - reset values (``ELASTIC<i>`` included), ``SLVERR`` with reads of zero
       and no write, the outcomes given under Where requests meet in the
       interface reference, ``axi_phase`` low in reset and high in the first
       ``tx_clk`` cycle of every ``tx_clk_div2`` cycle
     - SR-2, FP-6
     -
   * - ``elastic_counts``
     - x1 at 10 GT/s on lane 0 and at 5 GT/s on lane 2, the receive clock of
       one lane at +80,000 ppm for 2 to 3 us and then at -80,000 ppm, the
       window held open over the disturbance
     - ``ELASTIC<i>`` of that lane shows at least one overflow and no more
       than the words that arrived beyond the read rate, and no underflow,
       then at least one underflow and no overflow. A write clears it and it
       then reads 0. The other lanes read 0 throughout, and traffic passes
       against the model after each phase
     - FP-6
     -
   * - ``polling_glitch``
     - x2 at the transmit rate, so that a burst of n cycles is n samples.
       Three polling bursts and two of 15 cycles on each side, then one of
       exactly 16 cycles, a 15-cycle glitch after the first LBPM bit, and a
       15-cycle glitch from the host side in U0
     - still polling after the glitches, rate after the 16-cycle burst, the
       link at 10 GT/s with the glitch in the LBPM message, U0 kept after
       the glitch in U0 and traffic against the model
     - FP-5
     -
   * - ``allow_10g``
     - both partners offer 10 GT/s in x2, trained with ``CTRL.allow_10g``
       clear, then again through disabled with it set, then in x1 flipped
       with it set and a connector partner that offers 5 GT/s only, then in
       x2 again with ``CTRL.x2`` set in a write of its own while disabled
     - bit 3 forwarded short while ``allow_10g`` is clear, the partners and
       ``LINK_STATUS`` at 5, 10, 5 and 10 GT/s, traffic against the model at
       each rate, ``CTRL.x2`` changed only while disabled
     - FP-2
     -
   * - ``warm_reset``
     - x2 at 3,000 ppm offsets, a warm reset of 2,048 cycles from the host
       side and from the connector side in U0 at 10 GT/s and at 5 GT/s, and
       one from the connector side in U3. The far partner takes LFPS in U0,
       or LFPS of 512 cycles in U3, as a warm reset and stops its traffic, and
       both partners then poll and train
     - ``LINK_STATUS`` reads polling after 16 samples in U0 and 512 in U3,
       within 40 cycles, the forwarded burst on each far transmit lane in use
       17 cycles shorter than the received one in U0 and as long in U3,
       within 4 cycles, training and traffic against the model afterwards
     - FP-4, FP-4b
     -

   * - ``joint_flush``
     - the ``skew`` run's 5 GT/s conditions, with a deferred set 18 symbols
       behind every set. After training, rx lane 1 is reset at symbol 60, 90,
       100 or 120 of its SKP interval, one trial each, while joint commands
       are in flight
     - no SKP action on a set 18 symbols behind a set that both lanes carried
       and only the running lane took, since only a joint command reaches
       such a set. A set that the partner did not carry, because its stream
       had stopped, may carry a joint command that the reset flushed from the
       partner's queue (see SKP coordination). The pair follows again with
       common sets within the pin skew bound
     - FP-9
     -
   * - ``load_stream``
     - the ``skew`` run's 5 GT/s conditions, six trials from training, each a
       short receive reset of the later rx lane 1 at symbol 90, 100, 60 or
       120 of its SKP interval, the last two with its line back 130 bits
       (8.1 cycles) earlier
     - both transmit lanes of the host pair may pause, each pause within the
       gap bound after the return, the streams stopped and started clean,
       ``DESKEW`` as after training at the skew of the trial, and the pair
       in step within the pin skew bound after pairing
     - FP-10, RB-1, RB-9
     -
   * - ``relearn_fill``
     - the ``skew`` run's 5 GT/s conditions, the earlier lane of each pair
       (rx lanes 0 and 3) reset at its minimum length up to six times
     - ``FILL`` of every lane within 7 to 17 words while each pair pairs
       again and relearns its offset, and the pair skew bound
     - FP-11
     -
   * - ``lane_resets_x2``, ``pair_restart``
     - x2 at 10 GT/s at the nominal SKP interval, each lane reset alone at its
       minimum length. In ``pair_restart`` rx lane 2 is then held in reset
       for 8 SKP intervals while rx lane 3 runs fast
     - the pair not deskewed within 300 ns of the reset, and deskewed again
       within the bound of Deskew (500 ns, 230.4 ns and three SKP intervals
       from the release), ``FILL`` within 7 to 17 words. In ``pair_restart``
       ``SKP3`` counts no action while rx lane 2 is held, and both transmit
       lanes of the connector pair follow again within the gap bound
     - SR-1, FR-1, RB-6, RB-7
     -
   * - ``lane_map_x2``
     - x2 at 10 GT/s through ``LANE_MAP`` 0xFB1. Then one SKP set three SKP
       words longer on rx lane 2 and the next one on rx lane 3. Then rx lane
       3 moved 40 cycles later, out of range, for six SKP sets, and rx lane 2
       moved as far
     - traffic against the model, the connector pair deskewed throughout the
       two lone exits, ``ERRORS2`` counting two range errors for each SKP
       set that arrives out of range while neither lane restarts, the first
       set of each restarted stream excepted (over six sets, within two),
       and the pair following again afterwards
     -
     - a lone exit that ends the deskewed state, range errors counted for
       one lane of the connector pair only
   * - ``short_resets``
     - x2 at 5 GT/s at the nominal SKP interval, host pair at +5,600 ppm and
       connector pair at -5,600 ppm, 3 cycles of skew. Rx lanes 1 and 2 are
       reset together for 300 ns three times, 15 us apart
     - ``FILL`` read back to back, one access after the other (every 8 to
       16 ns), every lane within 7 to 17 words from its first sample at half
       fill after its return, the pair fill bound, both transmit lanes of
       each pair following again within the gap bound
     - FR-1, RB-7, RB-15
     -
   * - ``repeat_return``
     - the ``load_stream`` conditions. After training, the later rx lane 1 is
       reset at its minimum length four times, at symbols 90, 100, 60 and 120
       of its SKP interval, about 8 us apart, with no training between
     - at each return, both transmit lanes of the host pair may pause, each
       pause within the gap bound, the streams stopped and started clean,
       ``DESKEW`` as after training, the pin skew bound and the pair fill
       bound
     - RB-2, RB-9, RB-15
     -
   * - ``repeat_return_10g``
     - x2 at 10 GT/s, host pair at -5,600 ppm, 3 cycles of skew with rx lane
       0 earlier. Rx lane 0 is reset at its minimum length four times, about
       9 us apart, with no training between
     - the same checks
     - RB-2, RB-9
     -
   * - ``drain_levels``
     - the ``load_stream`` conditions. Rx lane 1 is reset at its minimum
       length four times, about 8 us apart, and its line comes back 90 bits
       (nine symbols, 5.6 cycles) earlier each time, so that the skew goes
       from 17 cycles to 5.5 cycles the other way
     - the checks of ``repeat_return``, with ``DESKEW`` at the skew after each
       return
     - RB-3, RB-9
     -
   * - ``stream_stop``
     - x2 at 10 GT/s, both pairs at +5,600 ppm with no skew, so that the
       connector pair takes a joint deletion at nearly every set. Rx lane 3
       goes to electrical idle 124 bits into a SKP block, within its second
       SKP word, so its buffer holds the marker and one SKP word behind it
       when the deletion is due
     - rx lane 3's transmit lane checked word by word to the end of its
       stream, with the gap check of every lane off for 600 ns, so that it
       must carry the words written and none beyond them, and ``ELASTIC3``
       reading one underflow and no overflow. Rx lane 2's transmit lane may
       stop with it, never with a wrong word, and both streams must end at a
       block boundary
     - RB-8
     - a deletion that reads two words with one written
   * - ``return_fill``, ``fill_gap``
     - x2 at 10 GT/s at both offset signs. In ``return_fill`` rx lanes 1 and
       2 are reset together for 300 ns and then for 20 us. In ``fill_gap``
       one lane of each pair is reset at its minimum length while its
       partner stands 3 words or more above or below half fill
     - ``FILL`` of every lane within 7 to 17 words from its first sample at
       half fill after its return, the pair fill bound, both transmit lanes
       of each pair following again within the gap bound, and ``SKP0`` and
       ``SKP3`` counting no action during the 20 us resets
     - SR-1, SR-2, RB-7, RB-15
     -
   * - ``unpaired_10g``
     - x2 at 10 GT/s and +5,600 ppm with 28 cycles of skew. Rx lane 1 comes
       back from a receive reset 8 cycles later, out of range, for 20 us,
       and then returns at 28 cycles
     - while out of range, no byte on either transmit lane of the host pair
       from the gap bound after the return on, ``SKP0`` and ``SKP1``
       counting no action, range errors counted, ``ELASTIC<i>`` reading 0 and
       ``FILL`` within 7 to 17 words. After the return in range, both
       transmit lanes follow again within the gap bound and ``DESKEW`` is as
       after training
     - TR-1, RB-4, RB-9
     -
   * - ``lost_marker``
     - x2 at 10 GT/s, the host pair at +2,000 ppm with rx lane 0 3 cycles
       later than rx lane 1. The first SKP symbol of one SKP block of rx
       lane 1, and later of rx lane 0, has one bit flipped, so that the
       aligner takes the block for an ordered set and the set has no marker
     - the transmit lanes checked against the model throughout, with the
       damaged block sent as the ordered set that it became, the host pair
       deskewed throughout, the units of the common SKP sets after each
       error within the lost-marker bound of SKP coordination, and at least
       11 common sets compared after the first three and 4 deletions in the
       16 SKP intervals after each error
     - RB-11, RB-14
     -
   * - ``earlier_return``
     - x2 at 10 GT/s, both pairs at +5,600 ppm with 28 cycles of skew, rx
       lanes 0 and 3 the earlier ones. Rx lane 0 is reset at its minimum
       length three times, at block 4, 12 and 24 of rx lane 1's SKP
       interval, each once rx lane 1's fill stands at 14 words or more
     - no word that differs from the model without a gap, equal units at
       every common SKP set received after the reset, both pairs following
       again within the recovery window, no parity error, the pair fill
       bound, and every stream end and start as above
     - TR-7, RB-13, RB-15
     -
   * - ``random_resets``
     - one training a seed, at 10 GT/s for seed 1 and 5 GT/s for seed 2.
       Each pair is moved to a random skew of 0 to 30 cycles by a slip of
       its later line and runs at a random sign of 5,600 ppm, with SKP sets
       in close groups (a deferred SKP block 1 or 2 blocks behind each set,
       drawn for each lane, or a deferred set 18 to 41 symbols behind). Three
       trials then reset one random lane of each pair for a random length at
       a random point of the SKP interval, and a pair's sign may change
       between trials
     - ``FILL`` of every lane within 7 to 17 words from its first sample at
       half fill after its return, ``DESKEW`` at most 30 cycles, the pair
       fill bound, no word that differs from the model without a gap, equal
       units at every common SKP set received after the resets, at least one
       such set compared, and every stream end and start as above. A pair
       that does not follow again is only noted
     - TR-7, RB-12, RB-13, RB-15
     -
   * - ``skew_step``, ``skew_step_10g``
     - the ``skew`` run's last 5 GT/s and 10 GT/s conditions without the
       resets: both pairs trained at 28 cycles of skew, then steps of the
       later lines by -1, +1, -2 and +2 cycles, twice, while deskewed
     - after each step the windows close and the pair then runs four SKP
       intervals with every sink check strict, the pin bound among them,
       ``DESKEW`` at the new skew and no range or parity error. Failed on
       the RTL of release 2.0 (PR-9)
     - PR-9
     -
   * - ``restart_race``
     - the ``skew`` run's last 10 GT/s conditions at 25 cycles of skew.
       Rx lane 1 is reset thirteen times. While the pair is held, the host
       pair runs at 0 ppm from rx lane 0's fill of 16 words until its next
       word is due a set time before ``FILL`` shows rx lane 1's first word
       after the release, from -2 to 20 cycles in steps of 2
     - the gap bound and ``DESKEW`` after each return. Failed on the RTL
       of release 2.0 at seed 1 (PR-8)
     - PR-8
     -
   * - ``skp_block_stop``
     - x2 at 10 GT/s. Rx lane 3 goes to electrical idle 230 bits into a
       SKP block of six SKP words
     - the transmit stream of its pair ends at a block boundary, with no
       block cut after its header
     - RV-5
     -
   * - ``marker_losses``
     - x2 at 10 GT/s, the connector pair deskewed at +2,000 ppm with rx
       lane 3 3 cycles later than rx lane 2. Four SKP blocks in a row lose
       their marker on rx lane 3, and later on rx lane 2
     - the pair leaves the deskewed state (``LINK_STATUS``) after the fourth
       lone exit and pairs again, with every check of a deskewed pair after
       that
     - RV-5
     -
   * - ``scrambler_5g``
     - x1 at 5 GT/s, +-1,000 ppm, partners and far receivers that scramble
       as USB 3.2 Gen 1 does, one COM in each SKP interval of 340 symbols,
       three single code errors in the host partner's data, 400 symbols
       apart
     - every data symbol after each error at the far receiver, the
       substituted symbol aside, and the model's first scrambler bytes.
       Failed on the RTL of release 2.1
     - PT-1
     -
   * - ``skpend_error``, ``skpend_error_x2``
     - x1 at 10 GT/s, the receive clock 5,600 ppm slow, SKP blocks of n = 2
       to 6 every 30 blocks, one bit of one SKPEND symbol flipped in every
       block; in x2 on rx lane 1 only
     - no gap and no underflow, and in x2 equal units of each common set on
       both lanes. Failed on the RTL of release 2.1
     - PT-3
     -
   * - ``lane_restart``
     - the testbench's own lane, reading in x2 at 5 GT/s with the receive
       clock 5,600 ppm fast and SKP sets 12 symbols apart. 48 one-cycle
       pulses of ``rxq_restart``: at a random phase, after the fill has risen
       to 14, and right after a read
     - ``rxq_valid`` low from the second edge after the pulse until the
       marker, which is the first word read, ``rxq_fill`` moving only towards
       12 meanwhile, and every word from the marker on read when a credit
       that starts full allows it. Failed on the RTL of release 2.1
     - PT-2
     -
   * - ``lone_word_x2``
     - the testbench's own lane in x2, at both rates: one lane word, exactly
       seven cycles without a word, then 40 words
     - the bytes at the pins equal those of the same stream after 20 quiet
       cycles. Failed on the RTL of release 2.1
     - PT-4
     -
   * - ``stream_end_x2``
     - the testbench's own lane in x2 at both rates, streams of lane words at
       the read credit's pace from the full credit, each followed by 16 cycles
       without a word. At 5 GT/s a stream of 2,642 words that leaves 110 bits
       in the store after its last word, and drawn streams with ordered sets,
       shorter data words and deleted sets in groups of up to five, cut where
       the store after the last word takes every even value from 48 to 128
       bits, or every multiple of 10 bits up to 90 in a stream that never
       reaches the start level. At 10 GT/s whole blocks, with every store from
       36 to 64 bits. At both rates, streams that stop once in mid-stream on a
       single cycle without a word, with less than a raw word in the store,
       and then resume with words that leave 20 to 90 bits (5 GT/s) or 40 to
       48 bits (10 GT/s) in the store, below the start level
     - every coded bit of a started stream at the pins in order, followed by
       no more zeros than Gearbox allows, no byte from a stream that never
       started, and the next stream from its own first bit. Failed on the RTL
       of release 2.3
     -
     -
   * - ``rate_change_x1``
     - the testbench's own lane in x1 with ``ctl_tx_idle`` low: the words
       stop 0 to 6 cycles before ``ctl_rate_10g`` changes at either
       ``tx_clk_div2`` edge, in both directions (28 changes), then a new
       stream at the new rate
     - every byte marked valid at the new rate is the new stream's, coded as
       from a reset. Failed on the RTL of release 2.1
     - PT-5
     -
   * - ``deleting_step``
     - x2 at 5 GT/s, the host pair trained with rx lane 1 three cycles later,
       SKP sets every 340 symbols, COM ordered sets every 96 symbols at the
       same places on both lanes, both lanes 3,900 ppm fast so that two of
       three sets are deleted. After two joint deletions, one lane gets four
       data symbols more, four times on alternate lanes, the last two at
       5,600 ppm
     - the pair stops (``LINK_STATUS``) within two SKP intervals and
       294.4 ns of the step, and no common set or COM leaves the pins more
       than 6.4 ns apart after that while the pair is deskewed. Failed on
       the RTL of release 2.1
     - PT-6
     -
   * - ``pair_stops_5g``
     - x2 at 5 GT/s, the host partner at +2,000 ppm and the connector partner
       at -2,000 ppm, rx lanes 1 and 2 three cycles later, SKP sets in groups
       of two. Six times rx lane 0 shows electrical idle for 400 ns, from a
       different symbol of its SKP interval each time, and after each return
       one lane of the host pair gets four data symbols more, alternately
     - every stream end of transmit lanes 2 and 3 at the pins as above, each
       pause within the gap bound, the next stream opening with a SKP set, the
       pair stopped within two SKP intervals and 294.4 ns of each step and
       following again. Failed on the RTL of release 2.3
     -
     -
   * - ``lost_marker_skews``
     - x2 at 10 GT/s, SKP blocks of n = 3 every 40 blocks, three trials at
       3, 20 and 11 cycles of skew and +4,000, -4,000 and +2,000 ppm, each
       losing one marker on the later lane
     - the checks of ``lost_marker``, with insertions counted as well as
       deletions. Failed on the RTL of release 2.1
     - PT-7
     -
   * - ``u3_stop_split``, ``u3_stop_together``, ``u1_u2_stop_split``
     - x1 at 10 GT/s, +-2,000 ppm. In U3 (in U1 and U2 for the last run)
       every partner lane stops, rx lane 0 200 ns after the others, with CDR
       lock falling one ``rx_clk`` cycle before electrical idle rises, so
       that the two bits cross one synchronizer sample apart, or in the same
       cycle. 200 samples of idle line, then a burst of 24 samples
     - ``LINK_STATUS`` and ``FILL`` keep their values of U3 entry while the
       line is idle, no lane sends LFPS beyond one sample, and the burst
       brings the link to U0 within 3 us. ``u3_stop_split`` failed on the
       RTL of release 2.1
     - PT-8
     -
   * - ``restart_seek``
     - the testbench's own lane in x2 at 10 GT/s, the receive clock
       5,600 ppm fast, SKP blocks of n = 1 to 7 every 10, 20, 30 and 40
       blocks, no SKP commands, 64 one-cycle pulses of ``rxq_restart``, one
       every 300 ``tx_clk_div4`` cycles
     - ``rxq_valid`` low from the second edge after the pulse until the
       marker, which is the first word read, with ``rxq_fill`` at 12 or 13,
       and ``rxq_fill`` only moving towards half fill (11 or 12) meanwhile.
       Failed on the RTL before PT-10 was fixed
     - PT-10
     -
   * - ``u3_status_skew`` (probe run, outside the sign-off bench)
     - x1 at 10 GT/s, +-2,000 ppm, 16 U3 stops of rx lane 0 with CDR lock
       falling and electrical idle rising in one ``rx_clk`` cycle, CDR lock
       reaching the status synchronizer 50 to 1,550 ps before a
       ``tx_clk_div2`` edge, the electrical idle path at the time under test
       and the CDR lock path at 100 ps
     - ``ctl_u3`` 1111, no ``u3_exit``, ``ctl_tx_lfps`` 0000, datapath
       clocks stopped, state 6 with ``LINK_STATUS`` and ``FILL`` unchanged,
       and no LFPS at the pins until the wake-up burst. Fails at 2,000 and
       2,900 ps and passes at 1,100 ps, above the 1,000 ps bound
     - PT-12
     -
   * - ``lost_marker_deferred``
     - x2 at 10 GT/s, SKP blocks of n = 3 every 40 blocks, each followed by
       a deferred SKP block of n = 3 one to three blocks later, at equal or
       different distances on the two lanes of a pair. Host partner
       +392 ppm, connector partner -3,370 ppm, up to 20 cycles of skew on
       the connector pair and 7 on the host pair. Six trials from training,
       each with three scheduled SKP blocks of rx lane 2 whose header is made
       invalid, so that their sets arrive as data blocks
     - both pairs deskewed throughout, the SKP counts of the common sets
       after each loss within the lost-marker bound of SKP coordination (at
       least 10 compared after the first three). One error word in
       ``ERRORS2`` and none in ``ERRORS3`` for each loss, at least 6 SKP
       actions on the connector pair in each trial, and the pair skew and
       fill bounds. A deferred block that the two lanes carry at different
       distances is compared as one common set. Failed on the RTL before
       PT-11 was fixed
     - PR-5, PT-11
     -
   * - ``lost_marker_third`` (outside the sign-off bench)
     - the six trials of ``lost_marker_deferred``, each losing three
       scheduled sets and then three deferred sets on rx lane 2 by a bad
       header
     - the checks of ``lost_marker_deferred`` with a stricter form of the
       bound than SKP coordination requires: only the first two common sets
       after each loss may carry different SKP counts, so the third must
       carry equal counts. The present RTL meets the bound and fails this
       form where the third common set differs
     - PR-5
     -
   * - ``skp_groups_5g``, ``skp_groups_5g_long``
     - x2 at 5 GT/s, rx lane 1 7 cycles and rx lane 2 16 cycles later than
       their partners. Every 340 symbols a group of SKP ordered sets sent
       back to back, two sets in ``skp_groups_5g`` and two to five, drawn
       for each interval, in ``skp_groups_5g_long``. One COM ordered set at
       a drawn place in each 100 symbols where it fits, at the same symbol
       positions on both lanes of a pair. In ``skp_groups_5g`` the last COM
       ordered set of each interval ends five data symbols before the
       group, so that the data before it ends in a word of one symbol. Both
       pairs at +5,600 ppm for 200 us, or the host pair at +5,600 ppm and
       the connector pair at +2,000 ppm for 100 us in
       ``skp_groups_5g_long``
     - every symbol at the far receivers against the model, with no empty
       raw word slot and no code error, a group of sets allowed any length
       up to twice its sets and the same length on both lanes of a pair,
       both pairs deskewed throughout (``LINK_STATUS`` read every 200 ns),
       the pair skew and fill bounds, deletions at the rate of each pair's
       offset, at least one group with two or more sets deleted on each
       lane, no error word, parity or range error, and ``SKP0``
       and ``SKP3`` against the net change of the sets at the pins. Both
       fail on the RTL of release 2.2
     -
     -

The sign-off runs ``ppm_x1`` with ``ppm_x2``, ``lost_marker``,
``marker_losses``, ``scrambler_5g``, ``skpend_error`` and
``skpend_error_x2``, ``skew`` with ``skp_groups_5g_long`` at
``+groups_seed=165``, ``u3`` with
``warm_reset``, ``joint_flush``, ``relearn_fill``, ``u3_stop_together``,
``u1_u2_stop_split``, ``u3_stop_split`` and ``skp_groups_5g``, ``deskew``
with ``lane_map_x2``, ``repeat_return``, ``return_fill``, ``fill_gap``,
``lane_resets_x2`` and ``pair_restart``,
``registers`` with ``elastic_counts``, ``repeat_return_10g``,
``polling_glitch``, ``allow_10g`` and ``drain_levels``, ``load_stream`` with
``unpaired_10g``, ``short_resets`` and ``pair_stops_5g``, ``skew`` at
``+seed=8`` with ``skew_step`` and ``skew_step_10g``, and ``restart_race`` with
``deleting_step``, ``lost_marker_skews``, ``restart_seek`` and
``lost_marker_deferred``, each group in one simulation,
so that the bench keeps to twelve runs. ``stream_stop``, ``lock_places``,
``hold_comma``, ``skp_block_stop``, ``lane_restart``, ``lone_word_x2``,
``rate_change_x1`` and ``stream_end_x2`` follow ``latency``.
Release 1.0's bench
lists ``polling_glitch`` with ``allow_10g`` and ``warm_reset`` alone, and
has none of the runs after ``warm_reset`` in the table.

Besides the testbench, three simulations of the project's own cover the rest:
a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, and a zero-delay netlist simulation
that shows every divider in phase after reset and after U3 exit, from random
start states and with staggered reset release.

Known limitations
-----------------

In x2 a stop of either lane's words pauses both transmit lanes of the pair
until both send again, at most ``2I`` and 300 to 370 ns after the lane's
return (see Deskew), and a pair whose skew is out of range sends nothing
until the skew returns. The far receiver sees both lanes of its
link stop, which it must recover from in any case, since it has lost one
lane of a striped stream.

A line skew of 29 or 30 cycles can measure 31 cycles at the delay lines,
from the clock offset and the difference of the lanes' receive latencies
(see Deskew). A sweep of the ``skew`` run's last phase over 14 seeds at
10 GT/s paired in 5 of 14 runs at 29 cycles (the others ended a stream
inside a data block, as below) and in 2 of 14 at 30 cycles, where 11 runs
measured 31 and stayed held with range errors. At 5 GT/s, 30 cycles
measured 31 in 4 of 14 runs. 28 cycles paired in every run at both rates.
The line skew that the block accepts at every lock is therefore 28 cycles
(89.6 ns), against the 30 cycles of the deskew range.

A 10 GT/s lane whose words stop inside a data block ends inside it where
the block's first word has already left its line. That happens only to the
later lane of a pair at 29 and 30 cycles of skew, whose delay is 1 and 0
cycles. With 1 cycle a data block cut after its third word, and with 0
cycles one cut after its second or third word, ends inside the block. A run
at 29 cycles showed it (``the stream stops 104 bits into a block``). Giving
that lane 2 cycles would take 31 and 32 cycles in the earlier lane's line,
which delays by at most 30 because it never reads the address that it
writes in the same cycle. A data block cannot be closed as a SKP block is,
since its header has already gone out. The far receiver finds the next
stream by its block lock, which the stream opens with a SKP block for.

After a SKP marker is lost to a bit error while the pair is deskewed, the
commands already queued act one set later in the lane that lost the marker
than in its partner, so common sets after the loss can leave the pins with
different SKP counts on the two lanes, within the bound of SKP
coordination. The skew at the pins moves by one SKP word for those sets and
returns after them. A loss is recognized by the damaged marker left in its
place, so a marker that several bit errors turn into a valid word of
another kind is outside this bound.

After a return at 10 GT/s a pair can load at 15 and 14 words, since the
seek keeps one word above half and the running lane drifts on until the
load, and a deskewed pair's fill can then reach 18 words, one beyond the
band of 7 to 17 words that the runs check. A per-cycle probe showed it in
release 2.0 and with the deskew fix, while the runs' samples of ``FILL``
every 200 ns have not caught it (review row DF-8).

A joint decision is judged on the fills as they stand, without the commands
still queued, so the pair overshoots by the commands in flight, two at the
nominal SKP interval and up to four in groups of close sets.

At the nominal SKP interval and 5,600 ppm one action a set outruns the drift
by less than 0.1 word (at 5 GT/s a deleted set of 2 symbols against about
1.9 symbols of drift in 340), so a pair wins back almost nothing of what it
drifts before its first action. Every restart and every training start the
fills at half, and the pair drifts for about three SKP intervals before its
first action, so each fill settles up to about 3 words from half fill at
10 GT/s, within the band of 7 to 17 words that the runs check.

The fills of a pair can differ by 4 words at 10 GT/s and 5 words at 5 GT/s
(see SKP coordination), where earlier releases stated 3. A per-cycle trace
of the ``skew`` run at 25 cycles showed 4 words at 5 GT/s for single
cycles. The fill samples of the runs, every 200 ns, have shown 3 words at
most.
