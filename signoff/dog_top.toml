# ============================================================================
# dog_top.toml               Sign-off configuration of the top level
# ============================================================================

include = "signoff/dog_top.limits.toml"
design  = "designs/dog_top.json"
patience = 6

[files]
synth = "build/flow_top/results/asap7/dog_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/dog_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/dog_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/dog_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dog_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan ports keep the stream budgets of the west edge tester in func
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.42]

# In shift the streams, ring and scan ports keep the budgets of func
[[timing.port]]
name      = ["s_axis_tile_*", "m_axis_tile_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.42]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[macro]]
name = "dog_stripe"
lef  = "build/flow_top/abstract/dog_stripe.lef"
gds  = "build/flow/dog_stripe/results/asap7/dog_stripe/base/6_final.gds"
lib  = { slow = "build/flow_top/abstract/dog_stripe_SS.lib", typical = "build/flow_top/abstract/dog_stripe_TT.lib", fast = "build/flow_top/abstract/dog_stripe_FF.lib" }
report = "build/signoff/dog_stripe/report.json"

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------

# Bumps 51.5 um apart in x and 46.06 um in y, VDD and VSS alternating, on
# columns at x = 1.983 + 51.5 k (over each partition's centre and each
# channel) and rows at y = 23.03 + 46.06 j. Each 16 um pad is held at
# the M8 and M9 crossings of its own net beneath it; the points follow the
# straps of top_power_grid.tcl and move with them.
[power]
sources.VDD = [
  ["M9", 9.100, 16.660], ["M9", 9.100, 22.060], ["M9", 9.100, 27.460], ["M9", 3.700, 16.660], ["M9", 3.700, 22.060], ["M9", 3.700, 27.460],
  ["M9", 9.100, 108.460], ["M9", 9.100, 113.860], ["M9", 9.100, 119.260], ["M9", 3.700, 108.460], ["M9", 3.700, 113.860], ["M9", 3.700, 119.260],
  ["M9", 9.100, 200.260], ["M9", 9.100, 205.660], ["M9", 9.100, 211.060], ["M9", 3.700, 200.260], ["M9", 3.700, 205.660], ["M9", 3.700, 211.060],
  ["M9", 57.700, 65.260], ["M9", 57.700, 70.660], ["M9", 57.700, 76.060], ["M9", 52.300, 65.260], ["M9", 52.300, 70.660], ["M9", 52.300, 76.060], ["M9", 46.900, 65.260], ["M9", 46.900, 70.660], ["M9", 46.900, 76.060],
  ["M9", 57.700, 157.060], ["M9", 57.700, 162.460], ["M9", 57.700, 167.860], ["M9", 52.300, 157.060], ["M9", 52.300, 162.460], ["M9", 52.300, 167.860], ["M9", 46.900, 157.060], ["M9", 46.900, 162.460], ["M9", 46.900, 167.860],
  ["M9", 111.700, 16.660], ["M9", 111.700, 22.060], ["M9", 111.700, 27.460], ["M9", 106.300, 16.660], ["M9", 106.300, 22.060], ["M9", 106.300, 27.460], ["M9", 100.900, 16.660], ["M9", 100.900, 22.060], ["M9", 100.900, 27.460],
  ["M9", 111.700, 108.460], ["M9", 111.700, 113.860], ["M9", 111.700, 119.260], ["M9", 106.300, 108.460], ["M9", 106.300, 113.860], ["M9", 106.300, 119.260], ["M9", 100.900, 108.460], ["M9", 100.900, 113.860], ["M9", 100.900, 119.260],
  ["M9", 111.700, 200.260], ["M9", 111.700, 205.660], ["M9", 111.700, 211.060], ["M9", 106.300, 200.260], ["M9", 106.300, 205.660], ["M9", 106.300, 211.060], ["M9", 100.900, 200.260], ["M9", 100.900, 205.660], ["M9", 100.900, 211.060],
  ["M9", 160.300, 65.260], ["M9", 160.300, 70.660], ["M9", 160.300, 76.060], ["M9", 154.900, 65.260], ["M9", 154.900, 70.660], ["M9", 154.900, 76.060], ["M9", 149.500, 65.260], ["M9", 149.500, 70.660], ["M9", 149.500, 76.060],
  ["M9", 160.300, 157.060], ["M9", 160.300, 162.460], ["M9", 160.300, 167.860], ["M9", 154.900, 157.060], ["M9", 154.900, 162.460], ["M9", 154.900, 167.860], ["M9", 149.500, 157.060], ["M9", 149.500, 162.460], ["M9", 149.500, 167.860],
  ["M9", 214.300, 16.660], ["M9", 214.300, 22.060], ["M9", 214.300, 27.460], ["M9", 208.900, 16.660], ["M9", 208.900, 22.060], ["M9", 208.900, 27.460], ["M9", 203.500, 16.660], ["M9", 203.500, 22.060], ["M9", 203.500, 27.460],
  ["M9", 214.300, 108.460], ["M9", 214.300, 113.860], ["M9", 214.300, 119.260], ["M9", 208.900, 108.460], ["M9", 208.900, 113.860], ["M9", 208.900, 119.260], ["M9", 203.500, 108.460], ["M9", 203.500, 113.860], ["M9", 203.500, 119.260],
  ["M9", 214.300, 200.260], ["M9", 214.300, 205.660], ["M9", 214.300, 211.060], ["M9", 208.900, 200.260], ["M9", 208.900, 205.660], ["M9", 208.900, 211.060], ["M9", 203.500, 200.260], ["M9", 203.500, 205.660], ["M9", 203.500, 211.060],
  ["M9", 262.900, 65.260], ["M9", 262.900, 70.660], ["M9", 262.900, 76.060], ["M9", 257.500, 65.260], ["M9", 257.500, 70.660], ["M9", 257.500, 76.060], ["M9", 252.100, 65.260], ["M9", 252.100, 70.660], ["M9", 252.100, 76.060],
  ["M9", 262.900, 157.060], ["M9", 262.900, 162.460], ["M9", 262.900, 167.860], ["M9", 257.500, 157.060], ["M9", 257.500, 162.460], ["M9", 257.500, 167.860], ["M9", 252.100, 157.060], ["M9", 252.100, 162.460], ["M9", 252.100, 167.860],
  ["M9", 316.900, 16.660], ["M9", 316.900, 22.060], ["M9", 316.900, 27.460], ["M9", 311.500, 16.660], ["M9", 311.500, 22.060], ["M9", 311.500, 27.460], ["M9", 306.100, 16.660], ["M9", 306.100, 22.060], ["M9", 306.100, 27.460],
  ["M9", 316.900, 108.460], ["M9", 316.900, 113.860], ["M9", 316.900, 119.260], ["M9", 311.500, 108.460], ["M9", 311.500, 113.860], ["M9", 311.500, 119.260], ["M9", 306.100, 108.460], ["M9", 306.100, 113.860], ["M9", 306.100, 119.260],
  ["M9", 316.900, 200.260], ["M9", 316.900, 205.660], ["M9", 316.900, 211.060], ["M9", 311.500, 200.260], ["M9", 311.500, 205.660], ["M9", 311.500, 211.060], ["M9", 306.100, 200.260], ["M9", 306.100, 205.660], ["M9", 306.100, 211.060],
  ["M9", 365.500, 65.260], ["M9", 365.500, 70.660], ["M9", 365.500, 76.060], ["M9", 360.100, 65.260], ["M9", 360.100, 70.660], ["M9", 360.100, 76.060], ["M9", 354.700, 65.260], ["M9", 354.700, 70.660], ["M9", 354.700, 76.060],
  ["M9", 365.500, 157.060], ["M9", 365.500, 162.460], ["M9", 365.500, 167.860], ["M9", 360.100, 157.060], ["M9", 360.100, 162.460], ["M9", 360.100, 167.860], ["M9", 354.700, 157.060], ["M9", 354.700, 162.460], ["M9", 354.700, 167.860],
  ["M9", 419.500, 16.660], ["M9", 419.500, 22.060], ["M9", 419.500, 27.460], ["M9", 414.100, 16.660], ["M9", 414.100, 22.060], ["M9", 414.100, 27.460], ["M9", 408.700, 16.660], ["M9", 408.700, 22.060], ["M9", 408.700, 27.460],
  ["M9", 419.500, 108.460], ["M9", 419.500, 113.860], ["M9", 419.500, 119.260], ["M9", 414.100, 108.460], ["M9", 414.100, 113.860], ["M9", 414.100, 119.260], ["M9", 408.700, 108.460], ["M9", 408.700, 113.860], ["M9", 408.700, 119.260],
  ["M9", 419.500, 200.260], ["M9", 419.500, 205.660], ["M9", 419.500, 211.060], ["M9", 414.100, 200.260], ["M9", 414.100, 205.660], ["M9", 414.100, 211.060], ["M9", 408.700, 200.260], ["M9", 408.700, 205.660], ["M9", 408.700, 211.060],
  ["M9", 468.100, 65.260], ["M9", 468.100, 70.660], ["M9", 468.100, 76.060], ["M9", 462.700, 65.260], ["M9", 462.700, 70.660], ["M9", 462.700, 76.060],
  ["M9", 468.100, 157.060], ["M9", 468.100, 162.460], ["M9", 468.100, 167.860], ["M9", 462.700, 157.060], ["M9", 462.700, 162.460], ["M9", 462.700, 167.860],
  ["M9", 522.100, 16.660], ["M9", 522.100, 22.060], ["M9", 522.100, 27.460], ["M9", 516.700, 16.660], ["M9", 516.700, 22.060], ["M9", 516.700, 27.460], ["M9", 511.300, 16.660], ["M9", 511.300, 22.060], ["M9", 511.300, 27.460],
  ["M9", 522.100, 108.460], ["M9", 522.100, 113.860], ["M9", 522.100, 119.260], ["M9", 516.700, 108.460], ["M9", 516.700, 113.860], ["M9", 516.700, 119.260], ["M9", 511.300, 108.460], ["M9", 511.300, 113.860], ["M9", 511.300, 119.260],
  ["M9", 522.100, 200.260], ["M9", 522.100, 205.660], ["M9", 522.100, 211.060], ["M9", 516.700, 200.260], ["M9", 516.700, 205.660], ["M9", 516.700, 211.060], ["M9", 511.300, 200.260], ["M9", 511.300, 205.660], ["M9", 511.300, 211.060],
  ["M9", 576.100, 65.260], ["M9", 576.100, 70.660], ["M9", 576.100, 76.060], ["M9", 570.700, 65.260], ["M9", 570.700, 70.660], ["M9", 570.700, 76.060], ["M9", 565.300, 65.260], ["M9", 565.300, 70.660], ["M9", 565.300, 76.060],
  ["M9", 576.100, 157.060], ["M9", 576.100, 162.460], ["M9", 576.100, 167.860], ["M9", 570.700, 157.060], ["M9", 570.700, 162.460], ["M9", 570.700, 167.860], ["M9", 565.300, 157.060], ["M9", 565.300, 162.460], ["M9", 565.300, 167.860],
  ["M9", 624.700, 16.660], ["M9", 624.700, 22.060], ["M9", 624.700, 27.460], ["M9", 619.300, 16.660], ["M9", 619.300, 22.060], ["M9", 619.300, 27.460], ["M9", 613.900, 16.660], ["M9", 613.900, 22.060], ["M9", 613.900, 27.460],
  ["M9", 624.700, 108.460], ["M9", 624.700, 113.860], ["M9", 624.700, 119.260], ["M9", 619.300, 108.460], ["M9", 619.300, 113.860], ["M9", 619.300, 119.260], ["M9", 613.900, 108.460], ["M9", 613.900, 113.860], ["M9", 613.900, 119.260],
  ["M9", 624.700, 200.260], ["M9", 624.700, 205.660], ["M9", 624.700, 211.060], ["M9", 619.300, 200.260], ["M9", 619.300, 205.660], ["M9", 619.300, 211.060], ["M9", 613.900, 200.260], ["M9", 613.900, 205.660], ["M9", 613.900, 211.060],
  ["M9", 678.700, 65.260], ["M9", 678.700, 70.660], ["M9", 678.700, 76.060], ["M9", 673.300, 65.260], ["M9", 673.300, 70.660], ["M9", 673.300, 76.060], ["M9", 667.900, 65.260], ["M9", 667.900, 70.660], ["M9", 667.900, 76.060],
  ["M9", 678.700, 157.060], ["M9", 678.700, 162.460], ["M9", 678.700, 167.860], ["M9", 673.300, 157.060], ["M9", 673.300, 162.460], ["M9", 673.300, 167.860], ["M9", 667.900, 157.060], ["M9", 667.900, 162.460], ["M9", 667.900, 167.860],
  ["M9", 727.300, 16.660], ["M9", 727.300, 22.060], ["M9", 727.300, 27.460], ["M9", 721.900, 16.660], ["M9", 721.900, 22.060], ["M9", 721.900, 27.460], ["M9", 716.500, 16.660], ["M9", 716.500, 22.060], ["M9", 716.500, 27.460],
  ["M9", 727.300, 108.460], ["M9", 727.300, 113.860], ["M9", 727.300, 119.260], ["M9", 721.900, 108.460], ["M9", 721.900, 113.860], ["M9", 721.900, 119.260], ["M9", 716.500, 108.460], ["M9", 716.500, 113.860], ["M9", 716.500, 119.260],
  ["M9", 727.300, 200.260], ["M9", 727.300, 205.660], ["M9", 727.300, 211.060], ["M9", 721.900, 200.260], ["M9", 721.900, 205.660], ["M9", 721.900, 211.060], ["M9", 716.500, 200.260], ["M9", 716.500, 205.660], ["M9", 716.500, 211.060],
  ["M9", 781.300, 65.260], ["M9", 781.300, 70.660], ["M9", 781.300, 76.060], ["M9", 775.900, 65.260], ["M9", 775.900, 70.660], ["M9", 775.900, 76.060], ["M9", 770.500, 65.260], ["M9", 770.500, 70.660], ["M9", 770.500, 76.060],
  ["M9", 781.300, 157.060], ["M9", 781.300, 162.460], ["M9", 781.300, 167.860], ["M9", 775.900, 157.060], ["M9", 775.900, 162.460], ["M9", 775.900, 167.860], ["M9", 770.500, 157.060], ["M9", 770.500, 162.460], ["M9", 770.500, 167.860],
  ["M9", 829.900, 16.660], ["M9", 829.900, 22.060], ["M9", 829.900, 27.460], ["M9", 824.500, 16.660], ["M9", 824.500, 22.060], ["M9", 824.500, 27.460], ["M9", 819.100, 16.660], ["M9", 819.100, 22.060], ["M9", 819.100, 27.460],
  ["M9", 829.900, 108.460], ["M9", 829.900, 113.860], ["M9", 829.900, 119.260], ["M9", 824.500, 108.460], ["M9", 824.500, 113.860], ["M9", 824.500, 119.260], ["M9", 819.100, 108.460], ["M9", 819.100, 113.860], ["M9", 819.100, 119.260],
  ["M9", 829.900, 200.260], ["M9", 829.900, 205.660], ["M9", 829.900, 211.060], ["M9", 824.500, 200.260], ["M9", 824.500, 205.660], ["M9", 824.500, 211.060], ["M9", 819.100, 200.260], ["M9", 819.100, 205.660], ["M9", 819.100, 211.060],
  ["M9", 883.900, 65.260], ["M9", 883.900, 70.660], ["M9", 883.900, 76.060], ["M9", 878.500, 65.260], ["M9", 878.500, 70.660], ["M9", 878.500, 76.060], ["M9", 873.100, 65.260], ["M9", 873.100, 70.660], ["M9", 873.100, 76.060],
  ["M9", 883.900, 157.060], ["M9", 883.900, 162.460], ["M9", 883.900, 167.860], ["M9", 878.500, 157.060], ["M9", 878.500, 162.460], ["M9", 878.500, 167.860], ["M9", 873.100, 157.060], ["M9", 873.100, 162.460], ["M9", 873.100, 167.860],
  ["M9", 932.500, 16.660], ["M9", 932.500, 22.060], ["M9", 932.500, 27.460], ["M9", 927.100, 16.660], ["M9", 927.100, 22.060], ["M9", 927.100, 27.460], ["M9", 921.700, 16.660], ["M9", 921.700, 22.060], ["M9", 921.700, 27.460],
  ["M9", 932.500, 108.460], ["M9", 932.500, 113.860], ["M9", 932.500, 119.260], ["M9", 927.100, 108.460], ["M9", 927.100, 113.860], ["M9", 927.100, 119.260], ["M9", 921.700, 108.460], ["M9", 921.700, 113.860], ["M9", 921.700, 119.260],
  ["M9", 932.500, 200.260], ["M9", 932.500, 205.660], ["M9", 932.500, 211.060], ["M9", 927.100, 200.260], ["M9", 927.100, 205.660], ["M9", 927.100, 211.060], ["M9", 921.700, 200.260], ["M9", 921.700, 205.660], ["M9", 921.700, 211.060],
]
sources.VSS = [
  ["M9", 6.400, 62.560], ["M9", 6.400, 67.960], ["M9", 6.400, 73.360], ["M9", 1.000, 62.560], ["M9", 1.000, 67.960], ["M9", 1.000, 73.360],
  ["M9", 6.400, 154.360], ["M9", 6.400, 159.760], ["M9", 6.400, 165.160], ["M9", 1.000, 154.360], ["M9", 1.000, 159.760], ["M9", 1.000, 165.160],
  ["M9", 60.400, 19.360], ["M9", 60.400, 24.760], ["M9", 60.400, 30.160], ["M9", 55.000, 19.360], ["M9", 55.000, 24.760], ["M9", 55.000, 30.160], ["M9", 49.600, 19.360], ["M9", 49.600, 24.760], ["M9", 49.600, 30.160],
  ["M9", 60.400, 111.160], ["M9", 60.400, 116.560], ["M9", 60.400, 121.960], ["M9", 55.000, 111.160], ["M9", 55.000, 116.560], ["M9", 55.000, 121.960], ["M9", 49.600, 111.160], ["M9", 49.600, 116.560], ["M9", 49.600, 121.960],
  ["M9", 60.400, 202.960], ["M9", 60.400, 208.360], ["M9", 60.400, 213.760], ["M9", 55.000, 202.960], ["M9", 55.000, 208.360], ["M9", 55.000, 213.760], ["M9", 49.600, 202.960], ["M9", 49.600, 208.360], ["M9", 49.600, 213.760],
  ["M9", 109.000, 62.560], ["M9", 109.000, 67.960], ["M9", 109.000, 73.360], ["M9", 103.600, 62.560], ["M9", 103.600, 67.960], ["M9", 103.600, 73.360], ["M9", 98.200, 62.560], ["M9", 98.200, 67.960], ["M9", 98.200, 73.360],
  ["M9", 109.000, 154.360], ["M9", 109.000, 159.760], ["M9", 109.000, 165.160], ["M9", 103.600, 154.360], ["M9", 103.600, 159.760], ["M9", 103.600, 165.160], ["M9", 98.200, 154.360], ["M9", 98.200, 159.760], ["M9", 98.200, 165.160],
  ["M9", 163.000, 19.360], ["M9", 163.000, 24.760], ["M9", 163.000, 30.160], ["M9", 157.600, 19.360], ["M9", 157.600, 24.760], ["M9", 157.600, 30.160], ["M9", 152.200, 19.360], ["M9", 152.200, 24.760], ["M9", 152.200, 30.160],
  ["M9", 163.000, 111.160], ["M9", 163.000, 116.560], ["M9", 163.000, 121.960], ["M9", 157.600, 111.160], ["M9", 157.600, 116.560], ["M9", 157.600, 121.960], ["M9", 152.200, 111.160], ["M9", 152.200, 116.560], ["M9", 152.200, 121.960],
  ["M9", 163.000, 202.960], ["M9", 163.000, 208.360], ["M9", 163.000, 213.760], ["M9", 157.600, 202.960], ["M9", 157.600, 208.360], ["M9", 157.600, 213.760], ["M9", 152.200, 202.960], ["M9", 152.200, 208.360], ["M9", 152.200, 213.760],
  ["M9", 211.600, 62.560], ["M9", 211.600, 67.960], ["M9", 211.600, 73.360], ["M9", 206.200, 62.560], ["M9", 206.200, 67.960], ["M9", 206.200, 73.360], ["M9", 200.800, 62.560], ["M9", 200.800, 67.960], ["M9", 200.800, 73.360],
  ["M9", 211.600, 154.360], ["M9", 211.600, 159.760], ["M9", 211.600, 165.160], ["M9", 206.200, 154.360], ["M9", 206.200, 159.760], ["M9", 206.200, 165.160], ["M9", 200.800, 154.360], ["M9", 200.800, 159.760], ["M9", 200.800, 165.160],
  ["M9", 265.600, 19.360], ["M9", 265.600, 24.760], ["M9", 265.600, 30.160], ["M9", 260.200, 19.360], ["M9", 260.200, 24.760], ["M9", 260.200, 30.160], ["M9", 254.800, 19.360], ["M9", 254.800, 24.760], ["M9", 254.800, 30.160],
  ["M9", 265.600, 111.160], ["M9", 265.600, 116.560], ["M9", 265.600, 121.960], ["M9", 260.200, 111.160], ["M9", 260.200, 116.560], ["M9", 260.200, 121.960], ["M9", 254.800, 111.160], ["M9", 254.800, 116.560], ["M9", 254.800, 121.960],
  ["M9", 265.600, 202.960], ["M9", 265.600, 208.360], ["M9", 265.600, 213.760], ["M9", 260.200, 202.960], ["M9", 260.200, 208.360], ["M9", 260.200, 213.760], ["M9", 254.800, 202.960], ["M9", 254.800, 208.360], ["M9", 254.800, 213.760],
  ["M9", 314.200, 62.560], ["M9", 314.200, 67.960], ["M9", 314.200, 73.360], ["M9", 308.800, 62.560], ["M9", 308.800, 67.960], ["M9", 308.800, 73.360], ["M9", 303.400, 62.560], ["M9", 303.400, 67.960], ["M9", 303.400, 73.360],
  ["M9", 314.200, 154.360], ["M9", 314.200, 159.760], ["M9", 314.200, 165.160], ["M9", 308.800, 154.360], ["M9", 308.800, 159.760], ["M9", 308.800, 165.160], ["M9", 303.400, 154.360], ["M9", 303.400, 159.760], ["M9", 303.400, 165.160],
  ["M9", 368.200, 19.360], ["M9", 368.200, 24.760], ["M9", 368.200, 30.160], ["M9", 362.800, 19.360], ["M9", 362.800, 24.760], ["M9", 362.800, 30.160], ["M9", 357.400, 19.360], ["M9", 357.400, 24.760], ["M9", 357.400, 30.160],
  ["M9", 368.200, 111.160], ["M9", 368.200, 116.560], ["M9", 368.200, 121.960], ["M9", 362.800, 111.160], ["M9", 362.800, 116.560], ["M9", 362.800, 121.960], ["M9", 357.400, 111.160], ["M9", 357.400, 116.560], ["M9", 357.400, 121.960],
  ["M9", 368.200, 202.960], ["M9", 368.200, 208.360], ["M9", 368.200, 213.760], ["M9", 362.800, 202.960], ["M9", 362.800, 208.360], ["M9", 362.800, 213.760], ["M9", 357.400, 202.960], ["M9", 357.400, 208.360], ["M9", 357.400, 213.760],
  ["M9", 416.800, 62.560], ["M9", 416.800, 67.960], ["M9", 416.800, 73.360], ["M9", 411.400, 62.560], ["M9", 411.400, 67.960], ["M9", 411.400, 73.360], ["M9", 406.000, 62.560], ["M9", 406.000, 67.960], ["M9", 406.000, 73.360],
  ["M9", 416.800, 154.360], ["M9", 416.800, 159.760], ["M9", 416.800, 165.160], ["M9", 411.400, 154.360], ["M9", 411.400, 159.760], ["M9", 411.400, 165.160], ["M9", 406.000, 154.360], ["M9", 406.000, 159.760], ["M9", 406.000, 165.160],
  ["M9", 470.800, 19.360], ["M9", 470.800, 24.760], ["M9", 470.800, 30.160], ["M9", 465.400, 19.360], ["M9", 465.400, 24.760], ["M9", 465.400, 30.160], ["M9", 460.000, 19.360], ["M9", 460.000, 24.760], ["M9", 460.000, 30.160],
  ["M9", 470.800, 111.160], ["M9", 470.800, 116.560], ["M9", 470.800, 121.960], ["M9", 465.400, 111.160], ["M9", 465.400, 116.560], ["M9", 465.400, 121.960], ["M9", 460.000, 111.160], ["M9", 460.000, 116.560], ["M9", 460.000, 121.960],
  ["M9", 470.800, 202.960], ["M9", 470.800, 208.360], ["M9", 470.800, 213.760], ["M9", 465.400, 202.960], ["M9", 465.400, 208.360], ["M9", 465.400, 213.760], ["M9", 460.000, 202.960], ["M9", 460.000, 208.360], ["M9", 460.000, 213.760],
  ["M9", 524.800, 62.560], ["M9", 524.800, 67.960], ["M9", 524.800, 73.360], ["M9", 519.400, 62.560], ["M9", 519.400, 67.960], ["M9", 519.400, 73.360], ["M9", 514.000, 62.560], ["M9", 514.000, 67.960], ["M9", 514.000, 73.360],
  ["M9", 524.800, 154.360], ["M9", 524.800, 159.760], ["M9", 524.800, 165.160], ["M9", 519.400, 154.360], ["M9", 519.400, 159.760], ["M9", 519.400, 165.160], ["M9", 514.000, 154.360], ["M9", 514.000, 159.760], ["M9", 514.000, 165.160],
  ["M9", 573.400, 19.360], ["M9", 573.400, 24.760], ["M9", 573.400, 30.160], ["M9", 568.000, 19.360], ["M9", 568.000, 24.760], ["M9", 568.000, 30.160], ["M9", 562.600, 19.360], ["M9", 562.600, 24.760], ["M9", 562.600, 30.160],
  ["M9", 573.400, 111.160], ["M9", 573.400, 116.560], ["M9", 573.400, 121.960], ["M9", 568.000, 111.160], ["M9", 568.000, 116.560], ["M9", 568.000, 121.960], ["M9", 562.600, 111.160], ["M9", 562.600, 116.560], ["M9", 562.600, 121.960],
  ["M9", 573.400, 202.960], ["M9", 573.400, 208.360], ["M9", 573.400, 213.760], ["M9", 568.000, 202.960], ["M9", 568.000, 208.360], ["M9", 568.000, 213.760], ["M9", 562.600, 202.960], ["M9", 562.600, 208.360], ["M9", 562.600, 213.760],
  ["M9", 627.400, 62.560], ["M9", 627.400, 67.960], ["M9", 627.400, 73.360], ["M9", 622.000, 62.560], ["M9", 622.000, 67.960], ["M9", 622.000, 73.360], ["M9", 616.600, 62.560], ["M9", 616.600, 67.960], ["M9", 616.600, 73.360],
  ["M9", 627.400, 154.360], ["M9", 627.400, 159.760], ["M9", 627.400, 165.160], ["M9", 622.000, 154.360], ["M9", 622.000, 159.760], ["M9", 622.000, 165.160], ["M9", 616.600, 154.360], ["M9", 616.600, 159.760], ["M9", 616.600, 165.160],
  ["M9", 676.000, 19.360], ["M9", 676.000, 24.760], ["M9", 676.000, 30.160], ["M9", 670.600, 19.360], ["M9", 670.600, 24.760], ["M9", 670.600, 30.160], ["M9", 665.200, 19.360], ["M9", 665.200, 24.760], ["M9", 665.200, 30.160],
  ["M9", 676.000, 111.160], ["M9", 676.000, 116.560], ["M9", 676.000, 121.960], ["M9", 670.600, 111.160], ["M9", 670.600, 116.560], ["M9", 670.600, 121.960], ["M9", 665.200, 111.160], ["M9", 665.200, 116.560], ["M9", 665.200, 121.960],
  ["M9", 676.000, 202.960], ["M9", 676.000, 208.360], ["M9", 676.000, 213.760], ["M9", 670.600, 202.960], ["M9", 670.600, 208.360], ["M9", 670.600, 213.760], ["M9", 665.200, 202.960], ["M9", 665.200, 208.360], ["M9", 665.200, 213.760],
  ["M9", 730.000, 62.560], ["M9", 730.000, 67.960], ["M9", 730.000, 73.360], ["M9", 724.600, 62.560], ["M9", 724.600, 67.960], ["M9", 724.600, 73.360], ["M9", 719.200, 62.560], ["M9", 719.200, 67.960], ["M9", 719.200, 73.360],
  ["M9", 730.000, 154.360], ["M9", 730.000, 159.760], ["M9", 730.000, 165.160], ["M9", 724.600, 154.360], ["M9", 724.600, 159.760], ["M9", 724.600, 165.160], ["M9", 719.200, 154.360], ["M9", 719.200, 159.760], ["M9", 719.200, 165.160],
  ["M9", 778.600, 19.360], ["M9", 778.600, 24.760], ["M9", 778.600, 30.160], ["M9", 773.200, 19.360], ["M9", 773.200, 24.760], ["M9", 773.200, 30.160], ["M9", 767.800, 19.360], ["M9", 767.800, 24.760], ["M9", 767.800, 30.160],
  ["M9", 778.600, 111.160], ["M9", 778.600, 116.560], ["M9", 778.600, 121.960], ["M9", 773.200, 111.160], ["M9", 773.200, 116.560], ["M9", 773.200, 121.960], ["M9", 767.800, 111.160], ["M9", 767.800, 116.560], ["M9", 767.800, 121.960],
  ["M9", 778.600, 202.960], ["M9", 778.600, 208.360], ["M9", 778.600, 213.760], ["M9", 773.200, 202.960], ["M9", 773.200, 208.360], ["M9", 773.200, 213.760], ["M9", 767.800, 202.960], ["M9", 767.800, 208.360], ["M9", 767.800, 213.760],
  ["M9", 832.600, 62.560], ["M9", 832.600, 67.960], ["M9", 832.600, 73.360], ["M9", 827.200, 62.560], ["M9", 827.200, 67.960], ["M9", 827.200, 73.360], ["M9", 821.800, 62.560], ["M9", 821.800, 67.960], ["M9", 821.800, 73.360],
  ["M9", 832.600, 154.360], ["M9", 832.600, 159.760], ["M9", 832.600, 165.160], ["M9", 827.200, 154.360], ["M9", 827.200, 159.760], ["M9", 827.200, 165.160], ["M9", 821.800, 154.360], ["M9", 821.800, 159.760], ["M9", 821.800, 165.160],
  ["M9", 881.200, 19.360], ["M9", 881.200, 24.760], ["M9", 881.200, 30.160], ["M9", 875.800, 19.360], ["M9", 875.800, 24.760], ["M9", 875.800, 30.160], ["M9", 870.400, 19.360], ["M9", 870.400, 24.760], ["M9", 870.400, 30.160],
  ["M9", 881.200, 111.160], ["M9", 881.200, 116.560], ["M9", 881.200, 121.960], ["M9", 875.800, 111.160], ["M9", 875.800, 116.560], ["M9", 875.800, 121.960], ["M9", 870.400, 111.160], ["M9", 870.400, 116.560], ["M9", 870.400, 121.960],
  ["M9", 881.200, 202.960], ["M9", 881.200, 208.360], ["M9", 881.200, 213.760], ["M9", 875.800, 202.960], ["M9", 875.800, 208.360], ["M9", 875.800, 213.760], ["M9", 870.400, 202.960], ["M9", 870.400, 208.360], ["M9", 870.400, 213.760],
  ["M9", 929.800, 62.560], ["M9", 929.800, 67.960], ["M9", 929.800, 73.360], ["M9", 924.400, 62.560], ["M9", 924.400, 67.960], ["M9", 924.400, 73.360],
  ["M9", 929.800, 154.360], ["M9", 929.800, 159.760], ["M9", 929.800, 165.160], ["M9", 924.400, 154.360], ["M9", 924.400, 159.760], ["M9", 924.400, 165.160],
]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two stages in each domain that it clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.acknowledge_toggle_q", "u_config_cdc.request_level_q", "u_config_cdc.request_toggle_q",
          "u_status_cdc.acknowledge_toggle_q", "u_status_cdc.request_toggle_q"]
reason = "request and acknowledge toggles and the request level of the configuration and status handshakes between clk and ring_clk, each into a two-stage synchronizer (specification 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_q"]
to     = ["u_config_cdc.shadow"]
reason = "the committed set is held in ring_clk from the request toggle until the acknowledge returns, and clk loads the shadow only when the synchronized request toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.hold_q"]
to     = ["u_status_cdc.status"]
reason = "the status is held in clk from the request toggle until the acknowledge returns, and ring_clk loads it only when the synchronized request toggle differs from its acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_stripe0/w_scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the flow ahead of the clock tree; the RTL passes them straight through. Stitching puts the top's outbound legs and their lockup latches between scan_in and u_stripe0's w_scan_in, which in func reach only scan inputs of flops whose scan enable is 0 (the partition's own rtl and equiv checks, with w_scan_en = 0), so they are held for the comparison"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup"]
reason = "each chain's outbound leg ends in a lockup latch, transparent while the clock is low, which holds the last bit for u_stripe0's first scan flop"

# ----------------------------------------------------------------------------
# Scan enable in func
# ----------------------------------------------------------------------------

# The setup false path to the partitions' scan inputs in func holds while no
# scan flop selects its scan input. The bench asserts scan_en low at every
# clk edge of every run, and the proof shows each partition's w_scan_en low
# whenever scan_en is. Each fault must make one of them fail.
[[fault]]
name  = "scan_en_in_func"
patch = "tests/bench/faults/scan_en_in_func.patch"
fails = "bench"

[[fault]]
name    = "scan_enable_with_test_mode"
patch   = "tests/unit/faults/scan_enable_with_test_mode.patch"
command = "yosys -q -s tests/unit/dog_scan_enable.ys"
says    = "proof did fail"

# ----------------------------------------------------------------------------
# Registers that synthesis recoded
# ----------------------------------------------------------------------------

# Two flops of the synthesized netlist (_98551_, _98552_) carry the source
# line of the loader's framing registers and have no partner in the RTL;
# the rtl check found 26 registers that read them with differing next
# states until the framing state was listed here.
[[retimed]]
registers = ["u_loader.state_q"]
reason = "synthesis re-encodes the loader's framing state machine; what it feeds rests on the rtl check's random runs, and the equiv check proves the final netlist against that synthesis"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "dog_predict"
text   = ["end else if (port_push) begin", "if (port_advance && spare_valid_q) begin",
          "end else if (port_advance) begin", "if (!port_advance && port_push) begin"]
reason = "with LANES = 1 the sort counter is ready in every cycle, so the spare register in front of it is never loaded"

[[coverage.exclude]]
module = "dog_scatter"
text   = ["assign fetch_next_lane[l] = fetch_from_read", "assign fetch_next_particle[l] = fetch_from_read",
          "end else if (fetch_ready) begin"]
reason = "with LANES = 1 the sort counter is ready in every cycle, so each group goes to the fetch register as it arrives and the buffer never holds an older one"

[[coverage.exclude]]
module = "dog_sort_counter"
text   = ["if (rst || request_ready) begin"]
reason = "with LANES = 1 the one pending lane is always first in its bank, so request_ready never falls"

[[coverage.exclude]]
module = "dog_update"
text   = ["if (10'((record_cell_q + 12'(l)) >> 2) == 10'(record_cell_q >> 2)) begin",
          "if (10'((factor_cell_q + 12'(l)) >> 2) == 10'(factor_cell_q >> 2)) begin"]
reason = "with LANES = 1 the lane offset is 0, so the cell always lies in the word being written"

[[coverage.exclude]]
module = "dog_resample"
text   = ["if (32'(birth_lane_q) + 32'(birth_count) >= LANES) begin"]
reason = "with LANES = 1 the birth lane and the births before lane 0 are both 0, so the sum never reaches LANES"

[[coverage.exclude]]
module = "dog_resample"
text   = ["mass[k] = (product[k][27:24] != '0) ? 12'd4095"]
reason = "a particle's weight is part of its cell's weight sum W, so weight x F stays below 4,096 x 4,095, and a birth's product is at most 4,095 x 4,080, both under 2^24"

[[coverage.exclude]]
module = "dog_normalize"
text   = ["if (&(sent_q | accept)) begin"]
reason = "all four quotas are accepted in the first cycle of SEND, because the down queues are empty once every stripe has sent its sum and the next header waits for the quotas"

[[coverage.exclude]]
module = "dog_unloader"
text   = ["default: ;"]
reason = "the section state only takes the codes of LEAVERS, RECORDS, PARTICLES and TRAILER"
