`timescale 1ns/1ps

// Bookkeeping of one command on its way through the unit
package spr_bench_pkg;
  import spr_model_pkg::*;

  class spr_track;
    int number;
    bit [63:0] command;
    spr_string item;
    int epoch;
    bit abandoned;
    longint accepted;
    longint word_edge[2][$];
    int words_left;
    int left[2];
    int transfers[2];
    longint first_out[2];
    longint last_out[2];
    bit candidate;
    bit must_measure;
    bit measured;
    bit ready_high;
    longint span[2];
    int tag;

    function new(int number, bit [63:0] command, int epoch);
      this.number = number;
      this.command = command;
      this.epoch = epoch;
      accepted = -1;
      first_out = '{-1, -1};
      last_out = '{-1, -1};
    endfunction

    function bit complete();
      return item == null || item.dropped || (left[0] == 0 && left[1] == 0);
    endfunction
  endclass
endpackage

module spr_tb;
  import spr_model_pkg::*;
  import spr_bench_pkg::*;

  localparam int REG_ID = 12'h000;
  localparam int REG_CTRL = 12'h004;
  localparam int REG_STATUS = 12'h008;
  localparam int REG_ERR = 12'h00C;
  localparam int REG_STRINGS = 12'h010;
  localparam int REG_LUMA_BEATS = 12'h014;
  localparam int REG_CHROMA_BEATS = 12'h018;
  localparam int REG_STALLS = 12'h01C;
  localparam int LATENCY_BOUND = 14;

  // Clocks
  real period_ns;
  logic clk = 0;
  logic s_axi_aclk = 0;
  bit aclk_next = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      s_axi_aclk = aclk_next;
      aclk_next = !aclk_next;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Ports
  logic rst_n = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;
  logic cmd_valid = 0;
  wire cmd_ready;
  logic [63:0] cmd_data = 0;
  logic lit_valid = 0;
  wire lit_ready;
  logic [63:0] lit_data = 0;
  logic lit_chroma = 0;
  wire luma_valid;
  logic luma_ready = 1;
  wire [255:0] luma_data;
  wire [31:0] luma_mask;
  wire [6:0] luma_row;
  wire [1:0] luma_col;
  wire chroma_valid;
  logic chroma_ready = 1;
  wire [127:0] chroma_data;
  wire [7:0] chroma_mask;
  wire [5:0] chroma_row;
  wire [2:0] chroma_col;
  logic s_axi_aresetn = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  spr_recon dut (.*);

  // Bench state
  spr_model model;
  spr_track tracks[$];
  spr_track by_id[int];
  int cmd_queue[$];

  typedef struct {
    bit [63:0] data;
    bit chroma;
    int track;
  } lit_item_t;

  lit_item_t lit_queue[$];
  spr_element_t luma_expect[$];
  spr_element_t chroma_expect[$];

  string test_name;
  longint edge_count = 0;
  longint aclk_count = 0;
  int epoch = 0;
  int errors = 0;
  longint unsigned rng = 64'h9E3779B97F4A7C15;
  longint last_progress = 0;
  longint edge_limit = 400000;

  // Driver settings
  int cmd_gap = 0;
  int lit_gap = 0;
  bit cmd_hold = 0;
  bit lit_hold = 0;
  bit literals_first = 0;
  int lit_stuck = 0;
  int ready_mode[2] = '{0, 0};
  int ready_pct[2] = '{100, 100};
  longint last_ready_low = -1000;

  // Core reset episode
  bit core_episode = 0;
  longint core_e0 = -1;
  longint core_r0 = -1;
  bit release_check = 0;
  longint first_cmd_after = -1;
  longint first_lit_after = -1;

  // Issue schedule that the specification allows, for the latency rule
  int sched_next = 0;
  int done_next = 0;
  longint sched_free[2] = '{0, 0};
  longint last_decode = 0;
  spr_beat recent_beat[2][$];
  longint recent_time[2][$];
  longint string_end[2][$];
  longint uncertain_until = -1;
  longint room_wait_until = -1;
  longint window_accept[2][$];
  longint window_in[2][$];
  int window_next[2] = '{0, 0};
  longint window_used[2][$];

  bit trace = 0;

  // Results
  int latency_worst = -1;
  int latency_strings = 0;
  int rate_strings = 0;

  // Random numbers
  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic bit [63:0] random_word();
    bit [63:0] word;
    word[31:0] = random32();
    word[63:32] = random32();
    return word;
  endfunction

  function automatic int rnd(int n);
    int unsigned value;
    if (n <= 1) return 0;
    value = random32();
    return int'(value % n);
  endfunction

  function automatic int pick(int low, int high);
    int offset;
    if (high <= low) return low;
    offset = rnd(high - low + 1);
    return low + offset;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // Stimulus
  function automatic spr_track emit(bit [63:0] word);
    spr_track t = new(tracks.size(), word, epoch);
    spr_string s = model.command(word);
    bit [63:0] luma_words[$];
    bit [63:0] chroma_words[$];
    t.item = s;
    tracks.push_back(t);
    cmd_queue.push_back(t.number);
    if (s == null) return t;
    by_id[s.id] = t;
    for (int i = 0; i < (s.literals + 7) / 8; i++) luma_words.push_back(random_word());
    if (s.has_cu)
      for (int i = 0; i < s.words[CHROMA]; i++) chroma_words.push_back(random_word());
    foreach (luma_words[i]) lit_queue.push_back('{luma_words[i], 1'b0, t.number});
    foreach (chroma_words[i]) lit_queue.push_back('{chroma_words[i], 1'b1, t.number});
    t.words_left = luma_words.size() + chroma_words.size();
    model.produce(s, luma_words, chroma_words);
    foreach (s.luma_out[i]) luma_expect.push_back(s.luma_out[i]);
    foreach (s.chroma_out[i]) chroma_expect.push_back(s.chroma_out[i]);
    t.left[LUMA] = s.luma_out.size();
    t.left[CHROMA] = s.chroma_out.size();
    s.luma_out.delete();
    s.chroma_out.delete();
    return t;
  endfunction

  function automatic void cu(int x, int y, int w, int h);
    void'(emit(cu_word(x, y, w, h)));
  endfunction

  function automatic void ctu();
    void'(emit(ctu_word()));
  endfunction

  function automatic spr_track copy(int l, int vx, int vy);
    return emit(string_word(l, 0, 1, 0, vx, vy));
  endfunction

  function automatic spr_track copy_index(int l, int index);
    return emit(string_word(l, 0, 0, index, 0, 0));
  endfunction

  function automatic spr_track literals(int k);
    return emit(string_word(0, k, 0, 0, 0, 0));
  endfunction

  // A CU of literal strings
  function automatic void literal_cu(int x, int y, int w, int h, int longest);
    cu(x, y, w, h);
    while (model.pixels_left() > 0) void'(literals(pick(1, min2(model.pixels_left(), longest))));
  endfunction

  // Tiles of one size over a region, in raster order
  function automatic void literal_region(int x0, int y0, int w, int h, int size, int longest);
    for (int y = y0; y < y0 + h; y += size)
      for (int x = x0; x < x0 + w; x += size) literal_cu(x, y, size, size, longest);
  endfunction

  // Random CU partition in Z order, each CU packed as x | y << 8 | w << 16 | h << 24
  function automatic void partition(int x, int y, int w, int h, int smallest, int largest, ref int cus[$]);
    int choice = rnd(6);
    if (w > largest || h > largest) choice = 1;
    if (choice == 1 && (w / 2 < smallest || h / 2 < smallest)) choice = 0;
    if (choice == 2 && h / 2 < smallest) choice = 0;
    if (choice == 3 && w / 2 < smallest) choice = 0;
    case (choice)
      1: begin
        partition(x, y, w / 2, h / 2, smallest, largest, cus);
        partition(x + w / 2, y, w / 2, h / 2, smallest, largest, cus);
        partition(x, y + h / 2, w / 2, h / 2, smallest, largest, cus);
        partition(x + w / 2, y + h / 2, w / 2, h / 2, smallest, largest, cus);
      end
      2: begin
        partition(x, y, w, h / 2, smallest, largest, cus);
        partition(x, y + h / 2, w, h / 2, smallest, largest, cus);
      end
      3: begin
        partition(x, y, w / 2, h, smallest, largest, cus);
        partition(x + w / 2, y, w / 2, h, smallest, largest, cus);
      end
      default: cus.push_back(x | (y << 8) | (w << 16) | (h << 24));
    endcase
  endfunction

  // A copy of length l with a valid source, chosen by kind; 0 when none was found
  function automatic bit find_copy(int l, int kind, output bit explicit_vector, output int index, output int vx, output int vy);
    int p = model.scan;
    int w = model.cu_w;
    int first_row = model.cu_y + p / w;
    int last_row = model.cu_y + (p + l - 1) / w;
    explicit_vector = 1;
    index = 0;
    for (int attempt = 0; attempt < 10; attempt++) begin
      case ((kind + attempt) % 6)
        0: begin
          if (model.list_size() == 0) continue;
          explicit_vector = 0;
          index = rnd(model.list_size());
          vx = model.pred_x[index];
          vy = model.pred_y[index];
        end
        1: begin
          vx = pick(-128 - model.cu_x, -(model.cu_x + w));
          vy = pick(-first_row, 127 - last_row);
        end
        2: begin
          vx = -pick(1, 64);
          vy = 0;
        end
        3: begin
          vx = pick(-4, 4);
          vy = -pick(1, 4);
        end
        4: begin
          vx = pick(0, 127) - model.cu_x;
          vy = pick(0, 127) - first_row;
        end
        default: begin
          vx = -pick(1, 2 * w);
          vy = -pick(0, 2);
        end
      endcase
      if (vx < -256 || vx > 255 || vy < -128 || vy > 127) continue;
      if (model.try_copy(l, vx, vy) == 0) return 1;
      explicit_vector = 1;
    end
    return 0;
  endfunction

  // Random strings until the current CU is full
  function automatic void random_strings(int copy_pct, int longest_copy, int longest_literal);
    while (model.pixels_left() > 0) begin
      int left = model.pixels_left();
      int l = 0;
      int k = 0;
      bit explicit_vector;
      int index;
      int vx = 0;
      int vy = 0;
      if (rnd(100) < copy_pct) begin
        l = pick(1, min2(left, longest_copy));
        if (!find_copy(l, rnd(6), explicit_vector, index, vx, vy)) l = 0;
      end
      if (l < left && (l == 0 || rnd(3) == 0)) k = pick(l == 0, min2(left - l, longest_literal));
      if (l == 0 && k == 0) k = 1;
      void'(emit(string_word(l, k, explicit_vector, index, vx, vy)));
    end
  endfunction

  function automatic void random_ctu(int smallest, int largest, int copy_pct);
    int cus[$];
    partition(0, 0, 128, 128, smallest, largest, cus);
    foreach (cus[i]) begin
      int longest_copy;
      int longest_literal;
      cu(cus[i] & 255, (cus[i] >> 8) & 255, (cus[i] >> 16) & 255, (cus[i] >> 24) & 255);
      longest_copy = pick(4, 300);
      longest_literal = pick(1, 80);
      random_strings(copy_pct, longest_copy, longest_literal);
    end
  endfunction

  // Scheduling of beats at the rate that the specification allows
  function automatic bit shares_word(int words[$], int others[$]);
    foreach (words[i])
      foreach (others[j])
        if (words[i] == others[j]) return 1;
    return 0;
  endfunction

  // Literal window: six words a plane, refilled one word a cycle from its FIFO, in stream order
  function automatic longint window_entry(int p, int word);
    while (window_in[p].size() <= word) begin
      int next = window_in[p].size();
      longint at = window_accept[p][next] + 5;
      if (next > 0) at = max2(at, window_in[p][next - 1] + 1);
      if (next >= 6) at = max2(at, window_used[p][next - 6] + 1);
      window_in[p].push_back(at);
      window_used[p].push_back(-1);
    end
    return window_in[p][word];
  endfunction

  function automatic void window_leave(int p, int word, longint at);
    if (word < window_used[p].size() && window_used[p][word] < 0) window_used[p][word] = at;
  endfunction

  function automatic bit has_word(int word, int words[$]);
    foreach (words[i])
      if (words[i] == word) return 1;
    return 0;
  endfunction

  function automatic void schedule(spr_track t);
    spr_string s = t.item;
    longint decode = max2(t.accepted + 2, last_decode + 1);
    bit queued = 0;
    longint oldest = t.accepted;
    if (decode > t.accepted + 2) room_wait_until = max2(room_wait_until, decode + 8);
    if (s == null) begin
      last_decode = decode;
      return;
    end
    // A queue entry may stay until two cycles after its last beat, so room is taken late.
    // Decodes that wait, for room or behind other commands, leave the schedule unsure for a while.
    for (int p = 0; p < 2; p++)
      if (string_end[p].size() >= 4 && string_end[p][string_end[p].size() - 4] + 2 > decode) begin
        decode = string_end[p][string_end[p].size() - 4] + 2;
        room_wait_until = max2(room_wait_until, decode + 8);
      end
    last_decode = decode;
    for (int p = 0; p < 2; p++) begin
      longint at = decode + 2;
      longint first_issue = -1;
      int base = window_next[p];
      for (int w = 0; w < t.word_edge[p].size(); w++) window_accept[p].push_back(t.word_edge[p][w]);
      for (int i = 0; i < s.beat_count(p); i++) begin
        spr_beat b = s.beat(p, i);
        longint issue;
        bit stall = 0;
        bit searching = 1;
        if (sched_free[p] > at) at = sched_free[p];
        if (b.path == PATH_LITERAL && b.last_word < t.word_edge[p].size()) begin
          at = max2(at, window_entry(p, base + b.last_word));
          if (trace && p == LUMA)
            $display("trace: string %0d beat %0d words to %0d, accepted %0d, window %0d", s.id, i, b.last_word,
                     t.word_edge[p][b.last_word], window_in[p][base + b.last_word]);
        end
        while (searching) begin
          longint writer = -1;
          for (int r = 0; r < recent_time[p].size(); r++)
            if (recent_time[p][r] >= at - 2 && recent_time[p][r] < at &&
                shares_word(b.source_words, recent_beat[p][r].dest_words))
              writer = max2(writer, recent_time[p][r]);
          if (writer < 0) searching = 0;
          else begin
            at = writer + 3;
            stall = 1;
          end
        end
        issue = at;
        foreach (b.partial_words[o]) begin
          bit fresh = 0;
          for (int r = 0; r < recent_time[p].size(); r++)
            if (recent_time[p][r] >= at - 5 && recent_time[p][r] < at &&
                has_word(b.partial_words[o], recent_beat[p][r].dest_words))
              fresh = 1;
          if (!fresh)
            foreach (b.source_words[w])
              if (key_macro(b.source_words[w], p) == key_macro(b.partial_words[o], p) &&
                  b.source_words[w] != b.partial_words[o])
                issue = at + 1;
        end
        if (p == LUMA && i == 0 && (at != t.accepted + 4 || stall)) queued = 1;
        if (trace && p == LUMA) $display("trace: string %0d beat %0d predicted at %0d", s.id, i, issue);
        recent_time[p].push_back(issue);
        recent_beat[p].push_back(b);
        while (recent_time[p].size() > 0 && recent_time[p][0] < issue - 6) begin
          void'(recent_time[p].pop_front());
          void'(recent_beat[p].pop_front());
        end
        sched_free[p] = issue + 1;
        at = issue + 1;
        if (first_issue < 0) first_issue = issue;
        if (b.path == PATH_LITERAL) begin
          int used = (b.first + b.count - s.copies[p]) / literal_elements(p);
          if (i == s.beat_count(p) - 1) used = t.word_edge[p].size();
          for (int w = 0; w < used; w++) window_leave(p, base + w, issue);
        end
        t.span[p] = issue - first_issue + 1;
      end
      for (int w = 0; w < t.word_edge[p].size(); w++) begin
        void'(window_entry(p, base + w));
        window_leave(p, base + w, sched_free[p] - 1);
      end
      window_next[p] += t.word_edge[p].size();
      string_end[p].push_back(sched_free[p] - 1);
      if (string_end[p].size() > 8) void'(string_end[p].pop_front());
    end
    if (!s.timing_known) uncertain_until = max2(uncertain_until, decode + 16 + s.length + s.literals);

    // outstanding strings before this one
    while (done_next < t.number && (tracks[done_next].abandoned || tracks[done_next].complete())) done_next++;
    if (done_next < t.number) oldest = tracks[done_next].accepted;
    if (trace) $display("trace: string %0d accepted %0d decode %0d queued %0d free %0d %0d oldest %0d uncertain %0d room %0d",
                        s.id, t.accepted, decode, queued, sched_free[LUMA], sched_free[CHROMA], oldest, uncertain_until, room_wait_until);
    if (trace) $display("trace: string %0d in CU (%0d, %0d) %0dx%0d at %0d, copy %0d with (%0d, %0d)%s, literals %0d", s.id,
                        s.cu_x, s.cu_y, s.cu_w, s.cu_h, s.position, s.length, s.vx, s.vy,
                        s.explicit_vector ? "" : $sformatf(" from entry %0d", s.index), s.literals);
    t.candidate = !queued && !s.dropped && s.elements(LUMA) > 0 && edge_count == t.accepted &&
                  uncertain_until < t.accepted && room_wait_until < t.accepted && last_ready_low < oldest;
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < t.word_edge[p].size(); w++)
        if (t.word_edge[p][w] >= t.accepted) t.candidate = 0;
  endfunction

  function automatic void schedule_ready();
    while (sched_next < tracks.size()) begin
      spr_track t = tracks[sched_next];
      if (t.abandoned) sched_next++;
      else if (t.accepted < 0 || t.words_left > 0) break;
      else begin
        schedule(t);
        sched_next++;
      end
    end
  endfunction

  // East checks
  function automatic void string_finished(spr_track t);
    spr_string s = t.item;
    for (int p = 0; p < 2; p++)
      if (t.transfers[p] != s.beat_count(p))
        fail($sformatf("string %0d: %0d %s transfers, the beat rules give %0d", s.id, t.transfers[p],
                       p == LUMA ? "luma" : "chroma", s.beat_count(p)));
    if (t.measured)
      for (int p = 0; p < 2; p++)
        if (t.transfers[p] > 0) begin
          longint cycles = t.last_out[p] - t.first_out[p] + 1;
          int count = s.elements(p);
          rate_strings++;
          $display("rate: string %0d %s vector (%0d, %0d) in a %0d-wide CU: %0d elements, %0d beats in %0d cycles (%0d allowed), %.2f per cycle",
                   s.id, p == LUMA ? "luma  " : "chroma", s.pvx[p], s.pvy[p], s.pw[p], count, t.transfers[p], cycles,
                   t.span[p], real'(count) / real'(cycles));
          if (cycles > t.span[p])
            fail($sformatf("string %0d: %0d %s beats took %0d cycles, the beat rules allow %0d", s.id,
                           t.transfers[p], p == LUMA ? "luma" : "chroma", cycles, t.span[p]));
        end
  endfunction

  function automatic void take_transfer(int plane);
    int lanes = plane == LUMA ? 32 : 8;
    int mask = plane == LUMA ? int'(luma_mask) : int'(chroma_mask);
    int row = plane == LUMA ? int'(luma_row) : int'(chroma_row);
    int column = plane == LUMA ? int'(luma_col) : int'(chroma_col);
    int first = -1;
    int last = -1;
    int count = 0;
    spr_track t = null;
    string name = plane == LUMA ? "luma" : "chroma";
    last_progress = edge_count;
    for (int j = 0; j < lanes; j++)
      if (mask[j]) begin
        if (first < 0) first = j;
        else if (j != last + 1) fail($sformatf("%s transfer with a gap in its mask %h", name, mask));
        last = j;
        count++;
      end
    if (count == 0) begin
      fail($sformatf("%s transfer with an empty mask", name));
      return;
    end
    for (int j = first; j <= last; j++) begin
      spr_element_t e;
      int value = plane == LUMA ? int'(luma_data[8 * j +: 8]) : int'(chroma_data[16 * j +: 16]);
      if ((plane == LUMA ? luma_expect.size() : chroma_expect.size()) == 0) begin
        fail($sformatf("%s transfer row %0d column %0d with no sample due", name, row, column));
        return;
      end
      e = plane == LUMA ? luma_expect.pop_front() : chroma_expect.pop_front();
      if (t == null) t = by_id[e.string_id];
      else if (t.item.id != e.string_id) fail($sformatf("%s transfer carries strings %0d and %0d", name, t.item.id, e.string_id));
      if (e.x != column * lanes + j || e.y != row)
        fail($sformatf("%s sample of string %0d at (%0d, %0d) came as (%0d, %0d)", name, e.string_id, e.x, e.y,
                       column * lanes + j, row));
      else if (e.known && value != e.value)
        fail($sformatf("%s sample of string %0d at (%0d, %0d) is %h, expected %h", name, e.string_id, e.x, e.y, value,
                       e.value));
    end
    if (t == null) return;
    if (trace) $display("trace: %s transfer of string %0d at %0d, %0d samples", name, t.item.id, edge_count, count);
    t.transfers[plane]++;
    t.left[plane] -= count;
    t.last_out[plane] = edge_count;
    if (t.first_out[plane] < 0) begin
      t.first_out[plane] = edge_count;
      if (plane == LUMA) first_luma(t);
    end
    if (t.complete()) string_finished(t);
  endfunction

  function automatic void first_luma(spr_track t);
    t.ready_high = last_ready_low < t.accepted;
    if (trace) $display("trace: string %0d accepted %0d first luma %0d latency %0d candidate %0d ready low %0d",
                        t.item.id, t.accepted, edge_count, edge_count - t.accepted, t.candidate, last_ready_low);
  endfunction

  // With both readies high a transfer leaves a fixed number of cycles after its issue (8 by the pipeline
  // table), so a string whose earlier strings still sent luma after its edge 11 was queued behind them.
  // Chroma may lag by a few beats, since it only has to leave room in its string queue.
  function automatic void judge_latency();
    longint luma_last = -1;
    longint chroma_last = -1;
    int current = -1;
    foreach (tracks[i]) begin
      spr_track t = tracks[i];
      if (t.abandoned || t.item == null) continue;
      if (t.epoch != current) begin
        luma_last = -1;
        chroma_last = -1;
        current = t.epoch;
      end
      if (t.first_out[LUMA] >= 0) begin
        int latency = int'(t.first_out[LUMA] - t.accepted);
        bit alone = luma_last <= t.accepted + 11 && chroma_last <= t.accepted + 14;
        if (t.candidate && t.ready_high && alone) begin
          latency_strings++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency > LATENCY_BOUND)
            fail($sformatf("string %0d: first luma transfer %0d cycles after its command", t.item.id, latency));
        end else if (t.must_measure)
          fail($sformatf("string %0d: expected to qualify for the latency bound, but it does not (latency %0d%s%s%s)",
                         t.item.id, latency, t.candidate ? "" : ", queued by the schedule",
                         t.ready_high ? "" : ", a ready was low", alone ? "" : ", earlier strings still sending"));
      end
      luma_last = max2(luma_last, t.last_out[LUMA]);
      chroma_last = max2(chroma_last, t.last_out[CHROMA]);
    end
  endfunction

  // Core reset: what the unit loses at E0
  function automatic void lose_pipe();
    foreach (tracks[i])
      if (tracks[i].epoch < epoch) tracks[i].abandoned = 1;
    while (luma_expect.size() > 0 && by_id[luma_expect[0].string_id].epoch < epoch) void'(luma_expect.pop_front());
    while (chroma_expect.size() > 0 && by_id[chroma_expect[0].string_id].epoch < epoch) void'(chroma_expect.pop_front());
    sched_free = '{0, 0};
    last_decode = 0;
    for (int p = 0; p < 2; p++) begin
      recent_beat[p].delete();
      recent_time[p].delete();
      string_end[p].delete();
      window_accept[p].delete();
      window_in[p].delete();
      window_used[p].delete();
      window_next[p] = 0;
    end
  endfunction

  // Core clock: handshakes, checks and drivers
  bit core_known = 0;

  always @(posedge clk) begin
    bit cmd_taken;
    bit lit_taken;
    edge_count++;

    // reset staging
    if (core_episode && edge_count > core_e0 && (core_r0 < 0 || edge_count <= core_r0 + 1)) begin
      if (cmd_ready || lit_ready) fail("west ready high while the core is in reset");
      if (luma_valid || chroma_valid) fail("east valid high while the core is in reset");
    end
    if (core_episode && core_r0 >= 0 && edge_count == core_r0 + 2 && release_check) begin
      if (cmd_valid && !cmd_ready) fail("command not taken at the second edge after reset release");
      if (lit_valid && !lit_ready) fail("literal word not taken at the second edge after reset release");
    end

    // east
    if (!luma_ready || !chroma_ready) last_ready_low = edge_count;
    if (luma_valid && luma_ready && core_known) take_transfer(LUMA);
    if (chroma_valid && chroma_ready && core_known) take_transfer(CHROMA);

    // west
    cmd_taken = cmd_valid && cmd_ready && core_known;
    lit_taken = lit_valid && lit_ready && core_known;
    if (cmd_taken) begin
      spr_track t;
      t = tracks[cmd_queue.pop_front()];
      t.accepted = edge_count;
      if (core_episode && edge_count > core_e0 && first_cmd_after < 0) first_cmd_after = edge_count;
    end
    if (lit_taken) begin
      lit_item_t item;
      spr_track t;
      item = lit_queue.pop_front();
      t = tracks[item.track];
      t.word_edge[item.chroma].push_back(edge_count);
      t.words_left--;
      if (core_episode && edge_count > core_e0 && first_lit_after < 0) first_lit_after = edge_count;
    end
    lit_stuck = (lit_valid && !lit_ready) ? lit_stuck + 1 : 0;

    // reset edges
    if (!rst_n) core_known = 1;
    if (!rst_n && !core_episode && edge_count > 1) begin
      core_episode = 1;
      core_e0 = edge_count;
      core_r0 = -1;
      first_cmd_after = -1;
      first_lit_after = -1;
      lose_pipe();
    end else if (rst_n && core_episode && core_r0 < 0) core_r0 = edge_count;
    else if (core_episode && core_r0 >= 0 && edge_count > core_r0 + 2) core_episode = 0;

    schedule_ready();

    // command driver
    if (!(cmd_valid && !cmd_taken)) begin
      bit offer;
      offer = cmd_queue.size() > 0 && !cmd_hold && rnd(100) >= cmd_gap;
      if (offer && literals_first && lit_stuck < 8 && lit_queue.size() > 0 && lit_queue[0].track <= cmd_queue[0])
        offer = 0;
      cmd_valid <= offer;
      if (offer) cmd_data <= tracks[cmd_queue[0]].command;
    end

    // literal driver
    if (!(lit_valid && !lit_taken)) begin
      bit offer;
      offer = lit_queue.size() > 0 && !lit_hold && rnd(100) >= lit_gap;
      lit_valid <= offer;
      if (offer) begin
        lit_data <= lit_queue[0].data;
        lit_chroma <= lit_queue[0].chroma;
      end
    end

    // east readies
    luma_ready <= ready_mode[LUMA] == 0 || (ready_mode[LUMA] == 1 && rnd(100) < ready_pct[LUMA]);
    chroma_ready <= ready_mode[CHROMA] == 0 || (ready_mode[CHROMA] == 1 && rnd(100) < ready_pct[CHROMA]);

    // watchdog
    if (edge_count > edge_limit) begin
      $display("ERROR edge %0d: watchdog, the run took too long", edge_count);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // AXI4-Lite master
  int aw_count = 0;
  int w_count = 0;
  int ar_count = 0;
  int b_count = 0;
  int r_count = 0;
  int b_pending = 0;
  int r_pending = 0;
  int axi_drops = 0;
  bit [31:0] r_data;
  bit [1:0] last_resp;
  longint aw_edge = -1;
  longint ar_edge = -1;
  longint b_edge = -1;
  longint r_edge = -1;
  longint axi_a0 = -1;
  longint axi_a1 = -1;
  bit axi_episode = 0;

  // Outputs are judged only from the edge after the first one that sampled
  // their reset, since they start from any value
  bit axi_known = 0;

  always @(posedge s_axi_aclk) begin
    aclk_count++;

    // reset staging
    if (axi_episode && aclk_count > axi_a0 && (axi_a1 < 0 || aclk_count <= axi_a1 + 1))
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response valid high while the slave is in reset");
    if (axi_episode && axi_a1 >= 0 && aclk_count == axi_a1 + 2) begin
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) fail("AXI readies not high one cycle after reset release");
      axi_episode = 0;
    end

    // handshakes
    if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awvalid <= 0;
      aw_count++;
      aw_edge = aclk_count;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wvalid <= 0;
      w_count++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_arvalid <= 0;
      ar_count++;
      ar_edge = aclk_count;
    end
    if (trace && (s_axi_awvalid || s_axi_arvalid || s_axi_bvalid || s_axi_rvalid))
      $display("trace: aclk %0d edge %0d aw %b%b w %b%b ar %b%b b %b r %b", aclk_count, edge_count, s_axi_awvalid,
               s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    if (s_axi_bvalid && s_axi_bready && axi_known) begin
      if (b_pending == 0) fail("AXI write response with no write outstanding");
      else begin
        b_pending--;
        b_count++;
        b_edge = edge_count;
        last_resp = s_axi_bresp;
        if (s_axi_bresp != 0) fail("AXI write response not OKAY");
      end
    end
    if (s_axi_rvalid && s_axi_rready && axi_known) begin
      if (r_pending == 0) fail("AXI read response with no read outstanding");
      else begin
        r_pending--;
        r_count++;
        r_edge = edge_count;
        r_data = s_axi_rdata;
        if (s_axi_rresp != 0) fail("AXI read response not OKAY");
      end
    end

    // slave reset drops what is in flight
    if (!s_axi_aresetn) axi_known = 1;
    if (!s_axi_aresetn && !axi_episode) begin
      axi_episode = 1;
      axi_a0 = aclk_count;
      axi_a1 = -1;
      if (b_pending > 0 || r_pending > 0) axi_drops++;
      b_pending = 0;
      r_pending = 0;
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_arvalid <= 0;
    end else if (s_axi_aresetn && axi_episode && axi_a1 < 0) axi_a1 = aclk_count;
  end

  // Requests are driven at the falling edge of clk inside the high half of
  // s_axi_aclk, where no clock moves. A request driven at the s_axi_aclk edge
  // itself could be seen at that edge by the monitor but not by the slave.
  task automatic axi_drive_point();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  // Status: 0 answered, 1 no answer, 2 dropped by the AXI reset
  task automatic axi_wait(int count_before, bit write, int drops_before, output int status);
    for (int i = 0; i < 2000; i++) begin
      @(posedge s_axi_aclk);
      #0.01;
      if ((write ? b_count : r_count) > count_before) begin
        status = 0;
        return;
      end
      if (axi_drops > drops_before) begin
        status = 2;
        return;
      end
    end
    fail($sformatf("no AXI %s response", write ? "write" : "read"));
    status = 1;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int status;
    axi_write_status(address, data, strobe, status);
    if (status != 0) fail($sformatf("AXI write of %h lost", address));
  endtask

  task automatic axi_write_status(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output int status);
    int count_before = b_count;
    int drops = axi_drops;
    axi_drive_point();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1;
    b_pending++;
    axi_wait(count_before, 1, drops, status);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int status;
    axi_read_status(address, data, status);
    if (status != 0) fail($sformatf("AXI read of %h lost", address));
  endtask

  task automatic axi_read_status(bit [11:0] address, output bit [31:0] data, output int status);
    int count_before = r_count;
    int drops = axi_drops;
    axi_drive_point();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    r_pending++;
    axi_wait(count_before, 0, drops, status);
    data = r_data;
  endtask

  task automatic axi_expect(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    axi_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // Sequencing helpers
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_out();
    return cmd_queue.size() == 0 && lit_queue.size() == 0 && luma_expect.size() == 0 && chroma_expect.size() == 0;
  endfunction

  task automatic drain(int quiet = 2000);
    last_progress = edge_count;
    while (!all_out()) begin
      @(negedge clk);
      if (edge_count - last_progress > quiet && ready_mode[LUMA] != 2 && ready_mode[CHROMA] != 2) begin
        fail($sformatf("no progress for %0d cycles: %0d commands, %0d literal words, %0d luma and %0d chroma samples left",
                       quiet, cmd_queue.size(), lit_queue.size(), luma_expect.size(), chroma_expect.size()));
        finish();
      end
      if (ready_mode[LUMA] == 2 || ready_mode[CHROMA] == 2) last_progress = edge_count;
    end
    cycles(20);
  endtask

  task automatic check_errors(string what);
    axi_expect(REG_ERR, {25'd0, model.errors}, what);
  endtask

  task automatic clear_errors();
    axi_write(REG_ERR, 32'h7F);
    model.errors = 0;
    axi_expect(REG_ERR, 0, "ERR after clearing");
  endtask

  task automatic check_counters();
    bit [31:0] stalls;
    if (model.dropped_strings != 0) return;
    axi_expect(REG_STRINGS, model.strings, "STRINGS");
    axi_expect(REG_LUMA_BEATS, 32'(model.luma_beats), "LUMA_BEATS");
    axi_expect(REG_CHROMA_BEATS, 32'(model.chroma_beats), "CHROMA_BEATS");
    axi_read(REG_STALLS, stalls);
    $display("STALLS %0d after %0d luma beats", stalls, model.luma_beats);
  endtask

  task automatic start_run();
    model = new();
    rst_n = 0;
    s_axi_aresetn = 0;
    cycles(8);
    rst_n = 1;
    s_axi_aresetn = 1;
    cycles(8);
  endtask

  task automatic idle_checks(string when);
    if (errors == 0) begin
      drain();
      check_errors($sformatf("ERR at the end%s", when));
      check_counters();
      axi_expect(REG_STATUS, 0, $sformatf("STATUS when idle%s", when));
    end
  endtask

  task automatic finish();
    idle_checks("");
    judge_latency();
    foreach (model.notes[i]) fail($sformatf("stimulus in a case that the interface leaves open: %s", model.notes[i]));
    if (latency_strings > 0) $display("FIGURE latency_cycles %0d", latency_worst);
    $display("%s: %0d edges, %0d commands, %0d strings measured for latency, %0d rates checked, ERR %h, %0d errors",
             test_name, edge_count, tracks.size(), latency_strings, rate_strings, model.errors, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Core reset at a chosen phase of s_axi_aclk, with traffic offered in every cycle
  task automatic core_reset_begin(bit aclk_phase, bit hold_commands = 0);
    int tries = 0;
    @(negedge clk);
    while (!(aclk_next == aclk_phase && cmd_valid && cmd_ready && lit_valid && lit_ready) && tries < 200) begin
      @(negedge clk);
      tries++;
    end
    if (tries >= 200) fail("no cycle with both west transfers offered and ready before the reset");
    epoch++;
    if (cmd_queue.size() > 1) cmd_queue = cmd_queue[0:0];
    if (lit_queue.size() > 1) lit_queue = lit_queue[0:0];
    model.reset(0);
    rst_n = 0;
    cmd_hold = hold_commands;
  endtask

  task automatic core_reset_end(int length);
    cycles(length);
    rst_n = 1;
    cycles(4);
  endtask

  task automatic axi_reset(int length);
    @(negedge s_axi_aclk);
    s_axi_aresetn = 0;
    repeat (length) @(negedge s_axi_aclk);
    s_axi_aresetn = 1;
  endtask

  // Directed cases of the design review

  // A 2W x 2W block: two literal CUs, then two CUs copying with (-4, 0), (-1, 0), (0, -1) and (-3, -1)
  function automatic void overlap_block(int bx, int by, int w);
    int vectors[4][2] = '{'{-4, 0}, '{-1, 0}, '{0, -1}, '{-3, -1}};
    int turn = 0;
    literal_cu(bx, by, w, w, 64);
    literal_cu(bx + w, by, w, w, 64);
    for (int c = 0; c < 2; c++) begin
      cu(bx + c * w, by + w, w, w);
      if (w == 64 && c == 1)
        for (int r = 0; r < 4; r++) void'(copy(64, -5, 0));
      while (model.pixels_left() > 0) begin
        int left = model.pixels_left();
        int l = (w == 64 && c == 1 && left <= 512) ? left : pick(1, min2(left, 2 * w + 5));
        bit done = 0;
        for (int attempt = 0; attempt < 4 && !done; attempt++) begin
          int vx = vectors[(turn + attempt) % 4][0];
          int vy = vectors[(turn + attempt) % 4][1];
          int found = model.find_vector(vx, vy);
          if (model.try_copy(l, vx, vy) == 0) begin
            if (found >= 0 && rnd(2) == 0) void'(copy_index(l, found));
            else void'(copy(l, vx, vy));
            done = 1;
          end
        end
        if (!done) void'(literals(l));
        turn++;
      end
    end
  endfunction

  // Z-ordered 4x4 and 8x8 CUs over a square, with vertical and horizontal copies of 4 and 8
  function automatic void narrow_region(int x0, int y0, int size, int copy_pct);
    int cus[$];
    int vectors[6][2] = '{'{0, -4}, '{0, -8}, '{-4, 0}, '{-8, 0}, '{-4, -4}, '{0, -1}};
    partition(x0, y0, size, size, 4, 8, cus);
    foreach (cus[i]) begin
      cu(cus[i] & 255, (cus[i] >> 8) & 255, (cus[i] >> 16) & 255, (cus[i] >> 24) & 255);
      while (model.pixels_left() > 0) begin
        int left = model.pixels_left();
        int l = pick(1, min2(left, 24));
        bit done = 0;
        if (rnd(100) < copy_pct)
          for (int attempt = 0; attempt < 6 && !done; attempt++) begin
            int choice = rnd(6);
            if (model.try_copy(l, vectors[choice][0], vectors[choice][1]) == 0) begin
              void'(copy(l, vectors[choice][0], vectors[choice][1]));
              done = 1;
            end
          end
        if (!done) void'(literals(l));
      end
    end
  endfunction

  task automatic test_review();
    spr_track t;
    start_run();
    cmd_gap = 5;
    lit_gap = 5;
    literals_first = 1;

    // left CTU with known samples
    literal_region(0, 0, 128, 128, 64, 400);
    ctu();

    // A1, B1: the 64-wide block, ending in a long copy for B3
    overlap_block(0, 0, 64);
    drain();
    ctu();

    // B3: the first string reads the corner that the last one wrote
    cu(0, 120, 16, 8);
    void'(copy(128, -16, 0));

    // A1 at widths 32, 16, 8 and 4
    overlap_block(0, 0, 32);
    overlap_block(64, 0, 16);
    overlap_block(96, 0, 8);
    overlap_block(112, 0, 4);
    drain();

    // B2: a left-CTU string, then its neighbour at (-32, 0), both within the bound
    cu(0, 64, 64, 32);
    t = copy(32, -100, -64);
    t.must_measure = 1;
    t = copy(32, -32, 0);
    t.must_measure = 1;
    drain();

    // A5: eight 4-pixel strings into one group, then a short string and a pause
    cu(64, 64, 32, 8);
    for (int i = 0; i < 8; i++) begin
      t = copy(4, -150, -64);
      t.must_measure = 1;
    end
    drain();
    t = literals(5);
    t.must_measure = 1;
    drain();
    t = copy(3, -1, 0);
    t.must_measure = 1;
    drain();
    ctu();

    // A2: literals of every count from 1 to 31, then copies at 16, 32 and 48
    cu(0, 0, 64, 64);
    for (int k = 1; k < 32; k++)
      for (int d = 16; d <= 48; d += 16) begin
        if (model.pixels_left() == 0) cu(0, 64, 64, 64);
        void'(literals(k));
        void'(copy(64 - k, -d, 0));
      end

    // A3, B4: Z-ordered narrow CUs, literals only, then with vertical copies
    narrow_region(64, 0, 32, 0);
    narrow_region(96, 0, 32, 80);
    narrow_region(64, 32, 32, 80);

    // A4, C1: vertical copies in 16-, 32- and 64-wide CUs
    vertical_rate(96, 32, 16, 32);
    vertical_rate(64, 64, 32, 32);
    vertical_rate(64, 96, 64, 16);
    drain();
  endtask

  // A literal CU of h rows, then a CU below it copying (0, -1); rows 1 on are rated
  function automatic void vertical_rate(int x, int y, int w, int h);
    spr_track t;
    literal_cu(x, y, w, h / 2, 64);
    cu(x, y + h / 2, w, h / 2);
    void'(copy(w, 0, -1));
    t = copy(w * (h / 2 - 1), 0, -1);
    t.measured = 1;
  endfunction

  task automatic test_random();
    start_run();
    for (int c = 0; c < 3; c++) begin
      cmd_gap = pick(0, 30);
      lit_gap = pick(0, 30);
      literals_first = rnd(4) == 0;
      ready_mode = '{1, 1};
      ready_pct[LUMA] = pick(60, 100);
      ready_pct[CHROMA] = pick(60, 100);
      random_ctu(4, 64, 65);
      ctu();
      drain();
    end
    ready_mode = '{0, 0};
    cmd_gap = 0;
    lit_gap = 0;
    literals_first = 0;
    for (int c = 0; c < 2; c++) short_copy_ctu();
    drain();
  endtask

  // 64x64 CUs of short copies from two rows up, most of them through the store. Their
  // source reads keep the macros of the current slot busy, so the write-back buffer fills,
  // and strings that end inside a word leave two entries for it that later copies read.
  function automatic void short_copy_ctu();
    for (int q = 0; q < 4; q++) begin
      cu((q % 2) * 64, (q / 2) * 64, 64, 64);
      void'(literals(128));
      while (model.pixels_left() > 0) begin
        int l = pick(1, min2(model.pixels_left(), 64));
        int vx = pick(-24, 24);
        if (model.try_copy(l, vx, -2) == 0) void'(copy(l, vx, -2));
        else void'(literals(min2(l, 8)));
      end
    end
    ctu();
  endfunction

  // Every (-d, 0) CU stands at x = 0, so the part of a row outside the CU comes from the left CTU.
  task automatic test_overlap();
    spr_track t;
    start_run();
    literal_region(0, 0, 128, 128, 64, 400);
    ctu();

    // d from 1 to 32, and (0, -1) in CUs 32, 16, 8 and 4 wide
    for (int d = 1; d <= 32; d++) begin
      cu(0, (d - 1) * 4, 64, 4);
      t = copy(256, -d, 0);
      t.measured = 1;
    end
    vertical_rate(64, 0, 32, 64);
    vertical_rate(96, 0, 16, 64);
    vertical_rate(112, 0, 8, 64);
    vertical_rate(120, 0, 4, 64);
    literal_region(64, 64, 64, 64, 64, 400);
    drain();
    ctu();

    // d from 33 to 64, and (0, -1) in a 64-wide CU
    for (int d = 33; d <= 64; d++) begin
      cu(0, (d - 33) * 4, 64, 4);
      t = copy(256, -d, 0);
      t.measured = 1;
    end
    literal_region(64, 0, 64, 32, 32, 400);
    vertical_rate(64, 32, 64, 64);
    drain();
    ctu();

    // the two cases that straddle a group edge, over whole rows
    cu(0, 0, 64, 16);
    t = copy(1024, -24, 0);
    t.measured = 1;
    cu(0, 16, 64, 16);
    t = copy(1024, -31, 0);
    t.measured = 1;
    drain();
  endtask

  task automatic test_narrow();
    start_run();
    cmd_gap = 10;
    lit_gap = 10;
    ready_mode = '{1, 1};
    ready_pct = '{90, 90};
    literal_region(0, 0, 128, 64, 64, 300);
    ctu();
    narrow_region(0, 0, 64, 0);
    narrow_region(64, 0, 64, 80);
    begin
      int cus[$];
      partition(0, 64, 128, 64, 4, 16, cus);
      foreach (cus[i]) begin
        cu(cus[i] & 255, (cus[i] >> 8) & 255, (cus[i] >> 16) & 255, (cus[i] >> 24) & 255);
        random_strings(70, 40, 20);
      end
    end
    drain();
    ready_mode = '{0, 0};
  endtask

  task automatic test_backpressure();
    spr_track first;
    spr_track second;
    start_run();
    literal_region(0, 0, 64, 64, 64, 300);
    ctu();
    drain();

    // luma held low: chroma of the copies must still leave
    cu(0, 0, 64, 64);
    first = copy(256, -100, 0);
    second = copy(256, -110, 0);
    for (int i = 0; i < 3; i++) void'(literals(1024));
    cu(64, 0, 64, 64);
    void'(literals(4096));
    ready_mode[LUMA] = 2;
    cycles(700);
    if (first.left[CHROMA] != 0 || second.left[CHROMA] != 0)
      fail("chroma of the copy strings waited for luma_ready");
    ready_mode[LUMA] = 0;
    drain();

    // chroma held low: luma of a long literal string must still leave
    cu(0, 64, 64, 64);
    first = literals(4096);
    cu(64, 64, 64, 64);
    void'(literals(4096));
    ready_mode[CHROMA] = 2;
    cycles(900);
    if (first.left[LUMA] != 0) fail("luma of the literal string waited for chroma_ready");
    ready_mode[CHROMA] = 0;
    drain();
    ctu();

    // random readies with long gaps on both buses
    ready_mode = '{1, 1};
    ready_pct = '{35, 60};
    cmd_gap = 5;
    lit_gap = 5;
    random_ctu(8, 64, 60);
    drain();
    ready_mode = '{0, 0};
  endtask

  task automatic test_reset_core();
    bit [31:0] data;
    int status;
    int early_status;
    bit [31:0] early_data;
    start_run();
    release_check = 1;
    literal_region(0, 0, 64, 64, 64, 200);
    ctu();
    drain();

    // phase 0 of s_axi_aclk, a read in flight
    void'(emit({2'b11, 62'd5}));
    random_ctu(8, 64, 60);
    cycles(400);
    early_status = -1;
    fork
      axi_read_status(REG_ID, early_data, early_status);
    join_none
    while (!(ar_count > 0)) @(negedge clk);
    core_reset_begin(0);
    random_ctu(8, 64, 60);
    cycles(5);
    fork
      begin
        bit [31:0] value;
        int result;
        axi_read_status(REG_ERR, value, result);
        if (result != 0) fail("read issued during the core reset got no answer");
        else if (value != 0) fail($sformatf("read issued during the core reset returned ERR %h, not its value after reset", value));
        if (r_edge <= core_r0) fail("read issued during the core reset answered before the core left reset");
      end
    join_none
    core_reset_end(12);
    while (!(early_status >= 0)) @(negedge clk);
    if (early_status != 0 || early_data != 32'h53505231) fail("read in flight at the core reset lost or wrong");
    if (first_cmd_after != core_r0 + 2) fail($sformatf("first command after release at edge %0d, R0 is %0d", first_cmd_after, core_r0));
    if (first_lit_after != core_r0 + 2) fail($sformatf("first literal word after release at edge %0d, R0 is %0d", first_lit_after, core_r0));
    drain();
    check_errors("ERR after the first core reset");

    // phase 1 of s_axi_aclk, a write in flight and a HALT written during reset
    ctu();
    random_ctu(8, 64, 60);
    cycles(400);
    early_status = -1;
    fork
      axi_write_status(REG_ERR, 32'h7F, 4'hF, early_status);
    join_none
    while (!(aw_count > 0 && w_count > 0)) @(negedge clk);
    core_reset_begin(1, 1);
    literal_region(0, 0, 32, 32, 16, 100);
    cycles(5);
    status = -1;
    fork
      axi_write_status(REG_CTRL, 32'h1, 4'hF, status);
    join_none
    core_reset_end(14);
    while (!(status >= 0 && early_status >= 0)) @(negedge clk);
    if (early_status != 0) fail("write in flight at the core reset lost");
    if (status != 0) fail("write issued during the core reset got no answer");
    if (b_edge <= core_r0) fail("write issued during the core reset answered before the core left reset");
    axi_expect(REG_CTRL, 1, "CTRL written during the core reset");
    cmd_hold = 0;
    cycles(40);
    if (tracks[cmd_queue[0]].accepted >= 0 || cmd_ready) fail("command taken while HALT is set");
    axi_write(REG_CTRL, 0);
    drain();
    check_errors("ERR after the second core reset");
  endtask

  task automatic test_reset_axi();
    bit [31:0] strings_before;
    bit [31:0] strings_after;
    bit [31:0] data;
    int status;
    int ar_before;
    int aw_before;
    start_run();
    ready_mode = '{1, 1};
    ready_pct = '{85, 85};
    cmd_gap = 10;
    lit_gap = 10;
    void'(emit({2'b11, 62'd9}));
    literal_region(0, 0, 64, 64, 64, 200);
    drain();
    ctu();
    random_ctu(8, 64, 60);
    random_ctu(8, 64, 60);
    cycles(300);
    axi_read(REG_STRINGS, strings_before);

    // a read in flight
    status = -1;
    ar_before = ar_count;
    fork
      axi_read_status(REG_ID, data, status);
    join_none
    while (!(ar_count > ar_before)) @(negedge clk);
    axi_reset(4);
    while (!(status >= 0)) @(negedge clk);
    if (status == 0) $display("note: the read was answered at the reset edge");
    ar_before = ar_count;
    axi_read(REG_ERR, data);
    if (ar_edge != axi_a1 + 2) fail($sformatf("read after AXI reset taken at edge %0d, release edge %0d", ar_edge, axi_a1));
    if (data != {25'd0, model.errors}) fail($sformatf("ERR changed across the AXI reset: %h", data));
    cycles(200);

    // a write in flight
    status = -1;
    aw_before = aw_count;
    fork
      axi_write_status(12'h100, 32'h5, 4'hF, status);
    join_none
    while (!(aw_count > aw_before)) @(negedge clk);
    axi_reset(3);
    while (!(status >= 0)) @(negedge clk);
    axi_write(REG_CTRL, 0);
    if (aw_edge != axi_a1 + 2) fail($sformatf("write after AXI reset taken at edge %0d, release edge %0d", aw_edge, axi_a1));
    axi_read(REG_STRINGS, strings_after);
    if (strings_after < strings_before)
      fail($sformatf("STRINGS went from %0d to %0d across the AXI reset", strings_before, strings_after));
    ready_mode = '{0, 0};
    drain();
  endtask

  task automatic test_errors();
    bit [63:0] word;
    start_run();
    cmd_gap = 10;
    lit_gap = 10;
    literal_region(0, 0, 64, 64, 64, 200);
    ctu();

    // reserved kind
    void'(emit({2'b11, 62'h123}));
    drain();
    check_errors("reserved command");
    clear_errors();

    // bad CU headers, each followed by a string with no CU
    word = cu_word(0, 0, 4, 4);
    word[12:10] = 5;
    void'(emit(word));
    void'(literals(0));
    word = cu_word(0, 0, 4, 4);
    word[15:13] = 7;
    void'(emit(word));
    word = cu_word(4, 0, 8, 8);
    word[4:0] = 1;
    void'(emit(word));
    void'(literals(0));
    drain();
    check_errors("bad CU headers");
    clear_errors();

    // headers misaligned in one axis only, each checked on its own
    void'(emit(cu_word(4, 0, 8, 4)));
    void'(literals(0));
    drain();
    check_errors("CU header misaligned in x");
    clear_errors();
    void'(emit(cu_word(0, 4, 4, 8)));
    void'(literals(0));
    drain();
    check_errors("CU header misaligned in y");
    clear_errors();

    // bad predictor index on an empty list, then on a full one
    cu(0, 0, 16, 16);
    void'(emit(string_word(5, 3, 0, 0, 0, 0)));
    drain();
    check_errors("index into an empty list");
    clear_errors();
    cu(16, 0, 16, 16);
    for (int i = 0; i < 12; i++) void'(copy(8, -100 - i, 0));
    void'(copy_index(8, 11));
    void'(emit(string_word(8, 0, 0, 13, 0, 0)));
    drain();
    check_errors("index above 11");
    clear_errors();

    // a string that runs past its CU, then later strings
    cu(32, 0, 8, 8);
    void'(literals(56));
    void'(literals(24));
    void'(literals(4));
    drain();
    check_errors("string past its CU");
    clear_errors();
    cu(40, 0, 8, 8);
    void'(literals(60));
    void'(copy_index(8, 0));
    cu(32, 8, 8, 8);
    random_strings(50, 16, 8);
    drain();
    check_errors("copy past its CU");
    clear_errors();

    // Strings past their CU whose chroma literals run below chroma row 63 of the CU's raster.
    // The first ends its chroma copy in its first beat, the second after two. The literal
    // CUs behind them show whether all their chroma words were consumed.
    cu(96, 32, 8, 8);
    void'(emit(string_word(2, 1100, 1, 0, -128, 0)));
    cu(104, 32, 8, 8);
    void'(emit(string_word(32, 1100, 1, 0, -128, 0)));
    literal_cu(96, 40, 8, 8, 24);
    literal_cu(104, 40, 8, 8, 24);
    drain();
    check_errors("strings past their CU into chroma row 64");
    clear_errors();

    // sources outside both CTUs
    cu(48, 0, 16, 16);
    void'(copy(16, 0, -1));
    void'(copy(32, 0, -1));
    void'(literals(8));
    void'(copy(8, -16, 0));
    random_strings(50, 16, 8);
    cu(112, 0, 16, 16);
    void'(copy(4, 16, 0));
    random_strings(0, 1, 16);
    cu(0, 16, 16, 16);
    void'(copy(4, -130, 0));
    random_strings(0, 1, 16);
    drain();
    check_errors("sources outside the CTUs");
    clear_errors();

    // sources not yet rebuilt
    cu(64, 16, 16, 16);
    void'(literals(3));
    void'(copy(4, 1, 0));
    void'(copy(4, 0, 0));
    random_strings(0, 1, 16);
    cu(80, 16, 16, 16);
    void'(copy(16, 0, 32));
    random_strings(0, 1, 16);
    drain();
    check_errors("sources not rebuilt");
    clear_errors();

    // the rows just below a finished 4-high CU are not rebuilt
    literal_cu(96, 16, 16, 4, 16);
    cu(112, 16, 16, 16);
    void'(copy(16, -16, 4));
    random_strings(0, 1, 16);
    drain();
    check_errors("source below a 4-high CU");
    clear_errors();

    // a string after a CTU boundary with no CU
    ctu();
    void'(literals(0));
    drain();
    check_errors("string with no CU");
    clear_errors();

    // valid traffic afterwards
    cu(0, 0, 64, 64);
    random_strings(60, 200, 40);
    drain();
  endtask

  // A 32x8 CU whose row 4 is written by an 8-pixel copy and then by a 16-pixel copy across
  // the word edge, sent a chosen number of cycles after the first. The second copy reads row 0
  // on the macros of both its old words, so it reads one old word in an issue cycle of its own
  // while the other was written by the copy just before it.
  task automatic old_word_trial(int x, int y, int gap);
    spr_track first;
    cu(x, y, 32, 8);
    void'(literals(128));
    drain();
    first = copy(8, -128, 0);
    while (first.accepted < 0) @(negedge clk);
    cycles(gap);
    void'(copy(16, 0, -4));
    void'(literals(104));
    drain();
  endtask

  task automatic test_latency();
    spr_track t;
    start_run();
    literals_first = 1;
    literal_region(0, 0, 64, 64, 64, 200);
    ctu();
    drain();

    // one 8-pixel left-CTU string per row, back to back
    cu(0, 0, 8, 8);
    for (int r = 0; r < 8; r++) begin
      t = copy(8, -120, 0);
      t.must_measure = 1;
    end
    drain();

    // single strings of every kind, each on an idle unit
    literal_cu(8, 0, 8, 8, 16);
    drain();
    cu(64, 0, 64, 64);
    t = copy(32, -190, 0);
    t.must_measure = 1;
    t = copy(32, -32, 0);
    t.must_measure = 1;
    drain();
    for (int i = 0; i < 24 && model.pixels_left() > 200; i++) begin
      int l = pick(1, 60);
      int vx = 0;
      int vy = 0;
      case (i % 4)
        0: vx = -pick(1, 64);
        1: vy = -1;
        2: begin
          vx = -pick(129, 190);
          vy = -pick(0, 8);
        end
        default: ;
      endcase
      if (i % 4 == 3 || model.try_copy(l, vx, vy) != 0) t = literals(l);
      else t = copy(l, vx, vy);
      t.must_measure = 1;
      drain();
    end

    // copies from a finished CU and a read-modify-write with a second read
    cu(16, 0, 8, 8);
    t = copy(32, -8, 0);
    t.must_measure = 1;
    drain();
    literal_cu(24, 0, 4, 4, 16);
    drain();
    cu(24, 4, 4, 4);
    t = copy(4, 0, -4);
    t.must_measure = 1;
    drain();
    void'(copy(12, 0, -4));
    drain();

    // old words from the beat six issue cycles back, beside a pre-read, then copied out
    for (int gap = 0; gap < 7; gap++) old_word_trial(0, 8 + 8 * gap, gap);
    for (int gap = 0; gap < 7; gap++) begin
      cu(32, 8 + 8 * gap, 32, 8);
      void'(copy(256, -32, 0));
    end
    drain();

    // short strings back to back into one group
    cu(32, 0, 32, 8);
    for (int i = 0; i < 8; i++) begin
      t = copy(4, -100, 0);
      t.must_measure = 1;
    end
    drain();
    for (int i = 0; i < 24; i++) begin
      int length = pick(1, 7);
      int row = pick(0, 7);
      t = copy(length, -100, row - (model.scan / 32));
      t.must_measure = 0;
      if (model.pixels_left() < 8) break;
    end
    drain();

    // strings queued behind a long one do not count
    cu(0, 64, 64, 64);
    void'(copy(1024, -64, 0));
    for (int i = 0; i < 10; i++) void'(copy(64, -64, 0));
    drain();
  endtask

  // One CTU of left-CTU strings in 32- and 64-wide CUs, tagged for the rate windows
  function automatic void left_ctu(int tag);
    for (int q = 0; q < 4; q++) begin
      int qx = (q % 2) * 64;
      int qy = (q / 2) * 64;
      int shape = rnd(4);
      int w = (shape == 1 || shape == 3) ? 32 : 64;
      int h = (shape == 2 || shape == 3) ? 32 : 64;
      for (int y = qy; y < qy + 64; y += h)
        for (int x = qx; x < qx + 64; x += w) begin
          cu(x, y, w, h);
          while (model.pixels_left() > 0) begin
            int l = min2(model.pixels_left(), 2 * w * pick(1, 4));
            int first_row = y + model.scan / w;
            int last_row = y + (model.scan + l - 1) / w;
            int vx = pick(-128 - x, -(x + w));
            int vy = (q == 0) ? 0 : pick(-first_row, 127 - last_row);
            int found = -1;
            spr_track t;
            if (model.list_size() > 0 && rnd(3) == 0) begin
              int index = rnd(model.list_size());
              if (model.try_copy(l, model.pred_x[index], model.pred_y[index]) == 0 &&
                  model.pred_x[index] <= -(x + w) && (q != 0 || model.pred_y[index] == 0)) found = index;
            end
            t = found >= 0 ? copy_index(l, found) : copy(l, vx, vy);
            t.tag = tag;
          end
        end
    end
    ctu();
  endfunction

  // Pixels of the tagged strings per cycle of their window, in each plane
  function automatic void window_rate(int tag, output real luma_rate, output real chroma_rate);
    longint first[2] = '{-1, -1};
    longint last[2] = '{-1, -1};
    longint moved[2] = '{0, 0};
    foreach (tracks[i])
      if (tracks[i].tag == tag)
        for (int p = 0; p < 2; p++) begin
          if (first[p] < 0 || tracks[i].first_out[p] < first[p]) first[p] = tracks[i].first_out[p];
          if (tracks[i].last_out[p] > last[p]) last[p] = tracks[i].last_out[p];
          moved[p] += tracks[i].item.elements(p);
        end
    luma_rate = real'(moved[LUMA]) / real'(last[LUMA] - first[LUMA] + 1);
    chroma_rate = 2.0 * real'(moved[CHROMA]) / real'(last[CHROMA] - first[CHROMA] + 1);
    $display("workload window %0d: %0d luma samples in edges %0d to %0d, %0d chroma pairs in edges %0d to %0d",
             tag, moved[LUMA], first[LUMA], last[LUMA], moved[CHROMA], first[CHROMA], last[CHROMA]);
  endfunction

  // Two CTUs, each started on a drained unit, give the figures; a third follows the second
  // back to back, and its first strings meet the write-back of the CTU before it.
  task automatic test_workload();
    real luma_rate[3];
    real chroma_rate[3];
    start_run();
    literal_region(0, 0, 128, 128, 64, 400);
    ctu();
    drain();
    left_ctu(1);
    drain();
    left_ctu(2);
    left_ctu(3);
    drain();
    for (int w = 0; w < 3; w++) window_rate(w + 1, luma_rate[w], chroma_rate[w]);
    $display("workload: a CTU right behind another moves %.3f luma and %.3f chroma samples per cycle",
             luma_rate[2], chroma_rate[2]);
    $display("FIGURE left_luma_pixels_per_cycle %.3f", luma_rate[0] < luma_rate[1] ? luma_rate[0] : luma_rate[1]);
    $display("FIGURE left_chroma_samples_per_cycle %.3f",
             chroma_rate[0] < chroma_rate[1] ? chroma_rate[0] : chroma_rate[1]);
  endtask

  task automatic axi_write_read(bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    int b0 = b_count;
    int r0 = r_count;
    int drops = axi_drops;
    int status;
    axi_drive_point();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    b_pending++;
    r_pending++;
    axi_wait(b0, 1, drops, status);
    axi_wait(r0, 0, drops, status);
    read_data = r_data;
  endtask

  task automatic test_registers();
    bit [31:0] data;
    int luma_words;
    int chroma_words;
    start_run();

    // identifier and read-only registers
    axi_expect(REG_ID, 32'h53505231, "ID");
    axi_write(REG_ID, 0);
    axi_expect(REG_ID, 32'h53505231, "ID after a write");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    axi_expect(REG_STATUS, 0, "STATUS after a write");

    // byte strobes on CTRL
    axi_write(REG_CTRL, 32'h1, 4'h0);
    axi_expect(REG_CTRL, 0, "CTRL after a write with no strobes");
    axi_write(REG_CTRL, 32'h1, 4'h2);
    axi_expect(REG_CTRL, 0, "CTRL after a write to byte 1");
    axi_write(REG_CTRL, 32'h1, 4'h1);
    axi_expect(REG_CTRL, 1, "CTRL after a write to byte 0");

    // HALT holds commands while literal words still enter their FIFOs
    literal_cu(0, 0, 8, 8, 24);
    cycles(80);
    if (lit_queue.size() != 0) fail("literal words held back while HALT is set");
    if (tracks[0].accepted >= 0) fail("command taken while HALT is set");
    luma_words = 0;
    chroma_words = 0;
    foreach (tracks[i])
      for (int p = 0; p < 2; p++)
        if (p == LUMA) luma_words += tracks[i].word_edge[p].size();
        else chroma_words += tracks[i].word_edge[p].size();
    // Up to six words of each plane may already sit in its literal window rather than in the FIFO.
    axi_read(REG_STATUS, data);
    if (data[15:8] != 0 || data[23:16] > luma_words || data[23:16] + 6 < luma_words || data[31:24] > chroma_words ||
        data[31:24] + 6 < chroma_words)
      fail($sformatf("STATUS %h with HALT set, after %0d luma and %0d chroma words and no command", data, luma_words,
                     chroma_words));
    axi_write(REG_CTRL, 0);
    drain();

    // a write and a read of one register at the same edge
    axi_write_read(REG_CTRL, 1, data);
    if (data != 1) fail($sformatf("read beside a write of CTRL returned %h, not the written value", data));
    axi_write_read(REG_CTRL, 0, data);
    if (data != 0) fail($sformatf("read beside a write of CTRL returned %h, not the written value", data));

    // ERR is write-one-to-clear
    void'(emit({2'b11, 62'd1}));
    begin
      bit [63:0] word = cu_word(0, 0, 4, 4);
      word[12:10] = 6;
      void'(emit(word));
    end
    drain();
    axi_expect(REG_ERR, 3, "ERR after two errors");
    axi_write(REG_ERR, 1);
    axi_expect(REG_ERR, 2, "ERR after clearing OPCODE");
    axi_write(REG_ERR, 0);
    axi_expect(REG_ERR, 2, "ERR after writing zero");
    axi_write(REG_ERR, 2);
    axi_expect(REG_ERR, 0, "ERR after clearing CU_HEADER");
    model.errors = 0;

    // counters count, and any write clears one
    ctu();
    cu(0, 0, 32, 32);
    random_strings(60, 100, 30);
    drain();
    check_counters();
    axi_write(REG_STRINGS, 32'h1234);
    axi_expect(REG_STRINGS, 0, "STRINGS after a write");
    axi_expect(REG_LUMA_BEATS, 32'(model.luma_beats), "LUMA_BEATS after a write to STRINGS");
    axi_write(REG_LUMA_BEATS, 0);
    axi_expect(REG_LUMA_BEATS, 0, "LUMA_BEATS after a write");
    axi_write(REG_CHROMA_BEATS, 7);
    axi_expect(REG_CHROMA_BEATS, 0, "CHROMA_BEATS after a write");
    axi_write(REG_STALLS, 7);
    axi_expect(REG_STALLS, 0, "STALLS after a write");
    model.strings = 0;
    model.luma_beats = 0;
    model.chroma_beats = 0;

    // unmapped addresses
    axi_write(12'h020, 32'hFFFF_FFFF);
    axi_expect(12'h020, 0, "unmapped 020");
    axi_expect(12'h7FC, 0, "unmapped 7FC");
    axi_expect(12'hFFC, 0, "unmapped FFC");

    // BUSY and the command FIFO while the east side is stalled
    cu(32, 0, 32, 32);
    for (int i = 0; i < 60; i++) void'(copy(16, -100, 0));
    ready_mode = '{2, 2};
    cycles(150);
    axi_read(REG_STATUS, data);
    if (!data[0] || data[15:8] == 0) fail($sformatf("STATUS %h while stalled, expected BUSY and queued commands", data));
    ready_mode = '{0, 0};
    drain();
    axi_expect(REG_STATUS, 0, "STATUS when idle again");
  endtask

  // Each d stands in a CTU of its own: a literal CU at (0, 0), whose words are all in before
  // the CU at (64, 0) copies over the whole of it with (-d, 0).
  // At d = 64 each row is read wholly from the store, for which the interface
  // gives no rate. The reads then leave too few banks for write-back, so the
  // buffer fills and issue must hold beats until it has room.
  task automatic test_overlap_store();
    int distances[5] = '{18, 24, 30, 40, 64};
    start_run();
    foreach (distances[i]) begin
      spr_track fill;
      spr_track t;
      longint span;
      int beats;
      if (i > 0) ctu();
      cu(0, 0, 64, 64);

      // The header waits here rather than by literals_first, whose driver lets a command
      // pass literal words that have been stuck for eight cycles.
      fill = literals(4096);
      while (fill.accepted < 0 || fill.words_left > 0) @(negedge clk);
      cu(64, 0, 64, 64);
      t = copy(4096, -distances[i], 0);
      drain();

      // one beat a cycle
      beats = t.item.beat_count(LUMA);
      span = t.last_out[LUMA] - t.first_out[LUMA] + 1;
      $display("FIGURE overlap_store_d%0d_cycles %0d", distances[i], span);
      $display("FIGURE overlap_store_d%0d_beats %0d", distances[i], beats);
      if (t.transfers[LUMA] != beats || distances[i] < 64 && span > beats)
        fail($sformatf("copy with (-%0d, 0) beside a finished CU: %0d luma transfers in %0d cycles, %0d beats allowed",
                       distances[i], t.transfers[LUMA], span, beats));
    end

    // A copy from the finished CU above, three pixels to the left. Its reads leave too few
    // banks for write-back, so issue holds beats for room in the write-back buffer. The
    // next CTU copies the CU back from the left CTU, which reads every word it wrote.
    begin
      spr_track fill;
      spr_track t;
      ctu();
      cu(0, 0, 64, 64);
      fill = literals(4096);
      while (fill.accepted < 0 || fill.words_left > 0) @(negedge clk);
      cu(0, 64, 64, 64);
      t = copy(4096, -3, -64);
      drain();
      $display("FIGURE overlap_store_above_cycles %0d", t.last_out[LUMA] - t.first_out[LUMA] + 1);
      ctu();
      cu(0, 64, 64, 64);
      void'(copy(4096, -128, 0));
      drain();
    end
  endtask

  // Sixteen 32x32 CUs in Z order, each filled by 32 one-row strings from the left CTU.
  // The unit takes one command a cycle, and the fifteen CU headers between the strings
  // are commands too, so the luma transfers may take one cycle more for each of them.
  task automatic test_left_rows();
    longint first[2] = '{-1, -1};
    longint last[2] = '{-1, -1};
    longint moved[2] = '{0, 0};
    longint span[2];
    int strings = 0;
    int headers = 0;
    int base;
    start_run();
    literal_region(0, 0, 128, 128, 64, 400);
    ctu();
    drain();
    base = tracks.size();

    for (int c = 0; c < 16; c++) begin
      int x = (c / 4 % 2) * 64 + (c % 2) * 32;
      int y = (c / 8) * 64 + (c / 2 % 2) * 32;
      cu(x, y, 32, 32);
      if (c > 0) headers++;
      for (int r = 0; r < 32; r++) begin
        spr_track t = copy(32, -128, pick(-(y + r), 127 - (y + r)));
        t.tag = 1;
      end
    end
    drain();

    // both planes over the window of these strings
    for (int i = base; i < tracks.size(); i++)
      if (tracks[i].tag == 1) begin
        strings++;
        for (int p = 0; p < 2; p++)
          if (tracks[i].first_out[p] >= 0) begin
            if (first[p] < 0 || tracks[i].first_out[p] < first[p]) first[p] = tracks[i].first_out[p];
            if (tracks[i].last_out[p] > last[p]) last[p] = tracks[i].last_out[p];
            moved[p] += tracks[i].item.elements(p);
          end
      end
    for (int p = 0; p < 2; p++) span[p] = last[p] - first[p] + 1;
    $display("left_rows: %0d strings, %0d luma samples in edges %0d to %0d, %0d chroma pairs in edges %0d to %0d",
             strings, moved[LUMA], first[LUMA], last[LUMA], moved[CHROMA], first[CHROMA], last[CHROMA]);
    $display("FIGURE left_rows_luma_cycles %0d", span[LUMA]);
    $display("FIGURE left_rows_chroma_cycles %0d", span[CHROMA]);
    $display("FIGURE left_rows_luma_pixels_per_cycle %.3f", real'(moved[LUMA]) / real'(span[LUMA]));
    $display("FIGURE left_rows_chroma_samples_per_cycle %.3f", 2.0 * real'(moved[CHROMA]) / real'(span[CHROMA]));
    if (span[LUMA] > strings + headers)
      fail($sformatf("%0d one-beat left-CTU strings and %0d CU headers took %0d luma cycles", strings, headers,
                     span[LUMA]));
    if (span[CHROMA] > span[LUMA])
      fail($sformatf("chroma of the left-CTU strings took %0d cycles, luma %0d", span[CHROMA], span[LUMA]));
  endtask

  // ERR after one string whose sources lie partly in unbuilt pixels of the current CTU and
  // partly past its right edge. Its pixels are undefined but must still leave, each once and
  // in its beat, so the model marks them unknown and checks their positions only.
  task automatic unready_edge_case(int x, int y, int w, int h, int l, int vx, int vy, string name);
    bit [31:0] data;
    cu(x, y, w, h);
    void'(copy(l, vx, vy));
    drain();
    axi_read(REG_ERR, data);
    $display("FIGURE unready_edge_err_%s %0d", name, data);
    if (data != 32'h60 || model.errors != 7'h60)
      fail($sformatf("CU (%0d, %0d) %0dx%0d, copy of %0d with (%0d, %0d): ERR %h, expected 60 (model %h)", x, y, w, h,
                     l, vx, vy, data[7:0], model.errors));
    clear_errors();
  endtask

  task automatic test_unready_edge();
    start_run();
    ctu();
    unready_edge_case(0, 120, 8, 8, 8, 125, -7, "8x8");
    unready_edge_case(64, 112, 64, 8, 64, 50, -8, "64x8");

    // valid traffic afterwards
    ctu();
    literal_cu(0, 0, 64, 64, 200);
    cu(64, 0, 64, 64);
    random_strings(60, 200, 40);
    drain();
  endtask


  initial begin
    string name;
    string names[$];
    int seed;
    int start;
    seed = 1;
    if (!$value$plusargs("test=%s", name)) name = "review";
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    test_name = name;
    rng = rng ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());
    // One run can hold several tests, named with commas between them, each
    // from its own reset and with the idle checks after it
    start = 0;
    for (int k = 0; k <= name.len(); k++)
      if (k == name.len() || name[k] == ",") begin
        names.push_back(name.substr(start, k - 1));
        start = k + 1;
      end
    foreach (names[n]) begin
      if (n > 0) idle_checks($sformatf(" of %s", names[n - 1]));
      case (names[n])
        "review": test_review();
        "random": test_random();
        "overlap": test_overlap();
        "narrow": test_narrow();
        "backpressure": test_backpressure();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "errors": test_errors();
        "latency": test_latency();
        "workload": test_workload();
        "registers": test_registers();
        "overlap_store": test_overlap_store();
        "left_rows": test_left_rows();
        "unready_edge": test_unready_edge();
        default: fail($sformatf("unknown test %s", names[n]));
      endcase
    end
    finish();
  end

endmodule
