// Job table
module sju_job_table (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            write_valid,
  input  logic [15:0]     write_fields,
  output logic [1:0]      count,
  output logic [1:0][11:0] row,
  output logic [1:0][3:0] mask
);

  logic [1:0] entry_clk;

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else if (write_valid)
      count <= count + 2'd1;
  end

  // Store the running and the queued job
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [15:0] fields;

    sju_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && count[0] == e[0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e])
      fields <= write_fields;

    assign row[e]  = fields[11:0];
    assign mask[e] = fields[15:12];
  end

endmodule
