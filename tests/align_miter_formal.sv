// ==============================================================
// align_miter_formal.sv  Proof harness of the alignment line miter
// ==============================================================

// One run proves one channel's output, so that the solver sees a
// small problem. The invariants tie release 1.3's line to the rows,
// so that induction closes in one step.

module align_miter_formal
  import ctc_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                     clk,
  input  logic                     clk_rst_n,
  input  logic                     datapath_clear,
  input  logic                     vec_valid,
  input  logic                     vec_gap,
  input  logic [VECTOR_BITS-1:0]   vec_data,
  input  logic [CHANNELS-1:0][4:0] delay_update,
  input  logic                     delay_copy
);

  localparam int ROWS = 23;

  // --------------------------------------------------------------
  // Copy register and the two lines
  // --------------------------------------------------------------

  logic                     scan_en;
  logic [CHANNELS-1:0][4:0] delay;
  logic [VECTOR_BITS-1:0]   aligned_reference;
  logic [VECTOR_BITS-1:0]   aligned;

  assign scan_en = 1'b0;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      delay <= '0;
    end else if (delay_copy) begin
      delay <= delay_update;
    end
  end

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
  // Start in reset
  // --------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!clk_rst_n);
    end
  end

  // --------------------------------------------------------------
  // Output and invariants
  // --------------------------------------------------------------

  // Row written back valid vectors before the one under write_row
  function automatic logic [4:0] behind(logic [4:0] row, int unsigned back);
    logic [5:0] sum;
    sum = 6'(row) + 6'(ROWS) - 6'(back);
    return (sum >= 6'(ROWS)) ? 5'(sum - 6'(ROWS)) : 5'(sum);
  endfunction

  function automatic int unsigned tap_of(logic [4:0] setting);
    return (setting > 5'(ROWS)) ? ROWS : int'(setting);
  endfunction

  localparam int LOW = CHANNEL * SAMPLE_BITS;

  always_comb begin
    if (clk_rst_n) begin
      assert (aligned[LOW +: SAMPLE_BITS] == aligned_reference[LOW +: SAMPLE_BITS]);
      assert (u_line.write_row < 5'(ROWS));
      assert (u_line.count <= 5'(ROWS));
      assert (u_line.channel[CHANNEL].read_row == behind(u_line.write_row, tap_of(delay[CHANNEL])));
    end
  end

  // Stage k of the old line holds the row written k vectors back, or
  // zero where k reaches past the last gap or clear.
  for (genvar k = 1; k <= ROWS; k++) begin : stage
    for (genvar r = 0; r < ROWS; r++) begin : row
      always_comb begin
        if (clk_rst_n && 5'(k) <= u_line.count && behind(u_line.write_row, k) == 5'(r)) begin
          assert (u_reference.line[CHANNEL][k] == u_line.rows[r][LOW +: SAMPLE_BITS]);
        end
      end
    end

    always_comb begin
      if (clk_rst_n && 5'(k) > u_line.count) begin
        assert (u_reference.line[CHANNEL][k] == '0);
      end
    end
  end

endmodule
