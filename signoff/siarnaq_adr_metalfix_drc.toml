# siarnaq_adr-metalfix-drc: the kit's DRC deck with its extra rules, once on the GDS of release 1.3

include = ["signoff/siarnaq_adr.limits.toml", "signoff/siarnaq_adr.power.toml"]
name = "siarnaq_adr-metalfix-drc"
design = "designs/siarnaq_adr_metalfix.json"
patience = 6

[files]
synth = "build/metalfix/synth/siarnaq_adr.v"
def = "build/metalfix/layout/siarnaq_adr.def"
gds = "build/metalfix/layout/siarnaq_adr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The extra rules run on one core each and take about half an hour here, so this configuration runs
# only the deck, with signoff run --only drc.
[decks]
extra_rules = true
