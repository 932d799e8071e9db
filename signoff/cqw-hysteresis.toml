# ============================================================================
# cqw-hysteresis.toml
# Sign-off configuration of release 1.1, the alarm hysteresis ECO
# ============================================================================

# The limits are release 1.0's, unchanged. The design description points at
# the patched copy of the RTL and bench that make eco-src builds.
include = ["signoff/cqw.limits.toml", "signoff/cqw.sources.toml"]
design  = "designs/cqw-hysteresis.json"
patience = 3

related_clocks = [["clk", "ctl_clk"]]

# The build folders of the ECO layout and of the released one
[vars]
layout   = "build/cqw-hysteresis"
released = "build/cqw"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/9_eco.def"
gds   = "$layout/9_eco.gds"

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
# The released layout
# ----------------------------------------------------------------------------

# The ECO starts from release 1.0's signed-off database. Its clock tree
# gains the four new registers and its logic changes by design, so only the
# ports, pins, outline and the placement of every kept cell are frozen.
[frozen]
start  = "$released/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0"

# The released gates of the old alarm, read-data and hysteresis cones that
# drive nothing once the patched cones are in, swept by the patch. None of
# the kept cells moves.
except = ["_096289_", "_096297_", "_096300_", "_096301_", "_096302_",
          "_097584_", "_109703_", "_116635_", "_116636_", "_116637_",
          "_116638_", "_117902_", "_117903_", "_117904_", "_117905_",
          "_126332_", "_126333_"]

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------

# The plan adds 59 cells (four scan flip-flops and 55 gates), removes the 17
# gates listed under except, moves none, and routes 172 nets. Those listed
# cells are removed, not moved, so no cell may move.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 118

[[goal]]
figure = "nets_rerouted"
max    = 344

# ----------------------------------------------------------------------------
# Faults of release 1.1
# ----------------------------------------------------------------------------

# The hysteresis compare must be caught by the bench however the mutant
# draw falls.
[[fault]]
name  = "hysteresis_compare"
patch = "tests/faults/hysteresis_compare.patch"
fails = "bench"

# The survivor of run r20's mutant draw: the read decode of ALARM_HYST
# without address bit 11
[[fault]]
name  = "hysteresis_decode"
patch = "tests/faults/hysteresis_decode.patch"
fails = "bench"
