# siarnaq_adr-selftest: sign-off configuration of release 1.1, the memory self-test as an ECO on release 1.0

include = [
  "signoff/siarnaq_adr.limits.toml",
  "signoff/siarnaq_adr.power.toml",
  "signoff/siarnaq_adr_selftest.frozen.toml",
]
name = "siarnaq_adr-selftest"
design = "designs/siarnaq_adr_selftest.json"
patience = 3

[files]
synth = "build/eco/synth/siarnaq_adr.v"
def = "build/eco/layout/siarnaq_adr.def"
gds = "build/eco/layout/siarnaq_adr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bench's own models of the macros behave as the kit's and take the faults that the self-test's
# runs plant.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco/src/tb/sram_1p512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/eco/src/tb/sram_2p512x32_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, and the ECO adds the self-test's registers to them"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.selftest_request", "u_selftest.taken", "u_selftest.done", "u_selftest.in_reset"]
reason = "the self-test's request, and the sequencer's taken, done and in-reset flags: levels that stay put for many cycles of either clock, each through a two-flop synchronizer; the fabric acts on each flag alone"

[[crossing]]
scheme = "qualified"
from = ["u_pyramid.u_mem*.u_selftest.march_fail", "g_engine*.u_engine.u_bank*.u_selftest.march_fail"]
to = ["u_regs.result_fail", "u_regs.hrdata"]
reason = "the fail flags stand still from the end of the march until the next one starts, and the fabric copies them, and a read in that cycle returns them, only on a rise of the synchronized done, which the sequencer sets after the last compare"

[[retimed]]
registers = ["u_readout.fifo_last", "u_readout.rl_last"]
reason = "synthesis rebuilt the FIFO's last flags and the link's last flag with conditions that hold from reset on (a tile's last word always lands in the FIFO's last entry); the equivalence check proves the netlist equal to the RTL from reset"

# the self-test's duration, from the bench's FIGURE selftest_cycles
[[goal]]
figure = "bench_selftest_cycles"
max = 10500

# the ECO's own changes, bounded at what the ECO run needs (the plan, section Memory self-test)
[[goal]]
figure = "cells_added"
max = 3097

[[goal]]
figure = "cells_removed"
max = 1341

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6007
