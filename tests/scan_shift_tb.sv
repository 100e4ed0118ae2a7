// ==============================================================
// scan_shift_tb.sv  Shift through every scan chain of a netlist
// ==============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD      = 40.0;
  localparam real INPUT_AT    = 5.0;
  localparam real SAMPLE_AT   = 30.0;
  localparam int  PEEK_SHIFTS = 32;
  localparam int  SHOWN       = 5;

  // --------------------------------------------------------------
  // Pads
  // --------------------------------------------------------------

  `include "chip_pads.svh"

  // --------------------------------------------------------------
  // Pattern and results
  // --------------------------------------------------------------

  // shifted_in[i][k] is the bit that chain i took at shift edge k,
  // counted from 1.
  bit shifted_in [CHAIN_COUNT][$];
  int compared   [CHAIN_COUNT];
  int misses     [CHAIN_COUNT];
  int peek_misses[CHAIN_COUNT];
  int peeks;

  function automatic void miss(int chain, string text);
    if (misses[chain] + peek_misses[chain] <= SHOWN) begin
      $display("chain %0d: %s", chain, text);
    end
  endfunction

  // Called for every cell after a shift edge: the cell at position p
  // then holds the bit taken p - 1 edges earlier.
  function automatic void peek(int chain, int position, int shifts, logic value);
    bit expected;
    expected = shifted_in[chain][shifts - position + 1];
    if (value !== expected) begin
      peek_misses[chain]++;
      miss(chain, $sformatf("cell %0d holds %b after shift %0d, expected %b", position, value,
                            shifts, expected));
    end
  endfunction

  // --------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------

  int shifts;
  int total;
  int failed;

  initial begin
    clk       = 1'b0;
    rst_n     = 1'b1;
    accept    = 1'b0;
    smp_clk   = 1'b0;
    smp_valid = 1'b0;
    smp_data  = '0;
    ring_clk  = 1'b0;
    ring_in   = 1'b0;
    ring_load = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    total     = 2 * LONGEST_CHAIN + PEEK_SHIFTS;
    peeks     = 0;
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      shifted_in[i].push_back(1'b0);
      compared[i]    = 0;
      misses[i]      = 0;
      peek_misses[i] = 0;
    end
    $display("scan shift: %0d chains, longest %0d, %0d shift edges at %0.1f ns", CHAIN_COUNT,
             LONGEST_CHAIN, total, PERIOD);

    #(PERIOD / 2.0);
    for (shifts = 1; shifts <= total; shifts++) begin

      // Scan inputs before the edge
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        smp_data[i] = 1'($urandom);
        shifted_in[i].push_back(smp_data[i]);
      end
      #(PERIOD - INPUT_AT);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(SAMPLE_AT - PERIOD / 2.0);

      // Scan outputs before the next edge
      for (int i = 0; i < CHAIN_COUNT; i++) begin
        if (shifts >= CHAIN_LENGTH[i]) begin
          bit expected;
          expected = shifted_in[i][shifts - CHAIN_LENGTH[i] + 1];
          compared[i]++;
          if (ro_data[i] !== expected) begin
            misses[i]++;
            miss(i, $sformatf("ro_data[%0d] is %b after shift %0d, expected %b", i, ro_data[i],
                              shifts, expected));
          end
        end
      end
      if (shifts > total - PEEK_SHIFTS) begin
        peek_chains(shifts);
        peeks++;
      end
      #(PERIOD + INPUT_AT - SAMPLE_AT);
    end

    // --------------------------------------------------------------
    // Verdict
    // --------------------------------------------------------------

    failed = 0;
    for (int i = 0; i < CHAIN_COUNT; i++) begin
      $display("chain %0d  length %4d  out bits compared %5d  out misses %4d  cell misses %5d",
               i, CHAIN_LENGTH[i], compared[i], misses[i], peek_misses[i]);
      if (misses[i] != 0 || peek_misses[i] != 0 || compared[i] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan: %0d chains shifted %0d times at 25 MHz, every cell seen in place %0d times",
               CHAIN_COUNT, total, peeks);
    end else begin
      $display("FAIL scan: %0d of %0d chains", failed, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
