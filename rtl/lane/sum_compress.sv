// Carry-save count of forty one-bit terms, left as three rows.
module sum_compress (
    input  logic [39:0] terms,
    output logic [4:0]  row_a,   // weights 1 .. 16
    output logic [3:0]  row_b,   // weights 2 .. 16
    output logic [1:0]  row_c    // weights 8 and 16
);

    // The tree stops at three rows to keep the products and seven adder
    // levels inside one cycle. The last level and the carry-propagate add
    // follow the register.
    logic [5:0] level0 [40];
    logic [5:0] level1 [27];
    logic [5:0] level2 [18];
    logic [5:0] level3 [12];
    logic [5:0] level4 [8];
    logic [5:0] level5 [6];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0] level6 [4];
    logic [5:0] last_sum;
    logic [5:0] last_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar i = 0; i < 40; i++) begin : g_level0
        assign level0[i] = {5'b0, terms[i]};
    end

    // 40 TO 27 ROWS
    for (genvar i = 0; i < 13; i++) begin : g_level1
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level0[3*i]),
            .b     (level0[3*i+1]),
            .c     (level0[3*i+2]),
            .sum   (level1[2*i]),
            .carry (level1[2*i+1])
        );
    end
    assign level1[26] = level0[39];

    // 27 TO 18 ROWS
    for (genvar i = 0; i < 9; i++) begin : g_level2
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level1[3*i]),
            .b     (level1[3*i+1]),
            .c     (level1[3*i+2]),
            .sum   (level2[2*i]),
            .carry (level2[2*i+1])
        );
    end

    // 18 TO 12 ROWS
    for (genvar i = 0; i < 6; i++) begin : g_level3
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level2[3*i]),
            .b     (level2[3*i+1]),
            .c     (level2[3*i+2]),
            .sum   (level3[2*i]),
            .carry (level3[2*i+1])
        );
    end

    // 12 TO 8 ROWS
    for (genvar i = 0; i < 4; i++) begin : g_level4
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level3[3*i]),
            .b     (level3[3*i+1]),
            .c     (level3[3*i+2]),
            .sum   (level4[2*i]),
            .carry (level4[2*i+1])
        );
    end

    // 8 TO 6 ROWS
    for (genvar i = 0; i < 2; i++) begin : g_level5
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level4[3*i]),
            .b     (level4[3*i+1]),
            .c     (level4[3*i+2]),
            .sum   (level5[2*i]),
            .carry (level5[2*i+1])
        );
    end
    assign level5[4] = level4[6];
    assign level5[5] = level4[7];

    // 6 TO 4 ROWS
    for (genvar i = 0; i < 2; i++) begin : g_level6
        sum_carry_save #(.WIDTH(6)) u_csa (
            .a     (level5[3*i]),
            .b     (level5[3*i+1]),
            .c     (level5[3*i+2]),
            .sum   (level6[2*i]),
            .carry (level6[2*i+1])
        );
    end

    // 4 TO 3 ROWS
    sum_carry_save #(.WIDTH(6)) u_csa_last (
        .a     (level6[0]),
        .b     (level6[1]),
        .c     (level6[2]),
        .sum   (last_sum),
        .carry (last_carry)
    );

    // Only these bits of the three rows can be set, so the others are left
    // out and no register holds a constant. The weight-32 carry is zero
    // because no two of the last three rows can reach 16 together.
    assign row_a = last_sum[4:0];
    assign row_b = last_carry[4:1];
    assign row_c = level6[3][4:3];

endmodule
