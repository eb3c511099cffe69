module vcr_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic ctrl_rst_n,
  input  logic test_mode,
  output logic clk_ctrl,
  output logic ctrl_phase,
  output logic core_rst,
  output logic core_rst_early,
  output logic ctrl_rst,
  output logic ctrl_rst_early,
  output logic ctrl_in_reset,
  output logic core_in_reset
);

  logic core_rst_n_sync;
  logic core_rst_q;
  logic ctrl_rst_n_core_sync;
  logic ctrl_rst_n_core_last;
  logic divider_clear;
  logic divider_q;
  logic ctrl_rst_n_sync;
  logic ctrl_rst_q;
  logic core_rst_seen;

  // core reset
  vcr_lib_sync u_core_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_q <= ~core_rst_n_sync;
  end

  assign core_rst = core_rst_q & ~test_mode;
  assign core_rst_early = (core_rst_q | ~core_rst_n_sync) & ~test_mode;

  // divider and its clear
  vcr_lib_sync u_ctrl_rst_core_sync (
    .clk (clk),
    .d   (ctrl_rst_n),
    .q   (ctrl_rst_n_core_sync)
  );

  always_ff @(posedge clk) begin
    ctrl_rst_n_core_last <= ctrl_rst_n_core_sync;
  end

  assign divider_clear = ctrl_rst_n_core_last & ~ctrl_rst_n_core_sync & ~test_mode;

  always_ff @(posedge clk) begin
    divider_q <= ~(divider_q | divider_clear);
  end

  vcr_lib_clock_mux u_clock_mux (
    .clk_func    (divider_q),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (clk_ctrl)
  );

  // the phase flop takes the divider's next state, with test_mode in its function so that
  // synthesis cannot merge the two flops and the divider drives only the clock mux
  always_ff @(posedge clk) begin
    ctrl_phase <= test_mode | ~(divider_q | divider_clear);
  end

  // control reset
  vcr_lib_sync u_ctrl_rst_sync (
    .clk (clk_ctrl),
    .d   (ctrl_rst_n),
    .q   (ctrl_rst_n_sync)
  );

  always_ff @(posedge clk_ctrl) begin
    ctrl_rst_q <= ~ctrl_rst_n_sync;
  end

  assign ctrl_rst = ctrl_rst_q & ~test_mode;
  assign ctrl_rst_early = (ctrl_rst_q | ~ctrl_rst_n_sync) & ~test_mode;

  // reset status across domains
  always_ff @(posedge clk) begin
    ctrl_in_reset <= ctrl_rst;
  end

  // core_in_reset changes only at falling edges of clk_ctrl and keeps any core reset seen
  // since its last update, so that even a one-cycle reset reaches the control domain.
  always_ff @(posedge clk) begin
    if (ctrl_phase) begin
      core_rst_seen <= 1'b0;
      core_in_reset <= core_rst_seen | core_rst;
    end
    else begin
      core_rst_seen <= core_rst_seen | core_rst;
    end
  end

endmodule
