// Step data of the branch-metric stand-in and the expected detector results, from doc/arithmetic.
package detector_test_pkg;

  // SETTINGS OF A RUN
  int unsigned seed = 1;
  int          start_latency = 4;     // cycles from burst_start to the first step
  int          bubble_percent = 0;    // steps held back for a cycle
  int          refit_cycles = 0;      // refit_busy after the last a-posteriori value of a burst

  // MODEL TRACES
  // With from_trace set, gamma, a-priori values and keystream come from the model's traces of one job
  bit          from_trace = 0;
  int          iteration = 1;
  int          trace_iterations = 0;
  logic [9:0]  trace_gamma [4][8][148][64];
  logic [7:0]  trace_apriori [4][8][148][2];
  bit          trace_cipher [8][148][2];
  logic [7:0]  trace_arel [4][8][148][16];
  logic [10:0] trace_la [4][8][148];
  logic [10:0] trace_lb [4][8][148];
  logic [7:0]  trace_llr [4][2][456];

  // EXPECTED RESULTS
  logic [7:0]         expected_arel [8][148][16];
  logic signed [10:0] expected_la [8][148];
  logic signed [10:0] expected_lb [8][148];
  logic [7:0]         expected_llr0 [456];
  logic [7:0]         expected_llr1 [456];
  bit                 expected_written [456];

  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned draw(int burst, int position, int item, int what);
    return mix(mix(seed * 32'h9e3779b9 + 32'(what)) ^ 32'(burst * 1000003 + position * 1009 + item));
  endfunction

  // Burst 0 to 7 use the run's mode order: random, ties, extremes, small values
  function automatic int burst_mode(int burst);
    return int'((seed + 32'(burst)) % 4);
  endfunction

  function automatic int gamma(int burst, int position, int hypothesis);
    int unsigned value;
    if (from_trace) begin
      return int'($signed(trace_gamma[iteration - 1][burst][position][hypothesis]));
    end
    value = draw(burst, position, hypothesis, 1);
    case (burst_mode(burst))
      0: return int'(value % 767) - 384;
      1: return (hypothesis % 3 == 0) ? 0 : int'(value % 3) - 1;
      2: return value[0] ? 382 : -384;
      default: return int'(value % 17) - 8;
    endcase
  endfunction

  function automatic int apriori(int burst, int position, int user);
    if (from_trace) begin
      return int'($signed(trace_apriori[iteration - 1][burst][position][user]));
    end
    return int'(draw(burst, position, user, 2) % 255) - 127;
  endfunction

  function automatic bit cipher(int burst, int position, int user);
    if (from_trace) begin
      return trace_cipher[burst][position][user];
    end
    return draw(burst, position, user, 3) % 2 == 1;
  endfunction

  function automatic bit data_position(int position);
    return (position >= 3 && position <= 59) || (position >= 88 && position <= 144);
  endfunction

  function automatic int data_index(int position);
    return (position <= 59) ? position - 3 : position - 31;
  endfunction

  function automatic bit frame_position(int burst, int position);
    if (!data_position(position)) begin
      return 0;
    end
    return (data_index(position) % 2) == ((burst >= 4) ? 1 : 0);
  endfunction

  function automatic int code_index(int burst, int position);
    int m;
    int q;
    m = data_index(position) / 2;
    q = ((8 * (m - 49 * burst)) % 57 + 57) % 57;
    return 8 * q + burst;
  endfunction

  function automatic logic [11:0] modular_max(logic [11:0] u, logic [11:0] v);
    logic [11:0] difference;
    difference = v - u;
    if (difference >= 12'd1 && difference <= 12'd2047) begin
      return v;
    end
    return u;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int open_trace(string folder, string name);
    int    handle;
    string header;
    handle = $fopen({folder, "/", name, ".hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read trace %s/%s.hex", folder, name);
    end
    void'($fgets(header, handle));
    return handle;
  endfunction

  // Reads one job's traces. A-priori values follow the arithmetic note from the job's training bits,
  // its keystream and the decoders' extrinsic values of the previous iteration.
  function automatic void load_trace(string folder);
    int           handle;
    int           items;
    int           index;
    int           record_iteration;
    int           burst;
    int           position;
    int           user;
    int           k;
    int           value0;
    int           value1;
    int           extrinsic0;
    int           extrinsic1;
    int           decision;
    int           last;
    logic [63:0]  beats [346];
    logic [639:0] gamma_word;
    logic [127:0] arel_word;
    logic [7:0]   decoder_extrinsic [5][2][378];
    int           j;

    handle = open_trace(folder, "input");
    for (index = 0; index < 346; index++) begin
      items = $fscanf(handle, "%h %h\n", beats[index], last);
    end
    $fclose(handle);
    for (burst = 0; burst < 8; burst++) begin
      for (position = 0; position < 148; position++) begin
        for (user = 0; user < 2; user++) begin
          trace_cipher[burst][position][user] = 0;
          if (data_position(position)) begin
            j = data_index(position);
            trace_cipher[burst][position][user] = beats[2 + 43 * burst + 37 + 2 * user + j / 64][j % 64];
          end
        end
      end
    end

    trace_iterations = 0;
    handle = open_trace(folder, "gamma");
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%h %h %h %h\n", record_iteration, burst, position, gamma_word);
      if (items == 4) begin
        for (int h = 0; h < 64; h++) begin
          trace_gamma[record_iteration - 1][burst][position][h] = gamma_word[10 * h +: 10];
        end
        if (record_iteration > trace_iterations) begin
          trace_iterations = record_iteration;
        end
      end
    end
    $fclose(handle);

    handle = open_trace(folder, "det_arel");
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%h %h %h %h\n", record_iteration, burst, position, arel_word);
      if (items == 4) begin
        for (int s = 0; s < 16; s++) begin
          trace_arel[record_iteration - 1][burst][position][s] = arel_word[8 * s +: 8];
        end
      end
    end
    $fclose(handle);

    handle = open_trace(folder, "apost");
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%h %h %h %h %h\n", record_iteration, burst, position, value0, value1);
      if (items == 5) begin
        trace_la[record_iteration - 1][burst][position] = 11'(value0);
        trace_lb[record_iteration - 1][burst][position] = 11'(value1);
      end
    end
    $fclose(handle);

    handle = open_trace(folder, "det_llr");
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%h %h %h %h\n", record_iteration, user, k, value0);
      if (items == 4) begin
        trace_llr[record_iteration - 1][user][k] = 8'(value0);
      end
    end
    $fclose(handle);

    for (int i = 0; i < 5; i++) begin
      for (user = 0; user < 2; user++) begin
        for (k = 0; k < 378; k++) begin
          decoder_extrinsic[i][user][k] = 8'd0;
        end
      end
    end
    handle = open_trace(folder, "dec_ext");
    while (!$feof(handle)) begin
      items = $fscanf(handle, "%h %h %h %h %h %h %h %h\n", record_iteration, user, k, value0, value1,
                      extrinsic0, extrinsic1, decision);
      if (items == 8 && 2 * k + 1 < 378) begin
        decoder_extrinsic[record_iteration][user][2 * k] = 8'(extrinsic0);
        decoder_extrinsic[record_iteration][user][2 * k + 1] = 8'(extrinsic1);
      end
    end
    $fclose(handle);

    for (int i = 1; i <= trace_iterations; i++) begin
      for (burst = 0; burst < 8; burst++) begin
        for (position = 0; position < 148; position++) begin
          for (user = 0; user < 2; user++) begin
            logic [7:0] value;
            value = 8'd0;
            if (position <= 2 || position >= 145 || position == 60 || position == 87) begin
              value = 8'd127;
            end else if (position >= 61 && position <= 86) begin
              value = beats[1][26 * user + position - 61] ? -8'sd127 : 8'sd127;
            end else if (i > 1 && frame_position(burst, position) && code_index(burst, position) < 378) begin
              value = decoder_extrinsic[i - 1][user][code_index(burst, position)];
              if (trace_cipher[burst][position][user]) begin
                value = -value;
              end
            end
            trace_apriori[i - 1][burst][position][user] = value;
          end
        end
      end
    end
  endfunction

  // Differences between the reference below and the model's traces of the current iteration
  function automatic int trace_differences();
    int count;
    count = 0;
    for (int burst = 0; burst < 8; burst++) begin
      for (int n = 0; n < 148; n++) begin
        for (int s = 0; s < 16; s++) begin
          count += (expected_arel[burst][n][s] != trace_arel[iteration - 1][burst][n][s]) ? 1 : 0;
        end
        count += (expected_la[burst][n] != trace_la[iteration - 1][burst][n]) ? 1 : 0;
        count += (expected_lb[burst][n] != trace_lb[iteration - 1][burst][n]) ? 1 : 0;
      end
    end
    for (int k = 0; k < 456; k++) begin
      count += (expected_llr0[k] != trace_llr[iteration - 1][0][k]) ? 1 : 0;
      count += (expected_llr1[k] != trace_llr[iteration - 1][1][k]) ? 1 : 0;
    end
    return count;
  endfunction

  // Reference recursions, written from the arithmetic note state by state
  function automatic void compute_expected();
    logic [11:0] alpha [16];
    logic [11:0] next [16];
    logic [11:0] beta [16];
    logic [11:0] best;
    logic [11:0] candidate [2][2];
    int          hypothesis;
    int          lambda [16];
    int          minimum [2][2];
    int          relative;
    int          la;
    int          lb;
    int          k;
    int          value;
    for (int i = 0; i < 456; i++) begin
      expected_written[i] = 0;
    end
    for (int burst = 0; burst < 8; burst++) begin
      // forward
      for (int s = 0; s < 16; s++) begin
        alpha[s] = (s == 0) ? 12'd0 : 12'hC00;
      end
      for (int n = 0; n < 148; n++) begin
        for (int s = 0; s < 16; s++) begin
          for (int x = 0; x < 2; x++) begin
            for (int y = 0; y < 2; y++) begin
              int predecessor;
              predecessor = 8 * ((s >> 2) & 1) + 4 * x + 2 * (s & 1) + y;
              hypothesis = 32 * ((s >> 3) & 1) + 16 * ((s >> 2) & 1) + 8 * x + 4 * ((s >> 1) & 1) + 2 * (s & 1) + y;
              candidate[x][y] = alpha[predecessor] + 12'(gamma(burst, n, hypothesis));
            end
          end
          next[s] = modular_max(modular_max(candidate[0][0], candidate[0][1]),
                                modular_max(candidate[1][0], candidate[1][1]));
        end
        alpha = next;
        best = alpha[0];
        for (int s = 1; s < 16; s++) begin
          best = modular_max(best, alpha[s]);
        end
        for (int s = 0; s < 16; s++) begin
          relative = int'(12'(best - alpha[s]));
          expected_arel[burst][n][s] = 8'(clamp(relative, 0, 255));
        end
      end
      // backward
      for (int s = 0; s < 16; s++) begin
        beta[s] = 12'd0;
      end
      for (int n = 147; n >= 0; n--) begin
        best = beta[0];
        for (int s = 1; s < 16; s++) begin
          best = modular_max(best, beta[s]);
        end
        for (int s = 0; s < 16; s++) begin
          relative = int'(12'(best - beta[s]));
          lambda[s] = int'(expected_arel[burst][n][s]) + clamp(relative, 0, 255);
        end
        for (int a = 0; a < 2; a++) begin
          for (int b = 0; b < 2; b++) begin
            minimum[a][b] = 1000;
          end
        end
        for (int s = 0; s < 16; s++) begin
          if (lambda[s] < minimum[(s >> 3) & 1][(s >> 1) & 1]) begin
            minimum[(s >> 3) & 1][(s >> 1) & 1] = lambda[s];
          end
        end
        la = ((minimum[1][0] < minimum[1][1]) ? minimum[1][0] : minimum[1][1])
           - ((minimum[0][0] < minimum[0][1]) ? minimum[0][0] : minimum[0][1]);
        lb = ((minimum[0][1] < minimum[1][1]) ? minimum[0][1] : minimum[1][1])
           - ((minimum[0][0] < minimum[1][0]) ? minimum[0][0] : minimum[1][0]);
        expected_la[burst][n] = 11'(la);
        expected_lb[burst][n] = 11'(lb);
        if (frame_position(burst, n)) begin
          k = code_index(burst, n);
          value = clamp(la - apriori(burst, n, 0), -127, 127);
          expected_llr0[k] = 8'(cipher(burst, n, 0) ? -value : value);
          value = clamp(lb - apriori(burst, n, 1), -127, 127);
          expected_llr1[k] = 8'(cipher(burst, n, 1) ? -value : value);
          expected_written[k] = 1;
        end
        if (n > 0) begin
          for (int p = 0; p < 16; p++) begin
            for (int x = 0; x < 2; x++) begin
              for (int y = 0; y < 2; y++) begin
                int successor;
                successor = 8 * x + 4 * ((p >> 3) & 1) + 2 * y + ((p >> 1) & 1);
                hypothesis = 32 * x + 16 * ((p >> 3) & 1) + 8 * ((p >> 2) & 1) + 4 * y + 2 * ((p >> 1) & 1) + (p & 1);
                candidate[x][y] = beta[successor] + 12'(gamma(burst, n, hypothesis));
              end
            end
            next[p] = modular_max(modular_max(candidate[0][0], candidate[0][1]),
                                  modular_max(candidate[1][0], candidate[1][1]));
          end
          beta = next;
        end
      end
    end
  endfunction

endpackage
