// Tap profiles of one channel: set bookkeeping, save, load and ring access.
module rxc_tap_bank
  import rxc_pkg::*;
#(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_first,            // sequence entry 0 as received
  input  logic [3:0]  cfg_seq_last,
  input  logic [63:0] cfg_profile_seq,
  input  logic [31:0] cfg_gain,             // default tap, {Q, I}
  output logic        ready,                // first profile loaded

  // CHANNEL
  input  logic        chirp_in,
  input  logic        chirp_swap,
  input  logic        active_set,
  input  logic [1:0]  set_updated,
  output logic        swap_armed,
  output logic        set_write,
  output logic        set_read,
  output logic        set_sel,
  output logic [3:0]  set_slot,
  output logic [31:0] set_wdata,
  input  logic [31:0] set_rdata,

  // STORE MACRO
  output logic        mem_enable,
  output logic        mem_write,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,

  // RING COMMAND
  input  logic        cmd_request,
  input  logic        cmd_write,
  input  logic [3:0]  cmd_profile,
  input  logic [3:0]  cmd_slot,
  input  logic [31:0] cmd_wdata,            // held from the cycle after cmd_accept
  output logic        cmd_accept,
  output logic        cmd_done,
  output logic        result_valid,
  output logic [31:0] result_data
);

  localparam int D_REF = TAPS / 2;
  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);
  localparam logic [3:0] LAST_SLOT = 4'd15;

  typedef enum logic [1:0] {
    JOB_LOAD,
    JOB_SAVE,
    JOB_READ,
    JOB_WRITE
  } job_t;

  // CHIRP SETTINGS
  // Taken from cfg at the same edge as the input stage takes its own, so that
  // every field of a chirp comes from one configuration.
  logic [3:0]  seq_last;
  logic [63:0] profile_seq;
  logic [31:0] gain;                        // default tap, {Q, I}
  logic        take_settings;
  logic        settings_clock;

  assign take_settings = !ready || chirp_in;

  // open in reset, so reset values load without an edge
  rxc_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (take_settings | ~rst_n),
    .test_enable(scan_en),
    .gclk       (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      seq_last <= 4'd0;
      profile_seq <= 64'd0;
      gain <= 32'd0;
    end else begin
      seq_last <= cfg_seq_last;
      profile_seq <= cfg_profile_seq;
      gain <= cfg_gain;
    end
  end

  // STATE
  logic [1:0][3:0] set_profile;
  logic [1:0]      set_valid;
  logic [1:0]      set_adapted;
  logic [15:0]     saved;
  logic [3:0]      entry;                   // sequence position of the last profile fixed
  logic            save_due;
  logic            fetch_due;
  logic [3:0]      drain;

  logic            busy;
  logic            issuing;
  job_t            job_kind;
  logic            job_set;
  logic [3:0]      job_profile;
  logic [3:0]      job_slot;
  logic            job_store;               // data comes from the store macro
  logic            job_live;                // a set holds the commanded tap
  logic [3:0]      step;
  logic [3:0]      step_last;

  logic [4:1]      stage_valid;
  logic [4:1]      stage_read;
  logic [3:1]      stage_write;
  logic [4:1][3:0] stage_slot;
  logic [31:0]     store_word;              // capture flops at the macro

  // JOB START
  logic       drained;
  logic       drain_set;
  logic [3:0] next_entry;
  logic [3:0] next_profile;                 // profile at next_entry, registered
  logic [1:0] hit;
  logic       job_end;

  logic       start;
  job_t       start_kind;
  logic       start_set;
  logic [3:0] start_profile;
  logic       start_store;
  logic       start_live;
  logic [3:0] start_first;
  logic [3:0] start_last;
  logic       claim;                        // start loads a set
  logic       mark_saved;
  logic       save_skip;
  logic       fetch_take;

  assign drained = drain == 4'd0;
  assign drain_set = ~active_set;
  assign next_entry = (entry >= seq_last) ? 4'd0 : entry + 4'd1;
  assign hit[0] = set_valid[0] && set_profile[0] == cmd_profile;
  assign hit[1] = set_valid[1] && set_profile[1] == cmd_profile;
  assign job_end = busy && !issuing && stage_valid == 4'd0;

  always_comb begin
    start = 1'b0;
    start_kind = JOB_LOAD;
    start_set = active_set;
    start_profile = cfg_first;
    start_store = 1'b0;
    start_live = 1'b0;
    start_first = 4'd0;
    start_last = LAST_TAP;
    claim = 1'b0;
    mark_saved = 1'b0;
    save_skip = 1'b0;
    fetch_take = 1'b0;
    cmd_accept = 1'b0;
    if (!busy) begin
      if (!ready) begin
        // first profile after the core reset, taken from the configuration as it arrives
        if (cfg_valid) begin
          start = 1'b1;
          start_store = saved[start_profile];
          claim = 1'b1;
        end
      end else if (save_due) begin
        if (drained) begin
          start_set = drain_set;
          start_profile = set_profile[drain_set];
          if (set_valid[drain_set] && set_adapted[drain_set]) begin
            start = 1'b1;
            start_kind = JOB_SAVE;
            start_last = saved[start_profile] ? LAST_TAP : LAST_SLOT;
            mark_saved = 1'b1;
          end else begin
            save_skip = 1'b1;
          end
        end
      end else if (fetch_due) begin
        if (drained) begin
          fetch_take = 1'b1;
          start_set = ~active_set;
          start_profile = next_profile;
          if (next_profile != set_profile[active_set]) begin
            start = 1'b1;
            start_store = saved[next_profile];
            claim = 1'b1;
          end
        end
      end else if (cmd_request) begin
        start = 1'b1;
        cmd_accept = 1'b1;
        start_set = hit[1];
        start_profile = cmd_profile;
        start_live = hit != 2'b00 && cmd_slot < 4'(TAPS);
        start_first = cmd_slot;
        start_last = cmd_slot;
        if (cmd_write) begin
          start_kind = JOB_WRITE;
          // the first write to a profile fills its other slots with the default set
          if (!saved[cmd_profile]) begin
            start_first = 4'd0;
            start_last = LAST_SLOT;
            mark_saved = 1'b1;
          end
        end else begin
          start_kind = JOB_READ;
          start_store = !start_live && saved[cmd_profile];
        end
      end
    end
  end

  // SETS AND PROFILES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_profile <= '0;
      set_valid <= 2'b00;
      set_adapted <= 2'b00;
      entry <= 4'd0;
      ready <= 1'b0;
    end else begin
      set_adapted <= set_adapted | set_updated;
      if (claim) begin
        set_profile[start_set] <= start_profile;
        set_valid[start_set] <= 1'b1;
        set_adapted[start_set] <= 1'b0;
      end
      if (save_skip) begin
        set_valid[drain_set] <= 1'b0;
      end
      if (job_end && job_kind == JOB_SAVE) begin
        set_valid[job_set] <= 1'b0;
      end
      if (fetch_take) begin
        entry <= next_entry;
      end
      if (job_end && job_kind == JOB_LOAD) begin
        ready <= 1'b1;
      end
    end
  end

  logic saved_clock;

  rxc_clock_gate u_saved_gate (
    .clk        (clk),
    .enable     (mark_saved | ~rst_n),
    .test_enable(scan_en),
    .gclk       (saved_clock)
  );

  always_ff @(posedge saved_clock or negedge rst_n) begin
    if (!rst_n) begin
      saved <= 16'd0;
    end else begin
      saved[start_profile] <= 1'b1;
    end
  end

  // NEXT PROFILE
  // Formed a cycle ahead from the values that entry and the sequence take
  // next, so the fetch decode starts from a register.
  logic [3:0]  entry_after;
  logic [3:0]  seq_last_after;
  logic [63:0] profile_seq_after;
  logic [3:0]  entry_following;

  assign entry_after = fetch_take ? next_entry : entry;
  assign seq_last_after = take_settings ? cfg_seq_last : seq_last;
  assign profile_seq_after = take_settings ? cfg_profile_seq : profile_seq;
  assign entry_following = (entry_after >= seq_last_after) ? 4'd0 : entry_after + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_profile <= 4'd0;
    end else begin
      next_profile <= profile_seq_after[4 * entry_following +: 4];
    end
  end

  // SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_armed <= 1'b0;
      save_due <= 1'b0;
      fetch_due <= 1'b0;
      drain <= 4'd0;
    end else if (chirp_swap) begin
      swap_armed <= 1'b0;
      save_due <= swap_armed;
      fetch_due <= 1'b1;
      drain <= 4'(LOOP_DELAY);
    end else begin
      if (!drained) begin
        drain <= drain - 4'd1;
      end
      if (save_skip || (start && start_kind == JOB_SAVE)) begin
        save_due <= 1'b0;
      end
      if (fetch_take) begin
        fetch_due <= 1'b0;
      end
      if (job_end && job_kind == JOB_LOAD && ready) begin
        swap_armed <= 1'b1;
      end
    end
  end

  // JOB SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      job_kind <= JOB_LOAD;
      job_set <= 1'b0;
      job_profile <= 4'd0;
      job_slot <= 4'd0;
      job_store <= 1'b0;
      job_live <= 1'b0;
      step <= 4'd0;
      step_last <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      job_kind <= start_kind;
      job_set <= start_set;
      job_profile <= start_profile;
      job_slot <= cmd_slot;
      job_store <= start_store;
      job_live <= start_live;
      step <= start_first;
      step_last <= start_last;
    end else begin
      if (issuing) begin
        if (step == step_last) begin
          issuing <= 1'b0;
        end else begin
          step <= step + 4'd1;
        end
      end
      if (job_end) begin
        busy <= 1'b0;
      end
    end
  end

  assign cmd_done = job_end && (job_kind == JOB_READ || job_kind == JOB_WRITE);

  // STEP PIPELINE
  // A step issued in cycle t has its macro read taken at the end of t + 1, uses the set
  // port in t + 3 and has its macro write taken at the end of t + 5.
  logic        issue_read;
  logic        issue_write;
  logic        issue_fetch;
  logic        store_write;
  logic [31:0] word3;
  logic [31:0] word4;
  logic [31:0] data3;

  assign issue_read = issuing && ((job_kind == JOB_SAVE && step < 4'(TAPS)) || (job_kind == JOB_READ && job_live));
  assign issue_write = issuing && (job_kind == JOB_LOAD || (job_kind == JOB_WRITE && job_live && step == job_slot));
  assign issue_fetch = issuing && job_store;
  assign store_write = stage_valid[4] && (job_kind == JOB_SAVE || job_kind == JOB_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_read <= '0;
      stage_write <= '0;
      stage_slot <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], issuing};
      stage_read <= {stage_read[3:1], issue_read};
      stage_write <= {stage_write[2:1], issue_write};
      stage_slot <= {stage_slot[3:1], step};
    end
  end

  // default set, or the commanded word at its slot
  always_comb begin
    word3 = (stage_slot[3] == 4'(D_REF)) ? gain : 32'd0;
    if (job_kind == JOB_WRITE && stage_slot[3] == job_slot) begin
      word3 = cmd_wdata;
    end
    word4 = (stage_slot[4] == 4'(D_REF)) ? gain : 32'd0;
    if (job_kind == JOB_WRITE && stage_slot[4] == job_slot) begin
      word4 = cmd_wdata;
    end
  end

  assign data3 = job_store ? store_word : word3;

  // SET PORT
  assign set_write = stage_write[3];
  assign set_read = stage_read[3];
  assign set_sel = job_set;
  assign set_slot = stage_slot[3];
  assign set_wdata = data3;

  // COMMAND RESULT
  assign result_valid = job_kind == JOB_READ && ((stage_valid[3] && !stage_read[3]) || stage_read[4]);
  assign result_data = stage_read[4] ? set_rdata : data3;

  // STORE MACRO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= 8'd0;
      mem_wdata <= 32'd0;
    end else begin
      mem_enable <= store_write || issue_fetch;
      mem_write <= store_write;
      if (store_write) begin
        mem_addr <= {job_profile, stage_slot[4]};
        mem_wdata <= stage_read[4] ? set_rdata : word4;
      end else if (issue_fetch) begin
        mem_addr <= {job_profile, step};
      end
    end
  end

  // read data lasts until just after the next rising edge, so it is taken at that edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_word <= 32'd0;
    end else if (stage_valid[2] && job_store) begin
      store_word <= mem_rdata;
    end
  end

endmodule
