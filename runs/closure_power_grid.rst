Closure: power grid
===================

The first full pass failed ``ir`` (4.03% on VSS, 2.71% on VDD, against 2% a rail) and ``drc`` (142 markers
of M6.W.2 and 16 of V7.M7.EN.1).

Cause
-----

The drop map of that run (``ir/VSS.voltage.csv``, read by region) put every cell of the south-west and the
band within 10 mV, and the worst drops at the queue macros and the cells beside them: VSS by the north row
(six queue macros, worst 28.2 mV at ``clk_macro_buf_4``, 196.0, 150.1), VDD by the south row (three queue
macros, worst 19.0 mV at ``u_queue.bank_gen[2].slice_gen[1]``). Grouped in 20 um columns, VSS exceeded
23 mV only for x >= 140 um, where the queue macros stand::

   VSS max drop by 20 um column (mV): 0:9.4 20:9.4 40:5.9 60:9.9 80:5.1 100:8.3 120:8.7 140:28.0 160:25.5
                                      180:28.2 200:27.5 220:27.8 240:23.4

A queue macro draws 2.1 mA (1.5 mW at 0.7 V) through M4 pins 8.36 um long, which the 5.4 um pitch of the
0.12 um M5 straps crossed once or twice per net. The current then climbed to M8 only through the M5-to-M8
via stacks at the M8 crossings, 10.8 um apart per net, so it ran along M5 at 3.9 ohm/um. VSS peaked by the
north row and VDD by the south row. The two rows are mirrored, and whether a net's straps cross a macro
once or twice depends on the macro's position and orientation, which likely explains the split. That was
not traced strap by strap. The same via stacks caused both DRC rules: their M6
landing, as wide as the 1.6 um M8 strap, exceeds the 640 nm M6 maximum width, and their M7 landing gives V7
too little enclosure.

Fix
---

The grid (``flow/pdn.tcl``) joins neighbouring layers only. M7 straps of 0.544 um at a 5.4 um pitch per net
take the M5 and M6 mesh to M8 with plain via arrays, M8 goes from 21.6 to 10.8 um per net, and the macro
grid adds M5 straps at 1.08 um over every macro, eight crossings per net on a queue macro. The derivation
is in the specification, section "Floorplan".

Figures
-------

Before sign-off, each candidate was judged with OpenROAD's own analysis on the first pass's placement and
power (the grid ripped up and built again, pins as sources), which read lower than ``signoff`` by about a
tenth:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - first pass (``signoff`` ir)
     - 2.71%
     - 4.03%
   * - first pass (own analysis)
     - 2.45%
     - 3.53%
   * - M7 straps at 10.8 um, M8 at 10.8 um
     - 2.03%
     - 2.09%
   * - and M5 at 1.08 um over the macros
     - 1.38%
     - 1.43%
   * - and M7 at 5.4 um (chosen)
     - 1.20%
     - 1.18%
   * - and M5 at 0.216 um (not taken, M5 is a signal layer)
     - 1.10%
     - 1.08%
   * - chosen grid, closure run (``signoff`` ir, its own placement and power)
     - 1.33% (9.3 mV)
     - 1.36% (9.5 mV)

In the closure run ``signoff`` drc found no marker in M6.W.2, V7.M7.EN.1 or any other judged rule on the 80
windows the deck ran, and the floorplan check now expects straps on M5 to M9. The worse rail leaves 0.64
points of the 2%. The late kit's 12% heavier wires raise only the switching power, 9.5 of the 139.7 mW in
this run, so they add under 1% to the current and about 0.01 points to the drop.
