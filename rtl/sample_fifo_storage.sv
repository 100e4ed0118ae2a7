// ==============================================================
// sample_fifo_storage.sv  Register file of the sample FIFO
// ==============================================================

module sample_fifo_storage #(
  parameter int WIDTH = 49,
  parameter int DEPTH = 8
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     test_enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_index,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  output logic [WIDTH-1:0]         read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Entries on the write clock, one clock gate each, so that an entry
  // is clocked only on the pushes that write it
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = write_enable && write_index == INDEX_BITS'(i);

    clock_gate u_slot_gate (
      .clk         (write_clk),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry[i] <= '0;
      end else begin
        entry[i] <= write_data;
      end
    end
  end

  // Read mux, used by the other clock only after the write pointer
  // has passed its synchronizer
  assign read_data = entry[read_index];

endmodule
