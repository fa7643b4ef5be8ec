// Cross-power sample of two stored bins by a rotation CORDIC and an exact quadrant turn.
module tdoa_cross_power (
  input  logic               clk,
  input  logic               live,
  input  logic [15:0]        bin_a,
  input  logic [15:0]        bin_b,
  input  logic [8:0]         position,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic [8:0]         out_position
);

  localparam int STEPS = 12;
  localparam int LATENCY = STEPS + 1;

  // Angle accumulator width before each step. The residual angle shrinks with every step, and an
  // exhaustive run over all 1,024 residuals shows these widths never overflow.
  function automatic int angle_width(input int step);
    case (step)
      1: return 14;
      2: return 14;
      default: return 16 - step;
    endcase
  endfunction

  function automatic int angle_step(input int step);
    case (step)
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      default: return 5;
    endcase
  endfunction

  // WEIGHT AND PHASE DIFFERENCE
  logic [3:0]  weight_a;
  logic [3:0]  weight_b;
  logic [3:0]  weight;
  logic [11:0] difference;

  assign weight_a = bin_a[15:12];
  assign weight_b = bin_b[15:12];
  assign weight = !live ? 4'd0 : (weight_a < weight_b) ? weight_a : weight_b;
  assign difference = bin_a[11:0] - bin_b[11:0];

  // The first step always turns forward from (77 c, 0), so it is done here: x and y both become
  // 77 c and 8192 leaves the angle, which only inverts its top bit.
  logic signed [11:0] start_x;
  logic signed [13:0] start_z;
  logic [1:0]         start_quadrant;

  always_ff @(posedge clk) begin
    start_x <= 12'(weight) * 12'd77;
    start_z <= {!difference[9], difference[8:0], 4'b0000};
    start_quadrant <= difference[11:10];
  end

  // ROTATION STEPS
  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic [1:0]         quadrant;
  end

  for (genvar step = 1; step < STEPS; step++) begin : g_angle
    logic signed [angle_width(step)-1:0] z;
  end

  assign g_step[1].x = start_x;
  assign g_step[1].y = start_x;
  assign g_angle[1].z = start_z;
  assign g_step[1].quadrant = start_quadrant;

  for (genvar step = 1; step < STEPS; step++) begin : g_rotate
    localparam int WIDTH = angle_width(step);

    always_ff @(posedge clk) begin
      if (!g_angle[step].z[WIDTH-1]) begin
        g_step[step+1].x <= g_step[step].x - (g_step[step].y >>> step);
        g_step[step+1].y <= g_step[step].y + (g_step[step].x >>> step);
      end else begin
        g_step[step+1].x <= g_step[step].x + (g_step[step].y >>> step);
        g_step[step+1].y <= g_step[step].y - (g_step[step].x >>> step);
      end
      g_step[step+1].quadrant <= g_step[step].quadrant;
    end

    if (step + 1 < STEPS) begin : g_next_angle
      localparam int NEXT_WIDTH = angle_width(step + 1);
      logic signed [WIDTH-1:0] z_next;

      assign z_next = g_angle[step].z[WIDTH-1] ? g_angle[step].z + WIDTH'(angle_step(step)) : g_angle[step].z - WIDTH'(angle_step(step));

      always_ff @(posedge clk) begin
        g_angle[step+1].z <= NEXT_WIDTH'(z_next);
      end
    end
  end

  // QUADRANT TURN
  logic signed [11:0] final_x;
  logic signed [11:0] final_y;

  assign final_x = g_step[STEPS].x;
  assign final_y = g_step[STEPS].y;

  always_ff @(posedge clk) begin
    case (g_step[STEPS].quadrant)
      2'd0: begin
        out_re <= final_x;
        out_im <= final_y;
      end
      2'd1: begin
        out_re <= -final_y;
        out_im <= final_x;
      end
      2'd2: begin
        out_re <= -final_x;
        out_im <= -final_y;
      end
      default: begin
        out_re <= final_y;
        out_im <= -final_x;
      end
    endcase
    out_position <= position - 9'(LATENCY - 1);
  end

endmodule
