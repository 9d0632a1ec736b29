include = "signoff/klodzko.limits.toml"
name = "klodzko-$variant"
design = "design.json"
# The kit's DRC deck needs more than its default time on a flat block of 120,000 cells: one part of it stopped at the
# time-out in the first whole run on the routed frozen netlist.
patience = 3

[vars]
variant = "base"

[files]
synth = "build/klodzko/1_synth.v"
odb = "build/klodzko-$variant/6_final.odb"
gds = "build/klodzko-$variant/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/klodzko_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/klodzko_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.cfg_done_reg", "u_register_port.request_reg"]
reason = "request and done levels of the register port's four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset port, asserted and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clock_reset.u_reg_reset.first_stage_reg"]
modes = ["func"]
reason = "asynchronous reset port, asserted and released through its own two-flop synchronizer"

# The core samples these words every cycle and acts on its copies only after the synchronized request has risen.
# The staging read selects its word from the address copy taken at the edge where that request rises, one core
# period after the first stage took it. The address is bounded to half a core period, so that copy is taken at least
# 4.165 ns after the address settled, less the skews of the two clocks. The copies of the write flag and data are
# used a cycle or more later, within the crossing's bound of one core period.
[[crossing]]
scheme = "other"
from = ["u_register_port.cfg_write_reg", "u_register_port.cfg_addr[*]_reg", "u_register_port.cfg_wdata[*]_reg"]
reason = "held while the request level is high; the address, bounded to half a core period, is used from the copy taken as the synchronized request rises, and the other words from later copies"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.cfg_rdata[*]_reg"]
to = ["u_register_port.reg_rdata[*]_reg"]
reason = "held from the access until the request falls; the register port takes them on the synchronized done level"
