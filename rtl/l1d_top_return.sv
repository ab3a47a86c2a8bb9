module l1d_top_return
  import l1d_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // slices whose R5 holds an access of this lane, from the top's record of the commands
  input  logic [3:0] source,

  // slice result registers
  input  logic [3:0] res_valid,
  input  logic [3:0][1:0] res_kind,
  input  logic [3:0][1:0] res_ports,
  input  logic [3:0][7:0] res_rtag,
  input  logic [3:0][1:0] res_status,
  input  logic [3:0][511:0] res_data,
  input  logic [3:0][4:0] res_set,
  input  logic [3:0][1:0] res_way,
  input  logic [3:0][1:0] res_scope,
  input  logic [3:0] res_append,

  // configuration result or completion
  input  logic line_valid,
  input  logic [1:0] line_status,
  input  logic [7:0] line_tag,
  input  logic [31:0] line_data,

  output logic ret_valid,
  output logic [511:0] ret_data,
  output logic [1:0] ret_status,
  output logic [7:0] ret_tag,

  // log append to the release partition
  output logic app_valid,
  output logic [1:0] app_scope,
  output logic [8:0] app_entry
);

  logic [3:0] select;
  logic lane_valid;
  logic [511:0] lane_data;
  logic [1:0] lane_status;
  logic [7:0] lane_tag;
  logic lane_append;
  logic [1:0] lane_scope;
  logic [8:0] lane_entry;

  logic r6_valid;
  logic [511:0] r6_data;
  logic [1:0] r6_status;
  logic [7:0] r6_tag;
  logic r6_clk;
  logic r7_clk;
  logic [511:0] r7_data_n;
  logic [1:0] r7_status_n;
  logic [7:0] r7_tag_n;

  // at most one source in a cycle. the row is selected by the top's own record, which a slice
  // output reaches only through R6's clock gate, so the 512 multiplexers of a lane never wait for
  // a slice's result kind.
  always_comb begin
    lane_data = {480'd0, line_data};
    lane_status = line_valid ? line_status : 2'd0;
    lane_tag = line_valid ? line_tag : 8'd0;
    lane_append = 1'b0;
    lane_scope = 2'd0;
    lane_entry = 9'd0;
    for (int slice = 0; slice < 4; slice++) begin
      select[slice] = res_valid[slice] & res_kind[slice] == RES_RETURN & (res_ports[slice] & 2'(1 << LANE)) != 2'd0;
      if (source[slice]) begin
        lane_data = lane_data | res_data[slice];
        lane_status = lane_status | res_status[slice];
        lane_tag = lane_tag | res_rtag[slice];
      end
      if (select[slice]) begin
        lane_append = lane_append | res_append[slice];
        lane_scope = lane_scope | res_scope[slice];
        lane_entry = lane_entry | {2'(slice), res_set[slice], res_way[slice]};
      end
    end
  end

  assign lane_valid = line_valid | select != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      app_valid <= 1'b0;
    end else begin
      app_valid <= lane_append;
    end
  end

  always_ff @(posedge clk) begin
    app_scope <= lane_scope;
    app_entry <= lane_entry;
  end

  // R6 return crossbar register
  always_ff @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= lane_valid;
    end
  end

  l1d_clock_gate u_r6_gate (
    .clk(clk),
    .enable(lane_valid | reset),
    .test_enable(scan_en),
    .gated_clk(r6_clk)
  );

  always_ff @(posedge r6_clk) begin
    r6_data <= lane_data;
    r6_status <= lane_status;
    r6_tag <= lane_tag;
  end

  // R7 port register
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= r6_valid;
    end
  end

  l1d_clock_gate u_r7_gate (
    .clk(clk),
    .enable(r6_valid | reset),
    .test_enable(scan_en),
    .gated_clk(r7_clk)
  );

  // the library's scan flops have only an inverted output. R7 holds the
  // complement, so its output pin drives the port with no inverter between.
  always_ff @(posedge r7_clk) begin
    r7_data_n <= ~r6_data;
    r7_status_n <= ~r6_status;
    r7_tag_n <= ~r6_tag;
  end

  assign ret_data = ~r7_data_n;
  assign ret_status = ~r7_status_n;
  assign ret_tag = ~r7_tag_n;

endmodule
