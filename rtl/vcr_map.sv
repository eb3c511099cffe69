module vcr_map
  import vcr_ecc_pkg::*;
#(
  parameter int POSTED_DEPTH = 14
) (
  input  logic             clk,
  input  logic             core_rst,

  input  logic             ecc_valid,
  input  logic [127:0]     ecc_hdr,
  input  logic [31:0]      ecc_sb,
  input  logic [1:0]       ecc_type,
  input  logic             ecc_out_of_range,
  input  logic [23:0]      entry_vc_field,
  input  logic             entry_ro_enable,
  input  logic             entry_ido_enable,
  input  logic [7:0]       entry_syndrome,
  input  logic             entry_corrected,
  input  logic             entry_uncorrectable,

  output logic [2:0]       hold_free_open,
  output logic [2:0]       hold_free_held,
  output logic             map_open,
  output logic             map_drop,
  output logic [1:0]       map_drop_type,

  input  logic [23:0][4:0] queue_count,
  output logic             enq_valid,
  output logic [2:0]       enq_vc,
  output logic [1:0]       enq_type,
  output logic [11:0]      enq_tag,
  output logic             enq_ro,
  output logic             enq_ido,
  output logic [127:0]     enq_hdr,
  output logic [31:0]      enq_sb,
  output logic             enq_bad_parity,

  input  logic             inject_parity,
  output logic             inject_parity_taken,

  output logic             ev_range,
  output logic             ev_uncorr,
  output logic             ev_corr,
  output logic [11:0]      ev_index,
  output logic [7:0]       ev_syndrome
);

  localparam int HOLD_DEPTH = 6;

  typedef struct packed {
    logic [127:0] hdr;
    logic [31:0]  sb;
    logic [1:0]   kind;
    logic [2:0]   vc;
    logic         ro;
    logic         ido;
    logic         drop;
  } header_t;

  // The vc field is selected before it is corrected, so that only an 8-bit
  // compare with the syndrome follows the check-bit trees.
  logic [2:0] traffic_class;
  logic [2:0] vc_field;
  logic [2:0] vc_flip;
  header_t    incoming;
  logic       incoming_valid;

  assign traffic_class = ecc_hdr[118:116];
  assign vc_field = entry_vc_field[3 * traffic_class +: 3];

  always_comb begin
    vc_flip = 3'd0;
    for (int class_index = 0; class_index < 8; class_index++) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (traffic_class == 3'(class_index)) begin
          vc_flip[bit_index] = entry_syndrome == hsiao_column(3 * class_index + bit_index);
        end
      end
    end
  end

  assign incoming.hdr = ecc_hdr;
  assign incoming.sb = ecc_sb;
  assign incoming.kind = ecc_type;
  assign incoming.vc = vc_field ^ vc_flip;
  assign incoming.ro = ecc_hdr[109] & entry_ro_enable;
  assign incoming.ido = ecc_hdr[114] & entry_ido_enable;
  assign incoming.drop = entry_uncorrectable;

  // An out-of-range header is dropped here. An uncorrectable one is carried
  // as data and dropped in map without admission, because the flag arrives
  // too late in the cycle to steer the hold-buffer controls.
  assign incoming_valid = ecc_valid & ~ecc_out_of_range;

  // lookup events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_range <= 1'b0;
      ev_uncorr <= 1'b0;
      ev_corr <= 1'b0;
    end else begin
      ev_range <= ecc_valid & ecc_out_of_range;
      ev_uncorr <= incoming_valid & entry_uncorrectable;
      ev_corr <= incoming_valid & entry_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (ecc_valid) begin
      ev_index <= ecc_sb[11:0];
      ev_syndrome <= ecc_out_of_range ? 8'd0 : entry_syndrome;
    end
  end

  // admission
  logic        map_valid;
  header_t     map_entry;
  logic [4:0]  map_queue;
  logic [23:0] queue_reserved;
  logic [23:0] queue_room;
  logic        map_admit;

  assign map_queue = 5'(3 * map_entry.vc + map_entry.kind);

  always_comb begin
    for (int vc = 0; vc < 8; vc++) begin
      for (int kind = 0; kind < 3; kind++) begin
        queue_reserved[3 * vc + kind] = enq_valid & (enq_vc == 3'(vc)) & (enq_type == 2'(kind));
        queue_room[3 * vc + kind] = 6'(queue_count[3 * vc + kind]) + 6'(queue_reserved[3 * vc + kind])
                                  < (kind == 0 ? 6'(POSTED_DEPTH) : 6'd16);
      end
    end
  end

  assign map_admit = map_valid & ~map_entry.drop & queue_room[map_queue];
  assign map_drop = map_valid & map_entry.drop;
  assign map_drop_type = map_entry.kind;
  assign map_open = ~map_valid | map_entry.drop | queue_room[map_queue];

  // hold buffer
  header_t [HOLD_DEPTH-1:0] hold_entry;
  logic [2:0] hold_count;
  logic [2:0] hold_read;
  logic [2:0] hold_write;
  logic       hold_empty;
  logic       hold_pop;
  logic       hold_push;

  assign hold_empty = hold_count == 3'd0;
  assign hold_pop = map_open & ~hold_empty;
  assign hold_push = incoming_valid & ~(map_open & hold_empty);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_count <= 3'd0;
      hold_read <= 3'd0;
      hold_write <= 3'd0;
    end else begin
      hold_count <= hold_count + 3'(hold_push) - 3'(hold_pop);
      if (hold_pop) begin
        hold_read <= (hold_read == 3'(HOLD_DEPTH - 1)) ? 3'd0 : hold_read + 3'd1;
      end
      if (hold_push) begin
        hold_write <= (hold_write == 3'(HOLD_DEPTH - 1)) ? 3'd0 : hold_write + 3'd1;
      end
    end
  end

  // The incoming header is written into the free slot at the write pointer
  // whether or not it stays there, to keep map_open off the data enables.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < HOLD_DEPTH; slot++) begin
      if (incoming_valid & (hold_write == 3'(slot))) begin
        hold_entry[slot] <= incoming;
      end
    end
  end

  // free entries after this edge, for both outcomes of map
  assign hold_free_open = hold_empty ? 3'(HOLD_DEPTH) : 3'(HOLD_DEPTH + 1) - hold_count - 3'(incoming_valid);
  assign hold_free_held = 3'(HOLD_DEPTH) - hold_count - 3'(incoming_valid);

  // map register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      map_valid <= 1'b0;
    end else if (map_open) begin
      map_valid <= ~hold_empty | incoming_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_pop) begin
      map_entry <= hold_entry[hold_read];
    end else if (map_open & incoming_valid) begin
      map_entry <= incoming;
    end
  end

  // Parity injection marks one header per request and waits for the
  // control side to drop the request before it can mark another.
  logic inject_used;
  logic inject_now;

  assign inject_now = inject_parity & ~inject_used;
  assign inject_parity_taken = enq_bad_parity;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_used <= 1'b0;
    end else if (map_admit & inject_now) begin
      inject_used <= 1'b1;
    end else if (~inject_parity) begin
      inject_used <= 1'b0;
    end
  end

  // enq register
  assign enq_tag = enq_sb[11:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      enq_valid <= 1'b0;
      enq_bad_parity <= 1'b0;
    end else begin
      enq_valid <= map_admit;
      enq_bad_parity <= map_admit & inject_now;
    end
  end

  always_ff @(posedge clk) begin
    if (map_admit) begin
      enq_vc <= map_entry.vc;
      enq_type <= map_entry.kind;
      enq_ro <= map_entry.ro;
      enq_ido <= map_entry.ido;
      enq_hdr <= map_entry.hdr;
      enq_sb <= map_entry.sb;
    end
  end

endmodule
