module vcr_ingress #(
  parameter int POSTED_DEPTH = 14
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             core_rst_early,

  input  logic             ig_valid,
  input  logic [127:0]     ig_hdr,
  input  logic [31:0]      ig_sb,
  output logic             ig_ready,
  output logic [2:0]       ig_stop,

  input  logic             port_busy,
  input  logic             clear_next,
  output logic             lookup_valid,
  output logic [11:0]      bank_enable,
  output logic [7:0]       bank_address,

  output logic             ecc_valid,
  output logic [127:0]     ecc_hdr,
  output logic [31:0]      ecc_sb,
  output logic [1:0]       ecc_type,
  output logic             ecc_out_of_range,

  input  logic [2:0]       hold_free_open,
  input  logic [2:0]       hold_free_held,
  input  logic             map_open,
  input  logic             map_drop,
  input  logic [1:0]       map_drop_type,
  input  logic [23:0][4:0] queue_count,
  input  logic             enq_valid,
  input  logic [2:0]       enq_vc,
  input  logic [1:0]       enq_type
);

  localparam logic [1:0] TYPE_POSTED = 2'd0;
  localparam logic [1:0] TYPE_NONPOSTED = 2'd1;
  localparam logic [1:0] TYPE_COMPLETION = 2'd2;

  // request type decode
  logic       input_with_data;
  logic [4:0] input_kind;
  logic [1:0] input_type;

  assign input_with_data = ig_hdr[126];
  assign input_kind = ig_hdr[124:120];

  always_comb begin
    if (input_kind[4:1] == 4'b0101) begin
      input_type = TYPE_COMPLETION;
    end else if (input_kind[4:3] == 2'b10 || (input_kind == 5'b00000 && input_with_data)) begin
      input_type = TYPE_POSTED;
    end else begin
      input_type = TYPE_NONPOSTED;
    end
  end

  // skid buffer
  logic [1:0]         skid_count;
  logic [1:0][127:0]  skid_hdr;
  logic [1:0][31:0]   skid_sb;
  logic [1:0][1:0]    skid_type;
  logic               accept;
  logic               issue;
  logic               head_from_input;
  logic               head_from_tail;
  logic               tail_from_input;
  logic [1:0]         skid_count_next;

  assign accept = ig_valid & ig_ready;
  assign issue = (skid_count != 2'd0) & ~port_busy & ~core_rst;
  assign head_from_input = accept & ((skid_count == 2'd0) | ((skid_count == 2'd1) & issue));
  assign head_from_tail = issue & (skid_count == 2'd2);
  assign tail_from_input = accept & ~head_from_input;
  assign skid_count_next = skid_count + 2'(accept) - 2'(issue);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_input) begin
      skid_hdr[0] <= ig_hdr;
      skid_sb[0] <= ig_sb;
      skid_type[0] <= input_type;
    end else if (head_from_tail) begin
      skid_hdr[0] <= skid_hdr[1];
      skid_sb[0] <= skid_sb[1];
      skid_type[0] <= skid_type[1];
    end
  end

  always_ff @(posedge clk) begin
    if (tail_from_input) begin
      skid_hdr[1] <= ig_hdr;
      skid_sb[1] <= ig_sb;
      skid_type[1] <= input_type;
    end
  end

  // bank select of the head
  logic [1:0]  head_host;
  logic [1:0]  head_segment;
  logic        head_out_of_range;
  logic [11:0] head_bank;

  assign head_host = skid_sb[0][11:10];
  assign head_segment = skid_sb[0][9:8];
  assign head_out_of_range = head_segment == 2'd3;

  always_comb begin
    for (int host = 0; host < 4; host++) begin
      for (int segment = 0; segment < 3; segment++) begin
        head_bank[3 * host + segment] = (head_host == 2'(host)) & (head_segment == 2'(segment));
      end
    end
  end

  assign lookup_valid = issue;
  assign bank_enable = issue ? head_bank : 12'd0;
  assign bank_address = skid_sb[0][7:0];

  // rd and ecc stages
  logic         rd_valid;
  logic [127:0] rd_hdr;
  logic [31:0]  rd_sb;
  logic [1:0]   rd_type;
  logic         rd_out_of_range;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rd_valid <= 1'b0;
      ecc_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
      ecc_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_hdr <= skid_hdr[0];
      rd_sb <= skid_sb[0];
      rd_type <= skid_type[0];
      rd_out_of_range <= head_out_of_range;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ecc_hdr <= rd_hdr;
      ecc_sb <= rd_sb;
      ecc_type <= rd_type;
      ecc_out_of_range <= rd_out_of_range;
    end
  end

  // ready from next-state occupancy
  logic [2:0] flight_next;
  logic       room_open;
  logic       room_held;
  logic       ready_next;

  assign flight_next = 3'(skid_count_next) + 3'(issue) + 3'(rd_valid);
  assign room_open = hold_free_open > flight_next;
  assign room_held = hold_free_held > flight_next;
  assign ready_next = (skid_count_next <= 2'd1) & (map_open ? room_open : room_held) & ~clear_next & ~core_rst_early;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ig_ready <= 1'b0;
    end else begin
      ig_ready <= ready_next;
    end
  end

  // Headers in flight are counted per type. An admitted header is counted
  // until it leaves the enq register, which keeps map_admit out of this
  // counter, and the stop compare takes it off again.
  logic [2:0][3:0] type_flight;
  logic [2:0][3:0] type_flight_map;
  logic            range_drop;

  assign range_drop = ecc_valid & ecc_out_of_range;

  // the input decode arrives late, so it only selects between two sums made in advance
  logic [2:0][3:0] type_flight_kept;
  logic [2:0][3:0] type_flight_added;

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      type_flight_kept[kind] = type_flight[kind]
                             - 4'(range_drop & (ecc_type == 2'(kind)))
                             - 4'(map_drop & (map_drop_type == 2'(kind)))
                             - 4'(enq_valid & (enq_type == 2'(kind)));
      type_flight_added[kind] = type_flight_kept[kind] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      type_flight <= '0;
    end else begin
      for (int kind = 0; kind < 3; kind++) begin
        if (accept && input_type == 2'(kind))
          type_flight[kind] <= type_flight_added[kind];
        else
          type_flight[kind] <= type_flight_kept[kind];
      end
    end
  end

  always_comb begin
    for (int kind = 0; kind < 3; kind++) begin
      type_flight_map[kind] = type_flight[kind] - 4'(enq_valid & (enq_type == 2'(kind)));
    end
  end

  // stop per type
  logic [23:0] queue_reserved;
  logic [2:0]  stop_next;

  always_comb begin
    for (int queue = 0; queue < 24; queue++) begin
      queue_reserved[queue] = enq_valid & (5'(3 * enq_vc + enq_type) == 5'(queue));
    end
  end

  always_comb begin
    stop_next = 3'd0;
    for (int vc = 0; vc < 8; vc++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (6'(queue_count[3 * vc + kind]) + 6'(queue_reserved[3 * vc + kind]) + 6'(type_flight_map[kind]) + 6'd3
            > (kind == 0 ? 6'(POSTED_DEPTH) : 6'd16)) begin
          stop_next[kind] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ig_stop <= 3'd0;
    end else begin
      ig_stop <= stop_next;
    end
  end

endmodule
