=======================================================================
019: releases 1.6 and 2.3, two faults that releases 1.5 and 2.2 left
=======================================================================

Releases 1.6 and 2.3 are releases 1.5 and 2.2 with two more faults mended in the RTL. The mends are one patch, ``mend/mends_1_6.patch``, applied after the patches of release 1.5 and of release 2.2, and each release has its own identification patch (``mend/release_1_6.patch``: ``ID`` 0x4F535405, IDCODE 0x50057001; ``mend/release_2_3.patch``: 0x4F535415, 0xD0057001). Each release is laid out anew from synthesis in release 1.3's outline and pins by release 2.0's recipes, release 1.6 at 850 MHz (``make mend``, ``build/mend``) and release 2.3 at 1 GHz (``make 1g-mend``, ``build/1g_mend``), with release 1.2's spare-cell groups placed on each. The RTL changes are commits eddb034 and 487e3f1, the tests commits 32b196c and bb1c5cc, and the simulator's random start for the counter without reset commit 37da145.

Test first
==========

``mend/tests_1_6.patch`` adds two tests to the main testbench, written from the interface and the fault report by another hand than the RTL's, and a third that measures the interface's cycle counts. The cancel ack of ``restore_order`` came from that hand too; the benches' later changes for the counter's numbering and for the interface's state-error allowance (below) were written with the RTL. ``make mend-tests`` runs each of the two alone at seed 1 on releases 1.5 (1.176 ns) and 2.2 (1.000 ns), where each must fail, and on releases 1.6 and 2.3 with the six tests of releases 1.5 and 2.2, where all must pass. The reference model now numbers orders by a counter that no reset restarts, learnt from the first ``ACCEPTED`` or ``REPLACE_SENT`` report, and the copies of releases 1.5 and 2.2 run it with ``+sequence_epoch``. On this run's machine ``make mend-tests`` ended with all 32 verdicts as expected.

.. list-table::
   :header-rows: 1

   * - test
     - failures on 1.5 / 2.2
     - failing lines on release 1.5 (release 2.2 gives the same, at its own cycles)
   * - ``restore_order``
     - 514 / 514
     - ``A in a way of S, overflow table full: reject of B at cycle 0, ack of N at cycle 1, the ack: expected ACKED (handle 0b95, quantity 12, detail 000000), seen ERROR OVERFLOW (code 8, key 0000000b95)`` and at the ports ``exchange event 0000000000000b95e51d000000001524: expected 40b950000c000000, seen f680000000000b95``. The ack fails with A in a way of S and the overflow table full or empty, in an overflow entry, and in an overflow entry kept live behind four parked originals, for the replace ack of N and for an ack that reuses A's exchange ID. The cancel ack fails as on the first mend below.
   * - ``forgotten_answers``
     - 106 / 106
     - ``reject of its cancel after two core resets, old handle 06e0, new handle 06e0: expected ERROR STALE (code 11, key 00000006e0), seen REJECTED (handle 06e0, quantity 40, detail 000000)``, and the same for the ack and the cancel ack, after two core resets, a core reset and a BIST run, a BIST run and a core reset, two BIST runs and one reset of all three ports. The uniqueness part fails too: ``new order 9 took handle 2dc1, as new order 0 did 9 new orders before``, and so on for new orders 9 to 63 of one slot.

On releases 1.6 and 2.3 as first mended (eddb034), which held only acks and replace acks behind a reject, ``restore_order`` with the cancel ack fails 98 times, every one the cancel ack at offsets 1 to 5, half of them by the model at the ports and half by the test's own check::

    A in a way of S, overflow table full: reject of B at cycle 0, cancel ack of A at cycle 1, ack of N at cycle 2,
    the cancel ack: expected ERROR STALE (code 10, key 0000002446), seen ERROR STATE (code 10, key 0000002446)

``cycle_counts`` (in the run ``+test=bist,cycle_counts``) passes on releases 1.5, 1.6, 2.2 and 2.3 with the counts that the interface states, counted as its Reset section now says (rising edges of ``core_clk`` after the event up to the first edge that samples the ready at its new level): the links reopen 260 cycles after ``core_rst_n`` is released at 0.1, 0.3, 0.5, 0.7 and 0.9 of a period after a rising edge, close 6 cycles after the falling edge of ``tck`` in Update-DR, and reopen 5,395 cycles after it for a run of group A or group B alone and 10,515 for both. Counted to the last edge that samples the old level the same runs give 259, 5, 5,394 and 10,514, so the interface now states its convention.

Causes and mends
================

1. **Ack behind a reject.** A reject frees a held original through the restore event that ``exchange_pipe`` sends back into its own stage 1 after the reject's stage 5, and the index frees the original's entry only when that event reaches stage 5. An ack waiting in stage 1 for a full set counted only stages 2 to 5 and the drops as pending, so it issued as the reject left stage 5, ahead of the restore. The exchange link's hold that keeps a second reject back while a reject is in flight (``reject_held``) now holds every event but a fill, until the reject has been applied and any restore that it sends has entered stage 1, where the restore already blocks the link. An ack then counts the restore among the pending updates and is judged after it has freed the entry. Events behind a held one wait with it on the link, so the stream keeps its order.

   The first form of the mend (commit eddb034) held acks and replace acks alone. A probe of the same window with other events behind the reject then found the same cause for answers: a cancel ack with the held original's handle 1 to 5 cycles behind the reject was judged on the original before the restore closed it, and reported ``ERROR STATE`` (``f4a...``) where the order of events gives ``ERROR STALE`` (``f5a...``), on release 1.5 and on that form alike, while from 6 cycles on it was ``STALE``. Fills gave ``ERROR UNKNOWN`` at every offset on both, because a fill meets a held original's released ID, or a restored original's record, with the same outcome before the restore as after it, so fills do not wait. The hold was widened to every event but a fill, and ``restore_order`` checks the cancel ack at offsets 1 to 8 too.
2. **Forgotten answers.** Release 1.5's epoch bit repeated after two forgettings and after a reset of all three ports in epoch 0, and its count of 32 halved the orders for which a handle stays unique. The sequence number is now a six-bit count of accepted new orders in a module of its own, ``sequence_counter``, with no reset, so a core reset, a BIST run or a reset of all three ports leaves it as it stands, and its power-up value is arbitrary. A slot's new order after any number of forgettings takes a handle that differs from those of the 63 new orders before it, so an answer to a forgotten order is ``STALE``. ``u_power_reset`` and the epoch are gone. The simulator starts the counter from a random value in two states (``SIM_RANDOM_START``); sign-off's runs start it at their simulator's reset values.

Layouts
=======

Both layouts ran at 8 threads from synthesis, in five to six minutes each to the spare cells' GDS. The layouts of the first mend (eddb034), which gave 48,629 and 49,282 synthesized cells and +14.9 and +21.3 ps of setup in the flow, came out the same on a replaced machine, and were not signed off whole. The flow's own timer (extracted wires, SS functional mode, after the spare cells):

.. list-table::
   :header-rows: 1

   * - release
     - synthesized cells
     - routed cells with spares
     - setup / hold SS / hold FF (ps)
     - global route
     - detailed route
     - area
   * - 1.6
     - 46,779
     - 61,033
     - +37.7 / +32.3 / +7.8
     - 58 edges over the adjusted capacity, none over the capacity
     - 0 violations
     - 21,137 um2 (58%)
   * - 2.3
     - 47,577
     - 62,170
     - +27.6 / +34.4 / +11.0
     - 25 edges over the adjusted capacity, none over the capacity
     - 0 violations
     - 21,221 um2 (58%)

.. image:: 019-release-1.6.png

.. image:: 019-release-2.3.png

Sign-off
========

Whole runs with ``--record`` at 26b6c4e (figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (``signoff/ost_mend.toml``)
     - release 2.3 (``signoff/ost_1g_mend.toml``)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup SS / TT / FF (ps)
     - +65.1 / +229.0 / +308.6
     - +43.9 / +179.1 / +246.8
   * - hold SS / TT / FF (ps)
     - +34.7 / +23.0 / +12.4
     - +38.2 / +23.5 / +12.6
   * - static drop (sign-off's check)
     - 2.14% VDD, 2.16% VSS
     - 2.51% VDD, 2.44% VSS
   * - power at the workload, TT
     - 90.8 mW
     - 107.1 mW
   * - workload, fill, BIST
     - 1.512 events per cycle, 7 cycles, 10,298 cycles
     - 1.52 events per cycle, 7 cycles, 10,310 cycles
   * - coverage, lines and branches
     - 98.5%, 98.6% (98.4% by the main bench alone)
     - 98.5%, 98.4% (98.3% by the main bench alone)
   * - mutants (all, control)
     - 27 of 30 (one proved equivalent), 17 of 20
     - 27 of 30 (one proved equivalent), 17 of 20

Excerpt of release 1.6's whole run::

    PASS  frozen       4 of 4 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 1261 s
    PASS  slack        84 of 84 items passed, 1503 s
    PASS  bench        17 of 17 items passed, 1718 s
    PASS  gatesim      24 of 24 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2100 s
    PASS  ir           2 of 2 items passed, 2272 s
    SIGNOFF PASS ost_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and of release 2.3's::

    PASS  frozen       4 of 4 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 1345 s
    PASS  bench        17 of 17 items passed, 1397 s
    PASS  slack        84 of 84 items passed, 1747 s
    PASS  mutants      2 of 2 items passed, 1964 s
    PASS  gatesim      24 of 24 items passed, 2294 s
    PASS  ir           2 of 2 items passed, 2634 s
    SIGNOFF PASS ost_1g_mend: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path of both runs from ``rpt_ready`` into ``u_report_formatter.out_data``. The frozen check holds release 1.3's ports, pins, pin order and outline in both. Both draws leave the same survivors: a stage-2 hit term of the exchange index (``set_q == lookup_set`` stuck at 1 in ``lookup_hold``), the clock of one forwarding-buffer gate, the reset term of ``insert_overflow_q``, the ring node's copy of the same response, and the two client-pipeline terms of the pair tracking (``older_found`` and ``s1_issue``) that release 1.5's draw also left.

Own checks
==========

``make mend-checks`` and ``make 1g-mend-checks`` pass on the two layouts: the spare check (71 groups, largest distance 24.14 um on release 1.6 and 24.19 um on release 2.3 against 30 um), the chains (16 chains of 630 to 631 flops in each, 2 lockups, 26 flops off the chains), the shift simulation (10 loads, 101,164 bits, no error, in each), the four-state reset check for each select value, the drop check (release 1.6: 1.79% VDD and 1.76% VSS at 1.25 times peak, 1.27% and 1.28% in BIST group A, 1.41% and 1.30% in group B; release 2.3: 1.97% and 2.06%, 1.48% and 1.37%, 1.55% and 1.62%), the floorplan rules (51.9% and 52.1% at the start, 55.0% and 55.3% placed), the clock trees (``core_clk`` skew at SS 41.7 ps on release 1.6 and 42.6 ps on release 2.3), the clock gating (release 1.6: 67.2% of flops, 68.7% of ``core_clk``; release 2.3: 62.1% and 63.5%), the SLVT share (3.2% and 4.5%), the SVF replay (the stuck macro flagged alone, and release 1.2's netlist failing the IDCODE test alone), the views read back and the hand-off timing (within 0.55 ps of sign-off at SS and FF).

CI
==

``.ci/run`` on a fresh clone at 26b6c4e with an empty HOME, beside release 2.3's whole sign-off, took 27.2 minutes and ended ``ci: passed 7 steps: ci-mend-function ci-1g-mend-function 1g-equiv mend-tests spare-check-cases mend-placed-checks mend-equiv-layout``. A run at 27fdfa3 failed the function checks on ``pairs_tb`` (see below), and one at 4b9eeba passed.

Throughput across seeds
=======================

The workload run at seeds 1 to 20, in the simulator, gives on release 1.6 at 1.176 ns 1.495 to 1.546 events per cycle (mean 1.516) and on release 2.3 at 1.000 ns 1.498 to 1.549 (mean 1.518), one seed below 1.5 in each, the same figures as releases 1.5 and 2.2 (run 018): the reject hold costs nothing in that workload. Seed 1 at 1.176 ns takes 11,759 cycles before and after the mend.

Weaknesses found
================

* With Verilator's random reset values, seeds 10 and 11 of the random start stop at 1 ns on the RTL assertion at ``record_store.sv`` line 171, which is gated by the reset and fires before the reset acts. It does so on release 1.5's RTL too. Sign-off's bench runs its own seed, which passes.
* The reference model frees a held original's exchange entry at its final fill and does not model the four-entry parking table, so ``restore_order`` checks the ack's outcome by directed expectations of its own.
* After a core reset in mid-traffic the first acceptance is checked only within a window of the model's numbering.
* ``forgotten_answers`` uses way 0 of its set, and its BIST runs select no macro.
* ``restore_order`` measures its offsets at the ports. The reject hold acts behind the link's skid buffer, so ``exc_ready`` stays high and the check that every offset from the earliest up to 8 was reached proves only that the beats crossed the port at those offsets. Were the earliest offset above 8, that check would check nothing.
* The main bench's allowance for a state error in place of a stale one is looser than the interface's four cycles: a new order into the answer's set in flight, or an acceptance into its slot in the last eight cycles.
* In four states, without the random start, the counter starts unknown and the model learns an unknown count, so sequence numbers go unchecked. The project's own simulator runs of the main bench (``make mend-tests``) set the random start (``SIM_RANDOM_START``), and the sign-off runs the bench in two states.
* The older ``resets`` test could misfire about once in 64 draws on release 1.6, whose counter starts anywhere; no run has shown it.

What failed on the way
======================

* The first sign-off of release 1.6's layout (``--only electrical,slack``) failed the electrical check on five pins of one net in every mode::

      fail slew/func/SS: 5 pins over; worst u_ring_reset.u_bypass/B1 0.4467 ns (at most 0.32), rebuffer756/A 0.4467 ns (at most 0.32)

  The net is ``scan_mode`` behind the reset synchronizers' bypass, where timing repair had left a size-1 inverter. The functional constraints hold ``scan_mode`` and ``scan_en`` at 0 by case analysis, so the flow's timer saw no slew there. The ECO stage now frees the ports named in ``ECO_FREE_PORTS`` while it counts slew and load violations and runs ``repair_design`` (``eco: routed setup 37.5, hold 7.8, 5 slew and 0 capacitance violations``, then ``eco: 5 nets touched``), and ``mend/mend.mk`` names ``scan_mode`` and ``scan_en`` for releases 1.6 and 2.3 alone, so that the older layouts rebuild as before. Release 2.3's stage found no violation there and its layout is unchanged.
* CI's coverage and mutant runs of both releases failed on ``pairs_tb``, an extra bench of release 1.4 that the sign-off runs too, in its held-drain case (``client event 0000090000036653c500000000007c55 ...: expected 13b3800009007c55, seen 13b3900009007c55``). A core reset dropped a cancel-replace whose new order the counter had already counted, and the bench kept the model's count from 0 and across resets. ``pairs_tb`` and ``age_order_tb`` now learn the count from the first acceptance and allow for new orders that a core reset cuts off, as the main bench does, and both pass with the counter started at a random value in the simulator. Before that they relied on the counter's power-up value being 0, as it is in the sign-off's bench runs.
* The next whole run of release 1.6 failed the gate-level runs on one item, ``races,pair_between`` (``exchange event 6000000000003d800000000000000000: expected f5b0000000003d80, seen f4b0000000003d80``), and the frozen check, which had no release 1.3 layout on this machine (``make ring`` builds it). The gate-level run starts the counter elsewhere than the RTL run, and the races test then sent its stale reject in the cycle before a new order took the reject's slot again with the neighbouring sequence number. The block reported ``ERROR STATE``, as the interface allows for a stale answer whose slot a new order has reserved in the last four cycles, and the model expected ``ERROR STALE`` alone. At RTL, 2 of 64 random counter starts failed the same way. The main bench now takes the state error there when a new order into the answer's set is in flight, or was accepted into its slot in the last eight cycles, and ``races,pair_between`` passes at 64 random starts on both releases.
* A whole sign-off of the first mend's layout of release 1.6 was started and stopped unfinished when the probe found the answer case, and no figure of it is used.

Not run
=======

No release run (``--release``) of either configuration was made, and no clean checkout rebuilt the two layouts; CI on a fresh clone built release 1.6's placement alone. The mends have no formal proof of their own: the routed netlists are proven equal to the synthesized ones, and those to the patched RTL, by sign-off's equivalence check, and the mends' behaviour rests on the tests above. The cycle counts were measured on the RTL alone. The plan's workload sends no reject, so the reject hold's cost in a stream with many rejects (up to about six cycles of the exchange link a reject) was not measured.
