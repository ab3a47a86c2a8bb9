class l1d_tb_l2;

  l1d_ref_model model;
  l1d_tb_random random;

  // behaviour set by the test
  bit hold;
  int ready_percent;
  bit block_on_response;
  int latency;
  int jitter;
  int planned_latency[$];
  longint planned_edge[$];
  bit junk;
  bit trace;

  // pins, changed only between edges
  bit req_ready;
  bit rsp_valid;
  logic [47:0] rsp_addr;
  logic [511:0] rsp_data;
  logic [63:0] rsp_mask;

  // reads waiting for their response
  logic [41:0] queue_row[$];
  logic [511:0] queue_data[$];
  longint queue_due[$];
  bit outstanding[logic [41:0]];

  // request seen waiting at the last edge
  bit waiting;
  logic waiting_write;
  logic [47:0] waiting_addr;
  logic [511:0] waiting_data;
  logic [63:0] waiting_mask;

  // edges that the response at the pins has waited for l2_rsp_ready, and the longest wait
  longint response_presented;
  int response_wait_max;

  // counts
  int reads;
  int writes;
  longint write_edges[$];
  longint read_edges[$];
  logic [47:0] write_addresses[$];
  logic [63:0] write_masks[$];
  logic [47:0] read_addresses[$];

  function new(l1d_ref_model model, l1d_tb_random random);
    this.model = model;
    this.random = random;
    hold = 0;
    ready_percent = 100;
    block_on_response = 0;
    latency = 6;
    jitter = 0;
    junk = 1;
    trace = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_addr = '0;
    rsp_data = '0;
    rsp_mask = '0;
    waiting = 0;
    waiting_write = 0;
    waiting_addr = '0;
    waiting_data = '0;
    waiting_mask = '0;
    reads = 0;
    writes = 0;
    response_presented = 0;
    response_wait_max = 0;
  endfunction

  function void clear_counts();
    reads = 0;
    writes = 0;
    write_edges.delete();
    read_edges.delete();
    write_addresses.delete();
    write_masks.delete();
    read_addresses.delete();
  endfunction

  // pins sampled at an edge, ignoring transfers at edges with rst_n low, which fall inside the reset
  function void sample(longint now, logic valid, logic write, logic [47:0] addr, logic [511:0] data,
                       logic [63:0] mask, logic rsp_ready, bit request_quiet, bit response_quiet,
                       bit active);
    logic [41:0] row;

    // request held until accepted
    if (waiting && active) begin
      if (valid !== 1'b1)
        model.fail("l2_req_valid fell before l2_req_ready accepted the request");
      else if (write !== waiting_write || addr !== waiting_addr || mask !== waiting_mask ||
               (write && data !== waiting_data))
        model.fail($sformatf("L2 request changed while waiting (address %012h to %012h)",
                             waiting_addr, addr));
    end
    waiting = valid === 1'b1 && !req_ready;
    waiting_write = write;
    waiting_addr = addr;
    waiting_data = data;
    waiting_mask = mask;

    if (request_quiet && valid !== 1'b0)
      model.fail($sformatf("l2_req_valid is %b in or just after reset", valid));
    if (response_quiet && rsp_ready !== 1'b0)
      model.fail($sformatf("l2_rsp_ready is %b in or just after reset", rsp_ready));
    if (active && ($isunknown(valid) || $isunknown(rsp_ready)))
      model.fail("an L2 handshake output is unknown");
    if (!active)
      return;

    // request transfer
    if (valid === 1'b1 && req_ready) begin
      row = l1d_tb_pkg::row_of(addr);
      if (trace)
        $display("%0d L2 %s %012h mask %016h data %032h", now, write ? "write" : "read", addr, mask,
                 data[127:0]);
      if (addr[5:0] != 0)
        model.fail($sformatf("L2 request address %012h is not row aligned", addr));
      if (write) begin
        if (mask == 0)
          model.fail($sformatf("L2 write-back of row %011h has an empty mask", row));
        model.l2_write(addr, data, mask, 1'b1);
        writes++;
        write_edges.push_back(now);
        write_addresses.push_back(addr);
        write_masks.push_back(mask);
      end else begin
        if (outstanding.exists(row))
          model.fail($sformatf("second L2 read of row %011h while the first is outstanding", row));
        outstanding[row] = 1;
        if (queue_row.size() >= l1d_tb_pkg::MAX_L2_READS)
          model.fail($sformatf("more than %0d L2 reads outstanding", l1d_tb_pkg::MAX_L2_READS));
        reads++;
        read_edges.push_back(now);
        read_addresses.push_back(addr);
        queue_row.push_back(row);
        queue_data.push_back(model.memory_row(row));
        if (planned_edge.size() > 0)
          queue_due.push_back(planned_edge.pop_front());
        else if (planned_latency.size() > 0)
          queue_due.push_back(now + planned_latency.pop_front());
        else
          queue_due.push_back(now + latency + ((jitter > 0) ? random.below(jitter + 1) : 0));
      end
    end

    // response transfer
    if (rsp_valid && rsp_ready === 1'b1) begin
      if (trace)
        $display("%0d L2 response %012h", now, rsp_addr);
      if (now - response_presented > response_wait_max)
        response_wait_max = int'(now - response_presented);
      outstanding.delete(queue_row[0]);
      void'(queue_row.pop_front());
      void'(queue_data.pop_front());
      void'(queue_due.pop_front());
      rsp_valid = 0;
    end
  endfunction

  // pins for the next edge
  function void drive(longint now);
    if (!rsp_valid && queue_row.size() > 0 && queue_due[0] <= now) begin
      rsp_valid = 1;
      response_presented = now;
      rsp_addr = {queue_row[0], 6'd0};
      rsp_data = queue_data[0];
      rsp_mask = '1;
    end else if (!rsp_valid && junk) begin
      rsp_addr = random.next();
      rsp_data = random.row();
      rsp_mask = random.next();
    end
    req_ready = !hold && (ready_percent >= 100 || random.chance(ready_percent)) &&
                !(block_on_response && rsp_valid);
  endfunction

  // a reset of the cache drops the reads it was waiting for
  function void reset();
    queue_row.delete();
    queue_data.delete();
    queue_due.delete();
    outstanding.delete();
    rsp_valid = 0;
    waiting = 0;
  endfunction

  function bit idle();
    return queue_row.size() == 0 && !rsp_valid;
  endfunction

endclass
