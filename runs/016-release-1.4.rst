=======================================================
016: release 1.4, a cancel-replace whole across BIST
=======================================================

Release 1.4 is release 1.3 changed in the metal layers alone, so that the two beats of a cancel-replace always fall on one side of the forgetting that ends a BIST run (*Jewelwing-OST interface*, Cancel-replace across a BIST run; design review G14). The client link takes a due second beat before it closes for a run, whatever its stream enable, and the BIST sequencer sees a cleared start bit in its drain only once the drain is complete. The change is planned in *Jewelwing-OST plan* (Release 1.4) and reviewed in *Jewelwing-OST design review* (Release 1.4). ``make pairs`` builds it from release 1.3's routed database.

Test first
==========

``tb/pairs_tb.sv`` of the patch drives the block at its ports and checks every report against the bench's model (``tb/ost_model.svh``, which the main bench now includes too). It offers the first beat of a cancel-replace at core edges -3 to +6 around the TAP's Update-DR of a start, so that one beat is taken in the cycle in which ``cli_ready`` would fall, and it reaches the neighbours of the plan's cases: the second beat 400 cycles late under back-pressure, an abort in the drain with a second beat due, an abort and a new start, ``trst_n`` in the drain, an abort in the March, a core reset between the beats, a refused first beat, the client stream enable cleared between the beats and set again in the drain, the March or after the run, a first beat taken last into a full skid buffer, and ``trst_n`` in a drain that ``rpt_ready`` holds. ``make pairs-bench`` runs it on three releases::

    release 1.3 (1.176 ns): BENCH FAIL (66 failures)
    BENCH ERROR at cycle 2880 (3387000 ps): cli_ready low with a second beat due and the skid buffer not full
    BENCH ERROR at cycle 3148 (3702000 ps): links reopened after a BIST run with a second beat due
    BENCH ERROR at cycle 3155 (3710000 ps): client event 4000000000000000c5000000000001e1 00000c00000011dbc50000000000028d: expected f3200000000001e1, seen 312810000c000940
    release 2.0 (1.000 ns): BENCH FAIL (19 failures), the abort in the drain, the restart, trst_n in the drain and the client enable
    release 1.4 (1.176 ns): run pairs: 77376 cycles, 163 reports, 21 BIST runs ended / BENCH PASS

On release 1.3 the run starts with the second beat due, the links reopen with it still due, and the beat then makes a new order of a forgotten one. Release 2.0's failures are a listed miss of the 1 GHz grade (README, known limits): its link holds the run off for a due second beat, but an abort in the drain and a cleared client enable still let the block forget before the beat arrives.

The bench's reset test stopped on its own check when its order took sequence 0 (design review G15). It now places new orders until the model's next sequence number is not 0, and the check is unchanged. The bench check of every configuration passes with it, each with its own ``--out``: ``ost``, ``ost_tap``, ``ost_spare``, ``ost_ring``, ``ost_1g`` and ``ost_pairs``, 17 of 17 items each.

The bench's own seed sweep (``make pairs-sweep``: seeds 1 to 30, all 12 tests, 1.176 ns, Verilator with the sign-off's options, 175 s) on the patched copies of releases 1.3 and 1.4, with the mended reset test:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failed
     - split cancel-replace
     - stale answer of sequence 0 reported as a state error
   * - release 1.3
     - 9 of 360
     - 8, on six seeds (``bist`` 5, 15, 22; ``bist_fault`` 15, 22, 29; ``resets`` 2, 12)
     - 1 (``resets`` 28)
   * - release 1.4
     - 1 of 360
     - none
     - 1 (``resets`` 28)

The split runs on release 1.3 each take the second beat in the first cycle after the run reopened the links, and the block answers ``REPLACE_SENT`` where the model expects an ``UNKNOWN`` error::

    BENCH ERROR at cycle 33658 (39582000 ps): client event 5000000095d74c77c1e2d2000006413b 10062b00d4ff1f2fc15039000006b0d8: expected f32000000006413b, seen 331990062b002375 (mismatch)

The state error is the known limit of the README: a cancel ack for handle 0x3100 (slot 196, sequence 0) arrives three cycles before a new order takes slot 196::

    BENCH ERROR at cycle 1303 (1532000 ps): exchange event 40000000000031000000000000000000: expected f5a0000000003100, seen f4a0000000003100

Before the reset test was mended, release 1.3 failed 10 runs: the same split runs but ``resets`` 2, which stopped first on the sequence-0 check, that check twice (``resets`` 2 and 21) and the state error. ``bist`` and ``bist_fault`` with seed 15 fail on the same event, since both tests use the same stimulus.

The change
==========

The first RTL of the sequencer fed the core's idle flag straight into the start term (``start_seen = start | (DRAIN && !(wait_q == 0 && idle))``). Its route met every hold and routed with no violation, but the idle tree, which ends 986 ps after the source clock at SS, then ran through the start term into the state register and missed setup by 109 ps::

    Startpoint: u_client_link.ready_q$_SDFF_PP0_
    Endpoint: u_mbist.state_q[1]$_SDFFE_PP0P_
     9    5.9  107.3   75.6 1062.0 ^ spare_g26_aoi22/Y (AOI22x1_ASAP7_75t_R)
                            -109.2   slack (VIOLATED)

A register that takes the settled idle a cycle late (``settled_q``) keeps the tree off the sequencer's paths, at one cycle more before the March. An earlier form that made the flush wait for idle was proven unequal to its RTL, because synthesis had shared the flush-end term with the count's own logic, and it was dropped before routing. The design review then found that a cleared client stream enable let the drain complete with a second beat due (R1), so the link's enable input takes a due second beat too. Two attempts at one spare ``AO32`` of group 27 left four router violations at the same pin (``Lef58EolKeepOut`` at 123.97, 56.57 um on M2), with two different sets of nets, so that term uses group 27's ``AOI22`` and inverter, and the hold term group 28's ``AO32``, which routed clean. The second-due flop first took the chain hop after ``u_client_index.free_q`` on another leaf, which left 4.8 ps of hold at FF; the hop after ``u_exchange_pipe.freed_slot[2]``, on leaf 226 with the flop, leaves 49.0 ps.

``eco/pairs_spares.tsv`` gives the 14 spares and ``eco/pairs_cuts.tsv`` the 16 pins that move, and ``eco/pairs.tcl`` checks each against the tables and the touched nets against ``eco/pairs_nets.txt`` before it routes. The two IDCODE and ``ID`` changes put an input of release 1.3's exclusive-or gates back on its tie.

.. list-table::
   :header-rows: 1

   * - spares
     - function
     - slack of the output at SS, hold at FF (ps)
   * - ``spare_g16_nor2``, ``_nand2``, ``_aoi22``
     - a first beat (type 2) out of reset, from ``cli_data[127:125]``
     - +171.7, +27.5
   * - ``spare_g16_oai22``, ``spare_g16_ao32``
     - the next second-due state
     - +240.4, +88.8 and +123.9, +27.5
   * - ``spare_g27_dff_scan``
     - ``u_client_link.second_due_q``, chain 6
     - +658.1, +51.4
   * - ``spare_g28_ao32``; ``spare_g27_aoi22``, ``_inv_x1``
     - the client link's hold and enable terms
     - +123.9, +62.7; +153.0, +52.8
   * - ``spare_g26_inv_x1``, ``_aoi22``
     - the start as the sequencer sees it
     - +445.3 and +200.6, +79.8
   * - ``spare_g26_ao32``, ``_dff_scan``, ``_nor2``
     - ``u_mbist.settled_q`` and its use, chain 5
     - +377.4, +364.6 and +200.6, +18.2

``make pairs`` takes about two minutes on 8 threads::

    pairs: 41 nets touched, as planned
    pairs: 41 nets touched, 14 of them new
    pairs: 512692 cells, none added, moved or changed
    pairs: 62751 nets held with 1483971 shapes, 41 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    splice: 41 nets take their wires from build/pairs/pnr/2_pairs_scratch.def
    pairs: 0 wiring faults

Both flops join ``core_clk`` leaf 226, whose 24 other sinks now see their clock 2.1 to 3.5 ps later at SS (from 316.7 ps on average to 319.3) and 1.0 to 2.1 ps later at FF. The flow's worst slacks on the routed layout equal release 1.3's: setup +31.5 ps at SS, hold +27.4 ps at SS and +10.6 ps at FF. ``make pairs-equiv`` proves the routed netlist equal to the patched RTL synthesized again, register by register and from reset (both EQUIVALENT, 41 s).

.. image:: 016-changed-nets.png
   :width: 80%

The picture shows only the 41 nets' wires, between the BIST sequencer (west) and the client link (east), x 80 to 145 um and y 25 to 85 um.

Scan
====

``eco/pairs_chain.py`` writes the chain description from release 1.3's with the two flops added: group 27's after ``u_exchange_pipe.freed_slot[2]`` on chain 6 (625 to 626 flops) and group 26's after ``u_client_index.late_slot_q[8]`` on chain 5 (622 to 623), so the chains hold 623 to 628 flops. The procedure and STIL are written again from it. ``make scan-check`` reads the chains from the routed netlist against the new procedure (``check chains: 16 chains of 623 to 628 flops, 2 lockups, 26 flops not scanned``, PASS), and ``make scan-sim`` shifts ten loads through every chain of the routed netlist: ``scan shift: 10 loads, 100683 scan_out bits compared, 0 errors``. The scan hops into and out of the two flops keep 49.0 and 22.4 ps of hold at FF in shift on the flow's timer (18.2 ps out of group 26's flop into its own logic in the functional mode). The spare check counts 140 spare flops with their clocks tied off and lets the two in use stand on chains 5 and 6, and still fails with a free spare put on a chain (``FAIL  chains: ... (spare_g00_dff_scan)``).

Frozen check
============

``signoff/ost_pairs.toml`` freezes ports, pin shapes, pin order, outline, placement, base layers and the clock tree against release 1.3's ``final.def`` and holds the wires, vias and fill of ``V7``, ``M8``, ``V8`` and ``M9``. The first whole run named the leaf's net in ``except``, but the check prints a changed clock tree by its sinks::

    fail clock_tree: 2 changes: spare_g26_dff_scan (was on spare_g26_tie_lo.L, is on clkbuf_leaf_226_net8689.Y), spare_g27_dff_scan (was on spare_g27_tie_lo.L, is on clkbuf_leaf_226_net8689.Y)
    fail listed: 1 frozen.except names that match no change: clknet_leaf_226_net8689

and its goal still bounded ``nets_rerouted`` at the first plan's 38, where the revised plan touches 41. ``except`` now names the two flops, with the leaf in its reason, and the goal is 41. Run again alone (``--only frozen,goals``)::

    pass clock_tree: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 2 changes
    pass nets_rerouted: 41 (at most 41)

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured, and goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, at most 0
   * - ``nets_rerouted``
     - 41: 14 new nets and 27 whose pins changed
     - 41, at most 41
   * - clock tree
     - leaf 226 gains the two flops
     - 2 changes, both excepted; every other sink and clock cell unchanged
   * - ports, pins, pin order, outline, placement, base layers, ``V7`` to ``M9``
     - unchanged
     - 0 changes each

Sign-off
========

The whole sign-off of release 1.4 ran in the working tree with ``--record``, on the layout of b499a73 and with the directed bench before its last four cases (81f9866), in about 2,460 s::

    PASS  bench        17 of 17 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 371 s
    FAIL  frozen       10 of 12 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 1005 s
    PASS  slack        84 of 84 items passed, 1015 s
    PASS  equiv        6 of 6 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  clocks       44 of 44 items passed, 2310 s
    FAIL  goals        8 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 146 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ost_pairs (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, record

The two failures were the configuration's, mended as above (c642ab5). The equivalence check proved all 10,065 registers' next states of the routed netlist equal to the patched RTL synthesized again, and the ``rtl`` check to the patched RTL, both with the two spare flops in place of ``second_due_q`` and ``settled_q``. Coverage is 98.9% of lines and 98.7% of branches, and 28 of 30 and 18 of 20 mutants are caught. Both planted faults were caught: an in-use input put back on its tie (``spare-check: FAIL in use: spare_g16_nor2``) and release 1.3's IDCODE planted in the patch (``pairs-equiv: FAIL, the routed netlist differs from the patched rtl``), which the equivalence job from reset decides with a difference at ``tdo``.

The release run was made in the clean checkout (below) at c642ab5, on the layout rebuilt there byte for byte, in about 2,930 s beside the CI run and the bench checks of the other releases::

    PASS  frozen       12 of 12 items passed, 898 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  bench        17 of 17 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 1238 s
    PASS  gatesim      24 of 24 items passed, 1565 s
    PASS  slack        84 of 84 items passed, 1586 s
    PASS  equiv        6 of 6 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 1712 s
    PASS  clocks       44 of 44 items passed, 2807 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 116 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_pairs: 31 passed; not applicable: antenna, rebuilt, levels

Its record check compared every figure with those that the working tree's run wrote to ``runs/signoff.csv`` from the same layout. It ran the directed bench with all its cases.

Worst slack per mode and corner, sign-off's:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps), release 1.4
     - release 1.3
     - hold SS / TT / FF (ps), release 1.4
     - release 1.3
   * - func, capture, bist
     - +48.3 / +204.4 / +288.8
     - +49.4 / +202.5 / +287.6
     - +30.7 / +20.4 / +12.2
     - +30.5 / +20.4 / +12.2
   * - shift
     - +4,054 / +4,378 / +4,551
     - +4,054 / +4,378 / +4,551
     - +30.7 / +20.4 / +12.2
     - +30.5 / +20.4 / +12.2

The worst setup path is ``exc_valid`` into the exchange link's ready register, whose clock is on leaf 226 and now arrives 2 to 3 ps later than the registers' mean from which the port budget counts.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - ``core_clk`` at the registers SS, FF: skew; mean latency (own check)
     - 48.4, 31.9 ps; 288.5, 178.2 ps over 9,844
     - 48.4, 31.8 ps; 288.6, 178.3 ps over 9,846
   * - leaf 226, its 24 other sinks SS, FF (flow)
     - 316.7, 171.6 ps on average
     - 319.3, 173.0 ps (+2.1 to +3.5, +1.0 to +2.1)
   * - port skew ``core_clk`` at SS (sign-off)
     - 17.39 ps
     - 17.42 ps
   * - cells placed, cell area, utilization
     - 61,948, 9,078.5 um2, 57.74%
     - the same cells in the same places
   * - spares free, groups complete, largest distance to a complete group
     - 843, 64, 48.0 um
     - 829, 61, 48.0 um (24.8 um to a group of the plan)
   * - wire length (sign-off)
     - 632,906 um
     - 633,230 um
   * - DRC (sign-off deck, router)
     - pass, 0
     - pass, 0
   * - static drop, own check at 1.25 times peak (VDD, VSS), BIST; sign-off
     - 2.19%, 1.77%, 1.72%; 2.42%
     - 2.19%, 1.77%, 1.72%; 2.43%
   * - power (typical, workload)
     - 90.949 mW
     - 90.955 mW
   * - timed and excepted endpoints
     - 88,558 and 15,850
     - 88,574 and 15,860
   * - flops behind a clock gate
     - 67.0%
     - 66.9% (the two new flops are ungated)

Own checks
==========

On release 1.4's layout in the working tree: ``spare-check`` (23 spares in use, every other spare and tie to the plan, the four planted faults fail), ``scan-check`` and ``scan-sim`` (above), ``xprop`` and ``xprop-placed`` with each select value (``13779 samples, 0 unknown``), ``ir-check`` (2.19% VDD and 1.77% VSS at 1.25 times peak, 1.72% and 1.35% in BIST group A, 1.10% and 1.20% in group B), ``check-floorplan``, ``clock-tree``, ``clock-gating``, ``svf`` (16 of 16 tests on release 1.4's routed netlist with IDCODE 0x30057001; 14 of 16 with the stuck bit, the stuck macro and its group; release 1.3's netlist fails the IDCODE test alone), ``views-check``, ``handoff-timing`` (within 1.22 ps of sign-off at SS and 0.93 ps at FF), ``signoff-paths``, ``pairs-equiv`` and ``pairs-bench``. Every one passed.

Clean checkout
==============

A clean checkout beside the lock was cloned at a39bdec with an empty build folder and pulled to 81f9866 and c642ab5 between stages: ``make`` 10 minutes, ``make eco`` 3, the spare stage 1, ``make ring`` 2, ``make pairs`` 2, then the hand-off views of releases 1.2, 1.3 and 1.4 and ``make 1g-views`` (14 minutes). Releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0 rebuilt there byte for byte as in the working tree: every ``final.def``, the synthesized netlists, and for 1.2, 1.3, 1.4 and 2.0 the hand-off netlist, LEF, Liberty, scan procedure and STIL, SVF, pin order and spare list that were compared. With the mended bench, the checks whose inputs changed were run again on the other releases: in the clean checkout, ``--only gatesim`` on the layouts of ``ost``, ``ost_tap``, ``ost_ring`` and ``ost_1g`` (24 of 24 each) and ``--only bench,coverage,mutants,gatesim`` for ``ost_spare`` (all pass); in the CI run, the function checks (lock, design, bench, coverage, mutants) of ``ost``, ``ost_tap``, ``ost_ring``, ``ost_pairs`` and ``ost_1g``.

CI in a fresh clone at c642ab5 with an empty ``HOME``, beside the release run: ``ci: 16 passed, 0 failed`` in about 26 minutes (18:38 to 19:04), over its aim of 20 minutes because five function checks now run side by side with a whole sign-off.

In the same clean checkout, at fb8084e, the whole sign-offs of releases 1.3, 1.2 and 1.1 on their layouts rebuilt there passed, each with its planted faults caught and its record 18 of 18, one after another after the release run::

    SIGNOFF PASS ost_ring: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ost_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ost_tap: 31 passed; not applicable: antenna, rebuilt, levels

Not run
=======

Whole sign-offs of ``signoff/ost.toml`` and ``ost_1g.toml`` were not run again in this session. Their layouts and netlists were rebuilt in the clean checkout and compared byte for byte with the working tree's (above), and the checks that read the changed bench (bench, coverage, mutants and gate-level runs) were run again on them. A pattern generator on the scan procedure, capture simulation, the typical corner in the hand-off views and any check of the fakeram views beyond their typical corner were not run, so SRAM timing and all power and drop figures are estimates.
