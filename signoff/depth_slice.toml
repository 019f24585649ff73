# Depth slice partition: implementation settings
include = "signoff/depth_slice.limits.toml"
design = "designs/depth_slice.json"

# Flow variant under sign-off: base, or eco after make slice-eco (signoff run ... -D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/flow/slice/results/asap7/depth_slice/$variant/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/depth_slice/$variant/6_final.odb"
gds = "build/flow/slice/results/asap7/depth_slice/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/depth_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/depth_slice.shift.sdc"]

# Port budgets of the slice: the top takes 545 ps of every path across the boundary (the constraints document, section Slice ports)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SRAM bank: the kit's abstract, a timing view without power groups, and the project's model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/flow/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplanning and stitches the chains after placement"

# Outputs and inputs that are constant or unread by design
[[allow]]
what = "constant_output"
names = ["l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]", "l2_req_addr[4]", "l2_req_addr[5]"]
reason = "a request starts at beat 0 (header) or beat 1 (data) of its tile's 64-beat slot, so beat address bits 1 to 5 are always zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates take scan_en as their test enable; test_mode is a port of the slice for the scan interface's uniformity and has no load inside it"
