Deskew fix for the gap overrun and the 5 GT/s skew step
=======================================================

Review rows PR-8 and PR-9 came from the sweep of the ``skew`` run's last
phase (``skew_range.rst``). Both were reproduced on the RTL of ``f5afc0f``
and traced with the deskew probe and a scratch probe of the host pair's
restarts, candidates, loads and graded exits. The scratch copies of the
testbench, which change only ``RESET_SKEW_CYCLES_10G`` or
``RESET_SKEW_CYCLES_5G``, and the probes stayed in the build folder.

Gap overrun (PR-8)
------------------

``+test=skew +seed=8`` failed as the sweep had::

    FAIL 102162.480 ns: ... tx lane 2 paused since 96042.0 ns, still paused
    1965.6 ns after rx lane return, bound 1964.0 ns

The band restart of the running rx lane 0 (fill 17) came at 100,594.0 ns.
Rx lane 1 had written its first word a few cycles before, and its fill
showed 1 at 100,600.4 ns. The restart on a return was held off while any
lane that ran at the previous restart had not delivered its first marker,
so it waited for rx lane 0's next marker and came at 101,090.0 ns, a SKP
interval late. A second restart on first markers a set apart followed at
101,397.2 ns, and the pair loaded at 102,216.4 ns.

The restart on a return now goes out as soon as both lanes run, whether or
not a lane is still seeking. In the same run it came at 100,600.4 ns, and
the pair loaded at 101,691.6 ns.

That change failed the ``deskew`` entry (``no steady traffic from rx lane 0
after rx lane 1 16 cycles later``). Its first trial now paired about
950 ns sooner, which placed the second trial at 24 cycles of skew on the
run's SKP interval of 24 blocks (99 cycles). There the second restart on
first markers a set apart comes 72 cycles after the later lane's first
marker, after the earlier lane's next marker has already passed its head,
and each such restart found the lanes a set apart again. Six restarts
came between 18,618 and 20,189 ns, and the pair loaded at 20,608.4 ns. The
RTL before the change showed three of them in that trial and passed only
because the trial started later. That restart is now issued once after each
restart at which both lanes ran.

5 GT/s skew step (PR-9)
-----------------------

With ``RESET_SKEW_CYCLES_5G`` at 26 or 27, seeds 3 and 5 failed with 41
checks each::

    FAIL 49743.200 ns: tx lanes 2 and 3: ordered set 19160 leaves 8.000 ns
    apart, bound 6.4 ns

Every graded set of the deskewed host pair left both lines in the same
cycle before the step. After it the graded markers left alternately two
and three cycles apart, since a 5 GT/s word takes 2.5 cycles. Sets at two
cycles were joint exits and cleared the two lone exits of the set before,
so the pair stayed deskewed for 7.3 us with the lanes a word apart at the
pins. A probe of every graded exit in the twelve bench entries found both
lanes of a deskewed pair leaving in the same cycle at 5 GT/s, and at most
one cycle apart at 10 GT/s outside a skew step. The joint window is now one
cycle at 5 GT/s and stays two cycles at 10 GT/s, where a step of two words
keeps the pins within 6.4 ns (3.2 ns seen at 26 and 27 cycles).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``skew`` ``+seed=8``
     - gap 1,965.6 ns after the return, 2 failed checks
     - pass, 1,525.9 ns
   * - ``skew``, 5 GT/s reset skew 26 and 27, seeds 3 and 5
     - 41 failed checks each, 8.0 ns at the pins
     - pass
   * - ``skew``, 5 GT/s reset skew 29 and 30, seeds 3 and 5
     - pass
     - pass
   * - ``skew``, 10 GT/s reset skew 26 and 27, seeds 3, 5 and 8
     - pass
     - pass
   * - ``skew``, 10 GT/s reset skew 29, seeds 3, 5 and 8
     - seeds 5 and 8 fail (stream stops 104 bits into a block)
     - seed 5 fails the same way
   * - ``skew``, 10 GT/s reset skew 30, seeds 3, 5 and 8
     - seed 5 measures 31 (254 checks), seed 8 fails 5 checks
     - seed 5 fails (stream stops 72 bits into a block)
   * - ``skew``, 10 GT/s reset skew 25 to 28 and 5 GT/s 26 to 28, seeds 1
       to 14 (98 runs)
     - not run
     - all pass, 10 GT/s pauses end 1,168.5 to 1,556.3 ns after the
       return (bound 1,964 ns)
   * - the twelve entries of ``designs/rtmr.json``
     - pass
     - pass
   * - ``signoff run --only lock,design,bench``
     - not run
     - PASS, bench 19 of 19 items
   * - synthesis of the top
     - 8,183 own cells, 1,269 registers
     - 8,198 own cells, 1,269 registers

The failures left at 29 and 30 cycles of 10 GT/s skew are those of Known
limitations (a data block cut in a line of 1 or 0 cycles, and 31 cycles
measured). The lane was not changed, so its bench was not run. Layout,
equivalence, mutants, coverage and gate-level runs were not run on this
RTL. The ``deskew`` entry exercises the restart on a return while the
running lane seeks and the single repeat restart. Synthesis estimated the
top's worst slack at -7.3 ps against -19.6 ps before. No committed bench run yet steps the skew of a deskewed 5 GT/s pair
by a word, or reproduces the overrun of PR-8 with its default seed.
