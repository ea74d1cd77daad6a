`timescale 1ns / 1ps

module capture_tb;

  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          tck = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  logic          cmd_valid = 1'b0;
  logic [127:0]  cmd_data = '0;
  logic          hdr_valid = 1'b0;
  logic [127:0]  hdr_data = '0;
  logic          desc_ready = 1'b0;
  logic          cpl_ready = 1'b0;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;
  logic          tms = 1'b0;
  logic          tdi = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ring_rst_n = 1'b1;
  logic          trst_n = 1'b1;

  lichen_dseq dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .tck            (tck),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .trst_n         (trst_n),
    .scan_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (),
    .desc_valid     (),
    .desc_data      (),
    .desc_ready     (desc_ready),
    .cpl_valid      (),
    .cpl_data       (),
    .cpl_ready      (cpl_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            ()
  );

  `include "capture_macros.svh"

  int response;
  int period;

  task automatic strobe();
    #3;
    $fdisplay(response, "strobe %0d %b", period, scan_out);
    #2;
    period++;
  endtask

  // all three clocks, with the next bit of every chain
  task automatic shift(logic [15:0] bits);
    {core_clk, ring_clk, tck} = 3'b111;
    #2;
    scan_in = bits;
    #3;
    {core_clk, ring_clk, tck} = 3'b000;
    strobe();
  endtask

  // scan_en low while one clock gives one pulse
  task automatic capture(int clock, int pattern);
    scan_en = 1'b0;
    #1;
    record_macros(response, pattern, "pre");
    #1;
    case (clock)
      0: core_clk = 1'b1;
      1: ring_clk = 1'b1;
      2: tck = 1'b1;
      default: $fatal(1, "no clock %0d", clock);
    endcase
    #2;
    record_macros(response, pattern, "post");
    #2;
    {core_clk, ring_clk, tck} = 3'b000;
    #2;
    $fdisplay(response, "strobe %0d %b", period, scan_out);
    #1;
    scan_en = 1'b1;
    #1;
    period++;
  endtask

  initial begin
    string stimulus_path;
    string response_path;
    int    stimulus;
    string command;
    logic [15:0] bits;
    int    clock;
    int    pattern;
    int    captures;

    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "no +stimulus=FILE");
    if (!$value$plusargs("response=%s", response_path))
      $fatal(1, "no +response=FILE");
    stimulus = $fopen(stimulus_path, "r");
    if (stimulus == 0)
      $fatal(1, "cannot open %s", stimulus_path);
    response = $fopen(response_path, "w");
    if (response == 0)
      $fatal(1, "cannot open %s", response_path);

    fill_macros();
    period = 0;
    captures = 0;
    #10;

    forever begin
      if ($fscanf(stimulus, "%s", command) != 1)
        $fatal(1, "stimulus ends without its end line after period %0d", period);
      if (command == "end")
        break;
      case (command)
        "inputs":
          if ($fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h", cmd_valid, cmd_data, hdr_valid, hdr_data,
                      desc_ready, cpl_ready, ring_in_valid, ring_in_data, tms, tdi, core_rst_n, ring_rst_n,
                      trst_n) != 13)
            $fatal(1, "unreadable inputs line before period %0d", period);
        "shift": begin
          if ($fscanf(stimulus, "%h", bits) != 1)
            $fatal(1, "unreadable shift line in period %0d", period);
          shift(bits);
        end
        "capture": begin
          if ($fscanf(stimulus, "%d %d", clock, pattern) != 2)
            $fatal(1, "unreadable capture line in period %0d", period);
          capture(clock, pattern);
          captures++;
        end
        default:
          $fatal(1, "unknown stimulus command %s in period %0d", command, period);
      endcase
    end

    $fdisplay(response, "end %0d", period);
    $fclose(response);
    $display("capture simulation: %0d periods, %0d captures", period, captures);
    $finish;
  end

endmodule
