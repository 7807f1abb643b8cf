# Pauridia-SPC three-lane derivative, one database on the updated kit
include = ["signoff/pauridia_spc3.limits.toml", "signoff/decks-$decks.toml", "signoff/spc3-liberty-$liberty.toml"]
design = "designs/pauridia_spc3.json"
patience = 3

[vars]
# The kit's main DRC rules, or its extra rules too (-D decks=extra)
decks = "main"
# Cell and SRAM Liberty: the layout platform's copies, or the kit's own (-D liberty=kit)
liberty = "platform"

[files]
synth = "build/spc3/synth/synth.v"
def = "build/spc3/flow/7_finish.def"
gds = "build/spc3/flow/7_finish.gds"

# Updated technology LEF, with the cells as shipped
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

# The outline's goal, fixed at the derivative's RTL freeze, stands in the locked limits
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains and their enable are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

[power]
workload = "test=workload"
mode = "func"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.req"]
reason = "four-phase request and acknowledge of the APB crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_prst.stage"]
reason = "presetn is asserted asynchronously and released through its pclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_apb.u_dsp_level.meta"]
reason = "the pclk side samples the clk_dsp reset as a level, to end a transfer that overlapped it with an error"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_rst_dsp.stage"]
reason = "rst_dsp_n is asserted asynchronously and released through a synchronizer in the clk_dsp domain that it clears"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
to = ["u_apb.u_dsp_alive.stage"]
reason = "the pclk side holds the clk_dsp reset in a reset synchronizer that clears no register, and its state machine takes that flag only through one flop, u_apb.dsp_alive, sampled at each pclk edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_addr"]
to = ["u_apb.cmd_write", "u_apb.cmd_wdata", "u_apb.cmd_addr"]
reason = "held stable in pclk registers from before the request rises until the acknowledge; clk_dsp copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.err_hold", "u_apb.rdata_hold"]
to = ["u_apb.apb_pslverr", "u_apb.apb_prdata"]
reason = "held stable in clk_dsp registers from before the acknowledge rises until the request falls; pclk copies them on the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset within a 32-bit register; APB transfers here are whole words"
