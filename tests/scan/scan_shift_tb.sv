`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  logic          test_clk = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  lichen_dseq dut (
    .core_clk       (test_clk),
    .ring_clk       (test_clk),
    .tck            (test_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .trst_n         (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (1'b0),
    .cmd_data       ('0),
    .cmd_ready      (),
    .hdr_valid      (1'b0),
    .hdr_data       ('0),
    .hdr_ready      (),
    .desc_valid     (),
    .desc_data      (),
    .desc_ready     (1'b0),
    .cpl_valid      (),
    .cpl_data       (),
    .cpl_ready      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            ()
  );

  always #(PERIOD / 2) test_clk = ~test_clk;

  // chain description
  int  length [CHAINS];
  int  shift [CHAINS];
  bit  inverted [CHAINS];
  bit  described [CHAINS];

  task automatic read_chains(string path);
    int    file;
    string line;
    int    chain;
    int    chain_length;
    int    chain_shift;
    string parity;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open the chain description %s", path);
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if (line.substr(0, 5) != "chain ")
        continue;
      if ($sscanf(line, "chain %d length %d shift %d parity %s", chain, chain_length, chain_shift, parity) != 4)
        continue;
      if (chain < 0 || chain >= CHAINS || described[chain])
        $fatal(1, "chain %0d is out of range or described twice", chain);
      length[chain] = chain_length;
      shift[chain] = chain_shift;
      inverted[chain] = (parity == "inverted");
      described[chain] = 1'b1;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (!described[i])
        $fatal(1, "chain %0d is missing from %s", i, path);
  endtask

  // shift
  // scan_in changes 2 ns after a rising edge and scan_out is strobed 2 ns
  // before the next, so a bit driven after edge k leaves after edge k + shift.
  initial begin
    string path;
    int    longest;
    int    bits;
    bit    pattern [CHAINS][$];
    int    checked [CHAINS];
    int    mismatches [CHAINS];
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    read_chains(path);

    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      longest = (shift[i] > longest) ? shift[i] : longest;
    bits = longest + 64;
    for (int i = 0; i < CHAINS; i++) begin
      for (int k = 0; k < bits; k++)
        pattern[i].push_back($urandom_range(1));
      checked[i] = 0;
      mismatches[i] = 0;
    end

    for (int cycle = 0; cycle < longest + bits; cycle++) begin
      @(posedge test_clk);
      #2;
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = (cycle < bits) ? pattern[i][cycle] : 1'b0;
      #6;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle < shift[i] || cycle - shift[i] >= bits)
          continue;
        expected = pattern[i][cycle - shift[i]] ^ inverted[i];
        checked[i]++;
        if (scan_out[i] !== expected) begin
          if (mismatches[i] < 4)
            $display("chain %0d: bit %0d left as %b after %0d cycles, %b expected",
                     i, cycle - shift[i], scan_out[i], shift[i], expected);
          mismatches[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, shift %0d, %s, %0d bits checked, %0d mismatches",
               i, length[i], shift[i], inverted[i] ? "inverted" : "true", checked[i], mismatches[i]);
      if (mismatches[i] != 0 || checked[i] != bits)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains fail", failed, CHAINS);
    else
      $display("scan shift: pass, %0d chains", CHAINS);
    $finish;
  end

endmodule
