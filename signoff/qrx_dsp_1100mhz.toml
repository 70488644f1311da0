# qrx_dsp 1.1 GHz grade sign-off: what follows the implementation
include = ["signoff/qrx_dsp_1100mhz.limits.toml", "signoff/goals_1100mhz_$goals.toml"]
design = "design_1100mhz.json"

[vars]
# goals of the layout stage that CI reaches: "routed" adds power_mw, "placed" adds nothing
goals = "routed"
flow = "build/flow_1100mhz"
odb = "build/flow_1100mhz/6_final.odb"

[files]
synth = "$flow/1_synth.v"
odb = "$odb"
gds = "$flow/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/1100mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1100mhz/shift.sdc"]

# macros, from the kit
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement, and shift mode is covered by the scan shift simulation"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_clk.rst_sync_n"]
reason = "the clk-domain reset level, seen from pclk for STATUS.clk_reset and to end a waiting history read"

# settings refresh loop
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.ack"]
reason = "toggle handshake of the settings refresh"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer"]
reason = "the transfer register is loaded only on a new request and holds until the clk side has copied it into the shadows"

# host reads of the pilot history
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.host_request", "u_pilot_history.host_ack"]
reason = "toggle handshake of a history fetch"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.host_address", "u_pilot_history.host_data"]
reason = "the address is held from the request toggle until the acknowledge, and the entry from the acknowledge toggle until pclk has loaded it"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.rail_low_held", "u_cfg_sync.rail_high_held", "u_freq_estimator.freq_locked",
        "u_align_control.align_pending", "u_align_control.align_missed"]
reason = "single-bit levels into STATUS, with each rail event stretched to 31 clk edges so that pclk samples it; the alignment levels each hold for at least 33 slots or until the next command, which comes a refresh (33 clk edges at 11:1) later at the earliest"

# Port budgets that the specification leaves to the implementation: the scan ports in both modes,
# and the functional ports in shift mode, where the SDC keeps the functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pi_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are 32 bits wide at word addresses, so the byte-address bits are not decoded, and no register has a field above bit 27"

# The spare cells (spare_*) need no entry. Their inputs are on tie cells and their outputs are
# open, and structure reports no constant output, unread input or undriven net for them. An
# entry for them would match no finding, which fails.

# hand-off views: the committed abstract and timing models against the ones make views just built
[[rebuilt]]
committed = "views/1100mhz/qrx_dsp.lef"
built = "$flow/views/qrx_dsp.lef"

[[rebuilt]]
committed = "views/1100mhz/qrx_dsp_*.lib"
built = "$flow/views/qrx_dsp_*.lib"
