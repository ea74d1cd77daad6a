package dseq_traffic;
  import dseq_ref_model::*;

  localparam int FREE = 0;
  localparam int LIVE = 1;
  localparam int ENDED = 2;

  // Paced traffic keeps a command and a header of one tag this many cycles
  // apart. Any distance is legal, but the workload and MBIST runs keep it,
  // because sign-off power reads their activity.
  localparam int TAG_SPACING = 32;

  // the host's and the target's view of one task
  class host_task;
    int state;
    bit [7:0] tag;
    bit [23:0] itt_high;
    bit [2:0] op;
    int session;
    int edtl;
    int unit;
    int pdus;
    int bursts_left;
    int burst_offset;
    int burst_length;
    bit cmd_presented;
    bit hdr_presented;
    bit resp_sent;
    bit r2t_pending;
    bit recovery_done;
    bit protocol_error;
    longint due;
    bit [127:0] pending[$];
    bit [127:0] late_header;
    bit late_valid;

    function bit [31:0] itt();
      return {itt_high, tag};
    endfunction
  endclass

  class traffic;
    dseq_model model;
    dseq_random rng;
    host_task tasks[256];
    bit [7:0] order[$];
    bit [23:0] itt_counter;

    // mix and knobs
    int pct_short = 50;
    int pct_read = 30;
    int read_pdus_max = 4;
    int write_pdus_max = 6;
    int loss_pct = 0;
    int recovery_pct = 0;
    int error_pct = 0;
    int abort_pct = 0;
    int late_pct = 0;
    int two_burst_pct = 0;
    int max_live = 40;
    int max_data_tasks = 56;
    int response_delay = 0;
    bit ordered = 0;
    bit fill = 0;
    bit commands_on = 1;
    int sessions[$];

    // slow head of the completion order
    bit hold_armed = 0;
    int hold_tag = -1;
    longint hold_until = 0;
    int hold_cycles = 30;
    longint hold_released = -1;

    int fillers_cmd;
    int fillers_hdr;
    int tasks_started;
    int next_rr[2];

    // close headers: a task's first header may follow its command from the
    // next cycle on, and an abort or a repeated command may follow a header at once
    bit close_headers = 0;
    int close_next_cycle_pct = 40;
    int close_delay_max = 40;

    // transfer cycles of each tag
    longint command_cycle[256];
    longint header_cycle[256];

    function new(dseq_model m, int unsigned seed);
      model = m;
      rng = new(seed);
      itt_counter = 24'h000100 + 24'(seed * 4096);
      for (int t = 0; t < 256; t++) begin
        tasks[t] = new;
        tasks[t].tag = t;
        tasks[t].state = FREE;
      end
      sessions.push_back(0);
      for (int t = 0; t < 256; t++) begin
        command_cycle[t] = -1000;
        header_cycle[t] = -1000;
      end
    endfunction

    function void reset();
      for (int t = 0; t < 256; t++) begin
        command_cycle[t] = -1000;
        header_cycle[t] = -1000;
        tasks[t].state = FREE;
        tasks[t].cmd_presented = 0;
        tasks[t].hdr_presented = 0;
        tasks[t].pending.delete();
        tasks[t].late_valid = 0;
      end
      order.delete();
      hold_armed = 0;
      hold_tag = -1;
    endfunction

    function int live_count(int parity);
      int n = 0;
      for (int t = parity; t < 256; t += 2)
        if (tasks[t].state != FREE)
          n++;
      return n;
    endfunction

    function string live_text(longint now, int limit = 6);
      string s = "";
      int n = 0;
      for (int t = 0; t < 256; t++) begin
        host_task h = tasks[t];
        if (h.state == FREE)
          continue;
        if (n++ < limit)
          s = {s, $sformatf("\n    tag %0d state %0d op %0d itt_high %h cmdp %b hdrp %b resp %b r2t %b pend %0d late %b due %0d pdus %0d last_cmd %0d last_hdr %0d",
                            t, h.state, h.op, h.itt_high, h.cmd_presented, h.hdr_presented, h.resp_sent, h.r2t_pending,
                            h.pending.size(), h.late_valid, h.due - now, h.pdus, command_cycle[t] - now,
                            header_cycle[t] - now)};
      end
      return s;
    endfunction

    function bit idle();
      for (int t = 0; t < 256; t++)
        if (tasks[t].state != FREE)
          return 0;
      return 1;
    endfunction

    function bit [23:0] new_itt_high();
      itt_counter++;
      if (itt_counter == FILLER_ITT_HIGH || itt_counter == 0)
        itt_counter = 1;
      return itt_counter;
    endfunction

    // tags come free once the last event of their task is far enough back
    function void retire(longint now);
      for (int t = 0; t < 256; t++) begin
        host_task h = tasks[t];
        if (h.state != ENDED || h.hdr_presented || h.cmd_presented || h.late_valid)
          continue;
        if (now - header_cycle[t] > TAG_SPACING + 2 && now - command_cycle[t] > TAG_SPACING + 2)
          h.state = FREE;
      end
    endfunction

    function bit [127:0] filler_command(int parity);
      bit [7:0] tag = 8'(rng.below(256));
      if (parity >= 0)
        tag[0] = parity[0];
      fillers_cmd++;
      return make_command(tag, FILLER_ITT_HIGH, OP_ABORT, 3'd0, 24'd0);
    endfunction

    function bit [127:0] filler_header(int parity);
      bit [127:0] w = make_response({24'h0, 8'(rng.below(256))}, 16'd0, 8'd0, 8'd0);
      w[1:0] = 2'd3;
      if (parity >= 0)
        w[4] = parity[0];
      fillers_hdr++;
      return w;
    endfunction

    function void start_task(host_task h, longint now);
      int s = sessions[rng.below(sessions.size())];
      int kind = rng.below(100);
      h.state = LIVE;
      h.itt_high = new_itt_high();
      h.session = s;
      h.cmd_presented = 1;
      h.hdr_presented = 0;
      h.resp_sent = 0;
      h.r2t_pending = 0;
      h.recovery_done = 0;
      h.protocol_error = 0;
      h.late_valid = 0;
      h.pending.delete();
      h.due = close_headers ? -1 : now + TAG_SPACING + 2 + response_delay;
      if (kind < pct_short) begin
        h.op = OP_NODATA;
        h.edtl = 0;
      end else if (kind < pct_short + pct_read) begin
        h.op = OP_READ;
        h.unit = 1 << model.ilog(s);
        h.pdus = rng.range(1, read_pdus_max);
        h.edtl = (h.pdus - 1) * h.unit + rng.range(1, h.unit);
        for (int k = 0; k < h.pdus; k++)
          h.pending.push_back(data_in_word(h, k));
      end else begin
        int bursts = rng.chance(two_burst_pct) ? 2 : 1;
        h.op = OP_WRITE;
        h.unit = 1 << model.tlog(s);
        h.pdus = rng.range(1, write_pdus_max);
        if (h.pdus * h.unit > model.max_burst(s))
          h.pdus = model.max_burst(s) / h.unit;
        if (h.pdus < 1)
          h.pdus = 1;
        h.edtl = bursts * ((h.pdus - 1) * h.unit + rng.range(1, h.unit));
        if (h.edtl / bursts > model.max_burst(s))
          h.edtl = bursts * model.max_burst(s);
        h.bursts_left = bursts;
        h.burst_offset = 0;
        h.burst_length = h.edtl / bursts;
        h.pending.push_back(make_r2t(h.itt(), rng.next(), 24'(h.burst_offset), 24'(h.burst_length), 1'b0));
      end
      if (hold_armed && h.op == OP_READ) begin
        hold_armed = 0;
        hold_tag = h.tag;
        hold_until = 0;
      end
      order.push_back(h.tag);
      tasks_started++;
    endfunction

    function bit [127:0] data_in_word(host_task h, int k);
      int len = h.edtl - k * h.unit;
      if (len > h.unit)
        len = h.unit;
      return make_data_in(h.itt(), 16'(k), 24'(k * h.unit), 24'(len));
    endfunction

    function bit data_task_room(int parity);
      int n = 0;
      for (int t = parity; t < 256; t += 2)
        if (tasks[t].state == LIVE && (tasks[t].op == OP_READ || tasks[t].op == OP_WRITE))
          n++;
      return n < max_data_tasks;
    endfunction

    // a word for the command stream; parity -1 takes any pipeline
    function bit [127:0] next_command(int parity, longint now, output bit valid);
      int candidates[$];
      int p;
      host_task h;

      valid = 0;
      retire(now);
      if (!commands_on)
        return 0;
      p = parity >= 0 ? parity : int'(rng.below(2));

      if (rng.chance(abort_pct)) begin
        for (int t = p; t < 256; t += 2)
          if (tasks[t].state == LIVE && !tasks[t].hdr_presented && !tasks[t].cmd_presented &&
              (close_headers || now - header_cycle[t] > TAG_SPACING + 2))
            candidates.push_back(t);
        if (candidates.size() > 0) begin
          h = tasks[candidates[rng.below(candidates.size())]];
          h.cmd_presented = 1;
          h.pending.delete();
          valid = 1;
          return make_command(h.tag, h.itt_high, OP_ABORT, 3'(h.session), 24'd0);
        end
      end

      if (rng.chance(error_pct))
        return error_command(p, now, valid);

      if (live_count(p) < max_live && data_task_room(p))
        for (int t = p; t < 256; t += 2)
          if (tasks[t].state == FREE)
            candidates.push_back(t);
      if (candidates.size() == 0) begin
        if (fill) begin
          valid = 1;
          return filler_command(parity);
        end
        return 0;
      end
      h = tasks[candidates[rng.below(candidates.size())]];
      start_task(h, now);
      valid = 1;
      return make_command(h.tag, h.itt_high, h.op, 3'(h.session), 24'(h.edtl));
    endfunction

    // commands that are refused, or that abort nothing
    function bit [127:0] error_command(int p, longint now, output bit valid);
      bit [7:0] tag = 8'(rng.below(128) * 2 + p);
      bit [127:0] w = make_command(tag, new_itt_high(), OP_NODATA, 3'(sessions[0]), 24'd0);
      valid = 0;
      if (tasks[tag].state == LIVE || tasks[tag].state == ENDED) begin
        // an abort with a stale itt_high misses whatever state the tag is in
        if (tasks[tag].cmd_presented)
          return 0;
        w[34:32] = OP_ABORT;
        w[31:8] = FILLER_ITT_HIGH;
        if (tasks[tag].state == LIVE && rng.chance(50) && (close_headers || now - header_cycle[tag] > TAG_SPACING + 2) &&
            !tasks[tag].hdr_presented && model.tasks[tag].active && model.tasks[tag].itt_high == tasks[tag].itt_high) begin
          // a second command on an active tag
          w[34:32] = OP_READ;
          w[31:8] = tasks[tag].itt_high;
          tasks[tag].cmd_presented = 1;
        end
        valid = 1;
        return w;
      end
      case (rng.below(5))
        0: w[34:32] = 3'(rng.range(3, 7));
        1: w[40 + rng.below(20)] = 1'b1;
        2: w[90 + rng.below(30)] = 1'b1;
        3: w[37:35] = 3'd7;
        default: begin
          w[34:32] = OP_ABORT;
          w[31:8] = FILLER_ITT_HIGH;
        end
      endcase
      // the tag stays free: a refused command makes nothing active
      if (w[34:32] != OP_ABORT)
        tasks[tag].cmd_presented = 1;
      valid = 1;
      return w;
    endfunction

    // Responses go in command order; a held head lets the ones behind it pass
    function bit response_allowed(host_task h, longint now);
      int i = 0;
      if (!ordered)
        return 1;
      while (i < order.size() && order[i] == hold_tag && hold_until != 0 && now < hold_until)
        i++;
      return i < order.size() && order[i] == h.tag;
    endfunction

    function bit response_ready(host_task h, longint now);
      if (h.resp_sent || h.pending.size() != 0 || h.r2t_pending)
        return 0;
      if (h.op == OP_WRITE && !model.outputs_of_itt_done(h.itt()))
        return 0;
      return 1;
    endfunction

    function bit [127:0] response_word(host_task h);
      int exp = h.op == OP_READ ? h.pdus : 0;
      return make_response(h.itt(), 16'(exp), 8'(rng.below(4) == 0 ? 8'h02 : 8'h00), 8'h00);
    endfunction

    function bit eligible(host_task h, longint now);
      if (h.state == FREE || h.hdr_presented || h.cmd_presented)
        return 0;
      if (!close_headers && now - command_cycle[h.tag] <= TAG_SPACING + 1)
        return 0;
      if (h.due < 0 || now < h.due)
        return 0;
      if (h.state == ENDED)
        return h.late_valid;
      return 1;
    endfunction

    // the target's next step for one task, or nothing
    function bit take_header(host_task h, longint now, output bit [127:0] w);
      w = 0;
      if (h.state == ENDED) begin
        w = h.late_header;
        h.late_valid = 0;
        return 1;
      end

      // follow-up work of a write once its descriptors are out
      if (h.op == OP_WRITE && h.pending.size() == 0 && !h.r2t_pending && !h.resp_sent &&
          model.outputs_of_itt_done(h.itt())) begin
        if (!h.recovery_done && rng.chance(recovery_pct)) begin
          int pdus = (h.burst_length + h.unit - 1) / h.unit;
          int first = rng.below(pdus);
          int offset = h.burst_offset + first * h.unit;
          int length = rng.range(1, h.burst_offset + h.burst_length - offset);
          h.recovery_done = rng.chance(50);
          h.pending.push_back(make_r2t(h.itt(), rng.next(), 24'(offset), 24'(length), 1'b1));
        end else if (h.bursts_left > 1) begin
          h.bursts_left--;
          h.burst_offset += h.burst_length;
          h.burst_length = h.edtl - h.burst_offset;
          h.recovery_done = 0;
          h.pending.push_back(make_r2t(h.itt(), rng.next(), 24'(h.burst_offset), 24'(h.burst_length), 1'b0));
        end
      end

      while (h.pending.size() > 0) begin
        w = h.pending.pop_front();
        if (w[1:0] == HDR_DATAIN && !h.resp_sent && rng.chance(loss_pct))
          continue;
        if (w[1:0] == HDR_R2T)
          h.r2t_pending = 1;
        return 1;
      end

      if (response_ready(h, now) && h.tag == hold_tag && hold_until == 0) begin
        if (order.size() > 0 && order[0] == h.tag)
          hold_until = now + hold_cycles;
        return 0;
      end
      if (response_ready(h, now) && response_allowed(h, now)) begin
        h.resp_sent = 1;
        w = response_word(h);
        foreach (order[i])
          if (order[i] == h.tag) begin
            order.delete(i);
            break;
          end
        if (h.tag == hold_tag) begin
          hold_tag = -1;
          hold_released = now;
        end
        return 1;
      end
      return 0;
    endfunction

    // the occasional wrong header in place of a good one
    function bit [127:0] corrupt(host_task h, bit [127:0] w);
      case (rng.below(6))
        0: w[1:0] = 2'd3;
        1: w[3] = 1'b1;
        2: w[116 + rng.below(12)] = 1'b1;
        3: w[35:12] = w[35:12] + 24'd1;
        4: if (w[1:0] == HDR_DATAIN) w[91:68] = w[91:68] + 24'd1;
           else if (w[1:0] == HDR_R2T) w[115:92] = 24'd0;
        default: begin
          // wrong direction ends the task with PROTOCOL
          if (h.op == OP_READ)
            w[1:0] = HDR_R2T;
          else if (h.op == OP_WRITE)
            w[1:0] = HDR_DATAIN;
          else
            w[1:0] = HDR_DATAIN;
          w[2] = 1'b0;
          w[67:52] = 0;
        end
      endcase
      return w;
    endfunction

    function bit [127:0] next_header(int parity, longint now, output bit valid);
      int p0 = parity >= 0 ? parity : int'(rng.below(2));
      valid = 0;
      for (int pass = 0; pass < (parity >= 0 ? 1 : 2); pass++) begin
        int p = pass == 0 ? p0 : 1 - p0;
        for (int k = 0; k < 128; k++) begin
          int t = ((next_rr[p] + k) % 128) * 2 + p;
          host_task h = tasks[t];
          bit [127:0] w;
          if (!eligible(h, now))
            continue;
          if (!take_header(h, now, w))
            continue;
          next_rr[p] = (next_rr[p] + k + 1) % 128;
          if (h.state == LIVE && rng.chance(error_pct)) begin
            // send the good header later
            h.pending.push_front(w);
            if (w[1:0] == HDR_R2T)
              h.r2t_pending = 0;
            if (w[1:0] == HDR_RESP)
              h.resp_sent = 0;
            w = corrupt(h, w);
            if (w[1:0] == HDR_RESP || w[1:0] == 2'd3 || w[3] || w[127:116] != 0 || w[35:12] != h.itt_high ||
                w[2]) begin
              // dropped without effect
            end else if ((w[1:0] == HDR_R2T && h.op != OP_WRITE) || (w[1:0] == HDR_DATAIN && h.op != OP_READ)) begin
              h.protocol_error = 1;
            end
          end
          h.hdr_presented = 1;
          valid = 1;
          return w;
        end
      end
      if (fill) begin
        valid = 1;
        return filler_header(parity);
      end
      return 0;
    endfunction

    // the stream driver reports every transfer

    function void command_sent(bit [127:0] w, longint now);
      bit [7:0] tag = w[7:0];
      if (w[31:8] == FILLER_ITT_HIGH)
        return;
      command_cycle[tag] = now;
      // the first header of a task waits for its command's transfer
      if (tasks[tag].cmd_presented && tasks[tag].state == LIVE && tasks[tag].due < 0)
        tasks[tag].due = now + (rng.chance(close_next_cycle_pct) ? 0 : rng.below(close_delay_max + 1));
      if (tasks[tag].cmd_presented) begin
        tasks[tag].cmd_presented = 0;
        if (tasks[tag].state == LIVE && w[34:32] == OP_ABORT)
          end_locally(tasks[tag]);
      end
    endfunction

    function void header_sent(bit [127:0] w, longint now);
      bit [7:0] tag = w[11:4];
      host_task h = tasks[tag];
      if (model.header_reserved_ok(w))
        header_cycle[tag] = now;
      if (!h.hdr_presented)
        return;
      h.hdr_presented = 0;
      if (w[1:0] == HDR_R2T && h.state == LIVE)
        h.due = now + 12;
      if (h.protocol_error) begin
        h.protocol_error = 0;
        end_locally(h);
      end
    endfunction

    // the task is over from the host's side; one late header may follow
    function void end_locally(host_task h);
      bit [127:0] late = 0;
      bit have = 0;
      foreach (order[i])
        if (order[i] == h.tag) begin
          order.delete(i);
          break;
        end
      if (h.tag == hold_tag)
        hold_tag = -1;
      if (h.pending.size() > 0) begin
        late = h.pending[0];
        have = 1;
      end else if (h.op == OP_READ && h.pdus > 0) begin
        late = data_in_word(h, 0);
        have = 1;
      end
      h.pending.delete();
      h.r2t_pending = 0;
      h.state = ENDED;
      h.late_valid = have && rng.chance(late_pct);
      h.late_header = late;
    endfunction

    function void descriptor_seen(bit [127:0] w, longint now);
      bit [7:0] tag = w[10:3];
      host_task h = tasks[tag];
      if (h.state != LIVE || w[34:11] != h.itt_high)
        return;
      if (!w[0]) begin
        if (w[1])
          h.r2t_pending = 0;
        return;
      end
      // the target resends every PDU that the SNACK asks for
      for (int k = 0; k < int'(w[98:83]); k++) begin
        int sn = int'(w[82:67]) + k;
        if (sn < h.pdus)
          h.pending.push_back(data_in_word(h, sn));
      end
    endfunction

    function void completion_seen(bit [63:0] w, longint now);
      bit [7:0] tag = w[7:0];
      host_task h = tasks[tag];
      if (h.state != LIVE || w[31:8] != h.itt_high || h.cmd_presented)
        return;
      end_locally(h);
    endfunction
  endclass

endpackage
