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

The picture shows the routed design of the first full pass: twelve table banks in two rows in the west, nine
queue macros continuing the rows east, the logic and fill in the central band, and the clock wires on M5 and M6
in orange, with the trunk rising from the `clk` pin at the middle of the south edge.

## Status

The design is **not signed off**. The first full pass (flow of commit `7b58d73`, RTL of `0e55640`, `POSTED_DEPTH`
16) went from synthesis through the clock tree, global and detailed routing, fill and GDS, and then through a
whole `signoff run signoff/vcr.toml` and the project's own checks (`make signoff`, its two parts run side by side
on the same database). The verdict was SIGNOFF FAIL: 23 checks passed, and ir, drc, slack, clocks and
electrical failed. Every miss now stands in `signoff/pending` with its figure, and `runs/full_pass.rst` records
the pass. RTL freeze is declared below.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 941.176 ps, WNS >= 0 | -15.1 ps on 1 of 22,760 endpoints (func, extracted parasitics, 5% OCV, 10% macro derate, 28 ps uncertainty) | full pass, `signoff` slack |
| hold at FF, every mode | >= 0 | -0.4 ps on 1 endpoint in func, shift and capture | full pass, `signoff` slack |
| setup in shift and capture | 10 ns | met | full pass, `signoff` slack |
| clock insertion to flops and macro pins, SS | <= 350 ps | 310.8 ps to core flops (mean 278.8), 280.3 ps to macro clock pins | full pass, `make check-clock` on the extracted design |
| insertion through the divider, SS | <= 420 ps | 300.8 ps to control flops (mean 291.6), divider clock pin at 34.6 ps | as above |
| skew over flops and macro pins | <= 80 ps | 66.6 ps at SS, 52.2 ps at FF | as above |
| skew among flops, macro advance | <= 50 ps, <= 30 ps | 61.8 ps at SS and 51.1 ps at FF among flops (missed); advance at most 4.8 ps | as above |
| clock pin slew at TT | <= 60 ps (the command's bar for ASAP7) | 66.8 ps on 4 of 10,207 clock pins (missed) | `signoff` clocks |
| throughput | >= 1,060 Mheaders/s | 1,062.5 (5,000 headers in 5,000 cycles) | `signoff` bench, test=workload |
| idle latency, accept to `eg_valid` | <= 10 cycles | 8 (non-posted, completion), 7 (posted) | test=latency |
| standard cells | about 48,000 | 53,259 at synthesis; 61,090 in the final database (tie cells included, taps and fill left out) | `make synth`, full pass |
| SLVT share | <= 35% | 14.0% (8,537 of 61,090), no SLVT sequential cell | `make check-threshold` on the final database |
| outline | 1.6:1 at 53% | core 239.76 x 149.85 um (1.600) in a 244.08 x 154.17 um die; 52.4% at synthesis, 54.5% with the floorplan's own cells | `make check-outline` |
| scan | 16 chains within one flop | 16 chains of 637 and 638 flops, every chain shifts a pattern end to end in the final netlist | `make check-scan` |
| static IR drop | 2% per rail | 4.03% on VSS (by the north queue row) and 2.71% on VDD (at a completion queue macro), missed | `signoff` ir |
| DRC, LVS, antennas | clean | 158 DRC markers in two rules (M6 maximum width, V7 enclosure) at the power grid's via stacks, on the 80 windows the deck ran (missed); LVS passes (metal traced to cell pins; the kit has no LVS deck); detailed routing ended with 0 violations and 0 antenna violations | full pass |
| electrical | Liberty and SDC limits | 116 pins over the 320 ps slew limit on the `scan_en` tree (worst 466 ps at SS), 7 scan ports without a buffer | `signoff` electrical |
| bench on RTL and netlists | every run passes | 24 of 24 runs on the synthesized and the final netlist, from three random starts and from all ones; every run on RTL | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | `signoff run --only mutants` |
| coverage | 90% lines and branches | 100% and 100%, nothing uncovered but one listed exclusion | `signoff run --only coverage` |
| four-state power-up run | no control output unknown after reset | passes; the same run without a reset fails, as it must | `make xcheck` |

## Known weaknesses

- The design review of the clock tree as built lists seven open cases (CR1 to CR7 in `doc/design_review.rst`),
  among them the skew between gated and ungated flops behind both timing misses.
- The clock wires on M5 and M6 have double spacing but the minimum width. The plan asked for double width too,
  but the kit's width table has no such width on either layer (0.024, then 0.12 um on M5; 0.032, then 0.16 um on
  M6), and the double-width rule left 5,297 rect-only violations in detailed routing (`runs/full_pass.rst`).
- The bench catches 29 of 30 mutants and 19 of 20 in control logic. One survivor sets a non-posted entry's IDO
  bit to 1 in the eligibility of a queue's next entry (`next_ok` in `rtl/vcr_order.sv`), which suggests that the
  next-entry eligibility rarely decides a grant under the type round robin, or that no bench run makes it decide
  one. The other sets the posted write of VC 4 to 1 in the scoreboard's enqueue decode.

## RTL freeze

RTL freeze is declared at commit `0e55640`, the RTL of the first full pass. From here on an RTL change needs a
reason from a report, a review case or a failing test, written in its commit message. The outline above is the
one recorded in `doc/plan.rst`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only its SIGNOFF PASS counts),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog 13, KLayout, and `rumur` (Debian package) for `make model`. Nothing from the kit is copied into the
repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` (below), with the tools it needs installed |
| `make ci` | `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint and supply checks, `signoff run --early` on the placed database, and the floorplan check on the legalized placement (about 23 minutes from an empty `build/` on 8 threads, of which coverage takes 40 s) |
| `make sim`, `make xcheck` | the testbench in Verilator, the four-state power-up run in Icarus |
| `make model` | the Murphi models of the ordering rules (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stages through fill, GDS and the final netlist; a stage reruns when the content of its inputs changes, and each saves its database |
| `make signoff` | the flow to GDS (from an empty `build/`, every stage), then `signoff run signoff/vcr.toml` with every check, mode and corner, and the project's own checks below, each with its run on a spoiled input |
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
- `runs/`: the table of runs and a record of each run that decided something
