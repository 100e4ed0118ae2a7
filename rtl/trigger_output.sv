// ==============================================================
// trigger_output.sv  Trigger launch on the trig_clk phase
// ==============================================================

module trigger_output (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        datapath_clear,
  input  logic        clear_status,
  input  logic        scan_en,
  input  logic        out_phase,
  input  logic        nm_valid,
  input  logic [1:0]  nm_trig,
  input  logic [1:0]  trig_enable,
  output logic [1:0]  trig,
  output logic [15:0] trig_count_major,
  output logic [15:0] trig_count_high
);

  logic [1:0] hit;
  logic [1:0] pending;
  logic [1:0] launch;
  logic [1:0] rise;

  assign hit = nm_valid ? nm_trig : 2'b00;

  // --------------------------------------------------------------
  // Hits between launches
  // --------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pending <= 2'b00;
    end else if (out_phase || datapath_clear) begin
      pending <= 2'b00;
    end else begin
      pending <= pending | hit;
    end
  end

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  // trig changes only on the clk edge at which trig_clk falls, and so
  // does a datapath clear, to keep the board's hold window clean.
  assign launch = datapath_clear ? 2'b00 : trig_enable & (pending | hit);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      trig <= 2'b00;
    end else if (out_phase) begin
      trig <= launch;
    end
  end

  // --------------------------------------------------------------
  // Trigger counters
  // --------------------------------------------------------------

  // A launch in the cycle of a status clear counts after the clear.
  assign rise = out_phase ? launch & ~trig : 2'b00;

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear_status | (rise != 2'b00)),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      trig_count_major <= 16'd0;
      trig_count_high  <= 16'd0;
    end else if (clear_status) begin
      trig_count_major <= 16'(rise[0]);
      trig_count_high  <= 16'(rise[1]);
    end else begin
      trig_count_major <= trig_count_major + 16'(rise[0]);
      trig_count_high  <= trig_count_high + 16'(rise[1]);
    end
  end

endmodule
