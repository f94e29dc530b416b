+test=workload
+test=coalesce
+test=link_errors
+test=restart
+test=ordering
+test=backpressure
+test=resets
+test=bist
+test=bist_fault +mem_fault=1
+test=bist_fault +mem_fault=0
+test=registers
+test=sequences
