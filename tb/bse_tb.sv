`timescale 1ns/1ps

// engine count of the build: two for bse, four for bse_quad
`ifndef BSE_ENGINES
`define BSE_ENGINES 2
`endif
`define BSE_TOP_2 bse
`define BSE_TOP_4 bse_quad
`define BSE_TOP(count) `BSE_TOP_``count

module bse_tb;

  localparam int INPUT_DEPTH = 1 << 17;
  localparam int OUTPUT_DEPTH = 1 << 17;
  localparam int PACKET_DEPTH = 16384;
  localparam int WORD_DEPTH = 16384;
  localparam int PHASE_DEPTH = 8;
  localparam int MISMATCHES_SHOWN = 8;
  localparam int DRAIN_CYCLES = 300;
  localparam logic [67:0] END_MARK = {4'h8, 64'h0};
  localparam logic [63:0] ABORT_WORD = 64'h8000_0000_0000_0000;
  localparam int ENGINES = `BSE_ENGINES;
  localparam logic [3:0] BUILT_ENGINES = 4'((1 << ENGINES) - 1);
  localparam logic [5:0] FRESH_STREAM = 6'h2a;
  localparam logic [67:0] FRESH_CONFIG = {2'b00, 1'b1, 1'b1, 50'b0, FRESH_STREAM, 4'b0, BUILT_ENGINES};
  localparam real OUT_PERIOD = 1.0;
  // with the output held, the 16-word output FIFO and the 8-entry order queue hold 24 one-word packets
  localparam int QUEUE_ENTRIES = 8;
  localparam int FIFO_WORDS = 16;
  localparam int HOLD_CYCLES = 200;
  // inputs change a little after each edge and outputs are sampled half a cycle before it, so that
  // no result depends on the order in which a simulator runs processes woken by the same edge
  localparam real DRIVE_DELAY = 0.05;
  localparam real OUT_PHASE = 0.3137;
  localparam real EDGE_MARGIN = 0.002;

  localparam int CORE = 1;
  localparam int OUT = 2;
  localparam int BOTH = 3;

  // clocks
  real core_period = 0.714;
  realtime core_toggle_time = 0.0;
  realtime out_toggle_time = 0.0;
  realtime out_edge_time = -1.0;
  logic core_clk = 1'b0;
  logic out_clk = 1'b0;
  longint core_cycle = 0;
  longint out_cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    forever begin
      #(core_period / 2.0);
      core_toggle_time = $realtime;
      core_clk = ~core_clk;
    end
  end

  initial begin : out_clock
    #(OUT_PHASE);
    forever begin
      out_toggle_time = $realtime;
      out_edge_time = $realtime;
      out_clk = 1'b1;
      #(OUT_PERIOD / 2.0);
      out_toggle_time = $realtime;
      out_clk = 1'b0;
      #(OUT_PERIOD / 2.0);
    end
  end

  // design
  logic core_rst_n = 1'b1;
  logic out_rst_n = 1'b1;
  logic s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `BSE_TOP(`BSE_ENGINES) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .out_clk(out_clk),
    .out_rst_n(out_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scenario
  string test_name = "small";
  string case_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  int gap_percent = 0;
  int stall_percent = 0;
  int reset_kind = 0;
  int reset_rounds = 0;
  int pause_limit = 0;
  bit offset_sweep = 1'b0;
  bit random_start = 1'b0;
  bit report_figure = 1'b0;
  bit hold_output = 1'b0;
  bit fresh_after_core = 1'b1;
  string later_cases [$];
  real reset_length = 4.0;
  logic [31:0] input_random = 32'h1;
  logic [31:0] output_random = 32'h1;
  logic [31:0] control_random = 32'h1;

  // case
  logic [67:0] input_beats [INPUT_DEPTH];
  logic [67:0] output_words [OUTPUT_DEPTH];
  int beat_packet [INPUT_DEPTH];
  bit beat_header [INPUT_DEPTH];
  bit beat_header_only [INPUT_DEPTH];
  int packet_first [PACKET_DEPTH];
  int packet_length [PACKET_DEPTH];
  bit packet_block [PACKET_DEPTH];
  bit packet_restream [PACKET_DEPTH];
  bit packet_header_only [PACKET_DEPTH];
  int input_count = 0;
  int output_count = 0;
  int packet_count = 0;
  int block_count = 0;
  int header_only_count = 0;
  int longest_block = 0;
  longint cycle_limit = 0;
  longint stall_limit = 0;

  // phases: the case from reset, then the case again after each reset in traffic
  int phase_start [PHASE_DEPTH];
  int phase_count [PHASE_DEPTH];
  int phase_reset [PHASE_DEPTH];
  bit phase_abort [PHASE_DEPTH];
  bit phase_skip [PHASE_DEPTH];
  bit phase_fresh [PHASE_DEPTH];
  int phase_total = 1;
  int resets_done = 0;
  bit out_window = 1'b0;
  bit checks_on = 1'b0;

  // input driver
  bit drive_on = 1'b0;
  bit config_first = 1'b0;
  bit restart_due = 1'b0;
  bit inside_block = 1'b0;
  bit offer_config = 1'b0;
  int offer_index = 0;
  int next_beat = 0;
  longint beats_accepted = 0;
  longint last_progress = 0;
  longint header_cycles [$];
  int refused_cycles = 0;

  // packets taken at the input whose status word has not left, at most the queue and the FIFO. Every
  // reset clears the count, so that words lost in a reset can only leave it low, never high
  int packets_waiting = 0;
  int packets_waiting_peak = 0;

  // output checker
  logic [67:0] packet_words [WORD_DEPTH];
  int packet_fill = 0;
  int next_packet = 0;
  longint words_received = 0;
  int packets_matched = 0;
  int packets_lost = 0;
  int packets_cut = 0;
  int aborts_seen = 0;
  longint block_cycles = 0;
  bit held_valid = 1'b0;
  logic [67:0] held_word = '0;
  int ready_hold = 0;

  // workload figures
  longint header_times [$];
  int blocks_open = 0;
  int blocks_in_flight = 0;
  longint turnaround_cycles = 0;
  int turnarounds = 0;

  task automatic fail(input string why);
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, why);
    $error("%s", why);
    $finish;
  endtask

  function automatic bit chance(inout logic [31:0] state, input int percent);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return (state % 100) < percent;
  endfunction

  function automatic logic [31:0] draw(inout logic [31:0] state, input int range);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state % range;
  endfunction

  // case files
  task automatic read_case();
    string input_file;
    string output_file;
    bit in_block;
    bit configured;
    int start;
    int length;
    logic [67:0] beat;

    input_file = {case_folder, "/", case_name, ".in.hex"};
    output_file = {case_folder, "/", case_name, ".out.hex"};
    for (int i = 0; i < INPUT_DEPTH; i++)
      input_beats[i] = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++)
      output_words[i] = '0;
    $readmemh(input_file, input_beats);
    $readmemh(output_file, output_words);

    input_count = -1;
    for (int i = 0; i < INPUT_DEPTH && input_count < 0; i++)
      if (input_beats[i] === END_MARK)
        input_count = i;
      else if (input_beats[i][67:66] !== 2'b00)
        fail($sformatf("%s line %0d is neither a beat nor the end mark", input_file, i + 1));
    output_count = -1;
    for (int i = 0; i < OUTPUT_DEPTH && output_count < 0; i++)
      if (output_words[i] === END_MARK)
        output_count = i;
      else if (output_words[i][67:66] !== 2'b00)
        fail($sformatf("%s line %0d is neither a word nor the end mark", output_file, i + 1));
    if (input_count <= 0 || output_count <= 0)
      fail($sformatf("%s or %s is missing, empty or has no end mark", input_file, output_file));

    // expected packets
    start = 0;
    for (int i = 0; i < output_count; i++)
      if (output_words[i][64]) begin
        if (packet_count == PACKET_DEPTH)
          fail("too many expected packets");
        if (!output_words[i][65])
          fail($sformatf("%s line %0d ends a packet without a status word", output_file, i + 1));
        packet_first[packet_count] = start;
        packet_length[packet_count] = i - start + 1;
        packet_block[packet_count] = !output_words[i][62];
        packet_header_only[packet_count] = 1'b0;
        packet_count++;
        start = i + 1;
      end
    if (start != output_count)
      fail($sformatf("%s ends inside a packet", output_file));

    // input packets and the output packet each one gives
    in_block = 1'b0;
    configured = 1'b0;
    length = 0;
    for (int i = 0; i < input_count; i++) begin
      beat = input_beats[i];
      beat_packet[i] = -1;
      beat_header[i] = 1'b0;
      beat_header_only[i] = 1'b0;
      if (in_block) begin
        in_block = !beat[64];
      end else if (beat[65]) begin
        if ((beat[3:0] & BUILT_ENGINES) == 4'b0) begin
          if (length < packet_count) begin
            packet_restream[length] = !configured;
            if (packet_block[length])
              fail($sformatf("expected packet %0d is a block's, its input is a rejected configuration", length));
          end
          beat_packet[i] = length;
          length++;
        end else begin
          configured = 1'b1;
        end
      end else begin
        if (length < packet_count) begin
          packet_restream[length] = !configured;
          if (!packet_block[length])
            fail($sformatf("expected packet %0d is a configuration error, its input is a block", length));
        end
        beat_packet[i] = length;
        beat_header[i] = 1'b1;
        beat_header_only[i] = beat[64];
        if (length < packet_count)
          packet_header_only[length] = beat[64];
        length++;
        if (beat[64]) begin
          header_only_count++;
        end else begin
          block_count++;
          if (int'(beat[61:47]) + 1 > longest_block)
            longest_block = int'(beat[61:47]) + 1;
          cycle_limit += 6 * (longint'(beat[61:47]) + 1) + 40000;
        end
        in_block = !beat[64];
      end
    end
    if (length != packet_count)
      fail($sformatf("%s gives %0d output packets, %s holds %0d", input_file, length, output_file, packet_count));
  endtask

  // phases
  function automatic int expected_total();
    return phase_start[phase_total - 1] + phase_count[phase_total - 1];
  endfunction

  function automatic int phase_of(input int packet);
    for (int p = phase_total - 1; p > 0; p--)
      if (packet >= phase_start[p])
        return p;
    return 0;
  endfunction

  task automatic new_phase();
    if (phase_total == PHASE_DEPTH)
      fail("too many phases");
    phase_start[phase_total] = expected_total();
    phase_count[phase_total] = 0;
    phase_fresh[phase_total] = 1'b1;
    phase_total++;
  endtask

  // blocks dispatched before the case's first accepted configuration carry the fresh stream after a reset
  function automatic logic [67:0] expected_word(input int packet, input int index);
    int phase;
    int k;
    logic [67:0] word;
    phase = phase_of(packet);
    k = packet - phase_start[phase];
    word = output_words[packet_first[k] + index];
    if (phase > 0 && phase_fresh[phase] && packet_restream[k] && index == packet_length[k] - 1)
      word[57:52] = FRESH_STREAM;
    return word;
  endfunction

  function automatic int expected_length(input int packet);
    return packet_length[packet - phase_start[phase_of(packet)]];
  endfunction

  function automatic bit packet_matches(input int packet, input int length, input bit prefix);
    if (packet >= expected_total())
      return 1'b0;
    if (prefix ? length >= expected_length(packet) : length != expected_length(packet))
      return 1'b0;
    for (int w = 0; w < length; w++)
      if (packet_words[w] !== expected_word(packet, w))
        return 1'b0;
    return 1'b1;
  endfunction

  // a lost run of packets is accepted once per reset: right after an out reset, or up to the next phase after a core reset
  function automatic int skip_target(input int phase, input int length, input bit prefix);
    if (phase_skip[phase])
      return -1;
    if (out_window)
      for (int j = next_packet + 1; j <= phase_start[phase] + phase_count[phase]; j++)
        if (packet_matches(j, length, prefix))
          return j;
    if ((phase_reset[phase] & CORE) != 0 && phase + 1 < phase_total)
      if (packet_matches(phase_start[phase + 1], length, prefix))
        return phase_start[phase + 1];
    return -1;
  endfunction

  function automatic bit abort_allowed(input int phase, input int length);
    if (phase_abort[phase])
      return 1'b0;
    case (phase_reset[phase])
      CORE: return length > 0;
      OUT: return out_window;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string status_fields(input logic [67:0] word);
    return $sformatf("tag %0d, stream %0d, CRC %08h, %0d bits, flags %04b",
                     word[59:58], word[57:52], word[31:0], word[51:32], word[63:60]);
  endfunction

  task automatic report_mismatch(input int packet, input int length, input bit prefix);
    int shown;
    int expected;
    logic [67:0] expected_status;
    longint base;
    base = words_received - packet_fill;
    if (packet >= expected_total())
      fail($sformatf("output packet of %0d words from stream word %0d has no input packet behind it (%0d packets expected so far)",
                     packet_fill, base, expected_total()));
    expected = expected_length(packet);
    $display("mismatch: output packet %0d (case packet %0d) from stream word %0d: %0d words received%s, %0d expected",
             packet, packet - phase_start[phase_of(packet)], base, length, prefix ? " before an ABORT" : "", expected);
    shown = 0;
    for (int w = 0; w < length && w < WORD_DEPTH && shown < MISMATCHES_SHOWN; w++)
      if (w >= expected || packet_words[w] !== expected_word(packet, w)) begin
        $display("  word %0d (stream word %0d): expected %017h got %017h", w, base + w,
                 w < expected ? expected_word(packet, w) : 68'h0, packet_words[w]);
        shown++;
      end
    if (!prefix && length < expected)
      $display("  packet ended after %0d of %0d words", length, expected);
    expected_status = expected_word(packet, expected - 1);
    if (!prefix && packet_words[length - 1][65] && packet_words[length - 1] !== expected_status) begin
      $display("  status word expected: %s", status_fields(expected_status));
      $display("  status word received: %s", status_fields(packet_words[length - 1]));
      if (packet_words[length - 1][31:0] !== expected_status[31:0] || packet_words[length - 1][59:58] !== expected_status[59:58])
        fail("status word CRC or tag differs from the expected word");
    end
    fail("output words differ from the expected words");
  endtask

  task automatic packet_done(input int packet);
    longint started;
    if (packet > next_packet)
      packets_lost += packet - next_packet;
    next_packet = packet + 1;
    packets_matched++;
    if (report_figure && packet_block[packet - phase_start[phase_of(packet)]]
        && !packet_header_only[packet - phase_start[phase_of(packet)]] && header_cycles.size() > 0) begin
      started = header_cycles.pop_front();
      if (core_cycle - started > block_cycles)
        block_cycles = core_cycle - started;
      blocks_open--;
    end
  endtask

  // turnaround is from the header of block k to that of block k + ENGINES
  task automatic header_accepted();
    longint turnaround;
    header_cycles.push_back(core_cycle);
    header_times.push_back(core_cycle);
    blocks_open++;
    if (blocks_open > blocks_in_flight)
      blocks_in_flight = blocks_open;
    if (header_times.size() > ENGINES) begin
      turnaround = core_cycle - header_times[header_times.size() - 1 - ENGINES];
      turnarounds++;
      if (turnaround > turnaround_cycles)
        turnaround_cycles = turnaround;
    end
  endtask

  task automatic close_packet(input bit aborted);
    int phase;
    int length;
    int target;
    phase = phase_of(next_packet);
    length = aborted ? packet_fill - 1 : packet_fill;
    if (aborted) begin
      if (packet_words[packet_fill - 1][63:0] !== ABORT_WORD)
        fail($sformatf("ABORT word %017h has other fields set", packet_words[packet_fill - 1]));
      if (!abort_allowed(phase, length))
        fail($sformatf("ABORT after %0d words of output packet %0d where none may be sent (phase %0d, reset kind %0d)",
                       length, next_packet, phase, phase_reset[phase]));
      phase_abort[phase] = 1'b1;
      aborts_seen++;
      if (length > 0) begin
        if (packet_matches(next_packet, length, 1'b1)) begin
          target = next_packet;
        end else begin
          target = skip_target(phase, length, 1'b1);
          if (target < 0)
            report_mismatch(next_packet, length, 1'b1);
          phase_skip[phase] = 1'b1;
          packets_lost += target - next_packet;
        end
        next_packet = target + 1;
        packets_cut++;
      end
    end else begin
      if (packet_matches(next_packet, length, 1'b0)) begin
        target = next_packet;
      end else begin
        target = skip_target(phase, length, 1'b0);
        if (target < 0)
          report_mismatch(next_packet, length, 1'b0);
        phase_skip[phase] = 1'b1;
      end
      packet_done(target);
      out_window = 1'b0;
    end
    packet_fill = 0;
  endtask

  task automatic take_word(input logic [67:0] word);
    words_received++;
    last_progress = core_cycle;
    if (packet_fill == WORD_DEPTH)
      fail("output packet longer than the bench can hold");
    packet_words[packet_fill] = word;
    packet_fill++;
    if (word[64] && packets_waiting > 0)
      packets_waiting--;
    if (word[64])
      close_packet(word[65] && word[63]);
  endtask

  // an out reset together with a core reset sends no ABORT, so the open packet ends at the reset
  task automatic cut_open_packet();
    if (packet_fill > 0) begin
      if (!packet_matches(next_packet, packet_fill, 1'b1))
        report_mismatch(next_packet, packet_fill, 1'b1);
      next_packet++;
      packets_cut++;
      packet_fill = 0;
    end
  endtask

  // input driver
  function automatic bit beat_waiting();
    return drive_on && (config_first || next_beat < input_count);
  endfunction

  task automatic take_beat(output logic [67:0] beat);
    if (config_first) begin
      beat = FRESH_CONFIG;
      config_first = 1'b0;
      offer_config = 1'b1;
    end else begin
      beat = input_beats[next_beat];
      offer_config = 1'b0;
      offer_index = next_beat;
      next_beat++;
    end
  endtask

  task automatic accept_beat();
    logic [67:0] beat;
    beats_accepted++;
    last_progress = core_cycle;
    if (!inside_block) begin
      if (packets_waiting >= QUEUE_ENTRIES + FIFO_WORDS)
        fail($sformatf("%s accepted while %0d packets wait for their status word to leave, so the order queue is full",
                       offer_config ? "fresh configuration" : $sformatf("input beat %0d of %0d", offer_index + 1, input_count),
                       packets_waiting));
      if (!offer_config && beat_packet[offer_index] >= 0)
        packets_waiting++;
      if (packets_waiting > packets_waiting_peak)
        packets_waiting_peak = packets_waiting;
    end
    if (offer_config)
      return;
    beat = input_beats[offer_index];
    if (beat_packet[offer_index] >= 0) begin
      phase_count[phase_total - 1]++;
      if (beat_header[offer_index] && !beat_header_only[offer_index] && report_figure)
        header_accepted();
    end
    if (!inside_block)
      inside_block = !beat[65] && !beat[64];
    else
      inside_block = !beat[64];
  endtask

  // the output is held until the input has been refused for HOLD_CYCLES, and by then the queue must be full
  task automatic release_check(input bit accepted);
    refused_cycles = s_axis_tvalid && !accepted ? refused_cycles + 1 : 0;
    if (refused_cycles >= HOLD_CYCLES || !beat_waiting() && !s_axis_tvalid) begin
      if (packets_waiting_peak < QUEUE_ENTRIES + FIFO_WORDS)
        fail($sformatf("the output was held, but the input stopped after %0d packets, the queue and FIFO hold %0d",
                       packets_waiting_peak, QUEUE_ENTRIES + FIFO_WORDS));
      $display("output released at input beat %0d of %0d with %0d packets waiting", next_beat, input_count, packets_waiting);
      hold_output = 1'b0;
    end
  endtask

  // starts a phase's input with its first beat on offer at once, so tvalid is high in the first cycle after release
  task automatic start_input(input bit fresh);
    logic [67:0] beat;
    drive_on = 1'b1;
    config_first = fresh;
    next_beat = 0;
    inside_block = 1'b0;
    restart_due = 1'b0;
    take_beat(beat);
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = beat[65:0];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic stop_input();
    drive_on = 1'b0;
    config_first = 1'b0;
    next_beat = input_count;
    restart_due = 1'b0;
    inside_block = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  // ready is sampled half a cycle before the edge, because it is combinational from the design's
  // flops and a simulator may already show its new value to a process woken by the same edge
  logic s_axis_tready_sampled = 1'b0;

  always @(negedge core_clk) begin
    s_axis_tready_sampled = s_axis_tready;
  end

  always @(posedge core_clk) begin : driver
    logic [67:0] beat;
    bit accepted;
    core_cycle = core_cycle + 1;
    if (checks_on) begin
      if (core_rst_n !== 1'b1) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low while core_rst_n is low");
      end else if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready is unknown after reset");
      end
      if (core_cycle - last_progress > stall_limit)
        fail($sformatf("watchdog: no transfer for %0d core cycles (input beat %0d of %0d, output packet %0d of %0d, %0d words open)",
                       core_cycle - last_progress, next_beat, input_count, next_packet, expected_total(), packet_fill));
      if (core_cycle > cycle_limit)
        fail($sformatf("watchdog: %0d core cycles used (input beat %0d of %0d, output packet %0d of %0d)",
                       core_cycle, next_beat, input_count, next_packet, expected_total()));
    end
    if (core_rst_n === 1'b1 && drive_on) begin
      accepted = s_axis_tvalid && s_axis_tready_sampled;
      if (accepted)
        accept_beat();
      if (hold_output)
        release_check(accepted);
      if (!s_axis_tvalid || accepted) begin
        if (restart_due && !inside_block) begin
          new_phase();
          config_first = 1'b1;
          next_beat = 0;
          restart_due = 1'b0;
        end
        if (beat_waiting() && !chance(input_random, gap_percent)) begin
          take_beat(beat);
          s_axis_tvalid <= #(DRIVE_DELAY) 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= #(DRIVE_DELAY) beat[65:0];
        end else begin
          s_axis_tvalid <= #(DRIVE_DELAY) 1'b0;
        end
      end
    end
  end

  // output receiver
  logic        m_axis_tvalid_sampled = 1'b0;
  logic [67:0] m_axis_word_sampled = '0;

  always @(negedge out_clk) begin
    m_axis_tvalid_sampled = m_axis_tvalid;
    m_axis_word_sampled = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata};
  end

  always @(posedge out_clk) begin : receiver
    logic [67:0] word;
    out_cycle = out_cycle + 1;
    if (checks_on) begin
      word = m_axis_word_sampled;
      if (out_rst_n !== 1'b1) begin
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low while out_rst_n is low");
        held_valid = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown after reset");
        if (held_valid) begin
          if (m_axis_tvalid_sampled !== 1'b1)
            fail($sformatf("m_axis_tvalid fell before its beat %017h was accepted", held_word));
          if (word !== held_word)
            fail($sformatf("m_axis beat changed from %017h to %017h while tready was low", held_word, word));
        end
        if (m_axis_tvalid_sampled && m_axis_tready) begin
          take_word(word);
          if (pause_limit > 0 && word[64])
            ready_hold = pause_limit / 2 + draw(control_random, pause_limit / 2);
        end
        held_valid = m_axis_tvalid_sampled && !m_axis_tready;
        held_word = word;
      end
      if (hold_output) begin
        m_axis_tready <= #(DRIVE_DELAY) 1'b0;
      end else if (ready_hold > 0) begin
        m_axis_tready <= #(DRIVE_DELAY) 1'b0;
        ready_hold--;
      end else begin
        m_axis_tready <= #(DRIVE_DELAY) !chance(output_random, stall_percent);
      end
    end
  end

  always @(m_axis_tvalid)
    if (checks_on && out_rst_n === 1'b1 && $realtime != out_edge_time)
      fail("m_axis_tvalid changed between out_clk edges");

  always @(m_axis_tdata or m_axis_tlast or m_axis_tuser)
    if (checks_on && out_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && $realtime != out_edge_time)
      fail("m_axis beat changed between out_clk edges while tvalid was high");

  // reset sequencing
  task automatic clear_of_edges();
    bit near;
    near = 1'b1;
    while (near) begin
      near = $realtime - core_toggle_time < EDGE_MARGIN || core_toggle_time + core_period / 2.0 - $realtime < EDGE_MARGIN
          || $realtime - out_toggle_time < EDGE_MARGIN || out_toggle_time + OUT_PERIOD / 2.0 - $realtime < EDGE_MARGIN;
      if (near)
        #0.003;
    end
  endtask

  task automatic check_reset_reached(input int kind);
    #0.001;
    if ((kind & CORE) != 0 && s_axis_tready !== 1'b0)
      fail("s_axis_tready did not fall with core_rst_n");
    if ((kind & OUT) != 0 && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid did not fall with out_rst_n");
  endtask

  task automatic first_reset();
    clear_of_edges();
    checks_on = 1'b1;
    last_progress = core_cycle;
    packets_waiting = 0;
    core_rst_n = 1'b0;
    out_rst_n = 1'b0;
    check_reset_reached(BOTH);
    #(reset_length - 0.001);
    clear_of_edges();
    out_rst_n = 1'b1;
    core_rst_n = 1'b1;
    start_input(1'b0);
  endtask

  task automatic reset_in_traffic(input int kind, input real offset, input int pause);
    int phase;
    #(offset);
    clear_of_edges();
    phase = phase_total - 1;
    phase_reset[phase] = kind;
    resets_done++;
    last_progress = core_cycle;
    packets_waiting = 0;
    $display("reset %0d (kind %0d) at %0.3f ns, %0.3f ns after an out_clk edge, in phase %0d with %0d words of packet %0d out",
             resets_done, kind, $realtime, $realtime - out_edge_time, phase, packet_fill, next_packet);
    if ((kind & CORE) != 0) begin
      core_rst_n = 1'b0;
      stop_input();
      new_phase();
      phase_fresh[phase_total - 1] = fresh_after_core;
    end
    if ((kind & OUT) != 0) begin
      out_rst_n = 1'b0;
      if ((kind & CORE) != 0)
        cut_open_packet();
      else
        out_window = 1'b1;
    end
    if (pause > 0) begin
      m_axis_tready = 1'b0;
      ready_hold = pause;
    end
    check_reset_reached(kind);
    #(reset_length - 0.001);
    clear_of_edges();
    if ((kind & OUT) != 0)
      out_rst_n = 1'b1;
    if ((kind & CORE) != 0) begin
      core_rst_n = 1'b1;
      start_input(fresh_after_core);
    end else begin
      restart_due = 1'b1;
    end
  endtask

  function automatic bit all_done();
    return !beat_waiting() && !restart_due && s_axis_tvalid === 1'b0 && phase_count[phase_total - 1] == packet_count
        && next_packet == expected_total() && packet_fill == 0;
  endfunction

  // waits for an out_clk edge after which a packet of the newest phase is open and a beat is offered with tready high
  task automatic wait_for_open_packet();
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge out_clk);
      #0.001;
      if (all_done())
        fail("the case ended before a reset could be placed in traffic");
      found = packet_fill > 0 && next_packet >= phase_start[phase_total - 1] && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    end
  endtask

  // further cases after the test's own, each from a reset of both domains, with the test's settings
  function automatic void split_cases(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          later_cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void clear_phases();
    phase_total = 1;
    for (int p = 0; p < PHASE_DEPTH; p++) begin
      phase_start[p] = 0;
      phase_count[p] = 0;
      phase_reset[p] = 0;
      phase_abort[p] = 1'b0;
      phase_skip[p] = 1'b0;
      phase_fresh[p] = 1'b1;
    end
  endfunction

  // cases with a held output, and a case that must start right after every core reset
  function automatic void case_settings();
    hold_output = 1'b0;
    fresh_after_core = 1'b1;
    refused_cycles = 0;
    packets_waiting_peak = 0;
    case (case_name)
      "queue_full", "queue_edge": hold_output = 1'b1;
      "headers_reset": fresh_after_core = 1'b0;
      default: ;
    endcase
  endfunction

  // watchdog: every block coded alone within its budget, the stream at the stall rate, once per phase
  task automatic set_limits();
    longint words;
    words = longint'(output_count) * 200 / (100 - (stall_percent > 90 ? 90 : stall_percent));
    words += longint'(input_count) * 200 / (100 - (gap_percent > 90 ? 90 : gap_percent));
    words += longint'(packet_count) * pause_limit * 2;
    cycle_limit = core_cycle + (cycle_limit + words + 20000) * (reset_rounds + 1) + 100000;
    stall_limit = 3 * (6 * longint'(longest_block) + 40000) / 2 + 20000;
  endtask

  task automatic next_case(input string name);
    case_name = name;
    report_figure = 1'b0;
    packet_count = 0;
    block_count = 0;
    header_only_count = 0;
    longest_block = 0;
    cycle_limit = 0;
    next_packet = 0;
    packet_fill = 0;
    out_window = 1'b0;
    words_received = 0;
    beats_accepted = 0;
    packets_matched = 0;
    packets_lost = 0;
    packets_cut = 0;
    aborts_seen = 0;
    resets_done = 0;
    clear_phases();
    case_settings();
    read_case();
    set_limits();
    $display("case %s (%0d beats, %0d blocks, %0d header-only, %0d packets, %0d words) at core cycle %0d",
             case_name, input_count, block_count, header_only_count, packet_count, output_count, core_cycle);
  endtask

  task automatic setup();
    string later_list;
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name;
    case (test_name)
      "workload": report_figure = 1'b1;
      "backpressure": begin
        case_name = "small";
        gap_percent = 30;
        stall_percent = 50;
      end
      // long pauses after each status word, so that later engines finish and wait on the arbiter
      "burst": begin
        stall_percent = 50;
        pause_limit = 10000;
      end
      "reset_core", "reset_out", "reset_both": begin
        case_name = "small";
        gap_percent = 10;
        stall_percent = 25;
        reset_rounds = 1;
        reset_kind = test_name == "reset_core" ? CORE : test_name == "reset_out" ? OUT : BOTH;
      end
      "reset_offsets": begin
        case_name = "small";
        gap_percent = 10;
        stall_percent = 20;
        reset_rounds = 5;
        reset_kind = CORE;
        offset_sweep = 1'b1;
      end
      "random_start": begin
        case_name = "small";
        gap_percent = 10;
        stall_percent = 25;
        random_start = 1'b1;
      end
      default: ;
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("rounds=%d", reset_rounds));
    void'($value$plusargs("pause=%d", pause_limit));
    if ($value$plusargs("then=%s", later_list))
      split_cases(later_list);
    if (reset_rounds > PHASE_DEPTH - 1)
      reset_rounds = PHASE_DEPTH - 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.714;
    reset_length = 4.0 * (core_period > OUT_PERIOD ? core_period : OUT_PERIOD);
    input_random = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    output_random = 32'h6c07_8965 ^ (32'(seed) * 32'h85eb_ca6b);
    control_random = 32'h1b87_3593 ^ (32'(seed) * 32'hc2b2_ae35);
    clear_phases();
    case_settings();
    read_case();
    set_limits();
    $display("test %s: case %s (%0d beats, %0d blocks, %0d packets, %0d words), seed %0d, core_clk %0.3f ns, gaps %0d%%, stalls %0d%%",
             test_name, case_name, input_count, block_count, packet_count, output_count, seed, core_period, gap_percent, stall_percent);
  endtask

  task automatic run_case();
    longint words_before;
    real offset;
    int pause;
    for (int round = 0; round < reset_rounds; round++) begin
      wait_for_open_packet();
      if (offset_sweep) begin
        offset = 0.05 + 0.18 * round + 0.001 * draw(control_random, 80);
        pause = round % 2 == 1 ? 1 + draw(control_random, 4) : 0;
      end else begin
        offset = 0.05 + 0.001 * draw(control_random, 850);
        pause = 0;
      end
      reset_in_traffic(reset_kind, offset, pause);
    end
    while (!all_done())
      @(posedge out_clk);
    words_before = words_received;
    repeat (DRAIN_CYCLES)
      @(posedge out_clk);
    #0.001;
    if (words_received != words_before || packet_fill != 0)
      fail($sformatf("%0d words came out after the last expected packet", words_received - words_before));
    if (m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid is still high after the last expected packet");
    $display("%0d packets matched, %0d cut by ABORT or reset, %0d lost around %0d resets, %0d ABORT words, %0d words, %0d input beats, %0d core cycles",
             packets_matched, packets_cut, packets_lost, resets_done, aborts_seen, words_received, beats_accepted, core_cycle);
  endtask

  initial begin : control
    setup();
    // random_start lets the design run from its random state before any reset; the design's own
    // assertions judge only states reached from a reset, so they are off until the first one is over
    if (random_start) begin
      $assertoff;
      #3.0;
    end
    #0.1;
    first_reset();
    if (random_start)
      $asserton;
    run_case();
    if (report_figure) begin
      if (block_cycles == 0 || turnarounds == 0)
        fail($sformatf("the case gives no figures, it needs more than %0d blocks", ENGINES));
      $display("FIGURE block_cycles %0d", block_cycles);
      $display("FIGURE blocks_in_flight %0d", blocks_in_flight);
      $display("FIGURE turnaround_cycles %0d", turnaround_cycles);
      // a block's time and the turnaround both stay within the cycle budget of the longest block
      if (block_cycles > 6 * longint'(longest_block) + 40000)
        fail($sformatf("block time %0d cycles is over the budget of %0d", block_cycles, 6 * longint'(longest_block) + 40000));
      if (turnaround_cycles > 6 * longint'(longest_block) + 40000)
        fail($sformatf("turnaround %0d cycles is over the budget of %0d", turnaround_cycles, 6 * longint'(longest_block) + 40000));
    end
    while (later_cases.size() > 0) begin
      next_case(later_cases.pop_front());
      first_reset();
      run_case();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
