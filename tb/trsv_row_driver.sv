// ============================================================================
// trsv_row_driver.sv : row-fetch model for the header and beat streams
// ============================================================================

`timescale 1ns/1ps

module trsv_row_driver
  import trsv_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  int           solutions,
  input  int           misses_open,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  output logic         nz_valid,
  input  logic         nz_ready,
  output logic [255:0] nz_data,
  output logic         window_next
);

  // ==========================================================================
  // Case data and packing
  // ==========================================================================

  logic [127:0] headers [MAX_HEADERS];
  logic [255:0] beats   [MAX_BEATS];
  int           header_count = 0;
  int           beat_count   = 0;

  bit           new_window [MAX_HEADERS];
  int           start_half [MAX_HEADERS];
  int           last_half  [MAX_HEADERS];
  int           beat_used  [MAX_BEATS];
  longint       total_nonzeros;

  function automatic int row_of(input int header);
    return int'(headers[header][31:0]);
  endfunction

  function automatic int count_of(input int header);
    return int'(headers[header][127:96]);
  endfunction

  // Rows take the first free half beat, and a new window moves to slot 0 of
  // a new beat, as the row-fetch unit packs them.
  function automatic int plan_packing();
    int half;
    int count;
    half = 0;
    total_nonzeros = 0;
    for (int beat = 0; beat < MAX_BEATS; beat++)
      beat_used[beat] = 0;
    for (int header = 0; header < header_count; header++) begin
      new_window[header] = (header == 0) || (row_of(header) != row_of(header - 1) + 1);
      if (header > 0 && new_window[header] && half % 2 == 1)
        half++;
      start_half[header] = half;
      count = count_of(header);
      if (2 * half + count > 4 * MAX_BEATS)
        return -1;
      for (int slot = 0; slot < count; slot++)
        beat_used[(2 * half + slot) / 4]++;
      half += (count + 1) / 2;
      last_half[header] = half - 1;
      total_nonzeros += longint'(count);
    end
    return (half + 1) / 2;
  endfunction

  task automatic load(input string name, input int headers_in_case, input int beats_in_case);
    int planned;
    if (headers_in_case > MAX_HEADERS || beats_in_case > MAX_BEATS) begin
      fail("row driver", $sformatf("case %s is larger than the bench limits", name));
      return;
    end
    header_count = headers_in_case;
    beat_count   = beats_in_case;
    $readmemh({CASE_DIR, name, ".hdr.hex"}, headers, 0, header_count - 1);
    if (beat_count > 0)
      $readmemh({CASE_DIR, name, ".nz.hex"}, beats, 0, beat_count - 1);
    planned = plan_packing();
    if (planned != beat_count)
      fail("row driver", $sformatf("case %s has %0d beats, its headers pack into %0d",
                                   name, beat_count, planned));
  endtask

  // First beat that holds nothing of the rows before this header
  function automatic int boundary_beat(input int header);
    return (start_half[header] + 1) / 2;
  endfunction

  function automatic int last_beat(input int header);
    return (count_of(header) == 0) ? -1 : last_half[header] / 2;
  endfunction

  // ==========================================================================
  // Settings
  // ==========================================================================

  int          gap_percent = 0;
  int          start_delay = 8;
  bit          enable      = 1;
  int unsigned random_state;

  int          holds [$];

  task automatic configure(input int gaps, input int delay, input int unsigned seed);
    gap_percent  = gaps;
    start_delay  = delay;
    random_state = random_seed(seed, 1);
  endtask

  // The stream stops before this header until the tile has drained
  function automatic void add_hold(input int header);
    holds.push_back(header);
  endfunction

  // ==========================================================================
  // Stream state
  // ==========================================================================

  int           header_index;
  int           beat_index;
  longint       header_edge [MAX_HEADERS];
  longint       beat_edge   [MAX_BEATS];
  longint       nonzeros_accepted;
  longint       stalls;
  bit           stalls_exact;

  bit           hdr_offer;
  bit           nz_offer;
  logic [127:0] hdr_word;
  logic [255:0] nz_word;
  int           delay_left;
  int           hold_next;
  bit           hold_open;
  int           window_watch;
  bit           window_flag;

  bit           hdr_valid_q;
  bit           nz_valid_q;

  function automatic bit header_allowed();
    return hold_next >= holds.size() || header_index < holds[hold_next] || hold_open;
  endfunction

  function automatic bit beat_allowed();
    return hold_next >= holds.size() || beat_index < boundary_beat(holds[hold_next]) || hold_open;
  endfunction

  function automatic int next_window(input int header);
    int found;
    found = header;
    while (found < header_count && !new_window[found])
      found++;
    return found;
  endfunction

  task automatic offer_next(input bit allow_gap);
    if (!hdr_offer && header_index < header_count && header_allowed()
        && !(allow_gap && random_percent(random_state, gap_percent))) begin
      hdr_offer = 1;
      hdr_word  = headers[header_index];
    end
    if (!nz_offer && beat_index < beat_count && beat_allowed()
        && !(allow_gap && random_percent(random_state, gap_percent))) begin
      nz_offer = 1;
      nz_word  = beats[beat_index];
    end
  endtask

  // ==========================================================================
  // Transfers and offers
  // ==========================================================================

  // Channel state, and the position in the case, restart with the tile's
  // core reset. Offers made during the reset show at the port the moment
  // the reset ends.
  always @(posedge clk) begin
    window_flag = 0;
    if (!rst_n) begin
      header_index      = 0;
      beat_index        = 0;
      nonzeros_accepted = 0;
      stalls            = 0;
      hdr_offer         = 0;
      nz_offer          = 0;
      hold_next         = 0;
      hold_open         = 0;
      window_watch      = next_window(1);
      delay_left        = start_delay;
      stalls_exact      = (start_delay > 0 || !enable);
      if (enable && start_delay == 0)
        offer_next(0);
    end else begin

      // Transfers
      if (hdr_valid && hdr_ready) begin
        header_edge[header_index] = cycle;
        header_index++;
        hdr_offer = 0;
        if (hold_next < holds.size() && header_index > holds[hold_next]) begin
          hold_next++;
          hold_open = 0;
        end
      end
      if (nz_valid && nz_ready) begin
        beat_edge[beat_index] = cycle;
        nonzeros_accepted += longint'(beat_used[beat_index]);
        beat_index++;
        nz_offer = 0;
      end
      if (nz_valid && !nz_ready)
        stalls++;
      if ($isunknown({hdr_ready, nz_ready}))
        fail("row driver", "hdr_ready or nz_ready is unknown out of reset");

      // Drain before a held row
      if (hold_next < holds.size() && !hold_open
          && header_index == holds[hold_next]
          && beat_index >= boundary_beat(holds[hold_next])
          && solutions >= holds[hold_next] && misses_open == 0)
        hold_open = 1;

      // New offers
      if (delay_left > 0)
        delay_left--;
      else if (enable)
        offer_next(1);

      // Restart marker
      if (window_watch < header_count && header_index >= window_watch
          && beat_index >= boundary_beat(window_watch)) begin
        window_flag  = 1;
        window_watch = next_window(window_watch + 1);
      end
    end
  end

  always @(negedge clk) begin
    hdr_valid_q <= hdr_offer;
    hdr_data    <= hdr_word;
    nz_valid_q  <= nz_offer;
    nz_data     <= nz_word;
    window_next <= window_flag;
  end

  assign hdr_valid = rst_n & hdr_valid_q;
  assign nz_valid  = rst_n & nz_valid_q;

  // ==========================================================================
  // Progress
  // ==========================================================================

  function automatic bit finished();
    return header_index == header_count && beat_index == beat_count;
  endfunction

  // Latest edge that completed the row at the tile's input
  function automatic longint row_arrival(input int header);
    longint arrival;
    arrival = header_edge[header];
    if (last_beat(header) >= 0 && beat_edge[last_beat(header)] > arrival)
      arrival = beat_edge[last_beat(header)];
    return arrival;
  endfunction

endmodule
