// One path's chirp delay line in a pair of SRAMs, L cycles from write to read data.
module rxc_chirp_buffer
  import rxc_pkg::*;
#(
  parameter logic [31:0] FLAG_MASK = '0           // word bits cleared while the word is not live
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] wdata,                      // word for the write register
  input  logic        clear,                      // wdata is the first word after a clear
  input  logic [10:0] length,                     // L from wdata on, taken with clear
  output logic [31:0] rdata                       // word written L cycles earlier
);

  // WRITE SIDE
  // Word n goes to macro n mod 2 at address (n div 2) mod depth, and the word
  // n - B is read from the other macro in the same cycle.
  logic [CHIRP_ADDR_BITS:1] delay_new;                          // B of the new length above bit 0, which is always set
  logic [CHIRP_ADDR_BITS:0] count;                              // n of the word in the write register
  logic [CHIRP_ADDR_BITS:0] count_next;
  logic [CHIRP_ADDR_BITS:0] source_next;
  logic [31:0] word_q;
  logic [1:0] write_q;
  logic [1:0][CHIRP_ADDR_BITS-1:0] address_q;
  logic [CHIRP_ADDR_BITS:1] delay_q;                            // B in force above bit 0
  logic pad_q;
  logic [CHIRP_ADDR_BITS:0] filled;                             // words written since the last clear
  logic delay_clock;

  // The read address always uses the B in force. The word read in the cycle
  // of a clear is never live, so it may still come from the old B, and the
  // clear stays out of the address path.
  assign delay_new = CHIRP_ADDR_BITS'((length - 11'd1) >> 1);
  assign count_next = count + 1'b1;
  assign source_next = count_next - {delay_q, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      word_q <= '0;
      write_q <= 2'b01;
      address_q <= '0;
      filled <= '0;
    end else begin
      count <= count_next;
      word_q <= wdata;
      write_q <= {count_next[0], ~count_next[0]};
      address_q[0] <= source_next[0] ? count_next[CHIRP_ADDR_BITS:1] : source_next[CHIRP_ADDR_BITS:1];
      address_q[1] <= source_next[0] ? source_next[CHIRP_ADDR_BITS:1] : count_next[CHIRP_ADDR_BITS:1];
      if (clear) begin
        filled <= '0;
      end else if (filled != '1) begin
        filled <= filled + 1'b1;
      end
    end
  end

  // open in reset, so reset values load without an edge
  rxc_clock_gate u_delay_gate (
    .clk        (clk),
    .enable     (clear | ~rst_n),
    .test_enable(scan_en),
    .gclk       (delay_clock)
  );

  always_ff @(posedge delay_clock or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= CHIRP_ADDR_BITS'((MAX_CHIRP_LEN - 1) >> 1);
      pad_q <= 1'b1;
    end else begin
      delay_q <= delay_new;
      pad_q <= ~length[0];
    end
  end

  // MACROS
  logic [1:0][31:0] dout;

  for (genvar b = 0; b < 2; b++) begin : bank
`ifdef PASIG_RXC_512
    rxc_sram_256x32 u_sram (
`else
    rxc_sram_512x32 u_sram (
`endif
      .clk   (clk),
      .enable(1'b1),
      .write (write_q[b]),
      .addr  (address_q[b]),
      .wdata (word_q),
      .rdata (dout[b])
    );
  end

  // READ SIDE
  // Each dout0 is captured at the rising edge after its read, before the
  // macro model turns it unknown.
  logic live_1;
  logic pad_1;
  logic bank_1;
  logic [1:0][31:0] capture;
  logic live_2;
  logic pad_2;
  logic bank_2;
  logic [31:0] word_c;
  logic [31:0] word_p;
  logic live_p;
  logic pad_p;
  logic [31:0] word;
  logic live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_1 <= 1'b0;
      pad_1 <= 1'b0;
      bank_1 <= 1'b0;
      live_2 <= 1'b0;
      pad_2 <= 1'b0;
      bank_2 <= 1'b0;
      live_p <= 1'b0;
      pad_p <= 1'b0;
    end else begin
      live_1 <= filled >= {delay_q, 1'b1};
      pad_1 <= pad_q;
      bank_1 <= ~count[0];
      live_2 <= live_1;
      pad_2 <= pad_1;
      bank_2 <= bank_1;
      live_p <= live_2;
      pad_p <= pad_2;
    end
  end

  // The read words have no reset, to save clock power. They take the macro
  // data, which is undefined anyway until the word is written, and the live
  // flags, which are reset, mask the flag bits of any word held after reset.
  always_ff @(posedge clk) begin
    capture <= dout;
    word_p <= word_c;
  end

  assign word_c = capture[bank_2];

  // An even L adds the padding register. Where L changes, a read made under
  // the old padding keeps its slot and a direct read that would collide is dropped.
  assign word = pad_p ? word_p : word_c;
  assign live = pad_p ? live_p : (live_2 & ~pad_2);
  assign rdata = word & ~(FLAG_MASK & {32{~live}});

endmodule
