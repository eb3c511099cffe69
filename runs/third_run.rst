Third full run
==============

The frozen RTL (``7190163``) with the flow of ``fe9a363`` was taken from an empty build folder on eight
threads: every flow stage, then ``make signoff``, which ran ``signoff run signoff/vcr.toml`` with every check,
mode and corner (``--record``), the project's own checks and, beside them, the late-kit ECO, which was
stopped in its first repair session when the working session ended (``eco.rst``). The flow
differs from the second run's in three places: the global-route hold sessions repair on placement
estimates first (``0957b38``), the routed ECO routes again the instance at which the router stops with
DRT-1231 (``83e1fff``), and the routed ECO carries the setup guard and up to four rounds (``79dd7fe``).

Verdict: the ``make signoff`` run gave **SIGNOFF FAIL** with 26 checks passed, and ``slack`` and
``electrical`` failed only on their pending rows, which no longer failed::

   fail pending/slew/*/FF: nothing fails under the pending row vcr:electrical:slew/*/FF: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row vcr:slack:setup/func/SS: remove the row

Both rows were removed, leaving ``signoff/pending`` empty, and ``signoff run signoff/vcr.toml --record`` was
run again on the same database: **SIGNOFF PASS**. Every own check passed, each with its spoiled-input run
failing.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - second run
     - third run
   * - synthesis to the clock tree
     - 22 min
     - 18 min
   * - global route and its repair sessions
     - 3 h 05 min
     - 35 min
   * - detailed route (0 violations)
     - 58 min
     - 62 min
   * - routed ECO
     - 1 h 40 min
     - 1 h 58 min
   * - fill, GDS, final netlist and SPEF
     - about 5 min
     - 4 min
   * - sign-off run
     - 17 min
     - 19 min

The routed ECO was started twice. The first start stopped in its first session with DRT-1231, on a pin
that the session had not touched::

   [ERROR DRT-1231] Pin u_order.entry_tag\[1724\]$_DFFE_PP_/SE does not have access point

The nearest cell that the session changed was 45 um away, and the flop's ``scan_en`` net was not among the
46 nets routed again. The router appears to compute access points only for the instances on the nets
that it is given, and to stop when a later iteration rips up another net through such a pin; this was
not traced in its source. The session now routes
again every net of that instance and repeats the route, and did so once in the first setup session and
once in the first capture hold session. Each repeat cost one more pass of the router (28 and about 35
minutes), which is most of the routed ECO's time. The fourteen sessions that changed nothing took about
40 seconds each.

Global route
------------

The capture-mode hold session found 3,088 endpoints under the 10 ps margin (1,275 failing, worst
-37.8 ps), put in 4,232 buffers on placement estimates in about a minute, and then 444 more for the 441
endpoints that the global routes still read under the margin::

   5_1_capture_hold_1 fast before: setup 6485.9 ps on 0 endpoints, hold -37.8 ps on 1275 endpoints
   mode_repair: 441 endpoints below the hold margin on the routes after the first pass
   5_1_capture_hold_1 fast after: setup 6486.0 ps on 0 endpoints, hold 9.8 ps on 0 endpoints

The second run's session had put in 3,208 buffers in 2 h 14 min. The final database holds 4,939 hold
buffers against 5,389 in the closure run (``make cell-counts``).

Routed ECO
----------

::

   5_4_func_setup_1 slow before: setup -7.9 ps on 12 endpoints, hold 8.7 ps on 0 endpoints
   5_4_func_setup_1 slow after: setup 0.3 ps on 0 endpoints, hold 8.4 ps on 0 endpoints
   5_4_capture_hold_1 fast before: setup 6606.1 ps on 0 endpoints, hold 1.3 ps on 0 endpoints
   setup_guard: 0 buffers taken out again in front of the functional mode's near-critical pins
   5_4_capture_hold_1 fast after: setup 6606.0 ps on 0 endpoints, hold 9.9 ps on 0 endpoints
   5_4_func_fast fast after: setup 172.6 ps on 0 endpoints, hold 7.4 ps on 0 endpoints
   5_4_shift_fast fast after: setup 6597.4 ps on 0 endpoints, hold 10.0 ps on 0 endpoints

The second round changed nothing, so the loop ended there.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup, func at SS
     - -44.8 ps
     - +2.6 ps
   * - hold, func at FF
     - +7.3 ps
     - +7.4 ps
   * - hold, capture and shift at FF
     - +9.5 ps
     - +9.9 ps
   * - hold at SS
     - +17.9 ps
     - +16.2 ps
   * - slew at FF
     - 331.2 ps on 18 pins (limit 320)
     - met
   * - standard cells, final database
     - 54,678
     - 54,831
   * - SLVT share
     - 13.2%
     - 13.1%
   * - power, sustained workload at TT
     - 140.7 mW
     - 140.7 mW

``make check-clock`` at SS with OCV: insertion 328.4 ps to core flops (mean 303.9), 311.4 ps to control
flops, 294.1 ps to macro pins; skew 62.7 ps over flops and macros; macro advance 8.7 ps; skew among flops
54.0 ps, over the design's 50 ps budget. At FF: skew 47.5 ps, among flops 41.3 ps.

Worst paths
-----------

Setup, functional mode at SS (data path; launch clock at 304.4 ps, capture clock at 1,215.5 ps)::

   Startpoint: eg_ready (input port clocked by clk_core)
   Endpoint: u_egress.eg_hdr[96]$_SDFFE_PP0P_
                                 0.4240    0.7284 v input external delay
        1    3.5825    0.0267    0.0412    0.7764 v hold10794/Y (BUFx2_ASAP7_75t_R)
        7    6.0194    0.0323    0.0408    0.8171 v input1198/Y (BUFx2_ASAP7_75t_L)
        5    4.3938    0.0244    0.0330    0.8501 v _46746_/Y (AND2x2_ASAP7_75t_SL)
        4   10.5068    0.0723    0.0672    0.9173 v _58661_/Y (AO21x2_ASAP7_75t_R)
       55   35.3996    0.0664    0.0610    0.9783 v place7233/Y (BUFx6f_ASAP7_75t_L)
        1    0.5755    0.0215    0.1192    1.0975 v _62998_/Y (OA211x2_ASAP7_75t_R)
        1    0.6351    0.0176    0.0365    1.1340 v _62999_/Y (AO21x1_ASAP7_75t_R)
        1    0.6354    0.0186    0.0318    1.1658 v _63000_/Y (AND2x2_ASAP7_75t_R)
                                           1.1684   data required time
                                           0.0026   slack (MET)

Hold, functional mode at FF (a control-clock register into a core register)::

   Startpoint: u_csr.credit_init[29]$_SDFFE_PP0P_ (clocked by clk_ctrl)
   Endpoint: u_egress.credit[29]$_SDFFE_PP0P_ (clocked by clk_core)
                       0.0120    0.0020    0.1586 ^ u_csr.credit_init[29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.9265    0.0344    0.0407    0.1993 ^ u_csr.credit_init[29]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5387    0.0086    0.0077    0.2070 v _62639_/Y (NAND2x1_ASAP7_75t_R)
        1    0.6101    0.0064    0.0175    0.2245 v _62643_/Y (AO32x1_ASAP7_75t_R)
                       0.0123    0.0018    0.2066 ^ u_egress.credit[29]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.2171   data required time
                                           0.0074   slack (MET)

Hold, capture mode at FF (a scan connection from a gated to an ungated flop)::

   Startpoint: u_order.entry_tag[2195]$_DFFE_PP_
   Endpoint: u_order.head_check[5].kind[1].$2.next_select[11]$_SDFFE_PP0P_
                       0.0158    0.0016    0.1700 ^ u_order.entry_tag[2195]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2293    0.0191    0.0327    0.2027 v u_order.entry_tag[2195]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    1.0913    0.0064    0.0166    0.2193 v hold11178/Y (BUFx2_ASAP7_75t_R)
                       0.0145    0.0023    0.1968 ^ ...next_select[11]$_SDFFE_PP0P_/CLK (SDFHx2_ASAP7_75t_R)
                                           0.2096   data required time
                                           0.0099   slack (MET)

Hold at SS is +16.2 ps in the test modes, and +16.3 ps in the functional mode from ``scan_in[3]`` into
``u_order.entry_ido[170]`` (SI).

Open points
-----------

* The setup margin at SS is 2.6 ps, on the ``eg_ready`` input path, which still carries the capture
  session's hold buffer ``hold10794`` from global route and the 55-load net of ``place7233``. The
  104-load net of ``place7316`` (BUFx24) is on the same port's paths, with 173 ps to spare at FF. Neither
  has a fanout limit in the design repair.
* DRT-1231 on untouched pins cost two extra router passes in the routed ECO.
* Skew among flops is over the design's own 50 ps budget at SS (54.0 ps).
