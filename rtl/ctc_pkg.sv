// ==============================================================
// ctc_pkg.sv  Sector trigger sizes and ring register layout
// ==============================================================

package ctc_pkg;

  // --------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------

  localparam int CHANNELS      = 12;
  localparam int PATCHES       = 12;
  localparam int SLOTS         = 7;
  localparam int SAMPLE_BITS   = 4;
  localparam int VECTOR_BITS   = CHANNELS * SAMPLE_BITS;   // 48
  localparam int SUM_BITS      = 6;                        // four samples of 15
  localparam int PATCH_BITS    = 9;                        // seven sums of 63
  localparam int CLIP_BITS     = 7;
  localparam int WORD_BITS     = 32;
  localparam int MACROS        = 6;
  localparam int RAW_MACROS    = 2;
  localparam int PATCH_MACROS  = 4;
  localparam int WINDOW_WORDS  = 16;
  localparam int WINDOW_BEFORE = 8;

  // --------------------------------------------------------------
  // Buffer depth
  // --------------------------------------------------------------

  // CTC_LONG selects the long-history level, ctc_chip_long, with
  // 1024-word macros. ctc_chip keeps the 8-bit lookback field of its
  // interface (0 to 255), which lies inside the largest lookback that
  // its 512 words allow. The long level's field is one address wide,
  // and a setting above LOOKBACK_LAST is taken as LOOKBACK_LAST, the
  // largest lookback whose window is read before port A comes round
  // to it again.
`ifdef CTC_LONG
  localparam int ADDR_BITS     = 10;
  localparam int LOOKBACK_BITS = ADDR_BITS;
  localparam int LOOKBACK_LAST = 800;
`else
  localparam int ADDR_BITS     = 9;
  localparam int LOOKBACK_BITS = ADDR_BITS - 1;
  localparam int LOOKBACK_LAST = (1 << LOOKBACK_BITS) - 1;
`endif
  localparam int COUNT_BITS    = ADDR_BITS + 1;

  // --------------------------------------------------------------
  // Datapath segment, 874 bits, ring positions 299 to 1172
  // --------------------------------------------------------------

  // Positions here are ctc_chip's. On ctc_chip_long the control
  // segment is four bits longer, and its ring map gives every field.
  // Field order is the ring order: the last field sits at bit 0 of
  // the segment, nearest ring_out.
  typedef struct packed {
    logic [2:0]                         gate_width_high;  // 873:871
    logic [2:0]                         gate_width_low;   // 870:868
    logic [CHANNELS-1:0][1:0]           sum_length;       // 867:844
    logic [CHANNELS-1:0][4:0]           align_delay;      // 843:784
    logic [3:0]                         majority_count;   // 783:780
    logic [PATCHES-1:0][PATCHES-1:0]    adjacency;        // 779:636
    logic [PATCHES-1:0][PATCH_BITS-1:0] threshold_high;   // 635:528
    logic [PATCHES-1:0][PATCH_BITS-1:0] threshold_low;    // 527:420
    logic [PATCHES-1:0][SLOTS-1:0][4:0] crossbar;         // 419:0
  } dp_cfg_t;

  localparam int DP_BITS = $bits(dp_cfg_t);

  // --------------------------------------------------------------
  // Control segment, 299 bits, ring positions 0 to 298
  // --------------------------------------------------------------

  localparam int CMD_LINK_RESET     = 0;
  localparam int CMD_DATAPATH_RESET = 1;
  localparam int CMD_BIST_START     = 2;
  localparam int CMD_CLEAR_STATUS   = 3;

  typedef struct packed {
    logic [1:0]           trig_enable;    // 31:30
    logic                 patch_hold;     // 29
    logic [ADDR_BITS-1:0] readback_addr;  // 28:20
    logic [LOOKBACK_BITS-1:0] lookback;   // 19:12
    logic [7:0]           chip_id;        // 11:4
    logic [3:0]           command;        // 3:0, reads back as zero
  } ctrl_cfg_t;

  localparam int CTRL_CFG_BITS = $bits(ctrl_cfg_t);

  // Status as captured by ring_load, above ring_error at bit 32.
  // bist_fail bit 2*m+p is macro m (raw_mem 0 and 1, patch_mem 0 to 3)
  // and port p (A = 0, B = 1).
  typedef struct packed {
    logic [PATCH_MACROS*WORD_BITS-1:0] patch_word;        // 298:171
    logic [15:0]                       trig_count_high;   // 170:155
    logic [15:0]                       trig_count_major;  // 154:139
    logic [15:0]                       accept_dropped;    // 138:123
    logic [15:0]                       accept_count;      // 122:107
    logic [15:0]                       dropped_vectors;   // 106:91
    logic [COUNT_BITS-1:0]             written_count;     // 90:81
    logic [15:0]                       timestamp;         // 80:65
    logic [15:0]                       bist_cycles;       // 64:49
    logic [2*MACROS-1:0]               bist_fail;         // 48:37
    logic                              bist_done;         // 36
    logic                              bist_running;      // 35
    logic                              bist_refused;      // 34
    logic                              fifo_overflow;     // 33
  } status_t;

  localparam int STATUS_BITS = $bits(status_t);
  localparam int CTRL_BITS   = CTRL_CFG_BITS + 1 + STATUS_BITS;   // 299
  localparam int RING_BITS   = CTRL_BITS + DP_BITS;               // 1173

  // --------------------------------------------------------------
  // Memory BIST port bundle, one per macro
  // --------------------------------------------------------------

  typedef struct packed {
    logic                 enable;
    logic                 a_write;
    logic                 a_read;
    logic [ADDR_BITS-1:0] a_addr;
    logic [WORD_BITS-1:0] a_data;
    logic [WORD_BITS-1:0] a_mask;
    logic                 b_read;
    logic [ADDR_BITS-1:0] b_addr;
  } bist_port_t;

endpackage
