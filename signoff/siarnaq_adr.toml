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

[decks]
extra_rules = false

# crossings between the clocks and from the reset port

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset port, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset port bypasses the synchronizer and drives every core register directly, so the tester asserts and releases it with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_state", "u_cdc.core_alive", "u_cdc.load_wanted", "u_cdc.settings_acknowledge", "u_cdc.settings_launch", "u_cdc.snapshot_acknowledge", "u_cdc.snapshot_request"]
reason = "handshake requests and acknowledges, and the core's alive, load-wanted and state flags: single levels that stay put for many cycles, each through a two-flop synchronizer; the state flags are independent status bits"

[[crossing]]
scheme = "qualified"
from = ["u_regs.decay", "u_regs.origin", "u_regs.post", "u_regs.records", "u_regs.step", "u_regs.tile", "u_regs.window"]
to = ["u_cdc.candidate"]
reason = "the settings stand still while the load request is high, are copied under the synchronized request and kept only if it is still high two cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot"]
to = ["u_cdc.fabric_snapshot"]
reason = "the status snapshot stands still while its request is high and is copied under the synchronized request"

[[retimed]]
registers = ["u_readout.fifo_last", "u_readout.rl_last"]
reason = "synthesis rebuilt the FIFO's last flags and the link's last flag with conditions that hold from reset on (a tile's last word always lands in the FIFO's last entry); the equivalence check proves the netlist equal to the RTL from reset"
