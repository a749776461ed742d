include = "signoff/demosaic.limits.toml"
design = "eco/design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the flow's build folder; -D build=... judges a kept run
[vars]
build = "build/demosaic"

[files]
synth = "$build/eco/1_synth/demosaic.v"
odb = "$build/eco/final/demosaic.odb"
gds = "$build/eco/final/demosaic.gds"

# the released database that the ECO starts from
[frozen]
start = "$build/final/demosaic.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the power grid's top layers, which the ECO does not touch
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# the gates that the edit step removed (its report, 2_edit/edit.rpt)
except = [
  "_05093_", "_05094_", "_05096_", "_05099_", "_05100_", "_05101_", "_05103_",
  "_05105_", "_05108_", "_08701_", "_08702_", "_08703_", "_08706_", "_08707_",
  "_08708_", "_08711_", "_08712_", "_08713_", "_08716_", "_08717_", "_08718_",
  "_08720_", "_08721_", "_08722_", "_08724_", "_08725_", "_08732_", "_08733_",
  "_08734_", "_08735_", "_08736_", "_08737_", "_08738_", "_08739_", "_08856_",
  "_08857_", "_08858_", "_08859_", "_09001_", "_09002_", "_09071_", "_09072_",
  "_09296_", "_09297_", "_09298_", "_09300_", "_09301_", "_09306_", "_09676_",
  "_09714_", "_09725_", "_09995_", "_09996_", "_09997_", "_10000_", "_10001_",
  "_10002_", "_10003_"
]
reason = "gates of the release's input cones of the changed registers, left without loads once the new cones drive those registers, and removed"

[power]
workload = "test=workload"
# the chip's five TopMetal2 taps for each rail, on the TopMetal1 strap of that
# rail nearest each planned position (fractions of the die width on the long
# edges, and the die centre)
sources.VDD = [["TopMetal1", 375.08, 1210.88], ["TopMetal1", 2355.08, 1210.88], ["TopMetal1", 375.08, 2.50], ["TopMetal1", 1815.08, 2.50], ["TopMetal1", 975.08, 606.69]]
sources.VDD_PYR = [["TopMetal1", 1355.08, 1210.88], ["TopMetal1", 1955.08, 1210.88], ["TopMetal1", 1355.08, 2.50], ["TopMetal1", 1955.08, 2.50], ["TopMetal1", 1235.08, 606.69]]
sources.VSS = [["TopMetal1", 595.08, 1210.88], ["TopMetal1", 1795.08, 1210.88], ["TopMetal1", 595.08, 2.50], ["TopMetal1", 1795.08, 2.50], ["TopMetal1", 1195.08, 606.69]]

# modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/demosaic.sdc"]
vars = { mode = "func" }

[[mode]]
name = "pyroff"
sdc = ["constraints/demosaic.sdc"]
vars = { mode = "pyroff" }

[[mode]]
name = "shift"
sdc = ["constraints/demosaic.sdc"]
vars = { mode = "shift" }

[timing]
max_fanout = 8
max_slew_ns = 1.0
max_delay_ns = 7.299

# shift keeps the functional port budgets at its 50 ns clocks
[[timing.port]]
name = ["raw_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["rgb_*"]
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# scan ports give 40% of their chain clock's period to the outside, like the ring ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops and stitches the eight chains after synthesis"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "pwr_good"]
modes = ["func", "pyroff"]
reason = "asynchronous reset pins, each released through its own reset_sync; pwr_good is the power sequencer's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.request", "u_register_ring.ready"]
reason = "configuration request and ring-ready flag, each through a sync_2ff into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.transfer"]
to = ["u_config_sync.pending"]
reason = "the transfer register is loaded with the request's rise and held until the acknowledge returns; pclk captures it only while the synchronized request is high and the acknowledge low"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ack", "u_config_sync.reload", "u_config_sync.bad_size", "u_output_select.select_pyramid", "u_power_sequencer.pwr_fail", "u_power_sequencer.request", "u_raw_input.flags", "busy_status"]
reason = "acknowledge, reload request and status bits, each through its own sync_2ff into ring_clk"
