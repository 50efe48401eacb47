Functional ECO of the routed top
================================

A functional change of the top after release 1.0 is made on the routed
database of 1.0, which keeps its RTL, constraints and scripts, so that
``make`` still rebuilds it. The lanes' layout is not touched. The change
comes as patches in ``eco/``, applied to a copy of the sources in
``build/eco/src`` (a hunk that needs fuzz fails the build). The copy is
synthesized as the top is, and the patch writer compares the new netlist
with the synthesized netlist of 1.0. The ECO stage then runs in the router
on ``6_final.odb`` of 1.0, as flow variant ``eco`` of the top, and the
flow's own final report and GDS steps run on its result. ``make eco``
builds ``build/eco/final/rtmr.def`` and ``rtmr.gds`` with
``build/eco/reports/eco.txt``, and ``make eco-equiv`` proves the routed
netlist equal to the new synthesis.

The run below used a stand-in for the coming fix: the RTL part of steering
mechanism B (``runs/steering/b_band_per_set.patch``), which changes the SKP
coordinators and the deskew units of both pairs and wires the steered
markers between them. From an empty ``build/eco``, ``make eco eco-equiv``
took 78 s at ``THREADS=4``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - what it does
   * - patched sources
     - ``rtl/``, ``tb/``, ``model/`` and ``sim/`` copied, every ``eco/*.patch`` applied in name order with no fuzz
   * - synthesis
     - the top's script, libraries, constraints, lane and SRAM views and cells to avoid, on the patched RTL
   * - patch writer
     - registers added and removed by name, without the suffix that names the register's kind; every register
       input, macro input and output port whose function the equivalence check of both synthesized netlists
       does not prove, or whose cone reads other leaves; the union of those cones from the new
       netlist, back to ports, register and macro outputs, written as a Tcl patch (``build/eco/patch.tcl``)
   * - equal nets
     - each gate output of those cones whose simulated value and leaves match a gate output of release 1.0
       that the layout still holds is put on a port of both cut netlists, and the equivalence check proves
       each pair or leaves it out; the patch reads the proved nets of the layout and copies no gate behind
       them
   * - ECO stage
     - fill removed; the cones' gates and the new registers created (``eco_`` cells and ``eco_net_`` nets);
       the cones' leaves joined to the database's nets of the same registers, macro pins and ports, behind an
       input buffer where the layout put one; each changed pin moved to its new cone; removed flops taken out
       of their scan chain and deleted; gates left without a load swept until none is left
   * - isolation
     - on every net of the start that gains new loads and keeps old ones, the new loads move behind a
       ``BUFx2`` placed at the net's driver, so that the old paths keep their load and the repair of the new
       logic does not reach them
   * - placement
     - new cells started at the mean of the cells that they connect to, and legalized while every other cell
       is locked; the old cells then get their status back
   * - clock and scan
     - each new flop swapped for the scan flop of its size, on the nearest leaf net of its clock whose
       estimated load stays within the tree's own (see below), or on a new leaf buffer, with the scan enable
       of the nearest scan flop, and stitched into the chain just ahead of it
   * - routing
     - incremental global route; wires destroyed on every net whose pins changed or whose cells moved or
       were resized; detailed route
   * - repair
     - ``repair_design`` then ``repair_timing`` with both corners on extracted wires and the flow's own
       margins, with every cell of the start and every net whose pins are unchanged held (dont-touch), new
       cells legalized and routed again as above, where a limit or a slack is missed
   * - finish
     - fill, supply connections, ``6_1_fill.odb`` of the variant, then the flow's final report (DEF, netlist,
       SPEF) and GDS steps

Finding the changed registers
-----------------------------

The first patch writer compared the cones structurally, cell families and
pins back to the leaves. It found 983 of the 1,016 registers changed, and
930 once inverter pairs cancelled, because synthesis of the patched RTL
restructured logic that the patch does not touch. In ``u_tracker``, for
one, an OR3 with an inverted input became an inverter after an AND3.

The writer then simulated both netlists bit-parallel over the leaves they
share by name, 5,632 patterns with ones at 1/64 to 63/64, and also compared
each cone's set of leaves. With the stand-in patch this found every change,
but with the release 1.1 patch (``eco/rtl.patch``) the sign-off equivalence
check of the routed ECO failed:

.. code-block:: text

   fail registers: 5 of 1053 registers' next states differ from the synthesised netlist:
     u_skp_coord_connector.pending, u_skp_coord_connector.pending_target[0], [1], [2], [3]

The patch gives ``pending`` a second way to issue a command, the set after
the last one when a read gives no later first target and that set still
fits the lagging lane's queue. Both coordinators carry the same change. The
next state differs only when the offset is known, a command is pending, no
jump is seen, the lagging lane reads, a fill is out of band, the first
target is not later and the queue check passes, all at once. Of the 5,632
patterns, 2 met that in the host coordinator and none in the connector
coordinator, whose leaves draw other random values by name. The cone of
``u_skp_coord_connector.pending`` reads the same 38 leaves in both
netlists (its own ``pending``, ``pending_target``, ``offset``,
``offset_known``, ``seq0_previous`` and ``seq1_previous``, the pins of
``u_lane2`` and ``u_lane3``, ``u_regs.ctrl_reg[1]`` and the divider reset),
so the leaf sets could not catch it either.

A register now keeps its cone only where the equivalence check proves its
next state unchanged. The registers that only one netlist has are cut first,
each of their outputs becoming an input port of both netlists, so that every
other register pairs by name. The check then compares each register input,
macro input and output port of the two synthesized netlists, with every
register output as a free input, and lists each point that it does not
prove. Such a point is changed, as is one that it leaves undecided, and the
stage stops on a netlist that the check refuses, on a crash and on any point
that it neither proves nor names. Simulation and leaf sets are still run. A
pin whose function is equal but whose old cone reads other leaves is still
copied, since those leaves may be removed registers, and a pin that
simulation shows changed but the check passes stops the stage, which guards
the mapping from the check's names back to pins.

.. code-block:: text

   check of the synthesized netlists: points-left, 252 compare points seem to differ and 0 are not decided
   registers with a changed input cone: 264 (259 before)
   pins that the proof left open: 252 (0 undecided)
   pins that simulation and leaf sets missed: 5

The 12 registers that the leaf sets add beyond the check's 252 keep their
function but read removed registers in 1.0's cones. The check of 1.0's
synthesized netlist against itself passes with no point left.

Faults on the way
-----------------

A full adder whose two outputs both lay in the cones was copied twice, and
the equivalence check refused the netlist for a net with two drivers. The
writer now copies each gate once, and the ECO stage stops on a net with
two drivers or with loads and no driver. A removed flop whose output fed
its scan successor through a slew buffer, which also fed dead logic, was
first left with that buffer behind a driverless net. A buffer that leads to
a scan input now goes with the chain.

An early sign-off run failed ``electrical`` on 74 pins at SS
(``eco_315/A1`` 0.4955 ns against 0.32 ns), because the copied cones carry
none of the buffering that the flow's repairs gave the old logic, and the
ECO ran no ``repair_design``. The repair round now starts with it. With ``repair_timing``
aiming at zero, setup at sign-off was +3.8 ps, on the unchanged path from
``u_regs.ctrl_reg[1]`` into ``u_lane3``, which the new cones load (+42.9 ps
in release 1.0). The repair now aims 20 ps past zero in up to two rounds. A
third round was tried and lost what the second had gained (+12.2 to
+8.8 ps).

New cells could not all go where their connections are. Legalization
found no free sites near them for 465 cells and moved those over up to 12
rows (24.4 um), so setup after the first route was -179.6 ps at SS.

.. code-block:: text

   after routing, setup and hold by corner (slow fast): -179.6 13.8 144.9 2.2, 139 slew and capacitance violations
   after repair round 1, setup and hold by corner (slow fast): 6.7 35.0 144.9 13.0, 0 slew and capacitance violations
   after repair round 2, setup and hold by corner (slow fast): 12.2 34.2 144.9 13.0, 0 slew and capacitance violations

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - after the ECO
   * - registers of the top
     - 1,024
     - 1,016
   * - scan flops on the top's chains 8 and 9
     - 512 and 511 (the stitch step's report)
     - 508 and 507 (``make check-scan``)
   * - setup WNS, SS (flow extraction / sign-off)
     - +12.5 / +42.9 ps
     - +12.1 / +15.3 ps
   * - hold WNS, FF (flow extraction / sign-off)
     - +8.6 / +11.2 ps
     - +13.0 / +13.0 ps
   * - hold WNS, SS (flow extraction)
     - +26.9 ps
     - +34.2 ps
   * - cell area (sign-off)
     - 1,315.8 um2
     - 1,374.3 um2
   * - wire length (sign-off)
     - 112,460 um
     - 129,720 um
   * - detailed route violations
     - 0
     - 0

Against the start database, the ECO stage counts 1,724 cells added, 1,051
removed (1,019 dead gates swept and 32 flops), 88 resized and 12 moved
without a resize, and 3,299 nets routed again over its three routes. The
sign-off command's frozen check counts 34 cells moved, resized ones among
them, and 4,735 nets with other wires, since the router also moves wires of
nets next to those it routes. The 12 moved cells are shifted by one to four
sites by the router's repair to make room. After the last incremental route
the global router kept no congestion marker.

With no patch in ``eco/`` the patch writer finds nothing changed, no
repair round runs, and the final DEF equals that of release 1.0 byte for
byte.

Release 1.1
-----------

The release 1.1 patch (``eco/rtl.patch``) ran from release 1.0's build
with ``make eco eco-equiv THREADS=4``. The table sets the ECO before the
proof chose the changed registers (the first run, whose sign-off
equivalence check failed on the connector coordinator's ``pending``
registers) against the ECO after it.

.. list-table::
   :header-rows: 1

   * - figure
     - simulation and leaf sets
     - with the proof
   * - registers added, removed
     - 60, 32
     - 60, 32
   * - registers with a changed input cone
     - 259
     - 264
   * - gates in the copied cones
     - 1,879
     - 1,891
   * - cells added, removed, resized, moved
     - 2,538, 1,341, 518, 110
     - 2,710, 1,458, 266, 96
   * - nets routed again, detailed route violations
     - 5,645, 0
     - 5,547, 0
   * - setup WNS at SS, hold WNS at FF (flow extraction)
     - +15.3, +13.6 ps
     - +19.8, +13.6 ps
   * - sign-off ``equiv``
     - fail, 5 of 1053 registers
     - pass

.. code-block:: text

   make eco-equiv: EQUIVALENT (exit 0), mode replace, scan_en held at 0, 8 boxes compared at their pins
   signoff run signoff/rtmr_1_1.toml --only equiv: PASS equiv, 6 of 6 items
     1053 of 1053 registers' next states proved equal to the synthesised netlist
   signoff run signoff/rtmr_1_1.toml --only frozen, after scripts/eco_frozen.py: PASS frozen, 7 of 7 items
     placement: frozen.except allows 1652 changes
     clock_tree: frozen.except allows 92 changes

The ECO stage wrote ``build/eco/reports/frozen.txt`` with 1,744 lines
(1,458 cells removed, 194 moved, 60 registers added and 32 removed), from
which the writer put 1,712 names into the configuration's ``except`` list.
Of these, 88 hold brackets, and the check matched them. The rewritten
configuration is not kept in the repository, since it follows each ECO
run. No other sign-off check, scan check, testbench or gate-level run was
made on this ECO.

Clock slew of the new flops
---------------------------

The sign-off run of release 1.1 on the integrator's build failed
``clocks`` in both modes:

.. code-block:: text

   fail slew/func/TT: 61.893 ps (at most 60), u_skp_coord_host.steer[0].steering$_SDFF_PP0_/CLK; 9 of 1052 pins over
   fail slew/shift/TT: the same

All nine pins were new flops of the host coordinator. The ECO stage hung
each new flop on the leaf whose buffer lay nearest, whatever that leaf
already carried. Leaf ``clknet_leaf_2__01442_`` of ``tx_clk_div4``, a
BUFx6f with 19 sinks over 14.8 um in release 1.0, took 14 new flops up to
37 um away and ended with 33 sinks over 41.0 um. Leaves 3 and 24 grew from
26 to 34 and from 19 to 32 sinks in the same way.

A new flop now goes to the nearest leaf that still has room. A leaf's load
is estimated as the Liberty capacitance of its pins and a wire of its half
perimeter at the platform's signal wire capacitance, and a leaf has room
while its load with the new flop stays within the largest load that the
clock tree synthesis gave any leaf of the same buffer cell. The limits are
taken from the start database before any new flop is connected.

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - largest leaf load
   * - BUFx4f
     - 7.05 fF
   * - BUFx6f
     - 11.15 fF
   * - BUFx8
     - 10.82 fF
   * - BUFx12f
     - 21.27 fF

Where no leaf of the clock has room, a buffer of the same cell as the
nearest leaf's is added on that leaf's parent net, placed beside it so that
both see the same parent wire, and legalized with every other cell held.
Its leaf net takes the sibling's routing rule. The new buffers
(``eco_clkbuf_N`` driving ``eco_clknet_N``) are listed in
``frozen.txt`` as ``added_clock_cell``, and the frozen writer puts them
into the ``except`` list, since the ``clock_tree`` item counts them.

Of the 60 new flops, 37 went to 15 existing leaves and 23 to four new
buffers: ``eco_clkbuf_1`` and ``eco_clkbuf_3`` beside
``clkbuf_leaf_15__01442_``, ``eco_clkbuf_2`` beside
``clkbuf_leaf_21__01442_`` and ``eco_clkbuf_4`` beside
``clkbuf_leaf_2__01442_``. Some flops now hang on a leaf whose buffer lies
farther away than the nearest one (up to 50.3 um, on the BUFx12f leaf
``clknet_leaf_1__01442_``), though within the span of that leaf's own
sinks.

.. code-block:: text

   after routing, setup and hold by corner (slow fast): -70.1 0.4 144.9 -2.6, 92 slew and capacitance violations
   after repair round 1, setup and hold by corner (slow fast): 11.1 37.0 144.9 13.0, 0 slew and capacitance violations
   after repair round 2, setup and hold by corner (slow fast): 12.0 37.0 144.9 13.0, 0 slew and capacitance violations
   signoff run signoff/rtmr_1_1.toml --only timing: PASS electrical, slack, corners, clocks (13 of 13), exceptions, constrained, sdc
     slew/func/TT: 49.502 ps (at most 60), u_deskew_host.write_address[0]$_SDFF_PP0_/CLK; 0 of 1052 pins over
   signoff run signoff/rtmr_1_1.toml --only equiv,frozen, after scripts/eco_frozen.py: PASS equiv, PASS frozen
     placement: frozen.except allows 1522 changes
     clock_tree: frozen.except allows 96 changes

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO, nearest leaf
     - ECO, leaf with room
   * - clock pin slew at TT (sign-off)
     - 44.0 ps
     - 61.9 ps, 9 pins over
     - 49.5 ps
   * - clock pin slew at SS (sign-off)
     - 61.8 ps
     - 83.8 ps
     - 62.2 ps (an SRAM clock pin)
   * - clock skew, latency (sign-off figures)
     - 25.2, 597.3 ps
     -
     - 34.5, 600.8 ps
   * - port register skew, worst (sign-off figure)
     - 12.9 ps
     -
     - 14.0 ps
   * - setup WNS at SS, hold WNS at FF (sign-off)
     - +42.9, +11.2 ps
     - +24.1, +14.1 ps
     - +15.4, +13.0 ps
   * - setup WNS at SS, hold WNS at FF (flow extraction)
     - +12.5, +8.6 ps
     - +19.8, +13.6 ps
     - +11.9, +13.0 ps
   * - cells added, removed, resized, moved
     -
     - 2,710, 1,458, 266, 96
     - 2,407, 1,458, 73, 49
   * - nets routed again, detailed route violations
     -
     - 5,547, 0
     - 4,613, 0
   * - clock buffers added
     -
     - 0
     - 4

The middle column's sign-off figures are from the integrator's run, whose
folder keeps the timing reports but no figures, so its skew and latency
are not given. The ECO's repair met no 20 ps setup margin at the flow's
extraction after its two rounds (+12.0 ps), and sign-off setup at SS fell
from +24.1 to +15.4 ps. The project's own clock check (``check-clocks``),
the scan check and the rest of the sign-off command were not run on this
ECO.

A second patch
--------------

The RTL part of steering mechanism A (``runs/steering/a_group_commands.patch``)
ran through the same stages in a scratch folder (``make eco eco-equiv
ECO=build/eco_a ECO_PATCHES=...``): 52 registers added, 32 removed, 267
with a changed cone and 1,826 gates copied. The detailed route of its first
repair round ended with one open on a new net at an M1 pin after 38 rounds.
The ECO stage now routes the nets of a violation and the other nets of
their cells again, up to twice, and the 11 nets so routed closed it. The
result was equivalent to its synthesis, its chains 8 and 9 (522 and 521
flops) passed ``make check-scan CHECK_STAGE=routed``, and the flow's
extraction read +12.5 ps setup at SS and +12.6 ps hold at FF. The chain
took 480 s, most of it in detailed routing around the coordinators. The
sign-off command was not run on it.

Checks
------

.. code-block:: text

   make eco-equiv: equivalent, with scan_en held at 0, the scan outputs off both netlists, and the 8 macros compared at their pins
   the same check of release 1.0's routed netlist against the new synthesis: not equivalent
   make check-scan CHECK_STAGE=final (the ECO's sign-off netlist and SPEF): PASS chains, PASS scan, 7963 scan flops on chains
   signoff run (scratch configuration in build/eco/signoff): PASS placement, grid, structure, macros, equiv, crossings,
     parasitics, electrical, slack, corners, routing, clocks, sdc, lvs, drc, power (5.14 mW), ir
     drc: the deck ran on 47 of the die's 231 windows; 17840 markers lie in 15 rules that stock blocks break too
   frozen, keep ports, pins, pin_order, outline: pass; placement: 1085 changes (1051 removed, 34 moved); clock_tree: 56 changes (32 flops removed, 24 added)

The sign-off runs used a configuration copied from ``signoff/rtmr.toml``
into ``build/eco/signoff``, with ``files`` at the ECO's synthesis, DEF and
GDS and the design at a copy of ``designs/rtmr.json`` whose files are those
of ``build/eco/src``. The scan check ran with ``CHECK_RTMR_DB``,
``CHECK_RTMR_NETLIST`` and ``check_rtmr_spef`` pointed at the ECO's
database and at the netlist and SPEF of its sign-off run, and the lane's
netlist and SPEF from its flow, since the lane had no sign-off run in this
build folder. With the ECO's flow netlist and SPEF (``CHECK_STAGE=routed``)
it passed as well.

Not run or open:

* The testbench, coverage, mutants and gate-level runs on the patched
  sources. The stand-in's own results are in ``runs/steering.rst``.
* A committed sign-off configuration for the ECO with a ``[frozen]`` table.
  Its ``placement`` and ``clock_tree`` items fail on every removed cell and
  every added or removed flop unless these are listed under ``except``, and
  it needs a limits file of its own name in the lock.
* ``make signoff`` does not build or judge the ECO yet.
* ``antenna``, which is N/A at ASAP7.
* A patch that adds a port, a clock gate or a register on a new clock stops
  the patch writer with a message, since the ECO does not place pins or
  build clock branches.

Second round of the SKP fix
---------------------------

With the second round of ``eco/rtl.patch`` the ECO routed clean and passed
``equiv`` and ``frozen``, but missed setup. Every failing path started at
``u_regs.ctrl_reg[1]`` (``ctrl_x2``, an SDFHx4 on ``tx_clk_div2`` at about
638 ps of clock latency), whose output drove both the unchanged paths into
the lanes' ``txq_word`` and ``txq_valid`` pins and the new command logic of
both SKP coordinators (``cmd_seq*``, ``cmd_insert*``, ``pending*``). Its
output net carried 26 fF, for 93 ps from clock to output, ahead of about
30 levels of new logic.

.. code-block:: text

   after repair round 2, setup and hold by corner (slow fast): -127.0 37.0 144.9 13.0
   fail setup/func/SS: -0.083588 ns, u_regs.ctrl_reg[1]$_SDFFE_PP0P_/QN to u_skp_coord_connector.cmd_seq1[2]$_SDFF_PP0_/D; 41 of 2594 endpoints miss

The ECO stage now copies the registers in ``ECO_REGISTER_COPIES`` (set to
``u_regs.ctrl_reg[1]`` in the make include). The copy
(``u_regs.ctrl_reg[1]$_SDFFE_PP0P__copy``) shares the original's data
input, takes the new cones' loads on its output (4 pins), and is hooked to
a leaf of the same clock and to the scan chain as a new flop. It landed on
the original's leaf (``clknet_leaf_0__01441_``). A third repair round now
runs while a slack is still negative.

.. code-block:: text

   after routing, setup and hold by corner (slow fast): -725.8 6.1 144.9 -0.1, 10 slew and capacitance violations
   after repair round 1, setup and hold by corner (slow fast): -133.8 37.0 144.9 13.0
   after repair round 2, setup and hold by corner (slow fast): -70.0 38.9 144.9 16.4
   after repair round 3, setup and hold by corner (slow fast): -70.1 45.5 144.9 16.4
   fail setup/func/SS: -0.036773 ns (at least 0), u_regs.ctrl_reg[1]$_SDFFE_PP0P__copy/QN to u_skp_coord_connector.cmd_seq1[2]$_SDFF_PP0_/D; 5 of 2596 endpoints miss, by 0.07008 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO, one register
     - ECO, register copy
   * - setup WNS at SS (flow extraction / sign-off)
     - +12.5 / +42.9 ps
     - -127.0 / -83.6 ps
     - -70.3 / -36.8 ps
   * - hold WNS at FF (flow extraction / sign-off)
     - +8.6 / +11.2 ps
     - +13.0 / -
     - +16.4 / +16.1 ps
   * - endpoints that miss setup at SS (sign-off)
     - 0
     - 41, 1.261 ns in all
     - 5, 70.1 ps in all
   * - load and delay of ``ctrl_reg[1]`` at SS (sign-off)
     - 
     - 25.9 fF, 96 ps
     - 6.8 fF, 70 ps

The third round gained nothing (-70.0 to -70.1 ps). Sign-off ``equiv``,
``frozen``, ``placement`` and ``routing`` passed, with the copy paired by
the equivalence check. The worst path is still the copy into the connector
coordinator's ``cmd_seq1[2]`` (-36.8 ps). The unchanged path from the
original into ``u_lane3/txq_valid`` misses by 13.6 ps at sign-off
(+42.9 ps in release 1.0), behind buffers that the ECO's repair added on
its way to the lane (``max_length7218``, ``max_length7219``,
``rebuffer6073``), so the unchanged design's paths are still worse than in
release 1.0. ``make eco-equiv``, the scan check and the other sign-off
checks were not run on this ECO.

Release 1.2: a local ECO
------------------------

Release 1.1's ECO added 2,761 cells and removed 1,454 for a patch whose
synthesis is 576 cells larger than release 1.0's, resized 610 cells,
rerouted 7,301 nets and grew the wire length by 28%. Its record, the routed
nets and the layout picture gave four causes.

* The patch writer copied each changed register's whole cone from the new
  netlist (1,911 gates) and swept the old cone (1,422 cells). Synthesis of
  the patched RTL restructures logic, but 570 of the copied gates' outputs
  matched, by simulated value and leaves, a gate output of release 1.0 that
  the layout still holds.
* Repair worked on the whole design: ``repair_design`` and
  ``repair_timing`` resized 610 cells and added about 650 buffers, many on
  unchanged nets that the new cones loaded. One of them put a slew buffer
  (62 ps) on ``u_clkgen.div_reset_reg``'s output, which took the unchanged
  path into ``u_lane3/txq_valid`` from +66.4 to +20.8 ps.
* The new cones loaded the mode bit's tree (``u_regs.ctrl_reg[1]``), which
  the release 1.1 RTL read across a half cycle, so repair aimed 20 ps past
  zero and a register copy was added. Round four of the RTL captures the
  bit in each coordinator, and both went.
* New wires beside unchanged long nets add coupling: on the path from
  ``u_clkgen.div_reset_reg`` into ``u_lane3/txq_valid`` two nets of 30 and
  46 um kept their routes and gained 3.3 fF each, and the path lost 31.6 ps.

The stage now works as follows. Each gate output of the new cones that
simulation pairs with a reusable gate output of release 1.0 is put on a
port of both cut netlists, and the equivalence check proves the pair or
leaves it out (564 of 570 proved with release 1.1's patch). The patch reads
the proved nets and copies nothing behind them. A net of the start that
gains new loads and keeps old ones gives the new loads a ``BUFx2`` at its
driver. Repair holds every cell of the start and every net whose pins are
unchanged (dont-touch), with the flow's own margins, in up to five rounds
while setup is negative. Endpoints that then miss setup, or unchanged ones
that lost more than 5 ps to below 60 ps, get their cells sized up one at a
time where the path gains. A patch of more than 3,000 new cells is first
spread by timing-driven global placement with every start cell fixed. New
clock leaves take ``BUFx8``, the tree's leaf cell with the least input
capacitance.

.. list-table:: The ECO against release 1.0's routed top (``build/eco/reports/eco.txt``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1's patch, new stage
     - release 1.2
   * - new registers, changed registers, changed lane pins
     - 60, 262, 0
     - 60, 262, 0
     - 350, 387, 192
   * - gates copied, old nets reused
     - 1,911, 0
     - 1,237, 564
     - 4,305, 792
   * - cells added, removed, resized, moved
     - 2,761, 1,454, 610, 154
     - 1,942, 1,018, 0, 79
     - 6,617, 3,059, 0, 2
   * - nets rerouted (pins unchanged)
     - 3,014 (1,920)
     - 2,193 (1,230)
     - 2,080 (259)
   * - wire length
     - 144,323 um
     - 135,242 um
     - 124,884 um
   * - setup WNS at SS, flow extraction (release 1.0: +12.5 ps)
     - -70.3 ps
     - -24.6 ps, the mode bit
     - +0.4 ps
   * - unchanged endpoints: worst setup at SS, worst hold at FF
     - 
     - 
     - +11.7 ps (+12.5), +8.7 ps (+8.6)
   * - unchanged endpoints within 100 ps of failing that lost more than 5 ps, setup at SS
     - 
     - 151 of 257
     - 20 of 127, the most 6.6 ps

The middle column ran release 1.1's patch through the stage with net reuse
and held repair only. Release 1.2's patch is larger: the drain changes the
deskew's output, so the cones of all 184 transmit pins of the lanes are new
(192 pins with the fifth round), and 350 registers are added. The figures
below were taken on the fourth round's patch; the last column is the fifth
round's (working build of ``490ffc4``). Legalized beside their connections alone, its
4,447 patch cells packed the middle of the top and the global route stopped
(``GRT-0232``, up to 662% demand near (168.7, 57.0) um). Spread by
routability-driven global placement, it routed with setup at -52.3 ps, and
with timing-driven spreading and a fourth repair round at +0.8 ps. The
fifth round's patch, whose deskew also takes the mode bit into a register of
its own, met setup after two rounds (+0.4 ps). New cells sit a median 9.5 um
from the middle of their connections, 90% within 19.7 um. ``build/eco/final/rtmr_cells.png`` draws them in red
(``runs/rtmr_1_2_cells.png``).

Three ideas failed and were taken out. Twice the spacing for new nets left
the detailed router with 15,769 violations. Letting the router's own repair
restore the unchanged paths with every other cell held made no move, since
it works on the worst end first. Isolating only nets with up to 16 new
loads left setup at -59.6 ps.

The project's flat timing check fails on release 1.2: the new cones into
the lanes' ``txq_valid`` meet setup with the lane's timing view (sign-off
+4.1 ps at SS) but miss by 68.1 ps in flat timing of both levels (56.0 ps
with the fourth round's patch), from ``u_clkgen.div_reset_reg`` to
``u_lane3/u_tx_encode.word_valid``. Inside
the lane that pin is captured on ``tx_clk_div4``, with 96 ps of setup
uncertainty and its own latency, which the lane's view reduces to a check
at the lane's ``tx_clk`` pin with 24 ps. Release 1.0's path met by 13.3 ps
in flat timing. Timing the lanes' clock pins in the ECO with 60 ps more
uncertainty left repair stuck at -104.5 ps.
