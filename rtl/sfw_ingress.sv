// Request ingress (T0)

module sfw_ingress
  import sfw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 req_valid,
  input  logic                 req_ready,
  input  logic [BEAT_BITS-1:0] req_data,
  input  logic                 banks_ready,
  input  logic                 flush_done,
  input  logic                 advance,
  output logic                 ready_q,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data
);

  localparam int SKID_ENTRIES = 2;

  // Only the kind and the beat number matter at the port.
  // verilator lint_off UNUSEDSIGNAL
  header_t                 arriving;
  // verilator lint_on UNUSEDSIGNAL
  logic                    accept;
  logic                    is_wave;
  logic                    discard;
  logic                    wave_synced_q;
  logic                    flush_hold_q;
  logic                    flush_hold_d;

  logic                    port_valid_q;
  logic                    port_valid_d;
  logic [BEAT_BITS-1:0]    port_data_q;
  logic [SKID_ENTRIES-1:0] skid_valid_q;
  logic [SKID_ENTRIES-1:0] skid_valid_d;
  logic [BEAT_BITS-1:0]    skid_data_q [SKID_ENTRIES];
  logic [BEAT_BITS-1:0]    skid_data_d [SKID_ENTRIES];

  logic                    pop;
  logic                    port_popped;
  logic                    port_left;
  logic                    port_held;
  logic [1:0]              held_count;

  // Classify the arriving beat
  assign arriving = header_t'(req_data[BEAT_BITS-1 -: HEADER_BITS]);
  assign accept = req_valid & req_ready;
  assign is_wave = arriving.kind == KIND_WAVE;

  // Drop the tail of a wave cut by reset, and the reserved kind
  assign discard = (is_wave & !wave_synced_q & (arriving.beat != 2'd0)) | (arriving.kind == 2'd3);

  // Present the oldest beat
  assign beat_valid = skid_valid_q[0] | port_valid_q;
  assign beat_data = skid_valid_q[0] ? skid_data_q[0] : port_data_q;
  assign pop = advance & beat_valid;
  assign port_popped = pop & !skid_valid_q[0];

  // Shift the skid buffer and move the port register behind it
  always_comb begin
    skid_valid_d = skid_valid_q;
    skid_data_d = skid_data_q;
    port_left = 1'b0;
    if (pop && skid_valid_q[0]) begin
      skid_valid_d[0] = skid_valid_q[1];
      skid_data_d[0] = skid_data_q[1];
      skid_valid_d[1] = 1'b0;
    end
    if (port_valid_q && !port_popped) begin
      if (!skid_valid_d[0]) begin
        skid_valid_d[0] = 1'b1;
        skid_data_d[0] = port_data_q;
        port_left = 1'b1;
      end else if (!skid_valid_d[1]) begin
        skid_valid_d[1] = 1'b1;
        skid_data_d[1] = port_data_q;
        port_left = 1'b1;
      end
    end
  end

  assign port_held = port_valid_q & !port_popped & !port_left;
  assign port_valid_d = (accept & !discard) | port_held;

  // Stop at a flush until it has completed
  assign flush_hold_d = (flush_hold_q | (accept & (arriving.kind == KIND_FLUSH))) & !flush_done;

  // Count what is held after this edge
  assign held_count = 2'(skid_valid_d[0]) + 2'(skid_valid_d[1]) + 2'(port_valid_d);

  // Update control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= '0;
      wave_synced_q <= 1'b0;
      flush_hold_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid_d;
      skid_valid_q <= skid_valid_d;
      wave_synced_q <= wave_synced_q | (accept & is_wave & (arriving.beat == 2'd0));
      flush_hold_q <= flush_hold_d;
      ready_q <= banks_ready & !flush_hold_d & (held_count < 2'd3);
    end
  end

  // Capture beats
  always_ff @(posedge clk) begin
    if (accept) begin
      port_data_q <= req_data;
    end
    skid_data_q <= skid_data_d;
  end

  // Arm the checks once reset has been seen, because a random start leaves
  // the state that they read unknown until then
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check the skid buffer never overflows
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (!(accept && !discard && port_held))
        else $error("ingress: beat accepted with the skid buffer full");
    end
  end

endmodule
