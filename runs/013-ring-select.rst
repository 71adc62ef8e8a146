=====================================================
013: release 1.3, ring node select in the metal alone
=====================================================

The chip carries four instances of the block on one register ring, and every instance of releases 1.0 to 1.2 answers at node address 0x2A, so the first instance on the ring takes every request and the other three can never be reached. Release 1.3 adds a two-bit static input, ``ring_node_select``, which sets the address to 0x2A exclusive-or the select (0x2A, 0x2B, 0x28, 0x29), and moves the identification values to those of a metal revision: ``ID`` reads 0x4F535402 and the TAP IDCODE is 0x20057001. The change is made on release 1.2's routed database (run 012) in the metal layers alone, with nine of its spare cells, as planned in *Jewelwing-OST plan* (Ring node select) and reviewed in *Jewelwing-OST design review* (Release 1.3).

Test first
==========

``tb/ring_chain_tb.sv`` of the patch puts four instances on one ring, each ``ring_out`` into the next ``ring_in``, with selects 0 to 3. It reads ``ID`` and writes and reads ``CONTROL`` through each address, checks each instance's ``CONTROL`` and links afterwards, sends eleven frames for other addresses and with the response bit set that must pass unchanged, resets each instance's ring alone and sends a request in its first cycle out of reset, and reads each IDCODE through its TAP. On release 1.2's RTL, with the select left out (``RING_SELECT_ABSENT``), it fails with 58 errors, every one from the missing select (``make ring-bench``)::

    ring map: 2a to instance 0, 2b unanswered, 28 unanswered, 29 unanswered
    BENCH ERROR at 6650000 ps: read ID at address 2b: passed through all four instances unanswered, expected instance 1 (select 1)
    BENCH ERROR at 6775000 ps: read ID at address 28: passed through all four instances unanswered, expected instance 2 (select 2)
    BENCH ERROR at 7670000 ps: write CONTROL 1 at address 2b: passed through all four instances unanswered, expected instance 1 (select 1)
    BENCH ERROR at 8193000 ps: instance 1 after writing CONTROL at address 2b: cli_ready 1 exc_ready 1 with CONTROL 1
    BENCH FAIL read ID at address 2b: passed through all four instances unanswered, expected instance 1 (select 1) (58 failures)

Of the 58, 42 are accesses to 0x2B, 0x28 and 0x29 that no instance answered (three of them the requests after a ring reset), and 16 are link checks of instances 1 to 3, whose ``CONTROL`` writes never arrived. Everything at 0x2A, the IDCODEs, the passing frames and instance 0's ring reset pass. On release 1.3's RTL the same bench passes::

    ring map: 2a to instance 0, 2b to instance 1, 28 to instance 2, 29 to instance 3

The bench runs as an ``[[extra_bench]]`` of ``signoff/ost_ring.toml``, beside the main bench and the TAP update test, both patched for the new values and with the select tied to 0.

The change
==========

The netlist change follows the gates of release 1.2, found in its netlist and checked by equivalence against the patched RTL synthesized again. The address compare is an OR of mismatches, and bits 40 and 41 enter it at one input of an ``OR5`` and one of a ``NAND2``. Each of those two inputs is moved to an ``XOR2`` of the bit and its select bit. IDCODE bits 28 and 29 and ``ID`` bits 0 and 1 take their ``D`` through an ``XOR2`` with an existing net that is high only when that register loads the value (Capture-DR with IDCODE selected, and register number 0 through a spare inverter). ``eco/ring_cuts.tsv`` lists the six pins that move and ``eco/ring_spares.tsv`` the nine spares, and ``eco/ring.tcl`` checks that each pin and spare input is on the net that the tables give before it moves it.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - reads
     - drives
   * - ``spare_g72_xor2``
     - address bit 41 against select bit 1
     - ``net858``, ``eco_ring_select_1``
     - ``eco_ring_address_41`` (``_058919_/B``)
   * - ``spare_g73_xor2``
     - address bit 40 against select bit 0
     - ``net856``, ``eco_ring_select_0``
     - ``eco_ring_address_40`` (``_067323_/A``)
   * - ``spare_g76_buf_x2``, ``spare_g76_buf_x4``
     - port buffers of select bits 0 and 1
     - ``ring_node_select[0]``, ``[1]``
     - ``eco_ring_select_0``, ``eco_ring_select_1``
   * - ``spare_g26_xor2``, ``spare_g25_xor2``
     - IDCODE bits 28 and 29
     - ``_032139_`` and ``_032141_``, each with ``_032086_``
     - ``eco_ring_idcode_28``, ``eco_ring_idcode_29``
   * - ``spare_g74_inv_x1``
     - register number 0
     - ``_031064_``
     - ``eco_ring_register_0``
   * - ``spare_g74_xor2``, ``spare_g75_xor2``
     - ``ID`` bits 0 and 1
     - ``_031066_`` and ``_031074_``, each with ``eco_ring_register_0``
     - ``eco_ring_id_0``, ``eco_ring_id_1``

``make ring`` runs these steps, each with a database or file of its own in ``build/ring/pnr``:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``eco/ring.tcl``
     - on release 1.2's ``final.odb``: the two select ports, placed on the east edge north of ``ring_out_data[47]`` (M6 and M4), the six pins and nine spares rewired, and the wires of the 26 touched nets removed (``1_ring_edit.odb``, ``ring_nets.txt``); fails if a cell changed master, place or orientation
   * - ``eco/ring_route.tcl``
     - in a scratch session from ``1_ring_edit.def``, every other net with a wire (62,752 nets, 1,484,353 shapes) is made special wiring, so that the router cannot move it, and the 26 nets are routed globally and in detail (``2_ring_scratch.def``)
   * - ``eco/ring_splice.py``, ``eco/ring_final.tcl``
     - the 26 nets' wires go into the edited DEF (``2_ring_route.def``), which is read back into the final database with the spare gates marked do-not-touch again, then the GDS
   * - ``make ring-views``
     - the hand-off views in ``build/ring/handoff`` by release 1.0's recipe, with the spare list marked

The detailed router had no violation after its first pass, and the route of the 26 nets took six seconds. ``check_wiring`` found no fault in the final database. The whole stage takes about two minutes on 8 threads::

    ring: 62752 nets held with 1484353 shapes, 26 nets to route
    [INFO GRT-9011] Tightest area (166.4, 141.4) (168.7, 143.6) um: 30% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO DRT-0199]   Number of violations = 0.
    ring-splice: 26 nets take their wires from build/ring/pnr/2_ring_scratch.def
    ring: 0 wiring faults

The first route put the groups of the DEF's ``GROUPS`` section in reverse, because the final database was read from the spliced DEF. ``eco/ring_final.tcl`` now puts them back, and the final DEF differs from release 1.2's in the 26 nets and the two pins alone. The touched nets carried 281 um of wire in release 1.2 and carry 736 um in release 1.3, and the block's signal wire grew from 632,450 to 632,906 um (totals of the DEF's routed segments).

.. image:: 013-ring.png
   :width: 100%

.. image:: 013-tap.png
   :width: 60%

The pictures show only the 26 nets' wires, near the ring node and register file at the north edge (x 150 to 248 um, y 132 to 155 um) and near the TAP (x 76 to 104 um, y 44 to 62 um).

Spare check
===========

``make spare-check`` with ``SPARE_IN_USE=eco/ring_spares.tsv`` holds the nine spares to the table and every other spare and tie to the plan::

    read  in use: 9 spares of eco/ring_spares.tsv in 7 groups (spare_g25, spare_g26, spare_g72, spare_g73, spare_g74, spare_g75, spare_g76)
    pass  in use: spare_g72_xor2 (address bit 41 against select bit 1) reads A=net858 B=eco_ring_select_1, drives Y=eco_ring_address_41
    pass  inputs: 2186 planned input pins of free spares each on its group's spare_gNN_hi or _lo, driven by the group's tie alone
    pass  reach: largest distance 24.81 um from a standard cell of the core to its nearest group of the plan, limit 30 um (...; 71 groups, 7 of them with spares in use)
    note  reach: largest distance 47.98 um from a standard cell of the core to its nearest complete group, where a group with a spare in use is not complete (_067292_ at (221.751, 152.685) to spare_g65; 60954 cells, 64 complete groups), not bounded, as the plan's 30 um rule applies to release 1.2's placement

All nine ``in use`` lines pass. The reach counted over complete groups alone is 47.98 um, against 24.81 um in release 1.2, because groups 72 to 76 lie side by side along the north edge in the east. The same target plants a fault of its own, an in-use input put back on its tie, and the three of release 1.2, and each fails::

    FAIL  in use: spare_g72_xor2 (address bit 41 against select bit 1) reads A=net858 B=eco_ring_select_1, drives Y=eco_ring_address_41 (A on the tie net spare_g72_lo, not net858)

``make spare-check-cases`` runs four in-use faults on the small committed case (an input left on its tie, an input on another net, a free spare wired to a design net, an unused input floating), and CI runs it. The hand-off list ``ost_spares.tsv`` gains the column ``use`` and reads back against the DEF, and fails with a spare in use marked ``free``.

Frozen check
============

``signoff/ost_ring.toml`` freezes ports, pin shapes, pin order, outline, placement, base layers and clock tree against release 1.2's ``final.def``, with ``ring_node_select*`` under ``except``, and holds the wires, vias and fill of ``V7``, ``M8``, ``V8`` and ``M9``. Sign-off's ``layers`` names the layers that must not change. The first run of the frozen check alone named M1 to M7 and V1 to V6 there, as the layers that the change may touch, and failed on the change's own wires (``fail layer/M1: 24 changes: _031064_ (VIA12 new at 190.971 141.975), ...``). The layers that the change may touch are now what the configuration leaves out, and ``base_layers`` holds the cells' own::

    PASS  frozen       12 of 12 items passed, 335 s
            note: ports: frozen.except allows 2 changes
            note: pins: frozen.except allows 2 changes
            note: pin_order: frozen.except allows 2 changes

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured, and goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - 0, at most 0
   * - ``nets_rerouted``
     - 26: 11 new nets and 15 whose pins changed
     - 26, at most 26

No net beyond the plan was laid again, and no clock net is among the 26. The clock arrivals that sign-off measures moved by under 0.06 ps (``core_clk`` at SS from 287.409 to 287.410 ps, ``tck`` from 103.087 to 103.137 ps), through the coupling of the new wires. Because the router saw every other wire as fixed special wiring, the neighbours that release 1.2's insertion had moved (147 nets, four of them ``core_clk`` leaves) stay where they were.

Sign-off
========

The first whole sign-off of release 1.3 ran in the working tree at commit 0486cd2 with ``--record`` and took 2,567 s to its verdict::

    PASS  bench        17 of 17 items passed, 268 s
    PASS  frozen       12 of 12 items passed, 335 s
    PASS  rtl          6 of 6 items passed, 637 s
    PASS  equiv        6 of 6 items passed, 1114 s
    PASS  slack        84 of 84 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  clocks       44 of 44 items passed, 2417 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR faults       0 of 1 items passed, 128 s
            error ring_spare_input_on_tie: the command prints 'FAIL  in use: spare_g72_xor2' without the fault too
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ost_ring (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Every check but the planted fault passed. ``make spare-check`` plants its own faults, and one of them prints the line that the fault looked for, so the fault could not tell its planted layout from the clean one. It now looks for the check's verdict on the layout itself, ``spare-check: FAIL in use: spare_g72_xor2``, and a run of ``faults`` alone passed (``PASS  faults       1 of 1 items passed, 142 s``). The equivalence check proved the routed netlist, with its exclusive-or gates from spares, against release 1.3's patched RTL synthesized again, and the ``rtl`` check proved it against that RTL. The same four mutants survive as in releases 1.0 to 1.2.

The release run followed in a clean checkout beside the locked limits, cloned at 69cdff4 with an empty build folder. There ``make gds``, ``make scan-netlist``, ``make eco-views`` and ``make spare-views`` rebuilt releases 1.0 to 1.2 on 8 threads. Their GDS files are those handed off in runs 010 to 012 apart from the dates in the GDS headers, and release 1.1's and 1.2's hand-off netlists, LEF, Liberty, SPEF (past the date line), scan procedures, SVF and spare list are byte for byte the same. Only their hand-off constraints differ, where the ring inputs are now named by the filtered query. Pulled to 1369c94 and then 19eb33e, ``make ring ring-views`` built release 1.3 there, and its ``final.def``, ``final.v``, synthesized netlist and every hand-off view are byte for byte those of the working tree. At a3f04a7, ``signoff run signoff/ost_ring.toml --release`` took 2,660 s::

    PASS  frozen       12 of 12 items passed, 358 s
    PASS  slack        84 of 84 items passed, 1052 s
    PASS  equiv        6 of 6 items passed, 1112 s
    PASS  clocks       44 of 44 items passed, 2525 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 113 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_ring: 31 passed; not applicable: antenna, rebuilt, levels

The figures it compared were written to ``runs/signoff.csv`` by the first whole run, from the same layout.

In the same clean checkout, before the release run, the whole run of ``signoff/ost_spare.toml`` on release 1.2 passed at 02ed403 (about 2,410 s)::

    PASS  frozen       8 of 8 items passed, 397 s
    PASS  faults       1 of 1 items passed, 81 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_spare: 31 passed; not applicable: antenna, rebuilt, levels

After the release run the same clean checkout was pulled to 97d35d6, and the whole runs of the two other configurations passed on the layouts rebuilt there. ``signoff run signoff/ost_tap.toml`` took 2,317 s::

    PASS  frozen       6 of 6 items passed, 360 s
    PASS  faults       2 of 2 items passed, 14 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_tap: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/ost.toml`` took 2,031 s::

    PASS  faults       3 of 3 items passed, 26 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI ran on 97d35d6 in a fresh clone with an empty ``HOME`` (``ci: 12 passed, 0 failed``, 1,065 s, beside the release run), with the function checks of ``signoff/ost_ring.toml`` and the four-instance ring test on releases 1.2 and 1.3.

The project's own checks
========================

``make ring-checks`` ran every own check on release 1.3's layout after the whole run, and each passed and failed on its planted bad input:

.. list-table::
   :header-rows: 1

   * - check
     - result on release 1.3
   * - spare check with the spares in use
     - 9 of 9 in use as the table gives, the rest to the plan; 24.81 um to a group of the plan, 47.98 um to a complete group
   * - chain structure, scan shift
     - 16 chains of 622 to 628 flops, 2 lockups; 10 loads, 100,685 ``scan_out`` bits compared, 0 errors, with the select held at 0 in shift
   * - four-state reset check
     - RTL, synthesized and routed netlist, each with the select held at 0, 1, 2 and 3: 13,779 samples, 0 unknown (12 runs); the select driven unknown under a request fails (717 unknown on ``ring_out_valid``)
   * - static drop at 1.25 times peak, in BIST
     - 2.19% VDD, 1.77% VSS; 1.72% (the same as release 1.2)
   * - floorplan and scan targets
     - 1,047 signal pins on their interface's edge, the select on the east
   * - clock-tree and gating figures
     - ``core_clk`` skew 48.4 ps at SS and 31.9 ps at FF over 9,844 registers, 67.0% of flops behind a clock gate (the same as release 1.2)
   * - SVF replay with the IDCODE test
     - 16 of 16 on the routed netlist, the IDCODE test among them; with the stuck bit 14 pass and exactly macro 5 and group A fail; the same SVF on release 1.2's routed netlist fails the IDCODE test alone (``idcode bit 28 reads 1, expected 0``)
   * - views read back
     - LEF, GDS, netlist and Liberty at both corners, and the marked spare list: 0 failed
   * - hand-off timing
     - every mode at SS and FF within 0.94 ps of sign-off's setup and hold
   * - four-instance ring test
     - fails on release 1.2's RTL, passes on release 1.3's (``make ring-bench``)

The ring ports, timed in OpenSTA on the hand-off views at the slow corner, leave the chip most of the ring period: the latest ring input reaches its register 911 ps after the port, the select 752 ps after its port, and ``ring_out_data`` leaves 246 ps after the ring node's clock.

Before and after
================

Release 1.2's figures come from a whole run of ``signoff/ost_spare.toml`` on its layout rebuilt in a clean checkout this session, which passed (see below). Release 1.3's come from the first whole run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup SS, TT, FF (func, capture, bist)
     - +50.0, +202.5, +287.1 ps
     - +49.4, +202.5, +287.6 ps
   * - setup SS, TT, FF (shift)
     - +4,050, +4,376, +4,551 ps
     - +4,054, +4,378, +4,551 ps
   * - hold SS, TT, FF (every mode)
     - +30.5, +20.4, +12.2 ps
     - +30.5, +20.4, +12.2 ps
   * - ring compare at SS, through the ``OR5`` and ``NAND2`` inputs that moved (OpenSTA, hand-off views)
     - +1,640.1, +1,616.7 ps
     - +1,579.9, +1,533.4 ps
   * - ``core_clk`` skew at the registers SS, FF (own check)
     - 48.4, 31.9 ps
     - 48.4, 31.9 ps
   * - clock skew, port skew, clock slew at typical (sign-off)
     - 47.97, 17.39, 35.2 ps
     - 47.97, 17.39, 36.3 ps
   * - cells placed, cell area, utilization
     - 61,948, 9,078.5 um2, 57.74%
     - 61,948, 9,078.5 um2, 57.74%
   * - spares free
     - 852 in 71 complete groups
     - 843, 64 groups complete
   * - wire length, vias
     - 632,450 um, 730,405
     - 632,906 um, 730,531
   * - DRC (KLayout deck, router)
     - 0, 0
     - 0, 0
   * - static drop, own check at 1.25 times peak (VDD, VSS), BIST; sign-off
     - 2.19%, 1.77%, 1.72%; 2.42%
     - 2.19%, 1.77%, 1.72%; 2.42%
   * - power (typical, workload), leakage
     - 90.948 mW, 1.7285 mW
     - 90.949 mW, 1.7285 mW
   * - timed and excepted endpoints
     - 88,558 and 15,850
     - 88,558 and 15,850

The ring compare lost 60 and 83 ps through the new gates and their 35 to 80 um of wire, close to the plan's estimate of 50 ps, and keeps over 1.5 ns. Setup at SS lost 0.6 ps and the clock slew at typical rose by 1.0 ps. Both come from the extraction of the new wires beside existing ones, since no other wire moved.

Not run, and weaknesses
=======================

* No pattern generator was run. The chip's patterns must hold each instance's select at its tie value, and the six faults an instance at the select's port buffer and address gate cannot be tested there. The scan procedure holds the select at 0 in shift and leaves it free in capture.
* The four-state check fails with the select unknown under a request, as it must: the select is not registered, so the chip must tie it (integration notes).
* The spares and the pins that move were chosen from release 1.2's netlist and stand in ``eco/ring_spares.tsv`` and ``eco/ring_cuts.tsv`` by instance and net name. ``eco/ring.tcl`` checks that each named pin is on the named net before it moves it, so a release 1.2 built otherwise stops the stage, but the names would have to be found again.
* Sign-off's ``[frozen] layers`` names the layers that must keep their wires, not those that may change. The configuration therefore holds ``V7``, ``M8``, ``V8`` and ``M9``, and the base layers by ``base_layers``, and leaves M1 to M7 and V1 to V6 free, where the issue asked for the layers that the change may touch to be named.
* Counted over complete groups alone, the farthest standard cell is 47.98 um from a spare group (near ``u_ring_node`` in the north-east, where groups 72 to 76 were taken), against the plan's 30 um for release 1.2's placement. The check prints it and does not bound it.
* A ring reset of one instance drops the frames passing it, so on a ring of four it cuts the ring. The interface and the integration notes say so, and the four-instance bench checks it.
* ``eco/ring.mk`` repeats the shape of ``eco/spare.mk``'s view, sign-off and check rules (the duplicates tool lists the pair), since release 1.2's files are left as they were.
* The whole run of ``signoff/ost_spare.toml`` in the clean checkout ran at commit 02ed403, before ``shift.sdc`` named the ring inputs by the filter (3d555ec). The shift constraints that OpenSTA writes from both are the same line for line.
* Carried over: a simulation of capture, typical-only SRAM views (SRAM timing, power and drop are estimates), the SVF wait that assumes ``core_clk`` at 850 MHz, ``tdo`` on the rising edge, and the four mutants that survive.
