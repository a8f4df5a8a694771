// Reference arithmetic and extrinsic values for the top-level testbench
`timescale 1ns / 1ps

package dmap_tb_pkg;

  localparam int CELLS = 8100;
  localparam int ENHANCED_CELLS = 2025;
  localparam int HEADER_CODE = 8'hA5;
  localparam int LLR_LIMIT = 31;
  localparam int PRIOR_LIMIT = 7;
  localparam logic [5:0] ERASURE = 6'h20;
  localparam int SCALE = 1024;

  localparam int CORE_LINK = 0;
  localparam int ENHANCED_LINK = 1;

  // LLR ready of the decoder models
  localparam int READY_ALWAYS = 0;
  localparam int READY_DROPS = 1;
  localparam int READY_HELD = 2;

  // extrinsic value sources
  localparam int EXT_UNIFORM = 0;
  localparam int EXT_EXTREME = 1;
  localparam int EXT_FILE = 2;
  localparam int EXT_ERASURE = 3;

  localparam int VECTOR_BEATS = 32768;

  typedef logic [8:0][27:0] packet_t;
  typedef logic [31:0][9:0] levels_t;
  typedef logic [4:0][3:0] priors_t;
  typedef logic [4:0][5:0] llrs_t;
  typedef int metrics_t [32];

  // Extrinsic beats of the vectors run, indexed by beat number after reset
  logic [47:0] vector_ext [2][VECTOR_BEATS];

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed6(logic [5:0] value);
    return int'($signed(value));
  endfunction

  // Packet fields

  function automatic int packet_passes(packet_t packet);
    return int'(packet[0][19:18]) + 1;
  endfunction

  function automatic int table_level(packet_t packet, int label);
    logic [27:0] beat;
    beat = packet[1 + label / 2];
    if (label % 2 == 1)
      return signed10(beat[19:10]);
    return signed10(beat[9:0]);
  endfunction

  // Composite levels of one window
  function automatic levels_t composite_levels(packet_t packet);
    levels_t levels;
    int core_level;
    int gain;
    int core;
    int enhanced;
    core_level = signed10(packet[0][9:0]);
    gain = int'(packet[0][17:10]);
    for (int l = 0; l < 32; l++) begin
      core = (l >= 16) ? -core_level : core_level;
      enhanced = (gain * table_level(packet, l % 16) + 128) >>> 8;
      levels[l] = 10'(clip(core + enhanced, -512, 511));
    end
    return levels;
  endfunction

  // Metrics of the 32 levels for one dimension
  function automatic metrics_t dimension_metrics(int y, int rel, levels_t levels, priors_t priors);
    metrics_t metric;
    int distance;
    int prior_term;
    for (int l = 0; l < 32; l++) begin
      distance = y - signed10(levels[l]);
      prior_term = 0;
      for (int k = 0; k < 5; k++)
        if (l[k])
          prior_term -= int'($signed(priors[k]));
      metric[l] = SCALE * prior_term - rel * distance * distance;
    end
    return metric;
  endfunction

  // Max-log extrinsic LLRs of one dimension
  function automatic llrs_t dimension_llrs(int y, int rel, levels_t levels, priors_t priors);
    metrics_t metric;
    int best_zero;
    int best_one;
    int difference;
    llrs_t llrs;

    metric = dimension_metrics(y, rel, levels, priors);
    for (int k = 0; k < 5; k++) begin
      best_zero = -(1 << 30);
      best_one = -(1 << 30);
      for (int l = 0; l < 32; l++) begin
        if (l[k]) begin
          if (metric[l] > best_one)
            best_one = metric[l];
        end else begin
          if (metric[l] > best_zero)
            best_zero = metric[l];
        end
      end
      difference = best_zero - best_one - SCALE * int'($signed(priors[k]));
      llrs[k] = 6'(clip((difference + 512) >>> 10, -LLR_LIMIT, LLR_LIMIT));
    end
    return llrs;
  endfunction

  // Marks the distance bits at which each level is the only best metric of a bit whose LLR lies
  // inside the clip. A change to that metric then reaches the LLR.
  function automatic void note_winners(input int y, input int rel, input levels_t levels, input priors_t priors,
                                       inout logic [9:0] seen [32]);
    metrics_t metric;
    int best [2];
    int winner [2];
    int ties [2];
    int side;
    int llr;
    int distance;

    metric = dimension_metrics(y, rel, levels, priors);
    for (int k = 0; k < 5; k++) begin
      best = '{-(1 << 30), -(1 << 30)};
      winner = '{0, 0};
      ties = '{0, 0};
      for (int l = 0; l < 32; l++) begin
        side = l[k];
        if (metric[l] > best[side]) begin
          best[side] = metric[l];
          winner[side] = l;
          ties[side] = 0;
        end else if (metric[l] == best[side]) begin
          ties[side]++;
        end
      end
      llr = (best[0] - best[1] - SCALE * int'($signed(priors[k])) + 512) >>> 10;
      if (llr > -LLR_LIMIT && llr < LLR_LIMIT)
        for (int b = 0; b < 2; b++)
          if (ties[b] == 0) begin
            distance = y - signed10(levels[winner[b]]);
            seen[winner[b]] |= 10'(distance < 0 ? -distance : distance);
          end
    end
  endfunction

  // -32 is the decoders' erasure code and gives a prior of 0
  function automatic logic [3:0] prior_of(logic [5:0] field);
    if (field == ERASURE)
      return 4'd0;
    return 4'(clip(signed6(field), -PRIOR_LIMIT, PRIOR_LIMIT));
  endfunction

  // Priors of one dimension (0 for I, 1 for Q) from the previous pass's extrinsic beats
  function automatic priors_t cell_priors(logic [11:0] core_ext, logic [47:0] enhanced_ext, int dimension);
    priors_t priors;
    for (int j = 0; j < 4; j++)
      priors[j] = prior_of(enhanced_ext[6 * j + 24 * dimension +: 6]);
    priors[4] = prior_of(core_ext[6 * dimension +: 6]);
    return priors;
  endfunction

  // Both links' LLR beats of one cell, from the previous pass's extrinsic beats
  function automatic void cell_llrs(input logic [27:0] sample, input levels_t levels,
                                    input logic [11:0] core_ext, input logic [47:0] enhanced_ext,
                                    output logic [11:0] core_llr, output logic [47:0] enhanced_llr);
    llrs_t i_llrs;
    llrs_t q_llrs;
    i_llrs = dimension_llrs(signed10(sample[9:0]), int'(sample[27:20]), levels, cell_priors(core_ext, enhanced_ext, 0));
    q_llrs = dimension_llrs(signed10(sample[19:10]), int'(sample[27:20]), levels, cell_priors(core_ext, enhanced_ext, 1));

    core_llr = {q_llrs[4], i_llrs[4]};
    for (int j = 0; j < 4; j++) begin
      enhanced_llr[6 * j +: 6] = i_llrs[j];
      enhanced_llr[6 * j + 24 +: 6] = q_llrs[j];
    end
  endfunction

  // Extrinsic values

  function automatic logic [63:0] mix(logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // Value of extrinsic beat number serial after the core reset numbered epoch. In the erasure
  // mode every second core codeword and every third enhanced codeword comes back erased, as from a
  // decoder that stopped without converging, and the other beats carry single erased fields and
  // their neighbours -31 and 31.
  function automatic logic [47:0] ext_value(int link, int epoch, int serial, int mode, int seed);
    logic [63:0] hash;
    logic [63:0] spread;
    logic [47:0] value;
    logic [5:0] extremes [8];
    int codeword;
    extremes = '{6'd31, 6'h20, 6'd7, 6'h39, 6'd8, 6'h38, 6'd1, 6'h3F};

    if (mode == EXT_FILE) begin
      value = vector_ext[link][serial % VECTOR_BEATS];
    end else begin
      hash = mix({seed[15:0], link[3:0], epoch[11:0], serial});
      value = hash[47:0];
      if (mode == EXT_EXTREME)
        for (int f = 0; f < 8; f++)
          if (hash[48 + f])
            value[6 * f +: 6] = extremes[hash[3 * f +: 3]];

      if (mode == EXT_ERASURE) begin
        codeword = link == CORE_LINK ? serial / CELLS : serial / ENHANCED_CELLS;
        spread = mix(~hash);
        if (codeword % (link == CORE_LINK ? 2 : 3) == 1) begin
          value = {8{ERASURE}};
        end else begin
          for (int f = 0; f < 8; f++)
            case (spread[3 * f +: 3])
              3'd0: value[6 * f +: 6] = ERASURE;
              3'd1: value[6 * f +: 6] = 6'h21;
              3'd2: value[6 * f +: 6] = 6'h1F;
              default: ;
            endcase
        end
      end
    end

    if (link == CORE_LINK)
      value[47:12] = '0;
    return value;
  endfunction

endpackage
