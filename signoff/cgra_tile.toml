# cgra_tile: sign-off configuration of the hardened tile
include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

# stage = "3_place" judges a placed database while the flow is still under way
[vars]
stage = "6_final"
# the routed tile after its ECO stage; base holds the flow's own stages
variant = "eco"

[files]
synth = "build/flow_tile/results/asap7/cgra_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/cgra_tile/$variant/$stage.odb"
gds = "build/flow_tile/results/asap7/cgra_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_tile.sdc"]

# the top's bench exercises the tile where it stands; the SRAMs behind it use the project's model
[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# Power over the workload's steady window (the bench's throughput window, 512 iterations
# at II = 8), at u_tile2, the busiest tile there by scripts/tile_activity.py. Every copy at
# the top counts with this figure, so the other seven are covered by it.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Port budgets of the tile, which are the project's own: every port is registered
# inside the tile, each tile keeps its path to a pin within 40% of the period and the
# wire between two tiles has the other 20%, so each side sees 60% outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.61035]
output_ns = [0.0, 0.61035]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Shift at 100 MHz: the same split of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the pin stays for the plan's uniform test interface"

[[allow]]
what = "unread_input"
names = ["ctx_data[30]", "ctx_data[31]"]
reason = "reserved bits of the context word, not stored"
