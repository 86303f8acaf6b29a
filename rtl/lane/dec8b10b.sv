// One 8b/10b symbol decoder with running-disparity checks.
module dec8b10b (
    input  logic [9:0] symbol,   // bit 0 is a, bit 9 is j
    input  logic       rd_in,    // 1 for RD+
    output logic [7:0] data,     // HGF EDCBA
    output logic       k,
    output logic       err,
    output logic       rd_out
);

    logic [5:0] abcdei;
    logic [3:0] fghj;

    assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
    assign fghj   = {symbol[6], symbol[7], symbol[8], symbol[9]};

    // 5B/6B SUB-BLOCK
    logic [4:0] low;
    logic       low_valid;
    logic       k28;

    always_comb begin
        low_valid = 1'b1;
        k28       = 1'b0;
        case (abcdei)
            6'b100111, 6'b011000: low = 5'd0;
            6'b011101, 6'b100010: low = 5'd1;
            6'b101101, 6'b010010: low = 5'd2;
            6'b110001:            low = 5'd3;
            6'b110101, 6'b001010: low = 5'd4;
            6'b101001:            low = 5'd5;
            6'b011001:            low = 5'd6;
            6'b111000, 6'b000111: low = 5'd7;
            6'b111001, 6'b000110: low = 5'd8;
            6'b100101:            low = 5'd9;
            6'b010101:            low = 5'd10;
            6'b110100:            low = 5'd11;
            6'b001101:            low = 5'd12;
            6'b101100:            low = 5'd13;
            6'b011100:            low = 5'd14;
            6'b010111, 6'b101000: low = 5'd15;
            6'b011011, 6'b100100: low = 5'd16;
            6'b100011:            low = 5'd17;
            6'b010011:            low = 5'd18;
            6'b110010:            low = 5'd19;
            6'b001011:            low = 5'd20;
            6'b101010:            low = 5'd21;
            6'b011010:            low = 5'd22;
            6'b111010, 6'b000101: low = 5'd23;
            6'b110011, 6'b001100: low = 5'd24;
            6'b100110:            low = 5'd25;
            6'b010110:            low = 5'd26;
            6'b110110, 6'b001001: low = 5'd27;
            6'b001110:            low = 5'd28;
            6'b101110, 6'b010001: low = 5'd29;
            6'b011110, 6'b100001: low = 5'd30;
            6'b101011, 6'b010100: low = 5'd31;
            6'b001111, 6'b110000: begin
                low = 5'd28;
                k28 = 1'b1;
            end
            default: begin
                low       = 5'd0;
                low_valid = 1'b0;
            end
        endcase
    end

    // 3B/4B SUB-BLOCK
    // K28 sent from RD+ carries the complement of the RD- sub-block, so it is
    // inverted back before the lookup.
    logic [3:0] fghj_lookup;
    logic [2:0] high;
    logic       high_valid;

    assign fghj_lookup = (k28 && abcdei == 6'b110000) ? ~fghj : fghj;

    always_comb begin
        high_valid = 1'b1;
        case (fghj_lookup)
            4'b1011, 4'b0100: high = 3'd0;
            4'b1001:          high = 3'd1;
            4'b0101:          high = 3'd2;
            4'b1100, 4'b0011: high = 3'd3;
            4'b1101, 4'b0010: high = 3'd4;
            4'b1010:          high = 3'd5;
            4'b0110:          high = 3'd6;
            4'b1110, 4'b0001,
            4'b0111, 4'b1000: high = 3'd7;
            default: begin
                high       = 3'd0;
                high_valid = 1'b0;
            end
        endcase
    end

    // ALTERNATE D.X.7 AND K.X.7
    logic low_a7_minus;   // 17, 18, 20 use A7 after RD-
    logic low_a7_plus;    // 11, 13, 14 use A7 after RD+
    logic low_k7;         // 23, 27, 29, 30 carry K.x.7
    logic seven_err;

    assign low_a7_minus = !k28 && (low == 5'd17 || low == 5'd18 || low == 5'd20);
    assign low_a7_plus  = !k28 && (low == 5'd11 || low == 5'd13 || low == 5'd14);
    assign low_k7       = !k28 && (low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30);

    always_comb begin
        seven_err = 1'b0;
        if (fghj == 4'b1110 && (low_a7_minus || k28)) begin
            seven_err = 1'b1;
        end
        if (fghj == 4'b0001 && (low_a7_plus || k28)) begin
            seven_err = 1'b1;
        end
        if (fghj == 4'b0111 && !(low_a7_minus || low_k7 || k28)) begin
            seven_err = 1'b1;
        end
        if (fghj == 4'b1000 && !(low_a7_plus || low_k7 || k28)) begin
            seven_err = 1'b1;
        end
    end

    // DISPARITY
    // A balanced sub-block leaves the disparity as it was, except 111000 and
    // 1100, which end RD-, and 000111 and 0011, which end RD+.
    logic [2:0] ones6;
    logic [2:0] ones4;
    logic       six_ends_plus;
    logic       six_ends_minus;
    logic       six_needs_minus;
    logic       six_needs_plus;
    logic       four_ends_plus;
    logic       four_ends_minus;
    logic       four_needs_minus;
    logic       four_needs_plus;
    logic       rd_middle;

    assign ones6 = 3'(abcdei[0]) + 3'(abcdei[1]) + 3'(abcdei[2]) + 3'(abcdei[3]) + 3'(abcdei[4]) + 3'(abcdei[5]);
    assign ones4 = 3'(fghj[0]) + 3'(fghj[1]) + 3'(fghj[2]) + 3'(fghj[3]);

    assign six_ends_plus   = (ones6 > 3'd3) || (abcdei == 6'b000111);
    assign six_ends_minus  = (ones6 < 3'd3) || (abcdei == 6'b111000);
    assign six_needs_minus = (ones6 > 3'd3) || (abcdei == 6'b111000);
    assign six_needs_plus  = (ones6 < 3'd3) || (abcdei == 6'b000111);

    assign four_ends_plus   = (ones4 > 3'd2) || (fghj == 4'b0011);
    assign four_ends_minus  = (ones4 < 3'd2) || (fghj == 4'b1100);
    assign four_needs_minus = (ones4 > 3'd2) || (fghj == 4'b1100);
    assign four_needs_plus  = (ones4 < 3'd2) || (fghj == 4'b0011);

    assign rd_middle = six_ends_plus ? 1'b1 : (six_ends_minus ? 1'b0 : rd_in);
    assign rd_out    = four_ends_plus ? 1'b1 : (four_ends_minus ? 1'b0 : rd_middle);

    // RESULT
    logic six_err;
    logic four_err;

    assign six_err  = !low_valid || (six_needs_minus && rd_in) || (six_needs_plus && !rd_in);
    assign four_err = !high_valid || (four_needs_minus && rd_middle) || (four_needs_plus && !rd_middle) || seven_err;

    // SPECIAL CODE GROUPS
    // Only the twelve K groups of either column carry the flag. A K28.5 or
    // K27.7 from the wrong column keeps it, because the scrambler restart
    // and the line marker rely on it, and gets err as well.
    logic k28_group;
    logic k7_group;

    always_comb begin
        case (fghj_lookup)
            4'b0100, 4'b1001, 4'b0101, 4'b0011,
            4'b0010, 4'b1010, 4'b0110, 4'b1000: k28_group = k28;
            default:                            k28_group = 1'b0;
        endcase
    end

    always_comb begin
        case ({abcdei, fghj})
            10'b111010_1000, 10'b000101_0111,
            10'b110110_1000, 10'b001001_0111,
            10'b101110_1000, 10'b010001_0111,
            10'b011110_1000, 10'b100001_0111: k7_group = 1'b1;
            default:                          k7_group = 1'b0;
        endcase
    end

    assign data = {high, low};
    assign k    = k28_group || k7_group;
    assign err  = six_err || four_err;

endmodule
