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

  // LEADING SIDE
  // The leader holds its pointers at zero from its own reset, a flush request
  // or a follower reset, until the follower acknowledges a flush and then
  // sees the request fall.
  typedef enum logic [1:0] {RUN, RAISE, LOWER} flush_state_t;

  flush_state_t flush_state;
  logic         flush_request;           // asynchronous reset of the follower
  logic         leader_active;
  logic         acknowledge;
  logic         acknowledge_seen;
  logic         pending;
  logic         pending_seen;

  cdc_sync acknowledge_sync (
    .clk   (leader_clk),
    .rst_n (leader_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  cdc_sync pending_sync (
    .clk   (leader_clk),
    .rst_n (leader_rst_n),
    .d     (pending),
    .q     (pending_seen)
  );

  always_ff @(posedge leader_clk or negedge leader_rst_n)
    if (!leader_rst_n) begin
      flush_state   <= RAISE;
      flush_request <= 1'b1;
      leader_active <= 1'b0;
    end else begin
      case (flush_state)
        RUN:
          if (flush || pending_seen) begin
            flush_state   <= RAISE;
            flush_request <= 1'b1;
            leader_active <= 1'b0;
          end
        RAISE:
          if (acknowledge_seen) begin
            flush_state   <= LOWER;
            flush_request <= 1'b0;
          end
        LOWER:
          if (!acknowledge_seen) begin
            if (flush || pending_seen) begin
              flush_state   <= RAISE;
              flush_request <= 1'b1;
            end else begin
              flush_state   <= RUN;
              leader_active <= 1'b1;
            end
          end
        default: begin
          flush_state   <= RAISE;
          flush_request <= 1'b1;
          leader_active <= 1'b0;
        end
      endcase
    end

  // FOLLOWING SIDE
  // A follower reset alone leaves the pointers where they are and only blocks
  // the port, so the leader never sees a pointer jump. The pointers move back
  // to zero only under the flush request, while the leader is held.
  logic follower_pointer_rst_n;
  logic follower_port_rst_n;
  logic follower_active;

  reset_sync pointer_reset (
    .clk       (follower_clk),
    .rst_in_n  (!flush_request),
    .rst_out_n (follower_pointer_rst_n)
  );

  reset_sync port_reset (
    .clk       (follower_clk),
    .rst_in_n  (follower_rst_n && !flush_request),
    .rst_out_n (follower_port_rst_n)
  );

  cdc_sync flush_sync (
    .clk   (follower_clk),
    .rst_n (follower_rst_n),
    .d     (flush_request),
    .q     (acknowledge)
  );

  always_ff @(posedge follower_clk or negedge follower_rst_n)
    if (!follower_rst_n)  pending <= 1'b1;
    else if (acknowledge) pending <= 1'b0;

  always_ff @(posedge follower_clk or negedge follower_port_rst_n)
    if (!follower_port_rst_n) follower_active <= 1'b0;
    else                      follower_active <= !pending;

  // PER-SIDE CONTROLS
  logic wr_pointer_rst_n, wr_clear;
  logic rd_pointer_rst_n, rd_clear;

  assign wr_pointer_rst_n = READ_LEADS ? follower_pointer_rst_n : wr_rst_n;
  assign wr_clear         = READ_LEADS ? 1'b0                   : !leader_active;
  assign wr_active        = READ_LEADS ? follower_active        : leader_active;
  assign rd_pointer_rst_n = READ_LEADS ? rd_rst_n               : follower_pointer_rst_n;
  assign rd_clear         = READ_LEADS ? !leader_active         : 1'b0;
  assign rd_active        = READ_LEADS ? leader_active          : follower_active;

  // POINTER SYNCHRONIZERS
  // The leader's synchronizer is written out, because it clears both stages while the
  // leader holds. A follower pointer sampled before the flush request cleared it would
  // otherwise outlast a hold of two clocks when the clear reaches the leader late.
  pointer_t write_pointer, write_gray, read_gray_seen, read_gray_sync;
  pointer_t read_pointer, read_gray, write_gray_seen, write_gray_sync;
  pointer_t leader_gray, leader_gray_sync;
  pointer_t follower_gray, follower_gray_sample, follower_gray_sync;
  pointer_t [1:0] follower_gray_stage;

  assign leader_gray   = READ_LEADS ? read_gray : write_gray;
  assign follower_gray = READ_LEADS ? write_gray : read_gray;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) leader_pointer_sync (
    .clk   (follower_clk),
    .rst_n (follower_pointer_rst_n),
    .d     (leader_gray),
    .q     (leader_gray_sync)
  );

`ifdef SLICE_CDC_JITTER
  // Simulation only. As in cdc_sync, a changed bit is taken a clock late at random.
  pointer_t follower_gray_last;

  always_ff @(posedge leader_clk) follower_gray_last <= follower_gray;
  always_comb
    for (int i = 0; i <= DEPTH_LOG2; i++)
      follower_gray_sample[i] = ($urandom_range(1) == 0) ? follower_gray[i]
                                                          : follower_gray_last[i];
`else
  assign follower_gray_sample = follower_gray;
`endif

  always_ff @(posedge leader_clk or negedge leader_rst_n)
    if (!leader_rst_n)       follower_gray_stage <= '0;
    else if (!leader_active) follower_gray_stage <= '0;
    else                     follower_gray_stage <= {follower_gray_stage[0], follower_gray_sample};

  assign follower_gray_sync = follower_gray_stage[1];
  assign read_gray_sync     = READ_LEADS ? leader_gray_sync : follower_gray_sync;
  assign write_gray_sync    = READ_LEADS ? follower_gray_sync : leader_gray_sync;

  // WRITE SIDE
  logic write_take;

  assign read_gray_seen = wr_clear ? '0 : read_gray_sync;
  assign wr_full        = !wr_active ||
                          write_gray == {~read_gray_seen[DEPTH_LOG2 -: 2],
                                         read_gray_seen[DEPTH_LOG2-2:0]};
  assign write_take     = wr_en && !wr_full;

  always_ff @(posedge wr_clk or negedge wr_pointer_rst_n)
    if (!wr_pointer_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (wr_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_take) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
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
  assign write_gray_seen = rd_clear ? '0 : write_gray_sync;
  assign rd_empty        = !rd_active || !word_valid;
  assign fetch           = rd_active && read_gray != write_gray_seen &&
                           (!word_valid || rd_en);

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

endmodule
