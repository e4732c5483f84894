// Almond-SFW bank partition

module sfw_bank
  import sfw_pkg::*;
#(
  parameter int WAYS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        upd_valid,
  input  logic [UPD_ADDR_BITS-1:0]    upd_addr,
  input  logic [WORD_BITS-1:0]        upd_data,
  input  logic                        upd_op,
  output logic                        upd_credit,

  output logic                        evc_valid,
  input  logic                        evc_ready,
  output logic [EVC_ADDR_BITS-1:0]    evc_addr,
  output logic [2:0]                  evc_word,
  output logic [WORD_BITS-1:0]        evc_data,
  output logic                        evc_word_en,
  output logic                        evc_op,

  input  logic                        ctl_flush,
  output logic                        ctl_flush_done,
  output logic                        ctl_ready,

  // Scan is stitched after the floorplan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [SCAN_BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_BANK_CHAINS-1:0] scan_out
);

  localparam int ENTRIES = 6;
  localparam int ROW_BITS = SET_BITS + 3;

  // Second reset stage
  logic reset_stage2_n;

  always_ff @(posedge clk) begin
    reset_stage2_n <= rst_n;
  end

  // B0 port register, with the set also decoded to shorten the B1 tag read
  logic                 b0_valid_q;
  logic [TAG_BITS-1:0]  b0_tag_q;
  logic [SET_BITS-1:0]  b0_set_q;
  logic [SETS-1:0]      b0_set_select_q;
  logic [2:0]           b0_word_q;
  logic [WORD_BITS-1:0] b0_data_q;
  logic                 b0_op_q;
  logic                 flush_request_q;

  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      b0_valid_q <= 1'b0;
      flush_request_q <= 1'b0;
    end else begin
      b0_valid_q <= upd_valid;
      flush_request_q <= ctl_flush;
    end
  end

  always_ff @(posedge clk) begin
    b0_tag_q <= upd_addr[UPD_ADDR_BITS-1 -: TAG_BITS];
    b0_set_q <= upd_addr[3 +: SET_BITS];
    b0_set_select_q <= SETS'(1) << upd_addr[3 +: SET_BITS];
    b0_word_q <= upd_addr[2:0];
    b0_data_q <= upd_data;
    b0_op_q <= upd_op;
  end

  // B1 lookup
  logic [WAYS-1:0]           way_select;
  logic                      word_written;
  logic                      victim_take;
  logic                      victim_word_written;
  logic [2:0]                victim_first_word;
  logic                      alloc_valid;
  logic [WAYS-1:0]           alloc_way;
  logic [SET_BITS-1:0]       alloc_set;
  logic [TAG_BITS-1:0]       alloc_tag;
  logic                      alloc_op;
  logic [WORDS_PER_LINE-1:0] alloc_written;
  logic                      evict_full;
  logic                      evict_idle;
  logic                      merge_busy;
  logic                      pipe_empty;

  assign pipe_empty = !b0_valid_q & !merge_busy;

  sfw_bank_tags #(
    .WAYS (WAYS)
  ) u_tags (
    .clk                 (clk),
    .rst_n               (reset_stage2_n),
    .b0_valid            (b0_valid_q),
    .b0_tag              (b0_tag_q),
    .b0_set              (b0_set_q),
    .b0_set_select       (b0_set_select_q),
    .b0_word             (b0_word_q),
    .b0_op               (b0_op_q),
    .way_select          (way_select),
    .word_written        (word_written),
    .victim_take         (victim_take),
    .victim_word_written (victim_word_written),
    .victim_first_word   (victim_first_word),
    .alloc_valid         (alloc_valid),
    .alloc_way           (alloc_way),
    .alloc_set           (alloc_set),
    .alloc_tag           (alloc_tag),
    .alloc_op            (alloc_op),
    .alloc_written       (alloc_written),
    .evict_full          (evict_full),
    .evict_idle          (evict_idle),
    .pipe_empty          (pipe_empty),
    .flush_request       (flush_request_q),
    .flush_done_q        (ctl_flush_done),
    .ready_q             (ctl_ready)
  );

  // B2 to B7 data path
  logic                           mark_capture;
  logic [ENTRIES-1:0]             mark_entry;
  logic [2:0]                     mark_word;
  logic [WAYS-1:0]                update_read;
  logic [ROW_BITS-1:0]            update_address;
  logic [WAYS-1:0][WORD_BITS-1:0] read_data;
  logic [WAYS-1:0]                write_enable;
  logic [ROW_BITS-1:0]            write_address;
  logic [WORD_BITS-1:0]           write_data;
  logic                           capture_valid;
  logic [ENTRIES-1:0]             capture_entry;
  logic [2:0]                     capture_word;
  logic [WORD_BITS-1:0]           capture_data;

  sfw_bank_merge #(
    .WAYS    (WAYS),
    .ENTRIES (ENTRIES)
  ) u_merge (
    .clk              (clk),
    .rst_n            (reset_stage2_n),
    .b0_valid         (b0_valid_q),
    .b0_way           (way_select),
    .b0_set           (b0_set_q),
    .b0_word          (b0_word_q),
    .b0_data          (b0_data_q),
    .b0_op            (b0_op_q),
    .b0_written       (word_written),
    .b0_capture       (mark_capture),
    .b0_capture_entry (mark_entry),
    .b0_read_word     (mark_word),
    .read_enable      (update_read),
    .read_address     (update_address),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .capture_valid    (capture_valid),
    .capture_entry    (capture_entry),
    .capture_word     (capture_word),
    .capture_data     (capture_data),
    .busy             (merge_busy)
  );

  // Eviction entries and credits
  logic [WAYS-1:0]               drain_enable;
  logic [WAYS-1:0][ROW_BITS-1:0] drain_address;

  sfw_bank_evict #(
    .WAYS    (WAYS),
    .ENTRIES (ENTRIES)
  ) u_evict (
    .clk                 (clk),
    .rst_n               (reset_stage2_n),
    .b0_valid            (b0_valid_q),
    .b0_set              (b0_set_q),
    .b0_word             (b0_word_q),
    .way_select          (way_select),
    .word_written        (word_written),
    .victim_take         (victim_take),
    .victim_word_written (victim_word_written),
    .victim_first_word   (victim_first_word),
    .mark_capture        (mark_capture),
    .mark_entry          (mark_entry),
    .mark_word           (mark_word),
    .alloc_valid         (alloc_valid),
    .alloc_way           (alloc_way),
    .alloc_set           (alloc_set),
    .alloc_tag           (alloc_tag),
    .alloc_op            (alloc_op),
    .alloc_written       (alloc_written),
    .capture_valid       (capture_valid),
    .capture_entry       (capture_entry),
    .capture_word        (capture_word),
    .capture_data        (capture_data),
    .update_read         (update_read),
    .drain_enable        (drain_enable),
    .drain_address       (drain_address),
    .read_data           (read_data),
    .evc_valid           (evc_valid),
    .evc_ready           (evc_ready),
    .evc_addr            (evc_addr),
    .evc_word            (evc_word),
    .evc_data            (evc_data),
    .evc_op              (evc_op),
    .ready               (ctl_ready),
    .credit_q            (upd_credit),
    .full                (evict_full),
    .idle                (evict_idle)
  );

  // Data register file per way
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [ROW_BITS-1:0] read_address;

    assign read_address = update_read[way] ? update_address : drain_address[way];

    sfw_regfile_128x64 u_data (
      .clk           (clk),
      .read_enable   (update_read[way] | drain_enable[way]),
      .read_address  (read_address),
      .read_data     (read_data[way]),
      .write_enable  (write_enable[way]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // Word enables stay high until the written bits drive them
  assign evc_word_en = 1'b1;
  assign scan_out = '0;

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that every update is written exactly six edges after the pins
  always_ff @(posedge clk) begin
    if (checks_armed && reset_stage2_n && $past(reset_stage2_n, 1) && $past(reset_stage2_n, 2) && $past(reset_stage2_n, 3)
        && $past(reset_stage2_n, 4) && $past(reset_stage2_n, 5)) begin
      assert ((|write_enable) == $past(upd_valid, 5))
        else $error("sfw_bank: macro write is not six edges after the update was on the pins");
      assert (!$past(upd_valid, 5) || write_address == $past(upd_addr[ROW_BITS-1:0], 5))
        else $error("sfw_bank: macro write address differs from the update six edges earlier");
    end
  end

endmodule
