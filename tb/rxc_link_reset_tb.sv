`timescale 1ns/1ps

module rxc_link_reset_tb;

  localparam realtime CORE_PERIOD = 8.0;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 330.0;

  // One trial is a power-up, a scenario and one reset placed at an edge where
  // a crossing loads. In the first three cases the reset is the other
  // domain's: it falls x before the edge k periods from it, and the receiving
  // end's copy of the link reset comes a delay after the sending end's. The
  // tap store's copy comes twice as late as the crossing end's, as a deeper
  // branch of the same tree. In the last two the reset is the sending end's
  // own, at the edge where it loads the words: most of that end sees it a
  // delay late, a few of the words' load enables see it at once, and the
  // receiving end's link synchronizer samples the pin late as well.
  localparam int DELAYS = 7;
  localparam int OFFSETS = 6;
  localparam realtime DELAY [DELAYS] = '{0.05, 0.1, 0.15, 0.3, 0.6, 1.2, 2.4};
  localparam realtime OFFSET [OFFSETS] = '{0.12, 0.25, 0.45, 0.9, 1.8, 3.5};

  localparam int TAKE = 1;                    // the core takes a configuration
  localparam int ACCEPT = 2;                  // a tap bank accepts a command
  localparam int REPORT = 3;                  // the ring end takes the report of a read
  localparam int SEND_CONFIG = 4;             // the ring end loads a configuration to send
  localparam int SEND_STATUS = 5;             // the core end loads the report of a read to send

  localparam int SEND_DELAYS = 4;
  localparam int PIN_DELAYS = 3;
  localparam int SEND_OFFSETS = 7;
  localparam realtime SEND_DELAY [SEND_DELAYS] = '{0.1, 0.3, 1.2, 2.4};
  localparam realtime PIN_DELAY [PIN_DELAYS] = '{0.0, 0.3, 2.4};
  localparam realtime SEND_OFFSET [SEND_OFFSETS] = '{0.05, 0.12, 0.25, 0.45, 0.9, 1.8, 3.5};

  // CLOCKS
  // 8 and 40 ns, so that every trial, which starts at a ring edge, meets the
  // same core edges. +sender runs the last two cases, with a core edge 0.02 ns
  // after each ring edge unless +ring_phase gives the first ring edge.
  // +latency measures the crossings instead (LATENCY below), at the core
  // period that +core_period gives.
  logic    core_clk = 1'b0;
  logic    ring_clk = 1'b0;
  bit      sender = 1'b0;
  bit      latency = 1'b0;
  realtime ring_phase = 13.0;
  realtime core_period = CORE_PERIOD;

  initial begin
    latency = $test$plusargs("latency");
    if (latency) void'($value$plusargs("core_period=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    sender = $test$plusargs("sender");
    if (sender) ring_phase = 11.98;
    void'($value$plusargs("ring_phase=%f", ring_phase));
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  pasig_rxc dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .adc_ch0_hg_i       (12'd0),
    .adc_ch0_hg_q       (12'd0),
    .adc_ch0_hg_valid   (1'b0),
    .adc_ch0_hg_ovr     (1'b0),
    .adc_ch0_lg_i       (12'd0),
    .adc_ch0_lg_q       (12'd0),
    .adc_ch0_lg_valid   (1'b0),
    .adc_ch0_lg_ovr     (1'b0),
    .adc_ch1_hg_i       (12'd0),
    .adc_ch1_hg_q       (12'd0),
    .adc_ch1_hg_valid   (1'b0),
    .adc_ch1_hg_ovr     (1'b0),
    .adc_ch1_lg_i       (12'd0),
    .adc_ch1_lg_q       (12'd0),
    .adc_ch1_lg_valid   (1'b0),
    .adc_ch1_lg_ovr     (1'b0),
    .adc_chirp_start    (1'b0),
    .fft_ch0_i          (),
    .fft_ch0_q          (),
    .fft_ch0_valid      (),
    .fft_ch0_chirp_start(),
    .fft_ch0_path       (),
    .fft_ch1_i          (),
    .fft_ch1_q          (),
    .fft_ch1_valid      (),
    .fft_ch1_chirp_start(),
    .fft_ch1_path       (),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'd0),
    .scan_out           ()
  );

  // RESET TREES
  // The ports of the link reset on the receiving side are forced to their
  // synchronizer's output, late by the trial's delay, and so are the ports of
  // each end's own reset. The synchronizers that sample the other domain's
  // pin see it late by the trial's pin delay.
  realtime core_delay = 0.0;
  realtime ring_delay = 0.0;
  realtime pin_delay = 0.0;
  logic    config_core_rst_n = 1'b0;
  logic    tap_store_rst_n = 1'b0;
  logic    config_rst_n = 1'b0;
  logic    config_core_own_rst_n = 1'b0;
  logic    config_own_rst_n = 1'b0;
  logic    core_pin_late = 1'b0;
  logic    ring_pin_late = 1'b0;
  realtime core_fall [3];                     // synchronizer, crossing end, tap store
  realtime ring_fall [2];                     // synchronizer, ring end

  always @(dut.u_link_reset_core.held) begin
    automatic logic value = dut.u_link_reset_core.held;
    if (!value) core_fall[0] = $realtime;
    fork
      #(core_delay) config_core_rst_n = value;
      #(2.0 * core_delay) tap_store_rst_n = value;
    join_none
  end

  always @(dut.u_link_reset_ring.held) begin
    automatic logic value = dut.u_link_reset_ring.held;
    if (!value) ring_fall[0] = $realtime;
    fork
      #(ring_delay) config_rst_n = value;
    join_none
  end

  always @(dut.u_core_reset.held) begin
    automatic logic value = dut.u_core_reset.held;
    fork
      #(core_delay) config_core_own_rst_n = value;
    join_none
  end

  always @(dut.u_ring_reset.held) begin
    automatic logic value = dut.u_ring_reset.held;
    fork
      #(ring_delay) config_own_rst_n = value;
    join_none
  end

  always @(core_rst_n) begin
    automatic logic value = core_rst_n;
    fork
      #(pin_delay) core_pin_late = value;
    join_none
  end

  always @(ring_rst_n) begin
    automatic logic value = ring_rst_n;
    fork
      #(pin_delay) ring_pin_late = value;
    join_none
  end

  always @(negedge dut.u_config_core.link_rst_n) core_fall[1] = $realtime;
  always @(negedge dut.u_tap_store.link_rst_n) core_fall[2] = $realtime;
  always @(negedge dut.u_config.link_rst_n) ring_fall[1] = $realtime;

  initial begin
    force dut.u_config_core.link_rst_n = config_core_rst_n;
    force dut.u_tap_store.link_rst_n = tap_store_rst_n;
    force dut.u_config.link_rst_n = config_rst_n;
    force dut.u_config_core.rst_n = config_core_own_rst_n;
    force dut.u_config.rst_n = config_own_rst_n;
    force dut.u_link_reset_ring.sync_rst_n = core_pin_late;
    force dut.u_link_reset_core.sync_rst_n = ring_pin_late;
  end

  // RING
  logic [7:0] tag = 8'd0;

  task automatic send_word(input logic valid, input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid <= valid;
    ring_in_data <= valid ? word : 16'h0000;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    tag++;
    send_word(1'b1, {4'd1, 2'd2, 2'd0, tag});
    send_word(1'b1, address);
    send_word(1'b1, data);
    send_word(1'b0, 16'h0000);
  endtask

  // the words come back from the ring cycle after the last one is sent
  task automatic ring_read(input logic [15:0] address, output logic [1:0] status, output logic [15:0] value);
    logic [15:0] words [3];
    int seen;
    tag++;
    send_word(1'b1, {4'd1, 2'd1, 2'd0, tag});
    send_word(1'b1, address);
    send_word(1'b1, 16'h0000);
    seen = 0;
    for (int k = 0; k < 8 && seen < 3; k++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0000;
      if (ring_out_valid) begin
        words[seen] = ring_out_data;
        seen++;
      end
    end
    status = seen == 3 ? words[0][9:8] : 2'd0;
    value = seen == 3 ? words[2] : 16'h0000;
  endtask

  task automatic tap_command(input logic [8:0] address, input logic [1:0] op, input logic [31:0] data);
    ring_write(16'h0010, {7'd0, address});
    ring_write(16'h0011, data[15:0]);
    ring_write(16'h0012, data[31:16]);
    ring_write(16'h0013, {14'd0, op});
  endtask

  task automatic tap_wait();
    logic [1:0] status;
    logic [15:0] value;
    int tries;
    tries = 0;
    do begin
      ring_read(16'h0014, status, value);
      tries++;
    end while ((status != 2'd1 || value[0]) && tries < 40);
    if (tries >= 40) fail($sformatf("TAP_STATUS still %h with status %0d", value, status));
  endtask

  // EVENTS
  // Each scenario's loading edge, found from the value sampled in the half
  // period before it.
  int      scenario = 0;
  bit      last_command = 1'b0;
  realtime trial_start = 0.0;
  realtime event_at = -1.0;

  always @(negedge core_clk) begin
    if (event_at < 0.0 && scenario == TAKE && dut.u_config_core.take && dut.cfg_data.mu_shift == 4'd7
        && dut.u_config_core.cfg.mu_shift != 4'd7)
      event_at = $realtime + CORE_PERIOD / 2.0 - trial_start;
    if (event_at < 0.0 && scenario == ACCEPT && dut.u_tap_store.accept != 2'b00)
      event_at = $realtime + CORE_PERIOD / 2.0 - trial_start;
    if (event_at < 0.0 && scenario == SEND_STATUS && last_command && dut.status_data.tap_rdata_i == 16'h4BDA)
      event_at = $realtime - CORE_PERIOD / 2.0 - trial_start;
  end

  // EARLY LOAD ENABLES
  // Where the reset falls before the loading edge, the words whose enables
  // see it at once keep their old values: the low six bits of L and the
  // fields of CTRL, or the low byte of each half of the read result.
  realtime load_at = -1.0;
  realtime reset_at = -1.0;

  always @(posedge ring_clk) begin
    if (scenario == SEND_CONFIG && load_at >= 0.0 && near($realtime, load_at)) begin
      automatic rxc_pkg::cfg_t old_words = dut.u_config.cfg_data;
      automatic rxc_pkg::cfg_t mixed;
      #0.01;
      if (reset_at >= 0.0 && reset_at < load_at) begin
        mixed = dut.u_config.cfg_data;
        mixed.chirp_len[5:0] = old_words.chirp_len[5:0];
        mixed.adapt_en = old_words.adapt_en;
        mixed.path_mode = old_words.path_mode;
        force dut.u_config.cfg_data = mixed;
        #0.01;
        release dut.u_config.cfg_data;
      end
    end
  end

  always @(posedge core_clk) begin
    if (scenario == SEND_STATUS && load_at >= 0.0 && near($realtime, load_at)) begin
      automatic rxc_pkg::status_t old_words = dut.u_config_core.status_data;
      automatic rxc_pkg::status_t mixed;
      #0.01;
      if (reset_at >= 0.0 && reset_at < load_at) begin
        mixed = dut.u_config_core.status_data;
        mixed.tap_rdata_i[7:0] = old_words.tap_rdata_i[7:0];
        mixed.tap_rdata_q[7:0] = old_words.tap_rdata_q[7:0];
        force dut.u_config_core.status_data = mixed;
        #0.01;
        release dut.u_config_core.status_data;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (event_at < 0.0 && scenario == SEND_CONFIG && dut.cfg_data.chirp_len == 11'd192)
      event_at = $realtime - RING_PERIOD / 2.0 - trial_start;
    if (event_at < 0.0 && scenario == REPORT && last_command && dut.u_config.req_seen != dut.u_config.status_ack
        && dut.u_config.tap_busy && dut.status_data.tap_seq == dut.u_config.command_seq)
      event_at = $realtime + RING_PERIOD / 2.0 - trial_start;
  end

  // CHECKS
  int    errors = 0;
  int    failed_trials [6] = '{0, 0, 0, 0, 0, 0};
  int    trials [6] = '{0, 0, 0, 0, 0, 0};
  bit    trial_failed = 1'b0;
  string where = "";

  task automatic fail(input string message);
    errors++;
    trial_failed = 1'b1;
    if (errors <= 30) $display("ERROR %s: %s", where, message);
  endtask

  // a bank that accepts the write must start on its fields
  logic [8:0]  command_address = '0;
  logic [31:0] command_data = '0;
  int          command_jobs = 0;

  always @(posedge core_clk) begin
    automatic logic [1:0] accepted = {dut.u_tap_store.u_bank1.cmd_accept, dut.u_tap_store.u_bank0.cmd_accept};
    if (scenario == ACCEPT && accepted != 2'b00) begin
      #0.5;
      command_jobs++;
      if (accepted != (command_address[8] ? 2'b10 : 2'b01))
        fail($sformatf("banks %b accepted a command for channel %0d", accepted, command_address[8]));
      else if (command_address[8] ? {dut.u_tap_store.u_bank1.job_kind, dut.u_tap_store.u_bank1.job_profile,
                                     dut.u_tap_store.u_bank1.job_slot} !== {2'd3, command_address[7:0]}
                                  : {dut.u_tap_store.u_bank0.job_kind, dut.u_tap_store.u_bank0.job_profile,
                                     dut.u_tap_store.u_bank0.job_slot} !== {2'd3, command_address[7:0]})
        fail("the write job started on other fields than its command's");
      else if (dut.u_tap_store.cmd_wdata !== command_data)
        fail($sformatf("the write job took data %h, its command has %h", dut.u_tap_store.cmd_wdata, command_data));
    end
  end

  // TRIALS
  function automatic bit near(input realtime a, input realtime b);
    return a - b < 0.0005 && b - a < 0.0005;
  endfunction

  task automatic power_up();
    @(posedge ring_clk);
    trial_start = $realtime;
    #1.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH + 80.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (!near(core_fall[1] - core_fall[0], core_delay) || !near(core_fall[2] - core_fall[0], 2.0 * core_delay)
        || !near(ring_fall[1] - ring_fall[0], ring_delay))
      fail($sformatf("reset copies fell %0.3f, %0.3f and %0.3f ns after their synchronizers",
                     core_fall[1] - core_fall[0], core_fall[2] - core_fall[0], ring_fall[1] - ring_fall[0]));
    wait (dut.u_config.core_up);
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic pulse_reset(input realtime at, input bit core);
    if (trial_start + at <= $realtime) fail("the reset falls before the scenario starts");
    fork
      begin
        #(trial_start + at - $realtime);
        if (core) core_rst_n = 1'b0;
        else ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        if (core) core_rst_n = 1'b1;
        else ring_rst_n = 1'b1;
      end
    join_none
  endtask

  // before and after the take, as the calibration saw them
  rxc_pkg::cfg_t cfg_before;
  rxc_pkg::cfg_t cfg_after;

  task automatic run_scenario(input int kind);
    scenario = kind;
    last_command = 1'b0;
    command_jobs = 0;
    case (kind)
      TAKE: begin
        ring_write(16'h0002, 16'd256);
        ring_write(16'h0001, 16'h0009);
        ring_write(16'h0004, 16'd7);
      end
      ACCEPT: begin
        command_address = {1'b1, 4'd3, 4'd2};
        command_data = {16'h1234, 16'h4BDA};
        tap_command(command_address, 2'd1, command_data);
      end
      SEND_CONFIG: begin
        ring_write(16'h0002, 16'd256);
        ring_write(16'h0001, 16'h0009);
        #2000.0;
        ring_write(16'h0002, 16'd127);
        ring_write(16'h0001, 16'h0016);
        ring_write(16'h0002, 16'd192);
      end
      REPORT, SEND_STATUS: begin
        // The first read leaves 3f65 in TAP_RDATA. The last command, a read of
        // 4bda, has seq 0, which a cleared report carries too.
        tap_command({1'b0, 4'd5, 4'd4}, 2'd2, 32'd0);
        tap_wait();
        tap_command({1'b0, 4'd5, 4'd2}, 2'd1, {16'h0000, 16'h4BDA});
        tap_wait();
        tap_command({1'b0, 4'd5, 4'd3}, 2'd1, {16'h0000, 16'h0777});
        tap_wait();
        last_command = 1'b1;
        tap_command({1'b0, 4'd5, 4'd2}, 2'd2, 32'd0);
      end
      default: ;
    endcase
    #2000.0;
    wait (core_rst_n && ring_rst_n);
    #1000.0;
    wait (dut.u_config.core_up);
  endtask

  task automatic check_outcome(input int kind);
    logic [1:0] status;
    logic [15:0] value;
    case (kind)
      TAKE:
        if (dut.u_config_core.cfg !== cfg_before && dut.u_config_core.cfg !== cfg_after)
          fail($sformatf("the core holds a configuration of neither side of the transfer: L %0d, CTRL %h, MU_SHIFT %0d, NOMINAL_GAIN_I %0d",
                         dut.u_config_core.cfg.chirp_len, {dut.u_config_core.cfg.path_mode, dut.u_config_core.cfg.adapt_en},
                         dut.u_config_core.cfg.mu_shift, dut.u_config_core.cfg.gain_i));
      ACCEPT:
        if (command_jobs > 1) fail($sformatf("%0d command jobs for one command", command_jobs));
      SEND_CONFIG: begin
        if (dut.u_config_core.cfg !== cfg_before && dut.u_config_core.cfg !== cfg_after)
          fail($sformatf("the core holds a configuration of neither side of the transfer: L %0d, CTRL %h",
                         dut.u_config_core.cfg.chirp_len, {dut.u_config_core.cfg.path_mode, dut.u_config_core.cfg.adapt_en}));
        ring_write(16'h0002, 16'd200);
        #2000.0;
        if (dut.u_config_core.cfg.chirp_len !== 11'd200)
          fail($sformatf("a write after the reset left L %0d in the core, want 200", dut.u_config_core.cfg.chirp_len));
      end
      REPORT, SEND_STATUS: begin
        ring_read(16'h0015, status, value);
        if (status != 2'd1 || (value != 16'h3F65 && value != 16'h4BDA))
          fail($sformatf("TAP_RDATA_I reads %h with status %0d, want 3f65 or 4bda", value, status));
      end
      default: ;
    endcase
  endtask

  // the core's configuration before its last change
  rxc_pkg::cfg_t cfg_now;
  rxc_pkg::cfg_t cfg_last;

  always @(dut.u_config_core.cfg) begin
    cfg_last = cfg_now;
    cfg_now = dut.u_config_core.cfg;
  end

  initial begin
    #10ms;
    $display("watchdog: the trials did not end");
    $display("LINK RESET FAIL");
    $fatal(1);
  end

  initial begin
    realtime found [6];
    if ($test$plusargs("latency")) wait (1'b0);
    for (int kind = sender ? SEND_CONFIG : TAKE; kind <= (sender ? SEND_STATUS : REPORT); kind++) begin
      // calibration, with no reset in the scenario
      core_delay = 0.0;
      ring_delay = 0.0;
      pin_delay = 0.0;
      load_at = -1.0;
      reset_at = -1.0;
      where = $sformatf("calibration of case %0d", kind);
      power_up();
      event_at = -1.0;
      if (kind == TAKE) begin
        fork
          begin
            wait (event_at >= 0.0);
            cfg_before = dut.u_config_core.cfg;
            @(negedge core_clk);
            cfg_after = dut.u_config_core.cfg;
          end
        join_none
      end
      run_scenario(kind);
      begin
        logic [1:0] status;
        logic [15:0] value;
        ring_read(16'h0000, status, value);
        if (status != 2'd1 || value[15:8] != rxc_pkg::PART_CODE)
          fail($sformatf("ID reads %h with status %0d", value, status));
      end
      found[kind] = event_at;
      if (event_at < 0.0) fail("the loading edge was not found");
      else $display("case %0d: loading edge %0.3f ns after the trial start", kind, event_at);
      if (kind == TAKE && cfg_after.mu_shift != 4'd7) fail("the calibration did not take MU_SHIFT 7");
      if (kind == SEND_CONFIG) begin
        cfg_before = cfg_last;
        cfg_after = cfg_now;
        if (cfg_after.chirp_len != 11'd192 || cfg_after.adapt_en != 2'b10 || cfg_after.path_mode != 4'd5
            || cfg_before.chirp_len != 11'd127)
          fail($sformatf("the calibration went from L %0d, CTRL %h to L %0d, CTRL %h, want L 127 to L 192 with CTRL 16",
                         cfg_before.chirp_len, {cfg_before.path_mode, cfg_before.adapt_en},
                         cfg_after.chirp_len, {cfg_after.path_mode, cfg_after.adapt_en}));
      end

      // sweep of the sending end's own reset
      if (kind >= SEND_CONFIG)
        for (int d = 0; d < SEND_DELAYS; d++)
          for (int p = 0; p < PIN_DELAYS; p++)
            for (int k = 0; k <= 1; k++)
              for (int x = 0; x < SEND_OFFSETS; x++) begin
                realtime period;
                period = kind == SEND_CONFIG ? RING_PERIOD : CORE_PERIOD;
                core_delay = kind == SEND_STATUS ? SEND_DELAY[d] : 0.0;
                ring_delay = kind == SEND_CONFIG ? SEND_DELAY[d] : 0.0;
                pin_delay = PIN_DELAY[p];
                where = $sformatf("case %0d, own reset %0.2f ns late, pin %0.2f ns late, reset %0.2f ns before edge %0d",
                                  kind, SEND_DELAY[d], PIN_DELAY[p], SEND_OFFSET[x], k);
                trial_failed = 1'b0;
                power_up();
                load_at = trial_start + found[kind];
                reset_at = load_at + k * period - SEND_OFFSET[x];
                pulse_reset(reset_at - trial_start, kind == SEND_STATUS);
                run_scenario(kind);
                check_outcome(kind);
                load_at = -1.0;
                reset_at = -1.0;
                trials[kind]++;
                if (trial_failed) failed_trials[kind]++;
              end

      // sweep of the other domain's reset
      if (kind < SEND_CONFIG)
        for (int d = 0; d < DELAYS; d++)
          for (int k = -1; k <= 1; k++)
            for (int x = 0; x < OFFSETS; x++) begin
              realtime period;
              period = kind == REPORT ? RING_PERIOD : CORE_PERIOD;
              core_delay = kind == REPORT ? 0.0 : DELAY[d];
              ring_delay = kind == REPORT ? DELAY[d] : 0.0;
              where = $sformatf("case %0d, delay %0.2f ns, reset %0.2f ns before edge %0d", kind, DELAY[d], OFFSET[x], k);
              trial_failed = 1'b0;
              power_up();
              pulse_reset(found[kind] + k * period - OFFSET[x], kind == REPORT);
              run_scenario(kind);
              check_outcome(kind);
              trials[kind]++;
              if (trial_failed) failed_trials[kind]++;
            end
      scenario = 0;
    end

    if (sender) begin
      $display("send config: %0d of %0d trials failed", failed_trials[SEND_CONFIG], trials[SEND_CONFIG]);
      $display("send status: %0d of %0d trials failed", failed_trials[SEND_STATUS], trials[SEND_STATUS]);
    end else begin
      $display("take: %0d of %0d trials failed", failed_trials[TAKE], trials[TAKE]);
      $display("accept: %0d of %0d trials failed", failed_trials[ACCEPT], trials[ACCEPT]);
      $display("report: %0d of %0d trials failed", failed_trials[REPORT], trials[REPORT]);
    end
    if (errors == 0) $display("LINK RESET PASS");
    else begin
      $display("%0d errors", errors);
      $display("LINK RESET FAIL");
      $fatal(1);
    end
    $finish;
  end

  // LATENCY
  // Where a synchronizer's input changed within 1 ns before its edge, its
  // first flop keeps the old value at random, as if it resolved a cycle late.
  // Each figure is the largest seen, in ring_clk cycles: a configuration
  // write's data word to the core's capture, behind zero to two writes in
  // flight; a tap write's data word to TAP_STATUS bit 0 clear; core_rst_n
  // rising to the ring end's copy of ready; and the age of that copy.
  realtime changed [4] = '{-100.0, -100.0, -100.0, -100.0};

  always @(dut.u_config.u_cfg_ack.d) changed[0] = $realtime;
  always @(dut.u_config.u_status_req.d) changed[1] = $realtime;
  always @(dut.u_config_core.u_cfg_req.d) changed[2] = $realtime;
  always @(dut.u_config_core.u_status_ack.d) changed[3] = $realtime;

  always @(posedge ring_clk) begin
    automatic logic ack = dut.u_config.u_cfg_ack.meta;
    automatic logic req = dut.u_config.u_status_req.meta;
    automatic bit late_ack = latency && $realtime - changed[0] < 1.0 && $urandom % 2 == 1;
    automatic bit late_req = latency && $realtime - changed[1] < 1.0 && $urandom % 2 == 1;
    #0.001;
    if (late_ack) force dut.u_config.u_cfg_ack.meta = ack;
    if (late_req) force dut.u_config.u_status_req.meta = req;
    #0.001;
    release dut.u_config.u_cfg_ack.meta;
    release dut.u_config.u_status_req.meta;
  end

  always @(posedge core_clk) begin
    automatic logic req = dut.u_config_core.u_cfg_req.meta;
    automatic logic ack = dut.u_config_core.u_status_ack.meta;
    automatic bit late_req = latency && $realtime - changed[2] < 1.0 && $urandom % 2 == 1;
    automatic bit late_ack = latency && $realtime - changed[3] < 1.0 && $urandom % 2 == 1;
    #0.001;
    if (late_req) force dut.u_config_core.u_cfg_req.meta = req;
    if (late_ack) force dut.u_config_core.u_status_ack.meta = ack;
    #0.001;
    release dut.u_config_core.u_cfg_req.meta;
    release dut.u_config_core.u_status_ack.meta;
  end

  realtime status_loaded = 0.0;
  realtime copy_loaded = 0.0;
  realtime copy_age = 0.0;

  always @(posedge dut.u_config_core.status_clock) status_loaded = $realtime;
  always @(dut.u_config.status_ack) copy_loaded = status_loaded;
  always @(posedge ring_clk)
    if (latency && dut.u_config.core_up && $realtime - copy_loaded > copy_age) copy_age = $realtime - copy_loaded;

  // the data word is taken at the ring edge after it is driven
  task automatic timed_write(input logic [15:0] address, input logic [15:0] data, input int idle,
                             output realtime data_at);
    tag++;
    send_word(1'b1, {4'd1, 2'd2, 2'd0, tag});
    send_word(1'b1, address);
    send_word(1'b1, data);
    @(posedge ring_clk);
    data_at = $realtime;
    repeat (idle) send_word(1'b0, 16'h0000);
  endtask

  initial begin
    int unsigned seed;
    realtime at;
    realtime worst [3] = '{0.0, 0.0, 0.0};
    wait (latency);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #400.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait (dut.u_config.core_up);
    #1000.0;
    copy_age = 0.0;

    for (int gap = 0; gap < 12; gap++)
      for (int ahead = 0; ahead < 3; ahead++) begin
        automatic logic [10:0] length = 11'(100 + 3 * gap + ahead);
        if (ahead > 0) timed_write(16'h0004, 16'(gap % 8), ahead > 1 ? 0 : gap, at);
        if (ahead > 1) timed_write(16'h0005, 16'(gap), gap % 3, at);
        timed_write(16'h0002, {5'd0, length}, 1, at);
        wait (dut.u_config_core.cfg.chirp_len == length);
        @(posedge core_clk);
        if ($realtime - core_period - at > worst[0]) worst[0] = $realtime - core_period - at;
        #800.0;
      end

    for (int gap = 0; gap < 12; gap++) begin
      timed_write(16'h0010, 16'd3, gap, at);
      timed_write(16'h0011, 16'h1234, 0, at);
      timed_write(16'h0013, 16'd1, gap % 2, at);
      wait (dut.u_config.tap_busy);
      wait (!dut.u_config.tap_busy);
      if ($realtime - at > worst[1]) worst[1] = $realtime - at;
      #500.0;
    end

    for (int k = 0; k < 12; k++) begin
      @(negedge ring_clk);
      #($urandom % 4000 / 100.0);
      core_rst_n = 1'b0;
      #400.0;
      core_rst_n = 1'b1;
      at = $realtime;
      wait (dut.u_config.status.ready);
      if ($realtime - at > worst[2]) worst[2] = $realtime - at;
      #500.0;
    end

    $display("LATENCY core %0.2f ns, ring phase %0.2f ns, seed %0d: configuration %0.2f, tap write %0.2f, ready %0.2f, status age %0.2f",
             core_period, ring_phase, seed, worst[0] / RING_PERIOD, worst[1] / RING_PERIOD, worst[2] / RING_PERIOD,
             copy_age / RING_PERIOD);
    $finish;
  end

endmodule

