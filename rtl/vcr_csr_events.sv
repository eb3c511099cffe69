module vcr_csr_events (
  input  logic        clk,
  input  logic        ctrl_phase,
  input  logic        ev_range,
  input  logic        ev_uncorr,
  input  logic        ev_corr,
  input  logic [11:0] ev_index,
  input  logic [7:0]  ev_syndrome,
  input  logic        queue_parity_error,
  input  logic [11:0] queue_parity_tag,
  input  logic        inject_parity_taken,
  input  logic        tbl_ack,
  input  logic        credit_load_pending,
  output logic [1:0]  range_count,
  output logic [1:0]  uncorr_count,
  output logic [1:0]  corr_count,
  output logic [1:0]  parity_count,
  output logic [2:0]  first_cause,
  output logic [11:0] first_index,
  output logic [7:0]  first_syndrome,
  output logic        inject_parity_used,
  output logic        tbl_ack_ctrl,
  output logic        credit_load_pending_ctrl
);

  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_RANGE = 3'd1;
  localparam logic [2:0] CAUSE_UNCORR = 3'd2;
  localparam logic [2:0] CAUSE_CORR = 3'd3;
  localparam logic [2:0] CAUSE_PARITY = 3'd4;

  logic [1:0]  range_partial;
  logic [1:0]  uncorr_partial;
  logic [1:0]  corr_partial;
  logic [1:0]  parity_partial;
  logic [2:0]  cause_partial;
  logic [11:0] index_partial;
  logic [7:0]  syndrome_partial;
  logic        taken_partial;

  logic [1:0]  range_total;
  logic [1:0]  uncorr_total;
  logic [1:0]  corr_total;
  logic [1:0]  parity_total;
  logic [2:0]  cause_now;
  logic [11:0] index_now;
  logic [7:0]  syndrome_now;
  logic [2:0]  cause_total;
  logic [11:0] index_total;
  logic [7:0]  syndrome_total;
  logic        taken_total;

  // event of this cycle, lowest cause first
  always_comb begin
    cause_now = CAUSE_NONE;
    index_now = ev_index;
    syndrome_now = 8'd0;
    if (ev_range) begin
      cause_now = CAUSE_RANGE;
    end
    else if (ev_uncorr) begin
      cause_now = CAUSE_UNCORR;
      syndrome_now = ev_syndrome;
    end
    else if (ev_corr) begin
      cause_now = CAUSE_CORR;
      syndrome_now = ev_syndrome;
    end
    else if (queue_parity_error) begin
      cause_now = CAUSE_PARITY;
      index_now = queue_parity_tag;
    end
  end

  // totals over the control cycle so far
  assign range_total = range_partial + {1'b0, ev_range};
  assign uncorr_total = uncorr_partial + {1'b0, ev_uncorr};
  assign corr_total = corr_partial + {1'b0, ev_corr};
  assign parity_total = parity_partial + {1'b0, queue_parity_error};
  assign taken_total = taken_partial | inject_parity_taken;

  assign cause_total = (cause_partial != CAUSE_NONE) ? cause_partial : cause_now;
  assign index_total = (cause_partial != CAUSE_NONE) ? index_partial : index_now;
  assign syndrome_total = (cause_partial != CAUSE_NONE) ? syndrome_partial : syndrome_now;

  // the outputs change only at the end of a ctrl_phase cycle, a falling edge of clk_ctrl,
  // so that no control flop samples a value launched at its own edge. none is reset,
  // because every control cycle reloads them from the inputs.
  always_ff @(posedge clk) begin
    if (ctrl_phase) begin
      range_count <= range_total;
      uncorr_count <= uncorr_total;
      corr_count <= corr_total;
      parity_count <= parity_total;
      first_cause <= cause_total;
      first_index <= index_total;
      first_syndrome <= syndrome_total;
      inject_parity_used <= taken_total;
      tbl_ack_ctrl <= tbl_ack;
      credit_load_pending_ctrl <= credit_load_pending;
      range_partial <= 2'd0;
      uncorr_partial <= 2'd0;
      corr_partial <= 2'd0;
      parity_partial <= 2'd0;
      cause_partial <= CAUSE_NONE;
      taken_partial <= 1'b0;
    end
    else begin
      range_partial <= range_total;
      uncorr_partial <= uncorr_total;
      corr_partial <= corr_total;
      parity_partial <= parity_total;
      cause_partial <= cause_total;
      taken_partial <= taken_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!ctrl_phase && cause_partial == CAUSE_NONE) begin
      index_partial <= index_now;
      syndrome_partial <= syndrome_now;
    end
  end

endmodule
