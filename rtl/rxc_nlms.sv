// Both tap sets of one channel and their round-robin NLMS update.
module rxc_nlms
  import rxc_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // samples
  input  logic [TAPS-1:0][23:0] regressor,       // {Q, I} of lg(t - j)
  input  logic                  lg_valid,
  input  logic                  lg_ovr,
  input  logic                  lg_start,
  input  logic                  hg_ok,           // hg(t - D_REF) valid and in range
  input  logic [23:0]           desired,         // hg(t - D_REF) in cycle t + 4
  input  logic [31:0]           y,               // FIR output y(t) in cycle t + 4
  input  logic [3:0]            y_stamp,
  output logic [3:0]            stamp,

  // chirp settings
  input  logic                  adapt,
  input  logic [3:0]            mu_shift,
  input  logic [15:0]           power_floor,
  input  logic                  floor_new,       // pulse: power_floor may have changed at the last edge

  // tap sets
  output logic [TAPS-1:0][31:0] taps,            // active set, {Q, I} bits 23..8
  input  logic                  swap_armed,
  output logic                  active_set,
  output logic                  chirp_swap,
  output logic [1:0]            set_updated,
  input  logic                  set_write,
  input  logic                  set_read,
  input  logic                  set_sel,
  input  logic [3:0]            set_slot,
  input  logic [31:0]           set_wdata,
  output logic [31:0]           set_rdata
);

  localparam int D_REF = TAPS / 2;
  localparam int S_MIN = (TAPS < 6) ? 1 : 0;
  localparam int PW = $clog2(TAPS * (1 << 23) + (1 << 16));
  localparam logic [3:0] STEP_MIN = 4'(S_MIN);

  // ARITHMETIC
  function automatic logic [15:0] clamp16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // The range check and clamp read a copy of the product sign, which takes
  // them off the fan-out of the sign into the shifter.
  function automatic logic [23:0] accumulate(input logic [23:0] tap, input logic [37:0] product,
                                             input logic sign, input logic [5:0] shift,
                                             input logic [37:24] reach);
    logic [24:0] delta;
    logic beyond;
    logic signed [25:0] total;

    delta = 25'($signed(product) >>> shift);
    // range check on the product itself, so it runs beside the shifter
    beyond = |((product[37:24] ^ {14{sign}}) & reach);
    total = 26'($signed(tap)) + 26'($signed(delta));
    if (beyond) begin
      return sign ? 24'h800000 : 24'h7FFFFF;
    end else if (total > 26'sd8388607) begin
      return 24'h7FFFFF;
    end else if (total < -26'sd8388608) begin
      return 24'h800000;
    end else begin
      return total[23:0];
    end
  endfunction

  function automatic logic [15:0] round16(input logic [23:0] tap);
    logic signed [24:0] biased;

    biased = 25'($signed(tap)) + 25'sd128;
    if (biased > 25'sd8388607) begin
      return 16'h7FFF;
    end else begin
      return biased[23:8];
    end
  endfunction

  // WINDOW FLAGS
  logic [TAPS-1:1] range_line;                    // lg(t - j) valid and in range
  logic [TAPS-2:1] start_line;                    // chirp start at lg(t - j)
  logic window_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_line <= '0;
      start_line <= '0;
    end else begin
      range_line <= {range_line[TAPS-2:1], lg_valid & ~lg_ovr};
      start_line <= {start_line[TAPS-3:1], lg_start};
    end
  end

  assign window_ok = lg_valid & ~lg_ovr & (&range_line) & ~lg_start & ~(|start_line);

  // SWAP
  assign chirp_swap = start_line[D_REF];

  // One copy of the set select per tap drives that tap's multiplexers into the FIR.
  logic [TAPS-1:0] tap_set;
  logic swap_clock;

  rxc_clock_gate u_swap_gate (
    .clk        (clk),
    .enable     ((start_line[D_REF-1] & swap_armed) | ~rst_n),
    .test_enable(scan_en),
    .gclk       (swap_clock)
  );

  always_ff @(posedge swap_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      tap_set <= '0;
    end else begin
      active_set <= ~active_set;
      tap_set <= ~tap_set;
    end
  end

  // ROUND ROBIN
  logic [3:0] slot;                               // k(t)
  logic [23:0] picked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 4'(TAPS - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 4'd1;
    end
  end

  always_comb begin
    picked = regressor[0];
    for (int j = 1; j < TAPS; j++) begin
      if (slot == 4'(j)) begin
        picked = regressor[j];
      end
    end
  end

  // UPDATE TAGS
  // Index n holds the value for the sample that entered the FIR n cycles ago.
  logic [7:1] allowed;
  logic [7:1] tag_set;
  logic [7:1][3:0] tag_tap;
  logic [3:1][3:0] step;
  logic [3:1][23:0] sample;
  logic steady;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed <= '0;
      tag_set <= '0;
      tag_tap <= '0;
    end else begin
      allowed <= {allowed[6:4], allowed[3] & steady, allowed[2:1], adapt & hg_ok & window_ok};
      tag_set <= {tag_set[6:1], active_set};
      tag_tap <= {tag_tap[6:1], slot};
    end
  end

  // The update operands from step and sample to current have no reset, to
  // save clock power. They are loaded in every cycle and reach the taps only
  // with allowed[7], which needs a full window of valid LG samples after reset.
  always_ff @(posedge clk) begin
    step <= {step[2:1], (mu_shift > STEP_MIN) ? mu_shift : STEP_MIN};
    sample <= {sample[2:1], picked};
  end

  // POWER
  // Squares of the entering sample and of the oldest window sample.
  logic [7:0][23:0] square_rows;
  logic [7:0][23:0] square_rows_q;

  for (genvar m = 0; m < 4; m++) begin : square
    logic [11:0] value;

    if (m < 2) begin : newest
      assign value = regressor[0][12*m+:12];
    end else begin : oldest
      assign value = regressor[TAPS-1][12*(m-2)+:12];
    end

    rxc_mul_cs #(
      .AW(12),
      .BW(12),
      .PW(24)
    ) u_square (
      .a     (value),
      .b     (value),
      .negate(1'b0),
      .sum   (square_rows[2*m]),
      .carry (square_rows[2*m+1])
    );
  end

  logic [23:0] entering;                          // |lg(t)|^2 in cycle t + 2
  logic [23:0] leaving;                           // |lg(t - TAPS + 1)|^2 in cycle t + 2
  logic [15:0] floor_q;                           // EPS of lg(t) in cycle t + 2
  logic [PW-1:0] partial;                         // window power less its oldest sample
  logic [PW-1:0] power;                           // Pe(t) in cycle t + 3
  logic [RECIP_LAG:1][PW-1:0] history;            // Pe(t - n) in cycle t + 3
  logic floor_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_rows_q <= '0;
      entering <= '0;
      leaving <= '0;
      partial <= '0;
      power <= '0;
      history <= '0;
    end else begin
      square_rows_q <= square_rows;
      entering <= square_rows_q[0] + square_rows_q[1] + square_rows_q[2] + square_rows_q[3];
      leaving <= square_rows_q[4] + square_rows_q[5] + square_rows_q[6] + square_rows_q[7];
      partial <= partial + PW'(entering) - PW'(leaving);
      power <= partial + PW'(entering) + PW'(floor_q);
      history <= {history[RECIP_LAG-1:1], power};
    end
  end

  // a load in any other cycle would take the value it already holds
  rxc_clock_gate u_floor_gate (
    .clk        (clk),
    .enable     (floor_new | ~rst_n),
    .test_enable(scan_en),
    .gclk       (floor_clock)
  );

  always_ff @(posedge floor_clock or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= '0;
    end else begin
      floor_q <= power_floor;
    end
  end

  assign steady = {1'b0, power} <= {history[RECIP_LAG], 1'b0};

  // RECIPROCAL
  // Pe(t - 4) enters in cycle t + 1, so E and q9 arrive in cycle t + 3 for sample t.
  logic [4:0] exponent;
  logic [8:0] quotient;

  rxc_recip #(
    .WIDTH(PW)
  ) u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .power   (history[RECIP_LAG-2]),
    .exponent(exponent),
    .quotient(quotient)
  );

  logic [6:4][5:0] shift;                         // max(E + s - 9, 0)
  logic [6:0] exponent_sum;
  logic [1:0][5:0] amount;                        // shift in cycle t + 7, one copy per component
  logic [37:24] reach;                            // product bits that must match its sign

  assign exponent_sum = 7'(exponent) + 7'(step[3]);

  // The shifter copies and the range mask are registered from the shift a
  // cycle ahead, to keep the decode and its fan-out out of the accumulate.
  always_ff @(posedge clk) begin
    shift <= {shift[5:4], (exponent_sum > 7'd9) ? 6'(exponent_sum - 7'd9) : 6'd0};
    amount <= {shift[6], shift[6]};
    reach <= {14{1'b1}} << shift[6];
  end

  // GRADIENT
  // g = conj(x) * q9, built beside the FIR
  logic [3:0][20:0] gradient_rows;
  logic [3:0][20:0] gradient_rows_q;
  logic [41:0] gradient;                          // {Q, I} in cycle t + 5

  for (genvar m = 0; m < 2; m++) begin : factor
    rxc_mul_cs #(
      .AW(10),
      .BW(12),
      .PW(21)
    ) u_factor (
      .a     ({1'b0, quotient}),
      .b     (sample[3][12*m+:12]),
      .negate(m == 1),
      .sum   (gradient_rows[2*m]),
      .carry (gradient_rows[2*m+1])
    );
  end

  always_ff @(posedge clk) begin
    gradient_rows_q <= gradient_rows;
    gradient <= {gradient_rows_q[2] + gradient_rows_q[3], gradient_rows_q[0] + gradient_rows_q[1]};
  end

  // ERROR
  logic [31:0] error;                             // {Q, I} in cycle t + 5
  logic [7:5][3:0] loop_stamp;

  always_ff @(posedge clk) begin
    error <= {clamp16(17'($signed(desired[23:12])) - 17'($signed(y[31:16]))),
              clamp16(17'($signed(desired[11:0])) - 17'($signed(y[15:0])))};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_stamp <= '0;
    end else begin
      loop_stamp <= {loop_stamp[6:5], y_stamp};
    end
  end

  // PRODUCT
  // p = e * g, real part er*gr - eq*gq, imaginary part er*gq + eq*gr
  logic [7:0][37:0] product_rows;
  logic [7:0][37:0] product_rows_q;
  logic [75:0] product;                           // {Im, Re} in cycle t + 7
  logic [1:0] product_sign;                       // copies of bits 75 and 37
  logic [1:0][37:0] product_sum;

  for (genvar m = 0; m < 4; m++) begin : term
    rxc_mul_cs #(
      .AW(16),
      .BW(21),
      .PW(38)
    ) u_term (
      .a     (error[16*(m%2)+:16]),
      .b     (gradient[21*((m/2)^(m%2))+:21]),
      .negate(m == 1),
      .sum   (product_rows[2*m]),
      .carry (product_rows[2*m+1])
    );
  end

  assign product_sum[0] = product_rows_q[0] + product_rows_q[1] + product_rows_q[2] + product_rows_q[3];
  assign product_sum[1] = product_rows_q[4] + product_rows_q[5] + product_rows_q[6] + product_rows_q[7];

  always_ff @(posedge clk) begin
    product_rows_q <= product_rows;
    product <= product_sum;
    product_sign <= {product_sum[1][37], product_sum[0][37]};
  end

  // TAP SETS
  logic [47:0] bank [2][TAPS];                    // {Q, I}, 24 bits each
  logic [47:0] written;
  logic [47:0] current;                           // target tap in cycle t + 7
  logic [47:0] target;
  logic [47:0] update;
  logic [1:0][TAPS-1:0] write_hit;
  logic [1:0][TAPS-1:0] update_hit;
  logic lost;

  assign written = {set_wdata[31:16], 8'b0, set_wdata[15:0], 8'b0};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < TAPS; j++) begin
        write_hit[s][j] = set_write & (set_sel == 1'(s)) & (set_slot == 4'(j));
        update_hit[s][j] = allowed[7] & (tag_set[7] == 1'(s)) & (tag_tap[7] == 4'(j));
      end
    end
  end

  // An update and a tap write on one tap: the write wins.
  assign lost = |(write_hit & update_hit);

  for (genvar s = 0; s < 2; s++) begin : set
    for (genvar j = 0; j < TAPS; j++) begin : tap
      logic tap_clock;
      logic [47:0] value;

      // open in reset, so reset values load without an edge
      rxc_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_hit[s][j] | update_hit[s][j] | ~rst_n),
        .test_enable(scan_en),
        .gclk       (tap_clock)
      );

      always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= write_hit[s][j] ? written : update;
        end
      end

      assign bank[s][j] = value;
    end
  end

  // The target tap is read a cycle early. Its last update has landed by then,
  // and a tap write in that cycle is taken instead.
  always_comb begin
    target = bank[0][0];
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < TAPS; j++) begin
        if ((tag_set[6] == 1'(s)) && (tag_tap[6] == 4'(j))) begin
          target = bank[s][j];
        end
      end
    end
    if (set_write && (set_sel == tag_set[6]) && (set_slot == tag_tap[6])) begin
      target = written;
    end
  end

  always_ff @(posedge clk) begin
    current <= target;
  end

  // ACCUMULATE
  assign update = {accumulate(current[47:24], product[75:38], product_sign[1], amount[1], reach),
                   accumulate(current[23:0], product[37:0], product_sign[0], amount[0], reach)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_updated <= '0;
    end else begin
      set_updated <= {allowed[7] & tag_set[7] & ~lost, allowed[7] & ~tag_set[7] & ~lost};
    end
  end

  // ACTIVE SET
  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      taps[j] = tap_set[j] ? {bank[1][j][47:32], bank[1][j][23:8]} : {bank[0][j][47:32], bank[0][j][23:8]};
    end
  end

  // TAP READ
  logic [47:0] reading;

  always_comb begin
    reading = bank[0][0];
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < TAPS; j++) begin
        if ((set_sel == 1'(s)) && (set_slot == 4'(j))) begin
          reading = bank[s][j];
        end
      end
    end
  end

  logic read_clock;

  rxc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (set_read | ~rst_n),
    .test_enable(scan_en),
    .gclk       (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      set_rdata <= '0;
    end else begin
      set_rdata <= {round16(reading[47:24]), round16(reading[23:0])};
    end
  end

  // LOOP CHECK
  // The stamp rides with the sample through the FIR and the update pipeline.
  logic [3:0] landed_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      landed_stamp <= '0;
    end else begin
      stamp <= stamp + 4'd1;
      landed_stamp <= loop_stamp[7];
      if (|set_updated) begin
        loop_delay: assert (4'(stamp - landed_stamp) == 4'(LOOP_DELAY))
          else $error("NLMS loop of %0d cycles, not %0d", 4'(stamp - landed_stamp), LOOP_DELAY);
      end
    end
  end

endmodule
