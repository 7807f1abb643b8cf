# ECO database: the kit update taken by script on the signed-off base database
[files]
synth = "build/synth/synth.v"
def = "build/eco/7_finish.def"
gds = "build/eco/7_finish.gds"

# Updated technology LEF, with the cells as shipped
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# Updated extraction rules at every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rcx = "build/kit_eco/IHP_rcx_patterns.rules"

[frozen]
start = "build/flow/7_finish.def"
keep = ["pins", "pin_order", "outline", "logic"]
reason = "the kit update swaps delay cells for buffers and adds hold buffers, and keeps the logic, pins and outline of the signed-off base"

# Goals of release 1.1, the same figures as the base's
[[goal]]
figure = "cell_area_um2"
max = 1222000

[[goal]]
figure = "power_mw"
max = 57.8
