# ============================================================================
# cqw-errata.toml
# Sign-off configuration of release 3.0, errata fixed
# ============================================================================

# The limits are release 1.0's, unchanged. The design description points at
# the patched copy of the RTL and bench that make errata-src builds.
include = ["signoff/cqw.limits.toml", "signoff/cqw.sources.toml"]
design  = "designs/cqw-errata.json"
patience = 3

related_clocks = [["clk", "ctl_clk"]]

# The build folders of release 3.0's layout and of release 2.0's
[vars]
layout   = "build/cqw-errata"
released = "build/cqw-spares"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/8_final.def"
gds   = "$layout/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports in functional mode, the clock, reset and test ports, and every
# port in shift mode, where the tester drives all clocks at 100 MHz.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk", "ctl_clk", "sns_clk", "rst_n", "ctl_rst_n", "sns_rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["m_axi_*", "pay_*", "cpl_*", "crd_*", "s_axil_*", "ot_alarm", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["clk", "ctl_clk", "sns_clk", "rst_n", "ctl_rst_n", "sns_rst_n", "scan_en", "test_mode"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name  = "thermal_sensor"
lef   = "views/thermal_sensor.lef"
lib   = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["sim/models/cqw_sensor_pkg.sv", "sim/models/thermal_sensor.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock domain to another"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and the low two address bits are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ctl_rst_n", "sns_rst_n"]
to     = ["u_reset_core.stage*", "u_reset_ctl.stage*", "u_reset_sns.stage*",
          "u_reset_core.assert1_n", "u_reset_ctl.assert1_n", "u_reset_sns.assert1_n",
          "u_sensor_if.u_sync_to_control.stage1[3]"]
reason = "each reset port is asserted asynchronously at its synchronizer and released through two stages; assertion reaches the synchronous registers through two further stages, and the sensor reset's level reaches the control side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_control.sensor_enable", "u_sensor_if.restart", "u_sensor_if.restart_seen",
          "u_sensor_if.sample_seen", "u_sensor_if.sample_toggle", "u_sensor_if.trim_request",
          "u_sensor_if.trim_seen", "u_reset_sns.stage2_n"]
reason = "enable level, restart handshake, trim and sample toggles and the sensor reset level between ctl_clk and sns_clk, each through two stages"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_sensor_if.temperature_hold", "u_sensor_if.droop_hold", "u_sensor_if.trim_hold"]
reason = "held sample and trim words, loaded only after the synchronized toggle of their own crossing changes"

# ----------------------------------------------------------------------------
# The interface of the earlier releases
# ----------------------------------------------------------------------------

# Release 3.0 is a new layout with release 1.0's interface, which releases
# 2.0 and 2.1 kept. Its cells all move, so only the ports, pin shapes, pin
# order and outline are frozen, against release 2.0's final DEF.
[frozen]
start  = "$released/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is a new layout of the errata fixes within release 1.0's interface"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/cqw.sources.toml"
built     = "build/cqw-errata/power_sources.toml"

# ----------------------------------------------------------------------------
# Faults of the patched function
# ----------------------------------------------------------------------------

[[fault]]
name  = "hysteresis_compare"
patch = "tests/faults/errata_hysteresis_compare.patch"
fails = "bench"

[[fault]]
name  = "hysteresis_decode"
patch = "tests/faults/errata_hysteresis_decode.patch"
fails = "bench"

# Erratum B3's fix taken out alone: a cut access answers again.
[[fault]]
name  = "cut_response"
patch = "tests/faults/errata_cut_response.patch"
fails = "bench"

# The fix's mark set ahead of its clear, so that it outlives its access.
[[fault]]
name  = "cut_mark_order"
patch = "tests/faults/errata_cut_mark_order.patch"
fails = "bench"

# Erratum B4's fix taken out alone: a command waits behind the releases.
[[fault]]
name  = "issue_hold"
patch = "tests/faults/errata_issue_hold.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of release 3.0's fixes
# ----------------------------------------------------------------------------

# Erratum B5's fix taken out: a slot reads idle while its credit waits.
[[fault]]
name  = "credit_transfer"
patch = "tests/faults/errata_credit.patch"
fails = "bench"

# Erratum B7's fix taken out: the release takes its queue from the store.
[[fault]]
name  = "queue_copy"
patch = "tests/faults/errata_queue.patch"
fails = "bench"

# Erratum B6's fix taken out: the write-order record holds four writes.
[[fault]]
name  = "order_depth"
patch = "tests/faults/errata_rate.patch"
fails = "bench"

# Payload AWs no longer held while a release write waits for a beat place:
# release writes fall behind the payload stream.
[[fault]]
name  = "release_share"
patch = "tests/faults/errata_release_share.patch"
fails = "bench"
