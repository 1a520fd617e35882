// Complex FIR on the LG samples, output in HG scale four cycles after the sample.
module rxc_fir #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0]           lg_i,            // input register
  input  logic [11:0]           lg_q,
  input  logic [TAPS-1:0][31:0] taps,            // active set, {Q, I}
  input  logic [3:0]            stamp_in,
  output logic [TAPS-1:0][23:0] regressor,       // {Q, I} of lg(t - j)
  output logic [31:0]           y,               // {Q, I}
  output logic [3:0]            stamp_out
);

  // REGRESSOR
  logic [TAPS-1:1][23:0] line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[TAPS-2:1], lg_q, lg_i};
    end
  end

  assign regressor = {line, lg_q, lg_i};

  // PRODUCTS
  // Per tap: xr*wr, -xi*wi, -xr*wi, -xi*wr, each as sum and carry rows.
  logic [TAPS-1:0][7:0][27:0] rows;
  logic [TAPS-1:0][7:0][27:0] rows_q;

  for (genvar j = 0; j < TAPS; j++) begin : tap
    for (genvar m = 0; m < 4; m++) begin : term
      rxc_mul_cs #(
        .AW(12),
        .BW(16),
        .PW(28)
      ) u_term (
        .a     (regressor[j][12*(m%2)+:12]),
        .b     (taps[j][16*((m/2)^(m%2))+:16]),
        .negate(m != 0),
        .sum   (rows[j][2*m]),
        .carry (rows[j][2*m+1])
      );
    end
  end

  // TAP SUMS
  // The imaginary part is held as Im - 1, the complement of its negated
  // products. Im itself reaches +2^27 (x = -2048 - 2048j, w = -32768 - 32768j),
  // which 28 bits do not hold.
  logic [TAPS-1:0][27:0] real_part;
  logic [TAPS-1:0][27:0] imag_part;

  // The pipeline from rows_q to y has no reset, to save clock power. It is
  // loaded in every cycle and holds no state, so four edges in or after reset
  // flush it, and the flags of the HG word and the NLMS window mask y until then.
  always_ff @(posedge clk) begin
    rows_q <= rows;
    for (int j = 0; j < TAPS; j++) begin
      real_part[j] <= rows_q[j][0] + rows_q[j][1] + rows_q[j][2] + rows_q[j][3];
      imag_part[j] <= ~(rows_q[j][4] + rows_q[j][5] + rows_q[j][6] + rows_q[j][7]);
    end
  end

  // ADDER TREE
  // The rounding constant of the output enters here as one more row, and on
  // the imaginary side with the one taken off each tap sum.
  logic [TAPS:0][31:0] real_rows;
  logic [TAPS:0][31:0] imag_rows;
  logic [1:0][31:0] real_tree;
  logic [1:0][31:0] imag_tree;

  always_comb begin
    real_rows[TAPS] = 32'd512;
    imag_rows[TAPS] = 32'(512 + TAPS);
    for (int j = 0; j < TAPS; j++) begin
      real_rows[j] = 32'($signed(real_part[j]));
      imag_rows[j] = 32'($signed(imag_part[j]));
    end
  end

  rxc_csa_tree #(
    .ROWS (TAPS + 1),
    .WIDTH(32)
  ) u_real_tree (
    .rows (real_rows),
    .sum  (real_tree[0]),
    .carry(real_tree[1])
  );

  rxc_csa_tree #(
    .ROWS (TAPS + 1),
    .WIDTH(32)
  ) u_imag_tree (
    .rows (imag_rows),
    .sum  (imag_tree[0]),
    .carry(imag_tree[1])
  );

  // LOW BITS
  // Bits 9..0 of the two rows are added here and only their carry is kept,
  // which takes that part of the final add out of the output stage.
  logic [1:0][31:10] real_high_q;
  logic [1:0][31:10] imag_high_q;
  logic real_carry_q;
  logic imag_carry_q;

  always_ff @(posedge clk) begin
    real_high_q <= {real_tree[1][31:10], real_tree[0][31:10]};
    imag_high_q <= {imag_tree[1][31:10], imag_tree[0][31:10]};
    real_carry_q <= 1'(({1'b0, real_tree[0][9:0]} + {1'b0, real_tree[1][9:0]}) >> 10);
    imag_carry_q <= 1'(({1'b0, imag_tree[0][9:0]} + {1'b0, imag_tree[1][9:0]}) >> 10);
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] output_value(input logic [1:0][31:10] high, input logic carry);
    logic signed [21:0] scaled;

    scaled = $signed(high[0] + high[1] + 22'(carry));
    if (scaled > 22'sd32767) begin
      return 16'h7FFF;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end else begin
      return scaled[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    y <= {output_value(imag_high_q, imag_carry_q), output_value(real_high_q, real_carry_q)};
  end

  // STAMP
  logic [3:1][3:0] stamp_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_line <= '0;
      stamp_out <= '0;
    end else begin
      stamp_line <= {stamp_line[2:1], stamp_in};
      stamp_out <= stamp_line[3];
    end
  end

endmodule
