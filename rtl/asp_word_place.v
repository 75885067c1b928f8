// Staging placement of word j of lane k
module asp_word_place (
    input  [2:0] lane,
    input  [8:0] word,
    output [1:0] quad,
    output [1:0] bank,
    output [7:0] row
);

    assign quad = word[1:0] + lane[1:0];
    assign bank = word[3:2] + {lane[2], 1'b0};
    assign row  = {lane, word[8:4]};

endmodule
