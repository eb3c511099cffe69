include = "signoff/vcr.limits.toml"
design = "design.json"
patience = 4

# the frozen database, the ECO's own and the late kit's extraction rules, all made by make eco
[vars]
frozen = "build/flow/results/asap7/vcr/base"
eco = "build/eco/results/asap7/vcr/base"
tech = "build/eco/tech"

[files]
synth = "$frozen/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# cells are swapped, resized and added, and new and changed cells move in legalization, so
# netlist and placement are not kept
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# late kit: wire capacitance 12% up on M1 to M7 in the extraction rules

[[corner]]
name = "SS"
role = "slow"
rcx = "$tech/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$tech/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$tech/rcx_patterns.rules"

# modes

[[mode]]
name = "func"
sdc = ["constraints/vcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcr_shift.sdc"]

# scan capture at the shift clock's rate, where the control clock is taken from the clock mux's test input
[[mode]]
name = "capture"
sdc = ["constraints/vcr_capture.sdc"]

[[timing.clock]]
name = ["clk_scan"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ECO targets
# No banned instance is left, and beyond the swaps under 6% of the standard cells are added,
# removed or resized. The command has no figure for either, so make check-eco holds both. The
# share of cells changed with the swaps is recorded here.

[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized) / placed_cells * 100.0"

# memories

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis; functional mode holds scan_en and test_mode at 0"

# constant outputs

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), never EXOKAY or DECERR, so bit 0 of both responses is always 0"

# resets and static inputs

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous at the boundary and pass three-flop synchronizers on their own domain's clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctrl_rst_n"]
modes = ["capture"]
reason = "in capture the same reset pins reach the first stages of the same synchronizers, clocked by clk_scan; the synchronized resets are held inactive in test mode"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# coverage exclusions

[[coverage.exclude]]
module = "vcr_csr"
text = ["else if (!tbl_ack_ctrl) begin"]
reason = "TABLE_ISSUE is entered no earlier than three control cycles after tbl_req last fell, because the previous response must be given and a new write accepted first, and a control reset holds tbl_req low throughout. tbl_ack falls one core cycle after tbl_req and is sampled into tbl_ack_ctrl every control cycle, so tbl_ack_ctrl is always 0 in TABLE_ISSUE and the implicit else, in which TABLE_ISSUE would wait for it to fall, never runs"
