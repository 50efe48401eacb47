Review of the deskew fix for PR-8 and PR-9
==========================================

The fix changes three things in the deskew. The restart on a return no
longer waits for a running lane that is still seeking, the repeat restart
on first markers a set apart is issued once after each restart at which
both lanes ran, and the joint-exit window is one cycle at 5 GT/s. Each case
below was worked through that RTL and then run. Review cases ran in a
scratch copy of the testbench in the build folder, which was not committed.
It adds a probe of both deskews (restarts with their cause, loads, graded
exits, stops, and the fills while both lanes of a pair send), a plusarg that
swaps the offset signs of both pairs, plusargs for the due times of
``restart_race``, a steady x2 run at one skew, and a run that resets a lane
of the host pair a second time between the return and the load. Where a
row compares with release 2.0, the same copy ran with release 2.0's deskew.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 46 24

   * - case
     - severity
     - finding
     - run
   * - Band restart of rx lane 0 before, at and after rx lane 1's first
       write (PR-8)
     - note
     - No fault. With the due time stepped by one cycle from 6 cycles
       after the first fill to 5 cycles before it, the band restart fired
       6 cycles before the return in every second trial (19,459.6 and
       19,478.8 ns at seed 1), and the restart on the return followed at
       once. Every pause ended at most 1,659.1 ns after the return (bound
       1,964 ns). A band restart in the cycle of the first write is one
       restart with both lanes running, as a return is. A return restart
       that comes first marks both lanes restarting, which holds the band
       restart off. ``skew`` at seed 8 pairs 1,525.9 ns after the return.
     - ``restart_race`` with ``+race_step=1 +race_base=-7``, seeds 1, 2
       and 3, 26 lane pauses each; ``skew`` seed 8
   * - PR-8 with the host pair at -5,600 ppm
     - note
     - Not reached. The entry waits for ``FILL`` to rise to 16 words, so
       with the signs swapped it times out at the watchdog. A copy that
       waits for 8 words from above passes (1,669.7 ns at most), but the
       band restart never fired before the return, since ``fill0`` stood
       at 8 at every return restart.
     - ``restart_race +swap_ppm``, seeds 1 to 3
   * - Skew steps of 1 and 2 cycles each way while deskewed, at 5 GT/s
       (PR-9)
     - note
     - No fault. Most steps stop the pair, on lone exits or on the stop of
       the slipped lane, and it loads again (5 to 8 stops of each pair for
       the 8 steps). Wherever a pair was deskewed after a step, its
       transmit lanes left the pins 0.0 ns apart, at both offset signs,
       against up to 3.2 ns with release 2.0. Release 2.0 stops as often at
       seeds 1, 3 and 5, so the one-cycle window adds no stop there. At
       seed 8 release 2.0 fails (``FAIL 47050.400 ns: tx lane 1: gap in
       the transmit stream``, 167 checks) and the fix passes. The
       specification (Deskew) says that a step of one word or more stops
       the pair at 5 GT/s. Steps of 0.4 and 0.8 words stopped it in most
       cases as well, which it does not mention.
     - ``skew_step``, seeds 1, 3, 5 and 8, each sign
   * - The same steps at 10 GT/s
     - note
     - No fault. Both signs pass, and every step stops each pair, mostly
       on the stop of the slipped lane.
     - ``skew_step_10g``, seed 8 of each sign and seed 1 with the signs
       swapped
   * - A healthy pair at 5 GT/s under the one-cycle window
     - note
     - No fault. Steady pairs at 5,600 ppm of either sign, at 0, 13 and
       28 cycles of skew, with SKP sets at the nominal interval and 18
       symbols apart, gave no lone exit and no stop in 60 us (88 SKP
       intervals) after their one load. Both lanes read the same words on
       the same credit after a load, so the 2.5-cycle word places both
       graded markers in one cycle.
     - steady x2 run, seven runs at 5 GT/s and three at 10 GT/s (no lone
       exit either); ``ppm_x2`` of each sign
   * - A second receive reset between the return and the load
     - note
     - No fault. Rx lane 1 or rx lane 0 was reset again 0 to 1,150 ns
       after rx lane 1's first fill. Every pause ended within its bound,
       at most 1,584.9 ns after the last release at 10 GT/s (bound
       1,964 ns) and 1,640.0 ns at 5 GT/s (bound 2,490 ns). A lane reset
       while it is still restarting does not arm the restart on a return,
       so none follows. Its read side then starts at half fill by itself,
       and the pair loads on it with the right delays (rx lane 0 released
       at 22,424.7 ns after the repeat restart at 22,374.8 ns, load at
       23,194.0 ns, ``DESKEW 1e05051e``). A band restart cannot fall in
       that window, because both lanes are restarting until their first
       markers, and a fill then needs about 2.4 us at 5,600 ppm to leave
       the band, against about 1.1 us to the load.
     - second reset run, 10 trials each at 10 GT/s (each lane, each
       sign) and 12 at 5 GT/s (each lane, both SKP spacings)
   * - A single repeat restart that leaves first markers a set apart
     - note
     - No fault. The pair loads only on candidates within 30 cycles of
       each other, each after 72 cycles without a marker, so a start a set
       apart cannot pair two sets. It leaves the lane that read on with
       the drift of at most one SKP interval (0.92 words at 10 GT/s and
       5,600 ppm). Every repeat restart seen was followed by a load whose
       ``DESKEW`` matched the skew.
     - ``restart_race``, second reset run, ``deskew``
   * - Fill of a deskewed 10 GT/s pair after a load
     - minor
     - Found on the fix and also present in release 2.0. The host pair
       loads at 15 and 14 words after a return, and while it sends its
       fill reaches 18 words, beyond the testbench's band of 7 to 17
       words. The specification (SKP coordination) expects the fills to
       settle 2.8 words from half, counted from half fill at the load, but
       the pair loads 2 to 3 words above half, because the seek keeps one
       word above half and the running lane drifts on until the load.
       The first line of the run is ``FAIL 93122.880 ns: 10 GT/s, host
       +5,600 ppm, rx lanes 1 and 2 reset for 20 us: FILL 09091112, rx
       lane 0 at 18 words, expected 7 to 17``. There are two more checks,
       one with rx lane 3 at 18 words and one with rx lane 0 at 6. Release
       2.0 reaches 18 words at 93,434.0 ns in the same list, where the
       200 ns samples of ``FILL`` miss it, and the full bench entry
       passes on both RTLs by the same sampling.
     - ``+test=deskew,repeat_return,return_fill,pair_restart``, seed 1,
       3 failed checks

Bench list
----------

Each entry of the top's bench list ran alone on the fix's RTL with the
simulator command of Team tools (The testbench in the simulator), at one
thread and four entries at a time. All twelve passed:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - entry
     - result
     - wall time
   * - ``+test=workload``
     - ``BENCH PASS``
     - 2 s
   * - ``+test=latency,stream_stop,lock_places,hold_comma``
     - ``BENCH PASS``
     - 19 s
   * - ``+test=ppm_x1,ppm_x2,lost_marker``
     - ``BENCH PASS``
     - 13 s
   * - ``+test=skew``
     - ``BENCH PASS``
     - 13 s
   * - ``+test=resets,earlier_return,random_resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11``
     - ``BENCH PASS``
     - 10 s
   * - ``+test=resets,random_resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12``
     - ``BENCH PASS``
     - 4 s
   * - ``+test=u3,warm_reset,joint_flush,relearn_fill``
     - ``BENCH PASS``
     - 10 s
   * - ``+test=deskew,lane_map_x2,repeat_return,return_fill,fill_gap,lane_resets_x2,pair_restart``
     - ``BENCH PASS``
     - 26 s
   * - ``+test=registers,elastic_counts,repeat_return_10g,polling_glitch,allow_10g,drain_levels``
     - ``BENCH PASS``
     - 14 s
   * - ``+test=load_stream,unpaired_10g,short_resets``
     - ``BENCH PASS``
     - 16 s
   * - ``+test=skew,skew_step,skew_step_10g +seed=8``
     - ``BENCH PASS``
     - 21 s
   * - ``+test=restart_race``
     - ``BENCH PASS``
     - 7 s

``make skew-sweep`` with ``SWEEP_FLAGS="--only 5g:26,5g:27,10g:28"`` passed
all 26 runs (``k`` 25 to 27, 26 to 28 and 26 to 29, none above 30), which
covers the rows that failed for PR-8 and PR-9 before the fix.

Not run
-------

The sign-off command's bench check (``signoff run signoff/rtmr.toml -j 4
--only lock,design,bench``) passed lock (2 of 2) and design (14 of 14), and
was then stopped by a 40 minute limit while it still compiled the bench
(translation 487 s on a loaded machine), so it gave no bench verdict.
Gate-level runs, coverage, mutants, equivalence, synthesis and layout were
not run on the fix. No run placed a band restart in exactly the cycle of
the first write, so that case rests on the RTL alone, and the race at
-5,600 ppm was not reached (see above). The second reset was tried on the
host pair at 25 cycles (10 GT/s) and 17 cycles (5 GT/s) of skew only.
