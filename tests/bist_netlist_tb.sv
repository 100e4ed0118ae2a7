// ==============================================================
// bist_netlist_tb.sv  Memory BIST over the ring on the netlist
// ==============================================================

`timescale 1ns/1ps

module bist_netlist_tb;

  `include "ring_access.svh"

`ifdef CTC_FAST
  localparam real CLK_PERIOD   = 7.143;
`else
  localparam real CLK_PERIOD   = 8.333;
`endif
  localparam real SMP_PERIOD   = 10.0;
  localparam real RESET_NS     = 600.0;
  localparam int  CYCLE_LIMIT  = 40000;
  localparam int  MACRO_COUNT  = 6;
  localparam int  WORDS        = 1 << RING_ADDR_BITS;
  localparam int  MIN_ACCESSES = 3 * WORDS;

  // --------------------------------------------------------------
  // Pads
  // --------------------------------------------------------------

  `include "chip_pads.svh"

  // --------------------------------------------------------------
  // Clocks and samples
  // --------------------------------------------------------------

  longint clk_count;

  initial begin
    clk       = 1'b0;
    clk_count = 0;
    #(1.3);
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = 1'b1;
      clk_count++;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
    end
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

  // The trigger datapath keeps running during BIST
  always @(posedge smp_clk) begin
    #(2.0);
    smp_valid = 1'b1;
    smp_data  = {$urandom, $urandom} & {12{4'h3}};
  end

  // --------------------------------------------------------------
  // BIST port activity of each macro
  // --------------------------------------------------------------

  int a_accesses [MACRO_COUNT];
  int b_accesses [MACRO_COUNT];

  // The space before each pin name ends the escaped instance name
  `define MACRO_PORTS(index, path) \
    always @(posedge path .A_BIST_CLK) \
      if (path .A_BIST_EN === 1'b1 && path .A_BIST_MEN === 1'b1) a_accesses[index]++; \
    always @(posedge path .B_BIST_CLK) \
      if (path .B_BIST_EN === 1'b1 && path .B_BIST_MEN === 1'b1) b_accesses[index]++;

  // Order as in bist_fail: raw_mem[0], raw_mem[1], patch_mem[0] to [3]
  `MACRO_PORTS(0, dut.\u_core.raw_mem[0].u_sram.u_macro )
  `MACRO_PORTS(1, dut.\u_core.raw_mem[1].u_sram.u_macro )
  `MACRO_PORTS(2, dut.\u_core.patch_mem[0].u_sram.u_macro )
  `MACRO_PORTS(3, dut.\u_core.patch_mem[1].u_sram.u_macro )
  `MACRO_PORTS(4, dut.\u_core.patch_mem[2].u_sram.u_macro )
  `MACRO_PORTS(5, dut.\u_core.patch_mem[3].u_sram.u_macro )

  // --------------------------------------------------------------
  // Run
  // --------------------------------------------------------------

  ring_word_t start_word;
  ring_word_t idle_word;
  ring_word_t seen;
  longint     start_cycle;
  longint     load_cycle [$];
  int         polls;
  bit         done;
  int         errors;
  logic [11:0] fail_flags;
  logic [15:0] cycles;

  function automatic void report_status(int load, ring_word_t status);
    $display("load %0d (clk cycle %0d after the start): running %b done %b fail %012b cycles %0d refused %b",
             load, load_cycle[load] - start_cycle, status[RING_BIST_RUNNING],
             status[RING_BIST_DONE], status[RING_BIST_FAIL +: 12], status[RING_BIST_CYCLES +: 16],
             status[RING_BIST_REFUSED]);
  endfunction

  initial begin
    rst_n     = 1'b0;
    accept    = 1'b0;
    smp_valid = 1'b0;
    smp_data  = '0;
    ring_in   = 1'b0;
    ring_load = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    errors    = 0;
    done      = 1'b0;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      a_accesses[m] = 0;
      b_accesses[m] = 0;
    end

    start_word = '0;
    start_word[RING_COMMAND + COMMAND_BIST] = 1'b1;
    idle_word = '0;

    #(RESET_NS);
    rst_n = 1'b1;
    @(posedge ring_clk);
    #(RING_DRIVE_AT);

    // Each load captures the snapshot of the load before it, so the
    // status read after load k + 1 is that of load k.
    ring_access(start_word, 1'b1, seen);
    start_cycle = clk_count;
    load_cycle.push_back(start_cycle);
    polls = 0;
    while (!done) begin
      ring_access(idle_word, 1'b1, seen);
      load_cycle.push_back(clk_count);
      polls++;
      if (polls >= 2) begin
        report_status(polls - 2, seen);
        if ($isunknown(seen[RING_BIST_CYCLES + 15:RING_RING_ERROR])) begin
          $display("status bits unknown: %b", seen[RING_BIST_CYCLES + 15:RING_RING_ERROR]);
          errors++;
          break;
        end
        if (polls == 2 && seen[RING_BIST_RUNNING] !== 1'b1) begin
          $display("BIST did not start: not running after the start load");
          errors++;
          break;
        end
        if (seen[RING_BIST_DONE] === 1'b1) begin
          done       = 1'b1;
          fail_flags = seen[RING_BIST_FAIL +: 12];
          cycles     = seen[RING_BIST_CYCLES +: 16];
          if (seen[RING_BIST_RUNNING] !== 1'b0 || seen[RING_BIST_REFUSED] !== 1'b0) begin
            $display("BIST done with running %b and refused %b", seen[RING_BIST_RUNNING],
                     seen[RING_BIST_REFUSED]);
            errors++;
          end
        end else if (load_cycle[polls - 2] - start_cycle > CYCLE_LIMIT) begin
          $display("BIST not done %0d cycles after its start", load_cycle[polls - 2] - start_cycle);
          errors++;
          break;
        end
      end
    end

    // --------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------

    for (int m = 0; m < MACRO_COUNT; m++) begin
      $display("macro %0d  port A BIST accesses %6d  port B BIST accesses %6d", m, a_accesses[m],
               b_accesses[m]);
      if (a_accesses[m] < MIN_ACCESSES || b_accesses[m] < MIN_ACCESSES) begin
        $display("macro %0d was not tested through both BIST ports", m);
        errors++;
      end
    end
    if (done) begin
      $display("FIGURE bist_cycles %0d", cycles);
      if (fail_flags !== 12'b0) begin
        $display("bist_fail %012b", fail_flags);
        errors++;
      end
      if (cycles == 0 || cycles > CYCLE_LIMIT) begin
        $display("bist_cycles %0d outside 1 to %0d", cycles, CYCLE_LIMIT);
        errors++;
      end
    end
    if (done && errors == 0) begin
      $display("PASS bist: done on all %0d macros without a fail flag in %0d cycles (limit %0d)",
               MACRO_COUNT, cycles, CYCLE_LIMIT);
    end else begin
      $display("FAIL bist: %0s, bist_fail %012b, %0d errors", done ? "done" : "not done",
               done ? fail_flags : 12'bx, errors);
      $error("memory BIST failed");
    end
    $finish;
  end

  initial begin
    #(RESET_NS + 2.0 * CYCLE_LIMIT * CLK_PERIOD + 8.0 * RING_BITS * RING_PERIOD);
    $display("FAIL bist: no end by %0.0f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
