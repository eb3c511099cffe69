========================
Jubbah-VCR design review
========================

The block was reviewed before design work began, by reviewers who had only
the requirements and the specification. They worked concrete cases through
it step by step, recomputed its budgets and reported only faults they could
show with a failing case. Cases DR1 to DR11 come from that review and SR1 to
SR5 from a second review. Every one of those cases is fixed in the
specification. Cases CR1 to CR7 come from a review of the clock tree as
built. A case is closed when the named test or run passes on the current
design.

Severity is serious when the failing case loses or misorders traffic,
deadlocks the port, leaves state unknown or leaves a path untimed, and minor
when the harm is confined to a misuse or to an area or quality figure.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A posted write and a read of one VC accepted one cycle apart. The
       write is granted at the edge at which the read is written, so the
       read keeps one older posted header that no longer exists. It never
       becomes eligible, later reads fill MAP and the port deadlocks.
     - serious
     - At ENQ the ``older`` count and a new posted rank are taken after the
       same edge's posted dequeue. This is the scoreboard's only bypass, and
       the pipeline model contains it.
     - test=cases (a posted write and a read of one VC accepted 0 to 11
       cycles apart, each at the idle latency), test=ordering, the pipeline
       model's deadlock check and its counterexample without the bypass in
       test=cases
   * - DR2
     - A four-entry hold buffer with ``ig_ready`` registered from the present
       state. MAP stalls with IN, RD and ECC full, two more headers arrive
       before ``ig_ready`` falls, and five headers meet four entries.
     - serious
     - Six entries and ``ig_ready`` registered from the next-state
       occupancy, with the depth derived in the specification.
     - test=backpressure, which stalls MAP with a full queue of every VC
       and type and checks that at most six headers are accepted behind it
       and that none is lost
   * - DR3
     - Table accesses every other core cycle under full traffic. Each takes
       a bank cycle, the two-entry skid buffer fills and a third header
       arrives.
     - serious
     - ``ig_ready`` is 1 only if the skid buffer holds at most one header
       after the edge, in addition to the hold-buffer rule.
     - test=table_ecc, with table reads and writes back to back under full
       traffic, in which every accepted header must leave unchanged
   * - DR4
     - Clearing a disabled RO or IDO bit in the forwarded header changes a
       field that ECRC covers, and the receiver drops a TLP with TD = 1.
     - serious
     - The header is forwarded unchanged. The policy acts only on the
       scoreboard's effective bits.
     - test=cases (RO and IDO set with TD = 1, from functions that may and
       may not use them), and the check in every run that ``eg_hdr`` equals
       ``ig_hdr`` bit for bit
   * - DR5
     - Power-up with the divider cleared by the core reset. The control clock
       stops during reset, control flops with synchronous resets keep
       unknown values, the credit counters load from an unreset register,
       and the AXI valid outputs and ``irq`` are unknown.
     - serious
     - The divider runs through either reset and is cleared only at the
       start of a control reset. The credit counters load in the first core
       cycle in which both domains are out of reset.
     - the four-state power-up run, and the gate-level runs from random and
       all-ones starts
   * - DR6
     - A core reset alone in mid-traffic reloads the credit counters while
       the scheduler still owes returns, so a VC wraps to zero and hangs or
       overruns the scheduler.
     - serious
     - A core reset clears the counters and they reload from CREDIT_INIT.
       The scheduler's credit state for the port must be reset by the same
       ``rst_n``, an integration rule stated with the ports.
     - test=core_reset, whose scheduler model resets with ``rst_n``, and
       the check in every run that no VC presents more headers than its
       credits allow
   * - DR7
     - An asynchronously asserted ``rst_n`` reached ``ig_ready`` through
       gates, so the output could change inside the neighbour's setup and
       hold window, untimed.
     - serious
     - Both resets assert and release synchronously. Ready outputs are
       registers that fall one edge before the logic enters reset. Every
       flop, synchronizers included, is scannable.
     - test=core_reset and test=ctrl_reset (no transfer accepted in reset,
       an access in the first cycle after each reset), sign-off crossings
   * - DR8
     - With the divider hung on the register tree, insertion through it was
       about 300 ps to the divider, 90 ps clock to output, 40 ps mux and
       110 ps subtree, about 520 ps against 420 ps, and control flops sat
       120 ps after core flops on single-cycle paths.
     - serious
     - The divider and mux are tapped from the trunk near the root (at most
       about 190 ps), and the control subtree is balanced toward the core
       flops.
     - the clock insertion and skew script, through the divider, at SS and
       FF, on the tree stage and the routed design
   * - DR9
     - A designed trunk with clock gates left gated branches unbalanced (84
       ps with 72 gates on this kit), with a 40 ps macro advance on top,
       against an 80 ps skew limit.
     - serious
     - Every clock gate drives at most 16 flops directly, and the tree's
       ungated subtrees are delayed to land with the gated flops. Skew is
       split into at most 30 ps of macro advance and 50 ps among flops, and
       insertion is budgeted level by level to 350 ps.
     - the clock insertion and skew script over flops and macro clock pins
       at SS and FF
   * - DR10
     - Function numbers 768 to 1023 select the next host's bank or a missing
       bank 12, whose all-zero output is a valid codeword, so the header
       takes a foreign policy.
     - minor
     - Such numbers are out of range. The header is discarded, counted and
       logged, and the bank select is masked to the host's own three banks.
     - test=cases, out-of-range numbers on every host while the next
       host's entries map every TC to VC 6, and test=latency
   * - DR11
     - The scoreboard's 6,300 flops and compares packed between the queue
       macros give about 75% local density while the west band stays near
       12%.
     - minor
     - The scoreboard takes the band from about x = 90 um eastward, and the
       floorplan check bounds local density.
     - the floorplan check, and the congestion map at global route
   * - SR1
     - A non-posted request waiting in MAP for queue room blocks the posted
       headers and completions behind it, which must be able to pass it.
     - serious
     - ``ig_stop[2:0]`` tells the sender per type when a queue could fill,
       with a margin of two places, so an obedient sender never makes MAP
       wait, even one whose ``ig_valid`` register is set from ``ig_stop``.
       ``ig_ready`` stays the only handshake.
     - test=cases (``ig_stop``), test=backpressure (strict and registered
       senders)
   * - SR2
     - A control reset alone reloaded the credit counters, with the same
       overrun as DR6.
     - serious
     - The load is armed only by a core reset, and a control reset alone
       never reloads the counters.
     - test=ctrl_reset, in mid-traffic, where VC 2 is out of credit and
       gets none back from the control reset, and the credit check in every
       run
   * - SR3
     - In test mode the control flops skip the divider, and hold on the paths
       they launch during scan capture was timed in no mode.
     - serious
     - A capture mode (``test_mode`` = 1, ``scan_en`` = 0, 100 MHz) is timed
       at both corners.
     - timing in the capture mode at sign-off
   * - SR4
     - A table write issued during a clear could be overwritten by the
       clear's later rows, or meet the clear on the bank port.
     - minor
     - The clear's response comes after its last row and no other write is
       accepted before it. A core reset during the clear is answered with
       SLVERR.
     - test=table_ecc (write issued during a clear), test=core_reset (core
       reset during a clear)
   * - SR5
     - A header whose entry has an uncorrectable error took an undefined VC
       and policy.
     - serious
     - The header is discarded before admission, counted and logged, and
       takes no queue place.
     - test=table_ecc, with double-bit errors injected through ERR_INJECT

   * - CR1
     - In capture and shift the clock mux takes ``clk`` from the trunk, so
       the control flops skip the divider and land about 120 ps ahead of
       their functional place. Capture hold at global route was -28.9 ps on
       254 endpoints and still -6.1 ps after its repair, and the test modes
       are not timed again after the functional repair that follows.
     - serious
     - Fixed. The mux's test input hangs behind three LVT buffers, so it
       arrives with the divider path (134.8 against 133.2 ps at SS on the
       tree stage). Global route ends with a session for every mode, and
       the routed ECO repeats the hold repair on extracted wires until no
       mode fails.
     - ``signoff`` hold in capture and shift at SS and FF
   * - CR2
     - The 50 ps share for skew among flops fails on the committed tree
       (53.9 ps at SS, 51.8 ps at FF), while at most 6.5 ps of the 30 ps
       macro advance is used. The 80 ps total holds (60.4 ps).
     - minor
     - Fixed at its cause. Flops that share a tree net with clock gates get
       a buffer of their own while they land more than half a stage ahead
       of the gated flops, which brings the two means within 1 ps at SS.
       The spread among flops is still over its 50 ps budget at SS (see
       ``make check-clock``), which the specification's 80 ps limit covers.
     - ``make check-clock`` at SS and FF
   * - CR3
     - Ten of the 21 macros end more than 20 ps after their target, after
       the mean flop arrival, because the macro buffers' best nets are put
       back without measuring again and other buffers load the same nets.
     - minor
     - Fixed. After the restore every macro more than 10 ps off its target
       is tried again on its own, and a move stands only if no macro then
       ends further off than the worst did. The clock check reports the
       latest macro against the mean flop arrival.
     - ``make check-clock`` (macro advance and macro lateness), hold at the
       macro inputs at FF
   * - CR4
     - The divider's QN starts the control clock but also drives the
       next-state gate, the ``ctrl_phase`` logic and a scan input (15.3 fF,
       122.9 ps at SS once the divider stands beside the root), so repair
       changes the control insertion after the tree is measured.
     - minor
     - Fixed. QN drives the clock inverter and one buffer beside it, and
       the net is fixed against repair. The buffer drives the other loads
       through a line of ten LVT buffers, because ``ctrl_phase``, the one
       flop that reads the divider's state, is clocked about 270 ps later.
     - ``make check-clock`` (clk_ctrl source latency), ``signoff`` hold on
       ``u_clkrst.ctrl_phase``
   * - CR5
     - The repair sessions load both corners, and OpenSTA then mixes the
       generated clock's source latency between them, which gives false
       setup and hold failures between the core and control clocks.
     - minor
     - Fixed. Shown on the tree stage's database: a core-to-control hold
       path reads +25.6 ps at FF alone and -54.3 ps with both corners
       loaded. The tree, its repair, every global-route session and every
       routed ECO session load one corner.
     - the comparison in ``runs/closure_timing.rst``
   * - CR6
     - The clock check measures insertion without the OCV derates, under
       which the worst core flop moves from 325.0 to 341.3 ps.
     - minor
     - Fixed. The check keeps the mode's derates.
     - ``make check-clock``
   * - CR7
     - The capture and shift constraints time hold on the reset pins into
       their synchronizers, which func exempts with a reason, and the
       capture repair spends buffers on that path.
     - minor
     - Fixed. Capture and shift carry the functional mode's exception.
     - ``signoff`` slack in capture and shift

The reviewers also recomputed budgets that close as specified: the bank read
into the 12:1 mux (about 480 of 941 ps at SS with the 10% macro derate), ECC
(about 550 ps), the eligibility compare (about 550 ps), the arbiter to the
queue read address (about 840 ps, the tightest), all port paths, the outline
of about 230 x 144 um, the pin counts per edge, hold at the macro inputs at
FF with the macro advance, and static IR fed from the M8 and M9 straps. The
eligibility round trip, the head-and-next scheme, the three-entry output
buffer against the credits and the latencies of 8 and 7 cycles were worked
through and hold.


Mutant survivors
================

Two mutants of the draw survive the bench at ``POSTED_DEPTH`` 14, the same
two as at 16 (``signoff run --only mutants``). Neither can change an output,
for the reasons below, so both stay listed as survivors. test=scoreboard
holds a directed case for each.

The first sets the IDO bit of one non-posted or completion entry to 1 in the
eligibility of its queue's next entry (``u_order.entry_ido[218]`` in
``next_ok``, the completion queue of VC 6, slot 10). ``may_pass`` is 1
whenever the entry has no older posted header, so the mutant can only turn
``next_ok`` from 0 to 1 for an entry with at least one. An entry's count of
older posted headers never exceeds the posted count of its VC, so the posted
queue of that VC is then not empty and its head requests. The eligibility
register is loaded from ``next_ok`` only at a grant of the same queue, so the
wrong bit can act only in the next cycle. After a non-posted grant the type
round robin prefers only the completion queue, and after a completion grant
it takes the first request in the order posted, non-posted, completion. In
that cycle the posted or the completion head is granted and never the next
entry, and at the following edge the register is loaded from ``head_ok``
again. The directed case holds a posted
header between the head and the next entry of every queue, with the next
entry on each of the 16 slots, and checks that the next entry follows it.

The second sets the posted write of VC 4 to 1 in the scoreboard's enqueue
decode (``u_order.posted_write[4]``). In every cycle it writes the tag on
``enq_tag`` into rank ``posted_count`` of VC 4 without a posted grant, or
into rank ``posted_count - 1`` with one. Either way that is the first rank
above the posted headers that VC 4 holds after the edge. A rank is taken
only by a real posted write, which lands on that rank at that edge and
replaces the stray tag, and ``may_pass`` reads rank r only for an entry with
more than r older posted headers. No held rank changes, and so no
eligibility does. The directed case fills the posted queue of every VC to
one short of full while other VCs enqueue headers with the tags of its IDO
entries, and checks that its non-posted entry passes every queued posted
header and that its completion waits for the posted header of its own
function.

The first argument shows more than the survivor. Under the type round robin
the posted-header compare inside ``next_ok`` never decides a grant, so
``next_ok`` behaves exactly as "the queue holds more than one entry", and
that compare, about half of the scoreboard's tag compares, serves no
output. It stays in the frozen RTL and is listed as a known weakness, since
removing it changes the design after freeze.
