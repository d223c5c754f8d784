`timescale 1ns/1fs

package bbfb_model_pkg;

  localparam int SLOTS = 120;
  localparam int LANES = 4;
  localparam int TAPS_LOW = 24;
  localparam int TAPS_HIGH = 32;
  localparam int TAPS_CHOICES = TAPS_HIGH - TAPS_LOW + 1;

  localparam int REG_CTRL = 'h00;
  localparam int REG_KICK = 'h01;
  localparam int REG_FREQ_LOW = 'h02;
  localparam int REG_FREQ_INIT = 'h03;
  localparam int REG_BIN_SHIFT = 'h04;
  localparam int REG_MASK0 = 'h08;
  localparam int REG_STATUS = 'h10;
  localparam int REG_PHASE = 'h11;
  localparam int REG_TURNS = 'h12;

  localparam int ST_FRAMING = 0;
  localparam int ST_RX_UNDERFLOW = 2;
  localparam int ST_TX_OVERFLOW = 3;
  localparam int ST_TX_UNDERFLOW = 4;

  typedef struct packed {
    logic signed [27:0] dc;
    logic [15:0] ph;
    logic [19:0] fr;
    logic signed [18:0] fi;
    logic signed [18:0] fq;
    logic signed [19:0] box;
    logic [5:0] bin;
  } slot_state_t;

  typedef struct packed {
    logic [2:0] dec;
    logic [3:0] k_dc;
    logic [2:0] a_iq;
    logic [3:0] k_p;
    logic [3:0] k_i;
    logic signed [15:0] gain;
    logic [4:0] sh;
    logic [19:0] freq_low;
    logic [19:0] freq_init;
    logic [3:0] bin_shift;
    logic [119:0] mask;
  } settings_t;

  // arithmetic helpers

  function automatic longint sext(longint value, int width);
    longint sign;
    longint field;
    sign = longint'(1) << (width - 1);
    field = value & ((longint'(1) << width) - 1);
    return (field ^ sign) - sign;
  endfunction

  function automatic longint sat16(longint value, output bit limited);
    limited = 1'b1;
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    limited = 1'b0;
    return value;
  endfunction

  // kick from the scaled sum a = acc >>> 15
  function automatic logic [15:0] kick_value(longint a, logic signed [15:0] gain, logic [4:0] sh, output bit limited);
    longint p;
    longint r;
    p = a * longint'(gain);
    r = (sh == 0) ? p : ((p + (longint'(1) << (sh - 1))) >>> int'(sh));
    return 16'(sat16(r, limited));
  endfunction

  function automatic longint abs_value(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int sine_entry(int j);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * (real'(j) + 0.5) / 256.0;
    return int'($floor(32767.0 * $sin(angle) + 0.5));
  endfunction

  function automatic logic [15:0] tap_of(logic [511:0] set, int k);
    return set[16*k +: 16];
  endfunction

  // register field storage

  function automatic logic [31:0] lane_store(int addr, logic [31:0] data);
    logic [31:0] value;
    value = '0;
    case (addr)
      REG_CTRL: begin
        value[3:0] = (data[3:0] > 8) ? 4'd8 : data[3:0];
        value[7:4] = (data[7:4] > 8) ? 4'd8 : data[7:4];
        value[10:8] = (data[10:8] > 4) ? 3'd4 : data[10:8];
        value[15:12] = (data[15:12] > 12) ? 4'd12 : data[15:12];
        value[18:16] = (data[18:16] > 5) ? 3'd5 : data[18:16];
        value[23:20] = data[23:20];
        value[27:24] = data[27:24];
      end
      REG_KICK: value = data & 32'h001F_FFFF;
      REG_FREQ_LOW, REG_FREQ_INIT: value = data & 32'h000F_FFFF;
      REG_BIN_SHIFT: value = data & 32'h0000_000F;
      REG_MASK0, REG_MASK0 + 1, REG_MASK0 + 2: value = data;
      REG_MASK0 + 3: value = data & 32'h00FF_FFFF;
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic bit lane_setting_addr(int addr);
    return addr inside {REG_CTRL, REG_KICK, REG_FREQ_LOW, REG_FREQ_INIT, REG_BIN_SHIFT,
                        REG_MASK0, REG_MASK0 + 1, REG_MASK0 + 2, REG_MASK0 + 3};
  endfunction

  // one processed slot of one lane, as the kick and the record for every legal TAPS

  class slot_result;
    int lane;
    int segment;
    longint adc_index;
    longint adc_fs;
    longint adc_cycle;
    int slot;
    int turn;
    bit optional;
    bit needs_taps;
    longint scaled [TAPS_CHOICES];
    logic [15:0] kick [TAPS_CHOICES];
    bit sat [TAPS_CHOICES];
    logic [61:0] record;
  endclass

  class lane_model;
    int index;
    logic [31:0] held [32];
    settings_t work;

    slot_state_t state [SLOTS];
    bit state_known [SLOTS];
    logic [511:0] history [SLOTS];
    bit history_known [SLOTS];
    bit initialized [SLOTS];

    bit fetched [SLOTS];
    logic [511:0] fetched_set [SLOTS];
    bit fetched_known [SLOTS];

    bit running;
    int slot;
    int turn;
    int segment;
    bit turn_valid;
    logic [4:0] status_sure;
    logic [4:0] status_maybe;

    function new(int index);
      this.index = index;
      foreach (state_known[s]) begin
        state_known[s] = 1'b0;
        history_known[s] = 1'b0;
        initialized[s] = 1'b0;
        fetched[s] = 1'b0;
        fetched_known[s] = 1'b0;
      end
      running = 1'b0;
      slot = 0;
      turn = 0;
      segment = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (held[a]) held[a] = '0;
      running = 1'b0;
      status_sure = '0;
      status_maybe = '0;
      turn = 0;
      turn_valid = 1'b1;
    endfunction

    function settings_t decode();
      settings_t s;
      s.dec = held[REG_CTRL][10:8];
      s.k_dc = held[REG_CTRL][15:12];
      s.a_iq = held[REG_CTRL][18:16];
      s.k_p = held[REG_CTRL][23:20];
      s.k_i = held[REG_CTRL][27:24];
      s.gain = held[REG_KICK][15:0];
      s.sh = held[REG_KICK][20:16];
      s.freq_low = held[REG_FREQ_LOW][19:0];
      s.freq_init = held[REG_FREQ_INIT][19:0];
      s.bin_shift = held[REG_BIN_SHIFT][3:0];
      s.mask = {held[REG_MASK0 + 3][23:0], held[REG_MASK0 + 2], held[REG_MASK0 + 1], held[REG_MASK0]};
      return s;
    endfunction

    function int pop_cycle();
      return int'(held[REG_CTRL][3:0]);
    endfunction

    function int tx_cycle();
      return int'(held[REG_CTRL][7:4]);
    endfunction

    function void start();
      running = 1'b1;
      turn_valid = 1'b1;
      segment++;
      restart();
    endfunction

    function void restart();
      foreach (initialized[s]) begin
        initialized[s] = 1'b0;
        fetched[s] = 1'b0;
      end
      slot = 0;
      turn = 0;
      work = decode();
    endfunction

    function void stop();
      if (running) turn_valid = 1'b0;
      running = 1'b0;
    endfunction
  endclass

  class bbfb_model;
    lane_model lanes [LANES];
    int sine [64];
    logic [511:0] tap_row [2][64];
    bit tap_known [2][64];
    logic [31:0] staging [16];
    bit staging_known [16];
    int active_bank;
    bit pending;
    bit [3:0] switched;
    int lane_page [LANES];
    bit refused;
    longint drops;
    int unfilled_uses;
    string last_unfilled;
    int bin_uses [64];
    int bin_changes;

    function new();
      for (int n = 0; n < LANES; n++) lanes[n] = new(n);
      for (int j = 0; j < 64; j++) sine[j] = sine_entry(j);
      foreach (tap_known[b, r]) tap_known[b][r] = 1'b0;
      foreach (staging_known[w]) staging_known[w] = 1'b0;
      foreach (bin_uses[b]) bin_uses[b] = 0;
      bin_changes = 0;
      unfilled_uses = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (lanes[n]) lanes[n].core_reset();
      active_bank = 0;
      pending = 1'b0;
      switched = '0;
      foreach (lane_page[n]) lane_page[n] = 0;
      refused = 1'b0;
      drops = 0;
    endfunction

    // tap store and swap

    function void stage_write(int word, logic [31:0] data);
      staging[word] = data;
      staging_known[word] = 1'b1;
    endfunction

    function logic [511:0] staging_set();
      logic [511:0] set;
      for (int w = 0; w < 16; w++) set[32*w +: 32] = staging[w];
      return set;
    endfunction

    function bit staging_complete();
      foreach (staging_known[w]) if (!staging_known[w]) return 1'b0;
      return 1'b1;
    endfunction

    function void commit(int bin);
      int bank;
      if (pending) begin
        refused = 1'b1;
        return;
      end
      refused = 1'b0;
      bank = 1 - active_bank;
      tap_row[bank][bin] = staging_set();
      tap_known[bank][bin] = staging_complete();
    endfunction

    function void check_complete();
      if (pending && switched == 4'hF) begin
        pending = 1'b0;
        switched = '0;
        active_bank = 1 - active_bank;
      end
    endfunction

    function void lane_switch(int n);
      if (!pending || switched[n]) return;
      switched[n] = 1'b1;
      lane_page[n] = 1 - active_bank;
      check_complete();
    endfunction

    function void arm();
      if (pending) return;
      pending = 1'b1;
      switched = '0;
      for (int n = 0; n < LANES; n++) if (!lanes[n].running) begin
        switched[n] = 1'b1;
        lane_page[n] = 1 - active_bank;
      end
      check_complete();
    endfunction

    function void lane_stopped(int n);
      lanes[n].stop();
      lane_switch(n);
    endfunction

    function logic [31:0] swap_value();
      logic [31:0] value;
      value = '0;
      value[0] = pending;
      value[1] = active_bank[0];
      value[7:4] = pending ? switched : 4'h0;
      return value;
    endfunction

    function logic [31:0] commit_value();
      return {30'b0, refused, pending};
    endfunction

    // slot processing

    function void prefetch(lane_model lane, int s);
      int page;
      int bin;
      page = lane_page[lane.index];
      lane.fetched[s] = 1'b1;
      if (lane.state_known[s]) begin
        bin = int'(lane.state[s].bin);
        lane.fetched_set[s] = tap_row[page][bin];
        lane.fetched_known[s] = tap_known[page][bin];
      end else begin
        lane.fetched_set[s] = '0;
        lane.fetched_known[s] = 1'b0;
      end
    endfunction

    // null when the lane does not take the sample (stopped, no marker)
    function slot_result step(int n, bit present, logic [15:0] sample, bit marker);
      lane_model lane;
      slot_result result;
      settings_t cfg;
      slot_state_t cur;
      slot_state_t upd;
      logic [511:0] hist;
      logic [511:0] hist_new;
      logic [511:0] taps;
      bit unprepared;
      bit masked;
      bit first;
      bit active;
      bit limited;
      bit dec_turn;
      int s;
      int q;
      int i;
      longint x;
      longint dc;
      longint y;
      longint dc_new;
      longint sn;
      longint cs;
      longint mi;
      longint mq;
      longint fi;
      longint fq;
      longint pe;
      longint fr;
      longint ph;
      longint d;
      longint bin;
      longint box1;
      longint z;
      longint acc;
      longint amp;

      lane = lanes[n];
      if (!lane.running) begin
        if (!(present && marker)) return null;
        lane.start();
      end else begin
        lane.slot = (lane.slot + 1) % SLOTS;
        if (lane.slot == 0) begin
          lane.turn++;
          lane.work = lane.decode();
        end
        if (present && marker && lane.slot != 0) begin
          lane.status_sure[ST_FRAMING] = 1'b1;
          lane.restart();
        end
      end

      cfg = lane.work;
      s = lane.slot;
      result = new();
      result.lane = n;
      result.segment = lane.segment;
      result.slot = s;
      result.turn = lane.turn;
      result.optional = 1'b0;
      result.needs_taps = 1'b0;
      for (int t = 0; t < TAPS_CHOICES; t++) begin
        result.scaled[t] = 0;
        result.kick[t] = '0;
        result.sat[t] = 1'b0;
      end

      unprepared = present && !lane.fetched[s];
      masked = present && !unprepared && !cfg.mask[s];
      first = present && !unprepared && !masked && !lane.initialized[s];
      active = present && !unprepared && !masked && !first;
      hist = lane.history[s];
      taps = lane.fetched_set[s];
      if (active) begin
        if (!lane.state_known[s] || !lane.history_known[s]) begin
          $display("MODEL ERROR lane %0d slot %0d: active visit on unknown state", n, s);
        end
        if (!lane.fetched_known[s]) begin
          unfilled_uses++;
          $sformat(last_unfilled, "lane %0d slot %0d turn %0d bin %0d page %0d", n, s, lane.turn,
                   lane.state[s].bin, lane_page[n]);
        end
        bin_uses[lane.state[s].bin]++;
      end
      lane.fetched[s] = 1'b0;

      ph = 0;
      bin = 0;
      amp = 0;
      if (first || active) begin
        x = sext(longint'(sample), 16);
        if (first) begin
          cur.dc = 28'(x << 12);
          cur.ph = '0;
          cur.fr = cfg.freq_init;
          cur.fi = '0;
          cur.fq = '0;
          cur.box = '0;
          cur.bin = '0;
          hist = '0;
        end else begin
          cur = lane.state[s];
        end

        dc = sext(longint'(cur.dc), 28);
        y = sat16(x - (dc >>> 12), limited);
        dc_new = dc + (((x <<< 12) - dc) >>> int'(cfg.k_dc));

        q = int'(cur.ph[15:14]);
        i = int'(cur.ph[13:8]);
        case (q)
          0: begin sn = sine[i]; cs = sine[63 - i]; end
          1: begin sn = sine[63 - i]; cs = -sine[i]; end
          2: begin sn = -sine[i]; cs = -sine[63 - i]; end
          default: begin sn = -sine[63 - i]; cs = sine[i]; end
        endcase
        mi = (y * cs) >>> 17;
        mq = (y * sn) >>> 17;

        fi = sext(longint'(cur.fi), 19);
        fq = sext(longint'(cur.fq), 19);
        fi = fi + (((mi <<< 5) - fi) >>> int'(cfg.a_iq));
        fq = fq + (((mq <<< 5) - fq) >>> int'(cfg.a_iq));

        pe = -(fq >>> 3);
        fr = longint'(cur.fr) + (pe >>> int'(cfg.k_i));
        if (fr < 0) fr = 0;
        if (fr > 1048575) fr = 1048575;
        ph = (longint'(cur.ph) + (fr >> 4) + (pe >>> int'(cfg.k_p))) & 64'hFFFF;

        d = fr - longint'(cfg.freq_low);
        if (d < 0) bin = 0;
        else begin
          bin = d >> int'(cfg.bin_shift);
          if (bin > 63) bin = 63;
        end

        box1 = sext(sext(longint'(cur.box), 20) + y, 20);
        dec_turn = ((lane.turn & ((1 << cfg.dec) - 1)) == ((1 << cfg.dec) - 1));
        hist_new = hist;
        if (dec_turn) begin
          z = (box1 >>> int'(cfg.dec)) & 64'hFFFF;
          hist_new = {hist[495:0], z[15:0]};
          upd.box = '0;
        end else begin
          upd.box = 20'(box1);
        end
        upd.dc = 28'(dc_new);
        upd.ph = 16'(ph);
        upd.fr = 20'(fr);
        upd.fi = 19'(fi);
        upd.fq = 19'(fq);
        upd.bin = 6'(bin);
        if (active && upd.bin != cur.bin) bin_changes++;
        amp = (abs_value(fi) + abs_value(fq)) >> 4;

        if (active) begin
          result.needs_taps = 1'b1;
          acc = y * sext(longint'(tap_of(taps, 0)), 16);
          for (int k = 1; k < TAPS_HIGH; k++) begin
            if (k >= TAPS_LOW) begin
              result.scaled[k - TAPS_LOW] = acc >>> 15;
              result.kick[k - TAPS_LOW] = kick_value(acc >>> 15, cfg.gain, cfg.sh, limited);
              result.sat[k - TAPS_LOW] = limited;
            end
            acc += sext(longint'(tap_of(taps, k)), 16) * sext(longint'(hist[16*(k-1) +: 16]), 16);
          end
          result.scaled[TAPS_CHOICES - 1] = acc >>> 15;
          result.kick[TAPS_CHOICES - 1] = kick_value(acc >>> 15, cfg.gain, cfg.sh, limited);
          result.sat[TAPS_CHOICES - 1] = limited;
        end

        lane.state[s] = upd;
        lane.state_known[s] = 1'b1;
        if (dec_turn || first) begin
          lane.history[s] = hist_new;
          lane.history_known[s] = 1'b1;
        end
        lane.initialized[s] = 1'b1;
      end

      if (!present) lane.status_sure[ST_RX_UNDERFLOW] = 1'b1;

      result.record = '0;
      result.record[61:55] = 7'(s);
      result.record[54:49] = 6'(bin);
      result.record[48:33] = 16'(amp);
      result.record[32:17] = 16'(ph);
      result.record[16:5] = 12'(lane.turn);
      result.record[4] = unprepared;
      result.record[3] = !present;
      result.record[2] = first;
      result.record[0] = first || active;

      // a missing slot still reads ahead, because the slot timer and counter run on.
      // the request for slot 0 carries tap_first, which is where a pending swap catches the lane.
      if ((s + 2) % SLOTS == 0) lane_switch(n);
      prefetch(lane, (s + 2) % SLOTS);
      return result;
    endfunction
  endclass

endpackage
