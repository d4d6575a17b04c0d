// Registered decoder stubs, only for timing the lane's own logic out of context
//
// Every input is folded into a state register and every output comes from
// it, so synthesis keeps the lane's logic on both sides of the decoders.
/* verilator lint_off DECLFILENAME */
module decoder_stub_state #(
    parameter int IN_WIDTH = 32,
    parameter int OUT_WIDTH = 32
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic [IN_WIDTH-1:0]  inputs,
    output logic [OUT_WIDTH-1:0] outputs
);

    logic [OUT_WIDTH-1:0] register;
    logic [OUT_WIDTH-1:0] folded;

    always_comb begin
        folded = '0;
        for (int index = 0; index < IN_WIDTH; index++)
            folded[index % OUT_WIDTH] = folded[index % OUT_WIDTH] ^ inputs[index];
    end

    always_ff @(posedge clk)
        if (rst)
            register <= '0;
        else
            register <= {register[OUT_WIDTH-2:0], register[OUT_WIDTH-1]} ^ folded;

    assign outputs = register;

endmodule

module literal_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         build_start,
    input  logic         build_huffman,
    input  logic         build_lengths_valid,
    input  logic [31:0]  build_lengths,
    output logic         build_done,
    output logic         build_error,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  symbol_count,
    input  logic [17:0]  stream0_bits,
    input  logic [17:0]  stream1_bits,

    input  logic         stream0_granule_valid,
    output logic         stream0_granule_ready,
    input  logic [15:0]  stream0_granule,
    input  logic         stream1_granule_valid,
    output logic         stream1_granule_ready,
    input  logic [15:0]  stream1_granule,

    output logic         symbol_valid,
    input  logic         symbol_ready,
    output logic         symbol_two,
    output logic [15:0]  symbol_data,

    input  logic         discard,
    output logic         done,
    output logic         stream0_done,
    output logic [7:0]   stream0_status,
    output logic         stream1_done,
    output logic [7:0]   stream1_status
);

    decoder_stub_state #(.IN_WIDTH(124), .OUT_WIDTH(41)) stub (
        .clk, .rst,
        .inputs({build_start, build_huffman, build_lengths_valid, build_lengths, swap, start, symbol_count,
                 stream0_bits, stream1_bits, stream0_granule_valid, stream0_granule, stream1_granule_valid,
                 stream1_granule, symbol_ready, discard}),
        .outputs({build_done, build_error, stream0_granule_ready, stream1_granule_ready, symbol_valid, symbol_two,
                  symbol_data, done, stream0_done, stream0_status, stream1_done, stream1_status})
    );

endmodule

module offset_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         build_start,
    input  logic         build_huffman,
    input  logic         build_lengths_valid,
    input  logic [31:0]  build_lengths,
    output logic         build_done,
    output logic         build_error,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  symbol_count,
    input  logic [17:0]  stream_bits,

    input  logic         stream_granule_valid,
    output logic         stream_granule_ready,
    input  logic [15:0]  stream_granule,

    output logic         symbol_valid,
    input  logic         symbol_ready,
    output logic [7:0]   symbol_data,

    input  logic         discard,
    output logic         done,
    output logic         stream_done,
    output logic [7:0]   stream_status
);

    decoder_stub_state #(.IN_WIDTH(89), .OUT_WIDTH(22)) stub (
        .clk, .rst,
        .inputs({build_start, build_huffman, build_lengths_valid, build_lengths, swap, start, symbol_count,
                 stream_bits, stream_granule_valid, stream_granule, symbol_ready, discard}),
        .outputs({build_done, build_error, stream_granule_ready, symbol_valid, symbol_data, done, stream_done,
                  stream_status})
    );

endmodule

module token_length_decoder (
    input  logic         clk,
    input  logic         rst,

    input  logic         token_build_start,
    input  logic         token_build_huffman,
    input  logic         token_build_lengths_valid,
    output logic         token_build_done,
    output logic         token_build_error,
    input  logic         length_build_start,
    input  logic         length_build_huffman,
    input  logic         length_build_lengths_valid,
    output logic         length_build_done,
    output logic         length_build_error,
    input  logic [31:0]  build_lengths,

    input  logic         swap,
    input  logic         start,
    input  logic [14:0]  token_count,
    input  logic [14:0]  length_count,
    input  logic [17:0]  token_bits,
    input  logic [17:0]  length_bits,

    input  logic         token_granule_valid,
    output logic         token_granule_ready,
    input  logic [15:0]  token_granule,
    input  logic         length_granule_valid,
    output logic         length_granule_ready,
    input  logic [15:0]  length_granule,

    output logic         token_valid,
    input  logic         token_ready,
    output logic [7:0]   token_data,
    output logic         length_valid,
    input  logic         length_ready,
    output logic [7:0]   length_data,

    input  logic         discard,
    output logic         done,
    output logic         token_done,
    output logic [7:0]   token_status,
    output logic         length_done,
    output logic [7:0]   length_status
);

    decoder_stub_state #(.IN_WIDTH(143), .OUT_WIDTH(43)) stub (
        .clk, .rst,
        .inputs({token_build_start, token_build_huffman, token_build_lengths_valid, length_build_start,
                 length_build_huffman, length_build_lengths_valid, build_lengths, swap, start, token_count,
                 length_count, token_bits, length_bits, token_granule_valid, token_granule, length_granule_valid,
                 length_granule, token_ready, length_ready, discard}),
        .outputs({token_build_done, token_build_error, length_build_done, length_build_error, token_granule_ready,
                  length_granule_ready, token_valid, token_data, length_valid, length_data, done, token_done,
                  token_status, length_done, length_status})
    );

endmodule
