`timescale 1ps/1ps

module top_tb;

  parameter int ENGINES = 4;

  localparam logic [65:0] ABORT_WORD = {2'b11, 1'b1, 63'd0};
  localparam logic [3:0]  BUILT      = 4'((1 << ENGINES) - 1);

  // clocks and ports
  int core_half_ps = 357;
  int out_half_ps  = 500;
  int out_phase_ps = 123;

  logic        core_clk = 1'b0;
  logic        out_clk  = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        out_rst_n  = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = 64'd0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  bse #(.ENGINES(ENGINES)) dut (.*);

  initial forever #(core_half_ps) core_clk = ~core_clk;
  initial begin
    #(out_phase_ps);
    forever #(out_half_ps) out_clk = ~out_clk;
  end

  // test state
  string test_name;
  int    errors = 0;
  int    seed = 1;
  int    ready_percent = 70;
  int    gap_percent = 20;
  int    reset_ps = 4000;
  longint core_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors > 20) begin
      $display("BENCH FAIL (too many errors)");
      $fatal(1, "too many errors");
    end
  endtask

  // input packets, flattened: beats, and per packet its kind, block fields and bytes
  localparam int KIND_BLOCK  = 0;
  localparam int KIND_CONFIG = 1;

  logic [65:0] in_beat [$];
  int          pkt_first_beat [$];
  int          pkt_beats [$];
  int          pkt_kind [$];
  int          pkt_length [$];
  logic [31:0] pkt_crc [$];
  logic [14:0] pkt_origin [$];
  logic [1:0]  pkt_tag [$];
  logic        pkt_flag_len [$];
  logic [63:0] pkt_config [$];
  int          pkt_first_byte [$];
  logic [7:0]  pkt_byte [$];

  // expected output packets, flattened
  logic [65:0] exp_word [$];
  int          exp_first [$];
  int          exp_words [$];
  longint      exp_time [$];
  logic [3:0]  model_enables;
  logic [5:0]  model_stream;

  // block start monitor
  int          start_length_q [$];
  logic [3:0]  start_enables_q [$];
  longint      last_start_cycle = -1;
  int          last_start_length = 0;
  longint      start_gap [$];

  // checker
  logic [65:0] got [$];
  int          exp_pointer = 0;
  longint      last_reset_time = -1;
  longint      last_core_reset_time = -1;
  longint      last_out_reset_time = -1;
  int          credit_core = 0;
  int          credit_out = 0;
  int          abort_required = 0;
  int          aborts_seen = 0;
  int          packets_seen = 0;
  int          words_seen = 0;
  int          skipped = 0;

  // packet builders
  function automatic void add_block(input int length, input int beats_sent, input bit tlast_on_last,
                                    input int extra_beats, input logic [14:0] origin, input int fill);
    int first_beat;
    int first_byte;
    logic [31:0] crc;
    logic [1:0] tag;
    logic [63:0] header;
    logic [63:0] data;
    int data_beats;
    int total;
    crc = $urandom;
    tag = 2'($urandom);
    first_beat = in_beat.size();
    first_byte = pkt_byte.size();
    data_beats = (length + 7) / 8;
    header = {tag, 15'(length - 1), origin, crc};
    total = beats_sent + extra_beats;
    in_beat.push_back({1'b0, total == 0, header});
    for (int beat = 0; beat < total; beat++) begin
      for (int k = 0; k < 8; k++) begin
        case (fill)
          0: data[8*k +: 8] = 8'($urandom);
          1: data[8*k +: 8] = 8'(beat * 8 + k);
          default: data[8*k +: 8] = 8'hA5;
        endcase
      end
      in_beat.push_back({1'b0, beat == total - 1 && (tlast_on_last || beat >= data_beats), data});
      if (beat < beats_sent) begin
        for (int k = 0; k < 8; k++) begin
          if (beat * 8 + k < length) begin
            pkt_byte.push_back(data[8*k +: 8]);
          end
        end
      end
    end
    while (pkt_byte.size() < first_byte + length) begin
      pkt_byte.push_back(8'h00);
    end
    pkt_first_beat.push_back(first_beat);
    pkt_beats.push_back(total + 1);
    pkt_kind.push_back(KIND_BLOCK);
    pkt_length.push_back(length);
    pkt_crc.push_back(crc);
    pkt_origin.push_back(origin);
    pkt_tag.push_back(tag);
    pkt_flag_len.push_back(beats_sent != data_beats || !tlast_on_last);
    pkt_config.push_back(64'd0);
    pkt_first_byte.push_back(first_byte);
  endfunction

  function automatic void add_good_block(input int length);
    add_block(length, (length + 7) / 8, 1'b1, 0, 15'($urandom % length), 0);
  endfunction

  function automatic void add_config(input logic [63:0] value, input bit tlast);
    pkt_first_beat.push_back(in_beat.size());
    in_beat.push_back({1'b1, tlast, value});
    pkt_beats.push_back(1);
    pkt_kind.push_back(KIND_CONFIG);
    pkt_length.push_back(0);
    pkt_crc.push_back(32'd0);
    pkt_origin.push_back(15'd0);
    pkt_tag.push_back(2'd0);
    pkt_flag_len.push_back(1'b0);
    pkt_config.push_back(value);
    pkt_first_byte.push_back(pkt_byte.size());
  endfunction

  // expected packet of one accepted input packet (engine stand-in: bytes packed, then status)
  bit verbose = 1'b0;

  task automatic on_accept(input int packet);
    int first;
    logic [63:0] word;
    logic [3:0] enables;
    if (verbose) begin
      $display("%0t accept packet %0d kind %0d length %0d", $time, packet, pkt_kind[packet], pkt_length[packet]);
    end
    first = exp_word.size();
    if (pkt_kind[packet] == KIND_CONFIG) begin
      enables = pkt_config[packet][3:0] & BUILT;
      if (enables == 4'd0) begin
        exp_word.push_back({2'b11, 1'b0, 1'b1, 4'd0, model_stream, 52'd0});
      end else begin
        model_enables = enables;
        model_stream  = pkt_config[packet][13:8];
        return;
      end
    end else begin
      for (int w = 0; w < (pkt_length[packet] + 7) / 8; w++) begin
        for (int k = 0; k < 8; k++) begin
          word[8*k +: 8] = 8 * w + k < pkt_length[packet] ? pkt_byte[pkt_first_byte[packet] + 8 * w + k] : 8'h00;
        end
        exp_word.push_back({2'b00, word});
      end
      exp_word.push_back({2'b11, 1'b0, 1'b0, int'(pkt_origin[packet]) >= pkt_length[packet],
                          pkt_flag_len[packet], pkt_tag[packet], model_stream,
                          20'(pkt_length[packet] * 8), pkt_crc[packet]});
      start_length_q.push_back(pkt_length[packet]);
      start_enables_q.push_back(model_enables);
    end
    exp_first.push_back(first);
    exp_words.push_back(exp_word.size() - first);
    exp_time.push_back($time);
  endtask

  // input driver
  int     drive_packet = 0;
  int     drive_beat = 0;
  bit     driver_enable = 1'b1;

  // a reset pulse may fall between two edges, so both sides latch its falling edge
  bit     core_reset_pulse = 1'b0;
  bit     out_reset_pulse = 1'b0;

  always @(negedge core_rst_n) core_reset_pulse = 1'b1;
  always @(negedge out_rst_n) out_reset_pulse = 1'b1;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      if (drive_beat == 0) begin
        on_accept(drive_packet);
      end
      drive_beat = drive_beat + 1;
      if (drive_beat == pkt_beats[drive_packet]) begin
        drive_packet = drive_packet + 1;
        drive_beat = 0;
      end
    end
    // the front end shares the core reset and drops a packet cut by it
    if ((!core_rst_n || core_reset_pulse) && drive_beat != 0) begin
      drive_packet = drive_packet + 1;
      drive_beat = 0;
    end
    core_reset_pulse = !core_rst_n;
    if (drive_packet < pkt_beats.size() && driver_enable
        && ((s_axis_tvalid && !s_axis_tready) || !core_rst_n || int'($urandom % 100) >= gap_percent)) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= in_beat[pkt_first_beat[drive_packet] + drive_beat];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // block starts: lowest idle enabled engine, pacing
  always @(posedge core_clk) begin
    if (!dut.core_logic_rst_n) begin
      start_length_q.delete();
      start_enables_q.delete();
      last_start_cycle = -1;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (dut.start_valid[engine] && dut.start_ready[engine]) begin
          if (start_length_q.size() == 0) begin
            fail("block start with no accepted header");
          end else begin
            logic [3:0] candidates;
            candidates = start_enables_q[0] & 4'(dut.engine_idle & dut.start_ready);
            if ((candidates & (~candidates + 4'd1)) != 4'(1 << engine)) begin
              fail($sformatf("start on engine %0d, enables %b idle %b", engine, start_enables_q[0], dut.engine_idle));
            end
            if (int'(dut.start_length) != start_length_q[0]) begin
              fail($sformatf("start length %0d, expected %0d", dut.start_length, start_length_q[0]));
            end
            if (last_start_cycle >= 0) begin
              start_gap.push_back(core_cycle - last_start_cycle);
              if (core_cycle - last_start_cycle < longint'(last_start_length + 3700)) begin
                fail($sformatf("start %0d cycles after one of %0d bytes", core_cycle - last_start_cycle, last_start_length));
              end
            end
            if (verbose) begin
              $display("%0t start engine %0d length %0d", $time, engine, start_length_q[0]);
            end
            last_start_cycle = core_cycle;
            last_start_length = start_length_q[0];
            void'(start_length_q.pop_front());
            void'(start_enables_q.pop_front());
          end
        end
      end
    end
  end

  // output checker
  function automatic longint loss_window_ps();
    return 20 * longint'(core_half_ps > out_half_ps ? core_half_ps : out_half_ps);
  endfunction

  // a core reset loses what was accepted before it, an output reset what reached the fifo before the
  // write side saw it, which takes a few cycles of each clock
  function automatic bit skippable(input int packet);
    return (last_core_reset_time >= 0 && exp_time[packet] <= last_core_reset_time)
           || (last_out_reset_time >= 0 && exp_time[packet] < last_out_reset_time + loss_window_ps());
  endfunction

  function automatic bit prefix_equal(input int packet, input int count);
    if (count > exp_words[packet]) begin
      return 1'b0;
    end
    for (int w = 0; w < count; w++) begin
      if (got[w] !== exp_word[exp_first[packet] + w]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_packet();
    int count;
    int found;
    count = got.size();
    packets_seen++;
    if (verbose) begin
      $display("%0t output packet of %0d words, last %h", $time, count, got[count - 1]);
    end
    if (got[count - 1] === ABORT_WORD) begin
      aborts_seen++;
      if (count == 1) begin
        if (credit_out == 0) begin
          fail("abort with no packet open and no output reset");
        end else begin
          credit_out--;
        end
      end else if (credit_core + credit_out == 0) begin
        fail("abort with no reset");
      end else begin
        if (credit_core > 0) begin
          credit_core--;
        end else begin
          credit_out--;
        end
        found = -1;
        for (int packet = exp_pointer; packet < exp_words.size(); packet++) begin
          if (prefix_equal(packet, count - 1) && count - 1 < exp_words[packet]) begin
            found = packet;
            break;
          end
          if (!skippable(packet)) begin
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("aborted packet of %0d words is no prefix of an expected packet (at %0d)", count - 1, exp_pointer));
        end else begin
          skipped += found - exp_pointer;
          exp_pointer = found + 1;
        end
      end
      if (abort_required > 0) begin
        abort_required--;
      end
    end else begin
      found = -1;
      for (int packet = exp_pointer; packet < exp_words.size(); packet++) begin
        if (count == exp_words[packet] && prefix_equal(packet, count)) begin
          found = packet;
          break;
        end
        if (!skippable(packet)) begin
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("packet of %0d words does not match expected packet %0d (of %0d), first word %h expected %h",
                       count, exp_pointer, exp_words.size(), got[0],
                       exp_pointer < exp_words.size() ? exp_word[exp_first[exp_pointer]] : 66'd0));
        for (int w = 0; w < count && w < 4; w++) begin
          $display("   got[%0d] = %h", w, got[w]);
        end
      end else begin
        // a packet accepted after the last reset closes the window for that reset's abort
        if (exp_time[found] > last_reset_time + loss_window_ps()) begin
          if (abort_required > 0) begin
            fail("packet after an output reset that lost words, with no abort");
            abort_required = 0;
          end
          credit_core = 0;
          credit_out  = 0;
        end
        skipped += found - exp_pointer;
        exp_pointer = found + 1;
      end
    end
    got.delete();
  endtask

  logic        held_valid = 1'b0;
  logic [65:0] held_word;
  logic        out_reset_seen = 1'b0;
  bit          manual_ready = 1'b0;

  always @(posedge out_clk) begin
    // an offered beat stays until taken, unless the output reset removes it
    if (held_valid && out_rst_n && !out_reset_seen && !out_reset_pulse) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid dropped before the beat was taken");
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_word) begin
        fail("m_axis beat changed before it was taken");
      end
    end
    out_reset_seen = !out_rst_n;
    out_reset_pulse = !out_rst_n;
    if (m_axis_tvalid && m_axis_tready) begin
      got.push_back({m_axis_tuser, m_axis_tlast, m_axis_tdata});
      words_seen++;
      if (m_axis_tlast) begin
        check_packet();
      end
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_word  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (m_axis_tvalid === 1'bx || (m_axis_tvalid && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tuser)))) begin
      fail("unknown on m_axis control");
    end
    if (!manual_ready) begin
      m_axis_tready <= int'($urandom % 100) < ready_percent;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && $isunknown(s_axis_tready)) begin
      fail("unknown on s_axis_tready");
    end
  end

  // no transfer on a port while the logic behind it is in reset
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready && (!core_rst_n || !dut.u_dispatch.rst_n)) begin
      fail("s_axis transfer during core reset");
    end
  end

  always @(posedge out_clk) begin
    if (m_axis_tvalid && m_axis_tready && (!out_rst_n || !dut.u_fifo.read_rst_n)) begin
      fail("m_axis transfer during output reset");
    end
  end

  // resets
  task automatic reset_core(input int length_ps);
    model_enables   = BUILT;
    model_stream    = 6'd0;
    last_reset_time = $time;
    last_core_reset_time = $time;
    credit_core++;
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  function automatic bit core_idle();
    return dut.engine_idle == '1 && dut.u_dispatch.order_count == 0 && dut.u_dispatch.state == 0
           && !dut.u_dispatch.slice_valid && !s_axis_tvalid && dut.u_arbiter.state == 0;
  endfunction

  task automatic reset_out(input int length_ps);
    last_reset_time = $time;
    last_out_reset_time = $time;
    // words in the fifo or a half-written packet must end in an abort, an idle block sends none
    if (dut.u_fifo.write_gray != dut.u_fifo.delivered_gray || dut.u_arbiter.packet_started) begin
      abort_required++;
      credit_out++;
    end else if (!core_idle()) begin
      credit_out++;
    end
    out_rst_n = 1'b0;
    #(length_ps);
    out_rst_n = 1'b1;
  endtask

  task automatic reset_both(input int length_ps);
    model_enables   = BUILT;
    model_stream    = 6'd0;
    last_reset_time = $time;
    last_core_reset_time = $time;
    last_out_reset_time = $time;
    // with both resets the receiver restarts too and forgets a partial packet
    got.delete();
    core_rst_n = 1'b0;
    out_rst_n  = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
    out_rst_n  = 1'b1;
  endtask

  // end of a test: every packet out, nothing left over
  task automatic finish_traffic(input longint limit_ps);
    longint start;
    start = $time;
    limit_ps = limit_ps * longint'(core_half_ps > out_half_ps ? core_half_ps : out_half_ps) / 357;
    while ((drive_packet < pkt_beats.size() || exp_pointer < exp_words.size()) && $time - start < limit_ps) begin
      #10000;
      while (exp_pointer < exp_words.size() && skippable(exp_pointer) && drive_packet >= pkt_beats.size()
             && dut.engine_idle == '1 && !m_axis_tvalid && dut.u_dispatch.order_count == 0
             && dut.u_dispatch.state == 0 && !dut.u_dispatch.slice_valid && !dut.u_dispatch.skid_valid
             && dut.u_arbiter.state == 0 && dut.u_fifo.write_gray == dut.u_fifo.delivered_gray) begin
        if (verbose) begin
          $display("%0t skip expected packet %0d as lost", $time, exp_pointer);
        end
        exp_pointer++;
        skipped++;
      end
    end
    if (drive_packet < pkt_beats.size()) begin
      fail($sformatf("input stalled at packet %0d of %0d", drive_packet, pkt_beats.size()));
    end
    if (exp_pointer < exp_words.size()) begin
      fail($sformatf("output stalled at packet %0d of %0d", exp_pointer, exp_words.size()));
    end
    if (got.size() != 0) begin
      fail($sformatf("%0d words of an unfinished packet", got.size()));
    end
    if (abort_required != 0) begin
      fail("an output reset lost words and no abort followed");
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_out(input int cycles);
    repeat (cycles) @(posedge out_clk);
  endtask

  task automatic wait_streaming();
    // an out_clk edge where a beat is offered and taken
    do begin
      @(posedge out_clk);
    end while (!(m_axis_tvalid && m_axis_tready));
  endtask

  task automatic wait_input_transfer();
    do begin
      @(posedge core_clk);
    end while (!(s_axis_tvalid && s_axis_tready));
  endtask

  // tests
  task automatic test_sizes();
    int sizes [5] = '{1, 7, 8, 9, 32768};
    foreach (sizes[i]) begin
      add_good_block(sizes[i]);
    end
    // length errors and origin errors
    add_block(20, 1, 1'b1, 0, 15'd3, 1);
    add_block(20, 3, 1'b0, 2, 15'd3, 1);
    add_block(16, 2, 1'b0, 1, 15'd3, 1);
    add_block(12, 0, 1'b1, 0, 15'd0, 1);
    add_block(1, 0, 1'b1, 0, 15'd0, 1);
    add_block(33, 5, 1'b1, 0, 15'd33, 0);
    add_block(33, 5, 1'b1, 0, 15'd32, 0);
    add_block(32768, 4096, 1'b1, 0, 15'd32767, 2);
    add_block(300, 38, 1'b0, 4, 15'd0, 0);
    for (int i = 0; i < 40; i++) begin
      add_good_block(1 + int'($urandom % 700));
    end
    finish_traffic(2_000_000_000);
  endtask

  task automatic test_config();
    add_good_block(40);
    add_config(64'h0000_0000_0000_2A02, 1'b1);
    add_good_block(41);
    add_good_block(42);
    add_config(64'h0000_0000_0000_0500, 1'b1);
    add_good_block(43);
    add_config(64'hFFFF_FFFF_FFFF_35F0 & ~64'h0F, 1'b0);
    add_good_block(44);
    add_config(64'h0000_0000_0000_0F0C, 1'b1);
    add_good_block(45);
    add_good_block(46);
    add_config(64'h0000_0000_0000_3F00, 1'b1);
    add_good_block(47);
    add_config(64'h0000_0000_0000_110F, 1'b1);
    for (int i = 0; i < 12; i++) begin
      add_good_block(1 + int'($urandom % 200));
      if (i % 3 == 0) begin
        add_config({$urandom, $urandom} & ~64'hF | 64'($urandom % 16), 1'b1);
      end
    end
    finish_traffic(2_000_000_000);
  endtask

  task automatic test_order();
    add_good_block(20000);
    for (int i = 0; i < 10; i++) begin
      add_good_block(1 + i * 3);
    end
    add_good_block(9000);
    add_config(64'h0, 1'b1);
    add_good_block(5);
    add_good_block(3000);
    add_good_block(1);
    finish_traffic(2_000_000_000);
  endtask

  task automatic test_queue();
    ready_percent = 0;
    for (int i = 0; i < 30; i++) begin
      add_config(64'h0000_0000_0000_0000 | 64'(i << 8), 1'b1);
    end
    add_good_block(3);
    wait_core(400);
    if (s_axis_tready) begin
      fail("input still ready with the output stopped and the order queue full");
    end
    if (dut.u_dispatch.order_count != 4'd8) begin
      fail($sformatf("order queue holds %0d entries", dut.u_dispatch.order_count));
    end
    ready_percent = 60;
    finish_traffic(2_000_000_000);
  endtask

  task automatic test_pacing();
    int lengths [6] = '{1000, 1000, 1, 1, 2500, 7};
    gap_percent = 0;
    foreach (lengths[i]) begin
      add_good_block(lengths[i]);
    end
    finish_traffic(2_000_000_000);
    if (start_gap.size() != 5) begin
      fail($sformatf("%0d start gaps recorded", start_gap.size()));
    end
    for (int i = 0; i < start_gap.size() && i < 5; i++) begin
      // the next block starts two cycles after pacing allows it: the decision to take its header is
      // registered, and the header then passes the input slice
      if (start_gap[i] != longint'(lengths[i] + 3702)) begin
        fail($sformatf("start gap %0d is %0d cycles, expected %0d", i, start_gap[i], lengths[i] + 3702));
      end
    end
  endtask

  task automatic random_traffic(input int packets, input int max_length);
    for (int i = 0; i < packets; i++) begin
      int choice;
      choice = int'($urandom % 100);
      if (choice < 4) begin
        add_config(64'($urandom % 16) | 64'(($urandom % 64) << 8), 1'b1);
      end else if (choice < 8) begin
        add_block(1 + int'($urandom % max_length), int'($urandom % 4), 1'b1, 0, 15'd0, 0);
      end else begin
        add_good_block(1 + int'($urandom % max_length));
      end
    end
  endtask

  task automatic test_resets(input int kind);
    random_traffic(160, 600);
    wait_core(3000);
    for (int event_index = 0; event_index < 8; event_index++) begin
      wait_streaming();
      wait_out(int'($urandom % 7));
      #(int'($urandom % (2 * out_half_ps)));
      case (kind)
        0: reset_core(reset_ps);
        1: reset_out(reset_ps);
        default: reset_both(reset_ps);
      endcase
      wait_core(2000 + int'($urandom % 3000));
    end
    finish_traffic(4_000_000_000);
  endtask

  // resets at offsets within a cycle of the other clock while a transfer is on
  task automatic test_offsets();
    ready_percent = 100;
    random_traffic(40, 300);
    for (int i = 0; i < 30; i++) begin
      add_good_block(2000 + int'($urandom % 2000));
    end
    for (int offset = 0; offset < 2 * out_half_ps; offset += out_half_ps / 5) begin
      wait_streaming();
      #(offset);
      if (!(m_axis_tvalid && m_axis_tready)) begin
        $display("%0t note: offset %0d ps, beat no longer offered", $time, offset);
      end
      reset_core(reset_ps);
      wait_core(1500);
    end
    for (int offset = 0; offset < 2 * out_half_ps; offset += out_half_ps / 5) begin
      wait_streaming();
      #(offset);
      reset_out(reset_ps);
      wait_core(1500);
    end
    for (int offset = 0; offset < 2 * core_half_ps; offset += core_half_ps / 4) begin
      wait_input_transfer();
      #(offset);
      reset_core(reset_ps);
      wait_core(1500);
    end
    for (int offset = 0; offset < 2 * core_half_ps; offset += core_half_ps / 4) begin
      wait_input_transfer();
      #(offset);
      reset_out(reset_ps);
      wait_core(1500);
    end
    for (int offset = 0; offset < 2 * out_half_ps; offset += out_half_ps / 2) begin
      wait_streaming();
      #(offset);
      reset_both(reset_ps);
      wait_core(1500);
    end
    finish_traffic(4_000_000_000);
  endtask

  // first access after each reset, with tvalid and tready already high
  task automatic test_first_access();
    ready_percent = 100;
    for (int round = 0; round < 3; round++) begin
      add_good_block(8);
      add_good_block(9);
      finish_traffic(400_000_000);
      case (round)
        0: reset_core(reset_ps);
        1: reset_out(reset_ps);
        default: reset_both(reset_ps);
      endcase
      // the packet driven through the reset must go through exactly once
      add_good_block(17);
      add_good_block(1);
      finish_traffic(400_000_000);
    end
  endtask

  // output reset cases: a status word on offer and lost, an idle reset, a long reset with input going on
  task automatic test_out_cases();
    gap_percent = 0;
    for (int round = 0; round < 4; round++) begin
      int aborts_before;
      manual_ready = 1'b1;
      m_axis_tready = 1'b0;
      add_good_block(8 + 16 * round);
      // take the data words one at a time and stop with the status word on offer and nothing behind it
      forever begin
        @(negedge out_clk);
        if (m_axis_tvalid && m_axis_tuser && dut.u_arbiter.state == 0 && dut.u_dispatch.order_count == 0) begin
          break;
        end
        m_axis_tready = m_axis_tvalid && !m_axis_tuser;
      end
      // the reset withdraws the beat before the edge, so the status word is lost and an abort must follow
      aborts_before = aborts_seen;
      m_axis_tready = 1'b1;
      #(out_half_ps / 10 + round * out_half_ps / 5);
      reset_out(reset_ps);
      manual_ready = 1'b0;
      ready_percent = 100;
      add_good_block(5);
      finish_traffic(200_000_000);
      if (aborts_seen != aborts_before + 1) begin
        fail($sformatf("%0d aborts after a lost status word", aborts_seen - aborts_before));
      end
      // idle now, so another output reset must send nothing
      wait_core(100);
      reset_out(reset_ps);
      add_good_block(3);
      finish_traffic(200_000_000);
      wait_core(300);
      if (aborts_seen != aborts_before + 1) begin
        fail("abort after an output reset while idle");
      end
    end

    // a long output reset, alone and after both: the input and the engines go on meanwhile
    for (int round = 0; round < 2; round++) begin
      int accepted;
      ready_percent = 70;
      if (round == 0) begin
        out_rst_n = 1'b0;
        last_out_reset_time = $time;
        last_reset_time = $time;
      end else begin
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        last_core_reset_time = $time;
        last_out_reset_time = $time;
        last_reset_time = $time;
        model_enables = BUILT;
        model_stream = 6'd0;
        #(reset_ps);
        core_rst_n = 1'b1;
      end
      accepted = exp_words.size();
      add_good_block(6);
      add_good_block(7);
      add_config(64'h0, 1'b1);
      wait_core(9000);
      if (exp_words.size() != accepted + 3) begin
        fail($sformatf("input held while only the output side is in reset (%0d of 3 accepted)",
                       exp_words.size() - accepted));
      end
      out_rst_n = 1'b1;
      finish_traffic(200_000_000);
    end
  endtask

  initial begin
    int watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sizes";
    end
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("reset_ps=%d", reset_ps));
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    void'($value$plusargs("out_half_ps=%d", out_half_ps));
    void'($value$plusargs("out_phase_ps=%d", out_phase_ps));
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 20000;
    end
    void'($urandom(seed));
    model_enables = BUILT;
    model_stream  = 6'd0;
    fork
      begin
        #(longint'(watchdog_us) * 1000000);
        $display("BENCH FAIL (watchdog)");
        $fatal(1, "watchdog");
      end
    join_none

    // power-up: both resets at their minimum length, first access right after; the falling edge at 1 ps
    // lets the asynchronous clear act on a pulse that ends before the first clock edge
    #1;
    core_rst_n = 1'b0;
    out_rst_n  = 1'b0;
    #(reset_ps);
    core_rst_n = 1'b1;
    #(int'($urandom % (3 * out_half_ps)));
    out_rst_n = 1'b1;

    case (test_name)
      "sizes":       test_sizes();
      "config":      test_config();
      "order":       test_order();
      "queue":       test_queue();
      "pacing":      test_pacing();
      "reset_core":  test_resets(0);
      "reset_out":   test_resets(1);
      "reset_both":  test_resets(2);
      "offsets":     test_offsets();
      "first":       test_first_access();
      "out_cases":   test_out_cases();
      default:       fail({"unknown test ", test_name});
    endcase

    $display("%0t %s: %0d packets, %0d words, %0d aborts, %0d skipped, %0d expected, %0d errors",
             $time, test_name, packets_seen, words_seen, aborts_seen, skipped, exp_words.size(), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
