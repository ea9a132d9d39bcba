# The buses of the northern partitions run up to 1.5 mm through the channels
# to their port registers, and routed they loaded single drivers with up to
# 1,042 fF. They get repeaters here, before the tree and the routes, and every
# later repair of the flow keeps the same margins.
log_cmd repair_design -max_wire_length 700 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
