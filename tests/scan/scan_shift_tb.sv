// Scan shift bench of the scg block
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int FLUSH = 16;
  localparam int WALK = 64;
  localparam int SPARE = 32;
  localparam int REPORTS = 5;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic [511:0] s_axis_tdata = '0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [511:0] m_axis_tdata;
  wire [63:0] m_axis_tkeep;
  wire m_axis_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  scg dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_stage_taps taps ();

  // Run both clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  int length [CHAINS];
  int base [CHAINS];
  bit inverting [CHAINS];
  bit stream [CHAINS][];
  int longest;
  int random_start;
  int shifts;
  int port_errors [CHAINS];
  int stage_errors [CHAINS];
  int checked [CHAINS];
  int stage_checks;
  int gate_errors;

  // Read each chain's length. Every stage is an SDFH whose QN drives the
  // next stage, so a chain of odd length inverts.
  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int position;
    int number;
    string clock_name;
    string stage_name;
    int listed [CHAINS];
    bit seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan-shift: FAIL cannot open the chain file %s", path);
      $fatal(1);
    end
    listed = '{default: 0};
    seen = '{default: 0};
    while ($fgets(line, file)) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "chain %d clock %s length %d", chain, clock_name, number) == 3) begin
        if (chain < 0 || chain >= CHAINS || seen[chain]) begin
          $display("scan-shift: FAIL chain file line: %s", line);
          $fatal(1);
        end
        seen[chain] = 1'b1;
        length[chain] = number;
      end else if ($sscanf(line, "%d %d %s", chain, position, stage_name) == 3
                   && chain >= 0 && chain < CHAINS && seen[chain] && position == listed[chain]) begin
        listed[chain]++;
      end else begin
        $display("scan-shift: FAIL unparsed chain file line: %s", line);
        $fatal(1);
      end
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c] || length[c] < 1 || listed[c] != length[c]) begin
        $display("scan-shift: FAIL chain %0d: header length %0d, %0d stages listed", c, length[c], listed[c]);
        $fatal(1);
      end
      base[c] = c == 0 ? 0 : base[c-1] + length[c-1];
      inverting[c] = length[c] % 2;
      longest = length[c] > longest ? length[c] : longest;
      $display("scan-shift: chain %0d, %0d stages, %s", c, length[c], inverting[c] ? "inverting" : "non-inverting");
    end
    if (base[CHAINS-1] + length[CHAINS-1] != taps.COUNT) begin
      $display("scan-shift: FAIL %0d stage taps for %0d stages", taps.COUNT, base[CHAINS-1] + length[CHAINS-1]);
      $fatal(1);
    end
  endtask

  // Build each chain's stream: a zero flush, a walking one, a walking zero,
  // pseudo-random bits that fill the longest chain, then a tail that leaves
  // a 1 in every last stage for the check of the scan_out gates. The single
  // bits sit a chain index apart, so that crossed chains show there.
  task automatic build_streams();
    int size;
    bit [31:0] state;

    random_start = FLUSH + 2 * WALK;
    size = random_start + longest + SPARE;
    shifts = size + longest;
    for (int c = 0; c < CHAINS; c++) begin
      stream[c] = new[shifts];
      for (int k = 0; k < shifts; k++) begin
        stream[c][k] = 1'b0;
      end
      stream[c][FLUSH + c] = 1'b1;
      for (int k = FLUSH + WALK; k < random_start; k++) begin
        stream[c][k] = k != FLUSH + WALK + WALK / 2 + c;
      end
      state = 32'h2545f491 ^ (32'h9e3779b9 * (c + 1));
      for (int k = random_start; k < size; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c][k] = state[0];
      end
      for (int k = size; k < shifts; k++) begin
        stream[c][k] = !inverting[c];
      end
    end
  endtask

  // Check scan_out against the stream shifted in a chain length earlier
  task automatic check_ports(int shift);
    logic expected;

    for (int c = 0; c < CHAINS; c++) begin
      if (shift < length[c]) begin
        continue;
      end
      expected = stream[c][shift - length[c]] ^ inverting[c];
      checked[c]++;
      if (scan_out[c] !== expected) begin
        if (port_errors[c] < REPORTS) begin
          $display("scan-shift: error after %0d shifts, scan_out[%0d] is %b, expected %b (bit %0d of the stream)",
                   shift, c, scan_out[c], expected, shift - length[c]);
        end
        port_errors[c]++;
      end
    end
  endtask

  // Check every stage while the chains hold only pseudo-random bits, so that
  // two stages out of their listed order show up.
  task automatic check_stages(int shift);
    logic expected;
    logic actual;

    for (int c = 0; c < CHAINS; c++) begin
      if (shift < random_start + length[c] || shift > random_start + longest + SPARE) begin
        continue;
      end
      stage_checks++;
      for (int j = 0; j < length[c]; j++) begin
        expected = stream[c][shift - 1 - j] ^ (j % 2 == 0);
        actual = taps.qn[base[c] + j];
        if (actual !== expected) begin
          if (stage_errors[c] < REPORTS) begin
            $display("scan-shift: error after %0d shifts, chain %0d stage %0d is %b, expected %b",
                     shift, c, j, actual, expected);
          end
          stage_errors[c]++;
        end
      end
    end
  endtask

  // Check that scan_out is 0 while scan_en is 0
  task automatic check_gated(string when);
    if (scan_out !== '0) begin
      $display("scan-shift: error %s, scan_en is 0 and scan_out is %b", when, scan_out);
      gate_errors++;
    end
  endtask

  initial begin
    string chain_file;
    int failures;
    int held_ones;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan-shift: FAIL no +chains=FILE given");
      $fatal(1);
    end
    read_chains(chain_file);
    build_streams();
    port_errors = '{default: 0};
    stage_errors = '{default: 0};
    checked = '{default: 0};

    // Reset briefly, then hold both resets inactive in functional mode
    $display("scan-shift: reset, then 8 cycles with scan_en at 0");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) begin
      @(negedge clk);
      check_gated("in functional mode");
    end

    // Shift the streams in, checking every scan_out once its chain is flushed
    $display("scan-shift: shifting %0d cycles, longest chain %0d", shifts, longest);
    scan_en = 1'b1;
    for (int k = 0; k < shifts; k++) begin
      if (k > 0) begin
        check_ports(k);
        check_stages(k);
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][k];
      end
      @(negedge clk);
      if ((k + 1) % 500 == 0) begin
        $display("scan-shift: %0d shifts at %0d ns, %0d scan_out and %0d stage errors so far",
                 k + 1, $time, port_errors.sum(), stage_errors.sum());
      end
    end
    check_ports(shifts);

    // Drop scan_en with the last stages holding known bits
    held_ones = 0;
    for (int c = 0; c < CHAINS; c++) begin
      held_ones += stream[c][shifts - length[c]] ^ inverting[c];
    end
    $display("scan-shift: scan_en falls with %0d last stages at 1", held_ones);
    scan_en = 1'b0;
    #1;
    check_gated($sformatf("as scan_en falls, with %0d last stages at 1", held_ones));
    repeat (4) begin
      @(negedge clk);
      check_gated("after the shift");
    end

    // Report each chain and the verdict
    failures = gate_errors;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan-shift: chain %0d: %0d scan_out checks, %0d errors, %0d stage errors",
               c, checked[c], port_errors[c], stage_errors[c]);
      failures += port_errors[c] + stage_errors[c];
      if (checked[c] == 0) begin
        failures++;
      end
    end
    $display("scan-shift: %0d stage checks of whole chains, %0d scan_out errors with scan_en at 0",
             stage_checks, gate_errors);
    if (failures == 0) begin
      $display("scan-shift: PASS %0d chains, %0d stages, %0d shifts", CHAINS, taps.COUNT, shifts);
      $finish;
    end
    $display("scan-shift: FAIL %0d errors", failures);
    $fatal(1);
  end

endmodule
