include = "signoff/utx.limits.toml"
design = "design.json"
# a flat block of 60,000 cells with six SRAMs: every tool gets four times its time-out
patience = 4

# The late kit update as an ECO on the frozen routed database (eco/kit_eco_*.tcl), in the same build
# folder; -D build=FOLDER judges another build of the same design
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/7_kit_eco.odb"
gds = "$build/7_kit_eco.gds"

# extraction with the kit update's rules, met1 to met4 capacitance times 1.12
[[corner]]
name = "ss_100C_1v60"
rcx = "$build/kit_update/rules.openrcx.sky130A.max.calibre"
[[corner]]
name = "tt_025C_1v80"
rcx = "$build/kit_update/rules.openrcx.sky130A.nom.calibre"
[[corner]]
name = "ff_n40C_1v95"
rcx = "$build/kit_update/rules.openrcx.sky130A.min.calibre"

# The banned cells are replaced and repair adds and resizes cells, so placement and the netlist may change.
# What the SoC sees of the block may not. The clock trees may: under the kit update's extraction
# the clock pins of run R4's PCS pair leaves read 150.09 ps at tt against 150 ps, and the ECO sizes
# their drivers up and isolates far tree cells, as the requirements' ban reaches into the trees too.
[frozen]
start = "$build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update replaces cells inside the block, and what the SoC sees of it stays as frozen"

[[mode]]
name = "func"
sdc = ["constraints/utx_func.sdc", "constraints/utx_func_scan_inputs.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utx_shift.sdc"]

# Run-time copies of the SRAM LEFs with a gate area on every input, so that antenna repair protects them,
# and of the SRAM Liberty with the address and mask inputs' slew limit at 0.75 ns in place of 0.04 ns,
# which no driver meets at the slow corner (flow/platform.sh). Only those three limits differ from the kit.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$build/platform/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/platform/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$build/platform/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_client_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_line_n", "rst_client_n", "rst_ring_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester drives the resets"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_client_to_line_fifo.read_gray", "u_client_to_line_fifo.write_gray",
  "u_line_to_client_fifo.read_gray", "u_line_to_client_fifo.write_gray",
  "u_grant_scheduler.line_ready", "u_queue_manager.client_ready",
  "u_ring_node.u_client_commit.request_toggle", "u_ring_node.u_client_commit.acknowledge_toggle",
  "u_ring_node.u_client_snapshot.request_toggle", "u_ring_node.u_client_snapshot.acknowledge_toggle",
  "u_ring_node.u_line_commit.request_toggle", "u_ring_node.u_line_commit.acknowledge_toggle",
  "u_ring_node.u_line_snapshot.request_toggle", "u_ring_node.u_line_snapshot.acknowledge_toggle"]
reason = "Gray-coded FIFO pointers, the domains' ready flags and the handshakes' request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = [
  "u_ring_node.u_line_snapshot.hold", "u_ring_node.u_line_commit.hold",
  "u_ring_node.u_client_snapshot.hold", "u_ring_node.u_client_commit.hold"]
to = [
  "u_ring_node.u_line_snapshot.data_out", "u_ring_node.u_line_commit.data_out",
  "u_ring_node.u_client_snapshot.data_out", "u_ring_node.u_client_commit.data_out"]
reason = "handshake holding registers, stable from the request toggle to the acknowledge; the destination loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_line_to_client_fifo.entries", "u_client_to_line_fifo.entries"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "other"
from = ["u_ring_node.ring_out_valid"]
to = ["scan_out"]
reason = "the last flop of scan chain 7, the ring-domain flop that the placement-driven stitching puts at its end, drives its scan output, which carries data only in shift mode, where the three clocks share one waveform"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# IR analysis feed points, R12 of the design review: the SoC's straps continue beyond the block, so
# each met5 strap is fed where its ends meet the block's outline, not along its length.
[power]
# the ends of the met5 straps on the block's outline (generated by scripts/ir_sources.tcl)
sources.VDD = [
  ["met5", 1.60, 1980.00],
  ["met5", 3348.12, 1980.00],
  ["met5", 1.60, 1800.00],
  ["met5", 3348.12, 1800.00],
  ["met5", 1.60, 1620.00],
  ["met5", 3348.12, 1620.00],
  ["met5", 1.60, 1440.00],
  ["met5", 3348.12, 1440.00],
  ["met5", 1.60, 1260.00],
  ["met5", 3348.12, 1260.00],
  ["met5", 1.60, 1080.00],
  ["met5", 3348.12, 1080.00],
  ["met5", 1.60, 900.00],
  ["met5", 1670.32, 900.00],
  ["met5", 1.60, 720.00],
  ["met5", 1670.32, 720.00],
  ["met5", 1.60, 540.00],
  ["met5", 1670.32, 540.00],
  ["met5", 1.60, 360.00],
  ["met5", 1670.32, 360.00],
  ["met5", 1.60, 180.00],
  ["met5", 1670.32, 180.00]
]
sources.VSS = [
  ["met5", 1.60, 2070.00],
  ["met5", 3348.12, 2070.00],
  ["met5", 1.60, 1890.00],
  ["met5", 3348.12, 1890.00],
  ["met5", 1.60, 1710.00],
  ["met5", 3348.12, 1710.00],
  ["met5", 1.60, 1530.00],
  ["met5", 3348.12, 1530.00],
  ["met5", 1.60, 1350.00],
  ["met5", 3348.12, 1350.00],
  ["met5", 1.60, 1170.00],
  ["met5", 3348.12, 1170.00],
  ["met5", 1.60, 990.00],
  ["met5", 1.60, 810.00],
  ["met5", 1.60, 630.00],
  ["met5", 1.60, 450.00],
  ["met5", 1.60, 270.00],
  ["met5", 1.60, 90.00]
]
