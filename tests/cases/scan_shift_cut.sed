# Tie the scan input of one bank flop low, which cuts it and the flops ahead of it from their chain
/ \\one_pass\.words\[105\]\$_DFF_P_ /,/\.SI(/s/\.SI([^)]*)/.SI(1'b0)/
