# Layout tool settings

# Give every port a buffer or tie of its own, so that each switching port has a cell at its pin
set_opt_config -keep_port_buffers 1

# Bound the skew of the clock trees, which the tree builder would otherwise spend on timing
set ::cts_tool_options {-max_skew 0.15}

# Pad only the ends that miss the hold margin. By default hold repair also pads ends that meet it narrowly,
# which doubled the hold cells of release 1.2 (run m2)
set ::hold_repair_options {-hold_missed_only}
