// Shifts a known pattern through every scan chain of a stitched netlist.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 6;      // chains 0 to 5 start and end on clk, 6 and 7 on pclk
  localparam real PERIOD = 10.0;       // 100 MHz shift on both clocks
  localparam int MARGIN = 64;          // bits compared beyond the longest chain
  localparam int HOLD_CYCLES = 64;     // one clock stopped, the other shifting
  localparam real SKEW = PERIOD / 4.0; // one clock late, within the lockup latches' half period

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         key_ready;
  wire         dec_valid;
  wire  [15:0] dec_tag;
  wire  [1:0]  dec_action;
  wire  [11:0] dec_vrf;
  wire  [1:0]  dec_tier;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         irq;

  lehigh_ttd dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(pclk),
    .presetn(1'b0),
    .key_valid(1'b0),
    .key_ready(key_ready),
    .key_dst(32'd0),
    .key_src(32'd0),
    .key_type(2'd0),
    .key_vni(32'd0),
    .key_tag(16'd0),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_action(dec_action),
    .dec_vrf(dec_vrf),
    .dec_tier(dec_tier),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTED CHAINS
  // The report gives each chain's clocks in chain order, such as pclk,clk,pclk
  // for a chain that runs through clk flops between two lockup latches.
  int expected [CHAINS];
  string clock_of [CHAINS];
  string port_clock [CHAINS];
  bit mixed [CHAINS];
  int failures = 0;

  task automatic fail(string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  task automatic read_chains(string path, int flops);
    int file;
    int count;
    int total;
    string line;
    string input_port;
    string output_port;
    string clock_name;
    string first;
    string last;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    count = 0;
    total = 0;
    while ($fgets(line, file)) begin
      if (line.len() <= 1)
        continue;
      if ($sscanf(line, "%s %s %s %d %s %s", input_port, output_port, clock_name, length, first, last) != 6
          || count >= CHAINS || input_port != $sformatf("scan_in[%0d]", count)
          || output_port != $sformatf("scan_out[%0d]", count)) begin
        $fatal(1, "unparsed line %0d of %s: %s", count + 1, path, line);
      end
      expected[count] = length;
      clock_of[count] = clock_name;
      total += length;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    end
    for (int i = 0; i < CHAINS; i++) begin
      string first_clock;
      string last_clock;
      int start;
      first_clock = "";
      start = 0;
      mixed[i] = 1'b0;
      for (int c = 0; c <= clock_of[i].len(); c++)
        if (c == clock_of[i].len() || clock_of[i][c] == ",") begin
          last_clock = clock_of[i].substr(start, c - 1);
          if (first_clock == "")
            first_clock = last_clock;
          else
            mixed[i] = 1'b1;
          start = c + 1;
        end
      port_clock[i] = i < CORE_CHAINS ? "clk" : "pclk";
      if (first_clock != port_clock[i] || last_clock != port_clock[i])
        fail($sformatf("chain %0d is listed on %s, its ports on %s", i, clock_of[i], port_clock[i]));
    end
    if (total != flops)
      fail($sformatf("the chains list %0d flops, the netlist has %0d scan flops", total, flops));
  endtask

  // PATTERN
  // One 16-bit LFSR per chain, each from its own seed, so that no two chains
  // carry the same bits and a swapped pair of chains is seen.
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];
  logic observed [CHAINS][$];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // The tester drives clk and pclk from one tester clock, in phase. The inputs
  // change and the outputs are sampled half a period ahead of the rising
  // edge. A delay makes one clock rise later than the other.
  task automatic shift(int cycles, bit core_clock, bit apb_clock, real core_delay = 0.0, real apb_delay = 0.0);
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) begin
        observed[i].push_back(scan_out[i]);
        lfsr[i] = step(lfsr[i]);
        scan_in[i] = lfsr[i][0];
        pattern[i].push_back(lfsr[i][0]);
      end
      #(PERIOD / 2.0);
      fork
        begin
          #(core_delay);
          clk = core_clock;
          #(PERIOD / 2.0);
          clk = 1'b0;
        end
        begin
          #(apb_delay);
          pclk = apb_clock;
          #(PERIOD / 2.0);
          pclk = 1'b0;
        end
      join
    end
  endtask

  // A chain of L flops gives the bit taken at edge n at its output after edge
  // n + L, inverted once for each flop, since the scan flops have only QN.
  function automatic bit follows(int chain, int length, bit inverted, int from, int to);
    for (int n = from > length ? from : length; n < to; n++)
      if (observed[chain][n] !== (pattern[chain][n - length] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  // MAIN
  initial begin
    string path;
    int flops;
    int longest;
    int cycles;
    int hold_from;
    int measured [CHAINS];
    bit measured_inverted [CHAINS];
    int passed;

    if (!$value$plusargs("chains=%s", path) || !$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "give +chains=REPORT and +flops=COUNT");
    end
    read_chains(path, flops);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = expected[i] > longest ? expected[i] : longest;
      lfsr[i] = 16'hACE1 ^ (16'(i + 1) * 16'h1F35);
    end

    // Both clocks, as the tester drives them, flush and fill every chain.
    cycles = longest + MARGIN;
    #(PERIOD);
    shift(cycles, 1'b1, 1'b1);

    // Either clock a quarter period late. A lockup latch holds its value
    // through the high half of the launching clock, so every chain must go on
    // giving the pattern.
    shift(cycles, 1'b1, 1'b1, SKEW, 0.0);
    shift(cycles, 1'b1, 1'b1, 0.0, SKEW);
    hold_from = 3 * cycles;

    // Each clock alone: the other clock's chains hold their bits. A chain
    // through both clocks is judged with both clocks only.
    shift(HOLD_CYCLES, 1'b1, 1'b0);
    shift(HOLD_CYCLES, 1'b0, 1'b1);
    for (int i = 0; i < CHAINS; i++)
      observed[i].push_back(scan_out[i]);

    // LENGTH AND DATA
    passed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int stopped_from;
      int stopped_to;
      measured[i] = -1;
      for (int length = 1; length <= cycles - MARGIN / 2 && measured[i] < 0; length++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (measured[i] < 0 && follows(i, length, inverted[0], 0, cycles + 1)) begin
            measured[i] = length;
            measured_inverted[i] = inverted[0];
          end
      if (measured[i] < 0) begin
        fail($sformatf("chain %0d: the pattern does not come out at scan_out[%0d]", i, i));
        continue;
      end
      if (measured[i] != expected[i])
        fail($sformatf("chain %0d: %0d flops, the report lists %0d", i, measured[i], expected[i]));
      if (measured_inverted[i] != measured[i][0])
        fail($sformatf("chain %0d: %0d flops but the pattern comes out %s", i, measured[i],
                       measured_inverted[i] ? "inverted" : "unchanged"));

      if (!follows(i, measured[i], measured_inverted[i], cycles, 2 * cycles + 1))
        fail($sformatf("chain %0d: wrong data with clk %.1f ns late", i, SKEW));
      if (!follows(i, measured[i], measured_inverted[i], 2 * cycles, hold_from + 1))
        fail($sformatf("chain %0d: wrong data with pclk %.1f ns late", i, SKEW));

      // The stopped clock's chains must not move. The shifting clock's chains
      // must go on giving the pattern.
      if (mixed[i]) begin
        $display("chain %0d: %s, %0d flops (report %0d), output %s", i, clock_of[i], measured[i], expected[i],
                 measured_inverted[i] ? "inverted" : "unchanged");
        continue;
      end
      if (i < CORE_CHAINS) begin
        stopped_from = hold_from + HOLD_CYCLES;
        stopped_to = hold_from + 2 * HOLD_CYCLES;
        if (!follows(i, measured[i], measured_inverted[i], hold_from, stopped_from + 1))
          fail($sformatf("chain %0d: wrong data while shifting on clk alone", i));
      end else begin
        stopped_from = hold_from;
        stopped_to = hold_from + HOLD_CYCLES;
      end
      for (int n = stopped_from + 1; n <= stopped_to; n++)
        if (observed[i][n] !== observed[i][stopped_from]) begin
          fail($sformatf("chain %0d: scan_out[%0d] moved while %s was stopped", i, i,
                         i < CORE_CHAINS ? "clk" : "pclk"));
          break;
        end
      if ($isunknown(observed[i][stopped_from]))
        fail($sformatf("chain %0d: scan_out[%0d] unknown after the flush", i, i));
      $display("chain %0d: %s, %0d flops (report %0d), output %s", i, clock_of[i], measured[i], expected[i],
               measured_inverted[i] ? "inverted" : "unchanged");
    end

    for (int i = 0; i < CHAINS; i++)
      if (measured[i] == expected[i])
        passed++;
    if (failures == 0)
      $display("scan_shift: PASS %0d of %0d chains, %0d flops shifted, longest %0d", passed, CHAINS, flops, longest);
    else begin
      $display("scan_shift: FAIL %0d faults, %0d of %0d chains of the right length", failures, passed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
