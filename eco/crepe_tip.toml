include = "signoff/crepe_tip.limits.toml"
design = "build/eco/src/design.json"

# The changed layout, and the synthesis of the patched RTL that it is compared with.
[files]
synth = "build/eco/next/synth/crepe_tip.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# FROZEN
# The change is made in metal on release 1.2's rebuilt database: no cell is added, moved,
# resized or removed, the fill stays, and the layers below Metal1, the pins and the outline are
# the base's. The change's netlist differs by design, and the clock tree gains the two spare
# flops as sinks.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c14_dff_0", "spare_c16_dff_0"]
reason = "the two spare flops that hold MONITOR move from their tie cells onto two ungated leaves of the register tree, as the change list connects them"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, the chains are stitched after global placement, and the change splices its spare flops into them in metal"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; it clears the two synchronizer stages, and everything else is reset synchronously from them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test, test_mode bypasses the synchronizer so that the tester drives the reset directly"

# HAND-OFF VIEWS
# The committed abstract and Liberty of release 1.3 are copies of those that make views writes
# from the changed layout.
[[rebuilt]]
committed = "eco/views/crepe_tip.lef"
built = "build/eco/views/crepe_tip.lef"

[[rebuilt]]
committed = "eco/views/crepe_tip_*.lib"
built = "build/eco/views/crepe_tip_*.lib"

# DRC
# As for release 1.2: the extra rules run in make drc-full, and density stays off because the
# chip's fill runs over the merged GDS.
[decks]
extra_rules = false
density = false
