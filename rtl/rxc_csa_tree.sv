// Carry-save reduction of a set of rows to two, modulo the row width.
module rxc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + LEFT;

  if (ROWS == 2) begin : last
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    // full adders
    for (genvar g = 0; g < GROUPS; g++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows passed down
    for (genvar g = 0; g < LEFT; g++) begin : pass
      assign reduced[2*GROUPS+g] = rows[3*GROUPS+g];
    end

    rxc_csa_tree #(
      .ROWS (NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows (reduced),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
