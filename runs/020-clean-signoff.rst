=================================================================
020: make signoff of releases 1.0 and 1.1 from a clean checkout
=================================================================

A clean checkout of commit c730f34 beside the locked limits, with an empty build folder, at eight threads, ran ``make signoff`` (release 1.0) and then ``make eco-signoff`` (release 1.1). Each target builds its layout and hand-off views, runs the whole sign-off and then the project's own checks of that layout. The same checkout, pulled to 51caec2 (which only silences the views check's planted spare-cell case and adds its line), ran the views check of release 1.0 and ``make eco-checks`` again.

At 731b3a3 ``make signoff`` stops in the views check of release 1.0 with ``build/spare/handoff/ost_spares.tsv missing`` (``flow/handoff.mk:96``), both in that clean state and in the working tree of this run's machine. The views check now reads a spare list only where one is given, and otherwise requires the final DEF to hold no spare cell. A layout with spare cells and no list fails it: ``tests/cases/spare_small.def`` on every run, and as the layout itself (``FAIL  tests/cases/spare_small.def holds 65 spare cells, but no spare list is given``).

Release 1.0: ``make signoff``
=============================

3,257 s, exit 0. The flow's own figures at the end are those of run 010: setup +31.5 ps at SS and +289.0 ps at FF, hold +27.4 and +10.6 ps, 21,070 um2 of cells (57%). Sign-off::

    PASS  slack        84 of 84 items passed, 720 s
    PASS  electrical   25 of 25 items passed, 718 s
    PASS  ir           2 of 2 items passed, 915 s
    PASS  clocks       44 of 44 items passed, 1533 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 24 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's figures equal those of ``runs/signoff.csv`` for ``ost``: setup +48.1 ps at SS, +202.5 ps at TT and +287.9 ps at FF, hold +30.6, +20.4 and +12.2 ps, 90.9 mW, 2.42% static drop, 0 DRC, lines 98.9%, branches 98.7%, mutants 93.3% (control 90.0%).

Own checks, in the same run:

.. code-block:: text

    handoff-sdc: tests/cases/handoff_helper_proc.sdc, planted with a proc of its own, is refused as it must be
    check chains: 16 chains of 628 to 628 flops, 2 lockups, 13 flops not scanned
    check chains: PASS
    scan shift: 10 loads, 100672 scan_out bits compared, 0 errors
    XPROP PASS                                     (RTL, synthesized and routed netlists)
    peak     VDD       73.8     15.35    2.19  pass
    bist_a   VDD       39.5     12.04    1.72  pass
    check_floorplan: 0 failed
    clock-tree: the placed database, with no tree built, is refused as it must be
    clock-tree: the planted SRAM clock pin off the tree is refused as it must be
    clock-gating: all 6737 of 10061 flops behind a clock gate (67.0%)
    SVF summary: 15 tests, 15 passed, 0 failed, 204.5 us replayed
      planted fault: SVF summary: 15 tests, 13 passed, 2 failed, 204.5 us replayed
    check_views lef: 0 failed                       (and gds, netlist and liberty at slow and fast)
    pass  build/pnr/final.def holds no spare cell, and no spare list is handed off
    handoff-timing: PASS func slow setup 47.74 ps against 48.06 (0.32 apart, 0.00 from the same reference register), hold 30.62 ps against 30.62 (0.00 apart)

The hand-off files have the sizes of run 010's table, but for the two SPEF files (131,686,542 bytes against 131,686,539; the header's date) and the four constraint files, which name the ring inputs by a query since run 013. The picture of this layout is ``runs/020-release-1.0.png``.

Release 1.1: ``make eco-signoff``
=================================

2,888 s, exit 0. Sign-off::

    PASS  frozen       6 of 6 items passed, 315 s
    PASS  slack        84 of 84 items passed, 771 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_tap: 31 passed; not applicable: antenna, rebuilt, levels

Setup +49.7 ps at SS, hold +12.2 ps at FF, 90.9 mW and 2.42% static drop, as in ``runs/signoff.csv`` for ``ost_tap``. Own checks, in the same run:

.. code-block:: text

    check chains: 16 chains of 622 to 628 flops, 2 lockups, 26 flops not scanned
    check chains: PASS
    scan shift: 10 loads, 100685 scan_out bits compared, 0 errors
    check_floorplan: 0 failed
    clock-gating: all 6737 of 10061 flops behind a clock gate (67.0%)
    SVF summary: 15 tests, 15 passed, 0 failed, 204.5 us replayed
      planted fault: SVF summary: 15 tests, 13 passed, 2 failed, 204.5 us replayed
    pass  build/eco/pnr/final.def holds no spare cell, and no spare list is handed off
    handoff-timing: PASS func slow setup 47.74 ps against 49.74 (2.00 apart, 0.00 from the same reference register), hold 30.62 ps against 30.62 (0.00 apart)
    eco-tap-bench: PASS, the update test fails on release 1.0's layout and passes on the ECO's

At 51caec2
==========

Release 1.0's views check (exit 0) and release 1.1's ``make eco-checks`` (exit 0) passed again in the same build, each with the planted case's new line::

    pass  build/pnr/final.def holds no spare cell, and no spare list is handed off
    views-check: tests/cases/spare_small.def, with spare cells and no spare list, is refused as it must be
    pass  build/eco/pnr/final.def holds no spare cell, and no spare list is handed off
    eco-tap-bench: PASS, the update test fails on release 1.0's layout and passes on the ECO's

In the working tree, the views check run with ``tests/cases/spare_small.def`` as the layout fails on its spares step, and run with a layout without spares as its planted case it stops at that case (``flow/handoff.mk:111``).

Not run
=======

No ``--release`` run of ``signoff/ost.toml`` or ``signoff/ost_tap.toml``. Releases 1.2 to 2.3 were not rebuilt in this checkout: their targets pass their own spare list to the views check, as before. The final DEF was compared with the working tree's build of the same sources on this machine (equal), not with run 010's file, which is not kept.
