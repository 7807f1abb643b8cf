# Base database: the design as signed off on the kit as shipped
[files]
synth = "build/base/synth/pauridia_spc.v"
def = "build/base/final/pauridia_spc.def"
gds = "build/base/final/pauridia_spc.gds"
