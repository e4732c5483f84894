// Lane decode (T2, T3)

module sfw_decode
  import sfw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   advance,
  input  logic                                   in_valid,
  input  logic                                   in_flush,
  input  logic [1:0]                             in_beat,
  input  logic [MIP_BITS-1:0]                    in_min_lod,
  input  logic [LANES*LANE_BITS-1:0]             in_lanes,
  // The reserved descriptor bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  descriptor_t                            in_descriptor,
  // verilator lint_on UNUSEDSIGNAL
  output logic                                   out_valid,
  output logic                                   out_flush,
  output logic [1:0]                             out_beat,
  output logic [WORD_ADDR_BITS-1:0]              out_base,
  output logic                                   out_op,
  output logic [LANES-1:0]                       out_keep,
  output logic [LANES-1:0][MAP_OFFSET_BITS-1:0]  out_offset,
  output logic [LANES-1:0][2:0]                  out_byte,
  output logic [LANES-1:0][MIP_BITS-1:0]         out_mip
);

  // The region shift runs on the T1 outputs, so T2 holds cells, not texels.
  // The cell index is cell_y * pitch + cell_x, kept to 27 bits. The product
  // is split by pitch byte: T2 forms both partial products, T3 adds them.
  localparam int CELL_BITS = COORD_BITS + 1;
  localparam int PRODUCT_BITS = COORD_BITS + 8;
  localparam int HIGH_PRODUCT_BITS = CELL_INDEX_BITS - 8;

  // T2 registers
  logic                        t2_valid_q;
  logic                        t2_flush_q;
  logic [1:0]                  t2_beat_q;
  logic [MIP_BITS-1:0]         t2_min_lod_q;
  logic [LANES-1:0]            t2_active_q;
  logic [LANES-1:0][COORD_BITS-1:0] t2_cell_x_q;
  logic [LANES-1:0][COORD_BITS-1:0] t2_cell_y_q;
  logic [LANES-1:0][MIP_BITS-1:0]   t2_lod_mip_q;
  logic [WORD_ADDR_BITS-1:0]   t2_base_q;
  logic [14:0]                 t2_width_q;
  logic [14:0]                 t2_height_q;
  logic [15:0]                 t2_pitch_q;
  logic [MIP_BITS-1:0]         t2_mip_count_q;
  logic                        t2_map_type_q;

  // T3 registers
  logic                                         t3_valid_q;
  logic                                         t3_flush_q;
  logic [1:0]                                   t3_beat_q;
  logic [WORD_ADDR_BITS-1:0]                    t3_base_q;
  logic                                         t3_op_q;
  logic [LANES-1:0]                             t3_keep_q;
  logic [LANES-1:0][COORD_BITS-1:0]             t3_cell_x_q;
  logic [LANES-1:0][PRODUCT_BITS-1:0]           t3_low_product_q;
  logic [LANES-1:0][HIGH_PRODUCT_BITS-1:0]      t3_high_product_q;
  logic [LANES-1:0][MIP_BITS-1:0]               t3_mip_q;

  // Region shift results
  lane_t [LANES-1:0]                            texel;
  logic [LANES-1:0][COORD_BITS-1:0]             cell_x;
  logic [LANES-1:0][COORD_BITS-1:0]             cell_y;

  // T2 results
  logic [LANES-1:0]                             keep;
  logic [LANES-1:0][PRODUCT_BITS-1:0]           low_product;
  logic [LANES-1:0][PRODUCT_BITS-1:0]           high_product;
  logic [LANES-1:0][MIP_BITS-1:0]               mip;
  logic [MIP_BITS-1:0]                          top_mip;

  // Scale texels to cells
  assign texel = in_lanes;

  for (genvar index = 0; index < LANES; index++) begin : g_shift
    assign cell_x[index] = texel[index].u >> in_descriptor.shift_u;
    assign cell_y[index] = texel[index].v >> in_descriptor.shift_v;
  end

  // Load T2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t2_valid_q <= 1'b0;
    end else if (advance) begin
      t2_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t2_flush_q <= in_flush;
      t2_beat_q <= in_beat;
      t2_min_lod_q <= in_min_lod;
      t2_cell_x_q <= cell_x;
      t2_cell_y_q <= cell_y;
      t2_base_q <= in_descriptor.base;
      t2_width_q <= in_descriptor.width;
      t2_height_q <= in_descriptor.height;
      t2_pitch_q <= in_descriptor.pitch;
      for (int index = 0; index < LANES; index++) begin
        t2_active_q[index] <= texel[index].active;
        t2_lod_mip_q[index] <= texel[index].lod[LOD_BITS-1 -: MIP_BITS];
      end
      t2_mip_count_q <= in_descriptor.mip_count;
      t2_map_type_q <= in_descriptor.map_type;
    end
  end

  // Find the last mip of the map
  assign top_mip = (t2_mip_count_q == '0) ? '0 : t2_mip_count_q - 1'b1;

  for (genvar index = 0; index < LANES; index++) begin : g_t2_lane
    logic [MIP_BITS-1:0] lod_mip;
    logic [MIP_BITS-1:0] raised;
    logic [MIP_BITS-1:0] clamped;

    // Check the map bounds
    assign keep[index] = t2_valid_q & !t2_flush_q & t2_active_q[index]
                         & (CELL_BITS'(t2_cell_x_q[index]) < t2_width_q)
                         & (CELL_BITS'(t2_cell_y_q[index]) < t2_height_q);

    // Form both partial products of the row start
    assign low_product[index] = PRODUCT_BITS'(t2_cell_y_q[index]) * PRODUCT_BITS'(t2_pitch_q[7:0]);
    assign high_product[index] = PRODUCT_BITS'(t2_cell_y_q[index]) * PRODUCT_BITS'(t2_pitch_q[15:8]);

    // Clamp the mip
    assign lod_mip = t2_lod_mip_q[index];
    assign raised = (lod_mip > t2_min_lod_q) ? lod_mip : t2_min_lod_q;
    assign clamped = (raised > top_mip) ? top_mip : raised;
    assign mip[index] = (t2_map_type_q && clamped > 4'd7) ? 4'd7 : clamped;
  end

  // Load T3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t3_valid_q <= 1'b0;
    end else if (advance) begin
      t3_valid_q <= t2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      t3_flush_q <= t2_flush_q;
      t3_beat_q <= t2_beat_q;
      t3_base_q <= t2_base_q;
      t3_op_q <= t2_map_type_q;
      t3_keep_q <= keep;
      t3_cell_x_q <= t2_cell_x_q;
      t3_low_product_q <= low_product;
      t3_mip_q <= mip;
      for (int lane = 0; lane < LANES; lane++) begin
        t3_high_product_q[lane] <= high_product[lane][HIGH_PRODUCT_BITS-1:0];
      end
    end
  end

  // Add the partial products and the column
  for (genvar lane = 0; lane < LANES; lane++) begin : g_t3_lane
    logic [CELL_INDEX_BITS-1:0] cell_index;

    assign cell_index = CELL_INDEX_BITS'(t3_low_product_q[lane])
                  + {t3_high_product_q[lane], 8'd0}
                  + CELL_INDEX_BITS'(t3_cell_x_q[lane]);
    assign out_offset[lane] = cell_index[CELL_INDEX_BITS-1:3];
    assign out_byte[lane] = cell_index[2:0];
  end

  assign out_valid = t3_valid_q;
  assign out_flush = t3_flush_q;
  assign out_beat = t3_beat_q;
  assign out_base = t3_base_q;
  assign out_op = t3_op_q;
  assign out_keep = t3_keep_q;
  assign out_mip = t3_mip_q;

endmodule
