x2 SKP steering for release 2.0, second round
=============================================

The second round's rule is not in the RTL, because a fresh review
(runs/steering_2_0_review2.rst) found six serious faults in it (SR3-1 to
SR3-6). The RTL and the specification keep release 1.2's rule.

This record holds the second round of the x2 steering rule (review row
TR-1), written as specification text, its answers to the review of the
first round (SR2-1 to SR2-15 in Proposed x2 SKP steering for release 2.0,
first round), the line skew of 28 cycles worked at both rates and both signs
of 5,600 ppm, and the runs of a prototype in the RTL. The prototype's RTL
is runs/steering/round2_prototype.patch and its specification text
runs/steering/round2_specification.patch, both against commit ``d29ebaf``.

The direction of the first round stands. In x2 each lane keeps its own
elastic fill at half on every SKP set, whatever its partner does. Each delay
line of the deskew undoes its own lane's actions, so that the stream leaving
the line is the stream that the lane received, and the pair matches its
rate to ``tx_clk`` with common steps, which skip or repeat one SKP unit of
the same set in both lines. The second round changes how a step is decided
and where it acts, so that the decision includes each lane's own action on
the set, every decision and every slot operation comes from flip-flops, and
the lines keep room at both ends of the line.

SKP insertion and deletion
--------------------------

The read side decides what to do with a SKP set when it reads the set's
marker, and it inserts or deletes at most one SKP unit in each set. The
actions, their lapses and ``rxq_skp_event`` are as in release 1.2.

.. list-table:: Fill band of a lane, judged on the fill at the marker read
   :header-rows: 1

   * - mode
     - insertion
     - deletion
   * - x1 (``ctl_x2`` low)
     - below ``D/2 - 2`` (10)
     - above ``D/2 + 2`` (14)
   * - x2 (``ctl_x2`` high)
     - below ``D/2`` (12)
     - above ``D/2`` (12)

The lane registers the fill that its band judged in ``rxq_fill`` together
with the marker word on ``rxq_word``. The deskew reads the lane's coming
action from that pair in the marker's cycle: a 10 GT/s marker with a fill
above 12 carries a deletion, and a marker with a fill below 12 an insertion.
No lane port changes, and no port of ``rtmr_lane`` is touched. Only lapses
(a 10 GT/s deletion in a block with ``n = 1``, an insertion in a block with
``n = 7``, a deletion whose SKP word is not yet written) make the announced
action differ from the event. The command inputs ``rxq_skp_cmd_*`` stay on
the lane's port list without function, and the top drives them low.

Gearbox
-------

In x2 at 5 GT/s the gearbox starts four cycles after the first word of a
stream arrives, once it holds a raw word, instead of at a level. The two
lines of a pair hand the same words to both transmit lanes in the same
cycle, so two gearboxes that start four cycles after the same first word
send each bit in the same cycle, also where one starts again after a
receive reset while the other runs on. The read credit of a lane in x2 at
5 GT/s is capped at 84 bits instead of 64, so that a deleted set, which the
deskew sends after all, keeps its 20 bits of credit. Without these two the
prototype left a returning lane up to three cycles off its partner at the
pins (SR2-13). While the gearbox runs, its store and the read credit of its
source lane add up to a constant, and the residue moves the store by at
most 8 bits either way. A derivation of the extremes of the store under the
timed start and the larger cap (SR2-11) is not done; the ``drain_levels``
run measures them. The x1 start levels, the x1 cap and the 10 GT/s start
level are unchanged.

Deskew
------

Slots
~~~~~

Each delay line writes its lane's word into its SRAM in every cycle, and
beside each SRAM eight 32-entry flip-flop arrays written at the same
address.

.. list-table:: Slot flags of a delay line
   :header-rows: 1

   * - flag
     - set where the slot holds
   * - present
     - a word
   * - set
     - a SKP marker, or the empty slot of a 5 GT/s set that the lane deleted
       (a deletion mark)
   * - deleted
     - the lane's deletion event
   * - inserted
     - the lane's insertion event (the copy)
   * - first
     - the word right after a 10 GT/s marker
   * - SKP
     - a 10 GT/s SKP word
   * - end
     - the first word after a 10 GT/s run of SKP words (SKPEND)
   * - pending insertion
     - a 5 GT/s marker read with its lane's fill below 12

Every decision of the read side comes from these flags and from registers,
never from the SRAM output, so no path runs from the SRAM output to its
read address (SR2-10). The SRAM bit 45 keeps the set flag for inspection
only.

Pairing
~~~~~~~

Every set is a candidate after 72 quiet cycles of its lane, a deletion mark
as well as a marker, and both count as markers for the range error (SR2-1).
The candidate interval argument holds with the mark in the place of the
missing marker, within the 1.25-cycle term of ``j``. The pair is then
always able to pair while its lanes delete, at any fill phase.

Loads
~~~~~

The loads of release 1.2 stand, with limits on both ends of the line.

.. list-table:: Limits of the delay lines
   :header-rows: 1

   * - quantity
     - 10 GT/s
     - 5 GT/s
   * - floor ``f``, the least delay of a line at a decision
     - 1 cycle
     - 2 cycles
   * - ceiling ``C``, the largest delay that the steps keep
     - 30 cycles
     - 30 cycles
   * - margin ``p`` of the later line at a load
     - 5, or ``29 - k`` where less
     - 13, or ``30 - k`` where less
   * - largest offset ``k`` that loads
     - 28 cycles
     - 28 cycles

A pair of candidates whose offset leaves ``p`` below ``f`` does not load.
Such a candidate is dropped without a range error, and the pair waits for
its next set. A load that keeps a running lane gives the returning lane
``d_U + k`` or ``d_U - k`` where that lies within ``f`` to ``C``, and
restarts both lanes as in release 1.2 otherwise.

The floor comes from the step timing below. At 10 GT/s the load leaves one
cycle above the earlier line for the one unit by which the two lanes' own
actions can differ. At 5 GT/s it cannot without giving up ``k = 28``, so a
marker that the earlier line cannot send ahead of its deletion mark at 30
cycles fills the empty slot in place, and the residue takes its 20 bits
until a step brings the line down.

Set numbers
~~~~~~~~~~~

Each line numbers its sets with 5 bits from the paired set, which is number
0, once at the write and once at the read. A set is a marker or a deletion
mark. The write number of the earlier line starts at the sets that it wrote
between its candidate and the load. The read number starts when the line's
read reaches its paired set, and from there the line undoes its lane's
actions and takes the common steps. Sets that a running line reads before
its paired set pass with its lane's actions.

Common steps
~~~~~~~~~~~~

The step of set ``s`` is decided in the cycle in which the second line
writes set ``s``, and that of the paired set in the cycle of the load. Each
line keeps ``W``, the delay that it will have once every undo and step that
it has written or that has been decided is taken. The projected delay of a
line is ``W`` plus the action that its lane announced for the set and whose
event it has not yet written (SR2-8), and leaves out the events of the sets
that the line holds beyond the one decided. Let ``m`` and ``M`` be the smaller and
larger projected delays.

.. list-table:: Common step of a set
   :header-rows: 1

   * - condition
     - step
   * - ``m`` above ``p``, or ``M`` above ``C``, and ``m - 1`` at least ``f``
     - skip one SKP unit in both lines
   * - otherwise ``m`` below ``p`` and ``M + 1`` at most ``C``
     - repeat one SKP unit in both lines
   * - otherwise
     - none

The step is kept in a table of 32 entries of 2 bits, indexed by the set
number and cleared at each load, which both lines read when their read
reaches the set. The table holds any density of sets: 32 set numbers cover
more than the 15 sets that fit in a line of 30 cycles with SKP blocks back
to back (SR2-10). A lapse of a step, and a slot step (Residue at 5 GT/s),
corrects ``W`` when the read meets it.

Undo and steps at the read
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line reads address ``w - 1 - d``. It sends a generated unit ahead of a
slot by reading the same address again in the next cycle (``d`` up by
one), and it skips a unit by reading the next address in its place (``d``
down by one). A slot is planned in the first cycle in which the read
reaches it.

.. list-table:: Operations of a line in a set
   :header-rows: 1

   * - rate
     - lane's deletion
     - lane's insertion
     - common skip
     - common repeat
   * - 10 GT/s
     - a SKP word is sent ahead of the slot with the event
     - the copy is skipped, unless the set has a common repeat, which it
       then stands for
     - the first word after the marker is skipped where it is a SKP word
       that is no copy. Where it carries the lane's deletion, the skip and
       the undo cancel. Otherwise the skip lapses (``n = 1``)
     - a SKP word is sent ahead of SKPEND, unless the block would carry more
       than seven, where it lapses
   * - 5 GT/s
     - the marker is sent ahead of the mark, unless the set has a common
       skip, with which it cancels
     - the copy is skipped, unless the set has a common repeat, which it
       then stands for
     - the marker is skipped
     - a copy (first flag clear) is sent ahead of the slot after the marker,
       unless the lane inserted. Where the lane deleted, marker and copy go
       ahead of the mark

Both lines carry the same received units once their undos are taken, so a
step lapses in both or in neither. The stream that leaves each line is the
received stream of its lane with the common steps, and the two transmit
lanes of a pair carry the same SKP units in every set.

Step timing
^^^^^^^^^^^

The decision is in the table one cycle after the second line writes the
set. The later line reads the set ``d_L + 1`` cycles after that write, and
the earlier line up to two cycles sooner (the read credit's rounding in
each lane). The first slot that a 10 GT/s step can take lies one word
behind the marker, so a later line of 1 cycle suffices. A 5 GT/s skip takes
the marker itself, so the floor is 2 cycles there.

Residue at 5 GT/s
^^^^^^^^^^^^^^^^^

A 5 GT/s unit is 20 code bits, 1.25 cycles, while a sent or skipped unit
moves the line by one cycle. Each line keeps the residue ``r`` in bits, up
by 4 for each unit that it sends and down by 4 for each unit that it skips.
At ``r`` of 8 or more it reads its next empty slot twice (``r`` down by 16,
``d`` up by one), and at ``r`` of -8 or less it skips its next empty slot
(``r`` up by 16, ``d`` down by one). An empty slot is one with neither a
word nor a flag, and the slot behind a skipped one must be such a slot or a
word without a flag, so a slot step never takes a deletion mark or a copy
(SR2-7). The residue is cleared when the line's stream starts.

Exits
~~~~~

Sets that leave the two lines up to two cycles apart with the same read
number make a joint exit. A set with no exit of its number in the other
line within two cycles is a lone exit, and four lone exits end the
deskewed state, as do seven empty input cycles (SR2-5). Close sets with
different numbers never make a joint exit, whatever their spacing. After a
restart at 5 GT/s each line counts the set flags that leave it, deletion
marks included, so that both start on the same set (SR2-4).

Drain and SKP coordination
~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain of release 1.2 and the SKP coordinator go. Excess delay above the
margin after a load is taken off by the common skips. The coordinator's
module stays in the file list of the testbench until that list drops it,
and the top no longer instantiates it.

Line skew of 28 cycles
----------------------

``k`` is the measured offset at the load, ``L`` the later line, ``E`` the
earlier one. Both lanes of a pair receive from one partner, so their drift
is common, and the difference of their cumulative actions follows the
difference of their fills, which stays within one word at 5,600 ppm: each
lane stands at 12 to 13 words at +5,600 ppm and 11 to 12 at -5,600 ppm.
With the lane's own action in the projection, the later line is back at
``p`` after every set in which it acted with its partner, and the earlier
line stands at ``k + p`` plus the difference of the cumulative actions, at
most one unit either way.

.. list-table:: k = 28 on paper
   :header-rows: 1

   * - case
     - load
     - steady delays ``L``, ``E``
     - least and largest delay met
   * - 10 GT/s, +5,600 ppm
     - ``p = 29 - 28 = 1``, ``L = 1``, ``E = 29``
     - 1, 29. ``E`` deleting alone goes to 30 (``m = p``, no step); the
       next set on which ``L`` deletes alone takes it back with a skip
     - 1 and 30
   * - 10 GT/s, -5,600 ppm
     - as above
     - 1, 29. ``L`` inserting alone projects ``m = 0``, which takes a repeat
       (``M + 1 = 30``), cancels ``L``'s undo and leaves ``E`` at 30
     - 1 and 30
   * - 5 GT/s, +5,600 ppm
     - ``p = 30 - 28 = 2``, ``L = 2``, ``E = 30``
     - 2, 30. ``L`` deleting alone projects ``m = 3``, which takes a skip
       (``m - 1 = 2``), cancels ``L``'s undo and takes ``E`` to 29. ``E``
       deleting alone at 30 projects ``M = 31`` with ``m - 1 = 1``, so no
       skip is allowed, and ``E``'s marker fills its empty slot in place
       (residue +20 bits, then -12 after the next slot step)
     - 2 and 30, with up to 20 bits of residue in ``E`` for one set
   * - 5 GT/s, -5,600 ppm
     - as above
     - 2, 30. ``L`` inserting alone projects ``m = 1``, and ``M + 1 = 31``
       rules out the repeat, so ``L``'s undo takes it to 1 for one set.
       ``E`` inserting alone takes it to 29, and the next set's repeat
       (``m = 1 < p``, ``M + 1 = 30``) brings both back
     - 1 and 30. At 1 a 5 GT/s skip could come too late for the earlier
       line, but at -5,600 ppm no skip is decided while ``m`` is below
       ``p``

At 10 GT/s the rule keeps the later line at 1 and the earlier line at 29 to
30 for ``k = 28`` at both signs. At 5 GT/s it loads ``k = 28`` with the
later line at the floor and the earlier line at the end of the line, and
each one-sided action of a lane costs either a marker filled in place (20
bits of residue for one set) or a later line one cycle below the floor for
one set, where only a repeat can follow. The room that the first round
lacked (SR2-2, SR2-3) comes from the projection with the lane's own action,
which takes out the set of lag that put ``E`` at ``k + p + 1`` and ``L`` at
``p - 1``, from the projection leaving out the sets that the earlier line
holds beyond the one decided, and from the margin that the load gives on
the side of the drift: the later line stands at the floor and the earlier
line keeps the one cycle that the lanes' own actions can differ by. The
``skew`` run at 28 cycles passes on the prototype at both rates.

Answers to the review of the first round
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - row
     - answer
     - in the prototype
   * - SR2-1
     - A deletion mark is a candidate and a marker for the range error.
     - ``candidate0`` and ``candidate1`` take every set flag.
   * - SR2-2
     - The earlier line is bounded by the ceiling: the load keeps
       ``k + p`` at 29 (10 GT/s) or 30 (5 GT/s), the steps skip where the
       larger projected delay passes 30, a repeat is taken only where it
       stays within 30, and a line never sends past 30. A 5 GT/s marker
       that would go past it fills its slot in place.
     - ``want_skip``, ``want_repeat`` and the load's ``pad``.
   * - SR2-3
     - The later line is bounded by the floor: a skip is taken only where
       ``m - 1`` stays at ``f``, the repeat stays available because the
       lane's own insertion is in the projection, and a load leaves ``p`` at
       ``f`` or more.
     - ``fits``, ``floor``.
   * - SR2-4
     - A restart counts set flags (markers and marks) leaving the lines.
     - ``left_bound``.
   * - SR2-5
     - Exits pair by read number within two cycles. A differing number is a
       lone exit and does not end the state at once.
     - ``history0``, ``history1``.
   * - SR2-6
     - The residue window of -8 to 8 bits keeps each line within half a
       cycle, so the two-cycle exit window and the step timing hold.
     - ``RESIDUE_HIGH``, ``RESIDUE_LOW``.
   * - SR2-7
     - A slot step takes only a slot with neither a word nor a flag.
     - slot step conditions.
   * - SR2-8
     - The projection includes the lane's announced action, read from
       ``rxq_fill`` at the marker, so the later line stands at ``p`` after
       each set in which both lanes act alike.
     - ``expected``.
   * - SR2-9
     - A line error on one lane's marker shifts that line's set numbers.
       Its sets then make lone exits, and the state ends after four of them,
       within two sets of the error. The break or gap is stated in Known
       limitations.
     - exits by number.
   * - SR2-10
     - Flags in eight 32-entry flip-flop arrays per line and a shared table
       of 32 steps. No path from the SRAM output to its address.
     - ``rtmr_deskew.v``.
   * - SR2-11
     - Residue within 8 bits either way. The start is a time (four cycles
       after a stream's first word) and the x2 credit cap 84 bits, and the
       extremes of the store under them are measured, not derived. A symbol
       error in the ``deskew`` run may be a word dropped at the store's
       limit and is open.
     - ``X2_START_CYCLES`` in ``rtmr_tx_encode.v``, ``credit_cap`` in
       ``rtmr_elastic.v``.
   * - SR2-12
     - A line that is still reading its stream when the state ends stops
       undoing. Up to ``d + 1`` cycles of sets can leave the running line
       without undo and step, which at the pins is one unit per set of the
       tail against the partner's last sets. Stated in Known limitations.
     - not changed.
   * - SR2-13
     - The pin skew after a load that keeps a running lane followed the
       running gearbox's level against the returning gearbox's start level.
       The timed start and the x2 credit cap remove most of it:
       ``short_resets`` and ``relearn_fill`` pass. ``drain_levels`` and
       ``load_stream`` still show 7.2 ns after a return at +5,600 ppm
       against 6.4 ns.
     - see the runs below.
   * - SR2-14
     - A line error on a 10 GT/s SKP word can end one lane's block early,
       so a step lapses in one line only. Stated in Known limitations.
     - not changed.
   * - SR2-15
     - The fill difference of a pair after training is bounded by the
       lanes' own bands, 11 to 13 words each, so 2 words plus the fill
       view's word, 4 words as on ``rxq_fill``, against 3 in release 1.2.
       The ``SKP<i>`` counts give the lanes' own actions and no longer the
       pins'.
     - a relaxation, to be stated in the interface document.

Prototype
---------

The prototype's RTL is runs/steering/round2_prototype.patch. It applies to
the sources of commit ``d29ebaf``, whose ``rtl/`` the present sources keep.

.. list-table:: RTL changes
   :header-rows: 1

   * - file
     - change
   * - ``rtmr_elastic.v``
     - x2 band 12/12 in place of the command match. Command register and
       queue removed, the command inputs stay on the port list unloaded.
       Read credit capped at 84 bits in x2 at 5 GT/s
   * - ``rtmr_lane.v``
     - none. No port of the lane changes, so ``signoff/lane.limits.toml``
       and the lane's locked pins are untouched
   * - ``rtmr_tx_encode.v``
     - x2 start at 5 GT/s four cycles after a stream's first word
   * - ``rtmr_deskew.v``
     - rewritten: slot flag arrays, set boundaries with deletion marks,
       candidates on every set, load limits, set numbers, step table,
       projected delays, undo and steps at the read, residue and slot steps,
       exits by set number. New inputs ``in_inserted``, ``in_fill0`` and
       ``in_fill1``; ``steered`` and the coordinator outputs go
   * - ``rtmr.v``
     - coordinator instances removed, lane command inputs tied low, deskew
       fed with both event bits and both fills

``rtl/rtmr_skp_coord.v`` is no longer instantiated. It stays in the tree
because the testbench's file list (``tb/files.f``) still names it, and goes
when that list drops it.

Runs
~~~~

The project's simulator ran every entry of the bench list of
``designs/rtmr.json`` as it stood then, with ``random_resets`` and
``earlier_return`` in the two ``resets`` entries, on the prototype (seed 1,
each entry from a full reset). The same list on release 1.2's rule (the RTL
of ``d29ebaf``) is given for comparison.

.. list-table:: Bench entries on the prototype
   :header-rows: 1
   :widths: 28 8 8 56

   * - entry
     - 1.2
     - prototype
     - first FAIL line on the prototype
   * - ``workload``
     - pass
     - pass
     -
   * - ``latency,stream_stop``
     - pass
     - pass
     -
   * - ``ppm_x1,ppm_x2``
     - pass
     - pass
     -
   * - ``skew``
     - pass
     - pass
     -
   * - ``resets,earlier_return,random_resets`` (seed 1)
     - fail
     - fail
     - ``random_resets``: ``80154.400 ns: tx lane 1 (from rx lane 3): data
       error with no gap before it, block 5778 expected kind 0, got kind 2
       (n 4)``. ``resets`` and ``earlier_return`` pass
   * - ``resets,random_resets`` (seed 2)
     - fail
     - fail
     - ``random_resets``: ``16370.400 ns: tx lane 2 (from rx lane 0): data
       error with no gap before it, symbol 5581 expected 083, got 13c``
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     - pass
     -
   * - ``deskew,lane_map_x2,repeat_return``
     - pass
     - fail
     - ``deskew``: ``36661.280 ns: DESKEW lane 0 delay 13 after the drain,
       expected 14.2 within 20.0 cycles``, then ``38540.000 ns: tx lanes 3
       and 2: SKP set 4920 has 1 and 0 units`` and ``40231.200 ns: tx lane 3
       (from rx lane 1): symbol 5762 expected 08e, got 1bc``
   * - ``registers,elastic_counts,repeat_return_10g``
     - pass
     - pass
     -
   * - ``polling_glitch,allow_10g,drain_levels``
     - pass
     - fail
     - ``drain_levels``: ``40182.400 ns: tx lane 3: no steady traffic from
       rx lane 1 after 5 GT/s, host +5,600 ppm, 17 cycles of skew, return 2
       of rx lane 1 (... 7.2 ns apart)``
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - pass
     - pass
     -
   * - ``load_stream,unpaired_10g,short_resets``
     - fail
     - fail
     - ``load_stream``: ``48784.480 ns: ... DESKEW 1e0d141b: a delay of
       lanes 0 and 1 grew while the pair drained``, then ``52832.800 ns: tx
       lane 3: no steady traffic from rx lane 1 ... 7.2 ns apart`` and ``the
       stream of running rx lane 0 broke or its delay left the rule when the
       pair loaded delay 23 with 30``. ``unpaired_10g`` and
       ``short_resets`` pass

Seven of the twelve entries pass on the prototype and nine on release 1.2's
rule, which fails ``short_resets`` on its fill check, ``unpaired_10g``,
``earlier_return`` and ``random_resets``. The prototype passes
``short_resets`` and ``unpaired_10g`` with their stimuli and bands
unchanged: every fill stays within 10 to 14 words through the three resets
and the running lane within 11 to 13 words for the 20 us out of range. The
wrong transmit block of ``earlier_return`` does not occur, because the new
rule has no drain and its delays move only at SKP units and empty slots.
Neither rule leaves the list passing.

What remains has four causes.

* Checks of the drain (``deskew``, ``load_stream``) follow release 1.2's
  rule. They are listed below with the text that replaces them.
* At 5 GT/s after a return at +5,600 ppm the pair stands 7.2 ns apart at
  the pins in ``drain_levels`` and ``load_stream``, against 6.4 ns. The
  timed gearbox start and the x2 credit cap brought ``short_resets`` and
  ``relearn_fill``, which showed 7.2 to 9.6 ns before them, within the
  bound. What is left is the
  running line's residue and the bits that a returning gearbox keeps from
  its old stream below a raw word (12 bits in one trace). Dropping those
  bits at a new stream's first word was tried and gave a symbol error in
  ``drain_levels`` where a gearbox had run empty in mid-stream, so it is not
  in.
* ``random_resets`` reports data errors without a gap on the returning
  lane's transmit lane. In the seed 1 case at 14.3 us (``random_resets``
  alone) the returning line opens at its paired marker a microsecond after
  its last old word and sends the paired SKP block and the data behind it in
  order, so the error lies between the test's view of the stream start and
  the line's, or in the stale bits above. It also fails on release 1.2's
  rule, and was left open with the trace. The fresh review places its
  cause in the gearbox's stale bits (SR3-4).
* ``deskew`` at 5 GT/s sends one set with a unit less on one lane after a
  re-measure with both lanes running, and a later symbol error may be a word
  dropped at the store's limit under the larger credit cap. Not diagnosed.

Testbench checks that follow release 1.2's rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - check
     - why it conflicts
     - section of the prototype's specification that replaces it
   * - ``check_deskew``: a delay that grows while the pair drains
       (``load_stream``, ``deskew``)
     - undos of deletions and common repeats raise a delay by one cycle
     - Deskew, Undo and common steps: delays move by one cycle a set in
       either direction
   * - ``check_deskew``: drain bound in sets, delays after the drain, 5 GT/s
       drains in groups of five, ``drain_steps``
     - there is no drain. Excess delay is taken off by common skips, one a
       set, and only while the later line is above the margin
     - Deskew, Undo and common steps; Floor and ceiling
   * - ``check_deskew`` and ``registers``: smaller delay never below the
       margin, ``DESKEW`` within the margin and 3 above
     - the later line stands at the margin after each set but may be one
       cycle below it for one set, and the margin at a load is ``29 - k``
       or ``30 - k`` at large skews
     - Floor and ceiling
   * - ``load_stream``: the running lane's delay must stay where the load
       left it, and the count of trials that leave a delay to drain
     - the running line's delay moves with its lane's undos and the common
       steps. No drain to count
     - Deskew, Undo and common steps
   * - ``FILL`` difference of a pair after training, bound 3 words
     - each lane holds its own band of 11 to 13 words, 4 words as on
       ``rxq_fill``
     - Steering in x2, pair alignment table
   * - ``check_skp_counter``: ``SKP<i>`` against the units at the pins
     - ``SKP<i>`` counts the lanes' own actions, and the pins show only the
       common steps
     - Steering in x2
   * - ``check_deferred_sets`` and the lone steering checks of the review
       cases (joint commands, lone commands, refused markers)
     - no commands and no refused markers remain
     - SKP insertion and deletion (x2 band), Deskew (every set a candidate)
   * - ``tb/files.f`` names ``rtl/rtmr_skp_coord.v``
     - the top no longer instantiates the coordinator
     - none

Cells and timing
~~~~~~~~~~~~~~~~

Synthesis ran once on the prototype in a scratch build folder, which is not
committed, with the lane views of release 2.0's first part copied in for the
top, and once more for the deskew and the coordinator alone under a
3.2 ns clock on ``clk`` with zero input and output delays. The figures are
synthesis estimates with ideal clocks and fan-out wire loads, before any
repair, and the SRAM view is the typical-only one. Release 1.2's figures
are those of release 2.0's first part, and its deskew and
coordinator were synthesized alone from commit ``d29ebaf``.

.. list-table:: Synthesis against release 1.2's rule
   :header-rows: 1

   * - block
     - release 1.2's rule
     - prototype
   * - top (``rtmr``), cells
     - 9,317
     - 14,369
   * - top, worst slack at SS
     - -3.9 ps
     - -155.9 ps
   * - lane (``rtmr_lane``), cells
     - 9,988
     - 9,764
   * - lane, worst slack at SS
     - -178.7 ps
     - -133.6 ps
   * - one deskew, cells (registers)
     - 2,404 (270)
     - 6,101 (964)
   * - one deskew alone, worst slack
     - -904.6 ps
     - -1,039.6 ps
   * - one coordinator, cells
     - 867
     - removed

Two deskews grow by about 7,400 cells and the two coordinators go (about
1,700), which is the top's growth of 5,050. The first round had estimated
3,000 cells a deskew. The flag arrays and their 32-way selects, the
projected delays and the step table take the difference. The lane loses
its command queue. The deskew alone is 135 ps worse than release 1.2's
under the same constraint, and the top's worst slack falls by 152 ps. The
synthesis report gives no path, so the estimate only points at the deskew's
read-side plan (flags, step table and set number into the read address and
the delay), which is the one new deep cone. Registering the plan of the next
slot one cycle ahead, which the flags allow because they are written at
least one cycle before they are read, is the next step. No path runs from
the SRAM output to its read address (SR2-10).

Not reached
~~~~~~~~~~~

No reviewer had read the second round when these runs were taken. The fresh
review is runs/steering_2_0_review2.rst. The spread of the two lanes'
actions on which the k = 28 figures rest (one unit) was not measured in the
runs. Equivalence, layout, sign-off, the lane's views and ``make
check-views`` were not run on the prototype. The sign-off command's bench
check (``--only bench`` on the top, on the prototype) gives the same five
failing entries with the same first FAIL lines as the project's simulator,
and ``FIGURE lane_bits_per_cycle 32`` and ``FIGURE x1_latency_cycles 12``.
It read a pending list written for an earlier state of the prototype, so the
``drain_levels`` entry counted as a plain failure and the ``u3`` entry's row
as one to remove. The prototype's pending rows are not in
``signoff/pending``, since the rule is not in the RTL. The deskew probe of
the testbench (``tb/rtmr_tb_deskew_probe.sv``) ran on ``random_resets`` seed
1 and found no read of an unwritten or just-written address (oldest word
read 31 cycles after its write).
