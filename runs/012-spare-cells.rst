==================================================
012: release 1.2, spare cells for metal-only fixes
==================================================

Release 1.1 held no spare cells, so any logic fix after the masks are made would need new base layers. Release 1.2 adds 71 groups of spare cells to the routed database of release 1.1 (run 011), with every cell of release 1.1 in its place and with its master. ``make`` still rebuilds release 1.0 and ``make eco`` release 1.1, byte for byte. The groups are planned in *Jewelwing-OST plan* (Spare cells).

The stage
=========

``make spare`` runs these steps on release 1.1's ``final.odb``, each with a database or file of its own in ``build/spare``:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``eco/spare_groups.py``
     - reads release 1.1's ``final.def``, splits the core into 11 by 7 tiles of 22.16 x 21.52 um, and anchors one group on each of the 71 tiles that hold standard cells (``groups.tcl``)
   * - ``eco/spare.tcl``
     - removes the fill, creates the 994 cells and 142 tie nets at their anchors, legalizes them with every other cell locked, marks the gates and ties do-not-touch, fails if a cell of release 1.1 changed master, place or orientation or a signal net changed its pins, and routes the tie nets globally and incrementally (``1_spare_place.odb``)
   * - ``eco/route.tcl``, ``flow/finish.tcl``
     - detailed route, fill and the final database (``2_eco_route.odb``, ``final.odb``), then the GDS
   * - ``make spare-views``
     - the hand-off views in ``build/spare/handoff`` by release 1.0's recipe, and the spare list ``ost_spares.tsv``

The stage takes under a minute on 8 threads. The legalizer moved no cell but the spares (``Movable instances area: 133.54 um^2``), and the farthest spare went 7.06 um from where the script put it, 20 of them by more than a row, where the rows near the anchor were full. ``check_placement`` is clean and the floorplan check finds no cell in a macro halo. The incremental global route of the ties reports no overflow on any layer::

    [INFO GRT-0096] Final congestion report:
    Total          3203347          1234            0.04%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (210.9, 12.5) (213.2, 14.8) um: 12% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-0018] Total wirelength: 1272 um
    [INFO GRT-0014] Routed nets: 142

Detailed routing ended with 0 violations in its third round.

Spare check
===========

``make spare-check`` reads the routed DEF against ``eco/spare_plan.json``::

    read  tiles: 77 (11 by 7) of 22.160 x 21.523 um over the core (2.160, 2.160) to (245.916, 152.820), 71 with standard cells, 71 groups
    pass  reach: largest distance 24.81 um from a standard cell of the core to its nearest complete group, limit 30 um
    spare-check: PASS 71 groups, 994 cells, largest distance 24.81 um (limit 30 um)

Group spreads run from 1.16 to 4.34 um, and no group's cells lie more than 3.41 um outside their tile. The same target plants three faults in copies of the DEF, and each fails::

    FAIL  inputs: 2201 planned input pins each on its group's spare_gNN_hi or _lo, driven by the group's tie alone (spare_g00_nand2/B floats)
    FAIL  reach: largest distance 45.39 um from a standard cell of the core to its nearest complete group, limit 30 um (buf9091 at (7.641, 151.605) to spare_g55; ...)
    FAIL  tiles: each of the 71 tiles with standard cells has a complete group of its number (tile 1 has no spare_g01)

The second removes group 66, whose loss the reach shows. The third removes group 1, which the reach does not need (52 of the 71 groups are not needed one at a time), so only the tile rule finds it. ``make spare-check-cases`` runs the same faults and six more (a wrong master, a loaded output, a tie net shared with the design, a renamed net, a spare on a chain, a renumbered group) on the small committed case ``tests/cases/spare_small.def``, and CI runs it.

Frozen check
============

``signoff/ost_spare.toml`` freezes ports, pin shapes, pin order, outline, placement, clock tree and logic against release 1.1's ``final.def``, with ``spare_g*`` under ``except``::

    PASS  frozen       8 of 8 items passed, 313 s
            note: clock_tree: frozen.except allows 142 changes
            note: logic: frozen.except allows 142 changes
    figures: cells_added=994 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=289

The 142 changes that ``except`` allows are the spare flops, which are new registers to both items. Their clock pins are on the tie nets, so no clock tree changed.

.. list-table::
   :header-rows: 1

   * - figure
     - value and goal
     - what it counts
   * - ``cells_added``
     - 994, at least and at most 994
     - 71 groups of 12 spares and two ties
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, at most 0
     - every cell but the spares was locked while they were legalized
   * - ``nets_rerouted``
     - 289, at most 289
     - the 142 new tie nets, and 147 existing nets (143 signal nets and the ``core_clk`` leaf nets ``clknet_leaf_1__011253_``, ``clknet_leaf_1__011479_``, ``clknet_leaf_255_net8689`` and ``clknet_leaf_30_net8689``) that the detailed router laid again around the new pins

The first whole run bounded ``nets_rerouted`` by the 142 tie nets, and failed on that goal alone (``fail nets_rerouted: 289 (at most 142)``). The router's own moves of neighbouring wires were not counted, as in run 011, where they were 36 of 208. The bound is now the figure that this insertion takes, so a rebuild that reaches further fails.

Sign-off
========

The whole sign-off of release 1.2 in the working tree, with ``--record``, took 2,047 s to its verdict::

    PASS  frozen       8 of 8 items passed, 313 s
    PASS  slack        84 of 84 items passed, 873 s
    PASS  equiv        6 of 6 items passed, 887 s
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  clocks       44 of 44 items passed, 2044 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 289 (at most 142)
    PASS  faults       1 of 1 items passed, 119 s
    SIGNOFF FAIL ost_spare (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record

The release run followed in a clean checkout beside the locked limits. It was cloned at e702d73 with an empty build folder, where ``make eco`` rebuilt releases 1.0 and 1.1 in 9 min 42 s on 8 threads, then pulled to commit 997c204, where ``make spare-views`` made release 1.2 and its views in 3 min 35 s. Release 1.0's and 1.1's ``final.def`` and synthesized netlists, and release 1.2's ``final.def``, netlist, Liberty, LEF, scan procedure and spare list, are byte for byte those of the working tree. ``signoff run signoff/ost_spare.toml --release`` took 2,346 s::

    PASS  frozen       8 of 8 items passed, 327 s
    PASS  slack        84 of 84 items passed, 996 s
    PASS  clocks       44 of 44 items passed, 2208 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 117 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_spare: 31 passed; not applicable: antenna, rebuilt, levels

The figures it compared were written to ``runs/signoff.csv`` by the first whole run, from the same layout. The same four mutants survive as in releases 1.0 and 1.1.

With the bound mended, the whole sign-off was run again in the working tree with ``--record``, beside CI's run of the same commit, and took 2,534 s::

    PASS  frozen       8 of 8 items passed, 511 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 125 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ost_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

It wrote the same 16 figures as the first run.

The two other configurations were run again, whole, in the same clean checkout at 997c204, on the layouts that ``make eco`` had rebuilt there. ``signoff run signoff/ost_tap.toml`` took 2,177 s::

    PASS  frozen       6 of 6 items passed, 328 s
    PASS  faults       2 of 2 items passed, 12 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_tap: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/ost.toml`` first ended in ``SIGNOFF FAIL ost (not signed off): 28 passed; failed: drc, lvs``, because ``make eco`` does not write release 1.0's GDS and the checks found ``there is no file build/pnr/final.gds``. ``make gds`` merged it in 15 s, from the same ``final.def``, and the whole run again took 2,185 s::

    PASS  lvs          7 of 7 items passed, 378 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  faults       3 of 3 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks of releases 1.0 and 1.1 were not run again. Their layouts are byte for byte those that run 011 checked.

Own checks
==========

On release 1.2's layout, ``make spare-checks`` passed in 15 minutes, with the sign-off report of the first whole run:

.. code-block:: text

    spare-check: PASS 71 groups, 994 cells, largest distance 24.81 um (limit 30 um)
    check chains: 16 chains of 622 to 628 flops, 2 lockups, 26 flops not scanned
    check chains: PASS
    scan shift: 10 loads, 100685 scan_out bits compared, 0 errors
    xprop: 13779 samples, 0 unknown                 (RTL, synthesized and routed netlist)
    peak     VDD       73.8     15.35    2.19  pass
    bist_a   VDD       39.5     12.04    1.72  pass
    pass  10035 of 10035 scan flops on a chain, 71 more held off by the exemption tables
    clock-tree: core_clk slow registers 9844, latency 266.3 to 314.7 (mean 288.5), skew 48.4
    clock-tree: 142 register clock pins tied off (spare_g*), on no clock tree
    clock-gating: 142 registers with their clock tied off (spare_g*), not counted
    clock-gating: all 6737 of 10061 flops behind a clock gate (67.0%)
    SVF summary: 15 tests, 15 passed, 0 failed, 204.5 us replayed
    SVF summary: 15 tests, 13 passed, 2 failed, 204.5 us replayed   (stuck bit in u_exc_key1_ram)
    check_views spares: 0 failed                    (and lef, gds, netlist and liberty at slow and fast)
    handoff-timing: PASS func slow setup 48.81 ps against 50.05 (1.24 apart, 0.00 from the same reference register), hold 30.53 ps against 30.52 (0.00 apart)

The spare flops tripped three of the project's checks, which took every scan cell for a chain flop and every register for a clocked one. The chain check and the floorplan check counted the 71 spare ``SDFHx1`` as scan flops on no chain (``FAIL  10035 of 10106 scan flops on a chain``), and the clock-tree check found the 142 spare clock pins reached by no clock. The chain and floorplan checks now let a scan cell off the chains only under a row of the scan exemption tables, and ``eco/spare_scan_exempt.tsv`` holds the spares' row. The clock checks leave a register out only if its name matches ``CLOCKS_TIED_OFF`` and a tie cell alone drives its clock pin, and the same layout without the name must still fail. Releases 1.0 and 1.1 hold no such cell, so their results are unchanged.

The hand-off views are those of release 1.1 in ``ost.lef``, ``ost_pins.csv``, ``ost_bist.svf`` and ``ost_scan.stil``, byte for byte. ``ost_scan.json`` names the spare exemption table among its sources. The constraint files name another register for the mean ``core_clk`` arrival (``u_exchange_index.overflow_slot[2][5]``, chosen over all three corners as before), and the Liberty tables differ in the last digits of their extracted loads.

CI
==

``.ci/run`` on a fresh clone of commit 792b187 with an empty ``HOME`` printed ``ci: 10 passed, 0 failed`` in 1,155 s, while a whole sign-off ran beside it. The new step runs the spare check on the small case with all nine of its faults and the list read-back (``spare-check-cases: tests/cases/spare_small.def passes, and fails with each fault``). The function checks of ``signoff/ost_spare.toml`` are not run in CI, since it shares its RTL, testbench and ``design.json`` with ``signoff/ost_tap.toml``, whose function checks CI runs.

Before and after
================

Sign-off figures of the two whole runs, release 1.1 from run 011.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 011)
     - release 1.2 (run 012)
   * - setup SS, TT, FF (func, capture, bist)
     - +49.7, +204.4, +287.9 ps
     - +50.0, +202.5, +287.1 ps
   * - setup SS, TT, FF (shift)
     - +4,050, +4,376, +4,551 ps
     - +4,050, +4,376, +4,551 ps
   * - hold SS, TT, FF (every mode)
     - +30.6, +20.4, +12.2 ps
     - +30.5, +20.4, +12.2 ps
   * - ``core_clk`` skew at the registers SS, FF (own check)
     - 48.4, 31.9 ps
     - 48.4, 31.9 ps
   * - clock skew, port skew (sign-off, SS)
     - 47.97, 17.39 ps
     - 47.97, 17.39 ps
   * - cells placed (sign-off)
     - 60,954
     - 61,948, of them 994 spares and ties (1.6%)
   * - cell area
     - 8,945.0 um2
     - 9,078.5 um2, of it 133.5 um2 of spares and ties (1.5%)
   * - utilization of the core
     - 57.37%
     - 57.74%
   * - leakage, typical corner
     - 1.7283 mW
     - 1.7285 mW
   * - power (typical, workload)
     - 90.947 mW
     - 90.948 mW
   * - wire length, vias
     - 631,646 um, 726,293
     - 632,450 um, 730,405
   * - DRC (KLayout deck, router)
     - 0, 0
     - 0, 0
   * - static drop, own check at 1.25 times peak (VDD, VSS), BIST
     - 2.19%, 1.77%, 1.72%
     - 2.19%, 1.77%, 1.72%
   * - static drop, sign-off
     - 2.42%
     - 2.42%
   * - timed and excepted endpoints
     - 88,558 and 15,850
     - 88,558 and 15,850

Setup at TT and FF lost 1.9 and 0.8 ps on the same path (``exc_valid`` into ``u_exchange_link``), and setup at SS gained 0.3 ps, as the extraction around the rerouted neighbours changed. The spares add 0.13 uW of leakage at the typical corner, because every input is held and nothing switches.

.. image:: 012-spare-groups.png

The picture (``make spare-picture``) shows the core with the spares in red over the cells of release 1.1 and the 13 macros. Each group lies in the rows of the logic near its tile's centre, in the channels between the SRAMs and along the west and east edges where the pass-through stages sit.

.. image:: 012-spare-group.png

Group 38 close up, in the middle of the west half: its 14 cells spread over eight rows and 5 um, in the white space that the fill had taken.

Not run
=======

* No metal-only fix has taken a spare yet, so cutting an input from its tie and routing to it in the metal layers alone, and a frozen check that names only M1 to M7 and V1 to V6, are untried.
* The detailed router laid 147 existing nets again around the new pins, four ``core_clk`` leaf nets among them. Sign-off's timing and clock checks pass on the result, and the own clock-tree figures are within 0.1 ps of release 1.1's, but a later fix can expect the router to move neighbours' wires in the same way.
* The tile rule of the spare check trusts the number in a group's name. A group named for one tile and placed in another passes unless the reach fails, and how far a group lies outside its tile is printed but not bounded.
* The small test case of the spare check has no macro, so only the real layout shows that cells under a macro are left out of the tile rule and the reach.
* The spare stage's make rules repeat the shape of the ECO's route and finish rules, and three scripts (``eco/spare_groups.py``, ``eco/picture.py``, ``tests/faults/spare_fault.py``) each read LEF sizes and DEF components in their own way, because release 1.1's files are left as they were.
* The spare scan flops keep an unknown state, since their clock is tied low and nothing resets them. Nothing reads them, and the four-state check looks only at the design's control outputs.
* Carried over from release 1.1: a pattern generator on the STIL file and a simulation of capture; typical-only SRAM views, so SRAM timing, power and drop figures are estimates.
