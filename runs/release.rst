Releases and their commits
==========================

Release 1.0 is commit ``13e4323``, release 1.1 ``c8e3aa2``, release 1.2
``8088323``, release 2.0 ``ca1826a``, release 2.1 ``99fe650``, release 2.2
``e4ce020``, release 2.3 ``30e85b7`` and release 2.4 ``db88a12``. Each is rebuilt by ``make signoff`` and ``make handoff`` in a
clean checkout of its own commit, as recorded below. From release 2.0 on the
main line holds only the ``lane`` and ``rtmr`` configurations, and the 1.1
and 1.2 configurations and patches stay in their commits.

Release 2.4 from a clean checkout
=================================

A clean clone of commit ``db88a12`` with an empty build folder, and the
locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` in
2 h 22 min 5 s: both levels from synthesis to GDS, each level's sign-off
against the release bars, the lane first, and the project's own checks on
the final files. ``make handoff`` ran beside the lane's sign-off once the
layouts were built (21 min 44 s), and ``make skew-report CHECK_STAGE=final``
after the sign-off (5 min 11 s). None failed. A CI run of ``.ci/run`` on a
clean clone of the same commit with an empty home folder, on the same
machine at the same time, printed CI PASS in 52 min 55 s.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  17 of 17 items passed (lane); PASS  record  18 of 18 items passed (top)
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks
           tx_clk insertion 578.7 to 586.1 ps at SS (limit 595 ps), tx_clk_div4 up to 628.8 ps (limit 714 ps)
           phy0 to phy3 transmit pin registers' means 581.0, 582.0, 582.7, 582.3 ps (575 to 595 ps)
           least transmit setup +23.9 ps at SS (lane 2), worst hold +12.7 ps at FF (flat)

   make handoff
   PASS check-views (the LEF abstract, the lane's views and the lane inputs at every corner)

   make skew-report CHECK_STAGE=final
   PASS clocks flat SS, PASS clocks flat FF, PASS skew-report
           worst crossing pair 51.3 ps at SS and 18.5 ps at FF (limit 100 ps)

The final DEF files of both levels are byte for byte those of the working
build in ``runs/layout_2_4.rst``, whose figures ``runs/signoff.csv`` holds.
The record check of both levels passed; the top's power of 13.24 mW, which
counts each lane at its own run's 1.966 mW, lies within 0.8% of the
13.14 mW recorded for release 2.3. Every project check passes and both
levels pass the release bars, so release 2.4 is signed off.

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1

   * - figure
     - release 2.3, ``30e85b7``
     - release 2.4, ``db88a12``
   * - verdict, lane / top
     - PASS / PASS
     - PASS / PASS
   * - setup WNS, lane / top (sign-off)
     - +101.1 / +44.6 ps
     - +105.3 / +50.7 ps
   * - hold WNS, lane / top (sign-off)
     - +13.7 / +15.2 ps
     - +12.7 / +14.2 ps
   * - clock skew, lane / top's own registers
     - 7.3 / 27.1 ps
     - 8.0 / 29.2 ps
   * - static IR drop, lane / top
     - 0.24% / 0.35%
     - 0.20% / 0.32%
   * - power, lane / top with lanes
     - 1.960 / 13.25 mW
     - 1.966 / 13.24 mW
   * - cells after synthesis, lane / top's own
     - 10,394 / 8,790
     - 10,387 / 8,824
   * - wire length, lane / top
     - 47,513 / 131,632 um
     - 47,623 / 132,749 um
   * - coverage, lane / top, lines and branches
     - 99.8, 98.4 / 99.1, 98.2%
     - 99.8, 98.4 / 99.1, 98.2%
   * - mutants caught, lane / top, all and control
     - 29 of 30, 20 of 20 / 26 of 30, 17 of 20
     - 30 of 30, 20 of 20 / 26 of 30, 17 of 20
   * - tx_clk insertion from the top's port, SS
     - 588.3 ps
     - 586.1 ps
   * - flat timing, least PHY transmit setup at SS / worst hold at FF
     - +18.2 / +14.3 ps
     - +23.9 / +12.7 ps
   * - skew report, worst crossing pair at SS / FF
     - 46.8 / 22.4 ps
     - 51.3 / 18.5 ps

The lane's coverage leaves the read credit's saturation at 126 bits
(``rtl/rtmr_elastic.v`` lines 606 and 607) unrun. The lane's mutant 29
(``rtmr_rx_align.v:61``), a survivor in release 2.3, was proved equivalent
by the sign-off command in this run and in the CI run, while a run of the
same check on the working build, with release 2.3's bench entries, left it
as a survivor; the proof is not decided the same way in every run, so it
stays listed as open. The top's survivors are 3, 9, 14, 18, 94, 108 and
110, as in release 2.3.


Release 2.3 from a clean checkout
=================================

A clean clone of commit ``30e85b7`` with an empty build folder, and the
locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` in
3 h 1 min 31 s: both levels from synthesis to GDS, each level's sign-off
against the release bars, the lane first, and the project's own checks on
the final files. ``make handoff`` ran beside the lane's sign-off once the
layouts were built (37 min 38 s), and the skew report with ``CHECK_STAGE=final`` once the top's sign-off had written its parasitics (9 min 6 s). A CI
run of ``.ci/run`` on a clean clone of the same commit with an empty home
folder, on the same machine at the same time, printed CI PASS in 66 min
31 s.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  17 of 17 items passed (lane); PASS  record  18 of 18 items passed (top)
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks
           tx_clk insertion 580.1 to 588.3 ps at SS (limit 595 ps)
           phy0 to phy3 transmit pin registers' means 581.6, 581.4, 581.8, 586.1 ps (575 to 595 ps)
           least transmit setup +18.2 ps at SS (lane 3), worst hold +14.3 ps at FF (flat)

   make handoff
   PASS check-views (the LEF abstract, the lane's views and the lane inputs at every corner)

   make skew-report CHECK_STAGE=final
   PASS clocks flat SS, PASS clocks flat FF, PASS skew-report
           worst crossing pair 46.8 ps at SS and 22.4 ps at FF (limit 100 ps)

The final DEF files of both levels are byte for byte those of the working
build in ``runs/layout_2_3.rst``, whose figures ``runs/signoff.csv`` holds.
The record check of both levels passed. Every project check passes and both
levels pass the release bars, so release 2.3 is signed off. The skew report
was run by hand in the release checkout with ``CHECK_STAGE=final``; the
release script's own call after the sign-off ran it without that setting,
on placed netlists, and was stopped.

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1

   * - figure
     - release 2.2, ``e4ce020``
     - release 2.3, ``30e85b7``
   * - verdict, lane / top
     - PASS / PASS
     - PASS / PASS
   * - setup WNS, lane / top (sign-off)
     - +90.2 / +42.0 ps
     - +101.1 / +44.6 ps
   * - hold WNS, lane / top (sign-off)
     - +13.3 / +18.5 ps
     - +13.7 / +15.2 ps
   * - clock skew, lane / top's own registers
     - 11.9 / 26.9 ps
     - 7.3 / 27.1 ps
   * - static IR drop, lane / top
     - 0.19% / 0.42%
     - 0.24% / 0.35%
   * - power, lane / top with lanes
     - 1.937 / 13.16 mW
     - 1.960 / 13.25 mW
   * - cells after synthesis, lane / top's own
     - 10,175 / 8,771
     - 10,394 / 8,790
   * - wire length, lane / top
     - 46,991 / 133,324 um
     - 47,513 / 131,632 um
   * - coverage, lane / top, lines and branches
     - 100, 98.5 / 99.5, 98.5%
     - 99.8, 98.4 / 99.1, 98.2%
   * - mutants caught, lane / top, all and control
     - 29 of 30, 20 of 20 / 26 of 30, 17 of 20
     - 29 of 30, 20 of 20 / 26 of 30, 17 of 20
   * - tx_clk insertion from the top's port, SS
     - 592.4 ps
     - 588.3 ps
   * - flat timing, least PHY transmit setup at SS / worst hold at FF
     - +7.9 / +13.8 ps
     - +18.2 / +14.3 ps

The lane's coverage leaves two lines of ``rtl/rtmr_elastic.v`` unrun, the
saturation of the read credit at 126 bits, which no run reaches. Mutant survivors: the lane's 29 (``rtmr_rx_align.v:61``) and the top's 3, 9, 14, 18, 94, 108 and 110, as in ``README.rst``. The top's power of 13.25 mW counts each lane at its own run's 1.96 mW and lies within 2% of the figure recorded for release 2.2, which the record check compared.


Release 2.2 from a clean checkout
=================================

A clean clone of commit ``e4ce020`` with an empty build folder, and the
locked limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` in
2 h 50 min 48 s: both levels from synthesis to GDS, each level's sign-off
against the release bars, the lane first, and the project's own checks on
the final files. ``make handoff`` ran beside the top's sign-off once the
layouts were built (24 min 41 s), and the skew report after the sign-off
(6 min 29 s). None failed. A CI run of ``.ci/run`` on a clean clone of the
same commit with an empty home folder, on the same machine at the same
time, printed CI PASS in 63 min 3 s.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record  17 of 17 items passed (lane); PASS  record  18 of 18 items passed (top)
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks
           tx_clk insertion 583.5 to 592.4 ps at SS (limit 595 ps)
           phy0 to phy3 transmit pin registers' means 590.9, 590.3, 586.8, 585.6 ps (575 to 595 ps)
           least transmit setup +7.9 ps at SS (lane 3), worst hold +13.8 ps at FF (flat)

   make handoff
   PASS check-views (the LEF abstract, the lane's views and the lane inputs at every corner)

   make skew-report CHECK_STAGE=final
   PASS clocks flat SS, PASS clocks flat FF, PASS skew-report
           worst crossing pair 52.0 ps at SS and 25.7 ps at FF (limit 100 ps)

The final DEF files of both levels are byte for byte those of the working
build in ``runs/layout_2_2.rst``, whose figures ``runs/signoff.csv`` holds,
and the record check of both levels passed. Every project check passes and
both levels pass the release bars, so release 2.2 is signed off. Coverage
is 100% of lines and 98.5% of branches in the lane, and 99.5% and 98.5% at
the top.

.. list-table:: Release 2.2 against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1, ``99fe650``
     - release 2.2, ``e4ce020``
   * - verdict, lane / top
     - PASS / PASS
     - PASS / PASS
   * - setup WNS, lane / top (sign-off)
     - +109.7 / +51.8 ps
     - +90.2 / +42.0 ps
   * - hold WNS, lane / top (sign-off)
     - +13.6 / +15.7 ps
     - +13.3 / +18.5 ps
   * - clock skew, lane / top's own registers
     - 11.1 / 46.3 ps
     - 11.9 / 26.9 ps
   * - static IR drop, lane / top
     - 0.21% / 0.31%
     - 0.19% / 0.42%
   * - power, lane / top with lanes
     - 1.92 / 13.16 mW
     - 1.94 / 13.16 mW
   * - cells after synthesis, lane / top's own
     - 10,019 / 8,198
     - 10,175 / 8,771
   * - wire length, lane / top
     - 45,959 / 131,894 um
     - 46,991 / 133,324 um
   * - flat timing, least PHY transmit setup at SS
     - +24.9 ps
     - +7.9 ps
   * - tx_clk insertion, SS
     - 590.0 ps
     - 592.4 ps
   * - worst crossing pair, SS / FF
     - 53.6 / 38.2 ps
     - 52.0 / 25.7 ps
   * - mutants, lane / top
     - 29 of 30, 20 of 20 / 28 of 30, 18 of 20
     - 29 of 30, 20 of 20 / 26 of 30, 17 of 20
   * - ``make handoff``
     - PASS
     - PASS

Open in release 2.2: mutant survivors without a better test, the lane's 24
(``rtmr_elastic.v:296``) and the top's 4, 9, 14, 18, 94, 108 and 110. PT-9
is not diagnosed. The least PHY transmit setup in flat timing is +7.9 ps at
lane 3, the smallest margin of the release.

After a lost SKP marker the common sets keep to the bound of SKP
coordination (review row PR-5). ``lost_marker_third``, outside the sign-off
entries, checks a stricter form of that bound than the specification
requires and fails on it, which is not a miss of the release (Bench run for
a lost SKP marker with deferred SKP blocks).

Release 2.1 from a clean checkout
=================================

A clean clone of commit ``99fe650`` with an empty build folder, and the
locked limits beside it, built both levels from synthesis to GDS with
``make final-lane views-lane final-rtmr eco images`` in 2 min 25 s (the
ECO stage has no patch and did nothing). ``make signoff
SIGNOFF_FLAGS=--release`` then found every layout up to date and, in 59 min
37 s, ran each level's sign-off against the release bars, the lane first,
and the project's own checks on the final files. ``make handoff`` ran
beside it (13 min 52 s), and the skew report after it (3 min 30 s). Each
exited with 0. The figures in ``runs/signoff.csv`` came from whole runs of
both levels on the working build of ``a0ff7e7``, which differs from the
released commit only in records and documents, and the record check of
both levels passed on this first run.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks
           tx_clk insertion 574.1 to 590.0 ps at SS (limit 595 ps)
           phy0 to phy3 transmit pin registers' means 577.0, 583.0, 587.5, 589.1 ps (575 to 595 ps)
           least transmit setup +24.9 ps at SS, worst hold +13.6 ps at FF (flat)

   make handoff
   PASS check-views (and the LEF abstract, the lane's views and the lane inputs at every corner)

   make skew-report CHECK_STAGE=final
   PASS clocks flat SS, PASS clocks flat FF, PASS skew-report
           worst crossing pair 53.6 ps at SS and 38.2 ps at FF (limit 100 ps)

The release build's final DEF files of both levels are byte for byte those
of the working build, so every figure below holds for both. Every project
check passes and both levels pass the release bars, so release 2.1 is
signed off. Coverage and mutants pass their bars at both levels.

.. list-table:: Release 2.1 against releases 1.0, 1.2 and 2.0
   :header-rows: 1

   * - figure
     - release 1.0, ``13e4323``
     - release 1.2, ``8088323``
     - release 2.0, ``ca1826a``
     - release 2.1, ``99fe650``
   * - verdict, lane / top
     - OPEN / OPEN
     - OPEN / OPEN
     - PASS / PASS
     - PASS / PASS
   * - failing bench runs
     - ``skew``
     - ``short_resets``
     - none (PR-8 and PR-9 had no run)
     - none
   * - setup WNS, lane / top (sign-off)
     - +100.2 / +42.9 ps
     - +100.2 / +4.1 ps
     - +109.7 / +66.1 ps
     - +109.7 / +51.8 ps
   * - hold WNS, lane / top (sign-off)
     - +12.9 / +11.2 ps
     - +12.9 / +12.1 ps
     - +13.6 / +17.3 ps
     - +13.6 / +15.7 ps
   * - clock skew of the top's own registers
     - 25.2 ps
     - 62.5 ps
     - 30.2 ps
     - 46.3 ps
   * - static IR drop, lane / top
     - 0.25% / 0.38%
     - 0.25% / 0.35%
     - 0.21% / 0.34%
     - 0.21% / 0.31%
   * - power, top with lanes
     - 12.84 mW
     - 13.02 mW
     - 13.03 mW
     - 13.16 mW
   * - cells after synthesis, lane / top's own
     - 9,988 / 6,404
     - 9,988 / 9,032
     - 10,019 / 8,183
     - 10,019 / 8,198
   * - wire length, lane / top
     - 45,269 / 112,460 um
     - 45,269 / 124,884 um
     - 45,959 / 126,317 um
     - 45,959 / 131,894 um
   * - flat timing, least PHY transmit setup at SS
     - +13.3 ps
     - -68.1 ps
     - +28.0 ps
     - +24.9 ps
   * - tx_clk insertion, SS
     - 591.5 ps
     - 592.7 ps
     - 596.5 ps (missed)
     - 590.0 ps
   * - transmit pin registers' means, SS
     -
     -
     - 582.1 to 592.4 ps
     - 577.0 to 589.1 ps
   * - worst crossing pair, SS / FF
     -
     -
     - 51.3 / 26.9 ps
     - 53.6 / 38.2 ps
   * - mutants, lane / top
     -
     -
     - 29 of 30, 20 of 20 / 27 of 30, 18 of 20
     - 29 of 30, 20 of 20 / 28 of 30, 18 of 20
   * - ``make handoff``
     - PASS
     - PASS
     - FAIL (check-views)
     - PASS

The top's setup fell by 14 ps against release 2.0, because the PHY outputs
are timed against the free-running registers' mean, which now stands 4 ps
before the lanes' registers where it stood 6 ps after them. Its wire grew by
4%, and its own cell area by 5%, with the deskew fix's netlist and the
clock ECO's OpenRCX tuning.

Open in release 2.1: the mutant survivors without a better test or decided
proof (the lane's 23 and the top's 5, 107 and 109, and the top's 18, whose
decided proof of the whole receive front end the sign-off command's own
proof does not reach), review row DF-8 (a deskewed 10 GT/s pair's fill can
reach 18 words after a return), PR-5 and PR-7 as stated in Known
limitations, and the 12 ps spread of the lanes' transmit pin registers.

Release 2.0 from a clean checkout
=================================

A clean clone of commit ``bff59a1`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` in 60 min 26 s, while the CI script ran
on another clone. It built both levels from synthesis to GDS (the ECO stage
has no patch and did nothing), ran each level's sign-off against the
release bars, the lane first, and then the project's own checks on the
final files. ``make handoff`` (20 min 2 s) ran beside the sign-off once
both levels were built, and the skew report after it.

The locked limits were not yet in place beside the clone when the lane's
run started, so that run's lock check read N/A. The top's first run then failed only its
record check: ``power_mw`` read 13.032 mW against 5.3352 mW in
``runs/signoff.csv``, which the working build had written without the
lanes' own power, since its lane run was partial. The top's power was
recorded again in the clone with ``--only power --record`` against the
clean run's lane report (13.0322 mW), that file was committed as
``ca1826a``, and the clone was moved to it. ``ca1826a`` differs from
``bff59a1`` only in ``runs/signoff.csv``, ``signoff/pending`` and this
folder's layout record, which no build step reads. Both levels' release
runs were then repeated on the same build with the locked limits in place
(``build/signoff/lane_release`` and ``build/signoff/rtmr_release``).
Release 2.0 is ``ca1826a``.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rtmr (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
           fail power_mw: 13.032, recorded as 5.3352 (within 0.107)
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat
   FAIL check-clocks: 3 of 4 parts passed
           fail: tx_clk insertion 596.5 ps over 595 ps, latest u_clkgen.axi_phase_reg$_DFF_P_/CLK

   repeated --release runs, commit ca1826a
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtmr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   make handoff
   FAIL check-views: 9 of 10 parts passed
           fail: scan_out[6] rising_edge late rise from tx_clk: view 797.2 ps, flat 789.1 ps

   make skew-report CHECK_STAGE=final
   FAIL skew-report: 1 of 2 parts passed (flat SS fails on the same tx_clk insertion;
        worst crossing 51.3 ps at SS and 26.9 ps at FF, limit 100 ps)

Every bench entry passes on the RTL and on the synthesized and final
netlists of both levels (lane 16 bench items and 30 gate-level items, top
19 and 24). Coverage and mutants pass their bars at both levels. The
mutant survivors of this draw are the lane's 23 and the top's 5, 10, 18,
103 and 107, none with an answer.

The tx_clk insertion misses by 1.5 ps at a register of the clock
generator's free-running branch, which the routed delay lines place 6 ps
after the lanes' registers (``TX_FREE_OFFSET``). With the new deskew the
top's tx_clk registers spread from 579.2 to 596.5 ps. The transmit pin
registers' means (582.1 to 592.4 ps) and every other clock target pass.
The view of ``scan_out[6]`` misses check-views by 0.2 ps beyond its 1%
limit, in a view written from the same flat timing. Neither was fixed in
this release, and both stand in ``signoff/pending``.

.. list-table:: Release 2.0 against releases 1.0 and 1.2 and the 2.0 working build
   :header-rows: 1

   * - figure
     - release 1.0, ``13e4323``
     - release 1.2, ``8088323``
     - working build, ``d061a13``
     - release 2.0, ``ca1826a``
   * - verdict, lane / top
     - OPEN / OPEN
     - OPEN / OPEN
     - OPEN / OPEN
     - PASS / PASS
   * - failing bench runs
     - ``skew``
     - ``short_resets``
     - ``short_resets``, ``unpaired_10g``, ``earlier_return``,
       ``random_resets``
     - none
   * - setup WNS, lane / top (sign-off)
     - +100.2 / +42.9 ps
     - +100.2 / +4.1 ps
     - +108.2 / +42.9 ps
     - +109.7 / +66.1 ps
   * - hold WNS, lane / top (sign-off)
     - +12.9 / +11.2 ps
     - +12.9 / +12.1 ps
     - +13.3 / +4.2 ps
     - +13.6 / +17.3 ps
   * - static IR drop, lane / top
     - 0.25% / 0.38%
     - 0.25% / 0.35%
     - 0.19% / 0.33%
     - 0.21% / 0.34%
   * - power, top with lanes
     - 12.84 mW
     - 13.02 mW
     - 12.89 mW
     - 13.03 mW
   * - cells after synthesis, lane / top's own
     - 9,988 / 6,404
     - 9,988 / 9,032
     - 9,988 / 9,439
     - 10,019 / 8,183
   * - wire length, lane / top
     - 45,269 / 112,460 um
     - 45,269 / 124,884 um
     - 45,472 / 132,452 um
     - 45,959 / 126,317 um
   * - flat timing, least PHY transmit setup at SS
     - +13.3 ps
     - -68.1 ps
     - +11.4 ps
     - +28.0 ps
   * - tx_clk insertion, SS
     - 591.5 ps
     - 592.7 ps
     - 589.6 ps
     - 596.5 ps
   * - ``make handoff``
     - PASS
     - PASS
     - PASS
     - FAIL (check-views)

Release 2.0 is not signed off as a whole. Both levels pass the sign-off
command's release bars in runs of 29 min 43 s (lane) and 29 min 25 s (top),
but the project's clock check misses the tx_clk insertion by 1.5 ps, which
the skew report repeats, and ``make handoff`` fails on one arc of the
top's slow view. The review rows PR-8 and PR-9 stay open without a bench
run (``runs/skew_range.rst``).

Release 1.2 from a clean checkout
=================================

A clean clone of commit ``8088323`` with an empty build folder ran ``make
signoff`` in 50 min 27 s, on a machine that also ran the CI script. It
built release 1.0's two levels to GDS, applied ``eco/bench.patch`` and
``eco/rtl.patch`` (the fifth round of the deskew rule) to a copy of the
sources, synthesized the patched top, ran the ECO stage on release 1.0's
routed top, then the sign-off of all four configurations and the project's
own checks on release 1.2's files. ``make handoff`` (14 min 56 s), the skew
report and ``signoff run --release`` of both 1.2 configurations then ran on
that build. ``make signoff`` exits 2 because ``check-flat`` fails.

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN lane_1_2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF OPEN rtmr_1_2 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels
   PASS check-targets / check-xprop / check-scan / check-dividers / check-clocks
   FAIL check-flat: 3 of 4 parts passed (func SS: setup slack -68.1 ps from u_clkgen.div_reset_reg$_DFFE_PP_/QN
        to u_lane3/u_tx_encode.word_valid$_SDFF_PP0_/D)
   PASS check-views
   PASS skew-report

   --release
   SIGNOFF FAIL lane_1_2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rtmr_1_2 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels

The only failing bench entry at both levels is ``load_stream,short_resets``,
on ``short_resets`` (``FAIL 82699.680 ns: 5 GT/s, short receive reset 3 of
rx lanes 1 and 2: FILL 090a0e12, rx lane 0 at 18 words, expected 7 to
17``); ``load_stream`` in the same entry passes. The figures of both 1.2
configurations equal those recorded in ``runs/signoff.csv`` from the
working build, which the record check compares.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, ``13e4323``
     - release 1.1, ``c8e3aa2``
     - release 1.2, ``8088323``
   * - verdict, lane / top
     - OPEN / OPEN
     - OPEN / OPEN
     - OPEN / OPEN
   * - failing bench runs
     - ``skew``
     - ``load_stream``
     - ``short_resets``
   * - setup WNS, top (sign-off)
     - +42.9 ps
     - -36.8 ps
     - +4.1 ps
   * - hold WNS, top (sign-off)
     - +11.2 ps
     - +16.1 ps
     - +12.1 ps
   * - static IR drop, top
     - 0.38%
     - 0.36%
     - 0.35%
   * - power, top with lanes
     - 12.84 mW
     - 12.97 mW
     - 13.02 mW
   * - top's own cells after synthesis
     - 6,404
     - 6,980
     - 9,032
   * - ECO cells added / removed / resized / moved
     -
     - 2,761 / 1,454 / 610 / 154
     - 6,617 / 3,059 / 0 / 2
   * - wire length, top
     - 112,460 um
     - 144,323 um
     - 124,884 um
   * - flat timing, worst setup at SS
     - +13.3 ps
     - -36.8 ps
     - -68.1 ps
   * - ``make handoff``
     - PASS
     - PASS
     - PASS

Release 1.2 is not signed off. Its misses are ``short_resets`` with the
coverage, mutant and gate-level checks and the top's ``levels`` check that
wait on it, and the project's flat timing check. Each is in
``signoff/pending`` or the README with its figure and cause. Release 1.0's
rows stay there, and each says what 1.2 fixes.

Release 1.1 from a clean checkout
=================================

A clean clone of commit ``c8e3aa2`` with an empty build folder ran ``make
signoff`` in 47 min 27 s, on a machine that also ran the CI script
and other work. It built release 1.0's two levels to GDS, applied
``eco/bench.patch`` and ``eco/rtl.patch`` to a copy of the sources,
synthesized the patched top and ran the ECO stage on release 1.0's routed
top, then ran the sign-off of all four configurations (``lane`` and
``lane_1_1``, then ``rtmr`` and ``rtmr_1_1``) and the project's own checks
on release 1.1's files. ``make handoff``, the skew report and ``signoff
run --release`` of both 1.1 configurations then ran on that build. The CI
script passed on a clean clone of the same commit with an empty home folder
in 25 min 9 s. The whole procedure took 69 min 34 s.

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN lane_1_1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   SIGNOFF OPEN rtmr_1_1 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, slack, levels
   PASS check-targets / check-xprop / check-scan / check-dividers / check-clocks
   FAIL check-flat: 3 of 4 parts passed (func SS: setup slack -36.8 ps from u_regs.ctrl_reg[1]$_SDFFE_PP0P__copy/QN
        to u_skp_coord_connector.cmd_seq1[2]$_SDFF_PP0_/D)
   PASS check-views (abstract, and the lane and top views at SS, TT and FF)
   PASS skew-report (SS and FF)

   --release
   SIGNOFF FAIL lane_1_1 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rtmr_1_1 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, slack, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, ``13e4323``
     - release 1.1, ``c8e3aa2``
   * - verdict, lane / top
     - OPEN / OPEN
     - OPEN / OPEN
   * - failing bench runs
     - ``skew``
     - ``load_stream``
   * - setup WNS, lane / top (sign-off)
     - +100.2 / +42.9 ps
     - +100.2 / -36.8 ps
   * - hold WNS, lane / top (sign-off)
     - +12.9 / +11.2 ps
     - +12.9 / +16.1 ps
   * - static IR drop, lane / top
     - 0.25% / 0.38%
     - 0.25% / 0.36%
   * - power, lane / top with lanes
     - 1.93 / 12.84 mW
     - 1.93 / 12.97 mW
   * - top's own cells after synthesis
     - 6,404
     - 6,980
   * - ECO cells added / removed / resized / moved
     -
     - 2,761 / 1,454 / 610 / 430
   * - latest tx_clk sink from the top's port, SS
     - 591.5 ps
     - 594.4 ps
   * - flat timing, worst setup / least transmit setup, SS
     - +13.3 / +26.8 ps
     - -36.8 / +31.3 ps
   * - ``make check-all``
     - PASS
     - PASS but flat timing (the setup path above), which fails at SS in func
   * - ``make handoff``
     - PASS
     - PASS, every view written from the ECO's top (14 min 34 s)

Release 1.1 is not signed off. Its misses are the ``load_stream`` run,
with the coverage, mutant and gate-level checks that wait on it at both
levels and the top's ``levels`` check, and the top's setup at SS, whose
path also fails the project's flat timing check. Each is listed in
``signoff/pending`` with its best figure and cause. Release 1.0's rows stay
there, and each says what 1.1 fixes.

Release 1.0 from a clean checkout
=================================

A clean clone of commit ``13e4323`` with an empty build folder ran ``make
signoff`` in 29 min 52 s, on a machine that also ran other work. Both levels
were built to GDS, the sign-off command ran every check of each level, and
every own check passed on the final files. ``make handoff`` and ``signoff
run --release`` of each level then ran on that build. The figures of both
sign-off runs equal those of the working build of ``57af237``, whose top
figures were recorded in ``runs/signoff.csv`` after this run (the run's own
record check had passed against the earlier figures). The CI script passed
on a clean clone of the same commit with an empty home folder in 18 min.

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks
   PASS check-views (abstract, and the lane and top views at SS, TT and FF)

   --release
   SIGNOFF FAIL lane (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rtmr (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

.. list-table::
   :header-rows: 1

   * - figure
     - trial, ``f923402``
     - release 1.0, ``13e4323``
   * - setup WNS, lane / top (sign-off)
     - +100.2 / +31.5 ps
     - +100.2 / +42.9 ps
   * - hold WNS, lane / top (sign-off)
     - +12.9 / +10.5 ps
     - +12.9 / +11.2 ps
   * - static IR drop, lane / top
     - 0.25% / 0.35%
     - 0.25% / 0.38%
   * - power, lane / top with lanes
     - 1.93 / 12.85 mW
     - 1.93 / 12.84 mW
   * - least flat transmit setup, SS
     - +20.8 ps, each level's parasitics read alone
     - +13.3 ps, both levels joined
   * - latest tx_clk sink from the top's port, SS
     - 592.1 ps, each level's parasitics read alone
     - 591.5 ps, both levels joined (598.8 ps before the delay line moved
       from 586 to 579 ps)
   * - ``make check-views``
     - FAIL, 440 to 474 arcs a corner
     - PASS, lane and top at SS, TT and FF
   * - ``make handoff``
     - FAIL
     - PASS, every view written to ``build/handoff`` (20 min 37 s)

The release is not signed off. What stays open is the ``skew`` run's long
receive reset, with the coverage, mutant and gate-level checks that rerun it
and the top's ``levels`` check, after three steering mechanisms missed it
(``steering.rst``). Each is listed in ``signoff/pending``.

Trial of the release procedure at ``f923402``
---------------------------------------------

A clean clone of commit ``bb9810d`` with an empty build folder ran ``make
signoff`` in 21 min 55 s. Both levels were built to GDS, the sign-off
command ran every check of each, and every own check passed on the final
files (targets, four-state reset, scan, dividers, flat timing, clocks).
The lane read OPEN. The top's record check failed on its power figure,
because ``runs/signoff.csv`` had been recorded while the lane's own run read
FAIL, so the lanes' power was left out (5.11 mW against 12.85 mW). The
power figure was recorded again from this run (commit ``f923402``), the
clone was brought to that commit, which changes no built file, and the
top's sign-off ran again on the same build. ``make handoff`` and
``signoff run --release`` of each level then ran on that build.

.. code-block:: text

   SIGNOFF OPEN lane (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
   SIGNOFF OPEN rtmr (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   PASS check-targets / check-xprop / check-scan / check-dividers / check-flat / check-clocks

   --release
   SIGNOFF FAIL lane (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rtmr (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels

``make handoff`` wrote every view (GDS, LEF, Liberty at three corners,
netlists, SPEF, SDC) to ``build/handoff`` and failed on the check of the
top's timing views against flat timing, as recorded in ``handoff.rst``.

That run was a trial of the release procedure, not a release, and nothing
was called release 1.0 from it.
