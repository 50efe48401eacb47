Proposed x2 SKP steering for release 2.0, first round
=======================================================

This record holds the first round of a new x2 steering rule (review row TR-1), written as specification text with worked cases, and the findings of a review of it. The rule is not in the RTL.

In release 2.0 the SKP steering of a pair is split between two stages that
no longer talk to each other. Each lane keeps its own elastic buffer at half
fill with a SKP action on any set, in x1 and in x2, whatever its partner
does. In x2 each delay line of the deskew then undoes its own lane's actions,
so that the stream leaving the line is the stream that the partner sent, and
the pair as a whole matches its rate to ``tx_clk`` with common steps, which
skip or repeat one SKP unit of the same set in both lines. Both transmit
lanes of a pair therefore carry the same SKP units in every set, and no lane
action has to wait for the partner, the pairing or the load.

The lanes lose their command queue, the SKP coordinator is removed, and the
deskew refuses no marker as a candidate. A 5 GT/s set that a lane deleted
leaves a deletion mark in its line, which counts as a marker for the
candidate interval. The text below replaces the named sections of the
specification. The worked cases and the list of changes close the document.

SKP insertion and deletion
--------------------------

The read side decides what to do with a SKP set when it reads the set's
marker, and it inserts or deletes at most one SKP word in each set. Each
lane follows its own fill band in both modes.

.. list-table:: Fill band of a lane
   :header-rows: 1

   * - mode
     - insertion when the fill at the marker is
     - deletion when the fill at the marker is
   * - x1 (``ctl_x2`` low)
     - below ``D/2 - 2`` (10)
     - above ``D/2 + 2`` (14)
   * - x2 (``ctl_x2`` high)
     - below ``D/2`` (12)
     - above ``D/2`` (12)

The x1 band is unchanged, so the x1 latency is too. The x2 band is narrow
because a lane that returns from a receive reset starts at ``D/2``, and the
distance of its partner's fill from ``D/2`` is the spread that the margin of
the deskew must cover (see Margin). At 5,600 ppm the drift is below one word
a SKP interval (about 0.92 words at 10 GT/s and 0.95 words at 5 GT/s), so an
action on every set that needs one holds the fill view within 10 to 14 words.

The SKP actions, their lapses and ``rxq_skp_event`` are as in release 1.2.
The event is now also the deskew's record of the action. It comes in the
cycle of the read slot named below, which is how release 1.2's read side
already reports it.

.. list-table:: Word that carries ``rxq_skp_event``
   :header-rows: 1

   * - rate
     - deletion (bit 1)
     - insertion (bit 0)
   * - 10 GT/s
     - the word read in place of the skipped SKP word
     - the repeated SKP word
   * - 5 GT/s
     - the slot of the skipped set, which carries no word
       (``rxq_valid`` low)
     - the repeated set (first flag clear)

Set numbering and commands
--------------------------

The read side still numbers its sets on ``rxq_skp_seq`` as in release 1.2,
for the register file and the testbench. It takes no commands. The inputs
``rxq_skp_cmd_valid``, ``rxq_skp_cmd_insert`` and ``rxq_skp_cmd_seq`` stay
on the lane's port list with no function, and the top drives them low.

Gearbox
-------

In x2 at 5 GT/s the gearbox starts at two raw words and 28 bits (60 bits)
instead of 44. A 5 GT/s step of the deskew moves a gearbox by 4 bits (see
Residue at 5 GT/s), and the lowest level that the steps can leave is 16 bits
below the level without steps. The start level covers that and keeps the
margin of release 1.2 (a word of the largest cost plus a raw word, 40 + 16
bits, against 44 + 16). The highest level rises by the same 16 bits, to
that of release 1.2's drain plus 16 bits, within the store of 96 bits and the
arriving word. The x2 latency at 5 GT/s grows by one ``tx_clk_div4`` cycle.
The x1 start levels and the 10 GT/s start level are unchanged.

Deskew
------

Pairing
~~~~~~~

Pairing on candidates, the candidate interval of 72 cycles, the range of 30
cycles and the margin are as in release 1.2, with two changes.

* No marker is refused as a candidate. The ``steered`` marks of the
  coordinator are gone.
* At 5 GT/s a set that the lane deleted leaves a deletion mark in the line
  (the event in the slot of the skipped set). The mark restarts the lane's
  count of 72 cycles as a marker does, and it is never a candidate. The marker behind
  a deleted set therefore cannot pair with the other lane's marker of the
  deleted set, and the argument for the candidate interval holds with the
  mark in place of the missing marker. At 10 GT/s every set keeps its
  marker, and no mark is needed.

The later line of a pair must have a delay of at least 2 cycles at the load,
so the margin is ``p``, or ``30 - k`` where that is less, and a pair of
candidates 29 or 30 cycles apart does not load. Such a candidate is dropped
without a range error, and the pair waits for its next set. The bound comes
from the timing of the common steps (see Common steps).

Each line keeps a set number from the load on, 4 bits counting modulo 16.
The paired set is number 1, and every later marker or deletion mark that
enters the line adds one. Markers that leave the two lines up to two cycles
apart make a joint exit only where their set numbers agree. A joint exit
whose numbers differ ends the deskewed state at once, as four lone exits do.
It follows a line error on one lane's marker, after which the lines would
otherwise take their steps on different sets.

Undoing the lane's actions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each line writes the lane's event bits in every slot, the deletion bit in
SRAM bit 45 and the insertion bit in a 32-entry flip-flop array beside the
presence array. The SRAM is written in every cycle, so a 5 GT/s deletion
mark is kept in a slot without a word. Bit 45 held the marker bit in
release 1.2. The read side now recognizes a marker by comparing the 40 bits of the read word, which also
serves the exit checks. While the pair is deskewed, from the paired set on,
each line undoes its lane's actions as it reads.

.. list-table:: Undo of a lane's action at the read of its line
   :header-rows: 1

   * - rate
     - deletion
     - insertion
   * - 10 GT/s
     - the SKP word ``40'h3FCCCCCCCC`` is sent in the slot of the marked
       word, and that word is read one cycle later
     - the marked word is skipped, and the word behind it is read in its
       slot
   * - 5 GT/s
     - the marker ``40'h5300003C3C`` is sent in the marked slot, and the
       address of that slot is read again in the next cycle
     - the marked word is skipped

A sent word raises the line's delay by one cycle and a skipped word lowers
it by one. The stream that leaves the line is then the stream that the lane
received, and since both lanes of a pair receive from one partner, the two
lines leave the same SKP units in every set. An action that lapses carries
no event and needs no undo. A 10 GT/s deletion that skipped a later SKP word
of the block (SKP insertion and deletion) marks a word within the same run
of SKP words, which are all alike, so the undo restores the block wherever
the lane took the word.

While the pair is not deskewed, a line that runs passes its lane's actions
on unchanged and keeps its delay. Its partner's stream is then held, so no
pair is sent.

Common steps
~~~~~~~~~~~~

While the pair is deskewed and neither lane is held, the pair takes one
common step or none on each set. The step is decided in the cycle after the
second line writes the set's marker or deletion mark, from the delays as
they will stand once every step already known (common steps and undos of
earlier sets) is taken. Let ``m`` be the smaller of the two delays so
projected.

.. list-table:: Common step of a set
   :header-rows: 1

   * - condition
     - step
   * - ``m`` above ``p``
     - skip one SKP unit in both lines
   * - ``m`` below ``p`` and at least 2
     - repeat one SKP unit in both lines
   * - ``m`` equal to ``p``, ``m`` below 2, or a repeat with the larger
       delay at 30
     - none

Both lines carry the same units once their undos are taken, so a common step
lapses in both or in neither: a 10 GT/s skip lapses where the set has one SKP
word and a repeat where it has seven. Each line learns the number from its own
words (the count of the set less its lane's action).

.. list-table:: What a line does on a set (lane action against common step)
   :header-rows: 1

   * - lane action
     - no common step
     - common skip
     - common repeat
   * - none
     - nothing
     - skip one unit
     - repeat one unit
   * - deletion
     - send one unit (undo)
     - nothing
     - send two units
   * - insertion
     - skip the inserted unit
     - skip the inserted unit and one more
     - nothing

At 10 GT/s the unit that a common step skips or repeats is the last SKP word
before the SKPEND word, and a repeat of the marker (a block with one SKP
word) is sent with its first flag clear. At 5 GT/s a skip takes the whole
set, marker included, and a repeat sends the set again right after it with
its first flag clear. A skipped 5 GT/s marker still counts as an exit and
adds to the line's set number. Where a lane deleted the set, the units sent
in its place are a marker followed, for a repeat, by a copy with its first
flag clear.

The steps of one set reach the two lines at their own reads, up to two cycles
apart, so ``DESKEW`` may show the two delays one cycle off for up to two
cycles.

Step timing
^^^^^^^^^^^

The decision is registered at the end of the cycle after the later line
writes the set's marker. Its step position lies at least one word behind the
marker except for the repeat of a 10 GT/s marker, and the earlier line reads
the set at most two cycles before the later line, which reads the marker
``d + 1`` cycles after writing it. A later line's delay of 2 cycles therefore
places every step position after the decision in both lines, and the common
repeat is not chosen below 2 cycles, where a marker repeat could come too
late. Undos need no such lead, since a line's event bits enter with its
words, except the skip of an inserted word, which reads the next address and
needs a delay of at least 1. The later line stays at 1 or more because its
delay is at least 2 before each set (the load and the common steps keep it
there) and one set's net step lowers it by at most one more than the common
step projected.

Residue at 5 GT/s
^^^^^^^^^^^^^^^^^

A 5 GT/s unit is 20 code bits, 1.25 cycles, while a skip or a repeat moves
the line's read by one cycle, so each unit that a line sends or skips moves
its destination gearbox by 4 bits (up for a sent unit, down for a skipped
one). Each line keeps this residue, ``r``, in bits. When a line's residue
reaches 12 bits or more either way, it skips its next empty read slot
(residue up by 16 bits, delay down by one cycle) or reads its next empty slot
twice (residue down by 16 bits, delay up by one cycle), which brings the
residue back toward 0. At least one read slot in five is empty at 5 GT/s,
because no lane word costs less than 20 bits and a line carries 16 bits a
cycle. Between slot steps the residue stays within 8 bits either way, and a
set's net step of two units takes it to at most 16 bits until the slot step.
The residue of a line is cleared when its gearbox starts a stream (training,
a held lane's start at the load, a restart), and it is kept while the stream
runs. At 10 GT/s a unit is 32 bits, one cycle, and no residue arises.

A load that keeps a running lane starts the returning lane's gearbox afresh
while the running lane's carries its residue, so the running lane's residue,
at most 16 bits (one cycle at 5 GT/s), adds to the skew at the pins at that
load (see SKP coordination). It does not add up over returns, because each
returning stream starts against the running lane's present level.

Margin
~~~~~~

The margin ``p`` stays 5 cycles at 10 GT/s and 13 cycles at 5 GT/s, or what
the range leaves, and never below 2 (see Pairing). The common steps hold the
later line at ``p`` to ``p + 1`` (10 GT/s) and ``p`` to ``p + 2`` (5 GT/s,
with the slot steps). A returning lane restarts at ``D/2`` while the running
lane's fill stands within 2 words of it, with the x2 band, and one more word
for the fill view, so a return comes back at most 3 cycles (10 GT/s) or 7.5
cycles (5 GT/s) later or earlier than the previous one. The margins cover
that down to a later line of 2 cycles.

Loads
~~~~~

The load rules of release 1.2 stand: the running lane keeps its delay, the
returning lane takes ``d_R = d_U + k`` or ``d_U - k``, and where ``d_R``
would lie outside 2 to 30 cycles both lanes restart at a common marker. At
5 GT/s a load at which both lanes run and a delay changes restarts both, and
at 10 GT/s it clears the presence bits of the lane whose delay changes, as
before. From the paired set on, both lines undo their lanes' actions and the
common steps begin. Sets that a running line reads before its paired set are
sent with its lane's actions, because the partner sends nothing then. A
running line keeps the write address of each candidate, and it begins to
undo and to count its set numbers when its read reaches the address of its
paired marker.

Drain
~~~~~

The separate drain of release 1.2, its groups of five steps and its unit
counts are removed. Excess delay above the margin after a load is taken off
by the common skips, one a set, in the same way as the rate matching.

SKP coordination
----------------

Release 2.0 has no SKP coordinator. The lanes steer their own fills (SKP
insertion and deletion), and the deskew makes the two streams of a pair
equal and matches the pair's rate with its common steps (Deskew). Nothing
about a lane's steering depends on its partner's state, so a running lane
acts on every set that needs an action while its partner is in reset,
refilling, measuring, loading or unpaired.

The pins of a pair show only the common steps, one SKP unit a set at most,
the same in both lanes. At +5,600 ppm the pair skips a unit on about 92% of
the sets at 10 GT/s and 95% at 5 GT/s, as the lanes' own actions did in
release 1.2. At 5 GT/s and +5,600 ppm the pins then carry few SKP ordered
sets, and the far receiver's elastic buffer must ride on those that are left.

Once the pair is deskewed, the words of one set leave the two lines within
two cycles of each other, which is the rounding of the read credit in each
lane. The crossbar hands them to the transmit lanes in the same cycle, and
in x2 a gearbox leaves no slot empty while it holds a raw word, so each
sends the same bits at a fixed rate from its start. The skew at the pins is
then the difference of the two start times. Where both gearboxes start
together, that difference follows the arrival of the first words and the
same two-cycle rounding. At a load that keeps a running lane it is the
running lane's gearbox level against the returning lane's start level, which
at 5 GT/s includes the running lane's residue of up to one cycle. The bound
below then needs the start term of such a load to stay within one cycle.
Release 1.2's ``load_stream`` run showed it at 0.8 ns (a quarter of a
cycle), and the runs of the new RTL must report it.

.. list-table:: Transmit pair alignment in x2 while the pair is deskewed
   :header-rows: 1

   * - quantity
     - bound
   * - skew between the two transmit lanes of a pair at the pins, for the
       same bit
     - 2 ``tx_clk_div4`` cycles (8 ``tx_clk`` cycles, 6.4 ns), unchanged
   * - difference of the two elastic fills of a pair, as on ``rxq_fill``
     - 4 words, after training and after a receive reset of one lane
   * - each fill, as on ``rxq_fill``, at up to 5,600 ppm
     - 10 to 14 words in steady traffic, 12 at a lane's start

Known limitations
-----------------

A pair of candidates 29 or 30 cycles apart does not load, where release 1.2
loaded it with a later line at 1 or 0 cycles. A pair whose line skew stands
at 29 or 30 cycles therefore deskews only on a set whose arrival difference
the read credit's rounding brings to 28 cycles or less, and a pair at more
than 30 cycles does not deskew at all. Its running lane keeps its own fill
in band.

A returning lane that comes back more than its own delay less 2 cycles
later than at the previous load, or more than ``30`` less its own delay
earlier, cannot take the offset, and both lanes restart at a common marker
with a gap in the running stream of up to one SKP interval and the two
delays.

The excess delay after a load is taken off one unit a set. At +5,600 ppm
the lanes' own deletions, which the lines undo, use up about 92% of the
common skips at 10 GT/s and 95% at 5 GT/s, so the longest drain, 25 cycles
at 10 GT/s, still takes about 300 SKP intervals (about 165 us), as in
release 1.2. The pair sends its words correctly throughout, with the extra
latency.

A line error on one lane's marker shifts the set numbers of the two lines.
The next joint exit ends the deskewed state, and up to one SKP interval of
the pair's words can leave the lines one SKP unit apart before it does.

The pins show only the common steps. A set at the pins can therefore carry
an insertion while the partner runs fast, where a late return left the later
line below the margin, and a deletion while it runs slow, where a load left
excess delay.

The lanes of a pair are assumed to receive the same SKP units in each set
from their partner. A partner that sends sets of different lengths on the
two lanes moves the skew of the lines as in release 1.2, and the lone exits
make the pair measure again.

Derived bounds
--------------

.. list-table:: Bounds that the rule relies on
   :header-rows: 1

   * - quantity
     - value
     - source
   * - drift at 5,600 ppm, nominal SKP interval
     - 0.92 words (10 GT/s), 0.95 words (5 GT/s)
     - Known limitations of release 1.2
   * - SKP unit
     - 32 bits, 1 cycle (10 GT/s), 20 bits, 1.25 cycles (5 GT/s)
     - SKP words
   * - range, candidate interval
     - 30 cycles, 72 cycles
     - Deskew
   * - least delay of the later line at a load
     - 2 cycles
     - Step timing
   * - margin ``p``
     - 5 cycles (10 GT/s), 13 cycles (5 GT/s), at least 2
     - Margin
   * - return spread
     - 3 cycles (10 GT/s), 7.5 cycles (5 GT/s)
     - x2 band of 12, fill view within one word
   * - residue of a 5 GT/s line
     - 8 bits between slot steps, 16 bits at most
     - Residue at 5 GT/s
   * - 5 GT/s x2 gearbox start level
     - 60 bits
     - Gearbox
   * - net step of a line on one set
     - two units at most
     - Common steps
   * - set numbers of a line
     - 4 bits, from the paired set as 1
     - Pairing

Worked cases
------------

The cases below use the figures above. ``U`` is the lane that keeps running,
``R`` the lane that returns. Delays are in ``tx_clk_div4`` cycles and fills
in words on ``rxq_fill``. A 10 GT/s SKP interval is 40 blocks (about
0.54 us) and a 5 GT/s interval 340 symbols (about 0.68 us). In every case the
two lines leave the same units because each line leaves its lane's received
stream and both take the same common steps. The cases differ only in the
delays, the fills and the gaps.

Short receive reset, 5 GT/s, +5,600 ppm (``short_resets``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the reset the host pair is trained with 0 cycles of line skew, both
delays at ``p`` = 13, both fills at 12 to 13. Both lanes delete on about 95%
of the sets, both lines undo those deletions (delay up by one at each) and
the common skip on the next set takes it off again, so each line stands at
13 to 15 and the pins show one deleted set on 95% of the sets.

1. rx lane 1 is reset for 300 ns. Its words stop and, seven cycles later,
   the pair is no longer deskewed. Lane 0 reads on. Its fill is judged at
   every marker as before, so it deletes on every set above 12 and stays at
   12 to 14. Its line stops undoing and passes the deletions to the pins,
   with its delay held at 13 to 15.
2. rx lane 1 refills to 12 and restarts its set numbers. Its first marker
   that follows 72 cycles of its own stream is a candidate. Lane 0's markers
   are all candidates, and a deleted set of lane 0 is a mark that keeps lane
   0's next marker from pairing one set off.
3. The load comes at rx lane 1's first or second set. Lane 1's fill (12)
   stands 0 to 2 words below lane 0's, so its words enter up to 5 cycles
   earlier than before the reset and ``d_1 = d_0 + k`` is 13 to 20. Lane 0
   loses no word and no slot.
4. From the paired set on both lines undo their lanes' deletions. Lane 0
   deletes on nearly every set, lane 1 on none until its fill passes 12,
   about two intervals. While lane 1 takes no action its words enter about
   one unit later each set. Each common skip (``m`` above 13) then cancels
   lane 0's undo, so lane 0's line does nothing and stays at 13 to 14, and
   lane 1's line skips the set, so its delay falls by one unit, with a slot
   skip every third or fourth unit. The difference of the delays follows
   the difference of the entries. Once lane 1 deletes too, both lines are
   back to the steady pattern above.

Lane 0 acts on every set in every step, so each reset costs it nothing, and
the three resets leave it at 12 to 14 words. Lane 1 runs from 12 to 13. The
fills differ by at most 2 words. Delays stay within 13 to 20. The pins of tx
lane 2 show no gap, and those of the pair are equal from the paired set on.
Against release 1.2, where lane 0 reached 18, the lane's three sets without
an action at each return are gone.

Short receive reset, 5 GT/s, -5,600 ppm
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes insert on about 95% of the sets and stand at 11 to 12. The lines
skip the inserted copies and the common step repeats a set while ``m`` is
below 13. At the return lane 1 starts at 12, up to 2 words above lane 0, so
its words enter up to 5 cycles later and ``d_1 = 13 - 5 = 8`` or more, which
keeps the offset. ``m`` is then below 13, and the common steps repeat a set
in both lines. Lane 1 inserts nothing until its fill falls below 12, so its
line sends the common repeat as a repeat (delay up by one a set), while lane
0's line lets its lane's insertion stand. After at most 5 sets ``m`` is back
at 13. Fills stay within 10 to 13.

Long receive reset, 10 GT/s, both signs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rx lane 1 is held for 20 us, about 37 intervals. Lane 0 steers alone at
12 +- 2 for the whole time, which release 1.2 did with lone commands, and
its line passes its actions to the pins. At the return lane 1 comes back
within 3 cycles of its previous offset (x2 band) and takes
``d_1 = d_0 +- k`` with the margin of 5, so the offset is kept for a later
line of 5 down to 2. The common steps then hold ``m`` at 5 to 6. A return
more than 3 cycles later than the margin allows restarts both lanes at a
common marker, as in release 1.2. At -5,600 ppm the sign of each step
changes and the bounds are the same.

Reset of the lane with the larger delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the returning lane had the larger delay ``p + s``, a return up to
``p + s - 2`` cycles later keeps the offset, and a return more than
``30 - p - s`` cycles earlier restarts. With the x2 band the spread of 3
cycles (10 GT/s) or 7.5 cycles (5 GT/s) keeps the offset up to a line skew
of 22 cycles at 10 GT/s and 17 cycles at 5 GT/s, where release 1.2 stated
25 and 17 with a spread of 5 words.

Repeated returns without training (``repeat_return``, ``repeat_return_10g``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each return is measured against the running lane's present delay, and the
common steps return ``m`` to ``p`` within a few sets. No state carries from
one return to the next except the running lane's residue at 5 GT/s, which
stays within 16 bits. The case of FR-15, where a drain cut within its group
left 16 bits that added up over returns, cannot arise, because a line's
residue is a bounded state, not a count that restarts at each load.

Return within a close group of sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5 GT/s with a deferred set 18 symbols (11.25 cycles) behind each set, only
the first set of a group can be a candidate. Where lane 0 deleted that set,
its mark restarts the count of 72 cycles, so lane 0's second set is not a
candidate and cannot pair with lane 1's first. The pair loads on the next
group. After the load both sets of every group take their lane actions and a
common step each, with decisions 11 cycles apart and two or three sets at
most in a line at the range of 30 cycles. The set numbers of both lines count
the marks, so the steps of the second set land on the second set in both
lines. Every set of a group can act in the lanes, which FP-8 needed.

Pair with no partner in range (FR-16)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 10 GT/s, +5,600 ppm, with the returning lane out of range, the pair
stays unpaired and counts range errors. The running lane keeps its fill at 12
to 14 by its own deletions, which its line passes to the pins, and it is
never full. The returning lane is held and sends nothing. Its fill drifts
from 12 to the band as well, so its arrival moves by up to 2 words toward its
partner's. Where the line skew then lies within 28 cycles the pair loads.
Beyond that it stays unpaired with both fills in band. Release 1.2 reached a
full buffer after about 7 us in this case.

x2 entry and exit
~~~~~~~~~~~~~~~~~

On entry the lanes take the x2 band and the 5 GT/s x2 start level at the
next ``tx_clk_div4`` edge, and the deskew and the lines follow one edge later
as in release 1.2. Both lanes are held until the first load, which gives the
earlier line ``k + p`` and the later one ``p``. Both lines start their set
numbers at the paired set with residue 0, and the common steps begin there.
On exit the lines are bypassed, their event bits, set numbers and residues
are cleared, and the lanes return to the x1 band. No command is in flight,
so nothing is lost or added by the lag of one edge.

Reset in the middle of a step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are no joint commands to flush. A receive reset of lane 1 after a
common step has been decided for a set still takes the step in lane 0's
line, or in neither line where lane 0's line has stopped undoing when it
reads the set (the pair is no longer deskewed). Either way lane 1's stream
ends before that set, so only lane 0's words leave, and its delay moves by
at most one unit.

Changes
-------

.. list-table:: RTL changes
   :header-rows: 1

   * - file
     - change
     - estimate
   * - ``rtl/rtmr_elastic.v``
     - band thresholds by mode in place of the x2 command match, command
       input register and queue removed, event timing checked against the
       table in SKP insertion and deletion
     - about -90 lines, about -250 cells a lane
   * - ``rtl/rtmr_lane.v``
     - command inputs left unloaded
     - a few lines
   * - ``rtl/rtmr_tx_encode.v``
     - x2 5 GT/s start level of 60 bits
     - 2 lines
   * - ``rtl/rtmr_skp_coord.v``
     - removed
     - -415 lines, -778 cells for each of two instances
   * - ``rtl/rtmr_deskew.v``
     - ``steered`` input, marks, drain groups and unit arrays removed.
       Added: event bits (SRAM bit 45 and a 32-entry array), marker compare
       at the read, deletion marks in the candidate count, loads limited to
       a later line of 2, set numbers and their check at joint exits, undo
       at the read (constant word or skip), common step decision and its
       net with the undo, residue and slot steps at 5 GT/s
     - about +200 lines net, from about 2,400 to about 3,000 cells an
       instance
   * - ``rtl/rtmr.v``
     - coordinator instances, their wires and the ``steered`` marks removed.
       Deletion events to the deskew as before. Lane command inputs tied low
     - about -60 lines
   * - ``doc/interface.rst``
     - command inputs without function, ``SKP<i>`` counts the lanes' own
       actions and not the pins', ``DESKEW`` during steps
     - text

The top loses about 1,550 cells of coordinators and gains about 1,200 in the
two deskews, so its size stays near release 1.2's. The lanes lose their
queue.

.. list-table:: Testbench changes
   :header-rows: 1

   * - check
     - change
   * - sink: ``SKP inserted at set while rx lane runs fast`` and ``SKP
       deleted while slow``
     - a set at the pins may carry the common step against the sign of the
       offset after a load (Known limitations). The check moves to: both
       transmit lanes of a pair show the same SKP units in every set, and
       each set differs from the received one by one unit at most
   * - ``check_deferred_sets`` (a set 18 symbols behind may act only through
       a joint command)
     - removed, since no joint command remains. Replaced by the pair check
       above over the same sets
   * - ``joint_flush``
     - replaced by a receive reset landing between a common step's decision
       and its read, with the running lane's stream checked
   * - ``DESKEW`` checks of the drain (groups of five, ``drain_steps``,
       delays that never grow while draining)
     - the later delay must reach ``p`` to ``p + 1`` (10 GT/s) or ``p + 2``
       (5 GT/s) and never fall below 2, and the skew of the lines must
       follow the fills. Delays may grow by common repeats
   * - ``load_stream`` count of trials that leave a delay to drain (TR-3)
     - trials whose load leaves the later line above ``p``, with the count
       seen to fail on a copy of the RTL without common skips
   * - ``drain_levels`` gearbox bounds at 5 GT/s
     - levels at the markers within 16 bits of those without steps, with
       the start level of 60
   * - lone steering checks in the review cases (running lane within 5 words
       of ``D/2`` while steered, lone actions only on commanded sets)
     - the running lane within 10 to 14 words in every state of its partner
   * - ``skew`` run at 28 cycles of channel skew
     - unchanged stimulus. It must pair with loads of 28 cycles or less,
       which is the first thing to check on the new RTL
   * - new run: unpaired pair at 10 GT/s, +5,600 ppm, skew beyond range
     - the running lane within 10 to 14 words for 20 us, seen failing on
       release 1.2 (full after about 7 us)

Review of the proposal
----------------------

The proposal above was given, with the specification's sections on SKP insertion and deletion, set numbering, the gearbox, deskew and SKP coordination, to a reviewer who had not worked on it. The review worked cases on paper with the proposal's and the specification's figures, and ran nothing. Its serious findings stop the rule from going into the RTL as written, so release 2.0's RTL still carries release 1.2's steering, and ``short_resets`` still fails. The next round of the rule answers these rows before its RTL.

.. list-table:: Findings on the proposed rule
   :header-rows: 1
   :widths: 8 10 52 30

   * - id
     - severity
     - failing case
     - suggested fix
   * - SR2-1
     - serious
     - 5 GT/s, +5,600 ppm: the pair cannot pair while one lane deletes. A deletion mark is "never a candidate", so a set pairs only if neither lane deleted it. In the proposal's own short_resets case, running lane 0 deletes on about 95 % of sets. Returning lane 1 starts at 12 and keeps its first one or two sets, but lane 0 has a mark on each of them with a probability of 0.95, so "the load comes at rx lane 1's first or second set" fails about 19 times in 20. After that both lanes delete about 95 % of sets. Under the threshold band each lane skips a deletion about once in 20 sets, at a set fixed by its own fractional fill. Two lanes whose fills differ by a fraction have those sets at different places, so they coincide only by the jitter of the fill view: roughly 1 set in 20 to 1 in 400, which is 14 to 270 us, and never in the deterministic limit. Throughout this time the returning lane is held and its transmit lane sends nothing. The specification's re-deskew bound is 2.3 us. The same blocks the first pairing on x2 entry whenever one lane's fill view reads 13 at the first eligible set, and blocks any re-measure with both lanes running. Both lanes are then held after training, so the pair sends nothing. In addition, each candidate of the other lane against a mark counts a range error ("no marker within 30 cycles"), so at 95 % deletion the range error count is noise.
     - Make a deletion mark a candidate, and a marker for the range error, exactly as a marker is. Every set then has one marker or mark in each lane. The candidate-interval argument holds as for markers, since the mark stands in the slot where the set would have been read, within the 1.25-cycle "action in one lane" term already in ``j``. A load on a mark is then undone at the read like any mark (the marker is sent in its slot), so the stream still starts on a marker. Re-check short_resets and x2 entry at 5 GT/s, +5,600 ppm.
   * - SR2-2
     - serious
     - The earlier line can exceed 30. The undo raises a delay with no upper guard. Loads give the earlier line d_E = k + p, and that is exactly 30 for every k ≥ 25 at 10 GT/s and k ≥ 17 at 5 GT/s (p = 30 − k above that). Case at 10 GT/s, +5,600 ppm, k = 25 (d_L = 5, d_E = 30), or the ``skew`` run at 28 (d_L = 2, d_E = 30). On the first set after the paired set, m = 5 = p, so no step is taken. E deletes (92 %), its undo sends a SKP word, and d_E becomes 31. The line then reads w − 32 = w, the address being written in that cycle: a read/write collision and a corrupt word. If L deletes too, d_L = 6, the next set's common skip cancels the next undo, and d_E stays at 31 for good. At 5 GT/s, even if the current marks are counted in the projection, any set on which E deletes and L does not (about 1 in 20 at the fills' differing phases) gives m = 13, no step, and d_E = 31. This reaches k = 17, the skew up to which the proposal's own "reset of the lane with the larger delay" case keeps the offset. The table guards only the repeat ("larger delay at 30").
     - Keep headroom above the earlier line for what the steps cannot cancel in time. That is one set of lag plus one lone unit at 10 GT/s (2 cycles), and a unit of 1.25 cycles plus a slot step plus the lag at 5 GT/s (3 cycles). Limit the load to k + p ≤ 28 (10 GT/s) and 27 (5 GT/s). Also take a common skip whenever the larger projected delay would pass that ceiling, provided m − 1 stays at 3 or more (SR2-3). This narrows what loads to about k ≤ 25 at 10 GT/s and 23 at 5 GT/s, which the Known limitations and the ``skew`` run (28 cycles) must then state. The 32-entry SRAM is fixed by the requirements, so range is the price.
   * - SR2-3
     - serious
     - Later line at p = 2: at −5,600 ppm the rate matching stops and the line runs to 0. k = 28 loads with p = 2 (d_L = 2). 10 GT/s, −5,600 ppm: set 1 has m = 2 = p, so no step is taken. L inserts (92 %), its undo skips the copy, and d_L = 1. Set 2 has m = 1 < 2, so no step ("repeat not chosen below 2"), and L's undo makes d_L = 0. Set 3: L's undo must read the next address, which is being written. This is the one undo that "needs a delay of at least 1", so it cannot be done. The line either sends the inserted copy or reads an unwritten slot, and the two lines leave the set one SKP word apart. The pins also add no SKP word for those sets while the partner is slow. The text's premise "its delay is at least 2 before each set (the load and the common steps keep it there)" is false, because at m = p no step is taken and the lane's own insertion then takes the line to p − 1 (see SR2-8). The same risk applies at 5 GT/s for p ≤ 3, where one slot step takes another cycle.
     - Require a later line of at least 3 cycles at a load at 10 GT/s and 4 at 5 GT/s, so p − 1 (and one slot step at 5 GT/s) keeps m at 2 or more and the repeat stays available. Together with SR2-2 this gives the narrowed load range above. State p ≥ 3 (4) in Margin, Step timing and Known limitations.
   * - SR2-4
     - serious
     - A 5 GT/s restart counts markers, not marks, so the lanes start one set apart. A 5 GT/s load with both lanes running and a changed delay, or a return with d_R outside 2..30, restarts both lanes. "Both read on without sending and count the markers that leave their lines", and each starts at the marker after the newest either has counted. A deleted set leaves no word, so no marker leaves that line (in the RTL ``leaving = present & read_data[45]``, and a mark slot is not present). Case: 5 GT/s, +5,600 ppm, restart after a re-measure. In the wait window lane 0 deletes set S and lane 1 does not, so lane 1 has counted S and lane 0 has not. Lane 1 starts at S + 1 and lane 0 at its next counted marker, which is S + 2. The transmit lanes are then one SKP interval (about 212 cycles) apart. Both lines set their set numbers to 1 at the start, so they agree, but no joint exits are seen. After four lone exits the pair measures again and can restart into the same trap. In release 1.2 this was safe, because in x2 the lanes deleted only on joint commands.
     - Count a mark as a marker in the restart count. Better, start the undo at the load in both lines, so every set leaves a marker in both. Add a 5 GT/s +5,600 ppm restart to the ``pair_restart`` or ``deskew`` runs with the transmit lanes compared word by word.
   * - SR2-5
     - serious
     - The set-number check of joint exits ends a correct pair on close sets. "Markers that leave the two lines up to two cycles apart make a joint exit only where their set numbers agree. A joint exit whose numbers differ ends the deskewed state at once." Case: 10 GT/s SKP blocks back to back with n = 1, so markers are 2 cycles apart in each line. With the lines aligned (δ = 0), line 1's set S at t and line 0's set S+1 at t+2 lie within two cycles with differing numbers, so the state ends. The same happens with n = 2 (3 cycles) at δ ≥ 1 and n = 3 (4 cycles) at δ = 2. At 10 GT/s the re-measure then clears the presence bits of a lane whose delay changes (a break), and at 5 GT/s close sets restart (a gap). Release 1.2 took any exit within two cycles as joint and survived these blocks.
     - Pair each exit with the other line's exit of the same number within the window. An exit with no same-number partner is a lone exit, and the four-lone-exit rule then catches a real slip (SR2-9) within two sets. Drop the rule that a differing number ends the state at once. Add back-to-back n = 1 blocks to a deskewed run.
   * - SR2-6
     - minor (serious if two sets in a row)
     - 5 GT/s residue shifts each line's reads, so exits and step reads can lie three cycles apart. Each line's output timing moves by −r/16 cycles against its lane's credit-paced read. Two lines can hold r = −8 and r = +8 between slot steps with the same net units, because the order of ±4 changes decides where the ±12 slot steps fall (for example +4, +4, +4 → −4, then −4 gives −8, while +4, −4, +4, +4 gives +8). That is one cycle on top of the two cycles of credit rounding that both the joint-exit window and Step timing ("the earlier line reads the set at most two cycles before the later line") assume. One set beyond two cycles gives two lone exits, and two such sets in a row end the state. Step timing is hit only at a small p.
     - Widen the 5 GT/s joint-exit window to three cycles and add one cycle to the step-timing lead (later line ≥ 4 at 5 GT/s, as in SR2-3). Or take slot steps at abs(r) ≥ 8, which keeps each residue within ±4 and the pair within half a cycle. Make a run report the largest exit separation.
   * - SR2-7
     - serious (as written)
     - A slot step may take a mark slot. A slot step acts on "its next empty read slot", and the text itself says a 5 GT/s deletion mark "is kept in a slot without a word". The 1.2 RTL's slot test is ``~presence[base_address]``, which is true for a mark slot. A residue at −12 whose next empty slot is the next set's mark then skips the mark, so the undo never sends the marker. That line leaves one SKP set fewer than its partner, and its delay is 1.25 cycles off the alignment. A residue at +12 reads the mark twice, composing a slot step and an undo on one address with no defined result.
     - Define an empty slot for the slot steps as one with neither a word nor an event bit.
   * - SR2-8
     - minor
     - The later line stands at p − 1 to p + 1 at 10 GT/s, not p to p + 1. The decision cannot include the later line's own event for the set (see the reading above). At −5,600 ppm both lanes insert on about 92 % of sets, and set by set: m = p gives no step, and the undo makes it p − 1. Then m = p − 1 gives a repeat, the insertion plus the repeat change nothing, and the line stays at p − 1. At +5,600 ppm it stands at p + 1 by the same lag. So the proposed testbench check ("the later delay must reach p to p + 1 … never fall below 2") fails at −5,600 ppm. The margin for returns is one cycle less than Margin states, at 4 cycles (10 GT/s). This lag is also what puts d_E at load + 1 in SR2-2.
     - State p − 1 to p + 1 (10 GT/s) and p − 2 to p + 2 (5 GT/s, with slot steps) and budget the margin from p − 1. Or let the lane mark its pending action on the marker slot (the band decides at the marker read), so the decision includes it and only lapses (n = 1, n = 7, unwritten word) remain unknown.
   * - SR2-9
     - minor
     - A line error on one lane's marker now ends the deskewed state. At 5 GT/s an errored set is no marker in that lane (exact compare), so that line's set numbers fall one behind. The next joint exit differs and the state ends. At 10 GT/s the re-measure with both lanes running clears the presence bits of a lane whose delay changes, which is a break. At 5 GT/s it restarts with a gap of up to one SKP interval plus the delays, and at +5,600 ppm the re-pair waits on SR2-1 while both lines pass their own, unequal, actions to the pins. Release 1.2 took one lone exit here and kept sending. The Known limitations mention only the one SKP interval of misplaced steps.
     - Keep ending the state, because the misplaced steps cannot be repaired by common steps, but state the break or gap in Known limitations with its length. With SR2-1, SR2-4 and SR2-5 fixed, add a run with an error on one marker at each rate.
   * - SR2-10
     - minor
     - The read-side timing and storage that the undo and steps need are not in the change list. (a) A 10 GT/s or 5 GT/s deletion undo re-reads the marked address in the next cycle. The deletion bit sits in SRAM bit 45, so it is known only from ``read_data``, and it must steer the next ``read_address`` in the same 3.2 ns cycle. That is an SRAM-output-to-SRAM-address path in the deskew, the block already behind TR-2's −68 ps. The insertion bit was put in flip-flops for exactly this reason. (b) A common skip must know at address time that a slot holds the last SKP word before SKPEND (10 GT/s) or a marker (5 GT/s). The 1.2 ``unit`` array did this, and the proposal removes it with no replacement. (c) Decided steps must be held per set until read. With n = 1 blocks back to back, up to 15 sets are in a line at 30 cycles, not the "two or three" of the close-group case.
     - Keep the deletion bit in a second 32-entry flip-flop array beside the insertion bit, and keep a 32-entry per-slot step array, written at the decision at the step position's address. That covers any set density without a per-set queue. Re-estimate the deskew's cells with these.
   * - SR2-11
     - minor
     - The 5 GT/s gearbox maximum is asserted, not derived. With the credit, the store plus the credit is constant while the gearbox runs (S + c = K), and the level with the arriving word is at most K. Before the start, K grows 16 bits a held cycle. With a start at 60, the store held before the start can be 50 bits (below 60 in 10-bit steps) with the credit at up to 64, so K can reach 114. Release 1.2's start at 44 allowed 40 + 64 = 104. The residue adds up to 16 bits, giving 130 against the 112-bit limit. rtmr_tx_encode.v then drops the word whole. Example: the paired marker (20) is followed by three one-symbol words read at rising credit (50 → 64) and then a 40-bit word. A plain sequence of marker 20, word 30, word 40 gives K = 96, which with r = +16 is exactly 112. The claim "within the store of 96 bits and the arriving word" has no figure behind it.
     - Derive both ends from S + c with the worst word sequences behind a paired marker, and choose the start level and the slot-step threshold so that K_max + r_max ≤ 112 and K_min − r_max keeps a word of 40 plus a raw word. Make ``drain_levels`` print the largest level-plus-word against 112.
   * - SR2-12
     - minor
     - Reset between decision and read: the claim "lane 1's stream ends before that set" is wrong. When the step is decided, the set's marker is already in line 1. The lane's words stop only after the buffer has drained, and the state ends seven cycles later. Line 1 still holds up to d_1 + 1 cycles of its stream. Where d_1 > 7, the tail sets leave line 1 after the state has ended, with no undo and no step, while line 0 read the same sets up to two cycles earlier with both. The last sets of the pair then differ by a unit at the pins. There is no loss in lane 0, whose delay moves by at most one, as stated.
     - Let each line keep undoing and stepping until the read passes its stream's last written word, or state the unequal tail in Known limitations. The ``joint_flush`` replacement run should check lane 1's tail as well as lane 0.
   * - SR2-13
     - note
     - The pin skew bound at a load that keeps a running lane rests on release 1.2's single ``load_stream`` figure (0.8 ns), and the proposal now spends one of the two cycles on the running lane's residue. With the S + c spread of SR2-11, the running lane's level against a fresh start at 60 can differ by more than 16 bits before any residue.
     - Derive the start term from S + c or report its worst figure per run at 5 GT/s, with the running lane's residue at ±16 when loading.
   * - SR2-14
     - note
     - A line error on a 10 GT/s SKP word ends one lane's block early (the aligner takes the bad word as SKPEND). A common skip at n = 1, or a repeat at n = 7, then lapses in one line only, so "lapses in both or in neither" fails and the lines move one unit apart, in addition to the unequal lengths already covered by the last Known limitation.
     - Name line errors in that limitation.
   * - SR2-15
     - note
     - The derived fill difference after training goes from 3 words (1.2) to 4 words. That is a derived figure, not a locked limit, but it is a relaxation and should be stated as one, with its reason. The SKP``<i>`` counts stop matching the pins, as the change list says.
     - State both in the interface document.

Cases that the review worked through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Short receive reset, 5 GT/s, +5,600 ppm, skew 0 (short_resets): fails on SR2-1. Lane 0's fill does stay at 12 to 14, and with a load (under SR2-1's fix) delays stay at 13 to 20 and converge as the fills do. No fault there.
- Short receive reset, 5 GT/s, −5,600 ppm: no fault at skew 0. Markers survive insertions, the load keeps the offset (d_1 ≥ 8) and the delays converge as the fills meet. The "at most 5 sets" holds because delay convergence is fill convergence.
- Short and long receive resets, 10 GT/s, both signs: no fault at moderate skew (later line p, earlier line ≤ 27). At k ≥ 25 there are faults: SR2-2 (+ppm) and SR2-3 (−ppm at k = 28).
- Reset of the lane with the larger delay: SR2-2 at 5 GT/s, k = 17.
- Repeated returns without training: the residue does not accumulate over returns, as the proposal argues. No fault in that mechanism, but each 5 GT/s +ppm return meets SR2-1.
- Return within a close group (5 GT/s, sets 11.25 cycles apart): marks keep the next set from pairing one set off, and the set numbers handle two or three sets a line. No fault apart from SR2-1 at +ppm.
- Pair with no partner in range (FR-16), 10 GT/s: no fault. The running lane holds its own fill at 12 to 14.
- x2 entry and exit: no fault at 10 GT/s or on exit. 5 GT/s entry at +ppm can meet SR2-1.
- Reset between a step's decision and its read: SR2-12 (minor).
- 10 GT/s blocks with n = 1 and n = 7: no fault on clean lines. Lapses agree after undo (a lane cannot delete from n = 1 or insert into n = 7), and the count is known before the next decision. Line errors: SR2-14. Back to back: SR2-5 and SR2-10(c).
- Line error on a marker: SR2-9.
- A 5 GT/s set repeated by the lane and then undone: no fault. One marker a set, and the copy is found through the flip-flop bit. With a common skip both words are skipped (delay −2, which needs a later line ≥ 3 at that point, true for m > p ≥ 2).
- x1 path: unchanged. Band 10/14, start levels, bypassed deskew and the unused command inputs leave x1 as in 1.2. No fault.

## Not reached

No simulation or model run. The exact probability and time to pair in SR2-1 was not computed. The gearbox minimum was not re-derived. How often the exit separation of SR2-6 reaches three cycles in practice was not counted. The cell estimates and ``doc/interface.rst`` wording were not reviewed, and the testbench change list was read only against the findings above.

