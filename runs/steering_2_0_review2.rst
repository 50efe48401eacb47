Review of the x2 SKP steering rule, second round
================================================

This record holds a review of the second round of release 2.0's x2 steering
rule (x2 SKP steering for release 2.0, second round) and of its prototype in
the RTL (runs/steering/round2_prototype.patch, against commit ``d29ebaf``).
The review read the record, the sections of the prototype's specification
(runs/steering/round2_specification.patch) on SKP insertion and deletion,
set numbering, the gearbox, deskew, steering in x2 and Known limitations,
and the prototype's ``rtl/rtmr_deskew.v``, ``rtl/rtmr_elastic.v``,
``rtl/rtmr.v`` and ``rtl/rtmr_tx_encode.v``. It worked the first round's
cases, ``k = 28`` at both rates and both signs of 5,600 ppm, and the cases
named below, on paper and in the simulator.

The runs used the bench list of ``designs/rtmr.json`` as it stood then, a
scratch copy of the testbench with two added tests, a copy of
``rtmr_deskew.v`` with display statements (each load, each candidate pair
that does not load, each lone exit, each residue beyond 8 bits and each undo
or step that the ends of the line drop), a monitor of each transmit
gearbox's level with the arriving word, and for SR3-4 a copy of
``rtmr_tx_encode.v`` with one change. None of these copies is committed. The
runs took the prototype's RTL as the patch holds it. ``review_resets`` in
the copy trains both pairs in x2 with 28 cycles of line skew (rx lanes 1 and
2 later), the host pair at +5,600 ppm and the connector pair at -5,600 ppm,
and resets rx lanes 1 and 3 together 24 times for the minimum length plus 0
to 148 ns, with recovery windows on their transmit lanes only.
``review_long`` holds the same skew for 200 us without resets. Each row
below says whether a run showed the fault or the case was worked on paper.

Six serious rows stand (SR3-1 to SR3-6), so the rule does not go into the
RTL as it is.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 8 55 30

   * - id
     - severity
     - failing case
     - suggested fix
   * - SR3-1
     - serious
     - The 5 GT/s x2 gearbox passes its limit of 112 bits (a store of 96
       bits and a raw word) and drops a word whole. The record leaves the
       store's extremes to ``drain_levels``, which prints none, and states a
       residue within 8 bits either way. With the start four cycles after a
       stream's first word, the store plus the credit stands at the credit
       of that word's read plus 64 bits, plus the bits left from an earlier
       stream (SR3-4) and the residue, and the x2 cap lets the credit reach
       84 bits, so the sum can reach 148 bits before the other two terms.
       ``allow_10g`` (bench entry 10) drops 20 words on all four transmit
       lanes between 12.40 and 12.46 us, at levels of 120 to 136 bits with
       the arriving word, in a 5 GT/s x2 link training, where no sink checks.
       ``deskew`` (entry 8) drops a word on tx lane 3 at 40,212 ns at 116
       bits, just after the host's line 1 took its residue from 8 to 12
       bits, and prints ``FAIL 40231.200 ns: tx lane 3 (from rx lane 1):
       symbol 5762 expected 08e, got 1bc``. ``random_resets`` with two
       rounds of four trials drops 4 to 7 words in each of seeds 1, 2, 4, 5,
       6 and 7 at 114 to 120 bits, 12 of the 32 followed within 60 ns by a
       data error on that transmit lane. The residue reaches +12 and -12
       bits in all six (a +8 slot after +4, or -4 in two slots in a row)
       and +20 bits where a marker is filled in place. With the stale bits
       of SR3-4 cleared, the drops after returns go (seed 2 from 5 to 0),
       and those of the training start stay (23).
     - Derive the store's maximum and minimum under the timed start and the
       84-bit cap with the residue's real range, and make them fit, for
       example by a start at four cycles or at a level, whichever comes
       first, or by a 5 GT/s store as wide as the 10 GT/s one (128 bits).
       Take a slot step before a set's second unit where the residue would
       pass 8 bits. Let ``drain_levels`` print the largest level with the
       arriving word and fail above 112 bits, and let the probe count
       dropped words in every run.
   * - SR3-2
     - serious
     - A 5 GT/s common skip of a set that its lane inserted sends the copy.
       The skip reads the address behind the marker in the marker's slot,
       and at 5 GT/s that address holds the lane's copy, so the copy leaves
       the line while the projected delay counts both the skip and the
       undo. In ``deskew`` after the re-measure at 37.8 us, rx lane 1
       writes set 4920's marker at 38,455.6 ns with its fill at 8 (an
       insertion, copy at the next address), rx lane 0 deletes the set
       (mark at 38,465.2 ns), and the step is a skip (projected 14 against a
       margin of 13). At 38,513.2 ns line 1 skips the marker by reading
       address 4, the copy, and sends it at 38,516.4 ns. Line 0's mark and
       skip cancel, so it sends nothing: ``FAIL 38540.000 ns: tx lanes 3
       and 2: SKP set 4920 has 1 and 0 units``. The line's projected delay
       stays one below its delay afterwards. The 10 GT/s skip already skips
       two words where the next one is the copy.
     - At 5 GT/s skip the marker and the copy together where the next slot
       holds the lane's copy and the set has no repeat (the floor of 2
       cycles covers the read). Say so in Operations of a line in a set, and
       add a 5 GT/s run in which the two lanes of a pair act in opposite
       directions on one set while a skip is decided.
   * - SR3-3
     - serious
     - 5 GT/s, ``k = 28``, +5,600 ppm: the earlier line at 30 cycles keeps a
       residue of +20 bits for more than one set, the lines' exits drift 3
       cycles apart, and the pair restarts with both lanes running. In
       ``review_resets`` at 5 GT/s the host pair loads at 30 and 2 cycles.
       Both lanes delete set 10, and at its decision (35,693.2 ns) the
       earlier line projects 31 and the later line 2, so neither a skip
       (``m - 1 = 1``, below the floor of 2) nor a repeat is allowed. At
       35,703 ns the earlier line fills the marker into the deleted set's
       empty slot (residue +20). At 30 cycles no slot step may raise the
       line, so the residue stays at +20 for 1.4 us, and the
       line's projected delay stays at 31 against 30, since the filled
       marker carries no correction. Sets 12 and 13 leave the two lines 3
       cycles apart (lone exits at 36,388 and 36,397 ns and at 37,063 and
       37,072 ns), the pair leaves the deskewed state at 37,072 ns, measures
       again with both lanes running and restarts at 37,722 ns (30 and 4 to
       30 and 2). The restart cuts both running streams: ``FAIL 37737.600
       ns: tx lane 3: gap in the transmit stream`` (more than twenty
       lines), ``FAIL 37745.600 ns: tx lane 2 (from rx lane 0): symbol
       19034 expected 02b, got 03e``, and a word dropped on tx lane 3 at
       37,760 ns (116 bits). The record's k = 28 table gives "up to 20 bits
       of residue in E for one set". In ``review_long`` (200 us, no resets)
       the same line fills a marker in place four times without a failure.
     - Keep the 5 GT/s ceiling of the steps at 29 and load ``k`` up to 27
       (the second round's first text had 29 and 26), or let the step of a set
       whose earlier line stands at 30 with a pending deletion be a skip
       whenever the later line is at 3 or more, and give a filled marker a
       correction of -1 in the projected delay. State the largest ``k`` at
       5 GT/s with the bound on the residue that it leaves, and add
       ``review_resets``-like returns at 28 cycles and 5 GT/s to a bench
       entry.
   * - SR3-4
     - serious
     - In x2 a transmit gearbox whose stream ends keeps the bits below a
       raw word (up to 31 at 10 GT/s, 15 at 5 GT/s) and sends them in front
       of the next stream, which then follows them without a gap.
       ``random_resets`` seed 3 (10 GT/s, -5,600 ppm): tx lane 3 stops
       inside block 1223 at 16,196 ns when rx lane 1 is reset, sends the
       last bits of block 1223 at 17,469.6 ns, which the sink completes, and
       the paired SKP block follows at once: ``FAIL 17488.000 ns: tx lane 3
       (from rx lane 1): data error with no gap before it, block 1224
       expected kind 1, got kind 2 (n 4)``. At 5 GT/s the stale bits end a
       symbol and the next symbol is the new stream's. All 12 data errors
       without a gap in ``review_resets`` at 10 GT/s have this form. The
       stale bits also move a returning lane against its partner at the
       pins, which is the 7.2 ns of ``drain_levels`` and ``load_stream``
       against 6.4 ns (SR2-13), and they add to the store of SR3-1. A
       scratch change that clears the store after seven cycles without a
       word in x2 makes ``random_resets`` seed 3 pass, takes seed 2 (two
       rounds of four trials) from 12 failures to 1, makes
       ``polling_glitch,allow_10g,drain_levels`` pass and removes the
       7.2 ns line of ``load_stream``. In ``review_resets`` at 10 GT/s it
       removes the 12 stale-bit errors. The three data errors left there
       follow SKP blocks 1800, 4640 and 6080 that the receive reset cut at
       the source and that the sink joins to the new stream's SKP block,
       and the gaps of the restarts (SR3-5) stay.
       The record leaves these failures open as a matter of the testbench.
       They are in the design.
     - End a stream in the gearbox: in x2, after seven cycles without a
       word (the deskew's own end of a stream), send the bits left in one
       last raw word padded to its width, then clear the store and the
       start timer, so that every stream starts from an empty store. This
       is inside ``rtmr_tx_encode.v`` and changes no lane port. Padding
       rather than dropping keeps a whole last symbol, which the scratch
       change did not (one 5 GT/s error of that kind was left).
   * - SR3-5
     - serious
     - The second round does not remove the cause of the wrong transmit
       block (TR-7). A restart still cuts the running lane at its read
       position and clears ``present``, and the running lane starts again
       at the first set that leaves after the restart arms, which can be
       its paired marker ``d + 1`` cycles later, less than its gearbox
       holds. ``random_resets`` seed 6, two rounds of four trials, 5 GT/s:
       at 14,788.4 ns the host pair restarts with the running rx lane 1
       going from 10 to 6 cycles. Its line drops the words between its read
       address 25 and its paired marker at address 4, and tx lane 3 shows a
       gap only because its gearbox ran dry for 21 ns, followed by a stale
       symbol (SR3-4): ``FAIL 14836.000 ns: tx lane 3 (from rx lane 1):
       data error with no gap before it, symbol 7463 expected 1bc, got
       13c``. At 10 GT/s restarts happen at ``k = 28`` too:
       ``review_resets`` restarts the host pair twice in 24 returns (at
       162,868 and 181,770 ns), each time with the running rx lane 0 at 28
       cycles and the returning lane 28 cycles later (``d_R = 0``), and
       after the second the running tx lane 2 leaves a gap of 8
       ``tx_clk`` cycles. Worked on paper, the wrong block's own geometry
       remains: 10 GT/s, ``k = 24`` (later line at 5, earlier at
       29), the earlier lane returns 2 to 4 cycles earlier (age 26 to 28,
       ``d_R`` 31 to 33), the pair restarts with the running lane going
       from 5 to 3, 2 or 1, and at 1 its paired marker leaves 2 cycles
       after the load, which the gearbox's 60 to 64 bits bridge. The
       10 GT/s re-measure with both lanes running still clears the presence
       bits (Known limitations call it a break), which cuts a block in the
       same way. ``earlier_return`` passes on the prototype only because
       under the x2 band rx lane 1 never reaches the 14 words that trigger
       its trial (``rx lane 1 did not reach 14 words, reset at 13``), and
       at ``k = 28`` the running later line stands at 1, where a return of
       the earlier lane either keeps the delay or does not load.
     - Take the finishing rule of the wrong block's record (a running lane
       cut by a restart keeps its old delay up to its next first word, and
       the restart arms after it) for restarts and for the 10 GT/s
       re-measure, or a restart that always waits out the running
       gearbox. Give ``earlier_return`` a trigger that the x2 band reaches
       and a 10 GT/s trial at 24 to 26 cycles with the earlier lane
       returning 2 to 4 cycles earlier.
   * - SR3-6
     - serious
     - 5 GT/s, ``k = 28``, -5,600 ppm: a returning earlier lane can wait far
       beyond the recovery window to pair. With the later line at the floor
       of 2 and the earlier at 30, a return 1 or 2 cycles off gives an
       offset of 29 or 30, where the returning lane would need 31 or 32
       cycles and a restart would leave the later line below the floor, so
       the candidate is dropped and the pair waits for the fills to move.
       In ``review_resets`` at 5 GT/s the connector pair's rx lane 3 (the
       earlier lane) ends its stream at 28,141 ns. Six candidates in a row,
       from 29,232 to 32,653 ns, come 29 or 30 cycles apart and are
       dropped, and the pair loads at 33,332 ns at 28 cycles, 5.2 us after
       the break: ``FAIL 33600.800 ns: tx lane 1: no steady traffic from rx
       lane 3 after review reset trial 2``. Deskew states 2.3 us for a
       return, and Known limitations name only a line skew that stands at
       29 or 30 cycles.
     - Keep room for the return spread at a load (at 5 GT/s a largest
       ``k`` of 26, or a margin that covers 2 cycles above the earlier
       line), or state the wait with its bound in Known limitations and the
       recovery window of the Test plan. Add such a return to a bench
       entry.
   * - SR3-7
     - minor
     - The 10 GT/s ``k = 28`` table rests on the two lanes' own actions
       differing by at most one unit from the load on, which is not derived.
       A returning lane starts at 12.0 words while its running partner
       stands at 12.9 to 13.9 before each marker at +5,600 ppm, so their
       fill difference can move by up to about 2.9 words after the load,
       and their actions by 2. With the later line at 1 the earlier line
       then needs 31. The line-end clamp (``gens`` set to 0 past 30
       cycles) drops the undo, and the floor clamp (``skip_count`` set to 0
       above the delay) drops a copy's skip at 0 cycles, both without a
       correction of the projected delay, so the pair leaves that set one
       unit apart and the projection stays one off. Worked on paper. In
       ``review_resets`` the largest delay difference was 29 and no clamp
       fired, but the later line reached 0 at -5,600 ppm (connector rx lane
       2 at 0 to 2 cycles, rx lane 3 at 27 to 30), where the table says 1.
     - Measure the spread of the lanes' actions and the delay difference in
       the runs, and fail on any clamp in the probe. Either derive the
       one-unit bound or load ``k = 28`` only with the earlier line at 28.
       Correct the table's least delay at -5,600 ppm to 0.
   * - SR3-8
     - minor
     - The projection leaves out the events of later sets only up to three
       sets ahead (``set_events``, four entries indexed by two bits). Where
       the earlier line writes four or more sets before the later line
       writes set ``s``, as with five or more 10 GT/s SKP blocks of
       ``n = 1`` back to back at ``k`` of 10 cycles or more, the entries
       wrap and set ``s``'s projection counts later sets' events. The answer
       to SR2-10 (c) covers the step table only. Worked on paper. The bench
       sends at most two blocks back to back, where the window holds (the
       ``skew`` run's back-to-back phase passes).
     - Index the set events by the full set number (16 or 32 entries), or
       state that at most four sets may arrive within ``k`` cycles.
   * - SR3-9
     - note
     - The synthesis estimate of the top falls from -3.9 ps to -155.9 ps
       at SS and names no path. A static timing run of the same netlist
       (the prototype's RTL, SS libraries, the flow's constraints, ideal
       clocks, no wire load) finds the deskew's deepest cones within the
       cycle: the read address (``write_address`` through the 32-way flag
       selects and the slot plan to ``raddr_in``) arrives at 2,254.5 ps,
       slack +799.5 ps, and the projection (``rxq_word`` through the marker
       compare, projected delays and decision to ``final_delay``) takes
       2,647.5 ps of cells, slack +426.5 ps. No SRAM output reaches a read
       address. The -155.9 ps therefore lies outside these cones or in the
       wire loads, and the deskew's SS timing is not yet known.
     - Find the failing path of the synthesis estimate before layout, and
       time the read-address cone, 45 cells deep, with wire loads.
   * - SR3-10
     - note
     - The answers to SR2-6 and SR2-11 state a residue within 8 bits, and
       the prototype's specification (Steering in x2) states that the residues add at
       most half a cycle. Runs show +12, -12 and +20 bits (SR3-1, SR3-3).
       The interface document still describes release 1.2's x2
       (``ctl_x2`` turns the fill band off and flushes a command queue, and
       the elastic buffer takes the coordinator's commands in x2), and it
       states neither the fill difference of 4 words nor that ``SKP<i>``
       counts the lanes' actions and not the pins' (SR2-15).
     - Correct both sections once SR3-1 and SR3-3 are fixed, and update
       the interface document.

Rows of the first round
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - row
     - answer
     - review
   * - SR2-1
     - correct
     - Every set, a deletion mark too, is a candidate (``candidate0`` and
       ``candidate1`` take the set flag of a mark), and ``short_resets``,
       which needs it, passes.
   * - SR2-2
     - correct at 10 GT/s, not at 5 GT/s
     - At 10 GT/s the earlier line stood at 27 to 30 in every run. At
       5 GT/s the ceiling of 30 with ``k = 28`` fails (SR3-3), and a
       return at ``k = 28`` can wait 5.2 us to pair (SR3-6).
   * - SR2-3
     - incomplete
     - The floor holds for steps, but the later line reaches 0 at 10 GT/s
       and -5,600 ppm, and the floor and end-of-line clamps drop undos
       without a correction (SR3-7).
   * - SR2-4
     - correct
     - The restart counts deletion marks (``left_bound``). The restart's
       cut of the running lane remains (SR3-5).
   * - SR2-5
     - correct
     - Exits pair by read number within two cycles. The ``skew`` run's
       back-to-back 10 GT/s blocks and 5 GT/s sets 18 symbols apart pass.
   * - SR2-6
     - not correct
     - The residue leaves the window of -8 to 8 bits (SR3-1, SR3-10), and
       at +20 bits the exits drift 3 cycles apart (SR3-3).
   * - SR2-7
     - correct
     - A slot step takes only a slot without a word, a set flag or a
       deletion event, and a skipped empty slot needs a plain slot behind it.
   * - SR2-8
     - correct, with gaps
     - The projection includes the announced action. The filled marker,
       the clamps and the 5 GT/s skip with a copy leave it one off
       (SR3-2, SR3-3, SR3-7).
   * - SR2-9
     - stated
     - Known limitations state the lone exits and the re-measure. The
       10 GT/s re-measure still clears presence bits (SR3-5).
   * - SR2-10
     - structure correct
     - Flags in flip-flops, a step table of 32 entries, and no path from an
       SRAM output to a read address. A deskew is 6,101 cells against the
       first round's estimate of 3,000. The projection window is four sets
       (SR3-8), and SS timing is open (SR3-9).
   * - SR2-11
     - not answered
     - The extremes are not derived, and the store's limit is passed (SR3-1).
   * - SR2-12
     - stated
     - Known limitations state the unequal tail of up to ``d + 1`` cycles.
       No further fault was found on paper.
   * - SR2-13
     - not answered
     - The 7.2 ns comes from the stale bits of a returning gearbox (SR3-4),
       which the scratch change removes.
   * - SR2-14
     - stated
     - Known limitations name line errors on a 10 GT/s SKP word.
   * - SR2-15
     - stated in the specification
     - The interface document is not updated (SR3-10).

Cases worked
------------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - case
     - how
     - result
   * - short receive resets, 5 GT/s, +5,600 ppm (``short_resets``)
     - bench entry 12
     - no fault, passes with its stimulus and bands
   * - short and long receive resets at 10 GT/s, both signs, 28 cycles
     - ``review_resets`` 10 GT/s
     - SR3-4 on every return, restarts of SR3-5, earlier lines at 27 to 30,
       later lines at 0 to 3, delay difference at most 29, no clamp
   * - short receive resets at 5 GT/s, both signs, 28 cycles
     - ``review_resets`` 5 GT/s
     - SR3-1, SR3-3, SR3-4, SR3-6
   * - reset of the lane with the larger delay
     - ``review_resets`` (rx lane 3 of the connector pair)
     - as the two rows above
   * - repeated returns without training
     - 24 returns a rate
     - no accumulation at 10 GT/s, SR3-3 at 5 GT/s
   * - return within a close group of sets, 5 GT/s
     - ``random_resets`` seeds 2, 4 and 6
     - pairing on marks works, SR3-1 and SR3-4
   * - pair with no partner in range (FR-16)
     - ``unpaired_10g``
     - no fault, passes
   * - x2 entry and exit
     - paper
     - no fault. Both lanes are held until the first load, which needs 72
       quiet cycles, so no announced action from before the entry reaches a
       decision, and on exit the lines are bypassed with no command in
       flight
   * - reset between a step's decision and its read
     - paper
     - no fault beyond the tail stated for SR2-12. A decided step stays in
       the table until the next load clears it
   * - back-to-back 10 GT/s SKP blocks with ``n = 1``, and ``n = 7``
     - ``skew`` and paper
     - no fault for two blocks back to back. SR3-8 for five or more
   * - close 5 GT/s groups
     - ``skew``, ``random_resets``
     - no fault in pairing or exits. SR3-1 and SR3-2
   * - line error on a marker
     - paper
     - the re-measure that follows takes the path of SR3-5
   * - 5 GT/s set repeated by the lane and undone
     - ``deskew``
     - SR3-2 where the set also takes a common skip
   * - ``k = 28``, 10 GT/s, +5,600 and -5,600 ppm
     - ``review_long`` 200 us, ``review_resets``, paper
     - passes 200 us without resets (delays 29 to 30 and 1 to 2). SR3-7 on
       paper
   * - ``k = 28``, 5 GT/s, +5,600 ppm
     - ``review_long``, ``review_resets``
     - passes 200 us without resets with four markers filled in place.
       SR3-3 with resets
   * - ``k = 28``, 5 GT/s, -5,600 ppm
     - ``review_long``, ``review_resets``
     - passes 200 us without resets (later line at 1 to 2, earlier at 29
       to 30). SR3-6 with resets
   * - restart and load cut of the running lane (wrong transmit block)
     - ``random_resets`` seed 6, ``review_resets``, paper
     - SR3-5
   * - gearbox bounds (store plus credit)
     - ``deskew``, ``random_resets``
     - SR3-1
   * - the deskew's SS paths
     - static timing of the prototype's netlist
     - no SRAM output to a read address, SR3-9
   * - x1 path
     - ``latency,stream_stop``, ``ppm_x1``
     - no fault, both pass

Bench list on the prototype
---------------------------

The twelve entries of ``designs/rtmr.json`` ran in the simulator on the
prototype with the deskew probe built in (seed 1 unless the entry names
one). The first failing line of each failing entry is the same as in the
record of the second round. The probe found no read of an unwritten or
just-written address in any entry.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - entry
     - result
     - first FAIL line, and the row that explains it
   * - ``workload``
     - pass
     -
   * - ``latency,stream_stop``
     - pass
     -
   * - ``ppm_x1,ppm_x2``
     - pass
     -
   * - ``skew``
     - pass
     -
   * - ``resets,earlier_return,random_resets`` (seed 1)
     - fail
     - ``80154.400 ns: tx lane 1 (from rx lane 3): data error with no gap
       before it, block 5778``, SR3-4
   * - ``resets,random_resets`` (seed 2)
     - fail
     - ``16370.400 ns: tx lane 2 (from rx lane 0): data error with no gap
       before it, symbol 5581``, SR3-4 and SR3-1
   * - ``u3,warm_reset,joint_flush,relearn_fill``
     - pass
     -
   * - ``deskew,lane_map_x2,repeat_return``
     - fail
     - ``36661.280 ns: DESKEW lane 0 delay 13 after the drain``, a check of
       release 1.2's drain, then SR3-2 and SR3-1
   * - ``registers,elastic_counts,repeat_return_10g``
     - pass
     -
   * - ``polling_glitch,allow_10g,drain_levels``
     - fail
     - ``40182.400 ns: tx lane 3: no steady traffic from rx lane 1 ...
       7.2 ns apart``, SR3-4. ``allow_10g`` drops 20 words unseen (SR3-1)
   * - ``return_fill,fill_gap,lane_resets_x2,pair_restart``
     - pass
     -
   * - ``load_stream,unpaired_10g,short_resets``
     - fail
     - ``48784.480 ns: ... a delay of lanes 0 and 1 grew while the pair
       drained``, a check of release 1.2's drain, then the 7.2 ns of SR3-4

Not reached
-----------

The Verilator build of the sign-off bench, equivalence, layout timing and
the lane's views were not run. No run put a line error on a marker. The
spread of the lanes' actions behind SR3-7 and the back-to-back groups of
SR3-8 were worked on paper only. The scratch change of SR3-4 was run on
the entries and tests named there, not on the whole list, and it is a test
of the cause, not a reviewed fix. The cells and the SS timing of the fixes
proposed here are not estimated.
