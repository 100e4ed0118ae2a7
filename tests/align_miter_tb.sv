// ==============================================================
// align_miter_tb.sv  Alignment line against release 1.3's line
// ==============================================================

`timescale 1ns/1ps

// The two lines run side by side from the same inputs, and their
// aligned outputs are compared with !== on every clock cycle, valid or
// not, through resets and clears. The proof in align_miter.sby covers
// every input sequence in two states, from any content of the rows.
//
// Neither check covers sizes other than ALIGN_DEPTH = 24, scan shift or
// a return to function after it without a reset, the ring's own copy
// logic (both take a copy register that loads delay_update exactly
// when delay_copy is high), the stability of delay_update around the
// copy edge, which is a clock-domain crossing, or the netlist. The
// proof reads a latch and AND model in place of the kit's clock gate
// cell and takes clk_rst_n at clock edges only. The simulation runs
// the kit's cell model and asserts the reset in mid-cycle, but only on
// the sequences that it draws.

module align_miter_tb;

  import ctc_pkg::*;

`ifdef CTC_FAST
  localparam real CLK_PERIOD    = 7.143;
`else
  localparam real CLK_PERIOD    = 8.333;
`endif
  localparam real DRIVE_AT      = 1.0;
  localparam int  ROWS          = 23;
  localparam int  RANDOM_CYCLES = 200000;
  localparam int  LINK_IDLE     = 22;
  localparam int  CLEAR_CYCLES  = 4;
  localparam int  SHOWN         = 10;

  typedef logic [CHANNELS-1:0][4:0] settings_t;

  // --------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------

  logic clk;

  initial begin
    clk = 1'b0;
    #(1.3);
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------
  // Inputs as the core drives them
  // --------------------------------------------------------------

  logic                   clk_rst_n;
  logic                   datapath_clear;
  logic                   scan_en;
  logic                   vec_valid;
  logic                   vec_gap;
  logic [VECTOR_BITS-1:0] vec_data;
  settings_t              delay_update;
  logic                   delay_copy;
  settings_t              delay;

  // Copy register of the datapath segment
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      delay <= '0;
    end else if (delay_copy) begin
      delay <= delay_update;
    end
  end

  // --------------------------------------------------------------
  // Lines
  // --------------------------------------------------------------

  logic [VECTOR_BITS-1:0] aligned_reference;
  logic [VECTOR_BITS-1:0] aligned;

  align_delay_r13 #(
    .ALIGN_DEPTH (ROWS + 1)
  ) u_reference (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_gap        (vec_gap),
    .vec_data       (vec_data),
    .delay          (delay),
    .aligned        (aligned_reference)
  );

  align_delay #(
    .ALIGN_DEPTH (ROWS + 1)
  ) u_line (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_gap        (vec_gap),
    .vec_data       (vec_data),
    .delay          (delay),
    .delay_update   (delay_update),
    .delay_copy     (delay_copy),
    .aligned        (aligned)
  );

  // --------------------------------------------------------------
  // Compare and coverage
  // --------------------------------------------------------------

  int cycles;
  int mismatches;
  int valid_vectors;
  int idle_cycles;
  int tap_data [ROWS+1];
  int gaps_at_setting [32];
  int changes [32][32];
  int copies_idle;
  int copies_on_gap;
  int copies_in_clear;
  int first_after_clear;
  int link_resets;
  int pad_resets;
  bit after_clear;

  function automatic int tap_of(logic [4:0] setting);
    return (int'(setting) > ROWS) ? ROWS : int'(setting);
  endfunction

  function automatic string channel_text(int c);
    return $sformatf("channel %0d (delay %0d, now %0h, release 1.3 %0h)", c, delay[c],
                     aligned[c*SAMPLE_BITS +: SAMPLE_BITS], aligned_reference[c*SAMPLE_BITS +: SAMPLE_BITS]);
  endfunction

  always @(negedge clk) begin
    cycles++;

    if (aligned !== aligned_reference) begin
      mismatches++;
      if (mismatches <= SHOWN) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (aligned[c*SAMPLE_BITS +: SAMPLE_BITS] !== aligned_reference[c*SAMPLE_BITS +: SAMPLE_BITS]) begin
            $display("FAIL align_miter: aligned differs at cycle %0d, %0s, valid %b gap %b clear %b reset_n %b",
                     cycles, channel_text(c), vec_valid, vec_gap, datapath_clear, clk_rst_n);
          end
        end
      end
    end

    if (clk_rst_n && vec_valid) begin
      valid_vectors++;
      for (int c = 0; c < CHANNELS; c++) begin
        if (aligned_reference[c*SAMPLE_BITS +: SAMPLE_BITS] != '0) begin
          tap_data[tap_of(delay[c])]++;
        end
        if (vec_gap) begin
          gaps_at_setting[delay[c]]++;
        end
      end
      if (after_clear && !datapath_clear) begin
        first_after_clear++;
        after_clear = 1'b0;
      end
    end else if (clk_rst_n) begin
      idle_cycles++;
    end

    if (datapath_clear) begin
      after_clear = 1'b1;
    end

    if (clk_rst_n && delay_copy) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (vec_valid) begin
          changes[delay[c]][delay_update[c]]++;
        end
      end
      copies_idle     += !vec_valid;
      copies_on_gap   += vec_valid && vec_gap;
      copies_in_clear += datapath_clear;
    end
  end

  // --------------------------------------------------------------
  // Drive
  // --------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_AT);
  endtask

  function automatic logic [VECTOR_BITS-1:0] random_vector();
    logic [VECTOR_BITS-1:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      data[c*SAMPLE_BITS +: SAMPLE_BITS] = 4'($urandom_range(15));
    end
    return data;
  endfunction

  // The sample input holds its data and gap flag between vectors.
  task automatic vector(bit gap);
    next_cycle();
    vec_valid = 1'b1;
    vec_gap   = gap;
    vec_data  = random_vector();
  endtask

  task automatic idle(int count);
    repeat (count) begin
      next_cycle();
      vec_valid = 1'b0;
    end
  endtask

  task automatic traffic(int count);
    repeat (count) begin
      if ($urandom_range(99) < 85) begin
        vector(1'b0);
      end else begin
        idle(1);
      end
    end
  endtask

  // The update register changes on the ring clock a few cycles before
  // the synchronized request raises the copy enable for one cycle, and
  // stays until the acknowledge has gone back.
  task automatic load(settings_t settings, int lead);
    next_cycle();
    delay_update = settings;
    repeat (lead) begin
      next_cycle();
    end
    next_cycle();
    delay_copy = 1'b1;
    next_cycle();
    delay_copy = 1'b0;
    repeat (6) begin
      next_cycle();
    end
  endtask

  // A load in traffic, with a vector, a gap vector or no vector in the
  // copy cycle
  task automatic load_in_traffic(settings_t settings, bit copy_valid, bit copy_gap);
    fork
      load(settings, 3);
      begin
        repeat (4) begin
          vector(1'b0);
        end
        if (copy_valid) begin
          vector(copy_gap);
        end else begin
          idle(1);
        end
        traffic(6);
      end
    join
  endtask

  task automatic datapath_reset(bit gap_after);
    next_cycle();
    datapath_clear = 1'b1;
    vec_valid      = 1'b1;
    vec_gap        = 1'b0;
    vec_data       = random_vector();
    repeat (CLEAR_CYCLES - 1) begin
      vector(1'b0);
      datapath_clear = 1'b1;
    end
    next_cycle();
    datapath_clear = 1'b0;
    vec_valid      = 1'b1;
    vec_gap        = gap_after;
    vec_data       = random_vector();
  endtask

  // A link reset reaches the line as a stretch without vectors while
  // the sample side is held and its FIFO refills, and the first vector
  // after it is a gap vector. datapath_clear stays low.
  task automatic link_reset(int length);
    link_resets++;
    idle(length);
    vector(1'b1);
  endtask

  // A pad reset reaches clk_rst_n at once and leaves it after a clock
  // edge, through the synchronizer. The ring's update register is reset
  // with it.
  task automatic pad_reset(int length);
    pad_resets++;
    next_cycle();
    #(CLK_PERIOD / 3.0);
    clk_rst_n    = 1'b0;
    vec_valid    = 1'b0;
    vec_gap      = 1'b0;
    vec_data     = '0;
    delay_update = '0;
    repeat (length) begin
      next_cycle();
    end
    clk_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------

  // Channel 0 goes 0, 5, 7, 0 and channels 2 and 6 take the same
  // steps at other phases.
  localparam settings_t START = {5'd17, 5'd3, 5'd24, 5'd22, 5'd12, 5'd7,
                                 5'd2, 5'd31, 5'd23, 5'd5, 5'd1, 5'd0};
  localparam settings_t STEP1 = {5'd17, 5'd3, 5'd24, 5'd22, 5'd12, 5'd0,
                                 5'd2, 5'd31, 5'd23, 5'd7, 5'd1, 5'd5};
  localparam settings_t STEP2 = {5'd17, 5'd3, 5'd24, 5'd22, 5'd12, 5'd5,
                                 5'd2, 5'd31, 5'd23, 5'd0, 5'd1, 5'd7};
  localparam settings_t STEP3 = {5'd17, 5'd3, 5'd24, 5'd22, 5'd12, 5'd7,
                                 5'd2, 5'd31, 5'd23, 5'd5, 5'd1, 5'd0};

  function automatic settings_t random_settings();
    settings_t settings;
    for (int c = 0; c < CHANNELS; c++) begin
      case ($urandom_range(5))
        0:       settings[c] = 5'd0;
        1:       settings[c] = 5'($urandom_range(31, ROWS));
        default: settings[c] = 5'($urandom_range(ROWS));
      endcase
    end
    return settings;
  endfunction

  // --------------------------------------------------------------
  // Directed runs
  // --------------------------------------------------------------

  task automatic directed();
    // Per-channel delays from the fifth vector after reset, before the
    // count reaches most taps, then gaps at a full count, close
    // together and back to back
    traffic(5);
    load_in_traffic(START, 1'b1, 1'b0);
    traffic(40);
    vector(1'b1);
    traffic(3);
    vector(1'b1);
    vector(1'b1);
    idle(2);
    vector(1'b0);
    traffic(30);
    vector(1'b1);
    traffic(ROWS + 8);

    // 0 to 5, 5 to 7 and 7 to 0 with a vector in the copy cycle
    load_in_traffic(STEP1, 1'b1, 1'b0);
    traffic(30);
    load_in_traffic(STEP2, 1'b1, 1'b0);
    traffic(30);
    load_in_traffic(STEP3, 1'b1, 1'b0);
    traffic(30);

    // The same with no vector, and with a gap vector, in the copy cycle
    load_in_traffic(STEP1, 1'b0, 1'b0);
    load_in_traffic(STEP2, 1'b1, 1'b1);
    load_in_traffic(STEP3, 1'b0, 1'b0);
    traffic(30);

    // Datapath reset with vectors during the clear, then a plain
    // first vector and a gap first vector
    datapath_reset(1'b0);
    traffic(30);
    datapath_reset(1'b1);
    traffic(30);

    // Copy during a clear
    fork
      datapath_reset(1'b0);
      load(STEP1, 0);
    join
    traffic(30);

    // Link reset in traffic
    link_reset(LINK_IDLE);
    traffic(40);

    // Pad reset in traffic, then the settings again
    pad_reset(3);
    traffic(5);
    vector(1'b1);
    traffic(10);
    load_in_traffic(START, 1'b1, 1'b0);
    traffic(40);
  endtask

  // --------------------------------------------------------------
  // Random run
  // --------------------------------------------------------------

  // Beyond what the core can present: the update register also takes
  // random values between copies, a copy can last more than a cycle,
  // and the held data and gap flag change in some cycles without a
  // vector.
  bit random_done;

  task automatic random_ring();
    int load_wait;

    load_wait = $urandom_range(80);
    while (!random_done) begin
      next_cycle();
      if (load_wait == 0) begin
        delay_copy = 1'b1;
        load_wait  = $urandom_range(120);
        if ($urandom_range(9) == 0) begin
          load_wait = 0;
        end
      end else begin
        delay_copy = 1'b0;
        load_wait--;
        if (load_wait == 3 || $urandom_range(9) == 0) begin
          delay_update = random_settings();
        end
      end
    end
    delay_copy = 1'b0;
  endtask

  task automatic random_traffic();
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if ($urandom_range(2999) == 0) begin
        datapath_reset($urandom_range(1));
      end else if ($urandom_range(5999) == 0) begin
        link_reset($urandom_range(LINK_IDLE + 10, LINK_IDLE));
      end else if ($urandom_range(19999) == 0) begin
        pad_reset($urandom_range(5, 1));
      end else if ($urandom_range(99) < 85) begin
        vector($urandom_range(99) < 4);
      end else begin
        idle(1);
        if ($urandom_range(1) == 0) begin
          vec_gap  = $urandom_range(1);
          vec_data = random_vector();
        end
      end
    end
    random_done = 1'b1;
  endtask

  // --------------------------------------------------------------
  // Run
  // --------------------------------------------------------------

  string missing;

  initial begin
    clk_rst_n      = 1'b0;
    datapath_clear = 1'b0;
    scan_en        = 1'b0;
    vec_valid      = 1'b0;
    vec_gap        = 1'b0;
    vec_data       = '0;
    delay_update   = '0;
    delay_copy     = 1'b0;

    repeat (3) begin
      next_cycle();
    end
    clk_rst_n = 1'b1;

    directed();
    fork
      random_ring();
      random_traffic();
    join
    next_cycle();
    next_cycle();

    // Every case that the check must reach
    missing = "";
    for (int d = 1; d <= ROWS; d++) begin
      if (tap_data[d] == 0) begin
        missing = {missing, $sformatf(" data at tap %0d", d)};
      end
    end
    foreach (gaps_at_setting[s]) begin
      if (s inside {1, 5, 23, 31} && gaps_at_setting[s] == 0) begin
        missing = {missing, $sformatf(" gap at delay %0d", s)};
      end
    end
    if (changes[0][5] == 0 || changes[5][7] == 0 || changes[7][0] == 0) begin
      missing = {missing, " a change 0 to 5, 5 to 7 or 7 to 0 in traffic"};
    end
    if (copies_idle == 0 || copies_on_gap == 0 || copies_in_clear == 0) begin
      missing = {missing, " a copy without a vector, on a gap or in a clear"};
    end
    if (first_after_clear == 0 || link_resets == 0 || pad_resets == 0 || idle_cycles == 0) begin
      missing = {missing, " a clear, link reset, pad reset or idle cycle"};
    end

    $display("align_miter: %0d cycles compared, %0d vectors, %0d idle, %0d first vectors after a clear, %0d link resets, %0d pad resets",
             cycles, valid_vectors, idle_cycles, first_after_clear, link_resets, pad_resets);
    $display("align_miter: changes 0 to 5: %0d, 5 to 7: %0d, 7 to 0: %0d, copies without a vector %0d, on a gap %0d, in a clear %0d",
             changes[0][5], changes[5][7], changes[7][0], copies_idle, copies_on_gap, copies_in_clear);
    $display("align_miter: gaps at delay 1: %0d, 5: %0d, 23: %0d, 31: %0d",
             gaps_at_setting[1], gaps_at_setting[5], gaps_at_setting[23], gaps_at_setting[31]);

    if (mismatches != 0) begin
      $display("FAIL align_miter: aligned differs in %0d of %0d cycles", mismatches, cycles);
      $error("aligned differs from release 1.3");
    end else if (missing != "") begin
      $display("FAIL align_miter: not reached:%0s", missing);
      $error("cases not reached");
    end else begin
      $display("PASS align_miter: aligned equals release 1.3's in all %0d cycles", cycles);
    end
    $finish;
  end

endmodule
