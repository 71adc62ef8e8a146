==============================================================
017: release 2.1, the 1 GHz grade keeps a cancel-replace whole
==============================================================

Release 2.1 is release 2.0 changed in the metal layers alone, so that the two beats of a cancel-replace fall on one side of the forgetting that ends a BIST run in the 1 GHz grade too, as release 1.4 does at 850 MHz (*Jewelwing-OST interface*, Cancel-replace across a BIST run). The client link takes a due second beat whatever its stream enable, the BIST sequencer sees a cleared start bit in its drain only once the drain is complete, and the block answers with identification values of the grade's own: ``ID`` 0x4F535412 and IDCODE 0xA0057001. The change is planned in *Jewelwing-OST plan* (Release 2.1) and reviewed in *Jewelwing-OST design review* (Release 2.1). ``make 1g-pairs`` builds it from release 2.0's routed database with its spare cells.

Test first
==========

Release 1.4's directed bench (``tb/pairs_tb.sv``, taken from ``eco/pairs.patch`` as released) is an extra bench of ``signoff/ost_1g_pairs.toml`` at ``+period_ns=1``. ``make 1g-pairs-bench`` runs it on release 2.0's and release 2.1's RTL at 1.000 ns and checks from the logs that every run was at that period::

    release 2.0: BENCH FAIL (19 failures), 19 BENCH ERROR lines printed
    BENCH ERROR at cycle 24840 (24840000 ps): cli_ready low with a second beat due and the skid buffer not full
    BENCH ERROR at cycle 25096 (25096000 ps): links reopened after a BIST run with a second beat due
    BENCH ERROR at cycle 25274 (25274000 ps): client event 4000000000000000c50000000000220d 000011000000fb5fc5000000000023e9: expected f32000000000220d, seen 303e100011003aa0
    BENCH ERROR at cycle 25279 (25279000 ps): abort in the drain: links reopened before the second beat
    release 2.1: run pairs: 84395 cycles, 163 reports, 21 BIST runs ended / BENCH PASS
    period 1.000 ns: 21 figures checked, 0 off

Release 2.0's 19 failures fall in four cases: an abort in the drain by the start bit (5), the start cleared and set again in the drain (4), ``trst_n`` in the drain (5) and the client stream enable cleared between the beats (5). In each the links reopen, or the report leaves inside the March, with a second beat due, and the beat then meets a stale first beat (``REPLACE_SENT`` where the order should be unknown). Its last error, the second beat never taken with the enable left clear, ends the run, so the bench's later cases (the enable set again in the March, the full skid buffer and ``trst_n`` in a held drain) did not run on release 2.0.

The seed sweep (``make 1g-pairs-sweep``: seeds 1 to 30, all 12 tests, 1.000 ns, Verilator with the sign-off's options, 25 s on 6 jobs):

.. list-table::
   :header-rows: 1

   * - RTL
     - runs failed
     - split cancel-replace
     - other
   * - release 2.0
     - 1 of 360
     - 0
     - 1, a stale answer of sequence 0 reported as a state error (``bist_fault`` seed 8), the known limit
   * - release 2.1
     - 0 of 360
     - 0
     - 0

The random tests never abort a run in its drain or clear the enable between the beats, so the sweep cannot show release 2.0's fault. The directed bench is the evidence for it.

The change
==========

The nets were found by their function in release 2.0's routed netlist and checked by equivalence. Three trial routes preceded the layout as released, each judged on the flow's timing and the equivalence proof:

* The enable term in one ``AO32`` in front of the ready register's ``AND5`` routed clean but left ``cli_data[125]`` into ``u_client_link.ready_q`` at -1.9 ps (+88.3 ps in release 2.0), since the next second-due state then passed two weak gates. The enable term now joins the hold term's ``OR2`` as (enable and not hold), which leaves that path as release 2.0 has it (+88.8 ps).
* One ``NOR2`` for ``settled`` with about 55 um of wire to both its uses, and one ``AO32`` onto the start's ten loads, left the count's decode into ``u_mbist.count_q[5]`` at +24.7 ps, as the plan's estimate of +24 ps had it. A ``NOR2`` for each use and an ``OAI22`` with an ``INVx4`` onto the loads give +115.3 ps.
* The first proof was unequal: ``_035579_``, an ``AND5`` of the count at 0 and four of the idle terms, is not the whole drain term. Synthesis had spread the core's idle over that gate and an ``AND4``, whose output ``_046104_`` is the term (count at 0 and idle) with three loads. With those three loads on ``settled`` and the flag's ``AO32`` reading ``_046104_``, both jobs are equivalent.

``grade/pairs_1g_spares.tsv`` gives the 11 spares and ``grade/pairs_1g_cuts.tsv`` the 11 pins that move. ``eco/pairs.tcl``, now shared with release 1.4 through its edit tag, checks each against the tables and the touched nets against ``grade/pairs_1g_nets.txt`` before it routes.

.. list-table::
   :header-rows: 1

   * - spares
     - function
     - slack of the output at SS, hold at FF (ps)
   * - ``spare_g27_ao32``
     - stream enable and no BIST hold, into the ready register's ``OR2``
     - +339.9, +107.2
   * - ``spare_g37_ao32``, ``spare_g37_dff_scan``
     - ``u_mbist.settled_q`` and its next state, chain 7
     - +298.5, +59.6 and +311.2, +36.9
   * - ``spare_g37_nor2``; ``spare_g26_nor2``
     - ``settled`` for the drain's three loads; for the start term
     - +361.3, +94.3; +142.5, +81.6
   * - ``spare_g26_oai22``, ``spare_g26_inv_x4``
     - the start as the sequencer sees it, onto the start's loads
     - +115.3, +55.4
   * - ``spare_g25_nor2``, ``spare_g25_xor2``
     - Capture-DR with ``IDCODE`` selected, IDCODE bit 31 (``tck``)
     - +19,424.7, +71.3
   * - ``spare_g74_inv_x1``, ``spare_g74_xor2``
     - the ``ID`` read select, ``ID`` bit 4
     - +101.8, +56.9

``make 1g-pairs`` takes under a minute on 8 threads::

    pairs_1g: 33 nets touched, as planned
    pairs_1g: 33 nets touched, 11 of them new
    pairs_1g: 510029 cells, none added, moved or changed
    pairs_1g: 63671 nets held with 1547986 shapes, 33 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    splice: 33 nets take their wires from build/1g_pairs/pnr/2_pairs_1g_scratch.def
    pairs_1g: 0 wiring faults

The flop joins ``core_clk`` leaf 198, whose 25 other sinks see their clock 0.5 to 5.4 ps later at SS and 0.0 to 4.0 ps later at FF (``eco/leaf_arrivals.tcl``, each corner in a session of its own). The flow's worst slacks on the routed layout equal release 2.0's: setup +20.2 ps at SS (+20.3), hold +31.8 ps at SS and +11.1 ps at FF. ``make 1g-pairs-equiv`` proves the routed netlist equal to the patched RTL synthesized again at 1.000 ns, register by register and from reset (both EQUIVALENT, about 40 s on 4 threads). With release 2.0's IDCODE planted in the patch, the job from reset ends NOT-EQUIVALENT with a difference at ``tdo`` and its run in ``difference.vcd``, a decided difference.

.. image:: 017-changed-nets.png
   :width: 80%

The picture shows only the 33 nets' wires around the BIST sequencer, the TAP and the client link, x 80 to 135 um and y 50 to 100 um; the ``ID`` bit's two gates, near (192, 142) um, lie outside it.

Scan
====

``eco/pairs_chain.py`` writes the chain description from release 2.0's with the flop added after ``u_mbist.wait_q[0]`` on chain 7 (627 to 628 flops), so the chains hold 627 to 628 flops, and the procedure and STIL are written again from it. ``make scan-check`` reads the chains from the routed netlist against the new procedure and passes, and ``make scan-sim`` shifts ten loads through every chain of the routed netlist: ``scan shift: 10 loads, 100683 scan_out bits compared, 0 errors``. The scan hop into the flop keeps +36.9 ps of hold at FF in the functional mode on the flow's timer. The spare check counts 141 spare flops with their clocks tied off and lets the one in use stand on chain 7.

Frozen check
============

``signoff/ost_1g_pairs.toml`` freezes ports, pin shapes, pin order, outline, placement, base layers and the clock tree against release 2.0's ``final.def`` (``build/1g/spare``, with its spares) and holds the wires, vias and fill of ``V7``, ``M8``, ``V8`` and ``M9``. ``except`` names the one flop that leaves its tie for leaf 198, and the leaf stands in the reason.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - sign-off
   * - ports, pins, pin order, outline, placement, base layers, ``V7`` to ``M9``
     - no change
     - 0 changes each
   * - clock tree
     - ``spare_g37_dff_scan`` onto leaf 198
     - 0 changes beyond the one excepted
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 33 (goal: at most 33)
     - 33

Sign-off
========

The whole sign-off of release 2.1 ran in the working tree with ``--record`` at cdca39e (the layout of bcde54c), before the age-order bench joined the configuration, in about 3,080 s on 8 cores::

    PASS  frozen       12 of 12 items passed, 235 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 648 s
    PASS  coverage     3 of 3 items passed, 735 s
    PASS  bench        17 of 17 items passed, 750 s
    PASS  slack        84 of 84 items passed, 957 s
    PASS  gatesim      24 of 24 items passed, 1118 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  clocks       44 of 44 items passed, 2852 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 90 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ost_1g_pairs: 30 passed; not applicable: antenna, rebuilt, levels, record

The equivalence check proved the routed netlist equal to the patched RTL synthesized again, with the spare flop in place of ``settled_q``. Coverage is 98.9% of lines and 98.5% of branches, and 28 of 30 and 17 of 20 mutants are caught. The third surviving control mutant (108, and 104 of release 2.0's draw) drops the age order of forwarding entries 0 and 2 when both are taken in one cycle, which the benches at 1.000 ns never reach, although the reports show it. ``tb/age_order_tb.sv`` now reaches it: it fills entries 3 to 11 with cancels to one bank, takes a new order into entry 2 in the cycle that an ack takes entry 0, and reads both records back. It passes on the RTL of releases 2.1, 2.0 and 1.4, and with the mutant active fails twice (the ack reported stale, the cancel a state error, since both entries drained at once to the OR of their words). It is an extra bench of ``signoff/ost_1g_pairs.toml`` and ``signoff/ost_1g.toml`` from f7d3bbf. Both planted faults of the run were caught: an in-use input put back on its tie (``spare-check: FAIL in use: spare_g27_ao32``) and release 2.0's IDCODE in the patch (``1g-pairs-equiv: FAIL, the routed netlist differs from the patched rtl``), decided by the job from reset with a difference at ``tdo``. The third, a single bump under the static drop check, is planted at a release run alone.

Worst slack per mode and corner, sign-off's:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps), release 2.1
     - release 2.0
     - hold SS / TT / FF (ps), release 2.1
     - release 2.0
   * - func, capture, bist
     - +19.8 / +158.7 / +234.5
     - +20.0 / +158.7 / +234.8
     - +35.0 / +22.3 / +13.1
     - +35.0 / +22.3 / +13.1
   * - shift
     - +4,096 / +4,397 / +4,563
     - +4,096 / +4,397 / +4,563
     - +35.0 / +22.3 / +13.1
     - +35.0 / +22.3 / +13.1

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - ``core_clk`` at the registers SS, FF: skew; mean latency (own check)
     - 49.9, 35.0 ps; 297.4, 183.9 ps over 9,845
     - 49.9, 35.0 ps; 297.4, 183.9 ps over 9,846
   * - leaf 198, its 25 other sinks at SS, FF (flow)
     - 25 sinks
     - +0.5 to +5.4 ps, +0.0 to +4.0 ps later; 26 sinks
   * - port skew ``core_clk`` at SS (sign-off)
     - 23.29 ps
     - 23.31 ps
   * - cells placed, cell area
     - 62,731 (994 spares and ties), 9,179.1 um2
     - the same cells in the same places
   * - spares free, groups complete, largest distance to a complete group
     - 994 cells, 71, 23.95 um
     - 983 cells, 66, 39.04 um (23.95 um to a group of the plan)
   * - wire length (sign-off)
     - 641,593 um
     - 641,771 um
   * - DRC (sign-off deck, router)
     - pass, 0
     - pass, 0
   * - static drop, own check at 1.25 times peak (VDD, VSS), BIST groups A and B; sign-off
     - 2.00%, 2.24%, 1.60% and 1.81%, 1.51% and 1.49%; 2.60%
     - the same; 2.60%
   * - SLVT share
     - 3.3% (2,043 of 62,731)
     - 3.3% (the same cells)
   * - power (typical, workload)
     - 107.267 mW
     - 107.27 mW
   * - timed and excepted endpoints
     - 88,246 and 15,696
     - 88,254 and 15,700
   * - flops behind a clock gate (``core_clk``, all)
     - 63.2%, 61.9%
     - 63.2%, 61.9% (the new flop is ungated)

Own checks
==========

``make 1g-pairs-checks`` in the working tree, after its sign-off, passed every check, each of which also fails on its planted case:

* spare check: ``spare-check: PASS 71 groups, 994 cells, largest distance 23.95 um (limit 30 um), 11 spares in use, largest distance 39.04 um to a complete group``
* chains and scan shift: ``check chains: 16 chains of 627 to 628 flops, 2 lockups, 26 flops not scanned``, ``scan shift: 10 loads, 100683 scan_out bits compared, 0 errors``
* four-state reset check on the synthesized and the placed netlist with each select value 0 to 3: ``16055 samples, 0 unknown`` each
* static drop at 1.25 times the 1 GHz peak and in BIST: as in the table, all under 3%
* floorplan and scan targets (release 2.0's placed design, unchanged), clock-tree and gating figures, SLVT share 3.3%
* SVF replay at 1.000 ns: 16 of 16 on release 2.1's routed netlist, the stuck bit flags its macro alone (14 of 16, ``macro05_u_exc_key1_ram`` and ``group_a``), and release 2.0's netlist fails the IDCODE test alone (15 of 16, ``SVF FAIL idcode (1 of 32 tdo bits differ)``)
* views read back, and the hand-off constraints timed against sign-off within 0.88 ps (``handoff-timing: PASS func slow setup 19.84 ps against 19.80``)
* ``1g-pairs-equiv`` (both jobs EQUIVALENT) and ``1g-pairs-bench`` (PASS)

Clean checkout
==============

A clean checkout was cloned beside the lock at bcde54c with an empty build folder on 8 threads: ``make`` 6 minutes, ``make eco`` 1, the spare stage 1, ``make ring`` 1, ``make pairs`` 1, the views of releases 1.2 to 1.4 5, ``make 1g-views`` 9, ``make 1g-pairs`` 1 and ``make 1g-pairs-views`` 2. Releases 1.0 to 1.4, 2.0 and 2.1 came out as in the working tree: 58 files byte for byte (every ``final.def``, the synthesized netlists, and for releases 1.2 to 2.1 the hand-off netlist, LEF, Liberty, scan procedure, STIL, SVF, pin order and spare list) and 10 SPEF files equal but for their ``*DATE`` line. Release 1.4 rebuilt the same with the edit script and route recipe now shared with release 2.1. It was then brought to f04f138, which changes no input of a layout, and the patched copies were written again.

Sign-off's power check alone (``--only power``, its own ``--out``) gave the per-instance power that the planted drop fault needs. The release run there::

    PASS  frozen       12 of 12 items passed, 253 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  bench        17 of 17 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 238 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  slack        84 of 84 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 783 s
    PASS  clocks       44 of 44 items passed, 1672 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 82 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ost_1g_pairs: 31 passed; not applicable: antenna, rebuilt, levels

All three faults were caught: ``ir-check: FAIL static drop over`` (a single bump), ``1g-pairs-equiv: FAIL, the routed netlist differs from the patched rtl`` (release 2.0's IDCODE) and ``spare-check: FAIL in use: spare_g27_ao32``. At a release the mutants count the main bench alone: 28 of 30 and 16 of 20, with mutants 90 (``settled`` inverted in the start term) and 108 (the age order) alive there, although the directed and age-order benches catch both in the runs that count the extra benches. ``make 1g-pairs-checks`` then passed every own check there as in the working tree (the same spare, chain, shift, four-state, SVF, hand-off timing, equivalence and bench lines).

In the same checkout, one whole sign-off at a time after the release run: ``signoff/ost_1g.toml`` on release 2.0 SIGNOFF PASS (31 passed, faults 1 of 1, record 18 of 18; with the age-order bench its mutants are 28 of 30 and 18 of 20, mutant 104 now caught), and ``signoff/ost_pairs.toml`` on release 1.4 SIGNOFF PASS (31 passed, faults 2 of 2, record 18 of 18). The other configurations ran their bench and gate-level checks alone, each with its own ``--out``: ``ost``, ``ost_tap``, ``ost_spare`` and ``ost_ring`` pass 17 of 17 and 24 of 24 items each. Release 2.0's own planted equivalence fault (a report counter without its transfer) is still caught only when the proof runs out of its 600 s budget, in 630 s of the faults check; release 2.1's planted fault is decided.

CI
==

``.ci/run`` on a fresh clone of f04f138 with an empty HOME, with nothing else running, took 15 min 33 s on the 15 cores (150 min of CPU), 9.6 minutes of it in the six function checks side by side. Its last line now names what ran::

    ci: passed 18 steps: ci-function ci-eco-function ci-ring-function ci-pairs-function ci-1g-function ci-1g-pairs-function 1g-equiv eco-tap-rtl ring-bench pairs-bench 1g-pairs-bench spare-check-cases place gate check-floorplan scan-check equiv-layout early

Under the 20-minute aim, so no check was moved out. With the age-order bench, the function checks of releases 2.0 and 2.1 leave two control mutants alive each, the two listed since release 1.0 (the ring frame register and the stage-1 wait).

Not run
=======

* No STIL reader and no capture simulation of release 2.1's patterns, as for every release; the capture of the new flop was simulated by the reviewer alone.
* The chain-length test that tells release 1.3 from release 2.0 on a tester (*Jewelwing-OST integration*, Release 2.1) was neither run nor simulated.
* Timing of the new paths in the shift and capture modes was read from sign-off's whole reports alone (every mode passes); the flow's per-net slacks above are for the functional mode.
* The age-order bench was not added to the 850 MHz configurations, whose benches already catch that mutant, and no whole sign-off of ``signoff/ost.toml``, ``ost_tap.toml``, ``ost_spare.toml`` or ``ost_ring.toml`` ran this time (their bench and gate-level checks did).
