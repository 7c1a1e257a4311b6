// Twiddle W256^k for k = 0..191 from a first-octant table, by exchange and negation.
module chest_fft_twiddle (
  input  logic [7:0]         exponent,
  output logic signed [13:0] weight_re,
  output logic signed [13:0] weight_im
);

  // OCTANT TABLE
  // Entries are floor(4096 cos(2 pi t / 256) + 1/2) and floor(4096 sin(2 pi t / 256) + 1/2) for
  // t = 0..32, so that W256^0 = 1 and W256^64 = -j are exact.
  logic [2:0]  region;
  logic [4:0]  offset;
  logic [5:0]  index;
  logic [25:0] entry;

  assign region = exponent[7:5];
  assign offset = exponent[4:0];
  assign index = region[0] ? 6'd32 - {1'b0, offset} : {1'b0, offset};

  always_comb begin
    case (index)
      6'd0 : entry = {13'd4096, 13'd0};
      6'd1 : entry = {13'd4095, 13'd101};
      6'd2 : entry = {13'd4091, 13'd201};
      6'd3 : entry = {13'd4085, 13'd301};
      6'd4 : entry = {13'd4076, 13'd401};
      6'd5 : entry = {13'd4065, 13'd501};
      6'd6 : entry = {13'd4052, 13'd601};
      6'd7 : entry = {13'd4036, 13'd700};
      6'd8 : entry = {13'd4017, 13'd799};
      6'd9 : entry = {13'd3996, 13'd897};
      6'd10: entry = {13'd3973, 13'd995};
      6'd11: entry = {13'd3948, 13'd1092};
      6'd12: entry = {13'd3920, 13'd1189};
      6'd13: entry = {13'd3889, 13'd1285};
      6'd14: entry = {13'd3857, 13'd1380};
      6'd15: entry = {13'd3822, 13'd1474};
      6'd16: entry = {13'd3784, 13'd1567};
      6'd17: entry = {13'd3745, 13'd1660};
      6'd18: entry = {13'd3703, 13'd1751};
      6'd19: entry = {13'd3659, 13'd1842};
      6'd20: entry = {13'd3612, 13'd1931};
      6'd21: entry = {13'd3564, 13'd2019};
      6'd22: entry = {13'd3513, 13'd2106};
      6'd23: entry = {13'd3461, 13'd2191};
      6'd24: entry = {13'd3406, 13'd2276};
      6'd25: entry = {13'd3349, 13'd2359};
      6'd26: entry = {13'd3290, 13'd2440};
      6'd27: entry = {13'd3229, 13'd2520};
      6'd28: entry = {13'd3166, 13'd2598};
      6'd29: entry = {13'd3102, 13'd2675};
      6'd30: entry = {13'd3035, 13'd2751};
      6'd31: entry = {13'd2967, 13'd2824};
      6'd32: entry = {13'd2896, 13'd2896};
      default: entry = 26'd0;
    endcase
  end

  // SYMMETRY
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  assign cosine = {1'b0, entry[25:13]};
  assign sine = {1'b0, entry[12:0]};

  always_comb begin
    case (region)
      3'd0: begin
        weight_re = cosine;
        weight_im = -sine;
      end
      3'd1: begin
        weight_re = sine;
        weight_im = -cosine;
      end
      3'd2: begin
        weight_re = -sine;
        weight_im = -cosine;
      end
      3'd3: begin
        weight_re = -cosine;
        weight_im = -sine;
      end
      3'd4: begin
        weight_re = -cosine;
        weight_im = sine;
      end
      default: begin
        weight_re = -sine;
        weight_im = cosine;
      end
    endcase
  end

endmodule
