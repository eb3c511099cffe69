Fourth run: hold buffers at their cause
=======================================

Release 1.0 ended with 4,939 hold buffers, 9% of its cells, and every one of them was a banned
``BUFx2_ASAP7_75t_R`` that the late-kit ECO had to swap. This run took the frozen RTL (``7190163``)
from an empty build folder through the flow with the chains stitched again by clock leaf, a hold
margin derived from measured differences, hold buffers kept off near-critical functional paths,
and a designed distribution of ``eg_ready``.

Hold buffers of release 1.0
---------------------------

``flow/hold_buffers.tcl`` timed release 1.0's final database in the capture mode at FF on its
extracted parasitics, took the worst hold path through each hold buffer, and compared the clock
leaf (the net on the clock pin) and the clock gate of its launching and capturing registers. The
three sessions that put buffers in are told apart by the order in which the resizer numbered them
(4,232 and 444 in the two passes of the capture session at global route, 263 in the routed ECO's
capture session).

.. list-table:: Release 1.0 hold buffers by endpoint and clock relation
   :header-rows: 1

   * - endpoint
     - launch and capture
     - global route, pass 1
     - global route, pass 2
     - routed ECO
     - total
   * - scan input
     - different clock gates
     - 3,554
     - 406
     - 214
     - 4,174
   * - scan input
     - same gate, different leaves
     - 33
     - 15
     - 6
     - 54
   * - scan input
     - from ``scan_in``
     - 9
     - 2
     - 4
     - 15
   * - data input
     - from an input port
     - 566
     - 6
     - 18
     - 590
   * - data input
     - different clock gates
     - 5
     - 5
     - 4
     - 14
   * - macro input
     -
     - 65
     - 10
     - 17
     - 92
   * - total
     -
     - 4,232
     - 444
     - 263
     - 4,939

No buffered scan input was fed from a flop on its own leaf. The chains were stitched at global
placement, before the tree existed, as one serpentine over the die, so a chain crossed from one
clock gate's flops to another's at almost every step, and a QN to SI connection has almost no
delay to cover the skew between them (capture minus launch arrival: median 6.9 ps, 90th
percentile 21.9 ps, over the 4,188 paths between different gates). The data inputs from ports are
the ingress skid registers (``skid_hdr`` 449, ``skid_sb`` 127), whose inputs have a minimum delay
of 0 ps against the registers' mean clock arrival, as the specification's port budgets give.

Changes
-------

* Chains stitched again by clock leaf once the tree is built (``flow/scan_reorder.tcl``, from the tree
  stage's own script): 9,759 flops on 1,176 leaves, with 1,173 leaf changes along the 16 chains.
  On release 1.0's tree, timed at FF on placement estimates in the capture mode, scan inputs under
  10 ps of hold slack fell from 2,654 to 281.
* Hold margin 9 ps beyond the 8 ps uncertainty, from the measured differences in ``doc/plan.rst``
  (section Hold margin), in place of 10 ps.
* Hold buffers of a global-route session that feed a pin on the functional near-critical list come out
  again in every mode (in 1.0 only in the test modes), and the endpoints that needed them get a delay
  buffer of their own in front of their pin (``flow/hold_endpoints.tcl``). The routed ECO repairs hold
  the same way, and only under 2 ps.
* ``eg_ready``: every net within four cells of the port with more than 24 loads is split by location
  into groups of at most 16, each with its own buffer (``flow/egress_ready_tree.tcl``): 66 buffers on
  16 nets, the widest of them the 104-load select.
* The flow from the tree on runs on 14 threads, placement and everything before it on 8 as before.

First pass
----------

Synthesis, floorplan and placement gave databases identical to release 1.0's (``cmp`` on
``1_2_yosys.v`` and ``3_place.odb``). The tree stage was started twice: the first time the chain
script connected ``ctrl_phase``'s scan input to the divider's clock output, and the divider state
line then grew to eight stages without effect; the chain script now takes the divider's data net.

Global route, one mode and one corner a session::

   5_1_func_setup_1 slow before: setup -20.4 ps on 32 endpoints, hold -41.7 ps on 238 endpoints
   5_1_func_setup_1 slow after: setup 15.7 ps on 0 endpoints, hold -41.7 ps on 238 endpoints
   5_1_capture_hold_1 fast before: setup 6489.3 ps on 0 endpoints, hold -35.9 ps on 442 endpoints
   5_1_capture_hold_1 fast after: setup 6489.3 ps on 0 endpoints, hold 9.0 ps on 0 endpoints
   5_1_func_hold_1 fast after: setup 186.8 ps on 0 endpoints, hold 4.7 ps on 0 endpoints
   5_1_capture_setup slow after: setup 6266.0 ps on 0 endpoints, hold -6.2 ps on 1 endpoints

The capture session put in 958 and then 71 hold buffers, took 4 out again in front of near-critical
pins and gave 14 endpoints a buffer of their own (``u_egress.buffer_valid[1:0]`` among them, the
endpoints whose repair had put a buffer on the ``eg_ready`` trunk in 1.0). Two misses showed: the
functional session at FF read 4.7 ps with no violation and repaired nothing, because the session
repaired only when an endpoint was negative, and hold at SS was repaired by nobody before routing
(``u_ftable.write_word[0]`` scan input, -6.2 ps at SS). Both are fixed for the second pass: a hold
session repairs whatever is under the margin, and global route has hold sessions at SS too.

Detailed routing ended with 0 violations after 74 minutes on 14 threads, beside the ECO trial's ten
threads on the 15 cores. The routed ECO read setup +4.1 ps at SS and hold 1.2 ps at FF, gave the
scan input above two buffers of its own, routed them in one pass (30 minutes) and read every mode
clean: setup +4.1 ps at SS, hold +3.1 ps at FF and +10.4 ps at SS.

The final database has 51,003 standard cells and 1,048 hold buffers (release 1.0: 54,831 and
4,939). By ``flow/hold_buffers.tcl`` on it:

.. list-table:: Hold buffers, release 1.0 against the first pass
   :header-rows: 1

   * - endpoint
     - launch and capture
     - release 1.0
     - first pass
   * - scan input
     - different clock gates or leaves
     - 4,228
     - 378
   * - scan input
     - from ``scan_in``
     - 15
     - 8
   * - data input
     - from an input port
     - 590
     - 570
   * - data input
     - different clock gates
     - 14
     - 8
   * - macro input
     -
     - 92
     - 84
   * - total
     -
     - 4,939
     - 1,048

The input-port buffers are what the specification's 0 ps minimum input delay needs in front of the
ingress skid registers, and the macro-input buffers what the macros' 50 ps hold needs; both are
unchanged in kind from 1.0. The banned cells that the late-kit ECO would swap fell from 7,078 to
3,189 (1,048 hold buffers, 2,115 ``BUFx2_ASAP7_75t_L``, 15 ``BUFx2_ASAP7_75t_SL``, 11
``CKINVDCx5p33``).

``signoff run signoff/vcr.toml`` on the first pass failed equivalence on one register::

   FAIL  equiv        5 of 6 items passed, 218 s
           fail registers: 1 of 9759 registers' next states differ from the synthesised netlist: u_ingress.rd_hdr[124]

and the workload on the final netlist failed with it, so power and IR drop had no activity. The
chain script's walk back from ``scan_out`` had passed through ``wire9094``, a buffer that placement
repair had put on ``skid_hdr[124]``'s output for both its functional load and the chain's tail, and
moved that buffer's input to the new last flop of the chain. The walk now stops at the first net
with other loads. On release 1.0's tree the script then changes the drivers of 16 input pins other
than scan inputs, the first cell of each chain's path to ``scan_out``, and nothing else. Slack,
electrical, crossings, routing, LVS, grid and the other checks passed on the first pass.

Its timing, which does not depend on that register's function: setup +5.6 ps at SS in the functional
mode, on the ingress type paths from ``ig_hdr[123]``, behind two capture-session hold buffers on that
input (75 ps at SS) that the 50 ps near-critical list did not cover; the worst ``eg_ready`` path at
+33.0 ps (release 1.0: +2.6 ps); hold +3.1 ps at FF and +14.3 ps at SS in every mode. After the second
pass the list was widened to every pin within 100 ps, the reach of three hold buffers at SS, and
global route was given a second functional setup session at SS; neither has run yet.

Second pass
-----------

The second pass started again at the tree, with the chain script's fix, hold repaired from the
margin down in every global-route hold session, and hold sessions at SS at global route. Nothing
else ran beside it. Global route::

   5_1_func_setup_1 slow after: setup 17.0 ps on 0 endpoints, hold -41.7 ps on 239 endpoints
   5_1_capture_hold_1 fast after: setup 6489.4 ps on 0 endpoints, hold 9.0 ps on 0 endpoints
   5_1_func_hold_1 fast before: setup 188.2 ps on 0 endpoints, hold 5.8 ps on 0 endpoints
   5_1_func_hold_1 fast after: setup 188.2 ps on 0 endpoints, hold 9.0 ps on 0 endpoints
   5_1_capture_hold_slow_1 slow before: setup 6264.0 ps on 0 endpoints, hold 0.4 ps on 0 endpoints
   5_1_capture_hold_slow_1 slow after: setup 6264.0 ps on 0 endpoints, hold 10.0 ps on 0 endpoints
   5_1_func_hold_slow_1 slow before: setup -29.9 ps on 8 endpoints, hold 22.8 ps on 0 endpoints

The last line is the ingress type paths behind the hold buffers on ``ig_hdr[123]`` (see above), on
the global-route estimates. Global routing had no overflow (21.7% of the resources used). Detailed
routing ended with 0 violations in 35 minutes. The routed ECO found nothing to repair in any mode
and routed nothing::

   5_4_func_setup_1 slow before: setup 0.8 ps on 0 endpoints, hold 13.9 ps on 0 endpoints
   5_4_capture_hold_1 fast before: setup 6606.3 ps on 0 endpoints, hold 2.0 ps on 0 endpoints
   5_4_func_hold_1 fast before: setup 198.1 ps on 0 endpoints, hold 2.0 ps on 0 endpoints
   5_4_capture_hold_slow_1 slow before: setup 6276.8 ps on 0 endpoints, hold 10.7 ps on 0 endpoints
   5_4_shift_fast fast before: setup 6596.7 ps on 0 endpoints, hold 8.9 ps on 0 endpoints

The final database has 51,015 standard cells and 1,056 hold buffers: 382 on scan inputs between
clock gates or leaves, 8 from ``scan_in``, 569 on data inputs from ports, 11 on other data inputs and
86 on macro inputs. The late-kit ECO has 3,197 banned cells to swap on it (release 1.0: 7,078).

``make signoff-vcr`` on it (``signoff run signoff/vcr.toml --record`` and the project's own checks)::

   SIGNOFF PASS vcr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.0 against the fourth run's second pass, from sign-off
   :header-rows: 1

   * - figure
     - release 1.0
     - fourth run
   * - setup WNS, func, SS
     - +2.6 ps (``eg_ready`` to ``eg_hdr[96]``)
     - +2.3 ps (``ig_hdr[123]`` to ``u_ingress.type_flight[9]``)
   * - worst ``eg_ready`` path, func, SS
     - +2.6 ps
     - +34.9 ps
   * - setup WNS, func, FF
     - (not recorded)
     - +202.1 ps
   * - setup WNS, capture and shift, SS
     - +6,274 ps or more
     - +6,270.5 ps
   * - hold WNS, every mode, FF
     - +7.4 ps (func), +9.9 ps (capture, shift)
     - +2.0 ps
   * - hold WNS, SS
     - +16.2 ps or more
     - +13.6 ps (func), +14.7 ps (capture, shift)
   * - hold buffers
     - 4,939
     - 1,056
   * - standard cells, final
     - 54,831
     - 51,015
   * - cell area
     - 8,723 um2
     - 8,450 um2
   * - wire length
     - 526,295 um
     - 524,542 um
   * - power, workload, TT
     - 140.7 mW
     - 140.4 mW
   * - insertion to core flops, SS (``make check-clock``)
     - 328.4 ps
     - 333.6 ps
   * - skew over flops and macro pins, SS and FF
     - 62.7 ps, 47.5 ps
     - 67.2 ps, 47.2 ps
   * - skew among flops, SS (design budget 50 ps)
     - 54.0 ps
     - 57.5 ps
   * - SLVT share
     - 13.1%
     - 14.1%

Every own check and its spoiled-input run passed (scan shift through the 16 restitched chains of 609
and 610 flops, four-state run, clock, threshold, outline, floorplan).

The thinnest setup path is now behind the two capture-session hold buffers on ``ig_hdr[123]``
described under the first pass. The hold WNS at FF is 2.0 ps, against the routed ECO's guard of 2 ps,
as the margin's derivation expects.

Stage times
-----------

.. list-table:: Wall time by stage, release 1.0 (its flow rebuilt from an empty build folder at ``cfe5225``) against this run
   :header-rows: 1

   * - stage
     - release 1.0 (8 threads)
     - fourth run (8 threads to placement, 14 after)
   * - synthesis to the tree
     - 19 min
     - 15 min to placement (first pass), 5.5 min the tree (second pass)
   * - global route and its sessions
     - 18 min
     - 14 min (second pass)
   * - detailed route
     - 69 min
     - 35 min (second pass; 74 min in the first, beside the ECO trial's ten threads)
   * - routed ECO
     - 1 h 45 min
     - 7 min (second pass, no repair; 41 min in the first, one routing pass)
   * - finish
     - 10 min
     - 9 min
   * - frozen flow in all
     - 4 h 07 min
     - about 1 h 27 min, summed over the stages of the two passes

One-pass ECO, trial on release 1.0's database
---------------------------------------------

``eco/eco.tcl`` was first tried on release 1.0's frozen database (``make eco`` with
``ECO_FROZEN_DIR`` pointing at a copy, 6 threads, beside the flow's 14). Its functional session at
SS::

   eco_func_repair_1 slow before: setup -19.2 ps tns -422.9 ps on 88 endpoints, hold 23.2 ps on 0 endpoints, slew 3, capacitance 0, unrouted 0
   eco_func_repair_1 slow swapped: setup -19.2 ps tns -121.5 ps on 37 endpoints, hold 20.6 ps on 0 endpoints, slew 3, capacitance 0, unrouted 0
   eco_func_repair_1 slow estimated: setup 3.4 ps tns 0.0 ps on 0 endpoints, hold 20.6 ps on 0 endpoints, slew 0, capacitance 0, unrouted 2

It swapped 7,078 cells, legalized them (at most 1.6 um), sized 7 drivers up for slew, resized 8 cells
for setup, and left 11,790 nets to route. The first detailed route ran 54 minutes (16,300 and then 663
violations) and stopped at its third iteration with DRT-1231 on ``u_map.hold_entry[107]`` (SE) and
``u_order.entry_tag[875]`` (SI), neither of them on a changed net. The handler took out the wires of
the one instance that it read, and the second route ran 68 minutes and stopped on the other. The
handler now takes every instance that a stop names and waits for the log to hold the stop before it
reads it; that version has not run. No EST-0027 (wire load models) was logged.

By hand, on copies of release 1.0's repair database, a hold session at FF in the capture mode put in
102 endpoint buffers and read 10.5 ps on estimates and 10.4 ps once routed, and one at SS in the
functional mode read 17.6 ps both ways; one routing call then took the nets that the earlier session
had left unrouted as well, so the hold sessions share one routing pass.

Every incremental detailed route on this design walks the whole die, however few nets changed (15
minutes an iteration on 8 threads in release 1.0's routed ECO for 263 buffers), and every one of the ECO trial's
three calls after thousands of swaps hit DRT-1231. The ECO's run time is therefore set by the number
of routing calls and by the swaps' moves, and it has not yet been measured to the end.

One-pass ECO on the fourth run's database
-----------------------------------------

``make eco`` (14 threads, alone once the frozen sign-off had ended) on the second pass's database.
Its functional session at SS::

   eco_func_repair_1 slow before: setup -17.7 ps tns -71.8 ps on 13 endpoints, hold 17.3 ps on 0 endpoints, slew 4, capacitance 0, unrouted 0
   swap BUFx2_ASAP7_75t_L            to BUFx3_ASAP7_75t_L              2115
   swap BUFx2_ASAP7_75t_SL           to BUFx3_ASAP7_75t_SL               15
   swap CKINVDCx5p33_ASAP7_75t_SL    to CKINVDCx6p67_ASAP7_75t_SL        10
   swap CKINVDCx5p33_ASAP7_75t_L     to CKINVDCx6p67_ASAP7_75t_L          1
   swap BUFx2_ASAP7_75t_R            to BUFx3_ASAP7_75t_R              1056
   eco_func_repair_1 slow estimated: setup 4.4 ps tns 0.0 ps on 0 endpoints, hold 19.0 ps on 0 endpoints, slew 0, capacitance 0, unrouted 3
   5306 nets changed, 5306 nets without wires
   detailed route 1: 5306 nets, 1756 s
   no access point on a pin of u_order.entry_tag\[1492\]$_DFFE_PP_: its nets routed again
   detailed route 2: 5311 nets, 1507 s
   no access point on a pin of u_order.entry_tag\[2224\]$_DFFE_PP_: its nets routed again
   detailed route 3: 5316 nets, 1423 s
   eco_func_repair_1 slow after: setup -10.8 ps tns -10.8 ps on 1 endpoints, hold 8.6 ps on 0 endpoints, slew 0, capacitance 0, unrouted 0

Both stops came at the start of the router's third iteration, on the scan enable pin of a scoreboard
flop whose nets had not been changed. Neither flop had a swapped, moved or new cell within 3 um in
its row or the rows beside it (both sit between clock gates and other scoreboard flops, all where the
frozen database has them); only the fill had been taken out. So the stops do not come from moved
neighbours, as release 1.0's record supposed, and routing the neighbours' nets again would not
prevent them. The third call did not stop, but it ran all 64 iterations and
ended with 751 violations. Setup at SS, estimated at +4.4 ps, read -10.8 ps once routed, on
``u_map.ev_uncorr`` (the ECC path, +3.4 ps in release 1.0's ECO). The hold sessions then gave 125
endpoints at FF in the functional mode, 84 in the capture mode and 1 at SS a buffer of their own,
on placement estimates, and the last hold session was routing their 407 nets when this was written.
Whatever it ends with, the setup miss needs the ECO's second round, so the ECO has not met its
targets here, and its run so far took over two hours, about 80 minutes of it in the three routing
calls of the first session.
