package dseq_ref_model;

  localparam int BITMAP_W = 128;
  localparam int TASK_SLOTS = 64;

  // cycles kept between a ring write to a session and any event of that
  // session, so that the values each event uses are known
  localparam int SESSION_GAP = 32;

  localparam bit [2:0] OP_NODATA = 3'd0;
  localparam bit [2:0] OP_READ = 3'd1;
  localparam bit [2:0] OP_WRITE = 3'd2;
  localparam bit [2:0] OP_BIDI = 3'd3;
  localparam bit [2:0] OP_ABORT = 3'd4;

  localparam bit [1:0] HDR_R2T = 2'd0;
  localparam bit [1:0] HDR_DATAIN = 2'd1;
  localparam bit [1:0] HDR_RESP = 2'd2;

  localparam bit [2:0] CODE_GOOD = 3'd0;
  localparam bit [2:0] CODE_BUSY = 3'd1;
  localparam bit [2:0] CODE_ABORTED = 3'd2;
  localparam bit [2:0] CODE_REFUSED = 3'd3;
  localparam bit [2:0] CODE_PROTOCOL = 3'd4;

  localparam int CNT_HDR_BAD = 0;
  localparam int CNT_HDR_IDLE = 1;
  localparam int CNT_HDR_STALE = 2;
  localparam int CNT_HDR_RANGE = 3;
  localparam int CNT_DUP = 4;
  localparam int CNT_WINDOW = 5;
  localparam int CNT_ABORT_MISS = 6;
  localparam int CNT_BUSY = 7;

  // itt_high that the bench never gives a task
  localparam bit [23:0] FILLER_ITT_HIGH = 24'hFFFFFF;

  localparam bit [31:0] ID_VALUE = 32'h4C445351;
  localparam bit [31:0] IDCODE_VALUE = 32'h1D5E0001;

  // metal revision in STATUS bits 31:28, reserved and 0 in the base layout
  localparam bit [3:0] STATUS_REVISION = 4'h0;

  // word builders

  function automatic bit [127:0] make_command(bit [7:0] tag, bit [23:0] itt_high, bit [2:0] op,
                                              bit [2:0] session, bit [23:0] edtl);
    bit [127:0] w = '0;
    w[7:0] = tag;
    w[31:8] = itt_high;
    w[34:32] = op;
    w[37:35] = session;
    w[87:64] = edtl;
    return w;
  endfunction

  function automatic bit [127:0] make_r2t(bit [31:0] itt, bit [31:0] ttt, bit [23:0] offset,
                                          bit [23:0] length, bit recovery);
    bit [127:0] w = '0;
    w[1:0] = HDR_R2T;
    w[2] = recovery;
    w[35:4] = itt;
    w[67:36] = ttt;
    w[91:68] = offset;
    w[115:92] = length;
    return w;
  endfunction

  function automatic bit [127:0] make_data_in(bit [31:0] itt, bit [15:0] datasn, bit [23:0] offset,
                                              bit [23:0] length);
    bit [127:0] w = '0;
    w[1:0] = HDR_DATAIN;
    w[35:4] = itt;
    w[51:36] = datasn;
    w[91:68] = offset;
    w[115:92] = length;
    return w;
  endfunction

  function automatic bit [127:0] make_response(bit [31:0] itt, bit [15:0] exp_datasn, bit [7:0] status,
                                               bit [7:0] response);
    bit [127:0] w = '0;
    w[1:0] = HDR_RESP;
    w[35:4] = itt;
    w[51:36] = exp_datasn;
    w[75:68] = status;
    w[83:76] = response;
    return w;
  endfunction

  function automatic bit [127:0] make_data_out(bit [31:0] itt, bit [31:0] ttt, bit [15:0] datasn,
                                               bit [23:0] offset, bit [20:0] length, bit final_pdu,
                                               bit recovery);
    bit [127:0] w = '0;
    w[0] = 1'b0;
    w[1] = final_pdu;
    w[2] = recovery;
    w[34:3] = itt;
    w[66:35] = ttt;
    w[82:67] = datasn;
    w[106:83] = offset;
    w[127:107] = length;
    return w;
  endfunction

  function automatic bit [127:0] make_snack(bit [31:0] itt, bit [15:0] beg_run, bit [15:0] run_length);
    bit [127:0] w = '0;
    w[0] = 1'b1;
    w[34:3] = itt;
    w[82:67] = beg_run;
    w[98:83] = run_length;
    return w;
  endfunction

  function automatic bit [63:0] make_completion(bit [7:0] tag, bit [23:0] itt_high, bit [2:0] code,
                                                bit [7:0] status, bit [7:0] response, bit [11:0] seq,
                                                bit read);
    bit [63:0] w = '0;
    w[7:0] = tag;
    w[31:8] = itt_high;
    w[34:32] = code;
    w[42:35] = status;
    w[50:43] = response;
    w[62:51] = seq;
    w[63] = read;
    return w;
  endfunction

  function automatic bit [47:0] make_ring(bit [1:0] op, bit error, bit [4:0] node, bit [7:0] address,
                                          bit [31:0] data);
    return {op, error, node, address, data};
  endfunction

  function automatic string code_name(bit [2:0] code);
    case (code)
      CODE_GOOD: return "GOOD";
      CODE_BUSY: return "BUSY";
      CODE_ABORTED: return "ABORTED";
      CODE_REFUSED: return "REFUSED";
      CODE_PROTOCOL: return "PROTOCOL";
      default: return "code?";
    endcase
  endfunction

  function automatic string desc_text(bit [127:0] w);
    if (w[0])
      return $sformatf("SNACK itt %h beg %0d run %0d (%h)", w[34:3], w[82:67], w[98:83], w);
    return $sformatf("DATAOUT itt %h ttt %h sn %0d off %0d len %0d fin %0d rec %0d (%h)", w[34:3], w[66:35],
                     w[82:67], w[106:83], w[127:107], w[1], w[2], w);
  endfunction

  function automatic string cpl_text(bit [63:0] w);
    return $sformatf("tag %0d itt_high %h %s status %h response %h seq %0d read %0d (%h)", w[7:0], w[31:8],
                     code_name(w[34:32]), w[42:35], w[50:43], w[62:51], w[63], w);
  endfunction

  // xorshift generator; the bench keeps its own so that a seed gives the same
  // stimulus in every simulator
  class dseq_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ {32'h5DEECE66, seed};
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return next() % n;
    endfunction

    function int range(int lo, int hi);
      return lo + int'(below(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // one range handed to the segmenter: its descriptors in order
  class dseq_range;
    bit [31:0] itt;
    bit [31:0] ttt;
    int offset;
    int length;
    int tsize;
    int first_datasn;
    bit recovery;
    int index;
    int count;
    bit optional;
    longint hdr_cycle;

    function bit [127:0] word(int k);
      int off = offset + k * tsize;
      int len = length - k * tsize;
      if (len > tsize)
        len = tsize;
      return make_data_out(itt, ttt, 16'(first_datasn + k), 24'(off), 21'(len), k == count - 1, recovery);
    endfunction

    function bit [127:0] next_word();
      return word(index);
    endfunction
  endclass

  typedef struct {
    bit [127:0] word;
    bit [31:0] itt;
    bit optional;
    longint hdr_cycle;
  } snack_t;

  typedef struct {
    bit active;
    bit [23:0] itt_high;
    bit [2:0] op;
    bit [2:0] session;
    longint seq;
    int edtl;
    int base;
    int next;
    bit [BITMAP_W-1:0] bitmap;
    bit held;
    int held_exp;
    bit [7:0] held_status;
    bit [7:0] held_response;
    bit burst_open;
    int burst_offset;
    int burst_length;
  } task_t;

  typedef struct {
    bit known;
    bit [63:0] word;
    bit ends_task;
  } cpl_t;

  // the reference model and scoreboard
  class dseq_model;
    task_t tasks[256];
    int slots_used[2];
    longint next_seq;
    int counter[2][8];
    bit [31:0] session_len[8];
    bit [31:0] session_burst[8];
    bit mbist_locked;

    dseq_range ranges[$];
    snack_t snacks[$];
    cpl_t completions[longint];
    longint posted_seq;

    // ended tasks whose completion has been posted, and the one word of each
    // that may still leave because it sat on desc_data
    bit [127:0] closed_allow[bit [31:0]];
    bit closed_has_allow[bit [31:0]];

    longint session_write_end[8];

    int errors;
    bit silent;
    int max_latency;
    int latency_samples;
    int descriptors_seen;
    int snacks_seen;
    int completions_seen;
    int commands_seen;
    int headers_seen;

    function new();
      reset_core();
      errors = 0;
    endfunction

    function void reset_core();
      for (int t = 0; t < 256; t++) begin
        tasks[t].active = 0;
        tasks[t].held = 0;
        tasks[t].seq = -1;
      end
      for (int p = 0; p < 2; p++) begin
        slots_used[p] = 0;
        for (int c = 0; c < 8; c++)
          counter[p][c] = 0;
      end
      for (int s = 0; s < 8; s++) begin
        session_len[s] = 0;
        session_burst[s] = 0;
        session_write_end[s] = -1000;
      end
      next_seq = 0;
      posted_seq = 0;
      mbist_locked = 0;
      ranges.delete();
      snacks.delete();
      completions.delete();
      closed_allow.delete();
      closed_has_allow.delete();
      max_latency = 0;
      latency_samples = 0;
    endfunction

    function void fail(string msg);
      errors++;
      if (!silent)
        $display("BENCH FAIL %s", msg);
    endfunction

    // session lengths as the pipelines use them

    function int tlog(int s);
      int v = session_len[s][4:0];
      if (v < 9)
        v = 9;
      if (v > 20)
        v = 20;
      return v;
    endfunction

    function int ilog(int s);
      int v = session_len[s][12:8];
      if (v < 9)
        v = 9;
      if (v > 20)
        v = 20;
      return v;
    endfunction

    function int max_burst(int s);
      return session_burst[s][19:0];
    endfunction

    function void count(int p, int c);
      if (counter[p][c] < 65535)
        counter[p][c]++;
    endfunction

    function int active_tasks(int p);
      int n = 0;
      for (int t = p; t < 256; t += 2)
        if (tasks[t].active)
          n++;
      return n;
    endfunction

    // registers as the ring reads them
    function bit reg_mapped(bit [7:0] a);
      return a <= 8'h01 || (a >= 8'h10 && a <= 8'h2F);
    endfunction

    function bit reg_writable(bit [7:0] a);
      return a >= 8'h10 && a <= 8'h2F;
    endfunction

    function bit [31:0] reg_read(bit [7:0] a);
      if (a == 8'h00)
        return ID_VALUE;
      if (a == 8'h01)
        return {STATUS_REVISION, 2'd0, 9'(active_tasks(1)), 9'(active_tasks(0)), 6'd0, mbist_locked, 1'b1};
      if (a >= 8'h10 && a <= 8'h1F)
        return a[0] ? {12'd0, session_burst[a[3:1]][19:0]} :
                      {session_len[a[3:1]][31], 18'd0, session_len[a[3:1]][12:8], 3'd0, session_len[a[3:1]][4:0]};
      if (a >= 8'h20 && a <= 8'h2F)
        return 32'(counter[a[3]][a[2:0]]);
      return 0;
    endfunction

    function void reg_write(bit [7:0] a, bit [31:0] d, longint cycle);
      if (a >= 8'h10 && a <= 8'h1F) begin
        if (a[0])
          session_burst[a[3:1]] = {12'd0, d[19:0]};
        else
          session_len[a[3:1]] = {d[31], 18'd0, d[12:8], 3'd0, d[4:0]};
        session_write_end[a[3:1]] = cycle;
      end
      if (a >= 8'h20 && a <= 8'h2F)
        counter[a[3]][a[2:0]] = 0;
    endfunction

    // an event that comes too close to a write of its session may use either
    // value, so the stimulus avoids it
    function void session_hazard(string what, int session, longint cycle);
      if (cycle - session_write_end[session] < SESSION_GAP)
        fail($sformatf("stimulus hazard at cycle %0d: %s close to a write of session %0d", cycle, what, session));
    endfunction

    // a task ends: its completion is known, its queued work may be dropped
    function void end_task(bit [7:0] tag, bit [2:0] code, bit [7:0] status, bit [7:0] response);
      cpl_t c;
      bit [31:0] itt = {tasks[tag].itt_high, tag};
      c.known = 1;
      c.ends_task = 1;
      c.word = make_completion(tag, tasks[tag].itt_high, code, status, response, 12'(tasks[tag].seq),
                               tasks[tag].op == OP_READ);
      completions[tasks[tag].seq] = c;
      tasks[tag].active = 0;
      tasks[tag].held = 0;
      if (tasks[tag].op == OP_READ || tasks[tag].op == OP_WRITE)
        slots_used[tag[0]]--;
      foreach (ranges[i])
        if (ranges[i].itt == itt)
          ranges[i].optional = 1;
      foreach (snacks[i])
        if (snacks[i].itt == itt)
          snacks[i].optional = 1;
    endfunction

    function void post_at_once(bit [127:0] w, bit [2:0] code);
      cpl_t c;
      c.known = 1;
      c.ends_task = 0;
      c.word = make_completion(w[7:0], w[31:8], code, 8'd0, 8'd0, 12'(next_seq), w[34:32] == OP_READ);
      completions[next_seq] = c;
      next_seq++;
    endfunction

    function void command(bit [127:0] w, longint cycle);
      bit [7:0] tag = w[7:0];
      bit [23:0] itt_high = w[31:8];
      bit [2:0] op = w[34:32];
      bit [2:0] session = w[37:35];
      int p = tag[0];

      commands_seen++;
      if (itt_high != FILLER_ITT_HIGH)
        session_hazard("command", session, cycle);

      if (op == OP_ABORT) begin
        if (tasks[tag].active && tasks[tag].itt_high == itt_high)
          end_task(tag, CODE_ABORTED, 8'd0, 8'd0);
        else
          count(p, CNT_ABORT_MISS);
        return;
      end

      if (w[63:38] != 0 || w[127:88] != 0 || op > OP_WRITE || !session_len[session][31]) begin
        post_at_once(w, CODE_REFUSED);
        return;
      end

      if (tasks[tag].active) begin
        post_at_once(w, CODE_REFUSED);
        return;
      end

      if ((op == OP_READ || op == OP_WRITE) && slots_used[p] >= TASK_SLOTS) begin
        count(p, CNT_BUSY);
        post_at_once(w, CODE_BUSY);
        return;
      end

      if (op != OP_NODATA)
        slots_used[p]++;
      tasks[tag].active = 1;
      tasks[tag].itt_high = itt_high;
      tasks[tag].op = op;
      tasks[tag].session = session;
      tasks[tag].seq = next_seq;
      tasks[tag].edtl = w[87:64];
      tasks[tag].base = 0;
      tasks[tag].next = 0;
      tasks[tag].bitmap = '0;
      tasks[tag].held = 0;
      tasks[tag].burst_open = 0;
      completions[next_seq] = '{known: 0, word: 0, ends_task: 1};
      next_seq++;
    endfunction

    function bit header_reserved_ok(bit [127:0] w);
      if (w[1:0] == 2'd3 || w[3] || w[127:116] != 0)
        return 0;
      if (w[1:0] != HDR_R2T && w[2])
        return 0;
      if (w[1:0] != HDR_R2T && w[67:52] != 0)
        return 0;
      if (w[1:0] == HDR_RESP && (w[91:84] != 0 || w[115:92] != 0))
        return 0;
      return 1;
    endfunction

    function void add_range(bit [7:0] tag, bit [31:0] ttt, int offset, int length, int first, bit recovery,
                            longint cycle);
      dseq_range r = new;
      r.itt = {tasks[tag].itt_high, tag};
      r.ttt = ttt;
      r.offset = offset;
      r.length = length;
      r.tsize = 1 << tlog(tasks[tag].session);
      r.first_datasn = first;
      r.recovery = recovery;
      r.index = 0;
      r.count = (length + r.tsize - 1) / r.tsize;
      r.optional = 0;
      r.hdr_cycle = cycle;
      ranges.push_back(r);
    endfunction

    function void add_snack(bit [7:0] tag, int beg, int run, longint cycle);
      snack_t s;
      s.itt = {tasks[tag].itt_high, tag};
      s.word = make_snack(s.itt, 16'(beg), 16'(run));
      s.optional = 0;
      s.hdr_cycle = cycle;
      snacks.push_back(s);
    endfunction

    function void header(bit [127:0] w, longint cycle);
      bit [7:0] tag = w[11:4];
      int p = tag[0];
      bit [1:0] kind = w[1:0];

      headers_seen++;
      if (!header_reserved_ok(w)) begin
        count(p, CNT_HDR_BAD);
        return;
      end
      if (tasks[tag].active)
        session_hazard("header", tasks[tag].session, cycle);

      if (!tasks[tag].active) begin
        count(p, CNT_HDR_IDLE);
        return;
      end
      if (w[35:12] != tasks[tag].itt_high) begin
        count(p, CNT_HDR_STALE);
        return;
      end
      if ((kind == HDR_R2T && tasks[tag].op != OP_WRITE) || (kind == HDR_DATAIN && tasks[tag].op != OP_READ)) begin
        end_task(tag, CODE_PROTOCOL, 8'd0, 8'd0);
        return;
      end

      case (kind)
        HDR_R2T: r2t(w, tag, cycle);
        HDR_DATAIN: data_in(w, tag, cycle);
        default: response(w, tag, cycle);
      endcase
    endfunction

    function void r2t(bit [127:0] w, bit [7:0] tag, longint cycle);
      int s = tasks[tag].session;
      int tsize = 1 << tlog(s);
      int offset = w[91:68];
      int length = w[115:92];
      int p = tag[0];

      if (!w[2]) begin
        if (length < 1 || offset + length > tasks[tag].edtl || length > max_burst(s) ||
            (length + tsize - 1) / tsize > BITMAP_W) begin
          count(p, CNT_HDR_RANGE);
          return;
        end
        tasks[tag].burst_open = 1;
        tasks[tag].burst_offset = offset;
        tasks[tag].burst_length = length;
        add_range(tag, w[67:36], offset, length, 0, 0, cycle);
        return;
      end

      if (!tasks[tag].burst_open || length < 1 || offset < tasks[tag].burst_offset ||
          (offset - tasks[tag].burst_offset) % tsize != 0 ||
          offset + length > tasks[tag].burst_offset + tasks[tag].burst_length) begin
        count(p, CNT_HDR_RANGE);
        return;
      end
      add_range(tag, w[67:36], offset, length, (offset - tasks[tag].burst_offset) / tsize, 1, cycle);
    endfunction

    function void data_in(bit [127:0] w, bit [7:0] tag, longint cycle);
      int isize = 1 << ilog(tasks[tag].session);
      int datasn = w[51:36];
      longint offset = w[91:68];
      int length = w[115:92];
      int p = tag[0];

      if (length < 1 || length > isize || offset != longint'(datasn) * isize || offset + length > tasks[tag].edtl) begin
        count(p, CNT_HDR_RANGE);
        return;
      end

      if (datasn < tasks[tag].base || tasks[tag].bitmap[datasn % BITMAP_W]) begin
        count(p, CNT_DUP);
        return;
      end
      if (datasn >= tasks[tag].base + BITMAP_W) begin
        count(p, CNT_WINDOW);
        return;
      end

      tasks[tag].bitmap[datasn % BITMAP_W] = 1;
      if (datasn > tasks[tag].next) begin
        add_snack(tag, tasks[tag].next, datasn - tasks[tag].next, cycle);
        tasks[tag].next = datasn + 1;
      end else if (datasn + 1 > tasks[tag].next) begin
        tasks[tag].next = datasn + 1;
      end

      while (tasks[tag].bitmap[tasks[tag].base % BITMAP_W]) begin
        tasks[tag].bitmap[tasks[tag].base % BITMAP_W] = 0;
        tasks[tag].base++;
      end

      if (tasks[tag].held && tasks[tag].base >= tasks[tag].held_exp)
        end_task(tag, CODE_GOOD, tasks[tag].held_status, tasks[tag].held_response);
    endfunction

    function void response(bit [127:0] w, bit [7:0] tag, longint cycle);
      int exp = w[51:36];
      int p = tag[0];

      if (tasks[tag].op != OP_READ) begin
        end_task(tag, CODE_GOOD, w[75:68], w[83:76]);
        return;
      end
      if (tasks[tag].held) begin
        count(p, CNT_DUP);
        return;
      end
      if (exp <= tasks[tag].base) begin
        end_task(tag, CODE_GOOD, w[75:68], w[83:76]);
        return;
      end
      add_snack(tag, tasks[tag].base, exp - tasks[tag].base, cycle);
      tasks[tag].held = 1;
      tasks[tag].held_exp = exp;
      tasks[tag].held_status = w[75:68];
      tasks[tag].held_response = w[83:76];
      if (exp > tasks[tag].next)
        tasks[tag].next = exp;
    endfunction

    // scoreboard

    function string pending_text(bit [31:0] itt);
      string s = "";
      foreach (ranges[i])
        if (ranges[i].itt == itt)
          s = {s, $sformatf("\n    next of range: %s%s", desc_text(ranges[i].next_word()),
                            ranges[i].optional ? " (may be dropped)" : "")};
      foreach (snacks[i])
        if (snacks[i].itt == itt)
          s = {s, $sformatf("\n    snack: %s%s", desc_text(snacks[i].word), snacks[i].optional ? " (may be dropped)" : "")};
      if (s == "")
        s = "\n    nothing expected for this itt";
      return s;
    endfunction

    function void note_latency(longint hdr_cycle, longint cycle);
      int l = int'(cycle - hdr_cycle);
      latency_samples++;
      if (l > max_latency)
        max_latency = l;
    endfunction

    // a word transferred on desc_data; returns 1 for a Data-Out descriptor
    function bit descriptor(bit [127:0] w, longint cycle);
      bit [31:0] itt = w[34:3];

      if (closed_allow.exists(itt)) begin
        if (closed_has_allow[itt] && closed_allow[itt] == w) begin
          closed_has_allow[itt] = 0;
          return !w[0];
        end
        fail($sformatf("cycle %0d: descriptor of a task after its completion was posted: %s", cycle, desc_text(w)));
        return 0;
      end

      if (w[0]) begin
        foreach (snacks[i])
          if (snacks[i].word == w) begin
            if (!snacks[i].optional)
              note_latency(snacks[i].hdr_cycle, cycle);
            snacks.delete(i);
            snacks_seen++;
            return 0;
          end
        fail($sformatf("cycle %0d: unexpected SNACK\n    actual: %s%s", cycle, desc_text(w), pending_text(itt)));
        return 0;
      end

      // Ranges of one task leave in the order of their R2Ts. A range of an
      // ended task may have been dropped, and a later one may then pass it.
      foreach (ranges[i])
        if (ranges[i].itt == itt) begin
          if (ranges[i].next_word() == w) begin
            if (ranges[i].index == 0 && !ranges[i].optional)
              note_latency(ranges[i].hdr_cycle, cycle);
            ranges[i].index++;
            if (ranges[i].index == ranges[i].count)
              ranges.delete(i);
            descriptors_seen++;
            return 1;
          end
          if (!ranges[i].optional)
            break;
        end
      fail($sformatf("cycle %0d: unexpected Data-Out descriptor\n    actual: %s%s", cycle, desc_text(w),
                     pending_text(itt)));
      return 0;
    endfunction

    // a completion transferred; held is the word left on desc_data at that edge
    function void completion(bit [63:0] w, longint cycle, bit held_valid, bit [127:0] held);
      cpl_t c;
      bit [31:0] itt;

      completions_seen++;
      if (!completions.exists(posted_seq)) begin
        fail($sformatf("cycle %0d: completion beyond the commands accepted\n    actual: %s", cycle, cpl_text(w)));
        return;
      end
      c = completions[posted_seq];
      if (!c.known) begin
        fail($sformatf("cycle %0d: completion for seq %0d posted before its task ended\n    actual: %s", cycle,
                       posted_seq, cpl_text(w)));
        return;
      end
      if (c.word != w)
        fail($sformatf("cycle %0d: completion mismatch\n    expected: %s\n    actual:   %s", cycle, cpl_text(c.word),
                       cpl_text(w)));
      completions.delete(posted_seq);
      posted_seq++;

      if (!c.ends_task)
        return;
      itt = c.word[31:0];
      closed_allow[itt] = held;
      closed_has_allow[itt] = held_valid && held[34:3] == itt;
      for (int i = ranges.size() - 1; i >= 0; i--)
        if (ranges[i].itt == itt)
          ranges.delete(i);
      for (int i = snacks.size() - 1; i >= 0; i--)
        if (snacks[i].itt == itt)
          snacks.delete(i);
    endfunction

    // header cycle of the oldest SNACK of one pipeline still to leave, or -1
    function longint oldest_snack(bit pipe);
      longint oldest = -1;
      foreach (snacks[i])
        if (snacks[i].itt[0] == pipe && !snacks[i].optional && (oldest < 0 || snacks[i].hdr_cycle < oldest))
          oldest = snacks[i].hdr_cycle;
      return oldest;
    endfunction

    // Data-Out work that must come, from R2Ts older than the latency bound
    function bit data_out_queued(longint cycle);
      foreach (ranges[i])
        if (!ranges[i].optional && cycle - ranges[i].hdr_cycle >= 10)
          return 1;
      return 0;
    endfunction

    function int mandatory_outputs();
      int n = 0;
      foreach (ranges[i])
        if (!ranges[i].optional)
          n += ranges[i].count - ranges[i].index;
      foreach (snacks[i])
        if (!snacks[i].optional)
          n++;
      return n;
    endfunction

    // completions that can be posted now: known, with every earlier one known
    function int known_completions_waiting();
      int n = 0;
      while (completions.exists(posted_seq + n) && completions[posted_seq + n].known)
        n++;
      return n;
    endfunction

    function bit outputs_done();
      return mandatory_outputs() == 0 && known_completions_waiting() == 0;
    endfunction

    function bit outputs_of_itt_done(bit [31:0] itt);
      foreach (ranges[i])
        if (ranges[i].itt == itt)
          return 0;
      foreach (snacks[i])
        if (snacks[i].itt == itt)
          return 0;
      return 1;
    endfunction

    function string missing_text(int limit = 4);
      string s = "";
      int n = 0;
      foreach (ranges[i])
        if (!ranges[i].optional) begin
          if (n < limit)
            s = {s, "\n    waiting: ", desc_text(ranges[i].next_word())};
          n++;
        end
      foreach (snacks[i])
        if (!snacks[i].optional) begin
          if (n < limit)
            s = {s, "\n    waiting: ", desc_text(snacks[i].word)};
          n++;
        end
      foreach (completions[q])
        if (completions[q].known) begin
          if (n < limit)
            s = {s, $sformatf("\n    waiting: seq %0d (next to post %0d) %s", q, posted_seq,
                              cpl_text(completions[q].word))};
          n++;
        end
      for (int t = 0; t < 256; t++)
        if (tasks[t].seq == posted_seq)
          s = {s, $sformatf("\n    head of the completion order: tag %0d active %0d itt_high %h op %0d base %0d next %0d held %0d exp %0d burst %0d",
                            t, tasks[t].active, tasks[t].itt_high, tasks[t].op, tasks[t].base, tasks[t].next, tasks[t].held,
                            tasks[t].held_exp, tasks[t].burst_open)};
      return s;
    endfunction

    function void report_missing();
      foreach (ranges[i])
        if (!ranges[i].optional)
          fail($sformatf("descriptor never sent: %s", desc_text(ranges[i].next_word())));
      foreach (snacks[i])
        if (!snacks[i].optional)
          fail($sformatf("SNACK never sent: %s", desc_text(snacks[i].word)));
      foreach (completions[s])
        if (completions[s].known)
          fail($sformatf("completion never posted: %s", cpl_text(completions[s].word)));
    endfunction
  endclass

endpackage
