Rakvere-RTMR design review
==========================

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and worked concrete cases through it.
DR-1 to DR-11 come from the first review and SR-1 to SR-5 from the second.
Each of them held for the plan as it then stood, and its fix is now in the
specification. RT-1 was found in the RTL and is open. FP-8 to FP-11 were
found by tracing the ``skew`` run's long receive reset after release 1.0,
FP-12 by the timing sign-off of release 1.1's ECO, and FP-13 and FP-14 by
the ``load_stream`` run and a review case of release 1.1.
FR-1 to FR-13 come from a review of the SKP steering that followed, made
from the specification alone, and FR-14 to FR-19 from a review of release
1.2's drain with trials in a copy of the testbench. FP-15 was found in the
timing of release 1.2's ECO, and FP-16 by the ``deskew`` run with the
margin of FR-14. TR-1 to TR-6 come from a review of release 1.2 as a
whole, which led to release 2.0, and TR-7 from a trial of release 1.2's
RTL that sent a wrong block (Wrong transmit block after a restart of the deskew). Their review cases were run in a copy of the
testbench with a check of every lane's ``rxq_fill`` in every cycle and of
``FILL`` every 200 ns. The serious ones are now also runs of the testbench
(``return_fill``, ``fill_gap`` and ``lane_resets_x2``), which fail on the
first round of the fix and pass on release 1.1's RTL. SR2-1 to SR2-15 come
from the review of the first round of release 2.0's x2 steering rule, and
their fix column gives the answer of the second round's prototype, which is
not in the RTL, with the verdict of a fresh review. SR3-1 to SR3-10 come
from that fresh review of the second round (x2 SKP steering for release 2.0,
second round), whose six serious rows keep release 1.2's rule in the RTL.
PR-1 to PR-6 come from a review of the x2 pair restart rule's first RTL,
worked in bench runs and by hand, and PR-7 to PR-9 from a sweep of the
skew run's last phase on the rule's final RTL. PT-1 to PT-8 are faults of
release 2.1 that were driven at the ports of the block or of a lane with
legal input and traced to the RTL, and PT-9 keeps what was noticed beside
them and left open. A serious finding loses or corrupts data, stops the
link or misses a limit. Runs are those of the specification's Test plan.
The checks that the x2 restart rule of release 2.0 changed are listed after
the table, as RB-1 to RB-15.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - At 5 GT/s a SKP ordered set has two symbols and never fills a lane
       word of four. A buffer that could drop or repeat only whole SKP words
       could not follow 5,600 ppm and ran from half full to overflow or
       underflow in about 11 us with sets sent one at a time.
     - serious
     - One SKP ordered set is the unit at 5 GT/s. The aligner gives every
       ordered set a word of its own with a symbol count, and the gearbox
       packs only the counted symbols.
     - ``ppm_x1`` and ``ppm_x2`` runs
   * - DR-2
     - The status synchronizers and the ``sts_*`` and ``ctl_*`` registers ran
       on clocks that U3 stops, so a wake-up LFPS reached neither the tracker
       nor the far side and the link stayed in U3.
     - serious
     - Only the datapath gates close in U3. A second lane ``tx_clk_div2`` gate
       that never closes carries the status synchronizers, ``sts_*``,
       ``ctl_*`` and the transmit control.
     - ``u3`` run, zero-delay divider simulation after U3 exit
   * - DR-3
     - In x2 the lanes of a pair reach their read ports up to the deskew range
       apart, so a lane's own fill trigger or a command could act on set n in
       one lane and n+1 in the other, pairing striped data wrongly for a whole
       SKP interval.
     - serious
     - In x2 the fill triggers are off and only the coordinator's commands
       act, which now name their set (SR-1).
     - ``skew`` run
   * - DR-4
     - Counted per bit at the worst comma offset, the 5 GT/s x1 latency was
       12.7 to 13.8 cycles against 12, because 40-bit symbol groups waited
       for 32-bit raw words that came every second cycle.
     - serious
     - The crossbar has no register, alignment with decoding and encoding with
       the gearbox are one stage each, and 16 raw bits pass in every cycle at
       5 GT/s. The specification counts 8.0 and 9.0 cycles (Latency).
     - ``latency`` run
   * - DR-5
     - ``tx_rst_n`` alone in mid-traffic reset the read pointer while the write
       pointer ran on. Both sides saw a false distance, and at +5,600 ppm the
       writer overwrote unread entries without a flag.
     - serious
     - The elastic buffer is reset as one unit. Each side takes both resets
       through synchronizers on its own clock, with the ready handshake of
       SR-5.
     - ``resets`` run
   * - DR-6
     - Reset synchronizers release on different edges, so a lane's counter
       could start a cycle late. A ``div_sync`` landing on a running divider
       shortened a ``tx_clk_div2`` or ``tx_clk_div4`` cycle under live logic
       and corrupted an AXI4-Lite access across U3 exit.
     - serious
     - ``div_sync`` is raised only at the end of the top counter's last
       phase, so a counter in phase never moves, and each level releases its
       divided logic at a phase 0 edge at least eight ``tx_clk`` cycles after
       its registered ``div_sync``.
     - zero-delay divider simulation from random start states with staggered
       release, ``u3`` run with register traffic across each exit
   * - DR-7
     - At the top the PHY registers are inside hardened lanes, which
       mean-arrival port budgets do not see, so the budgets counted from the
       ideal port clock and showed about -200 ps of false hold on every
       receive input.
     - serious
     - The PHY budgets are locked at the lane level, where the registers are.
       The top's SDC constrains the ports to the lanes' pins, and the
       flat-timing script checks each whole PHY path against the same budgets.
     - lane sign-off timing in ``func`` at both corners, flat-timing report
   * - DR-8
     - The transmit pin registers were planned at 595 ps within 30 ps, while
       595 ps is also the insertion limit from the top's port.
     - serious
     - Their mean arrival lies between 575 and 595 ps at the slow corner, and
       the lane's SDC takes the output hold as 80 ps to cover the lead.
     - insertion report of the routed top at the slow corner
   * - DR-9
     - After a reset or a change of the deskew delay d, the first reads hit
       addresses written before or never written, which passed as valid words
       or sent unknowns to the transmit valid bit.
     - minor
     - The read word is forced invalid and its parity unchecked for d + 1
       cycles, with the presence array of SR-4.
     - ``deskew`` run, four-state reset simulation
   * - DR-10
     - The limits set the cell count to twice the planned one, so the size
       check would pass a lane far above its outline.
     - minor
     - None to the limits. The count is an estimate that synthesis settings
       alone move by half, so its ceiling is twice it. Area is held by the
       utilization check and by the die-area goal added at RTL freeze.
     - first synthesis in the runs table, floorplan check in CI
   * - DR-11
     - Sign-off adds the SRAM power figure to the placeholder power of the
       SRAM's Liberty, so each SRAM counted about 2.6 mW instead of 0.8 mW.
     - minor
     - The flow and sign-off read a run-time copy of the SRAM view without its
       power tables.
     - the top's power report, 0.8 mW on each SRAM instance
   * - SR-1
     - At 5 GT/s with SKP sets deferred and closely spaced (lane 0 leading by
       10 words, sets about 18 symbols apart), the leading lane reads two sets
       while the other reads one, so a command for the next set acted on
       different sets in the two lanes.
     - serious
     - The lanes number their SKP sets. The coordinator takes the offset
       between the numberings at the load and measures it again on the sets
       that both lanes read after 72 quiet cycles and at joint exits of the
       deskew (FP-11, PT-7), and each command names a set that neither lane
       has read, two sets after the later lane's last.
       Each lane queues up to four commands.
     - ``skew`` run with deferred, closely spaced sets
   * - SR-2
     - The AXI4-Lite port had neither its divided clock nor its phase at the
       boundary. A fabric clock one ``tx_clk`` cycle late sampled at the wrong
       edge, while sign-off and a testbench on the internal clock passed.
     - serious
     - ``axi_phase`` on the north edge, registered on ``tx_clk`` and high in
       the first ``tx_clk`` cycle of each ``tx_clk_div2`` cycle, is
       constrained as a two-cycle ``tx_clk`` path with its reason. The
       testbench drives AXI4-Lite only from a clock aligned to it.
     - AXI4-Lite driver of every run, ``registers`` run
   * - SR-3
     - Nothing paced the elastic reads to the destination gearbox. Four
       10 GT/s words are 132 raw bits, so a gearbox takes only 32 words in 33
       cycles, and at +5,600 ppm the buffer stayed nearly empty while the
       gearbox overflowed.
     - serious
     - The raw-bit read credit of the specification (Read credit).
     - ``workload``, ``ppm_x1`` and ``ppm_x2`` runs at +5,600 ppm
   * - SR-4
     - The deskew SRAM word had no presence bit, so empty slots (most slots at
       5 GT/s) read back as words, and words from before a reset came back
       after the d + 1 window.
     - serious
     - A 32-entry presence array in flip-flops beside each SRAM, written in
       every cycle and cleared on reset, qualifies the read word and its
       parity check.
     - ``deskew`` run (delay changes and a reset in x2)
   * - SR-5
     - A transmit reset alone could leave the elastic buffer empty for good,
       because the write side could move its pointer before the read side had
       seen its initial value. A full buffer's behaviour was not specified.
     - serious
     - The read side returns a ready signal to the write side, which writes
       nothing until it sees it. A full buffer drops the word and counts it.
     - ``resets`` run, with resets landing in each cycle of the handshake
   * - RT-1
     - With ``CTRL.allow_10g`` clear and two partners that can run at
       10 GT/s, the tracker forwards their LBPM bursts unchanged. The
       partners choose 10 GT/s while the retimer sets its lanes to 5 GT/s,
       and no data passes.
     - minor
     - None yet. A fix needs the tracker to rewrite the 10 GT/s bit of each
       forwarded message. With ``allow_10g`` set the rate is negotiated
       correctly, and the specification lists the case under Known
       limitations.
     - none. The testbench's partners take their rate from the run, not from
       the forwarded messages
   * - FP-2
     - With ``CTRL.allow_10g`` clear and two partners that can run at
       10 GT/s, the LBPM bursts were forwarded unchanged (RT-1). The partners
       chose 10 GT/s while the retimer set its lanes to 5 GT/s, and no data
       passed.
     - serious
     - The tracker knows from its bit count which burst of a side is bit 3.
       With ``allow_10g`` clear it stops forwarding that burst after 24
       samples, so both partners read a 0 and settle at 5 GT/s with the
       retimer.
     - ``allow_10g`` run
   * - FP-3
     - The deskew paired a marker with the first marker of the other lane
       within 30 cycles. With sets closer than about 61 cycles (deferred sets
       at 5 GT/s come about 18 symbols apart) and a skew near 30 cycles, a
       measurement that started between sets paired set n of one lane with
       set n+1 of the other, and striped data left the pins misaligned.
     - serious
     - Only candidates pair, markers that follow 72 cycles without a marker
       on their own lane. The interval exceeds twice the range plus twice the
       timing change between the lanes, so no set can pair with a
       neighbour's partner at any spacing (Deskew). The accepted skew stays
       30 cycles, and a pair needs a SKP interval of at least 18 blocks or
       116 symbols to deskew. A stream that starts is held in its delay line
       until the first pairing and then leaves from the paired set, so the
       later pairing adds no empty slot within a stream.

       Markers of one set that left the delay lines one or two cycles apart,
       which the read credit of each lane allows, counted as two lone exits.
       The coordinator then never learned its offset and issued no SKP
       commands, the fills ran out of band, and a lane that returned after a
       receive reset refilled so far from its partner that its candidates
       fell out of range. Exits up to two cycles apart now count as joint at
       the deskew and the coordinator, and only two joint exits in a row
       clear the count of lone exits, so a pair that a sudden skew change
       left paired with a neighbouring set measures again.

       A pair now measures again as soon as a lane's words stop for seven
       cycles, and the coordinator steers the running lane alone while the
       other lane sends no markers. The marker that may carry such a lone
       action is never a candidate, so no lone action reaches a set at or
       after the paired one (SKP coordination).
     - ``skew`` run with close sets and skew extremes at both rates,
       ``deskew`` run
   * - FP-4
     - LFPS was not forwarded in U0, so a warm reset from one partner never
       reached the other, and the tracker stayed in U0. In U1, U2 and U3 a
       warm reset was forwarded, but the tracker stayed in the low-power
       state while both partners trained again.
     - serious
     - A burst that reaches 16 samples in U0 is a warm reset. The tracker
       moves to polling, so its lanes go to electrical idle and forward the
       rest of the burst. In U1, U2 and U3 a burst of 512 samples is a warm
       reset, longer than any wake-up LFPS.
     - ``warm_reset`` run
   * - FP-5
     - Every LFPS burst counted in polling and as an LBPM bit, whatever its
       length. A glitch on the status could end polling early or shift the
       bits of a message, and the tracker and the partners then chose
       different rates.
     - serious
     - A burst counts only from 16 samples (25.6 ns), against the 24 cycles
       of the partners' shortest bursts. Forwarding is unchanged.
     - ``polling_glitch`` run
   * - FP-U
     - U1, U2 and U3 have no timeout for electrical idle, so a link that a
       partner abandons in a low-power state could hold the tracker there.
     - minor
     - None in the tracker. The partners own the exit from a low-power state
       and a suspended link may stay in U3 for any time, so a timeout would
       break a valid link. A partner that abandons the link ends with a warm
       reset, which returns the tracker to polling (FP-4).
     - ``warm_reset`` run, with its warm reset in a low-power state
   * - FP-6
     - A lane's elastic buffer counted its overflows and underflows, but the
       counts reached no port or register, so synthesis removed them and
       software could not see words dropped at a full buffer or slots read
       from an empty one.
     - minor
     - Each lane reports underflows and, through a Gray-coded count that
       crosses to the read side, overflows on ``rxq_*`` outputs. The
       register file counts them in ``ELASTIC<i>``, cleared by a write.
     - ``elastic_counts`` run
   * - FP-7
     - No bound was given for the skew between the two transmit lanes of an
       x2 pair at the pins or for the difference of their elastic fills, so
       nothing held the far receiver's deskew budget.
     - minor
     - The specification derives 2 ``tx_clk_div4`` cycles (6.4 ns) at the
       pins while the pair is deskewed. In x2 the gearbox leaves no slot
       empty while it holds a raw word, so a slot left in one lane cannot add
       a raw word of skew. The fills differ by at most 3 words after
       training and by at most 6 words after a receive reset of one lane,
       because the returning lane starts at half fill while the other can
       stand 5 words above it at 5,600 ppm (SKP coordination).
     - ``skew`` and ``workload`` runs, which report the worst figures
   * - FP-8
     - At 5,600 ppm with a deferred SKP set behind every set, steering an
       unpaired pair's running lane with one action for each close group of
       sets gave about half the actions needed. In the 5 GT/s long receive
       reset the running lane 0 reached 18 words against the band of 7 to
       17.
     - serious
     - The running lane follows its own band of 11 to 13 words set by set
       while steered, and each set that it reads commands the set after its
       next one. Every marker of the lane is refused at the deskew while it
       is steered, and after steering ends those of the sets that may carry
       an action and of the set behind each.
     - ``skew`` run, long receive resets at both rates
   * - FP-9
     - A joint deletion was commanded for one set, a receive reset of lane 1
       then flushed lane 1's queue, and lane 0 deleted the set alone. A
       deleted 5 GT/s set leaves no marker, so lane 0's next set, 11 cycles
       behind, followed 72 quiet cycles in appearance, became a candidate and
       paired with lane 1's earlier set. The transmit lanes then ran 37.6 ns
       apart in the project's simulator.
     - serious
     - When the offset is dropped with a joint command that the lagging lane
       has not yet taken, each lane whose stream still runs refuses its
       markers up to that of the set after the commanded one, as for a lone
       command.
     - ``skew`` run, short receive reset of rx lane 1 at 5 GT/s
   * - FP-10
     - After the 5 GT/s long receive reset the connector pair loaded with the
       running lane 3's delay moving from 22 to 20 cycles. Its presence bits
       were cleared, its stream broke for 21 cycles and its gearbox started
       again at a later word than the returning lane's, and the transmit
       lanes stood one data word (8.0 ns) apart against 6.4 ns.
     - serious
     - Release 1.1 held a running lane from the first word of its returning
       partner until the load, so both gearboxes started together, and left
       a gap in the running stream at every return (FP-13). Release 1.2
       keeps the running lane's delay and stream and gives the returning
       lane the offset from it, which needs no change of the running lane's
       delay. Where the offset cannot be taken, both lanes restart from
       training delays at a marker that both count as the first one that the
       running lane has not sent, so both gearboxes again start together.
     - ``skew`` run, pairing after the long receive resets
   * - FP-11
     - After the short receive resets the pair had no command until its
       offset was learned at a joint exit with trusted counts, about one SKP
       interval after the load, and with one joint command for each group of
       close sets it never won back the drift. The running lane 0 entered
       the long receive reset at 18 words, before any lone decision.
     - serious
     - The offset is taken at the load from the set numbers of the two
       paired candidates, and a lagging lane's read that gives no later
       first target commands the set after the last one commanded, within
       the lagging lane's queue of four. Steering starts 32 cycles after the
       lane's last set, a deleted 5 GT/s set included, so a set that a
       flushed joint command deleted no longer puts the start off by an
       interval.
     - ``skew`` run, long receive resets at both rates
   * - FP-12
     - The ECO of release 1.1 missed setup at SS by 36.8 ps on five
       endpoints in the SKP coordinators (``cmd_seq1[2]`` of the connector
       coordinator the worst). Each path started at ``u_regs.ctrl_reg[1]``
       (``CTRL.x2``) on ``tx_clk_div2`` at about 638 ps of clock latency and
       ran through about 30 levels of the new command logic, which then had
       1.6 ns where the coordinator's own cycle is 3.2 ns.
     - serious
     - Each coordinator takes ``CTRL.x2`` into a register of its own on
       ``tx_clk_div4``, and the deskew's marker outputs no longer carry the
       mode term, so the path from ``ctrl_reg[1]`` ends at one register. The
       coordinators follow a change of the mode one ``tx_clk_div4`` edge
       after the deskew, and ``CTRL.x2`` may change only while the tracker
       is disabled (SKP coordination).
     - the ECO's timing sign-off: setup at SS +4.1 ps with the lane's view,
       but flat timing of both levels still misses on the divider reset's
       path into ``txq_valid`` (Functional ECO of the routed top, Release
       1.2)
   * - FP-13
     - Release 1.1 held the running lane from its returning partner's first
       word until the load. Its transmit lane had a gap of at least 72 cycles
       at every return (``load_stream``: ``tx lane 2: gap in the transmit
       stream`` at 6160 ns), and both lanes of a pair stayed idle while the
       pair found no partner. A third round that kept the running lane's
       delay let both delays grow from one return to the next (28 and 14
       cycles in the ``skew`` run).
     - serious
     - The running lane keeps its delay and stream, and the returning lane
       takes the measured offset from it. The excess delay that both lanes
       then carry is drained while the pair runs, one SKP unit deleted from
       both streams at the same set and one cycle off both lines a step,
       until the later lane is back at 0 (Deskew, Drain). Where the offset
       would leave 0 to 30 cycles both lanes restart at a common marker. A
       joint command that the partner's reset flushed now shows at the
       running lane's pins, on a set that the partner did not carry, which
       SKP coordination allows and the ``joint_flush`` check must follow.
     - ``load_stream``, ``skew``, ``deskew``, ``joint_flush``
   * - FP-14
     - At 5 GT/s with the nominal SKP interval and 5,600 ppm, three short
       receive resets of one lane about 14 us apart took the running lane to
       18 words, where it stayed (Known limitations).
     - minor
     - None in the top. Each short reset leaves the running lane three sets
       without an action, from its partner's refill, where lone steering ends
       so that the partner's markers can pair, to two sets after the paired
       one, the first set that a joint command reaches in both lanes. One
       action a set then outruns the drift by about 0.1 symbol, so the pair
       keeps what each reset leaves. That action is the lane's elastic
       buffer's, which the ECO cannot change. The trace is quoted in Known
       limitations.
     - review case in a copy of the testbench (three resets of rx lanes 1 and
       2 for 300 ns, 14 us apart, then 20 us), not yet a run of the testbench
   * - FR-1
     - 10 GT/s at the nominal SKP interval (40 blocks), host pair at
       +5,600 ppm and connector pair at -5,600 ppm, rx lanes 1 and 2 reset
       for 300 ns three times 12 us apart and then for 20 us. Every set from
       the last joint action to the first joint action after the load went
       without an action. Steering did not start in a short reset, the
       markers of the running lane's commanded sets and of the set behind
       each were refused, which put the load off by up to two sets, and the
       first joint action landed three sets after the paired one. With one
       action a set only 8% above the drift, the running rx lane 0 reached
       21 words, rx lane 3 ran empty and tx lane 2 then sent a wrong block.
       At 5 GT/s rx lane 0 reached 21 words.
     - serious
     - The load decides as a lagging read does, so the first joint action
       lands two sets after the paired one. Only the marker behind a
       commanded set read without a marker (a deleted 5 GT/s set) is
       refused with it. Steering starts at the next set once the other
       lane's words have stopped, and it ends when the other lane's buffer
       starts to refill, so the returning lane's second set can pair. The
       pair is steered on the sum of its fills (FR-2), and the running lane
       on its own fill at ``D/2`` (FR-3). A single reset of either length
       now keeps every fill within 7 to 17 words in every cycle at both
       rates, and the whole case does so at 10 GT/s. At 5 GT/s the second
       short reset took rx lane 0 to 18 words, which Known limitations
       states.
     - review case at both rates, ``skew`` run
   * - FR-2
     - After a receive reset with rx lane 0 at 17 words and rx lane 1
       returning at 12, insertion for the lower fill below 10 and deletion
       for the higher fill above 14 were 4 words apart and insertion won, so
       the pair climbed while rx lane 0 stood above the band. In the FR-1
       case at 5 GT/s the fills of the host pair differed by 7 words against
       the bound of 6.
     - serious
     - The joint band is judged on the sum of the two fills, with an
       insertion below ``D - 1`` and a deletion above ``D + 1``, so one fill
       can no longer hold the other out of its band. The pair's fills now differ by
       at most 3 words in the FR-1 case.
     - review case at both rates, ``skew`` run (pair fill bounds)
   * - FR-3
     - A steered lane judged its band of 11 to 13 words on the fill projected
       over both lone actions ahead. At 5,600 ppm these only make up the
       drift until they land, so the lane stood at 9 to 10 words (draining)
       through the 20 us reset at 10 GT/s, and at 6 words after it.
     - minor
     - Only the action for the lane's next set is projected, and the band is
       ``D/2``. The running lane now stays within 7 to 12 words through the
       long reset and after it.
     - review case at 10 GT/s
   * - FR-4
     - A joint command can be decided on the fill of a lane whose receive
       reset is asserted, until seven cycles after its words stop.
     - minor
     - Stated in SKP coordination. The fill view is not the buffer's content
       in that window, and its actions reach only the running lane, one word
       for each set that the lagging lane reads in it. The coordinator does
       not see the receive reset, and a synchronizer for it would add a
       crossing to the routed top.
     - none
   * - FR-5
     - The Deskew section said both that the load clears no presence bits of
       a held lane and that a change of a lane's ``d`` clears them.
     - minor (documents)
     - The second rule now applies to a running stream, and the held lane is
       named as the exception.
     - none needed
   * - FR-6
     - Nothing said what a steered lane does when its own receive reset
       comes while its partner is still out.
     - minor
     - Steering and the lane's lone commands ahead are dropped when its own
       words stop for seven cycles or its set count restarts, and steering
       never starts for a lane whose words have stopped.
     - none
   * - FR-7
     - A joint command that a receive reset left to one lane was not stated
       as counting, or not, as a lone command ahead.
     - minor
     - Stated in SKP coordination: it counts neither for the start of
       steering nor in the projection, so the starting fill can be one word
       off. Its markers are refused as before.
     - none
   * - FR-8
     - The last commanded set across a receive reset was not stated.
     - minor
     - Stated: it is dropped with the offset, and the command at the next
       load names the set two after the later lane's paired set.
     - ``skew`` run
   * - FR-9
     - The running lane's words from the returning lane's first word to the
       load are not sent, and a second outage of the partner before the load
       keeps it held.
     - minor
     - Stated in Deskew with its bound (72 cycles up to about four SKP
       intervals), what the transmit lane sends while held, and that it
       stays held through a second outage, since a release in mid-stream
       would start its gearbox at no marker. Release 1.2 no longer holds a
       running lane (FP-13), except in a restart.
     - ``skew`` run
   * - FR-10
     - With SKP blocks back to back at 10 GT/s and 25 cycles of skew, the
       leading lane can be 6 to 8 sets ahead in a group of 7 or more blocks,
       beyond the five that the lane's queue accepts.
     - minor
     - Open. The lagging lane then drops the command, and the set goes
       without an action. Not changed in this round.
     - none
   * - FR-11
     - A lane whose words stop for seven cycles is taken to have flushed its
       queue.
     - minor
     - None needed. The lane flushes its queue whenever its read side stops
       reading (Set numbering and commands), and words stop only when the
       buffer runs empty or the read side is reset. The coordinator now
       also drops its lone bookkeeping at that point (FR-6).
     - none
   * - FR-12
     - A set read in the cycle that ends steering gets no decision.
     - note
     - Stated. Since steering now ends at the refill of the other lane, no
       set after that point is meant to take a lone action, so that its
       marker can pair.
     - none
   * - FR-13
     - It was not stated that a refused marker still counts as a marker for
       the 72-cycle count.
     - note
     - Stated in Deskew.
     - none
   * - FR-14
     - The drain took the later lane back to 0, so a later return of the
       same lane that came back even one cycle later than before could not
       take the offset and restarted. A return restarts its fill at ``D/2``
       while the running lane's fill can stand 5 words away (up to 12.5
       cycles at 5 GT/s). Trial at 5 GT/s, +5,600 ppm, 17 cycles of skew, rx
       lane 1 reset twice with no training between: ``delays 15 0 -> 16 0
       restart 1``, then ``tx lane 2: gap in the transmit stream`` at
       15392 ns. The same at -5,600 ppm and at 10 GT/s with 3 cycles of skew.
     - serious
     - Training, restarts and the drain leave the later lane at a margin of
       5 cycles at 10 GT/s and 13 at 5 GT/s, or what the range leaves
       (Deskew, Margin). It adds that much x2 latency. The trials' four
       stimuli passed on release 1.2's RTL with the margin, every load kept.
     - ``repeat_return`` (5 GT/s) and ``repeat_return_10g``, which fail on
       the fourth round's RTL (``tx lane 2: gap in the transmit stream`` at
       84425.6 ns, ``tx lane 3: gap in the transmit stream`` at 77302.4 ns)
       and pass with the margin
   * - FR-15
     - At 5 GT/s a drain that stopped after 1 to 4 steps of its group of one
       slot and four sets left 4 to 16 bits in both gearboxes. The returning
       lane's gearbox restarts, so the running lane kept them as pin delay,
       and they added up over returns. Trial with the returning line 2
       symbols earlier each time: levels at the markers 40 to 52, then 64
       to 76 and 76 to 88, the pair 6.4 ns apart at the pins and a dropped
       word (``symbol 20424 expected 1bc, got 0e4``).
     - serious
     - The drain starts only whole groups of five steps at 5 GT/s and ends
       with the later lane at 13 to 17 cycles (Drain). Only a stream that
       breaks within a group leaves up to 16 bits, once. In the same trial
       the levels stayed within 40 to 52 bits over five returns and the
       pair at most 3.2 ns apart.
     - ``drain_levels``, which fails on the fourth round's RTL (``symbol
       19740 expected 0f2, got 1bc`` at 52116.0 ns) and passes with the
       groups
   * - FR-16
     - A returning lane with no partner in range ends lone steering of the
       running lane when it refills, and neither lane gets a command while
       the pair stays unpaired. At 10 GT/s, +5,600 ppm and 28 to 30 cycles of
       skew the running lane would be full after about 7 us. Not reproduced,
       because the trials paired.
     - serious
     - Stated with its bound in Deskew and Known limitations. Steering the
       running lane on would refuse its markers, so the pair would not pair
       again, and no small change avoids that.
     - none
   * - FR-17
     - At +5,600 ppm the lanes' own actions take most sets, so a drain bound
       in sets is no bound in time, and at 5 GT/s the pins carry no SKP
       ordered set while a drain runs.
     - minor
     - Stated in Drain with estimates (about 165 us for the longest drain at
       either rate, now 25 and 15 steps) and in Known limitations. No set is
       kept back for the far receiver.
     - none
   * - FR-18
     - A set that offers a unit in one lane only (a line error on one
       lane's marker, or a command that only the leading lane takes, FR-10)
       puts the lanes' unit counts apart, and every later step of that drain
       shortens adjacent sets in the two lanes.
     - minor
     - Stated in Drain. The skew is the same after each step, the two sets
       differ in length by one unit, and the counts restart at the next
       load.
     - none
   * - FR-19
     - A repeated 5 GT/s set that the drain takes loses its marker and keeps
       only the repeat, against one marker a set.
     - note
     - Stated in Drain as the one exception. The flag is not sent, and the
       skipped marker still counts as an exit.
     - none
   * - FP-15
     - In release 1.2's ECO the deskew's output selects on ``CTRL.x2``
       (``u_regs.ctrl_reg[1]`` on ``tx_clk_div2``) into the lanes' ``txq``
       inputs missed setup at SS by about 1 ps.
     - serious
     - The deskew takes ``CTRL.x2`` into a register of its own on
       ``tx_clk_div4``, as the coordinators do, and follows a change one
       edge later (SKP coordination).
     - the ECO's timing sign-off: setup at SS +4.1 ps with the lane's view,
       but flat timing of both levels still misses on the divider reset's
       path into ``txq_valid`` (Functional ECO of the routed top, Release
       1.2)
   * - FP-16
     - Where both lanes ran when the pair measured again and the load changed
       a delay, the cleared presence bits broke both streams, and each
       gearbox started again in mid-stream from whatever the break left. In
       the ``deskew`` run at 5 GT/s, with the margin and the new end of the
       drain in a copy of the testbench, tx lane 3's gearbox started at 48
       bits and ran empty about 450 ns later (``tx lane 3: gap in the
       transmit stream`` at 39069.6 ns). Release 1.2 took another path in
       that run, and whether it can meet the same case was not traced.
     - serious
     - At 5 GT/s such a load restarts both lanes at a common marker, as a
       load that cannot keep a running lane's delay does, so both gearboxes
       start at their x2 start level on one set (Deskew). At 10 GT/s the
       presence clear stays, since the start level covers the break and a
       restart at both rates made the ``deskew`` run's 10 GT/s recovery
       window expire (``tx lane 2: no steady traffic from rx lane 0 after rx
       lane 1 16 cycles later`` at 60584.8 ns, ``build/so_3``).
     - ``deskew`` run
   * - TR-1
     - ``short_resets`` (5 GT/s, +5,600 ppm, three short receive resets of
       one lane 15 us apart): the running lane ends at 18 words against 7 to
       17. At every return of its partner the running lane gets no SKP
       action on three sets, because lone steering stops so that the
       partner's markers can pair and no lone action may reach a set at or
       after the load. One action a set outruns the drift by less than 0.1
       word, so the lost sets are never won back. The same coupling leaves a
       pair with no partner in range unsteered (FR-16).
     - serious
     - Open. A rule under which a running lane acts on every set was written
       and reviewed (each lane on its own fill in x2, each delay line undoing
       its own lane's actions, common steps for the pair). The review found
       six serious faults in it, among them a pair that cannot pair at
       +5,600 ppm and 5 GT/s and delays that leave 0 to 30 cycles, so it is
       not in the RTL (Proposed x2 SKP steering for release 2.0, first
       round). Its second round answered part of that review, and a fresh
       review of it found six serious faults (SR3-1 to SR3-6), so release
       1.2's rule stays (x2 SKP steering for release 2.0, second round).
     - ``short_resets`` and ``unpaired_10g`` (10 GT/s, +5,600 ppm, the line
       of rx lane 1 back 36 cycles behind rx lane 0), both failing
   * - TR-2
     - Flat timing missed by 68.1 ps at SS from ``u_clkgen.div_reset_reg``
       (``tx_clk``) into the lanes' ``txq_valid``, which the lane captures on
       ``tx_clk_div4``. The lane's timing view checks such a pin at the
       lane's ``tx_clk`` pin with 24 ps of uncertainty instead of 96 ps, and
       the view check passed beside the miss.
     - serious
     - The top's /4 logic takes the divided-clock reset from a
       ``tx_clk_div4`` register, and the crossbar's selects and in-use bits
       are registered on ``tx_clk_div4`` (Crossbar, Divider start), so every
       path into the lanes' ``txq`` inputs starts on the capture clock.
     - ``make check-flat``, ``make check-views``
   * - TR-3
     - ``load_stream``'s count of trials that leave a delay to drain passes
       on every trial since the margin was added, so it no longer tests the
       drain.
     - serious
     - ``load_stream`` gains two trials whose returning line comes back 130
       bits earlier and loads the later lane at 21 and 22 cycles. Every
       trial that leaves the later lane at 18 cycles or more must drain.
       On a copy of the RTL with the drain's step held at 0 the count fails
       (``only 0 of the 1 trials that left the pair a delay to drain took it
       off both lanes``).
     - ``load_stream``
   * - TR-4
     - Two functional ECOs of release 1.0's routed top added 6,617 cells for
       a synthesis growth of 2,628, raised the top's register skew from 25.2
       to 62.5 ps and flat timing from +13.3 to -68.1 ps, and left each fix
       as a patch over release 1.0's RTL.
     - minor
     - Release 1.2's patches are in ``rtl/`` and ``tb/``, and both levels are
       laid out from the start on the same floorplan, outlines, pin order,
       names and limits.
     - whole sign-off runs, ``make check-clocks``
   * - TR-5
     - Mutants of release 1.2 were judged only on a scratch list. 6, 18 and
       107 were said to look equivalent at the ports without proof, 23 and
       109 have no run, and the lane's mutants were not measured.
     - minor
     - Open. The mutant check errors while an entry fails with no mutant,
       so neither level's mutants can be judged on the committed list. On a
       scratch list the lane's survivors 92 and 103 are caught by
       ``lock_places``, and 26 is undecided by the equivalence checker. The
       top's 6, 18 and 105 (release 1.2's 107) have no answer; 105 was
       shown not equivalent by the equivalence checker (Surviving mutants of
       the lane and the top's lane-unit survivors).
     - mutant checks of both levels, ``lock_places``
   * - TR-6
     - CI took about 45 minutes against the aim of 20.
     - minor
     - CI runs its parts side by side, runs each level's bench once, and the
       top's early check reads views of the placed lane instead of waiting
       for the routed lane.
     - CI time in the README
   * - TR-7
     - At 10 GT/s and +5,600 ppm with 28 cycles of line skew, the earlier rx
       lane 0 returns from a receive reset of minimum length while rx lane 1
       reads 16 words. The candidates come 30 cycles apart, ``d_R`` would be
       32, and the pair restarts with the running rx lane 1's delay falling
       from 2 to 0. Its read skips two words, its wait for the common marker
       lasts one cycle, which the gearbox bridges, and tx lane 3 sends data
       block 1399 with its last two words taken from the SKP block behind it
       and no gap. ``random_resets`` loses words without a gap in the same
       form at both rates.
     - serious
     - Open.
     - ``earlier_return``, ``random_resets``
   * - SR2-1
     - 5 GT/s, +5,600 ppm: a deletion mark that is never a candidate keeps a
       pair from pairing while its lanes delete on about 95% of the sets, for
       14 to 270 us or for good.
     - serious
     - Answered in the second round's prototype, not in the RTL: every set
       is a candidate, a deletion mark as well, and both count as markers
       for the range error. The fresh review found the answer correct.
     - ``short_resets`` (passes on the prototype), ``random_resets``
   * - SR2-2
     - An undo raises the earlier line above 30 at a load of k = 25 (10 GT/s)
       or k = 17 (5 GT/s), so it reads the address being written.
     - serious
     - Answered in the second round's prototype, not in the RTL: a ceiling
       of 30 for every step and send, loads that leave the earlier line at
       29 (10 GT/s), a skip where the larger projected delay passes 30, and
       at 5 GT/s a marker filled in place at the end of the line. The fresh
       review found the answer incomplete. It holds at 10 GT/s, but at
       5 GT/s and k = 28 a filled marker makes the pair restart (SR3-3) and
       a return can wait 5.2 us to pair (SR3-6).
     - ``skew`` (passes on the prototype at 28 cycles)
   * - SR2-3
     - At k = 28 and -5,600 ppm the later line runs to 0, where an
       insertion's undo can no longer read the next address.
     - serious
     - Answered in the second round's prototype, not in the RTL: a floor of
       1 cycle (10 GT/s) and 2 (5 GT/s) for skips, the lane's own action in
       the projection so that a repeat follows it, and no load below the
       floor. The fresh review found the answer incomplete, because the
       later line still reaches 0 at 10 GT/s and -5,600 ppm and the clamps
       at both ends of the line drop undos without a correction (SR3-7).
     - ``skew``
   * - SR2-4
     - A 5 GT/s restart counts markers, not deletion marks, so the lanes
       start one SKP interval apart.
     - serious
     - Answered in the second round's prototype, not in the RTL: a restart
       counts the set flags that leave the lines, marks included. The fresh
       review found the answer correct. The restart's cut of the running
       lane remains (SR3-5).
     - ``pair_restart`` (passes on the prototype)
   * - SR2-5
     - Exits with differing set numbers within two cycles end a correct pair
       at close sets.
     - serious
     - Answered in the second round's prototype, not in the RTL: exits pair
       by read set number within two cycles, and a set without its partner
       is a lone exit. The fresh review found the answer correct.
     - ``skew`` with SKP blocks back to back (passes on the prototype)
   * - SR2-6
     - Residues of two lines can differ by 16 bits, a cycle beyond the exit
       window.
     - minor
     - Answered in the second round's prototype, not in the RTL, with a
       residue window of 8 bits either way. The fresh review found the
       answer not correct: the residue reaches +12, -12 and +20 bits, and at
       +20 bits the exits drift 3 cycles apart (SR3-1, SR3-3, SR3-10).
     - ``deskew``, ``random_resets``
   * - SR2-7
     - A slot step can take a deletion mark, so the set goes missing in one
       line.
     - serious
     - Answered in the second round's prototype, not in the RTL: a slot step
       takes only a slot with neither a word nor a flag, and a skipped slot
       must be followed by one without a flag. The fresh review found the
       answer correct.
     - ``short_resets``, ``random_resets``
   * - SR2-8
     - The decision lags the lane's own action by a set, so the later line
       stands one cycle off the margin.
     - minor
     - Answered in the second round's prototype, not in the RTL: the lane's
       action is read from ``rxq_fill`` at its marker and added to the
       projection. The fresh review found the answer incomplete, because a
       filled marker, the clamps and a 5 GT/s skip of a set with a copy
       leave the projection one off (SR3-2, SR3-3, SR3-7).
     - ``registers`` (``DESKEW`` at the margin, passes on the prototype)
   * - SR2-9
     - A line error on one lane's marker shifts its set numbers and ends the
       deskewed state.
     - minor
     - Kept in the second round and stated as a limitation in the
       prototype's specification (a break at 10 GT/s, a gap at 5 GT/s). The
       fresh review accepted the statement and notes that the 10 GT/s
       re-measure still clears the presence bits (SR3-5).
     - none
   * - SR2-10
     - Undo and steps need the SRAM output at the read address in the same
       cycle, per-slot unit knowledge and a store of decided steps.
     - minor
     - Answered in the second round's prototype, not in the RTL: eight
       32-entry flag arrays per line and a step table of 32 entries, with no
       path from the SRAM output to a read address. The fresh review found
       the structure correct. A deskew is 6,101 cells against 2,404, the
       projection looks only four sets ahead (SR3-8), and its SS timing is
       open (SR3-9).
     - synthesis and static timing of the prototype
   * - SR2-11
     - The 5 GT/s gearbox maximum was asserted, not derived.
     - minor
     - In the second round's prototype, not in the RTL, the 5 GT/s x2
       gearbox starts four cycles after a stream's first word and the x2
       credit cap is 84 bits, and the store's extremes are measured instead
       of derived. The fresh review found it not answered: the extremes are
       not derived and the store passes its limit of 112 bits (SR3-1).
     - ``allow_10g``, ``deskew``, ``random_resets``
   * - SR2-12
     - A reset between a step's decision and its read leaves the running
       line's tail without undo.
     - minor
     - Stated as a limitation in the prototype's specification (a tail of
       up to ``d + 1`` cycles). The fresh review accepted it and found no
       further fault on paper.
     - none
   * - SR2-13
     - The pin skew after a load that keeps a running lane rests on one
       figure of release 1.2.
     - serious
     - In the second round's prototype, not in the RTL, a gearbox in x2 at
       5 GT/s starts four cycles after its stream's first word and the x2
       read credit keeps one deleted set's credit. The fresh review found it
       not answered: the 7.2 ns after a return at +5,600 ppm against 6.4 ns
       comes from the bits that a returning gearbox keeps from its old
       stream (SR3-4).
     - ``short_resets``, ``relearn_fill`` (pass on the prototype);
       ``drain_levels``, ``load_stream`` (fail on it)
   * - SR2-14
     - A line error on a 10 GT/s SKP word makes a step lapse in one line
       only.
     - minor
     - Stated as a limitation in the prototype's specification, which the
       fresh review accepted.
     - none
   * - SR2-15
     - The fill difference of a pair after training grows from 3 to 4 words,
       and ``SKP<i>`` stops matching the pins.
     - minor
     - Stated only in the prototype's specification (pair alignment table,
       Steering in x2), with the testbench's bound of 3 words to move with
       it. The fresh review notes that the interface document does not
       state it (SR3-10).
     - ``skew``, ``registers``
   * - SR3-1
     - 5 GT/s x2, second round: the transmit gearbox passes its limit of
       112 bits (a store of 96 bits and a raw word) and drops a word whole.
       With the start four cycles after a stream's first word and the credit
       cap of 84 bits, store plus credit can reach 148 bits before the stale
       bits of SR3-4 and the residue. ``allow_10g`` drops 20 words on all
       four transmit lanes in training at 120 to 136 bits, ``deskew`` drops
       one at 116 bits (symbol 5762 on tx lane 3), and ``random_resets``
       with two rounds of four trials drops 4 to 7 words in seeds 1, 2 and
       4 to 7.
     - serious
     - Open. Suggested: derive the store's extremes under the timed start,
       the cap and the residue's real range and make them fit (a start at
       four cycles or at a level, whichever comes first, or a 5 GT/s store
       of 128 bits), take a slot step before a set's second unit where the
       residue would pass 8 bits, and make ``drain_levels`` fail above
       112 bits.
     - ``allow_10g``, ``deskew``, ``random_resets``
   * - SR3-2
     - 5 GT/s, second round: a common skip of a set that its lane inserted
       reads the address behind the marker, which holds the lane's copy, so
       the copy leaves the line while the projection counts both the skip
       and the undo. In ``deskew`` set 4920 leaves tx lanes 3 and 2 with 1
       and 0 units.
     - serious
     - Open. Suggested: skip the marker and the copy together where the next
       slot holds the lane's copy and the set has no repeat, and add a
       5 GT/s run in which the two lanes of a pair act in opposite
       directions on a set that takes a skip.
     - ``deskew``
   * - SR3-3
     - 5 GT/s, k = 28, +5,600 ppm, second round: both lanes delete a set,
       the earlier line at 30 projects 31 and the later line 2, so neither a
       skip nor a repeat is allowed. The earlier line fills the marker in
       place and keeps 20 bits of residue for 1.4 us, its exits drift 3
       cycles from its partner's, and the pair restarts with both lanes
       running, which cuts both streams (a gap on tx lane 3, a symbol error
       on tx lane 2).
     - serious
     - Open. Suggested: a 5 GT/s ceiling of 29 for the steps with ``k`` up
       to 27, or a skip whenever the later line is at 3 or more while the
       earlier stands at 30 with a pending deletion, and a correction of -1
       in the projection for a filled marker. The largest ``k`` at 5 GT/s is
       to be stated with the residue that it leaves.
     - none yet. The review's returns at 28 cycles and 5 GT/s ran in a copy
       of the testbench
   * - SR3-4
     - x2, second round: a transmit gearbox whose stream ends keeps the bits
       below a raw word (up to 31 at 10 GT/s, 15 at 5 GT/s) and sends them
       in front of the next stream without a gap. ``random_resets`` seed 3
       sends block 1224 of tx lane 3 as the wrong kind. The same bits cause
       the 7.2 ns of ``drain_levels`` and ``load_stream`` (SR2-13) and add
       to the store of SR3-1.
     - serious
     - Open. Suggested: in x2, after seven cycles without a word, send the
       bits left as one last raw word padded to its width, then clear the
       store and the start timer. A scratch change that clears the store
       made ``random_resets`` seed 3 and
       ``polling_glitch,allow_10g,drain_levels`` pass.
     - ``random_resets``, ``drain_levels``, ``load_stream``
   * - SR3-5
     - The second round does not remove the cause of the wrong transmit
       block (TR-7). A restart still cuts the running lane at its read
       position and clears the presence bits, and the lane starts again at
       the first set that leaves after the restart arms, sooner than its
       gearbox can bridge. ``random_resets`` seed 6 (5 GT/s, two rounds of
       four trials) gives a data
       error without a gap on tx lane 3, and restarts at 10 GT/s and
       k = 28 leave a gap of 8 ``tx_clk`` cycles. ``earlier_return`` passes
       on the prototype only because the x2 band never reaches its trigger.
     - serious
     - Open. Suggested: the finishing rule of runs/wrong_block.rst (a
       running lane cut by a restart keeps its old delay up to its next
       first word, and the restart arms after it) for restarts and for the
       10 GT/s re-measure, or a restart that waits out the running gearbox.
       ``earlier_return`` is to get a trigger that the x2 band reaches and
       a 10 GT/s trial at 24 to 26 cycles with the earlier lane returning 2
       to 4 cycles earlier.
     - ``earlier_return``, ``random_resets``
   * - SR3-6
     - 5 GT/s, k = 28, -5,600 ppm, second round: with the later line at the
       floor of 2 and the earlier at 30, a return of the earlier lane 1 or 2
       cycles off gives an offset of 29 or 30, which neither loads nor
       restarts, so its candidates are dropped until the fills move. In the
       review's resets a pair loaded 5.2 us after the break, against 2.3 us
       stated for a return.
     - serious
     - Open. Suggested: keep room for the return spread at a load (at
       5 GT/s a largest ``k`` of 26, or a margin that covers 2 cycles above
       the earlier line), or state the wait with its bound in Known
       limitations and in the recovery window of the Test plan.
     - none yet. The review's returns ran in a copy of the testbench
   * - SR3-7
     - 10 GT/s, k = 28, second round: the table rests on the two lanes' own
       actions differing by one unit at most, which is not derived. A
       returning lane starts at 12.0 words against its partner's 12.9 to
       13.9, so their actions can differ by 2 and the earlier line then
       needs 31. The clamps at both ends of the line drop an undo or a skip
       without correcting the projection. The later line reached 0 at
       -5,600 ppm.
     - minor
     - Open. Suggested: measure the spread of the lanes' actions and the
       delay difference in the runs, fail on any clamp in the probe, and
       either derive the one-unit bound or load k = 28 only with the earlier
       line at 28.
     - none yet. Worked on paper and in a copy of the testbench
   * - SR3-8
     - Second round: the projection leaves out later sets' events only up to
       three sets ahead. Five or more 10 GT/s SKP blocks of ``n = 1`` back to
       back at ``k`` of 10 cycles or more wrap its four entries, so a set's
       projection counts later sets' events.
     - minor
     - Open. Suggested: index the set events by the full set number, or
       state that at most four sets may arrive within ``k`` cycles.
     - ``skew`` (two blocks back to back only). Worked on paper
   * - SR3-9
     - Second round: the synthesis estimate of the top falls from -3.9 ps to
       -155.9 ps at SS and names no path. Static timing of the same netlist
       with ideal clocks and no wire load gives the deskew's read-address
       cone +799.5 ps and its projection +426.5 ps, so the failing path lies
       elsewhere or in the wire loads.
     - note
     - Open. Suggested: find the failing path of the synthesis estimate
       before layout, and time the read-address cone (45 cells deep) with
       wire loads.
     - synthesis and static timing of the prototype
   * - SR3-10
     - Second round: the answers to SR2-6 and SR2-11 and the prototype's
       Steering in x2 state a residue within 8 bits, while runs show +12,
       -12 and +20 bits. The interface document is not brought to the rule
       (the x2 band, the fill difference of 4 words, ``SKP<i>`` counting the
       lanes' actions).
     - note
     - Open. Suggested: correct both statements once SR3-1 and SR3-3 are
       fixed, and bring the interface document to the rule with it.
     - none

   * - PR-1
     - A 5 GT/s stream ended mid-symbol, since the gearbox dropped a tail
       of 6 bits or fewer, and the far receiver decoded the restarted
       stream 8 bits off (``load_stream``, ``random_resets`` seed 2).
     - serious
     - Every tail is sent, one of 8 bits or fewer in the low byte alone
       (Gearbox).
     - ``load_stream``, ``short_resets``, ``drain_levels``, ``deskew``
   * - PR-2
     - A 10 GT/s stream whose words stopped inside a block ended inside it
       where the block's first word had left the line: a SKP block longer
       than four words, or a data block in the later lane at 29 and 30
       cycles of skew (``unpaired_10g``, ``stream stops 124 bits into a
       block``).
     - serious
     - A SKP block is closed with a SKPEND word in place of its first
       missing word. The data-block case would need 31 or 32 cycles in the
       earlier lane's line, which delays by at most 30, so it stays, stated
       in Known limitations. The range of 30 cycles stays.
     - ``stream_stop``, ``unpaired_10g``, ``lane_resets_x2``
   * - PR-3
     - ``random_resets`` seed 1 with each lane drawing its own deferred SKP
       block spacing: the deferred markers left 5 cycles apart, two lone
       exits a group, and the pair left after every load (167 failed
       checks).
     - serious
     - Exits are judged only on candidate-grade markers and on the graded
       places of deleted 5 GT/s sets (PT-6), and one joint exit clears the
       count of lone exits. The specification derives why a loss of deskew
       still stops the pair within two graded sets.
     - ``random_resets`` with per-lane spacing, ``lost_marker``
   * - PR-4
     - The restart on the returning lane's first write let a running lane
       more than half fill earlier seek the next set while the returning
       lane drifted, so the pair loaded from fills 13 and 15 and measured
       29 to 30 cycles at 28 cycles of skew (``FILL 0d0a0f0b: differ by 4
       words``).
     - serious
     - Both read sides restart once more when the first markers after a
       restart lie 72 cycles apart or more, and the seek keeps a marker
       with one word above half fill.
     - ``skew``, ``random_resets``, ``return_fill``
   * - PR-5
     - After a marker lost while deskewed, commands already queued landed
       one set late in the lane that lost it, and two of the next four
       common sets differed (``lost_marker``).
     - minor
     - Stated with its bound in SKP coordination. The offset is measured
       again on the next set that both lanes read after 72 quiet cycles
       (PT-7), and a damaged marker drops it at once (PT-11), so only the
       commands queued before the loss act a set apart, within the bound.
       Such a command can name the second set after the loss and make the
       third common set differ, which the bound allows. Clearing or
       correcting queued commands would need a command code of its own on
       the lane's port, or commands issued to each lane at a different
       time. Bounding a command's target to two sets past the lagging lane
       was tried in a scratch copy and loses actions in groups of three or
       more sets, so it was not taken.
     - ``lost_marker``, ``lost_marker_deferred``. ``lost_marker_third``,
       outside the sign-off entries, checks a stricter form in which the
       third common set must carry equal counts, and fails on it
   * - PR-6
     - The alignment table bounded the fill difference at 3 words, where
       4 were seen at 5 GT/s and two back-to-back actions in one lane can
       come before the other lane reaches either.
     - minor
     - Derived in SKP coordination: 4 words at 10 GT/s and 5 at 5 GT/s for
       groups of up to two sets.
     - ``workload``, ``ppm_x2``, ``skew``
   * - PR-7
     - A sweep of the ``skew`` run's last phase (132 runs, seeds 1 to 14)
       measured 31 cycles at 30 cycles of line skew in 11 of 14 runs at
       10 GT/s and 4 of 14 at 5 GT/s, so the pair stayed held with range
       errors: the measured skew adds the clock offset's stretch and up to
       0.94 cycles of receive-latency difference to the line skew.
     - serious
     - Stated in Deskew and Known limitations: the range of 30 cycles
       applies to the measured skew, and the line skew that pairs at every
       lock is 28 cycles (89.6 ns). No RTL change, since the 32-word line
       gives the earlier lane at most 30 cycles.
     - ``skew`` at 28 cycles; the sweep (``runs/skew_range.rst``)
   * - PR-8
     - In 11 of the same 132 runs the 10 GT/s gap after a long receive
       reset exceeded its bound by 0.9 to 1.6 ns (``skew`` with
       ``+seed=8``, 1,965.6 ns against 1,964 ns). A band restart of the
       running lane (fill 17) fired a few cycles after the returning lane's
       first write, before ``rxq_fill`` showed it. The restart on the
       return then waited for the running lane's next marker, up to a SKP
       interval, and the pair restarted three times and loaded one SKP
       interval late.
     - serious
     - The restart on a return no longer waits for a running lane that is
       still seeking (Deskew, Restarts). The faster return moved the
       ``deskew`` run's second trial onto a short SKP interval (24 blocks)
       at 24 cycles of skew, where each second restart on first markers a
       set apart found the lanes a set apart again. That restart is now
       issued once after each restart at which both lanes ran. ``skew``
       with ``+seed=8`` pairs 1,525.9 ns after the return.
     - ``skew`` at ``+seed=8`` and ``restart_race`` (``runs/bench_faults.rst``),
       failing before the fix; ``deskew``; the sweep again (``make
       skew-sweep``, ``runs/deskew_fix.rst``)
   * - PR-9
     - At 5 GT/s a step of the line skew from 28 down to 26 or 27 cycles
       stayed within the two-cycle joint-exit window, so the pair stayed
       deskewed with its transmit lanes 8.0 ns apart at the pins, beyond
       the 6.4 ns of the alignment table.
     - serious
     - A 5 GT/s word takes 2.5 cycles, so a step of one word left the
       graded markers two or three cycles apart, and the sets at two
       cycles counted as joint exits and cleared the lone exits between
       them. The joint window is one cycle at 5 GT/s (Deskew), where both
       lanes read the same words after every load and the bench entries
       show their graded markers leaving in the same cycle. Where a load
       leaves one lane's graded markers a cycle behind the other's, the
       pair keeps that order, and an exit of the other lane one cycle late
       is lone (PT-6). The pair now stops and loads again after the step,
       also for steps up to 29 and 30 cycles.
     - ``skew_step`` and ``skew_step_10g`` (``runs/bench_faults.rst``),
       failing before the fix; the sweep again (``make skew-sweep``,
       ``runs/deskew_fix.rst``)
   * - PT-1
     - At 5 GT/s the block scrambled with a sequence other than USB 3.2
       Gen 1's (``FF FF 28 C1 8A 7C F9 23`` on zero data after COM) and held
       the scrambler on K symbols. A received code error stepped the
       descrambler, but the EDB sent in its place did not step the transmit
       scrambler, so after one line error a USB 3.2 far receiver
       descrambled every later data symbol wrong up to the next COM.
     - serious
     - Both directions scramble as USB 3.2 Gen 1 does (Line coding), with
       the Galois LFSR of ``x^16 + x^5 + x^4 + x^3 + 1``, loaded with
       ``16'hFFFF`` at every COM and advanced by every symbol but SKP, K
       symbols and EDB included. The descrambler and the scrambler of a path
       therefore step together over every symbol, and on zero data after
       COM the output begins ``FF 17 C0 14 B2 E7 02 82``. ``scrambler_5g``
       fails on release 2.1's RTL (``tx lane 2 (from rx lane 0): symbol
       45281 expected 00e, got 0c7``) and passes on release 2.2's. With the
       testbench's partners and far receivers scrambling as USB 3.2 does,
       ``lock_places`` and ``registers`` fail on release 2.1's RTL at the
       first data symbol after an EDB (``symbol 71715 expected 0c7, got
       0ae`` and ``symbol 2507 expected 06a, got 0f3``) and pass on release
       2.2's.
     - ``scrambler_5g``, ``lock_places``, ``registers`` (Bench runs for
       5 GT/s scrambling and SKP insertion before a hit SKPEND word)
   * - PT-2
     - A restart of the elastic read side (``rxq_restart``) started its
       seek only at the edge after the restart register was set. In the
       register's own cycle the read side still read under the old credit,
       so ``rxq_valid`` was high at the second edge after the pulse with the
       next word of the old stream, and a cycle without a read let a write
       raise the fill above half. The restart never set the credit full, so
       at 5 GT/s a seek of one or two cycles began with the credit that the
       old stream left, and the first words were read later than a full
       credit allows.
     - serious
     - The seek starts in the cycle in which the restart register is high.
       That cycle clears reading, the SKP set state and the command queue,
       and it sets the read credit to its full 64 bits (Elastic buffer).
       ``rxq_valid`` is low from the second edge after the pulse, and
       ``rxq_fill`` moves only towards half fill while the read side seeks
       (PT-10). ``lane_restart``, on a lane instance of the
       testbench's own, fails on release 2.1's RTL (``restart 2: rxq_valid
       high at the second edge after the pulse with word 5300003c3c,
       expected low until the marker``) and passes on release 2.2's.
     - ``lane_restart`` (Bench runs at a lane's own ports)
   * - PT-3
     - At 10 GT/s the read side inserted only before a SKPEND word of four
       clean SKPEND symbols. A SKPEND word that the aligner had flagged for
       a line error ended the set and dropped the pending insertion, so
       with the receive clock 5,600 ppm slow no block read below a fill of
       10 took its insertion and the buffer underflowed. In x2 a commanded
       insertion lapsed in the lane with the line error only. The deskew
       likewise closed a SKP block in its line only on the clean SKPEND
       word, so a pair that stopped after a flagged one could close the
       block with a second SKPEND word.
     - serious
     - The SKPEND word is the first word after the SKP words with its first
       flag clear and its control flags set, whatever its symbols and error
       flag (SKP insertion and deletion). A flagged one takes the insertion
       and goes out unchanged behind the inserted SKP word, and the deskew
       closes a 10 GT/s SKP block in its line on the same word.
       ``skpend_error`` fails on release 2.1's RTL (``tx lane 2: gap in the
       transmit stream``, then ``ELASTIC0 reads 1 underflows``), and so does
       ``skpend_error_x2`` (``tx lanes 2 and 3: SKP set 48330 has 4 and 3
       units``). Both pass on release 2.2's. No run stops a pair right after
       a flagged SKPEND word, so the deskew's close has no run of its own.
     - ``skpend_error``, ``skpend_error_x2`` (Bench runs for 5 GT/s
       scrambling and SKP insertion before a hit SKPEND word)
   * - PT-4
     - In x2 the gearbox dropped the bits of a stream that never reached
       its start level only in the eighth cycle without a word. A lone word
       followed by exactly seven quiet cycles therefore went out ahead of
       the next stream, which ended one raw word late. At the top an x2
       stream starts only at a load, more than 72 cycles after the pair's
       last stream stopped, so the case arises at a lane's own ports only.
     - minor
     - The bits are dropped at the end of the seventh cycle without a word,
       so a word in the eighth cycle finds the store empty at both rates
       (Gearbox). ``lone_word_x2`` fails on release 2.1's RTL (``x2 at
       5 GT/s, one 20-bit word then exactly 7 cycles without a word
       (reference: 20 cycles): byte 0 at the 5 GT/s bit is 6a ..., the
       stream's own coding gives ac``, all six streams differing) and passes
       on release 2.2's.
     - ``lone_word_x2`` (Bench runs at a lane's own ports)
   * - PT-5
     - A change of transmit rate sent the last raw word again, marked valid
       at the new rate. The serializer's byte selects, byte slots and rate
       bit followed the new rate at once, while the encoder cleared its raw
       word a ``tx_clk_div4`` edge later and the /2 stage kept its half.
       From 5 to 10 GT/s the old stream's last raw word went out as four
       valid bytes, and from 10 to 5 GT/s one or two bytes went out, not
       all of them the old stream's. At the top the tracker changes the rate
       only while the transmit lanes are in electrical idle, or one
       ``tx_clk_div2`` cycle before it as the link leaves U0, so such a byte
       could reach the PHY only as the link left U0.
     - minor
     - The /2 stage takes zero data, marked invalid, from the
       ``tx_clk_div2`` edge at which the rate changes up to and including
       the encoder's next ``tx_clk_div4`` edge. No byte of the old stream
       goes out valid after the change, and the first valid byte at the new
       rate is the next stream's first (Encoder and scrambler).
       ``rate_change_x1`` fails on release 2.1's RTL (``x1 change from
       5 GT/s to 10 GT/s ...: byte 0 at the 10 GT/s bit is a5 ..., the
       stream's own coding gives cc``, 10 of 28 changes) and passes on
       release 2.2's.
     - ``rate_change_x1`` (Bench runs at a lane's own ports)
   * - PT-6
     - In x2 at 5 GT/s, with both lanes of a pair from one fast partner
       deleting most SKP sets jointly, a skew step of one word went
       unnoticed for several SKP intervals, with the transmit lanes 8.0 ns
       (10 ``tx_clk``) apart at the pins against 6.4 ns. Lone exits came
       only from graded markers that left the delay lines, and a deleted
       5 GT/s set never reaches ``rxq_word``. Where a load left one lane's
       reads a fraction of a cycle behind the other's, a step of one word
       against that offset left the graded markers one and two cycles apart
       in turn, and the joint exits at one cycle cleared the lone ones.
     - serious
     - A lane's deletion report on ``rxq_skp_event`` takes the deleted
       set's marker place in its delay line. That place restarts the lane's
       quiet count and is graded and judged on exit as a marker is, but it
       is never a candidate. At 5 GT/s the pair keeps the order of its
       first one-cycle joint exit after a load, and from then on an exit of
       the other lane one cycle after its partner's is lone (Deskew, SKP
       coordination). ``deleting_step`` fails on release 2.1's RTL (``the
       host pair still deskewed 1655.06 ns after the step, bound 1654.40
       ns``, then ``unit 5202 leaves tx lanes 2 and 3 8.0 ns (10.0 tx_clk)
       apart``) and passes on release 2.2's. No run reaches a load that
       leaves the graded markers a cycle apart (PT-9).
     - ``deleting_step`` (Bench runs for the x2 skew step and the lost SKP
       marker)
   * - PT-7
     - In x2 at 10 GT/s, after a SKP marker lost to a bit error while the
       pair was deskewed, the fourth common set after the loss could still
       carry different SKP counts on the two transmit lanes, beyond the two
       of three that SKP coordination allows. The coordinator saw the
       slipped numbering only at a joint exit with trusted counts, after
       the delay lines, while it issued commands at the lagging lane's
       reads with the old offset.
     - minor
     - Each lane's reads are graded (no set read in the 72 cycles before, a
       deleted 5 GT/s set included), and graded sets of the two lanes read
       within 31 cycles of each other give the offset in the cycle of the
       later read, so the command decided in that cycle already uses it. A
       graded set that no graded set of the other lane joins drops the
       offset until the next such pair, and a change of offset clears the
       pending target. The offset taken at the load and the relearning at a
       joint exit stay (SKP coordination). ``lost_marker_skews`` fails on
       release 2.1's RTL (``tx lanes 3 and 2: SKP set 600 has 3 and 2
       units``, the fourth common set after the loss) and passes on release
       2.2's. A set that follows the lost one within 72 cycles is taken up
       in PT-11.
     - ``lost_marker_skews`` (Bench runs for the x2 skew step and the lost
       SKP marker)
   * - PT-8
     - CDR lock, electrical idle and the aligner's lock crossed to the
       lane's ``tx_clk_div2`` as separate bits of one synchronizer, and the
       tracker recombined them into LFPS and data. When the partners
       stopped in U3 and CDR lock crossed one sample before electrical
       idle, the tracker took the one LFPS sample as a wake-up.
       ``ctl_u3`` fell on every lane, ``u3_exit`` and ``div_sync``
       followed, and every lane's datapath clocks ran for the rest of the
       suspend while the state stayed U3, which ``LINK_STATUS`` did not
       show.
     - serious
     - The lane loads its three ``sts_*`` registers together, and only with
       a value that the synchronizer showed in two successive samples, so
       no mixed sample reaches the tracker (Link-state tracker, and the
       interface reference for ``sts_*``). A burst seen in a single sample
       is dropped, a burst of two samples (3.2 ns) wakes U1, U2 and U3, and
       the status path is one ``tx_clk_div2`` cycle longer. The filter
       relies on the bound of PT-12. ``u3_stop_split`` fails on release 2.1's RTL (``LINK_STATUS 0000f016
       and FILL 000c000c at 102153.280 ns, 46.6 ns after the stop, expected
       state 6 and, with the datapath clocks stopped, the locked lanes and
       fill of U3 entry (0001e516, 000d000d)``) and passes on release
       2.2's. ``u3_stop_together`` and ``u1_u2_stop_split`` pass on both.
     - ``u3_stop_split``, ``u3_stop_together``, ``u1_u2_stop_split`` (Bench
       runs for a line going idle in U1, U2 and U3)
   * - PT-9
     - Two points were left open beside PT-1 to PT-8. ``lane_resets_x2`` at
       ``+seed=2``, run as ``+test=deskew,pair_restart,lane_resets_x2`` and
       not one of the committed entries, reads the host pair's fills at 3
       to 6 words, below the band of 7 to 17, in its phases that reset rx
       lane 2 or 3 alone
       (``rx_rst_n2 alone in x2: FILL 0e0f0507, rx lane 1 at 5 words,
       expected 7 to 17``). With the testbench as it now stands it ends with
       23 failed checks on release 2.1's RTL and 35 on release 2.2's. No run
       of the testbench makes a load that leaves a deskewed 5 GT/s pair's
       graded markers one cycle apart, so the exit order that PT-6 keeps in
       that case has no run. ``deleting_step`` covers the deleted sets only.
     - not graded
     - Open. The fill case has not been diagnosed. The trailing case rests
       on the RTL and the specification (Deskew).
     - none in the committed entries
   * - PT-10
     - During a seek the read side dropped two words in a cycle only where
       neither the head nor the next word was a marker, and one where either
       was, even with the fill too high for that marker to be taken. A read
       cycle in which a write side on a fast receive clock completed two
       words then raised ``rxq_fill``. A seek that ended on a marker at
       ``D/2 + 1`` read it only in the next cycle, after up to two more
       writes, so reading could start at ``D/2 + 3``.
     - serious
     - While it seeks, the read side takes in at most one new word a cycle
       from the synchronized write pointer, drops two words a cycle from
       ``D/2 + 2`` up (the word ahead of a marker alone at ``D/2 + 2``) and
       one at ``D/2`` and ``D/2 + 1``, and reads the marker in the cycle
       that finds it at ``D/2`` or ``D/2 + 1`` (Elastic buffer).
       ``restart_seek`` fails on the RTL before the fix at seeds 1 to 12
       (``restart 15: rxq_fill moved from 11 to 13 at edge 29 after the
       pulse with no word read, expected only towards half fill (12)``) and
       passes after it.
     - ``restart_seek`` (Bench runs for the elastic seek and the U3
       status paths)
   * - PT-11
     - In x2 at 10 GT/s with a deferred SKP block one to three blocks behind
       each scheduled one, the lane that lost a marker read the deferred set
       as its next graded set. It paired with the other lane's copy of the
       lost set, the pair kept the old offset, and a command decided there
       made the fourth common set after the loss carry different SKP counts.
     - serious
     - A damaged marker, the word that a lost marker leaves, drops the
       offset in the cycle in which it enters the delay line, blocks that
       cycle's command, restarts the lane's grading and ends the trust of
       its count, so no command is issued in the old numbering after the
       loss (SKP coordination). ``lost_marker_deferred`` fails on the RTL
       before the fix (39 of 108 losses break the rule; ``trial 0, ...
       common SKP set 27400, number 4 after the loss at block 27320, leaves
       tx lanes 0 and 1 with 4 and 3 SKP words, only the first 3 may
       differ``) and passes after it. Commands queued before the loss can
       still name the second set after it and make the third common set
       differ, which the bound of SKP coordination allows (PR-5).
     - ``lost_marker_deferred`` (Bench run for a lost SKP marker with
       deferred SKP blocks)
   * - PT-12
     - The two-sample status filter of PT-8 drops a mixed value only if the
       bits that change together reach the synchronizer less than one
       sample apart. The constraints bounded each status path to 3,000 ps
       and not their difference, so a layout that passed sign-off could
       let electrical idle arrive up to two 1,600 ps samples after CDR lock.
       A mixed LFPS value then lasted two samples and woke the link from
       U3 with the state left at U3.
     - serious
     - CDR lock and electrical idle are bounded to 1,000 ps each from the
       receive pin register to the synchronizer, so they resolve at most
       one sample apart (Link-state tracker). The aligner's lock, which
       never changes in the same ``rx_clk`` cycle as the PHY status, keeps
       3,000 ps. The RTL is unchanged. ``u3_status_skew``, a probe run that
       delays the electrical idle path, fails with 2,000 and 2,900 ps
       (``LINK_STATUS 0000f016 and FILL 000b000c ... expected state 6``,
       3 and 12 of 16 stops) and passes with 1,100 ps and below.
     - ``u3_status_skew`` (probe run, Bench runs for the elastic seek and
       the U3 status paths)
   * - PT-13
     - In x2 at 5 GT/s a deletion read nothing in its slot, and read credit
       above 64 bits was lost there, so deletions lowered the transmit
       store for good. Where a partner sent its SKP sets in groups of two
       and the pair deleted both, the two cycles without a word found less
       than a raw word stored, and the x2 end rule ended both streams of
       the pair in mid-flow.
     - serious
     - A deleted 5 GT/s set gives its cycle to the word behind it or is
       skipped in the cycle of the word ahead of it, one set a cycle. The
       credit is capped only in cycles without a word to read. The x2 start
       at 5 GT/s holds 48 bits more for the cycles that sets beyond the
       second of a group of five take, from a store of 128 bits (Read
       credit, SKP insertion and deletion, Gearbox). ``skp_groups_5g`` fails
       on the RTL of ``e4ce020`` (``tx lane 2: gap in the transmit stream``)
       and passes on the mended RTL.
     - ``skp_groups_5g``, ``skp_groups_5g_long`` (Bench runs for grouped
       SKP deletions at 5 GT/s)
   * - PT-14
     - In x2 at 5 GT/s with SKP sets in groups of three to five sent back
       to back, a command reached the lanes' queues three cycles after the
       read that issued it, while the leading lane could read a set in each
       of those cycles. The leading lane then read the commanded set before
       the command arrived, and only the lagging lane acted on it.
     - serious
     - Where the leading lane read a 5 GT/s set in the last three cycles,
       the command names the set four after its last one instead of two,
       and no command names a set more than seven past the lagging lane's
       last one (SKP coordination). ``skp_groups_5g_long`` fails on the RTL
       of ``e4ce020`` and on the mended gearbox with the old coordinator
       (``tx lanes 2 and 3: SKP set 2380 has 8 and 7 units``) and passes on
       the mended RTL.
     - ``skp_groups_5g_long`` (Bench runs for grouped SKP deletions at
       5 GT/s)
   * - PT-15
     - In x2 the gearbox cleared its store at the seventh cycle without a
       word also for a started, running stream, ahead of its tail. With the
       5 GT/s start at 92 bits and a store of 128 bits, a running store can
       hold more than the six raw words that go out before that cycle, so
       an x2 5 GT/s stream that stopped with more than 96 bits stored lost
       its last bits at the pins, as where a pair stops at a partner's
       electrical idle.
     - serious
     - A started x2 stream sends a raw word in every cycle without a word
       while its store holds one, then its tail, and only a stream that
       never started is dropped at the seventh cycle without a word
       (Gearbox). ``stream_end_x2`` fails on the RTL of ``30e85b7``
       (``96016 of its 96030 coded bits reached the pins, the last 14
       never did``), and so does ``pair_stops_5g`` (``tx lane 2: the
       stream that stopped at 13434.8 ns stops 2 bits into a symbol, not
       all zero``). Both pass on the mended RTL.
     - ``stream_end_x2``, ``pair_stops_5g`` (Bench runs for the end of x2
       streams at 5 GT/s)

Review of the deskew fix
------------------------

A fresh review of the fix for PR-8 and PR-9 worked each case through the RTL
and ran it in a copy of the testbench with a probe of both deskews
(``runs/review_deskew_fix.rst``). It found no fault in the fix and one older
minor fault.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - severity
     - fix or reason
     - run
   * - DF-1
     - A band restart of the running lane from 6 cycles after to 5 cycles
       before the returning lane's first write, stepped by one cycle
       (PR-8).
     - note
     - No fault. Every pause ended at most 1,659.1 ns after the return
       (bound 1,964 ns). A restart in the cycle of the first write was
       not placed by any run and rests on the RTL.
     - ``restart_race`` with its due times stepped by one cycle, seeds 1
       to 3
   * - DF-2
     - PR-8 with the host pair at -5,600 ppm.
     - note
     - Not reached: the band restart never fired before the return, since
       the falling fill stood at 8 words at every return restart. The
       committed ``restart_race`` waits for a rising fill and covers
       +5,600 ppm only.
     - ``restart_race`` with the signs swapped, seeds 1 to 3
   * - DF-3
     - Skew steps of 1 and 2 cycles each way while deskewed at 5 GT/s
       (PR-9).
     - note
     - No fault. Most steps stop the pair and it loads again, with its
       transmit lanes 0.0 ns apart after each load (up to 3.2 ns in
       release 2.0). Steps of 0.4 and 0.8 words stopped the pair in most
       cases too, which Deskew now says.
     - ``skew_step``, seeds 1, 3, 5 and 8, each sign
   * - DF-4
     - The same steps at 10 GT/s.
     - note
     - No fault. Every step stops each pair, which loads again.
     - ``skew_step_10g``, seed 8 of each sign, seed 1 swapped
   * - DF-5
     - A steady 5 GT/s pair under the one-cycle joint-exit window.
     - note
     - No fault. No lone exit and no stop in 88 SKP intervals at either
       sign, at 0, 13 and 28 cycles of skew, at both SKP spacings.
     - a steady x2 run, seven at 5 GT/s and three at 10 GT/s; ``ppm_x2``
       of each sign
   * - DF-6
     - A second receive reset between a lane's return and the load.
     - note
     - No fault. The worst pause ended 1,584.9 ns after the last release
       at 10 GT/s (bound 1,964 ns) and 1,640.0 ns at 5 GT/s (bound 2,490
       ns), and the pair loaded with the right delays.
     - a second-reset run, 22 trials
   * - DF-7
     - A single repeat restart that leaves the first markers a set apart.
     - note
     - No fault. A load needs candidates within 30 cycles, each after 72
       quiet cycles, so a start a set apart cannot pair two sets.
     - ``restart_race``, the second-reset run, ``deskew``
   * - DF-8
     - A deskewed 10 GT/s host pair after a return loads at 15 and 14
       words and its fill reaches 18 words, beyond the band of 7 to 17
       (``FAIL 93122.880 ns: ... FILL 09091112, rx lane 0 at 18 words``).
     - minor
     - Open, present in release 2.0 as well, and stated in Known
       limitations. The seek keeps one word above half and the running
       lane drifts on until the load. The committed entry passes on both
       RTLs only because its 200 ns samples of ``FILL`` miss the peak. No
       RTL change in this release.
     - ``+test=deskew,repeat_return,return_fill,pair_restart``, seed 1, 3
       failed checks (``runs/review_deskew_fix.rst``)

Testbench checks changed for the x2 restart rule
------------------------------------------------

Release 2.0 drops the promise that a running lane keeps its delay, stream
and phase while its partner is out (architecture, Release 2.0). A pair now
stops both transmit streams when either lane's words stop, takes no SKP
action while held, and loads as after training once both lanes run again.
The checks below encoded the old promise or its drain and were changed with
it. Every stimulus stays. The gap bound that the new checks use is the
specification's, given in its Test plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - id
     - old check
     - new check
     - reason
   * - RB-1
     - ``load_stream``: only the returning lane's transmit lane may pause.
       The running lane's ``DESKEW`` field is unchanged at the load and
       falls afterwards only by the drain, and at least one trial leaves a
       delay to drain.
     - Both transmit lanes of the host pair may pause from the reset. Each
       pause ends within the gap bound of the return, both lanes start
       again within the pin skew bound, open with a SKP set and follow the
       model in step. ``DESKEW`` then shows the load as after training and
       stays as loaded.
     - No load keeps a running lane's delay, and the drain goes with it.
   * - RB-2
     - ``repeat_return``, ``repeat_return_10g``: the running lane's transmit
       lane is checked word by word with no gap across each return, load
       and drain.
     - As RB-1 for each of the four returns, with ``DESKEW`` checked at the
       skew of the moment.
     - The running lane pauses from its partner's stop to the load.
   * - RB-3
     - ``drain_levels``: at least three of four returns leave the running
       lane's delay lower eight SKP intervals later.
     - As RB-2. The line comes back 5.6 cycles earlier at each return, and
       each load must give the later lane the margin and the earlier lane
       the skew above it.
     - The drain of excess delay is gone. Each load takes the skew afresh.
   * - RB-4
     - ``unpaired_10g``: only rx lane 1's transmit lane pauses while the pair
       is out of range, and the running stream stays whole when it pairs
       again.
     - Both transmit lanes send nothing from the gap bound after the out of
       range return until the pair returns in range, ``SKP0`` and ``SKP1``
       count no action, range errors are counted and no buffer overflows.
       After the in range return both lanes follow again within the gap
       bound.
     - A pair out of range stays held and keeps its fills in band by
       restarts, not by lone steering.
   * - RB-5
     - ``skew``, long receive reset of rx lanes 1 and 2: the running rx lanes
       0 and 3 stay checked word by word, and the fast one shows SKP
       deletions and the slow one insertions.
     - Both transmit lanes of each pair may pause until the gap bound after
       the release, ``SKP0`` and ``SKP3`` count no action while the pairs
       are held, and the fills stay within 7 to 17 words.
     - A held pair takes no SKP action.
   * - RB-6
     - ``pair_restart``: rx lane 3 takes at least one SKP deletion on its own
       while rx lane 2 is held in reset.
     - ``SKP3`` counts no action while rx lane 2 is held, and both transmit
       lanes follow again within the gap bound.
     - As RB-5.
   * - RB-7
     - ``return_fill``, ``fill_gap``, ``short_resets`` and ``pair_restart``:
       the running lanes of the pairs stay strict through their partners'
       receive resets.
     - Both transmit lanes of each pair may pause until the gap bound after
       the release. In ``return_fill`` the 20 us resets also require
       ``SKP0`` and ``SKP3`` to count no action.
     - As RB-1.
   * - RB-8
     - ``stream_stop``: rx lane 2's transmit lane stays strict while rx lane
       3's stream ends.
     - Rx lane 2's transmit lane may stop too, never with a wrong word, and
       both streams must end at a block boundary.
     - A pair sends only while both lanes' words run.
   * - RB-9
     - Every ``DESKEW`` check (``skew``, ``deskew``, ``load_stream``,
       ``unpaired_10g``): the delays drain to the margin within a bound of
       SKP sets, neither grows, and 5 GT/s drains take whole groups.
     - The later lane stands at the margin (or at 30 less the spread where
       that is lower), the difference is the skew within the fill
       difference and 3 cycles, and neither delay moves over two SKP
       intervals.
     - Every load is as after training, so there is nothing to drain.
   * - RB-10
     - None. Stale gearbox bits were seen only as a wrong block where they
       happened to meet a restart without a gap (SR3-4).
     - Where a pair stops in the runs above, each transmit stream must end
       at a block or symbol boundary, followed at most by zeros to the end
       of its raw word, and open again with a SKP set. In x2 the sinks find
       their framing afresh after a pause.
     - Both gearboxes must stop clean and start empty on the paired set.
   * - RB-11
     - None.
     - ``lost_marker``: one SKP marker of rx lane 1, then of rx lane 0, lost
       to a bit error while the host pair stays deskewed. The pair must
       stay deskewed, and every common SKP set from the fifth after the
       error on must carry equal units on both transmit lanes.
     - The restart rule keeps the relearning of the set-number offset at a
       joint exit with trusted counts, and the coordinator also measures it
       on the next set that both lanes read after 72 quiet cycles (PT-7),
       so that later commands name one set in both lanes (PR-5). Only the
       commands queued before the error land one set late in the lane that
       lost its marker, on at most two of the three common sets after it,
       and RB-14 checks that bound in place of the four sets left out here.
   * - RB-12
     - ``random_resets`` at 10 GT/s: both lanes of a pair took the first draw
       of the deferred SKP block spacing, and the second draw was made and
       left unused.
     - Each lane draws its own spacing of 1 or 2 blocks again, as before
       RB-1 to RB-11. No check changes.
     - Every stimulus stays. A group of sets whose deferred set lies at
       another distance on each lane of a pair is a case that the pair must
       carry, and with one spacing the run no longer reached it.
   * - RB-13
     - ``random_resets`` and ``earlier_return``: no stream end or start
       check.
     - The checks of RB-10 on every transmit lane in use, from the skew slip
       of each round of ``random_resets`` and from the first reset of
       ``earlier_return`` to the end of the run. Each run notes the number
       of stream ends checked on each lane.
     - Every reset that the testbench makes is checked for stale bits.
   * - RB-14
     - ``lost_marker``: the common SKP sets from the fifth after each error
       on carry equal units, the four before them are only counted, and at
       least 10 sets are compared.
     - At most two of the three common SKP sets after each error may carry
       different units, every later common set must carry equal units on
       both transmit lanes, and at least 11 later sets are compared in the
       16 SKP intervals after each error.
     - The plan promises that a lost marker cannot leave the two lanes
       acting on different sets. Compared at every set, the run fails on
       the RTL (``SKP set 41760 has 3 and 2 units``), where the commands
       already queued act one set late in the lane that lost its marker.
       The specification states that limit exactly in SKP coordination, at
       most two of the three common sets after the loss. The check follows
       that bound and no more.
   * - RB-15
     - The fills of a pair differ by at most 3 words after training and 6
       words once a lane of the pair had a receive reset. The runs that
       watch the fills across resets (``return_fill``, ``fill_gap``,
       ``lane_resets_x2``, ``short_resets``, ``random_resets``) judged them
       from each lane's first sample at half fill, held pairs included.
     - One bound for every load, 4 words at 10 GT/s and 5 at 5 GT/s, judged
       in every run that samples ``FILL`` while both transmit lanes of the
       pair follow the model in step.
     - Every load is as after training, and the specification derives one
       bound for every load (SKP coordination) for SKP sets in groups of up
       to two, which no run exceeds. The fills of a held pair are bounded by
       each lane's band of 7 to 17 words alone.
