# a Q buffer whose write groups start one entry late, so entries 0, 3, 6 and
# so on are written with zeros and every posterior update that reads them is
# wrong; the release 1.1 form of cn_lane gets the same fault at its write
s/(queue_write_index >= 5'(3 \* k)) & (queue_write_index < 5'(3 \* k + 3))/(queue_write_index >= 5'(3 * k + 1)) \& (queue_write_index < 5'(3 * k + 4))/
s/^      queue\[queue_write_index\] <= {q_decision, q_value};$/      queue[queue_write_index] <= (queue_write_index % 5'd3 == 5'd0) ? 9'd0 : {q_decision, q_value};/
