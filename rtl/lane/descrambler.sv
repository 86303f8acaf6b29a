// Keystream of the x^16 + x^5 + x^4 + x^3 + 1 descrambler for one link word.
module descrambler (
    input  logic [15:0] seed,        // state before symbol 0
    input  logic [3:0]  restart,     // K28.5 in symbol k
    output logic [31:0] keystream,   // bits for symbol k in 8k+7:8k
    output logic [15:0] next_seed
);

    localparam logic [15:0] RESTART_STATE = 16'hffff;

    function automatic logic [15:0] advance(input logic [15:0] state, input int steps);
        logic [15:0] value;
        value = state;
        for (int n = 0; n < steps; n++) begin
            value = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        return value;
    endfunction

    function automatic logic [7:0] byte_mask(input logic [15:0] state);
        logic [15:0] value;
        logic [7:0]  mask;
        value = state;
        for (int n = 0; n < 8; n++) begin
            mask[n] = value[15];
            value   = {value[14:0], 1'b0} ^ (value[15] ? 16'h0039 : 16'h0000);
        end
        return mask;
    endfunction

    // PER-SYMBOL MASKS
    // Every start state is either the seed advanced by whole symbols or a
    // constant after the latest K28.5, so the mux sits after the XOR trees
    // and no symbol waits for the one before it.
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            keystream[8*s +: 8] = byte_mask(advance(seed, 8 * s));
            for (int j = 0; j < s; j++) begin
                if (restart[j]) begin
                    keystream[8*s +: 8] = byte_mask(advance(RESTART_STATE, 8 * (s - 1 - j)));
                end
            end
        end
    end

    // STATE FOR THE NEXT WORD
    always_comb begin
        next_seed = advance(seed, 32);
        for (int j = 0; j < 4; j++) begin
            if (restart[j]) begin
                next_seed = advance(RESTART_STATE, 8 * (3 - j));
            end
        end
    end

endmodule
