// Shared sizes, baseline map and pipeline latencies of the FXC macro.
package fxc_pkg;

  // SIZES
  localparam int STATIONS  = 8;
  localparam int BASELINES = 36;
  localparam int ENTRIES   = 24;
  localparam int BEATS     = 16;
  localparam int BINS      = 16;

  // LATENCIES
  // Operand register output to lane output, in cycles.
  localparam int LANE_LATENCY = 5;

  // BASELINE MAP
  // Baseline b is the pair (i, j), i <= j, numbered in row order.
  function automatic int station_a(input int baseline);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int i = 0; i < STATIONS; i++) begin
      for (int j = i; j < STATIONS; j++) begin
        if (count == baseline) found = i;
        count++;
      end
    end
    return found;
  endfunction

  function automatic int station_b(input int baseline);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int i = 0; i < STATIONS; i++) begin
      for (int j = i; j < STATIONS; j++) begin
        if (count == baseline) found = j;
        count++;
      end
    end
    return found;
  endfunction

  function automatic int passes(input int lanes);
    return (BASELINES + lanes - 1) / lanes;
  endfunction

  function automatic int pairs(input int lanes);
    return (lanes + 1) / 2;
  endfunction

endpackage
