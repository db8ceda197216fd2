// Transmit line setup on one shared multiplier: Q0 and dQ0 of a walker in 2^-16.
module line_setup (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [15:0]                      r0,              // U12.4
  input  logic [15:0]                      dr,              // U8.8
  input  logic signed [17:0]               target_x,        // q, S13.4
  input  logic signed [17:0]               target_y,
  input  logic signed [17:0]               target_z,

  input  logic                             direction_valid,
  output logic                             direction_ready,
  input  logic                             direction_first, // first walker of a pair
  input  logic signed [17:0]               u_x,             // S1.16
  input  logic signed [17:0]               u_y,
  input  logic signed [17:0]               u_z,

  output logic                             result_valid,
  output logic signed [47:0]               result_q0,       // 2^-16
  output logic signed [47:0]               result_dq0
);

  localparam int ACC_BITS    = 62;
  localparam int Q_BITS      = 48;

  typedef enum logic [1:0] {IDLE, CONSTANTS, PRODUCTS, HANDOFF} phase_t;

  phase_t                          phase;
  logic [4:0]                      step;
  logic signed [17:0]              direction [3];

  function automatic logic signed [17:0] positive(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  // MULTIPLIER
  // One product per clock, two clocks from operands to product.
  logic signed [17:0]              operand_a, operand_b;
  logic signed [35:0]              product;
  logic signed [ACC_BITS-1:0]      acc;
  logic signed [ACC_BITS-1:0]      wide_product;

  always_ff @(posedge clk) product <= operand_a * operand_b;
  assign wide_product = ACC_BITS'(product);

  // PAIR CONSTANTS
  logic signed [Q_BITS-1:0]        q_constant;             // r0^2 + |q|^2, 2^-16
  logic signed [Q_BITS-1:0]        dq_constant;            // 2 r0 dr + dr^2, 2^-16

  // NORMALIZED PROJECTION
  // b = u . q / |u| in 2^-24, with 1 / |u| = 1 + c 2^-40 from the series
  // 1 - n/2 + 3 n^2 / 8 of n = |u|^2 - 1.
  logic signed [36:0]              projection;             // u . q, 2^-20
  logic signed [17:0]              norm;                   // |u|^2 - 1, 2^-32
  logic signed [25:0]              correction;             // c
  logic signed [40:0]              b;                      // 2^-24
  logic signed [ACC_BITS-1:0]      r0_b;                   // r0 b, 2^-28
  logic signed [25:0]              correction_next;
  logic signed [40:0]              b_next;
  logic signed [Q_BITS-1:0]        q0_next;
  logic signed [Q_BITS-1:0]        dq0_next;

  assign correction_next = -(26'(norm) <<< 7) + 26'(acc >>> 27) + 26'(acc[26]);
  assign b_next = (41'(projection) <<< 4) + 41'(acc >>> 36) + 41'(acc[35]);

  // rnd16(2 r0 b) = (T >> 11) + T[10], rnd16(2 dr b) = (U >> 15) + U[14]
  assign q0_next = q_constant - Q_BITS'(r0_b >>> 11) - Q_BITS'(r0_b[10]);
  assign dq0_next = dq_constant - Q_BITS'(acc >>> 15) - Q_BITS'(acc[14]);

  // PRODUCT SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      direction_ready <= 1'b0;
    end else begin
      step <= step + 5'd1;
      operand_a <= '0;
      operand_b <= '0;

      case (phase)
        IDLE: begin
          direction_ready <= 1'b1;
          if (direction_valid && direction_ready) begin
            direction_ready <= 1'b0;
            direction[0] <= u_x;
            direction[1] <= u_y;
            direction[2] <= u_z;
            step <= '0;
            if (direction_first) phase <= CONSTANTS;
            else phase <= PRODUCTS;
          end
        end

        // r0^2 + |q|^2, then (r0 dr << 5) + dr^2
        CONSTANTS: begin
          case (step)
            5'd0: begin operand_a <= positive({1'b0, r0}); operand_b <= positive({1'b0, r0}); end
            5'd1: begin operand_a <= target_x; operand_b <= target_x; end
            5'd2: begin operand_a <= target_y; operand_b <= target_y; acc <= wide_product; end
            5'd3: begin operand_a <= target_z; operand_b <= target_z; acc <= acc + wide_product; end
            5'd4: begin
              operand_a <= positive({1'b0, r0});
              operand_b <= positive({1'b0, dr});
              acc <= acc + wide_product;
            end
            5'd5: begin
              operand_a <= positive({1'b0, dr});
              operand_b <= positive({1'b0, dr});
              acc <= acc + wide_product;
            end
            5'd6: begin q_constant <= Q_BITS'(acc <<< 8); acc <= wide_product; end
            5'd7: acc <= (acc <<< 5) + wide_product;
            default: begin
              dq_constant <= Q_BITS'(acc);
              step <= '0;
              phase <= PRODUCTS;
            end
          endcase
        end

        // u . q and |u|^2, then n^2 twice for 3 n^2, then (u . q) c in four
        // partial products, then r0 b and dr b in three each
        PRODUCTS: begin
          case (step)
            5'd0: begin operand_a <= direction[0]; operand_b <= target_x; end
            5'd1: begin operand_a <= direction[1]; operand_b <= target_y; end
            5'd2: begin operand_a <= direction[2]; operand_b <= target_z; acc <= wide_product; end
            5'd3: begin
              operand_a <= direction[0];
              operand_b <= direction[0];
              acc <= acc + wide_product;
            end
            5'd4: begin
              operand_a <= direction[1];
              operand_b <= direction[1];
              acc <= acc + wide_product;
            end
            5'd5: begin
              operand_a <= direction[2];
              operand_b <= direction[2];
              projection <= 37'(acc);
              acc <= wide_product;
            end
            5'd6: acc <= acc + wide_product;
            5'd7: acc <= acc + wide_product;
            5'd8: begin
              norm <= 18'(acc - (ACC_BITS'(1) <<< 32));
              operand_a <= 18'(acc - (ACC_BITS'(1) <<< 32));
              operand_b <= 18'(acc - (ACC_BITS'(1) <<< 32));
            end
            5'd9: begin operand_a <= norm; operand_b <= norm; end
            5'd10: acc <= wide_product;
            5'd11: acc <= (acc <<< 1) + wide_product;
            5'd12: begin
              correction <= correction_next;
              operand_a <= 18'(projection >>> 17);
              operand_b <= 18'(correction_next >>> 17);
            end
            5'd13: begin
              operand_a <= 18'(projection >>> 17);
              operand_b <= positive(correction[16:0]);
            end
            5'd14: begin
              operand_a <= positive(projection[16:0]);
              operand_b <= 18'(correction >>> 17);
              acc <= wide_product;
            end
            5'd15: begin
              operand_a <= positive(projection[16:0]);
              operand_b <= positive(correction[16:0]);
              acc <= (acc <<< 17) + wide_product;
            end
            5'd16: acc <= acc + wide_product;
            5'd17: acc <= (acc <<< 17) + wide_product;
            5'd18: b <= b_next;
            5'd19: begin operand_a <= positive({1'b0, r0}); operand_b <= 18'(b >>> 34); end
            5'd20: begin operand_a <= positive({1'b0, r0}); operand_b <= positive(b[33:17]); end
            5'd21: begin
              operand_a <= positive({1'b0, r0});
              operand_b <= positive(b[16:0]);
              acc <= wide_product;
            end
            5'd22: begin
              operand_a <= positive({1'b0, dr});
              operand_b <= 18'(b >>> 34);
              acc <= (acc <<< 17) + wide_product;
            end
            5'd23: begin
              operand_a <= positive({1'b0, dr});
              operand_b <= positive(b[33:17]);
              acc <= (acc <<< 17) + wide_product;
            end
            5'd24: begin
              operand_a <= positive({1'b0, dr});
              operand_b <= positive(b[16:0]);
              r0_b <= acc;
              acc <= wide_product;
            end
            5'd25: acc <= (acc <<< 17) + wide_product;
            default: begin
              acc <= (acc <<< 17) + wide_product;
              phase <= HANDOFF;
            end
          endcase
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= phase == HANDOFF;
      if (phase == HANDOFF) begin
        result_q0 <= q0_next;
        result_dq0 <= dq0_next;
      end
    end
  end

endmodule
