`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_COMPARED = 64;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, every other input held low
  vcr dut (
    .clk(clk),
    .rst_n(1'b1),
    .ctrl_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig_valid(1'b0),
    .ig_hdr(128'd0),
    .ig_sb(32'd0),
    .eg_ready(1'b0),
    .eg_credit(16'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(16'd0),
    .s_axi_rready(1'b0)
  );

  int netlist_length [CHAINS];
  int netlist_inverting [CHAINS];
  int netlist_flops = -1;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int failures = 0;

  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic string netlist_chain(int chain);
    if (netlist_length[chain] < 0)
      return "chain broken";
    return $sformatf("%0d flops %0s", netlist_length[chain],
      netlist_inverting[chain] ? "inverting" : "true");
  endfunction

  task automatic result(string rule, bit passed, string detail);
    $display("%s %s: %s", passed ? "PASS" : "FAIL", rule, detail);
    if (!passed)
      failures++;
  endtask

  // chain lengths and polarities traced in the netlist
  task automatic read_trace();
    string path;
    string word;
    int file;
    int chain;
    int length;
    int inverting;
    for (int c = 0; c < CHAINS; c++)
      netlist_length[c] = -1;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("FAIL input: no +trace file");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL input: %s is missing", path);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "flops" && $fscanf(file, "%d", netlist_flops) == 1)
        continue;
      if (word == "chain" && $fscanf(file, "%d %d %d", chain, length, inverting) == 3 &&
          chain >= 0 && chain < CHAINS) begin
        netlist_length[chain] = length;
        netlist_inverting[chain] = inverting;
        continue;
      end
      $display("FAIL input: unexpected '%s' in %s", word, path);
      $display("SCAN FAIL");
      $finish;
    end
    $fclose(file);
  endtask

  initial begin
    int seed;
    int cycles;
    int total;
    int shortest;
    int longest;
    read_trace();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // long enough for a chain one flop over the balanced length plus the compared bits
    cycles = (netlist_flops + CHAINS - 1) / CHAINS + 1 + 3 * MIN_COMPARED;
    if (netlist_flops <= 0 || cycles > MAX_CYCLES) begin
      $display("FAIL input: %0d flops in the trace", netlist_flops);
      $display("SCAN FAIL");
      $finish;
    end

    // every flop starts unknown, so a chain's output stays unknown until the first bit arrives
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][n] = scan_out[c];
        sent[c][n] = $urandom % 2;
        scan_in[c] = sent[c][n];
      end
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    total = 0;
    shortest = MAX_CYCLES;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      bit inverting;
      int compared;
      int mismatches;
      string detail;
      length = -1;
      for (int n = 0; n < cycles && length < 0; n++)
        if (known(seen[c][n]))
          length = n;
      if (length < 0) begin
        result($sformatf("chain %0d", c), 0,
          $sformatf("scan_out[%0d] stays unknown for %0d cycles, netlist %0s", c, cycles,
            netlist_chain(c)));
        continue;
      end
      inverting = seen[c][length] ^ sent[c][0];
      compared = 0;
      mismatches = 0;
      for (int n = length; n < cycles; n++) begin
        compared++;
        if (!known(seen[c][n]) || seen[c][n] !== (sent[c][n - length] ^ inverting))
          mismatches++;
      end
      total += length;
      shortest = length < shortest ? length : shortest;
      longest = length > longest ? length : longest;
      detail = $sformatf("%0d flops, %0s, %0d of %0d bits wrong, netlist %0s", length,
        inverting ? "inverting" : "true", mismatches, compared, netlist_chain(c));
      result($sformatf("chain %0d", c),
        mismatches == 0 && compared >= MIN_COMPARED && length == netlist_length[c] &&
        inverting == netlist_inverting[c], detail);
    end

    result("balance", longest - shortest <= 1 && longest > 0,
      $sformatf("chains of %0d to %0d flops, limit one flop apart", shortest, longest));
    result("coverage", total == netlist_flops,
      $sformatf("%0d flops shifted, %0d in the netlist", total, netlist_flops));
    $display("SCAN %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
