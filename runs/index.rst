Runs
====

Each row is a run that decided something. Setup is the worst slack at the
slow corner and hold the worst at the fast corner, from the stage's own
report or, where named, from the sign-off command. Placement rows have ideal
clocks, scan flops, clock gates, 5% derates and uncertainty in.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, depth 16
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,165 um2, 8,530 cells
     - ``size.rst``
   * - first placement, depth 16
     - lane
     - global and detailed placement
     - +165 ps (tx_clk_div4; tx_clk +227, rx_clk +191)
     - 0
     - not repaired
     - 0.096 (placement density)
     - 
     - 1,310 um2, 60%
     - ``size.rst``
   * - first placement, depth 16
     - top
     - placement, lanes from placed views
     - +49 ps (PHY receive bound; tx_clk +67)
     - 0
     - not repaired
     - 0.0995
     - 
     - 845 um2 of cells
     - ``size.rst``
   * - synthesis, depth 24
     - lane
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,361.5 um2, 9,994 cells
     - ``size.rst``
   * - first routed lane, whole sign-off
     - lane
     - GDS
     - +61.6 ps (sign-off)
     - 0
     - +14.3 ps (sign-off)
     - 0
     - 0
     - 1,595.9 um2, 61.5%
     - ``lane_first_signoff.rst``
   * - first pass, lane
     - lane
     - GDS
     - +11.0 / +109.6 ps (flow / sign-off)
     - 0
     - +12.0 / +14.1 ps
     - 0
     - 0
     - 1,598 um2, 61.4%
     - ``first_pass.rst``
   * - first pass, top
     - top
     - GDS
     - +23.0 / +22.8 ps (flow / sign-off)
     - 0
     - +11.2 / +10.3 ps
     - 0
     - 0
     - 1,084 um2 of cells, 59.4%
     - ``first_pass.rst``
   * - whole sign-off, lane
     - lane
     - GDS
     - +106.4 ps (sign-off)
     - 0
     - +13.4 ps (sign-off)
     - 0
     - 0
     - 1,585.8 um2, 61.1%
     - ``signoff.rst``
   * - whole sign-off, top
     - top
     - GDS
     - +22.8 ps (sign-off)
     - 0
     - +10.3 ps (sign-off)
     - 0
     - 0
     - 1,083.9 um2 of cells, 59.4%
     - ``signoff.rst``
   * - reset structure trials
     - lane
     - GDS, crossings only
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``closure.rst``
   * - flat timing of the scan inputs
     - flat
     - sign-off files of ``774e306``
     - -46.9 to +36.3 ps (flat func SS)
     - 0
     - 
     - 
     - 
     - 
     - ``closure.rst``
   * - top views and skew report
     - top
     - routed, ``23289d1``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``handoff.rst``
   * - whole sign-off, lane, functional fixes
     - lane
     - GDS, ``e874d6d``
     - +100.2 ps (sign-off)
     - 0
     - +12.9 ps (sign-off)
     - 0
     - 0
     - 1,574.1 um2, 60.7%
     - ``closure.rst``
   * - whole sign-off, top, functional fixes
     - top
     - GDS, ``e874d6d``
     - +31.5 ps (sign-off)
     - 0
     - +10.5 ps (sign-off)
     - 0
     - 0
     - 1,325.1 um2 of cells, 60.6%
     - ``closure.rst``
   * - clean checkout at ``f923402``, trial of the release procedure
     - both
     - GDS
     - see record
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - steering mechanisms A and B against the skew run
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``steering.rst``
   * - steering at every set, held running lane, offset at the load, against the skew run
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 45,190 cells flat (release RTL 45,038)
     - ``steering_fix.rst``
   * - second round of the steering, answering the review (sum band, load decision, steering at the partner's stop and refill)
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - not synthesized
     - ``steering_fix.rst``
   * - views from flat timing, parasitics joined at the lanes' pins
     - top
     - GDS, ``35ef9e5``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``handoff.rst``
   * - whole sign-off, top, delay line 579 ps
     - top
     - GDS, ``57af237``
     - +42.9 ps (sign-off)
     - 0
     - +11.2 ps (sign-off)
     - 0
     - 0
     - 
     - ``release.rst``
   * - release 1.0, clean checkout
     - both
     - GDS, ``13e4323``
     - see record
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - flat timing of release 1.0's files, drivers without parasitics
     - both
     - GDS, ``13e4323``
     - +13.3 ps (flat)
     - 0
     - +11.2 ps (flat)
     - 
     - 
     - 
     - ``flat_notes.rst``
   * - functional ECO with the stand-in patch, on the routed top of 1.0
     - top
     - GDS, ECO database
     - +15.3 ps (sign-off; +12.1 flow)
     - 0
     - +13.0 ps (sign-off)
     - 0 after the last incremental route
     - 0
     - 1,374.3 um2 of cells
     - ``eco.rst``
   * - bench builds agree, and runs for the three traced faults
     - lane
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_agreement.rst``
   * - review cases of the steering rule and runs for the top's mutants
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``review_cases.rst``
   * - release 1.1, ECO of the second-round patch with a copy of
       ``u_regs.ctrl_reg[1]``, clean checkout of ``c8e3aa2``
     - top
     - GDS, ECO database
     - -36.8 ps (sign-off; -70.3 flow)
     - -70.1 ps (sign-off)
     - +16.1 ps (sign-off)
     - 0 after the last incremental route
     - 0
     - 1,473.6 um2 of cells
     - ``release.rst``, ``eco.rst``
   * - release 2.0's first layout of the top, from synthesis, working
       build of ``5cecbbb``
     - top
     - GDS
     - +44.0 ps (sign-off; +8.8 flow)
     - 0
     - +9.8 ps (sign-off)
     - 0
     - 0
     - 1,806.1 um2 of cells
     - ``layout_2_0.rst``
   * - first round of a new x2 steering rule, with its review
     - both
     - specification text
     - 
     - 
     - 
     - 
     - 
     - 
     - ``steering_2_0.rst``
   * - wrong transmit block after a restart of the deskew, RTL of
       ``d29ebaf`` and a patch of the deskew
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``wrong_block.rst``
   * - release 2.0's top with the clock generator's free-running branch
       sized, from synthesis, working build of ``d29ebaf``
     - top
     - GDS
     - +52.2 ps (sign-off timing only; +31.2 flow)
     - 0
     - +8.3 ps (sign-off timing only)
     - 3 gcell edges over the adjusted capacity, each with free tracks
     - 0 (router)
     - 12,817 um2 with the SRAMs (flow)
     - ``clock_2_0.rst``
   * - view arcs against the capture clock, the view check and the top's
       sign-off timing through the lane views, ``684807f``
     - both
     - views of the routed layouts
     - +44.0 ps (sign-off)
     - 0
     - +9.8 ps (sign-off)
     - 
     - 
     - 
     - ``handoff.rst``
   * - lane mutant check on a scratch list without the failing entry, and
       runs and proof attempts for its survivors and the top's 6, 18 and 107
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants_2_0.rst``
   * - second round of the x2 steering rule, its prototype in the RTL
       (``steering/round2_prototype.patch`` on ``d29ebaf``) and a fresh
       review with six serious faults, so not in the RTL
     - both
     - RTL simulation and synthesis
     - -155.9 ps top, -133.6 ps lane (synthesis estimate)
     - 
     - 
     - 
     - 
     - 14,369 cells top, 9,764 lane (synthesis)
     - ``steering_2_0_round2.rst``, ``steering_2_0_review2.rst``
   * - release 2.0's second layout of both levels from synthesis, the
       lane's input buffers at their pins, working build of ``d061a13``
     - both
     - GDS
     - +108.2 ps lane, +42.9 ps top (sign-off)
     - 0
     - +13.3 ps lane, +4.2 ps top (sign-off)
     - 1 track on 1 gcell edge at each level, none short of tracks
     - 0 (router)
     - 1,576.2 um2 lane, 1,713.7 um2 top, of cells
     - ``layout_2_0.rst``, ``handoff.rst``
   * - bench checks for the x2 pair restart rule, on the old RTL and the
       restart rule's RTL, and ``lost_marker`` on a copy without relearning;
       second round (stimulus restored, stream checks in every reset run,
       the stated lost-marker limit, the derived fill bound) on the latest
       restart rule's RTL, failing on a reset lane's stream end
     - top
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_pair.rst``
   * - revision of the x2 pair restart rule after its review: exits on
       candidate-grade markers, a second restart when first markers lie
       72 cycles apart, SKP blocks closed by SKPEND
     - top
     - RTL simulation, synthesis of the deskew alone
     - 
     - 
     - 
     - 
     - 
     - 1,788 cells deskew (synthesis)
     - ``pair_restart_prototype.rst``
   * - the reset lane's stream end: a stopped lane held when its read
       reaches the stream's end, on the second round of the testbench
     - top
     - RTL simulation, synthesis of the deskew alone
     - 
     - 
     - 
     - 
     - 
     - 1,989 cells deskew (synthesis)
     - ``pair_restart_prototype.rst``
   * - skew sweep of the last phase of the skew run, 27 to 31 cycles at
       both rates, 132 runs: 28 cycles pairs at every lock, 30 can measure 31
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``skew_range.rst``
   * - bench entries for PR-8 and PR-9 (``skew`` at seed 8, ``skew_step``,
       ``restart_race``), failing on the RTL of release 2.0, and ``make
       skew-sweep``, 114 runs in 215 s, as the skew sweep record found
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_faults.rst``
   * - deskew fix for PR-8 and PR-9: the restart on a return without
       waiting for a seek, one repeat restart, a one-cycle joint window at
       5 GT/s
     - top
     - RTL simulation, synthesis
     - -7.3 ps (synthesis estimate)
     - 
     - 
     - 
     - 
     - 8,198 own cells (synthesis)
     - ``deskew_fix.rst``
   * - review of the deskew fix: PR-8 and PR-9 cases at both offset signs,
       a second reset before the load, the twelve bench entries (all pass)
       and a list order that fails the return fill band on both RTLs
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``review_deskew_fix.rst``
   * - top flow with the constraints read again before the routed repair,
       the new RTL
     - top
     - routed, sign-off timing only
     - +107.5 ps
     - 0
     - +17.3 ps
     - 0
     - 
     - 
     - ``layout_2_0.rst``
   * - release 2.0 from a clean checkout, ``make signoff
       SIGNOFF_FLAGS=--release``, ``make handoff``, skew report
     - lane
     - GDS, sign-off PASS
     - +109.7 ps
     - 0
     - +13.6 ps
     - 0
     - 0
     - 1,584.1 um2, 10,019 cells
     - ``release.rst``
   * - release 2.0 from a clean checkout, the same run
     - top
     - GDS, sign-off (see the record), check-clocks and check-views fail
     - +66.1 ps
     - 0
     - +17.3 ps
     - 0
     - 0
     - 1,614.7 um2, 8,183 own cells
     - ``release.rst``
   * - top's free-running branch held 15 ps under the 595 ps insertion
       limit, from clock tree synthesis on the release 2.0 build
     - top
     - GDS, sign-off timing, check-clocks, check-flat, skew report
     - +57.1 ps (sign-off timing only)
     - 0
     - +17.3 ps (sign-off timing only)
     - 1 gcell edge over the adjusted capacity by 1 track, with free tracks
     - 0 (router)
     - 12,681 um2 with the SRAMs (flow)
     - ``clock_2_1.rst``
   * - the top's views of release 2.0 and flat timing with the lanes'
       coupling capacitors on crossing nets kept, ``make handoff``
     - top
     - views of the routed layouts
     - 
     - 
     - 
     - 
     - 
     - 
     - ``views_2_1.rst``
   * - release 2.0's surviving mutants: runs for 10 and 103, a proof of the
       receive front end for 18, and what is open for 5, 23 and 107
     - both
     - RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``mutants_2_1.rst``
   * - the deskew fix's netlist with the routed clock tuning on OpenRCX's
       parasitics, lanes aimed at 585 ps, free-running margin 8 ps
     - top
     - GDS, sign-off timing, check-clocks, check-flat
     - +51.8 ps (sign-off)
     - 0
     - +15.7 ps (sign-off)
     - 
     - 0 (router)
     - 
     - ``clock_2_1.rst``
   * - skew sweep of 132 runs, release 2.0's RTL and the deskew fix
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``skew_range.rst``
   * - working build of release 2.1, whole sign-off runs of both levels,
       make handoff, check-all, skew report
     - both
     - GDS and sign-off
     - lane +109.7 ps, top +51.8 ps (sign-off)
     - 0
     - lane +13.6 ps, top +15.7 ps (sign-off)
     - 
     - 0
     - top 1,690.5 um2 own cells, 8,198 own cells
     - ``README.rst`` (status)
   * - release 2.1 from a clean checkout of ``99fe650``, ``make signoff
       SIGNOFF_FLAGS=--release``, ``make handoff``, skew report
     - both
     - GDS and sign-off, SIGNOFF PASS at both levels
     - lane +109.7 ps, top +51.8 ps (sign-off)
     - 0
     - lane +13.6 ps, top +15.7 ps (sign-off)
     - 
     - 0
     - top 1,690.5 um2 own cells, 8,198 own cells
     - ``release.rst``
   * - bench runs for USB 3.2 scrambling at 5 GT/s (``scrambler_5g``) and
       SKP insertion before a hit SKPEND word (``skpend_error``,
       ``skpend_error_x2``), failing on the RTL of release 2.1, with the
       line model's 5 GT/s scrambling as USB 3.2 Gen 1's
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_line.rst``
   * - bench runs at a lane's own ports for the read side's restart
       (``lane_restart``), the x2 gearbox's stale bits (``lone_word_x2``) and
       a change of rate (``rate_change_x1``), failing on the RTL of release 2.1
     - lane
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_lane.rst``
   * - bench runs for a one-word skew step while the pair deletes its sets
       (``deleting_step``) and a lost SKP marker at several skews
       (``lost_marker_skews``), failing on the RTL of release 2.1
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_pair.rst``
   * - bench runs for a line going idle in U1, U2 and U3 with the status
       bits one synchronizer sample apart (``u3_stop_split``,
       ``u3_stop_together``, ``u1_u2_stop_split``), failing on the RTL of
       release 2.1
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_u3.rst``
   * - the twelve entries on the mended RTL and on release 2.1's RTL with
       the same testbench
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``faults_2_2.rst``
   * - working build of the mended RTL, whole sign-off runs of both levels,
       check-all, make handoff, skew report
     - both
     - GDS and sign-off; SIGNOFF PASS lane, the top passing after its
       levels and power ran again; check-views fails on the lane's
       ``test_mode`` arc
     - lane +91.8 ps, top +59.9 ps (sign-off)
     - 0
     - lane +13.9 ps, top +17.2 ps (sign-off)
     - 
     - 0
     - top 1,700.6 um2 own cells, 8,588 own cells
     - ``layout_2_2.rst``
   * - bench runs for the elastic read side's seek (``restart_seek``),
       failing on the RTL of ``593d381``, and the probe run of the status
       bits resolving apart in U3 (``u3_status_skew``) at the status path
       times of the old and new bounds
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_seek_status.rst``
   * - bench runs for a lost SKP marker with deferred SKP blocks
       (``lost_marker_deferred``, failing on the RTL of ``593d381``) and a
       stricter form of the bound than the specification requires
       (``lost_marker_third``, failing on the present RTL)
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_2_deferred.rst``
   * - release 2.2 from a clean checkout of ``e4ce020``: make signoff
       SIGNOFF_FLAGS=--release, make handoff, skew report
     - both
     - GDS and sign-off; SIGNOFF PASS lane and top against the release bars,
       every project check, check-views and the skew report passing
     - lane +90.2 ps, top +42.0 ps (sign-off)
     - 0
     - lane +13.3 ps, top +18.5 ps (sign-off)
     - 
     - 0
     - top 1,705.9 um2 own cells, 8,771 own cells
     - ``release.rst``
   * - bench runs for SKP ordered sets sent in groups at 5 GT/s
       (``skp_groups_5g``, ``skp_groups_5g_long``), failing on the RTL of
       ``e4ce020`` at every seed
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_3_groups.rst``
   * - bench runs of ``skp_groups_5g`` and ``skp_groups_5g_long`` on the
       mended RTL of ``85b3024``, passing at seeds 1 to 24, with the
       ``skew`` entry drawing a case of the coordinator's command race
       (``+groups_seed=165``) and the count of groups with two or more
       deletions made a coverage check
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_3_groups.rst``
   * - layout of the grouped-deletion mend (PT-13, PT-14) from synthesis,
       figures recorded with --record, check-all with CHECK_STAGE=final
     - both
     - GDS and sign-off checks of size, placement, routing, parasitics,
       slack, exceptions, constrained and the lane's power; every project
       check passing
     - lane +101.1 ps, top +44.6 ps (sign-off)
     - 0
     - lane +13.7 ps, top +15.2 ps (sign-off)
     - 
     - 0
     - top 1,708.2 um2 own cells, 8,790 own cells
     - ``layout_2_3.rst``
   * - bench runs for the end of x2 streams at 5 GT/s (``stream_end_x2``,
       ``pair_stops_5g`` and the sinks' stream end check), failing on the
       encoder of ``30e85b7`` and passing on the RTL of ``29745e0``
     - both
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_2_4_stream_end.rst``
   * - layout of the x2 stream end mend (PT-15) from synthesis, figures
       recorded with --record, check-all with CHECK_STAGE=final
     - both
     - GDS and sign-off checks of size, placement, routing, parasitics,
       slack, exceptions, constrained and the lane's power; every project
       check and the skew report passing
     - lane +105.3 ps, top +50.7 ps (sign-off)
     - 0
     - lane +12.7 ps, top +14.2 ps (sign-off)
     - 
     - 0
     - top 1,726.7 um2 own cells, 8,824 own cells
     - ``layout_2_4.rst``
   * - release 2.3 from a clean checkout of ``30e85b7``: make signoff
       SIGNOFF_FLAGS=--release, make handoff, skew report
     - both
     - GDS and sign-off; SIGNOFF PASS lane and top against the release bars,
       every project check, check-views and the skew report passing
     - lane +101.1 ps, top +44.6 ps (sign-off)
     - 0
     - lane +13.7 ps, top +15.2 ps (sign-off)
     - 
     - 0
     - top 1,708.2 um2 own cells, 8,790 own cells
     - ``release.rst``
   * - release 2.4 from a clean checkout of ``db88a12``: make signoff
       SIGNOFF_FLAGS=--release, make handoff, skew report
     - both
     - GDS and sign-off; SIGNOFF PASS lane and top against the release bars,
       every project check, check-views and the skew report passing
     - lane +105.3 ps, top +50.7 ps (sign-off)
     - 0
     - lane +12.7 ps, top +14.2 ps (sign-off)
     - 
     - 0
     - top 1,726.7 um2 own cells, 8,824 own cells
     - ``release.rst``
