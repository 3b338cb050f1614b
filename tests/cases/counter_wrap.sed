# Bad input of make counter-saturation-test: the counters of
# kvc_register_file.sv lose their saturation and wrap from 0xFFFFFFFF to 0
s/end else if (events\[index\] && !saturated) begin/end else if (events[index]) begin/
