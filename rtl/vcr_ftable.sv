module vcr_ftable (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        ctrl_in_reset,

  input  logic        lookup_valid,
  input  logic [11:0] bank_enable,
  input  logic [7:0]  bank_address,
  output logic        port_busy,
  output logic        clear_next,

  input  logic        tbl_req,
  input  logic [1:0]  tbl_op,
  input  logic [11:0] tbl_index,
  input  logic [55:0] tbl_wdata,
  input  logic        tbl_flip_a,
  input  logic [5:0]  tbl_flip_a_bit,
  input  logic        tbl_flip_b,
  input  logic [5:0]  tbl_flip_b_bit,
  output logic        tbl_ack,
  output logic [55:0] tbl_rdata,
  output logic [7:0]  tbl_syndrome,

  output logic [23:0] entry_vc_field,
  output logic        entry_ro_enable,
  output logic        entry_ido_enable,
  output logic [7:0]  entry_syndrome,
  output logic        entry_corrected,
  output logic        entry_uncorrectable
);

  // request decode
  logic        op_read;
  logic        op_clear;
  logic [11:0] index_bank;

  assign op_read = tbl_op == 2'd1;
  assign op_clear = tbl_op[1];

  always_comb begin
    for (int host = 0; host < 4; host++) begin
      for (int segment = 0; segment < 3; segment++) begin
        index_bank[3 * host + segment] = (tbl_index[11:10] == 2'(host)) & (tbl_index[9:8] == 2'(segment));
      end
    end
  end

  // four-phase request from the control domain
  logic request_armed;
  logic operation_busy;
  logic start;

  assign start = tbl_req & ~tbl_ack & ~operation_busy & request_armed & ~ctrl_in_reset;

  // After a core reset a request is taken only once tbl_req has been seen low,
  // because the control side has already answered the interrupted one.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_armed <= 1'b0;
    end else if (~tbl_req) begin
      request_armed <= 1'b1;
    end
  end

  // encoder and error injection
  logic [7:0]  write_check;
  logic [63:0] write_flip;

  assign write_flip = (64'(tbl_flip_a) << tbl_flip_a_bit) ^ (64'(tbl_flip_b) << tbl_flip_b_bit);

  // port cycles of an operation
  logic [11:0] table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [63:0] write_word;
  logic        clear_active;
  logic        last_row;
  logic        port_last;
  logic [1:0]  read_stage;
  logic        done;

  assign last_row = table_address == 8'd255;
  assign port_last = port_busy & (~clear_active | last_row);
  assign done = (port_last & table_write) | read_stage[1];
  assign clear_next = (start & op_clear) | (clear_active & ~last_row);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      operation_busy <= 1'b0;
      port_busy <= 1'b0;
      clear_active <= 1'b0;
      table_enable <= 12'd0;
      table_write <= 1'b0;
      read_stage <= 2'd0;
    end else begin
      read_stage <= {read_stage[0], port_last & ~table_write};
      if (start) begin
        operation_busy <= 1'b1;
        port_busy <= 1'b1;
        clear_active <= op_clear;
        table_enable <= op_clear ? 12'hfff : index_bank;
        table_write <= ~op_read;
      end else begin
        if (port_last) begin
          port_busy <= 1'b0;
          clear_active <= 1'b0;
          table_enable <= 12'd0;
          table_write <= 1'b0;
        end
        if (done) begin
          operation_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      table_address <= op_clear ? 8'd0 : tbl_index[7:0];
    end else if (clear_active) begin
      table_address <= table_address + 8'd1;
    end
  end

  // write word, zero for a clear
  always_ff @(posedge clk) begin
    if (start) begin
      write_word <= op_clear ? 64'd0 : {write_check, tbl_wdata} ^ write_flip;
    end
  end

  // A control reset drops the request under a running operation. That
  // operation still finishes but is not acknowledged, so that its
  // acknowledge is never taken for a request raised after the reset.
  logic request_dropped;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_dropped <= 1'b0;
    end else if (~operation_busy | done) begin
      request_dropped <= 1'b0;
    end else if (~tbl_req) begin
      request_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= (tbl_ack | (done & ~request_dropped)) & tbl_req;
    end
  end

  // bank port
  logic [11:0]       macro_enable;
  logic [7:0]        macro_address;
  logic [11:0][63:0] bank_read_data;

  assign macro_enable = table_enable | bank_enable;
  assign macro_address = port_busy ? table_address : bank_address;

  for (genvar i = 0; i < 12; i++) begin : bank_gen
    vcr_lib_sram_256x64 u_bank (
      .clk        (clk),
      .enable     (macro_enable[i]),
      .write      (table_write),
      .address    (macro_address),
      .write_data (write_word),
      .read_data  (bank_read_data[i])
    );
  end

  // The select is registered with the address so that the bank outputs meet
  // only one and-or level before the word register.
  logic [11:0] read_select;
  logic        read_load;
  logic [63:0] read_mux;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_select <= 12'd0;
      read_load <= 1'b0;
    end else begin
      read_select <= macro_enable & ~{12{table_write}};
      read_load <= lookup_valid | (port_busy & ~table_write);
    end
  end

  always_comb begin
    read_mux = 64'd0;
    for (int i = 0; i < 12; i++) begin
      read_mux |= bank_read_data[i] & {64{read_select[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_word <= read_mux;
    end
  end

  // check and correct
  logic [55:0] entry_data;

  vcr_ecc u_ecc (
    .encode_data          (tbl_wdata),
    .encode_check         (write_check),
    .decode_word          (read_word),
    .decode_data          (entry_data),
    .decode_syndrome      (entry_syndrome),
    .decode_corrected     (entry_corrected),
    .decode_uncorrectable (entry_uncorrectable)
  );

  assign entry_vc_field = read_word[23:0];
  assign entry_ro_enable = entry_data[24];
  assign entry_ido_enable = entry_data[25];

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      tbl_rdata <= entry_data;
      tbl_syndrome <= entry_syndrome;
    end
  end

endmodule
