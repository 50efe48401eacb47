module rtmr_crossbar (
    input  [1:0]  sel0,
    input  [1:0]  sel1,
    input  [1:0]  sel2,
    input  [1:0]  sel3,
    input  [3:0]  in_use,
    input  [39:0] word0,
    input  [39:0] word1,
    input  [39:0] word2,
    input  [39:0] word3,
    input  [3:0]  valid,
    output [3:0]  txq_valid,
    output [39:0] txq_word0,
    output [39:0] txq_word1,
    output [39:0] txq_word2,
    output [39:0] txq_word3
);

    function [39:0] pick;
        input [1:0]  sel;
        input [39:0] source0;
        input [39:0] source1;
        input [39:0] source2;
        input [39:0] source3;
        begin
            case (sel)
                2'd0: pick = source0;
                2'd1: pick = source1;
                2'd2: pick = source2;
                default: pick = source3;
            endcase
        end
    endfunction

    assign txq_word0 = pick(sel0, word0, word1, word2, word3);
    assign txq_word1 = pick(sel1, word0, word1, word2, word3);
    assign txq_word2 = pick(sel2, word0, word1, word2, word3);
    assign txq_word3 = pick(sel3, word0, word1, word2, word3);

    // a lane with no source never sees a valid word
    assign txq_valid[0] = in_use[0] & valid[sel0];
    assign txq_valid[1] = in_use[1] & valid[sel1];
    assign txq_valid[2] = in_use[2] & valid[sel2];
    assign txq_valid[3] = in_use[3] & valid[sel3];

endmodule
