// ==============================================================
// bist_accept_tb.sv  Accept against a BIST start, cycle by cycle
// ==============================================================

`timescale 1ns/1ps

module bist_accept_tb;

  `include "ring_access.svh"

`ifdef CTC_FAST
  localparam real CLK_PERIOD  = 7.143;
`else
  localparam real CLK_PERIOD  = 8.333;
`endif
  localparam real SMP_PERIOD  = 10.0;
  localparam real RESET_NS    = 600.0;
  localparam real ACCEPT_HIGH = 40.0;
  localparam int  FIRST       = -4;
  localparam int  LAST        = 3;
  localparam int  FRAME_SIZE  = 132;
  localparam real WATCHDOG    = 3000000.0;
  localparam int  WORDS       = 1 << RING_ADDR_BITS;
  localparam int  BIST_CYCLES = 2 * 10 * WORDS + 4 * WORDS + 8;
  localparam real BIST_MARGIN = 1000.0;

  // --------------------------------------------------------------
  // Pads
  // --------------------------------------------------------------

  `include "chip_pads.svh"

  // --------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #(1.3);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    smp_clk = 1'b0;
    #(3.7);
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(11.9);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------

  // Every sample is a vector, so the window is written long before
  // the first load ends.
  always @(posedge smp_clk) begin
    #(2.0);
    smp_valid = 1'b1;
    for (int c = 0; c < 12; c++) begin
      smp_data[4 * c +: 4] = 4'($urandom_range(2));
    end
  end

  // --------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------

  int frames;
  int frame_bytes;

  always @(posedge ro_valid) begin
    frames++;
  end

  always @(posedge ro_clk) begin
    if (ro_valid === 1'b1) begin
      frame_bytes++;
    end
  end

  // --------------------------------------------------------------
  // Accept placement
  // --------------------------------------------------------------

  // The load is sampled at the ring_clk edge after ring_load rises.
  // Its copy cycle C begins at the second or third clk edge after
  // that, and the BIST start pulses in C+2. An accept that rises in
  // the middle of a cycle is seen two edges later, so an accept
  // placed 1.5 periods after edge e(2+k) is seen in the cycle of
  // e(4+k), which is offset k from the start when C begins at the
  // second edge, and k-1 when it begins at the third.
  task automatic accept_at_offset(int offset);
    realtime load_at;
    realtime first;
    realtime period;
    realtime edge_one;
    realtime rise;

    @(posedge ring_load);
    load_at = $realtime - RING_DRIVE_AT + RING_PERIOD;
    @(posedge clk);
    first = $realtime;
    @(posedge clk);
    period = $realtime - first;

    edge_one = first;
    while (edge_one <= load_at) begin
      edge_one += period;
    end
    rise = edge_one + period * (1.5 + real'(offset));
    if (rise <= $realtime) begin
      $display("FAIL bist_accept: offset %0d cannot be placed", offset);
      $error("accept placement");
    end

    #(rise - $realtime);
    accept = 1'b1;
    #(ACCEPT_HIGH);
    accept = 1'b0;
  endtask

  // --------------------------------------------------------------
  // Trials
  // --------------------------------------------------------------

  int failures;

  // Load 1 starts BIST after a reset. Load 2 captures the
  // snapshot of load 1, and load 3 that of load 2, taken about 59 us
  // after the accept when both counters have settled.
  task automatic trial(int offset);
    ring_word_t start_word;
    ring_word_t idle_word;
    ring_word_t seen;
    ring_word_t start_status;
    ring_word_t end_status;
    bit         started;
    bit         refused;
    int         count;
    int         dropped;
    int         early_dropped;
    bit         frame_won;
    bit         bist_won;
    bit         good;
    realtime    start_at;
    realtime    bist_end;

    start_word               = '0;
    start_word[COMMAND_BIST] = 1'b1;
    idle_word                = '0;

    // Reset
    rst_n  = 1'b0;
    accept = 1'b0;
    #(RESET_NS);
    rst_n       = 1'b1;
    frames      = 0;
    frame_bytes = 0;

    // Loads
    @(posedge ring_clk);
    #(RING_DRIVE_AT);
    fork
      ring_access(start_word, 1'b1, seen);
      accept_at_offset(offset);
    join
    start_at = $realtime;
    ring_access(idle_word, 1'b1, seen);
    ring_access(idle_word, 1'b1, start_status);
    ring_access(idle_word, 1'b0, end_status);

    // The next reset must find a started run over, so that no trial
    // aborts one. On ctc_chip the run ends within the loads above; the
    // 1024-word run of ctc_chip_long ends about 30 us after them.
    bist_end = start_at + BIST_CYCLES * CLK_PERIOD + BIST_MARGIN;
    if ($realtime < bist_end) begin
      #(bist_end - $realtime);
    end

    // Outcome
    started       = start_status[RING_BIST_RUNNING];
    refused       = start_status[RING_BIST_REFUSED];
    early_dropped = int'(start_status[RING_ACCEPT_DROPPED +: 16]);
    count         = int'(end_status[RING_ACCEPT_COUNT +: 16]);
    dropped       = int'(end_status[RING_ACCEPT_DROPPED +: 16]);

    frame_won = frames == 1 && frame_bytes == FRAME_SIZE && count == 1 && dropped == 0
                && !started && refused;
    bist_won  = frames == 0 && frame_bytes == 0 && count == 0 && dropped == 1
                && started && !refused && early_dropped == 0;

    if (offset < 0) begin
      good = frame_won;
    end else if (offset > 0) begin
      good = bist_won;
    end else begin
      good = frame_won || bist_won;
    end

    $display("bist_accept: offset %2d  frames %0d  bytes %3d  accept_count %0d  accept_dropped %0d  bist_running %b  bist_refused %b  dropped at start %0d  %s",
             offset, frames, frame_bytes, count, dropped, started, refused, early_dropped,
             good ? "ok" : "WRONG");
    if (!good) begin
      failures++;
    end
  endtask

  // --------------------------------------------------------------
  // Run
  // --------------------------------------------------------------

  // An accept seen before the start cycle must win with a frame and
  // a refused start. From the start cycle on, BIST must run and the
  // accept be dropped, counted after the start load's snapshot.
  // Offset 0 may go either way, because C can begin one edge later.
  initial begin
    rst_n     = 1'b0;
    accept    = 1'b0;
    smp_valid = 1'b0;
    smp_data  = '0;
    ring_in   = 1'b0;
    ring_load = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    failures  = 0;

    for (int offset = FIRST; offset <= LAST; offset++) begin
      trial(offset);
    end

    if (failures != 0) begin
      $display("FAIL bist_accept: %0d of %0d offsets against a BIST start break the admission rule",
               failures, LAST - FIRST + 1);
      $error("accept against BIST start");
    end else begin
      $display("PASS bist_accept: accepts seen %0d to %0d cycles from a BIST start give the frame or the run as specified",
               FIRST, LAST);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FAIL bist_accept: no end after %0.0f ns", WATCHDOG);
    $fatal(1, "watchdog");
  end

endmodule
