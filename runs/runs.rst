Runs
====

One row for each flow run that decided something. Timing is at the slow corner in the ``func`` mode unless a
column says otherwise, with ideal clocks and placement parasitics until the clock tree exists, and extracted
parasitics once the design is routed. Overflow and DRC
columns stay empty until global and detailed routing have run.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - chip area at synthesis (um2)
   * - trial placement 1
     - ``ae7eae7``
     - detailed placement
     - -74.3
     - -443.1
     - -8.7
     -
     -
     - 18,535
   * - trial placement 2
     - ``1905bef``
     - detailed placement
     - +10.6
     - 0.0
     - -7.6
     -
     -
     - 18,590
   * - depth 14 trial
     - ``b47a833``
     - detailed placement
     - +10.7
     - 0.0
     - -8.2
     -
     -
     - 17,965

   * - clock tree
     - ``0e55640``
     - clock tree and its repair (``make cts``)
     - +0.3
     - 0.0
     - -59.9 (``scan_en`` into a synchronizer, repaired at global route)
     -
     -
     - 18,590
   * - full pass
     - ``0e55640``
     - GDS and sign-off (``make signoff``), extracted parasitics
     - -15.1
     - -15.1
     - -0.4 (FF)
     - 0
     - 0 at routing, 158 markers in the deck
     - 18,590
   * - closure run
     - ``7190163``
     - GDS and sign-off, extracted parasitics
     - +1.2
     - 0.0
     - +4.6 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - second full run
     - ``7190163``
     - GDS and sign-off, extracted parasitics
     - -44.8
     - -860
     - +7.3 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - third full run
     - ``7190163``
     - GDS and sign-off, extracted parasitics
     - +2.6
     - 0
     - +7.4 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - late-kit ECO on the third run's database, with closing sessions
     - ``7190163``
     - ECO, GDS and sign-off on the late kit (``signoff/vcr_eco.toml``), extracted parasitics
     - +3.4
     - 0
     - +9.6 (SS, scan input)
     - (unchanged)
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - fourth run, first pass (chains by clock leaf, 9 ps hold margin)
     - ``7190163``
     - GDS and sign-off; SIGNOFF FAIL on equivalence (one register cut off by the chain script) and
       the bench on the final netlist
     - +5.6
     - 0
     - +3.1 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - fourth run, second pass (chain script fixed, hold at SS at global route)
     - ``7190163``
     - GDS and sign-off, SIGNOFF PASS for ``vcr``, extracted parasitics
     - +2.3
     - 0
     - +2.0 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,965
   * - one-pass ECO trial on release 1.0's database
     - ``7190163``
     - ECO, first detailed route, stopped on DRT-1231 twice
     - +3.4 (estimated before routing)
     - 0
     - +20.6 (SS)
     - (unchanged)
     - stopped
     - 17,965

   * - fifth run (``ig_stop`` repair, parasitics before constraints)
     - ``4c3ceb7``
     - GDS and sign-off, SIGNOFF PASS for ``vcr``, extracted parasitics
     - +16.1
     - 0
     - +2.1 (FF)
     - 0
     - 0 at routing, 0 judged markers in the deck
     - 17,998
   * - fifth run, late-kit ECO
     - ``4c3ceb7``
     - ECO in two rounds (the second by hand after the EST-0104 fix), GDS and sign-off on the late kit,
       SIGNOFF PASS for ``vcr_eco``
     - +11.2
     - 0
     - +8.0 (FF)
     - (unchanged)
     - 0 at routing, 0 judged markers in the deck
     - 17,998

Records
-------

* ``trial_placement.rst``: the first placement of the full design, its worst paths and the ingress fix.
* ``posted_depth.rst``: the placement at ``POSTED_DEPTH`` 14 and why the depth first stayed at 16 (the
  depth is 14 since RTL freeze, once utilization was measured entering placement).
* ``clock_tree.rst``: the clock tree's diagnosis and the tree that was kept.
* ``full_pass.rst``: clock tree, routing, GDS and the first whole sign-off run.
* ``signoff.csv``: the main figures of the last whole sign-off run, written by ``signoff run --record`` from
  ``make signoff-run``; later runs are compared with it.
* ``closure_power_grid.rst``, ``closure_clock_tree.rst``, ``closure_scan.rst``, ``closure_timing.rst``: each
  class of the first pass's misses, its cause and fix, with the figures before and after.
* ``closure_run.rst``: the closure run from an empty build folder through the whole sign-off run.
* ``eco.rst``: the late-kit ECO, its trial on the closure run's database, its run on the third run's
  signed-off database, and the closing sessions that met setup at SS.
* ``fourth_run.rst``: release 1.0's hold buffers classified, the chains stitched again by clock leaf,
  the derived hold margin and the ``eg_ready`` distribution in the fourth run from an empty build
  folder, and the one-pass ECO's first trial.
* ``fifth_run.rst``: the ``ig_stop`` repair and the parasitics read before the constraints, laid out from an
  empty build folder, with the ECO that routes every signal net again after its swaps.
* ``vcr_routed.png``: the routed design of the last full run, written by ``make layout-picture-routed``.
* ``second_run.rst``: the second run from an empty build folder through the whole sign-off run (flow of
  ``7190566``): clock pin slew at TT closed, setup and slew missed on the ``eg_ready`` path after the routed
  ECO, with the causes. Global routing had no overflow (21.8% of M2 to M7 used). Its global-route
  sessions::

     5_1_func_setup_1 slow before: setup -16.5 ps on 70 endpoints, hold -41.5 ps on 517 endpoints
     5_1_func_setup_1 slow after: setup 15.2 ps on 0 endpoints, hold -41.5 ps on 517 endpoints
     5_1_capture_hold_1 fast before: setup 6485.9 ps on 0 endpoints, hold -37.8 ps on 1275 endpoints
     5_1_capture_hold_1 fast after: setup 6486.0 ps on 0 endpoints, hold -24.0 ps on 359 endpoints
     5_1_shift_hold_1 fast before: setup 6592.6 ps on 0 endpoints, hold 0.9 ps on 0 endpoints
     5_1_func_hold_1 fast before: setup 180.7 ps on 0 endpoints, hold -25.1 ps on 344 endpoints
     5_1_func_hold_1 fast after: setup 180.7 ps on 0 endpoints, hold 9.8 ps on 0 endpoints
     5_1_capture_setup slow before: setup 6266.4 ps on 0 endpoints, hold 8.5 ps on 0 endpoints
     5_1_shift_setup slow before: setup 6252.4 ps on 0 endpoints, hold 30.1 ps on 0 endpoints

  The global-route sessions put in 4,436 hold buffers (3,208 in capture, 1,228 in the functional mode).
* ``third_run.rst``: the third run from an empty build folder (flow of ``fe9a363``), with the global-route
  hold sessions on placement estimates first: the whole flow in 4 h 8 min, and SIGNOFF PASS once the two
  pending rows that no longer failed were removed. Global routing had no overflow (21.8% of M2 to M7 used).
  ``vcr_routed.png`` now shows this run's routed design.
