module vcr_queue (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              enq_valid,
  input  logic [2:0]        enq_vc,
  input  logic [1:0]        enq_type,
  input  logic [127:0]      enq_hdr,
  input  logic [31:0]       enq_sb,
  input  logic              enq_bad_parity,
  input  logic [23:0]       grant,
  output logic [23:0][4:0]  queue_count,
  output logic [23:0]       queue_nonempty,
  output logic [23:0][3:0]  write_pointer,
  output logic [127:0]      read_hdr,
  output logic [31:0]       read_sb,
  output logic              queue_parity_error,
  output logic [11:0]       queue_parity_tag
);

  logic [23:0]       write;
  logic [3:0]        enq_slot;
  logic [23:0][3:0]  read_pointer;
  logic [23:0][4:0]  count_kept;
  logic [23:0][4:0]  count_granted;
  logic [159:0]      write_word;
  logic [19:0]       write_parity;
  logic [191:0]      write_line;
  logic [2:0]        write_enable;
  logic [2:0]        read_enable;
  logic [2:0][6:0]   read_address;
  logic [2:0]        read_bank;
  logic [2:0][191:0] read_line;
  logic [191:0]      read_word;
  logic [19:0]       read_parity;
  logic              parity_mismatch;

  // enqueue decode
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int t = 0; t < 3; t++) begin
        write[3*v+t] = enq_valid && (enq_vc == 3'(v)) && (enq_type == 2'(t));
      end
    end
  end

  always_comb begin
    enq_slot = '0;
    for (int q = 0; q < 24; q++) begin
      enq_slot = enq_slot | (write_pointer[q] & {4{write[q]}});
    end
  end

  // pointers and occupancy
  always_comb begin
    for (int q = 0; q < 24; q++) begin
      count_kept[q] = queue_count[q] + 5'(write[q]);
      count_granted[q] = write[q] ? queue_count[q] : queue_count[q] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      queue_nonempty <= '0;
    end else begin
      for (int q = 0; q < 24; q++) begin
        if (write[q])
          write_pointer[q] <= write_pointer[q] + 4'd1;
        if (grant[q])
          read_pointer[q] <= read_pointer[q] + 4'd1;
        if (grant[q]) begin
          queue_count[q] <= count_granted[q];
          queue_nonempty[q] <= count_granted[q] != 5'd0;
        end else begin
          queue_count[q] <= count_kept[q];
          queue_nonempty[q] <= count_kept[q] != 5'd0;
        end
      end
    end
  end

  // stored line with byte parity
  assign write_word = {enq_sb, enq_hdr};

  always_comb begin
    for (int k = 0; k < 20; k++) begin
      write_parity[k] = ^write_word[8*k +: 8];
    end
    write_parity[0] = write_parity[0] ^ enq_bad_parity;
  end

  assign write_line = {12'd0, write_parity, write_word};

  // macro ports per bank
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      write_enable[t] = 1'b0;
      read_enable[t] = 1'b0;
      read_address[t] = '0;
      for (int v = 0; v < 8; v++) begin
        write_enable[t] = write_enable[t] | write[3*v+t];
        read_enable[t] = read_enable[t] | grant[3*v+t];
        read_address[t] = read_address[t] | ({3'(v), read_pointer[3*v+t]} & {7{grant[3*v+t]}});
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : bank_gen
    for (genvar m = 0; m < 3; m++) begin : slice_gen
      vcr_lib_regfile_128x64 u_regfile (
        .clk           (clk),
        .read_enable   (read_enable[t]),
        .read_address  (read_address[t]),
        .read_data     (read_line[t][64*m +: 64]),
        .write_enable  (write_enable[t]),
        .write_address ({enq_vc, enq_slot}),
        .write_data    (write_line[64*m +: 64])
      );
    end
  end

  // read bank select
  always_ff @(posedge clk) begin
    if (core_rst)
      read_bank <= '0;
    else
      read_bank <= read_enable;
  end

  always_comb begin
    read_word = '0;
    for (int t = 0; t < 3; t++) begin
      read_word = read_word | (read_line[t] & {192{read_bank[t]}});
    end
  end

  assign read_hdr = read_word[127:0];
  assign read_sb = read_word[159:128];

  // parity check
  always_comb begin
    for (int k = 0; k < 20; k++) begin
      read_parity[k] = ^read_word[8*k +: 8];
    end
  end

  assign parity_mismatch = (|read_bank) && (read_parity != read_word[179:160]);

  always_ff @(posedge clk) begin
    if (core_rst)
      queue_parity_error <= 1'b0;
    else
      queue_parity_error <= parity_mismatch;
  end

  always_ff @(posedge clk) begin
    if (parity_mismatch)
      queue_parity_tag <= read_word[139:128];
  end

endmodule
