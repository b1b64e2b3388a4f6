// Event counters and late status
module sne_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        query_accepted,
  input  logic        normal_sent,
  input  logic        late_event,
  input  logic        write_accepted,
  input  logic        two_frame_accepted,
  input  logic        status_clear,
  output logic [31:0] query_count,
  output logic [31:0] normal_count,
  output logic [31:0] late_count,
  output logic [31:0] write_count,
  output logic [31:0] two_frame_count,
  output logic        status_late
);

  logic clear_seen;
  logic late_seen;
  logic clear_now;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_count <= '0;
      normal_count <= '0;
      late_count <= '0;
      write_count <= '0;
      two_frame_count <= '0;
    end else begin
      query_count <= query_count + 32'(query_accepted);
      normal_count <= normal_count + 32'(normal_sent);
      late_count <= late_count + 32'(late_event);
      write_count <= write_count + 32'(write_accepted);
      two_frame_count <= two_frame_count + 32'(two_frame_accepted);
    end
  end

  // Find first core cycle of a clear
  assign clear_now = status_clear & ~clear_seen;

  // Hold late status
  // The clear register is loaded at the cfg_clk edge of the STATUS write and
  // acts one core_clk edge later. A late normal at the write edge is put back
  // from late_seen, so that it is not lost to a clear that it did not precede.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      late_seen <= 1'b0;
      status_late <= 1'b0;
    end else begin
      clear_seen <= status_clear;
      late_seen <= late_event;
      status_late <= late_event | (clear_now ? late_seen : status_late);
    end
  end

endmodule
