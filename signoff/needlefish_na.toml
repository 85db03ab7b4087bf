include = "signoff/needlefish_na.limits.toml"
design = "design.json"
patience = 3

[vars]
synth = "build/needlefish_na/synth/needlefish_na.v"
final = "build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/base"

[files]
synth = "$synth"
def = "$final/6_final.def"
gds = "$final/6_final.gds"

# The kit's extra rules are left out above 10,000 cells, as at a release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# rst_n is sampled on both edges by nf_reset_sync
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is an outside pin, synchronized in both directions"

# scan mode drives the reset tree straight from the pin
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode the tester owns rst_n, and the synchronizer is bypassed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
