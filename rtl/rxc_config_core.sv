// Core ends of the crossings between the register file and the core.
module rxc_config_core
  import rxc_pkg::*;
(
  input  logic     clk,                     // core_clk
  input  logic     rst_n,                   // core reset
  input  logic     link_rst_n,              // either reset on core_clk
  input  logic     ring_link_rst_n,         // either reset on ring_clk, the ring end's
  input  logic     scan_en,

  // FROM THE RING
  input  logic     cfg_req,
  input  cfg_t     cfg_data,
  input  logic     cfg_load,
  input  tap_cmd_t cmd_data,
  output logic     cfg_ack,

  // TO THE RING
  output logic     status_req,
  output status_t  status_data,
  input  logic     status_ack,

  // CORE
  output cfg_t     cfg,
  output logic     cfg_valid,               // a configuration has arrived since the core reset
  output tap_cmd_t tap_cmd,
  output logic     tap_new,                 // pulse: tap_cmd holds a new command
  input  status_t  status
);

  // CONFIGURATION RECEIVE
  logic req_seen;
  logic take;
  logic load;                               // a take that replaces the configuration

  rxc_sync u_cfg_req (
    .clk  (clk),
    .rst_n(link_rst_n),
    .d    (cfg_req),
    .q    (req_seen)
  );

  assign take = req_seen != cfg_ack;
  assign load = take && cfg_load;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      cfg_ack <= 1'b0;
      tap_new <= 1'b0;
    end else begin
      tap_new <= take && cmd_data.seq != tap_cmd.seq;
      if (take) begin
        cfg_ack <= req_seen;
      end
    end
  end

  // Each gate below stays open in its own reset, so the registers behind it
  // take their reset values at a clock edge as well.
  logic command_clock;
  logic settings_clock;

  rxc_clock_gate u_command_gate (
    .clk        (clk),
    .enable     (take | ~link_rst_n),
    .test_enable(scan_en),
    .gclk       (command_clock)
  );

  always_ff @(posedge command_clock or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tap_cmd <= '0;
    end else begin
      tap_cmd <= cmd_data;
    end
  end

  // kept through a ring reset
  rxc_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gclk       (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg <= cfg_data;
      cfg_valid <= 1'b1;
    end
  end

  // STATUS SEND
  logic ack_seen;

  rxc_sync u_status_ack (
    .clk  (clk),
    .rst_n(link_rst_n),
    .d    (status_ack),
    .q    (ack_seen)
  );

  logic send;
  logic send_armed;                         // the data are loaded and the toggle is due
  logic status_clock;

  assign send = ack_seen == status_req && !send_armed;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      send_armed <= 1'b0;
    end else if (send) begin
      send_armed <= 1'b1;
    end else if (status_req != ack_seen) begin
      send_armed <= 1'b0;
    end
  end

  // The toggle follows the data by one edge, so a core reset that meets
  // their load clears send_armed before the toggle is due. It is cleared by
  // the ring end's link reset, the net that clears that end's take too.
  always_ff @(posedge clk or negedge ring_link_rst_n) begin
    if (!ring_link_rst_n) begin
      status_req <= 1'b0;
    end else if (send_armed && status_req == ack_seen) begin
      status_req <= ~status_req;
    end
  end

  // The gate opens only on the edge that arms a send, so the data stay
  // held until the ring acknowledges them. The data have no reset and
  // hold through a link reset, since the ring end can take them in the
  // cycles before it sees the core reset.
  rxc_clock_gate u_status_gate (
    .clk        (clk),
    .enable     (send & link_rst_n),
    .test_enable(scan_en),
    .gclk       (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_data <= status;
  end

endmodule
