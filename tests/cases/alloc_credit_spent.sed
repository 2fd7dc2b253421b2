# Let a request spend the command credit kept for alloc in rtl/tag_pipe.v
s/cmd_three\[k\] <= (cmd_next\[3\*k +: 3\] >= 3'd3);/cmd_three[k] <= 1'b1;/
