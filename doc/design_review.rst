===========================
Jewelwing-OST design review
===========================

The plan was reviewed before design work by reviewers who had no part in it and who received only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show. A second review of the plan followed with six further cases (S1 to S6). Every row carries the test or run that covers it and its result, from the testbench runs at commit c4b3eab. The protocol models' own findings are described in the document *Jewelwing-OST protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - R1
     - Every ack read and wrote the single-port back-pointer bank, so the exchange pipeline took a bubble per ack and the planned mix reached only 1.04 to 1.12 events per cycle.
     - serious
     - Answers to the block's requests carry the order handle, so only fills and acks use the back-pointer bank. An ack into a set with no other live or reserved way writes the whole word at once. The exchange pipeline wins bank conflicts.
     - workload run (``events_per_cycle``): 1.515 at a forwarding depth of 12, passes (1.358 at depth 8, which was therefore raised)
   * - R2
     - The kit's SRAM model ORs each write into the old word. March C- fails its first r0 after a w1 on all 13 macros, and a reused key way holds the OR of two keys.
     - serious
     - Every simulation uses the project's own overwrite model of each macro, named in the sign-off configuration.
     - bist and bist_fault runs and the key-reuse case of the directed_index run: pass
   * - R3
     - SRAM outputs are valid for one cycle only. With ``rpt_ready`` low for 20 cycles, stage 4 wrote back a stale word, and a stage-3 conflict made stage 2 compare the next event's keys.
     - serious
     - Stage 2 registers into a two-entry skid. Stalls come from registered conditions at stages 1 and 3 only, and stages 4 to 6 never stall.
     - backpressure run and the bank-conflict case of the directed_records run: pass
   * - R4
     - The forwarding buffer was matched in stage 3, so a write leaving stage 5 in that cycle was missed. Two fills on one order lost the first fill's quantity.
     - serious
     - Stage 4 matches the buffer as it stands then, and this cycle's stage-5 results of both pipelines.
     - back-to-back fills across a conflict and an ack followed by a fill, in the directed_records run, pass; the pipeline model finds no fault
   * - R5
     - Exchange valid bits were set only in stage 5. A fill right after its own ack missed, and two acks to one set took the same way.
     - serious
     - Each pipeline reserves its free way in stage 1 and releases it when the insert is refused.
     - ack then fill then cancel ack, and two acks to one set back to back, in the directed_index run: pass
   * - R6
     - A write that overwrote a forwarding-buffer entry in the cycle that entry drained was lost when the entry was freed.
     - serious
     - A write that meets its entry's drain keeps the entry valid with the new data.
     - same-slot case timed to a drain in the directed_records run, pass; the pipeline model finds no fault
   * - R7
     - The forwarding buffer drained one entry a cycle against about 1.7 writes a cycle. New orders and fills all on bank 0 needed 9 and then 10 entries at a depth of 8.
     - serious
     - Every bank without a stage-3 read drains its own oldest entry each cycle. An entry is reserved when an event leaves stage 3.
     - new orders and fills all on one bank in the directed_records run, pass; the workload run peaks at 11 of 12 entries
   * - S1
     - About 1.5% of acks find their exchange set full. Stalling blocks the events that could free a way, and dropping the insert leaves later fills unresolved.
     - serious
     - A 16-entry overflow table, searched alongside the set. A full table gives an ``OVERFLOW`` error report without stalling.
     - ack into a full set and later fills, in the errors run: pass
   * - S2
     - The BIST start register needed ``tck`` to reset, so a start bit that powered up set could run BIST after every core reset and keep the links closed.
     - serious
     - The start register is cleared asynchronously by ``trst_n`` and is left off the scan chains.
     - powerup run with ``tck`` stopped: pass
   * - S3
     - A final fill freed a slot while a cancel or cancel-replace answer was outstanding. A new order took the slot, and the late reject restored or changed the new order.
     - serious
     - The final fill closes the order as ``FILLED_HELD`` and keeps its slot until the answer arrives.
     - fill racing an outstanding cancel and replace, in the races run: pass
   * - S4
     - A queued back-pointer write to a set overwrote a newer direct write to the same set, so later fills reached an old slot.
     - serious
     - A direct write cancels any queued write to its set, including one still being merged.
     - the ack, fill and ack sequence on one exchange set, in the races run: pass
   * - S5
     - A refused duplicate new order kept its reserved way until stage 5, so a cancel right behind it matched two ways.
     - serious
     - The duplicate releases its way in stage 2, and stage 2 qualifies hits with the current valid bits.
     - duplicate followed at once by a cancel, in the directed_index run: pass
   * - S6
     - After a core reset a late cancel ack matched a record that the block had forgotten, and cleared a newer order's exchange entry.
     - serious
     - After a core reset and after BIST every record is written closed before the links open, and answers check the slot's valid bit.
     - late answer after a core reset, in the resets run: pass

Release 1.3
===========

The plan's change for release 1.3 (*Jewelwing-OST plan*, Ring node select) was reviewed before the RTL and layout were changed, by a reviewer who had no part in it and who received only the requirements and the plan. The cases worked were the address of each select value on a ring of four, the compare's path at the slow corner with the spares' wire, the select in scan shift and capture, the four-state check, and what the chip must tie. The plan's address map, slack figures, capture logic of the IDCODE and ``ID`` bits and net count held in every case worked. The results in the last column come from run 013.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - Q1
     - The plan gave the chip no rule for the select. A forgotten tie leaves a spare buffer's input floating, so two instances can answer 0x2A and none 0x28, and a select that changes while the ring runs can match a frame in two nodes or none.
     - serious
     - The integration notes give each instance's select, address and tie cells, and require that the select is never left open, never driven by logic, and changed only with every instance's ``ring_rst_n`` asserted. The interface states that a frame with the response bit set is never taken.
     - four-instance bench (``ring_chain_tb``), every address answered by its own instance alone: pass, and fails on release 1.2's RTL
   * - Q2
     - ``ring_node_select`` had no port budget, so its path through the port buffer, 80 um of wire and the compare would go untimed.
     - moderate
     - The ring's input delays name every ring input but the clock and reset, so the select takes the ring budget of 2.5 ns with no exception.
     - sign-off ``sdc``, ``constrained`` and ``slack`` on release 1.3: pass, the select's path has 1,659 ps of slack at SS
   * - Q3
     - The test description is silent on the select. Capture patterns made with the select free fail on the instances tied to other values, and six faults an instance (buffer input and output, and the gate's select input, each stuck at the tie value) cannot be tested.
     - moderate
     - The integration notes require the chip's patterns to hold each instance's select at its tie value in shift and capture, and list the six faults an instance as untestable by design.
     - none in this project, since no pattern generator is run (listed in the README); the scan procedure holds the select in shift and the scan shift simulation passes
   * - Q4
     - With an open select and no ring traffic the four-state check passes, because ``ring_in_valid`` hides the compare. The first request then sends an unknown into the ring node.
     - moderate
     - The four-state check runs once for each select value on the RTL, the synthesized and the routed netlist, and once with the select unknown under a request, which must fail.
     - ``make ring-checks`` (``xprop`` and ``xprop-placed``): pass for each value, and the unknown select fails as it must
   * - Q5
     - On a ring of four, a ring reset of one instance cuts the ring. A response of an instance before it is lost while it is in reset, and the instances after it cannot be reached.
     - moderate
     - The interface states that a frame arriving at a node in reset is lost, and the integration notes ask for one ring reset for all four instances, or a ring master that retries.
     - four-instance bench, a frame sent while one instance alone is in ring reset is not forwarded, and a request in its first cycle out of reset is taken: pass
   * - Q6
     - Equivalence alone shows that the netlist matches the patched RTL, not that the patched RTL gives the right addresses on a ring, and the testbench of release 1.2 expects the old identification values.
     - moderate
     - The patch carries a four-instance bench and the main bench and TAP bench with the new values. The bench must fail on release 1.2's RTL.
     - ``make ring-bench`` and the sign-off ``bench``, ``mutants`` and ``equiv`` checks: pass
   * - Q7
     - The plan placed the ring node in the west, while the change puts it 60 um from the east edge.
     - minor
     - The floorplan section gives the ring node's place in the layout (north edge, x 186 to 208 um), and the spare distances come from release 1.2's database.
     - ``make ring-edit`` prints the spares it takes: as planned
   * - Q8
     - The new pins were missing from the plan's pin table and the hand-off views change.
     - minor
     - The pin table lists the select on the east edge, and the views of release 1.3 are written and read back on their own.
     - ``make ring-views`` and ``views-check``: pass, and the floorplan check holds the select on the east edge
   * - Q9
     - Between two instances on one ring the two inside budgets and the uncertainty leave 35 ps of the 5 ns period for the chip's wire and skew, and the plan gives no inside figure.
     - minor
     - The integration notes give the ring ports' inside delays measured on release 1.3.
     - the ring ports timed on release 1.3's hand-off views: 911 ps inside at the input, 246 ps at the output

Release 2.0
===========

The plan of the 1 GHz grade (*Jewelwing-OST plan*, Release 2.0: the 1 GHz grade) was reviewed after the trial of run 014 and before the layout of release 2.0, by a reviewer who had no part in it and who received the requirements, the plan, the interface document, the grade's RTL and its constraints. The cases worked were a skid and output entry under back-pressure and at reset, the counters with the grade's change, the occupancy counts with a load and a drain in one cycle and at full, the four-way compare out of SRAM at the slow corner, BIST at 1 GHz against the grouped peak, hold at FF with SLVT cells, the ring and TAP crossings, the SVF's wait, and the grade's constraints against the budgets. G14 and G15 were found afterwards by the locked testbench at 1.000 ns and by a sweep of its seeds. The results in the last column come from run 015.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - G1
     - A skid entry under back-pressure and at reset: none found. The grade leaves ``count``, ``ready_q``, ``out_valid`` and ``out_data`` as they are, and ``cli_ready`` rises 259 cycles after the reset's release.
     - none
     -
     - the bench's ``resets`` and ``backpressure`` tests at 1.000 ns: pass
   * - G2
     - The counters with the grade's change, with a count and a clear together, 254 and 255 plus 2, a transfer while ``rpt_valid`` is low and the clock gate forced open by ``scan_en``: none found (400,000 random cycles against a reference, 1,689 carries, 134 clears).
     - none
     -
     - ``make 1g-equiv``: the counter change proven equal to release 1.3's RTL
   * - G3
     - The forwarding buffer's ``used`` and the formatter's ``count`` and ``reserved`` with a load and a drain together and at full: none found; the grade changes none of them.
     - none
     -
     - the bench's ``workload`` and ``races`` tests at 1.000 ns: pass
   * - G4
     - The SRAM-to-register budget holds (685 ps after the SRAM's derated 240 ps), but the 10% derate is small beside the cells' slow-to-typical ratio of 1.5, and the macros' own setup and hold checks take no derate.
     - minor
     - The figures that rest on the fakeram views stay marked as estimates. A run with the SRAM at 1.5 times typical is not made.
     - sign-off ``slack`` with the derate: pass, +20.0 ps at SS, and SRAM to register +32.0 ps by the flow; not run with 1.5 times
   * - G5
     - BIST group B draws 24.15 mW at 1 GHz, not under half of the macros' peak, and scaling release 1.0's drop by the clock leaves out the new netlist.
     - moderate
     - The grade's own drop check runs at 1.25 times the grade's measured peak and in BIST for groups A and B at 1 GHz.
     - ``make 1g-checks`` (``ir-check``): pass, 2.00% VDD and 2.24% VSS at 1.25 times peak, 1.60% and 1.81% in group A, 1.51% and 1.49% in group B
   * - G6
     - Hold at FF into the SRAM inputs: a flop into a fakeram input misses the 50 ps hold by 10 to 24 ps, and each repair buffer costs setup on nets that carry the worst setup class. The trial gave hold figures for the functional mode only.
     - serious
     - Hold is repaired in every mode at both corners with 23 ps of uncertainty at the SRAM clock pins (``SRAM_HOLD_UNCERTAINTY``), and sign-off judges hold at SS and FF in every mode.
     - sign-off ``slack`` on release 2.0: pass, hold +35.0 ps at SS and +13.1 ps at FF in every mode, setup +20.0 ps at SS
   * - G7
     - Crossings bounded to one period of 1.000 ns: no timing failure, but the synchronizers' resolution time falls from about 1,035 to 859 ps and the plan gave no MTBF.
     - minor
     - The integration notes give the resolution time at both clocks; no MTBF is claimed, since the kit gives no flop time constant.
     - sign-off ``crossings``: pass, 16 of 16
   * - G8
     - The SVF's BIST wait, sized for 850 MHz, is long enough at 1 GHz and at any faster clock, and too short below 849 MHz.
     - minor
     - The integration notes state that the SVF holds at 850 MHz and above.
     - the SVF replayed on release 2.0's routed netlist at 1.000 ns: pass, 16 of 16, and the stuck bit fails macro 5 and group A alone
   * - G9
     - The grade's constraints against the budgets: none found.
     - none
     -
     - sign-off ``sdc`` and ``constrained``: pass, 40 of 40 and 33 of 33
   * - G10
     - The testbench's clock is 1.176 ns, so a netlist run and the workload's activity for power would be at 850 MHz.
     - moderate
     - Sign-off runs the locked bench at the period of the grade's ``design.json`` (``+period_ns=1``), and the SVF replay sets the core period to 1.000 ns by a module of its own.
     - sign-off ``bench`` at 1.000 ns: pass, and it found G14
   * - G11
     - Release 1.2's spare stage places its groups after routing, in tiles that a new placement may fill differently.
     - minor
     - The groups take their tiles from the grade's own routed layout, and the spare check holds every group complete and tied.
     - ``make 1g-checks`` (``spare-check``): pass, 71 complete groups, largest distance 23.95 um
   * - G12
     - The chains are new while the IDCODE and ``ID`` stay those of release 1.3, so a tester that chose patterns by IDCODE would apply release 1.3's patterns to release 2.0.
     - moderate
     - The identification values are those of release 1.3 by the chip team's request. The integration notes say that release 2.0 has its own chain description and scan procedure and that patterns go by release, not by IDCODE.
     - the scan shift simulation with release 2.0's own procedure: pass, 100,684 bits, no error
   * - G13
     - The port budget section said that every link input is captured by a flop, which ``rpt_ready`` is not; it reaches the formatter's queue and, through the transfer, the counters.
     - minor
     - The plan says so, and run 015 gives ``rpt_ready``'s slack into the formatter and the counters.
     - sign-off: ``rpt_ready`` into the formatter's output register +30.5 ps (11 levels); the flow: into the counters +78.9 ps (7 levels)
   * - G14
     - A BIST run that starts between the two beats of a cancel-replace forgets the orders between them, and the second beat meets its stale first beat after the run: a new order the model does not have. Found by the locked bench's ``bist_fault`` test at 1.000 ns on release 1.3's RTL; it also fails five of the bench's 30 seeds at 1.176 ns, so releases 1.0 to 1.3 carry it.
     - serious
     - The client link holds off a BIST hold until a due second beat has come in (``grade/link_pairs.patch``).
     - the bench at 1.000 and 1.176 ns and 30 seeds each: no failure of this kind on release 2.0
   * - G15
     - With other seeds of the bench, release 2.0 fails five of 720 runs, all of two kinds that release 1.3 shows too: a stale answer of sequence 0 in the cycles after its slot is reserved again is reported as a state error (a known limit), and the bench's own reset test stops when its order happens to get sequence 0.
     - minor
     - None in the RTL; both are listed in the README. Sign-off runs the bench's own seed.
     - the seed sweep of run 015: release 2.0 fails 5 of 720 runs, three on the bench's own reset check and two as the known limit

Release 1.4
===========

The plan of release 1.4 (*Jewelwing-OST plan*, Release 1.4: cancel-replace across a BIST run) and the interface document's cases were reviewed after the first routed layout, by a reviewer who had no part in it and who received the requirements, the plan, the interface document and the patched RTL. The cases worked were a first beat taken in the cycle that the hold rises, a second beat many cycles later under back-pressure with the hold pending, an abort in the drain while a second beat is due, an abort and a new start back to back, a core reset while a second beat is due, a first beat that the link refuses, scan capture with the new flops, hold at FF on the changed clock leaf and the four-state check. Cases 1 to 6 and 9 were simulated, 7 and 8 worked by reading. None of these cases failed. The findings below came from neighbouring cases. The results in the last column come from run 016.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - R1
     - The client stream enable splits a pair. A first beat is taken, ``CONTROL`` is written to 0x2, a run starts. The link counts as idle with the second beat due, so the drain completes and the run forgets. With the enable set again during the March, ``held`` no longer keeps the link shut and a beat is taken while the macros are under test (beat at cycle 2560 with group A selected). Release 2.0 carries the same fault.
     - serious
     - The link takes a due second beat whatever the enable (``ready_q <= (enable | second_due_next) & ...``), one more spare ``AO32`` on the ready register's enable input. The interface document states it.
     - the directed bench's two enable cases (``pairs_tb``, run 016): pass on release 1.4, the report leaves 5,388 cycles before the reopen; release 1.3 never takes the second beat with the enable low
   * - R2
     - The interface's second case said ``cli_ready`` stays high until the second beat is taken. With reports stalled and 14 orders ahead of the first beat, the skid buffer is full and ``cli_ready`` is low from cycle 744 to 1594 while a second beat is due. The pair still completes before the March.
     - minor
     - The row now says that the run does not lower ``cli_ready`` while a second beat is due and that a full skid buffer still can.
     - the directed bench's full skid case: ``cli_ready`` low for 952 cycles with a second beat due, and the pair completes before the March elements
   * - R3
     - With reports stalled, a run started and ``trst_n`` pulsed in the drain, the run is still in the drain 22,000 cycles later, with both links shut. Release 1.3 aborts in 14 cycles. Only a core reset ends it.
     - minor
     - None in the RTL, since the abort must wait for the pair. The interface's ``trst_n`` row and the cancel-replace section state that an abort in the drain waits for the drain, and that only a core reset ends a drain held by a missing second beat or by ``rpt_ready`` low.
     - the directed bench's ``trst_n`` case: the run still shows running 300 cycles after the pulse, and a core reset ends it
   * - R4
     - The plan gave the idle flag's arrival as 986 ps after the clock edge and the settled flag's ``D`` +377.1 ps of slack, which cannot both hold within 1.176 ns.
     - minor
     - The 986 ps count from the source clock and hold 317 ps of clock tree. The plan says so, and the figures are taken again from the routed layout.
     - the plan's slack table, from run 016's layout
   * - R5
     - The plan said 141 spare flops stay off the chains. 71 groups hold 142 flops, and two are taken, so 140 stay off.
     - minor
     - The plan says 140.
     - ``eco/pairs_chain.py``: 140 spare flops stay off the chains
   * - R6
     - The plan said the patch applies to release 2.0's copy after ``grade/link_pairs.patch``. ``patch -N`` exits 1 there and a real apply leaves rejects, and its identification hunks would give the grade release 1.4's values.
     - minor
     - The plan says what a grade patch needs: the enable term on top of ``grade/link_pairs.patch``, the sequencer hunk and the bench, and identification hunks of the grade's own.
     - not run: no grade release is made
   * - R7
     - The port budgets said every link input but ``rpt_ready`` is captured by a flop. ``cli_data[127:125]`` now reach ``ready_q`` and ``second_due_q`` through the type decode and two ``AO32`` gates.
     - minor
     - The plan names these inputs and their logic.
     - the flow on run 016's layout: ``cli_valid`` into ``ready_q`` +123.9 ps and ``cli_data[127:125]`` +171.7 ps at SS
   * - R8
     - The fourth case said a start set again after the drain completes starts a new run with the links closed throughout. That holds only while the records are being initialised after the abort. Set after the links reopen, it starts an ordinary run and events are taken between the two runs.
     - minor
     - The row is limited to a set during the initialisation.
     - the reviewer's simulation of the later set: the new run waits in the drain through initialisation, links shut until cycle 8235


Release 2.1
===========

The plan of release 2.1 (*Jewelwing-OST plan*, Release 2.1) and the interface document's cases were reviewed on the first routed layout at 1.000 ns, by a reviewer who had no part in it and who received the requirements, the plan, the interface document, release 1.4's review, the patched RTL and the layout. Release 1.4's directed bench ran on release 2.1's RTL and hand-off netlist (BENCH PASS, 84,395 cycles, 21 runs, the same output on both) and on release 2.0's RTL (BENCH FAIL, 19 failures). A bench of the reviewer's own ran eight aborts in a drain that ``rpt_ready`` holds, on RTL and netlist. Release 1.4's nine cases were simulated, except hold at FF on leaf 198, which was read from the flow's timing in functional mode (worst sink +12.0 ps at ``u_mbist.wait_q[1]/SI``, at most 5.7 ps less than in release 2.0, the new flop's ``D`` +59.6 ps and ``SI`` +33.3 ps). Scan shift through chain 7 (10 loads, 100,683 bits, no error), a capture test of the new flop (16 of 16 loads capture ``D``, which the core reset holds low), the four-state check, the SVF replay on both netlists (release 2.1 16 of 16, release 2.0 fails the IDCODE test alone) and reads of ``ID`` and IDCODE (0x4F535412 and 0xA0057001) pass. R1, R2, R5, R6 and R8 of release 1.4 are fixed or correct for release 2.1, R3 stands by design, R4 does not carry over, and R7 holds for the grade too. No case failed on the design. Not done by the reviewer: a sign-off run, equivalence again, timing in shift or capture mode, the clock arrival at leaf 198 (only the change in slack), and a simulation of R8's later start set, which was worked by reading since the sequencer equals release 1.4's. The findings concern the documents. The results in the last column come from the reviewer's runs and from run 017.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - id
     - failing case
     - severity
     - fix
     - test or run, result
   * - S1
     - The plan named ``cli_data`` into the client link's ready register as release 2.0's worst setup path (+20.3 ps). That path is ``u_exchange_pipe.s1_data[10]`` into ``u_exchange_index.overflow_match_q[11]``; ``cli_data`` reaches the ready register with +88.3 ps. The port budgets credited the ``cli_data`` logic to release 1.4 alone.
     - minor
     - The plan gives the real worst path, the +88.3 ps, and the trial route that left that path at -1.9 ps with the enable term in front of the ``AND5``, and the port budgets name releases 2.0 and 2.1 too.
     - flow timing on releases 2.0 and 2.1: ``cli_data`` +88.3 and +88.8 ps, worst setup +20.3 and +20.2 ps on the same exchange-index path
   * - S2
     - The plan's table of slack before the change gave ``ID`` bit 4's ``D`` (``_016572_``) +666.4 ps, the core clock's group alone. Its path-delay group on the read data gives +151.8 ps.
     - minor
     - The table gives +151.8 ps. The exclusive-or costs about 50 ps (+101.8 ps after it).
     - flow timing on releases 2.0 and 2.1
   * - S3
     - The interface's row for an abort in the drain said ``cli_ready`` stays high until the second beat is taken. With 14 orders held behind ``rpt_ready`` low and the first beat taken last, ``cli_ready`` is low for 4,372 cycles (start bit) or 4,095 cycles (``trst_n``) with the beat due. This is R2 in another row.
     - minor
     - The row says that the abort does not lower ``cli_ready`` while the beat is due and that a full skid buffer still can.
     - the reviewer's full-skid aborts on RTL and netlist: pass, links reopen 282 cycles after ``rpt_ready`` rises
   * - S4
     - The interface and integration notes said a drain held by ``rpt_ready`` low ends only with a core reset. It ends as an abort (no done bit, orders forgotten) 268 to 282 cycles after ``rpt_ready`` rises, with no core reset.
     - minor
     - Both documents say the drain waits for the beat and the report link without a time limit, and only a core reset ends it sooner.
     - the reviewer's held-drain cases 1 to 4: pass on RTL and netlist
   * - S5
     - The interface named only the abort in the drain as release 2.0's remaining fault. The cleared client enable fails there too (``cli_ready`` low with a beat due at cycle 48,452, a report inside the March at 54,608, the second beat never taken at 86,216).
     - minor
     - The interface names the cleared enable for release 2.0, as the integration notes did.
     - ``make 1g-pairs-bench`` on release 2.0's RTL: 19 failures, five of them the enable cases
   * - S6
     - The plan said the low nibbles keep the metal revision. IDCODE bits 3:0 are the manufacturer code's, and both values of release 2.1 carry revision 2, release 2.0's.
     - minor
     - The plan names ``ID`` bits 3:0 and the IDCODE version's bits 30:28 as the revision, at release 2.0's 2, with ``ID`` bit 4 and IDCODE bit 31 as the grade mark.
     - TAP and ring reads on release 2.1's hand-off netlist: 0xA0057001 and 0x4F535412
   * - S7
     - Release 2.1's SVF header says ``core_clk`` 850 MHz and 34 core cycles a ``tck``. At 1 GHz it is 40, so each wait is longer than a run needs.
     - minor
     - None in the generator, which every release's SVF shares. The integration notes say the waits are sized for 850 MHz and serve 1 GHz.
     - the SVF replay at 1.000 ns on release 2.1's routed netlist: 16 of 16 pass
