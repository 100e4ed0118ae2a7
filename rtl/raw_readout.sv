// ==============================================================
// raw_readout.sv  Accept handling and raw window frame serializer
// ==============================================================

module raw_readout
  import ctc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 clk_rst_n,
  input  logic                                 datapath_clear,
  input  logic                                 clear_status,
  input  logic                                 scan_en,
  input  logic                                 out_phase,
  input  logic                                 accept,
  input  logic [LOOKBACK_BITS-1:0]             lookback,
  input  logic [7:0]                           chip_id,
  input  logic [15:0]                          timestamp,
  input  logic [COUNT_BITS-1:0]                written_count,
  input  logic [ADDR_BITS-1:0]                 last_addr,
  input  logic                                 raw_written,
  input  logic                                 bist_active,
  output logic                                 raw_read,
  output logic [ADDR_BITS-1:0]                 raw_raddr,
  input  logic [RAW_MACROS-1:0][WORD_BITS-1:0] raw_rdata,
  output logic [7:0]                           ro_data,
  output logic                                 ro_valid,
  output logic                                 frame_active,
  output logic [15:0]                          accept_count,
  output logic [15:0]                          accept_dropped
);

  localparam int          HEADER_BYTES = 4;
  localparam int          WORD_BYTES   = 8;
  localparam int          FRAME_BYTES  = HEADER_BYTES + WINDOW_WORDS * WORD_BYTES;   // 132
  localparam logic [7:0]  SYNC_BYTE    = 8'hA5;
  localparam logic [2:0]  WINDOW_AFTER = 3'(WINDOW_WORDS - WINDOW_BEFORE - 1);       // 7

  // ==============================================================
  // Accept
  // ==============================================================

  logic accept_sync;
  logic accept_last;
  logic accept_edge;

  sync_2ff u_accept_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (accept),
    .q     (accept_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      accept_last <= 1'b0;
    end else begin
      accept_last <= accept_sync;
    end
  end

  assign accept_edge = accept_sync & ~accept_last;

  // --------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------

  logic                     pending;
  logic                     running;
  logic [LOOKBACK_BITS-1:0] lookback_used;
  logic                     history_short;
  logic                     take_accept;
  logic                     refuse_accept;

  // A lookback above LOOKBACK_LAST would read words that port A has
  // already written again.
  assign lookback_used = (lookback > LOOKBACK_BITS'(LOOKBACK_LAST)) ? LOOKBACK_BITS'(LOOKBACK_LAST) : lookback;

  // The oldest window word lies lookback + 8 vectors behind the last
  // written one, so lookback + 9 vectors must have been written.
  assign history_short = written_count < (COUNT_BITS'(lookback_used) + COUNT_BITS'(WINDOW_BEFORE + 1));
  assign frame_active  = pending | running;
  assign take_accept   = accept_edge & ~frame_active & ~bist_active & ~datapath_clear & ~history_short;
  assign refuse_accept = accept_edge & ~take_accept;

  // --------------------------------------------------------------
  // Pending frame
  // --------------------------------------------------------------

  // written_count is at least 9 at admission and only a restart can
  // bring it below that while the frame waits.
  logic       restarted;
  logic [2:0] words_after;
  logic       window_written;
  logic       drop_pending;
  logic       start_frame;

  assign restarted      = written_count < COUNT_BITS'(WINDOW_BEFORE + 1);
  assign window_written = words_after == WINDOW_AFTER;
  assign drop_pending   = pending & (datapath_clear | bist_active | restarted);
  assign start_frame    = pending & ~drop_pending & window_written;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      words_after <= '0;
    end else if (take_accept) begin
      words_after <= (lookback_used >= LOOKBACK_BITS'(WINDOW_AFTER)) ? WINDOW_AFTER : lookback_used[2:0];
    end else if (pending && raw_written && !window_written) begin
      words_after <= words_after + 1'b1;
    end
  end

  logic [15:0] event_timestamp;
  logic        event_clk;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (take_accept),
    .test_enable (scan_en),
    .gclk        (event_clk)
  );

  always_ff @(posedge event_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      event_timestamp <= '0;
    end else begin
      event_timestamp <= timestamp - 16'd1 - 16'(lookback_used);
    end
  end

  // ==============================================================
  // Frame
  // ==============================================================

  // --------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------

  logic [7:0] launch_count;
  logic       launch;
  logic       last_launched;
  logic       word_boundary;

  assign launch        = running & out_phase;
  assign last_launched = launch_count == 8'(FRAME_BYTES);
  assign word_boundary = launch_count[2:0] == 3'(HEADER_BYTES);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pending <= 1'b0;
    end else if (take_accept) begin
      pending <= 1'b1;
    end else if (drop_pending || start_frame) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      running <= 1'b0;
    end else if (datapath_clear) begin
      running <= 1'b0;
    end else if (start_frame) begin
      running <= 1'b1;
    end else if (launch && last_launched) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      launch_count <= '0;
    end else if (start_frame) begin
      launch_count <= '0;
    end else if (launch && !last_launched) begin
      launch_count <= launch_count + 1'b1;
    end
  end

  // --------------------------------------------------------------
  // Window reads
  // --------------------------------------------------------------

  // A word is read three edges before the launch of its first byte,
  // on the edge after launch 8j+2, so b_q holds it at that launch.
  logic read_due;

  assign read_due = running & ~out_phase & (launch_count[2:0] == 3'(HEADER_BYTES - 1)) & (launch_count < 8'(FRAME_BYTES - 1));

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      raw_read <= 1'b0;
    end else begin
      raw_read <= read_due & ~datapath_clear;
    end
  end

  // The macros have no collision logic. Port B only reads words that
  // were written before the frame started, and with the lookback at
  // most LOOKBACK_LAST port A comes round to none of them before it is
  // read (on ctc_chip about 490 more writes away).
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      raw_raddr <= '0;
    end else if (take_accept) begin
      raw_raddr <= last_addr - ADDR_BITS'(lookback_used) - ADDR_BITS'(WINDOW_BEFORE);
    end else if (raw_read) begin
      raw_raddr <= raw_raddr + 1'b1;
    end
  end

  // --------------------------------------------------------------
  // Byte shifter
  // --------------------------------------------------------------

  logic [2*WORD_BITS-1:0] frame_word;
  logic                   frame_clk;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_frame | launch),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      frame_word <= '0;
    end else if (start_frame) begin
      frame_word <= {32'd0, event_timestamp, chip_id, SYNC_BYTE};
    end else if (word_boundary) begin
      frame_word <= {8'd0, raw_rdata[1], raw_rdata[0][31:8]};
    end else begin
      frame_word <= {8'd0, frame_word[2*WORD_BITS-1:8]};
    end
  end

  // --------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------

  // Loaded only on the edge at which ro_clk falls, so a datapath
  // reset also ends a frame on a launch edge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ro_valid <= 1'b0;
      ro_data  <= '0;
    end else if (out_phase) begin
      if (launch && !last_launched && !datapath_clear) begin
        ro_valid <= 1'b1;
        ro_data  <= word_boundary ? raw_rdata[0][7:0] : frame_word[7:0];
      end else begin
        ro_valid <= 1'b0;
        ro_data  <= '0;
      end
    end
  end

  // ==============================================================
  // Counters
  // ==============================================================

  // An accept can be refused in the cycle in which a pending frame
  // is dropped, so up to two drops are counted at once, one cycle
  // late to keep the admission compare off the adder.
  logic [1:0] drop_events;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      drop_events <= '0;
    end else begin
      drop_events <= {1'b0, refuse_accept} + {1'b0, drop_pending};
    end
  end

  logic count_clk;
  logic dropped_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear_status | start_frame),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (clear_status | (drop_events != 2'd0)),
    .test_enable (scan_en),
    .gclk        (dropped_clk)
  );

  always_ff @(posedge count_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      accept_count <= '0;
    end else if (clear_status) begin
      accept_count <= '0;
    end else begin
      accept_count <= accept_count + 1'b1;
    end
  end

  always_ff @(posedge dropped_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      accept_dropped <= '0;
    end else if (clear_status) begin
      accept_dropped <= '0;
    end else begin
      accept_dropped <= accept_dropped + {14'd0, drop_events};
    end
  end

endmodule
