Lane, first routed layout and whole sign-off run
================================================

The lane (elastic depth 24) was taken through the clock tree, global and
detailed routing, fill and the GDS merge, and the sign-off command then ran
every check on it. The RTL was that of the commit "Top datapath: deskew
delay lines in the SRAMs ..." with the lane's status reset fix, before the
recovery fixes of the later commit "Recovery after a break in x2", and the
layout came from the flow scripts as committed with the first flow pass
through GDS. The picture is ``lane_first_route.png``.

Timing, layout and decks passed. The lane closed setup at the slow corner by
62 ps and hold at the fast corner by 14 ps, with 10 ps of clock skew and
182 ps of insertion. DRC found nothing beyond the 13 rules that stock blocks
break, and LVS, routing and the static drop passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 43 s
   PASS  clocks       25 of 25 items passed, 159 s
   PASS  routing      5 of 5 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  drc          3 of 3 items passed, 299 s
           note: 11010 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 273 s
   FAIL  structure    5 of 6 items passed, 16 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": txq_word[39]
   FAIL  crossings    1 of 2 items passed, 42 s
   OPEN  bench        11 of 14 items passed, 213 s
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis)
     - 10,005
   * - die
     - 72.90 x 36.45 um
   * - cell area
     - 1,595.9 um2
   * - utilization
     - 61.5%
   * - setup slack, func SS
     - +61.6 ps
   * - hold slack, func FF
     - +14.3 ps
   * - clock insertion (SS)
     - 181.8 ps
   * - clock skew
     - 10.3 ps
   * - router violations
     - 0
   * - power (workload)
     - 1.88 mW
   * - static drop
     - 0.22% (1.5 mV)

Three bench runs (``ppm_x2``, ``deskew``, ``registers``) failed on recovery
after a break in x2 traffic, so coverage, mutants and the gate-level runs
could not pass either. The unread input ``txq_word[39]`` is the error flag,
which the transmit side ignores by the specification, and is now listed with
its reason. The crossings were listed by scheme afterwards, which left 2,567
paths from the reset ports into registers without a reset unexplained. The
record check needs ``runs/signoff.csv``, which is written with ``--record``
from a run that passes the bench.
