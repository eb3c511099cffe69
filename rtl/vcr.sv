module vcr #(
  parameter int POSTED_DEPTH = 14
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_rst_n,

  input  logic         ig_valid,
  input  logic [127:0] ig_hdr,
  input  logic [31:0]  ig_sb,
  output logic         ig_ready,
  output logic [2:0]   ig_stop,

  output logic         eg_valid,
  output logic [127:0] eg_hdr,
  output logic [31:0]  eg_sb,
  output logic [2:0]   eg_vc,
  input  logic         eg_ready,
  input  logic [15:0]  eg_credit,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,
  output logic         ctrl_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_ctrl;
  logic core_rst;
  logic core_rst_early;
  logic ctrl_rst;
  logic ctrl_rst_early;
  logic ctrl_in_reset;
  logic core_in_reset;

  vcr_clkrst u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (test_mode),
    .clk_ctrl       (clk_ctrl),
    .ctrl_phase     (ctrl_phase),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .ctrl_rst       (ctrl_rst),
    .ctrl_rst_early (ctrl_rst_early),
    .ctrl_in_reset  (ctrl_in_reset),
    .core_in_reset  (core_in_reset)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // front end
  logic                port_busy;
  logic                clear_next;
  logic                lookup_valid;
  logic [11:0]         bank_enable;
  logic [7:0]          bank_address;
  logic                ecc_valid;
  logic [127:0]        ecc_hdr;
  logic [31:0]         ecc_sb;
  logic [1:0]          ecc_type;
  logic                ecc_out_of_range;
  logic [2:0]          hold_free_open;
  logic [2:0]          hold_free_held;
  logic                map_open;
  logic                map_drop;
  logic [1:0]          map_drop_type;
  logic [23:0][4:0]    queue_count;
  logic                enq_valid;
  logic [2:0]          enq_vc;
  logic [1:0]          enq_type;
  logic [11:0]         enq_tag;
  logic                enq_ro;
  logic                enq_ido;
  logic [127:0]        enq_hdr;
  logic [31:0]         enq_sb;
  logic                enq_bad_parity;
  logic [23:0]         entry_vc_field;
  logic                entry_ro_enable;
  logic                entry_ido_enable;
  logic [7:0]          entry_syndrome;
  logic                entry_corrected;
  logic                entry_uncorrectable;

  logic                tbl_req;
  logic [1:0]          tbl_op;
  logic [11:0]         tbl_index;
  logic [55:0]         tbl_wdata;
  logic                tbl_flip_a;
  logic [5:0]          tbl_flip_a_bit;
  logic                tbl_flip_b;
  logic [5:0]          tbl_flip_b_bit;
  logic                tbl_ack;
  logic [55:0]         tbl_rdata;
  logic [7:0]          tbl_syndrome;
  logic                inject_parity;
  logic                inject_parity_taken;
  logic                ev_range;
  logic                ev_uncorr;
  logic                ev_corr;
  logic [11:0]         ev_index;
  logic [7:0]          ev_syndrome;

  vcr_ingress #(
    .POSTED_DEPTH (POSTED_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .core_rst         (core_rst),
    .core_rst_early   (core_rst_early),
    .ig_valid         (ig_valid),
    .ig_hdr           (ig_hdr),
    .ig_sb            (ig_sb),
    .ig_ready         (ig_ready),
    .ig_stop          (ig_stop),
    .port_busy        (port_busy),
    .clear_next       (clear_next),
    .lookup_valid     (lookup_valid),
    .bank_enable      (bank_enable),
    .bank_address     (bank_address),
    .ecc_valid        (ecc_valid),
    .ecc_hdr          (ecc_hdr),
    .ecc_sb           (ecc_sb),
    .ecc_type         (ecc_type),
    .ecc_out_of_range (ecc_out_of_range),
    .hold_free_open   (hold_free_open),
    .hold_free_held   (hold_free_held),
    .map_open         (map_open),
    .map_drop         (map_drop),
    .map_drop_type    (map_drop_type),
    .queue_count      (queue_count),
    .enq_valid        (enq_valid),
    .enq_vc           (enq_vc),
    .enq_type         (enq_type)
  );

  vcr_ftable u_ftable (
    .clk                 (clk),
    .core_rst            (core_rst),
    .ctrl_in_reset       (ctrl_in_reset),
    .lookup_valid        (lookup_valid),
    .bank_enable         (bank_enable),
    .bank_address        (bank_address),
    .port_busy           (port_busy),
    .clear_next          (clear_next),
    .tbl_req             (tbl_req),
    .tbl_op              (tbl_op),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_flip_a          (tbl_flip_a),
    .tbl_flip_a_bit      (tbl_flip_a_bit),
    .tbl_flip_b          (tbl_flip_b),
    .tbl_flip_b_bit      (tbl_flip_b_bit),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .tbl_syndrome        (tbl_syndrome),
    .entry_vc_field      (entry_vc_field),
    .entry_ro_enable     (entry_ro_enable),
    .entry_ido_enable    (entry_ido_enable),
    .entry_syndrome      (entry_syndrome),
    .entry_corrected     (entry_corrected),
    .entry_uncorrectable (entry_uncorrectable)
  );

  vcr_map #(
    .POSTED_DEPTH (POSTED_DEPTH)
  ) u_map (
    .clk                 (clk),
    .core_rst            (core_rst),
    .ecc_valid           (ecc_valid),
    .ecc_hdr             (ecc_hdr),
    .ecc_sb              (ecc_sb),
    .ecc_type            (ecc_type),
    .ecc_out_of_range    (ecc_out_of_range),
    .entry_vc_field      (entry_vc_field),
    .entry_ro_enable     (entry_ro_enable),
    .entry_ido_enable    (entry_ido_enable),
    .entry_syndrome      (entry_syndrome),
    .entry_corrected     (entry_corrected),
    .entry_uncorrectable (entry_uncorrectable),
    .hold_free_open      (hold_free_open),
    .hold_free_held      (hold_free_held),
    .map_open            (map_open),
    .map_drop            (map_drop),
    .map_drop_type       (map_drop_type),
    .queue_count         (queue_count),
    .enq_valid           (enq_valid),
    .enq_vc              (enq_vc),
    .enq_type            (enq_type),
    .enq_tag             (enq_tag),
    .enq_ro              (enq_ro),
    .enq_ido             (enq_ido),
    .enq_hdr             (enq_hdr),
    .enq_sb              (enq_sb),
    .enq_bad_parity      (enq_bad_parity),
    .inject_parity       (inject_parity),
    .inject_parity_taken (inject_parity_taken),
    .ev_range            (ev_range),
    .ev_uncorr           (ev_uncorr),
    .ev_corr             (ev_corr),
    .ev_index            (ev_index),
    .ev_syndrome         (ev_syndrome)
  );

  // back end
  logic [23:0]      queue_nonempty;
  logic [23:0][3:0] write_pointer;
  logic [127:0]     read_hdr;
  logic [31:0]      read_sb;
  logic             queue_parity_error;
  logic [11:0]      queue_parity_tag;
  logic [23:0]      head_eligible;
  logic [23:0]      grant;
  logic [7:0][7:0]  credit_init;
  logic             credit_load_pending;

  vcr_queue u_queue (
    .clk                (clk),
    .core_rst           (core_rst),
    .enq_valid          (enq_valid),
    .enq_vc             (enq_vc),
    .enq_type           (enq_type),
    .enq_hdr            (enq_hdr),
    .enq_sb             (enq_sb),
    .enq_bad_parity     (enq_bad_parity),
    .grant              (grant),
    .queue_count        (queue_count),
    .queue_nonempty     (queue_nonempty),
    .write_pointer      (write_pointer),
    .read_hdr           (read_hdr),
    .read_sb            (read_sb),
    .queue_parity_error (queue_parity_error),
    .queue_parity_tag   (queue_parity_tag)
  );

  vcr_order #(
    .POSTED_DEPTH (POSTED_DEPTH)
  ) u_order (
    .clk            (clk),
    .core_rst       (core_rst),
    .enq_valid      (enq_valid),
    .enq_vc         (enq_vc),
    .enq_type       (enq_type),
    .enq_tag        (enq_tag),
    .enq_ro         (enq_ro),
    .enq_ido        (enq_ido),
    .queue_count    (queue_count),
    .queue_nonempty (queue_nonempty),
    .write_pointer  (write_pointer),
    .grant          (grant),
    .head_eligible  (head_eligible)
  );

  vcr_egress u_egress (
    .clk                 (clk),
    .core_rst            (core_rst),
    .ctrl_in_reset       (ctrl_in_reset),
    .credit_init         (credit_init),
    .head_eligible       (head_eligible),
    .grant               (grant),
    .read_hdr            (read_hdr),
    .read_sb             (read_sb),
    .credit_load_pending (credit_load_pending),
    .eg_valid            (eg_valid),
    .eg_hdr              (eg_hdr),
    .eg_sb               (eg_sb),
    .eg_vc               (eg_vc),
    .eg_ready            (eg_ready),
    .eg_credit           (eg_credit)
  );

  // control and status registers
  vcr_csr u_csr (
    .clk                 (clk),
    .clk_ctrl            (clk_ctrl),
    .ctrl_phase          (ctrl_phase),
    .ctrl_rst            (ctrl_rst),
    .ctrl_rst_early      (ctrl_rst_early),
    .core_in_reset       (core_in_reset),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .tbl_req             (tbl_req),
    .tbl_op              (tbl_op),
    .tbl_index           (tbl_index),
    .tbl_wdata           (tbl_wdata),
    .tbl_flip_a          (tbl_flip_a),
    .tbl_flip_a_bit      (tbl_flip_a_bit),
    .tbl_flip_b          (tbl_flip_b),
    .tbl_flip_b_bit      (tbl_flip_b_bit),
    .tbl_ack             (tbl_ack),
    .tbl_rdata           (tbl_rdata),
    .tbl_syndrome        (tbl_syndrome),
    .inject_parity       (inject_parity),
    .inject_parity_taken (inject_parity_taken),
    .ev_range            (ev_range),
    .ev_uncorr           (ev_uncorr),
    .ev_corr             (ev_corr),
    .ev_index            (ev_index),
    .ev_syndrome         (ev_syndrome),
    .queue_parity_error  (queue_parity_error),
    .queue_parity_tag    (queue_parity_tag),
    .credit_init         (credit_init),
    .credit_load_pending (credit_load_pending)
  );

endmodule
