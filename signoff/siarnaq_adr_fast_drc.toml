# siarnaq_adr-fast-drc: the kit's DRC deck with its extra rules, once on the GDS of release 3.0

include = ["signoff/siarnaq_adr.limits.toml", "signoff/siarnaq_adr.power.toml"]
name = "siarnaq_adr-fast-drc"
design = "designs/siarnaq_adr_fast.json"
patience = 6

[files]
synth = "build/fast/synth/siarnaq_adr.v"
def = "build/fast/route/siarnaq_adr.def"
gds = "build/fast/route/siarnaq_adr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The extra rules run on one core each and take about half an hour here, so this configuration runs
# only the deck, with signoff run --only drc.
[decks]
extra_rules = true
