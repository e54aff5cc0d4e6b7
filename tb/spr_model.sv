// Reference model of spr_recon at its ports, one call per command
package spr_model_pkg;

  localparam int LUMA = 0;
  localparam int CHROMA = 1;

  localparam int ERR_OPCODE = 0;
  localparam int ERR_CU_HEADER = 1;
  localparam int ERR_NO_CU = 2;
  localparam int ERR_PRED_INDEX = 3;
  localparam int ERR_PAST_CU = 4;
  localparam int ERR_SRC_RANGE = 5;
  localparam int ERR_SRC_UNREADY = 6;

  typedef enum int {
    PATH_HISTORY,
    PATH_STORE,
    PATH_LITERAL
  } spr_path_e;

  // One produced element: a luma sample or a Cb/Cr pair
  typedef struct {
    int string_id;
    int x;
    int y;
    int value;
    bit known;
  } spr_element_t;

  // Plane geometry
  function automatic int group_size(int plane);
    return plane == LUMA ? 32 : 8;
  endfunction

  function automatic int word_elements(int plane);
    return plane == LUMA ? 16 : 8;
  endfunction

  function automatic int banks(int plane);
    return plane == LUMA ? 4 : 2;
  endfunction

  function automatic int ctu_size(int plane);
    return plane == LUMA ? 128 : 64;
  endfunction

  function automatic int literal_elements(int plane);
    return plane == LUMA ? 8 : 4;
  endfunction

  // Even-even positions among the first q raster positions of a w-wide CU
  function automatic int even_even(int q, int w);
    int row = q / w;
    int column = q % w;
    return ((row + 1) / 2) * (w / 2) + ((row % 2 == 0) ? (column + 1) / 2 : 0);
  endfunction

  // Physical store word: slot, row and word column packed into one key
  function automatic int word_key(int slot, int row, int column);
    return (slot << 12) | (row << 3) | column;
  endfunction

  function automatic int key_macro(int key, int plane);
    int row = (key >> 3) & 511;
    int column = key & 7;
    return ((key >> 12) * banks(plane)) + ((column + row) % banks(plane));
  endfunction

  function automatic int key_address(int key, int plane);
    int row = (key >> 3) & 511;
    int column = key & 7;
    return row * 8 / banks(plane) + column / banks(plane);
  endfunction

  class spr_beat;
    int plane;
    int x;
    int y;
    int count;
    int first;
    spr_path_e path;
    int last_word;
    int source_words[$];
    int dest_words[$];
    int partial_words[$];
  endclass

  class spr_string;
    int id;
    bit [63:0] command;
    int length;
    int literals;
    bit explicit_vector;
    int index;
    int vx;
    int vy;
    bit dropped;
    bit undefined;
    bit timing_known;
    bit [6:0] errors;
    int position;
    int slot;
    bit has_cu;
    int cu_x;
    int cu_y;
    int cu_w;
    int cu_h;

    // per plane: start position, copy and literal counts, vector, CU in elements
    int start[2];
    int copies[2];
    int lits[2];
    int pvx[2];
    int pvy[2];
    int px[2];
    int py[2];
    int pw[2];
    int ph[2];
    int words[2];

    spr_beat luma_beats[$];
    spr_beat chroma_beats[$];
    spr_element_t luma_out[$];
    spr_element_t chroma_out[$];

    function int elements(int plane);
      return copies[plane] + lits[plane];
    endfunction

    function int beat_count(int plane);
      return plane == LUMA ? luma_beats.size() : chroma_beats.size();
    endfunction

    function spr_beat beat(int plane, int number);
      return plane == LUMA ? luma_beats[number] : chroma_beats[number];
    endfunction
  endclass

  class spr_model;
    bit [7:0] luma[2][128][128];
    bit luma_known[2][128][128];
    bit [15:0] chroma[2][64][64];
    bit chroma_known[2][64][64];
    int role;

    int pred_x[12];
    int pred_y[12];
    int pred_count;

    bit cu_valid;
    int cu_x;
    int cu_y;
    int cu_w;
    int cu_h;
    int scan;
    bit scan_unsure;
    bit rebuilt[32][32];

    bit [6:0] errors;
    int strings;
    int dropped_strings;
    longint luma_beats;
    longint chroma_beats;
    int next_id;

    // Cases that the interface leaves open; stimulus must stay clear of them
    string notes[$];

    function new();
      reset(0);
    endfunction

    // Core reset: the store keeps its data, but the bench no longer knows it
    function void reset(bit keep_store);
      role = 0;
      pred_count = 0;
      cu_valid = 0;
      scan = 0;
      scan_unsure = 0;
      errors = 0;
      strings = 0;
      dropped_strings = 0;
      luma_beats = 0;
      chroma_beats = 0;
      foreach (rebuilt[i, j]) rebuilt[i][j] = 0;
      if (!keep_store) begin
        clear_slot(0);
        clear_slot(1);
      end
    endfunction

    function void clear_slot(int slot);
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 128; x++) luma_known[slot][y][x] = 0;
      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++) chroma_known[slot][y][x] = 0;
    endfunction

    function void note(string text);
      notes.push_back(text);
    endfunction

    // Predictor list
    function int find_vector(int x, int y);
      for (int i = 0; i < pred_count; i++)
        if (pred_x[i] == x && pred_y[i] == y) return i;
      return -1;
    endfunction

    function void move_to_front(int index);
      int x = pred_x[index];
      int y = pred_y[index];
      for (int i = index; i > 0; i--) begin
        pred_x[i] = pred_x[i - 1];
        pred_y[i] = pred_y[i - 1];
      end
      pred_x[0] = x;
      pred_y[0] = y;
    endfunction

    function void insert_vector(int x, int y);
      int found = find_vector(x, y);
      if (found >= 0) begin
        move_to_front(found);
        return;
      end
      if (pred_count < 12) pred_count++;
      for (int i = pred_count - 1; i > 0; i--) begin
        pred_x[i] = pred_x[i - 1];
        pred_y[i] = pred_y[i - 1];
      end
      pred_x[0] = x;
      pred_y[0] = y;
    endfunction

    function void finish_cu();
      if (!cu_valid) return;
      for (int by = cu_y / 4; by < (cu_y + cu_h) / 4; by++)
        for (int bx = cu_x / 4; bx < (cu_x + cu_w) / 4; bx++)
          rebuilt[by][bx] = 1;
      cu_valid = 0;
    endfunction

    // Error flags that a copy from (sx, sy) into scan position q would raise
    function bit [6:0] source_error(int sx, int sy, int q);
      if (sx < -128 || sx > 127 || sy < 0 || sy > 127) return 7'(1 << ERR_SRC_RANGE);
      if (sx >= cu_x && sx < cu_x + cu_w && sy >= cu_y && sy < cu_y + cu_h) begin
        if ((sy - cu_y) * cu_w + (sx - cu_x) >= q) return 7'(1 << ERR_SRC_UNREADY);
        return 0;
      end
      if (sx >= 0 && !rebuilt[sy / 4][sx / 4]) return 7'(1 << ERR_SRC_UNREADY);
      return 0;
    endfunction

    // Errors of a copy of length l at scan position p with vector (x, y)
    function bit [6:0] copy_error(int p, int l, int x, int y);
      bit [6:0] flags = 0;
      for (int i = 0; i < l; i++) begin
        int q = p + i;
        flags |= source_error(cu_x + q % cu_w + x, cu_y + q / cu_w + y, q);
      end
      return flags;
    endfunction

    // Vector that a string would use, without applying it
    function bit resolve(bit explicit_vector, int index, int x, int y, output int rx, output int ry);
      rx = x;
      ry = y;
      if (explicit_vector) return 1;
      if (index >= pred_count || index > 11) return 0;
      rx = pred_x[index];
      ry = pred_y[index];
      return 1;
    endfunction

    // Apply one command; strings come back with their geometry and beats
    function spr_string command(bit [63:0] word);
      case (word[63:62])
        2'd3: begin
          errors[ERR_OPCODE] = 1;
          return null;
        end
        2'd2: begin
          finish_cu();
          role ^= 1;
          foreach (rebuilt[i, j]) rebuilt[i][j] = 0;
          clear_slot(role);
          return null;
        end
        2'd1: begin
          cu_header(word);
          return null;
        end
        default: return string_command(word);
      endcase
    endfunction

    function void cu_header(bit [63:0] word);
      int x = word[4:0] * 4;
      int y = word[9:5] * 4;
      int wcode = word[12:10];
      int hcode = word[15:13];
      int w;
      int h;
      finish_cu();
      if (wcode > 4 || hcode > 4) begin
        errors[ERR_CU_HEADER] = 1;
        return;
      end
      w = 4 << wcode;
      h = 4 << hcode;
      if (x + w > 128 || y + h > 128 || x % w != 0 || y % h != 0) begin
        errors[ERR_CU_HEADER] = 1;
        return;
      end
      cu_valid = 1;
      cu_x = x;
      cu_y = y;
      cu_w = w;
      cu_h = h;
      scan = 0;
      scan_unsure = 0;
    endfunction

    function spr_string string_command(bit [63:0] word);
      spr_string s = new();
      int rx;
      int ry;
      bit list_ok;
      s.id = next_id++;
      s.command = word;
      s.length = word[12:0];
      s.literals = word[25:13];
      s.explicit_vector = word[26];
      s.index = word[30:27];
      s.vx = {{23{word[39]}}, word[39:31]};
      s.vy = {{24{word[47]}}, word[47:40]};
      s.slot = role;
      s.timing_known = 1;
      strings++;
      if (s.length > 4096 || s.literals > 4096) note($sformatf("string %0d: count above 4096", s.id));

      // no current CU
      if (!cu_valid) begin
        s.dropped = 1;
        s.errors[ERR_NO_CU] = 1;
        s.timing_known = 0;
        if (s.length > 0) note($sformatf("string %0d: copy without a CU", s.id));
        if (s.literals > 0) note($sformatf("string %0d: literals without a CU", s.id));
        errors |= s.errors;
        dropped_strings++;
        return s;
      end

      if (scan_unsure) note($sformatf("string %0d: scan position after a bad index", s.id));
      s.has_cu = 1;
      s.cu_x = cu_x;
      s.cu_y = cu_y;
      s.cu_w = cu_w;
      s.cu_h = cu_h;
      s.position = scan;

      // vector
      if (s.length > 0) begin
        list_ok = resolve(s.explicit_vector, s.index, s.vx, s.vy, rx, ry);
        if (!list_ok) begin
          s.dropped = 1;
          s.errors[ERR_PRED_INDEX] = 1;
          s.timing_known = 0;
          scan_unsure = 1;
        end else begin
          s.vx = rx;
          s.vy = ry;
          if (s.explicit_vector) insert_vector(rx, ry);
          else move_to_front(s.index);
        end
      end else begin
        s.vx = 0;
        s.vy = 0;
      end

      // past the CU
      if (!s.dropped && s.position + s.length + s.literals > cu_w * cu_h) begin
        s.dropped = 1;
        s.errors[ERR_PAST_CU] = 1;
        if (s.length > 0 && copy_error(s.position, s.length, s.vx, s.vy) != 0)
          note($sformatf("string %0d: bad source in a string past its CU", s.id));
      end

      // source checks
      if (!s.dropped && s.length > 0) begin
        s.errors |= copy_error(s.position, s.length, s.vx, s.vy);
        if (s.errors != 0) s.undefined = 1;
      end

      plane_geometry(s);
      scan += s.length + s.literals;
      errors |= s.errors;
      if (s.dropped) dropped_strings++;
      walk(s, LUMA);
      walk(s, CHROMA);
      luma_beats += s.luma_beats.size();
      chroma_beats += s.chroma_beats.size();
      return s;
    endfunction

    function void plane_geometry(spr_string s);
      int p = s.position;
      int l = s.length;
      int k = s.literals;
      int w = s.cu_w;
      s.start[LUMA] = p;
      s.copies[LUMA] = l;
      s.lits[LUMA] = k;
      s.pvx[LUMA] = s.vx;
      s.pvy[LUMA] = s.vy;
      s.px[LUMA] = s.cu_x;
      s.py[LUMA] = s.cu_y;
      s.pw[LUMA] = s.cu_w;
      s.ph[LUMA] = s.cu_h;
      s.words[LUMA] = (k + 7) / 8;
      s.start[CHROMA] = even_even(p, w);
      s.copies[CHROMA] = even_even(p + l, w) - even_even(p, w);
      s.lits[CHROMA] = even_even(p + l + k, w) - even_even(p + l, w);
      s.pvx[CHROMA] = s.vx >>> 1;
      s.pvy[CHROMA] = s.vy >>> 1;
      s.px[CHROMA] = s.cu_x / 2;
      s.py[CHROMA] = s.cu_y / 2;
      s.pw[CHROMA] = s.cu_w / 2;
      s.ph[CHROMA] = s.cu_h / 2;
      s.words[CHROMA] = (s.lits[CHROMA] + 3) / 4;
    endfunction

    // Beats of one plane; a dropped string keeps its beats but reads and writes nothing
    function void walk(spr_string s, int plane);
      int g = group_size(plane);
      int e = word_elements(plane);
      int size = ctu_size(plane);
      int total = s.copies[plane] + s.lits[plane];
      int w = s.pw[plane];
      int i = 0;
      while (i < total) begin
        spr_beat b = new();
        int q = s.start[plane] + i;
        int dx = s.px[plane] + q % w;
        int dy = s.py[plane] + q / w;
        int n;
        bit copy = i < s.copies[plane];
        n = copy ? s.copies[plane] - i : total - i;
        if (w - q % w < n) n = w - q % w;
        if (g - dx % g < n) n = g - dx % g;
        b.plane = plane;
        b.x = dx;
        b.y = dy;
        b.first = i;
        b.last_word = -1;
        if (copy) begin
          int sx = dx + s.pvx[plane];
          int sy = dy + s.pvy[plane];
          int left = s.px[plane];
          int right = s.px[plane] + w;
          bit rows_inside = sy >= s.py[plane] && sy < s.py[plane] + s.ph[plane];
          bit in_cu;
          int d = -(s.pvy[plane] * w + s.pvx[plane]);
          if (rows_inside) begin
            if (sx < left && left - sx < n) n = left - sx;
            else if (sx >= left && sx < right && right - sx < n) n = right - sx;
          end
          in_cu = rows_inside && sx >= left && sx < right;
          b.path = (in_cu && d >= 1 && d <= 2 * g) ? PATH_HISTORY : PATH_STORE;
          if (b.path == PATH_STORE && !s.dropped && sy >= 0 && sy < size && sx >= -size && sx + n <= size)
            for (int c = (sx + size) / e; c <= (sx + n - 1 + size) / e; c++)
              b.source_words.push_back(word_key(c < 8 ? s.slot ^ 1 : s.slot, sy, c % 8));
        end else begin
          b.path = PATH_LITERAL;
          b.last_word = (i + n - 1 - s.copies[plane]) / literal_elements(plane);
        end
        b.count = n;
        if (!s.dropped && dy < size)
          for (int c = dx / e; c <= (dx + n - 1) / e; c++) begin
            int key = word_key(s.slot, dy, c);
            b.dest_words.push_back(key);
            if (dx > c * e || dx + n < (c + 1) * e) b.partial_words.push_back(key);
          end
        if (plane == LUMA) s.luma_beats.push_back(b);
        else s.chroma_beats.push_back(b);
        i += n;
      end
    endfunction

    // Element i of a string in one plane; literal holds the sample or pair for literals
    function spr_element_t element(spr_string s, int plane, int i, int literal);
      spr_element_t result;
      int w = s.pw[plane];
      int q = s.start[plane] + i;
      int dx = s.px[plane] + q % w;
      int dy = s.py[plane] + q / w;
      int size = ctu_size(plane);
      int value = 0;
      bit known = 0;
      if (i < s.copies[plane]) begin
        int sx = dx + s.pvx[plane];
        int sy = dy + s.pvy[plane];
        int slot = sx < 0 ? s.slot ^ 1 : s.slot;
        int x = sx < 0 ? sx + size : sx;
        if (x >= 0 && x < size && sy >= 0 && sy < size) begin
          value = plane == LUMA ? luma[slot][sy][x] : chroma[slot][sy][x];
          known = plane == LUMA ? luma_known[slot][sy][x] : chroma_known[slot][sy][x];
        end
      end else begin
        value = literal;
        known = 1;
      end
      if (s.undefined) known = 0;
      if (plane == LUMA) begin
        luma[s.slot][dy][dx] = value[7:0];
        luma_known[s.slot][dy][dx] = known;
      end else begin
        chroma[s.slot][dy][dx] = value[15:0];
        chroma_known[s.slot][dy][dx] = known;
      end
      result.string_id = s.id;
      result.x = dx;
      result.y = dy;
      result.value = value;
      result.known = known;
      return result;
    endfunction

    // Literal of element i taken from the string's words of that plane
    function int literal_of(int plane, int i, bit [63:0] words[$]);
      int per_word = literal_elements(plane);
      bit [63:0] word = words[i / per_word];
      return plane == LUMA ? int'(word[8 * (i % 8) +: 8]) : int'(word[16 * (i % 4) +: 16]);
    endfunction

    // Produce the whole string from its literal words
    function void produce(spr_string s, bit [63:0] luma_words[$], bit [63:0] chroma_words[$]);
      if (s.dropped) return;
      for (int i = 0; i < s.elements(LUMA); i++) begin
        int literal = i < s.copies[LUMA] ? 0 : literal_of(LUMA, i - s.copies[LUMA], luma_words);
        s.luma_out.push_back(element(s, LUMA, i, literal));
      end
      for (int i = 0; i < s.elements(CHROMA); i++) begin
        int literal = i < s.copies[CHROMA] ? 0 : literal_of(CHROMA, i - s.copies[CHROMA], chroma_words);
        s.chroma_out.push_back(element(s, CHROMA, i, literal));
      end
    endfunction

    // Queries for stimulus generation
    function bit luma_ready(int x, int y);
      if (x < 0) return luma_known[role ^ 1][y][x + 128];
      return luma_known[role][y][x];
    endfunction

    function int list_size();
      return pred_count;
    endfunction

    function bit [6:0] try_copy(int l, int x, int y);
      if (!cu_valid) return 7'(1 << ERR_NO_CU);
      if (scan + l > cu_w * cu_h) return 7'(1 << ERR_PAST_CU);
      return copy_error(scan, l, x, y);
    endfunction

    function int pixels_left();
      return cu_valid ? cu_w * cu_h - scan : 0;
    endfunction
  endclass

  // Command words
  function automatic bit [63:0] string_word(int l, int k, bit explicit_vector, int index, int vx, int vy);
    bit [63:0] word = 0;
    word[12:0] = 13'(l);
    word[25:13] = 13'(k);
    word[26] = explicit_vector;
    word[30:27] = 4'(index);
    word[39:31] = 9'(vx);
    word[47:40] = 8'(vy);
    return word;
  endfunction

  function automatic bit [63:0] cu_word(int x, int y, int w, int h);
    bit [63:0] word = 0;
    word[63:62] = 2'd1;
    word[4:0] = 5'(x / 4);
    word[9:5] = 5'(y / 4);
    word[12:10] = 3'($clog2(w) - 2);
    word[15:13] = 3'($clog2(h) - 2);
    return word;
  endfunction

  function automatic bit [63:0] ctu_word();
    return {2'd2, 62'd0};
  endfunction

endpackage
