Closure run
===========

The frozen RTL (``7190163``, ``POSTED_DEPTH`` 14) was taken from an empty build folder through every stage
of the flow and a whole ``signoff run signoff/vcr.toml`` (``make signoff-run``, with ``--record``) and the
project's own checks (``make signoff-own``), run side by side on the same final database. Two stages were
resumed by hand rather than rerun by ``make``, and each time the stage's digest was brought up to date
afterwards: the global-route repair loop (its database was lost when a session failed on a script edited
while it ran, and the functional hold session was run again from the copy saved after the capture
session), and the routed ECO (the scan-enable step was added after the timing loop had run, and was run
on its result, followed by every report session again).

Stages
------

.. list-table::
   :header-rows: 1

   * - database
     - standard cells
     - hold buffers
     - clock cells
     - timing (flow's own view)
   * - synthesis
     - 48,412
     - 0
     - 550 clock gates
     - (ideal clocks)
   * - placement
     - 48,383
     - 0
     - 550
     - +0.0 ps setup at SS, ideal clocks
   * - clock tree
     - 49,477
     - 0
     - 1,600
     - +16.4 ps setup at SS (placement estimate)
   * - global route
     - 54,340
     - 4,859
     - 1,600
     - see ``runs/closure_timing.rst``
   * - routed ECO and final
     - 54,870
     - 5,389
     - 1,600
     - every mode met at SS and FF on the extracted wires

Global routing had no overflow (21.8% of the M2 to M7 resources used, M7 at 1.4% with its straps).
Detailed routing ended with 0 violations after seven iterations, and each routed ECO session after two to seven.

The routed ECO's sessions, on the extracted wires::

   5_4_func_setup_1 slow before: setup -22.4 ps on 3 endpoints, hold -12.2 ps on 1 endpoints
   5_4_func_setup_1 slow after: setup 1.2 ps on 0 endpoints, hold -12.2 ps on 1 endpoints
   5_4_capture_hold_1 fast before: setup 6586.3 ps on 0 endpoints, hold -1.7 ps on 3 endpoints
   5_4_capture_hold_1 fast after: setup 6586.5 ps on 0 endpoints, hold 9.6 ps on 0 endpoints
   5_4_func_hold_1 fast before: setup 179.4 ps on 0 endpoints, hold 7.8 ps on 0 endpoints
   FLW-0960 168 scan_en nets routed again after moving clock gate enables
   5_4_func_slow slow after: setup 1.5 ps on 0 endpoints, hold 10.7 ps on 0 endpoints
   5_4_func_fast fast after: setup 179.9 ps on 0 endpoints, hold 7.8 ps on 0 endpoints
   5_4_capture_fast fast after: setup 6586.6 ps on 0 endpoints, hold 9.5 ps on 0 endpoints
   5_4_shift_fast fast after: setup 6590.1 ps on 0 endpoints, hold 9.1 ps on 0 endpoints

A first sign-off run on the database before the scan-enable step failed ``electrical`` (1.28 ns of slew on
162 clock gate SE pins, see ``runs/closure_scan.rst``), ``grid`` and ``ir`` (the scan_en tree's 714 supply
pins on no net) and ``crossings`` (the reset pins into their synchronizers in capture mode, unlisted). Each
was fixed at its cause, and the run below is on the fixed database.

Sign-off
--------

``make signoff-run`` and ``make signoff-own`` on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - slack: setup, func SS
     - +1.2 ps (the flow's routed view: +1.5 ps)
     - >= 0
   * - slack: hold, every mode at FF
     - +4.7 ps capture and shift, +4.6 ps func (the flow's view: +9.5, +9.1 and +7.8 ps)
     - >= 0
   * - ir
     - 1.33% VDD (9.3 mV), 1.36% VSS (9.5 mV)
     - 2%
   * - clocks: clock pin slew at TT
     - 82.9 ps on 12 of 9,759 pins (open, ``signoff/pending``)
     - 60 ps
   * - electrical, crossings, grid, lvs, equiv, parasitics, corners, bench, gatesim, coverage, macros, power
     - pass
     -
   * - ``make check-clock``, SS with OCV
     - insertion 330.3 ps core (mean 306.0), 319.2 ps control, 303.0 ps macro pins; skew 64.8 ps
     - 350, 420, 80 ps
   * - ``make check-clock``, FF with OCV
     - insertion 217.2 ps core; skew 47.6 ps
     - 350, 80 ps
   * - design budgets (reported)
     - macro advance 10.9 ps (30), latest macro 2.9 ps before the flop mean, skew among flops 53.9 ps at SS
       (over its 50 ps budget) and 38.4 ps at FF
     -
   * - ``make check-threshold``
     - SLVT 13.1% of 54,870 cells, no SLVT sequential cell
     - 35%
   * - ``make check-outline``, ``check-floorplan``, ``check-scan``, ``xcheck``
     - pass, each with its spoiled-input run failing
     -

The flow's own routed figures agree with sign-off's within 0.3 ps on setup and within 5 ps on hold, where
the flow keeps a 10 ps margin. The run before the scan-enable step read +2.1 ps setup and +3.9 ps hold.

Worst paths
-----------

From ``signoff``'s own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the run above)::

   func SS setup     +1.2 ps   ig_hdr[126] (input port clocked by clk_core) -> u_ingress.type_flight[7]$_SDFF_PP0_
   func FF setup   +184.8 ps   ig_valid (input port clocked by clk_core) -> u_ingress.skid_hdr[121]$_DFFE_PP_
   func SS hold     +10.9 ps   scan_in[3] (input port clocked by clk_core) -> u_order.entry_ido[170]$_DFFE_PP_
   func FF hold      +4.6 ps   ig_hdr[11] (input port clocked by clk_core) -> u_ingress.skid_hdr[139]$_DFFE_PP_
   capture FF hold   +4.7 ps   ig_hdr[11] (input port clocked by clk_scan) -> u_ingress.skid_hdr[139]$_DFFE_PP_

The tightest paths are the ingress ports: a 376 ps input budget into the skid buffer's type decode for
setup, and a zero minimum input delay from the mean clock arrival for hold.
