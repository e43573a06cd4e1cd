include = ["signoff/ccc_top.limits.toml", "signoff/ccc_top.$views.toml"]
design = "design.json"
patience = 4

# The partitions' views: "placed" reads the flow's abstracts, "rtl" only their RTL, for an early run before
# any partition is placed
[vars]
views = "placed"

[files]
synth = "build/ccc_top/results/asap7/ccc_top/base/1_2_yosys.v"
odb = "build/ccc_top/results/asap7/ccc_top/base/6_final.odb"
gds = "build/ccc_top/results/asap7/ccc_top/base/6_final.gds"

# SRAMs inside the partitions
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x21"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x21.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x21.lib" }
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccc_top/func.sdc", "constraints/ccc_top/flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccc_top/shift.sdc", "constraints/ccc_top/flow.sdc"]

# Scan ports have no budget in the specification and get 100 ps outside. Every port has the same drive and load.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request_level*"]
reason = "the register port's request level, held by the four-phase handshake until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block/ack_level*"]
reason = "the core's acknowledge level, held until the request level falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/held_write*", "u_reg_port/held_addr*", "u_reg_port/held_wdata*"]
reason = "held in the reg_clk pin registers while the request is up, and loaded by the core only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block/ack_rdata*"]
reason = "held in the core while the acknowledge is up, and loaded on reg_clk only once the synchronised acknowledge is seen"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset pin, asynchronous to clk, goes only into its synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "the register port's reset pin, asynchronous to reg_clk, goes only into its synchroniser"

# Bumps on a 50 um grid per rail, the two rails offset by half a pitch, each a 16 um pad over an M9 strap of its
# rail and fed at five points along it (from scripts/bump_sources.tcl on the top's floorplan)
[power]
sources.VDD = [
  ["M9", 17.500, 17.000], ["M9", 17.500, 21.000], ["M9", 17.500, 25.000], ["M9", 17.500, 29.000], ["M9", 17.500, 33.000],
  ["M9", 17.500, 67.000], ["M9", 17.500, 71.000], ["M9", 17.500, 75.000], ["M9", 17.500, 79.000], ["M9", 17.500, 83.000],
  ["M9", 17.500, 117.000], ["M9", 17.500, 121.000], ["M9", 17.500, 125.000], ["M9", 17.500, 129.000], ["M9", 17.500, 133.000],
  ["M9", 17.500, 167.000], ["M9", 17.500, 171.000], ["M9", 17.500, 175.000], ["M9", 17.500, 179.000], ["M9", 17.500, 183.000],
  ["M9", 17.500, 217.000], ["M9", 17.500, 221.000], ["M9", 17.500, 225.000], ["M9", 17.500, 229.000], ["M9", 17.500, 233.000],
  ["M9", 67.500, 17.000], ["M9", 67.500, 21.000], ["M9", 67.500, 25.000], ["M9", 67.500, 29.000], ["M9", 67.500, 33.000],
  ["M9", 67.500, 67.000], ["M9", 67.500, 71.000], ["M9", 67.500, 75.000], ["M9", 67.500, 79.000], ["M9", 67.500, 83.000],
  ["M9", 67.500, 117.000], ["M9", 67.500, 121.000], ["M9", 67.500, 125.000], ["M9", 67.500, 129.000], ["M9", 67.500, 133.000],
  ["M9", 67.500, 167.000], ["M9", 67.500, 171.000], ["M9", 67.500, 175.000], ["M9", 67.500, 179.000], ["M9", 67.500, 183.000],
  ["M9", 67.500, 217.000], ["M9", 67.500, 221.000], ["M9", 67.500, 225.000], ["M9", 67.500, 229.000], ["M9", 67.500, 233.000],
  ["M9", 117.500, 17.000], ["M9", 117.500, 21.000], ["M9", 117.500, 25.000], ["M9", 117.500, 29.000], ["M9", 117.500, 33.000],
  ["M9", 117.500, 67.000], ["M9", 117.500, 71.000], ["M9", 117.500, 75.000], ["M9", 117.500, 79.000], ["M9", 117.500, 83.000],
  ["M9", 117.500, 117.000], ["M9", 117.500, 121.000], ["M9", 117.500, 125.000], ["M9", 117.500, 129.000], ["M9", 117.500, 133.000],
  ["M9", 117.500, 167.000], ["M9", 117.500, 171.000], ["M9", 117.500, 175.000], ["M9", 117.500, 179.000], ["M9", 117.500, 183.000],
  ["M9", 117.500, 217.000], ["M9", 117.500, 221.000], ["M9", 117.500, 225.000], ["M9", 117.500, 229.000], ["M9", 117.500, 233.000],
  ["M9", 167.500, 17.000], ["M9", 167.500, 21.000], ["M9", 167.500, 25.000], ["M9", 167.500, 29.000], ["M9", 167.500, 33.000],
  ["M9", 167.500, 67.000], ["M9", 167.500, 71.000], ["M9", 167.500, 75.000], ["M9", 167.500, 79.000], ["M9", 167.500, 83.000],
  ["M9", 167.500, 117.000], ["M9", 167.500, 121.000], ["M9", 167.500, 125.000], ["M9", 167.500, 129.000], ["M9", 167.500, 133.000],
  ["M9", 167.500, 167.000], ["M9", 167.500, 171.000], ["M9", 167.500, 175.000], ["M9", 167.500, 179.000], ["M9", 167.500, 183.000],
  ["M9", 167.500, 217.000], ["M9", 167.500, 221.000], ["M9", 167.500, 225.000], ["M9", 167.500, 229.000], ["M9", 167.500, 233.000],
  ["M9", 217.500, 17.000], ["M9", 217.500, 21.000], ["M9", 217.500, 25.000], ["M9", 217.500, 29.000], ["M9", 217.500, 33.000],
  ["M9", 217.500, 67.000], ["M9", 217.500, 71.000], ["M9", 217.500, 75.000], ["M9", 217.500, 79.000], ["M9", 217.500, 83.000],
  ["M9", 217.500, 117.000], ["M9", 217.500, 121.000], ["M9", 217.500, 125.000], ["M9", 217.500, 129.000], ["M9", 217.500, 133.000],
  ["M9", 217.500, 167.000], ["M9", 217.500, 171.000], ["M9", 217.500, 175.000], ["M9", 217.500, 179.000], ["M9", 217.500, 183.000],
  ["M9", 217.500, 217.000], ["M9", 217.500, 221.000], ["M9", 217.500, 225.000], ["M9", 217.500, 229.000], ["M9", 217.500, 233.000],
  ["M9", 267.500, 17.000], ["M9", 267.500, 21.000], ["M9", 267.500, 25.000], ["M9", 267.500, 29.000], ["M9", 267.500, 33.000],
  ["M9", 267.500, 67.000], ["M9", 267.500, 71.000], ["M9", 267.500, 75.000], ["M9", 267.500, 79.000], ["M9", 267.500, 83.000],
  ["M9", 267.500, 117.000], ["M9", 267.500, 121.000], ["M9", 267.500, 125.000], ["M9", 267.500, 129.000], ["M9", 267.500, 133.000],
  ["M9", 267.500, 167.000], ["M9", 267.500, 171.000], ["M9", 267.500, 175.000], ["M9", 267.500, 179.000], ["M9", 267.500, 183.000],
  ["M9", 267.500, 217.000], ["M9", 267.500, 221.000], ["M9", 267.500, 225.000], ["M9", 267.500, 229.000], ["M9", 267.500, 233.000],
  ["M9", 317.500, 17.000], ["M9", 317.500, 21.000], ["M9", 317.500, 25.000], ["M9", 317.500, 29.000], ["M9", 317.500, 33.000],
  ["M9", 317.500, 67.000], ["M9", 317.500, 71.000], ["M9", 317.500, 75.000], ["M9", 317.500, 79.000], ["M9", 317.500, 83.000],
  ["M9", 317.500, 117.000], ["M9", 317.500, 121.000], ["M9", 317.500, 125.000], ["M9", 317.500, 129.000], ["M9", 317.500, 133.000],
  ["M9", 317.500, 167.000], ["M9", 317.500, 171.000], ["M9", 317.500, 175.000], ["M9", 317.500, 179.000], ["M9", 317.500, 183.000],
  ["M9", 317.500, 217.000], ["M9", 317.500, 221.000], ["M9", 317.500, 225.000], ["M9", 317.500, 229.000], ["M9", 317.500, 233.000],
]
sources.VSS = [
  ["M9", 55.000, 42.000], ["M9", 55.000, 46.000], ["M9", 55.000, 50.000], ["M9", 55.000, 54.000], ["M9", 55.000, 58.000],
  ["M9", 55.000, 92.000], ["M9", 55.000, 96.000], ["M9", 55.000, 100.000], ["M9", 55.000, 104.000], ["M9", 55.000, 108.000],
  ["M9", 55.000, 142.000], ["M9", 55.000, 146.000], ["M9", 55.000, 150.000], ["M9", 55.000, 154.000], ["M9", 55.000, 158.000],
  ["M9", 55.000, 192.000], ["M9", 55.000, 196.000], ["M9", 55.000, 200.000], ["M9", 55.000, 204.000], ["M9", 55.000, 208.000],
  ["M9", 105.000, 42.000], ["M9", 105.000, 46.000], ["M9", 105.000, 50.000], ["M9", 105.000, 54.000], ["M9", 105.000, 58.000],
  ["M9", 105.000, 92.000], ["M9", 105.000, 96.000], ["M9", 105.000, 100.000], ["M9", 105.000, 104.000], ["M9", 105.000, 108.000],
  ["M9", 105.000, 142.000], ["M9", 105.000, 146.000], ["M9", 105.000, 150.000], ["M9", 105.000, 154.000], ["M9", 105.000, 158.000],
  ["M9", 105.000, 192.000], ["M9", 105.000, 196.000], ["M9", 105.000, 200.000], ["M9", 105.000, 204.000], ["M9", 105.000, 208.000],
  ["M9", 155.000, 42.000], ["M9", 155.000, 46.000], ["M9", 155.000, 50.000], ["M9", 155.000, 54.000], ["M9", 155.000, 58.000],
  ["M9", 155.000, 92.000], ["M9", 155.000, 96.000], ["M9", 155.000, 100.000], ["M9", 155.000, 104.000], ["M9", 155.000, 108.000],
  ["M9", 155.000, 142.000], ["M9", 155.000, 146.000], ["M9", 155.000, 150.000], ["M9", 155.000, 154.000], ["M9", 155.000, 158.000],
  ["M9", 155.000, 192.000], ["M9", 155.000, 196.000], ["M9", 155.000, 200.000], ["M9", 155.000, 204.000], ["M9", 155.000, 208.000],
  ["M9", 205.000, 42.000], ["M9", 205.000, 46.000], ["M9", 205.000, 50.000], ["M9", 205.000, 54.000], ["M9", 205.000, 58.000],
  ["M9", 205.000, 92.000], ["M9", 205.000, 96.000], ["M9", 205.000, 100.000], ["M9", 205.000, 104.000], ["M9", 205.000, 108.000],
  ["M9", 205.000, 142.000], ["M9", 205.000, 146.000], ["M9", 205.000, 150.000], ["M9", 205.000, 154.000], ["M9", 205.000, 158.000],
  ["M9", 205.000, 192.000], ["M9", 205.000, 196.000], ["M9", 205.000, 200.000], ["M9", 205.000, 204.000], ["M9", 205.000, 208.000],
  ["M9", 255.000, 42.000], ["M9", 255.000, 46.000], ["M9", 255.000, 50.000], ["M9", 255.000, 54.000], ["M9", 255.000, 58.000],
  ["M9", 255.000, 92.000], ["M9", 255.000, 96.000], ["M9", 255.000, 100.000], ["M9", 255.000, 104.000], ["M9", 255.000, 108.000],
  ["M9", 255.000, 142.000], ["M9", 255.000, 146.000], ["M9", 255.000, 150.000], ["M9", 255.000, 154.000], ["M9", 255.000, 158.000],
  ["M9", 255.000, 192.000], ["M9", 255.000, 196.000], ["M9", 255.000, 200.000], ["M9", 255.000, 204.000], ["M9", 255.000, 208.000],
  ["M9", 305.000, 42.000], ["M9", 305.000, 46.000], ["M9", 305.000, 50.000], ["M9", 305.000, 54.000], ["M9", 305.000, 58.000],
  ["M9", 305.000, 92.000], ["M9", 305.000, 96.000], ["M9", 305.000, 100.000], ["M9", 305.000, 104.000], ["M9", 305.000, 108.000],
  ["M9", 305.000, 142.000], ["M9", 305.000, 146.000], ["M9", 305.000, 150.000], ["M9", 305.000, 154.000], ["M9", 305.000, 158.000],
  ["M9", 305.000, 192.000], ["M9", 305.000, 196.000], ["M9", 305.000, 200.000], ["M9", 305.000, 204.000], ["M9", 305.000, 208.000],
]

# Port fields that the interface specification fixes or ignores
[[allow]]
what = "constant_output"
names = ["mem_req_id[2]", "mem_req_id[3]", "mmu_req_data[38]", "mmu_req_data[39]"]
reason = "mem_req_id is {bank[1:0], 2'b00, mshr[1:0]} for a fill and 0 for a write-back, and mmu_req_data[39:36] is the walk slot, of which the TLB has 0 to 3"

[[allow]]
what = "unread_input"
names = [
  "rop0_req_data[0]", "rop0_req_data[1]", "rop0_req_data[2]", "rop0_req_data[3]",
  "rop0_req_data[4]", "rop0_req_data[5]", "rop0_req_data[6]", "rop0_req_data[7]",
  "rop1_req_data[0]", "rop1_req_data[1]", "rop1_req_data[2]", "rop1_req_data[3]",
  "rop1_req_data[4]", "rop1_req_data[5]", "rop1_req_data[6]", "rop1_req_data[7]",
  "rop2_req_data[0]", "rop2_req_data[1]", "rop2_req_data[2]", "rop2_req_data[3]",
  "rop2_req_data[4]", "rop2_req_data[5]", "rop2_req_data[6]", "rop2_req_data[7]",
  "rop3_req_data[0]", "rop3_req_data[1]", "rop3_req_data[2]", "rop3_req_data[3]",
  "rop3_req_data[4]", "rop3_req_data[5]", "rop3_req_data[6]", "rop3_req_data[7]",
  "mem_rsp_id[2]", "mem_rsp_id[3]"
]
reason = "va[7:0] of a ROP request addresses inside one 256-byte tile and is ignored, and mem_rsp_id[3:2] returns the fill's zero bits"
