// Chirp generator

module chirp_generator (
  input  logic        clk,
  input  logic        reseed,
  input  logic [47:0] seed_d1,
  input  logic [39:0] seed_d2,
  input  logic [23:0] seed_d3,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [47:0] phase;
  logic [47:0] first;
  logic [47:0] second;
  logic [47:0] third;
  logic [47:0] phase_sum;
  logic [47:0] first_sum;
  logic [47:0] second_sum;

  assign third = {{24{seed_d3[23]}}, seed_d3};

  // Advance the recurrence, with the seed mux behind each adder to keep the loop short
  assign phase_sum = phase + first;
  assign first_sum = first + second;
  assign second_sum = second + third;

  always_ff @(posedge clk) begin
    phase <= reseed ? 48'd0 : phase_sum;
    first <= reseed ? seed_d1 : first_sum;
    second <= reseed ? {{8{seed_d2[39]}}, seed_d2} : second_sum;
  end

  // Round the phase to 12 bits
  logic [11:0] index;

  always_ff @(posedge clk) begin
    index <= phase[47:36] + 12'(phase[35]);
  end

  // Fold the index into the first octant
  logic [1:0] quadrant;
  logic       mirror;
  logic [9:0] octant_index;
  logic       upper_octant;

  assign upper_octant = index[9] && index[8:0] != 9'd0;

  always_ff @(posedge clk) begin
    quadrant <= index[11:10];
    mirror <= upper_octant;
    octant_index <= upper_octant ? 10'd0 - index[9:0] : index[9:0];
  end

  // Look up the octant table
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [1:0]  table_quadrant;
  logic        table_mirror;

  chirp_rom u_rom (
    .clk    (clk),
    .index  (octant_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    table_quadrant <= quadrant;
    table_mirror <= mirror;
  end

  // Swap and negate into the quadrant
  logic [15:0] quarter_cosine;
  logic [15:0] quarter_sine;

  assign quarter_cosine = {1'b0, table_mirror ? table_sine : table_cosine};
  assign quarter_sine = {1'b0, table_mirror ? table_cosine : table_sine};

  always_ff @(posedge clk) begin
    case (table_quadrant)
      2'd0: begin
        cosine <= quarter_cosine;
        sine <= quarter_sine;
      end
      2'd1: begin
        cosine <= 16'd0 - quarter_sine;
        sine <= quarter_cosine;
      end
      2'd2: begin
        cosine <= 16'd0 - quarter_cosine;
        sine <= 16'd0 - quarter_sine;
      end
      default: begin
        cosine <= quarter_sine;
        sine <= 16'd0 - quarter_cosine;
      end
    endcase
  end

endmodule
