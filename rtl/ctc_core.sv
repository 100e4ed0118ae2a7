// ==============================================================
// ctc_core.sv  Sector trigger core below the pad ring
// ==============================================================

module ctc_core
  import ctc_pkg::*;
#(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic                   clk,
  input  logic                   smp_clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   accept,
  input  logic [VECTOR_BITS-1:0] smp_data,
  input  logic                   smp_valid,
  input  logic                   ring_in,
  input  logic                   ring_load,
  input  logic                   test_mode,
  input  logic                   scan_en,
  output logic [7:0]             ro_data,
  output logic                   ro_valid,
  output logic                   ro_clk,
  output logic [1:0]             trig,
  output logic                   trig_clk,
  output logic                   ring_out
);

  // --------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------

  logic smp_clk_int;
  logic ring_clk_int;
  logic fwd_clk;
  logic ro_fwd_clk;
  logic out_phase;

  logic clk_rst_n;
  logic smp_rst_n;
  logic ring_rst_n;
  logic link_clear;
  logic datapath_clear;
  logic link_busy;

  logic cmd_link_reset;
  logic cmd_datapath_reset;
  logic cmd_bist_start;
  logic cmd_clear_status;

  clock_control u_clock_control (
    .clk          (clk),
    .clk_rst_n    (clk_rst_n),
    .smp_clk_pad  (smp_clk),
    .ring_clk_pad (ring_clk),
    .test_mode    (test_mode),
    .smp_clk      (smp_clk_int),
    .ring_clk     (ring_clk_int),
    .fwd_clk      (fwd_clk),
    .ro_fwd_clk   (ro_fwd_clk),
    .out_phase    (out_phase)
  );

  reset_control u_reset_control (
    .clk                (clk),
    .smp_clk            (smp_clk_int),
    .ring_clk           (ring_clk_int),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cmd_link_reset     (cmd_link_reset),
    .cmd_datapath_reset (cmd_datapath_reset),
    .clk_rst_n          (clk_rst_n),
    .smp_rst_n          (smp_rst_n),
    .ring_rst_n         (ring_rst_n),
    .link_clear         (link_clear),
    .datapath_clear     (datapath_clear),
    .link_busy          (link_busy)
  );

  assign ro_clk   = ro_fwd_clk;
  assign trig_clk = fwd_clk;

  // --------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------

  dp_cfg_t   dp_cfg;
  dp_cfg_t   dp_update;
  logic      dp_copy_enable;
  ctrl_cfg_t ctrl_cfg;
  status_t   status;
  logic      readback_enable;

  register_ring u_register_ring (
    .ring_clk           (ring_clk_int),
    .ring_rst_n         (ring_rst_n),
    .ring_in            (ring_in),
    .ring_load          (ring_load),
    .ring_out           (ring_out),
    .clk                (clk),
    .clk_rst_n          (clk_rst_n),
    .scan_en            (scan_en),
    .dp_cfg             (dp_cfg),
    .dp_update          (dp_update),
    .dp_copy_enable     (dp_copy_enable),
    .ctrl_cfg           (ctrl_cfg),
    .cmd_link_reset     (cmd_link_reset),
    .cmd_datapath_reset (cmd_datapath_reset),
    .cmd_bist_start     (cmd_bist_start),
    .cmd_clear_status   (cmd_clear_status),
    .readback_enable    (readback_enable),
    .status             (status)
  );

  // --------------------------------------------------------------
  // Sample input
  // --------------------------------------------------------------

  logic                   vec_valid;
  logic                   vec_gap;
  logic [VECTOR_BITS-1:0] vec_data;
  logic [15:0]            dropped_vectors;

  sample_input u_sample_input (
    .smp_clk         (smp_clk_int),
    .smp_rst_n       (smp_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .vec_valid       (vec_valid),
    .vec_gap         (vec_gap),
    .vec_data        (vec_data),
    .dropped_vectors (dropped_vectors)
  );

  // --------------------------------------------------------------
  // Trigger datapath
  // --------------------------------------------------------------

  logic [VECTOR_BITS-1:0] aligned;

  align_delay #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_align_delay (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_gap        (vec_gap),
    .vec_data       (vec_data),
    .delay          (dp_cfg.align_delay),
    .delay_update   (dp_update.align_delay),
    .delay_copy     (dp_copy_enable),
    .aligned        (aligned)
  );

  logic                              sum_valid;
  logic                              sum_gap;
  logic [CHANNELS-1:0][SUM_BITS-1:0] sums;

  sliding_sum u_sliding_sum (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .in_valid       (vec_valid),
    .in_gap         (vec_gap),
    .in_sample      (aligned),
    .sum_length     (dp_cfg.sum_length),
    .sum_valid      (sum_valid),
    .sum_gap        (sum_gap),
    .sums           (sums)
  );

  logic                                        xb_valid;
  logic                                        xb_gap;
  logic [PATCHES-1:0][SLOTS-1:0][SUM_BITS-1:0] slot_sums;

  patch_crossbar u_patch_crossbar (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .in_valid       (sum_valid),
    .in_gap         (sum_gap),
    .sums           (sums),
    .crossbar       (dp_cfg.crossbar),
    .xb_valid       (xb_valid),
    .xb_gap         (xb_gap),
    .slot_sums      (slot_sums)
  );

  logic                               ps_valid;
  logic [PATCHES-1:0][PATCH_BITS-1:0] patch_sums;
  logic [PATCHES-1:0]                 low_gate;
  logic [PATCHES-1:0]                 high_gate;

  patch_sum u_patch_sum (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .datapath_clear  (datapath_clear),
    .scan_en         (scan_en),
    .in_valid        (xb_valid),
    .in_gap          (xb_gap),
    .slot_sums       (slot_sums),
    .threshold_low   (dp_cfg.threshold_low),
    .threshold_high  (dp_cfg.threshold_high),
    .gate_width_low  (dp_cfg.gate_width_low),
    .gate_width_high (dp_cfg.gate_width_high),
    .ps_valid        (ps_valid),
    .patch_sums      (patch_sums),
    .low_gate        (low_gate),
    .high_gate       (high_gate)
  );

  // nm_word: trig_high at 121, trig_major at 120, then per patch p at
  // bits 10p+9..10p: majority, high gate, low gate, sum clipped to 127.
  logic         nm_valid;
  logic [121:0] nm_word;

  neighbor_majority u_neighbor_majority (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .in_valid       (ps_valid),
    .patch_sums     (patch_sums),
    .low_gate       (low_gate),
    .high_gate      (high_gate),
    .adjacency      (dp_cfg.adjacency),
    .majority_count (dp_cfg.majority_count),
    .nm_valid       (nm_valid),
    .nm_word        (nm_word)
  );

  logic [15:0] trig_count_major;
  logic [15:0] trig_count_high;

  trigger_output u_trigger_output (
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .datapath_clear   (datapath_clear),
    .clear_status     (cmd_clear_status),
    .scan_en          (scan_en),
    .out_phase        (out_phase),
    .nm_valid         (nm_valid),
    .nm_trig          (nm_word[121:120]),
    .trig_enable      (ctrl_cfg.trig_enable),
    .trig             (trig),
    .trig_count_major (trig_count_major),
    .trig_count_high  (trig_count_high)
  );

  // --------------------------------------------------------------
  // Ring buffers
  // --------------------------------------------------------------

  logic                                   bist_active;
  logic [15:0]                            timestamp;
  logic [ADDR_BITS:0]                     written_count;
  logic [ADDR_BITS-1:0]                   last_addr;
  logic                                   raw_written;
  logic                                   raw_write;
  logic [ADDR_BITS-1:0]                   raw_waddr;
  logic [RAW_MACROS-1:0][WORD_BITS-1:0]   raw_wdata;
  logic                                   patch_write;
  logic [ADDR_BITS-1:0]                   patch_waddr;
  logic [PATCH_MACROS-1:0][WORD_BITS-1:0] patch_wdata;

  buffer_writer u_buffer_writer (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .scan_en        (scan_en),
    .vec_valid      (vec_valid),
    .vec_gap        (vec_gap),
    .vec_data       (vec_data),
    .nm_valid       (nm_valid),
    .nm_word        (nm_word),
    .patch_hold     (ctrl_cfg.patch_hold),
    .bist_active    (bist_active),
    .timestamp      (timestamp),
    .written_count  (written_count),
    .last_addr      (last_addr),
    .raw_written    (raw_written),
    .raw_write      (raw_write),
    .raw_waddr      (raw_waddr),
    .raw_wdata      (raw_wdata),
    .patch_write    (patch_write),
    .patch_waddr    (patch_waddr),
    .patch_wdata    (patch_wdata)
  );

  logic                                 raw_read;
  logic [ADDR_BITS-1:0]                 raw_raddr;
  logic [RAW_MACROS-1:0][WORD_BITS-1:0] raw_rdata;
  logic                                 frame_active;
  logic [7:0]                           ro_byte;
  logic                                 ro_byte_valid;
  logic [15:0]                          accept_count;
  logic [15:0]                          accept_dropped;

  raw_readout u_raw_readout (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .clear_status   (cmd_clear_status),
    .scan_en        (scan_en),
    .out_phase      (out_phase),
    .accept         (accept),
    .lookback       (ctrl_cfg.lookback),
    .chip_id        (ctrl_cfg.chip_id),
    .timestamp      (timestamp),
    .written_count  (written_count),
    .last_addr      (last_addr),
    .raw_written    (raw_written),
    .bist_active    (bist_active),
    .raw_read       (raw_read),
    .raw_raddr      (raw_raddr),
    .raw_rdata      (raw_rdata),
    .ro_data        (ro_byte),
    .ro_valid       (ro_byte_valid),
    .frame_active   (frame_active),
    .accept_count   (accept_count),
    .accept_dropped (accept_dropped)
  );

  // --------------------------------------------------------------
  // Memories and BIST
  // --------------------------------------------------------------

  bist_port_t [MACROS-1:0]                bist_port;
  logic [MACROS-1:0][WORD_BITS-1:0]       mem_a_q;
  logic [MACROS-1:0][WORD_BITS-1:0]       mem_b_q;
  logic                                   bist_done;
  logic                                   bist_refused;
  logic [2*MACROS-1:0]                    bist_fail;
  logic [15:0]                            bist_cycles;
  logic                                   patch_hold;
  logic                                   patch_read;

  // Ring readback reads port B only while patch writes are held, so
  // port B never meets a port A write on the same address. BIST owns
  // the ports, and the edges around its enable, while it is active.
  // The word is read once a load, two cycles after the copy, when the
  // last write issued before the hold is done, and b_q holds it for
  // the snapshot two cycles later.
  assign patch_hold = ctrl_cfg.patch_hold & ~bist_active;
  assign patch_read = patch_hold & readback_enable;

  // Whether this load's readback read was made. A load whose read slot
  // fell while BIST still held the ports (a datapath reset that aborts
  // a run) did not read, and b_q holds a BIST word from another
  // address, so its snapshot shows zero.
  logic readback_taken;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      readback_taken <= 1'b0;
    end else if (readback_enable) begin
      readback_taken <= patch_read;
    end
  end

  for (genvar m = 0; m < RAW_MACROS; m++) begin : raw_mem
    sram_2p_512x32 u_sram (
      .clk       (clk),
      .clk_rst_n (clk_rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .a_write   (raw_write),
      .a_addr    (raw_waddr),
      .a_data    (raw_wdata[m]),
      .b_read    (raw_read),
      .b_addr    (raw_raddr),
      .bist      (bist_port[m]),
      .a_q       (mem_a_q[m]),
      .b_q       (mem_b_q[m])
    );
    assign raw_rdata[m] = mem_b_q[m];
  end

  for (genvar m = 0; m < PATCH_MACROS; m++) begin : patch_mem
    sram_2p_512x32 u_sram (
      .clk       (clk),
      .clk_rst_n (clk_rst_n),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .a_write   (patch_write),
      .a_addr    (patch_waddr),
      .a_data    (patch_wdata[m]),
      .b_read    (patch_read),
      .b_addr    (ctrl_cfg.readback_addr),
      .bist      (bist_port[RAW_MACROS+m]),
      .a_q       (mem_a_q[RAW_MACROS+m]),
      .b_q       (mem_b_q[RAW_MACROS+m])
    );
  end

  memory_bist u_memory_bist (
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .datapath_clear (datapath_clear),
    .clear_status   (cmd_clear_status),
    .scan_en        (scan_en),
    .start          (cmd_bist_start),
    .frame_active   (frame_active),
    .link_busy      (link_busy),
    .bist_port      (bist_port),
    .a_q            (mem_a_q),
    .b_q            (mem_b_q),
    .active         (bist_active),
    .done           (bist_done),
    .refused        (bist_refused),
    .fail           (bist_fail),
    .cycles         (bist_cycles)
  );

  // --------------------------------------------------------------
  // Status to the ring
  // --------------------------------------------------------------

  logic        fifo_overflow;
  logic [15:0] dropped_seen;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dropped_seen <= 16'd0;
    end else begin
      dropped_seen <= dropped_vectors;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fifo_overflow <= 1'b0;
    end else if (dropped_vectors != dropped_seen && !link_clear) begin
      fifo_overflow <= 1'b1;
    end else if (cmd_clear_status) begin
      fifo_overflow <= 1'b0;
    end
  end

  assign status.patch_word       = (patch_hold && readback_taken) ? mem_b_q[MACROS-1:RAW_MACROS] : '0;
  assign status.trig_count_high  = trig_count_high;
  assign status.trig_count_major = trig_count_major;
  assign status.accept_dropped   = accept_dropped;
  assign status.accept_count     = accept_count;
  assign status.dropped_vectors  = dropped_vectors;
  assign status.written_count    = written_count;
  assign status.timestamp        = timestamp;
  assign status.bist_cycles      = bist_cycles;
  assign status.bist_fail        = bist_fail;
  assign status.bist_done        = bist_done;
  assign status.bist_running     = bist_active;
  assign status.bist_refused     = bist_refused;
  assign status.fifo_overflow    = fifo_overflow;

  // --------------------------------------------------------------
  // Readout and scan outputs
  // --------------------------------------------------------------

  // Scan chains are stitched after placement; their outputs reach
  // ro_data through these muxes, tied low until then.
  logic [7:0] scan_out;

  assign scan_out = 8'h00;

  test_output_mux u_test_output_mux (
    .test_mode  (test_mode),
    .func_data  (ro_byte),
    .scan_data  (scan_out),
    .pad_data   (ro_data)
  );

  assign ro_valid = ro_byte_valid;

endmodule
