Closure: setup, hold and repeatable figures
===========================================

The first full pass ended with setup at -15.1 ps on one endpoint (func, SS) and hold at -0.4 ps on one scan
path (FF, every mode), and its global-route figures did not repeat: ``u_queue.queue_parity_error`` read
-120.6 ps in one session and +83.4 ps in a fresh one.

Repeatable figures
------------------

OpenSTA mixes the control clock's source latency between corners loaded in one session. The same
database (the tree stage of this release's first attempt, placement parasitics, functional constraints)
was timed with one corner and with both::

   CORNERS fast        u_csr.log_syndrome[7]$_SDFFE_PP0P_/D   required 194.4  arrival 220.0   25.6 (MET)      hold
   CORNERS slow fast   u_csr.log_syndrome[7]$_SDFFE_PP0P_/D   required 274.2  arrival 220.0  -54.3 (VIOLATED) hold
   CORNERS slow        u_csr.count_parity[1]$_SDFF_PP0_/D     required 2104.4 arrival 1858.7 245.7 (MET)      setup
   CORNERS slow fast   u_csr.count_parity[1]$_SDFF_PP0_/D     required 2032.3 arrival 1858.7 173.6 (MET)      setup

Only paths between the core and control clocks move, by up to 80 ps. The two-corner sessions of the first
pass repaired against such figures, which explains the swing of the queue parity endpoint (a path from the
control registers). The weak drivers on the ECC path that ``signoff`` failed (an SDFHx1 into 19.7 fF and an
SLVT INVx1 into 27.5 fF, -15.1 ps) were not failing in the flow's own view of that pass, most likely
because repair ended on the false -120 ps endpoint, which it could not mend. That was not proven path by
path. The tree and its repair now load SS
alone, and every later repair and report is one mode and one corner a session, as ``signoff`` and
``make check-clock`` time it. The thread count stays pinned at 8 (``NUM_CORES``), and the tree stage's macro
and test-clock figures repeated to 0.1 ps in two runs of it.

Every mode after every repair
-----------------------------

Global route is followed by functional setup at SS, then capture, shift and functional hold at FF, and the
test modes' setup is reported. Each session reports before and after on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - func setup, SS
     - -18.4 ps on 112 endpoints
     - +15.1 ps, none failing
   * - capture hold, FF
     - -36.5 ps on 1,489 endpoints
     - -20.8 ps on 145
   * - shift hold, FF
     - +1.6 ps
     - unchanged
   * - func hold, FF
     - -18.4 ps on 156 endpoints
     - +3.9 ps
   * - capture and shift setup, SS
     - +5,934 and +6,221 ps
     - reported only

Capture now times the scan paths as well, since ``scan_en`` is free there, and most of its failing
endpoints are scan inputs between flops whose clocks differ by a gate or a leaf buffer. 145 endpoints stayed
failing because their slack on the incremental routes disagreed with the repair's own estimate: the repair
kept inserting buffers with no gain (TNS flat at -743 ps from about iteration 2,300), so hold repair is now
capped at two iterations per failing endpoint. The divider's state path into ``ctrl_phase`` could not be
mended by repair at all (stuck at -134 ps) and now has a buffer line of its own (design review CR4).

The routed ECO
--------------

The last violations are repaired on the routed database by ``flow/route_eco.tcl``, part of ``make route``:
one extraction, then functional setup at SS, capture hold and functional hold at FF, each on the extracted
wires and each routed incrementally, repeated once while any session changed the database, and every mode
reported at both corners at the end. In the closure run it repaired setup at three endpoints (-22.4 ps) and
hold at three (-1.7 ps), and every mode then met setup and hold at SS and FF on the extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, ``signoff``
     - closure run, flow's routed view
     - closure run, ``signoff``
   * - setup, func SS
     - -15.1 ps on 1 endpoint
     - +1.5 ps
     - +1.2 ps
   * - hold, func FF
     - -0.4 ps on 1 endpoint
     - +7.8 ps
     - +4.6 ps
   * - hold, capture and shift FF
     - -0.4 ps on 1 endpoint
     - +9.5 and +9.1 ps
     - +4.7 ps
   * - hold at SS, every mode
     - met
     - +10.7 ps or more
     - +10.9 ps or more

The flow's figures now agree with sign-off's within 0.3 ps on setup. On hold the flow reads up to 5 ps
more than sign-off, inside its 10 ps repair margin.
