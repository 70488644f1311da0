# Goals that need the routed layout, judged by make signoff
# revision 2.0: power at least 10% below release 1.2's 39.58 mW (run 19), on the same workload
[[goal]]
figure = "power_mw"
max = 35.6
