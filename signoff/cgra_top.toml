# cgra_top: sign-off configuration of the array top
include = "signoff/cgra_top.limits.toml"
design = "design.json"
patience = 4

# stage = "3_place" judges a placed database while the flow is still under way
[vars]
stage = "6_final"
# base holds the flow's own stages; -D variant=eco judges the routed top after its ECO stage
variant = "base"
# -D views=views reads the committed copies, as the top's flow does by default
views = "build/views/6_final"

[files]
synth = "build/flow_top/results/asap7/cgra_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/cgra_top/$variant/$stage.odb"
gds = "build/flow_top/results/asap7/cgra_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cgra_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cgra_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

# Port environment and the test ports' budgets, which the specification leaves to
# the project: in func the scan ports share the streams' budgets, and in shift the
# tester has 40% of the 10 ns period on each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

# In shift the functional ports keep their func budgets against the slower clocks.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power over the same steady window of the workload as the tile's own run, so the
# tiles' current and the top's add up to the array's power at the workload
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The routed tile, with the views that make views writes from it, one corner a session
[[macro]]
name = "cgra_tile"
lef = "$views/cgra_tile.lef"
gds = "build/flow_tile/results/asap7/cgra_tile/eco/6_final.gds"
lib = { slow = "$views/cgra_tile_ss.lib", typical = "$views/cgra_tile_tt.lib", fast = "$views/cgra_tile_ff.lib" }

# scan is added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched into the tiles' chains after global placement"

# clock-domain crossings of the register port
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.access_we", "u_regport.access_addr", "u_regport.access_wdata", "u_regport.read_hold"]
reason = "held request words and read data, loaded before the level that qualifies them rises and stable until it falls"
