// Receive delay generator of one subaperture channel.
module delay_gen
  import slice_pkg::*;
(
  input  logic                       clk,
  // The unit resets its own flops synchronously, and the walker and its
  // crossings asynchronously, from the same synchronized core reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                       clk_walker,      // at least twice clk for one quad per clock
  input  logic                       rst_walker_n,    // rst_n synchronized to clk_walker

  // EMISSION CONSTANTS
  input  logic [24:0]                ddq,             // 2 dr^2, 2^-16
  input  logic [12:0]                record_length,   // 2 to 4096
  input  logic [8:0]                 depths,          // 1 to 384

  // SETUP, 8 SEGMENTS THEN 8 WALKER WORDS PER LINE-GROUP PAIR
  input  logic                       setup_valid,
  output logic                       setup_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [107:0]               setup_data,      // walker words {26'b0, dQ0, Q0}
  /* verilator lint_on UNUSEDSIGNAL */

  // TRANSMIT
  input  logic                       tx_valid,
  output logic                       tx_ready,
  input  tx_quad_t                   tx_quad,

  // RECEIVE
  output logic                       rx_valid,
  input  logic                       rx_ready,
  output rx_quad_t                   rx_quad,

  output logic                       walker_empty     // a pair is walked but no quad is ready
);

  localparam int D_BITS = 18;                         // U12.6
  localparam int Q_BITS = 41;                         // signed, 2^-16
  localparam int TX_QUADS = 16;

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
  // Eight words at address {context, lane}. The store is written only while
  // no pair is pending and read on the walker clock only while one is, so a
  // read never meets a write.
  logic [2:0]                        load_index;
  logic [Q_BITS-1:0]                 load_q0, load_dq0;
  logic [2*Q_BITS-1:0]               walker_words [8];

  always_ff @(posedge clk)
    if (setup_take && setup_count[3]) walker_words[setup_count[2:0]] <= setup_data[2*Q_BITS-1:0];

  assign {load_dq0, load_q0} = walker_words[load_index];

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

  root_walker u_walker (
    .clk, .rst_n, .hold, .depths, .ddq,
    .pair_ready(pending), .pair_taken,
    .pair_start, .emit, .emit_context, .emit_d, .walker_empty,
    .clk_walker, .rst_walker_n, .load_index, .load_q0, .load_dq0
  );

  // TRANSMIT FIFO
  // Sixteen entries take the same distributed RAM as eight, and let the
  // scheduler run further ahead of a channel that bank conflicts hold back.
  tx_quad_t                          tx_fifo [TX_QUADS];
  logic [3:0]                        tx_write, tx_read;
  logic [4:0]                        tx_count;
  logic                              tx_full;
  logic                              tx_push, tx_pop;
  tx_quad_t                          tx_head;

  assign tx_ready = !tx_full;
  assign tx_push = tx_valid && !tx_full;
  assign tx_head = tx_fifo[tx_read];

  always_ff @(posedge clk)
    if (tx_push) tx_fifo[tx_write] <= tx_quad;

  // The full flag is registered from the count at the start of the clock, so
  // it is set one entry below capacity.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_write <= '0;
      tx_read <= '0;
      tx_count <= '0;
      tx_full <= 1'b1;
    end else begin
      tx_write <= tx_write + 4'(tx_push);
      tx_read <= tx_read + 4'(tx_pop);
      tx_count <= tx_count + 5'(tx_push) - 5'(tx_pop);
      tx_full <= tx_count >= 5'(TX_QUADS - 1);
    end
  end

  // QUAD ASSEMBLY
  // The sum is kept modulo 2^20. With t_tx signed and D below 2^18, bit 19
  // is clear exactly when 0 <= k < 8192.
  localparam int TAU_BITS = DIST_BITS;

  logic [12:0]                       last_index;      // L - 2
  lane_delay_t [NUM_LANES-1:0]       lanes;

  assign last_index = record_length - 13'd2;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_assembly
    logic [TAU_BITS-1:0] tau;

    assign tau = TAU_BITS'(tx_head.t_tx[lane]) + TAU_BITS'(emit_d[lane]);
    assign lanes[lane] = {tx_head.gate[lane] && !tau[19] && last_index >= tau[18:6],
                          tau[19:6], tau[5:0]};
  end

  // HANDOFF TO THE GATHER
  // The quad is assembled from the two FIFO heads in the clock it is taken.
  // The take pops both heads and, after a B quad, steps the apodization.
  assign rx_valid = emit && tx_count != 5'd0;
  assign tx_pop = rx_valid && rx_ready;
  assign hold = !tx_pop;
  assign rx_quad = {tx_head.tag, weight, tx_head.gate, lanes};

endmodule
