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
  output logic [255:0] nz_data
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

  // ==========================================================================
  // Classes of the case's nonzeros
  // ==========================================================================

  typedef enum int {FAR, NEAR, MISS, ERROR} class_t;

  int window_start  [MAX_HEADERS];
  int miss_count    [MAX_HEADERS];
  int first_request [MAX_HEADERS];
  int parked_groups [MAX_HEADERS];

  function automatic int column_of(input int header, input int index);
    int position;
    position = 2 * start_half[header] + index;
    return int'(beats[position / 4][64 * (position % 4) + 32 +: 32]);
  endfunction

  function automatic class_t class_of(input int header, input int index);
    longint row;
    longint column;
    row    = longint'(unsigned'(row_of(header)));
    column = longint'(unsigned'(column_of(header, index)));
    if (column >= row)
      return ERROR;
    if (column < longint'(window_start[header]) || row - column > 2048)
      return MISS;
    if (row - column <= 63)
      return NEAR;
    return FAR;
  endfunction

  // Header of row r in the same window, or -1
  function automatic int header_of(input int header, input longint row);
    longint found;
    found = longint'(header) + row - longint'(unsigned'(row_of(header)));
    if (found < 0 || found >= longint'(header_count) || window_start[int'(found)] != window_start[header]
        || longint'(unsigned'(row_of(int'(found)))) != row)
      return -1;
    return int'(found);
  endfunction

  // Requests go out one per miss nonzero in stream order, and a group is
  // parked when it holds a near or a miss nonzero.
  function automatic void classify();
    int     requests;
    int     group;
    bit     parked;
    class_t kind;
    requests = 0;
    for (int header = 0; header < header_count; header++) begin
      window_start[header]  = new_window[header] ? row_of(header) : window_start[header - 1];
      first_request[header] = requests;
      miss_count[header]    = 0;
      parked_groups[header] = 0;
      group  = -1;
      parked = 0;
      for (int index = 0; index < count_of(header); index++) begin
        if ((2 * start_half[header] + index) / 4 != group) begin
          parked_groups[header] += int'(parked);
          group  = (2 * start_half[header] + index) / 4;
          parked = 0;
        end
        kind = class_of(header, index);
        if (kind == MISS)
          miss_count[header]++;
        if (kind == MISS || kind == NEAR)
          parked = 1;
      end
      parked_groups[header] += int'(parked);
      requests += miss_count[header];
    end
  endfunction

  // The last row with nonzeros before a new window, or at the end, ends in
  // the first half of its beat.
  function automatic int half_endings();
    int total;
    int previous;
    total    = 0;
    previous = -1;
    for (int header = 0; header <= header_count; header++) begin
      if ((header == header_count || (header > 0 && new_window[header]))
          && previous >= 0 && last_half[previous] % 2 == 0)
        total++;
      if (header < header_count && new_window[header])
        previous = -1;
      if (header < header_count && count_of(header) > 0)
        previous = header;
    end
    return total;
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
    else
      classify();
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

  int          holds [$];

  task automatic configure(input int gaps, input int delay, input int unsigned seed);
    gap_percent = gaps;
    start_delay = delay;
    random_start(STREAM_DRIVER, seed);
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
  longint       offer_edge  [MAX_HEADERS];
  bit           offer_seen;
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

  bit           hdr_valid_q;
  bit           nz_valid_q;

  function automatic bit header_allowed();
    return hold_next >= holds.size() || header_index < holds[hold_next] || hold_open;
  endfunction

  function automatic bit beat_allowed();
    return hold_next >= holds.size() || beat_index < boundary_beat(holds[hold_next]) || hold_open;
  endfunction

  task automatic offer_next(input bit allow_gap);
    if (!hdr_offer && header_index < header_count && header_allowed()
        && !(allow_gap && random_percent(STREAM_DRIVER, gap_percent))) begin
      hdr_offer = 1;
      hdr_word  = headers[header_index];
    end
    if (!nz_offer && beat_index < beat_count && beat_allowed()
        && !(allow_gap && random_percent(STREAM_DRIVER, gap_percent))) begin
      nz_offer = 1;
      nz_word  = beats[beat_index];
    end
  endtask

  // ==========================================================================
  // Transfers and offers
  // ==========================================================================

  // Channel state, and the position in the case, restart with the tile's
  // core reset. Offers made during the reset show at the port from the rise
  // of core_rst_n, so they wait for the first cycle after the reset ends.
  always @(posedge clk) begin
    if (!rst_n) begin
      header_index      = 0;
      beat_index        = 0;
      nonzeros_accepted = 0;
      stalls            = 0;
      hdr_offer         = 0;
      nz_offer          = 0;
      offer_seen        = 0;
      hold_next         = 0;
      hold_open         = 0;
      delay_left        = start_delay;
      stalls_exact      = (start_delay > 0 || !enable);
      if (enable && start_delay == 0)
        offer_next(0);
    end else begin

      // Transfers
      if (hdr_valid && !offer_seen) begin
        offer_edge[header_index] = cycle;
        offer_seen = 1;
      end
      if (hdr_valid && hdr_ready) begin
        header_edge[header_index] = cycle;
        header_index++;
        hdr_offer  = 0;
        offer_seen = 0;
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
    end
  end

  always @(negedge clk) begin
    hdr_valid_q <= hdr_offer;
    hdr_data    <= hdr_word;
    nz_valid_q  <= nz_offer;
    nz_data     <= nz_word;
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
