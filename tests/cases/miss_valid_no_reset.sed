# Drop the reset of the miss table's outgoing miss valid in rtl/miss_table.v
/^      miss_valid_q <= 1'b0;$/d
