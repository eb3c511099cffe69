# Jubbah-VCR

Jubbah-VCR is the virtual-channel and traffic-class remap stage that sits behind one x16 Gen5 port of a
multi-host PCIe switch. Every core cycle it takes one TLP header with its sideband from the receive transaction
layer, looks up the source function in a 3,072-entry table held in twelve SEC-DED protected SRAM banks, maps the
traffic class to one of eight egress VCs, applies the function's relaxed- and ID-based-ordering policy, and queues
the header by VC and type in nine 1R1W macros. A passing-rule scoreboard decides which non-posted and completion
heads may pass the posted headers of their VC, and an egress arbiter hands one header per cycle to the crossbar
scheduler under per-VC credits. An AXI4-Lite slave loads the tables. The block is implemented flat on ASAP7 at
1.0625 GHz with OpenROAD-flow-scripts and the project's own Tcl.

![routed design](runs/vcr_routed.png)

The picture shows the routed design of the fifth run: twelve table banks in two rows in the west, nine queue
macros continuing the rows east, the placed logic in the central band (fill, taps and decaps left out), and the
clock wires on M5 and M6 in orange, with the trunk rising from the `clk` pin at the middle of the south edge.

## Status

The design at commit `ab8542c` is **signed off**: `signoff run` gave **SIGNOFF PASS** for the block `vcr`
(28 checks) and for its late-kit ECO `vcr_eco` (29 checks), and every project check and its
spoiled-input run passed. The figures below are that run's, the fifth run (`runs/fifth_run.rst`).

- It was built in one session from an empty `build/`, as separate `make` calls: `make final` (1 h 36 min),
  then `make eco` beside `make signoff-vcr`, then `make signoff-eco`. The ECO's second round stopped on
  EST-0104 in that `make eco`, and after the fix (`ab8542c`) it was run by hand on the first round's
  database with the sessions and arguments that `mk/eco.mk` gives (`runs/fifth_run.rst`). It was not
  one `make signoff`. A later `make` of the ECO at `ab8542c` in a separate build folder, on the same
  frozen database, repeated the first round exactly and ran the second round's repair session without
  the stop, with the same figures; it then routed 33 nets with 0 violations and ended with every mode met (setup
  +11.2 ps at SS, hold +8.0 ps at FF), so `make eco` at `ab8542c` runs both rounds in one call.
- `make views views-eco views-check-bad` built and checked both hand-off sets. The SDC views name the
  same port reference registers as sign-off in all three modes.
- `signoff run --release` then gave **SIGNOFF PASS** on both: 29 checks for `vcr` and 30 for `vcr_eco`.

Since release 1.0 the RTL repairs `ig_stop` (`4c3ceb7`), which rose one header late: a sender whose
`ig_valid` register is set from the previous cycle's `ig_stop`, as the integration notes allow, got 15
posted headers accepted for 14 places, and the last one then blocked every type in MAP. The flow's
sessions and the SDC views also read the parasitics before a mode's constraints (`7872f21`, `e227882`),
so that port budgets count from the clock pin that sign-off uses.

**Release 1.0** (`c30d75b`) is the previous release. It was signed off, but it carries that `ig_stop`
fault, and its two databases were built in separate runs and joined by digest. The aims set for a
release 1.1 (one `make signoff` from an empty `build/` within five and a half hours, with both
sign-offs) are not yet shown, so no release number is given to this commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941.176 ps, WNS >= 0 | +16.1 ps (func, `u_ftable.read_word[47]` to `u_map.ev_uncorr`; extracted parasitics, 5% OCV, 10% macro derate, 28 ps uncertainty) | fifth run, `signoff` slack |
| hold, every mode, SS and FF | >= 0 | +2.1 ps (shift and capture at FF, `scan_in[7]` to a scoreboard scan input), +2.3 ps (func at FF), +6.4 ps or more at SS | fifth run, `signoff` slack |
| setup in shift and capture | 10 ns | +6,281 ps or more | fifth run, `signoff` slack |
| clock insertion to flops and macro pins, SS, with OCV | <= 350 ps | 326.7 ps to core flops (mean 294.7), 289.5 ps to macro clock pins | fifth run, `make check-clock` on the extracted design |
| insertion through the divider, SS | <= 420 ps | 310.0 ps to control flops (mean 298.4), divider clock pin at 37.6 ps | as above |
| skew over flops and macro pins, SS and FF | <= 80 ps | 61.8 ps at SS, 40.4 ps at FF; design budgets: macro advance -1.3 ps (30), skew among flops 61.8 ps at SS (50, over) and 40.4 ps at FF | as above |
| clock pin slew at TT | <= 60 ps (the command's bar for ASAP7) | 41.4 ps, met on every clock pin | fifth run, `signoff` clocks |
| port register skew | the command's bar | 25.8 ps of 47.1 (`clk_core`), 10.4 ps of 94.1 (`clk_ctrl`) at SS | fifth run, `signoff` clocks |
| throughput | >= 1,060 Mheaders/s | 1,062.5 (5,000 headers in 5,000 cycles) | `signoff` bench, test=workload |
| idle latency, accept to `eg_valid` | <= 10 cycles | 8 (non-posted, completion), 7 (posted) | test=latency |
| standard cells | about 48,000 placed (size check's ceiling 96,000) | 48,757 at synthesis, 48,598 placed, 49,928 with the tree, 51,014 in the final database (1,063 hold buffers) | fifth run, `make cell-counts` |
| SLVT share | <= 35% | 15.3% (7,821 of 51,014), no SLVT sequential cell | fifth run, `make check-threshold` |
| outline | 1.6:1 at 53% +- 1 entering placement | core 239.76 x 149.85 um (1.600) in a 244.08 x 154.17 um die; 52.8% entering placement | fifth run, `make check-outline` |
| scan | 16 chains within one flop | 16 chains of 609 and 610 flops, 9,759 flops shifted | fifth run, `make check-scan` |
| static IR drop | 2% per rail | 1.35% on VSS (9.5 mV), 1.33% on VDD (9.3 mV) | fifth run, `signoff` ir |
| DRC, LVS, antennas | no class beyond a stock block's | 0 markers in judged rules (258 rules run); LVS passes (metal traced to cell pins; the kit has no LVS deck); 0 router violations; the kit has no antenna rules | fifth run, `signoff` drc, lvs, routing |
| electrical | Liberty and SDC limits | met in every mode and corner, every port buffered | fifth run, `signoff` electrical |
| bench on RTL and netlists | every run passes | 12 of 12 runs on RTL, 24 of 24 on the synthesized and the final netlist | fifth run, `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | fifth run, `signoff` mutants |
| coverage | 90% lines and branches | 100% and 100%, nothing uncovered but one listed exclusion | fifth run, `signoff` coverage |
| power, sustained workload | (reported) | 139.5 mW at TT (116.8 mW of it the macros' stated figures, so an estimate) | fifth run, `signoff` power |

Late-kit ECO database (`vcr_eco`), fifth run:

| target | specification | measured | run |
|---|---|---|---|
| banned instances | none | 0 (3,135 swapped) | `make check-eco` |
| cells changed beyond the swaps | under 6% | 0.28% of 51,014 (114 added, 0 removed, 27 resized); 6.41% with the swaps | `make check-eco`; `signoff` goals |
| frozen outline, pins, macros, logic, clock tree | unchanged | 0 changes | `signoff` frozen |
| core clock, setup at SS, late kit | WNS >= 0 | +11.2 ps (func, `u_map.map_entry[3]` to the clock gate `_85535__6`) | `signoff` slack |
| hold, every mode, SS and FF | >= 0 | +8.0 ps at FF (a table bank's write data input), +14.0 ps or more at SS | `signoff` slack |
| clock insertion, SS, with OCV | <= 350 ps, <= 420 ps through the divider | 338.8 ps to core flops, 316.8 ps to control flops, 299.3 ps to macro pins | `make check-clock` on the ECO database |
| skew over flops and macro pins | <= 80 ps | 64.8 ps at SS, 45.7 ps at FF; among flops 64.8 ps at SS (design budget 50, over) and 45.7 ps at FF | as above |
| SLVT share, SLVT sequential cells | <= 35%, none | 15.3% (7,823 of 51,128), 0 | `make check-threshold` |
| static IR drop | 2% per rail | 1.36% on VSS (9.5 mV), 1.33% on VDD | `signoff` ir |
| DRC, LVS, routing, electrical | as for `vcr` | 0 markers in judged rules (258 rules run), LVS passes, 0 router violations, 0 slew or capacitance violation | `signoff` drc, lvs, routing, electrical |
| power, sustained workload | (reported) | 140.3 mW at TT (116.8 mW of it the macros' stated figures, so an estimate) | `signoff` power |

## Known weaknesses

- Skew among flops is 61.8 ps at SS after routing, over the design's own 50 ps budget (the specification's
  80 ps over flops and macros holds). The ECO database has 64.8 ps at SS.
- Hold at FF has 2.1 ps of margin, on a `scan_in` path to a scoreboard scan input. The flow's last
  repair on the routed design only lifts endpoints under 2 ps.
- The global-route setup sessions read -47.6 ps at SS on two queue-parity paths that the placement
  estimate read at +108 ps and the routed design at over +16 ps, so their repairs follow a pessimistic
  estimate there.
- The flow's shift-mode sessions time no register behind a clock gate, since OpenSTA passes no clock
  through an ICG whose SE is held at 1. Sign-off drops that arc condition and times them, and the
  shift-mode SDC view is written the same way. Shift paths into gated registers are therefore repaired
  for hold only through the capture mode, which times the same scan inputs.
- Under the type round robin the posted-header compare in the next-entry eligibility (`next_ok` in
  `rtl/vcr_order.sv`) never decides a grant, so it serves no output (design review, "Mutant survivors").
  Both mutant survivors are shown there to change no output.
- The clock wires on M5 and M6 have double spacing but the minimum width, because the kit's width table has
  no double width on either layer (0.024, then 0.12 um on M5; 0.032, then 0.16 um on M6).
- The late-kit ECO routes every signal net again after its swaps (43.5 minutes on 14 threads in the
  fifth run, partly beside a sign-off run), since incremental routes of some 5,000 changed nets stopped
  on DRT-1231 at pins that they were not asked to route and did not converge (fourth run). A second
  round, where needed, routes incrementally, and that walks the whole die however few nets changed
  (21.5 minutes for 33 nets in the fifth run).
- `eco/eco.tcl` and `flow/route_eco.tcl` each have their own routing and DRT-1231 steps, so that a change
  to the ECO does not rerun the frozen flow.

## RTL freeze

RTL freeze is declared at commit `7190163` (`POSTED_DEPTH` 14, the value within 12 to 16 nearest the planned
size). From here on an RTL change needs a reason from a report, a review case or a failing test, written in its
commit message. The one change since is the `ig_stop` compare (`4c3ceb7`), for the registered sender that
overfilled a blocked queue in the new backpressure test. The outline is the one recorded in `doc/plan.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package) for `make model`. Nothing from the kit is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (below), with the tools it needs installed |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check on the legalized placement (21 minutes from an empty `build/` on 8 threads) |
| `make sim`, `make xcheck` | the testbench in Verilator, the four-state power-up run in Icarus |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages through fill, GDS and the final netlist; a stage reruns when the content of its inputs changes, and each saves its database. `make route` ends with the routed ECO, which repairs every mode at SS and FF on the extracted wires |
| `make cell-counts` | the standard cells of every stage's database, with the buffers, hold buffers and clock cells added |
| `make views`, `make views-eco`, `make views-check-bad` | the hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of each mode) of the signed-off and of the ECO database, their check, and the check on a set with a view missing, which must fail |
| `make signoff` | the flow to GDS (from an empty `build/`, every stage), then the late-kit ECO alone, then side by side `signoff run signoff/vcr.toml` and `signoff run signoff/vcr_eco.toml` with every check, mode and corner, each followed by the project's own checks below, each with its run on a spoiled input. It succeeds only when both give SIGNOFF PASS |
| `make eco`, `make check-eco`, `make check-eco-bad` | the late-kit ECO on the flow's final database: banned-cell list and scaled RC by script, then `eco/eco.tcl` one mode and corner a session (swaps and setup at SS, hold at FF and SS, reports), fill, netlist, SPEF and GDS under `build/eco`; the count of banned instances and changed cells against the frozen database, and the same on a spoiled copy, which must fail |
| `make check-scan`, `make check-scan-bad` | a pattern shifted through every scan chain of the final netlist in Icarus, and the same on a netlist with one cut scan input, which must fail |
| `make check-clock`, `make check-clock-bad` | insertion and skew over flops and macro clock pins at SS and FF, one corner a session, and the same on a spoiled tree |
| `make check-threshold`, `make check-outline` (each with `-bad`) | the SLVT share of cells, and the utilization and aspect of the outline |
| `make layout-picture`, `make layout-picture-routed` | small pictures of the placed and the routed design |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan rules on the placed design, and the same check on a spoiled copy, which must fail |

`build/` holds every result. It may be a link to a folder elsewhere.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/models.rst`: the ordering models
- `doc/design_review.rst`: the review cases and what covers each
- `doc/integration.rst`: pins, supplies, clock tap, resets, timing models and test modes for the chip team
- `runs/`: the table of runs and a record of each run that decided something
