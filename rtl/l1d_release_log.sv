module l1d_release_log
  import l1d_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // appends of this scope, lane 0 first
  input  logic [1:0] append_valid,
  input  logic [17:0] append_entry,

  // snapshot and walk: the walk reads the words from its snapshot's head up to its limit, as
  // often as it needs, and the head moves to the limit once the walk is done
  input  logic clear,
  input  logic read,
  input  logic [8:0] read_addr,
  input  logic [8:0] read_limit,
  input  logic done,
  output logic [8:0] head,
  output logic [8:0] tail,
  output logic [35:0] read_entries,
  output logic [3:0] read_valid,

  output logic [8:0] count,
  output logic overflow
);

  // head and tail count entries modulo 512, so a full log is told from an empty one
  localparam int LOG_ENTRIES = 256;

  logic [3:0][8:0] word;
  logic [8:0] level;
  logic take_first;
  logic take_second;
  logic dropped;
  logic [8:0] first_entry;
  logic [1:0] first_slot;
  logic [1:0] second_slot;
  logic [3:0][8:0] merged;
  logic word_full;
  logic carry;
  logic [8:0] head_next;
  logic [8:0] tail_next;

  // room for the appends of this cycle
  assign level = tail - head;
  assign first_entry = append_valid[0] ? append_entry[8:0] : append_entry[17:9];
  assign take_first = append_valid != 2'b00 & level != 9'(LOG_ENTRIES);
  assign take_second = append_valid == 2'b11 & level < 9'(LOG_ENTRIES - 1);
  assign dropped = (append_valid != 2'b00 & !take_first) | (append_valid == 2'b11 & !take_second);

  // tail word
  assign first_slot = tail[1:0];
  assign second_slot = tail[1:0] + 2'd1;

  always_comb begin
    merged = word;
    if (take_first) begin
      merged[first_slot] = first_entry;
    end
    if (take_second & first_slot != 2'd3) begin
      merged[second_slot] = append_entry[17:9];
    end
  end

  assign word_full = (take_first & first_slot == 2'd3) | (take_second & first_slot == 2'd2);
  assign carry = take_second & first_slot == 2'd3;

  always_ff @(posedge clk) begin
    word <= merged;
    if (carry) begin
      word[0] <= append_entry[17:9];
    end
  end

  // a complete tail word goes to the regfile, with the unused entry bits zero
  logic [63:0] write_data;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      write_data[16*slot +: 16] = {7'd0, merged[slot]};
    end
  end

  // walk reads, from the regfile or from the tail word while it is still in flops
  logic same_word;
  logic last_word;
  logic file_read;
  logic [3:0] span;
  logic from_word_q;
  logic [3:0] span_q;
  logic [3:0][8:0] word_q;
  logic [63:0] file_data;

  assign same_word = read_addr[8:2] == tail[8:2];
  assign last_word = read_addr[8:2] == read_limit[8:2];
  assign file_read = read & !same_word;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      span[slot] = 2'(slot) >= read_addr[1:0] & (!last_word | 2'(slot) < read_limit[1:0]);
    end
  end

  l1d_regfile_64x64 u_file (
    .clk(clk),
    .read(file_read),
    .read_addr(read_addr[7:2]),
    .read_data(file_data),
    .write(word_full),
    .write_addr(tail[7:2]),
    .write_data(write_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      span_q <= 4'd0;
    end else begin
      span_q <= read ? span : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      from_word_q <= same_word;
      word_q <= word;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      read_entries[9*slot +: 9] = from_word_q ? word_q[slot] : file_data[16*slot +: 9];
    end
  end

  assign read_valid = span_q;

  // pointers
  always_comb begin
    head_next = head;
    if (clear) begin
      head_next = tail;
    end else if (done) begin
      head_next = read_limit;
    end
  end

  assign tail_next = tail + 9'(take_first) + 9'(take_second);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 9'd0;
      tail <= 9'd0;
      count <= 9'd0;
      overflow <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      count <= level;
      if (clear) begin
        overflow <= 1'b0;
      end else if (dropped) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
