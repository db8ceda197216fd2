// Delay walker on the walker clock: two rings of four walkers with a square root each, for a delay generator or the scheduler.
module root_walker
  import slice_pkg::*;
(
  // CORE SIDE
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,                // head quad not taken in this clock
  input  logic [8:0]                  depths,              // 1 to 384
  input  logic [24:0]                 ddq,                 // 2 dr^2, 2^-16
  input  logic                        pair_ready,          // eight walker words stored
  output logic                        pair_taken,
  output logic                        pair_start,
  output logic                        emit,
  output logic                        emit_context,        // 0 A, 1 B
  output logic [NUM_LANES-1:0][17:0]  emit_d,
  output logic                        walker_empty,        // a pair is in progress, no quad ready

  // WALKER SIDE
  input  logic                        clk_walker,
  input  logic                        rst_walker_n,
  output logic [2:0]                  load_index,          // {context, lane}
  input  logic [40:0]                 load_q0,             // 2^-16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [40:0]                 load_dq0             // bits 33:0 used
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int Q_BITS = 41;                              // signed, 2^-16
  localparam int DQ_BITS = 34;                             // signed, 2^-16
  localparam int D_BITS = 18;

  typedef struct packed {
    logic                              first;              // A_0 of a pair
    logic                              context_b;          // 0 A, 1 B
    logic [NUM_LANES-1:0][D_BITS-1:0]  d;
  } root_entry_t;

  // ==========================================================================
  // PAIR HANDSHAKE
  // ==========================================================================
  // Each side toggles its own flag. The store and the emission constants stay
  // unchanged from the request until the core sees the acknowledge, so the
  // walker side reads them as held data.
  logic request, request_seen;
  logic acknowledge, acknowledge_seen, acknowledge_last;
  logic ready_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_last       <= 1'b0;
      request          <= 1'b0;
      acknowledge_last <= 1'b0;
    end else begin
      ready_last       <= pair_ready;
      acknowledge_last <= acknowledge_seen;
      if (pair_ready && !ready_last) request <= !request;
    end

  assign pair_taken = acknowledge_seen != acknowledge_last;

  cdc_sync request_sync (
    .clk   (clk_walker),
    .rst_n (rst_walker_n),
    .d     (request),
    .q     (request_seen)
  );

  cdc_sync acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ==========================================================================
  // WALKER SIDE
  // ==========================================================================
  // Every register here stops while the root FIFO is full or closed, so a
  // root is never dropped or written twice. Only the synchronizers run free.
  logic                              enable;
  logic                              fifo_full;

  assign enable = !fifo_full;

  // REVOLUTIONS
  // A revolution visits the four positions {context, lane[0]} once. Ring 0
  // loads a pair (depth 0), walks one depth, or is idle, and ring 1 does in
  // each revolution what ring 0 did in the one before. The kind of the next
  // revolution is decided in the last clock of the current one.
  logic [1:0]                        position;
  logic [1:0]                        loading, walking;    // per ring
  logic [8:0]                        depth;               // ring 0
  logic [8:0]                        pair_depths;
  logic [24:0]                       pair_ddq;
  logic                              more_depths;

  assign more_depths = (loading[0] || walking[0]) && depth + 9'd1 != pair_depths;
  assign load_index = {position[1], loading[1], position[0]};

  // The acknowledge toggles in the last clock of ring 1's load revolution, so
  // a request seen while either ring loads is still the pair being loaded.
  always_ff @(posedge clk_walker or negedge rst_walker_n)
    if (!rst_walker_n) begin
      position    <= '0;
      loading     <= '0;
      walking     <= '0;
      depth       <= '0;
      acknowledge <= 1'b0;
    end else if (enable) begin
      position <= position + 2'd1;
      if (position == 2'd3) begin
        if (loading[1]) acknowledge <= !acknowledge;
        loading <= {loading[0], !more_depths && loading == '0 && request_seen != acknowledge};
        walking <= {walking[0], more_depths};
        depth   <= more_depths ? depth + 9'd1 : '0;
      end
    end

  // Ring 1 takes ddQ one revolution later than ring 0, and the copy for the
  // next pair lands in ring 1's last revolution, where the new dQ is dropped.
  always_ff @(posedge clk_walker)
    if (enable && loading[0] && position == 2'd0) begin
      pair_depths <= depths;
      pair_ddq    <= ddq;
    end

  // RINGS
  // Ring h walks lanes {h, position[0]}, and both rings load from the one
  // store. A position's Q and dQ come back to the head four clocks after they
  // left it.
  logic [1:0][D_BITS-1:0]            root;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                        root_valid;
  logic [1:0][2:0]                   root_tag;             // {first, position}
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar half = 0; half < 2; half++) begin : g_ring
    logic [3:0][Q_BITS-1:0]  q;                            // [0] oldest
    logic [3:0][DQ_BITS-1:0] dq;
    logic [Q_BITS-1:0]       q_next;
    logic [DQ_BITS-1:0]      dq_next;
    logic [35:0]             radicand;

    assign q_next  = loading[half] ? load_q0 : q[0] + Q_BITS'($signed(dq[0]));
    assign dq_next = loading[half] ? load_dq0[DQ_BITS-1:0] : dq[0] + DQ_BITS'(pair_ddq);

    always_ff @(posedge clk_walker)
      if (enable) begin
        q  <= {q_next, q[3:1]};
        dq <= {dq_next, dq[3:1]};
      end

    // floor(Q / 16), and 0 where Q is negative
    assign radicand = q_next[Q_BITS-1] ? '0 : q_next[Q_BITS-2:4];

    root_unit #(.TAG_BITS(3)) root_pipeline (
      .clk       (clk_walker),
      .rst_n     (rst_walker_n),
      .enable    (enable),
      .in_valid  (loading[half] || walking[half]),
      .in_value  (radicand),
      .in_tag    ({loading[half] && position == 2'd1, position}),
      .out_valid (root_valid[half]),
      .out_root  (root[half]),
      .out_tag   (root_tag[half])
    );
  end

  // QUADS
  // Ring 0's roots wait one revolution for ring 1's, whose valid and tag mark
  // the quad. The even position's roots wait for the odd one's, which
  // completes the quad.
  logic [3:0][D_BITS-1:0]            ring0_delay;         // [0] oldest
  logic [1:0][D_BITS-1:0]            root_even;
  logic                              fifo_write;
  root_entry_t                       fifo_entry;

  always_ff @(posedge clk_walker)
    if (enable) ring0_delay <= {root[0], ring0_delay[3:1]};

  always_ff @(posedge clk_walker)
    if (enable && root_valid[1] && !root_tag[1][0]) root_even <= {root[1], ring0_delay[0]};

  assign fifo_write = root_valid[1] && root_tag[1][0];
  assign fifo_entry = {root_tag[1][2], root_tag[1][1], root[1], root_even[1], ring0_delay[0],
                       root_even[0]};

  // ==========================================================================
  // ROOT FIFO
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  logic                              fifo_write_active, fifo_read_active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              fifo_empty, fifo_read;
  root_entry_t                       head;

  // Block RAM holds the FIFO on the FPGA, which is short of logic cells
  // and has block RAMs to spare.
  cdc_fifo #(
    .WIDTH      ($bits(root_entry_t)),
    .DEPTH_LOG2 (3),
    .READ_LEADS (1'b1),
    .BLOCK      (1'b1)
  ) root_fifo (
    .wr_clk    (clk_walker),
    .wr_rst_n  (rst_walker_n),
    .wr_en     (fifo_write),
    .wr_data   (fifo_entry),
    .wr_full   (fifo_full),
    .wr_active (fifo_write_active),
    .rd_clk    (clk),
    .rd_rst_n  (rst_n),
    .rd_en     (fifo_read),
    .rd_data   (head),
    .rd_empty  (fifo_empty),
    .rd_active (fifo_read_active),
    .flush     (1'b0)
  );

  // ==========================================================================
  // CORE SIDE
  // ==========================================================================
  // A pair's first quad is announced with pair_start and held back for two
  // clocks, because the apodization needs them to load its first segment.
  logic                              announced, start_wait;
  logic                              head_first;

  assign head_first   = !fifo_empty && head.first;
  assign pair_start   = head_first && !announced;
  assign emit         = !fifo_empty && (!head.first || (announced && !start_wait));
  assign emit_context = head.context_b;
  assign emit_d       = head.d;
  assign fifo_read    = emit && !hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      announced  <= 1'b0;
      start_wait <= 1'b0;
    end else begin
      start_wait <= pair_start;
      if (pair_start)                   announced <= 1'b1;
      else if (fifo_read && head.first) announced <= 1'b0;
    end

  // PAIRS IN PROGRESS
  // From pair_taken to the pair's last quad. A pair is taken only after the
  // previous one was walked, so the FIFO and the pipelines hold quads of at
  // most ten pairs, and four bits are enough.
  logic [3:0]                        open_pairs;
  logic [8:0]                        emit_depth;
  logic                              pair_done;

  assign pair_done    = fifo_read && head.context_b && emit_depth + 9'd1 == depths;
  assign walker_empty = fifo_empty && open_pairs != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_pairs <= '0;
      emit_depth <= '0;
    end else begin
      open_pairs <= open_pairs + 4'(pair_taken) - 4'(pair_done);
      if (fifo_read && head.context_b) emit_depth <= pair_done ? '0 : emit_depth + 9'd1;
    end

endmodule
