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

The picture shows the routed design of the fourth run (second pass): twelve table banks in two rows in the west, nine
queue macros continuing the rows east, the placed logic in the central band (fill, taps and decaps left out),
and the clock wires on M5 and M6 in orange, with the trunk rising from the `clk` pin at the middle of the south
edge.

## Status

**Release 1.0** is commit `c30d75b`. Both the block `vcr` and its late-kit ECO `vcr_eco` are
**signed off**. `signoff/pending` is empty, and the testbench has no pending list, since every
bench run passes.

- `make signoff` at `c30d75b` gave **SIGNOFF PASS** for `vcr` (28 checks) and for `vcr_eco`
  (29 checks), and every project check and its spoiled-input run passed. That `make` ran in a
  checkout with no uncommitted change, but its `build/` held the earlier runs' results, and it
  reused every database by digest:
  - the third full run's database (RTL freeze `7190163`, `POSTED_DEPTH` 14, flow of `fe9a363`),
    which was built from an empty `build/` (`runs/third_run.rst`);
  - the ECO's repair database, from the `make signoff` of `5d4f225`;
  - the ECO database, from the closing sessions of `make eco` at `8d6f9a6`.

  The release has not been rebuilt from an empty `build/` in one run.
- `signoff run --release` on both configurations then gave **SIGNOFF PASS**: 29 checks for
  `vcr` and 30 for `vcr_eco`, each with its figures within the recorded ones of `runs/signoff.csv`.
- `make views views-eco views-check-bad` built and checked both hand-off sets.

The late-kit ECO (`make eco`, `runs/eco.rst`) works on the signed-off database:

- It swaps 7,078 banned instances and leaves none.
- It changes 0.51% of the cells beyond the swaps (216 added, 64 resized).
- Its closing sessions take out the hold buffer that its functional hold repair had put on the
  `eg_ready` input trunk, and give the two endpoints that needed the delay a buffer of their own.

### Work toward release 1.1

The flow and the ECO at the current commit are not yet signed off; release 1.0 stays the release.
The work recovers the hold buffers at their cause and makes the ECO one sequence, so that one
`make signoff` from an empty `build/` can finish in a working session (`runs/fourth_run.rst`):

- Release 1.0's 4,939 hold buffers were classified: 4,228 sat on scan inputs fed from a flop on
  another clock gate or leaf, since the chains were stitched before the tree existed, 590 on data
  inputs from ports (the specification's 0 ps minimum input delay) and 92 on macro inputs.
- The chains are now stitched again by clock leaf after the tree, the hold margin is 9 ps, derived in
  `doc/plan.rst` (section Hold margin), hold buffers stay off near-critical functional paths (the
  endpoints get a buffer of their own), and the wide `eg_ready` selects are split by location.
- The fourth run's first pass failed equivalence on one register, which the chain script's walk to
  `scan_out` had cut off. With that fixed, its second pass (the flow of `711dfd0`) gave **SIGNOFF PASS**
  for `vcr` (28 checks), with 1,056 hold buffers and 51,015 cells (1.0: 4,939 and 54,831), setup
  +2.3 ps at SS (the ingress type paths from `ig_hdr[123]`, behind two hold buffers on that input),
  the worst `eg_ready` path at +34.9 ps (1.0: +2.6 ps), hold +2.0 ps at FF, 140.4 mW. The routed ECO
  found nothing to repair, and the frozen flow's stages summed to about 1 h 27 min on 14 threads
  (1.0: 4 h 07 min). The two passes were separate `make` runs, not one `make signoff`.
- Since that run, the near-critical list for hold repair reaches 100 ps and global route ends with a
  second functional setup session, against the hold buffers on `ig_hdr[123]`; these have not run yet.
- The late-kit ECO is now one script, `eco/eco.tcl`. Its trial on release 1.0's database stopped in its
  first detailed route on DRT-1231, and it has not yet run to the end on any database, so `vcr_eco`
  is not signed off with the current flow.

The figures below are release 1.0's frozen design's, from the third run. The ECO database's figures
follow the table.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941.176 ps, WNS >= 0 | +2.6 ps (func, `eg_ready` into the egress header register; extracted parasitics, 5% OCV, 10% macro derate, 28 ps uncertainty); the flow's own routed figure +0.3 ps | third run, `signoff` slack |
| hold, every mode, SS and FF | >= 0 | +7.4 ps (func at FF), +9.9 ps (capture and shift at FF), +16.2 ps or more at SS | third run, `signoff` slack |
| setup in shift and capture | 10 ns | +6,274 ps or more | third run, `signoff` slack |
| clock insertion to flops and macro pins, SS, with OCV | <= 350 ps | 328.4 ps to core flops (mean 303.9), 294.1 ps to macro clock pins | third run, `make check-clock` on the extracted design |
| insertion through the divider, SS | <= 420 ps | 311.4 ps to control flops (mean 303.8), divider clock pin at 38.3 ps | as above |
| skew over flops and macro pins, SS and FF | <= 80 ps | 62.7 ps at SS, 47.5 ps at FF; design budgets: macro advance 8.7 ps (30), skew among flops 54.0 ps at SS (50, over) and 41.3 ps at FF | as above |
| clock pin slew at TT | <= 60 ps (the command's bar for ASAP7) | met on every clock pin | third run, `signoff` clocks |
| throughput | >= 1,060 Mheaders/s | 1,062.5 (5,000 headers in 5,000 cycles) | `signoff` bench, test=workload |
| idle latency, accept to `eg_valid` | <= 10 cycles | 8 (non-posted, completion), 7 (posted) | test=latency |
| standard cells | about 48,000 placed (size check's ceiling 96,000) | 48,412 at synthesis, 48,383 placed, 49,887 with the tree, 54,831 in the final database (4,939 hold buffers) | third run, `make cell-counts` |
| SLVT share | <= 35% | 13.1% (7,206 of 54,831), no SLVT sequential cell | third run, `make check-threshold` on the final database |
| outline | 1.6:1 at 53% +- 1 entering placement | core 239.76 x 149.85 um (1.600) in a 244.08 x 154.17 um die; 52.7% entering placement (50.6% at synthesis) | `make check-outline` |
| scan | 16 chains within one flop | 16 chains of 609 and 610 flops, 9,759 flops shifted | third run, `make check-scan` |
| static IR drop | 2% per rail | 1.33% on VDD (9.3 mV), 1.35% on VSS (9.5 mV) | third run, `signoff` ir |
| DRC, LVS, antennas | no class beyond a stock block's | 0 markers in judged rules on the 80 windows the deck ran; LVS passes (metal traced to cell pins; the kit has no LVS deck); 0 router and 0 antenna violations | third run, `signoff` drc, lvs, routing |
| electrical | Liberty and SDC limits | met in every mode and corner, every port buffered | third run, `signoff` electrical |
| bench on RTL and netlists | every run passes | 24 of 24 runs on the synthesized and the final netlist | third run, `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | third run, `signoff` mutants |
| coverage | 90% lines and branches | 100% and 100%, nothing uncovered but one listed exclusion | third run, `signoff` coverage |
| power, sustained workload | (reported) | 140.7 mW at TT (116.8 mW of it the macros' stated figures, so an estimate) | third run, `signoff` power |

Late-kit ECO database (`vcr_eco`), from the `make signoff` of `c30d75b`:

| target | specification | measured | run |
|---|---|---|---|
| banned instances | none | 0 (7,078 swapped) | `make check-eco` |
| cells changed beyond the swaps | under 6% | 0.51% of 54,831 (216 added, 0 removed, 64 resized); 13.37% with the swaps | `make check-eco`; `signoff` goals |
| frozen outline, pins, macros, logic, clock tree | unchanged | 0 changes | `signoff` frozen |
| core clock, setup at SS, late kit | WNS >= 0 | +3.4 ps (func, `u_ftable.read_word[3]` to `u_map.ev_uncorr`) | `signoff` slack |
| hold, every mode, SS and FF | >= 0 | +9.6 ps (shift and capture at SS, `scan_in[3]`), +10.0 ps at FF | `signoff` slack |
| clock insertion, SS, with OCV | <= 350 ps, <= 420 ps through the divider | 342.3 ps to core flops, 318.7 ps to control flops, 306.6 ps to macro pins | `make check-clock` on the ECO database |
| skew over flops and macro pins | <= 80 ps | 64.8 ps at SS, 54.8 ps at FF; among flops 56.8 ps at SS and 54.8 ps at FF (design budget 50, over) | as above |
| SLVT share, SLVT sequential cells | <= 35%, none | 13.2% (7,250 of 55,047), 0 | `make check-threshold` |
| static IR drop | 2% per rail | 1.35% on VSS (9.5 mV), 1.33% on VDD | `signoff` ir |
| DRC, LVS, routing, electrical | as for `vcr` | 0 markers in judged rules on the 80 windows the deck ran (258 rules), LVS passes, 0 router violations, 0 slew or capacitance violation | `signoff` drc, lvs, routing, electrical |
| power, sustained workload | (reported) | 141.6 mW at TT (116.8 mW of it the macros' stated figures, so an estimate) | `signoff` power |

## Known weaknesses

- In release 1.0, setup at SS has 2.6 ps of margin, on the `eg_ready` input path. That path still carries a hold buffer that
  the capture-mode session put in at global route (`hold10794`), which that session cannot see is
  setup-critical in the functional mode; the routed ECO's setup guard covers only its own sessions. The same
  port drives a net of 104 loads from one BUFx24 (`place7316`), which the design repair leaves as one wire, as
  it has no fanout limit. In the second run a reroute of that net gave 331.2 ps of slew and -44.8 ps of
  setup (`runs/second_run.rst`); in the third it has 173 ps of setup margin at FF and meets the slew limit.
  The flow at the current commit keeps hold buffers off such paths and splits that net by location.
- Hold buffers. Release 1.0's final database holds 4,939, most of them lifting endpoints that already met hold up to the
  flow's 10 ps margin. In the second run the capture-mode session at global route took 2 h 14 min on 8
  threads for 3,208 buffers, since on the incremental global routes every buffer reroutes its nets before the
  next one is chosen (one endpoint every 2.7 s). The global-route hold sessions now repair on placement
  estimates first and then, on the routes, only what is left under the margin: in the third run the
  capture session put in 4,232 buffers on the estimates and 444 on the routes, the functional session then
  found nothing to repair, and the whole global-route stage took 35 minutes. The global-route sessions put
  in 4,676 buffers, against 4,436 in the second run. The fourth run's first pass ended with 1,048.
- The router stops with DRT-1231 (no access point) on pins that an incremental route did not touch. The
  routed ECO then routes that instance's nets again and repeats the route, which in the third run cost two
  extra router passes, about an hour of the routed ECO's 1 h 58 min. The whole flow took 4 h 8 min on eight
  threads. From an empty `build/`, `make signoff` would take about nine hours: the flow, then the ECO's
  repair sessions (about 5 h on eight threads in the run of `5d4f225`, 08:36 to 13:30) and its closing
  sessions (49 min at `8d6f9a6`), beside the frozen design's sign-off. It is more than one working
  session, and this sum of separate runs has not been timed as one run.
- Skew among flops is 54.0 ps at SS after routing, over the design's own 50 ps budget (the specification's
  80 ps over flops and macros holds, at 62.7 ps).
- Under the type round robin the posted-header compare in the next-entry eligibility (`next_ok` in
  `rtl/vcr_order.sv`) never decides a grant, so it serves no output (design review, "Mutant survivors"). Both
  mutant survivors are shown there to change no output. The RTL is frozen with it.
- The clock wires on M5 and M6 have double spacing but the minimum width, because the kit's width table has no
  double width on either layer (0.024, then 0.12 um on M5; 0.032, then 0.16 um on M6).
- Release 1.0's late-kit ECO meets setup at SS by 3.4 ps. The `eg_ready` enable net of 104 loads is still one net from
  one BUFx24. The ECO's repair sessions (`eco/repair.tcl`) time the nets that they change on wire load
  models, since they have no placement estimate (EST-0027 in their logs). Their second setup session
  estimated +3.1 ps and read -18.0 ps once routed. The closing sessions (`eco/close.tcl`) estimate changed
  nets on placement and read every other net on its extracted wires. `eco/repair.tcl` is left as it ran,
  since changing it would rerun the whole ECO (about 3.5 h). Both scripts are replaced by `eco/eco.tcl` at the
  current commit and stay at `c30d75b`.
- Release 1.0's ECO functional hold session at FF repairs hold on the driver's net, so one buffer put in for two
  short paths slowed every path behind it. The setup guard covers the test modes' sessions only. The closing
  sessions undo this case and buffer the endpoints instead. The repair sessions themselves still work the
  old way.
- In the ECO database, skew among flops is 56.8 ps at SS and 54.8 ps at FF, over the design's 50 ps
  budget. At FF the latest macro clock pin is 1.4 ps after the flops' mean, against the design's
  budget of 0. The specification's limits (80 ps, 350 ps) are met.
- Every incremental detailed route walks the whole die, however few nets changed, and after thousands
  of swapped cells it stops on DRT-1231 on pins of nets that it was not asked to route. This sets the
  late-kit ECO's run time, which has not yet been measured to the end with `eco/eco.tcl`.
- `eco/eco.tcl` and `flow/route_eco.tcl` each have their own routing and DRT-1231 steps, so that a change
  to the ECO does not rerun the frozen flow.

## RTL freeze

RTL freeze is declared at commit `7190163` (`POSTED_DEPTH` 14, the value within 12 to 16 nearest the planned
size). From here on an RTL change needs a reason from a report, a review case or a failing test, written in its
commit message. The outline is the one recorded in `doc/plan.rst`.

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
