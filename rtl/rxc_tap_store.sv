// Tap profile store of both channels with the ring's tap commands.
module rxc_tap_store
  import rxc_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic            clk,
  input  logic            rst_n,            // core reset
  input  logic            link_rst_n,       // either reset on core_clk
  input  logic            scan_en,
  input  logic            cfg_valid,
  input  logic [3:0]      cfg_seq_last,
  input  logic [63:0]     cfg_profile_seq,
  input  logic [31:0]     cfg_gain,         // default tap, {Q, I}
  input  tap_cmd_t        tap_cmd,
  input  logic            tap_new,
  output logic            ready,

  // CHANNELS
  input  logic [1:0]      chirp_in,
  input  logic [1:0]      chirp_swap,
  input  logic [1:0]      active_set,
  input  logic [1:0][1:0] set_updated,
  output logic [1:0]      swap_armed,
  output logic [1:0]      set_write,
  output logic [1:0]      set_read,
  output logic [1:0]      set_sel,
  output logic [1:0][3:0] set_slot,
  output logic [1:0][31:0] set_wdata,
  input  logic [1:0][31:0] set_rdata,

  // RESULT
  output logic            tap_seq,          // seq of the last command done
  output logic [15:0]     tap_rdata_i,
  output logic [15:0]     tap_rdata_q
);

  // COMMAND
  // A ring reset drops the command in flight, so its state sits on the link reset. A job
  // already started runs to its end on the words latched at the start, unreported.
  logic             pending;
  logic             running;
  logic [1:0]       request;
  logic [1:0]       accept;
  logic [1:0]       done;
  logic [1:0]       result_valid;
  logic [1:0][31:0] result_data;
  logic [31:0]      cmd_wdata;
  logic [31:0]      result;
  logic [1:0]       ready_bank;

  assign request[0] = pending && !tap_cmd.channel;
  assign request[1] = pending && tap_cmd.channel;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      tap_seq <= 1'b0;
    end else begin
      if (tap_new) begin
        pending <= 1'b1;
      end else if (accept != 2'b00) begin
        pending <= 1'b0;
      end
      if (accept != 2'b00) begin
        running <= 1'b1;
      end else if (done != 2'b00) begin
        running <= 1'b0;
      end
      if (running && done != 2'b00) begin
        tap_seq <= tap_cmd.seq;
      end
    end
  end

  // Both gates stay open in reset, so reset values load without an edge.
  logic result_clock;
  logic wdata_clock;

  rxc_clock_gate u_result_gate (
    .clk        (clk),
    .enable     ((running && result_valid != 2'b00) | ~link_rst_n),
    .test_enable(scan_en),
    .gclk       (result_clock)
  );

  always_ff @(posedge result_clock or negedge link_rst_n) begin
    if (!link_rst_n) begin
      result <= 32'd0;
    end else begin
      result <= result_valid[0] ? result_data[0] : result_data[1];
    end
  end

  rxc_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     ((accept != 2'b00) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (wdata_clock)
  );

  always_ff @(posedge wdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_wdata <= 32'd0;
    end else begin
      cmd_wdata <= {tap_cmd.wdata_q, tap_cmd.wdata_i};
    end
  end

  assign tap_rdata_i = result[15:0];
  assign tap_rdata_q = result[31:16];
  assign ready = &ready_bank;

  // CHANNEL 0
  logic        mem0_enable;
  logic        mem0_write;
  logic [7:0]  mem0_addr;
  logic [31:0] mem0_wdata;
  logic [31:0] mem0_rdata;

  rxc_tap_bank #(
    .TAPS(TAPS)
  ) u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_first      (cfg_profile_seq[3:0]),
    .cfg_seq_last   (cfg_seq_last),
    .cfg_profile_seq(cfg_profile_seq),
    .cfg_gain       (cfg_gain),
    .ready          (ready_bank[0]),
    .chirp_in       (chirp_in[0]),
    .chirp_swap     (chirp_swap[0]),
    .active_set     (active_set[0]),
    .set_updated    (set_updated[0]),
    .swap_armed     (swap_armed[0]),
    .set_write      (set_write[0]),
    .set_read       (set_read[0]),
    .set_sel        (set_sel[0]),
    .set_slot       (set_slot[0]),
    .set_wdata      (set_wdata[0]),
    .set_rdata      (set_rdata[0]),
    .mem_enable     (mem0_enable),
    .mem_write      (mem0_write),
    .mem_addr       (mem0_addr),
    .mem_wdata      (mem0_wdata),
    .mem_rdata      (mem0_rdata),
    .cmd_request    (request[0]),
    .cmd_write      (tap_cmd.op == 2'd1),
    .cmd_profile    (tap_cmd.profile),
    .cmd_slot       (tap_cmd.slot),
    .cmd_wdata      (cmd_wdata),
    .cmd_accept     (accept[0]),
    .cmd_done       (done[0]),
    .result_valid   (result_valid[0]),
    .result_data    (result_data[0])
  );

  // The macro's Liberty power counts every clock edge, selected or not, and
  // the store is selected in a few cycles only, so its clock is gated by the
  // registered select that it samples at the same edge.
  logic mem0_clock;

  rxc_clock_gate u_store0_gate (
    .clk        (clk),
    .enable     (mem0_enable),
    .test_enable(scan_en),
    .gclk       (mem0_clock)
  );

  rxc_sram_256x32 u_store0 (
    .clk   (mem0_clock),
    .enable(mem0_enable),
    .write (mem0_write),
    .addr  (mem0_addr),
    .wdata (mem0_wdata),
    .rdata (mem0_rdata)
  );

  // CHANNEL 1
  logic        mem1_enable;
  logic        mem1_write;
  logic [7:0]  mem1_addr;
  logic [31:0] mem1_wdata;
  logic [31:0] mem1_rdata;

  rxc_tap_bank #(
    .TAPS(TAPS)
  ) u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_first      (cfg_profile_seq[3:0]),
    .cfg_seq_last   (cfg_seq_last),
    .cfg_profile_seq(cfg_profile_seq),
    .cfg_gain       (cfg_gain),
    .ready          (ready_bank[1]),
    .chirp_in       (chirp_in[1]),
    .chirp_swap     (chirp_swap[1]),
    .active_set     (active_set[1]),
    .set_updated    (set_updated[1]),
    .swap_armed     (swap_armed[1]),
    .set_write      (set_write[1]),
    .set_read       (set_read[1]),
    .set_sel        (set_sel[1]),
    .set_slot       (set_slot[1]),
    .set_wdata      (set_wdata[1]),
    .set_rdata      (set_rdata[1]),
    .mem_enable     (mem1_enable),
    .mem_write      (mem1_write),
    .mem_addr       (mem1_addr),
    .mem_wdata      (mem1_wdata),
    .mem_rdata      (mem1_rdata),
    .cmd_request    (request[1]),
    .cmd_write      (tap_cmd.op == 2'd1),
    .cmd_profile    (tap_cmd.profile),
    .cmd_slot       (tap_cmd.slot),
    .cmd_wdata      (cmd_wdata),
    .cmd_accept     (accept[1]),
    .cmd_done       (done[1]),
    .result_valid   (result_valid[1]),
    .result_data    (result_data[1])
  );

  logic mem1_clock;

  rxc_clock_gate u_store1_gate (
    .clk        (clk),
    .enable     (mem1_enable),
    .test_enable(scan_en),
    .gclk       (mem1_clock)
  );

  rxc_sram_256x32 u_store1 (
    .clk   (mem1_clock),
    .enable(mem1_enable),
    .write (mem1_write),
    .addr  (mem1_addr),
    .wdata (mem1_wdata),
    .rdata (mem1_rdata)
  );

endmodule
