# ECO database: the kit update taken by script on the signed-off base database
[files]
synth = "build/eco/synth/pauridia_spc.v"
def = "build/eco/final/pauridia_spc.def"
gds = "build/eco/final/pauridia_spc.gds"

[frozen]
start = "build/base/final/pauridia_spc.def"
keep = ["pins", "pin_order", "outline"]
reason = "the kit update keeps the pins and outline of the signed-off base"
