Steering of an unpaired pair's running lane
===========================================

The ``skew`` run holds rx lanes 1 and 2 in reset for 14.7 SKP intervals at
5 GT/s with every SKP set followed by a deferred set 18 symbols behind it,
and for 7.8 intervals at 10 GT/s with SKP blocks back to back. The running
lanes 0 (+5,600 ppm) and 3 (-5,600 ppm) must stay within 7 to 17 words of
fill, and each pair must then pair again with its transmit lanes within
6.4 ns of each other at the pins.

The rule of the specification decides 32 cycles after the running lane's
last marker and names the lane's next set. With sets in close groups it can
act on one set a group, while at 5,600 ppm about one action a set is needed,
so the fill drifts out of the band (18 words at 5 GT/s, 5 words at 10 GT/s).
This is a capacity fault of the rule. Three mechanisms that give the lane
more actions were built and run against the unchanged testbench, each in a
branch of its own. None passes the whole run, so the RTL keeps the old rule
and the run stays open.

Mechanisms
----------

.. list-table::
   :header-rows: 1

   * - mechanism
     - running lane fill, 5 GT/s (lane 0, lane 3)
     - running lane fill, 10 GT/s (lane 0, lane 3)
     - pairing after the resets
     - other runs
   * - old rule (RTL of ``35ef9e5``)
     - 16 to 18, 7 to 9 (FAIL)
     - 16 to 18, 5 to 7 (FAIL)
     - 5 GT/s long reset: a lane paired at a delay of 25; 10 GT/s long
       reset: gaps in the transmit stream
     - pass
   * - two actions a decision, the next two markers excluded
     - not reached
     - not reached
     - a short receive reset paired a set one off
     - not run in full
   * - a lone command for every set of the coming group, the commanded set
       numbers handed to the deskew (A)
     - 13 to 17, 8 to 12
     - not sampled
     - 5 GT/s: short and long resets pair again; 10 GT/s with blocks back to
       back: the connector pair never pairs again after the short reset of
       rx lane 2 (128 failed checks, cause not found)
     - pass
   * - the running lane follows its own band set by set while steered, the
       coordinator hands the refused markers to the deskew (B)
     - 13 to 16, 7 to 10
     - 13 to 17, 7 to 10
     - short resets pass at both rates, the 10 GT/s long reset pairs within
       4.8 ns, the 5 GT/s long reset pairs the connector lanes 8.0 ns apart
       at the pins (bound 6.4 ns)
     - pass

The figures are the testbench's own notes, from the sign-off command's
bench check on each branch (``signoff run signoff/lane.toml --only bench``)
and from Verilator builds of the same RTL.

Two actions a decision
----------------------

The patch acted on the next two sets and excluded the next two markers of
the lane. Traced in the simulator, the one-set-off pairing did not come from
the second set. A joint deletion was issued for one set in both lanes, a
receive reset of lane 1 then flushed lane 1's queue, and lane 0 deleted that
set alone. A deleted 5 GT/s set leaves no marker, so lane 0's next set,
11 cycles behind, looked as if it followed 72 quiet cycles, became a
candidate and paired with lane 1's previous set. The RTL of ``35ef9e5``
fails the same way in the project's simulator (the same FAIL line, "37.6 ns
apart"), while the Verilator build of the sign-off command's bench check
does not reach that case.

A: a lone command for each set of the group
-------------------------------------------

Steering starts while the pair is not deskewed and the other lane has read
no set for 72 cycles, 32 cycles after the running lane last read a set, a
deleted set included. The coordinator then commands the sets of the coming
group, as many as the smaller of the last group's size (at most four) and
the fill's distance from half fill, one command a cycle, and hands the
number of the last steered set to the deskew, which refuses every marker up
to it. Every set read, with or without a marker, restarts the deskew's
72-cycle count, which removes the one-set-off pairing above.

The 5 GT/s long reset then holds the running lanes at 13 to 17 and 8 to 12
words, and every pair pairs again after the short and long resets at
5 GT/s. In the project's simulator the running lane 0 stood at 18 words at
the first sample of the long reset, before any lone decision, having climbed
from 17 while the pair paired again and relearned its offset. With SKP
blocks back to back at 10 GT/s the connector pair did not pair again after
the short receive reset of rx lane 2, and the long reset that follows
sampled no fill. Its cause was not found.

B: the running lane follows its own band
----------------------------------------

Steering starts under the old condition and then decides at every set that
the running lane reads, for the set after its next one (a command for the
next set arrives too late at 10 GT/s with blocks back to back, where a
deletion brings the next block within three cycles). The band is 11 to 13
words on the fill projected over the commands still ahead. Steering ends in
the cycle in which a partner marker enters its delay line. The coordinator
hands a refused-marker signal to the deskew, which drops its own copy of
the counts. Every marker is refused while steering, and so is the marker of
each commanded set and of the set behind it, so a pairing uses a set read
after every lone action.

The band holds at both rates. After the 5 GT/s long reset the connector
pair loaded on lane 3's set 9 against lane 2's set 5, two sets after the
last lone action, and the load moved lane 3's delay from 22 to 20 cycles,
which clears its presence bits. The transmit lanes then stood one data word
(8.0 ns) apart at the pins, where a stray SKP action would show as 4 ns. The
likely cause is outside the steering rule: the running lane's stream breaks
for about 21 cycles when its delay changes at the load, its gearbox restarts
at its start level, and the returning lane's gearbox has already run from
the paired marker. This was traced but not proven, and it is listed as a
weakness of the deskew.

Not run
-------

Neither branch was synthesized, laid out or simulated at gate level, and
neither went to a reviewer, since neither passes the run. Three weaknesses
of the RTL were found while tracing and are not fixed: a joint command that
a receive reset takes from one lane's queue acts on the other lane alone,
and a deleted first set of a close group then promotes the next set to a
candidate (one set off, seen in the project's simulator); the running
lane's stream breaks when its delay changes at the load; and the running
lane's fill can leave the band before any lone decision, while the pair
relearns its offset after a short reset.

The three mechanisms stand as patches against ``35ef9e5`` in
``runs/steering/`` (``two_actions.patch``, ``a_group_commands.patch`` and
``b_band_per_set.patch``, each with its specification text), so that each
run can be repeated with ``git apply`` on that commit.
