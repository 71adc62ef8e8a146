=========================
Jewelwing-OST integration
=========================

``ost`` is delivered as a hardened block for the chip's top level. Its ports and their behaviour are specified in the document *Jewelwing-OST interface*, and the inside of the block in *Jewelwing-OST plan*. ``make views`` builds every view into ``build/handoff/`` from the final database, and ``make signoff`` reads each of them back after the sign-off run. Figures in this document come from run 009, whose layout run 010 rebuilt from a clean checkout for release 1.0, unless a figure names another run; release 2.0's come from run 015.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/handoff/``
     - contents
   * - layout
     - ``ost.gds``
     - top cell ``ost``, 248.076 x 154.980 um; the two fakeram macros are black boxes (see Macros)
   * - netlist
     - ``ost.v``
     - routed, with scan chains and clock trees, without fill and tap cells; 60,927 instances
   * - abstract
     - ``ost.lef``
     - class BLOCK, signal pins on M4 to M7 at the edges, ``VDD`` and ``VSS`` on M9, every layer obstructed
   * - timing
     - ``ost_slow.lib``, ``ost_fast.lib``
     - each written in a session with that corner alone, from constraints without the ports' driving cell
   * - parasitics
     - ``ost_slow.spef``, ``ost_fast.spef``
     - one extraction of the final layout with the kit's RC rules and via resistances, which serve both corners
   * - constraints
     - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``
     - one self-contained file a mode, times in ps (see Constraints)
   * - pin order
     - ``ost_pins.csv``
     - port, direction, edge, layer and position of every signal pin, by edge and then along it
   * - scan
     - ``ost_scan.json``, ``ost_scan.stil``
     - chains and the shift and capture procedure, in JSON and in IEEE 1450 STIL (see Scan)
   * - memory BIST
     - ``ost_bist.svf``
     - a test per macro and per BIST group in IEEE 1149.1 SVF (see Memory BIST)

``make views-check`` reads each view with the tool that a chip team would use and writes what it read to ``build/handoff_check/views.txt``. A view that cannot be read fails the check, and a copy of the abstract without ``tdo`` is seen to fail it. A release with spare cells hands off their list, which the check reads back against the final DEF; for releases 1.0 and 1.1, which have none, the check finds no spare cell in the DEF, and a layout with spare cells but no list is seen to fail it.

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - what was seen
   * - ``ost.lef``
     - OpenROAD's LEF reader, against ``final.def``
     - size equal to the die; all 1,045 signal pins on the layout's edge, layer and direction (south 131 on M5 and 131 on M7, north 65 and 65, west 175 on M4 and 172 on M6, east 154 and 152); obstructions on every layer
   * - ``ost_slow.lib``, ``ost_fast.lib``
     - OpenSTA
     - 1,045 ports matching the netlist; a setup check for every input but the 18 held by case analysis, the 33 reserved bits and the 3 asynchronous resets, a hold check for the same, a clock-to-output arc for every output; a wrapper at the func budgets meets setup (+22.8 ps slow, +279.2 ps fast) and hold (+46.0 ps slow, +17.5 ps fast)
   * - ``ost.v`` with each SPEF
     - OpenSTA
     - every net with a load annotated (53 drivers without a load aside), no instance input left open
   * - ``ost.gds``
     - KLayout
     - one top cell ``ost``, bounding box from the origin equal to the abstract's size

Constraints
===========

Each mode's file holds the clocks, uncertainty, case analysis (the 13 collar select registers written pin by pin), derates, driving cell and load, the port budgets as numbers, and every exception with its reason as a comment. It sources nothing. Port budgets count from one named register whose clock arrival lies near the mean arrival of its clock's registers, as the block's own sign-off counts them, so a chip reading these files must time with propagated clocks. The reference registers and their late arrivals at the slow corner are ``u_register_file.g_counter[2].high_next_q[6]`` for ``core_clk`` (311.2 ps), ``u_ring_node.out_data_q[5]`` for ``ring_clk`` (126.8 ps) and ``u_tap.dr_shift_q[8]`` for ``tck`` (108.5 ps). In the shift file ``scan_en`` is left free, because the kit's clock gate passes no rising edge with its test enable held high, which would leave the registers behind every gate untimed. The exceptions and their reasons are tabulated in the document *Jewelwing-OST timing constraints*.

``make handoff-timing`` reads each file in a standalone OpenSTA session with ``ost.v``, the kit's Liberty and the SPEF of one corner, and compares its worst slack with sign-off's.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS, hand-off and sign-off
     - hold SS
     - setup FF
     - hold FF
   * - func, capture, bist
     - +47.74 and +48.06 ps
     - +30.62 and +30.62 ps
     - +288.19 and +287.94 ps
     - +12.17 and +12.18 ps
   * - shift
     - +4,050.09 and +4,050.09 ps
     - +30.62 and +30.62 ps
     - +4,551.03 and +4,551.03 ps
     - +12.17 and +12.18 ps

Every figure agrees within 0.32 ps. At the typical corner, which the views do not cover, setup differs by 1.39 ps, because sign-off picks its reference register at each corner alone and one file must serve all of them. ``make handoff-timing`` judges the slow and fast corners against a tolerance of 1 ps and prints the typical corner's difference as a figure, which fails nothing. Where sign-off counts a port path's budget from another register near the mean than the file does, the check shows the difference of the two registers' arrivals and judges the rest. For release 1.0 that difference is the whole 0.32 ps at SS and 1.39 ps at the typical corner, and for release 1.1 it is 2.00 ps at SS, because sign-off's nearest register changed while the file's did not.

Clocks and resets
=================

``core_clk`` (850 MHz), ``ring_clk`` (200 MHz) and ``tck`` (25 MHz) are independent and may come from unrelated sources. Each clock enters at its own pin and is buffered inside the block.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion delay at SS (least, mean, largest)
     - at FF
     - skew SS, FF
     - levels
   * - ``core_clk``, registers
     - 266.3, 288.5, 314.7 ps
     - 161.3, 178.2, 193.1 ps
     - 48.4, 31.9 ps
     - 9 to 11
   * - ``core_clk``, 13 SRAM clock pins
     - 299.5, 305.6, 312.2 ps
     - 188.2, 192.5, 195.0 ps
     - 12.7, 6.7 ps
     -
   * - ``ring_clk``
     - 113.8, 116.1, 116.8 ps
     - 78.6, 82.5, 83.1 ps
     - 3.1, 4.6 ps
     - 3
   * - ``tck``
     - 96.3, 100.0, 101.0 ps
     - 63.4, 64.9, 65.8 ps
     - 4.7, 2.4 ps
     - 3
   * - ``tck``, release 1.1 (run 011)
     - 96.3, 102.1, 132.2 ps
     - 63.3, 65.9, 81.2 ps
     - 35.9, 17.9 ps
     - 3 to 4

The top's clock must reach each pin with no more skew to the neighbouring blocks' registers than the chip's own budget allows, counting the block's mean insertion delay above.

Each reset is active low and may be asserted at any time. It is released in step with its clock inside the block. The chip must hold ``scan_mode`` and ``scan_en`` low in functional use, and hold ``scan_in`` low whenever ``scan_en`` is low. ``trst_n`` must be low at power-up. In releases 1.6 and 2.3 no reset restarts the sequence counter, so the three resets may be low together at any time (*Jewelwing-OST interface*, Slots and handles). In releases 1.5 and 2.2 all three resets must be low together at power-up, which clears the epoch of the sequence numbers, and should not be low together at any other time, since that clears it again.

TAP
===

``tdo`` changes on the rising edge of ``tck`` in both releases. IEEE 1149.1 expects it to change on the falling edge, so the chip's TAP (or its ``tdo`` multiplexer) must retime it onto the falling edge of ``tck``. In release 1.0 the instruction and BIST registers update on the rising edge that enters Update-IR or Update-DR, half a cycle before the standard's falling edge. Release 1.1 updates them on the falling edge, as the standard names it (see Release 1.1). The BIST start register is cleared by ``trst_n`` alone, so BIST cannot start while ``trst_n`` is low whether or not ``tck`` runs.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x10057001
   * - ``BIST_CTRL``
     - 0b0010
     - 14 bits (bit 13 start, bits 12:0 mask)
   * - ``BIST_STATUS``
     - 0b0011
     - 27 bits (bits 12:0 done, bits 25:13 fail, bit 26 running)
   * - ``BYPASS``
     - 0b1111 and every unlisted code
     - 1 bit

Release 1.1
===========

Release 1.1 is a functional ECO on the routed layout of release 1.0. Its views stand in ``build/eco/handoff/`` with the same file names, written by ``make eco-views`` by the same recipe as release 1.0's, and replace every view of release 1.0.

What the chip sees differently:

* The instruction register and the start and mask of ``BIST_CTRL`` take a new value on the falling edge of ``tck`` in Update-IR or Update-DR, and return to IDCODE and 0 on the falling edge in Test-Logic-Reset, as IEEE 1149.1 names it. A BIST run therefore starts half a ``tck`` period later than in release 1.0, measured from the same scan.
* A ``trst_n`` pulse between the rising edge that enters Update-DR and the falling edge that follows leaves the start bit at 0. In release 1.0 the start bit was already set by then, and the pulse aborted the run that it had begun.
* The 13 mask flops are off the scan chains, chains 4, 5 and 6 hold 624, 622 and 625 flops, and chain 6 is inverted end to end. The pattern generator must read release 1.1's ``ost_scan.json`` or ``ost_scan.stil``.

What it does not see: ``tdo`` still changes on the rising edge and must still be retimed, and the ports, pin shapes, pin order, outline and scan ports are those of release 1.0, which sign-off's frozen check holds. ``ost.lef``, ``ost_pins.csv``, ``ost_bist.svf`` and the shift constraints are byte for byte those of release 1.0. The other constraint files differ only in the register that stands for the mean ``tck`` arrival.

Release 1.2
===========

Release 1.2 is release 1.1 with 71 groups of spare cells added to its routed layout, so that a later logic fix can be made in the metal layers alone. The groups, their cells and how each input is held are given in *Jewelwing-OST plan* (Spare cells). Its views stand in ``build/spare/handoff/`` with the same file names, written by ``make spare-views`` by the same recipe as release 1.0's, and replace every view of release 1.1. They add one file, ``ost_spares.tsv``.

The block's function, ports, pin shapes, pin order, outline, scan chains and clock trees are those of release 1.1, which sign-off's frozen check holds, and no cell of release 1.1 moved or changed its master. The netlist and the layout gain 994 cells and 142 tie nets, all named ``spare_g*``.

.. list-table::
   :header-rows: 1

   * - column of ``ost_spares.tsv``
     - contents
   * - ``instance``
     - ``spare_gNN_CELL``, with ``NN`` the group and ``CELL`` the plan's name of the cell
   * - ``master``
     - the library cell
   * - ``x_um``, ``y_um``, ``orient``
     - lower-left corner and orientation in the layout
   * - ``ties``
     - each input pin and the tie net it is on (``A=spare_g07_lo``), or for a tie cell its output and net
   * - ``group``
     - ``NN``

``scripts/spare_list.py`` writes the list from the final DEF, and ``make views-check`` reads it back against that DEF.

A metal-only fix takes a spare as follows:

1. Choose a complete group near the logic to be changed. Every standard cell lies within 24.8 um of one (run 012).
2. Cut each input that the fix uses from its tie net, and route it and the spare's output to their new nets. Only wires and vias on M1 to M7 change.
3. Leave every input that the fix does not use on a tie, at the level its function needs. An ``AOI22`` used as an ``AOI21`` moves ``B2`` from ``spare_gNN_lo`` to ``spare_gNN_hi``, for example. No input may float, and a tie cell keeps its net as long as one input of its group is on it.
4. A spare flop's ``CLK`` goes to the nearest ``core_clk`` leaf net, which adds one sink to that leaf and must be timed again. ``dff_clear`` takes its ``RESETN`` from the reset that the fix needs, or from ``spare_gNN_hi``, and keeps ``SETN`` on ``spare_gNN_hi``. ``dff_scan`` keeps ``SE`` and ``SI`` on ``spare_gNN_lo`` unless the fix stitches it into a chain, which changes the chain description and the scan procedure.
5. The used spare keeps its name, so the next release's list still finds it. That release is signed off with a frozen check against release 1.2's routed layout that keeps the cells, fill and taps in place and holds the power mesh layers (``V7``, ``M8``, ``V8``, ``M9``), so that only the router's wires and vias on M1 to M7 and V1 to V6 change.

Release 1.3
===========

Release 1.3 is release 1.2 changed in the metal layers alone. It adds the input ``ring_node_select[1:0]``, which sets the ring node's address, so that the chip's four instances can share one register ring, and it moves the identification values to those of a metal revision. Every cell of release 1.2, spares and fill included, keeps its master, place and orientation. Its views stand in ``build/ring/handoff/`` with the same file names, written by ``make ring-views``, and replace every view of release 1.2. The chip places the block four times on its ring, with the same views for each instance and only the select's ties different.

.. list-table::
   :header-rows: 1

   * - instance on the ring
     - ``ring_node_select[1]``
     - ``ring_node_select[0]``
     - node address
   * - first (its ``ring_in`` from the ring master)
     - ``TIELOx1``
     - ``TIELOx1``
     - 0x2A
   * - second
     - ``TIELOx1``
     - ``TIEHIx1``
     - 0x2B
   * - third
     - ``TIEHIx1``
     - ``TIELOx1``
     - 0x28
   * - fourth (its ``ring_out`` back to the ring master)
     - ``TIEHIx1``
     - ``TIEHIx1``
     - 0x29

Any order of the four values along the ring works, as long as each instance has its own. Each select bit must be driven by a tie cell (``TIEHIx1_ASAP7_75t_R`` or ``TIELOx1_ASAP7_75t_R``), never left open and never driven by logic, because the select reaches the address compare without a register. An open select gives an unknown address, so two instances can answer one address and none another. The select may only change while every instance's ``ring_rst_n`` is asserted. The ring's master must never send a request with the response bit set, and every node passes such frames on unchanged.

Between two instances the chip's wire and the ``ring_clk`` skew between them take what the two instances leave of the 5 ns period. On release 1.3's hand-off views at the slow corner (run 013), the latest ring input reaches its register 911 ps after the port (``ring_in_data[43]`` into ``u_ring_node.frame_q[25]``, 1,501 ps of slack against the 2.5 ns budget), the select 752 ps after its port, and ``ring_out_data`` leaves 246 ps after the clock reaches the ring node's registers, so about 3.8 ns of the period remain for the chip, less the setup time and the uncertainty.

A node whose ``ring_rst_n`` is asserted drops every frame that reaches it, so on a ring of four a reset of one instance cuts the ring, and a response on its way from an instance before it is lost. The chip should therefore reset the ring of all four instances together, or its ring master must time out and retry an access.

.. list-table::
   :header-rows: 1

   * - identification
     - releases 1.0 to 1.2
     - release 1.3
   * - ``ID`` register (ring register 0)
     - 0x4F535401
     - 0x4F535402
   * - TAP IDCODE
     - 0x10057001
     - 0x20057001 (version 2)

The LEF abstract gains two pins on the east edge, north of ``ring_out_data[47]``. The Liberty views gain the two inputs, with no arc to an output and setup and hold checks against ``ring_clk`` through the ring node. Every other pin keeps its shape and place.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - centre (um)
     - shape (um)
   * - ``ring_node_select[0]``
     - M6
     - 248.041, 150.544
     - 0.070 x 0.032
   * - ``ring_node_select[1]``
     - M4
     - 248.034, 150.924
     - 0.084 x 0.024

In scan shift and capture each instance's select stays at its tie value. The chip's patterns must hold each instance's select at that value, and the select's port buffer and the input of its address gate cannot be tested for a fault stuck at the tie value (six faults an instance). Release 1.3's ``ost_bist.svf`` holds 16 tests: ahead of the 15 BIST tests, the test ``idcode`` resets the TAP and shifts IDCODE out against 0x20057001, so the tester sees a part of another revision fail at once. The spare list ``ost_spares.tsv`` of release 1.3 has a last column ``use``, which gives the function of each of the nine spares that the change took and ``free`` for the rest, and lists the new nets of the spares in use.


Release 2.0
===========

Release 2.0 is the 1 GHz grade of release 1.3: ``core_clk`` at 1.000 ns in place of 1.176 ns, laid out anew from synthesis in release 1.3's outline and pins. It drops into the chip's floorplan where release 1.3 sits. Its function, registers and cycle behaviour at the ports are release 1.3's, and so are its identification values (``ID`` 0x4F535402, IDCODE 0x20057001), by the chip team's request. Its views stand in ``build/1g/handoff/`` with the same file names, written by ``make 1g-views`` by the same recipe as release 1.0's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
   * - ``core_clk`` in func, capture and bist
     - 1.176 ns
     - 1.000 ns
   * - outside delay of ``cli_*`` and ``rpt_*``
     - 530 ps
     - 451 ps
   * - outside delay of ``exc_*``
     - 590 ps
     - 502 ps
   * - outside delay of ``md_*``
     - 470 ps
     - 400 ps
   * - ring, TAP and scan budgets, shift clock
     - 2.5 ns, half a period, 100 MHz
     - the same
   * - outline, pins (LEF and ``ost_pins.csv``)
     - 248.076 x 154.980 um, 1,049 pins
     - the same, every pin at the same place, layer and shape
   * - layout
     - release 1.2's cells with a metal-only change
     - new from synthesis; 62,893 cells and macros in ``ost.v``, 994 of them spares and ties
   * - timing views, SPEF, constraints
     - at 1.176 ns
     - at 1.000 ns, from release 2.0's own layout
   * - scan chains and procedure
     - release 1.1's chains
     - new chains in placement order (``ost_scan.json``, ``ost_scan.stil``)
   * - spare list
     - nine spares in use
     - every spare free, at new places

The LEF's 1,049 pins are release 1.3's byte for byte but for their order in the file, and the pin order file is the same. The chip's scan patterns must be made for release 2.0's own chain description and chosen by release, not by IDCODE, since both grades answer 0x20057001. The SVF's BIST wait was sized for 850 MHz, so the same ``ost_bist.svf`` serves both grades at 850 MHz and above; below 849 MHz the done bits would not yet be set when it reads them.

Every crossing is bounded to one ``core_clk`` period, so a synchronizer's first stage has about 860 ps to resolve at 1 GHz in place of about 1,035 ps at 850 MHz. The kit gives no time constant for its flops, so no MTBF is stated.

Release 1.4
===========

Release 1.4 is release 1.3 changed in the metal layers alone, so that a cancel-replace stays whole across a BIST run (*Jewelwing-OST interface*, Cancel-replace across a BIST run). It drops into the chip where release 1.3 sits: the LEF's pins, the pin order and every pin's place, layer and shape are release 1.3's. Its views stand in ``build/pairs/handoff/`` with the same file names, written by ``make pairs-views`` by the same recipe as release 1.0's.

.. list-table::
   :header-rows: 1

   * - identification
     - releases 1.0 to 1.2
     - releases 1.3 and 2.0
     - release 1.4
   * - ``ID`` register (ring register 0)
     - 0x4F535401
     - 0x4F535402
     - 0x4F535403
   * - TAP IDCODE
     - 0x10057001
     - 0x20057001 (version 2)
     - 0x30057001 (version 3)

Two spare scan flops join the chains, one on chain 5 and one on chain 6, so release 1.4 has its own chain description, scan procedure and STIL file (``ost_scan.json``, ``ost_scan.stil``), and patterns of release 1.3 do not apply to it. Its ``ost_bist.svf`` holds release 1.3's 16 tests with the IDCODE test against 0x30057001, and its spare list marks the 23 spares in use (nine of release 1.3 and 14 of release 1.4).

Software may start and abort BIST while cancel-replaces are being sent, and may clear the client stream enable between the two beats: release 1.4 takes the second beat first. Note that an abort in the drain, by the start bit or by ``trst_n``, waits until the drain completes, so a missing second beat or ``rpt_ready`` held low keeps the block in the drain, with the links shut, until the beat is taken and the reports have left, or until a core reset. A start bit cleared and set again before the drain completes is never seen, and the run goes on with the mask that it started with. The March begins one cycle later than in release 1.3.

For releases 1.0 to 1.3 the rule stays: the client must not start or abort a BIST run, or clear the client stream enable, while cancel-replaces are being sent. Release 2.0 keeps a run that completes whole, but an abort in its drain or a cleared client enable can still split a pair, so the rule stays for those two cases in release 2.0. Release 2.1 mends them.

Release 2.1
===========

Release 2.1 is release 2.0 changed in the metal layers alone, so that a cancel-replace stays whole across a BIST run in the 1 GHz grade as in release 1.4 (*Jewelwing-OST interface*, Cancel-replace across a BIST run). It drops into the chip where release 2.0 or release 1.3 sits: the LEF's pins, the pin order and every pin's place, layer and shape are release 2.0's, which are release 1.3's. Its views stand in ``build/1g_pairs/handoff/`` with the same file names, written by ``make 1g-pairs-views`` by the same recipe as release 2.0's, and are timed at ``core_clk`` 1.000 ns.

.. list-table::
   :header-rows: 1

   * - identification
     - releases 1.3 and 2.0
     - release 1.4
     - release 2.1
   * - ``ID`` register (ring register 0)
     - 0x4F535402
     - 0x4F535403
     - 0x4F535412
   * - TAP IDCODE
     - 0x20057001 (version 2)
     - 0x30057001 (version 3)
     - 0xA0057001 (version 10)

Bit 4 of ``ID`` and bit 31 of IDCODE mark the 1 GHz grade from release 2.1 on. Releases 1.3 and 2.0 share their values, so the tester cannot tell them apart by IDCODE. It can by their chains, which differ in length: chain 5 holds 622 flops in release 1.3 and 627 in release 2.0 (chain 4 624 and 627, chain 6 625 and 627, by each release's ``ost_scan.json``). A single marker bit shifted into ``scan_in[5]`` after a flush of zeros therefore reaches ``scan_out[5]`` after 622 shift cycles on release 1.3 and 627 on release 2.0 (inverted on release 2.0, whose chain 5 inverts an odd number of times), and the tester picks the pattern set by that count. The lockup latches add no shift cycle. This chain test has not been run on a tester or simulated for this purpose. Release 2.1 answers with its own values, so its patterns can be chosen by IDCODE.

One spare scan flop (``u_mbist.settled_q``) joins chain 7 after ``u_mbist.wait_q[0]``, so release 2.1 has its own chain description, scan procedure and STIL file (``ost_scan.json``, ``ost_scan.stil``), and patterns of release 2.0 do not apply to it. Its ``ost_bist.svf`` holds release 2.0's 16 tests with the IDCODE test against 0xA0057001 and serves 1 GHz and below (its header and waits are sized for 850 MHz, so at 1 GHz each wait is longer than the run needs), and its spare list marks the 11 spares in use.

Software may start and abort BIST while cancel-replaces are being sent, and may clear the client stream enable between the two beats: release 2.1 takes the second beat first, and the software rule of release 2.0 is withdrawn for it. As in release 1.4, an abort in the drain, by the start bit or by ``trst_n``, waits until the drain completes, so a missing second beat or ``rpt_ready`` held low keeps the block in the drain, with the links shut, until the beat is taken and the reports have left, or until a core reset. A start bit cleared and set again before the drain completes is never seen. The March begins one cycle later than in release 2.0.

Releases 1.5 and 2.2
====================

Releases 1.5 and 2.2 are releases 1.4 and 2.1 with six faults at the ports and crossings mended in the RTL, each laid out anew from synthesis in release 1.3's outline and pins: release 1.5 at 850 MHz with the constraints of ``constraints/``, release 2.2 at 1 GHz with those of ``constraints/1g``. Both drop into the chip where release 1.3 sits: the LEF's pins, the pin order and every pin's place, layer and shape are release 1.3's, which sign-off's frozen check holds. Their views are written by ``make mend-views`` and ``make 1g-mend-views`` at commit 3fe73e3, by the same recipe as release 2.0's, into ``build/mend/handoff/`` and ``build/1g_mend/handoff/``, where the same targets now write the views of releases 1.6 and 2.3.

.. list-table::
   :header-rows: 1

   * - identification
     - release 1.5
     - release 2.2
   * - ``ID`` register (ring register 0)
     - 0x4F535404
     - 0x4F535414
   * - TAP IDCODE
     - 0x40057001 (version 4)
     - 0xC0057001 (version 12)

What the chip and its software see differently (*Jewelwing-OST interface*, Where requests meet, Slots and handles, Reset and TAP):

* An ack into an exchange set with no free way waits on the exchange link until the events ahead of it have been applied, and a fill or ack waits a cycle behind an ack of its set, so the exchange link is ready in fewer cycles where acks crowd into full sets.
* Exchange events on the original of a cancel-replace wait from the first beat until the second beat has been applied, so a client that holds back a second beat also holds back the exchange link from the first event on that original on, since the events behind it wait too.
* Sequence numbers carry an epoch in bit 5 and count 32 orders in bits 4:0. An answer to an order made before the last core reset or BIST run is reported ``STALE``.
* A ring access that the core performed before a core reset returns the value read then, and a write is not repeated after the reset.
* An IR scan paused in Pause-IR goes on where it stopped.

Both releases are new layouts, so each has its own chain description, scan procedure and STIL file, and patterns of earlier releases do not apply. Each ``ost_bist.svf`` holds release 1.3's 16 tests with the IDCODE test against its own value, and each spare list holds release 1.2's 71 groups, all free.

Releases 1.6 and 2.3
====================

Releases 1.6 and 2.3 are releases 1.5 and 2.2 with two more faults mended in the RTL, each laid out anew from synthesis in release 1.3's outline and pins by the same recipes: release 1.6 at 850 MHz with the constraints of ``constraints/``, release 2.3 at 1 GHz with those of ``constraints/1g``. Both drop into the chip where release 1.3 sits, and their views stand in ``build/mend/handoff/`` and ``build/1g_mend/handoff/``, written by ``make mend-views`` and ``make 1g-mend-views``.

.. list-table::
   :header-rows: 1

   * - identification
     - release 1.6
     - release 2.3
   * - ``ID`` register (ring register 0)
     - 0x4F535405
     - 0x4F535415
   * - TAP IDCODE
     - 0x50057001 (version 5)
     - 0xD0057001 (version 13)

What the chip and its software see differently from releases 1.5 and 2.2 (*Jewelwing-OST interface*, Slots and handles, Reset and Where requests meet):

* The sequence number is a six-bit count of new orders that no reset restarts, with an arbitrary value at power-up. An answer to an order that a core reset or BIST run made the block forget is reported ``STALE``, whatever resets came since, and a handle differs from those of the 63 new orders before it. In a four-state simulation of the chip the count stays unknown until it is given a value, so the chip's testbench must start ``u_client_pipe.u_sequence.count`` (six flops in the hand-off netlist) at a known or random value.
* Every exchange event but a fill waits on the exchange link behind a reject until the reject has been applied and a held original that it closes has been freed, so an ack takes the freed way or overflow entry, and an answer with the original's handle is reported ``STALE``.

Each release has its own chain description, scan procedure and STIL file, and patterns of earlier releases do not apply. Each ``ost_bist.svf`` holds release 1.3's 16 tests with the IDCODE test against its own value, and each spare list holds release 1.2's 71 groups, all free.

Scan
====

The block has 16 scan chains of 628 flops, one per tester channel, shifted with ``scan_mode`` and ``scan_en`` high and all three clocks driven by the tester's 100 MHz shift clock. Every scan cell inverts (ASAP7's scan flop has only an inverted output), so each chain has an even number of inversions and is true from ``scan_in`` to ``scan_out``. A ``DLLx1`` lockup latch stands wherever a chain changes clock: chain 5 (``core_clk`` to ``tck``) and chain 15 (``core_clk`` to ``ring_clk``). The 13 flops left off the chains are the reset synchronizers, bypassed in scan mode, and the TAP's state, instruction and BIST start registers, held in reset by ``trst_n`` low.

``ost_scan.json`` gives the order of every chain with each cell's inversion, the pin values and clock waveforms of shift and capture, the lockup latches and the hold of each unscanned flop. ``ost_scan.stil`` gives the same as STIL signals, waveform tables, scan structures and the procedures ``load_unload``, ``capture`` and ``test_setup``. The scan shift simulation of the routed netlist reads the handed-off ``ost_scan.json`` and compared 100,672 scan output bits over ten loads with no error. No STIL reader was run on ``ost_scan.stil``, and capture is not simulated. The document *Jewelwing-OST scan and test procedures* gives the pin values and waveforms.

Memory BIST
===========

Memory BIST is started and read through the TAP: write the mask with start clear and then with start set through ``BIST_CTRL``, wait, and read ``BIST_STATUS`` for the done and fail bits of each macro. Group A runs before group B, and the macros of a group run together, so a run's length is set by the groups that have a selected macro (*Jewelwing-OST interface*, Memory BIST). The run closes the links and makes the block forget every order. Write start from 0 to 1 with the core out of reset, since after a core reset a run starts only once start has been seen at 0. Done and fail are valid in a ``BIST_STATUS`` read that shows running 0, since the status bits cross to ``tck`` one by one. Writing start back to 0 clears done and fail. The mask must not change while start is 1.

.. list-table::
   :header-rows: 1

   * - mask bit
     - instance
     - bank
     - macro
     - group
     - run cycles of the group
   * - 0 to 3
     - ``u_client_index.u_cli_key0_ram.u_macro`` to ``u_cli_key3_ram``
     - client key bank, ways 0 to 3
     - ``fakeram_256x64``
     - A
     - 5,120
   * - 4 to 7
     - ``u_exchange_index.u_exc_key0_ram.u_macro`` to ``u_exc_key3_ram``
     - exchange key bank, ways 0 to 3
     - ``fakeram_256x64``
     - A
     - 5,120
   * - 8
     - ``u_exchange_index.u_bptr_ram.u_macro``
     - back-pointer bank
     - ``fakeram_256x64``
     - B
     - 5,120
   * - 9 to 12
     - ``u_record_store.u_rec0_ram.u_macro`` to ``u_rec3_ram``
     - record banks 0 to 3
     - ``fakeram_256x128``
     - B
     - 5,120

``ost_bist.svf`` is written by ``scripts/bist_svf.py`` from the figures of the interface document, and holds 15 tests, each begun by a comment ``! test NAME``. Every test resets the TAP, writes the mask, starts the run, waits ``RUNTEST IDLE 169 TCK``, reads ``BIST_STATUS`` against the expected done bits with every fail bit and running clear, then clears start and checks that the status reads 0. The wait is the group's 5,120 cycles and 30 cycles of overhead with 10% added, at 34.0 ``core_clk`` cycles a TCK (850 MHz against 25 MHz), plus 2 TCK for the status to cross into the ``tck`` domain. It holds only with ``core_clk`` at 850 MHz, and a tester that runs ``core_clk`` slower must lengthen it in proportion.

``make svf`` replays the file on the routed netlist. All 15 tests pass. With bit 63 of word 200 of ``u_exc_key1_ram`` stuck at 0, exactly the tests of macro 5 and group A fail, and the other 13 pass. With the wait shortened, every test still passed at 140 TCK, so the written count leaves 29 TCK (about 990 ``core_clk`` cycles) to spare. The replay samples ``tdo`` on the falling edge of ``tck``, as this block's TAP drives it.

Power
=====

The block takes its supply from the chip's bumps through an M8 and M9 mesh. The grid expects 15 bump sites at a 50 um pitch, five columns at x = 24.0, 74.0, 124.0, 174.0 and 224.0 um and three rows at y = 27.5, 77.5 and 127.5 um, alternating VDD and VSS with VDD at the south-west site. ``signoff/ost.bumps.toml`` lists the feed points under each 16 um pad (48 for VDD, 42 for VSS), and the floorplan check compares it with the grid that was built.

Power at the functional workload is 90.9 mW at the typical corner, 72.4 mW of it in the SRAMs at the specification's figures (an estimate, because the fakeram views carry placeholder power). The static drop limit is 3% of 0.7 V per rail. The block alone takes 2.19% on VDD and 1.77% on VSS at 1.25 times its peak power, and 1.72% in BIST, by the project's own check, so it uses up to 73% of the limit and leaves 0.81 points (5.7 mV) of VDD for the chip's grid above the bumps. Sign-off's own drop check read 2.42%.

Macros
======

The 13 SRAMs are the platform's ``fakeram_256x64`` (9) and ``fakeram_256x128`` (4). Their GDS in the kit is empty, so ``ost.gds`` holds them as references without layout, and the chip must merge their layout views at the top. Their LEF pins are all on the left edge on M4. Their Liberty has a typical corner only, so every timing figure through an SRAM carries a 10% derate each way and is an estimate.

Physical
========

The die is 248.076 x 154.980 um. Signals use M1 to M7, and M8 and M9 carry power only. The market-data bus enters on the west edge and leaves on the east edge at the same heights, so neighbouring blocks on the pass-through's path can abut. The exchange link is on the north edge, the client and report links on the south edge, and the ring, TAP and scan ports on the west and east edges, as ``ost_pins.csv`` lists them.

Known limits
============

* ``tdo`` changes on the rising edge of ``tck`` and must be retimed by the chip (see TAP), in every release.
* A cancel-pending order releases its exchange entry when it is completely filled. At most four originals of a cancel-replace that are completely filled have their exchange entry released at once, and the way or overflow entry of each stays taken until its answer. A fifth keeps its entry until its answer.
* A stale answer in the four cycles after its slot is reserved again is reported as a state error rather than a stale handle.
* SRAM timing, power and drop figures are estimates, because the fakeram views have a typical corner and placeholder power.
* The SVF wait assumes ``core_clk`` at 850 MHz during BIST.
* The scan capture procedure and the STIL file have not been read by a pattern generator.
