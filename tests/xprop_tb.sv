// ==============================================================
// xprop_tb.sv  Control outputs known after reset, four states
// ==============================================================

`timescale 1ns/1ps

module xprop_tb;

  `include "ring_access.svh"

`ifdef CTC_FAST
  localparam real CLK_PERIOD = 7.143;
`else
  localparam real CLK_PERIOD = 8.333;
`endif
  localparam real SMP_PERIOD = 10.0;
  localparam real RESET_NS   = 600.0;
  localparam real CHECK_FROM = 300.0;
  localparam real ACCEPT_GAP = 9000.0;
  localparam real STEADY     = 2000.0;
  localparam int  ACCEPTS    = 8;
  localparam int  FRAME_SIZE = 132;
  localparam real FRAME_TIME = 2200.0;
  localparam real WATCHDOG   = 400000.0;
  localparam int  SHOWN      = 10;

  // --------------------------------------------------------------
  // Pads
  // --------------------------------------------------------------

  `include "chip_pads.svh"

  // --------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------

  // The three pad clocks start at unrelated phases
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

  // Low noise with an occasional cluster, so that both triggers fire.
  // An invalid sample restarts the readout window, and with lookback 0
  // an accept needs 9 vectors before it and 7 after it without one, or
  // it is dropped. Invalid samples are therefore left out from STEADY
  // before each accept until its frame is over.
  bit gaps_allowed;

  always @(posedge smp_clk) begin
    #(2.0);
    smp_valid = !gaps_allowed || ($urandom_range(99) < 97);
    for (int c = 0; c < 12; c++) begin
      smp_data[4 * c +: 4] = ($urandom_range(99) < 3) ? 4'($urandom_range(15, 6))
                                                      : 4'($urandom_range(2));
    end
  end

  // --------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------

  int samples;
  int unknown;
  int frame_bytes;
  int frames;
  int trig_launches;
  bit checking;

  function automatic void judge(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      judge("ro_valid", 8'(ro_valid));
      judge("ro_clk", 8'(ro_clk));
      judge("trig", 8'(trig));
      judge("trig_clk", 8'(trig_clk));
      judge("ring_out", 8'(ring_out));
      if (ro_valid === 1'b1) begin
        judge("ro_data", ro_data);
      end
    end
  end

  // Bytes as the board takes them, on the rising edge of ro_clk
  always @(posedge ro_clk) begin
    if (ro_valid === 1'b1) begin
      frame_bytes++;
    end
  end

  always @(posedge ro_valid) begin
    frames++;
  end

  always @(posedge trig_clk) begin
    if (trig !== 2'b00) begin
      trig_launches++;
    end
  end

  // --------------------------------------------------------------
  // Run
  // --------------------------------------------------------------

  ring_word_t config_word;
  ring_word_t seen;

  initial begin
    rst_n        = 1'b0;
    accept       = 1'b0;
    smp_valid    = 1'b0;
    smp_data     = '0;
    ring_in      = 1'b0;
    ring_load    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    checking     = 1'b0;
    samples      = 0;
    unknown      = 0;
    frames       = 0;
    frame_bytes  = 0;
    gaps_allowed = 1'b1;

    // Patch p sums channel p alone, with low and high thresholds
    config_word = '0;
    for (int p = 0; p < 12; p++) begin
      config_word[RING_CROSSBAR + 35 * p +: 5]  = 5'b10000 | 5'(p);
      config_word[RING_THRESH_LOW + 9 * p +: 9] = 9'd5;
      config_word[RING_THRESH_HIGH + 9 * p +: 9] = 9'd12;
    end
    config_word[RING_TRIG_ENABLE +: 2] = 2'b11;

    #(CHECK_FROM);
    checking = 1'b1;
    #(RESET_NS - CHECK_FROM);
    rst_n = 1'b1;
    $display("xprop: rst_n released at %0.3f ns, outputs checked from %0.3f ns", $realtime,
             CHECK_FROM);

    @(posedge ring_clk);
    #(RING_DRIVE_AT);
    ring_access(config_word, 1'b1, seen);
    // No frame is running at an accept, no BIST is started and no reset
    // comes in between, so every accept must give one frame.
    fork
      begin
        repeat (ACCEPTS) begin
          #(ACCEPT_GAP - STEADY);
          gaps_allowed = 1'b0;
          #(STEADY);
          accept = 1'b1;
          #(40.0);
          accept = 1'b0;
          #(FRAME_TIME + STEADY);
          gaps_allowed = 1'b1;
        end
      end
      begin
        ring_access(config_word, 1'b1, seen);
        ring_access(config_word, 1'b0, seen);
      end
    join

    $display("xprop: %0d samples, %0d frames with %0d bytes for %0d accepts, %0d trigger launches, last status word %0s",
             samples, frames, frame_bytes, ACCEPTS, trig_launches,
             $isunknown(seen) ? "has unknown bits" : "known");
    if (unknown != 0 || samples == 0) begin
      $display("FAIL xprop: %0d unknown output samples of %0d", unknown, samples);
      $error("unknown control outputs");
    end else if (frames != ACCEPTS || frame_bytes != ACCEPTS * FRAME_SIZE) begin
      $display("FAIL xprop: %0d frames with %0d bytes, expected %0d with %0d", frames, frame_bytes,
               ACCEPTS, ACCEPTS * FRAME_SIZE);
      $error("frames missing");
    end else begin
      $display("PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in %0d samples from %0.0f ns, %0d frames for %0d accepts",
               samples, CHECK_FROM, frames, ACCEPTS);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FAIL xprop: no end after %0.0f ns", WATCHDOG);
    $fatal(1, "watchdog");
  end

endmodule
