// Bank crossbar and flush control (T6)

module sfw_xbar
  import sfw_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic [ENTRIES-1:0]                      drain_valid,
  input  logic [ENTRIES-1:0][1:0]                 drain_bank,
  input  logic [ENTRIES-1:0][MAP_OFFSET_BITS-1:0] drain_offset,
  input  logic [ENTRIES-1:0][WORD_BITS-1:0]       drain_data,
  input  logic [WORD_ADDR_BITS-1:0]               drain_base,
  input  logic                                    drain_op,
  output logic [ENTRIES-1:0]                      drain_taken,
  output logic [BANKS-1:0]                        bank_credit,
  output logic [BANKS-1:0]                        bank_send,
  output logic [BANKS-1:0]                        upd_valid,
  output logic [BANKS-1:0][UPD_ADDR_BITS-1:0]     upd_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]         upd_data,
  output logic [BANKS-1:0]                        upd_op,
  input  logic [BANKS-1:0]                        upd_credit,
  output logic                                    ctl_flush,
  input  logic [BANKS-1:0]                        ctl_flush_done,
  input  logic                                    flush_request,
  output logic                                    flush_idle,
  input  logic                                    tables_empty,
  input  logic                                    writeback_idle,
  output logic                                    req_flush_done
);

  localparam int CREDIT_BITS = $clog2(BANK_CREDITS + 1);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_WAIT_EMPTY,
    FLUSH_WAIT_DONE
  } flush_state_t;

  logic [BANKS-1:0]                    credit_in_q;
  logic [CREDIT_BITS-1:0]              credit_count_q [BANKS];
  logic [BANKS-1:0]                    upd_valid_q;
  logic [BANKS-1:0][UPD_ADDR_BITS-1:0] upd_addr_q;
  logic [BANKS-1:0][WORD_BITS-1:0]     upd_data_q;
  logic [BANKS-1:0]                    upd_op_q;

  logic [BANKS-1:0][ENTRIES-1:0]       pick;
  logic [BANKS-1:0]                    send;
  logic [WORD_ADDR_BITS-1:0]           word_address [BANKS];
  logic [WORD_BITS-1:0]                word_data [BANKS];

  flush_state_t                        flush_state_q;
  logic [BANKS-1:0]                    done_in_q;
  logic [BANKS-1:0]                    done_seen_q;
  logic                                ctl_flush_q;
  logic                                req_flush_done_q;

  logic [WORD_ADDR_BITS-MAP_OFFSET_BITS-1:0] base_high_carry;

  // Prepare the upper base bits for a carry out of the offset add
  assign base_high_carry = drain_base[WORD_ADDR_BITS-1:MAP_OFFSET_BITS] + 1'b1;

  // Pick the first entry for each bank that holds a credit
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [ENTRIES-1:0]          waiting;
    logic [MAP_OFFSET_BITS-1:0]  offset;
    logic [MAP_OFFSET_BITS:0]    low_sum;
    logic                        credit_ok;

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        waiting[entry] = drain_valid[entry] & (drain_bank[entry] == 2'(b));
        pick[b][entry] = waiting[entry] & !seen;
        seen = seen | waiting[entry];
      end
    end

    // A credit that arrives this cycle can be spent at once
    assign credit_ok = (credit_count_q[b] != '0) | credit_in_q[b];
    assign send[b] = (|waiting) & credit_ok;
    assign bank_credit[b] = credit_ok;

    // Select the entry and add the map base
    always_comb begin
      offset = '0;
      word_data[b] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (pick[b][entry]) begin
          offset = offset | drain_offset[entry];
          word_data[b] = word_data[b] | drain_data[entry];
        end
      end
    end

    // Add the offset to the low base bits and carry into the high ones
    assign low_sum = {1'b0, drain_base[MAP_OFFSET_BITS-1:0]} + {1'b0, offset};
    assign word_address[b] = {low_sum[MAP_OFFSET_BITS] ? base_high_carry : drain_base[WORD_ADDR_BITS-1:MAP_OFFSET_BITS],
                              low_sum[MAP_OFFSET_BITS-1:0]};
  end

  assign bank_send = send;

  always_comb begin
    drain_taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (send[b]) begin
        drain_taken = drain_taken | pick[b];
      end
    end
  end

  // Count credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in_q <= '0;
      upd_valid_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        credit_count_q[b] <= '0;
      end
    end else begin
      credit_in_q <= upd_credit;
      upd_valid_q <= send;
      for (int b = 0; b < BANKS; b++) begin
        credit_count_q[b] <= credit_count_q[b] + CREDIT_BITS'(credit_in_q[b]) - CREDIT_BITS'(send[b]);
      end
    end
  end

  // Drive the update registers
  // Line bits 1:0 are dropped because the bank number implies them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (send[b]) begin
        upd_addr_q[b] <= {word_address[b][WORD_ADDR_BITS-1:9], word_address[b][8:5], word_address[b][2:0]};
        upd_data_q[b] <= word_data[b];
        upd_op_q[b] <= drain_op;
      end
    end
  end

  assign upd_valid = upd_valid_q;
  assign upd_addr = upd_addr_q;
  assign upd_data = upd_data_q;
  assign upd_op = upd_op_q;

  // Run the flush
  // ctl_flush waits for the last update to have left the update registers.
  // req_flush_done then waits for every bank and for the write-back path.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_state_q <= FLUSH_IDLE;
      done_in_q <= '0;
      done_seen_q <= '0;
      ctl_flush_q <= 1'b0;
      req_flush_done_q <= 1'b0;
    end else begin
      done_in_q <= ctl_flush_done;
      ctl_flush_q <= 1'b0;
      req_flush_done_q <= 1'b0;
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (flush_request) begin
            flush_state_q <= FLUSH_WAIT_EMPTY;
          end
        end
        FLUSH_WAIT_EMPTY: begin
          if (tables_empty && upd_valid_q == '0) begin
            ctl_flush_q <= 1'b1;
            done_seen_q <= '0;
            flush_state_q <= FLUSH_WAIT_DONE;
          end
        end
        FLUSH_WAIT_DONE: begin
          done_seen_q <= done_seen_q | done_in_q;
          if (done_seen_q == '1 && writeback_idle) begin
            req_flush_done_q <= 1'b1;
            flush_state_q <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state_q <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_idle = flush_state_q == FLUSH_IDLE;
  assign ctl_flush = ctl_flush_q;
  assign req_flush_done = req_flush_done_q;

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check credits and the bank hash
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (credit_count_q[b] <= CREDIT_BITS'(BANK_CREDITS))
          else $error("xbar: bank %0d holds more than %0d credits", b, BANK_CREDITS);
        assert (!(send[b] && credit_count_q[b] == '0 && !credit_in_q[b]))
          else $error("xbar: update sent to bank %0d without a credit", b);
        assert (!send[b] || bank_of(word_address[b][WORD_ADDR_BITS-1:3]) == 2'(b))
          else $error("xbar: update for bank %0d carries another bank's line", b);
      end
    end
  end

endmodule
