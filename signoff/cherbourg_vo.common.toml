# Sign-off settings of the block, included by signoff/cherbourg_vo.toml

# Both functional modes read one SDC, which takes the core clock's period and
# setup uncertainty from the mode's variables. func, at 128 MHz, is the main
# mode, from which sign-off takes power.
[[mode]]
name = "func"
sdc = ["constraints/cherbourg_vo_func.sdc"]
vars = { CVO_CLK_PERIOD = "7.8125", CVO_CLK_SETUP_UNCERTAINTY = "0.234375" }

[[mode]]
name = "func_144"
sdc = ["constraints/cherbourg_vo_func.sdc"]
vars = { CVO_CLK_PERIOD = "6.944444", CVO_CLK_SETUP_UNCERTAINTY = "0.208333" }

[[mode]]
name = "shift"
sdc = ["constraints/cherbourg_vo_shift.sdc"]

# The fast corner needs no extra Liberty, because the SRAM's fast_1p32V_m55C
# view, the nearest that the kit ships, is taken there by its role.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan ports carry no data in functional use, but the chains' first and last
# flops still time them there. Hold them to the odometry and result budget in
# both functional modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_144"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout replaces the flops with scan flops and stitches sixteen chains; a functional ECO adds its new flops to them"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
reason = "access request level from the housekeeping domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ack_level"]
reason = "access acknowledge level from the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_hold", "u_reg_port.write_hold", "u_reg_port.wdata_hold"]
reason = "held with the request and read only once the request is synchronized, as the residual window's word index too"

[[crossing]]
scheme = "qualified"
from = ["u_registers.rdata"]
reason = "read data, loaded with the core's acknowledge and taken into the port's hold register at the edge that raises reg_ack, once that acknowledge is synchronized"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_144"]
reason = "core reset, asserted and released through its own synchronizer, and seen by the register port through one of its own"

[[crossing]]
scheme = "reset"
from = ["hk_rst_n"]
modes = ["func", "func_144"]
reason = "housekeeping reset, released through its own synchronizer"


[power]
workload = "test=workload"

# The extra rules of the kit's deck run only on small designs at a release,
# and this block is far over 10,000 cells.
[decks]
extra_rules = false
