// ==============================================================
// sample_fifo_storage.sv  Register file of the sample FIFO
// ==============================================================

module sample_fifo_storage #(
  parameter int WIDTH = 49,
  parameter int DEPTH = 8
) (
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_index,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_index,
  output logic [WIDTH-1:0]         read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Entries on the write clock
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        entry[i] <= '0;
      end else if (write_enable && write_index == INDEX_BITS'(i)) begin
        entry[i] <= write_data;
      end
    end
  end

  // Read mux, used by the other clock only after the write pointer
  // has passed its synchronizer
  assign read_data = entry[read_index];

endmodule
