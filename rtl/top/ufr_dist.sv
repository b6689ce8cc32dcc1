// Row and weight distribution along the spine, one station per lane column.
module ufr_dist #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             flush,            // drop every row and weight on the spine
  input  logic             row_valid,
  input  logic [92:0]      row_data,
  input  logic [2:0]       row_lane,
  input  logic             row_first,        // first row of a block
  output logic             row_ready,
  input  logic             start_valid,      // one start entry, only on an empty spine
  input  logic [30:0]      start_coset,
  input  logic [LANES-1:0] lane_mask,
  input  logic             weight_valid,
  input  logic [30:0]      weight,
  output logic             weight_ready,
  input  logic [LANES-1:0] lane_enable,
  input  logic             lane_hold,
  input  logic             drain,
  output logic [LANES-1:0] lane_en,
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_in_valid,
  output logic [92:0]      lane_in_data [LANES],
  input  logic [LANES-1:0] lane_in_ready,
  output logic [LANES-1:0] lane_weight_valid,
  output logic [31:0]      lane_weight [LANES],
  output logic [LANES-1:0] lane_cfg_start,
  output logic [30:0]      lane_cfg_coset [LANES],
  output logic [LANES-1:0] lane_acc_drain,
  input  logic [LANES-1:0] lane_idle,
  output logic             bus_empty,
  output logic             lane_event,       // some lane saw a port event one cycle ago
  output logic             lanes_idle        // every enabled lane idle, one cycle late
);

  localparam int COLUMNS = (LANES + 1) / 2;

  function automatic logic [2:0] lowest_lane(input logic [LANES-1:0] mask);
    lowest_lane = 3'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_lane = 3'(i);
      end
    end
  endfunction

  function automatic logic [2:0] lane_after(input logic [LANES-1:0] mask, input logic [2:0] lane);
    lane_after = lowest_lane(mask);
    for (int i = LANES - 1; i >= 0; i--) begin
      if (mask[i] && (3'(i) > lane)) begin
        lane_after = 3'(i);
      end
    end
  endfunction

  // SPINE SIGNALS
  logic [92:0]        head_data [COLUMNS];
  logic [2:0]         head_lane [COLUMNS];
  logic [COLUMNS-1:0] head_first;
  logic [COLUMNS-1:0] head_north;
  logic [COLUMNS-1:0] head_south;
  logic [COLUMNS-1:0] head_next;
  logic [COLUMNS-1:0] head_start;
  logic [COLUMNS-1:0] skid_valid;
  logic [COLUMNS-1:0] station_ready;
  logic [COLUMNS-1:0] head_go;

  logic [30:0]        weight_data [COLUMNS];
  logic [2:0]         weight_lane [COLUMNS];
  logic [COLUMNS-1:0] weight_north;
  logic [COLUMNS-1:0] weight_south;
  logic [COLUMNS-1:0] weight_next;
  logic [COLUMNS-1:0] weight_free;
  logic [COLUMNS-1:0] weight_pulse_north;
  logic [COLUMNS-1:0] weight_pulse_south;

  logic [COLUMNS-1:0] drain_pass;
  logic [COLUMNS-1:0] station_event;
  logic [COLUMNS-1:0] station_idle;
  logic [COLUMNS-1:0] station_busy;

  assign row_ready    = station_ready[0];
  assign weight_ready = weight_free[0];

  // WEIGHT DEALING
  logic [2:0] dealing_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dealing_lane <= 3'd0;
    end else if (start_valid) begin
      dealing_lane <= lowest_lane(lane_mask);
    end else if (weight_valid & weight_ready) begin
      dealing_lane <= lane_after(lane_mask, dealing_lane);
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_station
    localparam int  NORTH     = c;
    localparam int  SOUTH     = c + COLUMNS;
    localparam bit  HAS_SOUTH = SOUTH < LANES;
    localparam bit  LAST      = c == COLUMNS - 1;

    // ROW ENTRY IN
    logic        entry_valid;
    logic [92:0] entry_data;
    logic [2:0]  entry_lane;
    logic        entry_first;
    logic        entry_start;
    logic        entry_north;
    logic        entry_south;
    logic        entry_next;
    logic        accept;

    if (c == 0) begin : g_source
      assign entry_valid = row_valid | start_valid;
      assign entry_data  = start_valid ? {62'b0, start_coset} : row_data;
      assign entry_lane  = row_lane;
      assign entry_first = row_first & ~start_valid;
      assign entry_start = start_valid;
    end else begin : g_source
      assign entry_valid = head_next[c-1];
      assign entry_data  = head_data[c-1];
      assign entry_lane  = head_lane[c-1];
      assign entry_first = head_first[c-1];
      assign entry_start = head_start[c-1];
    end

    assign entry_north = ~entry_start & (entry_lane == 3'(NORTH));
    assign entry_south = ~entry_start & HAS_SOUTH & (entry_lane == 3'(SOUTH));
    assign entry_next  = entry_start ? !LAST : ~(entry_north | entry_south);
    assign accept      = entry_valid & station_ready[c];

    // HEAD AND SKID REGISTERS
    logic        skid_first;
    logic        skid_start;
    logic        skid_north;
    logic        skid_south;
    logic        skid_next;
    logic [2:0]  skid_lane;
    logic [92:0] skid_data;
    logic        head_valid;
    logic        head_free;
    logic        next_ready;
    logic        north_ready;
    logic        south_ready;
    logic        head_gated_clk;
    logic        skid_gated_clk;

    if (LAST) begin : g_next
      assign next_ready = 1'b1;
    end else begin : g_next
      assign next_ready = station_ready[c+1];
    end

    assign north_ready = lane_in_ready[NORTH];
    if (HAS_SOUTH) begin : g_south_ready
      assign south_ready = lane_in_ready[SOUTH];
    end else begin : g_south_ready
      assign south_ready = 1'b0;
    end

    assign head_valid = head_north[c] | head_south[c] | head_next[c] | head_start[c];
    assign head_go[c] = head_north[c] ? north_ready
                      : head_south[c] ? south_ready
                      : head_next[c] ? next_ready
                      : 1'b1;
    assign head_free  = ~head_valid | head_go[c];

    assign station_ready[c] = ~skid_valid[c];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        head_north[c] <= 1'b0;
        head_south[c] <= 1'b0;
        head_next[c]  <= 1'b0;
        head_start[c] <= 1'b0;
        head_first[c] <= 1'b0;
        skid_valid[c] <= 1'b0;
        skid_north    <= 1'b0;
        skid_south    <= 1'b0;
        skid_next     <= 1'b0;
        skid_start    <= 1'b0;
        skid_first    <= 1'b0;
      end else if (head_free) begin
        if (skid_valid[c]) begin
          head_north[c] <= skid_north;
          head_south[c] <= skid_south;
          head_next[c]  <= skid_next;
          head_start[c] <= skid_start;
          head_first[c] <= skid_first;
          skid_valid[c] <= 1'b0;
        end else begin
          head_north[c] <= accept & entry_north;
          head_south[c] <= accept & entry_south;
          head_next[c]  <= accept & entry_next;
          head_start[c] <= accept & entry_start;
          head_first[c] <= accept & entry_first;
        end
      end else if (accept) begin
        skid_valid[c] <= 1'b1;
        skid_north    <= entry_north;
        skid_south    <= entry_south;
        skid_next     <= entry_next;
        skid_start    <= entry_start;
        skid_first    <= entry_first;
      end
    end

    ufr_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_free & (skid_valid[c] | accept)),
      .test_enable (test_mode),
      .gated_clk   (head_gated_clk)
    );

    ufr_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (~head_free & accept),
      .test_enable (test_mode),
      .gated_clk   (skid_gated_clk)
    );

    logic [92:0] head_data_stored;
    logic [2:0]  head_lane_stored;

    always_ff @(posedge head_gated_clk) begin
      head_data_stored <= skid_valid[c] ? skid_data : entry_data;
      head_lane_stored <= skid_valid[c] ? skid_lane : entry_lane;
    end

    assign head_data[c] = head_data_stored;
    assign head_lane[c] = head_lane_stored;

    always_ff @(posedge skid_gated_clk) begin
      skid_data <= entry_data;
      skid_lane <= entry_lane;
    end

    // WEIGHT REGISTER
    // A weight waits here until its block's first row has gone into the lane,
    // counted per lane as credits.
    logic        weight_in_valid;
    logic [30:0] weight_in;
    logic [2:0]  weight_in_lane;
    logic        weight_in_north;
    logic        weight_in_south;
    logic        weight_load;
    logic        weight_move;
    logic        weight_next_free;
    logic        deliver_north;
    logic        deliver_south;
    logic [4:0]  credit_north;
    logic [4:0]  credit_south;
    logic        first_north;
    logic        first_south;
    logic        weight_gated_clk;

    if (c == 0) begin : g_weight_source
      assign weight_in_valid = weight_valid;
      assign weight_in       = weight;
      assign weight_in_lane  = dealing_lane;
    end else begin : g_weight_source
      assign weight_in_valid = weight_next[c-1] & weight_free[c];
      assign weight_in       = weight_data[c-1];
      assign weight_in_lane  = weight_lane[c-1];
    end

    if (LAST) begin : g_weight_next
      assign weight_next_free = 1'b0;
    end else begin : g_weight_next
      assign weight_next_free = weight_free[c+1];
    end

    assign weight_free[c]  = ~(weight_north[c] | weight_south[c] | weight_next[c]);
    assign weight_in_north = weight_in_lane == 3'(NORTH);
    assign weight_in_south = HAS_SOUTH & (weight_in_lane == 3'(SOUTH));
    assign weight_load     = weight_in_valid & weight_free[c];
    assign weight_move     = weight_next[c] & weight_next_free;
    assign deliver_north   = weight_north[c] & ~weight_pulse_north[c] & (credit_north != 5'd0);
    assign deliver_south   = weight_south[c] & ~weight_pulse_south[c] & (credit_south != 5'd0);
    assign first_north     = head_north[c] & north_ready & head_first[c];
    assign first_south     = head_south[c] & south_ready & head_first[c];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        weight_north[c]       <= 1'b0;
        weight_south[c]       <= 1'b0;
        weight_next[c]        <= 1'b0;
        weight_pulse_north[c] <= 1'b0;
        weight_pulse_south[c] <= 1'b0;
        credit_north          <= 5'd0;
        credit_south          <= 5'd0;
      end else begin
        if (weight_load) begin
          weight_north[c] <= weight_in_north;
          weight_south[c] <= weight_in_south;
          weight_next[c]  <= ~(weight_in_north | weight_in_south);
        end else begin
          if (weight_pulse_north[c]) begin
            weight_north[c] <= 1'b0;
          end
          if (weight_pulse_south[c]) begin
            weight_south[c] <= 1'b0;
          end
          if (weight_move) begin
            weight_next[c] <= 1'b0;
          end
        end

        weight_pulse_north[c] <= deliver_north;
        weight_pulse_south[c] <= deliver_south;

        if (head_start[c]) begin
          credit_north <= 5'd0;
          credit_south <= 5'd0;
        end else begin
          credit_north <= credit_north + 5'(first_north) - 5'(deliver_north);
          credit_south <= credit_south + 5'(first_south) - 5'(deliver_south);
        end
      end
    end

    ufr_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_load),
      .test_enable (test_mode),
      .gated_clk   (weight_gated_clk)
    );

    logic [30:0] weight_data_stored;
    logic [2:0]  weight_lane_stored;

    always_ff @(posedge weight_gated_clk) begin
      weight_data_stored <= weight_in;
      weight_lane_stored <= weight_in_lane;
    end

    assign weight_data[c] = weight_data_stored;
    assign weight_lane[c] = weight_lane_stored;

    // LANE CONTROL REGISTERS
    logic drain_in;

    if (c == 0) begin : g_drain
      assign drain_in = drain;
    end else begin : g_drain
      assign drain_in = drain_pass[c-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_pass[c] <= 1'b0;
      end else begin
        drain_pass[c] <= drain_in;
      end
    end

    // Every lane gets its own copy of these registers in its station. The
    // copies are kept because synthesis would merge equal ones into a single
    // flop far from most lanes.
    (* keep *)
    always_ff @(posedge clk) begin
      lane_en[NORTH]        <= lane_enable[NORTH] | lane_hold;
      lane_rst_n[NORTH]     <= rst_n;
      lane_acc_drain[NORTH] <= rst_n & drain_in & lane_mask[NORTH];
    end

    assign lane_in_valid[NORTH]     = head_north[c];
    assign lane_in_data[NORTH]      = head_data[c];
    assign lane_cfg_start[NORTH]    = head_start[c];
    assign lane_cfg_coset[NORTH]    = head_data[c][30:0];
    assign lane_weight_valid[NORTH] = weight_pulse_north[c];
    assign lane_weight[NORTH]       = {1'b0, weight_data[c]};

    if (HAS_SOUTH) begin : g_south
      (* keep *)
      always_ff @(posedge clk) begin
        lane_en[SOUTH]        <= lane_enable[SOUTH] | lane_hold;
        lane_rst_n[SOUTH]     <= rst_n;
        lane_acc_drain[SOUTH] <= rst_n & drain_in & lane_mask[SOUTH];
      end

      assign lane_in_valid[SOUTH]     = head_south[c];
      assign lane_in_data[SOUTH]      = head_data[c];
      assign lane_cfg_start[SOUTH]    = head_start[c];
      assign lane_cfg_coset[SOUTH]    = head_data[c][30:0];
      assign lane_weight_valid[SOUTH] = weight_pulse_south[c];
      assign lane_weight[SOUTH]       = {1'b0, weight_data[c]};
    end

    // STATION STATUS
    logic south_idle;

    if (HAS_SOUTH) begin : g_south_idle
      assign south_idle = lane_idle[SOUTH] | ~lane_mask[SOUTH];
    end else begin : g_south_idle
      assign south_idle = 1'b1;
    end

    always_ff @(posedge clk) begin
      station_event[c] <= (head_north[c] & north_ready) | (head_south[c] & south_ready) | head_start[c]
                        | weight_pulse_north[c] | weight_pulse_south[c] | drain_in;
      station_idle[c]  <= (lane_idle[NORTH] | ~lane_mask[NORTH]) & south_idle;
    end

    assign station_busy[c] = head_valid | skid_valid[c] | ~weight_free[c]
                           | weight_pulse_north[c] | weight_pulse_south[c];
  end

  assign bus_empty  = ~|station_busy;
  assign lane_event = |station_event;
  assign lanes_idle = &station_idle;

endmodule
