// Shared requantizer

module tmt_requant (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic [15:0] scale,
  input  logic [5:0] shift,
  input  logic load,
  input  logic load_final,
  input  logic [3:0][1:0][31:0] result,
  output logic out_valid,
  output logic [1:0] out_column,
  output logic out_final,
  output logic [7:0] out_value
);

  logic [3:0] full;
  logic [3:0] take;
  logic [1:0] take_column;
  logic block_final;
  logic [5:0] valid;
  logic [5:0][1:0] column;
  logic [5:0] last_block;
  logic [1:0][31:0] operand;
  logic [31:0] value;
  logic [8:0] one;
  logic [8:0] two;
  logic [8:0] negate;
  logic [8:0][33:0] digit_row;
  logic [8:0][48:0] rows;
  logic [5:0][48:0] level1;
  logic [3:0][48:0] level2;
  logic [3:0][48:0] partial;
  logic [48:0] offset;
  logic [48:0] round_bit;
  logic [3:0][48:0] level3;
  logic [2:0][48:0] level4;
  logic [1:0][48:0] product;
  logic [48:0] rounded;
  logic [48:0] shifted;
  logic in_range;

  // add three vectors into a sum and a carry vector
  function automatic logic [1:0][48:0] compress(input logic [48:0] x, input logic [48:0] y, input logic [48:0] z);
    compress[0] = x ^ y ^ z;
    compress[1] = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // take the lowest-numbered full result register
  assign take[0] = full[0];
  assign take[1] = full[1] & ~full[0];
  assign take[2] = full[2] & ~|full[1:0];
  assign take[3] = full[3] & ~|full[2:0];
  assign take_column = {take[3] | take[2], take[3] | take[1]};

  // track which result registers hold a result not yet taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~take) | {4{load}};
    end
  end

  // note whether the loaded block is the product's last
  always_ff @(posedge gated_clk) begin
    if (load) begin
      block_final <= load_final;
    end
  end

  // check that no result register is written while it still holds a result
  // Checking starts at the first sampled reset, because a simulation from random state can show rst_n
  // high before the column's asynchronous clear of it has acted.
  always @(posedge clk) begin : load_check
    static bit reset_seen = 1'b0;
    if (rst_n && reset_seen) begin
      assert (!(load && (full & ~take) != 4'b0000));
    end
    reset_seen |= !rst_n;
  end

  // carry the valid bit down the six stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], |take};
    end
  end

  // carry the column and the last-block flag with it
  always_ff @(posedge gated_clk) begin
    column <= {column[4:0], take_column};
    last_block <= {last_block[4:0], block_final & take[3]};
  end

  assign out_valid = valid[5];
  assign out_column = column[5];
  assign out_final = last_block[5];

  // capture the taken result
  always_ff @(posedge gated_clk) begin
    if (|take) begin
      operand <= result[take_column];
    end
  end

  // resolve the carry-save result
  always_ff @(posedge gated_clk) begin
    value <= operand[0] + operand[1];
  end

  // recode the scale into radix-4 Booth digits
  // The scale is fixed for a product, so the digits select whole multiples of the value.
  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic [33:0] magnitude;
    logic [33:0] signed_row;

    if (digit == 8) begin : g_top
      assign high = 1'b0;
      assign middle = 1'b0;
    end else begin : g_lower
      assign high = scale[2 * digit + 1];
      assign middle = scale[2 * digit];
    end
    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = scale[2 * digit - 1];
    end
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[digit] = high;
    assign magnitude = ({34{one[digit]}} & 34'($signed(value)))
                     | ({34{two[digit]}} & {value[31], value, 1'b0});
    assign signed_row = magnitude ^ {34{negate[digit]}};

    // flip the sign bit so that the row reads as unsigned with a fixed offset
    assign digit_row[digit] = {~signed_row[33], signed_row[32:0]};

    // place the row, with the previous digit's negation in its free low slot
    if (digit == 0) begin : g_row0
      assign rows[0] = 49'(digit_row[0]);
    end else begin : g_row
      assign rows[digit] = 49'({digit_row[digit], 1'b0, negate[digit - 1]}) << (2 * digit - 2);
    end
  end

  // compress the nine rows to four
  assign {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = compress(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);

  always_ff @(posedge gated_clk) begin
    partial <= level2;
  end

  // add the row offsets, minus 2^33 for each digit modulo 2^49, and the rounding bit
  assign offset = {16'haaab, 33'd0};
  assign round_bit = (shift == 6'd0) ? 49'd0 : (49'd1 << (shift - 6'd1));
  assign {level3[1], level3[0]} = compress(partial[0], partial[1], partial[2]);
  assign {level3[3], level3[2]} = compress(partial[3], offset, round_bit);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  always_ff @(posedge gated_clk) begin
    product <= compress(level4[0], level4[1], level4[2]);
  end

  // resolve the rounded product
  always_ff @(posedge gated_clk) begin
    rounded <= product[0] + product[1];
  end

  // shift and saturate to INT8
  assign shifted = $signed(rounded) >>> shift;
  assign in_range = (&shifted[48:7]) | ~(|shifted[48:7]);

  always_ff @(posedge gated_clk) begin
    if (in_range) begin
      out_value <= shifted[7:0];
    end else if (rounded[48]) begin
      out_value <= 8'h80;
    end else begin
      out_value <= 8'h7f;
    end
  end

endmodule
