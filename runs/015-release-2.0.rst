=======================================
015: release 2.0, the 1 GHz grade
=======================================

Release 2.0 is release 1.3 at 1 GHz: ``core_clk`` at 1.000 ns, laid out anew from synthesis in release 1.3's outline and pins, with release 1.2's spare-cell groups placed on the routed layout by release 1.2's stage (*Jewelwing-OST plan*, Release 2.0). ``make 1g`` built it from the working tree at 4801074 (the RTL and flow of the release), and a clean checkout at 9198d88 rebuilt the same DEF, GDS and hand-off views byte for byte. The release run was made in a clean checkout rebuilt on a replaced machine (below). The trial with release 1.3's RTL unchanged is run 014.

RTL changes
===========

Two patches follow release 1.3's, after ``grade/clock_1g.patch`` (the clock in ``design.json``):

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - registers
     - what it gained
   * - ``grade/counters.patch``
     - the register file's counters add an amount from the formatter's output register and take the transfer (``rpt_valid`` and ``rpt_ready``) last
     - all kept; ``make 1g-equiv`` proves the netlist of release 1.3 with this patch alone equal to release 1.3's RTL (EQUIVALENT)
     - ``rpt_ready`` into the counters: +32.7 ps through 19 levels on run 014's routed layout, +78.9 ps through 7 levels on release 2.0's (``make endpoint-classes`` with ``CLASSES_FROM=rpt_ready``); they left the worst paths, where the formatter's output register now stands
   * - ``grade/link_pairs.patch``
     - the client link holds off a BIST hold until the second beat of a cancel-replace whose first beat it took has come in
     - one added (``second_due_q``); the locked testbench and the reference model stand for it
     - the locked bench's ``bist_fault`` test at 1.000 ns fails on release 1.3's RTL (three errors, design review G14) and passes with it

The second change was not planned. The locked bench run at the grade's period (sign-off passes ``+period_ns=1``) failed on release 1.3's RTL::

    BENCH ERROR at cycle 60636 (60636000 ps): client event 50000000c755dfedc1e43800001e888f 00064e0022752f12c18d7600001e92ca: expected f3200000001e888f, seen 31f170064e000116 (mismatch)
    BENCH ERROR at cycle 60637 (60637000 ps): client event 00042b003fd35a17c1455300002043ed ...: expected 116570042b2043ed, seen 116580042b2043ed (sequence number)

The BIST run began in the cycle after the client link took the first beat of a cancel-replace, so the second beat waited behind the hold. The run forgot every order, and the second beat then met the first beat's lookup of an order that no longer existed and made a new order of it, which the model, forgetting at the reopening, had refused. A probe on the link showed the first beat taken in the cycle that the hold rose. The same fault shows at 1.176 ns with five of 30 seeds of the bench's generator, so releases 1.0 to 1.3 carry it. With the change every bench test passes at both periods.

A sweep of the bench's own seeds (``+seed=1`` to ``30``, all 12 tests, both periods, Verilator with the sign-off's options) gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - at 1.176 ns
     - at 1.000 ns
   * - release 1.3
     - 10 of 360 runs fail: split cancel-replace (7, five seeds), the bench's reset test stopping on its order's sequence 0 (2), a stale answer reported as a state error (1)
     - 8 of 360 fail: split cancel-replace (6), reset test on sequence 0 (1), state error (1)
   * - release 2.0
     - 3 of 360 fail: reset test on sequence 0 (2), state error (1)
     - 2 of 360 fail: reset test on sequence 0 (1), state error (1)

The state error is the known limit of the README (a stale answer in the cycles after its slot is reserved again). The reset test's own check refuses an order of sequence 0, which the bench's generator gives with some seeds. Sign-off runs the bench's default seed, with which every test passes.

Placement and layout
====================

.. list-table::
   :header-rows: 1

   * - stage
     - trial, run 014
     - counters alone
     - release 2.0
   * - synthesis: cells, area (um2)
     - 47,825, 18,762
     - 48,308, 18,781
     - 47,839, 18,773
   * - placed, ideal clocks, SS (ps)
     - -108.8 (no setup repair)
     - +26.1
     - +17.6
   * - clock tree, after repair, SS (ps)
     - -4.8
     - +1.0
     - -2.7 (one endpoint)
   * - routed, extracted, SS (ps)
     - +18.2
     - +26.4
     - +20.4, then +20.3 with the spare cells
   * - hold at SS / FF after routing (ps)
     - +33.3 / +10.6
     - +31.3 / +9.8
     - +31.8 / +11.1
   * - SLVT at routing
     - 6.2%
     - 3.5%
     - 3.3%

The placed slack met the aim of 5% of the period at the first attempt, so no other attempt was made. The macros keep release 1.0's places and the pins are copied from release 1.3's layout. The repair at global route took release 2.0 from -24.5 ps to +7.1 ps, and its hold repair added 1,706 buffers. The scripted ECO stage found nothing to mend (``eco: routed setup 20.4, hold 11.1, 0 slew and 0 capacitance violations``). The router finished with no violation and the global route with no edge over its capacity (62 edges over the adjusted capacity, all with free tracks). The spare stage added 994 cells in 71 groups and routed their 142 tie nets with no violation.

Setup endpoints by class on the routed layout (``make endpoint-classes``, the flow's extraction, SS, functional mode); none fails:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ps)
     - path (levels)
   * - input port
     - +20.4
     - ``rpt_ready`` to ``u_report_formatter.out_data[81]`` (10)
   * - output port
     - +71.9
     - ``u_report_formatter.out_data[115]`` to ``rpt_data[115]`` (4)
   * - register to SRAM
     - +28.7
     - ``u_record_store.entry_valid[9]`` to record bank 3 ``wd_in[25]`` (14)
   * - SRAM to register
     - +32.0
     - exchange key bank 3 ``rd_out[54]`` to the exchange queue (15)
   * - register to register
     - +20.4
     - ``u_exchange_pipe.s1_data[10]`` to ``u_exchange_index.overflow_match_q[11]`` (13)

Sign-off
========

``make 1g-signoff SIGNOFF_FLAGS=--record`` in the working tree at ee689d2 (2,783 s): 29 checks passed and ``faults`` failed, because make echoed the command that holds the equivalence check's FAIL line, so sign-off found that line in the clean run too. The command was made silent (ce50cbc), and ``faults`` alone then passed 1 of 1 (648 s; the planted fault ends with the equivalence check's verdict INCONCLUSIVE at its 600 s budget, which the check counts as a failure). The runs in clean checkouts follow the excerpt.

::

    PASS  frozen       4 of 4 items passed, 424 s
    PASS  slack        84 of 84 items passed, 1122 s
    PASS  ir           2 of 2 items passed, 1419 s
    figures: bench_events_per_cycle=1.534 bench_fill_latency_cycles=7 bench_bist_cycles=10310 synth_cells=47826 ... power_mw=107.27 period_ns=1 setup_slack_ns=0.019994 hold_slack_ns=0.013058
    SIGNOFF FAIL ost_1g (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

Clean checkouts and the release run
-----------------------------------

The first clean checkout was cloned beside the lock at 9198d88, with an empty build folder. ``make``, ``make eco``, ``make spare`` and ``make ring`` rebuilt releases 1.0 to 1.3 as released (the same GDS apart from its dates, the same hand-off netlist, LEF, Liberty and SPEF apart from its date, pin order, scan procedure, SVF and spare list; the hand-off constraints of 1.0 to 1.2 name the ring inputs by the filter of run 013), and ``make 1g-views`` rebuilt release 2.0's DEF, GDS and hand-off views byte for byte as in the working tree. ``make 1g-signoff`` there: SIGNOFF PASS ost_1g, 31 passed, faults 1 of 1, record 18 of 18, and every own check passed (4,922 s). The release run started there was cut off when the machine stopped.

The machine was then replaced, with the same versions of every tool. A second clean checkout was built from an empty build folder at fc08b54: ``make`` 18 minutes, ``make eco`` 2, ``make spare`` 1, ``make ring`` 1 and ``make 1g-views`` 14 (8 threads). The earlier builds were lost with the machine, so this one was compared with them through its figures alone: the grade's ECO stage printed ``eco: routed setup 20.4, hold 11.1`` as before, and every figure of sign-off's record equals ``runs/signoff.csv`` to the digits printed (setup 0.019994 ns, hold 0.013058 ns, 47,826 synthesized cells, 107.27 mW). Sign-off's power check was run alone first (``--only power``, 688 s), so that the planted drop fault finds the per-instance power that it needs.

``signoff run signoff/ost_1g.toml --release`` at fc08b54 (3,381 s) failed on one planted fault::

    FAIL  faults       2 of 3 items passed, 653 s
            fail chain_order_swapped_in_shift: the command exited with 0 and did not print 'differs after load'
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL ost_1g (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The fault swaps two flops in the grade's chain description, but ``make 1g-scan-sim`` simulated the hand-off's scan procedure, which nothing wrote again, so the shift passed. Release 1.0's fault reaches its shift simulation because ``make scan-sim`` writes the procedure from the chain description first. The grade's target now does the same (1be8de1): on the clean layout the procedure that it writes equals the hand-off's byte for byte and the shift passes, and with the swap it fails at chain 5, positions 100 and 101 (``differs after load``, 4 errors in 100,684 bits). The whole sign-off runs no fault marked for release, so neither this fault nor the drop fault had run before.

``signoff run signoff/ost_1g.toml --release`` at 1be8de1, in the same checkout on the same layout (3,821 s), is the release run of release 2.0::

    PASS  frozen       4 of 4 items passed, 372 s
    PASS  slack        84 of 84 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1352 s
    PASS  faults       3 of 3 items passed, 666 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_1g: 31 passed; not applicable: antenna, rebuilt, levels

Each planted fault was caught by its own check: the counter that counts without the transfer by the equivalence check (``1g-equiv: FAIL, the netlist is not proven equal``), the single bump by the static drop (``ir-check: FAIL static drop over``) and the swapped pair by the shift simulation (``differs after load``). The frozen check found 0 changes in ports, pins, pin order and outline against release 1.3's ``final.def``; its other figures (10,281 cells added, 9,349 removed, 35,812 resized, 52,589 moved, 68,379 nets rerouted) are those of a new layout and have no bound.

``make 1g-checks`` then ran every own check on that layout in the same checkout (816 s, at 0859887, whose only change makes the target build release 1.2's hand-off views first: at 1be8de1 it had stopped at the SVF replay with ``svf: build/spare/handoff/ost.v missing``). All passed with the figures of the working tree: spare check 71 groups and 23.95 um, 16 chains of 627 to 628 flops with 2 lockups, scan shift 100,684 bits with no error, the four-state check, static drop 2.00% VDD and 2.24% VSS at 1.25 times peak and 1.60 / 1.81% and 1.51 / 1.49% in BIST groups A and B, floorplan, clock tree and gating (61.9%), SLVT share, the SVF replay 16 of 16 (with the stuck bit, macro 5 and group A fail; release 1.2's netlist fails the IDCODE test alone), views read back, and hand-off timing within 1.89 ps of sign-off's in every mode and corner.

Last, ``signoff run signoff/ost_1g.toml --record`` in the same checkout at 0859887 (4,025 s): SIGNOFF PASS ost_1g, 30 passed (faults 1 of 1; the two faults planted only at a release are left out), not applicable: antenna, rebuilt, levels, record. The 16 figures that it wrote to ``runs/signoff.csv`` left the file unchanged.

Worst slack per mode and corner, sign-off's, against release 1.3's whole run:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps), release 2.0
     - release 1.3
     - hold SS / TT / FF (ps), release 2.0
     - release 1.3
   * - func, capture, bist
     - +20.0 / +158.7 / +234.8
     - +49.4 / +202.5 / +287.6
     - +35.0 / +22.3 / +13.1
     - +30.5 / +20.4 / +12.2
   * - shift
     - +4,096 / +4,397 / +4,563
     - +4,054 / +4,378 / +4,551
     - +35.0 / +22.3 / +13.1
     - +30.5 / +20.4 / +12.2

The worst setup path in every mode but shift is ``exc_valid`` into the exchange link's clock gate (``u_spare_gate``): 218.8 ps of cells and wire after the 502 ps budget, with the gate's clock 146.4 ps ahead of the registers' mean, from which the budget counts. The next are ``rpt_ready`` into the formatter's output register (+30.5 ps, 11 levels). The worst hold path is a scan hop in the client queue (+13.1 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3
   * - cells (flow, with scan, trees, repair and spares)
     - 62,731
     - 61,948
   * - SLVT
     - 2,043 (3.3%)
     - 3.1%
   * - standard-cell area, utilization
     - 21,305 um2, 58%
     - 21,204 um2, 58%
   * - wire length
     - 641,592 um
     - 632,906 um
   * - power at TT, workload (sign-off)
     - 107.3 mW at 1 GHz, of it 1.73 mW leakage
     - 90.9 mW at 850 MHz, 1.73 mW leakage
   * - static drop, sign-off at the workload's power
     - 2.51% VDD, 2.60% VSS
     - 2.42%
   * - static drop, own check at 1.25 times peak
     - 2.00% VDD, 2.24% VSS
     - 2.19% VDD, 1.77% VSS
   * - static drop in BIST at 1 GHz, groups A and B
     - 1.60 / 1.81% and 1.51 / 1.49%
     - 1.72%
   * - ``core_clk`` skew at the registers, SS / FF
     - 49.9 / 35.0 ps
     - 48.4 / 31.9 ps
   * - flops behind a clock gate
     - 6,225 of 10,062 (61.9%)
     - 67.0%
   * - router violations, sign-off drc and routing
     - 0, pass
     - 0, pass

The grid stays release 1.0's, since every rail is within 3% at 1.25 times the 1 GHz peak. Fewer flops stand behind a clock gate because synthesis at 1.000 ns made fewer gates of four bits or more; no requirement sets the share.

Own checks
==========

``make 1g-checks`` on the final layout passed every check, each with its planted bad input failing as it must: spare check (71 groups, largest distance 23.95 um), chain structure (16 chains of 627 to 628 flops, 2 lockups, 26 flops off the chains), scan shift (100,684 bits over ten loads, no error), four-state reset check on the RTL, synthesized and placed netlists for each select value and failing with the select unknown, static drop, floorplan (52.3% at the start, 55.5% placed), clock tree and gating, SLVT share, the SVF replayed at 1.000 ns (16 of 16 with IDCODE 0x20057001; with the stuck bit exactly macro 5 and group A fail; release 1.2's netlist fails the IDCODE test alone), every view read back, hand-off timing within 1.89 ps of sign-off's in every mode and corner, and sign-off's worst paths. ``make 1g-equiv-layout`` proved the synthesized netlist equal to the grade's RTL and the placed netlist with scan equal to it. The LEF's 1,049 pins and the pin order file equal release 1.3's.

What would limit a faster grade
===============================

At 1.1 GHz every class loses 91 ps. The paths that would fail first are ports into logic: ``exc_valid`` into the link's clock gates, whose clock arrives early, and ``rpt_ready`` through the formatter's take and pick logic. The ring-to-core crossings are bound to one period, and the forwarding buffer's compare into the stage-4 records and the record banks had under 30 ps to spare here. A faster grade would register the link enables ahead of the clock gates, give the report link a skid stage, and compare the forwarding slots a stage earlier, each of which adds registers.

Not run: a pattern generator on the scan procedure, capture simulation, the typical corner in the hand-off views, and any check of the fakeram views beyond their typical corner, so SRAM timing and all power and drop figures are estimates.

.. image:: 015-layout.png
