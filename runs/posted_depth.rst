Posted depth
============

The planned size is about 48,000 placed standard cells, and the posted depth P of the scoreboard is the knob
that moves it most. The full design was synthesized at three depths on the same RTL and flow.

.. list-table::
   :header-rows: 1

   * - P
     - cells at synthesis
     - standard-cell area (um2)
     - placed standard cells
     - utilization of the fixed core
   * - 16
     - 53,259
     - 7,858
     - 52,338
     - 52.4%
   * - 15
     - 49,658
     -
     - not placed
     -
   * - 14
     - 48,433
     - 7,233
     - 47,382
     - 50.6%

P = 14 placed with setup met at the slow corner (WNS +10.7 ps, TNS 0, hold -8.2 ps before the tree) and every
floorplan rule held but one::

   FAIL utilization: 50.6% of the core at synthesis (7233 um2 cells, 10955 um2 macros), target 53%
   PASS keep_out: no cell within 1 um of a macro
   PASS scan_chains: 16 chains hold all 9759 flops, lengths 609 to 610

The core was sized at 53% from the first full synthesis, and its width is also what the north macro row needs:
six banks and six queue macros with their 14 um pin channels span 234.5 um. A 53% core at 1.6:1 for the P = 14
netlist would be 234.3 um wide, so the row would not fit without narrower pin channels. P therefore stays at 16,
which fills the core to 52.4% and places 52,338 cells, 9% over the estimate. Most of the excess is the
scoreboard's head-and-next selection and its 32 x P tag compares.

Not tried: P = 15 through placement, and narrower pin channels with P = 14.
