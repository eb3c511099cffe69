module vcr_order #(
  parameter int POSTED_DEPTH = 14
) (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              enq_valid,
  input  logic [2:0]        enq_vc,
  input  logic [1:0]        enq_type,
  input  logic [11:0]       enq_tag,
  input  logic              enq_ro,
  input  logic              enq_ido,
  input  logic [23:0][4:0]  queue_count,
  input  logic [23:0]       queue_nonempty,
  // posted tags are placed by count, so the posted write pointers are left unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0][3:0]  write_pointer,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0]       grant,
  output logic [23:0]       head_eligible
);

  localparam int OLDER_WIDTH = (POSTED_DEPTH < 16) ? 4 : 5;

  typedef logic [OLDER_WIDTH-1:0] older_t;
  typedef logic [POSTED_DEPTH-1:0][11:0] ranks_t;

  // non-posted at index 0, completion at index 1
  logic [7:0]                          posted_write;
  logic [7:0]                          posted_grant;
  logic [7:0][4:0]                     posted_count;
  logic [7:0][1:0][15:0]               entry_write;
  older_t                              enq_posted_count;
  older_t                              enq_posted_left;

  logic [7:0][POSTED_DEPTH-1:0][11:0]  posted_tag;
  logic [7:0][POSTED_DEPTH-1:0][11:0]  shifted_tag;
  logic [7:0][1:0][15:0][11:0]         entry_tag;
  logic [7:0][1:0][15:0]               entry_ido;
  logic [7:0][15:0]                    completion_ro;
  older_t [7:0][1:0][15:0]             entry_older;

  logic [7:0][1:0][15:0]               head_select;
  logic [7:0][1:0]                     head_ok;
  logic [7:0][1:0]                     next_ok;
  logic [7:0][1:0]                     eligible;

  function automatic logic may_pass(
    input logic [11:0] tag,
    input logic        ido,
    input logic        ro,
    input older_t      older,
    input ranks_t      ranks
  );
    logic [POSTED_DEPTH-1:0] blocking;
    for (int r = 0; r < POSTED_DEPTH; r++) begin
      blocking[r] = (ranks[r] == tag) && (older > older_t'(r));
    end
    return (older == '0) || ro || (ido && !(|blocking));
  endfunction

  // enqueue decode
  for (genvar v = 0; v < 8; v++) begin : enqueue_decode
    always_comb begin
      posted_write[v] = enq_valid && (enq_vc == 3'(v)) && (enq_type == 2'd0);
      posted_grant[v] = grant[3*v];
      posted_count[v] = queue_count[3*v];
    end

    for (genvar k = 0; k < 2; k++) begin : kind
      always_comb begin
        for (int s = 0; s < 16; s++) begin
          entry_write[v][k][s] = enq_valid && (enq_vc == 3'(v)) && (enq_type == 2'(k + 1)) && (write_pointer[3*v+k+1] == 4'(s));
        end
      end
    end
  end

  // posted headers ahead of a new entry
  always_comb begin
    enq_posted_count = '0;
    for (int v = 0; v < 8; v++) begin
      enq_posted_count = enq_posted_count | (older_t'(posted_count[v]) & {OLDER_WIDTH{enq_vc == 3'(v)}});
    end
    enq_posted_left = enq_posted_count - older_t'(1);
  end

  // posted tags by rank
  for (genvar v = 0; v < 8; v++) begin : posted_rank
    always_comb begin
      shifted_tag[v] = {posted_tag[v][POSTED_DEPTH-1], posted_tag[v][POSTED_DEPTH-1:1]};
    end

    always_ff @(posedge clk) begin
      for (int r = 0; r < POSTED_DEPTH; r++) begin
        if (posted_grant[v]) begin
          if (posted_write[v] && (posted_count[v] == 5'(r + 1)))
            posted_tag[v][r] <= enq_tag;
          else
            posted_tag[v][r] <= shifted_tag[v][r];
        end else if (posted_write[v] && (posted_count[v] == 5'(r))) begin
          posted_tag[v][r] <= enq_tag;
        end
      end
    end
  end

  // non-posted and completion entries
  for (genvar v = 0; v < 8; v++) begin : entry_store
    for (genvar k = 0; k < 2; k++) begin : kind
      always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
          if (entry_write[v][k][s]) begin
            entry_tag[v][k][s] <= enq_tag;
            entry_ido[v][k][s] <= enq_ido;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < 16; s++) begin
        if (entry_write[v][1][s])
          completion_ro[v][s] <= enq_ro;
      end
    end
  end

  // the count taken at enqueue already excludes a posted header granted at the same edge
  for (genvar v = 0; v < 8; v++) begin : entry_age
    for (genvar k = 0; k < 2; k++) begin : kind
      always_ff @(posedge clk) begin
        for (int s = 0; s < 16; s++) begin
          if (entry_write[v][k][s]) begin
            if (posted_grant[v])
              entry_older[v][k][s] <= enq_posted_left;
            else
              entry_older[v][k][s] <= enq_posted_count;
          end else if (posted_grant[v] && (entry_older[v][k][s] != '0)) begin
            entry_older[v][k][s] <= entry_older[v][k][s] - older_t'(1);
          end
        end
      end
    end
  end

  // one-hot copy of the read pointers, so that no decoder sits in the eligibility cycle
  for (genvar v = 0; v < 8; v++) begin : head_rotate
    for (genvar k = 0; k < 2; k++) begin : kind
      always_ff @(posedge clk) begin
        if (core_rst)
          head_select[v][k] <= 16'd1;
        else if (grant[3*v+k+1])
          head_select[v][k] <= {head_select[v][k][14:0], head_select[v][k][15]};
      end
    end
  end

  // head and next entry of every queue
  for (genvar v = 0; v < 8; v++) begin : head_check
    for (genvar k = 0; k < 2; k++) begin : kind
      always_comb begin
        logic [15:0] next_select;
        logic [11:0] head_tag;
        logic [11:0] next_tag;
        logic        head_ido;
        logic        next_ido;
        logic        head_ro;
        logic        next_ro;
        older_t      head_older;
        older_t      next_older;

        next_select = {head_select[v][k][14:0], head_select[v][k][15]};
        head_tag = '0;
        next_tag = '0;
        head_ido = 1'b0;
        next_ido = 1'b0;
        head_ro = 1'b0;
        next_ro = 1'b0;
        head_older = '0;
        next_older = '0;
        for (int s = 0; s < 16; s++) begin
          head_tag = head_tag | (entry_tag[v][k][s] & {12{head_select[v][k][s]}});
          next_tag = next_tag | (entry_tag[v][k][s] & {12{next_select[s]}});
          head_ido = head_ido | (entry_ido[v][k][s] & head_select[v][k][s]);
          next_ido = next_ido | (entry_ido[v][k][s] & next_select[s]);
          head_older = head_older | (entry_older[v][k][s] & {OLDER_WIDTH{head_select[v][k][s]}});
          next_older = next_older | (entry_older[v][k][s] & {OLDER_WIDTH{next_select[s]}});
          if (k == 1) begin
            head_ro = head_ro | (completion_ro[v][s] & head_select[v][k][s]);
            next_ro = next_ro | (completion_ro[v][s] & next_select[s]);
          end
        end

        head_ok[v][k] = queue_nonempty[3*v+k+1] && may_pass(head_tag, head_ido, head_ro, head_older, posted_tag[v]);
        next_ok[v][k] = (queue_count[3*v+k+1] > 5'd1) && may_pass(next_tag, next_ido, next_ro, next_older, posted_tag[v]);
      end
    end
  end

  // eligibility register
  for (genvar v = 0; v < 8; v++) begin : eligible_update
    for (genvar k = 0; k < 2; k++) begin : kind
      always_ff @(posedge clk) begin
        if (core_rst)
          eligible[v][k] <= 1'b0;
        else if (grant[3*v+k+1])
          eligible[v][k] <= next_ok[v][k];
        else
          eligible[v][k] <= head_ok[v][k];
      end
    end
  end

  for (genvar v = 0; v < 8; v++) begin : head_output
    always_comb begin
      head_eligible[3*v] = queue_nonempty[3*v];
      head_eligible[3*v+1] = eligible[v][0];
      head_eligible[3*v+2] = eligible[v][1];
    end
  end

endmodule
