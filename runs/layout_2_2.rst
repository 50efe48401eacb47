Layout of the mended RTL
========================

The RTL with the mends for review rows PT-1 to PT-8 went through the whole
flow of both levels from synthesis, with the floorplan, outlines, pin order,
scripts and clock settings of release 2.1, at four threads. The lane took
2 min 22 s and the top about 5 min. The sources of the build are those of
``29e3a14``. Synthesis gave 10,208 cells a lane (10,019 in release 2.1) and
8,588 own cells at the top (8,198). The top's synthesis reported -9.3 ps
against -7.3 ps on release 2.1's RTL in the same session, and both layouts
close with positive slack.

.. image:: rtmr_2_2_route.png
   :width: 600

Sign-off
--------

Whole runs of both levels started side by side on the build, each with
``--record``, while the testbench's runs and a CI run shared the machine::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rtmr: 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail rtmr_lane: no run of its own has judged this GDS; see 'signoff help levels'

The top judged its levels before the lane's run had ended, and its power
(5.39 mW) then had no figures of the lanes. Its power, levels and record
checks were run again after the lane's run, with ``--record``::

   PASS  power  7 of 7 items passed (13.142 mW with the lanes); PASS  levels  1 of 1 items passed

The lane took 1 h 57 min and the top 2 h 12 min. The simulator builds of
the bench dominate: the sign-off command's own model of the bench is
87.6 MB of C++ from 4.7 MB of sources, and its conversion alone took
1,015 s under load. The same conversion of release 2.1's bench, run later
on a less loaded machine for comparison, took 600 s for 79.1 MB.

.. list-table:: Working build against release 2.1
   :header-rows: 1

   * - figure
     - release 2.1
     - working build
   * - setup WNS at SS, lane / top
     - +109.7 / +51.8 ps
     - +91.8 / +59.9 ps
   * - hold WNS at FF, lane / top
     - +13.6 / +15.7 ps
     - +13.9 / +17.2 ps
   * - clock skew, lane / top's own registers
     - 11.1 / 46.3 ps
     - 17.5 / 39.2 ps
   * - static IR drop, lane / top
     - 0.21% / 0.31%
     - 0.26% / 0.26%
   * - power, lane / top with lanes
     - 1.92 / 13.16 mW
     - 1.94 / 13.14 mW
   * - cells after synthesis, lane / top's own
     - 10,019 / 8,198
     - 10,208 / 8,588
   * - wire length, lane / top
     - 45,959 / 131,894 um
     - 47,067 / 130,895 um
   * - coverage, lane / top, lines and branches
     - 100, 98.5 / 99.1, 98.1%
     - 100, 98.5 / 99.0, 98.0%
   * - mutants caught, lane / top, all and control
     - 29 of 30, 20 of 20 / 28 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 26 of 30, 17 of 20

The lane's setup slack is now set by ``phy_tx_data[7]``'s output path
(+91.8 ps). Its drivers were not traced further.

Project checks
--------------

``make check-flat``, ``check-targets``, ``check-xprop``, ``check-scan``,
``check-dividers`` and ``check-clocks`` pass with ``CHECK_STAGE=final``, and
so does ``make skew-report CHECK_STAGE=final`` (worst crossing 59.7 ps at SS
and 23.9 ps at FF).
From the clock check at SS::

   tx_clk                     154      581.2      593.8      12.6     595, -
   phy0            12      586.3      584.8      588.9
   phy1            12      589.8      588.4      592.5
   phy2            12      582.6      581.2      585.2
   phy3            12      583.4      582.0      586.0
   tx_clk_div4 to tx_clk_div4, top to lane           3876      -59.7

The routed clock tuning of release 2.1 needed no change: the latest
tx_clk register of the free-running branch is 1.2 ps inside its limit,
and the lanes' pin registers spread by 7.2 ps. Flat timing's least PHY
transmit setup is +32.8 ps at SS (lane 1) and its worst hold +13.9 ps at
FF.

``make handoff`` fails in its view check, 7 of 10 parts passing. The lane's
timing views give ``test_mode`` a setup arc 6 to 11 ps above flat timing of
the routed lane at every corner (at SS, rising, 429.4 ps against
418.1 ps), where the check allows 1% or 0.5 ps. The view is pessimistic,
and ``test_mode`` is held at 0 in the functional mode. The top's views, the
abstract and the lane inputs at the top pass. In the lane, ``test_mode``
selects the divided-clock and elastic buffer resets
(``rtmr_lane_clkgen.v``). The arc was not traced further.

Mutant survivors
----------------

Lane: 23 (``rtmr_elastic.v:272``, a constant bit of the 5 GT/s SKP set
compare in ``next_marker``) and 27 (``rtmr_rx_align.v:61``, the bound of the
10 GT/s lock search held true). Top: 4 (``rtmr_rx_symbol_step.v:61``), 9
(``rtmr_skp_coord.v:243``, the load term of the relearning held), 14
(``rtmr_lane_ctrl.v:87``, lane 1's status filter held open), 18
(``rtmr_rx_capture.v:56``), 93 (``rtmr_skp_coord.v:83``, a bit of a
lane's quiet count held), 106 (``rtmr_skp_coord.v:89``) and 108
(``rtmr_deskew.v:189``, the seal of a stopped SKP block). None has a better
test yet. The U3 stop runs drive the status bits of rx lane 0 only, which
is why 14 survives in lane 1.

Layout of release 2.2
---------------------

The mends of review rows PT-10 to PT-12 (the elastic seek, the damaged SKP
marker in the coordinator and the status path bound) and the view writers'
timing setting went through the whole flow of both levels again from
synthesis, with the floorplan, outlines, pin order and scripts unchanged,
at four threads, in a working build of ``2395415`` whose layout inputs
equal those of ``e4ce020``. The lane took 1 min 48 s and the top's views
and layout 2 min 52 s. The clean-checkout build of ``e4ce020`` for the
release gave final DEF files of both levels byte for byte equal to these.

.. image:: rtmr_2_2_release.png
   :width: 600

.. list-table:: Layout of release 2.2 against the working build of ``593d381``
   :header-rows: 1

   * - figure
     - ``593d381``
     - release 2.2
     - run
   * - cells after synthesis, lane / top's own
     - 10,208 / 8,588
     - 10,175 / 8,771
     - sign-off, size
   * - setup WNS at SS, lane / top
     - +91.8 / +59.9 ps
     - +90.2 / +42.0 ps
     - sign-off, slack
   * - hold WNS at FF, lane / top
     - +13.9 / +17.2 ps
     - +13.3 / +18.5 ps
     - sign-off, slack
   * - wire length, lane / top
     - 47,067 / 130,895 um
     - 46,991 / 133,324 um
     - sign-off, routing
   * - tx_clk insertion from the top's port, SS
     - 593.8 ps
     - 589.8 ps
     - ``make check-clocks``, flow parasitics
   * - transmit pin registers' means, SS
     - 582.6 to 589.8 ps
     - 581.7 to 587.5 ps
     - ``make check-clocks``, flow parasitics
   * - flat timing, least PHY transmit setup at SS
     - +32.8 ps
     - +9.6 ps (lane 3)
     - ``make check-flat``, flow parasitics

The sign-off figures come from runs of the size, placement, routing, slack,
exceptions and constrained checks of each level with ``--record``, and the
lane's power (1.937 mW) from a run of its power check, on the working build.
The columns for ``593d381`` are from its whole runs and from
``CHECK_STAGE=final``. The project checks of the new layout ran with
``CHECK_STAGE=routed`` and all passed. The least transmit setup in flat
timing fell to +9.6 ps at lane 3's PHY pins. On the layout of ``593d381``
the same check with the flow's parasitics gave the four lanes within 2 ps of
its figures with the sign-off command's parasitics, so the margin was
judged enough to keep, and the release's own run of the check with the
sign-off parasitics is in the release record.

``make handoff`` passes its view check on the new layout, all ten parts,
now that the view writers time the inputs of a gate that carry one signal
one at a time, as the sign-off timer does. In the lane, ``test_mode``
reaches two AO32 gates through two inputs each, and the joint switching of
those inputs had added 4.0 and 6.4 ps to the view's arc. The lane's
``test_mode`` setup arc at SS is now 418.1 ps rising and 401.1 ps falling,
as in flat timing.
