# siarnaq_adr-fix: sign-off configuration of release 3.1, release 3.0 with five RTL defects mended

include = [
  "signoff/siarnaq_adr.limits.toml",
  "signoff/siarnaq_adr.power.toml",
]
name = "siarnaq_adr-fix"
design = "designs/siarnaq_adr_fix.json"
patience = 3

[files]
synth = "build/fix/synth/siarnaq_adr.v"
def = "build/fix/route/siarnaq_adr.def"
gds = "build/fix/route/siarnaq_adr.gds"

[[mode]]
name = "func"
sdc = ["build/fix/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fix/src/constraints/shift.sdc"]

# The bench's own models of the macros behave as the kit's and take the faults that the self-test's
# runs plant.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/fix/src/tb/sram_1p512x64_model.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["build/fix/src/tb/sram_2p512x32_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched to equal length after the first global placement"

[power]
workload = "test=workload,cases=release-3.1"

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
reason = "the settings stand still while the load request is high, and a fabric reset clears them only after the request; the candidate follows them while the synchronized request is low and keeps the copy of the edge at which it rises, which is committed only if the request is still high in the two following cycles"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot"]
to = ["u_cdc.fabric_snapshot"]
reason = "the status snapshot is loaded only while its request and the synchronized acknowledge are low, and not before the sixth cycle after a core reset, so it stands still from the rise of the request until the fabric's acknowledge, a request cut short by a core reset included; the fabric copies it under the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.selftest_request", "u_selftest.taken", "u_selftest.done", "u_selftest.in_reset"]
reason = "the self-test's request, and the sequencer's taken, done and in-reset flags: levels that stay put for many cycles of either clock, each through a two-flop synchronizer; the fabric acts on each flag alone"

[[crossing]]
scheme = "qualified"
from = ["u_pyramid.u_mem*.u_selftest.march_fail", "g_engine*.u_engine.u_bank*.u_selftest.march_fail"]
to = ["u_regs.result_fail", "u_regs.hrdata"]
reason = "the fail flags stand still from the end of the march until the next one starts, a core reset included since they have no reset, and the fabric copies them, and a read in that cycle returns them, only on a rise of the synchronized done, which the sequencer sets after the last compare"

# the self-test's duration, from the bench's FIGURE selftest_cycles
[[goal]]
figure = "bench_selftest_cycles"
max = 10500

# A new layout in the outline, pins and pin order of release 3.0, so that the integrator's top takes
# it in place of release 3.0 unchanged.
[frozen]
start = "build/fast/route/siarnaq_adr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is laid out again from synthesis in the outline of release 3.0, with its ports, pins and pin order"

# the speed grade: core_clk at 8.0 ns and eight samples in every cycle
[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "bench_ingest_msps"
min = 1000

[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "combinational_power_mw"

# The self-test's handshake behind a gate that opens on a request (review L1): after a core reset
# in_reset stays high, the fabric drops START, and the bench's self-test runs must fail.
[[fault]]
name = "selftest_handshake_gated"
patch = "tests/faults/lowpower_l1.patch"
build = "make fix-src"
fails = "bench"
