include = "signoff/kielder_sptrsv.limits.toml"
design = "$source/design.json"
# a flat level of 90,000 cells takes several times the default tool time-outs
patience = 3

# revision 1.1 is the frozen design with the patches of eco/ applied to a copy of its RTL and bench,
# and the ECO's results lie beside that copy
[vars]
source = "build/eco1/src"
results = "build/eco1/kielder_sptrsv"

[files]
synth = "$results/1_synth.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# UPDATES passes bit 23 only after 2^23 updates (4,097 tiles, about 7 million core cycles), so
# this run stays out of the design's list, which gatesim repeats on every netlist
[[extra_bench]]
top = "kielder_sptrsv_tb"
files = ["$source/tb/kielder_sptrsv_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=update_counter"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by placement"

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# stream and bus ports while the tester shifts
[[timing.port]]
name = "mat_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sol_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "core_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"

# the fabric reset is released on the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"

# netlist structure
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = [
  "sol_tdata[41]", "sol_tdata[42]", "sol_tdata[43]", "sol_tdata[44]", "sol_tdata[45]",
  "sol_tdata[46]", "sol_tdata[47]", "sol_tdata[48]", "sol_tdata[49]", "sol_tdata[50]",
  "sol_tdata[51]", "sol_tdata[52]", "sol_tdata[53]", "sol_tdata[54]", "sol_tdata[55]",
  "sol_tdata[56]", "sol_tdata[57]", "sol_tdata[58]", "sol_tdata[59]", "sol_tdata[60]",
  "sol_tdata[61]", "sol_tdata[62]", "sol_tdata[105]", "sol_tdata[106]", "sol_tdata[107]",
  "sol_tdata[108]", "sol_tdata[109]", "sol_tdata[110]", "sol_tdata[111]", "sol_tdata[112]",
  "sol_tdata[113]", "sol_tdata[114]", "sol_tdata[115]", "sol_tdata[116]", "sol_tdata[117]",
  "sol_tdata[118]", "sol_tdata[119]", "sol_tdata[120]", "sol_tdata[121]", "sol_tdata[122]",
  "sol_tdata[123]", "sol_tdata[124]", "sol_tdata[125]", "sol_tdata[126]", "sol_tdata[169]",
  "sol_tdata[170]", "sol_tdata[171]", "sol_tdata[172]", "sol_tdata[173]", "sol_tdata[174]",
  "sol_tdata[175]", "sol_tdata[176]", "sol_tdata[177]", "sol_tdata[178]", "sol_tdata[179]",
  "sol_tdata[180]", "sol_tdata[181]", "sol_tdata[182]", "sol_tdata[183]", "sol_tdata[184]",
  "sol_tdata[185]", "sol_tdata[186]", "sol_tdata[187]", "sol_tdata[188]", "sol_tdata[189]",
  "sol_tdata[190]", "sol_tdata[233]", "sol_tdata[234]", "sol_tdata[235]", "sol_tdata[236]",
  "sol_tdata[237]", "sol_tdata[238]", "sol_tdata[239]", "sol_tdata[240]", "sol_tdata[241]",
  "sol_tdata[242]", "sol_tdata[243]", "sol_tdata[244]", "sol_tdata[245]", "sol_tdata[246]",
  "sol_tdata[247]", "sol_tdata[248]", "sol_tdata[249]", "sol_tdata[250]", "sol_tdata[251]",
  "sol_tdata[252]", "sol_tdata[253]", "sol_tdata[254]"
]
reason = "bits 62 to 41 of each solution pair are zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a word access, and a transfer is taken on HTRANS[1] alone"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]",
  "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
  "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
  "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"
]
reason = "no writable register field lies above bit 3"

[[allow]]
what = "unread_input"
names = [
  "mat_tdata[57]", "mat_tdata[58]", "mat_tdata[59]", "mat_tdata[60]", "mat_tdata[61]",
  "mat_tdata[121]", "mat_tdata[122]", "mat_tdata[123]", "mat_tdata[124]", "mat_tdata[125]",
  "mat_tdata[185]", "mat_tdata[186]", "mat_tdata[187]", "mat_tdata[188]", "mat_tdata[189]",
  "mat_tdata[249]", "mat_tdata[250]", "mat_tdata[251]", "mat_tdata[252]", "mat_tdata[253]"
]
reason = "bits 61 to 57 of each row record are ignored, and bits 63 and 62 carry the kind of a column slot"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_enable", "u_regs.event_ack", "u_regs.event_request", "u_regs.snap_ack", "u_regs.snap_request"]
reason = "the enable level and the request and acknowledge levels of the event and snapshot handshakes pass two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first", "u_core_reset.rst_sync_n"]
reason = "the core reset asserts asynchronously and is released through its own synchronizer"

# hresetn is not listed: AHB-Lite releases it after a rising edge of hclk, so the SDC times its release
# against hclk at its synchronizer and at the ready, response and capture flops that it sets and clears
# directly

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst_sync_n"]
reason = "the core-in-reset status bit is the synchronized core reset, passed into hclk by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
to = ["u_regs.shadow", "u_regs.shadow_busy", "u_regs.shadow_solving"]
reason = "the core loads the snapshot when a request arrives and holds it while its acknowledge is high, and hclk copies it once that acknowledge has passed its synchronizer"

# frozen layout of release 1.0.1 and the ECO's own goals
[frozen]
start = "build/kielder_sptrsv/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_020_",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y",
  "u_regs.ahb_hrdata[9]$_SDFFCE_PN0P__D_OAI22x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hreadyout$_DFF_PN1__D_AND2x2_ASAP7_75t_R_Y",
  "_020__2680",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y_A_OA211x2_ASAP7_75t_SL_Y",
  "u_regs.ahb_hrdata[9]$_SDFFCE_PN0P__D_OAI22x1_ASAP7_75t_R_Y_B2_AOI22x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hreadyout$_DFF_PN1__D_AND2x2_ASAP7_75t_R_Y_A_OR4x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hwrite_AO21x1_ASAP7_75t_R_A2",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y_A_OA211x2_ASAP7_75t_SL_Y_C_AO221x1_ASAP7_75t_SL_Y",
  "u_regs.ahb_hrdata[9]$_SDFFCE_PN0P__D_OAI22x1_ASAP7_75t_R_Y_B2_AOI22x1_ASAP7_75t_R_Y_B1_OAI22x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y_A_OA211x2_ASAP7_75t_SL_Y_C_AO221x1_ASAP7_75t_SL_Y_B1_OAI22x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hrdata[9]$_SDFFCE_PN0P__D_OAI22x1_ASAP7_75t_R_Y_B2_AOI22x1_ASAP7_75t_R_Y_B1_OAI22x1_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y_A_OA211x2_ASAP7_75t_SL_Y_C_AO221x1_ASAP7_75t_SL_Y_B1_OAI22x1_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y",
  "u_regs.ahb_hrdata[9]$_SDFFCE_PN0P__D_OAI22x1_ASAP7_75t_R_Y_B2_AOI22x1_ASAP7_75t_R_Y_B1_OAI22x1_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y_B_AND2x2_ASAP7_75t_R_Y",
  "u_regs.ahb_hrdata[8]$_SDFFCE_PN0P__D_BUFx2_ASAP7_75t_SL_Y_A_OA211x2_ASAP7_75t_SL_Y_C_AO221x1_ASAP7_75t_SL_Y_B1_OAI22x1_ASAP7_75t_R_Y_B1_AO21x1_ASAP7_75t_R_Y_B_AND2x2_ASAP7_75t_R_Y",
  "u_regs.ahb_hresp$_DFF_PN0_"
]
reason = "the sixteen cells that the change replaces leave the layout: the tie cell and buffer that held ahb_hresp low and the old fan-in cones of ahb_hrdata[8], ahb_hrdata[9] and ahb_hreadyout; the new ahb_hresp flop joins the hclk leaf of ahb_hreadyout as a sink of the clock tree"

# bounds written in the specification, section "Revision 1.1 change bounds", before the ECO was run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 112

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "nets_rerouted"
max = 385
