// FFT engine types and functions

package fft_pkg;

  // Frame attributes that travel with each frame
  typedef struct packed {
    logic       valid;
    logic       inverse;
    logic [3:0] scale;
    logic [3:0] tag;
  } fft_control_t;

  // Rotation pipeline depths by kind
  localparam int QUARTER_LATENCY = 1;
  localparam int EIGHTH_LATENCY = 4;
  localparam int SIXTEENTH_LATENCY = 4;
  localparam int GENERAL_LATENCY = 4;

  // Cycles from the rotator input to its output after a stage
  function automatic int rotation_latency(input int stage);
    case (stage)
      1, 5: return QUARTER_LATENCY;
      2, 6: return EIGHTH_LATENCY;
      3, 7: return SIXTEENTH_LATENCY;
      4: return GENERAL_LATENCY;
      default: return 0;
    endcase
  endfunction

  // Cycles from a stage input to its output
  function automatic int stage_latency(input int stage);
    return (256 >> stage) + 1 + rotation_latency(stage);
  endfunction

  // Clamp to the signed 16-bit range
  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // Negate with saturation
  function automatic logic [15:0] negate16(input logic signed [15:0] value);
    return saturate16(-20'(value));
  endfunction

  // Add or subtract two parts, then halve with rounding or keep, and saturate. The rounding
  // one rides in the adder, and only the difference 32767 - (-32768) overflows when halved.
  function automatic logic [15:0] butterfly(
    input logic signed [15:0] first,
    input logic signed [15:0] second,
    input logic               subtract,
    input logic               halve
  );
    logic [17:0] total;
    logic        overflow;
    total = 18'(first) + (subtract ? ~18'(second) : 18'(second)) + 18'({halve & subtract, halve ^ subtract});
    overflow = halve ? !total[17] && total[16] : total[16] != total[15];
    if (overflow) begin
      return (total[17] && !halve) ? 16'h8000 : 16'h7fff;
    end
    return halve ? total[16:1] : total[15:0];
  endfunction

endpackage
