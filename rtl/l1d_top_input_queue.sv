module l1d_top_input_queue
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic accept_enable,
  input  logic req_valid,
  output logic req_ready,
  input  logic [3:0] req_opcode,
  input  logic [47:0] req_addr,
  input  logic [511:0] req_data,
  input  logic [63:0] req_be,
  input  logic [7:0] req_tag,
  output logic push,
  output logic push_release,
  output logic [1:0] left,
  input  logic pop,
  input  logic other_pop,
  input  logic [1:0] other_ahead,
  output logic head_load,
  output logic head_from_second,
  output logic second_store,
  output logic [47:0] second_addr,
  output logic head_valid,
  output logic head_first,
  output logic [3:0] head_target,
  output logic head_store,
  output logic head_release,
  output logic head_config,
  output logic [1:0] head_scope,
  output logic [47:0] head_addr,
  output logic [511:0] head_data,
  output logic [63:0] head_be,
  output logic [7:0] head_tag
);

  localparam int QUEUE_ENTRY_W = 4 + 1 + 1 + 1 + 2 + 48 + 512 + 64 + 8;

  logic valid0;
  logic valid1;
  logic load0;
  logic load1;
  logic valid0_next;
  logic valid1_next;
  logic access;
  logic [3:0] target;
  logic [3:0] entry_target;
  logic [QUEUE_ENTRY_W-1:0] incoming;
  logic [QUEUE_ENTRY_W-1:0] entry0_n;
  logic [QUEUE_ENTRY_W-1:0] entry1;
  logic [3:0] second_target;
  logic second_release;
  logic second_config;
  logic [1:0] second_scope;
  logic [511:0] second_data;
  logic [63:0] second_be;
  logic [7:0] second_tag;
  logic [1:0] older0;
  logic [1:0] older1;
  logic [1:0] older0_aged;
  logic [1:0] older1_aged;
  logic entry0_clk;
  logic entry1_clk;

  // occupancy
  assign push = req_valid & req_ready;
  assign push_release = push & req_opcode[3:2] == KIND_RELEASE;
  assign load0 = (push & (!valid0 | pop)) | (valid1 & pop);
  assign load1 = push & valid0 & !pop;
  assign valid0_next = push | valid1 | (valid0 & !pop);
  assign valid1_next = !pop & (valid1 | (valid0 & push));
  assign left = {1'b0, valid0} + {1'b0, valid1} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= valid0_next;
      valid1 <= valid1_next;
    end
  end

  // ready is the registered not-full
  always_ff @(posedge clk) begin
    req_ready <= accept_enable & !valid1_next;
  end

  // slice and kind are decoded on the way in
  assign access = req_opcode[3:2] == KIND_LOAD | req_opcode[3:2] == KIND_STORE;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      target[slice] = access & req_addr[8:7] == 2'(slice);
    end
  end

  assign incoming = {target, req_opcode[3:2] == KIND_STORE, req_opcode[3:2] == KIND_RELEASE, req_opcode[3:2] == KIND_CONFIG,
                     req_opcode[1:0], req_addr, req_data, req_be, req_tag};

  // payload, the head is always entry0
  l1d_clock_gate u_entry0_gate (
    .clk(clk),
    .enable(load0 | reset),
    .test_enable(scan_en),
    .gated_clk(entry0_clk)
  );

  l1d_clock_gate u_entry1_gate (
    .clk(clk),
    .enable(load1 | reset),
    .test_enable(scan_en),
    .gated_clk(entry1_clk)
  );

  // the head is held as the complement, which folds the shift from entry1
  // into one inverting gate with the library's inverted-output flops.
  always_ff @(posedge entry0_clk) begin
    entry0_n <= ~(valid1 ? entry1 : incoming);
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= incoming;
  end

  // the next head, for the same-row flag of both ports
  assign head_load = load0 | reset;
  assign head_from_second = valid1;
  assign {second_target, second_store, second_release, second_config, second_scope, second_addr, second_data, second_be,
          second_tag} = entry1;

  // requests of the other port that must be granted before each entry
  assign older0_aged = older0 - {1'b0, other_pop & (older0 != 2'd0)};
  assign older1_aged = older1 - {1'b0, other_pop & (older1 != 2'd0)};

  always_ff @(posedge clk) begin
    if (load0) begin
      older0 <= valid1 ? older1_aged : other_ahead;
    end else begin
      older0 <= older0_aged;
    end
    if (load1) begin
      older1 <= other_ahead;
    end else begin
      older1 <= older1_aged;
    end
  end

  assign head_valid = valid0;
  assign head_first = older0 == 2'd0;
  assign {entry_target, head_store, head_release, head_config, head_scope, head_addr, head_data, head_be, head_tag} = ~entry0_n;
  assign head_target = entry_target & {4{valid0}};

endmodule
