// ==============================================================
// sample_input.sv  Sample capture and clock-crossing FIFO
// ==============================================================

module sample_input
  import ctc_pkg::*;
(
  input  logic                   smp_clk,
  input  logic                   smp_rst_n,
  input  logic [VECTOR_BITS-1:0] smp_data,
  input  logic                   smp_valid,
  input  logic                   clk,
  input  logic                   clk_rst_n,
  input  logic                   link_clear,
  input  logic                   scan_en,
  output logic                   vec_valid,
  output logic                   vec_gap,
  output logic [VECTOR_BITS-1:0] vec_data,
  output logic [15:0]            dropped_vectors
);

  localparam int DEPTH        = 8;
  localparam int INDEX_BITS   = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int ENTRY_BITS   = VECTOR_BITS + 1;
  localparam int DROP_BITS    = 16;

  // ==============================================================
  // Sample clock side
  // ==============================================================

  // --------------------------------------------------------------
  // Capture at the pads
  // --------------------------------------------------------------

  logic [VECTOR_BITS-1:0] fall_data;
  logic                   fall_valid;
  logic [VECTOR_BITS-1:0] capture_data;
  logic                   capture_valid;

  // The falling edge sits near the middle of the 1.0 to 4.0 ns input
  // window, so the pads need no hold padding behind smp_clk's tree. The
  // rising-edge stage keeps the sample's timing into the FIFO.
  always_ff @(negedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      fall_data  <= '0;
      fall_valid <= 1'b0;
    end else begin
      fall_data  <= smp_data;
      fall_valid <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      capture_data  <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_data  <= fall_data;
      capture_valid <= fall_valid;
    end
  end

  // --------------------------------------------------------------
  // Write pointer and full
  // --------------------------------------------------------------

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_smp;
  logic                    full;
  logic                    push;
  logic                    drop;

  assign full              = write_gray == {~read_gray_smp[POINTER_BITS-1 -: 2], read_gray_smp[POINTER_BITS-3:0]};
  assign push              = capture_valid & ~full;
  assign drop              = capture_valid & full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : read_pointer_sync
    sync_2ff u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_smp[i])
    );
  end

  // --------------------------------------------------------------
  // Gap flag
  // --------------------------------------------------------------

  // Every cycle without a push is an invalid sample or a drop, and
  // both mark the next written vector. Reset leaves it set.
  logic gap_pending;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      gap_pending <= 1'b1;
    end else begin
      gap_pending <= ~push;
    end
  end

  // --------------------------------------------------------------
  // Drop counter
  // --------------------------------------------------------------

  logic [DROP_BITS-1:0] drop_binary;
  logic [DROP_BITS-1:0] drop_binary_next;
  logic [DROP_BITS-1:0] drop_gray;

  assign drop_binary_next = drop_binary + 1'b1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drop_binary <= '0;
      drop_gray   <= '0;
    end else if (drop) begin
      drop_binary <= drop_binary_next;
      drop_gray   <= drop_binary_next ^ (drop_binary_next >> 1);
    end
  end

  // --------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------

  logic [INDEX_BITS-1:0] read_index;
  logic [ENTRY_BITS-1:0] read_entry;

  sample_fifo_storage #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (DEPTH)
  ) u_storage (
    .write_clk    (smp_clk),
    .write_rst_n  (smp_rst_n),
    .test_enable  (scan_en),
    .write_enable (push),
    .write_index  (write_binary[INDEX_BITS-1:0]),
    .write_data   ({gap_pending, capture_data}),
    .read_index   (read_index),
    .read_data    (read_entry)
  );

  // ==============================================================
  // Core clock side
  // ==============================================================

  // --------------------------------------------------------------
  // Read pointer and empty
  // --------------------------------------------------------------

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_clk;
  logic                    empty;
  logic                    pop;

  for (genvar i = 0; i < POINTER_BITS; i++) begin : write_pointer_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (clk_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_clk[i])
    );
  end

  // A link reset clears the read side while the sample side is held
  // in reset, so the synchronized write pointer has settled to zero
  // by the time link_clear falls.
  assign empty            = read_gray == write_gray_clk;
  assign pop              = ~empty & ~link_clear;
  assign read_binary_next = read_binary + 1'b1;
  assign read_index       = read_binary[INDEX_BITS-1:0];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (link_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // --------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= pop;
    end
  end

  // Load only on a pop: the entry under the read pointer of an empty
  // FIFO may be changing on the sample clock.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      vec_gap  <= 1'b0;
      vec_data <= '0;
    end else begin
      vec_gap  <= read_entry[VECTOR_BITS];
      vec_data <= read_entry[VECTOR_BITS-1:0];
    end
  end

  // --------------------------------------------------------------
  // Drop count into the core clock
  // --------------------------------------------------------------

  logic [DROP_BITS-1:0] drop_gray_clk;
  logic [DROP_BITS-1:0] drop_binary_clk;

  for (genvar i = 0; i < DROP_BITS; i++) begin : drop_count_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (clk_rst_n),
      .d     (drop_gray[i]),
      .q     (drop_gray_clk[i])
    );
  end

  always_comb begin
    drop_binary_clk[DROP_BITS-1] = drop_gray_clk[DROP_BITS-1];
    for (int i = DROP_BITS - 2; i >= 0; i--) begin
      drop_binary_clk[i] = drop_binary_clk[i+1] ^ drop_gray_clk[i];
    end
  end

  // The sample side clears its counter in one step at a link reset,
  // which the bitwise synchronizers may see torn, so the count is
  // held at zero for the whole of link_clear.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dropped_vectors <= '0;
    end else if (link_clear) begin
      dropped_vectors <= '0;
    end else begin
      dropped_vectors <= drop_binary_clk;
    end
  end

endmodule
