Review cases of the steering rule and the top's surviving mutants
================================================================

The design review of the release 1.1 steering rule reported cases SR-1,
SR-2 and SR-4. Testbench runs were written for SR-1 and SR-2 from the
specification (SKP coordination and Deskew), and three more runs were
written for the top's mutants that survived the release 1.1 check. All runs
were made with the sign-off bench check on the patched sources
(``make eco-src``, ``signoff run signoff/rtmr_1_1.toml --only bench``, runs
``build/so_b_1`` to ``build/so_b_3``) and singly with the bench that
``build/so_b_2`` built.

Fill band
---------

After a receive reset the returning lane starts at half fill (12) and its
partner stands where the joint and lone commands left it. The specification
places that partner at most 5 words from half fill (16, or 17 on
``rxq_fill``), which is also what the deskew range across a receive reset
assumes. The new runs therefore read ``FILL`` every 200 ns and hold every
running lane, and every returning lane from its first sample at half fill,
to 7 to 17 words. The pair difference is held to 6 words.

New runs
--------

.. list-table:: New runs and their results on the 1.1 RTL
   :header-rows: 1

   * - run
     - case
     - result
   * - ``return_fill``
     - SR-1. x2 at 10 GT/s, SKP blocks every 40 blocks, rx lanes 1 and 2
       reset together for 300 ns and then for 20 us, host pair at +5,600 ppm
       and connector pair at -5,600 ppm, then the mirror offsets
     - FAIL
   * - ``fill_gap``
     - SR-2. x2 at 10 GT/s, both pairs at +5,600 ppm and then -5,600 ppm.
       Rx lane 1 is reset at its minimum length once rx lane 0 reads 15
       words or more (9 or fewer at -5,600 ppm), then rx lane 2 once rx
       lane 3 does, so that each pair loads about 4 to 5 words apart
     - FAIL
   * - ``lane_resets_x2``
     - each lane reset alone at its minimum length in x2 at 10 GT/s with
       nominal SKP spacing, host pair at -5,600 ppm and connector pair at
       +5,600 ppm
     - FAIL
   * - ``pair_restart``
     - rx lane 3 reset alone, with ``LINK_STATUS`` required to show the
       connector pair not deskewed within 300 ns. Then rx lane 2 held in
       reset for 8 SKP intervals (4.2 us) while rx lane 3 runs at
       +5,600 ppm, which must take SKP deletions on its own, and both
       lanes must then follow their sources again within the recovery
       window
     - FAIL
   * - ``lane_map_x2``
     - x2 at 10 GT/s through ``LANE_MAP`` 0xFB1 (tx lane 0 from rx lane 1,
       tx lane 1 from rx lane 0, tx lane 2 from rx lane 3, tx lane 3 from
       rx lane 2), traffic against the model
     - PASS

The first failing lines::

    return_fill: FAIL 6655.680 ns: 10 GT/s, host +5,600 ppm, rx lanes 1 and 2 reset for 300 ns:
        FILL 060b0e10, rx lane 3 at 6 words, expected 7 to 17
    return_fill: FAIL 7894.080 ns: ... FILL 05091012, rx lane 0 at 18 words, expected 7 to 17
    fill_gap: FAIL 6455.680 ns: 10 GT/s, +5,600 ppm, rx lane 1 reset with rx lane 0 above half fill:
        FILL 10101012, rx lane 0 at 18 words, expected 7 to 17
    lane_resets_x2: FAIL 5367.680 ns: rx_rst_n0 alone in x2: FILL 0f0f0509, rx lane 1 at 5 words,
        expected 7 to 17
    pair_restart: FAIL 37304.800 ns: tx lane 0: no steady traffic from rx lane 2 after rx lane 2 in
        reset while rx lane 3 runs fast (in sync, 168 units matched since, last common ordered set
        5416: 1 and 1 units, 6.4 ns apart)
    pair_restart: FAIL 39104.000 ns: tx lane 0 (from rx lane 2): block 5559 expected kind 0, got kind 0
        (n 0): got cccccccca85892a35d75daa2000015b7, expected 2af9d615a85892a35d75daa2000015b7

SR-1 is confirmed already by the short reset. Within about 2 us of the
300 ns reset, the fast running lane 0 reads 18 to 19 words and the slow
running lane 3 reads 4 to 6, while the returning lanes read 7 to 9 and 16
to 17. The run stops at 40 failed checks, so the 20 us reset and the mirror
offsets were not reached. SR-2 is confirmed in the same way, with lane 0 at
18 words right after the reset of its partner. ``lane_resets_x2`` shows that
the fault needs no special timing, since a reset of a single lane at its
minimum length leaves the running partner at 5 words. In ``pair_restart``
the running rx lane 3 stood at 18 and 19 words during the reset of rx lane
2, a leftover of the joint band after the reset of rx lane 3 itself. The
connector pair then did not come back in step within the recovery window,
and two data blocks were wrong after it. That run judges no fill band, so
this is a separate miss, which was not diagnosed further.

SR-4 has no run. Its effect, a joint command judged on the fill of a lane
that has just entered reset, moves the running lane by one word, and no
check from the specification tells that word from an ordinary action.

Every failing run stays in the bench list as a listed miss. The list keeps
twelve entries: ``ppm_x1`` with ``ppm_x2`` and ``u3`` with ``warm_reset``
now share entries, ``lane_map_x2`` joins ``deskew``, the three fill runs
share one entry and ``pair_restart`` has its own.

Mutants
-------

The mutant check reruns every entry and errors when any run fails without a
mutant (``build/so_m_2``, ``build/so_m_3``)::

    ERROR mutants      0 of 1 items passed, 324 s
        error run: with no mutant on, run test=deskew,lane_map_x2,pair_restart of rtmr_tb does not
        pass on the RTL as Yosys reads it

With the failing entries in the list the check therefore gives no figure.
The figures after were measured with a copy of the list without the two
failing entries (``build/so_m_4``), which is not committed.

.. list-table:: Mutant check of the top, release 1.1
   :header-rows: 1

   * - bench list
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run
   * - before, the release 1.1 list
     - 25 of 30, FAIL
     - 12 of 20, FAIL
     - ``build/so_m_1``
   * - after, without the entries of the failing runs
     - 26 of 30, PASS
     - 12 of 20, FAIL
     - ``build/so_m_4``

.. list-table:: Survivors of the release 1.1 check
   :header-rows: 1

   * - mutant
     - place
     - test
     - result
   * - 0
     - crossbar, valid of rx lane 1 stuck at 0 for tx lane 0
     - ``lane_map_x2``
     - caught
   * - 2
     - connector SKP coordinator, lone deletion of rx lane 3 lost
     - ``pair_restart`` (rx lane 3 must take deletions alone)
     - not measured, the run fails on the RTL
   * - 97
     - connector deskew, stop of rx lane 3's words never seen
     - ``pair_restart`` (``LINK_STATUS`` must show the pair measuring)
     - not measured, the run fails on the RTL
   * - 25
     - connector SKP coordinator, lone marks of rx lane 2 kept across its
       restart
     - none. The marks delay a pairing by at most three sets, which the
       recovery window allows
     - survives
   * - 91
     - connector deskew, one lone exit ends the deskewed state
     - none. A check needs fewer than four lone exits in a row, which a
       skew change at the source cannot give without breaking a block
     - survives
   * - 96, 106, 108
     - host and connector SKP coordinators, bits of the quiet, idle and
       held counts
     - none tried
     - survive
   * - 6, 101, 105
     - 5 GT/s symbol steps and comma search of lanes 0, 1 and 3
     - none tried
     - survive
   * - 18, 102
     - receive capture byte above the count, elastic two-word read of
       lane 3
     - none tried
     - survive

The control bar stays missed. Of the control survivors only 97 was
answered, and its run fails on the RTL for the reason above.

On the second round
-------------------

The runs above were made on the first round of the steering fix. Release
1.1 carries the second round (``steering_fix.rst``). In the whole sign-off
runs of ``lane_1_1`` and ``rtmr_1_1`` on the working build of ``0d18f0c``,
the entry ``+test=return_fill,fill_gap,lane_resets_x2,pair_restart`` passes
on the RTL and on both netlists, and so do ``deskew,lane_map_x2`` and every
other entry but ``load_stream``. The mutant check of 1.1 could not be judged
on the committed list, since ``load_stream`` fails with no mutant.
