module l1d_top_arbiter
  import l1d_pkg::*;
#(
  parameter int SMB_DEPTH = SMB_ENTRIES
) (
  input  logic clk,
  input  logic reset,
  input  logic slot_request,
  input  logic smb_request,
  input  logic slot_enable,
  input  logic evq_block,
  input  logic [1:0] port_free,
  input  logic same_row,

  // port queue heads
  input  logic head0_target,
  input  logic head0_store,
  input  logic [1:0] head0_scope,
  input  logic [47:6] head0_addr,
  input  logic [511:0] head0_data,
  input  logic [63:0] head0_be,
  input  logic [7:0] head0_tag,
  input  logic head1_target,
  input  logic head1_store,
  input  logic [1:0] head1_scope,
  input  logic [47:6] head1_addr,
  input  logic [511:0] head1_data,
  input  logic [63:0] head1_be,
  input  logic [7:0] head1_tag,

  // fence broadcast
  input  logic fence_valid,
  input  logic fence_port,

  // release command arriving in a promised slot
  input  logic release_operation,
  input  logic release_clean,
  input  logic release_smb,
  input  logic release_tag_write,
  input  logic [2:0] rel_cmd_op,
  input  logic rel_cmd_replay,
  input  logic [2:0] rel_cmd_mid,
  input  logic rel_cmd_victim,
  input  logic rel_cmd_hold,
  input  logic [1:0] rel_cmd_ports,
  input  logic [7:0] rel_cmd_rtag0,
  input  logic [7:0] rel_cmd_rtag1,
  input  logic [1:0] rel_cmd_scope,
  input  logic [33:0] rel_cmd_ltag,
  input  logic [4:0] rel_cmd_set,
  input  logic rel_cmd_row,
  input  logic [1:0] rel_cmd_way,
  input  logic [63:0] rel_cmd_be,
  input  logic [511:0] rel_cmd_data,
  input  logic rel_cmd_clean_valid,
  input  logic [4:0] rel_cmd_clean_set,
  input  logic [1:0] rel_cmd_clean_way,

  // slice flow control
  input  logic bubble_req,
  input  logic [1:0] crd_missq,
  input  logic [1:0] crd_smb,
  input  logic [1:0] crd_tagwb,

  output logic [1:0] grant,
  output logic release_take,
  output logic fence_ready,
  output logic slot_ok,
  output logic slot_ok_smb,
  output logic sent,

  // command to the slice
  output logic cmd_valid,
  output logic [2:0] cmd_op,
  output logic cmd_replay,
  output logic [2:0] cmd_mid,
  output logic cmd_victim,
  output logic cmd_hold,
  output logic [1:0] cmd_ports,
  output logic [7:0] cmd_rtag0,
  output logic [7:0] cmd_rtag1,
  output logic [1:0] cmd_scope,
  output logic [33:0] cmd_ltag,
  output logic [4:0] cmd_set,
  output logic cmd_row,
  output logic [1:0] cmd_way,
  output logic [63:0] cmd_be,
  output logic [511:0] cmd_data,
  output logic cmd_clean_valid,
  output logic [4:0] cmd_clean_set,
  output logic [1:0] cmd_clean_way
);

  logic bubble_q;
  logic smb_request_q;
  logic release_need;
  logic promise_q1;
  logic promise_q2;
  logic promise_q3;
  logic promise_next;
  logic promise_smb_q1;
  logic promise_smb_q2;
  logic promise_smb_q3;
  logic promise_smb_next;

  logic [2:0] missq_count;
  logic [2:0] smb_count;
  logic [2:0] tagwb_count;
  logic [2:0] smb_left;
  logic [2:0] tagwb_left;
  logic missq_take;
  logic port_smb_take;
  logic port_tagwb_take;
  logic smb_return;
  logic tagwb_return;
  logic release_tag_take;

  logic ready0;
  logic ready1;
  logic want0;
  logic want1;
  logic slice_open;
  logic round_robin;
  logic use0;
  logic use1;
  logic use1_only;
  logic [2:0] port_op;
  logic port1_data;
  logic both_loads;
  // the three selects of the wide fields stay single nets, one-hot but for a shared load, so that
  // each field bit is one AND-OR gate; folded into every multiplexer they cost 1,300 more cells
  (* keep *) logic release_data;
  (* keep *) logic port0_pick;
  (* keep *) logic port1_pick;
  logic waiting;
  logic [2:0] holdoff_count;
  logic [2:0] holdoff_next;
  logic [2:0] outstanding;
  logic smb_credit;
  logic tagwb_credit;
  logic [2:0] starve_count;
  logic starve_block;

  // registered slice flow control, so no slice output reaches a slice input in one cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      bubble_q <= 1'b0;
      smb_request_q <= 1'b0;
      release_need <= 1'b0;
    end else begin
      bubble_q <= bubble_req;
      smb_request_q <= smb_request;
      release_need <= slot_request | smb_request;
    end
  end

  // a promise made at edge e is the command slot of edge e + 4, because the top registers the
  // release partition's command once before the slice does
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_ok <= 1'b0;
      slot_ok_smb <= 1'b0;
      promise_q1 <= 1'b0;
      promise_q2 <= 1'b0;
      promise_q3 <= 1'b0;
      promise_smb_q1 <= 1'b0;
      promise_smb_q2 <= 1'b0;
      promise_smb_q3 <= 1'b0;
    end else begin
      slot_ok <= promise_next;
      slot_ok_smb <= promise_smb_next;
      promise_q1 <= slot_ok;
      promise_q2 <= promise_q1;
      promise_q3 <= promise_q2;
      promise_smb_q1 <= slot_ok_smb;
      promise_smb_q2 <= promise_smb_q1;
      promise_smb_q3 <= promise_smb_q2;
    end
  end

  assign release_take = promise_q3 & (release_operation | release_clean);

  // the release partition sends a command only in a slot promised four edges before
  // the check waits for four edges of reset, since a simulation from random state can show a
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
      assert (promise_q3 | !(release_operation | release_clean));
    end
  end
`endif

  // port requests
  assign ready0 = head0_target & missq_count != 3'd0 & tagwb_count != 3'd0 & (!head0_store | smb_count != 3'd0);
  assign ready1 = head1_target & missq_count != 3'd0 & tagwb_count != 3'd0 & (!head1_store | smb_count != 3'd0);
  assign want0 = ready0 & port_free[0];
  assign want1 = ready1 & port_free[1];

  // both ports loading the same row share one read; the flag was set when the heads were loaded
  assign slice_open = !release_take & !bubble_q & !fence_valid & !starve_block & !evq_block;
  assign grant[0] = slice_open & want0 & (!want1 | same_row | !round_robin);
  assign grant[1] = slice_open & want1 & (!want0 | same_row | round_robin);

  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin <= 1'b0;
    end else if (grant[0] & !grant[1]) begin
      round_robin <= 1'b1;
    end else if (grant[1] & !grant[0]) begin
      round_robin <= 1'b0;
    end
  end

  // a fence needs a miss-queue entry in every slice
  assign fence_ready = missq_count != 3'd0 & !bubble_q & !evq_block;

  // credits
  assign missq_take = grant[0] | grant[1] | fence_valid;
  assign port_smb_take = (grant[0] & head0_store) | (grant[1] & head1_store);
  assign port_tagwb_take = grant[0] | grant[1];
  assign smb_left = smb_count - {2'd0, port_smb_take};
  assign tagwb_left = tagwb_count - {2'd0, port_tagwb_take};

  // a promise reserved one tag write slot, since the release partition never
  // sends an operation and a clean to the same slice in one cycle, and a
  // store-merge entry when it asked for one. whatever the slot does not use
  // comes back when the slot arrives.
  assign release_tag_take = (release_operation & release_tag_write) | release_clean;
  assign smb_return = promise_smb_q3 & !(release_operation & release_smb);
  assign tagwb_return = promise_q3 & !release_tag_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      missq_count <= 3'(MISSQ_DEPTH);
      smb_count <= 3'(SMB_DEPTH);
      tagwb_count <= 3'(TAGWB_DEPTH);
    end else begin
      missq_count <= missq_count - {2'd0, missq_take} + {1'b0, crd_missq};
      smb_count <= smb_left - {2'd0, promise_smb_next} + {1'b0, crd_smb} + {2'd0, smb_return};
      tagwb_count <= tagwb_left - {2'd0, promise_next} + {1'b0, crd_tagwb} + {2'd0, tagwb_return};
    end
  end

  // ports take the credits held at the start of the cycle first. a promise
  // takes what they leave and what comes back from the slot of this cycle.
  assign smb_credit = smb_left + {2'd0, smb_return} != 3'd0;
  assign tagwb_credit = tagwb_left + {2'd0, tagwb_return} != 3'd0;

  // promises already made count as taken slots, so a waiting port sees at
  // most four release slots in a row
  assign waiting = head0_target | head1_target;
  assign holdoff_next = (waiting & release_take) ? holdoff_count + 3'd1 : 3'd0;
  assign outstanding = {2'd0, slot_ok} + {2'd0, promise_q1} + {2'd0, promise_q2};

  always_ff @(posedge clk) begin
    if (reset) begin
      holdoff_count <= 3'd0;
    end else begin
      holdoff_count <= holdoff_next;
    end
  end

  // ports alone can keep the credits below a promise for as long as they
  // stream into this slice. while the release partition has a command for
  // this slice, seven cycles without a promise that carries what it asks for
  // block port grants until one is made.
  assign starve_block = starve_count == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      starve_count <= 3'd0;
    end else if (!release_need | (tagwb_credit & (smb_credit | !smb_request_q))) begin
      starve_count <= 3'd0;
    end else if (!starve_block) begin
      starve_count <= starve_count + 3'd1;
    end
  end

  assign promise_next = slot_enable & release_need & tagwb_credit & !bubble_q &
                        !(waiting & holdoff_next + outstanding >= 3'd4);
  assign promise_smb_next = promise_next & smb_request_q & smb_credit;

  // request crossbar
  assign use1_only = (grant[1] & !grant[0]) | (fence_valid & fence_port);
  assign use1 = grant[1] | (fence_valid & fence_port);
  assign use0 = grant[0] | (fence_valid & !fence_port);
  assign port_op = (use1_only ? head1_store : head0_store) ? OP_STORE : OP_LOAD;
  assign sent = cmd_valid | cmd_clean_valid;

  assign cmd_valid = release_take ? release_operation : (use0 | use1);
  assign cmd_op = release_take ? rel_cmd_op : fence_valid ? OP_FENCE : port_op;
  assign cmd_replay = release_take & rel_cmd_replay;
  assign cmd_ports = release_take ? rel_cmd_ports : {use1, use0};
  assign cmd_rtag0 = release_take ? rel_cmd_rtag0 : head0_tag;
  assign cmd_rtag1 = release_take ? rel_cmd_rtag1 : head1_tag;
  assign cmd_scope = release_take ? rel_cmd_scope : use1_only ? head1_scope : head0_scope;

  // the wide fields are selected without the slot's openness and the fence, so that their 620
  // gates wait only for the release operation, the credits and the port slots, all of them from
  // flops. they differ from the grant's choice only where the slice reads them not at all (no
  // command, a clean, a fence). a shared load takes both heads, whose line and row are equal and
  // whose data is not read, so only its byte enables combine.
  assign release_data = promise_q3 & release_operation;
  assign port1_data = want1 & (!want0 | round_robin);
  assign both_loads = want0 & want1 & same_row;
  assign port0_pick = !release_data & (both_loads | !port1_data);
  assign port1_pick = !release_data & (both_loads | port1_data);

  assign cmd_ltag = ({34{release_data}} & rel_cmd_ltag) | ({34{port1_pick}} & head1_addr[47:14]) |
                    ({34{port0_pick}} & head0_addr[47:14]);
  assign cmd_set = ({5{release_data}} & rel_cmd_set) | ({5{port1_pick}} & head1_addr[13:9]) |
                   ({5{port0_pick}} & head0_addr[13:9]);
  assign cmd_row = (release_data & rel_cmd_row) | (port1_pick & head1_addr[6]) | (port0_pick & head0_addr[6]);
  assign cmd_be = ({64{release_data}} & rel_cmd_be) | ({64{port1_pick}} & head1_be) | ({64{port0_pick}} & head0_be);
  assign cmd_data = ({512{release_data}} & rel_cmd_data) | ({512{port1_pick}} & head1_data) |
                    ({512{port0_pick}} & head0_data);
  assign cmd_clean_valid = release_take & release_clean;

  // fields that the slice reads only for release commands
  assign cmd_mid = rel_cmd_mid;
  assign cmd_victim = rel_cmd_victim;
  assign cmd_hold = rel_cmd_hold;
  assign cmd_way = rel_cmd_way;
  assign cmd_clean_set = rel_cmd_clean_set;
  assign cmd_clean_way = rel_cmd_clean_way;

endmodule
