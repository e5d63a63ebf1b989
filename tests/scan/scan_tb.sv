// Scan shift testbench
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold every functional input low
  tsumebite_iommu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp0_req_valid  (1'b0),
    .rp0_req_header (128'd0),
    .rp1_req_valid  (1'b0),
    .rp1_req_header (128'd0),
    .fab0_ready     (1'b0),
    .fab1_ready     (1'b0),
    .axi_arready    (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rid        (5'd0),
    .axi_rdata      (64'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .prq_ready      (1'b0),
    .prs_valid      (1'b0),
    .prs_data       (64'd0),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (1'b0),
    .ahb_hwrite     (1'b0),
    .ahb_hready     (1'b1),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hsize      (3'd0),
    .ahb_hwdata     (32'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift rate, in phase
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) hclk = ~hclk;

  int expected_length [CHAINS];
  int inversions [CHAINS];
  bit [CHAINS-1:0] stream [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int segment;
  int cycles;

  // Read the flop count and the extra inversions of each chain from the database's list
  task automatic read_chains();
    string path;
    int file;
    int index;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_tb: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_tb: cannot open %s", path);
    for (int k = 0; k < CHAINS; k++)
      expected_length[k] = -1;
    while ($fscanf(file, "%d %d %d\n", index, flops, inverted) == 3) begin
      if (index < 0 || index >= CHAINS)
        $fatal(1, "scan_tb: chain %0d in %s is out of range", index, path);
      expected_length[index] = flops;
      inversions[index] = inverted;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++)
      if (expected_length[k] < 0)
        $fatal(1, "scan_tb: %s lists no chain %0d", path, k);
  endtask

  // Fill the stream: a pseudo-random part, 0011 repeated, and a second pseudo-random part.
  // Each chain gets its own sequence, so that chains swapped at the ports are seen.
  task automatic build_stream();
    int longest = 0;
    bit [31:0] lfsr [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      longest = (expected_length[k] > longest) ? expected_length[k] : longest;
      lfsr[k] = 32'h1234_5679 + 32'h0101_0EB1 * k;
    end
    segment = ((longest + 64) + 3) / 4 * 4;
    cycles = 3 * segment;
    if (cycles + 1 > MAX_CYCLES)
      $fatal(1, "scan_tb: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= segment && t < 2 * segment)
          stream[t][k] = ((t - segment) % 4) >= 2;
        else
          stream[t][k] = lfsr[k][0];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
      end
    end
  endtask

  // Check whether chain k's output equals its input delayed by lag cycles, inverted or not
  function automatic bit follows(int k, int lag, bit inverted);
    for (int t = lag; t <= cycles; t++)
      if (observed[t][k] !== (stream[t - lag][k] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  int failed_chains = 0;

  initial begin
    read_chains();
    build_stream();
    $display("scan_tb: shift mode, scan_en and test_mode high, resets released, clocks at %0.1f ns",
             2 * HALF_PERIOD_NS);
    $display("scan_tb: shifting %0d cycles into %0d chains (%0d pseudo-random, %0d of 0011, %0d pseudo-random)",
             cycles, CHAINS, segment, segment, segment);

    // Drive each bit ahead of the rising edges and sample scan_out before the next bit
    scan_in = stream[0];
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      if (t < cycles)
        scan_in = stream[t];
      if (t % 1000 == 0)
        $display("scan_tb: %0d of %0d cycles at %0t", t, cycles, $time);
    end

    // Find each chain's length as the delay at which its output follows its input
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      int length;
      bit inverted;
      int unknown;
      bit pass;
      string result;
      found = 0;
      length = -1;
      inverted = 1'b0;
      unknown = 0;
      for (int lag = 1; lag <= 2 * segment; lag++)
        for (int polarity = 0; polarity < 2; polarity++)
          if (follows(k, lag, polarity[0])) begin
            found++;
            if (length < 0) begin
              length = lag;
              inverted = polarity[0];
            end
          end

      // Count unknown samples once the database's chain length has been shifted
      for (int t = (expected_length[k] > 1) ? expected_length[k] : 1; t <= cycles; t++) begin
        logic sample;
        sample = observed[t][k];
        if (sample !== 1'b0 && sample !== 1'b1)
          unknown++;
      end

      pass = found == 1 && length == expected_length[k]
             && inverted == ((length + inversions[k]) % 2 == 1) && unknown == 0;
      if (found == 0)
        result = $sformatf("output follows no delay of 1 to %0d cycles, %0d flops in the database",
                           2 * segment, expected_length[k]);
      else if (inverted)
        result = $sformatf("%0d flops measured, %0d in the database, output inverted", length, expected_length[k]);
      else
        result = $sformatf("%0d flops measured, %0d in the database, output true", length, expected_length[k]);
      if (found > 0 && inverted != ((length + inversions[k]) % 2 == 1))
        result = {result, " against the parity of its flops and inverters"};
      if (found > 1)
        result = {result, $sformatf(", %0d delays match", found)};
      if (unknown > 0)
        result = {result, $sformatf(", %0d unknown samples after the flush", unknown)};
      $display("scan_tb: chain %2d %s, %s", k, pass ? "PASS" : "FAIL", result);
      if (!pass)
        failed_chains++;
    end

    if (failed_chains == 0)
      $display("scan_tb: PASS, %0d chains flushed", CHAINS);
    else
      $display("scan_tb: FAIL, %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
