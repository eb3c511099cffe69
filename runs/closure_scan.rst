Closure: scan_en and the scan ports
===================================

The first full pass failed ``electrical`` on two counts at the scan ports.

Cause
-----

Timing repair after the clock tree, in the post-tree script, lifted the case analysis on
``scan_en`` and buffered its 10,757 loads as a chain, with nets of up to 136 pins::

   first pass, 4_cts   scan_en: 506 nets, 505 buffers, worst fanout 135, worst slew 280.7 ps (placement estimate)
   signoff electrical  116 pins over the 320 ps slew limit, worst load_slew10265/A 466 ps at SS

ORFS buffers the ports before global placement, and the chains are stitched in the hook after it, so
seven scan ports (``scan_in[12]``, ``scan_out[10]``, ``scan_out[12]`` to ``scan_out[14]`` and two more) met
a flop with no buffer between.

Fix
---

``flow/scan_enable_tree.tcl`` builds the distribution as a tree in the global-placement hook, right after
stitching: every load of the port's net, by query, is split by recursive bisection into groups of 32 under
a ``BUFx6f`` leaf, the leaves into groups of 12 under ``BUFx12f``, and so on up to the port's buffer at the
south pin, with repeaters at most 40 um apart on the trunk. The tree's nets and buffers are fixed against
repair. The script stops with FLW-0942 if any estimated slew exceeds 320 ps, which it did on a spoiled
group size of 2,000 (5,023 ps). ``flow/scan_stitch.tcl`` then buffers every scan port that reaches a flop
directly, with the cell the functional ports were given.

Capture mode now leaves ``scan_en`` free, so the tree is timed into every scan flop and clock gate at the
scan clock for the switch from shift to capture. Shift holds it at 1 by definition.

Figures
-------

.. list-table::
   :header-rows: 1

   * - database
     - buffers
     - worst fanout
     - worst slew at SS
     - scan ports without a buffer
   * - first pass, routed (``signoff`` electrical)
     - 505
     - 135
     - 466 ps (116 pins over 320 ps)
     - 7
   * - this release, placement (``3_3_scan_enable_tree.rpt``)
     - 357 in 6 levels
     - 32
     - 115.6 ps (estimate)
     - 0 (32 buffered after stitching)

   * - closure run, routed, before the scan-enable step (``signoff`` electrical)
     - 357
     - 32 at the leaves, more where clock gate clones joined
     - 1.28 ns at 162 clock gate SE pins
     - 0
   * - closure run, routed (``signoff`` electrical)
     - 357
     - 32 at the leaves
     - none over 320 ps in any mode or corner
     - 0

The 162 pins came from the clock tree stage, which clones clock gates by location after the scan_en tree
exists and hung every clone on its original's leaf net, so those nets spanned the die. The routed ECO now
moves every clock gate more than 20 um from its SE driver to the nearest leaf (FLW-0960, 168 nets routed
again). The clock tree script should hang a clone on the nearest leaf itself; until it does, the routed ECO
step stands in.
