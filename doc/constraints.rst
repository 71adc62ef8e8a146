================================
Jewelwing-OST timing constraints
================================

``ost`` has three mutually asynchronous clocks and is timed in four modes. Each mode has a file of its own in ``constraints/`` that creates the clocks, sets the test controls by case analysis and sources the common files. The exceptions of these files are bounds on clock crossings, asynchronous inputs and test ports, and constants that put the block into one of its modes.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``core_clk``
     - 1,176 ps (850 MHz)
     - pipelines, indices, record store, formatter, pass-through, BIST controller and collars, register file, and the 13 SRAMs
   * - ``ring_clk``
     - 5,000 ps (200 MHz)
     - ring node and the ring half of the register handshake
   * - ``tck``
     - 40,000 ps (25 MHz)
     - TAP controller and the BIST control and status registers

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - common files sourced
     - what is timed
   * - ``func``
     - 0
     - 0
     - as above
     - ``collars.sdc`` (select 0), ``derates.sdc``, ``ports.sdc``, ``interfaces.sdc``, ``scan_idle.sdc``, ``resets.sdc``, ``crossings.sdc``
     - functional paths, with every collar on its functional port
   * - ``shift``
     - 1
     - 1
     - all three at 10,000 ps, one synchronous group
     - ``derates.sdc``, ``ports.sdc``, ``resets.sdc``
     - scan chains and lockup latches
   * - ``capture``
     - 1
     - 0
     - as above
     - as ``func``, without ``collars.sdc``
     - at-speed capture, the reset bypass and the clock-gate enables
   * - ``bist``
     - 0
     - 0
     - as above
     - as ``func``, with select 1
     - BIST controller and collars to every macro

Every clock has 35 ps of setup and 8 ps of hold uncertainty in every mode.

The ring's inputs are named by one query on the ``ring_`` prefix that leaves out ``ring_clk`` and ``ring_rst_n``, in ``interfaces.sdc`` and in the functional inputs of ``shift.sdc``. Release 1.3's ``ring_node_select`` is therefore timed as a ring input with the ring's budget, and held with the other functional inputs in shift, while releases 1.0 to 1.2 get the same constraints as with the ports listed by name.

Release 2.0's constraints stand in ``constraints/1g``. Its ``func.sdc``, ``capture.sdc`` and ``bist.sdc`` are release 1.3's with ``core_clk`` at 1,000 ps, and its ``interfaces.sdc`` gives each core port the share of the period that it has at 850 MHz (451 ps for ``cli_*`` and ``rpt_*``, 502 ps for ``exc_*``, 400 ps for ``md_*``). Its ``shift.sdc`` sources release 1.3's, and the other files (derates, ports, resets, crossings, collars, scan idle) are shared. The crossings and resets read the period, so each is bounded to 1,000 ps. The flow and the own checks read every mode from the folder of the functional mode's file.

Exceptions
==========

The constraints contain no multicycle path, no ``set_min_delay`` and no ``set_disable_timing``. Each ``set_false_path`` drops the hold check alone, and a ``set_max_delay -ignore_clock_latency`` with the same start and end bounds the path in its place. The bounds are these:

.. list-table::
   :header-rows: 1

   * - paths
     - bound
     - reason
   * - clock crossings and the lockup latch hops outside shift
     - 1,176 ps
     - one ``core_clk`` period, the shortest of the three, so that the bits of a word arrive together
   * - ``core_rst_n``, ``ring_rst_n``, ``trst_n``
     - 1,176 ps, 5,000 ps, 40,000 ps
     - one period of the clock that the reset serves
   * - ``scan_out`` outside shift, and the functional ports in shift
     - 5,000 ps
     - half the shift period

The counts below come from the final database of run 009 (``build/pnr/final.odb``) and were made by ``scripts/exceptions.tcl`` (``make exceptions``, one session per mode, report in ``build/reports/exceptions/MODE.txt``). The script follows the mode's file through its ``source`` lines and records every exception and constant with its file and line. It stops on a constraint that it cannot classify. An endpoint is a register data pin, a clock-gate enable, an asynchronous set or reset pin, an SRAM input or an output port. *Covered* counts the endpoints that a constraint names or reaches through the netlist, with every exception and constant set aside. *Timed* counts those that keep a path through it under the mode's constants, with the path exceptions still set aside. A constant cuts every path through its pin, so its timed count is 0 and the covered count gives the endpoints behind it.

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints with a path
     - timed under a path exception
   * - ``func``
     - 22,112
     - 320
   * - ``shift``
     - 21,238
     - 4,415
   * - ``capture``
     - 22,125
     - 2,646
   * - ``bist``
     - 22,112
     - 320

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - file, line and constraint
     - endpoints, timed of covered
     - why it holds
   * - ``func.sdc`` 10, ``set_case_analysis 0 [get_ports scan_mode]``
     - 0 of 2,476
     - The chip holds ``scan_mode`` low in functional use. Each reset synchronizer then drives its domain, and the reset ports reach the synchronizers alone.
   * - ``func.sdc`` 11, ``set_case_analysis 0 [get_ports scan_en]``
     - 0 of 10,424
     - ``scan_en`` is low in functional use, so every flop takes its D input and every clock gate its functional enable.
   * - ``collars.sdc`` 5, ``set_case_analysis`` on the output of each ``*_collar.select_q`` (13 registers)
     - 0 of 1,231
     - The BIST controller drives ``bist_select`` low outside a run, so each collar passes its functional port to the SRAM. The BIST paths into the macros are timed in the ``bist`` mode. The constant is set on the register's output, and a ``QN`` pin takes the complement.
   * - ``scan_idle.sdc`` 7, ``set_case_analysis 0 [get_ports {scan_in[*]}]``
     - 0 of 16
     - The tester holds ``scan_in`` low whenever ``scan_en`` is low, so the chain heads take a constant.
   * - ``scan_idle.sdc`` 8 and 9, ``set_max_delay`` and ``set_false_path -hold`` ``-to [get_ports {scan_out[*]}]``
     - 16 of 16
     - The tester ignores ``scan_out`` outside shift. The bound keeps the path from the last flop of each chain timed.
   * - ``resets.sdc`` 4 and 5, ``-from [get_ports core_rst_n]``
     - 2 of 2,474
     - The reset is asserted asynchronously and has no input delay. With ``scan_mode`` low it reaches only the asynchronous pins of ``u_core_reset``, where the bound covers the recovery check.
   * - ``resets.sdc`` 6 and 7, ``-from [get_ports ring_rst_n]``
     - 2 of 6
     - As ``core_rst_n``, for ``u_ring_reset``.
   * - ``resets.sdc`` 10 and 11, ``-from [get_ports trst_n]``
     - 9 of 9
     - ``trst_n`` clears the TAP state, instruction and start registers directly, as IEEE 1149.1 asks (nine asynchronous pins).
   * - ``crossings.sdc`` 8 and 9, ``-from [get_clocks tck] -to [get_pins u_mbist.u_start_sync.meta_q*/D]``
     - 1 of 1
     - The BIST start bit enters a two-flop synchronizer in ``core_clk``.
   * - ``crossings.sdc`` 10 and 11, ``-from [get_clocks core_clk] -to [get_pins u_tap.u_status_sync.meta_q*/D]``
     - 27 of 27
     - The done, fail and running flags enter a synchronizer in ``tck``, one flop pair a bit. Done and fail are read as valid only in a ``BIST_STATUS`` read that shows running 0 (*Jewelwing-OST interface*, Memory BIST), and running falls about four ``core_clk`` cycles after they are set, so a read that shows running 0 has taken their new values.
   * - ``crossings.sdc`` 15 and 16, ``-from [get_cells u_tap.mask_q*] -to [get_clocks core_clk]``
     - 13 of 13
     - The TAP holds the mask while the start bit is high, and the controller loads ``u_mbist.mask_q`` (the 13 endpoints) only in its idle state behind the synchronized start.
   * - ``crossings.sdc`` 20 and 21, ``-from [get_clocks ring_clk] -to [get_pins u_register_file.u_request_sync.meta_q*/D]``
     - 1 of 1
     - The ring node's request enters a synchronizer in ``core_clk``.
   * - ``crossings.sdc`` 22 and 23, ``-from [get_clocks core_clk] -to [get_pins u_ring_node.u_acknowledge_sync.meta_q*/D]``
     - 1 of 1
     - The register file's acknowledge enters a synchronizer in ``ring_clk``.
   * - ``crossings.sdc`` 28 and 29, ``-from [get_cells u_ring_node.frame_q*] -to [get_clocks core_clk]``
     - 182 of 182
     - The ring node holds the request frame while the request is high. The register file uses its number, write flag and data only in the cycle in which the synchronized request is high and ``acknowledge_q`` is low. The endpoints are ``read_data_q`` (32), ``control_q`` (2), the four counters (128 and their four gate enables), ``occupancy_max_q`` (11 and its gate enable) and ``forward_max_q`` (4).
   * - ``crossings.sdc`` 30 and 31, ``-from [get_cells u_register_file.read_data_q*] -to [get_clocks ring_clk]``
     - 64 of 64
     - The register file holds ``read_data_q`` while its acknowledge is high, through a core reset too in releases 1.5, 1.6, 2.2 and 2.3 (a core reset keeps a high acknowledge until the request falls), and the ring node loads it into ``frame_q`` and ``out_data_q`` (32 each) only when the synchronized acknowledge completes the request.
   * - ``crossings.sdc`` 39 and 40, ``-from $lockups``
     - 2 of 2
     - The two lockup latches (``scan_lockup_15_0`` and ``scan_lockup_5_0``, on ``core_clk``) feed the scan inputs of ``u_ring_node.out_data_q[0]`` in ``ring_clk`` and ``u_tap.tdo_q`` in ``tck``. The hop carries data only in shift, where it is timed in full.

Shift mode
----------

The three clocks share one waveform in shift, so ``crossings.sdc`` is not read and the crossings and lockup hops are timed as synchronous paths.

.. list-table::
   :header-rows: 1

   * - file, line and constraint
     - endpoints, timed of covered
     - why it holds
   * - ``shift.sdc`` 11, ``set_case_analysis 1 [get_ports scan_mode]``
     - 0 of 2,476
     - The tester drives ``scan_mode`` high for the whole test, which bypasses each reset synchronizer with its port.
   * - ``shift.sdc`` 12, ``set_case_analysis 1 [get_ports scan_en]``
     - 0 of 10,424
     - Every flop takes its scan input and every clock gate is open while the chains shift.
   * - ``shift.sdc`` 29 and 30, ``set_max_delay`` and ``set_false_path -hold`` ``-from $inputs``
     - 1,576 of 1,576
     - The tester holds the functional inputs (``tms`` and ``tdi`` included) still while the chains shift. Most endpoints are D pins and clock-gate enables that ``scan_en`` deselects. The TAP's state, instruction and start registers are not on the chains and load from ``tms`` in shift as well.
   * - ``shift.sdc`` 31 and 32, ``set_max_delay`` and ``set_false_path -hold`` ``-to $outputs``
     - 438 of 438
     - The tester ignores the functional outputs while the chains shift.
   * - ``resets.sdc`` 4 and 5, ``-from [get_ports core_rst_n]``
     - 2,474 of 2,474
     - The reset is asserted asynchronously and has no input delay. With ``scan_mode`` high the port reaches the asynchronous pins of the synchronizer and, through the bypass, the synchronous reset logic of 2,472 ``core_clk`` endpoints. ``scan_en`` deselects that logic while the chains shift, so those paths carry no data.
   * - ``resets.sdc`` 6 and 7, ``-from [get_ports ring_rst_n]``
     - 6 of 6
     - As ``core_rst_n``, for ``u_ring_reset`` and four registers of the ring node.
   * - ``resets.sdc`` 10 and 11, ``-from [get_ports trst_n]``
     - 9 of 9
     - As in the functional mode.

Capture mode
------------

``collars.sdc`` is not read in capture, so the functional and the BIST paths into the macros are both timed.

.. list-table::
   :header-rows: 1

   * - file, line and constraint
     - endpoints, timed of covered
     - why it holds
   * - ``capture.sdc`` 9, ``set_case_analysis 1 [get_ports scan_mode]``
     - 0 of 2,476
     - Capture runs with ``scan_mode`` high, so the tester drives each domain's reset through the bypass.
   * - ``capture.sdc`` 10, ``set_case_analysis 0 [get_ports scan_en]``
     - 0 of 10,424
     - The capture cycles run with shift off.
   * - ``scan_idle.sdc`` 7, ``scan_in`` held at 0
     - 0 of 16
     - As in the functional mode.
   * - ``scan_idle.sdc`` 8 and 9, ``-to [get_ports {scan_out[*]}]``
     - 16 of 16
     - As in the functional mode.
   * - ``resets.sdc`` 4 and 5, ``-from [get_ports core_rst_n]``
     - 2,474 of 2,474
     - With ``scan_mode`` high the port reaches the synchronizer and, through the bypass, the synchronous reset of 2,472 ``core_clk`` endpoints, which capture is meant to time. The port has no input delay, so the bound of one ``core_clk`` period times the bypass.
   * - ``resets.sdc`` 6 and 7, ``-from [get_ports ring_rst_n]``
     - 6 of 6
     - As ``core_rst_n``, for ``u_ring_reset`` and four registers of the ring node.
   * - ``resets.sdc`` 10 and 11, ``-from [get_ports trst_n]``
     - 9 of 9
     - As in the functional mode.
   * - ``crossings.sdc`` 8 to 29, the six crossings before the read data
     - 1, 27, 13, 1, 1 and 182, each of the same
     - As in the functional mode, with the same endpoints.
   * - ``crossings.sdc`` 30 and 31, ``read_data_q`` to ``ring_clk``
     - 64 of 64
     - As in the functional mode.
   * - ``crossings.sdc`` 39 and 40, ``-from $lockups``
     - 2 of 2
     - As in the functional mode.

BIST mode
---------

The ``bist`` mode reads the same files as ``func`` and differs only in the value of the collar select registers. Every count is the same as in the functional mode.

.. list-table::
   :header-rows: 1

   * - file, line and constraint
     - endpoints, timed of covered
     - why it holds
   * - ``bist.sdc`` 10 and 11, ``scan_mode`` and ``scan_en`` held at 0
     - 0 of 2,476, 0 of 10,424
     - Scan is off during a BIST run.
   * - ``collars.sdc`` 5, ``set_case_analysis`` on the output of each ``*_collar.select_q``
     - 0 of 1,231
     - Every collar passes its BIST port to the SRAM, so the controller and collars are timed to every macro at core rate. The functional paths into the macros are timed in ``func``.
   * - ``scan_idle.sdc`` 7 to 9
     - 0 of 16, 16 of 16
     - As in the functional mode.
   * - ``resets.sdc`` 4 to 11
     - 2 of 2,474, 2 of 6, 9 of 9
     - As in the functional mode.
   * - ``crossings.sdc`` 8 to 40
     - 1, 27, 13, 1, 1, 182, 64 and 2, each of the same
     - As in the functional mode.

Paths inside one clock
======================

In release 1.1 the instruction register and the start and mask flops of the TAP take the falling edge of ``tck``. The constraints did not change for it. The exception of ``crossings.sdc`` 15 and 16 still names the mask flops and covers the same 13 endpoints, now launched by the falling edge, and the paths between the falling-edge flops and the rest of the TAP are timed as they are, in half a ``tck`` period (``make eco-tck-paths`` lists the worst of each edge pair).

No exception of these files is a multicycle path or a false path between registers of one clock. Each hold check that is dropped belongs to a path that crosses between two clocks, starts at an input port that has no input delay in that mode, or ends at an output port that has no output delay in it. The clocks column of the exception report shows this for every constraint. No proof or testbench assertion is therefore needed, and none exists. The testbench (``tb/ost_tb.sv``) checks the block at its ports, and the single assertion of the RTL (``record_store.sv``) concerns the drain select. The held-data crossings (the TAP mask, the ring frame and the register read data) rest on the handshakes described above. The ring and BIST runs of the testbench exercise them, but no assertion checks that the held fields stay still.

Reports
=======

.. list-table::
   :header-rows: 1

   * - target
     - output in ``build/reports/``
     - contents
   * - ``make exceptions``
     - ``exceptions/MODE.txt``
     - every exception and constant of the mode with file, line, calls, covered and timed endpoints and clocks, then the endpoints of each grouped by register or port
   * - ``make worst-paths``
     - ``paths/MODE.txt``, ``paths/summary.rst``
     - the three worst setup paths at the slow corner, the three worst hold paths at the fast corner and the worst setup path of ``ring_clk`` and of ``tck``, each with slack, clock-to-output, cell and wire delay, clock skew and logic levels, on extracted parasitics

Both read ``build/pnr/final.odb`` unless ``REPORT_DB`` names another database. Each target also runs its script on a planted bad input in ``tests/cases/`` (an SDC without a clock, and one with ``set_clock_groups``), and fails unless that run fails with the expected message.
