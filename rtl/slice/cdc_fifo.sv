// Gray-pointer clock-crossing FIFO with a two-sided flush handshake.
module cdc_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9,
  parameter bit READ_LEADS = 1'b1,       // the read side runs the flush
  parameter bit BLOCK      = 1'b0        // FPGA storage in block RAM
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_active,

  // READ SIDE, first word fall-through
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_active,

  // FLUSH REQUEST, on the leading side's clock
  input  logic             flush
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  typedef logic [DEPTH_LOG2:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  // ROLES
  logic leader_clk, leader_rst_n, follower_clk, follower_rst_n;

  assign leader_clk     = READ_LEADS ? rd_clk   : wr_clk;
  assign leader_rst_n   = READ_LEADS ? rd_rst_n : wr_rst_n;
  assign follower_clk   = READ_LEADS ? wr_clk   : rd_clk;
  assign follower_rst_n = READ_LEADS ? wr_rst_n : rd_rst_n;

  // JOINT RESETS
  // The pointers and the flush handshake are reset only while both sides are
  // in reset. A reset of one side alone closes its port and leaves the
  // pointers, because the other side may still be transferring and must never
  // see a pointer jump. The flush then clears each side on its own clock.
  logic leader_joint_rst_n, follower_joint_rst_n;

  reset_sync leader_joint_reset (
    .clk       (leader_clk),
    .rst_in_n  (leader_rst_n || follower_rst_n),
    .rst_out_n (leader_joint_rst_n)
  );

  reset_sync follower_joint_reset (
    .clk       (follower_clk),
    .rst_in_n  (leader_rst_n || follower_rst_n),
    .rst_out_n (follower_joint_rst_n)
  );

  // LEADING SIDE
  // The four-phase handshake stays out of the leader's own reset, so an
  // acknowledge always answers the request that is up. A leader reset or a
  // flush closes the port at once and reaches the handshake through
  // leader_pending and a synchronizer. The acknowledge means that the
  // follower's port is closed and its pointers are at zero.
  typedef enum logic [1:0] {RUN, RAISE, LOWER} flush_state_t;

  flush_state_t flush_state, flush_next;
  logic         flush_request;
  logic         leader_active;
  logic         leader_clear;
  logic         leader_pending;
  logic         leader_pending_seen;
  logic         acknowledge;
  logic         acknowledge_seen;
  logic         pending;
  logic         pending_seen;
  logic         flush_wanted;

  cdc_sync acknowledge_sync (
    .clk   (leader_clk),
    .rst_n (leader_joint_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cdc_sync pending_sync (
    .clk   (leader_clk),
    .rst_n (leader_joint_rst_n),
    .d     (pending),
    .q     (pending_seen)
  );

  cdc_sync leader_pending_sync (
    .clk   (leader_clk),
    .rst_n (leader_joint_rst_n),
    .d     (leader_pending),
    .q     (leader_pending_seen)
  );

  assign flush_wanted = pending_seen || leader_pending_seen;
  assign leader_clear = flush_state == RAISE && acknowledge_seen;

  always_comb begin
    flush_next = flush_state;
    case (flush_state)
      RUN:
        if (flush_wanted) flush_next = RAISE;
      RAISE:
        if (acknowledge_seen) flush_next = LOWER;
      LOWER:
        if (!acknowledge_seen) begin
          if (flush_wanted) flush_next = RAISE;
          else              flush_next = RUN;
        end
      default:
        flush_next = RAISE;
    endcase
  end

  always_ff @(posedge leader_clk or negedge leader_joint_rst_n)
    if (!leader_joint_rst_n) begin
      flush_state   <= RAISE;
      flush_request <= 1'b1;
    end else begin
      flush_state   <= flush_next;
      flush_request <= flush_next == RAISE;
    end

  // The port opens only when the handshake leaves LOWER.
  logic leader_active_next;

  assign leader_active_next = flush_next == RUN && !flush && !leader_pending &&
                              (leader_active || flush_state == LOWER);

  always_ff @(posedge leader_clk or negedge leader_rst_n)
    if (!leader_rst_n) leader_active <= 1'b0;
    else               leader_active <= leader_active_next;

  always_ff @(posedge leader_clk or negedge leader_rst_n)
    if (!leader_rst_n)     leader_pending <= 1'b1;
    else if (flush)        leader_pending <= 1'b1;
    else if (leader_clear) leader_pending <= 1'b0;

  // FOLLOWING SIDE
  // The port closes on the follower's own clock, one clock before the
  // pointers are first cleared, and the acknowledge rises with that clear. A
  // follower reset sets pending, and the port opens again only after a hold.
  logic request_seen;
  logic follower_hold;                   // pointers held at zero
  logic follower_active;

  cdc_sync request_sync (
    .clk   (follower_clk),
    .rst_n (follower_joint_rst_n),
    .d     (flush_request),
    .q     (request_seen)
  );

  always_ff @(posedge follower_clk or negedge follower_joint_rst_n)
    if (!follower_joint_rst_n) begin
      follower_hold <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      follower_hold <= request_seen;
      acknowledge   <= follower_hold;
    end

  always_ff @(posedge follower_clk or negedge follower_rst_n)
    if (!follower_rst_n)    pending <= 1'b1;
    else if (follower_hold) pending <= 1'b0;

  logic follower_active_next;

  assign follower_active_next = !pending && !request_seen;

  always_ff @(posedge follower_clk or negedge follower_rst_n)
    if (!follower_rst_n) follower_active <= 1'b0;
    else                 follower_active <= follower_active_next;

  // PER-SIDE CONTROLS
  logic wr_pointer_rst_n, wr_clear;
  logic rd_pointer_rst_n, rd_clear;

  assign wr_pointer_rst_n = READ_LEADS ? follower_joint_rst_n : leader_joint_rst_n;
  assign wr_clear         = READ_LEADS ? follower_hold        : leader_clear;
  assign wr_active        = READ_LEADS ? follower_active      : leader_active;
  assign rd_pointer_rst_n = READ_LEADS ? leader_joint_rst_n   : follower_joint_rst_n;
  assign rd_clear         = READ_LEADS ? leader_clear         : follower_hold;
  assign rd_active        = READ_LEADS ? leader_active        : follower_active;

  // POINTER SYNCHRONIZERS
  // Both are written out, because each side clears its stages while it holds
  // (the leader while its port is closed, the follower while its pointers are
  // held), so a sample taken before the other side's clear never outlasts it.
  pointer_t write_pointer, write_gray, read_gray_sync;
  pointer_t read_pointer, read_gray, write_gray_sync;
  pointer_t leader_gray, leader_gray_sample, leader_gray_sync;
  pointer_t follower_gray, follower_gray_sample, follower_gray_sync;
  pointer_t [1:0] leader_gray_stage, follower_gray_stage;

  assign leader_gray   = READ_LEADS ? read_gray : write_gray;
  assign follower_gray = READ_LEADS ? write_gray : read_gray;

`ifdef SLICE_CDC_JITTER
  // Simulation only. As in cdc_sync, a changed bit is taken a clock late at random.
  pointer_t leader_gray_last, follower_gray_last;

  always_ff @(posedge follower_clk) leader_gray_last <= leader_gray;
  always_ff @(posedge leader_clk)   follower_gray_last <= follower_gray;
  always_comb
    for (int i = 0; i <= DEPTH_LOG2; i++) begin
      leader_gray_sample[i]   = ($urandom_range(1) == 0) ? leader_gray[i]
                                                          : leader_gray_last[i];
      follower_gray_sample[i] = ($urandom_range(1) == 0) ? follower_gray[i]
                                                          : follower_gray_last[i];
    end
`else
  assign leader_gray_sample   = leader_gray;
  assign follower_gray_sample = follower_gray;
`endif

  always_ff @(posedge follower_clk or negedge follower_joint_rst_n)
    if (!follower_joint_rst_n) leader_gray_stage <= '0;
    else if (follower_hold)    leader_gray_stage <= '0;
    else                       leader_gray_stage <= {leader_gray_stage[0], leader_gray_sample};

  always_ff @(posedge leader_clk or negedge leader_rst_n)
    if (!leader_rst_n)       follower_gray_stage <= '0;
    else if (!leader_active) follower_gray_stage <= '0;
    else                     follower_gray_stage <= {follower_gray_stage[0], follower_gray_sample};

  assign leader_gray_sync   = leader_gray_stage[1];
  assign follower_gray_sync = follower_gray_stage[1];
  assign read_gray_sync     = READ_LEADS ? leader_gray_sync : follower_gray_sync;
  assign write_gray_sync    = READ_LEADS ? follower_gray_sync : leader_gray_sync;

  // WRITE SIDE
  // The full flag comes from a register loaded with what the compare gives
  // after the edge, so a writer can gate wide logic with it (a walker's ring)
  // without the pointer compare in front, and wr_en meets only the last mux.
  // The pointers and stages are reset only while the write port is closed,
  // and it stays closed for at least a clock after their reset ends, so their
  // reset values never reach the flag.
  logic     write_room;
  logic     write_take;
  pointer_t write_gray_taken;
  logic     wr_active_next;
  logic     full_if_taken, full_if_held;
  pointer_t read_gray_sync_next;

  function automatic logic full_at(logic active, pointer_t write_at, pointer_t read_at);
    return !active || write_at == {~read_at[DEPTH_LOG2 -: 2], read_at[DEPTH_LOG2-2:0]};
  endfunction

  assign write_take          = wr_en && !wr_full;
  assign write_gray_taken    = to_gray(write_pointer + 1'b1);
  assign wr_active_next      = READ_LEADS ? follower_active_next : leader_active_next;
  assign read_gray_sync_next = READ_LEADS ? (follower_hold ? '0 : leader_gray_stage[0])
                                          : (!leader_active ? '0 : follower_gray_stage[0]);
  assign full_if_taken       = full_at(wr_active_next, wr_clear ? '0 : write_gray_taken, read_gray_sync_next);
  assign full_if_held        = full_at(wr_active_next, wr_clear ? '0 : write_gray, read_gray_sync_next);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) write_room <= 1'b0;
    else           write_room <= write_take ? !full_if_taken : !full_if_held;

  assign wr_full = !write_room;

  always_ff @(posedge wr_clk or negedge wr_pointer_rst_n)
    if (!wr_pointer_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_take) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= write_gray_taken;
    end

  // STORAGE
  logic fetch;
  logic word_valid;                      // rd_data holds an unread word

  slice_sram_1r1w_2c #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .BLOCK (BLOCK)
  ) storage (
    .wr_clk  (wr_clk),
    .wr_en   (write_take),
    .wr_addr (write_pointer[DEPTH_LOG2-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (read_pointer[DEPTH_LOG2-1:0]),
    .rd_data (rd_data)
  );

  // READ SIDE
  // The read pointer counts words fetched into the read register, so a word
  // leaves the storage as soon as it is fetched.
  assign rd_empty = !rd_active || !word_valid;
  assign fetch    = rd_active && read_gray != write_gray_sync && (!word_valid || rd_en);

  always_ff @(posedge rd_clk or negedge rd_pointer_rst_n)
    if (!rd_pointer_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
    end else if (rd_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
    end else begin
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end
      if (fetch)                   word_valid <= 1'b1;
      else if (rd_en && !rd_empty) word_valid <= 1'b0;
    end

`ifndef SYNTHESIS
  // CHECKS
  // The check starts once a write-side reset has ended, because two-state
  // simulation starts every flop at random.
  logic write_reset_seen;
  logic write_checks_on;

  initial write_reset_seen = 1'b0;
  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) write_reset_seen <= 1'b1;
  assign write_checks_on = write_reset_seen && wr_rst_n;

  always @(posedge wr_clk)
    if (write_checks_on && wr_full != full_at(wr_active, write_gray, read_gray_sync))
      $error("cdc_fifo: registered full flag %0b differs from the pointer compare", wr_full);
`endif

endmodule
