Late-kit ECO on the closure run's database
==========================================

The ECO ran on the routed database of the closure run (RTL freeze ``7190163``, flow of
``b78d90f``), with the scripts of ``c1edc6a``: ``make eco`` with the frozen database taken from a
copy of that run's results (``ECO_FROZEN_DIR``), six threads. The banned list held 63 cells
(42 SLVT sequential cells, 21 smallest drives), and the extraction rules were scaled by
``eco/scale_rcx.tcl``.

What the heavier wires broke
----------------------------

The frozen database was first timed under the late kit, one mode and one corner a session, on
its own wires extracted with the scaled rules. Only the functional mode's setup at SS and seven
slew limits at SS failed. Hold lost up to 3 ps at FF and gained elsewhere.

.. list-table:: Frozen database, closure run, before and after the late kit (ECO sessions)
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps), frozen
     - setup WNS (ps), late kit
     - hold WNS (ps), late kit
     - slew violations, late kit
   * - func, SS
     - +1.2
     - -23.6 (TNS -107.7 on 18 endpoints)
     - +15.2
     - 7
   * - func, FF
     -
     - +166.8
     - +7.6
     - 0
   * - capture, FF
     -
     - +6,477
     - +7.6
     - 0
   * - shift, FF
     -
     - +6,576
     - +10.0
     - 0

The frozen figure is the closure run's sign-off setup slack. The others are the ECO sessions' own.

Swaps
-----

.. list-table:: Swaps, from ``make check-eco``
   :header-rows: 1

   * - banned cell
     - replacement
     - instances
   * - ``BUFx2_ASAP7_75t_R`` (hold buffers)
     - ``BUFx3_ASAP7_75t_R``
     - 5,389
   * - ``BUFx2_ASAP7_75t_L``
     - ``BUFx3_ASAP7_75t_L``
     - 2,112
   * - ``BUFx2_ASAP7_75t_SL``
     - ``BUFx3_ASAP7_75t_SL``
     - 15
   * - ``CKINVDCx5p33_ASAP7_75t_SL``
     - ``CKINVDCx6p67_ASAP7_75t_SL``
     - 10
   * - ``CKINVDCx5p33_ASAP7_75t_L``
     - ``CKINVDCx6p67_ASAP7_75t_L``
     - 1

No SLVT sequential cell was in the frozen database, since the flow bars them. BUFx3 is one site
wider than BUFx2, so legalization moved 7,542 cells by up to 2.8 um.

Routing
-------

The first trial routed the swaps incrementally (12,821 nets). The router stopped in its third
iteration with::

   [ERROR DRT-1231] Pin u_order.entry_tag\[805\]$_DFFE_PP_/SE does not have access point

The pin's net had not been touched. The router rips up neighbouring nets near a violation, and a
moved neighbour had left that pin without an access point. The session that swaps now routes
every signal net again on the global routes. That took 58 minutes on six threads and ended with
0 violations (22,287 after the first iteration, 2,450 after the second). Later sessions route
their few changed nets incrementally, with 0 violations each.

Repair
------

The first session swapped, sized up 10 drivers over their slew limit on the extracted wires and
resized 5 cells for setup at SS. Setup at SS went from -23.6 ps to +2.2 ps and then +4.9 ps in
the second round. Hold at SS came out at -1.0 ps on one endpoint after the full route, which no
session repaired, since hold was repaired at FF only. Two sessions were then run by hand on the
routed ECO database, hold in the functional mode at SS (4 cells, hold +15.6 ps), and the ECO was
finished again.
These two sessions ran ``eco/repair.tcl`` with the arguments that ``make eco`` gives it, called
from a shell script rather than from ``make``. Since then (``5f531d7``) ``make eco`` repairs hold at
SS as well as at FF, in every mode, and repairs any endpoint below a 5 ps guard.

Sign-off of the trial
---------------------

``signoff run signoff/vcr_eco.toml`` on the trial's database, with the frozen database, the ECO
database and the scaled rules given by ``-D``, ended SIGNOFF FAIL with 27 checks passed:

* slack: hold -1.1 ps at FF in the shift and capture modes, ``scan_in[11]`` to the scan input of
  ``u_egress.out_vc[2]``. The ECO sessions read this path at +0.9 ps; the sign-off reading of port
  and scan hold paths came out about 2 ps worse, which is why the guard above is 5 ps.
* clocks: clock pin slew 92.9 ps at TT against 60 ps on 14 pins, inherited from the closure run's
  tree (the frozen database's own row in the pending list).
* record: the run was not recorded (no ``--record``); ``make signoff`` records it.

The frozen-database comparison, routing, DRC, LVS, electrical, IR drop (1.36%) and the crossings
passed. The changed share with the swaps was 13.75%, and 0.03% beyond them (3 cells added,
14 resized beyond the swaps): ``make check-eco`` passed with 0 banned instances and the macros
unchanged. Power at the workload was 140.6 mW.

A third session on the trial, hold with the 5 ps guard in the capture mode, was stopped by the end
of the working session before it wrote its database, and was not repeated: the record ECO runs on
the database of the next flow run.

On the third run's database
---------------------------

``make signoff`` started the ECO on the third run's signed-off database beside its sign-off, on six
threads. The frozen database, timed under the late kit on its own wires extracted with the scaled
rules, failed only the functional mode's setup at SS and three slew limits at SS::

   eco_frozen_func_slow slow before: setup -19.2 ps tns -422.9 ps on 88 endpoints, hold 23.2 ps on 0 endpoints, slew 3, capacitance 0
   eco_frozen_func_fast fast before: setup 166.5 ps tns 0.0 ps on 0 endpoints, hold 6.4 ps on 0 endpoints, slew 0, capacitance 0
   eco_frozen_capture_fast fast before: setup 6491.0 ps tns 0.0 ps on 0 endpoints, hold 9.5 ps on 0 endpoints, slew 0, capacitance 0
   eco_frozen_shift_fast fast before: setup 6583.8 ps tns 0.0 ps on 0 endpoints, hold 10.1 ps on 0 endpoints, slew 0, capacitance 0

That first attempt was stopped in its full reroute to land the working session. The ECO was then run
again in full by ``make signoff`` (scripts of ``5d4f225``, eight threads), which reused the third run's
signed-off database unchanged, since the frozen flow's stamps matched.

Swaps (first session)::

   swap BUFx2_ASAP7_75t_R            to BUFx3_ASAP7_75t_R              4939
   swap BUFx2_ASAP7_75t_L            to BUFx3_ASAP7_75t_L              2118
   swap BUFx2_ASAP7_75t_SL           to BUFx3_ASAP7_75t_SL               12
   swap CKINVDCx5p33_ASAP7_75t_SL    to CKINVDCx6p67_ASAP7_75t_SL        10
   swap CKINVDCx5p33_ASAP7_75t_L     to CKINVDCx6p67_ASAP7_75t_L          1

``make check-eco`` on the result: 0 banned instances; 0.51% of 54,831 standard cells added (215),
removed (0) or resized (64) beyond the 7,078 swaps, against the limit of 6%.

Sessions, setup at SS in the functional mode as each session read it on its own routed and
extracted wires:

.. list-table:: Late-kit ECO on the third run's database (``make signoff``, ``5d4f225``)
   :header-rows: 1

   * - session
     - change
     - routing
     - func setup at SS after (ps)
   * - func_setup_1 (swaps, slew, setup)
     - 7,115 cells swapped, sized or moved; 7 drivers sized up for slew
     - every signal net again: 21,989, 2,390, 1,503, 33, 5, 1, 1, 0 violations
     - +3.0
   * - capture_hold_1 (FF)
     - 206 hold buffers (1 taken out by the setup guard)
     - 406 nets; one DRT-1231 stop, the instance's nets routed again; 0 violations
     - -10.2 (read by the next sessions)
   * - func_hold_1 (FF)
     - 8 hold buffers
     - incremental, 0 violations
     - -10.2
   * - func_setup_2
     - 26 cells resized, estimated +3.1 ps
     - 84 nets, 292, 1, 0 violations
     - -18.0
   * - every other round-2 session
     - nothing
     -
     - -18.0

Final reads, one mode and one corner a session: func SS setup -18.0 ps (TNS -160.5 ps on 28
endpoints), hold +11.2 ps; func FF hold +10.0 ps; capture FF hold +10.0 ps, SS +5.6 ps; shift FF hold
+10.3 ps, SS +23.8 ps; no slew or capacitance violation in any session. The three slew violations of
the frozen database at SS were repaired.

Sign-off: ``signoff run signoff/vcr_eco.toml`` from the same ``make signoff`` gave **SIGNOFF FAIL**,
28 checks passed, failing only slack: setup at SS in the functional mode -15.8 ps on 25 of 22,105
endpoints (TNS -0.103 ns), ``eg_ready`` to ``u_egress.buffer[191]/D``. Hold +9.6 ps, power 141.6 mW,
IR drop, DRC, LVS, routing, electrical and the frozen-database comparison passed, and the ECO's own
checks (check-eco and its spoiled run, check-scan, check-clock, check-threshold) passed. The miss
is in ``signoff/pending``.

Why it missed, as first read: the second setup session repairs on the extracted wires of the nets
that it does not change, then routes the resized cells' nets again. Its estimate was +3.1 ps and the
routed read -18.0 ps, on the same ``eg_ready`` input path (a 104-load net from one BUFx24) that is the
frozen design's thinnest setup margin. The ECO has two rounds, so no session repaired setup after
that. The next section gives the cause as the failing path itself shows it.

Closing sessions
----------------

Cause, read on the failing path of the sign-off report and in probe sessions on the ECO database:

* The failing path runs ``eg_ready`` -> ``hold14311`` (BUFx4_R, 44.8 ps at SS) -> ``hold10794``
  -> ``input1198`` -> AND2 -> AND3 -> ``place7316`` (BUFx24, 104 loads) -> NAND2 -> OA21 -> the
  egress header register. ``hold14311`` is not in the frozen database: the functional hold session
  at FF (func_hold_1) put it on the ``eg_ready`` input trunk, in front of all seven loads of
  ``input1198``, when the swap of ``hold10794`` to a faster cell left the two short paths from
  ``eg_ready`` to ``u_egress.buffer_valid[1:0]`` at +1.6 ps of hold (under the 5 ps guard). Only
  those two endpoints needed the delay. The setup guard covers the test modes' hold sessions only,
  since the functional mode's hold is a real requirement.
* The second setup session could not see the loss of the routes it made: its log says EST-0027
  (no estimated parasitics, wire load models), so every net that it changed was timed without a
  wire.

A probe on the ECO database at SS, with that buffer taken out, read +3.4 ps of setup, the worst
path then being ``u_ftable.read_word[3]`` -> ``u_map.ev_uncorr`` (not on ``eg_ready``); at FF the
hold of ``u_egress.buffer_valid[1]`` fell to +4.5 ps, and one BUFx3_R in front of its D pin (setup
slack there 254 ps at SS) gave it back.

``make eco`` now ends with closing sessions (``eco/close.tcl``, from ``8d6f9a6``) on a copy of the
repair sessions' database (``5_repair.odb``, which the repair sessions of ``5d4f225`` had written;
their digest did not change, so they were not run again):

* close_setup (SS, func): hold buffers on the paths that miss setup by the 3 ps margin are taken
  out, the one on the most such paths first, until none is left or setup is met; ``repair_timing``
  runs after that only if setup is still missed, without buffer removal. Nets that the session
  changes are timed on placement estimates, every other net on its extracted wires. The session
  writes the functional mode's near-critical pins for the hold sessions.
* close hold (FF then SS, func then capture): when hold misses the 5 ps guard, every endpoint under
  the 10 ps margin gets one BUFx3_R in front of its own pin, unless the pin is near-critical in
  setup, so that no other path is slowed.
* every mode measured at SS and FF, then fill, names, netlist, SPEF and GDS as before.

.. list-table:: Closing sessions (``make eco``, ``8d6f9a6``, eight threads)
   :header-rows: 1

   * - session
     - change
     - routing
     - read after (ps)
   * - close_setup (SS, func)
     - ``hold14311`` (BUFx4_R, on 33 paths within the margin) taken out
     - 1 net; 0 violations after the first iteration, no DRT-1231 stop, 0 antenna violations
     - setup -18.0 -> +3.4, hold +11.2
   * - close_func_hold_fast (FF, func)
     - BUFx3_R in front of ``u_egress.buffer_valid[1]/D`` (+3.4 ps) and ``[0]/D`` (+8.8 ps)
     - 4 nets; 0 violations after the first iteration, no DRT-1231 stop, 0 antenna violations
     - hold +3.4 -> +10.0
   * - close_capture_hold_fast, close_func_hold_slow, close_capture_hold_slow
     - nothing (hold at or over the guard)
     -
     - +10.0, +11.2, +5.6

Final reads, one mode and one corner a session: func SS setup +3.4 ps (no failing endpoint), hold
+11.2 ps; func FF setup +164.0 ps, hold +10.0 ps; capture FF hold +10.0 ps, SS +5.6 ps; shift FF hold
+10.3 ps, SS +23.8 ps; no slew or capacitance violation. ``make eco`` took 49 minutes for the closing sessions
and the finishing steps, most of it the two detailed-router passes over the whole die.

Not done: the 104-load ``eg_ready`` enable net is still one net from one BUFx24; splitting it is
the next step if the setup margin at SS (+3.4 ps here) is needed back.


Sign-off after the closing sessions
-----------------------------------

The first ``make signoff`` after the closing sessions (``8d6f9a6``) failed `vcr_eco` only on
its pending row, since nothing failed under it any more. The worst setup at SS was +3.4 ps, from
``u_ftable.read_word[3]`` to ``u_map.ev_uncorr``, and ``eg_ready`` no longer held the worst path.
With the row removed (``c30d75b``), ``make signoff`` reused every database by digest and gave
**SIGNOFF PASS** for ``vcr`` (28 checks) and ``vcr_eco`` (29 checks), and every own check passed:

* ``vcr_eco`` slack: setup func SS +3.4 ps, TT +120.9 ps, FF +165.1 ps; hold +9.6 ps (shift and
  capture at SS, ``scan_in[3]``), +10.0 ps at FF, +15.4 ps at TT; shift and capture setup
  +6,261 ps or more.
* IR drop 1.35% (VSS), power 141.6 mW at TT, clock pin slew at TT 46.3 ps, 0 router violations,
  and 0 DRC markers in judged rules on the 80 windows the deck ran (258 rules). LVS passed, and the frozen comparison found
  0 changes.
* ``make check-eco``: 0 banned instances; 0.51% of 54,831 cells changed beyond 7,078 swaps
  (216 added, 0 removed, 64 resized), 0 of 21 macros changed. ``make check-clock`` on the ECO
  database: insertion 342.3 ps to core flops at SS (limit 350), skew 64.8 ps (limit 80).
  ``make check-scan`` shifted all 9,759 flops, and ``make check-threshold`` found 13.2% SLVT
  and no SLVT sequential cell.

``signoff run --release`` at ``c30d75b``, on each configuration with its own ``--out``, gave
**SIGNOFF PASS** for ``vcr`` (29 checks) and ``vcr_eco`` (30 checks), with every recorded figure
matched. ``make views views-eco views-check-bad`` then built both hand-off sets and checked them,
and the set without its fast model was rejected.
