// ==============================================================
// ring_access.svh  Register ring word access for own testbenches
// ==============================================================

// Field widths that follow the buffer depth of the level
`ifdef CTC_LONG
localparam int RING_ADDR_BITS     = 10;
localparam int RING_LOOKBACK_BITS = 10;
`else
localparam int RING_ADDR_BITS     = 9;
localparam int RING_LOOKBACK_BITS = 8;
`endif
localparam int RING_COUNT_BITS = RING_ADDR_BITS + 1;

// Positions as in the register map. Each follows from the fields
// below it: bist_cycles, timestamp and the four status counters take
// 16 bits each, patch_word 128, and the datapath segment 874.
localparam int RING_COMMAND         = 0;
localparam int RING_LOOKBACK        = 12;
localparam int RING_READBACK_ADDR   = RING_LOOKBACK + RING_LOOKBACK_BITS;
localparam int RING_TRIG_ENABLE     = RING_READBACK_ADDR + RING_ADDR_BITS + 1;
localparam int RING_RING_ERROR      = RING_TRIG_ENABLE + 2;
localparam int RING_BIST_REFUSED    = RING_RING_ERROR + 2;
localparam int RING_BIST_RUNNING    = RING_BIST_REFUSED + 1;
localparam int RING_BIST_DONE       = RING_BIST_RUNNING + 1;
localparam int RING_BIST_FAIL       = RING_BIST_DONE + 1;
localparam int RING_BIST_CYCLES     = RING_BIST_FAIL + 12;
localparam int RING_WRITTEN_COUNT   = RING_BIST_CYCLES + 32;
localparam int RING_ACCEPT_COUNT    = RING_WRITTEN_COUNT + RING_COUNT_BITS + 16;
localparam int RING_ACCEPT_DROPPED  = RING_ACCEPT_COUNT + 16;
localparam int RING_CROSSBAR        = RING_ACCEPT_DROPPED + 48 + 128;
localparam int RING_THRESH_LOW      = RING_CROSSBAR + 420;
localparam int RING_THRESH_HIGH     = RING_THRESH_LOW + 108;
localparam int RING_BITS            = RING_CROSSBAR + 874;
localparam int COMMAND_BIST         = 2;

localparam real RING_PERIOD   = 50.0;
localparam real RING_DRIVE_AT = 10.0;

typedef logic [RING_BITS-1:0] ring_word_t;

// Sends a word, least significant bit first, and returns what came
// out of ring_out meanwhile, each bit read in the low phase before the
// edge that moves it on. A ring_load edge follows when load is set.
// The caller starts RING_DRIVE_AT after a rising edge of ring_clk and
// is left at the same point; every edge in between shifts or loads.
task automatic ring_access(input ring_word_t word, input bit load, output ring_word_t seen);
  for (int k = 0; k < RING_BITS; k++) begin
    ring_in = word[k];
    @(negedge ring_clk);
    seen[k] = ring_out;
    @(posedge ring_clk);
    #(RING_DRIVE_AT);
  end
  if (load) begin
    ring_load = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_AT);
    ring_load = 1'b0;
  end
endtask
