// Compare of a head with the limits of lengths 1 to 11, as a thermometer
//
// Limit l is kept as its top l+1 bits, so only the top l bits of the head
// take part in its compare. A head at or above the limit of length 11 gives
// an all-zero thermometer, an unassigned codeword.
module limit_compare (
    input  logic [10:0]       head,
    input  logic [11:1][11:0] limit,
    output logic [11:1]       below
);

    for (genvar length = 1; length <= 11; length++) begin : lengths
        assign below[length] = {1'b0, head[10 -: length]} < limit[length][length:0];
    end

endmodule
