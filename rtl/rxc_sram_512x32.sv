// One 512x32 SRAM, port 0 only.
module rxc_sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // port 1 stays deselected with its clock tied low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~enable),
    .web0  (~write),
    .wmask0(4'hF),
    .addr0 (addr),
    .din0  (wdata),
    .dout0 (rdata),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

endmodule
