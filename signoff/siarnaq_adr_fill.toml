# siarnaq_adr-fill: the routed block with the kit's fill, for its decks and density rules

include = ["signoff/siarnaq_adr.limits.toml", "signoff/siarnaq_adr.power.toml"]
name = "siarnaq_adr-fill"
design = "design.json"
patience = 3

# The database is the routed block's, and the GDS its copy with fill from scripts/fill_gds.py.
[files]
synth = "build/synth/siarnaq_adr.v"
def = "build/route/siarnaq_adr.def"
gds = "build/fill/siarnaq_adr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
density = true
extra_rules = false
