=====================================================
014: the 1 GHz trial, release 1.3's RTL at 1.000 ns
=====================================================

Before any RTL change for the 1 GHz grade (release 2.0), release 1.3's RTL was synthesized and laid out unchanged with ``core_clk`` at 1.000 ns, to find which paths call for a change. The run used ``make 1g`` with the grade's constraints (``constraints/1g``), settings (``flow/settings_1g.mk``) and the pins copied from release 1.3's layout, at commit cdef5d1 with two differences: ``grade/ost_1g.patch`` held only its ``design.json`` hunk (no RTL change), and the placement stage had no setup repair yet (``PLACE_REPAIR_TIMING`` came after this run). Scan flops, clock gates, OCV, the 35 ps setup uncertainty and SLVT were in from the start, in release 1.3's outline of 248.076 x 154.980 um. The run went to detailed routing and stopped before fill, spare cells and GDS.

Synthesis gave 47,825 cells, 10,061 of them registers, and 18,762 um\ :sup:`2` (release 1.3's netlist at 1.176 ns: 47,543 cells, 18,700 um\ :sup:`2`). Its own estimate by ideal clocks was -95.4 ps, with -9,872 ps of total negative slack.

Placed slack by class
=====================

``make GRADE=1g endpoint-classes`` on the placed database (placement parasitics, ideal clocks, slow corner, functional mode). The placed slack was -108.8 ps, with 296 failing endpoints and -5,968.7 ps in all:

.. list-table::
   :header-rows: 1

   * - class
     - failing
     - worst (ps)
     - worst paths (levels)
     - units of the failing endpoints
   * - input port
     - 27
     - -37.8
     - ``rpt_ready`` to ``u_register_file.g_counter[2].high_q[21]`` (16), ``[18]`` and ``[23]`` (16)
     - register file 25, formatter 2
   * - output port
     - 0
     - +87.0
     - ``u_client_link.ready_q`` to ``cli_ready`` (7), ``u_exchange_link.ready_q`` to ``exc_ready`` (3)
     -
   * - register to SRAM
     - 47
     - -108.8
     - ``u_record_store.init_busy`` to ``u_rec3_ram`` ``wd_in[64]`` (9), ``u_rec1_ram`` ``wd_in[49]`` (14), ``u_rec3_ram`` ``wd_in[0]`` (9)
     - record store 46, client index 1
   * - SRAM to register
     - 0
     - +255.7
     - ``u_rec1_ram`` ``rd_out[106]`` to its collar's ``mismatch_q[6]`` (5)
     -
   * - register to register
     - 222
     - -87.2
     - ``u_record_store.g_entry[11].stored_slot[2]`` to ``client_record[76]`` (14), ``g_entry[9].stored_slot[8]`` to ``exchange_record[97]`` (14) and ``[125]`` (13)
     - formatter 117, record store 60, client index 25, exchange pipeline 19, exchange index 1

In the BIST mode the same input and register paths fail (249 endpoints, worst -87.2 ps), and no BIST path does: the collars' BIST ports have over 100 ps to spare. SLVT stood at 4,635 of 53,541 cells (8.7%).

The register-to-SRAM misses are the record store's ``init_busy``, which reaches about 560 loads across the four record banks (the write data, the address select, the chip enables) before any repair. The register misses are the forwarding buffer's 12-way slot compare feeding the stage-4 records, and the formatter's output register behind its queue count. Run 009's candidates were read too: the ``exc_valid`` skid count into ``ready_q`` did not fail (+103 ps at ``exc_ready``), and the forwarding buffer's occupancy count reaches the record bank address at +34 ps after routing.

After the tree and routing
==========================

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - cells
     - SLVT
     - area (um2)
   * - placed, before setup repair
     - -108.8
     - -5,968.7
     - -5.9 / -5.4
     - 53,541
     - 8.7%
     - 20,346 (55%)
   * - clock tree, after repair
     - -4.8
     - -15.3
     - +31.5 / +4.2
     - 60,821
     - 7.9%
     - 21,035 (57%)
   * - routed, extracted
     - +18.2
     - 0
     - +33.3 / +10.6
     - 62,620
     - 6.2%
     - 21,216 (58%)
   * - release 1.0 at 1.176 ns, routed (run 009)
     - +31.5
     - 0
     - +27.4 / +10.6
     - 60,906
     - 3.2%
     - 21,070 (57%)

The tree's setup repair took the design from -315.1 ps with propagated clocks to -7.2 ps in ten passes (``3_cts.log``), and its last endpoints were the register file's report counters behind ``rpt_ready``::

    9r | 1383 | 46248 | 1446 | 0 | 125 | +0.3% | -7.215 | -394.8 | 37 | u_register_file.g_counter\[2\].high_q\[12\]$_SDFFE_PP0P_/D

After routing every class met. The worst functional path was a crossing, the ring node's ``frame_q[39]`` into ``u_register_file.control_q[1]`` (+18.2 ps against the crossing bound of one ``core_clk`` period, through 15 hold buffers that shift mode's single clock group asks for), then ``rpt_ready`` into the report counters (+32.7 ps, 19 levels) and the forwarding buffer into record bank 0's write data (+26.2 ps).

Conclusion
==========

The clock is within reach with release 1.3's RTL, so the grade keeps it but for one change where the paths called for it: ``rpt_ready`` passes through the report and error counts and the 8-bit add before it reaches the counters' upper part, and that was the last class to fail after the tree. The change makes the counters add their amount from registers and take the transfer last, and keeps every register (*Jewelwing-OST plan*, Release 2.0). The register-to-SRAM and forwarding misses were mended by the repair's buffering and sizing, so their RTL changes (dropping ``init_busy`` from the write data, comparing the forwarding slots a stage earlier) were not made.

Not run on this layout: fill, spare cells, GDS, sign-off and the own checks. Hold was not judged beyond the flow's figures.

.. image:: 014-trial-layout.png
