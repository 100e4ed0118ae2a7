// ==============================================================
// reset_control.sv  Reset synchronizers and command reset sequencing
// ==============================================================

module reset_control (
  input  logic clk,
  input  logic smp_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic cmd_link_reset,
  input  logic cmd_datapath_reset,
  output logic clk_rst_n,
  output logic smp_rst_n,
  output logic ring_rst_n,
  output logic link_clear,
  output logic datapath_clear,
  output logic link_busy
);

  localparam int LINK_CLEAR_CYCLES     = 16;
  localparam int LINK_BUSY_CYCLES      = 24;
  localparam int DATAPATH_CLEAR_CYCLES = 4;

  // --------------------------------------------------------------
  // Pad reset synchronizers
  // --------------------------------------------------------------

  logic clk_rst_sync;
  logic ring_rst_sync;

  sync_2ff u_clk_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (clk_rst_sync)
  );

  sync_2ff u_ring_rst_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ring_rst_sync)
  );

  // In test mode every reset comes straight from the pad, so that
  // scan controls it.
  reset_mux u_clk_rst_mux (
    .rst_func_n (clk_rst_sync),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (clk_rst_n)
  );

  reset_mux u_ring_rst_mux (
    .rst_func_n (ring_rst_sync),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_n)
  );

  // --------------------------------------------------------------
  // Link reset
  // --------------------------------------------------------------

  logic [4:0] link_count;
  logic [4:0] link_count_next;
  logic       link_busy_held;

  always_comb begin
    if (cmd_link_reset) begin
      link_count_next = 5'(LINK_BUSY_CYCLES);
    end else if (link_count != '0) begin
      link_count_next = link_count - 5'd1;
    end else begin
      link_count_next = link_count;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      link_count     <= '0;
      link_clear     <= 1'b0;
      link_busy_held <= 1'b0;
    end else begin
      link_count     <= link_count_next;
      link_clear     <= link_count_next > 5'(LINK_BUSY_CYCLES - LINK_CLEAR_CYCLES);
      link_busy_held <= link_count_next != '0;
    end
  end

  // A start in the same load as a link reset must already see busy.
  assign link_busy = cmd_link_reset || link_busy_held;

  // --------------------------------------------------------------
  // Sample side sequencer
  // --------------------------------------------------------------

  // smp_enable falls one cycle after link_clear rises, so the read
  // register's valid bit is cleared synchronously before the write
  // side is reset. It is also low while the core clock side is in
  // reset, and its release is synchronized into smp_clk.
  logic smp_enable;
  logic smp_source_n;
  logic smp_rst_sync;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      smp_enable <= 1'b0;
    end else begin
      smp_enable <= !link_clear;
    end
  end

  reset_mux u_smp_source_mux (
    .rst_func_n (smp_enable),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (smp_source_n)
  );

  sync_2ff u_smp_rst_sync (
    .clk   (smp_clk),
    .rst_n (smp_source_n),
    .d     (1'b1),
    .q     (smp_rst_sync)
  );

  reset_mux u_smp_rst_mux (
    .rst_func_n (smp_rst_sync),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (smp_rst_n)
  );

  // --------------------------------------------------------------
  // Datapath reset
  // --------------------------------------------------------------

  logic [2:0] datapath_count;
  logic [2:0] datapath_count_next;

  always_comb begin
    if (cmd_datapath_reset) begin
      datapath_count_next = 3'(DATAPATH_CLEAR_CYCLES);
    end else if (datapath_count != '0) begin
      datapath_count_next = datapath_count - 3'd1;
    end else begin
      datapath_count_next = datapath_count;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      datapath_count <= '0;
      datapath_clear <= 1'b0;
    end else begin
      datapath_count <= datapath_count_next;
      datapath_clear <= datapath_count_next != '0;
    end
  end

endmodule
