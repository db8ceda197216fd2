// Behavioural transmitter of channel link records, with drift, stops, slips and errors.
`timescale 1ns/1ps
module link_tx (
  output logic       clock_p,
  output logic       clock_n,
  output logic       frame_p,
  output logic       frame_n,
  output logic [7:0] data_p,
  output logic [7:0] data_n
);

  // Line coverage is taken of the RTL only. Instrumented, the tasks of this
  // model put more branch lambdas into a testbench's initial block than GCC
  // numbers apart.
  /* verilator coverage_off */

  localparam real NOMINAL_BIT_NS = 1000.0 / 480.0;
  localparam real PI             = 3.14159265358979;

  // SETTINGS
  real offset_ppm       = 0.0;
  real wander_ppm       = 0.0;                      // amplitude of a sine
  real wander_period_ns = 20000.0;
  real skew_ns [9]      = '{default: 0.0};         // pairs 0..7, frame 8, positive late

  // STREAM
  // One entry per bit time, frame pair in bit 8. Idle periods are added
  // whenever the stream runs dry, a whole period at a time.
  logic [8:0] stream [$];
  int         slip_bits;
  real        stop_ns;
  logic       last_frame;
  longint     bits_sent;

  function automatic void push_period(logic [15:0][11:0] slots, bit header);
    for (int b = 23; b >= 0; b--) begin
      logic [8:0] bits;
      bits[8] = header ? b < 12 : b >= 12;
      for (int pair = 0; pair < 8; pair++)
        bits[pair] = b >= 12 ? slots[2*pair][b-12] : slots[2*pair + 1][b];
      stream.push_back(bits);
    end
  endfunction

  function automatic void push_idle(int periods);
    for (int i = 0; i < periods; i++) push_period('0, 1'b0);
  endfunction

  // CRC-32/MPEG-2, bit by bit, in the order of the record format
  function automatic logic [31:0] crc_bit(logic [31:0] crc, logic value);
    return {crc[30:0], 1'b0} ^ (crc[31] ^ value ? 32'h04C1_1DB7 : 32'd0);
  endfunction

  function automatic logic [31:0] crc_period(logic [31:0] crc, logic [15:0][11:0] slots);
    for (int word = 0; word < 6; word++)
      for (int pair = 0; pair < 8; pair++)
        for (int b = 23 - 4*word; b > 19 - 4*word; b--)
          crc = crc_bit(crc, b >= 12 ? slots[2*pair][b-12] : slots[2*pair + 1][b]);
    return crc;
  endfunction

  function automatic logic [31:0] crc_bytes(string text);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++)
      for (int b = 7; b >= 0; b--) crc = crc_bit(crc, text[i][b]);
    return crc;
  endfunction

  // RECORDS
  // samples[k][c] is sample k of channel c. A CRC error flips one data bit of
  // sample period crc_error_period (1 = first) after the sum is taken. A
  // framing error inverts frame bit 5 of frame_error_count periods in a row
  // from frame_error_period (0 = header).
  task automatic send_record(bit sequence_start, logic [3:0] index, logic [23:0] counter,
                             logic [15:0][11:0] samples [], int crc_error_period = -1,
                             int frame_error_period = -1, int frame_error_count = 1,
                             int header_length = -1);
    logic [15:0][11:0] slots;
    logic [31:0]       crc = 32'hFFFF_FFFF;
    int                length = samples.size();
    int                first = stream.size();

    slots     = '0;
    slots[0]  = {sequence_start, 7'd0, index};
    slots[1]  = 12'(header_length < 0 ? length - 1 : header_length - 1);
    slots[2]  = counter[11:0];
    slots[3]  = counter[23:12];
    crc = crc_period(crc, slots);
    push_period(slots, 1'b1);

    for (int k = 0; k < length; k++) begin
      slots = samples[k];
      crc = crc_period(crc, slots);
      if (k + 1 == crc_error_period) slots[5][7] = !slots[5][7];
      push_period(slots, 1'b0);
    end

    slots    = '0;
    slots[0] = crc[31:20];
    slots[1] = crc[19:8];
    slots[2] = {crc[7:0], 4'd0};
    push_period(slots, 1'b0);

    if (frame_error_period >= 0)
      for (int p = frame_error_period; p < frame_error_period + frame_error_count; p++)
        stream[first + 24*p + 5][8] = !stream[first + 24*p + 5][8];
  endtask

  // FAULTS
  task automatic slip(int bits);
    slip_bits = bits;
    wait (slip_bits == 0);
  endtask

  task automatic stop_clock(real duration_ns, int bits_after = 0);
    stop_ns = duration_ns;
    wait (stop_ns == 0.0);
    if (bits_after > 0) slip(bits_after);
  endtask

  task automatic drain();
    wait (stream.size() == 0);
  endtask

  // SERIALIZER
  // Data changes at bit boundaries and the forwarded clock changes in the
  // middle of every bit, so the clock is centred in the data eye.
  logic [8:0] line;
  logic       clock_line;

  initial begin
    real        edge_time;
    real        bit_ns;
    logic [8:0] bits;

    slip_bits = 0;
    stop_ns   = 0.0;
    last_frame = 1'b0;
    bits_sent = 0;
    clock_line = 1'b0;
    line      = '0;
    edge_time = $realtime;
    forever begin
      if (stop_ns > 0.0) begin
        #(stop_ns);
        edge_time = $realtime;
        stop_ns   = 0.0;
      end

      if (slip_bits > 0) begin
        bits      = {last_frame, 8'd0};
        slip_bits = slip_bits - 1;
      end else begin
        if (stream.size() == 0) push_idle(1);
        bits = stream.pop_front();
      end
      line = bits;
      last_frame = bits[8];
      bits_sent++;

      bit_ns = NOMINAL_BIT_NS * (1.0 + 1.0e-6 * (offset_ppm + wander_ppm *
                                 $sin(2.0 * PI * edge_time / wander_period_ns)));
      #(edge_time + bit_ns / 2.0 - $realtime);
      clock_line = !clock_line;
      edge_time = edge_time + bit_ns;
      #(edge_time - $realtime);
    end
  end

  // PAIR SKEW
  // Each pair is delayed by its own skew plus a common delay that the clock
  // takes too, so a pair can also lead the clock. Without skew the lines go
  // straight to the pins.
  bit         skewed = 1'b0;
  real        common_ns = 0.0;
  logic       clock_late;
  logic [8:0] pin;

  // The delayed copies start from the lines' first value. A data line does
  // not change before the first record, so a random start value would
  // otherwise stay on its pin through training.
  initial begin
    clock_late = 1'b0;
    pin        = '0;
  end

  // Every line delay must stay under one bit, because Verilator drops an
  // event that is still pending when the next change of its line is
  // scheduled. The 1 % margin covers the clock drift.
  function automatic void set_skew(logic [3:0] pair, real ns);
    if ($realtime != 0.0) $fatal(1, "link_tx: pair skews are set at time zero only");
    if (pair > 8) $fatal(1, "link_tx: no pair %0d", pair);
    skew_ns[pair] = ns;
    skewed    = 1'b0;
    common_ns = 0.0;
    foreach (skew_ns[i]) begin
      if (skew_ns[i] != 0.0) skewed = 1'b1;
      if (-skew_ns[i] > common_ns) common_ns = -skew_ns[i];
    end
    foreach (skew_ns[i])
      if (common_ns + skew_ns[i] >= 0.99 * NOMINAL_BIT_NS)
        $fatal(1, "link_tx: pair skews span %0.3f ns, more than a bit",
               common_ns + skew_ns[i]);
  endfunction

  /* verilator lint_off ZERODLY */
  always @(clock_line) if (skewed) clock_late <= #(common_ns) clock_line;

  for (genvar i = 0; i < 9; i++) begin : g_pair
    always @(line[i]) if (skewed) pin[i] <= #(common_ns + skew_ns[i]) line[i];
  end
  /* verilator lint_on ZERODLY */

  assign clock_p           = skewed ? clock_late : clock_line;
  assign {frame_p, data_p} = skewed ? pin : line;
  assign clock_n = !clock_p;
  assign frame_n = !frame_p;
  assign data_n  = ~data_p;

  /* verilator coverage_on */
endmodule
