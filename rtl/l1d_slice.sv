module l1d_slice
  import l1d_pkg::*;
#(
  parameter int SMB_DEPTH = SMB_ENTRIES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out,
  output logic init_done,

  input  logic cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic cmd_replay,
  input  logic [MID_W-1:0] cmd_mid,
  input  logic cmd_victim,
  input  logic cmd_hold,
  input  logic [1:0] cmd_ports,
  input  logic [TAG_W-1:0] cmd_rtag0,
  input  logic [TAG_W-1:0] cmd_rtag1,
  input  logic [1:0] cmd_scope,
  input  logic [LTAG_W-1:0] cmd_ltag,
  input  logic [SET_W-1:0] cmd_set,
  input  logic cmd_row,
  input  logic [WAY_W-1:0] cmd_way,
  input  logic [ROW_BYTES-1:0] cmd_be,
  input  logic [ROW_W-1:0] cmd_data,
  input  logic cmd_clean_valid,
  input  logic [SET_W-1:0] cmd_clean_set,
  input  logic [WAY_W-1:0] cmd_clean_way,
  input  logic evq_send,

  output logic res_valid,
  output logic [1:0] res_kind,
  output logic [1:0] res_ports,
  output logic [TAG_W-1:0] res_rtag0,
  output logic [TAG_W-1:0] res_rtag1,
  output logic [1:0] res_status,
  output logic [2:0] res_op,
  output logic [2:0] res_ev_kind,
  output logic res_replay,
  output logic [MID_W-1:0] res_mid,
  output logic [ROW_W-1:0] res_data,
  output logic [ROW_BYTES-1:0] res_mask,
  output logic [LTAG_W-1:0] res_ltag,
  output logic [SET_W-1:0] res_set,
  output logic res_row,
  output logic [WAY_W-1:0] res_way,
  output logic [1:0] res_scope,
  output logic res_append,
  output logic res_victim,
  output logic [LTAG_W-1:0] res_vtag,
  output logic [1:0] res_vdirty,

  output logic [1:0] crd_missq,
  output logic [1:0] crd_smb,
  output logic [1:0] crd_tagwb,
  output logic bubble_req,
  output logic evq_nonempty
);

  // four data macros and the mask macro
  localparam int GROUPS = 5;
  localparam int EVENT_W = 3 + 2 + 2 * TAG_W + 2 + LTAG_W + SET_W + 1 + WAY_W + ROW_BYTES + ROW_W + 3 + 1 + LTAG_W + 2;

  // scan is stitched in the flow
  assign scan_out = '0;

  // reset and tag clear
  logic rst_n_q;
  logic init_done_q;
  logic [SET_W-1:0] init_set;
  logic init_active;

  always_ff @(posedge clk)
    rst_n_q <= rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_done_q <= 1'b0;
      init_set <= '0;
    end else if (!init_done_q) begin
      init_set <= init_set + 1'b1;
      init_done_q <= &init_set;
    end
  end

  assign init_active = rst_n_q & ~init_done_q;
  assign init_done = init_done_q;

  // R2 input register
  logic r2_op_valid;
  logic r2_clean_valid;
  logic evq_send_q;
  logic [2:0] r2_op;
  logic r2_replay;
  logic [MID_W-1:0] r2_mid;
  logic r2_victim;
  logic r2_hold;
  logic [1:0] r2_ports;
  logic [TAG_W-1:0] r2_rtag0;
  logic [TAG_W-1:0] r2_rtag1;
  logic [1:0] r2_scope;
  logic [LTAG_W-1:0] r2_ltag;
  logic [SET_W-1:0] r2_set;
  logic r2_row;
  logic [WAY_W-1:0] r2_way;
  logic [SET_W-1:0] r2_clean_set;
  logic [WAY_W-1:0] r2_clean_way;
  logic [ROW_BYTES-1:0] r2_be;
  logic [ROW_W-1:0] r2_data;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      r2_op_valid <= 1'b0;
      r2_clean_valid <= 1'b0;
      evq_send_q <= 1'b0;
    end else begin
      r2_op_valid <= cmd_valid & init_done_q;
      r2_clean_valid <= cmd_clean_valid & init_done_q;
      evq_send_q <= evq_send & init_done_q;
    end
  end

  always_ff @(posedge clk) begin
    r2_op <= cmd_op;
    r2_replay <= cmd_replay;
    r2_mid <= cmd_mid;
    r2_victim <= cmd_victim;
    r2_hold <= cmd_hold;
    r2_ports <= cmd_ports;
    r2_rtag0 <= cmd_rtag0;
    r2_rtag1 <= cmd_rtag1;
    r2_scope <= cmd_scope;
    r2_ltag <= cmd_ltag;
    r2_set <= cmd_set;
    r2_row <= cmd_row;
    r2_way <= cmd_way;
    r2_clean_set <= cmd_clean_set;
    r2_clean_way <= cmd_clean_way;
  end

  // r2_be and r2_data load on every edge, with no clock gate, because a gate's enable taken from
  // cmd_valid gets only the slice's part of the cycle less the gate's clock lead; only commands
  // that carry them read them
  always_ff @(posedge clk) begin
    r2_be <= cmd_be;
    r2_data <= cmd_data;
  end

  // R2 decode
  logic r2_load;
  logic r2_store;
  logic r2_fill;
  logic r2_drain;
  logic r2_access;
  logic r2_carries_data;
  logic r2_data_read;

  assign r2_load = r2_op_valid & (r2_op == OP_LOAD);
  assign r2_store = r2_op_valid & (r2_op == OP_STORE);
  assign r2_fill = r2_op_valid & (r2_op == OP_FILL);
  assign r2_drain = r2_op_valid & (r2_op == OP_DRAIN);
  assign r2_access = r2_load | r2_store;
  assign r2_carries_data = r2_store | r2_fill;

  // skip the read for a full-row store to leave the data cycle free
  assign r2_data_read = r2_load | r2_drain | r2_fill | (r2_store & ~&r2_be);

  // a clean always comes without an operation, because each R5 decision
  // writes at most one tag word
  logic [SET_W-1:0] lookup_set;
  logic [WAY_W-1:0] lookup_way;

  assign lookup_set = r2_clean_valid ? r2_clean_set : r2_set;
  assign lookup_way = r2_clean_valid ? r2_clean_way : r2_way;

  // tag macros read in R2
  logic [3:0] tag_read;

  for (genvar w = 0; w < 4; w++) begin : g_tag_read
    assign tag_read[w] = r2_access | ((r2_fill | r2_drain | r2_clean_valid) & (lookup_way == WAY_W'(w)));
  end

  // R4 fields
  logic r4_op_valid;
  logic r4_clean;
  logic r4_load;
  logic r4_store;
  logic r4_fill;
  logic r4_drain;
  logic r4_fence;
  logic [2:0] r4_op;
  logic r4_replay;
  logic [MID_W-1:0] r4_mid;
  logic r4_victim;
  logic r4_hold;
  logic [1:0] r4_ports;
  logic [TAG_W-1:0] r4_rtag0;
  logic [TAG_W-1:0] r4_rtag1;
  logic [1:0] r4_scope;
  logic [LTAG_W-1:0] r4_ltag;
  logic [SET_W-1:0] r4_set;
  logic r4_row;
  logic [WAY_W-1:0] r4_way;
  logic [3:0] r4_match;
  logic r4_prev_same_set;
  logic r4_prev_same_ltag;
  logic [3:0][TAGWORD_W-1:0] r4_word;
  logic [3:0] r4_present;
  logic [3:0] r4_dirty;
  logic [3:0] r4_full;
  logic [3:0] r4_logged;
  logic [ROW_BYTES-1:0] r4_be;
  logic [ROW_W-1:0] r4_data;
  logic r4_word_clk;
  logic r4_be_clk;
  logic r4_data_clk;

  // tag write buffer
  logic [3:0] override;
  logic [3:0][TAGWORD_W-1:0] override_word;
  logic land_valid;
  logic [SET_W-1:0] land_set;
  logic [WAY_W-1:0] land_way;
  logic [TAGWORD_W-1:0] land_word;
  logic tag_write;
  logic [WAY_W-1:0] target_way;
  logic [3:0] line_ways;
  logic [TAGWORD_W-1:0] new_word;
  logic tag_replaces;
  logic [2:0] tag_buffer_count;

  l1d_slice_tag_buffer u_tag_buffer (
    .clk(clk),
    .reset_n(rst_n_q),
    .lookup_set(lookup_set),
    .lookup_hit(override),
    .lookup_word(override_word),
    .land_allow(~init_active),
    .way_busy(tag_read),
    .land_valid(land_valid),
    .land_set(land_set),
    .land_way(land_way),
    .land_word(land_word),
    .write_valid(tag_write),
    .write_set(r4_set),
    .write_way(target_way),
    .write_word(new_word),
    .write_replaces(tag_replaces),
    .count(tag_buffer_count)
  );

  logic [3:0][TAGWORD_W-1:0] tag_rdata;

  for (genvar w = 0; w < 4; w++) begin : g_tag
    logic landing;

    assign landing = land_valid & (land_way == WAY_W'(w));

    l1d_sram_32x46 u_tag (
      .clk(clk),
      .enable(init_active | tag_read[w] | landing),
      .write(init_active | landing),
      .addr(init_active ? init_set : (tag_read[w] ? lookup_set : land_set)),
      .wdata(init_active ? '0 : land_word),
      .rdata(tag_rdata[w])
    );
  end

  // store-merge buffer
  logic smb_hit;
  logic smb_replaces;
  logic [ROW_W-1:0] smb_data;
  logic [ROW_BYTES-1:0] smb_mask;
  logic smb_prepare;
  logic smb_write;
  logic [ROW_W-1:0] new_data;
  logic [ROW_BYTES-1:0] new_mask;
  logic [SET_W-1:0] retire_next_set;
  logic retire_next_row;
  logic [WAY_W-1:0] retire_next_way;
  logic retire_now;
  logic [ROW_W-1:0] retire_data;
  logic [ROW_BYTES-1:0] retire_mask;
  logic [2:0] smb_count;

  l1d_slice_merge_buffer #(
    .DEPTH(SMB_DEPTH)
  ) u_merge_buffer (
    .clk(clk),
    .reset_n(rst_n_q),
    .scan_en(scan_en),
    .lookup_set(r4_set),
    .lookup_row(r4_row),
    .lookup_ways(line_ways),
    .lookup_hit(smb_hit),
    .lookup_data(smb_data),
    .lookup_mask(smb_mask),
    .write_prepare(smb_prepare),
    .write_valid(smb_write),
    .write_way(target_way),
    .write_data(new_data),
    .write_mask(new_mask),
    .retire_slot(~r2_data_read),
    .retire_next_set(retire_next_set),
    .retire_next_row(retire_next_row),
    .retire_next_way(retire_next_way),
    .retire_now(retire_now),
    .retire_data(retire_data),
    .retire_mask(retire_mask),
    .write_replaces(smb_replaces),
    .count(smb_count)
  );

  // R3 register
  logic r3_op_valid;
  logic r3_clean;
  logic r3_tag_read;
  logic r3_data_read;
  logic [2:0] r3_op;
  logic r3_replay;
  logic [MID_W-1:0] r3_mid;
  logic r3_victim;
  logic r3_hold;
  logic [1:0] r3_ports;
  logic [TAG_W-1:0] r3_rtag0;
  logic [TAG_W-1:0] r3_rtag1;
  logic [1:0] r3_scope;
  logic [LTAG_W-1:0] r3_ltag;
  logic [SET_W-1:0] r3_set;
  logic r3_row;
  logic [WAY_W-1:0] r3_way;
  logic [3:0] r3_override;
  logic r3_late_same_set;
  logic [3:0][TAGWORD_W-1:0] r3_override_word;
  logic [ROW_BYTES-1:0] r3_be;
  logic [ROW_W-1:0] r3_data;
  logic r3_be_clk;
  logic r3_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      r3_op_valid <= 1'b0;
      r3_clean <= 1'b0;
      r3_tag_read <= 1'b0;
      r3_data_read <= 1'b0;
    end else begin
      r3_op_valid <= r2_op_valid;
      r3_clean <= r2_clean_valid;
      r3_tag_read <= |tag_read;
      r3_data_read <= r2_data_read;
    end
  end

  always_ff @(posedge clk) begin
    r3_op <= r2_op;
    r3_replay <= r2_replay;
    r3_mid <= r2_mid;
    r3_victim <= r2_victim;
    r3_hold <= r2_hold;
    r3_ports <= r2_ports;
    r3_rtag0 <= r2_rtag0;
    r3_rtag1 <= r2_rtag1;
    r3_scope <= r2_scope;
    r3_ltag <= r2_ltag;
    r3_set <= lookup_set;
    r3_row <= r2_row;
    r3_way <= lookup_way;
    r3_override <= override;
    r3_override_word <= override_word;
    r3_late_same_set <= lookup_set == r4_set;
  end

  l1d_clock_gate u_gate_r3_be (
    .clk(clk),
    .enable(r2_op_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(r3_be_clk)
  );

  l1d_clock_gate u_gate_r3_data (
    .clk(clk),
    .enable(r2_carries_data | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(r3_data_clk)
  );

  always_ff @(posedge r3_be_clk)
    r3_be <= r2_be;

  always_ff @(posedge r3_data_clk)
    r3_data <= r2_data;

  // keep separate address copies for the tag compare and for each
  // row-indexed macro, so that each copy can be placed beside its macro
  logic [LTAG_W-1:0] compare_ltag [4];
  logic [SET_W-1:0] group_set [GROUPS];
  logic group_row [GROUPS];
  logic group_read [GROUPS];
  logic group_use_hit [GROUPS];
  logic [WAY_W-1:0] group_fixed_way [GROUPS];

  for (genvar w = 0; w < 4; w++) begin : g_compare_copy
    (* keep *)
    always_ff @(posedge clk)
      compare_ltag[w] <= r2_ltag;
  end

  for (genvar k = 0; k < GROUPS; k++) begin : g_group_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        group_read[k] <= 1'b0;
        group_use_hit[k] <= 1'b0;
      end else begin
        group_read[k] <= r2_data_read;
        group_use_hit[k] <= r2_data_read & r2_access;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      group_set[k] <= r2_data_read ? r2_set : retire_next_set;
      group_row[k] <= r2_data_read ? r2_row : retire_next_row;
      group_fixed_way[k] <= r2_data_read ? r2_way : retire_next_way;
    end
  end

  // only a 2:1 select per way sits between the tag macro outputs and the
  // data and mask address pins. the buffered word is compared from flops
  // while the macros are read
  logic [3:0] r3_override_hit;
  logic [3:0] hit_raw;
  logic [WAY_W-1:0] hit_way_raw;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign r3_override_hit[w] = r3_override_word[w][TW_VALID] & (r3_override_word[w][LTAG_W-1:0] == r3_ltag);
    assign hit_raw[w] = r3_override[w] ? r3_override_hit[w] : (tag_rdata[w][TW_VALID] & (tag_rdata[w][LTAG_W-1:0] == compare_ltag[w]));
  end

  assign hit_way_raw = {hit_raw[3] | hit_raw[2], hit_raw[3] | hit_raw[1]};

  logic [ROW_W-1:0] data_rdata;
  logic [ROW_BYTES-1:0] mask_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_data
    l1d_sram_256x128 u_data (
      .clk(clk),
      .enable(group_read[k] | retire_now),
      .write(retire_now),
      .addr({group_set[k], group_use_hit[k] ? hit_way_raw : group_fixed_way[k], group_row[k]}),
      .wdata(retire_data[128*k +: 128]),
      .rdata(data_rdata[128*k +: 128])
    );
  end

  l1d_sram_256x64 u_mask (
    .clk(clk),
    .enable(group_read[4] | retire_now),
    .write(retire_now),
    .addr({group_set[4], group_use_hit[4] ? hit_way_raw : group_fixed_way[4], group_row[4]}),
    .wdata(retire_mask),
    .rdata(mask_rdata)
  );

  // last tag write, made by the command that was in R4 when this one was in R2
  logic twr_valid;
  logic twr_allocate;
  logic [WAY_W-1:0] twr_way;
  logic [TAGWORD_W-1:0] twr_word;
  logic [3:0] twr_hit_r3;
  logic twr_match_r3;

  for (genvar w = 0; w < 4; w++) begin : g_twr_r3
    assign twr_hit_r3[w] = twr_valid & r3_late_same_set & (twr_way == WAY_W'(w));
  end

  assign twr_match_r3 = twr_word[TW_VALID] & (twr_word[LTAG_W-1:0] == r3_ltag);

  // compare set and line with the command one stage ahead now, because its
  // tag write lands just before the R5 decision
  logic prev_same_set;
  logic prev_same_ltag;

  assign prev_same_set = r3_set == r4_set;
  assign prev_same_ltag = r3_ltag == r4_ltag;

  // R4 register
  // the operation is decoded here because its flags select wide data at R5
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      r4_op_valid <= 1'b0;
      r4_clean <= 1'b0;
      r4_load <= 1'b0;
      r4_store <= 1'b0;
      r4_fill <= 1'b0;
      r4_drain <= 1'b0;
      r4_fence <= 1'b0;
    end else begin
      r4_op_valid <= r3_op_valid;
      r4_clean <= r3_clean;
      r4_load <= r3_op_valid & (r3_op == OP_LOAD);
      r4_store <= r3_op_valid & (r3_op == OP_STORE);
      r4_fill <= r3_op_valid & (r3_op == OP_FILL);
      r4_drain <= r3_op_valid & (r3_op == OP_DRAIN);
      r4_fence <= r3_op_valid & (r3_op == OP_FENCE);
    end
  end

  always_ff @(posedge clk) begin
    r4_op <= r3_op;
    r4_replay <= r3_replay;
    r4_mid <= r3_mid;
    r4_victim <= r3_victim;
    r4_hold <= r3_hold;
    r4_ports <= r3_ports;
    r4_rtag0 <= r3_rtag0;
    r4_rtag1 <= r3_rtag1;
    r4_scope <= r3_scope;
    r4_ltag <= r3_ltag;
    r4_set <= r3_set;
    r4_row <= r3_row;
    r4_way <= r3_way;
    r4_prev_same_set <= prev_same_set;
    r4_prev_same_ltag <= prev_same_ltag;
    for (int w = 0; w < 4; w++)
      r4_match[w] <= twr_hit_r3[w] ? twr_match_r3 : hit_raw[w];
  end

  l1d_clock_gate u_gate_r4_word (
    .clk(clk),
    .enable(r3_tag_read | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(r4_word_clk)
  );

  l1d_clock_gate u_gate_r4_be (
    .clk(clk),
    .enable(r3_op_valid | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(r4_be_clk)
  );

  logic r3_carries_data;

  assign r3_carries_data = r3_op_valid & (r3_op == OP_STORE || r3_op == OP_FILL);

  l1d_clock_gate u_gate_r4_data (
    .clk(clk),
    .enable(r3_carries_data | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(r4_data_clk)
  );

  // R3 view of each way, with its row and scope bits
  logic [3:0][TAGWORD_W-1:0] stage_word;
  logic [3:0] stage_present;
  logic [3:0] stage_dirty;
  logic [3:0] stage_full;
  logic [3:0] stage_logged;

  for (genvar w = 0; w < 4; w++) begin : g_stage_word
    assign stage_word[w] = twr_hit_r3[w] ? twr_word : (r3_override[w] ? r3_override_word[w] : tag_rdata[w]);
    assign stage_present[w] = stage_word[w][TW_PRESENT_LSB + 32'(r3_row)];
    assign stage_dirty[w] = stage_word[w][TW_DIRTY_LSB + 32'(r3_row)];
    assign stage_full[w] = stage_word[w][TW_FULL_LSB + 32'(r3_row)];
    assign stage_logged[w] = stage_word[w][TW_LOGGED_LSB + 32'(r3_scope)];
  end

  always_ff @(posedge r4_word_clk) begin
    r4_word <= stage_word;
    r4_present <= stage_present;
    r4_dirty <= stage_dirty;
    r4_full <= stage_full;
    r4_logged <= stage_logged;
  end

  always_ff @(posedge r4_be_clk)
    r4_be <= r3_be;

  always_ff @(posedge r4_data_clk)
    r4_data <= r3_data;

  // R5 tag view, corrected for the tag write at the edge before. only an
  // allocation changes which line a way holds, so other writes keep the match
  logic [3:0] twr_hit_r4;
  logic [3:0][TAGWORD_W-1:0] view_word;
  logic [3:0] view_match;
  logic [3:0] view_valid;
  logic [3:0] view_pending;
  logic [3:0] view_dirty_any;
  logic [3:0] view_logged_any;
  logic [3:0] view_present;
  logic [3:0] view_dirty;
  logic [3:0] view_full;
  logic [3:0] view_logged;

  for (genvar w = 0; w < 4; w++) begin : g_view
    assign twr_hit_r4[w] = twr_valid & r4_prev_same_set & (twr_way == WAY_W'(w));
    assign view_word[w] = twr_hit_r4[w] ? twr_word : r4_word[w];
    assign view_match[w] = (twr_hit_r4[w] & twr_allocate) ? r4_prev_same_ltag : r4_match[w];
    assign view_valid[w] = view_word[w][TW_VALID];
    assign view_pending[w] = view_word[w][TW_PENDING];
    assign view_dirty_any[w] = |view_word[w][TW_DIRTY_LSB +: 2];
    assign view_logged_any[w] = |view_word[w][TW_LOGGED_LSB +: 4];
    assign view_present[w] = twr_hit_r4[w] ? twr_word[TW_PRESENT_LSB + 32'(r4_row)] : r4_present[w];
    assign view_dirty[w] = twr_hit_r4[w] ? twr_word[TW_DIRTY_LSB + 32'(r4_row)] : r4_dirty[w];
    assign view_full[w] = twr_hit_r4[w] ? twr_word[TW_FULL_LSB + 32'(r4_row)] : r4_full[w];
    assign view_logged[w] = twr_hit_r4[w] ? twr_word[TW_LOGGED_LSB + 32'(r4_scope)] : r4_logged[w];
  end

  // operation
  logic load;
  logic store;
  logic fill;
  logic drain;
  logic fence;
  logic access;
  logic port_access;

  assign load = r4_load;
  assign store = r4_store;
  assign fill = r4_fill;
  assign drain = r4_drain;
  assign fence = r4_fence;
  assign access = r4_load | r4_store;
  assign port_access = access & ~r4_replay;

  // line way, one-hot
  logic hit;
  logic [TAGWORD_W-1:0] line_word;

  assign hit = access & |view_match;
  assign line_ways = access ? view_match : (4'b0001 << r4_way);

  always_comb begin
    line_word = '0;
    for (int w = 0; w < 4; w++)
      line_word = line_word | ({TAGWORD_W{line_ways[w]}} & view_word[w]);
  end

  // held lines, set compared a cycle early
  logic [1:0] held_valid;
  logic [SET_W-1:0] held_set [2];
  logic [WAY_W-1:0] held_line_way [2];
  logic [1:0] held_early_match;
  logic [1:0] held_written;
  logic [1:0] held_set_match;
  logic [3:0] held_way;
  logic [1:0] hold_take;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      held_early_match[i] <= held_set[i] == r3_set;
  end

  for (genvar i = 0; i < 2; i++) begin : g_held_match
    assign held_set_match[i] = held_written[i] ? r4_prev_same_set : held_early_match[i];
  end

  for (genvar w = 0; w < 4; w++) begin : g_held
    assign held_way[w] = (held_valid[0] & held_set_match[0] & (held_line_way[0] == WAY_W'(w)))
                       | (held_valid[1] & held_set_match[1] & (held_line_way[1] == WAY_W'(w)));
  end

  // pending lines
  logic table_hit;
  logic [WAY_W-1:0] table_way;
  logic table_last;
  logic [1:0] owed_rows;
  logic set_owed;
  logic table_event;
  logic table_allocate;
  logic table_complete;
  logic victim_drained;
  logic [1:0] victim_owed;

  l1d_slice_pending_table u_pending_table (
    .clk(clk),
    .reset_n(rst_n_q),
    .early_ltag(r3_ltag),
    .early_set(r3_set),
    .same_as_previous(r4_prev_same_set & r4_prev_same_ltag),
    .same_set_as_previous(r4_prev_same_set),
    .lookup_ltag(r4_ltag),
    .lookup_set(r4_set),
    .lookup_hit(table_hit),
    .lookup_way(table_way),
    .lookup_last(table_last),
    .owed_way(r4_way),
    .owed_rows(owed_rows),
    .set_owed(set_owed),
    .event_valid(table_event),
    .event_way(target_way),
    .allocate_valid(table_allocate),
    .allocate_owed(victim_owed),
    .complete_valid(table_complete),
    .drained_valid(victim_drained),
    .drained_row(r4_row)
  );

  // victim choice: an invalid way, then a clean way, then a dirty way, never one that is
  // pending or held. a walk drain holds an invalid way as well, until its clean
  logic [WAY_W-1:0] victim_pointer;
  logic [3:0] victim_invalid;
  logic [3:0] victim_clean;
  logic [3:0] victim_dirty;
  logic [3:0] victim_class;
  logic victim_found;
  logic [3:0] victim_ways;
  logic [TAGWORD_W-1:0] victim_word;
  logic victim_has_dirty;

  assign victim_invalid = ~view_valid & ~held_way;
  assign victim_clean = view_valid & ~view_dirty_any & ~view_pending & ~held_way;
  assign victim_dirty = view_valid & view_dirty_any & ~view_pending & ~held_way;

  always_comb begin
    if (|victim_invalid)
      victim_class = victim_invalid;
    else if (|victim_clean)
      victim_class = victim_clean;
    else
      victim_class = victim_dirty;
  end

  assign victim_found = |victim_class;

  always_comb begin
    victim_ways = '0;
    for (int i = 3; i >= 0; i--) begin
      if (victim_class[victim_pointer + WAY_W'(i)]) begin
        victim_ways = '0;
        victim_ways[victim_pointer + WAY_W'(i)] = 1'b1;
      end
    end
  end

  assign victim_has_dirty = |(victim_ways & view_valid & view_dirty_any);

  always_comb begin
    victim_word = '0;
    for (int w = 0; w < 4; w++)
      victim_word = victim_word | ({TAGWORD_W{victim_ways[w]}} & view_word[w]);
  end

  // outcome
  logic join_line;
  logic miss;
  logic allocate;
  logic no_way;
  logic held;
  logic row_present;
  logic row_dirty;
  logic row_full;
  logic [ROW_BYTES-1:0] base_mask;
  logic [ROW_W-1:0] base_data;
  logic [ROW_BYTES-1:0] valid_bytes;
  logic covered;
  logic load_done;
  logic row_miss;
  logic store_done;
  logic held_event;
  logic line_miss;
  logic complete;
  logic event_out;
  logic [2:0] ev_kind;
  logic set_pending;
  logic clear_pending;
  logic append;

  logic [3:0] target_ways;
  logic row_logged;
  logic line_pending;

  // an access that misses has no line way and its row bits read as zero
  assign row_present = |(line_ways & view_present);
  assign row_dirty = |(line_ways & view_dirty);
  assign row_full = |(line_ways & view_full);
  assign row_logged = |(line_ways & view_logged);
  assign line_pending = |(line_ways & view_pending);

  assign join_line = port_access & (table_hit | line_pending);
  assign miss = access & ~join_line & ~hit;
  assign allocate = miss & victim_found;
  assign no_way = miss & ~victim_found;
  assign held = |(view_match & held_way);

  always_comb begin
    if (!access)
      target_ways = line_ways;
    else if (hit)
      target_ways = view_match;
    else if (port_access && table_hit)
      target_ways = 4'b0001 << table_way;
    else
      target_ways = victim_ways;
  end

  assign target_way = {target_ways[3] | target_ways[2], target_ways[3] | target_ways[1]};

  assign base_data = smb_hit ? smb_data : data_rdata;
  assign base_mask = smb_hit ? smb_mask : mask_rdata;
  assign valid_bytes = {ROW_BYTES{row_present}} & ({ROW_BYTES{row_full}} | base_mask);
  assign covered = row_present & (row_full | ((base_mask & r4_be) == r4_be));

  assign load_done = load & ~join_line & hit & covered;
  assign row_miss = load & ~join_line & hit & ~covered;
  assign held_event = store & ~join_line & held;
  // a store allocates without fetch only in a set that owes no rows of an
  // evicted line. otherwise it waits in the miss table until they are drained,
  // since the evicted line may be its own, and its new copy could reach L2
  // ahead of the old rows
  assign store_done = (store & ~join_line & hit & ~held) | (store & allocate & ~victim_has_dirty & ~set_owed);
  assign line_miss = allocate & ~store_done;
  assign complete = load_done | store_done;
  assign event_out = access & ~complete;
  // every event on a line that is present pins its way, and so does a
  // replayed store that allocates without fetch while later accesses of its
  // line are still counted, so a line with accesses still in the miss path is
  // never chosen as a victim
  assign set_pending = line_miss | (event_out & hit) | (allocate & table_hit & ~table_last);
  assign clear_pending = complete & r4_replay & (~table_hit | table_last);
  assign append = store_done & ~row_logged;

  always_comb begin
    if (fence)
      ev_kind = EV_FENCE;
    else if (join_line)
      ev_kind = EV_JOIN;
    else if (held_event)
      ev_kind = EV_HELD;
    else if (row_miss)
      ev_kind = EV_MISS_ROW;
    else if (no_way)
      ev_kind = EV_NO_WAY;
    else
      ev_kind = EV_MISS_LINE;
  end

  // row merge
  logic dirty_row;
  logic [ROW_BYTES-1:0] covered_bytes;
  logic [ROW_BYTES-1:0] merge_bytes;
  logic new_full;

  assign dirty_row = row_present & row_dirty;
  assign covered_bytes = dirty_row ? base_mask : valid_bytes;
  assign merge_bytes = store ? r4_be : (r4_be & ~covered_bytes);
  assign new_full = &(valid_bytes | r4_be);

  always_comb begin
    if (store)
      new_mask = dirty_row ? (base_mask | r4_be) : r4_be;
    else
      new_mask = dirty_row ? base_mask : (covered_bytes | r4_be);
  end

  for (genvar i = 0; i < ROW_BYTES; i++) begin : g_merge
    assign new_data[8*i +: 8] = merge_bytes[i] ? r4_data[8*i +: 8] : base_data[8*i +: 8];
  end

  assign smb_prepare = r4_store | r4_fill;
  assign smb_write = store_done | fill;

  // new tag word
  logic [TAGWORD_W-1:0] base_word;

  always_comb begin
    base_word = line_word;
    if (allocate) begin
      base_word = '0;
      base_word[LTAG_W-1:0] = r4_ltag;
      base_word[TW_VALID] = 1'b1;
    end
  end

  always_comb begin
    new_word = base_word;
    if (store_done) begin
      new_word[TW_PRESENT_LSB + 32'(r4_row)] = 1'b1;
      new_word[TW_DIRTY_LSB + 32'(r4_row)] = 1'b1;
      new_word[TW_FULL_LSB + 32'(r4_row)] = new_full;
      new_word[TW_LOGGED_LSB + 32'(r4_scope)] = 1'b1;
    end
    if (fill) begin
      new_word[TW_PRESENT_LSB + 32'(r4_row)] = 1'b1;
      new_word[TW_FULL_LSB + 32'(r4_row)] = new_full;
    end
    if (set_pending)
      new_word[TW_PENDING] = 1'b1;
    if (clear_pending)
      new_word[TW_PENDING] = 1'b0;
    if (r4_clean) begin
      new_word[TW_DIRTY_LSB +: 2] = '0;
      new_word[TW_LOGGED_LSB +: 4] = '0;
    end
  end

  // write only words that change, so that repeated stores to a dirty row cost no tag slot
  logic store_changes;
  logic fill_changes;
  logic clean_changes;

  assign store_changes = ~row_present | ~row_dirty | ~row_logged | (new_full & ~row_full);
  assign fill_changes = ~row_present | (new_full & ~row_full);
  assign clean_changes = |(line_ways & (view_dirty_any | view_logged_any));
  assign tag_write = allocate
                   | (store_done & store_changes)
                   | (fill & fill_changes)
                   | (event_out & hit & ~line_pending)
                   | (clear_pending & line_pending)
                   | (r4_clean & clean_changes);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      twr_valid <= 1'b0;
      twr_allocate <= 1'b0;
    end else begin
      twr_valid <= tag_write;
      twr_allocate <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    twr_way <= target_way;
    twr_word <= new_word;
  end

  // pending table, held lines and victim pointer
  assign table_event = port_access & event_out;
  assign table_allocate = line_miss | (allocate & table_hit);
  assign table_complete = complete & r4_replay;
  assign victim_drained = drain & r4_victim;
  assign victim_owed = victim_has_dirty ? victim_word[TW_DIRTY_LSB +: 2] : 2'b00;

  assign hold_take[0] = drain & r4_hold & ~held_way[r4_way] & ~held_valid[0];
  assign hold_take[1] = drain & r4_hold & ~held_way[r4_way] & held_valid[0] & ~held_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      held_valid <= '0;
      held_written <= '0;
      victim_pointer <= '0;
    end else begin
      held_written <= hold_take;
      for (int i = 0; i < 2; i++) begin
        if (r4_clean && held_set_match[i] && held_line_way[i] == r4_way)
          held_valid[i] <= 1'b0;
        if (hold_take[i])
          held_valid[i] <= 1'b1;
      end
      if (allocate)
        victim_pointer <= victim_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (hold_take[i]) begin
        held_set[i] <= r4_set;
        held_line_way[i] <= r4_way;
      end
    end
  end

  // miss queue
  logic [EVENT_W-1:0] push_event;
  logic [EVENT_W-1:0] head_event;
  logic pop_valid;
  logic evq_nonempty_next;
  logic [2:0] head_op;
  logic [1:0] head_ports;
  logic [TAG_W-1:0] head_rtag0;
  logic [TAG_W-1:0] head_rtag1;
  logic [1:0] head_scope;
  logic [LTAG_W-1:0] head_ltag;
  logic [SET_W-1:0] head_set;
  logic head_row;
  logic [WAY_W-1:0] head_way;
  logic [ROW_BYTES-1:0] head_mask;
  logic [ROW_W-1:0] head_data;
  logic [2:0] head_ev_kind;
  logic head_victim;
  logic [LTAG_W-1:0] head_vtag;
  logic [1:0] head_vdirty;
  logic victim_out;

  assign victim_out = line_miss & victim_has_dirty;

  assign push_event = {r4_op, r4_ports, r4_rtag0, r4_rtag1, r4_scope, r4_ltag, r4_set, r4_row, target_way,
                       r4_be, r4_data, ev_kind, victim_out, victim_word[LTAG_W-1:0], victim_word[TW_DIRTY_LSB +: 2]};

  l1d_slice_miss_queue #(
    .WIDTH(EVENT_W)
  ) u_miss_queue (
    .clk(clk),
    .reset_n(rst_n_q),
    .scan_en(scan_en),
    .push_prepare(port_access | fence),
    .push_valid((port_access & event_out) | fence),
    .push_event(push_event),
    .pop_request(evq_send_q & ~r4_op_valid),
    .pop_valid(pop_valid),
    .head_event(head_event),
    .nonempty_next(evq_nonempty_next)
  );

  assign {head_op, head_ports, head_rtag0, head_rtag1, head_scope, head_ltag, head_set, head_row, head_way,
          head_mask, head_data, head_ev_kind, head_victim, head_vtag, head_vdirty} = head_event;

  // R5 result register
  logic result_load;
  logic [ROW_BYTES-1:0] drain_mask;
  logic res_wide_clk;

  assign result_load = drain | complete | (event_out & r4_replay) | pop_valid;
  assign drain_mask = (r4_victim | row_dirty) ? base_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      res_valid <= 1'b0;
      res_kind <= RES_RETURN;
      res_ports <= '0;
      res_rtag0 <= '0;
      res_rtag1 <= '0;
      res_status <= STATUS_OK;
      res_op <= OP_LOAD;
      res_ev_kind <= EV_MISS_LINE;
      res_replay <= 1'b0;
      res_mid <= '0;
      res_set <= '0;
      res_row <= 1'b0;
      res_way <= '0;
      res_scope <= '0;
      res_append <= 1'b0;
      res_victim <= 1'b0;
      res_vdirty <= '0;
    end else begin
      res_valid <= result_load;
      if (pop_valid) begin
        res_kind <= RES_EVENT;
        res_ports <= head_ports;
        res_rtag0 <= head_rtag0;
        res_rtag1 <= head_rtag1;
        res_status <= STATUS_OK;
        res_op <= head_op;
        res_ev_kind <= head_ev_kind;
        res_replay <= 1'b0;
        res_mid <= '0;
        res_set <= head_set;
        res_row <= head_row;
        res_way <= head_way;
        res_scope <= head_scope;
        res_append <= 1'b0;
        res_victim <= head_victim;
        res_vdirty <= head_vdirty;
      end else if (result_load) begin
        res_kind <= drain ? RES_DRAIN : (event_out ? RES_EVENT : RES_RETURN);
        res_ports <= r4_ports;
        res_rtag0 <= r4_rtag0;
        res_rtag1 <= r4_rtag1;
        res_status <= STATUS_OK;
        res_op <= r4_op;
        res_ev_kind <= ev_kind;
        res_replay <= r4_replay;
        res_mid <= r4_mid;
        res_set <= r4_set;
        res_row <= r4_row;
        res_way <= target_way;
        res_scope <= r4_scope;
        res_append <= append;
        res_victim <= drain ? (~r4_victim & |owed_rows) : victim_out;
        res_vdirty <= victim_out ? victim_word[TW_DIRTY_LSB +: 2] : 2'b00;
      end
    end
  end

  l1d_clock_gate u_gate_res_wide (
    .clk(clk),
    .enable(r4_op_valid | evq_send_q | ~rst_n_q),
    .test_enable(scan_en),
    .gated_clk(res_wide_clk)
  );

  always_ff @(posedge res_wide_clk) begin
    if (pop_valid) begin
      res_data <= head_data;
      res_mask <= head_mask;
      res_ltag <= head_ltag;
      res_vtag <= head_vtag;
    end else begin
      res_data <= store ? r4_data : base_data;
      res_mask <= drain ? drain_mask : r4_be;
      res_ltag <= (drain & ~r4_victim) ? line_word[LTAG_W-1:0] : r4_ltag;
      res_vtag <= victim_word[LTAG_W-1:0];
    end
  end

  // credits
  logic missq_return;
  logic smb_return;
  logic tag_return;

  assign missq_return = port_access & complete;
  assign smb_return = (store | fill) & ~(smb_write & ~smb_replaces);
  assign tag_return = (access | fill | r4_clean) & ~(tag_write & ~tag_replaces);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      crd_missq <= '0;
      crd_smb <= '0;
      crd_tagwb <= '0;
      evq_nonempty <= 1'b0;
    end else begin
      crd_missq <= 2'(missq_return) + 2'(pop_valid);
      crd_smb <= 2'(smb_return) + 2'(retire_now);
      crd_tagwb <= 2'(tag_return) + 2'(land_valid);
      evq_nonempty <= evq_nonempty_next;
    end
  end

  // ask for an empty slot when the buffers hold more writes than the idle
  // macro cycles already known to be coming
  logic [3:0] tag_demand;
  logic [3:0] tag_supply;
  logic [3:0] data_demand;
  logic [3:0] data_supply;
  logic bubble_req_d;
  logic tag_idle;
  logic r2_data_idle;
  logic r3_data_idle;

  assign tag_demand = 4'(tag_buffer_count);
  assign tag_idle = ~|tag_read;
  assign r2_data_idle = ~r2_data_read;
  assign r3_data_idle = ~r3_data_read;
  assign tag_supply = 4'(tag_idle) + 4'(bubble_req) + 4'(bubble_req_d);
  assign data_supply = 4'(r3_data_idle) + 4'(r2_data_idle) + 4'(bubble_req) + 4'(bubble_req_d);
  assign data_demand = 4'(smb_count);

  // the top registers bubble_req once more, so a request empties R2 two edges later
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bubble_req <= 1'b0;
      bubble_req_d <= 1'b0;
    end else begin
      bubble_req <= (tag_demand > tag_supply) | (data_demand > data_supply);
      bubble_req_d <= bubble_req;
    end
  end

endmodule
