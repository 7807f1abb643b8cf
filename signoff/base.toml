# Base database: the design as signed off on the kit as shipped
[files]
synth = "build/synth/synth.v"
def = "build/flow/7_finish.def"
gds = "build/flow/7_finish.gds"
