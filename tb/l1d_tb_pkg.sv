package l1d_tb_pkg;

  // bench limits
  localparam int HIT_LATENCY = 7;
  localparam int WALK_MISS_RETURN = 119;
  // specification, Release rate: a release of lines spread over the slices, logged in any order,
  // one whose log lists half of its lines twice, and one whose lines all sit in one slice
  localparam real SPREAD_ORDER_RATE = 0.95;
  localparam real DUPLICATE_LOG_RATE = 0.94;
  localparam real ONE_SLICE_RATE = 0.311;
  localparam int STATUS_BITS = 32'h0001_01ff;
  localparam int REQUEST_TIMEOUT = 10000;
  localparam int MAX_ERRORS = 20;
  localparam int PORTS = 2;
  localparam int SCOPES = 4;

  // edges of reset, counted from the first edge with rst_n low, at which a port may still be active
  localparam int READY_RESET_EDGES = 1;
  localparam int OUTPUT_RESET_EDGES = 4;
  localparam int MIN_RESET_EDGES = 4;

  // L2 channel
  localparam int MAX_L2_READS = 8;

  // edges from a slice loading bubble_req to the edge at which the top loads neither a new
  // command into that slice nor its slot_ok bit
  localparam int BUBBLE_BOUND = 2;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam logic [63:0] ALL_BYTES = '1;

  // address fields
  function automatic logic [47:0] line_address(int slice, int set, longint tag, int row = 0);
    logic [47:0] address;
    address = '0;
    address[47:14] = tag[33:0];
    address[13:9] = set[4:0];
    address[8:7] = slice[1:0];
    address[6] = row[0];
    return address;
  endfunction

  function automatic logic [41:0] row_of(logic [47:0] address);
    return address[47:6];
  endfunction

  function automatic int slice_of(logic [47:0] address);
    return int'(address[8:7]);
  endfunction

  function automatic int set_of(logic [47:0] address);
    return int'(address[13:9]);
  endfunction

  // splitmix64 finalizer, used for L2 contents and the bench's generator
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // contents of a row that L2 holds before anything writes it
  function automatic logic [511:0] initial_row(logic [41:0] row);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[word*64 +: 64] = mix64({row, 3'(word), 19'h5a5a5});
    return data;
  endfunction

  function automatic bit config_register(logic [7:0] address);
    return address inside {l1d_pkg::CFG_FORCE_WALK, l1d_pkg::CFG_LOG_STATUS0, l1d_pkg::CFG_LOG_STATUS1,
                           l1d_pkg::CFG_LOG_STATUS2, l1d_pkg::CFG_LOG_STATUS3};
  endfunction

  function automatic string hex_row(logic [511:0] data);
    return $sformatf("%0128h", data);
  endfunction

endpackage
