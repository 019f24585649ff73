# Depth unit block: implementation settings
include = "signoff/depth_unit.limits.toml"
design = "design.json"

# Flow variant of the slice inside the top: base, or eco after make slice-eco (signoff run ... -D slice=eco), and
# the top's own flow variant (signoff run ... -D top=NAME)
[vars]
slice = "base"
top = "base"

[files]
synth = "build/flow/top/results/asap7/depth_unit/$top/1_2_yosys.v"
odb = "build/flow/top/results/asap7/depth_unit/$top/6_final.odb"
gds = "build/flow/top/results/asap7/depth_unit/$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/depth_unit.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/depth_unit.shift.sdc"]

# Ports that the specification's limits leave out in a mode: scan ports in functional mode (a nominal 100 ps,
# the constraints document, section Block ports), every port in shift mode, and the drivers of clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SRAM bank inside each slice
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

# Hardened slice, placed eight times
[[macro]]
name = "depth_slice"
lef = "build/flow/slice/results/asap7/depth_slice/$slice/depth_slice.lef"
gds = "build/flow/slice/results/asap7/depth_slice/$slice/6_final.gds"
lib = { slow = "build/flow/slice/results/asap7/depth_slice/$slice/depth_slice_slow.lib", typical = "build/flow/slice/results/asap7/depth_slice/$slice/depth_slice_typ.lib", fast = "build/flow/slice/results/asap7/depth_slice/$slice/depth_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplanning and stitches the chains after placement"

# Ring handshake: request into the core, acknowledge and accepting back into the ring
[[crossing]]
scheme = "synchroniser"
from = ["registers.acknowledged", "registers.request_seen_low", "ring.requesting"]
reason = "four-phase handshake between the core's ring registers and the ring node, each level seen through a two-flop synchronizer"

# Words held steady while their request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["ring.held_write", "ring.held_address", "ring.held_data", "registers.response"]
reason = "held by the sender from before the request or acknowledge rises until after it falls, and loaded only behind the synchronized handshake"

# Resets: asserted asynchronously, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the resets directly"

# Inputs unread by design
[[allow]]
what = "unread_input"
names = ["rast_quad[38]", "rast_quad[39]", "rast_quad[78]", "rast_quad[79]", "rast_quad[118]", "rast_quad[119]", "rast_quad[158]", "rast_quad[159]", "rast_quad[198]", "rast_quad[199]", "rast_quad[238]", "rast_quad[239]", "rast_quad[278]", "rast_quad[279]", "rast_quad[318]", "rast_quad[319]"]
reason = "bits 38 and 39 of each lane's quad word are reserved, must be 0 and are not read (Depth unit interface, section Raster input)"
