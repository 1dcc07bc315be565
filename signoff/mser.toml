include = "signoff/mser.limits.toml"
design = "design.json"
# About 120,000 instances with taps: every tool gets three times its usual time.
patience = 3

# The ECO extracts the routed database before it repairs it (-D stage=routed),
# and the trim stage the ECO's database (-D stage=eco).
[vars]
stage = "final"

[files]
synth = "build/mser/synth.v"
odb = "build/mser/$stage.odb"
gds = "build/mser/$stage.gds"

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
from = ["u_regs.hold_enable", "u_regs.hold_delta", "u_regs.hold_min_area", "u_regs.hold_max_area", "u_regs.hold_max_variation"]
reason = "configuration word held on pclk; the clk copy is enabled by config_copy, which follows u_config_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.message_overflow", "u_regs.message_framing", "u_regs.message_fetch", "u_regs.message_tile_count", "u_regs.message_region_count"]
reason = "status word held on clk; the pclk copy is enabled by status_capture, which follows u_status_request_sync"

# APB data bits that no register uses
[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register field reaches these read-data bits, and VERSION (0x4D530001) has them at 0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field (MIN_AREA, MAX_AREA) has 11 bits, so write-data bits 31:11 are never stored"
