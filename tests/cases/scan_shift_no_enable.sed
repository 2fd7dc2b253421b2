# Tie the scan enable of one bank flop low, so that it captures its data input while the chain shifts
/ \\one_pass\.words\[106\]\$_DFF_P_ /,/\.SI(/s/\.SE([^)]*)/.SE(1'b0)/
