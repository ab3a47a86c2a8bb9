module l1d_top_event
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // commands registered into the slices this cycle
  input  logic [3:0] sent,
  input  logic release_sent,

  // slices whose R5 holds a release command, from the top's record of the commands
  input  logic [3:0] release_record,

  // slice result registers
  input  logic [3:0] res_valid,
  input  logic [3:0][1:0] res_kind,
  input  logic [3:0][1:0] res_ports,
  input  logic [3:0][7:0] res_rtag0,
  input  logic [3:0][7:0] res_rtag1,
  input  logic [3:0][1:0] res_status,
  input  logic [3:0][2:0] res_op,
  input  logic [3:0][2:0] res_ev_kind,
  input  logic [3:0] res_replay,
  input  logic [3:0][2:0] res_mid,
  input  logic [3:0][511:0] res_data,
  input  logic [3:0][63:0] res_mask,
  input  logic [3:0][33:0] res_ltag,
  input  logic [3:0][4:0] res_set,
  input  logic [3:0] res_row,
  input  logic [3:0][1:0] res_way,
  input  logic [3:0][1:0] res_scope,
  input  logic [3:0] res_append,
  input  logic [3:0] res_victim,
  input  logic [3:0][33:0] res_vtag,
  input  logic [3:0][1:0] res_vdirty,

  // miss-queue heads
  input  logic [3:0] evq_nonempty,
  output logic [3:0] evq_send,
  input  logic mt_credit,
  input  logic [3:0] way_wait,
  output logic evq_drop,
  output logic [3:0] evq_block,

  output logic evt_valid,
  output logic [1:0] evt_slice,
  output logic [1:0] evt_kind,
  output logic [1:0] evt_ports,
  output logic [7:0] evt_rtag0,
  output logic [7:0] evt_rtag1,
  output logic [1:0] evt_status,
  output logic [2:0] evt_op,
  output logic [2:0] evt_ev_kind,
  output logic evt_replay,
  output logic [2:0] evt_mid,
  output logic [511:0] evt_data,
  output logic [63:0] evt_mask,
  output logic [33:0] evt_ltag,
  output logic [4:0] evt_set,
  output logic evt_row,
  output logic [1:0] evt_way,
  output logic [1:0] evt_scope,
  output logic evt_append,
  output logic evt_victim,
  output logic [33:0] evt_vtag,
  output logic [1:0] evt_vdirty
);

  localparam int EVENT_W = 2 + 2 + 2 + 8 + 8 + 2 + 3 + 3 + 1 + 3 + 512 + 64 + 34 + 5 + 1 + 2 + 2 + 1 + 1 + 34 + 2;

  logic [3:0] bound;
  logic [3:0] source;
  logic [EVENT_W-1:0] event_next;
  logic [EVENT_W-1:0] event_q_n;
  logic event_clk;

  logic [3:0] sent_q1;
  logic release_sent_q1;
  logic [3:0] asked_q1;
  logic [3:0] asked_q2;
  logic [3:0] asked_q3;
  logic [3:0] way_risk;
  logic [3:0] way_hold;
  logic [3:0] state_hold;
  logic ask_stall;
  logic [3:0] eligible;
  logic [1:0] ask_pointer;
  logic [1:0] ask_index;
  logic [3:0] restore;
  logic [3:0] miss_count;
  logic [3:0] miss_next;
  logic [3:0] waiting;
  logic [2:0] wait_count;
  logic [3:0] drop_q;

  // at most one slice result goes to the release partition in a cycle. the row is selected by the
  // top's record of release commands and asked miss-queue heads, and the result kind reaches only
  // the register's clock gate, so the 700 multiplexers never wait for it.
  assign source = release_record | asked_q2;

  // one release-bound result a cycle, and always the selected one
  // the checks wait for four edges of reset, since a simulation from random state can show a
  // short false one in the reset pipeline before the real one
`ifndef SYNTHESIS
  // set at time 0 by an initial block, since a declaration's initial value and a procedural
  // assignment to the same variable are two drivers to lint
  bit [2:0] reset_edges;
  initial reset_edges = '0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_edges <= reset_edges == 3'd4 ? reset_edges : reset_edges + 3'd1;
    end else if (reset_edges == 3'd4) begin
      assert ($onehot0(source));
      assert ((bound & ~source) == 4'd0);
      assert ($countones(way_risk) <= 2);
    end
  end
`endif

  always_comb begin
    event_next = '0;
    for (int slice = 0; slice < 4; slice++) begin
      bound[slice] = res_valid[slice] & (res_kind[slice] == RES_DRAIN | res_kind[slice] == RES_EVENT);
      if (source[slice]) begin
        event_next = event_next | {2'(slice), res_kind[slice], res_ports[slice], res_rtag0[slice], res_rtag1[slice],
                                   res_status[slice], res_op[slice], res_ev_kind[slice], res_replay[slice], res_mid[slice],
                                   res_data[slice], res_mask[slice], res_ltag[slice], res_set[slice], res_row[slice],
                                   res_way[slice], res_scope[slice], res_append[slice], res_victim[slice], res_vtag[slice],
                                   res_vdirty[slice]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= bound != 4'd0;
    end
  end

  l1d_clock_gate u_event_gate (
    .clk(clk),
    .enable((bound != 4'd0) | reset),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  // held as the complement, so the inverted flop output drives the pins directly
  always_ff @(posedge event_clk) begin
    event_q_n <= ~event_next;
  end

  assign {evt_slice, evt_kind, evt_ports, evt_rtag0, evt_rtag1, evt_status, evt_op, evt_ev_kind, evt_replay, evt_mid,
          evt_data, evt_mask, evt_ltag, evt_set, evt_row, evt_way, evt_scope, evt_append, evt_victim, evt_vtag,
          evt_vdirty} = ~event_q_n;

  // commands registered at the last edge
  always_ff @(posedge clk) begin
    if (reset) begin
      sent_q1 <= 4'd0;
      release_sent_q1 <= 1'b0;
      asked_q1 <= 4'd0;
      asked_q2 <= 4'd0;
      asked_q3 <= 4'd0;
    end else begin
      sent_q1 <= sent;
      release_sent_q1 <= release_sent;
      asked_q1 <= evq_send;
      asked_q2 <= asked_q1;
      asked_q3 <= asked_q2;
    end
  end

  // evq_nonempty is registered before use, because it comes from the far slices and would
  // otherwise reach the fence and the port grants of every slice in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 4'd0;
    end else begin
      waiting <= evq_nonempty;
    end
  end

  // the slice loads its head into the result register two edges after
  // evq_send, and the registered copy follows one edge later. a slice asked
  // at the last three edges still shows its old evq_nonempty, so it is not
  // asked again yet.
  assign eligible = waiting & ~way_hold & (way_wait | {4{!ask_stall}}) & ~sent_q1 & ~evq_send & ~asked_q1 &
                    ~asked_q2 & {4{!release_sent_q1 & miss_count != 4'd0}};

  // at most two slices may have accesses in the miss table that wait for a way, because four
  // such slices can fill it while the events that unpin their ways wait in the miss queues.
  // the kind of a head is seen only in the event register, so every slice asked in the last
  // four edges counts until way_wait has caught up.
  assign way_risk = way_wait | evq_send | asked_q1 | asked_q2 | asked_q3;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [1:0] risky;
      logic [1:0] waiting_way;
      risky = 2'd0;
      waiting_way = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != slice & way_risk[other] & risky != 2'd2) begin
          risky = risky + 2'd1;
        end
        if (other != slice & way_wait[other] & waiting_way != 2'd2) begin
          waiting_way = waiting_way + 2'd1;
        end
      end
      way_hold[slice] = !way_wait[slice] & risky == 2'd2;
      state_hold[slice] = !way_wait[slice] & waiting_way == 2'd2;
    end
  end

  // a head held back only by asks in flight stops the asks of the other slices outside the
  // state until those have been seen. two slices asked in turn would otherwise keep it out.
  assign ask_stall = (waiting & way_hold & ~state_hold) != 4'd0;

  always_comb begin
    ask_index = ask_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (eligible[ask_pointer + 2'(offset)]) begin
        ask_index = ask_pointer + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evq_send <= 4'd0;
      ask_pointer <= 2'd0;
    end else begin
      evq_send <= (eligible != 4'd0) ? 4'b0001 << ask_index : 4'd0;
      if (eligible != 4'd0) begin
        ask_pointer <= ask_index + 2'd1;
      end
    end
  end

  // miss-table credits, restored when an asked slice had nothing to send
  assign restore = asked_q2 & ~bound;
  assign miss_next = miss_count - {3'd0, eligible != 4'd0} + {3'd0, mt_credit} + {3'd0, restore != 4'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_count <= 4'(MISS_ENTRIES);
    end else begin
      miss_count <= miss_next;
    end
  end

  // after eight cycles in which a waiting head could not be asked for, no
  // slot is promised for one cycle. that slot arrives four edges later, and
  // port grants into the waiting slices stop in the same cycle, so the next
  // edge can ask.
  assign evq_drop = wait_count == 3'd7 & (waiting & ~state_hold) != 4'd0 & eligible == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= 3'd0;
      drop_q <= 4'd0;
    end else begin
      if ((waiting & ~state_hold) == 4'd0 | eligible != 4'd0 | evq_drop) begin
        wait_count <= 3'd0;
      end else begin
        wait_count <= wait_count + 3'd1;
      end
      drop_q <= {drop_q[2:0], evq_drop};
    end
  end

  assign evq_block = waiting & {4{drop_q[3]}};

endmodule
