// L2 write port (T8)

module sfw_l2_out
  import sfw_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       read_issue,
  input  logic                       read_valid,
  input  logic                       read_half,
  input  logic [LINE_ADDR_BITS-1:0]  read_line,
  input  logic                       read_op,
  input  logic [L2_WORDS-1:0]        read_enable,
  input  logic [L2_DATA_BITS-1:0]    read_low,
  input  logic [L2_DATA_BITS-1:0]    read_high,
  output logic                       read_credit,
  output logic                       idle,
  output logic                       l2_valid,
  input  logic                       l2_ready,
  output logic [LINE_ADDR_BITS-1:0]  l2_addr,
  output logic                       l2_half,
  output logic                       l2_op,
  output logic [L2_WORDS-1:0]        l2_word_en,
  output logic [L2_DATA_BITS-1:0]    l2_data
);

  // Half-lines between the queue read and L2 acceptance: the read register,
  // the output register and two skid entries. Four keep one half-line a cycle
  // going, because the acceptance reaches the count a cycle late.
  localparam int CREDITS = 4;
  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam int SKID_ENTRIES = 2;

  typedef struct packed {
    logic [LINE_ADDR_BITS-1:0] line;
    logic                      half;
    logic                      op;
    logic [L2_WORDS-1:0]       enable;
    logic [L2_DATA_BITS-1:0]   data;
  } half_line_t;

  logic                      held_valid_q;
  half_line_t                held_q;
  logic                      out_valid_q;
  half_line_t                out_q;
  logic [SKID_ENTRIES-1:0]   skid_valid_q;
  half_line_t                skid_q [SKID_ENTRIES];
  logic                      east_ready_q;
  logic                      accepted_q;
  logic [COUNT_BITS-1:0]     count_q;

  logic                      move;
  logic                      accept;
  logic                      out_free;
  logic                      out_valid_d;
  half_line_t                out_d;
  logic [SKID_ENTRIES-1:0]   skid_valid_d;
  half_line_t                skid_d [SKID_ENTRIES];
  logic [1:0]                east_count;

  // ---------------------------------------------------------------------------
  // Read register beside the queue

  // Send the held half-line east when the strip has room
  assign move = held_valid_q & east_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid_q <= 1'b0;
    end else if (read_valid) begin
      held_valid_q <= 1'b1;
    end else if (move) begin
      held_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      held_q.line <= read_line;
      held_q.half <= read_half;
      held_q.op <= read_op;
      held_q.enable <= read_enable;
      held_q.data <= read_half ? read_high : read_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid buffer in the east strip

  assign accept = out_valid_q & l2_ready;
  assign out_free = !out_valid_q | accept;

  // Refill the output register from the skid buffer first
  always_comb begin
    out_valid_d = out_valid_q & !accept;
    out_d = out_q;
    skid_valid_d = skid_valid_q;
    skid_d = skid_q;
    if (out_free && skid_valid_q[0]) begin
      out_valid_d = 1'b1;
      out_d = skid_q[0];
      skid_valid_d[0] = skid_valid_q[1];
      skid_d[0] = skid_q[1];
      skid_valid_d[1] = 1'b0;
    end
    if (move) begin
      if (out_free && !skid_valid_q[0]) begin
        out_valid_d = 1'b1;
        out_d = held_q;
      end else if (!skid_valid_d[0]) begin
        skid_valid_d[0] = 1'b1;
        skid_d[0] = held_q;
      end else begin
        skid_valid_d[1] = 1'b1;
        skid_d[1] = held_q;
      end
    end
  end

  assign east_count = 2'(out_valid_d) + 2'(skid_valid_d[0]) + 2'(skid_valid_d[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= '0;
      east_ready_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_d;
      skid_valid_q <= skid_valid_d;
      east_ready_q <= east_count < 2'd3;
      accepted_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    out_q <= out_d;
    skid_q <= skid_d;
  end

  assign l2_valid = out_valid_q;
  assign l2_addr = out_q.line;
  assign l2_half = out_q.half;
  assign l2_op = out_q.op;
  assign l2_word_en = out_q.enable;
  assign l2_data = out_q.data;

  // ---------------------------------------------------------------------------
  // Half-lines read and not yet taken by L2

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(read_issue) - COUNT_BITS'(accepted_q);
    end
  end

  assign read_credit = (count_q != COUNT_BITS'(CREDITS)) | accepted_q;
  assign idle = count_q == '0;

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that nothing is dropped on the way
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(read_valid && held_valid_q && !move))
        else $error("l2_out: read register overwritten");
      assert (!(move && skid_valid_q[1] && !out_free))
        else $error("l2_out: skid buffer overflow");
      assert (count_q <= COUNT_BITS'(CREDITS))
        else $error("l2_out: more half-lines in flight than credits");
    end
  end

endmodule
