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
