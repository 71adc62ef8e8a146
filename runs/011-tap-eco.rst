================================================
011: release 1.1, TAP update on the falling edge
================================================

Release 1.0 wrote the TAP's instruction register and the start and mask of ``BIST_CTRL`` on the rising edge of ``tck`` that enters Update-IR or Update-DR. IEEE 1149.1 writes them on the falling edge while the controller is in that state, and in Test-Logic-Reset. Release 1.1 makes that change as a functional ECO on the routed database of release 1.0 (runs 009 and 010), which ``make`` still rebuilds byte for byte from the frozen RTL.

The change
==========

``eco/tap_update.patch`` moves the three registers to ``negedge tck``, decodes the update from the present state in place of the next one, and adds the update test. ``make eco-src`` applies it to a copy of the RTL and testbench in ``build/eco/src``. ``make eco`` then runs these steps, each with a database or file of its own:

.. list-table::
   :header-rows: 1

   * - step
     - what it does
   * - ``eco-synth``
     - synthesizes the patched copy with the frozen netlist's script and settings
   * - ``eco/netlist_patch.py``
     - writes the fan-in of the 18 changed registers, up to other registers and ports, as a Tcl patch
   * - ``eco/chains.py``
     - takes the 13 mask flops off the chain description and moves seven flops into chain 5
   * - ``eco/tap.tcl``
     - on release 1.0's ``final.odb``: removes the fill, rewires 18 scan inputs, gives the mask flops their new cell in place, adds the 70 cells of the fan-in, removes the 30 gates that the old fan-in leaves without a load, legalizes the new cells with every other cell locked, and routes the touched nets globally again
   * - ``eco/route.tcl``, ``flow/finish.tcl``
     - detailed route of the touched nets, fill, final database, then the GDS

Synthesis of the patched copy gave 49,148 cells against 46,976 for the frozen RTL, because its timing optimization took another course through the whole design. Only the changed registers' fan-in is taken from it, and sign-off's equivalence check proves the ECO's layout equal to that whole netlist.

The instruction and start flops keep ``DFFASRHQNx1``, which has the asynchronous clear that ``trst_n`` needs, clocked through one ``INVx1`` on the ``tck`` leaf net that served most of them, as synthesis maps a falling-edge flop with a clear. The mask flops become ``DFFLQNx1`` in the place of their ``SDFHx1``. A falling-edge flop at the head of a chain would take ``scan_in`` at the falling edge, where the locked budget of half the shift period lets the tester change it, so the mask flops leave the chains as the other TAP registers did. Four flops from the end of chain 4 go to the head of chain 5, and the first three of chain 6 go ahead of chain 5's lockup latch, so the lengths stay within 1% (622 to 628). No cell moved for that.

Update test
===========

``tb/tap_update_tb.sv`` (in the patch) drives the TAP through the ports and checks an IR update followed at once by a DR scan, Update-DR leaving straight to Select-DR-Scan, a BIST start written by Update-DR with the links still open at the falling edge and closing within 12 core cycles after it, the results read back per macro, and a ``trst_n`` pulse between the rising edge into Update-DR and the falling edge, which must start no run and forget no order. ``tb/tap_update_probe.sv``, bound to the TAP in the team's own runs, compares the update registers with the interface document's table at every edge of ``tck``. ``make eco-tap-rtl`` and ``make eco-tap-bench`` run both. On release 1.0's RTL::

    BENCH ERROR at 14880000 ps: case c, links shut 14.500 ns before the falling edge in Update-DR
    BENCH ERROR at 36560000 ps: case d, links shut 5.356 ns after the rising edge that entered Update-DR
    BENCH ERROR at 36570000 ps: case d, fill after the TAP reset reported f3c0000000000042, the order was forgotten
    BENCH FAIL case c, links shut 14.500 ns before the falling edge in Update-DR (3 failures)
    ERROR: build/eco/src/tb/tap_update_probe.sv:38: tap_update_probe: rising tck edge into state d: instruction_q 0010, expected 0001 (violation 2)

On release 1.0's routed netlist the bench fails on the same cases (``links shut 14.490 ns before``), and on the ECO's RTL and routed netlist it passes (``case c: links shut 5.492 ns (4.7 core cycles) after the falling edge in Update-DR``, 5.502 ns on the netlist). Sign-off runs the bench as an extra bench of ``signoff/ost_tap.toml`` for coverage and mutants.

The twelve runs of the design's own bench are the same, but one of its tasks changed. ``bist_control`` returned at the falling edge in Update-DR and the link monitor took the links' closing a few cycles later for a reopen with events in flight, so the bist and resets runs failed on the patched RTL. The task now waits 20 core cycles after writing a start, and a run is timed from the write as before.

Frozen check
============

``signoff/ost_tap.toml`` freezes ports, pin shapes, pin order, outline and placement against release 1.0's ``final.def``, with the 30 removed gates listed under ``except``::

    PASS  frozen       6 of 6 items passed, 331 s
            note: placement: frozen.except allows 30 changes
    figures: cells_added=70 cells_removed=30 cells_resized=13 cells_moved=0 nets_rerouted=208

.. list-table::
   :header-rows: 1

   * - figure
     - value and goal
     - what it counts
   * - ``cells_added``
     - 70, at most 70
     - the fan-in of the 18 registers as synthesis wrote it: 45 inverters (39 on register outputs, 5 inside the logic and the clock inverter), 19 ``AO32x1`` enables and six gates of the state decode
   * - ``cells_removed``
     - 30, at most 30
     - gates of the old fan-in with no load left, 14 of them ``AO32x1`` enables; the rest of the old fan-in also serves other logic
   * - ``cells_resized``
     - 13, at most 13
     - the mask flops, ``SDFHx1`` to ``DFFLQNx1``
   * - ``cells_moved``
     - 0, at most 0
     - every cell but the new ones was locked while they were legalized
   * - ``nets_rerouted``
     - 208, at most 208
     - nets routed differently from release 1.0: the script took the wires off or created 172 nets whose pins changed (the new and old fan-in, 18 scan inputs, and every net of the mask flops, whose cell changed), and the detailed router laid neighbours again around them

The goals equal what this patch needs, so a rebuild that reaches further fails.

Sign-off
========

The whole sign-off of the ECO's layout, with ``--record``, took 2,040 s to its verdict (run in the working tree, ``make eco-signoff``)::

    PASS  bench        17 of 17 items passed, 288 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  slack        84 of 84 items passed, 921 s
    PASS  equiv        6 of 6 items passed, 1046 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 15 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ost_tap: 30 passed; not applicable: antenna, rebuilt, levels, record

The same four mutants survive as in release 1.0, none of them in the TAP. The release run followed from a clean checkout of commit 2a144e4 beside the locked limits, with an empty build folder: ``make eco`` rebuilt release 1.0 and the ECO (19 min at eight threads, beside another run), ``make eco-views`` the views, and ``signoff run signoff/ost_tap.toml --release`` took 2,239 s::

    PASS  frozen       6 of 6 items passed, 294 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_tap: 31 passed; not applicable: antenna, rebuilt, levels

That checkout's synthesized netlists, release 1.0's ``final.def`` and the ECO's ``final.def``, netlist, Liberty, constraints, LEF and scan procedure are byte for byte those of the working tree, and release 1.0's ``final.def`` and synthesized netlist equal those of run 010. Its GDS and SPEF differ only in their date records. ``make signoff`` of release 1.0 was then run again in the same checkout, pulled to commit 92f8d21 (later commits change own checks' scripts and records only, and no layout stage was remade), 3,022 s, exit 0::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 30 s
    SIGNOFF PASS ost: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every own check of release 1.0 passed after it, the hand-off timing among them with no ignored error (``handoff-timing: PASS func slow setup 47.74 ps against 48.06 (0.32 apart, 0.00 from the same reference register)``).

The first whole run stopped in coverage and mutants. Verilator could not compile the coverage build of the new testbench (``__Vfork_1__sync`` was not declared), which its ``fork ... join`` inside a task caused. The test now notes the falling edge in a process of its own and judges the links after the scan, and checks the same bound.

Own checks
==========

On the ECO's layout, ``make eco-checks``:

.. code-block:: text

    check chains: 16 chains of 622 to 628 flops, 2 lockups, 26 flops not scanned
    check chains: PASS
    scan shift: 10 loads, 100685 scan_out bits compared, 0 errors
    XPROP PASS                                     (patched RTL, ECO netlist, routed ECO netlist)
    peak     VDD       73.8     15.35    2.19  pass
    bist_a   VDD       39.5     12.04    1.72  pass
    pass  10035 of 10035 scan flops on a chain      (check_floorplan on the routed DEF)
    clock-gating: all 6737 of 10061 flops behind a clock gate (67.0%)
    SVF summary: 15 tests, 15 passed, 0 failed, 204.5 us replayed
    SVF summary: 15 tests, 13 passed, 2 failed, 204.5 us replayed   (stuck bit in u_exc_key1_ram)
    check_views lef: 0 failed                       (and gds, netlist and liberty at slow and fast)
    eco-tap-bench: PASS, the update test fails on release 1.0's layout and passes on the ECO's

Three of the project's checks had faults that the ECO showed and that release 1.0 did not reach:

* The four-state check named a design's files from the folder of its ``design.json``, not from the project's root as sign-off does, and found none of the ECO copy's.
* The floorplan check traced chains through buffers only, and stopped at the inverter pairs that repair leaves on scan paths of a routed layout. It now follows inverter pairs, as the chain check does, and gives the same result on release 1.0's placed and routed DEF.
* The clock-tree script took the falling edge's time from the clock's waveform in seconds, which left a falling-edge register's latency 20 ns too long. It now converts the time to the report's unit.

The hand-off timing then stood 2.00 ps of setup apart from sign-off in func, capture and bist at SS, against a tolerance of 1 ps. Sign-off had counted the ``core_clk`` budgets from ``u_exchange_pipe.s5_data[125]``, not from ``u_client_pipe.s4_data[30]`` as for release 1.0, and the hand-off SDC counts them from ``u_register_file.g_counter[2].high_next_q[6]`` in both releases. The ``core_clk`` tree and its registers are the same, and the two registers' late arrivals differ by 1.7 ps at SS, so sign-off's choice of the register nearest the mean turned on a small change in the extraction of the rerouted neighbourhood. Its choice was taken as given and not traced further. The check now reads sign-off's reference register from its constraints, shows the difference of the two registers' arrivals, and judges what is left::

    handoff-timing: PASS func slow setup 47.74 ps against 49.74 (2.00 apart, 0.00 from the same reference register), hold 30.62 ps against 30.62 (0.00 apart) (setup: sign-off counts core_clk from u_exchange_pipe.s5_data[125]$_DFF_P_/CLK, -2.00 ps)

CI
==

``.ci/run`` on a fresh clone of commit 92f8d21 with an empty ``HOME`` printed ``ci: 9 passed, 0 failed`` in 858 s. The function checks of release 1.0 and of the ECO's copy ran side by side (mutants 326 and 340 s), followed by the update test on both releases' RTL, the flow through placement, the placement gate, the floorplan and chain checks, the two-step equivalence and the early sign-off.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 009)
     - release 1.1 (run 011)
   * - setup SS, TT, FF (func, capture, bist)
     - +48.1, +202.5, +287.9 ps
     - +49.7, +204.4, +287.9 ps
   * - setup SS, TT, FF (shift)
     - +4,050, +4,376, +4,551 ps
     - +4,050, +4,376, +4,551 ps
   * - hold SS, TT, FF (every mode)
     - +30.6, +20.4, +12.2 ps
     - +30.6, +20.4, +12.2 ps
   * - worst ``tck`` setup, rise to fall, SS
     - none
     - +19,462 ps, ``u_tap.state_q[0]`` to ``u_tap.mask_q[12]``
   * - worst ``tck`` hold, rise to fall, FF
     - none
     - +20,016 ps, ``u_tap.ir_shift_q[2]`` to ``u_tap.instruction_q[2]``
   * - worst ``tck`` setup, fall to rise, SS
     - none
     - +19,372 ps, ``u_tap.instruction_q[2]`` to ``u_tap.tdo_q``
   * - worst ``tck`` hold, fall to rise, FF
     - none
     - +20,051 ps, ``u_tap.mask_q[12]`` to ``u_tap.dr_shift_q[12]``
   * - worst setup into the update registers, SS
     - +19,300 ps, ``tms`` to ``u_tap.mask_q[2]`` (rise to rise)
     - +19,462 ps (rise to fall)
   * - worst hold into the update registers, FF
     - +27.6 ps, ``u_tap.instruction_q[3]`` to itself
     - +42.0 ps, ``u_tap.start_q`` to itself (fall to fall)
   * - ``tck`` skew SS, FF
     - 4.7, 2.4 ps
     - 35.9, 17.9 ps (the five flops behind the clock inverter)
   * - cells placed (sign-off)
     - 60,914
     - 60,954
   * - cell area
     - 8,944.3 um2
     - 8,945.0 um2
   * - wire length
     - 631,605 um
     - 631,646 um
   * - DRC (KLayout deck, router)
     - 0, 0
     - 0, 0
   * - static drop, own check at 1.25 times peak (VDD, VSS), BIST
     - 2.19%, 1.77%, 1.72%
     - 2.19%, 1.77%, 1.72%
   * - static drop, sign-off
     - 2.42%
     - 2.42%
   * - power (typical, workload)
     - 90.95 mW
     - 90.95 mW
   * - BIST cycles (bench)
     - 10,281
     - 10,298
   * - timed and excepted endpoints
     - 88,610 and 15,886
     - 88,558 and 15,850

``make eco-tck-paths`` times both releases' hand-off views with the func constraints. The paths between the two edges have half the ``tck`` period, less the inverter and the tree, and no exception covers them. The 17 more BIST cycles are the half ``tck`` period by which the start now comes later. The bench times a run from the scan that writes it. ``make exceptions`` on the ECO's layout shows where the endpoints went. Every mode has 13 endpoints fewer, the enable pins of the mask flops' old scan cells. The update decode now reads the present state, not the next one, so ``tms`` no longer reaches the 18 update registers, and the two exceptions of ``shift.sdc`` on the functional inputs (lines 29 and 30) cover 1,558 endpoints in place of 1,576, which makes 36 excepted endpoints fewer. The exception on the mask (``crossings.sdc`` 15 and 16) still covers the same 13 endpoints, ``u_mbist.mask_q[*]/D``. Setup at SS and TT moved by 1.7 and 1.9 ps with sign-off's reference register (shown for SS above), on the same path.

.. image:: 011-tap-eco.png

The picture (``make eco-picture``) shows the TAP's part of the west half: the added cells in red, the mask flops with their new cell in blue, and the places of the removed gates as outlines.

Not run
=======

* A pattern generator on release 1.1's STIL file, and a simulation of capture.
* Global routing of the ECO wrote no congestion map of its own (it reroutes 172 nets incrementally), so the table gives no overflow.
