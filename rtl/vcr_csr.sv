module vcr_csr (
  input  logic            clk,
  input  logic            clk_ctrl,
  input  logic            ctrl_phase,
  input  logic            ctrl_rst,
  input  logic            ctrl_rst_early,
  input  logic            core_in_reset,

  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [15:0]     s_axi_awaddr,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  input  logic [31:0]     s_axi_wdata,
  input  logic [3:0]      s_axi_wstrb,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  output logic [1:0]      s_axi_bresp,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  input  logic [15:0]     s_axi_araddr,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            irq,

  output logic            tbl_req,
  output logic [1:0]      tbl_op,
  output logic [11:0]     tbl_index,
  output logic [55:0]     tbl_wdata,
  output logic            tbl_flip_a,
  output logic [5:0]      tbl_flip_a_bit,
  output logic            tbl_flip_b,
  output logic [5:0]      tbl_flip_b_bit,
  input  logic            tbl_ack,
  input  logic [55:0]     tbl_rdata,
  input  logic [7:0]      tbl_syndrome,

  input  logic            ev_range,
  input  logic            ev_uncorr,
  input  logic            ev_corr,
  input  logic [11:0]     ev_index,
  input  logic [7:0]      ev_syndrome,
  input  logic            queue_parity_error,
  input  logic [11:0]     queue_parity_tag,

  output logic            inject_parity,
  input  logic            inject_parity_taken,

  output logic [7:0][7:0] credit_init,
  input  logic            credit_load_pending
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_TBL_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_TBL_WDATA0 = 16'h0014;
  localparam logic [15:0] ADDR_TBL_WDATA1 = 16'h0018;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h001C;
  localparam logic [15:0] ADDR_TBL_RDATA0 = 16'h0020;
  localparam logic [15:0] ADDR_TBL_RDATA1 = 16'h0024;
  localparam logic [15:0] ADDR_ERR_INJECT = 16'h0028;
  localparam logic [15:0] ADDR_CREDIT_INIT = 16'h0040;
  localparam logic [15:0] ADDR_CNT_RANGE = 16'h0080;
  localparam logic [15:0] ADDR_CNT_UNCORR = 16'h0084;
  localparam logic [15:0] ADDR_CNT_CORR = 16'h0088;
  localparam logic [15:0] ADDR_CNT_PARITY = 16'h008C;
  localparam logic [15:0] ADDR_ERR_LOG = 16'h00A0;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h00C0;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h00C4;

  localparam logic [31:0] ID_VALUE = 32'h5643_5201;
  localparam logic [7:0] CREDIT_INIT_RESET = 8'd16;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ISSUE,
    TABLE_WAIT
  } table_state_t;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // events gathered on the core clock
  logic [1:0]  range_count;
  logic [1:0]  uncorr_count;
  logic [1:0]  corr_count;
  logic [1:0]  parity_count;
  logic [2:0]  first_cause;
  logic [11:0] first_index;
  logic [7:0]  first_syndrome;
  logic        inject_parity_used;
  logic        tbl_ack_ctrl;
  logic        credit_load_pending_ctrl;

  vcr_csr_events u_events (
    .clk                      (clk),
    .ctrl_phase               (ctrl_phase),
    .ev_range                 (ev_range),
    .ev_uncorr                (ev_uncorr),
    .ev_corr                  (ev_corr),
    .ev_index                 (ev_index),
    .ev_syndrome              (ev_syndrome),
    .queue_parity_error       (queue_parity_error),
    .queue_parity_tag         (queue_parity_tag),
    .inject_parity_taken      (inject_parity_taken),
    .tbl_ack                  (tbl_ack),
    .credit_load_pending      (credit_load_pending),
    .range_count              (range_count),
    .uncorr_count             (uncorr_count),
    .corr_count               (corr_count),
    .parity_count             (parity_count),
    .first_cause              (first_cause),
    .first_index              (first_index),
    .first_syndrome           (first_syndrome),
    .inject_parity_used       (inject_parity_used),
    .tbl_ack_ctrl             (tbl_ack_ctrl),
    .credit_load_pending_ctrl (credit_load_pending_ctrl)
  );

  // registers
  logic [11:0]  table_index;
  logic [31:0]  table_wdata0;
  logic [23:0]  table_wdata1;
  logic [31:0]  table_rdata0;
  logic [31:0]  table_rdata1;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_flip_a;
  logic         inject_flip_b;
  logic [15:0]  count_range;
  logic [15:0]  count_uncorr;
  logic [15:0]  count_corr;
  logic [15:0]  count_parity;
  logic         log_valid;
  logic [2:0]   log_cause;
  logic [11:0]  log_index;
  logic [7:0]   log_syndrome;
  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  table_state_t table_state;

  // write channel
  logic        write_handshake;
  logic        write_fire;
  logic        write_mapped;
  logic        write_credit;
  logic [2:0]  write_credit_vc;
  logic        table_start;
  logic [1:0]  table_start_op;
  logic        table_done;
  logic        table_error;
  logic        log_clear;
  logic        log_load;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;

  assign write_handshake = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  // a partial write is answered with SLVERR and changes nothing
  assign write_fire = write_handshake & (&s_axi_wstrb);
  assign write_credit = (s_axi_awaddr[15:5] == ADDR_CREDIT_INIT[15:5]) && (s_axi_awaddr[1:0] == 2'b00);
  assign write_credit_vc = s_axi_awaddr[4:2];

  always_comb begin
    case (s_axi_awaddr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_TBL_INDEX,
      ADDR_TBL_WDATA0,
      ADDR_TBL_WDATA1,
      ADDR_TBL_CMD,
      ADDR_TBL_RDATA0,
      ADDR_TBL_RDATA1,
      ADDR_ERR_INJECT,
      ADDR_CNT_RANGE,
      ADDR_CNT_UNCORR,
      ADDR_CNT_CORR,
      ADDR_CNT_PARITY,
      ADDR_ERR_LOG,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE: write_mapped = 1'b1;
      default: write_mapped = write_credit;
    endcase
  end

  assign table_start = write_fire && ((s_axi_awaddr == ADDR_TBL_WDATA1) || (s_axi_awaddr == ADDR_TBL_CMD && s_axi_wdata[1:0] != 2'b00));

  always_comb begin
    if (s_axi_awaddr == ADDR_TBL_WDATA1) begin
      table_start_op = OP_WRITE;
    end
    else if (s_axi_wdata[1]) begin
      table_start_op = OP_CLEAR;
    end
    else begin
      table_start_op = OP_READ;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst_early) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end
    else begin
      s_axi_awready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid && table_state == TABLE_IDLE;
      s_axi_wready <= s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid && table_state == TABLE_IDLE;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst_early) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end
    else if (write_handshake && !table_start) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= (write_mapped && write_fire) ? RESP_OKAY : RESP_SLVERR;
    end
    else if (table_done) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= table_error ? RESP_SLVERR : RESP_OKAY;
    end
    else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // table operations
  assign table_done = (table_state == TABLE_ISSUE && core_in_reset) || (table_state == TABLE_WAIT && (core_in_reset || tbl_ack_ctrl));
  assign table_error = core_in_reset;

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      table_state <= TABLE_IDLE;
      tbl_req <= 1'b0;
      tbl_op <= OP_WRITE;
    end
    else begin
      case (table_state)
        TABLE_IDLE: begin
          if (table_start) begin
            table_state <= TABLE_ISSUE;
            tbl_op <= table_start_op;
          end
        end
        TABLE_ISSUE: begin
          if (core_in_reset) begin
            table_state <= TABLE_IDLE;
          end
          else if (!tbl_ack_ctrl) begin
            table_state <= TABLE_WAIT;
            tbl_req <= 1'b1;
          end
        end
        default: begin
          if (core_in_reset || tbl_ack_ctrl) begin
            table_state <= TABLE_IDLE;
            tbl_req <= 1'b0;
          end
        end
      endcase
    end
  end

  assign tbl_index = table_index;
  assign tbl_wdata = {table_wdata1, table_wdata0};
  assign tbl_flip_a = inject_flip_a && tbl_op == OP_WRITE;
  assign tbl_flip_a_bit = inject_bit_a;
  assign tbl_flip_b = inject_flip_b && tbl_op == OP_WRITE;
  assign tbl_flip_b_bit = inject_bit_b;

  // table registers
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      table_index <= 12'd0;
      table_wdata0 <= 32'd0;
      table_wdata1 <= 24'd0;
    end
    else if (write_fire) begin
      if (s_axi_awaddr == ADDR_TBL_INDEX) begin
        table_index <= s_axi_wdata[11:0];
      end
      if (s_axi_awaddr == ADDR_TBL_WDATA0) begin
        table_wdata0 <= s_axi_wdata;
      end
      if (s_axi_awaddr == ADDR_TBL_WDATA1) begin
        table_wdata1 <= s_axi_wdata[23:0];
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      table_rdata0 <= 32'd0;
      table_rdata1 <= 32'd0;
    end
    else if (table_state == TABLE_WAIT && tbl_ack_ctrl && !core_in_reset && tbl_op == OP_READ) begin
      table_rdata0 <= tbl_rdata[31:0];
      table_rdata1 <= {tbl_syndrome, tbl_rdata[55:32]};
    end
  end

  // error injection
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      inject_bit_a <= 6'd0;
      inject_bit_b <= 6'd0;
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end
    else if (write_fire && s_axi_awaddr == ADDR_ERR_INJECT) begin
      inject_bit_a <= s_axi_wdata[5:0];
      inject_bit_b <= s_axi_wdata[13:8];
      inject_flip_a <= s_axi_wdata[16];
      inject_flip_b <= s_axi_wdata[17];
    end
    else if (table_state == TABLE_WAIT && table_done && tbl_op == OP_WRITE) begin
      inject_flip_a <= 1'b0;
      inject_flip_b <= 1'b0;
    end
  end

  // a report of use wins over a write in the same cycle, because the core side marks no
  // further header until it has seen the flag at 0.
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      inject_parity <= 1'b0;
    end
    else if (inject_parity_used) begin
      inject_parity <= 1'b0;
    end
    else if (write_fire && s_axi_awaddr == ADDR_ERR_INJECT) begin
      inject_parity <= s_axi_wdata[24];
    end
  end

  // credit init
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      for (int vc = 0; vc < 8; vc++) begin
        credit_init[vc] <= CREDIT_INIT_RESET;
      end
    end
    else if (write_fire && write_credit) begin
      credit_init[write_credit_vc] <= s_axi_wdata[7:0];
    end
  end

  // error counters
  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      count_range <= 16'd0;
      count_uncorr <= 16'd0;
      count_corr <= 16'd0;
      count_parity <= 16'd0;
    end
    else begin
      if (write_fire && s_axi_awaddr == ADDR_CNT_RANGE) begin
        count_range <= {14'd0, range_count};
      end
      else begin
        count_range <= saturating_add(count_range, range_count);
      end

      if (write_fire && s_axi_awaddr == ADDR_CNT_UNCORR) begin
        count_uncorr <= {14'd0, uncorr_count};
      end
      else begin
        count_uncorr <= saturating_add(count_uncorr, uncorr_count);
      end

      if (write_fire && s_axi_awaddr == ADDR_CNT_CORR) begin
        count_corr <= {14'd0, corr_count};
      end
      else begin
        count_corr <= saturating_add(count_corr, corr_count);
      end

      if (write_fire && s_axi_awaddr == ADDR_CNT_PARITY) begin
        count_parity <= {14'd0, parity_count};
      end
      else begin
        count_parity <= saturating_add(count_parity, parity_count);
      end
    end
  end

  // error log
  assign log_clear = write_fire && s_axi_awaddr == ADDR_ERR_LOG && s_axi_wdata[31];
  assign log_load = first_cause != 3'd0 && (!log_valid || log_clear);

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      log_valid <= 1'b0;
      log_cause <= 3'd0;
      log_index <= 12'd0;
      log_syndrome <= 8'd0;
    end
    else if (log_load) begin
      log_valid <= 1'b1;
      log_cause <= first_cause;
      log_index <= first_index;
      log_syndrome <= first_syndrome;
    end
    else if (log_clear) begin
      log_valid <= 1'b0;
      log_cause <= 3'd0;
      log_index <= 12'd0;
      log_syndrome <= 8'd0;
    end
  end

  // interrupt
  assign irq_set[0] = corr_count != 2'd0;
  assign irq_set[1] = uncorr_count != 2'd0;
  assign irq_set[2] = range_count != 2'd0;
  assign irq_set[3] = parity_count != 2'd0;
  assign irq_set[4] = table_done && table_error;
  assign irq_clear = (write_fire && s_axi_awaddr == ADDR_IRQ_STATUS) ? s_axi_wdata[4:0] : 5'd0;

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_fire && s_axi_awaddr == ADDR_IRQ_ENABLE) begin
        irq_enable <= s_axi_wdata[4:0];
      end
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst_early) begin
      irq <= 1'b0;
    end
    else begin
      irq <= (irq_status & irq_enable) != 5'd0;
    end
  end

  // read channel
  logic        read_fire;
  logic        read_mapped;
  logic        read_credit;
  logic [31:0] read_data;

  assign read_fire = s_axi_arready & s_axi_arvalid;
  assign read_credit = (s_axi_araddr[15:5] == ADDR_CREDIT_INIT[15:5]) && (s_axi_araddr[1:0] == 2'b00);

  always_comb begin
    read_mapped = 1'b1;
    read_data = 32'd0;
    case (s_axi_araddr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_STATUS: read_data = {29'd0, !credit_load_pending_ctrl, table_state != TABLE_IDLE, core_in_reset};
      ADDR_TBL_INDEX: read_data = {20'd0, table_index};
      ADDR_TBL_WDATA0: read_data = table_wdata0;
      ADDR_TBL_WDATA1: read_data = {8'd0, table_wdata1};
      ADDR_TBL_CMD: read_data = 32'd0;
      ADDR_TBL_RDATA0: read_data = table_rdata0;
      ADDR_TBL_RDATA1: read_data = table_rdata1;
      ADDR_ERR_INJECT: read_data = {7'd0, inject_parity, 6'd0, inject_flip_b, inject_flip_a, 2'd0, inject_bit_b, 2'd0, inject_bit_a};
      ADDR_CNT_RANGE: read_data = {16'd0, count_range};
      ADDR_CNT_UNCORR: read_data = {16'd0, count_uncorr};
      ADDR_CNT_CORR: read_data = {16'd0, count_corr};
      ADDR_CNT_PARITY: read_data = {16'd0, count_parity};
      ADDR_ERR_LOG: read_data = {log_valid, 7'd0, log_syndrome, 1'b0, log_cause, log_index};
      ADDR_IRQ_STATUS: read_data = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {27'd0, irq_enable};
      default: begin
        read_mapped = read_credit;
        read_data = read_credit ? {24'd0, credit_init[s_axi_araddr[4:2]]} : 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst_early) begin
      s_axi_arready <= 1'b0;
    end
    else begin
      s_axi_arready <= s_axi_arvalid && !s_axi_arready && !s_axi_rvalid;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_rst_early) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end
    else if (read_fire) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
    else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
