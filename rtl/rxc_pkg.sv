// Shared types and constants of the receive combiner.
package rxc_pkg;

  localparam int LOOP_DELAY = 8;         // sample into FIR to its update in use
  localparam int RECIP_LAG = 4;          // reciprocal formed from the window this much older
  localparam int MIN_CHIRP_LEN = 64;

  // PRODUCT
  // The derivative holds chirps of up to 512 samples in 256-word macros and
  // reads back a part code of its own in ID.
`ifdef PASIG_RXC_512
  localparam int MAX_CHIRP_LEN = 512;
  localparam logic [7:0] PART_CODE = 8'h53;
`else
  localparam int MAX_CHIRP_LEN = 1024;
  localparam logic [7:0] PART_CODE = 8'h52;
`endif
  localparam int CHIRP_ADDR_BITS = $clog2(MAX_CHIRP_LEN) - 1;   // per macro of a pair

  // CONFIGURATION
  typedef struct packed {
    logic [1:0]  adapt_en;               // bit N for channel N
    logic [3:0]  path_mode;              // 3:2 channel 1, 1:0 channel 0
    logic [10:0] chirp_len;              // register value, not clamped
    logic [3:0]  xfade;                  // 3 enable, 2:0 log2 of the window
    logic [3:0]  mu_shift;
    logic [15:0] power_floor;
    logic [10:0] clip_threshold;
    logic [15:0] gain_i;
    logic [15:0] gain_q;
    logic [3:0]  seq_last;               // sequence length minus one
    logic [63:0] profile_seq;            // entry j in bits 4j+3..4j
  } cfg_t;

  // TAP COMMAND
  typedef struct packed {
    logic        seq;                    // toggles with every new command
    logic [1:0]  op;                     // 1 write, 2 read
    logic        channel;
    logic [3:0]  profile;
    logic [3:0]  slot;
    logic [15:0] wdata_i;
    logic [15:0] wdata_q;
  } tap_cmd_t;

  // CHANNEL STATUS
  typedef struct packed {
    logic [10:0] hg_clips;
    logic [10:0] lg_clips;
    logic        path;
    logic [15:0] subst;
  } chan_status_t;

  // CORE STATUS
  typedef struct packed {
    logic         ready;
    logic         tap_seq;               // seq of the last tap command done
    logic [15:0]  tap_rdata_i;
    logic [15:0]  tap_rdata_q;
    chan_status_t ch1;
    chan_status_t ch0;
  } status_t;

endpackage
