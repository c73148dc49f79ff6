// Carrier sine and cosine, round(7 cos) and round(7 sin) over 64 phases
module carrier_table (
    input  wire [5:0] phase,
    output wire [3:0] cosine,
    output wire [3:0] sine
);

    reg [7:0] entry;

    always @* begin
        case (phase)
            6'd0:  entry = 8'h70;
            6'd1:  entry = 8'h71;
            6'd2:  entry = 8'h71;
            6'd3:  entry = 8'h72;
            6'd4:  entry = 8'h63;
            6'd5:  entry = 8'h63;
            6'd6:  entry = 8'h64;
            6'd7:  entry = 8'h54;
            6'd8:  entry = 8'h55;
            6'd9:  entry = 8'h45;
            6'd10: entry = 8'h46;
            6'd11: entry = 8'h36;
            6'd12: entry = 8'h36;
            6'd13: entry = 8'h27;
            6'd14: entry = 8'h17;
            6'd15: entry = 8'h17;
            6'd16: entry = 8'h07;
            6'd17: entry = 8'hf7;
            6'd18: entry = 8'hf7;
            6'd19: entry = 8'he7;
            6'd20: entry = 8'hd6;
            6'd21: entry = 8'hd6;
            6'd22: entry = 8'hc6;
            6'd23: entry = 8'hc5;
            6'd24: entry = 8'hb5;
            6'd25: entry = 8'hb4;
            6'd26: entry = 8'ha4;
            6'd27: entry = 8'ha3;
            6'd28: entry = 8'ha3;
            6'd29: entry = 8'h92;
            6'd30: entry = 8'h91;
            6'd31: entry = 8'h91;
            6'd32: entry = 8'h90;
            6'd33: entry = 8'h9f;
            6'd34: entry = 8'h9f;
            6'd35: entry = 8'h9e;
            6'd36: entry = 8'had;
            6'd37: entry = 8'had;
            6'd38: entry = 8'hac;
            6'd39: entry = 8'hbc;
            6'd40: entry = 8'hbb;
            6'd41: entry = 8'hcb;
            6'd42: entry = 8'hca;
            6'd43: entry = 8'hda;
            6'd44: entry = 8'hda;
            6'd45: entry = 8'he9;
            6'd46: entry = 8'hf9;
            6'd47: entry = 8'hf9;
            6'd48: entry = 8'h09;
            6'd49: entry = 8'h19;
            6'd50: entry = 8'h19;
            6'd51: entry = 8'h29;
            6'd52: entry = 8'h3a;
            6'd53: entry = 8'h3a;
            6'd54: entry = 8'h4a;
            6'd55: entry = 8'h4b;
            6'd56: entry = 8'h5b;
            6'd57: entry = 8'h5c;
            6'd58: entry = 8'h6c;
            6'd59: entry = 8'h6d;
            6'd60: entry = 8'h6d;
            6'd61: entry = 8'h7e;
            6'd62: entry = 8'h7f;
            6'd63: entry = 8'h7f;
        endcase
    end

    assign cosine = entry[7:4];
    assign sine = entry[3:0];

endmodule
