include = "signoff/ulsg.limits.toml"
design = "design.json"

# The flat block has 112,000 cells, so every tool gets four times its usual time
patience = 4

# The flow's variant, lanes2 from a clean checkout
[vars]
variant = "lanes2"

[files]
synth = "build/flow/results/asap7/ulsg/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ulsg/$variant/6_final.odb"
gds = "build/flow/results/asap7/ulsg/$variant/6_final.gds"

[[mode]]
name = "fr2"
sdc = ["constraints/fr2.sdc"]

[[mode]]
name = "fr1"
sdc = ["constraints/fr1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs each write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[goal]]
figure = "bench_fr1_prb_cycles"
max = 1150

[[goal]]
figure = "bench_sections_cycles"
max = 1200

# The specification's scan budget: half the scan_clk period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# The SoC's bumps, VDD at (25 + 100i, 25 + 100j) um and VSS at
# (75 + 100i, 75 + 100j) um from the die's lower-left corner. Each feeds the
# M9 strap of its net nearest to it, at most 5.4 um away, which the bump's
# pad covers. The points are written by scripts/bump_sources.py from the
# floorplan database.
[power]
sources.VDD = [
  ["M9", 25.860, 25.0], ["M9", 25.860, 125.0], ["M9", 25.860, 225.0],
  ["M9", 124.860, 25.0], ["M9", 124.860, 125.0], ["M9", 124.860, 225.0],
  ["M9", 223.860, 25.0], ["M9", 223.860, 125.0], ["M9", 223.860, 225.0],
  ["M9", 322.860, 25.0], ["M9", 322.860, 125.0], ["M9", 322.860, 225.0],
]
sources.VSS = [
  ["M9", 73.860, 75.0], ["M9", 73.860, 175.0], ["M9", 73.860, 275.0],
  ["M9", 175.860, 75.0], ["M9", 175.860, 175.0], ["M9", 175.860, 275.0],
  ["M9", 274.860, 75.0], ["M9", 274.860, 175.0], ["M9", 274.860, 275.0],
]

# Scan flops are swapped in after the floorplan and chains stitched after
# global placement, so only the layout has them; scan_out is tied low in RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the flow after synthesis, and the RTL ties scan_out low"


# Constant outputs
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both responses is always 0."

# Unread inputs
[[allow]]
what = "unread_input"
names = [
  "cp_tdata[44]", "cp_tdata[45]", "cp_tdata[46]", "cp_tdata[47]",
  "cp_tdata[58]", "cp_tdata[59]", "cp_tdata[60]", "cp_tdata[61]", "cp_tdata[62]", "cp_tdata[63]",
]
reason = "No descriptor beat has a field in bits 47:44 or 63:58, and reserved bits are ignored."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32-bit words, and address bits 1:0 are ignored."

[[allow]]
what = "unread_input"
names = [
  "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]",
  "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]",
  "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
  "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
  "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
  "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]",
]
reason = "No writable field lies above bit 8 (CARRIER.num_prb is the widest), so the upper data bits and the strobes of bytes 2 and 3 select nothing."

# Scan outputs in mission mode
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["fr2", "fr1"]
reason = "scan_out shows the last register of each chain and is sampled only in shift, where every register runs on scan_clk. Nothing samples it in fr2 or fr1."

# Outputs cleared by their reset pin
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["ingress.fft_tready", "regs.s_axil_awready", "regs.s_axil_wready", "regs.s_axil_bvalid", "regs.s_axil_arready", "regs.s_axil_rvalid"]
reason = "These port registers clear asynchronously because their clock may be stopped. The pin is released while the domain's synchronised reset still holds the register's input low, so the release never changes the register."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "fh_rst_n"]
to = ["uplane_tx.message_open", "uplane_tx.abort_toggle"]
reason = "Only power-on clears the framer's message state. When the first of the three pins is released, fh_reset is still asserted and up_tvalid is low, so no transfer happens and both registers load their own value."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["clock_div2.divided"]
reason = "Power-on resets the divider together with the clock mux, whose legs both start off, so the divider sees no clock edge when the reset is released."

# Reset synchronisers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fh_rst_n"]
to = [
  "core_reset_sync.*", "cfg_reset_sync.*", "fh_reset_sync.*",
  "core_fifo_clear_sync.*", "core_fifo_reset_sync.*", "fh_fifo_reset_sync.*",
]
stages = 2
reason = "Each pin clears its two-stage reset synchroniser asynchronously and is released after two edges of that domain."

[[crossing]]
scheme = "reset"
from = ["fh_reset_sync.second_stage_n", "core_fifo_clear_sync.second_stage_n", "fh_fifo_reset_sync.second_stage_n"]
to = ["core_fifo_clear_sync.*", "fh_fifo_reset_sync.*", "core_fifo_reset_sync.*"]
stages = 2
reason = "Either reset empties both sides of the crossing FIFOs, whose pointers clear at a clock edge. The fronthaul reset asserts core_fifo_clear, which holds the fronthaul side until the core side has had two edges in reset. The core side is held until the fronthaul side's reset has ended. Each is asserted asynchronously and released through a two-stage synchroniser of the receiving domain."

# Clock mux enables
# A leg's request also reads the other leg's first stage, and its enable
# checks the request again as it rises, so these chains are not plain
# synchronisers. The clock-switch bench asserts that the two enables are
# never high together and that no core clock phase is shorter than 500 ps.
# The flat netlist names each first stage after the output that it drives,
# clock_mux.frN_sync.pending.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
to = ["clock_mux.fr2_sync.*", "clock_mux.fr1_sync.*"]
reason = "Power-on, with both pins low, clears each leg's first stage and enable asynchronously, so both legs start off. The release is asynchronous to the legs' clocks; a first stage that takes a high request at that edge is read by its enable a falling edge later, which rises only if the request still holds, as after a change of clk_sel."

[[crossing]]
scheme = "other"
from = ["clk_sel"]
to = ["clock_mux.fr2_sync.pending", "clock_mux.fr1_sync.pending", "clock_mux.fr2_sync.enable", "clock_mux.fr1_sync.enable"]
reason = "The select enters each leg's request, which a two-stage chain takes on that leg's falling edge. The request is held low while the other leg is on or has a request in its first stage, and the enable rises only if the request still holds, so the legs never overlap."

[[crossing]]
scheme = "other"
from = ["clock_mux.fr1_sync.enable", "clock_mux.fr2_sync.enable", "clock_mux.fr1_sync.pending", "clock_mux.fr2_sync.pending"]
to = ["clock_mux.fr2_sync.pending", "clock_mux.fr1_sync.pending", "clock_mux.fr2_sync.enable", "clock_mux.fr1_sync.enable"]
reason = "Each leg's enable and first stage hold the other leg's request low, so a leg turns on only after the other is off and has no request in flight. An enable that samples a changing request has the low half of its clock to settle before the clock gate's latch closes."

# Crossing FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["descriptor_fifo.write_gray", "descriptor_fifo.read_gray", "egress_fifo.write_gray", "egress_fifo.read_gray"]
stages = 2
reason = "The Gray-coded pointers of the C-plane and egress FIFOs, each taken by a two-stage synchroniser on the other side."

# Abort events
[[crossing]]
scheme = "synchroniser"
from = ["uplane_tx.abort_toggle"]
to = ["regs.abort_sync.first_stage"]
stages = 2
reason = "The U-plane port flips a level for each counted abort, and the core takes it through a two-stage synchroniser and counts each change once."

# Crossing FIFO words
[[crossing]]
scheme = "qualified"
from = ["egress_fifo.storage"]
to = ["uplane_tx.up_tdata", "uplane_tx.up_tkeep", "uplane_tx.up_tlast"]
reason = "The output registers load a FIFO word only on send_beat, which needs beat_valid from the synchronised write pointer, so the word was written at least two fh_clk edges earlier."

[[crossing]]
scheme = "qualified"
from = ["descriptor_fifo.storage"]
to = ["scheduler.zero_data"]
reason = "The intake register takes the head word whenever it is free, and only a word taken with fifo_valid from the synchronised write pointer is marked valid. A word taken while the FIFO is empty, which the writer may be changing, goes down the intake pipeline with its valid bit low and is reloaded in the next cycle."
