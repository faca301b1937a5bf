+test=workload,final_workload
+test=boundary,regs
+test=backpressure,gaps
+test=resets
+test=alternating
+test=rows,fullwidth
+test=stalls
+test=qp_zero,meco_wrap
+test=final_cases
+test=final_regs
+test=final_resets
