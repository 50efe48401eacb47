Whole sign-off runs of both levels
==================================

Both levels were rebuilt from commit ``774e306`` (RTL as of ``2a2ab10``,
with the recovery fixes for x2 traffic) and the sign-off command ran every
check on each, lane first, with ``--record``. The project's own checks then
ran on the final files of those runs (``make check-all CHECK_STAGE=final``).
The pictures are ``lane_route.png`` and ``rtmr_route.png``.

The lane passed 25 checks. Its crossings are open on 2,567 paths from the
reset ports into registers without a reset, and the record check failed
only because its pending row had not yet been removed, which was done
afterwards. The top passed 28 checks, including its crossings, bench,
gate-level runs, coverage and mutants. Its ``levels`` check is open because
the lane's run is not PASS, and its record row was removed likewise.

.. code-block:: text

   lane
   PASS  slack        36 of 36 items passed, 37 s
   OPEN  crossings    10 of 11 items passed, 34 s
   PASS  bench        14 of 14 items passed, 210 s
   PASS  gatesim      20 of 20 items passed, 242 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 300 s
   PASS  drc          3 of 3 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 51 s
   SIGNOFF FAIL lane (not signed off): 25 passed; failed: record; open: crossings

   top
   PASS  slack        42 of 42 items passed, 26 s
   PASS  crossings    5 of 5 items passed, 21 s
   PASS  bench        17 of 17 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 316 s
   PASS  drc          3 of 3 items passed, 248 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail rtmr_lane: build/signoff/lane/report.json says FAIL
   SIGNOFF FAIL rtmr (not signed off): 28 passed; failed: record; open: levels

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - lane
     - top
   * - cells (synthesis)
     - 9,945
     - 5,095 own, 44,854 with the lanes
   * - die
     - 72.90 x 36.45 um
     - 325.19 x 63.45 um
   * - cell area, utilization
     - 1,585.8 um2, 61.1%
     - 1,083.9 um2, 59.4%
   * - setup slack, func SS
     - +106.4 ps
     - +22.8 ps
   * - hold slack, FF (func, shift)
     - +13.4 ps, +13.4 ps
     - +12.1 ps, +10.3 ps
   * - clock insertion, SS
     - 181.6 ps from the lane's pin
     - 600.8 ps from the top's port (latest divided register)
   * - clock skew
     - 23.8 ps
     - 51.1 ps
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power (workload)
     - 1.90 mW
     - 12.46 mW, of which 10.85 mW in the lanes and SRAMs
   * - static drop
     - 0.18%
     - 0.31%

The SRAM has a typical timing view only, so the top's SRAM paths carry a
10% derate and every figure that rests on them is an estimate, as is the
0.8 mW of each SRAM.

.. list-table:: The project's own checks on the final files
   :header-rows: 1

   * - check
     - result
   * - ``check-targets``
     - pass: channels 8.3 um, SLVT 0% at both levels, lane start 56.6%
   * - ``check-xprop``
     - pass: no control output unknown after reset
   * - ``check-scan``
     - pass: chains of 425 and 1,289 flops in each lane, 380 and 379 at the top
   * - ``check-dividers``
     - pass: every divider in phase after reset and after U3 exit, three seeds
       on the synthesized and on the final netlists
   * - ``check-flat``
     - fail at func SS: -46.9 ps from ``scan_in[0]`` to the head of lane 0's
       transmit chain (6 endpoints). Every PHY path meets its budget: receive
       setup +247.9 ps and hold +150.7 ps, transmit setup +46.9 ps and hold
       +161.3 ps at SS, transmit hold +49.3 ps at FF
   * - ``check-clocks``
     - fail at SS: ``tx_clk`` insertion from the top's port reaches 597.2 ps at
       lane 1's transmit pin registers (limit 595). Their mean arrivals are
       587.2 to 589.4 ps (575 to 595 ps required), and the worst crossing pair
       is 50.9 ps (limit 100). The FF corner and both lane reports pass

Both own-check misses stand in the pending list. Not run: a release run.
