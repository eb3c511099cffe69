===========================
Jubbah-VCR ordering models
===========================

The ordering rules of the scoreboard (``vcr_order``) are model-checked in
Murphi with the rumur model checker, in two models of one VC. The message
model (``model/ordering_messages.m``) holds the rules as atomic steps. The
pipeline model (``model/ordering_pipeline.m``) holds ENQ, ELIG, ARB and OUT
cycle by cycle, with the tables of the *Jubbah-VCR specification*, section
Ordering scoreboard, its one bypass and the stalls that the specification
states. Each model runs to completion and reports either no error or a
counterexample trace.


Message model
=============

A header is a message with its type (posted, non-posted or completion), an
ordering-domain tag (one of two), RO and IDO. The sender puts a header into
the FIFO of its type whenever that FIFO has room. A non-posted or completion
entry takes ``older``, the number of posted headers queued at that moment, and
every posted dequeue decrements it, saturating at zero. The arbiter may grant
any head that is eligible while a credit is left. A head is eligible when it
is posted, when ``older`` is 0, when it is a completion with RO, or when it
has IDO and none of the first ``older`` posted headers holds its tag. A
granted header goes to the link partner, which later frees its buffer and
returns the credit.

A message that its receiver does not expect stops the check as an error. This
covers a granted header that is not queued or differs from the header that
was accepted, a header sent while the link partner has no free buffer, and a
credit returned to a full counter.


Pipeline model
==============

One rule firing is one core clock edge. The parameters of the rule are the
inputs of that cycle: the header offered to MAP (or none), the arbiter's pick
among the requesting heads, ``eg_ready``, and the credits returned on
``eg_credit`` (0 to 3). Every decision of the cycle is taken from the
registers as they stand before the edge, and the edge is then applied in the
order of the second table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register or table
     - Contents
   * - ENQ register
     - The header that MAP admitted at the last edge
   * - Posted queue
     - Tag and rank of each posted entry, in arrival order
   * - Non-posted and completion queues
     - Tag, RO, IDO and ``older`` of each entry
   * - Eligibility register
     - One bit per non-posted and completion queue
   * - OUT stage and output buffer
     - Occupancy only (0 or 1, and 0 to 3)
   * - Credit counter
     - 0 to 4 credits, with the credits held by the crossbar scheduler

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work at each edge
   * - ARB
     - The picked head is granted if it requests, a credit is left and the
       output buffer has room (occupancy + OUT stage + 1 <= 3). A posted
       head requests whenever its queue holds an entry, a non-posted or
       completion head when its eligibility bit is set.
   * - ELIG
     - Each non-posted and completion queue registers the eligibility of its
       head, or of its next entry when that queue is granted at this edge.
   * - Dequeue
     - The granted head leaves. A posted dequeue decrements every posted rank
       and every ``older`` of the VC, saturating at zero.
   * - ENQ
     - The ENQ register is written into its queue. ``older``, or the rank of
       a posted entry, is the posted count after this edge's dequeue.
   * - OUT
     - The OUT stage moves into the output buffer, which pops when
       ``eg_ready`` is high.
   * - Credits
     - The counter loses the grant's credit and gains the returned ones.
   * - MAP
     - The offered header is loaded into the ENQ register. It is offered
       only if its queue has room, counting a header of the same queue in
       the ENQ register.

The stalls are MAP admission, the credit and the output buffer room at ARB.
The constants ``OLDER_BYPASS`` and ``RANK_BYPASS`` are true in the model.
Set to false, they take ``older`` or the posted rank from the count before
the dequeue, which removes the corresponding half of the bypass.


Checked properties
==================

Both models keep a list of the queued headers in arrival order, with their
accepted tag, RO and IDO. It is independent of ``older`` and the ranks, and
every grant is checked against it. Non-posted and completion headers between
two posted headers are kept sorted by type in this list, because their order
among each other never affects a check. Fields that no rule reads are left
undefined (RO and IDO of posted headers, the tag of a header without IDO, IDO
and tag of a completion with RO, and RO of a non-posted header in the
pipeline model), so a rule that reads one stops the check.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - A granted header is on the arrival list and no longer queued, and the
       queued headers number exactly the list
     - As in the message model
   * - Data
     - A header leaves with the tag, RO and IDO that it was accepted with
     - As in the message model
   * - Order
     - At each grant, against every older header still queued. No type
       passes its own type. A non-posted header passes a posted one only with
       IDO and another tag, and a completion only with RO, or with IDO and
       another tag. Non-posted headers and completions pass each other freely.
     - As in the message model
   * - ``older``
     - Never above the posted count of the VC
     - As in the message model
   * - Deadlock
     - While a header is queued and a credit is left, some head is eligible.
       From every state the port can drain (rumur liveness check).
     - While a header is queued, some head is eligible on the tables. Two
       edges in a row never pass without a grant while a header is queued,
       a credit is left and the output buffer has room. No state is without
       a successor (rumur deadlock check).
   * - Credits
     - Counter, link partner buffers and returns add up to the initial count
     - Counter, OUT stage, output buffer and scheduler add up to the initial
       count. The output buffer never overflows and ENQ never finds its queue
       full.

Rumur's liveness check of the pipeline model takes 322 s and passes, which is
beyond the five-minute limit of a model run, so ``make model`` checks the
pipeline model's progress by the two-edge bound instead.


Sizes and run times
===================

Each queue holds two entries, which gives two posted ranks and a head and a
next entry in every queue. Two tags let the IDO compare both match and miss.
The pipeline model has four credits because with three or fewer the output
buffer of three is never full while a credit is left, and its stall would
never be reached.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Run
     - States
     - Rules fired
     - Time
     - Threads
   * - Message model, 2 credits
     - 702,942
     - 2,416,560
     - 32 s
     - 4
   * - Pipeline model, 4 credits
     - 1,427,036
     - 23,030,400
     - 63 s
     - 4
   * - Pipeline model without the bypass
     - 126
     - 127
     - 0 s
     - 1
   * - Pipeline model without the rank half of the bypass
     - 160,719
     - 884,896
     - 9 s
     - 1

The figures are from the ``make model`` run of 2026-12-22 with rumur
2025.02.02. That run took 2 min 5 s including generation and compilation.
A state takes 141 bits in the message model and 164 bits in the pipeline
model.


Running the models
==================

``make model`` generates each verifier under ``build/model/``, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of 300 s. The two variants
without the bypass are generated from the pipeline model by changing its
constants. The target fails when either model reports an error, runs past the
limit or cannot be built, and when a variant does not give its expected
counterexample. The variant without the bypass must fail the invariant "older
bounded by posted count". The variant without the rank half must report
"non-posted header passes a posted header". The variants run on one thread, so
that their traces are the same on every run. Every log, with its trace, stays
in ``build/model/``. The target is not part of CI.


Results
=======

With the bypass, neither model reports an error.

Without the bypass, the pipeline model reproduces the failing case DR1 of the
*Jubbah-VCR design review* in three edges.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 1
     - A posted header is loaded into the ENQ register.
   * - 2
     - A read without IDO is loaded. The posted header is written at rank 0.
   * - 3
     - The posted header is granted and the read is written with ``older`` =
       1, while no posted header is left.

Without the rank half of the bypass, the pipeline model fails in eight edges.
Two posted headers of one tag are accepted one cycle apart, and the first is
granted at the edge at which the second is written. The second therefore
takes rank 1 while the posted count is 1. A read with IDO and the same tag is
then written with ``older`` = 1 and compares rank 0 only, so it is eligible.
The arbiter takes an earlier read at the next edge and the full output buffer
stalls the edge after, so the second posted header is still queued when the
read requests, and the read is granted ahead of it.

Each check was also seen to fail once, on a copy of a model with one change.
These runs are not part of ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Change
     - Model
     - Reported
   * - RO lets a non-posted head pass
     - Message
     - Non-posted header passes a posted header
   * - IDO compares rank 0 only
     - Message
     - Non-posted header passes a posted header
   * - A posted head waits while a non-posted header is queued
     - Message
     - Invariant "a queued header can leave" failed
   * - ``older`` is never decremented
     - Message
     - Invariant "older bounded by posted count" failed
   * - A credit returns only while two are on their way back
     - Message
     - Liveness "port drains" violated
   * - The eligibility bit stays with the head that was granted
     - Pipeline
     - Non-posted header passes a posted header
   * - A grant needs two credits
     - Pipeline
     - No grant in two edges with a header queued, a credit and room

The stale eligibility bit of the sixth row cannot be seen at the ports while
the arbiter takes the types of a VC in round robin. After a non-posted grant,
round robin gives the next grant to the posted head, which the waiting entry
counts in ``older``, or to a completion, and by the edge after that the bit
is current again. The model, whose arbiter may pick any requesting head, is
the only check of this rule.


Testbench cases
===============

The testbench maps each TC t to VC t and enables RO and IDO for these cases.
Both cases expect every header to leave, in the order of the specification.
They assume the reset value of CREDIT_INIT[0] (16) and ``eg_ready`` held
high.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Sequence
     - Fails without
   * - ``tests/cases/murphi_posted_then_read.hex``
     - A posted write of function 1 on TC 0, and a read of function 1 in the
       next cycle.
     - The bypass. The read never leaves.
   * - ``tests/cases/murphi_posted_rank.hex``
     - After 64 idle cycles the credits of VC 0 are withheld. Sixteen
       posted writes of function 3 back to back spend the 16 credits, a write
       of function 1 and a read of function 1 with IDO follow in the next two
       cycles, and the credits are released 16 cycles later.
     - The rank half of the bypass. The read can leave ahead of the write of
       function 1.

In the second case the write of function 1 is written at the edge at which
the sixteenth write is granted, and the withheld credits hold it in its
queue as the model's stalls do. The idle cycles at the start let earlier
credits come back first.

Both cases were run on 2026-12-22 in the testbench's ``test=cases``, with its
list of counterexample files set to these two, and pass on the RTL. On a copy
of ``vcr_order`` whose new posted rank ignores the same edge's dequeue, the
second case reports that the read of function 1 passed the older write of
function 1. On a copy whose ``older`` ignores it, the first case reports that
no header left for 64 cycles although a legal head with credit was waiting.


What the models leave out
=========================

* One VC. The other VCs, the round robin over VCs and their share of the
  arbiter and output buffer are not modeled.
* Queues of two entries instead of P (12 to 16) and 16, two tags instead of
  4,096 function indices, and 2 or 4 credits instead of CREDIT_INIT. Larger
  sizes were not run.
* Everything before MAP, including the hold buffer, ``ig_ready`` and
  ``ig_stop``. MAP's wait for room is modeled as a condition on the offered
  header, so in the model a header waiting at MAP never holds back headers
  of other types.
* Header contents, queue macros, parity, discards and table errors. The OUT
  stage and the output buffer keep only their occupancy, and order, ownership
  and data are checked at the grant, because everything after ARB keeps the
  grant order.
* The arbiter's round robin. The arbiter may pick any requesting head, which
  contains round robin, so the bound of the specification on how many headers
  are granted ahead of a grantable head is not checked.
* Resets, the credit reload and the control registers.
* Non-posted headers with RO, and completions with RO that also have IDO, in
  the pipeline model. No rule of the pipeline reads these bits, and the
  message model contains both.


Decisions for the specification
===============================

The models fix the following points, which the specification must state.

1. At one edge the posted dequeue of the grant is applied before the ENQ
   write. An entry written at that edge takes ``older``, or its posted rank,
   from the posted count after the dequeue, and is not decremented again at
   that edge.
2. A posted dequeue decrements every ``older`` of its VC, saturating at zero,
   and the rank of every remaining posted entry of its VC.
3. The eligibility register holds one bit per non-posted and completion
   queue. At every edge it takes ELIG's result from the tables before that
   edge, for the head, or for the next entry when the queue is granted at the
   same edge. A two-bit register of head and next, from which the arbiter
   takes the next bit after a grant of that queue, behaves the same.
4. An entry written at edge t can be granted at edge t + 2 at the earliest,
   and a posted entry at edge t + 1. A posted head requests whenever its
   queue holds an entry.
5. ELIG compares the tag of an entry with the posted entries of rank below
   its ``older`` count, and with no others. Because ``older`` never exceeds
   the posted count, a rank at or above the count is never compared, and the
   tag table needs no valid bits.
6. A completion with effective RO is eligible whatever its tag and IDO. RO on
   a non-posted header gives no passing. RO and IDO of posted headers are
   ignored, so posted headers never pass each other.
7. Non-posted headers and completions of one VC are not ordered with respect
   to each other, and the testbench must not check an order between them.
8. A head is granted only if its VC has a credit and the output buffer's
   occupancy plus the OUT stage plus one is at most three. A pop at the same
   edge is not counted. A credit spent and credits returned at one edge both
   apply.
9. MAP admits a header only if the queue's count, plus one if the ENQ
   register holds a header of the same queue, is below the queue's depth, so
   ENQ never finds its queue full.
10. The ordering rules hold for any choice among the requesting heads, so
    the order of types within a VC can be chosen for fairness alone.
11. For one VC, while a header is queued, a credit is left and the output
    buffer has room, the arbiter never goes two cycles in a row without a
    grant.
