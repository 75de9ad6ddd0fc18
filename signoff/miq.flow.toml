# miq: what the flow builds, its modes, the eight tiles, the crossings and inserted scan

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/miq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/miq_shift.sdc"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously at the pins, released through a two-flop synchronizer in their own domain"

# The shift mode holds both resets released, so the reset bypass of scan_mode needs no entry of
# its own. Its capture cycles (scan_en low) run the register port's handshake as in func, so the
# handshake's entries name both modes.

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xfer_req"]
modes = ["func", "shift"]
reason = "request of the four-phase configuration transfer, clk_cfg to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.xfer_ack"]
modes = ["func", "shift"]
reason = "acknowledge of the configuration transfer, clk_core to clk_cfg"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xfer_pred_en", "u_cfg_port.xfer_decay", "u_cfg_port.xfer_clear"]
modes = ["func", "shift"]
reason = "held stable from before the request rises until the acknowledge falls; the core samples them on its synchronized request"

# register port bits that no register uses
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the register map uses bits 15:0; higher bits read 0 (doc/interface.rst, register map)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register map uses bits 15:0; writes to higher bits are ignored (doc/interface.rst, register map)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the plain flops for SDFH after the floorplan and stitches the chains by location after global placement"

# Port budgets that the specification leaves to the project: the scan ports in functional mode,
# where they are idle, and every port in shift mode, where the tester drives and strobes at 40%
# of the 10 ns period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Power and drop over the virus's measured window, which the bench marks with two figures
[power]
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
