include = "signoff/mser.limits.toml"
name = "mser_revb"
design = "design_revb.json"
# About 120,000 instances with taps: every tool gets three times its usual time.
patience = 3

# Revision B is an ECO on the base's final database. files.synth is the
# synthesized revision B RTL, against which equiv proves the ECO netlist.
# The trim stage sizes gates on signoff's extraction of the ECO stage's
# database (-D stage=revb_eco); revb is the final one.
[vars]
stage = "revb"

[files]
synth = "build/revb/synth.v"
odb = "build/mser/$stage.odb"
gds = "build/mser/$stage.gds"

[frozen]
start = "build/mser/final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  # New registers, each on an existing clock leaf and spliced into a scan chain
  "u_flood.tie_birth$_DFFE_PP_",
  "u_regs.cfg_tie_birth$_DFFE_PN0P_",
  "u_regs.ctrl_tie_birth$_DFFE_PN0P_",
  "u_regs.hold_tie_birth$_DFFE_PP_",
  # Base cells of the old win and read-data logic that the patch left without loads
  "_53434_",
  "_53435_",
  "_53443_",
  "_53446_",
  "_53447_",
  "_53448_",
  "_53449_",
  "_53450_",
  "_53455_",
  "_53468_",
  "_53469_",
  "_53470_",
  "_53472_",
  "_53473_",
  "_53474_",
  "_53475_",
  "_53476_",
  "_53477_",
  "_53478_",
  "_53479_",
  # Placement buffers of the base, named by the base's own placement
  "place19623",
  "place19624",
  "place20356",
  # Base gates on the birth compare's failing paths, sized up by the ECO and
  # moved to the nearest legal site for their wider cell
  "_53488_",
  "_56438_",
  "_67963_",
  "_67982_",
  "_67983_",
  "_67986_",
  "_67999_",
  "place15725",
  "place17578",
  "place18322",
  "place23384",
  # Base gates on the same paths that the trim stage sizes up on signoff's
  # extraction, moved to the nearest free sites for their wider cell
  "_56488_",
  "_56493_",
  "_67967_",
  "_67969_",
  "_68180_",
  "place23385",
]
reason = "the four revision B registers join existing clock leaves, the base cells of the old tie rule and read-data bits that the patch left without loads are removed, and seventeen base gates on the birth compare's paths are sized up and moved to the nearest legal site (eleven by the ECO stage, six by the trim stage); every other base cell keeps its place, and the clock tree its cells and sinks. Added cells and fill are no change to these items and are not listed"

[[mode]]
name = "func"
sdc = ["constraints/mser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mser_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
lef = "build/mser/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/mser/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "build/mser/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout flow; the RTL ties scan_out low"

# Scan ports in functional mode. The limits give them no budget, and signoff
# wants one above 0 for every port that has a delay.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SRAM pins whose views ask for 0.04 ns
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no sky130hd driver meets; held to the SDC's 0.75 ns"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode selects the raw resets, which the tester holds inactive while it shifts"

# Resets, presetn also into u_apb_reset_seen on clk
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "asynchronous assertion, released through mser_reset_sync in each domain"

# Toggles into mser_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.status_acknowledge"]
reason = "pclk toggles: configuration request and status acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_acknowledge", "u_regs.status_request"]
reason = "clk toggles: configuration acknowledge and status request"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_enable", "u_regs.hold_tie_birth", "u_regs.hold_delta", "u_regs.hold_min_area", "u_regs.hold_max_area", "u_regs.hold_max_variation"]
reason = "configuration word held on pclk; the clk copy is enabled by config_copy, which follows u_config_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.message_overflow", "u_regs.message_framing", "u_regs.message_fetch", "u_regs.message_tile_count", "u_regs.message_region_count"]
reason = "status word held on clk; the pclk copy is enabled by status_capture, which follows u_status_request_sync"

# APB data bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field reaches these read-data bits, and VERSION (0x4D530002 in revision B) has them at 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field (MIN_AREA, MAX_AREA) has 11 bits, so write-data bits 31:11 are never stored"

# The ECO's size: added, resized and moved cells together
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 150
