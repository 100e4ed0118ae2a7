// ==============================================================
// ring_access.svh  Register ring word access for own testbenches
// ==============================================================

// Positions as in the register map
localparam int RING_BITS         = 1173;
localparam int RING_COMMAND      = 0;
localparam int RING_LOOKBACK     = 12;
localparam int RING_TRIG_ENABLE  = 30;
localparam int RING_RING_ERROR   = 32;
localparam int RING_BIST_REFUSED = 34;
localparam int RING_BIST_RUNNING = 35;
localparam int RING_BIST_DONE    = 36;
localparam int RING_BIST_FAIL    = 37;
localparam int RING_BIST_CYCLES  = 49;
localparam int RING_CROSSBAR     = 299;
localparam int RING_THRESH_LOW   = 719;
localparam int RING_THRESH_HIGH  = 827;
localparam int COMMAND_BIST      = 2;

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
