include = "signoff/crepe_tip_8k.limits.toml"
design = "design_8k.json"

[files]
synth = "build/8k/flow/synth/crepe_tip_8k.v"
def = "build/8k/flow/final.def"
gds = "build/8k/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/8k/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/8k/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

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
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"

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
# The committed abstract and Liberty are copies of those that make views writes from the final layout.
[[rebuilt]]
committed = "views/8k/crepe_tip_8k.lef"
built = "build/8k/views/crepe_tip_8k.lef"

[[rebuilt]]
committed = "views/8k/crepe_tip_8k_*.lib"
built = "build/8k/views/crepe_tip_8k_*.lib"

# DRC
# Over 10,000 cells a release leaves the kit's extra rules out, and on this die they take hours:
# make drc-full runs the whole deck on the final GDS in a run of its own (run record route-2).
# Density stays off. The block is delivered without metal fill and the chip's fill runs over the
# merged GDS, this outline included. The kit's density rules are global and windowed rules of the
# chip, and TM2.c (at least 25 % TopMetal2) can't hold in a block that leaves TopMetal2 to the chip.
[decks]
extra_rules = false
density = false
