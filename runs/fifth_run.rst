Fifth run: ig_stop repair laid out
==================================

The RTL raised ``ig_stop`` one header late. Its compare was taken on the state before the edge
that registers ``ig_stop``, so the header accepted at that edge was not yet counted, and ``+ 2``
left one place beyond the headers in flight where the documents promise two. A sender whose
``ig_valid`` register is set from the previous cycle's ``ig_stop`` then got 15 posted headers
accepted for 14 places (17 for 16 of the other types), and the last one waited in MAP for a place
that never freed while every type behind it waited too. The compare now adds 3 (``4c3ceb7``).
The testbench's backpressure run gained a registered sender that fills one queue of each type on
a VC without credits and then sends a header of another type to a VC with credits::

   late_stop: vc 0 posted queue holds 15 of 14, non-posted probe on vc 4 presented 0 times, latency -1   (+2)
   late_stop: vc 0 posted queue holds 14 of 14, non-posted probe on vc 4 presented 1 times, latency 8    (+3)

The same round reads the parasitics before a mode's constraints in every session that reads them
with the tree built (``7872f21``). The constraints choose each port delay's reference register
from the clock arrivals when they are read, and before this they chose it from a timing without
the tree's wires, unlike sign-off, which extracts first. The hand-off SDC views now read their
set's SS SPEF first.

The run started from an empty build folder at ``508119b`` with ``make final`` (8 threads up to
detailed placement, 14 from the tree on), then ``make eco`` (14 threads) beside ``make
signoff-vcr`` (``signoff run`` with 7 jobs and the own checks), then ``make signoff-eco``. These
were separate ``make`` calls in one session, not one ``make signoff``.

Frozen design
-------------

Global route ended with no overflow. Its second functional setup session read -47.6 ps at SS on
two endpoints (``u_queue.queue_parity_error`` and the clock gate ``_85524_``) on the global-route
estimate, which the placement estimate read at +108.6 ps and +106.1 ps. Once routed, setup at SS
was +16.1 ps, so the routed ECO had no setup to repair. It repaired hold in the capture mode at FF
(-12.6 to +2.1 ps) with one routing pass, which also lifted the one functional endpoint under 0 at
SS (-4.1 ps)::

   5_4_func_setup_1 slow before: setup 16.1 ps on 0 endpoints, hold -4.1 ps on 1 endpoints
   5_4_capture_hold_1 fast before: setup 6589.4 ps on 0 endpoints, hold -12.6 ps on 3 endpoints
   5_4_capture_hold_1 fast after: setup 6589.4 ps on 0 endpoints, hold 2.1 ps on 0 endpoints

``make signoff-vcr`` gave **SIGNOFF PASS** for ``vcr`` (28 checks), and every own check and its
spoiled-input run passed.

.. list-table:: Frozen design, fourth run (second pass) against this run
   :header-rows: 1

   * - figure
     - fourth run
     - fifth run
   * - cells at synthesis, placed, final
     - 48,412, 48,383, 51,015
     - 48,757, 48,598, 51,014
   * - hold buffers
     - 1,056
     - 1,063
   * - setup at SS (func)
     - +2.3 ps, ``ig_hdr[123]`` type paths
     - +16.1 ps, ``u_ftable.read_word[47]`` to ``u_map.ev_uncorr``
   * - hold at FF, SS
     - +2.0 ps, +13.6 ps
     - +2.1 ps (``scan_in[7]`` to a scoreboard scan input), +6.4 ps
   * - power at the workload (TT)
     - 140.4 mW
     - 139.5 mW
   * - wire length
     - 524,542 um
     - 524,647 um
   * - SLVT share
     - 14.1%
     - 15.3% (7,821 of 51,014)
   * - insertion to core flops at SS, skew at SS and FF
     - 333.6 ps, 67.2 ps, 47.2 ps
     - 326.7 ps, 61.8 ps, 40.4 ps
   * - skew among flops at SS (design budget 50 ps)
     - 57.5 ps
     - 61.8 ps

Stage times on 8 threads up to detailed placement and 14 from the tree on: synthesis to detailed
placement 22 min (global placement 11.8 of them), tree 5 min, global route with its eight repair
sessions 15 min, detailed route 32 min, routed ECO 18 min, finish 4 min, so ``make final`` took
1 h 36 min. ``signoff run`` on ``vcr`` took 19.5 min with 7 jobs beside the ECO, and the own checks
about 5 more.

Late-kit ECO
------------

``eco/eco.tcl`` now repairs on placement estimates for the changed nets and routes once a round: in
the first round, which holds the swaps, every signal net is routed again on its guides, and in the
second only what that round changed. Its first round on this run's database::

   eco_func_repair_1 slow before: setup -21.3 ps tns -44.2 ps on 6 endpoints, hold 9.5 ps on 0 endpoints, slew 1, capacitance 0, unrouted 0
   swap BUFx2_ASAP7_75t_L            to BUFx3_ASAP7_75t_L              2049
   swap BUFx2_ASAP7_75t_SL           to BUFx3_ASAP7_75t_SL               15
   swap CKINVDCx5p33_ASAP7_75t_SL    to CKINVDCx6p67_ASAP7_75t_SL        12
   swap BUFx2_ASAP7_75t_R            to BUFx3_ASAP7_75t_R              1060
   eco_func_repair_1 slow estimated: setup 9.8 ps tns 0.0 ps on 0 endpoints, hold 17.1 ps on 0 endpoints, slew 0, capacitance 0, unrouted 3
   every signal net routed again: 52397 nets without wires
   detailed route 1: 52397 nets, 2613 s
   eco_func_slow_1 slow after: setup -6.7 ps tns -13.0 ps on 2 endpoints, hold 14.4 ps on 0 endpoints, slew 0, capacitance 0, unrouted 0

It swapped 3,136 cells, sized 6 drivers up for slew and resized 14 cells for setup, and the hold
sessions put a delay buffer in front of 100 endpoints in the functional mode at FF and 11 in the
capture mode at FF (none at SS). The full route ended with 0 violations after the stubborn-tiles
iterations, in 43.5 minutes, the first 17 of them beside the frozen design's sign-off run. No
DRT-1231 stop came. Setup at SS, estimated at +9.8 ps, read -6.7 ps once routed on
``u_map.map_entry[5]`` and ``u_map.ev_uncorr``, a difference of 16.5 ps that the 10 ps margin did
not cover, so the second round ran.

The second round's repair session stopped at once with EST-0104 (inconsistent parasitics state) in
``repair_design``: with no swaps it had not estimated and read the parasitics again after the
constraints, which the first round's swaps had done. The make run then ended. With that fixed
(``ab8542c``), the second round was run by hand on the first round's database, with the same
sessions and arguments that ``mk/eco.mk`` gives them (a shell script outside the repository), and
the ECO was finished with the flow's ``do-finish`` and ``do-gds`` in the same way::

   eco_func_repair_2 slow before: setup -6.7 ps tns -13.0 ps on 2 endpoints, hold 14.4 ps on 0 endpoints, slew 0, capacitance 0, unrouted 0
   eco_func_repair_2 slow estimated: setup 11.0 ps tns 0.0 ps on 0 endpoints, hold 14.4 ps on 0 endpoints, slew 0, capacitance 0, unrouted 33
   detailed route 1: 33 nets, 1288 s
   eco_func_slow_2 slow after: setup 11.2 ps tns 0.0 ps on 0 endpoints, hold 14.7 ps on 0 endpoints, slew 0, capacitance 0, unrouted 0
   eco_func_fast_2 fast after: setup 168.9 ps tns 0.0 ps on 0 endpoints, hold 8.0 ps on 0 endpoints, slew 0, capacitance 0, unrouted 0

The hold sessions found nothing under their 5 ps guard, and the incremental route of the 33 changed
nets ended with 0 violations and no DRT-1231 stop, but it walked the whole die in 21.5 minutes. All six
reports then passed. The round-1 make run's stamp was brought up to date by ``make`` on its own rule
(only ``eco/eco.tcl`` had changed) and the ECO's results were touched after it, so that ``make
signoff-eco`` took the database as built. The ECO took 13:59 to 15:36, about 1 h 37 min, of which
the two routing calls were 65 minutes. A ``make eco`` at ``ab8542c`` gives the same sessions in one
call, and its first round is unchanged by the fix, but it has not been run as one call.

``make signoff-eco`` then gave **SIGNOFF PASS** for ``vcr_eco`` (29 checks), with ``make check-eco``,
its spoiled run, ``check-scan``, ``check-clock`` and ``check-threshold`` passing.

.. list-table:: Late-kit ECO, release 1.0's against this run's
   :header-rows: 1

   * - figure
     - release 1.0 (``c30d75b``)
     - fifth run
   * - banned cells swapped
     - 7,078
     - 3,135
   * - changed beyond the swaps
     - 0.51% (216 added, 64 resized)
     - 0.28% (114 added, 27 resized)
   * - setup at SS, late kit
     - +3.4 ps
     - +11.2 ps, ``u_map.map_entry[3]`` to the clock gate ``_85535__6``
   * - hold at FF, SS
     - +10.0 ps, +9.6 ps
     - +8.0 ps (a table bank's write data input), +14.0 ps
   * - insertion to core flops at SS, skew at SS and FF
     - 342.3 ps, 64.8 ps, 54.8 ps
     - 338.8 ps, 64.8 ps, 45.7 ps
   * - power at the workload (TT)
     - 141.6 mW
     - 140.3 mW
   * - ECO run time
     - about 5 h 50 min over separate runs
     - about 1 h 37 min on 14 threads, one failed session and its fix included

The SDC views of both sets were built again (``make views views-eco views-check-bad``) and name the
same port reference registers as the sign-off runs' own constraints in every mode: in the func mode
``u_ingress.rd_hdr[40]`` for the core ports and ``u_csr.table_wdata0[17]`` for AXI, in shift and
capture ``u_map.hold_entry[284]``. Before the views read the Liberty without the ICG arc's condition,
the shift view had taken ``u_order.posted_tag[376]``.

``signoff run --release`` on both configurations then gave **SIGNOFF PASS**, 29 checks for ``vcr`` and
30 for ``vcr_eco``, side by side with 7 jobs each, in about 28 minutes.

To check the fix in one call, ``make`` built the ECO's routed database again at ``ab8542c`` in a
separate build folder on the same frozen database (``ECO_FROZEN_DIR``, 14 threads, alone). Its first
round gave the same swaps, repairs and slacks line for line (the full route took 2,510 s alone, against
2,613 s partly shared), and its second round's repair session ran without EST-0104 and again read
+11.0 ps with 33 nets changed. Its incremental route of those nets ended with 0 violations
in 1,273 s, the six reports passed with the same slacks (+11.2 ps at SS, +8.0 ps at FF), and the make
call wrote the routed ECO database, so ``make eco`` at ``ab8542c`` runs both rounds in one call (about
1 h 25 min to the routed database). Its finish stage was not run, since it follows from that database
as in the signed-off ECO.

What was not run or not shown: one ``make signoff`` over the whole. The flow's own shift-mode sessions still time no register behind a clock gate (the OpenSTA
behaviour above), which sign-off covers.
