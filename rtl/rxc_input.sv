// Pin registers, sample acceptance, per-chirp settings and the path decision of one channel.
module rxc_input
  import rxc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // pins
  input  logic [11:0]  adc_hg_i,
  input  logic [11:0]  adc_hg_q,
  input  logic         adc_hg_valid,
  input  logic         adc_hg_ovr,
  input  logic [11:0]  adc_lg_i,
  input  logic [11:0]  adc_lg_q,
  input  logic         adc_lg_valid,
  input  logic         adc_lg_ovr,
  input  logic         adc_chirp_start,

  input  cfg_t         cfg,
  input  logic         channel_id,
  input  logic         ready,

  // input register, zero until samples are accepted
  output logic [11:0]  hg_i,
  output logic [11:0]  hg_q,
  output logic         hg_valid,
  output logic         hg_ovr,
  output logic [11:0]  lg_i,
  output logic [11:0]  lg_q,
  output logic         lg_valid,
  output logic         lg_ovr,
  output logic         start,

  // settings of the sample one cycle older than the input register
  output logic         chirp_adapt,
  output logic [3:0]   chirp_mu,
  output logic [15:0]  chirp_floor,
  output logic [10:0]  chirp_length,         // L, clamped
  output logic         chirp_new,            // pulse: the settings loaded at the last edge

  // decision
  output logic         decision_push,
  output logic         decision_path,        // 1 for LG, held until the next decision
  output logic [2:0]   decision_fade,        // log2 of the crossfade window, 7 for none
  output logic [10:0]  hg_clips,
  output logic [10:0]  lg_clips
);

  // PIN REGISTERS
  logic [11:0] pin_hg_i;
  logic [11:0] pin_hg_q;
  logic pin_hg_valid;
  logic pin_hg_ovr;
  logic [11:0] pin_lg_i;
  logic [11:0] pin_lg_q;
  logic pin_lg_valid;
  logic pin_lg_ovr;
  logic pin_start;
  logic ready_q;

  // The sample words have no reset, to save clock power. They are loaded in
  // every cycle and pass only through the accept copies, which are zero in
  // reset, so a word passes only after an edge that loaded it.
  always_ff @(posedge clk) begin
    pin_hg_i <= adc_hg_i;
    pin_hg_q <= adc_hg_q;
    pin_lg_i <= adc_lg_i;
    pin_lg_q <= adc_lg_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_hg_valid <= 1'b0;
      pin_hg_ovr <= 1'b0;
      pin_lg_valid <= 1'b0;
      pin_lg_ovr <= 1'b0;
      pin_start <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      pin_hg_valid <= adc_hg_valid;
      pin_hg_ovr <= adc_hg_ovr;
      pin_lg_valid <= adc_lg_valid;
      pin_lg_ovr <= adc_lg_ovr;
      pin_start <= adc_chirp_start;
      ready_q <= ready;
    end
  end

  // ACCEPTANCE
  // Each group of sample words is gated by its own copy of accept, rebuilt
  // from copies of the registers behind accept, so the chirp start pin drives
  // flops alone and each copy has a small load.
  logic accepting;
  logic accept;
  logic [2:0] start_copy;                         // hg, lg_i, lg_q
  logic [2:0] accepting_copy;
  logic [2:0] ready_copy;
  logic [2:0] accept_copy;

  assign accept = accepting | (pin_start & ready_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      start_copy <= '0;
      accepting_copy <= '0;
      ready_copy <= '0;
    end else begin
      accepting <= accept;
      start_copy <= {3{adc_chirp_start}};
      accepting_copy <= {3{accept}};
      ready_copy <= {3{ready}};
    end
  end

  assign accept_copy = accepting_copy | (start_copy & ready_copy);

  assign hg_i = accept_copy[0] ? pin_hg_i : '0;
  assign hg_q = accept_copy[0] ? pin_hg_q : '0;
  assign hg_valid = accept & pin_hg_valid;
  assign hg_ovr = accept & pin_hg_ovr;
  assign lg_i = accept_copy[1] ? pin_lg_i : '0;
  assign lg_q = accept_copy[2] ? pin_lg_q : '0;
  assign lg_valid = accept & pin_lg_valid;
  assign lg_ovr = accept & pin_lg_ovr;
  assign start = accept & pin_start;

  // CHIRP SETTINGS
  // Followed every cycle until the first accepted chirp start, then taken at each one.
  logic chirp_adapt_next;
  logic [1:0] mode_next;
  logic [10:0] length_next;
  logic [2:0] fade_next;
  logic [1:0] chirp_mode;
  logic [2:0] chirp_fade;
  logic [10:0] chirp_threshold;

  assign chirp_adapt_next = cfg.adapt_en[channel_id];
  assign mode_next = channel_id ? cfg.path_mode[3:2] : cfg.path_mode[1:0];

  always_comb begin
    if (cfg.chirp_len < 11'(MIN_CHIRP_LEN)) begin
      length_next = 11'(MIN_CHIRP_LEN);
    end else if (cfg.chirp_len > 11'(MAX_CHIRP_LEN)) begin
      length_next = 11'(MAX_CHIRP_LEN);
    end else begin
      length_next = cfg.chirp_len;
    end
  end

  always_comb begin
    if (!cfg.xfade[3]) begin
      fade_next = 3'd7;
    end else if (cfg.xfade[2:0] > 3'd6) begin
      fade_next = 3'd6;
    end else begin
      fade_next = cfg.xfade[2:0];
    end
  end

  logic take_settings;
  logic settings_clock;

  assign take_settings = !accepting | start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_new <= 1'b0;
    end else begin
      chirp_new <= take_settings;
    end
  end

  // open in reset, so reset values load without an edge
  rxc_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (take_settings | ~rst_n),
    .test_enable(scan_en),
    .gclk       (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      chirp_adapt <= 1'b0;
      chirp_mode <= '0;
      chirp_length <= 11'(MAX_CHIRP_LEN);
      chirp_fade <= 3'd7;
      chirp_mu <= '0;
      chirp_floor <= '0;
      chirp_threshold <= '0;
    end else begin
      chirp_adapt <= chirp_adapt_next;
      chirp_mode <= mode_next;
      chirp_length <= length_next;
      chirp_fade <= fade_next;
      chirp_mu <= cfg.mu_shift;
      chirp_floor <= cfg.power_floor;
      chirp_threshold <= cfg.clip_threshold;
    end
  end

  // CLIP COUNTERS
  // The window is the first L cycles of a chirp, or up to the next chirp start.
  logic count_clock;
  logic open;
  logic [10:0] position;
  logic [10:0] hg_count;
  logic [10:0] lg_count;
  logic hg_clip;
  logic lg_clip;
  logic close;

  assign hg_clip = hg_valid & hg_ovr;
  assign lg_clip = lg_valid & lg_ovr;
  assign close = open & (start | (position == chirp_length));

  // open in reset, so reset values load without an edge
  rxc_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (start | open | ~rst_n),
    .test_enable(scan_en),
    .gclk       (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      position <= '0;
      hg_count <= '0;
      lg_count <= '0;
    end else if (start) begin
      open <= 1'b1;
      position <= 11'd1;
      hg_count <= 11'(hg_clip);
      lg_count <= 11'(lg_clip);
    end else if (position == chirp_length) begin
      open <= 1'b0;
    end else begin
      position <= position + 11'd1;
      hg_count <= hg_count + 11'(hg_clip);
      lg_count <= lg_count + 11'(lg_clip);
    end
  end

  // DECISION
  logic path;

  always_comb begin
    case (chirp_mode)
      2'd1: path = 1'b0;
      2'd2: path = 1'b1;
      2'd3: path = decision_path;
      default: path = hg_count > chirp_threshold;
    endcase
  end

  logic decision_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_push <= 1'b0;
    end else begin
      decision_push <= close;
    end
  end

  rxc_clock_gate u_decision_gate (
    .clk        (clk),
    .enable     (close | ~rst_n),
    .test_enable(scan_en),
    .gclk       (decision_clock)
  );

  always_ff @(posedge decision_clock or negedge rst_n) begin
    if (!rst_n) begin
      decision_path <= 1'b0;
      decision_fade <= 3'd7;
      hg_clips <= '0;
      lg_clips <= '0;
    end else begin
      decision_path <= path;
      decision_fade <= chirp_fade;
      hg_clips <= hg_count;
      lg_clips <= lg_count;
    end
  end

endmodule
