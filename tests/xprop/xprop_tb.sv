`timescale 1ns / 1ps

module xprop_tb;

  localparam int OUTPUTS = 6;
  localparam int ENTRY_EDGES = 3;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam realtime TRST_LENGTH = 10.0;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam [4:0] NODE = 5'd3;

  // core_clk runs at the speed grade's period, given as +period_ns (1.111 or 1.0)
  realtime CORE_PERIOD;

  initial begin
    if (!$value$plusargs("period_ns=%f", CORE_PERIOD)) begin
      $display("xprop FAIL: no +period_ns for core_clk");
      $finish;
    end
    $display("xprop: core_clk period %.3f ns", CORE_PERIOD);
  end

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.217;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1.309;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #7.73;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // inputs at functional values
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          trst_n = 1'b1;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          cmd_valid = 1'b0;
  logic [127:0]  cmd_data = '0;
  logic          hdr_valid = 1'b0;
  logic [127:0]  hdr_data = '0;
  logic          desc_ready = 1'b0;
  logic          cpl_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;

  wire           cmd_ready;
  wire           hdr_ready;
  wire           desc_valid;
  wire [127:0]   desc_data;
  wire           cpl_valid;
  wire [63:0]    cpl_data;
  wire           ring_out_valid;
  wire [47:0]    ring_out_data;
  wire           tdo;
  wire [15:0]    scan_out;

  lichen_dseq dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // unknown outputs
  string   output_name [OUTPUTS] = '{"cmd_ready", "hdr_ready", "desc_valid", "cpl_valid", "ring_out_valid", "tdo"};
  longint  checked [OUTPUTS];
  longint  unknown [OUTPUTS];
  longint  core_cycles = 0;
  longint  ring_cycles = 0;
  longint  tck_cycles = 0;

  task automatic check_known(int index, logic value, string clock, longint cycle);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < 4)
        $display("xprop: %s is %b at %0.3f ns, %s cycle %0d", output_name[index], value, $realtime, clock, cycle);
      unknown[index]++;
    end
  endtask

  // Each output is watched from the edge at which the specification has it low
  // in reset, that is from the fourth core or ring edge that samples its reset
  // low, and from trst_n falling for tdo, to the end of the run.
  int  core_low_edges = 0;
  bit  core_watch = 1'b0;
  int  ring_low_edges = 0;
  bit  ring_watch = 1'b0;
  bit  tap_watch = 1'b0;

  always @(posedge core_clk) begin
    core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges == ENTRY_EDGES)
      core_watch = 1'b1;
  end

  always @(negedge core_clk)
    if (core_watch) begin
      core_cycles++;
      check_known(0, cmd_ready, "core_clk", core_cycles);
      check_known(1, hdr_ready, "core_clk", core_cycles);
      check_known(2, desc_valid, "core_clk", core_cycles);
      check_known(3, cpl_valid, "core_clk", core_cycles);
    end

  always @(posedge ring_clk) begin
    ring_low_edges = (ring_rst_n === 1'b0) ? ring_low_edges + 1 : 0;
    if (ring_low_edges == ENTRY_EDGES)
      ring_watch = 1'b1;
  end

  always @(negedge ring_clk)
    if (ring_watch) begin
      ring_cycles++;
      check_known(4, ring_out_valid, "ring_clk", ring_cycles);
    end

  // tdo changes on the falling edge of tck, so it is read on the rising edge
  always @(posedge tck)
    if (tap_watch) begin
      tck_cycles++;
      check_known(5, tdo, "tck", tck_cycles);
    end

  // words
  function automatic [127:0] command_word(bit [7:0] tag, bit [23:0] itt_high, bit [2:0] op, bit [23:0] edtl);
    command_word = '0;
    command_word[7:0] = tag;
    command_word[31:8] = itt_high;
    command_word[34:32] = op;
    command_word[87:64] = edtl;
  endfunction

  function automatic [127:0] r2t_word(bit [31:0] itt, bit [31:0] ttt, bit [23:0] offset, bit [23:0] length);
    r2t_word = '0;
    r2t_word[35:4] = itt;
    r2t_word[67:36] = ttt;
    r2t_word[91:68] = offset;
    r2t_word[115:92] = length;
  endfunction

  function automatic [127:0] data_in_word(bit [31:0] itt, bit [15:0] datasn, bit [23:0] offset, bit [23:0] length);
    data_in_word = '0;
    data_in_word[1:0] = 2'd1;
    data_in_word[35:4] = itt;
    data_in_word[51:36] = datasn;
    data_in_word[91:68] = offset;
    data_in_word[115:92] = length;
  endfunction

  function automatic [127:0] response_word(bit [31:0] itt, bit [15:0] exp_datasn);
    response_word = '0;
    response_word[1:0] = 2'd2;
    response_word[35:4] = itt;
    response_word[51:36] = exp_datasn;
  endfunction

  function automatic [47:0] ring_packet(bit [1:0] op, bit [4:0] node, bit [7:0] address, bit [31:0] data);
    ring_packet = {op, 1'b0, node, address, data};
  endfunction

  // core streams
  // ready is read at the falling edge, where it already holds the value that
  // the next rising edge samples
  int  commands_taken = 0;
  int  headers_taken = 0;
  int  descriptors_taken = 0;
  int  completions_taken = 0;

  task automatic send_command(bit [127:0] word);
    int waited = 0;
    @(negedge core_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    while (cmd_ready !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_data = '0;
    if (waited < 200)
      commands_taken++;
    else
      $display("xprop: note, command %h not taken in 200 cycles", word);
  endtask

  task automatic send_header(bit [127:0] word);
    int waited = 0;
    @(negedge core_clk);
    hdr_valid = 1'b1;
    hdr_data = word;
    while (hdr_ready !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    hdr_valid = 1'b0;
    hdr_data = '0;
    if (waited < 200)
      headers_taken++;
    else
      $display("xprop: note, header %h not taken in 200 cycles", word);
  endtask

  task automatic core_cycles_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // desc_ready and cpl_ready toggle in fixed patterns once the core is out of reset
  bit  sinks_on = 1'b0;
  int  sink_step = 0;

  always @(negedge core_clk) begin
    if (sinks_on) begin
      sink_step++;
      desc_ready = (sink_step % 3) != 0;
      cpl_ready = (sink_step % 5) < 2;
    end
  end

  always @(posedge core_clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1)
      descriptors_taken++;
    if (cpl_valid === 1'b1 && cpl_ready === 1'b1)
      completions_taken++;
  end

  // register ring
  bit  sessions_set = 1'b0;
  int  ring_answers = 0;
  int  ring_errors = 0;

  task automatic ring_send(bit [47:0] packet);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_access(bit [1:0] op, bit [7:0] address, bit [31:0] data);
    int waited = 0;
    ring_send(ring_packet(op, NODE, address, data));
    while (!(ring_out_valid === 1'b1 && ring_out_data[47:46] === 2'd3) && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= 40) begin
      $display("xprop: note, ring access to 0x%h got no answer", address);
    end else begin
      ring_answers++;
      if (ring_out_data[45] !== 1'b0)
        ring_errors++;
    end
  endtask

  // resets at their minimum lengths, all from the same start
  // The pins start high so that their fall is an edge for the TAP's
  // asynchronous clear.
  bit  core_released = 1'b0;
  bit  ring_released = 1'b0;
  bit  tap_released = 1'b0;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #1.0;
        tap_watch = 1'b1;
        check_known(5, tdo, "trst_n low", 0);
        #(TRST_LENGTH - 1.0);
        trst_n = 1'b1;
        tap_released = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
        ring_released = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD * 0.41);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
    join
  end

  // ring: enumerate, enable session 0 with 512-byte PDUs, read the ID
  initial begin : ring_stimulus
    wait (ring_released && core_released);
    repeat (8) @(posedge ring_clk);
    ring_send(ring_packet(2'd0, NODE, 8'h00, 32'h0));
    repeat (4) @(negedge ring_clk);
    ring_access(2'd2, 8'h11, 32'h000FFFFF);
    ring_access(2'd2, 8'h10, 32'h80000909);
    ring_access(2'd1, 8'h00, 32'h0);
    sessions_set = 1'b1;
  end

  // core: a write and a read task, an R2T, a Data-In past a gap, two responses
  bit  core_done = 1'b0;

  initial begin : core_stimulus
    wait (core_released);
    sinks_on = 1'b1;
    wait (sessions_set);
    core_cycles_wait(4);
    send_command(command_word(8'd2, 24'h000101, 3'd2, 24'd4096));
    send_command(command_word(8'd3, 24'h000102, 3'd1, 24'd4096));
    core_cycles_wait(12);
    send_header(r2t_word({24'h000101, 8'd2}, 32'h0000_0055, 24'd0, 24'd2048));
    send_header(data_in_word({24'h000102, 8'd3}, 16'd2, 24'd1024, 24'd512));
    core_cycles_wait(40);
    send_header(response_word({24'h000101, 8'd2}, 16'd0));
    send_header(response_word({24'h000102, 8'd3}, 16'd0));
    core_cycles_wait(200);
    core_done = 1'b1;
  end

  // TAP: Shift-DR through IDCODE, then Shift-IR loading IDCODE again
  bit          tap_done = 1'b0;
  logic [31:0] idcode_read;

  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin : tap_stimulus
    logic bit_out;
    wait (tap_released);
    repeat (5) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, bit_out);
      idcode_read[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, 4'h1 >> i, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    repeat (4) tap_step(1'b0, 1'b0, bit_out);
    tap_done = 1'b1;
  end

  // summary
  initial begin
    longint total_unknown;
    fork
      wait (core_done && tap_done);
      #20000.0;
    join_any
    disable fork;
    if (!(core_done && tap_done))
      $display("xprop: stimulus did not finish by %0.1f ns (core %b, TAP %b)", $realtime, core_done, tap_done);

    $display("xprop: %0d commands, %0d headers, %0d descriptors and %0d completions taken; %0d ring answers, %0d with error; IDCODE read %h",
             commands_taken, headers_taken, descriptors_taken, completions_taken, ring_answers, ring_errors,
             idcode_read);
    total_unknown = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xprop: %s checked %0d times, %0d unknown", output_name[i], checked[i], unknown[i]);
      total_unknown += unknown[i];
      if (checked[i] == 0)
        $fatal(1, "xprop: %s was never checked", output_name[i]);
    end
    $display("xprop: %0d outputs checked over %0d core_clk, %0d ring_clk and %0d tck cycles, %0d unknown",
             OUTPUTS, core_cycles, ring_cycles, tck_cycles, total_unknown);
    if (total_unknown != 0)
      $fatal(1, "xprop FAIL: %0d unknown values on the outputs above", total_unknown);
    if (!(core_done && tap_done))
      $fatal(1, "xprop FAIL: the stimulus did not finish");
    $display("xprop PASS");
    $finish;
  end

endmodule
