// One receive channel: input stage, equalizer with its tap sets, chirp buffers and selector.
module rxc_channel
  import rxc_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ADC pins
  input  logic [11:0]  adc_hg_i,
  input  logic [11:0]  adc_hg_q,
  input  logic         adc_hg_valid,
  input  logic         adc_hg_ovr,
  input  logic [11:0]  adc_lg_i,
  input  logic [11:0]  adc_lg_q,
  input  logic         adc_lg_valid,
  input  logic         adc_lg_ovr,
  input  logic         adc_chirp_start,

  // FFT pins
  output logic [15:0]  fft_i,
  output logic [15:0]  fft_q,
  output logic         fft_valid,
  output logic         fft_chirp_start,
  output logic         fft_path,

  // configuration
  input  cfg_t         cfg,
  input  logic         channel_id,
  input  logic         ready,

  // chirp events
  output logic         chirp_in,
  output logic         chirp_swap,

  // tap sets
  input  logic         swap_armed,
  output logic         active_set,
  output logic [1:0]   set_updated,
  input  logic         set_write,
  input  logic         set_read,
  input  logic         set_sel,
  input  logic [3:0]   set_slot,
  input  logic [31:0]  set_wdata,
  output logic [31:0]  set_rdata,

  // status
  output chan_status_t status
);

  localparam int D_REF = TAPS / 2;
  localparam int HG_DELAY = D_REF + 4;

  // INPUT STAGE
  logic [11:0] hg_i;
  logic [11:0] hg_q;
  logic hg_valid;
  logic hg_ovr;
  logic [11:0] lg_i;
  logic [11:0] lg_q;
  logic lg_valid;
  logic lg_ovr;
  logic start;
  logic chirp_adapt;
  logic [3:0] chirp_mu;
  logic [15:0] chirp_floor;
  logic [10:0] chirp_length;
  logic chirp_new;
  logic decision_push;
  logic decision_path;
  logic [2:0] decision_fade;
  logic [15:0] subst;

  rxc_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .adc_hg_i       (adc_hg_i),
    .adc_hg_q       (adc_hg_q),
    .adc_hg_valid   (adc_hg_valid),
    .adc_hg_ovr     (adc_hg_ovr),
    .adc_lg_i       (adc_lg_i),
    .adc_lg_q       (adc_lg_q),
    .adc_lg_valid   (adc_lg_valid),
    .adc_lg_ovr     (adc_lg_ovr),
    .adc_chirp_start(adc_chirp_start),
    .cfg            (cfg),
    .channel_id     (channel_id),
    .ready          (ready),
    .hg_i           (hg_i),
    .hg_q           (hg_q),
    .hg_valid       (hg_valid),
    .hg_ovr         (hg_ovr),
    .lg_i           (lg_i),
    .lg_q           (lg_q),
    .lg_valid       (lg_valid),
    .lg_ovr         (lg_ovr),
    .start          (start),
    .chirp_adapt    (chirp_adapt),
    .chirp_mu       (chirp_mu),
    .chirp_floor    (chirp_floor),
    .chirp_length   (chirp_length),
    .chirp_new      (chirp_new),
    .decision_push  (decision_push),
    .decision_path  (decision_path),
    .decision_fade  (decision_fade),
    .hg_clips       (status.hg_clips),
    .lg_clips       (status.lg_clips)
  );

  assign chirp_in = start;
  assign status.path = decision_path;
  assign status.subst = subst;

  // HG ALIGNMENT
  // HG word {start, LG valid, overrange, valid, Q, I}, held D_REF + 4 cycles so
  // that it meets y of the same pin cycle at the buffer write.
  logic [HG_DELAY:1][27:0] hg_line;
  logic [27:0] hg_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hg_line <= '0;
    end else begin
      hg_line <= {hg_line[HG_DELAY-1:1], start, lg_valid, hg_ovr, hg_valid, hg_q, hg_i};
    end
  end

  assign hg_word = hg_line[HG_DELAY];

  // EQUALIZER
  logic [TAPS-1:0][23:0] regressor;
  logic [TAPS-1:0][31:0] taps;
  logic [31:0] y;
  logic [3:0] stamp;
  logic [3:0] y_stamp;

  rxc_fir #(
    .TAPS(TAPS)
  ) u_fir (
    .clk      (clk),
    .rst_n    (rst_n),
    .lg_i     (lg_i),
    .lg_q     (lg_q),
    .taps     (taps),
    .stamp_in (stamp),
    .regressor(regressor),
    .y        (y),
    .stamp_out(y_stamp)
  );

  rxc_nlms #(
    .TAPS(TAPS)
  ) u_nlms (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .regressor  (regressor),
    .lg_valid   (lg_valid),
    .lg_ovr     (lg_ovr),
    .lg_start   (start),
    .hg_ok      (hg_line[D_REF][24] & ~hg_line[D_REF][25]),
    .desired    (hg_word[23:0]),
    .y          (y),
    .y_stamp    (y_stamp),
    .stamp      (stamp),
    .adapt      (chirp_adapt),
    .mu_shift   (chirp_mu),
    .power_floor(chirp_floor),
    .floor_new  (chirp_new),
    .taps       (taps),
    .swap_armed (swap_armed),
    .active_set (active_set),
    .chirp_swap (chirp_swap),
    .set_updated(set_updated),
    .set_write  (set_write),
    .set_read   (set_read),
    .set_sel    (set_sel),
    .set_slot   (set_slot),
    .set_wdata  (set_wdata),
    .set_rdata  (set_rdata)
  );

  // BUFFER LENGTH
  // A chirp start that changes L clears both buffers with the write of its first word.
  logic [10:0] length;
  logic [10:0] length_next;
  logic clear;
  logic clear_1;
  logic clear_2;
  logic clear_pad_1;
  logic clear_pad_2;
  logic clear_pad_3;
  logic flush;
  logic length_clock;

  assign clear = hg_word[27] & (chirp_length != length);
  assign length_next = hg_word[27] ? chirp_length : length;

  // The queue is flushed as the first word masked by the clear reaches the
  // selector, three cycles after the clear or four with the padding register,
  // so a chirp whose start was still read keeps its decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_1 <= 1'b0;
      clear_2 <= 1'b0;
      clear_pad_1 <= 1'b0;
      clear_pad_2 <= 1'b0;
      clear_pad_3 <= 1'b0;
      flush <= 1'b0;
    end else begin
      clear_1 <= clear;
      clear_2 <= clear_1;
      clear_pad_1 <= clear & ~length_next[0];
      clear_pad_2 <= clear_pad_1;
      clear_pad_3 <= clear_pad_2;
      flush <= (clear_2 & ~clear_pad_2) | clear_pad_3;
    end
  end

  // open in reset, so the reset value loads without an edge
  rxc_clock_gate u_length_gate (
    .clk        (clk),
    .enable     (hg_word[27] | ~rst_n),
    .test_enable(scan_en),
    .gclk       (length_clock)
  );

  always_ff @(posedge length_clock or negedge rst_n) begin
    if (!rst_n) begin
      length <= 11'(MAX_CHIRP_LEN);
    end else begin
      length <= chirp_length;
    end
  end

  // CHIRP BUFFERS
  logic [31:0] hg_read;
  logic [31:0] lg_read;

  rxc_chirp_buffer #(
    .FLAG_MASK(32'h0D00_0000)
  ) u_hg_buffer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wdata  ({4'b0, hg_word}),
    .clear  (clear),
    .length (chirp_length),
    .rdata  (hg_read)
  );

  rxc_chirp_buffer u_lg_buffer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .wdata  (y),
    .clear  (clear),
    .length (chirp_length),
    .rdata  (lg_read)
  );

  // SELECTOR
  rxc_selector u_selector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (decision_push),
    .push_path      (decision_path),
    .push_fade      (decision_fade),
    .flush          (flush),
    .hg_word        (hg_read),
    .lg_word        (lg_read),
    .fft_i          (fft_i),
    .fft_q          (fft_q),
    .fft_valid      (fft_valid),
    .fft_chirp_start(fft_chirp_start),
    .fft_path       (fft_path),
    .subst          (subst)
  );

endmodule
