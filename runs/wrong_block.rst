Wrong transmit block after a restart of the deskew
==================================================

A pair in x2 at 10 GT/s with 28 cycles of line skew sent a wrong block on the
running lane's transmit lane when its partner came back from a receive reset
and the pair restarted at a common marker (Deskew). The record below takes
the case from the RTL of ``d29ebaf``, which holds release 1.2's steering, to
its cause in ``rtl/rtmr_deskew.v``. A patch of that file stands beside it in
``runs/wrong_block.patch``. The RTL in ``rtl/`` is unchanged.

Stimulus
--------

The case was rebuilt in a scratch copy of the testbench, which is not
committed. Both pairs train in x2, unflipped, at 10 GT/s and +5,600 ppm
(host and connector offsets alike), SKP blocks every 40 blocks, with rx
lanes 1 and 2 28 cycles (896 bits) behind rx lanes 0 and 3. In each trial
the run waits a random time of up to one SKP interval, then until rx lane 1
reads 14 words in ``FILL``, and then resets the earlier rx lane 0 for the
minimum length (16 receive clock cycles). Only tx lane 2, which carries rx
lane 0, gets a recovery window. Tx lane 3 carries the running rx lane 1 and
is checked word by word. The core of the trial reads:

.. code-block:: systemverilog

   wait_fill(1, fill_target, fill_target >= HALF_FILL, "wrong block");
   @(posedge rx_clk[0]);
   #(0.5 * rx_period_ns[0]);
   rx_rst_n[0] = 1'b0;
   pair_fill_bound[0] = FILL_BOUND_RETURNED;
   open_window(tx_lane_of(0), recovery_ns(), where);
   #(rx_reset_ns(0));
   rx_rst_n[0] = 1'b1;
   wait_windows(where);

Every seed from 1 to 8 fails at the first load that restarts the pair. Seed 2
gives the recorded case exactly. Its second trial resets rx lane 0 at
9,395.649 ns with ``DESKEW`` at ``1e02031e`` and ``FILL`` at ``0f0e0f10``.
The pair loads at 11,133.2 ns, rx lane 1's delay goes from 3 to 1, and the
simulator prints::

    FAIL 11157.600 ns: tx lane 3 (from rx lane 1): block 839 expected kind 0, got kind 0 (n 0): got 09e7729b0b0556b60678bc1300000347, expected 44a4b53383c704ae468260a100000347

The upper 96 bits (``09e7729b0b0556b60678bc13``) are the same as in the
line of the earlier trial in ``runs/review_cases.rst``, because they are the start of the SKP block read as data
and descrambled with a fresh seed. Seeds 1 and 5 restart rx lane 1 from 3 to
2 cycles and show the same kind of block after a gap of 8 ``tx_clk`` cycles.
Seeds 4 and 6 restart it from 2 to 1, seed 3 from 2 to 0 and seeds 7 and 8
from 1 to 0, and seeds 3, 4, 6 and 7 show no gap (seed 8 ran only with the
gap check off).

Cause
-----

The delay falls by two at the load, not in the drain. The returning rx lane 0
pairs 29 cycles before the running lane, so it would need ``d_R = 3 + 29 =
32`` cycles, which the line cannot hold. The load therefore takes the
training delays (30 and ``30 - 29 = 1``) and restarts both lanes at a common
marker. The drain plays no part, since a delay of 3 lies below the margin of
5 cycles.

A restart makes the running lane send nothing from its old read position
until the paired marker leaves its line. The running lane's old read
position lies wherever the load finds it, and here it lies inside a data
block whose first word has just been sent. The restart clears ``present`` in
the load cycle, so the word read there is lost, and the new delay moves the
read two addresses on. Rx lane 1's line reads address 9 in the load cycle
and then 12 and 13. Addresses 9 to 11 hold the last three words of block 839,
and 12 holds no word. The values below are those of the ``tx_clk_div4``
cycle that ends at the time shown. ``out`` is the word leaving line 1,
``lane3 in`` the lane input register of tx lane 3, which lags the line by two
cycles, and ``store`` the gearbox level in bits.

.. code-block:: text

   11130.0 ns  d 30  3  load 0  read  8  write 12  out 1 305898aa14  lane3 in 1  store 60  raw 1
   11133.2 ns  d 30  3  load 1  read  9  write 13  out 1 7000000347  lane3 in 1  store 60  raw 1
   11136.4 ns  d 30  1  load 0  read 12  write 14  out 0 0000000000  lane3 in 1  store 60  raw 1
   11139.6 ns  d 30  1  load 0  read 13  write 15  out 0 0000000000  lane3 in 0  store 64  raw 1
   11142.8 ns  d 30  1  load 0  read 14  write 16  out 1 7fcccccccc  lane3 in 0  store 32  raw 1
   11146.0 ns  d 30  1  load 0  read 15  write 17  out 1 3fcccccccc  lane3 in 1  store  0  raw 1

The line leaves the lane ``d + 1``, here two, cycles without a word. The
gearbox still holds the header and first word of block 839 and sends them.
At 60 to 64 bits it holds two raw words, so it does not run empty before the
SKP block arrives, and ``raw`` stays valid. The pins then carry 36 bits of
block 839 followed directly by the SKP block, and a receiver takes the next
96 bits as the rest of block 839. With a fall from 3 to 2 the line leaves
three cycles empty, the gearbox runs out for two, and the same block follows
a gap.

The lane's transmit path neither drops nor repeats a word. The encoder takes
every word that it receives (the store never passes its limit of 128 bits),
the SKP block reseeds the scrambler, and the gearbox sends exactly the bits
that it took. In x2 a word that is missing at the lane input looks the same
to the gearbox as a read-credit hole, so it cannot tell a cut from a pause.
The words are lost in the deskew, and the cut is at a word, not at a block.

The same cut follows every delay change of a running stream at 10 GT/s. Where
both lanes run and a delay changes, the line clears its presence bits
instead, which cuts the stream at the old read position as well. A check in
the scratch copy that fails on any data block whose index matches the
model's and whose payload does not found such blocks in the present bench
runs, where recovery windows hide them. In ``skew`` (seed 1) a load with both
lanes running, from 30 and 2 to 28 and 5 cycles at 69,846.0 ns, cut a block
on tx lanes 3 and 2. In ``deskew`` the restarts of 3,654.8 ns, 13,606.8 ns and
25,110.8 ns, each raising the running rx lane 0's delay (8 to 23, 15 to 30),
each cut a block on tx lane 2 360 to 370 ns later.

Fix
---

The patch changes only ``rtl/rtmr_deskew.v``:

* A flip-flop array ``first`` beside the presence bits marks the first word
  of each block or ordered set as it is written.
* At 10 GT/s a running lane that a restart cuts keeps its old delay until its
  read reaches the next first word, and it sends the words up to it. The
  paired marker is a first word, so this takes at most the three words of a
  data block, because a paired marker has no marker in the 72 cycles before
  it.
* Where the new delay has then already passed the running lane's paired
  marker, that marker is counted as having left. The restart counter arms
  only once no lane is still finishing a block, so both lanes start on the
  next set, and the running lane sends no word twice.
* A delay change at a load with both lanes running restarts the pair at
  either rate, through the same rule. The clearing of presence bits at
  10 GT/s goes.

The running lane then ends its stream at a block boundary, the gearbox sends
the whole block and runs empty, and both lanes start together on a SKP set.
With seed 2 the running lane sends the rest of block 839, its gearbox runs
empty at 11,158.8 ns, and both lanes start again on the next SKP block at
11,670.8 ns, a gap of about 515 ns (one SKP interval):

.. code-block:: text

   11133.2 ns  d 30  3  load 1  read  9  write 13  out 1 7000000347  lane3 in 1  store 60  raw 1
   11136.4 ns  d 30  1  load 0  read 10  write 14  out 1 30468260a1  lane3 in 1  store 60  raw 1
   11139.6 ns  d 30  1  load 0  read 11  write 15  out 1 3083c704ae  lane3 in 1  store 64  raw 1
   11142.8 ns  d 30  1  load 0  read 12  write 16  out 1 3044a4b533  lane3 in 1  store 64  raw 1
   11146.0 ns  d 30  1  load 0  read 15  write 17  out 0 0000000000  lane3 in 1  store 64  raw 1
   11158.8 ns  d 30  1  load 0  read 19  write 21  out 0 0000000000  lane3 in 0  store  0  raw 0

The gap is the one that Deskew already allows at a restart, up to one SKP
interval and the two delays. A load with both lanes running at 10 GT/s now
gives that gap as well, where the presence bits gave ``d + 1`` cycles. The
whole blocks between are not sent.

.. list-table:: Runs before and after the patch (simulator, seed 1 unless named)
   :header-rows: 1

   * - run
     - RTL of ``d29ebaf``
     - with ``runs/wrong_block.patch``
   * - scratch trial, seeds 1 to 8, two trials each, a recovery window on
       both transmit lanes of the host pair at every restart
     - 8 of 8 fail with a cut block on tx lane 3
     - 8 of 8 pass, 1 or 2 restarts each
   * - scratch trial, seeds 1 to 8, twelve trials
     - as above
     - the first failure in each comes 85 to 95 ns after an overflow of rx
       lane 1's elastic buffer in the third or fourth trial, which is the
       fill drift of Known limitations
   * - the twelve bench entries of ``designs/rtmr.json``
     - eleven pass, ``+test=load_stream,unpaired_10g,short_resets`` fails
       with 40 lines
     - the same, with the same 40 lines
   * - cut blocks in ``skew``
     - 6, two of them at the load with both lanes running
     - 4, none at a load
   * - cut blocks in ``deskew,lane_map_x2,repeat_return``
     - 5, three of them at a restart
     - 3, none at a load

Every cut block that remains after the patch lies on a transmit lane whose
own receive lane was just reset or whose source line the testbench had just
slipped, so the stream was already broken at its source. These were left
alone.

Release 2.0's rule
------------------

The proposed rule of ``runs/steering_2_0.rst`` keeps release 1.2's loads
(Loads): the running lane keeps its delay, both lanes restart where ``d_R``
lies outside 2 to 30 cycles, and a 10 GT/s load with both lanes running
still clears presence bits. It removes the drain and the unit arrays, which
play no part here, and changes neither the restart's cut nor the gearbox. It
does not load candidates 29 or 30 cycles apart, so the load of seed 2 (29
cycles, 3 to 1) would not happen. The loads of seeds 1 and 5 (28 cycles,
``d_R = 31``) still restart, and the wider band of 2 to 30 cycles restarts
more returns than 1.2 does. The rule therefore does not remove the cause,
and the patch, or its equivalent, is needed with it. The ``first`` array and
the finishing state go in alongside the rule's own arrays.

Not checked
-----------

* The patch is not synthesized, and its timing at SS is not known. It puts a
  2:1 select and a 32:1 select of the ``first`` array in front of the SRAM
  read address, next to the presence and unit lookups of the drain step,
  and adds 39 flip-flops to each line.
* The runs above used the project's simulator on RTL only, not the sign-off
  bench check, Verilator or a netlist. Verilator's lint of the patched RTL
  is clean.
* At 5 GT/s the running lane is not finished to a first word. A 5 GT/s
  restart cuts between lane words, each of whole symbols, and whether it can
  cut an ordered set was not examined. The scratch trial at 5 GT/s with 17
  cycles of skew (seeds 1 to 3, three trials each) restarts three times in
  each seed and passes on both RTLs, but only with the recovery windows
  open, and its block check covers 10 GT/s only.
* At -5,600 ppm the scratch trial (seeds 1 to 3, three trials each) gave no
  restart on either RTL, so the case was not reached there.
* A testbench that checks the running lane word by word across a restart
  must accept the restart's gap and the whole blocks that it leaves out. The
  scratch trial did so with a recovery window opened at each restart, which
  the present bench does not do.
* The specification's Deskew section still describes the cut at the old read
  position and the 10 GT/s presence clearing. Both need the rule above where
  the patch is taken.

The patch in the sign-off bench
-------------------------------

The patch was applied to a copy of the sources at ``0b93467`` and the top's
bench check was run on it (``signoff run signoff/rtmr.toml --only bench``,
scratch folder, not committed). Nine of the twelve entries passed, as on the
RTL without it, and the two ``resets`` entries and
``load_stream,unpaired_10g,short_resets`` failed. ``earlier_return`` still
failed at its first restart::

   FAIL 27546.400 ns: tx lane 3 (from rx lane 1): data error with no gap before it,
   block 1801 expected kind 0, got kind 0 (n 0):
   got 041c3217e258fe525ca088a100000731, expected e02ab6474196553f232a6da100000709

The block that tx lane 3 sent is 40 blocks (one SKP interval) ahead of the
one expected, so the running lane now stops at a block boundary but drops
the interval of data up to the next common SKP set without a gap at its pin.
The bench counts that as lost data, so the patch was not taken into the RTL.
