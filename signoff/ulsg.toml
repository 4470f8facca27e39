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
# pad covers.
[power]
sources.VDD = [
  ["M9", 29.660, 25.0], ["M9", 29.660, 125.0], ["M9", 29.660, 225.0],
  ["M9", 126.860, 25.0], ["M9", 126.860, 125.0], ["M9", 126.860, 225.0],
  ["M9", 224.060, 25.0], ["M9", 224.060, 125.0], ["M9", 224.060, 225.0],
  ["M9", 321.260, 25.0], ["M9", 321.260, 125.0], ["M9", 321.260, 225.0],
]
sources.VSS = [
  ["M9", 69.660, 75.0], ["M9", 69.660, 175.0], ["M9", 69.660, 275.0],
  ["M9", 177.660, 75.0], ["M9", 177.660, 175.0], ["M9", 177.660, 275.0],
  ["M9", 274.860, 75.0], ["M9", 274.860, 175.0], ["M9", 274.860, 275.0],
]

# Scan flops are swapped in after the floorplan and chains stitched after
# global placement, so only the layout has them; scan_out is tied low in RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted by the flow after synthesis, and the RTL ties scan_out low"

