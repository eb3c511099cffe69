Second full run
===============

The frozen RTL (``7190163``) with the flow of ``7190566`` was taken from an empty build folder by
``make signoff``: every flow stage, then ``signoff run signoff/vcr.toml`` with every check, mode and corner
(``--record``) and the project's own checks, on eight threads. The flow differs from the closure run's in
two places: the tree stage splits clock-gate groups by spread as well as count, and gives each moved gate
the nearest ``scan_en`` leaf (``22fa8f5``); the routed ECO repairs hold below a 5 ps guard, at SS as well
as at FF (``5f531d7``). The late-kit ECO was started beside the sign-off and stopped during its first
sessions, before it changed the database, since it could not finish in the time left.

Verdict: **SIGNOFF FAIL**, 25 checks passed; ``slack``, ``electrical`` and ``clocks`` failed, the last
only because its pending row no longer fails. Every own check passed, each with its spoiled-input run
failing. The record's figures were not kept in ``runs/signoff.csv``, which still holds the closure run's.

Stage times
-----------

Synthesis to the clock tree took 22 minutes. Global routing with its repair sessions took 3 h 5 min, of
which the capture-mode hold session took 2 h 14 min (see the README's known weaknesses). Detailed routing
took 58 minutes and ended with 0 violations after seven iterations. The routed ECO took 1 h 40 min, and
fill, GDS and the final netlist about 5 minutes. The sign-off run took 17 minutes.

What closed
-----------

Clock pin slew at TT, the closure run's one open row, passes: the command failed only the pending row,
with ``nothing fails under the pending row vcr:clocks:slew/*/TT: remove the row``. The row is removed.
The cause was the split of gate groups by count alone (``runs/closure_clock_tree.rst``).

The routed ECO found no clock gate enable to move::

   [INFO FLW-0960] 0 scan_en nets routed again after moving clock gate enables

Hold met with more room than in the closure run: +7.3 ps in the functional mode at FF, +9.5 ps in capture
and shift at FF, +17.9 ps at SS (closure run: +4.6 and +4.7 ps at FF).

``make check-clock`` (SS with OCV): insertion 331.2 ps to core flops (mean 305.1), 316.3 ps to control
flops, 295.7 ps to macro pins; skew 65.3 ps over flops and macros; macro advance 9.7 ps; skew among flops
55.6 ps, over the design's 50 ps budget. At FF: skew 49.9 ps, among flops 41.8 ps. ``make check-threshold``:
13.2% SLVT of 54,678 cells. IR drop, power (140.7 mW), DRC, LVS, routing, bench, gatesim, mutants and
coverage passed.

What failed, and why
--------------------

``slack``: setup -44.8 ps at SS in the functional mode on 34 of 22,105 endpoints (TNS -0.86 ns), all from
the input port ``eg_ready`` into ``u_egress.buffer``::

   fail setup/func/SS: -0.044768 ns (at least 0), eg_ready to u_egress.buffer[305]$_DFFE_PP_/D

``electrical``: 331.2 ps of slew at FF against 320 ps on 18 pins, the far loads of the same path::

   fail slew/func/FF: 18 pins over; worst _66206_/A1 0.3312 ns (at most 0.32), _66205_/B 0.3312 ns (at most 0.32)

The routed ECO's sessions, on the extracted wires::

   5_4_func_setup_1 slow before: setup -5.6 ps on 10 endpoints, hold 3.3 ps on 0 endpoints
   5_4_func_setup_1 slow after: setup 1.2 ps on 0 endpoints, hold 3.3 ps on 0 endpoints
   5_4_capture_hold_1 fast before: setup 6604.0 ps on 0 endpoints, hold 2.1 ps on 0 endpoints
   5_4_capture_hold_1 fast after: setup 6604.0 ps on 0 endpoints, hold 9.5 ps on 0 endpoints
   5_4_func_hold_1 fast before: setup 158.9 ps on 0 endpoints, hold 7.3 ps on 0 endpoints
   5_4_func_hold_slow_1 slow before: setup -7.6 ps on 17 endpoints, hold 17.9 ps on 0 endpoints
   5_4_func_setup_2 slow before: setup -7.6 ps on 17 endpoints, hold 17.9 ps on 0 endpoints
   5_4_func_setup_2 slow after: setup -46.2 ps on 34 endpoints, hold 17.9 ps on 0 endpoints

Two changes made the miss, read from the sign-off path and from STA sessions on the database before the
routed ECO (``5_4_routed.odb`` with its extraction) and after it:

* The capture-mode hold session, now repairing below its 5 ps guard, put 350 hold buffers in, one of them
  (``hold13601``) on the ``eg_ready`` input path. In capture the path has 6.6 ns of setup slack; in the
  functional mode it had +1.2 ps. The session cannot see the functional mode's setup, and setup went from
  +1.2 ps to -7.6 ps.
* The functional setup session of the second round made 8 cells faster (7 to SLVT, 1 larger; the repair
  estimated +1.2 ps) and routed them incrementally. The larger NAND2 was moved by legalization inside the
  box of ``net7314``, the 104-load net that ``place7316`` (BUFx24) drives over 14 x 15 um, and the router
  rerouted that net: the slew at its far loads at FF rose from 196.9 ps before the routed ECO to 331.2 ps
  after it, with the buffer's own output at 17 ps, and the arrival at ``u_egress.buffer[305]/D`` at FF from
  882.3 ps to 948.1 ps. The extraction after that route read -46.2 ps, and no session followed to repair it,
  since the loop stops after two rounds.

Fixes for the next run, each at its cause:

* Made, tried on one session, not yet in a full run: the functional setup session of the routed ECO (and of
  the late-kit ECO) lists the load pins of the worst path to every endpoint within 50 ps of failing setup,
  and a test mode's hold session takes out again each of its own buffers that feeds a listed pin
  (``flow/setup_guard.tcl``). Marking the listed nets dont-touch was tried first, on a copy of this run's
  routed ECO database in a capture session at FF, and did not stop the repair: it still put buffers in front
  of 8 listed pins, among them ``hold11259/A`` on the ``eg_ready`` path. With the buffers taken out instead,
  the same kind of session (hold margin 25 ps, to make it insert some) put in 12 buffers, took 6 out again,
  left none in front of a listed pin, and legalized and closed its incremental global route.
* Made, not yet run: the routed ECO's rounds repeat up to four times, not two, while any session changed the
  database, so a setup session that makes the design worse is followed by another.
* Not yet made: a net of 104 loads over that area is one wire whose far end depends on how the router lays
  it; the design repair should give such a net a buffer tree (a fanout limit).

Routed ECO again with the guard
-------------------------------

With ``flow/setup_guard.tcl`` and up to four rounds, the routed ECO stage alone was run again on this run's
routed database (``make route``; the stages before it were unchanged). Its sessions, on the extracted wires::

   5_4_func_setup_1 slow after: setup 1.2 ps on 0 endpoints, hold 3.3 ps on 0 endpoints
   5_4_capture_hold_1 fast before: setup 6604.0 ps on 0 endpoints, hold 2.1 ps on 0 endpoints
   setup_guard: 1 buffers taken out again in front of the functional mode's near-critical pins
   5_4_capture_hold_1 fast after: setup 6604.0 ps on 0 endpoints, hold 5.2 ps on 0 endpoints
   5_4_func_slow slow after: setup 1.2 ps on 0 endpoints, hold 17.9 ps on 0 endpoints
   5_4_func_fast fast after: setup 172.0 ps on 0 endpoints, hold 7.3 ps on 0 endpoints
   5_4_capture_fast fast after: setup 6604.0 ps on 0 endpoints, hold 5.2 ps on 0 endpoints
   5_4_shift_fast fast after: setup 6595.0 ps on 0 endpoints, hold 10.1 ps on 0 endpoints

Every mode met at SS and FF in the flow's own view, with two rounds. Fill, GDS and sign-off were not run on
this database, so these are not the command's figures; the pending rows stay until they are.
