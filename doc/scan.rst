=========================================
Jewelwing-OST scan and test procedures
=========================================

The block ``ost`` is tested through 16 scan chains of SDFH flops, one per tester channel. The chains are stitched by location after global placement, and a ``DLLx1`` lockup latch is placed wherever a chain changes clock. In shift the three clock ports carry one 100 MHz waveform from the tester. In capture each clock runs at its own period, with ``scan_mode`` high so that the reset synchronizers are bypassed by their reset ports.

``scripts/scan_procedure.py`` writes the procedure that pattern generation needs. It reads the chain description of placement (``build/scan/chains.json``), ``flow/scan_exempt.tsv``, ``constraints/shift.sdc``, ``constraints/capture.sdc`` and ``constraints/scan_idle.sdc``, the Liberty of the scan cells and the ports of the RTL top. It writes two files into ``build/scan_procedure``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ost_scan.json``
     - a copy of the chain description with the procedure added: pin values, clocks and tester cycles of shift and capture, the behaviour of each scan cell, the inversion of every chain element, the lockup edges and the hold of every unscanned flop
   * - ``ost_scan.stil``
     - the same procedure in IEEE 1450 STIL: signals, signal groups, waveform tables, scan structures, the procedures ``load_unload``, ``capture`` and ``capture_CLOCK``, and the macro ``test_setup``

Both files are generated and must not be edited. The JSON file keeps every field of the chain description, so it can stand in place of ``ost_chains.json``. The figures below come from run 009.

Chains
======

Every chain holds 628 flops, 10,048 in all. Position 0 is next to ``scan_in``. A lockup latch takes no position and adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - length
     - clocks
     - lockup
   * - 0 to 4, 6 to 14
     - ``scan_in[n]``, ``scan_out[n]``
     - 628
     - ``core_clk``
     - none
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 628
     - ``core_clk`` (positions 0 to 523), ``tck`` (524 to 627)
     - ``scan_lockup_5_0``
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - 628
     - ``core_clk`` (positions 0 to 525), ``ring_clk`` (526 to 627)
     - ``scan_lockup_15_0``

The order of the flops in each chain is listed in ``ost_scan.json``.

Pin values
==========

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
     - source
   * - ``scan_mode``
     - 1
     - 1
     - ``shift.sdc``, ``capture.sdc``
   * - ``scan_en``
     - 1
     - 0
     - ``shift.sdc``, ``capture.sdc``
   * - ``scan_in``
     - scan data
     - 0
     - ``scan_idle.sdc``
   * - ``trst_n``
     - 0
     - 0
     - holds the unscanned TAP flops
   * - ``core_rst_n``, ``ring_rst_n``
     - 1
     - free
     - ``resets.sdc``
   * - other inputs (links, market data, ring, ``tms``, ``tdi``)
     - 0
     - free
     - ``shift.sdc``, ``interfaces.sdc``
   * - ``core_clk``, ``ring_clk``, ``tck``
     - pulsed together
     - one clock pulsed in each capture procedure, the others at 0
     - ``shift.sdc``, ``capture.sdc``
   * - ``scan_out``
     - measured
     - ignored
     - ``scan_idle.sdc``
   * - other outputs
     - ignored
     - measured
     - ``shift.sdc``

A free input is set by pattern generation. With ``scan_mode`` high the reset ports reach the functional flops directly as synchronous resets, so they can be used as ordinary inputs in capture.

Clocks and tester cycles
========================

The constraints give every clock a rising edge at 0 and a falling edge at half its period.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period (ns)
     - rise (ns)
     - fall (ns)
   * - shift
     - ``core_clk``, ``ring_clk``, ``tck``
     - 10
     - 0
     - 5
   * - capture
     - ``core_clk``
     - 1.176
     - 0
     - 0.588
   * - capture
     - ``ring_clk``
     - 5
     - 0
     - 2.5
   * - capture
     - ``tck``
     - 40
     - 0
     - 20

In the tester cycle the inputs are forced at 0. ``shift.sdc`` allows ``scan_in`` to arrive half a period after a rising edge, so the rising edge is placed half a period after the force and the clock keeps its high time to the end of the cycle. Outputs are strobed halfway between the force and the rising edge, where ``shift.sdc`` holds ``scan_out`` valid.

.. list-table::
   :header-rows: 1

   * - waveform table
     - period (ns)
     - inputs forced (ns)
     - outputs strobed (ns)
     - clock rise (ns)
     - clock fall (ns)
   * - ``shift``
     - 10
     - 0
     - 2.5
     - 5
     - 10
   * - ``capture_core_clk``
     - 1.176
     - 0
     - 0.294
     - 0.588
     - 1.176
   * - ``capture_ring_clk``
     - 5
     - 0
     - 1.25
     - 2.5
     - 5
   * - ``capture_tck``
     - 40
     - 0
     - 10
     - 20
     - 40

Note that the falling edge lies on the end of the cycle. A tester that needs every event inside the period must end the pulse slightly earlier, which shortens the high phase below the one that was timed.

Procedures
==========

``test_setup`` applies the shift values of the pins with the clocks at 0, which puts the TAP into Test-Logic-Reset through ``trst_n``.

``load_unload`` sets ``scan_en`` high with one cycle of clocks off, then shifts 628 cycles in the ``shift`` table, with ``scan_in`` forced and ``scan_out`` strobed in every cycle.

``capture`` forces the free inputs and measures the outputs without a clock pulse. ``capture_core_clk``, ``capture_ring_clk`` and ``capture_tck`` each force the free inputs in one cycle with the clocks off, then measure the outputs and pulse their clock in a second cycle of that clock's table. The inputs therefore settle one and a half periods before the capture edge, which is longer than any input budget of ``interfaces.sdc``. The three clocks are never pulsed in one capture cycle because their domains are asynchronous. Launch and capture pairs at speed are not described.

Inversions
==========

SDFHx1 and SDFHx2 have the output ``QN`` only. In shift each flop shows the complement of its scan input, and in capture the complement of ``D``. The ``DLLx1`` lockup latch passes its input unchanged. A flop at position p therefore shows the value that entered ``scan_in`` inverted p + 1 times. Every chain has 628 inverting cells, an even number, so ``scan_out`` returns the data shifted into ``scan_in`` unchanged.

In ``ost_scan.json`` each element carries ``inverting`` and each chain carries ``inversions`` and ``inverted``. In ``ost_scan.stil`` every scan cell is marked with ``!`` and every chain has ``ScanInversion 0``. The generator takes the inversion of each cell from its Liberty function and stops if it disagrees with the count in the chain description.

Lockup latches
==============

Each lockup latch is clocked by the launching flop's clock. It is transparent while that clock is low, so it opens on the falling edge and holds from the rising edge. The receiving flop samples the held value at the same rising edge.

.. list-table::
   :header-rows: 1

   * - latch
     - chain
     - after
     - before
     - clock
   * - ``scan_lockup_5_0``
     - 5
     - ``u_md_pass.first_data_q[18]`` (position 523)
     - ``u_tap.tdo_q`` (position 524)
     - ``core_clk``
   * - ``scan_lockup_15_0``
     - 15
     - ``u_exchange_link.spare_data[3]`` (position 525)
     - ``u_ring_node.out_data_q[0]`` (position 526)
     - ``core_clk``

Unscanned flops
===============

Thirteen flops are left off the chains, as ``flow/scan_exempt.tsv`` lists.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - how they are held
     - value
   * - ``u_core_reset.meta_n_q``, ``sync_n_q``
     - 2
     - output blocked by ``u_core_reset.u_bypass`` while ``scan_mode`` is high
     - not observed
   * - ``u_ring_reset.meta_n_q``, ``sync_n_q``
     - 2
     - output blocked by ``u_ring_reset.u_bypass`` while ``scan_mode`` is high
     - not observed
   * - ``u_tap.state_q[3:0]``
     - 4
     - asynchronous reset, ``trst_n`` at 0
     - 1111 (Test-Logic-Reset)
   * - ``u_tap.instruction_q[3:0]``
     - 4
     - asynchronous reset, ``trst_n`` at 0
     - 0001 (``IDCODE``)
   * - ``u_tap.start_q``
     - 1
     - asynchronous reset, ``trst_n`` at 0
     - 0

Because ``trst_n`` is held low, the TAP cannot load BIST controls during test, and the BIST start stays clear.

Release 1.1
===========

The ECO of release 1.1 moves the TAP's instruction, start and mask registers to the falling edge of ``tck`` (see the plan). The mask's 13 flops were scanned in release 1.0 and are left off the chains in 1.1, as ``eco/scan_exempt.tsv`` lists, because a falling-edge flop at the head of a chain would take ``scan_in`` at the edge where its budget lets the tester change it. They are held as below, and the chain description of the ECO (``build/eco/scan/chains.json``, written by ``eco/chains.py``) lists them with the other unscanned flops.

.. list-table::
   :header-rows: 1

   * - flops
     - count
     - how they are held
     - value
   * - ``u_tap.mask_q[12:0]``
     - 13
     - cleared at every falling edge of ``tck`` while ``trst_n`` at 0 holds the TAP in Test-Logic-Reset
     - 0 from the first falling edge, unknown before it

To keep the lengths within 1%, four flops at the end of chain 4 move to the head of chain 5, and the first three flops of chain 6 move to the end of chain 5's ``core_clk`` part, ahead of its lockup latch. Eighteen scan inputs are rewired and no cell moves.

.. list-table::
   :header-rows: 1

   * - chains
     - release 1.0
     - release 1.1
   * - 0 to 3, 7 to 15
     - 628
     - 628
   * - 4
     - 628
     - 624
   * - 5
     - 628 (``core_clk`` 0 to 523, ``tck`` 524 to 627)
     - 622 (``core_clk`` 0 to 530, ``tck`` 531 to 621)
   * - 6
     - 628
     - 625
   * - total
     - 10,048
     - 10,035

``load_unload`` still shifts 628 cycles. Chain 6 now has an odd number of inverting cells, so it is inverted end to end, which ``ost_scan.json`` and ``ost_scan.stil`` of release 1.1 state. The lockup latch of chain 5 now follows ``u_md_pass.first_data_q[96]`` (position 530). ``make eco-views`` writes the procedure of release 1.1 into ``build/eco/handoff``.

Release 1.2
===========

Release 1.2 keeps release 1.1's chains, procedure and STIL file. Its 71 spare groups each hold one ``SDFHx1`` (``spare_gNN_dff_scan``) and one ``DFFASRHQNx1``, with ``CLK``, ``D``, ``SE`` and ``SI`` on the group's low tie. They are on no chain and are never observed, so the procedure does not list them. ``eco/spare_scan_exempt.tsv`` holds their row of the exemption tables, and the chain and floorplan checks let a scan cell off the chains only under such a row. A metal-only fix that needs a new register scanned cuts the spare's ``SI`` and ``SE`` from the tie, joins ``SE`` to ``scan_en`` and ``SI`` into a chain, and must then rewrite the chain description and the procedure.

Release 1.3
===========

Release 1.3 keeps release 1.2's chains. Its procedure is written from the patched copy's ports (``--design``), so ``ring_node_select`` joins the functional inputs that the tester holds at 0 in shift, and it is free in capture like the other functional inputs. On the chip each instance's select is tied, so the chip's patterns must hold every instance's select at its own tie value in shift and capture. The select's port buffer and the select input of its address gate are then fixed at that value, and a fault stuck at it (six an instance) cannot be tested. No pattern generator was run on this block, so the coverage of the address compare has not been measured.

Release 1.4
===========

Release 1.4 keeps release 1.3's chains and adds two registers of its fix, each a spare scan flop stitched by the metal change into the nearest chain hop on its own ``core_clk`` leaf: ``u_client_link.second_due_q`` (``spare_g27_dff_scan``) after ``u_exchange_pipe.freed_slot[2]`` on chain 6, and ``u_mbist.settled_q`` (``spare_g26_dff_scan``) after ``u_client_index.late_slot_q[8]`` on chain 5. Each takes ``SI`` from the previous flop's ``QN`` and drives the next flop's ``SI`` from its own, and its ``SE`` from the hop's scan enable net. Chains 5 and 6 then hold 623 and 626 flops and the 16 chains 623 to 628, within 1%. ``eco/pairs_chain.py`` writes the chain description from release 1.3's with the two flops added, and lists the other 140 spare flops, which stay off the chains, for the scan exemption. The procedure and STIL file are written again from that description, so release 1.3's patterns do not apply to release 1.4.

Release 2.0
===========

Release 2.0 is laid out anew, so its chains are new: the flow swaps and stitches its flops as in release 1.0, in placement order, with release 1.1's falling-edge TAP mask held off the chains as before (``SCAN_EXEMPT_FILES``). It has 16 chains of 627 to 628 flops, two lockups (chain 6 from ``core_clk`` to ``tck``, chain 15 from ``core_clk`` to ``ring_clk``) and 26 flops off the chains, and release 1.2's spare scan flops, placed by the spare stage after routing, stay off the chains. Its procedure is written from the grade's constraints (``--constraints constraints/1g``), whose shift mode is release 1.3's, and its pins and capture clocks are those of release 1.3 with ``core_clk`` at 1.000 ns in capture. Patterns of release 1.3 do not apply to it, although it answers with the same IDCODE.

Release 2.1
===========

Release 2.1 keeps release 2.0's chains and adds the one register of its fix, ``u_mbist.settled_q`` (``spare_g37_dff_scan``), stitched by the metal change after ``u_mbist.wait_q[0]`` on chain 7, whose hop shares ``core_clk`` leaf 198 with it. It takes ``SI`` from that flop's ``QN``, drives ``u_mbist.bist_select[11]``'s ``SI`` from its own, and takes ``SE`` from the hop's scan enable net. Chain 7 then holds 628 flops and the 16 chains 627 to 628. ``eco/pairs_chain.py`` writes the chain description from release 2.0's with the flop added, and lists the other 141 spare flops, which stay off the chains. The procedure and STIL file are written again from that description, so release 2.0's patterns do not apply to release 2.1, which answers with its own IDCODE (0xA0057001).

Checks
======

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - planted case that must fail
   * - ``make scan-procedure``
     - writes ``ost_scan.json`` and ``ost_scan.stil``
     -
   * - ``make scan-check``
     - checks the chains of the procedure against the placed netlist, and the inversions, pin values and holds of the procedure
     - ``tests/cases/chains_bad.json`` (a clock change without lockup), ``tests/cases/chains_procedure_parity.json`` (chain 3 stated inverted)
   * - ``make scan-sim``
     - shifts ten loads through every chain of the netlist, with the pins, cell inversions and tester cycle of the procedure
     - ``tests/cases/scan_swapped_flops.json`` (two flops of chain 5 swapped), ``tests/cases/scan_shift_scan_en_low.json`` (``scan_en`` at 0 in shift)

Both checks run on ``build/pnr/2_place.odb`` by default. ``SCAN_DB`` and ``SCAN_NETLIST`` name another database and netlist, and ``SCAN_PROCEDURE`` another copy of the procedure, which is then read as it is. The simulator command is given in ``tools/``.
