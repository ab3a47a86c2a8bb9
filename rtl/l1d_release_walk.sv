module l1d_release_walk
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // release requests and their fences
  input  logic relreq_valid,
  input  logic [1:0] relreq_scope,
  input  logic relreq_port,
  input  logic [7:0] relreq_rtag,
  input  logic fence_valid,
  input  logic [1:0] fence_slice,
  output logic [1:0] fence_position,
  output logic [1:0] release_scope,
  output logic release_done,
  output logic walk_start,
  input  logic early_store,

  // logs
  input  logic [3:0] force_walk,
  input  logic [3:0] log_overflow,
  input  logic [3:0][8:0] log_head,
  input  logic [3:0][8:0] log_tail,
  input  logic [3:0][35:0] log_entries,
  input  logic [3:0][3:0] log_valid,
  output logic [3:0] log_clear,
  output logic [3:0] log_read,
  output logic [8:0] log_scan,
  output logic [3:0] log_done,
  output logic [8:0] log_limit,
  output logic [3:0] slice_ahead,

  // lines being walked, two for each slice
  output logic [7:0] slot_holding,
  output logic [7:0][4:0] slot_set,
  output logic [7:0][1:0] slot_way,
  input  logic [7:0] slot_fill_pending,
  output logic slot_freed,
  output logic [1:0] line_slice,
  output logic [4:0] line_set,
  input  logic [7:0] slot_set_victim,
  input  logic line_set_victim,
  output logic [7:0] slot_victim_due,
  input  logic [7:0] slot_victim_arrived,

  // commands offered for each slice
  output logic [3:0] drain_ready,
  output logic [3:0] drain_slot,
  output logic [3:0] drain_row,
  output logic [3:0] clean_ready,
  output logic [3:0] clean_slot,
  input  logic drain_issue,
  input  logic [1:0] drain_issue_slice,
  input  logic clean_issue,
  input  logic [1:0] clean_issue_slice,

  // drain results of walked lines
  input  logic result_valid,
  input  logic [2:0] result_slot,
  input  logic result_row,
  input  logic result_done,
  input  logic result_due,

  // completion
  input  logic victim_waiting,
  input  logic [2:0] queued_count,
  input  logic [2:0] accepted_count,
  output logic done_valid,
  output logic done_port,
  output logic [7:0] done_rtag
);

  typedef enum logic [2:0] {
    IDLE,
    FENCE,
    WALK,
    DRAIN,
    SEQUENCE
  } phase_t;

  phase_t phase;

  // release queue
  logic [RELQ_DEPTH-1:0][1:0] queue_scope;
  logic [RELQ_DEPTH-1:0] queue_port;
  logic [RELQ_DEPTH-1:0][7:0] queue_rtag;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (relreq_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (finish) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(relreq_valid) - 3'(finish);
    end
  end

  always_ff @(posedge clk) begin
    if (relreq_valid) begin
      queue_scope[queue_write] <= relreq_scope;
      queue_port[queue_write] <= relreq_port;
      queue_rtag[queue_write] <= relreq_rtag;
    end
  end

  assign release_scope = queue_scope[queue_read];
  assign release_done = finish;

  // fences received from each slice for the queued releases
  logic [3:0] fence_seen;
  logic [3:0][1:0] fence_next_position;
  logic fenced;

  for (genvar slice = 0; slice < 4; slice++) begin : g_fence
    logic [2:0] count;

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= 3'd0;
      end else begin
        count <= count + 3'(fence_valid & fence_slice == 2'(slice)) - 3'(finish);
      end
    end

    assign fence_seen[slice] = count != 3'd0;
    assign fence_next_position[slice] = count[1:0];
  end

  assign fence_position = fence_next_position[fence_slice];
  assign fenced = fence_seen == 4'hf;

  // snapshot
  logic snapshot;
  logic full_walk;
  logic full_mode;
  logic [8:0] limit;
  logic [9:0] walk_count;

  assign snapshot = phase == FENCE & fenced & !early_store;
  assign walk_start = snapshot;
  assign full_walk = log_overflow[release_scope] | force_walk[release_scope];

  always_comb begin
    for (int scope = 0; scope < 4; scope++) begin
      log_clear[scope] = snapshot & full_walk & release_scope == 2'(scope);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      full_mode <= full_walk;
      limit <= log_tail[release_scope];
    end
  end

  assign log_limit = limit;

  // slots
  logic [7:0] slot_valid;
  logic [7:0] slot_newer;
  logic [7:0][1:0] slot_issued;
  logic [7:0][1:0] slot_done;
  logic [7:0] slot_started;
  logic [7:0] slot_cleaning;
  logic [7:0] slot_free;
  logic [7:0] slot_clean_ready;
  logic [7:0] slot_drain_ready;
  logic [7:0] slot_row;
  logic [7:0] slot_victim_wait;
  logic [7:0] slot_due;
  logic clean_sent;

  assign slot_holding = slot_valid & slot_started & ~slot_cleaning;
  assign slot_victim_due = slot_valid & slot_due;

  // a clean is sent only in a cycle in which its slice gets no operation, so
  // it reaches the tags before any later drain of that slice, and its slot
  // is free as soon as it has been sent. a slot whose drain reported victim
  // rows that the miss table has no event for yet is kept, without a hold,
  // until that event arrives, so that the release still waits for the rows.
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_state
    assign slot_free[slot] = slot_valid[slot] & slot_cleaning[slot] & !slot_due[slot];
    assign slot_clean_ready[slot] = slot_valid[slot] & !slot_cleaning[slot] & slot_done[slot] == 2'b11 &
                                    !slot_fill_pending[slot];
    assign slot_row[slot] = slot_issued[slot][0] | slot_done[slot][0];
    assign slot_drain_ready[slot] = slot_valid[slot] & !slot_cleaning[slot] & !slot_victim_wait[slot] &
                                    (slot_issued[slot] | slot_done[slot]) != 2'b11;
  end

  // the older line of a slice goes first
  for (genvar slice = 0; slice < 4; slice++) begin : g_offer
    logic older;

    assign older = slot_newer[2 * slice] & slot_valid[2 * slice];
    assign drain_slot[slice] = slot_drain_ready[2 * slice + 1] & (older | !slot_drain_ready[2 * slice]);
    assign drain_ready[slice] = slot_drain_ready[2 * slice] | slot_drain_ready[2 * slice + 1];
    assign drain_row[slice] = slot_row[2 * slice + 32'(drain_slot[slice])];
    assign clean_slot[slice] = slot_clean_ready[2 * slice + 1] & (older | !slot_clean_ready[2 * slice]);
    assign clean_ready[slice] = slot_clean_ready[2 * slice] | slot_clean_ready[2 * slice + 1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clean_sent <= 1'b0;
    end else begin
      clean_sent <= clean_issue;
    end
  end

  assign slot_freed = clean_sent;

  // next line to walk, from the log or from the counter of a full walk.
  //
  // The log is read one word a cycle, from the position of the snapshot's log head up to the
  // limit, and the entries of each word are sorted by slice into four queues. A slice takes the
  // entries of a word together when its queue has room for all of them; otherwise it passes over
  // them and every later entry of its own in that pass, and notes the word. Once a pass has read
  // the limit, the next pass starts at the first word that any slice passed over, and each slice
  // takes entries only from the word that it noted, so every entry is queued once. The log keeps
  // the release's entries until its walk ends. A slice whose queue is full thus holds up none of
  // the other slices.
  //
  // Each slice moves the line at its queue head into its own stage register when that is empty or
  // placed in this cycle, and drops a head whose line is marked in the map of placed ways or
  // waits in its stage register. Each cycle the lowest slice whose stage holds a line and that has
  // a free slot places it. Every staged line is marked in the map, so a line listed twice in the
  // log is walked once.
  localparam int SLICE_QUEUE_DEPTH = 16;
  localparam int QUEUE_W = $clog2(SLICE_QUEUE_DEPTH);

  logic [8:0] scan;
  logic [8:0] start;
  logic scan_last;
  logic read_pending;
  logic [8:0] read_position;
  logic [3:0] word_valid;
  logic [3:0][8:0] word_entry;
  logic [8:0] word_position;
  logic [6:0] word_index;
  logic [3:0] wanted;
  logic [3:0][6:0] take_from;
  logic [3:0] passed;
  logic [3:0][6:0] passed_at;
  logic any_passed;
  logic [8:0] pass_restart;
  logic pass_end;
  logic [3:0] slice_takes;
  logic [3:0] word_slices;
  logic [3:0] word_move;
  logic [3:0] slice_passes;
  logic [3:0][2:0] word_need;
  logic [3:0][3:0][1:0] word_rank;
  logic [3:0] slice_queue_fits;
  logic [3:0][SLICE_QUEUE_DEPTH-1:0][6:0] slice_queue_entry;
  logic [3:0][QUEUE_W-1:0] slice_queue_head;
  logic [3:0][QUEUE_W-1:0] slice_queue_tail;
  logic [3:0][QUEUE_W:0] slice_queue_count;
  logic [3:0][127:0] walked;
  logic [3:0][6:0] head_entry;
  logic [3:0] head_known;
  logic [3:0] stage_valid;
  logic [3:0][6:0] stage_entry;
  logic [3:0] stage_free;
  logic [3:0] stage_load;
  logic [7:0] slot_room;
  logic [3:0] placeable;
  logic [3:0] place_pick;
  logic [3:0] pop;
  logic count_load;
  logic [1:0] count_slice;
  logic [6:0] count_entry;
  logic [8:0] line;
  logic [1:0] line_way;
  logic [1:0] room;
  logic place;
  logic place_upper;
  logic log_end;
  logic walk_end;

  // a slot can take a line when it is empty or freed this cycle
  assign slot_room = ~slot_valid | slot_free;

  // placing: the lowest slice whose stage holds a line and that has a free slot
  for (genvar slice = 0; slice < 4; slice++) begin : g_room
    assign placeable[slice] = stage_valid[slice] & |slot_room[2 * slice +: 2];
  end

  assign place_pick = placeable & -placeable;
  assign place = placeable != 4'd0;

  always_comb begin
    line = {2'd0, stage_entry[0]};
    for (int slice = 1; slice < 4; slice++) begin
      if (place_pick[slice]) begin
        line = {2'(slice), stage_entry[slice]};
      end
    end
  end

  assign line_slice = line[8:7];
  assign line_set = line[6:2];
  assign line_way = line[1:0];

  assign room = slot_room[2 * line_slice +: 2];
  assign place_upper = !room[0];

  // the scan of the log: one word a cycle from the snapshot's log head to the limit
  assign scan_last = scan[8:2] == limit[8:2];

  always_comb begin
    for (int scope = 0; scope < 4; scope++) begin
      log_read[scope] = phase == WALK & !full_mode & release_scope == 2'(scope) & scan != limit;
    end
  end

  assign log_scan = scan;

  // the incoming word, consumed in the cycle in which it arrives
  assign word_index = word_position[8:2] - start[8:2];

  always_comb begin
    word_need = '0;
    word_rank = '0;
    word_slices = '0;
    for (int index = 0; index < 4; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        word_rank[index][slice] = word_need[slice][1:0];
      end
      if (word_valid[index]) begin
        word_need[word_entry[index][8:7]] = word_need[word_entry[index][8:7]] + 3'd1;
        word_slices[word_entry[index][8:7]] = 1'b1;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_takes[slice] = wanted[slice] & !passed[slice] & word_index >= take_from[slice];
      slice_queue_fits[slice] = slice_takes[slice] &
                                (QUEUE_W + 1)'(word_need[slice]) <=
                                (QUEUE_W + 1)'(SLICE_QUEUE_DEPTH) - slice_queue_count[slice];
      slice_passes[slice] = word_slices[slice] & slice_takes[slice] & !slice_queue_fits[slice];
    end
    for (int index = 0; index < 4; index++) begin
      word_move[index] = word_valid[index] & slice_queue_fits[word_entry[index][8:7]];
    end
  end

  // a pass after which a slice still has entries to take ends once it has read the limit and its
  // last word has been taken
  assign pass_end = phase == WALK & !full_mode & scan == limit & !read_pending & word_valid == 4'd0 & any_passed;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      word_valid <= 4'd0;
    end else begin
      read_pending <= log_read != 4'd0;
      word_valid <= read_pending ? log_valid[release_scope] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= scan;
    if (read_pending) begin
      word_entry <= log_entries[release_scope];
      word_position <= read_position;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      scan <= log_head[release_scope];
      start <= log_head[release_scope];
      wanted <= 4'hf;
      take_from <= '0;
      passed <= 4'd0;
      any_passed <= 1'b0;
    end else if (pass_end) begin
      scan <= pass_restart;
      wanted <= passed;
      take_from <= passed_at;
      passed <= 4'd0;
      any_passed <= 1'b0;
    end else begin
      if (log_read != 4'd0) begin
        scan <= scan_last ? limit : {scan[8:2] + 7'd1, 2'd0};
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_passes[slice]) begin
          passed[slice] <= 1'b1;
          passed_at[slice] <= word_index;
        end
      end
      if (slice_passes != 4'd0 & !any_passed) begin
        any_passed <= 1'b1;
        pass_restart <= word_position;
      end
    end
  end

  // queue heads: a head whose line was marked or waits in its stage register is dropped, and
  // the next one moves into the stage register when that is free in the next cycle
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      head_entry[slice] = slice_queue_entry[slice][slice_queue_head[slice]];
      head_known[slice] = slice_queue_count[slice] != '0 &
                          (walked[slice][head_entry[slice]] | stage_valid[slice] & stage_entry[slice] == head_entry[slice]);
      stage_free[slice] = !stage_valid[slice] | place_pick[slice];
      stage_load[slice] = phase == WALK & !full_mode & slice_queue_count[slice] != '0 & !head_known[slice] &
                          stage_free[slice];
    end
    pop = stage_load | head_known;
  end

  // a full walk stages the ways in the order of its counter
  assign count_slice = walk_count[1:0];
  assign count_entry = {walk_count[8:4], walk_count[3:2]};
  assign count_load = phase == WALK & full_mode & !walk_count[9] & stage_free[count_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_stage
    logic count_here;

    assign count_here = count_load & count_slice == 2'(slice);

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid[slice] <= 1'b0;
      end else begin
        stage_valid[slice] <= stage_load[slice] | count_here | stage_valid[slice] & !place_pick[slice];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load[slice]) begin
        stage_entry[slice] <= head_entry[slice];
      end else if (count_here) begin
        stage_entry[slice] <= count_entry;
      end
    end

    // a staged line is marked in its slice's map; the snapshot clears the map before the walk
    // reads it
    always_ff @(posedge clk) begin
      for (int way = 0; way < 128; way++) begin
        walked[slice][way] <= !snapshot & (walked[slice][way] | stage_valid[slice] & stage_entry[slice] == 7'(way));
      end
    end
  end

  always_comb begin
    log_end = scan == limit & !read_pending & word_valid == 4'd0 & !any_passed & stage_valid == 4'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_queue_count[slice] != '0) begin
        log_end = 1'b0;
      end
    end
  end

  assign walk_end = phase == WALK & (full_mode ? walk_count[9] & stage_valid == 4'd0 : log_end);

  // the log's head moves to the limit once the walk has ended
  always_comb begin
    for (int scope = 0; scope < 4; scope++) begin
      log_done[scope] = walk_end & !full_mode & release_scope == 2'(scope);
    end
  end

  // the entries of a slice that enter its queue take the positions from its tail on, in word order:
  // position p takes the entry of rank p - tail when that is below the number added
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic [3:0][6:0] ranked;
    logic [3:0][6:0] lane;
    logic [QUEUE_W:0] added;

    always_comb begin
      ranked = '0;
      for (int index = 0; index < 4; index++) begin
        if (word_valid[index] & word_entry[index][8:7] == 2'(slice)) begin
          ranked[word_rank[index][slice]] = word_entry[index][6:0];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        lane[bank] = ranked[2'(bank) - slice_queue_tail[slice][1:0]];
      end
    end

    assign added = slice_queue_fits[slice] ? (QUEUE_W + 1)'(word_need[slice]) : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        slice_queue_head[slice] <= '0;
        slice_queue_tail[slice] <= '0;
        slice_queue_count[slice] <= '0;
      end else begin
        if (pop[slice]) begin
          slice_queue_head[slice] <= slice_queue_head[slice] + 1'b1;
        end
        slice_queue_tail[slice] <= slice_queue_tail[slice] + added[QUEUE_W-1:0];
        slice_queue_count[slice] <= slice_queue_count[slice] + added - (QUEUE_W + 1)'(pop[slice]);
      end
    end

    for (genvar position = 0; position < SLICE_QUEUE_DEPTH; position++) begin : g_position
      logic [QUEUE_W-1:0] offset;

      assign offset = QUEUE_W'(position) - slice_queue_tail[slice];

      always_ff @(posedge clk) begin
        if ((QUEUE_W + 1)'(offset) < added) begin
          slice_queue_entry[slice][position] <= lane[position % 4];
        end
      end
    end
  end

  // slices of queued, incoming and staged entries, for which the top is asked for slots before
  // their lines are placed, so that a slice whose slots were all free has a slot when its line
  // arrives
  always_comb begin
    slice_ahead = stage_valid;
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_queue_count[slice] != '0) begin
        slice_ahead[slice] = 1'b1;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (word_valid[index]) begin
        slice_ahead[word_entry[index][8:7]] = 1'b1;
      end
    end
    if (phase != WALK | full_mode) begin
      slice_ahead = 4'd0;
    end
  end

  // the check waits for four edges of reset, since a simulation from random state can show a
  // short false one in the reset pipeline before the real one
`ifndef SYNTHESIS
  bit [2:0] reset_edges;
  initial reset_edges = '0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_edges <= reset_edges == 3'd4 ? reset_edges : reset_edges + 3'd1;
    end else if (reset_edges == 3'd4) begin
      assert (!place | room != 2'b00);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (snapshot) begin
      walk_count <= 10'd0;
    end else if (count_load) begin
      walk_count <= walk_count + 10'd1;
    end
  end

  // slot updates
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    localparam int SLICE = slot / 2;
    localparam int OTHER = slot ^ 1;

    logic placed;
    logic drained;
    logic returned;
    logic valid;
    logic [4:0] set;
    logic [1:0] way;
    logic newer;
    logic [1:0] issued;
    logic [1:0] done;
    logic started;
    logic cleaning;
    logic victim_wait;
    logic due;

    assign placed = place & line_slice == 2'(SLICE) & place_upper == slot[0];
    assign drained = drain_issue & drain_issue_slice == 2'(SLICE) & drain_slot[SLICE] == slot[0];
    assign returned = result_valid & result_slot == 3'(slot);

    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else if (placed) begin
        valid <= 1'b1;
      end else if (slot_free[slot]) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (placed) begin
        set <= line_set;
        way <= line_way;
        newer <= slot_valid[OTHER] & !slot_free[OTHER];
        issued <= 2'b00;
        done <= 2'b00;
        started <= 1'b0;
        cleaning <= 1'b0;
        due <= 1'b0;
      end else begin
        if (slot_free[OTHER]) begin
          newer <= 1'b0;
        end
        issued <= (issued | (drained ? 2'b01 << drain_row[SLICE] : 2'b00)) & ~(returned ? 2'b01 << result_row : 2'b00);
        done <= done | ((returned & result_done) ? 2'b01 << result_row : 2'b00);
        if (drained) begin
          started <= 1'b1;
        end
        if (returned & result_due) begin
          due <= 1'b1;
        end else if (slot_victim_arrived[slot]) begin
          due <= 1'b0;
        end
        if (clean_issue & clean_issue_slice == 2'(SLICE) & clean_slot[SLICE] == slot[0]) begin
          cleaning <= 1'b1;
        end
      end
    end

    // the set of a line placed now is looked up at once, so that its first
    // drain never runs on the previous line's flag
    always_ff @(posedge clk) begin
      victim_wait <= placed ? line_set_victim : slot_set_victim[slot];
    end

    assign slot_valid[slot] = valid;
    assign slot_set[slot] = set;
    assign slot_way[slot] = way;
    assign slot_newer[slot] = newer;
    assign slot_issued[slot] = issued;
    assign slot_done[slot] = done;
    assign slot_started[slot] = started;
    assign slot_cleaning[slot] = cleaning;
    assign slot_victim_wait[slot] = victim_wait;
    assign slot_due[slot] = due;
  end

  // phases of the head release
  logic rows_done;
  logic victims_due;
  logic [2:0] target;
  logic reached;

  always_comb begin
    rows_done = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_valid[slot] & slot_done[slot] != 2'b11) begin
        rows_done = 1'b0;
      end
    end
  end

  assign victims_due = slot_victim_due != 8'd0;

  // later requests can pass the target while cleans are still going out

  assign finish = phase == SEQUENCE & (reached | accepted_count == target) & slot_valid == 8'd0;

  always_ff @(posedge clk) begin
    if (phase != SEQUENCE) begin
      reached <= 1'b0;
    end else if (accepted_count == target) begin
      reached <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (queue_count != 3'd0) begin
            phase <= FENCE;
          end
        end
        FENCE: begin
          if (snapshot) begin
            phase <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (rows_done & !victim_waiting & !victims_due) begin
            phase <= SEQUENCE;
          end
        end
        default: begin
          if (finish & queue_count != 3'd1) begin
            phase <= FENCE;
          end else if (finish) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // the sequence number of the last request queued once every walked row is in
  always_ff @(posedge clk) begin
    if (phase == DRAIN) begin
      target <= queued_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_port <= queue_port[queue_read];
      done_rtag <= queue_rtag[queue_read];
    end
  end

endmodule
