// Code length of trial b1 against the rounded product, for every magnitude and factor

module length_check;
    function [4:0] trial_length;
        input [11:0] magnitude;
        input [7:0]  factor;
        integer      row;
        reg          high;
        reg   [14:0] low;
        begin
            high = 1'b0;
            low = 15'd0;
            for (row = 0; row < 8; row = row + 1) begin
                if (factor[row]) begin
                    low = low + ((({3'd0, magnitude} & (15'h0fff >> row))) << row);
                    high = high | (|(magnitude >> (12 - row)));
                end
            end
            if (high || low >= 15'd3200)
                trial_length = 5'd24;
            else if (low >= 15'd1920)
                trial_length = 5'd9;
            else if (low >= 15'd896)
                trial_length = 5'd7;
            else if (low >= 15'd384)
                trial_length = 5'd5;
            else if (low >= 15'd128)
                trial_length = 5'd3;
            else
                trial_length = 5'd0;
        end
    endfunction
    function [4:0] level_length;
        input [11:0] level;
        begin
            if (level > 12'd12)
                level_length = 5'd24;
            else if (level[3])
                level_length = 5'd9;
            else if (level[2])
                level_length = 5'd7;
            else if (level[1])
                level_length = 5'd5;
            else if (level[0])
                level_length = 5'd3;
            else
                level_length = 5'd0;
        end
    endfunction
    integer m, r, bad;
    reg [19:0] product;
    initial begin
        bad = 0;
        for (m = 0; m < 4096; m = m + 1)
            for (r = 0; r < 256; r = r + 1) begin
                product = m * r + 128;
                if (trial_length(m, r) !== level_length(product[19:8]))
                    bad = bad + 1;
            end
        $display("length_check: %0d of 1048576 pairs differ", bad);
        $finish;
    end
endmodule
