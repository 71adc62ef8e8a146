=======================
Jewelwing-OST interface
=======================

The order state tracker ``ost`` takes client events on one 128-bit valid/ready link and exchange events on another, keeps the state of up to 1,024 orders, and sends reports to the risk gate on a third link. It also carries the trigger block's market-data bus through two register stages, answers register accesses from the 200 MHz register ring, and is tested through full scan and a TAP that runs memory BIST. This document gives everything that can be seen at the ports and in the registers, in enough detail to verify the block from.

Ports
=====

All link ports are in the ``core_clk`` domain unless stated otherwise. Every input of a link is captured by a flop and every output leaves a flop.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - own
     - core clock, 850 MHz (1 GHz in releases 2.0, 2.1, 2.2 and 2.3)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cli_valid``, ``cli_ready``, ``cli_data``
     - in, out, in
     - 1, 1, 128
     - ``core_clk``
     - client events
   * - ``exc_valid``, ``exc_ready``, ``exc_data``
     - in, out, in
     - 1, 1, 128
     - ``core_clk``
     - exchange events
   * - ``rpt_valid``, ``rpt_ready``, ``rpt_data``
     - out, in, out
     - 1, 1, 128
     - ``core_clk``
     - reports to the risk gate
   * - ``md_in_valid``, ``md_in_data``
     - in
     - 1, 256
     - ``core_clk``
     - market data from the trigger block
   * - ``md_out_valid``, ``md_out_data``
     - out
     - 1, 256
     - ``core_clk``
     - market data, two cycles later
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     - own, async
     - register ring clock (200 MHz) and reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - ring frames from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - ring frames to the east neighbour
   * - ``ring_node_select``
     - in
     - 2
     - static
     - node address select, tied at the chip (release 1.3)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port, 25 MHz
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static, ``core_clk``
     - scan test mode and shift enable, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - scan chain ends, one per tester channel

A transfer on a link happens in every cycle in which valid and ready are both high at the rising edge of ``core_clk``. A sender must hold valid and data until the transfer. ``cli_ready`` and ``exc_ready`` may fall in any cycle, and never depend on ``cli_valid`` or ``exc_valid`` in the same cycle. ``rpt_valid`` stays high and ``rpt_data`` stays unchanged until a transfer.

Client events
=============

A client event is one beat, except a cancel-replace, which is two: the first beat names the order to replace, and the second beat is the new order. A first beat of a cancel-replace must be followed by its second beat before any other client event.

.. list-table:: ``cli_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - type
     - 0 new order, 1 cancel, 2 cancel-replace first beat, 3 to 7 reserved
   * - 124
     - side
     - 0 buy, 1 sell
   * - 123:104
     - quantity
     - order quantity, unsigned
   * - 103:96
     - reserved
     - ignored
   * - 95:64
     - price
     - limit price, passed through
   * - 63:0
     - client ID
     - client order ID

In a cancel and in the first beat of a cancel-replace only type and client ID are read. The second beat of a cancel-replace is read as a new order, whatever its type field holds.

Exchange events
===============

Every exchange event is one beat.

.. list-table:: ``exc_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - type
     - 0 ack, 1 replace ack, 2 cancel ack, 3 reject, 4 fill, 5 to 7 reserved
   * - 124:105
     - quantity
     - fill quantity (fill only)
   * - 104:80
     - reserved
     - ignored
   * - 79:64
     - handle
     - order handle (ack, replace ack, cancel ack, reject)
   * - 63:0
     - exchange ID
     - exchange order ID (ack, replace ack, fill)

The handle is the one that the block reported when it accepted the order: bits 15:6 are the slot and bits 5:0 the sequence number. An ack and a replace ack introduce the exchange ID of the order that the handle names. A fill names its order by exchange ID alone. A reject answers whatever request was outstanding for the handle's order: a new order, a cancel or a cancel-replace.

Reports
=======

A report is 64 bits. A report beat carries one or two reports: the first in ``rpt_data[63:0]`` and, if present, a second in ``rpt_data[127:64]``. A report slot whose kind is 0 is empty, and the second slot is never filled while the first is empty.

.. list-table:: report fields
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - kind
   * - 59:44
     - handle
   * - 43:24
     - quantity
   * - 23:0
     - detail

.. list-table:: report kinds
   :header-rows: 1

   * - kind
     - name
     - cause
     - quantity
     - detail
   * - 1
     - ``ACCEPTED``
     - new order accepted
     - order quantity
     - client ID bits 23:0
   * - 2
     - ``CANCEL_SENT``
     - cancel accepted
     - leaves quantity
     - 0
   * - 3
     - ``REPLACE_SENT``
     - cancel-replace accepted (handle of the new order)
     - new order quantity
     - handle of the original order
   * - 4
     - ``ACKED``
     - ack applied
     - leaves quantity
     - 0
   * - 5
     - ``FILLED``
     - fill applied
     - fill quantity
     - leaves quantity after the fill
   * - 6
     - ``CANCELED``
     - cancel ack applied
     - leaves quantity
     - 0
   * - 7
     - ``REPLACED``
     - replace ack applied (handle of the new order)
     - new order quantity
     - handle of the original order
   * - 8
     - ``REJECTED``
     - reject of a new order
     - order quantity
     - 0
   * - 9
     - ``CANCEL_REJECTED``
     - reject of a cancel
     - leaves quantity
     - 0
   * - 10
     - ``REPLACE_REJECTED``
     - reject of a cancel-replace (handle of the new order)
     - new order quantity
     - handle of the original order
   * - 15
     - ``ERROR``
     - an event that was not applied
     - see below
     - see below

An error report has this layout:

.. list-table:: error report
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - 15
   * - 59:56
     - reason
   * - 55:52
     - event code: the client type (0 to 7), or 8 plus the exchange type
   * - 51:40
     - 0
   * - 39:0
     - key: bits 39:0 of the event's ID for an event found by ID (and for a reserved client type), or the handle in bits 15:0 for an event found by handle (and for a reserved exchange type)

.. list-table:: error reasons
   :header-rows: 1

   * - reason
     - name
     - meaning
   * - 1
     - ``DUPLICATE``
     - a new order (or the new order of a cancel-replace) whose client ID is live, or an ack whose exchange ID is live
   * - 2
     - ``SET_FULL``
     - a new order whose client index set has no free way
   * - 3
     - ``UNKNOWN``
     - a cancel, cancel-replace or fill whose ID is not live, or that reaches a closed order
   * - 4
     - ``STATE``
     - an event that the order's state does not expect (see the state table)
   * - 5
     - ``STALE``
     - an answer whose handle names a free slot, or whose sequence number differs from the slot's
   * - 6
     - ``OVERFLOW``
     - an ack whose exchange set is full and whose overflow table is full
   * - 7
     - ``TYPE``
     - a reserved event type

Every client event produces exactly one report, counting a cancel-replace (both beats) as one event. Every exchange event produces exactly one report. The error key of a cancel-replace is the new order's ID for ``DUPLICATE`` and ``SET_FULL``, and the original order's ID for ``UNKNOWN`` and ``STATE``. Where an event has several faults, the first of this list is reported: ``TYPE``, ``STALE``, ``UNKNOWN``, ``STATE``, ``DUPLICATE``, ``SET_FULL``, ``OVERFLOW``. A replace ack is checked for ``DUPLICATE`` and ``OVERFLOW`` as an ack is.

Reports of one stream leave in the order of that stream's events. Reports of the two streams interleave in the order in which the events were applied. Two events on one order are always applied one after the other, and their reports leave in that order.

Orders
======

Slots and handles
-----------------

An order lives in one of 1,024 slots. The client index is four-way set-associative over 256 sets, and an order's slot is ``{way[1:0], set[7:0]}`` of its client index entry. The set of a 64-bit ID is the exclusive OR of its eight bytes:

``set = id[7:0] ^ id[15:8] ^ id[23:16] ^ id[31:24] ^ id[39:32] ^ id[47:40] ^ id[55:48] ^ id[63:56]``

The exchange index uses the same function on the exchange ID, also with four ways over 256 sets. A new order takes the lowest-numbered free way of its set. An ack whose exchange set has no free way takes the lowest free entry of a 16-entry overflow table, searched alongside every exchange lookup. An ack that finds both full is reported as ``OVERFLOW`` and not applied.

In releases 1.6 and 2.3 the sequence number counts the accepted new orders, the new order of a cancel-replace included, and wraps from 63 to 0. No reset restarts it, neither a core reset, nor a reset with ``core_rst_n``, ``ring_rst_n`` and ``trst_n`` low together, and a BIST run leaves it unchanged. Its value at power-up is arbitrary. A new order's handle therefore differs from the handles of the 63 new orders accepted before it, whatever resets and BIST runs came between them. In releases 1.5 and 2.2 bits 4:0 count the accepted new orders and wrap from 31 to 0, and bit 5 is an epoch that changes when the record initialisation after a core reset or BIST run ends, the count then starting again at 0. In earlier releases the sequence number is a six-bit counter that a core reset restarts at 0 and a BIST run leaves unchanged. A handle is ``{slot, sequence}``. An answer is applied only if its slot is allocated and holds that sequence number; otherwise it is reported as ``STALE``.

Order states
------------

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - ``CLOSED``
     - no order; the slot is free unless held
   * - ``NEW``
     - sent to the exchange, awaiting its ack
   * - ``LIVE``
     - acknowledged by the exchange
   * - ``CANCEL_PENDING``
     - cancel sent, awaiting the answer
   * - ``REPLACE_PENDING``
     - original order of a cancel-replace that awaits its answer
   * - ``REPLACE_NEW``
     - new order of a cancel-replace, awaiting its answer
   * - ``FILLED_HELD``
     - completely filled while a cancel or a cancel-replace was outstanding; the slot stays allocated until the answer arrives

Outcome of every event
----------------------

Events found by ID that miss are reported ``UNKNOWN`` and change nothing. Answers found by handle whose handle is stale are reported ``STALE`` and change nothing. "Free" below means that the slot's client index entry is released, and "drop" that the order's exchange index entry (or overflow entry) is released.

.. list-table::
   :header-rows: 1

   * - event
     - state
     - outcome
     - report
   * - new order
     - ID live
     - none
     - ``ERROR DUPLICATE``
   * - new order
     - set full
     - none
     - ``ERROR SET_FULL``
   * - new order
     - otherwise
     - slot allocated, state ``NEW``
     - ``ACCEPTED``
   * - cancel
     - ``LIVE``
     - ``CANCEL_PENDING``
     - ``CANCEL_SENT``
   * - cancel
     - ``CLOSED``
     - none
     - ``ERROR UNKNOWN``
   * - cancel
     - any other
     - none
     - ``ERROR STATE``
   * - cancel-replace A by B
     - A ``LIVE``, B accepted
     - A ``REPLACE_PENDING``, B allocated in ``REPLACE_NEW``
     - ``REPLACE_SENT``
   * - cancel-replace A by B
     - A missing or ``CLOSED``
     - none
     - ``ERROR UNKNOWN``
   * - cancel-replace A by B
     - A in any other state
     - none
     - ``ERROR STATE``
   * - cancel-replace A by B
     - A ``LIVE``, B ID live or B set full
     - none
     - ``ERROR DUPLICATE`` or ``ERROR SET_FULL``
   * - ack
     - ``NEW``
     - ``LIVE``, exchange ID entered
     - ``ACKED``
   * - ack
     - ``NEW``, exchange ID live
     - none
     - ``ERROR DUPLICATE``
   * - ack
     - ``NEW``, exchange set and overflow table full
     - none
     - ``ERROR OVERFLOW``
   * - replace ack
     - ``REPLACE_NEW``
     - ``LIVE``, exchange ID entered; the original order is freed and dropped
     - ``REPLACED``
   * - cancel ack
     - ``CANCEL_PENDING``
     - ``CLOSED``, freed and dropped
     - ``CANCELED``
   * - reject
     - ``NEW``
     - ``CLOSED``, freed
     - ``REJECTED``
   * - reject
     - ``CANCEL_PENDING``
     - ``LIVE``
     - ``CANCEL_REJECTED``
   * - reject
     - ``FILLED_HELD``
     - ``CLOSED``, freed
     - ``CANCEL_REJECTED``
   * - reject
     - ``REPLACE_NEW``
     - ``CLOSED``, freed; the original returns to ``LIVE``, or is closed and freed if it is ``FILLED_HELD``
     - ``REPLACE_REJECTED``
   * - fill
     - ``LIVE``, ``CANCEL_PENDING``, ``REPLACE_PENDING``, leaves stay above 0
     - leaves reduced by the fill quantity
     - ``FILLED``
   * - fill
     - ``LIVE``, leaves reach 0
     - ``CLOSED``, freed and dropped
     - ``FILLED``
   * - fill
     - ``CANCEL_PENDING`` or ``REPLACE_PENDING``, leaves reach 0
     - ``FILLED_HELD``, dropped
     - ``FILLED``
   * - fill
     - ``FILLED_HELD``
     - none
     - ``ERROR UNKNOWN``
   * - any answer or fill
     - any state not listed for it
     - none
     - ``ERROR STATE``

A fill whose quantity exceeds the leaves quantity reduces the leaves to 0. The leaves quantity of a new order is its order quantity. The original order of a cancel-replace keeps receiving fills until the answer. A replace ack makes the new order live with its own quantity, whatever the original had left.

Where requests meet
-------------------

The block applies the events of both streams one at a time in some order, and the outcome of every event is the one that the state table gives in that order. The order between the streams is free, with these exceptions and limits:

* Events of one stream are applied in the order in which they arrived.
* Two events on one order are never applied in the same cycle. Where a client event and an exchange event reach the same slot together, the exchange event is applied first.
* A fill right behind its own ack (the next exchange event) finds the order. Two acks into one exchange set, back to back, take different ways.
* A new order is checked for a free way and for a live duplicate when it enters the index, four cycles before it is applied. Where a close on the same set or ID is applied in those four cycles, either ``SET_FULL`` (or ``DUPLICATE``) or acceptance may be reported. A refused new order never leaves its ID findable: a cancel right behind a refused duplicate finds the live order.
* An ack racing a cancel: the cancel is applied to ``NEW`` and reported ``ERROR STATE``, or to ``LIVE`` and sent, depending on which is applied first.
* A fill racing a cancel ack: a fill applied after the cancel ack is reported ``ERROR UNKNOWN``.
* A final fill of an order with a cancel or cancel-replace outstanding holds its slot (``FILLED_HELD``), so the answer can never reach a newer order in that slot.
* A client event on the original order of a cancel-replace that follows the ``REPLACE_REJECTED`` report finds the original restored (``LIVE``, or closed if it was ``FILLED_HELD``). The block holds such an event until the restore is applied. In releases 1.5, 1.6, 2.2 and 2.3 a new order that follows the report also finds a held original closed and freed: its way is free and its client ID is no longer live. In earlier releases a new order transferred up to three cycles after the report can still be refused ``SET_FULL`` or ``DUPLICATE``.
* In releases 1.5, 1.6, 2.2 and 2.3 a cancel-replace is applied when its first beat is applied, with the outcome that the state table gives for the original as it stands then. An exchange event that would change the original after that point, a replace ack or reject of an earlier cancel-replace of it included, waits until the second beat has been applied, and the exchange events behind it wait too, so its outcome and its report follow the pair's. In earlier releases such an event can be applied and reported between the beats, ahead of the pair's report.
* In releases 1.5, 1.6, 2.2 and 2.3 an ack or replace ack whose exchange set has no free way waits on the exchange link until every exchange event ahead of it, and any cancel-replace whose second beat the block is already processing, has been applied. An ack is reported ``DUPLICATE`` only if its exchange ID is still live when the ack is applied. A fill or ack waits one cycle behind an ack into the same exchange set, and behind an ack that found its exchange ID live until that ack is applied, and no ack passes such an ack. In releases 1.6 and 2.3 every exchange event but a fill waits on the exchange link behind a reject until the reject has been applied and, where the reject closes a held original, until the original has been freed, so an ack can take the original's way or overflow entry and is not refused ``DUPLICATE`` for its exchange ID, and an answer with the original's handle is reported ``STALE``. In releases 1.5 and 2.2 an ack up to 11 cycles behind such a reject can be judged before the entry is freed: it takes an overflow entry in place of the free way, or is refused ``OVERFLOW`` or ``DUPLICATE``. An answer with the original's handle 1 to 5 cycles behind the reject is reported ``ERROR STATE`` there, and changes nothing. In earlier releases an ack 1 to 5 cycles behind an event that drops an exchange entry of its set or ID, or behind a refused ack into its set, sees the index as it stood before that event: a live duplicate that is gone, an overflow entry in place of a free way, or ``OVERFLOW`` with entries free.
* A fill is applied only to the order whose exchange entry it found. A fill of an exchange ID that a refused ack tried to enter is reported ``ERROR UNKNOWN``.
* The exchange never acks a cancel-replace of an order that it has completely filled.
* A cancel-pending order releases its exchange entry when it is completely filled. At most four originals of a cancel-replace at a time have their exchange entry released while they are ``FILLED_HELD``. The way or overflow entry of such an original stays taken until its answer, so an ack into its set takes another entry, or is refused ``OVERFLOW`` with the overflow table full. The exchange entry of a fifth held original stays live until its answer, and an ack that reuses its exchange ID before then is reported ``ERROR DUPLICATE``.
* An answer with a stale handle whose slot a new order has reserved in the last four cycles may be reported ``ERROR STATE`` instead of ``ERROR STALE``. Neither changes anything.

Throughput and latency
======================

Each stream takes up to one beat per cycle. With both streams busy the block sustains at least 1.5 events per cycle in the workload of the plan. A fill on an idle block is on ``rpt_data`` in the seventh cycle counted from the cycle of its transfer on ``exc_data`` as the first, and never later than the ninth.

Reset
=====

Each clock domain has its own reset port, asserted asynchronously and released in step with its clock through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Empties both pipelines, the forwarding buffer and the formatter, releases every client and exchange index entry and the overflow table (all orders are forgotten), clears the counters and sets the register file to its reset values, stops a BIST run and clears its done and fail bits, and leaves the sequence counter as it stands in releases 1.6 and 2.3 (see Slots and handles for earlier releases). ``cli_ready``, ``exc_ready``, ``rpt_valid`` and ``md_out_valid`` are low from the first rising edge of ``core_clk`` after the reset's assertion until it ends, and a report beat waiting at that edge is dropped. A client or exchange beat transferred at that edge is lost with the events in flight. A report beat transferred at that edge has been sent. After the reset a BIST run starts only once the start bit has been seen at 0 (see Memory BIST). In releases 1.5, 1.6, 2.2 and 2.3 a ring access that the core performed before the first rising edge of ``core_clk`` after the reset's assertion completes with the value that it read then, and a write is not performed again after the reset, so its register holds its reset value. An access that the core had not yet performed waits and is performed after the reset ends, on the registers' reset values. In earlier releases the read data can change while the ring node takes it, and an access performed shortly before the reset is performed again after it.
   * - ``ring_rst_n``
     - Resets the ring node and the ring side of the register handshake. ``ring_out_valid`` is low. An access whose request the core has not yet taken is lost; one that it has taken completes inside the core, and its response is lost. A frame that arrives while the node is in reset is lost, so on a ring of several instances a node in reset cuts the ring, and a response from an instance before it is lost too.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset, selects IDCODE and clears the BIST start and mask registers. A BIST run in progress is aborted and reports not done. In releases 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3 an abort in the drain takes effect when the drain completes (see Memory BIST). The start register is cleared by ``trst_n`` even while ``tck`` is stopped.

After a core reset, and after every BIST run (finished or aborted), the block writes every record as closed before it accepts an event. This takes 256 cycles, during which ``cli_ready`` and ``exc_ready`` stay low and the STATUS register shows the initialisation. After a core reset the links reopen 259 or 260 ``core_clk`` cycles after ``core_rst_n`` is released, the reset synchronizer giving the spread of one cycle. A count of cycles after an event, here and under TAP and Memory BIST, is the number of rising edges of ``core_clk`` after the event up to and including the first edge that samples the ready at its new level: for a reopening, the edge of the first possible transfer. An event that arrives in the first cycle after ``cli_ready`` or ``exc_ready`` rises is accepted normally.

In releases 1.6 and 2.3 an answer to an order that a core reset or BIST run made the block forget is reported ``STALE`` and changes nothing, whatever the number of core resets and BIST runs since and whichever resets were low together, because the order now in its slot took another sequence number. The only exception is the one that holds without a reset: a handle recurs after 64 new orders (see Slots and handles). In releases 1.5 and 2.2 an answer to an order made before the last two core resets or BIST runs, or before one reset of all three reset ports while the epoch was 0, carries the current epoch bit again and can reach an order made since, as can an answer to an order that closed in the current epoch once 32 more new orders have been accepted. In earlier releases a core reset restarts the sequence counter, so an answer to an order made before the reset can reach an order made after it that took the same handle.

Market-data pass-through
========================

``md_out_valid`` and ``md_out_data`` repeat ``md_in_valid`` and ``md_in_data`` exactly two ``core_clk`` cycles later, with no back-pressure. The data stages load only when the valid bit entering them is high, so ``md_out_data`` holds its last valid value while ``md_out_valid`` is low, except that a beat in the first stage when a core reset begins reaches ``md_out_data`` with ``md_out_valid`` low. From the first ``core_clk`` edge of a core reset until it ends, ``md_out_valid`` is low.

Register ring
=============

A ring frame is 48 bits, carried with ``ring_in_valid`` or ``ring_out_valid`` in one ``ring_clk`` cycle. The ring has no back-pressure.

.. list-table:: ring frame
   :header-rows: 1

   * - bits
     - field
   * - 47:40
     - node address
   * - 39
     - write
   * - 38
     - response
   * - 37
     - error
   * - 36:32
     - register number
   * - 31:0
     - data

The node's address is 0x2A in releases 1.0 to 1.2. From release 1.3 it is 0x2A exclusive-or ``ring_node_select``, so that up to four instances can share one ring:

.. list-table::
   :header-rows: 1

   * - ``ring_node_select``
     - node address
   * - 0
     - 0x2A
   * - 1
     - 0x2B
   * - 2
     - 0x28
   * - 3
     - 0x29

``ring_node_select`` is static. The chip ties each instance's select to its own value with tie cells, and it must never change while ``ring_rst_n`` is high. The select is not registered, and the node compares each arriving frame against the address that the select gives in that cycle. After a ring reset the node takes a request to its address from the first ``ring_clk`` cycle in which its reset synchronizer has released it, exactly as it does at 0x2A in release 1.2, and every frame for another address passes through.

A frame that is not a request to this node (another address, or the response bit set) leaves on ``ring_out`` one ``ring_clk`` cycle after it arrived, unchanged. A request to this node is taken off the ring and performed in the core domain through a four-phase handshake. Its response, the same frame with the response bit set and, for a read, the register's value in the data field, leaves on ``ring_out`` in the first cycle after completion in which no frame is forwarded. A request is being performed from the cycle in which the node takes it until its response leaves on ``ring_out``. A request that arrives while another is being performed is answered at once, in place, with the response and error bits set and the data unchanged. A request's round trip is 2 to 4 ``ring_clk`` cycles plus 3 to 4 ``core_clk`` cycles.

Registers
=========

The registers are 32 bits wide, in the core domain. Writes to read-only registers and accesses to unlisted numbers are ignored, and unlisted numbers read 0.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - reset
     - contents
   * - 0
     - ``ID``
     - read
     - 0x4F535401, 0x4F535402 from release 1.3 (release 2.0 too), 0x4F535403 in release 1.4, 0x4F535412 in release 2.1, 0x4F535404 in release 1.5, 0x4F535414 in release 2.2, 0x4F535405 in release 1.6, 0x4F535415 in release 2.3
     - block identifier: bits 31:8 "OST" in ASCII, bits 7:0 the revision
   * - 1
     - ``CONTROL``
     - read, write
     - 0x3
     - bit 0 client stream enable, bit 1 exchange stream enable; while an enable is 0 the stream's ready is low, except that releases 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3 still take a due second beat of a cancel-replace
   * - 2
     - ``STATUS``
     - read
     - 0
     - bit 0 record initialisation in progress, bit 1 BIST running, bit 2 client link open (``cli_ready`` high), bit 3 exchange link open
   * - 3
     - ``CLIENT_EVENTS``
     - read, write clears
     - 0
     - client events, those reported as errors included (a cancel-replace counts once)
   * - 4
     - ``EXCHANGE_EVENTS``
     - read, write clears
     - 0
     - exchange events, those reported as errors included
   * - 5
     - ``REPORTS``
     - read, write clears
     - 0
     - reports sent
   * - 6
     - ``ERRORS``
     - read, write clears
     - 0
     - error reports sent
   * - 7
     - ``OCCUPANCY``
     - read
     - 0
     - allocated slots, counting a slot from the cycle that a new order reserves it in the index
   * - 8
     - ``OCCUPANCY_MAX``
     - read, write clears
     - 0
     - highest ``OCCUPANCY`` since the last clear
   * - 9
     - ``FORWARD_MAX``
     - read, write clears
     - 0
     - highest number of forwarding-buffer entries in use since the last clear

Counters wrap at 2\ :sup:`32`. A write that clears a counter in the same cycle as an increment leaves 0.

Test access port
================

The TAP follows IEEE 1149.1 with a four-bit instruction register. Capture-IR loads 0b0001. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001 (selected in Test-Logic-Reset)
     - 32 bits, 0x10057001, 0x20057001 from release 1.3 (version field, bits 31:28, 2; release 2.0 too), 0x30057001 in release 1.4 (version 3), 0xA0057001 in release 2.1 (version 10), 0x40057001 in release 1.5 (version 4), 0xC0057001 in release 2.2 (version 12), 0x50057001 in release 1.6 (version 5) and 0xD0057001 in release 2.3 (version 13)
   * - ``BIST_CTRL``
     - 0b0010
     - 14 bits: bit 13 start, bits 12:0 macro mask; Capture-DR loads the current values, Update-DR writes them
   * - ``BIST_STATUS``
     - 0b0011
     - 27 bits, read only: bits 12:0 done, bits 25:13 fail, bit 26 running
   * - ``BYPASS``
     - 0b1111 and every unlisted code
     - 1 bit, captures 0

The controller, the instruction shift stage, the data shift register and ``tdo`` change on the rising edge of ``tck``. The instruction register and the update stage of ``BIST_CTRL`` (start and mask) change on the falling edge of ``tck``, as IEEE 1149.1 names it:

.. list-table::
   :header-rows: 1

   * - controller state at the falling edge
     - instruction register
     - start and mask
   * - Update-IR
     - takes the instruction shift stage
     - unchanged
   * - Update-DR with ``BIST_CTRL`` selected
     - unchanged
     - take bits 13 and 12:0 of the data shift register
   * - Test-Logic-Reset
     - IDCODE
     - 0
   * - any other
     - unchanged
     - unchanged

``trst_n`` low sets the instruction register to IDCODE and clears the start bit at once, with or without ``tck``, and the mask at the next falling edge. A value written by Update-IR is in force for a Capture-DR that follows at once, and one written by Update-DR for a Capture-DR reached straight through Select-DR-Scan. The core takes the start bit through a two-flop synchronizer on ``core_clk``, so a run begins, and ``cli_ready`` and ``exc_ready`` fall, 6 or 7 ``core_clk`` cycles after the falling edge in Update-DR, never before it. A ``trst_n`` pulse between the rising edge that enters Update-DR and the falling edge that follows leaves the start bit at 0, so no run begins. Release 1.0 wrote these registers on the rising edge that enters Update-IR or Update-DR, half a ``tck`` period earlier; release 1.1 writes them as above.

In Capture-IR, Shift-IR, Exit1-IR, Pause-IR and Exit2-IR ``tdo`` shows bit 0 of the instruction shift stage, so an IR scan paused in Pause-IR goes on where it stopped (releases 1.5, 1.6, 2.2 and 2.3; in earlier releases the first ``tdo`` bit after Exit2-IR is bit 0 of the data shift register, and the instruction loaded is still right). ``tdo`` changes on the rising edge of ``tck`` in every release. Its output budget is half the ``tck`` period, and a value launched on the falling edge would reach the chip's capturing edge with none of it left, so a chip's TAP retimes ``tdo`` onto the falling edge.

Memory BIST
===========

The 13 macros are numbered as below. Group A runs first, then group B, each macro of a group in parallel.

.. list-table::
   :header-rows: 1

   * - number
     - macro
     - group
   * - 0 to 3
     - client key banks, ways 0 to 3 (256 x 64)
     - A
   * - 4 to 7
     - exchange key banks, ways 0 to 3 (256 x 64)
     - A
   * - 8
     - back-pointer bank (256 x 64)
     - B
   * - 9 to 12
     - record banks 0 to 3 (256 x 128)
     - B

A run starts when the start bit is written from 0 to 1. The core then stops accepting events (in releases 2.0, 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3, after the second beat of a cancel-replace whose first beat it has taken, a wait for ``cli_ready`` alone: ``exc_ready`` falls when the run starts, whatever the client link's state), lets every event in flight finish and its report leave, and runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) on the macros whose mask bit is set, first with a solid background (0 for every bit) and then with a checkerboard (0x55...5 at even addresses and 0xAA...A at odd ones; w1 writes the complement). Each group's March elements take 5,120 cycles, so the run takes 10,240 cycles for both groups, plus the drain and about 30 cycles of overhead, from which the SVF's waits are sized. A group with no selected macro is skipped. On an idle block the links reopen 5,395 or 5,396 ``core_clk`` cycles after the falling edge in Update-DR for one group, and 10,515 or 10,516 for both, the record initialisation included. At the end each selected macro's done bit is set and its fail bit is set if any read differed from the expected word. The block then forgets every order and initialises the records, as after a core reset, and reopens the links. A run leaves ``CONTROL``, the counters, ``OCCUPANCY_MAX`` and ``FORWARD_MAX`` unchanged, and ``OCCUPANCY`` falls to 0. Done and fail bits stay until the start bit is written to 0, or until a core reset, either of which clears them. Clearing the start bit during a run, or a TAP reset, aborts the run: no done bit is set, and the block forgets every order, initialises the records and reopens the links. In releases 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3 a clear of the start bit in the drain is seen only when the drain is complete, so the run then ends as an abort with the core idle. The mask must not change while the start bit is 1.

Running (``STATUS`` bit 1, ``BIST_STATUS`` bit 26) is set from the start of the drain through the March elements and the flush, and falls about four ``core_clk`` cycles after done and fail are set, as the record initialisation (``STATUS`` bit 0) begins. The 27 status bits cross to ``tck`` one by one, so a read while done and fail are changing can show a done bit without its fail bit. Done and fail are valid in a ``BIST_STATUS`` read that shows running 0.

A core reset stops a run and clears done and fail, and after it a run starts only once the start bit has been seen at 0. A run that a core reset stops does not start again while start stays 1, and a start bit written to 1 while ``core_rst_n`` is asserted starts no run, while ``BIST_CTRL`` reads start 1 and ``BIST_STATUS`` reads 0. Start must therefore be written from 0 to 1 with the core out of reset.

Cancel-replace across a BIST run
--------------------------------

The two beats of a cancel-replace always fall on the same side of the forgetting that ends a BIST run, finished or aborted. In releases 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3 the client link takes a due second beat whatever the run's state, and the block forgets only when the core is idle, so the pair either completes before the orders are forgotten or is sent after the links reopen. A second beat is due from the cycle in which the link takes a first beat (a beat of type 2 that is not itself a second beat) until the cycle in which it takes the next beat. The cases below hold for releases 1.4, 1.5, 1.6, 2.1, 2.2 and 2.3 alike, at their own clocks.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first beat offered while ``cli_ready`` is low, or not yet taken when ``cli_ready`` falls for the run
     - No pair has begun. The beat waits at the port and is taken as a first beat after the links reopen, with the orders forgotten.
   * - first beat taken before the run starts or in the cycle in which ``cli_ready`` would fall for it
     - The run does not lower ``cli_ready`` while the second beat is due, however long it takes to arrive, and ``cli_ready`` falls in the cycle after the beat is taken. A full skid buffer still lowers it under back-pressure, as at any time. The pair completes and its report leaves before the March elements begin, and the run forgets the order that it made.
   * - client stream enable (``CONTROL`` bit 0) cleared while a second beat is due, before or during the run
     - The link still takes the second beat, so the pair completes before the March elements begin. The enable takes effect at the next event boundary.
   * - start bit cleared, or TAP reset, during the drain with a second beat due
     - The run is aborted and no done bit is set. The abort does not lower ``cli_ready`` while the second beat is due, although a full skid buffer still lowers it under back-pressure. The block waits until every event in flight, the pair included, has finished and its report has left, then forgets every order, initialises the records and reopens the links.
   * - start bit cleared during the drain and set again
     - A clear is seen only when the drain is complete. If the bit is set again before then, the clear is never seen and the run goes on with the mask that it started with. If it is set again while the records are being initialised after the abort, a new run begins with the new mask and the links stay closed until it ends. Set later, it starts an ordinary run.
   * - start bit cleared during the March elements or the flush
     - No second beat can be due, since the drain ended with the link idle. The run is aborted as before.
   * - core reset with a second beat due
     - The reset forgets the first beat with every order. The first beat after the reset is read by its own type field, so the client must send the whole cancel-replace again.

The client must still follow every first beat with its second beat. An abort in the drain, by the start bit or by ``trst_n``, waits for that beat and for the report link without a time limit: the block leaves the drain when the beat has been taken and every report has left, or sooner only by a core reset. In releases 1.0 to 1.3 ``cli_ready`` can fall between the two beats, so a run can forget the orders between them and the second beat then meets a stale first beat. In release 2.0 the second row holds, but an abort in the drain, or a client stream enable cleared while a second beat is due, can forget the orders before the beat arrives. For those releases the client must not start or abort a BIST run while cancel-replaces are being sent (*Jewelwing-OST integration*, Release 1.4). Release 2.1 withdraws that rule for the 1 GHz grade.

Scan
====

In functional use ``scan_mode`` and ``scan_en`` are low. With ``scan_mode`` high each reset synchronizer is bypassed by its reset port. The chains and their order are described in the chain description that the flow writes after placement.
