# Goals of the 1.1 GHz grade that need the routed layout, judged by make signoff
# power on the workload at the grade's clocks, with each SRAM counted at 3.3 mW
[[goal]]
figure = "power_mw"
max = 40.0
