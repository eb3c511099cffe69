===============================
Jubbah-VCR ports and registers
===============================

``vcr`` is the virtual-channel and traffic-class remap stage behind one x16
Gen5 port of the switch. In every core cycle it can take one TLP header with
its sideband from the port's receive transaction layer. It looks up the
sending function in the function table, maps the traffic class to one of
eight egress VCs and queues the header by VC and type (posted, non-posted or
completion). An arbiter hands at most one header per cycle to the crossbar
scheduler, under header credits that the scheduler returns per VC. Software
loads the table through a 32-bit AXI4-Lite slave. Header and sideband leave
the block exactly as they came in, and the block adds only the egress VC.

This document gives what can be observed at the ports and registers of the
top module ``vcr``. The design behind it is described in the *Jubbah-VCR
specification*.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 10 7 7 50

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz (941.176 ps). Also the scan clock in test mode.
   * - ``rst_n``
     - in
     - 1
     -
     - Core-domain reset, active low, asynchronous at the pin.
   * - ``ctrl_rst_n``
     - in
     - 1
     -
     - Control-domain reset, active low, asynchronous at the pin.
   * - ``ig_valid``
     - in
     - 1
     - core
     - A header is presented on ``ig_hdr`` and ``ig_sb``.
   * - ``ig_hdr``
     - in
     - 128
     - core
     - TLP header, DW0 to DW3.
   * - ``ig_sb``
     - in
     - 32
     - core
     - Sideband with function number, host and port tag.
   * - ``ig_ready``
     - out
     - 1
     - core
     - The block accepts a header at the next rising edge. Register.
   * - ``ig_stop``
     - out
     - 3
     - core
     - Per type, asks the sender to stop presenting new headers of that
       type (bit 0 posted, 1 non-posted, 2 completion). Register.
   * - ``eg_valid``
     - out
     - 1
     - core
     - A header is presented on ``eg_hdr``, ``eg_sb`` and ``eg_vc``. Register.
   * - ``eg_hdr``
     - out
     - 128
     - core
     - Header, equal to ``ig_hdr`` bit for bit.
   * - ``eg_sb``
     - out
     - 32
     - core
     - Sideband, equal to ``ig_sb`` bit for bit.
   * - ``eg_vc``
     - out
     - 3
     - core
     - Egress VC of the header.
   * - ``eg_ready``
     - in
     - 1
     - core
     - The scheduler takes the header at the next rising edge.
   * - ``eg_credit``
     - in
     - 16
     - core
     - ``[2v+1:2v]`` carries 0 to 3 header credits returned for VC v.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out
     -
     - ctrl
     - AXI4-Lite write address, no PROT.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - in, out
     -
     - ctrl
     - AXI4-Lite write data. Only full-word writes are supported.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - in, out
     -
     - ctrl
     - AXI4-Lite write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out
     -
     - ctrl
     - AXI4-Lite read address, no PROT.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - in, out
     -
     - ctrl
     - AXI4-Lite read data.
   * - ``irq``
     - out
     - 1
     - ctrl
     - Interrupt, active high, level. Register.
   * - ``ctrl_phase``
     - out
     - 1
     - core
     - 1 in the core cycles that begin with a rising edge of the control
       clock. Register.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Must be 0 in functional operation.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Not meaningful in functional operation.

The AXI4-Lite directions follow the AMBA AXI and ACE Protocol Specification,
part B (AMBA AXI4-Lite), for a slave. Every output is driven from a flop, so
no output depends combinationally on an input. The module has one parameter,
``POSTED_DEPTH`` (12 to 16, default 14), the number of posted headers that
each VC can queue.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Clock
     - Source
     - Period
     - Ports
   * - core
     - ``clk``
     - 941.176 ps
     - ``ig_*``, ``eg_*``, ``ctrl_phase``
   * - control
     - ``clk`` divided by two inside the block
     - 1882.353 ps
     - ``s_axi_*``, ``irq``

The control clock is synchronous to ``clk`` and rises at every other rising
edge of ``clk``. ``ctrl_phase`` gives its phase at the boundary. It is 1 in
each core cycle that begins with a rising edge of the control clock, so the
rising edges of the control clock are the rising edges of ``clk`` that end a
core cycle in which ``ctrl_phase`` is 0. An AXI4-Lite master clocked by
``clk`` must drive and sample the ``s_axi_*`` ports at those edges only. The
port budget is 940 ps each way on AXI4-Lite, 376 ps for inputs on ingress,
424 ps for ``eg_ready`` and ``eg_credit`` and 470 ps for outputs on egress,
``ig_ready``, ``ig_stop`` and ``ctrl_phase``.

With ``test_mode`` = 1 the control clock is ``clk`` itself and both resets are
held inactive inside the block. Functional behaviour is not specified in that
mode.


Resets
======

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Each
is synchronized by three flops on its own domain's clock, so assertion and
release take effect within five cycles of that clock after the pin changes.
STATUS[0] reads 1 within eight core cycles after ``rst_n`` falls and 0 within
twelve core cycles after it rises. Each reset must be held low for at least
eight cycles of its own clock (16 core cycles for ``ctrl_rst_n``). The divider
is cleared when the synchronized ``ctrl_rst_n`` falls, and ``ctrl_phase``
follows the divider from any start. A four-state simulation resolves the
divider only through that clear, so a simulation of power-up must hold
``ctrl_rst_n`` high for at least five core cycles while ``clk`` runs before
asserting it. In silicon any starting phase of the divider is correct.
``rst_n`` must be asserted at power-up as well.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - Core reset alone
     - Control reset alone
   * - Control clock and ``ctrl_phase``
     - Run on unchanged.
     - Divider cleared in the first core cycle of the reset, which fixes
       the phase. One low phase of the control clock can be one core cycle
       longer. There is never a short pulse.
   * - Headers in the pipeline, hold buffer, queues and output buffer
     - Dropped without being counted.
     - Kept and forwarded.
   * - Credit counters
     - Cleared, then loaded from CREDIT_INIT in the first core cycle in
       which both domains are out of reset.
     - Unchanged, and never reloaded.
   * - Function table (SRAM)
     - Kept.
     - Kept, and used for lookups throughout.
   * - Control registers, counters, log, interrupt state
     - Kept. Register accesses go on during the reset.
     - Back to their reset values. Events in the reset are not counted.
   * - Port behaviour in reset
     - ``ig_ready``, ``ig_stop`` and ``eg_valid`` are 0, ``eg_credit`` is
       ignored.
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
       ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are 0.

No port accepts a transfer while the logic behind it is in reset.
``ig_ready`` falls at least one edge before the core domain enters reset and
rises no earlier than the edge after it leaves. A header presented in the
first cycle in which ``ig_ready`` is 1 again is accepted and handled normally.
The AXI4-Lite ready outputs follow the same rule for the control domain, and
an access presented in the first control cycle after the control reset ends
is handled normally.

The crossbar scheduler's credit state for this port must be reset by the same
``rst_n``, because the block forgets its outstanding credits in a core reset.
After power-up the counters load the reset value of CREDIT_INIT (16). To start
with other counts, ``ctrl_rst_n`` is released first, CREDIT_INIT is written
while ``rst_n`` is still low, and then ``rst_n`` is released. A CREDIT_INIT
written within five core cycles after ``rst_n`` rises may or may not be loaded
at that release, and one written later takes effect at the next core reset
only.

The function table is never reset. Its content after power-up is unknown, so
software must clear the table or write every entry that traffic will use
before the first header is sent.


Headers and sideband
====================

``ig_hdr`` carries DW0 to DW3 in wire order: byte 0 of DW0 is in
``ig_hdr[127:120]`` and DW3 is in ``ig_hdr[31:0]``. For a 3DW header the last
word is carried through and not used. TLP prefixes are not presented on this
port. The block decodes only the fields below, whose positions follow the PCI
Express Base Specification, section 2.2.1 (Common Packet Header Fields).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Field
     - ``ig_hdr`` bits
     - Use
   * - Fmt
     - [127:125]
     - Classification
   * - Type
     - [124:120]
     - Classification
   * - TC
     - [118:116]
     - Index into the entry's ``vc_of_tc``
   * - Attr[2] (IDO)
     - [114]
     - ID-based ordering, if the function may use it
   * - Attr[1] (RO)
     - [109]
     - Relaxed ordering, if the function may use it

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Class
     - Rule
     - Requests
   * - Completion
     - Type = 01010 or 01011
     - Cpl, CplD, CplLk, CplDLk
   * - Posted
     - Type[4:3] = 10, or Type = 00000 with Fmt[1] = 1
     - Msg, MsgD, MWr
   * - Non-posted
     - Every other code, including reserved ones
     - MRd, MRdLk, IORd, IOWr, CfgRd, CfgWr, AtomicOp

The effective RO bit is the header's RO and the entry's ``ro_enable``, and the
effective IDO bit is the header's IDO and the entry's ``ido_enable``. Only the
ordering logic uses them. The header itself is never modified, because the
ECRC of a TLP that carries one covers the attribute bits (PCI Express Base
Specification, section 2.7.1).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``ig_sb`` bits
     - Content
   * - [9:0]
     - Function number
   * - [11:10]
     - Host
   * - [15:12]
     - Port tag, carried through
   * - [31:16]
     - Carried through

The function index is ``{host, function}``, 12 bits. It selects bank
3 x host + function[9:8] at address function[7:0], and it is the
ordering-domain tag of the header. For a completion the transaction layer
supplies the completer's function. Function numbers 768 to 1023
(function[9:8] = 3) have no entry and are out of range. Such a header reads
no bank, takes no queue place and never leaves on egress. It is counted in
CNT_RANGE, logged with cause 1 and sets IRQ_STATUS[2]. It never reads another
host's entry.


Function table
==============

The table holds 3,072 entries, one 64-bit word per function. Bits [55:0] are
the entry data and bits [63:56] its check bits.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - ``vc_of_tc``
     - Egress VC for traffic class t in bits [3t+2:3t]
   * - [24]
     - ``ro_enable``
     - The function may use relaxed ordering
   * - [25]
     - ``ido_enable``
     - The function may use ID-based ordering
   * - [55:26]
     - reserved
     - Stored and read back, no effect

The all-zero word is a valid codeword. It maps every TC to VC0 with RO and
IDO disabled, and it is what a table clear writes.

SEC-DED code
------------

The code is a Hsiao (64,56) code. Data bit i (0 to 55) has as its column c(i)
the i-th three-element subset of {0, ..., 7} in lexicographic order, counting
from zero: c(0) = {0,1,2}, c(1) = {0,1,3}, c(5) = {0,1,7}, c(6) = {0,2,3},
c(20) = {0,6,7}, c(21) = {1,2,3} and c(55) = {5,6,7}. All 56 subsets are used
once. Check bit j, stored at word bit 56 + j, is the XOR of the data bits i
with j in c(i). Each check bit covers 21 data bits, given below as a mask over
data bits [55:0].

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check bit
     - Word bit
     - Data mask
   * - 0
     - 56
     - ``0x00_0000_001F_FFFF``
   * - 1
     - 57
     - ``0x00_000F_FFE0_003F``
   * - 2
     - 58
     - ``0x00_3FF0_03E0_07C1``
   * - 3
     - 59
     - ``0x0F_C0F0_3C20_7842``
   * - 4
     - 60
     - ``0x71_C711_C443_8884``
   * - 5
     - 61
     - ``0xB6_5926_488C_9108``
   * - 6
     - 62
     - ``0xDA_AA4A_9115_2210``
   * - 7
     - 63
     - ``0xED_348D_221A_4420``

As worked examples, data ``0x1`` gives check bits ``0x07``, data
``0xFA_C688`` (TC t to VC t, no RO, no IDO) gives ``0x81``, data
``0x03FA_C688`` (the same with RO and IDO enabled) gives ``0x41``, and 56 ones
give ``0xFF``.

On a read the syndrome s[7:0] is the recomputed check bits XOR the stored
ones.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Syndrome
     - Outcome
   * - 0
     - No error
   * - One bit set (bit j)
     - Check bit j was flipped. The data is right, and the lookup counts as
       corrected.
   * - Equal to c(i)
     - Data bit i is flipped back, and the lookup counts as corrected.
   * - Any other value
     - Uncorrectable

Every double-bit error is detected. Three or more flipped bits can be
miscorrected or missed, which is the limit of the code. The stored word is
never rewritten by a lookup, so a corrected entry counts again at each
lookup until software writes it.


Ingress
=======

A header is transferred at a rising edge of ``clk`` at which ``ig_valid`` and
``ig_ready`` are both 1. This document counts cycles from that edge (edge 0).
Once ``ig_valid`` is 1, the sender holds ``ig_valid``, ``ig_hdr`` and
``ig_sb`` until the transfer.

``ig_ready`` is registered from the occupancy that the edge leaves behind. It
is 1 in the following cycle only if the two-entry skid buffer then holds at
most one header and the free entries of the six-entry hold buffer exceed the
headers then in the skid buffer and in the RD and ECC stages. It is also 0
during a core reset and while a table clear runs. A table write or read takes
the bank port for one core cycle, in which the header at the head of the skid
buffer waits, so ``ig_ready`` can fall for one cycle after it. A header is
never lost once accepted.

``ig_stop[t]`` is registered. It is 1 after an edge if, before that edge, some
VC's queue of type t had fewer free places than the headers of type t between
the skid buffer and MAP (both included) plus three. A queue's free places are
its limit (16, or ``POSTED_DEPTH`` for posted) less its queued headers and
less an admission not yet written. The sender may present one new header of
type t in the first cycle in which ``ig_stop[t]`` is 1, and none after that
while it stays 1. A header already presented and not yet accepted may stay. A
sender that obeys this rule never makes MAP wait for queue room, so posted
headers and completions pass blocked non-posted requests (PCI Express Base
Specification, section 2.4.1). ``ig_ready`` stays the only handshake, and a
header that disobeys ``ig_stop`` is still handled correctly (it waits in MAP).

With ``ig_stop`` obeyed, ``eg_ready`` at 1, enough credits and no table
operation, ``ig_ready`` stays 1 and one header is accepted in every cycle.


Egress
======

A header is transferred at a rising edge of ``clk`` at which ``eg_valid`` and
``eg_ready`` are both 1. While ``eg_valid`` is 1 and ``eg_ready`` is 0,
``eg_valid``, ``eg_hdr``, ``eg_sb`` and ``eg_vc`` stay unchanged. The only
exception is a core reset, which drops the header and clears ``eg_valid``
(section Resets). ``eg_ready`` may be low for any length of time, and no
header is dropped for it.

``eg_credit`` is sampled at every rising edge of ``clk``, whether or not a
header is transferred. Each VC has an 8-bit credit counter. A header of VC v
can be granted only while the counter of v is at least 1, and the grant spends
one credit one cycle before the header appears on ``eg_valid``. A credit
returned at an edge can be spent by a header that appears on ``eg_valid`` two
edges later. At every rising edge the headers of VC v presented on
``eg_valid`` since the counters were loaded, each counted once, number at most
CREDIT_INIT[v] plus the credits returned for v since then. The scheduler must
never return more credits for a VC than it has been given, because the counter
does not check for this.

A head is grantable when it is eligible under the ordering rules below, its VC
has a credit, and the output buffer has room for it. Arbitration is round
robin over the VCs that have a grantable head, and within the chosen VC round
robin over its three types. While a head stays grantable, at most 23 other
headers are granted before it.


Ordering
========

The ordering rules are those of the PCI Express Base Specification, section
2.4.1 (Transaction Ordering Rules), applied within each egress VC and kept
more strictly where that table allows a choice. At the ports they read as
follows, where "older" means accepted earlier on ingress and "same VC" means
the same ``eg_vc``.

1. Headers of the same type and the same VC leave in the order in which they
   were accepted.
2. A non-posted header or a completion leaves after every older posted header
   of the same VC, with two exceptions. A completion with effective RO may
   pass older posted headers. A header with effective IDO may pass an older
   posted header whose function index differs from its own.
3. A posted header is never held back by non-posted headers or completions.
4. Headers of different VCs are not ordered with respect to each other.
5. A discarded header never appears on egress.

The VC of a header is fixed at its lookup. If software changes an entry's
``vc_of_tc`` while traffic of that function is queued, later headers of one TC
can leave in another VC and so pass earlier ones. Software must let such
traffic drain first where order matters.


Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Header
     - Accept to ``eg_valid``
     - Limit
   * - Non-posted or completion
     - 8 cycles
     - 10 cycles
   * - Posted
     - 7 cycles
     - 10 cycles

The figures hold for an idle block: queues, hold buffer and output buffer
empty, a credit in the header's VC, and no table operation while the header
is in the skid buffer. Accepted at edge 0, a non-posted header is presented on
``eg_valid`` from edge 8. A header that meets another at a grant edge can take
one cycle more (a non-posted header accepted at edge 0 and a posted header
accepted at edge 1 are both grantable at edge 7).

Sustained throughput is one header per core cycle, 1,062.5 million headers
per second, with ``eg_ready`` at 1, ``ig_stop`` obeyed, no table operations
and enough credits to cover the scheduler's return latency. The credits that
this takes are derived in the *Jubbah-VCR specification*, section Egress,
credits and output buffer.


Registers
=========

The AXI4-Lite slave decodes a 16-bit byte address into 32-bit registers. The
following rules hold for every access.

* A write whose ``s_axi_wstrb`` is not ``1111`` changes nothing and is
  answered with SLVERR.
* A write needs ``s_axi_awvalid`` and ``s_axi_wvalid`` together.
  ``s_axi_awready`` and ``s_axi_wready`` rise together, for one control cycle.
  The next write is accepted only after the response of the previous one has
  been taken.
* Reads are handled one at a time, independently of writes.
* An unmapped address, or one with bits [1:0] not zero, is answered with
  SLVERR. Such a read returns 0 and such a write changes nothing.
* Writes to read-only registers are ignored and answered with OKAY. TBL_CMD
  reads as 0. Bits not listed read as 0 and ignore writes.
* A write takes effect at the control edge that accepts it. A read accepted
  at that edge or earlier returns the old value.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5643_5201
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     -
     - [0] core domain in reset, [1] table operation busy, [2] credit
       counters loaded since the last core reset
   * - 0x010
     - TBL_INDEX
     - RW
     - 0
     - [11:0] function index ``{host, function}`` for table writes and reads
   * - 0x014
     - TBL_WDATA0
     - RW
     - 0
     - [31:0] entry data bits [31:0]
   * - 0x018
     - TBL_WDATA1
     - RW
     - 0
     - [23:0] entry data bits [55:32]. A write commits
       ``{TBL_WDATA1[23:0], TBL_WDATA0}`` with computed check bits to
       entry TBL_INDEX.
   * - 0x01C
     - TBL_CMD
     - WO
     -
     - Writing 1 to [0] reads entry TBL_INDEX into TBL_RDATA0 and TBL_RDATA1.
       Writing 1 to [1] clears the whole table.
   * - 0x020
     - TBL_RDATA0
     - RO
     - 0
     - [31:0] data bits [31:0] of the last table read, after correction
   * - 0x024
     - TBL_RDATA1
     - RO
     - 0
     - [23:0] data bits [55:32] of the last table read, after correction,
       [31:24] its syndrome
   * - 0x028
     - ERR_INJECT
     - RW
     - 0
     - [5:0] bit A, [13:8] bit B, [16] flip A, [17] flip B, [24] parity
       error on the next enqueued header
   * - 0x040 + 4v
     - CREDIT_INIT[v]
     - RW
     - 16
     - [7:0] initial header credits of VC v, v = 0 to 7
   * - 0x080
     - CNT_RANGE
     - RW
     - 0
     - [15:0] headers discarded for an out-of-range function
   * - 0x084
     - CNT_UNCORR
     - RW
     - 0
     - [15:0] headers discarded for an uncorrectable entry
   * - 0x088
     - CNT_CORR
     - RW
     - 0
     - [15:0] lookups of an entry with a corrected error
   * - 0x08C
     - CNT_PARITY
     - RW
     - 0
     - [15:0] queue parity errors at read
   * - 0x0A0
     - ERR_LOG
     - RW
     - 0
     - First error since the log was cleared. [11:0] function index, [14:12]
       cause, [23:16] syndrome, [31] valid. Writing 1 to [31] clears the log,
       the other bits ignore writes.
   * - 0x0C0
     - IRQ_STATUS
     - W1C
     - 0
     - [0] corrected lookup, [1] uncorrectable discard, [2] out-of-range
       discard, [3] queue parity error, [4] table operation error
   * - 0x0C4
     - IRQ_ENABLE
     - RW
     - 0
     - Enables for the IRQ_STATUS bits

Table operations
----------------

A table write (a write to TBL_WDATA1), a table read (TBL_CMD[0]) and a clear
(TBL_CMD[1]) are carried out in the core domain. Their write response is given
only when the operation has finished there, and STATUS[1] is 1 meanwhile.
Writing 1 to both TBL_CMD bits performs the clear only, and TBL_RDATA0 and
TBL_RDATA1 keep their values.

* A write or read takes the bank port for one core cycle.
* A clear writes the zero word into all 256 addresses of the twelve banks in
  256 core cycles, with ``ig_ready`` held at 0 throughout.
* A read returns the corrected data and the syndrome. For an uncorrectable
  entry the data bits are returned as stored. A table read is not a lookup,
  so it is never counted, logged or signalled.
* A write or read at an out-of-range index (TBL_INDEX[9:8] = 3) changes no
  entry, reads zero data with a zero syndrome and is answered with OKAY.
* An operation is answered with SLVERR, and IRQ_STATUS[4] is set, if the core
  domain was in reset when it was issued (STATUS[0] = 1) or entered reset
  before the operation finished. An operation issued while STATUS[0] is 1 is
  not carried out, but one accepted at the edge at which STATUS[0] falls is
  carried out.

Errors and interrupt
--------------------

.. list-table::
   :header-rows: 1
   :widths: 34 18 12 12 24

   * - Event
     - Counter
     - Log cause
     - IRQ bit
     - Log content
   * - Corrected lookup
     - CNT_CORR
     - 3
     - 0
     - Index and syndrome
   * - Uncorrectable entry, header discarded
     - CNT_UNCORR
     - 2
     - 1
     - Index and syndrome
   * - Out-of-range function, header discarded
     - CNT_RANGE
     - 1
     - 2
     - Index, syndrome 0
   * - Queue parity error at read
     - CNT_PARITY
     - 4
     - 3
     - Tag of the entry, syndrome 0
   * - Table operation answered with SLVERR
     -
     -
     - 4
     - Not logged

A corrected lookup forwards the header with the corrected entry. A header
whose queue entry fails its parity check is still forwarded as read. The
counters saturate at 0xFFFF, and any write clears a counter. The log keeps the
first error after it was cleared and ignores later ones until it is cleared
again. An event is visible in its counter, the log and IRQ_STATUS within four
control cycles of the core cycle in which the header is in its ECC stage or
the queue entry is read. ``irq`` is 1 while some IRQ_STATUS bit and its
IRQ_ENABLE bit are both 1, registered on the control clock.

Error injection
---------------

ERR_INJECT[16] and [17] flip word bit A ([5:0]) and word bit B ([13:8]) of
the stored 64-bit word on the next table write through TBL_WDATA1. The
positions count over the whole word, so check bits can be hit as well. A and
B should differ. One flip makes a correctable entry and two make an
uncorrectable one. ERR_INJECT[24] stores the next admitted header with parity
bit 0 inverted, which gives one queue parity error when that header is read.
The header marked is the first one admitted in MAP after the control edge
that accepts the write. Writing 1 to [24] while it still reads 1 arms no
second flag.

Each flag clears itself when it has been used, and a clear or a table read
leaves the flags unchanged. A table write refused because STATUS[0] was 1
also leaves [16] and [17] set. Every other table write uses them, including
one at an out-of-range index and one cut short by a core reset.


Conflicts
=========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - AXI table write and the lookup of the same entry
     - The write takes the bank port for one core cycle and the header at
       the head of the skid buffer waits. A lookup reads the whole old word
       or the whole new one, never a mix. Headers accepted before the write
       is accepted see the old entry, and headers accepted after its
       response see the new one. For headers accepted while the write is
       pending, old or new is not specified. Headers past their lookup keep
       the VC and policy they were given.
   * - AXI table read and a lookup
     - The read takes the bank port for one core cycle. Neither affects the
       other's data.
   * - AXI access during a table clear
     - The clear holds ``ig_ready`` at 0, so no lookup meets it. Its response
       comes after the last row and no other write is accepted before it, so
       no table access starts during a clear. Register reads go on and
       TBL_RDATA0 and TBL_RDATA1 keep their values.
   * - Core reset and an accepted table operation
     - Answered with SLVERR and IRQ_STATUS[4] set. An interrupted write
       leaves the old or the new entry, which is not specified. An
       interrupted clear leaves part of the table cleared, and software must
       repeat it. A read answered with SLVERR leaves TBL_RDATA0 and
       TBL_RDATA1 unchanged.
   * - Control reset and a table operation in progress
     - No response is given. Whether the operation completes in the core
       domain is not specified.
   * - Credit return and spend for one VC in one cycle
     - Both apply. The counter becomes its value less one plus the return. A
       return arriving while the counter is 0 allows a grant from the next
       cycle on.
   * - Enqueue and dequeue of one queue in one cycle
     - Both apply and the queue's count is unchanged. An entry is never read
       in the cycle in which it is written. A place freed by a grant can be
       used by an admission in the next cycle.
   * - Posted dequeue and a non-posted or completion enqueue in one VC in one
       cycle
     - The new entry counts its older posted headers after the dequeue, so
       the leaving header does not hold it. A posted write accepted at edge 0
       and a read of the same VC accepted at edge 1 leave an idle block at
       edges 7 and 9. A posted enqueue in the same cycle also takes its rank
       after the dequeue.
   * - Out-of-range function number
     - Discarded before admission, on every host. No bank is read, no queue
       place is taken and MAP never waits for it. It passes through the
       pipeline stages, where it counts for ``ig_ready`` and ``ig_stop``.
   * - Header whose entry has an uncorrectable error
     - Discarded before admission, counted in CNT_UNCORR, logged with its
       syndrome, IRQ_STATUS[1] set. It takes no queue place and never leaves
       on egress.
   * - Header presented against ``ig_stop``
     - Accepted under ``ig_ready`` and handled correctly. If its queue is
       full it waits in MAP, and headers of every type wait behind it. No
       header is lost or reordered.
   * - Write of a counter and an event in one control cycle
     - The write wins over the old value, and the counter ends at the number
       of events handed over in that control cycle (0 to 2).
   * - IRQ_STATUS write of 1 and an event of the same bit in one control cycle
     - The bit stays set.
   * - ERR_LOG clear and an error in one control cycle
     - The log holds that error.
   * - Two errors in one control cycle
     - Both are counted. The log takes the earlier one, and of two in the
       same core cycle the one with the lower cause code.
   * - AXI read and write of the same register in one control cycle
     - The read returns the value from before the write.
   * - CREDIT_INIT written while traffic runs
     - No effect on the counters until the next load after a core reset.
