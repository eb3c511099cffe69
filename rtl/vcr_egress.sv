module vcr_egress (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             ctrl_in_reset,
  input  logic [7:0][7:0]  credit_init,
  input  logic [23:0]      head_eligible,
  output logic [23:0]      grant,
  input  logic [127:0]     read_hdr,
  input  logic [31:0]      read_sb,
  output logic             credit_load_pending,
  output logic             eg_valid,
  output logic [127:0]     eg_hdr,
  output logic [31:0]      eg_sb,
  output logic [2:0]       eg_vc,
  input  logic             eg_ready,
  input  logic [15:0]      eg_credit
);

  typedef struct packed {
    logic [2:0]   vc;
    logic [31:0]  sb;
    logic [127:0] hdr;
  } slot_t;

  logic [7:0][7:0]  credit;
  logic [7:0][7:0]  credit_kept;
  logic [7:0][7:0]  credit_spent;
  logic [7:0]       credit_spend;
  logic [7:0]       credit_available;
  logic             credit_load;

  logic [7:0]       vc_priority;
  logic [7:0][2:0]  type_priority;
  logic [7:0][2:0]  type_pick;
  logic [7:0]       vc_request;
  logic [7:0]       vc_pick;
  logic             room;

  logic             out_valid;
  logic [2:0]       out_vc;
  logic [2:0]       buffer_valid;
  slot_t [2:0]      buffer;
  slot_t            incoming;
  logic             pop;

  function automatic logic [7:0] first_of_8(input logic [7:0] request);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      first_of_8[i] = request[i] && !seen;
      seen = seen || request[i];
    end
  endfunction

  function automatic logic [2:0] first_of_3(input logic [2:0] request);
    first_of_3[0] = request[0];
    first_of_3[1] = request[1] && !request[0];
    first_of_3[2] = request[2] && !request[1] && !request[0];
  endfunction

  // room for every header granted and not yet in the buffer
  assign room = out_valid ? !buffer_valid[1] : !buffer_valid[2];

  // types within each vc, then vcs
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic [2:0] request;
      logic [2:0] masked;

      request = head_eligible[3*v +: 3];
      masked = request & type_priority[v];
      if (|masked)
        type_pick[v] = first_of_3(masked);
      else
        type_pick[v] = first_of_3(request);
      vc_request[v] = (|request) && credit_available[v] && room;
    end
  end

  always_comb begin
    logic [7:0] masked;

    masked = vc_request & vc_priority;
    if (|masked)
      vc_pick = first_of_8(masked);
    else
      vc_pick = first_of_8(vc_request);
    for (int v = 0; v < 8; v++) begin
      grant[3*v +: 3] = type_pick[v] & {3{vc_pick[v]}};
    end
  end

  // priority moves past the last grant
  always_ff @(posedge clk) begin
    if (core_rst) begin
      vc_priority <= '0;
    end else if (|vc_pick) begin
      for (int v = 0; v < 8; v++) begin
        vc_priority[v] <= |(vc_pick & ((8'd1 << v) - 8'd1));
      end
    end
  end

  for (genvar v = 0; v < 8; v++) begin : type_rotate
    always_ff @(posedge clk) begin
      if (core_rst) begin
        type_priority[v] <= '0;
      end else if (vc_pick[v]) begin
        type_priority[v][0] <= 1'b0;
        type_priority[v][1] <= type_pick[v][0];
        type_priority[v][2] <= type_pick[v][0] || type_pick[v][1];
      end
    end
  end

  // credits
  assign credit_load = credit_load_pending && !ctrl_in_reset;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      credit_spend[v] = vc_pick[v];
      credit_kept[v] = credit[v] + 8'(eg_credit[2*v +: 2]);
      credit_spent[v] = credit[v] + (8'(eg_credit[2*v +: 2]) - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      credit_load_pending <= 1'b1;
      credit <= '0;
      credit_available <= '0;
    end else if (credit_load) begin
      credit_load_pending <= 1'b0;
      credit <= credit_init;
      for (int v = 0; v < 8; v++) begin
        credit_available[v] <= credit_init[v] != 8'd0;
      end
    end else if (!credit_load_pending) begin
      for (int v = 0; v < 8; v++) begin
        if (credit_spend[v]) begin
          credit[v] <= credit_spent[v];
          credit_available[v] <= credit_spent[v] != 8'd0;
        end else begin
          credit[v] <= credit_kept[v];
          credit_available[v] <= credit_kept[v] != 8'd0;
        end
      end
    end
  end

  // header being read from the queue macros
  always_ff @(posedge clk) begin
    if (core_rst)
      out_valid <= 1'b0;
    else
      out_valid <= |vc_pick;
  end

  always_ff @(posedge clk) begin
    if (|vc_pick) begin
      out_vc[0] <= vc_pick[1] || vc_pick[3] || vc_pick[5] || vc_pick[7];
      out_vc[1] <= vc_pick[2] || vc_pick[3] || vc_pick[6] || vc_pick[7];
      out_vc[2] <= vc_pick[4] || vc_pick[5] || vc_pick[6] || vc_pick[7];
    end
  end

  // output buffer, entry 0 drives the port
  assign pop = buffer_valid[0] && eg_ready;
  // the read data is zero without a read, so the port shows zeros whenever eg_valid is low
  assign incoming = {out_vc & {3{out_valid}}, read_sb, read_hdr};

  always_ff @(posedge clk) begin
    if (core_rst)
      buffer_valid <= '0;
    else if (pop && !out_valid)
      buffer_valid <= {1'b0, buffer_valid[2:1]};
    else if (out_valid && !pop)
      buffer_valid <= {buffer_valid[1:0], 1'b1};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer[0] <= '0;
    end else if (pop) begin
      if (buffer_valid[1])
        buffer[0] <= buffer[1];
      else
        buffer[0] <= incoming;
    end else if (out_valid && !buffer_valid[0]) begin
      buffer[0] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && buffer_valid[1]) begin
      if (buffer_valid[2])
        buffer[1] <= buffer[2];
      else
        buffer[1] <= incoming;
    end else if (out_valid && buffer_valid[0] && !buffer_valid[1]) begin
      buffer[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && buffer_valid[1] && (pop ? buffer_valid[2] : !buffer_valid[2]))
      buffer[2] <= incoming;
  end

  assign eg_valid = buffer_valid[0];
  assign eg_hdr = buffer[0].hdr;
  assign eg_sb = buffer[0].sb;
  assign eg_vc = buffer[0].vc;

endmodule
