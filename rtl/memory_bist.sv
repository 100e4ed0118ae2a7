// ==============================================================
// memory_bist.sv  March C- test of all six macros
// ==============================================================

module memory_bist
  import ctc_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_rst_n,
  input  logic                             datapath_clear,
  input  logic                             clear_status,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic                             frame_active,
  input  logic                             link_busy,
  output bist_port_t [MACROS-1:0]          bist_port,
  input  logic [MACROS-1:0][WORD_BITS-1:0] a_q,
  input  logic [MACROS-1:0][WORD_BITS-1:0] b_q,
  output logic                             active,
  output logic                             done,
  output logic                             refused,
  output logic [2*MACROS-1:0]              fail,
  output logic [15:0]                      cycles
);

  localparam int PAIRS = MACROS / 2;

  // --------------------------------------------------------------
  // March table
  // --------------------------------------------------------------

  // Elements 0 to 5 are March C- on background 0x00000000, 6 to 11
  // the same on 0x55555555, and 12 the bit-mask pass. Codes give the
  // even data bits in bit 0 and the odd ones in bit 1.
  localparam logic [3:0]           LAST_ELEMENT = 4'd12;
  localparam logic [ADDR_BITS-1:0] LAST_ADDR    = '1;
  localparam logic [1:0]           ALL_ZERO     = 2'b00;
  localparam logic [1:0]           EVEN_ONES    = 2'b01;
  localparam logic [1:0]           ODD_ONES     = 2'b10;
  localparam logic [1:0]           ALL_ONES     = 2'b11;

  typedef struct packed {
    logic       write;
    logic [1:0] pattern;
    logic [1:0] mask;
  } march_op_t;

  function automatic logic [1:0] last_op(input logic [3:0] element);
    logic [1:0] count;
    case (element)
      4'd0, 4'd5, 4'd6, 4'd11: count = 2'd0;
      4'd12:                   count = 2'd3;
      default:                 count = 2'd1;
    endcase
    return count;
  endfunction

  function automatic logic descending(input logic [3:0] element);
    return element == 4'd3 || element == 4'd4 || element == 4'd9 || element == 4'd10;
  endfunction

  function automatic march_op_t march_op(input logic [3:0] element, input logic [1:0] index);
    logic [1:0] background;
    logic [3:0] step;
    march_op_t  op;
    background = (element >= 4'd6) ? EVEN_ONES : ALL_ZERO;
    step       = (element >= 4'd6) ? element - 4'd6 : element;
    op.mask    = ALL_ONES;
    case (step)
      4'd0: begin
        op.write   = 1'b1;
        op.pattern = background;
      end
      4'd1, 4'd3: begin
        op.write   = index[0];
        op.pattern = index[0] ? ~background : background;
      end
      4'd2, 4'd4: begin
        op.write   = index[0];
        op.pattern = index[0] ? background : ~background;
      end
      4'd5: begin
        op.write   = 1'b0;
        op.pattern = background;
      end
      // Each bit is once held by the mask against differing data and
      // once written, and the reads check both.
      default: begin
        op.write = ~index[0];
        case (index)
          2'd0: begin
            op.pattern = ODD_ONES;
            op.mask    = EVEN_ONES;
          end
          2'd1: op.pattern = ALL_ZERO;
          2'd2: begin
            op.pattern = ALL_ONES;
            op.mask    = ODD_ONES;
          end
          default: op.pattern = ODD_ONES;
        endcase
      end
    endcase
    return op;
  endfunction

  // --------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------

  // Functional writes stop two edges after active rises, and BIST_EN
  // must not change next to an access on either side, so the macros
  // are idle on the edges on both sides of each change of the enable.
  // The enable falls two edges after the last access is issued, and
  // active one edge after the last fail flag update. An abort issues
  // no access from its first cycle on, so the enable falls a cycle
  // earlier in LEAVE to keep the same spacing, and active ends on the
  // abort's first edge. datapath_clear then holds the buffer writer
  // and the accept admission until the macros have seen the enable low
  // for a cycle.
  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  localparam logic [2:0] LEAVE_STEPS = 3'd4;

  state_t     state;
  logic [2:0] step;
  logic       aborting;
  logic       begin_run;
  logic       refuse;
  logic       last_access;
  logic       abort;

  assign begin_run   = start & (state == IDLE) & ~frame_active & ~link_busy & ~datapath_clear;
  assign refuse      = start & ~begin_run;
  assign abort       = datapath_clear & (state != IDLE);

  logic [3:0]           element;
  logic [1:0]           op_index;
  logic [ADDR_BITS-1:0] address;
  logic                 element_end;
  logic                 op_end;

  assign op_end      = op_index == last_op(element);
  assign element_end = op_end & (address == (descending(element) ? '0 : LAST_ADDR));
  assign last_access = element_end & (element == LAST_ELEMENT);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_run) begin
            state <= ENTER;
            step  <= '0;
          end
        end
        ENTER: begin
          step <= step + 1'b1;
          if (abort) begin
            state <= LEAVE;
            step  <= '0;
          end else if (step == 3'd2) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (abort || last_access) begin
            state <= LEAVE;
            step  <= '0;
          end
        end
        default: begin
          step <= step + 1'b1;
          if (step == LEAVE_STEPS) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      aborting <= 1'b0;
    end else if (begin_run) begin
      aborting <= 1'b0;
    end else if (abort) begin
      aborting <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      element  <= '0;
      op_index <= '0;
      address  <= '0;
    end else if (state != RUN) begin
      element  <= '0;
      op_index <= '0;
      address  <= '0;
    end else if (!op_end) begin
      op_index <= op_index + 1'b1;
    end else if (!element_end) begin
      op_index <= '0;
      address  <= descending(element) ? address - 1'b1 : address + 1'b1;
    end else begin
      op_index <= '0;
      element  <= element + 1'b1;
      address  <= descending(element + 4'd1) ? LAST_ADDR : '0;
    end
  end

  // --------------------------------------------------------------
  // Broadcast source
  // --------------------------------------------------------------

  march_op_t            op;
  logic                 issue_enable;
  logic                 issue_write;
  logic                 issue_read;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [1:0]           issue_pattern;
  logic [1:0]           issue_mask;
  logic                 issue_clear;

  assign op = march_op(element, op_index);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      issue_enable <= 1'b0;
    end else if (state == ENTER) begin
      issue_enable <= 1'b1;
    end else if (state == LEAVE && (step == 3'd1 || aborting)) begin
      issue_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      issue_write   <= 1'b0;
      issue_read    <= 1'b0;
      issue_addr    <= '0;
      issue_pattern <= '0;
      issue_mask    <= '1;
      issue_clear   <= 1'b0;
    end else begin
      issue_write   <= (state == RUN) & ~abort & op.write;
      issue_read    <= (state == RUN) & ~abort & ~op.write;
      issue_addr    <= address;
      issue_pattern <= op.pattern;
      issue_mask    <= op.mask;
      issue_clear   <= begin_run | datapath_clear;
    end
  end

  // --------------------------------------------------------------
  // Macro pairs
  // --------------------------------------------------------------

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    bist_pair u_pair (
      .clk       (clk),
      .clk_rst_n (clk_rst_n),
      .scan_en   (scan_en),
      .enable    (issue_enable),
      .write     (issue_write),
      .read      (issue_read),
      .addr      (issue_addr),
      .pattern   (issue_pattern),
      .mask      (issue_mask),
      .clear     (issue_clear),
      .bist_port (bist_port[2*p+1:2*p]),
      .a_q       (a_q[2*p+1:2*p]),
      .b_q       (b_q[2*p+1:2*p]),
      .fail      (fail[4*p+3:4*p])
    );
  end

  // --------------------------------------------------------------
  // Status
  // --------------------------------------------------------------

  // The last compare writes its fail flag on the fourth edge after
  // the last access leaves this block, one edge before done is set.
  logic finish;

  assign finish = (state == LEAVE) & (step == LEAVE_STEPS);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      active <= 1'b0;
    end else if (begin_run) begin
      active <= 1'b1;
    end else if (abort || finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      done <= 1'b0;
    end else if (begin_run || datapath_clear) begin
      done <= 1'b0;
    end else if (finish && !aborting) begin
      done <= 1'b1;
    end
  end

  logic cycles_clk;

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (begin_run | datapath_clear | (active & ~aborting)),
    .test_enable (scan_en),
    .gclk        (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      cycles <= '0;
    end else if (begin_run || datapath_clear) begin
      cycles <= '0;
    end else begin
      cycles <= cycles + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (clear_status) begin
      refused <= 1'b0;
    end
  end

endmodule
