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
* ``release.rst``: the closure run from an empty build folder through the whole sign-off run.
* ``vcr_routed.png``: the routed design of the closure run, written by ``make layout-picture-routed``.
