// Height extraction engine bench arithmetic

package hxe_bench_pkg;

  localparam int REFINE_BITS = 14;
  localparam int LANES = 4;

  localparam int ATAN24 [24] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
    41, 20, 10, 5, 3, 1, 1, 0
  };

  typedef struct {
    longint lp_i;
    longint lp_q;
    longint background;
    longint peak_frame;
    longint peak_i;
    longint peak_q;
    longint m0;
    longint m1;
  } state_t;

  typedef struct {
    int lowpass_shift;
    int background_shift;
    int moment_shift;
  } filter_t;

  typedef struct {
    int beats;
    int scan_frames;
    int phase0;
    int phase_step;
    int lowpass_shift;
    int background_shift;
    int moment_shift;
    int period;
    int period_recip;
    int z0;
    int lag;
    int mod_threshold;
    int edge_frames;
    int order_margin;
    int timeout;
    bit continuous;
  } registers_t;

  function automatic registers_t default_registers();
    registers_t r;
    r.beats = 16;
    r.scan_frames = 64;
    r.phase0 = 0;
    r.phase_step = 16384;
    r.lowpass_shift = 2;
    r.background_shift = 4;
    r.moment_shift = 3;
    r.period = 'h0400;
    r.period_recip = 'h4000;
    r.z0 = 0;
    r.lag = 'h2B9;
    r.mod_threshold = 64;
    r.edge_frames = 12;
    r.order_margin = 16;
    r.timeout = 1024;
    r.continuous = 0;
    return r;
  endfunction

  typedef struct {
    longint period;
    longint period_recip;
    longint z0;
    longint lag;
    longint mod_threshold;
    longint edge_frames;
    longint order_margin;
    longint scan_frames;
  } refine_cfg_t;

  function automatic longint saturate(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint signed_field(logic [127:0] word, int low, int width);
    longint value;
    value = longint'((word >> low) & ((128'd1 << width) - 1));
    if (value >= (longint'(1) << (width - 1))) value -= longint'(1) << width;
    return value;
  endfunction

  function automatic longint unsigned_field(logic [127:0] word, int low, int width);
    return longint'((word >> low) & ((128'd1 << width) - 1));
  endfunction

  // Unpack and pack the state word
  function automatic state_t unpack(logic [127:0] word);
    state_t s;
    s.lp_i = signed_field(word, 0, 16);
    s.lp_q = signed_field(word, 16, 16);
    s.background = unsigned_field(word, 32, 14);
    s.peak_frame = unsigned_field(word, 46, 12);
    s.peak_i = signed_field(word, 58, 16);
    s.peak_q = signed_field(word, 74, 16);
    s.m0 = unsigned_field(word, 90, 18);
    s.m1 = signed_field(word, 108, 20);
    return s;
  endfunction

  function automatic logic [127:0] pack(state_t s);
    logic [127:0] word;
    word = '0;
    word[15:0] = s.lp_i[15:0];
    word[31:16] = s.lp_q[15:0];
    word[45:32] = s.background[13:0];
    word[57:46] = s.peak_frame[11:0];
    word[73:58] = s.peak_i[15:0];
    word[89:74] = s.peak_q[15:0];
    word[107:90] = s.m0[17:0];
    word[127:108] = s.m1[19:0];
    return word;
  endfunction

  function automatic longint envelope(longint i, longint q);
    longint power;
    power = (i * i + q * q) >> 10;
    return (power > 65535) ? 65535 : power;
  endfunction

  function automatic longint weight(int moment_shift, longint distance);
    longint w;
    if (distance >= 32) return 0;
    w = 65536;
    for (longint d = 1; d <= distance; d++) w = w - (w >> moment_shift);
    return w;
  endfunction

  // Lane update of one pixel
  function automatic logic [127:0] lane_update(logic [127:0] old_word, longint sample, longint frame,
                                               longint cosine, longint sine, bit first, filter_t shifts);
    /*verilator no_inline_task*/
    state_t old_state;
    state_t s;
    longint background;
    longint ac;
    longint di;
    longint dq;
    longint level;
    longint moment_input;
    longint distance;
    longint w;
    longint term;

    old_state = unpack(old_word);
    s = old_state;

    // restart on the first frame
    if (first) begin
      background = sample << 2;
      s.lp_i = 0;
      s.lp_q = 0;
    end else begin
      background = old_state.background;
    end

    // demodulate against the old background
    s.background = background + (((sample << 2) - background) >>> shifts.background_shift);
    ac = sample - (background >> 2);
    di = (ac * cosine) >>> 12;
    dq = (ac * sine) >>> 12;

    // low-pass and envelope
    s.lp_i = s.lp_i + ((di - s.lp_i) >>> shifts.lowpass_shift);
    s.lp_q = s.lp_q + ((dq - s.lp_q) >>> shifts.lowpass_shift);
    level = envelope(s.lp_i, s.lp_q);
    moment_input = level >> 3;

    // track the peak and the moments
    if (first) begin
      s.peak_frame = frame;
      s.peak_i = s.lp_i;
      s.peak_q = s.lp_q;
      s.m0 = moment_input;
      s.m1 = 0;
    end else begin
      distance = (frame - old_state.peak_frame) & 12'hFFF;
      w = weight(shifts.moment_shift, distance);
      if (level > envelope(old_state.peak_i, old_state.peak_q)) begin
        s.m0 = ((w * old_state.m0) >> 16) + moment_input;
        s.m1 = (w * (old_state.m1 - ((distance < 32) ? distance : 32) * old_state.m0)) >>> 16;
        s.peak_frame = frame;
        s.peak_i = s.lp_i;
        s.peak_q = s.lp_q;
      end else begin
        term = (w * moment_input) >> 16;
        s.m0 = old_state.m0 + term;
        s.m1 = old_state.m1 + term * ((distance < 31) ? distance : 31);
      end
    end
    s.m0 = saturate(s.m0, 0, (longint'(1) << 18) - 1);
    s.m1 = saturate(s.m1, -((longint'(1) << 19) - 1), (longint'(1) << 19) - 1);
    return pack(s);
  endfunction

  function automatic longint atan_angle(int bits, int i);
    return (longint'(ATAN24[i]) + (longint'(1) << (23 - bits))) >> (24 - bits);
  endfunction

  // Rotation CORDIC for the phase broadcast
  function automatic void rotate(longint phase, output longint cosine, output longint sine);
    /*verilator no_inline_task*/
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint c;
    longint s;
    x = 9949;
    y = 0;
    z = phase & 16'h3FFF;
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        y = y + (x >>> i);
        z = z - atan_angle(16, i);
      end else begin
        next_x = x + (y >>> i);
        y = y - (x >>> i);
        z = z + atan_angle(16, i);
      end
      x = next_x;
    end
    case ((phase >> 14) & 3)
      0: begin c = x; s = y; end
      1: begin c = -y; s = x; end
      2: begin c = -x; s = -y; end
      default: begin c = y; s = -x; end
    endcase
    cosine = saturate(c, -16384, 16384);
    sine = saturate(s, -16384, 16384);
  endfunction

  // Vectoring CORDIC for the phase at the peak
  function automatic longint vector(longint i, longint q, int bits);
    /*verilator no_inline_task*/
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint half;
    half = longint'(1) << (bits - 1);
    x = i;
    y = q;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = (q < 0) ? -half : half;
    end

    // guard bits, so that the precision sets the phase resolution
    x = x <<< (bits - 12);
    y = y <<< (bits - 12);
    for (int step = 0; step < bits; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        y = y - (x >>> step);
        z = z + atan_angle(bits, step);
      end else begin
        next_x = x - (y >>> step);
        y = y + (x >>> step);
        z = z - atan_angle(bits, step);
      end
      x = next_x;
    end
    return ((z + half) & ((longint'(1) << bits) - 1)) - half;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  // Refinement of one drained word into height and quality
  function automatic void refine(logic [127:0] word, bit dropped, refine_cfg_t cfg,
                                 output longint height, output longint quality);
    /*verilator no_inline_task*/
    state_t s;
    int bits;
    int fraction_bits;
    longint peak_level;
    longint offset;
    longint theta;
    longint centroid;
    longint phase_frames;
    longint distance;
    longint product;
    longint order;
    longint fraction;
    longint fraction_distance;
    longint unclamped;
    bit near;
    bit clamped;
    bit low;
    bit at_edge;
    longint level;

    bits = REFINE_BITS;
    fraction_bits = bits - 6;
    s = unpack(word);
    peak_level = envelope(s.peak_i, s.peak_q);

    // centroid offset from the moments
    if (s.m0 == 0) begin
      offset = 0;
    end else begin
      offset = (((s.m1 < 0) ? -s.m1 : s.m1) << fraction_bits) / s.m0;
      if (s.m1 < 0) offset = -offset;
    end
    offset = saturate(offset, -(longint'(1) << (bits - 1)), (longint'(1) << (bits - 1)) - 1);

    // fringe order nearest the corrected centroid
    theta = vector(s.peak_i, s.peak_q, bits);
    centroid = (s.peak_frame << 12) + (offset <<< (12 - fraction_bits)) - (cfg.lag << 4);
    phase_frames = (cfg.period * theta) >>> (bits - 4);
    distance = centroid - (cfg.z0 <<< 4) - phase_frames;
    product = distance * cfg.period_recip;
    order = (product + (longint'(1) << 27)) >>> 28;
    fraction = (product >>> 16) & 12'hFFF;
    fraction_distance = (fraction >= 2048) ? fraction - 2048 : 2048 - fraction;
    near = fraction_distance < (cfg.order_margin << 4);

    // height and quality code
    unclamped = (cfg.z0 <<< 4) + phase_frames + order * (cfg.period << 4);
    height = saturate(unclamped, 0, (longint'(1) << 24) - 1);
    clamped = height != unclamped;
    level = bit_length(peak_level) >> 1;
    if (level > 7) level = 7;
    low = peak_level < cfg.mod_threshold;
    at_edge = (s.peak_frame < cfg.edge_frames) || (s.peak_frame > cfg.scan_frames - 1 - cfg.edge_frames);
    quality = (level << 5) | (longint'(low) << 4) | (longint'(at_edge) << 3) | (longint'(near) << 2)
            | (longint'(clamped) << 1) | longint'(dropped);
  endfunction

endpackage
