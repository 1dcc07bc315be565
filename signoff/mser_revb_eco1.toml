include = ["signoff/mser.limits.toml", "signoff/mser_eco1.common.toml"]
name = "mser_revb_eco1"
design = "design_revb_eco1.json"

# ECO 1 on revision B's final database. files.synth is the synthesized patched
# RTL, against which equiv proves the ECO netlist.
[vars]
stage = "revb_eco1"

[files]
synth = "build/revb_eco1/synth.v"
odb = "build/mser/$stage.odb"
gds = "build/mser/$stage.gds"

[frozen]
start = "build/mser/revb.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  # New registers, on the clock leaves and scan chain of the status word
  "u_apb_reset_seen.stage1$_DFF_PN0_",
  "u_apb_reset_seen.stage2$_DFF_PN0_",
  "u_regs.status_repeat$_DFF_PN1_",
]
reason = "the three ECO 1 registers join clock leaves of the status word's registers (clknet_leaf_98 and clknet_leaf_311) and scan chain 2; no cell of revision B's final database is removed, resized or moved. Added cells and fill are no change to these items and are not listed"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_enable", "u_regs.hold_tie_birth", "u_regs.hold_delta", "u_regs.hold_min_area", "u_regs.hold_max_area", "u_regs.hold_max_variation"]
reason = "configuration word held on pclk; the clk copy is enabled by config_copy, which follows u_config_request_sync"
