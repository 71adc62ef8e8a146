====
Runs
====

Slack is the flow's own at the SS corner in the functional mode, with ideal clocks at placement,
estimated wires after the tree and extracted wires after routing. Hold is given at SS and FF.
Sign-off figures come from its slack and electrical checks alone. Area is the standard-cell area
over the core without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - DRC
     - area (um2)
     - sign-off slack and electrical
   * - `001 <001-scan-domains.rst>`_
     - 833ed4d
     - placement
     - -68.9
     - -650.9
     - -6.1 / -5.4
     -
     -
     - 19,931 (55%)
     - not run
   * - `002 <002-sram-clock-leaves.rst>`_
     - 9c2f22a
     - clock tree
     - -4.3
     - -5.4
     - +24.5 / +5.6
     -
     -
     - 20,501 (57%)
     - not run
   * - `003 <003-route-to-gds.rst>`_
     - 9fd3b94
     - GDS
     - +64.8
     - 0
     - +31.9 / +11.4
     - 0
     - 0
     - 20,650 (57%)
     - fails: hold -62.9 ps (shift), 16 slew, 52 ports
   * - `004 <004-modes-and-ports.rst>`_
     - 13491bb, before the scan enable change
     - GDS
     - +33.7
     - 0
     - +30.5 / +9.8
     - 0
     - 0
     - 20,427 (57%)
     - slack passes (+72.3 / +11.7 ps), 19 slew
   * - `005 <005-scan-enable-eco.rst>`_
     - 13491bb
     - GDS, by the ECO stage on 004
     - +33.7
     - 0
     - +30.5 / +9.8
     - 0
     - 0
     - 20,428 (57%)
     - both pass (+69.9 / +11.7 ps)
   * - `006 <006-clean-rebuild.rst>`_
     - 13491bb
     - GDS, all stages anew
     - +46.6
     - 0
     - +31.8 / +9.5
     - 0
     - 0
     - 20,390 (57%)
     - both pass (+77.9 / +10.9 ps)
   * - `007 <007-ir-check.rst>`_
     - da8b5ff
     - static drop on the database of 008
     - 
     - 
     - 
     - 
     - 
     - 
     - own check: 1.93% at 1.25 times peak, 1.52% in BIST
   * - `008 <008-final.rst>`_
     - fa1de70 (frozen RTL), flow c5977b5
     - GDS, all stages anew, one port buffer by the ECO stage
     - +39.7
     - 0
     - +29.2 / +8.4
     - 0
     - 0
     - 21,124 (59%)
     - SIGNOFF PASS, whole run (+79.8 / +11.7 ps)
   * - `009 <009-outline.rst>`_
     - fa1de70 (frozen RTL), flow 6dca129
     - GDS, all stages anew at the outline of the frozen netlist
     - +31.5
     - 0
     - +27.4 / +10.6
     - 0
     - 0
     - 21,070 (57%)
     - slack and electrical pass (+48.1 / +12.2 ps); whole run FAIL on a fault's command only
   * - `010 <010-release-1.0.rst>`_
     - bf5028c, release run at 0eb1b87
     - GDS from a clean checkout, identical to run 009
     - +31.5
     - 0
     - +27.4 / +10.6
     - 0
     - 0
     - 21,070 (57%)
     - SIGNOFF PASS, whole run (+48.1 / +12.2 ps); release run SIGNOFF PASS, every fault caught
   * - `011 <011-tap-eco.rst>`_
     - 2a144e4
     - ECO on run 010's routed database to GDS, and from a clean checkout
     - +31.5
     - 0
     - +27.4 / +10.6
     -
     - 0
     - 21,070 (57%)
     - ``ost_tap``: SIGNOFF PASS, whole run (+49.7 / +12.2 ps); release run SIGNOFF PASS, both faults caught
   * - `012 <012-spare-cells.rst>`_
     - 997c204
     - spare cells on run 011's routed database to GDS, and from a clean checkout
     - +31.5
     - 0
     - +27.3 / +10.6
     - 0
     - 0
     - 21,204 (58%)
     - ``ost_spare``: SIGNOFF PASS, whole run (+50.0 / +12.2 ps); release run SIGNOFF PASS, the fault caught
   * - `013 <013-ring-select.rst>`_
     - a3f04a7
     - ring node select in the metal of run 012's routed database to GDS, and from a clean checkout
     - +31.5
     - 0
     - +27.3 / +10.6
     - 0
     - 0
     - 21,204 (58%)
     - ``ost_ring``: whole run passes every check but the planted fault's, then faults alone pass (+49.4 / +12.2 ps); release run SIGNOFF PASS, the fault caught

   * - `014 <014-1g-trial.rst>`_
     - cdef5d1 with release 1.3's RTL unchanged
     - the 1 GHz trial: release 1.3's RTL at 1.000 ns to detailed routing
     - +18.2
     - 0
     - +33.3 / +10.6
     - 0
     - 0
     - 21,216 (58%)
     - not run
   * - `015 <015-release-2.0.rst>`_
     - 4801074, sign-off at ee689d2
     - release 2.0, the 1 GHz grade: a new layout from synthesis in release 1.3's outline and pins, with spare cells, to GDS, and from a clean checkout
     - +20.3
     - 0
     - +31.8 / +11.1
     - 0
     - 0
     - 21,305 (58%)
     - ``ost_1g``: whole run passes every check but the planted fault's, then faults alone pass (+20.0 / +13.1 ps); release run at 1be8de1 in a clean checkout SIGNOFF PASS, all three faults caught; whole run with ``--record`` there SIGNOFF PASS
   * - `016 <016-release-1.4.rst>`_
     - b499a73, sign-off configuration at c642ab5
     - release 1.4, a cancel-replace whole across BIST, in the metal of run 013's routed database to GDS, and from a clean checkout
     - +31.5
     - 0
     - +27.4 / +10.6
     - 0
     - 0
     - 21,204 (58%)
     - ``ost_pairs``: whole run with ``--record`` passes every check but frozen and goals, failed on the configuration alone, then both alone pass (+48.3 / +12.2 ps); release run at c642ab5 in a clean checkout SIGNOFF PASS, 31 passed, both faults caught, record 18 of 18; whole runs of ``ost_ring``, ``ost_spare`` and ``ost_tap`` there SIGNOFF PASS
   * - `018 <018-releases-1.5-2.2.rst>`_
     - 3fe73e3
     - releases 1.5 and 2.2, six faults at the ports and crossings mended: new layouts from synthesis in release 1.3's outline and pins, with spare cells, to GDS
     - +26.0 (1.5), +15.3 (2.2)
     - 0
     - +33.0 / +11.6 (1.5), +30.7 / +10.8 (2.2)
     - 0
     - 0
     - 21,224 (58%), 21,316 (58%)
     - ``ost_mend``: whole run SIGNOFF PASS, 29 passed (+64.8 / +12.7 ps); ``ost_1g_mend``: whole run SIGNOFF PASS, 29 passed (+36.3 / +12.8 ps); no release run
   * - `019 <019-releases-1.6-2.3.rst>`_
     - 26b6c4e
     - releases 1.6 and 2.3, two faults that releases 1.5 and 2.2 left mended: new layouts from synthesis in release 1.3's outline and pins, with spare cells, to GDS
     - +37.7 (1.6), +27.6 (2.3)
     - 0
     - +32.3 / +7.8 (1.6), +34.4 / +11.0 (2.3)
     - 0
     - 0
     - 21,137 (58%), 21,221 (58%)
     - ``ost_mend``: whole run SIGNOFF PASS, 29 passed (+65.1 / +12.4 ps); ``ost_1g_mend``: whole run SIGNOFF PASS, 29 passed (+43.9 / +12.6 ps); no release run
   * - `020 <020-clean-signoff.rst>`_
     - c730f34
     - releases 1.0 and 1.1 from a clean checkout to GDS, hand-off and own checks (``make signoff``, ``make eco-signoff``)
     - +31.5 (1.0)
     - 0
     - +27.4 / +10.6 (1.0)
     -
     - 0
     - 21,070 (57%)
     - ``ost``: whole run SIGNOFF PASS, 30 passed (+48.1 / +12.2 ps); ``ost_tap``: whole run SIGNOFF PASS, 31 passed (+49.7 / +12.2 ps); no release run

Overflow counts gcell edges over the real capacity. The global routes of runs 003, 004 and 006 had
12, 27 and 4 edges over the reserve that the layer adjustments keep, and none over the capacity.
Run 012's figure comes from the incremental global route of its 142 tie nets, run 013's from the
global route of its 26 nets with every other net held, and run 011 reported none. Run 015's global
route had 62 edges over the reserve and none over the capacity, and run 016's figure comes from the global
route of its 41 nets with every other net held. Run 018's global routes had 33 and 42 edges over the
reserve and none over the capacity. Run 019's had 58 and 25, and none over the capacity.
