First full pass
===============

The placed design of commit ``6a60fe1`` (``POSTED_DEPTH`` 16, RTL of ``0e55640``) was taken through the clock
tree of ``runs/clock_tree.rst``, global and detailed routing, fill and GDS, and then through a whole ``signoff``
run and the project's own checks (``make signoff``).

Global route
------------

Global routing had no overflow (22.4% of the M2 to M7 resources used, M2 at 40%), and after the flow's repair
the functional mode met setup (+0.1 ps) and hold at global-route parasitics. The flow repairs that mode only,
and the test modes then missed hold, read in sessions of their own::

   vcr_capture mode, 5_1_grt.odb   worst slack min -36.3   tns min -2102.0
   u_clkrst.u_core_rst_sync.stage[0]$_DFF_P_/D   -29.6 (VIOLATED)
   u_egress.credit[45]$_SDFFE_PP0P_/D            -26.6 (VIOLATED)
   u_ftable.write_word[15]$_SDFFCE_PP0P_/D       -23.0 (VIOLATED)
   vcr_shift mode, 5_1_grt.odb     worst slack min -56.6   tns min -1109.4

In both test modes the control-domain registers are clocked through the clock mux's test input, about 150 ps
ahead of where the divider puts them in the functional mode, so the paths from the credit-init and table-write
registers into the core lose that much hold margin. The reset pins are timed into their synchronizers there too.
The global-route stage now repairs capture and then shift for hold, each in a session of its own with global
routing redone afterwards, and then the functional mode again for setup and hold.

The figures of the pass that was routed (after the clock rule's fix below, which changes global routing a
little):

.. list-table::
   :header-rows: 1

   * - session
     - hold endpoints before
     - hold buffers
     - hold WNS after (ps)
     - setup WNS after (ps)
   * - flow's own repair (func)
     -
     - 7
     - -20.3 (``scan_en`` into a synchronizer)
     - +1.3
   * - capture
     - 342
     - 432
     - -8.3
     - met (10 ns)
   * - shift
     - 56
     - 59
     - +8.8
     - met (10 ns)
   * - func
     - 190
     - 183
     - +2.6
     - -120.6 (2 endpoints, ``u_queue.queue_parity_error``)

The functional setup figure moves between global-routing sessions. In the repair session it was -123.0 ps
before repair, -42.6 ps after it and -120.6 ps once global routing was redone. On the database of the first
pass, routed again in a fresh session, the same endpoint read +83.4 ps, with its regfile read data driving
an AO222x2 for 199.5 ps. Capture hold (-8.3 ps) is not repaired again after the functional session.

Detailed route
--------------

The first detailed route ended its first iteration with 29,689 violations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Rect Only            0      0      0      0      0      0      0   4976      0    321      0      0

The clock rule gave M5 and M6 wires of twice the minimum width, which the kit's width table does not allow
(0.024, then 0.12 um on M5; 0.032, then 0.16 um on M6). The run was stopped, and the rule now keeps the minimum
width and doubles the spacing.

The second detailed route converged in 8 iterations and 50 minutes on 8 threads, with no violation left and no
antenna violation::

   violations after each iteration: 23633 2931 1929 37 4 3 3 0
   Total wire length = 567365 um.
   Total number of vias = 718891.

Congestion after global routing (``congestion.rpt`` summary of the routed pass)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              676200        271850           40.20%             0 /  0 /  0
   M3              915119        333884           36.49%             0 /  0 /  0
   M4              704699        175904           24.96%             0 /  0 /  0
   M5              795582        122080           15.34%             0 /  0 /  0
   M6              603161         74316           12.32%             0 /  0 /  0
   M7              691159          4614            0.67%             0 /  0 /  0
   Total          4385920        982648           22.40%             0 /  0 /  0

Sign-off
--------

``signoff run signoff/vcr.toml`` (``make signoff-run``, with ``--record``) on ``6_final.odb`` and its GDS ended::

   SIGNOFF FAIL vcr (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical

Passed: lock, design, bench (15 items), coverage, mutants (29 of 30, 19 of 20 in control), gatesim (24 runs on
the synthesized and the final netlist), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, lvs, power (139.9 mW on the workload), corners, parasitics, sdc, constrained, exceptions and goals.
Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and record (the
figures were written to ``runs/signoff.csv``). The failures::

   fail setup/func/SS: -0.015127 ns, u_ftable.read_word[2]$_DFFE_PP_/QN to u_map.ev_uncorr$_SDFF_PP0_/D; 1 of 22760 endpoints miss
   fail hold/func/FF: -0.000441 ns, u_order.entry_tag[1487]$_DFFE_PP_/QN to u_order.head_check[3].kind[1].$2.next_select[2]$_SDFFE_PP0P_/SI
   fail slew/func/SS: 116 pins over; worst load_slew10265/A 0.4666 ns (at most 0.32)
   fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[12], scan_out[10], ...
   fail slew/func/TT: 66.754 ps (at most 60), u_ingress.rd_hdr[123]$_DFFE_PP_/CLK; 4 of 10207 pins over
   fail drop/VSS: 4.0296 % (at most 2), 28.2 mV at clk_macro_buf_4 (195.966, 150.12)
   fail drop/VDD: 2.7093 % (at most 2), 19 mV at u_queue.bank_gen[2].slice_gen[1].u_regfile.u_macro (171.02, 19.104)
   fail rule/M6.W.2: 142 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 16 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The worst setup path, at SS::

   0.3166 ^ _94108__3/GCLK (ICGx4_ASAP7_75t_L)
   0.4899 ^ u_ftable.read_word[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     19.7 fF, 249 ps slew
   0.7611 v _61398_/Y (INVx1_ASAP7_75t_SL)                                27.5 fF, 227 ps slew
   1.1404 ^ u_map.ev_uncorr$_SDFF_PP0_/D
   1.1881 ^ u_map.ev_uncorr$_SDFF_PP0_/CLK, behind clk_ungated_delay_0 and the ungated subtree
  -0.0151   slack (VIOLATED)

The worst hold path, at FF, is a scan connection between a gated and an ungated flop::

   0.1638 ^ u_order.entry_tag[1487]$_DFFE_PP_/CLK, behind _93933_ (ICGx4)
   0.2002 v u_order.head_check[3].kind[1].$2.next_select[2]$_SDFFE_PP0P_/SI
   0.2006   data required time (capture clock 0.1931, uncertainty 8 ps, hold 2.2 ps)
  -0.0004   slack (VIOLATED)

Both timing misses come from the 50 to 60 ps between ungated and gated flops (case CR2 of the design review),
and the setup path also from two weak drivers that repair left. The slew misses are all on the ``scan_en`` tree:
repair built it as a chain of slew buffers with nets of up to 136 pins, which the placement estimate passed and
the extracted wires do not. The DRC markers are in the power grid: the M5 to M8 via stacks land on M6 and M7
pads as tall as the 1.6 um M8 straps, over the kit's 640 nm limit for M6, and the M7 pads miss the V7 enclosure.
The IR drop is worst at the north and south edges, away from the M9 supply pins.

The project's own checks (``make signoff-own``) on the same database::

   xcheck PASS              check-scan PASS           check-scan-bad PASS
   check-clock FAIL         check-clock-bad PASS
   check-threshold PASS     check-threshold-bad PASS  check-outline PASS
   check-outline-bad PASS   check-floorplan PASS      check-floorplan-bad PASS

``make check-clock`` on the routed design with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tree stage, SS (placement parasitics)
     - routed, SS
     - routed, FF
   * - insertion to core flops, worst / mean (ps)
     - 350
     - 325.0 / 297.3
     - 310.8 / 278.8
     - 207.6 / 179.6
   * - insertion to control flops, worst (ps)
     - 420
     - 306.3
     - 300.8
     - 178.5
   * - insertion to macro clock pins, worst (ps)
     - 350
     - 304.8
     - 280.3
     - 189.4
   * - macro advance (ps)
     - 30
     - 6.5
     - 4.8
     - 1.1
   * - skew among flops (ps)
     - 50
     - 53.9
     - 61.8
     - 51.1
   * - total skew (ps)
     - 80
     - 60.4
     - 66.6
     - 52.2

Each miss stands in ``signoff/pending`` with its figure. Next: a scripted ECO on the routed database for the
two timing endpoints, the ``scan_en`` slew and the seven scan-port buffers; the grid's via stacks and the supply
pins for DRC and IR drop; and the open clock cases of the design review.

Not checked in this pass: the DRC deck ran on 80 of the die's 400 windows, as sign-off samples them; the macros
are black boxes for DRC and LVS; power and IR drop rest on the macros' stated power; timing through the macros
rests on their typical-only views.
