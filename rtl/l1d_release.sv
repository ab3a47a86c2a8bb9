module l1d_release
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // configuration
  input  logic [3:0] force_walk,
  output logic [35:0] log_count,
  output logic [3:0] log_overflow,

  // slice results bound for the release partition
  input  logic evt_valid,
  input  logic [1:0] evt_slice,
  input  logic [1:0] evt_kind,
  input  logic [1:0] evt_ports,
  input  logic [TAG_W-1:0] evt_rtag0,
  input  logic [TAG_W-1:0] evt_rtag1,
  input  logic [1:0] evt_status,
  input  logic [2:0] evt_op,
  input  logic [2:0] evt_ev_kind,
  input  logic evt_replay,
  input  logic [MID_W-1:0] evt_mid,
  input  logic [ROW_W-1:0] evt_data,
  input  logic [ROW_BYTES-1:0] evt_mask,
  input  logic [LTAG_W-1:0] evt_ltag,
  input  logic [SET_W-1:0] evt_set,
  input  logic evt_row,
  input  logic [WAY_W-1:0] evt_way,
  input  logic [1:0] evt_scope,
  input  logic evt_append,
  input  logic evt_victim,
  input  logic [LTAG_W-1:0] evt_vtag,
  input  logic [1:0] evt_vdirty,

  // log appends and replay completions
  input  logic [1:0] app_valid,
  input  logic [3:0] app_scope,
  input  logic [17:0] app_entry,
  input  logic rtr_valid,
  input  logic [MID_W-1:0] rtr_mid,

  // release requests and promised command slots
  input  logic relreq_valid,
  input  logic [1:0] relreq_scope,
  input  logic relreq_port,
  input  logic [TAG_W-1:0] relreq_rtag,
  input  logic [3:0] slot_ok,
  input  logic [3:0] slot_ok_smb,

  // commands to the slices
  output logic [3:0] cmd_smb_request,
  output logic [3:0] cmd_slot_request,
  output logic [1:0] cmd_slice,
  output logic [1:0] cmd_clean_slice,
  output logic cmd_valid,
  output logic [2:0] cmd_op,
  output logic cmd_replay,
  output logic [MID_W-1:0] cmd_mid,
  output logic cmd_victim,
  output logic cmd_hold,
  output logic [1:0] cmd_ports,
  output logic [TAG_W-1:0] cmd_rtag0,
  output logic [TAG_W-1:0] cmd_rtag1,
  output logic [1:0] cmd_scope,
  output logic [LTAG_W-1:0] cmd_ltag,
  output logic [SET_W-1:0] cmd_set,
  output logic cmd_row,
  output logic [WAY_W-1:0] cmd_way,
  output logic [ROW_BYTES-1:0] cmd_be,
  output logic [ROW_W-1:0] cmd_data,
  output logic cmd_clean_valid,
  output logic [SET_W-1:0] cmd_clean_set,
  output logic [WAY_W-1:0] cmd_clean_way,

  output logic mt_credit,
  output logic [3:0] mt_no_way,
  output logic done_valid,
  output logic done_port,
  output logic [TAG_W-1:0] done_rtag,

  // L2 channels
  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic l2_req_write,
  output logic [47:0] l2_req_addr,
  output logic [ROW_W-1:0] l2_req_data,
  output logic [ROW_BYTES-1:0] l2_req_mask,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [47:0] l2_rsp_addr,
  input  logic [ROW_W-1:0] l2_rsp_data,
  input  logic [ROW_BYTES-1:0] l2_rsp_mask
);

  // l2_rsp_ready is loaded at edge RESET_TO_READY - 1, and the count starts
  // at edge 3, once this partition's own reset register has let go
  localparam int OPEN_COUNT = RESET_TO_READY - 4;

  // chains are stitched in the flow
  assign scan_out = 4'd0;

  // reset, registered at the pin
  logic rst_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = !rst_q;

  // input registers
  logic evt_valid_q;
  logic [1:0] evt_slice_q;
  logic [1:0] evt_kind_q;
  logic [1:0] evt_ports_q;
  logic [TAG_W-1:0] evt_rtag0_q;
  logic [TAG_W-1:0] evt_rtag1_q;
  logic [2:0] evt_op_q;
  logic [2:0] evt_ev_kind_q;
  logic evt_replay_q;
  logic [MID_W-1:0] evt_mid_q;
  logic [ROW_W-1:0] evt_data_q;
  logic [ROW_BYTES-1:0] evt_mask_q;
  logic [LTAG_W-1:0] evt_ltag_q;
  logic [SET_W-1:0] evt_set_q;
  logic evt_row_q;
  logic [WAY_W-1:0] evt_way_q;
  logic [1:0] evt_scope_q;
  logic evt_victim_q;
  logic [LTAG_W-1:0] evt_vtag_q;
  logic [1:0] evt_vdirty_q;
  logic [1:0] app_valid_q;
  logic [3:0] app_scope_q;
  logic [17:0] app_entry_q;
  logic rtr_valid_q;
  logic [MID_W-1:0] rtr_mid_q;
  logic relreq_valid_q;
  logic [1:0] relreq_scope_q;
  logic relreq_port_q;
  logic [TAG_W-1:0] relreq_rtag_q;
  logic [3:0] slot_q;
  logic [3:0] slot_smb_q;
  logic [3:0] force_walk_q;
  logic response_valid_q;
  logic [ROW_W-1:0] response_data_q;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid_q <= 1'b0;
      app_valid_q <= 2'd0;
      rtr_valid_q <= 1'b0;
      relreq_valid_q <= 1'b0;
      slot_q <= 4'd0;
      slot_smb_q <= 4'd0;
      force_walk_q <= 4'd0;
      response_valid_q <= 1'b0;
    end else begin
      evt_valid_q <= evt_valid;
      app_valid_q <= app_valid;
      rtr_valid_q <= rtr_valid;
      relreq_valid_q <= relreq_valid;
      slot_q <= slot_ok;
      slot_smb_q <= slot_ok_smb;
      force_walk_q <= force_walk;
      response_valid_q <= l2_rsp_valid & l2_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    evt_slice_q <= evt_slice;
    evt_kind_q <= evt_kind;
    evt_ports_q <= evt_ports;
    evt_rtag0_q <= evt_rtag0;
    evt_rtag1_q <= evt_rtag1;
    evt_op_q <= evt_op;
    evt_ev_kind_q <= evt_ev_kind;
    evt_replay_q <= evt_replay;
    evt_mid_q <= evt_mid;
    evt_ltag_q <= evt_ltag;
    evt_set_q <= evt_set;
    evt_row_q <= evt_row;
    evt_way_q <= evt_way;
    evt_scope_q <= evt_scope;
    evt_victim_q <= evt_victim;
    evt_vtag_q <= evt_vtag;
    evt_vdirty_q <= evt_vdirty;
    app_scope_q <= app_scope;
    app_entry_q <= app_entry;
    rtr_mid_q <= rtr_mid;
    relreq_scope_q <= relreq_scope;
    relreq_port_q <= relreq_port;
    relreq_rtag_q <= relreq_rtag;
  end

  // The row and mask are loaded in every cycle like the other event fields, and read only under
  // evt_valid_q. A clock gate enabled by evt_valid would be clocked ahead of its 576 flops by their
  // own subtree, and the 190 ps that the input budget leaves would not cover that.
  always_ff @(posedge clk) begin
    evt_data_q <= evt_data;
    evt_mask_q <= evt_mask;
  end

  l1d_clock_gate u_response_gate (
    .clk(clk),
    .enable((l2_rsp_valid & l2_rsp_ready) | reset),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= l2_rsp_data;
  end

  // result decode
  logic evt_drain;
  logic fence;
  logic miss_event;

  assign evt_drain = evt_valid_q & evt_kind_q == RES_DRAIN;
  assign fence = evt_valid_q & evt_kind_q == RES_EVENT & evt_ev_kind_q == EV_FENCE;
  assign miss_event = evt_valid_q & evt_kind_q == RES_EVENT & evt_ev_kind_q != EV_FENCE;

  // logs
  logic [3:0][8:0] log_head;
  logic [3:0][8:0] log_tail;
  logic [3:0][35:0] log_entries;
  logic [3:0][3:0] log_valid;
  logic [3:0] log_clear;
  logic [3:0] log_read;
  logic [8:0] log_scan;
  logic [3:0] log_done;
  logic [8:0] log_limit;
  logic [3:0] slice_ahead;

  for (genvar scope = 0; scope < 4; scope++) begin : g_log
    logic [1:0] append_valid;

    assign append_valid[0] = app_valid_q[0] & app_scope_q[1:0] == 2'(scope);
    assign append_valid[1] = app_valid_q[1] & app_scope_q[3:2] == 2'(scope);

    l1d_release_log u_log (
      .clk(clk),
      .reset(reset),
      .append_valid(append_valid),
      .append_entry(app_entry_q),
      .clear(log_clear[scope]),
      .read(log_read[scope]),
      .read_addr(log_scan),
      .read_limit(log_limit),
      .done(log_done[scope]),
      .head(log_head[scope]),
      .tail(log_tail[scope]),
      .read_entries(log_entries[scope]),
      .read_valid(log_valid[scope]),
      .count(log_count[9*scope +: 9]),
      .overflow(log_overflow[scope])
    );
  end

  // drains in flight, one queue per slice, since every slice returns its
  // drained rows in command order
  logic [3:0][4:0] flight_heads;
  logic [4:0] flight_head;

  // a drain is queued a cycle after it is sent, from the command registers:
  // victim flag, miss-table entry or walk slot, row
  logic command_slot;
  logic flight_push;
  logic [4:0] flight_entry;

  assign flight_push = cmd_valid & cmd_op == OP_DRAIN;
  assign flight_entry = {cmd_victim, cmd_victim ? cmd_mid : {2'b00, command_slot}, cmd_row};

  for (genvar slice = 0; slice < 4; slice++) begin : g_flight
    logic [4:0] queue [8];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
      end else begin
        if (flight_push & cmd_slice == 2'(slice)) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (evt_drain & evt_slice_q == 2'(slice)) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (flight_push & cmd_slice == 2'(slice)) begin
        queue[write_pointer] <= flight_entry;
      end
    end

    assign flight_heads[slice] = queue[read_pointer];
  end

  assign flight_head = flight_heads[evt_slice_q];

  // drained rows into the write-back buffer. a walk drain that reports owed
  // victim rows whose event has not arrived yet marks its slot, which the
  // release then waits for.
  logic victim_match;
  logic victim_waiting;
  logic drain_victim;
  logic drain_due;
  logic drain_write;
  logic drain_take;
  logic drain_done;
  logic second_valid;
  logic read_valid;
  logic [41:0] read_row;
  logic read_allowed;
  logic take;
  logic [2:0] queued_count;
  logic [2:0] accepted_count;

  assign drain_victim = flight_head[4];
  assign drain_due = !drain_victim & evt_victim_q & !victim_match;
  assign drain_write = evt_drain & evt_mask_q != '0;
  assign drain_take = drain_write & !second_valid;
  assign drain_done = evt_mask_q == '0 | !second_valid;
  assign read_allowed = !drain_write & !second_valid;
  assign take = drain_take | (read_valid & read_allowed);

  l1d_release_writeback u_writeback (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .take(take),
    .take_write(drain_write),
    .take_row(drain_write ? {evt_ltag_q, evt_set_q, evt_slice_q, evt_row_q} : read_row),
    .take_data(evt_data_q),
    .take_mask(evt_mask_q),
    .second_valid(second_valid),
    .queued_count(queued_count),
    .accepted_count(accepted_count),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask)
  );

  // a read that keeps losing to drained rows stops new drains until it is in
  logic [3:0] read_wait;
  logic read_first;

  assign read_first = read_wait[3];

  always_ff @(posedge clk) begin
    if (reset | !read_valid | read_allowed) begin
      read_wait <= 4'd0;
    end else if (!read_first) begin
      read_wait <= read_wait + 4'd1;
    end
  end

  // command issue
  logic drains_allowed;
  logic [3:0] miss_ready;
  logic [3:0] walk_ready;
  logic [3:0] clean_allowed;
  logic [3:0] operation;
  logic [3:0] finishing;
  logic [3:0] merging;
  logic [3:0] candidates;
  logic [3:0] chosen;
  logic [4:0][3:0] clean_picks;
  logic [3:0] clean_pick;
  logic [3:0][3:0] served_before;
  logic [1:0] choice;
  logic [1:0] clean_choice;
  logic [3:0][SET_W-1:0] clean_set;
  logic [3:0][WAY_W-1:0] clean_way;
  logic issue;
  logic [3:0] prefer_walk;
  logic use_walk;
  logic [3:0] walk_pick;
  logic [3:0] miss_pick;

  // release queue and walker
  logic [1:0] fence_position;
  logic [1:0] release_scope;
  logic release_done;
  logic walk_start;
  logic early_store;
  logic [7:0] slot_holding;
  logic [7:0][SET_W-1:0] slot_set;
  logic [7:0][WAY_W-1:0] slot_way;
  logic [7:0] slot_fill_pending;
  logic slot_freed;
  logic [1:0] line_slice;
  logic [SET_W-1:0] line_set;
  logic [7:0] slot_set_victim;
  logic line_set_victim;
  logic [7:0] slot_victim_due;
  logic [7:0] slot_victim_arrived;
  logic [3:0] drain_ready;
  logic [3:0] drain_slot;
  logic [3:0] drain_row;
  logic [3:0] clean_ready;
  logic [3:0] clean_slot;
  logic walk_issue;
  logic clean_issue;

  l1d_release_walk u_walk (
    .clk(clk),
    .reset(reset),
    .relreq_valid(relreq_valid_q),
    .relreq_scope(relreq_scope_q),
    .relreq_port(relreq_port_q),
    .relreq_rtag(relreq_rtag_q),
    .fence_valid(fence),
    .fence_slice(evt_slice_q),
    .fence_position(fence_position),
    .release_scope(release_scope),
    .release_done(release_done),
    .walk_start(walk_start),
    .early_store(early_store),
    .force_walk(force_walk_q),
    .log_overflow(log_overflow),
    .log_head(log_head),
    .log_tail(log_tail),
    .log_entries(log_entries),
    .log_valid(log_valid),
    .log_clear(log_clear),
    .log_read(log_read),
    .log_scan(log_scan),
    .log_done(log_done),
    .log_limit(log_limit),
    .slice_ahead(slice_ahead),
    .slot_holding(slot_holding),
    .slot_set(slot_set),
    .slot_way(slot_way),
    .slot_fill_pending(slot_fill_pending),
    .slot_freed(slot_freed),
    .line_slice(line_slice),
    .line_set(line_set),
    .slot_set_victim(slot_set_victim),
    .line_set_victim(line_set_victim),
    .slot_victim_due(slot_victim_due),
    .slot_victim_arrived(slot_victim_arrived),
    .drain_ready(drain_ready),
    .drain_slot(drain_slot),
    .drain_row(drain_row),
    .clean_ready(clean_ready),
    .clean_slot(clean_slot),
    .drain_issue(walk_issue),
    .drain_issue_slice(choice),
    .clean_issue(clean_issue),
    .clean_issue_slice(clean_choice),
    .result_valid(evt_drain & !drain_victim),
    .result_slot({evt_slice_q, flight_head[1]}),
    .result_row(flight_head[0]),
    .result_done(drain_done),
    .result_due(drain_due),
    .victim_waiting(victim_waiting),
    .queued_count(queued_count),
    .accepted_count(accepted_count),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_rtag(done_rtag)
  );

  // miss table
  logic [3:0] offer_valid;
  logic [3:0][1:0] offer_kind;
  logic [3:0] offer_smb;
  logic [3:0] miss_need;
  logic miss_issue;
  logic response_room;
  logic [3:0] no_way_slices;
  logic [2:0] miss_op;
  logic miss_replay;
  logic miss_victim;
  logic [MID_W-1:0] miss_mid;
  logic [1:0] miss_ports;
  logic [TAG_W-1:0] miss_rtag0;
  logic [TAG_W-1:0] miss_rtag1;
  logic [1:0] miss_scope;
  logic [LTAG_W-1:0] miss_ltag;
  logic [SET_W-1:0] miss_set;
  logic miss_row;
  logic [WAY_W-1:0] miss_way;
  logic [ROW_BYTES-1:0] miss_be;
  logic [ROW_W-1:0] miss_data;

  l1d_release_miss_table u_miss_table (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .event_valid(miss_event),
    .event_replay(evt_replay_q),
    .event_mid(evt_mid_q),
    .event_slice(evt_slice_q),
    .event_kind(evt_ev_kind_q),
    .event_store(evt_op_q == OP_STORE),
    .event_ports(evt_ports_q),
    .event_rtag0(evt_rtag0_q),
    .event_rtag1(evt_rtag1_q),
    .event_scope(evt_scope_q),
    .event_ltag(evt_ltag_q),
    .event_set(evt_set_q),
    .event_row(evt_row_q),
    .event_way(evt_way_q),
    .event_mask(evt_mask_q),
    .event_data(evt_data_q),
    .event_victim(evt_victim_q),
    .event_vtag(evt_vtag_q),
    .event_vdirty(evt_vdirty_q),
    .complete_valid(rtr_valid_q),
    .complete_mid(rtr_mid_q),
    .fence_valid(fence),
    .fence_slice(evt_slice_q),
    .fence_position(fence_position),
    .release_done(release_done),
    .release_scope(release_scope),
    .early_store(early_store),
    .victim_result_valid(evt_drain & drain_victim),
    .victim_result_mid(flight_head[3:1]),
    .victim_result_row(flight_head[0]),
    .victim_result_done(drain_done),
    .walk_result_valid(evt_drain & !drain_victim),
    .result_slice(evt_slice_q),
    .result_set(evt_set_q),
    .result_way(evt_way_q),
    .victim_match(victim_match),
    .victim_waiting(victim_waiting),
    .slot_holding(slot_holding),
    .slot_set(slot_set),
    .slot_way(slot_way),
    .slot_fill_pending(slot_fill_pending),
    .line_slice(line_slice),
    .line_set(line_set),
    .slot_set_victim(slot_set_victim),
    .line_set_victim(line_set_victim),
    .slot_victim_due(slot_victim_due),
    .slot_victim_arrived(slot_victim_arrived),
    .no_way_slices(no_way_slices),
    .wake(rtr_valid_q | slot_freed),
    .read_allowed(read_allowed),
    .read_valid(read_valid),
    .read_row(read_row),
    .response_valid(response_valid_q),
    .response_data(response_data_q),
    .response_ready(l2_rsp_ready),
    .response_room(response_room),
    .offer_valid(offer_valid),
    .offer_kind(offer_kind),
    .offer_smb(offer_smb),
    .smb_request(cmd_smb_request),
    .slot_need(miss_need),
    .issue_pick(miss_pick),
    .command_op(miss_op),
    .command_replay(miss_replay),
    .command_victim(miss_victim),
    .command_mid(miss_mid),
    .command_ports(miss_ports),
    .command_rtag0(miss_rtag0),
    .command_rtag1(miss_rtag1),
    .command_scope(miss_scope),
    .command_ltag(miss_ltag),
    .command_set(miss_set),
    .command_row(miss_row),
    .command_way(miss_way),
    .command_be(miss_be),
    .command_data(miss_data)
  );

  // a slot promised at edge e is captured at e + 1, the command loaded at
  // e + 2 is registered in the top at e + 3 and into the slice at e + 4
  assign drains_allowed = !second_valid & !read_first;

  for (genvar slice = 0; slice < 4; slice++) begin : g_ready
    assign miss_ready[slice] = offer_valid[slice] & (offer_kind[slice] != 2'd1 | drains_allowed) &
                               (!offer_smb[slice] | slot_smb_q[slice]);
    assign walk_ready[slice] = drain_ready[slice] & drains_allowed;
    assign clean_allowed[slice] = slot_q[slice] & clean_ready[slice];
    assign operation[slice] = slot_q[slice] & (miss_ready[slice] | walk_ready[slice]);
    assign finishing[slice] = slot_q[slice] & walk_ready[slice] & drain_row[slice];
    assign merging[slice] = slot_smb_q[slice] & offer_valid[slice] & offer_smb[slice];
  end

  // a slice with the second row of a line to drain goes first, which frees
  // its hold soonest. otherwise the slice served longest ago goes first,
  // which spreads the commands of each slice over time. a fill or replayed
  // store goes ahead of both in a slot that carries a store-merge buffer
  // entry, because its slice gets such slots only now and then.
  // among the rest, a slice whose walk has drained fewer rows than another slice's goes first,
  // so that the slices of a spread release finish together
  logic [3:0][9:0] walk_drains;
  logic [9:0] walk_drains_most;
  logic [3:0] walk_behind;
  logic [3:0] behind_operation;

  always_comb begin
    walk_drains_most = walk_drains[0];
    for (int slice = 1; slice < 4; slice++) begin
      if (walk_drains[slice] > walk_drains_most) begin
        walk_drains_most = walk_drains[slice];
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_walk_drains
    always_ff @(posedge clk) begin
      if (reset | walk_start) begin
        walk_drains[slice] <= '0;
        walk_behind[slice] <= 1'b0;
      end else begin
        if (walk_pick[slice]) begin
          walk_drains[slice] <= walk_drains[slice] + 10'd1;
        end
        walk_behind[slice] <= walk_drains_most - walk_drains[slice] >= 10'd2;
      end
    end
  end

  assign behind_operation = operation & walk_behind;
  assign candidates = (merging != 4'd0) ? merging : (finishing != 4'd0) ? finishing :
                      (behind_operation != 4'd0) ? behind_operation : operation;

  for (genvar slice = 0; slice < 4; slice++) begin : g_choice
    assign chosen[slice] = candidates[slice] & (candidates & ~served_before[slice]) == 4'd0;
  end

  always_comb begin
    choice = 2'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (chosen[slice]) begin
        choice = 2'(slice);
      end
    end
  end

  assign issue = operation != 4'd0;
  assign walk_pick = chosen & walk_ready & (~miss_ready | prefer_walk);
  assign miss_pick = chosen & ~walk_pick;
  assign use_walk = walk_pick != 4'd0;
  assign miss_issue = miss_pick != 4'd0;
  assign walk_issue = use_walk;

  // a clean goes to a slice that gets no operation in the same cycle, so that
  // it finds R2 free and has cleared the hold when its R5 decision is made.
  // its slot can then take a new line at once. the pick is made for each
  // slice the operation may go to, and for none, ahead of the choice.
  for (genvar other = 0; other < 5; other++) begin : g_clean_pick
    logic [3:0] allowed;

    assign allowed = clean_allowed & ~4'(5'd1 << other);

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      assign clean_picks[other][slice] = allowed[slice] & (allowed & ~served_before[slice]) == 4'd0;
    end
  end

  always_comb begin
    clean_pick = issue ? 4'd0 : clean_picks[4];
    for (int slice = 0; slice < 4; slice++) begin
      if (chosen[slice]) begin
        clean_pick = clean_pick | clean_picks[slice];
      end
    end
  end

  always_comb begin
    clean_choice = 2'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (clean_pick[slice]) begin
        clean_choice = 2'(slice);
      end
    end
  end

  assign clean_issue = clean_pick != 4'd0;

  // walk and miss take turns in each slice. a turn shared by all slices can
  // fall to the walk in the same slice every time.
  for (genvar slice = 0; slice < 4; slice++) begin : g_turn
    always_ff @(posedge clk) begin
      if (reset) begin
        prefer_walk[slice] <= 1'b0;
      end else if (chosen[slice] & walk_ready[slice] & miss_ready[slice]) begin
        prefer_walk[slice] <= !walk_pick[slice];
      end
    end
  end

  // slices served after each one
  for (genvar slice = 0; slice < 4; slice++) begin : g_order
    logic [3:0] order;

    always_ff @(posedge clk) begin
      if (reset) begin
        order <= 4'hf << slice;
      end else if (chosen[slice]) begin
        order <= 4'd1 << slice;
      end else if (issue) begin
        order <= order | (4'd1 << choice);
      end
    end

    assign served_before[slice] = order;
  end

  // command registers
  logic command_data_clk;
  logic [2:0] walk_slot;

  assign walk_slot = {choice, drain_slot[choice]};

  for (genvar slice = 0; slice < 4; slice++) begin : g_clean_line
    assign clean_set[slice] = slot_set[2 * slice + 32'(clean_slot[slice])];
    assign clean_way[slice] = slot_way[2 * slice + 32'(clean_slot[slice])];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
      cmd_clean_valid <= 1'b0;
    end else begin
      cmd_valid <= issue;
      cmd_clean_valid <= clean_issue;
    end
  end

  always_ff @(posedge clk) begin
    cmd_slice <= choice;
    command_slot <= drain_slot[choice];
    cmd_op <= use_walk ? OP_DRAIN : miss_op;
    cmd_replay <= !use_walk & miss_replay;
    cmd_mid <= miss_mid;
    cmd_victim <= !use_walk & miss_victim;
    cmd_hold <= use_walk;
    cmd_ports <= use_walk ? 2'b00 : miss_ports;
    cmd_rtag0 <= miss_rtag0;
    cmd_rtag1 <= miss_rtag1;
    cmd_scope <= miss_scope;
    cmd_ltag <= miss_ltag;
    cmd_set <= use_walk ? slot_set[walk_slot] : miss_set;
    cmd_row <= use_walk ? drain_row[choice] : miss_row;
    cmd_way <= use_walk ? slot_way[walk_slot] : miss_way;
    cmd_clean_slice <= clean_choice;
    cmd_clean_set <= clean_set[clean_choice];
    cmd_clean_way <= clean_way[clean_choice];
  end

  l1d_clock_gate u_command_gate (
    .clk(clk),
    .enable(miss_issue | reset),
    .test_enable(scan_en),
    .gated_clk(command_data_clk)
  );

  always_ff @(posedge command_data_clk) begin
    cmd_be <= miss_be;
    cmd_data <= miss_data;
  end

  // slices with a miss-table entry, a walked line that still needs a command
  // or a log entry about to be walked. the top promises slots only to these,
  // so that a slice that the release partition does not use keeps every
  // credit for its ports.
  logic [3:0] walk_holding;

  for (genvar slice = 0; slice < 4; slice++) begin : g_holding
    assign walk_holding[slice] = slot_holding[2 * slice] | slot_holding[2 * slice + 1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_slot_request <= 4'd0;
    end else begin
      cmd_slot_request <= miss_need | drain_ready | clean_ready | walk_holding | slice_ahead;
    end
  end

  // miss-table credits, one for each freed entry and each fence
  logic [3:0] credit_owed;
  logic [3:0] credit_sum;

  assign credit_sum = credit_owed + 4'(rtr_valid_q) + 4'(fence);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_owed <= 4'd0;
      mt_credit <= 1'b0;
    end else begin
      mt_credit <= credit_sum != 4'd0;
      credit_owed <= credit_sum - 4'(credit_sum != 4'd0);
    end
  end

  // slices with an access in the miss table that found no free way
  always_ff @(posedge clk) begin
    if (reset) begin
      mt_no_way <= 4'd0;
    end else begin
      mt_no_way <= no_way_slices;
    end
  end

  // response port
  logic [5:0] open_count;
  logic open;

  assign open = open_count == 6'(OPEN_COUNT);

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= 6'd0;
      l2_rsp_ready <= 1'b0;
    end else begin
      if (!open) begin
        open_count <= open_count + 6'd1;
      end
      l2_rsp_ready <= open & response_room;
    end
  end

endmodule
