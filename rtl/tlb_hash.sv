module tlb_hash (
    input  logic [63:0] tag,
    output logic [7:0]  set,
    output logic        bank
);

    logic [71:0] padded;
    logic [8:0]  folded;

    assign padded = {8'b0, tag};

    // fold eight 9-bit slices
    always_comb begin
        folded = '0;
        for (int k = 0; k < 8; k++) begin
            folded = folded ^ padded[9*k +: 9];
        end
    end

    assign bank = folded[0];
    assign set = folded[8:1];

endmodule
