# siarnaq_adr-fast-fill: the release 3.0 block with the kit's fill, for its decks and density rules

include = ["signoff/siarnaq_adr.limits.toml", "signoff/siarnaq_adr.power.toml"]
name = "siarnaq_adr-fast-fill"
design = "designs/siarnaq_adr_fast.json"
patience = 3

# The database is release 3.0's, and the GDS its copy with fill from scripts/fill_gds.py.
[files]
synth = "build/fast/synth/siarnaq_adr.v"
def = "build/fast/route/siarnaq_adr.def"
gds = "build/fast/fill/siarnaq_adr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
density = true
extra_rules = false
