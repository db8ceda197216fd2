// Receive delay generator of one subaperture channel.
module delay_gen
  import slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // EMISSION CONSTANTS
  input  logic [24:0]                ddq,             // 2 dr^2, 2^-16
  input  logic [12:0]                record_length,   // 2 to 4096
  input  logic [8:0]                 depths,          // 1 to 384

  // SETUP, 8 SEGMENTS THEN 8 WALKER WORDS PER LINE-GROUP PAIR
  input  logic                       setup_valid,
  output logic                       setup_ready,
  input  logic [107:0]               setup_data,

  // TRANSMIT
  input  logic                       tx_valid,
  output logic                       tx_ready,
  input  tx_quad_t                   tx_quad,

  // RECEIVE
  output logic                       rx_valid,
  input  logic                       rx_ready,
  output rx_quad_t                   rx_quad,

  output logic                       extra_slot       // walker in a retry slot
);

  localparam int D_BITS = 18;                         // U12.6
  localparam int Q_BITS = 36;                         // 2^-16, modulo 2^36
  localparam int QUADS  = 8;

  // SETUP ROUTING
  // The words of a pair come in a fixed order, so the next word's kind is
  // known and the ready does not depend on the data.
  logic [3:0]                        setup_count;
  logic                              segment_ready;
  logic                              pending;         // eight walker words wait
  logic                              setup_take;
  logic                              pair_taken;

  assign setup_ready = setup_count[3] ? !pending : segment_ready;
  assign setup_take = setup_valid && setup_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_count <= '0;
      pending <= 1'b0;
    end else begin
      if (setup_take) setup_count <= setup_count + 4'd1;
      if (setup_take && setup_count == 4'd15) pending <= 1'b1;
      else if (pair_taken) pending <= 1'b0;
    end
  end

  // WALKER WORD STORE
  // Written only while no pair is pending, and the walker reads it only while
  // one is, so a read never meets a write.
  logic [2*D_BITS+2*Q_BITS-1:0]      store [8];
  logic [2:0]                        load_index;
  logic [D_BITS-1:0]                 load_d0, load_d1;
  logic [Q_BITS-1:0]                 load_q0, load_dq0;

  always_ff @(posedge clk)
    if (setup_take && setup_count[3]) store[setup_count[2:0]] <= setup_data;

  assign {load_d1, load_d0, load_dq0, load_q0} = store[load_index];

  // APODIZATION
  logic                              pair_start;
  logic                              emit, emit_context;
  logic [WEIGHT_BITS-1:0]            weight;
  logic                              hold;

  apod_gen u_apod_gen (
    .clk, .rst_n,
    .segment_valid(setup_valid && !setup_count[3]),
    .segment_ready,
    .segment_start(setup_data[16:0]),
    .segment_slope(setup_data[34:17]),
    .segment_length(setup_data[43:35]),
    .pair_start,
    .advance(emit && emit_context && !hold),
    .weight
  );

  // WALKER
  logic [NUM_LANES-1:0][D_BITS-1:0]  emit_d;

  delay_walker #(.WINDOW(2)) u_walker (
    .clk, .rst_n, .hold, .depths, .ddq,
    .pair_ready(pending), .pair_taken, .load_index,
    .load_d0, .load_d1, .load_q0, .load_dq0,
    .pair_start, .emit, .emit_context, .emit_d, .extra_slot
  );

  // TRANSMIT FIFO
  tx_quad_t                          tx_fifo [QUADS];
  logic [2:0]                        tx_write, tx_read;
  logic [3:0]                        tx_count;
  logic                              tx_full;
  logic                              tx_push, tx_pop;
  tx_quad_t                          tx_head;

  assign tx_ready = !tx_full;
  assign tx_push = tx_valid && !tx_full;
  assign tx_head = tx_fifo[tx_read];

  always_ff @(posedge clk)
    if (tx_push) tx_fifo[tx_write] <= tx_quad;

  // Full flags are registered from the count at the start of the clock, so
  // they are set one entry below capacity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_write <= '0;
      tx_read <= '0;
      tx_count <= '0;
      tx_full <= 1'b1;
    end else begin
      tx_write <= tx_write + 3'(tx_push);
      tx_read <= tx_read + 3'(tx_pop);
      tx_count <= tx_count + 4'(tx_push) - 4'(tx_pop);
      tx_full <= tx_count >= 4'(QUADS - 1);
    end
  end

  // QUAD ASSEMBLY
  localparam int TAU_BITS = DIST_BITS + 2;

  rx_quad_t                          assembled;
  logic [12:0]                       last_index;      // L - 2
  lane_delay_t [NUM_LANES-1:0]       lanes;

  assign last_index = record_length - 13'd2;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_assembly
    logic signed [TAU_BITS-1:0] tau;
    logic signed [TAU_BITS-FRAC_BITS-1:0] k;

    assign tau = TAU_BITS'($signed(tx_head.t_tx[lane])) + TAU_BITS'(emit_d[lane]);
    assign k = tau[TAU_BITS-1:FRAC_BITS];
    assign lanes[lane] = {tx_head.gate[lane] && !k[$high(k)] && k <= $signed({3'b0, last_index}),
                          INDEX_BITS'(k), tau[FRAC_BITS-1:0]};
  end

  assign assembled = {tx_head.tag, weight, tx_head.gate, lanes};

  // EMISSION AND HOLD
  // The walker stops on the receive buffer's full flag, and at a quad
  // position without a transmit quad.
  rx_quad_t                          rx_fifo [QUADS];
  logic [2:0]                        rx_write, rx_read;
  logic [3:0]                        rx_count;
  logic                              rx_full;
  logic                              rx_push, rx_pop;

  assign hold = rx_full || (emit && tx_count == 4'd0);
  assign rx_push = emit && !hold;
  assign tx_pop = rx_push;
  assign rx_valid = rx_count != 4'd0;
  assign rx_pop = rx_valid && rx_ready;
  assign rx_quad = rx_fifo[rx_read];

  always_ff @(posedge clk)
    if (rx_push) rx_fifo[rx_write] <= assembled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_write <= '0;
      rx_read <= '0;
      rx_count <= '0;
      rx_full <= 1'b0;
    end else begin
      rx_write <= rx_write + 3'(rx_push);
      rx_read <= rx_read + 3'(rx_pop);
      rx_count <= rx_count + 4'(rx_push) - 4'(rx_pop);
      rx_full <= rx_count >= 4'(QUADS - 1);
    end
  end

endmodule
