// Almond-SFW top level

module almond_sfw
  import sfw_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [BEAT_BITS-1:0]       req_data,
  output logic                       req_flush_done,
  output logic                       l2_valid,
  input  logic                       l2_ready,
  output logic [LINE_ADDR_BITS-1:0]  l2_addr,
  output logic                       l2_half,
  output logic                       l2_op,
  output logic [L2_WORDS-1:0]        l2_word_en,
  output logic [L2_DATA_BITS-1:0]    l2_data,
  input  logic                       scan_en,
  // The top's own chains are stitched after the floorplan, so their inputs are unread here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int TABLE_ENTRIES = 16;

  // ---------------------------------------------------------------------------
  // Reset stages

  // Stage 1 also resets the banks, whose own second stage matches stage 2 here.
  logic reset_stage1_n;
  logic reset_stage2_n;

  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    reset_stage2_n <= reset_stage1_n;
  end

  // ---------------------------------------------------------------------------
  // Bank status

  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_stage2_n) begin
      bank_ready_q <= '0;
    end else begin
      bank_ready_q <= bank_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Request path

  logic                                   ready_q;
  logic                                   advance;
  logic                                   ingress_valid;
  logic [BEAT_BITS-1:0]                   ingress_data;
  logic                                   flush_done;

  logic                                   table_valid;
  logic                                   table_flush;
  logic [1:0]                             table_beat;
  logic [MIP_BITS-1:0]                    table_min_lod;
  logic [LANES*LANE_BITS-1:0]             table_lanes;
  descriptor_t                            table_descriptor;

  logic                                   decode_valid;
  logic                                   decode_flush;
  logic [1:0]                             decode_beat;
  logic [WORD_ADDR_BITS-1:0]              decode_base;
  logic                                   decode_op;
  logic [LANES-1:0]                       decode_keep;
  logic [LANES-1:0][MAP_OFFSET_BITS-1:0]  decode_offset;
  logic [LANES-1:0][2:0]                  decode_byte;
  logic [LANES-1:0][MIP_BITS-1:0]         decode_mip;

  logic [TABLE_ENTRIES-1:0]                       drain_valid;
  logic [TABLE_ENTRIES-1:0][1:0]                  drain_bank;
  logic [TABLE_ENTRIES-1:0][MAP_OFFSET_BITS-1:0]  drain_offset;
  logic [TABLE_ENTRIES-1:0][WORD_BITS-1:0]        drain_data;
  logic [WORD_ADDR_BITS-1:0]                      drain_base;
  logic                                           drain_op;
  logic [TABLE_ENTRIES-1:0]                       drain_taken;
  logic [BANKS-1:0]                               bank_credit;
  logic [BANKS-1:0]                               bank_send;
  logic                                           flush_idle;
  logic                                           flush_request;
  logic                                           tables_empty;

  // No beat is taken on an edge at which any reset stage is low.
  assign req_ready = ready_q & rst_n & reset_stage1_n & reset_stage2_n;

  sfw_ingress u_ingress (
    .clk         (clk),
    .reset_n     (reset_stage2_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .banks_ready (&bank_ready_q),
    .flush_done  (flush_done),
    .advance     (advance),
    .ready_q     (ready_q),
    .beat_valid  (ingress_valid),
    .beat_data   (ingress_data)
  );

  sfw_desc_table u_desc_table (
    .clk            (clk),
    .reset_n        (reset_stage2_n),
    .advance        (advance),
    .beat_valid     (ingress_valid),
    .beat_data      (ingress_data),
    .out_valid      (table_valid),
    .out_flush      (table_flush),
    .out_beat       (table_beat),
    .out_min_lod    (table_min_lod),
    .out_lanes      (table_lanes),
    .out_descriptor (table_descriptor)
  );

  sfw_decode u_decode (
    .clk           (clk),
    .reset_n       (reset_stage2_n),
    .advance       (advance),
    .in_valid      (table_valid),
    .in_flush      (table_flush),
    .in_beat       (table_beat),
    .in_min_lod    (table_min_lod),
    .in_lanes      (table_lanes),
    .in_descriptor (table_descriptor),
    .out_valid     (decode_valid),
    .out_flush     (decode_flush),
    .out_beat      (decode_beat),
    .out_base      (decode_base),
    .out_op        (decode_op),
    .out_keep      (decode_keep),
    .out_offset    (decode_offset),
    .out_byte      (decode_byte),
    .out_mip       (decode_mip)
  );

  sfw_coalesce #(
    .ENTRIES (TABLE_ENTRIES)
  ) u_coalesce (
    .clk           (clk),
    .reset_n       (reset_stage2_n),
    .advance       (advance),
    .in_valid      (decode_valid),
    .in_flush      (decode_flush),
    .in_beat       (decode_beat),
    .in_base       (decode_base),
    .in_op         (decode_op),
    .in_keep       (decode_keep),
    .in_offset     (decode_offset),
    .in_byte       (decode_byte),
    .in_mip        (decode_mip),
    .drain_valid   (drain_valid),
    .drain_bank    (drain_bank),
    .drain_offset  (drain_offset),
    .drain_data    (drain_data),
    .drain_base    (drain_base),
    .drain_op      (drain_op),
    .drain_taken   (drain_taken),
    .bank_credit   (bank_credit),
    .bank_send     (bank_send),
    .flush_idle    (flush_idle),
    .flush_request (flush_request),
    .tables_empty  (tables_empty)
  );

  // ---------------------------------------------------------------------------
  // Crossbar and banks

  logic [BANKS-1:0]                     upd_valid;
  logic [BANKS-1:0][UPD_ADDR_BITS-1:0]  upd_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      upd_data;
  logic [BANKS-1:0]                     upd_op;
  logic [BANKS-1:0]                     upd_credit;
  logic                                 ctl_flush;
  logic [BANKS-1:0]                     ctl_flush_done;

  logic [BANKS-1:0]                     evc_valid;
  logic [BANKS-1:0]                     evc_ready;
  logic [BANKS-1:0][EVC_ADDR_BITS-1:0]  evc_addr;
  logic [BANKS-1:0][2:0]                evc_word;
  logic [BANKS-1:0][WORD_BITS-1:0]      evc_data;
  logic [BANKS-1:0]                     evc_word_en;
  logic [BANKS-1:0]                     evc_op;

  logic                                 wbq_idle;
  logic                                 l2_idle;

  sfw_xbar #(
    .ENTRIES (TABLE_ENTRIES)
  ) u_xbar (
    .clk            (clk),
    .reset_n        (reset_stage2_n),
    .drain_valid    (drain_valid),
    .drain_bank     (drain_bank),
    .drain_offset   (drain_offset),
    .drain_data     (drain_data),
    .drain_base     (drain_base),
    .drain_op       (drain_op),
    .drain_taken    (drain_taken),
    .bank_credit    (bank_credit),
    .bank_send      (bank_send),
    .upd_valid      (upd_valid),
    .upd_addr       (upd_addr),
    .upd_data       (upd_data),
    .upd_op         (upd_op),
    .upd_credit     (upd_credit),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done),
    .flush_request  (flush_request),
    .flush_idle     (flush_idle),
    .tables_empty   (tables_empty),
    .writeback_idle (wbq_idle & l2_idle),
    .req_flush_done (flush_done)
  );

  assign req_flush_done = flush_done;

  sfw_bank u_bank0 (
    .clk            (clk),
    .rst_n          (reset_stage1_n),
    .upd_valid      (upd_valid[0]),
    .upd_addr       (upd_addr[0]),
    .upd_data       (upd_data[0]),
    .upd_op         (upd_op[0]),
    .upd_credit     (upd_credit[0]),
    .evc_valid      (evc_valid[0]),
    .evc_ready      (evc_ready[0]),
    .evc_addr       (evc_addr[0]),
    .evc_word       (evc_word[0]),
    .evc_data       (evc_data[0]),
    .evc_word_en    (evc_word_en[0]),
    .evc_op         (evc_op[0]),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done[0]),
    .ctl_ready      (bank_ready[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS +: SCAN_BANK_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS +: SCAN_BANK_CHAINS])
  );

  sfw_bank u_bank1 (
    .clk            (clk),
    .rst_n          (reset_stage1_n),
    .upd_valid      (upd_valid[1]),
    .upd_addr       (upd_addr[1]),
    .upd_data       (upd_data[1]),
    .upd_op         (upd_op[1]),
    .upd_credit     (upd_credit[1]),
    .evc_valid      (evc_valid[1]),
    .evc_ready      (evc_ready[1]),
    .evc_addr       (evc_addr[1]),
    .evc_word       (evc_word[1]),
    .evc_data       (evc_data[1]),
    .evc_word_en    (evc_word_en[1]),
    .evc_op         (evc_op[1]),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done[1]),
    .ctl_ready      (bank_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS])
  );

  sfw_bank u_bank2 (
    .clk            (clk),
    .rst_n          (reset_stage1_n),
    .upd_valid      (upd_valid[2]),
    .upd_addr       (upd_addr[2]),
    .upd_data       (upd_data[2]),
    .upd_op         (upd_op[2]),
    .upd_credit     (upd_credit[2]),
    .evc_valid      (evc_valid[2]),
    .evc_ready      (evc_ready[2]),
    .evc_addr       (evc_addr[2]),
    .evc_word       (evc_word[2]),
    .evc_data       (evc_data[2]),
    .evc_word_en    (evc_word_en[2]),
    .evc_op         (evc_op[2]),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done[2]),
    .ctl_ready      (bank_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 2*SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 2*SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS])
  );

  sfw_bank u_bank3 (
    .clk            (clk),
    .rst_n          (reset_stage1_n),
    .upd_valid      (upd_valid[3]),
    .upd_addr       (upd_addr[3]),
    .upd_data       (upd_data[3]),
    .upd_op         (upd_op[3]),
    .upd_credit     (upd_credit[3]),
    .evc_valid      (evc_valid[3]),
    .evc_ready      (evc_ready[3]),
    .evc_addr       (evc_addr[3]),
    .evc_word       (evc_word[3]),
    .evc_data       (evc_data[3]),
    .evc_word_en    (evc_word_en[3]),
    .evc_op         (evc_op[3]),
    .ctl_flush      (ctl_flush),
    .ctl_flush_done (ctl_flush_done[3]),
    .ctl_ready      (bank_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 3*SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 3*SCAN_BANK_CHAINS +: SCAN_BANK_CHAINS])
  );

  // Top chains are stitched after the floorplan
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // Write-back path

  logic                       read_credit;
  logic                       read_issue;
  logic                       read_valid;
  logic                       read_half;
  logic [LINE_ADDR_BITS-1:0]  read_line;
  logic                       read_op;
  logic [L2_WORDS-1:0]        read_enable;
  logic [L2_DATA_BITS-1:0]    read_low;
  logic [L2_DATA_BITS-1:0]    read_high;

  sfw_wbq u_wbq (
    .clk         (clk),
    .reset_n     (reset_stage2_n),
    .evc_valid   (evc_valid),
    .evc_ready   (evc_ready),
    .evc_addr    (evc_addr),
    .evc_word    (evc_word),
    .evc_data    (evc_data),
    .evc_word_en (evc_word_en),
    .evc_op      (evc_op),
    .read_credit (read_credit),
    .read_issue  (read_issue),
    .read_valid  (read_valid),
    .read_half   (read_half),
    .read_line   (read_line),
    .read_op     (read_op),
    .read_enable (read_enable),
    .read_low    (read_low),
    .read_high   (read_high),
    .idle        (wbq_idle)
  );

  sfw_l2_out u_l2_out (
    .clk         (clk),
    .reset_n     (reset_stage2_n),
    .read_issue  (read_issue),
    .read_valid  (read_valid),
    .read_half   (read_half),
    .read_line   (read_line),
    .read_op     (read_op),
    .read_enable (read_enable),
    .read_low    (read_low),
    .read_high   (read_high),
    .read_credit (read_credit),
    .idle        (l2_idle),
    .l2_valid    (l2_valid),
    .l2_ready    (l2_ready),
    .l2_addr     (l2_addr),
    .l2_half     (l2_half),
    .l2_op       (l2_op),
    .l2_word_en  (l2_word_en),
    .l2_data     (l2_data)
  );

endmodule
