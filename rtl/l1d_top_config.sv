module l1d_top_config
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // configuration access on port 0, error on port 1
  input  logic config_grant,
  input  logic error_grant,
  input  logic [7:0] head0_addr,
  input  logic [3:0] head0_data,
  input  logic [3:0] head0_be,
  input  logic [7:0] head0_tag,
  input  logic [7:0] head1_tag,

  // release completions
  input  logic done_valid,
  input  logic done_port,
  input  logic [7:0] done_rtag,
  input  logic [1:0] replay_withhold,
  output logic [1:0] done_withhold,

  input  logic [35:0] log_count,
  input  logic [3:0] log_overflow,
  output logic [3:0] force_walk,

  // delay line outputs, aligned with the slice result register
  output logic line0_valid,
  output logic [1:0] line0_status,
  output logic [7:0] line0_tag,
  output logic [31:0] line0_data,
  output logic line1_valid,
  output logic [1:0] line1_status,
  output logic [7:0] line1_tag
);

  localparam int STAGES = 4;

  logic write;
  logic select_walk;
  logic [3:0] select_log;
  logic mapped;
  logic config_error;
  logic [3:0] walk_value;
  logic [8:0] log_level;
  logic log_full;
  logic [9:0] read_value;
  logic [8:0] completion [RELQ_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] completion_count;
  logic done_port_head;
  logic [7:0] done_tag;
  logic done_take;

  logic [STAGES-1:0] valid0;
  logic [STAGES-1:0] result0;
  logic [STAGES-1:0] error0;
  logic [7:0] tag0 [STAGES];
  logic [9:0] data0 [STAGES];
  logic [STAGES-1:0] valid1;
  logic [STAGES-1:0] error1;
  logic [7:0] tag1 [STAGES];

  // register decode
  assign write = head0_be != 4'd0;
  assign select_walk = head0_addr == CFG_FORCE_WALK;
  assign select_log[0] = head0_addr == CFG_LOG_STATUS0;
  assign select_log[1] = head0_addr == CFG_LOG_STATUS1;
  assign select_log[2] = head0_addr == CFG_LOG_STATUS2;
  assign select_log[3] = head0_addr == CFG_LOG_STATUS3;
  assign mapped = select_walk | (select_log != 4'd0);
  assign config_error = !mapped | (write & select_log != 4'd0);

  // force-walk bits sit in byte 0
  assign walk_value = (write & head0_be[0]) ? head0_data : force_walk;

  always_ff @(posedge clk) begin
    if (reset) begin
      force_walk <= 4'd0;
    end else if (config_grant & select_walk) begin
      force_walk <= walk_value;
    end
  end

  // log status, level in bits 8:0 and overflow in bit 16
  always_comb begin
    log_level = 9'd0;
    log_full = 1'b0;
    for (int scope = 0; scope < 4; scope++) begin
      if (select_log[scope]) begin
        log_level = log_level | log_count[9*scope +: 9];
        log_full = log_full | log_overflow[scope];
      end
    end
  end

  assign read_value = config_error ? 10'd0 : select_walk ? {6'd0, walk_value} : {log_full, log_level};

  // completions wait in order for a cycle in which no replay claims their
  // port's slot. there are never more than RELQ_DEPTH releases in flight.
  assign {done_port_head, done_tag} = completion[read_pointer];
  assign done_take = completion_count != 3'd0 & !replay_withhold[done_port_head];
  assign done_withhold[0] = done_take & !done_port_head;
  assign done_withhold[1] = done_take & done_port_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      completion_count <= 3'd0;
    end else begin
      if (done_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (done_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      completion_count <= completion_count + {2'd0, done_valid} - {2'd0, done_take};
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      completion[write_pointer] <= {done_port, done_rtag};
    end
  end

  // delay line, same length as the slice pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid0 <= '0;
      valid1 <= '0;
    end else begin
      valid0 <= {valid0[STAGES-2:0], config_grant | done_withhold[0]};
      valid1 <= {valid1[STAGES-2:0], error_grant | done_withhold[1]};
    end
  end

  always_ff @(posedge clk) begin
    result0 <= {result0[STAGES-2:0], config_grant};
    error0 <= {error0[STAGES-2:0], config_grant & config_error};
    error1 <= {error1[STAGES-2:0], error_grant};
    tag0[0] <= done_withhold[0] ? done_tag : head0_tag;
    tag1[0] <= done_withhold[1] ? done_tag : head1_tag;
    data0[0] <= read_value;
    for (int stage = 1; stage < STAGES; stage++) begin
      tag0[stage] <= tag0[stage-1];
      tag1[stage] <= tag1[stage-1];
      data0[stage] <= data0[stage-1];
    end
  end

  assign line0_valid = valid0[STAGES-1];
  assign line0_status = error0[STAGES-1] ? STATUS_ERROR : STATUS_OK;
  assign line0_tag = tag0[STAGES-1];
  // the read value is loaded in every cycle and cleared at the end of the line, so that the grant,
  // which waits for the release partition's command, does not reach the first stage's 10 flops
  assign line0_data = result0[STAGES-1] ? {15'd0, data0[STAGES-1][9], 7'd0, data0[STAGES-1][8:0]} : 32'd0;
  assign line1_valid = valid1[STAGES-1];
  assign line1_status = error1[STAGES-1] ? STATUS_ERROR : STATUS_OK;
  assign line1_tag = tag1[STAGES-1];

endmodule
