// Hanoi-PEQ reference model

package peq_model_pkg;

  localparam int MAX_TAPS = 10;
  localparam int CAPTURE_WORDS = 256;
  localparam int CAPTURE_SAMPLES = 4 * CAPTURE_WORDS;
  localparam int LAGS = 64;

  // Feedback sample width of peq (12) and of peq14 (14)
  localparam int FB_BITS_PEQ = 12;
  localparam int FB_BITS_PEQ14 = 14;

  localparam int DEFAULT_WEIGHT = 16'h4000;
  localparam int DEFAULT_COEF = 64;

  typedef int coef_set_t [MAX_TAPS];
  typedef longint gradient_t [MAX_TAPS];
  typedef longint correlation_t [LAGS];
  typedef logic [63:0] capture_t [CAPTURE_WORDS];
  typedef logic [39:0] word_history_t [4];

  // The model is a class of static methods, so that a simulator builds each
  // method once instead of expanding it at every call. Methods that depend on
  // the feedback width take it as their last argument, which defaults to peq's.
  class peq_model;

    // Clamp to a signed range
    static function longint saturate(longint value, int bits);
      longint high;
      longint low;
      high = (longint'(1) <<< (bits - 1)) - 1;
      low = -(longint'(1) <<< (bits - 1));
      if (value > high) return high;
      if (value < low) return low;
      return value;
    endfunction

    // Sign-extend the low bits of a value
    static function longint sign_extend(longint value, int bits);
      longint field;
      field = value & ((longint'(1) <<< bits) - 1);
      if (field >= (longint'(1) <<< (bits - 1))) field -= longint'(1) <<< bits;
      return field;
    endfunction

    // Widths and ranges that follow from the feedback width
    static function int fb_low(int fb_bits = FB_BITS_PEQ);
      return -(1 << (fb_bits - 1));
    endfunction

    static function int fb_high(int fb_bits = FB_BITS_PEQ);
      return (1 << (fb_bits - 1)) - 1;
    endfunction

    // t << G must fit a feedback sample, so G reaches fb_bits - 10
    static function int gain_limit(int fb_bits = FB_BITS_PEQ);
      return fb_bits - 10;
    endfunction

    static function int correlation_bits(int fb_bits = FB_BITS_PEQ);
      return fb_bits + 10;
    endfunction

    static function int error_bits(int fb_bits = FB_BITS_PEQ);
      return fb_bits + 1;
    endfunction

    // Unpack samples
    static function int tx_sample(logic [63:0] word, int p);
      logic signed [9:0] sample;
      sample = word[10 * p +: 10];
      return int'(sample);
    endfunction

    static function int fb_sample(logic [63:0] word, int p, int fb_bits = FB_BITS_PEQ);
      return int'(sign_extend(longint'(word >> (fb_bits * p)), fb_bits));
    endfunction

    // Pack samples
    static function logic [39:0] pack_tx(int samples [4]);
      logic [39:0] word;
      for (int p = 0; p < 4; p++) begin
        word[10 * p +: 10] = samples[p][9:0];
      end
      return word;
    endfunction

    // A feedback word as the port carries it and the FB memory holds it, with
    // zeros above the four samples
    static function logic [63:0] pack_fb(int samples [4], int fb_bits = FB_BITS_PEQ);
      logic [63:0] word;
      logic [63:0] mask;
      word = '0;
      mask = (64'h1 << fb_bits) - 64'h1;
      for (int p = 0; p < 4; p++) begin
        word |= (64'(samples[p]) & mask) << (fb_bits * p);
      end
      return word;
    endfunction

    // Default sets after a core reset
    static function coef_set_t default_coefficients();
      coef_set_t coef;
      for (int k = 0; k < MAX_TAPS; k++) begin
        coef[k] = (k == 0) ? DEFAULT_COEF : 0;
      end
      return coef;
    endfunction

    static function coef_set_t default_weights();
      coef_set_t weight;
      for (int k = 0; k < MAX_TAPS; k++) begin
        weight[k] = (k == 0) ? DEFAULT_WEIGHT : 0;
      end
      return weight;
    endfunction

    // Round one output sample, before saturation
    // history[0] is the newest word, already zeroed where its valid bit was low.
    // Output y[4m+p] takes x[4m+p-k], which reaches back at most three words.
    static function longint rounded_sample(word_history_t history, coef_set_t coef, int taps, int p);
      longint sum;
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        int position;
        int back;
        position = p - k;
        back = (position >= 0) ? 0 : (3 - position) / 4;
        sum += longint'(tx_sample(64'(history[back]), position + 4 * back)) * coef[k];
      end
      return (sum + 32) >>> 6;
    endfunction

    // Filter one word
    static function logic [39:0] filter_word(word_history_t history, coef_set_t coef, int taps);
      logic [39:0] result;
      for (int p = 0; p < 4; p++) begin
        result[10 * p +: 10] = 10'(saturate(rounded_sample(history, coef, taps, p), 10));
      end
      return result;
    endfunction

    // Mark the samples of a word that saturate
    // A sample that rounds to exactly 511 or -512 is not saturated. A valid
    // word with any bit set here sets STATUS.CLIPPED.
    static function logic [3:0] clipped_samples(word_history_t history, coef_set_t coef, int taps);
      logic [3:0] clipped;
      longint rounded;
      for (int p = 0; p < 4; p++) begin
        rounded = rounded_sample(history, coef, taps, p);
        clipped[p] = rounded != saturate(rounded, 10);
      end
      return clipped;
    endfunction

    // Capture words
    static function logic [63:0] capture_tx_word(logic [39:0] data, logic valid);
      return {23'b0, valid, valid ? data : 40'b0};
    endfunction

    // Sign of a transmit sample for the correlator
    static function int correlation_sign(logic [63:0] tx_word, int p);
      if (!tx_word[40]) return 0;
      return (tx_sample(tx_word, p) < 0) ? -1 : 1;
    endfunction

    // Cross-correlation over lags 0 to 63
    // R saturates to fb_bits + 10 bits, which only R[0] with every term at
    // the most negative feedback sample can exceed. Such a sum is flagged
    // through saturated.
    static task delay_search(input capture_t tx, input capture_t fb, output int lag,
                             output longint peak, output correlation_t correlation,
                             output bit saturated, input int fb_bits = FB_BITS_PEQ);
      int sign [CAPTURE_SAMPLES];
      int feedback [CAPTURE_SAMPLES];
      for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
        sign[n] = correlation_sign(tx[n / 4], n % 4);
        feedback[n] = fb_sample(fb[n / 4], n % 4, fb_bits);
      end
      saturated = 0;
      for (int l = 0; l < LAGS; l++) begin
        longint sum;
        sum = 0;
        for (int n = l; n < CAPTURE_SAMPLES; n++) begin
          sum += feedback[n] * sign[n - l];
        end
        correlation[l] = saturate(sum, correlation_bits(fb_bits));
        if (sum != correlation[l]) saturated = 1;
      end
      lag = 0;
      peak = correlation[0];
      for (int l = 1; l < LAGS; l++) begin
        if (correlation[l] > peak) begin
          lag = l;
          peak = correlation[l];
        end
      end
    endtask

    // Step with rounding
    static function longint step_increment(longint gradient, int step);
      if (step == 0) return gradient;
      return (gradient + (longint'(1) <<< (step - 1))) >>> step;
    endfunction

    // Round a weight to the filter's 6 fraction bits
    static function int round_coefficient(int weight);
      return int'(saturate((longint'(weight) + 128) >>> 8, 8));
    endfunction

    static function coef_set_t round_coefficients(coef_set_t weight, int taps);
      coef_set_t coef;
      for (int k = 0; k < MAX_TAPS; k++) begin
        coef[k] = (k < taps) ? round_coefficient(weight[k]) : 0;
      end
      return coef;
    endfunction

    // Error of one sample, e[n] = (t[n-D] << G) - f[n]
    static function int lms_error(int transmit, int feedback, int gain);
      return transmit * (1 << gain) - feedback;
    endfunction

    // Block LMS update
    // Samples before the delay are never used, because n runs from D+k.
    static task lms_update(input capture_t tx, input capture_t fb, input int delay,
                           input int gain, input int step, input int taps,
                           inout coef_set_t weight, output gradient_t gradient,
                           input int fb_bits = FB_BITS_PEQ);
      int transmit [CAPTURE_SAMPLES];
      int error [CAPTURE_SAMPLES];
      for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
        transmit[n] = tx_sample(tx[n / 4], n % 4);
      end
      for (int n = 0; n < CAPTURE_SAMPLES; n++) begin
        if (n >= delay) begin
          error[n] = lms_error(transmit[n - delay], fb_sample(fb[n / 4], n % 4, fb_bits), gain);
        end else begin
          error[n] = 0;
        end
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        longint sum;
        sum = 0;
        if (k < taps) begin
          for (int n = delay + k; n < CAPTURE_SAMPLES; n++) begin
            sum += longint'(error[n]) * transmit[n - delay - k];
          end
          weight[k] = int'(saturate(weight[k] + step_increment(sum, step), 16));
        end
        gradient[k] = sum;
      end
    endtask

  endclass

endpackage
