// Bit-exact reference model of the DINARD-MPS burst arithmetic.

// verilator lint_off UNUSEDSIGNAL
package mps_model_pkg;

  parameter int MODEL_PENS = 8;

  // HELPERS

  function automatic int clamp(input int x, input int lo, input int hi);
    if (x < lo) return lo;
    if (x > hi) return hi;
    return x;
  endfunction

  function automatic logic signed [17:0] sincos_angle(input int i);
    case (i)
      0:  return 18'sd32768;
      1:  return 18'sd19344;
      2:  return 18'sd10221;
      3:  return 18'sd5188;
      4:  return 18'sd2604;
      5:  return 18'sd1303;
      6:  return 18'sd652;
      7:  return 18'sd326;
      8:  return 18'sd163;
      9:  return 18'sd81;
      10: return 18'sd41;
      11: return 18'sd20;
      12: return 18'sd10;
      default: return 18'sd5;
    endcase
  endfunction

  function automatic logic [15:0] cordic_angle(input int i);
    case (i)
      0:  return 16'd8192;
      1:  return 16'd4836;
      2:  return 16'd2555;
      3:  return 16'd1297;
      4:  return 16'd651;
      5:  return 16'd326;
      6:  return 16'd163;
      7:  return 16'd81;
      8:  return 16'd41;
      9:  return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // SIN/COS EVALUATOR

  function automatic void sincos(input logic [23:0] theta, output logic signed [11:0] c,
                                 output logic signed [11:0] s);
    logic signed [17:0] x, y, z, x_next, y_next;
    int cs, sn;

    x = 18'sd19898;
    y = 18'sd0;
    z = {2'b00, theta[21:6]};

    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - sincos_angle(i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + sincos_angle(i);
      end
      x = x_next;
      y = y_next;
    end

    cs = clamp((int'(x) + 8) >>> 4, -2047, 2047);
    sn = clamp((int'(y) + 8) >>> 4, -2047, 2047);

    case (theta[23:22])
      2'd0:    begin c = 12'(cs);  s = 12'(sn);  end
      2'd1:    begin c = 12'(-sn); s = 12'(cs);  end
      2'd2:    begin c = 12'(-cs); s = 12'(-sn); end
      default: begin c = 12'(sn);  s = 12'(-cs); end
    endcase
  endfunction

  // REFERENCE ROW

  function automatic logic [23:0] frame_phase(input logic [23:0] f, input int frame);
    longint product;
    product = longint'(frame) * longint'(f);
    return product[23:0];
  endfunction

  function automatic logic [47:0] ref_row(input logic [23:0] f, input int r);
    logic signed [11:0] cos_even, sin_even, cos_odd, sin_odd;

    sincos(frame_phase(f, 2 * r), cos_even, sin_even);
    sincos(frame_phase(f, 2 * r + 1), cos_odd, sin_odd);
    return {sin_odd, cos_odd, sin_even, cos_even};
  endfunction

  // CORDIC VECTORING

  function automatic void cordic_vec(input logic signed [27:0] i_in, input logic signed [27:0] q_in,
                                     output logic [31:0] m, output logic [15:0] phi);
    logic signed [31:0] x, y, x_next, y_next;
    logic [15:0] z;

    x = 32'(i_in);
    y = 32'(q_in);
    z = 16'd0;
    if (i_in < 0) begin
      x = -x;
      y = -y;
      z = 16'd32768;
    end

    for (int i = 0; i < 16; i++) begin
      if (y < 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - cordic_angle(i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + cordic_angle(i);
      end
      x = x_next;
      y = y_next;
    end

    m   = x;
    phi = z;
  endfunction

  function automatic int log2fx(input logic [31:0] m);
    int e;
    logic [31:0] below;

    if (m == 32'd0) return 0;
    e = 31;
    while (!m[e]) e--;
    if (e >= 6) below = m >> (e - 6);
    else        below = m << (6 - e);
    return 64 * e + int'(below[5:0]);
  endfunction

  // MIXER

  function automatic void mix_channel(input logic signed [11:0] samples[2048], input int channel,
                                      input logic [23:0] f, output logic signed [27:0] acc_i[4],
                                      output logic signed [27:0] acc_q[4]);
    logic [47:0] row;
    logic signed [11:0] sample_even, sample_odd, cos_even, sin_even, cos_odd, sin_odd;
    int k;

    for (int r = 0; r < 32; r++) begin
      k = r / 8;
      if (r % 8 == 0) begin
        acc_i[k] = 28'sd0;
        acc_q[k] = 28'sd0;
      end

      sample_even = samples[(2 * r) * 32 + channel];
      sample_odd  = samples[(2 * r + 1) * 32 + channel];
      row      = ref_row(f, r);
      cos_even = row[11:0];
      sin_even = row[23:12];
      cos_odd  = row[35:24];
      sin_odd  = row[47:36];

      acc_i[k] = acc_i[k] + 28'(int'(sample_even) * int'(cos_even) + int'(sample_odd) * int'(cos_odd));
      acc_q[k] = acc_q[k] + 28'(int'(sample_even) * int'(sin_even) + int'(sample_odd) * int'(sin_odd));
    end
  endfunction

  // ESTIMATOR

  function automatic logic [31:0] store_word(input logic signed [27:0] acc_i[4],
                                             input logic signed [27:0] acc_q[4]);
    logic [31:0] m[4];
    logic [15:0] phi[4];
    logic signed [15:0] step[3];
    int log_m[4];
    int decay_sum, phase_sum, amp, decay, slope;
    logic [11:0] amp_field;
    logic [9:0] decay_field, slope_field;

    for (int k = 0; k < 4; k++) begin
      cordic_vec(acc_i[k], acc_q[k], m[k], phi[k]);
      log_m[k] = log2fx(m[k]);
    end
    for (int k = 0; k < 3; k++) step[k] = phi[k+1] - phi[k];

    decay_sum = -3 * log_m[0] - log_m[1] + log_m[2] + 3 * log_m[3];
    phase_sum = 3 * int'(step[0]) + 4 * int'(step[1]) + 3 * int'(step[2]);

    amp   = (m[0] >> 14) > 32'd4095 ? 4095 : int'(m[0] >> 14);
    decay = clamp(decay_sum >>> 1, -512, 511);
    slope = clamp(phase_sum >>> 3, -512, 511);

    amp_field   = amp[11:0];
    decay_field = decay[9:0];
    slope_field = slope[9:0];
    return {amp_field, decay_field, slope_field};
  endfunction

  // TRACKER

  function automatic logic [11:0] pen_pressure(input logic [23:0] freq, input int pen,
                                               input logic [63:0] coef[256]);
    longint base, delta, seg, value;
    int shift;
    logic [63:0] row;

    base  = longint'(coef[32+pen][23:0]);
    shift = int'(coef[32+pen][28:24]);
    delta = longint'(freq) - base;
    if (delta <= 0) return 12'd0;

    seg = delta >> shift;
    if (seg > 7) seg = 7;
    row = coef[64 + 8 * pen + int'(seg)];

    value = longint'(row[11:0]) + (((delta - (seg << shift)) * longint'(row[27:12])) >> 12);
    if (value > 4095) value = 4095;
    return value[11:0];
  endfunction

  function automatic void process_burst(
      input  logic signed [11:0]    samples[2048],
      input  logic [23:0]           fill_freq[MODEL_PENS],
      input  logic [23:0]           reg_freq[MODEL_PENS],
      input  logic [MODEL_PENS-1:0] skip,
      input  logic [63:0]           coef[256],
      input  logic                  track,
      input  logic [MODEL_PENS-1:0] pen_en,
      input  logic [15:0]           thresh,
      input  logic [7:0]            seq,
      output logic [31:0]           store[256],
      output logic [23:0]           new_freq[MODEL_PENS],
      output logic [63:0]           report[MODEL_PENS],
      output logic [MODEL_PENS-1:0] present);
    logic signed [27:0] acc_i[4], acc_q[4];
    logic [31:0] word;
    logic [11:0] amp, peak, x_pos, y_pos, press;
    logic signed [9:0] slope;
    longint weight, moment, gain, corrected;
    longint west_sum, west_moment, east_sum, east_moment;
    longint freq;
    logic [3:0] pen_index;

    for (int i = 0; i < 256; i++) store[i] = 32'd0;

    for (int p = 0; p < MODEL_PENS; p++) begin
      weight      = 0;
      moment      = 0;
      west_sum    = 0;
      west_moment = 0;
      east_sum    = 0;
      east_moment = 0;
      peak        = 12'd0;

      // store words and profile sums
      for (int c = 0; c < 32; c++) begin
        mix_channel(samples, c, fill_freq[p], acc_i, acc_q);
        word = store_word(acc_i, acc_q);
        store[p * 32 + c] = word;

        amp   = word[31:20];
        slope = word[9:0];
        weight += longint'(amp);
        moment += longint'(amp) * longint'(slope);
        if (amp > peak) peak = amp;

        gain      = longint'(coef[c][15:0]);
        corrected = (longint'(amp) * gain) >> 8;
        if (c < 16) begin
          west_sum    += corrected;
          west_moment += longint'(c) * corrected;
        end else begin
          east_sum    += corrected;
          east_moment += (longint'(c) - 16) * corrected;
        end
      end

      x_pos = (west_sum == 0) ? 12'd0 : 12'((west_moment << 8) / west_sum);
      y_pos = (east_sum == 0) ? 12'd0 : 12'((east_moment << 8) / east_sum);
      present[p] = (weight >= longint'(thresh));

      // steering
      freq = longint'(reg_freq[p]);
      if (track && pen_en[p] && present[p] && !skip[p] && weight != 0) begin
        freq = freq - 8 * (moment / weight);
        if (freq < 0) freq = 0;
        if (freq > 64'sd16777215) freq = 64'sd16777215;
      end
      new_freq[p] = freq[23:0];

      // report
      press     = pen_pressure(new_freq[p], p, coef);
      pen_index = 4'(p);
      report[p] = {pen_index, press, y_pos, x_pos, peak, seq, 3'b000, present[p]};
    end
  endfunction

endpackage
// verilator lint_on UNUSEDSIGNAL
