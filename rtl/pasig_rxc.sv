// Two-channel receive combiner with its register ring.
module pasig_rxc
  import rxc_pkg::*;
#(
  parameter int TAPS = 9,
  parameter int NODE_ID = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ADC
  input  logic [11:0] adc_ch0_hg_i,
  input  logic [11:0] adc_ch0_hg_q,
  input  logic        adc_ch0_hg_valid,
  input  logic        adc_ch0_hg_ovr,
  input  logic [11:0] adc_ch0_lg_i,
  input  logic [11:0] adc_ch0_lg_q,
  input  logic        adc_ch0_lg_valid,
  input  logic        adc_ch0_lg_ovr,
  input  logic [11:0] adc_ch1_hg_i,
  input  logic [11:0] adc_ch1_hg_q,
  input  logic        adc_ch1_hg_valid,
  input  logic        adc_ch1_hg_ovr,
  input  logic [11:0] adc_ch1_lg_i,
  input  logic [11:0] adc_ch1_lg_q,
  input  logic        adc_ch1_lg_valid,
  input  logic        adc_ch1_lg_ovr,
  input  logic        adc_chirp_start,

  // FFT
  output logic [15:0] fft_ch0_i,
  output logic [15:0] fft_ch0_q,
  output logic        fft_ch0_valid,
  output logic        fft_ch0_chirp_start,
  output logic        fft_ch0_path,
  output logic [15:0] fft_ch1_i,
  output logic [15:0] fft_ch1_q,
  output logic        fft_ch1_valid,
  output logic        fft_ch1_chirp_start,
  output logic        fft_ch1_path,

  // RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // RESETS
  logic core_reset_n;                       // core reset on core_clk
  logic ring_reset_n;                       // ring reset on ring_clk
  logic core_reset_ring_n;                  // core reset on ring_clk
  logic link_reset_core_n;                  // either reset on core_clk
  logic link_reset_ring_n;                  // either reset on ring_clk

  rxc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(1'b1),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  rxc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .sync_rst_n(1'b1),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  rxc_reset_sync u_core_reset_ring (
    .clk       (ring_clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(1'b1),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ring_n)
  );

  // Each end of a crossing takes the other domain's reset at an edge of its
  // own clock, so a reset there never cuts off a take or an accept in the
  // cycle it loads.
  rxc_reset_sync u_link_reset_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .sync_rst_n(ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_core_n)
  );

  rxc_reset_sync u_link_reset_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .sync_rst_n(core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_ring_n)
  );

  // RING NODE AND REGISTERS
  logic        check;
  logic        check_write;
  logic [15:0] check_addr;
  logic [1:0]  check_status;
  logic        access_write;
  logic [15:0] access_addr;
  logic [15:0] access_wdata;
  logic [15:0] access_rdata;

  logic        cfg_req;
  cfg_t        cfg_data;
  logic        cfg_load;
  tap_cmd_t    cmd_data;
  logic        cfg_ack;
  logic        status_req;
  status_t     status_data;
  logic        status_ack;

  rxc_ring_node #(
    .NODE_ID(NODE_ID)
  ) u_ring_node (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .check       (check),
    .check_write (check_write),
    .check_addr  (check_addr),
    .check_status(check_status),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  rxc_config #(
    .TAPS(TAPS)
  ) u_config (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .core_rst_n  (core_reset_ring_n),
    .link_rst_n  (link_reset_ring_n),
    .core_link_rst_n(link_reset_core_n),
    .scan_en     (scan_en),
    .check       (check),
    .check_write (check_write),
    .check_addr  (check_addr),
    .check_status(check_status),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_load    (cfg_load),
    .cmd_data    (cmd_data),
    .cfg_ack     (cfg_ack),
    .status_req  (status_req),
    .status_data (status_data),
    .status_ack  (status_ack)
  );

  // CORE END OF THE CROSSING
  cfg_t     cfg;
  logic     cfg_valid;
  tap_cmd_t tap_cmd;
  logic     tap_new;
  status_t  status;

  rxc_config_core u_config_core (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .link_rst_n (link_reset_core_n),
    .ring_link_rst_n(link_reset_ring_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_load   (cfg_load),
    .cmd_data   (cmd_data),
    .cfg_ack    (cfg_ack),
    .status_req (status_req),
    .status_data(status_data),
    .status_ack (status_ack),
    .cfg        (cfg),
    .cfg_valid  (cfg_valid),
    .tap_cmd    (tap_cmd),
    .tap_new    (tap_new),
    .status     (status)
  );

  // TAP STORE
  logic             ready;
  logic [1:0]       chirp_in;
  logic [1:0]       chirp_swap;
  logic [1:0]       active_set;
  logic [1:0][1:0]  set_updated;
  logic [1:0]       swap_armed;
  logic [1:0]       set_write;
  logic [1:0]       set_read;
  logic [1:0]       set_sel;
  logic [1:0][3:0]  set_slot;
  logic [1:0][31:0] set_wdata;
  logic [1:0][31:0] set_rdata;

  rxc_tap_store #(
    .TAPS(TAPS)
  ) u_tap_store (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .link_rst_n     (link_reset_core_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_seq_last   (cfg.seq_last),
    .cfg_profile_seq(cfg.profile_seq),
    .cfg_gain       ({cfg.gain_q, cfg.gain_i}),
    .tap_cmd        (tap_cmd),
    .tap_new        (tap_new),
    .ready          (ready),
    .chirp_in       (chirp_in),
    .chirp_swap     (chirp_swap),
    .active_set     (active_set),
    .set_updated    (set_updated),
    .swap_armed     (swap_armed),
    .set_write      (set_write),
    .set_read       (set_read),
    .set_sel        (set_sel),
    .set_slot       (set_slot),
    .set_wdata      (set_wdata),
    .set_rdata      (set_rdata),
    .tap_seq        (status.tap_seq),
    .tap_rdata_i    (status.tap_rdata_i),
    .tap_rdata_q    (status.tap_rdata_q)
  );

  assign status.ready = ready;

  // CHANNELS
  rxc_channel #(
    .TAPS(TAPS)
  ) u_channel0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .adc_hg_i       (adc_ch0_hg_i),
    .adc_hg_q       (adc_ch0_hg_q),
    .adc_hg_valid   (adc_ch0_hg_valid),
    .adc_hg_ovr     (adc_ch0_hg_ovr),
    .adc_lg_i       (adc_ch0_lg_i),
    .adc_lg_q       (adc_ch0_lg_q),
    .adc_lg_valid   (adc_ch0_lg_valid),
    .adc_lg_ovr     (adc_ch0_lg_ovr),
    .adc_chirp_start(adc_chirp_start),
    .fft_i          (fft_ch0_i),
    .fft_q          (fft_ch0_q),
    .fft_valid      (fft_ch0_valid),
    .fft_chirp_start(fft_ch0_chirp_start),
    .fft_path       (fft_ch0_path),
    .cfg            (cfg),
    .channel_id     (1'b0),
    .ready          (ready),
    .chirp_in       (chirp_in[0]),
    .chirp_swap     (chirp_swap[0]),
    .swap_armed     (swap_armed[0]),
    .active_set     (active_set[0]),
    .set_updated    (set_updated[0]),
    .set_write      (set_write[0]),
    .set_read       (set_read[0]),
    .set_sel        (set_sel[0]),
    .set_slot       (set_slot[0]),
    .set_wdata      (set_wdata[0]),
    .set_rdata      (set_rdata[0]),
    .status         (status.ch0)
  );

  rxc_channel #(
    .TAPS(TAPS)
  ) u_channel1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .adc_hg_i       (adc_ch1_hg_i),
    .adc_hg_q       (adc_ch1_hg_q),
    .adc_hg_valid   (adc_ch1_hg_valid),
    .adc_hg_ovr     (adc_ch1_hg_ovr),
    .adc_lg_i       (adc_ch1_lg_i),
    .adc_lg_q       (adc_ch1_lg_q),
    .adc_lg_valid   (adc_ch1_lg_valid),
    .adc_lg_ovr     (adc_ch1_lg_ovr),
    .adc_chirp_start(adc_chirp_start),
    .fft_i          (fft_ch1_i),
    .fft_q          (fft_ch1_q),
    .fft_valid      (fft_ch1_valid),
    .fft_chirp_start(fft_ch1_chirp_start),
    .fft_path       (fft_ch1_path),
    .cfg            (cfg),
    .channel_id     (1'b1),
    .ready          (ready),
    .chirp_in       (chirp_in[1]),
    .chirp_swap     (chirp_swap[1]),
    .swap_armed     (swap_armed[1]),
    .active_set     (active_set[1]),
    .set_updated    (set_updated[1]),
    .set_write      (set_write[1]),
    .set_read       (set_read[1]),
    .set_sel        (set_sel[1]),
    .set_slot       (set_slot[1]),
    .set_wdata      (set_wdata[1]),
    .set_rdata      (set_rdata[1]),
    .status         (status.ch1)
  );

endmodule
