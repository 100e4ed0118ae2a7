// ==============================================================
// align_delay.sv  Per-channel sample alignment line
// ==============================================================

module align_delay
  import ctc_pkg::*;
#(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     clk_rst_n,
  input  logic                     datapath_clear,
  input  logic                     scan_en,
  input  logic                     vec_valid,
  input  logic                     vec_gap,
  input  logic [VECTOR_BITS-1:0]   vec_data,
  input  logic [CHANNELS-1:0][4:0] delay,
  input  logic [CHANNELS-1:0][4:0] delay_update,
  input  logic                     delay_copy,
  output logic [VECTOR_BITS-1:0]   aligned
);

  localparam int ROWS     = ALIGN_DEPTH - 1;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int TAP_BITS = $clog2(ALIGN_DEPTH);

  // --------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------

  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] write_row_next;

  always_comb begin
    if (!vec_valid) begin
      write_row_next = write_row;
    end else if (write_row == ROW_BITS'(ROWS - 1)) begin
      write_row_next = '0;
    end else begin
      write_row_next = write_row + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      write_row <= '0;
    end else begin
      write_row <= write_row_next;
    end
  end

  // --------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------

  // Each row holds one whole vector and is clocked only by the vector
  // that writes it. The count below blanks every tap that reaches a row
  // written before the last reset, gap or clear, so the rows need no
  // clear. They keep the reset all the same, because without it their
  // 1,104 reset pins would share one tie net, which none of the
  // placement's control trees covers.
  logic [ROWS-1:0][VECTOR_BITS-1:0] rows;

  for (genvar r = 0; r < ROWS; r++) begin : row
    logic row_enable;
    logic row_clk;

    assign row_enable = vec_valid && write_row == ROW_BITS'(r);

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        rows[r] <= '0;
      end else begin
        rows[r] <= vec_data;
      end
    end
  end

  // The read muxes see a power of two of entries, zero past the last
  // row, so that they are fully specified. No pointer reaches those.
  logic [2**ROW_BITS-1:0][VECTOR_BITS-1:0] entries;

  assign entries = $bits(entries)'(rows);

  // --------------------------------------------------------------
  // Vectors since the last gap or clear
  // --------------------------------------------------------------

  logic [TAP_BITS-1:0] count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      count <= '0;
    end else if (datapath_clear) begin
      count <= '0;
    end else if (vec_valid && vec_gap) begin
      count <= TAP_BITS'(1);
    end else if (vec_valid && count != TAP_BITS'(ROWS)) begin
      count <= count + 1'b1;
    end
  end

  // --------------------------------------------------------------
  // Read pointers and tap select
  // --------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [TAP_BITS-1:0]    tap;
    logic [TAP_BITS-1:0]    tap_update;
    logic [ROW_BITS:0]      row_behind;
    logic [ROW_BITS-1:0]    read_row_load;
    logic [ROW_BITS-1:0]    read_row;
    logic [SAMPLE_BITS-1:0] stored;
    logic [SAMPLE_BITS-1:0] selected;
    logic                   blank;

    // Settings past the end of the line read its last tap
    assign tap        = (delay[c] > 5'(ROWS)) ? TAP_BITS'(ROWS) : TAP_BITS'(delay[c]);
    assign tap_update = (delay_update[c] > 5'(ROWS)) ? TAP_BITS'(ROWS) : TAP_BITS'(delay_update[c]);

    // The pointer loads on the copy edge from the update register, the
    // copy register's own source. Computed from the copy register it
    // would take a new setting one vector late.
    assign row_behind    = (ROW_BITS+1)'(write_row_next) + (ROW_BITS+1)'(ROWS) - (ROW_BITS+1)'(tap_update);
    assign read_row_load = (row_behind >= (ROW_BITS+1)'(ROWS)) ? ROW_BITS'(row_behind - (ROW_BITS+1)'(ROWS))
                                                              : ROW_BITS'(row_behind);

    // Row 0 at reset matches write_row 0 and the zero that the copy
    // register resets to.
    always_ff @(posedge clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        read_row <= '0;
      end else if (delay_copy) begin
        read_row <= read_row_load;
      end else if (vec_valid && read_row == ROW_BITS'(ROWS - 1)) begin
        read_row <= '0;
      end else if (vec_valid) begin
        read_row <= read_row + 1'b1;
      end
    end

    assign stored   = entries[read_row][c*SAMPLE_BITS +: SAMPLE_BITS];
    assign selected = (tap == '0) ? vec_data[c*SAMPLE_BITS +: SAMPLE_BITS] : stored;

    // A gap vector sees zeros for every earlier sample, and so does a
    // tap that reaches back past the last gap or clear.
    assign blank = (vec_gap && tap != '0) || tap > count;

    assign aligned[c*SAMPLE_BITS +: SAMPLE_BITS] = blank ? '0 : selected;
  end

endmodule
