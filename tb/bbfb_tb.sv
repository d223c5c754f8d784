`timescale 1ns/1fs

module bbfb_tb;
  import bbfb_model_pkg::*;

  localparam longint FS_PER_NS = 1000000;
  localparam longint FAR_FUTURE = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'hBBFB_0001;
  localparam longint CORE_RESET_FS = 160 * FS_PER_NS;
  localparam longint CFG_RESET_FS = 160 * FS_PER_NS;
  localparam longint CONV_RESET_FS = 48 * FS_PER_NS;
  localparam longint LATENCY_LIMIT_FS = 64 * FS_PER_NS;
  localparam int ERROR_LIMIT = 40;

  // ports

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_clk [4] = '{4{1'b0}};
  logic adc_rst_n [4] = '{4{1'b0}};
  logic [15:0] adc_data [4] = '{4{16'h0000}};
  logic adc_turn [4] = '{4{1'b0}};
  logic adc_valid [4] = '{4{1'b0}};
  logic dac_clk [4] = '{4{1'b0}};
  logic dac_rst_n [4] = '{4{1'b0}};
  wire [15:0] dac_data [4];
  wire dac_valid [4];
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;
  logic [31:0] cfg_wdata = 32'h0000_0000;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [63:0] est_data;
  wire est_valid;
  logic est_ready = 1'b1;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [55:0] scan_in = '0;
  wire [55:0] scan_out;

  bbfb dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .adc_clk_0   (adc_clk[0]),
    .adc_clk_1   (adc_clk[1]),
    .adc_clk_2   (adc_clk[2]),
    .adc_clk_3   (adc_clk[3]),
    .adc_rst_n_0 (adc_rst_n[0]),
    .adc_rst_n_1 (adc_rst_n[1]),
    .adc_rst_n_2 (adc_rst_n[2]),
    .adc_rst_n_3 (adc_rst_n[3]),
    .adc_data_0  (adc_data[0]),
    .adc_data_1  (adc_data[1]),
    .adc_data_2  (adc_data[2]),
    .adc_data_3  (adc_data[3]),
    .adc_turn_0  (adc_turn[0]),
    .adc_turn_1  (adc_turn[1]),
    .adc_turn_2  (adc_turn[2]),
    .adc_turn_3  (adc_turn[3]),
    .adc_valid_0 (adc_valid[0]),
    .adc_valid_1 (adc_valid[1]),
    .adc_valid_2 (adc_valid[2]),
    .adc_valid_3 (adc_valid[3]),
    .dac_clk_0   (dac_clk[0]),
    .dac_clk_1   (dac_clk[1]),
    .dac_clk_2   (dac_clk[2]),
    .dac_clk_3   (dac_clk[3]),
    .dac_rst_n_0 (dac_rst_n[0]),
    .dac_rst_n_1 (dac_rst_n[1]),
    .dac_rst_n_2 (dac_rst_n[2]),
    .dac_rst_n_3 (dac_rst_n[3]),
    .dac_data_0  (dac_data[0]),
    .dac_data_1  (dac_data[1]),
    .dac_data_2  (dac_data[2]),
    .dac_data_3  (dac_data[3]),
    .dac_valid_0 (dac_valid[0]),
    .dac_valid_1 (dac_valid[1]),
    .dac_valid_2 (dac_valid[2]),
    .dac_valid_3 (dac_valid[3]),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .est_data    (est_data),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state

  string test_name = "workload";
  int unsigned seed = 1;
  bit verbose = 1'b0;
  int errors = 0;
  bit finishing = 1'b0;
  bbfb_model model = new();

  function automatic longint now_fs();
    realtime t;
    t = $realtime;
    return longint'(t * 1.0e6);
  endfunction

  function automatic real delay_of(longint fs);
    return real'(fs) / 1.0e6;
  endfunction

  function automatic real ns_of(longint fs);
    return real'(fs) / 1.0e6;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR %0.3f ns: %s", ns_of(now_fs()), message);
    if (errors == ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", ns_of(now_fs()), message);
  endfunction

  // deterministic stimulus, independent of $urandom so that every start state sees the same run

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash3(int unsigned a, int unsigned b, int unsigned c);
    return mix(mix(mix(a ^ (seed * 32'h9E37_79B9)) ^ b) ^ c);
  endfunction

  function automatic int span(int unsigned h, int low, int high);
    return low + int'(h % (high - low + 1));
  endfunction

  // clocks

  longint core_fs = 888889;
  longint conv_fs = 9 * 888889;
  longint cfg_fs = 20 * FS_PER_NS;
  int adc_phase [4] = '{0, 2, 4, 6};
  int dac_phase [4] = '{5, 8, 2, 3};
  bit clocks_go = 1'b0;
  longint core_cycle = 0;
  longint adc_rise_fs [4] = '{4{64'd0}};
  longint dac_rise_fs [4] = '{4{64'd0}};

  initial begin : core_clock
    wait (clocks_go);
    forever begin
      #(delay_of(core_fs - core_fs / 2));
      core_cycle++;
      core_clk = 1'b1;
      #(delay_of(core_fs / 2));
      core_clk = 1'b0;
    end
  end

  initial begin : cfg_clock
    wait (clocks_go);
    #(delay_of(7 * FS_PER_NS));
    forever begin
      cfg_clk = 1'b1;
      #(delay_of(cfg_fs / 2));
      cfg_clk = 1'b0;
      #(delay_of(cfg_fs - cfg_fs / 2));
    end
  end

  // converter edges come a third of a core period after a core edge, so that none
  // meets a core edge in a zero-delay simulation.
  function automatic longint converter_start_fs(int phase);
    return (9 + phase) * core_fs + (core_fs - core_fs / 2) + core_fs / 3;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_converter_clocks
    initial begin
      wait (clocks_go);
      #(delay_of(converter_start_fs(adc_phase[n])));
      forever begin
        adc_rise_fs[n] = now_fs();
        adc_clk[n] = 1'b1;
        #(delay_of(conv_fs / 2));
        adc_clk[n] = 1'b0;
        #(delay_of(conv_fs - conv_fs / 2));
      end
    end

    initial begin
      wait (clocks_go);
      #(delay_of(converter_start_fs(dac_phase[n])));
      forever begin
        dac_rise_fs[n] = now_fs();
        dac_clk[n] = 1'b1;
        #(delay_of(conv_fs / 2));
        dac_clk[n] = 1'b0;
        #(delay_of(conv_fs - conv_fs / 2));
      end
    end
  end

  // ADC stimulus

  int gen_pos [4] = '{4{0}};
  int gen_turn [4] = '{4{0}};
  bit markers_on [4] = '{4{1'b0}};
  longint drive_edge [4] = '{4{64'd1}};
  longint adc_edges [4] = '{4{64'd0}};
  longint drop_edge [4] = '{4{-64'sd1}};
  longint extra_marker_edge [4] = '{4{-64'sd1}};
  longint no_marker_edge [4] = '{4{-64'sd1}};
  int signal_scale = 1;

  function automatic logic [15:0] adc_value(int n, int pos, int turn);
    real tune;
    real start;
    real wave;
    int offset;
    int amplitude;
    int step;
    int noise;
    int value;
    offset = span(hash3(n, pos, 1), -1500, 1500);
    amplitude = span(hash3(n, pos, 2), 300, 3000) * signal_scale;
    tune = 0.010 + 0.0002 * real'(hash3(n, pos, 3) % 100);
    start = real'(hash3(n, pos, 4) % 1000) / 1000.0;
    wave = real'(amplitude) * $sin(2.0 * 3.14159265358979 * (tune * real'(turn) + start));
    // offset moves below 128 LSB exercise the fraction bits of the offset tracker
    case (turn % 4)
      1: step = -1;
      2: step = span(hash3(n, pos, 5), 1, 127);
      3: step = -span(hash3(n, pos, 6), 1, 127);
      default: step = 0;
    endcase
    noise = span(hash3(n, pos, 7 + turn), -64, 64);
    value = offset + step + int'(wave) + noise;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  // the values driven at a falling edge are taken at the next rising edge, whose
  // index is drive_edge. The first rising edge comes before any falling edge.
  function automatic void drive_adc(int n);
    longint e;
    int pos;
    bit marker;
    bit valid;
    e = drive_edge[n];
    drive_edge[n]++;
    pos = gen_pos[n];
    marker = markers_on[n] && pos == 0 && e != no_marker_edge[n];
    valid = (e != drop_edge[n]);
    if (e == extra_marker_edge[n]) marker = 1'b1;
    adc_valid[n] = valid;
    adc_turn[n] = marker;
    adc_data[n] = valid ? adc_value(n, pos, gen_turn[n]) : 16'(hash3(n, pos, 99));
    if (e == extra_marker_edge[n]) begin
      gen_pos[n] = 1;
    end else begin
      gen_pos[n] = pos + 1;
      if (gen_pos[n] == SLOTS) begin
        gen_pos[n] = 0;
        gen_turn[n]++;
      end
    end
  endfunction

  function automatic longint edges_to_marker(int n);
    return drive_edge[n] + longint'((SLOTS - gen_pos[n]) % SLOTS);
  endfunction

  // lane tracking: which samples the lane processes, as the reference model sees them

  typedef enum int {LANE_RUN, LANE_STOPPING, LANE_STOPPED} track_t;

  track_t track [4] = '{4{LANE_STOPPED}};
  longint eligible_fs [4] = '{4{FAR_FUTURE}};
  longint blocked_fs [4] = '{4{64'd0}};
  longint core_ready_fs = FAR_FUTURE;
  slot_result kick_queue [4][$];
  slot_result record_queue [4][$];
  int core_epoch = 0;
  bit [TAPS_CHOICES-1:0] taps_mask = '1;
  longint kicks_checked = 0;
  longint records_checked = 0;

  function automatic void adc_edge(int n);
    longint e;
    longint t;
    bit present;
    bit marker;
    slot_result result;
    e = adc_edges[n];
    adc_edges[n]++;
    t = adc_rise_fs[n];
    present = adc_valid[n];
    marker = adc_turn[n] && present;
    if (track[n] == LANE_STOPPED) begin
      if (!marker) return;
      if (t < eligible_fs[n] || t < core_ready_fs) begin
        if (t >= blocked_fs[n]) fail($sformatf("bench: lane %0d marker at edge %0d falls inside a stop window", n, e));
        return;
      end
    end
    result = model.step(n, present, adc_data[n], marker);
    if (result == null) return;
    if (track[n] == LANE_STOPPED) track[n] = LANE_RUN;
    result.adc_index = e;
    result.adc_fs = t;
    result.adc_cycle = core_cycle;
    result.optional = (track[n] == LANE_STOPPING);
    kick_queue[n].push_back(result);
    record_queue[n].push_back(result);
  endfunction

  // samples that may still be in the pipeline when a lane stops give a kick and a record
  // or not, at the lane's choice, so they are marked optional.
  function automatic void stop_begin(int n, longint lookback_fs);
    longint t;
    t = now_fs();
    if (track[n] == LANE_RUN) begin
      for (int i = 0; i < kick_queue[n].size(); i++)
        if (kick_queue[n][i].adc_fs >= t - lookback_fs) kick_queue[n][i].optional = 1'b1;
      for (int i = 0; i < record_queue[n].size(); i++)
        if (record_queue[n][i].adc_fs >= t - lookback_fs) record_queue[n][i].optional = 1'b1;
      track[n] = LANE_STOPPING;
    end
    blocked_fs[n] = t;
    eligible_fs[n] = FAR_FUTURE;
  endfunction

  function automatic void stop_end(int n, longint eligible);
    if (track[n] != LANE_STOPPED) model.lanes[n].status_sure[ST_TX_UNDERFLOW] = 1'b1;
    track[n] = LANE_STOPPED;
    model.lane_stopped(n);
    if (eligible_fs[n] == FAR_FUTURE || eligible > eligible_fs[n]) eligible_fs[n] = eligible;
  endfunction

  // kick checking

  bit dac_checks [4] = '{4{1'b0}};
  bit dac_quiet [4] = '{4{1'b0}};
  bit dac_in_stream [4] = '{4{1'b0}};
  int dac_last_segment [4] = '{4{0}};
  longint dac_last_edge [4] = '{4{64'd0}};
  bit dac_reset_seen [4] = '{4{1'b0}};
  longint dac_skip_low [4] = '{4{64'd0}};
  longint dac_skip_high [4] = '{4{-64'sd1}};
  longint latency_fs [4] = '{4{64'd0}};
  bit latency_known [4] = '{4{1'b0}};
  bit placed [4] = '{4{1'b0}};
  longint latency_table [string];
  int latencies_derived = 0;
  longint dac_kicks [4] = '{4{64'd0}};

  function automatic bit kick_fits(slot_result item, logic [15:0] data);
    bit [TAPS_CHOICES-1:0] fits;
    for (int t = 0; t < TAPS_CHOICES; t++) fits[t] = (item.kick[t] === data);
    if ((fits & taps_mask) == '0) return 1'b0;
    if (item.needs_taps) taps_mask &= fits;
    return 1'b1;
  endfunction

  // KICK written near a turn boundary

  localparam int LATE_TURNS = 5;

  bit late_watch [4] = '{4{1'b0}};
  int late_segment [4] = '{4{0}};
  int late_first [4] = '{4{0}};
  int late_last [4] = '{4{0}};
  int late_low [4] = '{4{0}};
  int late_high [4] = '{4{0}};
  logic [31:0] late_old [4] = '{4{32'h0}};
  logic [31:0] late_new [4] = '{4{32'h0}};
  int late_old_kicks [4][LATE_TURNS];
  int late_new_kicks [4][LATE_TURNS];
  string late_where [4];

  function automatic bit late_watched(slot_result item);
    int n;
    n = item.lane;
    return late_watch[n] && item.segment == late_segment[n] && item.turn >= late_first[n] && item.turn <= late_last[n];
  endfunction

  function automatic bit [TAPS_CHOICES-1:0] kicks_under(slot_result item, logic [31:0] setting, logic [15:0] data);
    bit [TAPS_CHOICES-1:0] fits;
    bit limited;
    for (int t = 0; t < TAPS_CHOICES; t++)
      fits[t] = (kick_value(item.scaled[t], setting[15:0], setting[20:16], limited) === data);
    return fits;
  endfunction

  function automatic bit sat_under(slot_result item, int t, logic [31:0] setting);
    bit limited;
    void'(kick_value(item.scaled[t], setting[15:0], setting[20:16], limited));
    return limited;
  endfunction

  // a watched kick may come from either setting, and it counts for its turn when only one of them fits
  function automatic bit late_kick_fits(slot_result item, logic [15:0] data);
    bit [TAPS_CHOICES-1:0] old_fits;
    bit [TAPS_CHOICES-1:0] new_fits;
    int n;
    int index;
    n = item.lane;
    old_fits = kicks_under(item, late_old[n], data);
    new_fits = kicks_under(item, late_new[n], data);
    if (((old_fits | new_fits) & taps_mask) == '0) return 1'b0;
    if (item.needs_taps) taps_mask &= old_fits | new_fits;
    index = item.turn - late_first[n];
    if ((new_fits & taps_mask) == '0) late_old_kicks[n][index]++;
    else if ((old_fits & taps_mask) == '0) late_new_kicks[n][index]++;
    return 1'b1;
  endfunction

  // whole turns old, then new
  function automatic void late_verdict(int n);
    int from;
    int olds;
    int news;
    int errors_before;
    from = -1;
    errors_before = errors;
    for (int turn = late_first[n]; turn <= late_last[n]; turn++) begin
      olds = late_old_kicks[n][turn - late_first[n]];
      news = late_new_kicks[n][turn - late_first[n]];
      if (olds > 0 && news > 0)
        fail($sformatf("lane %0d turn %0d mixes the old and the new KICK (%0d and %0d kicks)", n, turn, olds, news));
      else if (olds == 0 && news == 0)
        fail($sformatf("lane %0d turn %0d has no kick that tells the old KICK from the new", n, turn));
      else if (news > 0 && from < 0)
        from = turn;
      else if (olds > 0 && from >= 0)
        fail($sformatf("lane %0d turn %0d went back to the old KICK", n, turn));
    end
    if (from < 0)
      fail($sformatf("lane %0d KICK %s never applied", n, late_where[n]));
    else if (from < late_low[n] || from > late_high[n])
      fail($sformatf("lane %0d KICK %s applies from turn %0d, expected from turn %0d to %0d", n, late_where[n], from,
                     late_low[n], late_high[n]));
    else if (errors == errors_before)
      note($sformatf("lane %0d KICK %s applies from turn %0d (turn %0d to %0d allowed)", n, late_where[n], from,
                     late_low[n], late_high[n]));
    late_watch[n] = 1'b0;
  endfunction

  // the expectation for each number of taps still consistent with the run
  function automatic string kick_text(slot_result item);
    string text;
    text = "";
    for (int t = 0; t < TAPS_CHOICES; t++)
      if (taps_mask[t] && (t == 0 || !taps_mask[t-1] || item.kick[t] != item.kick[t-1]))
        text = {text, $sformatf("%s%h (TAPS %0d)", text == "" ? "" : " or ", item.kick[t], TAPS_LOW + t)};
    return text;
  endfunction

  function automatic string record_text(slot_result item);
    logic [61:0] expected;
    expected = item.record;
    for (int t = 0; t < TAPS_CHOICES; t++) if (taps_mask[t]) begin
      expected[1] = item.sat[t];
      break;
    end
    return $sformatf("%h", expected);
  endfunction

  function automatic string item_text(slot_result item);
    return $sformatf("lane %0d segment %0d edge %0d slot %0d turn %0d", item.lane, item.segment, item.adc_index,
                     item.slot, item.turn);
  endfunction

  function automatic bit in_dac_skip(int n, slot_result item);
    longint leave;
    if (!latency_known[n]) return 1'b0;
    leave = item.adc_fs + latency_fs[n];
    return leave >= dac_skip_low[n] && leave <= dac_skip_high[n];
  endfunction

  function automatic string latency_key(int n);
    return $sformatf("%0d/%0d/%0d/%0d", n, model.lanes[n].pop_cycle(), model.lanes[n].tx_cycle(), core_epoch);
  endfunction

  // expected latency for a legal placement. The ADC edge falls in the cycle two phases before
  // the reported ADC phase, the kick is written at TX_CYCLE two slot times after the pop, and the
  // DAC output register loads two DAC cycles after the edge that first samples the write.
  function automatic bit expected_latency(int n, slot_result item, output longint expected);
    int pop;
    int tx;
    int pop_lead;
    int tx_lead;
    longint pop_index;
    longint write_fs;
    longint dac_start_fs;
    longint dac_edge_fs;
    expected = 0;
    if (!placed[n] || measured_adc[n] < 0 || measured_dac[n] < 0) return 1'b0;
    if (item.segment != model.lanes[n].segment) return 1'b0;
    pop = model.lanes[n].pop_cycle();
    tx = model.lanes[n].tx_cycle();
    pop_lead = (pop - measured_adc[n] + 9) % 9;
    tx_lead = (tx - measured_dac[n] + 9) % 9;
    if (pop_lead < 2 || pop_lead > 6 || tx_lead > 4) return 1'b0;
    pop_index = item.adc_cycle + pop_lead + 2;
    write_fs = core_rise_fs(pop_index - pop + 18 + tx + 1);
    dac_start_fs = converter_start_fs(dac_phase[n]);
    dac_edge_fs = dac_start_fs + ((write_fs - dac_start_fs) / conv_fs + 1) * conv_fs;
    expected = dac_edge_fs + 2 * conv_fs - item.adc_fs;
    return 1'b1;
  endfunction

  function automatic void check_latency(int n, slot_result item, longint measured);
    string key;
    longint expected;
    if (expected_latency(n, item, expected)) begin
      latencies_derived++;
      if (measured != expected)
        fail($sformatf("lane %0d latency %0.3f ns, expected %0.3f ns from ADC phase %0d and DAC phase %0d", n,
                       ns_of(measured), ns_of(expected), measured_adc[n], measured_dac[n]));
    end
    key = latency_key(n);
    if (latency_table.exists(key)) begin
      if (latency_table[key] != measured)
        fail($sformatf("lane %0d latency %0.3f ns, was %0.3f ns with the same placement", n, ns_of(measured),
                       ns_of(latency_table[key])));
    end else begin
      latency_table[key] = measured;
      note($sformatf("lane %0d latency %0.3f ns from ADC edge to DAC edge (POP_CYCLE %0d, TX_CYCLE %0d)", n,
                     ns_of(measured), model.lanes[n].pop_cycle(), model.lanes[n].tx_cycle()));
    end
    if (placed[n] && measured > LATENCY_LIMIT_FS)
      fail($sformatf("lane %0d latency %0.3f ns exceeds 64 ns", n, ns_of(measured)));
    latency_fs[n] = measured;
    latency_known[n] = 1'b1;
  endfunction

  function automatic string kick_candidates(int n, logic [15:0] data, longint load_fs);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int i = 0; i < kick_queue[n].size() && shown < 3; i++)
      if (kick_queue[n][i].kick[TAPS_CHOICES-1] == data) begin
        text = {text, $sformatf("; fits %s at latency %0.3f ns", item_text(kick_queue[n][i]),
                                ns_of(load_fs - kick_queue[n][i].adc_fs))};
        shown++;
      end
    if (latency_known[n]) text = {text, $sformatf("; latency before %0.3f ns", ns_of(latency_fs[n]))};
    return text;
  endfunction

  function automatic int resume_point(int n, longint load_fs, output bit by_latency);
    by_latency = 1'b0;
    if (dac_reset_seen[n] && latency_known[n]) begin
      for (int i = 0; i < kick_queue[n].size(); i++)
        if (kick_queue[n][i].segment == dac_last_segment[n] && kick_queue[n][i].adc_fs + latency_fs[n] == load_fs) begin
          by_latency = 1'b1;
          return i;
        end
    end
    for (int i = 0; i < kick_queue[n].size(); i++)
      if (kick_queue[n][i].segment != dac_last_segment[n] &&
          (i == 0 || kick_queue[n][i].segment != kick_queue[n][i-1].segment)) return i;
    return -1;
  endfunction

  function automatic void dac_kick(int n, logic [15:0] data, longint load_fs);
    slot_result item;
    int target;
    bit by_latency;
    if (dac_in_stream[n]) begin
      if (kick_queue[n].size() == 0) begin
        fail($sformatf("lane %0d kick %h with no sample behind it", n, data));
        return;
      end
      item = kick_queue[n][0];
      if (item.segment != dac_last_segment[n] || item.adc_index != dac_last_edge[n] + 1) begin
        fail($sformatf("lane %0d kick %h after the end of its stream, next expected %s", n, data, item_text(item)));
        return;
      end
      if (latency_known[n] && load_fs - item.adc_fs != latency_fs[n])
        fail($sformatf("lane %0d latency moved from %0.3f to %0.3f ns at %s", n, ns_of(latency_fs[n]),
                       ns_of(load_fs - item.adc_fs), item_text(item)));
    end else begin
      target = resume_point(n, load_fs, by_latency);
      if (target < 0) begin
        fail($sformatf("lane %0d kick %h after a gap that no stop or reset explains%s", n, data,
                       kick_candidates(n, data, load_fs)));
        return;
      end
      for (int i = 0; i < target; i++) begin
        item = kick_queue[n][i];
        if (!item.optional && !in_dac_skip(n, item)) fail($sformatf("lane %0d kick never sent: %s", n, item_text(item)));
      end
      repeat (target) void'(kick_queue[n].pop_front());
      item = kick_queue[n][0];
      if (!by_latency) check_latency(n, item, load_fs - item.adc_fs);
      dac_reset_seen[n] = 1'b0;
    end
    if (late_watched(item) ? !late_kick_fits(item, data) : !kick_fits(item, data))
      fail($sformatf("lane %0d kick %h, expected %s at %s", n, data, kick_text(item), item_text(item)));
    kicks_checked++;
    dac_in_stream[n] = 1'b1;
    dac_last_segment[n] = item.segment;
    dac_last_edge[n] = item.adc_index;
    void'(kick_queue[n].pop_front());
  endfunction

  function automatic void kick_deadlines(int n, longint now);
    slot_result item;
    longint allowance;
    while (kick_queue[n].size() > 0) begin
      item = kick_queue[n][0];
      allowance = latency_known[n] ? latency_fs[n] : 0;
      if (allowance < 80 * FS_PER_NS) allowance = 80 * FS_PER_NS;
      if (now <= item.adc_fs + allowance + 2 * conv_fs) break;
      if (!item.optional && !in_dac_skip(n, item)) fail($sformatf("lane %0d kick missing: %s", n, item_text(item)));
      void'(kick_queue[n].pop_front());
    end
  endfunction

  function automatic void dac_sample(int n);
    logic valid;
    logic [15:0] data;
    valid = dac_valid[n];
    data = dac_data[n];
    if (!dac_checks[n]) return;
    if (dac_quiet[n] && valid !== 1'b0) fail($sformatf("lane %0d dac_valid high while the DAC side is held", n));
    if (valid === 1'b1) begin
      dac_kicks[n]++;
      dac_kick(n, data, dac_rise_fs[n]);
    end else begin
      if (valid !== 1'b0) fail($sformatf("lane %0d dac_valid unknown", n));
      if (data !== 16'h0000) fail($sformatf("lane %0d dac_data %h while dac_valid is low", n, data));
      dac_in_stream[n] = 1'b0;
    end
    kick_deadlines(n, now_fs());
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane_monitors
    always @(negedge adc_clk[n]) drive_adc(n);
    always @(posedge adc_clk[n]) adc_edge(n);
    always @(negedge dac_clk[n]) dac_sample(n);
  end

  // record checking

  bit est_checks = 1'b0;
  bit est_quiet = 1'b0;
  bit est_stalled = 1'b0;
  logic [63:0] est_stalled_data = '0;
  longint drop_low_fs = 0;
  longint drop_high_fs = -1;
  longint counted_drops = 0;
  int record_min_segment [4] = '{4{0}};
  bit order_check = 1'b0;
  longint order_last = -1;

  typedef enum int {READY_ALWAYS, READY_HOLD, READY_PATTERN} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  bit ready_frame [9] = '{9{1'b1}};
  int ready_phase = 0;
  longint ready_cycles = 0;

  function automatic bit record_fits(slot_result item, logic [61:0] data);
    bit [TAPS_CHOICES-1:0] fits;
    logic [61:0] expected;
    for (int t = 0; t < TAPS_CHOICES; t++) begin
      expected = item.record;
      expected[1] = item.sat[t];
      fits[t] = (expected === data);
      if (late_watched(item)) begin
        expected[1] = sat_under(item, t, late_old[item.lane]);
        fits[t] |= (expected === data);
        expected[1] = sat_under(item, t, late_new[item.lane]);
        fits[t] |= (expected === data);
      end
    end
    if ((fits & taps_mask) == '0) return 1'b0;
    if (item.needs_taps) taps_mask &= fits;
    return 1'b1;
  endfunction

  function automatic bit droppable(slot_result item);
    return item.adc_fs >= drop_low_fs && item.adc_fs <= drop_high_fs;
  endfunction

  function automatic void record_arrived(logic [63:0] data);
    int n;
    int target;
    slot_result item;
    longint key;
    n = int'(data[63:62]);
    target = -1;
    for (int i = 0; i < record_queue[n].size(); i++) begin
      item = record_queue[n][i];
      if (item.record[61:55] == data[61:55] && item.record[16:5] == data[16:5] && record_fits(item, data[61:0])) begin
        target = i;
        break;
      end
    end
    if (target < 0) begin
      if (record_queue[n].size() > 0) begin
        fail($sformatf("lane %0d record %h, expected %s at %s", n, data[61:0], record_text(record_queue[n][0]),
                       item_text(record_queue[n][0])));
        void'(record_queue[n].pop_front());
      end else begin
        fail($sformatf("lane %0d record %h with no sample behind it", n, data[61:0]));
      end
      return;
    end
    for (int i = 0; i < target; i++) begin
      item = record_queue[n][i];
      if (item.optional) continue;
      if (droppable(item)) counted_drops++;
      else fail($sformatf("lane %0d record lost: %s", n, item_text(item)));
    end
    item = record_queue[n][target];
    if (item.segment < record_min_segment[n])
      fail($sformatf("lane %0d record from before the core reset: %s", n, item_text(item)));
    if (order_check) begin
      key = item.adc_index * 4 + n;
      if (key <= order_last)
        fail($sformatf("lane %0d record of edge %0d out of lane order (previous key %0d)", n, item.adc_index, order_last));
      order_last = key;
    end
    records_checked++;
    repeat (target + 1) void'(record_queue[n].pop_front());
  endfunction

  function automatic void record_deadlines(longint now, longint allowance);
    slot_result item;
    for (int n = 0; n < 4; n++) begin
      while (record_queue[n].size() > 0) begin
        item = record_queue[n][0];
        if (now <= item.adc_fs + allowance) break;
        if (!item.optional) begin
          if (droppable(item)) counted_drops++;
          else fail($sformatf("lane %0d record missing: %s", n, item_text(item)));
        end
        void'(record_queue[n].pop_front());
      end
    end
  endfunction

  function automatic bit next_ready();
    ready_cycles++;
    case (ready_mode)
      READY_HOLD: return 1'b0;
      READY_PATTERN: begin
        ready_phase = (ready_phase + 1) % 9;
        if (ready_phase == 0) begin
          // four low cycles in every nine keep the queue from filling
          for (int i = 0; i < 9; i++) ready_frame[i] = 1'b1;
          for (int k = 0; k < 4; k++) ready_frame[span(hash3(77, int'(ready_cycles), k), 0, 8)] = 1'b0;
        end
        return ready_frame[ready_phase];
      end
      default: return 1'b1;
    endcase
  endfunction

  // est_ready changes at the falling edge and is taken with est_valid at the next rising edge
  always @(negedge core_clk) begin : est_monitor
    logic valid;
    logic ready;
    logic [63:0] data;
    valid = est_valid;
    data = est_data;
    if (est_checks) begin
      if (est_quiet && valid !== 1'b0) fail("est_valid high during the core reset");
      if (est_stalled && (valid !== 1'b1 || data !== est_stalled_data))
        fail($sformatf("est_data or est_valid changed while stalled: %h to %b %h", est_stalled_data, valid, data));
    end
    ready = next_ready();
    est_ready = ready;
    if (est_checks && valid === 1'b1 && ready) record_arrived(data);
    est_stalled = est_checks && !est_quiet && valid === 1'b1 && !ready;
    est_stalled_data = data;
  end

  initial begin : record_watch
    forever begin
      #(delay_of(2000 * FS_PER_NS));
      if (ready_mode == READY_ALWAYS && !finishing) record_deadlines(now_fs(), 3000 * FS_PER_NS);
    end
  end

  // register port

  bit cfg_checks = 1'b0;
  bit cfg_quiet = 1'b0;
  bit cfg_busy = 1'b0;
  bit cfg_aborted = 1'b0;
  longint cfg_req_fs = 0;
  int cfg_accesses = 0;

  always @(negedge cfg_clk) begin : cfg_monitor
    if (cfg_checks) begin
      if (cfg_quiet && cfg_ack !== 1'b0) fail("cfg_ack high while the register port is held in reset");
      if (cfg_ack === 1'b0 && cfg_rdata !== 32'h0) fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) fail("cfg_ack unknown");
    end
  end

  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit at_once);
    int waited;
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    if (!at_once) @(negedge cfg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    cfg_req_fs = now_fs();
    cfg_aborted = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_aborted || cfg_ack === 1'b1) break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("register access to %h not acknowledged", addr));
        break;
      end
    end
    if (!cfg_aborted && cfg_ack === 1'b1) begin
      rdata = cfg_rdata;
      cfg_req = 1'b0;
      waited = 0;
      while (!cfg_aborted && cfg_ack !== 1'b0) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 300) begin
          fail($sformatf("cfg_ack for %h never fell", addr));
          break;
        end
      end
    end
    cfg_req = 1'b0;
    cfg_accesses++;
    cfg_busy = 1'b0;
  endtask

  function automatic int lane_of(logic [15:0] addr);
    if (addr[15:12] == 4'h1 && addr[11:10] == 2'b00) return int'(addr[9:8]);
    return -1;
  endfunction

  function automatic logic [15:0] lane_addr(int n, int a);
    return 16'h1000 + 16'(n * 16'h100) + 16'(a);
  endfunction

  function automatic bit slot_safe(int n);
    return track[n] == LANE_STOPPED || (model.lanes[n].slot >= 4 && model.lanes[n].slot <= 104);
  endfunction

  function automatic void apply_write(logic [15:0] addr, logic [31:0] data);
    int n;
    int a;
    n = lane_of(addr);
    a = int'(addr[7:0]);
    if (addr == 16'h0001) begin
      if (data[0]) model.arm();
    end else if (addr == 16'h0002) begin
      model.commit(int'(data[5:0]));
    end else if (addr == 16'h0003) begin
      model.drops = 0;
      counted_drops = 0;
    end else if (addr >= 16'h0100 && addr <= 16'h010F) begin
      model.stage_write(int'(addr[3:0]), data);
    end else if (n >= 0) begin
      if (lane_setting_addr(a)) model.lanes[n].held[a] = lane_store(a, data);
      if (a == REG_STATUS) begin
        model.lanes[n].status_sure &= ~data[4:0];
        model.lanes[n].status_maybe &= ~data[4:0];
      end
    end
  endfunction

  // settings and swaps must reach a running lane away from its slot 0, where the
  // specification leaves the turn of application free.
  task automatic wait_safe(bit [3:0] lanes);
    bit ready;
    for (int waited = 0; ; waited++) begin
      if (waited == 6 * SLOTS) begin
        fail($sformatf("bench: lanes %b never reach a common safe window", lanes));
        break;
      end
      ready = 1'b1;
      for (int n = 0; n < 4; n++) if (lanes[n]) begin
        if (track[n] == LANE_RUN && !(model.lanes[n].slot >= 8 && model.lanes[n].slot <= 40)) ready = 1'b0;
        if (track[n] != LANE_RUN && markers_on[n] && !(gen_pos[n] >= 8 && gen_pos[n] <= 40)) ready = 1'b0;
      end
      if (ready) break;
      @(posedge adc_clk[0]);
    end
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    int n;
    int a;
    bit stops;
    bit [3:0] watched;
    int turn_at_request [4];
    logic [31:0] stored;
    logic [31:0] unused;
    n = lane_of(addr);
    a = int'(addr[7:0]);
    stored = lane_store(REG_CTRL, data);
    stops = (n >= 0 && a == REG_CTRL && stored[7:0] != model.lanes[n].held[REG_CTRL][7:0]);
    watched = '0;
    if (n >= 0 && lane_setting_addr(a)) watched[n] = 1'b1;
    if (addr == 16'h0001) watched = 4'hF;
    for (int i = 0; i < 4; i++) begin
      turn_at_request[i] = model.lanes[i].turn;
      if (watched[i] && track[i] == LANE_RUN && !slot_safe(i))
        fail($sformatf("bench: write to %h issued near slot 0 of lane %0d", addr, i));
    end
    if (stops) stop_begin(n, 48 * FS_PER_NS);
    cfg_access(1'b1, addr, data, unused, 1'b0);
    for (int i = 0; i < 4; i++)
      if (watched[i] && track[i] == LANE_RUN && (!slot_safe(i) || model.lanes[i].turn != turn_at_request[i]))
        fail($sformatf("bench: write to %h acknowledged near slot 0 of lane %0d", addr, i));
    if (!cfg_aborted) apply_write(addr, data);
    if (stops) stop_end(n, now_fs());
  endtask

  function automatic void expected_read(logic [15:0] addr, output logic [31:0] value, output logic [31:0] mask);
    int n;
    int a;
    lane_model lane;
    n = lane_of(addr);
    a = int'(addr[7:0]);
    value = '0;
    mask = '1;
    if (addr == 16'h0000) value = ID_VALUE;
    else if (addr == 16'h0001) value = model.swap_value();
    else if (addr == 16'h0002) value = model.commit_value();
    else if (addr == 16'h0003) value = 32'(model.drops);
    else if (addr >= 16'h0100 && addr <= 16'h010F) begin
      value = model.staging[addr[3:0]];
      if (!model.staging_known[addr[3:0]]) mask = '0;
    end else if (n >= 0) begin
      lane = model.lanes[n];
      if (lane_setting_addr(a)) value = lane.held[a];
      else if (a == REG_STATUS) begin
        value = {23'b0, track[n] == LANE_RUN, 3'b0, lane.status_sure};
        mask = ~{27'b0, lane.status_maybe};
        if (track[n] == LANE_STOPPING || !slot_safe(n)) mask[8] = 1'b0;
      end else if (a == REG_PHASE) begin
        mask = '0;
      end else if (a == REG_TURNS) begin
        value = 32'(lane.turn & 16'hFFFF);
        if (!lane.turn_valid || track[n] == LANE_STOPPING || !slot_safe(n)) mask = '0;
      end
    end
  endfunction

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input bit at_once);
    logic [31:0] value_before;
    logic [31:0] mask_before;
    logic [31:0] value_after;
    logic [31:0] mask_after;
    expected_read(addr, value_before, mask_before);
    cfg_access(1'b0, addr, 32'h0, data, at_once);
    if (cfg_aborted) return;
    expected_read(addr, value_after, mask_after);
    // the read is served somewhere between request and acknowledge
    if (((data ^ value_before) & mask_before) != 0 && ((data ^ value_after) & mask_after) != 0)
      fail($sformatf("read %h = %h, expected %h (bits %h)", addr, data, value_after, mask_after));
  endtask

  task automatic reg_check(logic [15:0] addr);
    logic [31:0] data;
    reg_read(addr, data, 1'b0);
  endtask

  // converter phases and crossing placement

  int phase_reference_adc = -1;
  int phase_reference_dac = -1;
  longint release_cycle = 0;
  int measured_adc [4] = '{4{-1}};
  int measured_dac [4] = '{4{-1}};
  int place_pop [4] = '{4{0}};
  int place_tx [4] = '{4{0}};

  function automatic void phase_value_check(int n, logic [31:0] value, bit adc_may_restart);
    int adc;
    int dac;
    int adc_ref;
    int dac_ref;
    adc = int'(value[3:0]);
    dac = int'(value[7:4]);
    if (value[31:10] !== '0 || value[9] !== 1'b1 || (value[8] !== 1'b1 && !adc_may_restart) || adc > 8 || dac > 8) begin
      fail($sformatf("lane %0d PHASE %h", n, value));
      return;
    end
    dac_ref = int'(((longint'(dac) - dac_phase[n] + release_cycle) % 9 + 9) % 9);
    adc_ref = int'(((longint'(adc) - adc_phase[n] + release_cycle) % 9 + 9) % 9);
    if (phase_reference_dac < 0) phase_reference_dac = dac_ref;
    if (dac_ref != phase_reference_dac)
      fail($sformatf("lane %0d DAC phase %0d does not follow the clocks (offset %0d, was %0d)", n, dac, dac_ref,
                     phase_reference_dac));
    if (value[8] === 1'b1) begin
      if (phase_reference_adc < 0) phase_reference_adc = adc_ref;
      if (adc_ref != phase_reference_adc)
        fail($sformatf("lane %0d ADC phase %0d does not follow the clocks (offset %0d, was %0d)", n, adc, adc_ref,
                       phase_reference_adc));
      measured_adc[n] = adc;
    end
    measured_dac[n] = dac;
  endfunction

  task automatic read_phase(int n, bit at_once, bit adc_may_restart);
    logic [31:0] value;
    cfg_access(1'b0, lane_addr(n, REG_PHASE), 32'h0, value, at_once);
    if (!cfg_aborted) phase_value_check(n, value, adc_may_restart);
  endtask

  // pop three cycles after the ADC toggle is seen and write two after the DAC toggle,
  // which keeps each crossing at least two cycles from the converter edge
  task automatic place_lane(int n);
    read_phase(n, 1'b0, 1'b0);
    place_pop[n] = (measured_adc[n] + 3) % 9;
    place_tx[n] = (measured_dac[n] + 2) % 9;
  endtask

  // lane settings

  logic [31:0] lane_settings [4][16];

  function automatic void default_settings();
    int dec [4] = '{0, 1, 2, 0};
    int k_dc [4] = '{4, 8, 12, 12};
    int a_iq [4] = '{2, 3, 4, 5};
    int k_p [4] = '{6, 8, 10, 12};
    int k_i [4] = '{10, 11, 12, 9};
    int gain [4] = '{1200, -900, 700, 2000};
    int sh [4] = '{12, 11, 10, 13};
    for (int n = 0; n < 4; n++) begin
      for (int a = 0; a < 16; a++) lane_settings[n][a] = '0;
      lane_settings[n][REG_CTRL] = 32'(dec[n] << 8 | k_dc[n] << 12 | a_iq[n] << 16 | k_p[n] << 20 | k_i[n] << 24);
      lane_settings[n][REG_KICK] = {11'b0, 5'(sh[n]), 16'(gain[n])};
      // each lane starts on the boundary between bins 2n and 2n+1, so its slots move between the two
      lane_settings[n][REG_BIN_SHIFT] = 32'd12;
      lane_settings[n][REG_FREQ_INIT] = 32'(40000 + 1000 * n);
      lane_settings[n][REG_FREQ_LOW] = 32'(40000 + 1000 * n - 4096 * (2 * n + 1));
      lane_settings[n][REG_MASK0] = 32'hFFFF_FFFF;
      lane_settings[n][REG_MASK0 + 1] = 32'hFFFF_FFFF;
      lane_settings[n][REG_MASK0 + 2] = 32'hFFFF_FFFF;
      lane_settings[n][REG_MASK0 + 3] = 32'h0000_3FFF;
    end
  endfunction

  // CTRL goes last: a new placement restarts the lane, which then starts with every setting
  task automatic write_lane(int n);
    logic [31:0] ctrl;
    ctrl = lane_settings[n][REG_CTRL];
    ctrl[3:0] = 4'(place_pop[n]);
    ctrl[7:4] = 4'(place_tx[n]);
    for (int a = 1; a < 12; a++) if (lane_setting_addr(a)) begin
      wait_safe(4'b1 << n);
      reg_write(lane_addr(n, a), lane_settings[n][a]);
    end
    wait_safe(4'b1 << n);
    reg_write(lane_addr(n, REG_CTRL), ctrl);
    placed[n] = 1'b1;
  endtask

  // tap sets: a shared base with a few words that depend on the bank and the bin

  function automatic bit varied_word(int word);
    return word == 0 || word == 3 || word == 7 || word == 12;
  endfunction

  function automatic logic [31:0] tap_word(int bank, int bin, int word);
    int unsigned h;
    h = varied_word(word) ? hash3(1000 + bank, bin, word) : hash3(2000, 0, word);
    return {16'(span(mix(h), -9000, 9000)), 16'(span(h, -9000, 9000))};
  endfunction

  task automatic stage_set(int bank, int bin);
    logic [31:0] word;
    for (int w = 0; w < 16; w++) begin
      word = tap_word(bank, bin, w);
      if (!model.staging_known[w] || model.staging[w] !== word) reg_write(16'h0100 + 16'(w), word);
    end
  endtask

  task automatic fill_row(int bin);
    stage_set(1 - model.active_bank, bin);
    reg_write(16'h0002, {26'b0, 6'(bin)});
  endtask

  task automatic fill_bank(int low, int high);
    for (int b = low; b <= high; b++) fill_row(b);
  endtask

  task automatic swap_when_idle();
    reg_write(16'h0001, 32'h1);
    repeat (4) @(negedge cfg_clk);
    reg_check(16'h0001);
  endtask

  // resets

  task automatic wait_fs(longint delay);
    if (delay > 0) #(delay_of(delay));
  endtask

  // rising edge k of core_clk, the one after which core_cycle reads k
  function automatic longint core_rise_fs(longint k);
    return (k - 1) * core_fs + (core_fs - core_fs / 2);
  endfunction

  function automatic longint next_core_edge_fs(longint after);
    longint first_edge;
    longint k;
    first_edge = core_fs - core_fs / 2;
    k = (after - first_edge + core_fs - 1) / core_fs;
    if (k < 0) k = 0;
    return first_edge + k * core_fs;
  endfunction

  task automatic core_reset_pulse(longint length, bit markers_after);
    longint release_at;
    core_rst_n = 1'b0;
    // released in mid-cycle, so that the slot timer starts on a known edge
    release_at = next_core_edge_fs(now_fs() + length) + core_fs / 2;
    core_ready_fs = release_at + 200 * FS_PER_NS;
    for (int n = 0; n < 4; n++) begin
      stop_begin(n, 72 * FS_PER_NS);
      markers_on[n] = markers_after;
    end
    fork
      begin
        wait_fs(10 * FS_PER_NS);
        for (int n = 0; n < 4; n++) stop_end(n, core_ready_fs);
        model.core_reset();
        core_epoch++;
        for (int n = 0; n < 4; n++) begin
          placed[n] = 1'b0;
          latency_known[n] = 1'b0;
          record_min_segment[n] = model.lanes[n].segment + 1;
          model.lanes[n].status_maybe = 5'b10100;
        end
      end
      begin
        wait_fs(4 * core_fs);
        if (!core_rst_n) est_quiet = 1'b1;
      end
      begin
        wait_fs(4 * conv_fs);
        if (!core_rst_n) for (int n = 0; n < 4; n++) dac_quiet[n] = 1'b1;
      end
      begin
        wait_fs(4 * cfg_fs);
        if (!core_rst_n) cfg_quiet = 1'b1;
      end
    join_none
    wait_fs(release_at - now_fs());
    est_quiet = 1'b0;
    for (int n = 0; n < 4; n++) dac_quiet[n] = 1'b0;
    cfg_quiet = 1'b0;
    core_rst_n = 1'b1;
    release_cycle = core_cycle + 1;
  endtask

  // markers are withheld while the converter is held, since the lane cannot see them
  task automatic adc_hold(int n);
    adc_rst_n[n] = 1'b0;
    markers_on[n] = 1'b0;
    stop_begin(n, 48 * FS_PER_NS);
    fork
      begin
        wait_fs(20 * FS_PER_NS);
        stop_end(n, FAR_FUTURE - 1);
        model.lanes[n].status_maybe[ST_RX_UNDERFLOW] = 1'b1;
      end
    join_none
  endtask

  task automatic adc_release(int n);
    adc_rst_n[n] = 1'b1;
    markers_on[n] = 1'b1;
    eligible_fs[n] = now_fs() + 100 * FS_PER_NS;
  endtask

  task automatic adc_reset_pulse(int n, longint length);
    bit markers;
    markers = markers_on[n];
    adc_hold(n);
    markers_on[n] = markers;
    wait_fs(length);
    adc_rst_n[n] = 1'b1;
    eligible_fs[n] = now_fs() + 100 * FS_PER_NS;
  endtask

  task automatic dac_reset_pulse(int n, longint length);
    longint start;
    start = now_fs();
    dac_rst_n[n] = 1'b0;
    dac_reset_seen[n] = 1'b1;
    dac_skip_low[n] = start - conv_fs;
    dac_skip_high[n] = start + length + 6 * conv_fs;
    model.lanes[n].status_maybe[ST_TX_UNDERFLOW] = 1'b1;
    model.lanes[n].status_maybe[ST_TX_OVERFLOW] = 1'b1;
    fork
      begin
        wait_fs(2 * conv_fs);
        if (!dac_rst_n[n]) dac_quiet[n] = 1'b1;
      end
    join_none
    wait_fs(length);
    dac_quiet[n] = 1'b0;
    dac_rst_n[n] = 1'b1;
  endtask

  task automatic cfg_reset_pulse(longint length);
    cfg_rst_n = 1'b0;
    if (cfg_busy) begin
      cfg_aborted = 1'b1;
      cfg_req = 1'b0;
    end
    fork
      begin
        wait_fs(2 * cfg_fs);
        if (!cfg_rst_n) cfg_quiet = 1'b1;
      end
    join_none
    wait_fs(length);
    cfg_quiet = 1'b0;
    cfg_rst_n = 1'b1;
  endtask

  task automatic all_resets();
    fork
      core_reset_pulse(CORE_RESET_FS, 1'b1);
      cfg_reset_pulse(CFG_RESET_FS);
      adc_reset_pulse(0, CONV_RESET_FS);
      adc_reset_pulse(1, CONV_RESET_FS);
      adc_reset_pulse(2, CONV_RESET_FS);
      adc_reset_pulse(3, CONV_RESET_FS);
      dac_reset_pulse(0, CONV_RESET_FS);
      dac_reset_pulse(1, CONV_RESET_FS);
      dac_reset_pulse(2, CONV_RESET_FS);
      dac_reset_pulse(3, CONV_RESET_FS);
    join
  endtask

  // every reset is asserted from time 0 and released at its minimum length
  task automatic power_up();
    fork
      begin
        wait_fs(CONV_RESET_FS);
        for (int n = 0; n < 4; n++) begin
          adc_rst_n[n] = 1'b1;
          dac_rst_n[n] = 1'b1;
        end
      end
      begin
        wait_fs(2 * conv_fs + 12 * FS_PER_NS);
        for (int n = 0; n < 4; n++) dac_checks[n] = 1'b1;
      end
      begin
        wait_fs(4 * cfg_fs + 8 * FS_PER_NS);
        cfg_quiet = !cfg_rst_n;
        cfg_checks = 1'b1;
      end
      begin
        wait_fs(8 * core_fs);
        est_quiet = !core_rst_n;
        est_checks = 1'b1;
      end
    join_none
    wait_fs(next_core_edge_fs(CORE_RESET_FS) + core_fs / 2 - now_fs());
    cfg_quiet = 1'b0;
    est_quiet = 1'b0;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_cycle = core_cycle + 1;
    core_ready_fs = now_fs() + 200 * FS_PER_NS;
    for (int n = 0; n < 4; n++) begin
      eligible_fs[n] = core_ready_fs;
      model.lanes[n].status_maybe = 5'b10100;
    end
  endtask

  // traffic helpers

  task automatic wait_edges(int lane, int count);
    repeat (count) @(posedge adc_clk[lane]);
  endtask

  task automatic wait_turns(int count);
    wait_edges(0, count * SLOTS);
  endtask

  task automatic bring_up(bit [3:0] lanes, int low_bin, int high_bin);
    for (int n = 0; n < 4; n++) if (lanes[n]) place_lane(n);
    for (int n = 0; n < 4; n++) if (lanes[n]) write_lane(n);
    fill_bank(low_bin, high_bin);
    swap_when_idle();
    wait_safe(lanes);
    for (int n = 0; n < 4; n++) if (lanes[n]) markers_on[n] = 1'b1;
  endtask

  task automatic clear_status(int n);
    wait_safe(4'b1 << n);
    reg_write(lane_addr(n, REG_STATUS), 32'h1F);
  endtask

  task automatic check_lanes(bit [3:0] lanes);
    for (int n = 0; n < 4; n++) if (lanes[n]) begin
      wait_safe(4'b1 << n);
      reg_check(lane_addr(n, REG_TURNS));
      reg_check(lane_addr(n, REG_STATUS));
    end
  endtask

  // tests

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SWAP = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_EST_DROPS = 16'h0003;
  localparam logic [15:0] ADDR_STAGE = 16'h0100;

  task automatic test_workload();
    longint start_fs;
    longint window_fs;
    longint start_kicks [4];
    real cycles;
    real worst;
    real per_kick;
    bring_up(4'hF, 0, 7);
    wait_turns(3);
    check_lanes(4'hF);
    // long enough for the lanes with DEC = 0 to fill their history, so every tap counts
    wait_edges(0, 1);
    start_fs = now_fs();
    for (int n = 0; n < 4; n++) start_kicks[n] = dac_kicks[n];
    wait_turns(32);
    window_fs = now_fs() - start_fs;
    cycles = real'(window_fs) / real'(core_fs);
    worst = 0.0;
    for (int n = 0; n < 4; n++) begin
      per_kick = (dac_kicks[n] == start_kicks[n]) ? cycles : cycles / real'(dac_kicks[n] - start_kicks[n]);
      note($sformatf("lane %0d: %0d kicks in %0.1f core cycles", n, dac_kicks[n] - start_kicks[n], cycles));
      if (per_kick > worst) worst = per_kick;
    end
    $display("FIGURE core_cycles_per_kick %0.3f", worst);
    if (worst > 9.001) fail($sformatf("%0.3f core cycles per kick in the slowest lane", worst));
    check_lanes(4'hF);
    if ($countones(taps_mask) != 1) fail("bench: the kicks did not settle the number of taps");
  endtask

  task automatic test_aligned();
    order_check = 1'b1;
    bring_up(4'hF, 0, 7);
    wait_turns(4);
    check_lanes(4'hF);
  endtask

  task automatic test_swap();
    bring_up(4'hF, 0, 7);
    fill_bank(0, 7);
    wait_turns(2);

    // swap under traffic, with a commit refused while it is pending
    stage_set(2, 3);
    wait_safe(4'hF);
    reg_write(ADDR_SWAP, 32'h1);
    reg_check(ADDR_SWAP);
    reg_write(ADDR_COMMIT, 32'd3);
    reg_check(ADDR_COMMIT);
    wait_turns(1);
    wait_safe(4'hF);
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);

    // a staging write and a second arm while a swap is pending
    wait_turns(1);
    wait_safe(4'hF);
    reg_write(ADDR_SWAP, 32'h1);
    reg_write(ADDR_STAGE + 16'd5, 32'h1234_5678);
    reg_write(ADDR_SWAP, 32'h1);
    reg_check(ADDR_SWAP);
    wait_turns(1);
    wait_safe(4'hF);
    reg_check(ADDR_SWAP);
    reg_check(ADDR_STAGE + 16'd5);
    reg_write(ADDR_COMMIT, 32'd3);
    reg_check(ADDR_COMMIT);
    wait_safe(4'hF);
    reg_write(ADDR_SWAP, 32'h1);
    wait_turns(2);

    // swap with one converter held in reset: the stopped lane counts as switched
    wait_safe(4'b0100);
    adc_hold(2);
    stage_set(2, 4);
    wait_safe(4'b1011);
    reg_write(ADDR_SWAP, 32'h1);
    reg_check(ADDR_SWAP);
    reg_write(ADDR_COMMIT, 32'd4);
    reg_check(ADDR_COMMIT);
    wait_turns(1);
    wait_safe(4'b1011);
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);
    stage_set(1 - model.active_bank, 5);
    reg_write(ADDR_COMMIT, 32'd5);
    reg_check(ADDR_COMMIT);
    wait_safe(4'hF);
    adc_release(2);
    read_phase(2, 1'b1, 1'b1);
    wait_turns(2);

    // the row committed after the swap comes into use with the next one
    wait_safe(4'hF);
    reg_write(ADDR_SWAP, 32'h1);
    wait_turns(2);
    check_lanes(4'hF);
  endtask

  // host inputs that settle apart

  int settle_count = 0;
  longint settle_req_fs = 0;
  longint settle_command_fs = 0;

  // every input settles between 100 ps and 9 ns after its launching edge, which keeps the
  // changes clear of both cfg_clk edges in a zero-delay netlist run.
  function automatic void settle_times(int salt, output longint req_fs, output longint command_fs);
    int unsigned h;
    int early;
    int late;
    int anywhere;
    h = hash3(9, settle_count, salt);
    early = span(h, 100, 1500);
    late = span(mix(h), 6500, 9000);
    anywhere = span(mix(h ^ 32'h5A5A_5A5A), 100, 6000);
    case (settle_count % 4)
      0: begin
        req_fs = early;
        command_fs = late;
      end
      1: begin
        req_fs = anywhere;
        command_fs = anywhere + span(mix(mix(h)), 1500, 3000);
      end
      2: begin
        req_fs = late;
        command_fs = early;
      end
      default: begin
        req_fs = span(mix(h), 100, 9000);
        command_fs = span(mix(mix(h)), 100, 9000);
      end
    endcase
    req_fs *= 1000;
    command_fs *= 1000;
  endfunction

  task automatic host_drive(bit req, bit write, logic [15:0] addr, logic [31:0] wdata, longint req_fs,
                            longint command_fs);
    @(posedge cfg_clk);
    fork
      begin
        wait_fs(req_fs);
        cfg_req = req;
      end
      begin
        wait_fs(command_fs);
        cfg_we = write;
        cfg_addr = addr;
        cfg_wdata = wdata;
      end
    join
  endtask

  function automatic logic [15:0] decoy_addr(int unsigned h);
    case (h % 4)
      0: return ADDR_ID;
      1: return ADDR_STAGE + 16'(h[7:4]);
      2: return lane_addr(int'(h[9:8]), REG_BIN_SHIFT);
      default: return lane_addr(int'(h[9:8]), REG_MASK0 + int'(h[11:10]));
    endcase
  endfunction

  // once cfg_ack is high the host may change the command, so the next access starts over the
  // junk put here or, every third time, over this access's own command
  task automatic settled_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata);
    longint req_fs;
    longint command_fs;
    int unsigned h;
    int waited;
    wait (!cfg_busy);
    cfg_busy = 1'b1;
    settle_times(0, req_fs, command_fs);
    settle_req_fs = req_fs;
    settle_command_fs = command_fs;
    cfg_aborted = 1'b0;
    host_drive(1'b1, write, addr, wdata, req_fs, command_fs);
    cfg_req_fs = now_fs();
    rdata = '0;
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) break;
      waited++;
      if (waited > 300) begin
        fail($sformatf("register access to %h not acknowledged", addr));
        break;
      end
    end
    rdata = cfg_rdata;

    settle_times(1, req_fs, command_fs);
    h = hash3(9, settle_count, 2);
    if (settle_count % 3 == 2) host_drive(1'b0, write, addr, wdata, req_fs, command_fs);
    else host_drive(1'b0, !write, decoy_addr(h), mix(h), req_fs, command_fs);
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 300) begin
        fail($sformatf("cfg_ack for %h never fell", addr));
        break;
      end
    end
    settle_count++;
    cfg_accesses++;
    cfg_busy = 1'b0;
  endtask

  function automatic string settle_text();
    return $sformatf("request %0.3f ns and command %0.3f ns after the cfg_clk edge", ns_of(settle_req_fs),
                     ns_of(settle_command_fs));
  endfunction

  task automatic settled_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    settled_access(1'b1, addr, data, rdata);
    if (rdata !== 32'h0) fail($sformatf("write %h returned cfg_rdata %h, %s", addr, rdata, settle_text()));
    apply_write(addr, data);
  endtask

  task automatic settled_read(logic [15:0] addr);
    logic [31:0] data;
    logic [31:0] value_before;
    logic [31:0] mask_before;
    logic [31:0] value_after;
    logic [31:0] mask_after;
    expected_read(addr, value_before, mask_before);
    settled_access(1'b0, addr, mix(hash3(9, settle_count, 3)), data);
    expected_read(addr, value_after, mask_after);
    if (((data ^ value_before) & mask_before) != 0 && ((data ^ value_after) & mask_after) != 0)
      fail($sformatf("read %h = %h, expected %h (bits %h), %s", addr, data, value_after, mask_after, settle_text()));
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] holes [12] = '{16'h0004, 16'h00FF, 16'h0110, 16'h0FFF, 16'h1005, 16'h100C, 16'h1013, 16'h10FF,
                                16'h13FF, 16'h1400, 16'h2000, 16'hFFFF};
    longint start;

    // global and staging pages
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_EST_DROPS);
    for (int w = 0; w < 16; w++) reg_write(ADDR_STAGE + 16'(w), hash3(5, w, 0));
    for (int w = 0; w < 16; w++) reg_check(ADDR_STAGE + 16'(w));
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_EST_DROPS, 32'hFFFF_FFFF);
    reg_check(ADDR_EST_DROPS);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFC7);
    reg_check(ADDR_COMMIT);
    swap_when_idle();
    reg_check(ADDR_COMMIT);

    // lane pages: stored fields, clamps and bits that read as 0
    for (int n = 0; n < 4; n++) begin
      reg_write(lane_addr(n, REG_CTRL), 32'hFFFF_FFFF);
      reg_check(lane_addr(n, REG_CTRL));
      reg_write(lane_addr(n, REG_CTRL), hash3(6, n, 0));
      reg_check(lane_addr(n, REG_CTRL));
      for (int a = 1; a < 12; a++) if (lane_setting_addr(a)) begin
        reg_write(lane_addr(n, a), hash3(6, n, a) | 32'h8000_0000);
        reg_check(lane_addr(n, a));
      end
      reg_write(lane_addr(n, REG_STATUS), 32'hFFFF_FFFF);
      reg_check(lane_addr(n, REG_STATUS));
      reg_write(lane_addr(n, REG_PHASE), 32'hFFFF_FFFF);
      read_phase(n, 1'b0, 1'b0);
      reg_write(lane_addr(n, REG_TURNS), 32'hFFFF_FFFF);
      reg_check(lane_addr(n, REG_TURNS));
    end

    // unmapped addresses read 0 and ignore writes
    foreach (holes[i]) begin
      reg_write(holes[i], 32'hFFFF_FFFF);
      reg_check(holes[i]);
    end
    for (int n = 0; n < 4; n++) for (int a = 0; a < 12; a++) if (lane_setting_addr(a)) reg_check(lane_addr(n, a));
    for (int w = 0; w < 16; w++) reg_check(ADDR_STAGE + 16'(w));

    // request and command settling apart within the input budget, in either order
    settled_read(ADDR_ID);
    for (int w = 0; w < 16; w++) begin
      new_value = hash3(9, w, 4);
      if (new_value == model.staging[w]) new_value = ~new_value;
      settled_write(ADDR_STAGE + 16'(w), new_value);
    end
    settled_read(ADDR_STAGE + 16'd15);
    for (int w = 0; w < 15; w++) settled_read(ADDR_STAGE + 16'(w));
    settled_write(ADDR_SWAP, 32'h1);
    settled_read(ADDR_SWAP);
    settled_write(ADDR_ID, 32'h0);
    settled_read(ADDR_ID);
    settled_write(ADDR_SWAP, 32'h1);
    settled_read(ADDR_SWAP);
    for (int n = 0; n < 4; n++) begin
      old_value = model.lanes[n].held[REG_BIN_SHIFT];
      new_value = hash3(9, n, 5) & 32'hFFFF_FFF0;
      new_value[3:0] = (old_value[3:0] == 4'(n + 1)) ? 4'(n + 9) : 4'(n + 1);
      settled_write(lane_addr(n, REG_BIN_SHIFT), new_value);
      old_value = model.lanes[n].held[REG_FREQ_INIT];
      new_value = hash3(9, n, 6);
      new_value[19:0] = ~old_value[19:0];
      settled_write(lane_addr(n, REG_FREQ_INIT), new_value);
    end
    for (int n = 3; n >= 0; n--) begin
      settled_read(lane_addr(n, REG_BIN_SHIFT));
      settled_read(lane_addr(n, REG_FREQ_INIT));
    end
    settled_read(ADDR_ID);

    // register port reset in each cycle of a handshake; the access may or may not be done
    for (int k = 0; k < 10; k++) begin
      old_value = model.staging[k];
      new_value = hash3(7, k, 0);
      fork
        begin
          logic [31:0] unused;
          cfg_access(1'b1, ADDR_STAGE + 16'(k), new_value, unused, 1'b0);
        end
      join_none
      wait (cfg_req);
      start = cfg_req_fs;
      wait_fs(start + k * cfg_fs + cfg_fs / 4 - now_fs());
      cfg_reset_pulse(CFG_RESET_FS);
      wait (!cfg_busy);
      cfg_access(1'b0, ADDR_STAGE + 16'(k), 32'h0, value, 1'b1);
      if (value !== old_value && value !== new_value)
        fail($sformatf("STAGE%0d %h after a register port reset, expected %h or %h", k, value, old_value, new_value));
      model.stage_write(k, value);
    end

    // core reset in each cycle of a handshake: the access is acknowledged after the reset
    for (int k = 0; k < 22; k++) begin
      longint offset;
      bit write;
      int n;
      write = (k % 2 == 0);
      n = k % 4;
      reg_write(lane_addr(n, REG_FREQ_LOW), hash3(8, k, 1));
      old_value = model.lanes[n].held[REG_FREQ_LOW];
      new_value = lane_store(REG_FREQ_LOW, hash3(8, k, 2));
      offset = (k < 12) ? k * core_fs : (k - 11) * (cfg_fs / 2);
      fork
        begin
          logic [31:0] result;
          cfg_access(write, lane_addr(n, REG_FREQ_LOW), new_value, result, 1'b0);
          if (!write && result !== old_value && result !== 32'h0)
            fail($sformatf("read across a core reset returned %h, expected %h or 0", result, old_value));
        end
      join_none
      wait (cfg_req);
      start = cfg_req_fs;
      wait_fs(start + offset - now_fs());
      core_reset_pulse(CORE_RESET_FS, 1'b0);
      wait (!cfg_busy);
      cfg_access(1'b0, lane_addr(n, REG_FREQ_LOW), 32'h0, value, 1'b0);
      if (value !== 32'h0 && !(write && value === new_value))
        fail($sformatf("FREQ_LOW %h after a core reset in a handshake, expected 0%s", value,
                       write ? $sformatf(" or %h", new_value) : ""));
      model.lanes[n].held[REG_FREQ_LOW] = value;
      reg_check(ADDR_STAGE + 16'(k % 16));
    end
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_EST_DROPS);

    // each converter reset alone, with an access in the first cycle after it
    for (int n = 0; n < 4; n++) begin
      adc_reset_pulse(n, CONV_RESET_FS);
      read_phase(n, 1'b1, 1'b1);
      dac_reset_pulse(n, CONV_RESET_FS);
      reg_read(lane_addr(n, REG_STATUS), value, 1'b1);
      read_phase(n, 1'b0, 1'b0);
    end

    // every reset together at its minimum length
    // start early in a turn, because the reset turns the markers on and the bench cannot tell whether a
    // lane sees a marker that comes just after the release.
    for (int n = 0; n < 4; n++) while (gen_pos[n] < 8 || gen_pos[n] > 40) @(posedge adc_clk[n]);
    all_resets();
    reg_read(lane_addr(3, REG_CTRL), value, 1'b1);
    for (int n = 0; n < 4; n++) for (int a = 0; a < 19; a++) reg_check(lane_addr(n, a));
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_EST_DROPS);
    for (int w = 0; w < 16; w++) reg_check(ADDR_STAGE + 16'(w));
  endtask

  task automatic test_backpressure();
    longint low_start;
    bring_up(4'hF, 0, 7);
    wait_turns(2);

    // hold est_ready low long enough to fill the queue
    wait_safe(4'hF);
    low_start = now_fs();
    drop_low_fs = low_start - 64 * FS_PER_NS;
    ready_mode = READY_HOLD;
    wait_fs(400 * core_fs);
    ready_mode = READY_ALWAYS;
    drop_high_fs = now_fs() + 10 * FS_PER_NS;
    wait_fs(300 * FS_PER_NS);
    record_deadlines(now_fs(), 200 * FS_PER_NS);
    note($sformatf("%0d records dropped", counted_drops));
    if (counted_drops == 0) fail("no record was dropped under backpressure");
    model.drops = counted_drops;
    reg_check(ADDR_EST_DROPS);
    reg_write(ADDR_EST_DROPS, 32'h0);
    reg_check(ADDR_EST_DROPS);
    drop_low_fs = 0;
    drop_high_fs = -1;

    // ready low in four of every nine cycles: every record passes, once and in order
    ready_mode = READY_PATTERN;
    wait_turns(3);
    ready_mode = READY_ALWAYS;
    reg_check(ADDR_EST_DROPS);
    check_lanes(4'hF);
  endtask

  task automatic test_gaps();
    // gaps, saturating gains, a zero shift and the largest shift
    lane_settings[0][REG_MASK0] = 32'hF0F0_FF0F;
    lane_settings[0][REG_MASK0 + 3] = 32'hFF12_3456;
    lane_settings[1][REG_MASK0 + 1] = 32'h0000_0000;
    lane_settings[1][REG_KICK] = {11'b0, 5'd4, 16'sd30000};
    lane_settings[2][REG_KICK] = {11'b0, 5'd0, -16'sd3};
    lane_settings[3][REG_KICK] = {11'b0, 5'd31, 16'h8000};
    signal_scale = 4;
    bring_up(4'hF, 0, 7);
    wait_turns(3);

    // mask changes in mid-turn: a newly filled bucket starts afresh, an emptied one keeps its state
    wait_safe(4'b0001);
    reg_write(lane_addr(0, REG_MASK0), 32'h0F0F_F0FF);
    wait_safe(4'b0010);
    reg_write(lane_addr(1, REG_MASK0 + 1), 32'hFFFF_0000);
    wait_safe(4'b0010);
    reg_write(lane_addr(1, REG_MASK0 + 2), 32'h00FF_FF00);
    wait_safe(4'b0100);
    reg_write(lane_addr(2, REG_KICK), {11'b0, 5'd1, 16'sd32767});
    wait_safe(4'b0100);
    reg_write(lane_addr(2, REG_MASK0 + 1), 32'hF00F_0FF0);
    wait_safe(4'b1000);
    reg_write(lane_addr(3, REG_MASK0), 32'h0000_FFFF);
    wait_turns(2);

    // the emptied buckets filled again carry on from the state they kept
    wait_safe(4'b0001);
    reg_write(lane_addr(0, REG_MASK0), 32'hFFFF_FFFF);
    wait_safe(4'b0010);
    reg_write(lane_addr(1, REG_MASK0 + 2), 32'hFFFF_FFFF);
    wait_safe(4'b0100);
    reg_write(lane_addr(2, REG_MASK0 + 1), 32'hFFFF_FFFF);
    wait_safe(4'b1000);
    reg_write(lane_addr(3, REG_MASK0), 32'hFFFF_FFFF);
    wait_turns(2);
    check_lanes(4'hF);
  endtask

  // a new value for one lane setting, chosen so that every bin stays within the filled rows 0 to 7
  function automatic logic [31:0] changed_setting(int n, int a);
    logic [31:0] value;
    value = model.lanes[n].held[a];
    case (a)
      REG_CTRL: begin
        value[10:8] = 3'((value[10:8] + 1) % 5);
        value[15:12] = value[15:12] - 4'd2;
        value[18:16] = value[18:16] - 3'd1;
        value[23:20] = value[23:20] + 4'd1;
        value[27:24] = value[27:24] + 4'd1;
      end
      REG_KICK: value = {11'b0, value[20:16] - 5'd1, -value[15:0]};
      REG_FREQ_LOW: value = value + 32'd2048;
      REG_FREQ_INIT: value = value + 32'd700;
      REG_BIN_SHIFT: value = value + 32'd1;
      REG_MASK0: value = 32'hFFFF_0F0F;
      REG_MASK0 + 1: value = 32'hF0F0_FFFF;
      REG_MASK0 + 2: value = 32'h0FFF_FFF0;
      default: value = 32'h00FF_FFFF;
    endcase
    return value;
  endfunction

  task automatic test_settings();
    int order [8] = '{REG_CTRL, REG_KICK, REG_FREQ_LOW, REG_BIN_SHIFT, REG_MASK0, REG_MASK0 + 1, REG_MASK0 + 2,
                      REG_MASK0 + 3};
    int a;
    int turn;
    bring_up(4'hF, 0, 7);
    wait_turns(2);

    // every field of every lane written in mid-turn, which must wait for the next turn.
    // FREQ_INIT changes in the turn in which MASK3 first fills slots 110 to 119, so their
    // first visits show which value they start from.
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 4; n++) begin
        a = order[(round + n) % 8];
        wait_safe(4'b1 << n);
        reg_write(lane_addr(n, a), changed_setting(n, a));
        if (a == REG_MASK0 + 3) begin
          turn = model.lanes[n].turn;
          while (model.lanes[n].turn == turn) @(posedge adc_clk[n]);
          wait_safe(4'b1 << n);
          reg_write(lane_addr(n, REG_FREQ_INIT), changed_setting(n, REG_FREQ_INIT));
        end
      end
    end
    wait_turns(2);
    check_lanes(4'hF);
    late_settings();
    check_lanes(4'hF);
  endtask

  // close after the last kicks are out
  task automatic late_close(int n);
    if (!late_watch[n]) return;
    while (model.lanes[n].turn * SLOTS + model.lanes[n].slot < (late_last[n] + 1) * SLOTS + 10) @(posedge adc_clk[n]);
    late_verdict(n);
  endtask

  // KICK of lane n, negated, with the request raised at a falling edge of cfg_clk in slot 'slot' or one of
  // the two after it. The write bypasses reg_write, whose checks keep settings away from the turn boundary.
  task automatic late_write(int n, int slot);
    logic [31:0] unused;
    int turn;
    int prior_slot;

    late_close(n);
    forever begin
      @(negedge cfg_clk);
      if (track[n] == LANE_RUN && (model.lanes[n].slot - slot + SLOTS) % SLOTS <= 2) break;
    end

    // the lane may not have popped the sample of the slot that the bench sees last
    turn = model.lanes[n].turn;
    prior_slot = model.lanes[n].slot - 1;
    if (prior_slot < 0) begin
      prior_slot = SLOTS - 1;
      turn--;
    end
    late_old[n] = model.lanes[n].held[REG_KICK];
    late_new[n] = {late_old[n][31:16], -late_old[n][15:0]};
    late_segment[n] = model.lanes[n].segment;
    late_first[n] = turn;
    late_last[n] = turn + LATE_TURNS - 1;
    late_low[n] = turn + 1;
    for (int k = 0; k < LATE_TURNS; k++) begin
      late_old_kicks[n][k] = 0;
      late_new_kicks[n][k] = 0;
    end
    late_watch[n] = 1'b1;
    cfg_access(1'b1, lane_addr(n, REG_KICK), late_new[n], unused, 1'b1);
    apply_write(lane_addr(n, REG_KICK), late_new[n]);

    // the write reached the lane at the acknowledge or before it
    late_high[n] = model.lanes[n].turn + ((model.lanes[n].slot >= SLOTS - 2) ? 2 : 1);
    late_last[n] = late_high[n] + 1;
    if (late_last[n] - late_first[n] >= LATE_TURNS) begin
      fail($sformatf("bench: KICK write to lane %0d took too long", n));
      late_last[n] = late_first[n] + LATE_TURNS - 1;
    end
    late_where[n] = $sformatf("requested after slot %0d of turn %0d and acknowledged in slot %0d of turn %0d",
                              prior_slot, turn, model.lanes[n].slot, model.lanes[n].turn);
  endtask

  task automatic late_settings();
    int starts [4] = '{117, 118, 119, 0};

    // mid-turn writes
    late_write(0, 30);
    late_write(1, 60);
    late_write(2, 30);
    late_write(3, 60);

    // writes around the turn boundary, two per lane
    for (int round = 0; round < 8; round++) late_write(round % 4, starts[(round + round / 4 * 2) % 4]);

    for (int n = 0; n < 4; n++) late_close(n);
  endtask

  task automatic test_late_settings();
    // every slot filled, so that every turn has kicks near its end
    for (int n = 0; n < 4; n++) lane_settings[n][REG_MASK0 + 3] = 32'h00FF_FFFF;
    bring_up(4'hF, 0, 7);
    wait_turns(2);
    late_settings();
    check_lanes(4'hF);
  endtask

  task automatic test_framing();
    bring_up(4'hF, 0, 7);
    wait_turns(3);
    for (int n = 0; n < 4; n++) clear_status(n);

    // each lane meets a marker in mid-turn, a missing marker and a lost sample, one per round
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++) begin
        wait_safe(4'b1 << n);
        case ((n + round) % 3)
          0: extra_marker_edge[n] = drive_edge[n] + 30 + 10 * n;
          1: no_marker_edge[n] = edges_to_marker(n);
          default: drop_edge[n] = drive_edge[n] + 20 + 10 * n;
        endcase
      end
      wait_turns(3);
      check_lanes(4'hF);
      for (int n = 0; n < 4; n++) clear_status(n);
      check_lanes(4'hF);
    end

    // the sample of slot 0 lost, with its marker
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      drop_edge[n] = edges_to_marker(n);
    end
    wait_turns(2);
    check_lanes(4'hF);
  endtask

  task automatic test_adc_reset();
    bring_up(4'hF, 0, 7);
    wait_turns(3);
    // each lane alone, the assertion swept over the nine core cycles of its slot time
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++) begin
        clear_status(n);
        wait_safe(4'b1 << n);
        @(posedge adc_clk[n]);
        wait_fs(((4 * round + n) % 9) * core_fs + core_fs / 2);
        adc_reset_pulse(n, CONV_RESET_FS);
        read_phase(n, 1'b1, 1'b1);
      end
      wait_turns(2);
      check_lanes(4'hF);
    end
  endtask

  task automatic test_dac_reset();
    logic [31:0] value;
    bring_up(4'hF, 0, 7);
    wait_turns(3);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 4; n++) begin
        wait_safe(4'b1 << n);
        @(posedge dac_clk[n]);
        wait_fs(((4 * round + n) % 9) * core_fs + core_fs / 2);
        dac_reset_pulse(n, CONV_RESET_FS);
        reg_read(lane_addr(n, REG_STATUS), value, 1'b1);
        wait_edges(n, 12);
      end
      wait_turns(1);
    end
    for (int n = 0; n < 4; n++) clear_status(n);
    wait_turns(1);
    check_lanes(4'hF);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int cycle_offsets [3] = '{0, 1, 8};
    bring_up(4'hF, 0, 7);
    wait_turns(2);

    // every reset together, from full traffic with the queue under backpressure
    ready_mode = READY_PATTERN;
    wait_safe(4'hF);
    all_resets();
    ready_mode = READY_ALWAYS;
    reg_read(lane_addr(0, REG_STATUS), value, 1'b1);
    for (int n = 0; n < 4; n++) for (int a = 0; a < 19; a++) reg_check(lane_addr(n, a));
    reg_check(ADDR_SWAP);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_EST_DROPS);
    wait_turns(1);

    // the core reset alone; with the converter phases spread, three instants cover every
    // cycle of every crossing
    foreach (cycle_offsets[k]) begin
      wait_safe(4'hF);
      while ((core_cycle % 9) != cycle_offsets[k]) @(posedge core_clk);
      wait_fs(core_fs / 4);
      core_reset_pulse(CORE_RESET_FS, 1'b1);
      reg_read(lane_addr(k, REG_CTRL), value, 1'b1);
      reg_check(ADDR_SWAP);
      for (int n = 0; n < 4; n++) read_phase(n, 1'b0, 1'b0);
      wait_turns(2);
      check_lanes(4'hF);
    end

    // the register port reset alone leaves the lanes running
    wait_safe(4'hF);
    cfg_reset_pulse(CFG_RESET_FS);
    reg_read(ADDR_ID, value, 1'b1);

    // every ADC held across a core reset: no ADC phase is seen until the release, and the DAC
    // sides, idle since the lanes stopped, report no underflow
    for (int n = 0; n < 4; n++) adc_hold(n);
    wait_fs(300 * FS_PER_NS);
    core_reset_pulse(CORE_RESET_FS, 1'b0);
    for (int n = 0; n < 4; n++) begin
      model.lanes[n].status_maybe = '0;
      model.lanes[n].status_sure[ST_RX_UNDERFLOW] = 1'b1;
    end
    for (int n = 0; n < 4; n++) begin
      cfg_access(1'b0, lane_addr(n, REG_PHASE), 32'h0, value, 1'b0);
      if (value[8] !== 1'b0 || value[3:0] !== 4'h0)
        fail($sformatf("lane %0d PHASE %h with its ADC held in reset", n, value));
      phase_value_check(n, value, 1'b1);
      reg_check(lane_addr(n, REG_STATUS));
    end
    for (int n = 0; n < 4; n++) adc_release(n);
    wait_fs(100 * FS_PER_NS);
    for (int n = 0; n < 4; n++) read_phase(n, 1'b0, 1'b0);
    wait_turns(2);

    // full settings again: bank 0 is active after the reset, so swap to the filled bank first
    wait_safe(4'hF);
    reg_write(ADDR_SWAP, 32'h1);
    wait_turns(1);
    wait_safe(4'hF);
    reg_check(ADDR_SWAP);
    for (int n = 0; n < 4; n++) place_lane(n);
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      write_lane(n);
    end
    wait_turns(4);
    check_lanes(4'hF);
  endtask

  task automatic test_retime();
    bring_up(4'hF, 0, 7);
    wait_turns(3);
    // one cycle later for both crossings, which keeps each two cycles clear of its edge
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      reg_write(lane_addr(n, REG_CTRL), {model.lanes[n].held[REG_CTRL][31:8],
                                         4'((place_tx[n] + 1) % 9), 4'((place_pop[n] + 1) % 9)});
    end
    wait_turns(3);
    check_lanes(4'hF);
    // back to the first placement, which must give the first latency
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      reg_write(lane_addr(n, REG_CTRL), {model.lanes[n].held[REG_CTRL][31:8], 4'(place_tx[n]), 4'(place_pop[n])});
    end
    wait_turns(3);

    // a change of TX_CYCLE alone stops the lane, and so does one of POP_CYCLE alone
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      reg_write(lane_addr(n, REG_CTRL), {model.lanes[n].held[REG_CTRL][31:8], 4'((place_tx[n] + 1) % 9),
                                         4'(place_pop[n])});
    end
    wait_turns(2);
    check_lanes(4'hF);
    for (int n = 0; n < 4; n++) begin
      wait_safe(4'b1 << n);
      reg_write(lane_addr(n, REG_CTRL), {model.lanes[n].held[REG_CTRL][31:8], model.lanes[n].held[REG_CTRL][7:4],
                                         4'((place_pop[n] + 1) % 9)});
    end
    wait_turns(2);
    check_lanes(4'hF);

    // a CTRL write that keeps both cycles does not stop the lane
    wait_safe(4'b0001);
    reg_write(lane_addr(0, REG_CTRL), model.lanes[0].held[REG_CTRL] ^ 32'h0100_0000);
    wait_turns(2);
    check_lanes(4'hF);
  endtask

  // run control

  longint time_limit_fs = 400000 * FS_PER_NS;

  initial begin : watchdog
    wait (clocks_go);
    wait_fs(time_limit_fs);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    string taps;
    string bin_list;
    finishing = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_fs(2000 * FS_PER_NS);
    record_deadlines(now_fs(), 1000 * FS_PER_NS);
    for (int n = 0; n < 4; n++) kick_deadlines(n, now_fs());
    if (model.unfilled_uses > 0)
      fail($sformatf("bench: %0d active visits used a tap row that was never filled, first %s", model.unfilled_uses,
                     model.last_unfilled));
    taps = "";
    for (int t = 0; t < TAPS_CHOICES; t++) if (taps_mask[t]) taps = {taps, $sformatf(" %0d", TAPS_LOW + t)};
    note($sformatf("%0d kicks, %0d records and %0d latencies checked, %0d register accesses; TAPS consistent with:%s",
                   kicks_checked, records_checked, latencies_derived, cfg_accesses, taps));
    if (verbose) begin
      bin_list = "";
      for (int b = 0; b < 64; b++) if (model.bin_uses[b] > 0) bin_list = {bin_list, $sformatf(" %0d:%0d", b, model.bin_uses[b])};
      note($sformatf("bins used:%s; %0d bin changes", bin_list, model.bin_changes));
    end
    if (test_name != "regs") begin
      if (kicks_checked == 0) fail("no kick was checked");
      if (records_checked == 0) fail("no record was checked");
      if (latencies_derived == 0) fail("no latency was compared with the placement");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    real period_ns;
    logic [31:0] value;
    period_ns = 0.888889;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    core_fs = longint'(period_ns * 1.0e6);
    conv_fs = 9 * core_fs;
    if (test_name == "aligned") begin
      adc_phase = '{3, 3, 3, 3};
      dac_phase = '{7, 7, 7, 7};
    end
    default_settings();
    note($sformatf("test %s, core period %0d fs, converter period %0d fs", test_name, core_fs, conv_fs));
    clocks_go = 1'b1;
    power_up();
    reg_read(ADDR_ID, value, 1'b1);
    case (test_name)
      "workload": test_workload();
      "aligned": test_aligned();
      "swap": test_swap();
      "regs": test_regs();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "settings": test_settings();
      "late_settings": test_late_settings();
      "framing": test_framing();
      "adc_reset": test_adc_reset();
      "dac_reset": test_dac_reset();
      "core_reset": test_core_reset();
      "retime": test_retime();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
