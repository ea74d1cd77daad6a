`timescale 1ns/1ps

module lichen_dseq_tb;
  import dseq_ref_model::*;
  import dseq_traffic::*;

  // edges after a reset pin falls that the outputs may take to go quiet
  localparam int RESET_ENTRY_EDGES = 3;
  localparam int RING_RESET_ENTRY_EDGES = 3;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_SYNC_CYCLES = 4;
  localparam int RING_SYNC_CYCLES = 3;

  // clocks

  real core_period = 1.111;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    #0.217;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.309;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #7.73;
    forever begin
      if (tck_enable)
        tck = 1'b1;
      #20.0;
      tck = 1'b0;
      #20.0;
    end
  end

  // design

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic hdr_valid = 1'b0;
  logic [127:0] hdr_data = '0;
  logic desc_ready = 1'b0;
  logic cpl_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire cmd_ready;
  wire hdr_ready;
  wire desc_valid;
  wire [127:0] desc_data;
  wire cpl_valid;
  wire [63:0] cpl_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire tdo;
  wire [15:0] scan_out;

  lichen_dseq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_data(hdr_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  string test_name = "workload";
  int unsigned seed = 1;
  dseq_model model;
  traffic gen;
  dseq_random rng;
  int bench_errors = 0;

  function automatic void fail(string msg);
    bench_errors++;
    $display("BENCH FAIL %s", msg);
  endfunction

  longint cycle = 0;
  bit checking = 1'b0;
  bit core_reset_seen = 1'b0;
  int quiet_edges = 0;
  int edges_since_fall = 0;
  bit expect_locked = 1'b0;
  longint lock_check_from = 0;
  // from the rise of the MBIST start bit, the lock may take a waiting valid
  // output low before its transfer
  bit lock_may_drop = 1'b0;

  // stream stimulus
  bit [127:0] cmd_queue[$];
  bit [127:0] hdr_queue[$];
  bit gen_commands = 1'b0;
  bit gen_headers = 1'b0;
  bit alternate = 1'b0;
  int cmd_gap_pct = 0;
  int hdr_gap_pct = 0;
  int desc_ready_pct = 100;
  int cpl_ready_pct = 100;
  bit desc_hold_low = 1'b0;
  bit cpl_hold_low = 1'b0;
  bit flush_streams = 1'b0;
  bit log_headers = 1'b0;
  bit [127:0] hdr_log[$];
  longint hdr_log_cycle[$];

  // what the last edge did
  longint last_cmd_fire = 0;
  longint last_hdr_fire = 0;
  longint headers_taken = 0;
  bit cmd_fire_hdr_stalled = 1'b0;
  longint last_cpl_fire = 0;
  longint reset_release_cycle = 0;

  // sender rules of the block's outputs
  bit desc_pending = 1'b0;
  bit [127:0] desc_pending_word = '0;
  bit cpl_pending = 1'b0;
  bit [63:0] cpl_pending_word = '0;

  // figures
  bit measure_events = 1'b0;
  longint event_cycles = 0;
  longint event_count = 0;
  bit measure_desc = 1'b0;
  longint desc_cycles = 0;
  longint desc_count = 0;
  longint cpl_count = 0;
  bit [63:0] cpl_log[$];
  bit [127:0] snack_log[$];
  bit log_outputs = 1'b0;
  bit trace = 1'b0;

  // transmit stream log of directed cases
  bit log_desc = 1'b0;
  bit [127:0] desc_log[$];
  longint desc_log_cycle[$];
  longint desc_log_p0_oldest[$];
  int desc_low_cycles = 0;

  // desc_ready is taken low after this many Data-Outs of stall_itt
  bit [31:0] stall_itt = '0;
  int stall_after = 0;

  function automatic bit xfer_ok();
    return checking && !expect_locked;
  endfunction

  // how close each task's first header came to its command
  longint command_taken[256];
  bit [23:0] command_itt_high[256];
  bit first_header_waits[256];
  longint header_stalled_at = -1;
  int first_headers = 0;
  int first_next_cycle = 0;
  int first_close = 0;
  int first_close_stalled = 0;

  function automatic void note_command(bit [127:0] w);
    if (w[34:32] == OP_ABORT || w[31:8] == FILLER_ITT_HIGH)
      return;
    command_taken[w[7:0]] = cycle;
    command_itt_high[w[7:0]] = w[31:8];
    first_header_waits[w[7:0]] = 1'b1;
  endfunction

  function automatic void note_header(bit [127:0] w);
    bit [7:0] tag = w[11:4];
    longint distance = cycle - command_taken[tag];
    if (!first_header_waits[tag] || w[35:12] != command_itt_high[tag])
      return;
    first_header_waits[tag] = 1'b0;
    first_headers++;
    if (distance == 1)
      first_next_cycle++;
    if (distance <= 8) begin
      first_close++;
      if (header_stalled_at > command_taken[tag])
        first_close_stalled++;
    end
  endfunction

  // core-side stimulus and checks

  always @(posedge core_clk) begin
    bit cmd_x;
    bit hdr_x;
    bit desc_x;
    bit cpl_x;
    bit quiet;
    bit queued;
    bit need_cmd;
    bit need_hdr;
    int parity_cmd;
    int parity_hdr;
    bit valid;
    bit [127:0] w;

    cycle = cycle + 1;
    cmd_x = cmd_valid === 1'b1 && cmd_ready === 1'b1;
    hdr_x = hdr_valid === 1'b1 && hdr_ready === 1'b1;
    desc_x = desc_valid === 1'b1 && desc_ready === 1'b1;
    cpl_x = cpl_valid === 1'b1 && cpl_ready === 1'b1;

    // reset window: no output may invite or offer a transfer
    if (core_rst_n === 1'b0) begin
      edges_since_fall = edges_since_fall + 1;
      quiet_edges = CORE_SYNC_CYCLES;
      quiet = core_reset_seen ? edges_since_fall > RESET_ENTRY_EDGES : edges_since_fall > 8;
    end else if (quiet_edges > 0) begin
      edges_since_fall = 0;
      quiet_edges = quiet_edges - 1;
      quiet = 1'b1;
    end else begin
      edges_since_fall = 0;
      quiet = 1'b0;
    end
    if (quiet) begin
      if (cmd_ready !== 1'b0 || hdr_ready !== 1'b0 || desc_valid !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("cycle %0d: core in reset (%s) but cmd_ready %b hdr_ready %b desc_valid %b cpl_valid %b", cycle,
                       core_rst_n === 1'b0 ? $sformatf("edge %0d after core_rst_n fell", edges_since_fall) :
                       $sformatf("edge %0d after core_rst_n rose", CORE_SYNC_CYCLES - quiet_edges),
                       cmd_ready, hdr_ready, desc_valid, cpl_valid));
      cmd_x = 1'b0;
      hdr_x = 1'b0;
      desc_x = 1'b0;
      cpl_x = 1'b0;
      desc_pending = 1'b0;
      cpl_pending = 1'b0;
    end

    // MBIST holds the ports off
    if (expect_locked && cycle >= lock_check_from) begin
      if (cmd_ready !== 1'b0 || hdr_ready !== 1'b0 || desc_valid !== 1'b0 || cpl_valid !== 1'b0)
        fail($sformatf("cycle %0d: MBIST started but cmd_ready %b hdr_ready %b desc_valid %b cpl_valid %b", cycle,
                       cmd_ready, hdr_ready, desc_valid, cpl_valid));
      cmd_x = 1'b0;
      hdr_x = 1'b0;
      desc_x = 1'b0;
      cpl_x = 1'b0;
    end

    if (checking && !quiet && !expect_locked) begin
      if ((cmd_valid === 1'b1 && cmd_ready === 1'bx) || (hdr_valid === 1'b1 && hdr_ready === 1'bx) ||
          desc_valid === 1'bx || cpl_valid === 1'bx)
        fail($sformatf("cycle %0d: unknown ready or valid out of reset: cmd_ready %b hdr_ready %b desc_valid %b cpl_valid %b",
                       cycle, cmd_ready, hdr_ready, desc_valid, cpl_valid));

      if (desc_pending && !lock_may_drop && (desc_valid !== 1'b1 || desc_data !== desc_pending_word))
        fail($sformatf("cycle %0d: desc_valid or desc_data changed before the transfer (held %s)", cycle,
                       desc_text(desc_pending_word)));
      if (cpl_pending && !lock_may_drop && (cpl_valid !== 1'b1 || cpl_data !== cpl_pending_word))
        fail($sformatf("cycle %0d: cpl_valid or cpl_data changed before the transfer (held %s)", cycle,
                       cpl_text(cpl_pending_word)));
      desc_pending = desc_valid === 1'b1 && desc_ready !== 1'b1;
      desc_pending_word = desc_data;
      cpl_pending = cpl_valid === 1'b1 && cpl_ready !== 1'b1;
      cpl_pending_word = cpl_data;

      // descriptor throughput while Data-Out work is queued
      queued = model.data_out_queued(cycle);
      if (measure_desc && desc_ready === 1'b1 && queued && !(desc_x && desc_data[0])) begin
        desc_cycles = desc_cycles + 1;
        if (desc_x)
          desc_count = desc_count + 1;
      end

      // headers go ahead of a command of the same cycle
      if (trace) begin
        if (hdr_x)
          $display("%0d hdr  %h", cycle, hdr_data);
        if (cmd_x)
          $display("%0d cmd  %h", cycle, cmd_data);
        if (desc_x)
          $display("%0d desc %s", cycle, desc_text(desc_data));
        if (cpl_x)
          $display("%0d cpl  %s", cycle, cpl_text(cpl_data));
      end
      if (hdr_x) begin
        model.header(hdr_data, cycle);
        gen.header_sent(hdr_data, cycle);
        last_hdr_fire = cycle;
        headers_taken = headers_taken + 1;
        note_header(hdr_data);
        if (log_headers) begin
          hdr_log.push_back(hdr_data);
          hdr_log_cycle.push_back(cycle);
        end
      end
      if (cmd_x) begin
        model.command(cmd_data, cycle);
        gen.command_sent(cmd_data, cycle);
        last_cmd_fire = cycle;
        cmd_fire_hdr_stalled = hdr_valid === 1'b1 && hdr_ready !== 1'b1;
        note_command(cmd_data);
      end
      if (hdr_valid === 1'b1 && hdr_ready !== 1'b1)
        header_stalled_at = cycle;
      if (log_desc) begin
        if (desc_ready !== 1'b1)
          desc_low_cycles = desc_low_cycles + 1;
        if (desc_x) begin
          desc_log.push_back(desc_data);
          desc_log_cycle.push_back(cycle);
          desc_log_p0_oldest.push_back(model.oldest_snack(0));
        end
      end
      if (desc_x && stall_after > 0 && !desc_data[0] && desc_data[34:3] == stall_itt) begin
        stall_after = stall_after - 1;
        if (stall_after == 0)
          desc_hold_low = 1'b1;
      end
      if (desc_x) begin
        void'(model.descriptor(desc_data, cycle));
        gen.descriptor_seen(desc_data, cycle);
        if (log_outputs && desc_data[0])
          snack_log.push_back(desc_data);
      end
      if (cpl_x) begin
        model.completion(cpl_data, cycle, desc_valid === 1'b1 && desc_ready !== 1'b1, desc_data);
        gen.completion_seen(cpl_data, cycle);
        last_cpl_fire = cycle;
        cpl_count = cpl_count + 1;
        if (log_outputs)
          cpl_log.push_back(cpl_data);
      end
      if (measure_events) begin
        event_cycles = event_cycles + 1;
        event_count = event_count + cmd_x + hdr_x;
      end
    end

    // next words; a core reset takes back what was offered
    need_cmd = cmd_valid !== 1'b1 || cmd_x || flush_streams;
    need_hdr = hdr_valid !== 1'b1 || hdr_x || flush_streams;
    flush_streams = 1'b0;
    parity_cmd = -1;
    parity_hdr = -1;
    if (alternate) begin
      if (need_cmd && need_hdr) begin
        parity_cmd = int'(cycle % 2);
        parity_hdr = 1 - parity_cmd;
      end else if (need_cmd) begin
        parity_cmd = 1 - int'(hdr_data[4]);
      end else if (need_hdr) begin
        parity_hdr = 1 - int'(cmd_data[0]);
      end
    end

    if (need_cmd) begin
      valid = 1'b0;
      w = '0;
      if (cmd_gap_pct > 0 && rng.chance(cmd_gap_pct)) begin
        valid = 1'b0;
      end else if (cmd_queue.size() > 0) begin
        w = cmd_queue.pop_front();
        valid = 1'b1;
      end else if (gen_commands) begin
        w = gen.next_command(parity_cmd, cycle, valid);
      end
      cmd_valid <= valid;
      cmd_data <= valid ? w : cmd_data;
    end
    if (need_hdr) begin
      valid = 1'b0;
      w = '0;
      if (hdr_gap_pct > 0 && rng.chance(hdr_gap_pct)) begin
        valid = 1'b0;
      end else if (hdr_queue.size() > 0) begin
        w = hdr_queue.pop_front();
        valid = 1'b1;
      end else if (gen_headers) begin
        w = gen.next_header(parity_hdr, cycle, valid);
      end
      hdr_valid <= valid;
      hdr_data <= valid ? w : hdr_data;
    end

    desc_ready <= !desc_hold_low && (desc_ready_pct >= 100 || rng.chance(desc_ready_pct));
    cpl_ready <= !cpl_hold_low && (cpl_ready_pct >= 100 || rng.chance(cpl_ready_pct));
  end

  // register ring master and checker

  bit [47:0] ring_tx[$];
  bit ring_tx_access[$];
  bit [47:0] node_took_data = '0;
  bit node_took_valid = 1'b0;
  int ring_accesses_driven = 0;
  bit ring_busy = 1'b0;
  bit ring_busy_done = 1'b0;
  bit tdo_sample;
  bit [4:0] node_id = '0;
  bit node_enumerated = 1'b0;
  bit access_in_flight = 1'b0;
  bit [47:0] access_packet = '0;
  bit answer_seen = 1'b0;
  bit [47:0] answer_packet = '0;
  longint ring_cycle = 0;
  int ring_quiet_edges = 0;
  int ring_edges_since_fall = 0;
  bit ring_checking = 1'b0;
  longint free_after_passing = -1;
  longint access_ring_cycle = 0;
  longint answer_ring_cycle = 0;

  always @(posedge ring_clk) begin
    bit quiet;
    bit [47:0] p;
    bit addressed;

    ring_cycle = ring_cycle + 1;

    if (ring_rst_n === 1'b0) begin
      ring_edges_since_fall = ring_edges_since_fall + 1;
      quiet = ring_edges_since_fall > RING_RESET_ENTRY_EDGES;
      node_enumerated = 1'b0;
      access_in_flight = 1'b0;
      node_took_valid = 1'b0;
      if (quiet && ring_checking && ring_out_valid !== 1'b0)
        fail($sformatf("ring cycle %0d: ring_out_valid %b in a ring reset", ring_cycle, ring_out_valid));
    end else begin
      ring_edges_since_fall = 0;
      if (ring_checking) begin
        if (ring_out_valid === 1'bx)
          fail($sformatf("ring cycle %0d: ring_out_valid unknown", ring_cycle));
        p = ring_out_data;
        addressed = node_took_valid && node_enumerated && (node_took_data[47:46] == 2'd1 ||
                    node_took_data[47:46] == 2'd2) && node_took_data[44:40] == node_id;
        if (node_took_valid && node_took_data[47:46] == 2'd0) begin
          // enumeration
          if (ring_out_valid !== 1'b1 || p !== {node_took_data[47:45], node_took_data[44:40] + 5'd1,
                                                node_took_data[39:0]}) begin
            fail($sformatf("ring cycle %0d: enumerate %h left as valid %b %h", ring_cycle, node_took_data,
                           ring_out_valid, p));
          end else begin
            node_id = node_took_data[44:40];
            node_enumerated = 1'b1;
          end
        end else if (node_took_valid && !addressed) begin
          if (ring_out_valid !== 1'b1 || p !== node_took_data)
            fail($sformatf("ring cycle %0d: passing packet %h left as valid %b %h", ring_cycle, node_took_data,
                           ring_out_valid, p));
        end else if (ring_out_valid === 1'b1) begin
          // the only other packet that may leave is the answer
          if (!access_in_flight || p[47:46] != 2'd3 || p[44:40] != access_packet[44:40] ||
              p[39:32] != access_packet[39:32])
            fail($sformatf("ring cycle %0d: packet %h leaves the node with no access in flight (in flight %b, %h)",
                           ring_cycle, p, access_in_flight, access_packet));
          else begin
            if (free_after_passing >= 0 && ring_cycle != free_after_passing)
              fail($sformatf("ring cycle %0d: answer left %0d ring cycles after the first free cycle", ring_cycle,
                             ring_cycle - free_after_passing));
            answer_seen = 1'b1;
            answer_packet = p;
            answer_ring_cycle = ring_cycle;
            access_in_flight = 1'b0;
            free_after_passing = -1;
          end
        end
      end
      node_took_valid = ring_in_valid === 1'b1;
      node_took_data = ring_in_data;
    end

    // drive the next packet
    if (ring_tx.size() > 0 && ring_rst_n === 1'b1) begin
      bit access;
      p = ring_tx.pop_front();
      access = ring_tx_access.pop_front();
      if (access) begin
        ring_master_one_access : assert (!access_in_flight)
          else begin
            $error("ring master sent a second access while one is in flight");
            bench_errors++;
          end
        access_in_flight = node_enumerated && p[44:40] == node_id;
        access_packet = p;
        access_ring_cycle = ring_cycle;
        ring_accesses_driven++;
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= p;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // one access on the ring; answered is 0 when no answer came
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] rdata, output bit error, output bit answered,
                             input int timeout = 40);
    int waited = 0;
    answer_seen = 1'b0;
    @(negedge ring_clk);
    ring_tx.push_back(make_ring(write ? 2'd2 : 2'd1, 1'b0, node_id, address, data));
    ring_tx_access.push_back(1'b1);
    while (!answer_seen && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    answered = answer_seen;
    rdata = answer_packet[31:0];
    error = answer_packet[45];
    if (!answered)
      access_in_flight = 1'b0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] data, output bit error);
    bit answered;
    ring_access(1'b0, address, 32'd0, data, error, answered);
    if (!answered)
      fail($sformatf("ring read of 0x%h got no answer", address));
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data, output bit error);
    bit answered;
    bit [31:0] rdata;
    ring_access(1'b1, address, data, rdata, error, answered);
    if (!answered)
      fail($sformatf("ring write of 0x%h got no answer", address));
    else if (!error && rdata != data)
      fail($sformatf("ring write of 0x%h: answer carries %h, written %h", address, rdata, data));
    if (answered && !error)
      model.reg_write(address, data, cycle);
  endtask

  // a checked read against the model
  task automatic ring_expect(input bit [7:0] address, input bit expect_error = 1'b0);
    bit [31:0] data;
    bit error;
    ring_read(address, data, error);
    if (error != expect_error)
      fail($sformatf("ring read of 0x%h: error %b, expected %b", address, error, expect_error));
    else if (!error && data != model.reg_read(address))
      fail($sformatf("ring read of 0x%h: read %h, expected %h", address, data, model.reg_read(address)));
  endtask

  // revision field of STATUS alone, as the rest of the word moves with traffic
  task automatic ring_expect_revision(input string when);
    bit [31:0] data;
    bit error;
    ring_read(8'h01, data, error);
    if (error)
      fail($sformatf("STATUS %s answered with error", when));
    else if (data[31:28] !== STATUS_REVISION)
      fail($sformatf("STATUS revision %s read %h, expected %h", when, data[31:28], STATUS_REVISION));
  endtask

  task automatic ring_set(input bit [7:0] address, input bit [31:0] data);
    bit error;
    ring_write(address, data, error);
    if (error)
      fail($sformatf("ring write of 0x%h answered with error", address));
  endtask

  task automatic enumerate(input bit [4:0] id);
    @(negedge ring_clk);
    ring_tx.push_back(make_ring(2'd0, 1'b0, id, 8'h00, 32'h0));
    ring_tx_access.push_back(1'b0);
    repeat (3) @(negedge ring_clk);
    if (!node_enumerated || node_id != id)
      fail($sformatf("enumerate with node %0d did not set the node's ID", id));
  endtask

  task automatic session_setup(input int s, input int tlog, input int ilog, input int burst, input bit enable = 1);
    ring_set(8'h11 + 2 * s, 32'(burst));
    ring_set(8'h10 + 2 * s, {enable, 18'd0, 5'(ilog), 3'd0, 5'(tlog)});
  endtask

  task automatic check_registers();
    ring_expect(8'h01);
    for (int a = 8'h20; a <= 8'h2F; a++)
      ring_expect(8'(a));
  endtask

  // test access port

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int n = 1);
    bit t;
    repeat (n) tap_step(1'b0, 1'b0, t);
  endtask

  task automatic tap_reset_by_tms();
    bit t;
    repeat (5) tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift_ir(input bit [3:0] ir, output bit [3:0] captured);
    bit t;
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], t);
      captured[i] = t;
    end
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
  endtask

  task automatic tap_shift_dr(input int length, input bit [63:0] data_in, output bit [63:0] data_out);
    bit t;
    data_out = '0;
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], t);
      data_out[i] = t;
    end
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
  endtask

  task automatic tap_instruction(input bit [3:0] ir);
    bit [3:0] captured;
    tap_shift_ir(ir, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode(input string when);
    bit [63:0] out;
    tap_shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read %h, expected %h", when, out[31:0], IDCODE_VALUE));
  endtask

  task automatic mbist_status(output bit [27:0] status);
    bit [63:0] out;
    tap_instruction(4'h9);
    tap_shift_dr(28, 64'h0, out);
    status = out[27:0];
  endtask

  task automatic mbist_start_bit(input bit value);
    bit [63:0] out;
    tap_instruction(4'h8);
    tap_shift_dr(1, {63'h0, value}, out);
  endtask

  // resets

  // The reset reaches the logic on the fourth edge after the pin falls; words
  // that move at edges 1 to 3 still count, and the model forgets them with the
  // rest of its state once the reset has arrived.
  task automatic core_reset_assert();
    gen_commands = 1'b0;
    gen_headers = 1'b0;
    core_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_ENTRY_EDGES) @(posedge core_clk);
        #(core_period * 0.1);
        model.reset_core();
        gen.reset();
        cmd_queue.delete();
        hdr_queue.delete();
        expect_locked = 1'b0;
        lock_may_drop = 1'b0;
        flush_streams = 1'b1;
      end
    join_none
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    reset_release_cycle = cycle;
  endtask

  // minimum length, starting between two edges
  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.41);
    core_reset_release();
  endtask

  task automatic ring_reset(input int cycles = RING_RESET_CYCLES);
    @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    // the node's reset synchronizer lets go on the third edge; packets count from the fourth
    repeat (RING_SYNC_CYCLES) @(posedge ring_clk);
  endtask

  task automatic tap_reset_pin();
    #3.1;
    trst_n = 1'b0;
    #10.0;
    if (tdo !== 1'b0)
      fail($sformatf("tdo %b while trst_n is low", tdo));
    trst_n = 1'b1;
  endtask

  // Reaches Shift-DR only if the third tck edge after trst_n rises is the first
  // one followed: the early sequence fails for a release on edge 1 or 2, the
  // late one for a release on edge 4 or 5.
  task automatic tap_idcode_after_trst(input string where, input bit late, input bit first_edge_done = 1'b0);
    bit early_tms[7] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    bit late_tms[7] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    bit [63:0] out;
    bit t;
    for (int i = first_edge_done ? 1 : 0; i < (late ? 6 : 7); i++)
      tap_step(late ? late_tms[i] : early_tms[i], 1'b0, t);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, t);
      out[i] = t;
    end
    tap_step(1'b1, 1'b0, t);
    tap_step(1'b0, 1'b0, t);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read %h, expected %h (the third tck edge after trst_n rises is the first followed)",
                     where, out[31:0], IDCODE_VALUE));
  endtask

  // all three at their minimum lengths from whatever state the block powered up in
  task automatic power_up_reset();
    // trst_n starts high, so that its fall is an edge for the asynchronous clear
    #0.5;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    fork
      begin
        #10.0;
        trst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period * 0.41);
        core_reset_release();
      end
    join
    ring_checking = 1'b1;
    core_reset_seen = 1'b1;
    checking = 1'b1;
    wait_ready(64);
    tap_idle(3);
  endtask

  // the ready outputs come up once the reset synchronizer lets go
  task automatic wait_ready(input int limit);
    int n = 0;
    while (cmd_ready !== 1'b1 || hdr_ready !== 1'b1) begin
      @(posedge core_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("cycle %0d: ready still low %0d cycles after the core reset", cycle, n));
        return;
      end
    end
  endtask

  // stimulus helpers

  task automatic cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic send_cmd(input bit [127:0] w);
    cmd_queue.push_back(w);
  endtask

  task automatic send_hdr(input bit [127:0] w);
    hdr_queue.push_back(w);
  endtask

  task automatic wait_sent(input int limit = 20000);
    int n = 0;
    while ((cmd_queue.size() > 0 || hdr_queue.size() > 0 || cmd_valid === 1'b1 || hdr_valid === 1'b1) &&
           n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("cycle %0d: stimulus not taken after %0d cycles", cycle, limit));
    @(posedge core_clk);
  endtask

  // every predicted output has left, then a margin with nothing more
  task automatic wait_quiet(input int limit = 20000);
    int n = 0;
    wait_sent(limit);
    while (!model.outputs_done() && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("cycle %0d: outputs still missing after %0d cycles%s", cycle, limit, model.missing_text()));
    cycles(SESSION_GAP + 8);
  endtask

  task automatic wait_gap();
    cycles(SESSION_GAP + 2);
  endtask

  bit [23:0] itt_next = 24'h000001;

  function automatic bit [23:0] fresh_itt_high();
    itt_next = itt_next + 24'd1;
    return itt_next;
  endfunction

  // a task's identity as the bench keeps it
  typedef struct {
    bit [7:0] tag;
    bit [23:0] itt_high;
  } task_id_t;

  function automatic bit [31:0] itt_of(task_id_t t);
    return {t.itt_high, t.tag};
  endfunction

  task automatic start_task(output task_id_t t, input bit [7:0] tag, input bit [2:0] op, input int edtl,
                            input int session = 0);
    t.tag = tag;
    t.itt_high = fresh_itt_high();
    send_cmd(make_command(tag, t.itt_high, op, 3'(session), 24'(edtl)));
  endtask

  // A header that moves in the cycle after its command, on otherwise idle
  // streams, meets the task that the command opens.
  task automatic command_then_header(input bit [127:0] command, input bit [127:0] header);
    wait_sent();
    log_headers = 1'b1;
    hdr_log.delete();
    hdr_log_cycle.delete();
    send_cmd(command);
    @(posedge core_clk);
    send_hdr(header);
    wait_sent();
    log_headers = 1'b0;
    if (hdr_log.size() != 1 || hdr_log_cycle[0] != last_cmd_fire + 1)
      fail($sformatf("cycle %0d: header not taken in the cycle after its command, so the case was not run", cycle));
  endtask

  // headers 2k and 2k + 1 of the log moved in consecutive cycles
  task automatic expect_pairs(input string what);
    for (int i = 0; i + 1 < hdr_log_cycle.size(); i += 2)
      if (hdr_log_cycle[i + 1] != hdr_log_cycle[i] + 1)
        fail($sformatf("%s: headers %0d and %0d were not taken in consecutive cycles, so the case was not run", what,
                       i, i + 1));
  endtask

  function automatic bit [127:0] data_in(task_id_t t, int datasn, int isize, int length = -1);
    return make_data_in(itt_of(t), 16'(datasn), 24'(datasn * isize), 24'(length < 0 ? isize : length));
  endfunction

  function automatic bit [127:0] resp(task_id_t t, int exp = 0, bit [7:0] status = 8'h00);
    return make_response(itt_of(t), 16'(exp), status, 8'h00);
  endfunction

  // standard session set: 0 and 1 small PDUs, 2 large
  task automatic default_sessions();
    enumerate(5'd3);
    session_setup(0, 9, 9, 20'hFFFFF);
    session_setup(1, 12, 13, 20'h80000);
    session_setup(2, 16, 14, 20'hFFFFF);
  endtask

  // traffic from the generator for a while
  task automatic run_traffic(input int n);
    gen_commands = 1'b1;
    gen_headers = 1'b1;
    cycles(n);
  endtask

  task automatic stop_traffic(input int limit = 40000);
    int n = 0;
    gen.commands_on = 1'b0;
    while (!gen.idle() && n < limit) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= limit)
      fail($sformatf("cycle %0d: generated tasks did not finish%s%s", cycle, gen.live_text(cycle),
                     model.missing_text()));
    gen_commands = 1'b0;
    gen_headers = 1'b0;
    gen.commands_on = 1'b1;
    wait_quiet();
  endtask

  // target side of directed reads: resend what each SNACK asks for
  task automatic resend_snacked(input task_id_t t, input int isize, input int pdus, input int skip = -1);
    for (int i = 0; i < snack_log.size(); i++) begin
      if (snack_log[i][34:3] != itt_of(t))
        continue;
      for (int k = 0; k < int'(snack_log[i][98:83]); k++) begin
        int sn = int'(snack_log[i][82:67]) + k;
        if (sn < pdus && sn != skip)
          send_hdr(data_in(t, sn, isize));
      end
      snack_log.delete(i);
      i--;
    end
  endtask

  task automatic desc_log_start();
    desc_log.delete();
    desc_log_cycle.delete();
    desc_log_p0_oldest.delete();
    desc_low_cycles = 0;
    hdr_log.delete();
    hdr_log_cycle.delete();
    log_desc = 1'b1;
    log_headers = 1'b1;
  endtask

  task automatic desc_log_stop();
    log_desc = 1'b0;
    log_headers = 1'b0;
  endtask

  task automatic expect_snacks(input int n);
    if (snack_log.size() != n)
      fail($sformatf("cycle %0d: %0d SNACKs seen, %0d expected", cycle, snack_log.size(), n));
  endtask

  task automatic ring_background();
    bit [7:0] addresses[$] = '{8'h00, 8'h10, 8'h01, 8'h13, 8'h20, 8'h2C, 8'h11, 8'h24, 8'h29, 8'h2F};
    int i = 0;
    while (ring_busy) begin
      bit [7:0] a = addresses[i % addresses.size()];
      bit [31:0] data;
      bit error;
      ring_read(a, data, error);
      if (error)
        fail($sformatf("ring read of 0x%h in traffic answered with error", a));
      else if ((a == 8'h00 || (a >= 8'h10 && a <= 8'h1F)) && data != model.reg_read(a))
        fail($sformatf("ring read of 0x%h in traffic: %h, expected %h", a, data, model.reg_read(a)));
      else if (a >= 8'h20 && data > model.reg_read(a))
        fail($sformatf("ring read of counter 0x%h in traffic: %0d, above the %0d events counted", a, data,
                       model.reg_read(a)));
      i++;
    end
    ring_busy_done = 1'b1;
  endtask

  task automatic ring_background_stop();
    ring_busy = 1'b0;
    wait (ring_busy_done);
    ring_busy_done = 1'b0;
  endtask

  task automatic ring_background_start();
    ring_busy = 1'b1;
    ring_busy_done = 1'b0;
    fork
      ring_background();
    join_none
  endtask

  function automatic real rate_pct(longint num, longint den);
    if (den == 0)
      return 0.0;
    return 100.0 * num / den;
  endfunction

  // header to descriptor or SNACK, one header at a time
  task automatic latency_probe(output int worst);
    task_id_t w;
    task_id_t r;
    model.max_latency = 0;
    model.latency_samples = 0;
    for (int p = 0; p < 2; p++) begin
      start_task(w, 8'(200 + p), OP_WRITE, 4 * 512);
      start_task(r, 8'(202 + p), OP_READ, 4 * 512);
      wait_sent();
      wait_gap();
      send_hdr(make_r2t(itt_of(w), 32'h7000 + p, 0, 4 * 512, 1'b0));
      wait_quiet();
      send_hdr(make_r2t(itt_of(w), 32'h7100 + p, 512, 512, 1'b1));
      wait_quiet();
      send_hdr(resp(w));
      send_hdr(data_in(r, 1, 512));
      wait_quiet();
      send_hdr(resp(r, 4));
      wait_quiet();
      send_hdr(data_in(r, 0, 512));
      send_hdr(data_in(r, 2, 512));
      send_hdr(data_in(r, 3, 512));
      wait_quiet();
    end
    worst = model.max_latency;
    if (model.latency_samples != 8)
      fail($sformatf("latency probe saw %0d first outputs, expected 8", model.latency_samples));
  endtask

  // sustained workload for the throughput figures and for power (DR-1)
  task automatic test_workload();
    real event_main;
    real event_recovered;
    real desc_rate;
    int latency;
    longint hold_start;
    realtime window_from;
    realtime window_to;

    default_sessions();
    ring_background_start();

    gen.ordered = 1'b1;
    gen.fill = 1'b1;
    gen.sessions = {0, 1};
    gen.pct_short = 50;
    gen.pct_read = 30;
    gen.read_pdus_max = 4;
    gen.write_pdus_max = 6;
    gen.max_live = 48;
    alternate = 1'b1;
    measure_desc = 1'b1;
    run_traffic(400);

    // saturated mix; the ring stays idle while the rate is measured
    window_from = $realtime;
    ring_background_stop();
    event_cycles = 0;
    event_count = 0;
    measure_events = 1'b1;
    cycles(3000);
    measure_events = 1'b0;
    event_main = rate_pct(event_count, 2 * event_cycles);
    $display("event rate over %0d cycles of the saturated mix: %0.2f%%", event_cycles, event_main);
    ring_background_start();

    // a read at the head of the completion order stays while completions behind it arrive
    gen.hold_cycles = 30;
    gen.hold_released = -1;
    gen.hold_armed = 1'b1;
    hold_start = cycle;
    while (gen.hold_released < 0 && cycle - hold_start < 3000)
      cycles(1);
    if (gen.hold_released < 0)
      fail("the slow head of the completion order never formed");
    cycles(300);
    ring_background_stop();
    event_cycles = 0;
    event_count = 0;
    measure_events = 1'b1;
    cycles(1500);
    measure_events = 1'b0;
    event_recovered = rate_pct(event_count, 2 * event_cycles);
    $display("event rate after the slow head: %0.2f%%", event_recovered);
    ring_background_start();

    // long bursts keep the segmenter busy
    gen.pct_short = 40;
    gen.pct_read = 10;
    gen.write_pdus_max = 40;
    run_traffic(1500);
    stop_traffic();
    alternate = 1'b0;
    measure_desc = 1'b0;
    desc_rate = rate_pct(desc_count, desc_cycles);
    $display("descriptor rate over %0d cycles with Data-Out work queued: %0.2f%%", desc_cycles, desc_rate);

    ring_background_stop();
    latency_probe(latency);

    // lost PDUs and recovery R2Ts keep the SNACK path busy
    ring_background_start();
    gen.ordered = 1'b0;
    gen.fill = 1'b0;
    gen.pct_short = 30;
    gen.pct_read = 40;
    gen.read_pdus_max = 16;
    gen.write_pdus_max = 16;
    gen.loss_pct = 10;
    gen.recovery_pct = 30;
    run_traffic(1500);
    window_to = $realtime;
    stop_traffic();
    ring_background_stop();
    check_registers();

    if (event_recovered < event_main)
      event_main = event_recovered;
    $display("FIGURE event_rate_pct %0d", int'($floor(event_main)));
    $display("FIGURE desc_rate_pct %0d", int'($floor(desc_rate)));
    $display("FIGURE hdr_latency_cycles %0d", latency);
    $display("FIGURE workload_from_ns %0d", $rtoi(window_from) + 1);
    $display("FIGURE workload_to_ns %0d", $rtoi(window_to));
    if (event_main < 99.0)
      fail($sformatf("event rate %0.2f%% is below the goal of 99%%", event_main));
    if (desc_rate < 99.0)
      fail($sformatf("descriptor rate %0.2f%% is below the goal of 99%%", desc_rate));
    if (latency > 10)
      fail($sformatf("header latency of %0d cycles is above the goal of 10", latency));
    $display("workload: %0d tasks, %0d filler commands, %0d filler headers", gen.tasks_started, gen.fillers_cmd,
             gen.fillers_hdr);
  endtask

  // reads with lost PDUs (DR-2, DR-3), the window and late headers
  task automatic test_reads();
    task_id_t t;
    task_id_t seq_tasks[4];
    task_id_t a;
    task_id_t b;
    task_id_t held[16];
    int held_base[$];
    int held_gap[$];
    int pdus;
    int lost[4];

    default_sessions();
    log_outputs = 1'b1;

    // one read in three sequences of 32 PDUs, losing PDU 10 and the last PDU of each sequence (DR-2)
    pdus = 96;
    start_task(t, 8'd10, OP_READ, pdus * 512);
    wait_sent();
    wait_gap();
    for (int sn = 0; sn < pdus; sn++)
      if (sn != 10 && sn != 31 && sn != 63 && sn != 95)
        send_hdr(data_in(t, sn, 512));
    wait_quiet();
    expect_snacks(3);
    resend_snacked(t, 512, pdus);
    wait_quiet();
    send_hdr(resp(t, pdus, 8'h00));
    wait_quiet();
    expect_snacks(1);
    resend_snacked(t, 512, pdus);
    wait_quiet();

    // back-to-back reads of two sequences of 16 PDUs, each losing one PDU
    lost = '{15, 31, 0, 16};
    for (int i = 0; i < 4; i++)
      start_task(seq_tasks[i], 8'(20 + i), OP_READ, 32 * 8192, 1);
    wait_sent();
    wait_gap();
    for (int i = 0; i < 4; i++) begin
      for (int sn = 0; sn < 32; sn++)
        if (sn != lost[i])
          send_hdr(data_in(seq_tasks[i], sn, 8192));
      send_hdr(resp(seq_tasks[i], 32, 8'h02));
    end
    wait_quiet();
    expect_snacks(7);
    for (int i = 0; i < 4; i++)
      resend_snacked(seq_tasks[i], 8192, 32);
    wait_quiet();

    // two gaps open at the Response, their first resends lost again (DR-3)
    start_task(t, 8'd31, OP_READ, 32 * 512);
    wait_sent();
    wait_gap();
    for (int sn = 0; sn < 32; sn++)
      if (sn != 10 && sn != 20)
        send_hdr(data_in(t, sn, 512));
    wait_quiet();
    expect_snacks(2);
    snack_log.delete();
    send_hdr(resp(t, 32, 8'h00));
    wait_quiet();
    expect_snacks(1);
    resend_snacked(t, 512, 32);
    wait_quiet();

    // Data-In 0 fills the window of 128 and Data-In 128 follows in the next cycle
    start_task(t, 8'd40, OP_READ, 200 * 512);
    wait_sent();
    wait_gap();
    for (int sn = 1; sn < 128; sn++)
      send_hdr(data_in(t, sn, 512));
    wait_quiet();
    log_headers = 1'b1;
    hdr_log.delete();
    hdr_log_cycle.delete();
    send_hdr(data_in(t, 0, 512));
    send_hdr(data_in(t, 128, 512));
    wait_sent();
    log_headers = 1'b0;
    if (hdr_log.size() != 2 || hdr_log_cycle[1] != hdr_log_cycle[0] + 1)
      fail("Data-In 0 and Data-In 128 were not taken in consecutive cycles, so the case was not run");
    for (int sn = 129; sn < 200; sn++)
      send_hdr(data_in(t, sn, 512));
    send_hdr(data_in(t, 5, 512));
    send_hdr(data_in(t, 150, 512));
    send_hdr(resp(t, 200));
    wait_quiet();
    snack_log.delete();

    // the window edge, and Data-Ins beyond it
    start_task(t, 8'd41, OP_READ, 300 * 512);
    wait_sent();
    wait_gap();
    send_hdr(data_in(t, 1, 512));
    send_hdr(data_in(t, 128, 512));
    send_hdr(data_in(t, 127, 512));
    send_hdr(data_in(t, 0, 512));
    send_hdr(data_in(t, 129, 512));
    send_hdr(data_in(t, 130, 512));
    send_hdr(data_in(t, 129, 512));
    send_hdr(data_in(t, 0, 512));
    wait_quiet();
    snack_log.delete();
    send_hdr(resp(t, 131, 8'h08));
    send_hdr(resp(t, 131, 8'h08));
    wait_quiet();
    resend_snacked(t, 512, 300);
    wait_quiet();

    // Data-Ins out of range
    start_task(t, 8'd43, OP_READ, 10 * 512 - 100, 0);
    wait_sent();
    wait_gap();
    send_hdr(data_in(t, 0, 512, 0));
    send_hdr(data_in(t, 0, 512, 513));
    send_hdr(make_data_in(itt_of(t), 16'd1, 24'd513, 24'd512));
    send_hdr(data_in(t, 9, 512, 413));
    send_hdr(data_in(t, 9, 512, 412));
    send_hdr(data_in(t, 10, 512, 1));
    for (int sn = 0; sn < 9; sn++)
      send_hdr(data_in(t, sn, 512));
    send_hdr(resp(t, 10));
    wait_quiet();
    snack_log.delete();

    // late headers of a finished task, before and after the tag is reused
    start_task(a, 8'd50, OP_READ, 2 * 512);
    wait_sent();
    wait_gap();
    send_hdr(data_in(a, 0, 512));
    send_hdr(data_in(a, 1, 512));
    send_hdr(resp(a, 2));
    wait_quiet();
    send_hdr(data_in(a, 1, 512));
    wait_quiet();
    start_task(b, 8'd50, OP_READ, 2 * 512);
    wait_sent();
    wait_gap();
    send_hdr(data_in(a, 0, 512));
    send_hdr(resp(a, 2));
    send_hdr(make_r2t(itt_of(a), 32'h1, 0, 512, 1'b0));
    send_hdr(data_in(b, 0, 512));
    send_hdr(data_in(b, 1, 512));
    send_hdr(resp(b, 2, 8'h02));
    wait_quiet();

    // wrong direction and odd-pipeline tasks
    start_task(a, 8'd51, OP_READ, 4 * 512);
    start_task(b, 8'd53, OP_NODATA, 0);
    start_task(t, 8'd55, OP_READ, 4 * 8192, 1);
    wait_sent();
    wait_gap();
    send_hdr(make_r2t(itt_of(a), 32'h5, 0, 512, 1'b0));
    send_hdr(data_in(b, 0, 512));
    send_hdr(data_in(t, 3, 8192));
    send_hdr(data_in(t, 2, 8192));
    send_hdr(resp(t, 4));
    send_hdr(data_in(t, 1, 8192));
    wait_quiet();
    snack_log.delete();
    send_hdr(data_in(t, 0, 8192));
    wait_quiet();

    // Before base moves from each position, the PDU 127 above base is held in the bit below the
    // position. The last move runs through every held bit and wraps the window.
    for (int p = 0; p < 2; p++) begin
      snack_log.delete();
      start_task(t, 8'(80 + p), OP_READ, 300 * 512);
      wait_sent();
      wait_gap();
      send_hdr(data_in(t, 0, 512));
      for (int sn = 1; sn < 128; sn++) begin
        send_hdr(data_in(t, sn + 127, 512));
        send_hdr(data_in(t, sn, 512));
      end
      send_hdr(resp(t, 255));
      wait_quiet();
      expect_snacks(1);
      snack_log.delete();
    end

    // A Response held with one gap left below exp_datasn, at every window position and across
    // the wrap: the Data-In at base stops at the gap, and the Data-In that fills it ends the task.
    for (int g = 1; g < 127; g++) begin
      held_base.push_back(0);
      held_gap.push_back(g);
    end
    for (int g = 20; g < 126; g += 15) begin
      held_base.push_back(96);
      held_gap.push_back(g);
    end
    for (int first = 0; first < held_gap.size(); first += 16) begin
      int count = held_gap.size() - first < 16 ? held_gap.size() - first : 16;
      for (int i = 0; i < count; i++)
        start_task(held[i], 8'(160 + i), OP_READ, 300 * 512);
      wait_sent();
      wait_gap();
      for (int i = 0; i < count; i++) begin
        int base = held_base[first + i];
        int gap = base + held_gap[first + i];
        for (int sn = 0; sn <= gap + 1; sn++)
          if (sn != base && sn != gap)
            send_hdr(data_in(held[i], sn, 512));
        send_hdr(resp(held[i], gap + 2));
        send_hdr(data_in(held[i], base, 512));
        send_hdr(data_in(held[i], gap, 512));
      end
      wait_quiet();
    end
    snack_log.delete();

    // a Data-In in the cycle after its command, in range and out of range
    for (int p = 0; p < 2; p++) begin
      int isize = p == 0 ? 512 : 8192;
      for (int c = 0; c < 6; c++) begin
        bit [127:0] h;
        t.tag = 8'(90 + 2 * c + p);
        t.itt_high = fresh_itt_high();
        case (c)
          0: h = data_in(t, 0, isize);
          1: h = data_in(t, 1, isize, isize - 7);
          2: h = data_in(t, 0, isize, isize + 1);
          3: h = data_in(t, 0, isize, 0);
          4: h = make_data_in(itt_of(t), 16'd1, 24'(isize + 4), 24'(isize));
          default: h = data_in(t, 3, isize);
        endcase
        command_then_header(make_command(t.tag, t.itt_high, OP_READ, 3'(p), 24'(3 * isize)), h);
        wait_quiet();
        send_hdr(resp(t, 0));
        wait_quiet();
      end
    end
    snack_log.delete();

    snack_pressure();
    check_registers();
  endtask

  // Pipeline 0 offers a SNACK in nearly every cycle, from a read whose Data-Ins each leave a
  // gap, while a write range of pipeline 1 is cut and a pipeline 1 read loses four PDUs.
  task automatic snack_pressure();
    localparam int RANGE_PDUS = 48;
    task_id_t flood;
    task_id_t probe;
    task_id_t burst;
    longint probe_hdr[$];
    longint last_probe_out = 0;
    longint first_out = -1;
    longint last_out = -1;
    int range_sent = 0;
    int between = 0;
    int gaps_with_snack = 0;
    string latencies = "";

    start_task(flood, 8'd120, OP_READ, 128 * 512);
    start_task(probe, 8'd121, OP_READ, 16 * 512);
    start_task(burst, 8'd123, OP_WRITE, RANGE_PDUS * 512);
    wait_sent();
    wait_gap();
    desc_log_start();
    send_hdr(make_r2t(itt_of(burst), 32'h5A00, 0, 24'(RANGE_PDUS * 512), 1'b0));
    for (int k = 0; k < 64; k++) begin
      send_hdr(data_in(flood, 2 * k + 1, 512));
      if (k % 12 == 4 && k < 48)
        send_hdr(data_in(probe, 2 * (k / 12) + 1, 512));
    end
    wait_quiet();
    desc_log_stop();
    if (desc_low_cycles != 0)
      fail($sformatf("SNACK pressure: desc_ready was low in %0d cycles, so the case was not run", desc_low_cycles));
    for (int i = 0; i < hdr_log.size(); i++)
      if (hdr_log[i][11:4] == probe.tag)
        probe_hdr.push_back(hdr_log_cycle[i]);

    // at most one SNACK between two Data-Outs of the range, and the range within 2n - 1 cycles
    for (int i = 0; i < desc_log.size(); i++) begin
      if (desc_log[i][0]) begin
        if (range_sent > 0 && range_sent < RANGE_PDUS)
          between++;
        continue;
      end
      if (desc_log[i][34:3] != itt_of(burst))
        continue;
      if (between > 1)
        fail($sformatf("cycle %0d: %0d SNACKs left between Data-Outs %0d and %0d of one range", desc_log_cycle[i],
                       between, range_sent - 1, range_sent));
      if (range_sent > 0 && between > 0)
        gaps_with_snack++;
      if (first_out < 0)
        first_out = desc_log_cycle[i];
      last_out = desc_log_cycle[i];
      between = 0;
      range_sent++;
    end
    if (range_sent != RANGE_PDUS)
      fail($sformatf("SNACK pressure: %0d Data-Outs of the range left, expected %0d", range_sent, RANGE_PDUS));
    else if (last_out - first_out + 1 > 2 * RANGE_PDUS - 1)
      fail($sformatf("cycle %0d: a range of %0d PDUs took %0d cycles from its first Data-Out to its last, above %0d",
                     last_out, RANGE_PDUS, last_out - first_out + 1, 2 * RANGE_PDUS - 1));
    if (gaps_with_snack < RANGE_PDUS / 2)
      fail($sformatf("SNACK pressure: only %0d Data-Outs of the range followed a SNACK, so the case was not run",
                     gaps_with_snack));

    // each pipeline 1 SNACK within 13 cycles of its Data-In, while pipeline 0 has one waiting
    if (probe_hdr.size() != 4)
      fail($sformatf("SNACK pressure: %0d pipeline 1 Data-Ins logged, expected 4", probe_hdr.size()));
    for (int n = 0; n < probe_hdr.size(); n++) begin
      int found = -1;
      for (int i = 0; i < desc_log.size(); i++)
        if (desc_log[i][0] && desc_log[i][34:3] == itt_of(probe) && desc_log[i][82:67] == 16'(2 * n))
          found = i;
      if (found < 0) begin
        fail($sformatf("SNACK pressure: no SNACK for DataSN %0d of tag %0d", 2 * n, probe.tag));
        continue;
      end
      // an earlier SNACK of the pipeline still queued lifts the bound
      if (n > 0 && last_probe_out > probe_hdr[n]) begin
        last_probe_out = desc_log_cycle[found];
        continue;
      end
      last_probe_out = desc_log_cycle[found];
      latencies = {latencies, $sformatf(" %0d", desc_log_cycle[found] - probe_hdr[n])};
      if (desc_log_cycle[found] - probe_hdr[n] > 13)
        fail($sformatf("cycle %0d: SNACK of tag %0d left %0d cycles after its Data-In, above 13", desc_log_cycle[found],
                       probe.tag, desc_log_cycle[found] - probe_hdr[n]));
      else if (desc_log_p0_oldest[found] < 0 || desc_log_p0_oldest[found] >= probe_hdr[n])
        fail($sformatf("cycle %0d: no SNACK of pipeline 0 from an earlier header was waiting when tag %0d's SNACK left, so the case was not run",
                       desc_log_cycle[found], probe.tag));
    end

    $display("SNACK pressure: %0d Data-Outs in %0d cycles, %0d after a SNACK; pipeline 1 SNACKs after%s cycles",
             range_sent, last_out - first_out + 1, gaps_with_snack, latencies);

    send_hdr(resp(flood, 0));
    send_hdr(resp(probe, 0));
    send_hdr(resp(burst));
    wait_quiet();
    snack_log.delete();
  endtask

  // One group of short write ranges. R2T i has pdus[i] PDUs of 512 bytes, goes to tags[i % size] and
  // is followed by gaps[i % size] filler headers. Each R2T carries its own TTT to tell its
  // descriptors apart at the port.
  task automatic short_ranges(input string name, input task_id_t tags[$], input int pdus[$], input int gaps[$],
                              input bit [31:0] ttt_base);
    longint taken[$];
    int left[$];
    int spacing;
    longint previous = -1;
    longint first_out = -1;
    longint last_out = -1;
    int out = 0;
    int total = 0;
    int missed = 0;
    int armed = 0;
    int next = 0;
    bit [127:0] filler;

    desc_log_start();
    for (int i = 0; i < pdus.size(); i++) begin
      task_id_t t = tags[i % tags.size()];
      send_hdr(make_r2t(itt_of(t), ttt_base + 32'(i), 0, 24'(pdus[i] * 512), 1'b0));
      filler = resp(t);
      filler[1:0] = 2'd3;
      repeat (gaps[i % gaps.size()])
        send_hdr(filler);
      taken.push_back(-1);
      left.push_back(pdus[i]);
      total += pdus[i];
    end
    wait_quiet();
    desc_log_stop();

    if (desc_low_cycles != 0)
      fail($sformatf("short ranges, %s: desc_ready was low in %0d cycles, so the case was not run", name,
                     desc_low_cycles));
    for (int i = 0; i < hdr_log.size(); i++)
      if (hdr_log[i][1:0] == HDR_R2T && hdr_log[i][67:36] - ttt_base < 32'(pdus.size()))
        taken[hdr_log[i][67:36] - ttt_base] = hdr_log_cycle[i];
    for (int i = 0; i < pdus.size(); i++) begin
      spacing = i > 0 ? 1 + gaps[(i - 1) % gaps.size()] : 0;
      if (taken[i] < 0 || (i > 0 && taken[i] - previous != spacing)) begin
        fail($sformatf("short ranges, %s: R2T %0d was not taken %0d cycles after the one before, so the case was not run",
                       name, i, spacing));
        break;
      end
      previous = taken[i];
    end

    // From the first Data-Out of the group to its last, one must leave in every cycle in which an
    // R2T taken at least 10 cycles before, the header latency allowed, still has one to send.
    for (int i = 0; i < desc_log.size(); i++) begin
      if (desc_log[i][0] || desc_log[i][66:35] - ttt_base >= 32'(pdus.size()))
        continue;
      if (first_out < 0)
        first_out = desc_log_cycle[i];
      last_out = desc_log_cycle[i];
    end
    for (longint c = first_out; c >= 0 && c <= last_out; c++) begin
      int waiting = -1;
      bit sent = 1'b0;
      for (int i = 0; i < pdus.size() && waiting < 0; i++)
        if (left[i] > 0 && taken[i] >= 0 && c - taken[i] >= 10)
          waiting = i;
      while (next < desc_log.size() && desc_log_cycle[next] < c)
        next++;
      if (next < desc_log.size() && desc_log_cycle[next] == c && !desc_log[next][0] &&
          desc_log[next][66:35] - ttt_base < 32'(pdus.size())) begin
        left[desc_log[next][66:35] - ttt_base]--;
        out++;
        sent = 1'b1;
      end
      if (waiting >= 0)
        armed++;
      if (waiting >= 0 && !sent) begin
        missed++;
        if (missed == 1)
          fail($sformatf("cycle %0d: short ranges, %s: no Data-Out left while R2T %0d, taken in cycle %0d, still had %0d of its %0d to send",
                         c, name, waiting, taken[waiting], left[waiting], pdus[waiting]));
      end
    end
    if (out != total) begin
      fail($sformatf("short ranges, %s: %0d Data-Outs left, expected %0d", name, out, total));
      return;
    end
    if (missed > 1)
      fail($sformatf("short ranges, %s: %0d cycles without a Data-Out while work was queued", name, missed));
    if (2 * armed < last_out - first_out + 1)
      fail($sformatf("short ranges, %s: work was queued in only %0d of %0d cycles, so the case was not run", name,
                     armed, last_out - first_out + 1));
    $display("short ranges, %s: %0d R2Ts, %0d Data-Outs in %0d cycles, %0d of them with work queued, %0d to the first",
             name, pdus.size(), out, last_out - first_out + 1, armed, first_out - taken[0]);
  endtask

  // writes: bursts, recovery R2Ts, a full R2T table and a session write under way
  task automatic test_writes();
    task_id_t w;
    task_id_t x;
    task_id_t many[$];
    task_id_t pipe0[$];
    task_id_t pipe1[$];
    task_id_t both[$];
    int full_taken;

    default_sessions();
    // log2 values outside 9 to 20 are kept as written and used as 9 and 20
    session_setup(3, 5, 25, 20'hFFFFF);
    ring_expect(8'h16);
    ring_expect(8'h17);

    // one burst of 128 PDUs, then recovery R2Ts, one PDU asked for three times
    start_task(w, 8'd60, OP_WRITE, 128 * 512 + 300);
    wait_sent();
    wait_gap();
    desc_ready_pct = 70;
    send_hdr(make_r2t(itt_of(w), 32'hA0000001, 0, 129 * 512, 1'b0));
    send_hdr(make_r2t(itt_of(w), 32'hA0000002, 300, 128 * 512 + 1, 1'b0));
    send_hdr(make_r2t(itt_of(w), 32'hA0000003, 0, 0, 1'b0));
    send_hdr(make_r2t(itt_of(w), 32'hA0000004, 300, 128 * 512, 1'b0));
    wait_quiet();
    send_hdr(make_r2t(itt_of(w), 32'hB0000001, 300 + 5 * 512, 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000002, 300 + 5 * 512, 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000003, 300 + 5 * 512, 200, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000004, 300 + 100 * 512, 28 * 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000005, 300 + 5 * 512 + 1, 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000006, 299, 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000007, 300 + 127 * 512, 513, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hB0000008, 300 + 7 * 512, 0, 1'b1));
    wait_quiet();
    desc_ready_pct = 100;
    send_hdr(resp(w, 0, 8'h00));
    wait_quiet();

    // two bursts in the other pipeline, MaxBurstLength and the task's length as limits
    start_task(w, 8'd61, OP_WRITE, 1000000, 1);
    start_task(x, 8'd63, OP_WRITE, 8 * 512);
    wait_sent();
    wait_gap();
    send_hdr(make_r2t(itt_of(x), 32'hC1, 0, 512, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hC2, 0, 20'h80000 + 1, 1'b0));
    send_hdr(make_r2t(itt_of(w), 32'hC3, 0, 20'h80000, 1'b0));
    send_hdr(make_r2t(itt_of(x), 32'hC4, 0, 3 * 512 + 17, 1'b0));
    wait_quiet();
    send_hdr(make_r2t(itt_of(w), 32'hC5, 20'h80000, 1000000 - 20'h80000 + 1, 1'b0));
    send_hdr(make_r2t(itt_of(w), 32'hC6, 20'h80000, 1000000 - 20'h80000, 1'b0));
    send_hdr(make_r2t(itt_of(x), 32'hC7, 1024, 512 + 17, 1'b1));
    wait_quiet();
    send_hdr(make_r2t(itt_of(w), 32'hC8, 20'h80000 + 3 * 4096, 4096, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hC9, 20'h80000 - 4096, 4096, 1'b1));
    send_hdr(make_r2t(itt_of(w), 32'hCA, 20'h80000 + 115 * 4096, 1000000 - 20'h80000 - 115 * 4096, 1'b1));
    wait_quiet();
    send_hdr(resp(w, 0, 8'h02));
    send_hdr(resp(x));
    wait_quiet();

    // T below the legal range is used as 512
    start_task(w, 8'd65, OP_WRITE, 4 * 512, 3);
    wait_sent();
    wait_gap();
    send_hdr(make_r2t(itt_of(w), 32'hD1, 0, 4 * 512, 1'b0));
    wait_quiet();
    send_hdr(resp(w));
    wait_quiet();

    // a range carries its T: write the session while the range waits
    start_task(w, 8'd66, OP_WRITE, 4 * 65536, 2);
    wait_sent();
    wait_gap();
    desc_hold_low = 1'b1;
    send_hdr(make_r2t(itt_of(w), 32'hE1, 0, 4 * 65536, 1'b0));
    wait_sent();
    wait_gap();
    session_setup(2, 12, 14, 20'hFFFFF);
    wait_gap();
    desc_hold_low = 1'b0;
    wait_quiet();
    send_hdr(make_r2t(itt_of(w), 32'hE2, 4096, 8192, 1'b1));
    wait_quiet();
    send_hdr(resp(w));
    wait_quiet();

    // a recovery R2T with no burst open, and headers of the wrong direction
    start_task(w, 8'd67, OP_WRITE, 4 * 512);
    start_task(x, 8'd68, OP_NODATA, 0);
    wait_sent();
    wait_gap();
    send_hdr(make_r2t(itt_of(w), 32'hF1, 0, 512, 1'b1));
    send_hdr(make_r2t(itt_of(x), 32'hF2, 0, 512, 1'b0));
    wait_quiet();
    send_hdr(data_in(w, 0, 512));
    wait_quiet();

    // R2Ts in the cycle after their command. Session 4 has T of 128 KB, so that a length of 0,
    // taken as 2^24 - 1 bytes, would still fit in 128 PDUs and only the length rule refuses it.
    session_setup(4, 17, 9, 6 << 17);
    wait_gap();
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 6; c++) begin
        int tsize = c < 4 ? 1 << 17 : 512;
        int session = c < 4 ? 4 : 0;
        int edtl = c < 4 ? 8 * tsize : 200 * 512;
        bit [127:0] h;
        w.tag = 8'(70 + 2 * c + p);
        w.itt_high = fresh_itt_high();
        case (c)
          0: h = make_r2t(itt_of(w), 32'h7100 + c, 0, 0, 1'b0);
          1: h = make_r2t(itt_of(w), 32'h7100 + c, 0, 3 * tsize + 5, 1'b0);
          2: h = make_r2t(itt_of(w), 32'h7100 + c, 24'(tsize), 6 * tsize + 1, 1'b0);
          3: h = make_r2t(itt_of(w), 32'h7100 + c, 24'(5 * tsize), 3 * tsize + 1, 1'b0);
          4: h = make_r2t(itt_of(w), 32'h7100 + c, 0, 128 * 512 + 1, 1'b0);
          default: h = make_r2t(itt_of(w), 32'h7100 + c, 512, 128 * 512, 1'b0);
        endcase
        command_then_header(make_command(w.tag, w.itt_high, OP_WRITE, 3'(session), 24'(edtl)), h);
        wait_quiet();
        send_hdr(resp(w));
        wait_quiet();
      end
    end

    // recovery R2Ts in the cycle after the R2T that opens their burst, and against a stored burst
    for (int p = 0; p < 2; p++) begin
      start_task(w, 8'(94 + p), OP_WRITE, 64 * 512);
      wait_sent();
      wait_gap();
      log_headers = 1'b1;
      hdr_log.delete();
      hdr_log_cycle.delete();
      send_hdr(make_r2t(itt_of(w), 32'h9100, 1000, 10 * 512, 1'b0));
      send_hdr(make_r2t(itt_of(w), 32'h9101, 1000 + 2 * 512, 512, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h9102, 1000, 10 * 512, 1'b0));
      send_hdr(make_r2t(itt_of(w), 32'h9103, 1000 + 9 * 512, 513, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h9104, 1000, 10 * 512, 1'b0));
      send_hdr(make_r2t(itt_of(w), 32'h9105, 1000 + 7 * 512, 3 * 512, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h9106, 1000, 10 * 512, 1'b0));
      send_hdr(make_r2t(itt_of(w), 32'h9107, 1000 + 100, 512, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h9108, 3000, 6 * 512, 1'b0));
      send_hdr(make_r2t(itt_of(w), 32'h9109, 1000, 512, 1'b1));
      wait_sent();
      log_headers = 1'b0;
      expect_pairs("recovery R2T behind its burst's R2T");
      wait_quiet();
      send_hdr(make_r2t(itt_of(w), 32'h910A, 3000 + 5 * 512, 513, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h910B, 3000 + 5 * 512, 512, 1'b1));
      send_hdr(make_r2t(itt_of(w), 32'h910C, 3000 + 6 * 512, 1, 1'b1));
      wait_quiet();
      send_hdr(resp(w));
      wait_quiet();
    end

    // A recovery R2T for PDUs 2 to 6 arrives while PDUs 4 to 7 of its burst wait behind a low
    // desc_ready. Nothing is trimmed, so PDUs 4 to 6 are sent twice.
    start_task(w, 8'd58, OP_WRITE, 8 * 512);
    wait_sent();
    wait_gap();
    desc_log_start();
    stall_itt = itt_of(w);
    stall_after = 4;
    send_hdr(make_r2t(itt_of(w), 32'h5800, 0, 8 * 512, 1'b0));
    wait_sent();
    cycles(20);
    send_hdr(make_r2t(itt_of(w), 32'h5801, 2 * 512, 5 * 512, 1'b1));
    wait_sent();
    cycles(20);
    desc_hold_low = 1'b0;
    wait_quiet();
    desc_log_stop();
    stall_after = 0;
    expect_recovery_overlap(w, hdr_log_cycle.size() == 2 ? hdr_log_cycle[1] : 0);
    send_hdr(resp(w));
    wait_quiet();

    // short ranges queued behind each other, one descriptor a cycle
    for (int i = 0; i < 6; i++) begin
      start_task(w, 8'(30 + i), OP_WRITE, 4 * 512);
      both.push_back(w);
      if (i % 2 == 0)
        pipe0.push_back(w);
      else
        pipe1.push_back(w);
    end
    wait_sent();
    wait_gap();
    short_ranges("3, 1 and 1 PDUs on pipeline 0", pipe0, '{3, 1, 1, 3, 1, 1, 3, 1, 1}, '{0}, 32'h3100);
    short_ranges("3, 1 and 1 PDUs on pipeline 1", pipe1, '{3, 1, 1, 3, 1, 1, 3, 1, 1}, '{0}, 32'h3200);
    short_ranges("3, 1 and 1 PDUs on both pipelines", both, '{3, 1, 1, 3, 1, 1, 3, 1, 1, 3, 1, 1}, '{0}, 32'h3300);

    // After a first 3, 1 and 1 the supply drops to one PDU a cycle, so that the queue holds about
    // two PDUs and each range is due about 10 cycles after its R2T.
    short_ranges("3, 1 and 1 PDUs at one PDU a cycle", both, '{3, 1, 1, 3, 1, 1, 3, 1, 1, 3, 1, 1},
                 '{0, 0, 0, 2, 0, 0, 2, 0, 0, 2, 0, 0}, 32'h3400);
    short_ranges("mixed lengths at one PDU a cycle", both, '{3, 1, 1, 2, 1, 1, 3, 1, 2, 1, 1, 3, 1},
                 '{0, 0, 0, 1, 0, 0, 2, 0, 1, 0, 0, 2, 0}, 32'h3500);
    short_ranges("1-PDU ranges", both, '{3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1}, '{0}, 32'h3600);
    for (int i = 0; i < 6; i++)
      send_hdr(resp(both[i]));
    wait_quiet();

    // a full R2T table: 110 ranges wait behind a stalled transmit stream
    desc_hold_low = 1'b1;
    for (int i = 0; i < 110; i++) begin
      start_task(w, 8'(100 + i), OP_WRITE, 2 * 512, i % 2);
      many.push_back(w);
    end
    wait_sent();
    wait_gap();
    log_headers = 1'b1;
    hdr_log.delete();
    for (int i = 0; i < 110; i++)
      send_hdr(make_r2t(itt_of(many[i]), 32'(i), 0, (i % 3 == 0) ? 2 * 512 : 300, 1'b0));
    cycles(400);
    full_taken = hdr_log.size();
    log_headers = 1'b0;
    $display("R2T headers taken while the transmit stream was held: %0d", full_taken);
    if (full_taken >= 110)
      fail("all 110 R2Ts were taken with the transmit stream held, so the table never filled");
    desc_ready_pct = 60;
    desc_hold_low = 1'b0;
    wait_quiet();
    desc_ready_pct = 100;
    for (int i = 0; i < 110; i++)
      send_hdr(resp(many[i]));
    wait_quiet();

    check_registers();
  endtask

  // the order of the recovery overlap case, from the transmit stream log
  task automatic expect_recovery_overlap(input task_id_t w, input longint recovery_cycle);
    bit [127:0] expected[$];
    int sent = 0;
    int early = 0;
    int fifth = 0;

    for (int k = 0; k < 8; k++)
      expected.push_back(make_data_out(itt_of(w), 32'h5800, 16'(k), 24'(k * 512), 21'd512, k == 7, 1'b0));
    for (int k = 2; k < 7; k++)
      expected.push_back(make_data_out(itt_of(w), 32'h5801, 16'(k), 24'(k * 512), 21'd512, k == 6, 1'b1));

    for (int i = 0; i < desc_log.size(); i++) begin
      if (desc_log[i][0] || desc_log[i][34:3] != itt_of(w))
        continue;
      if (desc_log_cycle[i] <= recovery_cycle)
        early++;
      if (desc_log[i][82:67] == 16'd5)
        fifth++;
      if (sent >= expected.size())
        fail($sformatf("recovery overlap: Data-Out %0d beyond the 13 expected: %s", sent, desc_text(desc_log[i])));
      else if (desc_log[i] != expected[sent])
        fail($sformatf("recovery overlap: Data-Out %0d out of order\n    expected: %s\n    actual:   %s", sent,
                       desc_text(expected[sent]), desc_text(desc_log[i])));
      sent++;
    end
    if (recovery_cycle == 0 || early != 4)
      fail($sformatf("recovery overlap: %0d Data-Outs left before the recovery R2T, not 4, so the case was not run",
                     early));
    if (sent != expected.size())
      fail($sformatf("recovery overlap: %0d Data-Outs left, expected %0d", sent, expected.size()));
    if (fifth != 2)
      fail($sformatf("recovery overlap: PDU 5 sent %0d times, expected twice", fifth));
  endtask

  // ABORT with queued work, and a tag reused at once (DR-5)
  task automatic test_abort();
    task_id_t w;
    task_id_t r;
    task_id_t n;
    task_id_t w2;
    task_id_t r2;

    default_sessions();
    log_outputs = 1'b1;

    // mid-burst with a recovery R2T and a SNACK queued
    start_task(w, 8'd4, OP_WRITE, 128 * 512);
    start_task(r, 8'd7, OP_READ, 8 * 512);
    wait_sent();
    wait_gap();
    desc_ready_pct = 50;
    send_hdr(make_r2t(itt_of(w), 32'h11, 0, 128 * 512, 1'b0));
    cycles(40);
    send_hdr(make_r2t(itt_of(w), 32'h12, 0, 4 * 512, 1'b1));
    desc_hold_low = 1'b1;
    send_hdr(data_in(r, 1, 512));
    wait_sent();
    wait_gap();
    send_cmd(make_command(w.tag, w.itt_high, OP_ABORT, 3'd0, 24'd0));
    start_task(w2, w.tag, OP_WRITE, 6 * 512);
    send_cmd(make_command(r.tag, r.itt_high, OP_ABORT, 3'd0, 24'd0));
    start_task(r2, r.tag, OP_READ, 2 * 512);
    wait_sent();
    cycles(20);
    desc_hold_low = 1'b0;
    wait_gap();
    send_hdr(make_r2t(itt_of(w2), 32'h21, 0, 6 * 512, 1'b0));
    send_hdr(data_in(r2, 0, 512));
    send_hdr(data_in(r2, 1, 512));
    send_hdr(resp(r2, 2));
    wait_quiet();
    send_hdr(resp(w2));
    wait_quiet();
    desc_ready_pct = 100;

    // desc_ready held low while one tag is aborted and reused five times
    desc_hold_low = 1'b1;
    start_task(w, 8'd9, OP_WRITE, 8 * 512);
    start_task(r, 8'd11, OP_READ, 8 * 512);
    for (int i = 0; i < 5; i++) begin
      wait_sent();
      wait_gap();
      send_hdr(make_r2t(itt_of(w), 32'h100 + i, 0, 8 * 512, 1'b0));
      send_hdr(data_in(r, 3, 512));
      if (i % 2 == 1)
        send_hdr(resp(r, 8));
      wait_sent();
      wait_gap();
      send_cmd(make_command(w.tag, w.itt_high, OP_ABORT, 3'd0, 24'd0));
      start_task(w, w.tag, OP_WRITE, 8 * 512);
      send_cmd(make_command(r.tag, r.itt_high, OP_ABORT, 3'd0, 24'd0));
      start_task(r, r.tag, OP_READ, 8 * 512);
    end
    wait_sent();
    wait_gap();
    send_hdr(make_r2t(itt_of(w), 32'h1FF, 0, 8 * 512, 1'b0));
    for (int sn = 0; sn < 8; sn++)
      send_hdr(data_in(r, sn, 512));
    send_hdr(resp(r, 8));
    wait_sent();
    cycles(30);
    desc_hold_low = 1'b0;
    wait_quiet();
    send_hdr(resp(w));
    wait_quiet();

    // aborts that miss, and aborts of a no-data task and of a read with its Response held
    start_task(n, 8'd12, OP_NODATA, 0);
    start_task(r, 8'd13, OP_READ, 4 * 512);
    send_cmd(make_command(8'd14, 24'h000077, OP_ABORT, 3'd0, 24'd0));
    send_cmd(make_command(8'd15, 24'h000078, OP_ABORT, 3'd0, 24'd0));
    wait_sent();
    wait_gap();
    send_hdr(data_in(r, 0, 512));
    send_hdr(resp(r, 4));
    wait_sent();
    wait_gap();
    send_cmd(make_command(n.tag, n.itt_high + 24'd1, OP_ABORT, 3'd0, 24'd0));
    send_cmd(make_command(n.tag, n.itt_high, OP_ABORT, 3'd5, 24'd99));
    send_cmd(make_command(r.tag, r.itt_high, OP_ABORT, 3'd0, 24'd0));
    send_cmd(make_command(r.tag, r.itt_high, OP_ABORT, 3'd0, 24'd0));
    wait_sent();
    wait_gap();
    send_hdr(data_in(r, 1, 512));
    wait_quiet();

    // A SNACK is due to leave in the cycle that its task ends, eight times in a row so that it
    // meets every entry of an eight-deep queue. Another task's SNACK waits on desc_data, so a
    // SNACK that got past the end would wait behind it and leave after its task's completion.
    for (int i = 0; i < 8; i++) begin
      start_task(n, 8'(160 + 2 * i), OP_READ, 4 * 512);
      start_task(r, 8'(161 + 2 * i), OP_READ, 4 * 512);
      wait_sent();
      wait_gap();
      desc_hold_low = 1'b1;
      send_hdr(data_in(r, 1, 512));
      wait_sent();
      cycles(12);
      log_headers = 1'b1;
      hdr_log.delete();
      hdr_log_cycle.delete();
      send_hdr(data_in(n, 1, 512));
      send_hdr(make_r2t(itt_of(n), 32'h300 + i, 0, 512, 1'b0));
      wait_sent();
      log_headers = 1'b0;
      expect_pairs("SNACK and the end of its task");
      cycles(30);
      if (!model.closed_allow.exists(itt_of(n)))
        fail($sformatf("cycle %0d: the completion of tag %0d was not posted while desc_ready was low", cycle, n.tag));
      desc_hold_low = 1'b0;
      wait_quiet();
      send_hdr(data_in(r, 0, 512));
      send_hdr(resp(r, 2));
      wait_quiet();
    end

    check_registers();
  endtask

  // one pipeline out of slots, a data command and an ABORT behind it (DR-4);
  // completions out of order (DR-1)
  task automatic test_slots();
    task_id_t t[64];
    task_id_t odd;
    task_id_t x;
    task_id_t y;
    task_id_t k[40];
    longint first_resp;
    real rate;

    default_sessions();
    for (int i = 0; i < 64; i++)
      start_task(t[i], 8'(2 * i), (i % 3 == 0) ? OP_WRITE : OP_READ, 4 * 512);
    start_task(odd, 8'd1, OP_READ, 2 * 512);
    wait_sent();
    wait_gap();
    start_task(x, 8'd128, OP_WRITE, 512);
    send_cmd(make_command(t[0].tag, t[0].itt_high, OP_ABORT, 3'd0, 24'd0));
    send_hdr(data_in(odd, 0, 512));
    send_hdr(data_in(odd, 1, 512));
    send_hdr(resp(odd, 2));
    wait_sent();
    wait_gap();
    start_task(y, 8'd130, OP_READ, 512);
    start_task(x, 8'd132, OP_READ, 512);
    wait_sent();
    wait_gap();
    for (int i = 1; i < 64; i++) begin
      if (i % 3 == 0) begin
        send_hdr(make_r2t(itt_of(t[i]), 32'(i), 0, 4 * 512, 1'b0));
      end else begin
        for (int sn = 0; sn < 4; sn++)
          send_hdr(data_in(t[i], sn, 512));
        send_hdr(resp(t[i], 4));
      end
    end
    send_hdr(data_in(y, 0, 512));
    send_hdr(resp(y, 1));
    wait_quiet();
    for (int i = 3; i < 64; i += 3)
      send_hdr(resp(t[i]));
    wait_quiet();

    // forty short tasks answered in reverse order
    for (int i = 0; i < 40; i++)
      start_task(k[i], 8'(140 + i), OP_NODATA, 0);
    wait_sent();
    wait_gap();
    log_outputs = 1'b1;
    cpl_log.delete();
    first_resp = cycle;
    for (int i = 39; i >= 0; i--)
      send_hdr(resp(k[i], 0, 8'(i)));
    while (cpl_log.size() < 40 && cycle - first_resp < 2000)
      cycles(1);
    rate = rate_pct(40, last_cpl_fire - first_resp);
    $display("forty reordered completions at %0.1f%% of one a cycle", rate);
    if (rate < 35.0)
      fail($sformatf("reordered completions at %0.1f%%, below about half a completion a cycle", rate));
    wait_quiet();

    check_registers();
  endtask

  task automatic provoke_counters();
    task_id_t t[2];
    task_id_t busy[128];
    task_id_t x;

    // both pipelines out of slots, then busy commands
    for (int i = 0; i < 128; i++)
      start_task(busy[i], 8'(i), OP_READ, 4 * 512);
    wait_sent();
    for (int i = 0; i < 20; i++)
      start_task(x, 8'(128 + i), (i % 2 == 0) ? OP_WRITE : OP_READ, 512);
    wait_sent();
    for (int i = 0; i < 128; i++)
      send_cmd(make_command(busy[i].tag, busy[i].itt_high, OP_ABORT, 3'd0, 24'd0));
    wait_sent();
    wait_gap();

    // a different count for every counter of every pipeline
    for (int p = 0; p < 2; p++)
      start_task(t[p], 8'(210 + p), OP_READ, 400 * 512);
    wait_sent();
    wait_gap();
    for (int p = 0; p < 2; p++) begin
      int base = 1 + 19 * p;
      bit [127:0] w;
      for (int i = 0; i < base; i++) begin
        w = resp(t[p]);
        w[1:0] = 2'd3;
        send_hdr(w);
      end
      for (int i = 0; i < base + 1; i++)
        send_hdr(make_data_in({24'h000555, 8'(200 + p)}, 16'd0, 24'd0, 24'd512));
      for (int i = 0; i < base + 2; i++)
        send_hdr(make_data_in({t[p].itt_high + 24'd1, t[p].tag}, 16'd0, 24'd0, 24'd512));
      for (int i = 0; i < base + 3; i++)
        send_hdr(make_data_in(itt_of(t[p]), 16'd2, 24'd1000, 24'd512));
      send_hdr(data_in(t[p], 0, 512));
      for (int i = 0; i < base + 4; i++)
        send_hdr(data_in(t[p], 0, 512));
      for (int i = 0; i < base + 5; i++)
        send_hdr(data_in(t[p], 129 + i, 512));
      for (int i = 0; i < base + 6; i++)
        send_cmd(make_command(8'(220 + p), 24'h000999, OP_ABORT, 3'd0, 24'd0));
    end
    wait_sent();
    wait_gap();
    for (int p = 0; p < 2; p++)
      send_cmd(make_command(t[p].tag, t[p].itt_high, OP_ABORT, 3'd0, 24'd0));
    wait_quiet();
  endtask

  // every register, the counters, errors, enumeration and a delayed answer
  task automatic test_ring();
    bit [31:0] data;
    bit error;
    bit answered;
    bit [7:0] unmapped[$] = '{8'h02, 8'h0F, 8'h30, 8'h3F, 8'h80, 8'hFF};
    task_id_t s[4];

    // no ID yet: a read passes the node unchanged
    ring_access(1'b0, 8'h00, 32'h0, data, error, answered, 12);
    if (answered)
      fail("the node answered before its first enumerate");
    enumerate(5'd7);
    ring_expect(8'h00);
    ring_expect(8'h01);
    ring_expect_revision("after power-up");

    ring_write(8'h00, 32'h12345678, error);
    if (!error)
      fail("a write of ID was not answered with error");
    ring_write(8'h01, 32'h00000003, error);
    if (!error)
      fail("a write of STATUS was not answered with error");
    foreach (unmapped[i]) begin
      ring_expect(unmapped[i], 1'b1);
      ring_write(unmapped[i], 32'hCAFE0000 + i, error);
      if (!error)
        fail($sformatf("a write of unmapped address 0x%h was not answered with error", unmapped[i]));
    end
    ring_expect(8'h00);

    // session registers, log2 values across the whole field
    for (int i = 0; i < 8; i++) begin
      ring_set(8'(8'h10 + 2 * i), {1'b1, 18'd0, 5'(rng.below(32)), 3'd0, 5'(7 + 3 * i)});
      ring_set(8'(8'h11 + 2 * i), 32'(rng.below(1 << 20)));
    end
    for (int a = 8'h10; a <= 8'h1F; a++)
      ring_expect(8'(a));
    for (int i = 0; i < 8; i++)
      ring_set(8'(8'h10 + 2 * i), 32'(0));
    default_sessions();
    enumerate(5'd7);

    // counters, then clear two of them by writes
    provoke_counters();
    check_registers();
    ring_set(8'h23, 32'h0000FFFF);
    ring_set(8'h2C, 32'h00001234);
    check_registers();

    // active task counts in STATUS
    start_task(s[0], 8'd70, OP_NODATA, 0);
    start_task(s[1], 8'd72, OP_READ, 512);
    start_task(s[2], 8'd74, OP_WRITE, 512);
    start_task(s[3], 8'd75, OP_NODATA, 0);
    wait_sent();
    wait_gap();
    ring_expect(8'h01);
    for (int i = 0; i < 4; i++)
      send_cmd(make_command(s[i].tag, s[i].itt_high, OP_ABORT, 3'd0, 24'd0));
    wait_quiet();
    ring_expect(8'h01);

    // the answer waits for passing packets and leaves in the first free cycle
    free_after_passing = -1;
    fork
      begin
        ring_access(1'b0, 8'h00, 32'h0, data, error, answered, 80);
        if (!answered || error || data != ID_VALUE)
          fail($sformatf("read of ID behind passing packets: answered %b error %b data %h", answered, error, data));
      end
      begin
        wait (ring_tx.size() > 0);
        for (int i = 0; i < 24; i++) begin
          ring_tx.push_back(make_ring(2'd3, i % 5 == 0, 5'((i % 7 == 0) ? 7 : 20 + i % 8), 8'(i), rng.next()));
          ring_tx_access.push_back(1'b0);
        end
        wait (ring_tx.size() == 0);
        @(negedge ring_clk);
        free_after_passing = ring_cycle + 3;
      end
    join
    if (free_after_passing != -1)
      fail("the answer behind passing packets never left");
    free_after_passing = -1;

    // an enumerate passes while an answer waits
    answer_across_enumerate();

    // a new ID; the old one is no longer answered
    enumerate(5'd12);
    @(negedge ring_clk);
    ring_tx.push_back(make_ring(2'd1, 1'b0, 5'd7, 8'h00, 32'h0));
    ring_tx_access.push_back(1'b0);
    repeat (30) @(negedge ring_clk);
    ring_expect(8'h00);

    // a counter saturates at 65,535
    for (int i = 0; i < 65540; i++) begin
      bit [127:0] w = make_data_in({24'h0, 8'd3}, 16'd0, 24'd0, 24'd0);
      w[1:0] = 2'd3;
      send_hdr(w);
    end
    wait_quiet(80000);
    check_registers();
  endtask

  // A read of STATUS for node 8 enters, and an enumerate with node 25 follows it 1 to 5 ring
  // cycles later, before the answer has left. Last, passing packets after the enumerate hold the
  // answer back by up to 8 cycles. The answer keeps the node and address of its request.
  task automatic read_across_enumerate(input int delay, input int passing, output longint latency);
    bit [31:0] data;
    bit error;
    bit answered;

    enumerate(5'd8);
    free_after_passing = -1;
    fork
      ring_access(1'b0, 8'h01, 32'h0, data, error, answered, 60);
      begin
        wait (ring_tx.size() > 0);
        repeat (delay) @(negedge ring_clk);
        ring_tx.push_back(make_ring(2'd0, 1'b0, 5'd25, 8'h00, 32'h0));
        ring_tx_access.push_back(1'b0);
        for (int i = 0; i < passing; i++) begin
          ring_tx.push_back(make_ring(2'd3, 1'b0, 5'(26 + i % 4), 8'(i), rng.next()));
          ring_tx_access.push_back(1'b0);
        end
        if (passing > 0) begin
          wait (ring_tx.size() == 0);
          @(negedge ring_clk);
          free_after_passing = ring_cycle + 3;
        end
      end
    join
    latency = answered ? answer_ring_cycle - access_ring_cycle : -1;
    if (!answered)
      fail($sformatf("read of STATUS with an enumerate %0d ring cycles behind it got no answer", delay));
    else if (error || data != model.reg_read(8'h01) || answer_packet[44:40] != 5'd8 || answer_packet[39:32] != 8'h01)
      fail($sformatf("read of STATUS with an enumerate %0d ring cycles behind it: answer %h, expected node 8, address 01, data %h",
                     delay, answer_packet, model.reg_read(8'h01)));
    if (node_id != 5'd25)
      fail($sformatf("the enumerate %0d ring cycles behind a read did not set the node's ID to 25", delay));
    if (passing > 0 && free_after_passing != -1)
      fail("the answer behind an enumerate and passing packets never left");
    free_after_passing = -1;
  endtask

  task automatic answer_across_enumerate();
    longint latency;
    longint shortest = 1000;
    longint longest = 0;
    string seen = "";

    for (int delay = 1; delay <= 5; delay++) begin
      read_across_enumerate(delay, 0, latency);
      seen = {seen, $sformatf(" %0d", latency)};
      if (latency < shortest)
        shortest = latency;
      if (latency > longest)
        longest = latency;
    end
    read_across_enumerate(2, int'(shortest) + 2, latency);
    $display("answers across an enumerate left after%s ring cycles, and %0d behind passing packets", seen, latency);
    if (shortest >= 0 && latency >= 0) begin
      if (latency <= longest)
        fail($sformatf("the passing packets did not hold the answer back (%0d ring cycles, %0d without them)", latency,
                       longest));
      else if (latency > shortest + 8)
        fail($sformatf("the answer behind passing packets left %0d ring cycles after its request, more than 8 after %0d",
                       latency, shortest));
    end
    enumerate(5'd7);
  endtask

  // resets alone and together, in traffic and across a ring access
  task automatic random_mix();
    gen.sessions = {0, 1};
    gen.pct_short = 30;
    gen.pct_read = 40;
    gen.read_pdus_max = 10;
    gen.write_pdus_max = 12;
    gen.loss_pct = 5;
    gen.recovery_pct = 20;
    gen.error_pct = 3;
    gen.abort_pct = 3;
    gen.late_pct = 20;
    gen.two_burst_pct = 20;
    desc_ready_pct = 75;
    cpl_ready_pct = 85;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error;
    bit answered;
    bit [63:0] out;
    longint taken_after;
    int driven_before;
    bit write_error;
    int before_release;
    int early;
    int late;

    default_sessions();
    tap_idle(2);
    tap_instruction(4'hF);
    random_mix();

    // core reset alone in mid-traffic; a command waits through it and a ring access follows at once
    run_traffic(500);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_reset_assert();
    cycles(CORE_RESET_CYCLES / 2);
    send_cmd(make_command(8'd3, fresh_itt_high(), OP_NODATA, 3'd0, 24'd0));
    send_hdr(make_data_in({24'h000444, 8'd5}, 16'd0, 24'd0, 24'd512));
    cycles(CORE_RESET_CYCLES - CORE_RESET_CYCLES / 2);
    #(core_period * 0.41);
    core_reset_release();
    cycles(CORE_SYNC_CYCLES);
    ring_read(8'h10, data, error);
    if (!error && data != 0)
      fail($sformatf("first ring read after a core reset: session 0 reads %h", data));
    $display("ring read at once after the core reset: error %b", error);
    repeat (4) @(negedge ring_clk);
    ring_expect(8'h10);
    ring_expect_revision("after a core reset");
    wait_sent(200);
    taken_after = last_cmd_fire - reset_release_cycle;
    $display("command taken %0d cycles after core_rst_n rose", taken_after);
    wait_quiet();
    ring_expect(8'h00);
    tap_shift_dr(8, 64'hA5, out);
    if (out[7:0] !== 8'h4A)
      fail($sformatf("BYPASS after a core reset shifted %h out of A5, expected 4A", out[7:0]));
    tap_instruction(4'h1);
    tap_expect_idcode("after a core reset");
    default_sessions();
    run_traffic(400);
    stop_traffic();
    check_registers();

    // ring reset alone in mid-traffic: the node has lost its ID, then takes an enumerate at once
    run_traffic(200);
    ring_reset();
    ring_access(1'b0, 8'h00, 32'h0, data, error, answered, 12);
    if (answered)
      fail("the node answered after a ring reset before an enumerate");
    ring_reset();
    ring_tx.push_back(make_ring(2'd0, 1'b0, 5'd9, 8'h00, 32'h0));
    ring_tx_access.push_back(1'b0);
    repeat (4) @(negedge ring_clk);
    if (!node_enumerated || node_id != 5'd9) begin
      fail("an enumerate in the first ring cycle after a ring reset was not taken");
      enumerate(5'd9);
    end
    for (int a = 8'h10; a <= 8'h15; a++)
      ring_expect(8'(a));
    ring_expect_revision("after a ring reset");
    tap_expect_idcode("after a ring reset");
    cycles(200);
    stop_traffic();

    // trst_n alone in mid-traffic
    run_traffic(200);
    tap_instruction(4'hF);
    @(posedge tck);
    tap_reset_pin();
    tap_idcode_after_trst("after trst_n in traffic", 1'b0);
    tap_instruction(4'hF);
    @(posedge tck);
    tap_reset_pin();
    tap_idcode_after_trst("after a second trst_n in traffic", 1'b1);
    ring_expect_revision("after trst_n");
    stop_traffic();
    check_registers();

    // all three together at minimum length in mid-traffic
    run_traffic(300);
    fork
      core_reset();
      ring_reset();
      tap_reset_pin();
    join
    wait_ready(64);
    tap_step(1'b1, 1'b0, out[0]);
    tap_step(1'b1, 1'b0, out[0]);
    tap_idle(1);
    tap_expect_idcode("after all three resets");
    default_sessions();
    ring_expect_revision("after all three resets");
    run_traffic(300);
    stop_traffic();
    check_registers();

    // ring reset started in each ring cycle of a register write
    for (int k = 0; k < 20; k++) begin
      bit [31:0] old_value = 32'(16 * k + 1);
      bit [31:0] new_value = 32'h000F0000 + k;
      ring_set(8'h1B, old_value);
      driven_before = ring_accesses_driven;
      fork
        ring_access(1'b1, 8'h1B, new_value, data, write_error, answered, 30);
        begin
          wait (ring_accesses_driven != driven_before);
          repeat (k) @(posedge ring_clk);
          #1.7;
          ring_rst_n = 1'b0;
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
          #1.3;
          ring_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge ring_clk);
      enumerate(5'd3);
      ring_read(8'h1B, data, error);
      if (error || (data != old_value && data != new_value))
        fail($sformatf("ring reset %0d cycles into a write: register reads %h (error %b), expected %h or %h", k,
                       data, error, old_value, new_value));
      else if (answered && !write_error && data != new_value)
        fail($sformatf("ring reset %0d cycles into a write: the write was answered but not done", k));
      if (!error)
        model.reg_write(8'h1B, data, cycle);
    end

    // core reset started in each core cycle across a register write; the
    // access takes up to 16 ring cycles, about 72 core cycles
    for (int k = 0; k < 84; k++) begin
      bit [31:0] value = {1'b1, 18'd0, 5'd12, 3'd0, 5'(9 + k % 10)};
      driven_before = ring_accesses_driven;
      fork
        ring_access(1'b1, 8'h18, value, data, error, answered, 60);
        begin
          wait (ring_accesses_driven != driven_before);
          repeat (k) @(posedge core_clk);
          #(core_period * 0.37);
          core_reset_assert();
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(core_period * 0.41);
          core_reset_release();
        end
      join
      if (!answered)
        fail($sformatf("core reset %0d cycles into a ring write: no answer", k));
      else if (!error && data != value)
        fail($sformatf("core reset %0d cycles into a ring write: answer data %h, written %h", k, data, value));
      wait_ready(64);
      repeat (4) @(negedge ring_clk);
      ring_expect(8'h18);
      ring_set(8'h18, value);
      ring_expect(8'h18);
    end

    // ring write started in each core cycle across the end of a core reset
    before_release = 0;
    early = 0;
    late = 0;
    for (int k = 0; k < 40; k++) begin
      bit [31:0] value = {19'd0, 5'd11, 3'd0, 5'(9 + k % 12)};
      bit [31:0] held;
      bit read_error;
      longint release_ring_cycle;
      longint arrival;
      @(posedge core_clk);
      #(core_period * 0.37);
      fork
        begin
          core_reset_assert();
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          #(core_period * 0.41);
          core_reset_release();
          release_ring_cycle = ring_cycle;
        end
        begin
          repeat (CORE_RESET_CYCLES - 12 + k) @(posedge core_clk);
          ring_access(1'b1, 8'h1A, value, data, error, answered, 60);
        end
      join
      held = model.reg_read(8'h1A);
      arrival = access_ring_cycle + 1 - release_ring_cycle;
      if (!answered)
        fail($sformatf("ring write %0d ring cycles after a core reset ended: no answer", arrival));
      else if (data != value)
        fail($sformatf("ring write %0d ring cycles after a core reset ended: answer data %h, written %h", arrival,
                       data, value));
      else if (arrival <= 0 && !error)
        fail($sformatf("ring write that arrived in a core reset answered without error (%0d ring cycles)", arrival));
      else if (arrival > 4 && error)
        fail($sformatf("ring write %0d ring cycles after a core reset ended answered with an error", arrival));
      if (arrival <= 0)
        before_release++;
      else if (arrival <= 4)
        early++;
      else
        late++;
      wait_ready(64);
      repeat (4) @(negedge ring_clk);
      ring_read(8'h1A, data, read_error);
      if (read_error)
        fail("SESSION_5_LEN read after a core reset answered with an error");
      else if (answered && error && data != held)
        fail($sformatf("ring write %0d ring cycles after a core reset ended was answered with an error but done (reads %h)",
                       arrival, data));
      else if (answered && !error && data != value)
        fail($sformatf("ring write %0d ring cycles after a core reset ended was answered but not done (reads %h)",
                       arrival, data));
      if (answered && !error)
        model.reg_write(8'h1A, value, cycle);
    end
    $display("ring writes across the end of a core reset: %0d arrived in it, %0d in its first 4 ring cycles, %0d later",
             before_release, early, late);
    if (before_release == 0 || early == 0 || late == 0)
      fail("ring writes across the end of a core reset: not run, a group of arrival cycles was not reached");

    default_sessions();
    run_traffic(300);
    stop_traffic();
    check_registers();
  endtask

  // IDCODE, BYPASS and trst_n with tck stopped (DR-7)
  task automatic tap_stop_and_reset(input string where, input bit late);
    @(negedge tck);
    tck_enable = 1'b0;
    #97.0;
    tap_reset_pin();
    #113.0;
    tms = late;
    tck_enable = 1'b1;
    @(posedge tck);
    tap_idcode_after_trst(where, late, 1'b1);
  endtask

  task automatic test_tap();
    bit [63:0] out;
    bit [27:0] status;
    bit [3:0] bypass_codes[$] = '{4'hF, 4'h0, 4'h2, 4'h5, 4'h7, 4'hA, 4'hE};
    bit [15:0] pattern;

    tap_idle(2);
    tap_expect_idcode("after power-up");
    tap_instruction(4'h1);
    tap_expect_idcode("by instruction");

    foreach (bypass_codes[i]) begin
      pattern = 16'(rng.next()) | 16'h8001;
      tap_instruction(bypass_codes[i]);
      tap_shift_dr(16, {48'h0, pattern}, out);
      if (out[15:0] !== {pattern[14:0], 1'b0})
        fail($sformatf("instruction %h: shifted %h out of %h, expected BYPASS", bypass_codes[i], out[15:0], pattern));
    end

    tap_instruction(4'hF);
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset by TMS");

    mbist_status(status);
    if (status[12:0] !== 13'd0)
      fail($sformatf("MBIST_STATUS %h with no run started", status));

    tap_instruction(4'hF);
    tap_stop_and_reset("after trst_n with tck stopped in Run-Test/Idle", 1'b0);

    tap_instruction(4'h9);
    tap_step(1'b1, 1'b0, tdo_sample);
    tap_step(1'b0, 1'b0, tdo_sample);
    tap_step(1'b0, 1'b0, tdo_sample);
    tap_step(1'b0, 1'b1, tdo_sample);
    tap_step(1'b0, 1'b0, tdo_sample);
    tap_stop_and_reset("after trst_n with tck stopped in Shift-DR", 1'b1);
  endtask

  // window of the last MBIST run, for power
  realtime mbist_from;
  realtime mbist_to;

  // MBIST in traffic, a core reset with start left at 1, injected faults (DR-6, DR-10)
  task automatic mbist_run(input string what, input bit [10:0] fails_expected);
    bit [27:0] status;
    longint started;
    realtime start_time;
    int run_cycles;

    mbist_start_bit(1'b1);
    lock_may_drop = 1'b1;
    started = cycle;
    start_time = $realtime;
    cycles(8);
    gen_commands = 1'b0;
    gen_headers = 1'b0;
    expect_locked = 1'b1;
    model.mbist_locked = 1'b1;
    lock_check_from = cycle;
    ring_expect(8'h00, 1'b1);
    ring_expect(8'h01, 1'b1);
    ring_expect(8'h20, 1'b1);
    tap_instruction(4'h1);
    tap_expect_idcode("with MBIST locked");

    status = '0;
    while (!status[0] && cycle - started < 10000) begin
      mbist_status(status);
      if (!status[0] && status !== 28'd0)
        fail($sformatf("MBIST_STATUS %h before done, expected all zeros", status));
    end
    $display("MBIST %s: status %h, done %0d, fail %0d, fail bits %b, %0d cycles", what, status, status[0], status[1],
             status[12:2], status[27:13]);
    if (!status[0])
      fail($sformatf("MBIST %s not done within 10,000 core cycles", what));
    else begin
      if (status[12:2] !== fails_expected || status[1] !== (fails_expected != 0))
        fail($sformatf("MBIST %s: fail %b bits %b, expected %b", what, status[1], status[12:2], fails_expected));
      if (status[27:13] > 2600)
        fail($sformatf("MBIST %s took %0d core cycles, above 2,600", what, status[27:13]));
    end

    // The start bit is updated up to half a tck period (18 core cycles) before
    // the shift returns, so the window leaves 20 cycles at the end of the run
    // and 8 at its start, where the start bit is still being synchronized.
    run_cycles = status[27:13];
    mbist_from = start_time + 8 * core_period;
    mbist_to = start_time + (run_cycles - 20) * core_period;
  endtask

  task automatic test_mbist();
    bit [27:0] status;

    default_sessions();
    random_mix();
    gen_commands = 1'b1;
    gen_headers = 1'b1;
    cycles(600);
    mbist_run("in traffic", 11'b0);
    $display("FIGURE mbist_from_ns %0d", $rtoi(mbist_from) + 1);
    $display("FIGURE mbist_to_ns %0d", $rtoi(mbist_to));

    // start stays 1 through a core reset: no new run
    core_reset();
    wait_ready(64);
    default_sessions();
    run_traffic(400);
    stop_traffic();
    cycles(2400);
    mbist_status(status);
    if (status[0] !== 1'b0)
      fail($sformatf("a core reset with start left at 1 began a new MBIST run (status %h)", status));
    check_registers();

    // one stuck bit in each kind of macro
    for (int m = 0; m < 3; m++) begin
      bit [10:0] expected = m == 0 ? 11'b00000001111 : m == 1 ? 11'b01111110000 : 11'b10000000000;
      mbist_start_bit(1'b0);
      dseq_sram_fault_pkg::fault_macro = m;
      dseq_sram_fault_pkg::fault_bit = m == 0 ? 7 : m == 1 ? 40 : 63;
      dseq_sram_fault_pkg::fault_value = m % 2;
      core_reset();
      wait_ready(64);
      mbist_run($sformatf("with a fault in macro kind %0d", m), expected);
      dseq_sram_fault_pkg::fault_macro = -1;
    end

    mbist_start_bit(1'b0);
    core_reset();
    wait_ready(64);
    default_sessions();
    run_traffic(400);
    stop_traffic();
    check_registers();
  endtask

  // order of the events of one pipeline while its credits hold it up

  string case_name;
  int case_errors;

  // Each case starts from a core reset, so that a case that fails leaves no
  // task or queued completion to the cases after it.
  task automatic order_case_start(input string name);
    desc_hold_low = 1'b0;
    cpl_hold_low = 1'b0;
    core_reset();
    wait_ready(64);
    session_setup(0, 9, 9, 20'hFFFFF);
    wait_gap();
    log_outputs = 1'b1;
    cpl_log.delete();
    snack_log.delete();
    log_headers = 1'b1;
    hdr_log.delete();
    hdr_log_cycle.delete();
    case_name = name;
    case_errors = model.errors + bench_errors;
  endtask

  task automatic order_case_end();
    int errors;
    desc_hold_low = 1'b0;
    cpl_hold_low = 1'b0;
    log_headers = 1'b0;
    wait_quiet();
    check_registers();
    errors = model.errors + bench_errors - case_errors;
    $display("order, %s: %s", case_name, errors == 0 ? "pass" : $sformatf("FAIL with %0d errors", errors));
  endtask

  function automatic task_id_t new_task_id(input bit [7:0] tag);
    task_id_t t;
    t.tag = tag;
    t.itt_high = fresh_itt_high();
    return t;
  endfunction

  function automatic bit [127:0] no_data_command(task_id_t t);
    return make_command(t.tag, t.itt_high, OP_NODATA, 3'd0, 24'd0);
  endfunction

  function automatic bit [127:0] abort_command(task_id_t t);
    return make_command(t.tag, t.itt_high, OP_ABORT, 3'd0, 24'd0);
  endfunction

  task automatic expect_completion(input task_id_t t, input bit [2:0] code, input bit [7:0] status);
    foreach (cpl_log[i])
      if (cpl_log[i][7:0] == t.tag && cpl_log[i][31:8] == t.itt_high) begin
        if (cpl_log[i][34:32] != code || cpl_log[i][42:35] != status)
          fail($sformatf("%s: tag %0d completed %s with status %h, expected %s with status %h", case_name, t.tag,
                         code_name(cpl_log[i][34:32]), cpl_log[i][42:35], code_name(code), status));
        return;
      end
    fail($sformatf("%s: no completion for tag %0d, expected %s with status %h", case_name, t.tag, code_name(code),
                   status));
  endtask

  // A header waits with hdr_ready low for 16 cycles. The last two headers
  // taken then fill the header buffer, and the first of them, at its head,
  // must belong to the pipeline under test.
  task automatic wait_header_stall(input bit pipe);
    int held = 0;
    int n = 0;
    while (held < 16 && n < 4000) begin
      @(posedge core_clk);
      n++;
      held = (hdr_valid === 1'b1 && hdr_ready === 1'b0) ? held + 1 : 0;
    end
    if (held < 16)
      fail($sformatf("cycle %0d: %s: the header stream never stalled, so the case was not run", cycle, case_name));
    else if (hdr_log.size() < 2 || hdr_log[hdr_log.size() - 2][4] != pipe)
      fail($sformatf("cycle %0d: %s: the header stream stalled on the other pipeline, so the case was not run", cycle,
                     case_name));
  endtask

  task automatic wait_commands_taken();
    int n = 0;
    while ((cmd_queue.size() > 0 || cmd_valid === 1'b1) && n < 400) begin
      @(posedge core_clk);
      n++;
    end
    if (n >= 400)
      fail($sformatf("cycle %0d: %s: command not taken", cycle, case_name));
  endtask

  // hdr_ready stays low, so the header buffer is full and its pipeline closed
  task automatic expect_header_buffer_full(input string when, input int n = 10);
    repeat (n) begin
      @(posedge core_clk);
      if (hdr_ready !== 1'b0) begin
        fail($sformatf("cycle %0d: %s: hdr_ready rose %s, so the case was not run", cycle, case_name, when));
        return;
      end
    end
  endtask

  // Headers one at a time, each once the one before has been taken, until
  // hdr_ready stays low with no header offered. The last two taken then wait in
  // the header buffer.
  task automatic fill_header_buffer(input bit [127:0] words[$], output int used);
    used = 0;
    while (used < words.size() && hdr_ready !== 1'b0) begin
      @(negedge core_clk);
      send_hdr(words[used]);
      used++;
      wait_sent(200);
      cycles(6);
    end
    if (hdr_ready !== 1'b0)
      fail($sformatf("cycle %0d: %s: the header buffer never filled, so the case was not run", cycle, case_name));
    expect_header_buffer_full("after the buffer filled");
  endtask

  // desc_ready high for exactly n cycles
  task automatic pulse_desc_ready(input int n);
    @(negedge core_clk);
    desc_hold_low = 1'b0;
    repeat (n) @(negedge core_clk);
    desc_hold_low = 1'b1;
  endtask

  task automatic wait_header_ready();
    int n = 0;
    while (hdr_ready !== 1'b1 && n < 100) begin
      @(posedge core_clk);
      n++;
    end
    if (hdr_ready !== 1'b1)
      fail($sformatf("cycle %0d: %s: hdr_ready stayed low after a pulse of desc_ready", cycle, case_name));
    cycles(8);
  endtask

  // eight reads of one pipeline whose Data-Ins each leave a gap, so that each makes a SNACK
  task automatic gap_reads(input bit pipe, output task_id_t reads[8], output bit [127:0] words[$]);
    for (int i = 0; i < 8; i++)
      start_task(reads[i], 8'(2 * i + pipe), OP_READ, 300 * 512);
    wait_sent();
    wait_gap();
    words.delete();
    for (int k = 0; k < 64; k++)
      words.push_back(data_in(reads[k % 8], 2 * (k / 8) + 1, 512));
  endtask

  task automatic end_reads(input task_id_t reads[8]);
    for (int i = 0; i < 8; i++)
      send_hdr(resp(reads[i]));
  endtask

  // A command and its Response are taken while the header stream stalls on
  // the same pipeline, and the Response must find the task that the command opened.
  task automatic order_behind_stall(input task_id_t n);
    longint taken_before;
    longint command_cycle;

    wait_header_stall(n.tag[0]);
    taken_before = headers_taken;
    send_cmd(no_data_command(n));
    wait_commands_taken();
    command_cycle = last_cmd_fire;
    if (!cmd_fire_hdr_stalled || headers_taken != taken_before)
      fail($sformatf("cycle %0d: %s: the command was taken while the header stream moved, so the case was not run",
                     cycle, case_name));
    send_hdr(resp(n, 0, 8'h5A));
    cycles(30);
    if (headers_taken != taken_before)
      fail($sformatf("cycle %0d: %s: headers moved while the pipeline should be closed, so the case was not run",
                     cycle, case_name));
    hdr_log.delete();
    hdr_log_cycle.delete();
    desc_hold_low = 1'b0;
    wait_sent();
    if (hdr_log.size() == 0 || hdr_log[hdr_log.size() - 1] != resp(n, 0, 8'h5A) ||
        hdr_log_cycle[hdr_log.size() - 1] <= command_cycle)
      fail($sformatf("%s: the Response was not the last header, taken after its command", case_name));
  endtask

  // (a) pipeline 1 held by a full R2T table
  task automatic order_r2t_table();
    task_id_t w;
    task_id_t n = new_task_id(8'd239);

    order_case_start("command and Response while the R2T table is full");
    start_task(w, 8'd153, OP_WRITE, 24'hFFFFFF);
    wait_sent();
    wait_gap();
    desc_hold_low = 1'b1;
    for (int i = 0; i < 90; i++)
      send_hdr(make_r2t(itt_of(w), 32'h5300 + i, 24'(1024 * i), 24'd1024, 1'b0));
    order_behind_stall(n);
    wait_quiet();
    send_hdr(resp(w));
    wait_quiet();
    expect_completion(n, CODE_GOOD, 8'h5A);
    order_case_end();
  endtask

  // (b) pipeline 1 held by a full SNACK queue, pipeline 0's full too, so that the two take turns
  task automatic order_snack_queue();
    task_id_t r0;
    task_id_t r1;
    task_id_t n = new_task_id(8'd239);

    order_case_start("command and Response while the SNACK queue is full");
    start_task(r1, 8'd141, OP_READ, 300 * 512);
    start_task(r0, 8'd140, OP_READ, 300 * 512);
    wait_sent();
    wait_gap();
    desc_hold_low = 1'b1;
    for (int k = 0; k < 60; k++) begin
      send_hdr(data_in(r1, 2 * k + 1, 512));
      send_hdr(data_in(r0, 2 * k + 1, 512));
    end
    order_behind_stall(n);
    send_hdr(resp(r0));
    send_hdr(resp(r1));
    wait_quiet();
    expect_completion(n, CODE_GOOD, 8'h5A);
    order_case_end();
  endtask

  // (c) Pipeline 1 is held by its full completion queue while the completion
  // ring drains, with desc_ready and cpl_ready high throughout. With exactly as
  // many Responses as the pipeline's credits, the header buffer is empty when the
  // command and its Response arrive, and one more header shows that they wait.
  task automatic order_completion_queue(input int responses, input bit exact, output int taken);
    task_id_t head;
    task_id_t ringed[120];
    task_id_t queued[24];
    task_id_t n = new_task_id(8'd239);
    longint command_cycle;
    longint posted_before;
    longint taken_before;

    order_case_start(exact ? $sformatf("command and Response behind %0d Responses that fill the completion queue", responses) :
                     "command and Response while the completion queue is full");
    start_task(head, 8'd0, OP_READ, 512);
    for (int i = 0; i < 120; i++)
      start_task(ringed[i], 8'(2 + 2 * i), OP_NODATA, 0);
    wait_sent();
    wait_gap();
    for (int i = 0; i < 120; i++)
      send_hdr(resp(ringed[i]));
    for (int j = 0; j < responses + int'(exact); j++)
      start_task(queued[j], 8'(1 + 2 * j), OP_NODATA, 0);
    wait_sent();
    wait_gap();
    posted_before = cpl_count;

    // the head ends, and the Responses of pipeline 1 come while the ring drains
    send_hdr(data_in(head, 0, 512));
    send_hdr(resp(head, 1));
    wait_sent();
    while (cpl_count == posted_before && cycle - last_hdr_fire < 100)
      cycles(1);
    if (cpl_count != posted_before + 1)
      fail($sformatf("cycle %0d: %s: %0d completions left when the head ended, not 1, so the case was not run", cycle,
                     case_name, cpl_count - posted_before));
    taken_before = headers_taken;
    for (int j = 0; j < responses; j++)
      send_hdr(resp(queued[j], 0, 8'(j)));
    if (exact)
      wait_sent();
    else
      wait_header_stall(1'b1);
    taken = int'(headers_taken - taken_before);

    send_cmd(no_data_command(n));
    wait_commands_taken();
    command_cycle = last_cmd_fire;
    if (!exact && !cmd_fire_hdr_stalled)
      fail($sformatf("cycle %0d: %s: the command was taken while the header stream moved, so the case was not run",
                     cycle, case_name));
    cycles(2);
    hdr_log.delete();
    hdr_log_cycle.delete();
    send_hdr(resp(n, 0, 8'h5A));
    if (exact) begin
      send_hdr(resp(queued[responses], 0, 8'hFF));
      wait_sent();
      expect_header_buffer_full("behind the Response");
    end
    wait_sent();
    if (hdr_log.size() == 0 || hdr_log[exact ? 0 : hdr_log.size() - 1] != resp(n, 0, 8'h5A) ||
        hdr_log_cycle[exact ? 0 : hdr_log.size() - 1] <= command_cycle)
      fail($sformatf("%s: the Response was not taken after its command", case_name));
    wait_quiet();
    expect_completion(n, CODE_GOOD, 8'h5A);
    order_case_end();
  endtask

  // (d) Eight reads of pipeline 0 fill its SNACK queue with desc_ready low. The
  // last two Data-Ins wait in the header buffer when the abort of the last one's
  // task is taken, so both must find their tasks active.
  task automatic order_abort_after_data_in();
    task_id_t reads[8];
    bit [127:0] words[$];
    int used;
    task_id_t victim;

    order_case_start("abort taken after its task's Data-In");
    gap_reads(1'b0, reads, words);
    desc_hold_low = 1'b1;
    fill_header_buffer(words, used);
    victim = reads[(used - 1) % 8];
    if (reads[(used - 2) % 8].tag == victim.tag)
      fail($sformatf("%s: the two buffered Data-Ins belong to one task, so the case was not run", case_name));
    send_cmd(abort_command(victim));
    wait_commands_taken();
    expect_header_buffer_full("after the abort");
    desc_hold_low = 1'b0;
    wait_quiet();
    for (int i = 0; i < 8; i++)
      if (reads[i].tag != victim.tag)
        send_hdr(resp(reads[i]));
    wait_quiet();
    expect_completion(victim, CODE_ABORTED, 8'h00);
    order_case_end();
  endtask

  // The header buffer holds one Data-In of pipeline 0, whose SNACK queue is
  // full: a pulse of desc_ready lets the first of the two buffered words in.
  task automatic order_one_buffered(output task_id_t reads[8]);
    bit [127:0] words[$];
    int used;

    gap_reads(1'b0, reads, words);
    desc_hold_low = 1'b1;
    fill_header_buffer(words, used);
    pulse_desc_ready(1);
    wait_header_ready();
  endtask

  // A SCSI Response, and an abort of its task taken after it or at the same
  // edge, behind a buffered header of the closed pipeline. The Response ends
  // the task GOOD and the abort misses.
  task automatic order_response_then_abort(input bit same_edge);
    task_id_t reads[8];
    task_id_t x;
    longint response_cycle;

    order_case_start(same_edge ? "Response and abort of its task at one edge, pipeline closed" :
                     "abort taken after its task's Response, pipeline closed");
    start_task(x, 8'd100, OP_NODATA, 0);
    order_one_buffered(reads);
    hdr_log.delete();
    hdr_log_cycle.delete();
    @(negedge core_clk);
    send_hdr(resp(x, 0, 8'h33));
    if (same_edge)
      send_cmd(abort_command(x));
    wait_sent();
    if (!same_edge) begin
      send_cmd(abort_command(x));
      wait_commands_taken();
    end
    response_cycle = hdr_log_cycle.size() == 1 ? hdr_log_cycle[0] : -1;
    if (same_edge ? response_cycle != last_cmd_fire : response_cycle >= last_cmd_fire)
      fail($sformatf("%s: Response taken at cycle %0d and abort at %0d, so the case was not run", case_name,
                     response_cycle, last_cmd_fire));
    expect_header_buffer_full("behind the Response");
    desc_hold_low = 1'b0;
    wait_quiet();
    end_reads(reads);
    wait_quiet();
    expect_completion(x, CODE_GOOD, 8'h33);
    order_case_end();
  endtask

  // the same at one edge on an open pipeline
  task automatic order_same_edge_open();
    task_id_t x;
    task_id_t n;

    order_case_start("Response and abort of its task at one edge, pipeline open");
    start_task(x, 8'd100, OP_NODATA, 0);
    start_task(n, 8'd101, OP_NODATA, 0);
    wait_sent();
    wait_gap();
    hdr_log.delete();
    hdr_log_cycle.delete();
    @(negedge core_clk);
    send_hdr(resp(x, 0, 8'h33));
    send_cmd(abort_command(x));
    @(negedge core_clk);
    send_hdr(resp(n, 0, 8'h34));
    send_cmd(abort_command(n));
    wait_sent();
    if (hdr_log_cycle.size() != 2 || hdr_log_cycle[1] != last_cmd_fire || hdr_log_cycle[0] != last_cmd_fire - 1)
      fail($sformatf("%s: the Responses and aborts did not move in pairs at consecutive edges, so the case was not run",
                     case_name));
    wait_quiet();
    expect_completion(x, CODE_GOOD, 8'h33);
    expect_completion(n, CODE_GOOD, 8'h34);
    order_case_end();
  endtask

  // A command, then its task's first header in the very next cycle, while the
  // pipeline is closed and the header buffer empty: a pulse of two cycles lets
  // both buffered Data-Ins in. One more Data-In behind the Response fills the
  // buffer, which shows that the Response waited.
  task automatic order_command_then_header_closed();
    task_id_t reads[8];
    bit [127:0] words[$];
    int used;
    task_id_t n = new_task_id(8'd238);

    order_case_start("command and its Response in the next cycle, pipeline closed");
    gap_reads(1'b0, reads, words);
    desc_hold_low = 1'b1;
    fill_header_buffer(words, used);
    pulse_desc_ready(2);
    wait_header_ready();
    hdr_log.delete();
    hdr_log_cycle.delete();
    @(negedge core_clk);
    send_cmd(no_data_command(n));
    @(negedge core_clk);
    send_hdr(resp(n, 0, 8'h5A));
    wait_sent();
    if (hdr_log_cycle.size() != 1 || hdr_log_cycle[0] != last_cmd_fire + 1)
      fail($sformatf("%s: the Response was not taken in the cycle after its command, so the case was not run",
                     case_name));
    send_hdr(words[used]);
    wait_sent();
    expect_header_buffer_full("behind the Response");
    desc_hold_low = 1'b0;
    wait_quiet();
    end_reads(reads);
    wait_quiet();
    expect_completion(n, CODE_GOOD, 8'h5A);
    order_case_end();
  endtask

  // Pipeline 0 is closed by its SNACK queue with the header buffer empty, and a
  // command of pipeline 0 waits at the head of the command buffer. A command of
  // pipeline 1 behind it, then its Response, must still meet in that order. Two
  // Data-Ins of pipeline 0 after the Response show that pipeline 0 was closed,
  // whatever the Response did.
  task automatic order_behind_other_pipeline_command();
    task_id_t reads[8];
    bit [127:0] words[$];
    int used;
    task_id_t a = new_task_id(8'd100);
    task_id_t b = new_task_id(8'd101);

    order_case_start("command and Response of pipeline 1 behind a waiting command of pipeline 0");
    gap_reads(1'b0, reads, words);
    desc_hold_low = 1'b1;
    fill_header_buffer(words, used);
    pulse_desc_ready(2);
    wait_header_ready();
    send_cmd(no_data_command(a));
    send_cmd(no_data_command(b));
    wait_commands_taken();
    send_hdr(resp(b, 0, 8'h5B));
    wait_sent();
    send_hdr(words[used]);
    send_hdr(words[used + 1]);
    cycles(12);
    expect_header_buffer_full("behind the Response", 30);
    desc_hold_low = 1'b0;
    wait_quiet();
    send_hdr(resp(a, 0, 8'h5A));
    end_reads(reads);
    wait_quiet();
    expect_completion(a, CODE_GOOD, 8'h5A);
    expect_completion(b, CODE_GOOD, 8'h5B);
    order_case_end();
  endtask

  // A Data-In of the closed pipeline 0 waits at the head of the header buffer
  // with a Response of pipeline 1 behind it. An abort of the Response's task
  // taken after the Response must miss.
  task automatic order_behind_other_pipeline_header();
    task_id_t reads[8];
    task_id_t x;

    order_case_start("Response and abort of pipeline 1 behind a waiting header of pipeline 0");
    start_task(x, 8'd101, OP_NODATA, 0);
    order_one_buffered(reads);
    send_hdr(resp(x, 0, 8'h33));
    wait_sent();
    expect_header_buffer_full("behind the Response");
    send_cmd(abort_command(x));
    wait_commands_taken();
    cycles(30);
    desc_hold_low = 1'b0;
    wait_quiet();
    end_reads(reads);
    wait_quiet();
    expect_completion(x, CODE_GOOD, 8'h33);
    order_case_end();
  endtask

  task automatic test_order();
    int taken;

    enumerate(5'd3);
    order_r2t_table();
    order_snack_queue();
    order_completion_queue(20, 1'b0, taken);
    $display("order: %0d Responses taken before the header stream stalled on a full completion queue", taken);
    order_completion_queue(taken - 2, 1'b1, taken);
    order_abort_after_data_in();
    order_response_then_abort(1'b0);
    order_response_then_abort(1'b1);
    order_same_edge_open();
    order_command_then_header_closed();
    order_behind_other_pipeline_command();
    order_behind_other_pipeline_header();
  endtask

  // random traffic with errors, losses, aborts and back pressure
  task automatic test_random();
    default_sessions();
    session_setup(3, 10, 11, 20'h40000);
    wait_gap();
    random_mix();
    gen.sessions = {0, 1, 3};
    gen.read_pdus_max = 24;
    gen.write_pdus_max = 40;
    gen.loss_pct = 4 + seed % 8;
    gen.error_pct = 2 + seed % 4;
    gen.abort_pct = 2 + seed % 3;
    desc_ready_pct = 40 + 10 * (seed % 6);
    cpl_ready_pct = 50 + 10 * (seed % 5);
    cmd_gap_pct = 10 * (seed % 3);
    hdr_gap_pct = 5 * (seed % 4);
    gen.close_headers = 1'b1;

    // the transmit and completion streams stop now and then, so that the
    // pipelines close with first headers waiting behind their commands
    for (int i = 0; i < 8; i++) begin
      run_traffic(700);
      if (i % 2 == 0)
        desc_hold_low = 1'b1;
      else
        cpl_hold_low = 1'b1;
      run_traffic(150 + int'(rng.below(150)));
      desc_hold_low = 1'b0;
      cpl_hold_low = 1'b0;
    end
    stop_traffic();
    check_registers();
    $display("random: of %0d first headers, %0d came in the cycle after their command and %0d within 8 cycles, %0d of them past a stalled header stream",
             first_headers, first_next_cycle, first_close, first_close_stalled);
    if (first_next_cycle < 20 || first_close_stalled < 5)
      fail("random: too few first headers close to their command, so the close order was not tested");
  endtask


  // run control

  initial begin
    int limit_us;
    model = new();
    rng = new(1);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    rng = new(seed);
    gen = new(model, seed);
    trace = $test$plusargs("trace");
    limit_us = 400;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_test();
      end
    join_none

    power_up_reset();
    case (test_name)
      "workload": test_workload();
      "reads": test_reads();
      "writes": test_writes();
      "abort": test_abort();
      "slots": test_slots();
      "ring": test_ring();
      "resets": test_resets();
      "tap": test_tap();
      "mbist": test_mbist();
      "random": test_random();
      "order": test_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    model.report_missing();
    if (model.errors == 0 && bench_errors == 0) begin
      $display("test %s: %0d commands, %0d headers, %0d descriptors, %0d SNACKs, %0d completions, %0d cycles",
               test_name, model.commands_seen, model.headers_seen, model.descriptors_seen, model.snacks_seen,
               model.completions_seen, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d model errors, %0d bench errors", test_name, model.errors, bench_errors);
    end
    $finish;
  endtask

endmodule
