// Lagrange weights in Farrow form and the widths that go with each tap count.
package farrow_coefficients;

  localparam int HORNER_FRACTION = 3;      // bits below the sample LSB in the Horner steps

  // Weight of tap j (oldest first) in the mu**power term, scaled by weight_scale(taps)
  function automatic int weight(input int taps, input int power, input int tap);
    int key;
    key = taps * 100 + power * 10 + tap;
    case (key)
      200: weight = 1;
      210: weight = -1;
      211: weight = 1;

      301: weight = 2;
      310: weight = -1;
      312: weight = 1;
      320: weight = 1;
      321: weight = -2;
      322: weight = 1;

      401: weight = 6;
      410: weight = -2;
      411: weight = -3;
      412: weight = 6;
      413: weight = -1;
      420: weight = 3;
      421: weight = -6;
      422: weight = 3;
      430: weight = -1;
      431: weight = 3;
      432: weight = -3;
      433: weight = 1;

      502: weight = 24;
      510: weight = 2;
      511: weight = -16;
      513: weight = 16;
      514: weight = -2;
      520: weight = -1;
      521: weight = 16;
      522: weight = -30;
      523: weight = 16;
      524: weight = -1;
      530: weight = -2;
      531: weight = 4;
      533: weight = -4;
      534: weight = 2;
      540: weight = 1;
      541: weight = -4;
      542: weight = 6;
      543: weight = -4;
      544: weight = 1;

      602: weight = 120;
      610: weight = 6;
      611: weight = -60;
      612: weight = -40;
      613: weight = 120;
      614: weight = -30;
      615: weight = 4;
      620: weight = -5;
      621: weight = 80;
      622: weight = -150;
      623: weight = 80;
      624: weight = -5;
      630: weight = -5;
      631: weight = -5;
      632: weight = 50;
      633: weight = -70;
      634: weight = 35;
      635: weight = -5;
      640: weight = 5;
      641: weight = -20;
      642: weight = 30;
      643: weight = -20;
      644: weight = 5;
      650: weight = -1;
      651: weight = 5;
      652: weight = -10;
      653: weight = 10;
      654: weight = -5;
      655: weight = 1;

      default: weight = 0;
    endcase
  endfunction

  // Signed width of the coefficient sums
  function automatic int coefficient_bits(input int taps);
    case (taps)
      2: coefficient_bits = 16;
      3: coefficient_bits = 17;
      4: coefficient_bits = 18;
      5: coefficient_bits = 21;
      default: coefficient_bits = 23;
    endcase
  endfunction

  // Signed width of the Horner values
  function automatic int horner_bits(input int taps);
    case (taps)
      2: horner_bits = 19;
      3: horner_bits = 20;
      4: horner_bits = 21;
      5: horner_bits = 24;
      default: horner_bits = 26;
    endcase
  endfunction

  // Multiplier and shift that take out the weight scale (1, 2, 6, 24, 120)
  function automatic int normal_factor(input int taps);
    case (taps)
      4: normal_factor = 349525;
      5: normal_factor = 349525;
      6: normal_factor = 69905;
      default: normal_factor = 1;
    endcase
  endfunction

  function automatic int normal_shift(input int taps);
    case (taps)
      2: normal_shift = 0;
      3: normal_shift = 1;
      4: normal_shift = 21;
      default: normal_shift = 23;
    endcase
  endfunction

  // Register stages from the filter input register to its result
  function automatic int filter_latency(input int taps);
    filter_latency = 2 * taps + 2;
  endfunction

endpackage
