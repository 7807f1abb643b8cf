# Base database: the design as signed off on the kit as shipped
[files]
synth = "build/synth/synth.v"
def = "build/flow/7_finish.def"
gds = "build/flow/7_finish.gds"

# Goals of release 1.1: 10% less standard-cell area and 15% less workload power than release 1.0
[[goal]]
figure = "cell_area_um2"
max = 1222000

[[goal]]
figure = "power_mw"
max = 57.8
