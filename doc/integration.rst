============================
Jubbah-VCR integration notes
============================

``vcr`` is a hard block of the multi-host PCIe switch, one behind each x16
Gen5 port, built flat on ASAP7. It takes TLP headers from the port's receive
transaction layer on the west edge and hands them to the crossbar scheduler
on the east edge, under per-VC credits. Software reaches its tables through
an AXI4-Lite slave on the south edge, where the clock, the resets and the scan
ports also enter. The die is 244.08 x 154.17 um and holds 21 SRAM macros.
Signals are routed on M1 to M7 and the supply on M8 and M9. What is seen at
the ports and registers is specified in *Jubbah-VCR ports and registers*, and
the design and its clock tree in *Jubbah-VCR specification*.

Figures that depend on the routed database come from the fifth run (run
record *Fifth run: ig_stop repair laid out*), with the RTL of ``4c3ceb7``,
which carries the ``ig_stop`` repair, ``POSTED_DEPTH`` 14 and the flow of
``ab8542c``. The late-kit figures under Hand-off views come from the ECO
database of the same run. Both databases passed every check of their sign-off
runs. Each table names its run. Figures that rest on the kit's abstract SRAM
views, which have a typical corner only, are marked as estimates.


Hand-off views
==============

``make views`` writes the views of the flow's final database, the one that
sign-off judges, into ``build/views/signoff``. ``make views-eco`` writes those
of the ECO database into ``build/views/eco``, from the folder named by
``ECO_RESULTS``, extracted with the late kit's scaled rules
(``ECO_RCX_RULES``). ``VIEWS_SOURCE`` and ``VIEWS_ECO_SOURCE`` point either
half at another results folder.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Content
   * - ``vcr.gds``
     - Layout, the flow's final GDS. Its SRAM cells are empty, because the
       kit's memories come as abstracts only.
   * - ``vcr.lef``
     - Abstract with the outline, the signal and supply pins and one
       obstruction a layer over the block on M1 to M9.
   * - ``vcr.v``
     - Final netlist, without fill, tap and other physical cells.
   * - ``vcr_ss.lib``, ``vcr_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C).
   * - ``vcr_ss.spef``, ``vcr_ff.spef``
     - Parasitics extracted in the session of each corner.
   * - ``vcr_func.sdc``, ``vcr_shift.sdc``, ``vcr_capture.sdc``
     - The block's constraints of each mode, behind a ``current_design vcr``
       line.

The kit has one RC model, so the two SPEF files of a set hold the same
parasitics. They are written per corner so that a flat timing run reads each
with its own corner. The SDC files are written out resolved by
``views/mode_sdc.tcl`` from the mode's constraints on the routed block, and
need no other script. Each port delay stands against the clock pin of one of
the block's registers (``-reference_pin``), the register whose arrival at SS
is nearest the mean arrival of the clock's registers, so the budgets follow
the block's tree as built. The clocks are propagated in every file.

With the kit's late update (*Jubbah-VCR specification*, section Late kit update),
the ECO database is the one to integrate, and ``build/views/eco`` its set.
Its outline, pins, supply pins and macros are those of the signed-off
database. The sign-off command's frozen comparison and ``make check-eco`` found
no change, and the two abstracts are identical, so the pin, supply and outline
tables below hold for it.

Under the late kit, setup slack at SS in the functional mode is +11.2 ps. Hold
slack is +8.0 ps at FF, on the write data input of a table bank, and at least
+14.0 ps at SS. The workload power at TT is 140.3 mW, and the static IR drop is
1.36% on VSS and 1.33% on VDD. The clock arrivals and model arcs that differ
from the signed-off database's are listed below.

.. list-table:: ECO database, fifth run
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - SS
     - FF
     - Source
   * - Mean clock arrival over core-clock registers
     - 282.6 ps
     - 183.0 ps
     - sign-off run
   * - Mean clock arrival over control-clock registers
     - 283.6 ps
     - 167.7 ps
     - sign-off run
   * - Latest core flop
     - 338.8 ps
     - 218.1 ps
     - ``make check-clock``
   * - Setup arc of ``ig_valid``, ``ig_hdr``, ``ig_sb``
     - 179.9 ps
     - 91.3 ps
     - ``make views-eco``
   * - Hold arc of ``ig_valid``, ``ig_hdr``, ``ig_sb``
     - 182.0 ps
     - 135.3 ps
     - ``make views-eco``
   * - Setup arc of ``eg_ready``, ``eg_credit``
     - 135.8 ps
     - 104.9 ps
     - ``make views-eco``
   * - Hold arc of ``eg_ready``, ``eg_credit``
     - 156.5 ps
     - 125.6 ps
     - ``make views-eco``
   * - Clock to output of ``ig_ready``, ``ig_stop``, 4 fF
     - 429.0 to 480.3 ps
     - 264.8 to 283.7 ps
     - ``make views-eco``
   * - Clock to output of ``eg_valid``, ``eg_hdr``, ``eg_sb``, ``eg_vc``, 4 fF
     - 392.9 to 481.7 ps
     - 243.7 to 284.4 ps
     - ``make views-eco``

The arcs are read from the ECO set's models in the same way as the model arc
table under Timing models. A neighbour's register at the mean core-clock
arrival then has 478.7 ps at SS for an ingress path (941.2 - 179.9 - 282.6),
and its clock may lead that mean by 47.7 ps at FF (183.0 - 135.3) before its
ingress paths need hold repair, as worked out for the signed-off database
under Timing models.

Every set is checked before ``make views`` or ``make views-eco`` succeeds. The
script ``check/views.tcl`` requires each view to exist and not be empty, each
to name the top ``vcr``, and the pins of the abstract and of both timing models
to match the netlist's ports in name and direction. ``make views-check-bad``
runs it on a copy of the set without ``vcr_ff.lib``, which must fail.


Outline and pins
================

The die spans (0, 0) to (244.080, 154.170) um, and the core sits 2.16 um
inside it. Ingress pins are on the west edge, egress pins and the credit bus
on the east edge, both on M4 and spread over the band between the SRAM rows
in the same bit order, so that a header runs straight through. The clock pin
is at the middle of the south edge, and the resets, the test controls, scan,
AXI4-Lite and ``irq`` are in the south-east part of that edge, all on M5.

The table below is generated from the routed database by
``views/pin_table.tcl`` (``make integration-pins``). A position is the y of
the pin's centre on the west and east edges and its x on the south edge,
measured from the die origin. Every pin is 0.024 um wide and reaches 0.2 um
into the die.

.. signal pin table, generated by views/pin_table.tcl

.. list-table:: Signal pins, fifth run
   :header-rows: 1
   :widths: 26 8 8 8 8 14 14 14

   * - Port
     - Direction
     - Edge
     - Layer
     - Bits
     - Lowest bit at (um)
     - Highest bit at (um)
     - Mean pitch (um)
   * - ``ig_ready``
     - output
     - west
     - M4
     - 1
     - 45.372
     -
     -
   * - ``ig_stop[2:0]``
     - output
     - west
     - M4
     - 3
     - 45.756
     - 46.524
     - 0.384
   * - ``ig_valid``
     - input
     - west
     - M4
     - 1
     - 46.908
     -
     -
   * - ``ig_sb[31:0]``
     - input
     - west
     - M4
     - 32
     - 47.292
     - 59.292
     - 0.387
   * - ``ig_hdr[127:0]``
     - input
     - west
     - M4
     - 128
     - 59.676
     - 108.780
     - 0.387
   * - ``clk``
     - input
     - south
     - M5
     - 1
     - 122.028
     -
     -
   * - ``rst_n``
     - input
     - south
     - M5
     - 1
     - 185.724
     -
     -
   * - ``ctrl_rst_n``
     - input
     - south
     - M5
     - 1
     - 186.108
     -
     -
   * - ``test_mode``
     - input
     - south
     - M5
     - 1
     - 186.492
     -
     -
   * - ``scan_en``
     - input
     - south
     - M5
     - 1
     - 186.828
     -
     -
   * - ``scan_in[15:0]``
     - input
     - south
     - M5
     - 16
     - 187.212
     - 192.684
     - 0.365
   * - ``scan_out[15:0]``
     - output
     - south
     - M5
     - 16
     - 193.020
     - 198.492
     - 0.365
   * - ``ctrl_phase``
     - output
     - south
     - M5
     - 1
     - 198.876
     -
     -
   * - ``s_axi_araddr[15:0]``
     - input
     - south
     - M5
     - 16
     - 199.212
     - 204.684
     - 0.365
   * - ``s_axi_arready``
     - output
     - south
     - M5
     - 1
     - 205.068
     -
     -
   * - ``s_axi_arvalid``
     - input
     - south
     - M5
     - 1
     - 205.404
     -
     -
   * - ``s_axi_awaddr[15:0]``
     - input
     - south
     - M5
     - 16
     - 205.788
     - 211.260
     - 0.365
   * - ``s_axi_awready``
     - output
     - south
     - M5
     - 1
     - 211.596
     -
     -
   * - ``s_axi_awvalid``
     - input
     - south
     - M5
     - 1
     - 211.980
     -
     -
   * - ``s_axi_bready``
     - input
     - south
     - M5
     - 1
     - 212.316
     -
     -
   * - ``s_axi_bresp[1:0]``
     - output
     - south
     - M5
     - 2
     - 212.700
     - 213.036
     - 0.336
   * - ``s_axi_bvalid``
     - output
     - south
     - M5
     - 1
     - 213.420
     -
     -
   * - ``s_axi_rdata[31:0]``
     - output
     - south
     - M5
     - 32
     - 213.804
     - 225.084
     - 0.364
   * - ``s_axi_rready``
     - input
     - south
     - M5
     - 1
     - 225.420
     -
     -
   * - ``s_axi_rresp[1:0]``
     - output
     - south
     - M5
     - 2
     - 225.804
     - 226.188
     - 0.384
   * - ``s_axi_rvalid``
     - output
     - south
     - M5
     - 1
     - 226.524
     -
     -
   * - ``s_axi_wdata[31:0]``
     - input
     - south
     - M5
     - 32
     - 226.908
     - 238.188
     - 0.364
   * - ``s_axi_wready``
     - output
     - south
     - M5
     - 1
     - 238.572
     -
     -
   * - ``s_axi_wstrb[3:0]``
     - input
     - south
     - M5
     - 4
     - 238.908
     - 240.012
     - 0.368
   * - ``s_axi_wvalid``
     - input
     - south
     - M5
     - 1
     - 240.396
     -
     -
   * - ``irq``
     - output
     - south
     - M5
     - 1
     - 240.732
     -
     -
   * - ``eg_ready``
     - input
     - east
     - M4
     - 1
     - 45.372
     -
     -
   * - ``eg_credit[15:0]``
     - input
     - east
     - M4
     - 16
     - 45.708
     - 51.036
     - 0.355
   * - ``eg_valid``
     - output
     - east
     - M4
     - 1
     - 51.372
     -
     -
   * - ``eg_vc[2:0]``
     - output
     - east
     - M4
     - 3
     - 51.708
     - 52.428
     - 0.360
   * - ``eg_sb[31:0]``
     - output
     - east
     - M4
     - 32
     - 52.764
     - 63.708
     - 0.353
   * - ``eg_hdr[127:0]``
     - output
     - east
     - M4
     - 128
     - 64.044
     - 108.780
     - 0.352

.. end of signal pin table

The abstract obstructs every layer from M1 to M9 over the block, up to
y = 153.539 um. The strip of 0.63 um above it holds no shapes of the block.


Supply
======

The block's supply pins are its M8 and M9 straps, listed below from the same
database and script. The straps beneath them may change between runs, for
example when M7 straps join M6 to M8, but the supply pins stay on M8 and M9.
The table is therefore regenerated from every final database rather than
taken from the specification.

.. supply pin table, generated by views/pin_table.tcl

.. list-table:: Supply pins, fifth run
   :header-rows: 1
   :widths: 10 10 14 10 12 22 22

   * - Net
     - Layer
     - Straps
     - Count
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - VDD
     - M8
     - horizontal
     - 14
     - 1.600
     - y 10.310 to 150.710, every 10.800
     - x 2.160 to 241.920
   * - VDD
     - M9
     - vertical
     - 11
     - 1.600
     - x 17.960 to 233.960, every 21.600
     - y 2.151 to 152.019
   * - VSS
     - M8
     - horizontal
     - 14
     - 1.600
     - y 4.910 to 145.310, every 10.800
     - x 2.160 to 241.920
   * - VSS
     - M9
     - vertical
     - 11
     - 1.600
     - x 7.160 to 223.160, every 21.600
     - y 2.151 to 152.019

.. end of supply pin table

The block's drop is computed with the supply held on its M9 straps, so the
top feeds it there. The M8 straps are joined to the M9 straps of their net
inside the block, at every crossing.


Static IR drop
--------------

The block's share of the static drop is the specification's 2% of 0.7 V on
each rail, 14 mV, from its supply pins to every cell and macro supply pin. It
is measured with every M9 pin shape held at the supply over its whole length.
Whatever the top loses before the pins adds to it, in the package and bumps
and in its own grid. A top that feeds each strap at a few points only also
adds the drop along the straps between those points, and must count it in its
own share.

.. list-table:: Static IR drop, fifth run, sign-off run (estimate)
   :header-rows: 1
   :widths: 16 16 16 52

   * - Rail
     - Drop
     - Share of 0.7 V
     - Note
   * - VSS
     - 9.5 mV
     - 1.35%
     - ``clk_macro_buf_8`` at (154.44, 150.12), by the north queue row
   * - VDD
     - 9.3 mV
     - 1.33%
     - ``clk_macro_buf_8`` at (154.44, 150.39)

The block takes 1.35% of the 2% a rail, which leaves 0.65 points, 4.5 mV,
for the top's package, bumps and grid if the 2% is the budget of the whole
chip. The drop is computed from the workload's power below, so it is an
estimate for the same reason.


Power
-----

The power comes from the sustained workload of the testbench (5,000 headers
in 5,000 core cycles), in the functional mode at TT, with the activity of a
simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power at TT, fifth run, sign-off run
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Power
     - Note
   * - Clock network
     - 8.5 mW
     -
   * - Registers
     - 8.0 mW
     -
   * - Combinational logic
     - 6.3 mW
     -
   * - SRAM macros, from their Liberty and the specification's allowance
       (1.2 mW a bank, 1.5 mW a queue macro)
     - 116.8 mW
     - estimate
   * - Total
     - 139.5 mW
     - estimate
   * - Leakage, included above
     - 2.8 mW
     -

At 0.7 V the total is 199 mA on each rail. The SRAM share rests on the kit's
abstract memories, whose Liberty has a typical view only, and the
specification's allowance is added to it, so the total is an upper estimate.


Clock
=====

``clk`` is the only clock input. It drives one LVT BUFx24 beside the pin,
which starts the block's trunk. The control clock is ``clk`` divided by two
inside the block, and ``ctrl_phase`` gives its phase at the boundary. The
block shares its spine tap with the ingress transaction layer and the
crossbar scheduler, which assume balanced insertion: their registers at the
ports must be clocked at the mean arrival of the block's registers below,
counted from the same tap. The port budgets are measured against that mean
arrival.

.. list-table:: Clock arrival after the ``clk`` pin, fifth run, with OCV
   :header-rows: 1
   :widths: 50 14 14 22

   * - Sinks
     - SS
     - FF
     - Source
   * - Mean over core-clock registers
     - 272.6 ps
     - 176.2 ps
     - sign-off run
   * - Mean over control-clock registers
     - 276.9 ps
     - 163.4 ps
     - sign-off run
   * - Latest core flop
     - 326.7 ps
     - 209.4 ps
     - ``make check-clock``
   * - Latest control flop
     - 310.0 ps
     - 183.2 ps
     - ``make check-clock``
   * - Latest macro clock pin
     - 289.5 ps
     - 188.1 ps
     - ``make check-clock``
   * - Skew over flops and macro clock pins
     - 61.8 ps
     - 40.4 ps
     - ``make check-clock``

All figures are taken on the extracted design with ``clk`` driven by a
BUFx4, as the SDC sets it. That driver adds about 10 ps at SS, which the
timing models leave out. The design's own share for skew among flops, 50 ps,
is exceeded at SS (61.8 ps) and met at FF (40.4 ps). The specification's
80 ps over flops and macros is met at both.


Resets
======

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are asynchronous at the pins, and each is asserted and released inside the
block through a three-flop synchronizer on its own clock. The pins are timed
only into the first synchronizer stage, within one core period and without a
hold check, so the top's reset tree needs no timing beyond a clean,
glitch-free edge. Assertion lengths and the order at power-up are given in
*Jubbah-VCR ports and registers*, section Resets.

The crossbar scheduler's credit state for this port must be reset by the
same ``rst_n``. The block forgets its outstanding credits in a core reset and
starts again from CREDIT_INIT. A scheduler that is not reset with it would go
on returning credits for headers sent before the reset, and the block would
count them on top of CREDIT_INIT.


Ingress
=======

The transaction layer presents a header on ``ig_valid``, ``ig_hdr`` and
``ig_sb`` and holds it until ``ig_ready`` takes it. Beside that handshake it
must obey ``ig_stop``, one bit per type (bit 0 posted, 1 non-posted,
2 completion), as *Jubbah-VCR ports and registers*, section Ingress,
specifies it.

The rule allows one new header of a type in the first cycle in which its
``ig_stop`` bit is 1. That is the header that a registered sender decided on
before it saw ``ig_stop``, and the margin of ``ig_stop`` keeps a queue place
for it. The sender may therefore take ``ig_stop`` from the pin into the logic
that sets its ``ig_valid`` register, which reacts at the next edge. A sender
that registers ``ig_stop`` once more before that logic reacts a cycle later
and can present a second header. That header, like any header sent against
``ig_stop``, is still handled correctly, but it waits in MAP for room and
blocks every type behind it, so a blocked non-posted queue then holds up
posted headers and completions. ``ig_ready`` and ``ig_stop`` leave the sender
470 ps of the period.


Egress and credits
==================

The scheduler takes a header on ``eg_valid`` and ``eg_ready`` and returns
credits on ``eg_credit``, two bits a VC (``eg_credit[2v+1:2v]``, 0 to 3 credits
for VC v), sampled at every edge. It must never return more credits for a VC
than it has been given, because the counter does not check for this.

Each VC starts with CREDIT_INIT credits, 16 after reset. A VC runs at one
header per cycle when it holds L + 3 credits, where L is the scheduler's
return latency in cycles after a transfer, so the reset value covers L up to
13. A scheduler with a longer return path needs a larger CREDIT_INIT, written
while ``rst_n`` is still low.


AXI4-Lite and the control clock
===============================

The AXI4-Lite slave runs on the control clock. A master clocked by ``clk``
drives and samples ``s_axi_*`` only at the rising edges of ``clk`` that end a
core cycle in which ``ctrl_phase`` is 0, which are the rising edges of the
control clock. The block's budget is 940 ps each way against the mean arrival
of its control-clock registers.

The timing models have no arcs for ``s_axi_*`` and ``irq``, because
``write_timing_model`` relates arcs to clock ports only and the control clock
is generated inside the block. The top must time these pins by its own
constraints against the budget, or flat, from the netlist and the SPEF files
of the hand-off.


Timing models
=============

Each model is written from the routed database in a session that holds one
corner only, with that corner's extracted parasitics and the functional mode.
A session with both corners would give the fast model the slow
clock-to-output and hide hold misses at the top. The mode's SDC is used
without its driving cell on ``clk``, because ``write_timing_model`` would add
that driver's delay to every arc (10.7 ps at SS) and the top already times its
own clock driver.

A top reads ``vcr_ss.lib`` for its slow corner and ``vcr_ff.lib`` for its
fast corner. The arcs are related to the rising edge at the ``clk`` pin and
include the block's clock insertion. The ``clk`` pin itself carries the
tree's earliest and latest paths. ``write_timing_model`` leaves out OCV derates
and clock uncertainty, which sign-off applies inside the block (5% on cells
and nets, 10% on the SRAM macros, 28 ps for setup and 8 ps for hold). The top
applies its own uncertainty to the checks at the block's pins.

The table below is generated by ``views/arc_table.tcl`` (``make integration-arcs``)
from the two models of the run that its caption names. A setup or hold entry is
the largest constraint over the pins and both edges. A clock-to-output entry is
the range over the pins and both edges at a load of 4 fF, interpolated in the
model's tables, which depend on the load alone.

.. model arc table, generated by views/arc_table.tcl

.. list-table:: Model arcs, fifth run, from ``make views`` on its database
   :header-rows: 1
   :widths: 30 30 20 20

   * - Pins
     - Arc, worst over the pins
     - SS
     - FF
   * - ``ig_valid``, ``ig_hdr``, ``ig_sb``
     - setup
     - 177.3 ps
     - 90.4 ps
   * -
     - hold
     - 183.8 ps
     - 135.2 ps
   * - ``eg_ready``, ``eg_credit``
     - setup
     - 139.4 ps
     - 103.5 ps
   * -
     - hold
     - 169.4 ps
     - 128.3 ps
   * - ``ig_ready``, ``ig_stop``
     - clock to output, 4 fF
     - 423.0 to 467.5 ps
     - 259.1 to 276.2 ps
   * - ``eg_valid``, ``eg_hdr``, ``eg_sb``, ``eg_vc``
     - clock to output, 4 fF
     - 388.8 to 469.6 ps
     - 240.0 to 277.8 ps
   * - ``ctrl_phase``
     - clock to output, 4 fF
     - 504.9 to 528.6 ps
     - 291.3 to 291.8 ps
   * - ``scan_in``
     - setup
     - -49.5 ps
     - -35.9 ps
   * -
     - hold
     - 205.8 ps
     - 136.0 ps
   * - ``scan_out``
     - clock to output, 4 fF
     - 438.1 to 606.8 ps
     - 260.4 to 363.3 ps
   * - ``clk``
     - clock tree path, earliest and latest rising
     - 24.8 and 300.5 ps
     - 16.2 and 194.6 ps

``scan_out[15]`` has no arc in either model.

.. end of model arc table

The latest rising clock path is the latest core flop of the clock table
without the 5% OCV derate and less the 10.7 ps of its BUFx4 driver
(326.7 / 1.05 - 10.7 = 300.4 ps at SS, within rounding of the model's
300.5 ps), and the earliest is the divider flop,
which is tapped beside the trunk buffer. The resets have setup arcs only, since they
are timed into their synchronizers alone. ``scan_en`` and ``test_mode`` have
no arcs, because the functional mode holds them at 0.

The models give the top more room than the port budgets do. At SS an ingress
input must arrive 941.2 - 177.3 = 763.9 ps after the edge at the ``clk`` pin,
and a neighbour's register clocked at the mean core-clock arrival of 272.6 ps
then has 491.3 ps for its path, against a budget of 376 ps. The difference of
about 115 ps holds the block's OCV, the clock uncertainty and the block's own slack
at sign-off. The top must not spend it, and the port budgets stay its limit.

The hold arcs show how far a neighbour's clock may lead the block's. At FF an
ingress input must hold until 135.2 ps after the edge at the pin, while a
register at the mean core-clock arrival of 176.2 ps launches 41.0 ps later. A
neighbour's clock can therefore lead that mean by 41.0 ps, plus its own
clock-to-output and wire delay and less the top's hold uncertainty, before
its ingress paths need hold repair.


Scan and test modes
===================

Every flop of the block is on one of 16 scan chains, from ``scan_in[i]`` to
``scan_out[i]``, of 609 or 610 flops each. The SRAM macros are outside the
chains. ASAP7 scan flops have only an inverted output, so a chain may invert
the pattern between its ends. Clock gates take their test enable from
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Operation. Both pins must be held at 0.
   * - shift
     - 1
     - 1
     - Scan shift at 100 MHz on ``clk``. Every flop runs on ``clk`` and the
       synchronized resets are held inactive.
   * - capture
     - 1
     - 0
     - Scan capture on ``clk``, with every flop and clock gate on its
       functional input.

In both test modes every port but ``clk`` has 3 ns each way within the 10 ns
period.
``test_mode`` selects ``clk`` at the control clock mux, whose test input is
delayed inside the block to arrive with the divider path, so the control-clock
registers land where they land in the functional mode. One load of the chains
takes 610 cycles, 6.1 us at 100 MHz. ``scan_en`` reaches every scan flop and
clock gate through a buffer tree from its pin, timed in capture mode at the
scan clock, and every scan port has a buffer at its pin.
