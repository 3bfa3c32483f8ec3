// ============================================================================
// mre_tb_patterns.sv  Stream case patterns and checksums, as in mre_gen
// ============================================================================

package mre_tb_patterns;

  localparam int SAMPLE_MAX    = 16383;
  localparam int GREEN         = 0;
  localparam int RED           = 1;
  localparam int BLUE          = 2;
  localparam int PATTERN_ZONE  = 1;
  localparam int PATTERN_NOISE = 2;
  localparam int PATTERN_EDGES = 3;
  localparam int PATTERN_MIX   = 4;

  // ==========================================================================
  // Stripe records of a stream case
  // ==========================================================================

  // {seed 32, frame 16, pattern 8, stripe 8, stripes 8, height 16, input
  // checksum 64, output checksum 64}, ended by a record of height 0
  localparam int RECORD_WIDTH  = 216;
  localparam int MAX_RECORDS   = 4096;

  typedef logic [RECORD_WIDTH-1:0] record_t;

  function automatic longint unsigned record_seed(input record_t record);
    return 64'(record[215:184]);
  endfunction

  function automatic int record_frame(input record_t record);
    return int'(record[183:168]);
  endfunction

  function automatic int record_pattern(input record_t record);
    return int'(record[167:160]);
  endfunction

  function automatic int record_stripe(input record_t record);
    return int'(record[159:152]);
  endfunction

  function automatic int record_stripes(input record_t record);
    return int'(record[151:144]);
  endfunction

  function automatic int record_height(input record_t record);
    return int'(record[143:128]);
  endfunction

  function automatic longint unsigned record_in_sum(input record_t record);
    return record[127:64];
  endfunction

  function automatic longint unsigned record_out_sum(input record_t record);
    return record[63:0];
  endfunction

  // ==========================================================================
  // Hashing and checksum
  // ==========================================================================

  function automatic longint unsigned mix(input longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned hash(input longint unsigned a, input longint unsigned b,
                                           input longint unsigned c, input longint unsigned d,
                                           input longint unsigned e);
    return mix(a ^ mix(b ^ mix(c ^ mix(d ^ mix(e)))));
  endfunction

  function automatic longint unsigned fold(input longint unsigned sum, input logic [35:0] beat);
    return mix(sum ^ 64'(beat));
  endfunction

  // ==========================================================================
  // Integer helpers
  // ==========================================================================

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if (value % divisor != 0 && (value < 0) != (divisor < 0)) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint integer_sine(input longint phase);
    longint turn;
    longint half;
    longint sine;
    turn = phase & longint'(16'hFFFF);
    half = turn & longint'(16'h7FFF);
    sine = (half * (32768 - half)) >>> 16;
    return (turn < 32768) ? sine : -sine;
  endfunction

  function automatic longint integer_cosine(input longint phase);
    return integer_sine(phase + 16384);
  endfunction

  function automatic int limit_sample(input longint value);
    if (value < 0) return 0;
    if (value > SAMPLE_MAX) return SAMPLE_MAX;
    return int'(value);
  endfunction

  function automatic int color_of(input int phase, input int row, input int column);
    int row_parity;
    int column_parity;
    row_parity    = row & 1;
    column_parity = column & 1;
    if (row_parity == ((phase >> 1) & 1) && column_parity == (phase & 1)) return RED;
    if (row_parity != ((phase >> 1) & 1) && column_parity != (phase & 1)) return BLUE;
    return GREEN;
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================

  function automatic int zone_sample(input longint unsigned seed, input longint frame, input longint column,
                                     input longint row, input longint color);
    longint unsigned key;
    longint          center_x;
    longint          center_y;
    longint          tilt;
    longint          dx;
    longint          dy;
    longint          phase;
    longint          level;
    longint          amplitude;
    longint          shift;
    longint          value;
    longint          bias;

    key       = hash(seed, 64'(frame), 64'h20, 64'h0, 64'h0);
    center_x  = 64 + longint'(key % 384);
    center_y  = -longint'((key >> 16) % 48);
    tilt      = longint'((key >> 32) & 64'hFFFF);
    dx        = column - center_x;
    dy        = row - center_y;
    phase     = (dx * dx + dy * dy) * 128;
    level     = 8192 + 7000 * integer_sine(column * 97 + row * 300 + color * 21845 + frame * 7000 + tilt) / 4096;
    amplitude = 2600 + 1400 * integer_sine(column * 61 - row * 150 + color * 13000 + frame * 3000 + tilt / 2) / 4096;
    shift     = color * 9000 + column * 23;
    value     = level + amplitude * integer_cosine(phase + shift) / 4096;
    if (color == GREEN) begin
      bias  = 3500 * integer_sine(column * 41 + row * 500 + frame * 5000 - tilt) / 4096;
      value = value + ((row % 2 != 0) ? bias : -bias);
    end
    return limit_sample(value);
  endfunction

  function automatic int noise_sample(input longint unsigned seed, input longint frame, input longint column,
                                      input longint row);
    return int'(hash(seed, 64'(frame), 64'h40, 64'(column), 64'(row)) & SAMPLE_MAX);
  endfunction

  function automatic int edges_sample(input longint unsigned seed, input longint frame, input longint column,
                                      input longint row, input longint color);
    longint unsigned key;
    longint unsigned value;
    longint          slope;
    longint          width;
    longint          height;
    longint          slanted;
    longint          cell_x;
    longint          cell_y;

    key     = hash(seed, 64'(frame), 64'h30, 64'h0, 64'h0);
    slope   = longint'(key % 7) - 3;
    width   = 19 + longint'((key >> 8) % 29);
    height  = 5 + longint'((key >> 16) % 11);
    slanted = column + floor_div(row * slope, 4);
    cell_x  = floor_div(slanted, width);
    cell_y  = floor_div(row, height);
    value   = hash(seed, 64'(frame), 64'h31, 64'(cell_x), 64'(cell_y) * 3 + 64'(color));

    if (color == GREEN && (value & 12) == 0)
      return (row % 2 != 0) ? SAMPLE_MAX - int'((value >> 8) & 2047) : int'((value >> 24) & 2047);
    case (value & 3)
      0:       return SAMPLE_MAX;
      1:       return 0;
      default: return int'((value >> 8) & SAMPLE_MAX);
    endcase
  endfunction

  function automatic int mix_sample(input longint unsigned seed, input longint frame, input longint column,
                                    input longint row, input longint color);
    longint unsigned region;
    region = hash(seed, 64'(frame), 64'h50, 64'(floor_div(column, 64)), 64'(floor_div(row, 12)));
    case (region % 5)
      0:       return int'((region >> (8 + 14 * color)) & SAMPLE_MAX);
      1, 2:    return zone_sample(seed, frame, column, row, color);
      3:       return noise_sample(seed, frame, column, row);
      default: return edges_sample(seed, frame, column, row, color);
    endcase
  endfunction

  // sample at row and column of a stripe, columns counted from the frame's
  // first stripe with its overlap
  function automatic int pattern_sample(input record_t record, input int phase, input int row, input int column);
    longint unsigned seed;
    longint          frame;
    longint          frame_column;
    int              color;

    seed         = record_seed(record);
    frame        = longint'(record_frame(record));
    frame_column = 480 * longint'(record_stripe(record)) - 16 + longint'(column);
    color        = color_of(phase, row, column);
    case (record_pattern(record))
      PATTERN_ZONE:  return zone_sample(seed, frame, frame_column, longint'(row), longint'(color));
      PATTERN_NOISE: return noise_sample(seed, frame, frame_column, longint'(row));
      PATTERN_EDGES: return edges_sample(seed, frame, frame_column, longint'(row), longint'(color));
      default:       return mix_sample(seed, frame, frame_column, longint'(row), longint'(color));
    endcase
  endfunction

  // beat b of a line, with its markers
  function automatic logic [35:0] stream_beat(input record_t record, input int phase, input int line, input int beat);
    logic [15:0] even;
    logic [15:0] odd;
    bit          eol;
    bit          eos;
    even = 16'(pattern_sample(record, phase, line, 2 * beat));
    odd  = 16'(pattern_sample(record, phase, line, 2 * beat + 1));
    eol  = beat == 255;
    eos  = eol && line == record_height(record) - 1;
    return {record_stripe(record) == 0 && line == 0 && beat == 0, eol, eos,
            eos && record_stripe(record) == record_stripes(record) - 1, odd, even};
  endfunction

endpackage
