// Signed product in carry-save form, with radix-4 Booth digits taken from the first operand.
module rxc_mul_cs #(
  parameter int AW = 12,
  parameter int BW = 16,
  parameter int PW = 28
) (
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  input  logic          negate,            // form -a*b
  output logic [PW-1:0] sum,
  output logic [PW-1:0] carry
);

  localparam int DIGITS = (AW + 1) / 2;
  localparam int CW = 2 * DIGITS + 1;

  logic [CW-1:0] code;
  logic [PW-1:0] single;
  logic [PW-1:0] double;
  logic [DIGITS-1:0] negative;
  logic [PW-1:0] fix;
  logic [DIGITS:0][PW-1:0] rows;

  assign code = CW'($signed({a, 1'b0}));
  assign single = PW'($signed(b));
  assign double = single << 1;

  // PARTIAL PRODUCTS
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic [PW-1:0] magnitude;

    assign bits = code[2*k+2:2*k];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign negative[k] = bits[2] ^ negate;
    assign magnitude = one ? single : (two ? double : '0);
    assign rows[k] = (negative[k] ? ~magnitude : magnitude) << (2 * k);
  end

  // A negated row is the complement plus one at its lowest bit.
  always_comb begin
    fix = '0;
    for (int k = 0; k < DIGITS; k++) begin
      fix[2*k] = negative[k];
    end
  end

  assign rows[DIGITS] = fix;

  rxc_csa_tree #(
    .ROWS (DIGITS + 1),
    .WIDTH(PW)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

endmodule
