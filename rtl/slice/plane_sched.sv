// Plane scheduler: presets, line-group sequencing, setup streams and the transmit stream of every emission.
module plane_sched
  import slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // PRESET BUS, 0x100 TO 0x7FF, ANSWERED TWO CLOCKS AFTER THE STROBE
  output logic                                  preset_ready,
  input  logic                                  preset_write,
  input  logic                                  preset_read,
  input  logic [15:0]                           preset_address,
  input  logic [31:0]                           preset_wdata,
  output logic                                  preset_done,
  output logic                                  preset_refused,
  output logic [31:0]                           preset_rdata,

  // COMMIT AND STATUS
  input  logic                                  commit,
  input  logic                                  cancel,
  output logic                                  commit_refused,
  input  logic                                  sequence_start,
  output logic                                  commit_pending,
  output logic                                  shadow_locked,
  output logic [7:0]                            config_number,

  // COMMITTED SIZES, STABLE WHILE A COMMIT IS PENDING
  output logic [5:0]                            committed_lines,
  output logic [8:0]                            committed_depths,
  output logic [4:0]                            committed_sources,
  output logic [12:0]                           committed_record_length,

  // ACTIVE SIZES
  output logic [5:0]                            active_lines,
  output logic [8:0]                            active_depths,
  output logic [4:0]                            active_sources,
  output logic [12:0]                           active_record_length,
  output logic [4:0]                            active_lane_shift,

  // EMISSION
  input  logic                                  emission_start,
  input  logic [3:0]                            emission_source,
  output logic                                  emission_busy,

  // EMISSION CONSTANTS, HELD UNTIL THE NEXT EMISSION STARTS
  output logic [15:0]                           emission_r0,
  output logic [15:0]                           emission_dr,
  output logic [24:0]                           emission_ddq,  // 2 dr^2, 2^-16, before the first walker word
  output logic [12:0]                           emission_record_length,
  output logic [8:0]                            emission_depths,
  output logic [5:0]                            emission_lines,
  output logic [4:0]                            emission_lane_shift,

  // SETUP STREAMS, ONE DATA BUS FOR ALL DELAY GENERATORS
  output logic [NUM_CHANNELS-1:0]               setup_valid,
  input  logic [NUM_CHANNELS-1:0]               setup_ready,
  output logic [107:0]                          setup_data,

  // TRANSMIT STREAM TO EVERY DELAY GENERATOR
  output logic                                  tx_valid,
  input  logic [NUM_CHANNELS-1:0]               tx_ready,      // registered full flags
  output tx_quad_t                              tx_quad
);

  // PRESETS
  logic [15:0]                   active_r0, active_dr;
  logic signed [17:0]            active_t_start;
  logic [17:0]                   active_tan2;
  logic                          reload_allowed, active_busy;
  logic                          geometry_read, segment_read;
  logic [7:0]                    geometry_index, segment_index;
  logic [17:0]                   geometry_data;
  logic [16:0]                   segment_start;
  logic [17:0]                   segment_slope;
  logic [8:0]                    segment_length;

  sched_preset u_preset (
    .clk, .rst_n,
    .bus_ready(preset_ready), .bus_write(preset_write), .bus_read(preset_read),
    .bus_address(preset_address), .bus_wdata(preset_wdata), .bus_done(preset_done),
    .bus_refused(preset_refused), .bus_rdata(preset_rdata),
    .commit, .cancel, .commit_refused,
    .sequence_start, .commit_pending, .shadow_locked, .config_number,
    .committed_lines, .committed_depths, .committed_sources, .committed_record_length,
    .active_r0, .active_dr, .active_t_start, .active_tan2, .active_lines, .active_depths,
    .active_sources, .active_record_length, .active_lane_shift,
    .reload_allowed, .active_busy,
    .geometry_read, .geometry_index, .geometry_data,
    .segment_read, .segment_index, .segment_start, .segment_slope, .segment_length
  );

  // EMISSION START
  // A start in the clock of an activation still takes the old set, because
  // the reload waits for the emission.
  logic                          running;
  logic                          start_wait;
  logic [3:0]                    start_source;
  logic                          begin_emission;
  logic                          last_push;

  assign begin_emission = (emission_start || start_wait) && !running && !active_busy;
  assign reload_allowed = !running;
  assign emission_busy = running || start_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_wait <= 1'b0;
      running <= 1'b0;
    end else begin
      if (begin_emission) start_wait <= 1'b0;
      else if (emission_start) start_wait <= 1'b1;
      if (emission_start && !start_wait) start_source <= emission_source;

      if (begin_emission) running <= 1'b1;
      else if (last_push) running <= 1'b0;
    end
  end

  logic [17:0]                   emission_tan2;
  logic signed [17:0]            emission_t_start;
  logic [3:0]                    source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emission_r0 <= '0;
      emission_dr <= '0;
      emission_record_length <= 13'd4096;
      emission_depths <= 9'd384;
      emission_lines <= 6'd48;
      emission_lane_shift <= 5'd22;
      emission_tan2 <= '0;
      emission_t_start <= '0;
      source <= '0;
    end else if (begin_emission) begin
      emission_r0 <= active_r0;
      emission_dr <= active_dr;
      emission_tan2 <= active_tan2;
      emission_t_start <= active_t_start;
      emission_record_length <= active_record_length;
      emission_depths <= active_depths;
      emission_lines <= active_lines;
      emission_lane_shift <= active_lane_shift;
      source <= start_wait ? start_source : emission_source;
    end
  end

  // CONSTANT LOADS
  // Four source words, then the 32 centre words, from the active set.
  logic                          loading;
  logic [5:0]                    load_count;
  logic                          load_capture;
  logic [5:0]                    capture_count;
  logic signed [17:0]            source_x, source_y, source_z;
  logic [17:0]                   source_offset;
  logic                          engine_start;
  logic                          engine_read;
  logic [7:0]                    engine_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_capture <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      if (begin_emission) begin
        loading <= 1'b1;
        load_count <= '0;
      end else if (loading) begin
        load_count <= load_count + 6'd1;
        if (load_count == 6'd35) loading <= 1'b0;
      end
      load_capture <= loading;
      capture_count <= load_count;
      if (load_capture && capture_count == 6'd35) engine_start <= 1'b1;
    end
  end

  assign geometry_read = loading || engine_read;
  assign geometry_index = !loading ? engine_index
                        : load_count < 6'd4 ? {2'b11, source, load_count[1:0]}
                        : 8'h80 + {2'b0, load_count} - 8'd4;

  always_ff @(posedge clk)
    if (load_capture)
      case (capture_count)
        6'd0: source_x <= geometry_data;
        6'd1: source_y <= geometry_data;
        6'd2: source_z <= geometry_data;
        6'd3: source_offset <= geometry_data;
        default: ;
      endcase

  logic                          centre_write;
  logic [4:0]                    centre_index;

  assign centre_write = load_capture && capture_count >= 6'd4;
  assign centre_index = 5'(capture_count - 6'd4);

  // Transmit time constant: -|v - o| - t_start behind, |v - o| - t_start in front
  logic                          behind;
  logic signed [20:0]            time_offset;

  always_ff @(posedge clk)
    if (engine_start) begin
      behind <= source_z <= 18'sd0;
      time_offset <= (source_z <= 18'sd0 ? -21'(source_offset) : 21'(source_offset))
                     - 21'(emission_t_start);
    end

  // GEOMETRY ENGINE
  // Directions are read by the transmit line setup and by the receive setup
  // on ports of their own. A slot is free again once both have read its pair.
  logic [3:0]                    directions_sent, directions_ready;
  logic [3:0]                    direction_index;
  logic [53:0]                   direction_word;
  logic [3:0]                    receive_index;
  logic [35:0]                   receive_word;
  logic [3:0]                    receive_read, transmit_read;
  logic                          directions_valid;   // directions_ready belongs to this emission
  logic                          gate_pending;
  logic                          pair_start;
  logic [7:0][45:0]              gate_g0;
  logic [7:0][40:0]              gate_g1;
  logic [7:0][35:0]              gate_g2;
  logic [7:0][41:0]              cross_l0;
  logic [7:0][33:0]              cross_step;

  assign directions_sent = receive_read < transmit_read ? receive_read : transmit_read;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission) directions_valid <= 1'b0;
    else if (engine_start)        directions_valid <= 1'b1;
  end

  sched_engine u_engine (
    .clk, .rst_n,
    .start(engine_start), .r0(emission_r0), .dr(emission_dr), .tan2(emission_tan2),
    .source_x, .source_y, .source_z, .pairs_per_plane(emission_lines[5:3]),
    .trig_read(engine_read), .trig_index(engine_index), .trig_data(geometry_data),
    .directions_sent, .directions_ready, .direction_index, .direction_word,
    .receive_index, .receive_word,
    .gate_pending, .gate_taken(pair_start),
    .gate_g0, .gate_g1, .gate_g2, .cross_l0, .cross_step
  );

  // RECEIVE AND TRANSMIT SETUP
  logic [3:0]                    stream_pairs;
  logic                          transmit_setup_valid;
  logic signed [47:0]            transmit_q0, transmit_dq0;
  logic                          transmit_done;
  logic [107:0]                  transmit_word;
  logic                          word_valid, word_ready;
  logic [107:0]                  word;

  assign stream_pairs = {emission_lines[5:3], 1'b0};

  walker_setup u_walker_setup (
    .clk, .rst_n,
    .start(engine_start), .r0(emission_r0), .dr(emission_dr), .pairs(stream_pairs),
    .ddq(emission_ddq),
    .centre_write, .centre_index, .centre_data(geometry_data),
    .directions_ready(directions_valid ? directions_ready : 4'd0),
    .directions_read(receive_read), .direction_index(receive_index),
    .direction_word(receive_word),
    .transmit_valid(transmit_setup_valid), .transmit_q0, .transmit_dq0,
    .transmit_done, .transmit_word,
    .word_valid, .word_ready, .word
  );

  // SETUP STREAMS
  // Per pair: eight segments to each delay generator in turn, then the
  // walker words, line by line and channels in turn. Walker words pass
  // through a register, because the bus reaches every delay generator.
  logic                          streaming;
  logic                          in_walkers;
  logic [3:0]                    stream_pair;
  logic [2:0]                    stream_pair_in_plane;
  logic                          stream_plane;
  logic [7:0]                    segment_count;       // {channel, segment} of the next read
  logic                          segment_valid;
  logic [3:0]                    segment_channel;
  logic                          segment_take;
  logic [6:0]                    word_count;          // {line, channel} on the bus
  logic [7:0]                    fetch_count;         // words of the pair fetched
  logic                          bus_valid;
  logic [107:0]                  bus_word;
  logic                          bus_take;

  assign segment_take = segment_valid && setup_ready[segment_channel];
  assign segment_read = streaming && !in_walkers && !segment_count[7]
                        && (!segment_valid || segment_take);
  assign segment_index = {stream_plane, segment_count[6:0]};
  assign bus_take = in_walkers && bus_valid && setup_ready[word_count[3:0]];
  assign word_ready = in_walkers && !fetch_count[7] && (!bus_valid || bus_take);

  always_comb begin
    setup_valid = '0;
    if (!in_walkers) begin
      if (segment_valid) setup_valid[segment_channel] = 1'b1;
    end else if (bus_valid) begin
      setup_valid[word_count[3:0]] = 1'b1;
    end
  end

  assign setup_data = in_walkers ? bus_word
                                 : {64'd0, segment_length, segment_slope, segment_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      in_walkers <= 1'b0;
      segment_valid <= 1'b0;
      bus_valid <= 1'b0;
    end else if (begin_emission) begin
      streaming <= 1'b1;
      in_walkers <= 1'b0;
      stream_pair <= '0;
      stream_pair_in_plane <= '0;
      stream_plane <= 1'b0;
      segment_count <= '0;
      segment_valid <= 1'b0;
      word_count <= '0;
      fetch_count <= '0;
      bus_valid <= 1'b0;
    end else if (streaming) begin
      if (!in_walkers) begin
        if (segment_read) begin
          segment_count <= segment_count + 8'd1;
          segment_valid <= 1'b1;
          segment_channel <= segment_count[6:3];
        end else if (segment_take) begin
          segment_valid <= 1'b0;
          if (segment_count[7]) in_walkers <= 1'b1;
        end
      end else begin
        if (word_valid && word_ready) begin
          bus_word <= word;
          bus_valid <= 1'b1;
          fetch_count <= fetch_count + 8'd1;
        end else if (bus_take) begin
          bus_valid <= 1'b0;
        end
        if (bus_take) begin
          word_count <= word_count + 7'd1;
          if (word_count == 7'd127) begin
            in_walkers <= 1'b0;
            segment_count <= '0;
            fetch_count <= '0;
            stream_pair <= stream_pair + 4'd1;
            if (stream_pair + 4'd1 == stream_pairs) streaming <= 1'b0;
            if (stream_pair_in_plane + 3'd1 == emission_lines[5:3]) begin
              stream_pair_in_plane <= '0;
              stream_plane <= 1'b1;
            end else begin
              stream_pair_in_plane <= stream_pair_in_plane + 3'd1;
            end
          end
        end
      end
    end
  end

  // TRANSMIT LINE SETUP
  // Line 0 of pair k starts once the walker has taken pair k - 1, so the
  // results never overwrite a pair that waits in the store.
  logic [3:0]                    transmit_pair;
  logic [2:0]                    transmit_line;
  logic [3:0]                    transmit_taken;      // pairs the walker has taken
  logic [3:0]                    transmit_written;    // pairs complete in the store
  logic [2:0]                    result_index;
  logic                          own_valid, own_ready;
  logic                          pair_taken;

  assign direction_index = {transmit_pair[0], transmit_line};
  assign own_valid = directions_valid && transmit_pair < directions_ready
                     && transmit_pair != stream_pairs
                     && (transmit_line != 3'd0 || transmit_pair <= transmit_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission) begin
      transmit_pair <= '0;
      transmit_line <= '0;
      transmit_read <= '0;
      transmit_taken <= '0;
      transmit_written <= '0;
      result_index <= '0;
    end else begin
      if (own_valid && own_ready) begin
        transmit_line <= transmit_line + 3'd1;
        if (transmit_line == 3'd7) begin
          transmit_pair <= transmit_pair + 4'd1;
          transmit_read <= transmit_pair + 4'd1;
        end
      end
      if (transmit_done) result_index <= result_index + 3'd1;
      if (transmit_done && result_index == 3'd7) transmit_written <= transmit_written + 4'd1;
      if (pair_taken) transmit_taken <= transmit_taken + 4'd1;
    end
  end

  line_setup u_line_setup (
    .clk, .rst_n, .r0(emission_r0), .dr(emission_dr),
    .target_x(source_x), .target_y(source_y), .target_z(source_z),
    .direction_valid(own_valid), .direction_ready(own_ready),
    .direction_first(transmit_line == 3'd0),
    .u_x(direction_word[17:0]), .u_y(direction_word[35:18]), .u_z(direction_word[53:36]),
    .result_valid(transmit_setup_valid), .result_q0(transmit_q0), .result_dq0(transmit_dq0)
  );

  // TRANSMIT STORE
  logic [107:0]                  transmit_store [8];
  logic [2:0]                    load_index;
  logic [17:0]                   load_d0, load_d1;
  logic [35:0]                   load_q0, load_dq0;

  always_ff @(posedge clk)
    if (transmit_done) transmit_store[result_index] <= transmit_word;

  assign {load_d1, load_d0, load_dq0, load_q0} = transmit_store[load_index];

  // TRANSMIT WALKERS
  logic                          walker_hold;
  logic                          emit, emit_context;
  logic [NUM_LANES-1:0][17:0]    emit_d;
  logic                          push;

  assign push = emit && &tx_ready;
  assign walker_hold = emit && !(&tx_ready);

  delay_walker #(.WINDOW(4)) u_walker (
    .clk, .rst_n, .hold(walker_hold), .depths(emission_depths), .ddq(emission_ddq),
    .pair_ready(transmit_written != transmit_taken && gate_pending), .pair_taken, .load_index,
    .load_d0, .load_d1, .load_q0, .load_dq0,
    .pair_start, .emit, .emit_context, .emit_d, .extra_slot()
  );

  // GATE AND CROSSING FORMS
  // Contexts alternate A, B, A, B, so each lane keeps the state of the context
  // that emits next in the head registers and the other one behind them. The
  // second differences stay put and are picked by the emitting context.
  logic [NUM_LANES-1:0][47:0]    head_g, back_g;       // G, 2^-12
  logic [NUM_LANES-1:0][41:0]    head_dg, back_dg;
  logic [NUM_LANES-1:0][41:0]    head_l, back_l;       // L, 2^-24
  logic [NUM_LANES-1:0][35:0]    g2_a, g2_b;
  logic [NUM_LANES-1:0][33:0]    step_a, step_b;
  logic [NUM_LANES-1:0][DIST_BITS-1:0] lane_time;
  logic [NUM_LANES-1:0]          lane_gate;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic signed [35:0] g2;
    logic signed [33:0] step;

    assign g2 = emit_context ? g2_b[lane] : g2_a[lane];
    assign step = emit_context ? step_b[lane] : step_a[lane];

    always_ff @(posedge clk)
      if (pair_start) begin
        g2_a[lane] <= gate_g2[lane];
        g2_b[lane] <= gate_g2[NUM_LANES + lane];
        step_a[lane] <= cross_step[lane];
        step_b[lane] <= cross_step[NUM_LANES + lane];
      end

    always_ff @(posedge clk) begin
      if (pair_start) begin
        head_g[lane] <= 48'($signed(gate_g0[lane]));
        head_dg[lane] <= 42'($signed(gate_g1[lane]));
        head_l[lane] <= cross_l0[lane];
        back_g[lane] <= 48'($signed(gate_g0[NUM_LANES + lane]));
        back_dg[lane] <= 42'($signed(gate_g1[NUM_LANES + lane]));
        back_l[lane] <= cross_l0[NUM_LANES + lane];
      end else if (push) begin
        head_g[lane] <= back_g[lane];
        head_dg[lane] <= back_dg[lane];
        head_l[lane] <= back_l[lane];
        back_g[lane] <= head_g[lane] + 48'($signed(head_dg[lane]));
        back_dg[lane] <= head_dg[lane] + 42'(g2);
        back_l[lane] <= head_l[lane] + 42'(step);
      end
    end

    // t_tx = |v - o| + sigma D - t_start, or D - |v - o| - t_start, with the
    // output digit 2 D + 1 rounding it up
    logic negative;
    logic signed [20:0] distance;

    assign negative = !behind && head_l[lane][41];
    assign distance = negative ? -21'(emit_d[lane]) : 21'(emit_d[lane]);
    assign lane_time[lane] = DIST_BITS'(time_offset + distance + 21'(!negative));
    assign lane_gate[lane] = head_g[lane][47] || head_g[lane] == '0;
  end

  // QUAD TAGS
  logic [8:0]                    quad_depth;
  logic [2:0]                    quad_pair_in_plane;
  logic                          quad_plane;
  logic                          last_depth, last_pair_in_plane;

  assign last_depth = quad_depth + 9'd1 == emission_depths;
  assign last_pair_in_plane = quad_pair_in_plane + 3'd1 == emission_lines[5:3];
  assign last_push = push && emit_context && last_depth && last_pair_in_plane && quad_plane;
  assign tx_valid = push;
  assign tx_quad = {quad_plane, quad_pair_in_plane, emit_context, quad_depth, lane_gate, lane_time};

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission) begin
      quad_depth <= '0;
      quad_pair_in_plane <= '0;
      quad_plane <= 1'b0;
    end else if (push && emit_context) begin
      quad_depth <= last_depth ? 9'd0 : quad_depth + 9'd1;
      if (last_depth) begin
        if (last_pair_in_plane) begin
          quad_pair_in_plane <= '0;
          quad_plane <= !quad_plane;
        end else begin
          quad_pair_in_plane <= quad_pair_in_plane + 3'd1;
        end
      end
    end
  end

endmodule
