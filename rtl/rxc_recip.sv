// Approximate reciprocal of the floored window power, leading one and corrected mantissa.
module rxc_recip #(
  parameter int WIDTH = 27
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] power,
  output logic [4:0]       exponent,       // E, two cycles after power
  output logic [8:0]       quotient        // q9, 1/power ~ q9 * 2^-(E+9)
);

  logic [4:0] lead;
  logic [7:0] aligned;
  logic [4:0] lead_q;
  logic [7:0] mantissa_q;
  logic [7:0] correction;

  // LEADING ONE
  // A zero power leaves E and the mantissa at zero.
  always_comb begin
    lead = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (power[i]) begin
        lead = 5'(i);
      end
    end
  end

  // eight bits below the leading one, zeros appended
  assign aligned = 8'({power, 8'b0} >> lead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= '0;
      mantissa_q <= '0;
    end else begin
      lead_q <= lead;
      mantissa_q <= aligned;
    end
  end

  // CORRECTION
  always_comb begin
    case (mantissa_q[7:5])
      3'd0: correction = 8'd14;
      3'd1: correction = 8'd33;
      3'd2: correction = 8'd42;
      3'd3: correction = 8'd44;
      3'd4: correction = 8'd40;
      3'd5: correction = 8'd33;
      3'd6: correction = 8'd22;
      default: correction = 8'd8;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      quotient <= '0;
    end else begin
      exponent <= lead_q;
      quotient <= 9'(10'd512 - 10'(mantissa_q) - 10'(correction));
    end
  end

endmodule
