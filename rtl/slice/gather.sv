// Bank arbiter, return path and lane FIFOs of one channel, one quad at a time.
module gather
  import slice_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(BANK_WORDS),
  localparam int FIFO_DEPTH   = 16                  // entries per lane FIFO
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // QUADS FROM THE DELAY GENERATOR
  input  logic                                        quad_valid,
  output logic                                        quad_ready,
  input  rx_quad_t                                    quad,

  // CHANNEL SRAM, [bank][port]
  output logic [NUM_BANKS-1:0][1:0]                   read_enable,
  output logic [NUM_BANKS-1:0][1:0][ADDRESS_BITS-1:0] read_address,
  input  logic [NUM_BANKS-1:0][1:0][SAMPLE_BITS-1:0]  read_data,

  // PIXEL LANES
  output logic        [NUM_LANES-1:0]                 fetch_valid,
  input  logic        [NUM_LANES-1:0]                 fetch_ready,
  output lane_fetch_t [NUM_LANES-1:0]                 fetch,

  // STATUS
  output logic                                        busy,           // a quad in the gather or in flight
  output logic                                        head_held,      // the quad waits for its second clock
  output logic                                        take_held,      // a quad waits on the full flag
  output logic                                        port_conflict   // a request finds both ports taken
);

  localparam int EVEN         = 0;                  // word of banks 0 and 2
  localparam int ODD          = 1;                  // word of banks 1 and 3
  localparam int INDEX_USED   = $clog2(MAX_RECORD);
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH) + 1;

  // Word of a lane, {address, bank div 2}. Samples k and k + 1 always give one
  // even and one odd word, so each lane asks each bank for at most one word.
  typedef logic [ADDRESS_BITS:0]    word_t;
  typedef logic [NUM_LANES-1:0]     lanes_t;
  typedef logic [1:0]               rank_t;
  typedef logic [POINTER_BITS-1:0]  pointer_t;

  // Lane FIFO fields common to the four samples of a quad
  typedef struct packed {
    quad_tag_t                            tag;
    logic [WEIGHT_BITS-1:0]               weight;
    lanes_t                               gate;
    lanes_t                               active;
    logic [NUM_LANES-1:0][FRAC_BITS-1:0]  frac;
    lanes_t                               odd_first;  // k is odd, x[k] is the odd word
  } entry_t;

  // Rank of a word among the distinct words of its bank, counting the leaders
  // ahead of the earliest lane with the same word
  function automatic rank_t rank_of(lanes_t ahead, lanes_t same);
    logic first_found;

    rank_of     = '0;
    first_found = 1'b0;
    for (int lane = 0; lane < NUM_LANES - 1; lane++) begin
      first_found = first_found || same[lane];
      if (ahead[lane] && !first_found)
        rank_of = rank_of + 1'b1;
    end
  endfunction

  logic full;
  logic take;
  logic stage_valid;                                // a quad with words in the gather
  logic retire;

  // INCOMING QUAD
  // Arrays are [parity][lane] and [parity][lane][earlier lane].
  word_t  [1:0][NUM_LANES-1:0] in_word;
  lanes_t                      in_active;
  lanes_t [1:0][NUM_LANES-1:0] in_same;             // an active earlier lane has the word
  lanes_t [1:0]                in_leader;           // first lane with its word
  rank_t  [1:0][NUM_LANES-1:0] in_rank;             // grant order of the lane's word in its bank
  logic   [1:0][NUM_LANES-1:0][ADDRESS_BITS-1:0] in_address;
  lanes_t [1:0]                in_high, in_port, in_late;
  lanes_t                      in_odd_first;
  logic   [NUM_LANES-1:0][FRAC_BITS-1:0] in_frac;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : incoming
    logic [INDEX_USED-1:0] index;

    assign index = quad.lane[lane].index[INDEX_USED-1:0];
    assign in_active[lane] = quad.lane[lane].active;
    assign in_word[EVEN][lane] = {index[INDEX_USED-1:2] + ADDRESS_BITS'(index[1] && index[0]), index[1] ^ index[0]};
    assign in_word[ODD][lane]  = index[INDEX_USED-1:1];

    assign in_frac[lane]      = quad.lane[lane].frac;
    assign in_odd_first[lane] = index[0];

    for (genvar parity = 0; parity < 2; parity++) begin : words
      lanes_t ahead;                                // leaders of earlier lanes in the same bank

      for (genvar other = 0; other < NUM_LANES; other++) begin : others
        if (other < lane) begin : earlier
          // The two-bit compares are kept as nets, so each maps to one LUT.
          // Without the keep, synthesis spreads the word compares over about
          // a sixth more LUTs.
          (* keep *) logic [ADDRESS_BITS/2:0] pair_equal;

          for (genvar bit_pair = 0; bit_pair <= ADDRESS_BITS / 2; bit_pair++) begin : pairs
            localparam int HIGHEST = 2 * bit_pair + 1 > ADDRESS_BITS ? ADDRESS_BITS : 2 * bit_pair + 1;

            assign pair_equal[bit_pair] = in_word[parity][lane][HIGHEST:2*bit_pair]
                                          == in_word[parity][other][HIGHEST:2*bit_pair];
          end

          assign in_same[parity][lane][other] = in_active[other] && &pair_equal;
          assign ahead[other] = in_leader[parity][other]
                                && in_word[parity][other][0] == in_word[parity][lane][0];
        end else begin : later
          assign in_same[parity][lane][other] = 1'b0;
          assign ahead[other] = 1'b0;
        end
      end
      assign in_leader[parity][lane] = in_active[lane] && !(|in_same[parity][lane]);
      assign in_rank[parity][lane]   = rank_of(ahead, in_same[parity][lane]);

      assign in_address[parity][lane] = in_word[parity][lane][ADDRESS_BITS:1];
      assign in_high[parity][lane]    = in_word[parity][lane][0];
      assign in_port[parity][lane]    = in_rank[parity][lane][0];
      assign in_late[parity][lane]    = in_rank[parity][lane][1];
    end
  end

  // STAGE
  logic                                         second;       // second clock of the quad
  logic                                         two_clocks;
  logic   [1:0][NUM_LANES-1:0][ADDRESS_BITS-1:0] address;
  lanes_t [1:0]                                 word_high;    // bank div 2
  lanes_t [1:0]                                 word_port;    // port B
  lanes_t [1:0]                                 word_late;    // granted in the second clock
  lanes_t                                       active;
  logic                                         load;
  logic                                         take_empty;

  assign retire     = stage_valid && (second || !two_clocks);
  assign quad_ready = !full && (!stage_valid || retire);
  assign take       = quad_valid && quad_ready;
  assign load       = take && |in_active;
  assign take_empty = take && !(|in_active);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid <= 1'b0;
      second      <= 1'b0;
    end else begin
      stage_valid <= load || (stage_valid && !retire);
      second      <= stage_valid && !retire;
    end

  always_ff @(posedge clk)
    if (load) begin
      two_clocks <= |(in_late & {2{in_active}});
      active     <= in_active;
      address    <= in_address;
      word_high  <= in_high;
      word_port  <= in_port;
      word_late  <= in_late;
    end

  // SRAM PORTS
  // Every lane whose word falls on a port in this clock drives its address.
  // Lanes that share a word drive the same address, so the OR needs no leader.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : ports
    for (genvar port = 0; port < 2; port++) begin : port_select
      lanes_t                                 pick;
      logic [NUM_LANES:0][ADDRESS_BITS-1:0]   address_or;

      assign pick = active & (second ? word_late[bank % 2] : ~word_late[bank % 2])
                    & (bank / 2 == 1 ? word_high[bank % 2] : ~word_high[bank % 2])
                    & (port == 1 ? word_port[bank % 2] : ~word_port[bank % 2]);
      assign address_or[0] = '0;
      for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
        assign address_or[lane + 1] = address_or[lane] | (pick[lane] ? address[bank % 2][lane] : '0);
      end

      assign read_enable[bank][port]  = stage_valid && |pick;
      assign read_address[bank][port] = address_or[NUM_LANES];
    end
  end

  // CAPTURE
  // A word arrives one clock after its grant, when the stage may already hold
  // the next quad, so the route of every word is kept for that clock. Each
  // lane has one capture register with the bank and port select in front and
  // no clear. An inactive lane keeps a stale word, which the FIFO output masks.
  lanes_t [1:0]                                  capture_load, capture_high, capture_port;
  logic   [1:0][NUM_LANES-1:0][SAMPLE_BITS-1:0]  capture;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      capture_load <= '0;
    else
      capture_load <= {2{{NUM_LANES{stage_valid}} & active}} & (second ? word_late : ~word_late);

  always_ff @(posedge clk) begin
    capture_high <= word_high;
    capture_port <= word_port;
  end

  for (genvar parity = 0; parity < 2; parity++) begin : capture_words
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
      logic [SAMPLE_BITS-1:0] selected;

      // lane 0 always takes port A
      if (lane == 0) begin : port_a
        assign selected = capture_high[parity][lane] ? read_data[2 + parity][0] : read_data[parity][0];
      end else begin : any_port
        logic [1:0][SAMPLE_BITS-1:0] bank_data;     // [port]

        assign bank_data = capture_high[parity][lane] ? read_data[2 + parity] : read_data[parity];
        assign selected  = capture_port[parity][lane] ? bank_data[1] : bank_data[0];
      end

      always_ff @(posedge clk)
        if (capture_load[parity][lane])
          capture[parity][lane] <= selected;
    end
  end

  // FIFO WRITE
  // A quad with words is written two clocks after it retires. A quad without
  // words retires when it is taken, which can be the clock in which the quad
  // before it retires, so two entries can become visible together. The older
  // one is then the quad with words, at the write pointer.
  logic [1:0] retired_early, retired_late;          // {with words, without}
  logic       write_samples;
  pointer_t   write_pointer;

  assign write_samples = retired_late[1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      retired_early <= '0;
      retired_late  <= '0;
      write_pointer <= '0;
    end else begin
      retired_early <= {retire, take_empty};
      retired_late  <= retired_early;
      write_pointer <= write_pointer + pointer_t'(retired_late[1]) + pointer_t'(retired_late[0]);
    end

  assign busy = stage_valid || retired_early != '0 || retired_late != '0;

  // LANE FIFOS
  // The four lanes take together, because every lane waits for all 16
  // channels and the four FIFOs of a channel are written in the same clock.
  // One read pointer serves them. The common fields are written when the quad
  // is taken, the samples when it is written.
  logic [POINTER_BITS-2:0]   take_pointer;
  pointer_t                  read_pointer;
  pointer_t                  count;
  logic                      pop;
  entry_t                    entry_memory  [FIFO_DEPTH];
  logic [1:0][NUM_LANES-1:0][SAMPLE_BITS-1:0] sample_memory [FIFO_DEPTH];
  entry_t                    entry;
  lanes_t                    entry_gate, entry_active, entry_odd_first;
  logic [NUM_LANES-1:0][FRAC_BITS-1:0]        entry_frac;
  logic [1:0][NUM_LANES-1:0][SAMPLE_BITS-1:0] samples;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      take_pointer <= '0;
    else if (take)
      take_pointer <= take_pointer + 1'b1;

  always_ff @(posedge clk)
    if (take)
      entry_memory[take_pointer] <= {quad.tag, quad.weight, quad.gate, in_active, in_frac, in_odd_first};

  always_ff @(posedge clk)
    if (write_samples)
      sample_memory[write_pointer[POINTER_BITS-2:0]] <= capture;

  assign entry   = entry_memory[read_pointer[POINTER_BITS-2:0]];
  assign samples = sample_memory[read_pointer[POINTER_BITS-2:0]];
  assign pop     = write_pointer != read_pointer && &fetch_ready;

  assign entry_gate      = entry.gate;
  assign entry_active    = entry.active;
  assign entry_frac      = entry.frac;
  assign entry_odd_first = entry.odd_first;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : lanes
    logic [SAMPLE_BITS-1:0] even_sample, odd_sample;

    assign even_sample = samples[EVEN][lane];
    assign odd_sample  = samples[ODD][lane];

    assign fetch[lane].tag     = entry.tag;
    assign fetch[lane].gate    = entry_gate[lane];
    assign fetch[lane].active  = entry_active[lane];
    assign fetch[lane].frac    = entry_frac[lane];
    assign fetch[lane].weight  = entry.weight;
    assign fetch[lane].sample0 = !entry_active[lane] ? '0 : entry_odd_first[lane] ? odd_sample : even_sample;
    assign fetch[lane].sample1 = !entry_active[lane] ? '0 : entry_odd_first[lane] ? even_sample : odd_sample;
    assign fetch_valid[lane]   = write_pointer != read_pointer;
  end

  // The count covers the quad in the gather and the words in flight, so the
  // registered flag is set at one below the depth. It comes up set in reset,
  // so no quad is taken before the count has been seen once.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_pointer <= '0;
      count        <= '0;
      full         <= 1'b1;
    end else begin
      read_pointer <= read_pointer + pointer_t'(pop);
      count        <= count + pointer_t'(take) - pointer_t'(pop);
      full         <= count >= pointer_t'(FIFO_DEPTH - 1);
    end

  // STATUS
  assign head_held     = stage_valid && !retire;
  assign take_held     = quad_valid && full && (!stage_valid || retire);
  assign port_conflict = head_held;

`ifndef SYNTHESIS
  // CHECKS
  // The checks start once a reset has ended, because two-state simulation starts every
  // flop at random, reset synchronizers included.
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;
  assign checks_on = reset_seen && rst_n;

  always @(posedge clk) if (checks_on) begin
    if (count > pointer_t'(FIFO_DEPTH))
      $error("gather: count %0d over the FIFO depth", count);
    if (write_samples && pointer_t'(write_pointer - read_pointer) >= pointer_t'(FIFO_DEPTH))
      $error("gather: lane FIFOs written while full");
    if (write_pointer != read_pointer && fetch_ready != '0 && fetch_ready != '1)
      $error("gather: lanes %b take alone", fetch_ready);
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : record_check
    always @(posedge clk)
      if (checks_on && take && quad.lane[lane].active
          && (quad.lane[lane].index < 0 || quad.lane[lane].index > $signed(INDEX_BITS'(MAX_RECORD - 2))))
        $error("gather: active lane %0d asks for sample %0d outside the record",
               lane, quad.lane[lane].index);
  end
`endif

endmodule
