// Plane scheduler: presets, line-group sequencing, setup streams and the transmit stream of every emission.
module plane_sched
  import slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clk_walker,    // transmit walker
  input  logic                                  rst_walker_n,  // rst_n synchronized to clk_walker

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

  // Transmit time constant: -|v - o| - t_start + 1 behind, |v - o| - t_start + 1 in front
  logic                          behind;
  logic [DIST_BITS-1:0]          time_base;

  always_ff @(posedge clk)
    if (engine_start) begin
      behind <= source_z <= 18'sd0;
      time_base <= DIST_BITS'((source_z <= 18'sd0 ? -21'(source_offset) : 21'(source_offset))
                              - 21'(emission_t_start) + 21'sd1);
    end

  // GEOMETRY ENGINE
  // The receive setup reads the directions on a port of its own, and the
  // transmit line setup takes each line from the engine as the engine works
  // on it. A slot is free again once the receive setup has read its pair.
  logic [3:0]                    directions_ready;
  logic [3:0]                    receive_index;
  logic [35:0]                   receive_word;
  logic [3:0]                    receive_read;
  logic                          line_valid, line_taken, line_first;
  logic [53:0]                   line_direction;
  logic                          transmit_free;
  logic                          directions_valid;   // directions_ready belongs to this emission
  logic                          gate_pending;
  logic                          pair_start;
  logic [7:0][45:0]              gate_g0;
  logic [7:0][40:0]              gate_g1;
  logic [7:0][35:0]              gate_g2;
  logic [7:0][10:0]              crossing;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission) directions_valid <= 1'b0;
    else if (engine_start)        directions_valid <= 1'b1;
  end

  sched_engine u_engine (
    .clk, .rst_n,
    .start(engine_start), .r0(emission_r0), .dr(emission_dr), .tan2(emission_tan2),
    .source_x, .source_y, .source_z, .pairs_per_plane(emission_lines[5:3]),
    .trig_read(engine_read), .trig_index(engine_index), .trig_data(geometry_data),
    .directions_sent(receive_read), .directions_ready, .receive_index, .receive_word,
    .line_valid, .line_taken, .line_first, .line_direction,
    .gate_pending, .gate_taken(pair_start), .transmit_free,
    .gate_g0, .gate_g1, .gate_g2, .crossing
  );

  // RECEIVE SETUP
  logic [3:0]                    stream_pairs;
  logic [39:0]                   dq_step;
  logic                          word_valid, word_ready;
  logic [107:0]                  word;

  assign stream_pairs = {emission_lines[5:3], 1'b0};

  walker_setup u_walker_setup (
    .clk, .rst_n,
    .start(engine_start), .r0(emission_r0), .dr(emission_dr), .pairs(stream_pairs),
    .ddq(emission_ddq), .dq_step,
    .centre_write, .centre_index, .centre_data(geometry_data),
    .directions_ready(directions_valid ? directions_ready : 4'd0),
    .directions_read(receive_read), .direction_index(receive_index),
    .direction_word(receive_word),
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

  // bus_word is cleared outside the walker words, so only the segment bits
  // need a multiplexer.
  logic [43:0]                   segment_word;

  assign segment_word = {segment_length, segment_slope, segment_start};
  assign setup_data = {bus_word[107:44], in_walkers ? bus_word[43:0] : segment_word};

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

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission || (bus_take && word_count == 7'd127)) bus_word <= '0;
    else if (word_valid && word_ready)                                  bus_word <= word;
  end

  // TRANSMIT LINE SETUP
  // The engine starts the lines of pair k once the walker has taken pair
  // k - 1 from the store, so the results never overwrite a pair that the
  // walker clock may still read.
  logic [3:0]                    transmit_taken;      // pairs the walker has taken
  logic [3:0]                    transmit_written;    // pairs complete in the store
  logic [2:0]                    result_index;        // {context, lane}
  logic                          own_ready;
  logic                          transmit_setup_valid;
  logic signed [40:0]            transmit_q0, transmit_dq0;
  logic                          pair_taken;

  assign transmit_free = transmit_written == transmit_taken;
  assign line_taken = line_valid && own_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || begin_emission) begin
      transmit_taken <= '0;
      transmit_written <= '0;
      result_index <= '0;
    end else begin
      if (transmit_setup_valid) result_index <= result_index + 3'd1;
      if (transmit_setup_valid && result_index == 3'd7) transmit_written <= transmit_written + 4'd1;
      if (pair_taken) transmit_taken <= transmit_taken + 4'd1;
    end
  end

  line_setup u_line_setup (
    .clk, .rst_n, .r0(emission_r0), .dr(emission_dr), .dq_step,
    .target_x(source_x), .target_y(source_y), .target_z(source_z),
    .direction_valid(line_valid), .direction_ready(own_ready), .direction_first(line_first),
    .u_x(line_direction[17:0]), .u_y(line_direction[35:18]), .u_z(line_direction[53:36]),
    .result_valid(transmit_setup_valid), .result_q0(transmit_q0), .result_dq0(transmit_dq0)
  );

  // TRANSMIT STORE
  // Eight words at {context, lane}. The walker clock reads it only between its
  // pair request and acknowledge.
  logic [2:0]                    load_index;
  logic [40:0]                   load_q0, load_dq0;
  logic [81:0]                   transmit_words [8];

  always_ff @(posedge clk)
    if (transmit_setup_valid) transmit_words[result_index] <= {transmit_dq0, transmit_q0};

  assign {load_dq0, load_q0} = transmit_words[load_index];

  // PAIR REQUEST
  // The walker requests a pair on a rising pair_ready, and gate_pending can
  // fall at the pair start before pair_taken comes back. The level is
  // therefore held from the clock in which the store and the gate forms are
  // complete until pair_taken.
  logic                          transmit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pair_taken)                                     transmit_ready <= 1'b0;
    else if (transmit_written != transmit_taken && gate_pending)  transmit_ready <= 1'b1;
  end

  // TRANSMIT WALKER
  logic                          walker_hold;
  logic                          emit, emit_context;
  logic [NUM_LANES-1:0][17:0]    emit_d;
  logic                          push;

  assign push = emit && &tx_ready;
  assign walker_hold = emit && !(&tx_ready);

  root_walker u_walker (
    .clk, .rst_n, .hold(walker_hold), .depths(emission_depths), .ddq(emission_ddq),
    .pair_ready(transmit_ready), .pair_taken,
    .pair_start, .emit, .emit_context, .emit_d, .walker_empty(),
    .clk_walker, .rst_walker_n, .load_index, .load_q0, .load_dq0
  );

  // GATE FORMS
  // Contexts alternate A, B, A, B, so each lane keeps the state of the context
  // that emits next in the head registers and the other one behind them. The
  // second differences stay put and are picked by the emitting context.
  // The lanes step G - 1, so a depth is inside where it is negative. It is
  // stepped modulo 2^G_BITS. |h| <= 4 |p - v|^2 (T < 4) with every distance
  // below 4,096 lambda, so G stays below 2^38 in 2^-12 and its sign is exact.
  // G2 = 2 a' dr^2 with |a'| below 4 and dr at most 8 lambda stays below 2^22.
  localparam int G_BITS = 40;
  localparam int G2_BITS = 23;

  logic [NUM_LANES-1:0][G_BITS-1:0]    head_g, back_g;     // G - 1, 2^-12
  logic [NUM_LANES-1:0][G_BITS-1:0]    head_dg, back_dg;
  logic [NUM_LANES-1:0][G2_BITS-1:0]   g2_a, g2_b;
  logic [NUM_LANES-1:0][10:0]          crossing_a, crossing_b;
  logic [NUM_LANES-1:0][DIST_BITS-1:0] lane_time;
  logic [NUM_LANES-1:0]                lane_gate;
  logic [8:0]                          quad_depth;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic signed [G2_BITS-1:0] g2;

    assign g2 = emit_context ? g2_b[lane] : g2_a[lane];

    always_ff @(posedge clk)
      if (pair_start) begin
        g2_a[lane] <= G2_BITS'(gate_g2[lane]);
        g2_b[lane] <= G2_BITS'(gate_g2[NUM_LANES + lane]);
        crossing_a[lane] <= crossing[lane];
        crossing_b[lane] <= crossing[NUM_LANES + lane];
      end

    always_ff @(posedge clk) begin
      if (pair_start) begin
        head_g[lane] <= G_BITS'(gate_g0[lane]);
        head_dg[lane] <= G_BITS'(gate_g1[lane]);
        back_g[lane] <= G_BITS'(gate_g0[NUM_LANES + lane]);
        back_dg[lane] <= G_BITS'(gate_g1[NUM_LANES + lane]);
      end else if (push) begin
        head_g[lane] <= back_g[lane];
        head_dg[lane] <= back_dg[lane];
        back_g[lane] <= head_g[lane] + head_dg[lane];
        back_dg[lane] <= head_dg[lane] + G_BITS'(g2);
      end
    end

    // The source plane is crossed where L(i) changes sign: L < 0 at the depths
    // up to the last passing one, or past it for a falling L.
    logic [10:0] side;
    logic        negative;

    assign side = emit_context ? crossing_b[lane] : crossing_a[lane];
    assign negative = !behind && (side[10] ^ (side[9] && quad_depth <= side[8:0]));

    // t_tx = |v - o| + sigma D - t_start, or D - |v - o| - t_start, with the
    // output digit 2 D + 1 rounding it up. -D - 1 is ~D, so the +1 of the
    // digit sits in time_base.
    assign lane_time[lane] = time_base + ({DIST_BITS{negative}} ^ DIST_BITS'(emit_d[lane]));
    assign lane_gate[lane] = head_g[lane][G_BITS-1];
  end

  // QUAD TAGS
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
