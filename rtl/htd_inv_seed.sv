// ===========================================================================
// htd_inv_seed.sv  reciprocal seed for the Newton-Raphson steps
// ===========================================================================

module htd_inv_seed (
  input  logic [31:0] divisor,
  output logic [31:0] seed
);

  logic [7:0]  exponent;
  logic [22:0] fraction;

  assign exponent = divisor[30:23];

  // floor(2^31 / (129 + 2i)) less its leading one, i = divisor[22:17]
  always_comb begin
    case (divisor[22:17])
      6'd0 : fraction = 23'h7e03f8;
      6'd1 : fraction = 23'h7a232c;
      6'd2 : fraction = 23'h76603d;
      6'd3 : fraction = 23'h72b9d6;
      6'd4 : fraction = 23'h6f2eb7;
      6'd5 : fraction = 23'h6bbdb2;
      6'd6 : fraction = 23'h6865ac;
      6'd7 : fraction = 23'h652598;
      6'd8 : fraction = 23'h61fc78;
      6'd9 : fraction = 23'h5ee95c;
      6'd10: fraction = 23'h5beb61;
      6'd11: fraction = 23'h5901b2;
      6'd12: fraction = 23'h562b80;
      6'd13: fraction = 23'h53680d;
      6'd14: fraction = 23'h50b69f;
      6'd15: fraction = 23'h4e168a;
      6'd16: fraction = 23'h4b8727;
      6'd17: fraction = 23'h4907da;
      6'd18: fraction = 23'h46980c;
      6'd19: fraction = 23'h44372f;
      6'd20: fraction = 23'h41e4bb;
      6'd21: fraction = 23'h3fa02f;
      6'd22: fraction = 23'h3d6910;
      6'd23: fraction = 23'h3b3ee7;
      6'd24: fraction = 23'h392143;
      6'd25: fraction = 23'h370fbb;
      6'd26: fraction = 23'h3509e6;
      6'd27: fraction = 23'h330f63;
      6'd28: fraction = 23'h311fd3;
      6'd29: fraction = 23'h2f3add;
      6'd30: fraction = 23'h2d602b;
      6'd31: fraction = 23'h2b8f69;
      6'd32: fraction = 23'h29c84a;
      6'd33: fraction = 23'h280a80;
      6'd34: fraction = 23'h2655c4;
      6'd35: fraction = 23'h24a9cf;
      6'd36: fraction = 23'h23065e;
      6'd37: fraction = 23'h216b31;
      6'd38: fraction = 23'h1fd809;
      6'd39: fraction = 23'h1e4cad;
      6'd40: fraction = 23'h1cc8e1;
      6'd41: fraction = 23'h1b4c6f;
      6'd42: fraction = 23'h19d722;
      6'd43: fraction = 23'h1868c8;
      6'd44: fraction = 23'h17012e;
      6'd45: fraction = 23'h15a025;
      6'd46: fraction = 23'h144580;
      6'd47: fraction = 23'h12f113;
      6'd48: fraction = 23'h11a2b3;
      6'd49: fraction = 23'h105a38;
      6'd50: fraction = 23'h0f1779;
      6'd51: fraction = 23'h0dda52;
      6'd52: fraction = 23'h0ca29c;
      6'd53: fraction = 23'h0b7034;
      6'd54: fraction = 23'h0a42f8;
      6'd55: fraction = 23'h091ac7;
      6'd56: fraction = 23'h07f780;
      6'd57: fraction = 23'h06d905;
      6'd58: fraction = 23'h05bf37;
      6'd59: fraction = 23'h04a9f9;
      6'd60: fraction = 23'h039930;
      6'd61: fraction = 23'h028cbf;
      6'd62: fraction = 23'h01848d;
      6'd63: fraction = 23'h008080;
      default: fraction = 23'h000000;
    endcase
  end

  assign seed = (exponent >= 8'd253) ? 32'd0
              : {divisor[31], 8'd253 - exponent, fraction};

endmodule
