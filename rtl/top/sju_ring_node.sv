// Register ring node
module sju_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Control transfer toward the core
  input  logic        control_held_clear,
  input  logic        control_accept,
  input  logic        control_busy,
  output logic        control_start,
  output logic        job_enable,

  // Status from the core
  input  logic        core_in_reset,
  input  logic        idle,
  input  logic [15:0] drop_lane,
  input  logic [15:0] drop_unsolicited,
  input  logic [15:0] rows_done
);

  localparam logic [7:0] ADDRESS_CONTROL          = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS           = 8'h01;
  localparam logic [7:0] ADDRESS_DROP_LANE        = 8'h02;
  localparam logic [7:0] ADDRESS_DROP_UNSOLICITED = 8'h03;
  localparam logic [7:0] ADDRESS_ROWS_DONE        = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH          = 8'h05;

  logic        in_valid;
  logic [15:0] in_data;
  logic        data_word;
  logic        addressed;
  logic        operation_write;
  logic [7:0]  operation_address;
  logic        header_hit;
  logic [15:0] header_out;
  logic [15:0] read_value;
  logic [15:0] word_out;
  logic        register_write;
  logic [15:0] scratch;
  logic        control_pending;

  // Port registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  sju_gated_bank #(.WIDTH(16)) u_in (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .enable  (ring_in_valid),
    .d       (ring_in_data),
    .q       (in_data)
  );

  // Header: address 7:0, hop 13:8, done 14, write 15
  assign header_hit = ~in_data[14] & in_data[13:8] == 6'd0;

  always_comb begin
    header_out = in_data;
    if (header_hit) begin
      header_out[14] = 1'b1;
    end else if (!in_data[14]) begin
      header_out[13:8] = in_data[13:8] - 6'd1;
    end
  end

  // Register reads
  always_comb begin
    case (operation_address)
      ADDRESS_CONTROL:          read_value = {15'd0, job_enable};
      ADDRESS_STATUS:           read_value = {13'd0, control_pending | control_busy, idle, core_in_reset};
      ADDRESS_DROP_LANE:        read_value = drop_lane;
      ADDRESS_DROP_UNSOLICITED: read_value = drop_unsolicited;
      ADDRESS_ROWS_DONE:        read_value = rows_done;
      ADDRESS_SCRATCH:          read_value = scratch;
      default:                  read_value = 16'd0;
    endcase
  end

  assign word_out       = !data_word ? header_out : (addressed & ~operation_write) ? read_value : in_data;
  assign register_write = in_valid & data_word & addressed & operation_write;

  // Count words from reset, header and data in turn
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_word       <= 1'b0;
      addressed       <= 1'b0;
      operation_write <= 1'b0;
      ring_out_valid  <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
      if (in_valid) begin
        data_word <= ~data_word;
        if (!data_word) begin
          addressed       <= header_hit;
          operation_write <= in_data[15];
        end else begin
          addressed <= 1'b0;
        end
      end
    end
  end

  sju_gated_bank #(.WIDTH(8)) u_operation_address (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .enable  (in_valid & ~data_word),
    .d       (in_data[7:0]),
    .q       (operation_address)
  );

  sju_gated_bank #(.WIDTH(16)) u_out (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       (word_out),
    .q       (ring_out_data)
  );

  // Registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      job_enable <= 1'b1;
    end else if (register_write && operation_address == ADDRESS_CONTROL) begin
      job_enable <= in_data[0];
    end
  end

  sju_gated_reset_bank #(.WIDTH(16)) u_scratch (
    .clk     (ring_clk),
    .scan_en (scan_en),
    .reset   (ring_reset),
    .enable  (register_write && operation_address == ADDRESS_SCRATCH),
    .d       (in_data),
    .q       (scratch)
  );

  // Send CONTROL after each write and whenever the core side was cleared.
  // A write in the cycle a transfer starts leaves it pending, because the
  // transfer took the old value.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control_pending <= 1'b1;
    end else if (control_held_clear) begin
      control_pending <= 1'b1;
    end else if (register_write && operation_address == ADDRESS_CONTROL) begin
      control_pending <= 1'b1;
    end else if (control_accept) begin
      control_pending <= 1'b0;
    end
  end

  assign control_start = control_pending;

endmodule
