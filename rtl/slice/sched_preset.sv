// Preset registers of the plane scheduler: shadow and active sets, commit, reload and the register bus.
module sched_preset (
  input  logic               clk,
  input  logic               rst_n,

  // REGISTER BUS, ANSWERED TWO CLOCKS AFTER THE STROBE
  output logic               bus_ready,         // tables cleared after a reset
  input  logic               bus_write,
  input  logic               bus_read,
  input  logic [15:0]        bus_address,       // with the strobe
  input  logic [31:0]        bus_wdata,
  output logic               bus_done,
  output logic               bus_refused,
  output logic [31:0]        bus_rdata,

  // COMMIT
  input  logic               commit,            // one clock
  input  logic               cancel,
  output logic               commit_refused,    // one clock, a commit during the reload
  input  logic               sequence_start,    // a sequence-start header judged in the clock before
  output logic               commit_pending,
  output logic               shadow_locked,
  output logic [7:0]         config_number,

  // COMMITTED SIZES, the shadow set, stable while a commit is pending
  output logic [5:0]         committed_lines,
  output logic [8:0]         committed_depths,
  output logic [4:0]         committed_sources,
  output logic [12:0]        committed_record_length,

  // ACTIVE SCALARS
  output logic [15:0]        active_r0,         // U12.4
  output logic [15:0]        active_dr,         // U8.8
  output logic signed [17:0] active_t_start,    // S11.6
  output logic [17:0]        active_tan2,       // U2.16
  output logic [5:0]         active_lines,
  output logic [8:0]         active_depths,
  output logic [4:0]         active_sources,
  output logic [12:0]        active_record_length,
  output logic [4:0]         active_lane_shift,

  // ACTIVE TABLES, READ ONE CLOCK AFTER THE REQUEST
  input  logic               reload_allowed,    // no emission reads the active tables
  output logic               active_busy,       // tables cleared or reloaded, or a reload waits
  input  logic               geometry_read,
  input  logic [7:0]         geometry_index,    // register address - 0x100
  output logic [17:0]        geometry_data,
  input  logic               segment_read,
  input  logic [7:0]         segment_index,     // {plane, subaperture, segment}
  output logic [16:0]        segment_start,
  output logic [17:0]        segment_slope,
  output logic [8:0]         segment_length
);

  localparam logic SHADOW = 1'b0;
  localparam logic ACTIVE = 1'b1;

  typedef enum logic [1:0] {
    NONE, GEOMETRY, SCALAR, SEGMENT
  } target_t;

  // ACCESS
  // The access is carried out in the clock of its strobe. The bus master must
  // wait for bus_ready after a reset, because the clearing cannot be waited for
  // on a bus with a fixed latency.
  logic                      clearing;
  logic                      go;

  assign go = bus_write || bus_read;
  assign bus_ready = !clearing;

  // DECODE
  target_t                   target;
  logic                      value_signed;
  logic                      in_range;
  logic [17:0]               wdata18;

  assign wdata18 = bus_wdata[17:0];

  function automatic logic fits(input logic [31:0] value, input int bits);
    return (value >> bits) == 32'd0;
  endfunction

  always_comb begin
    target = NONE;
    value_signed = 1'b1;
    in_range = 1'b1;
    if (bus_address[15:8] == 8'h01) begin
      case (bus_address[7:4])
        4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5: target = GEOMETRY;
        4'h6: if (bus_address[3:2] == 2'd0) target = GEOMETRY;
        4'h7: if (bus_address[3:0] <= 4'h8) target = SCALAR;
        4'h8, 4'h9: target = GEOMETRY;
        4'hC, 4'hD, 4'hE, 4'hF: begin
          target = GEOMETRY;
          if (bus_address[1:0] == 2'd3) begin  // source offset
            value_signed = 1'b0;
            in_range = fits(bus_wdata, 18);
          end
        end
        default: target = NONE;
      endcase
    end else if (bus_address[15:10] == 6'b000001 && bus_address[1:0] != 2'd3) begin
      target = SEGMENT;
      case (bus_address[1:0])
        2'd0: begin
          value_signed = 1'b0;
          in_range = fits(bus_wdata, 17) && bus_wdata[16:0] <= 17'h1_0000;
        end
        2'd2: begin value_signed = 1'b0; in_range = fits(bus_wdata, 9); end
        default: ;
      endcase
    end

    if (target == SCALAR) begin
      value_signed = bus_address[3:0] == 4'h2;
      case (bus_address[3:0])
        4'h0, 4'h1: in_range = fits(bus_wdata, 16);
        4'h3:       in_range = fits(bus_wdata, 18);
        4'h4:       in_range = fits(bus_wdata, 6) && bus_wdata[5:3] != 3'd0
                               && bus_wdata[5:3] != 3'd7 && bus_wdata[2:0] == 3'd0;
        4'h5:       in_range = fits(bus_wdata, 9) && bus_wdata[8:0] != 9'd0
                               && bus_wdata[8:0] <= 9'd384;
        4'h6:       in_range = fits(bus_wdata, 5) && bus_wdata[4:0] != 5'd0
                               && bus_wdata[4:0] <= 5'd16;
        4'h7:       in_range = fits(bus_wdata, 13) && bus_wdata[12:1] != 12'd0
                               && bus_wdata[12:0] <= 13'd4096;
        4'h8:       in_range = fits(bus_wdata, 5) && bus_wdata[4:0] != 5'd0;
        default:    in_range = 1'b1;
      endcase
    end
  end

  // COMMIT AND LOCK
  // The bridge judges a header against the pending bit of its own clock and reports it a
  // clock later, so the activation uses the bit of that clock. The set stays locked
  // through it, so a cancel just before the report lets no write in.
  logic                      reload_wait;
  logic                      reloading;
  logic                      pending_before;
  logic                      activate;
  logic                      commit_write, cancel_write;
  logic                      locked;
  logic                      preset_write;
  logic                      write_refused;

  assign activate = sequence_start && pending_before;
  assign locked = commit_pending || pending_before || reload_wait || reloading;
  assign commit_write = commit && !cancel;
  assign cancel_write = cancel;
  assign preset_write = go && bus_write && target != NONE && !locked && in_range;
  assign write_refused = go && bus_write && target != NONE && (locked || !in_range);
  assign shadow_locked = locked;

  // Activation wins over a cancel in the same clock, because the set has
  // already become active for the frame that the header opens.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      pending_before <= 1'b0;
      reload_wait <= 1'b0;
      config_number <= '0;
      commit_refused <= 1'b0;
    end else begin
      pending_before <= commit_pending && !activate;
      commit_refused <= commit_write && (reload_wait || reloading);
      if (activate) begin
        commit_pending <= 1'b0;
        reload_wait <= 1'b1;
        config_number <= config_number + 8'd1;
      end else if (cancel_write) begin
        commit_pending <= 1'b0;
      end else if (commit_write && !reload_wait && !reloading) begin
        commit_pending <= 1'b1;
      end
      if (reload_wait && reload_allowed) reload_wait <= 1'b0;
    end
  end

  // SCALARS
  logic [15:0]               shadow_r0, shadow_dr;
  logic [17:0]               shadow_t_start, shadow_tan2;
  logic [5:0]                shadow_lines;
  logic [8:0]                shadow_depths;
  logic [4:0]                shadow_sources;
  logic [12:0]               shadow_record_length;
  logic [4:0]                shadow_lane_shift;
  logic [31:0]               scalar_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_r0 <= '0;
      shadow_dr <= '0;
      shadow_t_start <= '0;
      shadow_tan2 <= '0;
      shadow_lines <= 6'd48;
      shadow_depths <= 9'd384;
      shadow_sources <= 5'd16;
      shadow_record_length <= 13'd4096;
      shadow_lane_shift <= 5'd22;
    end else if (preset_write && target == SCALAR) begin
      case (bus_address[3:0])
        4'h0: shadow_r0 <= bus_wdata[15:0];
        4'h1: shadow_dr <= bus_wdata[15:0];
        4'h2: shadow_t_start <= wdata18;
        4'h3: shadow_tan2 <= wdata18;
        4'h4: shadow_lines <= bus_wdata[5:0];
        4'h5: shadow_depths <= bus_wdata[8:0];
        4'h6: shadow_sources <= bus_wdata[4:0];
        4'h7: shadow_record_length <= bus_wdata[12:0];
        default: shadow_lane_shift <= bus_wdata[4:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_r0 <= '0;
      active_dr <= '0;
      active_t_start <= '0;
      active_tan2 <= '0;
      active_lines <= 6'd48;
      active_depths <= 9'd384;
      active_sources <= 5'd16;
      active_record_length <= 13'd4096;
      active_lane_shift <= 5'd22;
    end else if (activate) begin
      active_r0 <= shadow_r0;
      active_dr <= shadow_dr;
      active_t_start <= shadow_t_start;
      active_tan2 <= shadow_tan2;
      active_lines <= shadow_lines;
      active_depths <= shadow_depths;
      active_sources <= shadow_sources;
      active_record_length <= shadow_record_length;
      active_lane_shift <= shadow_lane_shift;
    end
  end

  assign committed_lines = shadow_lines;
  assign committed_depths = shadow_depths;
  assign committed_sources = shadow_sources;
  assign committed_record_length = shadow_record_length;

  always_comb begin
    case (bus_address[3:0])
      4'h0:    scalar_value = 32'(shadow_r0);
      4'h1:    scalar_value = 32'(shadow_dr);
      4'h2:    scalar_value = 32'($signed(shadow_t_start));
      4'h3:    scalar_value = 32'(shadow_tan2);
      4'h4:    scalar_value = 32'(shadow_lines);
      4'h5:    scalar_value = 32'(shadow_depths);
      4'h6:    scalar_value = 32'(shadow_sources);
      4'h7:    scalar_value = 32'(shadow_record_length);
      default: scalar_value = 32'(shadow_lane_shift);
    endcase
  end

  // TABLES
  // Bank 0 holds the shadow set and bank 1 the active set. Port A serves the
  // bus and reads the shadow side of a reload, port B serves the scheduler
  // and writes the active side.
  logic [7:0]                clear_index;
  logic [7:0]                reload_index;
  logic                      reload_read;
  logic                      reload_write;
  logic [7:0]                reload_write_index;

  logic                      a_en, a_we_geometry, a_we_start, a_we_slope, a_we_length;
  logic [8:0]                a_geometry_address, a_segment_address;
  logic [17:0]               a_geometry_wdata, a_slope_wdata;
  logic [16:0]               a_start_wdata;
  logic [8:0]                a_length_wdata;
  logic [17:0]               a_geometry_rdata, a_slope_rdata;
  logic [16:0]               a_start_rdata;
  logic [8:0]                a_length_rdata;

  logic                      b_geometry_en, b_segment_en, b_we;
  logic [8:0]                b_geometry_address, b_segment_address;

  assign reload_read = reloading && !go;

  always_comb begin
    a_en = 1'b0;
    a_we_geometry = 1'b0;
    a_we_start = 1'b0;
    a_we_slope = 1'b0;
    a_we_length = 1'b0;
    a_geometry_address = {SHADOW, bus_address[7:0]};
    a_segment_address = {SHADOW, bus_address[9:2]};
    a_geometry_wdata = wdata18;
    a_start_wdata = bus_wdata[16:0];
    a_slope_wdata = wdata18;
    a_length_wdata = bus_wdata[8:0];
    if (clearing) begin
      a_en = 1'b1;
      a_we_geometry = 1'b1;
      a_we_start = 1'b1;
      a_we_slope = 1'b1;
      a_we_length = 1'b1;
      a_geometry_address = {SHADOW, clear_index};
      a_segment_address = {SHADOW, clear_index};
      a_geometry_wdata = '0;
      a_start_wdata = '0;
      a_slope_wdata = '0;
      a_length_wdata = '0;
    end else if (go) begin
      a_en = target == GEOMETRY || target == SEGMENT;
      a_we_geometry = preset_write && target == GEOMETRY;
      a_we_start = preset_write && target == SEGMENT && bus_address[1:0] == 2'd0;
      a_we_slope = preset_write && target == SEGMENT && bus_address[1:0] == 2'd1;
      a_we_length = preset_write && target == SEGMENT && bus_address[1:0] == 2'd2;
    end else if (reload_read) begin
      a_en = 1'b1;
      a_geometry_address = {SHADOW, reload_index};
      a_segment_address = {SHADOW, reload_index};
    end
  end

  assign b_we = clearing || reload_write;
  assign b_geometry_en = b_we || geometry_read;
  assign b_segment_en = b_we || segment_read;
  assign b_geometry_address = clearing ? {ACTIVE, clear_index}
                            : reload_write ? {ACTIVE, reload_write_index}
                            : {ACTIVE, geometry_index};
  assign b_segment_address = clearing ? {ACTIVE, clear_index}
                           : reload_write ? {ACTIVE, reload_write_index}
                           : {ACTIVE, segment_index};

  slice_sram_dp #(.WIDTH(18), .DEPTH(512)) u_geometry (
    .clk,
    .a_en, .a_we(a_we_geometry), .a_addr(a_geometry_address), .a_wdata(a_geometry_wdata),
    .a_rdata(a_geometry_rdata),
    .b_en(b_geometry_en), .b_we, .b_addr(b_geometry_address),
    .b_wdata(clearing ? 18'd0 : a_geometry_rdata), .b_rdata(geometry_data)
  );

  slice_sram_dp #(.WIDTH(17), .DEPTH(512)) u_segment_start (
    .clk,
    .a_en, .a_we(a_we_start), .a_addr(a_segment_address), .a_wdata(a_start_wdata),
    .a_rdata(a_start_rdata),
    .b_en(b_segment_en), .b_we, .b_addr(b_segment_address),
    .b_wdata(clearing ? 17'd0 : a_start_rdata), .b_rdata(segment_start)
  );

  slice_sram_dp #(.WIDTH(18), .DEPTH(512)) u_segment_slope (
    .clk,
    .a_en, .a_we(a_we_slope), .a_addr(a_segment_address), .a_wdata(a_slope_wdata),
    .a_rdata(a_slope_rdata),
    .b_en(b_segment_en), .b_we, .b_addr(b_segment_address),
    .b_wdata(clearing ? 18'd0 : a_slope_rdata), .b_rdata(segment_slope)
  );

  slice_sram_dp #(.WIDTH(9), .DEPTH(512)) u_segment_length (
    .clk,
    .a_en, .a_we(a_we_length), .a_addr(a_segment_address), .a_wdata(a_length_wdata),
    .a_rdata(a_length_rdata),
    .b_en(b_segment_en), .b_we, .b_addr(b_segment_address),
    .b_wdata(clearing ? 9'd0 : a_length_rdata), .b_rdata(segment_length)
  );

  // CLEAR AND RELOAD
  // A reset clears both banks in 256 clocks. A reload copies all 256 entries
  // of every table from the shadow to the active bank, one per clock that
  // the bus leaves port A free, and writes each on port B a clock later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      reloading <= 1'b0;
      reload_index <= '0;
      reload_write <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'hFF) clearing <= 1'b0;
      end

      if (reload_wait && reload_allowed) begin
        reloading <= 1'b1;
        reload_index <= '0;
      end else if (reload_read) begin
        reload_index <= reload_index + 8'd1;
        if (reload_index == 8'hFF) reloading <= 1'b0;
      end
      reload_write <= reload_read;
      reload_write_index <= reload_index;
    end
  end

  assign active_busy = clearing || reload_wait || reloading || reload_write;

`ifndef SYNTHESIS
  // CHECKS
  // The checks start once a reset has ended, because two-state simulation starts every
  // flop at random, reset synchronizers included.
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n) reset_seen <= 1'b1;
  assign checks_on = reset_seen && rst_n;

  always @(posedge clk)
    if (checks_on && clearing && go)
      $error("sched_preset: register access before bus_ready");
`endif

  // RESPONSE
  logic                      respond;
  logic                      respond_refused;
  target_t                   respond_target;
  logic                      respond_signed;
  logic [1:0]                respond_field;
  logic [31:0]               respond_scalar;
  logic [31:0]               table_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond <= 1'b0;
      bus_done <= 1'b0;
    end else begin
      respond <= go;
      bus_done <= respond;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      respond_refused <= write_refused;
      if (bus_write) respond_target <= NONE;
      else respond_target <= target;
      respond_signed <= value_signed;
      respond_field <= bus_address[1:0];
      respond_scalar <= scalar_value;
    end
  end

  always_comb begin
    case (respond_field)
      2'd0:    table_value = 32'(a_start_rdata);
      2'd1:    table_value = 32'($signed(a_slope_rdata));
      default: table_value = 32'(a_length_rdata);
    endcase
    if (respond_target == GEOMETRY)
      table_value = respond_signed ? 32'($signed(a_geometry_rdata)) : 32'(a_geometry_rdata);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_refused <= 1'b0;
      bus_rdata <= '0;
    end else if (respond) begin
      bus_refused <= respond_refused;
      case (respond_target)
        SCALAR:            bus_rdata <= respond_scalar;
        GEOMETRY, SEGMENT: bus_rdata <= table_value;
        default:           bus_rdata <= '0;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (checks_on && (clearing || reloading || reload_write) && (geometry_read || segment_read))
      $error("sched_preset: active table read while it is cleared or reloaded");
`endif

endmodule
