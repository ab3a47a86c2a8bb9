module l1d_release_miss_table
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // miss events and replays that missed again
  input  logic event_valid,
  input  logic event_replay,
  input  logic [MID_W-1:0] event_mid,
  input  logic [1:0] event_slice,
  input  logic [2:0] event_kind,
  input  logic event_store,
  input  logic [1:0] event_ports,
  input  logic [TAG_W-1:0] event_rtag0,
  input  logic [TAG_W-1:0] event_rtag1,
  input  logic [1:0] event_scope,
  input  logic [LTAG_W-1:0] event_ltag,
  input  logic [SET_W-1:0] event_set,
  input  logic event_row,
  input  logic [WAY_W-1:0] event_way,
  input  logic [ROW_BYTES-1:0] event_mask,
  input  logic [ROW_W-1:0] event_data,
  input  logic event_victim,
  input  logic [LTAG_W-1:0] event_vtag,
  input  logic [1:0] event_vdirty,

  // replay completions
  input  logic complete_valid,
  input  logic [MID_W-1:0] complete_mid,

  // fences and release order
  input  logic fence_valid,
  input  logic [1:0] fence_slice,
  input  logic [1:0] fence_position,
  input  logic release_done,
  input  logic [1:0] release_scope,
  output logic early_store,

  // drain results
  input  logic victim_result_valid,
  input  logic [MID_W-1:0] victim_result_mid,
  input  logic victim_result_row,
  input  logic victim_result_done,
  input  logic walk_result_valid,
  input  logic [1:0] result_slice,
  input  logic [SET_W-1:0] result_set,
  input  logic [WAY_W-1:0] result_way,
  output logic victim_match,
  output logic victim_waiting,

  // lines being walked
  input  logic [7:0] slot_holding,
  input  logic [7:0][SET_W-1:0] slot_set,
  input  logic [7:0][WAY_W-1:0] slot_way,
  output logic [7:0] slot_fill_pending,
  input  logic [1:0] line_slice,
  input  logic [SET_W-1:0] line_set,
  output logic [7:0] slot_set_victim,
  output logic line_set_victim,
  input  logic [7:0] slot_victim_due,
  output logic [7:0] slot_victim_arrived,
  output logic [3:0] no_way_slices,
  input  logic wake,

  // L2 reads and responses
  input  logic read_allowed,
  output logic read_valid,
  output logic [41:0] read_row,
  input  logic response_valid,
  input  logic [ROW_W-1:0] response_data,
  input  logic response_ready,
  output logic response_room,

  // one command offered for each slice
  output logic [3:0] offer_valid,
  output logic [3:0][1:0] offer_kind,
  output logic [3:0] offer_smb,
  output logic [3:0] smb_request,
  output logic [3:0] slot_need,
  input  logic [3:0] issue_pick,
  output logic [2:0] command_op,
  output logic command_replay,
  output logic command_victim,
  output logic [MID_W-1:0] command_mid,
  output logic [1:0] command_ports,
  output logic [TAG_W-1:0] command_rtag0,
  output logic [TAG_W-1:0] command_rtag1,
  output logic [1:0] command_scope,
  output logic [LTAG_W-1:0] command_ltag,
  output logic [SET_W-1:0] command_set,
  output logic command_row,
  output logic [WAY_W-1:0] command_way,
  output logic [ROW_BYTES-1:0] command_be,
  output logic [ROW_W-1:0] command_data
);

  localparam int ENTRIES = MISS_ENTRIES;

  // entry states
  localparam logic [2:0] VICTIM = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] FILL = 3'd3;
  localparam logic [2:0] READY = 3'd4;
  localparam logic [2:0] ISSUED = 3'd5;

  // offered command kinds
  localparam logic [1:0] OFFER_FILL = 2'd0;
  localparam logic [1:0] OFFER_VICTIM = 2'd1;
  localparam logic [1:0] OFFER_REPLAY = 2'd2;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][2:0] entry_state;
  logic [ENTRIES-1:0][1:0] entry_slice;
  logic [ENTRIES-1:0][SET_W-1:0] entry_set;
  logic [ENTRIES-1:0][LTAG_W-1:0] entry_ltag;
  logic [ENTRIES-1:0] entry_row;
  logic [ENTRIES-1:0][WAY_W-1:0] entry_way;
  logic [ENTRIES-1:0] entry_store;
  logic [ENTRIES-1:0][1:0] entry_ports;
  logic [ENTRIES-1:0][TAG_W-1:0] entry_rtag0;
  logic [ENTRIES-1:0][TAG_W-1:0] entry_rtag1;
  logic [ENTRIES-1:0][1:0] entry_scope;
  logic [ENTRIES-1:0] entry_no_way;
  logic [ENTRIES-1:0] entry_way_known;
  logic [ENTRIES-1:0] entry_retry;
  logic [ENTRIES-1:0][LTAG_W-1:0] entry_vtag;
  logic [ENTRIES-1:0][1:0] entry_vneed;
  logic [ENTRIES-1:0][1:0] entry_vissued;
  logic [ENTRIES-1:0] entry_release_wait;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_ahead;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_victims_ahead;
  logic [ENTRIES-1:0] victim_first;
  logic [ENTRIES-1:0] early_first;
  logic [ROW_BYTES-1:0] entry_be [ENTRIES];
  logic [ROW_W-1:0] entry_data [ENTRIES];

  // allocation of a new event
  logic new_event;
  logic [MID_W-1:0] free_index;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] replayed;
  logic [ENTRIES-1:0] completed;
  logic [ENTRIES-1:0] same_line;

  assign new_event = event_valid & !event_replay;

  always_comb begin
    free_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_index = MID_W'(index);
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_match_event
    assign allocate[index] = new_event & free_index == MID_W'(index);
    assign replayed[index] = event_valid & event_replay & event_mid == MID_W'(index);
    assign completed[index] = complete_valid & complete_mid == MID_W'(index);
    assign same_line[index] = entry_valid[index] & !completed[index] & entry_slice[index] == event_slice &
                              entry_set[index] == event_set & entry_ltag[index] == event_ltag;
  end

  // state after an event
  logic [2:0] event_state;

  always_comb begin
    case (event_kind)
      EV_MISS_LINE: event_state = event_victim ? VICTIM : (event_store ? READY : READ);
      EV_MISS_ROW: event_state = READ;
      default: event_state = READY;
    endcase
  end

  // walked ways whose victim rows are still being drained
  logic [ENTRIES-1:0] victim_way;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_victim_way
    assign victim_way[index] = entry_valid[index] & entry_state[index] == VICTIM &
                               entry_slice[index] == result_slice & entry_set[index] == result_set &
                               entry_way[index] == result_way;
  end

  assign victim_match = victim_way != '0;
  assign victim_waiting = (entry_valid & entry_release_wait) != '0;

  // sets with victim rows still to drain, the event of this cycle included.
  // a victim row read and then dropped at a full buffer is no longer owed in
  // the slice, which may then allocate its line again without fetch. walk
  // drains of such a set wait, and so do victim drains of younger entries,
  // to keep every newer copy of that line behind the old row in L2.
  logic [ENTRIES-1:0] victim_state;
  logic event_evicts;
  logic [ENTRIES-1:0] event_set_victims;
  logic [ENTRIES-1:0] line_set_victims;

  assign event_evicts = event_valid & event_kind == EV_MISS_LINE & event_victim;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_set_victim
    assign victim_state[index] = entry_valid[index] & entry_state[index] == VICTIM;
    assign event_set_victims[index] = victim_state[index] & entry_slice[index] == event_slice &
                                      entry_set[index] == event_set;
    assign line_set_victims[index] = victim_state[index] & entry_slice[index] == line_slice &
                                     entry_set[index] == line_set;
  end

  assign line_set_victim = line_set_victims != '0 | (event_evicts & event_slice == line_slice & event_set == line_set);

  // lines being walked against the lines that entries wait on
  logic [ENTRIES-1:0][7:0] slot_set_match;
  logic [ENTRIES-1:0][7:0] slot_match;
  logic [ENTRIES-1:0] hold_block;
  logic [ENTRIES-1:0] fill_owed;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_slot_match
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign slot_set_match[index][slot] = entry_slice[index] == 2'(slot / 2) & entry_set[index] == slot_set[slot];
      assign slot_match[index][slot] = slot_set_match[index][slot] & entry_way[index] == slot_way[slot];
    end
    // a flop, since a hold that is one cycle stale only costs a replay that
    // comes back as EV_HELD. a join or an access without a way carries no way
    // of its line, so it is not withheld and learns of a hold from its replay.
    always_ff @(posedge clk) begin
      hold_block[index] <= (slot_match[index] & slot_holding) != 8'd0 & entry_way_known[index];
    end

    assign fill_owed[index] = entry_valid[index] &
                              (entry_state[index] == READ | entry_state[index] == WAIT | entry_state[index] == FILL |
                               (entry_state[index] == VICTIM & !entry_store[index]));
  end

  // registered, with the event of this cycle added so that an entry that
  // starts to owe a fill is seen at once
  logic [7:0] event_slot_sets;
  logic [7:0] event_slots;
  logic event_owes_fill;

  for (genvar slot = 0; slot < 8; slot++) begin : g_event_slot
    assign event_slot_sets[slot] = event_slice == 2'(slot / 2) & event_set == slot_set[slot];
    assign event_slots[slot] = event_slot_sets[slot] & event_way == slot_way[slot];
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_victim
    logic [ENTRIES-1:0] victims;

    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      assign victims[index] = victim_state[index] & slot_set_match[index][slot];
    end

    assign slot_set_victim[slot] = victims != '0 | (event_evicts & event_slot_sets[slot]);
  end

  assign event_owes_fill = event_valid & !event_store & (event_kind == EV_MISS_LINE | event_kind == EV_MISS_ROW);

  // the victim event that a walk slot waits for
  logic event_due;

  assign slot_victim_arrived = event_evicts ? event_slots : 8'd0;
  assign event_due = (slot_victim_arrived & slot_victim_due) != 8'd0;

  always_comb begin
    no_way_slices = 4'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (entry_valid[index] & entry_no_way[index]) begin
        no_way_slices[entry_slice[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] owed;

    owed = event_owes_fill ? event_slots : 8'd0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (fill_owed[index]) begin
        owed = owed | slot_match[index];
      end
    end
    slot_fill_pending <= owed;
  end

  logic [ENTRIES-1:0] scope_match;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_scope_match
    assign scope_match[index] = entry_scope[index] == release_scope;
  end

  // commands each entry is ready for. a replay, like a read, waits while a
  // victim of its set is still being drained, because that victim may be
  // its own line and a replay ignores the line's pending state.
  logic [ENTRIES-1:0] set_draining;
  logic [ENTRIES-1:0] fill_ready;
  logic [ENTRIES-1:0] victim_ready;
  logic [ENTRIES-1:0] replay_ready;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_ready
    assign fill_ready[index] = entry_valid[index] & entry_state[index] == FILL;
    assign victim_ready[index] = entry_valid[index] & entry_state[index] == VICTIM &
                                 (entry_vneed[index] & ~entry_vissued[index]) != 2'b00 &
                                 (entry_victims_ahead[index] & victim_state) == '0;
    assign replay_ready[index] = entry_valid[index] & entry_state[index] == READY & entry_ahead[index] == '0 &
                                 !set_draining[index] & !(entry_store[index] & hold_block[index]) &
                                 (!entry_no_way[index] | entry_retry[index]);
  end

  // one offer per slice, fills first, then victim rows, then replays. the
  // search for a replay changes direction after each replay, so that no
  // entry waits behind busier ones.
  logic replay_downward;
  logic [3:0] next_valid;
  logic [3:0][1:0] next_kind;
  logic [3:0][MID_W-1:0] next_mid;
  logic [3:0] next_smb;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      logic [ENTRIES-1:0] in_slice;
      logic [ENTRIES-1:0] fills;
      logic [ENTRIES-1:0] victims;
      logic [ENTRIES-1:0] replays;
      logic [MID_W-1:0] fill_index;
      logic [MID_W-1:0] victim_index;
      logic [MID_W-1:0] replay_index;
      logic [MID_W-1:0] replay_low;
      logic [MID_W-1:0] replay_high;

      for (int index = 0; index < ENTRIES; index++) begin
        in_slice[index] = entry_slice[index] == 2'(slice);
      end
      fills = fill_ready & in_slice;
      victims = victim_ready & in_slice;
      replays = replay_ready & in_slice;

      fill_index = '0;
      victim_index = '0;
      for (int index = ENTRIES - 1; index >= 0; index--) begin
        if (fills[index]) begin
          fill_index = MID_W'(index);
        end
        if (victims[index]) begin
          victim_index = MID_W'(index);
        end
      end

      replay_low = '0;
      replay_high = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (replays[ENTRIES - 1 - index]) begin
          replay_low = MID_W'(ENTRIES - 1 - index);
        end
        if (replays[index]) begin
          replay_high = MID_W'(index);
        end
      end
      replay_index = replay_downward ? replay_high : replay_low;

      next_valid[slice] = fills != '0 | victims != '0 | replays != '0;
      if (fills != '0) begin
        next_kind[slice] = OFFER_FILL;
        next_mid[slice] = fill_index;
        next_smb[slice] = 1'b1;
      end else if (victims != '0) begin
        next_kind[slice] = OFFER_VICTIM;
        next_mid[slice] = victim_index;
        next_smb[slice] = 1'b0;
      end else begin
        next_kind[slice] = OFFER_REPLAY;
        next_mid[slice] = replay_index;
        next_smb[slice] = entry_store[replay_index];
      end
    end
  end

  // an offer is rebuilt from the entry states every cycle. the slice that
  // was just served offers nothing for one cycle, since its entry has not
  // changed state yet. a fill or a replayed store asks the top for slots
  // that carry a store-merge buffer entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 4'd0;
      smb_request <= 4'd0;
    end else begin
      offer_valid <= next_valid & ~issue_pick;
      smb_request <= next_valid & next_smb;
    end
  end

  // slices with an entry whose next command goes through a slot, also while
  // it waits behind an older replay of its line. an entry whose line is
  // still being read from L2, and a retry that waits for a way, need none.
  logic [ENTRIES-1:0] fetching;
  logic [ENTRIES-1:0] entry_need;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_need
    assign fetching[index] = entry_valid[index] & (entry_state[index] == READ | entry_state[index] == WAIT);
    assign entry_need[index] = entry_valid[index] &
                               (entry_state[index] == VICTIM | entry_state[index] == FILL |
                                (entry_state[index] == READY & (!entry_no_way[index] | entry_retry[index]) &
                                 (entry_ahead[index] & fetching) == '0));
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slot_need[slice] = 1'b0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (entry_need[index] & entry_slice[index] == 2'(slice)) begin
          slot_need[slice] = 1'b1;
        end
      end
    end
  end

  // offers are kept decoded, so that the late slice choice only selects
  logic [3:0][ENTRIES-1:0] offer_entry;

  always_ff @(posedge clk) begin
    offer_kind <= next_kind;
    offer_smb <= next_smb;
    for (int slice = 0; slice < 4; slice++) begin
      offer_entry[slice] <= ENTRIES'(1) << next_mid[slice];
    end
  end

  // the offer taken this cycle
  logic [1:0] issue_kind;
  logic [MID_W-1:0] issue_mid;
  logic issue_row;
  logic [ENTRIES-1:0] issued;

  always_comb begin
    issued = '0;
    issue_kind = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (issue_pick[slice]) begin
        issued = issued | offer_entry[slice];
        issue_kind = issue_kind | offer_kind[slice];
      end
    end
    issue_mid = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (issued[index]) begin
        issue_mid = issue_mid | MID_W'(index);
      end
    end
  end

  assign issue_row = (issued & victim_first) == '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_downward <= 1'b0;
    end else if (issue_pick != 4'd0 & issue_kind == OFFER_REPLAY) begin
      replay_downward <= !replay_downward;
    end
  end

  // command fields of the taken offer
  always_comb begin
    command_ports = '0;
    command_rtag0 = '0;
    command_rtag1 = '0;
    command_scope = '0;
    command_ltag = '0;
    command_set = '0;
    command_way = '0;
    command_be = '0;
    command_data = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (issued[index]) begin
        command_ports = command_ports | entry_ports[index];
        command_rtag0 = command_rtag0 | entry_rtag0[index];
        command_rtag1 = command_rtag1 | entry_rtag1[index];
        command_scope = command_scope | entry_scope[index];
        command_ltag = command_ltag | (issue_kind == OFFER_VICTIM ? entry_vtag[index] : entry_ltag[index]);
        command_set = command_set | entry_set[index];
        command_way = command_way | entry_way[index];
        command_be = command_be | entry_be[index];
        command_data = command_data | entry_data[index];
      end
    end
    case (issue_kind)
      OFFER_FILL: command_op = OP_FILL;
      OFFER_VICTIM: command_op = OP_DRAIN;
      default: command_op = entry_store[issue_mid] ? OP_STORE : OP_LOAD;
    endcase
    command_replay = issue_kind == OFFER_REPLAY;
    command_victim = issue_kind == OFFER_VICTIM;
    command_mid = issue_mid;
    command_row = issue_kind == OFFER_VICTIM ? issue_row : entry_row[issue_mid];
    if (issue_kind != OFFER_REPLAY) begin
      command_ports = 2'b00;
    end
    if (issue_kind == OFFER_FILL) begin
      command_be = '1;
    end
  end

  // L2 reads. a read waits while a victim of the same set is still being
  // drained, since that victim may be the line it reads.
  logic [ENTRIES-1:0] read_ready;
  logic [MID_W-1:0] read_index;
  logic read_take;

  logic [ENTRIES-1:0] read_state;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_read_state
    assign read_state[index] = entry_valid[index] & (entry_state[index] == WAIT | entry_state[index] == FILL);
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_read_ready
    logic [ENTRIES-1:0] same_set;
    logic [ENTRIES-1:0] same_row;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign same_set[other] = entry_slice[other] == entry_slice[index] & entry_set[other] == entry_set[index];
      assign same_row[other] = (entry_ahead[index][other] | entry_ahead[other][index]) & entry_row[other] == entry_row[index];
    end

    assign set_draining[index] = (same_set & victim_state) != '0;
    assign read_ready[index] = entry_valid[index] & entry_state[index] == READ & !set_draining[index] &
                               (same_row & read_state) == '0;
  end

  always_comb begin
    read_index = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (read_ready[index]) begin
        read_index = MID_W'(index);
      end
    end
  end

  assign read_valid = read_ready != '0;
  assign read_row = {entry_ltag[read_index], entry_set[read_index], entry_slice[read_index], entry_row[read_index]};
  assign read_take = read_valid & read_allowed;

  // entries waiting for a response, in the order of their reads
  logic [ENTRIES-1:0][MID_W-1:0] order;
  logic [MID_W-1:0] order_write;
  logic [MID_W-1:0] order_read;
  logic [MID_W-1:0] response_mid;

  assign response_mid = order[order_read];

  // responses share the entry write port with store events. a response that
  // meets a store event waits in the capture register or the hold register,
  // and l2_rsp_ready falls while both could be in use.
  logic store_write;
  logic capture_kept;
  logic capture_valid;
  logic capture_move;
  logic hold_valid;
  logic hold_next;
  logic kept_next;
  logic [ROW_W-1:0] hold_data;
  logic hold_clk;
  logic response_write;
  logic [ROW_W-1:0] write_data;

  assign store_write = new_event & event_store;
  assign capture_valid = response_valid | capture_kept;
  assign response_write = !store_write & (hold_valid | capture_valid);
  assign write_data = store_write ? event_data : (hold_valid ? hold_data : response_data);
  assign capture_move = capture_valid & hold_valid != store_write;
  assign hold_next = hold_valid ? (store_write | capture_valid) : (store_write & capture_valid);
  assign kept_next = capture_valid & hold_valid & store_write;
  assign response_room = 2'(hold_next) + 2'(kept_next) + 2'(response_ready) <= 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      capture_kept <= 1'b0;
      order_write <= '0;
      order_read <= '0;
    end else begin
      hold_valid <= hold_next;
      capture_kept <= kept_next;
      if (read_take) begin
        order_write <= order_write + MID_W'(1);
      end
      if (response_write) begin
        order_read <= order_read + MID_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      order[order_write] <= read_index;
    end
  end

  l1d_clock_gate u_hold_gate (
    .clk(clk),
    .enable(capture_move | reset),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= response_data;
  end

  // entry data and byte enables
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry_data
    logic be_clk;
    logic data_clk;
    logic data_write;

    assign data_write = (allocate[index] & event_store) | (response_write & response_mid == MID_W'(index));

    l1d_clock_gate u_be_gate (
      .clk(clk),
      .enable(allocate[index] | reset),
      .test_enable(scan_en),
      .gated_clk(be_clk)
    );

    l1d_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_write | reset),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    logic [ROW_BYTES-1:0] be;
    logic [ROW_W-1:0] data;

    always_ff @(posedge be_clk) begin
      be <= event_mask;
    end

    always_ff @(posedge data_clk) begin
      data <= write_data;
    end

    assign entry_be[index] = be;
    assign entry_data[index] = data;
  end

  // entry state

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic valid;
    logic [2:0] state;
    logic [1:0] slice;
    logic [SET_W-1:0] set;
    logic [LTAG_W-1:0] ltag;
    logic row;
    logic [WAY_W-1:0] way;
    logic store;
    logic [1:0] ports;
    logic [TAG_W-1:0] rtag0;
    logic [TAG_W-1:0] rtag1;
    logic [1:0] scope;
    logic no_way;
    logic way_known;
    logic retry;
    logic [LTAG_W-1:0] vtag;
    logic [1:0] vneed;
    logic [1:0] vissued;
    logic release_wait;
    logic [RELQ_DEPTH-1:0] early;
    logic [ENTRIES-1:0] ahead;
    logic [ENTRIES-1:0] victims_ahead;
    logic victim_result;
    logic [1:0] vneed_next;
    logic [1:0] vissued_next;
    logic [RELQ_DEPTH-1:0] early_marked;
    logic [RELQ_DEPTH-1:0] early_next;

    assign victim_result = victim_result_valid & victim_result_mid == MID_W'(index);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (allocate[index]) begin
        valid <= 1'b1;
      end else if (completed[index]) begin
        valid <= 1'b0;
      end
    end

    // access fields of a new event
    always_ff @(posedge clk) begin
      if (allocate[index]) begin
        slice <= event_slice;
        set <= event_set;
        ltag <= event_ltag;
        row <= event_row;
        store <= event_store;
        ports <= event_ports;
        rtag0 <= event_rtag0;
        rtag1 <= event_rtag1;
        scope <= event_scope;
      end
    end

    // order behind older entries of the line, and release fences seen
    always_comb begin
      early_marked = early;
      if (fence_valid & slice == fence_slice) begin
        early_marked[fence_position] = 1'b1;
      end
      early_next = release_done ? {1'b0, early_marked[RELQ_DEPTH-1:1]} : early_marked;
    end

    always_ff @(posedge clk) begin
      if (allocate[index]) begin
        ahead <= same_line;
        early <= '0;
      end else begin
        ahead <= ahead & ~completed;
        early <= early_next;
      end
    end

    // victim rows
    always_comb begin
      vneed_next = vneed;
      vissued_next = vissued;
      if (issued[index] & issue_kind == OFFER_VICTIM) begin
        vissued_next[issue_row] = 1'b1;
      end
      if (victim_result) begin
        vissued_next[victim_result_row] = 1'b0;
        if (victim_result_done) begin
          vneed_next[victim_result_row] = 1'b0;
        end
      end
    end

    // outcome of an event, new or from a replay, then the steps of the entry
    always_ff @(posedge clk) begin
      if (allocate[index] | replayed[index]) begin
        state <= event_state;
        way <= event_way;
        no_way <= event_kind == EV_NO_WAY;
        way_known <= event_kind != EV_JOIN & event_kind != EV_NO_WAY;
        vtag <= event_vtag;
        vneed <= (event_kind == EV_MISS_LINE & event_victim) ? event_vdirty : 2'b00;
        vissued <= 2'b00;
        release_wait <= event_due;
        victims_ahead <= (event_kind == EV_MISS_LINE & event_victim) ? event_set_victims : '0;
      end else begin
        victims_ahead <= victims_ahead & victim_state;
        vneed <= vneed_next;
        vissued <= vissued_next;
        if (state == VICTIM & vneed_next == 2'b00) begin
          state <= store ? READY : READ;
          release_wait <= 1'b0;
        end else if (walk_result_valid & victim_way[index]) begin
          release_wait <= 1'b1;
        end
        if (issued[index] & issue_kind == OFFER_FILL) begin
          state <= READY;
        end
        if (issued[index] & issue_kind == OFFER_REPLAY) begin
          state <= ISSUED;
        end
        if (read_take & read_index == MID_W'(index)) begin
          state <= WAIT;
        end
        if (response_write & response_mid == MID_W'(index)) begin
          state <= FILL;
        end
      end
    end

    // a new event tries once, and an access that found no way tries again
    // only after something unpinned a way since its replay was sent
    always_ff @(posedge clk) begin
      if (allocate[index] | wake) begin
        retry <= 1'b1;
      end else if (issued[index] & issue_kind == OFFER_REPLAY) begin
        retry <= 1'b0;
      end
    end

    assign entry_valid[index] = valid;
    assign entry_state[index] = state;
    assign entry_slice[index] = slice;
    assign entry_set[index] = set;
    assign entry_ltag[index] = ltag;
    assign entry_row[index] = row;
    assign entry_way[index] = way;
    assign entry_store[index] = store;
    assign entry_ports[index] = ports;
    assign entry_rtag0[index] = rtag0;
    assign entry_rtag1[index] = rtag1;
    assign entry_scope[index] = scope;
    assign entry_no_way[index] = no_way;
    assign entry_way_known[index] = way_known;
    assign entry_retry[index] = retry;
    assign entry_vtag[index] = vtag;
    assign entry_vneed[index] = vneed;
    assign entry_vissued[index] = vissued;
    assign entry_release_wait[index] = release_wait;
    assign entry_ahead[index] = ahead;
    assign entry_victims_ahead[index] = victims_ahead;
    assign victim_first[index] = vneed[0] & !vissued[0];
    assign early_first[index] = early[0];
  end

  // stores of the head release's scope that arrived before its fence
  assign early_store = (entry_valid & early_first & entry_store & scope_match) != '0;

endmodule
