=======================================================================
018: releases 1.5 and 2.2, six faults at the ports and crossings mended
=======================================================================

Releases 1.5 and 2.2 are releases 1.4 and 2.1 with six faults at the ports and crossings mended in the RTL. The mends are one patch, ``mend/mends.patch``, applied after release 1.4's patches in both grades, since release 2.1's RTL is release 1.4's with the grade's clock and counters. Each release is laid out anew from synthesis in release 1.3's outline and pins by release 2.0's recipes, release 1.5 at 850 MHz (``make mend``, ``build/mend``) and release 2.2 at 1 GHz (``make 1g-mend``, ``build/1g_mend``), with release 1.2's spare-cell groups placed on each. The interface states every new rule in a paragraph that begins "In releases 1.5 and 2.2".

Test first
==========

``mend/tests.patch`` adds six tests to the main testbench, written from the interface by another hand than the RTL's. ``make mend-tests`` runs each alone at seed 1 on release 1.4 at 1.176 ns and on release 2.1's RTL at 1.000 ns (the reference model numbering orders by the older counter, ``+sequence_counter``), where each must fail, and on releases 1.5 and 2.2, where each must pass. The first failing line of each on release 1.4 (release 2.1 gives the same lines):

.. list-table::
   :header-rows: 1

   * - test
     - failures
     - first failing line
   * - ``index_hazards``
     - 151
     - ``exchange event ...1281e51d...01cc: expected 4128100019000000, seen f180000000001281`` (an ack one cycle behind the final fill of the order that held its exchange ID, ``ERROR DUPLICATE`` where ``ACKED`` is due)
   * - ``reset_answers``
     - 21
     - ``exchange event 6000...0b40...: expected f5b0000000000b40, seen 80b4000028000000`` (the reject of a cancel sent before a core reset closes the new order of the same handle, ``REJECTED`` where ``ERROR STALE`` is due)
   * - ``pair_between``
     - 101
     - ``client event 5000...0165 ...0209: expected f320000000000165, seen 312810000f000940`` (``REPLACE_SENT`` after the ``FILLED`` that closed the original)
   * - ``held_reject``
     - 16
     - ``client event ...0103: expected 1d1cb00006000103, seen f200000002000103 (refused without a close in its window)`` (``ERROR SET_FULL`` right after ``REPLACE_REJECTED`` of a held original)
   * - ``tap_pause_ir``
     - 8
     - ``IR scan of 0001 paused after 0 shifts: tdo bit 0 expected 1 from Capture-IR 0001, seen 0``
   * - ``ring_core_reset``
     - 5 (6 on release 2.1)
     - ``read of CLIENT_EVENTS with a core reset 0.3 ns after the ring node synchronized the acknowledge: expected 2a4300000018 (the count before the reset), seen 2a4300000000``

The main bench may now name several tests in one run (``+test=resets,reset_answers``), each from power-up, so it keeps the twelve runs that sign-off allows. A seventh test, ``ring_held_reset``, sends a ring access within two ring cycles of a core reset's assertion and expects it to be performed after the reset. It was added for a mutant of the sign-off's draw that the six left alive (101, the core reset's acknowledge term stuck at 1: ``expected 2a4300000000, seen 2a4300000005``).

Causes and mends
================

1. **Exchange index.** The free way or overflow entry was chosen and reserved in stage 1 from the valid bits as they stood, and drops decided in stages 2 to 5 reached the index a cycle after stage 5. An ack into a full set now waits in stage 1 until the exchange pipeline and any pending drop are empty (the set's fullness is registered as the event loads, so no stage-1 path grows), an ack that finds its ID live keeps its reservation and is judged ``DUPLICATE`` in stage 5 only if the entry was not dropped meanwhile, and fills and acks wait behind an ack of their set in stage 2 or an unresolved duplicate.
2. **Sequence numbers.** A core reset restarted the counter, so the first order in a slot after the reset took the handle of the order that the slot held before it. Bit 5 is now an epoch that changes when the record initialisation after a core reset or BIST run ends, kept through the reset and cleared only with all three resets low (``u_power_reset``). This mend is bounded. An exact one needs each slot's last number when a new order takes the slot: read from the records by every new order it cut the workload to 1.378 events per cycle (1.421 with a forwarding buffer of 15), and held in flops it takes 6,144 of them.
3. **Cancel-replace.** The pair was judged at its first beat and reported with its second. Exchange events on the original now wait in exchange stage 3 from the first beat's lookup until the second beat has been applied, so the pair's report leaves first.
4. **Restore.** A held original was freed by the restore event several cycles after its ``REPLACE_REJECTED`` report. A new order in the original's set now waits in client stage 1 until the restore is applied.
5. **TAP.** ``tdo`` took bit 0 of the data shift register in Exit1-IR, Pause-IR and Exit2-IR. It now takes the instruction stage in all five IR scan states.
6. **Register file.** A core reset cleared the acknowledge while the ring's request was high, so the read register reloaded while the ring node sampled it and the request was performed again. The reset now keeps a raised acknowledge until the request falls.

Layouts
=======

Both layouts ran at 8 threads from synthesis, in about eight minutes each to the spare cells' GDS, and gave the same figures when run again. The flow's own timer (extracted wires, SS functional mode):

.. list-table::
   :header-rows: 1

   * - release
     - synthesized cells
     - routed cells with spares
     - setup / hold SS / hold FF (ps)
     - global route
     - detailed route
     - area
   * - 1.5
     - 48,802
     - 63,356
     - +26.0 / +33.0 / +11.6
     - 33 edges over the adjusted capacity, none over the capacity
     - 0 violations
     - 21,224 um2 (58%)
   * - 2.2
     - 47,753
     - 62,600
     - +15.3 / +30.7 / +10.8
     - 42 edges over the adjusted capacity, none over the capacity
     - 0 violations
     - 21,316 um2 (58%)

.. image:: 018-release-1.5.png

.. image:: 018-release-2.2.png

Sign-off
========

Whole runs with ``--record`` (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``signoff/ost_mend.toml``)
     - release 2.2 (``signoff/ost_1g_mend.toml``)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup SS / TT / FF (ps)
     - +64.8 / +226.9 / +306.2
     - +36.3 / +177.4 / +242.6
   * - hold SS / TT / FF (ps)
     - +39.1 / +23.2 / +12.7
     - +33.0 / +19.5 / +12.8
   * - static drop (sign-off's check)
     - 2.16% VDD, 2.17% VSS
     - 2.78% VDD, 2.93% VSS
   * - power at the workload, TT
     - 90.6 mW
     - 107.5 mW
   * - workload, fill, BIST
     - 1.512 events per cycle, 7 cycles, 10,298 cycles
     - 1.52 events per cycle, 7 cycles, 10,310 cycles
   * - mutants (all, control)
     - 27 of 30 (one proved equivalent), 17 of 20
     - 26 of 30 (one proved equivalent), 17 of 20

Excerpt of release 1.5's whole run at 3fe73e3::

    PASS  frozen       4 of 4 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 626 s
    PASS  slack        84 of 84 items passed, 725 s
    PASS  bench        17 of 17 items passed, 796 s
    PASS  mutants      2 of 2 items passed, 1227 s
    PASS  ir           2 of 2 items passed, 1409 s
    SIGNOFF PASS ost_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of release 2.2's::

    PASS  frozen       4 of 4 items passed, 226 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  bench        17 of 17 items passed, 638 s
    PASS  slack        84 of 84 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  ir           2 of 2 items passed, 1477 s
    SIGNOFF PASS ost_1g_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.2's first whole run failed coverage and mutants on ``pairs_tb`` alone (see below), and its second passed, before ``ring_held_reset`` was added.

Release 2.2's worst setup path runs from ``rpt_ready`` into ``u_report_formatter.out_data``, release 1.5's from ``rpt_ready`` into the formatter's count. The frozen check holds release 1.3's ports, pins, pin order and outline in both.

The survivors of release 1.5's draw are the scan bypass select of ``u_power_reset`` (no change with ``scan_mode`` low), the clock of one forwarding-buffer gate (a half-cycle shift that zero-delay simulation cannot show), the reset term of ``insert_overflow_q`` (it can carry one pulse into the reset, where nothing reads it), the ring node's copy of the same response, and two client-pipeline terms of the pair tracking (``older_found`` and ``s1_issue``), which a probe over every run found equal to the original. Release 2.2's draw leaves the same ones alive, and also a stage-2 hit term of the exchange index (``set_q == lookup_set`` stuck at 1 in ``lookup_hit``), which no test was written for. The bench never reaches the window in which a second cancel-replace's lookup overtakes the older pair (``older_hold`` forced low passes every run).

Own checks
==========

``make mend-checks`` and ``make 1g-mend-checks`` pass on the two layouts: the spare check (71 groups, largest distance 24.68 um on release 1.5 and 29.32 um on release 2.2 against 30 um), the chains (16 chains of 630 to 631 flops in each, 2 lockups, 28 flops off the chains), the shift simulation (10 loads, 101,163 bits, no error, in each), the four-state reset check for each select value, the drop check (release 1.5: 1.91% VDD and 1.88% VSS at 1.25 times peak, 1.50% and 1.45% in BIST group A; release 2.2: 2.53% and 2.60%, 1.99% and 1.98%), the floorplan rules, the clock trees (``core_clk`` skew at SS 53.5 ps on release 1.5 and 37.4 ps on release 2.2), the clock gating (release 2.2: 62.0% of flops, release 1.5: 67.1%), the SLVT share (release 2.2: 4.3%), the SVF replay with the IDCODE test (release 1.2's netlist fails the IDCODE test alone), the views read back and the hand-off timing.

Throughput across seeds
=======================

The workload run at seeds 1 to 20, in the simulator:

.. list-table::
   :header-rows: 1

   * - RTL
     - events per cycle, least to most
     - mean
     - seeds below 1.5
   * - release 1.4, 1.176 ns
     - 1.490 to 1.551
     - 1.523
     - 1
   * - release 1.5, 1.176 ns
     - 1.495 to 1.546
     - 1.516
     - 1
   * - release 2.1, 1.000 ns
     - 1.493 to 1.549
     - 1.526
     - 1
   * - release 2.2, 1.000 ns
     - 1.498 to 1.549
     - 1.518
     - 1

Most of the loss is the full-set acks' wait, about 190 cycles of the 12,000-cycle run. A monitor at the ports in the resets test saw the links reopen 259 cycles after ``core_rst_n`` was released in each of four resets, on both releases.

What failed on the way
======================

* ``pairs_tb`` (an extra bench) kept the model's epoch guard set after a BIST run, so its coverage and mutant runs failed on sequence numbers in release 2.2's first whole run (``expected 10940000280001e1, seen 10960000280001e1``). It now clears the guard when the links open, and the second run passed.
* The SVF generator reads the run's cycle figures from the interface's Memory BIST text, and the first rewording of that text left it without them (``bist_svf: FAIL ... lacks run cycles``). The text keeps them, and the SVF is byte for byte as before.
* The scan procedure could not read ``u_power_reset``, whose input is an expression. It now takes one.
* The hand-off timing check counted the reference register's offset with setup's sign for hold, and judged a compensated port path alone. Release 1.5's views failed at SS hold (37.16 against 39.12 ps) on an input path that sign-off counts 6.66 ps later. With both mended they pass at 0.00 apart.
* ``PINS_DEF`` given on make's command line reached release 1.0's stages, which the spare views rebuild, and stopped them. The grade's settings now take it from ``G1_PINS_DEF``.

CI
==

``.ci/run`` on a fresh clone at 3fe73e3 with an empty HOME, beside a whole sign-off, took 17.4 minutes and ended ``ci: passed 7 steps: ci-mend-function ci-1g-mend-function 1g-equiv mend-tests spare-check-cases mend-placed-checks mend-equiv-layout``, with each of the six tests failing on releases 1.4 and 2.1 and passing on releases 1.5 and 2.2.

Not run
=======

No release run (``--release``) of either configuration was made in this run, and no clean checkout rebuilt the two layouts. The mends have no formal proof of their own: the routed netlists are proven equal to the synthesized ones and those to the patched RTL by sign-off's equivalence check, and the mends' behaviour rests on the tests above. The closing and BIST cycle counts of the interface were not measured again.
