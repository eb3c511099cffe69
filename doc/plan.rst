========================
Jubbah-VCR specification
========================

Jubbah-VCR is the virtual-channel and traffic-class remap stage behind one
x16 Gen5 port of the multi-host PCIe switch. The switch carries nine of them.
Each core cycle the block can take one TLP header with its sideband from the
receive transaction layer, look up the sending function in a table of 3,072
entries held in twelve SRAM banks, map the traffic class to one of eight
egress VCs and queue the header by VC and type in nine queue macros. A
passing-rule scoreboard decides which non-posted and completion heads may
leave, and an egress arbiter hands one header per cycle to the crossbar
scheduler under per-VC credits. At 1.0625 GHz that is 1,062.5 million headers
per second, enough for a x16 Gen5 port at payloads of 64 bytes and more.

The block is built flat on ASAP7 as one level, ``vcr``, of about 48,000 cells
and 21 macros. A single flat level keeps one clock tree within the 350 ps
insertion cap and keeps the ten-cycle latency path out of any partition
boundary. What is seen at the ports and registers is specified in
*Jubbah-VCR ports and registers*. Figures marked as estimates rest on the plan
or on the abstract macro views and are replaced by measured ones as the flow
produces them.


Data flow
=========

Headers enter on the west edge into a two-entry skid buffer. The head of the
skid buffer selects one of the twelve function-table banks (three per host)
and its address. The bank outputs meet in a 12:1 AND-OR mux, and the 64-bit
word is checked and corrected by SEC-DED in its own stage. MAP then takes the
VC from the entry by TC, forms the effective RO and IDO bits and admits the
header to its queue. A header that cannot be admitted waits in MAP, and the
headers behind it go into a six-entry hold buffer in front of MAP.

Admitted headers are written into the queue macros, three banks of three
1R1W macros (posted, non-posted and completion), each bank 192 bits wide and
128 deep, which is 8 VCs of 16 places. The scoreboard keeps the ordering state
of every queued header and registers the eligibility of each non-posted and
completion head. The arbiter picks one eligible head per cycle, the macro
read follows, and a three-entry output buffer drives the egress port on the
east edge. The control domain, at half the core rate, holds the AXI4-Lite
slave and the registers and sends table operations to the core domain by a
four-phase handshake.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Unit
     - Content
     - Cells (estimate)
   * - ``vcr_ingress``
     - Skid buffer, TLP decode, bank select, ``ig_ready`` and ``ig_stop``
     - 1,500
   * - ``vcr_ftable``
     - Twelve bank wrappers, 12:1 read mux, table operations, clear engine
     - 2,500
   * - ``vcr_ecc``
     - SEC-DED encode on write, syndrome and correction on read
     - 1,200
   * - ``vcr_map``
     - TC to VC, policy, admission, hold buffer, events
     - 3,000
   * - ``vcr_queue``
     - Nine queue macro wrappers, pointers and counts, byte parity
     - 3,000
   * - ``vcr_order``
     - Scoreboard and eligibility register
     - 24,000 at P = 16
   * - ``vcr_egress``
     - Arbiter, credit counters, output buffer
     - 2,500
   * - ``vcr_csr``
     - AXI4-Lite slave, registers, counters, log, interrupt
     - 2,500
   * - ``vcr_clkrst``
     - Divider, test clock mux, reset synchronizers, ``ctrl_phase``
     - 50

The units add up to about 40,000 cells at synthesis and about 48,000 after
timing repair. SRAMs, the clock mux and the synchronizers are instantiated
through wrappers only, and clock gates are inferred by synthesis from
enabled registers. The scoreboard dominates and scales with the posted depth
P (``POSTED_DEPTH``), which may be set from 12 to 16. Posted headers beyond
P per VC are held at ingress. The full design synthesized to 53,259 cells at
P = 16, 49,658 at P = 15 and 48,433 at P = 14 (run record *Posted depth*).
P is 14, the depth nearest the planned 48,000 placed cells. The RTL
synthesizes to 48,757 cells and places 48,598 (run record *Fifth run*).
Its netlist as it enters placement, with scan flops, fills the outline within
the 53% target (section Floorplan), so the outline and the macro rows sized
at P = 16 are kept.


Pipeline
========

Edge 0 is the rising edge at which ``ig_valid`` and ``ig_ready`` are both 1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 60 18

   * - Stage
     - After edge
     - Work
     - Registered at edge
   * - IN
     - 0
     - Skid buffer head, decode, one-hot bank select, bank address
     - 1 (address into the bank)
   * - RD
     - 1
     - Bank read (218 ps clock to output), 12:1 AND-OR mux
     - 2
   * - ECC
     - 2
     - Syndrome, correction, error flags
     - 3
   * - MAP
     - 3
     - TC to VC, policy, queue select, admission
     - 4
   * - ENQ
     - 4
     - Queue macro write, scoreboard state, pointers
     - 5
   * - ELIG
     - 5
     - Eligibility of every non-posted and completion head and next entry
     - 6
   * - ARB
     - 6
     - Arbitration, credit spend, queue macro read address
     - 7
   * - OUT
     - 7
     - Queue macro read into the output buffer
     - 8

A non-posted header or a completion is registered into the output buffer at
edge 8 and is presented on ``eg_valid`` from then on, so its latency is 8
cycles. A posted head never waits on eligibility, so the arbiter takes it in
the cycle after its queue write. It is written at edge 5, read at edge 6 and
presented from edge 7, which gives 7 cycles. The limit is 10 cycles, which
leaves two cycles for splitting a stage if timing needs it. A table write or
read in the cycle in which the header is at the head of the skid buffer adds
one cycle.

Nothing between the skid buffer and MAP stalls. A table operation takes the
bank port for one cycle, in which the skid head waits. Admission reserves the
queue place at edge 4, so ENQ always succeeds. Discarded headers (an
out-of-range function or an uncorrectable entry) are dropped between ECC and
MAP and never enter the hold buffer.


Ingress flow control
====================

``ig_ready`` is registered from the occupancy that the edge leaves behind. It
is 1 for the next cycle only if, after the edge, the skid buffer holds at most
one header and the free hold-buffer entries exceed the headers in the skid
buffer, RD and ECC. Because one more header can arrive at the next edge, the
rule reserves a hold entry for every header between the port and MAP. The
case below starts from full-rate traffic and lets MAP stop admitting at edge
k, with a depth of six.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 8 8 10 14 12 14

   * - Edge
     - Accepted
     - Skid
     - RD
     - ECC
     - Hold
     - In flight
     - Free
     - ``ig_ready``
   * - k-1
     - yes
     - 1
     - 1
     - 1
     - 0
     - 3
     - 6
     - 1
   * - k
     - yes
     - 1
     - 1
     - 1
     - 1
     - 3
     - 5
     - 1
   * - k+1
     - yes
     - 1
     - 1
     - 1
     - 2
     - 3
     - 4
     - 1
   * - k+2
     - yes
     - 1
     - 1
     - 1
     - 3
     - 3
     - 3
     - 0
   * - k+3
     - no
     - 0
     - 1
     - 1
     - 4
     - 2
     - 2
     - 0
   * - k+4
     - no
     - 0
     - 0
     - 1
     - 5
     - 1
     - 1
     - 0
   * - k+5
     - no
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
     - 0

The hold buffer fills to exactly its depth and never beyond, and the same
holds for any depth. The depth therefore decides when the port is throttled,
not whether the buffer overflows. At full rate three headers are in flight
after every edge, so ``ig_ready`` stays 1 only while at least four entries
are free. Four entries is the least that carries one header per cycle. With
six, a stall of up to two cycles at MAP passes without ``ig_ready`` falling
(rows k and k+1), and after a longer stall the buffer settles at two entries
while traffic runs at full rate again. The two extra entries cost about 330
flops. A four-entry buffer with ``ig_ready`` registered from the present
state fails in the same case, because two more headers arrive before
``ig_ready`` falls and five headers meet four entries.

The skid buffer has two entries because ``ig_ready`` is a register. When a
table operation takes the bank port, the skid head stays, the header accepted
at that edge makes two, and the rule drops ``ig_ready`` for one cycle. Table
operations at edges j and j + 2 under full traffic give skid occupancies of
2, 1, 2, 1 and never three.

``ig_stop`` keeps MAP from waiting for queue room, so that a blocked
non-posted queue cannot hold posted headers and completions at ingress.
``ig_stop[t]`` is registered high when, for some VC, the queued headers of
type t, an admission not yet written and the headers of type t from the skid
buffer up to MAP, plus three, exceed the queue's limit (``POSTED_DEPTH`` for
posted, 16 for the other types). The count is taken before the edge that
registers ``ig_stop``, so it does not yet hold the header accepted at that
edge. The count rises by at most one a cycle, and when the compare first
holds it is the limit less two, which leaves two places. The header accepted
at the edge that raises ``ig_stop`` takes one. The other is for one header
that the sender presents in the following cycle, because its ``ig_valid``
register was set at that edge from the ``ig_stop`` it saw before the edge. A
sender that presents nothing once it sees ``ig_stop`` stops up to one place
earlier.


Ordering scoreboard
===================

Each VC has three FIFOs, so a header never passes one of its own type. The
only rule left for the scoreboard is that non-posted headers and completions
must not pass an older posted header of their VC, with the RO and IDO
exceptions. Posted headers are never blocked by the other types.

* For each VC the scoreboard keeps the ordering-domain tag (the 12-bit
  function index) of every queued posted header, by rank from the posted
  head (rank 0 is the oldest).
* Each non-posted and completion entry keeps its tag, its effective IDO bit
  (and RO for completions) and a count ``older`` of the posted headers queued
  in its VC when it was written. The count decrements, saturating at zero,
  whenever its VC dequeues a posted header. The posted headers older than an
  entry are then exactly ranks 0 to ``older`` - 1.
* An entry is eligible when ``older`` is 0, or it is a completion with
  effective RO, or it has effective IDO and none of ranks 0 to ``older`` - 1
  holds its tag. ELIG evaluates this for the head and the next entry of all
  16 non-posted and completion queues, which is 32 x P tag compares, and
  registers one eligibility bit per queue. A queue can therefore dequeue back
  to back. Eligibility only grows while an entry waits, because posted
  headers leave ahead of it and never join ahead of it.

The scoreboard has one bypass. At ENQ the new entry's ``older``, and a new
posted entry's rank, are taken after that edge's posted dequeue in the same
VC. Without it, a posted header accepted at edge 0 and a read of the same VC
accepted at edge 1 fail. The posted header is granted at edge 6, the same
edge at which the read is written, so the read keeps ``older`` = 1 with no
posted header left. It never becomes eligible, and a later read fills MAP and
deadlocks the port. With the bypass the read is written with ``older`` = 0 and
leaves at edge 9. There is no other bypass, since a queue entry is read no
earlier than the cycle after it is written.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - State (flops)
     - P = 12
     - P = 14
     - P = 16
   * - Posted tags, 8 x P x 12
     - 1,152
     - 1,344
     - 1,536
   * - Entry tags and IDO, 256 x 13
     - 3,328
     - 3,328
     - 3,328
   * - Completion RO, 128 x 1
     - 128
     - 128
     - 128
   * - ``older`` counts, 256 x w (w = 4 for P up to 15, 5 for 16)
     - 1,024
     - 1,024
     - 1,280
   * - Eligibility register
     - 16
     - 16
     - 16
   * - Total
     - 5,648
     - 5,840
     - 6,288

The queue pointers and counts belong to ``vcr_queue`` and are not included.
The tag compares grow from 384 at P = 12 to 512 at P = 16.


Function table and SEC-DED
==========================

Each host has three single-port 256x64 banks, 768 entries. Bank 3h + f[9:8]
holds functions f of host h at address f[7:0]. The bank select is decoded
from the host and the two upper function bits only, so an out-of-range
function (f[9:8] = 3) enables no bank. Without that mask it would select bank
3h + 3, which belongs to the next host, or a missing bank 12 whose all-zero
output is a valid codeword. The select is registered with the address, so the
bank outputs pass one AND-OR level before the word register.

A 64-bit word holds 56 data bits and 8 check bits. Single-error correction
over 56 data bits needs 6 check bits (2^6 = 64 is at least 56 + 6 + 1), and
double-error detection one more, so 7 would do. The eighth bit is free in the
64-bit word, and with 8 check bits every data column can have weight three,
because there are exactly C(8,3) = 56 such columns. Each check bit is then
the XOR of 21 data bits, the syndrome trees are balanced, and a single error
is a syndrome of weight one or three while every other nonzero syndrome is
uncorrectable. The data field was sized to the word: 24 bits of VC map, two
policy bits and 30 reserved bits.

Software writes an entry as two 32-bit writes, committed by the upper word,
so a lookup never sees half an entry. A clear writes the zero codeword into
all twelve banks at once in 256 cycles with ingress held.


Egress, credits and output buffer
=================================

The arbiter grants at edge g and spends the credit then. The queue macro is
read in the next cycle and the header enters the output buffer at g + 1. The
room check uses the registered buffer occupancy b and the header granted one
edge earlier and still in flight (f), but not ``eg_ready``, which arrives 424
ps into the cycle. Granting at g is safe if b + f + 1 is at most the depth
even when nothing leaves. At full rate one header is on the port and one is
in flight after every edge, so b + f = 2, and three entries is the least
depth that grants every cycle.

A credit returned on ``eg_credit`` is added at the edge that samples it, and
the counter feeds the next arbitration. A header granted at edge g is
presented from g + 1 and transferred at g + 2 at the earliest. If the
scheduler returns its credit L cycles after the transfer, the credit is usable
for a grant at g + 3 + L. One VC alone therefore needs L + 3 credits to run
at one header per cycle, and the reset value of 16 covers L up to 13 (L is
the scheduler's and is not known here). The counters are 8 bits wide and
CREDIT_INIT is at most 255.


Checking the ordering rules
===========================

The ordering rules are model-checked in Murphi before ``vcr_order`` is
written. One model holds the messages of one VC, and a second holds the ENQ,
ELIG and ARB pipeline cycle by cycle with its tables, the one bypass and only
the stalls stated here. Their sizes, run times and what they leave out are in
*Jubbah-VCR ordering models*. The pipeline model without the bypass gives the
DR1 deadlock, and without the rank half of the bypass it lets an IDO read pass
a posted write of its own tag. Both traces are directed testbench cases.

The models fix these rules of the scoreboard:

* At one edge the posted dequeue of the grant is applied before the ENQ write.
  A new entry takes ``older``, or its posted rank, from the count after the
  dequeue, and is not decremented again at that edge.
* A posted dequeue decrements every ``older`` of its VC, saturating at zero,
  and the rank of every remaining posted entry.
* ELIG compares an entry's tag only with the posted ranks below its
  ``older``. Because ``older`` never exceeds the posted count, the tag table
  needs no valid bits.
* The eligibility register takes the next entry's result at the edge at which
  its queue is granted, so one queue can dequeue back to back. An entry
  written at edge t can be granted at edge t + 2 at the earliest, a posted
  entry at t + 1.
* Non-posted headers and completions of one VC are not ordered with respect
  to each other, and the ordering rules hold for any choice among the
  requesting heads.
* A head is granted only if its VC has a credit and the output buffer's
  occupancy plus the OUT stage plus one is at most three.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 30 32

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Purpose
   * - func
     - 0
     - 0
     - ``clk_core`` 941.176 ps, ``clk_ctrl`` 1882.353 ps
     - Operation, setup and hold
   * - shift
     - 1
     - 1
     - ``clk_scan`` 10 ns on ``clk``
     - Scan shift through every chain
   * - capture
     - 1
     - 0
     - ``clk_scan`` 10 ns on ``clk``
     - Scan capture, mainly hold

``clk_ctrl`` is produced by one divider flop that toggles at every edge of
``clk``, followed by a clock mux wrapper that selects ``clk`` itself when
``test_mode`` = 1. The generated clock is defined on the mux output. The
divider runs through either reset and is cleared only in the first core
cycle of a control reset, which fixes the phase and resolves it in four-state
simulation. The two clocks are synchronous, and paths between them are timed
as single core-cycle paths with no multicycle exception.

In test mode the control flops are clocked through the mux's test input
and skip the divider. That input hangs behind LVT buffers beside the mux,
added after the tree is built until it arrives within 10 ps of the divider
path at SS (134.8 against 133.2 ps, run record *Closure: clock tree*), so
the control flops land where they land in func. The match is made at one
corner on placement estimates, between a buffer chain and the divider's
clock to output with its inverter, which differ across corners and under
OCV. Func does not time the test input, and shift does not time the
functional inputs of the flops. Capture mode is therefore the only mode that
times the functional paths with the control flops on the test input, and it
is timed at SS and FF. The flow repairs func only, so capture and shift are
repaired for hold at global route, one mode per session, and func is
repaired once more after them.

Both resets are asserted and released synchronously through three-flop
synchronizers on their own clocks, and the reset pins are timed only into
those synchronizers. Every flop, synchronizers included, is a plain flop with
a synchronous reset, because ASAP7 has no scan flop with an asynchronous
reset. ``ig_ready`` is cleared from one synchronizer stage earlier than the
core reset, so that it falls one edge before the logic enters reset.


Clock tree
==========

``clk`` enters at the middle of the south edge. One LVT BUFx24 beside the pin
drives the trunk, a wire north into the central band, routed on M5 and M6 at
double spacing like every clock net. The wires keep the minimum width,
because the kit's width table has no double width on either layer (the next
legal widths are 0.12 um on M5 and 0.16 um on M6, five times the minimum). The divider (an SDFHx4),
the inverter behind its QN and the clock mux stand beside the trunk buffer, so
the control clock starts about 190 ps after the pin at SS. The tree builder
then builds two trees, one below the trunk and one below the clock mux, from
LVT BUFx24 and BUFx12f.

Clock gates are leaves of those trees. Each gate drives at most 16 flops
without buffers of its own: a gate inferred for more flops is cloned and its
flops split between the copies by location, and each gate is sized for its
load (ICGx2 up to six flops, ICGx4 above). Gated flops therefore arrive one
gate delay after the ungated ones, and the builder's subtrees that reach no
gate are delayed by BUFx24 stages ahead of their roots until the two groups
arrive within half a stage of each other. Each macro has a BUFx12f beside its
clock pins, hung on the ungated net that brings the pins closest to 20 ps
before the mean flop arrival.

.. list-table:: Clock arrivals at SS
   :header-rows: 1
   :widths: 46 27 27

   * - Level
     - Delay
     - Arrival at its end
   * - Pin to trunk buffer output
     - 35 ps
     - 35 ps
   * - Trunk wire, builder's root and four levels to the leaf buffers
     - 230 ps
     - 265 ps
   * - Ungated delay stage and leaf net, or clock gate
     - 30 to 60 ps
     - 270 to 325 ps to flops
   * - Divider clock to output, inverter and clock mux
     - 150 ps
     - 187 ps
   * - Control subtree, three levels
     - 105 ps
     - 280 to 306 ps to control flops
   * - Macro buffer
     - 30 ps
     - 255 to 305 ps to macro clock pins

The delays are those of the tree stage with placement parasitics (run
``clock tree 2`` in ``runs/``). The cap is 350 ps to core flops and macro
clock pins and 420 ps through the divider. Skew is at most 80 ps over core
flops and macro clock pins, split as 50 ps among flops and at most 30 ps of
macro advance. Hanging the macro clock pins early buys hold at their inputs
and setup on their read paths. The divider is tapped from the trunk beside
the root, because hanging it on the register tree would bring the control
flops to about 520 ps. The insertion and skew script checks both clocks at SS
and FF.


Floorplan
=========

Utilization counts standard cells and macros over the core. The twelve
256x64 banks (16.72 x 42.0 um) take 8,427 um2 and the nine 128x64 macros
(8.36 x 33.6 um) 2,528 um2, 10,955 um2 together. The first full synthesis
gave 8,091 um2 of standard cells, so the total is 19,046 um2, which at 53%
needs 35,936 um2. At 1.6:1 the core is 239.76 x 149.85 um (35,928 um2, on
the row and track grid) and sits 2.16 um inside a 244.08 x 154.17 um die. The
outline is fixed from here on. The netlist of the trial placement (7,858 um2
of cells) fills it to 52.4%, and 54.7% once taps are placed.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Box
     - Corners (um)
     - Size (um)
     - Aspect
   * - Die
     - (0, 0) to (244.080, 154.170)
     - 244.08 x 154.17
     - 1.583
   * - Core
     - (2.160, 2.160) to (241.920, 152.010)
     - 239.76 x 149.85
     - 1.600

Starting utilization is the standard-cell area of the netlist as it enters
placement, scan flops included, plus the macros, over the core. Well taps, end
caps, the clock tree, repair buffers and fill are left out. It must lie within
53% plus or minus 1 point. The RTL at ``POSTED_DEPTH`` 14 fills the core
to 52.8% (8,005 um2 of cells and 10,955 um2 of macros in 35,928 um2), against
50.7% for the synthesized netlist before scan replacement (``make
check-outline``, run record *Fifth run*).

* Data flows west to east along a central band. The banks stand in two rows
  along the long sides in the western 60%, flush with the core edge, hosts 0
  and 1 on the north edge and hosts 2 and 3 on the south. They are placed as
  mirrored pairs whose pin edges face a shared 14 um channel, with non-pin
  edges back to back and a 1 um row halo round every macro. The rows are
  42 um deep, so the band between them is about 66 um high.
* The lookup, read mux and ECC sit in the band between the bank rows, with
  the mux near the middle of the bank span and ECC and MAP just east of it.
* The rows continue east with the queue macros, the posted and non-posted
  banks (six macros) on the north edge and the completion bank (three) on the
  south edge, paired the same way. The band there is 76.8 um high.
* The scoreboard, about 4,000 um2 with its 6,300 flops, takes the band from
  about x = 90 um eastward, about 10,000 um2, so its local density stays near
  one half (estimate). The queue pointers and the arbiter sit beside it and
  the output buffer against the east edge. The floorplan check bounds local
  density as well as the total.
* The south-east corner stays free of macros for the control domain.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``ig_*``, spread over the band's height
     - 165
     - M4
   * - East
     - ``eg_*``, spread over the band's height
     - 181
     - M4
   * - South
     - AXI4-Lite, ``irq``, ``ctrl_phase``, ``clk`` (middle), resets, scan
     - 153
     - M5

Both macro types have every signal pin on the left edge on M4 and
obstructions on M1 to M4 only, so signals on M5 to M7 route over them.

The power grid uses M1 and M2 rails, a mesh of M5, M6 and M7 straps at a
5.4 um pitch per net, and M8 and M9 straps whose M8 and M9 shapes are the
block's supply pins. Signals use M1 to M7. The static drop is budgeted at 2%
of 0.7 V, 14 mV on each rail, from the M9 straps to every cell and macro
supply pin. Any drop in the switch top's grid above those straps is the top
level's share. The macros are assumed all active at 1.2 mW per bank and
1.5 mW per queue macro, 27.9 mW or about 40 mA. The standard-cell share comes
from the power run on the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Resistance (ohm/um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - 70, 46
     - cell rails
   * - M5
     - 0.12
     - 5.4, 1.08 over macros
     - 3.9
     - vertical straps, taking the macros' M4 pins
   * - M6
     - 0.288
     - 5.4
     - 1.3
     - horizontal straps
   * - M7
     - 0.544
     - 5.4
     - 0.74
     - vertical straps, joining the mesh to M8
   * - M8
     - 1.6
     - 10.8
     - 0.25
     - horizontal straps and supply pins
   * - M9
     - 1.6
     - 21.6
     - 0.25
     - vertical straps, supply pins fed by the top

The pitches follow from the current. The workload draws about 140 mW, or
200 mA per rail over 35,900 um2 of core, which is 0.16 mA in each 5.4 um
square of the mesh. The M2 rail carries it at most 2.7 um to a via stack
into M5, and M5 at most 2.7 um to an M6 crossing, each well under 1 mV.
M6 and M7 then spread it over the 10.8 um between M8 straps of one net, where
a 0.544 um M7 strap costs about 0.74 ohm/um. M7 is used by signals very
little, so its straps take no routing that is needed. A queue macro draws
2.1 mA through M4 pins only 8.36 um long, which the 5.4 um pitch crosses once
or twice per net. The extra M5 straps over every macro, at 1.08 um, give it
eight crossings per net. The joins are via arrays between neighbouring layers
(M5 to M6, M6 to M7, M7 to M8 and M8 to M9), with cut pitches set to the rule
deck's via spacing. A via stack from M5 straight to M8 would need M6 and M7
landings wider than the deck allows.


Threshold voltages
==================

LVT is the default, so flops and clock cells are LVT. Timing repair may use
RVT and SLVT cells for logic, with SLVT on at most 35% of cells. No SLVT
sequential cell is used, since the late kit update bans them.


Scan
====

Every flop is in one of 16 chains, synchronizers and the divider included,
and the chains are balanced within one flop. The macros are outside the
chains. Clock gates take their test enable from ``scan_en``. Chains are
first stitched in placement order by a script on the placed database, and
stitched again by clock leaf once the tree is built: the leaves are walked in
the same serpentine at their centres, and each leaf's flops follow one another
by nearest neighbour, so that most scan inputs are fed from a flop on the same
leaf and shift paths need little hold delay. The divider, clocked from the
trunk near the root, is followed only by ``ctrl_phase``, whose scan input the
divider state line delays. ASAP7 scan
flops have only an inverted output, so a chain may invert, and the scan shift
simulation allows for that. With about 10,000 flops (estimate) a chain holds
about 625 flops and one load takes about 6.3 us at 100 MHz.


Hold margin
===========

Hold is repaired at global route, one mode and one corner a session, on
placement estimates, to a margin beyond the 8 ps hold uncertainty. The margin
covers two differences, both measured per endpoint on the release 1.0
databases at FF:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Difference
     - Worst
     - 1st percentile
     - Median
   * - Routed and extracted against the placement estimate at global route,
       endpoints within 5 ps of the margin (2,913, capture mode)
     - -7.8 ps
     - -5.0 ps
     - +0.1 ps
   * - Sign-off against the flow's own timing of the routed database (13,166
       endpoints under 50 ps, functional mode)
     - -0.6 ps
     - -0.6 ps
     - 0.0 ps

The margin is therefore 9 ps (``HOLD_SLACK_MARGIN``), which leaves an
endpoint repaired to the margin at about 0.6 ps or more at sign-off. Release
1.0 used 10 ps, and its worst endpoint read 1.3 ps once routed. The routed ECO
then gives an endpoint under 2 ps a delay buffer of its own, in front of its
pin, so that no other path is slowed. A hold buffer never stays on a
near-critical functional path: each session's buffers that feed a pin within
100 ps of failing functional setup at SS (the reach of three hold buffers)
come out again, and the endpoints that needed them get a buffer of their
own. Global route ends with the functional mode's setup at SS again.


Late kit update
===============

After sign-off the kit's late release bans every SLVT sequential cell and the
smallest drive of each buffer and inverter in each threshold voltage, and it
raises wire capacitance by 12% on M1 to M7. The technology set-up makes both
changes by script, as cell exclusions and as scaled layer RC for the flow and
for extraction. The ECO starts from the frozen routed database, swaps the
banned cells, repairs what the heavier wires break and routes incrementally,
with the same targets. The outline, macros and pins stay unchanged, no banned
instance remains, and beyond the swaps fewer than 6% of standard-cell
instances are added, removed or resized. The ECO has its own sign-off
configuration with the same limits and a frozen table.

The banned list is read from the kit's Liberty files. A cell with a setup or
hold check is sequential (flops, scan flops, latches and clock gates), and
every such cell in SLVT is banned. A buffer or inverter is a cell whose
function is A or !A. Its family is the stem of its name ahead of the drive
(BUF, INV, CKINVDC, HB1 to HB4) in one threshold voltage, and its drive is
the number after the x, with p as the decimal point (INVxp33 is 0.33,
CKINVDCx5p33 is 5.33) and a trailing letter (BUFx4f) ignored. The smallest
drive of each family is banned, also where the platform's dont-use list
already bars it, so each delay buffer HB1 to HB4, which comes in one drive
only, is banned whole. A banned sequential cell is replaced by the same cell
in LVT, and a banned buffer or inverter by the next allowed drive of its
family, or by the smallest allowed buffer or inverter of its threshold voltage
above it where the family has none (BUFx3 for the delay buffers).

The ECO works one mode and one corner a session on the routed wires,
extracted with the scaled rules, with placement estimates for every net that
a session changes or finds without wires. The functional session at SS swaps
the banned cells, legalizes them with every other cell held in place,
repairs slew, capacitance and setup (to 3 ps), and routes the changed nets
incrementally. Hold is then repaired in the functional and capture modes at
FF and at SS, each endpoint under the margin with a delay buffer of its own
in front of its pin, and the last hold session routes every net that the
hold sessions left unrouted, so the ECO makes two routing passes. Every mode
is then timed at SS and FF, and a miss starts one more round. A stop of the
router on a pin without access point (DRT-1231) has the stopping instances'
wires taken out and the route run again, a bounded number of times. Slew is
repaired to 288 ps, 10% inside the limit, because the wires of the changed
nets are only known after routing.
