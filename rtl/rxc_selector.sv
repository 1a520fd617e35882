// Decision queue, crossfade, clipped-sample substitution and output registers of one channel.
module rxc_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // decisions
  input  logic        push,
  input  logic        push_path,                  // 1 for LG
  input  logic [2:0]  push_fade,                  // log2 of the window, 7 for none
  input  logic        flush,

  // buffer words of one slot
  input  logic [31:0] hg_word,
  input  logic [31:0] lg_word,

  // FFT pins
  output logic [15:0] fft_i,
  output logic [15:0] fft_q,
  output logic        fft_valid,
  output logic        fft_chirp_start,
  output logic        fft_path,

  output logic [15:0] subst                       // HG samples replaced by LG, saturating
);

  localparam int DEPTH = 32;

  // QUEUE
  logic [DEPTH-1:0][3:0] entry;                   // {path, fade}
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [5:0] filled;
  logic [3:0] head;
  logic have;
  logic chirp;
  logic taken;
  logic stored;

  assign head = entry[read_pointer];
  assign have = filled != '0;
  assign chirp = hg_word[27];
  assign taken = chirp & have;
  assign stored = push & (filled != 6'(DEPTH));

  // Empty pops give HG without crossfade.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (stored) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 5'd1;
      end
      filled <= filled + 6'(stored) - 6'(taken);
    end
  end

  logic entry_clock;

  // open in reset, so reset values load without an edge
  rxc_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     ((stored & ~flush) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (entry_clock)
  );

  always_ff @(posedge entry_clock or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry[write_pointer] <= {push_path, push_fade};
    end
  end

  // CHIRP STATE
  logic chirp_path;
  logic fading;
  logic [2:0] fade_log;
  logic [6:0] index;                              // sample of the chirp, saturating at 64
  logic path;
  logic fade_now;
  logic [2:0] log_now;
  logic [6:0] index_now;
  logic window;

  always_comb begin
    if (chirp) begin
      path = have & head[3];
      fade_now = have & (head[2:0] != 3'd7) & (head[3] != chirp_path);
      log_now = head[2:0];
      index_now = '0;
    end else begin
      path = chirp_path;
      fade_now = fading;
      log_now = fade_log;
      index_now = index;
    end
  end

  assign window = fade_now & (index_now < (7'd1 << log_now));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_path <= 1'b0;
      fading <= 1'b0;
      fade_log <= 3'd7;
      index <= '0;
    end else begin
      chirp_path <= path;
      fading <= fade_now;
      fade_log <= log_now;
      if (index_now != 7'd64) begin
        index <= index_now + 7'd1;
      end else begin
        index <= index_now;
      end
    end
  end

  // DIFFERENCE
  // A clipped HG sample gets no weight and goes out as the LG value.
  logic [1:0][15:0] hg_value;
  logic [1:0][15:0] lg_value;
  logic hg_valid;
  logic hg_ovr;
  logic lg_valid;
  logic valid;
  logic [1:0][16:0] difference_1;
  logic [1:0][15:0] base_1;
  logic [7:0] weight_1;
  logic [2:0] log_1;
  logic valid_1;
  logic chirp_1;
  logic path_1;

  assign hg_value[0] = 16'($signed(hg_word[11:0]));
  assign hg_value[1] = 16'($signed(hg_word[23:12]));
  assign hg_valid = hg_word[24];
  assign hg_ovr = hg_word[25];
  assign lg_valid = hg_word[26];
  assign lg_value[0] = lg_word[15:0];
  assign lg_value[1] = lg_word[31:16];
  assign valid = hg_valid & lg_valid;

  // The sample values difference_1 and base_1 to base_3 have no reset, to
  // save clock power. They are loaded in every cycle, base_3 reaches the pins
  // only with valid_3, and difference_1 reaches the product rows only with a
  // non-zero weight_1 loaded beside it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      difference_1[c] <= 17'($signed(lg_value[c])) - 17'($signed(hg_value[c]));
      if (window && !hg_ovr) begin
        base_1[c] <= path ? hg_value[c] : lg_value[c];
      end else begin
        base_1[c] <= (path || hg_ovr) ? lg_value[c] : hg_value[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_1 <= '0;
      log_1 <= '0;
      valid_1 <= 1'b0;
      chirp_1 <= 1'b0;
      path_1 <= 1'b0;
    end else begin
      if (window && !hg_ovr) begin
        weight_1 <= path ? 8'(index_now) + 8'd1 : -(8'(index_now) + 8'd1);
      end else begin
        weight_1 <= '0;
      end
      log_1 <= log_now;
      valid_1 <= valid;
      chirp_1 <= chirp;
      path_1 <= path;
    end
  end

  // SUBSTITUTION COUNT
  logic subst_clock;

  rxc_clock_gate u_subst_gate (
    .clk        (clk),
    .enable     ((valid && !path && hg_ovr && (subst != '1)) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (subst_clock)
  );

  always_ff @(posedge subst_clock or negedge rst_n) begin
    if (!rst_n) begin
      subst <= '0;
    end else begin
      subst <= subst + 16'd1;
    end
  end

  // PRODUCT
  // (new - old) * (i + 1), with the sign of the path change in the weight
  logic [3:0][23:0] product_rows;
  logic [3:0][23:0] product_rows_2;
  logic [1:0][15:0] base_2;
  logic [1:0][2:0] log_2;                         // one copy per component
  logic valid_2;
  logic chirp_2;
  logic path_2;
  logic weighted_2;                               // product_rows_2 may be non-zero
  logic product_clock;

  for (genvar c = 0; c < 2; c++) begin : term
    rxc_mul_cs #(
      .AW(8),
      .BW(17),
      .PW(24)
    ) u_term (
      .a     (weight_1),
      .b     (difference_1[c]),
      .negate(1'b0),
      .sum   (product_rows[2*c]),
      .carry (product_rows[2*c+1])
    );
  end

  always_ff @(posedge clk) begin
    base_2 <= base_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_2 <= '0;
      valid_2 <= 1'b0;
      chirp_2 <= 1'b0;
      path_2 <= 1'b0;
      weighted_2 <= 1'b0;
    end else begin
      log_2 <= {log_1, log_1};
      valid_2 <= valid_1;
      chirp_2 <= chirp_1;
      path_2 <= path_1;
      weighted_2 <= weight_1 != '0;
    end
  end

  // A zero weight gives zero product rows, and zero rows give a zero scaled
  // term. Each stage therefore loads while its input may be non-zero and one
  // cycle after, and otherwise keeps the zero it holds.
  rxc_clock_gate u_product_gate (
    .clk        (clk),
    .enable     ((weight_1 != '0) | weighted_2 | ~rst_n),
    .test_enable(scan_en),
    .gclk       (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_rows_2 <= '0;
    end else begin
      product_rows_2 <= product_rows;
    end
  end

  // ROUND
  // old + ((d * (i + 1) + W/2) >>> log2 W) is taken as (2 * old + q + 1) >>> 1
  // with q = (2 * d * (i + 1)) >>> log2 W, which needs no separate W/2 term.
  logic [1:0][17:0] scaled_3;
  logic [1:0][15:0] base_3;
  logic valid_3;
  logic chirp_3;
  logic path_3;
  logic weighted_3;                               // scaled_3 may be non-zero
  logic scaled_clock;

  rxc_clock_gate u_scaled_gate (
    .clk        (clk),
    .enable     (weighted_2 | weighted_3 | ~rst_n),
    .test_enable(scan_en),
    .gclk       (scaled_clock)
  );

  always_ff @(posedge scaled_clock or negedge rst_n) begin
    if (!rst_n) begin
      scaled_3 <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        scaled_3[c] <= 18'($signed({product_rows_2[2*c] + product_rows_2[2*c+1], 1'b0}) >>> log_2[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    base_3 <= base_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      chirp_3 <= 1'b0;
      path_3 <= 1'b0;
      weighted_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      chirp_3 <= chirp_2;
      path_3 <= path_2;
      weighted_3 <= weighted_2;
    end
  end

  // OUTPUT
  logic [1:0][18:0] doubled;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      doubled[c] = 19'($signed({base_3[c], 1'b0})) + 19'($signed(scaled_3[c])) + 19'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_i <= '0;
      fft_q <= '0;
      fft_valid <= 1'b0;
      fft_chirp_start <= 1'b0;
      fft_path <= 1'b0;
    end else begin
      fft_i <= valid_3 ? doubled[0][16:1] : '0;
      fft_q <= valid_3 ? doubled[1][16:1] : '0;
      fft_valid <= valid_3;
      fft_chirp_start <= chirp_3;
      fft_path <= valid_3 & path_3;
    end
  end

endmodule
