// Scan shift test of the stitched netlist through every chain.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS     = 32;
  localparam int MAX_LENGTH = 600;
  localparam int PATTERN    = 96;
  localparam int CYCLES     = MAX_LENGTH + PATTERN;
  localparam realtime PERIOD = 10ns;

  // PORTS
  logic              shift_clock = 1'b0;
  logic              scan_en     = 1'b1;
  logic              scan_mode   = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  tpf dut (
    .core_clk       (shift_clock),
    .core_rst_n     (1'b1),
    .apb_pclk       (shift_clock),
    .apb_presetn    (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .quad_valid     (1'b0),
    .quad_ready     (),
    .quad_data      (160'd0),
    .dmd_req_valid  (1'b0),
    .dmd_req_ready  (),
    .dmd_req_addr   (32'd0),
    .dmd_req_tag    (8'd0),
    .dmd_rsp_valid  (),
    .dmd_rsp_hit    (),
    .dmd_rsp_tag    (),
    .dmd_rsp_data   (),
    .l2_req_valid   (),
    .l2_req_ready   (1'b0),
    .l2_req_data    (),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (5'd0),
    .l2_fill_data   (512'd0),
    .l2_fill_credit (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks share one shift clock, rising half a period after each new scan input.
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // CHAIN LIST
  // Each scan flop has only a QN output and the stitch adds no inverter, so a chain of odd length inverts.
  int    length   [CHAINS];
  bit    inverting[CHAINS];
  string domain   [CHAINS];

  task automatic read_chains(string path);
    int    file;
    int    index;
    int    count;
    int    found;
    string line;
    string name;

    found = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %d", index, name, count) != 3) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || count < 1 || count > MAX_LENGTH || length[index] != 0) begin
        $fatal(1, "bad chain line: chain %0d of %0d flops", index, count);
      end
      length[index]    = count;
      domain[index]    = name;
      inverting[index] = count % 2;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "chain list %s holds %0d chains, not %0d", path, found, CHAINS);
    end
  endtask

  // STIMULUS
  // A walking one, a random word and a walking zero lead, and random bits follow, so every flop sees both values.
  logic stream  [CHAINS][CYCLES];
  logic observed[CHAINS][CYCLES];

  task automatic make_streams(int seed);
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < 16) begin
          stream[chain][cycle] = (cycle == 8);
        end else if (cycle >= 80 && cycle < PATTERN) begin
          stream[chain][cycle] = (cycle != 88);
        end else begin
          stream[chain][cycle] = $urandom_range(1, 0);
        end
      end
    end
  endtask

  // DIAGNOSIS
  // Finds the chain length and polarity that would explain what came out, to tell a short or long chain from bad data.
  function automatic string explain(int chain);
    int agreeing;
    for (int delay = 1; delay < MAX_LENGTH; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        agreeing = 0;
        for (int cycle = delay; cycle < delay + PATTERN; cycle++) begin
          if (observed[chain][cycle] === (stream[chain][cycle - delay] ^ flip[0])) begin
            agreeing++;
          end
        end
        if (agreeing == PATTERN) begin
          return $sformatf("behaves as %0d flops%s", delay, flip ? ", inverting" : "");
        end
      end
    end
    return "no chain length explains its output";
  endfunction

  // SHIFT AND CHECK
  int failures[CHAINS];
  int seed;

  initial begin
    string path;
    int    total;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);
    make_streams(seed);

    // Inputs change and outputs are read on the falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD);
    end

    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain]; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (stream[chain][cycle - length[chain]] ^ inverting[chain])) begin
          if (failures[chain] < 4) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain][cycle],
                     stream[chain][cycle - length[chain]] ^ inverting[chain]);
          end
          failures[chain]++;
        end
      end
      total += length[chain];
      if (failures[chain] == 0) begin
        $display("chain %0d %s: %0d flops, %0d bits compared", chain, domain[chain], length[chain],
                 CYCLES - length[chain]);
      end else begin
        $display("chain %0d %s: %0d flops listed, %0d of %0d bits wrong, %s", chain, domain[chain], length[chain],
                 failures[chain], CYCLES - length[chain], explain(chain));
        failed++;
      end
    end

    $display("%0d chains, %0d flops, seed %0d", CHAINS, total, seed);
    if (failed > 0) begin
      $error("%0d chains failed", failed);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
