package vcr_ecc_pkg;

  // Data bit i has the i-th three-element subset of the eight check bits,
  // in lexicographic order, as its column of the Hsiao matrix. The subset is
  // found by counting, not by listing, to keep elaboration loops short.
  function automatic logic [7:0] hsiao_column(input int data_bit);
    int rest;
    int first;
    int second;
    logic found;
    rest = data_bit;
    first = 0;
    found = 1'b0;
    for (int a = 0; a < 6; a++) begin
      if (!found) begin
        if (rest < (7 - a) * (6 - a) / 2) begin
          first = a;
          found = 1'b1;
        end else begin
          rest = rest - (7 - a) * (6 - a) / 2;
        end
      end
    end
    second = first + 1;
    found = 1'b0;
    for (int b = 1; b < 7; b++) begin
      if (!found && b > first) begin
        if (rest < 7 - b) begin
          second = b;
          found = 1'b1;
        end else begin
          rest = rest - (7 - b);
        end
      end
    end
    return (8'd1 << first) | (8'd1 << second) | (8'd1 << (second + 1 + rest));
  endfunction

endpackage
