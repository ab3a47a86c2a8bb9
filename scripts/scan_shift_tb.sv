// the netlists' clock gates, which the Liberty reader leaves out, come from tb/models

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int MARGIN = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  int lengths [CHAINS];
  int longest;
  int errors;
  logic pattern [CHAINS][$];

  initial begin
    longest = 0;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    // each falling edge drives the next bit and samples what the last rising edge shifted out
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = lengths[chain];
        if (cycle >= length) begin
          // every SDFH stage inverts, so a chain of odd length returns the complement
          expected = pattern[chain][cycle - length] ^ logic'(length % 2);
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
        end
        pattern[chain].push_back(logic'($urandom_range(1)));
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, lengths[chain], longest + MARGIN - lengths[chain]);
    end
    if (errors) begin
      $display("SCAN FAIL %0d bits differ", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
