Closure: clock tree
===================

The first full pass met the specification's clock limits (insertion 310.8 ps, skew 66.6 ps at SS, both
without OCV) but left the seven cases CR1 to CR7 of the design review open, four clock pins over the
60 ps slew bar at TT, and skew among flops over the design's 50 ps budget. The gated-to-ungated skew was
behind both of that pass's timing misses: its failing setup path launched from a gated flop clocked at
319 ps into an ungated one at 247 ps.

Causes and fixes
----------------

Gated and ungated flops (CR2). The tree builder treats the clock gates as one group of sinks and the flops
as another and balances the two at their inputs, so a gated flop lands one gate delay later. The
post-tree script delayed only whole subtrees that reach no gate. It now also gives every group of flops on
a tree net its own LVT buffer, sized for the group, while the group lands more than 14 ps (half a stage)
ahead of the gated flops, for up to three rounds::

   post_cts: gated flops at 311.3 ps, ungated at 301.8 ps, 1 stages
   post_cts: leaf round 1, gated flops at 311.3 ps, 102 leaf stages added
   post_cts: leaf round 2, gated flops at 310.5 ps, 10 leaf stages added
   post_cts: leaf round 3, gated flops at 310.4 ps, 1 leaf stages added
   post_cts: 9779 flop clock pins, mean arrival 309.7 ps

The test clock input (CR1). In capture and shift the clock mux passes ``clk`` from its B1 input, which hung
on the trunk and put the control flops about 120 ps ahead of their functional place. B1 now hangs behind
LVT buffers beside the mux until it arrives with the divider path at the other input::

   post_cts: clock mux divider input at 133.2 ps, test input at 48.9 ps, 0 stages
   post_cts: clock mux divider input at 133.2 ps, test input at 134.8 ps, 3 stages

The divider's QN (CR4) drives only the clock inverter and one buffer beside it, and the net is fixed. The
buffer feeds the divider's other loads through a line of ten LVT buffers, because ``ctrl_phase``, the only
flop that reads the divider's state, is clocked about 270 ps after the divider, and hold repair could not
mend that path (stuck at -134 ps in capture)::

   post_cts: divider state hold at SS -197.9 ps (scan input estimated), 0 stages
   post_cts: divider state hold at SS 30.5 ps (scan input estimated), 10 stages

A first attempt at the leaf balance also caught the divider on the trunk and put it behind two leaf
buffers (divider insertion 124.4 ps, control flops 401.5 ps, skew 146.4 ps at SS). The trunk net is now
left out of the balance.

Macros (CR3). After the best nets are restored, every macro more than 10 ps off its target is tried once
more alone, and a move is kept only if no macro then ends further off than the worst one did. Without that
last rule a pass moved one macro to 25.7 ps ahead of its target while improving another.

Clock pin slew. Clock drivers whose slowest pin sees more than 65 ps at SS on the placement estimate are
made one size larger, three rounds (9, 4 and 3 drivers). That was not enough on the routed wires: 12 pins
are at 82.9 ps at TT, on clones of one clock gate already at ICGx8DC (``signoff/pending``). Their cause
was the split: the gate's flops were cut into groups by count alone, and a group of ten spread over up to
133 um. The tree stage now splits until a group holds at most 16 flops within 30 um, which gave 465 clones
and no driver needing a larger size in the next run's tree stage::

   post_cts: clock slew round 1, 0 clock drivers made one size larger

On that run's routed database, with its wires extracted by the routed ECO, an STA session at TT (the
kit's TT Liberty files, the functional constraints, propagated clocks) read the worst of 10,804 clock pins
at 50.6 ps, on ``u_csr.table_wdata1[5]``, and none over 60 ps. The sign-off run on that database then
failed only the pending row itself (``nothing fails under the pending row vcr:clocks:slew/*/TT: remove the
row``), and the row was removed (``runs/second_run.rst``).

Measurement (CR6). ``make check-clock`` keeps the mode's derates, fails on the specification's limits
(insertion 350 ps, 420 ps through the divider, skew 80 ps over flops and macro pins) and reports the design
budgets beside them: macro advance 30 ps, macro lateness against the flop mean, skew among flops 50 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (SS unless marked)
     - first pass, routed, no OCV
     - tree stage, placement estimate, OCV
     - closure run, routed, OCV
   * - insertion, core flops (limit 350 ps)
     - 310.8 ps
     - 341.0 ps
     - 330.3 ps
   * - insertion, control flops (limit 420 ps)
     - 300.8 ps
     - 321.0 ps
     - 319.2 ps
   * - insertion, macro pins (limit 350 ps)
     - 280.3 ps
     - 315.5 ps
     - 303.0 ps
   * - skew, flops and macros (limit 80 ps)
     - 66.6 ps
     - 63.2 ps (48.8 at FF)
     - 64.8 ps (47.6 at FF)
   * - skew among flops (budget 50 ps)
     - 61.8 ps
     - 55.8 ps (36.4 at FF)
     - 53.9 ps, over (38.4 at FF)
   * - macro advance (budget 30 ps)
     - 4.8 ps
     - 7.4 ps
     - 10.9 ps
   * - clock pin slew at TT (``signoff``, bar 60 ps)
     - 66.8 ps on 4 pins
     -
     - 82.9 ps on 12 pins, open

The spread among flops stays over its budget at SS because the earliest flops sit on gated branches near
the root and the latest on leaf buffers at the east edge; the leaf balance brings the means together but
does not shorten either tail. It is written down here and in the README, since the specification's 80 ps
over flops and macros holds.
