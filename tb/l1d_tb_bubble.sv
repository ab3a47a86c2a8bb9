module l1d_tb_bubble
  import l1d_pkg::*;
  import l1d_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [3:0] bubble_req,
  input logic [3:0] slot_ok,
  input logic [3:0] cmd_valid,
  input logic [3:0] cmd_clean_valid,
  input logic [3:0] cmd_replay,
  input logic [11:0] cmd_op
);

  longint edge_number;

  // port values of the last eight edges, bit 0 the newest
  bit [7:0] bubble_log [4];
  bit [7:0] slot_log [4];
  bit [7:0] port_log [4];
  bit [7:0] release_log [4];
  bit [7:0] fresh_log [4];

  // open request and counts
  longint bubble_start [4];
  longint busy_last [4];
  int requests [4];
  int wait_worst [4];
  bit unknown_seen;

  function automatic void clear_history(int slice);
    bubble_log[slice] = '0;
    slot_log[slice] = '0;
    port_log[slice] = '0;
    release_log[slice] = '0;
    fresh_log[slice] = '0;
    bubble_start[slice] = -1;
  endfunction

  initial begin
    edge_number = 0;
    unknown_seen = 0;
    for (int s = 0; s < 4; s++) begin
      clear_history(s);
      busy_last[s] = -1;
      requests[s] = 0;
      wait_worst[s] = 0;
    end
  end

  function automatic string trace(int slice);
    string text;
    string command;
    text = "";
    for (int age = 7; age >= 0; age--) begin
      if (port_log[slice][age])
        command = "port";
      else if (!release_log[slice][age])
        command = "none";
      else if (fresh_log[slice][age])
        command = "release, unpromised";
      else
        command = "release, promised";
      text = {text, $sformatf("\n  before edge %0d slice %0d: bubble_req %0d slot_ok %0d command %s",
                              edge_number - age, slice, bubble_log[slice][age], slot_log[slice][age], command)};
    end
    return text;
  endfunction

  task automatic check_edge();
    bit port_command;
    bit release_command;
    bit fresh_command;
    longint wait_edges;

    if (rst_n !== 1'b1) begin
      for (int s = 0; s < 4; s++)
        clear_history(s);
      return;
    end

    // an unknown port value leaves the bound unchecked, so it fails
    if ($isunknown({bubble_req, slot_ok, cmd_valid, cmd_clean_valid})) begin
      if (!unknown_seen)
        l1d_tb.fail($sformatf("bubble bound unchecked at edge %0d: bubble_req %b slot_ok %b cmd_valid %b clean %b",
                              edge_number, bubble_req, slot_ok, cmd_valid, cmd_clean_valid));
      unknown_seen = 1;
      return;
    end

    for (int s = 0; s < 4; s++) begin
      port_command = cmd_valid[s] && !cmd_replay[s] && cmd_op[3 * s +: 3] inside {OP_LOAD, OP_STORE, OP_FENCE};
      release_command = cmd_clean_valid[s] || (cmd_valid[s] && !port_command);

      // slot_ok loaded at edge e promises the command slot of edge e + 4
      fresh_command = port_command || (release_command && !slot_log[s][2]);

      port_log[s] = {port_log[s][6:0], port_command};
      release_log[s] = {release_log[s][6:0], release_command};
      fresh_log[s] = {fresh_log[s][6:0], fresh_command};
      bubble_log[s] = {bubble_log[s][6:0], bubble_req[s]};
      slot_log[s] = {slot_log[s][6:0], slot_ok[s]};

      // bound at every edge
      if (bubble_log[s][1] && fresh_command)
        l1d_tb.fail($sformatf("slice %0d got a new command at edge %0d, with bubble_req high from edge %0d%s", s,
                              edge_number, edge_number - 2, trace(s)));
      if (bubble_log[s][2] && slot_ok[s])
        l1d_tb.fail($sformatf("slice %0d got slot_ok at edge %0d, with bubble_req high from edge %0d%s", s,
                              edge_number - 1, edge_number - 3, trace(s)));

      // wait of the open request: the edge after the last one, from the edge after its rise to the
      // end of the top's registered copy, that still gave the slice a new command or slot_ok
      if (bubble_start[s] >= 0) begin
        if (fresh_log[s][1] || slot_ok[s])
          busy_last[s] = edge_number - 1;
        if (!bubble_log[s][1] || edge_number - bubble_start[s] > 64) begin
          wait_edges = busy_last[s] + 1 - bubble_start[s];
          if (wait_edges > wait_worst[s])
            wait_worst[s] = int'(wait_edges);
          if (wait_edges > BUBBLE_BOUND)
            l1d_tb.fail($sformatf("slice %0d: the bubble request loaded at edge %0d was honoured only from edge %0d%s",
                                  s, bubble_start[s], busy_last[s] + 1, trace(s)));
          bubble_start[s] = -1;
        end
      end

      // new request
      if (bubble_log[s][0] && !bubble_log[s][1]) begin
        requests[s]++;
        bubble_start[s] = edge_number - 1;
        busy_last[s] = edge_number - 1;
      end
    end
  endtask

  // inputs are taken at the edge, before the design's flops change, as the bench's own monitor does
  always @(posedge clk) begin
    check_edge();
    edge_number++;
  end

  final begin
    int worst;
    worst = 0;
    for (int s = 0; s < 4; s++)
      if (wait_worst[s] > worst)
        worst = wait_worst[s];
    $display("FIGURE bubble_requests %0d", requests.sum());
    $display("FIGURE bubble_wait_cycles %0d", worst);
    for (int s = 0; s < 4; s++) begin
      $display("FIGURE bubble_requests_slice%0d %0d", s, requests[s]);
      $display("FIGURE bubble_wait_cycles_slice%0d %0d", s, wait_worst[s]);
    end
  end

endmodule

// the slice ports sit inside the top, which the sign-off bench may not reach, so only make test
// builds this file
bind l1d_tb l1d_tb_bubble u_bubble (
  .clk(clk),
  .rst_n(rst_n),
  .bubble_req({dut.u_slice3.bubble_req, dut.u_slice2.bubble_req, dut.u_slice1.bubble_req, dut.u_slice0.bubble_req}),
  .slot_ok(dut.u_release.slot_ok),
  .cmd_valid({dut.u_slice3.cmd_valid, dut.u_slice2.cmd_valid, dut.u_slice1.cmd_valid, dut.u_slice0.cmd_valid}),
  .cmd_clean_valid({dut.u_slice3.cmd_clean_valid, dut.u_slice2.cmd_clean_valid, dut.u_slice1.cmd_clean_valid,
                    dut.u_slice0.cmd_clean_valid}),
  .cmd_replay({dut.u_slice3.cmd_replay, dut.u_slice2.cmd_replay, dut.u_slice1.cmd_replay, dut.u_slice0.cmd_replay}),
  .cmd_op({dut.u_slice3.cmd_op, dut.u_slice2.cmd_op, dut.u_slice1.cmd_op, dut.u_slice0.cmd_op})
);
