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
    return peq_model::tx_sample({8'b0, word}, p);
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

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
