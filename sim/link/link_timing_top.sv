// Out-of-context timing harness of the link receive path, from the bank 6 pins to the SRAM ports.
module link_timing_top (
  input  logic       link_clock_p,
  input  logic       link_clock_n,
  input  logic       link_frame_p,
  input  logic       link_frame_n,
  input  logic [7:0] link_data_p,
  input  logic [7:0] link_data_n,
  input  logic       clk_core,
  input  logic       reset_n,
  input  logic       sram_owned,
  input  logic       accept,
  output logic [2:0] observe
);

  logic            clk_word, link_rst_n, core_rst_n, slip;
  logic [3:0]      frame_word;
  logic [7:0][3:0] data_word;

  link_phy phy (
    .link_clock_p, .link_clock_n, .link_frame_p, .link_frame_n, .link_data_p, .link_data_n,
    .gearing_stop    (1'b0),
    .gearing_reset   (1'b0),
    .delay_load_n    (1'b1),
    .delay_direction (1'b0),
    .delay_move      (9'd0),
    .delay_limit     (),
    .clk_word, .slip, .frame_word, .data_word
  );

  reset_sync link_reset (.clk(clk_word), .rst_in_n(reset_n), .rst_out_n(link_rst_n));
  reset_sync core_reset (.clk(clk_core), .rst_in_n(reset_n), .rst_out_n(core_rst_n));

  logic        entry_write, fifo_full, fifo_write_active, trained, lost, toggle;
  logic [98:0] entry_in, entry_out;
  logic [2:0]  illegal_gray;
  logic [9:0]  time_gray;
  logic        receiver_hold;
  logic        entry_empty, entry_read, fifo_read_active, fifo_flush;

  link_rx rx (
    .clk (clk_word), .rst_n (link_rst_n), .monitor_rst_n (link_rst_n),
    .frame_word, .data_word, .slip,
    .entry_write, .entry (entry_in), .fifo_full, .fifo_active (fifo_write_active), .time_gray,
    .hold (receiver_hold),
    .trained, .lost, .clock_toggle (toggle), .illegal_gray
  );

  cdc_fifo #(.WIDTH(99), .DEPTH_LOG2(9)) fifo (
    .wr_clk (clk_word), .wr_rst_n (link_rst_n), .wr_en (entry_write), .wr_data (entry_in),
    .wr_full (fifo_full), .wr_active (fifo_write_active),
    .rd_clk (clk_core), .rd_rst_n (core_rst_n), .rd_en (entry_read), .rd_data (entry_out),
    .rd_empty (entry_empty), .rd_active (fifo_read_active), .flush (fifo_flush)
  );

  logic [15:0]       sram_write;
  logic [1:0]        sram_bank;
  logic [9:0]        sram_address;
  logic [15:0][11:0] sram_data;
  logic              header_seen, header_admitted, header_sequence_start;
  logic [3:0]        header_index;
  logic [23:0]       header_counter;
  logic              record_done, record_admitted, record_crc_ok, record_loss, loss, loss_landing;
  logic              link_up;
  logic [31:0]       refused_count;
  logic [2:0]        new_illegal_periods;
  logic              clock_running, waiting_start, header_waiting, clock_stop;

  speed_bridge bridge (
    .clk (clk_core), .rst_n (core_rst_n),
    .entry (entry_out), .entry_empty, .entry_read, .fifo_active (fifo_read_active), .fifo_flush,
    .link_trained (trained), .link_lost (lost), .link_toggle (toggle),
    .link_illegal_gray (illegal_gray), .link_reset_n (link_rst_n), .time_gray, .receiver_hold,
    .accept, .record_length (13'd4096), .sram_owned,
    .commit_pending (1'b0), .committed_record_length (13'd0),
    .sram_write, .sram_bank, .sram_address, .sram_data,
    .header_seen, .header_admitted, .header_sequence_start, .header_commit (),
    .header_index, .header_counter,
    .record_done, .record_admitted, .record_crc_ok, .record_loss, .loss, .loss_landing,
    .link_up, .refused_count,
    .clock_running, .waiting_start, .header_waiting, .clock_stop, .new_illegal_periods
  );

  // Every output folds into one flop, so nothing is trimmed
  always_ff @(posedge clk_core) begin
    observe[0] <= ^{sram_write, sram_bank, sram_address, sram_data};
    observe[1] <= ^{header_seen, header_admitted, header_sequence_start, header_index,
                    header_counter, record_done, record_admitted, record_crc_ok, record_loss, loss,
                    loss_landing, link_up, refused_count, clock_running, waiting_start,
                    header_waiting, clock_stop, new_illegal_periods};
  end

  always_ff @(posedge clk_word)
    observe[2] <= ^phy.delay_limit;

endmodule
