// Four-state check of the link receiver and speed bridge control outputs after each reset.
`timescale 1ns/1ps
module reset_x_tb;

  logic clk_word = 1'b0;
  logic clk_core = 1'b0;
  logic power_n = 1'b0;
  logic link_reset_n = 1'b1;
  logic core_reset_n = 1'b1;
  logic link_rst_n, core_rst_n;

  always #4.167 clk_word = !clk_word;
  always #10.0  clk_core = !clk_core;

  reset_sync link_reset (
    .clk       (clk_word),
    .rst_in_n  (power_n && link_reset_n),
    .rst_out_n (link_rst_n)
  );

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (power_n && core_reset_n),
    .rst_out_n (core_rst_n)
  );

  // Idle link: normal framing, zero data, already word aligned
  logic [2:0]      phase = 3'd0;
  logic [3:0]      frame_word;
  logic [7:0][3:0] data_word;

  always @(posedge clk_word) phase <= phase == 3'd5 ? 3'd0 : phase + 3'd1;

  assign frame_word = phase < 3'd3 ? 4'hF : 4'h0;
  assign data_word  = '0;

  logic        slip, entry_write, fifo_full, fifo_write_active, trained, lost, toggle;
  logic [98:0] entry_in, entry_out;
  logic [2:0]  illegal_gray;
  logic [9:0]  time_gray;
  logic        receiver_hold;
  logic        entry_empty, entry_read, fifo_read_active, fifo_flush;

  link_rx rx (
    .clk (clk_word), .rst_n (link_rst_n), .monitor_rst_n (power_n),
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
    .accept (1'b1), .record_length (13'd64), .sram_owned (1'b1),
    .commit_pending (1'b0), .committed_record_length (13'd0),
    .sram_write, .sram_bank, .sram_address, .sram_data,
    .header_seen, .header_admitted, .header_sequence_start, .header_commit (),
    .header_index, .header_counter,
    .record_done, .record_admitted, .record_crc_ok, .record_loss, .loss, .loss_landing,
    .link_up, .refused_count,
    .clock_running, .waiting_start, .header_waiting, .clock_stop, .new_illegal_periods
  );

  // CHECKS
  // A reduction XOR is unknown when any bit is
  int  unknown = 0;
  bit  was_up = 1'b0;
  bit  lost_once = 1'b0;

  always @(posedge clk_word)
    if (link_rst_n && ^{slip, entry_write, trained, lost, toggle, illegal_gray, fifo_full,
                        fifo_write_active} === 1'bx) begin
      if (unknown < 4) $display("ERROR %0.0f ns: unknown link control output", $realtime);
      unknown++;
    end

  always @(posedge clk_core) begin
    if (core_rst_n && ^{entry_read, fifo_flush, entry_empty, fifo_read_active, sram_write,
                        header_seen, record_done, loss, link_up, refused_count, clock_running,
                        receiver_hold, waiting_start, header_waiting, clock_stop,
                        new_illegal_periods} === 1'bx) begin
      if (unknown < 4) $display("ERROR %0.0f ns: unknown core control output", $realtime);
      unknown++;
    end
    if (link_up) was_up = 1'b1;
    if (loss) lost_once = 1'b1;
  end

  initial begin
    #100.0 power_n = 1'b1;
    #10000.0;
    link_reset_n = 1'b0;
    #50.0 link_reset_n = 1'b1;
    #10000.0;
    core_reset_n = 1'b0;
    #50.0 core_reset_n = 1'b1;
    #10000.0;
    if (unknown != 0 || !was_up || !lost_once || !link_up) begin
      $display("reset_x_tb FAILED: %0d unknown outputs, link up %0d, loss seen %0d, up at end %0d",
               unknown, was_up, lost_once, link_up);
      $fatal(1);
    end
    $display("reset_x_tb PASSED");
    $finish;
  end

endmodule
