Clock tree
==========

The first tree was built on the placed design of commit ``6a60fe1`` with the trunk buffer at the ``clk`` pin, the
21 macros taken off the clock before the tree builder ran, and the builder left to build everything below the
trunk. ``make check-clock`` (the project's insertion and skew script) on that tree, at SS with placement
parasitics::

   FAIL insertion core flops       518.2 ps  limit 350.0 ps  mean 469.0, worst u_ingress.ig_stop[2]$_SDFF_PP0_/CLK
   PASS insertion control flops    404.3 ps  limit 420.0 ps  mean 391.3, worst u_csr.table_rdata0[6]$_SDFFE_PP0P_/CLK
   FAIL insertion macro pins       586.0 ps  limit 350.0 ps  mean 521.3, worst u_ftable.bank_gen[0].u_bank.u_macro/clk
   FAIL flop skew core              77.8 ps  limit  50.0 ps  u_csr.u_events.first_index[5]$_DFFE_PP_/CLK to u_ingress.ig_stop[2]$_SDFF_PP0_/CLK
   FAIL total skew                 201.1 ps  limit  80.0 ps  u_csr.count_corr[0]$_SDFF_PP0_/CLK to u_ftable.bank_gen[0].u_bank.u_macro/clk

Diagnosis
---------

The clock path to a median scoreboard flop read, at SS::

   34.4 ^ clk_trunk_root/Y (BUFx24_ASAP7_75t_L)
  110.9 ^ clkbuf_0_clk_trunk/Y (BUFx24_ASAP7_75t_L)
  198.8 ^ clkbuf_4_9__f_clk_trunk/Y (BUFx24_ASAP7_75t_L)
  281.3 ^ delaybuf_39_clk_core/Y (BUFx24_ASAP7_75t_L)
  311.9 ^ clkbuf_leaf_124_clk_trunk/Y (BUFx12f_ASAP7_75t_L)
  338.3 ^ _94124_/GCLK (ICGx4_ASAP7_75t_L)
  366.9 ^ clkbuf_0__51256_/Y (BUFx24_ASAP7_75t_L)
  394.1 ^ clkbuf_1_0__f__51256_/Y (BUFx24_ASAP7_75t_L)
  394.4 ^ u_order.entry_tag[25]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Three causes stood out. The builder gives every gated net a tree of its own, two buffer levels even for seven
flops, and then pads every other branch with delay buffers (211 of them) to the deepest gated branch. The clock
gates were ICGx1, whose slow output made those branches deeper still. And each macro clock pin was hung on an
existing leaf net near it, which put a long wire and up to 20 flops on the same driver, so the macros landed 50 to
120 ps after the flops instead of ahead of them.

Fix
---

The tree script now does the following, each step measured with the same check before the next.

#. Every clock gate drives at most 16 flops. A gate with more is cloned, and its flops are split between the
   copies by location. Each gate is sized for its load (ICGx2 up to six flops, ICGx4 above).
#. The builder builds trees only for the trunk net and the control clock (``-clk_nets``), so a gate drives its
   flops directly and the delay-buffer padding disappears.
#. Gated flops then arrive one gate delay after the ungated ones. After the tree, the builder's subtrees that
   reach no gate are delayed by BUFx24 stages ahead of their roots until the two means are within half a stage
   (one stage, 25 ps, was needed).
#. Each macro gets a BUFx12f beside its clock pins, hung on the ungated net whose arrival brings the pins to the
   target, 20 ps ahead of the mean flop arrival. The choice is measured and made again three times, and each
   buffer keeps its best net.
#. The divider is an SDFHx4, and it, the inverter behind its QN and the clock mux stand beside the trunk root in
   LVT. With SDFHx1 the QN net took 123 ps and the control flops landed 66 ps after the core flops.

Results, SS, placement parasitics, before timing repair, each tree built on the same placed design:

.. list-table::
   :header-rows: 1

   * - tree
     - core flops, mean / worst (ps)
     - control flops, worst (ps)
     - macro pins, worst (ps)
     - skew among core flops (ps)
     - total skew (ps)
   * - builder below the trunk, ICGx1
     - 469 / 518
     - 404
     - 586
     - 77.8
     - 201.1
   * - gates sized
     - 394 / 449
     - 404
     - 517
     - 91.9
     - 159.7
   * - gates sized, macro buffers
     - 394 / 430
     - 404
     - 380
     - 73.0
     - 85.8
   * - gates split to 16, trees on trunk and control clock only
     - 300 / 338
     - 402
     - 323
     - 86.1
     - 155.8
   * - as above, ungated delay stage, divider path beside the root
     - 299 / 330
     - 379
     - 322
     - 55.7
     - 119.9
   * - as above, divider SDFHx4 (the committed tree, ``make cts``)
     - 297 / 325
     - 306
     - 305
     - 53.9
     - 60.4

Also tried and dropped, with sized gates: ``-balance_levels`` and ``-delay_buffer_derate 0`` (no change at all),
and larger sink clusters (``-sink_clustering_size 30 -sink_clustering_max_diameter 80``, core mean 390, worst 465).

The committed tree (``4_cts.odb`` of commit ``2b044af``) at both corners, same check::

   slow  PASS insertion core flops       325.0 ps  limit 350.0 ps  mean 297.3
   slow  PASS insertion control flops    306.3 ps  limit 420.0 ps  mean 293.3
   slow  PASS insertion macro pins       304.8 ps  limit 350.0 ps  mean 289.1
   slow  FAIL flop skew core              53.9 ps  limit  50.0 ps
   slow  PASS total skew                  60.4 ps  limit  80.0 ps
   fast  PASS flop skew core              39.9 ps  limit  50.0 ps
   fast  FAIL flop skew core+control      51.8 ps  limit  50.0 ps
   fast  PASS total skew                  51.8 ps  limit  80.0 ps

What is left is the spread between the earliest ungated flops and the latest gated ones, whose gate delay varies
with the gate's load (2 to 16 flops). Finer gate sizing or a second, smaller delay step on the ungated subtrees
would close it; neither was tried. These figures rest on placement parasitics; the routed design's figures are in
the record of the full pass.
