// Unit testbench of one pixel lane against vectors from the bit-exact model.
`timescale 1ns/1ps
module lane_tb;
  import slice_pkg::*;

  localparam int FIFO_DEPTH = 16;              // gather lane FIFO

  // SETTINGS
  string vector_path;
  int    burst_quads;                          // quads fed at full rate first
  int    seed;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // DUT
  logic [4:0]                     lane_shift;
  logic [NUM_CHANNELS-1:0]        fetch_valid;
  lane_fetch_t [NUM_CHANNELS-1:0] fetch;
  logic                           fetch_take;
  logic                           pixel_valid;
  lane_pixel_t                    pixel;

  pixel_lane dut (.*);

  // VECTORS
  typedef struct {
    quad_tag_t                  tag;
    logic                       gate;
    logic [4:0]                 shift;
    logic [LANE_BITS-1:0]       expected;
    lane_fetch_t                entry [NUM_CHANNELS];
  } quad_t;

  quad_t quads[$];

  task automatic read_vectors();
    int fd, count;
    int plane, group, depth, gate, shift, expected;
    int active, frac, weight, sample0, sample1;
    quad_t q;

    fd = $fopen(vector_path, "r");
    if (fd == 0) $fatal(1, "lane_tb: cannot open %s", vector_path);
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h", plane, group, depth, gate, shift, expected);
      if (count <= 0) break;
      if (count != 6) $fatal(1, "lane_tb: bad quad line %0d in %s", quads.size() + 1, vector_path);
      q.tag.plane = plane[0];
      q.tag.group = group[3:0];
      q.tag.depth = depth[8:0];
      q.gate      = gate[0];
      q.shift     = shift[4:0];
      q.expected  = expected[LANE_BITS-1:0];
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        count = $fscanf(fd, "%h %h %h %h %h", active, frac, weight, sample0, sample1);
        if (count != 5) $fatal(1, "lane_tb: bad channel %0d on line %0d", c, quads.size() + 1);
        q.entry[c].tag     = q.tag;
        q.entry[c].gate    = q.gate;
        q.entry[c].active  = active[0];
        q.entry[c].frac    = frac[FRAC_BITS-1:0];
        q.entry[c].weight  = weight[WEIGHT_BITS-1:0];
        q.entry[c].sample0 = sample0[SAMPLE_BITS-1:0];
        q.entry[c].sample1 = sample1[SAMPLE_BITS-1:0];
      end
      quads.push_back(q);
    end
    $fclose(fd);
    if (quads.size() == 0) $fatal(1, "lane_tb: no vectors in %s", vector_path);
  endtask

  // CHANNEL FIFOS
  // Every channel delivers the same quad sequence at its own pace. The lane
  // shift register changes only between quads of different shift, and the
  // lane takes it with the quad.
  lane_fetch_t channel_fifo [NUM_CHANNELS][$];
  int          channel_next [NUM_CHANNELS];
  int          shift_fifo [$];
  int          taken;
  int          checked;
  int          errors;
  int          cycle;
  int          expected_index;
  bit          full_rate;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // take
      if (fetch_take) begin
        for (int c = 0; c < NUM_CHANNELS; c++) void'(channel_fifo[c].pop_front());
        if (lane_shift != quads[taken].shift)
          $fatal(1, "lane_tb: shift register out of step at quad %0d", taken);
        taken++;
      end

      // arrivals
      full_rate = taken < burst_quads;
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (channel_next[c] < quads.size() && channel_fifo[c].size() < FIFO_DEPTH &&
            (full_rate || $urandom_range(99) < 60)) begin
          channel_fifo[c].push_back(quads[channel_next[c]].entry[c]);
          channel_next[c]++;
        end

      // present
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        fetch_valid[c] <= channel_fifo[c].size() != 0;
        fetch[c]       <= channel_fifo[c].size() != 0 ? channel_fifo[c][0] : 'x;
      end
      lane_shift <= taken < quads.size() ? quads[taken].shift : 5'd22;
    end
  end

  // CHECK
  always @(posedge clk)
    if (rst_n && pixel_valid) begin
      if (expected_index >= quads.size()) begin
        $error("lane_tb: pixel beyond the last quad");
        errors++;
      end else if (pixel.tag != quads[expected_index].tag ||
                   pixel.value != quads[expected_index].expected) begin
        if (errors < 20)
          $display("lane_tb: MISMATCH quad %0d tag %h value %0d, expected tag %h value %0d",
                   expected_index, pixel.tag, pixel.value, quads[expected_index].tag,
                   $signed(quads[expected_index].expected));
        errors++;
      end
      checked++;
      expected_index++;
    end

  // LATENCY
  localparam int LATENCY = 10;                 // clocks from fetch_take to pixel_valid

  int take_cycles[$];

  always @(posedge clk)
    if (rst_n) begin
      if (fetch_take) take_cycles.push_back(cycle);
      if (pixel_valid) begin
        if (take_cycles.size() == 0) begin
          $display("lane_tb: pixel at clock %0d without a take", cycle);
          errors++;
        end else if (cycle - take_cycles[0] != LATENCY) begin
          if (errors < 20)
            $display("lane_tb: LATENCY pixel at clock %0d came %0d clocks after its take, not %0d",
                     cycle, cycle - take_cycles[0], LATENCY);
          errors++;
        end
        if (take_cycles.size() != 0) void'(take_cycles.pop_front());
      end
    end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) $fatal(1, "lane_tb: +vectors= missing");
    if (!$value$plusargs("burst=%d", burst_quads)) burst_quads = 2000;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    read_vectors();
    $display("lane_tb: %0d quads from %s", quads.size(), vector_path);

    fetch_valid = '0;
    fetch       = '0;
    lane_shift  = 5'd22;
    repeat (4) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;

    fork
      wait (checked == quads.size());
      begin
        repeat (20 * quads.size() + 1000) @(posedge clk);
        $display("lane_tb: time-out with %0d of %0d pixels", checked, quads.size());
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);

    if (taken != quads.size()) begin
      $display("lane_tb: %0d quads taken of %0d", taken, quads.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "lane_tb FAILED: %0d errors in %0d pixels", errors, checked);
    $display("lane_tb PASSED: %0d pixels bit-exact in %0d clocks", checked, cycle);
    $finish;
  end

endmodule
