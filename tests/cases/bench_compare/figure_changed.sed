# The workload's hit latency ten cycles longer
s/^FIGURE hit_latency_cycles \([0-9]*\)$/FIGURE hit_latency_cycles 1\1/
