// Register file and ring ends of the crossings to the core.
module rxc_config
  import rxc_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic        clk,                  // ring_clk
  input  logic        rst_n,                // ring reset
  input  logic        core_rst_n,           // core reset on ring_clk
  input  logic        link_rst_n,           // either reset on ring_clk
  input  logic        core_link_rst_n,      // either reset on core_clk, the core end's
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        check,
  input  logic        check_write,
  input  logic [15:0] check_addr,
  output logic [1:0]  check_status,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [15:0] access_wdata,
  output logic [15:0] access_rdata,

  // TO THE CORE
  output logic        cfg_req,
  output cfg_t        cfg_data,
  output logic        cfg_load,             // the transfer carries a configuration for the core
  output tap_cmd_t    cmd_data,
  input  logic        cfg_ack,

  // FROM THE CORE
  input  logic        status_req,
  input  status_t     status_data,
  output logic        status_ack
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_CHIRP_LEN = 16'h0002;
  localparam logic [15:0] ADDR_XFADE = 16'h0003;
  localparam logic [15:0] ADDR_MU_SHIFT = 16'h0004;
  localparam logic [15:0] ADDR_POWER_FLOOR = 16'h0005;
  localparam logic [15:0] ADDR_CLIP_THRESHOLD = 16'h0006;
  localparam logic [15:0] ADDR_GAIN_I = 16'h0007;
  localparam logic [15:0] ADDR_GAIN_Q = 16'h0008;
  localparam logic [15:0] ADDR_SEQ_LEN = 16'h0009;
  localparam logic [15:0] ADDR_PROFILE_SEQ0 = 16'h000A;
  localparam logic [15:0] ADDR_PROFILE_SEQ1 = 16'h000B;
  localparam logic [15:0] ADDR_PROFILE_SEQ2 = 16'h000C;
  localparam logic [15:0] ADDR_PROFILE_SEQ3 = 16'h000D;
  localparam logic [15:0] ADDR_TAP_ADDR = 16'h0010;
  localparam logic [15:0] ADDR_TAP_WDATA_I = 16'h0011;
  localparam logic [15:0] ADDR_TAP_WDATA_Q = 16'h0012;
  localparam logic [15:0] ADDR_TAP_CMD = 16'h0013;
  localparam logic [15:0] ADDR_TAP_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_TAP_RDATA_I = 16'h0015;
  localparam logic [15:0] ADDR_TAP_RDATA_Q = 16'h0016;
  localparam logic [15:0] ADDR_CH0_HG_CLIPS = 16'h0020;
  localparam logic [15:0] ADDR_CH0_LG_CLIPS = 16'h0021;
  localparam logic [15:0] ADDR_CH1_HG_CLIPS = 16'h0022;
  localparam logic [15:0] ADDR_CH1_LG_CLIPS = 16'h0023;
  localparam logic [15:0] ADDR_PATH_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_CH0_SUBST = 16'h0025;
  localparam logic [15:0] ADDR_CH1_SUBST = 16'h0026;

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

  localparam logic [3:0] REVISION = 4'd2;

  // REGISTERS
  cfg_t        settings;
  logic [8:0]  tap_addr;                    // channel, profile, slot
  logic [15:0] tap_wdata_i;
  logic [15:0] tap_wdata_q;
  logic [1:0]  command_op;
  logic [8:0]  command_addr;
  logic [31:0] command_wdata;
  logic        command_seq;
  logic        refused;
  status_t     status;                      // copy of the core's last report
  logic [31:0] tap_rdata;                   // result of the last read command, {Q, I}
  logic        core_up;
  logic        tap_busy;

  logic        reg_clk;
  logic        command_write;
  logic        command_start;

  assign tap_busy = command_seq != status.tap_seq;
  assign command_write = access_write && access_addr == ADDR_TAP_CMD;
  assign command_start = command_write && (access_wdata[1:0] == 2'd1 || access_wdata[1:0] == 2'd2);

  // ACCESS CHECK
  logic known;
  logic read_only;
  logic core_resource;

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    core_resource = 1'b0;
    case (check_addr)
      ADDR_ID: read_only = 1'b1;
      ADDR_CTRL, ADDR_CHIRP_LEN, ADDR_XFADE, ADDR_MU_SHIFT, ADDR_POWER_FLOOR,
      ADDR_CLIP_THRESHOLD, ADDR_GAIN_I, ADDR_GAIN_Q, ADDR_SEQ_LEN,
      ADDR_PROFILE_SEQ0, ADDR_PROFILE_SEQ1, ADDR_PROFILE_SEQ2, ADDR_PROFILE_SEQ3,
      ADDR_TAP_ADDR, ADDR_TAP_WDATA_I, ADDR_TAP_WDATA_Q: ;
      ADDR_TAP_CMD: core_resource = 1'b1;
      ADDR_TAP_STATUS, ADDR_TAP_RDATA_I, ADDR_TAP_RDATA_Q: read_only = 1'b1;
      ADDR_CH0_HG_CLIPS, ADDR_CH0_LG_CLIPS, ADDR_CH1_HG_CLIPS, ADDR_CH1_LG_CLIPS,
      ADDR_PATH_STATUS, ADDR_CH0_SUBST, ADDR_CH1_SUBST: begin
        read_only = 1'b1;
        core_resource = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  always_comb begin
    check_status = STATUS_DONE;
    if (!known || (check_write && read_only) || (core_resource && !core_up)) begin
      check_status = STATUS_ERROR;
    end else if (check_write && check_addr == ADDR_TAP_CMD && tap_busy) begin
      check_status = STATUS_BUSY;
    end
  end

  // READ
  always_comb begin
    access_rdata = 16'd0;
    case (access_addr)
      ADDR_ID: access_rdata = {PART_CODE, 4'(TAPS), REVISION};
      ADDR_CTRL: access_rdata = {10'd0, settings.path_mode, settings.adapt_en};
      ADDR_CHIRP_LEN: access_rdata = {5'd0, settings.chirp_len};
      ADDR_XFADE: access_rdata = {12'd0, settings.xfade};
      ADDR_MU_SHIFT: access_rdata = {12'd0, settings.mu_shift};
      ADDR_POWER_FLOOR: access_rdata = settings.power_floor;
      ADDR_CLIP_THRESHOLD: access_rdata = {5'd0, settings.clip_threshold};
      ADDR_GAIN_I: access_rdata = settings.gain_i;
      ADDR_GAIN_Q: access_rdata = settings.gain_q;
      ADDR_SEQ_LEN: access_rdata = {12'd0, settings.seq_last};
      ADDR_PROFILE_SEQ0: access_rdata = settings.profile_seq[15:0];
      ADDR_PROFILE_SEQ1: access_rdata = settings.profile_seq[31:16];
      ADDR_PROFILE_SEQ2: access_rdata = settings.profile_seq[47:32];
      ADDR_PROFILE_SEQ3: access_rdata = settings.profile_seq[63:48];
      ADDR_TAP_ADDR: access_rdata = {7'd0, tap_addr};
      ADDR_TAP_WDATA_I: access_rdata = tap_wdata_i;
      ADDR_TAP_WDATA_Q: access_rdata = tap_wdata_q;
      ADDR_TAP_STATUS: access_rdata = {14'd0, refused, tap_busy};
      ADDR_TAP_RDATA_I: access_rdata = tap_rdata[15:0];
      ADDR_TAP_RDATA_Q: access_rdata = tap_rdata[31:16];
      ADDR_CH0_HG_CLIPS: access_rdata = {5'd0, status.ch0.hg_clips};
      ADDR_CH0_LG_CLIPS: access_rdata = {5'd0, status.ch0.lg_clips};
      ADDR_CH1_HG_CLIPS: access_rdata = {5'd0, status.ch1.hg_clips};
      ADDR_CH1_LG_CLIPS: access_rdata = {5'd0, status.ch1.lg_clips};
      ADDR_PATH_STATUS: access_rdata = {13'd0, status.ready, status.ch1.path, status.ch0.path};
      ADDR_CH0_SUBST: access_rdata = status.ch0.subst;
      ADDR_CH1_SUBST: access_rdata = status.ch1.subst;
      default: ;
    endcase
  end

  // REGISTER FILE
  // The gate stays open in reset, so the registers take their reset values
  // at a clock edge even where the reset was held from power-up with no edge.
  rxc_clock_gate u_gate (
    .clk        (clk),
    .enable     (access_write | ~rst_n),
    .test_enable(scan_en),
    .gclk       (reg_clk)
  );

  // the gate opens only for a write that is done, so the address alone selects the register
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings.adapt_en <= 2'b11;
      settings.path_mode <= 4'd0;
      settings.chirp_len <= 11'(MAX_CHIRP_LEN);
      settings.xfade <= 4'hE;
      settings.mu_shift <= 4'd4;
      settings.power_floor <= 16'd1024;
      settings.clip_threshold <= 11'd0;
      settings.gain_i <= 16'd16229;
      settings.gain_q <= 16'd0;
      settings.seq_last <= 4'd0;
      settings.profile_seq <= 64'd0;
      tap_addr <= 9'd0;
      tap_wdata_i <= 16'd0;
      tap_wdata_q <= 16'd0;
      command_op <= 2'd0;
      command_addr <= 9'd0;
      command_wdata <= 32'd0;
    end else begin
      case (access_addr)
        ADDR_CTRL: {settings.path_mode, settings.adapt_en} <= access_wdata[5:0];
        ADDR_CHIRP_LEN: settings.chirp_len <= access_wdata[10:0];
        ADDR_XFADE: settings.xfade <= access_wdata[3:0];
        ADDR_MU_SHIFT: settings.mu_shift <= access_wdata[3:0];
        ADDR_POWER_FLOOR: settings.power_floor <= access_wdata;
        ADDR_CLIP_THRESHOLD: settings.clip_threshold <= access_wdata[10:0];
        ADDR_GAIN_I: settings.gain_i <= access_wdata;
        ADDR_GAIN_Q: settings.gain_q <= access_wdata;
        ADDR_SEQ_LEN: settings.seq_last <= access_wdata[3:0];
        ADDR_PROFILE_SEQ0: settings.profile_seq[15:0] <= access_wdata;
        ADDR_PROFILE_SEQ1: settings.profile_seq[31:16] <= access_wdata;
        ADDR_PROFILE_SEQ2: settings.profile_seq[47:32] <= access_wdata;
        ADDR_PROFILE_SEQ3: settings.profile_seq[63:48] <= access_wdata;
        ADDR_TAP_ADDR: tap_addr <= access_wdata[8:0];
        ADDR_TAP_WDATA_I: tap_wdata_i <= access_wdata;
        ADDR_TAP_WDATA_Q: tap_wdata_q <= access_wdata;
        ADDR_TAP_CMD: begin
          if (command_start) begin
            command_op <= access_wdata[1:0];
            command_addr <= tap_addr;
            command_wdata <= {tap_wdata_q, tap_wdata_i};
          end
        end
        default: ;
      endcase
    end
  end

  // REFUSED COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (check && check_write && check_addr == ADDR_TAP_CMD && check_status != STATUS_DONE) begin
      refused <= 1'b1;
    end else if (command_start) begin
      refused <= 1'b0;
    end
  end

  // CONFIGURATION SEND
  logic ack_seen;
  logic ack_last;
  logic send_idle;
  logic send_start;
  logic send_armed;                         // the words are loaded and the toggle is due
  logic dirty;                              // a configuration register was written since the last send
  logic command_due;
  logic fresh;                              // the core has had no configuration since its reset
  logic settings_write;

  rxc_sync u_cfg_ack (
    .clk  (clk),
    .rst_n(link_rst_n),
    .d    (cfg_ack),
    .q    (ack_seen)
  );

  assign settings_write = access_write && access_addr >= ADDR_CTRL && access_addr <= ADDR_PROFILE_SEQ3;
  // A first send after a core reset waits for ack_last, which clears fresh
  // behind the acknowledge, so that fresh alone starts no second send.
  assign send_idle = cfg_req == ack_seen && !send_armed;
  assign send_start = send_idle && (dirty || command_due || (fresh && ack_seen == ack_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b0;
      command_due <= 1'b0;
    end else begin
      if (settings_write) begin
        dirty <= 1'b1;
      end else if (send_start) begin
        dirty <= 1'b0;
      end
      if (command_start) begin
        command_due <= 1'b1;
      end else if (send_start) begin
        command_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh <= 1'b1;
    end else if (ack_seen != ack_last) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_last <= 1'b0;
      command_seq <= 1'b0;
      send_armed <= 1'b0;
    end else begin
      ack_last <= ack_seen;
      if (command_start) begin
        command_seq <= ~command_seq;
      end
      if (send_start) begin
        send_armed <= 1'b1;
      end else if (cfg_req != ack_seen) begin
        send_armed <= 1'b0;
      end
    end
  end

  // The toggle follows the words by one edge, so a ring reset that meets
  // their load clears send_armed before the toggle is due. It is cleared by
  // the core end's link reset, the net that clears that end's take too,
  // and it keeps trying while that reset still holds it.
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      cfg_req <= 1'b0;
    end else if (send_armed && cfg_req == ack_seen) begin
      cfg_req <= ~cfg_req;
    end
  end

  // The words sent have no reset, because a reset that clears them can meet
  // the core's take of them. They hold through a link reset.
  always_ff @(posedge clk) begin
    if (send_start && link_rst_n) begin
      cfg_data <= settings;
      cfg_load <= dirty || fresh;
      cmd_data.seq <= command_seq;
      cmd_data.op <= command_op;
      {cmd_data.channel, cmd_data.profile, cmd_data.slot} <= command_addr;
      {cmd_data.wdata_q, cmd_data.wdata_i} <= command_wdata;
    end
  end

  // STATUS RECEIVE
  logic req_seen;

  rxc_sync u_status_req (
    .clk  (clk),
    .rst_n(link_rst_n),
    .d    (status_req),
    .q    (req_seen)
  );

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      status_ack <= 1'b0;
      status <= '0;
    end else if (req_seen != status_ack) begin
      status_ack <= req_seen;
      status <= status_data;
    end
  end

  // TAP READ RESULT
  // On the ring reset alone, so that a core reset keeps the last result.
  logic read_done;
  logic rdata_clock;

  assign read_done = req_seen != status_ack && tap_busy && status_data.tap_seq == command_seq
                     && command_op == 2'd2;

  rxc_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read_done | ~rst_n),
    .test_enable(scan_en),
    .gclk       (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_rdata <= 32'd0;
    end else begin
      tap_rdata <= {status_data.tap_rdata_q, status_data.tap_rdata_i};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else if (status.ready) begin
      core_up <= 1'b1;
    end
  end

endmodule
