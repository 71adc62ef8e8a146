==================
Jewelwing-OST plan
==================

Jewelwing-OST is the order state tracker of an exchange-gateway ASIC. It takes client events from the south edge and exchange events from the north edge, keeps the state of up to 1,024 live orders in 13 single-port SRAMs, and sends reports to the risk gate on the south edge. It also carries the trigger block's 256-bit market-data bus from west to east through two register stages, serves the 200 MHz register ring, and is tested through full scan, memory BIST and an IEEE 1149.1 TAP. The block is implemented flat in ASAP7 as one level named ``ost``, whose top module is ``ost``.

What is seen at the ports and in the registers is specified in the document *Jewelwing-OST interface*. This plan is the specification of the inside: units, pipelines, memories, clocking, test, floorplan and the budgets that size them.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - pipelines, indices, record store, formatter, pass-through, BIST controller and collars, register file
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - ring node and the ring half of the register handshake
   * - ``tck``
     - 40 ns (25 MHz)
     - TAP controller and the BIST control and status registers

The clocks are mutually asynchronous and none is divided or generated inside the block. Single bits cross through two-flop synchronizers (``sync_2ff``). Multi-bit values cross only while they are held stable and are qualified by a synchronized bit from the same domain: the ring request's number, write flag and data, the register read data, and the BIST mask. The BIST done, fail and running bits change only while the TAP does not read them in normal use, and each is synchronized on its own.

Each domain has its own active-low reset port, asserted asynchronously and released through a ``reset_sync`` in that domain. Functional flops take a synchronous reset from the synchronizer output, because no ASAP7 scan flop has an asynchronous reset. With ``scan_mode`` high the synchronizer is bypassed by the reset port, so the tester controls reset directly. The TAP's state, instruction and BIST start registers keep ``trst_n`` as an asynchronous reset, as IEEE 1149.1 requires, so a start bit that powers up set is cleared while ``trst_n`` is low even with ``tck`` stopped.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - what is timed
   * - ``func``
     - 0
     - 0
     - 1.176, 5.0 and 40 ns
     - functional paths; the BIST select register of every collar held at 0
   * - ``shift``
     - 1
     - 1
     - all three at 10 ns, one synchronous group
     - scan chains and lockup latches
   * - ``capture``
     - 1
     - 0
     - 1.176, 5.0 and 40 ns
     - at-speed capture of functional paths, the reset bypass and the clock-gate enables
   * - ``bist``
     - 0
     - 0
     - 1.176, 5.0 and 40 ns
     - BIST controller and collars to every macro at core rate; the select registers held at 1

BIST shares each macro's clock with functional traffic, so there is no BIST clock and no clock multiplexer. The ``func`` and ``bist`` modes differ only in the case analysis on the select register (``select_q``) inside each collar.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``ost``
     - top: ports and unit instances
   * - ``link_skid``
     - two-entry valid/ready buffer on each link
   * - ``client_pipe``
     - client pipeline: hash, client index access, record access, state update, reports
   * - ``exchange_pipe``
     - exchange pipeline: hash, exchange index and back-pointer access, record access, state update, reports
   * - ``client_index``
     - four client key banks, 1,024 valid flops, free-way choice, key compare
   * - ``exchange_index``
     - four exchange key banks, back-pointer bank and its write queue, 1,024 valid flops, the 16-entry overflow table, key compare
   * - ``record_store``
     - four record banks, bank arbiter, forwarding buffer (``FWD_DEPTH`` entries), read merge, record initialisation
   * - ``report_formatter``
     - report queue, packing of two reports a beat, output register
   * - ``md_pass``
     - two register stages from ``md_in_*`` to ``md_out_*``
   * - ``ring_node``
     - ring forwarding, register requests, ring half of the handshake
   * - ``register_file``
     - core half of the handshake, control, status and counters
   * - ``tap_controller``
     - IEEE 1149.1 state machine, instruction register, IDCODE, BYPASS, BIST control and status registers
   * - ``mbist_controller``
     - March C- sequencer, power groups, per-macro select, done and fail collection
   * - ``mbist_collar``
     - one per macro: functional or BIST input multiplexer, expected-data compare, sticky fail flag
   * - ``sram_256x64``, ``sram_256x128``
     - wrappers of the kit macros ``fakeram_256x64`` and ``fakeram_256x128``
   * - ``clock_gate``
     - wrapper of the kit's integrated clock gate, test enable on ``scan_en``
   * - ``sync_2ff``, ``reset_sync``
     - synchronizer and reset synchronizer

Memories
========

.. list-table::
   :header-rows: 1

   * - macros
     - BIST number
     - organisation
     - owner
     - BIST group
   * - 4 x ``fakeram_256x64``, client key banks
     - 0 to 3
     - way w of 256 sets, 64-bit client order ID
     - client pipeline
     - A
   * - 4 x ``fakeram_256x64``, exchange key banks
     - 4 to 7
     - way w of 256 sets, 64-bit exchange order ID
     - exchange pipeline
     - A
   * - 1 x ``fakeram_256x64``, back-pointer bank
     - 8
     - per set, four 16-bit fields, one per way, holding the 10-bit slot
     - exchange pipeline
     - B
   * - 4 x ``fakeram_256x128``, record banks
     - 9 to 12
     - record of slot s in bank s[1:0], word s[9:2]
     - both pipelines through the arbiter
     - B

A slot number is ``{way, set}`` of its client index entry. The index valid bits live in flops, so a free way is known before the key banks are read, and closing an order clears valid bits without an SRAM write. The macros have no write mask, so every write carries the whole word. A macro's output is valid only in the cycle after its read, so every stage that takes SRAM data registers it in that cycle and never stalls before doing so.

The kit's behavioural model of the macros ORs a write into the old word, which breaks March C- at its first r0 after a w1 and leaves a reused key way holding the OR of two keys. Every simulation of the RTL and of the netlists therefore uses the project's own model of each macro, with plain overwrite and the same ports and read timing, named in the sign-off configuration.

Record word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - state: 0 ``CLOSED``, 1 ``NEW``, 2 ``LIVE``, 3 ``CANCEL_PENDING``, 4 ``REPLACE_PENDING``, 5 ``REPLACE_NEW``, 6 ``FILLED_HELD``
   * - 3
     - side
   * - 35:4
     - price
   * - 55:36
     - order quantity
   * - 75:56
     - leaves quantity
   * - 81:76
     - sequence number
   * - 92:82
     - cross-pointer: bit 10 set for an overflow entry (bits 3:0 its index), else ``{set, way}`` of the exchange index entry
   * - 93
     - cross-pointer valid
   * - 103:94
     - link slot (cancel-replace: the original order)
   * - 109:104
     - link sequence number
   * - 120:110
     - link cross-pointer
   * - 121
     - link cross-pointer valid
   * - 127:122
     - zero

An all-zero word is a closed record. After a core reset, and after every BIST run, the record store writes zero to all 256 words of the four banks in parallel, which takes 256 cycles while both links stay closed. Without this a late answer to an order that a reset made the block forget could match a stale record with the same sequence number.

Pipelines
=========

Both pipelines have the same stages. Stage numbers count core cycles after the link's skid register captures an event.

.. list-table::
   :header-rows: 1

   * - stage
     - client pipeline
     - exchange pipeline
   * - 0
     - skid register
     - skid register
   * - 1
     - hash to set, read valid bits, pick and reserve the lowest free way, read the valid ways' key banks, write the new key into the reserved way (new order, second beat of a cancel-replace)
     - hash to set, read valid bits and the valid ways' key banks; a fill reads the back-pointer bank; an ack or replace ack reserves a free way (or an overflow entry), writes its key and reads or writes the back-pointer word; answers keyed by handle use no index
   * - 2
     - compare the valid ways (qualified by the valid bits as they stand now), hit or duplicate, slot; register into a three-entry queue
     - compare the ways and the overflow table, select the hit way's back-pointer, slot; an ack merges its pointer into the word read in stage 1 and queues the write; register into a three-entry queue
   * - 3
     - record bank arbitration, forwarding-buffer entry and report space reserved, record read (not for a new order)
     - the same, with priority over the client on a bank conflict
   * - 4
     - merge: the youngest of this cycle's stage-5 results of both pipelines, then the forwarding buffer as it stands, then the bank word
     - the same
   * - 5
     - state update, record write into the forwarding buffer, valid-bit updates, report
     - the same
   * - 6
     - formatter output register
     -

A fill is on ``rpt_data`` seven cycles after its transfer, against the limit of nine. Stalls arise only at stage 1 (index access) and stage 3 (record access), from registered conditions. Stages 4 to 6 never stall, because an event leaves stage 3 only with a forwarding-buffer entry and report space reserved.

Hazard rules
------------

1. Two accesses to one slot never sit in stage 4 of both pipelines together. Same-bank requests in stage 3 are arbitrated, the exchange pipeline first, and the loser holds its stages 0 to 3. Same-slot requests count as same-bank even when the forwarding buffer holds the slot.
2. Stage 4 takes the youngest value of its slot from this cycle's stage-5 results of both pipelines, then from the forwarding buffer as it stands in stage 4 (not as it stood in stage 3), then from the bank word read in stage 3.
3. The forwarding buffer keeps at most one entry per slot, and a later write overwrites it. Every bank without a stage-3 read in a cycle drains its oldest entry. A write that meets its own entry's drain keeps the entry valid with the new data. An entry is reserved when an event leaves stage 3 and freed when its drain completes, so the buffer never overflows.
4. Only the client pipeline allocates slots. Each pipeline reserves the free way's valid bit in stage 1. In the client pipeline a duplicate found in stage 2 releases its way in stage 2, so an event right behind it never matches the refused way, and any other refusal releases in stage 5. The exchange pipeline of releases 1.5, 1.6, 2.2 and 2.3 adds these holds, so that an ack is judged on the index as the events ahead of it leave it:

   * An ack that finds its exchange ID live keeps its reservation and is judged in stage 5. It is a duplicate only if the entry that it found has not been dropped by then.
   * An ack into a full exchange set waits in stage 1 until stages 2 to 5 of the exchange pipeline and the pending drops of both pipelines are empty.
   * Fills and acks wait in stage 1 behind an ack of their set in stage 2, and behind an ack that found its ID live until that ack is judged.
   * In releases 1.6 and 2.3 every event but a fill waits on the link behind a reject until the reject has left stage 5 and the restore that it may send has entered stage 1 (rule 6), so the restore frees a held original's record and entry before a later ack or answer is judged. A fill is judged alike before and after the restore.

   Earlier releases release an exchange duplicate's way in stage 2, as the client pipeline does, and have none of these holds.
5. The back-pointer bank has one port and no write mask. Where no other way of its set is valid or reserved, an ack writes the whole word at once in stage 1 without reading it, and cancels any queued write to the same set, including one still being merged in stage 2. Otherwise the merged write waits in a two-entry queue and is done in a stage-1 cycle without a back-pointer read. Later lookups of the same set take the queued word. With the queue full, stage 1 takes a bubble.
6. A cancel-replace takes one record operation a beat. Its second beat waits in stage 1 until the first beat is applied, so that it takes the lowest free way as the order of events gives it. The first beat marks the original order ``REPLACE_PENDING`` and leaves a context register in the client pipeline (result, slot, sequence number, cross-pointer and 40 bits of the ID). The second beat inserts the new order and, in stage 5, either writes it as ``REPLACE_NEW`` with its link to the original, or, when the new order is refused, restores the original in its own record operation. A replace ack makes the new order live and releases the original's client and exchange entries through the link. A replace reject closes the new order and sends an internal restore event for the original back into stage 1 of the exchange pipeline, ahead of the link. One reject is in flight at a time, and a client event on the original waits for the restore or reads the original as restored. Releases 1.5, 1.6, 2.2 and 2.3 add three holds. A new order waits in client stage 1 while a restore of its client set is pending. Exchange events on an original wait in exchange stage 3 from the first beat's lookup until the second beat has been applied, so the pair's report leaves first, and a replace answer waits behind a first beat in the same way. Because one stream is applied in order, the exchange events behind a waiting event wait too.
7. A final fill of an order with a cancel or cancel-replace outstanding keeps its slot allocated (``FILLED_HELD``) until the answer arrives, so the answer never reaches a newer order in that slot. A cancel-pending order releases its exchange entry at once. The original of a cancel-replace has its exchange pointer parked in a four-entry table, so that a later replace ack cannot release an exchange entry that a newer ack has taken. The parked original's way or overflow entry stays taken until its answer. With all four places in use, a fifth original keeps its entry valid until the answer, and an ack that reuses that exchange ID in the meantime is refused as a duplicate.
8. An ack whose exchange set is full takes an entry of a 16-entry overflow table, searched in stage 2 alongside the set. With about 256 live orders, a mean of one a set, the Erlang loss formula gives (1/24) / (1 + 1 + 1/2 + 1/6 + 1/24) = 1.5% of acks into a full set, so about four entries are in use on average.

The protocol and these rules were model-checked before the pipeline RTL was finished. The models, their sizes and findings are described in the document *Jewelwing-OST protocol models*.

Throughput
==========

The sustained workload keeps both links valid every cycle and holds about 256 live orders. The exchange answers each report in the order of the reports, behind the answers already queued, so an answer is transferred 1 to about 220 ``core_clk`` cycles after its report, about 120 on average (workload run, seed 1, release 1.4's RTL at 1.176 ns: 1 to 216, mean 120.5; at 1.000 ns on release 2.1's: 1 to 251, mean 112.9). In 100 orders, 70 are cancelled, 20 are filled (one or two fills, 1.5 on average) and 10 are replaced once and then cancelled.

.. list-table::
   :header-rows: 1

   * - stream
     - events per 100 orders
     - cycles
   * - client
     - 100 new, 80 cancels, 10 cancel-replaces: 190 events
     - 200 beats
   * - exchange
     - 100 acks, 10 replace acks, 80 cancel acks, 30 fills: 220 events
     - 220
   * - back-pointer bank
     - 30 fills, 110 acks at two accesses each, less the 37% of acks that find no other live way in their set (e\ :sup:`-1` for a mean of one order a set): 210 accesses
     - 210

The exchange pipeline is the slower stream at 220 cycles for 100 orders, so the block applies 410 events in about 220 cycles, 1.86 events per cycle, and about 1.7 after the client's losses to bank conflicts and forwarding-buffer stalls. The requirement is 1.5. The workload run of the testbench measures the figure.

The measured rate fell short of this estimate. With ``FWD_DEPTH`` at 8 the workload run gave 1.358 events per cycle, and at 12 it gives 1.515, with the forwarding buffer at 11 entries at its peak. The client link is then ready in 75% of cycles and the exchange link in 81%. The exchange link's stalls rise with acks into sets that already hold a live order (the back-pointer bank's read-modify-write), and the client's with the forwarding buffer's occupancy. ``FWD_DEPTH`` is therefore 12, which also comes nearest the planned 50,000 cells (run 000).

Fill latency
============

.. list-table::
   :header-rows: 1

   * - cycle
     - where the fill is
   * - 1
     - skid register (stage 0)
   * - 2
     - exchange index and back-pointer read (stage 1)
   * - 3
     - key compare and back-pointer select (stage 2)
   * - 4
     - record read (stage 3)
   * - 5
     - merge (stage 4)
   * - 6
     - state update and report (stage 5)
   * - 7
     - formatter output register, on ``rpt_data``

Both SRAM reads and the registered ports are included. The limit is nine cycles.

Memory BIST
===========

The controller runs March C- (10 operations a word) with a solid and a checkerboard background, one operation a cycle. Group A (the eight key banks) and group B (the back-pointer bank and the four record banks) run one after the other, so all 13 macros take 2 x 2 x 10 x 256 = 10,240 cycles plus the drain and a few tens of cycles of pipeline, against the limit of 50,000.

.. list-table::
   :header-rows: 1

   * - load
     - SRAM power
   * - group A in BIST: 8 x 2.5 mW
     - 20.0 mW
   * - group B in BIST: 2.5 mW + 4 x 4.5 mW
     - 20.5 mW
   * - functional peak: all 13 macros active
     - 40.5 mW

Each BIST group draws about half of the macros' power when all are active (group B 20.5 of 40.5 mW at 850 MHz, 1.2% over half), and the logic in BIST is a fraction of the functional logic, so BIST does not set the grid's peak. The static drop in BIST is still checked as a case of its own for each group (design review G5).

Starting BIST raises ``hold``: the links close, events in flight finish and their reports leave. The run starts once the pipelines, the forwarding buffer, the back-pointer queue and the formatter are empty. At the end every index valid bit is cleared and the records are initialised, because the test overwrote the keys.

Test access port
================

The controller, the instruction shift stage, the data shift register and ``tdo`` run on the rising edge of ``tck``. In release 1.1 the instruction register and the update stage of ``BIST_CTRL`` (start and mask) are written on the falling edge, in Update-IR, Update-DR and Test-Logic-Reset, as the interface document gives. Every path between the two edges has half the ``tck`` period (20 ns) and is timed as it is, with no exception. The start and mask still reach the core through the start bit's synchronizer, so nothing changes on the core side.

ASAP7 has no falling-edge flop with an asynchronous clear. The instruction and start registers, which ``trst_n`` must clear with ``tck`` stopped, are therefore ``DFFASRHQNx1`` flops clocked through one ``INVx1`` on ``tck`` placed beside them. A synchronous clear would leave a start bit set while ``tck`` is stopped, and a second clock port would change the pin list. The mask has no asynchronous clear and uses ``DFFLQNx1``. The inverter brings the five flops' clock edge about 30 ps later than the rest of the ``tck`` tree at the slow corner (36 ps of skew across ``tck``, against a period of 40 ns), which the half-period paths absorb.

Release 1.1 is an ECO on the routed database of release 1.0 (``make eco``). The RTL and testbench changes are a patch in ``eco/``, applied to a copy, so ``make`` still rebuilds release 1.0 from the frozen RTL.

Scan
====

Full scan uses ASAP7's SDFH flops, swapped in after the floorplan. The flops are stitched after global placement in placement order into 16 chains, one per tester channel, with lengths within 1%, and a ``DLLx1`` lockup latch wherever a chain changes clock. Every flop is scanned, including the pass-through stages and the ring and TCK domains, except the reset synchronizers and the TAP controller's state, instruction and BIST start registers, and in release 1.1 the BIST mask. A falling-edge flop could only stand at the head of a chain, and there it would take ``scan_in`` at the falling edge, half a period after the rising edge, which is exactly where the ``scan_in`` budget lets the tester change it. The mask is held off the chains instead. In the scan modes ``trst_n`` holds the TAP in Test-Logic-Reset, which clears the mask at every falling edge, and the TAP's own tests reach it through ``BIST_CTRL``. Release 1.1 keeps the chains within 1% by moving four flops from the end of chain 4 to the head of chain 5 and three from the head of chain 6 to the end of chain 5's ``core_clk`` part. Clock gates take ``scan_en`` as test enable. SDFHx1 has only an inverted output, so chains invert. The chain description that the flow writes lists the chains, their order, lengths, inversions and lockups, and the flops left out.

Floorplan
=========

Outline
-------

The core area is the standard-cell area of the frozen netlist plus 11,938 um\ :sup:`2` of macros (nine of 16.72 x 42 um and four of 16.72 x 84 um) and the tap cells that the rows around them take, divided by the starting utilization of 0.52. The die has an aspect ratio of 1.6 with its long sides north and south and a margin of 2.16 um round the core, and its rows come in pairs. ``make outline`` solves for it and the settings fix the result at RTL freeze: 6,982.6 um\ :sup:`2` of cells and 186.7 um\ :sup:`2` of taps give a core of 243.756 x 150.660 um and a die of 248.076 x 154.980 um (38,447 um\ :sup:`2`).

Macros and pins
---------------

The floorplan follows the data flow. The exchange key banks and the back-pointer bank form a row along the north edge under the exchange pins. The client key banks form a row along the south edge in the west half, under the client pins. The record banks stand as one block of two facing pairs in the east centre, between both pipelines and above the formatter, which sits in the south-east under the report pins. All macro pins lie on the left edge on M4, so each pair faces a shared channel (one macro mirrored), and the channel holds that pair's collars and input and output flops. The pass-through stages sit at the west and east edges, and the bus crosses the die at mid-height. The TAP and BIST controller sit in the west. The placer put the ring node at the north edge in the east (x 186 to 208 um), beside the register file, and its input and output pins stay on the west and east edges.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - client events
     - south, west half
   * - reports
     - south, east half
   * - exchange events
     - north, centre
   * - market data in, ring in, TAP, scan
     - west
   * - market data out, ring out
     - east
   * - ``ring_node_select`` (release 1.3)
     - east, north of ``ring_out_data[47]``
   * - ``core_clk``, ``core_rst_n``
     - south, centre

Power
-----

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh fed by bumps at a 50 um pitch, alternating VDD and VSS. The macros' M4 power pins are joined by straps over each macro. The static drop must stay within 3% of the supply per rail at 1.25 times the peak workload's power, and in BIST. At the typical corner's 0.7 V this is 21 mV.

Clock
-----

The core clock tree is built from ``core_clk`` with the SRAM clock pins on the register tree, not on a separate macro tree. The ring and TCK trees are small and local. SLVT cells stay at or below 25% of the cell count.

Spare cells
-----------

Release 1.2 adds groups of spare cells to the routed layout of release 1.1, so that a later logic fix can be made in the metal layers alone. A group holds one cell of each kind below, in RVT like 92% of the design's cells, because a spare idles for the life of the chip and RVT leaks least. The mix follows the design's own cells and what a fix here takes. The release 1.1 ECO needed inverters, ``AO32`` enables and a small state decode.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - inputs held at
     - why
   * - ``inv_x1``, ``inv_x4``
     - ``INVx1``, ``INVx4``
     - 0
     - polarity, and driving a longer fix route
   * - ``buf_x2``, ``buf_x4``
     - ``BUFx2``, ``BUFx4``
     - 0
     - delay for a hold fix, and repowering
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 0
     - gating and small decodes
   * - ``aoi22``, ``oai22``
     - ``AOI22x1``, ``OAI22x1``
     - 0
     - two-way selects, and with one input tied high an ``AOI21`` or ``OAI21``
   * - ``xor2``
     - ``XOR2x2``
     - 0
     - compares and parity, and with the inverter an XNOR
   * - ``ao32``
     - ``AO32x1``
     - 0
     - a gated enable and a three-term decode, the design's most common gate
   * - ``dff_clear``
     - ``DFFASRHQNx1``
     - ``RESETN`` 0, ``SETN`` 1, ``CLK`` and ``D`` 0
     - a register cleared by a reset port, as in the TAP
   * - ``dff_scan``
     - ``SDFHx1``
     - ``CLK``, ``D``, ``SE`` and ``SI`` 0
     - a register that a fix can also stitch into a chain
   * - ``tie_hi``, ``tie_lo``
     - ``TIEHIx1``, ``TIELOx1``
     - (none)
     - hold every input of the group

A group is 14 cells 6.966 um wide in all, or 1.881 um\ :sup:`2`. Every input is wired to the group's own tie, and no output is connected. The cleared flop is held in reset, so its state is known, and the scan flop keeps an unknown state that nothing reads. Both flops have their clock tied low, so the clock trees are unchanged. A fix that uses a spare flop connects its clock pin to the nearest ``core_clk`` leaf net. That adds one sink of about 0.45 fF and its wire to a leaf buffer, moves the arrival at that leaf's other registers by a picosecond or two, and is timed again at sign-off, and that release's frozen check must allow the clock tree change of that leaf. The spare flops are off the scan chains, under their own row of the scan exemption table. A fix that needs the scan flop scanned moves its ``SI`` and ``SE`` from the tie to a chain and to ``scan_en``.

The core is divided into 11 by 7 tiles of 22.16 x 21.52 um, and each tile that holds standard cells takes one group: 71 groups of 994 cells (852 spares and 142 ties). That is 1.6% of the 60,954 cells of release 1.1, 133.5 um\ :sup:`2` or 1.5% of their area, and raises the utilization of the core from 57.4% to 57.7%. A group is anchored on the standard cell nearest the point of the tile that is closest, in Manhattan distance, to the tile's farthest cell, so no group lands on a macro or in an empty corner. The group's cells are legalized into the white space around the anchor after the fill is removed, with every other cell locked, so the cells of release 1.1 keep their masters and places. A standard cell's distance to a group is the largest Manhattan distance from its centre to the centres of the group's cells, and every standard cell must lie within 30 um of a complete group.

Every spare instance is named ``spare_gNN_CELL`` and every tie net ``spare_gNN_hi`` or ``spare_gNN_lo``, where ``NN`` is the tile number (row times 11 plus column, from the south-west). No design instance or net begins with ``spare_g``. Note that ``u_client_link.spare_data`` and ``u_exchange_link.spare_data`` are registers of the design, so the prefix must be matched at the start of a name and never as ``*spare*``. The gates and ties are marked do-not-touch in the database, so a later repair leaves them alone. The flops are not, because a fixed register stops the clock tree builder.

A metal-only fix may change the router's wires and vias on M1 to M7 (``M1``, ``V1`` to ``V6``, ``M2`` to ``M7``), and nothing of the cells' own layers, which in ASAP7 are everything up to ``V0`` and the cells' own M1 shapes. Cells, fill and taps keep their masters and places, and M8 and M9 carry only the power mesh.

Ring node select
----------------

Release 1.3 gives the ring node a two-bit select, ``ring_node_select``, so that the chip's four instances can share one ring at addresses 0x2A, 0x2B, 0x28 and 0x29 (the address is 0x2A exclusive-or the select). It also moves the IDCODE version field from 1 to 2 (0x20057001) and the ``ID`` register's revision from 0x01 to 0x02 (0x4F535402), so that software and the tester can tell the metal revision apart. The change is made in the metal layers of release 1.2 alone, with nine of its spare cells.

The netlist change follows the gates that synthesis made for release 1.2, found by their function and checked by equivalence against the patched RTL synthesized again:

* The address compare is an OR of mismatches. Bit 40 enters it at one input of an ``OR5`` and bit 41 at one input of a ``NAND2``, each from an inverter pair behind the port buffer. Each of those two inputs is moved to an ``XOR2`` of the address bit and its select bit, so the compare matches 0x2A exclusive-or the select. The address bits' other loads, the frame and forwarding registers, keep the bit itself.
* Bits 28 and 29 of the TAP's data shift register take ``D`` through an ``XOR2`` with the existing net that is high in Capture-DR with IDCODE selected. Only in that state does each bit load the IDCODE value, so the exclusive-or changes the captured 1 and 0 into 0 and 1 and nothing else.
* Bits 0 and 1 of the register file's read data register take ``D`` through an ``XOR2`` with a new net that is high when the register number is 0, made by a spare inverter from the existing net that is low then. The read data register loads only on an access, so the ``ID`` register reads 0x4F535402 and every other register as before.
* Each select bit enters through a spare buffer near its pin, as every other port does.

.. list-table::
   :header-rows: 1

   * - spare
     - new function
     - reads
     - drives
     - distance to the logic it joins
   * - ``spare_g72_xor2``
     - address bit 41 against select bit 1
     - bit 41, buffered select bit 1
     - the compare's ``NAND2`` input
     - 35 um from the bit's inverter, 43 um from the ``NAND2``
   * - ``spare_g73_xor2``
     - address bit 40 against select bit 0
     - bit 40, buffered select bit 0
     - the compare's ``OR5`` input
     - 82 um from the bit's inverter, 40 um from the ``OR5``
   * - ``spare_g76_buf_x2``, ``spare_g76_buf_x4``
     - port buffers of select bits 0 and 1
     - ``ring_node_select[0]``, ``[1]``
     - the two address ``XOR2`` gates
     - 21 um from the pins, 77 and 79 um to the gates
   * - ``spare_g26_xor2``, ``spare_g25_xor2``
     - IDCODE bits 28 and 29
     - the bits' old ``D`` and the Capture-DR IDCODE net
     - ``u_tap.dr_shift_q[28]`` and ``[29]``
     - 13 and 17 um from the flops
   * - ``spare_g74_inv_x1``
     - register number 0
     - the existing "not register 0" net
     - the two ``ID`` ``XOR2`` gates
     - 9 um from its driver
   * - ``spare_g74_xor2``, ``spare_g75_xor2``
     - ``ID`` bits 0 and 1
     - the bits' old ``D`` and register number 0
     - ``u_register_file.read_data_q[0]`` and ``[1]``
     - 7 and 26 um from the flops

Groups 72 to 76 lie around the ring node and the register file in the north-east, and groups 25 and 26 beside the TAP. The spares are the nearest of their kind to the logic, except that the compare's two ``XOR2`` gates are taken from groups 72 and 73, which lie between each address bit's driver and the compare, and group 74's own gate goes to the ``ID`` register, whose paths are in ``core_clk``. In release 1.2 the paths through these points had at least 279 ps of setup slack at the slow corner (``ID`` bit 1, a ring-to-core crossing bound to one ``core_clk`` period), 1.7 ns on the ring compare and 19 ns in the TAP, and over 100 ps of hold. A gate and 80 um of wire add about 50 ps.

The select is a ring input, so the ring's budget of 2.5 ns times it like ``ring_in_data`` (see Port budgets) and no exception is needed. The two select pins stand on the east edge on M6 and M4, just north of ``ring_out_data[47]``, because the compare sits 60 um from the east edge and 180 um from the west edge. The change touches 26 nets: the 11 new ones (two port nets, two buffered selects and seven gate outputs) and 15 that exist (the two address bits, the two IDCODE and two ``ID`` ``D`` nets, the IDCODE capture net, the "not register 0" net, and the low tie nets of the seven groups used). No other net may be laid again. The router works only on these nets, with every other net held as it lies, so that the clock nets and their neighbours keep their wires. Only wires and vias on M1 to M7 (``V1`` to ``V6``) change, and cells, fill and taps keep their masters and places.

Release 1.4: cancel-replace across a BIST run
---------------------------------------------

Release 1.4 keeps the two beats of a cancel-replace on one side of the forgetting that ends every BIST run (design review G14), as *Jewelwing-OST interface* (Cancel-replace across a BIST run) states it. Releases 1.0 to 1.3 can drop ``cli_ready`` between the two beats, and the run then forgets the order that the second beat meets. The change is made in the metal layers of release 1.3 with release 1.2's spare cells, and ``eco/pairs.patch`` gives it as RTL after the patches of releases 1.1 and 1.3. The identification values advance to ``ID`` 0x4F535403 and IDCODE 0x30057001 (version 3).

The change has two parts. The client link holds off the BIST hold while a second beat is due, as release 2.0 does, and it also takes a due second beat while its stream enable is low, which release 2.0 does not. The BIST sequencer sees a cleared start bit in its drain only once the drain is complete, so that an abort waits for a due second beat and for every event in flight before the block forgets the orders::

    // link_skid, client link (PAIRED = 1)
    assign second_due_next = PAIRED & (push ? !second_due_q & (in_data[WIDTH-1:WIDTH-3] == 3'd2) : second_due_q);
    assign held = hold & !second_due_next;
    ready_q <= (enable | second_due_next) & !held & !init_busy & (count_next != 2'd2);
    second_due_q <= second_due_next;            // cleared by rst_n

    // mbist_controller
    settled_q <= state_q == DRAIN && wait_q == 4'd0 && idle;   // cleared by rst_n
    assign settled = settled_q && wait_q == 4'd0;
    assign start_seen = start | (state_q == DRAIN && !settled);
    // start_seen takes the place of start in the sequencer and its outputs, and
    // settled that of (wait_q == 4'd0 && idle) in the drain

Two registers are added, ``u_client_link.second_due_q`` and ``u_mbist.settled_q``. The second is there for timing. The core's idle flag arrives 986 ps after the source clock's edge at the slow corner (317 ps of it in the clock tree), and a trial route that fed it straight into the sequencer's start missed setup by 109 ps. Taken a cycle late, it keeps the idle tree off the sequencer's paths, and the March begins one cycle later than in release 1.3. ``settled`` reads the count again, so that the registered flag stands in the netlist exactly where the combined term stood.

The netlist change follows the gates of release 1.3, found by their function and checked by equivalence against the patched RTL synthesized again:

* The client link's ready register takes its hold term from an ``AND3`` that the exchange link shares. Its input is moved to an ``AO32`` of that term or (the next second-due state and not initialising), and the enable input beside it to the enable or (the next second-due state and not initialising), an ``AOI22`` and an inverter.
* The next second-due state is an ``AO32`` of the link's transfer, the register and the type bits, with the reset folded in, next to the type bits' buffers south of the link. Its register is group 27's scan flop.
* The synchronized start reaches the sequencer through nine pins. They move to an ``AOI22`` of the start (through a spare inverter) and of the drain state with the flag low. The flag's register is group 26's scan flop, whose ``D`` is an ``AO32`` of the drain state, the combined idle term and reset, and whose output joins the count through a ``NOR2``.
* IDCODE bit 28's and ``ID`` bit 0's exclusive-or gates of release 1.3 take their second input from their group's low tie again, so those bits return to the RTL's base values.

.. list-table::
   :header-rows: 1

   * - spare
     - new function
     - reads
     - distance to the logic it joins
     - slack of its output at SS, hold at FF (ps)
   * - ``spare_g16_nor2``, ``spare_g16_nand2``, ``spare_g16_aoi22``
     - a first beat (type 2) out of reset
     - ``cli_data[127:125]`` after their port buffers, the inverted reset
     - 10 um from the link's data registers
     - +171.7, +27.5
   * - ``spare_g16_oai22``
     - second beat due, out of reset
     - the register's output, the inverted reset
     - beside the ``AO32``
     - +240.4, +88.8
   * - ``spare_g16_ao32``
     - next second-due state
     - the transfer and its inverse, the type term, the register
     - 9 um from the transfer's inverter
     - +123.9, +27.5
   * - ``spare_g27_dff_scan``
     - ``u_client_link.second_due_q``
     - the next state, ``core_clk`` leaf 226, scan enable, chain 6
     - 8 um from the ready register's leaf, 22 um from the ``AO32``
     - +658.1, +51.4
   * - ``spare_g28_ao32``
     - the client link's hold term
     - the next state, not initialising, the shared hold term
     - 18 um from the ready register's ``AND3``
     - +123.9, +62.7
   * - ``spare_g27_aoi22``, ``spare_g27_inv_x1``
     - the client link's enable term
     - the next state, not initialising, the stream enable
     - 7 um from the ready register's ``AND3``
     - +153.0, +52.8
   * - ``spare_g26_inv_x1``, ``spare_g26_aoi22``
     - the start as the sequencer sees it
     - the synchronized start, the drain state, the flag
     - 7 um from the sequencer
     - +445.3 and +200.6, +79.8
   * - ``spare_g26_ao32``, ``spare_g26_dff_scan``, ``spare_g26_nor2``
     - ``u_mbist.settled_q`` and its use
     - the drain state, the combined idle term, reset, the count at 0
     - 7 um from the sequencer
     - +377.4, +364.6 and +200.6, +18.2 at the flop
   * - ``spare_g26_xor2``, ``spare_g74_xor2``
     - IDCODE bit 28 and ``ID`` bit 0
     - their old ``D`` alone, the other input on the low tie
     - unchanged
     - unchanged

Both flops join ``core_clk`` leaf 226 (``clkbuf_leaf_226_net8689``, a ``BUFx8`` at (105.5, 61.6) um with 24 sinks, the client link's ready register among them), so one clock net changes. Its 24 other sinks see their clock 2.1 to 3.5 ps later at SS and 1.0 to 2.1 ps later at FF, and group 27's flop sits 7 um east of the leaf's other sinks. The slacks in the table are those of the routed layout (run 016), in the functional mode, and the scan hops into and out of the flops keep at least 18.2 ps of hold at FF in shift. Each flop is cleared by the core reset through its ``D``, as every other register of the two units is. Each is stitched into the nearest chain hop whose flops share a ``core_clk`` leaf with it: group 27's flop after ``u_exchange_pipe.freed_slot[2]`` on chain 6 (625 to 626 flops), and group 26's after ``u_client_index.late_slot_q[8]`` on chain 5 (622 to 623), with ``SE`` on the hop's own scan enable net. The chains then hold 623 to 628 flops, within 1%, and the chain description, scan procedure and STIL are written again from release 1.3's chain description with the two flops added (``eco/pairs_chain.py``). The other 140 spare flops stay off the chains.

The change touches 41 nets, listed in ``eco/pairs_nets.txt``: the 14 new ones (12 gate outputs and two flop outputs) and 27 that exist (the type bits, the transfer and its inverse, two reset nets, the not-initialising net, the shared hold term, the client stream enable, the synchronized start, the drain state, the combined idle term and its inverse, the count-at-0 net, the two scan hops and scan enables, clock leaf 226, the IDCODE capture net, the register-0 net, and the low tie nets of the five groups used). The edit script checks the set against that list before it routes. Only wires and vias on M1 to M7 change, and every other net, the clock nets included but for leaf 226, keeps its wires.

The same RTL change serves the 1 GHz grade's next release, but ``eco/pairs.patch`` does not apply to release 2.0's copy as it stands. After ``grade/link_pairs.patch`` its ``ost.sv`` hunk is already in place and its ``link_skid.sv`` hunks differ by the enable term alone, so a grade patch needs that term on top of ``grade/link_pairs.patch``, the sequencer hunk and the bench as they are, and identification hunks with the grade's own values in place of release 1.4's.

Release 2.0: the 1 GHz grade
----------------------------

Release 2.0 is a faster grade of release 1.3: ``core_clk`` at 1.000 ns in place of 1.176 ns in the functional, capture and BIST modes, laid out anew from synthesis in release 1.3's outline and pins, so that it drops into the chip's floorplan where release 1.3 sits. It is not an ECO.

What it keeps, from release 1.3: the function and the cycle behaviour at every port (fill latency 7 cycles, the pass-through's two cycles, the throughput), the register map, the ``ID`` value 0x4F535402 and the IDCODE 0x20057001, the TAP's update stage on the falling edge of ``tck``, the ring node select, the ring at 200 MHz, ``tck`` at 25 MHz, scan shift at 100 MHz, the 16 chains, BIST of all 13 macros, the uncertainty (35 ps setup, 8 ps hold), the corners and OCV, the SLVT limit of 25%, the 3% static drop limit, the outline (248.076 x 154.980 um) and every pin's place, layer and shape. The testbench is release 1.3's, as its two released patches give it, unchanged.

What it changes: the clock and the port budgets (below), BIST at the core rate of 1 GHz, the SRAM power estimates scaled to 1 GHz (2.95 mW per active 256x64, 5.3 mW per 256x128, in the locked limits), and two RTL changes. Its constraints are ``constraints/1g``; its settings, ``flow/settings_1g.mk`` on top of release 1.0's; its RTL changes, ``grade/counters.patch`` and ``grade/link_pairs.patch``, applied to a copy after the patches of releases 1.1 and 1.3 and ``grade/clock_1g.patch`` (the clock of ``design.json``); its sign-off configuration, ``signoff/ost_1g.toml``.

Trial. Release 1.3's RTL unchanged, synthesized and placed at 1.000 ns with scan flops, clock gates, OCV, uncertainty and SLVT allowed, in the same outline (run 014):

.. list-table::
   :header-rows: 1

   * - class
     - failing at placement (before setup repair)
     - worst (ps)
     - where
   * - input port
     - 27
     - -37.8
     - ``rpt_ready`` into the register file's report and error counters (16 levels)
   * - output port
     - 0
     - +87.0
     - ``cli_ready`` from the client link's skid count
   * - register to SRAM
     - 47
     - -108.8
     - the record store's ``init_busy`` (about 560 loads) into the record banks' write data
   * - SRAM to register
     - 0
     - +255.7
     -
   * - register to register
     - 222
     - -87.2
     - the forwarding buffer's slot compare into the stage-4 records (117 endpoints in the formatter)
   * - BIST mode
     - 249
     - -87.2
     - the same register paths; no BIST path fails

After the clock tree and its setup repair the trial was at -4.8 ps, its last endpoints the register file's report counters behind ``rpt_ready``; after routing, +18.2 ps with extracted wires, 6.2% SLVT. Run 009's other candidates did not fail: the ``exc_valid`` skid count into ``ready_q`` (+87 ps and more at the output ports) and the forwarding buffer's occupancy count on the record bank address path (+34 ps at route).

RTL changes. One change where the paths called for it, and one for a fault that the testbench found at the new clock:

.. list-table::
   :header-rows: 1

   * - change
     - class served
     - expected gain
     - registers
   * - The register file's four event counters add their amount from registers alone and take their enable last: the formatter gives the reports and errors held in its output register and the transfer (``rpt_valid`` and ``rpt_ready``) apart, and a counter loads its sum only when its enable is high.
     - input port (``rpt_ready``)
     - ``rpt_ready`` passes an AND and the counters' load select, in place of the 2-bit count, the 8-bit add and the carry into the upper part: about ten levels, 100 ps at placement
     - every register kept; the synthesized netlist is proven equal to release 1.3's RTL (``make 1g-equiv``)
   * - The client link holds off a BIST hold until the second beat of a cancel-replace whose first beat it has taken has come in.
     - function (design review G14): a run that began between the two beats forgot the orders, and the second beat then met a stale first beat
     - none on timing: one flop and two gates at the client link's ready
     - one register added (the second beat due); the locked testbench and the reference model stand for it

Considered and not taken: the record banks' write data could drop ``init_busy``, since the forwarding buffer is empty while the records are initialised, but that holds only from reset on (an invariant, not a combinational identity); the forwarding hit could be compared a stage earlier, and the skid counts registered, but each adds or recodes registers, and the trial met without them.

SLVT and sizing. Repair may use SLVT anywhere, within the limit of 25% of cells; the trial used 6.2%. The clock trees stay in SLVT buffers, as in release 1.0.

Floorplan. Outline, rows and pins are release 1.3's; the pins are copied from its layout. The macros keep release 1.0's places, which follow the data flow (see Macros and pins): the trial met with them, so none moves.

Power grid. Dynamic power scales with the clock, by 1.176 at the same activity, so release 1.0's static drop of 1.93% at 1.25 times peak (run 007) becomes about 2.3%, within the 3%. The grid stays as it is unless the grade's own check shows a rail over 3%, in which case the M8 and M9 straps widen under the same bumps. Run 015 measured 2.00% on VDD and 2.24% on VSS at 1.25 times the 1 GHz peak and at most 1.81% in BIST, so the grid was kept.

Spare cells. Release 1.2's plan (``eco/spare_plan.json``, 71 groups of 14 cells) is placed by release 1.2's stage on the grade's routed layout, with its ties routed the same way.

Clocks and crossings. Every crossing is bounded to one ``core_clk`` period, now 1.000 ns. The SVF's wait for BIST, in ``tck`` cycles, was sized for 850 MHz and so is longer than a run at 1 GHz needs.

Release 2.1: the 1 GHz grade keeps a cancel-replace whole
---------------------------------------------------------

Release 2.1 takes release 1.4's fix into the 1 GHz grade. Release 2.0 holds a BIST run off while a second beat is due, but an abort in the drain (start bit or ``trst_n``) and a client stream enable cleared between the beats still let the block forget the orders before the second beat arrives (19 errors of release 1.4's directed bench, run 016). Release 2.1 is made in the metal layers of release 2.0's routed database with the spare groups that it carries, all 71 free until now. ``grade/pairs_1g.patch`` gives the change as RTL after release 2.0's patches.

The logic on top of release 2.0's::

    // link_skid, client link: the enable term that release 2.0 lacks
    ready_q <= (enable | second_due_next) & !held & !init_busy & (count_next != 2'd2);

    // mbist_controller, as in release 1.4
    settled_q <= state_q == DRAIN && wait_q == 4'd0 && idle;   // cleared by rst_n
    assign settled = settled_q && wait_q == 4'd0;
    assign start_seen = start | (state_q == DRAIN && !settled);

One register is added, ``u_mbist.settled_q``; ``u_client_link.second_due_q`` is release 2.0's. The sequencer hunk is release 1.4's word for word, since the sequencer of release 2.0 is release 1.3's.

Identification values. Release 2.0 answers with release 1.3's values although its chains differ. Release 2.1 takes values of the grade's own, each one bit away from release 2.0's so that one spare gate sets it: ``ID`` bit 4 and IDCODE bit 31 mark the 1 GHz grade, while ``ID`` bits 3:0 and the IDCODE version's bits 30:28 keep release 2.0's revision 2.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - IDCODE (version)
   * - 1.0, 1.1, 1.2
     - 0x4F535401
     - 0x10057001 (1)
   * - 1.3, 2.0
     - 0x4F535402
     - 0x20057001 (2)
   * - 1.4
     - 0x4F535403
     - 0x30057001 (3)
   * - 2.1
     - 0x4F535412
     - 0xA0057001 (10)

Slack before the change. The nets that the change joins, on release 2.0's routed layout at 1.000 ns (flow's timing, extracted, functional mode, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - net
     - what it carries
     - setup (ps)
     - hold (ps)
   * - ``_008233_``
     - synchronized start (inverted), 10 loads
     - +409.5
     - +40.9 (chain 5's hop)
   * - ``_024376_``
     - next second-due state
     - +88.3
     - +37.3
   * - ``net7549``
     - client stream enable at the ready register
     - +485.3
     - +121.7
   * - ``_045708_``, ``_046140_``
     - drain state and its inverse
     - +399.6, +423.1
     - +78.6, +88.2
   * - ``_032446_``
     - count not at 0
     - +256.8
     - +79.1
   * - ``_046322_``
     - IDCODE bit 31 into its register (``tck``)
     - +19,515.6
     - +46.1
   * - ``_016572_``
     - ``ID`` bit 4 into the read register
     - +151.8
     - +41.7

Two paths are tight. ``cli_data[125]`` reaches the client link's ready register through the next second-due state with +88.3 ps in release 2.0, and a trial route that put the enable term in an ``AO32`` in front of the ready register's ``AND5`` left that path at -1.9 ps. The enable term therefore stays off it: it joins the hold term's ``OR2`` as (enable and not hold), and the ``AND5`` input that held the enable takes the reset net that it already has on another input. Release 2.0's worst setup path (+20.3 ps, ``u_exchange_pipe.s1_data[10]`` into ``u_exchange_index.overflow_match_q[11]``) is not touched. Release 1.4's start term had +200.6 ps at 1.176 ns, about +24 ps at 1.000 ns on the same wires, and ``settled`` reads the count, whose decode arrives late: the start term takes a ``NOR2`` of its own and an ``OAI22`` and an ``INVx4`` onto the start's ten loads, in place of one ``AO32``.

The netlist change follows release 2.0's gates, found by their function and checked by equivalence against the patched RTL synthesized again:

* The ready register's ``OR2`` (``_061621_``) takes (enable and not hold) from group 27's ``AO32`` in place of the hold flop's output, and the ``AND5`` (``_061622_``) input that held the enable moves to the reset net ``net5487``.
* The combined drain term (count at 0 and core idle) is the ``AND4`` output ``_046104_``, whose three loads move to ``settled``. Group 37's ``AO32`` (reset, drain state, the combined term) feeds group 37's scan flop, and each use of ``settled`` has its own ``NOR2`` of the flop's output and the count-not-0 net.
* The synchronizer's output pin and chain 5's hop leave ``_008233_`` for a new net. Group 26's ``OAI22`` (the start, the drain state's inverse, ``settled``) and ``INVx4`` drive ``_008233_`` as the start that the sequencer sees.
* IDCODE bit 31 and ``ID`` bit 4 take their ``D`` through an ``XOR2`` with a net that is high only when the register loads the value: Capture-DR with ``IDCODE`` selected (a ``NOR2`` of the inverted capture state and the inverted instruction decode) and the ``ID`` read select (an inverter of its active-low net).

.. list-table::
   :header-rows: 1

   * - spare
     - new function
     - reads
     - distance to the logic it joins (um)
     - setup at SS, hold at FF (ps)
   * - ``spare_g27_ao32``
     - stream enable and no BIST hold
     - enable, hold flop output
     - 11.5 from the ``OR2``
     - +339.9, +107.2
   * - ``spare_g37_ao32``
     - next state of ``settled_q``
     - reset, drain state, combined drain term
     - 10.5 from the drain decode, 2.8 from the flop
     - +298.5, +59.6
   * - ``spare_g37_dff_scan``
     - ``u_mbist.settled_q``
     - next state, ``core_clk`` leaf 198, scan enable, chain 7
     - 10.1 from the leaf's buffer
     - +311.2, +36.9 (scan hop)
   * - ``spare_g37_nor2``
     - ``settled`` for the drain's three loads
     - flop output, count not 0
     - 9.2
     - +361.3, +94.3
   * - ``spare_g26_nor2``, ``spare_g26_oai22``, ``spare_g26_inv_x4``
     - ``settled`` for the start term, the start as the sequencer sees it
     - flop output, count not 0, synchronized start, drain state
     - 8.1 to 8.9 from the synchronizer
     - +115.3, +55.4
   * - ``spare_g25_nor2``, ``spare_g25_xor2``
     - Capture-DR with ``IDCODE`` selected, IDCODE bit 31
     - capture state and instruction decode, the bit's old ``D``
     - 6.3 and 8.4
     - +19,424.7, +71.3
   * - ``spare_g74_inv_x1``, ``spare_g74_xor2``
     - ``ID`` read select, ``ID`` bit 4
     - the select's active-low net, the bit's old ``D``
     - 9.7 and 4.1
     - +101.8, +56.9

The slacks are those of the routed layout (run 017). The flop joins ``core_clk`` leaf 198 (``clkbuf_leaf_198_net9986``, a ``BUFx8`` at (112.3, 72.4) um with 25 sinks, ten of them the sequencer's), the one clock net that changes. Its other sinks see their clock 0.5 to 5.4 ps later at SS and 0.0 to 4.0 ps later at FF (``eco/leaf_arrivals.tcl``). The flop is cleared by the core reset through its ``D``, as every other register of the sequencer is, and is stitched into chain 7 after ``u_mbist.wait_q[0]``, whose hop shares leaf 198, with ``SE`` on the hop's own scan enable net (``net623``). Chain 7 then holds 628 flops and the chains 627 to 628. The chain description, scan procedure and STIL are written again from release 2.0's chain description with the flop added (``eco/pairs_chain.py``). The other 141 spare flops stay off the chains.

The change touches 33 nets, listed in ``grade/pairs_1g_nets.txt``: 11 new ones and 22 that exist (the enable, the hold flop's output and the reset net at the ready register, the combined drain term, the drain state and its inverse, the count-not-0 net, the sequencer's reset, the synchronized start and chain 5's hop from it, chain 7's hop and scan enable, clock leaf 198, the capture and instruction decodes, IDCODE bit 31's and ``ID`` bit 4's old ``D``, the ``ID`` select, and the low tie nets of the five groups used). Only wires and vias on M1 to M7 change, and every other net, the clock nets included but for leaf 198, keeps its wires.

Port budgets
============

Port delays count from the mean clock arrival at the registers, so the insertion delay of the tree drops out. Every link input but ``rpt_ready`` is captured by a flop and every link output leaves a flop, so each budget covers a single port buffer, the wire and the flop. ``rpt_ready`` reaches the formatter's queue and output register and, through the transfer, the register file's counters, so its budget also covers that logic. ``cli_valid`` reaches the client link's ready register through its transfer, and in releases 1.4, 2.0 and 2.1 ``cli_data[127:125]`` reach it and the second-due register through the type decode (two ``AO32`` gates in release 1.4, release 2.0's synthesized logic in releases 2.0 and 2.1).

.. list-table::
   :header-rows: 1

   * - ports
     - outside delay
     - left inside (period less delay and 35 ps uncertainty)
   * - ``cli_*``, ``rpt_*``
     - 530 ps
     - 611 ps
   * - ``exc_*``
     - 590 ps
     - 551 ps
   * - ``md_*``
     - 470 ps
     - 671 ps
   * - ``ring_*``
     - 2.5 ns
     - 2.465 ns
   * - ``tms``, ``tdi``, ``tdo``
     - 20 ns
     - 19.965 ns
   * - ``scan_*`` in ``shift``
     - 5 ns
     - 4.965 ns

Release 2.0's budgets keep each port's share of the 1.000 ns period: ``cli_*`` and ``rpt_*`` 451 ps outside and 514 ps inside, ``exc_*`` 502 and 463 ps, ``md_*`` 400 and 565 ps; the ring, TAP and scan budgets do not change.

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. The exchange link has the smallest share inside, because its parser sits farther away, so its flops are placed next to the north pins.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - measured by
   * - size
     - about 50,000 cells; ``FWD_DEPTH`` chosen to come nearest
     - synthesis report
   * - throughput
     - at least 1.5 events per cycle with both streams busy
     - workload run, ``FIGURE events_per_cycle``
   * - fill latency
     - nine cycles or fewer without contention
     - latency run, ``FIGURE fill_latency_cycles``
   * - BIST
     - all 13 macros in under 50,000 core cycles
     - BIST run, ``FIGURE bist_cycles``
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty, every mode
     - sign-off
   * - hold
     - SS and FF, 8 ps uncertainty, every mode
     - sign-off
   * - IR drop
     - 3% per rail at 1.25 times peak and in BIST
     - sign-off at the workload's power, own script at 1.25 times and in BIST
   * - SLVT
     - 25% of cells or fewer
     - own script
   * - utilization
     - 52% at the first placement, outline fixed at freeze
     - own script
   * - scan
     - 16 chains, lengths within 1%, lockups at clock changes
     - own script and scan shift simulation
