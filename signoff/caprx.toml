# Top level: sign-off configuration of the implementation
include = "signoff/caprx.limits.toml"
design = "designs/caprx.json"
patience = 4

[files]
synth = "build/caprx/results/asap7/caprx/base/1_2_yosys.v"
odb = "build/caprx/results/asap7/caprx/base/6_final.odb"
gds = "build/caprx/results/asap7/caprx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/caprx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caprx/shift.sdc"]

[[macro]]
name = "caprx_tile"
lef = "build/caprx_tile/views/caprx_tile.lef"
gds = "build/caprx_tile/results/asap7/caprx_tile/base/6_final.gds"
lib = { slow = "build/caprx_tile/views/caprx_tile_slow.lib", typical = "build/caprx_tile/views/caprx_tile_typ.lib", fast = "build/caprx_tile/views/caprx_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and chained after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each sampled by two-flop synchronizers in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_ring.*toggle*", "u_bridge_clk.*toggle*"]
reason = "request and acknowledge toggles of the ring bridge"

# Port budgets that the specification's limits leave to the implementation:
# scan ports in both modes, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]
