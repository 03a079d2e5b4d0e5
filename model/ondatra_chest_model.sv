// Channel estimator reference model

package ondatra_chest_model;

  localparam int PILOTS = 396;
  localparam int SYMBOLS = 14;
  localparam int PORTS = 4;
  localparam int MAX_GROUPS = 66;
  localparam int BEATS_PER_BEAM = SYMBOLS * PILOTS;
  localparam int PRIOR_ENTRIES = 10;

  localparam logic [31:0] ID_VALUE = 32'h4F43_0001;

  // name the register addresses
  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h01;
  localparam int ADDRESS_STATUS = 'h02;
  localparam int ADDRESS_CORE_STATUS = 'h03;
  localparam int ADDRESS_DMRS = 'h04;
  localparam int ADDRESS_FRAME = 'h05;
  localparam int ADDRESS_SLOPE_W01 = 'h06;
  localparam int ADDRESS_SLOPE_W23 = 'h07;
  localparam int ADDRESS_ICPT_W01 = 'h08;
  localparam int ADDRESS_ICPT_W23 = 'h09;
  localparam int ADDRESS_NOISE = 'h0A;

  // Word i of a configuration set is the register at address 4 + i.
  typedef logic [6:0][31:0] config_words;

  localparam config_words RESET_WORDS = {
    32'h0001_0040,
    32'hF333_0666,
    32'h199A_2CCD,
    32'h0666_0222,
    32'hFDDE_F99A,
    32'h0000_0801,
    32'hB852_0003
  };

  // mark the field bits of each register
  localparam config_words FIELD_MASKS = {
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF,
    32'h0000_0F01,
    32'hFFFF_0133
  };

  localparam int CORDIC_ANGLE [15] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1};

  typedef struct {
    int dmrs_count;
    int ref_index;
    int comb;
    int position [4];
    int group_prbs;
    int beam_count;
    int slope_weight [4];
    int icpt_weight [4];
    int noise_one;
    int noise_min;
  } beam_settings;

  // Beats of one beam in arrival order: symbols 0 to N-1 are the DMRS symbols.
  class beam_samples;
    logic [191:0] data [SYMBOLS][PILOTS];
    logic [5:0] phase [SYMBOLS][PILOTS];
  endclass

  class beam_fit;
    beam_settings settings;
    int beam_index;
    int prior;
    int group_count;
    int pilots_per_group;
    int estimate_i [4][PILOTS][PORTS];
    int estimate_q [4][PILOTS][PORTS];
    int phase [MAX_GROUPS][4];
    int slope [MAX_GROUPS];
    int icpt [MAX_GROUPS];
    int noise [MAX_GROUPS];
    int anchor_i [PILOTS][PORTS];
    int anchor_q [PILOTS][PORTS];
    longint power [PILOTS];
    int reciprocal [PILOTS];
    int phasor_i [SYMBOLS][MAX_GROUPS];
    int phasor_q [SYMBOLS][MAX_GROUPS];
    int report_slope;
    int report_noise;
  endclass

  // wrap and saturate integers
  function automatic longint wrap_bits(longint value, int width);
    longint low;
    low = value & ((longint'(1) <<< width) - 1);
    if (low >= (longint'(1) <<< (width - 1))) begin
      low = low - (longint'(1) <<< width);
    end
    return low;
  endfunction

  function automatic int wrap16(longint value);
    return int'(wrap_bits(value, 16));
  endfunction

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int signed_field(logic [31:0] word, int low_bit, int width);
    return int'(wrap_bits(longint'(word >> low_bit), width));
  endfunction

  // decode a configuration set
  function automatic beam_settings decode_settings(config_words words);
    beam_settings settings;
    int count;
    settings.dmrs_count = int'(words[0][1:0]) + 1;
    settings.ref_index = int'(words[0][5:4]);
    settings.comb = int'(words[0][8]);
    for (int k = 0; k < 4; k++) begin
      settings.position[k] = int'(words[0][16 + 4 * k +: 4]);
    end
    settings.group_prbs = words[1][0] ? 2 : 1;
    count = int'(words[1][11:8]);
    settings.beam_count = (count == 0) ? 1 : (count > 10) ? 10 : count;
    for (int k = 0; k < 4; k++) begin
      settings.slope_weight[k] = signed_field(words[2 + k / 2], 16 * (k % 2), 16);
      settings.icpt_weight[k] = signed_field(words[4 + k / 2], 16 * (k % 2), 16);
    end
    settings.noise_one = int'(words[6][15:0]);
    settings.noise_min = int'(words[6][31:16]);
    return settings;
  endfunction

  // encode a configuration set
  function automatic config_words encode_settings(beam_settings settings, int beam_count_field);
    config_words words;
    words = '0;
    words[0][1:0] = 2'(settings.dmrs_count - 1);
    words[0][5:4] = 2'(settings.ref_index);
    words[0][8] = 1'(settings.comb);
    for (int k = 0; k < 4; k++) begin
      words[0][16 + 4 * k +: 4] = 4'(settings.position[k]);
    end
    words[1][0] = (settings.group_prbs == 2);
    words[1][11:8] = 4'(beam_count_field);
    for (int k = 0; k < 4; k++) begin
      words[2 + k / 2][16 * (k % 2) +: 16] = 16'(settings.slope_weight[k]);
      words[4 + k / 2][16 * (k % 2) +: 16] = 16'(settings.icpt_weight[k]);
    end
    words[6][15:0] = 16'(settings.noise_one);
    words[6][31:16] = 16'(settings.noise_min);
    return words;
  endfunction

  // fill in least-squares line weights
  function automatic beam_settings with_line_weights(beam_settings settings);
    real mean;
    real spread;
    real distance [4];
    int count;
    count = settings.dmrs_count;
    mean = 0.0;
    for (int k = 0; k < 4; k++) begin
      distance[k] = real'(settings.position[k] - settings.position[settings.ref_index]);
      settings.slope_weight[k] = 0;
      settings.icpt_weight[k] = 0;
    end
    if (count == 1) begin
      return settings;
    end
    for (int k = 0; k < count; k++) begin
      mean = mean + distance[k] / count;
    end
    spread = 0.0;
    for (int k = 0; k < count; k++) begin
      spread = spread + (distance[k] - mean) * (distance[k] - mean);
    end
    for (int k = 0; k < count; k++) begin
      settings.slope_weight[k] = int'(wrap_bits(longint'($floor((distance[k] - mean) / spread * 16384.0 + 0.5)), 16));
      settings.icpt_weight[k] = int'(wrap_bits(longint'($floor((1.0 / count - mean * (distance[k] - mean) / spread) * 16384.0 + 0.5)), 16));
    end
    return settings;
  endfunction

  function automatic int distance(beam_settings settings, int slot_symbol);
    return slot_symbol - settings.position[settings.ref_index];
  endfunction

  function automatic bit is_dmrs_position(beam_settings settings, int slot_symbol);
    for (int k = 0; k < settings.dmrs_count; k++) begin
      if (settings.position[k] == slot_symbol) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // find a data symbol's slot position
  function automatic int data_position(beam_settings settings, int index);
    int seen;
    seen = settings.dmrs_count;
    for (int l = 0; l < SYMBOLS; l++) begin
      if (!is_dmrs_position(settings, l)) begin
        if (seen == index) begin
          return l;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // extract one RE of a beat
  function automatic int sample_i(logic [191:0] data, int half, int port);
    return signed_field(32'(data[24 * (4 * half + port) +: 12]), 0, 12);
  endfunction

  function automatic int sample_q(logic [191:0] data, int half, int port);
    return signed_field(32'(data[24 * (4 * half + port) + 12 +: 12]), 0, 12);
  endfunction

  // estimate one pilot and port
  function automatic void ls_estimate(int received_i, int received_q, int phase_index, output int estimate_i, output int estimate_q);
    int rotated_i;
    int rotated_q;
    case (phase_index >>> 1)
      0: begin
        rotated_i = received_i;
        rotated_q = received_q;
      end
      1: begin
        rotated_i = received_q;
        rotated_q = -received_i;
      end
      2: begin
        rotated_i = -received_i;
        rotated_q = -received_q;
      end
      default: begin
        rotated_i = -received_q;
        rotated_q = received_i;
      end
    endcase
    if (phase_index % 2 == 0) begin
      estimate_i = 8 * rotated_i;
      estimate_q = 8 * rotated_q;
    end else begin
      estimate_i = (181 * (rotated_i + rotated_q) + 16) >>> 5;
      estimate_q = (181 * (rotated_q - rotated_i) + 16) >>> 5;
    end
  endfunction

  // compute the CORDIC phase
  function automatic int vector_phase(int start_x, int start_y);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    if (start_x < 0) begin
      x = wrap_bits(-longint'(start_x), 20);
      y = wrap_bits(-longint'(start_y), 20);
      z = 32768;
    end else begin
      x = wrap_bits(start_x, 20);
      y = wrap_bits(start_y, 20);
      z = 0;
    end
    for (int i = 0; i < 15; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end
      x = wrap_bits(next_x, 20);
      y = wrap_bits(next_y, 20);
      z = wrap_bits(z, 18);
    end
    return wrap16(z);
  endfunction

  // compute the CORDIC phasor
  function automatic void rotation_phasor(int phase, output int phasor_i, output int phasor_q);
    longint x;
    longint y;
    longint z;
    longint next_x;
    longint next_y;
    z = wrap_bits(-longint'(phase), 18);
    x = 9949;
    y = 0;
    if (z > 16384) begin
      x = -9949;
      z = z - 32768;
    end else if (z < -16384) begin
      x = -9949;
      z = z + 32768;
    end
    for (int i = 0; i < 15; i++) begin
      if (z >= 0) begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        z = z - CORDIC_ANGLE[i];
      end else begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        z = z + CORDIC_ANGLE[i];
      end
      x = wrap_bits(next_x, 18);
      y = wrap_bits(next_y, 18);
      z = wrap_bits(z, 18);
    end
    phasor_i = int'(saturate(x, 16));
    phasor_q = int'(saturate(y, 16));
  endfunction

  function automatic int noise_scale(int pilots_per_group, int dmrs_count);
    longint divisor;
    divisor = 4 * pilots_per_group * (dmrs_count - 1);
    return int'((2 * (longint'(1) <<< 20) + divisor) / (2 * divisor));
  endfunction

  function automatic int reciprocal_code(longint denominator);
    int shift;
    longint normalized;
    longint top;
    longint quotient;
    shift = 0;
    while (shift < 30 && denominator[29 - shift] == 1'b0) begin
      shift++;
    end
    normalized = (denominator << shift) & ((longint'(1) << 30) - 1);
    top = normalized >> 19;
    quotient = (top == 0) ? 4095 : (longint'(1) << 22) / top;
    if (quotient > 4095) begin
      quotient = 4095;
    end
    return ((shift & 31) << 11) | int'((quotient - 2048) & 2047);
  endfunction

  function automatic int log8(longint value);
    int leading;
    longint fraction;
    leading = 0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        leading = i;
      end
    end
    if (leading >= 3) begin
      fraction = (value >> (leading - 3)) & 7;
    end else begin
      fraction = (value << (3 - leading)) & 7;
    end
    return 8 * leading + int'(fraction);
  endfunction

  // fit one beam and build its grid
  function automatic beam_fit fit_beam(beam_settings settings, beam_samples samples, int beam_index, int prior);
    beam_fit fit;
    int count;
    int pilot_subcarrier;
    fit = new();
    fit.settings = settings;
    fit.beam_index = beam_index;
    fit.prior = prior;
    fit.pilots_per_group = 6 * settings.group_prbs;
    fit.group_count = PILOTS / fit.pilots_per_group;
    count = settings.dmrs_count;
    pilot_subcarrier = settings.comb;

    // estimate every pilot
    for (int k = 0; k < count; k++) begin
      for (int n = 0; n < PILOTS; n++) begin
        for (int p = 0; p < PORTS; p++) begin
          ls_estimate(sample_i(samples.data[k][n], pilot_subcarrier, p), sample_q(samples.data[k][n], pilot_subcarrier, p),
                      int'(samples.phase[k][n][3 * pilot_subcarrier +: 3]), fit.estimate_i[k][n][p], fit.estimate_q[k][n][p]);
        end
      end
    end

    for (int j = 0; j < fit.group_count; j++) begin
      int first;
      longint unwrapped [4];
      longint slope_sum;
      longint icpt_sum;
      int phasor_i [4];
      int phasor_q [4];
      first = j * fit.pilots_per_group;

      // measure phases against the reference
      for (int k = 0; k < 4; k++) begin
        fit.phase[j][k] = 0;
      end
      if (count > 1) begin
        for (int k = 0; k < count; k++) begin
          longint sum_i;
          longint sum_q;
          int shift;
          if (k == settings.ref_index) begin
            continue;
          end
          sum_i = 0;
          sum_q = 0;
          for (int n = first; n < first + fit.pilots_per_group; n++) begin
            longint product_i;
            longint product_q;
            product_i = 0;
            product_q = 0;
            for (int p = 0; p < PORTS; p++) begin
              longint ref_i;
              longint ref_q;
              ref_i = fit.estimate_i[settings.ref_index][n][p];
              ref_q = fit.estimate_q[settings.ref_index][n][p];
              product_i = product_i + ref_i * fit.estimate_i[k][n][p] + ref_q * fit.estimate_q[k][n][p];
              product_q = product_q + ref_i * fit.estimate_q[k][n][p] - ref_q * fit.estimate_i[k][n][p];
            end
            sum_i = sum_i + (product_i >>> 10);
            sum_q = sum_q + (product_q >>> 10);
          end
          shift = 0;
          while (shift < 12 && ((sum_i >>> shift) < -65536 || (sum_i >>> shift) > 65535 ||
                                (sum_q >>> shift) < -65536 || (sum_q >>> shift) > 65535)) begin
            shift++;
          end
          fit.phase[j][k] = vector_phase(int'(sum_i >>> shift), int'(sum_q >>> shift));
        end
      end

      // unwrap and fit the line
      if (count == 1) begin
        fit.slope[j] = prior;
        fit.icpt[j] = 0;
      end else begin
        slope_sum = 0;
        icpt_sum = 0;
        for (int k = 0; k < count; k++) begin
          longint expected;
          expected = longint'(prior) * distance(settings, settings.position[k]);
          unwrapped[k] = expected + wrap16(longint'(fit.phase[j][k]) - expected);
          slope_sum = slope_sum + longint'(settings.slope_weight[k]) * unwrapped[k];
          icpt_sum = icpt_sum + longint'(settings.icpt_weight[k]) * unwrapped[k];
        end
        fit.slope[j] = int'(saturate((slope_sum + 8192) >>> 14, 16));
        fit.icpt[j] = wrap16((icpt_sum + 8192) >>> 14);
      end

      // compute DMRS phasors
      for (int k = 0; k < count; k++) begin
        rotation_phasor(wrap16(longint'(fit.icpt[j]) + longint'(fit.slope[j]) * distance(settings, settings.position[k])),
                        phasor_i[k], phasor_q[k]);
      end

      // derotate and average the pilots
      for (int n = first; n < first + fit.pilots_per_group; n++) begin
        longint power;
        power = 0;
        for (int p = 0; p < PORTS; p++) begin
          longint sum_i;
          longint sum_q;
          longint scale;
          sum_i = 0;
          sum_q = 0;
          for (int k = 0; k < count; k++) begin
            longint estimate_i;
            longint estimate_q;
            estimate_i = fit.estimate_i[k][n][p];
            estimate_q = fit.estimate_q[k][n][p];
            sum_i = sum_i + estimate_i * phasor_i[k] - estimate_q * phasor_q[k];
            sum_q = sum_q + estimate_i * phasor_q[k] + estimate_q * phasor_i[k];
            power = power + estimate_i * estimate_i + estimate_q * estimate_q;
          end
          scale = (count == 1) ? 16384 : (count == 2) ? 8192 : (count == 3) ? 5461 : 4096;
          fit.anchor_i[n][p] = int'(saturate((((sum_i >>> 14) * scale) + 32768) >>> 16, 14));
          fit.anchor_q[n][p] = int'(saturate((((sum_q >>> 14) * scale) + 32768) >>> 16, 14));
        end
        fit.power[n] = power >>> 4;
      end
    end

    build_grid(fit);

    // compute data symbol phasors
    for (int l = 0; l < SYMBOLS; l++) begin
      for (int j = 0; j < fit.group_count; j++) begin
        rotation_phasor(wrap16(longint'(fit.icpt[j]) + longint'(fit.slope[j]) * distance(settings, l)),
                        fit.phasor_i[l][j], fit.phasor_q[l][j]);
      end
    end
    return fit;
  endfunction

  // build noise, reciprocals and report
  function automatic void build_grid(beam_fit fit);
    int count;
    longint slope_sum;
    longint noise_sum;
    longint mean_scale;
    count = fit.settings.dmrs_count;
    slope_sum = 0;
    noise_sum = 0;
    for (int j = 0; j < fit.group_count; j++) begin
      longint residual;
      longint energy [12];
      int first;
      first = j * fit.pilots_per_group;
      residual = 0;
      for (int i = 0; i < fit.pilots_per_group; i++) begin
        energy[i] = 0;
        for (int p = 0; p < PORTS; p++) begin
          energy[i] = energy[i] + longint'(fit.anchor_i[first + i][p]) * fit.anchor_i[first + i][p]
                                + longint'(fit.anchor_q[first + i][p]) * fit.anchor_q[first + i][p];
        end
        residual = residual + fit.power[first + i] - count * energy[i];
      end
      if (count == 1) begin
        fit.noise[j] = (fit.settings.noise_one > 1) ? fit.settings.noise_one : 1;
      end else begin
        longint clamped;
        longint estimate;
        longint floor_value;
        clamped = residual;
        if (clamped < 0) begin
          clamped = 0;
        end
        if (clamped > (longint'(1) << 32) - 1) begin
          clamped = (longint'(1) << 32) - 1;
        end
        estimate = (clamped * noise_scale(fit.pilots_per_group, count)) >> 20;
        if (estimate > 65535) begin
          estimate = 65535;
        end
        floor_value = (fit.settings.noise_min > 1) ? fit.settings.noise_min : 1;
        fit.noise[j] = int'((estimate > floor_value) ? estimate : floor_value);
      end
      for (int i = 0; i < fit.pilots_per_group; i++) begin
        fit.reciprocal[first + i] = reciprocal_code(energy[i] + fit.noise[j]);
      end
      slope_sum = slope_sum + fit.slope[j];
      noise_sum = noise_sum + fit.noise[j];
    end
    mean_scale = (fit.group_count == 66) ? 993 : 1986;
    fit.report_slope = int'(saturate((slope_sum * mean_scale) >>> 16, 16));
    fit.report_noise = int'(((noise_sum * mean_scale) >> 16) > 65535 ? 65535 : ((noise_sum * mean_scale) >> 16));
  endfunction

  // equalize one data subcarrier
  function automatic void equalize(beam_fit fit, int slot_symbol, int beat, int half, logic [191:0] data,
                                   output int out_i, output int out_q, output int out_sinr);
    int first_pilot;
    int second_pilot;
    int group;
    int code_a;
    int code_b;
    int code;
    int shift;
    int mantissa;
    longint combined_i;
    longint combined_q;
    longint rotated_i;
    longint rotated_q;
    longint factor;
    longint scaled_i;
    longint scaled_q;
    int sinr;
    group = beat / fit.pilots_per_group;
    first_pilot = beat;
    second_pilot = beat;
    if (fit.settings.comb == 0 && half == 1) begin
      second_pilot = (beat + 1 > PILOTS - 1) ? PILOTS - 1 : beat + 1;
    end
    if (fit.settings.comb == 1 && half == 0) begin
      first_pilot = (beat - 1 < 0) ? 0 : beat - 1;
    end

    // interpolate and combine the ports
    combined_i = 0;
    combined_q = 0;
    for (int p = 0; p < PORTS; p++) begin
      longint channel_i;
      longint channel_q;
      longint received_i;
      longint received_q;
      channel_i = (fit.anchor_i[first_pilot][p] + fit.anchor_i[second_pilot][p]) >>> 1;
      channel_q = (fit.anchor_q[first_pilot][p] + fit.anchor_q[second_pilot][p]) >>> 1;
      received_i = sample_i(data, half, p);
      received_q = sample_q(data, half, p);
      combined_i = combined_i + channel_i * received_i + channel_q * received_q;
      combined_q = combined_q + channel_i * received_q - channel_q * received_i;
    end
    code_a = fit.reciprocal[first_pilot];
    code_b = fit.reciprocal[second_pilot];
    code = (code_a > code_b) ? code_a : code_b;
    shift = code >> 11;
    mantissa = code & 2047;

    // rotate out the drift
    rotated_i = (combined_i * fit.phasor_i[slot_symbol][group] - combined_q * fit.phasor_q[slot_symbol][group]) >>> 14;
    rotated_q = (combined_i * fit.phasor_q[slot_symbol][group] + combined_q * fit.phasor_i[slot_symbol][group]) >>> 14;

    // scale by the reciprocal
    factor = 2048 + mantissa;
    if (shift <= 26) begin
      scaled_i = (rotated_i * factor) >>> (26 - shift);
      scaled_q = (rotated_q * factor) >>> (26 - shift);
    end else begin
      scaled_i = (rotated_i * factor) <<< (shift - 26);
      scaled_q = (rotated_q * factor) <<< (shift - 26);
    end
    out_i = int'(saturate(scaled_i, 16));
    out_q = int'(saturate(scaled_q, 16));

    // compute the SINR
    sinr = 8 * (29 - shift) + 7 - (mantissa >> 8) - log8(fit.noise[group]);
    out_sinr = (sinr < 0) ? 0 : (sinr > 255) ? 255 : sinr;
  endfunction

  // check known values, count failures
  function automatic int self_check();
    int failures;
    int x;
    int y;
    int phase;
    int error;
    failures = 0;

    // check ROT at zero and a quarter turn
    rotation_phasor(0, x, y);
    if (x < 16380 || x > 16388 || y < -4 || y > 4) begin
      $display("model self-check: ROT(0) = (%0d, %0d)", x, y);
      failures++;
    end
    rotation_phasor(16384, x, y);
    if (x < -4 || x > 4 || y < -16388 || y > -16380) begin
      $display("model self-check: ROT(16384) = (%0d, %0d)", x, y);
      failures++;
    end

    // check VEC of known vectors
    if (vector_phase(60000, 0) < -4 || vector_phase(60000, 0) > 4) begin
      $display("model self-check: VEC(60000, 0) = %0d", vector_phase(60000, 0));
      failures++;
    end
    if (vector_phase(0, 60000) < 16380 || vector_phase(0, 60000) > 16388) begin
      $display("model self-check: VEC(0, 60000) = %0d", vector_phase(0, 60000));
      failures++;
    end
    if (vector_phase(40000, 40000) < 8188 || vector_phase(40000, 40000) > 8196) begin
      $display("model self-check: VEC(40000, 40000) = %0d", vector_phase(40000, 40000));
      failures++;
    end
    if (wrap16(vector_phase(-60000, 0) + 32768) < -4 || wrap16(vector_phase(-60000, 0) + 32768) > 4) begin
      $display("model self-check: VEC(-60000, 0) = %0d", vector_phase(-60000, 0));
      failures++;
    end

    // check that VEC undoes ROT
    for (int a = -32768; a < 32768; a = a + 997) begin
      rotation_phasor(a, x, y);
      phase = vector_phase(2 * x, 2 * y);
      error = wrap16(phase + a);
      if (error < -4 || error > 4) begin
        $display("model self-check: VEC(ROT(%0d)) = %0d", a, phase);
        failures++;
      end
    end

    // check LS of single REs
    ls_estimate(100, 50, 0, x, y);
    if (x != 800 || y != 400) begin
      failures++;
    end
    ls_estimate(100, 50, 2, x, y);
    if (x != 400 || y != -800) begin
      failures++;
    end
    ls_estimate(100, 50, 1, x, y);
    if (x != 848 || y != -283) begin
      failures++;
    end
    ls_estimate(-2048, -2048, 5, x, y);
    if (x != 23168 || y != 0) begin
      $display("model self-check: LS(-2048, -2048, 5) = (%0d, %0d)", x, y);
      failures++;
    end

    // check noise scale, reciprocal and LOG8
    if (noise_scale(6, 2) != 43691 || noise_scale(6, 3) != 21845 || noise_scale(6, 4) != 14564 ||
        noise_scale(12, 2) != 21845 || noise_scale(12, 3) != 10923 || noise_scale(12, 4) != 7282) begin
      failures++;
    end
    if (reciprocal_code(1) != ((29 << 11) | 2047) || reciprocal_code(longint'(1) << 29) != 2047 ||
        reciprocal_code((longint'(1) << 30) - 1) != 1) begin
      $display("model self-check: reciprocal codes %0h %0h %0h", reciprocal_code(1), reciprocal_code(longint'(1) << 29),
               reciprocal_code((longint'(1) << 30) - 1));
      failures++;
    end
    if (log8(1) != 0 || log8(2) != 8 || log8(3) != 12 || log8(64) != 48 || log8(65535) != 127) begin
      failures++;
    end

    // check the reset weights and words
    begin
      beam_settings settings;
      beam_settings line;
      settings = decode_settings(RESET_WORDS);
      line = with_line_weights(settings);
      for (int k = 0; k < 4; k++) begin
        if (line.slope_weight[k] != settings.slope_weight[k] || line.icpt_weight[k] != settings.icpt_weight[k]) begin
          $display("model self-check: weight %0d is %0d, %0d", k, line.slope_weight[k], line.icpt_weight[k]);
          failures++;
        end
      end
      if (encode_settings(settings, 8) != RESET_WORDS) begin
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
