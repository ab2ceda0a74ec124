# Almond-WCD top-level sign-off configuration

include = ["signoff/almond_wcd.limits.toml", "signoff/almond_wcd.bumps.toml"]
design = "designs/almond_wcd.json"

# Double every tool's time-out. On a machine that ran the flow about twice as
# slowly, the rtl check failed with 87 points of the top unproved, where the
# same figures of the same build had passed it on a faster one.
patience = 2

[files]
synth = "build/top/results/asap7/almond_wcd/base/1_2_yosys.v"
odb = "build/top/results/asap7/almond_wcd/eco/6_final.odb"
gds = "build/top/results/asap7/almond_wcd/eco/6_final.gds"

[[macro]]
name = "wcd_slice"
lef = "build/slice/results/asap7/wcd_slice/eco/wcd_slice.lef"
gds = "build/slice/results/asap7/wcd_slice/eco/6_final.gds"
lib = { slow = "build/slice/results/asap7/wcd_slice/eco/wcd_slice_slow.lib", typical = "build/slice/results/asap7/wcd_slice/eco/wcd_slice_typical.lib", fast = "build/slice/results/asap7/wcd_slice/eco/wcd_slice_fast.lib" }
report = "build/signoff/wcd_slice/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

# The maintenance-entry sweep, the ack-head cases and the walk stalls would be
# runs past the twelve that a bench may hold, so they run as a bench of their own
# for the mutants and coverage.
[[extra_bench]]
top = "almond_wcd_tb"
files = ["model/wcd_ref_pkg.sv", "tb/wcd_partner_model.sv", "tb/almond_wcd_tb.sv"]
plusargs = ["+test=maintenance_entry", "+test=ack_head", "+test=walk_stall"]

[[mode]]
name = "func"
sdc = ["constraints/almond_wcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/almond_wcd.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchronizer"

# Crossings between core_clk and mgmt_clk
[[crossing]]
scheme = "reset"
from = ["u_cdc_reset.core_cross_reset", "u_cdc_reset.mgmt_cross_reset"]
modes = ["func"]
reason = "each domain's reset is passed to the other through a two-stage synchronizer, so that a reset of either domain clears both ends of every crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bist.source_generation", "u_cdc_bist.destination_generation",
  "u_cdc_status.request", "u_cdc_status.acknowledge",
  "u_cdc_timers.request", "u_cdc_timers.acknowledge"]
reason = "toggle request and acknowledge of the BIST command and of the status and timer snapshots, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.maintenance_request"]
reason = "the CONTROL register's maintenance request is a level that the core samples through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bist.source_sent"]
to = ["u_cdc_bist.destination_payload"]
reason = "the BIST command is held from the request toggle until the acknowledge returns, and the core takes it through a clock gate opened by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bist.reply_accepted"]
to = ["u_cdc_bist.source_refused"]
reason = "the reply is set before the acknowledge toggles and is taken on the management side only when the synchronized acknowledge ends the command"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.held", "u_cdc_timers.held"]
to = ["u_cdc_status.destination_data", "u_cdc_timers.destination_data"]
reason = "snapshots held from the request toggle until the acknowledge returns, and taken through a clock gate opened by the synchronized request"

# Bits that the specification leaves at zero
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches on scan shift paths between clock leaves, open while the launching leaf's clock is low; scan_en is 0 in functional mode, so they hold no functional state"

[[allow]]
what = "constant_output"
names = ["host_rsp_data[15]"]
reason = "status [15:12] takes the codes 0 to 6 only, so its top bit is always 0"

[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]",
  "reg_rdata[27]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "only the ID register reads above bit 15, and these are its zero bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
  "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
  "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
  "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits"

# Yosys maps the replay's eight 6-bit tail counters as a memory and packs them
# into four 12-bit words, and its eight 6-bit counts of passed records into two
# 24-bit words, so the netlist names them by word and bit. What they feed is
# compared over the random runs.
[[retimed]]
registers = ["u_replay.tail"]
reason = "synthesis packs the eight 6-bit tail counters into four 12-bit words, renaming them"

[[retimed]]
registers = ["u_replay.passed"]
reason = "synthesis packs the eight 6-bit counts of passed records into two 24-bit words, renaming them"

# Scan ports in functional mode: scan_en is held at 0, so the inputs only
# reach the scan inputs of the flops, and nothing samples the outputs, which
# keep all but 100 ps of the cycle. The tester drives them from the south edge.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock and reset pins are driven from the south edge like the register port
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
