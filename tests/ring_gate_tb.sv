// ==============================================================
// ring_gate_tb.sv  Gated ring segments against release 1.3's, edge by edge
// ==============================================================

`timescale 1ns/1ps

module ring_gate_tb;

  import ctc_pkg::*;

  localparam real RING_HALF    = 25.0;
  localparam real RING_JITTER  = 1.0;
`ifdef CTC_FAST
  localparam real CLK_PERIOD   = 7.143;
`else
  localparam real CLK_PERIOD   = 8.333;
`endif
  localparam int  RING_CYCLES  = 100000;
  localparam int  SHOWN        = 10;
  localparam real WATCHDOG     = 6000000.0;

  // Least counts of each case that the run must reach
  localparam int  MIN_ACCEPTED = 500;
  localparam int  MIN_IGNORED  = 500;
  localparam int  MIN_BACK     = 200;
  localparam int  MIN_RESETS   = 10;
  localparam int  MIN_BUSY     = 3;

  // --------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------

  logic ring_clk;
  logic clk;

  // Each half period of ring_clk is drawn afresh, so its phase against
  // clk wanders over the whole clk period.
  initial begin
    ring_clk = 1'b0;
    #(7.1);
    forever begin
      #(RING_HALF - RING_JITTER + 2.0 * RING_JITTER * $urandom_range(1000) / 1000.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    clk = 1'b0;
    #(2.9);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------
  // Segments under test and release 1.3's
  // --------------------------------------------------------------

  logic      ring_rst_n;
  logic      clk_rst_n;
  logic      ring_in;
  logic      ring_load;
  logic      scan_en;
  status_t   status;

  logic      serial;
  logic      update_enable;
  logic      copy_enable;
  logic      ring_out;
  logic      readback_enable;
  dp_cfg_t   dp_update;
  dp_cfg_t   dp_cfg;
  ctrl_cfg_t ctrl_cfg;

  logic      reference_serial;
  logic      reference_update_enable;
  logic      reference_copy_enable;
  logic      reference_ring_out;
  logic      reference_readback_enable;
  dp_cfg_t   reference_dp_cfg;
  ctrl_cfg_t reference_ctrl_cfg;

  ring_datapath_segment u_datapath_segment (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_load     (ring_load),
    .update_enable (update_enable),
    .serial_in     (ring_in),
    .serial_out    (serial),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .scan_en       (scan_en),
    .copy_enable   (copy_enable),
    .dp_update     (dp_update),
    .dp_cfg        (dp_cfg)
  );

  ring_control_segment u_control_segment (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_load       (ring_load),
    .serial_in       (serial),
    .ring_out        (ring_out),
    .update_enable   (update_enable),
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .scan_en         (scan_en),
    .copy_enable     (copy_enable),
    .readback_enable (readback_enable),
    .ctrl_cfg        (ctrl_cfg),
    .status          (status)
  );

  ring_datapath_segment_r13 u_datapath_reference (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_load     (ring_load),
    .update_enable (reference_update_enable),
    .serial_in     (ring_in),
    .serial_out    (reference_serial),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .scan_en       (scan_en),
    .copy_enable   (reference_copy_enable),
    .dp_cfg        (reference_dp_cfg)
  );

  ring_control_segment_r13 u_control_reference (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_load       (ring_load),
    .serial_in       (reference_serial),
    .ring_out        (reference_ring_out),
    .update_enable   (reference_update_enable),
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .scan_en         (scan_en),
    .copy_enable     (reference_copy_enable),
    .readback_enable (reference_readback_enable),
    .ctrl_cfg        (reference_ctrl_cfg),
    .status          (status)
  );

  // --------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------

  bit checking;
  int mismatches;
  int ring_edges;
  int clk_edges;

  function automatic int first_difference(input logic [DP_BITS-1:0] value, input logic [DP_BITS-1:0] reference);
    for (int i = 0; i < DP_BITS; i++) begin
      if (value[i] !== reference[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic report(input string name, input logic [DP_BITS-1:0] value, input logic [DP_BITS-1:0] reference,
                        input string edge_name);
    int bit_index;

    bit_index = first_difference(value, reference);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("FAIL ring_gates: %s differs from release 1.3 after the %s, first at bit %0d (%b, release 1.3 %b)",
               name, edge_name, bit_index, value[bit_index], reference[bit_index]);
    end
  endtask

  // Registers are read 0.5 ns after each ring_clk edge, when both
  // segments have settled and before any input moves.
  always @(ring_clk) begin
    string edge_name;

    edge_name = $sformatf("ring_clk edge at %0.3f ns (ring_load %b, load_accept %b)", $realtime, ring_load,
                          u_control_reference.load_accept);
    #(0.5);
    if (checking) begin
      ring_edges++;
      if (u_datapath_segment.shift_reg !== u_datapath_reference.shift_reg) begin
        report("datapath shift_reg", u_datapath_segment.shift_reg, u_datapath_reference.shift_reg, edge_name);
      end
      if (u_datapath_segment.update_reg !== u_datapath_reference.update_reg) begin
        report("datapath update_reg", u_datapath_segment.update_reg, u_datapath_reference.update_reg, edge_name);
      end
      if (u_control_segment.shift_reg !== u_control_reference.shift_reg) begin
        report("control shift_reg", DP_BITS'(u_control_segment.shift_reg),
               DP_BITS'(u_control_reference.shift_reg), edge_name);
      end
      if (u_control_segment.update_reg !== u_control_reference.update_reg) begin
        report("control update_reg", DP_BITS'(u_control_segment.update_reg),
               DP_BITS'(u_control_reference.update_reg), edge_name);
      end
      if (ring_out !== reference_ring_out) begin
        report("ring_out", DP_BITS'(ring_out), DP_BITS'(reference_ring_out), edge_name);
      end
    end
  end

  // The outputs into the core clock domain must follow as well
  always @(posedge clk) begin
    string edge_name;

    edge_name = $sformatf("clk edge at %0.3f ns", $realtime);
    #(0.5);
    if (checking) begin
      clk_edges++;
      if (dp_cfg !== reference_dp_cfg) begin
        report("dp_cfg", dp_cfg, reference_dp_cfg, edge_name);
      end
      if (dp_update !== u_datapath_reference.update_reg) begin
        report("dp_update", dp_update, u_datapath_reference.update_reg, edge_name);
      end
      if (ctrl_cfg !== reference_ctrl_cfg) begin
        report("ctrl_cfg", DP_BITS'(ctrl_cfg), DP_BITS'(reference_ctrl_cfg), edge_name);
      end
      if ({copy_enable, readback_enable} !== {reference_copy_enable, reference_readback_enable}) begin
        report("copy_enable and readback_enable", DP_BITS'({copy_enable, readback_enable}),
               DP_BITS'({reference_copy_enable, reference_readback_enable}), edge_name);
      end
    end
  end

  // --------------------------------------------------------------
  // Cases seen
  // --------------------------------------------------------------

  int   accepted;
  int   ignored;
  int   back_to_back;
  int   accepted_after_ignored;
  int   first_cycle_loads;
  logic last_load;
  logic last_ignored;
  logic last_in_reset;

  always @(posedge ring_clk) begin
    if (checking && ring_rst_n) begin
      if (u_control_reference.load_accept) begin
        accepted++;
      end
      if (u_control_reference.load_ignored) begin
        ignored++;
      end
      if (ring_load && last_load) begin
        back_to_back++;
      end
      if (u_control_reference.load_accept && last_ignored) begin
        accepted_after_ignored++;
      end
      if (ring_load && last_in_reset) begin
        first_cycle_loads++;
      end
    end
    last_load     = ring_load && ring_rst_n;
    last_ignored  = u_control_reference.load_ignored && ring_rst_n;
    last_in_reset = !ring_rst_n;
  end

  // --------------------------------------------------------------
  // Status
  // --------------------------------------------------------------

  logic [STATUS_BITS+31:0] noise;

  // Status moves on the core clock, a few bits in most cycles
  always @(posedge clk) begin
    #(1.0);
    if ($urandom_range(3) != 0) begin
      for (int i = 0; i < STATUS_BITS; i += 32) begin
        noise[i +: 32] = $urandom() & $urandom() & $urandom();
      end
      status ^= noise[STATUS_BITS-1:0];
    end
  end

  // --------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------

  int ring_resets;
  int clk_resets;
  int both_resets;
  int busy_resets;

  // Each reset asserts at any time and is released 0.7 ns after an edge
  // of its own clock, as from its synchronizer, after 3 or more cycles.
  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(0.7);
    ring_rst_n = 1'b1;
  endtask

  task automatic clk_reset(input int cycles);
    clk_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.7);
    clk_rst_n = 1'b1;
  endtask

  initial begin
    @(posedge checking);
    forever begin
      repeat ($urandom_range(2000, 300)) @(posedge ring_clk);
      #(1.0 * $urandom_range(49));
      if (u_control_reference.u_handshake.busy) begin
        busy_resets++;
      end
      case ($urandom_range(2))
        0: begin
          ring_resets++;
          ring_reset($urandom_range(12, 3));
        end
        1: begin
          clk_resets++;
          clk_reset($urandom_range(40, 3));
        end
        default: begin
          both_resets++;
          fork
            ring_reset($urandom_range(12, 3));
            clk_reset($urandom_range(40, 3));
          join
        end
      endcase
    end
  end

  // --------------------------------------------------------------
  // Ring traffic
  // --------------------------------------------------------------

  // Bursts of shifts alternate with load patterns: single loads, loads
  // back to back, and loads a few cycles apart that the handshake may
  // still refuse. Inputs move 1 to 46 ns after a rising edge. Where the
  // ring reset ends at that edge, half of the next edges take a load.
  task automatic ring_cycle(input logic load);
    logic in_reset;

    @(posedge ring_clk);
    in_reset = !ring_rst_n;
    #(1.0 * $urandom_range(46000, 1000) / 1000.0);
    ring_in   = $urandom_range(1);
    ring_load = load || (in_reset && ring_rst_n && $urandom_range(1));
  endtask

  initial begin
    ring_rst_n = 1'b1;
    clk_rst_n  = 1'b1;
    ring_in    = 1'b0;
    ring_load  = 1'b0;
    scan_en    = 1'b0;
    status     = '0;
    #(0.5);
    ring_rst_n = 1'b0;
    clk_rst_n  = 1'b0;
    #(0.5);
    checking = 1'b1;
    repeat (12) @(posedge ring_clk);
    #(0.7);
    ring_rst_n = 1'b1;
    clk_rst_n  = 1'b1;

    while (ring_edges < 2 * RING_CYCLES) begin
      repeat ($urandom_range(12)) ring_cycle(1'b0);
      case ($urandom_range(4))
        0: ring_cycle(1'b1);
        1: repeat ($urandom_range(4, 2)) ring_cycle(1'b1);
        2: begin
          ring_cycle(1'b1);
          repeat ($urandom_range(8, 1)) ring_cycle(1'b0);
          ring_cycle(1'b1);
        end
        3: repeat ($urandom_range(10, 3)) ring_cycle($urandom_range(1));
        default: repeat ($urandom_range(60, 20)) ring_cycle(1'b0);
      endcase
    end

    // ------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------

    $display("ring_gates: %0d ring_clk edges and %0d clk edges compared, %0d accepted loads, %0d ignored, %0d back to back, %0d accepted after an ignored one, %0d in the first cycle after a ring reset",
             ring_edges, clk_edges, accepted, ignored, back_to_back, accepted_after_ignored, first_cycle_loads);
    $display("ring_gates: resets of the ring_clk side alone %0d, the clk side alone %0d, both %0d, %0d of them during a handshake",
             ring_resets, clk_resets, both_resets, busy_resets);
    $display("ring_gates: control segment of %0d bits and datapath segment of %0d bits on both sides", CTRL_BITS, DP_BITS);
    if (mismatches != 0) begin
      $display("FAIL ring_gates: %0d mismatches against release 1.3", mismatches);
      $error("ring segments differ from release 1.3");
    end else if (accepted < MIN_ACCEPTED || ignored < MIN_IGNORED || back_to_back < MIN_BACK
                 || ring_resets < MIN_RESETS || clk_resets < MIN_RESETS || both_resets < MIN_RESETS
                 || busy_resets < MIN_BUSY) begin
      $display("FAIL ring_gates: too few cases, at least %0d accepted, %0d ignored, %0d back to back, %0d resets of each kind and %0d during a handshake are needed",
               MIN_ACCEPTED, MIN_IGNORED, MIN_BACK, MIN_RESETS, MIN_BUSY);
      $error("ring cases missing");
    end else begin
      $display("PASS ring_gates: every shift and update register of both segments equals release 1.3's at all %0d ring_clk edges",
               ring_edges);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("FAIL ring_gates: no end after %0.0f ns", WATCHDOG);
    $fatal(1, "watchdog");
  end

endmodule
