module l1d_top
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [3:0] req0_opcode,
  input  logic [47:0] req0_addr,
  input  logic [511:0] req0_data,
  input  logic [63:0] req0_be,
  input  logic [7:0] req0_tag,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [3:0] req1_opcode,
  input  logic [47:0] req1_addr,
  input  logic [511:0] req1_data,
  input  logic [63:0] req1_be,
  input  logic [7:0] req1_tag,

  output logic ret0_valid,
  output logic [511:0] ret0_data,
  output logic [1:0] ret0_status,
  output logic [7:0] ret0_tag,
  output logic ret1_valid,
  output logic [511:0] ret1_data,
  output logic [1:0] ret1_status,
  output logic [7:0] ret1_tag,

  output logic l2_req_valid,
  input  logic l2_req_ready,
  output logic l2_req_write,
  output logic [47:0] l2_req_addr,
  output logic [511:0] l2_req_data,
  output logic [63:0] l2_req_mask,
  input  logic l2_rsp_valid,
  output logic l2_rsp_ready,
  input  logic [47:0] l2_rsp_addr,
  input  logic [511:0] l2_rsp_data,
  input  logic [63:0] l2_rsp_mask,

  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int OPEN_COUNT = RESET_TO_READY - 3;

  logic rst_n_q1;
  logic partition_rst_n;
  logic reset;
  logic [5:0] ready_count;
  logic open_q;
  logic opening;
  logic accept_enable;
  logic [3:0] init_done;
  logic init_done_q;

  logic push0;
  logic push1;
  logic push0_release;
  logic push1_release;
  logic [1:0] left0;
  logic [1:0] left1;
  logic [1:0] ahead0;
  logic [1:0] ahead1;
  logic pop0;
  logic pop1;
  logic [1:0] head_load;
  logic [1:0] head_from_second;
  logic [1:0] second_store;
  logic [1:0][47:0] second_addr;
  logic incoming0_store;
  logic incoming1_store;
  logic [1:0][2:0] row_store;
  logic [1:0][2:0][47:6] row_addr;
  logic [1:0][1:0] row_choice;
  logic [2:0][2:0] row_pair;
  logic same_row;
  logic head0_valid;
  logic head0_first;
  logic [3:0] head0_target;
  logic head0_store;
  logic head0_release;
  logic head0_config;
  logic [1:0] head0_scope;
  logic [47:0] head0_addr;
  logic [511:0] head0_data;
  logic [63:0] head0_be;
  logic [7:0] head0_tag;
  logic head1_valid;
  logic head1_first;
  logic [3:0] head1_target;
  logic head1_store;
  logic head1_release;
  logic head1_config;
  logic [1:0] head1_scope;
  logic [47:0] head1_addr;
  logic [511:0] head1_data;
  logic [63:0] head1_be;
  logic [7:0] head1_tag;

  logic [1:0] rel_out_slice;
  logic [1:0] rel_out_clean_slice;
  logic rel_out_valid;
  logic [2:0] rel_out_op;
  logic rel_out_replay;
  logic [2:0] rel_out_mid;
  logic rel_out_victim;
  logic rel_out_hold;
  logic [1:0] rel_out_ports;
  logic [7:0] rel_out_rtag0;
  logic [7:0] rel_out_rtag1;
  logic [1:0] rel_out_scope;
  logic [33:0] rel_out_ltag;
  logic [4:0] rel_out_set;
  logic rel_out_row;
  logic [1:0] rel_out_way;
  logic [63:0] rel_out_be;
  logic [511:0] rel_out_data;
  logic rel_out_clean_valid;
  logic [4:0] rel_out_clean_set;
  logic [1:0] rel_out_clean_way;
  logic release_clk;
  logic [656:0] rel_fields_n;
  logic [1:0] rel_cmd_op_low;
  logic [1:0] rel_cmd_slice;
  logic [1:0] rel_cmd_clean_slice;
  logic rel_cmd_valid;
  logic [2:0] rel_cmd_op;
  logic rel_cmd_replay;
  logic [2:0] rel_cmd_mid;
  logic rel_cmd_victim;
  logic rel_cmd_hold;
  logic [1:0] rel_cmd_ports;
  logic [7:0] rel_cmd_rtag0;
  logic [7:0] rel_cmd_rtag1;
  logic [1:0] rel_cmd_scope;
  logic [33:0] rel_cmd_ltag;
  logic [4:0] rel_cmd_set;
  logic rel_cmd_row;
  logic [1:0] rel_cmd_way;
  logic [63:0] rel_cmd_be;
  logic [511:0] rel_cmd_data;
  logic rel_cmd_clean_valid;
  logic [4:0] rel_cmd_clean_set;
  logic [1:0] rel_cmd_clean_way;
  logic [3:0] release_operation;
  logic [3:0] release_clean;
  logic [3:0] release_take;
  logic release_smb;
  logic release_tag_write;
  logic [1:0] replay_withhold;
  logic [1:0] done_withhold;
  logic [1:0] port_free;
  logic slot_enable;

  logic [3:0][1:0] grant;
  logic [3:0] fence_ready;
  logic [3:0] slot_ok;
  logic [3:0] slot_ok_smb;
  logic [3:0] smb_request;
  logic [3:0] slot_request;
  logic [3:0] sent;
  logic [1:0] fence_candidate;
  logic fence_clear;
  logic [1:0] fence_grant;
  logic fence_valid;
  logic fence_port;
  logic relreq_valid;
  logic relreq_port;
  logic [1:0] relreq_scope;
  logic [7:0] relreq_rtag;
  logic [1:0] fence_wait_count;
  logic fence_drop;
  logic [2:0] relq_count;
  logic evq_drop;
  logic [3:0] evq_block;
  logic config_grant;
  logic error_grant;

  logic [3:0] slice_cmd_valid;
  logic [3:0][2:0] slice_cmd_op;
  logic [3:0] slice_cmd_replay;
  logic [3:0][2:0] slice_cmd_mid;
  logic [3:0] slice_cmd_victim;
  logic [3:0] slice_cmd_hold;
  logic [3:0][1:0] slice_cmd_ports;
  logic [3:0][7:0] slice_cmd_rtag0;
  logic [3:0][7:0] slice_cmd_rtag1;
  logic [3:0][1:0] slice_cmd_scope;
  logic [3:0][33:0] slice_cmd_ltag;
  logic [3:0][4:0] slice_cmd_set;
  logic [3:0] slice_cmd_row;
  logic [3:0][1:0] slice_cmd_way;
  logic [3:0][63:0] slice_cmd_be;
  logic [3:0][511:0] slice_cmd_data;
  logic [3:0] slice_cmd_clean_valid;
  logic [3:0][4:0] slice_cmd_clean_set;
  logic [3:0][1:0] slice_cmd_clean_way;
  logic [3:0] evq_send;
  logic [3:0] slice_res_valid;
  logic [3:0][1:0] slice_res_kind;
  logic [3:0][1:0] slice_res_ports;
  logic [3:0][7:0] slice_res_rtag0;
  logic [3:0][7:0] slice_res_rtag1;
  logic [3:0][1:0] slice_res_status;
  logic [3:0][2:0] slice_res_op;
  logic [3:0][2:0] slice_res_ev_kind;
  logic [3:0] slice_res_replay;
  logic [3:0][2:0] slice_res_mid;
  logic [3:0][511:0] slice_res_data;
  logic [3:0][63:0] slice_res_mask;
  logic [3:0][33:0] slice_res_ltag;
  logic [3:0][4:0] slice_res_set;
  logic [3:0] slice_res_row;
  logic [3:0][1:0] slice_res_way;
  logic [3:0][1:0] slice_res_scope;
  logic [3:0] slice_res_append;
  logic [3:0] slice_res_victim;
  logic [3:0][33:0] slice_res_vtag;
  logic [3:0][1:0] slice_res_vdirty;
  logic [3:0][1:0] slice_crd_missq;
  logic [3:0][1:0] slice_crd_smb;
  logic [3:0][1:0] slice_crd_tagwb;
  logic [3:0] slice_bubble_req;
  logic [3:0] slice_evq_nonempty;
  logic [3:0][2:0] slice_scan_out;
  logic [3:0] release_scan_out;
  logic [3:0][3:0][1:0] return_record;
  logic [3:0][3:0] release_record;
  logic [3:0] return_source0;
  logic [3:0] return_source1;

  logic [1:0] evt_kind;
  logic [1:0] evt_ports;
  logic [7:0] evt_rtag0;
  logic [7:0] evt_rtag1;
  logic [1:0] evt_status;
  logic [2:0] evt_op;
  logic [2:0] evt_ev_kind;
  logic evt_replay;
  logic [2:0] evt_mid;
  logic [511:0] evt_data;
  logic [63:0] evt_mask;
  logic [33:0] evt_ltag;
  logic [4:0] evt_set;
  logic evt_row;
  logic [1:0] evt_way;
  logic [1:0] evt_scope;
  logic evt_append;
  logic evt_victim;
  logic [33:0] evt_vtag;
  logic [1:0] evt_vdirty;
  logic evt_valid;
  logic [1:0] evt_slice;
  logic mt_credit;
  logic [3:0] mt_no_way;
  logic [3:0] no_way_q;
  logic [3:0] no_way_sent;
  logic [3:0][3:0] no_way_recent;
  logic [3:0] way_wait;
  logic [1:0] app_valid;
  logic [3:0] app_scope;
  logic [17:0] app_entry;
  logic rtr_valid;
  logic [2:0] rtr_mid;
  logic [3:0] replay_done;
  logic [2:0] replay_mid;
  logic done_valid;
  logic done_port;
  logic [7:0] done_rtag;
  logic [3:0] force_walk;
  logic [35:0] log_count;
  logic [3:0] log_overflow;

  logic line0_valid;
  logic [1:0] line0_status;
  logic [7:0] line0_tag;
  logic [31:0] line0_data;
  logic line1_valid;
  logic [1:0] line1_status;
  logic [7:0] line1_tag;

  // reset pipeline
  always_ff @(posedge clk) begin
    rst_n_q1 <= rst_n;
    partition_rst_n <= rst_n_q1;
  end

  assign reset = !partition_rst_n;

  // the slices clear their tags after reset. the count makes the first
  // accepted transfer land exactly RESET_TO_READY edges after reset ends.
  assign opening = !open_q & ready_count == 6'(OPEN_COUNT) & init_done_q;

  // the slices' init_done is registered before the count reads it, because it comes from the far
  // slices; every slice raises it four edges before the count ends
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= init_done == 4'hf;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= 6'd0;
      open_q <= 1'b0;
    end else begin
      if (ready_count != 6'(OPEN_COUNT)) begin
        ready_count <= ready_count + 6'd1;
      end
      if (opening) begin
        open_q <= 1'b1;
      end
    end
  end

  assign accept_enable = rst_n & !reset & (open_q | opening);

  // R1 input queues
  l1d_top_input_queue u_queue0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_opcode(req0_opcode),
    .req_addr(req0_addr),
    .req_data(req0_data),
    .req_be(req0_be),
    .req_tag(req0_tag),
    .push(push0),
    .push_release(push0_release),
    .left(left0),
    .pop(pop0),
    .other_pop(pop1),
    .other_ahead(ahead0),
    .head_load(head_load[0]),
    .head_from_second(head_from_second[0]),
    .second_store(second_store[0]),
    .second_addr(second_addr[0]),
    .head_valid(head0_valid),
    .head_first(head0_first),
    .head_target(head0_target),
    .head_store(head0_store),
    .head_release(head0_release),
    .head_config(head0_config),
    .head_scope(head0_scope),
    .head_addr(head0_addr),
    .head_data(head0_data),
    .head_be(head0_be),
    .head_tag(head0_tag)
  );

  l1d_top_input_queue u_queue1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_opcode(req1_opcode),
    .req_addr(req1_addr),
    .req_data(req1_data),
    .req_be(req1_be),
    .req_tag(req1_tag),
    .push(push1),
    .push_release(push1_release),
    .left(left1),
    .pop(pop1),
    .other_pop(pop0),
    .other_ahead(ahead1),
    .head_load(head_load[1]),
    .head_from_second(head_from_second[1]),
    .second_store(second_store[1]),
    .second_addr(second_addr[1]),
    .head_valid(head1_valid),
    .head_first(head1_first),
    .head_target(head1_target),
    .head_store(head1_store),
    .head_release(head1_release),
    .head_config(head1_config),
    .head_scope(head1_scope),
    .head_addr(head1_addr),
    .head_data(head1_data),
    .head_be(head1_be),
    .head_tag(head1_tag)
  );

  // two loads of one row at both heads share a read. the flag is loaded with the heads, from
  // every pair that they can take (the head kept, the second entry or the request), so the
  // arbiters start from a flop.
  assign incoming0_store = req0_opcode[3:2] == KIND_STORE;
  assign incoming1_store = req1_opcode[3:2] == KIND_STORE;
  assign row_store = {incoming1_store, second_store[1], head1_store, incoming0_store, second_store[0], head0_store};
  assign row_addr = {req1_addr[47:6], second_addr[1][47:6], head1_addr[47:6],
                     req0_addr[47:6], second_addr[0][47:6], head0_addr[47:6]};

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      row_choice[port] = !head_load[port] ? 2'd0 : head_from_second[port] ? 2'd1 : 2'd2;
    end
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        row_pair[first][second] = !row_store[0][first] & !row_store[1][second] & row_addr[0][first] == row_addr[1][second];
      end
    end
    row_pair[0][0] = same_row;
  end

  always_ff @(posedge clk) begin
    same_row <= row_pair[row_choice[0]][row_choice[1]];
  end

  // requests of the other port accepted at the same edge count as older, so
  // a release waits for them. of two releases accepted together, port 0's
  // goes first.
  assign ahead0 = left1 + {1'b0, push1 & !(push0_release & push1_release)};
  assign ahead1 = left0 + {1'b0, push0};

  // release command register
  // the release partition's command is registered once in the top, so that the port slots and the
  // command selects of every slice start from flops. a promise made at edge e therefore stands for
  // the slot of edge e + 4, and every rule that counts edges from a promise allows for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_cmd_valid <= 1'b0;
      rel_cmd_clean_valid <= 1'b0;
    end else begin
      rel_cmd_valid <= rel_out_valid;
      rel_cmd_clean_valid <= rel_out_clean_valid;
    end
  end

  l1d_clock_gate u_release_gate (
    .clk(clk),
    .enable(rel_out_valid | rel_out_clean_valid | reset),
    .test_enable(scan_en),
    .gated_clk(release_clk)
  );

  // held as the complement, so the inverted flop outputs drive the selects directly. a release
  // command is never a fence, so the high bit of its operation is always zero and is not kept.
  always_ff @(posedge release_clk) begin
    rel_fields_n <= ~{rel_out_slice, rel_out_clean_slice, rel_out_op[1:0], rel_out_replay, rel_out_mid, rel_out_victim,
                      rel_out_hold, rel_out_ports, rel_out_rtag0, rel_out_rtag1, rel_out_scope, rel_out_ltag, rel_out_set,
                      rel_out_row, rel_out_way, rel_out_be, rel_out_data, rel_out_clean_set, rel_out_clean_way};
  end

  assign {rel_cmd_slice, rel_cmd_clean_slice, rel_cmd_op_low, rel_cmd_replay, rel_cmd_mid, rel_cmd_victim, rel_cmd_hold,
          rel_cmd_ports, rel_cmd_rtag0, rel_cmd_rtag1, rel_cmd_scope, rel_cmd_ltag, rel_cmd_set, rel_cmd_row, rel_cmd_way,
          rel_cmd_be, rel_cmd_data, rel_cmd_clean_set, rel_cmd_clean_way} = ~rel_fields_n;
  assign rel_cmd_op = {1'b0, rel_cmd_op_low};

  // release command bus, taken by a slice only in a promised slot. the clean
  // can go to another slice than the operation.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      release_operation[slice] = rel_cmd_valid & rel_cmd_slice == 2'(slice);
      release_clean[slice] = rel_cmd_clean_valid & rel_cmd_clean_slice == 2'(slice);
    end
  end

  assign release_smb = rel_cmd_op == OP_STORE | rel_cmd_op == OP_FILL;
  assign release_tag_write = rel_cmd_op == OP_LOAD | rel_cmd_op == OP_STORE | rel_cmd_op == OP_FILL;

  // return slots taken by replays and completions
  assign replay_withhold = {2{release_take != 4'd0 & rel_cmd_valid}} & rel_cmd_ports;
  assign port_free = ~replay_withhold & ~done_withhold;

  // release requests go to every slice as a fence
  assign fence_candidate[0] = head0_valid & head0_release & head0_first & port_free[0];
  assign fence_candidate[1] = head1_valid & head1_release & head1_first & port_free[1];
  assign fence_clear = fence_ready == 4'hf & release_take == 4'd0 & relq_count != 3'd0;
  assign fence_grant[0] = fence_candidate[0] & fence_clear;
  assign fence_grant[1] = fence_candidate[1] & !fence_candidate[0] & fence_clear;
  assign fence_valid = fence_grant != 2'b00;
  assign fence_port = fence_grant[1];

  assign relreq_valid = fence_valid;
  assign relreq_port = fence_port;
  assign relreq_scope = fence_port ? head1_scope : head0_scope;
  assign relreq_rtag = fence_port ? head1_tag : head0_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      relq_count <= 3'(RELQ_DEPTH);
    end else begin
      relq_count <= relq_count - {2'd0, fence_valid} + {2'd0, done_withhold != 2'b00};
    end
  end

  // a fence held off by release commands frees every slice for one cycle
  assign fence_drop = fence_candidate != 2'b00 & release_take != 4'd0 & fence_wait_count == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_wait_count <= 2'd0;
    end else if (fence_candidate != 2'b00 & release_take != 4'd0 & !fence_drop) begin
      fence_wait_count <= fence_wait_count + 2'd1;
    end else begin
      fence_wait_count <= 2'd0;
    end
  end

  assign slot_enable = open_q & !fence_drop & !evq_drop;

  // configuration accesses need no slice
  assign config_grant = head0_valid & head0_config & port_free[0] & !fence_grant[1];
  assign error_grant = head1_valid & head1_config & port_free[1] & !fence_grant[0];

  assign pop0 = grant[0][0] | grant[1][0] | grant[2][0] | grant[3][0] | fence_grant[0] | config_grant;
  assign pop1 = grant[0][1] | grant[1][1] | grant[2][1] | grant[3][1] | fence_grant[1] | error_grant;

  // per-slice arbiters and request crossbar
  for (genvar slice = 0; slice < 4; slice++) begin : g_arbiter
    l1d_top_arbiter #(
      .SMB_DEPTH(SMB_ENTRIES)
    ) u_arbiter (
      .clk(clk),
      .reset(reset),
      .slot_request(slot_request[slice]),
      .smb_request(smb_request[slice]),
      .slot_enable(slot_enable),
      .evq_block(evq_block[slice] | way_wait[slice]),
      .port_free(port_free),
      .same_row(same_row),
      .head0_target(head0_target[slice]),
      .head0_store(head0_store),
      .head0_scope(head0_scope),
      .head0_addr(head0_addr[47:6]),
      .head0_data(head0_data),
      .head0_be(head0_be),
      .head0_tag(head0_tag),
      .head1_target(head1_target[slice]),
      .head1_store(head1_store),
      .head1_scope(head1_scope),
      .head1_addr(head1_addr[47:6]),
      .head1_data(head1_data),
      .head1_be(head1_be),
      .head1_tag(head1_tag),
      .fence_valid(fence_valid),
      .fence_port(fence_port),
      .release_operation(release_operation[slice]),
      .release_clean(release_clean[slice]),
      .release_smb(release_smb),
      .release_tag_write(release_tag_write),
      .rel_cmd_op(rel_cmd_op),
      .rel_cmd_replay(rel_cmd_replay),
      .rel_cmd_mid(rel_cmd_mid),
      .rel_cmd_victim(rel_cmd_victim),
      .rel_cmd_hold(rel_cmd_hold),
      .rel_cmd_ports(rel_cmd_ports),
      .rel_cmd_rtag0(rel_cmd_rtag0),
      .rel_cmd_rtag1(rel_cmd_rtag1),
      .rel_cmd_scope(rel_cmd_scope),
      .rel_cmd_ltag(rel_cmd_ltag),
      .rel_cmd_set(rel_cmd_set),
      .rel_cmd_row(rel_cmd_row),
      .rel_cmd_way(rel_cmd_way),
      .rel_cmd_be(rel_cmd_be),
      .rel_cmd_data(rel_cmd_data),
      .rel_cmd_clean_valid(rel_cmd_clean_valid),
      .rel_cmd_clean_set(rel_cmd_clean_set),
      .rel_cmd_clean_way(rel_cmd_clean_way),
      .bubble_req(slice_bubble_req[slice]),
      .crd_missq(slice_crd_missq[slice]),
      .crd_smb(slice_crd_smb[slice]),
      .crd_tagwb(slice_crd_tagwb[slice]),
      .grant(grant[slice]),
      .release_take(release_take[slice]),
      .fence_ready(fence_ready[slice]),
      .slot_ok(slot_ok[slice]),
      .slot_ok_smb(slot_ok_smb[slice]),
      .sent(sent[slice]),
      .cmd_valid(slice_cmd_valid[slice]),
      .cmd_op(slice_cmd_op[slice]),
      .cmd_replay(slice_cmd_replay[slice]),
      .cmd_mid(slice_cmd_mid[slice]),
      .cmd_victim(slice_cmd_victim[slice]),
      .cmd_hold(slice_cmd_hold[slice]),
      .cmd_ports(slice_cmd_ports[slice]),
      .cmd_rtag0(slice_cmd_rtag0[slice]),
      .cmd_rtag1(slice_cmd_rtag1[slice]),
      .cmd_scope(slice_cmd_scope[slice]),
      .cmd_ltag(slice_cmd_ltag[slice]),
      .cmd_set(slice_cmd_set[slice]),
      .cmd_row(slice_cmd_row[slice]),
      .cmd_way(slice_cmd_way[slice]),
      .cmd_be(slice_cmd_be[slice]),
      .cmd_data(slice_cmd_data[slice]),
      .cmd_clean_valid(slice_cmd_clean_valid[slice]),
      .cmd_clean_set(slice_cmd_clean_set[slice]),
      .cmd_clean_way(slice_cmd_clean_way[slice])
    );
  end

  // slices
  l1d_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(slice_scan_out[0]),
    .init_done(init_done[0]),
    .cmd_valid(slice_cmd_valid[0]),
    .cmd_op(slice_cmd_op[0]),
    .cmd_replay(slice_cmd_replay[0]),
    .cmd_mid(slice_cmd_mid[0]),
    .cmd_victim(slice_cmd_victim[0]),
    .cmd_hold(slice_cmd_hold[0]),
    .cmd_ports(slice_cmd_ports[0]),
    .cmd_rtag0(slice_cmd_rtag0[0]),
    .cmd_rtag1(slice_cmd_rtag1[0]),
    .cmd_scope(slice_cmd_scope[0]),
    .cmd_ltag(slice_cmd_ltag[0]),
    .cmd_set(slice_cmd_set[0]),
    .cmd_row(slice_cmd_row[0]),
    .cmd_way(slice_cmd_way[0]),
    .cmd_be(slice_cmd_be[0]),
    .cmd_data(slice_cmd_data[0]),
    .cmd_clean_valid(slice_cmd_clean_valid[0]),
    .cmd_clean_set(slice_cmd_clean_set[0]),
    .cmd_clean_way(slice_cmd_clean_way[0]),
    .evq_send(evq_send[0]),
    .res_valid(slice_res_valid[0]),
    .res_kind(slice_res_kind[0]),
    .res_ports(slice_res_ports[0]),
    .res_rtag0(slice_res_rtag0[0]),
    .res_rtag1(slice_res_rtag1[0]),
    .res_status(slice_res_status[0]),
    .res_op(slice_res_op[0]),
    .res_ev_kind(slice_res_ev_kind[0]),
    .res_replay(slice_res_replay[0]),
    .res_mid(slice_res_mid[0]),
    .res_data(slice_res_data[0]),
    .res_mask(slice_res_mask[0]),
    .res_ltag(slice_res_ltag[0]),
    .res_set(slice_res_set[0]),
    .res_row(slice_res_row[0]),
    .res_way(slice_res_way[0]),
    .res_scope(slice_res_scope[0]),
    .res_append(slice_res_append[0]),
    .res_victim(slice_res_victim[0]),
    .res_vtag(slice_res_vtag[0]),
    .res_vdirty(slice_res_vdirty[0]),
    .crd_missq(slice_crd_missq[0]),
    .crd_smb(slice_crd_smb[0]),
    .crd_tagwb(slice_crd_tagwb[0]),
    .bubble_req(slice_bubble_req[0]),
    .evq_nonempty(slice_evq_nonempty[0])
  );

  l1d_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(slice_scan_out[1]),
    .init_done(init_done[1]),
    .cmd_valid(slice_cmd_valid[1]),
    .cmd_op(slice_cmd_op[1]),
    .cmd_replay(slice_cmd_replay[1]),
    .cmd_mid(slice_cmd_mid[1]),
    .cmd_victim(slice_cmd_victim[1]),
    .cmd_hold(slice_cmd_hold[1]),
    .cmd_ports(slice_cmd_ports[1]),
    .cmd_rtag0(slice_cmd_rtag0[1]),
    .cmd_rtag1(slice_cmd_rtag1[1]),
    .cmd_scope(slice_cmd_scope[1]),
    .cmd_ltag(slice_cmd_ltag[1]),
    .cmd_set(slice_cmd_set[1]),
    .cmd_row(slice_cmd_row[1]),
    .cmd_way(slice_cmd_way[1]),
    .cmd_be(slice_cmd_be[1]),
    .cmd_data(slice_cmd_data[1]),
    .cmd_clean_valid(slice_cmd_clean_valid[1]),
    .cmd_clean_set(slice_cmd_clean_set[1]),
    .cmd_clean_way(slice_cmd_clean_way[1]),
    .evq_send(evq_send[1]),
    .res_valid(slice_res_valid[1]),
    .res_kind(slice_res_kind[1]),
    .res_ports(slice_res_ports[1]),
    .res_rtag0(slice_res_rtag0[1]),
    .res_rtag1(slice_res_rtag1[1]),
    .res_status(slice_res_status[1]),
    .res_op(slice_res_op[1]),
    .res_ev_kind(slice_res_ev_kind[1]),
    .res_replay(slice_res_replay[1]),
    .res_mid(slice_res_mid[1]),
    .res_data(slice_res_data[1]),
    .res_mask(slice_res_mask[1]),
    .res_ltag(slice_res_ltag[1]),
    .res_set(slice_res_set[1]),
    .res_row(slice_res_row[1]),
    .res_way(slice_res_way[1]),
    .res_scope(slice_res_scope[1]),
    .res_append(slice_res_append[1]),
    .res_victim(slice_res_victim[1]),
    .res_vtag(slice_res_vtag[1]),
    .res_vdirty(slice_res_vdirty[1]),
    .crd_missq(slice_crd_missq[1]),
    .crd_smb(slice_crd_smb[1]),
    .crd_tagwb(slice_crd_tagwb[1]),
    .bubble_req(slice_bubble_req[1]),
    .evq_nonempty(slice_evq_nonempty[1])
  );

  l1d_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(slice_scan_out[2]),
    .init_done(init_done[2]),
    .cmd_valid(slice_cmd_valid[2]),
    .cmd_op(slice_cmd_op[2]),
    .cmd_replay(slice_cmd_replay[2]),
    .cmd_mid(slice_cmd_mid[2]),
    .cmd_victim(slice_cmd_victim[2]),
    .cmd_hold(slice_cmd_hold[2]),
    .cmd_ports(slice_cmd_ports[2]),
    .cmd_rtag0(slice_cmd_rtag0[2]),
    .cmd_rtag1(slice_cmd_rtag1[2]),
    .cmd_scope(slice_cmd_scope[2]),
    .cmd_ltag(slice_cmd_ltag[2]),
    .cmd_set(slice_cmd_set[2]),
    .cmd_row(slice_cmd_row[2]),
    .cmd_way(slice_cmd_way[2]),
    .cmd_be(slice_cmd_be[2]),
    .cmd_data(slice_cmd_data[2]),
    .cmd_clean_valid(slice_cmd_clean_valid[2]),
    .cmd_clean_set(slice_cmd_clean_set[2]),
    .cmd_clean_way(slice_cmd_clean_way[2]),
    .evq_send(evq_send[2]),
    .res_valid(slice_res_valid[2]),
    .res_kind(slice_res_kind[2]),
    .res_ports(slice_res_ports[2]),
    .res_rtag0(slice_res_rtag0[2]),
    .res_rtag1(slice_res_rtag1[2]),
    .res_status(slice_res_status[2]),
    .res_op(slice_res_op[2]),
    .res_ev_kind(slice_res_ev_kind[2]),
    .res_replay(slice_res_replay[2]),
    .res_mid(slice_res_mid[2]),
    .res_data(slice_res_data[2]),
    .res_mask(slice_res_mask[2]),
    .res_ltag(slice_res_ltag[2]),
    .res_set(slice_res_set[2]),
    .res_row(slice_res_row[2]),
    .res_way(slice_res_way[2]),
    .res_scope(slice_res_scope[2]),
    .res_append(slice_res_append[2]),
    .res_victim(slice_res_victim[2]),
    .res_vtag(slice_res_vtag[2]),
    .res_vdirty(slice_res_vdirty[2]),
    .crd_missq(slice_crd_missq[2]),
    .crd_smb(slice_crd_smb[2]),
    .crd_tagwb(slice_crd_tagwb[2]),
    .bubble_req(slice_bubble_req[2]),
    .evq_nonempty(slice_evq_nonempty[2])
  );

  l1d_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(slice_scan_out[3]),
    .init_done(init_done[3]),
    .cmd_valid(slice_cmd_valid[3]),
    .cmd_op(slice_cmd_op[3]),
    .cmd_replay(slice_cmd_replay[3]),
    .cmd_mid(slice_cmd_mid[3]),
    .cmd_victim(slice_cmd_victim[3]),
    .cmd_hold(slice_cmd_hold[3]),
    .cmd_ports(slice_cmd_ports[3]),
    .cmd_rtag0(slice_cmd_rtag0[3]),
    .cmd_rtag1(slice_cmd_rtag1[3]),
    .cmd_scope(slice_cmd_scope[3]),
    .cmd_ltag(slice_cmd_ltag[3]),
    .cmd_set(slice_cmd_set[3]),
    .cmd_row(slice_cmd_row[3]),
    .cmd_way(slice_cmd_way[3]),
    .cmd_be(slice_cmd_be[3]),
    .cmd_data(slice_cmd_data[3]),
    .cmd_clean_valid(slice_cmd_clean_valid[3]),
    .cmd_clean_set(slice_cmd_clean_set[3]),
    .cmd_clean_way(slice_cmd_clean_way[3]),
    .evq_send(evq_send[3]),
    .res_valid(slice_res_valid[3]),
    .res_kind(slice_res_kind[3]),
    .res_ports(slice_res_ports[3]),
    .res_rtag0(slice_res_rtag0[3]),
    .res_rtag1(slice_res_rtag1[3]),
    .res_status(slice_res_status[3]),
    .res_op(slice_res_op[3]),
    .res_ev_kind(slice_res_ev_kind[3]),
    .res_replay(slice_res_replay[3]),
    .res_mid(slice_res_mid[3]),
    .res_data(slice_res_data[3]),
    .res_mask(slice_res_mask[3]),
    .res_ltag(slice_res_ltag[3]),
    .res_set(slice_res_set[3]),
    .res_row(slice_res_row[3]),
    .res_way(slice_res_way[3]),
    .res_scope(slice_res_scope[3]),
    .res_append(slice_res_append[3]),
    .res_victim(slice_res_victim[3]),
    .res_vtag(slice_res_vtag[3]),
    .res_vdirty(slice_res_vdirty[3]),
    .crd_missq(slice_crd_missq[3]),
    .crd_smb(slice_crd_smb[3]),
    .crd_tagwb(slice_crd_tagwb[3]),
    .bubble_req(slice_bubble_req[3]),
    .evq_nonempty(slice_evq_nonempty[3])
  );


  // ports and release operations of the commands in each slice's R2 to R5, which select the
  // slice results for R6 and for the release partition
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      return_record[0][slice] <= slice_cmd_valid[slice] ? slice_cmd_ports[slice] : 2'd0;
      release_record[0][slice] <= release_take[slice] & release_operation[slice];
    end
    for (int stage = 1; stage < 4; stage++) begin
      return_record[stage] <= return_record[stage - 1];
      release_record[stage] <= release_record[stage - 1];
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      return_source0[slice] = return_record[3][slice][0];
      return_source1[slice] = return_record[3][slice][1];
    end
  end

  // configuration, completions and their delay line
  l1d_top_config u_config (
    .clk(clk),
    .reset(reset),
    .config_grant(config_grant),
    .error_grant(error_grant),
    .head0_addr(head0_addr[7:0]),
    .head0_data(head0_data[3:0]),
    .head0_be(head0_be[3:0]),
    .head0_tag(head0_tag),
    .head1_tag(head1_tag),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_rtag(done_rtag),
    .replay_withhold(replay_withhold),
    .done_withhold(done_withhold),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .force_walk(force_walk),
    .line0_valid(line0_valid),
    .line0_status(line0_status),
    .line0_tag(line0_tag),
    .line0_data(line0_data),
    .line1_valid(line1_valid),
    .line1_status(line1_status),
    .line1_tag(line1_tag)
  );

  // return crossbar, R6 and R7
  l1d_top_return #(
    .LANE(0)
  ) u_return0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .source(return_source0),
    .res_valid(slice_res_valid),
    .res_kind(slice_res_kind),
    .res_ports(slice_res_ports),
    .res_rtag(slice_res_rtag0),
    .res_status(slice_res_status),
    .res_data(slice_res_data),
    .res_set(slice_res_set),
    .res_way(slice_res_way),
    .res_scope(slice_res_scope),
    .res_append(slice_res_append),
    .line_valid(line0_valid),
    .line_status(line0_status),
    .line_tag(line0_tag),
    .line_data(line0_data),
    .ret_valid(ret0_valid),
    .ret_data(ret0_data),
    .ret_status(ret0_status),
    .ret_tag(ret0_tag),
    .app_valid(app_valid[0]),
    .app_scope(app_scope[1:0]),
    .app_entry(app_entry[8:0])
  );

  l1d_top_return #(
    .LANE(1)
  ) u_return1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .source(return_source1),
    .res_valid(slice_res_valid),
    .res_kind(slice_res_kind),
    .res_ports(slice_res_ports),
    .res_rtag(slice_res_rtag1),
    .res_status(slice_res_status),
    .res_data(slice_res_data),
    .res_set(slice_res_set),
    .res_way(slice_res_way),
    .res_scope(slice_res_scope),
    .res_append(slice_res_append),
    .line_valid(line1_valid),
    .line_status(line1_status),
    .line_tag(line1_tag),
    .line_data(32'd0),
    .ret_valid(ret1_valid),
    .ret_data(ret1_data),
    .ret_status(ret1_status),
    .ret_tag(ret1_tag),
    .app_valid(app_valid[1]),
    .app_scope(app_scope[3:2]),
    .app_entry(app_entry[17:9])
  );

  // replay completions, once even for a shared load
  always_comb begin
    replay_mid = 3'd0;
    for (int slice = 0; slice < 4; slice++) begin
      replay_done[slice] = slice_res_valid[slice] & slice_res_kind[slice] == RES_RETURN & slice_res_replay[slice];
      if (replay_done[slice]) begin
        replay_mid = replay_mid | slice_res_mid[slice];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rtr_valid <= 1'b0;
    end else begin
      rtr_valid <= replay_done != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    rtr_mid <= replay_mid;
  end

  // release-bound results and miss-queue heads
  l1d_top_event u_event (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sent(sent),
    .release_sent(release_take != 4'd0),
    .release_record(release_record[3]),
    .res_valid(slice_res_valid),
    .res_kind(slice_res_kind),
    .res_ports(slice_res_ports),
    .res_rtag0(slice_res_rtag0),
    .res_rtag1(slice_res_rtag1),
    .res_status(slice_res_status),
    .res_op(slice_res_op),
    .res_ev_kind(slice_res_ev_kind),
    .res_replay(slice_res_replay),
    .res_mid(slice_res_mid),
    .res_data(slice_res_data),
    .res_mask(slice_res_mask),
    .res_ltag(slice_res_ltag),
    .res_set(slice_res_set),
    .res_row(slice_res_row),
    .res_way(slice_res_way),
    .res_scope(slice_res_scope),
    .res_append(slice_res_append),
    .res_victim(slice_res_victim),
    .res_vtag(slice_res_vtag),
    .res_vdirty(slice_res_vdirty),
    .evq_nonempty(slice_evq_nonempty),
    .evq_send(evq_send),
    .mt_credit(mt_credit),
    .way_wait(way_wait),
    .evq_drop(evq_drop),
    .evq_block(evq_block),
    .evt_valid(evt_valid),
    .evt_slice(evt_slice),
    .evt_kind(evt_kind),
    .evt_ports(evt_ports),
    .evt_rtag0(evt_rtag0),
    .evt_rtag1(evt_rtag1),
    .evt_status(evt_status),
    .evt_op(evt_op),
    .evt_ev_kind(evt_ev_kind),
    .evt_replay(evt_replay),
    .evt_mid(evt_mid),
    .evt_data(evt_data),
    .evt_mask(evt_mask),
    .evt_ltag(evt_ltag),
    .evt_set(evt_set),
    .evt_row(evt_row),
    .evt_way(evt_way),
    .evt_scope(evt_scope),
    .evt_append(evt_append),
    .evt_victim(evt_victim),
    .evt_vtag(evt_vtag),
    .evt_vdirty(evt_vdirty)
  );

  l1d_release u_release (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(release_scan_out),
    .force_walk(force_walk),
    .log_count(log_count),
    .log_overflow(log_overflow),
    .evt_valid(evt_valid),
    .evt_slice(evt_slice),
    .evt_kind(evt_kind),
    .evt_ports(evt_ports),
    .evt_rtag0(evt_rtag0),
    .evt_rtag1(evt_rtag1),
    .evt_status(evt_status),
    .evt_op(evt_op),
    .evt_ev_kind(evt_ev_kind),
    .evt_replay(evt_replay),
    .evt_mid(evt_mid),
    .evt_data(evt_data),
    .evt_mask(evt_mask),
    .evt_ltag(evt_ltag),
    .evt_set(evt_set),
    .evt_row(evt_row),
    .evt_way(evt_way),
    .evt_scope(evt_scope),
    .evt_append(evt_append),
    .evt_victim(evt_victim),
    .evt_vtag(evt_vtag),
    .evt_vdirty(evt_vdirty),
    .app_valid(app_valid),
    .app_scope(app_scope),
    .app_entry(app_entry),
    .rtr_valid(rtr_valid),
    .rtr_mid(rtr_mid),
    .relreq_valid(relreq_valid),
    .relreq_scope(relreq_scope),
    .relreq_port(relreq_port),
    .relreq_rtag(relreq_rtag),
    .slot_ok(slot_ok),
    .slot_ok_smb(slot_ok_smb),
    .cmd_smb_request(smb_request),
    .cmd_slot_request(slot_request),
    .cmd_slice(rel_out_slice),
    .cmd_clean_slice(rel_out_clean_slice),
    .cmd_valid(rel_out_valid),
    .cmd_op(rel_out_op),
    .cmd_replay(rel_out_replay),
    .cmd_mid(rel_out_mid),
    .cmd_victim(rel_out_victim),
    .cmd_hold(rel_out_hold),
    .cmd_ports(rel_out_ports),
    .cmd_rtag0(rel_out_rtag0),
    .cmd_rtag1(rel_out_rtag1),
    .cmd_scope(rel_out_scope),
    .cmd_ltag(rel_out_ltag),
    .cmd_set(rel_out_set),
    .cmd_row(rel_out_row),
    .cmd_way(rel_out_way),
    .cmd_be(rel_out_be),
    .cmd_data(rel_out_data),
    .cmd_clean_valid(rel_out_clean_valid),
    .cmd_clean_set(rel_out_clean_set),
    .cmd_clean_way(rel_out_clean_way),
    .mt_credit(mt_credit),
    .mt_no_way(mt_no_way),
    .done_valid(done_valid),
    .done_port(done_port),
    .done_rtag(done_rtag),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_mask(l2_req_mask),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_addr(l2_rsp_addr),
    .l2_rsp_data(l2_rsp_data),
    .l2_rsp_mask(l2_rsp_mask)
  );

  // a slice takes no port access while the miss table holds one of its
  // accesses that found no free way, because the entries that wait for a way
  // must leave room for the events of the lines that pin the ways. the event
  // is seen here as it leaves for the release partition, and the recent ones
  // stand in for the registered flag until it has caught up.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      no_way_sent[slice] = evt_valid & evt_kind == RES_EVENT & evt_ev_kind == EV_NO_WAY & !evt_replay &
                           evt_slice == 2'(slice);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      no_way_q <= 4'd0;
      no_way_recent <= '0;
    end else begin
      no_way_q <= mt_no_way;
      no_way_recent <= {no_way_recent[2:0], no_way_sent};
    end
  end

  assign way_wait = no_way_q | no_way_recent[0] | no_way_recent[1] | no_way_recent[2] | no_way_recent[3];

  // chains are stitched in the flow
  assign scan_out = 16'd0;

endmodule
