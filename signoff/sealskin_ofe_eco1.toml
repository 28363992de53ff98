include = ["signoff/sealskin_ofe.limits.toml", "signoff/sealskin_ofe.power.toml"]
design = "eco/design.json"

# the layout that the layout checks read; CI points it at the placed, scan-stitched database
[vars]
layout = "build/eco1/final.odb"

[files]
synth = "build/eco1/synth.v"
odb = "$layout"
gds = "build/eco1/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sealskin_ofe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sealskin_ofe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# drive and load at every port, as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# shift mode keeps the functional budgets against the 10 ns tester clocks
[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan ports in the functional mode, quiet, with the stream budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.4]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk to clk registers, transparent while hclk is low"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "the slave has no wait states and always answers OKAY; no register has a field in read data bits 28, 29 and 31, and the ID value has 0 there"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "s_axis_cur_tdata[112]", "s_axis_cur_tdata[113]", "s_axis_cur_tdata[114]", "s_axis_cur_tdata[115]", "s_axis_cur_tdata[116]", "s_axis_cur_tdata[117]", "s_axis_cur_tdata[118]", "s_axis_cur_tdata[119]", "s_axis_cur_tdata[120]", "s_axis_cur_tdata[121]", "s_axis_cur_tdata[122]", "s_axis_cur_tdata[123]", "s_axis_cur_tdata[124]", "s_axis_cur_tdata[125]", "s_axis_cur_tdata[126]", "s_axis_cur_tdata[127]"]
reason = "htrans[1] alone tells an active transfer from IDLE and BUSY; no writable field lies above bit 26; bits 127 to 112 of a frame-1 beat are marked zero and ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_reg"]
reason = "rst_n is asynchronous to clk and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_req_reg", "u_sequencer.core_ack_reg", "u_sequencer.core_error_cur_reg", "u_sequencer.core_error_ref_reg", "u_sequencer.core_idle_reg", "u_sequencer.core_reset_flag_reg"]
reason = "the start request, acknowledge, idle, reset flag and framing flags are single levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_width[*]_reg", "u_regs.cfg_height[*]_reg", "u_regs.cfg_flow_reg", "u_regs.cfg_lambda[*]_reg", "u_regs.cfg_shift[*]_reg"]
to = ["u_sequencer.width[*]_reg", "u_sequencer.height[*]_reg", "u_sequencer.pass_flow_reg", "u_sequencer.lambda[*]_reg", "u_sequencer.build_shift[*]_reg"]
reason = "the held configuration is stable from START until the acknowledge, and the core copies it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_gather.clamp_count[*]_reg"]
to = ["u_regs.clamped[*]_reg"]
reason = "the clamp count is loaded only on the edge that sets DONE, two hclk cycles after the core's synchronized idle, and the core starts no pass and a core reset leaves the count as it is until the next START"

# the release's routed database, kept but for the copied cones
# The except list is the ECO stage's own list of release gates left without a load
# (reports/eco1_removed.txt of the stage), and make eco1-removed compares the two.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_054959_", "_089546_", "_089560_", "_089566_", "_089567_", "_089569_", "_089570_", "_089572_",
  "_089573_", "_089574_", "_089575_", "_089576_", "_089577_", "_089578_", "_089579_", "_089580_",
  "_089581_", "_089582_", "_089583_", "_089584_", "_089585_", "_089588_", "_089593_", "_089594_",
  "_089595_", "_089596_", "_089597_", "_089598_", "_089599_", "_089600_", "_089601_", "_089603_",
  "_089604_", "_089605_", "_089606_", "_089607_", "_089608_", "_089609_", "_089610_", "_089611_",
  "_089658_", "_089659_", "_089660_", "_089661_", "_089662_", "_089663_", "_089664_", "_089665_",
  "_089666_", "_089668_", "_089669_", "_089670_", "_089671_", "_089672_", "_089673_", "_089674_",
  "_089675_", "_089676_", "_089677_", "_089678_", "_089679_", "_089680_", "_089681_", "_089682_",
  "_089683_", "_089684_", "_089925_", "_089926_", "_089927_", "_089928_", "_089929_", "_089930_",
  "_089931_", "_089948_",
]
reason = "the listed gates fed only the release's read-data cone and were left without a load when the new cone took the port buffers"

# revision 1.1 targets that sign-off measures
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "clock_slew_ps"
max = 60.0

# planted faults of revision 1.1
[[fault]]
patch = "tests/faults/eco1_clamp_x_only.patch"
fails = "bench:run/test=clamped,seed=11"

[[fault]]
patch = "tests/faults/eco1_clamped_live.patch"
fails = "bench:run/test=clamped,seed=11"

[[fault]]
patch = "tests/faults/eco1_count_core_reset.patch"
fails = "bench:run/test=clamped,seed=11"
