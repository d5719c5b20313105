# siarnaq_adr: sign-off configuration of the flat block

include = ["signoff/siarnaq_adr.limits.toml", "signoff/siarnaq_adr.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/siarnaq_adr.v"
def = "build/route/siarnaq_adr.def"
gds = "build/route/siarnaq_adr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave takes a transfer on NONSEQ and SEQ alike, so only htrans[1] decides; IDLE and BUSY are both ignored"
