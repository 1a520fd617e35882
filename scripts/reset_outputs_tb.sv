`timescale 1ns/1ps

module reset_outputs_tb;

  localparam int CHIRP_LENGTH = 64;
  localparam int CHIRP_SPACING = 96;
  localparam int RESET_RING_CYCLES = 10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 core_clk = ~core_clk;

  initial begin
    #13.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [103:0] samples = '0;
  logic chirp_start = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] fft_ch0_i, fft_ch0_q, fft_ch1_i, fft_ch1_q;
  logic fft_ch0_valid, fft_ch0_chirp_start, fft_ch0_path;
  logic fft_ch1_valid, fft_ch1_chirp_start, fft_ch1_path;
  logic [15:0] scan_out;

  pasig_rxc dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .adc_ch0_hg_i        (samples[11:0]),
    .adc_ch0_hg_q        (samples[23:12]),
    .adc_ch0_hg_valid    (samples[24]),
    .adc_ch0_hg_ovr      (samples[25]),
    .adc_ch0_lg_i        (samples[37:26]),
    .adc_ch0_lg_q        (samples[49:38]),
    .adc_ch0_lg_valid    (samples[50]),
    .adc_ch0_lg_ovr      (samples[51]),
    .adc_ch1_hg_i        (samples[63:52]),
    .adc_ch1_hg_q        (samples[75:64]),
    .adc_ch1_hg_valid    (samples[76]),
    .adc_ch1_hg_ovr      (samples[77]),
    .adc_ch1_lg_i        (samples[89:78]),
    .adc_ch1_lg_q        (samples[101:90]),
    .adc_ch1_lg_valid    (samples[102]),
    .adc_ch1_lg_ovr      (samples[103]),
    .adc_chirp_start     (chirp_start),
    .fft_ch0_i           (fft_ch0_i),
    .fft_ch0_q           (fft_ch0_q),
    .fft_ch0_valid       (fft_ch0_valid),
    .fft_ch0_chirp_start (fft_ch0_chirp_start),
    .fft_ch0_path        (fft_ch0_path),
    .fft_ch1_i           (fft_ch1_i),
    .fft_ch1_q           (fft_ch1_q),
    .fft_ch1_valid       (fft_ch1_valid),
    .fft_ch1_chirp_start (fft_ch1_chirp_start),
    .fft_ch1_path        (fft_ch1_path),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'd0),
    .scan_out            (scan_out)
  );

  // RESET AND RING
  // A write of CHIRP_LEN shortens the chirps, so outputs turn valid early
  // and the chirp and path outputs carry traffic within a short run.
  task automatic ring_word(input logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  // Both resets fall at 1 ns, so that the asynchronous clears see an edge.
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_word(16'h1801);
    ring_word(16'h0002);
    ring_word(16'(CHIRP_LENGTH));
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // ADC SAMPLES
  // Full traffic on both paths, with an overrange burst on HG every other
  // chirp so that both path decisions come out.
  int cycle = 0;
  int since_reset = 0;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n) since_reset <= since_reset + 1;
    chirp_start <= core_rst_n && since_reset % CHIRP_SPACING == 0;
    for (int word = 0; word < 4; word++) begin
      samples[26 * word +: 24] <= {$urandom} & 24'h3ff3ff;
      samples[26 * word + 24] <= 1'b1;
      samples[26 * word + 25] <= (word % 2 == 0) && (since_reset / CHIRP_SPACING) % 2 == 1
                                 && since_reset % CHIRP_SPACING < 8;
    end
  end

  // CONTROL OUTPUTS
  // Checked at every falling core edge from the first, after both resets fell.
  logic [6:0] control;
  assign control = {fft_ch0_valid, fft_ch0_chirp_start, fft_ch0_path,
                    fft_ch1_valid, fft_ch1_chirp_start, fft_ch1_path, ring_out_valid};

  int unknown = 0;
  int valid_seen = 0;
  int path_seen = 0;
  int ring_seen = 0;
  int cycles = 1500;

  always @(negedge core_clk) begin
    if (cycle > 0) begin
      if ($isunknown(control)) begin
        if (unknown < 10) $display("cycle %0d: control outputs %b", cycle, control);
        unknown++;
      end
      if (fft_ch0_valid === 1'b1 && fft_ch1_valid === 1'b1) valid_seen++;
      if (fft_ch0_path === 1'b1 || fft_ch1_path === 1'b1) path_seen++;
      if (ring_out_valid === 1'b1) ring_seen++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (cycle == cycles);
    $display("%0d cycles: %0d with an unknown control output, %0d valid, %0d on LG, %0d ring words out",
             cycles, unknown, valid_seen, path_seen, ring_seen);
    if (unknown != 0) $error("control outputs unknown in %0d cycles", unknown);
    else if (valid_seen == 0 || path_seen == 0 || ring_seen == 0) $error("the outputs saw no traffic");
    else $display("RESET OUTPUTS PASS");
    $finish;
  end

endmodule
