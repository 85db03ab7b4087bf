include = "signoff/needlefish_na_lp.limits.toml"
name = "needlefish_na_lp"
design = "lp/design.json"
patience = 3

[vars]
lp = "build/needlefish_na/lp"
base = "build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/base"
final = "build/needlefish_na/layout/results/ihp-sg13g2/needlefish_na/lp"

[files]
synth = "$lp/synth/needlefish_na.v"
def = "$final/6_final.def"
gds = "$final/6_final.gds"

# The kit's extra rules are left out above 10,000 cells, as at a release.
[decks]
extra_rules = false

# The second stepping's constraints, as the compact derivative has them: 0.06 ns hold uncertainty and
# a 0.8 ns transition limit
[[mode]]
name = "func"
sdc = ["flow/compact/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/compact/sdc/shift.sdc"]

# The revision is a drop-in for the base: a new layout of new logic, in the base's outline, with
# the base's ports, pins and pin order. Nothing else of the base's layout is kept.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in replacement for the base revision, which a chip takes in the base's slot and pin map"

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

# ignored spike word bits
[[allow]]
what = "unread_input"
names = ["evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[75]", "evt_data[76]", "evt_data[77]", "evt_data[91]", "evt_data[92]", "evt_data[93]", "evt_data[107]", "evt_data[108]", "evt_data[109]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[139]", "evt_data[140]", "evt_data[141]", "evt_data[155]", "evt_data[156]", "evt_data[157]", "evt_data[171]", "evt_data[172]", "evt_data[173]", "evt_data[187]", "evt_data[188]", "evt_data[189]", "evt_data[203]", "evt_data[204]", "evt_data[205]", "evt_data[219]", "evt_data[220]", "evt_data[221]", "evt_data[235]", "evt_data[236]", "evt_data[237]", "evt_data[251]", "evt_data[252]", "evt_data[253]"]
reason = "bits 13:11 of a spike word are ignored, and on ports 1 to 15 a configuration word is dropped without reading them"

# unreachable queue branch
[[coverage.exclude]]
module = "nf_combine_queue"
text = ["else if (move)"]
reason = "a staged group that moves without a pop needs enable low, and enable (clear_done) is low only in the counter clear, which follows the reset that empties the stage"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
