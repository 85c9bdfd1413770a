// Reference model self-test

`timescale 1ns / 1ps

module peq_model_test;

  import peq_model_pkg::*;

  int errors = 0;

  function automatic void expect_value(string what, longint seen, longint want);
    if (seen !== want) begin
      $display("MODEL FAIL %s: %0d, expected %0d", what, seen, want);
      errors++;
    end
  endfunction

  function automatic int output_sample(logic [39:0] word, int p);
    return peq_model::tx_sample(64'(word), p);
  endfunction

  initial begin
    coef_set_t coef;
    coef_set_t weight;
    word_history_t history;
    capture_t tx;
    capture_t fb;
    gradient_t gradient;
    correlation_t correlation;
    logic [39:0] y;
    int samples [4];
    int lag;
    longint peak;
    bit saturated;
    int widths [2];

    widths = '{FB_BITS_PEQ, FB_BITS_PEQ14};

    // Filter: identity, delays and word order
    $display("model: filter");
    coef = peq_model::default_coefficients();
    samples = '{100, -5, 511, -512};
    history[0] = peq_model::pack_tx(samples);
    samples = '{1, 2, 3, 4};
    history[1] = peq_model::pack_tx(samples);
    samples = '{21, 22, 23, 24};
    history[2] = peq_model::pack_tx(samples);
    samples = '{11, 12, 13, 14};
    history[3] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("identity phase 0", output_sample(y, 0), 100);
    expect_value("identity phase 3", output_sample(y, 3), -512);
    coef = '{default: 0};
    coef[1] = 64;
    y = peq_model::filter_word(history, coef, 8);
    expect_value("one sample back, phase 0", output_sample(y, 0), 4);
    expect_value("one sample back, phase 1", output_sample(y, 1), 100);
    coef = '{default: 0};
    coef[9] = 64;
    y = peq_model::filter_word(history, coef, 10);
    expect_value("nine samples back, phase 0", output_sample(y, 0), 14);
    expect_value("nine samples back, phase 3", output_sample(y, 3), 23);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("tap 9 unused with eight taps", output_sample(y, 0), 0);

    // Filter: rounding half up and saturation
    coef = '{default: 0};
    coef[0] = 1;
    samples = '{32, 31, -32, -33};
    history[0] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("round 32/64", output_sample(y, 0), 1);
    expect_value("round 31/64", output_sample(y, 1), 0);
    expect_value("round -32/64", output_sample(y, 2), 0);
    expect_value("round -33/64", output_sample(y, 3), -1);
    coef = '{default: 127};
    samples = '{-512, -512, -512, -512};
    for (int j = 0; j < 4; j++) history[j] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("saturate low", output_sample(y, 0), -512);
    coef = '{default: -128};
    y = peq_model::filter_word(history, coef, 10);
    expect_value("saturate high", output_sample(y, 3), 511);

    // Saturation marks at the edges of the range, with c[0] = 127 and c[1] = 1
    $display("model: saturation marks");
    coef = '{default: 0};
    coef[0] = 127;
    coef[1] = 1;
    for (int j = 0; j < 4; j++) history[j] = '0;
    samples = '{33, 257, 0, 0};
    history[0] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("rounds to 511", output_sample(y, 1), 511);
    expect_value("no mark at 511", peq_model::clipped_samples(history, coef, 8), 0);
    samples = '{97, 257, 0, 0};
    history[0] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("rounds to 512", output_sample(y, 1), 511);
    expect_value("mark at 512", peq_model::clipped_samples(history, coef, 8), 4'b0010);
    samples = '{-34, -258, 0, 0};
    history[0] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("rounds to -512", output_sample(y, 1), -512);
    expect_value("no mark at -512", peq_model::clipped_samples(history, coef, 8), 0);
    samples = '{-35, -258, 0, 0};
    history[0] = peq_model::pack_tx(samples);
    y = peq_model::filter_word(history, coef, 8);
    expect_value("rounds to -513", output_sample(y, 1), -512);
    expect_value("mark at -513", peq_model::clipped_samples(history, coef, 8), 4'b0010);
    samples = '{0, 0, 0, 33};
    history[1] = peq_model::pack_tx(samples);
    samples = '{257, 0, 0, 0};
    history[0] = peq_model::pack_tx(samples);
    expect_value("phase 0 from the word before", peq_model::clipped_samples(history, coef, 8), 0);
    samples = '{0, 0, 0, 97};
    history[1] = peq_model::pack_tx(samples);
    expect_value("phase 0 over from the word before", peq_model::clipped_samples(history, coef, 8), 4'b0001);

    // A zeroed word still saturates on the word before it
    coef = '{default: 0};
    coef[4] = 127;
    samples = '{300, -300, 300, -300};
    history[1] = peq_model::pack_tx(samples);
    history[0] = '0;
    y = peq_model::filter_word(history, coef, 8);
    expect_value("zeroed word, phase 0", output_sample(y, 0), 511);
    expect_value("zeroed word, phase 1", output_sample(y, 1), -512);
    expect_value("zeroed word marks", peq_model::clipped_samples(history, coef, 8), 4'b1111);

    // Coefficient rounding and the step
    $display("model: rounding");
    expect_value("c of 0x4000", peq_model::round_coefficient(16'h4000), 64);
    expect_value("c of 32767", peq_model::round_coefficient(32767), 127);
    expect_value("c of -32768", peq_model::round_coefficient(-32768), -128);
    expect_value("c of 127", peq_model::round_coefficient(127), 0);
    expect_value("c of 128", peq_model::round_coefficient(128), 1);
    expect_value("c of -128", peq_model::round_coefficient(-128), 0);
    expect_value("c of -129", peq_model::round_coefficient(-129), -1);
    expect_value("step 0", peq_model::step_increment(1, 0), 1);
    expect_value("step 1 of 1", peq_model::step_increment(1, 1), 1);
    expect_value("step 2 of 1", peq_model::step_increment(1, 2), 0);
    expect_value("step 1 of -1", peq_model::step_increment(-1, 1), 0);
    expect_value("step 1 of -3", peq_model::step_increment(-3, 1), -1);
    expect_value("step 31 of 2^30", peq_model::step_increment(longint'(1) << 30, 31), 1);
    expect_value("step 31 below 2^30", peq_model::step_increment((longint'(1) << 30) - 1, 31), 0);

    // Correlation on an impulse: negative signs at lags 0 to 4, positive at 5
    $display("model: correlation");
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      tx[w] = peq_model::capture_tx_word(40'b0, 1'b0);
      fb[w] = '0;
    end
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated);
    expect_value("empty lag", lag, 0);
    expect_value("empty peak", peak, 0);
    samples = '{1000, 0, 0, 0};
    fb[125] = peq_model::pack_fb(samples);
    samples = '{-7, -7, -7, -7};
    for (int w = 100; w < 126; w++) tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
    samples = '{-7, -7, -7, 9};
    tx[123] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated);
    expect_value("impulse lag", lag, 5);
    expect_value("impulse peak", peak, 1000);
    expect_value("impulse R[63]", correlation[63], -1000);

    // An invalid word gives sign 0 at lags 57 to 60, above the negative lags
    tx[110] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b0);
    samples = '{-7, -7, -7, -7};
    tx[123] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated);
    expect_value("invalid word lag", lag, 57);
    expect_value("invalid word peak", peak, 0);

    // A zero sample in a valid word counts +1
    samples = '{-7, -7, 0, -7};
    tx[124] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated);
    expect_value("zero sample lag", lag, 2);

    // The one sum that does not fit 22 bits saturates
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      samples = '{-1, -1, -1, -1};
      tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
      samples = '{-2048, -2048, -2048, -2048};
      fb[w] = peq_model::pack_fb(samples);
    end
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated);
    expect_value("saturated flag", saturated, 1);
    expect_value("saturated lag", lag, 0);
    expect_value("saturated peak", peak, 2097151);
    expect_value("R[1] next to the saturated sum", correlation[1], 1023 * 2048);

    // Update on one transmit sample
    $display("model: update");
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      tx[w] = peq_model::capture_tx_word(40'b0, 1'b1);
      fb[w] = '0;
    end
    samples = '{0, 0, 1, 0};
    tx[2] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 0, 0, 8, weight, gradient);
    expect_value("g[0] of one sample", gradient[0], 1);
    expect_value("g[1] of one sample", gradient[1], 0);
    expect_value("w[0] of one sample", weight[0], 16'h4001);
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 3, 2, 1, 8, weight, gradient);
    expect_value("g[0] with D 3, G 2", gradient[0], 4);
    expect_value("w[0] with D 3, G 2, S 1", weight[0], 16'h4002);
    samples = '{0, 5, 0, 0};
    fb[3] = peq_model::pack_fb(samples);
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 3, 2, 0, 8, weight, gradient);
    expect_value("g[0] with feedback", gradient[0], -1);

    // Update on full-scale data: the step of 31 and saturation
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      samples = '{-512, -512, -512, -512};
      tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
      samples = '{2047, 2047, 2047, 2047};
      fb[w] = peq_model::pack_fb(samples);
    end
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 2, 31, 8, weight, gradient);
    expect_value("full-scale g[0]", gradient[0], 1024 * 2096640);
    expect_value("full-scale g[7]", gradient[7], 1017 * 2096640);
    expect_value("full-scale w[0], S 31", weight[0], 16'h4001);
    expect_value("full-scale w[7], S 31", weight[7], 1);
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 2, 0, 8, weight, gradient);
    expect_value("saturated w[0]", weight[0], 32767);

    // Feedback words at both widths
    foreach (widths[i]) begin
      int bits;
      logic [63:0] word;
      bits = widths[i];
      $display("model: feedback words at %0d bits", bits);
      samples = '{0, 0, -1, 1};
      samples[0] = peq_model::fb_high(bits);
      samples[1] = peq_model::fb_low(bits);
      word = peq_model::pack_fb(samples, bits);
      for (int p = 0; p < 4; p++) begin
        expect_value($sformatf("%0d-bit sample %0d", bits, p), peq_model::fb_sample(word, p, bits), samples[p]);
      end
      expect_value($sformatf("%0d-bit word above the samples", bits), longint'(word >> (4 * bits)), 0);
      expect_value($sformatf("%0d-bit sample 3 at the top", bits), longint'(word[4 * bits - 1]), 0);
      expect_value($sformatf("%0d-bit sample 2 sign", bits), longint'(word[3 * bits - 1]), 1);
      expect_value($sformatf("%0d-bit gain limit", bits), peq_model::gain_limit(bits), bits - 10);
    end
    samples = '{8191, -8192, 1, -2};
    expect_value("14-bit word", longint'(peq_model::pack_fb(samples, 14)), 64'h00FF_F800_1800_1FFF);
    expect_value("the default width is 12", longint'(peq_model::pack_fb(samples)), 64'h0000_FFE0_0100_0FFF);
    expect_value("14-bit sample 1 of a 12-bit word", peq_model::fb_sample(64'h0000_0000_0080_0000, 1, 14), 512);
    expect_value("12-bit sample 1 of the same word", peq_model::fb_sample(64'h0000_0000_0080_0000, 1), -2048);

    // Errors at the ends of their range
    $display("model: error range");
    expect_value("12-bit e low", peq_model::lms_error(-512, 2047, 2), -4095);
    expect_value("12-bit e high", peq_model::lms_error(511, -2048, 2), 4092);
    expect_value("14-bit e low", peq_model::lms_error(-512, 8191, 4), -16383);
    expect_value("14-bit e high", peq_model::lms_error(511, -8192, 4), 16368);
    expect_value("14-bit e fits 15 bits", peq_model::saturate(-16383, peq_model::error_bits(14)), -16383);
    expect_value("14-bit e past 13 bits", peq_model::saturate(16368, 13), 4095);

    // Saturated correlation at both widths
    foreach (widths[i]) begin
      int bits;
      longint full;
      bits = widths[i];
      $display("model: correlation at %0d bits", bits);
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        samples = '{-1, -2, -300, -512};
        tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
        for (int p = 0; p < 4; p++) samples[p] = peq_model::fb_low(bits);
        fb[w] = peq_model::pack_fb(samples, bits);
      end
      full = longint'(1) << (bits + 9);
      peq_model::delay_search(tx, fb, lag, peak, correlation, saturated, bits);
      expect_value($sformatf("%0d-bit saturated flag", bits), saturated, 1);
      expect_value($sformatf("%0d-bit saturated lag", bits), lag, 0);
      expect_value($sformatf("%0d-bit saturated peak", bits), peak, full - 1);
      expect_value($sformatf("%0d-bit R[1]", bits), correlation[1], 1023 * (full / 1024));
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        for (int p = 0; p < 4; p++) samples[p] = peq_model::fb_high(bits);
        fb[w] = peq_model::pack_fb(samples, bits);
      end
      peq_model::delay_search(tx, fb, lag, peak, correlation, saturated, bits);
      expect_value($sformatf("%0d-bit negative saturation flag", bits), saturated, 0);
      expect_value($sformatf("%0d-bit negative R[0]", bits), correlation[0], -1024 * longint'(peq_model::fb_high(bits)));
      expect_value($sformatf("%0d-bit negative peak lag", bits), lag, 63);
      expect_value($sformatf("%0d-bit negative peak", bits), peak, -961 * longint'(peq_model::fb_high(bits)));
    end
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      samples = '{-1, -1, -1, -1};
      tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
      samples = '{-8192, -8192, -8192, -8192};
      fb[w] = peq_model::pack_fb(samples, 14);
    end
    peq_model::delay_search(tx, fb, lag, peak, correlation, saturated, 14);
    expect_value("14-bit peak 2^23 - 1", peak, 8388607);

    // Update at the largest gain of each width, constant and alternating data
    foreach (widths[i]) begin
      int bits;
      int gain;
      longint product;
      bits = widths[i];
      gain = peq_model::gain_limit(bits);
      $display("model: update at %0d bits, G %0d", bits, gain);
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        samples = '{-512, -512, -512, -512};
        tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
        for (int p = 0; p < 4; p++) samples[p] = peq_model::fb_high(bits);
        fb[w] = peq_model::pack_fb(samples, bits);
      end
      product = 512 * ((longint'(1) << bits) - 1);
      weight = peq_model::default_weights();
      peq_model::lms_update(tx, fb, 0, gain, 31, 8, weight, gradient, bits);
      expect_value($sformatf("%0d-bit full-scale g[0]", bits), gradient[0], 1024 * product);
      expect_value($sformatf("%0d-bit full-scale g[7]", bits), gradient[7], 1017 * product);
      expect_value($sformatf("%0d-bit full-scale w[0], S 31", bits), weight[0], 16'h4000 + (bits == 14 ? 4 : 1));
      expect_value($sformatf("%0d-bit full-scale w[7], S 31", bits), weight[7], bits == 14 ? 4 : 1);
    end
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      samples = '{-512, 511, -512, 511};
      tx[w] = peq_model::capture_tx_word(peq_model::pack_tx(samples), 1'b1);
      samples = '{8191, -8192, 8191, -8192};
      fb[w] = peq_model::pack_fb(samples, 14);
    end
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 4, 22, 8, weight, gradient, 14);
    expect_value("alternating g[0]", gradient[0], 64'sd8577097728);
    expect_value("alternating g[1]", gradient[1], -64'sd8568718335);
    expect_value("alternating g[7]", gradient[7], -64'sd8518461948);
    expect_value("alternating w[0], S 22", weight[0], 16'h4000 + 2045);
    expect_value("alternating w[1], S 22", weight[1], -2043);
    expect_value("alternating w[7], S 22", weight[7], -2031);
    for (int w = 0; w < CAPTURE_WORDS; w++) begin
      samples = '{2047, -2048, 2047, -2048};
      fb[w] = peq_model::pack_fb(samples, 12);
    end
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 2, 22, 8, weight, gradient, 12);
    expect_value("12-bit alternating g[0]", gradient[0], 2144077824);
    expect_value("12-bit alternating g[1]", gradient[1], -2141983743);
    expect_value("12-bit alternating w[7], S 22", weight[7], -508);
    weight = peq_model::default_weights();
    peq_model::lms_update(tx, fb, 0, 2, 22, 8, weight, gradient);
    expect_value("12-bit alternating g[7] at the default width", gradient[7], -2129420796);

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
