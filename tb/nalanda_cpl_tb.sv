`timescale 1ns/1ps

module nalanda_cpl_tb;

  localparam int LANES    = cpl_pkg::LANES;
  localparam int LATENCY  = 6;
  localparam int G_MIN    = 2048;
  localparam int W_MIN    = (LANES == 8) ? 5400 : 6424;
  localparam int STRIDE   = 1024;
  localparam int NEVER    = -1000000;

  localparam int C_EARLY = 0, C_LONG = 1, C_LENGTH = 2, C_OPEN = 3, C_BUSY = 4, C_UNCONF = 5;
  localparam int K_FRAME = 0, K_ORPHAN = 1, K_FREE = 2;
  localparam int R_HIGH = 0, R_LOW = 1, R_RANDOM = 2, R_LOW_UNTIL = 3;

  typedef struct {
    int x_min, x_max, y_min, y_max;
    int band_low, band_high;
    int copl_limit, lift_limit, reference;
  } settings_t;

  typedef struct {
    int dropped;
    bit configured, refused;
    bit [5:0] causes;
    bit [2:0] flags;
  } status_t;

  typedef struct {
    int at;
    bit sof, sol;
    logic [27:0] height;
    int fid, idx, kind;
  } pair_t;

  // ports
  logic        core_clk = 0, ring_clk = 0;
  logic        core_rst_n = 1, ring_rst_n = 1;
  logic        west_valid = 0, west_sof = 0, west_sol = 0;
  logic [27:0] west_height = 0;
  logic        east_valid, east_sof, east_sol;
  logic [27:0] east_height;
  logic [1:0]  east_tip;
  logic [8:0]  east_label;
  logic        rpt_valid, rpt_last;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1;
  logic        ring_si = 0, ring_shift = 0, ring_update = 0;
  logic        ring_so;
  logic        scan_en = 0, test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
  logic        scan_ring_in = 0;
  logic        scan_ring_out;

  nalanda_cpl dut (.*);

  // run state
  string     test_name = "";
  int        seed = 1;
  real       core_period = 8.695;
  real       ring_phase = 0.0;
  int        errors = 0;
  int        cycle = 0;
  int        core_half_ps = 4348;
  int        watchdog_cycles = 2000000;
  bit        verbose = 0;
  bit        checking = 0;
  int        core_since = 0;

  // reporting

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40 || verbose) $display("BENCH FAIL %s (cycle %0d, %0t)", msg, cycle, $realtime);
  endfunction

  function automatic void note(string msg);
    $display("note: %s", msg);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    begin
      automatic process self = process::self();
      self.srandom(seed);
    end
    ring_phase = real'($urandom_range(39000)) / 1000.0 + 0.5;
  end

  initial begin
    #0.001;
    core_half_ps = int'(core_period * 500.0 + 0.5);
    forever #(core_half_ps * 1ps) core_clk = ~core_clk;
  end

  initial begin
    #(ring_phase);
    forever #20.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // edge numbers come from the clock's own timing, so that the bench methods and the monitors
  // agree on them whatever order Verilator resumes them in after an edge
  real first_edge = -1.0;

  always @(posedge core_clk) if (first_edge < 0.0) first_edge = $realtime;

  function automatic int edge_now();
    return int'(($realtime - first_edge) / (2.0 * $itor(core_half_ps) / 1000.0));
  endfunction

  always @(posedge core_clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

  // settings and ring words

  function automatic logic [128:0] ring_word(settings_t s);
    logic [128:0] w = '0;
    w[9:0]     = 10'(s.x_min);
    w[19:10]   = 10'(s.x_max);
    w[29:20]   = 10'(s.y_min);
    w[39:30]   = 10'(s.y_max);
    w[53:40]   = 14'(s.band_low);
    w[67:54]   = 14'(s.band_high);
    w[81:68]   = 14'(s.copl_limit);
    w[95:82]   = 14'(s.lift_limit);
    w[109:96]  = 14'(s.reference);
    return w;
  endfunction

  function automatic settings_t settings(int x_min, int x_max, int y_min, int y_max, int band_low,
                                         int band_high, int copl_limit, int lift_limit, int reference);
    settings_t s;
    s.x_min = x_min; s.x_max = x_max; s.y_min = y_min; s.y_max = y_max;
    s.band_low = band_low; s.band_high = band_high;
    s.copl_limit = copl_limit; s.lift_limit = lift_limit; s.reference = reference;
    return s;
  endfunction

  function automatic status_t decode_status(logic [128:0] w);
    status_t st;
    st.dropped    = int'(w[117:110]);
    st.configured = w[118];
    st.refused    = w[119];
    st.causes     = w[125:120];
    st.flags      = w[128:126];
    return st;
  endfunction

  function automatic string show_status(status_t st);
    return $sformatf("dropped %0d configured %0d refused %0d causes %06b flags %03b",
                     st.dropped, st.configured, st.refused, st.causes, st.flags);
  endfunction

  function automatic int cause_index(string cause);
    case (cause)
      "early":        return C_EARLY;
      "long":         return C_LONG;
      "length":       return C_LENGTH;
      "open":         return C_OPEN;
      "busy":         return C_BUSY;
      "unconfigured": return C_UNCONF;
      default:        return -1;
    endcase
  endfunction

  // frames and their reference analysis

  class analysis_c;
    settings_t cfg;
    bit configured, labels_off;
    byte unsigned mask [];
    shortint label [];
    int we_idx, we_offset;
    bit win_closed;
    int fault, fault_idx;
    int labels_used, events;
    bit exhausted, oversize, overflow_risk;
    int tip_x [$], tip_y [$], tip_z [$];
    bit tip_big [$];
    int status, passes, copl, scale;
    bit plane, scale_stop;
    int corner [3];
    int lift [$];
    int cx2, cy2;
    bit known;
    logic [31:0] words [$];
    logic [31:0] care [$];
  endclass

  class frame_c;
    int id;
    string origin;
    int width, rows, gap, row_gap, background;
    int pix [int];
    int row_width [int];
    int stall_pct;
    bit auto_gap;
    bit labels_given, nolabels, words_given;
    int label_line [int];
    logic [31:0] words [$];
    logic [31:0] word_care [$];
    bit during_given;
    settings_t during_cfg;
    int figure_tips;
    string drop;
    int figure_passes;
    int n_alt, alt;
    analysis_c an [2];
    settings_t alt_cfg;
    bit killed, reported, chain;
    int sof_edge, last_edge, we_edge, we_east_edge, rpt_first_edge;
    int east_first, east_last, east_pairs;

    function new();
      width = 16; rows = 1; gap = 0; row_gap = 0; background = 0;
      stall_pct = 0; auto_gap = 0;
      labels_given = 0; nolabels = 0; words_given = 0;
      drop = ""; figure_passes = -1; figure_tips = -1; during_given = 0;
      n_alt = 1; alt = 0;
      killed = 0; reported = 0; chain = 0;
      sof_edge = NEVER; last_edge = NEVER; we_edge = NEVER; we_east_edge = NEVER;
      rpt_first_edge = NEVER; east_first = NEVER; east_last = NEVER; east_pairs = 0;
    endfunction

    function int pairs(int y);
      return row_width.exists(y) ? row_width[y] / 2 : width / 2;
    endfunction

    function int height(int x, int y);
      int key = y * 2048 + x;
      return pix.exists(key) ? pix[key] : background;
    endfunction

    function void set(int x, int y, int h);
      pix[y * 2048 + x] = h;
    endfunction

    function void rect(int x0, int y0, int x1, int y1, int h);
      for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++)
          pix[y * 2048 + x] = h;
    endfunction
  endclass

  frame_c frames [$];

  function automatic frame_c new_frame(int width, int rows, int gap, int row_gap, int background);
    frame_c f = new();
    f.width = width; f.rows = rows; f.gap = gap; f.row_gap = row_gap; f.background = background;
    f.origin = test_name;
    return f;
  endfunction

  // reference model of the labeler, extraction and search, written from the specification
  class reference_c;

    static function longint sgnl(longint v);
      return (v > 0) ? 64'sd1 : (v < 0) ? -64'sd1 : 64'sd0;
    endfunction

    static function longint absl(longint v);
      return (v < 0) ? -v : v;
    endfunction

    static function longint fdiv(longint a, longint b);
      longint q = a / b;
      if ((a % b) != 0 && ((a < 0) != (b < 0))) q = q - 1;
      return q;
    endfunction

    static function int floor_div(int a, int b);
      int q = a / b;
      if ((a % b) != 0 && ((a < 0) != (b < 0))) q = q - 1;
      return q;
    endfunction

    static function longint cross2(longint ax, longint ay, longint bx, longint by);
      return ax * by - ay * bx;
    endfunction

    static function int clamp(int v, int lo, int hi);
      return (v < lo) ? lo : (v > hi) ? hi : v;
    endfunction

    static function int find_root(ref int parent [512], input int l);
      while (parent[l] != l) l = parent[l];
      return l;
    endfunction

    // labeler, records and extraction as the specification states them
    static function analysis_c analyze(frame_c f, settings_t c, bit configured, bit labels_off);
      analysis_c a = new();
      int l0, n, prev_n, row_offset;
      int up_mask [STRIDE], up_label [STRIDE], cur_mask [STRIDE], cur_label [STRIDE];
      int parent [512];
      int count [512], peak [512];
      longint sum_x [512], sum_y [512];
      int last_a, last_b;
      bit active;

      a.cfg = c;
      a.configured = configured;
      a.labels_off = labels_off;
      a.mask = new[f.rows * STRIDE];
      a.label = new[f.rows * STRIDE];
      a.we_idx = -1; a.we_offset = -1; a.win_closed = 0;
      a.fault = -1; a.fault_idx = -1;
      a.labels_used = 0; a.events = 0;
      a.exhausted = 0; a.oversize = 0; a.overflow_risk = 0;
      a.known = 0;
      last_a = -1; last_b = -1;
      active = configured && !labels_off;
      l0 = f.pairs(0);
      prev_n = l0;
      row_offset = 0;
      foreach (up_mask[i]) begin up_mask[i] = 0; up_label[i] = 0; end

      for (int y = 0; y < f.rows; y++) begin
        n = f.pairs(y);
        foreach (cur_mask[i]) begin cur_mask[i] = 0; cur_label[i] = 0; end
        for (int p = 0; p < n && p < STRIDE; p++) begin
          int idx = y * STRIDE + p;
          int m = 0, lab = 0, stored = 0;
          bit dont_care = 0;

          if (configured)
            for (int b = 0; b < 2; b++) begin
              int x = 2 * p + b;
              int h = f.height(x, y);
              if (x >= c.x_min && x <= c.x_max && y >= c.y_min && y <= c.y_max &&
                  h >= c.band_low && h <= c.band_high)
                m |= 1 << b;
            end
          a.mask[idx] = byte'(m);

          // format checks run until the window end
          if (configured && !labels_off && !a.win_closed && a.fault < 0) begin
            if (y == 0 && p == 512) a.fault = C_LONG;
            else if (y > 0 && p == l0) a.fault = C_LENGTH;
            else if (y > 0 && p == 0 && prev_n != l0) a.fault = C_LENGTH;
            else if (y == 1 && p == 0 && l0 < 8) a.fault = C_LENGTH;
            if (a.fault >= 0) begin
              a.fault_idx = idx;
              dont_care = 1;
              active = 0;
            end
          end

          // window closed by the start of line that ends a short last window row
          if (configured && !a.win_closed && p == 0 && y == c.y_max + 1 && prev_n <= c.x_max / 2) begin
            a.win_closed = 1;
            a.we_idx = idx;
            a.we_offset = row_offset;
          end

          if (active && m != 0) begin
            int cand [3];
            int nc = 0, chosen = -1;
            bit left = 0;
            if (p > 0 && m[0] && cur_mask[p - 1][1]) left = 1;
            if (y > 0) begin
              if (p - 1 >= 0 && p - 1 < l0 && m[0] && up_mask[p - 1][1]) begin cand[nc] = up_label[p - 1]; nc++; end
              if (p < l0 && up_mask[p] != 0) begin cand[nc] = up_label[p]; nc++; end
              if (p + 1 < l0 && m[1] && up_mask[p + 1][0]) begin cand[nc] = up_label[p + 1]; nc++; end
            end
            if (left) chosen = cur_label[p - 1];
            else if (nc > 0) chosen = cand[0];
            if (chosen < 0) begin
              if (a.labels_used >= 512) begin
                a.exhausted = 1;
                chosen = -1;
              end else begin
                chosen = a.labels_used;
                a.labels_used++;
                parent[chosen] = chosen;
                count[chosen] = 0; sum_x[chosen] = 0; sum_y[chosen] = 0; peak[chosen] = 0;
              end
            end
            if (chosen >= 0) begin
              int touched [4];
              int nt = 0;
              if (left) begin touched[nt] = cur_label[p - 1]; nt++; end
              for (int i = 0; i < nc; i++) begin touched[nt] = cand[i]; nt++; end
              for (int i = 0; i < nt; i++) begin
                bit seen = 0;
                if (touched[i] == chosen) continue;
                for (int j = 0; j < i; j++) if (touched[j] == touched[i]) seen = 1;
                if (seen) continue;
                if (!((last_a == chosen && last_b == touched[i]) || (last_a == touched[i] && last_b == chosen))) begin
                  int ra, rb;
                  a.events++;
                  last_a = chosen; last_b = touched[i];
                  ra = find_root(parent, chosen);
                  rb = find_root(parent, touched[i]);
                  if (ra != rb) begin
                    if (ra < rb) parent[rb] = ra; else parent[ra] = rb;
                  end
                end
              end
              for (int b = 0; b < 2; b++)
                if (m[b]) begin
                  int h = f.height(2 * p + b, y);
                  count[chosen]++;
                  sum_x[chosen] += longint'(2 * p) + longint'(b);
                  sum_y[chosen] += longint'(y);
                  if (h > peak[chosen]) peak[chosen] = h;
                end
              lab = chosen;
              stored = m;
            end
          end

          cur_mask[p] = stored;
          cur_label[p] = lab;
          a.label[idx] = dont_care ? -16'sd1 : shortint'(lab);

          if (configured && !a.win_closed && y == c.y_max && p == c.x_max / 2) begin
            a.win_closed = 1;
            a.we_idx = idx;
            a.we_offset = row_offset + p;
          end
        end
        for (int i = 0; i < STRIDE; i++) begin
          up_mask[i] = (i < n) ? cur_mask[i] : 0;
          up_label[i] = (i < n) ? cur_label[i] : 0;
        end
        prev_n = n;
        row_offset += n + f.row_gap;
      end

      // a queue of 16 cannot overflow with 16 events or fewer
      a.overflow_risk = a.events > 16;

      // extraction: one tip per root, highest label first
      for (int l = a.labels_used - 1; l >= 0; l--) begin
        if (parent[l] == l) begin
          int total = 0, top = 0;
          longint sx = 0, sy = 0;
          for (int k = l; k < a.labels_used; k++)
            if (find_root(parent, k) == l) begin
              total += count[k];
              sx += sum_x[k];
              sy += sum_y[k];
              if (peak[k] > top) top = peak[k];
            end
          if (total >= 1023) a.oversize = 1;
          a.tip_big.push_back(total >= 1023);
          a.tip_x.push_back(total >= 1023 ? 0 : int'(fdiv(2 * sx + longint'(total), longint'(2 * total))));
          a.tip_y.push_back(total >= 1023 ? 0 : int'(fdiv(2 * sy + longint'(total), longint'(2 * total))));
          a.tip_z.push_back(clamp(top - c.reference, -2048, 2047));
        end
      end
      return a;
    endfunction

    // seating-plane search
    static function void areas(input longint vx [3], input longint vy [3], input longint px, input longint py,
                                  output longint ar [3]);
      ar[0] = cross2(vx[1] - px, vy[1] - py, vx[2] - px, vy[2] - py);
      ar[1] = cross2(vx[2] - px, vy[2] - py, vx[0] - px, vy[0] - py);
      ar[2] = cross2(vx[0] - px, vy[0] - py, vx[1] - px, vy[1] - py);
    endfunction

    static function void search(analysis_c a);
      int n = a.tip_x.size();
      int slot [8];
      longint vx [3], vy [3], ar [3];
      longint q [$];
      bit any_area = 0, found = 0;

      a.status = 1; a.passes = 0; a.copl = 0; a.plane = 0; a.scale_stop = 0; a.scale = 0;
      a.lift = {};
      for (int t = 0; t < n; t++) a.lift.push_back(0);
      a.corner[0] = -1; a.corner[1] = -1; a.corner[2] = -1;
      a.cx2 = 0; a.cy2 = 0;
      if (n == 0) return;

      begin
        int xl = a.tip_x[0], xh = a.tip_x[0], yl = a.tip_y[0], yh = a.tip_y[0];
        for (int t = 1; t < n; t++) begin
          if (a.tip_x[t] < xl) xl = a.tip_x[t];
          if (a.tip_x[t] > xh) xh = a.tip_x[t];
          if (a.tip_y[t] < yl) yl = a.tip_y[t];
          if (a.tip_y[t] > yh) yh = a.tip_y[t];
        end
        a.cx2 = xl + xh;
        a.cy2 = yl + yh;
      end

      // extreme slots
      for (int k = 0; k < 8; k++) begin
        slot[k] = 0;
        for (int t = 1; t < n; t++) begin
          int kt, kb;
          case (k)
            0: begin kt = -a.tip_x[t]; kb = -a.tip_x[slot[k]]; end
            1: begin kt =  a.tip_x[t]; kb =  a.tip_x[slot[k]]; end
            2: begin kt = -a.tip_y[t]; kb = -a.tip_y[slot[k]]; end
            3: begin kt =  a.tip_y[t]; kb =  a.tip_y[slot[k]]; end
            4: begin kt = -(a.tip_x[t] + a.tip_y[t]); kb = -(a.tip_x[slot[k]] + a.tip_y[slot[k]]); end
            5: begin kt =  (a.tip_x[t] + a.tip_y[t]); kb =  (a.tip_x[slot[k]] + a.tip_y[slot[k]]); end
            6: begin kt = -(a.tip_x[t] - a.tip_y[t]); kb = -(a.tip_x[slot[k]] - a.tip_y[slot[k]]); end
            default: begin kt = (a.tip_x[t] - a.tip_y[t]); kb = (a.tip_x[slot[k]] - a.tip_y[slot[k]]); end
          endcase
          if (kt > kb) slot[k] = t;
        end
      end

      // start triangle
      for (int i = 0; i < 8; i++)
        for (int j = i + 1; j < 8; j++)
          for (int k = j + 1; k < 8; k++) begin
            longint d;
            int s3 [3];
            s3[0] = slot[i]; s3[1] = slot[j]; s3[2] = slot[k];
            if (s3[0] == s3[1] || s3[1] == s3[2] || s3[0] == s3[2]) continue;
            for (int v = 0; v < 3; v++) begin vx[v] = 2 * a.tip_x[s3[v]]; vy[v] = 2 * a.tip_y[s3[v]]; end
            areas(vx, vy, longint'(a.cx2), longint'(a.cy2), ar);
            d = ar[0] + ar[1] + ar[2];
            if (d == 0) continue;
            any_area = 1;
            if (!found && ar[0] * sgnl(d) >= 0 && ar[1] * sgnl(d) >= 0 && ar[2] * sgnl(d) >= 0) begin
              found = 1;
              a.corner = s3;
            end
          end
      if (!any_area) begin a.status = 1; return; end
      if (!found) begin a.status = 2; return; end

      for (int pass = 1; pass <= 16; pass++) begin
        longint x0 = longint'(a.tip_x[a.corner[0]]), y0 = longint'(a.tip_y[a.corner[0]]), z0 = longint'(a.tip_z[a.corner[0]]);
        longint dx1 = longint'(a.tip_x[a.corner[1]]) - x0, dy1 = longint'(a.tip_y[a.corner[1]]) - y0, dz1 = longint'(a.tip_z[a.corner[1]]) - z0;
        longint dx2 = longint'(a.tip_x[a.corner[2]]) - x0, dy2 = longint'(a.tip_y[a.corner[2]]) - y0, dz2 = longint'(a.tip_z[a.corner[2]]) - z0;
        longint det = dx1 * dy2 - dx2 * dy1;
        longint nx = dz1 * dy2 - dz2 * dy1;
        longint ny = dx1 * dz2 - dx2 * dz1;
        longint gx, gy, c, qmin, qmax;
        int s = -1, e = 0, top = 0;
        a.passes = pass;
        for (int k = 0; k < 8 && s < 0; k++)
          if (absl(nx) < (absl(det) << (1 + k)) && absl(ny) < (absl(det) << (1 + k))) s = k;
        if (s < 0) begin
          a.status = 3;
          a.scale_stop = 1;
          return;
        end
        a.scale = s;
        gx = sgnl(nx) * sgnl(det) * ((absl(nx) * (64'sd1 << (15 - s)) + absl(det)) / (2 * absl(det)) > 32767 ?
                                      64'sd32767 : (absl(nx) * (64'sd1 << (15 - s)) + absl(det)) / (2 * absl(det)));
        gy = sgnl(ny) * sgnl(det) * ((absl(ny) * (64'sd1 << (15 - s)) + absl(det)) / (2 * absl(det)) > 32767 ?
                                      64'sd32767 : (absl(ny) * (64'sd1 << (15 - s)) + absl(det)) / (2 * absl(det)));
        c = z0 * (64'sd1 << (14 - s)) - gx * x0 - gy * y0;
        q = {};
        for (int t = 0; t < n; t++) begin
          longint fv = longint'(a.tip_z[t]) * (64'sd1 << (14 - s)) - c - gx * a.tip_x[t] - gy * a.tip_y[t];
          q.push_back(fdiv(fv, 128));
        end
        qmin = q[0]; qmax = q[0];
        for (int t = 1; t < n; t++) begin
          if (q[t] < qmin) begin qmin = q[t]; e = t; end
          if (q[t] > qmax) begin qmax = q[t]; top = t; end
        end
        if (qmin >= -64 || pass == 16) begin
          if (qmin >= -64 && s > 0) begin
            a.status = 3;
            return;
          end
          a.status = (qmin >= -64) ? 0 : 4;
          a.plane = 1;
          for (int t = 0; t < n; t++) a.lift[t] = clamp(int'(fdiv(q[t] + 64, 128)), -8192, 8191);
          a.copl = clamp(int'(fdiv(qmax + 64, 128)), -8192, 8191);
          return;
        end

        // swap by the ratio test on the body center
        begin
          longint d, lam [3], alp [3];
          int leave = -1;
          for (int v = 0; v < 3; v++) begin vx[v] = 2 * a.tip_x[a.corner[v]]; vy[v] = 2 * a.tip_y[a.corner[v]]; end
          areas(vx, vy, longint'(a.cx2), longint'(a.cy2), ar);
          d = ar[0] + ar[1] + ar[2];
          for (int v = 0; v < 3; v++) lam[v] = ar[v] * sgnl(d);
          areas(vx, vy, 2 * a.tip_x[e], 2 * a.tip_y[e], ar);
          for (int v = 0; v < 3; v++) alp[v] = ar[v] * sgnl(d);
          for (int v = 0; v < 3; v++) begin
            if (alp[v] <= 0) continue;
            if (leave < 0 || lam[v] * alp[leave] < lam[leave] * alp[v] ||
                (lam[v] * alp[leave] == lam[leave] * alp[v] && a.corner[v] < a.corner[leave]))
              leave = v;
          end
          if (leave < 0) begin
            a.status = 4;
            return;
          end
          a.corner[leave] = e;
        end
      end
    endfunction

    // expected report words, with a care mask where the specification leaves a field open
    static function void build_report(analysis_c a);
      int n = a.tip_x.size();
      bit verdict, part_pass;
      bit [2:0] flags;
      logic [31:0] w0, w1, c0, c1;
      int fails = 0;

      search(a);
      a.known = !a.overflow_risk;
      flags = {a.oversize, 1'b0, a.exhausted};
      verdict = (a.status == 0) && (flags == 0);
      for (int t = 0; t < n; t++) if (verdict && a.lift[t] > a.cfg.lift_limit) fails++;
      part_pass = verdict && a.copl <= a.cfg.copl_limit && fails == 0;

      w0 = {5'd0, flags, 3'(a.status), 5'(a.passes), part_pass, verdict, 14'(a.plane ? a.copl : 0)};
      c0 = 32'hffff_ffff;
      if (a.scale_stop) c0[20:16] = 5'd0;
      if (a.status == 4 && a.scale > 0) c0[13:0] = 14'd0;
      if (a.oversize) c0 = 32'hff00_c000;
      w1 = {11'(a.cy2), 11'(a.cx2), 10'(n)};
      c1 = a.oversize ? 32'h0000_03ff : 32'hffff_ffff;
      a.words = {w0, w1};
      a.care = {c0, c1};
      for (int t = 0; t < n; t++) begin
        bit vertex = a.plane && (a.corner[0] == t || a.corner[1] == t || a.corner[2] == t);
        bit tip_fail = verdict && a.lift[t] > a.cfg.lift_limit;
        logic [31:0] wa = {12'(a.tip_z[t]), 10'(a.tip_y[t]), 10'(a.tip_x[t])};
        logic [31:0] wb = {7'd0, 9'(t), vertex, tip_fail, 14'(a.plane ? a.lift[t] : 0)};
        logic [31:0] ca = 32'hffff_ffff, cb = 32'hffff_ffff;
        if (a.tip_big[t]) ca = 32'hfff0_0000;
        if (a.oversize) cb = 32'hffff_4000;
        if (a.status == 4 && a.scale > 0) cb[13:0] = 14'd0;
        a.words.push_back(wa); a.care.push_back(ca);
        a.words.push_back(wb); a.care.push_back(cb);
      end
    endfunction

  endclass

  function automatic bit reportable(analysis_c a);
    return a.configured && !a.labels_off && a.fault < 0 && a.win_closed;
  endfunction

  settings_t core_cfg;
  bit        core_cfg_valid = 0;
  bit        ring_written = 0;
  settings_t ring_hold;
  int        exp_dropped = 0;
  bit [5:0]  exp_causes = 0;
  bit [2:0]  seen_flags = 0;
  bit [2:0]  may_flags = 0;
  int        last_we_edge = NEVER;
  int        last_pair_edge = NEVER;
  int        cfg_done_edge = NEVER;
  int        ready_mode = R_HIGH;
  int        ready_pct = 100;
  bit        reports_free = 0;
  pair_t     exp_pairs [$];
  int        exp_reports [$];
  int        lat_min = 1 << 30, lat_max = -1;
  int        drv_fid = -1, drv_idx = 0, drv_kind = K_FREE;

  // The bench methods set these and module processes move them onto the pins. Verilator does not
  // wake the design's combinational logic for a write made inside a class method.
  logic        next_west_valid = 0, next_west_sof = 0, next_west_sol = 0;
  logic [27:0] next_west_height = 0;
  int          next_drv_fid = -1, next_drv_idx = 0, next_drv_kind = K_FREE;
  bit          chained = 0;
  logic        next_ring_si = 0, next_ring_shift = 0, next_ring_update = 0;
  real         core_rst_at = -1.0, ring_rst_at = -1.0;
  bit          core_rst_value = 1, ring_rst_value = 1;
  int          rpt_word = 0, rpt_total = 0, rpt_fid = -1;
  bit          rpt_started = 0, rpt_hold = 0;
  int          rpt_first = NEVER;
  logic [31:0] rpt_held_data;
  logic        rpt_held_last;
  logic [31:0] rpt_words [$];
  class step_c;
    string kind, which;
    settings_t cfg;
    frame_c frame;
    int mode, pct, lanes;
  endclass
  string case_dir = "tests/cases";
  int    case_dropped_figure = -1;

  class bench_c;

    // bench model of the block's state

    // report monitor

    static function void on_core_reset();
      exp_pairs = {};
      exp_reports = {};
      core_cfg_valid = 0;
      exp_dropped = 0;
      exp_causes = 0;
      seen_flags = 0;
      may_flags = 0;
      last_we_edge = NEVER;
      rpt_word = 0;
      rpt_started = 0;
      rpt_hold = 0;
      rpt_fid = -1;
      rpt_words = {};
      foreach (frames[i]) if (!frames[i].reported) frames[i].killed = 1;
    endfunction

    // monitors

    // one call per core edge, so that Verilator cannot reorder the steps
    static function void core_edge();
      if (!core_rst_n) core_since = 0;
      else if (core_since < 1000) core_since = core_since + 1;
      if (checking) begin
        monitor_west();
        monitor_east();
        monitor_report();
      end
    endfunction

    static function void monitor_west();
      pair_t e;
      if (west_valid !== 1'b1 || core_since < 3) return;
      e.at = edge_now();
      e.sof = west_sof;
      e.sol = west_sol;
      e.height = west_height;
      e.fid = drv_fid;
      e.idx = drv_idx;
      e.kind = drv_kind;
      exp_pairs.push_back(e);
      if (e.kind == K_FRAME && e.fid >= 0) begin
        frame_c f = frames[e.fid];
        if (e.sof) f.sof_edge = edge_now();
        f.last_edge = edge_now();
        for (int k = 0; k < f.n_alt; k++)
          if (e.idx == f.an[k].we_idx && edge_now() > f.we_edge) f.we_edge = edge_now();
      end
    endfunction

    static function void monitor_east();
      pair_t e;
      if (core_since <= 3) begin
        if (east_valid !== 1'b0) fail("east_valid high during core reset or the two edges after it");
        if (rpt_valid !== 1'b0) fail("rpt_valid high during core reset or the two edges after it");
        return;
      end
      if (east_valid !== 1'b1) begin
        if (east_sof !== 0 || east_sol !== 0 || east_height !== 0 || east_tip !== 0 || east_label !== 0)
          fail($sformatf("east outputs not 0 without east_valid: sof %b sol %b height %h tip %b label %0d",
                         east_sof, east_sol, east_height, east_tip, east_label));
        while (exp_pairs.size() > 0 && edge_now() - 1 - exp_pairs[0].at > LATENCY) begin
          fail($sformatf("pair sampled at cycle %0d never left on the east port", exp_pairs[0].at));
          void'(exp_pairs.pop_front());
        end
        return;
      end
      if (exp_pairs.size() == 0) begin
        fail("east_valid without an accepted west pair");
        return;
      end
      e = exp_pairs.pop_front();
      begin
        int lat = edge_now() - 1 - e.at;
        if (lat < lat_min) lat_min = lat;
        if (lat > lat_max) lat_max = lat;
        if (lat != LATENCY) fail($sformatf("pass-through latency %0d cycles, pair sampled at cycle %0d", lat, e.at));
      end
      if (east_sof !== e.sof || east_sol !== e.sol || east_height !== e.height)
        fail($sformatf("east pair differs: sof %b/%b sol %b/%b height %h/%h", east_sof, e.sof, east_sol, e.sol,
                       east_height, e.height));
      if (e.kind == K_ORPHAN || (e.kind == K_FRAME && frames[e.fid].killed)) begin
        if (!core_cfg_valid && east_tip !== 0) fail($sformatf("tip flags %b while the core is unconfigured", east_tip));
        if (east_label !== 0) fail($sformatf("label %0d outside a frame", east_label));
      end else if (e.kind == K_FRAME) begin
        check_frame_pair(frames[e.fid], e.idx);
      end
    endfunction

    static function void check_frame_pair(frame_c f, int idx);
      int y = idx / STRIDE, p = idx % STRIDE;
      analysis_c a;
      if (f.n_alt == 2 && f.alt < 0 && f.an[0].mask[idx] != f.an[1].mask[idx]) begin
        if (east_tip == 2'(f.an[0].mask[idx])) f.alt = 0;
        else if (east_tip == 2'(f.an[1].mask[idx])) f.alt = 1;
        else fail($sformatf("frame %0d pair %0d row %0d: tip flags %b match neither configuration", f.id, p, y, east_tip));
      end
      a = f.an[(f.alt < 0) ? 0 : f.alt];
      if (f.n_alt == 1 || f.alt >= 0 || f.an[0].mask[idx] == f.an[1].mask[idx]) begin
        if (east_tip !== 2'(a.mask[idx]))
          fail($sformatf("frame %0d pair %0d row %0d: tip flags %b, expected %b", f.id, p, y, east_tip, a.mask[idx]));
        if (a.label[idx] >= 0 && east_label !== 9'(a.label[idx]))
          fail($sformatf("frame %0d pair %0d row %0d: label %0d, expected %0d", f.id, p, y, east_label, a.label[idx]));
      end
      if (f.labels_given && !f.nolabels) begin
        int key = y * 1024 + p;
        int want = f.label_line.exists(key) ? f.label_line[key] : 0;
        if (east_label !== 9'(want))
          fail($sformatf("frame %0d pair %0d row %0d: label %0d, case file expects %0d", f.id, p, y, east_label, want));
      end
      if (idx == a.we_idx) f.we_east_edge = edge_now();
      if (f.east_first == NEVER) f.east_first = edge_now();
      f.east_last = edge_now();
      f.east_pairs++;
    endfunction

    static function void monitor_report();
      if (rpt_hold && (rpt_valid !== 1'b1 || rpt_data !== rpt_held_data || rpt_last !== rpt_held_last))
        fail("report word changed or withdrawn before rpt_ready took it");
      rpt_hold = (rpt_valid === 1'b1) && (rpt_ready !== 1'b1);
      rpt_held_data = rpt_data;
      rpt_held_last = rpt_last;
      if (rpt_valid !== 1'b1) return;
      if (!rpt_started) begin
        rpt_started = 1;
        rpt_first = edge_now();
      end
      if (rpt_ready !== 1'b1) return;

      if (rpt_word == 0) begin
        rpt_words = {};
        rpt_total = 2;
        if (exp_reports.size() > 0) rpt_fid = exp_reports.pop_front();
        else begin
          rpt_fid = -1;
          if (!reports_free) fail("a report arrived for no frame that should report");
        end
        if (rpt_fid >= 0) frames[rpt_fid].rpt_first_edge = rpt_first;
      end
      rpt_words.push_back(rpt_data);
      if (rpt_word == 1) rpt_total = 2 + 2 * int'(rpt_data[9:0]);
      if (rpt_last !== ((rpt_word >= 1 && rpt_word == rpt_total - 1) ? 1'b1 : 1'b0))
        fail($sformatf("rpt_last %b on word %0d of a %0d-word report", rpt_last, rpt_word, rpt_total));
      if (rpt_last === 1'b1 || (rpt_word >= 1 && rpt_word == rpt_total - 1)) begin
        finish_report();
        rpt_word = 0;
        rpt_started = 0;
      end else rpt_word++;
    endfunction

    static function void finish_report();
      logic [31:0] w0 = rpt_words[0];
      logic [31:0] w1 = (rpt_words.size() > 1) ? rpt_words[1] : 0;
      int status = int'(w0[23:21]), passes = int'(w0[20:16]), copl = int'(w0[13:0]);
      bit verdict = w0[14], part_pass = w0[15];
      bit [2:0] flags = w0[26:24];
      int tips = int'(w1[9:0]);
      bit plane = (status == 0 || status == 4);
      int max_lift = -8193, vertices = 0, failing = 0;
      int xl = 1 << 20, xh = -1, yl = 1 << 20, yh = -1;
      settings_t c;
      frame_c f;
      string who;

      seen_flags |= flags;
      if (rpt_fid >= 0) begin
        f = frames[rpt_fid];
        f.reported = 1;
        c = f.an[(f.alt < 0) ? 0 : f.alt].cfg;
      end else c = core_cfg;
      who = "report";
      if (rpt_fid >= 0) who = $sformatf("report of frame %0d (%s)", rpt_fid, f.origin);
      if (verbose) note($sformatf("%s: %h %h, %0d words, started at %0d", who, w0, w1, rpt_words.size(), rpt_first));

      // framing and consistency of the words themselves
      if (rpt_words.size() != 2 + 2 * tips)
        fail($sformatf("%s: %0d words for %0d tips", who, rpt_words.size(), tips));
      if (w0[31:27] != 0) fail($sformatf("%s: header word 0 bits 31:27 set (%h)", who, w0));
      if (status > 4) fail($sformatf("%s: status %0d", who, status));
      if (passes > 16) fail($sformatf("%s: %0d passes", who, passes));
      if ((status == 1 || status == 2) && passes != 0) fail($sformatf("%s: status %0d after %0d passes", who, status, passes));
      if (status == 4 && passes != 16) fail($sformatf("%s: status 4 after %0d passes", who, passes));
      if (status == 0 && passes == 0) fail($sformatf("%s: converged after no pass", who));
      if (verdict != (status == 0 && flags == 0)) fail($sformatf("%s: verdict %b with status %0d and flags %b", who, verdict, status, flags));
      if (!verdict && part_pass) fail($sformatf("%s: pass without a verdict", who));
      if (tips > 512) fail($sformatf("%s: tip count %0d", who, tips));
      for (int t = 0; t < tips && 3 + 2 * t < rpt_words.size(); t++) begin
        logic [31:0] wa = rpt_words[2 + 2 * t], wb = rpt_words[3 + 2 * t];
        int lift = int'($signed(wb[13:0]));
        if (int'(wb[24:16]) != t) fail($sformatf("%s: tip %0d carries index %0d", who, t, wb[24:16]));
        if (wb[31:25] != 0) fail($sformatf("%s: tip %0d word B bits 31:25 set", who, t));
        if (!plane && (lift != 0 || wb[15])) fail($sformatf("%s: tip %0d has a lift or vertex mark without a plane", who, t));
        if (!verdict && wb[14]) fail($sformatf("%s: tip %0d fails without a verdict", who, t));
        if (verdict && wb[14] != (lift > c.lift_limit))
          fail($sformatf("%s: tip %0d fail bit %b with lift %0d and limit %0d", who, t, wb[14], lift, c.lift_limit));
        if (status == 0 && lift < 0) fail($sformatf("%s: tip %0d below a converged plane (lift %0d)", who, t, lift));
        if (lift > max_lift) max_lift = lift;
        vertices += wb[15];
        failing += wb[14];
        if (int'(wa[9:0]) < xl) xl = int'(wa[9:0]);
        if (int'(wa[9:0]) > xh) xh = int'(wa[9:0]);
        if (int'(wa[19:10]) < yl) yl = int'(wa[19:10]);
        if (int'(wa[19:10]) > yh) yh = int'(wa[19:10]);
      end
      if (plane && vertices != 3) fail($sformatf("%s: %0d vertices marked", who, vertices));
      if (plane && tips > 0 && copl != (max_lift & 32'h3fff)) fail($sformatf("%s: coplanarity %0d, largest lift %0d", who, copl, max_lift));
      if (!plane && copl != 0) fail($sformatf("%s: coplanarity %0d without a plane", who, copl));
      if (verdict && part_pass != (copl <= c.copl_limit && failing == 0))
        fail($sformatf("%s: pass %b with coplanarity %0d, limit %0d and %0d failing tips", who, part_pass, copl, c.copl_limit, failing));
      if (tips > 0 && !flags[2] && (int'(w1[20:10]) != xl + xh || int'(w1[31:21]) != yl + yh))
        fail($sformatf("%s: body center (%0d, %0d) is not that of the tips' box (%0d, %0d)", who, w1[20:10], w1[31:21], xl + xh, yl + yh));

      if (rpt_fid < 0) return;

      // against the case file
      if (f.words_given) begin
        int bad = 0;
        if (f.words.size() != rpt_words.size())
          fail($sformatf("%s: %0d words, case file expects %0d", who, rpt_words.size(), f.words.size()));
        for (int i = 0; i < f.words.size() && i < rpt_words.size(); i++)
          if (((rpt_words[i] ^ f.words[i]) & f.word_care[i]) != 0) begin
            bad++;
            if (bad <= 4) fail($sformatf("%s: word %0d is %h, case file expects %h", who, i, rpt_words[i], f.words[i]));
          end
      end
      if (f.figure_passes >= 0 && passes != f.figure_passes)
        fail($sformatf("%s: %0d passes, case file figure %0d", who, passes, f.figure_passes));
      if (f.figure_tips >= 0 && tips != f.figure_tips)
        fail($sformatf("%s: %0d tips, case file figure %0d", who, tips, f.figure_tips));

      // against the bench reference
      begin
        analysis_c a = f.an[(f.alt < 0) ? 0 : f.alt];
        if (a.known) begin
          int bad = 0;
          if (a.words.size() != rpt_words.size())
            fail($sformatf("%s: %0d words, reference %0d", who, rpt_words.size(), a.words.size()));
          for (int i = 0; i < a.words.size() && i < rpt_words.size(); i++)
            if (((rpt_words[i] ^ a.words[i]) & a.care[i]) != 0) begin
              bad++;
              if (bad <= 4) fail($sformatf("%s: word %0d is %h, reference %h", who, i, rpt_words[i], a.words[i]));
            end
        end
      end
    endfunction

    // west driver

    static task drive_idle();
      @(posedge core_clk);
      next_west_valid  <= 1'b0;
      next_west_sof    <= 1'($urandom);
      next_west_sol    <= 1'($urandom);
      next_west_height <= 28'($urandom);
      next_drv_fid     <= -1;
      next_drv_kind    <= K_FREE;
    endtask

    static task idle(int n);
      repeat (n) drive_idle();
    endtask

    static task drive_pair(bit sof, bit sol, logic [27:0] h, int fid, int idx, int kind);
      @(posedge core_clk);
      next_west_valid  <= 1'b1;
      next_west_sof    <= sof;
      next_west_sol    <= sol;
      next_west_height <= h;
      next_drv_fid     <= fid;
      next_drv_idx     <= idx;
      next_drv_kind    <= kind;
    endtask

    // the frame's configuration is resolved here, when its west_sof is driven
    static task send_frame(frame_c f, int alt_mode = 0, bit synced = 0);
      int origin, target;
      bit at_sof_drop;

      f.id = frames.size();
      frames.push_back(f);
      if (!synced && !chained) drive_idle();
      chained = 0;
      origin = (last_pair_edge > cfg_done_edge) ? last_pair_edge : cfg_done_edge;
      target = origin + f.gap;
      if (f.auto_gap && last_we_edge != NEVER) begin
        int legal = last_we_edge + G_MIN - 1;
        for (int k = 0; k <= alt_mode; k++) begin
          analysis_c probe = reference_c::analyze(f, (k == 0) ? core_cfg : f.alt_cfg, 1, 0);
          if (probe.we_offset >= 0 && last_we_edge + W_MIN - 1 - probe.we_offset > legal)
            legal = last_we_edge + W_MIN - 1 - probe.we_offset;
        end
        if (legal + f.gap > target) target = legal + f.gap;
      end
      while (edge_now() < target - 1) drive_idle();

      at_sof_drop = (f.drop == "early" || f.drop == "unconfigured" || !core_cfg_valid);
      f.an[0] = reference_c::analyze(f, core_cfg, core_cfg_valid, at_sof_drop);
      if (alt_mode != 0) begin
        f.n_alt = 2;
        f.alt = -1;
        f.an[1] = reference_c::analyze(f, f.alt_cfg, 1, at_sof_drop);
      end
      for (int k = 0; k < f.n_alt; k++) if (reportable(f.an[k])) reference_c::build_report(f.an[k]);
      if (f.drop != "") begin
        int ci = cause_index(f.drop);
        exp_dropped++;
        if (ci >= 0) exp_causes[ci] = 1;
        for (int k = 0; k < f.n_alt; k++) if (f.an[k].exhausted) may_flags[0] = 1;
      end else if (!reportable(f.an[0])) begin
        fail($sformatf("frame %0d (%s) is expected to report, but the reference finds no closed window or a format fault",
                       f.id, f.origin));
      end else begin
        exp_reports.push_back(f.id);
        if (f.an[0].overflow_risk) may_flags[1] = 1;
      end

      for (int y = 0; y < f.rows; y++) begin
        if (y > 0) idle(f.row_gap);
        for (int p = 0; p < f.pairs(y); p++) begin
          logic [27:0] h = {14'(f.height(2 * p + 1, y)), 14'(f.height(2 * p, y))};
          if (f.stall_pct > 0) while ($urandom_range(99) < f.stall_pct) drive_idle();
          drive_pair(y == 0 && p == 0, p == 0, h, f.id, y * STRIDE + p, f.killed ? K_ORPHAN : K_FRAME);
        end
      end
      last_pair_edge = edge_now() + 1;

      // a chained frame leaves its last pair on the pins, so the next frame's west_sof can follow it
      // in the next cycle
      if (f.chain) chained = 1;
      else begin
        drive_idle();
        drive_idle();
      end
      if (ready_mode == R_LOW_UNTIL) ready_mode = R_HIGH;

      // the frame spacing rules, where they decide the outcome
      if (!f.killed && f.drop == "" && f.an[0].we_offset >= 0) begin
        int we = f.sof_edge + f.an[0].we_offset;
        if (f.stall_pct == 0 && last_we_edge != NEVER) begin
          if (f.sof_edge - last_we_edge < G_MIN)
            fail($sformatf("frame %0d starts %0d cycles after the previous window end and is not expected to drop",
                           f.id, f.sof_edge - last_we_edge));
          if (we - last_we_edge < W_MIN)
            fail($sformatf("frame %0d window ends %0d cycles after the previous one and is not expected to drop",
                           f.id, we - last_we_edge));
        end
      end
      if (verbose)
        note($sformatf("frame %0d (%s): start of frame at %0d, window end at %0d, previous window end at %0d",
                       f.id, f.origin, f.sof_edge, f.we_edge, last_we_edge));
      if (!f.killed && f.an[0].win_closed && f.an[0].fault < 0 && f.drop != "early" && f.drop != "unconfigured" &&
          f.we_edge != NEVER)
        last_we_edge = f.we_edge;
    endtask

    // pairs of arbitrary content with no frame behind them
    static task send_noise(int pairs, int valid_pct);
      for (int i = 0; i < pairs; i++) begin
        if ($urandom_range(99) < valid_pct)
          drive_pair(1'($urandom), 1'($urandom), 28'($urandom), -1, 0, K_FREE);
        else drive_idle();
      end
      drive_idle();
    endtask

    // configuration ring, as a host drives it

    static task ring_shift_word(input logic [128:0] din, output logic [128:0] dout, input bit with_update = 0);
      @(posedge ring_clk);
      next_ring_shift <= 1'b1;
      next_ring_update <= with_update;
      next_ring_si <= din[0];
      for (int i = 0; i < 129; i++) begin
        @(posedge ring_clk);
        dout[i] = ring_so;
        next_ring_si <= (i < 128) ? din[i + 1] : 1'b0;
      end
      next_ring_shift <= 1'b0;
      next_ring_update <= 1'b0;
    endtask

    static task ring_pulse_update();
      @(posedge ring_clk);
      next_ring_update <= 1'b1;
      @(posedge ring_clk);
      next_ring_update <= 1'b0;
    endtask

    // shift a configuration in, update, shift the same configuration back in while reading
    static task host_update(settings_t s, output status_t st);
      logic [128:0] w = ring_word(s), back;
      ring_shift_word(w, back);
      ring_pulse_update();
      ring_shift_word(w, back);
      if (back[109:0] !== w[109:0]) fail($sformatf("ring reads back %h instead of %h", back[109:0], w[109:0]));
      st = decode_status(back);
      if (verbose) note($sformatf("update: %s", show_status(st)));
    endtask

    static task check_status(status_t st, bit exact, bit want_configured);
      int want = (exp_dropped > 255) ? 255 : exp_dropped;
      if (st.configured != want_configured)
        fail($sformatf("status configured %0d, expected %0d (%s)", st.configured, want_configured, show_status(st)));
      if (exact) begin
        if (st.dropped != want) fail($sformatf("frames_dropped %0d, expected %0d (%s)", st.dropped, want, show_status(st)));
        if (st.causes != exp_causes) fail($sformatf("drop causes %06b, expected %06b (%s)", st.causes, exp_causes, show_status(st)));
        if ((st.flags & ~(seen_flags | may_flags)) != 0 || (seen_flags & ~st.flags) != 0)
          fail($sformatf("status flags %03b, reports showed %03b (%s)", st.flags, seen_flags, show_status(st)));
      end else begin
        if (st.dropped > want) fail($sformatf("frames_dropped %0d, at most %0d expected (%s)", st.dropped, want, show_status(st)));
        if ((st.causes & ~exp_causes) != 0) fail($sformatf("drop causes %06b, expected within %06b", st.causes, exp_causes));
      end
    endtask

    // a host write: update, then poll until the status shows the core configured
    static task host_config(settings_t s, bit retry = 0);
      status_t st;
      host_update(s, st);
      for (int i = 0; i < 20 && retry && st.refused; i++) begin
        repeat (20) @(posedge ring_clk);
        host_update(s, st);
      end
      if (st.refused) fail($sformatf("update refused on an idle handshake (%s)", show_status(st)));
      ring_written = 1;
      ring_hold = s;
      host_update(s, st);
      if (st.refused) fail($sformatf("second update refused (%s)", show_status(st)));
      core_cfg = s;
      core_cfg_valid = 1;
      check_status(st, 0, 1);
      @(posedge core_clk);
      cfg_done_edge = edge_now();
    endtask

    static task poll_status(bit exact);
      status_t st;
      host_update(ring_hold, st);
      if (st.refused) fail($sformatf("status poll refused (%s)", show_status(st)));
      check_status(st, exact, core_cfg_valid);
      @(posedge core_clk);
    endtask

    // wait until every expected report has arrived and the core is quiet
    static task wait_reports(int limit = 200000);
      int start = edge_now();
      while ((exp_reports.size() > 0 || rpt_word != 0) && edge_now() - start < limit) @(posedge core_clk);
      if (exp_reports.size() > 0 || rpt_word != 0)
        fail($sformatf("%0d reports still missing after %0d cycles", exp_reports.size(), limit));
    endtask

    // resets

    // reset pins move only in the module's own processes, at the times set here
    static task set_core_reset(bit value, real at_ns);
      core_rst_value = value;
      core_rst_at = at_ns;
      #(at_ns - $realtime + 0.001);
      if (value == 1'b0) on_core_reset();
    endtask

    static task set_ring_reset(bit value, real at_ns);
      ring_rst_value = value;
      ring_rst_at = at_ns;
      #(at_ns - $realtime + 0.001);
      if (value == 1'b0) ring_written = 0;
    endtask

    static task core_reset(int low_cycles = 4, real phase = 0.4);
      real start;
      @(posedge core_clk);
      start = $realtime + core_period * (1.0 + phase);
      set_core_reset(1'b0, start);
      set_core_reset(1'b1, start + low_cycles * core_period);
    endtask

    static task ring_reset(int low_cycles = 4, real phase_ns = 16.0);
      real start;
      @(posedge ring_clk);
      start = $realtime + 40.0 + phase_ns;
      set_ring_reset(1'b0, start);
      set_ring_reset(1'b1, start + low_cycles * 40.0);
    endtask

    static task wait_core_edges(int n);
      repeat (n) @(posedge core_clk);
    endtask

    // case files

    static function void split(string line, ref string toks [$]);
      int start = -1;
      toks = {};
      for (int i = 0; i <= line.len(); i++) begin
        byte ch = (i < line.len()) ? line.getc(i) : 8'd32;
        bit space = (ch == 8'd32 || ch == 8'd9 || ch == 8'd10 || ch == 8'd13 || ch == 8'd0);
        if (ch == "#") begin
          if (start >= 0) toks.push_back(line.substr(start, i - 1));
          return;
        end
        if (space && start >= 0) begin
          toks.push_back(line.substr(start, i - 1));
          start = -1;
        end else if (!space && start < 0) start = i;
      end
    endfunction

    static function bit numeric(string s, bit hex);
      if (s.len() == 0) return 0;
      for (int i = 0; i < s.len(); i++) begin
        byte ch = s.getc(i);
        bit ok = (ch >= "0" && ch <= "9") || (i == 0 && ch == "-" && s.len() > 1 && !hex) ||
                 (hex && ((ch >= "a" && ch <= "f") || (ch >= "A" && ch <= "F") || ch == "x" || ch == "X"));
        if (!ok) return 0;
      end
      return 1;
    endfunction

    static task load_case(string name, ref step_c steps [$]);
      string path = {case_dir, "/", name, ".case"};
      string line, toks [$];
      int fd, lineno = 0;
      frame_c f = null;
      bit in_frame = 0;
      steps = {};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open case file %s", path));
        return;
      end
      while ($fgets(line, fd) > 0) begin
        int vals [$];
        bit ok = 1;
        string kw;
        lineno++;
        while (line.len() > 0 && (line.getc(line.len() - 1) == 8'd10 || line.getc(line.len() - 1) == 8'd13))
          line = line.substr(0, line.len() - 2);
        split(line, toks);
        if (toks.size() == 0) continue;
        kw = toks[0];
        vals = {};
        for (int i = 1; i < toks.size(); i++) begin
          if (kw == "REPORT") begin
            if (!numeric(toks[i], 1) || toks[i].len() != 8) ok = 0;
        else vals.push_back(0);
          end else if (kw == "DROP" || kw == "READY" || kw == "FIGURE" || kw == "RESET") begin
          end else if (!numeric(toks[i], 0)) ok = 0;
          else vals.push_back(toks[i].atoi());
        end
        if (!ok) begin
          fail($sformatf("%s:%0d: unparsed line '%s'", path, lineno, line));
          continue;
        end
        if (kw == "CFG" && vals.size() == 9) begin
          step_c s = new();
          s.kind = "CFG";
          s.cfg = settings(vals[0], vals[1], vals[2], vals[3], vals[4], vals[5], vals[6], vals[7], vals[8]);
          steps.push_back(s);
          f = null;
        end else if (kw == "FRAME" && vals.size() == 5) begin
          step_c s = new();
          f = new_frame(vals[0], vals[1], vals[2], vals[3], vals[4]);
          f.origin = $sformatf("%s:%0d", name, lineno);
          s.kind = "FRAME";
          s.frame = f;
          steps.push_back(s);
          in_frame = 1;
        end else if (kw == "LANES" && vals.size() == 1 && steps.size() == 0) begin
      step_c s = new();
      s.kind = "LANES";
      s.lanes = vals[0];
      steps.push_back(s);
    end else if (kw == "RESET" && toks.size() == 2 && !in_frame &&
                 (toks[1] == "core" || toks[1] == "ring" || toks[1] == "both")) begin
      step_c s = new();
      s.kind = "RESET";
      s.which = toks[1];
      steps.push_back(s);
      f = null;
    end else if (kw == "ROW" && vals.size() == 2 && in_frame) begin
      f.row_width[vals[0]] = vals[1];
    end else if (kw == "CFG_DURING" && vals.size() == 9 && in_frame) begin
      f.during_given = 1;
      f.during_cfg = settings(vals[0], vals[1], vals[2], vals[3], vals[4], vals[5], vals[6], vals[7], vals[8]);
    end else if (kw == "PIX" && vals.size() == 3 && in_frame) begin
          f.set(vals[0], vals[1], vals[2]);
        end else if (kw == "RECT" && vals.size() == 5 && in_frame) begin
          f.rect(vals[0], vals[1], vals[2], vals[3], vals[4]);
        end else if (kw == "END" && toks.size() == 1 && in_frame) begin
          in_frame = 0;
        end else if (kw == "LABEL" && vals.size() == 3 && f != null && !in_frame) begin
          f.labels_given = 1;
          f.label_line[vals[1] * 1024 + vals[0]] = vals[2];
        end else if (kw == "NOLABELS" && toks.size() == 1 && f != null && !in_frame) begin
          f.nolabels = 1;
        end else if (kw == "REPORT" && toks.size() > 1 && f != null && !in_frame) begin
          f.words_given = 1;
          for (int i = 1; i < toks.size(); i++) begin
          logic [31:0] w = 0, c = 0;
          for (int d = 0; d < 8; d++) begin
            string digit = toks[i].substr(d, d);
            w = w << 4;
            c = c << 4;
            if (digit != "x" && digit != "X") begin
              w[3:0] = 4'(digit.atohex());
              c[3:0] = 4'hf;
            end
          end
          f.words.push_back(w);
          f.word_care.push_back(c);
        end
        end else if (kw == "DROP" && toks.size() == 2 && f != null && !in_frame && cause_index(toks[1]) >= 0) begin
          f.drop = toks[1];
        end else if (kw == "FIGURE" && toks.size() == 3 && f != null && !in_frame && numeric(toks[2], 0)) begin
          if (toks[1] == "search_passes") f.figure_passes = toks[2].atoi();
        else if (toks[1] == "search_tips") f.figure_tips = toks[2].atoi();
        else if (toks[1] == "frames_dropped") case_dropped_figure = toks[2].atoi();
        else fail($sformatf("%s:%0d: unknown figure %s", path, lineno, toks[1]));
        end else if (kw == "READY" && (toks.size() == 2 || toks.size() == 3)) begin
          step_c s = new();
          s.kind = "READY";
          s.pct = 100;
          if (toks[1] == "high" && toks.size() == 2) s.mode = R_HIGH;
          else if (toks[1] == "low_until_frame_end" && toks.size() == 2) s.mode = R_LOW_UNTIL;
          else if (toks[1] == "random" && toks.size() == 3 && numeric(toks[2], 0)) begin
            s.mode = R_RANDOM;
            s.pct = toks[2].atoi();
          end else begin
            fail($sformatf("%s:%0d: unparsed line '%s'", path, lineno, line));
            continue;
          end
          steps.push_back(s);
        end else begin
          fail($sformatf("%s:%0d: unparsed line '%s'", path, lineno, line));
        end
      end
      $fclose(fd);
      if (in_frame) fail($sformatf("%s: frame without END", path));
      if (steps.size() == 0) fail($sformatf("%s: no steps", path));
    endtask

    static task settle();
      wait_reports();
      idle(W_MIN);
    endtask

    // a case file starts with the core idle and keeps the block's state from the run before it
    static task run_case(string name);
      step_c steps [$];
      int drops = 0;
      bit after_core_reset = 0;
      case_dropped_figure = -1;
      load_case(name, steps);
      if (steps.size() == 0) return;
      if (steps[0].kind == "LANES" && steps[0].lanes != LANES) begin
        note($sformatf("case %s is for %0d lanes, not run at %0d", name, steps[0].lanes, LANES));
        return;
      end
      note($sformatf("case %s, %0d steps", name, steps.size()));
      settle();
      foreach (steps[i]) begin
        step_c s = steps[i];
        case (s.kind)
          "LANES": ;
          "CFG": begin
            host_config(s.cfg, after_core_reset);
            after_core_reset = 0;
          end
          "READY": begin
            ready_mode = s.mode;
            ready_pct = s.pct;
          end
          "RESET": begin
            wait_reports();
            if (s.which == "core") core_reset(4);
            else if (s.which == "ring") ring_reset(4);
            else fork
              core_reset(4);
              ring_reset(4);
            join
            if (s.which != "ring") begin
              after_core_reset = 1;
              repeat (2) @(posedge core_clk);
            end
            @(posedge core_clk);
            cfg_done_edge = edge_now();
            last_pair_edge = NEVER;
          end
          default: begin
            frame_c f = s.frame;
            if (f.drop != "") drops++;
            if (i + 1 < steps.size() && steps[i + 1].kind == "FRAME" && steps[i + 1].frame.gap < 3 && !f.during_given)
              f.chain = 1;
            // the ring repeats its last transfer after a core reset alone
            if (after_core_reset && ring_written && !core_cfg_valid) begin
              if (f.gap >= 4000) begin
                wait_core_edges(f.gap - 100);
                f.gap = 100;
                core_cfg = ring_hold;
                core_cfg_valid = 1;
              end else if (f.gap >= 8) fail($sformatf("%s: configuration after a core reset depends on ring timing", f.origin));
            end
            if (f.during_given)
              fork
                send_frame(f);
                begin
                  wait (f.sof_edge != NEVER);
                  host_config(f.during_cfg);
                end
              join
            else send_frame(f);
          end
        endcase
      end
      ready_mode = R_HIGH;
      settle();
      poll_status(1);
      if (case_dropped_figure >= 0 && case_dropped_figure != drops)
        fail($sformatf("case %s: figure frames_dropped %0d, %0d DROP lines", name, case_dropped_figure, drops));
    endtask

    static task run_cases(string list);
      string names [$];
      int start = 0;
      void'($value$plusargs("cases=%s", list));
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list.getc(i) == ",") begin
          if (i > start) names.push_back(list.substr(start, i - 1));
          start = i + 1;
        end
      void'($value$plusargs("case_dir=%s", case_dir));
      foreach (names[i]) run_case(names[i]);
    endtask

    // stimulus

    // 512 single-pixel tips on a 32 x 16 grid, variant 0 taking all 16 passes and variant 1 converging
    static function frame_c grid_frame(int variant);
      frame_c f = new_frame(128, 46, 0, 0, 0);
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 32; i++) begin
          int x = 4 * i, y = 3 * j, z;
          if (variant == 0) z = ((x + y - 66) * (x + y - 66)) / 64 + ((x - y - 39) * (x - y - 39)) / 160;
          else z = (3 * x + 2 * y) / 4 + ((13 * x + 9 * y) % 17) + ((x - 60) * (x - 60) + (y - 22) * (y - 22)) / 16;
          f.set(x, y, 1000 + z);
        end
      return f;
    endfunction

    // row gap that puts a grid frame's window end W_MIN after the previous one when it starts G_MIN after it
    static function int late_row_gap();
      return (W_MIN - G_MIN - 63 + 44) / 45 - 64;
    endfunction

    static function settings_t grid_cfg(int copl_limit, int lift_limit);
      return settings(0, 127, 0, 45, 1000, 4000, copl_limit, lift_limit, 1000);
    endfunction

    // two configurations that differ in every field, and a frame that shows which one it met
    static function settings_t cfg_a();
      return settings(2, 29, 1, 4, 100, 200, 1000, 1000, 50);
    endfunction

    static function settings_t cfg_b();
      return settings(4, 27, 0, 5, 120, 180, 5, 5, 80);
    endfunction

    static function settings_t other_cfg(settings_t c);
      return (c.copl_limit == cfg_a().copl_limit) ? cfg_b() : cfg_a();
    endfunction

    static function frame_c probe_frame();
      frame_c f = new_frame(32, 6, 0, 0, 0);
      f.set(12, 0, 150);
      f.set(6, 2, 150);
      f.set(20, 2, 160);
      f.set(14, 4, 130);
      f.set(24, 3, 170);
      f.set(2, 3, 150);
      f.set(29, 1, 150);
      f.set(12, 5, 150);
      f.set(17, 4, 110);
      f.set(9, 1, 190);
      return f;
    endfunction

    // sends the probe frame, which is 0 when the core holds core_cfg and 1 when it holds other
    static task probe(settings_t other, output int which);
      frame_c f = probe_frame();
      f.alt_cfg = other;
      f.auto_gap = 1;
      send_frame(f, 1);
      wait_core_edges(LATENCY + 4);
      which = f.alt;
      if (verbose) note($sformatf("probe frame %0d shows configuration %0d (copl limit %0d)", f.id, f.alt,
                                  f.an[(f.alt < 0) ? 0 : f.alt].cfg.copl_limit));
      if (f.alt < 0) fail("probe frame did not show which configuration the core holds");
      else if (f.alt == 1) core_cfg = other;
    endtask

    static task expect_config(settings_t want, settings_t other, string what);
      int which;
      core_cfg = want;
      core_cfg_valid = 1;
      probe(other, which);
      if (which != 0) fail($sformatf("%s: the core holds the other configuration", what));
    endtask

    // rectangles and V shapes on a coarse grid, so that the merge events stay few
    static function frame_c random_frame(settings_t c, int width, int rows, int shapes, int vees);
      frame_c f = new_frame(width, rows, 0, $urandom_range(3), (c.band_low > 0) ? c.band_low - 1 : c.band_high + 1);
      int cells_x = width / 10, cells_y = rows / 8;
      int used [int];
      for (int s = 0; s < shapes + vees; s++) begin
        int cx = $urandom_range(cells_x - 1), cy = $urandom_range(cells_y - 1);
        int x0 = cx * 10 + $urandom_range(2), y0 = cy * 8 + $urandom_range(1);
        int w = 1 + $urandom_range(6), h = 1 + $urandom_range(5);
        int z = c.band_low + $urandom_range(c.band_high - c.band_low);
        if (used.exists(cy * 1000 + cx)) continue;
        used[cy * 1000 + cx] = 1;
        if (s < shapes) f.rect(x0, y0, x0 + w, y0 + h, z);
        else begin
          f.rect(x0, y0, x0, y0 + 4, z);
          f.rect(x0 + 6, y0, x0 + 6, y0 + 4, z + ((z < c.band_high) ? 1 : 0));
          f.rect(x0, y0 + 5, x0 + 6, y0 + 5, z);
        end
      end
      return f;
    endfunction

    static function settings_t random_cfg(int width, int rows);
      int x0 = $urandom_range(width / 4), y0 = $urandom_range(rows / 4);
      int low = $urandom_range(2000) + 1;
      return settings(x0, x0 + width / 2 + $urandom_range(width / 2 - x0 - 1), y0,
                      y0 + rows / 2 + $urandom_range(rows / 2 - y0 - 1), low, low + 200 + $urandom_range(3000),
                      $urandom_range(600), $urandom_range(600), reference_c::clamp(low + $urandom_range(400) - 200, 0, 16383));
    endfunction

    static task send_random_frames(int count, int stall_pct, bit wait_each);
      for (int i = 0; i < count; i++) begin
        int width = 2 * (8 + $urandom_range(120)), rows = 8 + $urandom_range(40);
        settings_t c = random_cfg(width, rows);
        frame_c f;
        if ($urandom_range(2) == 0 || !core_cfg_valid) host_config(c);
        else begin
          c = core_cfg;
          if (width < c.x_max + 1) width = c.x_max + 1 + (c.x_max + 1) % 2;
          if (rows < c.y_max + 1) rows = c.y_max + 1;
        end
        f = random_frame(c, width, rows, 4 + $urandom_range(40), $urandom_range(3));
        f.stall_pct = stall_pct;
        f.auto_gap = 1;
        f.gap = $urandom_range(200);
        if (wait_each) wait_reports();
        send_frame(f);
      end
    endtask

    // runs

    static task test_workload();
      frame_c f [4];
      real rate = 10.0;
      int search_cycles = 0, passes = -1, tips = -1;
      status_t st;
      host_config(grid_cfg(320, 8191));
      for (int i = 0; i < 4; i++) begin
        f[i] = grid_frame(i % 2);
        f[i].gap = (i == 0) ? 16 : W_MIN - 46 * 64;
        send_frame(f[i]);
      end
      wait_reports();
      idle(100);
      host_update(ring_hold, st);
      check_status(st, 1, 1);
      for (int i = 0; i < 4; i++) begin
        real r = 2.0 * f[i].east_pairs / (f[i].east_last - f[i].east_first + 1);
        if (r < rate) rate = r;
        if (i % 2 == 0) begin
          // The search time is measured at the ports, from the cycle the window-end pair is on the east
          // port to the first cycle with rpt_valid. It also holds the merge drain and the extraction, so it
          // bounds the specification's figure (last tip written to the result) from above.
          int span = f[i].rpt_first_edge - f[i].we_east_edge;
          if (f[i].rpt_first_edge == NEVER || f[i].we_east_edge == NEVER) fail("workload frame left no search time");
          else if (span > search_cycles) search_cycles = span;
          passes = f[i].an[0].passes;
          tips = f[i].an[0].tip_x.size();
        end
      end
      if (passes != 16 || f[0].an[0].status != 4) fail($sformatf("workload frame takes %0d passes, status %0d", passes, f[0].an[0].status));
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE search_tips %0d", tips);
      $display("FIGURE search_passes %0d", passes);
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE pixel_rate %.3f", rate);
      $display("FIGURE frames_dropped %0d", st.dropped);
      if (st.dropped != 0) fail($sformatf("%0d frames dropped in the workload", st.dropped));
      run_cases("workload");
    endtask

    static task test_spacing();
      frame_c f;
      host_config(grid_cfg(320, 8191));

      // window ends exactly W_MIN apart, then one cycle less
      for (int i = 0; i < 4; i++) begin
        f = grid_frame(0);
        f.gap = (i == 0) ? 16 : W_MIN - 46 * 64 - ((i == 3) ? 1 : 0);
        if (i == 3) f.drop = "busy";
        send_frame(f);
      end
      f = grid_frame(1);
      f.gap = 2 * W_MIN;
      send_frame(f);

      // start of frame exactly G_MIN after the window end, then one cycle less, with row gaps
      // that move the window end far enough for the W_MIN rule
      for (int i = 0; i < 2; i++) begin
        f = grid_frame(1);
        f.row_gap = late_row_gap();
        f.gap = G_MIN - 1 - ((i == 1) ? 1 : 0);
        if (i == 1) f.drop = "early";
        send_frame(f);
      end
      f = grid_frame(0);
      f.gap = 2 * W_MIN;
      send_frame(f);
      settle();
      poll_status(1);
      run_cases("dr8_spacing_lanes4,dr8_spacing_lanes8,dr9_gap");
    endtask

    static task test_reset_core();
      frame_c f;
      int which;
      host_config(cfg_a());
      expect_config(cfg_a(), cfg_b(), "after the first write");

      // an early drop before the reset, which the reset must clear
      f = probe_frame();
      f.gap = 100;
      f.drop = "early";
      send_frame(f);
      settle();
      poll_status(1);

      // core reset at its minimum length in the middle of a frame, whose rest keeps coming
      fork
        send_frame(grid_frame(1));
        begin
          wait_core_edges(1000);
          core_reset(4);
        end
      join
      idle(200);

      // minimum reset with pairs driven through it, then a frame in the first cycle after it
      fork
        core_reset(4);
        begin
          while (core_rst_n) drive_idle();
          while (!core_rst_n) drive_pair(1'($urandom), 1'($urandom), 28'($urandom), -1, 0, K_FREE);
        end
      join
      f = new_frame(16, 1, 0, 0, 5000);
      f.drop = "unconfigured";
      send_frame(f, 0, 1);

      // the ring repeats the transfer by itself
      repeat (100) @(posedge ring_clk);
      expect_config(cfg_a(), cfg_b(), "after a core reset with no ring activity");
      settle();
      poll_status(1);

      // core reset while a report is held by the receiver
      ready_mode = R_RANDOM;
      ready_pct = 15;
      host_config(grid_cfg(320, 8191));
      f = grid_frame(0);
      f.gap = 16;
      send_frame(f);
      wait_core_edges(4000);
      if (rpt_word == 0) fail("no report in progress when the core reset was to hit it");
      core_reset(4);
      ready_mode = R_HIGH;
      repeat (100) @(posedge ring_clk);
      core_cfg_valid = 1;
      host_config(cfg_a());
      expect_config(cfg_a(), cfg_b(), "after a reset during a report");

      // core reset in each cycle of a ring-to-core transfer
      for (int d = 0; d < 64; d++) begin
        settings_t prev = core_cfg, next = other_cfg(core_cfg);
        logic [128:0] back;
        ring_shift_word(ring_word(next), back);
        ring_pulse_update();
        ring_hold = next;
        wait_core_edges(d);
        core_reset(4);
        repeat (200) @(posedge ring_clk);
        expect_config(next, prev, $sformatf("core reset %0d cycles after an update", d));
        wait_reports();
      end
      settle();
      poll_status(1);

      // test mode bypasses the reset synchronizer, so the pass-through runs as
      // soon as core_rst_n is high again
      begin
        settings_t held = core_cfg;
        test_mode = 1;
        core_reset(4);
        idle(10);
        repeat (20) drive_pair(1'b0, 1'b0, 28'($urandom), -1, 0, K_FREE);
        idle(20);
        test_mode = 0;
        repeat (200) @(posedge ring_clk);
        expect_config(held, other_cfg(held), "after a core reset in test mode");
      end
      settle();
      poll_status(1);
    endtask

    static task test_reset_ring();
      frame_c f;
      logic [128:0] word, back;
      int which, news = 0;
      host_config(cfg_a());

      // ring reset at its minimum length while a frame and its report run, and during a host shift
      fork
        send_frame(grid_frame(1));
        begin
          wait_core_edges(800);
          ring_reset(4);
        end
      join
      fork
        begin
          word = 129'({$urandom, $urandom, $urandom, $urandom, $urandom});
          ring_shift_word(word, back);
        end
        begin
          repeat (60) @(posedge ring_clk);
          ring_reset(4);
        end
      join
      expect_config(cfg_a(), cfg_b(), "after ring resets");

      // shifting from the first edge after the release, whose first two edges must be ignored
      ring_reset(4);
      word = 129'({$urandom, $urandom, $urandom, $urandom, $urandom});
      next_ring_shift <= 1'b1;
      next_ring_si <= 1'b1;
      @(posedge ring_clk);
      @(posedge ring_clk);
      next_ring_si <= word[0];
      for (int i = 0; i < 129; i++) begin
        @(posedge ring_clk);
        back[i] = ring_so;
        next_ring_si <= (i < 128) ? word[i + 1] : 1'b0;
      end
      next_ring_shift <= 1'b0;
      if (back !== '0) fail($sformatf("ring not cleared by its reset: %h", back));
      ring_shift_word('0, back);
      if (back !== word) fail($sformatf("ring shifted in the two edges after its reset: %h, expected %h", back, word));

      // the written flag is cleared, so a core reset now leaves the core unconfigured
      core_reset(4);
      repeat (200) @(posedge ring_clk);
      f = probe_frame();
      f.drop = "unconfigured";
      send_frame(f);
      settle();
      host_config(cfg_a());
      settle();
      poll_status(1);

      // ring reset from just before the update to the end of the transfer, leaving the old or the new
      // configuration and never a mixture
      for (int k = 0; k < 24; k++) begin
        settings_t prev = core_cfg, next = other_cfg(core_cfg);
        ring_shift_word(ring_word(next), back);
        @(posedge ring_clk);
        next_ring_update <= 1'b1;
        fork
          begin
            @(posedge ring_clk);
            next_ring_update <= 1'b0;
          end
          set_ring_reset(1'b0, $realtime + 10.0 + 14.0 * k);
        join
        repeat (4) @(posedge ring_clk);
        set_ring_reset(1'b1, $realtime + 56.0);
        repeat (10) @(posedge ring_clk);
        probe(next, which);
        news += which;
      end
      note($sformatf("ring reset during a transfer: %0d of 24 took the new configuration", news));
      settle();
      poll_status(1);
      run_cases("ring_reset");
    endtask

    static task random_reset(bit core, int low_cycles);
      real period = core ? core_period : 40.0;
      real release_at;
      if (core) set_core_reset(1'b0, $realtime + 5.0);
      else set_ring_reset(1'b0, $realtime + 5.0);
      #(low_cycles * period);
      if (core) @(posedge core_clk); else @(posedge ring_clk);
      release_at = $realtime + period + 1.0 + (period - 2.0) * $urandom_range(1000) / 1000.0;
      if (core) set_core_reset(1'b1, release_at);
      else set_ring_reset(1'b1, release_at);
    endtask

    static task test_reset_both();
      frame_c f;
      status_t st;
      for (int round = 0; round < 3; round++) begin
        // random state: traffic, random ring words and updates, random receiver
        reports_free = 1;
        ready_mode = R_RANDOM;
        ready_pct = 50;
        fork
          send_noise(500 + $urandom_range(3000), 50 + $urandom_range(50));
          begin
            logic [128:0] back;
            repeat (1 + $urandom_range(3)) begin
              ring_shift_word(129'({$urandom, $urandom, $urandom, $urandom, $urandom}), back);
              if ($urandom_range(1) == 1) ring_pulse_update();
            end
          end
        join
        fork
          begin
            #(real'($urandom_range(200)));
            random_reset(1, 4 + ((round == 2) ? 0 : $urandom_range(8)));
          end
          begin
            #(real'($urandom_range(200)));
            random_reset(0, 4 + ((round == 2) ? 0 : $urandom_range(8)));
          end
          begin
            while (core_rst_n) drive_pair(1'($urandom), 1'($urandom), 28'($urandom), -1, 0, K_FREE);
            while (!core_rst_n) drive_pair(1'($urandom), 1'($urandom), 28'($urandom), -1, 0, K_FREE);
            drive_idle();
          end
        join
        next_ring_shift <= 1'b0;
        next_ring_update <= 1'b0;
        wait_core_edges(20);
        reports_free = 0;
        ready_mode = R_HIGH;
        last_pair_edge = NEVER;

        // unconfigured until the host writes, whatever the holding registers keep
        f = probe_frame();
        f.drop = "unconfigured";
        send_frame(f);
        repeat (200) @(posedge ring_clk);
        f = probe_frame();
        f.drop = "unconfigured";
        send_frame(f);
        settle();
        host_update(cfg_a(), st);
        if (st.configured || st.refused || st.dropped != 2 || st.causes != 6'b100000 || st.flags != 0)
          fail($sformatf("status at the first update after both resets: %s", show_status(st)));
        ring_written = 1;
        ring_hold = cfg_a();
        repeat (20) @(posedge ring_clk);
        @(posedge core_clk);
        cfg_done_edge = edge_now();
        expect_config(cfg_a(), cfg_b(), "after both resets and the first write");
        settle();
        poll_status(1);
      end
    endtask

    static task test_config();
      frame_c f, g;
      status_t st;
      logic [128:0] back;
      int which, refusals = 0;
      settings_t a = grid_cfg(400, 8191), b = settings(0, 127, 0, 45, 1100, 4000, 200, 150, 1000);

      // new limits land during the search of frame N, before the start of frame N+1
      host_config(a);
      f = grid_frame(1);
      f.gap = 16;
      g = grid_frame(1);
      g.row_gap = late_row_gap();
      g.gap = G_MIN - 1;
      fork
        begin
          send_frame(f);
          send_frame(g);
        end
        begin
          wait (f.sof_edge != NEVER);
          wait_core_edges(46 * 64 - 560);
          host_update(b, st);
          if (st.refused) fail("update refused on an idle handshake");
          core_cfg = b;
          ring_hold = b;
        end
      join
      if (f.an[0].cfg.copl_limit != a.copl_limit || g.an[0].cfg.copl_limit != b.copl_limit)
        fail("limit change did not fall between the two frames");
      settle();

      // a configuration that lands in the middle of a frame applies from the next one
      host_config(a);
      f = grid_frame(1);
      f.row_gap = 20;
      f.auto_gap = 1;
      fork
        send_frame(f);
        begin
          wait (f.sof_edge != NEVER);
          host_update(b, st);
          if (st.refused) fail("update refused on an idle handshake");
          if (f.we_edge != NEVER) fail("mid-frame update landed after the window end");
          core_cfg = b;
          ring_hold = b;
        end
      join
      g = grid_frame(1);
      g.auto_gap = 1;
      send_frame(g);
      settle();

      // an update that meets a busy handshake is refused, and a shift with update high only shifts
      host_config(cfg_a());
      ring_shift_word(ring_word(cfg_b()), back);
      ring_pulse_update();
      @(posedge ring_clk);
      next_ring_shift <= 1'b1;
      next_ring_update <= 1'b1;
      next_ring_si <= 1'b0;
      @(posedge ring_clk);
      next_ring_shift <= 1'b0;
      @(posedge ring_clk);
      next_ring_update <= 1'b0;
      ring_shift_word(ring_word(cfg_b()), back);
      st = decode_status(back);
      if (!st.refused) fail($sformatf("update two cycles after another was not refused (%s)", show_status(st)));
      if (back[108:0] !== 109'(ring_word(cfg_b()) >> 1)) fail("ring content after a shift with update high");
      ring_hold = cfg_b();
      ring_written = 1;
      repeat (20) @(posedge ring_clk);
      expect_config(cfg_b(), cfg_a(), "after a refused update");
      ring_shift_word(ring_word(cfg_a()), back, 1);
      ring_shift_word(ring_word(cfg_a()), back);
      if (back !== ring_word(cfg_a())) fail($sformatf("shift with update high changed the ring: %h", back));
      repeat (20) @(posedge ring_clk);
      expect_config(cfg_b(), cfg_a(), "after shifting with update high");

      // an update during the transfer that a core reset starts
      for (int k = 0; k < 120; k += 3) begin
        settings_t old = core_cfg, next = other_cfg(core_cfg);
        ring_shift_word(ring_word(next), back);
        core_reset(4);
        repeat (k) @(posedge ring_clk);
        ring_pulse_update();
        ring_shift_word(ring_word(next), back);
        st = decode_status(back);
        refusals += st.refused;
        if (!st.refused) ring_hold = next;
        repeat (200) @(posedge ring_clk);
        expect_config(st.refused ? old : next, st.refused ? next : old,
                      $sformatf("update %0d ring cycles after a core reset, refused %0d", k, st.refused));
        if (st.refused) begin
          host_config(next);
          expect_config(next, old, "repeated update");
        end
        wait_reports();
      end
      note($sformatf("%0d of 40 updates after a core reset met the repeated transfer", refusals));
      if (refusals == 0) fail("no update met the transfer that a core reset repeats");
      settle();
      poll_status(1);
      run_cases("dr4_config_frame,config_split,update_refused");
    endtask

    static task test_labeling();
      frame_c f;
      settings_t narrow = settings(0, 15, 0, 1, 100, 200, 1000, 1000, 0);

      // first words of a row, in the first frame after reset and after a row length change
      host_config(narrow);
      for (int i = 0; i < 3; i++) begin
        f = new_frame((i == 1) ? 1024 : 16, 2, 16, 0, 0);
        f.auto_gap = 1;
        f.set(0, 0, 150);
        f.set(3, 0, 150);
        f.set(1, 1, 150);
        f.set(2, 1, 150);
        send_frame(f);
        if (f.an[0].tip_x.size() != 1) fail("reference finds more than one tip in the first-words pattern");
      end

      // merge-table words left from earlier frames
      for (int i = 0; i < 3; i++) begin
        f = new_frame(16, 2, 0, 0, 0);
        f.auto_gap = 1;
        f.set(0, 0, 150);
        if (i != 1) f.set(4, 0, 160);
        if (i == 0) f.rect(0, 1, 4, 1, 170);
        send_frame(f);
      end

      // upper words beyond the end of a shorter row
      host_config(settings(0, 1023, 0, 9, 100, 200, 1000, 1000, 0));
      f = new_frame(1024, 10, 16, 0, 0);
      f.auto_gap = 1;
      for (int i = 0; i < 7; i++) f.set(4 * i, 9, 150);
      f.set(512, 9, 150);
      send_frame(f);
      host_config(settings(0, 511, 0, 10, 100, 200, 1000, 1000, 0));
      f = new_frame(512, 11, 16, 0, 0);
      f.auto_gap = 1;
      f.set(0, 0, 150);
      f.set(200, 4, 130);
      f.set(511, 10, 170);
      send_frame(f);

      // twelve tips that repeat one merge event per pair
      host_config(settings(0, 1007, 0, 2, 100, 200, 1000, 1000, 0));
      f = new_frame(1008, 3, 16, 0, 0);
      f.auto_gap = 1;
      for (int k = 0; k < 12; k++) begin
        f.rect(84 * k + 4, 0, 84 * k + 79, 0, 150 + k);
        f.rect(84 * k, 1, 84 * k + 79, 1, 150 + k);
        f.rect(84 * k, 2, 84 * k + 2 * (k % 5), 2, 160 + k);
      end
      send_frame(f);
      if (f.an[0].events != 12 || f.an[0].tip_x.size() != 12)
        fail($sformatf("reference counts %0d merge events and %0d tips", f.an[0].events, f.an[0].tip_x.size()));
      settle();
      poll_status(1);
      run_cases("dr1_stale_links,dr7_first_words,stale_row_words,merge_storm,labeling,merge_timing");
    endtask

    static task test_search();
      frame_c f;
      // QFP-44 with saddle warpage
      host_config(settings(0, 127, 0, 120, 200, 1000, 1000, 1000, 100));
      f = new_frame(128, 121, 16, 0, 0);
      f.auto_gap = 1;
      for (int i = 0; i < 11; i++) begin
        int xs [4], ys [4];
        xs = '{10 + 10 * i, 120, 110 - 10 * i, 0};
        ys = '{0, 10 + 10 * i, 120, 110 - 10 * i};
        for (int s = 0; s < 4; s++) f.set(xs[s], ys[s], 300 + reference_c::floor_div((xs[s] - 60) * (ys[s] - 60), 60));
      end
      send_frame(f);
      if (f.an[0].status != 0 || f.an[0].passes != 2 || f.an[0].copl != 100)
        fail($sformatf("reference: QFP-44 saddle status %0d, %0d passes, coplanarity %0d", f.an[0].status,
                       f.an[0].passes, f.an[0].copl));

      // twisted 4 x 4 grid
      f = new_frame(128, 121, 16, 0, 0);
      f.auto_gap = 1;
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++) begin
          int x = 10 + 30 * i, y = 10 + 30 * j;
          f.set(x, y, 300 + reference_c::floor_div((x - 55) * (y - 55), 100));
        end
      send_frame(f);

      // steep intermediate planes: the mirrored forms of one part
      host_config(settings(0, 103, 0, 100, 100, 1000, 1000, 1000, 100));
      for (int v = 0; v < 4; v++) begin
        int px [5] = '{0, 100, 100, 0, 100}, py [5] = '{0, 100, 0, 100, 96}, pz [5] = '{0, 100, 0, 10, 0};
        f = new_frame(104, 101, 16, 0, 0);
        f.auto_gap = 1;
        for (int t = 0; t < 5; t++) begin
          int x = (v % 2 == 1) ? 100 - px[t] : px[t], y = py[t];
          if (v >= 2) begin
            int tmp = x;
            x = y;
            y = tmp;
          end
          f.set(x, y, 100 + pz[t]);
        end
        send_frame(f);
        if (f.an[0].status != 0 || f.an[0].copl != 100)
          fail($sformatf("reference: steep plane variant %0d status %0d, coplanarity %0d", v, f.an[0].status, f.an[0].copl));
      end

      // degenerate tip sets: none, one, two, in a line, and a line with alternating y
      host_config(settings(0, 175, 0, 7, 100, 1000, 1000, 1000, 0));
      for (int kind = 0; kind < 5; kind++) begin
        int want [5] = '{1, 1, 1, 1, 3};
        f = new_frame(176, 8, 16, 0, 0);
        f.auto_gap = 1;
        for (int i = 0; i < ((kind < 3) ? kind : 8); i++)
          f.set(10 + 20 * i, 5 + ((kind == 4) ? i % 2 : 0), (kind == 4) ? 100 + 10 * (i % 2) : 100 + 3 * i);
        send_frame(f);
        if (f.an[0].status != want[kind])
          fail($sformatf("reference: degenerate set %0d gives status %0d", kind, f.an[0].status));
      end
      settle();
      poll_status(1);
      run_cases("dr2_swap,dr3_degenerate,steep_plane,rounding_ties,z_saturation,extreme_slots,lift_steps");
    endtask

    static task test_format();
      frame_c f;

      // window beyond the last row: the next start of frame ends it
      host_config(settings(0, 15, 0, 599, 100, 200, 1000, 1000, 0));
      f = new_frame(16, 480, 16, 0, 0);
      f.rect(2, 3, 4, 5, 150);
      f.drop = "open";
      send_frame(f);
      f = new_frame(16, 600, 0, 0, 0);
      f.rect(2, 3, 4, 5, 150);
      f.set(10, 590, 160);
      f.set(14, 300, 170);
      send_frame(f);

      // rows over 1,024 pixels
      host_config(settings(0, 1023, 0, 3, 100, 200, 1000, 1000, 0));
      for (int i = 0; i < 2; i++) begin
        f = new_frame((i == 0) ? 1026 : 1024, 4, 16, 0, 0);
        f.auto_gap = 1;
        f.set(1020, 1, 150);
        f.set(1023, 2, 160);
        f.set(500, 0, 170);
        f.set(10, 3, 180);
        if (i == 0) f.drop = "long";
        send_frame(f);
      end

      // rows of another length than row 0, and a row 0 under 8 pairs
      host_config(settings(0, 11, 0, 5, 100, 200, 1000, 1000, 0));
      for (int kind = 0; kind < 3; kind++) begin
        for (int i = 0; i < 2; i++) begin
          f = new_frame(16, 6, 16, 0, 0);
          f.auto_gap = 1;
          f.rect(1, 0, 2, 4, 150);
          f.set(8, 1, 160);
          f.set(10, 4, 170);
          if (i == 0) begin
            f.drop = "length";
            if (kind == 0) f.row_width[2] = 18;
            else if (kind == 1) f.row_width[2] = 14;
            else f.width = 12;
          end
          send_frame(f);
        end
      end
      settle();
      poll_status(1);
      run_cases("dr5_format,open_flush");
    endtask

    static task test_flags();
      frame_c f;

      // label exhaustion: 513 isolated tip pairs
      host_config(settings(0, 1023, 0, 4, 100, 3000, 1000, 1000, 0));
      f = new_frame(1024, 5, 16, 0, 0);
      for (int y = 0; y <= 2; y += 2)
        for (int p = 0; p < 512; p += 2) f.set(2 * p, y, 100 + (7 * p + 13 * y) % 500);
      f.set(0, 4, 300);
      send_frame(f);
      if (!f.an[0].exhausted || f.an[0].tip_x.size() != 512) fail("reference does not exhaust the labels");

      // oversize component next to ordinary tips
      host_config(settings(0, 127, 0, 19, 100, 3000, 1000, 1000, 0));
      f = new_frame(128, 20, 16, 0, 0);
      f.auto_gap = 1;
      f.rect(0, 0, 63, 15, 500);
      f.set(100, 2, 300);
      f.set(120, 18, 400);
      f.set(80, 19, 350);
      send_frame(f);
      if (!f.an[0].oversize) fail("reference does not find the component oversize");
      settle();
      poll_status(1);
      run_cases("label_exhaustion,oversize");
    endtask

    static task test_backpressure();
      frame_c f, g;
      ready_mode = R_RANDOM;
      ready_pct = 20 + $urandom_range(60);
      note($sformatf("rpt_ready high %0d%% of cycles", ready_pct));
      send_random_frames(6, 0, 1);
      wait_reports();

      // banks still held by an unread report
      host_config(grid_cfg(320, 8191));
      ready_mode = R_LOW;
      f = grid_frame(1);
      f.auto_gap = 1;
      send_frame(f);
      g = grid_frame(0);
      g.auto_gap = 1;
      g.drop = "busy";
      send_frame(g);
      idle(3000);
      ready_mode = R_RANDOM;
      settle();
      poll_status(1);
      ready_mode = R_HIGH;
      run_cases("backpressure");
    endtask

    static task test_random();
      send_random_frames(10, $urandom_range(30), 0);
      settle();
      poll_status(1);
      run_cases("random_grids");
    endtask

    // main

    static task finish_run();
      ready_mode = R_HIGH;
      wait_reports();
      idle(20);
      if (exp_pairs.size() > 0) fail($sformatf("%0d pairs never left on the east port", exp_pairs.size()));
      if (lat_max < 0) fail("no pair passed through");
      else begin
        $display("FIGURE passthrough_latency %0d", lat_max);
        if (lat_min != lat_max) fail($sformatf("pass-through latency varies from %0d to %0d cycles", lat_min, lat_max));
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  endclass

  always @(posedge core_clk) bench_c::core_edge();

  always @(negedge core_clk) begin
    west_valid  <= next_west_valid;
    west_sof    <= next_west_sof;
    west_sol    <= next_west_sol;
    west_height <= next_west_height;
    drv_fid     <= next_drv_fid;
    drv_idx     <= next_drv_idx;
    drv_kind    <= next_drv_kind;
  end

  always @(negedge ring_clk) begin
    ring_si     <= next_ring_si;
    ring_shift  <= next_ring_shift;
    ring_update <= next_ring_update;
  end

  initial forever begin
    real delay;
    @(posedge core_clk or negedge core_clk);
    if (core_rst_at >= 0.0) begin
      delay = core_rst_at - $realtime;
      core_rst_at = -1.0;
      #(delay) core_rst_n = core_rst_value;
    end
  end

  initial forever begin
    real delay;
    @(posedge core_clk or negedge core_clk);
    if (ring_rst_at >= 0.0) begin
      delay = ring_rst_at - $realtime;
      ring_rst_at = -1.0;
      #(delay) ring_rst_n = ring_rst_value;
    end
  end

  always @(posedge core_clk)
    case (ready_mode)
      R_HIGH:   rpt_ready <= 1'b1;
      R_RANDOM: rpt_ready <= ($urandom_range(99) < ready_pct);
      default:  rpt_ready <= 1'b0;
    endcase

  initial begin
    #2.0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    bench_c::on_core_reset();
    repeat (3) @(posedge core_clk);
    checking = 1;
    repeat (6) @(posedge ring_clk);
    #16.0;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    note($sformatf("run %s, seed %0d, core period %.3f ns, ring phase %.3f ns, %0d lanes", test_name, seed,
                   core_period, ring_phase, LANES));
    case (test_name)
      "workload":     begin watchdog_cycles = 1500000; bench_c::test_workload(); end
      "spacing":      begin watchdog_cycles = 1500000; bench_c::test_spacing(); end
      "labeling":     begin watchdog_cycles = 1500000; bench_c::test_labeling(); end
      "search":       begin watchdog_cycles = 1500000; bench_c::test_search(); end
      "format":       begin watchdog_cycles = 1500000; bench_c::test_format(); end
      "flags":        begin watchdog_cycles = 1500000; bench_c::test_flags(); end
      "config":       begin watchdog_cycles = 1500000; bench_c::test_config(); end
      "reset_core":   begin watchdog_cycles = 1500000; bench_c::test_reset_core(); end
      "reset_ring":   begin watchdog_cycles = 1500000; bench_c::test_reset_ring(); end
      "reset_both":   begin watchdog_cycles = 1500000; bench_c::test_reset_both(); end
      "backpressure": begin watchdog_cycles = 1500000; bench_c::test_backpressure(); end
      "random":       begin watchdog_cycles = 1500000; bench_c::test_random(); end
      "cases":        begin watchdog_cycles = 2000000; bench_c::run_cases(""); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_c::finish_run();
  end

endmodule
