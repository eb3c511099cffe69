# Jubbah-VCR

Jubbah-VCR is the virtual-channel and traffic-class remap stage that sits behind one x16 Gen5 port of a
multi-host PCIe switch. Every core cycle it takes one TLP header with its sideband from the receive transaction
layer, looks up the source function in a 3,072-entry table held in twelve SEC-DED protected SRAM banks, maps the
traffic class to one of eight egress VCs, applies the function's relaxed- and ID-based-ordering policy, and queues
the header by VC and type in nine 1R1W macros. A passing-rule scoreboard decides which non-posted and completion
heads may pass the posted headers of their VC, and an egress arbiter hands one header per cycle to the crossbar
scheduler under per-VC credits. An AXI4-Lite slave loads the tables. The block is implemented flat on ASAP7 at
1.0625 GHz with OpenROAD-flow-scripts and the project's own Tcl.

![placed design](runs/vcr_placed.png)

The picture shows the placed design of the trial netlist (twelve table banks in two rows in the west, nine queue
macros continuing the rows east, the logic in the central band).

## Status

The design is **not signed off**. The RTL, its testbench, the ordering models, the constraints and the flow through
placement exist and run. The clock tree, routing, GDS and a whole `signoff` run have not been done yet. RTL freeze
has not been declared. Flow figures come from the placement of commit `1905bef` (`POSTED_DEPTH` 16, the same RTL
and flow as now), bench and mutant figures from the last commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (func) | 941.176 ps, WNS >= 0 | +10.6 ps at placement (ideal clocks, placement parasitics, 5% OCV, 10% macro derate, 28 ps uncertainty) | `make place`, `3_place_vcr_func.rpt` |
| setup in shift and capture | 10 ns | met (+6,286 ps) | `make place-timing` |
| hold at placement (before the tree and hold repair) | >= 0 | -7.6 ps func and capture, +0.7 ps shift | `make place-timing` |
| throughput | >= 1,060 Mheaders/s | 1,062.5 (5,000 headers in 5,000 cycles) | `signoff run --only bench`, test=workload |
| idle latency, accept to `eg_valid` | <= 10 cycles | 8 (non-posted, completion), 7 (posted) | test=latency |
| standard cells | about 48,000 | 53,259 at synthesis, 52,338 placed without taps (`POSTED_DEPTH` 16; at 14, 47,382 placed but only 50.6% of the core, see `runs/posted_depth.rst`) | `make synth`, `make place` |
| SLVT share | <= 35% | 15.8% of placed cells, no SLVT sequential cell | `3_5_threshold.rpt` |
| outline | 1.6:1 at 53% | core 239.76 x 149.85 um (1.6:1) in a 244.08 x 154.17 um die, sized at 53% from the first full synthesis; 52.4% with the current netlist, 54.7% placed with taps | `make floorplan`, `make check-floorplan` |
| scan | 16 chains within one flop | 16 chains of 637 and 638 flops | `3_3_scan_chains.rpt` |
| clock insertion and skew | 350 ps, 420 ps through the divider, 80 ps | not built yet | |
| static IR drop | 2% per rail | not run yet | |
| bench on RTL | every run passes | 12 of 12 | `signoff run --only lock,design,bench` |
| mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30, exactly at the bar), 85% (17 of 20) | `signoff run --only mutants` |
| coverage | 90% lines and branches | not run yet | |
| four-state power-up run | no control output unknown after reset | passes, with `ctrl_rst_n` high for five cycles before its first assertion as the interface specification requires; the same run without a reset fails, as it must | `make xcheck` |

Open items with their figures stand in `signoff/pending` and `tb/pending`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package) for `make model`. Nothing from the kit is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (below), with the tools it needs installed |
| `make ci` | `signoff run --only lock,design,bench,mutants`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check on the legalized placement (about 22 minutes from an empty `build/` on 8 threads) |
| `make sim`, `make xcheck` | the testbench in Verilator, the four-state power-up run in Icarus |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; a stage reruns when the content of its inputs changes |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan rules on the placed design, and the same check on a spoiled copy, which must fail |

`build/` holds every result. It may be a link to a folder elsewhere.

## Documents

- `doc/plan.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome of every conflict
- `doc/models.rst`: the ordering models
- `doc/design_review.rst`: the review cases and what covers each
- `runs/`: the table of runs and a record of each run that decided something
