include = ["signoff/ccc_top.limits.toml", "signoff/ccc_top.$views.toml", "signoff/ccc_top.rev_$rev.toml"]
patience = 4

# The partitions' views: "placed" reads the flow's abstracts, "rtl" only their RTL, for an early run before
# any partition is placed. The design's revision: "eco" reads the RTL with the patches of eco/ (make rev-eco)
# and the database of make eco-rev-ccc_top, and is run with the ECO bank: -D rev=eco -D bank_variant=rev_eco
# -D bank_rtl=build/rev_eco/rtl/bank -D bank_report=build/signoff/ccc_bank-eco/report.json (the report of the ECO bank's
# passing run, which the levels check reads). Each revision's include names its files, under the build folder
# "root" and from the database of "stage". The ECO's frozen items compare with the base database "eco_start".
# The base top is delivered from the flow's "variant": "flat" is the flat-timing ECO (make eco-flat-ccc_top:
# threshold-voltage swaps of the registers that flat timing finds short of hold, no wire moved) on "eco", its ECO
# stage on the routed database (make eco-ccc_top: MMU pins onto their trunks' tracks and those nets rerouted, clock
# leaves split, slew, setup and hold repaired, and the flat-timing fixes of flow/ccc_top/flat_fix.tcl), and "base"
# is the routed database before both.
[vars]
variant = "flat"
views = "placed"
rev = "base"
bank_variant = "base"
bank_rtl = "rtl/bank"
bank_report = "build/signoff/ccc_bank/report.json"
root = "build"
stage = "6_final"
eco_start = "6_final"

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
scheme = "synchroniser"
from = ["u_reg_block/ready_level*"]
reason = "the core's ready level, low from its reset until the port has returned its restart level and the request level is low, and high otherwise"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block/restart_level*"]
reason = "the core's restart level, raised after a reset while the ready level is low and held until the port's copy of it is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/u_restart_sync/sync_out*"]
reason = "the port's synchronised copy of the restart level, returned to the core and held until the restart level falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/held_write*", "u_reg_port/held_addr*", "u_reg_port/held_wdata*"]
reason = "held in the reg_clk pin registers while the request is up, and loaded by the core only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block/ack_rdata*"]
reason = "written only ahead of the acknowledge and never reset, so held in the core while the acknowledge is up and across a core reset, and loaded on reg_clk only once the synchronised acknowledge is seen"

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
# rail and fed at five points along it (from scripts/bump_sources.tcl on the top's floorplan).
#
# Each partition counts for IR with the power of its own run, but with the SRAMs at the specification's IR
# estimates (1 mW per 64x64, 0.5 mW per 64x21 and 1.5 mW per 128x64) in place of the SRAM views' own internal
# power, which the partitions' runs add those estimates to. Bank: 134.70 mW in all, of which 123.57 mW is SRAM,
# so 11.13 + 18.0 mW. TLB: 20.72 mW in all, of which 17.95 mW is SRAM, so 2.77 + 6.0 mW.
[power]
macro_mw.ccc_bank = 29.13
macro_mw.ccc_tlb = 8.77
sources.VDD = [
  ["M9", 23.750, 17.000], ["M9", 23.750, 21.000], ["M9", 23.750, 25.000], ["M9", 23.750, 29.000], ["M9", 23.750, 33.000],
  ["M9", 23.750, 67.000], ["M9", 23.750, 71.000], ["M9", 23.750, 75.000], ["M9", 23.750, 79.000], ["M9", 23.750, 83.000],
  ["M9", 23.750, 117.000], ["M9", 23.750, 121.000], ["M9", 23.750, 125.000], ["M9", 23.750, 129.000], ["M9", 23.750, 133.000],
  ["M9", 23.750, 167.000], ["M9", 23.750, 171.000], ["M9", 23.750, 175.000], ["M9", 23.750, 179.000], ["M9", 23.750, 183.000],
  ["M9", 23.750, 217.000], ["M9", 23.750, 221.000], ["M9", 23.750, 225.000], ["M9", 23.750, 229.000], ["M9", 23.750, 233.000],
  ["M9", 73.750, 17.000], ["M9", 73.750, 21.000], ["M9", 73.750, 25.000], ["M9", 73.750, 29.000], ["M9", 73.750, 33.000],
  ["M9", 73.750, 67.000], ["M9", 73.750, 71.000], ["M9", 73.750, 75.000], ["M9", 73.750, 79.000], ["M9", 73.750, 83.000],
  ["M9", 73.750, 117.000], ["M9", 73.750, 121.000], ["M9", 73.750, 125.000], ["M9", 73.750, 129.000], ["M9", 73.750, 133.000],
  ["M9", 73.750, 167.000], ["M9", 73.750, 171.000], ["M9", 73.750, 175.000], ["M9", 73.750, 179.000], ["M9", 73.750, 183.000],
  ["M9", 73.750, 217.000], ["M9", 73.750, 221.000], ["M9", 73.750, 225.000], ["M9", 73.750, 229.000], ["M9", 73.750, 233.000],
  ["M9", 123.750, 17.000], ["M9", 123.750, 21.000], ["M9", 123.750, 25.000], ["M9", 123.750, 29.000], ["M9", 123.750, 33.000],
  ["M9", 123.750, 67.000], ["M9", 123.750, 71.000], ["M9", 123.750, 75.000], ["M9", 123.750, 79.000], ["M9", 123.750, 83.000],
  ["M9", 123.750, 117.000], ["M9", 123.750, 121.000], ["M9", 123.750, 125.000], ["M9", 123.750, 129.000], ["M9", 123.750, 133.000],
  ["M9", 123.750, 167.000], ["M9", 123.750, 171.000], ["M9", 123.750, 175.000], ["M9", 123.750, 179.000], ["M9", 123.750, 183.000],
  ["M9", 123.750, 217.000], ["M9", 123.750, 221.000], ["M9", 123.750, 225.000], ["M9", 123.750, 229.000], ["M9", 123.750, 233.000],
  ["M9", 173.750, 17.000], ["M9", 173.750, 21.000], ["M9", 173.750, 25.000], ["M9", 173.750, 29.000], ["M9", 173.750, 33.000],
  ["M9", 173.750, 67.000], ["M9", 173.750, 71.000], ["M9", 173.750, 75.000], ["M9", 173.750, 79.000], ["M9", 173.750, 83.000],
  ["M9", 173.750, 117.000], ["M9", 173.750, 121.000], ["M9", 173.750, 125.000], ["M9", 173.750, 129.000], ["M9", 173.750, 133.000],
  ["M9", 173.750, 167.000], ["M9", 173.750, 171.000], ["M9", 173.750, 175.000], ["M9", 173.750, 179.000], ["M9", 173.750, 183.000],
  ["M9", 173.750, 217.000], ["M9", 173.750, 221.000], ["M9", 173.750, 225.000], ["M9", 173.750, 229.000], ["M9", 173.750, 233.000],
  ["M9", 223.750, 17.000], ["M9", 223.750, 21.000], ["M9", 223.750, 25.000], ["M9", 223.750, 29.000], ["M9", 223.750, 33.000],
  ["M9", 223.750, 67.000], ["M9", 223.750, 71.000], ["M9", 223.750, 75.000], ["M9", 223.750, 79.000], ["M9", 223.750, 83.000],
  ["M9", 223.750, 117.000], ["M9", 223.750, 121.000], ["M9", 223.750, 125.000], ["M9", 223.750, 129.000], ["M9", 223.750, 133.000],
  ["M9", 223.750, 167.000], ["M9", 223.750, 171.000], ["M9", 223.750, 175.000], ["M9", 223.750, 179.000], ["M9", 223.750, 183.000],
  ["M9", 223.750, 217.000], ["M9", 223.750, 221.000], ["M9", 223.750, 225.000], ["M9", 223.750, 229.000], ["M9", 223.750, 233.000],
  ["M9", 273.750, 17.000], ["M9", 273.750, 21.000], ["M9", 273.750, 25.000], ["M9", 273.750, 29.000], ["M9", 273.750, 33.000],
  ["M9", 273.750, 67.000], ["M9", 273.750, 71.000], ["M9", 273.750, 75.000], ["M9", 273.750, 79.000], ["M9", 273.750, 83.000],
  ["M9", 273.750, 117.000], ["M9", 273.750, 121.000], ["M9", 273.750, 125.000], ["M9", 273.750, 129.000], ["M9", 273.750, 133.000],
  ["M9", 273.750, 167.000], ["M9", 273.750, 171.000], ["M9", 273.750, 175.000], ["M9", 273.750, 179.000], ["M9", 273.750, 183.000],
  ["M9", 273.750, 217.000], ["M9", 273.750, 221.000], ["M9", 273.750, 225.000], ["M9", 273.750, 229.000], ["M9", 273.750, 233.000],
  ["M9", 323.750, 17.000], ["M9", 323.750, 21.000], ["M9", 323.750, 25.000], ["M9", 323.750, 29.000], ["M9", 323.750, 33.000],
  ["M9", 323.750, 67.000], ["M9", 323.750, 71.000], ["M9", 323.750, 75.000], ["M9", 323.750, 79.000], ["M9", 323.750, 83.000],
  ["M9", 323.750, 117.000], ["M9", 323.750, 121.000], ["M9", 323.750, 125.000], ["M9", 323.750, 129.000], ["M9", 323.750, 133.000],
  ["M9", 323.750, 167.000], ["M9", 323.750, 171.000], ["M9", 323.750, 175.000], ["M9", 323.750, 179.000], ["M9", 323.750, 183.000],
  ["M9", 323.750, 217.000], ["M9", 323.750, 221.000], ["M9", 323.750, 225.000], ["M9", 323.750, 229.000], ["M9", 323.750, 233.000],
]
sources.VSS = [
  ["M9", 55.000, 42.000], ["M9", 55.000, 46.000], ["M9", 55.000, 50.000], ["M9", 55.000, 54.000], ["M9", 55.000, 58.000],
  ["M9", 55.000, 92.000], ["M9", 55.000, 96.000], ["M9", 55.000, 100.000], ["M9", 55.000, 104.000], ["M9", 55.000, 108.000],
  ["M9", 55.000, 142.000], ["M9", 55.000, 146.000], ["M9", 55.000, 150.000], ["M9", 55.000, 154.000], ["M9", 55.000, 158.000],
  ["M9", 55.000, 192.000], ["M9", 55.000, 196.000], ["M9", 55.000, 200.000], ["M9", 55.000, 204.000], ["M9", 55.000, 208.000],
  ["M9", 55.000, 242.000], ["M9", 55.000, 246.000], ["M9", 55.000, 250.000], ["M9", 55.000, 254.000], ["M9", 55.000, 258.000],
  ["M9", 105.000, 42.000], ["M9", 105.000, 46.000], ["M9", 105.000, 50.000], ["M9", 105.000, 54.000], ["M9", 105.000, 58.000],
  ["M9", 105.000, 92.000], ["M9", 105.000, 96.000], ["M9", 105.000, 100.000], ["M9", 105.000, 104.000], ["M9", 105.000, 108.000],
  ["M9", 105.000, 142.000], ["M9", 105.000, 146.000], ["M9", 105.000, 150.000], ["M9", 105.000, 154.000], ["M9", 105.000, 158.000],
  ["M9", 105.000, 192.000], ["M9", 105.000, 196.000], ["M9", 105.000, 200.000], ["M9", 105.000, 204.000], ["M9", 105.000, 208.000],
  ["M9", 105.000, 242.000], ["M9", 105.000, 246.000], ["M9", 105.000, 250.000], ["M9", 105.000, 254.000], ["M9", 105.000, 258.000],
  ["M9", 155.000, 42.000], ["M9", 155.000, 46.000], ["M9", 155.000, 50.000], ["M9", 155.000, 54.000], ["M9", 155.000, 58.000],
  ["M9", 155.000, 92.000], ["M9", 155.000, 96.000], ["M9", 155.000, 100.000], ["M9", 155.000, 104.000], ["M9", 155.000, 108.000],
  ["M9", 155.000, 142.000], ["M9", 155.000, 146.000], ["M9", 155.000, 150.000], ["M9", 155.000, 154.000], ["M9", 155.000, 158.000],
  ["M9", 155.000, 192.000], ["M9", 155.000, 196.000], ["M9", 155.000, 200.000], ["M9", 155.000, 204.000], ["M9", 155.000, 208.000],
  ["M9", 155.000, 242.000], ["M9", 155.000, 246.000], ["M9", 155.000, 250.000], ["M9", 155.000, 254.000], ["M9", 155.000, 258.000],
  ["M9", 205.000, 42.000], ["M9", 205.000, 46.000], ["M9", 205.000, 50.000], ["M9", 205.000, 54.000], ["M9", 205.000, 58.000],
  ["M9", 205.000, 92.000], ["M9", 205.000, 96.000], ["M9", 205.000, 100.000], ["M9", 205.000, 104.000], ["M9", 205.000, 108.000],
  ["M9", 205.000, 142.000], ["M9", 205.000, 146.000], ["M9", 205.000, 150.000], ["M9", 205.000, 154.000], ["M9", 205.000, 158.000],
  ["M9", 205.000, 192.000], ["M9", 205.000, 196.000], ["M9", 205.000, 200.000], ["M9", 205.000, 204.000], ["M9", 205.000, 208.000],
  ["M9", 205.000, 242.000], ["M9", 205.000, 246.000], ["M9", 205.000, 250.000], ["M9", 205.000, 254.000], ["M9", 205.000, 258.000],
  ["M9", 255.000, 42.000], ["M9", 255.000, 46.000], ["M9", 255.000, 50.000], ["M9", 255.000, 54.000], ["M9", 255.000, 58.000],
  ["M9", 255.000, 92.000], ["M9", 255.000, 96.000], ["M9", 255.000, 100.000], ["M9", 255.000, 104.000], ["M9", 255.000, 108.000],
  ["M9", 255.000, 142.000], ["M9", 255.000, 146.000], ["M9", 255.000, 150.000], ["M9", 255.000, 154.000], ["M9", 255.000, 158.000],
  ["M9", 255.000, 192.000], ["M9", 255.000, 196.000], ["M9", 255.000, 200.000], ["M9", 255.000, 204.000], ["M9", 255.000, 208.000],
  ["M9", 255.000, 242.000], ["M9", 255.000, 246.000], ["M9", 255.000, 250.000], ["M9", 255.000, 254.000], ["M9", 255.000, 258.000],
  ["M9", 305.000, 42.000], ["M9", 305.000, 46.000], ["M9", 305.000, 50.000], ["M9", 305.000, 54.000], ["M9", 305.000, 58.000],
  ["M9", 305.000, 92.000], ["M9", 305.000, 96.000], ["M9", 305.000, 100.000], ["M9", 305.000, 104.000], ["M9", 305.000, 108.000],
  ["M9", 305.000, 142.000], ["M9", 305.000, 146.000], ["M9", 305.000, 150.000], ["M9", 305.000, 154.000], ["M9", 305.000, 158.000],
  ["M9", 305.000, 192.000], ["M9", 305.000, 196.000], ["M9", 305.000, 200.000], ["M9", 305.000, 204.000], ["M9", 305.000, 208.000],
  ["M9", 305.000, 242.000], ["M9", 305.000, 246.000], ["M9", 305.000, 250.000], ["M9", 305.000, 254.000], ["M9", 305.000, 258.000],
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
