Trial placement
===============

The full RTL at ``POSTED_DEPTH`` 16 was synthesized, floorplanned on the designed outline (die 244.08 x 154.17 um, core 239.76 x 149.85 um)
and placed with timing-driven global placement and repair, with scan flops swapped in after the floorplan and
16 chains stitched by location after global placement. Timing was read at the slow corner in every mode with
ideal clocks and placement parasitics.

First run
---------

Setup failed in ``func`` by 74 ps. Every failing endpoint was an ingress flight counter (``type_flight``), which
counts the headers of each type between the skid buffer and MAP for ``ig_stop``::

   Startpoint: ig_hdr[121] (input port clocked by clk_core)
   Endpoint: u_ingress.type_flight[5]$_SDFF_PP0_
                         376.0  376.0 ^ input external delay
   ...  _64409_/Y (OR4x1_ASAP7_75t_SL) ... _67371_/Y (AND2x2_ASAP7_75t_R)
                                958.9   data arrival time
                                -74.3   slack (VIOLATED)

The counter added the header accepted in the same cycle, so the port's 376 ps input budget went through the
Fmt and Type decode and a four-term add into the counter in one cycle.

Fix
---

The counter now forms both sums from registered terms in advance (the decrements for discards and enqueues,
with and without the new header) and the late decode only selects between them. The counter's value and the
``ig_stop`` rule are unchanged, so the interface specification and the testbench needed no change.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fix
   * - WNS, func, SS (ps)
     - -74.3
     - +10.6
   * - TNS, func, SS (ps)
     - -443.1
     - 0.0
   * - worst path
     - ``ig_hdr`` to ``type_flight``
     - ``credit_available`` to ``posted_tag`` (scoreboard)
   * - hold WNS before the tree (ps)
     - -8.7
     - -7.6

The worst path after the fix runs from an egress credit flag through the grant into the shift select of every
posted tag register of a VC (1,480 endpoints before repair, +10.6 ps after it). It is the first candidate to fail
once the tree adds skew, and registering a copy of the posted dequeue for each group of tag registers would take
the fanout out of that cycle. The completion bank's read address arrives 24 ps before the macro's setup point,
less than the planned 30 ps macro clock advance.

Not checked in these runs: the clock tree, routing, extracted parasitics, the fast corner after hold repair,
and static IR drop.
